# Bellows-IBOC

Bellows-IBOC is a hybrid AM IBOC (HD Radio) demodulator for 120 station slots
in IHP SG13G2. Its engine runs at 90 MHz: carrier recovery per slot, a
256-point radix-4 FFT, complementary-pair combining, a per-carrier equalizer
and soft demapping for 64-QAM, 16-QAM, QPSK and BPSK. `iboc_core` holds the
logic and 13 SRAMs as one hardened block, and `iboc_chip` adds the 65 pads.
Full scan runs on four staggered group clocks in shift and capture.

![iboc_chip with its pad ring](doc/iboc_chip.png)

`iboc_chip` on the routed and filled core of run 31 (release 1.2's RTL,
with diodes at the SRAMs' pins), as `make chip-image` draws it.

## Targets and results

**The head** is release 1.2's RTL laid out again from its clock tree
(run 31, `make final views chip chip-image FLOW_CORES=8`; commit
`e392436`'s flow, the ECO's second round run by hand with the stage's
command): a diode beside every SRAM input and every gate that an SRAM
drives, unless a tie cell, driver or diode of the net stands within
50 um, and a buffer at each of the 10 SRAM outputs nearest their
capacitance limit (specification, section 7.6). On that build the
core's whole run with `--release` gave SIGNOFF PASS in run 31, and the
chip's and both shift variants' in run 32 (main at `1c22b20`), which also
ran the scan simulation and the own checks. The head is not signed off: `check-detours` fails
(118 nets), and no `make signoff` has run on it from a clean checkout.
See [run 31's record](runs/r24_sram_antenna_diodes.rst) and
[run 32's record](runs/r25_head_signoff.rst).

| Head target | Limit | Measured, runs 31 and 32 |
|---|---|---|
| `signoff` verdict, core | SIGNOFF PASS | SIGNOFF PASS with `--release` (run 31): 30 checks passed, frozen, rebuilt, levels and faults not applicable |
| `signoff` verdict, chip | SIGNOFF PASS | SIGNOFF PASS with `--release` (run 32): 31 checks passed (`levels` reads the core's run 31), frozen, rebuilt and faults not applicable |
| `signoff` verdict, shift variants | SIGNOFF PASS | core SIGNOFF PASS with `--release` (run 32): 30 checks passed; chip SIGNOFF PASS with `--release` (run 32): 31 checks passed, the block counted at the core's shift power |
| Core setup, hold, every mode | 0 ns | func +0.074 ns setup (slow), +0.055 ns hold (fast); shift +1.525, +0.055 ns; capture +1.525, +0.055 ns |
| Chip setup, hold, every mode | 0 ns | func +2.838 ns (slow), +0.717 ns (fast); shift +3.258, +0.777 ns; capture +4.692, +0.777 ns, by the core's Liberty views; flat (`check-flat-timing`) +0.074, +0.055 ns |
| Slew and capacitance | Liberty and SDC limits | none over (`electrical`, 28 of 28 at each level) |
| IR drop, func | 0.32% (core), 1.28% (chip) | core 0.113% (1.35 mV at 45.22 mW); chip 0.073% (0.881 mV at 55.34 mW) |
| IR drop, shift | 0.32% (core), 1.28% (chip) | core 0.040% (0.477 mV at 25.06 mW); chip 0.041% (0.488 mV at 26.65 mW) |
| LVS, DRC, routing, antennas | clean | core `lvs` 13 of 13, chip 25 of 25; `drc` 3 of 3 at each level (main and density decks, as at a release); `routing` 5 of 5; `antenna` pass; `check-antenna-strict` passes the core and the chip, where 2 gates of the delay cell `hold12797` at 202.0 on Metal5 stand, within the 220 that may stand |
| Bench, RTL and gate level | every run passes | `bench` 18 of 18, `gatesim` 24 of 24 at each level |
| Mutants, coverage | 90% | core 96.7% (control 95.0%), survivors 26 and 105; chip 100% (control 90.0%), survivors 96 and 107; 98.51% lines, 98.55% branches |
| Scan shift and capture | passes | passes at zero delay, with SDF at the slow and fast corners, and in capture (run 32) |
| Own checks | pass | `check-reset`, `check-utilization` (52.39%), `check-insertion` (`fe_clk` 1.314 ns, limit 3.5), `check-hold-buffers` (4.42%), `check-flat-timing`, `check-scan-enable` (setup +0.191 ns, hold +0.437 ns) pass; `check-detours` fails (118 nets) |
| `make signoff`, clean | under 5.5 hours | not run on the head |

**Release 1.2** is a new layout of the whole core from RTL. Its soft
resets change the `sb_*` and `ofs_*` pins, and every register ahead of the
offset pins, only at their own clock edges, `JOB_COUNT` counts every job
whose `sb_last` the board received, and a retune-flagged header refused
for a disabled slot cancels the slot's report in word order (specification,
sections 2.3 and 6.2; interface description, sections 3 and 4). Its layout
is run 29 (`make final views chip chip-image FLOW_CORES=8` at `f6c9950`).
Run 30 is `make signoff SIGNOFF_ARGS=--release` on that build at
`9e04bf2`, after the chip's record run. Both levels gave SIGNOFF PASS
with `--release` (the core 30 checks, the chip 31), and the scan
simulation passed. Release 1.2 is not signed off: `check-detours` fails
(115 nets), neither shift variant ran whole on its layout, and its layout
breaks the antenna rule at one net into an SRAM (`check-antenna-strict`,
row below). The tag `v1.2` at `9e04bf2` marks the release.

| Release 1.2 target | Limit | Measured, run 30 |
|---|---|---|
| `signoff` verdict, core | SIGNOFF PASS | SIGNOFF PASS with `--release`: 30 checks passed, frozen, rebuilt, levels and faults not applicable |
| `signoff` verdict, chip | SIGNOFF PASS | SIGNOFF PASS with `--release`: 31 checks passed (`levels` reads the core's passing run), frozen, rebuilt and faults not applicable |
| Core func setup, hold | 0 ns | +0.194 ns (slow), +0.061 ns (fast) |
| Core shift and capture setup, hold | 0 ns | +1.551, +0.082 ns; +1.646, +0.082 ns |
| Chip setup, hold, every mode | 0 ns | +2.840 ns (func, slow), +0.720 ns (func, fast), by the core's Liberty views; flat (`check-flat-timing`) +0.194, +0.061 ns |
| Slew and capacitance | Liberty and SDC limits | none over (`electrical`, 28 of 28 at each level) |
| IR drop, func | 0.32% (core), 1.28% (chip) | core 0.112% (1.35 mV at 45.21 mW); chip 0.073% (0.881 mV at 55.33 mW) |
| IR drop, shift | 0.32% (core), 1.28% (chip) | core 0.032% (0.384 mV at 25.10 mW; SIGNOFF PARTIAL in `make signoff`); chip not measured at the core's shift power, since that needs the core's shift variant whole |
| LVS, DRC, routing, antennas | clean | core `lvs` 13 of 13, chip 25 of 25; `drc` 3 of 3 at each level (main and density decks, as at a release); `routing` 5 of 5; `antenna` pass; `check-antenna-strict` fails: 2 gates at 254.3 against 200 on Metal3 at `u_eq.u_eq_bank_2`'s SRAM (`A_ADDR[7]`, net `net10647`), measured on run 31's rebuild of this layout |
| Crossings | an entry for every crossing | core 18 of 18, chip 8 of 8 |
| Bench, RTL and gate level | every run passes | 21 of 21 `make tb-all` runs (run 29); `bench` 18 of 18, `gatesim` 24 of 24 at each level |
| Mutants, coverage | 90% | core 96.7% (control 95.0%), survivors 26 and 105; chip 96.7% (control 90.0%); each survivor proved to change no output (`make prove-mutants`); 98.51% lines, 98.55% branches |
| Scan shift and capture | passes | passes at zero delay, with SDF at the slow and fast corners, and in capture (`make scan-sim` in `make signoff`) |
| Own checks | pass | `check-reset`, `check-utilization` (52.31%), `check-insertion` (`fe_clk` 1.313 ns, limit 3.5), `check-hold-buffers` (4.51%), `check-flat-timing`, `check-scan-enable` (setup +0.166 ns, hold +0.491 ns) pass; `check-detours` fails (115 nets) |
| Die | (none) | 3,498 um square; the core 2,713.0 x 2,717.8 um |
| `make signoff`, clean | under 5.5 hours | not measured from an empty build: run 30's `make signoff` on run 29's build (no stage rebuilt) took 4 h 56 min, with the core's whole shift run beside it from 06:53 to its end (09:14) |

**Release 1.1** (`744cefb`, run 27) was a functional ECO on release 1.0's
routed core. Its scripts, patches and sign-off files are kept in `eco/` and
run at `744cefb` (`eco/README.md`); nothing at the head builds them.
**Release 1.0** is commit `a2db86f` (tag `v1.0`, run 24). The README's
tables of both releases as of run 27 are in
[the README history of run 27](runs/r21_readme_history_1_1.rst), and
[the status history as of run 25](runs/r17_readme_history.rst) holds the
older status.

## Closed and open

How release 1.2 came about (the bench cases that failed before each
change, the mutants that the bench now catches, the unit benches brought up
to date) is in [run 29's record](runs/r22_release_1_2_layout.rst) and
[run 28's record](runs/r20_release_1_2.rst); its sign-off is in
[run 30's record](runs/r23_release_1_2_signoff.rst). Release 1.1's ECO
files stay in `eco/`, outside the build and CI; they run at `744cefb`.

Open:
- The head is not signed off: `check-detours` fails (below), and no `make signoff` has run on it from a clean checkout; run 32 ran the sign-off steps one by one on run 31's build, whose ECO's second round ran by hand with the stage's command.
- `signoff`'s antenna check does not see nets into an SRAM that break the rule below their diode's layer (`tool:` row in `signoff/pending`; tried again in run 32, it still passes release 1.2's core); `check-antenna-strict` stands in.
- No hand-off of release 1.2 or of the head (`make handoff`).
- `check-detours` counts 118 nets at run 31's global route over three times their pins' span plus 100 um (115 on release 1.2, 119 on releases 1.0 and 1.1), and allows none, so `make signoff` ends with an error after both levels pass.
- A long run of accepted headers with no sample words between them overruns the sample FIFO at 90 MHz, and a retune-flagged header lost there keeps its slot's report outstanding until the next flagged header or a reset (specification, section 2.3).
- A report whose sixth nibble leaves before a soft reset's clear reaches the pins is applied by the board, while the reset has cleared its mark, so its retune flag sets `RETUNE_UNEXPECTED` (interface description, section 4).
- A soft pulse during which `fe_clk` stops throughout leaves reports dropped until the next soft reset or `rst_n` (specification, section 6.2).
- Mutant survivors, each proved to change no output by `make prove-mutants`, are still listed by `signoff`: on the head, 26 and 105 on the core's draw, 96 and 107 on the chip's.
- `check-scan-enable`'s margins are thin at the slow corner (setup +0.191 ns on the head) and assume a 50% `test_clk` duty cycle; the scan bench changes `scan_en` outside the tester's window.
- The views' make rules follow file dates, so a new checkout writes the views and the chip's netlist again (about 9 minutes); the chip's stage keys hash their content and stay up to date.

## Make targets

| Target | What it does |
|---|---|
| `make test` | CI: model tests, the strict antenna check's own test, mutant proofs, the checks of the sources, the flow to global placement, early checks |
| `make tb-all`, `make bench-fft4` | every bench run on RTL; the bench with `FFT_MULTS` = 4 |
| `make cases`, `make fft-test` | bench vectors from the stimulus generator; the FFT unit test at 2, 3 and 4 multipliers |
| `make prove-mutants` | equivalence proofs of the surviving mutants |
| `make final`, `views`, `chip` | the core to GDS, its LEF, Liberty and GDS views, the chip with pads, seal ring and fill |
| `make signoff` | `final`, `views`, `chip`, then both levels whole, the shift variants' power and IR, the scan simulation and the own checks |
| `make signoff-shift` | both shift variants whole, core first |
| `make signoff-record` | the recorded figures of both levels (`runs/signoff.csv`), in runs of their own before a release run |
| `make scan-sim`, `make own-checks` | the chains at zero delay and with SDF; the project's own checks |
| `make check-antenna-strict` | the antenna rule on the core's and the chip's GDS, a driver or diode counted only through the metal that joins it |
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

`signoff`'s antenna check reads an SRAM and the core block only through
their LEF, and the kit's antenna deck counts a diode that any metal joins,
so neither sees a net into an SRAM that breaks the rule below its diode's
layer. That item stands in `signoff/pending` as a `tool:` row, and the own
check `make check-antenna-strict` stands in for it on both levels' GDS.

## Test command

    bash .ci/run

It runs `make test`: the model tests, `make test-antenna` (the strict
antenna check must fail a diode joined only through Metal4, pass one joined
on Metal1, list a ratio of 210 as standing and place a gate inside a placed
cell in the top cell), the mutant proofs, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, the flow of `iboc_core`
through global placement and scan stitching with its constraint, macro,
supply, floorplan and scan-chain checks, and `signoff run --early` on the
placed core and the chip netlist.
