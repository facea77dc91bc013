=====================================================================
Run 23: make signoff from a clean checkout, and the chip's whole run
=====================================================================

1 What ran
==========

Run 23 is ``make signoff FLOW_CORES=8`` in a clean clone of ``8933e1e``
with an empty build folder, on 15 cores and 47 GB.

The first invocation carried ``SIGNOFF_ARGS="--record --release"``. It
built every stage and level, and then ``signoff`` refused both levels::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The make was stopped while its scan simulation and own checks ran
without the core's sign-off outputs. The same ``make signoff`` with
``SIGNOFF_ARGS=--record`` then ran in the same build folder, where every
stage was up to date (same content keys), so nothing was built again.

============================================ ==============================
Step                                         Time, threads
============================================ ==============================
synth                                        73 s, eight
floorplan                                    15 s
global placement                             209 s
placement                                    133 s
clock tree                                   266 s
global route                                 259 s
detailed route                               1,150 s
ECO (two rounds)                             1,723 s
final                                        511 s
fill                                         287 s
views and chip                               about 16 minutes
core sign-off, alone                         about 80 minutes at ``-j 6``
chip sign-off at ``-j 6``, in make           stopped after about 16 minutes
scan simulation (zero, slow, fast)           about 50 minutes
own checks                                   about 30 minutes
chip sign-off at ``-j 1``, apart             stopped after 52 minutes
chip sign-off at ``-j 6``, apart, alone      52 minutes
============================================ ==============================

The netlist, the LEF and the three Liberty views are byte for byte those
of run 22, and every figure of the core equals run 22's.

2 Results
=========

The core's run inside make passed::

    PASS  drc          3 of 3 items passed, 4791 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iboc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own process peaked at 22.9 GB, and the machine had 3.65 GB left at
its lowest (20 s samples). The own checks and the scan simulation passed
but for ``check-detours``, which found the same 119 nets as runs 20 to 22.
The smallest scan hold margin at a group crossing is 0.074 ns (g2, fast
corner).

The table compares the figures with run 22.

==================================== ================ ================
Figure                               Run 22           Run 23
==================================== ================ ================
func setup, slow                     +0.231 ns        +0.231 ns
func hold, fast                      +0.037 ns        +0.037 ns
shift setup, hold                    +1.301, +0.085   +1.301, +0.085
capture setup, hold                  +1.955, +0.085   +1.955, +0.085
clock slew                           85.5 ps          85.5 ps
core IR, func                        0.103%           0.103%
core IR, shift                       0.036%           0.036%
core power, func                     45.12 mW         45.12 mW
chip setup, hold                     +2.758, +0.669   +2.758, +0.669
chip IR, func                        0.073%           0.073%
chip verdict                         two runs         SIGNOFF PASS
==================================== ================ ================

3 The chip's whole run
======================

In make, the chip's whole ``signoff`` ran at ``-j 6`` beside the scan
simulation and the own checks. Its checks but lvs, drc and mutants had
passed within 165 s. Then its own process grew from 18 GB to 44.5 GB while
lvs and drc read the chip, and the kernel's out-of-memory killer stopped
it::

    Out of memory: Killed process 18426 (python3) total-vm:50998272kB, anon-rss:44515964kB

The chip's run was started again by hand at ``-j 1`` with ``--record``,
beside the scan simulation only. The two checks still overlapped, and the
process reached 43.4 GB. At that point a 24 GB swap file was added to the
machine as a guard. No page was swapped out, since the process fell back
to 33 GB within five minutes. That run was slow all the same: lvs passed
only at 1,774 s and the drc's density deck had run 23 minutes when, at
21:33, it was stopped for time, since its remaining checks would have run
one at a time.

The chip's run was then started a third time at ``-j 6`` with nothing
beside it and passed in 52 minutes::

    PASS  lvs          25 of 25 items passed, 1639 s
    PASS  mutants      2 of 2 items passed, 1810 s
    PASS  drc          3 of 3 items passed, 3140 s
            note: not counted: 857 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS iboc_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Its process peaked at 43.6 GB in the 20 s samples (44.8 GB by
``time``), with 4.0 GB of the machine left, and swapped nothing. Its
figures equal the recorded ones, so ``runs/signoff.csv`` is unchanged.
The chip's mutant survivors are 95, 104 and 113, as in run 22.

``make signoff`` now runs the chip at ``-j 6`` beside the scan simulation
alone, and the own checks after it. The steps after the core then take
about 85 minutes instead of 65, and the whole make about 4.5 hours.

4 Views written one corner a session
====================================

A partition's timing view must be written with one corner loaded, since
with several loaded the fast view gets the slow corner's clock-to-output
and hides hold misses at the top. ``flow/scripts/write_views.tcl`` reads
only the Liberty of its own corner in each session, and the views show
it. The arc from ``fe_clk`` to ``ofs_valid`` reads 1.201 ns in the slow
view, 0.755 ns in the typical and 0.507 ns in the fast one (first table
entry, run 22's views, equal to run 23's).

5 Corrections
=============

The README and the specification gave +5.558 ns of func setup at the fast
corner. That figure was run 20's. Runs 22 and 23 read +6.069 ns (an SPI
input to ``u_spi.hold_addr[0]``), and both tables now say so. (Corrected
in run 24's record: +5.558 ns is the output setup at ``spi_miso`` in runs
20 to 24, and +6.069 ns the worst at a register.)

6 Not run or left open
======================

- ``make signoff`` did not run to its end in one invocation: the first
  refused its arguments after the build, and in the second the chip's run
  was stopped by the kernel. The chip's whole run passed apart from make,
  and the new order inside make has not run yet.
- Release 1.0 is not marked, since ``signoff run --release`` on each level
  has not run.
- The shift variants run power and IR only.
- 119 detoured nets at global route stay listed.
