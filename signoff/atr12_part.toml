include = "signoff/atr12_part.limits.toml"
# The design description of the product's copy is written by make product-sources.
design = "build/atr12/atr_part.json"

[files]
synth = "build/atr12/synth/atr_part/atr_part.v"
def = "build/atr12/flow/atr_part/final/atr_part.def"
gds = "build/atr12/flow/atr_part/final/atr_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/atr_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atr_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS
# The partition's own budgets, derived from the top's floorplan in
# constraints/atr_part_ports.tcl: ports facing the top's band (R2 bank,
# register bus) leave 1.2 ns outside, ports running to the back end 2.0 ns.
[[timing.port]]
name = ["rst_n", "samp_*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = ["cfg_rdata*", "cfg_rvalid"]
modes = ["func"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = ["res_chan*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["res_*", "pos_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# A bench of the partition alone drives res_chan over all its values, which
# the top's sequencer never does, and checks the register bus and the result
# port against a model of the channels.
[[extra_bench]]
top = "atr_part_tb"
files = ["build/atr12/src/tb/atr_part_tb.sv"]
plusargs = ["+test=results", "+test=registers", "+test=restart"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched in the layout; the RTL only declares the scan ports"
