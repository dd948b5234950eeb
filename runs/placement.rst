=========================
Placement of both levels
=========================

Both levels of Arucas-ATR are floorplanned and placed from the synthesized
netlists in ``build/synth/`` at two channels per partition: first the
partition ``atr_part``, then ``atr_top`` with the four partitions as macros
and the 8 table SRAMs. The floorplan comes from ``flow/scripts/floorplan.py``,
which sizes the partition from its netlist and lays out the top around it.
Timing at placement is read at the slow corner (1.08 V, 125 C) with the
constraints' 5% derates and 0.2 ns of setup uncertainty, on estimated wires
and ideal clocks.

.. image:: atr_top_placed.png

How to run
==========

From the repository root::

    make place-part        # floorplan and placement of atr_part, then its timing report
    make place-top         # the partition through its views, then the top
    make check-floorplan   # floorplan and scan targets on both placed layouts
    make check-floorplan-cases   # the check on the bad layouts in tests/cases
    make pictures          # runs/atr_part_placed.png and runs/atr_top_placed.png

Each stage reruns only when the content of its inputs changes (see
``runs/routing.rst``). ``make place-repair-part`` and ``make place-repair-top``
run a timing repair on the placed database outside the flow's stages. It
serves only to tell paths that sizing closes from those that need a change of
logic or floorplan.

Floorplan figures
=================

The partition outline is sized at 68% utilization of its final cell area.
That area is the synthesized area without buffers, with every flop swapped for
its scan twin, plus 6% for the clock tree and hold repair. The padded sites are
left out of the utilization, since they hold no cell, but they are counted
into the density that placement must reach.

.. list-table:: Partition
   :header-rows: 1

   * - figure
     - value
   * - cells without buffers, flops
     - 20,553, 2,679
   * - synthesized cell area
     - 303,393 um2
   * - after the scan swap
     - 342,279 um2
   * - final cell area (6% growth)
     - 362,816 um2
   * - core at 68%
     - 771.36 x 691.74 um (533,581 um2)
   * - outline
     - 787.92 x 707.28 um
   * - padded cells, padded area
     - 5,295, 19,214 um2
   * - density with padding
     - 71.6%
   * - scan chains
     - 3 of 893 flops

The partition's height is chosen so that four partitions in a row under the
north strip give the die its 2.2:1 aspect ratio. The sample pins take 12% to
30% of the north edge, counted from the west corner.

The SRAM block keeps four rows, so that rows 1 and 2 face channel A and rows 3
and 4 face channel B, and takes as many columns as the table count needs (two
for 8 tables). The north strip is therefore as tall as at four columns, and
the partitions shrink to about half their area at the same aspect ratio.

.. list-table:: Top
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3333.12 x 1527.12 um, 5.09 mm2, 2.183:1
   * - partitions
     - ``u_part0`` to ``u_part3`` in R0 at y = 30.24 um, x = 30.24 + 828.24 k um
   * - channels between partitions
     - 40.32 um planned, 40.1 to 40.6 um placed, since each partition moves by
       up to 0.3 um to put its pins on tracks
   * - band (R1, R2 banks, result capture, register bus)
     - y = 747.52 to 817.52 um (70 um)
   * - SRAM block, 4 rows x 2
     - x = 60.48 to 954.24 um, y = 828.24 to 1496.38 um
   * - SRAM channels A and B
     - 91.22 um each, column gap 60.48 um, 60.48 um to the west edge
   * - column of hold registers
     - x = 984.24 to 1087.13 um, beside the SRAM block
   * - keep-out
     - 509.04 um square at (2824.08, 1018.08) um, H/3 rounded up to the 1.68 um grid
   * - cells without buffers, flops
     - 16,601, 2,438
   * - scan chains
     - 3, at most 813 flops each

Rows 1 and 3 of the SRAM block are mirrored (MX) so that their pins, all on
one edge of the macro, face channels A and B. No macro is rotated. Macros and
partitions sit on a 1.68 um grid, so the reserved Metal5 tracks of every level
line up.

The column gap, the gap to the west edge and the band are wider than at four
columns. The SRAMs block Metal1 to Metal4 and their Metal5 straps fill every
room between reserved tracks, so every route between channel A and channel B
goes round rows 2 and 3. With a 20 um gap and 30 um to the edge, global routing
overflowed there (``runs/routing.rst``). The die width is set by the
partitions, so the wider gaps cost no area.

Four kinds of register are held at fixed places by regions that other cells
may also use:

- R1, at the west end of the band (x = 7.56 to 114.79 um)
- each partition's R2 bank, in the band above that partition's sample pins
- each table's capture register and its clock gate, in a 20 um strip along
  the SRAM's pin edge
- the 512 hold registers of the tables and their clock gates, in one column
  at the east end of the SRAM block, next to the interpolator

Results at placement
====================

.. list-table::
   :header-rows: 1

   * - level
     - utilization
     - setup WNS
     - setup TNS
     - hold WNS
   * - ``atr_part``
     - 67%
     - +0.27 ns
     - 0.00 ns
     - +0.27 ns
   * - ``atr_top``
     - not judged
     - +0.38 ns
     - 0.00 ns
     - -0.31 ns

The hold misses at the top are into the SRAMs' mask and address pins, whose
hold time is 0.85 ns at the slow corner. They are repaired after the tree with
the 0.1 ns margin of the top's settings.

In the partition the worst setup paths run from the channel control register
``u_regs.g_chan[1].ctrl_q[3]`` into the CIC differentiators (+0.27 ns). At the
top they end in the interpolator (``u_backend.u_interp``). Both levels had the
router's crosstalk repair off, through the settings file that
``ROUTER_SETTINGS_TCL`` names (see ``tools/``).

``check_floorplan.py`` passes both placed levels (utilization, outline, pins,
macros and channels, keep-out, reserved tracks, layers, chains). It refuses
both bad layouts kept in ``tests/cases``::

    FAIL pins: pin res_valid is on the east edge, not the north edge
    FAIL reserved Metal5: Metal5 shape (1.00, 1.68)-(9.00, 1.68) is within spacing of the track at 1.68

Causes found and fixes at the earlier size
==========================================

These were found at four channels per partition and still shape the flow.

- The partition's timing view first held a 6.4 ns setup arc on ``rst_n``,
  because it was written with the scan controls free. The views are now
  written per mode.
- A table's capture register placed 164 um below its macro missed the read
  by 0.15 ns. The capture registers are now held along their SRAM's pin edge.
- The scan swap replaced every flop by a new instance, which lost its
  placement group. The swap now puts each scan flop into its flop's group.
- The grid generator's macro grid placed the Metal5 straps over the SRAMs
  relative to its own halo, and 47,512 Metal5 shapes lay within spacing of a
  reserved track. The straps are now drawn by ``power_vias.tcl`` at absolute
  positions.
- The generator dropped every Metal4 to TopMetal1 stack where the reserved
  tracks were already blocked. The tracks are now blocked after the grid.

What was not run
================

- Static IR drop is not judged here. The 12.7% that the flow's final report
  gave for the routed partition came from its default activity, about ten
  times the workload's power. At the workload's power the grid meets the
  partition's 1.0% share (see ``runs/routing.rst``).
- The early sign-off run on the placed DEFs was not made.
