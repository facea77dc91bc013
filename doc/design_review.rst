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
     swaps I and Q and may start a phantom job.              the sample FIFO, and the report FIFO's        block after it checked
                                                             ``fe_clk`` end is emptied at ``fe_clk``
                                                             edges; start marks through the FIFO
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
its disposition with the run or test that covers it. T1 to T3 were found
after release 1.0 and are checked on the build of run 24.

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
T1   A write frame sent after ``rst_n`` rises       minor    Specification, section 6.2, states the       bench ``spi``: with ``clk_core`` stopped
     but before ``clk_core`` runs is applied once            SPI port's exception: one frame is held      after ``rst_n``, a read gives 0 and a
     the clock starts, while section 6.2 said that           while the register file waits for            write is applied once the clock starts
     no port accepts a transfer while the logic              ``clk_core``, and a second frame replaces
     behind it is in reset.                                  it. The RTL is unchanged.
T2   No check timed the change of ``scan_en``       serious  ``scan_en`` changes 3.25 to 5.75 ns after a  ``make check-scan-enable`` (flat, both
     between shift and capture. At the 0 to 2.5 ns           ``test_clk`` edge at the pins (integration   corners): runs 24 and 25 pass, setup
     after an edge given for every input, it                 notes, section 5.2; specification, section   +0.220 ns, hold +0.244 ns; fails at 0 to
     reaches the group just clocked before its               6.3). No constraint or layout changed.       2.5 ns with hold -3.006 ns
     clock does (hold -3.006 ns, slow).
T3   The scan bench did not compare captured        moderate The SDF runs write every flop's state after  ``make scan-sim`` (``scan-sim-capture``)
     values, and ``sb_last`` seemed to capture               capture and the corners are compared flop    on run 24's netlist: 5,435 flops, 0
     differently at the slow and fast corners.               by flop. The difference was the bench's      differ; fails with ``sb_last``'s D
                                                             sample window (``sb_last`` settles 12 ns     delayed 13 ns
                                                             after its edge at the slow corner). The 711
                                                             flops that capture an unknown value (SRAM
                                                             read registers and their fanout) are
                                                             listed for masking.
==== ============================================== ======== ============================================ =========================================

5 Review of release 1.1
=======================

Release 1.1 changes one function. The SPI port refuses every frame that
starts before the register file has left reset, where release 1.0 held one
such frame (T1). The change was reviewed against the requirements, sections
6.2 and 6.4 of the specification, sections 2 and 4 of the interface
description and section 4 of the integration notes, from the patches of the
RTL and of the bench. The patched RTL and bench were built under Verilator
and run at RTL only. Cases that the bench lacks were run on a probe copy of
the bench with extra steps and traces of the chip's SPI handshake, which is
not part of the repository. No netlist, layout or sign-off step was run for
the review. The findings are listed below. E4 and E13 must be settled
before release 1.1 is signed off.

