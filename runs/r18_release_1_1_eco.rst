=====================================================================
Run 26: release 1.1, the functional ECO of the SPI port
=====================================================================

1 The change
============

Release 1.1 makes the SPI port refuse every frame that starts before the
port is ready after ``rst_n``, where release 1.0 held one frame while the
register file was still in reset (specification, section 6.2; design
review, section 5). The RTL change touches ``iboc_spi`` alone, with one
new port wired in ``iboc_core``. It adds six registers:
``u_spi.spi_ready`` (readiness in ``clk_core``), the synchronizers
``u_spi.u_sync_csn`` (``spi_csn`` into ``clk_core``) and
``u_spi.u_sync_ready`` (readiness into ``spi_sck``), and
``u_spi.frame_ready`` (the frame's decision at its third rising edge). It
gates the handshake toggles, the held address and data and the read load
with that decision.

Release 1.0's RTL, bench and scripts are unchanged. The RTL and bench
changes are ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-src``
applies to copies under ``build/eco/src``.

2 The start database
====================

Run 26 rebuilt release 1.0 from ``d7e787c``'s flow inputs on a new machine
of the same kind (15 cores, 47 GB, 24 GB of swap added), with an empty
build folder, at ``FLOW_CORES=8``:

============================================ ==============================
Step                                         Time
============================================ ==============================
synth                                        73 s
floorplan                                    14 s
global placement                             218 s
placement                                    114 s
clock tree                                   234 s
global route                                 285 s
detailed route                               1,321 s
ECO (two rounds)                             2,027 s
final                                        592 s
fill                                         317 s
============================================ ==============================

The build folders of runs 24 and 25 were not on the new machine, so their
netlist and DEF could not be compared byte for byte with this build.
``make eco-base-record RUN=26`` wrote the SHA-256 of this build's
``6_final.v`` and ``6_final.def`` to ``eco/base.sha256``, and ``make
eco-base-check`` compares every later build with them before the ECO
starts. The check was seen to fail on an altered hash. Every flow stage's
inputs are those of runs 24 and 25, and its flow figures equal theirs
(func setup +0.231 ns in the ECO rounds' own report).

3 The ECO
=========

3.1 Synthesis and the netlist edit
----------------------------------

``make eco-synth`` runs the flow's own synthesis of the patched RTL in a
work folder of its own. A small change moves ABC's mapping of the whole
flat core: the new netlist has 100,692 cells against 100,883, and nine
registers outside ``u_spi`` carry another name of the same net
(``u_eq.count_q`` is ``u_eq.eqo_count``). Cone signatures were therefore of
no use, and ``flow/scripts/eco_netlist.py`` compares the two netlists by
random simulation instead: 32,768 patterns, every register, macro and
input port given a value from its name, each cell evaluated from its
Liberty function. Inside the patch's scope (``u_spi``) 41 register inputs
differ and 6 registers are new::

    eco_netlist: old netlist 100883 cells, new 100692, 32768 random patterns
    eco_netlist: scope u_spi.: 6 registers added, 41 inputs changed
    eco_netlist: outside the scope: 227 inputs differ in simulation, 9 registers named otherwise
    eco_netlist: chain: u_spi.shift_in\[3\]$_DFFE_PN0P_ -> u_spi.frame_ready -> u_spi.hold_data\[4\]$_DFFE_PN0P_/SCD
    eco_netlist: chain: u_spi.core_rdata\[1\]$_DFFE_PN0P_ -> u_spi.spi_ready -> u_fe_rx.word_data\[0\]$_DFFE_PP_/SCD
    eco_netlist: chain: u_spi.write_seen$_DFF_PN0_ -> u_spi.u_sync_csn.stage1 -> u_spi.u_sync_csn.stage2 -> u_regs.core_count\[4\]$_DFF_PN0_/SCD
    eco_netlist: chain: u_spi.shift_out\[12\]$_DFF_PN0_ -> u_spi.u_sync_ready.stage1 -> u_spi.u_sync_ready.stage2 -> u_spi.shift_out\[10\]$_DFF_PN0_/SCD
    eco_netlist: 97 cells added, 96 removed, 97 nets created, 83 old nets reused

The changed inputs are the D pins of ``hold_addr`` (7), ``hold_data`` (16),
``shift_out`` (all but bit 8, whose load term reduces to the old one),
``read_toggle`` and ``write_toggle``. The 227 differences outside the
scope are the loads of the renamed registers, which the simulation gives
different values; signoff's equivalence check pairs those registers.

The cone of each changed input is copied from the new netlist, gate by
gate, down to registers, ports and nets whose simulated values the
database already carries (83 reused). The six new registers take the scan
twin that the database gives their master (``sg13g2_sdfrbpq_1``), the
clock of the nearest register on the same clock whose leaf net has room
under the fanout limit of 8, and a place in that register's scan chain.
A synchronizer's two stages go in together, stage 1 first, and never after
another synchronizer's first stage, so no first stage feeds a second flop.
Chain 0 grows from 693 to 699 flops. The replaced logic, 82 gates, 12
fanout buffers and 2 hold buffers, is swept.

3.2 Placement and routing
-------------------------

``flow/scripts/functional_eco.tcl`` takes the metal fill and the fill and
decap cells out, locks every other cell, and legalizes the new cells. Repair
runs on the extracted parasitics of release 1.0 with the setup margin
lowered to 0.05 ns, so that it touches only the new cones. The path from
``spi_csn`` into ``u_sync_csn`` misses hold in the test modes by 2.9 ns at
the slow corner, which ``repair_timing -hold`` leaves (RSZ-0064), so the
script puts delay cells ahead of that pin, one at a time, while setup keeps
room. Only the nets whose pins changed are routed again, antennas are
repaired, every fill or decap cell that a new cell does not cover goes back
under its own name, and the rest of each place gets fill cells. The flow's
own finish then fills the metal and writes the GDS as variant ``v1_1``.
