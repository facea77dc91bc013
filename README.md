# Bellows-IBOC

Bellows-IBOC is a hybrid AM IBOC (HD Radio) demodulator for 120 station slots
in IHP SG13G2. Its engine runs at 90 MHz: carrier recovery per slot, a
256-point radix-4 FFT, complementary-pair combining, a per-carrier equalizer
and soft demapping for 64-QAM, 16-QAM, QPSK and BPSK. `iboc_core` holds the
logic and 13 SRAMs as one hardened block, and `iboc_chip` adds the 65 pads.
Full scan runs on four staggered group clocks in shift and capture.

![iboc_chip with its pad ring](doc/iboc_chip.png)

`iboc_chip` of release 1.2 on the routed and filled core of run 29
(`f6c9950`'s RTL), as `make chip` builds it.

## Targets and results

**Release 1.2** is a new layout of the whole core from RTL. Its soft
resets change the `sb_*` and `ofs_*` pins, and every register ahead of the
offset pins, only at their own clock edges, `JOB_COUNT` counts every job
whose `sb_last` the board received, and a retune-flagged header refused
for a disabled slot cancels the slot's report in word order (specification,
sections 2.3 and 6.2; interface description, sections 3 and 4). Run 29 is
`make final views chip chip-image FLOW_CORES=8` at `f6c9950` in the working
clone, the core's record run as `make signoff-record` runs it, the core's
whole run with `--release` at `c56eaf7`, the scan simulation and the own
checks. The core's whole run passed every check (SIGNOFF PASS, 30 checks
and 4 not applicable, in 118 minutes), so the core is signed off. The
chip's whole run has not run on release 1.2, because it needs the core's
passing run on the same GDS first, so release 1.2 is not marked.

| Release 1.2 target | Limit | Measured, run 29 |
|---|---|---|
| `signoff` verdict, core | SIGNOFF PASS | SIGNOFF PASS with `--release`: 30 checks passed, frozen, rebuilt, levels and faults not applicable |
| `signoff` verdict, chip | SIGNOFF PASS | not run on release 1.2 |
| Core func setup, hold | 0 ns | +0.194 ns (slow), +0.061 ns (fast) |
| Shift and capture setup, hold | 0 ns | +1.551, +0.082 ns; +1.646, +0.082 ns |
| Slew and capacitance | Liberty and SDC limits | none over (`electrical`, 28 of 28) |
| IR drop, func and shift | 0.32% (core), 1.28% (chip) | core 0.112% (1.35 mV at 45.21 mW, func), 0.032% (0.384 mV at 25.10 mW, shift, SIGNOFF PARTIAL); chip not run |
| LVS, DRC, routing, antennas of the core | clean | `lvs` 13 of 13, `drc` 3 of 3 (main and density decks, as at a release), `routing` 5 of 5, `antenna` pass |
| Crossings | an entry for every crossing | 18 of 18 |
| Bench, RTL and gate level | every run passes | 21 of 21 `make tb-all` runs; `bench` 18 of 18; `gatesim` 24 of 24 in the core's run |
| Mutants, coverage | 90% | core 96.7% (control 95.0%), survivors 26 and 105; chip's draw in CI 96.7% (90.0%), survivors 31, 96 and 107; each proved to change no output (`make prove-mutants`); 98.51% lines, 98.55% branches |
| Scan shift and capture | passes | passes at zero delay, with SDF at the slow and fast corners, and in capture (`make scan-sim`) |
| Own checks | pass | `check-reset`, `check-utilization` (52.31%), `check-hold-buffers` (4.51%) pass; `check-detours` fails (115 nets); `check-insertion`, `check-flat-timing` and `check-scan-enable` need the chip's run |
| Die | (none) | 3,498 um square; the core 2,713.0 x 2,717.8 um |
| `make signoff`, clean | under 5.5 hours | not measured; the flow's stages took 2 h 50 min to GDS beside other runs |

**Release 1.1** (`744cefb`, run 27) was a functional ECO on release 1.0's
routed core. Its scripts, patches and sign-off files are kept in `eco/` and
run at `744cefb` (`eco/README.md`); nothing at the head builds them.
**Release 1.0** is commit `a2db86f` (tag `v1.0`, run 24). The README's
tables of both releases as of run 27 are in
[the README history of run 27](runs/r21_readme_history_1_1.rst), and
[the status history as of run 25](runs/r17_readme_history.rst) holds the
older status.

## Closed and open

Closed, in full in [run 29's record](runs/r22_release_1_2_layout.rst) and
[run 28's record](runs/r20_release_1_2.rst):
- The soft resets, the retune flag and `JOB_COUNT` follow the rules of the specification (sections 2.3 and 6.2) and the interface description (sections 3 and 4). Each rule has a bench case that fails on the RTL before its change: `softbitcut`, `jobcount`, `offsetcut`, `retunerefused`, `refusedorder` and `offsetphase`, which sign-off runs after `+case=cutoff`.
- The bench checks that catch the new RTL's mutants: STATUS after refused flagged headers, `fifopointer` and `reportmark`; the pulse's edge count follows the `clk_core` period, so every bench run passes at 14.5 ns.
- The unit benches of `tb/unit` follow the new ports and rules, and all pass.
- Release 1.1's ECO files stay in `eco/`, outside the build and CI; they run at `744cefb`.

Open:
- The chip's whole sign-off, with the chip's shift power and IR and the own checks that read its run (`check-insertion`, `check-flat-timing`, `check-scan-enable`), has not run on release 1.2; it follows a passing core run (`make signoff-record`, then `make signoff SIGNOFF_ARGS=--release`). A clean `make signoff` with `--release` then marks the release.
- The shift variants have not run whole on release 1.2's layout; the core's power and IR in shift passed (SIGNOFF PARTIAL).
- No hand-off of release 1.2 (`make handoff`).
- `check-detours` counts 115 nets at global route over three times their pins' span plus 100 um (119 on releases 1.0 and 1.1), and allows none.
- A long run of accepted headers with no sample words between them overruns the sample FIFO at 90 MHz, and a retune-flagged header lost there keeps its slot's report outstanding until the next flagged header or a reset (specification, section 2.3).
- A report whose sixth nibble leaves before a soft reset's clear reaches the pins is applied by the board, while the reset has cleared its mark, so its retune flag sets `RETUNE_UNEXPECTED` (interface description, section 4).
- A soft pulse during which `fe_clk` stops throughout leaves reports dropped until the next soft reset or `rst_n` (specification, section 6.2).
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
| `make signoff-record` | the recorded figures of both levels (`runs/signoff.csv`), in runs of their own before a release run |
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
