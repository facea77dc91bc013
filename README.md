# Bellows-IBOC

Bellows-IBOC is a hybrid AM IBOC (HD Radio) demodulator for 120 station slots
in IHP SG13G2. Its engine runs at 90 MHz: carrier recovery per slot, a
256-point radix-4 FFT, complementary-pair combining, a per-carrier equalizer
and soft demapping for 64-QAM, 16-QAM, QPSK and BPSK. `iboc_core` holds the
logic and 13 SRAMs as one hardened block, and `iboc_chip` adds the 65 pads.
Full scan runs on four staggered group clocks in shift and capture.

![iboc_chip with its pad ring](doc/iboc_chip.png)

The picture shows `iboc_chip` as `make chip` builds it on the routed core
of run 10 (`95a4d9d`): 65 pads with bond pads and I/O fillers, the 20 um
supply ring on TopMetal1 and TopMetal2, the TopMetal2 straps over the
core, and inside the core the south row of three 2048-word banks, two more
in the north-east, and the smaller SRAMs in the middle band.

## Status

The design is **not signed off**. `make signoff` has run whole from a clean
checkout: run 11, a clean clone of `d63478b` with an empty build folder
and eight threads, built the core and the chip to GDS and ran every sign-off
step in about 3.5 hours. Since then the flow SDC holds `test_mode` false
(the clock tree stage took 365 s instead of 1,099 s, and repair at global
route ends met instead of stopping at -0.547 ns), and the ECO runs two
rounds, the second on the first one's extraction. That second round, run
on run 12's database (run 15), took func setup from -0.217 ns to +0.280 ns.
A whole `make signoff` with both changes (run 14, `51e6a45`) passed
global route only with smaller layer adjustments and routed in 1.85 times
run 11's time. Its first ECO round ended at +0.325 ns of func setup on its
own extraction and the merged SDC, but with 22 router markers, and the
session's runs ended in its second round.
Figures below name their run; `runs/runs.rst`, `runs/r07_clean_signoff.rst`
and `runs/r08_two_round_eco.rst` give the details.

`iboc_core`'s whole `signoff` run (run 11) passes 25 checks, among them
drc, lvs, crossings, gatesim, equiv, power and IR drop. Open in the latest
figures (run 15): hold -0.003 ns at one func endpoint at the fast corner,
6 slew and 7 capacitance pins at the slow corner, and 6 clock pins over
the clock slew limit at the typical corner, all on one `fe_clk` leaf. Those
nets, and 298 others, are routed three or more times longer than their
pins' span, in the channel under the west SRAMs' pins, in the north-west
corner and at the middle SRAMs' data pins. `iboc_chip` (run 11, every
check but `drc`) passes 27 checks, lvs with the core as a signed-off block
among them; timing in all three modes at all corners has setup +2.31 ns
and hold +0.967 ns worst. Its `levels` check waits for a passing core.
The chip's DRC cannot run in `signoff` on this machine (a `tool:` row in
`signoff/pending`); `make check-chip-drc` stands in and has not finished on
the whole chip, while its density part shows the core's metal fill too
sparse for the chip's density rules (run 10's core: Metal1 26.6%, Metal2
30.0% over the core, against 35%; KLayout estimate).