==== ============================================== ======== ============================================ =========================================
No.  Case, read or probed                           Severity Verdict and fix                              Covered by
==== ============================================== ======== ============================================ =========================================
E1   Edge 1 of a frame just before or just after    none     Frames are refused up to 0.1 ns before the   bench ``spiearly``, steps "rst_n, edge 1
     readiness, the 3rd rising ``clk_core`` edge             edge and served from 0.1 ns after it, as     at ..., 5.556 ns before the 3rd clk_core
     after ``rst_n`` rises. In the RTL                       section 6.2 of the specification says.       edge after rst_n, refused" and "... after
     ``u_spi.spi_ready`` (D at 1, cleared by the             Release 1.0 serves every one of them.        ..., served", which also run in ``spi``
     register file's reset) rises at that edge,                                                           and ``test=scan,case=spi``
     ``u_spi.u_sync_ready`` samples it at rising
     ``spi_sck`` edge 1 and ``u_spi.frame_ready``
     loads it at edge 3. A probe moved edge 1 from
     12 ns before to 12 ns after ``clk_core`` edge
     3 for reads of ``ID`` and writes of
     ``IRQ_MASK``.
E2   A frame that starts while the register file is minor    Every such read gives 0 and every such write not covered (the bench's frames with the
     in reset and ends after it has left reset. A            leaves ``IRQ_MASK`` at 0, so the RTL is      clock stopped end before it starts, and
     probe placed edge 1 0.9 ns before ``clk_core``          sound. The bench should add a read and a     its running-clock frames start in cycles
     edge 2 with the clock running, and also                 write with edge 1 in ``clk_core`` cycle 2.   3 and 4)
     started a stopped ``clk_core`` after                    Its task for cycles 3 and 4 takes the cycle
     ``spi_sck`` edge 2 or 20 of a frame.                    as an argument, and the write needs a
                                                             variant of it.
E3   ``rst_n`` for 307.3 ns in a 32-edge write of   minor    In every run no register is written,         not covered (in a probe over the ``spi``,
     ``IRQ_MASK``, falling before edge 1, before             ``spi_miso`` stays 0, and the next frames    ``resets``, ``cutoff`` and seven other
     edge 3, between edges 3 and 8, between 8 and            read ``IRQ_MASK`` 0 and ``ID`` 0x1B0C. The   vector cases ``rst_n`` never falls while
     32, and after 32 before ``spi_csn`` rises,              bench should add these points at the 200 ns  ``spi_csn`` is low)
     with the host clocking on. Twice more with the          minimum (see E4).
     host raising ``spi_csn`` when ``rst_n`` falls
     (probe).
E4   ``frame_rst_n`` rises with ``rst_n`` when      moderate The requirement holds, since what is         not covered
     ``spi_csn`` is already low. The rest of a               accepted starts after the logic behind the
     frame cut by ``rst_n``, or a frame whose edge           port has left reset. The stated outcomes do
     1 came while ``rst_n`` was low, then counts as          not. The specification, section 6.2, says
     a new frame from the next rising edge, and it           that the rest of the frame is refused or cut
     is served if that edge follows readiness. In a          off and that ``spi_csn`` releases the frame
     probe, 200 ns of ``rst_n`` over edges 1 and 2           logic, and the interface description,
     of a 32-edge read of unlisted address 0x20              sections 2 and 4, says refused and writes
     decodes the rest as a read of ``ID``, and               nothing. The proposed RTL fix takes
     ``spi_miso`` returns 0x06C3 (``ID`` two bits            ``spi_csn`` into ``clk_core`` through an
     late). 307.3 ns of ``rst_n`` over edges 2 to 4          ``iboc_sync`` cleared by the register file's
     of a 40-edge frame lands a write (``IRQ_MASK``          reset and lets ``spi_ready`` rise only once
     then reads 0x000F). A frame whose edge 1 came           ``spi_csn`` has been seen high. A frame
     2.2 ns before ``rst_n`` rose is served one bit          across ``rst_n`` is then refused whole.
     late. Release 1.0 behaves alike.                        Readiness moves to the 5th ``clk_core``
                                                             edge, a frame whose ``spi_csn`` falls before
                                                             readiness is refused, and section 6.2, the
                                                             interface description and the bench's cycle
                                                             4 step change with it. Without it, the
                                                             documents must require ``spi_csn`` high
                                                             while ``rst_n`` is low and until readiness,
                                                             and give the outcome otherwise. A bench step
                                                             must repeat both probes.
E5   ``spi_csn`` rising after 2, 7, 20 and 31 edges minor    No cut write lands. A read cut after edge 8  bench ``spi``, step "a 31-bit frame
     of a write of ``IRQ_MASK`` and after 2, 7, 12           raises its request as in release 1.0,        writes nothing"; the other cuts are not
     and 20 edges of a read of ``ID``, each                  ``spi_miso`` is 0 up to edge 16 and then     covered
     followed by a full read (probe).                        carries the leading bits of ``ID``, and the
     ``frame_ready`` is cleared with the frame               next frame is served (``IRQ_MASK`` 0x0011).
     logic, so each frame decides afresh.                    This is what section 2 of the interface
                                                             description says. The bench should add cuts
                                                             before edges 3 and 8 and cut reads.
E6   Core and front-end soft resets in and around a none     Every frame is served. In the core steps     bench ``spiearly``, steps "core soft
     frame. Neither pulse reaches                            after edges 17 to 21 ``core_rst_n`` rises    reset, edge 1 in the clk_core cycle after
     ``u_rst.u_sync_regs``, so the register file,            50.0 to 5.6 ns after the read's edge 1, so   edge 17" to "26 from the write, served"
     the ``clk_core`` end of the handshake and               the frame meets the end of the reset, and in and the same for the front-end soft
     ``spi_ready`` stay out of reset. A trace of             the step after edge 22 edge 1 falls in the   reset; bench ``resets``
     bench ``spiearly`` shows ``core_rst_n``                 first ``clk_core`` cycle after the release.
     falling 38.8 ns after the write's 32nd edge             In the front-end steps after edges 17 to 19
     and rising 200.0 ns later.                              ``fe_rst_n`` rises 82.8 ns after edge 1. A
                                                             write during a pulse is not in the bench.
E7   Test mode. With ``test_mode`` high             none     Sound. Capture with ``rst_n`` high after the bench ``test=scan,case=spi``; bench
     ``regs_rst_n`` and ``frame_rst_n`` follow               register file was reset with ``clk_core``    ``spi``, step "CONTROL after a read in
     ``rst_n``, ``spi_ready`` and ``u_sync_ready``           stopped releases it through the bypass,      reset and capture"; the scan shift
     both run on group 0, and ``u_sync_ready`` is            ``spi_ready`` follows at the next group 0    simulation of release 1.1's netlist was
     not bypassed. ``spi_ready`` is cleared                  pulse, and the frame after capture is        not run for this review
     whenever ``regs_rst_n`` is low, so it is 1              served. Leaving test mode under ``rst_n``
     only while the register file is out of reset,           clears all three flops. The shift and
     in every mode. An RTL trace of                          capture constraints carry no exception on
     ``test=scan,case=spi`` shows ``spi_ready``              the path from ``spi_ready`` to ``stage1``,
     rising at the 1st group 0 pulse after                   so it is timed as a group 0 path. The RTL
     ``rst_n``, ``stage1`` at the 2nd, ``stage2``            has no chains, so shifted values of the new
     at the 3rd, and ``frame_ready`` loading 0 at            flops are not simulated.
     the 3rd. The frame logic counts group 0 pulses
     up to 32.
E8   Metastability at readiness. ``u_sync_ready``   none     A frame is served or refused whole, as       not covered (the window cannot be
     feeds only ``frame_ready``, which loads once            section 6.2 of the specification says.       simulated at RTL, and the bench's frames
     per frame at edge 3 (``bit_count`` stops at                                                          lie 5.556 ns from the edge)
     32) and holds until ``spi_csn`` rises. It
     gates every action of the frame (address and
     read request at edge 8, read data at 16, write
     data and request at 32), and nothing before
     edge 3 depends on readiness. ``stage1`` has
     one ``spi_sck`` period of 100 ns to settle.
E9   ``spi_miso`` of a refused read. ``shift_out``  none     0 in all 32 bits. With the clock stopped     bench ``spiearly``, steps "clk_core
     and ``miso_q`` are cleared by the frame reset,          release 1.0 also reads 0, so only the write  stopped, refused: read of 00" and "rst_n,
     and ``shift_out`` loads only at edge 16 of a            step and the cycle 3 step tell the releases  edge 1 ..., refused", which compare all
     served read. The ``frame_ready`` term is                apart (a probe of release 1.0 serves ``ID``  32 bits
     needed there, because ``read_answered`` is              with edge 1 5.556 ns before edge 3).
     true in a refused frame, which raises no
     request.
E10  A refused frame that follows a served frame    none     It cannot happen while the port is ready.    bench ``spiearly``, step "first frame
     whose request is still in flight.                       E13 gives the case in which a held frame is  with clk_core running" after the refused
     ``spi_ready`` falls only with the register              disturbed.                                   write
     file's reset, so a refused frame always
     follows ``rst_n``, which also clears the
     toggles, the held address and data and the
     ``clk_core`` end. A refused frame loads none
     of them.
E11  The crossing from ``spi_ready`` into           none     A clean two-stage synchronizer. The          signoff ``cdc`` of release 1.1 (not run
     ``u_sync_ready``, read and checked on a                 functional constraints bound ``clk_core`` to for this review)
     generic synthesis of the patched ``iboc_spi``.          ``spi_sck`` at 11.111 ns with no hold check,
     ``stage1`` takes ``spi_ready`` with no logic            and the release 1.1 sign-off configuration
     between, ``stage1`` drives only ``stage2``,             lists the crossing as a synchronizer.
     ``stage2`` only the load of ``frame_ready``,
     and ``spi_ready`` drives only ``stage1``.
     ``u_sync_ready`` is cleared by ``rst_n`` like
     the other ``spi_sck`` handshake flops.
E12  Scan of the four new flops, read in the ECO's  none     ``stage1`` is followed directly by           the scan shift simulation of release
     netlist step. Each takes the scan twin of its           ``stage2`` and no chain ends on it, as       1.1's final netlist (not run for this
     master from the database and the chain of the           sections 6.4 and 7 of the specification      review)
     nearest register on its clock. The step moves           require.
     a synchronizer's ``stage2`` into the chain
     list of its ``stage1``, orders the list by
     synchronizer and stage, and inserts it inside
     an existing chain after a register of the same
     clock.
