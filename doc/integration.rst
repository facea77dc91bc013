=====================================
Bellows-IBOC integration notes
=====================================

1 Design
========

``iboc_chip`` is a 3,498 um square die in IHP SG13G2 that demodulates
hybrid AM IBOC for up to 120 station slots. It holds the hardened block
``iboc_core`` inside a ring of 65 pads: 45 signal pads, 6 core VDD and 6 core
VSS pads, and 8 I/O supply pads. The core runs at 1.2 V (1.08 to 1.32 V over
the sign-off corners) and the pad ring at 3.3 V (3.0 to 3.6 V). Formats,
registers and the port list are given in the specification and the interface
description. These notes cover what a board and a tester must provide.
The pad list comes from run 29's chip, and every other figure names the
run that produced it.

These notes describe release 1.2, a new layout of the whole core from RTL
(run 29, RTL of commit ``f6c9950``), and the head's layout of the same RTL
(run 31), which adds diodes at the SRAMs' pins. In run 30's ``make
signoff`` with ``--release`` at ``9e04bf2`` both levels of release 1.2
gave SIGNOFF PASS, as did the scan simulation; in runs 31 and 32 both
levels of the head's layout and both shift variants did. Neither is
signed off: section 8 gives what is missing. Release 1.0 is commit
``a2db86f`` (runs 24 and 25), and release 1.1 (``744cefb``, run 27) was a
functional ECO on its core. Its die measures 3,498 um square, since the
core's outline follows its synthesized area (specification, section 7.1).

Section 8 lists every open item, and each figure below names the run that
produced it.

2 Pads
======

The pad list gives every pad's cell, edge, order and coordinates. It is
generated from the chip's final database, and the generator fails on any
pad count or edge that differs from the split below.

====== ============================================================ ====== ============ ========== =====
Edge   Signal pads, in order                                        Signal Core VDD/VSS I/O supply Total
====== ============================================================ ====== ============ ========== =====
West   ``fe_clk``, ``fe_valid``, ``fe_sob``, ``fe_data[0]`` to      19     1 pair       1 pair     23
       ``fe_data[15]``, from the north corner
North  ``ofs_data[0..3]``, ``ofs_valid``, ``spi_sck``, ``spi_csn``, 14     2 pairs      1 pair     20
       ``spi_mosi``, ``spi_miso``, ``spi_irq``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``test_clk``, from the west
       corner
East   ``sb_valid``, ``sb_data[0..3]``, ``sb_clk``,                 11     1 pair       1 pair     15
       ``sb_data[4..7]``, ``sb_last``, north to south
South  ``clk_core``                                                 1      2 pairs      1 pair     7
====== ============================================================ ====== ============ ========== =====

Every input is an ``sg13g2_IOPadIn``. ``ofs_*``, ``spi_miso`` and
``spi_irq`` leave through ``sg13g2_IOPadOut16mA`` pads, and ``sb_*`` and
``sb_clk`` through ``sg13g2_IOPadOut30mA`` pads. No pad is bidirectional,
and no pad has a pull-up or pull-down, so every input must be driven at all
times, and ``test_mode`` and ``scan_en`` must be held low in functional use.

3 Clocks and board timing
=========================

3.1 Clocks
----------

The chip has four clock inputs and one forwarded clock output.

============ ========== ========================= ================================ ==============
Clock        Pad        Frequency                 Relation                         Modes
============ ========== ========================= ================================ ==============
``clk_core`` south, 4   90 MHz (11.111 ns)        engine clock                     func
``fe_clk``   west, 1    25 MHz (40 ns)            asynchronous to ``clk_core``     func
``spi_sck``  north, 6   10 MHz at most (100 ns)   asynchronous, only inside a      func
                                                  frame
``sb_clk``   east, 8    45 MHz (``clk_core`` / 2) output, forwarded with the soft  func
                                                  bits, running continuously
