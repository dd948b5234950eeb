=====================
ATR-12 implementation
=====================

ATR-12 is the 12-carrier product: ``CHANNELS_PER_PART`` = 3, four partitions
of three channels, 12 table SRAMs and ``MERGE_MASK`` built in. It is built
with ``make PRODUCT=atr12 ...`` from the copy of the sources that
``products/atr12.mk`` describes, with the same generator and flow scripts as
the 8-carrier product, into ``build/atr12``. Every run below used 7 threads
for the router, so that the two products' flows share the 15 cores.

.. image:: atr12_top_routed.png

Synthesis
=========

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (synthesis)
     - estimated slack
   * - ``atr_part``
     - 31,170
     - 3,908
     - 453,763 um2
     - +0.03 ns
   * - ``atr_top``
     - 18,294
     - 2,920
     - 883,876 um2 with the 12 SRAMs
     - +0.06 ns

Both are well within the sign-off command's capacity and the limits' cell
counts (70,000 and 56,000). 3,908 flops on 5 chains give 782 flops a chain in
the partition, and 2,920 on 4 give 730 at the top.

Partition outline
=================

The generator counts 30,866 cells without synthesis buffers. With every flop
swapped for its scan twin they take 507,978 um2. The partition grew by 8.7%
from the scan netlist to the routed layout in release 1.0, so the outline
allows 552,172 um2 of final cells. At 68% that is a core of 812,292 um2, and
the outline is 927.36 x 907.20 um (841,301 um2, limit 860,000). The routed
partition holds 545,659 um2 of cells, 67.2% of its core (``checks/util.sh``),
within 68% +/- 2.

Arrangement of the SRAM block
=============================

The partition's height and the SRAM block's rows are chosen together: the
generator sizes the partition so that the die is 2.2:1 around the four
partitions and the north strip, whose height the block sets. It records both
arrangements in the partition's plan.

.. list-table::
   :header-rows: 1

   * - arrangement
     - tables on channels A, B
     - strip
     - partition
     - die (plan)
   * - 4 rows of 3, channels 90 um, band 70 um (the 1.x sizes)
     - 6, 6
     - 785.1 um
     - 910.6 x 922.3 um
     - 3823.7 x 1738.8 um, 6.649 mm2
   * - 3 rows of 4, the same sizes
     - 8, 4
     - 656.3 um
     - 865.2 x 972.7 um
     - 3642.2 x 1659.8 um, 6.046 mm2
   * - 4 rows of 3, channels 115 and 105 um, band 100 um (chosen)
     - 6, 6
     - 835.1 um
     - 927.4 x 907.2 um
     - 3890.9 x 1772.4 um, 6.896 mm2
   * - 3 rows of 4, the same sizes
     - 8, 4
     - 706.3 um
     - 882.0 x 952.6 um
     - 3709.4 x 1690.1 um, 6.269 mm2

The three-row block saves 0.6 mm2 but puts eight tables on channel A. At 8
tables the 1.x top's only overflow was the single exit through which eight
tables' read data left the block (usage 14 to 23 against a capacity of 12 to
21). The first global route of the 12-table top (G1 below) overflowed at both
exits already with six tables on each, so eight on one exit would only be
worse. We kept four rows of three and gave each channel its own exit and hold
column. The laid-out die is 3890.88 x
1777.44 um (6.916 mm2, 2.19:1), under the 7 mm2 limit.

Global route of the top
=======================

