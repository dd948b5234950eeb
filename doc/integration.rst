=================
Integration notes
=================

Arucas-ATR reaches the SoC as one hard block, ``atr_top``, 3346.56 x
1527.12 um (5.11 mm2). It holds four hardened copies of ``atr_part`` in a row
along its south edge and 8 table SRAMs in its north strip, and it tracks 8
carriers (``CHANNELS_PER_PART`` = 2). From release 3.0 on, both levels are
laid out from the frozen sources with the patches of ``eco/`` applied
(``MERGE_MASK`` at 0x001C included), as ATR-12's are, and the views are built
from the layouts that the flow rebuilds identically from the checkout. The
sign-off state of each release is in the README and in ``runs/signoff.rst``.

Ports and registers are specified in *Arucas-ATR interfaces*, and the
floorplan, clocking and grid are derived in *Arucas-ATR design plan*. These
notes cover what the SoC must provide and what it gets. ATR-12, the
12-carrier product, is covered under Products.

Hand-off views
==============

``make views`` rebuilds both levels from the checkout through GDS and the
partition abstract, then writes the views of each level into
``build/views/LEVEL/`` (``LEVEL`` is ``atr_top`` or ``atr_part``). The SoC
needs the ``atr_top`` set. The ``atr_part`` set is there for hierarchical and
flat analysis.

.. list-table::
   :header-rows: 1

   * - view
     - source
   * - routed GDS
     - the flow's final layout, with the partition and SRAM layouts merged in
       at the top
   * - LEF abstract
     - written from the routed database (pins, supply pins, obstructions);
       the partition's carries the antenna areas of every signal pin, and the
       top's leaves the reserved Metal5 tracks and the keep-out unobstructed
   * - netlist
     - the final netlist with the stitched scan chains
   * - Liberty timing model
     - one per mode and corner (``func`` at slow, typ and fast, ``shift`` at
       slow and fast), each written in a session that loads that corner
       alone. Each level's set also holds a merged model at slow, typ and
       fast, which serves both modes.
   * - constraints
     - the committed SDC of each mode, written once per corner with every
       port delay a number against the block's own ports and clocks
   * - SPEF
     - the flow's single extraction with the kit's rules, which serves every
       timing corner
   * - rule-check report
     - the manufacturability rule check on the level's routed database, copied
       whatever its verdict
   * - manifest
     - every file with its kind, mode and corner, size, SHA-256 and the commit
       it was built from, and the verdict line of the rule check

The timing models are written without the port driver, since a driver in the
model would be counted into every arc from the clock port. They carry the
block's clock insertion delay in their arcs.

Merged partition model
----------------------

The top's sign-off takes one partition model per corner for every mode, so
it reads the merged model ``atr_part_merged_CORNER.lib``. Inside the
partition the two modes differ in one place, the reset path behind ``rst_n``,
which ``scan_mode`` selects:

- With ``scan_mode`` low, ``rst_n`` ends at the partition's local reset
  stage. Its setup arc is 0.30 ns at the slow corner.
- With ``scan_mode`` high, the bypass passes ``rst_n`` through the whole reset
  tree to every flop. Its setup arc is 4.48 ns.

A model written with ``scan_mode`` free or high would time the bypass in
``func``, where it is no path. The top's reset copy has 1.56 ns of slack
there at the slow corner, so with an arc 4.18 ns longer it would miss by
about 2.6 ns. A model written with it low misses the bypass in ``shift``. The
functional model, which the top's sign-off read before, was 4.2 ns optimistic
at ``u_part3/rst_n`` in ``shift``.

Each corner's merged model is therefore written in two sessions, one with
``scan_mode`` low and one with it high, both with ``scan_en`` free as in the
layout, and ``flow/scripts/merge_views.py`` joins the two. Arcs on which the
halves agree are kept once. Where they differ between two pins, every arc
between those pins is kept from both halves, each under its own value of
``scan_mode`` (a Liberty ``when`` condition), and the case analysis of each
mode enables one set. At all three corners only the arcs of ``rst_n`` differ.
Note that the timer drops an unconditioned arc between two pins whenever a
conditioned one between them holds, so the hold arcs of ``rst_n`` carry the
condition too.

With ``scan_en`` free the merged model also holds setup and hold arcs on
``scan_en`` (2.58 ns and 0.87 ns at the slow corner), which the per-mode
models lack. The top holds ``scan_en`` constant in both modes, so its
sign-off does not use them. The scan data arcs (``scan_in`` setup and hold,
clock to ``scan_out``) are in every model, because the kit's scan flops check
their scan input whatever the scan enable.

