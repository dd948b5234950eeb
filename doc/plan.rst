==========================
Arucas-ATR design plan
==========================

Arucas-ATR is the autotrack receiver core of the ground-station tracking SoC.
It tracks ``4 * CHANNELS_PER_PART`` carriers in the sum (TE11) and difference
(TE21) ports of the feed and merges their pointing errors into one azimuth and
elevation error per integration period. It is built in IHP SG13G2 at 155 MHz
as a top level (``atr_top``) with four identical hardened partitions
(``atr_part``), one table SRAM per channel and the shared back end.

The register map and every port are specified in ``interface.rst``. This note
gives the arithmetic, the pipeline, the clocks and resets, the memories and the
physical plan. The bit-accurate reference model in ``model/`` follows this note
exactly, and the testbench compares the design with it.

Levels and units
================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``atr_top``
     - reset synchronizers, sample distribution (``atr_samp_dist``), AXI4-Lite
       front end (``atr_axi``), register file (``atr_regs``), tables
       (``atr_tables`` with one ``atr_table`` per channel), result sequencer (``atr_seq``),
       interpolator (``atr_interp``), selection and weighting (``atr_select``)
   * - partition
     - ``atr_part``
     - input registers, ``CHANNELS_PER_PART`` channels (``atr_channel``), the
       channel register bus, the result and frequency ports
   * - channel
     - ``atr_channel``
     - NCO, phasor table, mixer, CIC decimator, carrier loop, correlator

The sizing parameter ``CHANNELS_PER_PART`` is set in ``atr_pkg``. The design
tracks ``4 * CHANNELS_PER_PART`` carriers and holds that many tables. The
planned value was 4. Trial synthesis put a four-channel partition at 40,553
cells and the die at 7.82 mm2, over the 7 mm2 outline, so the parameter was
set to 2 by the plan's rule (``runs/sizing.rst``), and the released design
tracks 8 carriers with 8 tables.

Products
--------

Two products are built from the design. The 8-carrier block of releases 1.x
is the default. ATR-12 (release 2.0) sets ``CHANNELS_PER_PART`` to 3 and has
the function of release 1.1, with ``MERGE_MASK`` synthesized in rather than
added by the ECO. Its sources are the frozen RTL, testbench, model and cases
with the patches of ``eco/`` applied and the package values of
``products/atr12.mk``, written by ``make`` into a copy under
``build/atr12/src``. The frozen files are never edited for it, so releases
1.0.1 and 1.1 still build from the same commit with the same layouts.

Clocks, modes, resets, port names, the manufacturability rules and every
target are the same for both products. The counts that follow the parameter
are given where they are derived, as a formula in ``CHANNELS`` (``4 *
CHANNELS_PER_PART``) with the value of each product.

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - 8 carriers
     - ATR-12
   * - ``CHANNELS_PER_PART``
     - ``atr_pkg``
     - 2
     - 3
   * - carriers, channels, tables and table SRAM macros
     - ``CHANNELS``
     - 8
     - 12

Sample format
=============

The front end delivers one sample pair on ``samp_data[47:0]`` with
``samp_valid``. The rails are 12-bit two's complement.

.. list-table::
   :header-rows: 1

   * - bits
     - rail
   * - ``[47:36]``
     - sum I (``SI``)
   * - ``[35:24]``
     - sum Q (``SQ``)
   * - ``[23:12]``
     - difference I (``DI``)
   * - ``[11:0]``
     - difference Q (``DQ``)

Two valid cycles are never adjacent: a pair arrives at most once every two
``clk`` cycles. Gaps of any length are allowed. All channel arithmetic is
defined per accepted sample pair, so the results do not depend on the gaps.

Sample counting
===============

While ``CTRL.RUN`` is 0 the sample counter, the period counter and every
channel's state are held at zero, samples are dropped, and the shadow
registers follow their registers. Counting starts with the first pair accepted
after ``RUN`` is set.

Let ``R`` be the decimation ratio and ``P`` the integration period in
decimated samples, taken from the shadows of ``DEC_RATIO`` and ``INT_PERIOD``.
Pairs are numbered from 1 after ``RUN`` is set.

