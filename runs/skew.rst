===================================
Block skew with the SRAM clock pins
===================================

The specification's skew target of 0.8 ns across the block covers every
clock sink, and the eight table SRAMs' clock pins are sinks. Release 1.0
clocked each SRAM straight off the net that feeds its capture register's
clock gate, so that the read gained time. Counted with those pins, the
block's spread was over the limit. The runs below were made on the flow of
release 1.0 with each change in turn, on the same netlists and floorplans.

The check
=========

``checks/skew.tcl`` now counts the SRAM clock pins in the block's spread and
fails when it is over 0.8 ns, or when no SRAM clock pin is found. On the
rebuild of release 1.0 (run K0) it failed as it must::

    PASS sram: 8 clock pins, insertion 2.530 to 2.717 ns, skew 0.187 ns
    PASS top: 2456 clock pins, insertion 2.988 to 3.430 ns, skew 0.441 ns
    FAIL block: 13180 clock pins with the SRAMs, skew 0.899 ns,
         earliest u_backend.u_tables.g_table[3].u_table.u_sram/A_CLK,
         latest u_samp.gen_r2[3].r2_data_q[26]$_DFF_P_/CLK
    SKEW FAIL

Its second bad input, ``tests/cases/check_skew/sram_buffers_bypassed.tcl``,
takes the delay of the new SRAM clock buffers away, which gives back the
layout of release 1.0. ``make -f checks/checks.mk check-skew-negative`` then
reads ``FAIL block: ... skew 0.906 ns`` on the final layout.

Cause and fix
=============

The latest sinks are the R2 bank above P3, at the far east end of the
sample band (3.43 ns). The earliest are the SRAMs (2.53 ns), about 0.35 ns
ahead of the registers around them. Moving the east R2 bank earlier would
mean a tree of the project's own for the band. Delaying the SRAMs costs only read
slack, of which the slow corner had 0.8 ns or more, so that side was taken.

``flow/scripts/sram_taps.tcl`` keeps the SRAMs on the capture gates' nets
and puts ``sg13g2_buf_1`` cells between that net and each ``A_CLK``, placed
at the pin. One buffer (K1) gave 0.779 ns, 21 ps inside the limit. Two (K2)
gave 0.679 ns. The nets that now feed a buffer are trunks by the plan's
definition and get the trunk rule like every other, and the rule check stays
at zero.

K2 moved the hold repair of the top, and flat timing then failed one path at
the fast corner in functional mode::

    scan_in[14] -> scan_in_buffer_14 -> u_backend.u_seq.pwr_i[2]/SCD
    slack -0.018 ns (flat), +0.328 ns (the top's own session)

The input delay counts from the mean clock arrival. In the top's own session
that mean is taken over the top's registers (1.176 ns at the fast corner).
Flat, it is taken over the partitions' registers as well (1.058 ns), and the
partitions' real clock load delays the top's tree, so the capture clock came
0.08 ns later. The layout's constraints now repair the clocked inputs against
a minimum delay 0.2 ns earlier, in functional mode
(``constraints/atr_top_layout.sdc``, K3) and in the shift-mode repair
(``constraints/atr_top_shift_layout.sdc``, K4), where the reset port into the
core synchronizer had come down to +0.006 ns. Sign-off reads the mode files
without these margins.

Results
=======

Figures from ``checks/skew.tcl``, ``checks/flat.tcl`` and a report of every
SRAM's paths on the linked layout, at the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SRAM clock arrival
     - block spread
     - SRAM read setup
     - SRAM input hold, fast
     - flat hold, fast (func, shift)
   * - K0
     - release 1.0
     - 2.530 to 2.717 ns
     - 0.899 ns (fail)
     - +0.805 to +0.986 ns
     - +0.152 to +0.271 ns
     - +0.080, +0.080 ns (``make signoff`` at ``b52ba0d``)
   * - K1
     - one buffer a pin
     - 2.649 to 2.847 ns
     - 0.779 ns
     - not recorded
     - not recorded
     - not run
   * - K2
     - two buffers a pin
     - 2.759 to 2.937 ns
     - 0.679 ns
     - +0.588 to +0.754 ns
     - +0.156 to +0.285 ns
     - -0.018 (fail), +0.006 ns
   * - K3
     - and input hold 0.2 ns early, functional repair
     - 2.755 to 2.945 ns
     - 0.680 ns
     - not recorded
     - not recorded
     - +0.080, +0.006 ns
   * - K4
     - and the same in the shift-mode repair
     - 2.755 to 2.954 ns
     - 0.683 ns
     - +0.590 to +0.754 ns
     - +0.136 to +0.275 ns
     - +0.080, +0.080 ns

On K2 the sign-off command's timing groups passed on the top (``slack``,
``clocks``, ``electrical``, ``routing``, ``antenna``), with setup +0.456 ns
and hold +0.151 ns. K4 is the layout of release 1.0.1. Its whole sign-off is
in ``signoff.rst``. The rule check reported zero violations of each rule on
K2, K3 and K4. Hold into the SRAMs' inputs is timed by the sign-off command at
every corner, so the table above is a view of the same numbers per SRAM, not
a further check.
