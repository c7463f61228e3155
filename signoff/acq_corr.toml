include = "signoff/acq_corr.limits.toml"
design = "designs/acq_corr.json"

[files]
synth = "build/flow/acq_corr/1_synth.v"
odb = "build/flow/acq_corr/6_final.odb"
gds = "build/flow/acq_corr/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/acq_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_corr_shift.sdc"]
