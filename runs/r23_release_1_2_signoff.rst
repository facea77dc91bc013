=======================================================================
Run 30: make signoff of release 1.2, and the core's shift variant whole
=======================================================================

1 What ran
==========

Run 30 signs off run 29's layout (release 1.2, RTL of ``f6c9950``) at both
levels, on run 29's build in the working clone, with no new layout. Every
step ran on 15 cores and 47 GB, with 48 GB of swap as a guard.

* The chip's record run, as ``make signoff-record`` runs it (``signoff run
  signoff/iboc_chip.toml --record --only
  bench,size,placement,constrained,sdc,exceptions,slack,power,routing``),
  after the core's passing run of run 29: 9 checks pass in about two
  minutes, the block counted at the 45.21 mW of that run. It wrote the chip's 18
  figures to ``runs/signoff.csv`` (commit ``9e04bf2``).
* ``make signoff SIGNOFF_ARGS=--release`` at ``9e04bf2``, from 04:18. Every
  flow and chip stage was up to date by its key; the views and the chip's
  netlist were written again, since their make rules follow file dates
  and the checkout was new, and the chip's stage keys, which hash the
  views, came out unchanged. It ran the core's whole run beside the
  core's shift power and IR, then the chip's whole run beside the scan
  simulation and the chip's shift power and IR, then the own checks.
* The core's shift variant whole with ``--record`` (``make
  signoff-core-shift SIGNOFF_ARGS=--record``), from 06:53 beside the
  chip's whole run, to be followed by the chip's shift power and IR again,
  so that the chip counts the block at the core's shift power. It was
  stopped unfinished (section 2).
* CI (``bash .ci/run`` in a clean clone of ``9e04bf2`` with an empty
  ``HOME``) passed in 2,122 s beside the core's run: ``ci rc=0``.

2 Results
=========

``make signoff`` ran from 04:18 to 09:14 (4 h 56 min) and ended with
status 2, because ``check-detours`` fails, as it is listed to. Its steps:

============================================ ============ ================
Step                                         Time         Result
============================================ ============ ================
core whole, ``-j 6 --release``, beside the   150 min      SIGNOFF PASS, 30
core's shift power and IR (42 min)                        checks
chip whole, ``-j 6 --release``, beside the   140 min      SIGNOFF PASS, 31
scan simulation (98 min), the chip's shift                checks
power and IR (2 min) and, from 06:53, the
core's whole shift run
own checks                                   5 min        6 pass, 1 fails
============================================ ============ ================

The chip's run took over twice as long as in run 27 (62 minutes), since
the core's whole shift run beside it held up to 20 GB: the machine then
used up to 27 GB of swap, and the chip's ``drc`` (main and density decks,
as at a release) ended at 8,422 s. ``/usr/bin/time`` gives 38.7 GB as the
largest resident set of one process.

The core's run gave every figure of run 29's release run again: ``record``
20 of 20, func setup +0.194 ns (slow) and hold +0.061 ns (fast), 45.21 mW
and 0.112% (1.35 mV) of static drop in func. The chip's run::

    PASS  crossings    8 of 8 items passed, 13 s
    PASS  slack        36 of 36 items passed, 192 s
    PASS  power        5 of 5 items passed, 943 s
    PASS  gatesim      24 of 24 items passed, 3536 s
    PASS  ir           2 of 2 items passed, 4506 s
    PASS  lvs          25 of 25 items passed, 4697 s
    PASS  mutants      2 of 2 items passed, 5212 s
    PASS  drc          3 of 3 items passed, 8422 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_chip: 31 passed; not applicable: frozen, rebuilt, faults

``levels`` read ``build/signoff/iboc_core/report.json`` (PASS), and the
power check counted the block at that run's 45.21 mW: 55.33 mW in all, of
which the pads draw 10.12 mW. The worst slacks of both runs, from their
timing items (the chip's by the core's Liberty views):

======== ======== ========== ========== ========== ==========
Mode     Corner   Core setup Core hold  Chip setup Chip hold
======== ======== ========== ========== ========== ==========
func     slow     +0.194 ns  +0.173 ns  +2.840 ns  +1.912 ns
func     fast     +5.561 ns  +0.061 ns  +6.888 ns  +0.720 ns
shift    slow     +1.551 ns  +0.319 ns  +3.233 ns  +2.097 ns
shift    fast     +2.246 ns  +0.082 ns  +3.452 ns  +0.802 ns
capture  slow     +1.646 ns  +0.319 ns  +4.654 ns  +2.097 ns
capture  fast     +5.681 ns  +0.082 ns  +7.749 ns  +0.802 ns
======== ======== ========== ========== ========== ==========

The chip's static drop in func is 0.073% on VDD (0.881 mV) and 0.058% on
VSS, at the core's centre. The chip's mutants are 96.7% caught (control
90.0%), survivors 31, 96 and 107, as in CI.

The partial shift runs in ``make signoff``: the core at 25.10 mW, 0.031%
on VDD (0.367 mV) and 0.032% on VSS (0.384 mV); the chip at 46.81 mW and
0.073%, which counts the block at its func 45.21 mW, since the core's
latest whole run was its func run.

The scan simulation passed: shift at zero delay, with the slow and fast
SDF, and the capture window, where both corners capture the same state.
The own checks::

    PASS check-reset         XCHECK PASS: 2138 samples, no unknown control output
    PASS check-utilization   UTILIZATION PASS: 52.31%, target 53.0% +- 1.5
    PASS check-insertion     INSERTION PASS: fe_clk insertion 1.313 ns, limit 3.5 ns
    PASS check-hold-buffers  HOLD BUFFERS PASS: 4.51% of cell area, limit 10.0%
    PASS check-flat-timing   FLAT PASS: worst setup 0.194 ns, worst hold 0.061 ns
    PASS check-scan-enable   SCAN_EN PASS: window 3.25 to 5.75 ns, worst setup 0.166 ns, worst hold 0.491 ns
    FAIL check-detours       count_detours: FAIL: 115 nets over the bound, 0 allowed

Release 1.2 is marked by the local tag ``v1.2`` at ``9e04bf2``.

The core's whole shift run passed 28 checks, among them ``power`` and
``ir`` (the same figures as its partial run), ``lvs``, ``routing`` and
``gatesim``, by 09:30. Its ``drc``, which at a run without ``--release``
also reads the kit's extra rules (decks that had run up to 82 minutes
when stopped), and ``mutants`` had not ended when it was stopped at 09:31, so
that the work could land; it has no verdict and wrote no figures.

3 Not run
=========

* The shift variants whole: the core's to its end, then the chip's, whose
  power and IR count the block at the core's shift power. Each takes
  over an hour and a half here, and the chip's about an hour alone.
* ``make handoff``.
* ``make signoff`` from an empty build, which the 5.5-hour target is
  about; run 29's flow took 2 h 50 min to GDS beside other runs.
