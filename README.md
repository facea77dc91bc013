# Bellows-IBOC

Bellows-IBOC is a hybrid AM IBOC (HD Radio) demodulator for 120 station slots
in IHP SG13G2. Its engine runs at 90 MHz: carrier recovery per slot, a
256-point radix-4 FFT, complementary-pair combining, a per-carrier equalizer
and soft demapping for 64-QAM, 16-QAM, QPSK and BPSK. `iboc_core` holds the
logic and 13 SRAMs as one hardened block, and `iboc_chip` adds the 65 pads.
Full scan runs on four staggered group clocks in shift and capture.

![iboc_chip with its pad ring](doc/iboc_chip.png)

The picture shows `iboc_chip` as `make chip` builds it on the routed core
of run 6: 65 pads with bond pads and I/O fillers, the 20 um supply ring on
TopMetal1 and TopMetal2, the TopMetal2 straps over the core, and inside the
core the south row of three 2048-word banks, two more in the north-east,
and the smaller SRAMs in the middle band.

## Status

The design is **not signed off**. `iboc_core` is routed to GDS with eight
scan chains, and its whole `signoff` run (run 6) passes every check but
`slack` and `electrical`: DRC, LVS, routing, antennas, power, IR drop,
gate-level simulation, equivalence and crossings pass. The chip level is
built to a sealed, filled GDS; its timing is open because the core's timing
model carries no test-clock arcs, and its DRC did not run (the kit's deck
needs about 45 GB on the whole chip). The ECO stage (`make eco`) has run once
and is not in the default chain. Run 8, on the constraint fixes of
`244213d`, met hold in every mode at both corners at global route, with
func setup at -0.273 ns; it was not routed in time for these figures. Open
items stand in `signoff/pending` with their figures, and `runs/runs.rst`
lists the runs.

The RTL is frozen at commit `21cd248`. Later RTL changes need a reason from
a report, a review or a failing test. The outline at the freeze is the
chip's core of 2,747.5 x 2,744.3 um inside a die of 3,498 um square, which
puts the core's cells and macros at 52.3% of it (target 53%).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, func setup, slow corner | 0 ns | -1.082 ns (104 endpoints); -0.076 ns after one ECO round on run 5 | runs 6, 6e |
| Hold, fast and slow corners | 0 ns | func -0.150 ns, shift -3.62 ns, capture -2.13 ns (test-mode inputs and chain heads) | run 6 |
| Shift and capture setup | 0 ns | +0.38 ns (slow) | run 6 |
| Slew and capacitance | Liberty and SDC limits | 37 slew, 16 capacitance pins over (slow) | run 6 |
| Cells of `iboc_core` (planned) | about 30,000 | 47,848 logic cells | run 6 |
| Utilization over the chip's core | 53% | 52.3% | `make check-utilization`, runs 6 and chip |
| `fe_clk` insertion from the pad | 3.5 ns | 1.79 ns (flat, slow corner) | `make check-insertion` |
| Hold-buffer area | under 10% of cell area | 4.63% | `make check-hold-buffers`, run 6 |
| Flat timing, both levels | 0 ns | setup -1.082 ns, hold -3.303 ns (the core's misses) | `make check-flat-timing`, run 6 and chip |
| IR drop, func | 0.32% (core), 1.28% (chip) | core 0.106% (1.27 mV at 44.9 mW); chip 0.071% with the core at its functional power (the chip's own func run took no core current) | run 6, chip, `make check-shift-ir` |
| IR drop, shift (random fill) | 0.32% (core), 1.28% (chip) | core 0.053% at 25.7 mW; chip 0.071% | `make check-shift-ir` on run 6 |
| DRC, LVS of `iboc_core` | clean | clean (SRAMs as the kit's black boxes) | run 6 |
| Scan shift through every chain | passes | 8 of 8 chains, lengths 648 to 707 | `make scan-sim` on run 6 |
| Latency, last sample to `sb_last` | 4,000 cycles | 2,892 (`FFT_MULTS` = 2), 2,316 (4) | `make tb-all`, `make bench-fft4` |
| Symbol period at full input rate | 4,350 cycles | 1,948 at both ends | burst run |
| Bench on RTL and the final netlist | every run passes | 11 of 11 on RTL; gate-level runs of the routed core pass from random starts | `signoff` bench and gatesim, run 6 |
| Mutants (all, control) | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 on `iboc_chip`; 26 of 30, 18 of 20 on `iboc_core` | `signoff --only mutants` at `7a318c1` |
| Coverage, lines and branches | 90% | 98.27%, 98.36% at both levels | `signoff --only coverage` at `7a318c1` |
| Early checks (constraints, exceptions, SDC) | pass | pass at both levels | `signoff --early` |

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
`grt`, `route` and `final` take the core through each stage to GDS (each
stage reruns only when the content of its inputs changes), `make eco` and
`final-eco` repair the routed core on extracted parasitics, `make views`
writes its LEF, Liberty per corner and GDS, and `make chip` builds the chip
with its pad ring, seal ring and fill. `make scan-sim` shifts through every
chain of the core's final netlist, and `make own-checks` runs the project's
own checks (four-state reset, utilization, `fe_clk` insertion, hold-buffer
area, flat timing of both levels, shift-mode IR drop). `make signoff`
builds every level to GDS and runs `signoff` on both levels, the scan
simulation and the own checks; it has not yet run from a clean checkout.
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