``test_clk`` north, 14  80 MHz (12.5 ns)          four 20 MHz group clocks inside  shift, capture
============ ========== ========================= ================================ ==============

Every clock is constrained with a 50% duty cycle, 0.33 ns setup and 0.05 ns
hold uncertainty, except ``fe_clk``, which carries 1.0 ns for both. The
``fe_clk`` tree from the pad to the capture registers is 1.313 ns against
its limit of 3.5 ns (run 30, flat, slow corner). The two pad cells, the
clock pad and the tree share the 14 ns that the board's 26 ns leave of the
``fe_clk`` period, and the chip's timing in all three modes at every corner
shows setup +2.840 ns and hold +0.720 ns worst (run 30, by the core's
timing views, each at its own corner's parasitics).

3.2 Timing at the pins
----------------------

The constraints assume the board timing below at the chip's pins. It is
checked at the slow and fast corners with 5% OCV. A port launched by the chip changes after the
named edge, and a port captured by the chip is sampled at the next rising
edge of its clock.

============================== ================= ======================================== ========
Ports                          Reference         At the pins                              Load
============================== ================= ======================================== ========
``fe_data``, ``fe_valid``,     ``fe_clk`` rise   the board changes them 2.0 to 26.0 ns    (none)
``fe_sob``                                       after a rising edge
``ofs_data``, ``ofs_valid``    ``fe_clk`` rise   valid 26.0 ns before the next rising     5 pF
                                                 edge, unchanged before the launching one
``sb_data``, ``sb_valid``,     ``sb_clk`` rise   valid 10.0 ns before the next rising     10 pF
``sb_last``                    at its own pin    edge, unchanged before the launching one
``sb_clk``                     (clock)           forwarded from a register beside the     10 pF
                                                 soft-bit output registers
``spi_csn``, ``spi_mosi``      ``spi_sck`` fall  the host changes them 0 to 40.0 ns       (none)
                                                 after a falling edge
``spi_miso``                   ``spi_sck`` fall  valid 40.0 ns before the next rising     5 pF
                                                 edge
``spi_irq``                    none              within 51.1 ns of the ``clk_core`` edge  5 pF
                                                 that sets it (level)
``rst_n``                      none              asynchronous assertion                   (none)
============================== ================= ======================================== ========

The soft bits are timed over two ``clk_core`` cycles. Each byte leaves with
a rising edge of ``sb_clk`` and is sampled by the board at the next one.
Four delay cells on every functional soft-bit path make the data trail
``sb_clk`` at the pins, so a board register with a hold time of 0 ns or
less, flight skew included, captures them. Inputs are timed with the edge
rate of an ``sg13g2_buf_4`` driver at the pad.

4 Resets
========

4.1 Start-up
------------

The chip is brought up as follows:

1. Hold ``test_mode`` and ``scan_en`` low and ``rst_n`` low. ``test_clk``
   may stop or run, since in functional mode it clocks only the test clock
   counter.
2. Start ``clk_core`` and ``fe_clk``.
3. Release ``rst_n`` after at least 200 ns. The release passes a two-stage
   synchronizer in each of the two clock domains, so both clocks must run.
4. Read ``ID`` until it returns 0x1B0C, then configure the chip over SPI.
   The SPI port refuses every frame that starts before it is ready, with
   ``clk_core`` running or stopped. A refused write changes nothing and a
   refused read returns 0, so the host must not rely on any write before
   ``ID`` has read 0x1B0C. The register file leaves reset at the 2nd rising
   ``clk_core`` edge after the release, and the port becomes ready 2
   ``clk_core`` cycles (22.2 ns at 90 MHz) after the first rising edge after
   that at which ``spi_csn`` is high. A frame whose ``spi_csn`` falls before
   the 3rd edge is therefore refused. The host need not keep ``spi_csn``
   high while ``rst_n`` is low, because a frame cut by ``rst_n`` is refused
   whole. The specification, section 6.2, gives the bound at the pins after
   which the first frame is served. After readiness ``clk_core`` must run
   while frames are sent.
   After ``rst_n`` every slot is disabled, ``REPORT_EN`` is 1 and
   ``IRQ_MASK`` is 0.
5. Enable slots in ``SLOT_EN0`` to ``SLOT_EN7``. An enable takes effect at
   the slot's next header, and blocks of a disabled slot are dropped and
   flagged in ``STATUS``.

4.2 Reset lengths
-----------------

Each reset and its minimum length are listed below. No port accepts a
transfer while the logic behind it is in reset.

================== ======================== ====================== =========================================
Reset              Started by               Minimum length         Released
================== ======================== ====================== =========================================
``rst_n``          pin low                  200 ns                 two-stage synchronizers in ``clk_core``
                                                                   and ``fe_clk``, SPI frames served from
                                                                   the 5th ``clk_core`` edge, with
                                                                   ``spi_csn`` high (section 4.1)
Core soft reset    1 to ``CONTROL`` bit 8   16 ``clk_core`` cycles two-stage synchronizer in ``clk_core``
                                            (178 ns), counted on
                                            chip
Front-end soft     1 to ``CONTROL`` bit 9   16 ``clk_core`` cycles two-stage synchronizer in ``fe_clk``
reset                                       (178 ns), counted on
                                            chip
SPI frame          ``spi_csn`` high         200 ns between frames  falling ``spi_csn``
================== ======================== ====================== =========================================

The soft resets leave the register file running, so SPI frames are served
while their pulses run. A soft reset bit reads 1 until its pulse ends, so
the host can read ``CONTROL`` to see the pulse end. A core soft reset cuts
off a job on ``sb_data`` at the next rising edge of ``sb_clk``, which keeps
running. After any reset the front-end receive drops words until the next
header, so the front end must resume with a header. The effects of each
reset are given in the specification, section 6.2.

5 Test mode and scan
====================

5.1 Group clocks
----------------

Every flop but the two-bit test clock counter is a scan flop, 5,449 in
all, in eight chains of two per group. A group is a horizontal band of the
core with about a quarter of the flops. The counter advances on every
rising edge of ``test_clk`` and is cleared by ``rst_n``, and group g is
clocked at the edges where the count is g. The first rising edge after
``rst_n`` rises therefore clocks group 0, the next group 1, and so on, so
each group runs at 20 MHz and consecutive group edges are 12.5 ns apart.
Shift and capture use the same stagger.

The chains are listed below with their lengths in run 29's final netlist.

===== ============== ============== ===== ============ ======
Chain Scan in        Scan out       Group Band         Length
===== ============== ============== ===== ============ ======
0     ``fe_data[0]`` ``sb_data[0]`` 0     north        680
1     ``fe_data[1]`` ``sb_data[1]`` 0     north        680
2     ``fe_data[2]`` ``sb_data[2]`` 1     upper middle 676
3     ``fe_data[3]`` ``sb_data[3]`` 1     upper middle 676
4     ``fe_data[4]`` ``sb_data[4]`` 2     lower middle 660
5     ``fe_data[5]`` ``sb_data[5]`` 2     lower middle 661
6     ``fe_data[6]`` ``sb_data[6]`` 3     south        708
7     ``fe_data[7]`` ``sb_data[7]`` 3     south        708
===== ============== ============== ===== ============ ======

The ``fe_clk`` and ``spi_sck`` domains take group 0. ``make scan-sim``
shifts random data through all eight chains of the final netlist at zero
delay and with SDF at the slow and fast corners, and runs one capture
window after the load. It passed on run 29's netlist, as on those of releases 1.0 and 1.1 (runs 24 and 27).

5.2 Sequence
------------

A test runs as follows:

1. With ``clk_core``, ``fe_clk``, ``spi_sck`` and ``test_clk`` held low,
   pulse ``rst_n`` low for at least 200 ns. This also clears the test clock
   counter.
2. Raise ``test_mode``, then ``scan_en`` for shift. ``rst_n`` stays high
   through shift and capture, and the functional clocks stay low, so the
   clock muxes pass the group clocks alone.
3. For shift, run ``test_clk`` at 80 MHz or slower. Chain c reads ``fe_data[c]``
   at its group's edge and drives ``sb_data[c]``. A full load takes 708
   pulses of group 3, that is 2,832 ``test_clk`` periods (35.4 us at
   80 MHz).
4. For capture, hold ``scan_en`` low for four ``test_clk`` periods, so that each
   group captures once, in counter order. A group that captures later sees
   the values already captured by the groups before it, which the test
   patterns must model.
5. Raise ``scan_en`` and unload while the next pattern loads.
6. To leave test mode, assert ``rst_n``, lower ``scan_en`` and
   ``test_mode``, start the functional clocks and release ``rst_n`` after
   200 ns, as in section 4.1.

The tester drives every input except ``scan_en`` 0 to 2.5 ns after a rising
edge of ``test_clk`` at the pins and holds it to the next rising edge.
``scan_en`` changes 3.25 to 5.75 ns after a rising edge at the pins,
whichever group that edge clocks, and holds to the next change. An earlier
change would reach the group just clocked before its clock does, since the
group clock passes the counter's gate, the clock mux and the group's tree
(4.76 ns from the pin to the flop of the worst hold path at the slow corner,
against 1.44 ns for ``scan_en``). The latest change must still meet setup at
the falling edge of group 0 half a period later, which clocks
``u_spi.miso_q``.

The bounds below were found by flat timing of both levels with the change
placed at the pin edge (run 24, 5% OCV).

============ ========================================= ========= ========= ==============================
Bound        Limiting check                            Slow      Fast      Worst endpoint (slow)
============ ========================================= ========= ========= ==============================
Earliest     hold at the group clocked at that edge    3.006 ns  1.441 ns  ``u_cr.outstanding[10]``,
                                                                           group 0
Latest       setup at the falling edge of group 0      5.970 ns  6.137 ns  ``u_spi.miso_q``
============ ========================================= ========= ========= ==============================

The window keeps the 20% of the period that the other inputs have, and
``make check-scan-enable`` times it against every group clock at both
corners. In run 24 it passes with setup +0.220 ns and hold +0.244 ns, both
at the slow corner. Placed at 0 to 2.5 ns like the other inputs,
``scan_en`` misses hold by up to 3.006 ns, at 2,272 scan flops at the slow
corner and 4,240 at the fast corner.

Each output changes once per four periods, after its group's edge, and is
strobed 2.5 ns before the end of the ``test_clk`` period that follows that
edge. The outputs carry 5 pF in these modes, and ``sb_*`` and ``sb_clk``
10 pF. The constraints time every output over two periods, which rests on
each output holding at least two periods. The scan bench measured at least
four, in shift and around one capture window, on run 24's netlist at zero
delay and with SDF at both corners.

From the same load, the SDF runs at the slow and fast corners capture the
same state in every flop, which the scan simulation compares flop by flop
after the capture window (5,435 flops on run 24's netlist, 0 differ). The
zero-delay run loads other random data and is not compared.

While ``test_mode`` is high every SRAM is held idle (``A_MEN``, ``A_WEN`` and
``A_REN`` low) and the reset synchronizers are bypassed. The SRAMs are
therefore not covered by the scan patterns, and their BIST ports are tied
off, so the memories have no test of their own. ``ofs_*``, ``sb_valid``,
``sb_last``, ``sb_clk``, ``spi_miso`` and ``spi_irq`` follow scan flops in
test mode and can be compared after capture or masked.

The SRAMs' read registers take the memories' outputs, which hold an unknown
value while the memories are idle, so all 671 read-register bits capture an
unknown value in every pattern. The flops that they feed capture an unknown
value only where the loaded pattern passes the read data on, so which of
them do depends on the pattern. From one random load each, at both corners,
these were 40 flops on release 1.0's netlist (run 24, 711 in all) and 51 on
release 1.1's (run 26, 722 in all), with no flop in common. The two loads
differ, since the chains differ (chain 0 holds 693 flops on release 1.0 and
699 on release 1.1). Test patterns must mask the read registers on every
unload, and the other flops as the simulation of each pattern shows. ``make
scan-sim`` lists the unknown flops of its load, with an ``x`` in the value
column, in ``build/scan_sim/slow/capture_state.txt``
(for a run on another netlist, in the ``SCAN_SIM_DIR`` that it names).

A slower ``test_clk`` keeps the order of the group edges and moves them
further apart, which adds margin to every path between groups. Timing was
checked at 12.5 ns only.

6 Power
=======

6.1 Supplies
------------

The core supply enters through 6 VDD and 6 VSS pads into a ring of 20 um on
TopMetal1 and TopMetal2, with TopMetal2 straps joined to every TopMetal1
strap of ``iboc_core``. The I/O ring is fed by 4 IOVDD and 4 IOVSS pads, one
pair on each edge.

6.2 Power and static drop
-------------------------

The figures below are ``signoff``'s at the typical corner, static, with
every supply pad taken as an ideal source. The functional power is that of
the bench's sustained 120-station workload, and the shift power that of
random-fill shift at 80 MHz.

======================== ============== ========== ================ ========== =====
Level and mode           Power          Drop VDD   Drop VSS         Limit [a]  Run
======================== ============== ========== ================ ========== =====
``iboc_core``, func      45.3 mW        0.105%     0.089% (1.07 mV) 0.32%      11
                                        (1.26 mV)
``iboc_core``, shift     26.2 mW        0.058%     0.043% (0.52 mV) 0.32%      11
                                        (0.69 mV)
``iboc_chip``, func      55.4 mW, of    0.072%     0.058% (0.70 mV) 1.28%      11
[b]                      which pads     (0.86 mV)
                         10.1 mW
``iboc_chip``, shift     46.9 mW, of    0.072%     0.058% (0.70 mV) 1.28%      11
[b] [c]                  which pads     (0.86 mV)
                         1.6 mW
======================== ============== ========== ================ ========== =====

[a] At 1.0 times power. The 2% limit at 1.25 times power is shared as 1.6%
for ``iboc_chip`` and 0.4% for ``iboc_core``. The two levels' drops add, so
the func mode drops about 0.22% at 1.25 times power (estimate, scaled
linearly from the sum).

[b] Estimate. The chip's analysis takes the core as one block with its
current at a single point, leaves out the pads' own current and does not
analyse IOVDD and IOVSS.

[c] The chip's shift run takes the core at its functional power (45.3 mW),
so its figure bounds the shift case from above.

These figures belong to run 11's core, and no drop has been computed for
the ECO result of run 15. The maps of both modes at both levels, drawn from
the same results of run 11, are given in the static IR drop document with the
place and cause of each worst point.

7 Package and tester assumptions
================================

The shift clocks are staggered because the package's ground
pads and the tester's supply cannot take every flop switching on one edge.
The design meets that by clocking one group per ``test_clk`` edge, in
shift and in capture, and by holding the SRAMs idle in test mode. The
groups of run 11 hold 1,297, 1,389, 1,413 and 1,325 flops, so no edge
clocks more than 26.1% of them.

The assumptions behind this are listed below.

* The core draws 26.2 mW in random-fill shift (run 11, typical corner),
  that is 21.8 mA from VDD on average and about 330 pJ per ``test_clk``
  edge (estimate, averaged over the edges). Without the stagger the same
  charge would fall on one edge in four.
* Every one of the 6 VDD and 6 VSS pads is bonded and connected to the
  tester's core supply, because the static drop above takes each as an
  ideal source.
* The tester runs ``test_clk`` at 80 MHz at most with a 50% duty cycle,
  holds the functional clocks low, and meets the input and strobe times of
  section 5.2 with 5 pF loads (10 pF on ``sb_*`` and ``sb_clk``).
* No dynamic drop, bond-wire inductance or simultaneous switching of the
  output pads has been analysed, so the margin per edge rests on the static
  figures alone.

8 Open items
============

The items below stand open in the latest figures. Most of them also stand,
with their causes, among the project's pending sign-off items.

============================== ==================================================== ========== =================
Item                           Latest figure                                        Run        Limit
============================== ==================================================== ========== =================
Detoured nets                  118 nets at global route over three times their      31         (none)
                               pins' span plus 100 um (115 on release 1.2, 119
                               on releases 1.0 and 1.1)
Chip sign-off memory           the chip's whole run holds up to about 45 GB in its  27, 30     (none)
                               own process on a machine of 47 GB; with swap as a
                               guard it passed beside the core's shift run in
                               run 30, in 140 minutes
``scan_en`` window margin      setup +0.191 ns and hold +0.437 ns at the slow       32         0 ns
                               corner (release 1.2: +0.166 and +0.491 ns); the
                               flow does not repair toward the window
SRAM test                      none, since the SRAMs are idle in test mode and      (none)     (none)
                               their BIST ports are tied off
Header-only traffic            a long run of accepted headers with no sample        (RTL)      (none)
                               words between them overruns the sample FIFO at
                               90 MHz (specification, section 2.3)
Report left whole by a reset   a report whose sixth nibble leaves before a soft     (RTL)      (none)
                               reset's clear reaches the pins is applied by the
                               board, but its mark is cleared (interface
                               description, section 4)
Stopped ``fe_clk``             a soft pulse with ``fe_clk`` stopped throughout      (RTL)      (none)
                               leaves reports dropped until the next soft reset
                               or ``rst_n`` (specification, section 6.2)
Sign-off                       neither release 1.2 nor the head's layout is         30, 32     SIGNOFF PASS
                               signed off: ``check-detours`` fails on both, no      and own
                               ``make signoff`` has run on the head's layout from   checks
                               a clean checkout, release 1.2's layout breaks the
                               antenna rule (below), and neither shift variant
                               ran whole on it
Antenna rule, strict           ``check-antenna-strict``: 2 gates of a delay cell    31         200; up to 220
                               at 202.0 on Metal5 stand in the core and the                    may stand
                               chip, none fails (release 1.2's layout: 2 gates
                               at 254.3 on Metal3 at ``u_eq.u_eq_bank_2``'s
                               SRAM); ``signoff``'s antenna check does not see
                               such nets
============================== ==================================================== ========== =================

Run 31 laid the core out again from its clock tree with diodes at the
SRAMs' pins (specification, section 7.6). On that layout the core's whole
run with ``--release`` passed (run 31), as did the chip's and both shift
variants' (run 32). The core's timing is met in every mode at both corners
(func setup +0.074 ns at the slow corner, hold +0.055 ns at the fast
corner), and the chip's, by the core's views, with func setup +2.838 ns
and hold +0.717 ns; the flat timing of both netlists gives the core's own
figures. No slew or capacitance is over its limit. The static drop in
func is 0.113% in the core and 0.073% at the chip's pads (55.34 mW).
The scan simulation passed on the core's netlist, and every own check
but ``check-detours``. Specification section 8 gives the figures per mode
and corner.

Run 30's ``make signoff`` with ``--release`` (release 1.2, ``9e04bf2``, on
run 29's layout) gave SIGNOFF PASS at both levels, with func setup
+0.194 ns and hold +0.061 ns in the core, and +2.840 ns and +0.720 ns at
the chip.

The register checks of the bench's ``spi`` case keep ``spi_csn`` high for
the 200 ns minimum between frames, and the vector cases keep it high for
550 ns.
