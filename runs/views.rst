========================================================
Hand-off views: merged partition model and constraints
========================================================

Two limits of the release views were closed on the release layouts. The top's
sign-off timed ``shift`` with the partition's functional model, and the
constraints in the views named a register clock pin inside the block as the
reference of every port delay. Neither change touches the layouts.

What ran
========

- ``make views`` at ``7c1f0f3``, before the change, for the figures below.
- ``make finish-part abstract-part finish-top`` after the change of
  ``constraints/atr_part_views.sdc``, which reruns both levels. The netlists,
  DEFs and SPEFs of both levels, the partition's LEF abstract and its five
  per-mode models came out byte-identical. Only the GDS files differ, by the
  date they carry.
- ``signoff run signoff/atr_top.toml --only timing`` with the merged model
  (``views_top_timing``), and the same run with the functional model from a
  copy of the configuration in ``build/`` (``views_top_timing_funcview``).
- ``signoff run signoff/atr_top.toml --only macros,crossings,structure``
  (``views_top_macros``), which passed.
- ``make views`` at ``95d188f``, which passed its checks and wrote the
  accuracy figures in ``doc/integration.rst``.
- A comparison, in a timer session outside ``make``, of each level's slow model under its hand-off
  constraints against the routed layout under the committed constraints.

Shift mode at the top
=====================

The functional and the shift models of the partition differ in one arc only.
Compared pin by pin at the slow corner, every arc agrees to within 1 ps apart
from the setup arc of ``rst_n``, 0.30 ns in ``func`` and 4.48 ns in
``shift``. The scan data arcs were in the functional model already, since the
kit's scan flops check their scan input whatever the scan enable, and
``scan_en`` has no arc in either model because both hold it constant. The
difference is the reset bypass: with ``scan_mode`` high, ``rst_n`` runs
through the whole reset tree to every flop.

A single extraction could not serve both modes. With ``scan_mode`` free or
high the bypass arc stands in ``func`` too, where the top's reset copy has
1.556 ns of slack at ``u_part3/rst_n`` at the slow corner, so it would fail by
about 2.6 ns on a path that does not exist. With ``scan_mode`` low, as in the
functional model, ``shift`` loses the bypass.

Each corner's model is written twice, with ``scan_mode`` low and high, both
with ``scan_en`` free, and the halves are joined with ``flow/scripts/merge_views.py``.
The arcs between ``rst_n`` and ``clk`` are kept from both halves under
``when`` conditions on ``scan_mode``. At each corner the join reports::

    conditioned rst_n from clk: 2 arcs with scan_mode low, 2 with it high
    joined atr_part_merged_slow: 271 pins, 1 pin pairs conditioned on scan_mode, 0 templates added

Both timers honour the condition. Timed outside ``make`` on the top with the slow
model, ``u_part3/rst_n`` had 1.555 ns of setup slack in ``func`` and 20.678 ns
in ``shift``. The sign-off's shift report now ends at the partition pin::

    setup/shift/slow_1p08V_125C          24.26 ns (at least 0), rst_n to u_regs.cfg_valid_q[3]$_DFF_PP0_/D
    setup/shift/slow_1p08V_125C          20.455 ns (at least 0), rst_n to u_part3/rst_n

.. list-table:: The top's sign-off, ``--only timing``
   :header-rows: 1

   * - item
     - functional model
     - merged model
   * - setup, ``func``, slow
     - +0.475 ns
     - +0.475 ns
   * - hold, ``func``, fast
     - +0.189 ns
     - +0.189 ns
   * - setup, ``shift``, slow
     - +24.260 ns
     - +20.455 ns (``u_part3/rst_n``)
   * - setup, ``shift``, typ
     - +26.570 ns
     - +24.107 ns
   * - setup, ``shift``, fast
     - +27.802 ns
     - +26.251 ns
   * - hold, ``shift``, slow and fast
     - +0.659, +0.228 ns
     - +0.659, +0.228 ns
   * - verdict of the timing group
     - 8 of 8 passed
     - 8 of 8 passed

.. list-table:: ``shift`` against flat timing (model less flat)
   :header-rows: 1

   * - figure
     - functional model
     - merged model
   * - setup at ``u_part3/rst_n``, slow
     - +4.224 ns
     - +0.039 ns
   * - most optimistic partition input, setup, slow
     - +4.224 ns (``u_part3/rst_n``)
     - +0.142 ns (``u_part1/res_chan[2]``)
   * - most optimistic partition input, setup, fast
     - +1.785 ns (``u_part3/rst_n``)
     - +0.070 ns (``u_part1/res_chan[2]``)

