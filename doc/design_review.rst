=====================================
Bellows-IBOC design review
=====================================

1 Findings
==========

The plan was reviewed against the requirements before design work, and a
second time later by reading the plan alone. Each finding below was worked
through as a concrete case. The table gives the case, its severity, the
change made, and the test or run that covers it. The bench runs are named by
their ``+case`` argument.

==== ============================================== ======== ============================================ =========================================
No.  Failing case                                   Severity Fix                                          Covered by
==== ============================================== ======== ============================================ =========================================
R1   A header with slot 125 maps past the end of    serious  Acceptance at the header (slot below 120 and  bench ``reject``: headers 120 to 127, a
     bank 0 and wraps onto slot 0. A 300-word                enabled) and commit at the 540th word;        disabled slot, short and long blocks,
     block takes the next slot's samples into its            rejected and short blocks write no slot       then clean traffic checked
     state. Both loops are recursive.                        state and set a status bit                    against the model
R2   With a 20 Hz tuning error the front end        serious  Retune flag in header bit 7; carrier         bench ``retune``; model test of a
     retunes at an unknown block while the loop              recovery subtracts the reported value at     +50 Hz slot
     still adds 20 Hz, so both integrators                   the flagged block; reports only while
     correct the same error.                                 locked
R3   The first SPI frame after ``rst_n`` is two     serious  SPI logic held in reset by ``rst_n`` or      bench ``spi``: a write and a read in the
     bits short when the release is synchronized             ``spi_csn`` high, released by ``spi_csn``     first frame after ``rst_n``
     on ``spi_sck``, which idles outside frames.             falling
R4   A soft reset of one domain clears one FIFO     serious  Each soft reset is a counted pulse of 16     bench ``resets``: each soft reset in
     pointer, the other side reads stale words,              ``clk_core`` cycles and clears both ends of   mid-block and in mid-transfer, first
     swaps I and Q and may start a phantom job.              both FIFOs; start marks through the FIFO      block after it checked
R5   All groups pulsing together in capture, and    serious  Group g pulses on count g in shift and in    bench ``test=scan`` and ``shiftfill``;
     SRAM accesses on test edges, overload the               capture; every SRAM idle while                scan shift simulation on the routed
     grid on one edge.                                       ``test_mode`` is high                         netlist (run 6); shift-mode IR variant
                                                                                                           and staggered-edge hold (open: shift
                                                                                                           hold -3.62 ns at test-mode inputs)
R6   The chip level carries all current from six    serious  Drop shares 1.6% for ``iboc_chip`` and 0.4%  signoff ``ir``: core 0.106% in func and
     pads and drops more than its planned share.             for ``iboc_core`` at 1.25 times power; ring   0.053% in shift (run 6); chip 0.071%
                                                             of 20 um on both top metals                   with the core at its functional
                                                                                                           power (``make check-shift-ir``)
R7   A full-scale sample derotates past 16 bits,    moderate Amplitude normalization of error and         bench ``levels``; model FFT full-scale
     a clipped tone overflows the 24-bit FFT, and            samples, saturation at 16 bits, stage 1      test
     level spread detunes the loop.                          halves its outputs
R8   The fresh bit is cleared by carrier recovery   moderate Fresh bit carried in the job descriptor      bench ``fresh``; gate-level runs of the
     long before the equalizer reads never-                                                                routed core from random memory and
     written words.                                                                                        random starts (signoff ``gatesim``,
                                                                                                           run 6)
R9   At 0.55 mm2 of cells the core leaves 14 um     moderate Core sized from the measured cell area;      floorplan check in CI
     beside the south row.                                   rows flush with the core edge, hard
                                                             blockages on slivers
R10  The ``fe_clk`` domain spread over two bands    moderate Whole ``fe_clk`` domain fenced in the        ``make check-insertion``: 1.79 ns from
     gives a 1,900 um tree on one clock mux.                 north-west, group 0                           the pad (run 6, flat, slow corner);
                                                                                                           chain check in CI
S1   A locked slot with +50 Hz reports twice,       serious  One outstanding report per slot, its value   bench ``retune``; model test
     because the next block is already collected;            stored in the loop state; cancelled by every
     the residual cycles 50, 50, 0, -50 for ever.            reset
S2   Two back-to-back blocks of a fresh slot both   serious  The fresh mark is cleared when carrier       bench ``fresh``
     start from reset values; a disable and                  recovery commits the loop state, unless the
     enable while a job is in flight lets the old            slot was enabled again after the header;
     job clear the new station's mark.                       the equalizer uses the descriptor's copy
S3   Waiting for the next header to judge a block   serious  Commit at the 540th word; later words are    bench ``reject`` (long block), all runs'
     adds 2,402 cycles and exceeds the 4,000-cycle           discarded and flagged ``LONG_BLOCK``          ``latency_cycles``
     latency.
