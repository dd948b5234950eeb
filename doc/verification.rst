============
Verification
============

The design is verified against a bit-accurate reference model, through a
self-checking testbench of ``atr_top`` written from the specification, and by
the sign-off command's function checks (testbench on RTL and netlists,
coverage, mutants). The project's own checks in ``checks/`` cover the targets
that sign-off does not measure.

Reference model and cases
=========================

``model/atr_model.py`` follows ``plan.rst`` per sample pair, with no timing.
It takes the channel count from ``rtl/atr_pkg.sv``. ``model/gen_cases.py``
writes the cases that the testbench reads into ``tests/cases/`` and replays
each through the model; ``model/test_model.py`` holds 30 self-checks, among
them deliberately wrong tables and cases that must be refused.

A case can hold edge writes, each accepted at a given edge of the period
boundary, counted from L, the edge that takes the period's last pair. The
generator places each one in the model by the table "Configuration writes
against the period boundary" of ``interface.rst``, and by the rule that a
table write accepted at or before L + 1 is seen by that period's
interpolation. It then moves each write into the other period in turn and
refuses the case if the merged errors stay the same, so every edge write
shows at the outputs.

A write that clears ``CTRL.RUN`` ends the model's run after its pair. When that
pair closed a period, the period's merged error is dropped. The generator
places a clear accepted from L - 1 to L + 6 after the period's last pair, one
accepted earlier after the pair before, and one accepted later after the pair
that follows L. Each clear in ``run_edges`` ends a run of its own, so the
generator requires the stopped run's merged errors to open the whole run's,
with one fewer where the clear drops the last. It also refuses the case if a
restart that kept the channels' state would give the same first merged error.

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - ``workload``
     - every channel on a carrier with loop pull-in, one weak channel that
       never locks, 11 periods
   * - ``band_edges``
     - loop off, channel frequencies 0x7F80_0000, 0x8000_0000, 0xFF80_0000 and
       0x0000_0000, distinct table words at the band edges, an overdriven comb
       that wraps, ``CIC_SHIFT`` 15, ``LOCK_MIN`` equal to a ``ZSI``
   * - ``unlocked``
     - no channel locks; every merged error is zero with quality 0
   * - ``muted_sum``
     - the sum port is zero; zero errors, quality 0, no division fault
   * - ``midperiod``
     - ``DEC_RATIO``, ``INT_PERIOD`` and ``FREQ`` written in mid-period
   * - ``saturation``
     - ``z``, the channel errors and the merged error saturate
   * - ``weak_locked``
     - locked carriers whose powers stay below 256, two with ``PWR_Q`` of 0
   * - ``fast_loop``
     - ``R = 2`` with the loop on, so that up to three loop updates are
       pending; a ``LOCK_MIN`` with bit 12 set decides the lock of half the
       channels
   * - ``config_edges``
     - loop off, one edge write at each of 12 period boundaries:
       ``DEC_RATIO`` and ``INT_PERIOD`` at L - 1, L and L + 1, ``FREQ`` with
       all strobes at L, L + 1 and L + 2, ``FREQ`` with strobe 0100 at
       L - 3, L - 2 and L - 1
   * - ``table_edges``
     - loop off, every channel locked; a word that the back end reads in the
       period (the index word, then the one above it) negated at L + 1, L + 2
       and L + 3
   * - ``status_edges``
     - two carriers switched on in alternate periods, so that
       ``LOCK_STATUS`` changes at every merged error
   * - ``run_edges``
     - the ``status_edges`` signal over 6 periods, with ``RUN`` cleared at
       L - 2 and L + 6 of period 2, at L - 1 and L + 7 of period 3 and at
       L + 20 of period 2, each in a run of its own

Testbench
=========

