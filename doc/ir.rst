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

Note that ``signoff`` counts the block at the power of the core's latest
whole run on the same GDS, whatever its mode. ``make signoff`` therefore
runs the core's shift variant whole just before the chip's, so that the
chip's shift run counts the block at its shift power (25.1 mW on run 24's
build).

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
0.220% of the 2% limit on VDD in functional mode (run 24). Against run 11
the core's functional drop at 1.0 times power fell from 1.260 to 1.236 mV
on VDD and from 1.071 to 0.823 mV on VSS.

Runs 22 to 24 share the core's layout, and their functional figures and
the core's shift figures are equal. The table and the maps are drawn from
run 24's build, with each shift variant run whole after the run. The
chip's shift rows count the block at its shift power, and agree with the
0.60 mV and 0.48 mV that run 22 had estimated by linearity. Section 4
reads run 22's files.

4 Worst points
==============

Each of the core's four worst points in run 22 lies on a Metal1 followpin
that runs the full width of the block, from x = 10.08 to 2704.32 um. No
SRAM cuts any of these rails, so each one is joined to every strap of its
net at a pitch of 75.6 um. The via stack at a crossing is one row of five
cuts on Via1 to Via4, which is all that the 0.44 um rail holds, and two
cuts on TopVia1.

The table gives the four points at 1.0 times power, as ``signoff``
measured them in run 22, with the current of the nearest via stack from
``ir/NET.current.csv``. The pins within the range of x agree within 1 uV,
the resolution of the pin file, so the pin that section 3 names is only
the first of them in the file. At 1.25 times power, the scale of section 3
and of the maps, every drop is 1.25 times larger.

===== ==== =========== ============ ============ ========== ========= ======
Mode  Rail Rail y (um) Worst x (um) Stack x (um) Stack (uA) Drop (mV) Run
===== ==== =========== ============ ============ ========== ========= ======
func  VDD  2063.88     1827-1914    1875.88      68.7       1.236     run 22
func  VSS  1591.38     1439-1452    1460.08      45.1       0.823     run 22
shift VDD  1617.84     1234-1242    1195.48      19.4       0.427     run 22
shift VSS  1886.22     1045-1056    1082.08      9.3        0.358     run 22
===== ==== =========== ============ ============ ========== ========= ======

4.1 iboc_core, functional
-------------------------

The worst VDD pins lie on the rail at y = 2063.88 um between x = 1827 and
1914 um. The clock tree builder placed the delay chain at the root of
``u_fe_rx.clk`` there, behind the clock mux ``u_tcu.u_mux_g0.u_cell``. The
chain holds 15 ``sg13g2_buf_16`` delay buffers (``delaybuf_0_clk_core`` to
``delaybuf_14_clk_core``) and ends in the tree's root buffer
``clkbuf_0_u_fe_rx.clk``. Thirteen of the delay buffers sit on this rail,
mirrored across it in the two rows that it feeds, and each draws 12.9 uA
(15.5 uW), 168 uA together. With the root buffer and the two first-level
buffers of the tree (15.6 to 16.5 uA each), the mux (8.7 uA) and a wire
buffer (``wire12619``, 11.8 uA), the cells between the straps at
x = 1800.28 and 1951.48 um draw 237 uA (284 uW).

The VDD strap at x = 1875.88 um crosses the middle of the chain. Its stack
carries 68.7 uA, the most of the 35 stacks on this rail, and the stacks at
x = 1800.28 and 1951.48 um carry 62.9 and 55.1 uA. Every pin of the chain
lies within a few microvolts of the foot of the middle stack, so nearly
the whole drop is in the via stacks and not along the rail.

The worst VSS pins lie on the rail at y = 1591.38 um between x = 1439 and
1452 um. Two level-5 buffers of ``u_cr``'s register tree sit there,
mirrored across the rail. They are ``clkbuf_5_28_0_u_cr.clk_regs`` at
40.0 uA (48.0 uW) and ``clkbuf_5_30_0_u_cr.clk_regs`` at 28.7 uA
(34.5 uW), both ``sg13g2_buf_16``. A second mirrored pair of level-4
buffers (``clkbuf_4_14_0_u_cr.clk_regs`` and
``clkbuf_4_15_0_u_cr.clk_regs``, 15.6 and 15.1 uA) lies 35 um east, and the
cells between the straps at x = 1384.48 and 1535.68 um draw 155 uA
(186 uW). The worst pins sit 8 to 21 um west of the stack at
x = 1460.08 um (45.1 uA), where the current from the west stack
(x = 1384.48 um, 42.2 uA) and the east one meets.