- Pair ``n`` carries ``dec`` when it is the ``R``-th pair of its decimation
  block (``n`` is a multiple of ``R`` counted from the last shadow load).
- Pair ``n`` carries ``dump`` when it carries ``dec`` and closes the ``P``-th
  decimated sample of the period.
- After a pair that carries ``dump`` has been counted, the shadows of
  ``DEC_RATIO``, ``INT_PERIOD`` and every channel's ``FREQ`` load from their
  registers. The next pair starts a new block and a new period.

``R`` ranges from 2 to 64 and ``P`` from 1 to 256. A period must hold at
least 24 pairs (``R * P >= 24``) in both products. Shorter periods give
unspecified results but never stop the design.

The bound is set by the back end, with margin. After the partitions' ``res_valid`` has
been registered it is busy for ``2 * CHANNELS + 12`` cycles, up to the edge
that raises ``err_valid``, and a new sequence starts only after that edge
(``atr_seq``). Pairs arrive at most every second cycle, so a period of ``R *
P`` pairs lasts at least ``2 * R * P`` cycles and the back end keeps up when
``R * P >= CHANNELS + 6``.

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - 8 carriers
     - ATR-12
   * - back end busy per period
     - ``2 * CHANNELS + 12`` cycles
     - 28
     - 36
   * - shortest period it keeps up with
     - ``CHANNELS + 6`` pairs
     - 14
     - 18
   * - margin of the 24-pair bound
     - ``18 - CHANNELS`` pairs
     - 10
     - 6

Below ``CHANNELS + 6`` pairs, a period that ends while the back end is busy
has its ``res_valid`` kept and its sequence started late, so its merged error
comes later than the budget below. Its hold registers and table words may by
then hold the next period's values, and periods that end within one busy
spell get a single sequence and a single merged error.

Channel arithmetic
==================

All values are two's complement unless called unsigned. ``>>>`` is an
arithmetic shift right, which rounds towards minus infinity. ``sat16(x)``
clamps ``x`` to -32768..32767. Additions marked "mod 2^N" wrap.

NCO and phasor table
--------------------

The channel holds a 32-bit phase ``ph``, zero at the start of a run. For each
accepted pair ``n``:

- the phase index is ``p = ph[31:24]``;
- the phasor ``(c, s)`` is read from the quarter-wave table
  ``Q[a] = round(2047 * sin(2 * pi * a / 256))`` for ``a`` from 0 to 64 (11 bits
  unsigned, round half up). With ``q = p[7:6]`` and ``a = p[5:0]``:

  .. list-table::
     :header-rows: 1

     * - ``q``
       - ``c``
       - ``s``
     * - 0
       - ``Q[64 - a]``
       - ``Q[a]``
     * - 1
       - ``-Q[a]``
       - ``Q[64 - a]``
     * - 2
       - ``-Q[64 - a]``
       - ``-Q[a]``
     * - 3
       - ``Q[a]``
       - ``-Q[64 - a]``

  ``c`` and ``s`` are 12-bit signed;
- the frequency is ``f = FREQ_shadow + corr`` mod 2^32, where ``corr`` is the
  carrier loop's correction in effect for pair ``n``;
- after the pair, ``ph = ph + f`` mod 2^32.

The quarter-wave table is generated by ``model/gen_roms.py`` into
``rtl/atr_sine_rom.sv``.

Mixer
-----

Each port is rotated by ``exp(-j * theta)``, with 14-bit results::

    MSI = (SI * c + SQ * s) >>> 11
    MSQ = (SQ * c - SI * s) >>> 11
    MDI = (DI * c + DQ * s) >>> 11
    MDQ = (DQ * c - DI * s) >>> 11

The sum and difference ports share the multipliers over the two-cycle sample
slot.

CIC decimator
-------------

