# ATR-12: 12 carriers with the function of release 1.1. Its sources are the
# frozen RTL, bench, model and cases with the patches of eco/ applied, and the
# package values below, in a copy under build/atr12/src.
PRODUCT_LABEL := 12 carriers
CHANNELS_PER_PART := 3

# 3,908 flops a partition and 2,920 at the top at synthesis, with 10% margin, on
# chains of at most 1,000 flops.
SCAN_CHAINS_PART := 5
SCAN_CHAINS_TOP := 4

# The released partition grew 8.7% from the scan netlist to the routed layout
# (342,279 to 371,970 um2).
PART_GROWTH := 0.087

# Each SRAM channel leaves the block into a hold column of its own.
HOLD_COLUMNS := per_channel

# Patches of the copy, in order: those of the default product, then the
# product's own. The model patch unlocks channels 9 and 10 of the
# merge mask case in place of 10 and 11, so that the mask's top bit acts on a
# locked channel. The bench patch pauses the STATUS reads after a merged error
# ahead of a write at the period boundary, which 12 channels' reads otherwise
# delayed, and checks that every channel's STATUS is read. The loop gaps
# patch runs the R = 2 loop case with random gaps between pairs after the
# workload in the gaps run, since only such traffic fills the fourth entry of
# the loop's phase error queue.
PRODUCT_PATCHES := eco/merge_mask_rtl.patch eco/core_reset_rtl.patch eco/run_clear_rtl.patch \
	eco/merge_mask_model.patch eco/merge_mask_tb.patch eco/core_reset_tb.patch eco/part_bench_tb.patch \
	products/atr12_model.patch products/atr12_bench.patch products/atr12_loop_gaps.patch

# The router's threads, so that CI runs both products' flows side by side.
PRODUCT_THREADS := 7

# Four rows of three tables keep six tables on each channel. Three rows of four
# give a smaller die but put eight tables on channel A.
SRAM_ROWS := 4

# With the 1.x channel (90 um), band (70 um) and column gap (60 um), the first
# global route of the 12-table top overflowed by 639 tracks, at both channel
# exits, between the second and third SRAM columns and in the band below the
# block. Channel A carries more than B, and the band every bus from u_part0
# and u_part1 to the back end, since Metal5 over a partition is cut by its
# supply columns (runs/atr12.rst).
SRAM_CHANNEL := 115,105
BAND := 100
NORTH_MARGIN := 10
SRAM_COLUMN_GAP := 90

# The tree cells moved clear of supply straps stay locked until the last round
# (flow/scripts/strap_clearance.tcl).
STRAP_HOLD_MOVED := 1

# Repair at the top aims at 80% of the slew limit. At 100%, the extracted
# wires of the shared strobe bits left 8 mask pins of one SRAM at 0.625 ns
# against the Liberty's 0.595 ns at the slow corner.
TOP_SLEW_MARGIN := 20

# The top's supply stacks every 6.72 um along each Metal4 strap, not 3.36 um.
# Each stack's Metal5 pad takes three free tracks over the strap, and with a
# stack every 3.36 um the SRAM channels and the band ended one track short of
# capacity at the stripes nearest the hold columns.
SUPPLY_STACK_STEP := 4

# Repair at the top keeps 0.45 ns of setup slack, not 0.3. Flat timing of the
# first top of release 3.0 read the back end's path from u_seq.corr_q to
# u_interp.lo_q at -0.115 ns, where the top's own session gave +0.266 ns.
TOP_SETUP_MARGIN := 0.45
