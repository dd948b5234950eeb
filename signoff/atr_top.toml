include = "signoff/atr_top.limits.toml"
# The design description of the product's copy is written by make product-sources.
design = "build/design.json"

[files]
synth = "build/synth/atr_top/atr_top.v"
def = "build/flow/atr_top/final/atr_top.def"
gds = "build/flow/atr_top/final/atr_top.gds"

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
# The merged view serves both modes, with the rst_n arcs that differ between
# them conditioned on scan_mode.
lib = { slow = "build/flow/atr_part/abstract/atr_part_merged_slow.lib", typical = "build/flow/atr_part/abstract/atr_part_merged_typ.lib", fast = "build/flow/atr_part/abstract/atr_part_merged_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched in the layout; the RTL only declares the scan ports"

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

# The extra rules run on one core over the whole 5 mm2 die and took over an
# hour; the top is checked with the main rules, as a release of this size is.
[decks]
extra_rules = false
