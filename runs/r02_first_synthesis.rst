=====================================
Run 2: first synthesis and placement of the full RTL
=====================================

1 What ran
==========

The full RTL (every unit, all 13 SRAMs, ``FFT_MULTS`` = 4) went through
synthesis, floorplan, global and detailed placement with 8 threads. Run 1
had placed a stand-in netlist with the real ports and macros, to bring up
the floorplan, grid and pin scripts; it gave -0.13 ns of setup at ideal
clocks and an overflow of 0.099.

2 Figures
=========

The synthesis report (``synth_stat.txt``) lists 110,737 cells, of which
57,605 are ABC buffers that the floorplan step removes:

.. code-block:: text

   110737  4.3E+06 cells
     5645 2.77E+05   sg13g2_dfrbpq_1
    38166 2.77E+05   sg13g2_buf_1

That is 53,132 cells without buffers, against the plan's estimate of about
30,000, with 0.814 mm2 of cells at scan-flop area. The core came out at
2,720 um, 90 um wider than the plan's 2,630 um.

The flow's own report after detailed placement, with the flow SDC (every
mode in one file) and ideal clocks:

.. code-block:: text

   tns max -92.36
   wns max -3.44
   Endpoint: u_fft.ws_en[0]$_DFF_PN0_

3 Diagnosis and fix
===================

The worst path was the FFT's working-set bank enable: the stage counter
fed about 25 levels of decode (``stage``, ``phase`` and the read grant)
before ``ws_en``, with slews of up to 1.85 ns on unsized ``nor2_1`` cells.
Two fixes followed. ``FFT_MULTS`` went to 2, the value nearest the planned
size (run 3). The FFT's ``bank_issue`` and ``first_stage`` became registers
set a cycle ahead, and the bank enables take the read request rather than
the grant, which puts ``ws_en`` two gates after registers (commit
``51b7134``).

The test modes also miss in the flow SDC: ``spi_miso`` (a falling-edge flop
with half a period to the pin) and ``sb_clk`` as an output. Both stay open.
