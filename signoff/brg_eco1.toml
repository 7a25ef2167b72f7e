# Daydream-BRG release 1.2: the TE polarity ECO on release 1.1's database
include = "signoff/brg.limits.toml"
design = "build/eco1/src/design.json"
patience = 4

[vars]
flow = "build/flow"
stage = "6_final"
variant = "eco1"

[files]
synth = "build/eco1/flow/results/asap7/brg/base/1_2_yosys.v"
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
# in func. The entry comes ahead of the synchronisers, since that flop is
# also the source of one.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_egress.done_toggle_q"]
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

# Release 1.2 is a functional ECO on release 1.1's final database, which
# keeps its pins, pin order, outline, placement and clock tree. Added cells
# change none of these, so only the polarity register, the one new sink of
# the core tree, and the removed cells are listed. The removed cells are the
# gates of the ten changed endpoints' old cones that nothing else reads, as
# eco/eco1/eco1.tcl wrote them to eco1_removed.txt in run r16t.
[frozen]
start = "$flow/results/asap7/brg/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_status.te_polarity_q$_SDFFE_PN0P_",
  "_30148_", "_30149_", "_30150_", "_30152_", "_30153_", "_30159_", "_30160_", "_30161_",
  "_30162_", "_30163_", "_30164_", "_30165_", "_30166_", "_30167_", "_30168_", "_30169_",
  "_30170_", "_30172_", "_30173_", "_30174_", "_30175_", "_30176_", "_30177_", "_30178_",
  "_30179_", "_30180_", "_30181_", "_30186_", "_30188_", "_43967_", "_43968_", "_43969_",
  "_47011_", "_47012_", "_50718_", "_50719_", "_50720_", "_50721_", "_50722_", "_50723_",
]
reason = "cells that the TE polarity patch adds (its copied cones, the polarity register on the status registers' clock leaf, and the repairs' buffers) and the dead gates of the replaced cones that it removes"

# Set from the patch before the ECO runs: 64 cells (63 copied, one
# register) and 438 nets routed by its edit, with room for 16 repair
# buffers at about five nets each. No release cell moves.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 520
