=====================================================================
Run 29: release 1.2, refused-header order and offset soft clear
=====================================================================

1 The faults
============

Release 1.2 as laid out in run 28 (``231620f``) broke two rules at RTL, at
``FFT_MULTS`` = 2 and 4 alike, with legal inputs and the clocks at their
rated periods.

* ``iboc_fe_rx`` took a refused header at once, since a word that is not
  forwarded never waits for the output register, and passed its retune flag
  beside the stream (``refused_retune``). Carrier recovery cleared the slot's
  mark in the next cycle, while the last words of the block ahead were still
  on their way. When that block committed, ``report_send`` found no mark and
  sent a second report, which the board then applied on top of the first.
  A retune header of a disabled slot directly behind the slot's block was
  enough.
* ``nibbles_left`` and the read end of the report FIFO in ``iboc_ofs_tx``
  took ``fe_fifo_rst_n``, which both soft pulses assert asynchronously to
  ``fe_clk``. Run 28 had moved the asynchronous clear off the pin registers
  ``data_q`` and ``valid_q``, but not off the registers that feed them, so
  their D inputs could still change just ahead of the ``fe_clk`` edge that
  captures them. The sample FIFO's ``fe_clk`` storage had the same pattern:
  it samples the write pointer and full flag, which the soft pulses clear,
  and had no reset of its own.

2 The mends
===========

* ``iboc_fe_rx`` forwards a refused header with the retune flag through the
  output register, marked ``smp_refused``. Carrier recovery takes it like
  any header, so only once the block ahead has committed, clears the slot's
  mark and goes back to ``IDLE``. It starts no block and sets neither
  ``RETUNE_UNEXPECTED`` nor ``BUSY_DROP``. The side signals
  ``refused_retune`` and ``refused_slot`` are gone.
* ``iboc_ofs_tx``: the report FIFO's read end, the nibble counter and the
  pin registers take only the chip reset asynchronously
  (``fe_pin_rst_n``). The soft pulses reach them as ``fe_soft_n`` at
  ``fe_clk`` edges, which flushes the read end to the synchronized write
  pointer and clears the counter and the pins. The ``clk_core`` end is no
  longer reset by the pulses.
* ``iboc_rst``: because the read end now leaves its clear later than the
  pulse ends, the write end and the slots' report marks must wait for it.
  ``report_live`` and ``report_rst_n`` fall with either pulse and rise only
  once ``fe_soft_n``, synchronized back into ``clk_core`` by the new
  ``u_sync_soft_back``, has read low and then high. Reports are dropped
  while ``report_live`` is low and the marks stay clear, so no report can be
  marked outstanding and then flushed.
* ``iboc_async_fifo`` has a parameter ``CLEAR_STORAGE``, set for the sample
  FIFO, whose storage is then cleared with its write side, and an input
  ``rd_flush`` for the report FIFO.

The specification (sections 2.3, 6.2 and 6.4), the interface description
(section 4) and the design review (R4) follow the new rules. The cut
report's pins now fall at the ``fe_clk`` edge that first samples
``fe_soft_n`` low, the third after the ``clk_core`` edge that follows the
pulse's rise.

3 Bench
=======

Two framing cases were added to the chip bench and run inside
``+case=cutoff +framing=all`` as well.

* ``refusedorder`` sends the retune block B3 of a disabled slot directly
  behind, and then one idle ``fe_clk`` cycle behind, the slot's block B2
  while B1's report is outstanding, and allows no second report.
* ``offsetphase`` stretches one ``clk_core`` low phase before each block
  so that the edge raising the pulse moves in steps of at most 47 ps, from
  0.507 ns before to 0.292 ns after the ``fe_clk`` edge that launches the
  sixth nibble, for ``FE_RESET`` and ``CORE_RESET`` (18 trials each, 4 of
  them within 200 ps of the edge). A probe that ``tb/tb.mk`` binds into the
  RTL watches ``nibbles_left``, ``shift`` and ``fe_soft_n`` at every rising
  ``fe_clk`` edge and fails on any change in the 200 ps before an edge that
  the edge did not cause. Sign-off's own bench builds leave the probe out,
  so there the case checks the pins only.

Both were run on the old RTL (``231620f`` with the new bench) and on the
new RTL (``5eb930a``), with ``+verilator+seed+1`` at 11.111 ns:

