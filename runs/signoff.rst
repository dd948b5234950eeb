=====================
Whole sign-off runs
=====================

Each level is judged by the sign-off command on the layout that the flow
builds from the checkout, the partition first, since the top's ``levels``
check needs the partition's verdict on the same GDS and RTL. The figures
below are recorded in ``runs/signoff.csv`` (``signoff run ... --record``).

Release 3.0.1: ``make signoff`` at 7e21244
==========================================

``7e21244`` adds the partition bench (``tb/atr_part_tb.sv``) to both
partitions' sign-off configurations and corrects the AXI reset rule of the
interface specification. ``make signoff`` was run from a clean clone of it
with an empty ``build/``, while the DRC runs with the extra rules below
shared the machine. It took 75 minutes::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS atr12_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr12_top: 31 passed; not applicable: frozen, rebuilt, faults
    CHECKS PASS
    CHECKS PASS

The final DEFs of all four levels are byte-identical to release 3.0's (the
build of ``aca8ecd``), and the GDS files differ only in their time stamps.
With the partition bench the partitions' draws catch 30 of 30 mutants over
all modules and 19 of 20 in control logic, in both products. ATR-12's draw
held a survivor in the result multiplexer (``res_corr_q`` bit 3 high for a
``res_chan`` value of 3 or more), which the bench's ``results`` run now
catches::

    12,all,caught,atr_part_tb.test=results,"...atr_part.sv:224: bit 3 of a constant inverted in 'if (res_chan == CHAN_SEL_W'(chan)) begin', in the logic of res_corr_q ..."
    note: all: 96.7% by the design's own bench alone, which is what binds at a release

At a release (``--release``) sign-off counts the top's bench alone, so this
mutant still survives there. The control draws keep the survivor
``sample_valid`` without reset, as before.

Release runs on the layouts of release 3.0
------------------------------------------

``signoff run signoff/NAME.toml --release`` was run at each level on the
build of ``aca8ecd``, from a checkout of ``a13a560`` (the same sources and
configurations as ``c161806``, with the interface correction), one after
another, in 7, 9, 19 and 23 minutes (output folders ``release_NAME``)::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr12_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS atr12_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells the command runs the kit's main DRC rules
only, and noted so at every level.

DRC with the extra rules on the layouts of release 3.0
------------------------------------------------------

Each level's GDS of the same build was checked with the kit's extra rules by
``signoff run --only drc`` on an uncommitted copy of its configuration with
``extra_rules = true`` and ``patience = 3`` (``-j 2`` at the partitions,
``-j 4`` at the tops).

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - ``atr_part``
     - PASS, every set clean, 23 minutes
   * - ``atr12_part``
     - PASS, every set clean, 38 minutes
   * - ``atr_top``
     - every set clean (extra set 0 in 2 h 46 min) but extra set 4 (LU.c, LU.c1), not finished after 4 h 2 min, when the run was stopped
   * - ``atr12_top``
     - one marker of M3.d in extra set 5, described below; every other set clean (extra set 0 in 3 h 39 min) but extra set 4 (LU.c, LU.c1), not finished after 4 h 2 min, when the run was stopped

ATR-12's top showed one marker of M3.d (Metal3 area at least 0.144 um2) at
(3675.885, 936.5) to (3676.405, 936.7), 0.7 um inside ``u_part3``'s north
edge. The partition's GDS has a Via2 and Via3 stack on that Metal3 segment,
and with the stack's landings the merged Metal3 shape is 0.71 x 0.2 um, 0.1449
um2. The copy of the GDS that the command checks at the top
(``drc/checked.gds``) holds the segment but neither via of the stack, nor the
Metal4 wire above it, so it measures 0.104 um2. The same segment passes in
the partition's own run with the extra rules, which reads the whole partition.

So the latch-up rules LU.c and LU.c1 stay unchecked on both tops, as on
every earlier top. Every other rule of the kit is clean on all four levels'
GDS, apart from that marker, which the layout itself does not have.

CI on a clean clone of ``7e21244`` (``.ci/run``, empty ``HOME``) passed in
25 minutes, while the DRC runs above shared the machine.

Release 3.0: sign-off runs on the build of aca8ecd
===================================================

``make signoff`` was run from a clean clone of ``aca8ecd`` with an empty
``build/``. It built both products' four levels and ran the project's checks
beside the first sign-off run, while a CI run shared the machine for 28
minutes. The checks passed on both products::

    CHECKS PASS
    CHECKS PASS