E13  ``clk_core`` stopped after readiness. The      moderate The read gives 0. When the clock runs again  not covered
     specification, section 6.2, and the                     the chip writes 0x0033 to address 0x00,
     integration notes, section 4.1, say that every          because the read replaced the held address,
     frame is refused while ``clk_core`` is                  and ``IRQ_MASK`` stays 0. The statement
     stopped. A probe stopped the clock 200 ns               holds only for a stop before readiness.
     after readiness and sent a write of 0x0033 to           Later frames are held as in release 1.0, and
     ``IRQ_MASK``, then a read of ``ID``.                    a write followed by a read lands at the
                                                             read's address (a write of ``SLOT_EN0``
                                                             followed by a read of ``CONTROL`` would
                                                             write ``CONTROL``). The documents must limit
                                                             the statement to the time before readiness
                                                             and require ``clk_core`` to run while frames
                                                             are sent after it, and a bench step should
                                                             show the held write.
E14  The documents' numbers. The event table of     minor    The figure that a host and the bench need is not covered
     section 6.2 (``clk_core`` edges 2 and 3,                missing. The interface description, section
     ``spi_sck`` edges 1 and 3) matches the RTL and          2, gives no margin at all, and the
     E1, and 33.3 ns is 3 periods of 11.111 ns. The          integration notes, section 4.1, say "only
     margin after edge 3 is given as the                     if", against the window of section 6.2 in
     synchronizer's setup time, with no figure. At           which a frame may go either way. Section 6.2
     the pins it is the ``clk_core`` insertion               should give one figure at the pins, from the
     delay, the ``spi_ready`` path and the setup of          release 1.1 timing of the ``spi_ready`` path
     ``stage1`` less the ``spi_sck`` insertion               at both corners, and the other documents
     delay, and a release of ``rst_n`` within the            should cite it. The 11.111 ns bound of the
     recovery window of ``u_rst.u_sync_regs`` moves          constraints already gives a bound of 4
     readiness by one cycle.                                 ``clk_core`` periods after ``rst_n`` rises,
                                                             plus the insertion-delay difference and the
                                                             recovery window.
