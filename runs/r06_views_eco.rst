=======================================================================
Runs 8 to 10: views per mode, SRAM clocks by band, the ECO in the chain
=======================================================================

1 What ran
==========

Run 8 (``244213d``, the constraint fixes for scan enable and the scan data
pins) was routed and repaired by one ECO round (8e). Its worst setup paths
were the read registers of the north-east 2048-word bank: the SRAM was
clocked from the south band's tree and reached its clock pin 1.55 ns after
its read registers (func, slow, ``eco_timing.tcl`` on the extracted
routed database), while every path from those registers had over 5.8 ns to
spare.

Run 10 carries four changes:

- ``scan_stitch.tcl`` gives each SRAM the group clock of the band that
  holds its clock pin, as it does the flops (5 of 13 SRAMs moved); CI's
  ``check_floorplan.py`` holds every SRAM to that (it fails on run 8's
  placed database, banks 3 and 4 and three FFT working-set SRAMs).
- ``make final`` now runs the ECO (repair on extracted parasitics, then an
  incremental reroute) and finishes the variant ``eco``, which the views,
  sign-off, scan simulation and own checks read. Its incremental routing
  takes the layers' whole capacity and allows overflow for the detailed
  router, which first stopped it twice (GRT-0116, then DRT-0352 after the
  antenna diodes).
- The core's chip views are written per mode from each mode's own SDC
  (``write_views.tcl``) and joined per corner by ``merge_views.py``, each
  arc under its mode's condition on ``test_mode`` and ``scan_en``. The
  chip's test modes hold the functional clocks low (specification, 6.3).
- The chip fill uses 5 um Activ squares: the kit's 3.4 um pattern left the
  die at 33.6% Activ against the 35% minimum (AFil.g); the new tiles give
  35.9% on run 6's chip (KLayout, merged layers).

Run 9 was ``make signoff`` in a clean clone of ``f5ac870`` with an empty
build folder (note 11 of the run table). It rebuilt the core from
synthesis through detailed routing with the same stage keys as run 10 and
was stopped before the ECO stage, which had failed in run 10 at that
commit. ``make signoff`` has therefore not yet run whole from a clean
checkout.

2 Results
=========

Flow figures of run 10 (eight threads): global route func setup +0.132 ns
(slow, estimated wires, run 8: -0.273 ns); routed and extracted, the
flow's merged SDC gave -1.071 ns and 114 slew, 60 capacitance pins; after
the ECO -0.461 ns (47 endpoints), 10 slew, 13 capacitance and 2 fanout
pins, no router marker and no antenna net (``eco.tcl`` summary).

The whole ``signoff run signoff/iboc_core.toml`` on run 10 ended SIGNOFF
FAIL: 25 checks pass, ``crossings`` and ``clocks`` fail, and ``slack``,
``electrical`` and ``record`` stand open on their pending rows.

=================================================== ===========================================================
Checks                                              Result
=================================================== ===========================================================
lock, design, bench, size, coverage, mutants,       pass
gatesim, equiv, rtl, structure, placement, macros,
grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, constrained, exceptions, sdc,
goals
slack                                               open: func setup -0.461 ns at the slow corner, 7 of 11,676
                                                    endpoints (1.31 ns in all), FFT write-back; hold met in every
                                                    mode at every corner (worst +0.009 ns)
electrical                                          open: 10 slew pins (worst 2.69 ns, limit 2.507 ns) and 13
                                                    capacitance pins (worst 380 fF, limit 300 fF) at the slow
                                                    corner, 3 and 1 capacitance pins at typical and fast
clocks                                              fail: clock slew 434 ps (limit 150 ps) at 6 of 5,426 clock
                                                    pins, typical corner only
crossings                                           fail: the 16 ``fe_data`` inputs count as asynchronous,
                                                    since the SDC bounds them to the chain heads by
                                                    ``set_max_delay -from fe_data``; a bound that names the
                                                    heads as endpoints needs a netlist walk (the installed
                                                    OpenSTA has no ``all_fanout``), not done yet
=================================================== ===========================================================

Figures from the same run: 47,848 logic cells, 65,385 placed cells, cell
area 0.966 mm2, power 45.3 mW on the bench workload, static drop 1.26 mV
(0.105%), wire length 4.93 m, clock latency 3.96 ns and skew 1.78 ns as
signoff reports them. DRC passed with the kit's deck without density
(the SRAMs as the kit's black boxes) in 57 minutes. The shift variant
(``signoff/iboc_core_shift.toml``, ``--only power,ir``) gave 26.2 mW and
passed ``ir``. Own checks on run 10: utilization 52.38% of the chip's
core (target 53 +- 1.5), hold-buffer area 4.65% of the cell area, and the
four-state reset check passed.

The chip was rebuilt on run 10's views (``make views``, ``make chip``) and
``signoff run signoff/iboc_chip.toml --only`` every group but ``drc``
started on it; the run ended with the session before ``lvs``, ``mutants``,
``levels`` and ``record`` reported. Every check that reported passed:
lock, size, structure, equiv, crossings, rtl, placement, antenna,
parasitics, grid, clocks, constrained, slack, exceptions, electrical,
corners, sdc, macros, bench, design, power, gatesim, coverage, routing and
ir. Worst chip slack by the core's views: setup +2.31 ns (func, slow),
hold +0.967 ns (shift, fast). ``make check-flat-timing`` with both final
netlists and their parasitics gave setup -0.461 ns (the core's miss) and
hold +0.009 ns (func, fast); shift and capture setup +0.818 ns (slow).
``make check-insertion``: ``fe_clk`` 1.797 ns from the pad. ``make
scan-sim`` passed all eight chains on run 10's netlist.

3 Open
======

- Core: func setup -0.461 ns on the FFT write-back; 10 slew and 13
  capacitance pins; clock slew at six pins at the typical corner, which
  the ECO does not repair; crossings (``fe_data`` as an asynchronous input
  through the chain-head bound of the SDC).
- Chip: DRC (``tool:`` row; the stand-in's density part shows the core's
  own metal fill too sparse for the density rules, which the core's own
  drc check leaves out); LVS, mutants and levels not reported in this run.
- ``make signoff`` from a clean checkout (run 9 stopped before the ECO).
- The locked planned size of 60,000 cells against the requirements'
  30,000 (``cells_planned``).
