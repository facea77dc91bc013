=====================================================================
Runs 17 to 20: floorplan rework, fitted layer RC, core fill
=====================================================================

1 What ran
==========

Run 17 is a trial of the new floorplan to global route (eight threads,
working tree between ``267e7d0`` and ``8f8bb87``, with the layer RC of
``5da096c``). It carries every change of ``8f8bb87`` but the release of
the north-west region after stitching, which its result called for.

Run 18 is ``make signoff FLOW_CORES=8`` in a clean clone of ``c99b661``
with an empty build folder (machine of 15 cores and 47 GB). Over run 14 it
carries the equalizer's lock rule (``3ab42a7``), the new floorplan and pin
plan (``8f8bb87``), the fitted layer RC and the ECO's antenna stop
(``5da096c``) and the core's own fill (``c99b661``). Its detailed routing
did not converge and it was stopped twice (section 3). Run 19 is a trial of
the fix from run 18's clock tree (seven threads). Run 20 is ``make
signoff FLOW_CORES=8`` continued in run 18's clone at ``30504a0``, where
synthesis to the clock tree kept their stage keys.

2 Floorplan trial (run 17)
==========================

Run 14's global route had 276 nets over three times their pins' span plus
100 um (``flow/scripts/count_detours.py`` on its guides), 130 of them in
x 0 to 250 um, y 2,250 to 2,500 um. The placed core packed 55 to 85% of
each 100 um bin there and in the SRAM pin channels, the west pins stood at
40 um in the top 760 um of the edge, and the loop-state memory's read
registers sat in its pin channel while their tie cells and loads stood
above the 785 um macro.

The table compares the two global routes.

====================================== ============== ===============
Figure                                 Run 14         Run 17
====================================== ============== ===============
Layer adjustments (Metal2/3/4 and up)  0.65/0.45/0.12 0.65/0.5/0.15
Global-route overflow                  0              0
Nets over the detour bound             276            213
Largest cell area in a 100 um bin      85%            45%
Func setup after repair (flow SDC)     +0.017 ns      -0.039 ns [a]
Clock tree, global route (s)           365, 579       311, 777
====================================== ============== ===============

[a] With the fitted layer table, whose estimate is pessimistic on the
long Metal5 nets (mean gap +0.013 ns over run 14's 200 worst endpoints,
largest -0.63 ns); run 14's figure came from the platform's table, which
read +0.104 ns on a route that extracted at -0.780 ns.

Of run 17's 213 detours, 107 lie in x 0 to 250 um, y 2,250 to 2,500 um, at
the foot of the north-west region. Each joins a register inside the region
to a hold delay cell just below it, for example::

    _065839_  hold13123 (201.7, 2292.7)  ->  _155131_ (209.0, 2451.0)
              guides 1,281.6 um for a half perimeter of 165.6 um,
              619 um on Metal4 and 821 um on Metal5

The region keeps every cell that is not a member out, and the hold cells
of the ``fe_clk`` paths (1.0 ns of hold uncertainty) join no group, so the
repairs piled them along the region's foot. ``8f8bb87`` releases the
region once its flops are stitched into group 0's band. The other
clusters are the channel between the input buffers and the loop-state
memory (x 250 to 750 um, y 1,000 to 1,250 um, 39 nets, chains of hold
cells on both sides of the memory) and the working-set column (x 1,250 to
1,500 um, 53 nets).

3 Detailed routing over the loop-state memory (runs 18 and 19)
==============================================================

Run 18's global route at ``c99b661`` had no overflow and 37 nets over the
detour bound (276 in run 14), none longer than 756 um, with no 100 um bin
over 54% of cell area. Repair at global route ended at +0.207 ns of setup
with the fitted layer RC. Its detailed routing then stopped falling:

====================================== ======================================= ========================
Change                                 Violations after each iteration         Where
====================================== ======================================= ========================
``c99b661`` (run 18, first)            14,486, 2,878, 2,634, ... 558, 554      461 shorts and spacing
                                       (iterations 0 to 11)                    on Metal4 over the
                                                                               loop-state memory
``c78c40b``: Metal4 closed over each   14,420, 2,769, 2,451, ... 654, 636      TopMetal1 (467) and
SRAM (run 18, second)                  (iterations 0 to 11)                    Metal5 (133) at the
                                                                               same place
``30504a0``: TopMetal1 adjustment 0.5  13,903, 2,290, 1,576, 34, 6, 6, 0       none
at global route (run 19)
====================================== ======================================= ========================

The violations sat in x 150 to 550 um, y 1,000 to 1,100 um, over the
loop-state memory, which blocks Metal1 to Metal3 and leaves gaps in Metal4
between its supply stripes. Carrier recovery was placed on both sides of
the memory (29,114 um2 of cells in the 120 um channel below it, 52,008 um2
in the 184 um above it), and so were the hold cells of its paths, for
example::

    _092535_   _182467_ (302.5, 962.0)  ->  _182473_ (289.5, 1136.1)
    net12918   hold12919 (369.1, 1128.4)  ->  u_cr.u_cr_state.u_macro/A_DIN[31] (361.9, 997.0)