In ``func`` the merged model gives the same figures as the functional model
in every row of ``model_accuracy.txt``.

Hand-off constraints
====================

``make views`` wrote the committed constraints back as the timer read them,
so each port delay kept its ``-reference_pin``, for example::

    set_input_delay 1.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_chan[0].u_channel.u_nco.phase[13]$_DFF_PP0_/CLK}] [get_ports {cfg_valid}]

The top's ``func`` files also defined ``axi_clk`` on the clock gate's output
pin. ``flow/scripts/views.tcl`` now writes each delay as its budget plus (in)
or less (out) the mean clock arrival at that corner, and ``axi_clk`` as a
virtual clock with multicycles to ``clk``. The new check refused all ten old
files with 10,291 findings and passes the new ones::

    FAIL atr_part_func_slow.sdc line 13: -reference_pin names a pin inside the block
    PASS atr_top_func_slow.sdc: 488 port delays against ports and clocks only
    HANDOFF SDC PASS

.. list-table:: Worst slack at each port, slow model under hand-off constraints less layout under committed constraints
   :header-rows: 1

   * - level, mode
     - setup
     - hold
   * - ``atr_part``, ``func`` and ``shift``
     - +0.022 to +0.048 ns
     - +0.001 to +0.063 ns
   * - ``atr_top``, ``func``, reset ports left out
     - -0.144 to +0.143 ns
     - -0.126 to +0.150 ns
   * - ``atr_top``, ``shift``
     - +0.050 to +0.126 ns
     - -0.022 to +0.173 ns

The model is mostly the easier side, because the mean lies between the
reference register's early and late arrival. With the multicycles the 110
AXI ports keep their 12.902 ns period under the model, and each is within
0.144 ns of the layout in setup and 0.126 ns in hold.

Unchecked and open
==================

- The whole sign-off was not run at either level. The partition's layout and
  its sign-off inputs are unchanged.
- At the top's reset ports the model shows 2.653 ns more setup slack than the
  layout, because their bound ignores clock latency and the model holds the
  latency inside its arcs. That bound is judged on the block only.
- The comparison of model and hand-off constraints was run outside ``make`` at the slow
  corner only, and is not part of ``make views``.
- The ``scan_en`` arcs of the merged model are used by no sign-off, since the
  top holds ``scan_en`` constant in both modes, and were not compared with flat
  timing.
- The top's own models are still per mode, with no merged model.
- The abstract step shows ``flow/scripts/merge_views.py`` refusing a slow
  and a fast half, on the halves it has just written. Its other refusals
  (different pins, a pin that differs outside its arcs) were not seen to
  fail.

Release 1.1 hand-off, ``make views`` at a3de057
===============================================

``make views`` ran on the clean build of ``a3de057`` after its ``make
signoff`` (2.5 minutes). The top's views now come from the ECO'd database,
and the partition's from the released one. Both manifests name ``a3de057``
and ``RULES PASS``, and the hand-off constraints passed their check
(``HANDOFF SDC PASS``).

The accuracy of the partition's views against flat timing on the ECO'd top,
for paths between the top's own registers through a partition pin, matches
the figures in ``doc/integration.rst``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, view less flat
     - hold, view less flat
   * - ``func``, slow
     - +0.041 to +0.142 ns
     - +0.045 to +0.081 ns
   * - ``func``, fast
     - +0.019 to +0.070 ns
     - +0.019 to +0.040 ns
   * - ``shift``, slow
     - +0.041 to +0.142 ns
     - +0.045 to +0.081 ns

The merged view gives the same figures as each mode's own view. Over all
endpoints the largest optimism is 0.392 ns, at ``scan_out`` ports, whose
budgets count from another register in the flat session (see the note in
``model_accuracy.txt``).

Merged top model, ``make views`` at ffe5dcd
============================================

The top's views held one Liberty model per mode and corner, so an SoC whose
timing reads one model per corner had to choose the mode. ``make views`` now
also writes ``atr_top_merged_CORNER.lib`` at slow, typ and fast, built as
the partition's merged model is. The half with ``scan_mode`` low comes from
the functional constraints and the half with it high from the shift
constraints, each with ``scan_en`` free and in a session of its own, and
``flow/scripts/merge_views.py`` joins them. The layouts are untouched.