Each run below is a global route of the full top with the routed partition's
abstract, from ``make PRODUCT=atr12 grt-top``. Overflow is the router's count
at the end of its congestion rounds.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - die
     - overflow
     - where
   * - G1
     - 1.x sizes: channels 90 um, band 70 um, column gap 60 um, hold
       columns 60 um east of the block
     - 6.661 mm2
     - 639 tracks on 600 edges
     - both channel exits, the gap between SRAM columns 2 and 3 (vertical),
       the band under the block's east end
   * - G2
     - channels 110 um, band 80 um, column gap 90 um
     - 6.916 mm2
     - 172 on 170
     - channel A's exit, the band under the block
   * - G3
     - channels 105 um, band 90 um, hold columns 120 um east of the block
     - 6.916 mm2
     - 184 on 183
     - channel A's exit, the band, the block's south-east corner
   * - G4
     - channels 115 and 95 um, band 110 um, north margin 10 um
     - 6.916 mm2
     - 164 on 161
     - channel A's exit
   * - G5
     - each table's address and enable registers held at its SRAM pins
     - 6.916 mm2
     - 44 on 42
     - channel A's exit, over row 3
   * - G6
     - the block's east edge on a gcell boundary (7.2 um)
     - 6.916 mm2
     - 22 on 22
     - inside both channels, none at the exits
   * - G7
     - channels 115 and 105 um, band 100 um
     - 6.916 mm2
     - 11 on 11
     - inside both channels, none at the exits
   * - G8
     - short supply stacks by reserved tracks removed with their stubs
       (below)
     - 6.916 mm2
     - 20 on 20
     - inside both channels, none at the exits
   * - G9
     - strap clearance keeps moved tree cells clear of other straps (below)
     - 6.916 mm2
     - 23 on 23
     - one gcell column inside both channels at x 1262 um, over by 1;
       none at the exits
   * - G10
     - repair at the top aims at 80% of the slew limit (below)
     - 6.916 mm2
     - 13 on 13
     - one gcell column inside both channels at x 1262 um, over by 1;
       none at the exits
   * - G11
     - trunk clearance after the antenna cure (below); the global route is
       that of G10
     - 6.916 mm2
     - 13 on 13
     - as G10
   * - G12 (final)
     - the top's supply stacks every 6.72 um along each Metal4 strap, not
       every 3.36 um
     - 6.916 mm2
     - 1 on 1
     - one gcell edge in the band over ``u_part2`` at x 2016 um, over by 1;
       none in the channels
   * - G12 trial
     - stacks every 10.08 um
     - 6.916 mm2
     - 2 on 2
     - the same gcell column in the band; not kept
   * - G13 trial
     - cells outside the register banks at most 40% of the band, by partial
       placement blockages
     - 6.916 mm2
     - none: detailed placement failed
     - not kept
   * - G14 trial
     - result capture registers held north of the band
     - 6.916 mm2
     - 81 on 64
     - the channel between ``u_part1`` and ``u_part2`` at the partitions'
       north edge; not kept
   * - G15 trial
     - three rows of four tables (``SRAM_ROWS=3``), eight on channel A, with
       G12's channel, band, column gap and stack settings and its own
       partition outline of 882.0 x 952.6 um
     - 6.282 mm2
     - 1,222 on 1,165
     - both channels over the fourth SRAM column and the gap west of it,
       the band beneath them, and upright between ``u_part1`` and
       ``u_part2``; 13 edges at the hold columns

Causes, read from the congestion reports:

- In G1 the nets in the overflowing gcells were the tables' capture outputs
  and address registers and the repair's buffers on them, and in the band the
  sample bus's R2 data and the results of ``u_part0`` and ``u_part1``. The
  band is the only way east under the SRAM block, because Metal5 over a
  partition is cut by its full-height supply columns every 75.6 um.
- In G4 a third of the nets at channel A's exit were address registers of
  channel B's tables (``g_table[6]`` to ``g_table[11]``). The placer had put
  them between the block and the hold columns, so their wires ran through
  channel A. From G5 on they sit in their tables' capture strips, beside the
  SRAM pins that they drive.
- In G5 every overflowing gcell of channel A's exit lay in the gcell column
  at x 1490 um, which the macros covered for 1.4 of its 7.2 um, and which the
  router gave 19 to 21 tracks. G6 moves the block so that its east edge lies
  on a gcell boundary.
- The overflow left in G9 and G10 lies mostly in one gcell column, where a
  TopMetal1 stripe crosses both channels and its Via4 and TopVia1 stacks take
  Metal5 tracks. Each stack's 0.62 um pad blocks the three free tracks
  between two reserved ones over the strap, and with a stack every 3.36 um
  half of Metal5's free tracks are lost at every stripe, one every 37.8 um.
  The column at x 1262 um lies over the third SRAM column, where each
  channel already carries most of its six tables' read data on the way east
  to its hold column. G12 places a stack every
  6.72 um, which by that count gives back about three tracks a gcell at each
  stripe. The channels then have no overflow (in G10 their capacity there
  was 20 to 21 and their usage up to 21).
- The edge left in G12, in the band over ``u_part2`` at x 2016 um, is over
  the router's adjusted capacity on Metal5 (10% held back at the top) and
  still has free tracks. Of the 21 nets through it, 7 are R2 data and
  control nets on their way from the repeaters at x 1690 to 1750 um to the
  R2 banks of ``u_part2`` and ``u_part3``, and most of the others belong to
  the back end's result capture (``u_backend.u_seq``, 131 of its 158 cells in
  the band) and the rotation logic that it feeds. That logic fills the band
  to 60% to 70% from x 1800 to 2052 um, where the sample bus passes. With
  fewer stacks (G12 trial) the edge stays, so the stacks do not set it.
- G13 limited the band outside the register banks to 40% cell density by
  partial placement blockages. Global placement left the band at 50% to 67%
  over the same columns, and detailed placement treated the blockages as
  full ones and could not legalize the R2 bank of ``u_part1``
  (``DPL-0036``). The change was dropped.
- G14 held the result capture registers in a region north of the band, east
  of the hold columns (x 1790 to 2290 um, y 1060 to 1150 um). The result
  wires from the partitions then crossed the band upright and overflowed in
  the channel between ``u_part1`` and ``u_part2`` at the partitions' north
  edge (64 edges, 81 tracks over). The change was dropped.
