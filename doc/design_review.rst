=============
Design review
=============

The architecture was reviewed twice, by reviewers who had only the
requirements and the plan. The first review came before design work. The
second arrived while design work was under way, and its cases are numbered on
from the first (17 to 19). Cases 20 to 22 concern the merge mask change of
release 1.1, found by the same failing-case method when that change was
specified, and are not from a review of their own. Cases 27 and 28 are the two
defects that release 3.0 mends, and cases 29 to 31 come from a review of that
change made apart from it, by the same failing-case method. Every finding was worked as a concrete failing
case. The table keeps each case, the fix taken into the plan and the
specification, and the test or run that covers it. The state column says what
has actually been run on the design.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by, state
   * - 1
     - An AXI table read during the back end's read of another table used the
       same capture register and read multiplexer, so one of them got the wrong
       word.
     - serious
     - Two hold registers per table, filled once per period; AXI reads take
       the capture register through their own read-back path; AXI waits at
       most three cycles.
     - bench run ``tables``: passes
   * - 2
     - At five channels per partition, 20 tables do not fit a 16 KB window.
     - serious
     - 32 KB window at 0x8000, table number in address bits [14:10], DECERR
       beyond the parameter.
     - bench runs ``tables`` (the last table) and ``regs`` (the first absent
       table, DECERR): pass
   * - 3
     - Merge latency recounted came to 74 cycles at four channels per
       partition and 81 to 83 at five, against 80.
     - serious
     - Snapshot at the mixer, all tables read during the channel pipeline,
       division replaced by reciprocal multiplies, weights summed on the fly.
       The budget is 64 cycles at four channels per partition.
     - bench ``FIGURE merge_latency_cycles`` in run ``workload``: 40 cycles
       against the goal of 80
   * - 4
     - Frequency word 0xFF80_0000 gave index 255, and index + 1 wrapped to the
       other band edge, so a 180 degree spread interpolated to a zero phasor.
     - serious
     - Offset-binary index; index + 1 saturates at 255.
     - bench run ``band_edges`` against the model: passes
   * - 5
     - A core reset asserted 0.45 ns after an SRAM write edge cleared address
       and data late but the enables early, so word 0 was overwritten.
     - serious
     - Registers that drive SRAM pins change only at clock edges: no reset on
       address, data and mask, enables cleared synchronously. Both resets are
       also asserted synchronously (cases 17 and 18).
     - bench run ``tables`` (core reset in mid table write, both words read
       back): passes
   * - 6
     - A scan shift through the chain that holds the partitions' reset copy
       pulsed every partition's reset.
     - serious
     - A ``scan_mode`` bypass at every reset distribution point.
     - ``checks/scanshift.py`` on both routed levels, with a reset test:
       passes
   * - 7
     - An AXI read of a partition register in flight when the core entered
       reset never got ``cfg_rvalid``, so the master hung; a transfer at the
       first AXI edge after assertion completed with OKAY.
     - serious
     - The front end's ready flops follow the core's reset request; accepted
       transfers are answered with SLVERR and data 0.
     - bench run ``resets``: passes
   * - 8
     - Rails on a 3.78 um pitch against reserved Metal5 tracks: a 0.62 um
       TopVia1 pad collides on most rails, which then float.
     - serious
     - Metal4 straps under every TopMetal1 stripe tie the rails; Via4 and
       TopVia1 stacks only between reserved tracks.
     - sign-off grid check at each level: passes; ``checks/rules.py``,
       reserved tracks: no violation
   * - 9
     - Partition sized on pre-scan area: after the scan swap, padding, tree
       and repair, 68% needs 0.98 to 1.1 mm2 per partition and the die passes
       7 mm2.
     - serious
     - The outline is the binding budget; partitions are sized from the scan
       netlist plus tree and repair growth; the channel is designed for few
       flops.
     - first synthesis, ``runs/sizing.rst``: the parameter was set to 2;
       partition utilization 68.6% on the routed layout
   * - 10
     - SRAM channels of about 47 um must take 1,480 pins from eight facing
       macros; stacked SRAMs with 40 um channels failed global route.
     - serious
     - Channels of at least 80 um; sample and result buses over the
       partitions on Metal5 to keep the band narrow.
     - top global route: 12 edges over the adjusted capacity, all with free
       tracks, and detailed routing with no violation (``runs/routing.rst``)
   * - 11
     - ``A_BM`` tied to all ones: a write with strobes 0011 clears the I half
       of a table word.
     - minor
     - ``A_BM`` follows the strobes byte by byte.
     - bench run ``tables`` (partial writes): passes
   * - 12
     - No channel locked: a weight sum of zero made a restoring divider return
       all ones; a zero sum power divided by zero.
     - minor
     - Zero errors and quality 0 with ``err_valid``; divisors forced to at
       least 1.
     - bench runs ``unlocked``, ``muted_sum`` and ``weak_locked``: pass
   * - 13
     - Eight chains per partition cap it at 8,000 flops, with no margin at five
       channels.
     - minor
     - Chain counts from the synthesized flop count with 10% margin.
     - chains of at most 893 flops in a partition and 813 at the top
       (``checks/scanshift.py``)
   * - 14
     - Period or decimation written in mid-period: an equality compare misses
       the dump until the counter wraps.
     - minor
     - Shadow registers load after each dump.
     - bench run ``midperiod``: passes
   * - 15
     - ``axi_phase`` ended at the clock gate, about 0.7 ns ahead of the mean
       clock arrival, which may fail the port window.
     - minor
     - ``axi_phase`` is registered first and driven one cycle earlier.
     - sign-off ``clocks`` (port registers near the mean arrival) in the
       top's whole run: passes
   * - 16
     - ``axi_phase`` stuck high runs the AXI domain at 155 MHz and takes each
       beat twice.
     - minor
     - Stated in the integration notes; no design change.
     - ``doc/interface.rst``, section Clocks

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by, state
   * - 17
     - An asynchronous core reset 0.9 ns before an AXI edge clears
       ``awready``; the master, up to 6.4 ns away, still sees it high and
       counts the address as taken, while the front end holds no transfer to
       answer, so the bus hangs.
     - serious
     - Both reset ports are synchronized on assertion as well as release. The
       synchronized core reset is first a request: the front end drops its
       ready outputs at the next AXI edge and answers anything accepted with
       SLVERR; the core's own reset follows two cycles later.
     - bench run ``resets``: passes; reset paths are timed as recovery and
       removal in sign-off ``slack``
   * - 18
     - An AXI reset asserted just before a ``clk`` edge clears some request
       flops of the front end before others, so the table registers load a
       mixed address with the write enabled and overwrite another word.
     - serious
     - The AXI reset is synchronized on assertion, so every AXI flop clears at
       one ``clk`` edge and the paths are timed. Its request blocks new
       transfers to the core two cycles before the AXI flops clear.
     - bench run ``resets`` (AXI reset alone leaves tables and configuration
       untouched): passes; recovery and removal in sign-off ``slack``
   * - 19
     - A top clock trunk on the free Metal5 track beside a reserved one keeps
       twice the default spacing only while the reserved track is empty; once
       the SoC routes there, the gap is one default spacing.
     - serious
     - Metal5 clock trunks use only the middle one of the three free tracks
       between reserved tracks, and the project's rule check counts every
       reserved track as a minimum-width wire.
     - ``checks/rules.py`` on the routed top: every Metal5 trunk lies on the
       middle free track; trunk spacing to supply straps still fails (open)

