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

SIGNOFF_CORE_RESULTS

SIGNOFF_CHIP_RESULTS

3 Open
======

OPEN_ITEMS