The top's layout flow still reads the functional models, which come out byte
for byte as before, so the top's layout is unchanged. Its repair does not see
the bypass arcs, which keep more than 20 ns of slack in ``shift``.

Merged top model
----------------

An SoC whose timing takes one model per corner can read the top's merged
model ``atr_top_merged_CORNER.lib`` in both modes. It is built as the
partition's is, from two halves written in sessions of their own with
``scan_en`` free. The half with ``scan_mode`` low is written under the
functional constraints and the half with it high under the shift
constraints, so that it keeps the shift mode's removal checks on the reset
ports. At every corner the halves differ only in the arcs of ``rst_n`` and
``rst_axi_n``, which the bypass of the two reset synchronizers changes, and
those arcs are kept under conditions on ``scan_mode``. Like the partition's,
the merged model holds arcs on ``scan_en``, which both modes hold constant.

``make views`` times the model in a one-instance harness under each mode's
hand-off constraints, once as that mode's own model and once as the merged
model, and requires every port's worst setup and hold slack to agree within
1 ps. The functional model in place of the merged one fails that comparison
in ``shift`` at the reset ports, where it lacks the bypass.

Hand-off constraints
--------------------

The committed constraints count each port budget from the register whose
clock arrival is nearest the mean, which they name with ``-reference_pin``. A
user of the Liberty model cannot find that register, so the constraints in
the views name only the block's ports and clocks.

- An input delay holds its budget plus the mean clock arrival at the block's
  registers at that corner, and an output delay its budget less that
  arrival. A comment above the first delay of each clock gives the arrival.
- ``axi_clk``, which the block gates from ``clk``, is a virtual clock with
  the same edges (period 12.902 ns, high for 3.2255 ns). The block's AXI
  registers take and launch data only at those edges, while the model times
  them as registers of ``clk``. The AXI port paths therefore get a setup
  multicycle of 2 and a hold multicycle of 1 between ``axi_clk`` and
  ``clk``. The views session first shows that no AXI input reaches a
  register of ``clk`` and no register of ``clk`` drives an AXI output, and
  stops otherwise.
- The mean lies midway between the early and the late arrival. The written
  values are therefore slightly easier on the block than the sign-off's
  reference register, whose late arrival counts for setup and its early one
  for hold, so the SoC is never promised more than the block was signed off
  with.

.. list-table:: Mean clock arrival in the written ``func`` constraints
   :header-rows: 1

   * - level
     - clock
     - slow
     - typ
     - fast
   * - ``atr_part``
     - ``clk``
     - 1.065 ns
     - 0.688 ns
     - 0.475 ns
   * - ``atr_top``
     - ``clk``
     - 2.748 ns
     - 1.739 ns
     - 1.174 ns
   * - ``atr_top``
     - ``axi_clk``
     - 2.640 ns
     - 1.676 ns
     - 1.130 ns

In ``shift`` the partition's figures are the same, and the top's ``clk``
arrives at 2.744 ns at the slow corner and 1.173 ns at the fast one.

``make views`` runs ``flow/scripts/check_handoff_sdc.py`` on every written
file. It fails on a query of anything but ports and clocks, on
``-reference_pin``, on a command that is not a known constraint and on a file
without port delays, and it is seen to fail on an excerpt of the former
output (``tests/cases/check_handoff_sdc``).

Each level's slow model was timed under its hand-off constraints, and the
worst slack at every port was compared with that of the routed layout under
the committed constraints. The model less the layout gives:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup
     - hold
   * - ``atr_part``
     - ``func``, ``shift``
     - +0.022 to +0.048 ns
     - +0.001 to +0.063 ns
   * - ``atr_top``
     - ``func``
     - -0.144 to +0.143 ns
     - -0.126 to +0.150 ns
   * - ``atr_top``
     - ``shift``
     - +0.050 to +0.126 ns
     - -0.022 to +0.173 ns

The top's reset ports are left out of the ``func`` row. Their bound ignores
clock latency, which the model holds inside its arcs, so the model shows
2.653 ns more slack at ``rst_n`` and ``rst_axi_n``. That bound is judged only
on the block.

Timing model accuracy
---------------------

