include = "signoff/acq_top.limits.toml"
design = "designs/acq_top.json"
patience = 4

[files]
synth = "build/flow/acq_top/1_synth.v"
odb = "build/flow/acq_top/6_final.odb"
gds = "build/flow/acq_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "acq_corr"
lef = "build/flow/acq_corr/views/acq_corr.lef"
gds = "build/flow/acq_corr/6_final.gds"
lib = { slow = "build/flow/acq_corr/views/acq_corr_slow.lib", typical = "build/flow/acq_corr/views/acq_corr_typ.lib", fast = "build/flow/acq_corr/views/acq_corr_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/acq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top_shift.sdc"]

# PORT BUDGETS OUTSIDE THEIR OWN MODE
# The scan chains stay connected in func, and the functional ports keep a
# delay in shift, both at the shift share of the scan_clk period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rx_data*", "rx_frame", "cmd_*", "res_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SCAN
# The flow swaps every flop for its scan twin and stitches the eight chains
# after placement; the RTL drives scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The lockup latch passes chain 0 from the core tree into the receiver's.
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "scan lockup latch between the core and receiver clock trees"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_rx_fifo.wr_binary[3]", "u_rx_fifo.rd_binary[3]"]
stages = 3
modes = ["func"]
reason = "Gray-coded FIFO pointers, each bit into a three-stage synchronizer; synthesis merges the top Gray bit with the equal binary bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_capture.overflow_toggle"]
stages = 3
modes = ["func"]
reason = "receiver overflow toggle into a three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_capture.clock_toggle"]
stages = 2
modes = ["func"]
reason = "receiver clock toggle, watched on the core side for a stopped rx_fclk, into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.capture_enable"]
stages = 2
modes = ["func"]
reason = "capture enable, a level held for many receiver cycles, into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entry"]
modes = ["func"]
reason = "a FIFO entry is read only after the write pointer that covers it has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_capture_banks.rx_flush", "rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "the reset pins and the flush clear the receiver's synchronizers asynchronously, which release on rx_fclk edges. The flush is pulsed only after the core has seen rx_fclk stopped for eight cycles, so its clear never meets a running receiver"
