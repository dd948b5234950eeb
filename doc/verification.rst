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
each through the model; ``model/test_model.py`` holds 26 self-checks, among
them deliberately wrong tables and cases that must be refused.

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
runs all runs in Verilator (about 1.2 s); sign-off runs the same list from
``design.json``.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - sustained pairs every two cycles; prints ``cycles_per_sample_pair``
       (2.0) and ``merge_latency_cycles`` (40, limit 80)
   * - ``band_edges``, ``unlocked``, ``muted_sum``, ``midperiod``,
       ``saturation``, ``weak_locked``, ``fast_loop``
     - the case's merged errors and lock flags, and every channel's ``STATUS``
       read while the channels run (the lock counter moves by at most one per
       ``dec`` pair)
   * - ``gaps``
     - the workload with random gaps between pairs; same results
   * - ``tables``
     - AXI reads and writes on every table during the post-dump reads, partial
       writes to a table word and a register, the last table and the first
       absent one (DECERR), a core reset in the middle of a table write with
       both words read back
   * - ``resets``
     - core reset at each phase of an AXI read and write, AXI reset alone in
       mid-traffic, samples dropped during a core reset, an access in the
       first AXI cycle after each reset
   * - ``regs``
     - identifier, reset values, every decode-error range, strobes (partial
       writes to ``FREQ``, ``CTRL``, ``LOCK_MIN``, ``STATUS`` and
       ``INT_PERIOD``), write and read at the same edge, read after write,
       ``axi_phase`` held high (table and partial channel writes included), and
       in two short runs one table read and one write accepted at each of
       the two edges after a period's last pair at which an access waits

Sign-off function checks
========================

The figures are from the function runs with the response-time checks, each
under ``build/signoff/``: coverage from ``h1_part_coverage``, gate-level
simulation from ``h1_gatesim`` and ``h1_part_gatesim``, and mutants from
``h1_mutants`` (top's draw) and ``h1_part_mutants`` (partition's draw). Coverage
is unchanged from the whole run ``part_final``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - every run passes on the RTL
   * - coverage
     - 99.5% of lines and 97.8% of branches (limits 90%)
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
- Some outcomes in ``interface.rst`` are not hit at their boundary edge.
  Mid-period writes are checked only to act from the next period when answered
  before the period's last pair, not at the last accepting edge in the table.
  Table writes that meet the back end's reads write the word's own value, so
  which period sees them is not checked. No read of ``LOCK_STATUS`` or
  ``PERIOD_COUNT`` is accepted at the edge that raises ``err_valid``.