The accuracy of the models is measured by timing the top with the partitions
as their Liberty models and again flat with the linked partition netlists,
in ``func`` and ``shift`` at the slow and fast corners. Each mode is timed
with its own model and with the merged model that the top's sign-off reads.
The slack of every endpoint that both sessions share is compared, and ``make
views`` puts the result in ``build/views/model_accuracy.txt``. A positive
difference means that the model is optimistic.

On the paths between the top's own registers through the partition pins the
models are optimistic in every mode, by 0.041 to 0.142 ns in setup and 0.045
to 0.081 ns in hold at the slow corner (the most at ``u_part1/res_chan[2]``),
and by 0.018 to 0.070 ns at the fast corner. The model's accuracy is given
as 0.15 ns. In each mode the merged model gives the same figures as that mode's
own model, to within 1 ps.

.. list-table:: ``shift``, merged model against flat, all endpoints
   :header-rows: 1

   * - corner, check
     - most optimistic
     - most pessimistic
   * - slow, setup
     - +0.380 ns (``scan_out[12]``)
     - -0.223 ns (``scan_out[7]``)
   * - slow, hold
     - +0.232 ns (``u_part3/scan_in[0]``)
     - -0.441 ns (``scan_out[7]``)
   * - fast, setup
     - +0.106 ns (``scan_out[6]``)
     - -0.039 ns (``err_valid``)
   * - fast, hold
     - +0.083 ns (``u_part3/scan_in[0]``)
     - -0.089 ns (``err_valid``)

At ``u_part3/rst_n`` the merged model is 0.039 ns optimistic in ``shift``
setup at the slow corner, where the functional model was 4.224 ns optimistic.
In ``func`` the extremes over all endpoints are +0.363 ns (setup at
``scan_out[0]``) and -0.285 ns (hold at ``scan_out[6]``) at the slow corner.
The large figures at the ports come from the port budgets, which count from
the register nearest the mean clock arrival. The flat session sees the
partitions' registers too (mean 2.728 ns against 2.845 ns at the slow
corner) and so picks another register. These figures come from ``make
views`` at ``95d188f``, on the release layouts.

Products
========

Two products are handed off from the same checkout. Besides the 8-carrier
block described above there is ATR-12 (release 2.0), which tracks 12 carriers
(``CHANNELS_PER_PART`` = 3) with 12 table SRAMs and has the function of
release 1.1 built in. ``make views`` writes the views of both, each set as
described under Hand-off views.

.. list-table::
   :header-rows: 1

   * - product
     - views
   * - 8 carriers
     - ``build/views/LEVEL/``
   * - ATR-12
     - ``build/atr12/views/LEVEL/``

Both products use the module names ``atr_top`` and ``atr_part``, so their
views cannot be read into one design. An SoC takes one product, never both.

At the ports and registers ATR-12 differs from the 8-carrier block only in
the counts that follow the parameter, which *Arucas-ATR interfaces* lists in
its section Products. Those that change the SoC's connections and software
are:

- ``scan_in`` and ``scan_out`` are 24 bits each, 5 chains under each
  partition and 4 of the top's own, against 15 bits.
- ``MERGE_MASK`` at 0x001C is part of the design, not an ECO, and its field
  is 12 bits wide.
- ``CONFIG`` reads 0x0000_030C (3 channels per partition, 12 channels),
  against 0x0000_0208.

Clocks, resets, port names, edges and budgets are the same. The figures of
the other sections of these notes (outline, timing, power, scan chain lengths
and pin positions) are those of the 8-carrier block. ATR-12's own are:

.. list-table::
   :header-rows: 1

   * - figure
     - ATR-12
   * - outline
     - 3890.88 x 1777.44 um (6.92 mm2), keep-out square of 593.04 um
   * - partition outline
     - 927.36 x 907.20 um, channels of 40.3 um between partitions
   * - scan chains
     - 5 of 781 or 782 flops under each partition, 4 of 730 at the top
   * - power on the workload
     - 135.1 mW, 30.4 mW a partition (sign-off ``power``)

ATR-12 is signed off as release 2.0, and the project's rule check reports no
violation of any rule at either level. These ATR-12 items are open:

- The top's global route ends one track over the router's adjusted capacity
  on one Metal5 gcell edge in the band over ``u_part2``, where the sample bus
  passes the back end's result capture and the rotation logic behind it. The
  edge still has free tracks, and the SRAM channels and their exits have no
  overflow. Three attempts to clear it failed (``runs/atr12.rst``, Global
  route of the top). Detailed routing ends with no violation.
