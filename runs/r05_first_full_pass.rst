==========================================================
Runs 5 and 6: first routed core, first whole sign-off runs
==========================================================

1 What ran
==========

Run 5 took ``iboc_core`` from synthesis to GDS at commit ``21cd248`` with
scan flops swapped in but no chains. Run 6 repeated it with the chains
stitched after global placement and the wire capacitance scaled per corner
(note 6 of the run table), and ``signoff run signoff/iboc_core.toml`` ran
whole on its result. The chip was then built on the views of run 6
(``make views``, ``make chip``) and signoff ran on it in every check but
``drc`` (``--only``). Each flow run used 8 threads; run 6 took 98 minutes
to GDS on a loaded machine, 50 of them in detailed routing, where run 5
took 38.

2 Results
=========

The core's checks in run 6 are summarized below.

=================================================== ===========================================================
Checks                                              Result
=================================================== ===========================================================
lock, design, bench, size, coverage, mutants,       pass
crossings, exceptions, sdc, goals
placement, macros, grid, routing, antenna, drc,     pass (DRC with the kit's deck, density left out; SRAMs as
lvs, gatesim, equiv, rtl, structure, corners,       black boxes), but each failed on a pending row that no
parasitics, clocks, power, ir                       longer had a miss under it; those rows are removed
constrained                                         fail: scan links between clock domains had no bound in func
slack                                               open: func setup -1.082 ns (slow), hold -0.150 ns (func),
                                                    -3.62 ns (shift), -2.13 ns (capture)
electrical                                          open: 37 slew and 16 capacitance pins over at the slow corner
=================================================== ===========================================================

Figures from the same run: 47,848 logic cells, cell area 0.961 mm2,
utilization 54.3% of the core's own area, power 44.9 mW on the workload
(clock tree 24.4 mW), static drop 1.27 mV (0.106%, limit 0.32%), wire
length 4.66 m, clock skew 1.41 ns as signoff reports it. ``make scan-sim``
shifted random data through all eight chains of the routed netlist
(lengths 648 to 707) and passed.

At the chip level placement, macros, grid, routing, antenna, power and
``ir`` passed, and LVS passed 25 of 26 items (the core is a black box
until its own run passes). The chip's ``ir`` figure in that run (0.005 mV)
counts no current of the core, whose own run had not finished. The shift
variants (``make check-shift-ir``) then gave 0.053% for the core at
25.7 mW and 0.071% for the chip, which took the core at its functional
44.9 mW, against limits of 0.32% and 1.28%. The kit's DRC deck on the
whole chip needed about 45 GB and did not finish beside the other runs.

3 Causes and fixes
==================

The trial signoff on run 5 gave func setup -1.745 ns and 81 slew misses,
where the flow's own report at global route had +0.08 ns. signoff times
the slow corner with 1.12 times the extracted capacitance, while the flow
estimated at nominal. ``flow/scripts/layer_rc.tcl`` now scales the
estimate per corner, and the repair margins were raised; run 6 then gave
-1.082 ns.

The shift and capture hold misses sit at the chain heads and the other
test-mode inputs. The group clocks reach their registers 3.5 to 4.3 ns
after the test_clk reference (the test_clk register mean), through the
test_clk tree, the group gate, the mux and the group's tree, while the
inputs may change at the reference. The flow did not add delay there,
because in the merged flow SDC the same chain heads timed fe_data against
clk_core with a -18 ns setup miss, which blocks hold repair on the path.
The constraints now bound the scan data pins as crossings in func and
capture and cut only the functional launch of fe_data at them in the flow.

The forwarded clock's hold at the pins was -1.49 ns at placement. ``sb_clk``
now leaves from a register of its own and each functional soft-bit path
gets four delay cells after the tree; hold then read +0.28 ns at the fast
corner at placement.

The ECO stage (``make eco``) repaired run 5's routed database on extracted
parasitics and rerouted the edited nets in 31 minutes: setup -1.745 to
-0.076 ns, slew and capacitance misses 81/41 to 7/3, hold -0.214 to
-0.060 ns, with one router marker. The remaining setup misses are bank 3's
read registers, whose SRAM clock branch arrives 1.1 ns after them.

4 Not run or left open
======================

Run 7, with the scan-pin constraints, was stopped in the clock tree stage:
with scan_en timed against the test clocks in the flow SDC, hold repair
found 7,491 endpoints (the scan enable pins, 3.5 ns each, and a -3.34 ns
miss from the sb_clk register at the end of chain 4 to sb_data[4] through
the scan input of its output mux), none of which any mode has. Commit
``244213d`` drops the scan enable's hold check and cuts the unselected
input of each output mux in the flow SDC. Run 8 on that commit reached
global route with hold met in every mode at both corners (+0.093 ns func,
+0.103 ns shift, +0.112 ns capture, fast corner) and func setup at
-0.273 ns (slow), by ``report_stage.tcl`` on estimated wires; it was not
routed before these figures were written. The ECO stage has run once and is
not in the default chain. The chip's timing model of the core carries no
test_clk register arcs, so shift and capture are not timed at the chip,
and func setup there reads -16.3 ns from fe_data into the model, not yet
analysed. The chip's DRC did not run.
