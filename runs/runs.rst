=====================================
Bellows-IBOC run table
=====================================

Each row is one run of the flow on ``iboc_core`` at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.33 ns setup uncertainty. WNS and TNS are
the functional mode's setup at the stage reached, from
``flow/scripts/report_placed.tcl`` on the placed database unless noted.
Hold, overflow and DRC are not judged before routing. Area is the
standard-cell area of the core in mm2, without the 13 SRAMs, which add
2.983 mm2 in every run. Unless noted it is signoff's own figure from its
placement check on the routed core (``cell_area_um2`` in its
``report.json``), as the run's record gives it. A run whose records give
no area reads "not measured".

=== ============ ========= ============ ========== ========== ================ ======= ============= ============ ======
No. Commit       FFT_MULTS Stage        WNS (ns)   TNS (ns)   Hold (ns)        DRC     Overflow, GPL Area (mm2)   Record
=== ============ ========= ============ ========== ========== ================ ======= ============= ============ ======
1   (stub)       (none)    detailed     -0.13 [1]  (n/a)      not judged       n/a     0.099, 1.04   not measured r01
                           placement
2   59e82d2 [2]  4         detailed     -3.44 [1]  -92.4 [1]  not judged       n/a     0.0995, 1.03  0.814 [30]   r02
                           placement
3   34ae148      2         detailed     -0.264     -4.71      not judged       n/a     0.0997, 1.03  0.746 [30]   r03
                           placement
4   51b7134      2         placement    +0.087 [3] 0.000      1,293 buffers    n/a     0.0986, 1.03  not measured r04
                           repair                             (ideal clocks)
5   21cd248 [4]  2         GDS, no scan -1.745 [5] -32.8      -0.214 [5]       0       0, 1.03       not measured r05
                           chains
6   ee06549 [6]  2         GDS          -1.082 [5] -33.8      -3.62 (shift),   0 [5]   0, 1.03       0.961        r05
                                                              -0.150 (func)
6e  a54599a      2         ECO on run 5 -0.076 [7] -1.91      -0.060           1       (n/a)         not measured r05
7   a54599a      2         clock tree,  (n/a)      (n/a)      7,491 endpoints  n/a     (n/a)         not measured r05
                           stopped
8   244213d      2         global route -0.273 [8] -1.96      +0.093 (func),   n/a     0, 1.03       not measured r05
                                                              +0.103 (shift)
8r  244213d      2         routed       -0.883 [9] -32.7      -0.905 [9]       n/a     (n/a)         not measured r06
8e  244213d      2         ECO on run   -0.577 [9] -21.9      +0.076 (shift,   0       (n/a)         not measured r06
                           8r                                 capture), -0.002
                                                              (func) [10]
9   f5ac870      2         route, then  (n/a)      (n/a)      (n/a)            n/a     (n/a)         not measured r06
                           stopped [11]
10  95a4d9d      2         GDS with ECO -0.461 [9] -7.86      -0.803 [9]       0 [12]  0, 1.03       0.966        r06
                           [13]
11  d63478b      2         make         -0.461 [5] -1.31 [5]  +0.009 [5]       0 [5]   0, 1.03       0.966        r07
                           signoff [14]
12  cd5ff58      2         ECO on run   -0.217 [5] -0.72 [5]  +0.005 [5]       not run (n/a)         not measured r07
                           10's route                                          [15]
                           [15]
13  (working     2         ECO on run   -0.217 [5] -0.72 [5]  (n/a)            0 [12]  (n/a)         not measured r07
    tree)                  10's route
                           [16]
14  51e6a45      2         make         +0.325 [9] 0.000 [9]  +0.042 (slow)    22 [18] 0, 1.03       not measured r08
    [17]                   signoff,
                           stopped in
                           the ECO [17]
15  cfd5d52      2         ECO round 2  +0.280 [5] 0.000 [5]  -0.003 [5]       0 [12]  (n/a)         not measured r08
                           on run 12
                           [19]