``tb/atr_tb.sv`` instantiates ``atr_top`` once and drives it only through its
ports. It reads the clock period from ``+period_ns``, drives ``axi_phase`` for
a 77.5 MHz AXI clock, and checks every merged error against the case's
expected values, the AXI protocol and the reset rules of ``interface.rst`` in
every cycle. Every AXI transfer is held to its response time in
``interface.rst``, to the cycle: the bench works out when the register file
finishes the transfer (a table access accepted two or three edges after a
period's last pair waits for the back end's reads) and fails on a response at
any other AXI edge. Only SLVERR may come earlier. ``bash tb/run_bench.sh``
runs all runs in Verilator (about 2 s, after a build of about two minutes),
and sign-off runs the same list from ``design.json``.

Sign-off takes twelve runs at most, so the four period-boundary cases run
as later parts of ``midperiod`` (``config_edges``, then ``run_edges``),
``tables`` and ``regs``, each after a core reset. Each also runs alone under
its own name (``bash tb/run_bench.sh +test=config_edges``).

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - sustained pairs every two cycles; prints ``cycles_per_sample_pair``
       (2.0) and ``merge_latency_cycles`` (40, limit 80)
   * - ``band_edges``, ``unlocked``, ``muted_sum``, ``midperiod``,
       ``saturation``, ``weak_locked``, ``fast_loop``, ``config_edges``,
       ``table_edges``
     - the case's merged errors and lock flags, and every channel's ``STATUS``
       read while the channels run (the lock counter moves by at most one per
       ``dec`` pair)
   * - ``gaps``
     - the workload with random gaps between pairs; same results. In ATR-12's
       bench the run then repeats ``fast_loop`` with gaps after a core reset
       (``products/atr12_loop_gaps.patch``), and ``loop_gaps`` runs that part
       alone
   * - ``tables``
     - AXI reads and writes on every table during the post-dump reads, partial
       writes to a table word and a register, the last table and the first
       absent one (DECERR), a core reset in the middle of a table write with
       both words read back
   * - ``resets``
     - core reset at each phase of an AXI read and write, AXI reset alone in
       mid-traffic, samples dropped during a core reset, an access in the
       first AXI cycle after each reset; then, with the patches of both
       products, a one-edge ``rst_n`` pulse at each offset from L to E + 4
       (R = 8, P = 4), with no merged error that was not emitted when the
       top's domain reset asserted, none after the reset, and ``CTRL`` and
       ``PERIOD_COUNT`` read 0 (``eco/core_reset_tb.patch``)
   * - ``regs``
     - identifier, reset values, every decode-error range, strobes (partial
       writes to ``FREQ``, ``CTRL``, ``LOCK_MIN``, ``STATUS`` and
       ``INT_PERIOD``), write and read at the same edge, read after write,
       ``axi_phase`` held high (table and partial channel writes included), and
       in two short runs one table read and one write accepted at each of
       the two edges after a period's last pair at which an access waits
   * - ``config_edges`` (in ``midperiod``), ``table_edges`` (in ``tables``)
     - each edge write accepted exactly at its edge and checked for an OKAY
       response at its response time. The last pairs of a period are held
       back one cycle where the edge's parity needs it, so each rule is hit on
       both sides: the last edge that acts on the next period (or on this
       period's interpolation) and the first edge after it
   * - ``run_edges`` (in ``midperiod``)
     - each ``RUN`` clear accepted exactly at its edge while pairs arrive every
       two cycles, 16 pairs beyond L. Up to L + 80 there must be no
       ``err_valid`` for a dropped period, and a completed one must have the
       latency of the period before. Then ``CTRL``, ``LOCK_STATUS``,
       ``PERIOD_COUNT`` and every channel's ``STATUS`` (0 with ``RUN`` at 0)
       are read. ``RUN`` is set again for the next clear, and after the last
       one the whole case runs. Every run is checked against the case from
       pair 1
   * - ``status_edges`` (in ``regs``)
     - ``LOCK_STATUS`` read at V - 2, V and V + 2, and ``PERIOD_COUNT`` at
       the same edges of later periods, where V is the edge that raises
       ``err_valid``; then, with ``axi_phase`` held high, ``LOCK_STATUS`` at
       V - 1 and V and ``PERIOD_COUNT`` at V and V + 1. V is planned from the
       previous period's latency and checked afterwards, one read a period

Partition bench
---------------

The top's sequencer drives ``res_chan`` only with the numbers of present
channels, so the partition's answer to any other value is never seen inside
the top. ``tb/atr_part_tb.sv`` (``eco/part_bench_tb.patch``) therefore drives
one ``atr_part`` alone through its ports, as the top does, and sign-off runs
it at the partition level beside the top's bench (``[[extra_bench]]``). It
takes the channel count from the package, so both products run it unchanged.
It holds a model of the channels written from ``plan.rst`` (NCO, mixer, CIC,
carrier loop, lock counter, correlator), so every ``pos_freq`` snapshot, hold
register and ``STATUS`` read is compared exactly.

In every run ``res_chan`` changes in every cycle, in shuffled passes over all
eight values, held values and alternations between a present and an absent
channel. Each absent value must give zeros on every ``res_*`` output one cycle
later. A present one must give the model's values, the same in every cycle
from ``res_valid`` until the next load. ``pos_valid`` comes 2 cycles after the
dump pair, ``res_valid`` 8 cycles after ``pos_valid`` (the back end needs at
least 6), each for one cycle, and ``cfg_rvalid`` exactly 2 cycles after each
read.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``results``
     - R = 4, P = 8, four periods, one channel locked and one with its loop
       on, a ``FREQ`` write in mid-period, register reads throughout
   * - ``registers``
     - reset values, four patterns written to every channel register and read
       back, read-modify-write at the register file's spacing, core resets in
       mid-run with a write and a read in the first cycle after each
   * - ``restart``
     - R = 2 with random gaps between pairs, ``samp_run`` cleared in
       mid-period (no strobes, ``STATUS`` 0), a restart at R = 8, P = 3, and
       ``FREQ`` written in the dump pair's cycle and one cycle later

The bench does not judge what the partition's port leaves open: a
``cfg_addr`` channel or word beyond those present, requests closer than 3
cycles, and the present channels' results and ``pos_freq`` across a
``samp_run`` clear.

Sign-off function checks
========================

The figures are from the function runs, each under ``build/signoff/``. The
top's coverage and mutant draw come from ``bench2_top``, the first run with
``run_edges`` in ``midperiod``. Gate-level simulation comes from
``h1_gatesim`` and ``h1_part_gatesim``, and the partition's draw from
``h1_part_mutants``. These three ran before ``run_edges`` was added, so the
RUN clears have not been simulated on the netlists.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - every run passes on the RTL
   * - coverage
     - 99.3% of lines and 98.4% of branches at the top (limits 90%)
   * - mutants
     - top's draw 29 of 30 over all modules and 20 of 20 in control logic;
       partition's draw 30 of 30 and 19 of 20 (bars 26 and 14)
   * - gatesim
     - every run passes on the synthesized and the final netlists, from three
       random start states and from all ones

The mutant ``u_regs.full_write`` stuck at 0 (``rtl/atr_regs.sv``) survived
the earlier draws, because no write response time was specified. It sends a
full-strobe channel write through the read-and-merge path of a partial write,
which writes the same value 4 cycles later, and the bench now fails it on the
first full channel write (``late response``).

Two mutants survive because no port behaviour can show them:

- ``rtl/atr_loop.sv``, the frequency snapshot without reset (top's draw). The
  snapshot reaches only the back end, which reads it after a dump that has
  reloaded it, and a core reset clears the back end and drops any sequence in
  progress, so its reset value never reaches an output.
- ``rtl/atr_part.sv``, the partition's sample valid register without reset
  (partition's draw). It acts only together with the run flag, which the same
  local reset clears, and both load from their ports at the first edge after
  the reset, so no port or register read can show the missing reset.

ATR-12's draws
--------------

In ``make signoff`` at ``f95d9cf`` ATR-12's partition draw caught 27 of 30
mutants over all modules. Two of the survivors sat in the fourth entry of
channel 2's phase error queue (``rtl/atr_loop.sv``): bit 4 stuck at 0 in the
entry, and bit 8 inverted on its way to the third entry. A phase error enters
the queue two pairs after its ``dec`` pair and leaves seven pairs after it.
With pairs every two cycles at most three wait at R = 2, so the fourth entry
is written but its value is never used. A pair that comes late lets a fourth
in, so ATR-12's ``gaps`` run now also takes ``fast_loop``, at R = 2, with
random gaps. A run of the partition's draw with it (``signoff run --only
bench,mutants``) caught both, 29 of 30 in all.

The partition's draw also held a constant bit of the result multiplexer
(``rtl/atr_part.sv``), which makes ``res_corr_q`` bit 3 high for a
``res_chan`` value of 3 or more. The top's sequencer drives only 0 to 2, so
the top's bench cannot show it. The partition bench's ``results`` run catches
it, and the draw then catches 30 of 30. Sign-off counts an extra bench
everywhere but at a release (``--release``), where this mutant still counts
as a survivor and the draw reads 29 of 30.

The frequency snapshot without reset (top's draw) and the partition's sample
valid register without reset (partition's control draw) survive in ATR-12's
draws, as at 8 carriers.

The 8-carrier bench's patches do not run ``fast_loop`` with gaps, so its
fourth queue entries are written but their values are never used in any of its
runs. Its draws so far have picked no mutant there.

The project's own checks
========================

``make -f checks/checks.mk checks`` runs them on the newest routed layouts;
``checks-negative`` shows each one failing on its bad input in
``tests/cases/check_*/``.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - ``xcheck``
     - four-state simulation: no control output is unknown after reset
   * - ``latency``
     - sample port to every channel's mixer register: equal, at most 5 cycles
   * - ``util``
     - partition utilization 68% within two points, channels at most 50 um
   * - ``skew``
     - insertion at most 5.1 ns, skew at most 0.6 ns in a partition and
       0.8 ns across the block
   * - ``flat``
     - flat timing across the hierarchy in both modes at the slow and fast
       corners
   * - ``rules``
     - the three manufacturability rules on every level's routed layout
   * - ``scanshift``
     - alternating patterns through every chain, and no reset following shift
       data

``flow/check_floorplan.py`` holds each placed and routed layout to the
floorplan and scan targets (utilization, outline, pin sides, macro
orientation, keep-out, reserved tracks, layers, chain lengths).

What is not covered
===================

- Equivalence runs with its control rule off, because the kit has no flop
  with a set pin (registers that reset to 1 are held inverted) and the reset
  bypass multiplexers are built from gates. Glitches on clocks and resets are
  therefore not checked by equivalence.
- The value of ``SNAP`` and ``pos_freq`` before the first dump after a reset
  is not specified.
- ``status_edges`` plans the edge that raises ``err_valid`` from the
  latency that the previous period showed, so it relies on the latency being
  the same in every period (40 cycles in every run so far). A change would
  fail it as a missed plan, not as a wrong value.
- A ``RUN`` clear accepted at L - 2 and one accepted at L - 1 show the same
  at the ports: no merged error for the period, and the channels at zero once
  ``RUN`` is set again. Whether the pair at L was counted is not visible, so
  that boundary is checked only through the absence of the merged error.
- The run term on ``res_valid`` and on the hold registers' clock gates
  (``eco/run_clear_rtl.patch``) changes no cycle of the RTL or of a netlist
  simulation without delays: it matters only where the run reset's clear lands
  late in its cycle. It rests on timing alone, and a mutant that drops it is
  equivalent at the ports. None of the draws so far picked one.
- The pulse check of the ``resets`` run expects a merged error of zero for
  its first period, in which no channel can lock, so it judges the presence
  and edge of ``err_valid``, not its values. It writes every channel's
  ``FREQ`` but leaves ``CTRL`` and ``LOCK_MIN`` at their reset values.
- The ``RUN`` clears are tried with pairs arriving every two cycles after L.
  A clear at L + 7 or later with no pair after L, and table accesses near a
  ``RUN`` clear, are not tried.
