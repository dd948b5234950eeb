==========
Run index
==========

Every run that the run records name is listed below, in the order of the
project's history, with its figures copied from the record in the last
column. Top timing from the flow rests on the partition's views, so it is an
estimate of flat timing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - global-route overflow
     - router DRC count
     - area
     - record
   * - trial synthesis, 4 channels
     - ``atr_part``
     - synthesis before scan
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 591,954 um2 of cells
     - ``sizing.rst``, table
   * - trial synthesis, 3 channels
     - ``atr_part``
     - synthesis before scan
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 449,206 um2 of cells
     - ``sizing.rst``, table
   * - trial synthesis, 2 channels
     - ``atr_part``
     - synthesis before scan
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 302,113 um2 of cells
     - ``sizing.rst``, table
   * - trial synthesis, 4 channels, 20 ns clock
     - ``atr_part``
     - synthesis
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``sizing.rst``, text below the table
   * - first synthesis, 4 channels
     - ``atr_part``
     - synthesis, equivalence proved
     - +0.92 ns (clk)
     - not recorded
     - +0.04 ns
     - not recorded
     - not recorded
     - 599,595 um² of cells
     - ``synthesis.rst``, Results
   * - first synthesis, 4 channels
     - ``atr_top``, 16 channels
     - synthesis, equivalence proved
     - +0.67 ns (clk), +3.84 ns (axi_clk)
     - not recorded
     - -0.51 ns
     - not recorded
     - not recorded
     - 1,103,957 um² of cells, 312,141 um² without SRAMs
     - ``synthesis.rst``, Results
   * - synthesis, 2 channels
     - ``atr_part``
     - synthesis, equivalence proved
     - +0.99 ns (clk)
     - not recorded
     - +0.04 ns
     - not recorded
     - not recorded
     - 305,146 um² of cells
     - ``synthesis.rst``, Results
   * - synthesis, 2 channels
     - ``atr_top``, 8 channels
     - synthesis, equivalence proved
     - +0.67 ns (clk), +4.55 ns (axi_clk)
     - not recorded
     - -0.51 ns
     - not recorded
     - not recorded
     - 654,562 um² of cells, 258,654 um² without SRAMs
     - ``synthesis.rst``, Results
   * - placement, 4 channels
     - ``atr_part``
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - core of about 1.3 mm2, placed at 67% (``sizing.rst``, text)
     - ``placement.rst``, Causes found and fixes at the earlier size
   * - placement, 4 channels
     - ``atr_top``, 16 channels
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - die of 7.82 mm2 (``sizing.rst``, text)
     - ``placement.rst``, Causes found and fixes at the earlier size
   * - placement, 2 channels
     - ``atr_part``
     - placement
     - +0.27 ns
     - 0.00 ns
     - +0.27 ns
     - not recorded
     - not recorded
     - outline 787.92 x 707.28 um, 67%
     - ``placement.rst``, Floorplan figures, Results at placement
   * - placement, 2 channels
     - ``atr_top``
     - placement
     - +0.38 ns
     - 0.00 ns
     - -0.31 ns
     - not recorded
     - not recorded
     - die 3333.12 x 1527.12 um, 5.09 mm2, utilization not judged
     - ``placement.rst``, Floorplan figures, Results at placement
   * - P1
     - ``atr_part``
     - detailed route
     - +0.16 ns (global route)
     - 0
     - +0.06 ns
     - 0
     - 12,720
     - 782.88 x 710.64 um, 69.0%
     - ``routing.rst``, Results, Decisive runs
   * - P2
     - ``atr_part``
     - GDS, views
     - +0.22 ns
     - 0
     - +0.05 ns
     - 1 edge, then 0
     - 0
     - 782.88 x 710.64 um, 69%
     - ``routing.rst``, Results, Decisive runs
   * - T1
     - ``atr_top``
     - global route
     - +0.29 ns (after tree)
     - 0
     - +0.10 ns
     - 9,655 edges
     - not run
     - 3312.96 x 1510.32 um, 5.00 mm2
     - ``routing.rst``, Results, Decisive runs
   * - T2
     - ``atr_top``
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 1,874 edges
     - not run
     - as T1
     - ``routing.rst``, Results, Decisive runs
   * - T3
     - ``atr_top``
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 1,465 edges
     - not run
     - as T1
     - ``routing.rst``, Results, Decisive runs
   * - T4
     - ``atr_top``
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 107 edges
     - not run
     - as T1
     - ``routing.rst``, Results, Decisive runs
   * - T5
     - ``atr_top``
     - GDS
     - +0.53 ns
     - 0
     - +0.06 ns
     - 16 edges, with free tracks
     - 0
     - 3333.12 x 1527.12 um, 5.09 mm2
     - ``routing.rst``, Results, Decisive runs
   * - R3
     - ``atr_part``
     - GDS
     - +0.27 ns
     - 0
     - +0.08 ns
     - 0
     - 0
     - as P2
     - ``routing.rst``, Results, Decisive runs
   * - R3
     - ``atr_top``
     - GDS
     - +0.40 ns
     - 0
     - +0.004 ns
     - 34 edges with free tracks
     - 0
     - as T5
     - ``routing.rst``, Results, Decisive runs
   * - R4
     - ``atr_part``
     - GDS, sign-off slack and electrical
     - +0.203 ns (sign-off)
     - 0
     - +0.038 ns (sign-off)
     - 0
     - 0
     - 787.92 x 707.28 um
     - ``routing.rst``, Results, Decisive runs
   * - R4
     - ``atr_top``
     - GDS, sign-off slack and electrical
     - +0.188 ns (sign-off)
     - 0
     - +0.007 ns (sign-off)
     - 20 edges with free tracks
     - 0
     - not recorded
     - ``routing.rst``, Results, Decisive runs
   * - R5
     - ``atr_part``
     - GDS, sign-off slack and electrical
     - +0.25 ns (+0.257 ns sign-off)
     - 0
     - +0.06 ns (+0.047 ns sign-off)
     - 0
     - 0
     - 787.92 x 707.28 um at 68.6%
     - ``routing.rst``, Results, Clock trees
   * - R5
     - ``atr_top``
     - GDS, sign-off slack and electrical
     - +0.59 ns (+0.276 ns sign-off)
     - 0
     - +0.04 ns (+0.048 ns sign-off)
     - 12 edges with free tracks
     - 0
     - 3333.12 x 1527.12 um
     - ``routing.rst``, Results, Clock trees
   * - R6
     - ``atr_part``
     - GDS, sign-off slack, routing, grid, power and IR
     - +0.34 ns (+0.325 ns sign-off)
     - 0
     - +0.12 ns (+0.106 ns sign-off)
     - 1
     - 0
     - 787.92 x 707.28 um at 69.7%
     - ``routing.rst``, Results, Decisive runs
   * - R6
     - ``atr_top``
     - GDS, sign-off slack, routing, grid, power and IR
     - +0.59 ns (+0.245 ns sign-off)
     - 0
     - +0.18 ns (+0.075 ns sign-off)
     - 43 edges with free tracks
     - 0
     - 3333.12 x 1527.12 um
     - ``routing.rst``, Results, Decisive runs
   * - ``flow_atr_part``
     - ``atr_part``
     - sign-off slack and electrical, PASS (layout of R5)
     - +0.25708 ns
     - not recorded
     - +0.046632 ns
     - not recorded
     - not recorded
     - not recorded
     - ``routing.rst``, Sign-off
   * - ``flow_atr_top``
     - ``atr_top``
     - sign-off slack and electrical, PASS (layout of R5)
     - +0.27637 ns
     - not recorded
     - +0.047915 ns
     - not recorded
     - not recorded
     - not recorded
     - ``routing.rst``, Sign-off
   * - ``part_full``
     - ``atr_part``
     - whole sign-off, failed gatesim, power and IR (first routed layout)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - ``signoff.rst``, Partition, run ``part_final2``
   * - ``top_full``
     - ``atr_top``
     - whole sign-off, passed through LVS, DRC with the extra rules stopped after an hour (layout of R5)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 5 mm2 die (``signoff.rst``, text)
     - ``signoff.rst``, The top's first whole run
   * - ``pd_part``
     - ``atr_part``
     - sign-off slack, routing, antenna, grid, power, IR and LVS, PASS (layout of R6)
     - +0.32488 ns
     - not recorded
     - +0.10605 ns
     - not recorded
     - not recorded
     - not recorded
     - ``routing.rst``, Sign-off
   * - ``pd_top``
     - ``atr_top``
     - sign-off slack, routing, grid, power and IR, PASS (layout of R6)
     - +0.24455 ns
     - not recorded
     - +0.074543 ns
     - not recorded
     - not recorded
     - not recorded
     - ``routing.rst``, Sign-off
   * - ``part_final2``
     - ``atr_part``
     - whole sign-off, SIGNOFF PASS
     - +0.325 ns
     - not recorded
     - +0.106 ns
     - not recorded
     - 0
     - 69.7% (371,970 um2 of cells)
     - ``signoff.rst``, Partition, run ``part_final2``
   * - ``top_final2``
     - ``atr_top``
     - whole sign-off, SIGNOFF PASS
     - +0.245 ns
     - not recorded
     - +0.075 ns
     - not recorded
     - 0
     - not recorded
     - ``signoff.rst``, Top, run ``top_final2``