16  (working     2         ECO round 3  (n/a)      (n/a)      (n/a)            1,185   (n/a)         not measured r08
    tree)                  on run 15,                                          [20]
                           stopped [20]
17  (working     2         global route -0.039 [8] (n/a)      not judged       n/a     0, 1.03       not measured r10
    tree) [21]             (trial)
18  c99b661,     2         detailed     (n/a)      (n/a)      (n/a)            554,    0, 1.03       not measured r10
    c78c40b                routing,                                            636
    [22]                   stopped                                             [22]
19  30504a0      2         detailed     (n/a)      (n/a)      (n/a)            0       0, 1.03       not measured r10
    [23]                   routing
                           (trial)
20  30504a0,     2         make         +0.231 [5] 0.000 [5]  +0.037 [5]       0 [12]  0, 1.03       not measured r10
    4b6a3c2                signoff [24]
    [24]
21  1fcc6a7,     2         make         +0.231 [5] 0.000 [5]  +0.037 [5]       0 [5]   0, 1.03       0.963 [31]   r11
    b7f0370                signoff [25]
    [25]
22  ef5c4a9,     2         fill, views, +0.231 [5] 0.000 [5]  +0.037 [5]       0 [5]   0, 1.03       0.963 [31]   r12
    bfc86ab                chip and
    [26]                   sign-off on
                           run 21's ECO
                           [26]
23  8933e1e      2         make         +0.231 [5] 0.000 [5]  +0.037 [5]       0 [5]   0, 1.03       0.963 [31]   r13
    [27]                   signoff [27]
24  a2db86f      2         make         +0.231 [5] 0.000 [5]  +0.037 [5]       0 [5]   0, 1.03       0.963 [31]   r14
    [28]                   signoff
                           --release,
                           release 1.0
                           [28]
25  a55c2ba      2         make         +0.231 [5] 0.000 [5]  +0.037 [5]       0 [5]   0, 1.03       0.963 [31]   r16
                           signoff
                           --release,
                           shift
                           variants
                           whole [29]
26  4991865      2         release 1.1  +0.230 [5] 0.000 [5]  +0.038 [5]       0 [5]   0, 1.03       0.964 [32]   r18
    [32]                   ECO, core
                           signoff
27  9fb024d      2         make         +0.230 [5] 0.000 [5]  +0.038 [5]       0 [5]   0, 1.03       0.964 [32]   r19
    [33]                   signoff
                           --release,
                           release 1.1
                           [33]
28  12716d9      2         make         +0.234 [5] 0.000 [5]  +0.049 [5]       open    0, (n/a)      not measured r20
    [34]                   signoff
                           --record,
                           release 1.2,
                           core only
                           [34]
29  c56eaf7      2         release 1.2, +0.194 [5] 0.000 [5]  +0.061 [5]       0 [5]   0, (n/a)      0.961 [35]   r22
    [35]                   new layout,
                           core whole
                           --release
30  9e04bf2      2         make         +0.194 [5] 0.000 [5]  +0.061 [5]       0 [5]   0, (n/a)      0.961 [36]   r23
    [36]                   signoff
                           --release on
                           run 29's
                           layout, both
                           levels
31  e392436      2         SRAM         +0.074 [5] 0.000 [5]  +0.055 [5]       0 [5]   0, (n/a)      0.967 [37]   r24
    [37]                   diodes, new
                           layout from
                           the clock
                           tree, core
                           whole
                           --release
32  1c22b20      2         chip and     +0.074 [5] 0.000 [5]  +0.055 [5]       0 [5]   0, (n/a)      0.967 [38]   r25
    [38]                   shift
                           variants
                           whole
                           --release on
                           run 31's
                           layout
=== ============ ========= ============ ========== ========== ================ ======= ============= ============ ======

[1] Flow SDC (all modes in one file, ideal clocks), as the flow's own
report gives it, not the functional mode alone.

