===============================
ECO of release 1.1 (merge mask)
===============================

Release 1.1 adds the ``MERGE_MASK`` register to the top. The change is made
as an ECO on the released top's routed database, and the partitions, their
layouts and views stay as released. ``make eco`` applies the patches of
``eco/`` to a copy of the sources, synthesizes the patched top with the
released script and settings, and runs the ECO stage in
``flow/eco/``. Its outputs are in ``build/flow/atr_top_eco/final/``
(``atr_top.def``, ``.v``, ``.gds``, ``.spef``, ``.sdc``), and it is signed
off by ``signoff/atr_top_eco.toml`` (configuration ``atr_top-eco``).

The patch
=========

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - lines added
     - lines removed
   * - ``merge_mask_rtl.patch``
     - 4 in ``rtl/``
     - 36
     - 3
   * - ``merge_mask_model.patch``
     - 3 in ``model/``, 6 of the new case ``tests/cases/merge_mask``
     - 1,279
     - 9
   * - ``merge_mask_tb.patch``
     - ``tb/atr_tb.sv``
     - 73
     - 2

The copy's testbench is pointed at the copy's cases, since the testbench runs
from the project root.

How the ECO is made
===================

- The patched netlist and the released layout's netlist are put into one
  network over their shared registers, macros and ports, and fraiged, so
  every net gets its function. Of 9,314 register, macro and port inputs, 33
  change, and 16 registers are new. A structural comparison found 1,019
  changed inputs, because synthesis restructured the interpolator and the
  register file's read path although their RTL did not change.
- Each changed input is first tried as its released function combined with
  one cheap signal of its patched cone by one gate. This corrects the 23 bits
  of ``signal_q`` (released function AND NOT ``mask_q[0]``). The read data
  bits ``data_q[7:0]`` and ``resp_q`` take their patched cones, 133 gates,
  which use released nets of equal function wherever they exist. The 73
  released gates left without a load are removed.
- New cells are placed with every start cell locked, with the flow's padding
  and clear of the clock trunks' lower wire. The released leaf clock nets
  near the new flops were full (clusters of 8), so the 16 flops get two new
  leaf buffers on the trunk of the nearest leaf buffer. They join the top's
  chains 13 and 14 by location (834 and 820 flops).
- Repair is limited to the new cells and nets, at the flow's margins, with
  the shift mode's hold repair as after the released tree: 21 fanout buffers
  and 21 hold buffers.
- Only nets whose pins changed lose their wire and guides, and are routed by
  an incremental global route and the detailed router. The changed trunk is
  routed first on Metal4 and Metal5. For the main pass the trunks' wires are
  taken off and stand as blockages grown by the plain spacing, nets far from
  the change are held, and nets over the new cells stay free. The reserved
  Metal5 tracks and the keep-out are the released database's own blockages,
  and the ECO stops if they are missing. Fill is put back by row and site, so
  fill away from the change keeps its names and places.

Each step writes ``eco_N_STEP.odb`` in
``build/flow/atr_top_eco/results/ihp-sg13g2/atr_top/eco`` and reruns with
the steps after it when its script changes. The whole ECO takes about 3
minutes on a released top that is already built.

Figures against the targets
===========================

The targets are the ``[[goal]]`` entries of ``signoff/atr_top_eco.toml``:

- cells added: 16 flops, 2 leaf buffers, 23 correction gates and 133 gates of
  the recopied cones make 174, and repair of the new paths at the flow's
  0.3 ns hold margin may add a third more, so at most 240;
- cells removed: the released gates of the 10 recopied cones, at most 80;
- no start cell moved or resized;
- nets rerouted: one new net for each new cell, the nets of the removed
  gates, the released nets whose pins change (the 33 rewired inputs, the
  sources that new cells tap, the trunk of the new leaf buffers, the scan
  links) and the neighbours that the router moves near the new cells, at most
  550.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - ECO
   * - cells added
     - 240 at most
     - 216 (16 flops, 2 leaf buffers, 156 gates, 42 repair buffers)
   * - cells removed
     - 80 at most
     - 73
   * - start cells moved, resized
     - 0
     - 0, 0
   * - nets rerouted
     - 550 at most
     - 492 (216 new, 73 removed, 161 changed pins, 42 neighbours moved)

The frozen check, from the released routed top's DEF::

    PASS  frozen       7 of 7 items passed, 185 s
            pass placement: 0 changes
            pass clock_tree: 0 changes
            note: placement: frozen.except allows 73 changes
            note: clock_tree: frozen.except allows 18 changes
    figures: cells_added=216 cells_removed=73 cells_resized=0 cells_moved=0 nets_rerouted=492

With ``--only frozen,goals`` the five ECO goals pass. The limits' goals on
the bench figures and the die area need the bench and placement groups, which
ran apart and meet them (2 cycles a sample pair, 40 cycles, 5.09 mm2).

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - released top
     - ECO'd top
   * - setup slack, sign-off ``slack``
     - +0.536 ns
     - +0.339 ns
   * - hold slack, sign-off ``slack``
     - +0.161 ns
     - +0.161 ns
   * - clock skew, insertion (sign-off ``clocks``)
     - 0.451 ns, 2.952 ns
     - 0.450 ns, 2.953 ns
   * - flat timing, setup and hold WNS (``checks/flat.tcl``)
     - +0.031 ns, +0.080 ns
     - +0.031 ns, +0.080 ns
   * - rule check, violations of each rule (``checks/rules.py``)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - router violations, unrouted nets, antenna violations
     - 0, 0, 0
     - 0, 0, 0

