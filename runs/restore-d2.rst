restore-d2: the isolation window test
=====================================

The test ``restore_window`` checks the isolation window of
``doc/interface.rst`` on the register port and the crossbar. ``arr_iso``
rises 10 ps before a clk edge, and the test forces the first stage of
``u_array_status_sync`` and of the six ``g_iso_sync`` copies to either
outcome at that edge. For reads it also runs with torn clamps, where the
reply valid and the odd data bits (``0xAAAAAAAA``) stay open until just
after that edge and the other bits clamp at the rise. Forcing reaches
inside the design, which the sign-off bench must not do, so the test is
built only with ``CCU_TB_PROBE`` by
``tests/cases/restore_window_bad_regs.sh``.

Both runs used the working tree of commit 610b5ce, with the uncommitted
changes to ``rtl/top/ccu_regs.v`` (``cfg_req_valid`` gated by the
synchronized isolation) and ``rtl/slice/slice_fill.v`` (lane select per
tracker), and Verilator 5.046.

Sweep
-----

The rise of ``arr_iso`` moves over edges -3 to 7 of a slice access. Edge 0
decides on the request, edge 1 forwards it to the slice, edge 2 captures the
reply and edge 5 raises the acknowledge. Each position runs with the status
stage and the slice stages on time or late, for reads of ``SLICE_ID``, torn
reads and writes of 1 to ``MBIST_CTRL``. That makes 132 accesses, each
followed by a read of ``ARRAY_STATUS``, a park, a restore and a read back.
Twelve groups of sync adds then meet the rise on the crossbar.

.. code-block:: text

   reads, status stage on time, slice stages on time, edges -3 to 7: EEEEEEE.... (E is reg_error)
   reads with torn clamps, status stage late, slice stages late, edges -3 to 7: EEEEEE..... (E is reg_error)
   writes, status stage late, slice stages on time, edges -3 to 7: EEEEEE..... (E is reg_error)
   10 writes forwarded after the rise, 4 torn replies captured
   8 clk edges with a crossbar valid into the slices after the rise
   0 edges broke the isolation window

The run took 58 us of simulated time and 18.5 s, after a 2 minute build.
Every outcome met the rules, and each line not shown equals the shown line
with the same status stage. A
reply is used only when the first stage still read 0 at the edge after its
capture, so data comes from edge 4 of the access with the status stage on
time and from edge 3 with it late.

Bad inputs
----------

The script runs the same test on two patched copies of ``ccu_regs.v``. The
copy without the gate behaves as the committed RTL, where ``cfg_req_valid``
was the request register itself.

.. list-table::
   :header-rows: 1

   * - Case
     - Window breaks
     - Writes forwarded after the rise
     - Torn replies delivered
     - Verdict
   * - ``none``, the RTL as it stands
     - 0
     - 10
     - 0
     - BENCH PASS
   * - ``ungated``, no gate on ``cfg_req_valid``
     - 6
     - 14
     - 0
     - BENCH FAIL, as expected
   * - ``short_check``, reply used one cycle after its capture
     - 0
     - 10
     - 2
     - BENCH FAIL, as expected

.. code-block:: text

   ERROR 10821.8 ns: valid or ready into slices 100000 still 1 at clk edge 4 after arr_iso rose (cfg_req_valid 100000, ...)
   ERROR 31558.3 ns: read with torn clamps of slice 5 with arr_iso rising before edge 2 of the access (status stage late,
     slice stages on time) returned 08800800 without reg_error, expected 0cc50804 (torn reply delivered)

The ungated copy breaks the window only with the status stage late, so the
forcing is needed to see it. The short check also fails the reply rule in
four cases where the reply itself was clean, because the synchronizer could
not show that.

Sign-off bench
--------------

``signoff run signoff/ccu.toml --only design,bench -j 2`` passed design
(14 of 14, no place where the bench reaches inside the design) and all 12
bench runs, in 22.4 s of simulation. The signoff build leaves the probe
block out, and there ``+test=restore_window`` fails at once with a message
that names the define.

Not checked
-----------

The probe build has no make target and does not run in CI. With adds on the
crossbar as ``arr_iso`` rises, the first try without a park lost all six
adds, so each group is now parked and only the window is judged. Forcing a
stage picks an outcome but does not model a stage that settles late within
its cycle, and the torn clamps hold one fixed pattern for one edge.

Reply stage (later commit)
--------------------------

With a register per slice for the reply (``stage_valid_q``,
``stage_rdata_q`` in ``rtl/top/ccu_regs.v``, added for arr_iso's bound at
the top), the reply's capture edge is a cycle before ``reply_q``, and the
earlier bad copy ``short_check`` (``check_wait`` left at 0) checks long
enough: the bench passed it, which is right. ``short_check`` now ends the
access in the cycle in which ``reply_q`` shows the reply. On that RTL,
``tests/cases/restore_window_bad_regs.sh all`` printed ``PASS none``
(0 edges broke the isolation window), ``PASS ungated`` (6 edges) and
``PASS short_check`` (reads, torn or not, that used a reply captured before
the first stage showed ``arr_iso`` at 1). The bench (16 of 16), coverage,
``make rail-off-sim`` and ``make xcheck-sim`` passed on it too.

The sign-off run's mutants on commit 84fcbe3 (CI) left survivor 93:
``~isolated[src]`` stuck at 1 in the crossbar's new response ready
(``xbar_rsp_out_ready[src] = ready_q & ~isolated[src]``), which then falls a
cycle late, at the fourth edge. The sign-off bench cannot force the
synchronizers, so it does not see the window. The probe test now has that
mutant as a fourth bad copy, ``rsp_ready_ungated``: it failed with 72 edges
that broke the window (``xbar_rsp_out_ready`` 111111 at edge 4), and the
script printed ``PASS rsp_ready_ungated``. ``make restore-window`` runs all
four cases; it is not part of CI or of ``signoff``, so in the sign-off run
the mutant still survives.
