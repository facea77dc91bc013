# Bellows-IBOC

Bellows-IBOC is a hybrid AM IBOC (HD Radio) demodulator for 120 station slots
in IHP SG13G2. Its engine runs at 90 MHz: carrier recovery per slot, a
256-point radix-4 FFT, complementary-pair combining, a per-carrier equalizer
and soft demapping for 64-QAM, 16-QAM, QPSK and BPSK. `iboc_core` holds the
logic and 13 SRAMs as one hardened block, and `iboc_chip` adds the 65 pads.
Full scan runs on four staggered group clocks in shift and capture.

![iboc_chip with its pad ring](doc/iboc_chip.png)

The picture shows `iboc_chip` as `make chip` builds it on the routed and
filled core of run 23 (`8933e1e`, the same layout as runs 22 and 24): 65 pads
with bond pads and I/O fillers, the signal pads of the west, north and
east edges facing their block pins at an 82 um pitch, the 20 um supply
ring on TopMetal1 and TopMetal2, the TopMetal2 straps over the core in the
lanes that the core's fill leaves free, and inside the core the south row
of three 2048-word banks, two more in the north-east, the FFT input
buffers and the loop-state memory low in the west of the middle band, the
working set in its centre and the soft-bit buffer in its east.

## Status

**Run 25** is one `make signoff FLOW_CORES=8 SIGNOFF_ARGS=--release` in a
clean clone of `a55c2ba` with an empty build folder, which ran to its end
in one invocation in 316 minutes (`runs/r16_make_signoff_shift.rst`). It
gave, each with `--release` at `-j 6` and its figures within the record
of `runs/signoff.csv`:
- **SIGNOFF PASS iboc_core** (30 checks), alone, in 58 minutes.
- **SIGNOFF PASS iboc_chip** (31 checks, drc and lvs of the whole chip
  included), beside the scan simulation, in 60 minutes.
- **SIGNOFF PASS iboc_core_shift** (30 checks), alone, in 52 minutes.
- **SIGNOFF PASS iboc_chip_shift** (31 checks), alone, in 59 minutes.
- The scan simulation and every own check pass, but `check-detours`
  (119 nets, listed), so make ends with that check's failure.

Its netlist, DEF and SDC are byte for byte those of run 24, and every
signoff figure of both levels equals run 24's, but the core's mutant
score (96.7%, with the bench of `08e7fd7`).

**Release 1.0** is commit `a2db86f`, signed off by run 24, the same
layout (`runs/r14_release_1_0.rst`). `make handoff HANDOFF_RUN=24` packs
the 22 hand-off views of run 24 with their manifest and reads each back
(HANDOFF PASS).

The chip's run needs about 44 GB at its peak (run 24: 43.9 GB in its own
process, 1.8 GB of the machine left beside the scan simulation; run 25:
43.9 GB again, 2.7 GB left), so a machine of 47 GB needs some swap as a guard (24 GB here).

In runs 24 and 25 the core meets every mode at every corner: func setup
+0.231 ns (slow), hold +0.037 ns (func, fast), shift setup +1.301 ns and
hold +0.085 ns, capture setup +1.955 ns and hold +0.085 ns, with no slew,
capacitance, fanout or clock-slew miss (worst clock slew 85.5 ps). Its drc
with the kit's density deck passes with 0 markers, as do lvs, routing,
antenna, power (45.12 mW), IR (0.103%), gatesim, equiv, crossings, mutants
(96.7% in run 25) and coverage (98.47% lines, 98.51% branches).

`make signoff` runs both shift variants whole, after the chip, in the
order core, chip, core shift, chip shift, because `signoff` counts the
core block in the chip at the power of the core's latest whole run. The
specification, section 6.2, states that the SPI port holds one frame
while `clk_core` is stopped after `rst_n` (checked by the bench's `spi`
case).

After run 25, two test-mode findings were fixed in the documents and the
benches, with no change to the design or its constraints:
- Nothing timed the change of `scan_en` between shift and capture. At the
  0 to 2.5 ns after a `test_clk` edge that the integration notes gave for
  every input, `scan_en` misses hold by up to 3.006 ns (flat, slow). The
  notes and the specification now give `scan_en` its own window, 3.25 to
  5.75 ns after an edge at the pins, and `make check-scan-enable` times it
  flat against every group clock at both corners (runs 24 and 25: setup
  +0.220 ns, hold +0.244 ns).
- The scan simulation now compares the state captured at the slow and
  fast corners flop by flop (run 24's netlist: 5,435 flops, 0 differ; 711
  unknown at both, the SRAMs' read registers and the flops they feed,
  which a pattern must mask). The `sb_last` difference listed before came
  from the bench's sample window: at the slow corner `sb_last` settles
  12 ns after its group's edge and was counted one sample late.

Open:
- `make signoff` takes 316 minutes (run 25), within six hours but not
  well within them. The four whole `signoff` runs take about 229
  minutes of it, and each needs most of the machine's memory, so they run
  one after the other.
