=====================================
Bellows-IBOC static IR drop
=====================================

1 Design
========

``iboc_core`` is fed over its TopMetal1 straps, which are its supply pins.
There are 35 VDD and 36 VSS straps, 2.2 um wide at a pitch of 75.6 um per
net, and they run the full height of the block. The Metal1 followpins join
them through a via stack at every crossing, and Metal5 straps join the
SRAMs' Metal4 pins to the same TopMetal1 straps.

``iboc_chip`` feeds its core ring (20 um on TopMetal1 and TopMetal2) from
six VDD and six VSS pads. TopMetal2 straps (10 um wide, 100 um pitch) cross
the block and land on every TopMetal1 strap, and the ring's north and south
sides are tied to the strap ends.

The drops of the two levels add. The specification's limit is 2% of the
supply per rail in each mode at 1.25 times that mode's power, shared as
1.6% for ``iboc_chip`` and 0.4% for ``iboc_core``.

2 Method
========

The figures come from the ``ir`` check of ``signoff``, which solves the
static grid at the typical corner and at 1.0 times the workload's power.
Functional power comes from the sustained 120-station workload and shift
power from random-fill shift (``+test=shiftfill``). Each run writes the
voltage at every supply pin (``ir/NET.voltage.csv``) and the current in
every grid segment (``ir/NET.current.csv``). The maps are drawn from the
pin voltages, each pixel showing the worst pin inside it.

``signoff`` has no setting that scales power, so the drops are scaled
instead. The solution is linear, because every cell draws a fixed current
(its power over the supply) from a network of fixed resistances. A drop at
1.25 times power is therefore 1.25 times the measured drop.

At the chip level the block is its LEF abstract, whose power is drawn at
its supply pins and reported as one pin (``u_core``) at its centre. The
chip's figures rest on that abstract and are estimates. The pads' own
current is left out, as ``signoff`` does.

Note that ``iboc_chip_shift`` counts the block at its functional power
(45.1 mW in run 22). ``signoff`` takes a block's power from the block's whole run,
and only the functional run of ``iboc_core`` is whole. The chip's shift
figures are therefore those of the functional run, which bounds them.

3 Results
=========

The table gives the worst pin of each rail, mode and level at 1.25 times
power against the level's share of the limit. Power is the power that the
analysis used. The rows marked ``sum`` add the two levels. Their worst pins
lie at different places, so the sum is an upper bound on the drop at any
one cell.

.. include:: ir/worst_drop.rst

Every rail of both modes meets its share. The largest use is the core's
functional VDD rail, at 32% of its 0.40%. Both levels together reach
0.220% of the 2% limit on VDD in functional mode (run 22). Against run 11
the core's functional drop at 1.0 times power fell from 1.260 to 1.236 mV
on VDD and from 1.071 to 0.823 mV on VSS.

The chip's drop at the core's shift power (24.9 mW) follows by the same
linearity. It is 0.60 mV (0.050%) on VDD and 0.48 mV (0.040%) on VSS at
1.25 times power, against 1.096 mV and 0.871 mV in the table. Both are
estimates scaled from run 22. No chip run at the core's shift power was
made.

4 Worst points
==============

This section describes the worst points of run 11. In runs 21 and 22 (the
same routing) the core's worst pins moved (the table gives them): functional VDD to the clock root
buffer of ``u_fe_rx`` at (1914, 2064) um, functional VSS to a hold buffer at
(1452, 1591) um, and shift VDD and VSS to ``test_clk`` tree buffers at
(1234, 1618) and (1049, 1887) um. Their causes have not been traced.

4.1 iboc_core, functional
-------------------------

The worst VDD pins lie on the rail at y = 1527.12 um, between x = 1667 and
1692 um, at the east edge of FFT working-set bank 2 (``u_fft_ws_2``). A
pair of clock buffers of ``u_cr``'s register tree (``clkbuf_5_22_0`` and
``clkbuf_5_23_0``, mirrored across the rail at x = 1692 um) draws 58 uA
there. The SRAM cuts the rail, so the strap over the SRAM (x = 1649 um)
has no via stack on it. The rail is fed from the east only, and the nearest
stack (x = 1725 um) carries 45 uA. About 0.80 mV of the 1.26 mV is lost in
that stack and the rest along 33 um of Metal1. The filler cells west of the
buffers draw no current and show the same voltage.