[2] RTL of commit 3e7b60f with the constraints and flow of 59e82d2, before
they were committed.

Cell counts at synthesis are 53,132 at ``FFT_MULTS`` = 4 (run 2) and 47,842
at 2 (run 3), buffers aside, with 5,645 and 5,423 flops.

[3] Measured on ``3_6_place_repair_timing.odb``, which the clock tree stage
never read (ORFS builds the tree from the database before that repair).
The stage was dropped after run 4.

[4] Constraints and flow of ``21cd248`` without scan stitching.

[5] signoff's own figures (extracted, slow corner with 1.12 times the
capacitance, fast with 0.88), worst over the modes for hold. DRC is
signoff's ``drc`` check on the core's GDS.

[6] Flow of ``ee06549`` with the wire capacitance per corner and the repair
margins that ``69c1c1c`` commits, before its scan-pin constraints. The whole
signoff run is in ``build/signoff/iboc_core``.

[7] The ECO stage's own figures on its result, equal to signoff's
``slack`` and ``electrical`` on the same database (func mode).

[8] ``flow/scripts/report_stage.tcl`` at global route with estimated wires
and the per-corner capacitance, one corner per session; worst hold over
the modes at the fast corner. Shift and capture setup +0.903 ns (slow).

[9] The ECO stage's own figures (``flow/scripts/eco.tcl``) on its corner
SPEF, from the flow's merged SDC, in which test-clock paths add hold
misses that no sign-off mode has; "before" is the routed database (rows 8r
and the input of 10), "after" the ECO's result.

[10] ``flow/scripts/eco_timing.tcl`` on run 8e's result and its fast SPEF,
one sign-off mode per session.

[11] ``make signoff FLOW_CORES=6`` in a clean clone of ``f5ac870`` with an
empty build folder: synthesis to detailed routing ran (synth 94 s, cts
930 s, grt 662 s, route 1,620 s) with the same stage keys as run 10; it
was stopped before its ECO stage, which failed in run 10 at that commit
(GRT-0116, then DRT-0352) and was fixed in ``029128f`` and ``95a4d9d``.

[12] Router markers after the ECO's detailed routing; signoff's own
figures for run 10 are in ``runs/r06_views_eco.rst``.

[13] Flow content of ``95a4d9d``: stages to detailed routing from the
kept build folder of ``d0bf92c`` (same stage keys), then the ECO and the
finish of the variant ``eco``. Global route: func setup +0.132 ns (slow,
``report_stage.tcl``). Eight threads.

[14] ``make signoff FLOW_CORES=8`` in a clean clone of ``d63478b`` with an
empty build folder, eight threads: synth 117 s, floorplan 19 s, global
placement 95 s, placement 161 s, clock tree 1,099 s, global route 711 s,
detailed route 1,431 s, ECO 2,544 s, finish 269 s. Every figure of the
flow, the ECO's included, equals run 10's, whose stage keys differ only by
the SDC's chain-head bound. Figures are signoff's whole run of the core
(``runs/r07_clean_signoff.rst``).

[15] Run 10's routed database repaired by the ECO of ``cd5ff58`` (four
threads), finished as its own variant and judged by a whole ``signoff``
run of the core with the SDC of ``0aba9e2``. The kernel's out-of-memory
killer stopped that run's own process (22 GB) while its ``drc`` ran beside
run 11's sign-off; every other check had reported. Hold is from its
``signoff --only timing`` run.

[16] As run 12, with an ECO step that moved two ``fe_clk`` leaf buffers to
the centre of their sinks; ``signoff --only timing``. The clock slew it
aimed at rose from 432 to 439 ps, so the step was not committed.

[17] ``make signoff FLOW_CORES=8`` in a clean clone with an empty build
folder, started at ``d5fc976`` and stopped by GRT-0116 in global route;
the clone was moved to ``51e6a45`` (layer adjustments at that stage) and
started again in the same build folder, where synthesis to the clock tree
kept their stage keys. Synth 95 s, floorplan 20 s, global placement 104 s,
placement 202 s, clock tree 365 s, global route 579 s, detailed route
2,643 s. WNS, TNS and hold are the first ECO round's result on its own
extraction and the merged SDC (before it: -0.780 ns, 16 endpoints). The
session's runs ended in the second round. The session's runs ended while the ECO's first round ran its
antenna rounds.

