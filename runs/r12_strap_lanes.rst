=====================================================================
Run 22: strap lanes in the core's fill, denser Metal2, the chip's drc
=====================================================================

1 What ran
==========

Run 22 takes run 21's routed and repaired core (its ECO result, stage keys
unchanged) and redoes everything after it at ``ef5c4a9``: the final stage
with the flow's fill rules copied without TopMetal2, the core's own fill,
the views, the chip, and then the sign-off steps at ``bfc86ab`` (its
``Makefile`` is an input of no stage). The clone's build folder was a copy
of run 21's. Machine: 15 cores, 47 GB.

========================================= ===================================
Step                                      Time, threads
========================================= ===================================
final (``do-finish``, ``do-gds``)         575 s, eight
fill (``core_fill.py``)                   332 s, one
views (ten sessions, three at a time)     about 4 minutes
chip, floorplan to fill                   about 1 minute
core sign-off, alone                      1 h 31 min at ``-j 6``
chip sign-off (every check but drc)       1,037 s, beside the three below
scan simulation (zero, slow, fast)        59 minutes
own checks                                24 minutes
chip DRC stand-in                         2,075 s
the four side by side                     59 minutes
========================================= ===================================

The core's sign-off ran with nothing beside it. Its own process peaked at
32.7 GB; the machine had 3.3 GB left at its lowest (20 s samples). The four
steps after it ran as ``make -k -j 4 --output-sync=target signoff-chip
signoff-scan-sim signoff-own-checks signoff-chip-drc SIGNOFF_ARGS=--record``.

2 TopMetal2 lanes (TM2Fil.c)
============================

Run 21's chip DRC stand-in counted 6,020 TM2Fil.c markers: the flow's
TopMetal2 fill of the core came within 3 um of the chip's TopMetal2 straps
over the core. The straps lay at 25 um above the chip's core area and every
50 um on, which the core cannot know.

``flow/straps.mk`` now holds the strap width (10 um), pitch (100 um, each
net once) and the centre of the lowest lane above the core's lower edge
(25 um). The chip's grid reads it and sets its strap offset from the
core's placement (37.18 um above the chip's core area in run 22); the
core's fill reads it and leaves each lane free.

* ``flow/scripts/fill_rules.py`` copies the platform's fill rules at run
  time without TopMetal2, and the final stage passes the copy as
  ``FILL_CONFIG``.
* ``core_fill.py`` fills TopMetal2 with 10 um squares, then 5 um squares,
  3 um apart, 3.5 um from each strap's edge. It stops when any TopMetal2 of
  its input lies within 3 um of a lane: on run 21's merged layout, whose
  flow fill had TopMetal2, it stopped with 27,738 such shapes.
* ``flow/iboc_chip/pdn_feeds.tcl`` stops the chip's floorplan unless every
  TopMetal2 strap over the core lies in a lane and every lane holds one. In
  run 22 it found 54 straps in 54 lanes. With the old offset (a quarter of
  the pitch) in a scratch copy it stopped with ``pdn: VDD strap at y
  3098.000 to 3108.000 um lies outside the block's lanes``.

3 Global Metal2 (M2.j)
======================

Run 21's chip read 31.32% global Metal2 against the kit's 35% minimum.
Most of the die is the core (7.38 of 12.24 mm2), and outside it the I/O
cells cover 2.77 mm2. Outside the core, Metal2 stood at 23.3% (1.13 mm2),
of which the chip's fill gave 0.56 mm2 in a free area of 1.41 mm2 (script
on run 21's chip GDS). Three Metal2 passes of ``core_fill.py`` were tried
on run 21's merged core layout, Metal2 alone:

============================================================ ===============
Metal2 passes (box, spacing; keep-out from other shapes)      Core Metal2,
                                                              script
============================================================ ===============
2.0 x 5.0 um at 1.2 um, 1.0 x 2.0 um at 0.6 um; 0.6 um        36.6% (run 21)
4.0 x 5.0, 2.0 x 5.0 at 0.6 um, 1.0 x 2.0 at 0.5 um; 0.5 um   39.6%
4.5 x 5.0, 2.0 x 4.0, 1.0 x 2.0, 1.0 x 1.0 at 0.45 um; 0.45   41.0%
============================================================ ===============

The last went into the flow; the kit's filler rules are 0.42 um to other
Metal2 (M2Fil.c) and 5 um at most across (M2Fil.a2), and the script checks
its own fill for 0.42 um between filler shapes. The chip's Metal2 fill
takes 4.4 um squares 0.6 um apart and 1.0 um from the chip's wires, in
place of 3.5 um squares 1.5 um apart (45,820 squares, about 0.89 mm2).

The kit's density deck (the core's in signoff's drc, the chip's in the
stand-in) reads:

================== ============ ============
Figure             Run 21       Run 22
================== ============ ============
Core Metal2        36.58%       40.97%
Core TopMetal2     47.28%       30.81%
Chip Metal2        31.32%       36.63%
Chip TopMetal2     53.34%       48.86%
================== ============ ============

4 Sign-off
==========

