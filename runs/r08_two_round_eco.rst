=====================================================================
Runs 14 and 15: test_mode in the flow SDC, a two-round ECO
=====================================================================

1 What ran
==========

Run 14 is ``make signoff FLOW_CORES=8`` in a clean clone with an empty
build folder (machine of 15 cores and 47 GB). It started at ``d5fc976``
and stopped in global route (GRT-0116: 5 gcells one track over capacity).
``51e6a45`` lowers the global router's layer adjustments at that stage
alone (Metal3 0.45, Metal4 and up 0.12, as the router's GRT-0704 asked);
the clone was moved to ``51e6a45`` and ``make signoff`` started again in
the same build folder. Synthesis, floorplan, placement and the clock tree
have the same stage keys at both commits and were kept (the keys are the
hashes of each stage's input files). Over run 11 (``d63478b``) the run
carries:

- The flow's merged SDC holds ``test_mode`` false from its port
  (``d5fc976``): it is held by case analysis in every sign-off mode, and
  its paths through the soft-bit output muxes were the flow's worst
  endpoint at global route in run 11 (-0.547 ns), on which repair stopped.
- Two ECO rounds (``d5fc976``, ``cfd5d52``). The second reads the first
  one's routed result with its own extraction. Its estimates for changed
  nets come from placement and its global route runs after the repair:
  the router's routes rebuilt from a first round's database miss pins
  (EST-0026), and the repair then stopped (RSZ-0074 in repair_design,
  GRT-0703 in repair_timing, also with the stored guides cleared). Each
  round ends with a buffer beside each SRAM input over its slew limit, a
  last ``repair_design``, a last hold round and delay cells at the pins of
  remaining hold misses.

Run 15 is the second ECO round of ``cfd5d52`` alone, on run 12's result
(run 10's route with the ECO of ``cd5ff58``), four threads, finished as
its own variant and judged by ``signoff --only timing``.

Run 16 is a third ECO round on run 15's routed result, from a working tree
after ``b85b65b`` (not committed): the round also destroyed the wires of
every net routed over three times the half perimeter of its pins plus 100
um (298 nets, listed from the source database by an ``openroad -python``
script), so that the global route after the repair gave them new guides on
the layers' whole capacity. Four threads.

2 Results
=========

Run 14, the flow (eight threads): synthesis 95 s, floorplan 20 s, global
placement 104 s, placement 202 s, clock tree 365 s (run 11: 1,099 s; its
repair no longer stops on the ``test_mode`` paths), global route 579 s,
whose repair ended at +0.017 ns on the merged SDC (run 11: -0.547 ns) with
no overflow, detailed route 2,643 s (run 11: 1,431 s), which ended with 3
router markers after 64 iterations. The ECO's first round repaired to
+0.322 ns estimated with 123 cells added and 55 resized. Its detailed
routing took 1,764 s and ended with 14 markers, and each of its five
antenna rounds routed the whole block again against 20 to 25 stubborn
markers (5,928 s in all). Its own summary, on its extraction and the merged
SDC:

=================================== ============ ============
First ECO round, run 14             before       after
=================================== ============ ============
slow setup WNS, failing endpoints   -0.780 ns,   +0.325 ns, 0
                                    16
slow hold WNS                       -0.100 ns    +0.042 ns
slow slew, capacitance pins         102, 13      4, 2
fast hold WNS [a]                   -0.960 ns    -0.744 ns
router markers, antenna nets        3, 0         22, 1
=================================== ============ ============

[a] The merged SDC's test-clock paths to the soft-bit outputs, which no
sign-off mode has.

The second round was routing when the session's runs ended, so run 14 has
no finished database, views, chip or sign-off.

Run 15, the ECO's own summary on the merged SDC: slow setup -0.218 ns
before, +0.280 ns after, with no failing endpoint; slow slew pins 10 to 6,
capacitance pins 11 to 7; 34 cells added, 9 resized, 91 nets routed
again, no router marker, no antenna net; 1,644 s. ``signoff --only
timing``:

=================================== ============================================================
Check, run 15                       Result
=================================== ============================================================
slack                               func setup +0.280 ns (slow); hold -0.003 ns at one endpoint
                                    (func, fast: ``u_fft.u_butterfly.valid[2]`` to
                                    ``u_fft.ws_addr[5]``), +0.063 ns or more in shift and
                                    capture
electrical                          6 slew pins (worst ``hold14123/A`` 2.605 ns, limit 2.507 ns)
                                    and 7 capacitance pins (worst 319 fF, limit 300 fF), slow
                                    corner; the SRAM data pin of run 12 is mended
clocks                              431 ps at the same 6 ``fe_clk`` pins, typical corner
constrained, exceptions, sdc,       pass
corners, parasitics
=================================== ============================================================

The nets left over the slew and capacitance limits lie in the north-west
of the core (x under 230 um, y 2,250 to 2,620 um), as does the ``fe_clk``
leaf with the clock slew. Their extracted wire is about four to six times
what the span of their pins would take at 0.2 fF/um (an estimate):
``hold14550/X`` drives 373 fF of wire to loads 280 um apart (run 12). Each
ECO round runs ``repair_design`` three times on the extracted database, and
these pins remain; why it does not mend them is not settled.

Run 16: the round repaired little (3 cells added) and routed 301 nets
again, 298 of them listed as detoured. Detailed routing stood at 1,274
violations after its first pass and at 1,185 after 13 iterations, 78
minutes in; the run was stopped and the step not committed. Routing the
detoured nets again all at once crowds the same channels that made them
detour.

3 Open
======

- Run 14 did not finish within the session: its second ECO round was
  routing when the session's runs ended, so the two-round ECO within the
  flow, the views, the chip and the sign-off of ``51e6a45`` have no
  figures yet. Its first round left 22 router markers and one antenna net.
- The layer adjustments of ``51e6a45`` let global route pass, but
  detailed routing took 1.85 times as long as run 11's and left markers,
  and the ECO's routing met stubborn markers in each antenna round. The
  placement after the new clock-tree repair also differs, so the cause is
  not settled between the two.
- Detours: 298 nets of run 15 are routed over three times their pins' span
  plus 100 um, up to 2,970 um for 263 um. They cluster in the channel under
  the west SRAMs' pins (y about 1,400 um), in the north-west corner (the
  ``fe_clk`` leaf with 431 ps of clock slew and the nets over the slew and
  capacitance limits) and at the middle SRAMs' data pins. They also widen
  the gap between the repair's estimates and the routed result. The
  floorplan's channels at those pins are the likely cause; not changed.
- Hold at one endpoint in run 15 (-0.003 ns, func, fast).
- The chip's DRC (``tool:`` row), the core's metal density and ``record``,
  as in ``runs/r07_clean_signoff.rst``.