Cases of the merge mask change
==============================

The merge mask of release 1.1 adds a register and changes the selection
unit's weights, so its failing cases were worked out in the same way before
its RTL was written, from the requirements, ``plan.rst``, ``interface.rst``
and the change request.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by, state
   * - 20
     - ``CTRL.RUN`` cleared by a write accepted at L - 1: the pair at L still
       carries ``dump``, but the specification gave three outcomes for that
       period (a merged error at L + 40, no table reads, and no merged error
       while ``RUN`` is 0), so the bench had no expected value.
     - serious
     - The released RTL was simulated with the clear at each edge from L - 2
       to L + 21. ``interface.rst`` now states what it does: a clear accepted
       from L - 1 to L + 6 drops that period's merged error, and one accepted
       at L + 7 or later lets it complete. A dropped merged error takes no
       copy of the mask. No RTL change.
     - bench run ``midperiod`` (case ``run_edges``, clears at L - 2, L - 1,
       L + 6, L + 7 and L + 20): passes on the released RTL; the patched
       bench's mask check with a dropped merged error: passes
   * - 21
     - Bringing the new registers' fan-in cones into the routed database as
       synthesized hangs a new clock gate, and the new flops, on the root
       net ``clk``, which is a clock trunk. The flops then see only the
       port-to-gate delay, far outside the block's skew, and ``clk`` is
       rerouted without its trunk rule.
     - serious
     - The RTL change adds no clock gate: both new registers take their
       enable as a multiplexer, as ``run_q`` and ``period_count_q`` do, so
       the routed tree gains no gated clock net. The ECO stage connects each
       new flop's clock pin to a leaf net beside it and its reset to the
       existing reset nets, and fails if a trunk net is among the changed
       nets.
     - ECO run E4 (``runs/eco.rst``): 0 trunk nets changed, rule check 0,
       sign-off ``clocks`` and ``frozen`` pass. Runs E2 and E3 show the
       failure this guards against
   * - 22
     - The ECO's sign-off carries only the release's limits, so a start cell
       moved by legalization, or unchanged nets rerouted around the new
       cells, would pass unseen.
     - minor
     - The ECO's configuration has a ``[frozen]`` table on the release's
       routed top and goals of its own on cells added, start cells moved and
       nets rerouted, derived from the patch.
     - sign-off ``frozen`` and ``goals`` of ``atr_top-eco`` (``runs/eco.rst``)

