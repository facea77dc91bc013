# Bellows-IBOC

Bellows-IBOC is a hybrid AM IBOC (HD Radio) demodulator for 120 station slots
in IHP SG13G2. Its engine runs at 90 MHz: carrier recovery per slot, a
256-point radix-4 FFT, complementary-pair combining, a per-carrier equalizer
and soft demapping for 64-QAM, 16-QAM, QPSK and BPSK. `iboc_core` holds the
logic and 13 SRAMs as one hardened block, and `iboc_chip` adds the 65 pads.
Full scan runs on four staggered group clocks in shift and capture.

![iboc_core after detailed placement](doc/iboc_core_place.png)

The picture shows `iboc_core` after detailed placement (run 4 of
`runs/runs.rst`): the south row of three 2048-word banks, two more in the
north-east, and the smaller SRAMs in the middle band.

## Status

The design is **not signed off**. The RTL, its bench and the flow through
placement of `iboc_core` are in; scan stitching, clock trees, routing, GDS
and the chip level are not built yet, so most of `signoff` has not run. RTL
freeze is not declared. The figures below are from commit `51b7134` unless
the table names another run; `runs/runs.rst` lists the runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, slow corner, func setup at placement | 11.111 ns, WNS >= -0.56 ns | WNS +0.087 ns, TNS 0 (estimated wires, ideal clocks) | run 4 |
| Cells of `iboc_core` (planned) | about 30,000 | 47,842, buffers aside (`FFT_MULTS` = 2) | run 3 |
| Utilization of the core | 53% | 53% after placement repair, core 2,692 um square | run 4 |
| Latency, last sample to `sb_last` | 4,000 cycles | 2,892 (`FFT_MULTS` = 2), 2,316 (4) | `make tb-all`, `make bench-fft4` |
| Symbol period at full input rate | 4,350 cycles | 1,948 at both ends | burst run |
| Bench on RTL | every run passes | 10 of 10 | `signoff --only bench`, both levels |
| Mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 on `iboc_chip`; 23 of 30, 18 of 20 on `iboc_core` (open) | `signoff --only mutants` at `34ae148` and `1684082` |
| Early checks (constraints, exceptions, SDC) | pass | pass at both levels | `signoff --early` |
| Hold, routing, DRC, LVS, IR drop, power | per limits | not run | |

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
lock,design,bench,mutants` on both levels, the flow of `iboc_core` through
global placement with its constraint, macro, supply and floorplan checks,
and `signoff run --early` on the placed core and the chip netlist.

Other targets: `make cases` regenerates the bench vectors, `make fft-test`
runs the FFT unit test at `FFT_MULTS` 2, 3 and 4, `make tb-all` every bench
run, `make bench-fft4` the bench at four multipliers, `make place` the core
through detailed placement. `build/` may be a link to a cache folder.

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
