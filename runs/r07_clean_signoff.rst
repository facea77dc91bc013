=====================================================================
Runs 11 to 13: make signoff from a clean checkout, ECO margins, clocks
=====================================================================

1 What ran
==========

Run 11 is ``make signoff FLOW_CORES=8`` in a clean clone of ``d63478b``
with an empty build folder (started 14:37, machine of 15 cores and 47 GB).
``d63478b`` carries two changes over run 10:

- The SDC bounds the chain heads by naming them as endpoints
  (``set_max_delay 40.0 -to`` the heads), found by a walk from the
  ``fe_data`` ports through buffers and delay cells; the eight heads sit
  behind up to a dozen hold delay cells. The bound ``-from fe_data`` of
  run 10 made ``fe_data`` an asynchronous input for ``crossings``.
- ``make signoff`` runs the chip's ``signoff`` without ``drc`` (see the
  pending row ``iboc_chip:drc``) and the own checks without
  ``check-chip-drc``, which takes hours and runs on its own.

Run 12 is run 10's routed database (the same stage keys and figures as run
11 up to the ECO, see below) repaired by the ECO of ``cd5ff58``: a setup
margin of 0.3 ns instead of 0.1 ns, and a second setup and hold round after
the second ``repair_design``. It was finished as a variant of its own and
judged by a whole ``signoff`` run of the core with the SDC of ``0aba9e2``.

Run 13 is the same routed database with the ECO of the working tree after
``0aba9e2``, which also moves a clock leaf buffer to the centre of its sinks
when they see more than 0.2 ns of clock slew at the slow corner. It was
judged by ``signoff --only timing``.

All runs use eight threads for the stages to routing; the ECOs of runs 12
and 13 used four.

2 Results
=========

Run 11, the flow: every stage ran from the clean checkout, and every
figure equals run 10's: the ECO's own summary reads -1.071 ns before and
-0.461 ns after, 10 slew and 13 capacitance pins, no router marker and no
antenna net. The SDC's new bound changed the stage keys but not the
result.

Run 11, ``signoff`` on the core (whole run, 1:13 h of it in ``drc``):
SIGNOFF FAIL, 25 checks passed, ``exceptions`` failed, and ``slack``,
``clocks``, ``electrical`` and ``record`` stood open on their pending rows.

=================================================== ===========================================================
Checks, run 11                                      Result
=================================================== ===========================================================
lock, design, bench, size, coverage, mutants,       pass
gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, constrained,
sdc, goals
crossings                                           pass (failed in run 10): the chain heads' bound names
                                                    them as endpoints
exceptions                                          fail: the three scan data pin exceptions had no reason
                                                    comment of their own beside them; ``0aba9e2`` adds one
                                                    each, and the check passes on run 12
slack                                               open: func setup -0.461 ns (slow), 7 of 11,676 endpoints,
                                                    1.31 ns in all, FFT write-back; hold +0.009 ns worst
electrical                                          open: 10 slew pins (worst 2.69 ns, limit 2.507 ns) and
                                                    13 capacitance pins (worst 380 fF, limit 300 fF) at slow
clocks                                              open: 434 ps at 6 clock pins, typical corner
=================================================== ===========================================================

Figures of run 11's core run: 47,848 logic cells, 65,385 placed, cell area
0.966 mm2, power 45.26 mW on the bench workload, static drop 1.26 mV
(0.105%), wire length 4.93 m, clock latency 3.96 ns and skew 1.78 ns,
lines 98.27% and branches 98.36% covered, mutants 86.7% (control 90.0%).

Run 12: the ECO's own summary, on the flow's merged SDC, reads -1.071 ns
before and -0.218 ns after (6 endpoints, -0.72 ns in all), 10 slew and 11
capacitance pins at slow, no router marker, no antenna net. With the
margin of 0.3 ns the repair's own estimate ended at +0.036 ns; after
detailed routing the worst path read 0.25 ns slower, as in run 10 (-0.238
estimated, -0.461 routed). ``signoff`` on the core:

