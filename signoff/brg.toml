# Daydream-BRG sign-off configuration: the implementation's part
include = "signoff/brg.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
stage = "6_final"
variant = "eco"

[files]
synth = "$flow/results/asap7/brg/base/1_2_yosys.v"
odb = "$flow/results/asap7/brg/$variant/$stage.odb"
gds = "$flow/results/asap7/brg/$variant/6_final.gds"

# macros: own simulation models, since the kit's fakeregfile model has the wrong
# ports and its fakeram model ORs writes
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/brg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brg_shift.sdc"]

# scan
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after synthesis"

# clock-domain crossings
# Chain 7 ends on a dsi_clk flop, whose scan_out is timed against core_clk
# in func. The entry comes ahead of the others, since that flop also feeds a
# synchroniser. Stitching by location picks the flop, so the name follows
# the placement (u_dsi_reset_sync.sync_q in releases 1.3 to 1.5).
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_dsi_reset_sync.sync_q"]
to = ["scan_out"]
reason = "the last flop of a scan chain drives scan_out, which is read only in scan shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pix_rst_n", "dsi_rst_n"]
to = ["u_core_reset_sync.meta_q", "u_pix_reset_sync.meta_q", "u_dsi_reset_sync.meta_q"]
reason = "asynchronous reset pins, each into its own two-register synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["te_in"]
to = ["u_status.u_te_sync.meta_q"]
reason = "the panel's tearing-effect signal is asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.core_acknowledge_q", "u_egress.core_request_q", "u_egress.done_toggle_q", "u_egress.dsi_acknowledge_q", "u_egress.dsi_request_q", "u_egress.read_gray_q", "u_egress.write_gray_q", "u_ingress.core_ack_q", "u_ingress.core_request_q", "u_ingress.overflow_toggle_q", "u_ingress.pixel_ack_q", "u_ingress.pixel_request_q", "u_ingress.read_gray_q", "u_ingress.write_gray_q"]
reason = "Gray pointers of both FIFOs, flush requests and acknowledges, the done and overflow toggles"

[[crossing]]
scheme = "qualified"
from = ["u_egress.storage_q"]
to = ["u_egress.dsi_word_bytes", "u_egress.dsi_word_data", "u_egress.dsi_word_last", "u_egress.in_burst_q"]
reason = "egress FIFO words, written a core cycle before the write pointer that exposes them and read only behind the synchronised pointer"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to another"

# board model of every port, as the constraints state it
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