Each of the four rails (``MSI``, ``MSQ``, ``MDI``, ``MDQ``) has three 32-bit
integrators ``i1``, ``i2``, ``i3``, zero at the start of a run. For every pair,
all three update from their old values at once (mod 2^32)::

    i1 = i1 + m      (m sign-extended to 32 bits)
    i2 = i2 + i1_old
    i3 = i3 + i2_old

On a pair that carries ``dec``, the comb input is taken from ``i3`` after that
pair's update, shifted by the channel's ``CIC_SHIFT`` (0 to 14, a field value
of 15 acts as 14)::

    u = i3[CIC_SHIFT + 17 : CIC_SHIFT]        (18 bits)

The three combs work mod 2^18, each with one delay register, zero at the start
of a run::

    c1 = u  - u_prev
    c2 = c1 - c1_prev
    c3 = c2 - c2_prev
    z  = sat16(c3 as an 18-bit signed value)

This gives the decimated rails ``ZSI``, ``ZSQ``, ``ZDI`` and ``ZDQ``, one set per
``dec`` pair. The gain is ``R^3 / 2^CIC_SHIFT``. The comb works on the
truncated integrator, so its error is at most a few LSBs of ``z``; the model
has the same truncation.

Carrier loop and lock detector
------------------------------

The phase detector is ``pd = ZSQ``. With ``LOOP_EN`` set, on every ``dec``
pair, in this order (mod 2^32, ``pd`` sign-extended, shifts on 32 bits)::

    integ = integ + (pd << KI_SHIFT)
    corr  = integ + (pd << KP_SHIFT)

With ``LOOP_EN`` clear, ``integ`` and ``corr`` are zero. A new ``corr``
computed on ``dec`` pair ``n`` is in effect from pair ``n + 8`` on; pairs up
to ``n + 7`` use the previous value.

The lock counter ``lcnt`` (4 bits, zero at the start of a run) updates on every
``dec`` pair::

    good = (ZSI > LOCK_MIN) and (ZSI > 2 * |ZSQ|)     (integer comparisons)
    lcnt = min(lcnt + 1, 15) if good else max(lcnt - 1, 0)
    locked = lcnt >= 8

Correlator
----------

On every ``dec`` pair the four terms are formed from the decimated rails::

    tci = (ZDI * ZSI + ZDQ * ZSQ) >>> 16      (17-bit)
    tcq = (ZDQ * ZSI - ZDI * ZSQ) >>> 16      (17-bit)
    tpi = (ZSI * ZSI) >> 16                   (15-bit unsigned)
    tpq = (ZSQ * ZSQ) >> 16                   (15-bit unsigned)

and added into the accumulators ``aci``, ``acq`` (25-bit, mod 2^25) and
``api``, ``apq`` (23-bit unsigned, mod 2^23). With ``P`` of at most 256 they
never wrap. On a pair that carries ``dump``, after this pair's terms and lock
update, the hold registers load ``CORR_I = aci``, ``CORR_Q = acq``,
``PWR_I = api``, ``PWR_Q = apq`` and ``LOCKED = locked``, and the
accumulators clear.

Frequency snapshot
------------------

On a pair that carries ``dump``, the channel stores ``SNAP = f[31:16]``, the
upper half of the frequency used for that pair's phase update, and the
partition presents it on ``pos_freq`` with ``pos_valid``.

Back-end arithmetic
===================

The back end serves one channel every two cycles after each dump, so a round
over all channels takes ``2 * CHANNELS`` cycles: 16 at 8 carriers and 24 in
ATR-12. Channel ``k`` of partition ``p`` is global channel ``p *
CHANNELS_PER_PART + k`` and owns table ``p * CHANNELS_PER_PART + k``.

Table read and interpolation
----------------------------

::

    idx  = SNAP[15:8] xor 0x80         (offset binary)
    frac = SNAP[7:0]                   (unsigned)
    T0   = table[idx]
    T1   = table[min(idx + 1, 255)]

A table word holds ``I`` in ``[31:16]`` and ``Q`` in ``[15:0]``, signed with 15
fraction bits::

    WI = I0 + (((I1 - I0) * frac) >>> 8)
    WQ = Q0 + (((Q1 - Q0) * frac) >>> 8)