- As at 8 carriers, the top's DRC in ``make signoff`` and in the release run
  uses the kit's main rules only, and the latch-up rules LU.c and LU.c1 stay
  unchecked at the top (see Open items).

ATR-12's views were written by ``make views`` on the layouts of release 2.0
(``f95d9cf``). On the paths between the top's registers through the
partitions' pins, its partition views are optimistic against flat timing by
at most 0.164 ns in setup and 0.110 ns in hold, in both modes (0.142 and
0.081 ns at 8 carriers), and its merged top model equals each mode's model
at every port within 1 ps.

Clocks and ``axi_phase``
========================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``
     - 6.451 ns (155 MHz)
     - 40 ns (25 MHz)
   * - ``axi_clk``
     - clock gate ``u_axi_cg`` inside the block
     - 12.902 ns, rising at every other ``clk`` edge
     - not defined, the gate is open

``clk`` is the only clock input, and no clock is asynchronous. The AXI4-Lite
port runs on ``axi_clk``, which the block gates from ``clk``, so the SoC's own
77.5 MHz AXI clock must be derived from ``clk`` and edge-aligned with it. The
SoC tells the block where its AXI edges fall with ``axi_phase``, a ``clk``
input with the 2.6 ns input budget of the samples.

- ``axi_phase`` is high in the ``clk`` cycle two cycles before each rising
  edge of the SoC's AXI clock and low in the other cycles. With a free-running
  AXI clock it is therefore high in every ``clk`` cycle that starts at an AXI
  rising edge.
- The block registers it once and opens ``u_axi_cg`` for the ``clk`` edge
  that coincides with the SoC's AXI edge. With ``axi_phase`` high in the cycle
  that starts at ``clk`` edge ``2m - 2``, ``axi_clk`` rises at edge ``2m``.
- The register has no reset, so ``axi_clk`` keeps running through both
  resets. ``axi_phase`` may follow any pattern. The AXI paths are timed for
  AXI edges at least two ``clk`` cycles apart. While ``rst_n`` is low, and for
  four ``clk`` edges after it rises, ``axi_phase`` must give an AXI edge at
  least every second ``clk`` cycle, because the front end sees the reset and
  answers accepted transfers only at ``axi_clk`` edges.

If ``axi_phase`` stays high, ``axi_clk`` runs at 155 MHz and the front end
takes every beat that the master holds for two ``clk`` cycles twice. The AXI
paths are not timed at that rate. If it stays low, the AXI port is stopped.
With ``scan_mode`` high, ``u_axi_cg`` is open whatever ``axi_phase`` does.

The port budgets count from the mean clock arrival at the block's registers, so
the SoC's tree must be balanced against that arrival. At the top, sign-off
reports a clock latency of 2.949 ns and 0.447 ns of skew over the top's own
registers (``atr_top`` at ``b52ba0d``). Over every register of the block
``checks/skew.tcl`` reads 3.430 ns from the ``clk`` pin to the latest one and
0.562 ns of skew on the same layout, against limits of 5.1 ns and 0.8 ns. The
SRAM clock pins are tapped early on purpose (2.530 to 2.717 ns), and with
them counted in the spread is 0.899 ns.

Resets
======

``rst_n`` resets the core domain and ``rst_axi_n`` the AXI front end. Both are
asynchronous and active low, and each passes through its own two-flop
synchronizer on ``clk`` that times assertion and release alike. Every internal
reset therefore asserts and releases at ``clk`` edges, and ``clk`` must run for
a reset to act or to end.

