=================================
Core reset and run clear (3.0)
=================================

Release 3.0 mends two reset defects of release 2.0.1 in both products. The
RTL changes are patches of the frozen sources (``eco/README.rst``), and every
level of both products is laid out again from its patched copy. The merge
mask ECO on the routed 8-carrier top (``runs/eco.rst``) is no longer built.
All runs below used the router on 8 threads (8 carriers) and 7 (ATR-12) side
by side.

Defects
=======

A ``rst_n`` pulse that only edge L + 7 samples low gave ``err_valid`` at
L + 40 after the reset, with ``PERIOD_COUNT`` then 1. The partitions took
their reset copy from the top's domain reset and retimed it once more, so
they entered the reset two edges after the back end, whose sequencer took
the dump pair's ``res_valid`` at L + 12. The bench's new check
(``eco/core_reset_tb.patch``) pulses ``rst_n`` at each offset from L to
E + 4. Without the mend it fails at L + 7 alone, in both products::

    BENCH FAIL edge 12027: core reset at L + 7: PERIOD_COUNT 0x00000001 resp 0 after the reset, expected 0
    BENCH FAIL edge 12027: core reset at L + 7: err_valid at edge 11954, but the domain reset asserted at edge 11924, at or before the merged error's edge 11954

With the partitions' copy taken from the request (``eco/core_reset_rtl.patch``)
the check passes: offsets 0 to 37 drop the merged error and 38 to 44 emit it
at 8 carriers, 0 to 45 and 46 to 52 in ATR-12.

The run reset clears the channel state through the flops' clear pins, and the
timer times no path through a clear pin. With those paths timed
(``sta_preset_clear_arcs_enabled``) flat timing of the released 8-carrier
layouts read -7.698 ns of setup, most of it into registers on the same clear,
whose values the clear holds, and hold was unchanged at +0.080 ns. The
registers that matter are those on the local reset that take the cleared
state in the same cycle: ``res_valid`` and the hold registers' clock gates.
They now also take the R3 copy of ``samp_run`` (``eco/run_clear_rtl.patch``).
This changes no cycle of the RTL, so it is covered by timing alone: the new
terms are ordinary register-to-register paths.

Layout runs
===========

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause and fix
   * - 8-carrier partition, first
     - routed, 69.5% at placement; outline 791.28 x 707.28 um, 3.36 um wider
       than release 1.0's
     - synthesis of the patched partition gave 20,961 cells (20,766 without
       the run term), 0.5% more scan area, which the generator rounds up one
       step
   * - 8-carrier top, first
     - stopped in the power grid, PSM-0069 on VDD
     - with the wider partitions no TopMetal1 VDD stripe of the top's pattern
       fell outside them, so the TopMetal2 straps over the partitions were cut
       off. One more VDD strap in the west margin (``pdn_top.tcl``)
   * - 8-carrier top, second
     - stopped in the tree step, FLW-0913
     - three tree buffers in the band over ``u_part3`` moved back and forth
       clear of the straps for twenty rounds. The product now keeps moved
       cells locked, as ATR-12 does (``STRAP_HOLD_MOVED``)
   * - ATR-12 top, first
     - routed clean; flat timing setup -0.115 ns, shift hold -0.024 ns
     - the back end's path from ``u_seq.corr_q`` to ``u_interp.lo_q``, where
       sign-off's own session read +0.266 ns, and ``rst_n`` to the
       synchronizer at the fast corner. Repair margin of 0.45 ns at the top
       (``TOP_SETUP_MARGIN``)
   * - ATR-12 top, shift hold margin 0.4 ns
     - flat shift hold -0.308 ns; 1,663 hold buffers in shift mode, against 32
     - the margin acts on every scan path. Taken out again
   * - both tops, 0.3 ns more on the reset ports' minimum input delay
     - 8 carriers: flat shift hold -0.120 ns, no buffer left on ``rst_n``
     - the shift-mode repair had put the buffers in (+0.296 ns at its end),
       and the functional setup repairs after it took them out, since the
       reset ports have no hold check in functional mode. ``post_cts.tcl``
       now keeps the buffers from each reset port to the first other cell
       (8 and 10 kept)
   * - all four levels, buffers kept
     - flat timing passes on both products; 4 trunk spacing violations in
       the 8-carrier partition
     - a Metal3 trunk 0.368 um from the Metal3 landing of a rail's via stack:
       the trunk pass grew blockages around supply wires only. Supply vias
       now count on both their layers
   * - all four levels, vias counted
     - 2 trunk spacing violations at ATR-12's top
     - a Metal4 trunk 0.32 um from an SRAM's VSS pin. Macro supply pins on
       trunk layers get a blockage too
   * - all four levels, pins counted
     - routed with no router violation; manufacturability rules, flat timing,
       skew and utilization pass on both products
     - this is the layout of commit ``aca8ecd``

Flat timing and skew of the last run (``checks/flat.tcl``, ``checks/skew.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - 8 carriers
     - ATR-12
   * - setup, functional, slow corner
     - +0.019 ns
     - +0.048 ns
   * - hold, functional and shift, fast corner
     - +0.101 ns
     - +0.051 ns
   * - skew across the block with the SRAMs (limit 0.8 ns)
     - 0.578 ns
     - 0.732 ns

Global routing of the tops ends with tracks over capacity on a few gcell
edges, as before: 20 tracks at 8 carriers, around the single exit of the two
SRAM channels (33 in a build of release 2.0.1's base top from the same
session), and 3 at ATR-12's top, none at the channels' exits
(``exit_usage.py``: channel A 161 of 277 Metal3 tracks, B 151 of 253).
Detailed routing ends with no violation on every level.

Reports on the released layouts
===============================

Flat timing before detailed routing was read on the global-route databases
of the build of ``aca8ecd`` (``make -f flow/flow.mk grt-parasitics``, then
``make -f checks/checks.mk check-flat LAYOUT_STAGES=5_1_grt``, and the same
with ``PRODUCT=atr12``). Clocks are propagated, and the wires are estimated
from the global routes. This is a report, not a target: the routed layouts
meet the same paths.

.. list-table::
   :header-rows: 1

   * - product
     - setup, slow
     - hold, slow and fast
     - worst setup endpoint
   * - 8 carriers, global route
     - -0.061 ns (TNS -0.804 ns)
     - +0.319 ns, +0.099 ns
     - ``u_partN/g_chan[0].u_channel.u_corr.term[15]``
   * - ATR-12, global route
     - -0.058 ns (TNS -1.828 ns)
     - +0.333 ns, +0.098 ns
     - ``u_partN/g_chan[1].u_channel.u_corr.term[8]``

Shift mode passes in both (setup +19.591 and +21.161 ns, hold as above). The
worst paths are the correlator's products inside the partitions, as at
release 2.0 (-0.138 and -0.182 ns then).

To see whether the 8-carrier top's remaining overflow goes away with a hold
column for each SRAM channel, as ATR-12 has, the 8-carrier top was run to
global route once with ``HOLD_COLUMNS=per_channel`` on the same partitions.
It ended with 23 tracks over capacity against 20. The edges over the shared
column's exit, inside channel A at x = 922 um, were clear, but new ones
appeared in the band below the SRAM block (x = 655 to 929 um) and inside
channel A further west, each one track over. With four tables on a channel
the exit is not the limit, so the 8-carrier product keeps its shared column.