Both tables words are read once per period, when the snapshots arrive, into two
hold registers per table.

Rotation
--------

::

    AZ = (CORR_I * WI - CORR_Q * WQ) >>> 15     (27-bit)
    EL = (CORR_I * WQ + CORR_Q * WI) >>> 15     (27-bit)

Reciprocal scaling
------------------

Every division in the back end is a multiply by a table reciprocal.
``recip_scale(num, den, W, sh)`` approximates ``num * 2^sh / den`` for an
unsigned ``den`` of ``W`` bits with ``1 <= den < 2^W``::

    k = number of leading zeros of den in W bits
    m = den << k                                (W bits, top bit set)
    t = m[W-2 : W-8]                            (7 bits)
    r = floor(2^17 / (2 * t + 257))             (256..510)
    q = num * r
    e = k - W - 8 + sh
    result = q << e if e >= 0 else q >>> (-e)

The 128-entry table ``r`` is generated by ``model/gen_roms.py`` into
``rtl/atr_recip_rom.sv``. Its error lies between -0.56% and +0.39%.

Normalization
-------------

::

    PW  = max(PWR_I + PWR_Q, 1)                  (24-bit unsigned)
    EAZ = sat16(recip_scale(AZ, PW, 24, 12))
    EEL = sat16(recip_scale(EL, PW, 24, 12))

The errors carry 12 fraction bits.

C/N0 estimate and weight
------------------------

The signal lies on ``I`` once the loop is locked, so ``Q`` holds half of the
noise::

    SIG = PWR_I - PWR_Q if PWR_I > PWR_Q else 0   (23-bit unsigned)
    NOI = max(2 * PWR_Q, 1)                       (24-bit unsigned)
    SNR = recip_scale(SIG, NOI, 24, 4)            (SNR in 1/16 units)
    WGT = min(SNR, 4095) if LOCKED else 0         (12-bit unsigned)

From release 1.1, and in ATR-12, a channel whose ``MERGE_MASK`` bit is set
gets ``WGT = 0`` as well, locked or not. The selection unit takes the mask
once per merged error (``interface.rst``, Merge mask).

Merged error
------------

Over all channels of the period::

    SA = sum(WGT * EAZ)                           (32-bit)
    SE = sum(WGT * EEL)                           (32-bit)
    SW = sum(WGT)                                 (16-bit unsigned)

With ``WGT`` at most 4095 and the errors at least -32768, ``SW`` stays within
``4095 * CHANNELS`` and ``SA`` and ``SE`` within ``4095 * 32768 * CHANNELS``
in magnitude. That is 32,760 and 1,073,479,680 at 8 carriers, 49,140 and
1,610,219,520 in ATR-12, so no sum wraps in either product.

If ``SW`` is zero, the merged error is ``err_az = 0``, ``err_el = 0`` and
``err_quality = 0``. Otherwise::

    err_az      = sat16(recip_scale(SA, SW, 16, 0))
    err_el      = sat16(recip_scale(SE, SW, 16, 0))
    err_quality = min(SW >> 4, 255)

``err_valid`` pulses for one cycle with each merged error, once per period.
The lock flags of the period are also stored in the ``LOCK_STATUS`` register.

Latency
=======

Sample port to mixer
--------------------

Every channel sees a pair and its markers exactly 4 cycles after the port.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 1
     - R1, port register and sample counter
     - top, west edge
   * - 2
     - R2, one bank per partition
     - top band, above the partition's sample pins
   * - 3
     - R3, partition input register
     - partition, north edge
   * - 4
     - R4, mixer operand register
     - channel

End of period to merged error
-----------------------------

