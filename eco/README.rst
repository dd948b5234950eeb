============================
Patches of the frozen design
============================

The files in ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` stay as
release 1.0.1 has them. Every change to them since is a patch here. Each
product's file (``products/*.mk``) lists the patches of its copy, which make
applies in order with ``patch -p1`` to a copy of the repository under
``build/src`` (8 carriers) or ``build/atr12/src`` (ATR-12). Both products
are laid out from their copies.

.. list-table::
   :header-rows: 1

   * - patch
     - contents
   * - ``merge_mask_rtl.patch``
     - ``MERGE_MASK`` at 0x001C and the selection unit's use of it (release 1.1)
   * - ``core_reset_rtl.patch``
     - the partitions' copy of the core reset taken from the request, so that
       they enter and leave the reset at the same edges as the top
   * - ``run_clear_rtl.patch``
     - the partition's R3 copy of ``samp_run`` on the result strobe and on
       the hold registers' clock gates
   * - ``merge_mask_model.patch``
     - the model and case generator with the mask, their self-checks, and the
       generated case ``tests/cases/merge_mask``
   * - ``merge_mask_tb.patch``
     - the testbench with the mask
   * - ``core_reset_tb.patch``
     - core reset pulses of one edge at each offset from a period's end, in
       the ``resets`` run
   * - ``part_bench_tb.patch``
     - a bench of the partition alone (``tb/atr_part_tb.sv``), which sign-off
       runs beside the top's bench at the partition level

The case comes with the model patch, so the patched testbench needs no
generator run of its own. In the copy, ``python3 model/gen_cases.py``
rewrites every case unchanged apart from ``merge_mask``.

Merge mask
==========

The register file gets ``merge_mask_q`` at offset 0x001C, so the decode-error
range now starts at 0x0020. The selection unit gets ``mask_q``, a copy of the
mask taken when its sums clear and shifted with the channels, and a masked
channel has its ``signal_q`` forced to zero as an unlocked channel does. Both
new registers have the core reset.

Releases 1.1 to 2.0.1 added the mask to the 8-carrier top as an ECO on the
routed database of release 1.0.1 (``flow/eco/``, ``signoff/atr_top_eco.toml``,
``runs/eco.rst``). From release 3.0 on, the 8-carrier top is laid out again
from its patched copy, as ATR-12's is, and the ECO's scripts are no longer
part of the build or of CI. They run at commit ``bef0173`` (release 2.0.1).

Core reset and run clear
========================

The top's domain reset is two edges after the request. The partitions' copy
used to be taken from the domain reset and retimed once more inside, so the
partitions entered and left the reset two edges after the back end. A result
strobe raised just before the partitions' reset then reached a back end that
had already left its own, and a merged error came out after the reset.
Taking the copy from the request puts the partitions' local reset on the
edges of the top's domain reset.

Inside the partition the run reset clears the channel state through the
flops' clear pins, and paths through a clear pin are not timed. ``res_valid``
and the hold registers' clock gates are on the local reset and take that
state, so they also take the R3 copy of ``samp_run``, which falls at the edge
that asserts the run reset. In the RTL this changes no cycle: the run reset
has already cleared ``dump_pipe`` at that edge.

Testbench runs
==============

Sign-off takes twelve runs at most, so the patched testbench keeps the
release's twelve runs, and the new checks go into existing runs:

.. list-table::
   :header-rows: 1

   * - plusargs
     - checks added by the patches
   * - ``+test=unlocked``
     - after a core reset, a run of the ``merge_mask`` case with every channel
       masked, stopped by a ``RUN`` clear at L + 2 of period 1. The case's own
       mask is written after the clear, at or before L + 12, so the dropped
       merged error would have seen it, and the next run's first merged error
       must use it. Then the case from pair 1, with that mask on its first
       merged error: writes accepted at L + 11 and L + 12 (on the period that
       ended at L) and at L + 13 and L + 14 (from the next period), locked and
       unlocked channels masked together, the unlocked channels alone in
       mid-run, every channel (reserved bits set too) and every locked
       channel masked (``err_valid`` with zero errors and quality 0, while
       ``LOCK_STATUS`` still reports the locks), the mask cleared in mid-run;
       then the mask kept by an AXI reset and cleared by a core reset
   * - ``+test=resets``
     - after the release's checks, one run an offset: R = 8, P = 4, pairs
       every two cycles, and a ``rst_n`` pulse that only edge L + k samples
       low, for k from 0 to E - L + 4. The merged error must be missing when
       the top's domain reset asserts at or before E, and come at E
       otherwise; no ``err_valid`` may follow the reset, ``CTRL`` reads 0
       after it and ``PERIOD_COUNT`` 0 at L + 80. Without
       ``core_reset_rtl.patch`` the run fails at L + 7 in both products
   * - ``+test=regs``
     - reset value, all ones and a pattern read back with the reserved bits
       at 0, partial writes, and decode errors from 0x0020 on, where the
       release expected one at 0x001C

The other nine runs are those of the release: ``workload``, ``band_edges``,
``muted_sum``, ``midperiod``, ``saturation``, ``weak_locked``, ``fast_loop``,
``gaps +seed=1`` and ``tables``. ``+test=merge_mask`` runs the mask case
alone. Against the RTL without ``merge_mask_rtl.patch``, ``unlocked``,
``regs`` and ``merge_mask`` fail (DECERR at 0x001C, and merged errors that ignore the mask) and the other
runs pass. Moving any of the six mask writes at the boundary into the other
period fails that period's merged error.
