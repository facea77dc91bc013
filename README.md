# Bellows-IBOC

Bellows-IBOC is a hybrid AM IBOC (HD Radio) demodulator for 120 station slots
in IHP SG13G2. Its engine runs at 90 MHz: carrier recovery per slot, a
256-point radix-4 FFT, complementary-pair combining, a per-carrier equalizer
and soft demapping for 64-QAM, 16-QAM, QPSK and BPSK. `iboc_core` holds the
logic and 13 SRAMs as one hardened block, and `iboc_chip` adds the 65 pads.
Full scan runs on four staggered group clocks in shift and capture.

![iboc_chip with its pad ring](doc/iboc_chip.png)

The picture shows `iboc_chip` as `make chip` builds it on the routed and
filled core of run 20 (`4b6a3c2`): 65 pads with bond pads and I/O fillers,
the signal pads of the west, north and east edges facing their block pins
at an 82 um pitch, the 20 um supply ring on TopMetal1 and TopMetal2, the
TopMetal2 straps over the core, and inside the core the south row of three
2048-word banks, two more in the north-east, the FFT input buffers and the
loop-state memory low in the west of the middle band, the working set in
its centre and the soft-bit buffer in its east.

## Status

The design is **not signed off**. The latest whole pass is run 20 (commits
`30504a0` to `4b6a3c2`, eight threads, a clean clone whose build folder
kept run 18's stages to the clock tree under the same content keys). Its
flow took the core to a filled GDS in 73 minutes. Against run 14 it carries
the equalizer's lock rule (the weak fresh station fix), pins at the pad
pitch facing their pads, the FFT input buffers and the loop-state memory
lower in the band, a placement density of 0.45, a layer RC fitted to the
block's own extraction, half of TopMetal1 held in reserve at global route,
and the core's own fill. Make was stopped after the fill and its remaining
steps were run by hand, two side by side, to finish within the session
(`runs/r10_floorplan_rework.rst`).

On run 20, `iboc_core`'s signoff passes slack, clocks and electrical in
every mode at both corners: func setup +0.231 ns (slow), hold +0.037 ns
(func, fast), shift and capture setup +1.301 ns and hold +0.085 ns, with
no slew, capacitance, fanout or clock slew miss. Its only failures there
were the pending rows that no longer had a miss under them, which are
removed. The routed core read +0.231 ns before its ECO (run 14: -0.780 ns),
so the two ECO rounds took 24 minutes instead of over 1.5 hours. Routing,
antenna, power, IR, lvs, gatesim, equiv, crossings, mutants and coverage
pass. Its drc, with the kit's density deck now in the core's limits, finds only Activ under its global minimum (`AFil.g`, open): the fill brings Metal1 to Metal5 to 36.6 to 46.4% of the block, with every 800 um window at 29.2% or more (script estimate), and the fill rules pass. With the stale rows gone its verdict would read OPEN on drc and record; the run was not repeated to show it.

Open on run 20:
- 119 nets at global route (110 routed) over three times their span plus
  100 um, where carrier recovery and the FFT sit on both sides of the
  loop-state memory and of the working-set column (`make check-detours`;
  run 15 had 298).
- Activ at 33.1% of the block after its fill, against 35% (`AFil.g`).
- `iboc_chip` on run 20 (every check but `drc`, beside the core's first
  signoff run) passes 27 checks, with timing met in all modes at all
  corners (setup +2.85 ns, hold +0.785 ns, the core by its views). Its lvs
  wants the core signed off first and waits, as its `levels` check does,
  for a passing core. Run again once the core's run had ended, its power
  and IR pass (VDD 0.073% at 45.0 mW). The chip's `drc` stays on its `tool:` row.
- `make scan-sim` on run 20 fails with the slow SDF on the bench's own
  probes of data pins that shift mode does not use (`signoff/pending`).
- New mutant survivors of the latest draws (26, 27, 101 and 105 of the
  core) have no test yet; the four survivors of the previous draws have
  one each.

Figures below name their run; `runs/runs.rst` and the records in `runs/`
give the details.

The RTL was frozen at commit `21cd248`. It has changed once since, at
`3ab42a7`, for the weak fresh station finding of the design review (a
failing model test and bench case). The outline at the freeze is the
chip's core of 2,747.5 x 2,744.3 um inside a die of 3,498 um square, which
puts the core's cells and macros at 52.3% of it (target 53%).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, func setup, slow corner | 0 ns | +0.231 ns | run 20 |
| Hold, every mode, fast and slow corners | 0 ns | +0.037 ns (func, fast); shift and capture +0.085 ns | run 20 |
| Shift and capture setup | 0 ns | +1.301 ns (shift, slow), +1.956 ns (capture, slow) | run 20 |
| Slew and capacitance | Liberty and SDC limits | none over, both corners | run 20 |
| Clock slew | 150 ps | met at every register clock pin (signoff `clocks`) | run 20 |
| Detours at global route | none over 3 x span + 100 um, or each listed | 119 nets, across the loop-state memory and the working-set column | `make check-detours`, run 20 |
| Chip timing, all modes and corners | 0 ns | met: setup +2.85 ns, hold +0.785 ns (core by its views) | run 20 |
| Cells of `iboc_core` (planned) | about 48,000 at `FFT_MULTS` = 2, corrected from the requirements' estimate of 30,000 (specification, section 7.1) | 47,848 logic cells, 65,385 placed | run 11 |
| Utilization over the chip's core | 53% | 52.34% | `make check-utilization`, run 20 |
| `fe_clk` insertion from the pad | 3.5 ns | 1.298 ns (flat, slow corner) | `make check-insertion`, run 20 |
| Hold-buffer area | under 10% of cell area | 4.42% | `make check-hold-buffers`, run 20 |
| Flat timing, both levels | 0 ns | setup +0.231 ns, hold +0.037 ns | `make check-flat-timing`, run 20 |
| IR drop, func | 0.32% (core), 1.28% (chip) | core 0.102% (1.22 mV at 45.0 mW); chip 0.073% (0.87 mV at 45.0 mW) | run 20 [b] |
| IR drop, shift (random fill) | 0.32% (core) | core passes at 26.2 mW | `iboc_core_shift.toml`, run 10 |
| DRC, LVS of `iboc_core` | clean | clean (kit deck without density; SRAMs as the kit's black boxes) | run 11 |
| DRC of `iboc_chip` | clean | not run: `signoff` 1.6d passed 36 GB before any deck ran (`tool:` row); the stand-in's density part found the core's metal fill too sparse (run 6 core) | see `signoff/pending` |
| Activ density of the chip | 35% global, 25% per window | 35.9%, windows 27.4% to 44.2% (run 6 core, new fill, estimate from merged layers) | KLayout |
| Scan shift through every chain | passes | 8 of 8 chains, lengths 648 to 707, at zero delay and with SDF at both corners (smallest hold margin 0.052 ns, fast) | `make scan-sim` on run 11's netlist (`runs/r09_scan_shift_sdf.rst`); run 20: zero delay and fast SDF pass, the slow SDF run fails on the bench's own data-pin probes |
| Latency, last sample to `sb_last` | 4,000 cycles | 2,892 (`FFT_MULTS` = 2), 2,316 (4) | `make tb-all`, `make bench-fft4` |
| Symbol period at full input rate | 4,350 cycles | 1,948 at both ends | burst run |
| Bench on RTL and the final netlist | every run passes | 12 of 12 on RTL and at gate level | `signoff` bench and gatesim, run 20 |
| Mutants, coverage | 90% lines and branches | mutants pass; 98.27% lines, 98.36% branches | `signoff`, run 11 |
| Crossings | entries for every crossing | pass | run 20 |
| LVS of `iboc_chip` | clean | clean, the core as a block signed off by its own drc and lvs | run 11 |

The table below gives the core in its functional and test modes at the
slow and fast corners, from run 20's signoff run unless noted. IR is the
worst static drop at the typical corner as signoff measures it (1.0 times
each mode's power), against the core's share of 0.32%.

| Mode | Corner | Setup | Hold | Slew, capacitance | IR drop |
|---|---|---|---|---|---|
| func | slow | +0.231 ns | +0.144 ns | none over | 0.102% (1.22 mV, run 20) |
| func | fast | +5.558 ns | +0.037 ns | none over | |
| shift | slow | +1.301 ns | +0.311 ns | none over | 0.058% (0.69 mV, run 11) |
| shift | fast | +2.143 ns | +0.085 ns | none over | |
| capture | slow | +1.956 ns | +0.317 ns | none over | (as shift) |
| capture | fast | +5.702 ns | +0.085 ns | none over | |

[b] The chip's power and IR were run again (`--only power,ir,lvs`, own output folder) once the core's signoff run had ended, since the chip's whole run had read no core power; its lvs had not ended when the session's runs stopped.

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
