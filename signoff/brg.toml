# Daydream-BRG sign-off configuration: the implementation's part
include = "signoff/brg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/brg/base/1_synth.v"
odb = "build/flow/results/asap7/brg/base/6_final.odb"
gds = "build/flow/results/asap7/brg/base/6_final.gds"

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