[18] Router markers after the first ECO round (3 after the flow's
detailed routing).

[19] The second ECO round of ``cfd5d52`` on run 12's routed result, four
threads, finished as its own variant; ``signoff --only timing``.

[20] A third ECO round on run 15's result that also routed again the 298
nets routed over three times their pins' span plus 100 um; router
violations after 13 iterations (78 minutes), when it was stopped. Not
committed.

[21] The floorplan of ``8f8bb87`` without its release of the north-west
region, and the fitted layer RC of ``5da096c``, from a working tree; eight
threads. 213 nets over the detour bound at global route (run 14: 276),
107 of them at the foot of the north-west region.

[22] ``make signoff FLOW_CORES=8`` in a clean clone of ``c99b661`` with an
empty build folder. Synth 96 s, floorplan 20 s, global placement 266 s,
placement 144 s, clock tree 362 s, global route 278 s (no overflow, 37
nets over the detour bound). Detailed routing stood at 554 violations
after 12 iterations, 461 of them on Metal4 over the loop-state memory, and
was stopped. At ``c78c40b`` (Metal4 closed over the SRAMs) the clone went
on from the clock tree and stood at 636 after 12 iterations, on TopMetal1
and Metal5 at the same place, and was stopped again.

[23] From run 18's clock tree with TopMetal1's global-route adjustment at
0.5, seven threads: 119 nets over the detour bound, router violations
13,903, 2,290, 1,576, 34, 6, 6 and 0 in iterations 0 to 6.

[24] Run 18's clone moved to ``30504a0`` and ``make signoff FLOW_CORES=8``
started again; synthesis to the clock tree kept their stage keys. Global
route 297 s, detailed route 1,278 s (0 violations), ECO 1,459 s (two
rounds of 827 and 625 s), final 251 s, fill 221 s, the flow 73 minutes
in all. Before the fill stage the clone was moved to ``4b6a3c2``, whose
fill keeps the flow's fill; the earlier stages have the same keys at both
commits. After the fill, make was stopped and its remaining steps were
run by hand, the views and chip beside the core's signoff run, to finish
within the session; the core's first signoff run was stopped by the
kernel's out-of-memory killer (its own process at 31 GB beside the chip's
run) and run again alone. Figures are signoff's own (see
``runs/r10_floorplan_rework.rst``).

[25] ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record`` in a clean clone
with an empty build folder, started at ``7225b28``, stopped in global route
and started again at ``1fcc6a7`` (synthesis to the clock tree kept their
keys): synth 71 s, floorplan 14 s, global placement 258 s, placement 140 s,
clock tree 300 s, global route 306 s, detailed route 1,164 s, ECO 1,703 s
(762 and 935 s, the second with 433 s of decap swap), final 466 s, fill
255 s. The checkout was moved to ``12ae4bb`` (bench, pending rows, no flow
input) before sign-off. The core's sign-off inside make was stopped by the
out-of-memory killer after 27 minutes; make was stopped and the steps
after it were run by hand at ``b7f0370``, which passes ``-j 6`` to
signoff: the core's whole run (1 h 36 min, SIGNOFF PASS, recorded), then
at ``d88cbbf`` the chip's (chip fill rebuilt with ``8f10132``), the scan
simulation and the own checks (see
``runs/r11_decap_record.rst``).

