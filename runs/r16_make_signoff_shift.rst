=====================================================================
Run 25: one make signoff with both shift variants whole
=====================================================================

1 What ran
==========

Run 25 is ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--release`` in a clean
clone of ``a55c2ba`` with an empty build folder, on 15 cores and 47 GB, in
one invocation from 09:23 to 14:40 (316 minutes). It built every level
to GDS and ran ``signoff run --release`` at ``-j 6`` on the core alone,
then on the chip beside the scan simulation, then on the core's shift
variant and the chip's shift variant, each alone, and the own checks last.
``signoff`` compared each run's figures with ``runs/signoff.csv``; nothing
was written to it. Two gate-level simulations and some short OpenSTA
sessions ran beside the flow and the core's sign-off, which slowed both a
little against run 24.

Step times, from make's output and the files' times:

============================================ ==============================
Step                                         Time, threads
============================================ ==============================
synth                                        72 s, eight
floorplan                                    15 s
global placement                             264 s
placement                                    139 s
clock tree                                   280 s
global route                                 277 s (no overflow)
detailed route                               1,160 s
ECO (two rounds)                             1,743 s
final                                        482 s
fill                                         332 s
views and chip                               about 7 minutes
core sign-off, alone                         58 minutes at ``-j 6``
chip sign-off, beside the scan simulation    60 minutes at ``-j 6``
core shift variant, alone                    52 minutes at ``-j 6``
chip shift variant, alone                    59 minutes at ``-j 6``
own checks                                   about 2 minutes
whole make                                   316 minutes
============================================ ==============================

The final netlist, DEF and SDC are byte for byte those of run 24, and the
SPEF differs only in its date line. The three Liberty views equal those
that ``make chip`` rebuilt from run 24's build once ``merge_views.py``
sorted each pin's timing groups (``runs/r15_shift_variants.rst``,
section 3).

2 Results
=========

The core, 58 minutes (the last checks to end)::

    PASS  lvs          13 of 13 items passed, 2407 s
    PASS  mutants      2 of 2 items passed, 2917 s
    PASS  ir           2 of 2 items passed, 3144 s
    PASS  drc          3 of 3 items passed, 3501 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip, 60 minutes::

    PASS  lvs          25 of 25 items passed, 1846 s
    PASS  mutants      2 of 2 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 3596 s
            note: not counted: 857 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_chip: 31 passed; not applicable: frozen, rebuilt, faults

The core's shift variant, 52 minutes::

    PASS  ir           2 of 2 items passed, 3005 s
    PASS  lvs          13 of 13 items passed, 3074 s
    PASS  drc          3 of 3 items passed, 3092 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_core_shift: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip's shift variant, 59 minutes::

    PASS  lvs          25 of 25 items passed, 1798 s
    PASS  mutants      2 of 2 items passed, 1981 s
    PASS  drc          3 of 3 items passed, 3560 s
            note: not counted: 857 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_chip_shift: 31 passed; not applicable: frozen, rebuilt, faults

In shift the core draws 25.11 mW with a drop of 0.036% (0.43 mV), as on
run 24's build; the chip 26.71 mW with 0.041% (0.49 mV).

The scan simulation passed at zero delay and with SDF at the slow and
fast corners on all eight chains (lengths 641 to 696), with every output
held at least four periods in shift and around the capture window, and
the smallest hold margin at a group crossing 0.074 ns (g2, fast), as in
run 24. The own checks::

    PASS check-reset         XCHECK PASS: 2138 samples, no unknown control output
    PASS check-utilization   UTILIZATION PASS: 52.34%, target 53.0% +- 1.5
    PASS check-insertion     INSERTION PASS: fe_clk insertion 1.298 ns, limit 3.5 ns
    PASS check-hold-buffers  HOLD BUFFERS PASS: 4.42% of cell area, limit 10.0%
    PASS check-flat-timing   FLAT PASS: worst setup 0.231 ns, worst hold 0.037 ns
    FAIL check-detours       count_detours: FAIL: 119 nets over the bound, 0 allowed