Counted from the clock edge that takes the period's last pair at the port
(R1) to the cycle in which ``err_valid`` is high. The limit is 80 cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - 8 carriers
     - ATR-12
   * - port register to mixer operand register (edges 1 to 4)
     - 3
     - 3
     - 3
   * - mixer, integrators, combs, correlator, hold registers (edges 4 to 12)
     - 8
     - 8
     - 8
   * - table reads (overlap the row above)
     - 0
     - 0
     - 0
   * - ``res_valid``, result fetch, interpolation, rotation, normalization,
       weighting, sums, final reciprocal multiply and output register
     - ``2 * CHANNELS + 13``
     - 29
     - 37
   * - total
     - ``2 * CHANNELS + 24``
     - 40
     - 48

At five channels per partition, the largest value the plan accepts, the total
would be 64 cycles.

The testbench prints the worst latency of a run as ``FIGURE
merge_latency_cycles``. The run ``workload`` measured 40 cycles at 8
carriers. ATR-12's bench measures its figure in the same run, against the 48
cycles derived here.

Pipeline timing
===============

Edges are counted from the port register R1 (edge 1) for the pair that
carries ``dump``.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 3
     - R3 takes the pair in the partition
   * - 4
     - R4 takes the sum operand and the phasor; the NCO steps; ``SNAP`` and the
       ``FREQ`` shadow load; ``pos_freq`` loads and ``pos_valid`` is high in the
       next cycle
   * - 5, 6
     - mixer output of the sum port, then of the difference port
   * - 6, 7
     - integrators of the sum port, then of the difference port
   * - 7, 8
     - combs (on ``dec`` pairs)
   * - 8 to 11
     - correlator products ``tpi``, ``tpq``, ``tci``, ``tcq``
   * - 9 to 12
     - hold registers ``PWR_I`` and ``LOCKED``, ``PWR_Q``, ``CORR_I``, ``CORR_Q``;
       ``res_valid`` is high in the cycle after edge 12

The back end registers ``pos_valid`` and ``res_valid``, and needs a
partition's ``res_valid`` at least 6 cycles after its ``pos_valid`` (the
partitions give 8). With ``pos_valid`` high in cycle ``v``,
the table pin registers load at edges ``v + 2`` (index) and ``v + 3``
(index + 1) and the hold registers at ``v + 5`` and ``v + 6``. A table access
requested by the register file in cycle ``v - 1`` or earlier is performed
before these reads; one requested later waits at most two cycles. The
sequence of channels starts once every partition has pulsed ``res_valid``,
``res_chan`` rests at 0 between periods, and a partition presents in every
cycle the hold registers of the channel that ``res_chan`` named in the cycle
before. A core reset during a sequence drops that period's merged error.

The carrier loop takes the integral step of ``dec`` pair ``n`` when pair
``n + 6`` enters R4 and the correction step at pair ``n + 7``, so pair ``n + 8``
is the first to use it. Up to four loop updates can be pending at ``R = 2``,
so they wait in a four-entry queue.

Notes on the arithmetic
=======================

- The mixer's ``>>> 11`` rounds towards minus infinity, which puts -0.5 LSB on
  every mixed rail. It appears in ``z`` as ``-0.5 * R^3 / 2^CIC_SHIFT`` and is
  kept in the model.
- After a change of ``R`` the first three decimated samples are not valid CIC
  outputs, so the first period after the change has no meaning. Its results
  are still exactly defined.
- ``LOCK_MIN`` is compared with the signed ``ZSI``, so the reset value 0x7FFF
  never locks.
- ``res_chan`` at or above ``CHANNELS_PER_PART`` returns zeros.
- Every gated register bank with an asynchronous clear has its clock gate
  opened while the clear is asserted, so that a simulation from any start
  state applies the clear at the next edge. The channel state banks are
  therefore clocked while ``RUN`` is 0.

Clocks and modes
================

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
     - output of the clock gate ``u_axi_cg``
     - 12.902 ns, rising with every other ``clk`` edge
     - not defined, the gate is open

There is one clock root. ``axi_clk`` is ``clk`` gated by a registered copy of
``axi_phase``, so its edges are ``clk`` edges and the AXI port is timed as an
ordinary synchronous port of ``axi_clk``. Paths between the two domains are
timed as paths between related clocks. No clock is asynchronous, and the only
synchronizers in the design are the two reset synchronizers.

