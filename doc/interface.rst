=====================
Arucas-ATR interfaces
=====================

This note specifies what is seen at the ports and registers of ``atr_top`` and
``atr_part``. The arithmetic behind the results is in ``plan.rst``.

Products
========

The note holds for both products, the 8-carrier block of releases 1.x and
ATR-12 (``plan.rst``, Products). Where a figure follows the parameter it is
written in ``CHANNELS``, which is ``4 * CHANNELS_PER_PART``, and each
product's value is given with it. These are the widths and values of the ports
and registers:

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - 8 carriers
     - ATR-12
   * - channels ``c``, tables ``t``
     - 0 to ``CHANNELS - 1``
     - 0 to 7
     - 0 to 11
   * - ``scan_in``, ``scan_out`` of the top
     - ``SCAN_CHAINS`` bits each
     - 15
     - 24
   * - their bits for partition ``p``, for the top's own chains
     - see Top ports
     - ``[3p + 2 : 3p]``, ``[14:12]``
     - ``[5p + 4 : 5p]``, ``[23:20]``
   * - ``scan_in``, ``scan_out`` of a partition
     - ``SCAN_CHAINS_PART`` bits each
     - 3
     - 5
   * - ``pos_freq``
     - ``16 * CHANNELS_PER_PART`` bits
     - 32
     - 48
   * - ``res_chan`` values that name a channel
     - 0 to ``CHANNELS_PER_PART - 1``
     - 0 and 1
     - 0 to 2
   * - ``LOCK_STATUS`` and ``MERGE_MASK``, field and reserved bits
     - ``[CHANNELS - 1 : 0]``, the rest reserved
     - ``[7:0]``, ``[31:8]``
     - ``[11:0]``, ``[31:12]``
   * - ``CONFIG`` value
     - ``CHANNELS_PER_PART`` in ``[15:8]``, ``CHANNELS`` in ``[7:0]``
     - 0x0000_0208
     - 0x0000_030C