The RTL is frozen at commit `21cd248`. Later RTL changes need a reason from
a report, a review or a failing test. The outline at the freeze is the
chip's core of 2,747.5 x 2,744.3 um inside a die of 3,498 um square, which
puts the core's cells and macros at 52.3% of it (target 53%).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, func setup, slow corner | 0 ns | +0.280 ns (two-round ECO on run 10's route); -0.461 ns in run 11 | run 15 |
| Hold, every mode, fast and slow corners | 0 ns | -0.003 ns at one func endpoint, fast (run 15); +0.009 ns (run 11, core and flat) | runs 11, 15 |
| Shift and capture setup | 0 ns | +0.818 ns (slow, flat) | run 11 [a] |
| Slew and capacitance | Liberty and SDC limits | 6 slew, 7 capacitance pins over (slow) | run 15 |
| Clock slew | 150 ps | 431 ps at 6 clock pins on one `fe_clk` leaf, typical corner | runs 11, 12, 15 |
| Chip timing, all modes and corners | 0 ns | met: setup +2.31 ns, hold +0.967 ns (core by its views) | run 11 |
| Cells of `iboc_core` (planned) | about 48,000 at `FFT_MULTS` = 2, corrected from the requirements' estimate of 30,000 (specification, section 7.1) | 47,848 logic cells, 65,385 placed | run 11 |
| Utilization over the chip's core | 53% | 52.38% | `make check-utilization`, run 11 |
| `fe_clk` insertion from the pad | 3.5 ns | 1.80 ns (flat, slow corner) | `make check-insertion`, run 11 |
| Hold-buffer area | under 10% of cell area | 4.65% | `make check-hold-buffers`, run 11 |
| Flat timing, both levels | 0 ns | setup -0.461 ns (the core's miss), hold +0.009 ns | `scripts/flat_timing.sh` on run 11 with the SDC of `59568a1` [a] |
| IR drop, func | 0.32% (core), 1.28% (chip) | core 0.105% (1.26 mV at 45.3 mW); chip 0.072% (0.86 mV at 55.4 mW) | run 11 |
| IR drop, shift (random fill) | 0.32% (core) | core passes at 26.2 mW | `iboc_core_shift.toml`, run 10 |
| DRC, LVS of `iboc_core` | clean | clean (kit deck without density; SRAMs as the kit's black boxes) | run 11 |
| DRC of `iboc_chip` | clean | not run: `signoff` 1.6d passed 36 GB before any deck ran (`tool:` row); the stand-in's density part found the core's metal fill too sparse (run 6 core) | see `signoff/pending` |
| Activ density of the chip | 35% global, 25% per window | 35.9%, windows 27.4% to 44.2% (run 6 core, new fill, estimate from merged layers) | KLayout |
| Scan shift through every chain | passes | 8 of 8 chains, lengths 648 to 707; every output held 4 `test_clk` periods at least; 5,424 scan enables follow `scan_en`, 2 are tied low | `make scan-sim`, run 11 (output hold and scan enables: the bench of `b85b65b` on run 11's netlist) |
| Latency, last sample to `sb_last` | 4,000 cycles | 2,892 (`FFT_MULTS` = 2), 2,316 (4) | `make tb-all`, `make bench-fft4` |
| Symbol period at full input rate | 4,350 cycles | 1,948 at both ends | burst run |
| Bench on RTL and the final netlist | every run passes | 11 of 11 on RTL; gate-level runs of the routed core pass from random starts | `signoff` bench and gatesim, run 11 |
| Mutants, coverage | 90% lines and branches | mutants pass; 98.27% lines, 98.36% branches | `signoff`, run 11 |
| Crossings | entries for every crossing | pass | runs 11, 12 |
| LVS of `iboc_chip` | clean | clean, the core as a block signed off by its own drc and lvs | run 11 |

[a] Within run 11, `make check-flat-timing` read the SDC of `d63478b`,
whose chain-head walk stopped at the pads of the flat chip: the chain heads
then kept the 11.111 ns bound behind `fe_data`'s input delay, and the check
read func setup -27.84 ns and capture -4.02 ns. The walk now starts at the
scan data pins and goes back to a port or the core's boundary; on run 11's
netlists and parasitics it finds the eight heads at both levels, and the
check reads the figures above (FLAT FAIL only on the core's own setup miss).

Open items stand in `signoff/pending`, with their reasons.

## Required tools

The project is signed off only by the installed `signoff` command (version
1.6d), and only its `SIGNOFF PASS` counts. It also needs Yosys, OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Test command

    bash .ci/run

It runs `make test`: the model tests, `signoff run --only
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
periods at least. `make own-checks` runs the project's own checks
(four-state reset, utilization, `fe_clk` insertion, hold-buffer area, flat
timing of both levels, shift-mode IR drop, detours at global route, and
the kit's DRC deck on the chip in deep mode, which stands in for
`signoff`'s chip DRC). `make signoff` builds every level to GDS and runs
the whole `signoff` on the core, `signoff` on the chip without its `drc`
check (which outgrows this machine, see `signoff/pending`), the scan
simulation and the own checks but `check-chip-drc`, which takes hours and
runs on its own. `make handoff HANDOFF_RUN=N` packs the views of both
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
