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

# PORT BUDGETS
# Every partition port is registered on both sides, so each side of the
# boundary gets 2.5 ns of the period from the mean clock arrival.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SCAN
# The flow swaps every flop for its scan twin and stitches the two chains
# after placement; the RTL drives scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
