# The trial hold ECO of route-13, made by make eco ECO_NAME=hold. The layout judged is the ECO's own folder,
# and the base is the routed layout that the patch started from:
#   signoff run signoff/eco_hold.toml -D layout=build/eco/hold [-D base=FOLDER] --out build/signoff/eco_hold
# The twister configuration's views stay as they are, since the patch leaves every view but the GDS, netlist and
# parasitics unchanged.
include = "signoff/twister.toml"

[vars]
base = "build/twister"

# A spare buffer wired in with metal alone: no cell is added, removed, moved or resized, fill included, and the
# logic differs from the base's by one buffer.
[frozen]
start = "$base/eco.def"
keep = ["ports", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
