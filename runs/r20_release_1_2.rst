=====================================================================
Run 28: release 1.2, soft-reset and retune mends on a new layout
=====================================================================

1 The faults
============

Release 1.1 (``744cefb``) broke four rules at RTL, at ``FFT_MULTS`` = 2 and
4 alike, with legal inputs and every clock at its rated period.

* The pin registers ``sb_data``, ``sb_valid`` and ``sb_last`` of
  ``iboc_sb_tx`` took ``core_rst_n`` as their asynchronous clear. A core
  soft reset raises ``u_regs.core_reset_q`` at any ``clk_core`` edge, so in
  one landing cycle of two the pins moved at an edge at which ``sb_clk``
  falls, one ``clk_core`` period before the board's sampling edge. That
  breaks the rule of specification 6.1 on which the soft-bit multicycle
  rests.
* ``data_q`` and ``valid_q`` of ``iboc_ofs_tx`` took ``fe_fifo_rst_n``,
  which both soft resets clear from ``clk_core`` flops, so a report cut by
  a soft reset moved ``ofs_*`` between ``fe_clk`` edges (11.2 ns before the
  next rising edge in the case found).
* ``job_done`` was set at the load edge after ``sb_last``, the board's
  capture edge, and ``core_rst_n`` cleared it. A soft reset that asserted
  just after that edge cleared it before ``u_regs`` counted it, so
  ``JOB_COUNT`` missed a job that the board had received whole.
* ``iboc_fe_rx`` forwarded only accepted headers to carrier recovery, which
  cleared a slot's outstanding report only at a header that it popped. A
  retune-flagged header of a disabled slot was refused, the mark stayed
  set, and the slot never reported again until a reset.

2 The mends
===========

* ``iboc_sb_tx``: the pin registers and ``job_done`` take the chip's
  register-file reset (``regs_rst_n``) as their only asynchronous clear.
  The core soft reset (``u_regs.core_reset_q``, input ``soft_reset``)
  clears the pins synchronously at the next load edge, at which ``sb_clk``
  rises. ``job_done`` is set with ``sb_last`` at the edge that launches it,
  so a launched ``sb_last`` is always counted and the board, which samples
  it one ``sb_clk`` period later, always receives it. The drain state stays
  on ``core_rst_n``.
* ``iboc_rst`` and ``iboc_ofs_tx``: a new synchronizer ``u_sync_fe_pin``
  gives the offset pins the chip reset alone in ``fe_clk``. The two soft
  pulses are joined in the ``clk_core`` register ``u_rst.soft_clear_n`` and
  pass through the synchronizer ``u_sync_fe_soft`` into a synchronous
  clear of ``data_q`` and ``valid_q``. The nibble counter stays on
  ``fe_fifo_rst_n``, so the pins fall at the first ``fe_clk`` edge that
  sees it cleared. A first draft fed the synchronizer from the gate that
  joins the pulses; signoff's crossings check refused it ("logic ahead of
  u_rst.u_sync_fe_soft.stage1 joins u_regs.core_reset_q, u_regs.fe_reset_q
  and can glitch"), hence the register.
* ``iboc_fe_rx`` and ``iboc_cr``: a refused header passes its slot and
  retune flag on (``refused_slot``, ``refused_retune``), and carrier
  recovery clears that slot's mark. The reference model's ``Chip.header``
  does the same, with a model test that fails on the old model
  (``test_refused_retune_ends_report``).

Release 1.1's SPI change, ``eco/rtl.patch`` and ``eco/tb.patch``, is now
part of ``rtl/`` and ``tb/``. The ECO's scripts, patches and sign-off
files stay in ``eco/`` and run at ``744cefb`` (``eco/README.md``).

The specification (sections 1.2, 2.2, 2.3, 2.4, 6.2, 6.4), the interface
description (1.1, 3, 3.1, 4) and the integration notes (3.2, 4.2) state
the rules, among them the retune rule and the edges at which a cut report
or job ends. Reading the RTL for those bounds found one more weakness,
listed in the README: a long run of accepted headers with no sample words
between them overruns the sample FIFO at 90 MHz (carrier recovery takes 4
``clk_core`` cycles a header, one arrives every 3.6), and a flagged header
lost there keeps the slot's mark until its next flagged header or a reset.

3 Bench cases, before and after
===============================

Four cases were added to the bench from the rules above. Each runs alone
(``make tb-run TB_ARGS=+case=NAME``), and sign-off runs all four after
``+case=cutoff`` (``+framing=all``), since its design check allows 12
bench runs. The soft-bit pin monitor that every case runs no longer
excuses a soft reset, and a new monitor holds ``ofs_*`` to the time step
of a rising ``fe_clk`` edge.

================= ========================================= ================================================
Case              Release 1.1's RTL                         Release 1.2's RTL
================= ========================================= ================================================
``softbitcut``    BENCH FAIL: "sb_data 00 sb_valid 0        BENCH PASS (38 pulses swept over a job's first
                  sb_last 0 changed at 101283.320 ns, not   byte, its middle and its ``sb_last``)
                  with a rising sb_clk edge"
``jobcount``      BENCH FAIL: "core soft reset aimed at     BENCH PASS
                  cycle 927 of the drain, 463 bytes taken,
                  8 whole jobs: read of 04 gives 0007,
                  expected 0008"
``offsetcut``     BENCH FAIL: "ofs_data 0 ofs_valid 0       BENCH PASS (both soft resets, every cut from 0
                  changed at 291059.200 ns, 11.129 ns       to 6 nibbles)
                  after the last rising fe_clk edge"
``retunerefused`` BENCH FAIL: "slot 100 gave no report in   BENCH PASS: "report after block 3 of 6 after the
                  the 6 blocks after it was enabled again"  slot was enabled again ... r = 734"
``resets``        BENCH FAIL (the stricter pin monitor)      BENCH PASS
================= ========================================= ================================================

The old RTL is release 1.1's, ``744cefb`` with ``eco/rtl.patch``; the new
is ``rtl/`` at the run's commit. The combined sign-off run ``+case=cutoff
+framing=all`` also fails on the old RTL, at its first framing case.
``make tb-all`` passes all 17 runs on the new RTL, and again at a
``clk_core`` period of 14.5 ns.

4 Mutants and proofs
====================

The draw of mutants follows the RTL, so the proofs of the survivors were
made again. ``signoff run --only mutants,coverage -j 4`` on the run's
commit:

========== ============= ============== =================================
Level      All mutants   Control        Survivors
========== ============= ============== =================================
iboc_core  96.7%         95.0%          26, 105
iboc_chip  96.7%         90.0%          31, 95, 106
========== ============= ============== =================================

``make prove-mutants`` proves each survivor to change no output (6 of 6
runs pass, from 1 s to 59 s each). Each control, run with
``FORMAL_RUNS`` set to the five controls, fails: ``control_scan_mux`` and
``control_first_stage_start`` by a failed assertion, the other three by a
failed induction step (UNKNOWN), which the target counts as a failure. Survivor 31 (bit 4 of ``product_3 - product_4`` stuck at 1
ahead of the rounding constant in ``iboc_eq``) is new to the list and also
survives on release 1.1's sources; it is proved by ``m31_step_round``.
Release 1.1's survivors 19 and 113 are no longer drawn or are now proved
by signoff itself, and release 1.1's 104 is 106. Coverage is 98.49% of
lines and 98.53% of branches on both levels.
