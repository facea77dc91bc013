=====================================================================
Run 21: decap cells in the rows, corner views, recording run
=====================================================================

1 What ran
==========

Run 21 is ``make signoff FLOW_CORES=8 SIGNOFF_ARGS=--record`` in a clean
clone with an empty build folder (machine of 15 cores and 47 GB). It was
started at ``7225b28`` and stopped in its global route to take the views
change of ``1fcc6a7``; started again at ``1fcc6a7``, it kept synthesis to
the clock tree under the same stage keys. Once the fill was written the
checkout was brought to ``12ae4bb``, whose changes (bench, pending rows,
documents) are inputs of no flow stage, so that sign-off read the new
bench and pending rows.

Over run 20 it carries these changes:

* ``39c5a7f``: the scan SDF bench checks ``D`` or ``SCD`` only while the
  flop's scan enable selects it.
* ``fc4464c``: the SPI inputs count from the falling edge of ``spi_sck``.
* ``7225b28``: the ECO's last round swaps the rows' fill for decap cells
  where the router's checker finds no marker.
* ``1fcc6a7``: the slow and fast views of the core read the ECO's corner
  extraction.
* ``f20b6fd``: bench checks for mutant 101 and the 200 ns SPI frame gap.

The core's sign-off inside make was stopped by the kernel's out-of-memory
killer after 27 minutes (section 4). Make was stopped, ``b7f0370`` bounds
sign-off to six cores, and the remaining steps of ``make signoff`` were run
by hand in the same clone at that commit, the chip's steps at ``d88cbbf``.

2 Flow
======

The table gives the stage times in seconds.

========== ====== ====== ====== ====== ====== ====== ====== ====== ======
Run        synth  gp     place  cts    grt    route  eco    final  fill
========== ====== ====== ====== ====== ====== ====== ====== ====== ======
20         96     266    144    362    297    1,278  1,459  251    221
21         71     258    140    300    306    1,164  1,703  466    255
========== ====== ====== ====== ====== ====== ====== ====== ====== ======

The floorplan took 14 s. Up to the ECO's first round every figure equals
run 20's: func setup +0.231 ns at the slow corner and 10 hold misses at
the fast corner in the ECO's own two-corner session, which are the
soft-bit outputs against the generated ``sb_clk`` and which no sign-off
mode has. The second round added one cell and resized one.

3 Decap cells and Activ
=======================

Run 20's drc found Activ at 33.1% of the block against the kit's 35%
global minimum (``AFil.g``). Cells and SRAMs cover all but 4.5% of the
block, and the fill cells carry 37% Activ where ``sg13g2_decap_8`` carries
50%. ``flow/scripts/decap_fill.tcl`` swaps every ``sg13g2_fill_4`` for
``sg13g2_decap_4`` and every ``sg13g2_fill_8`` for ``sg13g2_decap_8`` with
``sg13g2_fill_1``, runs the router's checker over the block, and returns
each decap cell near a marker to its fill.

Before it went into the flow, the swap was tried on run 20's ECO result.
The router's checker found no marker (900 s at four threads). The kit's
deck run on a 400 um square of the filled GDS, with the swap made in the
GDS and compared against the same square unswapped, found only
``M1Fil.c``, between the decap cells and the core's Metal1 fill laid over
the fill cells that they replaced. In the flow the core's fill comes after
the swap and keeps its spacing to the decap cells' Metal1. The library's
cells keep their Metal1 at least 0.105 um from their edges, so abutment
meets the 0.18 um space.

========================================= =========== ===========
Figure                                    Run 20      Run 21
========================================= =========== ===========
Decap cells in the rows                   0           214,128
Decap cells returned to fill              (n/a)       0
Decap step, eight threads                 (n/a)       433 s
Activ before the core's fill (script)     31.3% [a]   35.4%
Activ after the core's fill (script)      33.3% [a]   37.3%
Metal1 after the core's fill (script)     40.0% [a]   39.6%
========================================= =========== ===========

[a] Run 15, the same rows as run 20.

4 Sign-off
==========