The first router violations were shorts between such wires in the Metal4
gaps and the via arrays that land the VSS strap of Metal5 (y 1,042.6 um)
on the memory's stripes. With Metal4 closed, the wires crossed on TopMetal1
between its supply straps, where the global router had counted capacity
that the detailed router could not use. Holding half of TopMetal1 in
reserve sends part of them round the memory instead: run 19's global route
has 119 nets over the detour bound, and its detailed routing reached no
violation. The cause, carrier recovery split by its own memory, is not
removed. It was the largest detour cluster of run 15 as well (2,970 um for
a span of 263 um), under the old floorplan.

4 Run 20
========

Run 20's flow ran from global route at ``30504a0`` and took its fill
stage at ``4b6a3c2``. Its stage times were global route 297 s, detailed
route 1,278 s (0 violations in the sixth iteration), ECO 1,459 s and final
with fill 472 s. The ECO's own figures (its extraction, the flow's merged
SDC) show why its rounds were short this time.

==================================== ============ ============ ============
Figure                               Routed       ECO round 1  ECO round 2
==================================== ============ ============ ============
Slow setup WNS (ns)                  +0.231       +0.230       +0.231
Slow hold WNS (ns)                   +0.059       +0.143       +0.144
Fast hold WNS (ns) [a]               -0.781       -0.662       -0.660
Slew, capacitance, fanout pins       1, 0, 5      0, 0, 0      0, 0, 0
Router markers, antenna nets         0, 1         0, 0         0, 0
Time (s)                             1,278        827          625
==================================== ============ ============ ============

[a] Ten soft-bit outputs (``sb_data[1]`` worst) under the merged SDC, in
which the test clocks reach the output muxes; no sign-off mode has these
paths, and signoff's hold in every mode is met.

The core's first signoff run (beside the chip's) was killed by the kernel's
out-of-memory killer at 1,232 s, its own process at 31 GB. It was run again
alone. Its figures at the slow and fast corners:

========== =============== =============== ================ ================
Mode       Setup, slow     Setup, fast     Hold, slow       Hold, fast
========== =============== =============== ================ ================
func       +0.231 ns       +5.558 ns       +0.144 ns        +0.037 ns
shift      +1.301 ns       +2.143 ns       +0.311 ns        +0.085 ns
capture    +1.956 ns       +5.702 ns       +0.317 ns        +0.085 ns
========== =============== =============== ================ ================

slack, clocks and electrical passed every item, and failed only on the
pending rows of run 15's misses, which had nothing left under them and are
removed. Routing, antenna, power, IR (VDD 1.22 mV at 45.0 mW), lvs,
gatesim, equiv, crossings, mutants and coverage passed. Its drc (4,085 s, the kit's density deck included) reports only
``AFil.g``: Activ at 33.1% of the block after the fill, against 35%, under
its pending row. The fill stage's own summary reads Metal1 to Metal5 at
41.5, 36.6, 38.1, 43.7 and 46.4% globally, with every 800 um window at
29.2% or more (estimate), and the kit's fill rules pass. The run's
verdict was SIGNOFF FAIL only on the three stale pending rows. With them
removed it would read OPEN on drc and record; the run was not repeated.

The own checks on run 20 (``make own-checks`` without the shift IR and the
chip's DRC stand-in): reset, utilization (52.34%), ``fe_clk`` insertion
(1.298 ns), hold-buffer area (4.42%) and flat timing (setup +0.231 ns,
hold +0.037 ns) pass. ``check-detours`` fails with 119 nets over the bound
at global route (110 routed), which cross the loop-state memory (36) and
the working-set column (76). They are the routes that the TopMetal1
reserve sends round the memories, and they stay a listed miss.

``make scan-sim`` on run 20's netlist passes at zero delay (chains of 693,
694, 641, 641, 686, 686, 696 and 696 flops) and with the fast SDF. With the
slow SDF it fails: 714 setup faults on functional data pins fed from the
ports (worst -0.152 ns). In shift mode those flops capture their scan
input, so the faults are the bench's own. Its probes keep each cell's
unconditional arcs and so check the data pin whatever the scan enable.
The bench is not changed here, and the failure stands as a listed miss.

``iboc_chip``'s signoff (every check but ``drc``) ran beside the core's
first run and passes 27 checks, with timing met in every mode at every
corner (setup +2.85 ns, hold +0.785 ns, the core by its views of run 20)
and a die of 12,236,000 um2 against the goal of 12,240,000. Its lvs stops
with an error, since the core had not yet been signed off by its own drc
and lvs, and its power and IR read no power of the core, whose run had not
ended. Both, and the ``levels`` check, wait for the core's run.

5 Not checked
=============

- The chip's ``drc`` in ``signoff`` and its stand-in were not run.
- Shift-mode IR of run 20 (``make check-shift-ir``) was not run.
- Latest mutant draws: survivors 26, 27, 101 and 105 of the core have no
  test yet.