The scan chain counts do not follow the parameter by formula. Each product's
file sets them (``plan.rst``, Scan and clock gating).

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock, budget
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - 155 MHz
     - north
     - core clock, the only clock root
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - asynchronous
     - north
     - AXI4-Lite reset, active low
   * - ``axi_phase``
     - in
     - 1
     - ``clk``, 2.6 ns in
     - north
     - high in the ``clk`` cycle two cycles before each AXI clock edge
   * - ``samp_data``
     - in
     - 48
     - ``clk``, 2.6 ns in
     - west
     - sample pair, see ``plan.rst``
   * - ``samp_valid``
     - in
     - 1
     - ``clk``, 2.6 ns in
     - west
     - ``samp_data`` holds a pair; never high in two adjacent cycles
   * - ``err_az``, ``err_el``
     - out
     - 16 each
     - ``clk``, 2.9 ns out
     - north
     - merged azimuth and elevation error, 12 fraction bits
   * - ``err_quality``
     - out
     - 8
     - ``clk``, 2.9 ns out
     - north
     - merged quality
   * - ``err_valid``
     - out
     - 1
     - ``clk``, 2.9 ns out
     - north
     - one-cycle pulse per integration period
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 16 each
     - ``axi_clk``, 6.4 ns in
     - north
     - byte address; bits [1:0] are ignored
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - in
     - 1 each
     - ``axi_clk``, 6.4 ns in
     - north
     - AXI4-Lite handshakes
   * - ``axi_wdata``
     - in
     - 32
     - ``axi_clk``, 6.4 ns in
     - north
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``axi_clk``, 6.4 ns in
     - north
     - byte strobes
   * - ``axi_awprot``, ``axi_arprot``
     - in
     - 3 each
     - ``axi_clk``, 6.4 ns in
     - north
     - accepted and ignored
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - out
     - 1 each
     - ``axi_clk``, 6.4 ns out
     - north
     - AXI4-Lite handshakes
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2 each
     - ``axi_clk``, 6.4 ns out
     - north
     - OKAY (0), SLVERR (2) or DECERR (3)
   * - ``axi_rdata``
     - out
     - 32
     - ``axi_clk``, 6.4 ns out
     - north
     - read data
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - ``clk`` in shift
     - south
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` each
     - ``clk`` in shift
     - south
     - scan chains; ``scan_out`` is low in the RTL, the chains are stitched in
       the layout

``err_az``, ``err_el`` and ``err_quality`` are registered. They change only in
the cycle in which ``err_valid`` is high, hold their values until the next
pulse, and are 0 after a core reset.

``SCAN_CHAINS`` is ``4 * SCAN_CHAINS_PART + SCAN_CHAINS_TOP`` from ``atr_pkg``.
Bits ``[p * SCAN_CHAINS_PART +: SCAN_CHAINS_PART]`` belong to partition ``p``
and the highest ``SCAN_CHAINS_TOP`` bits to the top.

Clocks
------

``axi_clk`` is ``clk`` gated by ``u_axi_cg``. Its enable is ``axi_phase``
registered once on ``clk``, so with ``axi_phase`` high in the cycle that starts
at ``clk`` edge ``2m - 2``, ``axi_clk`` has a rising edge at ``clk`` edge ``2m``.
Every AXI input is sampled and every AXI output launched at ``axi_clk`` edges
only. If ``axi_phase`` stays high, ``axi_clk`` runs at 155 MHz and the front
end takes every beat that the master holds for two ``clk`` cycles twice. If
``axi_phase`` stays low, the AXI port is stopped. ``axi_phase`` may follow any
pattern. The AXI paths are timed for AXI edges at least two ``clk`` cycles
apart. While ``rst_n`` is low, and for four ``clk`` edges after it rises,
``axi_phase`` must give an AXI edge at least every second ``clk`` cycle,
because the front end sees the reset and answers accepted transfers only at
``axi_clk`` edges.

In scan mode every clock gate, ``u_axi_cg`` included, is open.

Partition ports
===============

All functional pins are on the north edge, scan pins on the south edge. Every
pin is on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - registered copy of the top's core reset request, retimed once more
       inside, so that the partition resets at the same edges as the top
   * - ``samp_data``
     - in
     - 48
     - sample pair from the partition's R2 bank
   * - ``samp_valid``, ``samp_dec``, ``samp_dump``
     - in
     - 1 each
     - pair valid and its markers
   * - ``samp_run``
     - in
     - 1
     - ``CTRL.RUN`` in step with the samples; while low every channel's state
       is held at zero and its ``FREQ`` shadow follows ``FREQ``
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle register request
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - ``[7:4]`` channel in the partition, ``[3:0]`` register word (0 ``FREQ``,
       1 ``CTRL``, 2 ``LOCK_MIN``, 3 ``STATUS``)
   * - ``cfg_wdata``
     - in
     - 32
     - write data; a write changes every byte of the register
   * - ``cfg_rdata``, ``cfg_rvalid``
     - out
     - 32, 1
     - read data, valid for one cycle exactly 2 cycles after the read's
       ``cfg_valid``; writes have no response
   * - ``pos_freq``
     - out
     - ``16 * CHANNELS_PER_PART``
     - each channel's ``SNAP``, channel ``k`` at ``[16k +: 16]``
   * - ``pos_valid``
     - out
     - 1
     - one-cycle pulse when ``pos_freq`` has taken the period's snapshots
   * - ``res_valid``
     - out
     - 1
     - one-cycle pulse when every channel's hold registers have been loaded
   * - ``res_chan``
     - in
     - 3
     - channel whose hold registers are wanted; a value of
       ``CHANNELS_PER_PART`` or more returns zeros
   * - ``res_corr_i``, ``res_corr_q``
     - out
     - 25 each
     - ``CORR_I``, ``CORR_Q`` of the channel that ``res_chan`` named one cycle
       earlier
   * - ``res_pwr_i``, ``res_pwr_q``
     - out
     - 23 each
     - ``PWR_I``, ``PWR_Q``, likewise
   * - ``res_locked``
     - out
     - 1
     - ``LOCKED``, likewise
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS_PART`` each
     - the partition's chains

The hold registers and ``pos_freq`` stay unchanged from their load until the
next period's load, which is at least 48 cycles later.

Register map
============

The AXI4-Lite address space is 16 bits of bytes. Every register is 32 bits.
Registers honour ``axi_wstrb`` byte by byte. Writes to read-only registers
and to reserved bits are ignored and answered OKAY. Reserved bits read 0.

Global registers
----------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x41545231
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - ``[0] RUN``: 1 runs the sample counters and channels
   * - 0x0008
     - ``DEC_RATIO``
     - RW
     - 7
     - ``[5:0]``: ``R - 1``; a value of 0 acts as ``R = 2``. At ``R = 2``
       the loop gains must be about an eighth of those used at larger ``R``
       to keep the loop stable
   * - 0x000C
     - ``INT_PERIOD``
     - RW
     - 31
     - ``[7:0]``: ``P - 1``
   * - 0x0010
     - ``LOCK_STATUS``
     - RO
     - 0
     - ``[CHANNELS - 1 : 0]``: bit ``c`` is ``LOCKED`` of channel ``c`` in
       the last merged period
   * - 0x0014
     - ``PERIOD_COUNT``
     - RO
     - 0
     - ``[15:0]``: merged errors emitted since the core reset, wrapping
   * - 0x0018
     - ``CONFIG``
     - RO
     - see fields
     - ``[7:0]`` channels (``4 * CHANNELS_PER_PART``), ``[15:8]``
       ``CHANNELS_PER_PART``
   * - 0x001C
     - ``MERGE_MASK``
     - RW
     - 0
     - release 1.1 and ATR-12 only. ``[CHANNELS - 1 : 0]``: bit ``c`` at 1
       leaves channel ``c`` out of the merged error

``DEC_RATIO``, ``INT_PERIOD`` and each channel's ``FREQ`` act through shadow
registers that load after every ``dump`` pair and continuously while ``RUN``
is 0. A write in mid-period therefore takes effect with the next period.
``CTRL`` of a channel and ``LOCK_MIN`` act at once; change them only while
``RUN`` is 0, since the pair at which a write in mid-run takes effect is not
specified.

Channel registers
-----------------

Channel ``c`` (0 to ``CHANNELS - 1``) has its registers at
``0x1000 + 0x40 * c``. Its partition is ``c / CHANNELS_PER_PART`` and its place
in the partition ``c mod CHANNELS_PER_PART``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``FREQ``
     - RW
     - 0
     - NCO base frequency, cycles per pair times 2^32
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - ``[3:0] CIC_SHIFT``, ``[12:8] KP_SHIFT``, ``[20:16] KI_SHIFT``,
       ``[24] LOOP_EN``
   * - 0x08
     - ``LOCK_MIN``
     - RW
     - 0x7FFF
     - ``[14:0]``: ``ZSI`` must exceed this to count as locked
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - ``[0] locked`` and ``[7:4] lcnt`` after the latest ``dec`` pair that
       the channel has processed

Table window
------------

Table ``t`` word ``w`` is at ``0x8000 + 0x400 * t + 4 * w``, so the table
number is in address bits ``[14:10]`` and the word in ``[9:2]``. A table word
holds ``I`` in ``[31:16]`` and ``Q`` in ``[15:0]``. Byte strobes reach the SRAM
as its bit mask, so a partial write changes only the strobed bytes. The SRAM
contents are undefined after power-up and are not changed by either reset.

Decode errors
-------------

DECERR answers, with read data 0 and no effect, a channel offset from 0x10 to
0x3F of every channel and the ranges below.

.. list-table::
   :header-rows: 1

   * - window
     - rule
     - 8 carriers
     - ATR-12
   * - global registers
     - above the last register
     - 0x001C to 0x0FFF, from 0x0020 in release 1.1
     - 0x0020 to 0x0FFF
   * - channel registers
     - 0x1000 + 0x40 * ``CHANNELS`` to 0x7FFF
     - 0x1200 to 0x7FFF
     - 0x1300 to 0x7FFF
   * - tables
     - 0x8000 + 0x400 * ``CHANNELS`` to 0xFFFF
     - 0xA000 to 0xFFFF
     - 0xB000 to 0xFFFF

AXI4-Lite behaviour
===================

The front end holds at most one transfer at a time. Below, A is the ``axi_clk``
edge at which a transfer is accepted.

- A write is accepted when ``axi_awvalid`` and ``axi_wvalid`` are both high:
  ``axi_awready`` and ``axi_wready`` are high together for one ``axi_clk``
  cycle. Address and data are never accepted apart.
- A read is accepted with ``axi_arready`` for one ``axi_clk`` cycle.
- When a write and a read are both waiting at the same edge, the write is
  accepted first. The read is accepted after the write's response has been
  taken.
- ``axi_bvalid`` and ``axi_rvalid`` stay high until ``axi_bready`` or
  ``axi_rready``.
- A read that follows a write to the same address returns the written value;
  two transfers never overlap, so their order is the order of acceptance.
- The ready outputs come from registers. A ready rises at the first AXI edge
  that samples the valids high while the front end holds no transfer or
  response, and the transfer is accepted at the next AXI edge. After a
  response handshake at edge H, the next transfer is accepted two AXI edges
  after H at the earliest. ``axi_awready`` and ``axi_wready`` are one
  register.
- A ``CTRL.RUN`` write acts on the pairs taken from edge A + 2 on.

Response times
--------------

Times are counted in ``clk`` cycles from edge A. The register file finishes
the transfer ``d`` cycles after A, and ``axi_bvalid`` or ``axi_rvalid`` rises
at the first ``axi_clk`` edge after edge A + ``d``. At the normal phase, with
``axi_clk`` at every other ``clk`` edge, that is ``2 * floor(d / 2) + 2``
cycles after A. With ``axi_phase`` held high it is ``d + 1`` cycles, and while
the AXI clock is stopped the response waits for its next edge.

.. list-table::
   :header-rows: 1

   * - target
     - access
     - ``d``
     - response at the normal phase, cycles (AXI edges)
   * - global register, any decode error
     - write, read
     - 1
     - 2 (1)
   * - channel ``FREQ``, ``CTRL`` or ``LOCK_MIN``, all four strobes set
     - write
     - 1
     - 2 (1)
   * - channel ``FREQ``, ``CTRL`` or ``LOCK_MIN``, any strobe low
     - write
     - 4
     - 6 (3)
   * - channel ``STATUS``
     - write
     - 1
     - 2 (1)
   * - any channel register
     - read
     - 4
     - 6 (3)
   * - table word
     - write
     - 5
     - 6 (3)
   * - table word
     - read
     - 7
     - 8 (4)
   * - table word, accepted at edge L + 2
     - write, read
     - 7, 9
     - 8, 10 (4, 5)
   * - table word, accepted at edge L + 3
     - write, read
     - 6, 8
     - 8, 10 (4, 5)

L is the edge that takes a period's last pair while ``RUN`` is 1, at which the
back end's table reads are timed (see the shared resources below). The times
hold for every transfer that no reset meets. A transfer cut by a core reset is
answered with SLVERR at its time in the table or earlier, and one cut by an AXI
reset is not answered.

A read returns a global register as it stands after edge A, a channel register
as it stands after edge A + 2, and a table word as the SRAM holds it at edge
A + 4 (later by the wait above).

Channel register writes
-----------------------

A write to ``FREQ``, ``CTRL`` or ``LOCK_MIN`` of a channel with all four
strobes set is passed to the partition as one register bus write in the cycle
after edge A + 1, and the register holds the new value from edge A + 2.

With any strobe low, all four included, the register file first reads the
register over the partition's bus (``cfg_rvalid`` from edge A + 3), puts the
strobed bytes of ``axi_wdata`` into the old value and writes the whole word
back in the cycle after edge A + 4. The register holds the merged value from
edge A + 5. Bytes whose strobe is low keep their value, reserved bits stay 0,
and a write with no strobe set leaves the register as it was. Nothing else
changes the register between its read and its write. Both kinds are answered
OKAY.

A write to ``STATUS`` is never passed to the partition, whatever its strobes.

Shared resources
================

Tables: back end and AXI
------------------------

The back end reads each table on two consecutive cycles per period and keeps
both words in the table's hold registers. Its SRAM reads are at edges L + 6
(the snapshot's index) and L + 7 (the next word), and it holds every table in
the cycles after edges L + 4 and L + 5, in which no AXI access can start. An
AXI access accepted at edge A reaches the SRAM at edge A + 4 when it need not
wait.

- An access accepted at edge L + 2 waits 2 cycles and one accepted at L + 3
  waits 1 cycle, so both reach the SRAM at edge L + 8. Every other access
  waits for nothing. No access is lost or refused. When a ``RUN`` clear drops
  the merged error, the wait of an access accepted at L + 2 or L + 3 is free,
  from none to those waits.
- A table write accepted at or before edge L + 1 is in the SRAM before the back
  end's reads and is seen by that period's interpolation. One accepted at
  L + 2 or later is seen from the next period on.
- An AXI read returns every earlier accepted write. The back end's reads never
  disturb an AXI transfer's data, and AXI reads never change the hold
  registers.

Registers
---------

- A write that clears ``CTRL.RUN``, accepted from edge L - 1 to edge L + 6,
  drops the merged error of the period that ended at L. ``err_valid`` does
  not pulse for it, and ``LOCK_STATUS`` and ``PERIOD_COUNT`` keep their
  values. One accepted at L + 7 or later leaves that merged error to complete
  as usual at edge E = L + 2 * ``CHANNELS`` + 24, which is L + 40 at 8
  carriers and L + 48 in ATR-12. One accepted at L - 2 or earlier stops the
  counting before the pair at L, so that period never ends.
- ``LOCK_STATUS`` changes at the edge that raises ``err_valid`` and
  ``PERIOD_COUNT`` at the next edge. A read accepted at the edge that raises
  ``err_valid`` therefore returns the new flags and the old count, and one
  accepted later returns both new.
- A ``STATUS`` read accepted at edge A returns the state after every ``dec``
  pair that the port register took at or before edge A - 5, and after no
  later one.
- A channel register write or read and the partition's answer to ``res_chan``
  use separate ports and never delay each other. ``FREQ``, ``CTRL`` and
  ``LOCK_MIN`` act on the channel, never on the hold registers that the back
  end is reading.

Configuration writes against the period boundary
------------------------------------------------

``DEC_RATIO`` and ``INT_PERIOD`` load their shadows at edge L + 1 and every
channel's ``FREQ`` at edge L + 3. A write acts from the next period when the
register has its new value before the load edge, that is when the write is
accepted at or before the edge below. A write accepted later acts from the
period after.

.. list-table::
   :header-rows: 1

   * - register
     - accepted at or before
   * - ``DEC_RATIO``, ``INT_PERIOD``
     - L - 1
   * - ``FREQ``, all four strobes set
     - L
   * - ``FREQ``, any strobe low
     - L - 3

A write answered by ``axi_bvalid`` before edge L therefore always acts from the
next period.

Merge mask (release 1.1)
------------------------

A channel whose ``MERGE_MASK`` bit is 1 gets a weight of zero in ``SA``,
``SE`` and ``SW``, whether it is locked or not, exactly as an unlocked channel
does. Its loop keeps tracking, and ``LOCK_STATUS`` still reports its lock.
With every locked channel masked, ``SW`` is 0, so ``err_valid`` still pulses
with zero errors and a quality of 0.

The selection unit copies ``MERGE_MASK`` at edge L + 14, where it clears its
sums for the merged error of the period that ended at L. That merged error
follows at edge E. A mask write accepted at or before edge L + 12 acts on
it. A write accepted at L + 13 or later acts from the next period's merged
error on. Each merged error therefore uses one mask for all its channels.
A merged error that a ``RUN`` clear drops takes no copy of the mask, so a
write that it would have seen acts on the next merged error that is formed. A
core reset clears the mask, and an AXI reset alone leaves it as it is.

In the 8-carrier product the ECO of release 1.1 adds the mask. ATR-12 has it
built in, 12 bits wide, with the same behaviour. Its bits 8 to 11 are written
with ``axi_wstrb[1]``.

Resets
======

Both reset ports are asynchronous. Each passes through its own synchronizer
clocked by ``clk``, so that the assertion and the release of every internal
reset happen at ``clk`` edges. Each synchronizer gives a request, two edges
after the port changes, and the domain's reset, two edges after the request.

Core reset (``rst_n``)
----------------------

- From the request on, the AXI front end accepts no new transfer: at its next
  ``axi_clk`` edge it drops ``axi_awready``, ``axi_wready`` and ``axi_arready``,
  and keeps them low while the request or the core reset lasts. A transfer
  accepted at or before that edge, and not yet answered, is answered with
  SLVERR and read data 0.
- Then the core reset returns every core register, the partitions' included,
  to its reset value: ``CTRL.RUN`` clears, so the channels stop and samples are
  dropped and not counted. Sample pairs that arrive while the core is in reset
  are dropped. The partitions enter and leave the reset at the same edges as
  the top.
- A core reset drops every merged error that has not been emitted when the
  top's domain reset asserts.
- Table contents are kept. A table write answered with SLVERR has been done
  completely or not at all. A channel register write answered with SLVERR
  leaves the register at its reset value.
- After the release, the front end accepts transfers again at the first
  ``axi_clk`` edge at which neither the request nor the core reset is
  asserted.

AXI reset (``rst_axi_n``)
-------------------------

- From the request on, the front end passes no new transfer to the core; two
  edges later every AXI register clears (``axi_bvalid``, ``axi_rvalid`` and the
  ready outputs go low). A transfer accepted at or after the edge that asserts
  the request is not passed to the core and is not answered.
- Configuration, tables and the channels are untouched. A transfer that the
  core has already started is completed in the core; its response is lost.
- After the release, a ready rises again at the first ``axi_clk`` edge at
  which neither the request nor the AXI reset is asserted and the register
  file has finished any transfer that it had started, one ``clk`` cycle after
  that transfer's time in the table, that is at an ``axi_clk`` edge after
  edge A + ``d`` + 1.

When both resets meet, a transfer cut by the core reset may be answered with
SLVERR before the AXI registers clear, or not at all.

Accesses after a reset
----------------------

A transfer presented in the first ``axi_clk`` cycle after a reset ends is
accepted at that edge if the rules above allow it, or at a later edge;
it is never answered with data or a response from before the reset.

Scan mode
---------

With ``scan_mode`` high, every reset distribution point (both synchronizers,
the top's copy of the core reset and each partition's local stage) passes its
reset port straight through, so no reset follows shift data.
