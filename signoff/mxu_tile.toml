# mxu_tile: the implementation's part of the sign-off configuration
include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth/mxu_tile.v"
def = "build/mxu_tile/final/mxu_tile.def"
gds = "build/mxu_tile/final/mxu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile.shift.sdc"]

# Port budgets. The operands come from the top's distribution registers up to
# 400 um away and the drained row goes to its south strip up to 300 um away,
# so the top keeps 60% of the period at the inputs and 55% at the outputs.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.559]

# Scan shift: every port against the 100 MHz shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"


# Hand-off views kept in the repository, against those that make signoff
# builds. The manifest is compared by the top's sign-off, because it lists
# both levels and is written after the tile's.
[[rebuilt]]
committed = "views/mxu_tile/*.lef"
built = "build/views/mxu_tile/*.lef"

[[rebuilt]]
committed = "views/mxu_tile/*.lib"
built = "build/views/mxu_tile/*.lib"

[[rebuilt]]
committed = "views/mxu_tile/*.sdc"
built = "build/views/mxu_tile/*.sdc"
