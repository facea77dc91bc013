==============================================================
Run 31: diodes at the SRAMs' pins, and the strict antenna rule
==============================================================

1 Why
=====

Release 1.2's core GDS breaks the kit's antenna rule on one net into an
SRAM, where both levels' sign-off passed (run 30). The rule counts a
driver's drain or a diode only through the metal that joins it to the gate,
and an SRAM's own wire from its pin to its gates takes a share of the
limit that ``check_antennas`` does not see, since it reads the SRAM only
through its LEF. The kit's antenna deck passes such a net too, since it
counts a diode that any metal joins, however high.

2 What ran
==========

Every step ran on 15 cores and 47 GB, with up to 48 GB of swap as a guard.

* Release 1.2's layout again: ``make final FLOW_CORES=8`` in a clean clone
  of ``b1a69d9`` with an empty build folder (synthesis 100 s, floorplan
  14 s, global placement 358 s, placement 140 s, clock tree 302 s, global
  route 357 s, detailed route 786 s). Its ``u_eq.u_eq_bank_2.u_macro/A_ADDR[7]``
  is on ``net10647``, as in release 1.2.
* ``check-antenna-strict`` (``scripts/check_antenna_strict.py``) on that
  core GDS, 4 threads, about 27 minutes.
* The new flow in the working clone, from that clone's clock tree (stage
  keys equal, so synthesis to the clock tree were copied, not run again):
  three layouts, the first two stopped at a fault (section 3), the third
  (run 31) signed off as far as section 4 gives.
* ``make test-antenna`` (in ``make test``), and CI (``bash .ci/run`` in a
  clean clone of ``bc7b26c`` with an empty ``HOME``): ``ci rc=0`` in
  1,192 s.

3 The layouts
=============

Release 1.2 rebuilt, by ``check-antenna-strict``::

    STANDS gate at (1460.64, 1530.31) in u_fft.u_fft_ws_2.u_macro: metal ratio 208.1 (Metal3, first over 200 on Metal3)
    STANDS gate at (1460.64, 1532.12) in u_fft.u_fft_ws_2.u_macro: metal ratio 208.1 (Metal3, first over 200 on Metal3)
    FAIL   gate at (2292.79, 592.61) in u_eq.u_eq_bank_2.u_macro: metal ratio 254.3 (Metal3, first over 200 on Metal3)
    FAIL   gate at (2292.79, 594.42) in u_eq.u_eq_bank_2.u_macro: metal ratio 254.3 (Metal3, first over 200 on Metal3)
    check-antenna-strict: 20 report items on 4 gates; 2 over the limit of 200 that may stand (up to 220), 2 failing; worst metal ratio 254.3

First layout (``bc7b26c``'s flow). ``macro_diodes.tcl`` before global
route: 627 diodes at SRAM inputs and 671 at gates that SRAMs drive, then
16, then 11 and 1 more after each legalization; 2,429 pins already had a
tie cell or driver within 50 um. Global route's antenna repair found 288
nets (315 on release 1.2) and left none; detailed route ended with 0
violations in 732 s. The ECO's second round, a placement-estimate round,
stopped with signal 11 in ``GlobalRouter::getPinGridPositions`` while
rebuffering toward ``u_eq.u_eq_bank_0.rdata_q[63]``, whose net from the
SRAM now holds a diode; the round was run again by hand with the stage's
command and ``-skip_buffering``. The ECO rounds added 20 and 2, then 18
more diodes. On
that layout ``check-antenna-strict`` passed the core and the chip: 2 gates
of the delay cell ``hold12797`` at 202.0 on Metal5 stand, none fails. Its
core record run passed (setup +0.173 ns, hold +0.056 ns, 45.22 mW), but
the core's whole run failed ``electrical``: ``u_eq.u_eq_bank_0``'s
``A_DOUT[63]`` drove 65.41 fF at the slow corner against 64 fF, the wire
to its flop 200 um away and the diode beside that flop. The run was
stopped.

Second layout: the ECO buffered SRAM outputs over their limit at the
extraction's nominal capacitance; the round-one result still held
``A_DOUT[62]`` at 62.6 fF of 64, which signoff's maximum RC (1.12 times)
puts over. It was stopped in its second round.

Run 31's layout: the ECO buffers every SRAM output whose capacitance, with
the flow's ``CAP_MARGIN`` of 20%, is over its limit: 10 in the first round,
after which the flow SDC's slow setup slack read +0.073 ns (+0.172 ns
before). The second round's setup repair then stopped openroad twice more
with signal 11 at its first move: buffer removal at the new buffer on
``rdata_q[62]``'s path (``getPinGridPositions`` again, with
``-skip_buffering``), and with ``-skip_buffer_removal`` too, resizing
(``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``). In the
rebuilt release 1.2 and in the first layout that round's setup repair had
changed no cell, so a placement-estimate round now repairs no setup, and
signoff's slack check judges the result. The second round ran by hand with
the stage's command, and the stage's key was written as ``make`` computes
it; the first round's commands are the same in the committed script.

