include = "signoff/rodna_mxu.limits.toml"
design = "designs/rodna_mxu.json"
patience = 4

# The tile flow writes the tile's views here
[vars]
tile_views = "build/mxu_tile/views"

[files]
synth = "build/rodna_mxu/synth/rodna_mxu.v"
def = "build/rodna_mxu/final/rodna_mxu.def"
gds = "build/rodna_mxu/final/rodna_mxu.gds"

[[macro]]
name = "mxu_tile"
lef = "$tile_views/mxu_tile.lef"
gds = "$tile_views/mxu_tile.gds"
lib = { slow = "$tile_views/mxu_tile_ss.lib", typical = "$tile_views/mxu_tile_tt.lib", fast = "$tile_views/mxu_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rodna_mxu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rodna_mxu.shift.sdc"]

# Scan ports in functional mode, where they carry nothing: the operand budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Resets: each reaches only the catch flops of its synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["shift"]
reason = "no reset bypass: in shift mode the resets reach the same synchronizers"

# The APB domain's reset, followed by the core
[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.caught_n", "u_apb_reset_sync.reset_n"]
to = ["u_apb_pin_reset_sync.*", "u_apb_domain_reset_sync.*"]
reason = "the core takes no configuration while either is asserted; each reaches only the catch flops of one of the core's synchronizers"

# Configuration, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
reason = "toggle request of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_enable", "u_apb_regs.hold_pass_len", "u_apb_regs.hold_sat_clear"]
reason = "held from the request until the acknowledge returns; taken when the synchronized request differs from the acknowledge, into the copy or, while the core follows the APB reset, as a SAT clear alone"

# Handshake and status, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_copy.acknowledge", "u_cfg_copy.copy_valid"]
reason = "acknowledge of the configuration handshake, and whether the core holds a copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.busy", "u_status.sat"]
reason = "busy and saturation status levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.passes_gray"]
reason = "pass count in Gray code; counts are at least 9 clk cycles apart"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, and the flops become scan flops after the floorplan"

# The register map ignores the two low address bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address and the registers are words, so bits 1 and 0 are not decoded"

# Read data bits that no register of the map defines
[[allow]]
what = "constant_output"
names = ["apb_prdata[7]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]"]
reason = "ID, CTRL, PASS_LEN and STATUS leave bits 7 and 9 to 15 undefined, and undefined bits read 0"


# Hand-off views kept in the repository, against those that make signoff
# builds. The manifest lists the GDS, netlists and parasitics of both levels
# by checksum. The GDS is streamed without dates, so one layout gives the same
# manifest in every build.
[[rebuilt]]
committed = "views/rodna_mxu/*.lef"
built = "build/views/rodna_mxu/*.lef"

[[rebuilt]]
committed = "views/rodna_mxu/*.lib"
built = "build/views/rodna_mxu/*.lib"

[[rebuilt]]
committed = "views/rodna_mxu/*.sdc"
built = "build/views/rodna_mxu/*.sdc"

[[rebuilt]]
committed = "views/manifest.txt"
built = "build/views/manifest.txt"
