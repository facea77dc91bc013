=====================================================================
Shift variants whole, make signoff order, survivors and early frames
=====================================================================

1 The chip's shift variant, whole
=================================

``signoff run signoff/iboc_chip_shift.toml -j 6 --record`` ran every check
of the chip's shift variant on run 24's build (the clone at ``a2db86f``,
after the core's whole shift run of ``runs/r14_release_1_0.rst``, section
5), alone on the machine, from 04:51 to 05:50 (60 minutes). It passed and
wrote the variant's 18 figures to ``runs/signoff.csv``::

    PASS  lvs          25 of 25 items passed, 1865 s
    PASS  mutants      2 of 2 items passed, 2057 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iboc_chip_shift: 30 passed; not applicable: frozen, rebuilt, faults, record

Its drc took 3,575 s. The process peaked at 43.6 GB, with 3.9 GB of the
machine left. Power is 26.71 mW in random-fill shift and the drop 0.041%
on VDD and 0.032% on VSS, both at the core's centre. Every other figure
equals the chip's.

2 Which core power the chip counts
==================================

The power check notes "each iboc_core counts with the 25.11 mW of its own
run", which is the core's shift power. Run 24's partial shift run of the
chip had counted the core at its functional 45.12 mW (46.72 mW in all),
since a partial run of the core does not outrank a whole one. To see how
the func run chooses, ``signoff run signoff/iboc_chip.toml --only power``
ran on the same build with the core's whole shift run as the latest
whole run of the core:

================================ ============== ==============
Run of the chip                  Core counted   Chip power
================================ ============== ==============
func, run 24 (core run latest)   45.12 mW       55.24 mW
func, probe (shift run latest)   25.11 mW       35.23 mW
shift, whole (shift run latest)  25.11 mW       26.71 mW
================================ ============== ==============

``signoff`` thus counts the block at the power of the core's latest whole
run on the same GDS, whatever its mode. ``make signoff`` (from
``70ad7d2``) therefore runs core, chip, core shift and chip shift in that
order, each whole, with the scan simulation beside the chip and the own
checks last, without their partial shift runs. From run 24's step times
this takes about 300 minutes with ``--release``, an estimate, since the
new order has not run from a clean checkout.

Both variants then ran with ``--release`` at ``c7b5d10`` (the new bench
of sections 4 and 5), in a clone whose build folder held a copy of run
24's flow results, the views and chip of section 3 and run 24's core
sign-off, each alone at ``-j 6``, the core's first::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_core_shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_chip_shift: 31 passed; not applicable: frozen, rebuilt, faults

The core's variant took 56 minutes (drc 3,374 s) and the chip's 60
(drc 3,578 s). The chip's again counted the block at 25.11 mW. Beside the
chip's run, two scan simulations left 1.6 GB of the machine free at the
peak, with no swap used.

3 Views in a fixed order
========================

``merge_views.py`` now sorts each pin's timing groups by their text.
Joined from the mode models of runs 23 and 24, whose ``rst_n`` arcs stood
in another order, the slow, typical and fast views are byte-identical.
``make chip`` at ``70ad7d2`` on a copy of run 24's build rewrote the views
and rebuilt the chip, and the chip's final netlist, DEF and SDC equal run
24's byte for byte.

4 Mutant survivors
==================

Run 24's draws left 26, 27 and 105 in the core and 95, 104 and 113 in the
chip. Mutant 27 clocks group 1's gate with the inverted ``test_clk``, so
carrier recovery takes a header half a period early. The
``test=scan,case=spi`` run now stops ``test_clk`` in that half period and
counts ``clk_core`` edges to ``spi_irq``. On a copy of the RTL with the
change it fails::

    BENCH FAIL group stop: RETUNE_UNEXPECTED raised spi_irq at clk_core edge 2 after the stop, expected 3; ...

The other five change no output. ``make prove-mutants`` pairs each unit
with a copy carrying the change and proves by k-induction (sby, yices)
that outputs and registers agree from a start of zeros, with every input
free. SRAMs and clock gates are cut out with their pins compared, the
multipliers' product registers are shared with their operands compared,
and the FFT is proved at ``FFT_MULTS`` = 2 only. The results were:

====================== ============================================== ======= ====
Run                    Change                                         Verdict Time
====================== ============================================== ======= ====
m26_scan_tie           scan input of scan mux 2 at 0, tied low in RTL PASS    1 s
back_invariants        invariants that m95 and m113 assume            PASS    3 s
m95_pack_header        ``sbw_start`` at 0 in the soft-bit header word PASS    1 s
m104_first_stage_reset FFT ``first_stage`` not reset                  PASS    22 s
m105_word_clear        FFT ``word`` not cleared at a job start        PASS    20 s
m113_pending_data      equalizer ``pending_data`` loaded every cycle  PASS    3 s
====================== ============================================== ======= ====

Changes that do reach an output fail the target: ``control_scan_mux``
with a counterexample, ``control_pack_header`` as UNKNOWN at the
induction step. ``signoff``'s own proofs still leave the five as
survivors, since it does not read these proofs (section 7).

5 SPI frames before ``clk_core`` runs
=====================================

The ``spi`` case now releases ``rst_n`` with ``clk_core`` stopped. A read
of ``ID`` then returns 0 and, with the clock running, 1b0c. After another
reset, a write of 007f to ``IRQ_MASK`` is held for 2 us and applied once
the clock starts. The cause is that the ``spi_sck`` half of the SPI
handshake leaves reset with ``rst_n`` and ``spi_csn``, while the
register file waits for its synchronizer in ``clk_core``. Probe runs
outside the bench showed that a second frame before the clock starts
replaces the held address. The specification (section 6.2) now states
this. ``make tb-all`` passes 12 of 12 runs in 21 s with the build.
``signoff run --only bench,gatesim`` on run 24's netlists passed 24 of 24
gatesim items on the core (303 s) and on the chip.

6 Output hold around capture
============================

The scan bench now runs one capture window after the load (``scan_en`` low
for four ``test_clk`` periods, each group capturing once) and four rounds
of shift after it, and requires every output to hold four periods across
that window. On run 24's final netlist the shortest hold is 4 periods
(50.0 ns) at zero delay and with SDF at both corners::

    output hold around capture: PASS (every output held at least 4 periods; shortest 4)

Chain results, the shift hold figure and the timing checks equal those of
the old bench. The slow SDF run took 19:42 against 15:46 under heavier
load, the fast one 20:34 against 20:58. With ``+capture_hold=5`` the
zero-delay run fails (13 changes held under 5 periods), as does a copy of
the netlist whose ``spi_irq`` toggles every period in capture.

7 Not run or left open
======================

- ``make signoff`` in its new order from a clean checkout.
- The capture window is not timed, its captured values are not compared,
  and on run 24's netlist ``sb_last`` captures differently at the slow and
  fast corners from the same load; the cause was not traced.
- ``signoff``'s mutants check with the new bench ran as ``--only
  mutants,coverage`` on run 24's build (core 96.7%, 29 of 30, survivor 26
  and control survivor 105; chip 100% and 85%, survivors 95, 104 and
  113; coverage unchanged at 98.47% of lines and 98.51% of branches), and
  in CI, not in a whole sign-off.
- While the group check was written, a second ``pulse_reset`` in one
  bench run was once seen not to release ``rst_n``. A probe run of the
  committed bench with ``pulse_reset`` in the check's place released it
  (``+test=scan +case=spi`` passed), so the cause is not known.
