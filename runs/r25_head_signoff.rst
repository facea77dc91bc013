=======================================================================
Run 32: the chip's whole run and both shift variants on run 31's layout
=======================================================================

1 What ran
==========

Run 32 signs off run 31's layout (release 1.2's RTL with diodes at the
SRAMs' pins, commit ``e392436``'s flow) at both levels, on run 31's build,
with no new layout: every flow, view and chip file is the one that run 31
wrote and that the core's whole run of run 31 passed. Every step ran on 15
cores and 47 GB, with 48 GB of swap as a guard, from main at ``1c22b20``
(the sign-off configurations are those of ``e392436``).

* The record runs, as ``make signoff-record`` runs them (``signoff run
  signoff/NAME.toml --record --only
  bench,size,placement,constrained,sdc,exceptions,slack,power,routing``):
  the chip (52 s, the block counted at the 45.22 mW of the core's passing
  run), the core (30 minutes, beside the chip's whole run) and the core's
  shift variant (28 minutes). The core's two ran with ``--out`` outside
  ``build/signoff``, so that the chip's ``levels`` check, running beside
  them, read only the core's whole run. They wrote run 31's figures to
  ``runs/signoff.csv`` in place of release 1.2's.
* ``make signoff-chip SIGNOFF_ARGS=--release``, 14:32 to 15:39 (66
  minutes).
* ``make scan-sim`` beside it, 15:30 to 16:34: zero delay, slow-corner and
  fast-corner SDF, and capture.
* The own checks that read the chip's whole run, with the rest of them
  (``make own-checks``), once the chip's run had passed.
* ``make signoff-core-shift SIGNOFF_ARGS=--release`` from 15:51, then the
  chip's shift variant's record run, then ``make signoff-chip-shift
  SIGNOFF_ARGS=--release``, so that the chip counts the block at the
  core's shift power.
* ``signoff run signoff/iboc_core.toml --only antenna`` on release 1.2's
  layout (run 31's rebuild of ``b1a69d9``, in a clone of that commit), to
  try the ``tool:`` row of ``signoff/pending`` again.

2 Results
=========

The chip's whole run::

    PASS  power        5 of 5 items passed, 2037 s
            note: each iboc_core counts with the 45.22 mW of its own run
    PASS  lvs          25 of 25 items passed, 2112 s
    PASS  ir           2 of 2 items passed, 2123 s
    PASS  gatesim      24 of 24 items passed, 2134 s
    PASS  mutants      2 of 2 items passed, 2389 s
    PASS  drc          3 of 3 items passed, 3983 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_chip: 31 passed; not applicable: frozen, rebuilt, faults

``levels`` read ``build/signoff/iboc_core/report.json`` (run 31's core
run, SIGNOFF PASS on the same GDS). ``mutants`` 100% (30 of 30, control
90%, 18 of 20). Worst slacks by the core's views, from the run's timing
items:

======== ======== ========== ==========
Mode     Corner   Setup      Hold
======== ======== ========== ==========
func     slow     +2.838 ns  +1.909 ns
func     fast     +6.884 ns  +0.717 ns
shift    slow     +3.258 ns  +2.064 ns
shift    fast     +3.476 ns  +0.777 ns
capture  slow     +4.692 ns  +2.064 ns
capture  fast     +7.775 ns  +0.777 ns
======== ======== ========== ==========

Power 55.34 mW in func; static drop 0.073% (0.881 mV) on VDD and 0.058%
(0.699 mV) on VSS.

The own checks::

    PASS check-reset         XCHECK PASS: 2138 samples, no unknown control output
    PASS check-utilization   UTILIZATION PASS: 52.39%, target 53.0% +- 1.5
    PASS check-insertion     INSERTION PASS: fe_clk insertion 1.314 ns, limit 3.5 ns
    PASS check-hold-buffers  HOLD BUFFERS PASS: 4.42% of cell area, limit 10.0%
    PASS check-flat-timing   FLAT PASS: worst setup 0.074 ns, worst hold 0.055 ns
    PASS check-scan-enable   SCAN_EN PASS: window 3.25 to 5.75 ns, worst setup 0.191 ns, worst hold 0.437 ns
    FAIL check-detours       count_detours: FAIL: 118 nets over the bound, 0 allowed

The scan simulation: ``SCAN SHIFT PASS`` at zero delay, with slow-corner
SDF and with fast-corner SDF (8 chains of 660 to 708 flops), and ``SCAN
CAPTURE PASS: slow and fast capture the same state`` (5,451 flops, 767
unknown at every corner, 0 differ).

The core's shift variant whole (``make signoff-core-shift
SIGNOFF_ARGS=--release``, 15:51 to 17:03, 72 minutes)::

    PASS  power        6 of 6 items passed, 1822 s
    PASS  lvs          13 of 13 items passed, 2877 s
    PASS  gatesim      24 of 24 items passed, 3430 s
    PASS  mutants      2 of 2 items passed, 4072 s
    PASS  ir           2 of 2 items passed, 4243 s
    PASS  drc          3 of 3 items passed, 4302 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_core_shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

25.06 mW in shift (activity from 51,526 to 102,726 ns of the fill
workload); static drop 0.040% (0.477 mV) on VDD and 0.032% (0.389 mV) on
VSS. Its timing items equal the core's run's.

The chip's shift variant whole (``make signoff-chip-shift
SIGNOFF_ARGS=--release``, 17:04 to 18:11, 67 minutes), after its record
run (the block counted at 25.06 mW)::

    PASS  power        6 of 6 items passed, 1581 s
            note: each iboc_core counts with the 25.06 mW of its own run
    PASS  lvs          25 of 25 items passed, 2084 s
    PASS  ir           2 of 2 items passed, 2112 s
    PASS  mutants      2 of 2 items passed, 2341 s
    PASS  drc          3 of 3 items passed, 4048 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_chip_shift: 31 passed; not applicable: frozen, rebuilt, faults

``levels`` read ``build/signoff/iboc_core_shift/report.json``. 26.65 mW in
shift; static drop 0.041% (0.488 mV) on VDD and 0.032% (0.387 mV) on VSS.

The ``tool:`` row tried again: ``signoff``'s ``antenna`` check passes
release 1.2's core (1 of 1 items, 60 s), whose net into
``u_eq.u_eq_bank_2``'s SRAM ``check-antenna-strict`` fails at 254.3. The
row stays.

3 Not run
=========

* A clean ``make signoff`` from an empty build of the head: run 31's layout
  has its ECO's second round run by hand with the stage's command (run 31's
  record), and run 32 ran the sign-off steps one by one on that build.
* ``make handoff``.