E15  The bench patch. It checks the refusal with    none     At RTL the bench fails on release 1.0 and    the runs in the table below
     ``clk_core`` stopped and around readiness, and          passes on release 1.1, as the change asks.
     frames around both soft resets. It also                 Every run passes on release 1.1, and on
     replaces the end-time rule of ``pulse_reset``           release 1.0 ``spiearly``, ``spi`` and
     by a count of pulses, which every vector case           ``test=scan,case=spi`` fail at the refused
     with ``rst_n`` uses.                                    write. The bench stops at that first
                                                             failure. ``spiearly`` also gives the same
                                                             verdicts at ``clk_core`` periods of 5, 8, 20
                                                             and 40 ns. A gate-level build of the
                                                             synthesized netlists under Verilator failed
                                                             on both releases alike at the first read of
                                                             ``ID``, so it gives no verdict, and the
                                                             sign-off gate-level runs were not made.
==== ============================================== ======== ============================================ =========================================

The bench runs below were made on the patched bench at the default
``clk_core`` period of 11.111 ns, unless the period is given. The failing
step on release 1.0 is "IRQ_MASK after the write refused in reset".

=================================== =============================== ===============
Run                                 Release 1.0 RTL                 Release 1.1 RTL
=================================== =============================== ===============
``spiearly``                        fail, ``IRQ_MASK`` reads 0x007F pass
``spi``                             fail, same step                 pass
``test=scan,case=spi``              fail, same step                 pass
``spiearly`` at 5, 8, 20 and 40 ns  fail, same step                 pass
``workload``, ``burst``, ``levels`` pass                            pass
``retune``, ``reject``, ``fresh``   pass                            pass
``weakfresh``, ``resets``           pass                            pass
``cutoff``, ``test=shiftfill``      pass                            pass
=================================== =============================== ===============