Closure runs
============

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - global-route overflow
     - router DRC count
     - area
     - record
   * - C1
     - ``atr_part``
     - GDS, rule check
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 9,744 counted by the main pass against the held trunks' blockages, 0 after
     - as R6
     - ``closure.rst``, Trial runs
   * - C2
     - both
     - GDS, rule check
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - as R6
     - ``closure.rst``, Trial runs
   * - C3
     - ``atr_top``
     - GDS, rule check
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - as R6
     - ``closure.rst``, Trial runs
   * - C4
     - both
     - GDS, rule check, flat timing
     - flat +0.030 ns
     - not recorded
     - flat shift -0.043 ns (fast)
     - not recorded
     - 0
     - as R6
     - ``closure.rst``, Trial runs
   * - C5
     - both
     - GDS, sign-off layout groups
     - +0.300, +0.452 ns (sign-off)
     - 0, 0
     - +0.103, +0.207 ns (sign-off)
     - not recorded
     - 0, 0
     - as R6
     - ``closure.rst``, Trial runs
   * - C6
     - ``atr_top``
     - GDS, sign-off antenna, routing, slack
     - +0.475 ns (sign-off)
     - 0
     - +0.189 ns (sign-off)
     - not recorded
     - 0
     - as R6, 255 antenna diodes
     - ``closure.rst``, Trial runs; ``routing.rst``, Settings
   * - ``rec_part``, ``rec_top``
     - both
     - sign-off bench, size, placement, routing, slack, power
     - +0.300, +0.475 ns
     - 0, 0
     - +0.103, +0.189 ns
     - not recorded
     - 0, 0
     - 787.92 x 707.28 um at 69.7%, 3333.12 x 1527.12 um
     - ``signoff.csv`` (figures recorded)
   * - ``atr_part`` (``make signoff`` at b52ba0d)
     - ``atr_part``
     - whole sign-off, SIGNOFF PASS
     - +0.300 ns
     - 0
     - +0.103 ns
     - 0 edges
     - 0
     - 787.92 x 707.28 um at 69.7%
     - ``signoff.rst``, The decisive run
   * - ``atr_top`` (``make signoff`` at b52ba0d)
     - ``atr_top``
     - whole sign-off, SIGNOFF PASS
     - +0.475 ns
     - 0
     - +0.189 ns
     - 44 edges with free tracks
     - 0
     - 3333.12 x 1527.12 um (5.09 mm2)
     - ``signoff.rst``, The decisive run
   * - ``views_top_timing``
     - ``atr_top``
     - sign-off timing, merged partition model
     - +0.475 ns (``func``), +20.455 ns (``shift``)
     - 0
     - +0.189 ns
     - not run
     - not run
     - 3333.12 x 1527.12 um (5.09 mm2)
     - ``views.rst``
   * - K0 (rebuild of ``b52ba0d``)
     - ``atr_top``
     - own skew check
     - not run
     - not run
     - not run
     - not run
     - not run
     - as release 1.0
     - ``skew.rst``, The check
   * - K1
     - ``atr_top``
     - detailed route, own skew check
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - as release 1.0
     - ``skew.rst``, Results
   * - K2
     - ``atr_top``
     - detailed route, sign-off timing and routing groups, own checks
     - +0.456 ns
     - 0
     - +0.151 ns
     - not recorded
     - 0
     - as release 1.0
     - ``skew.rst``, Results
   * - K3
     - ``atr_top``
     - detailed route, own checks
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - as release 1.0
     - ``skew.rst``, Results
   * - K4
     - ``atr_top``
     - detailed route, own checks
     - +0.031 ns (flat)
     - 0 (flat)
     - +0.080 ns (flat)
     - not recorded
     - not recorded
     - as release 1.0
     - ``skew.rst``, Results
   * - ``atr_part`` (``make signoff`` at 3380e5a)
     - ``atr_part``
     - whole sign-off, SIGNOFF PASS
     - +0.300 ns
     - 0
     - +0.103 ns
     - not recorded
     - 0
     - 787.92 x 707.28 um at 69.7%
     - ``signoff.rst``, Release 1.0.1
   * - ``atr_top`` (``make signoff`` at 3380e5a)
     - ``atr_top``
     - whole sign-off, SIGNOFF PASS
     - +0.536 ns
     - 0
     - +0.161 ns
     - not recorded
     - 0
     - 3333.12 x 1527.12 um (5.09 mm2)
     - ``signoff.rst``, Release 1.0.1
   * - ECO on the top of release 1.0, leaf nets far away
     - ``atr_top``, ECO of release 1.1
     - GDS, sign-off timing
     - not recorded
     - not recorded
     - -0.163 ns
     - not run
     - 0
     - as release 1.0
     - ``eco.rst``, Cause and fix
   * - ECO on the top of release 1.0.1, SRAM clock net taken
     - ``atr_top``, ECO of release 1.1
     - GDS, sign-off timing
     - -0.640 ns
     - not recorded
     - -1.709 ns
     - not run
     - 0
     - as release 1.0.1
     - ``eco.rst``, On release 1.0.1's top
   * - ECO on the top of release 1.0.1 (``try_eco3``)
     - ``atr_top``, ECO of release 1.1
     - GDS, sign-off logic, layout and timing groups, own checks
     - +0.339 ns
     - 0
     - +0.161 ns
     - not run
     - 0
     - 379,020 um2 of cells, 216 added and 73 removed
     - ``eco.rst``
   * - ``top_drc_extra2``
     - ``atr_top``
     - sign-off DRC with the extra rules, stopped after five hours
     - not run
     - not run
     - not run
     - not run
     - not run
     - as release 1.0
     - ``signoff.rst``, Top DRC with the extra rules again
   * - ``atr_part``, ``atr_top`` (release 1.1 run at cab2667)
     - both
     - whole sign-off, SIGNOFF PASS
     - +0.300, +0.536 ns
     - 0, 0
     - +0.103, +0.161 ns
     - not recorded
     - 0, 0
     - as release 1.0.1
     - ``signoff.rst``, Release 1.1
   * - ``atr_top-eco`` (release 1.1 run at 945f134)
     - ``atr_top``, ECO'd
     - whole sign-off, SIGNOFF FAIL on ``record`` alone
     - +0.339 ns
     - 0
     - +0.161 ns
     - not recorded
     - 0
     - 5.09 mm2, 24,398 cells placed
     - ``signoff.rst``, Release 1.1
   * - CI run at a3de057 (``.ci/run``, empty ``HOME``)
     - both, and the ECO'd top
     - detailed route at both levels and the ECO, sign-off's early, layout and timing groups at both levels, rule and floorplan checks on the ECO'd top, equivalence of the three routed netlists
     - +0.300, +0.536 ns (ECO'd top not timed in CI)
     - 0, 0
     - +0.103, +0.161 ns
     - not recorded
     - 0, 0, 0
     - as release 1.1
     - ``signoff.rst``, Release 1.1: ``make signoff`` at a3de057
   * - ``atr_part``, ``atr_top``, ``atr_top-eco`` (``make signoff`` at a3de057)
     - both, and the ECO'd top
     - whole sign-off, SIGNOFF PASS at each, CHECKS PASS on both tops
     - +0.300, +0.536, +0.339 ns
     - 0, 0, 0
     - +0.103, +0.161, +0.161 ns
     - not recorded
     - 0, 0, 0
     - 557,280 um2 a partition; 5.09 mm2 top, 24,255 and 24,398 cells placed
     - ``signoff.rst``, Release 1.1: ``make signoff`` at a3de057
   * - release runs at a3de057 (``--release``)
     - both, and the ECO'd top
     - whole sign-off with the release bars, SIGNOFF PASS at each
     - +0.300, +0.536, +0.339 ns
     - 0, 0, 0
     - +0.103, +0.161, +0.161 ns
     - not recorded
     - 0, 0, 0
     - as release 1.1
     - ``signoff.rst``, Release runs at a3de057
   * - ``make views`` at a3de057
     - both, the top from the ECO'd database
     - hand-off views, manifests with RULES PASS, view accuracy
     - not run
     - not run
     - not run
     - not run
     - not run
     - as release 1.1
     - ``views.rst``, Release 1.1 hand-off
   * - ``make views`` at ffe5dcd
     - both, the top from the ECO'd database
     - hand-off views with the top's merged model, each merged model equal to the mode's own at every port, manifests with RULES PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - as release 1.1
     - ``views.rst``, Merged top model
   * - ``atr_part``, ``atr_top``, ``atr_top-eco`` (``make signoff`` at ffe5dcd)
     - both, and the ECO'd top
     - whole sign-off, SIGNOFF PASS at each, CHECKS PASS on both tops
     - +0.300, +0.536, +0.339 ns
     - 0, 0, 0
     - +0.103, +0.161, +0.161 ns
     - not recorded
     - 0, 0, 0
     - as release 1.1
     - ``signoff.rst``, Release 1.1.1: ``make signoff`` at ffe5dcd
   * - release runs at ffe5dcd (``--release``)
     - both, and the ECO'd top
     - whole sign-off with the release bars, SIGNOFF PASS at each
     - +0.300, +0.536, +0.339 ns
     - 0, 0, 0
     - +0.103, +0.161, +0.161 ns
     - not recorded
     - 0, 0, 0
     - as release 1.1
     - ``signoff.rst``, Release runs at ffe5dcd
   * - ``eco_drc_extra``
     - ``atr_top``, ECO'd
     - sign-off DRC with the extra rules, stopped after five hours with LU.c and LU.c1 unfinished
     - not run
     - not run
     - not run
     - not run
     - 0 in every finished set
     - as release 1.1
     - ``signoff.rst``, Top DRC with the extra rules on release 1.1's top
   * - CI run at 599c64e (``.ci/run``, empty ``HOME``)
     - both, and the ECO'd top
     - as the CI run at a3de057, passed in 23 minutes
     - +0.300, +0.536 ns (ECO'd top not timed in CI)
     - 0, 0
     - +0.103, +0.161 ns
     - not recorded
     - 0, 0, 0
     - as release 1.1
     - ``signoff.rst``, Release 1.1.1: ``make signoff`` at ffe5dcd
   * - strict antenna rules by hand on the GDS of ``ffe5dcd``
     - both, and the ECO'd top
     - the kit's antenna deck with the diode counted layer by layer, 0 violations at each
     - not run
     - not run
     - not run
     - not run
     - 0, 0, 0
     - as release 1.1
     - ``signoff.rst``, Strict antenna rules: ``make signoff`` at 1961d98
   * - ``atr_part``, ``atr_top``, ``atr_top-eco`` (``make signoff`` at 1961d98)
     - both, and the ECO'd top
     - whole sign-off, SIGNOFF PASS at each, CHECKS PASS on both tops with ``check-antenna``
     - +0.300, +0.536, +0.339 ns
     - 0, 0, 0
     - +0.103, +0.161, +0.161 ns
     - not recorded
     - 0, 0, 0
     - as release 1.1
     - ``signoff.rst``, Strict antenna rules: ``make signoff`` at 1961d98
   * - CI run at 776093b (``.ci/run``, empty ``HOME``)
     - both, and the ECO'd top
     - as the CI run at a3de057, passed in 23 minutes
     - +0.300, +0.536 ns (ECO'd top not timed in CI)
     - 0, 0
     - +0.103, +0.161 ns
     - not recorded
     - 0, 0, 0
     - as release 1.1
     - ``signoff.rst``, Strict antenna rules: ``make signoff`` at 1961d98
   * - ATR-12 synthesis
     - ``atr_part``, ``atr_top``
     - synthesis
     - +0.03, +0.06 ns (estimate)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 31,170 and 18,294 cells
     - ``atr12.rst``, Synthesis
   * - ATR-12 partition
     - ``atr_part`` (12 carriers)
     - routed
     - +0.34 ns
     - 0
     - +0.10 ns
     - 4 tracks
     - 0
     - 841,301 um2 outline, 67.2%
     - ``atr12.rst``, Placement and routing
   * - ATR-12 top, G1: 1.x sizes
     - ``atr_top`` (12 carriers)
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 639 tracks on 600 edges
     - not routed
     - 6.661 mm2 die
     - ``atr12.rst``, Global route of the top
   * - ATR-12 top, G2: channels 110 um, band 80 um, column gap 90 um
     - ``atr_top`` (12 carriers)
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 172 on 170
     - not routed
     - 6.916 mm2 die
     - ``atr12.rst``, Global route of the top
   * - ATR-12 top, G3: channels 105 um, band 90 um, hold columns 120 um away
     - ``atr_top`` (12 carriers)
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 184 on 183
     - not routed
     - 6.916 mm2 die
     - ``atr12.rst``, Global route of the top
   * - ATR-12 top, G4: channels 115 and 95 um, band 110 um
     - ``atr_top`` (12 carriers)
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 164 on 161
     - not routed
     - 6.916 mm2 die
     - ``atr12.rst``, Global route of the top
   * - ATR-12 top, G5: SRAM input registers at the pins
     - ``atr_top`` (12 carriers)
     - routed
     - not recorded
     - not recorded
     - not recorded
     - 44 on 42
     - 0
     - 6.916 mm2 die
     - ``atr12.rst``, Global route of the top
   * - ATR-12 top, G6: block edge on a gcell boundary
     - ``atr_top`` (12 carriers)
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 22 on 22
     - not routed
     - 6.916 mm2 die
     - ``atr12.rst``, Global route of the top
   * - ATR-12 top, G7: channels 115 and 105 um, band 100 um
     - ``atr_top`` (12 carriers)
     - routed
     - not recorded
     - not recorded
     - not recorded
     - 11 on 11
     - not recorded
     - 6.916 mm2 die
     - ``atr12.rst``, Global route of the top
   * - ATR-12 top, G8: short supply stacks removed
     - ``atr_top`` (12 carriers)
     - routed
     - not recorded
     - not recorded
     - not recorded
     - 20 on 20
     - 0
     - 6.916 mm2 die
     - ``atr12.rst``, Global route of the top
   * - ATR-12 top, G9: strap clearance clear of other straps
     - ``atr_top`` (12 carriers)
     - routed
     - not recorded
     - not recorded
     - not recorded
     - 23 on 23
     - 0
     - 6.916 mm2 die
     - ``atr12.rst``, Global route of the top
   * - ATR-12 top, G10 (final): slew margin 20%
     - ``atr_top`` (12 carriers)
     - routed
     - +0.43 ns
     - 0
     - +0.20 ns
     - 13 tracks, none at the exits
     - 0
     - 6.916 mm2 die
     - ``atr12.rst``, Placement and routing
   * - ``atr12_part`` whole sign-off (--record)
     - ``atr_part`` (12 carriers)
     - whole sign-off, SIGNOFF PASS
     - +0.306 ns
     - 0
     - +0.109 ns
     - not recorded
     - 0
     - 841,301 um2
     - ``signoff.rst``, ATR-12
   * - ``atr12_top`` whole sign-off of G9
     - ``atr_top`` (12 carriers)
     - whole sign-off, SIGNOFF FAIL on ``electrical`` alone
     - see the record
     - 0
     - see the record
     - not recorded
     - 0
     - 6.916 mm2
     - ``signoff.rst``, ATR-12
   * - ``atr12_part`` whole sign-off on the rebuilt GDS
     - ``atr_part`` (12 carriers)
     - whole sign-off, SIGNOFF PASS, the record included
     - +0.306 ns
     - 0
     - +0.109 ns
     - not recorded
     - 0
     - 841,301 um2
     - ``signoff.rst``, ATR-12
   * - ``atr12_top`` whole sign-off of G10 (--record)
     - ``atr_top`` (12 carriers)
     - SIGNOFF PASS
     - +0.300 ns
     - 0
     - +0.236 ns
     - not recorded
     - 0
     - 6.916 mm2
     - ``signoff.rst``, ATR-12
   * - CI run at 3b6e9c5 (``.ci/run``, empty ``HOME``)
     - both products
     - failed at ``atr12_top`` ``electrical`` (the G9 slew), after every check of the 8-carrier product passed
     - as above
     - 0
     - as above
     - not recorded
     - 0, 0
     - as above
     - ``signoff.rst``, ATR-12
   * - CI run at f890682 (``.ci/run``, empty ``HOME``)
     - both products
     - passed in 53 minutes (3189 s) with a sign-off run sharing the machine; every DEF of both products as built in ``build/``, those of the 8-carrier product byte-identical to release 1.1.1
     - as above
     - 0
     - as above
     - not recorded
     - 0, 0
     - as above
     - ``signoff.rst``, ATR-12
   * - ATR-12 views (``make PRODUCT=atr12 product-views`` at 778d727)
     - both levels of ATR-12
     - hand-off views, merged top model, model accuracy
     - as the G10 top
     - 0
     - as the G10 top
     - not recorded
     - 0
     - as above
     - ``../doc/integration.rst``, Products
   * - G11: ``atr12_top`` with trunk clearance after the antenna cure
     - ``atr_top`` (12 carriers)
     - routed, rule check 0 at both levels (one net rerouted)
     - as G10
     - 0
     - as G10
     - 13 tracks on 13 edges
     - 0
     - 6.916 mm2
     - ``atr12.rst``, Tree, supply and slew fixes
   * - G12: ``atr12_top`` with a supply stack every 6.72 um
     - ``atr_top`` (12 carriers)
     - routed (the final top of release 2.0)
     - +0.44 ns (flow)
     - 0
     - +0.07 ns (flow, fast)
     - 1 track on 1 edge, in the band
     - 0
     - 6.916 mm2
     - ``atr12.rst``, Global route of the top
   * - G12 trial: a supply stack every 10.08 um
     - ``atr_top`` (12 carriers)
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 2 tracks on 2 edges, in the band
     - not run
     - 6.916 mm2
     - ``atr12.rst``, Global route of the top
   * - G13 trial: at most 40% of the band for cells outside the register banks
     - ``atr_top`` (12 carriers)
     - detailed placement failed (``DPL-0036``)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - 6.916 mm2
     - ``atr12.rst``, Global route of the top
   * - G14 trial: result capture registers held north of the band
     - ``atr_top`` (12 carriers)
     - global route
     - not read
     - not read
     - not read
     - 81 tracks on 64 edges, between ``u_part1`` and ``u_part2``
     - not run
     - 6.916 mm2
     - ``atr12.rst``, Global route of the top
   * - G15 trial: three rows of four tables, ``SRAM_ROWS=3``
     - ``atr_part`` and ``atr_top`` (12 carriers)
     - global route of the top (partition routed, 882.0 x 952.6 um)
     - not read
     - not read
     - not read
     - 1,222 tracks on 1,165 edges, over the fourth SRAM column and the band
     - not run
     - 6.282 mm2
     - ``atr12.rst``, Global route of the top
   * - flat timing at global route, ATR-12 (G12)
     - both levels, flat
     - global route, wires estimated from the routes
     - -0.182 ns
     - -19.0 ns
     - +0.055 ns (fast)
     - as G12
     - not run
     - as G12
     - ``atr12.rst``, Placement and routing
   * - flat timing at global route, 8 carriers
     - both levels, flat
     - global route, wires estimated from the routes
     - -0.138 ns
     - -4.35 ns
     - +0.082 ns (fast)
     - as released
     - not run
     - as released
     - ``atr12.rst``, Placement and routing
   * - 8-carrier layouts of ``ffe5dcd`` rebuilt from a clean checkout
     - ``atr_part``, ``atr_top``, ECO'd top
     - routed; final DEFs byte-identical to those of ``make signoff`` at ``f95d9cf``
     - as released
     - 0
     - as released
     - as released
     - 0
     - as released
     - ``atr12.rst``, 8-carrier product unchanged
   * - CI run at f95d9cf (``.ci/run``, empty ``HOME``)
     - both products
     - passed in 26 minutes (1528 s) while ``make signoff`` shared the machine
     - as G12 and as released
     - 0
     - as G12 and as released
     - as G12
     - 0, 0
     - as above
     - ``../README.md``, Building and testing
   * - ``make signoff`` at f95d9cf (clean checkout, empty ``build/``)
     - every level of both products
     - SIGNOFF PASS at all five levels, CHECKS PASS on both products, in 91 minutes
     - ATR-12 top +0.369 ns, partition +0.306 ns
     - 0
     - ATR-12 top +0.200 ns, partition +0.109 ns
     - as G12
     - 0 at every level
     - 6.916 mm2, 841,301 um2
     - ``signoff.rst``, Release 2.0
   * - release runs at f95d9cf (``--release``, ``atr12_part`` then ``atr12_top``)
     - both levels of ATR-12
     - SIGNOFF PASS at both, release bars met
     - +0.306 ns, +0.369 ns
     - 0
     - +0.109 ns, +0.200 ns
     - as G12
     - 0
     - 841,301 um2, 6.916 mm2
     - ``signoff.rst``, Release 2.0
   * - ``make views`` at f95d9cf
     - both levels of both products
     - hand-off views, merged top models, model accuracy
     - as released
     - 0
     - as released
     - as G12
     - 0
     - as released
     - ``../doc/integration.rst``, Products
   * - ``atr12_part`` bench and mutants with the R = 2 loop case run with gaps (``--only bench,mutants``)
     - ``atr_part`` (12 carriers)
     - bench passed; mutants 29 of 30 and 19 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - as G12
     - ``../doc/verification.rst``, ATR-12's draws
   * - CI run at bef0173 (``.ci/run``, empty ``HOME``)
     - both products
     - passed in 30 minutes (1791 s) while ``make signoff`` and a DRC run shared the machine
     - as at f95d9cf
     - 0
     - as at f95d9cf
     - as G12
     - 0, 0
     - as above
     - ``../README.md``, Building and testing
   * - ``make signoff`` at bef0173 (clean checkout, empty ``build/``)
     - every level of both products
     - SIGNOFF PASS at all five levels, CHECKS PASS on both products, in 100 minutes; final DEFs byte-identical to f95d9cf's
     - ATR-12 top +0.369 ns, partition +0.306 ns
     - 0
     - ATR-12 top +0.200 ns, partition +0.109 ns
     - as G12
     - 0 at every level
     - 6.916 mm2, 841,301 um2
     - ``signoff.rst``, Release 2.0.1
   * - release runs at bef0173 (``--release``, ``atr12_part`` then ``atr12_top``)
     - both levels of ATR-12
     - SIGNOFF PASS at both, release bars met
     - +0.306 ns, +0.369 ns
     - 0
     - +0.109 ns, +0.200 ns
     - as G12
     - 0
     - 841,301 um2, 6.916 mm2
     - ``signoff.rst``, Release 2.0.1
   * - ``atr12_top_drc_extra`` (``--only drc``, extra rules, on the top GDS of f95d9cf)
     - ``atr_top`` (12 carriers)
     - every rule set clean but LU.c and LU.c1, not finished after 3 h 58 min
     - not run
     - not run
     - not run
     - as G12
     - 0 markers in the sets that finished
     - 6.916 mm2
     - ``signoff.rst``, ATR-12 top DRC with the extra rules
   * - R1: first layouts of release 3.0, 8 carriers
     - ``atr_part``, ``atr_top``
     - partition routed; top stopped in the power grid (PSM-0069)
     - not recorded
     - not recorded
     - not recorded
     - not reached
     - partition 0
     - partition 791.28 x 707.28 um
     - ``resets.rst``, Layout runs
   * - R2: 8-carrier top with the west-margin VDD strap
     - ``atr_top``
     - stopped in the tree step (FLW-0913)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 5.111 mm2
     - ``resets.rst``, Layout runs
   * - R3: first ATR-12 layouts of release 3.0
     - ``atr_part``, ``atr_top`` (12 carriers)
     - routed; flat timing failed
     - flat -0.115 ns
     - flat -0.787 ns
     - flat shift -0.024 ns
     - 6 tracks
     - 0
     - 6.904 mm2
     - ``resets.rst``, Layout runs
   * - R4: ATR-12 top, shift hold margin 0.4 ns
     - ``atr_top`` (12 carriers)
     - routed; flat timing failed; margin taken out
     - flat -0.042 ns
     - flat -0.042 ns
     - flat shift -0.308 ns
     - not recorded
     - 0
     - 6.904 mm2
     - ``resets.rst``, Layout runs
   * - R5: both tops, reset ports' input delay 0.3 ns earlier
     - both tops
     - routed; flat shift hold failed at 8 carriers
     - flat +0.029 ns, +0.047 ns
     - 0
     - flat shift -0.120 ns (8 carriers)
     - 20 and 3 tracks
     - 0
     - 5.111 mm2, 6.904 mm2
     - ``resets.rst``, Layout runs
   * - R6: reset ports' buffers kept
     - all four levels
     - routed; flat timing passes; 4 trunk spacing violations in the 8-carrier partition
     - flat +0.029 ns, +0.022 ns
     - 0
     - flat +0.093 ns, +0.060 ns
     - 20 and 3 tracks
     - 0
     - 5.111 mm2, 6.904 mm2
     - ``resets.rst``, Layout runs
   * - R7: supply vias in the trunk pass
     - all four levels
     - routed; 2 trunk spacing violations at ATR-12's top
     - not recorded
     - not recorded
     - not recorded
     - 20 and 3 tracks
     - 0
     - 5.111 mm2, 6.904 mm2
     - ``resets.rst``, Layout runs
   * - R8: macro supply pins in the trunk pass (``aca8ecd``)
     - all four levels
     - routed; every project check passes on both products
     - flat +0.019 ns, +0.048 ns
     - 0
     - flat +0.101 ns, +0.051 ns
     - 20 and 3 tracks
     - 0
     - 5.111 mm2, 6.904 mm2
     - ``resets.rst``, Layout runs; ``signoff.rst``, Release 3.0
   * - flat timing at global route on the layouts of ``aca8ecd``
     - both products, flat
     - global route, wires estimated from the routes
     - -0.061 ns, -0.058 ns (ATR-12)
     - -0.804 ns, -1.828 ns
     - +0.099 ns, +0.098 ns (fast)
     - 20 and 3 tracks
     - not run
     - 5.111 mm2, 6.904 mm2
     - ``resets.rst``, Reports on the released layouts
   * - 8-carrier top with a hold column per SRAM channel (``HOLD_COLUMNS=per_channel``)
     - ``atr_top``
     - global route; not taken
     - not read
     - not read
     - not read
     - 23 tracks, in the band and inside channel A
     - not run
     - 5.111 mm2
     - ``resets.rst``, Reports on the released layouts
   * - release runs on the layouts of ``aca8ecd`` (``--release``, checkout ``a13a560``)
     - ``atr_part``, ``atr_top``, ``atr12_part``, ``atr12_top``
     - SIGNOFF PASS at all four, release bars met
     - +0.316, +0.372, +0.354, +0.154 ns
     - 0
     - +0.096, +0.235, +0.099, +0.174 ns
     - 20 and 3 tracks
     - 0
     - 5.111 mm2, 6.904 mm2
     - ``signoff.rst``, Release 3.0.1
   * - DRC with the extra rules on the layouts of ``aca8ecd`` (``--only drc``)
     - all four levels
     - partitions clean; tops clean in every finished set, LU.c and LU.c1 stopped after 4 h 2 min
     - not run
     - not run
     - not run
     - as R8
     - 0, and one marker at ATR-12's top on a copy of the GDS without a via stack
     - 5.111 mm2, 6.904 mm2
     - ``signoff.rst``, Release 3.0.1
   * - ``make signoff`` at ``7e21244`` (clean checkout, empty ``build/``)
     - every level of both products
     - SIGNOFF PASS at all four levels, CHECKS PASS on both products, in 75 minutes; final DEFs byte-identical to ``aca8ecd``'s
     - as R8
     - 0
     - as R8
     - 20 and 3 tracks
     - 0 at every level
     - 5.111 mm2, 6.904 mm2
     - ``signoff.rst``, Release 3.0.1
   * - CI at ``7e21244`` (``.ci/run``, empty ``HOME``)
     - both products
     - passed in 25 minutes
     - as R8
     - 0
     - as R8
     - 20 and 3 tracks
     - 0
     - 5.111 mm2, 6.904 mm2
     - ``signoff.rst``, Release 3.0.1
