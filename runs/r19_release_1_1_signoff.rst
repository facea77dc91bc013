=====================================================================
Run 27: make signoff of release 1.1, and the shift variants whole
=====================================================================

1 The run
=========

Run 27 is ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--release`` in a new
clone of ``9fb024d`` with an empty build folder, on a machine of the usual
kind (15 cores, 47 GB, 24 GB of swap), started at 03:44 with an empty
``HOME`` and a bare environment, as CI runs. ``9fb024d`` adds
``iboc_chip_eco``'s figures to ``runs/signoff.csv`` from a run of every
check but drc and lvs on run 26's build, since a ``--release`` run fails
``record`` on a level that has no row.

The run is not a clean run of a sound commit. ``eco-chip-image`` called
``make chip-image`` with the ECO chip's work folder but without its views,
so at 05:45, after ``eco-chip`` had built the chip on release 1.1's views,
it built that folder again on release 1.0's views and core GDS. The
``eco-chip-check`` that followed compared two builds of release 1.0 and
passed. The fault was seen in the log before the chip's sign-off began:
``make eco-chip`` was run by hand in the clone at 06:00, which built the
folder on release 1.1's views again (stage keys ``5390812f`` to
``d3f31534``, those of run 26). The chip's database, DEF and GDS then
equalled run 26's, the GDS but for the dates of its records. Every
sign-off step after that read the right chip. ``f2259e9`` passes the views
on every make of that folder and makes ``eco-chip-check`` recompute the
chip's stage keys from release 1.1's views and core GDS (``make
chip-keys-check``, seen to fail on either folder with the other's views).

Release 1.1 is therefore not marked: that needs a clean ``make signoff``
of a commit with the fix.

2 Step times and memory
=======================

The steps, from the run's time-stamped log. Memory is the machine's
lowest available memory during the step and the largest process seen
(one sample a minute). The whole run of ``iboc_core_eco_shift`` (section
5) ran beside the flow until 05:12, so memory in the flow steps counts
both.

============================================ ============ ================ ================
Step                                         Time         Lowest available Largest process
============================================ ============ ================ ================
release 1.0 to GDS (synth 68 s, floorplan    81 min       56 MB, 7.8 GB    25.6 GB (the
14 s, global placement 213 s, placement                   of swap used     whole shift
108 s, clock tree 208 s, global route                     [1]              run beside)
250 s, detailed route 1,251 s, ECO rounds
1,818 s, final 526 s, fill 324 s), with
``eco-synth`` (89 s) first
``eco-base-check``, ``eco-netlist``          29 min       39.1 GB          6.6 GB
(21 s), ``eco-route`` (742 s),                                             (openroad)
``eco-final`` (1,005 s)
ECO views, ECO chip, release 1.0's views     13 min       39.1 GB          6.6 GB
and chip for ``eco-chip-check``, with the
faulty rebuild (about 1 minute)
``iboc_core_eco`` whole beside the core's    52.5 min     9.5 GB           34.6 GB
shift power and IR (22 min)                                                (signoff)
``iboc_chip_eco`` whole beside the scan      61.6 min     1.4 GB           44.9 GB
simulation (38 min) and the chip's shift                                   (signoff)
power and IR (25 s)
own checks                                   11 s [2]     (n/a)            (n/a)
``make signoff`` in all                      3 h 58 min                    45.1 GB [3]
============================================ ============ ================ ================

[1] The whole run of ``iboc_core_eco_shift`` (section 5) ran beside the
flow from 03:44 to 05:12 and held up to 35 GB, so this column counts both.
The flow's own largest process was detailed routing's, about 4 to 6 GB.

[2] Three of them stopped at once, for want of ``FLOW_HOME`` (section 3).
Run again with it set, they took about two minutes.

[3] ``/usr/bin/time``'s maximum resident set of one process.

Without the shift run beside it the flow would have run somewhat faster,
so 3 h 58 min is an upper bound for the steps as they ran. It is 92
minutes under the bound of five and a half hours. The shift variants'
power and IR beside the level runs cost nothing on the critical path; the
level runs are most of it.

3 Results
=========

Both levels pass with ``--release``, so every main figure lies within 2%
of ``runs/signoff.csv``::

    06:40:28 SIGNOFF PASS iboc_core_eco: 31 passed; not applicable: rebuilt, levels, faults
    07:42:04 SIGNOFF PASS iboc_chip_eco: 32 passed; not applicable: rebuilt, faults

The chip's whole run is the first with drc and lvs on release 1.1's chip.
Both pass with the core and the kit's pads as black boxes (the core's own
drc and lvs pass in ``iboc_core_eco``'s run); 857 markers where a bond pad
meets its I/O cell fall inside the black boxes and are not counted, as on
release 1.0. The shift variants' power and IR (SIGNOFF PARTIAL, as make
signoff runs them) pass: the core 25.13 mW and 0.036%, the chip 46.73 mW
and 0.073% with the block at its functional power. The scan simulation
passes on all eight chains at zero delay and both SDF corners, and the
capture comparison finds the two corners equal.

The own checks on the ECO build: ``check-reset``, ``check-utilization``
(52.35%) and ``check-hold-buffers`` (4.43%) pass, ``check-detours`` fails
as listed (119 nets). ``check-insertion``, ``check-flat-timing`` and
``check-scan-enable`` stopped with "FLAT FAIL: FLOW_HOME is not set": the
run's bare environment, as CI's, had no ``FLOW_HOME``, and make passed it
only to the flow's own calls. ``07c4924`` exports it. Run again in the
same clone with ``FLOW_HOME`` set, all three pass::

    PASS check-insertion     INSERTION PASS: fe_clk insertion 1.298 ns, limit 3.5 ns
    PASS check-flat-timing   FLAT PASS: worst setup 0.230 ns, worst hold 0.038 ns
    PASS check-scan-enable   SCAN_EN PASS: window 3.25 to 5.75 ns, worst setup 0.187 ns, worst hold 0.244 ns

