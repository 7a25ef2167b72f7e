# Daydream-BRG release 1.4 sign-off: te_both as a metal-only change on release 1.3's layout
include = "signoff/brg.limits.toml"
name = "brg_eco2"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
stage = "6_final"
variant = "eco2"

# Release 1.3's synthesis netlist with the logical patch applied (make eco2-synth).
# The layout holds the same gates, so equiv compares like structures.
[files]
synth = "$flow/results/asap7/brg/eco2/1_2_yosys_eco2.v"
odb = "$flow/results/asap7/brg/$variant/$stage.odb"
gds = "$flow/results/asap7/brg/$variant/6_final.gds"

# Release 1.3's final layout is the start. Only M1 to M5 and the vias
# between them may change; M1 takes only the landings of new V1 vias.
[frozen]
start = "$flow/results/asap7/brg/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# Goals set from the patch before the ECO ran. The edit routes 30 nets and
# cuts one stub on release 1.3's database; 40 leaves room for a few more
# that a rebuilt base may bring (plan, section Release 1.4).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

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
# in func. The entry comes ahead of the others, since that flop also drives
# the dsi_clk reset. Stitching by location picks the flop, so the name
# follows the placement (u_egress.done_toggle_q up to release 1.2).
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
