==============
Merge mask ECO
==============

Release 1.1 adds ``MERGE_MASK`` at 0x001C, which leaves chosen channels out of
the merged error (``doc/interface.rst``, "Merge mask (release 1.1)"). The
files in ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` stay as release
1.0.1 has them. The ECO's changes to them are patches, applied in this order
with ``patch -p1`` from the root of a copy of the repository:

.. list-table::
   :header-rows: 1

   * - patch
     - contents
   * - ``merge_mask_rtl.patch``
     - the register and the selection unit's use of it
   * - ``merge_mask_model.patch``
     - the model and case generator with the mask, their self-checks, and the
       generated case ``tests/cases/merge_mask``
   * - ``merge_mask_tb.patch``
     - the testbench with the mask

The case comes with the model patch, so the patched testbench needs no
generator run. In the copy, ``python3 model/gen_cases.py`` rewrites every case
unchanged apart from ``merge_mask``.

Register changes
================

``merge_mask_rtl.patch`` adds the ``MERGE_MASK`` register of release 1.1 to the
frozen RTL. It touches only ``rtl/`` and is applied with ``patch -p1`` to a
copy of the repository. The register file gets ``merge_mask_q`` at offset
0x001C, so the decode-error range now starts at 0x0020. The selection unit gets
``mask_q``, a copy of the mask taken when its sums clear and shifted with the
channels, and a masked channel has its ``signal_q`` forced to zero as an
unlocked channel does. Both new registers have the core reset and no clock
gate is added. The other registers whose next state changes are ``resp_q``
and the mask's bits of ``data_q`` in the register file, and ``signal_q`` in the
selection unit.

Testbench runs
==============

Sign-off takes twelve runs at most, so the patched testbench keeps the
release's twelve runs and the mask checks go into two of them. The ECO's
sign-off configuration lists these plusargs:

.. list-table::
   :header-rows: 1

   * - plusargs
     - mask checks in the run
   * - ``+test=workload``
     -
   * - ``+test=band_edges``
     -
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
   * - ``+test=muted_sum``
     -
   * - ``+test=midperiod``
     -
   * - ``+test=saturation``
     -
   * - ``+test=weak_locked``
     -
   * - ``+test=fast_loop``
     -
   * - ``+test=gaps +seed=1``
     -
   * - ``+test=tables``
     -
   * - ``+test=resets``
     -
   * - ``+test=regs``
     - reset value, all ones and a pattern read back with the reserved bits
       at 0, partial writes, and decode errors from 0x0020 on, where the
       release expected one at 0x001C

``+test=merge_mask`` runs the mask case alone. Against the unpatched RTL,
``unlocked``, ``regs`` and ``merge_mask`` fail (DECERR at 0x001C, and merged
errors that ignore the mask) and the other runs pass. Moving any of the six
mask writes at the boundary into the other period fails that period's merged
error.
