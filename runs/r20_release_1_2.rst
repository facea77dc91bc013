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

5 The layout run
================

Release 1.2 is a new layout of the whole core: the changes touch five
units and add 13 flops, and a functional ECO in the manner of release 1.1
would have rebuilt release 1.0's layout first and then edited cones in
``u_sb_tx``, ``u_ofs_tx``, ``u_rst``, ``u_fe_rx`` and ``u_cr``. The flow
and its settings are release 1.0's.

``make final FLOW_CORES=8`` ran in the working clone with an empty build
folder on a machine of the usual kind (15 cores, 47 GB, 24 GB of swap),
from ``944c2de``'s flow inputs. The first start, on ``4cbdf88``, was stopped
at global placement when the crossings check, run on the placed core with
a copy of the configuration that names its database, refused the gate
ahead of the new synchronizer (section 2). The stage times:

============================================ ==============================
Step                                         Time
============================================ ==============================
synth                                        147 s
floorplan                                    24 s
global placement, scan stitching             520 s
placement                                    238 s
clock tree                                   554 s
global route (no overflow)                   584 s
detailed route (0 markers)                   2,340 s
ECO, first round                             1,068 s (49 cells added, 5 resized)
ECO, second round                            2,158 s (3 cells added; decap)
final                                        822 s
fill                                         671 s
============================================ ==============================

The stages ran beside bench and mutant runs on the same machine, which
explains part of the difference from run 27 (81 minutes to GDS there).

The ECO's second round stopped twice in ``repair_design`` with
``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'_179122_/Y' and net '_089366_' ... found route to 1 pins, expected 2``.
Clearing the stored guides at the round's start did not help, nor did
destroying the net's wires and running the pass again. The pass stops
before it changes anything, and the first round ended with no pin over its
slew, capacitance or fanout limit, so ``flow/scripts/eco.tcl`` now leaves
such a pass out and logs it. The round was then run by hand with the
stage's own command and the committed script, and its stage key written
as the stage writes it, so that the first round's result (unchanged by
the script's edit) was kept. A clean ``make`` runs both rounds.

The second round's own summary, on its extraction and the flow's merged
SDC::

    eco: figure                                 before      after
    eco: slow setup WNS ns                       0.234      0.234
    eco: slow hold WNS ns                        0.060      0.096
    eco: slow max_slew pins                          0          0
    eco: fast setup WNS ns                       2.108      2.107
    eco: fast hold WNS ns                       -1.071     -1.071
    eco: fast hold failing                          10         10
    eco: router markers                              -          0
    eco: antenna nets                                -          0
    eco: decap cells kept                            -     215047

The fast hold misses are the soft-bit outputs, which the merged SDC times
with both corners loaded (``flow/scripts/post_cts.tcl`` gives them fixed
delay chains); sign-off times each corner alone.

6 Sign-off
==========

``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record`` started at 18:17 on
``12716d9`` with the flow's stages up to date. The views took 10 minutes
and the chip's flow on them 4 minutes (``doc/iboc_chip.png`` is its
picture). The chip's die is 3,502 um square, 4 um more than release 1.0's,
since the block measures 2,717.3 x 2,721.6 um. The core's shift power and
IR (SIGNOFF PARTIAL) passed: 25.27 mW and 0.042% (0.50 mV).

The core's whole run passed every check that finished, in this order
(seconds from its start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  crossings    17 of 17 items passed, 326 s
    PASS  bench        18 of 18 items passed, 357 s
    PASS  electrical   28 of 28 items passed, 1577 s
    PASS  slack        51 of 51 items passed, 1688 s
    PASS  power        5 of 5 items passed, 3370 s
    PASS  lvs          13 of 13 items passed, 4684 s
    PASS  ir           2 of 2 items passed, 4911 s
    PASS  gatesim      24 of 24 items passed, 4931 s
    PASS  routing      5 of 5 items passed, 5830 s
    PASS  rtl          6 of 6 items passed, 6224 s
    PASS  mutants      2 of 2 items passed, 7097 s

with size, structure, antenna, coverage, placement, grid, parasitics,
corners, constrained, clocks, exceptions, sdc and macros passing too, and
frozen and rebuilt not applicable. ``drc`` ran the kit's extra rules as
well, since the run had no ``--release`` (a release run reads the main and
density decks only). Two of the extra decks had run 75 and 30 minutes on
one core each when the run was stopped at 20:54, so ``drc``, ``levels``,
``goals``, ``faults`` and ``record`` have no result and the run no verdict.
The routing check's per-tile runs listed 17 to 21 spacing markers in two
tiles, which its second pass over each tile cleared (its violation list is
empty).

The worst slacks from the run's timing reports:

======== ======== ========== ==========
Mode     Corner   Setup      Hold
======== ======== ========== ==========
func     slow     +0.234 ns  +0.096 ns
func     fast     +5.551 ns  +0.049 ns
shift    slow     +1.582 ns  +0.328 ns
shift    fast     +2.249 ns  +0.071 ns
capture  slow     +1.781 ns  +0.341 ns
capture  fast     +5.688 ns  +0.071 ns
======== ======== ========== ==========

The static drop in func is 1.44 mV (0.12%), from the run's own IR report.

7 Not run
=========

* ``drc`` and the project checks of the core's whole run (above).
* The chip's whole run and its shift power and IR, the scan simulation and
  the own checks (``check-detours`` among them), which follow the core's
  run in ``make signoff``.
* Both shift variants whole, and ``make handoff``.
* A clean ``make signoff`` with ``--release``, which marks the release.
