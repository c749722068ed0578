include = "signoff/twister.limits.toml"
design = "design.json"

[vars]
# The layout folder judged; a copy of an earlier layout can be judged with -D layout=FOLDER while the flow works on.
layout = "build/twister"

[files]
synth = "$layout/synth/twister.v"
def = "$layout/eco.def"
gds = "$layout/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

# Release 1.1's power target: the workload's power at TT, the SRAMs' added IR figures included, is at most
# 125.0 mW (release 1.0: 143.5 mW).
[[goal]]
figure = "power_mw"
max = 125.0

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement, and scan_en is 0 in operation"

# The hand-off views in views/ are committed, and each must equal the one that make views has just built from the
# routed block; the Liberty figures may differ by the command's own margin. The GDS, netlist and SPEF stay outputs.
[[rebuilt]]
committed = "views/twister.lef"
built = "$layout/views/twister.lef"

[[rebuilt]]
committed = "views/twister_ss.lib"
built = "$layout/views/twister_ss.lib"

[[rebuilt]]
committed = "views/twister_tt.lib"
built = "$layout/views/twister_tt.lib"

[[rebuilt]]
committed = "views/twister_ff.lib"
built = "$layout/views/twister_ff.lib"

[[rebuilt]]
committed = "views/twister_func.sdc"
built = "$layout/views/twister_func.sdc"

[[rebuilt]]
committed = "views/twister_shift.sdc"
built = "$layout/views/twister_shift.sdc"

[[rebuilt]]
committed = "views/twister_pins.csv"
built = "$layout/views/twister_pins.csv"