In ``shift``, ``scan_mode`` and ``scan_en`` are high, every clock gate is open
through its test enable, and every reset distribution point passes its reset
port straight through.

Resets
======

Each reset port has a two-flop synchronizer on ``clk`` that times both edges
of the reset, followed by two more register stages:

- the synchronizer's output is the domain's reset request;
- two edges later the domain's registers are reset.

The request lets the AXI front end stop taking transfers, and answer the ones
it holds, before the logic behind it is reset. The partitions take a
registered copy of the core reset request and retime it once more, so their
registers enter and leave the reset at the same edges as the top's. No
result, snapshot or register answer from before the reset then reaches the
back end or the register file after it. Registers that drive SRAM pins have
no reset (address, data, mask) or a synchronous clear (enables).

Registers with a reset use the cell's asynchronous clear, driven by these
synchronous signals. Recovery and removal at the clear pins are timed like
data paths. Paths through a clear pin to a register's output are not timed,
and no result depends on them. The core and AXI resets switch only at a
reset of their domain. Each partition's run reset, which holds the channel
state at zero while ``CTRL.RUN`` is 0, is a registered copy of ``samp_run``
and also switches in normal operation. The result strobe ``res_valid`` and
the hold registers' clock gates are on the local reset and take the channel
state, so they also take the partition's R3 copy of ``samp_run``. At a
``RUN`` clear that copy falls at the edge that asserts the run reset, so the
clear stops them in that cycle, wherever in it the clear lands. In a core
reset the run reset leads the local reset by one edge, and the local reset
then clears both, at the edge that resets the back end. The other registers
that take the cleared state are loaded again before their values are used.

Timing budgets
==============

Setup is timed at the slow corner (1.08 V, 125 C) with maximum RC, hold at the
slow and fast corners with minimum RC, with 5% on-chip variation on cells and
nets, and an uncertainty of 0.2 ns for setup and 0.05 ns for hold. Port
budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``samp_*``, ``axi_phase``
     - ``clk``
     - 2.6 ns input delay
   * - ``err_*``
     - ``clk``
     - 2.9 ns output delay
   * - ``axi_*``
     - ``axi_clk``
     - 6.4 ns input and output delay
   * - ``scan_*``
     - ``clk``
     - 25% of the period each way

Every top port ends at, or starts from, a register, so the budgets leave
3.3 ns or more inside the block. Known long paths are the SRAM read (5.1 to
5.3 ns from ``A_CLK`` to ``A_DOUT`` at the slow corner, captured next to the
macro with no logic ahead), the 32-bit NCO and integrator additions, the R1 to
R2 hop to the farthest partition (about 2.8 mm) and the result bus from the
partitions to the back end.

Floorplan
=========

The floorplan is generated by ``flow/scripts/floorplan.py`` from the
synthesized netlists, and every figure below follows from it.

- Partition outline: the synthesized cell area without buffers, with every
  flop swapped for its scan twin, plus 6% for the clock tree and hold repair,
  at 68% of the core. At two channels per partition this is 362,816 um2 of
  cells in a core of 771 x 692 um, and an outline of 788 x 707 um. The
  height is chosen so that four partitions under the north strip give the die
  its 2.2:1 aspect ratio.
- The four partitions sit in a row along the south edge in R0, ``u_part0`` at
  the west, 30 um from the die edges, with 40 um channels between them
  (limit 50 um).
