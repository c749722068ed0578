# This trial runs at commit 04730f2, whose make builds route-13 and includes its make rules; the current layout
# is another, and neither the build nor continuous integration runs it.
# The trial hold ECO of route-13, made by make eco ECO_NAME=hold from the routed base in the folder "base":
#   signoff run signoff/eco_hold.toml -D base=FOLDER --out build/signoff/eco_hold
include = "signoff/twister.limits.toml"
design = "design.json"

[vars]
# The ECO's layout folder, and the routed base that the patch started from
layout = "build/eco/hold"
base = "build/twister"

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
# VIEWS
# The buffer loads one register output inside the block, so the FF and TT models' minimum period moves by a few
# femtoseconds and those two come from the ECO's own build. The abstract, pins, constraints and SS model are the
# base's.
[[rebuilt]]
committed = "views/twister.lef"
built = "$layout/views/twister.lef"

[[rebuilt]]
committed = "views/twister_ss.lib"
built = "$layout/views/twister_ss.lib"

[[rebuilt]]
committed = "eco/hold/views/twister_tt.lib"
built = "$layout/views/twister_tt.lib"

[[rebuilt]]
committed = "eco/hold/views/twister_ff.lib"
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

# A spare buffer wired in with metal alone: no cell is added, removed, moved or resized, fill included, and the
# logic differs from the base's by one buffer.
[frozen]
start = "$base/eco.def"
keep = ["ports", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