================== ============================================ ===========
Run                231620f                                      5eb930a
================== ============================================ ===========
``refusedorder``   FAIL                                         PASS
``offsetphase``    FAIL                                         PASS
``framing=all``    FAIL, at ``refusedorder``                    PASS
other 16 runs      (not run)                                    PASS
================== ============================================ ===========

The failures on the old RTL read::

    BENCH FAIL refusedorder, B3 directly behind B2: report 600163 (r = 355)
      taken at 102928.071 ns, 600 ns after B2's 540th word; B1's report was
      still outstanding when B2 committed
    offsetphase: register monitor on 22313 rising fe_clk edges, 8 input moves
      within 0.200 ns before one; 22 reports cut at the first edge after the pulse
    BENCH FAIL offsetphase: u_ofs_tx.nibbles_left moved to 0 at 222607.893 ns,
      0.178 ns before the rising fe_clk edge at 222608.071 ns, not at an fe_clk edge

With one idle cycle between B2 and B3 the old RTL passed, as expected. The
station used gives ``r`` = 355 where the fault was first seen with 366.
On the new RTL ``offsetphase`` sees 37 reports leave whole and none cut,
since the pins now clear two ``fe_clk`` edges later than the pulse edges
swept, and ``offsetcut`` still finds every cut length from 0 to 6 nibbles.

The unit benches of ``tb/unit`` (``fe``, ``cr`` and ``top``) were brought to
the new ports and rules, and all of them pass (``make fe-test``, ``make
cr-test``, ``tb/unit/top/run.sh``). Two of them had failed before the
change for older reasons: ``tb_ofs_tx`` never connected the pins' resets
added in run 28, and ``tb_config`` predated the SPI readiness rule. The
mid-block resets of ``tb_fe_rx`` and ``tb_path`` were all chip resets,
because the forked process read its reset kind after the loop had moved
on; they now apply the soft resets they name.

Three mutants of the new RTL survived the bench at first and each got a
check. On the core's draw, ``out_refused`` stuck at 0 (a refused flagged
header reaching carrier recovery unmarked) is caught by STATUS checks after
refused flagged headers with no report outstanding, in ``retunerefused``,
and the sample FIFO's ``wr_gray`` left out of its reset by the new case
``fifopointer``, which resets at every write pointer and sends the next
header at the earliest ``fe_clk`` edges. On the chip's draw,
``report_ready`` rising without the round trip is caught by the new case
``reportmark``, whose pulse runs with ``fe_clk`` stopped, since with
``fe_clk`` running no commit can land in the cycles where that mutant
differs. Each check was seen to fail on its mutant, applied by hand to a
copy of the RTL. ``offsetphase``, ``reportmark`` and ``fifopointer`` take
the pulse's edge count from the ``clk_core`` period, so the bench passes
at 14.5 ns as section 6.1 of the specification states (at the first
count, fixed at 287 edges, three runs failed there). At 16 ns the four
runs ``burst``, ``levels``, ``retune`` and ``fresh`` fail, as stated.

4 The layout run
================

Release 1.2 was laid out again from RTL with all the mends, and the flow
and its settings are those of run 28. ``make final views chip chip-image
FLOW_CORES=8`` ran in the working clone at ``f6c9950`` (the RTL of this
run; later commits change the bench, documents and the crossings list
only), with every stage rebuilt because the synthesized netlist changed.
Bench, mutant and helper runs shared the machine.

================================ =========
Stage                            Time
================================ =========
synth                            161 s
floorplan                        26 s
global placement, scan stitching 550 s
placement                        242 s
clock tree                       500 s
global route (no overflow)       634 s
detailed route                   1,549 s
ECO, both rounds                 5,425 s
final                            1,068 s
================================ =========

The ECO's own summary after its second round, on its extraction and the
flow's merged SDC::

    eco: figure                                 before      after
    eco: slow setup WNS ns                       0.193      0.193
    eco: slow hold WNS ns                        0.172      0.172
    eco: slow max_slew pins                          0          0
    eco: fast setup WNS ns                       2.100      2.100
    eco: fast hold WNS ns                       -1.238     -1.238
    eco: fast hold failing                          10         10
    eco: router markers                              -          0
    eco: antenna nets                                -          0
    eco: decap cells kept                            -     214078

The first round added 61 cells and resized 3. As in run 28, the fast hold
misses are the soft-bit outputs, which the merged SDC times with both
corners loaded; sign-off times each corner alone. Neither round met
RSZ-0074. The crossings check, run on the placed core with a copy of the
configuration that names its database, passed 18 of 18.

