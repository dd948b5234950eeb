================================
Closure of the rules and timing
================================

After the whole sign-off runs ``part_final2`` and ``top_final2`` both levels
passed the sign-off command, but two of the project's own checks failed on the same
layouts (routing record, run R6): the manufacturability rule check
(``checks/rules.py``) and flat timing in shift mode (``checks/flat.tcl``).
This record follows both to their causes and fixes. The trial runs C1 to C5
were made from the committed flow with each change in turn, on the same
netlists and floorplans.

Rule violations on R6
=====================

Every shape that the check reported was listed before anything changed.

.. list-table::
   :header-rows: 1

   * - level, rule
     - count
     - nets
     - layers
     - where
     - pins
   * - partition, spacing
     - 34
     - 15 trunk nets, each beside one signal net
     - Metal3, gaps 0.215 to 0.340 um
     - spread over the core (x 137 to 737, y 181 to 679 um)
     - every case a trunk wire of 1 to 3 um between a pin's via stack and
       the via up to Metal4, with a neighbour's wire end or parallel run on
       the same or the next track
   * - top, layers
     - 308 shapes
     - 64 trunk nets, mostly gated clocks of the back end
     - Metal3 wires and vias (174), Metal2 (72), Via3 on Metal4 (62)
     - 219 of them at x 750 to 1250 um, 144 of those at y 950 to 1000 um,
       in the columns east of the SRAM block where the capture registers and
       the hold bank meet
     - inverters, buffers and clock gates whose pins lie under a 2.2 um
       Metal4 supply strap
   * - top, spacing
     - 60
     - 3 trunk nets
     - Metal4 (28), Metal5 (32, of which 8 to a reserved track)
     - x 737 to 980 um, y 933 to 964 um
     - none; long trunk runs in the same columns

The top's global route report showed the same columns as the only area with
overflow: GCells at x 920 to 965 um, y 740 to 1015 um, with capacity 12 to 21
and usage 14 to 23 (``congestion_post_recover_power.rpt`` of R6). The back
end itself is not dense elsewhere. Spreading it would have left these columns
as they are, since the capture registers sit at the SRAM pins by design.

Causes
======

- Spacing at both levels. The trunks are routed first, alone, and keep their
  double spacing from what exists then. In the main pass the router brought
  other nets to the plain spacing of a trunk wherever the trunk wire was short
  or near a pin, and in the congested columns it moved trunk wires to make
  way for other nets, which broke both the spacing and, at the top, the
  layers.
- Layers at the top. A pin under a Metal4 strap cannot take its via stack
  straight up to Metal4. The router stepped out from under the strap on
  Metal3 (and Metal2), 1.2 to 2 um from the pin, beyond pin access. After
  the tree of C3, 144 cells on trunk nets lay under a strap grown by 0.5 um.
- Flat hold in shift mode. The layout's constraints remove the reset ports'
  hold check and bound them by a 6.451 ns delay limit, as functional mode
  does. The shift-mode hold repair read its constraints on top of those, so
  the reset paths kept no hold check, and the delay limit against the shift
  mode's 10 ns input delay read as a setup miss, which stops hold repair on a
  path. The reset input reached ``u_rst_core.sync_q[0]`` and
  ``u_rst_axi.sync_q[0]`` through one buffer. At the top alone the path met
  hold by about 0.01 ns; flat timing, whose mean clock arrival includes the
  partitions' registers (0.09 ns earlier at the slow corner), missed it.
  The check's reference arrival is the sign-off command's definition applied
  to the linked design, so it stays.

Fixes
=====

- The trunk pass is unchanged. Before the main pass every trunk net is held
  (marked special, so the router routes around it and moves none of its
  wires), and every trunk shape on a trunk layer gets a routing blockage grown
  by the plain spacing, so that other wires keep twice that. The blockages go
  and the trunks are released after the main pass; the flow's own route then
  finds every net routed and cures antennas (``flow/scripts/route_trunks.tcl``).
- Tree cells and other cells on trunk nets move sideways out from under the
  Metal4 straps, grown by 0.5 um, after the tree and again after the repairs
  of global routing, locked while the stage legalizes around them
  (``flow/scripts/strap_clearance.tcl``).
- In the trunk pass each reserved Metal5 track's blockage is grown by the
  plain spacing, so that a Metal5 trunk takes only the middle free track, as
  the plan states.
- The route stage reads the placement padding before the antenna cure places
  its diodes.
- The shift-mode hold repair first removes the reset ports' exceptions of the
  layout's constraints (``flow/scripts/post_cts.tcl``, ``SHIFT_HOLD_PORTS``).
- Pin access is defined once in the plan, from the reach of a via stack with
  minimum-area pads (1.0 um from a pin's box), and is exempt from the layer
  rule only. The check now holds pin access on the trunk layers to the double
  spacing too, which is stricter than before; the layouts below pass it.

Trial runs
==========

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition rules
     - top rules
     - flat timing
   * - R6
     - before
     - 34 spacing
     - 308 layers, 60 spacing
     - shift hold -0.076 ns slow, -0.049 ns fast
   * - C1
     - trunks held in the main pass
     - 0
     - not run
     - not run
   * - C2
     - main pass in the route hook, antenna cure in the flow's route
     - 0
     - 82 layers, 11 spacing to reserved tracks, 1 padding
     - not run
   * - C3
     - cells on trunk nets off the Metal4 straps after the tree, reserved
       tracks grown for the trunk pass, padding in the route stage
     - 0
     - 10 layers (cells put back under straps by global routing's repairs)
     - not run
   * - C4
     - strap clearance again after global routing
     - 0
     - 0
     - shift hold +0.023 ns slow, -0.043 ns fast
   * - C5
     - shift repair without the reset ports' exceptions
     - 0
     - 0
     - pass, every mode and corner
   * - C6
     - partition abstract with antenna areas, no diodes beside the partition
       pins (255 diodes from the router's cure in place of 1,125)
     - 0
     - 0
     - not run; sign-off antenna, routing and slack groups passed

C1 routed clean, but the router's antenna cure inside the main pass routed
again with the trunks held and counted 9,744 violations between the held
trunks and their own blockages. C2 moved the main pass into the route hook,
with the cure left to the flow's own route, which reported no violation.

On C5 the sign-off command's layout groups (placement, grid, routing,
antenna, slack, clocks, electrical, sdc, constrained, exceptions, structure,
crossings) passed at both levels, with these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - R6 (``part_final2``, ``top_final2``)
     - C5
   * - partition setup, hold
     - +0.325, +0.106 ns
     - +0.300, +0.103 ns
   * - top setup, hold
     - +0.245, +0.075 ns
     - +0.452, +0.207 ns
   * - flat func setup, hold (slow, fast)
     - +0.030, +0.017 ns
     - +0.030, +0.080 ns
   * - flat shift hold (slow, fast)
     - -0.076, -0.049 ns
     - +0.278, +0.080 ns
   * - block skew, with the SRAM clock pins
     - 0.646 ns, not recorded
     - 0.542 ns, 0.895 ns
   * - rule check, partition and top
     - 34; 368
     - 0; 0

The main pass's own log still ends with a count of violations between the
held trunks and their blockages, which vanish with the blockages; the route
that follows counts none, and the sign-off command's routing group passed.

Result
======

The committed flow rebuilt both levels from a clean checkout of ``b52ba0d``
in ``make signoff``, which gave SIGNOFF PASS at both levels and CHECKS PASS
(``runs/signoff.rst``, The decisive run). Both rows left ``signoff/pending``.
No violation was left after the flow's last repair, so no ECO stage was
needed.
