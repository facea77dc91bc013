=====================================================================
README status as of run 27: releases 1.1 and 1.0
=====================================================================

1 Scope
=======

This record holds the targets, results and the closed and open items that
the README gave for releases 1.1 and 1.0 as of run 27, before release 1.2.
The text is kept as the README had it, with its tables as list tables.
Figures name their run, and the run table and the records in ``runs/``
give the details.

2 Targets and results
=====================

Release 1.1 refuses SPI frames until the port is ready after ``rst_n``
(specification, section 6.2), as a functional ECO on release 1.0's routed
core: the RTL and bench changes are patches in ``eco/``, and ``make eco-1.1``
applies them to a copy, checks the rebuilt start against ``eco/base.sha256``,
and places and routes only the changed cones. Run 27 is ``make signoff
FLOW_CORES=8 SIGNOFF_ARGS=--release`` in a new clone of ``9fb024d``. Both levels
pass, but two faults of the make files, since fixed (``f2259e9``, ``07c4924``),
took a step by hand (the ECO chip built again on release 1.1's views before
its sign-off) and a second run of three own checks, so it is not the clean
run that marks the release. Release 1.1 is not marked yet.

.. list-table::
   :header-rows: 1

   * - Release 1.1 target
     - Limit
     - Measured, run 27
   * - ``signoff`` verdict, core
     - SIGNOFF PASS
     - ``iboc_core_eco``: SIGNOFF PASS, 31 checks, with ``--release``
   * - ``signoff`` verdict, chip
     - SIGNOFF PASS
     - ``iboc_chip_eco``: SIGNOFF PASS, 32 checks, with ``--release``, its first drc and lvs
   * - Shift variants, power and IR
     - 0.32% (core), 1.28% (chip)
     - in ``make signoff`` (power and IR only, SIGNOFF PARTIAL): core 25.13 mW, 0.036%; chip 46.73 mW, 0.073% with the block at its functional power
   * - Shift variants whole, once on the layout
     - SIGNOFF PASS
     - ``iboc_core_eco_shift``: SIGNOFF PASS, 30 checks; ``iboc_chip_eco_shift``: SIGNOFF PASS, 31 checks, 26.73 mW and 0.041% with the block at 25.13 mW (both on run 26's build, the same layout)
   * - ECO size (goals)
     - cells added 126, removed 96, moved 0, nets rerouted 450
     - 123 added (97 of the netlist edit, 26 of repair), 96 removed, 0 moved, 411 rerouted
   * - Core func setup, hold
     - 0 ns
     - +0.230 ns (slow), +0.038 ns (fast); release 1.0 +0.231, +0.037
   * - Shift and capture setup, hold
     - 0 ns
     - +1.302, +0.085 ns; +1.955, +0.085 ns
   * - Chip timing
     - 0 ns
     - setup +2.758 ns, hold +0.679 ns
   * - Power and IR drop, func
     - 0.32% (core), 1.28% (chip)
     - core 45.14 mW, 0.103%; chip 55.26 mW, 0.073%
   * - DRC, LVS, antennas
     - clean
     - clean at both levels
   * - Bench, RTL and gate level
     - every run passes
     - 12 of 12, the new SPI steps inside ``+case=spi``; the new case fails on release 1.0's RTL (``make eco-bench-1.0``, run 26)
   * - Scan shift and capture
     - passes
     - 8 chains, 641 to 699 flops, zero delay and both SDF corners; 0 flops differ between corners; 722 unknown (671 read-register bits, 51 that depend on the load)
   * - Mutants, coverage
     - 90%
     - core 96.7% (control 95.0%), survivors 26, 105; chip 96.7% (control 85.0%), survivors 19, 95, 104, 113, each proved to change no output (``make prove-mutants``); 98.48% lines, 98.52% branches
   * - Own checks on the ECO
     - pass
     - all but ``check-detours`` (119, listed): flat setup +0.230, hold +0.038 ns; ``scan_en`` window setup +0.187, hold +0.244 ns; hold buffers 4.43%; ``fe_clk`` insertion 1.298 ns
   * - Hand-off
     - read back
     - ``make handoff HANDOFF_RUN=26``: HANDOFF PASS, 22 files
   * - ``make signoff``, clean
     - under 5.5 hours
     - 3 h 58 min in run 27, largest process 45.1 GB; no clean run of a commit with the fixes yet

Release 1.0 is commit ``a2db86f`` (tag ``v1.0``); run 24 gave SIGNOFF PASS at both levels. The RTL was frozen at
commit ``21cd248``. It has changed once since, at ``3ab42a7``, for the weak fresh
station finding of the design review (a failing model test and bench case). The
outline at the freeze is the chip's core of 2,747.5 x 2,744.3 um inside a die of
3,498 um square, which puts the core's cells and macros at 52.3% of it (target
53%). Its own check ``check-detours`` is a listed miss, so release 1.0 is not
signed off in full. Figures below name their run; ``runs/runs.rst`` and the
records in ``runs/`` give the details.

