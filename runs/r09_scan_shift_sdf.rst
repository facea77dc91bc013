=====================================================================
Scan shift with SDF on run 11's final netlist
=====================================================================

1 What ran
==========

``make scan-sim`` shifts random data through the eight chains of the final
netlist three times: once at zero delay under Verilator, and once each with
the SDF of the slow and the fast corner under Icarus. The SDF is written by
OpenSTA from the final database, the corner's Liberty of cells and SRAMs,
the sign-off extraction of that corner and the shift-mode SDC, with the
clocks propagated. The runs below read run 11 (``eco`` variant) and its
sign-off parasitics (``SCAN_TABLE=doc/scan_chains.rst`` also regenerates the
chain table)::

    make scan-sim SCAN_RESULTS=<run 11>/flow/iboc_core/results/ihp-sg13g2/iboc_core/eco \
        SCAN_CHAINS=<run 11>/flow/iboc_core/reports/ihp-sg13g2/iboc_core/base/3_3_scan_chains.txt \
        SCAN_PARASITICS=<run 11>/signoff/iboc_core/parasitics SCAN_SIM_DIR=<build folder>

Verilator has no SDF back-annotation and ignores specify blocks, so the
SDF runs use Icarus 13. Icarus evaluates no timing check, reads no
``COND`` and resolves no escaped instance name in an SDF, and its reading of
the 137,000 interconnect entries slowed down steadily (a third of them in
the first three minutes). The bench generator therefore renames the escaped instances, turns each wire
delay into a delayed assignment in a copy of the netlist, keeps each cell's
unconditional arcs, and checks setup and hold itself: every flop and clock
gate carries probes on its clock, data and scan data pins, with the limits
that the SDF gives for that instance. A violation fails the run.

The kit's models and Liberty check ``D`` and ``SCD`` whatever ``SCE`` is. On
run 20's netlist the slow SDF run therefore failed on 714 setup faults at
``D`` pins fed from the ports (worst -0.152 ns at
``u_fe_rx.pin_data[7]``), which the cell's mux does not select in shift.
Since ``39c5a7f`` each probe takes the flop's ``SCE`` and checks ``D`` only
while it is 0 and ``SCD`` only while it is 1 (both while it is unknown),
and the run reports how many checks were left out. On run 20's netlist and
sign-off parasitics the slow SDF run then passes (10,819,466 checks left
out, no violation), and the failing input of section 4, repeated on run 20
at the fast corner (1.5 ns on the clock wire of
``u_cr.u_loop.phase[11]``), still stops with a hold violation at its
``SCD`` of -1.240 ns.

2 Chains
========

The chains as traced in the netlist are generated into the document
*Scan chains* by the chain trace. Each chain keeps to one group clock.

===== ===== ====== ============ ============
Chain Group Length Scan in      Scan out
===== ===== ====== ============ ============
0     0     648    fe_data[0]   sb_data[0]
1     0     649    fe_data[1]   sb_data[1]
2     1     694    fe_data[2]   sb_data[2]
3     1     695    fe_data[3]   sb_data[3]
4     2     706    fe_data[4]   sb_data[4]
5     2     707    fe_data[5]   sb_data[5]
6     3     662    fe_data[6]   sb_data[6]
7     3     663    fe_data[7]   sb_data[7]
===== ===== ====== ============ ============

3 Hold at the group crossings
=============================

Both SDF runs pass: every chain flushes with the SDF delays (782 to 723
bits compared per chain, as at zero delay), every output holds for four
periods at least, and no probe found a setup or hold violation. The table
below gives, for each pair of launching and capturing group, the smallest
hold margin seen (the time from the capturing flop's clock edge to the
first change at its pin) and the hold slack (that margin less the cell's
hold limit from the SDF), next to OpenSTA's worst hold slack between the
same clocks at the fast corner, which carries the 5% derate and 0.05 ns
uncertainty of the shift SDC. On the scan data pins the launching group is
the chain neighbour's. On the functional pins a change is credited to the
group whose clock last reached a flop, or to the ports if an input changed
later, so a long path can be credited to a later group and the *ports* rows
of functional pins differ between corners. ``test_clk`` captures are the
two counter flops and the four group clock gates. In STA the ports are
launched by ``test_clk``.