``check-detours`` fails, as listed, so make ends with that error after
every step has run.

Every figure in both levels' ``report.json`` equals run 24's but the
core's mutant score, 96.7% against 93.3%, since the bench of ``08e7fd7``
catches survivor 27 (``runs/r15_shift_variants.rst``).

==================================== ================ ================
Figure                               Run 24           Run 25
==================================== ================ ================
func setup, slow                     +0.231 ns        +0.231 ns
func hold, fast                      +0.037 ns        +0.037 ns
shift setup, hold                    +1.301, +0.085   +1.301, +0.085
capture setup, hold                  +1.955, +0.085   +1.955, +0.085
clock slew                           85.5 ps          85.5 ps
core IR, func                        0.103%           0.103%
core power, func                     45.12 mW         45.12 mW
chip setup, hold                     +2.758, +0.669   +2.758, +0.669
chip IR, func                        0.073%           0.073%
chip power, func                     55.24 mW         55.24 mW
core power, shift                    25.11 mW [1]     25.11 mW
chip power, shift                    26.71 mW [1]     26.71 mW
chip IR, shift                       0.041% [1]       0.041% (0.49 mV)
mutants (core), survivors            93.3%; 26, 27,   96.7%; 26, 105
                                     105
chip survivors                       95, 104, 113     95, 104, 113
detours at global route              119              119
==================================== ================ ================

[1] The whole shift runs on run 24's build after that run
(``runs/r14_release_1_0.rst``, section 5, and
``runs/r15_shift_variants.rst``).

3 Memory
========

Sampled every 20 s, the machine's smallest free memory in each step was:

============================ ========= ===================================
Step                         Free      Largest process then
============================ ========= ===================================
flow                         37.4 GB   OpenROAD, 7.6 GB
core sign-off                11.4 GB   ``signoff``, 22.5 GB
chip sign-off                2.7 GB    ``signoff``, 43.9 GB
core shift variant           9.4 GB    ``signoff``, 23.0 GB
chip shift variant           3.9 GB    ``signoff``, 43.7 GB
============================ ========= ===================================

The chip's run again peaked at 43.9 GB in its own process, beside the
scan simulation (1.0 GB), which left 2.7 GB of the machine free. A CI run
shared the machine with the core's shift variant for 14 minutes.

4 Test-mode checks after the run
================================

Two test-mode checks were added after ``a55c2ba`` and so are not part of
this run's make. ``make check-scan-enable`` (``6b9ce9c``) times the change
of ``scan_en`` at 3.25 to 5.75 ns after a ``test_clk`` edge at the pins,
flat on both levels, against every group clock. On run 25's sign-off
folders it gives the same result as on run 24's::

    SCAN_EN PASS: window 3.25 to 5.75 ns, worst setup 0.220 ns, worst hold 0.244 ns

With the window at 0 to 2.5 ns, which the integration notes gave before
for every input, it fails on run 24's::

    SCAN_EN FAIL: negative slack, window 0 to 2.5 ns, worst setup 3.470 ns, worst hold -3.006 ns

The scan simulation's comparison of the captured state (``019a3fe``) ran
on run 24's netlist, which this run repeats byte for byte: 5,435 flops, 0
differ between the slow and fast corners, 711 unknown at both.

5 Not run or left open
======================

- ``make signoff`` took 316 minutes, within six hours but not well
  within them. The four whole ``signoff`` runs take about 229
  minutes; each needs most of the machine's memory, so they run one after
  the other.
- 119 detoured nets at global route stay listed (three attempts), so make
  ends with ``check-detours``'s failure.
- Mutant survivors 26 and 105 (core) and 95, 104 and 113 (chip), proved
  equivalent by ``make prove-mutants`` but listed by ``signoff``.
- The scan simulation of this run is that of ``a55c2ba``. The corner
  comparison of the captured state and the ``scan_en`` window check came
  later (``019a3fe`` and after) and ran on run 24's build, whose netlist
  this run repeats.
