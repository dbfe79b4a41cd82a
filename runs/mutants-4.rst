mutants-4: the top's survivors after the isolation window change
================================================================

The top's draw was ``signoff run signoff/ccu.toml --only mutants -j 2`` on
the working tree of commit 610b5ce. That tree holds the change that gates
``cfg_req_valid`` with the synchronized isolation in ``ccu_regs`` and the
per-tracker lane select in ``slice_fill``, both not yet committed. The
bench was the committed one. Its sign-off build in run restore-d2 differs
only by the test name ``restore_window``, which fails at once there. The
draw took 1,428 s.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (26 of 30 needed)
     - Control (14 of 20 needed)
     - Set aside
   * - earlier top draw (``build/signoff/ccu.ci``)
     - 26 of 30 (87%), survivors 6, 9, 11, 15
     - 20 of 20
     - 12
   * - mutants-4
     - 27 of 30 (90%), survivors 6, 9, 11
     - 20 of 20 (91 hangs ``cache_cases``)
     - 12

Mutant 15 of the earlier draw inverted ``slice_reply`` in ``else if
(slice_reply)`` of the state machine in ``ccu_regs``. The L6 change (commit
3cbf55f) replaced that branch with ``reply_q``, so the mutant no longer
exists. Mutant 15 of this draw inverts a term of the ``reg_clk`` handshake
(line 101, in the logic of ``reg_error``), and ``resets`` (seed 3) catches
it.

No bench case was added. The three survivors are judged below by reasoning
that no proof has checked.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Effect at the ports
   * - 6
     - ``slice_mbist.v`` line 139, reset condition of ``bist_en_64`` in
       slice 5 inverted, so the enable stays 0 outside reset
     - The memory test never enables slice 5's two tag copies. Line valid
       bits are flip-flops that the test clears, so the stale tag words
       are never used. ``MBIST_STATUS`` bits 8 and 9 would differ only for
       a faulty tag copy, and the project's RAM models have no faults.
   * - 9
     - ``ccu_sram_128x64.v`` line 41, ``macro_en`` stuck at 1 in slice 1's
       home tag wrapper, so ``read_pending`` is set after every cycle that
       does not write
     - None. ``rdata`` also loads after idle cycles, with the unknown
       output of an idle macro. An operation issued in cycle c reads the
       macro in c + 1, ``rdata`` loads at the end of c + 2, and the home's
       lookup stage uses it in c + 3 only, since the tag pipeline has no
       stall. An extra load comes at the end of c + 3 at the earliest. The
       memory test compares at the same distance from its read.
   * - 11
     - ``ccu_iso.v`` line 86, bit 20 of slice 3's clamps held at 0, which
       is ``cfg_rsp_rdata[12]``
     - Reply bit 12 is 0 in ``SLICE_ID`` (the tracker count 8 sets bit 11)
       and in ``MBIST_CTRL``. In ``MBIST_STATUS`` it is the fail flag of the
       waiter macro, so it would differ only for a faulty waiter macro in
       slice 3.

Survivors 6 and 11 can change the ports, but only through a RAM fault, so
no bench case with fault-free models can catch them. Both are gaps in what
the memory test itself is checked for, like survivor 10 of mutants-3. A run
with a planted macro fault would catch them, and none was made here.
