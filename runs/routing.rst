========================
Routing of both levels
========================

Both levels of Arucas-ATR are routed to GDS at two channels per partition. The
partition ``atr_part`` goes through clock tree, global and detailed routing,
antenna repair, fill and GDS, and its LEF abstract and timing views are
written from the routed database. The top ``atr_top`` then places the four
partitions from those views with the 8 table SRAMs and runs the same stages.
Its GDS is merged with the partition's GDS and the SRAM's.

.. image:: atr_top_routed.png

How to run
==========

From the repository root::

    make cts-part grt-part route-part finish-part   # each stage in turn, or the last alone
    make abstract-part                              # LEF abstract and timing views
    make cts-top grt-top route-top finish-top       # the same for the top
    make check-routed                               # floorplan and scan targets on the final DEFs
    make pictures-routed                            # runs/atr_part_routed.png and runs/atr_top_routed.png
    make -f flow/flow.mk stage-report LEVEL=atr_top STAGE=6_final
    make ir-part ir-top                             # static IR drop before routing, at the workload's power

Every stage keeps its database in the results folder. A stage reruns only
when the hash of its inputs changes: its scripts, its section of the level's
``config.mk``, the tools settings that it reads and the stamp of the stage
before it. A change clears that stage's results and all later ones, so the
next call restarts there. The top's floorplan stamp holds the partition's
abstract and views, so a new partition restarts the top from its floorplan.

The results for sign-off are written to ``build/flow/LEVEL/final/``:
``LEVEL.def`` (written from the final database, with the keep-out and
reserved-track obstructions), ``LEVEL.v`` and ``LEVEL.gds``. The views are in
``build/flow/atr_part/abstract/``: ``atr_part.lef`` and
``atr_part_MODE_CORNER.lib`` for func and shift at slow, typ and fast (shift
has no typ view).

Settings
========