The figures equal run 26's, which the following table compares with
release 1.0 (run 24).

===================================== ================ ================
Figure                                Release 1.0      Release 1.1
===================================== ================ ================
func setup, slow                      +0.231 ns        +0.230 ns
func hold, fast                       +0.037 ns        +0.038 ns
shift setup, hold                     +1.301, +0.085   +1.302, +0.085
capture setup, hold                   +1.955, +0.085   +1.955, +0.085
clock slew                            85.5 ps          85.5 ps
core power, func; IR                  45.12 mW; 0.103% 45.14 mW; 0.103%
core power, shift; IR                 25.11 mW; 0.036% 25.13 mW; 0.036%
core cell area                        963,270 um2      963,911 um2
core DRC, LVS                         clean            clean
chip setup, hold                      +2.758, +0.669   +2.758, +0.679
chip power, func; IR                  55.24 mW; 0.073% 55.26 mW; 0.073%
chip DRC, LVS                         clean            clean
mutant survivors, core                26, 27, 105      26, 105
mutant survivors, chip                95, 104, 113     19, 95, 104, 113
===================================== ================ ================

4 Release 1.1's layout in both builds
=====================================

Run 27's build and run 26's were compared file by file after the ECO:
``6_final.def`` and ``6_final.v`` of the core's ``v1_1`` variant, the core's
LEF and Liberty views, and the ECO chip's database and DEF are equal byte
for byte. The core's and the chip's GDS differ in 1,986 and 2,226 bytes,
all inside the dates of their library and structure records. The whole
shift runs below ran on run 26's build, and so on release 1.1's layout.

5 The shift variants whole
==========================

Both variants ran whole with ``--record`` on run 26's build, the core's
from 03:44 beside run 27's flow and the chip's from 07:42 after run 27,
each at ``-j 6``. The chip's variant counts the block at the power of the
core's whole shift run.

=================== ========================= =========================
Figure              ``iboc_core_eco_shift``   ``iboc_chip_eco_shift``
=================== ========================= =========================
verdict             SIGNOFF PASS, 30 checks   SIGNOFF PASS, 31 checks
time                88 min                    64 min
largest process     35.0 GB                   44.8 GB
power, shift        25.13 mW                  26.73 mW (block 25.13)
IR drop, shift      0.036% (0.427 mV)         0.041% (0.489 mV)
=================== ========================= =========================

Release 1.0's whole shift runs (run 25) gave 25.11 mW and 0.036% for the
core, and 0.041% with the block at 25.11 mW for the chip. ``--record``
wrote each variant's figures to ``runs/signoff.csv``, so that ``make
signoff-shift SIGNOFF_ARGS=--release`` compares with them.

6 Other findings
================

- Survivor 19 of the chip's mutant draw (``u_cr.commit_q`` stuck at 1 at
  the ``2'b01`` compare of ``queue_entry_0`` in ``iboc_fft_frames.v``) is
  proved equivalent at the FFT level by ``m19_queue_entry`` in ``make
  prove-mutants`` (k-induction, 22 s). The mutant loads the queue head
  only while it is empty, and every read of the head comes while it is
  valid. Two assertions of the miter carry that invariant and are proved
  with it. The control ``control_queue_entry``, the same load while the
  head is valid, fails at step 2. signoff still lists the survivor.
- The ``spi`` case fails at a ``clk_core`` period of 40 ns because the
  carrier-recovery loop takes a sample every four cycles: above 20 ns the
  sample FIFO overruns on blocks sent back to back, and ``STATUS`` reads
  0x34 for 0x20. At RTL on release 1.1 every bench run passes at
  14.5 ns, four fail at 16 ns (the FFT's 1,452 cycles a job bound the
  period at 14.9 ns) and every run with traffic fails at 40 ns. The
  specification, section 6.1, now gives that bound.
- The unknown flops of the capture comparison: a scan simulation of
  release 1.0's netlist at the fast corner on run 26's build gave 711
  (671 read-register bits and 40 others), as run 24. Release 1.1's 722 are
  the same 671 and 51 others, none of them among release 1.0's 40. The
  others depend on the loaded data, which differs since the chains differ.
  The integration notes, section 5, say so.
- The hand-off's func sessions report 2 ``check_setup`` findings on
  release 1.1. ``make handoff`` of release 1.0's build (run 26's rebuild,
  HANDOFF PASS, 22 files) reports the same two at every corner of both
  levels: ``sb_clk`` has no output delay and is an unconstrained endpoint.
  It is the forwarded clock's own port, against which the soft bits are
  timed.
- Two chip builds with equal keys in one run (05:45 and 05:46) were the
  fault above: the ECO chip's folder and release 1.0's, both on release
  1.0's views.

7 Not done
==========

- A clean ``make signoff`` of a commit with both fixes (``f2259e9`` and
  ``07c4924``), and so the mark of release 1.1.
- ``make signoff-1.0`` was changed (``f458f1d``) to run like ``make
  signoff``, the levels whole and the shift variants' power and IR beside
  them, since four whole runs one after the other took over five hours
  after the build. It has not run since; ``make handoff`` of release 1.0's
  build was run (section 6).
- The flow's steps were not timed without a sign-off run beside them.