ATR-12
======

The plan of ATR-12, the 12-carrier product of release 2.0, changes the
floorplan, the memories and the scan ports, so it had the same review as the
architecture. The reviewer had no part in the plan and worked concrete cases
through the requirements, the plan and the figures of the released design,
and each finding was checked against the released records. Its cases are
numbered on from those above. The same reading found the merge latency, the
back end's round against the 24-pair bound, the widths of ``MERGE_MASK`` and
``LOCK_STATUS``, the decode-error ranges and the widths of the weighted sums
sound. ``plan.rst`` and ``interface.rst`` give each of them for both
products.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by, state
   * - 23
     - At 8 tables the top's only global-route overflow lies where SRAM
       channels A and B turn into the shared hold column, with a usage of 14
       to 23 against a capacity of 12 to 21. With 12 tables, six or eight
       macros feed each channel, and the same exit would be overloaded 1.5 to
       2 times.
     - serious
     - Each SRAM channel leaves the block through an exit and a hold column of
       its own, with a wider gap east of the block. The arrangement of the 12
       macros is chosen from a global route of the ATR-12 top.
     - global route of the ATR-12 top with the usage at every exit recorded,
       no overflow, congestion map in ``runs/``: met at the exits and in the
       channels, where no gcell overflows (channel A uses 200 of 277 Metal3
       tracks at its exit, B 148 of 253), once the top's supply stacks stand
       every 6.72 um. Not met in full: one gcell edge in the band over
       ``u_part2`` ends one track over, after three attempts to clear it.
       Detailed routing ends with no violation (``runs/atr12.rst``)
   * - 24
     - ``SCAN_CHAINS_PART`` and ``SCAN_CHAINS_TOP`` are constants (3 and 3) in
       ``atr_pkg``. With ``CHANNELS_PER_PART`` alone set to 3, the partition's
       3,900 or so flops fall on 3 chains of about 1,300, over the limit of
       1,000.
     - serious
     - The product file sets the chain counts with the parameter: 5 in a
       partition and 4 at the top, so 24 scan ports each way.
     - CI's scan check, shifting through every chain of ATR-12, each of at
       most 1,000 flops: met, 782 flops a chain in the partition and 730 at
       the top (``checks/scanshift.py``)
   * - 25
     - The floorplan generator allows 6% over the scan netlist for the tree
       and repair, but the released partition grew by 8.7% and ended at
       69.7%. At ATR-12's size a growth of 10% would end at about 70.1%,
       outside 68% +/- 2.
     - medium
     - The partition outline is sized from the measured growth of 8.7%.
     - utilization of the routed ATR-12 partition, 66% to 70%: met, 67.2%
       (``checks/util.sh``)
   * - 26
     - CI took 23 minutes at 1.x. ATR-12 adds a partition flow on about 1.46
       times the cells, a second top, a bench, coverage, mutants, early checks
       and two equivalence proofs to every landing. That is about twice the
       work, well past the 30 minutes that CI aims at.
     - medium
     - The partition flows of both products run first, with the cores split
       between them, then both tops. The first ATR-12 landing measures CI,
       and the README gives its time.
     - CI time of the first ATR-12 landing in the run index: measured on a
       clean clone of the landing's flow commit, 53 minutes while a sign-off
       run shared the machine, over the 30 minutes that CI aims at. At
       release 2.0 (``f95d9cf``) the same run took 26 minutes while
       ``make signoff`` shared the machine, and at release 2.0.1
       (``bef0173``) 30 minutes with a DRC run beside it too
       (``runs/index.rst``)

