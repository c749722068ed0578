# This trial runs at commit 04730f2, whose make builds route-13 and includes its make rules; the current layout
# is another, and neither the build nor continuous integration runs it.
include = "signoff/twister.limits.toml"

# Trial ECO b: the design is the RTL copy with eco/function/rtl.patch applied, which make eco-function-rtl writes
# into the build folder with a description of its own.
design = "build/eco/function/design.json"

[vars]
# The base layout that the patch goes onto, and the folder of the patched one.
base = "build/twister"
eco = "build/eco/function"

[files]
synth = "$eco/rtl_synth/twister.v"
def = "$eco/eco.def"
gds = "$eco/eco.gds"

# Only spare gates are rewired and routed again, so every cell of the base stays where it was, with its master, and
# the pins and outline stay as they are.
[frozen]
start = "$base/eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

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
