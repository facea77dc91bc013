=====================================================================
Run 24: release 1.0, one make signoff from a clean checkout
=====================================================================

1 What ran
==========

Run 24 is ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--release`` in a clean
clone of ``a2db86f`` with an empty build folder, on 15 cores and 47 GB, in
one invocation from 22:52 to 02:20 (208 minutes). It built every level to GDS, ran
``signoff run --release`` on the core alone at ``-j 6``, then on the chip
at ``-j 6`` beside the scan simulation, and the own checks after the
chip. ``signoff`` compared each level's figures with ``runs/signoff.csv``
(the record of run 22, written by ``--record``); nothing was written to it.

Step times, from the stage logs and their files' times:

============================================ ==============================
Step                                         Time, threads
============================================ ==============================
synth                                        61 s, eight
floorplan                                    13 s
global placement                             185 s
placement                                    112 s
clock tree                                   230 s
global route                                 253 s (no overflow)
detailed route                               1,061 s
ECO (two rounds)                             1,679 s (about 735 + 945 s)
final                                        502 s
fill                                         279 s
views and chip                               about 5 minutes
core sign-off, alone                         52 minutes at ``-j 6``
chip sign-off, beside the scan simulation    57 minutes at ``-j 6``
scan simulation (zero, slow, fast)           about 50 minutes
own checks, after the chip                   about 20 minutes
whole make                                   208 minutes
============================================ ==============================

The core's sign-off took 52 minutes against about 80 in run 23, since a
release of over 10,000 cells leaves the kit's extra DRC rules out (drc
3,128 s against 4,791 s). The netlist, DEF and LEF are byte for byte
those of run 23. The three Liberty views hold the same lines, but the
timing groups of ``rst_n`` stand in another order (sorted, the files are
equal).

2 Results
=========

The core::

    PASS  slack        51 of 51 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 2667 s
    PASS  ir           2 of 2 items passed, 3019 s
    PASS  lvs          13 of 13 items passed, 3096 s
    PASS  drc          3 of 3 items passed, 3128 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip::

    PASS  slack        36 of 36 items passed, 76 s
    PASS  lvs          25 of 25 items passed, 1763 s
    PASS  mutants      2 of 2 items passed, 1950 s
    PASS  drc          3 of 3 items passed, 3426 s
            note: not counted: 857 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_chip: 31 passed; not applicable: frozen, rebuilt, faults

The scan simulation passed at zero delay and with SDF at the slow and
fast corners, on all eight chains (lengths 641 to 696), with the smallest
hold margin at a group crossing 0.074 ns (g2, fast). The own checks:

    PASS check-reset         XCHECK PASS: 2138 samples, no unknown control output
    PASS check-utilization   UTILIZATION PASS: 52.34%, target 53.0% +- 1.5
    PASS check-insertion     INSERTION PASS: fe_clk insertion 1.298 ns, limit 3.5 ns
    PASS check-hold-buffers  HOLD BUFFERS PASS: 4.42% of cell area, limit 10.0%
    PASS check-flat-timing   FLAT PASS: worst setup 0.231 ns, worst hold 0.037 ns
    PASS check-shift-ir      SIGNOFF PARTIAL iboc_chip_shift (not signed off): 2 passed
    FAIL check-detours       count_detours: FAIL: 119 nets over the bound, 0 allowed

``check-detours`` fails, as listed, so ``make signoff`` ends with exit
status 2 after every step has run. In shift, the core draws 25.11 mW
with a drop of 0.036% on VDD and 0.030% on VSS (test_clk tree buffers),
and the chip 46.72 mW with 0.073% (0.877 mV at the core's centre).

==================================== ================ ================
Figure                               Run 23           Run 24
==================================== ================ ================
func setup, slow                     +0.231 ns        +0.231 ns
func hold, fast                      +0.037 ns        +0.037 ns
shift setup, hold                    +1.301, +0.085   +1.301, +0.085
capture setup, hold                  +1.955, +0.085   +1.955, +0.085
clock slew                           85.5 ps          85.5 ps
core IR, func                        0.103%           0.103%
core power, func                     45.12 mW         45.12 mW
core IR, shift                       0.036%           0.036%
chip setup, hold                     +2.758, +0.669   +2.758, +0.669
chip IR, func                        0.073%           0.073%
chip power, func                     55.24 mW         55.24 mW
mutants (core), survivors            93.3%; 26,       93.3%; 26,
                                     27, 105          27, 105
chip survivors                       95, 104, 113     95, 104, 113
detours at global route              119              119
==================================== ================ ================

Figures of the core's modes and corners other than the worst are read
from ``build/signoff/iboc_core/report.json`` of this run.

3 Hand-off views
================

``make handoff HANDOFF_DEPENDS= HANDOFF_RUN=24`` packed run 24's build
as it stood, in 2 min 13 s::

    PASS layout_iboc_chip: build/handoff/iboc_chip/iboc_chip.gds: iboc_chip (0,0;3498,3498), 370 cells, 21 masters, 1582130 fill shapes, 24 seal ring shapes
    HANDOFF PASS: 22 files in build/handoff, commit a2db86fef519b604c869c2e75aa0e9188b57bbc4, run 24

Its own OpenSTA read-back of the core gives func setup +0.231 ns and hold
+0.143 ns at the slow corner, as signoff does. At the fast corner it reads
func setup +5.559 ns. An OpenSTA session on the hand-off views (fast
Liberty, fast SPEF, func SDC) found that path: the output ``spi_miso``,
+5.56 ns, which signoff reports as ``output_setup/func/fast`` (+5.5578
ns), apart from its register setup of +6.069 ns.

Correction: run 23's record took +5.558 ns for run 20's func setup at the
fast corner and replaced it by +6.069 ns. Both figures stand in runs 20 to
24: +5.558 ns is the worst setup over registers and outputs (``spi_miso``)
and +6.069 ns the worst at a register. The README and specification tables
now give +5.558 ns, with the register figure beside it.

4 Memory
========

Sampled every 20 s. The core's run left at least 12.3 GB of the machine
free (00:45, ``signoff``'s process 22.4 GB with two KLayout processes of
6.1 and 3.5 GB). The chip's run peaked at 43.9 GB in its own process at
01:24:52, while lvs and drc read the chip together, beside a 1.8 GB
Icarus compile of the scan simulation; 1.8 GB of the machine was then
left. The swap file took 104 kB. The chip's sign-off therefore needs
about 46 GB with the scan simulation beside it, which a machine of 47 GB
only just holds.

5 The core's shift variant, whole
=================================

After run 24, ``signoff run signoff/iboc_core_shift.toml -j 6 --record``
ran every check of the core's shift variant on run 24's build (the same
clone at ``a2db86f``), alone but for a CI run in its last minutes. It
passed in 87 minutes and wrote the variant's 18 figures to
``runs/signoff.csv``::

    PASS  power        6 of 6 items passed, 1459 s
    PASS  ir           2 of 2 items passed, 3900 s
    PASS  drc          3 of 3 items passed, 5231 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iboc_core_shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its power is 25.11 mW in random-fill shift; every other figure equals the
core's. The chip's shift variant ran whole afterwards
(``runs/r15_shift_variants.rst``).

6 Not run or left open
======================

- Inside ``make signoff`` the shift variants run power and IR only
  (``make check-shift-ir``); the core's variant passed whole apart from
  make (section 5), the chip's afterwards (``runs/r15_shift_variants.rst``).
- 119 detoured nets at global route stay listed (three attempts).
- Mutant survivors 26 and 27 (scan path in the core), 105 (core), 95,
  104 and 113 (chip).
- Capture mode's output hold is not simulated.