.. list-table::
   :header-rows: 1

   * - Release 1.0 target
     - Limit
     - Measured
     - Run
   * - ``signoff`` verdict
     - SIGNOFF PASS
     - ``iboc_core``: PASS (30 checks); ``iboc_chip``: PASS (31 checks), both with ``--release``
     - run 24
   * - Core clock, func setup, slow corner
     - 0 ns
     - +0.231 ns
     - run 24
   * - Hold, every mode, fast and slow corners
     - 0 ns
     - +0.037 ns (func, fast); shift and capture +0.085 ns
     - run 24
   * - Shift and capture setup
     - 0 ns
     - +1.301 ns (shift, slow), +1.955 ns (capture, slow)
     - run 24
   * - Slew and capacitance
     - Liberty and SDC limits
     - none over, both corners
     - run 24
   * - Clock slew
     - 150 ps
     - 85.5 ps worst
     - run 24
   * - Detours at global route
     - none over 3 x span + 100 um, or each listed
     - 119 nets, across the loop-state memory and the working-set column
     - ``make check-detours``, run 24
   * - Chip timing, all modes and corners
     - 0 ns
     - setup +2.758 ns, hold +0.669 ns (core by its views at their own corners)
     - run 24
   * - Cells of ``iboc_core`` (planned)
     - about 48,000 at ``FFT_MULTS`` = 2, corrected from the requirements' estimate of 30,000 (specification, section 7.1)
     - 47,848 logic cells, 65,385 placed
     - run 11
   * - Utilization over the chip's core
     - 53%
     - 52.34%
     - ``make check-utilization``, run 24
   * - ``fe_clk`` insertion from the pad
     - 3.5 ns
     - 1.298 ns (flat, slow corner)
     - ``make check-insertion``, run 24
   * - Hold-buffer area
     - under 10% of cell area
     - 4.42%
     - ``make check-hold-buffers``, run 24
   * - Flat timing, both levels
     - 0 ns
     - setup +0.231 ns, hold +0.037 ns
     - ``make check-flat-timing``, run 24
   * - ``scan_en`` change window at the pins
     - 3.25 to 5.75 ns after a ``test_clk`` edge (integration notes, section 5.2)
     - setup +0.220 ns, hold +0.244 ns (slow; fast +0.387, +1.809)
     - ``make check-scan-enable``, runs 24 and 25
   * - IR drop, func
     - 0.32% (core), 1.28% (chip)
     - core 0.103% (1.24 mV at 45.12 mW); chip 0.073% (0.88 mV at 55.24 mW)
     - run 24
   * - IR drop, shift (random fill)
     - 0.32% (core), 1.28% (chip)
     - core 0.036% (0.43 mV at 25.11 mW); chip 0.041% (0.49 mV, block at 25.11 mW, 26.71 mW in all)
     - whole shift runs on run 24's build
   * - DRC, LVS of ``iboc_core``
     - clean
     - clean, with the kit's density deck (SRAMs as the kit's black boxes; Metal2 40.97%, TopMetal2 30.81% outside the chip's strap lanes, run 22); the release ran the main and density rules (590), run 23 the extra rules too (862)
     - run 24
   * - DRC of ``iboc_chip``
     - clean
     - ``signoff`` drc passes (3 of 3 items; core and the kit's pads as black boxes, 857 Pad.fR noted); global Metal2 36.63% (run 22)
     - run 24
   * - Scan shift through every chain
     - passes
     - 8 of 8 chains, lengths 641 to 696, at zero delay and with SDF at both corners, 0 timing faults (smallest scan hold margin 0.074 ns, fast; data and scan data pins checked while the scan enable selects them); around one capture window every output holds 4 periods at least (run 24's netlist, bench of ``r15``)
     - ``make scan-sim``, run 24
   * - Latency, last sample to ``sb_last``
     - 4,000 cycles
     - 2,892 (``FFT_MULTS`` = 2), 2,316 (4)
     - ``make tb-all``, ``make bench-fft4``
   * - Symbol period at full input rate
     - 4,350 cycles
     - 1,948 at both ends
     - burst run
   * - Bench on RTL and the final netlist
     - every run passes
     - 12 of 12 on RTL and at gate level
     - ``signoff`` bench and gatesim, run 24
   * - Mutants, coverage
     - 90% lines and branches
     - mutants 93.3% (control 95.0%); 98.47% lines, 98.51% branches
     - ``signoff``, run 24
   * - Crossings
     - entries for every crossing
     - pass
     - run 24
   * - LVS of ``iboc_chip``
     - clean
     - clean, on the signed-off core
     - run 24

3 Closed and open
=================

Closed, in full in run 27's record (``runs/r19_release_1_1_signoff.rst``), run 26's (``runs/r18_release_1_1_eco.rst``) and sections 2 to 4 of the status history (``runs/r17_readme_history.rst``):
- Release 1.1's RTL and bench as patches, reviewed (design review, section 5, E1 to E15) and run on both releases: 13 of 13 bench runs pass on 1.1, ``spiearly`` fails on 1.0.
- The ECO as a scripted stage on the released core, checked against ``eco/base.sha256``; ``iboc_core_eco`` and ``iboc_chip_eco`` SIGNOFF PASS with ``--release`` (run 27); the chip's database equals release 1.0's byte for byte.
- Both shift variants whole on release 1.1's layout (SIGNOFF PASS, 30 and 31 checks, recorded).
- ``pulse_reset``'s miss: it compared real end times after a rounded delay, which at some times left ``rst_n`` low; release 1.1's bench counts pulses.
- The chip's survivor 19, proved to change no output (``m19_queue_entry``, with a control that fails).
- The ``spi`` case's failure at a ``clk_core`` period of 40 ns: the sample FIFO overruns below the specified rate, as section 2.2 of the specification requires. Section 6.1 now gives the longest period that keeps the full bus rate, 14.9 ns.
- The unknown flops of the scan capture are named in the integration notes (section 5): 671 read-register bits in every pattern, and others that depend on the load.
- The hand-off's two ``check_setup`` findings (``sb_clk``, the forwarded clock's port) are the same on release 1.0's hand-off.
- Release 1.0: run 25, one ``make signoff`` with ``--release``, SIGNOFF PASS on all four levels and the own checks but ``check-detours``; hand-off of run 24 (HANDOFF PASS).

Open, in full in run 27's record and section 5 of the status history:
- No clean ``make signoff`` of a commit with the fixes of run 27, so release 1.1 is not marked.
- ``make signoff-1.0`` now runs like ``make signoff`` (the levels whole, the shift variants' power and IR beside them) and has not run since the change.
- 119 nets over the detour bound at global route (``make check-detours``, runs 24 to 27); the ECO keeps release 1.0's global route.
- Mutant survivors, each proved to change no output by ``make prove-mutants``, are still listed by ``signoff``.
- ``check-scan-enable``'s margins are thin at the slow corner and assume a 50% ``test_clk`` duty cycle; the scan bench changes ``scan_en`` outside the tester's window.

``make signoff`` builds release 1.0 to GDS, checks it against the release, applies
the ECO, builds the chip on the new views and signs off ``iboc_core_eco`` and
``iboc_chip_eco`` whole, their shift variants' power and IR, the scan simulation
and the own checks. The shift variants then report SIGNOFF PARTIAL, because
they repeat every other check of their levels on the same files; ``make
signoff-shift`` runs them whole. ``make signoff-1.0`` rebuilds and signs off
release 1.0's levels in the same way, and release 1.0's record stands for
them.