- The north strip holds the 70 um band (R1 at its west end, one R2 bank above
  each partition's sample pins, result capture, register bus), the SRAM block
  in the west, the column of table hold registers beside it, then the
  interpolator, selection and weighting, the AXI front end and the register
  file, ending at the keep-out.
- The SRAM block keeps four rows, rows 1 and 2 facing channel A and rows 3 and
  4 facing channel B, with as many columns as the table count needs (two for
  8 tables). Rows 1 and 3 are mirrored (MX) so that every macro's pin edge
  faces its channel; no macro is rotated. Channels A and B are 91 um wide
  (at least 80 um), with 60 um between columns and to the west edge, because
  every route between the two channels goes round the macros.
- Each table's capture register and its clock gate are held in a 20 um strip
  along the macro's pin edge, so the read data reach a register within a few
  microns.
- Keep-out: a square of side H/3 (509 um) at the northeast corner, a hard
  placement blockage with routing blockages on Metal1 to Metal5.
- The die is 3333 x 1527 um (5.09 mm2, 2.18:1), under the 7 mm2 outline.

These are the figures of the 8-carrier product. ATR-12's floorplan comes from
the same generator on its own netlists, with the settings of
``products/atr12.mk``:

- The partition outline allows 8.7% over the scan netlist for the tree and
  repair, the growth that the released partition showed, in place of 6%
  (design review, case 25). 507,978 um2 of scan cells give 552,172 um2 of
  final cells, a core of 812,292 um2 at 68% and an outline of 927.36 x
  907.20 um (841,301 um2).
- The 12 SRAMs stand in four rows of three. Each SRAM channel leaves the block
  at its east edge into a hold column of its own, level with the two rows
  that face it, 120 um east of the block (case 23). Each table's address and
  enable registers sit in its capture strip, beside the pins that they drive.
- Channel A is 115 um high and channel B 105 um, the gaps between SRAM columns
  are 90 um, the band is 100 um and the block is 10 um from the north edge.
  The block's east edge lies on a boundary of the global route's 7.2 um
  gcells.
- The die is 3890.88 x 1777.44 um (6.916 mm2, 2.19:1).

The partition's height and the block's rows are chosen together, since the
generator sizes the partition so that the die is 2.2:1 around the partitions
and the strip that the block sets. Both arrangements were sized:

.. list-table::
   :header-rows: 1

   * - SRAM block
     - tables on channels A and B
     - strip
     - die
   * - four rows of three (chosen)
     - 6 and 6
     - 835 um
     - 6.90 mm2
   * - three rows of four
     - 8 and 4
     - 706 um
     - 6.27 mm2

At the 1.x sizes of channels and band the two dies were 6.65 and 6.05 mm2.
We chose four rows because three put eight tables' read data through
channel A's exit, where at 8 carriers a single exit for eight tables was the
top's only overflow, and the first global route of the 12-table top
overflowed at both exits with six tables on each. The wider channels and band
came from the global routes of the 12-table top, recorded with the usage at
each exit in ``runs/atr12.rst``. A global route of the three-row top with
the same channel, band and stack settings later ended 1,222 tracks over on
1,165 gcell edges, against one track on one edge for four rows.

Pins: the samples on the west edge; the merged error, AXI4-Lite, clock, resets
and ``axi_phase`` on the north edge; scan on the south edge, each partition's
chains under it. A partition has every functional pin on its north edge, its
sample pins between 12% and 30% of the edge from the west corner, and its scan
pins on the south edge.

Power grid
==========

Signals use Metal1 to Metal4 in a partition and Metal1 to Metal5 at the top.
TopMetal1 and TopMetal2 carry power, and Metal5 also carries power over the
top's SRAMs. A partition brings its supplies up to TopMetal1 pins that run its
full height; the top's TopMetal1 and TopMetal2 mesh reaches them from
TopMetal2, and its TopMetal2 straps are the block's supply pins. Metal4
straps run under every TopMetal1 stripe and tie all Metal1 rails together,
and the Via4 and TopVia1 stacks sit only between reserved Metal5 tracks. The
static IR-drop limit is shared out as 1.0% in a partition and 2.0% at the top.

A stack's 0.62 um Metal5 pad takes the three free tracks between two reserved
ones over the strap's 2.2 um width. With a stack every 3.36 um along each
strap, as at 8 carriers, horizontal Metal5 loses half its free tracks at
every TopMetal1 stripe, one every 37.8 um. ATR-12's top carries six tables'
read data along each SRAM channel, and its global route ended one track over
capacity at two stripes over the third SRAM column. Its top places a stack
every 6.72 um (``SUPPLY_STACK_STEP`` in ``products/atr12.mk``), which leaves
a quarter of the free tracks to the pads. The top's own cells draw about
11 mW, so the 9,804 stacks that remain carry far more than they need. The
flow's estimate of the top's static drop is 0.086%, and sign-off reads
0.115%, as before the change.

Manufacturability rules
=======================

The SoC's yield rules tighten the kit's rules and are applied by the flow's
scripts at every level.

.. list-table::
   :header-rows: 1

   * - rule
     - implementation
   * - Clock nets from the clock port to the last buffer ahead of the leaf
       clusters use only the two highest signal layers of their level, at
       twice the default spacing.
     - A non-default rule with double spacing on the trunk nets, routed on
       Metal3 and Metal4 in a partition and on Metal4 and Metal5 at the top.
       The trunks are routed first and held while the other nets are routed
       around blockages of the plain spacing beside every trunk shape. Tree
       cells keep out from under supply straps on the lower trunk layer, so
       that their via stacks reach it within pin access. Leaf nets are routed
       normally.
   * - Every cell with five or more signal pins keeps one empty site on each
       side.
     - Placement padding of one site each side on every such master, set
       before every legalization. Padded sites hold only fill without
       transistors.
   * - One Metal5 track in four, evenly spaced, stays empty for the SoC's own
       routing.
     - Routing blockages on every fourth Metal5 track over the whole level,
       wide enough to keep a minimum spacing to a minimum-width wire on the
       track. Power on Metal5 (straps over the SRAMs) and the Via4 and TopVia1
       stacks use only the room between reserved tracks.

Pin access is exempt from the trunk layer rule, and is defined once from
the cells' pin geometry. The pins of the standard cells are Metal1 shapes, so
a trunk net reaches each of them by a via stack from Metal1 up to the lower
trunk layer. Each landing pad of that stack must meet the minimum area of
Metal2 to Metal4 (0.144 um\ :sup:`2`), which at the minimum width of 0.20 um
makes it 0.72 um long, and the next via of the stack may sit at the far end
of the pad. With the pad's half width of 0.145 um beyond the last via, a
stack whose first via lies on the pin stays within 0.87 um of the pin's box.
A shape of a trunk net is therefore pin access when it lies entirely within
1.0 um of the bounding box of one of the net's pins (cell pins, partition pins
and ports). Pin access on a trunk layer is still held to the double spacing,
because the exemption covers the layers only.