5.1 Resolution
--------------

The review above read the first form of the change, in which readiness
came at the 3rd ``clk_core`` edge. Each finding was then answered as listed
below, and the RTL and the bench of release 1.1 are the second form. In it
``u_spi.spi_ready`` is set only once ``spi_csn``, taken into ``clk_core`` by
the new synchronizer ``u_spi.u_sync_csn``, reads high after the register
file has left reset. With ``spi_csn`` high, readiness therefore comes at the
5th ``clk_core`` edge after ``rst_n`` rises, and the rest of a frame cut by
``rst_n`` is refused whole. A host must keep ``spi_csn`` high for 7
``clk_core`` periods after ``rst_n`` rises (specification, section 6.2). The
vector cases of the bench did not, and now wait 5 ``clk_core`` edges before
their first frame. Bench steps named below are those of ``+case=spiearly``,
which also runs inside ``+case=spi`` and ``+test=scan +case=spi``.

==== ================================================== ===========================================================
No.  Answer                                             Covered by
==== ================================================== ===========================================================
E1   Readiness moved to the 5th edge                    steps with edge 1 just before ``clk_core`` edges 2 to 5
                                                        (refused) and just after edge 5 (served)
E2   Bench steps added                                  steps with edge 1 before edge 2 on a running clock, a read
                                                        and a write, both refused
E3   Bench steps added                                  ``rst_n`` for 200 ns after edges 2, 5, 20 and 32 of a frame
                                                        with ``spi_csn`` low, the host clocking 32 more edges; no
                                                        write lands, ``spi_miso`` is 0 after the cut, the next
                                                        frame is served unshifted
E4   RTL changed: readiness waits for ``spi_csn`` high  the E3 steps, and a frame whose edge 1 comes 2 ns before
                                                        ``rst_n`` rises (refused whole, not one bit late); both
                                                        fail on release 1.0 and on the first form
E5   Bench steps added                                  ``spi_csn`` rising after 2, 7 and 20 edges of a write and a
                                                        read, each followed by a full read
E6   Bench steps added                                  a write during the core pulse and during the front-end
                                                        pulse lands
E7   No change                                          as above; the scan shift simulation of release 1.1's final
                                                        netlist runs in ``make signoff``
E8   No change                                          not covered (cannot be simulated)
E9   No change                                          as above
E10  No change                                          as above
E11  A second synchronizer, ``u_sync_csn``, with its    signoff ``crossings`` of release 1.1
     own crossing entry and timing exception
E12  Six new flops; both synchronizers are stitched     ``make eco-netlist`` chain lines, and the scan shift
     stage 1 then stage 2                               simulation of release 1.1
E13  The specification now requires ``clk_core`` to     not covered (outside the specified use)
     run while frames are sent after readiness
E14  Section 6.2 of the specification gives one bound   rests on the RTL and the constraints, not on a timing
     at the pins                                        report of release 1.1
E15  Gate level runs in sign-off                        signoff bench and gatesim of ``iboc_core_eco``
==== ================================================== ===========================================================

The bench was run at RTL on release 1.0, on the first form and on the
second form of the change. Every one of the 12 runs passes on the second
form. On release 1.0 and on the first form ``spiearly``, ``spi`` and
``test=scan,case=spi`` fail, and the other runs pass. Steps that pass on
every release (the served frame after edge 5, the frames after each cut and
the writes during soft resets) were each seen to fail on a deliberately
broken copy of the RTL. The ``spi`` case fails at a ``clk_core`` period of
40 ns on every bench and RTL, release 1.0's included, at stimulus word 2220.
That is not caused by this change. The read of ``STATUS`` after two blocks
sent back to back gives 0x34 for 0x20: at 40 ns the carrier-recovery loop
takes a word every 20 ns against one every ``fe_clk`` period, the sample
FIFO overruns and the block is cut short, as section 2.2 of the
specification requires. Every other run with traffic fails at 40 ns too.
The period is outside the specified rate (specification, section 6.1,
which now gives the longest ``clk_core`` period that keeps the full bus
rate, 14.9 ns).
