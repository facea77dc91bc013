=====================================
Run 4: placement with timing repair, FFT_MULTS = 2
=====================================

1 What ran
==========

``make place`` at commit ``51b7134`` (8 threads): synthesis, floorplan,
global and detailed placement of ``iboc_core`` with ``FFT_MULTS`` = 2 and the
FFT's registered bank enables. The RTL is the same as in run 3 but for that
FFT change.

2 Before repair
===============

Detailed placement alone left the functional mode at the slow corner far
from the target, from ``report_placed.tcl``:

.. code-block:: text

   worst slack max -2.932
   tns max -179.087
   u_fft.u_butterfly.b0_re[11]$_DFFE_PP_/D   10.317   13.248   -2.932 (VIOLATED)

The path starts at the same register as in run 3 (``u_cmul.g_two.valid``,
which enables every butterfly input register) but crosses wires of 0.1 to
0.27 pF driven by ``buf_1`` cells, slews of up to 2.1 ns. The placement had
moved, and with it the wire lengths; the logic depth (about 12 levels) had
not. The flow's placement stage ran only ``repair_design``, which fixes
slew, capacitance and fanout limits but not timing, so the two runs differed
by 2.7 ns through placement noise alone.

3 Fix
=====

The placement stage now ends with ORFS's ``3_6_place_repair_timing``
(``repair_timing`` with estimated wires, then legalization), in
``mk/flow.mk``. After it:

.. code-block:: text

   [INFO RSZ-0051] Resized 27 instances: 27 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1293 hold buffers.
   worst slack max 0.087
   tns max 0.000

================================ ============ ============
Figure                           Before       After
================================ ============ ============
Func setup WNS, slow (ns)        -2.932       +0.087
Func setup TNS, slow (ns)        -179.1       0.000
Utilization                      53%          53%
================================ ============ ============

The violations that remain (RSZ-0062) are in the test modes of the flow's
combined SDC: ``spi_miso`` from its falling-edge flop and ``sb_clk`` as an
output. The 1,293 hold buffers were placed against ideal clocks, before any
tree, and must be judged again after clock tree synthesis; the hold-buffer
area limit (10% of cell area) is not checked yet.

4 Not checked
=============

Clock trees, routing, hold at the fast corner, and the scan chains (not
stitched) were not run.