5 Sign-off
==========

signoff refuses ``--record`` together with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the
first ``make signoff FLOW_CORES=8 SIGNOFF_ARGS="--release --record"`` of
``fffabf3`` stopped at both levels' runs at once. Its other steps ran: the
core's shift power and IR (SIGNOFF PARTIAL), the scan simulation and the
own checks, the last three of which need the levels' runs. The core's
figures were then recorded by ``signoff run signoff/iboc_core.toml
--record --only bench,size,placement,constrained,sdc,exceptions,slack,power,routing``
(9 checks pass, 66 minutes beside the release run), which ``make
signoff-record`` now runs for both levels. Against release 1.1's record
the exceptions rose from 18 to 20 and ``max_delays_ns`` from 105.9 to
157.8, beyond the 2% that a release run allows. A chip record run made
before the core's run had passed counted the block at no power
(10.12 mW in place of about 55 mW), so its figures were not kept.

The core's whole run, ``signoff run signoff/iboc_core.toml -j 6 --release
--out build/signoff/rel_core``, started at 01:27 on ``c56eaf7`` beside the
record run, whose figures it then compared (``record`` 20 of 20), and took
118 minutes with a largest process of 23.5 GB. It gave SIGNOFF PASS, with
frozen, rebuilt, levels and faults not applicable::

    PASS  equiv        6 of 6 items passed, 310 s
    PASS  crossings    18 of 18 items passed, 426 s
    PASS  bench        18 of 18 items passed, 847 s
    PASS  electrical   28 of 28 items passed, 1761 s
    PASS  slack        51 of 51 items passed, 1902 s
    PASS  clocks       39 of 39 items passed, 3337 s
    PASS  power        5 of 5 items passed, 3927 s
    PASS  lvs          13 of 13 items passed, 5463 s
    PASS  gatesim      24 of 24 items passed, 5861 s
    PASS  routing      5 of 5 items passed, 6303 s
    PASS  mutants      2 of 2 items passed, 6626 s
    PASS  ir           2 of 2 items passed, 6894 s
    PASS  drc          3 of 3 items passed, 7049 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iboc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other checks (lock, design, size, structure, antenna, coverage,
placement, parasitics, corners, grid, constrained, exceptions, sdc, macros,
rtl and goals) passed too. As at every release of over 10,000 cells,
``drc`` read the kit's main and density decks and not its extra rules.
The mutants are 96.7% caught (control 95.0%), with survivors 26 and 105,
which ``make prove-mutants`` proves; coverage is 98.51% of lines and
98.55% of branches. Power in func is 45.21 mW and the static drop 0.112%
(1.35 mV).

The worst slacks from the run's timing reports:

======== ======== ========== ==========
Mode     Corner   Setup      Hold
======== ======== ========== ==========
func     slow     +0.194 ns  +0.173 ns
func     fast     +5.561 ns  +0.061 ns
shift    slow     +1.551 ns  +0.319 ns
shift    fast     +2.246 ns  +0.082 ns
capture  slow     +1.646 ns  +0.319 ns
capture  fast     +5.681 ns  +0.082 ns
======== ======== ========== ==========

The core's shift power and IR passed at 25.10 mW and 0.032% (0.384 mV).
The own checks that need no level run passed: ``check-reset``,
``check-utilization`` (52.31%, target 53.0% +- 1.5) and
``check-hold-buffers`` (4.51% of cell area, limit 10%). ``check-detours``
counts 115 nets over its bound and fails, as it did on releases 1.0 and
1.1 (119 nets). ``make scan-sim`` passed on run 29's netlist: the eight chains traced
(680, 680, 676, 676, 660, 661, 708 and 708 flops), shift at zero delay and
with SDF at the slow and fast corners (each SDF simulation about 40
minutes), and the capture window, where both corners capture the same
state. ``doc/scan_chains.rst`` is the trace's table.

6 Not run
=========

* The chip's whole run, its shift power and IR, the own checks that read
  the chip's run and a ``make signoff`` with ``--release`` ran in run 30
  (``runs/r23_release_1_2_signoff.rst``), on this layout.
* The gate-level bench beyond sign-off's own ``gatesim``, and the unit
  benches of ``tb/unit/back`` and ``tb/unit/fft``, which these changes do
  not touch.