Reset changes of release 3.0
============================

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by, state
   * - 27
     - R = 8, P = 4, pairs every two cycles, every channel configured. A
       ``rst_n`` pulse sampled low at edge L + 7 alone: the top's domain reset
       asserts after L + 10, the partitions' local reset after L + 12. The
       dump pair's ``res_valid`` rises after L + 11, the result sequencer,
       already out of reset, takes it at L + 12, and ``err_valid`` pulses at
       L + 40 (L + 48 in ATR-12) with zero errors while ``CTRL.RUN`` reads 0.
       ``PERIOD_COUNT`` then reads 1.
     - serious
     - The partitions' copy of the core reset is taken from the request, so
       they enter and leave the reset at the same edges as the top
       (``eco/core_reset_rtl.patch``). The specification states that a core
       reset drops every merged error not emitted when the top's domain reset
       asserts.
     - ``resets`` run: a one-edge ``rst_n`` pulse at each offset from L to
       E + 4 in both products (``eco/core_reset_tb.patch``). Fails at L + 7
       without the mend, passes with it
   * - 28
     - A ``CTRL.RUN`` clear accepted at L + 6: the run reset asserts after
       L + 10 while the dump strobe is in ``dump_pipe[7]``. Paths through a
       flop's clear pin are not timed, so if the clear of ``dump_pipe`` lands
       late in that cycle, ``res_valid`` rises at L + 11 and the last hold
       register takes a partly cleared sum: a merged error that must be
       dropped comes out with wrong values.
     - serious
     - ``res_valid`` and the hold registers' clock gates also take the
       partition's R3 copy of ``samp_run``, which falls at the edge that
       asserts the run reset (``eco/run_clear_rtl.patch``). The plan states
       what is timed at the clear pins.
     - timing only: the new terms are normal data paths, timed in every
       sign-off ``slack`` run. No simulation can show the change, because in
       the RTL the run reset has already cleared ``dump_pipe`` at that edge
   * - 29
     - In a core reset the run reset clears the channel state one edge before
       the local reset, because its flop is cleared by the partition's reset
       pin. In that cycle ``res_valid`` and the hold gates take the channel
       state through the untimed clear.
     - minor
     - None needed: the local reset clears them at the next edge, the edge
       that resets the back end. The integration notes give the channel state
       three edges after the port and the other partition registers four.
     - ``resets`` run with pulses at every offset: passes
   * - 30
     - The run term on ``res_valid`` and on the hold gates changes no cycle of
       the RTL or of a netlist simulation, so a mutant that drops it survives
       every bench run.
     - minor
     - None in the design. Such a mutant is equivalent at the ports and is
       listed as such if a draw picks it.
     - ``doc/verification.rst``, What is not covered
   * - 31
     - A ``RUN`` clear accepted at L - 1 makes ``CTRL.RUN`` 0 from L, but the
       partitions still count the pair at L and send their snapshots, so the
       back end reads every table at L + 6 and L + 7. The specification said
       that with ``RUN`` at 0 the back end reads no table.
     - minor
     - The specification states that when a ``RUN`` clear drops the merged
       error, the wait of an access accepted at L + 2 or L + 3 is anything
       from none to the wait that it would have had.
     - ``doc/interface.rst``, Tables: back end and AXI