``signoff run signoff/iboc_core.toml -j 6 --record`` ends::

    PASS  mutants      2 of 2 items passed, 3192 s
    PASS  drc          3 of 3 items passed, 5436 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS iboc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure it recorded equals run 21's (the routing is run 21's): func
setup +0.231 ns (slow), hold +0.037 ns (fast), power 45.12 mW, IR 0.103%,
clock slew 85.5 ps. The chip's run (``--only
project,function,logic,layout,lvs,timing``) passed 29 checks with
``levels`` and ``lvs`` among them, setup +2.758 ns and hold +0.669 ns, IR
0.073% (0.877 mV) at 55.24 mW, and recorded the same figures as run 21.

5 Own checks and scan
=====================

Own checks: reset (2,138 samples), utilization (52.34%), ``fe_clk``
insertion (1.298 ns), hold buffers (4.42%), flat timing (+0.231 /
+0.037 ns) and shift IR (core 0.036% at 25.11 mW; chip 0.073%, block at
its functional power) pass. ``make check-detours`` fails with 119 nets on
run 21's global route, as before.

``make scan-sim`` passes at zero delay and with SDF at both corners, with
no timing fault; the smallest scan hold margin is 0.074 ns at the fast
corner and 0.167 ns at the slow one, as in run 21 (same netlist and
parasitics). ``make -k -j 4`` of the four steps ended with status 2 only
for ``check-detours``. ``make handoff HANDOFF_RUN=22`` packs and reads back
its 22 views (its manifest names the clone's commit as dirty, because the
clone's chip picture and IR maps had been redrawn), and ``make ir-maps``
redrew the IR maps from run 22.

The chip DRC stand-in passes:

=================== ========= ============= =========================================
Part                Time      Largest       Markers
                              process
=================== ========= ============= =========================================
Cut                 105 s     (n/a)         (n/a)
Band (main rules)   330 s     2,347 MB      0 counted; 857 Pad.fR (kit's bond pad
                                            against its I/O cell) and 12 off-grid
                                            Metal1 pins inside the kit's clamp cells
                                            listed
Extra rules         465 s     1,114 MB      0 counted; 576 Pad.kR inside the kit's
                                            bond pad listed; 268 in the core's
                                            interior left to its own drc
Density             1,174 s   2,566 MB      0 (Metal2 36.63%)
Core                (n/a)     (n/a)         pass (signoff's drc of run 22)
=================== ========= ============= =========================================

Markers that the deck reports inside a cell of the kit's I/O library or
its bond pad (``count_markers.py --kit-gds``) are listed and not counted,
since ``signoff`` takes the kit's pads as black boxes whose pins, spacing
and shorts to the design it checks. On run 21's stand-in reports the same
rule turns 588 counted markers into listed ones and leaves TM2Fil.c
counted.

6 signoff's drc on the chip (F6)
================================

First, ``signoff run signoff/iboc_chip.toml --only drc -j 1`` ran on run
21's chip with nothing else on the machine (20 s samples of memory):

============ ================================================================
Minutes      What it did
============ ================================================================
0 to 16      its own process held the layout to the database, growing to
             28.4 GB
16 to 24     the same, between 5 and 17 GB; then wrote ``checked.gds``
             (44 MB) and ``density.gds`` (241 MB)
24 to 45     the kit's density deck in one KLayout process (1.9 GB), at its
             window rules (M1Fil.k) 40 minutes in
45           stopped, with the extra, wells and main decks still to run, to
             free the machine for this run
============ ================================================================

Then, once run 22's steps had ended, ``signoff run signoff/iboc_chip.toml
--only drc -j 8 --out build/signoff/chip_drc_try22`` ran on run 22's chip,
again alone, and passed in 51 minutes::

    PASS  drc          3 of 3 items passed, 3058 s
            note: black boxes, not checked inside: iboc_core (passed in .../signoff/iboc_core/report.json)
            note: black boxes, not checked inside: bondpad_70x70, sg13g2_Corner, ... (the kit's)
            note: not counted: 857 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
            note: nothing fails under the pending row iboc_chip:drc in signoff 1.6d: remove the row if its fault is mended

============ ================================================================
Minutes      What it did
============ ================================================================
0 to 21      held the layout to the database; its own process peaked at
             29.2 GB (28.4 GB in the 20 s samples) 14 minutes in
21 to 22     the main (front and back), extra and wells decks, side by side,
             with the core and the kit's pads as black boxes: no marker but
             the 857 Pad.fR
21 to 51     the density deck on the whole chip in one KLayout process
             (1.7 GB), single-threaded whatever ``-j`` says
============ ================================================================

The earlier tries had stopped in the first phase (past 36 GB at ``-j 4``
in 39 minutes) or beside an ECO; with the machine free, the first phase
fits. The ``tool:`` row is removed. The chip now passes every check of
``signoff`` in run 22, though in two runs (29 checks, then drc), and
``make signoff`` runs the chip's whole ``signoff`` from now on. The DRC
stand-in has served its purpose and is retired from the project, since
``signoff``'s own drc now serves the chip.

7 Not run or left open
======================

- No single ``make signoff`` has run from a clean checkout to its end, and
  no single run of the chip's whole ``signoff``.
- The shift variants run power and IR only.
- The worst points of the IR maps have not been traced to their causes.