[26] Run 21's ECO result (copied build folder, stage keys unchanged), then
at ``ef5c4a9`` the final stage (575 s; the flow's fill rules without
TopMetal2), the core's fill (332 s; TopMetal2 outside the chip's strap
lanes, Metal2 packed tighter), the views and the chip; the core's
sign-off alone (1 h 31 min, SIGNOFF PASS, recorded, figures equal to run
21's), then at ``bfc86ab`` the chip's run, the scan simulation, the own
checks and the chip DRC stand-in side by side (stand-in passes with 0
markers, chip Metal2 36.63%); then ``signoff``'s drc of the chip alone
(``-j 8``, 51 minutes, pass). Not one ``make signoff`` from a clean
checkout (see ``runs/r12_strap_lanes.rst``).

[27] ``make signoff FLOW_CORES=8`` in a clean clone of ``8933e1e`` with an
empty build folder. Synth 73 s, floorplan 15 s, global placement 209 s,
placement 133 s, clock tree 266 s, global route 259 s, detailed route
1,150 s, ECO 1,723 s, final 511 s, fill 287 s. The first invocation asked
for ``--record --release``, which ``signoff`` refuses, and the same target
with ``--record`` then ran in the same build folder with every stage up to
date: the core's sign-off passed (about 80 minutes alone), the chip's was
stopped by the out-of-memory killer at 44.5 GB beside the scan simulation
and the own checks. Apart from make, a run at ``-j 1`` was stopped for
time after 52 minutes, and a run at ``-j 6`` with nothing beside it
passed in 52 minutes (SIGNOFF PASS, 43.6 GB at the peak; see
``runs/r13_clean_make_signoff.rst``).

[28] Release 1.0. ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--release`` in
a clean clone of ``a2db86f`` with an empty build folder, run to its end in
one invocation. Synth 61 s, floorplan 13 s, global placement 185 s,
placement 112 s, clock tree 230 s, global route 253 s, detailed route
1,061 s, ECO 1,679 s (rounds of about 735 and 945 s), final 502 s, fill
279 s; the core's sign-off 52 minutes alone, the chip's 57 minutes beside
the scan simulation, both SIGNOFF PASS with ``--release`` and their
figures within the record; the own checks pass but ``check-detours`` (119
nets). The netlist, DEF and LEF equal run 23's byte for byte, the GDS
differs only in its time stamps (``strmcmp``), and the Liberty views only
in the order of ``rst_n``'s timing groups (see
``runs/r14_release_1_0.rst``).
After the run, on its build, each shift variant ran whole with
``--record`` (``iboc_core_shift`` 87 minutes, ``iboc_chip_shift`` 60
minutes, both SIGNOFF PASS; see ``runs/r14_release_1_0.rst`` and
``runs/r15_shift_variants.rst``).

[29] ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--release`` in a clean clone
of ``a55c2ba`` with an empty build folder, run to its end in one
invocation: core, chip beside the scan simulation, core shift variant and
chip shift variant, each ``signoff`` run whole, then the own checks.
Synth 72 s, floorplan 15 s, global placement 264 s, placement 139 s,
clock tree 280 s, global route 277 s, detailed route 1,160 s, ECO
1,743 s, final 482 s, fill 332 s; the core's sign-off 58 minutes, the
chip's 60, the core's shift variant 52, the chip's 59, the
whole make 316 minutes. All four SIGNOFF PASS with ``--release`` and
their figures within the record; the own checks pass but
``check-detours`` (119 nets). The netlist, DEF and SDC equal run 24's
byte for byte (see ``runs/r16_make_signoff_shift.rst``).

[30] The synthesis report, with every flop at its scan-flop area and the
ABC buffers aside, before placement and repair (``runs/r02_first_synthesis.rst``
and ``runs/r03_fft_mults_2.rst``).

[31] signoff's ``cell_area_um2`` of 963,270 um2, which run 21 wrote to
``runs/signoff.csv`` with ``--record``. Runs 22 and 23 recorded the same
figures. Runs 24 and 25 rebuilt the netlist and DEF of run 23 byte for
byte and passed the ``record`` check (main figures within 2% of the file),
so their area is the recorded one.