======== ======== ========= =========== ========== =========== ========== ========
Launch   Capture  Pin       Slow margin Slow slack Fast margin Fast slack STA fast
======== ======== ========= =========== ========== =========== ========== ========
g0       g0       data      0.262       0.518      0.112       0.209      0.087
g0       g0       scan data 0.229       0.475      0.092       0.165      0.087
g0       g1       data      38.297      38.538     37.877      37.974     37.868
g0       g2       data      26.734      26.979     25.727      25.825     25.672
g0       g3       data      14.327      14.569     13.227      13.324     13.203
g0       test_clk data      1.087       1.354      -           -          2.277
g1       g0       data      12.658      12.891     12.503      12.598     12.461
g1       g1       data      0.317       0.555      0.115       0.212      0.052
g1       g1       scan data 0.210       0.459      0.061       0.170      0.052
g1       g2       data      37.857      38.097     37.611      37.708     37.577
g1       g3       data      25.896      26.142     25.313      25.408     25.284
g2       g0       data      25.762      25.960     25.359      25.455     25.271
g2       g1       data      13.122      13.361     12.697      12.795     12.647
g2       g2       data      0.312       0.552      0.124       0.220      0.078
g2       g2       scan data 0.105       0.349      0.052       0.148      0.078
g2       g3       data      38.410      38.654     37.833      37.931     37.805
g3       g0       data      37.698      37.942     37.520      37.618     37.409
g3       g1       data      25.552      25.794     25.236      25.333     25.181
g3       g2       data      12.267      12.533     12.396      12.499     12.381
g3       g3       data      0.295       0.535      0.118       0.215      0.085
g3       g3       scan data 0.218       0.469      0.075       0.173      0.085
test_clk test_clk data      0.386       0.590      0.131       0.207      0.107
ports    g0       data      4.224       4.462      6.938       7.093      1.113
ports    g0       scan data 1.817       2.239      1.817       1.957      1.113
ports    g1       data      4.026       4.260      -           -          1.277
ports    g1       scan data 11.329      11.751     9.441       9.580      1.277
ports    g2       data      3.953       4.197      -           -          1.003
ports    g2       scan data 10.811      11.283     9.161       9.307      1.003
ports    g3       data      4.648       4.901      -           -          1.359
ports    g3       scan data 11.573      12.042     9.515       9.672      1.359
ports    test_clk data      0.729       0.974      0.285       0.383      0.107
======== ======== ========= =========== ========== =========== ========== ========

Within a group the margins are the clock skew and the flop and wire delays,
0.052 ns at the least (group 2's scan data at the fast corner), against
0.052 ns to 0.087 ns of slack in STA. Between groups the stagger adds
12.5, 25 or 37.5 ns, and at the fast corner every margin lies 0.01 to
0.12 ns above OpenSTA's slack for the same pair. The scan-in
margins are large because the bench changes the inputs 2 ns after its
group's pulse (see section 5).

A first pass of the probes counted 521 hold races at the head of chain 0,
``u_spi.miso_q``, whose clock passes an inverter: the flop captures on the
falling edge of group 0's pulse, so group 0's rising-edge data reaching it
within the pulse is a half-period setup path, not a race. The chain trace
now records each flop's capturing edge, and the race rule applies to
rising-edge flops only.

The run times are those of one thread each, the two corners side by side
on the shared machine.

========================= ========= ========= =========
Step                      Zero      Slow      Fast
========================= ========= ========= =========
SDF (OpenSTA)             (none)    32 s      46 s
Build                     149 s [a] 41 s      46 s
Simulation with SDF read  (in [a])  1,259 s   1,255 s
========================= ========= ========= =========

[a] Verilator build and run together. About 12 minutes of each Icarus run
is the reading of the SDF's cell arcs (estimate from the file reads).

4 A failing input
=================

The SDF run was given one broken crossing: 1.5 ns added to the wire into
the clock pin of the second flop of chain 2, ``u_cr.u_loop.phase[11]``,
so that its scan data from the chain head changes before its own clock
edge. The run, with ``+fail_fast``, stopped at the first violation::

    SDF: +1.500 ns added on the wire to u_cr.u_loop.phase[11]$_DFFE_PP_/CLK
    hold violation at u_cr.u_loop.phase[11]$_DFFE_PP_/SCD, -1.245 ns, g1 to g1, at 381.751 ns
    SCAN SHIFT FAIL: hold violation with +fail_fast
    SCAN SHIFT FAIL (fast SDF): shift, see .../demo/run.log

The added delay is set by ``SCAN_SDF_ADD_DELAY`` (instance/pin=ns), and
without ``+fail_fast`` the same run counts every violation and fails at
the end.

5 Not checked
=============

- Capture mode is not simulated.
- The SRAMs keep zero delay (their simulation models have no specify
  block) and are idle in test mode. Wire delays into SRAM pins and to the
  output ports are left out.
- Conditional arcs are replaced by the cell's unconditional arc, and the
  SDF carries no OCV derate, while sign-off applies 5%.
- The bench drives the scan inputs 2 ns after the pulse of their group
  ends, later than the tester timing of the specification, so the hold
  from the ports to the chain heads rests on the shift-mode timing
  (test_clk to the group clocks: +1.003 ns at the fast corner).
- Width checks and the checks on ``SCE`` and ``RESET_B`` are not probed,
  since both pins are static in shift. Delays have 1 ps resolution.
- Run 15 (``eco5``) was not simulated.
