# 8 carriers, the default product. Its sources are the frozen RTL, bench,
# model and cases with the patches below applied, in a copy under build/src,
# and its package values are those of rtl/.
PRODUCT_LABEL := 8 carriers
CHANNELS_PER_PART := 2
SCAN_CHAINS_PART := 3
SCAN_CHAINS_TOP := 3

# Patches of the copy, in order: the merge mask of release 1.1 (RTL, model and
# bench), the core reset that the partitions take from the request, the run
# term on the result strobe and the hold gates, the bench's core reset
# pulses at each offset from a period's end, and the partition's own bench.
PRODUCT_PATCHES := eco/merge_mask_rtl.patch eco/core_reset_rtl.patch eco/run_clear_rtl.patch \
	eco/merge_mask_model.patch eco/merge_mask_tb.patch eco/core_reset_tb.patch eco/part_bench_tb.patch

# Growth of the partition's cell area over the scan netlist, for the tree and
# repair, as the released outline was sized.
PART_GROWTH := 0.06

# One column of hold registers east of the SRAM block serves both channels.
HOLD_COLUMNS := shared

# The tree cells moved clear of supply straps stay locked until the last round
# (flow/scripts/strap_clearance.tcl). Without it, three tree buffers in the
# band over u_part3 moved back and forth for twenty rounds.
STRAP_HOLD_MOVED := 1