- After the three attempts (G12 trial, G13, G14) the single track is left
  open. The detailed router clears it with no violation, and the exits have
  no overflow.
- G15 routed the three-row block globally, which had been left out when the
  arrangement was chosen. With eight tables on channel A their read data
  gathers over the fourth SRAM column on its way east to the hold columns,
  and the channels, the gap between the third and fourth columns and the
  band beneath them end over capacity by 1,222 tracks (map
  ``atr12_top_congestion_3rows.png``, drawn by ``make -f flow/flow.mk
  PRODUCT=atr12 SRAM_ROWS=3 congestion-map`` on that build). The channel
  and band widths were set for four rows, not for three, so the figure
  holds at those widths only. It is still over a thousand times G12's, on a
  die 0.63 mm2 smaller.

Usage at the exits of the routed top (``make -f flow/flow.mk PRODUCT=atr12
exit-usage``), counted as horizontal wires across the block's east edge between
the pin edges of the rows that face each channel:

.. list-table::
   :header-rows: 1

   * - channel
     - y
     - tables
     - Metal3 wires of tracks
     - Metal5 wires of free tracks
     - gcells over capacity
   * - A
     - 1177.2 to 1293.6 um
     - 0 to 5
     - 200 of 277
     - 145 of 207
     - none
   * - B
     - 1541.7 to 1648.1 um
     - 6 to 11
     - 148 of 253
     - 138 of 189
     - none

These are G12's figures. In G10 channel A used 185 and 136 tracks and B 154
and 98. With more free Metal5 at the stripes, both exits now carry more wires
on Metal5.

The map of the gcells that the final route left over capacity is
``atr12_top_congestion.png``, drawn by ``make -f flow/flow.mk PRODUCT=atr12
congestion-map`` from the route's report: the partitions, the SRAMs, the hold
columns, the band and the keep-out, with each gcell over capacity in yellow
(by 1), orange (2) or red (3 or more). The map of G1, drawn by the same script
from that run's report, is ``atr12_top_congestion_first.png``. G1 used the
1.x settings of ``products/atr12.mk`` (no channel, band, column gap or north
margin given) and the generator's hold gap of 60 um, so its report does not
rebuild from this commit.

Tree, supply and slew fixes
===========================

- The tree's strap clearance, which moves tree cells from under the Metal4
  supply straps, did not converge at the 12-table top: rounds moved 184, 8,
  11, 3, 10, 4, 10 and 3 cells, because a cell unlocked after its round went
  back under a strap in the next. With ``STRAP_HOLD_MOVED`` set, which
  ATR-12's product file does, moved cells stay locked until the last round
  and are never moved into a macro, out of their region or under another
  strap. After the tree it ends in ten rounds, after the global route in
  four. Before the last of these changes a leaf buffer west of ``u_part0``,
  moved from one strap under its neighbour 1.3 um away, had left three Metal3
  shapes on a trunk net (project rule check, G8).
- A north margin of 10 um leaves a 2.2 um piece of each Metal4 strap between
  the SRAMs and the core's edge, and the grid generator's stack on it put
  Metal5 within spacing of a reserved track (66 violations of the project's
  rule check). The power grid script now removes such short stacks with their
  stubs, which reach no row.
- The whole sign-off run of the G9 top failed only its ``electrical`` check:
  8 mask pins of ``g_table[5]``'s SRAM had a slew of 0.625 ns against the
  Liberty's 0.595 ns at the slow corner, on the extracted wires of the shared
  strobe bits. Repair at the top now aims at 80% of the limit
  (``TOP_SLEW_MARGIN``), and the check passes (G10).
- The G10 top had 4 trunk-spacing shapes in the project's rule check, where
  the G9 top had none. Scan net ``net8824`` ran on Metal3 past the output pin
  of ``g_table[3]``'s capture gate, whose net ``_01138_`` is a trunk, and
  the router's antenna cure cut it there and bridged it on Metal4, 0.31 to
  0.38 um from the trunk's Via3 landing (0.42 um needed). The main pass
  holds the trunks behind blockages grown by the plain spacing, but the
  antenna cure runs in the flow's own route after the trunks are released,
  and its bridges keep only the plain spacing. A new step after detailed
  routing (``flow/scripts/trunk_clearance.tcl``) finds every signal net
  within twice the spacing of a trunk shape on a trunk layer, removes its
  wire and routes it again with the trunks held behind their blockages, and
  stops the flow if one is left. In G11 it rerouted ``net8824`` and the rule
  check passed at both levels. In G12 it rerouted ``axi_wdata[10]`` in the
  same way. On every other level of both products it finds no net, and their
  DEFs did not change.