The first sign-off run failed on its record item alone, because
``runs/signoff.csv`` still held the figures of release 2.0.1's layouts::

    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 22.622, recorded as 21.896 (within 0.438)
    SIGNOFF FAIL atr_part (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults

The new figures were written with ``--record`` from runs on the same build:
the partitions' and the tops' figure groups, and the tops' power once the
partitions' whole runs had passed, since a top counts each partition's power
from that report (commit ``c161806``). The four whole sign-off runs then ran
one at a time on the same build, in 7, 11, 17 and 22 minutes::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr12_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS atr12_top: 31 passed; not applicable: frozen, rebuilt, faults

The 8-carrier top is now laid out from its patched copy, so it has no
``frozen`` or ``goals`` items of an ECO, and the ECO'd top's configuration
(``signoff/atr_top_eco.toml``) is no longer run. The release runs
(``--release``) and DRC with the kit's extra rules were not run on these
layouts. Mutant survivors: ``sample_valid`` without reset in both
partitions' control draws, and ATR-12's ``res_chan`` value of 3 or more, as
before (``doc/verification.rst``).

Release 2.0.1: ``make signoff`` at bef0173
==========================================

``bef0173`` changes only ATR-12's bench (``products/atr12_loop_gaps.patch``).
``make signoff`` was run from a clean clone of it with an empty ``build/``,
as for release 2.0. It took 100 minutes, while a CI run shared the machine
for 30 minutes, the DRC run with the extra rules throughout and the first
release run at its end::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS atr_top-eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS atr12_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr12_top: 31 passed; not applicable: frozen, rebuilt, faults
    CHECKS PASS
    CHECKS PASS
    CHECKS PASS

The final DEFs of all five levels are byte-identical to those of the run at
``f95d9cf`` below, and so is every sign-off figure but one: ATR-12's
partition draw catches 29 of 30 mutants over all modules, where it caught 27.
Its survivor is described in ``doc/verification.rst`` (ATR-12's draws).

The release runs (``--release``) of ``atr12_part`` and ``atr12_top`` on the
same checkout passed, in 7 and 20 minutes::

    SIGNOFF PASS atr12_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr12_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 2.0: ``make signoff`` at f95d9cf
========================================

``make signoff`` was run from a clean clone of ``f95d9cf`` with an empty
``build/``. It rebuilt every level of both products (the 8-carrier partition,
base top and ECO'd top, ATR-12's partition and top), ran the whole sign-off at
each of the five levels one after another, and ran the project's checks on
both tops of the 8-carrier product and on ATR-12 beside them. It took
91 minutes, while a CI run shared the machine for 26 minutes, a DRC run with
the kit's extra rules from its 66th minute, and short flow runs of the top
at times::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS atr_top-eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS atr12_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr12_top: 31 passed; not applicable: frozen, rebuilt, faults
    CHECKS PASS
    CHECKS PASS
    CHECKS PASS

The three ``CHECKS PASS`` lines are the 8-carrier product, its ECO'd top and
ATR-12. The final DEFs of the 8-carrier partition, base top and ECO'd top are
byte-identical to those built from a clean checkout of release 1.1.1
(``ffe5dcd``), and every figure of those three levels equals release 1.1.1's.

.. list-table:: ATR-12 figures of that run
   :header-rows: 1

   * - figure
     - ``atr12_part``
     - ``atr12_top``
   * - setup slack, slow corner, ``func``
     - +0.306 ns
     - +0.369 ns
   * - hold slack, worst corner
     - +0.109 ns
     - +0.200 ns
   * - shift mode, setup and hold
     - +24.308 ns, +0.109 ns
     - +19.219 ns, +0.200 ns
   * - clock latency, skew, port skew
     - 1.408 ns, 0.125 ns, 0.063 ns
     - 3.210 ns, 0.449 ns, 0.254 ns
   * - cells placed, area, utilization
     - 35,179, 841,301 um2, 67.2%
     - 27,284, 6,915,806 um2, 64.3%
   * - power on the workload, IR drop
     - 30.4 mW, 0.100%
     - 135.1 mW, 0.115%
   * - coverage, mutants
     - 99.5% and 97.8%, 27 of 30 and 19 of 20
     - 99.3% and 98.4%, 29 of 30 and 20 of 20
   * - bench
     - 2.0 cycles per sample pair, merge latency 48 cycles
     - 2.0 cycles per sample pair, merge latency 48 cycles
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0 (main rules), clean

The project's checks on ATR-12 in the same run: latency 4 register stages
from the sample port to all 12 mixers; utilization 67.2% and channels of
40.3 um; insertion at most 3.635 ns, skew 0.155 ns in each partition and
0.646 ns over the block's 18,564 clock pins with the 12 SRAMs; flat timing
+0.004 ns setup and +0.054 ns hold (functional) and +0.054 ns hold (shift);
every rule of ``checks/rules.py`` at 0 on both levels; scan shift through
every chain (781 or 782 flops under each partition, 730 at the top); the
strict antenna rules clean on both GDS.

Release runs at f95d9cf
=======================

On the same clean checkout and layouts, ``signoff run signoff/NAME.toml
--release`` was run at ``atr12_part`` and then at ``atr12_top`` (output
folders ``release_atr12_part`` and ``release_atr12_top``)::

    SIGNOFF PASS atr12_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr12_top: 31 passed; not applicable: frozen, rebuilt, faults

They took 7 and 19 minutes, while the DRC run with the extra rules shared
the machine, and ``make views`` the first 6 minutes of the second. At a
release of over 10,000 cells the command runs the kit's main DRC rules only,
and noted so at both levels. The 8-carrier levels had their release runs at
``ffe5dcd``, on the same layouts. ``make views`` on the same build passed in
6 minutes and wrote both products' views, with the merged top model of each
equal to each mode's model at every port within 1 ps. In its model accuracy
tables, ATR-12's partition views are optimistic by at most 0.164 ns (setup)
and 0.110 ns (hold) on the paths between the top's registers, and the
8-carrier views by 0.142 and 0.081 ns.

ATR-12 top DRC with the extra rules, run ``atr12_top_drc_extra``
================================================================

ATR-12's top GDS of release 2.0 (the clean build of ``f95d9cf``) was checked
once with the kit's extra rules, by ``signoff run -j 4 --only drc`` on an
uncommitted copy of ``signoff/atr12_top.toml`` with ``extra_rules = true``
and ``patience = 3``. It started at 02:22, while ``make signoff`` of
``f95d9cf`` ran its last two sign-off runs, and shared the machine with the
release runs, a CI run and ``make signoff`` of ``bef0173`` after that. The
command ran four rule sets at a time, each on one core in flat mode.

.. list-table::
   :header-rows: 1

   * - rule set
     - started
     - finished after
     - markers
   * - extra set 2 (LU.d)
     - 02:26
     - 10 min
     - 0
   * - extra set 3 (LU.d1)
     - 02:36
     - 10 min
     - 0
   * - extra set 5
     - 02:46
     - 6 min
     - 0
   * - extra set 1 (LU.a)
     - 02:26
     - 27 min
     - 0
   * - wells, front end, back end
     - 02:52 to 03:00
     - 13, 7 and 5 min
     - 0
   * - extra set 0 (well, buried layer and active rules)
     - 02:26
     - 3 h 1 min
     - 0
   * - extra set 4 (LU.c, LU.c1)
     - 02:26
     - not finished after 3 h 58 min
     - unknown

So every rule set of the kit is clean on ATR-12's top GDS except LU.c and
LU.c1, which are unchecked there, as on the 8-carrier top. The run was
stopped at 06:24, before the end of the session. The partition passes
every set in its whole runs.

ATR-12: whole runs of ``atr12_part`` and ``atr12_top``
======================================================

Both ATR-12 levels were judged by whole runs of the sign-off command on the
layouts that ``make PRODUCT=atr12`` builds at ``f890682``, the partition first.
That top is G10 of ``runs/atr12.rst``. Release 2.0's top is G12, judged by
``make signoff`` and the release runs above.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup
     - hold
     - other figures
   * - ``atr12_part``, ``--record``, the final partition
     - SIGNOFF PASS, 28 checks passed
     - +0.306 ns
     - +0.109 ns
     - 31,170 cells, 841,301 um2, 30.4 mW, IR drop 0.100%, coverage 99.5% and
       97.8%, mutants 27 of 30 and 19 of 20, DRC with the extra rules and LVS
       clean
   * - ``atr12_top`` of G9
     - SIGNOFF FAIL, ``electrical`` alone failed (29 passed)
     - passed
     - passed
     - 8 SRAM mask pins at 0.625 ns against a slew limit of 0.595 ns
   * - ``atr12_top`` of G10, first try
     - stopped: ``lvs`` reported an error inside ``atr_part``
     - passed
     - passed
     - the partition had been rebuilt to the same DEF, but its GDS is written
       anew with the build's date, so the partition's verdict was no longer on
       the same GDS
   * - ``atr12_part`` again, on the rebuilt GDS
     - SIGNOFF PASS, 29 checks passed, the record included
     - +0.306 ns
     - +0.109 ns
     - as above
   * - ``atr12_top`` of G10, ``--record``
     - SIGNOFF PASS
     - +0.300 ns
     - +0.236 ns
     - 18,278 cells, 6.916 mm2, 134.7 mW, IR drop 0.115%, coverage 99.3% and 98.4%, mutants 29 of 30 and 20 of 20, levels, goals, DRC and LVS passed

Lines from the G9 top's run::

    FAIL  electrical   17 of 19 items passed, 222 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst u_backend.u_tables.g_table[5].u_table.u_sram/A_BM[16] 0.6247 ns (at most 0.5952)

The project's checks (``make -f checks/checks.mk checks PRODUCT=atr12``) on
the G10 layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - PASS, no control output unknown after reset
   * - sample latency
     - PASS, 4 register stages to every one of the 12 mixers
   * - utilization and channels
     - PASS, 67.2%, 40.3 um
   * - skew and insertion
     - PASS, 0.155 ns in each partition, 0.710 ns across the block with the
       12 SRAM clock pins, insertion at most 3.788 ns
   * - flat timing
     - PASS, functional setup +0.004 ns and hold +0.054 ns, shift setup
       +19.536 ns and hold +0.054 ns
   * - manufacturability rules
     - FAIL at the top: 4 trunk-spacing shapes of one trunk net
       (``signoff/pending``); 0 of every other rule, and 0 of each at the
       partition
   * - scan shift
     - PASS, 5 chains of 781 or 782 flops a partition, 4 of 730 at the top
   * - strict antenna rules
     - 0 on the GDS of both levels

Strict antenna rules: ``make signoff`` at 1961d98
=================================================

The kit's antenna deck counts a net as protected by a diode when a contacted
diffusion joins it on any layer, including a driver that only a higher metal
reaches. A gate whose driver joins it only through a higher metal, as
across a partition's edge, is then excused on the lower layers too, and the
sign-off command does not judge such nets. We added ``check-antenna``
(``checks/antenna.sh``), which runs a copy of the installed deck with the
diode taken layer by layer and every other net held to the limits without a
diode, on the merged GDS of each level. It is
part of ``make checks``, so ``make signoff`` runs it on the base top and on
the ECO'd top, with the partition beside each.

Before the check was written, the same edits of the deck ran by hand on the
GDS of the clean build of ``ffe5dcd``, four threads each, side by side:

.. list-table::
   :header-rows: 1

   * - layout
     - wall time
     - peak memory
     - violations
   * - ``atr_part``
     - 7 min 42 s
     - 1.5 GB
     - 0
   * - ``atr_top``, base
     - 29 min 51 s
     - 3.8 GB
     - 0
   * - ``atr_top``, ECO'd
     - 30 min 14 s
     - 3.8 GB
     - 0

The partition holds no diode, and the top holds its 255 (510 diode
recognition shapes). On its bad input, one transistor whose gate ends on a
100 um Metal1 wire, the check fails with one line for each metal layer from
``Ant.b_Metal1`` to ``Ant.b_TopMetal2``, in 3 seconds.

``make signoff`` was then run from a clean clone of ``1961d98`` with an empty
``build/`` on an otherwise idle machine. It took 151 minutes, of which the
strict antenna rules took 32 and 31 minutes on the base and the ECO'd top.
The first four lines of the checks below are those of the base top, the
last four those of the ECO'd top::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS atr_top-eco: 32 passed; not applicable: rebuilt, faults
    INFO atr_part: 0 violations
    INFO atr_top: 0 violations
    ANTENNA PASS
    CHECKS PASS
    INFO atr_part: 0 violations
    INFO atr_top: 0 violations
    ANTENNA PASS
    CHECKS PASS

The three final DEFs are byte-identical to those of ``ffe5dcd``, and every
figure in the three ``report.json`` files equals that run's, apart from the
simulation times.

Release 1.1.1: ``make signoff`` at ffe5dcd
==========================================

Release 1.1.1 adds the top's merged timing model to ``make views`` and
changes no input of the layouts. ``make signoff`` was run from a clean clone
of ``ffe5dcd`` with an empty ``build/``, while a DRC run of the ECO'd top
with the kit's extra rules shared the machine. It rebuilt the partition, the base top and the
ECO'd top, ran the whole sign-off at each level and the project's checks on
both tops, and took 105 minutes::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS atr_top-eco: 32 passed; not applicable: rebuilt, faults
    CHECKS PASS
    CHECKS PASS

The three final DEFs are byte-identical to those of ``a3de057``, and every
figure in the three ``report.json`` files equals that run's, apart from the
simulation times. ``make views`` on the same build then passed in 4 minutes
with the merged top model (``runs/views.rst``, Merged top model).
A CI run (``.ci/run`` with an empty ``HOME``) on a clean clone of
``599c64e``, which holds the release and its records, passed in 23 minutes.

Release runs at ffe5dcd
=======================

On the same clean checkout and layouts, after ``make views``, ``signoff run
signoff/NAME.toml --release`` was run at each level, one after another
(output folders ``release_atr_part``, ``release_atr_top`` and
``release_atr_top_eco``). All three ended with the release bars met::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS atr_top-eco: 32 passed; not applicable: rebuilt, faults

They took 9, 34 and 33 minutes beside the DRC run with the extra rules. At
a release of over 10,000 cells the command runs the kit's main DRC rules
only, and noted so at each level.

Release 1.1: ``make signoff`` at a3de057
========================================

``make signoff`` was run from a clean clone of ``a3de057`` with an empty
``build/``, while a CI run (``.ci/run`` with an empty ``HOME``, 27 minutes)
shared the machine for its first half hour. It rebuilt the partition, the base
top and the ECO'd top, ran the whole sign-off at each level and the project's
checks on both tops, and took 97 minutes::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS atr_top-eco: 32 passed; not applicable: rebuilt, faults
    CHECKS PASS
    CHECKS PASS

The three final DEFs are identical to those of the earlier release 1.1 run
below (``945f134``) and to those of the CI run, so every figure of that run's
table stands. The commits since then changed the top's equivalence proof
(``tools/README.rst``, Equivalence) and emptied ``signoff/pending``, and
touched no input of the layouts. The two-link proof passed in the CI run on
both tops, the ECO'd one included. Sign-off's ``rtl`` check notes at both tops
that 209 registers (116 in ``u_backend.u_interp``, 93 in
``u_backend.u_select``, of 9,098 compare points at the base top and 9,146 at
the ECO'd top) rest on 20,000 random cycles. The equivalence checker's
two-link proof of the same netlists against the RTL rests on no random cycles.

Release runs at a3de057
=======================

On the same clean checkout and layouts, ``signoff run signoff/NAME.toml
--release`` was run at each level, one after another (output folders
``release_atr_part``, ``release_atr_top`` and ``release_atr_top_eco``). All
three ended with the release bars met::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS atr_top-eco: 32 passed; not applicable: rebuilt, faults

They took 8.5, 26.5 and 24.6 minutes, the top's while ``make views`` shared
the machine. At a release of over 10,000 cells the command runs the kit's
main DRC rules only, and noted so at each level.

Release 1.1 candidate at cab2667 and 945f134
============================================

``make signoff`` was started from a clean clone of ``cab2667`` with an empty
``build/``. It rebuilt the partition, the base top and the ECO'd top, and
the partition's and the base top's whole runs ended as at release 1.0.1::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults

The ECO's sources then had to point the copied testbench at the copied cases
(``3d728ad``), so the run was stopped before the ECO'd top's sign-off, the clone was
brought to ``945f134``, and the rest of the target's steps ran there one by
one, on the same ``build/``: ``make eco`` (which remade the patched sources and
left the layout as it was), ``signoff run signoff/atr_top_eco.toml``,
``make checks`` and ``make -f checks/checks.mk checks-eco``. The ECO'd top's
whole run ended::

    PASS  lvs          11 of 11 items passed, 1541 s
    PASS  drc          3 of 3 items passed, 2076 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for atr_top-eco: run once with --record, and commit it
    SIGNOFF FAIL atr_top-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Every check of the ECO'd top passed but ``record``, which had no row to
compare with. The row was then written by a run with ``--record`` on the
same layout (output ``eco_record``) and committed. A whole run of the ECO'd
top that reads it has not been made yet, so the ECO'd top has no SIGNOFF
PASS of its own. Both ``CHECKS PASS`` lines were printed, for the base top and
for the ECO'd top.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO'd top
     - base top (1.0.1)
   * - setup slack, slow corner, ``func``
     - +0.339 ns
     - +0.536 ns
   * - hold slack, worst corner
     - +0.161 ns
     - +0.161 ns
   * - shift mode, setup slow and hold fast
     - +19.567, +0.236 ns
     - +19.592, +0.236 ns
   * - clock latency, skew, port skew (own registers)
     - 2.953, 0.450, 0.232 ns
     - 2.952, 0.451, 0.233 ns
   * - placed cells
     - 24,398
     - 24,255
   * - power on the workload
     - 99.4 mW
     - 99.3 mW
   * - static IR drop
     - 0.137%
     - 0.137%
   * - coverage, lines and branches
     - 99.3%, 98.4%
     - 99.3%, 98.4%
   * - mutants, all and control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - 216, 73, 0, 0; 492
     -
   * - DRC (main rules), LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The project's checks on the ECO'd top gave: flat timing met in both modes
(setup +0.031 ns, hold +0.304 ns slow and +0.080 ns fast), insertion at most
3.438 ns, the block's spread 0.683 ns with the SRAMs, 0 violations of each
rule, every channel 4 stages from the sample port, and the top's chains at
818, 834 and 820 flops, all flushed.

Release 1.0.1: ``make signoff`` at 3380e5a
==========================================

Release 1.0.1 fixes the findings against release 1.0: the SRAM clock pins
are held to the block's skew limit (``skew.rst``), the top times shift mode
on a partition view that holds in both modes and the hand-off constraints
name only ports and clocks (``views.rst``), and the testbench hits the
specified outcomes at their boundary edges (``doc/verification.rst``). The
partition's layout is unchanged.

``make signoff`` was run once from a clean clone of commit ``3380e5a`` with an
empty ``build/``. It took 60 minutes of wall time, on a machine shared with
other runs, and ended with exit 0. Its layouts are identical, DEF for DEF,
to those of the working tree's build. The partition's run ended::

    PASS  drc          3 of 3 items passed, 866 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

the top's::

    PASS  lvs          11 of 11 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 1627 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults

and the project's checks ended with ``CHECKS PASS``, the skew check with::

    PASS sram: 8 clock pins, insertion 2.755 to 2.954 ns, skew 0.199 ns
    PASS block: 13180 clock pins with the SRAMs, skew 0.683 ns

.. list-table::
   :header-rows: 1

   * - figure
     - ``atr_part``
     - ``atr_top``
   * - setup slack, slow corner, ``func``
     - +0.300 ns
     - +0.536 ns
   * - hold slack, worst corner
     - +0.103 ns
     - +0.161 ns
   * - clock latency, skew, port skew (own registers)
     - 1.224, 0.081, 0.042 ns
     - 2.952, 0.451, 0.233 ns
   * - clock slew at typical
     - 53 ps
     - 70 ps
   * - placed cells, utilization
     - 23,963, 69.7%
     - 24,255, 59.8% of the core with the macros
   * - power on the workload
     - 21.9 mW
     - 99.3 mW, partitions included
   * - static IR drop
     - 0.087%, limit 1.0%
     - 0.137%, limit 2.0%
   * - coverage
     - 99.5% of lines, 97.8% of branches
     - 99.3% of lines, 98.4% of branches
   * - mutants
     - 30 of 30, 19 of 20 in control logic
     - 29 of 30, 20 of 20 in control logic
   * - DRC, LVS, router violations
     - 0 (main and extra rules), clean, 0
     - 0 (main rules), clean, 0

The project's checks on the same layouts gave: flat timing met in ``func``
(setup +0.031 ns, hold +0.304 ns slow and +0.080 ns fast) and ``shift``
(hold +0.304 ns slow, +0.080 ns fast); insertion at most 3.437 ns; skew
0.106 ns in each partition and 0.683 ns over every clock pin of the block,
the SRAMs included; 0 violations of each manufacturability rule at both
levels; every channel 4 stages from the sample port; scan chains of 893
flops in the partitions and at most 819 at the top, all flushed.

The decisive run: ``make signoff`` at b52ba0d
=============================================

``make signoff`` was run once from a clean clone of commit ``b52ba0d`` with
an empty ``build/``. It synthesized and laid out both levels, ran the whole
sign-off at each level (output folders ``atr_part`` and ``atr_top``) and then
the project's own checks. It took 32 minutes of wall time on this machine
and ended with exit 0. The layouts it built are identical, DEF for DEF, to
those of the working tree's build, from which the pictures in ``runs/`` come.
The partition's run ended::

    PASS  drc          3 of 3 items passed, 425 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

and the top's::

    PASS  lvs          11 of 11 items passed, 580 s
    PASS  drc          3 of 3 items passed, 950 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults

and the project's checks::

    XCHECK PASS
    LATENCY PASS
    UTIL PASS
    SKEW PASS
    FLAT PASS
    RULES PASS
    SCANSHIFT PASS
    CHECKS PASS

.. list-table::
   :header-rows: 1

   * - figure
     - ``atr_part``
     - ``atr_top``
   * - setup slack, slow corner, ``func``
     - +0.300 ns
     - +0.475 ns
   * - hold slack, worst corner
     - +0.103 ns
     - +0.189 ns
   * - clock latency, skew, port skew (own registers)
     - 1.224, 0.081, 0.042 ns
     - 2.949, 0.447, 0.232 ns
   * - clock slew at typical
     - 53 ps
     - 68 ps
   * - placed cells, utilization
     - 23,963, 69.7%
     - 24,163, 59.8% of the core with the macros
   * - power on the workload
     - 21.9 mW
     - 99.2 mW, partitions included
   * - static IR drop
     - 0.087%, limit 1.0%
     - 0.138%, limit 2.0%
   * - coverage
     - 99.5% of lines, 97.8% of branches
     - 99.3% of lines, 98.4% of branches
   * - mutants
     - 30 of 30, 19 of 20 in control logic
     - 29 of 30, 20 of 20 in control logic
   * - DRC, LVS, router violations
     - 0 (main and extra rules), clean, 0
     - 0 (main rules), clean, 0

The project's checks on the same layouts gave: flat timing met in ``func``
(setup +0.031 ns, hold +0.304 ns slow and +0.080 ns fast) and ``shift``
(hold +0.304 ns slow, +0.080 ns fast); insertion at most 3.430 ns; skew
0.106 ns in each partition and 0.562 ns over every register of the block;
the SRAM clock pins at 2.530 to 2.717 ns, which put the block's spread at
0.899 ns when they are counted in; 0 violations of each manufacturability
rule at both levels; every channel 4 stages from the sample port; scan
chains of 893 flops in the partitions and at most 819 at the top, all
flushed. The runs that led here are in ``runs/closure.rst``.

Release runs at b52ba0d
=======================

On the same clean checkout and layouts, ``signoff run signoff/NAME.toml
--release`` was run at each level (output folders ``release_atr_part`` and
``release_atr_top``). Both ended with the release bars met::

    SIGNOFF PASS atr_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults

They took 5.8 and 19.2 minutes, while other runs shared the machine. At a
release of over 10,000 cells the command runs the kit's main DRC rules only,
and noted so at both levels.

Top DRC with the extra rules on release 1.1's top, run ``eco_drc_extra``
========================================================================

The ECO'd top's GDS of release 1.1 (the clean build of ``a3de057``) was
checked with the kit's extra rules by ``signoff run`` on an uncommitted copy
of ``signoff/atr_top_eco.toml`` with ``extra_rules = true``, ``patience = 3``
and ``--only drc``, ``-j 9``. It was started at the beginning of a session,
at 03:46, on an idle machine. From 04:08 the clean ``make signoff``, the
release runs and a CI run of release 1.1.1 shared the machine. The command
ran four rule sets at a time, each on one core in flat mode.

It was stopped after five hours, at 08:46. Every rule set but one had
finished with no marker. Extra set 0, which had not finished in five hours in
``top_drc_extra2``, finished here:

.. list-table::
   :header-rows: 1

   * - rule set
     - started
     - finished after
     - markers
   * - extra set 2 (LU.d)
     - 03:46
     - 14 min
     - 0
   * - extra set 3 (LU.d1)
     - 04:01
     - 18 min
     - 0
   * - extra set 5
     - 04:20
     - 10 min
     - 0
   * - extra set 1 (LU.a)
     - 03:46
     - 44 min
     - 0
   * - wells, front end, back end
     - 04:30 to 04:41
     - 20, 9 and 7 min
     - 0
   * - extra set 0 (well, buried layer and active rules)
     - 03:46
     - 4 h 24 min
     - 0
   * - extra set 4 (LU.c, LU.c1)
     - 03:46
     - not finished after 5 h 0 min
     - unknown

The latch-up rules LU.c and LU.c1 therefore remain unchecked on the top's
GDS after three runs, the first of 180 minutes and two of five hours. Each
of the two rules grows the abutted well and substrate ties inside the merged
active area by up to 6 um in 0.21 um steps. In the partition's whole runs the
same set took under 10 minutes on a die a ninth of the top's area, so its
time grows much faster than the area. Every other rule set of the kit is
clean on this GDS.

Top DRC with the extra rules again, run ``top_drc_extra2``
==========================================================

The top's GDS of release 1.0 (rebuilt from ``bbc204d``, identical to the
release) was checked once more with the kit's extra rules, by ``signoff run``
on an uncommitted copy of ``signoff/atr_top.toml`` with ``extra_rules = true``,
``patience = 2`` (a time-out of 360 minutes) and ``--only drc``, started at
the beginning of a session with no other run of the project beside it at
first. It was stopped after five hours. By then every rule set but two had finished
with no marker:

.. list-table::
   :header-rows: 1

   * - rule set
     - finished after
     - markers
   * - extra set 2 (LU.d)
     - 0 h 52 min
     - 0
   * - extra set 1 (LU.a)
     - 1 h 14 min
     - 0
   * - extra set 3 (LU.d1)
     - 1 h 50 min
     - 0
   * - extra set 5
     - 1 h 52 min
     - 0
   * - wells, front end
     - 2 h 15 min
     - 0
   * - back end
     - 2 h 37 min
     - 0
   * - extra set 0 (well, buried layer and active rules, 179 checks)
     - not finished after 4 h 54 min
     - unknown
   * - extra set 4 (LU.c, LU.c1)
     - not finished after 4 h 54 min
     - unknown

The deck prints no progress within a set, so how far the latch-up rules
LU.c and LU.c1 got is not known. Extra set 0 had finished clean in the first
run (``top_drc_extra``), so over both runs every rule set of the kit is clean
on the top's GDS except LU.c and LU.c1, which are still unchecked there. The
partition passes them in every whole run. The machine carried other runs for
most of the five hours, which the first run did not.

Top DRC with the extra rules, run ``top_drc_extra``
===================================================

The top's release GDS was also checked once with the kit's extra rules, by
``signoff run`` on a copy of ``signoff/atr_top.toml`` with
``extra_rules = true`` and ``--only drc`` (the copy is not committed). The
main rule sets (front end, back end, wells) and five of the six extra sets
finished with no marker. The sixth, the latch-up rules LU.c and LU.c1, had
not finished after 180 minutes, the command's time-out at this size, so the
check ended::

    ERROR drc          2 of 3 items passed, 11022 s
            error run: klayout had not finished after 180 minutes

The latch-up rules are therefore unchecked on the top's GDS. The partition,
whose GDS the top instantiates, passed every extra rule set, the latch-up
rules included, in its whole runs. ``make signoff`` keeps the main rules at
the top, as the command's release bar does at this size.

Earlier whole runs
==================

Partition, run ``part_final2``
==============================

The last run of ``signoff run signoff/atr_part.toml`` on the layout rebuilt
with the trunk routing pass and the flat-timing repair margins
(``runs/routing.rst``, run R6) ended::

    PASS  slack        42 of 42 items passed, 78 s
    PASS  routing      6 of 6 items passed, 148 s
    PASS  gatesim      22 of 22 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 210 s
    PASS  lvs          9 of 9 items passed, 273 s
    PASS  ir           2 of 2 items passed, 284 s
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS atr_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, ``func``
     - +0.325 ns
   * - hold slack, worst corner
     - +0.106 ns
   * - clock latency, skew, port skew
     - 1.217 ns, 0.089 ns, 0.045 ns
   * - clock slew at typical
     - 53 ps
   * - utilization
     - 69.7% (371,970 um2 of cells)
   * - power on the workload
     - 21.9 mW
   * - static IR drop
     - 0.086%, limit 1.0%
   * - coverage
     - 99.5% of lines, 97.8% of branches
   * - mutants
     - 30 of 30, 19 of 20 in control logic
   * - DRC (main and extra rules), LVS, router violations
     - 0, clean, 0

An earlier whole run on the first routed layout (``part_full``) failed
``gatesim``, ``power`` and ``ir`` because the testbench still required the
scan outputs to stay low, which holds only in the RTL; the check was removed,
since stitched chains drive those outputs. The flow's own IR estimate of
12.7% on that layout used a default activity of 219 mW; the workload draws
22 mW, and sign-off read 0.086%.

The top's first whole run
=========================

The first whole run of the top (``top_full``, layout of run R5) passed every
check through LVS, among them bench, coverage, mutants, gate-level simulation,
equivalence, slack, clocks, electrical, power, IR drop and routing,
after the ignored address bits and protection inputs were listed as unread.
Its DRC with the extra rules was stopped after an hour on the 5 mm2 die, with
the main rules and four of the six extra rule sets clean. The top is now
checked with the main rules only.

Top, run ``top_final2``
=======================

The whole run of ``signoff run signoff/atr_top.toml`` after the partition's
pass, on the same partition GDS, ended::

    PASS  lvs          11 of 11 items passed, 633 s
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS atr_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, ``func``
     - +0.245 ns
   * - hold slack, worst corner
     - +0.075 ns
   * - clock latency, skew, port skew
     - 2.953 ns, 0.540 ns, 0.317 ns
   * - power on the workload, partitions included
     - 98.7 mW
   * - static IR drop
     - 0.100%, limit 2.0%
   * - coverage
     - 99.3% of lines, 98.4% of branches
   * - mutants
     - 29 of 30, 19 of 20 in control logic
   * - goals
     - 2.0 cycles per sample pair, merge latency 40 cycles
   * - DRC (main rules), LVS, router violations
     - 0, clean, 0

The top's clock skew figure counts only its own registers. The project's
``checks/skew.tcl`` reads 0.646 ns over all registers of the block and 3.44 ns
of insertion on the same layout. The DRC was run with the main rules only,
since the extra rules take over an hour on a 5 mm2 die.