The core's sign-off inside make (default of every core) held its own
24 GB with nine KLayout, OpenROAD and Magic processes beside it, 50 GB in
all, and the kernel stopped it 27 minutes in. Four of its drc decks
outlived it and were stopped by hand. ``b7f0370`` passes ``-j 6``; the run
at that setting took 1 h 36 min, its own process peaked at 33.0 GB and the
machine at 44.1 GB in use (30 s samples), with nothing else running.

``signoff run signoff/iboc_core.toml -j 6 --record`` ends::

    PASS  drc          3 of 3 items passed, 5744 s
    PASS  lvs          13 of 13 items passed, 2337 s
    PASS  ir           2 of 2 items passed, 3939 s
    SIGNOFF PASS iboc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table compares the core's figures with run 20's.

=================================== ================ ================
Figure                              Run 20           Run 21
=================================== ================ ================
Verdict                             FAIL [a]         PASS
Func setup, slow                    +0.231 ns        +0.231 ns
Hold, fast (func; shift, capture)   +0.037; +0.085   +0.037; +0.085
Shift, capture setup (slow)         +1.301, +1.956   +1.301, +1.956
Worst clock slew                    (pass)           85.5 ps
drc markers                         1 (AFil.g)       0
IR drop (VDD), power                0.102%, 45.0 mW  0.103%, 45.12 mW
Mutants (all, control)              (pass)           93.3%, 95.0%
Coverage (lines, branches)          98.27%, 98.36%   98.47%, 98.51%
=================================== ================ ================

[a] Only on pending rows that no longer had a miss under them.

The chip's run (``--only project,function,logic,layout,lvs,timing -j 6
--record``, every check but drc) then passed 29 checks at ``d88cbbf``, on
the chip whose fill was rebuilt with ``8f10132``, ``levels`` and
``lvs`` among them on the passing core: setup +2.758 ns and hold +0.669 ns
over every mode and corner (run 20, with every view at nominal parasitics:
+2.85 and +0.785 ns), IR 0.073% at 55.24 mW.

The own checks on run 21 pass: reset (2,138 samples), utilization
(52.34%), ``fe_clk`` insertion (1.298 ns), hold buffers (4.42%), flat
timing (+0.231 / +0.037 ns) and shift IR (core 0.036% at 25.11 mW, chip
passes). ``make check-detours`` fails with 119 nets, as in run 20.

``make scan-sim`` passes at zero delay and with SDF at both corners, with
no timing fault (smallest scan hold margin 0.074 ns at the fast corner,
0.167 ns at the slow one), in 68 minutes beside the chip's run. ``make
handoff HANDOFF_RUN=21`` packs and reads back its 22 views (its manifest
names the clone's commit as dirty, because the clone's chip picture had
been redrawn).

5 Chip DRC stand-in
===================

``make check-chip-drc`` in band mode ran on run 21's chip, whose fill was
rebuilt at ``8f10132`` with the core's TopMetal2 taken where the chip
places it.

=================== ========= ============= ===========================
Part                Time      Largest       Markers counted
                              process
=================== ========= ============= ===========================
Cut                 183 s     (n/a)         (n/a)
Band (main rules)   670 s     2,337 MB      TM2Fil.c 6,020, Offgrid 12
Extra rules         591 s     1,084 MB      Pad.kR 576
Density             1,697 s   2,270 MB      M2.j 1
Core                (n/a)     (n/a)         pass (signoff's drc)
=================== ========= ============= ===========================

On run 20's chip, before the fill fix, the same stand-in also counted
TM2Fil.a1 (3,571), TM2Fil.b (18,348) and TM2Fil.a (12,968), which are gone.
TM2Fil.c remains, because the core's own TopMetal2 fill comes within 3 um
of the chip's straps over it; a keep-out for the straps in the core's fill
needs a new core sign-off and was not run. Global Metal2 stays under 35%
(31.3% on run 20's chip). Pad.kR and the off-grid pins lie inside the kit's
bond pad and clamp cells.

6 Not run or left open
======================

- ``signoff``'s own drc on the chip was not tried again: the machine was
  never free of the other runs.
- No single ``make signoff`` has run from start to end: the core's
  sign-off inside make ran out of memory, and the steps after it ran by
  hand at ``b7f0370``.
- The shift variants run power and IR only.
- The worst points of run 21's IR maps have not been traced to their
  causes (``doc/ir.rst`` section 4 describes run 11's).
