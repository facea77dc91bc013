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

Each step of ``make eco-1.1`` in run 26:

============================================ ==============================
Step                                         Time, threads
============================================ ==============================
``eco-synth`` (patched RTL)                  94 s
``eco-netlist``                              20 s
``eco-route`` (``functional_eco.tcl``)       750 s, eight
``eco-final`` (finish, GDS, core fill)       787 s, eight
views and chip on them                       about 8 minutes
============================================ ==============================

The script's own summary, on the flow's merged constraints (both clock
families, which is why fast hold reads -0.662 ns here as on release 1.0's
own ECO rounds; signoff times each mode alone)::

    functional_eco: 232 fill and decap cells left out where cells went
    functional_eco: 88 fill cells in the rest of their places
    functional_eco: figure                             edited     routed
    functional_eco: slow setup WNS ns                   0.231      0.230
    functional_eco: slow hold WNS ns                   -2.922      0.143
    functional_eco: slow max_fanout pins                    7          0
    functional_eco: fast hold WNS ns                   -2.197     -0.662
    functional_eco: nets routed                           229
    functional_eco: router markers                          0
    functional_eco: antenna nets                            0

4 Three failures on the way
===========================

A sign-off run on the ECO's first layout, stopped after 30 minutes once it
had failed, showed three failing items, each mended at its cause before
the layout of run 26 was built:

- ``hold/shift`` and ``hold/capture``, -3.52 ns (slow) from ``spi_csn`` to
  ``u_spi.u_sync_csn.stage1``. The exception of ``constraints/iboc_core_eco.sdc``
  dropped the hold check in the flow's merged constraints for every clock,
  so the flow saw no miss against the test clocks. The flow's form now
  names ``clk_core`` (the sign-off form names the pin), and the script puts
  delay cells ahead of a new register's data pin while it misses hold,
  since ``repair_timing -hold`` leaves that path (RSZ-0064): 10 cells, hold
  +0.151 ns and setup +3.006 ns on the script's estimate.
- ``electrical``, ``port_buffers``: ``spi_csn`` met the new synchronizer
  directly. The netlist edit now joins a port behind its input buffer or
  hold delay cell (here ``hold12868``).
- ``electrical``, two clock leaf buffers over the fanout limit of 8 (10 and
  9 sinks): a new register now takes the clock of the nearest register
  whose leaf has room, and never goes into a chain after a synchronizer's
  first stage (which would feed a second flop).

Before that, the first trial of the netlist edit hung a synchronizer pair
between another synchronizer's two stages, and the exceptions check found
that ``-to [get_clocks clk_core]`` matches no path in ``func``, so the
sign-off form names the pin.

5 Sign-off
==========

``iboc_core_eco``, whole, ``signoff run ... -j 6 --record`` (85 minutes,
beside the scan simulation and the shift variants' power and IR; the drc
ran the main, density and extra rules)::

    PASS  slack        51 of 51 items passed, 300 s
    PASS  frozen       6 of 6 items passed, 352 s
            note: placement: frozen.except allows 96 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  gatesim      24 of 24 items passed, 1529 s
    PASS  lvs          13 of 13 items passed, 2453 s
    PASS  mutants      2 of 2 items passed, 3747 s
    PASS  drc          3 of 3 items passed, 5108 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS iboc_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` wrote the level's figures to ``runs/signoff.csv``, so a later
``--release`` run compares with them.

``iboc_chip_eco`` was not run whole. Two partial runs cover every check
but drc, lvs and record: the first (``--only`` every check but drc, lvs,
mutants, levels, power, ir and record) passes 27 checks, ``frozen`` and
``goals`` included, with chip setup +2.758 ns and hold +0.679 ns; the
second, after the core, passes levels, power (55.26 mW, the block at
45.14 mW), ir (0.073%, 0.878 mV) and mutants (96.7%, control 85.0%). Its
survivors are 95, 104 and 113, as on release 1.0, and 19, new in this
draw: ``u_core.u_cr.commit_q`` stuck at 1 in ``iboc_fft_frames.v``, line
83, which no test or proof answers yet.

The shift variants, each ``--only power,ir`` (SIGNOFF PARTIAL): the core
25.13 mW and 0.036% (0.427 mV), as release 1.0's 25.11 mW and 0.036%. The
chip's partial run counted the block at 0 mW (1.597 mW, pads alone),
since signoff takes a block's power only from a whole run of it; make
signoff now names the core's functional run for the chip's shift run,
which bounds the drop.

The scan simulation (``make signoff-scan-sim-eco``) passes at zero delay
and with SDF at both corners on all eight chains (chain 0 now 699 flops),
with every output held at least 4 periods in shift and around capture
and the smallest scan hold margin 0.074 ns (g2, fast). The capture
comparison finds 5,441 flops, 0 differing between the corners and 722
unknown at both (711 on release 1.0).

6 Before and after
==================

Release 1.0's figures are those of run 24 (``runs/r14_release_1_0.rst``);
release 1.1's are run 26's.

===================================== ================ ================
Figure                                Release 1.0      Release 1.1
===================================== ================ ================
func setup, slow                      +0.231 ns        +0.230 ns
func hold, fast                       +0.037 ns        +0.038 ns
shift setup, hold                     +1.301, +0.085   +1.302, +0.085
capture setup, hold                   +1.955, +0.085   +1.955, +0.085
slew, capacitance, fanout             none over        none over
clock slew                            85.5 ps          85.5 ps
core power, func; IR                  45.12 mW; 0.103% 45.14 mW; 0.103%
core power, shift; IR                 25.11 mW; 0.036% 25.13 mW; 0.036%
core cell area                        963,270 um2      963,911 um2
core DRC, LVS                         clean            clean
chip setup, hold                      +2.758, +0.669   +2.758, +0.679
chip power, func; IR                  55.24 mW; 0.073% 55.26 mW; 0.073%
chip DRC, LVS                         clean            not run
scan flops                            5,435            5,441
===================================== ================ ================

7 Bench
=======

``make eco-bench`` runs the patched bench on release 1.1's RTL: all 12
runs of the sign-off list and ``spiearly`` pass. ``make eco-bench-1.0``
runs it on release 1.0's RTL and requires the failure::

    BENCH FAIL spiearly, IRQ_MASK after the write refused in reset: read of 03 gives 0000007f, expected 00000000
    eco: the release 1.1 bench fails on release 1.0's RTL, as it must

At gate level, ``iboc_core_eco``'s gatesim ran all 12 runs, ``+case=spi``
with its refused-frame steps among them, on the resynthesized netlist and
on the ECO's final netlist (24 of 24 items).

8 Not done in this run
======================

- A clean ``make signoff`` of release 1.1, and so its time; the chip's
  whole run (drc and lvs); the whole runs of both shift variants.
- The chip's new mutant survivor 19.
- The 11 more unknown flops of the capture comparison are not named.
- Release 1.1 is not marked.