- 119 nets at global route over three times their span plus 100 um, where
  carrier recovery and the FFT sit on both sides of the loop-state memory
  and of the working-set column (`make check-detours`, runs 24 and 25;
  run 15 had 298).
- Mutant survivors 26, 105 (core) and 95, 104, 113 (chip) change no
  output, which `make prove-mutants` proves by k-induction for each
  against a copy of its unit. `signoff`'s own proofs do not settle them,
  so its mutants check still lists them (run 25).
- The chip's sign-off leaves little of a 47 GB machine free (see above).
- `check-scan-enable`'s margins are thin at the slow corner (+0.220 ns
  setup into `u_spi.miso_q` on group 0's falling edge, +0.244 ns hold),
  and the upper bound assumes a `test_clk` duty cycle of 50%. The flow
  does not repair toward this window; only the own check would show a
  miss in a new layout.
- The scan bench changes `scan_en` 8.25 ns after a group 3 edge, which
  its sequence allows (flat bounds for changes after group 3 only: 1.366
  to 10.905 ns, slow) but which lies outside the window given to the
  tester. The bench does not time the capture window, and the zero-delay
  run loads other random data than the SDF runs, so it is not compared.
- The scan simulation of run 25 is that of `a55c2ba`; the captured-state
  comparison ran on run 24's netlist, which run 25 repeats byte for byte.
- While the group check was written, a second call of the bench's
  `pulse_reset` in one run was once seen not to release `rst_n`. A probe
  run of the committed bench with `pulse_reset` in the check's place
  released it, so the cause is not known. The new checks drive `rst_n`
  themselves.

Figures below name their run; `runs/runs.rst` and the records in `runs/`
give the details.

The RTL was frozen at commit `21cd248`. It has changed once since, at
`3ab42a7`, for the weak fresh station finding of the design review (a
failing model test and bench case). The outline at the freeze is the
chip's core of 2,747.5 x 2,744.3 um inside a die of 3,498 um square, which
puts the core's cells and macros at 52.3% of it (target 53%).

