=====================================
Run 3: FFT_MULTS = 2, first placed core at 90 MHz
=====================================

1 Cause
=======

The first synthesis of the full RTL (run 2, ``FFT_MULTS`` = 4) gave 53,132
cells with 5,645 flops, buffers aside, against the plan's estimate of about
30,000. The FFT alone held about 20,000 of them, and carrier recovery and
the equalizer about 12,000 and 10,000. ``FFT_MULTS`` was therefore set to 2,
the value nearest the planned size.

=========================== ============= =============
Figure                      FFT_MULTS = 4 FFT_MULTS = 2
=========================== ============= =============
Cells, buffers aside        53,132        47,842
Flops                       5,645         5,423
Cell area (scan flops)      0.814 mm2     0.746 mm2
Core (53%, 15% growth)      2,720 um      2,692 um
Bench latency (cycles)      2,316         2,892
Bench symbol period         1,948         1,948
=========================== ============= =============

The bench figures are from ``make tb-all`` (``FFT_MULTS`` = 2) and
``make bench-fft4`` at commit 34ae148. Both ends meet the 4,000-cycle
latency and the 4,350-cycle symbol period.

2 Placed timing
===============

The run placed the RTL of commit 34ae148 (``build/flow/fft2``, 4 threads)
with the flow of 59e82d2. ``report_placed.tcl`` in functional mode at the
slow corner, with estimated wires:

.. code-block:: text

   worst slack max -0.264
   tns max -4.708
   u_fft.u_butterfly.b3_re[20]$_DFFE_PP_/D   10.416   10.681   -0.264 (VIOLATED)
   u_fft.u_butterfly.b1_im[17]$_DFFE_PP_/D   10.418   10.681   -0.263 (VIOLATED)

The worst path runs from the two-multiplier form's ``valid`` register,
which enables every butterfly input register, through its fanout tree.
WNS is within 5% of the period (-0.56 ns), so no RTL change was needed for
that target. At ``FFT_MULTS`` = 4 (run 2) the worst path had been the bank
enables of the FFT working set (``u_fft.ws_en``), 25 levels of decode from
the stage counter, at -3.44 ns before repair.

Global placement ended at a density overflow of 0.0997 with a weighted
routing congestion of 1.03 (GPL-1005), at 53% utilization after resizing.

3 Not checked
=============

Hold, the clock tree, routing and the test modes' timing were not judged
in this run. The scan chains are not stitched (10,846 scan pins float,
which the early check allows).