every check but ``drc`` reported before the kernel's out-of-memory killer
stopped the run's own process (22 GB), while its ``drc`` ran beside run
11's sign-off. Of those, ``slack`` (func setup -0.217 ns at slow, 6 of
11,676 endpoints, 0.72 ns in all, all on the FFT write-back),
``electrical`` (10 slew pins, the worst an FFT working-set SRAM's
``A_DIN[42]`` at 0.753 ns against its 0.595 ns, and 11 capacitance pins,
the worst a hold delay cell at 381 fF) and ``clocks`` (432 ps at the same 6
clock pins, typical corner) failed; ``exceptions`` and ``crossings``
passed, as did lvs, gatesim, mutants and the rest. Hold: +0.005 ns worst
(``signoff --only timing`` on the same database).

Run 13: the six clock pins over the limit all hang on one ``fe_clk`` leaf
(``clknet_leaf_9_fe_clk_muxed``: ``u_fe_rx.pin_data[2]``, ``[3]`` and four
FIFO flops near the west edge). In the extraction of run 12 that net
carries 0.30 pF and 1.7 kOhm of wire, against 0.07 pF for a neighbouring
leaf with the same fanout, although its sinks and buffer span about 300
um; at the slow corner its sinks read 511 ps, which signoff does not flag
(it flags the typical corner only). Moving the leaf buffer to the centre
of its sinks in the ECO left the slew at 439 ps (``signoff --only
timing``), so the cause is the net's route rather than the buffer's place,
and the step was not committed. Slack and electrical equal run 12's.

Run 11, ``signoff`` on the chip (every group but ``drc``, on views and
GDS that ``make`` wrote from run 11's core): SIGNOFF FAIL with 27 checks
passed. ``lvs`` passed all 26 of its items, the core included as a block
whose own run had passed drc and lvs on the same GDS; it counts as failed
only because its pending row no longer had anything to hold, and the row
is removed. ``levels`` and ``record`` stay open (the core has no passing
whole run). Timing in all three modes at every corner: setup +2.31 ns,
hold +0.967 ns worst; power 55.4 mW, static drop 0.86 mV (0.072%).

Run 11, the rest of ``make signoff``: ``make scan-sim`` shifted all eight
chains of the final netlist (SCAN SHIFT PASS), and the own checks gave
four-state reset PASS (2,138 samples), utilization 52.38% PASS,
``fe_clk`` insertion 1.797 ns PASS, hold-buffer area 4.65% PASS and shift
IR PASS (``--only power,ir`` on both levels). Flat timing FAILED at func
setup -27.84 ns and capture -4.02 ns: in the flat chip, the SDC's walk from
the ``fe_data`` ports stopped at the input pads, found no chain head, and
left the heads under the 11.111 ns bound behind ``fe_data``'s input delay.
``59568a1`` walks back from each scan data pin to a port or the core's
boundary instead; ``scripts/flat_timing.sh`` on run 11's netlists and
parasitics with that SDC finds the eight heads at both levels and reads
func setup -0.461 ns (the core's own miss), shift and capture +0.818 ns,
hold +0.009 ns worst.

``make signoff`` took 214.9 minutes and exited with status 2, as the
sign-off verdicts and the flat timing above give.

3 Open
======

- Setup on the FFT write-back (run 12: -0.217 ns): the paths run through
  fanout trees of ``sg13g2_buf_1`` cells with 120 to 270 fF loads and
  0.7 to 0.85 ns slews (``u_fft.write_butterfly`` decode to the
  ``ws_wdata`` muxes); the repair estimates them met and detailed routing
  takes about 0.25 ns back.
- In the flow's merged SDC, ``test_mode`` paths to the soft-bit outputs
  against ``test_clk`` stay the worst endpoint at global route
  (``sb_data[0]``, -0.547 ns estimated), which no sign-off mode has, since
  ``test_mode`` is constant in each; the repair stops on them. Not changed
  in this run.
- The one ``fe_clk`` leaf with 432 ps of clock slew (section 2).
- Hold delay cells over the capacitance limit on long nets, and one FFT
  working-set SRAM data pin over its slew limit.
- The core's metal density: on run 10's core GDS (KLayout, merged drawn
  and fill layers, the core's outline, 800 um windows in steps of 400 um)
  Metal1 26.6% and Metal2 30.0% overall, with 9 of 25 windows under 25% on
  each; Metal3 32.8%, Metal4 36.0%, Metal5 37.7%, TopMetal1 33.5%. These
  are estimates, not the kit's deck.
- The chip's DRC (``tool:`` row) and the core's ``record``.