A Metal5 clock trunk at the top may use only the middle one of the three free
tracks between two reserved tracks. With the SoC's wire on the reserved track
this keeps twice the default spacing. The project's rule check counts every
reserved track as occupied by a minimum-width wire when it checks the trunk
spacing, and reports every rule's violations on each level's routed database,
ECOs included.

Scan and clock gating
=====================

Full scan with chains of at most 1,000 flops, each partition's chains kept
inside it. Flops are swapped to scan flops after the floorplan and stitched by
location after a first global placement. The chain counts come from the
synthesized flop counts with about 10% margin, so that a chain holds about
909 flops at synthesis. They do not follow ``CHANNELS_PER_PART`` by formula,
so each product's file in ``products/`` sets them with the parameter. The
default product's values must match ``atr_pkg``, and ATR-12's copy of the
package is written with its own.

.. list-table::
   :header-rows: 1

   * - figure
     - 8 carriers
     - ATR-12
   * - flops in a partition
     - 2,679
     - 3,908 at synthesis
   * - chains in a partition (``SCAN_CHAINS_PART``)
     - 3
     - 5
   * - flops at the top, partitions excluded
     - 2,438
     - 2,920 at synthesis
   * - chains at the top (``SCAN_CHAINS_TOP``)
     - 3
     - 4
   * - scan ports each way (``4 * SCAN_CHAINS_PART + SCAN_CHAINS_TOP``)
     - 15
     - 24

Three chains would give ATR-12's partition about 1,300 flops a chain, over the
limit (design review, case 24).

Register banks with an enable are clocked through ``atr_clkgate``
(``sg13g2_slgcp_1``), whose test enable is ``scan_en``.