| Target | Limit | Measured | Run |
|---|---|---|---|
| `signoff` verdict | SIGNOFF PASS | `iboc_core`: PASS (30 checks); `iboc_chip`: PASS (31 checks), both with `--release` | run 24 |
| Core clock, func setup, slow corner | 0 ns | +0.231 ns | run 24 |
| Hold, every mode, fast and slow corners | 0 ns | +0.037 ns (func, fast); shift and capture +0.085 ns | run 24 |
| Shift and capture setup | 0 ns | +1.301 ns (shift, slow), +1.955 ns (capture, slow) | run 24 |
| Slew and capacitance | Liberty and SDC limits | none over, both corners | run 24 |
| Clock slew | 150 ps | 85.5 ps worst | run 24 |
| Detours at global route | none over 3 x span + 100 um, or each listed | 119 nets, across the loop-state memory and the working-set column | `make check-detours`, run 24 |
| Chip timing, all modes and corners | 0 ns | setup +2.758 ns, hold +0.669 ns (core by its views at their own corners) | run 24 |
| Cells of `iboc_core` (planned) | about 48,000 at `FFT_MULTS` = 2, corrected from the requirements' estimate of 30,000 (specification, section 7.1) | 47,848 logic cells, 65,385 placed | run 11 |
| Utilization over the chip's core | 53% | 52.34% | `make check-utilization`, run 24 |
| `fe_clk` insertion from the pad | 3.5 ns | 1.298 ns (flat, slow corner) | `make check-insertion`, run 24 |
| Hold-buffer area | under 10% of cell area | 4.42% | `make check-hold-buffers`, run 24 |
| Flat timing, both levels | 0 ns | setup +0.231 ns, hold +0.037 ns | `make check-flat-timing`, run 24 |
| `scan_en` change window at the pins | 3.25 to 5.75 ns after a `test_clk` edge (integration notes, section 5.2) | setup +0.220 ns, hold +0.244 ns (slow; fast +0.387, +1.809) | `make check-scan-enable`, runs 24 and 25 |
| IR drop, func | 0.32% (core), 1.28% (chip) | core 0.103% (1.24 mV at 45.12 mW); chip 0.073% (0.88 mV at 55.24 mW) | run 24 |
| IR drop, shift (random fill) | 0.32% (core), 1.28% (chip) | core 0.036% (0.43 mV at 25.11 mW); chip 0.041% (0.49 mV, block at 25.11 mW, 26.71 mW in all) | whole shift runs on run 24's build |
| DRC, LVS of `iboc_core` | clean | clean, with the kit's density deck (SRAMs as the kit's black boxes; Metal2 40.97%, TopMetal2 30.81% outside the chip's strap lanes, run 22); the release ran the main and density rules (590), run 23 the extra rules too (862) | run 24 |
| DRC of `iboc_chip` | clean | `signoff` drc passes (3 of 3 items; core and the kit's pads as black boxes, 857 Pad.fR noted); global Metal2 36.63% (run 22) | run 24 |
| Scan shift through every chain | passes | 8 of 8 chains, lengths 641 to 696, at zero delay and with SDF at both corners, 0 timing faults (smallest scan hold margin 0.074 ns, fast; data and scan data pins checked while the scan enable selects them); around one capture window every output holds 4 periods at least (run 24's netlist, bench of `r15`) | `make scan-sim`, run 24 |
| Latency, last sample to `sb_last` | 4,000 cycles | 2,892 (`FFT_MULTS` = 2), 2,316 (4) | `make tb-all`, `make bench-fft4` |
| Symbol period at full input rate | 4,350 cycles | 1,948 at both ends | burst run |
| Bench on RTL and the final netlist | every run passes | 12 of 12 on RTL and at gate level | `signoff` bench and gatesim, run 24 |
| Mutants, coverage | 90% lines and branches | mutants 93.3% (control 95.0%); 98.47% lines, 98.51% branches | `signoff`, run 24 |
| Crossings | entries for every crossing | pass | run 24 |
| LVS of `iboc_chip` | clean | clean, on the signed-off core | run 24 |

The table below gives the core in its functional and test modes at the
slow and fast corners, from run 24's signoff run (equal to run 23's).
Setup and hold are the worst over registers and output ports. IR is the
worst static drop at the typical corner as signoff measures it (1.0 times
each mode's power), against the core's share of 0.32%.

| Mode | Corner | Setup | Hold | Slew, capacitance | IR drop |
|---|---|---|---|---|---|
| func | slow | +0.231 ns | +0.143 ns | none over | 0.103% (1.24 mV) |
| func | fast | +5.558 ns (output `spi_miso`; +6.069 ns at a register) | +0.037 ns | none over | |
| shift | slow | +1.301 ns | +0.311 ns | none over | 0.036% (0.43 mV) |
| shift | fast | +2.143 ns | +0.085 ns | none over | |
| capture | slow | +1.955 ns | +0.317 ns | none over | (as shift) |
| capture | fast | +5.702 ns | +0.085 ns | none over | |

Open items stand in `signoff/pending`, with their reasons.

## Required tools

The project is signed off only by the installed `signoff` command (version
1.6d), and only its `SIGNOFF PASS` counts. It also needs Yosys, OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Verilator, Icarus
Verilog, KLayout, SymbiYosys with Yices, Python 3 with NumPy and pytest,
and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

    bash .ci/run

It runs `make test`: the model tests, the mutant proofs, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the flow of `iboc_core`
through global placement and scan stitching with its constraint, macro,
supply, floorplan and scan-chain checks, and `signoff run --early` on the
placed core and the chip netlist.

Other targets: `make cases` regenerates the bench vectors, `make fft-test`
runs the FFT unit test at `FFT_MULTS` 2, 3 and 4, `make tb-all` every bench
run, `make bench-fft4` the bench at four multipliers. `make place`, `cts`,
`grt`, `route`, `eco` and `final` take the core through each stage to GDS
(each stage reruns only when the content of its inputs changes; `eco`
repairs the routed core on extracted parasitics in two rounds, the second
on the first one's extraction, and `final` finishes that result and adds
the core's own fill to the kit's density rules). `make views` writes its
LEF, its Liberty per corner (one timing model per mode from that mode's
SDC, joined under mode conditions) and GDS, and `make chip` builds the
chip with its pad ring, seal ring and fill.
`make scan-sim` traces every chain and scan enable of the core's final
netlist and shifts through every chain at zero delay and with SDF at the
slow and fast corners, with each output port held for two `test_clk`
periods at least, and runs one capture window after the load, around
which every output must hold four periods, and after which the slow and
fast runs must hold the same state in every flop. `make own-checks` runs the project's own checks
(four-state reset, utilization, `fe_clk` insertion, hold-buffer area, flat
timing of both levels, the `scan_en` change window, shift-mode IR drop
and detours at global route).
`make prove-mutants` proves that each listed mutant survivor changes no
output of its unit (sby, k-induction).
`make signoff` builds every level to GDS and runs the whole `signoff` on the
core alone (with `-j $(SIGNOFF_JOBS)`, 6 by default, to stay within the
machine's memory), then the chip's whole `signoff` beside the scan
simulation, then each shift variant whole and alone (core, then chip), and
the own checks last (without their shift-mode power and IR runs). The
core's run peaks at about 35 GB and the chip's at about 46 GB (run 24), so
a machine of 47 GB needs some swap beside them. `make handoff HANDOFF_RUN=N` packs the views of both
levels for chip integration with a manifest and reads each back,
`make pad-list` writes `doc/pad_list.rst` from the chip database, and
`make ir-maps IR_MAPS_RUN=N` draws the IR maps of `doc/ir.rst` from a
sign-off run.
`build/` may be a link to a cache folder.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review |
| `rtl/` | Verilog, one module per file |
| `model/` | bit-accurate reference model, stimulus generator, model tests |
| `tb/` | chip testbench and unit benches |
| `tests/cases/` | bench vectors written by `scripts/gen_cases.py` |
| `constraints/` | SDC per mode and level |
| `flow/`, `mk/` | ORFS configuration and Tcl hooks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table and run records |