4.2 iboc_core, shift
--------------------

In shift, both worst points are buffers of the ``test_clk`` tree.

The worst VDD pins lie on the rail at y = 1617.84 um between x = 1234 and
1242 um. The tree's root buffer (``clkbuf_0_test_clk``, 13.9 uA, 16.6 uW)
sits at x = 1196 um beside the VDD strap at 1195.48 um. The first-level
buffer that it drives (``clkbuf_1_0_0_test_clk``, 13.4 uA, 16.1 uW) sits
at x = 1234 um, 39 um east of that strap and 37 um west of the next one
(x = 1271.08 um). Both are ``sg13g2_buf_16``, and the other cells between
the two straps draw 4.0 uA. The west stack carries 19.4 uA and the east
one 9.9 uA, so the first-level buffer is fed mostly along 39 um of
Metal1 from the west.

The worst VSS pins lie on the rail at y = 1886.22 um between x = 1045 and
1056 um. A first-level buffer of the tree (``clkbuf_1_1_2_test_clk``,
``sg13g2_buf_16``, 14.0 uA, 16.7 uW) and the max-length buffer on its
output net (``max_length12609``, ``sg13g2_buf_8``, 8.2 uA, 9.8 uW) are
mirrored across the rail there. They lie 43 um east of the VSS strap at
x = 1006.48 um and 31 um west of the one at 1082.08 um, and the cells
between these straps draw 25.2 uA. The two stacks carry 8.0 and 9.3 uA.

Every worst point of the core is local. It is set by a few large clock
buffers on one rail, by the five-cut via stacks and by the buffers'
distance from a strap, not by an SRAM or by the distance to the block's
edge, because the block is fed along the full length of every TopMetal1
strap. The functional VDD point is a delay chain that the tree builder
inserted on the core clock's tree (its buffers carry its delay-buffer
names). Why the builder needed 15 stages there, and why it placed them
in one column, was not traced. The figures in this section were read from
run 22's pin and segment files and its database, and the tree was not
changed to test a smaller or spread chain.

4.3 iboc_chip
-------------

The chip's worst point is the block's supply pins, reported at the centre
of the block (1738, 1749) um. The whole block current (37.6 mA on each
rail in functional mode, run 22) enters through six pads. The centre is
the point of the ring and strap mesh farthest from all of them. The VDD
pads lie at the south (x = 681 and 2258 um), north (x = 1812 and
2870 um), west (y = 828 um) and east (y = 2776 um). The VSS pads on the west and east both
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

   ``iboc_core``, functional, VDD (run 24)

.. figure:: ir/iboc_core_func_vss.png

   ``iboc_core``, functional, VSS (run 24)

.. figure:: ir/iboc_core_shift_vdd.png

   ``iboc_core``, shift, VDD (run 24)

.. figure:: ir/iboc_core_shift_vss.png

   ``iboc_core``, shift, VSS (run 24)

.. figure:: ir/iboc_chip_func_vdd.png

   ``iboc_chip``, functional, VDD (run 24, estimate)

.. figure:: ir/iboc_chip_func_vss.png

   ``iboc_chip``, functional, VSS (run 24, estimate)

.. figure:: ir/iboc_chip_shift_vdd.png

   ``iboc_chip``, shift, VDD, block at shift power (run 24, estimate)

.. figure:: ir/iboc_chip_shift_vss.png

   ``iboc_chip``, shift, VSS, block at shift power (run 24, estimate)

6 Regeneration
==============

``make ir-maps IR_MAPS_RUN="run N"`` draws the maps and the table into
``doc/ir`` from ``scripts/ir_maps.py``. It reads the ``ir`` folders of
``iboc_core``, ``iboc_core_shift``, ``iboc_chip`` and ``iboc_chip_shift``
under ``IR_MAPS_SIGNOFF`` (default ``build/signoff``), and the limits from
``signoff/*.limits.toml``. A missing or unreadable file, an unparsed line,
or a worst pin that differs from the worst drop in the solver's log stops
it with an error before any file is written. The maps and the table above
were drawn from run 24 (``a2db86f``), with ``IR_MAPS_SIGNOFF`` pointing at
its whole runs of all four configurations.