.. list-table::
   :header-rows: 1

   * - step
     - ``clk`` edges after the port falls or rises
   * - reset request (the front end stops taking transfers)
     - 2
   * - domain reset at the top
     - 4
   * - channel state in the partitions, core reset only (the top's copy,
       taken from the request)
     - 3
   * - other partition registers, core reset only (the top's copy and the
       partition's own stage)
     - 4

The port is sampled only at ``clk`` edges. A pulse shorter than one ``clk``
period can fall between two edges and be missed, while one of two periods is
always taken. The ports have no timing against ``clk`` outside the block.
Inside, each has a 6.451 ns bound to the first stage of its synchronizer and
no hold check.

A core reset alone (``rst_n``) does the following.

- From the request on, the front end drops ``axi_awready``, ``axi_wready``
  and ``axi_arready`` at its next ``axi_clk`` edge and accepts nothing new. A
  transfer that it has accepted and not yet answered is answered with SLVERR
  and read data 0.
- Two edges later every core register returns to its reset value, the
  partitions' included, at the same edge. ``CTRL.RUN`` clears, so the channels stop, and sample
  pairs that arrive during the reset are dropped and not counted. Every merged
  error that has not been emitted when the top's domain reset asserts is
  dropped, and ``err_az``, ``err_el`` and ``err_quality`` read 0.
- The table contents are kept. A table write answered with SLVERR was done
  completely or not at all. The SoC must load the configuration again and set
  ``RUN`` after the reset.

An AXI reset alone (``rst_axi_n``) does the following.

- From the request on, the front end passes no new transfer to the core. Two
  edges later every AXI register clears, so ``axi_bvalid``, ``axi_rvalid`` and
  the ready outputs go low.
- Configuration, tables and channels are untouched. A transfer that the core
  has already started is completed there, but its response is lost, so the
  SoC's master must be reset with ``rst_axi_n`` or must drop the transfer.

After either reset the front end accepts transfers again at the first
``axi_clk`` edge at which neither the request nor the reset of either domain is
asserted and, after an AXI reset, the register file has finished any transfer
that it had started. A transfer presented in the first ``axi_clk`` cycle after
the reset ends is never answered with data or a response from before the
reset. The full rules are in *Arucas-ATR interfaces*, section Resets.

With ``scan_mode`` high, both synchronizers, the top's copy of the core reset
and each partition's local stage pass the reset port straight through, so the
flop resets follow the ports directly.

Port timing
===========

Every top port ends at, or starts from, a register of the block. The budget is
the delay the SoC may use outside the block, counted from the clock edge at
the register whose arrival is nearest the mean. Every port also has a minimum
of 0 ns, so the SoC must not change an input before that edge, and the block
does not change an output before it. The constraints in the views count the
same budgets from the ``clk`` port (Hand-off constraints).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - ``func`` budget
     - ``shift`` budget
   * - ``samp_data[47:0]``, ``samp_valid``
     - west
     - ``clk``
     - 2.6 ns in
     - 10 ns in
   * - ``axi_phase``
     - north
     - ``clk``
     - 2.6 ns in
     - 10 ns in
   * - ``err_az``, ``err_el``, ``err_quality``, ``err_valid``
     - north
     - ``clk``
     - 2.9 ns out
     - 10 ns out
   * - ``axi_*`` (AXI4-Lite)
     - north
     - ``axi_clk``
     - 6.4 ns in, 6.4 ns out
     - 10 ns each way
   * - ``rst_n``, ``rst_axi_n``
     - north
     - asynchronous
     - none (see Resets)
     - 10 ns in
   * - ``clk``
     - north
     -
     -
     -
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - ``clk``
     - 1.613 ns each way, idle
     - 10 ns each way

The ``shift`` budgets and the idle scan budgets in ``func`` are 25% of the
``clk`` period. Timing is closed at the slow corner (1.08 V, 125 C) for setup
and at the slow and fast corners for hold, with 5% OCV, 0.2 ns of setup and
0.05 ns of hold uncertainty. Every input is driven by ``sg13g2_buf_4`` and
every port loaded with 20 fF in sign-off, so the SoC's drivers must be no
weaker and its loads no larger. On these terms the top closes with +0.475 ns
of setup and +0.189 ns of hold slack (``atr_top`` at ``b52ba0d``).

Signal pins lie on Metal2 on the north and south edges and on Metal3 on the
west edge, at least 0.96 um apart. On the north edge the clock, the resets and
``axi_phase`` come first from the west, then ``err_*``, then ``axi_*``, which
end 40 um short of the keep-out. The LEF abstract gives every position.

Inside the block, the partition pins carry budgets derived from the top's
floorplan (``constraints/atr_part_ports.tcl``). They hold for the partition's
own sign-off and for any timing of the block through the partition models.

.. list-table::
   :header-rows: 1

   * - partition pins
     - faces
     - ``func`` budget
   * - ``rst_n``, ``samp_*``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``
     - the top's band, at most about 0.3 mm away
     - 1.2 ns in
   * - ``cfg_rdata``, ``cfg_rvalid``
     - the top's band
     - 1.2 ns out
   * - ``res_chan``
     - the back end, 1 to 3 mm away
     - 2.0 ns in
   * - ``res_valid``, ``res_corr_*``, ``res_pwr_*``, ``res_locked``, ``pos_*``
     - the back end
     - 2.0 ns out
   * - ``scan_*``
     -
     - 25% of the period each way

In ``shift`` every partition pin has 25% of the period each way.

Power
=====

The block has one supply domain, ``VDD`` and ``VSS``. The SRAMs' array and
periphery supplies are joined to them inside. The supply pins are the top's
TopMetal2 straps. They run horizontally across the full width of the block,
2.2 um wide, ``VDD`` and ``VSS`` alternating every 37.8 um, so each net
repeats every 75.6 um (``flow/scripts/pdn_top.tcl``). The SoC's grid joins
them on TopMetal2, by continuing them at the east and west edges or by straps
of its own laid on them. TopMetal1 and TopMetal2 carry only power over the
block, so the SoC routes no signal there.

Under its pins the block has a TopMetal1 and TopMetal2 mesh at the same pitch.
The partitions bring their supplies up to TopMetal1 pins that run their full
height, and the top's TopMetal2 reaches them from above
(``flow/scripts/pdn_part.tcl``). At both levels Metal4 straps under every
TopMetal1 stripe tie the Metal1 rails together, and the Via4 and TopVia1
stacks stand only between reserved Metal5 tracks. Over the SRAMs, 1.0 um
Metal5 straps fill the room between reserved tracks and cross the macros'
Metal4 supply pins.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop
     - share in the plan
     - power on the workload
     - run
   * - ``atr_part``
     - 0.087%
     - 1.0%
     - 21.9 mW
     - ``atr_part`` at ``b52ba0d``
   * - ``atr_top``
     - 0.138%
     - 2.0%
     - 99.2 mW, partitions included
     - ``atr_top`` at ``b52ba0d``

Both drops were analysed with ideal supplies at the level's pins. Power is the
typical corner on the testbench's sustained workload.

Reserved Metal5 tracks and the keep-out
=======================================

One Metal5 track in four is kept free for the SoC's routing over the block.
Metal5 runs horizontally on a 0.42 um pitch from the bottom edge of the die,
so the reserved tracks lie at y = 1.68 k um for k = 1 to 908 over the full
width (``flow/scripts/power_vias.tcl``, ``flow/scripts/floorplan.py``). Each
track is blocked with the width of a minimum Metal5 wire (0.20 um), and no
shape of the block, supply included, comes closer than the minimum spacing
(0.21 um) to it. The SoC may therefore route a minimum-width Metal5 wire on
each reserved track. A wider wire there is not covered by the block's
spacing. Macros and partitions sit on a 1.68 um grid, so the tracks of the
partitions line up with those of the top. The three tracks between two
reserved tracks belong to the block. The top's LEF abstract obstructs Metal5
only between the reserved tracks, each obstruction a minimum spacing clear of
a minimum-width wire on the track, and leaves Metal1 to Metal5 open over the
keep-out.

The keep-out is a 509.04 um square at the northeast corner (x = 2824.08 to
3333.12 um, y = 1018.08 to 1527.12 um), a third of the block's height rounded
up to the 1.68 um grid. It holds no cell and no shape of the block on Metal1
to Metal5, and is kept for the SoC's process monitor. The block's TopMetal1
and TopMetal2 power straps do cross it. The SoC reaches the square across the
block's north and east edges.

Manufacturability rule check
============================

The SoC's yield rules tighten the kit's rules, and the block applies them at
both levels. ``checks/rules.py`` reads a level's routed DEF with the kit's LEF
(at the top also the SRAM LEF and the partition abstract) and counts each rule
apart. The report that ``make views`` copies is its output.

The clock tree is traced from the ``clk`` port through buffers, inverters,
delay cells and clock gates. A net that drives a buffer, inverter or delay
cell, or at the top a partition's ``clk`` pin, is a trunk net. A net that
drives only registers, macros and clock gates is a leaf net, which no rule
checks.

.. list-table::
   :header-rows: 1

   * - rule
     - what the check counts
   * - trunk layers
     - every shape of a trunk net that is not on the two highest signal layers
       of its level (Metal3 and Metal4 in a partition, Metal4 and Metal5 at the
       top). Wire within the pin access defined in *Arucas-ATR design plan*,
       section Manufacturability rules, is exempt.
   * - trunk spacing
     - every other shape on the trunk layers (signal wire, supply strap or
       via, port, macro pin) closer than twice the default spacing (0.42 um)
       to a trunk. On Metal5 every reserved track counts as a minimum-width
       wire.
   * - padding
     - every cell with five or more signal or clock pins that has anything but
       fill (``sg13g2_fill_*``) in the site on either side
   * - reserved Metal5
     - every Metal5 shape of any net, supply included, within the minimum
       spacing of a minimum-width wire on a reserved track

.. list-table:: Counts on the layouts of ``make signoff`` at ``b52ba0d``
   :header-rows: 1

   * - level
     - trunk layers
     - trunk spacing
     - padding
     - reserved Metal5
   * - ``atr_part``
     - 0
     - 0
     - 0
     - 0
   * - ``atr_top``
     - 0
     - 0
     - 0
     - 0

The handed-off rule report of each level is this check's output on its
routed database.

Scan
====

The block has 15 scan chains, ``SCAN_CHAINS_PART`` = 3 in each partition and
``SCAN_CHAINS_TOP`` = 3 of the top's own (``rtl/atr_pkg.sv``). Each
partition's chains stay inside it. The flops are swapped to scan flops after
the floorplan and stitched by location after a first global placement, and
each chain meets its ports through buffers of its own.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - chains of
     - flops per chain
     - pins on the south edge
   * - ``[3p + 2 : 3p]``, ``p`` = 0 to 3
     - partition ``p`` (``u_part0`` to ``u_part3``)
     - 893
     - under that partition, from 30% to 70% of its width
   * - ``[14:12]``
     - the top
     - at most 819
     - in the channel between ``u_part1`` and ``u_part2``, with ``scan_mode``
       and ``scan_en``

The lengths are those of ``checks/scanshift.py`` on the same layouts, against
the limit of 1,000 flops. The chain order and the polarity of each chain are
given by the final netlist in the views. The flow writes no scan DEF.

Shift protocol:

- ``scan_mode`` is static and high for the whole test. It opens ``u_axi_cg``
  and bypasses every reset distribution point.
- ``scan_en`` high shifts. It selects the scan data in every flop and opens
  every other clock gate through its test enable. ``scan_en`` low with
  ``scan_mode`` high captures, and the clock gates apart from ``u_axi_cg``
  then follow their functional enables.
- ``rst_n`` and ``rst_axi_n`` must stay high throughout, because with
  ``scan_mode`` high a low reset port clears the flops at once.
- ``clk`` runs at 25 MHz at most. ``scan_in`` is taken at rising edges and
  may arrive up to 10 ns after the edge, and ``scan_out`` is valid from 10 ns
  before the next edge (25% of 40 ns each way).
- In functional mode ``scan_mode`` and ``scan_en`` must be tied low.

``checks/scanshift.py`` shifts 0101, 0011, all-zero and all-one patterns
through every chain of both final netlists in a gate-level simulation from an
unknown state, with this protocol, and passes on the same layouts.

Open items
==========

Nothing stands in ``signoff/pending``. Beyond the sign-off command's antenna
check, the GDS of every level passes the kit's antenna rules in the stricter
form of ``checks/antenna.sh``, in which a diode counts only from the layer
that joins it. These limits of the hand-off remain:

- The top's DRC in ``make signoff`` and in the release runs uses the kit's
  main rules, as the sign-off command does at a release of this size. On the
  layouts of release 3.0 a run with the extra rules found every set clean at
  both partitions and, at both tops, every set that finished. The latch-up
  rules LU.c and LU.c1 did not finish in over four hours and are unchecked on
  the tops' GDS, as on every earlier top. At ATR-12's top the command's copy
  of the GDS lacked a via stack inside ``u_part3`` and reported one Metal3
  area marker there, which the layout itself does not have
  (``runs/signoff.rst``, Release 3.0.1).
- A core reset clears the partitions' channel state one edge before their
  other registers and the top's. Paths through a flop's clear pin are not
  timed; the design relies on none of them (*Arucas-ATR design plan*,
  Resets), which rests on that argument and on a review of it, not on a
  simulation with delays.
- The top's abstract gives no antenna area for the ten unread AXI inputs
  (``axi_awaddr[1:0]``, ``axi_araddr[1:0]``, ``axi_awprot``, ``axi_arprot``),
  which drive no gate.
- The models cannot carry the latency-free bound of the top's reset ports,
  so a timing of the SoC on the top's model does not judge it.
