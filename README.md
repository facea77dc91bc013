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
`e392436`'s flow): a diode beside every SRAM input and every gate that an
SRAM drives, unless a tie cell, driver or diode of the net stands within
50 um, and a buffer at each of the 10 SRAM outputs nearest their
capacitance limit (specification, section 7.6). Release 1.2's own layout
breaks the antenna rule on one net into an SRAM, which neither level's
sign-off showed: `check-antenna-strict` finds 2 gates at 254.3 against 200
on Metal3 at `u_eq.u_eq_bank_2`'s SRAM (`A_ADDR[7]`, run 31's rebuild of
release 1.2). Run 31's results are below; the table under them is release
1.2's, on its own layout. See [run 31's record](runs/r24_sram_antenna_diodes.rst).

| Run 31 (head's layout) | Limit | Measured, run 31 |
|---|---|---|
| `check-antenna-strict`, core and chip | no gate over 220, and each over 200 listed | pass at both levels: 2 gates of the delay cell `hold12797` at 202.0 on Metal5 stand, none fails (release 1.2's layout: 2 gates fail at 254.3 on Metal3, 2 stand at 208.1) |
| `signoff` verdict, core | SIGNOFF PASS | SIGNOFF PASS with `--release`: 30 checks passed (`record` 20 of 20 against release 1.2's figures), frozen, rebuilt, levels and faults not applicable; 73 minutes |
| Core setup, hold, every mode | 0 ns | func +0.074 ns setup (slow), +0.055 ns hold (fast); shift +1.525, +0.055 ns; capture +1.525, +0.055 ns (release 1.2: func +0.194, +0.061 ns; the buffers at the SRAM outputs cost the read paths about 0.1 ns) |
| Slew and capacitance, core | Liberty and SDC limits | none over (`electrical`, 28 of 28); run 31's first layout had `u_eq.u_eq_bank_0`'s `A_DOUT[63]` at 65.41 fF of 64, which the SRAM output buffers mend |
| Chip, partial run | SIGNOFF PASS of a whole run | 16 checks pass (`slack`, `electrical`, `routing`, `antenna`, `placement`, `grid`, `macros`, `parasitics`, `corners`, `clocks`, `structure`, `equiv`, `crossings` and the constraint checks); `lvs` failed, since it needs the core's passing whole run on this GDS, which had not ended; `drc`, `power`, `ir`, `levels`, `record` and the functional checks did not run |
| Chip setup, hold, every mode | 0 ns | +2.838 ns (func, slow), +0.717 ns (func, fast), by the core's Liberty views |
| Power, IR drop, core | 0.32% | 45.22 mW, 0.113% (1.35 mV) on VDD and 0.098% (1.17 mV) on VSS in func; shift (partial run) 25.06 mW, 0.040% (0.477 mV) |
| Own checks | pass | `check-reset`, `check-utilization` (52.39%) and `check-hold-buffers` (4.42%) pass; `check-detours` fails (118 nets); `check-insertion`, `check-flat-timing` and `check-scan-enable` did not run, since they read the chip's whole run |
| Scan shift and capture | passes | passes at zero delay and with slow-corner SDF; the fast-corner SDF run was stopped unfinished at the session's end and capture did not run |

**Release 1.2** is a new layout of the whole core from RTL. Its soft
resets change the `sb_*` and `ofs_*` pins, and every register ahead of the
offset pins, only at their own clock edges, `JOB_COUNT` counts every job
whose `sb_last` the board received, and a retune-flagged header refused
for a disabled slot cancels the slot's report in word order (specification,
sections 2.3 and 6.2; interface description, sections 3 and 4). Its layout
is run 29 (`make final views chip chip-image FLOW_CORES=8` at `f6c9950`).
Run 30 is `make signoff SIGNOFF_ARGS=--release` on that build at
`9e04bf2`, after the chip's record run. Both levels passed every check
with `--release` (SIGNOFF PASS: the core 30 checks, the chip 31), so
release 1.2 is signed off and marked (tag `v1.2` at `9e04bf2`). The
scan simulation passed, and every own check but `check-detours`. The
shift variants' power and IR ran as partial runs; neither shift variant
finished whole (see Open).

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
| LVS, DRC, routing, antennas | clean | core `lvs` 13 of 13, chip 25 of 25; `drc` 3 of 3 at each level (main and density decks, as at a release); `routing` 5 of 5; `antenna` pass |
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
- The chip's whole run and record run on run 31's layout did not run: its partial run passed 16 checks and failed `lvs`, which needs the core's passing whole run on the same GDS; its `drc`, `power`, `ir` and `levels` did not run. Both shift variants whole did not run on either layout (on release 1.2's, the core's was stopped before its `drc` and `mutants` ended).
- Release 1.2's layout (tag `v1.2`) breaks the antenna rule at one net into `u_eq.u_eq_bank_2`'s SRAM (2 gates at 254.3 against 200 on Metal3), which its sign-off passed; the head's layout does not, by `check-antenna-strict`.
- `signoff`'s antenna check does not see nets into an SRAM that break the rule below their diode's layer (`tool:` row in `signoff/pending`); `check-antenna-strict` stands in, and lists 2 gates of the delay cell `hold12797` at 202.0 on Metal5 in run 31's core and chip, within the 220 that may stand.
- No hand-off of release 1.2 or of run 31's layout (`make handoff`).
- `check-detours` counts 118 nets at run 31's global route over three times their pins' span plus 100 um (115 on release 1.2, 119 on releases 1.0 and 1.1), and allows none, so `make signoff` ends with an error after both levels pass.
- A long run of accepted headers with no sample words between them overruns the sample FIFO at 90 MHz, and a retune-flagged header lost there keeps its slot's report outstanding until the next flagged header or a reset (specification, section 2.3).
- A report whose sixth nibble leaves before a soft reset's clear reaches the pins is applied by the board, while the reset has cleared its mark, so its retune flag sets `RETUNE_UNEXPECTED` (interface description, section 4).
- A soft pulse during which `fe_clk` stops throughout leaves reports dropped until the next soft reset or `rst_n` (specification, section 6.2).
- Mutant survivors, each proved to change no output by `make prove-mutants`, are still listed by `signoff`: 26 and 105 on the core's draw, 31, 96 and 107 on the chip's.
- `check-scan-enable`'s margins are thin at the slow corner (setup +0.166 ns) and assume a 50% `test_clk` duty cycle; the scan bench changes `scan_en` outside the tester's window.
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