S4   A soft reset of one domain in mid-block        serious  Both sides drop to the next header after     bench ``resets``
     leaves the FIFO sides misframed.                        any reset; start marks carried through the
                                                             FIFO
==== ============================================== ======== ============================================ =========================================

2 Budgets recomputed
====================

Pads per edge (23, 20, 15 and 7), macro area (2.983 mm2), the equalizer map
(57 of 81 words per slot used, 1,944 of 2,048 words per bank reserved), the
bus rate (1,948 cycles per block against 4,350 sustained), the latency budget
and the soft-bit buffer (two jobs of 116 words) were recomputed and found
sound.

3 Floorplan change before its closure run
=========================================

The change moves the two FFT input buffers to the foot of the middle band
under the loop-state memory, sets the west, north and east pins at the
82 um pad pitch with each signal pad centred on its pin, lowers the
placement density to 0.45, and returns the global-route adjustments to
0.65, 0.5 and 0.15. It was reviewed against the requirements and sections 1
to 8 of the specification before its closure run. No flow stage was run
for the review. Its figures come from read-only queries on the last placed
database of the old floorplan and on a copy of the change's floorplan
database, on which the floorplan check and ``pins.tcl`` were also run. The
findings are listed below. P1, P2 and P5 must be settled before the run.

==== ============================================== ======== ============================================ =========================================
No.  Failing case                                   Severity Fix or disposition                           Covered by
==== ============================================== ======== ============================================ =========================================
P1   The chip's pad script starts its count of pads serious  Start the count at 0, and show the check     floorplan stage of ``iboc_chip`` in the
     that face their pins as an empty string and             failing once with one pad moved by 2 um.     closure run
     then increments it. Tcl stops with "expected
     integer but got """ at the first signal pad,
     so the chip floorplan fails and the new pad
     check has never run.
P2   The backs of the two FFT input buffers stand   serious  Raise the two buffers by one channel and     congestion and detour count of the
     exactly one channel (60 um) above the pins of           give carrier recovery 120 um again, which    change's first global route, and a
     bank 0, from x = 10 to 863 um. Every SRAM               keeps the loop-state memory at y = 996.8 to  floorplan-check rule that keeps two
     blocks Metal1 to Metal4, so the 153 nets that           1,115.6 um below the last west pin. The      channels clear in front of every
     leave bank 0's wrapper (read data, write data,          present plan is kept only if the change's    2048-word bank
     address and controls, counted on the old                first global route shows no gcell over
     placed database) can leave only east along the          capacity in x = 10 to 964 um, y = 638 to 817
     channel or over the buffers on TopMetal1. A 60          um and no detour on bank 0's nets. Section
     um channel has 192 horizontal tracks after the          7.2 derives each channel's width from the
     adjustments (71 on Metal3, 121 on Metal5), so           signals that pass it.
     its east end is about 80% full before any
     local wiring. This is the detour that the old
     floorplan gave the loop-state memory, moved to
     bank 0.
P3   The soft-bit buffer is placed from the east    moderate Accepted if the change's first global route  congestion of the change's first global
     pin span, so the 82 um pitch lowers its foot            shows no congestion there. Otherwise the     route at x = 1,918 to 2,703 um, y = 638
     from 960.1 um to 729.1 um, 91 um above the              east pin run and the buffer are lifted       to 848 um
     pins of bank 2. It covers the east 417 um of            together by one channel, which leaves the
     that bank's 784 um pin edge, whose nets must            top pin 130 um clear of bank 4's window.
     run west under its back (about 290 tracks)
     before they can turn north.
P4   The floorplan check requires each step between moderate Compare each pin with the first pin plus     floorplan check in CI
     pins within 0.05 um of the pitch, but the pins          whole pitches within half a track (0.24 um),
     snap to tracks (0.42 um in y on Metal3, 0.48            and hold the first west pin 41 um below and
     um in x on Metal2). On the change's floorplan           the first north pin 20 um east of the core's
     the steps are 81.9 and 82.32 um on the west             north-west corner. Each rule is seen to fail
     and east and 81.6 and 82.08 um on the north,            once.
     so "pin sides" fails, as it did at the old 40
     um pitch (39.9 and 40.32 um). The check does
     not hold the first west and north pins, on
     which the pad script relies. It has no rule
     that keeps the west pins at the north end, so
     nothing else in it breaks.
P5   The global-route adjustments return to 0.5 on  moderate The closure run starts only once the         the change's first global route and its
     Metal3 and 0.15 above it, with which run 14's           change's first global route reports zero     run record
     first global route left 5 gcells over capacity          overflow and its detour count at 0.5 and
     (GRT-0116) and the router asked for 0.12                0.15, and the run record keeps both. On an
     (GRT-0704). No figure yet shows that the new            overflow the override returns, with its
     floorplan routes without overflow at these              reason in the run record.
     values.
P6   Fourteen of the 19 west pins lie below the 384 minor    Accepted. The input budget leaves 12.2 ns    signoff ``sta`` port budgets at both
     x 386 um north-west region, whose foot is at            (40 ns less 26.83 ns and 1.0 ns of           corners, ``make check-insertion`` and
     2,320.9 um. ``fe_data[15]`` at 1,189.4 um is            uncertainty) for the path from the pin to    flat timing
     1,131 um from it, which adds about 8.4 mm of            its register, and the added delay counts
     wire in all. Carrier recovery now stands about          only toward hold against the 2.0 ns minimum.
     1,400 um from the receive FIFO (about 1,000 um          The ``fe_clk`` pin stays inside the region,
     before).                                                so its tree is unchanged. The wire between
                                                             pad and pin, which the core's budgets leave
                                                             out, falls from up to about 830 um to about
                                                             70 um.
P7   Section 7.3 and a comment in ``pins.tcl`` say  minor    Both texts are corrected. The pad check then pad check of the chip floorplan
     that the pad of ``clk_core`` stands at the              needs no exception for ``clk_core``.
     middle of the south edge and is routed along
     the ring. The pad script places it facing its
     pin in the gap west of bank 1 (x = 1,232 to
     1,312 um in the run 11 chip).
P8   The pad positions in the integration notes,    minor    Regenerated from the chip of the closure     signoff ``ir`` on ``iboc_chip`` and the
     the pad list and the chip's IR description are          run. The chip's drop of 0.071% against its   pad list
     those of run 11. The west core pair moves               1.28% share leaves no IR risk from these
     about 48 um north and the north supply pairs            moves.
     up to 50 um west.
==== ============================================== ======== ============================================ =========================================

P1, P2, P4 and P7 were settled before the run. The pad count starts at 0,
and the pad check stops the chip floorplan on the cores of earlier runs,
whose pins stand at 40 um ("u_pad_e_sb_data_0 stands 168.1 um off its pin
sb_data[0]"). The two FFT input buffers stand one channel above the band's
foot, with 120 um for carrier recovery. The floorplan check compares each
pin with the first pin plus whole pitches, within 0.5 um, and holds the
first west and north pins. Both texts on ``clk_core`` are corrected. P3 and
P5 are judged on the change's first global route, whose figures stand in
the run record.

The following were recomputed and found sound. The pads per edge (23, 20,
15 and 7) and the supply pads are unchanged, and every run fits between the
corners (west pads from y = 1,376 to 3,096 um with 82 um left to the
corner, north pads from x = 383 to 1,529 um). Every signal pad lies within
0.6 um of its pin. The check in ``pins.tcl`` passes with 13.8 um to spare
below the last west pin and 7.6 um beside bank 3, and stops at an 84 um
pitch on ``fe_data[15]`` beside the loop-state memory. The ``fe_clk`` and
``spi_sck`` region stays in scan group 0, because only 590 of the 5,426
flops of the old placement lie above its foot, against about 1,356 per
band. The proposal's 180 um recovery channel had about 578 horizontal
tracks for the 324 nets that leave the wrappers of the loop-state memory and the input
buffers. Bond pads 12 um apart keep more than the kit's recommended pad
space of 8.4 um.

4 Findings of the first full pass
=================================

The records of runs 11 to 16 were read against the requirements. Each
finding below was taken up before the next closure run, and the table gives
its disposition with the run or test that covers it.

==== ============================================== ======== ============================================ =========================================
No.  Failing case                                   Severity Fix or disposition                           Covered by
==== ============================================== ======== ============================================ =========================================
F1   The west and north pins stood at 40 um in the  serious  Pins at the 82 um pad pitch, each signal pad ``pins.tcl`` and the pad check of the
     north-west corner while the west pads span              centred on its pin; the FFT input buffers    chip floorplan (seen to fail at 168.1 um
     the edge. The detours, the slew and                     and the loop-state memory moved low in the   on a 40 um core); floorplan check in CI;
     capacitance misses and the 431 ps ``fe_clk``            band; placement density 0.45; the north-west runs 17 to 20
     leaf all lay there.                                     region released after stitching
F2   About 300 nets were routed over three times    serious  As F1, with tie cells moved with their       ``make check-detours`` at global route;
     their span plus 100 um.                                 registers and the layer adjustments          run 20: 119 nets (run 15: 298)
                                                             explained in the run record. The nets left
                                                             over the bound cross the working-set column
                                                             and the loop-state memory, where carrier
                                                             recovery and the FFT sit on both sides of
                                                             a memory (open).
F3   Global route read -0.273 ns and the routed     serious  Layer RC fitted to the block's extraction;   run 20: +0.207 ns at global route,
     block -0.883 ns (run 8).                                timing-driven placement stops with RSZ-2008  +0.231 ns routed and extracted
                                                             on this netlist and stays off
F4   Clock slew of 431 ps at one ``fe_clk`` leaf,   serious  The leaf's corner is no longer crowded (F1,  signoff ``clocks`` passes on run 20
     against 150 ps.                                         F2); no change to the tree settings
F5   The core's Metal1, Metal2 and Metal5 were      serious  The block's own fill in its GDS, keeping the signoff ``drc`` with the density deck on
     under the density minimum over the core.                flow's fill, and decap cells in place of the run 22: pass, 0 markers (Metal2
                                                             rows' fill for Activ (37.3% after the fill,  40.97%); chip stand-in density, run 22:
                                                             script estimate). Metal2 packed tighter in   pass (chip Metal2 36.63%)
                                                             both levels for the chip's global minimum;
                                                             TopMetal2 fill outside the chip's strap
                                                             lanes (TM2Fil.c)
F6   The chip's ``drc`` in ``signoff`` ran out of   moderate Run alone: at ``-j 1`` on run 21's chip it   signoff ``drc`` on run 22's chip: pass (3
     memory beside an ECO, and the stand-in never            was still in its first deck at 45 minutes    of 3 items, 51 minutes alone at ``-j 8``,
     finished.                                               (stopped); at ``-j 8`` on run 22's chip it   29.2 GB at the peak); the stand-in ``make
                                                             passed in 51 minutes at 29.2 GB. The         check-chip-drc`` passed on run 22's chip
                                                             stand-in, which cut the core to its edge     before it was retired;
                                                             band, found the chip's fill placed in the
                                                             core's own coordinates (fixed in
                                                             ``8f10132``) and the core's TopMetal2 fill
                                                             beside the chip's straps (fixed in
                                                             ``ef5c4a9``), and is retired. The chip's     the chip's whole ``signoff`` runs 23, 24: pass
                                                             whole run holds lvs and drc in one process   (drc 3 of 3 items)
                                                             (44.5 GB at ``-j 6`` beside other steps,
                                                             stopped by the kernel), so ``make signoff``
                                                             runs it beside the scan simulation alone
W1   A weak fresh station at +/-50 Hz is unlocked   serious  The equalizer updates only on a locked       bench ``weakfresh`` (+50 and -50 Hz),
     in its first two blocks, where ``v`` of                 block; an unlocked job writes its entries    model test ``test_weak_fresh`` (no
     symbols 0 to 2 reaches the 16-bit limit. One            back as read. The lock decision travels in   hard-decision error from block 3 over 20
     update turns their coefficients by 90 or 180            the job descriptor to the equalizer.         blocks), unit bench ``eq`` with unlocked
     degrees, which the decision-directed update                                                          jobs
     cannot leave, so 1 to 4 hard-decision errors
     stayed in every later block (25 of 32 seeds).
S1   A write frame sent after ``rst_n`` rises       minor    Specification, section 6.2, states the       bench ``spi``: with ``clk_core`` stopped
     but before ``clk_core`` runs is applied once            SPI port's exception: one frame is held      after ``rst_n``, a read gives 0 and a
     the clock starts, while section 6.2 said that           while the register file waits for            write is applied once the clock starts
     no port accepts a transfer while the logic              ``clk_core``, and a second frame replaces
     behind it is in reset.                                  it. The RTL is unchanged.
S2   No check timed the change of ``scan_en``       serious  ``scan_en`` changes 3.25 to 5.75 ns after a  ``make check-scan-enable`` (flat, both
     between shift and capture. At the 0 to 2.5 ns           ``test_clk`` edge at the pins (integration   corners): runs 24 and 25 pass, setup
     after an edge given for every input, it                 notes, section 5.2; specification, section   +0.220 ns, hold +0.244 ns; fails at 0 to
     reaches the group just clocked before its               6.3). No constraint or layout changed.       2.5 ns with hold -3.006 ns
     clock does (hold -3.006 ns, slow).
S3   The scan bench did not compare captured        moderate The SDF runs write every flop's state after  ``make scan-sim`` (``scan-sim-capture``)
     values, and ``sb_last`` seemed to capture               capture and the corners are compared flop    on run 24's netlist: 5,435 flops, 0
     differently at the slow and fast corners.               by flop. The difference was the bench's      differ; fails with ``sb_last``'s D
                                                             sample window (``sb_last`` settles 12 ns     delayed 13 ns
                                                             after its edge at the slow corner). The 711
                                                             flops that capture an unknown value (SRAM
                                                             read registers and their fanout) are
                                                             listed for masking.
==== ============================================== ======== ============================================ =========================================