- Clock tree: clusters of at most 8 sinks (the kit's fanout limit), a buffer
  distance of 100 um (raised to 151 um by the tree builder), and a skew bound
  of 0.3 ns set in ``tools/tools.mk``. The tree builder applies no rule of its
  own. After the tree, every clock net that drives a buffer, inverter or delay
  cell, or a partition's clock pin, gets the rule ``clock_trunk`` with twice
  the spacing on the trunk layers (Metal3 and Metal4 in the partition, Metal4
  and Metal5 at the top). Nets that drive only registers, SRAMs and clock
  gates are leaf nets. This is the rule check's own definition.
- The constraints are read again with the tree built, so that the port
  budgets count from the mean clock arrival, and timing is repaired then.
  The margins are 0.15 ns setup and 0.12 ns hold in the partition, and
  0.3 ns for both at the top. Hold is then repaired once more with the shift
  mode's constraints, whose reset bypass paths the layout's constraints do
  not time.
- At the top each SRAM's clock pin is moved onto the net that feeds its
  capture register's clock gate, so the SRAM is clocked one gate and one leaf
  buffer ahead of its capture registers.
- Global routing: layer adjustments of 0.6, 0.15 and 0.15 on Metal2 to Metal4
  in the partition, and 0.3, 0.1, 0.1 and 0.1 on Metal2 to Metal5 at the top,
  with 60 congestion rounds at the top.
- Detailed routing: the trunk nets are routed first and alone, with the
  lowest layer raised to the lower trunk layer and a blockage grown by the
  plain spacing around every supply shape on the trunk layers and beside
  every reserved Metal5 track. The main pass then routes all other nets from
  Metal2 with the trunks held and blockages of the plain spacing beside every
  trunk shape, and the flow's own route cures antennas (``runs/closure.rst``).
- Antennas: the router's cure after detailed routing, at both levels. Up to
  R6 the partition's abstract carried no antenna areas, so at the top a diode
  was put beside every partition input and every gate that a partition
  output drives, 1,102 in all. The abstract now gives each partition pin its
  gate or diffusion area and its metal areas inside the partition, and the
  router cures the top from that data: on trial run C6 it placed 255 diodes
  in all (17 after global routing and 238 in the cure after detailed
  routing), against 1,125 on R5 (the 1,102 beside the partition pins and 23
  from the cure), and the sign-off command's antenna, routing and slack
  groups passed. The cure from the abstract's data stays, because it closes
  with 870 fewer cells and puts a diode only where a net needs one.
- Fill: ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only.

Results
=======

Timing is from the flow's own extraction, setup at the slow corner and hold at
the fast one. Top figures rest on the partition's views, so they are
estimates of flat timing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - global route overflow
     - router DRC
     - area
   * - P1
     - ``atr_part``
     - detailed route
     - +0.16 ns (global route)
     - 0
     - +0.06 ns
     - 0
     - 12,720
     - 782.88 x 710.64 um, 69.0%
   * - P2
     - ``atr_part``
     - GDS, views
     - +0.22 ns
     - 0
     - +0.05 ns
     - 1 edge, then 0
     - 0
     - 782.88 x 710.64 um, 69%
   * - T1
     - ``atr_top``
     - global route
     - +0.29 ns (after tree)
     - 0
     - +0.10 ns
     - 9,655 edges
     - not run
     - 3312.96 x 1510.32 um, 5.00 mm2
   * - T2, T3
     - ``atr_top``
     - global route
     -
     -
     -
     - 1,874, then 1,465 edges
     - not run
     - as T1
   * - T4
     - ``atr_top``
     - global route
     -
     -
     -
     - 107 edges
     - not run
     - as T1
   * - T5
     - ``atr_top``
     - GDS
     - +0.53 ns
     - 0
     - +0.06 ns
     - 16 edges, with free tracks
     - 0
     - 3333.12 x 1527.12 um, 5.09 mm2
   * - R3
     - both
     - GDS
     - +0.27, +0.40 ns
     - 0, 0
     - +0.08, +0.004 ns
     - 0, 34 edges with free tracks
     - 0, 0
     - as P2, T5
   * - R4
     - both
     - GDS, sign-off slack and electrical
     - +0.203, +0.188 ns (sign-off)
     - 0, 0
     - +0.038, +0.007 ns (sign-off)
     - 0, 20 edges with free tracks
     - 0, 0
     - partition 787.92 x 707.28 um
   * - R5
     - both
     - GDS, sign-off slack and electrical
     - +0.25, +0.59 ns (+0.257, +0.276 sign-off)
     - 0, 0
     - +0.06, +0.04 ns (+0.047, +0.048 sign-off)
     - 0, 12 edges with free tracks
     - 0, 0
     - 787.92 x 707.28 um at 68.6%, 3333.12 x 1527.12 um
   * - R6
     - both
     - GDS, sign-off slack, routing, grid, power and IR
     - +0.34, +0.59 ns (+0.325, +0.245 sign-off)
     - 0, 0
     - +0.12, +0.18 ns (+0.106, +0.075 sign-off)
     - 1, 43 edges with free tracks
     - 0, 0
     - 787.92 x 707.28 um at 69.7%, 3333.12 x 1527.12 um

In R3 to R6 the first figure is the partition's and the second the top's.
An overflow "with free tracks" counts edges over the adjusted capacity only,
where the layer still has free tracks. Detailed routing closed every such
run with no violation.

The final layouts (R5) hold 23,327 cells in the partition, without fill, and
22,184 at the top, without fill and macros, of which 1,125 are antenna diodes.

Sign-off
========

The sign-off command's slack and electrical groups pass on both final
layouts (R5), run as
``signoff run signoff/NAME.toml --only slack,electrical --out build/signoff/flow_NAME``::

    atr_part  PASS electrical 19 of 19, PASS slack 42 of 42
              setup_slack_ns=0.25708 hold_slack_ns=0.046632
    atr_top   PASS electrical 19 of 19, PASS slack 48 of 48
              setup_slack_ns=0.27637 hold_slack_ns=0.047915
              note: timed by the project's Liberty views as given, not flat: atr_part

The configurations point at the final DEF and GDS of each level, and the top
names the partition's abstract, GDS and functional views as its macro.

On the R6 layouts the wider groups were run as
``signoff run signoff/atr_part.toml --only slack,routing,antenna,grid,power,ir,lvs --out build/signoff/pd_part``
and, for the top, ``--only slack,routing,grid,power,ir --out build/signoff/pd_top``.
The top counts each partition with the power of the partition's run only
when that run has read the same GDS, which the LVS check does::

    atr_part  PASS antenna, grid, slack, routing, power, ir, lvs
              power_mw=22.288 ir_drop_pct=0.0885 setup_slack_ns=0.32488 hold_slack_ns=0.10605
    atr_top   PASS grid, slack, routing, power, ir
              power_mw=100.31 ir_drop_pct=0.1017 setup_slack_ns=0.24455 hold_slack_ns=0.074543
              note: each atr_part counts with the 22.29 mW of its own run

Clock trees
===========

.. list-table:: Clock arrival at the slow corner, R5
   :header-rows: 1

   * - point
     - arrival
   * - partition registers, in the partition alone
     - 1.07 to 1.28 ns (0.21 ns skew)
   * - partition clock pins at the top
     - 1.29 to 1.55 ns
   * - partition registers at the top, pin plus the view's insertion
     - 2.36 to 2.83 ns
   * - top registers
     - 2.58 to 2.91 ns
   * - SRAM clock pins
     - 2.11 to 2.31 ns

Across the block the registers lie within 0.55 ns, against the 0.8 ns target,
and the latest arrives 2.91 ns after the clock port, against 5.1 ns. The SRAMs
are clocked 0.3 to 0.8 ns ahead of the top's registers, which the read and the
SRAMs' hold times take.

Decisive runs
=============

**P1: single-cut vias on wide straps.** Signal routing in the partition
closed in three rounds, but the router's full check then counted 12,720
minimum-cut violations on Via4, all at the supply stacks between reserved
tracks. The 2.2 um Metal4 straps are wider than 1.4 um, so the technology LEF
asks for two cuts or more in one via, and ``power_vias.tcl`` had placed three
single-cut vias side by side. Each row of cuts is now one via of the block
(three cuts on a strap, as many as fit on an SRAM's supply pin). P2 routed
with no violation.

**P2: one edge of overflow.** After the via change, global routing in the
partition ended with one Metal2 edge over its adjusted capacity. The Metal2
adjustment went from 0.65 to 0.6, and the overflow to 0.

**T1 to T5: the top's global route.** The first route overflowed on 9,655
edges, most of them on Metal3 (5,705) and Metal2 (2,737), and all of them in
and around the SRAM block and the band.

.. list-table::
   :header-rows: 1

   * - change
     - overflowed edges
   * - Metal2 to Metal5 adjustments 0.65, 0.5, 0.15, 0.15 (T1)
     - 9,655
   * - 0.5, 0.15, 0.15, 0.15 (T2)
     - 1,874
   * - 0.3, 0.1, 0.1, 0.1 (T3)
     - 1,465
   * - SRAM column gap 20 to 60 um, 60 um to the west edge, hold column 30 um off the block (T4)
     - 107
   * - band 50 to 70 um (T5)
     - 16, all with free tracks

After T3 the overflow sat in the 20 um gap between the two SRAM columns and
in the 30 um beside the west edge, level with the back-to-back rows 2 and 3.
The capture registers' nets crossed there between channels A and B, since the
SRAMs block Metal1 to Metal4 and their straps fill Metal5. After T4 what was
left lay in the band over ``u_part0`` and ``u_part1`` and at the hold column.
The die grew by 17 um in height for the wider band, and the partition shrank
to keep the 2.2:1 outline.

**R3: skew bound.** Without a bound the top's registers arrived 2.66 to
3.11 ns after the port and the partitions' clock pins 1.30 to 1.63 ns, so the
block's registers spread over about 0.75 ns, close to the 0.8 ns target. With
the 0.3 ns bound the partitions' pins came within 0.07 ns of each other, and
the spread fell to 0.49 ns in R3 and 0.55 ns in R5.

**R3 and R4: port buffers of the scan chains.** Sign-off failed the
electrical group on the scan ports::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2]
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[13]

The port buffers are placed while the scan ports are still tied or open, and
the chains were stitched straight to the ports after that. ``scan_stitch.tcl``
now puts a buffer of its own at each end of every chain, and both levels pass
(R5).

**R3: scan check through repair.** The scan check failed on the routed
partition, for example::

    FAIL scan: chain 0 breaks after 172 flops at net u_regs.g_chan[1].ctrl_q[3]

Timing repair had rebuilt the logic behind some flops, so that their next
flop's scan input hangs behind a pair of inverters that also feed the logic.
The check now follows inverters and counts their parity. It passes both final
layouts, and it refuses a copy of the partition in which one buffer of a chain
was turned into an inverter::

    FAIL scan: chain 2 breaks after 672 flops at net g_chan[0].u_channel.u_cic.sum_q[2]

**R6: static IR drop.** The flow's final report had read 12.7% worst drop
on the routed partition. Its power was the default activity at the slow
corner, 219 mW, where the workload of sign-off's power check draws 22.2 mW at
the typical corner. Sign-off's power and IR run on the unchanged grid then
passed with wide margin::

    PASS  ir    2 of 2 items passed
          note: static, with ideal supplies: VDD over its 30 pin shapes on TopMetal1
    figures: power_mw=22.202 ir_drop_pct=0.0861 ir_drop_mv=1.033

The partition's grid is therefore kept: Metal1 rails tied together by 2.2 um
Metal4 straps every 75.6 um for each net, with five cuts a level at every
rail crossing, Via4 and TopVia1 stacks every 3.36 um between the reserved
Metal5 tracks, and TopMetal1 stripes over the straps as the supply pins.
The flow now estimates the drop before routing (``make ir-part``,
``make ir-top``), at the typical corner and fed over the pins as at
sign-off. The cells' powers at the default activity are scaled alike until
they add up to the workload's power.

.. list-table:: Worst static drop in the partition
   :header-rows: 1

   * - estimate
     - power
     - worst drop
   * - flow's final report, default activity, slow corner (R5)
     - 219 mW
     - 12.7%
   * - ``make ir-part`` on the tree stage, scaled by 0.892 (R6)
     - 22.3 mW
     - 0.455% (5.46 mV, at a leaf clock buffer)
   * - sign-off power and IR on the final layout (R6)
     - 22.3 mW
     - 0.089% (1.06 mV)

The default activity is the same on every net, so the largest clock
buffers show the highest local drop. It reads five times sign-off's figure
and still half the partition's share, so it stands as the bound before
routing.

The top's own cells and SRAMs draw 11.2 mW in the workload, and each
partition counts with the 22.3 mW of its own run, 100.3 mW in all. The
partitions take their current straight from the TopMetal2 straps over them,
so the top's drop stays small:

.. list-table:: Worst static drop at the top (R6)
   :header-rows: 1

   * - run
     - power
     - worst drop
   * - ``make ir-top`` on the tree stage
     - 100 mW
     - 0.086% (1.03 mV)
   * - sign-off power and IR on the final layout
     - 100.3 mW
     - 0.102% (1.22 mV, at ``u_part0``)

The top's share is 2.0%, so neither grid was changed. A partition's cells see
at most the sum of both levels, 0.19%.

**R6: trunk layers.** Two causes left trunk wire below the trunk layers.

- The router took the trunks' layer range as a preference. In R5, 131 of the
  partition's 274 trunks left it, mostly on Metal2 jogs of 1 to 3 um between
  a pin and the first free Metal3 track, and 37 pieces were longer than
  5 um, where a short upright hop went down to Metal2 instead of up to Metal4
  (``_00005_`` ran 6.8 um on Metal2 from a clock gate to its first
  inverter, outside its guides). Routing the trunks first among all nets did
  not change this.
- The flow called a net a trunk when it drove no register, SRAM or partition
  pin, while the rule check calls it one when it drives any buffer or
  inverter, or a partition's clock pin. At the top six of the check's trunks
  had no rule: the four nets to the partitions' clock pins and two nets that
  drive both buffers and registers.

The flow now takes the check's definition, and ``route_trunks.tcl`` routes
the trunks alone before the main pass. The other signal nets are marked
special for that pass, so the router leaves them, and the lowest layer is the
lower trunk layer. Every supply shape on a trunk layer gets a blockage grown
by the plain spacing for that pass, which keeps the trunks twice the spacing
from the Metal5 pads of the supply stacks at the top. The main pass then
routes the rest from Metal2, and both levels end with no router violation.

.. list-table:: Rule check on the final layouts
   :header-rows: 1

   * - level
     - run
     - trunk layers
     - trunk spacing
     - padding, reserved Metal5
   * - ``atr_part``
     - R5
     - 588
     - 26
     - 0, 0
   * - ``atr_part``
     - R6
     - 0
     - 34
     - 0, 0
   * - ``atr_top``
     - R5 (with the new top RTL)
     - 1,627
     - 81
     - 0, 0
   * - ``atr_top``
     - R6
     - 308
     - 60
     - 0, 0

What is left has two causes.

- Near a pin the router drops the trunk's spacing rule so that it can reach
  the pin, and writes that wire as taper. The taper reaches three tracks,
  1.26 um, from the pin, while the check counts 1.0 um as pin access. All 34
  of the partition's spacing violations are such taper ends with a neighbour
  0.22 to 0.40 um away. A copy of the check with 1.3 um of pin access passes
  all four rules on the partition.
- At the top 64 of the 639 trunks still leave their layers, 203 of their 266
  pieces within 2 um of a pin. Almost all lie in the back end between x 850
  and 1090 um and y 940 and 995 um, where the gated subtrees of the tables
  are dense and the main pass moves some of the trunks that the first pass
  laid. The 60 spacing violations lie there too, 8 of them a trunk beside a
  reserved Metal5 track. None is next to a supply shape any more, where R5
  had 26. Marking the trunks special for the main pass as well kept them in
  place, but the other nets then came as close as the plain spacing (5,229
  violations), and blockages around them left that region unroutable.

**R6: flat timing.** Before the change, flat timing (the rebuilt top with the
R5 partition) failed in every mode on hold and in functional mode on setup::

    FAIL func slow setup: WNS -0.079 ns   u_part0/...u_cic.u_integ_q.parked3[31]
    FAIL func fast hold: WNS -0.066 ns    u_part2/...u_cic.u_integ_q.parked1[18]/SCD
    FAIL shift slow hold: WNS -0.142 ns   u_axi.wdata_q[18]

The partition alone, with the flow's own extracted wires, reads the same
-0.08 ns on the CIC integrator path that the flow's report gave as +0.25 ns,
since the repair works from estimated wires and extraction adds up to
0.33 ns on the 32-bit adder paths. The hold misses lie on paths from ports:
the chain heads behind ``scan_in`` and the sample registers in each
partition, and at the top the registers behind ``samp_data``, the AXI ports
and the reset ports, whose budgets count from a mean clock arrival that
differs between a level alone and flat timing.

The partition now repairs with 0.15 ns of setup and 0.12 ns of hold margin
(0.15 ns of hold took utilization to 70.0%), the top with 0.3 ns of both,
and each level repairs hold once more in shift mode after the tree.

.. list-table:: Flat timing, worst slack in ns
   :header-rows: 1

   * - session
     - before
     - after (R6)
   * - func slow setup, hold
     - -0.079, -0.107
     - +0.030, +0.129
   * - func fast setup, hold
     - +2.594, -0.066
     - +2.543, +0.017
   * - shift slow setup, hold
     - +21.398, -0.142
     - +20.791, -0.076
   * - shift fast setup, hold
     - +26.362, -0.082
     - +26.080, -0.049

Both shift misses that are left end at the first stage of the reset
synchronizers (``u_rst_core.sync_q[0]``, ``u_rst_axi.sync_q[0]``), fed by
the reset ports in shift mode. A shift-mode margin of 0.5 ns at the top
closed them but put delay cells on functional paths that this repair does
not time (setup -0.39 ns at ``u_tables.g_table[4].wen_q``), so the margin
stays at 0.3 ns.

What failed or was not checked
==============================

- The trunk rules fail on both levels (R6): 34 spacing violations in the
  partition, all at taper ends within 1.3 um of a pin, and 308 layer and 60
  spacing violations at the top, most of them in the back end.
- Flat timing fails hold in shift mode at the first stage of both reset
  synchronizers (-0.076 ns at the slow corner, -0.049 ns at the fast one).
- The top's global route ends with 43 edges over the adjusted capacity,
  each with free tracks, and detailed routing closes.
- Sign-off was run with slack, routing, antenna, grid, power, IR and LVS on
  the partition and slack, routing, grid, power and IR on the top. DRC and
  the strict antenna deck were not run.
- The top's shift mode is timed with the partition's functional views, since
  the configuration takes one view per corner.
- The top counts a partition's power only from a partition run that read the
  same GDS. Every rebuild writes a new date into the GDS, so after a rebuild
  the partition is run first, with LVS among its checks.
