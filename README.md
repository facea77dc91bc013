# Bellows-IBOC

Bellows-IBOC is a hybrid AM IBOC (HD Radio) demodulator for 120 station slots
in IHP SG13G2. Its engine runs at 90 MHz: carrier recovery per slot, a
256-point radix-4 FFT, complementary-pair combining, a per-carrier equalizer
and soft demapping for 64-QAM, 16-QAM, QPSK and BPSK. `iboc_core` holds the
logic and 13 SRAMs as one hardened block, and `iboc_chip` adds the 65 pads.
Full scan runs on four staggered group clocks in shift and capture.

![iboc_chip with its pad ring](doc/iboc_chip.png)

`iboc_chip` of release 1.2 on the routed and filled core of run 28
(`12716d9`), as `make chip` builds it.

## Targets and results

**Release 1.2** mends four faults of release 1.1. A core soft reset could
move the soft-bit pins at a falling `sb_clk` edge and drop a job from
`JOB_COUNT`, both soft resets could move `ofs_*` between `fe_clk` edges,
and a retune-flagged header refused for a disabled slot left the slot's
report outstanding until a reset (specification, sections 2.3 and 6.2;
interface description, sections 3 and 4). Release 1.2 is a new layout of
the whole core from RTL that also holds release 1.1's SPI change.
Run 28 is `make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record` of
`12716d9` in the working clone, on a flow built from the same inputs by
`make final` just before. The core's whole run passed every check that had
finished, but its `drc` with the kit's extra rules was still running when
the run was stopped, so it has no verdict and recorded no figures, and
the chip's whole run, the scan simulation and the own checks did not
start. Release 1.2 is not signed off and not marked.

| Release 1.2 target | Limit | Measured, run 28 |
|---|---|---|
| `signoff` verdict, core | SIGNOFF PASS | none: 27 checks passed and 2 were not applicable (lvs, routing, gatesim and mutants among them); `drc` unfinished when the run was stopped |
| `signoff` verdict, chip | SIGNOFF PASS | not run; the chip is built on release 1.2's views |
| Core func setup, hold | 0 ns | +0.234 ns (slow), +0.049 ns (fast) |
| Shift and capture setup, hold | 0 ns | +1.582, +0.071 ns; +1.781, +0.071 ns |
| Slew and capacitance | Liberty and SDC limits | none over (`electrical`, 28 of 28) |
| IR drop, func and shift | 0.32% (core), 1.28% (chip) | core 0.12% (1.44 mV, func), 0.042% (25.27 mW, shift, SIGNOFF PARTIAL); chip not run |
| LVS, routing, antennas of the core | clean | `lvs` 13 of 13, `routing` 5 of 5, `antenna` pass |
| Crossings | an entry for every crossing | 17 of 17 |
| Bench, RTL and gate level | every run passes | 17 of 17 `make tb-all` runs; `bench` 18 of 18 and `gatesim` 24 of 24 in the core's run |
| Mutants, coverage | 90% | core 96.7% (control 95.0%), survivors 26, 105; chip 96.7% (90.0%), survivors 31, 95, 106, each proved to change no output (`make prove-mutants`); 98.49% lines, 98.53% branches |
| Scan shift and capture | passes | not run on release 1.2 |
| Own checks | pass | not run on release 1.2 |
| Die | (none) | 3,502 um square (3,498 um on releases 1.0 and 1.1) |
| `make signoff`, clean | under 5.5 hours | not measured; the flow's stages took 2 h 32 min to GDS in the working clone |

**Release 1.1** (`744cefb`, run 27) was a functional ECO on release 1.0's
routed core. Its scripts, patches and sign-off files are kept in `eco/` and
run at `744cefb` (`eco/README.md`); nothing at the head builds them.
**Release 1.0** is commit `a2db86f` (tag `v1.0`, run 24). The README's
tables of both releases as of run 27 are in
[the README history of run 27](runs/r21_readme_history_1_1.rst), and
[the status history as of run 25](runs/r17_readme_history.rst) holds the
older status.

## Closed and open

Closed, in full in [run 28's record](runs/r20_release_1_2.rst):
- The four faults of release 1.1, each with a bench case that fails on release 1.1's RTL and passes on release 1.2's (`softbitcut`, `jobcount`, `offsetcut`, `retunerefused`, which sign-off runs after `+case=cutoff`), and the reference model and its test for the retune rule.
- The offset pins' soft clear enters `fe_clk` through a synchronizer fed by a `clk_core` register, which signoff's `crossings` check asked for.
- The rules in the documents: the retune rule (specification, section 2.3), the edges at which a cut report or job ends (interface description, section 4), the event timing bounds (section 3.1), the SPI inputs' falling edge (integration notes, section 3.2), the unused `CONTROL` bits, the latency's reference edges and the gap between reports.
- The mutant proofs for the new draw: 6 of 6 pass, and each control fails.
- Release 1.1's ECO files moved to `eco/`, outside the build and CI; they run at `744cefb`.

Open:
- Release 1.2 is not signed off: the core's `drc` did not finish in run 28, and the chip's whole run, the chip's shift power and IR, the scan simulation and the own checks have not run on it. Then a clean `make signoff` with `--release` marks it.
- The shift variants have not run whole on release 1.2's layout; the core's power and IR in shift passed (SIGNOFF PARTIAL).
- No hand-off of release 1.2 (`make handoff`).
- `make check-detours` has not run on release 1.2 (119 nets on releases 1.0 and 1.1).
- A long run of accepted headers with no sample words between them overruns the sample FIFO at 90 MHz, and a retune-flagged header lost there keeps its slot's report outstanding until the next flagged header or a reset (specification, section 2.3).
- The flow ECO's second round left out two `repair_design` passes that stopped with RSZ-0074 (run 28's record, section 5); signoff's electrical check judges the result.
- Mutant survivors, each proved to change no output by `make prove-mutants`, are still listed by `signoff`.
- `check-scan-enable`'s margins are thin at the slow corner and assume a 50% `test_clk` duty cycle; the scan bench changes `scan_en` outside the tester's window.

## Make targets

| Target | What it does |
|---|---|
| `make test` | CI: model tests, mutant proofs, the checks of the sources, the flow to global placement, early checks |
| `make tb-all`, `make bench-fft4` | every bench run on RTL; the bench with `FFT_MULTS` = 4 |
| `make cases`, `make fft-test` | bench vectors from the stimulus generator; the FFT unit test at 2, 3 and 4 multipliers |
| `make prove-mutants` | equivalence proofs of the surviving mutants |
| `make final`, `views`, `chip` | the core to GDS, its LEF, Liberty and GDS views, the chip with pads, seal ring and fill |
| `make signoff` | `final`, `views`, `chip`, then both levels whole, the shift variants' power and IR, the scan simulation and the own checks |
| `make signoff-shift` | both shift variants whole, core first |
| `make scan-sim`, `make own-checks` | the chains at zero delay and with SDF; the project's own checks |
| `make handoff HANDOFF_RUN=N` | views of both levels for integration, read back, with a manifest |

Each flow stage runs again only when the content of its inputs changes.
`build/` may be a link to a cache folder.

## Folders

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review, pad list |
| `rtl/`, `model/` | Verilog, one module per file; the reference model and stimulus generator |
| `tb/`, `tests/` | chip testbench, unit and scan benches; bench vectors and formal proofs |
| `constraints/`, `flow/`, `mk/` | SDC per mode and level; ORFS configuration and Tcl hooks; make stages |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table and run records |
| `eco/` | release 1.1's ECO, outside the build |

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