The new worst setup path runs from ``u_backend.u_seq.pwr_q[0]`` through the
subtractor and the new correction gate to ``u_backend.u_select.signal_q[1]``.

Sign-off of the ECO'd top: ``--only lock,logic`` passes (lock, size,
structure, equiv with 2,472 of 2,472 registers proved against the patched
netlist, crossings, frozen, rtl), ``--only placement,macros,grid,routing,
antenna`` passes with 0 router violations, ``--only timing`` passes, and
``--only design,bench`` passes the patched testbench's twelve runs (40 cycles
of merge latency, 2 cycles a sample pair). ``make -f checks/checks.mk
checks-eco`` passes: reset X check on the patched RTL, latency, utilization,
skew, flat timing in both modes, the rule check and scan shift through all
15 chains. The floorplan check (``flow/check_floorplan.py``) finds the keep-out
empty, all 908 reserved tracks blocked and the top's chains at 818, 834 and
820 flops.

Cause and fix
=============

The first placement joined each new flop to the nearest released leaf clock
net with room for a load. The clusters near the new flops were full, so
those nets were up to 700 um away. Sign-off timing then failed::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst clkbuf_30_10__f_clk/X 328.3 fF (at most 300)
    fail hold/func/slow_1p08V_125C: -0.16283 ns (at least 0), u_axi.addr_q[2]$_DFF_P_/Q to u_regs.merge_mask_q[7]$_DFFE_PP0P_/D
    fail slew/func/typ_1p20V_25C: 1363.7 ps (at most 150), u_regs.merge_mask_q[3]$_DFFE_PP0P_/CLK

A flop now joins a leaf net only within 20 um of one of its sinks, and the
others get leaf buffers of their own. The same run then passed timing, and its
route closed in one pass.

The route took four tries. With every untouched net held, the router found no
way into pins of new cells under held Metal2 (DRT-0073). With nothing held
but the trunks, it moved 360 neighbours, and some came within twice the
spacing of a trunk (232 trunk spacing violations in the rule check). Blockages
beside held trunks, as the released main pass uses, counted against the
trunks' own wire (about 20,000 violations), and the router stopped after a
few rounds with real shorts left. Taking the trunks' wire off for the pass,
holding distant nets and freeing those over new cells gave a clean route with
42 neighbours moved.

On release 1.0.1's top
======================

Release 1.0.1 gives each SRAM clock pin two buffers of its own
(``skew.rst``). The first run of the stage on that top took the net of
``g_table[3]``'s last SRAM clock buffer, a leaf net with one load, for new
flops nearby. Sign-off then read the SRAM read path and the clock slew as
broken::

    fail setup/func/slow_1p08V_125C: -0.64043 ns, u_backend.u_tables.g_table[3].u_table.u_sram/A_DOUT[12] to ...capture[12]
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_backend.u_tables.g_table[3].u_table.u_sram/A_CLK 1.891 ns (at most 0.5952)

A new flop now never joins a clock net with a macro on it. With that and the
leaf buffers above, the stage on release 1.0.1's top gave 216 cells added, 73
removed, none moved or resized and 492 nets rerouted, setup +0.339 ns and hold
+0.161 ns in sign-off's timing groups, and 0 violations of each rule.

Not run, and weak points
========================

- The equivalence checker's one proof from the patched RTL to the ECO'd
  netlist ended undecided after 30 minutes, on 47 bits of
  ``u_backend.u_interp.a_q`` and ``b_q``, and the released top's own proof
  (``make equiv-top-layout``) ended undecided on the same registers after its
  60-minute budget, so this was not caused by the ECO: the layout's timing
  repair rebuilds some of the interpolator's multiplier logic. Both proofs
  are now made in two links (``tools/README.rst``, Equivalence): the patched
  synthesis against the patched RTL (about 20 s), then the ECO'd netlist
  against the patched synthesis (about 4 s), each followed by a run on a copy
  with one cell changed, which must end not equivalent. ``make equiv-top-eco``
  passed in 27 s on the ECO'd top of a clean build of ``945f134``, and
  ``make check`` now runs it.
- The whole sign-off run (DRC, LVS, power, IR drop, gate-level simulation,
  coverage and mutants) was not part of this stage's runs. It was made later
  in ``make signoff`` at ``a3de057``, on the same ECO'd layout, and passed
  (``signoff.rst``, Release 1.1).
- The router still moves neighbours of the new cells (42 nets here), so
  ``nets_rerouted`` counts more than the nets that the patch changes.
- The 73 removed gates are named in the frozen table's exceptions. A change
  of the released synthesis renames them, and the list must then follow.
- The correction gate costs the ``signal_q`` path 0.197 ns of setup slack,
  and repair limited to the new cells does not recover it.