Its figures, on ``e392436``'s flow (the committed script's first round as
run, its second as run by hand):

* ECO summary (flow SDC, both rounds): slow setup +0.073 ns, no failing
  setup endpoint, slow hold +0.157 ns; no slew, capacitance or fanout
  miss at either corner; 0 router markers; 0 antenna nets by
  ``check_antennas``; 66,100 cells without fill; the second round added
  18 diodes (3,709 pins already protected). The fast hold figure of the
  merged flow SDC (-1.274 ns at 10 endpoints) is the same as in the
  rebuilt release 1.2 (-1.238 ns) and is not a sign-off mode.
* ``check-antenna-strict``, core (37 minutes, niced, beside the sign-off
  runs)::

      STANDS gate at (1476.68, 1403.18) in hold12797: metal ratio 202.0 (Metal5, first over 200 on Metal5)
      STANDS gate at (1476.68, 1405.14) in hold12797: metal ratio 202.0 (Metal5, first over 200 on Metal5)
      check-antenna-strict: 6 report items on 2 gates; 2 over the limit of 200 that may stand (up to 220), 0 failing; worst metal ratio 202.0
      check-antenna-strict: PASS

  and the chip (44 minutes): the same 2 gates, in ``u_core``, PASS. The two
  commands are those of ``make check-antenna-strict``, run one by one as
  each GDS was written.
* The chip's checks that need no whole core run, as a partial run
  (``signoff run signoff/iboc_chip.toml -j 4 --only
  placement,macros,grid,routing,antenna,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,structure,equiv,crossings``):
  16 pass; ``lvs`` failed with "nothing shows that this macro is clean:
  give its SPICE as netlist, or give its gds and sign that off first",
  since the core's whole run on this GDS had not ended. By the core's new
  views, func setup +2.838 ns (slow) and hold +0.717 ns (fast); shift
  +3.258 and +0.777 ns; capture +4.692 and +0.777 ns.
* The core's shift variant, power and IR as a partial run: 25.06 mW,
  0.040% (0.477 mV) on VDD and 0.032% (0.389 mV) on VSS.
* Own checks run alone: ``check-reset`` PASS, ``check-utilization`` PASS
  (52.39%), ``check-hold-buffers`` PASS (4.42%), ``check-detours`` FAIL
  (118 nets; the global route is the first layout's, whose stage key the
  later layouts share).
* The core's whole run, ``make signoff-core SIGNOFF_ARGS=--release``, from
  04:43 to 05:56 (73 minutes) beside the partial runs, the strict checks
  and the scan simulation::

      PASS  gatesim      24 of 24 items passed, 3244 s
      PASS  lvs          13 of 13 items passed, 3434 s
      PASS  routing      5 of 5 items passed, 3715 s
      PASS  mutants      2 of 2 items passed, 3887 s
      PASS  ir           2 of 2 items passed, 4121 s
      PASS  drc          3 of 3 items passed, 4353 s
      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS iboc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

  ``electrical`` 28 of 28, ``antenna`` 1 of 1. Worst slacks from its timing
  items: func setup +0.074 ns (slow) and hold +0.055 ns (fast); shift
  +1.525 and +0.055 ns; capture +1.525 and +0.055 ns. 45.22 mW in func;
  static drop 0.113% (1.35 mV) on VDD and 0.098% (1.17 mV) on VSS.
  ``record`` compared release 1.2's figures in ``runs/signoff.csv``
  (setup +0.194 ns, 45.21 mW, 960,587 um2), all within 2%.
* ``make scan-sim`` on the final netlist with the core run's parasitics:
  zero delay PASS and slow-corner SDF PASS; the fast-corner SDF run was
  stopped unfinished at the session's end, and capture did not run.

4 Not run
=========

Run 32 (``runs/r25_head_signoff.rst``) ran the chip's whole run, the
record runs, both shift variants whole, the three own checks and the
scan simulation's fast-corner and capture runs on this layout.

* The chip's whole run and its record run on run 31's layout, and so the
  chip's ``drc``, ``power``, ``ir``, ``levels`` and its ``lvs`` after the
  core's pass.
* Both shift variants whole.
* The core's record run on run 31's layout: ``runs/signoff.csv`` keeps
  release 1.2's figures, which the core's release run compares within 2%
  (a slack within 2% of the period).
* ``check-insertion``, ``check-flat-timing`` and ``check-scan-enable``,
  which read the chip's whole run.
* ``make handoff``.
* The fast-corner SDF and capture runs of the scan simulation (stopped).