[32] Release 1.1 as a functional ECO on release 1.0's routed core, which
run 26 rebuilt on a new machine from the inputs of runs 24 and 25 and
recorded in ``eco/base.sha256``: the patched RTL synthesized, its changed
cones copied in, placed and routed alone, then the flow's finish as
variant ``v1_1``. Figures are those of ``iboc_core_eco``'s whole
``signoff`` run with ``--record`` (SIGNOFF PASS, 30 checks); the area is
its ``cell_area_um2`` of 963,911 um2. The chip was not run whole. See
``runs/r18_release_1_1_eco.rst``.

[33] ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--release`` in a new clone of
``9fb024d``: release 1.0 rebuilt to the released layout, the ECO, and
SIGNOFF PASS on ``iboc_core_eco`` (31 checks) and ``iboc_chip_eco`` (32,
its first drc and lvs), in 3 h 58 min with a largest process of 45.1 GB.
The ECO chip was built again by hand before its sign-off and three own
checks were run again, for two faults of the make files fixed in
``f2259e9`` and ``07c4924``, so it is not a clean run. Both shift variants
ran whole on run 26's build, the same layout. Step times and memory per
step are in ``runs/r19_release_1_1_signoff.rst``.

[34] Release 1.2 as a new layout of the whole core: ``make final`` from
``944c2de``'s flow inputs (the second ECO round run by hand with the
stage's command and ``12716d9``'s script), then ``make signoff
FLOW_CORES=8 SIGNOFF_ARGS=--record`` of ``12716d9`` in the working clone.
Slacks are from the core's whole run's timing reports. Every check of that
run that finished passed, but its ``drc`` with the kit's extra rules had
not finished when the run was stopped, so it has no verdict and recorded
no figures; the chip's run did not start. See ``runs/r20_release_1_2.rst``.

[35] Release 1.2 laid out again with the refused header's order and the
offset path's soft clear: ``make final views chip chip-image
FLOW_CORES=8`` at ``f6c9950``, the core's figures recorded by ``signoff
run --record --only`` of the checks that give them, then the core's whole
``signoff`` run with ``--release`` at ``c56eaf7``. Figures are that run's;
the area is its ``cell_area_um2`` of 960,587 um2. The chip's whole run did
not run. See ``runs/r22_release_1_2_layout.rst``.

[36] ``make signoff SIGNOFF_ARGS=--release`` at ``9e04bf2`` on run 29's
build, after the chip's record run: SIGNOFF PASS on ``iboc_core`` (30
checks) and ``iboc_chip`` (31), the scan simulation, and every own check
but ``check-detours``. No stage was rebuilt, so the figures are run 29's;
the area is the core's ``cell_area_um2`` of 960,587 um2. The core's
shift variant whole was stopped unfinished. See
``runs/r23_release_1_2_signoff.rst``.

[37] Diodes beside the SRAMs' inputs and the gates that they drive, and
buffers at the SRAM outputs nearest their capacitance limit: ``make final
views chip chip-image FLOW_CORES=8`` in the working clone from the clock
tree of a clean clone of ``b1a69d9`` (equal stage keys), the ECO's second
round run by hand with the stage's command at ``e392436``. Then the
core's whole ``signoff`` run with ``--release``, the chip's checks that
need no whole core run as a partial run, and ``check-antenna-strict`` on
both levels. The core's run gave SIGNOFF PASS (30 checks, 73 minutes); the area is its ``cell_area_um2`` of 966,716 um2. The chip's whole run did not run. See ``runs/r24_sram_antenna_diodes.rst``.

[38] The chip's whole ``signoff`` run with ``--release`` on run 31's build
(no stage rebuilt), then both shift variants whole with ``--release``,
core first, each after its record run; the scan simulation and the own
checks beside them. Figures are run 31's core run's; the chip gave
SIGNOFF PASS (31 checks, 66 minutes), and both shift variants SIGNOFF PASS (the core's 30 checks in 72 minutes, the chip's 31 in 67). See
``runs/r25_head_signoff.rst``.