The worst VSS pins lie at (599, 1326) um in the channel above the pins of
FFT input buffer 1. Two clock buffers of the FFT register tree
(``clkbuf_4_0_0`` and ``clkbuf_4_1_0``), a wire buffer and the SRAM's read
registers sit between the via stacks at x = 553 and 628 um. Each stack
carries 53 uA, the most of any rail nearby.

4.2 iboc_core, shift
--------------------

In shift, the worst VDD pin is a hold buffer at (18, 2328) um on the west
edge, among six leaf buffers of the ``fe_clk_muxed`` tree. The rails west
of the first VDD strap (x = 61.5 um) are 51 um stubs fed from their east
ends. The worst VSS pins are two more ``fe_clk_muxed`` clock buffers at
(132, 2333) um, between the VSS straps at x = 99 and 175 um.

Every worst point of the core is local. It is set by the strap pitch, the
via stacks and where the SRAMs cut the rails, not by the distance to the
block's edge, because the block is fed along the full length of every
TopMetal1 strap.

4.3 iboc_chip
-------------

The chip's worst point is the block's supply pins, reported at the centre
of the block (1739, 1749) um. The whole block current (37.7 mA on each rail
in functional mode) enters through six pads. The centre is the point of the
ring and strap mesh farthest from all of them. The VDD pads lie at the
south (x = 681 and 2258 um), north (x = 1812 and 2870 um), west
(y = 828 um) and east (y = 2776 um). The VSS pads on the west and east both
sit in the southern half (y = 754 and 740 um). The filler cells in the
gap between block and ring are the only other pins inside the ring. Their
drop is lowest beside the west and east pads and highest in the corners
farthest from them (north-west and south-east on VDD, north-west on VSS).

5 Maps
======

The maps show the worst drop in each pixel at 1.25 times power, with grey
boxes for the feed points that ``signoff`` used (the block's TopMetal1
straps, or the chip's pad connections) and a magenta square around the
worst pin. White areas hold no supply pin of that net. A core pixel is
8.5 um square. The chip's pixels are 14 um and each one is widened to its
neighbours, so that single pins show. The scale of each map runs from zero
to its own worst drop.

.. figure:: ir/iboc_core_func_vdd.png

   ``iboc_core``, functional, VDD (run 22)

.. figure:: ir/iboc_core_func_vss.png

   ``iboc_core``, functional, VSS (run 22)

.. figure:: ir/iboc_core_shift_vdd.png

   ``iboc_core``, shift, VDD (run 22)

.. figure:: ir/iboc_core_shift_vss.png

   ``iboc_core``, shift, VSS (run 22)

.. figure:: ir/iboc_chip_func_vdd.png

   ``iboc_chip``, functional, VDD (run 22, estimate)

.. figure:: ir/iboc_chip_func_vss.png

   ``iboc_chip``, functional, VSS (run 22, estimate)

.. figure:: ir/iboc_chip_shift_vdd.png

   ``iboc_chip``, shift, VDD, block at functional power (run 22, estimate)

.. figure:: ir/iboc_chip_shift_vss.png

   ``iboc_chip``, shift, VSS, block at functional power (run 22, estimate)

6 Regeneration
==============

``make ir-maps IR_MAPS_RUN="run N"`` draws the maps and the table into
``doc/ir`` from ``scripts/ir_maps.py``. It reads the ``ir`` folders of
``iboc_core``, ``iboc_core_shift``, ``iboc_chip`` and ``iboc_chip_shift``
under ``IR_MAPS_SIGNOFF`` (default ``build/signoff``), and the limits from
``signoff/*.limits.toml``. A missing or unreadable file, an unparsed line,
or a worst pin that differs from the worst drop in the solver's log stops
it with an error before any file is written. The maps and the table above
were drawn from run 22 (run 21's routing with the fill of ``ef5c4a9``; the
chip's straps moved into the core's lanes, which changed the chip's drop by
under 0.01 mV).