What ran
========

- ``make views`` on a copy of the clean build of ``a3de057`` in another
  checkout, with the change not yet committed. It rebuilt both levels and the
  ECO first, because the constraint file that the flow writes names the
  checkout's path, and took 10.7 minutes. The final DEFs of the partition,
  the base top and the ECO'd top came out byte-identical to those of
  ``a3de057``.
- ``make views`` at ``ffe5dcd`` on the same build, 3.9 minutes. The figures
  below are from this run.
- ``make views`` on the clean clone of ``ffe5dcd`` after its ``make
  signoff`` (``runs/signoff.rst``, Release 1.1.1), 4 minutes, as the hand-off
  of release 1.1.1. Its manifests list the same models, byte for byte, and
  differ from the run above only in the GDS dates and in the checkout's path
  inside the rule reports.
- Before the change, at the slow corner, the same comparison by hand with a
  first version whose high half used the functional constraints. That half
  had lost the removal checks of both reset ports, because the functional
  constraints cut hold from them, so the high half now comes from the shift
  constraints.

Results
=======

At every corner the join conditions the same two pairs::

    conditioned rst_axi_n from clk: 1 arcs with scan_mode low, 2 with it high
    conditioned rst_n from clk: 1 arcs with scan_mode low, 2 with it high
    joined atr_top_merged_slow: 246 pins, 2 pin pairs conditioned on scan_mode, 0 templates added

Each model was timed in a harness that holds one instance of it, under the
mode's hand-off constraints at that corner, once as the mode's own model and
once as the merged model. The worst setup and hold slack through each port
agree within 1 ps in every view::

    PASS atr_top func slow: 464 port checks, 0 differ by more than 0.001 ns
    PASS atr_top func typ: 464 port checks, 0 differ by more than 0.001 ns
    PASS atr_top func fast: 464 port checks, 0 differ by more than 0.001 ns
    PASS atr_top shift slow: 466 port checks, 0 differ by more than 0.001 ns
    PASS atr_top shift fast: 466 port checks, 0 differ by more than 0.001 ns

The functional model timed in shift mode in place of the merged one fails
the comparison, as it must. It has no removal check at either reset port and
is 7.70 ns optimistic in setup at ``rst_n`` (in these lines the second figure
is the functional model's)::

    FAIL atr_top shift slow, functional model: rst_n setup: own model 20.23618, merged model 27.93723
    FAIL atr_top shift slow, functional model: rst_n hold: own model 1.31879, merged model None
    FAIL atr_top shift slow, functional model: 466 port checks, 4 differ by more than 0.001 ns

The other figures of the run are as at ``a3de057``: ``HANDOFF SDC PASS``,
``RULES PASS`` in both manifests, and a ``model_accuracy.txt`` equal line for
line apart from the commit.

Every model is written in a session that loads its corner alone. The clock
to output delay of the first value in each table shows the corners apart,
for example in ns:

.. list-table::
   :header-rows: 1

   * - model, arc
     - slow
     - typ
     - fast
   * - ``atr_top``, ``clk`` to ``err_valid``, functional and merged
     - 4.167
     - 2.632
     - 1.767
   * - ``atr_part``, ``clk`` to ``res_valid``, functional and merged
     - 1.643
     - 1.042
     - 0.704

Unchecked and open
==================

- The merged top model was compared with the per-mode models only, not with
  flat timing above the block, since the project has no level above the top.
- Its ``scan_en`` arcs are used in neither mode, since both hand-off
  constraints hold ``scan_en`` constant, and were not compared with anything.
- Inside ``make views`` the comparison is seen to refuse only a model that
  differs at a port. Its other refusals were each seen once by hand, on
  copies of the shift-mode slack file of the release build with a port left
  out, without its end line, with one tab turned into a space, and with every
  slack emptied::

      FAIL bad noport: the ports differ: ['scan_en']
      FAIL bad noend: /tmp/cmpbad/noend.tsv has no end line, so the timer did not finish
      FAIL bad unparsed: unparsed line in /tmp/cmpbad/unparsed.tsv: 'axi_awready 28.49693\t0.863486'
      FAIL bad untimed: no port is timed
