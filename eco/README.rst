ECO changes
===========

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
