include = "signoff/atr_top.limits.toml"
name = "atr_top-eco"

# The design description of the patched copy is written by make eco-sources,
# with the RTL, bench, model and cases of build/eco/src.
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/atr_top/atr_top.v"
def = "build/flow/atr_top_eco/final/atr_top.def"
gds = "build/flow/atr_top_eco/final/atr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/atr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atr_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "atr_part"
lef = "build/flow/atr_part/abstract/atr_part.lef"
gds = "build/flow/atr_part/final/atr_part.gds"
lib = { slow = "build/flow/atr_part/abstract/atr_part_func_slow.lib", typical = "build/flow/atr_part/abstract/atr_part_func_typ.lib", fast = "build/flow/atr_part/abstract/atr_part_func_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched in the layout, the ECO's new flops too; the RTL only declares the scan ports"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own two-flop synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axi_n"]
modes = ["shift"]
reason = "in shift mode the synchronizers are bypassed, so flop resets follow the reset ports"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "the register map is word-addressed and ignores address bits [1:0]; the protection attributes are accepted and ignored, as the interface specification states"

[decks]
extra_rules = false

# FROZEN LAYOUT
# The ECO starts from the released top's routed layout and may only add the
# patch's cells, remove the cells that the patch leaves without loads, and
# route the nets whose pins changed.
[frozen]
start = "build/flow/atr_top/final/atr_top.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_regs.merge_mask_q*", "u_backend.u_select.mask_q*", "eco_clkbuf_*",
  "_17984_", "_17985_", "_18000_", "_18001_", "_18002_", "_18004_", "_18005_", "_18006_",
  "_18011_", "_18012_", "_18013_", "_18016_", "_18017_", "_18018_", "_18019_", "_18020_",
  "_18021_", "_18022_", "_18030_", "_18031_", "_18032_", "_18034_", "_18035_", "_18036_",
  "_18037_", "_18038_", "_18039_", "_18040_", "_18054_", "_18055_", "_18056_", "_18057_",
  "_18058_", "_18059_", "_18060_", "_18065_", "_18066_", "_18068_", "_18069_", "_18070_",
  "_18071_", "_18072_", "_18073_", "_18074_", "_18075_", "_18076_", "_18077_", "_18082_",
  "_18083_", "_18084_", "_18085_", "_18086_", "_18087_", "_18088_", "_18089_", "_18090_",
  "_18092_", "_18093_", "_18094_", "_18095_", "_18103_", "_18104_", "_18106_", "_18107_",
  "_18108_", "_18114_", "_18115_", "_18116_", "_18117_", "_18118_", "_18119_", "_19147_",
  "_19148_",
]
reason = "the 16 new flops of MERGE_MASK and its copy in the selection unit join the clock tree as sinks of new leaf buffers (eco_clkbuf_*), since the released leaf nets near them are full; the 73 gates named are the released read-data and response logic of the register file, which the patched cones of data_q[7:0] and resp_q replace and which the ECO removes once they have no load"

# ECO TARGETS
# From the patch, as runs/eco.rst derives them: 16 flops, their leaf
# buffers, 23 one-gate corrections, 133 gates of the recopied read-data and
# response cones and an allowance for hold repair; the swept gates of those
# cones; no start cell moved or resized; the nets whose pins change and the
# neighbours that the router moves to reach the new cells.
[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 550