The 8-carrier product sets none of these, and no short stack lies by a
reserved track in its layouts, so its final DEFs of ``atr_part``, ``atr_top``
and the ECO'd top were rebuilt byte-identical to those of release 1.1.1 after
these changes (a clean checkout, compared with ``cmp``). The partition is
not reached by the slew margin, and its DEF stayed byte-identical through
G5 to G10.

Placement and routing
=====================

Timing from the flow at the slow corner with the constraints' derates and
uncertainty, scan flops, clock gates and padding in, on estimated wires at
placement (ideal clocks) and extracted wires after routing. The top is timed
with the partition's timing views.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS
     - hold WNS
     - utilization
     - router violations
   * - ``atr_part``
     - placed
     - +0.23 ns
     - +0.32 ns
     - 65%
     -
   * - ``atr_part``
     - routed
     - +0.34 ns
     - +0.10 ns (fast)
     - 67%
     - 0
   * - ``atr_top``
     - placed
     - -0.29 ns, before the tree and the repairs after it
     - -0.47 ns, before the tree and hold repair
     - 63%
     -
   * - ``atr_top``
     - routed (G12)
     - +0.44 ns
     - +0.07 ns (fast, ``scan_in[20]`` into ``u_samp.r1_data_q[4]``)
     - 64%
     - 0

The worst placed path of the partition is the CIC integrator's 32-bit
addition (``g_chan[2].u_channel.u_cic.u_integ_i.parked1[31]``), as at 8
carriers. At the top it is the table index into ``g_table[0]``'s address
register, which now sits at the SRAM pins at the block's west end, about
1.4 mm from the snapshot logic. Placement's own repair leaves it at -0.29 ns,
and the repairs after the tree and the global route close it; the routed top
meets every path with +0.44 ns (G12, +0.43 ns in G10).

Flat timing of the routed levels (``checks/flat.tcl``, every partition
instance linked with its netlist and extracted wires) is met with +0.004 ns
at the slow corner. The worst flat path is a correlator product inside
``u_part1``: 34 cells from ``g_chan[2].u_channel.corr_dec[4]`` to
``u_corr.term[10]``, 5.69 ns of logic, launched on a clock 0.55 ns later
than its capture, with 0.33 ns of that given back as reconvergence
pessimism. The partition alone, with its own clock arrival, meets it with
+0.31 ns. At 8 carriers the worst flat path is the CIC integrator's carry
into ``u_part0/g_chan[0].u_channel.u_cic.u_integ_i.parked3[31]``, +0.03 ns.
Flat timing before detailed routing reads each level at its global-route
stage, with the stage's netlist and its wires estimated from the global
routes (``make -f flow/flow.mk PRODUCT=atr12 grt-parasitics``, then ``make
-f checks/checks.mk PRODUCT=atr12 check-flat LAYOUT_STAGES=5_1_grt``). The
trees are built by then, so clocks are propagated.

.. list-table::
   :header-rows: 1

   * - product
     - setup, slow
     - hold, slow and fast
     - worst setup endpoint
   * - ATR-12, global route
     - -0.182 ns (TNS -19.0 ns)
     - +0.221 ns, +0.055 ns
     - ``u_partN/g_chan[2].u_channel.u_corr.term[10]``, every partition
   * - ATR-12, routed
     - +0.004 ns
     - +0.054 ns (fast)
     - the same endpoint in ``u_part1``
   * - 8 carriers, global route
     - -0.138 ns (TNS -4.35 ns)
     - +0.294 ns, +0.082 ns
     - ``u_partN/g_chan[1].u_channel.u_corr.term[15]``
   * - 8 carriers, routed
     - +0.031 ns
     - +0.080 ns
     - the CIC integrator's carry into ``u_part0``'s ``parked3[31]``

Shift mode passes at global route in both products (ATR-12: setup +19.56
ns, hold +0.221 and +0.055 ns). Both products' worst paths before detailed
routing are the correlator's products inside the partitions, limited by
their 34 cells of logic and a launch clock later than the capture clock. The
estimate from global routes reads them at least 0.17 ns worse than the
extracted wires of the routed layouts, which meet them (ATR-12's endpoint by
0.186 ns). Neither product
changed for these figures: they are reports on the stage databases of the
final flow.

8-carrier product unchanged
===========================

The release must leave the 8-carrier product building exactly as released.
After the trunk clearance step, the stack step and the sign-off target's
change, a clean checkout of ``ffe5dcd`` (release 1.1.1) was built with ``make
finish-part abstract-part finish-top eco``, and its final DEFs were compared
with ``cmp`` against those that ``make signoff`` built from a clean checkout
of ``f95d9cf``. The partition's, the base top's and the ECO'd top's DEFs are
byte-identical. The trunk clearance step runs at every level and finds no net
on them, and the stack step is set only in ATR-12's product file.
