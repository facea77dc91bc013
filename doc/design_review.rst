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
