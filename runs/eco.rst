======================================
Merge mask ECO on the routed top (1.1)
======================================

Release 1.1 adds ``MERGE_MASK`` to the top as an ECO on the routed database
of release 1.0.1. The released RTL and flow stay as they are, so ``make``
still rebuilds the base top. ``make eco`` copies the sources, applies the
patches of ``eco/``, synthesizes the patched top with the released script and
settings, and runs the stage in ``flow/eco/`` on the base top's final
database. The partitions, their layouts and their views are untouched.

The patch
=========

.. list-table::
   :header-rows: 1

   * - patch
     - size
     - contents
   * - ``merge_mask_rtl.patch``
     - 165 lines, +36 -3, 4 files
     - ``merge_mask_q[7:0]`` in the register file, ``mask_q[7:0]`` in the
       selection unit, the read multiplexer's entry and the decode range
   * - ``merge_mask_model.patch``
     - 1,480 lines, +1,279 -9 (most of it the generated case)
     - the model and case generator, and the case ``merge_mask``
   * - ``merge_mask_tb.patch``
     - 169 lines, +73 -2
     - the testbench's mask checks

Synthesis of the patched top gave 17,171 cells against 17,128 (+43) and
2,472 registers against 2,456. Comparing the two netlists register by
register (``flow/eco/cones.py``), only the 16 new registers and three changed
ones differ in function: ``u_regs.resp_q``, ``u_regs.data_q[7:0]`` and
``u_backend.u_select.signal_q``.

Targets
=======

The ECO's targets are goals in ``signoff/atr_top_eco.toml``, derived from
the patch:

- cells added at most 250: the 16 flops, their leaf buffers, the one-gate
  corrections of the changed inputs (23), the recopied read-data and
  response cones of the register file (133 gates) and room for hold repair;
- cells removed at most 80: the released gates of those cones that are left
  without a load (73);
- start cells moved and resized: 0;
- nets rerouted at most 700: the nets whose pins change, and the neighbours
  that the router must move to reach the new cells' pins.

Steps
=====

Each step reads the database of the step before and writes its own
(``eco_1_netlist`` to ``eco_5_route``, then fill, the final report and the
GDS merge as the flow variant ``eco``).

- Netlist: the changed cones are copied in, with their gates named afresh,
  and the gates that the patch leaves without load are swept. Clock, reset
  and scan-enable nets are never copied, only joined.
- Placement: the new cells are legalized with every start cell locked and
  the padding rule set. A new flop joins a leaf clock net within 20 um that
  has room and no SRAM on it. The others get leaf buffers of their own on the
  trunk net of the nearest leaf buffer, so they see the same depth of tree.
- Scan: each new flop becomes a scan flop and joins the nearest top chain.
- Repair: hold and setup repair limited to the new logic, in both modes.
- Route: the reserved Metal5 tracks and the keep-out are blocked again, the
  trunks are held with their clearance, unchanged nets are held except those
  over the new cells, and the changed nets are routed. Antennas are checked
  and fill is put back.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - base
     - what happened
     - result
   * - E1
     - release 1.0 top
     - the first whole stage; the new flops joined the nearest leaf nets
       with room, far from them
     - route clean; sign-off's clock slew, capacitance and hold limits
       broken
   * - E2
     - release 1.0.1 top
     - the stage unchanged on the new base, where each SRAM clock pin now has
       a buffer of its own; the new flops took the net of ``g_table[3]``'s
       SRAM buffer
     - setup -0.640 ns (SRAM read), hold -1.709 ns, SRAM clock slew 1.891 ns
   * - E3
     - release 1.0.1 top
     - SRAM clock nets refused; the flops still took the nearest leaf net
       with room, 700 um away
     - clock slew 1.484 ns at the new flops, hold -0.362 ns
   * - E4
     - release 1.0.1 top
     - leaf nets only within 20 um, new leaf buffers for the rest
     - sign-off layout and timing groups pass, rule check 0

E4's figures against the targets and the base, from ``signoff run
signoff/atr_top_eco.toml --only lock,frozen,placement,routing,antenna,slack,clocks,electrical``
and ``checks/rules.py``:

.. list-table::
   :header-rows: 1

   * - figure
     - base top (1.0.1)
     - ECO'd top
     - target
   * - cells added, removed
     -
     - 216, 73
     - at most 250, 80
   * - start cells moved, resized
     -
     - 0, 0
     - 0, 0
   * - nets rerouted
     -
     - 492
     - at most 700
   * - setup slack, slow corner
     - +0.536 ns
     - +0.339 ns
     - at least 0
   * - hold slack, worst corner
     - +0.161 ns
     - +0.161 ns
     - at least 0
   * - rule check (trunk layers, trunk spacing, padding, reserved Metal5)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0 each

The frozen check's lines on E4::

    placement pass 0 changes
    ports pass 0 changes
    pins pass 0 changes
    pin_order pass 0 changes
    outline pass 0 changes
    clock_tree pass 0 changes
    listed pass 0 frozen.except names that match no change
    note: placement: frozen.except allows 73 changes
    note: clock_tree: frozen.except allows 18 changes

The whole sign-off of the ECO'd top, and the project's checks on it, are in
``signoff.rst``.
