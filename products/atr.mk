# 8 carriers, the released product and the default. Its sources are rtl/,
# whose package must hold the values below.
PRODUCT_LABEL := 8 carriers
CHANNELS_PER_PART := 2
SCAN_CHAINS_PART := 3
SCAN_CHAINS_TOP := 3

# Growth of the partition's cell area over the scan netlist, for the tree and
# repair, as the released outline was sized.
PART_GROWTH := 0.06

# One column of hold registers east of the SRAM block serves both channels.
HOLD_COLUMNS := shared
