======================================
Bellows-IBOC demodulator specification
======================================

1 Design
========

Bellows-IBOC demodulates hybrid AM IBOC (HD Radio) signals for up to 120
station slots. It is built in IHP SG13G2 and runs its engine at 90 MHz. A
board front end channelizes the 530 to 1700 kHz band and sends each station's
complex baseband at 46.5 ksps in blocks of one OFDM symbol plus its guard
interval (270 samples). One block of one slot is one job. The chip recovers the
analog carrier, transforms the symbol, cancels the analog host, equalizes every
active subcarrier and returns soft bits.

The design has two levels. ``iboc_core`` holds all logic and the 13 SRAMs and
is hardened as one block. ``iboc_chip`` holds the 65 pads, corner and filler
cells, bond pads, the supply ring, the seal ring and metal fill, with
``iboc_core`` as its only block. Port names are the same at both levels.

1.1 Units
---------

The units of ``iboc_core`` are listed below in data-flow order.

================= ================== ====================================================== =======================
Unit              Module             Function                                               Clock
================= ================== ====================================================== =======================
Front-end receive ``iboc_fe_rx``     pin capture, sample FIFO, block framing and acceptance ``fe_clk``, ``clk_core``
Carrier recovery  ``iboc_cr``        loop per slot, derotation, guard removal, reports      ``clk_core``
Offset return     ``iboc_ofs_tx``    report FIFO, nibble serializer on ``ofs_*``            ``clk_core``, ``fe_clk``
FFT               ``iboc_fft``       256-point radix-4, ``FFT_MULTS`` real multipliers      ``clk_core``
Combiner          ``iboc_comb``      complementary pairs, reference and symbol extraction   ``clk_core``
Equalizer         ``iboc_eq``        per-carrier coefficient and noise weight               ``clk_core``
Demapper          ``iboc_demap``     soft bits for 64-QAM, 16-QAM, QPSK and BPSK            ``clk_core``
Soft-bit output   ``iboc_sb_tx``     soft-bit buffer, job framing, forwarded ``sb_clk``     ``clk_core``
Configuration     ``iboc_spi``,      SPI slave, register file, interrupt                    ``spi_sck``, ``clk_core``
                  ``iboc_regs``
Test control      ``iboc_tcu``       staggered group clocks, clock muxes, scan I/O muxes    ``test_clk``
Reset             ``iboc_rst``       one reset synchronizer per clock domain, soft resets   all
================= ================== ====================================================== =======================

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers ``iboc_sram_2048x64``, ``iboc_sram_256x64``,
``iboc_sram_256x48``, ``iboc_sram_256x32``, ``iboc_clock_gate``,
``iboc_clock_mux`` and ``iboc_sync``.

The sizing parameter ``FFT_MULTS`` (2, 3 or 4) sets the FFT's real multiplier
count. It is a parameter of ``iboc_core`` with its default set in the RTL, and
it is never overridden at instantiation. The FFT gives the same numbers at
every value. The default is 2: the first synthesis gave 53,132 cells at 4 and
47,842 at 2 (buffers aside), so 2 gives the smallest core. The planned size
is therefore about 48,000 cells (section 7.1).

1.2 Sustained rate and latency
------------------------------

A block is one header word and 540 sample words, 541 ``fe_clk`` cycles or
1,948 ``clk_core`` cycles at the full bus rate. The sustained load is 120 blocks
in 522,000 ``clk_core`` cycles, one every 4,350 cycles. Because the front end
may send blocks back to back, every shared unit finishes a job in less than
1,948 cycles, so a burst of any length does not accumulate latency.

The latency of a job is counted in ``clk_core`` cycles from the ``fe_clk``
edge that captures the block's last sample word to the rising ``sb_clk``
edge at which the board samples ``sb_last``. Its limit is 4,000 cycles. That
edge comes one ``sb_clk`` period (2 cycles) after the ``clk_core`` edge that
launches ``sb_last``, so the measured 2,892 cycles at ``FFT_MULTS`` = 2 are
2,890 cycles to the launch. The budget below gives the planned and the
measured figures. The FFT times are those of its unit test. A job drains to
the pins only once it is completely in the soft-bit buffer, so that its
bytes leave without a gap whatever the FFT grants to the combiner's reads.
This costs about 470 cycles against a streamed drain.

================================================= ============= =============
Step                                              FFT_MULTS = 4 FFT_MULTS = 2
================================================= ============= =============
Last sample through FIFO and carrier recovery     20            20
FFT, commit to frame ready                        876           1,452
Combiner, equalizer, demapper into the buffer     about 480     about 480
Soft-bit drain (463 bytes at 2 cycles)            926           926
Latency, planned                                  about 2,300   about 2,880
Latency, measured by the bench                    2,316         2,892
================================================= ============= =============

2 Interfaces
============

This section gives the formats. Ports, timing and registers are tabulated in
the interface description.

2.1 Block format
----------------

A block on ``fe_data`` is one header word with ``fe_sob`` high, followed by
540 sample words, I then Q for 270 samples. Every word, header included, is
qualified by ``fe_valid``. ``fe_sob`` is ignored while ``fe_valid`` is low. Sample
words are two's complement. All 16-bit codes are accepted, and full scale is
32,767. The header holds:

===== =========== =====================================================
Bits  Field       Meaning
===== =========== =====================================================
6:0   slot        station slot, 0 to 119
7     retune      first block tuned with the slot's outstanding report
15:8  reserved    ignored
===== =========== =====================================================

2.2 Block acceptance
--------------------

A block is accepted when its slot is below 120 and enabled at its header, and
committed when its 540th sample word arrives. Acceptance is decided in the
``clk_core`` domain as the words leave the sample FIFO.

* A header with slot 120 to 127 sets ``STATUS.SLOT_RANGE``, and a disabled slot
  sets ``STATUS.SLOT_DISABLED``. The block's words are discarded.
* A header that arrives before the 540th sample word of an accepted block
  ends that block unfinished. The unfinished block is discarded and sets
  ``STATUS.SHORT_BLOCK``. It writes no loop state, fresh mark or equalizer
  entry and sends no report, but a retune flag on its own header has already
  cancelled the slot's outstanding report at the block's start (section 2.3).
  The new header is then processed normally.
* Sample words after the 540th and before the next header are discarded and
  set ``STATUS.LONG_BLOCK``. The committed block stays valid.
* Sample words that arrive with no accepted block open (after reset, or after
  a rejected header) are discarded silently.
* A word that finds the sample FIFO full is lost with the rest of its block
  and sets ``STATUS.FIFO_OVERRUN``. A block that loses a sample word is then
  short and is discarded by the rule above, and a block that loses its header
  never reaches carrier recovery.
* A block whose header finds both FFT input buffers occupied is discarded and
  sets ``STATUS.BUSY_DROP``. This cannot happen at the specified rates.

2.3 Offset report
-----------------

A report on ``ofs_data`` is six nibbles, most significant first, each with
``ofs_valid`` high for one ``fe_clk`` cycle, in consecutive cycles: the slot as
8 bits, then a 16-bit two's complement frequency offset ``r``. Two reports are
separated by at least one ``fe_clk`` cycle with ``ofs_valid`` low. ``r`` counts
in units of 46,500 / 2^18 Hz (0.1774 Hz). The front end retunes the slot by
``r`` at a block boundary and sets the retune flag on the first block tuned
with it.

Each slot has at most one outstanding report. A report is sent at the end of a
committed block only if reports are enabled (``CONTROL.REPORT_EN``), the block
was locked (section 3.3), the slot has no outstanding report, and ``|r|`` >=
16. Reports leave in the order of their blocks.

The front end applies a report only once, so the slot's next header with the
retune flag cancels the outstanding report whatever becomes of its block. The
events below clear the outstanding mark.

* An accepted block with the retune flag clears the mark at its start, and
  carrier recovery subtracts ``r`` from the frequency with which the block
  starts (section 3.2). The loop state is stored only when the block commits,
  so only a block that commits keeps the subtraction. A flagged block that is
  cut short leaves the slot at its old frequency with no outstanding report.
* A flagged header that finds both FFT input buffers occupied
  (``BUSY_DROP``) clears the mark and subtracts nothing.
* A flagged header refused because its slot is disabled clears the mark once
  the blocks ahead of it have committed, and subtracts nothing. Front-end
  receive passes such a header to carrier recovery in word order, marked as
  refused, and carrier recovery takes it only once the block ahead of it has
  committed, as it does an accepted header.
* ``rst_n``, a core soft reset and a front-end soft reset clear every mark, so
  a report lost in a reset never blocks the slot. The marks stay clear, and
  reports are dropped, from the pulse until the report FIFO's ``fe_clk`` end
  has been emptied (section 6.2).

A retune flag on a header that carrier recovery takes (accepted, or dropped
for ``BUSY_DROP``) while the slot has no outstanding report sets
``STATUS.RETUNE_UNEXPECTED`` and is otherwise ignored. A refused header sets
only ``STATUS.SLOT_RANGE`` or ``STATUS.SLOT_DISABLED``, whatever its flag.
Enabling a slot again (its ``SLOT_EN`` bit from 0 to 1) marks it fresh but
does not cancel its report, so the slot sends no new report until its next
flagged header or a reset. A flagged header lost to a sample FIFO overrun
never reaches carrier recovery, so the mark stays until the slot's next
flagged header or a reset. While at least one sample word follows every
accepted header, an overrun needs ``clk_core`` slower than section 6.1 allows
(a period above 14.9 ns). A long run of accepted headers with no sample words
between them can overrun the FIFO at 90 MHz, because carrier recovery takes
4 ``clk_core`` cycles for each.

2.4 Soft-bit job
----------------

A job on ``sb_data`` is 463 bytes, one per ``sb_clk`` cycle with ``sb_valid``
high, in consecutive cycles: the slot (bit 7 zero), the slot's symbol count
(modulo 256, 0 for the first symbol after the slot became fresh), and 461 soft
bits. ``sb_last`` is high with the last byte. Data changes after the rising
edge of ``sb_clk`` and is sampled by the board on the next rising edge.
``sb_clk`` runs continuously at 45 MHz in functional mode. Only ``rst_n``
stops it, and a core soft reset leaves it running. Jobs leave in the
order in which their blocks were committed. The number of ``sb_clk`` cycles
between two jobs is free, because ``sb_last`` ends each job.

A soft bit is a signed byte. A positive value means that the bit is more
likely 0. Section 3.8 gives the order of bits in a job.

3 Signal processing
===================

All arithmetic is in two's complement integers. ``a >> n`` is an arithmetic
shift (floor), ``rnd(a, n)`` is ``(a + 2^(n-1)) >> n``, ``sat(a, w)`` clamps to
the w-bit signed range, and ``msb(a)`` is the index of the highest set bit of
a non-negative ``a`` (0 for 0). The reference model in ``model/`` follows this
section bit for bit.

3.1 Carrier map
---------------

Subcarrier ``k`` is FFT bin ``k mod 256``. The map below gives each symbol
``i`` of a job, in output order. A complementary pair carries one symbol ``d``
as ``X(k) = d`` and ``X(-k) = -conj(d)``, in quadrature to the analog host.

======== ================================ ========== =========== =========
Symbols  Subcarriers                      Kind       Modulation  Soft bits
======== ================================ ========== =========== =========
0        +1 with -1                       reference  BPSK        1
1-25     +2..+26 with -2..-26             tertiary   QPSK        50
26-50    +28..+52 with -28..-52           secondary  16-QAM      100
51-60    -56, -55, -54, -53, -27,         ID         BPSK        10
         +27, +53, +54, +55, +56
61-110   -81..-57, then +57..+81          primary    64-QAM      300
======== ================================ ========== =========== =========

The 111 symbols cover the 162 active subcarriers (+-1 to +-81). A job has 461
soft bits.

3.2 Carrier recovery
--------------------

Each slot's loop state is a phase ``theta`` (16 bits, a full turn is 2^16), a
frequency ``f`` (signed 18 bits, units of 2^-20 turn per sample) and an
amplitude estimate ``A`` (unsigned 13 bits, units of 8 LSB of ``y``). A fresh
slot starts with ``theta = 0``, ``f = 0`` and ``A = 2048``. Within a block the
loop keeps a 20-bit phase ``p = theta * 16`` (fraction cleared at the block
start) and stores ``p >> 4`` at the end.

For each sample ``n = 0..269`` with input ``(xi, xq)``:

1. ``idx = (p >> 10) mod 1024``, ``c = C(idx)``, ``s = S(idx)`` with
   ``C(m) = round(32767 cos(2 pi m / 1024))`` and
   ``S(m) = round(32767 sin(2 pi m / 1024))`` (round half away from zero).
2. ``yi = rnd(xi*c + xq*s, 15)``, ``yq = rnd(xq*c - xi*s, 15)`` (18 bits).
3. ``sh = 10 - msb(A)`` (-2 to 10). ``ni = yi << sh`` or ``yi >> -sh``, and
   likewise ``nq``. ``ui = sat(ni, 16)``, ``uq = sat(nq, 16)``.
4. ``e = sat(uq >> 4, 12)``.
5. ``f' = sat(f + rnd(e, 6), 18)``, ``p' = (p + f' + 4*e) mod 2^20``,
   ``A' = clamp(A + rnd((yi >> 3) - A, 6), 0, 8191)``.

The loop closes in four ``clk_core`` cycles (table, multiply, normalize and
error, update), so one sample's error steers the next sample's rotation.
Samples 0 to 13 are the guard interval. For samples 14 to 269, ``(ui, uq)`` is
the derotated sample ``m = n - 14``, written to the FFT input buffer at
address ``digitrev4(m)`` (the base-4 digits of the 8-bit index reversed), with
I in bits 31:16 and Q in bits 15:0.

A block with the retune flag and an outstanding report first sets
``f = sat(f - 4*r, 18)``.

3.3 Lock and report
-------------------

``E`` is the sum of ``|e|`` over samples 14 to 269. The block is locked when
``E < 24576`` (a mean phase error below about 0.19 rad). At the end of a locked
block the report value is ``r = f >> 2``.

3.4 FFT
-------

The FFT is a 256-point radix-4 decimation in time, in place, on 24-bit I and
Q. ``a[j] = x[j]`` is read in address order from the input buffer (so
``a[j]`` holds sample ``digitrev4(j)``). For stage ``s = 0..3`` with
``L = 4^s``, each butterfly takes ``j = 0..L-1`` within a group of ``4L``
entries starting at ``g``, indices ``i_m = g + j + m L`` for ``m = 0..3``:

* ``b_0 = a[i_0]``.
* For ``s = 0``, ``b_m = a[i_m]``. For ``s >= 1``, ``b_m = rnd(a[i_m] * W(e_m), 15)``
  per component, with ``e_m = m j 4^(3-s)``, ``W(e) = (wr, wi)``,
  ``wr = round(32767 cos(2 pi e / 256))``, ``wi = -round(32767 sin(2 pi e / 256))``,
  the exact products ``pr = ar wr - ai wi`` and ``pi = ar wi + ai wr``.
  Every butterfly of stages 2 to 4 multiplies three inputs, also for ``j = 0``.
* ``y_0 = b_0 + b_1 + b_2 + b_3``, ``y_1 = b_0 - j b_1 - b_2 + j b_3``,
  ``y_2 = b_0 - b_1 + b_2 - b_3``, ``y_3 = b_0 + j b_1 - b_2 - j b_3``.
* Stage 0 stores ``y_q >> 1`` per component, the other stages ``y_q``, at ``a[i_q]``.

After stage 3, ``a[k]`` is bin ``k``. No value leaves 24 bits: a sample's
magnitude is at most 32,768 sqrt(2), halved growth gives at most 2^7 times
that, 5.93 M, against 8.39 M. With three multipliers the products are formed
as ``k1 = wr (ar + ai)``, ``k2 = ar (wi - wr)``, ``k3 = ai (wr + wi)``,
``pr = k1 - k3``, ``pi = k1 + k2``, which are exact, so the numbers do not
change with ``FFT_MULTS``.

Working-set storage: entry ``k`` of frame ``F`` is in bank
``(k0 + k1 + k2 + k3) mod 4`` (``k_d`` the base-4 digits of ``k``) at word
``64 F + (k >> 2)``, I in bits 47:24 and Q in bits 23:0. The four entries of a
butterfly always lie in four banks.

3.5 Combiner
------------

For each symbol the combiner forms ``D`` from the frame's bins and scales it:

* Complementary pairs (symbols 0 to 50), bin ``k > 0``:
  ``Dr = X_r(k) - X_r(-k)``, ``Di = X_i(k) + X_i(-k)``, then
  ``v = sat(rnd(D, 2), 16)`` per component (half the difference, scaled by 2).
* Single carriers (symbols 51 to 110): ``v = sat(rnd(X(k), 1), 16)``.

The analog host is conjugate symmetric and cancels in a pair.

3.6 Equalizer
-------------

Each slot has 111 entries, one per symbol, two to a word (entry ``2w`` in
bits 31:0 of word ``w``, entry ``2w+1`` in bits 63:32). An entry holds the
coefficient ``g = (gr, gi)`` (signed 12 bits each, 1.0 = 1024) in bits 11:0
and 23:12, and the noise weight ``nw`` (unsigned 8 bits) in bits 31:24. Slot
``s`` lives in bank ``s mod 5`` from word ``81 (s div 5)``: words 0 to 55 hold
the entries, word 56 holds the symbol count in bits 7:0, and words 57 to 80
are reserved. A fresh job ignores what it reads and uses ``g = (1024, 0)``,
``nw = 32`` and symbol count 0.

For each symbol ``v`` with entry ``(g, nw)``:

1. ``zr = sat(rnd(gr vr - gi vi, 10), 16)``, ``zi = sat(rnd(gr vi + gi vr, 10), 16)``.
2. The decision ``d`` slices each component to the nearest level of the
   symbol's alphabet: ``+-L, +-3L, +-5L, +-7L`` with ``L = 1024`` for 64-QAM,
   ``+-L, +-3L`` with ``L = 2048`` for 16-QAM, ``+-4096`` for QPSK, and
   ``+-4096`` in I with 0 in Q for BPSK. Per component,
   ``d = L (2 floor(z / 2L) + 1)`` clamped to the outer levels.
3. ``er = dr - zr``, ``ei = di - zi``.
4. ``gr' = sat(gr + rnd(er vr + ei vi, 20), 12)``,
   ``gi' = sat(gi + rnd(ei vr - er vi, 20), 12)``.
5. ``m = min(255, (|er| + |ei|) >> 5)``, ``nw' = nw + ((m - nw + 4) >> 3)``.

The demapper gets ``z`` and the old ``nw``. The entry is written back with
``g'`` and ``nw'`` (``g`` and ``nw`` on an unlocked job, see below), and word
56 with the symbol count plus one.

The update is applied only when the job's block was locked (section 3.3).
An unlocked job writes every entry back as it was read (the fresh values for
a fresh job), while ``z``, the soft bits and the symbol count are formed as
usual. While the loop pulls in, the analog host does not cancel in the
lowest pairs, so ``v`` of symbols 0 to 2 can reach the 16-bit limit, and one
update would then move ``g`` by about 900. The decision-directed update
would hold such a coefficient at a rotation of 90 or 180 degrees, which it
cannot leave. The table below gives the hard-decision bit errors per block
of the ``levels`` bench case's weak station (seed 301, level shift 4, noise
at -70 dBc) enabled fresh on its own, from a model run of 22 blocks per
offset. Its loop is locked from block 2.

=========== ========== ========== ========================== ==========================
Offset      Block 0    Block 1    Blocks 2 to 21, lock rule  Blocks 2 to 21, every job
=========== ========== ========== ========================== ==========================
+50 Hz      169        42         0                          1 each (symbol 1)
-50 Hz      163        28         0                          2 each (symbol 1)
=========== ========== ========== ========================== ==========================

Over seeds 295 to 310, the lock rule leaves no error from block 3 on in any
of the 32 runs, and at most 2 in block 2. Updating on every job left 1 to 4
errors on symbols 0 to 2 in every block from 2 to 21 in 25 of the runs.

3.7 Demapper
------------

Per component ``u`` (``zr`` then ``zi``) the metrics are:

* 64-QAM: ``u``, ``4L - |u|``, ``2L - ||u| - 4L|`` with ``L = 1024``.
* 16-QAM: ``u``, ``2L - |u|`` with ``L = 2048``.
* QPSK: ``u``.
* BPSK: ``zr`` only.

Each metric ``t`` gives the soft bit ``sat(t >> (5 + q), 8)`` with
``q = min(msb(nw), 4)``. A 64-QAM symbol gives its bits in the order I
metrics then Q metrics (six bytes), 16-QAM four bytes, QPSK two and BPSK one.

3.8 Soft-bit order
------------------

A job's soft bits are the demapper's bytes for symbols 0 to 110 in turn.

4 Internal interfaces
=====================

4.1 Job descriptor
------------------

A job descriptor travels with every job from carrier recovery to the
soft-bit output. It holds ``slot`` (7 bits), ``fresh`` (1 bit) and
``locked`` (1 bit, the block's lock decision of section 3.3). The equalizer
adds the symbol count (8 bits).

4.2 Unit ports
--------------

All streams below are in the ``clk_core`` domain, active-high, with no
back-pressure unless a ready is listed. Unit boundaries are:

* ``iboc_fe_rx`` to ``iboc_cr``: ``smp_valid``, ``smp_start`` (the word is a
  header), ``smp_data[15:0]``, and ``smp_ready`` from carrier recovery. The
  front-end receive pops a word when valid and ready are both high.
* ``iboc_cr`` to ``iboc_fft``: input buffer write port ``in_we``,
  ``in_buf``, ``in_addr[7:0]``, ``in_wdata[31:0]``; ``in_free[1:0]`` from the
  FFT; ``in_commit`` (one cycle) with ``in_commit_buf``,
  ``in_commit_slot[6:0]``, ``in_commit_fresh`` and ``in_commit_locked``. A
  buffer is owned by carrier recovery from the header until commit or
  discard, and by the FFT from commit until its stage 1 has read it.
* ``iboc_fft`` to ``iboc_comb``: ``frame_ready`` with ``frame_id[1:0]``,
  ``frame_slot[6:0]``, ``frame_fresh``, ``frame_locked``; ``frame_take`` (one
  cycle) from the combiner; read port ``rd_req``, ``rd_frame[1:0]``,
  ``rd_bin[7:0]``, ``rd_grant`` and, three cycles after a granted request,
  ``rd_valid`` with ``rd_data[47:0]``; ``frame_release`` (one cycle) returns
  the frame. The FFT grants a read only in a cycle in which it does not use
  the bank.
* ``iboc_comb`` to ``iboc_eq``: ``sym_start`` (one cycle, with ``sym_slot``,
  ``sym_fresh`` and ``sym_locked``), then 111 pulses of ``sym_valid`` with
  ``sym_index[6:0]``, ``sym_re[15:0]``, ``sym_im[15:0]``. The combiner starts
  a job only while ``sb_space`` from the soft-bit output is high.
* ``iboc_eq`` to ``iboc_demap``: ``eqo_start`` with ``eqo_slot``,
  ``eqo_count[7:0]``; ``eqo_valid`` with ``eqo_index[6:0]``, ``eqo_re``,
  ``eqo_im``, ``eqo_nw[7:0]``.
* ``iboc_demap`` to ``iboc_sb_tx``: ``sbw_start`` with ``sbw_slot`` and
  ``sbw_count``; ``sbw_valid`` with ``sbw_byte[7:0]``; ``sbw_end`` with the
  461st soft bit. ``sb_space`` is high while the soft-bit buffer has a free
  half (two jobs of 116 words each).
* ``iboc_cr`` to ``iboc_ofs_tx``: ``rep_valid`` with ``rep_slot[6:0]`` and
  ``rep_value[15:0]``.

5 Memories
==========

Every SRAM's read data is registered next to its pins, because the
2048-word read takes 9.05 ns of the 11.11 ns period at the slow corner.
``A_DLY`` is tied high and the BIST ports are tied off. While ``test_mode`` is
high every SRAM is held idle (``A_MEN``, ``A_WEN`` and ``A_REN`` low).

================ ==================================== ===== =================================================
Instance         Macro                                Count Contents
================ ==================================== ===== =================================================
``u_eq_bank``    ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` 5     equalizer entries and symbol count (section 3.6)
``u_cr_state``   ``RM_IHPSG13_1P_256x64_c2_bm_bist``  1     loop state, word = slot
``u_fft_in``     ``RM_IHPSG13_1P_256x32_c2_bm_bist``  2     derotated symbol, ping-pong
``u_fft_ws``     ``RM_IHPSG13_1P_256x48_c2_bm_bist``  4     FFT working set, four frames
``u_sb_buf``     ``RM_IHPSG13_1P_256x32_c2_bm_bist``  1     soft bits, four a word, two jobs
================ ==================================== ===== =================================================

A loop-state word holds ``theta`` in bits 15:0, ``f`` in bits 33:16, ``A`` in
bits 46:34 and the outstanding report value ``r`` in bits 62:47. The
outstanding marks (120 bits) and the fresh marks (120 bits) are registers.

A slot's state is valid only after its first committed block. The fresh mark
of a slot is set by ``rst_n``, by a core soft reset, and when the slot is
enabled (its ``SLOT_EN`` bit goes from 0 to 1). Carrier recovery copies the
mark into the job descriptor at the block's header and clears it when it
commits the block's loop state, unless the slot was enabled again after that
header. The equalizer uses only the descriptor's copy. A fresh job starts the
loop and the equalizer from the values of sections 3.2 and 3.6, so no memory
sweep follows a reset.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

================ ============================================ ========== ================
Clock            Source                                       Period     Modes
================ ============================================ ========== ================
``clk_core``     pad ``clk_core``                             11.111 ns  func
``fe_clk``       pad ``fe_clk``, asynchronous                 40 ns      func
``spi_sck``      pad ``spi_sck``, asynchronous                100 ns     func
``sb_clk``       ``clk_core`` divided by 2, port ``sb_clk``   22.222 ns  func
``test_clk``     pad ``test_clk``                             12.5 ns    shift, capture
``tck_g0..3``    clock gates on ``test_clk``                  50 ns      shift, capture
================ ============================================ ========== ================

A 2-bit counter on ``test_clk`` and one clock gate per group make the four
group clocks. Group ``g`` pulses when the count is ``g``, in shift and in
capture alike, so the group edges are 12.5 ns apart and no edge clocks more
than a quarter of the flops. The capture response follows the group order.
One clock mux per group on ``clk_core``, and one each on ``fe_clk`` and
``spi_sck``, selects the group clock while ``test_mode`` is high. The
``fe_clk`` and ``spi_sck`` domains take group 0, the north band. The groups
are four horizontal bands of the core, set after global placement with a
quarter of the flops each; every ``clk_core`` register and every SRAM takes
the group of the band that holds it. The counter and its clock gates are
the only flops outside the scan chains.

``clk_core`` can run slower than 90 MHz only while every unit still keeps
up with blocks sent back to back (section 1.2). The FFT binds first at
``FFT_MULTS`` = 2: its 1,452 cycles per job must fit in the 21.64 us of one
block, which bounds the period at 14.9 ns. The carrier-recovery loop takes
one sample every four cycles and bounds it at 20 ns, which binds at
``FFT_MULTS`` = 4. At a longer period words are lost and blocks cut short
(``STATUS.FIFO_OVERRUN`` and ``SHORT_BLOCK``). At RTL every bench run passes
at 14.5 ns, four runs with traffic fail at 16 ns, and every run with traffic
fails at 40 ns.

``sb_clk`` leaves from a register of its own beside the soft-bit output
registers. The soft bits change on the ``clk_core`` edge at which ``sb_clk``
rises, and each functional soft-bit path carries four delay cells, so that
the data trail ``sb_clk`` at the pins by the board's hold time.

6.2 Resets
----------

================ ================================================ =================== ==========================
Reset            Clears                                           Minimum length      Release
================ ================================================ =================== ==========================
``rst_n``        everything, registers included                   200 ns low          two-stage synchronizer per
                                                                                      domain, SPI frame logic by
                                                                                      ``spi_csn``
Core soft reset  ``clk_core`` logic except the register file and  16 ``clk_core``     two-stage synchronizer in
                 SPI handshake, both ends of the sample FIFO,     cycles (counted)    ``clk_core`` after the pulse
                 the offset path, outstanding report marks
Front-end soft   ``fe_clk`` logic, both ends of the sample FIFO,  16 ``clk_core``     two-stage synchronizer in
reset            the offset path, outstanding report marks        cycles (counted)    ``fe_clk``
SPI frame        SPI transaction logic                            ``spi_csn`` high    falling ``spi_csn``
================ ================================================ =================== ==========================

``rst_n`` asserts asynchronously in every domain. The SPI transaction logic is
held in reset while ``rst_n`` is low or ``spi_csn`` is high, because
``spi_sck`` runs only inside a frame. A soft reset is started by writing 1 to
its bit in ``CONTROL``. The pulse is counted in ``clk_core`` and lasts 16
cycles; the bit reads 1 until the pulse ends. Each soft reset clears both
ends of the sample FIFO asynchronously, its storage included. No soft reset
clears an output pin register asynchronously. A core soft reset clears the
``sb_*`` pin registers at the next rising edge of ``sb_clk``, so a byte on
the pins is never shortened.

The offset path takes the soft resets only at ``fe_clk`` edges. Both pulses
are joined in the register ``u_rst.soft_clear_n`` and reach ``fe_clk``
through the synchronizer ``u_rst.u_sync_fe_soft`` as the level
``fe_soft_n``. While it is low, the report FIFO's read end is emptied to the
synchronized write pointer, and the nibble counter and the ``ofs_*`` pin
registers are cleared, all at rising ``fe_clk`` edges, so that no register
ahead of the pins changes between edges. The FIFO's ``clk_core`` end is not
reset by the pulses. From the pulse on it drops reports, and the report
marks stay clear, until ``fe_soft_n``, synchronized back into ``clk_core``
by ``u_rst.u_sync_soft_back``, has read low and then high, so no report is
marked outstanding and then emptied. ``fe_clk`` must run while a pulse runs,
as the front end's own reset also needs it. A pulse during which ``fe_clk``
stops throughout leaves reports dropped until the next soft reset or
``rst_n``. The interface description gives the edges in section 4. After any reset the front-end receive drops words until the next
header, and carrier recovery discards an unfinished block and ignores words
until a header, so the two sides of the sample FIFO never disagree about
framing.

No port accepts a transfer while the logic behind it is in reset. The SPI
frame logic leaves reset with ``rst_n`` and ``spi_csn``, but the register
file and the ``clk_core`` end of the SPI handshake leave it only at the 2nd
rising ``clk_core`` edge after ``rst_n`` rises. The SPI port therefore
refuses every frame that starts before the port is ready. A refused write
changes no register, and a refused read returns 0 in all 32 bits. Nothing
is held for a later frame.

The port becomes ready once ``spi_csn``, synchronized into ``clk_core`` by
``u_spi.u_sync_csn``, reads high after the register file has left reset.
This is needed because ``rst_n`` can rise while ``spi_csn`` is low, when
``rst_n`` has cut a frame or a frame has started while ``rst_n`` was low.
The frame logic is then released in mid-frame and would take the rest of
that frame as a new frame, shifted by the bits already sent. Readiness
waits until the host has ended that frame, so the rest of a frame cut by
``rst_n`` is always refused, and the host need not hold ``spi_csn`` high
while ``rst_n`` is low.

The port decides at the events below. ``clk_core`` edges are counted from
the rise of ``rst_n`` and assume ``spi_csn`` high at edge 3. ``spi_sck``
edges are counted from the start of the frame.

========================================================= ====================================
Event                                                     Edge
========================================================= ====================================
Register file and ``clk_core`` handshake leave reset      rising ``clk_core`` edge 2
``spi_csn`` sampled by the stages of ``u_spi.u_sync_csn``  rising ``clk_core`` edges 3 and 4
Readiness flop ``u_spi.spi_ready`` set                    rising ``clk_core`` edge 5
Readiness sampled by ``u_spi.u_sync_ready``               rising ``spi_sck`` edge 1
Frame served or refused (``u_spi.frame_ready`` loaded)    rising ``spi_sck`` edge 3
========================================================= ====================================

``u_spi.spi_ready`` is set 2 ``clk_core`` cycles after the first rising
edge, from edge 3 on, at which ``spi_csn`` is high, and it stays set until
the next ``rst_n``. If ``spi_csn`` is low at edge 3, readiness therefore
follows its rise. The decision holds to the end of the frame. A refused
frame raises no read or write request, loads no address or data, and
leaves the read shift register at 0, so ``spi_miso`` stays low. For this
rule a frame starts at its first rising ``spi_sck`` edge, not at the fall
of ``spi_csn``. A frame whose ``spi_csn`` falls after edge 3 but before the
readiness flop is set is therefore served if its first rising edge comes
after readiness. A frame whose ``spi_csn`` falls before edge 3 is refused,
because readiness then waits for ``spi_csn`` to rise again. A frame whose
first rising edge falls within the resolution window of
``u_spi.u_sync_ready`` may go either way, but it is served or refused as a
whole. The host tells a refused frame from a served one by ``ID`` (address
0x00), which reads 0 when refused and 0x1B0C when served.

At the pins, readiness is bounded from the RTL and the functional
constraints. The constraints bound ``rst_n`` into ``u_rst.u_sync_regs``,
recovery included, and ``u_spi.spi_ready`` into the first stage of
``u_spi.u_sync_ready``, setup included, to one ``clk_core`` period each.
The first puts edge 1 within 2 periods of the rise of ``rst_n``, edge 5
follows 4 periods after edge 1, and the second adds one period. The
``clk_core`` insertion delay cancels to within its skew, and the ``spi_sck``
insertion delay only adds margin. A frame is therefore served if
``spi_csn`` stays high from the rise of ``rst_n`` at the pins until it falls
for the frame, 7 ``clk_core`` periods (77.8 ns at 90 MHz) or more later. This bound
rests on the RTL and the constraints. The timing of run 29 meets those
constraints on release 1.2's core; no report measures the bound itself.

After readiness, ``clk_core`` must run while frames are sent, because the
``clk_core`` end of the handshake takes each request within 8 ``clk_core``
cycles and the ``spi_sck`` end holds only one. With ``clk_core`` stopped
after readiness a write is held in ``spi_sck``, and a later frame replaces
its address. That is outside the specified use, and no
test covers it. Before readiness every frame is refused, with ``clk_core``
running or stopped.

The core and front-end soft resets do not reset the register file or the
SPI handshake, so frames are served while their pulses run. If ``rst_n``
falls in mid-frame, it clears at once the frame logic, the ``spi_sck`` end
of the handshake, ``u_spi.u_sync_ready``, and through the register file's
reset ``u_spi.u_sync_csn`` and ``u_spi.spi_ready``. The rest of that frame,
after ``rst_n`` rises, is refused whole, because readiness waits for
``spi_csn`` to go high. No write lands unless its 32nd rising edge came
before ``rst_n`` fell and the register file took it. In test mode the reset
synchronizers are bypassed and ``rst_n`` drives the resets directly. The
two readiness synchronizers are not bypassed.

6.3 Modes
---------

======== ========== ========= =====================================================
Mode     test_mode  scan_en   Clocks
======== ========== ========= =====================================================
func     0          0         ``clk_core``, ``fe_clk``, ``spi_sck``, ``sb_clk``
shift    1          1         ``test_clk`` and ``tck_g0..3``, chains shift
capture  1          0         ``test_clk`` and ``tck_g0..3``, one capture per group
======== ========== ========= =====================================================

There are eight scan chains, two per group. Chain ``c`` shifts in on
``fe_data[c]`` and out on ``sb_data[c]`` while ``test_mode`` is high.

The tester releases ``rst_n`` before it raises ``test_mode`` and holds it
high through shift and capture. It drives every input but ``scan_en``
within 20% of the ``test_clk`` period after each rising edge, and changes
``scan_en`` 3.25 to 5.75 ns after one, once the group clocked at that edge
has taken the old value (integration notes, section 5.2). A group's registers change once
in four ``test_clk`` periods, so the tester strobes each output 20% before
the end of the ``test_clk`` period that follows the group pulse which
changed it. The SPI output register changes on the falling edge of group 0's
pulse and is strobed at the same time. While ``test_mode`` is high the
tester holds ``clk_core``, ``fe_clk`` and ``spi_sck`` low; the clock muxes
then pass ``test_clk`` alone.

The chip is timed with one view of ``iboc_core`` per corner. It joins the
timing models of the three modes, each written from that mode's own
constraints, and every arc carries the condition of its mode on
``test_mode`` and ``scan_en`` (``!test_mode``, ``test_mode & scan_en``,
``test_mode & !scan_en``), so that the chip's case analysis keeps the arcs of
the mode it times.

Three timing exceptions of the sign-off modes lie within one clock family,
and each rests on a check of the project:

=============================================== ===============================================
Exception                                       Held by
=============================================== ===============================================
Soft-bit outputs: setup over two ``clk_core``   the chip bench: the soft-bit pins move only in
cycles, hold on the launching edge (func)       the time step of a rising ``sb_clk`` edge
Group clocks to every output: setup over two    the scan shift bench on the final netlist
``test_clk`` periods, hold on the launching     (``make scan-sim``): every output port, once
edge (shift, capture)                           changed, holds for two periods at least, in
                                                shift mode and around one capture window
No hold check to the scan data pins (func,      the chain trace of ``make scan-sim``: every
capture)                                        scan flop's SCE follows ``scan_en`` through
                                                buffers and an even number of inverters, or a
                                                tie-low cell, so SCD is ignored while
                                                ``scan_en`` is low
=============================================== ===============================================

6.4 Clock-domain crossings
--------------------------

Every signal that passes between clocks takes one of the crossings below.
Each synchronizer is an ``iboc_sync`` of two stages.

============================ ======================== ====================================================
Signal                       Clocks                   Crossing
============================ ======================== ====================================================
Sample FIFO pointers         ``fe_clk`` and           Gray code through ``u_fe_rx.u_fifo.u_sync_wr_gray``
                             ``clk_core``, both ways  and ``u_sync_rd_gray``, a word is read only once the
                                                      synchronized write pointer shows it
Offset report FIFO pointers  ``clk_core`` and         the same, in ``u_ofs_tx.u_fifo``
                             ``fe_clk``, both ways
FIFO overrun flag            ``fe_clk`` to            toggle ``u_fe_rx.fe_overrun_toggle`` through
                             ``clk_core``             ``u_fe_rx.u_sync_overrun``
SPI read and write requests  ``spi_sck`` to           toggles ``u_spi.read_toggle`` and
                             ``clk_core``             ``u_spi.write_toggle`` through ``u_spi.u_sync_read``
                                                      and ``u_spi.u_sync_write``, address and data held in
                                                      ``u_spi.hold_addr`` and ``u_spi.hold_data`` until
                                                      the next served frame
SPI read acknowledge         ``clk_core`` to          toggle ``u_spi.read_ack`` through
                             ``spi_sck``              ``u_spi.u_sync_read_ack``, read data held in
                                                      ``u_spi.core_rdata`` until the acknowledge lets the
                                                      shift register load it
SPI readiness                ``clk_core`` to          level ``u_spi.spi_ready`` through
                             ``spi_sck``              ``u_spi.u_sync_ready``, taken once per frame at
                                                      rising ``spi_sck`` edge 3 (section 6.2)
SPI frame select             ``spi_csn`` pin to       asynchronous input through ``u_spi.u_sync_csn``,
                             ``clk_core``             read as a level by ``u_spi.spi_ready`` once the
                                                      register file has left reset (section 6.2)
Soft-reset pulses            ``clk_core`` to          ``u_regs.core_reset_q`` and ``u_regs.fe_reset_q``
                             ``fe_clk``               into the asynchronous clears of the reset
                                                      synchronizers in ``iboc_rst``, and, joined in the
                                                      register ``u_rst.soft_clear_n``, as a level
                                                      through ``u_rst.u_sync_fe_soft`` into the
                                                      synchronous clear of the offset path
Synchronized soft clear      ``fe_clk`` to            level ``u_rst.fe_soft_n`` through
                             ``clk_core``             ``u_rst.u_sync_soft_back``, which lets the report
                                                      FIFO take reports again (section 6.2)
``rst_n``                    pin to every domain      one reset synchronizer per domain, taken directly by
                                                      the ``spi_sck`` logic of the SPI port
============================ ======================== ====================================================

The stages of every synchronizer are scan flops. The stitching places each
first stage directly ahead of its second stage (``stage1`` then
``stage2``), so no scan chain ends on a first stage. The two readiness
synchronizers, ``u_spi.u_sync_csn`` and ``u_spi.u_sync_ready``, follow the
same rule.

7 Floorplan and sizes
=====================

7.1 Outline
-----------

The core is square and sized for 53% utilization, counting the cells and
macros of ``iboc_core``. The flow derives it from the synthesized netlist as
``side = sqrt((macros + 1.15 cells) / 0.53)``, with each flop counted at the
area of its scan twin, ABC buffers left out, and 15% for the clock tree and
repair. The figures below are from the first synthesis at each end of
``FFT_MULTS`` (runs 2 and 3 of the run table).

====================== ============= =============
Figure                 FFT_MULTS = 4 FFT_MULTS = 2
====================== ============= =============
Macros                 2.983 mm2     2.983 mm2
Cells (scan flops)     0.814 mm2     0.746 mm2
Core side              2,720 um      2,692 um
====================== ============= =============

The pad ring adds about 360 um per side, so the die is about 3.41 mm square
at ``FFT_MULTS`` = 2.

The planned size of ``iboc_core`` is about 48,000 cells at ``FFT_MULTS`` = 2.
It is the count of the first synthesis with every unit and memory at full
size (run 3: 47,842 cells with ABC buffers left out, 5,423 of them scan
flops). The requirements' figure of about 30,000 cells was an estimate made
before the units were written, and no unit is cut or padded to meet either
figure. The routed core adds the clock tree, repair and hold buffers, tie
cells and antenna diodes, which took run 11 to 65,385 placed cells.

The outline follows the synthesized area. In run 29 the block measures
2,713.0 x 2,717.8 um. The chip's core area holds the block, its gap and the
supply ring, and measures 2,747.5 x 2,744.3 um. ``make check-utilization``
gives the block's cells and macros as a share of it (52.31% in run 29).
Each side of the die adds 390 um to the block (seal ring and bond pad
140 um, pad 180 um, rings and gaps 70 um), and the die is 3,498 um square.

A change to the RTL needs a reason from a report, a review or a failing
test.

7.2 Regions
-----------

The five 2048-word banks block Metal1 to Metal4. Banks 0 to 2 form the south
row in MX (pins up), flush with the core edge, and banks 3 and 4 the
north-east row in R0 (pins down). In the middle band west, the two FFT input
buffers stand one channel above the band's foot in MX (pins up), flush with
the west edge, so that the wires of bank 0's pin channel can leave over
them. The loop-state memory stands above them in R0 (pins down). The 120 um
channel between them holds carrier recovery, which reads the loop state and
writes the input buffers. Front-end receive, the offset return,
SPI, the registers and test control fill the north-west, between the loop
state and the north edge, beside their pins. The four working-set banks face
each other in two pairs in the centre, and the soft-bit buffer sits in the
middle band east beside the combiner, equalizer, demapper and soft-bit
output.

Each SRAM's read and write registers are placed in a channel of at least
60 um along its pin edge, together with their tie cells, with soft
blockages at the channel mouths and hard blockages on slivers of rows.
``clk_core`` enters through the gap west of bank 1, because bank 1 covers
the middle of the south edge. Placement aims at a local density of 0.45.
The cells fill about a fifth of the free area, so this keeps each unit
together and leaves room for its routes.

7.3 Pins and pads
-----------------

Every signal pin of ``iboc_core`` on the west, north and east edges stands
at the pad pitch of 82 um (an 80 um pad and a 2 um I/O filler), and the chip
centres each signal pad on its pin, so every route between a pad and its
pin is straight and as short as the ring allows. The table gives each run
of pins.

=========== ================================================ ============= ==================
Edge        Pins, in order                                   Pitch         First pin
=========== ================================================ ============= ==================
west        ``fe_clk``, ``fe_valid``, ``fe_sob``,            82 um         41 um below the
            ``fe_data[0]`` to ``fe_data[15]``, north to                    core's north edge
            south
north       ``ofs_data[0]`` to ``ofs_data[3]``,              82 um         20 um east of the
            ``ofs_valid``, ``spi_sck``, ``spi_csn``,                       core's west edge
            ``spi_mosi``, ``spi_miso``, ``spi_irq``,
            ``rst_n``, ``test_mode``, ``scan_en``,
            ``test_clk``, west to east
east        ``sb_valid``, ``sb_data[0]`` to ``sb_data[3]``,  82 um         centred on the
            ``sb_clk``, ``sb_data[4]`` to ``sb_data[7]``,                  core's east edge
            ``sb_last``, north to south
south       ``clk_core``                                     (one)         west gap of the
                                                                           south row
=========== ================================================ ============= ==================

The west run reaches 1,476 um down from its first pin, so it passes the
north-west region and ends above the loop-state memory. No pin may stand
beside an SRAM on its edge, and the pin script stops on one. The north run
ends west of bank 3. ``clk_core`` enters through the gap west of bank 1, and
the chip places its pad facing it.

7.4 Power grid
--------------

``iboc_core`` has Metal1 followpins, Metal5 straps over the SRAMs (crossing
their Metal4 supply pins), and TopMetal1 straps run to its north and south
edges, which are its supply pins. The 2% static drop at 1.25 times power is
shared as 1.6% for ``iboc_chip`` and 0.4% for ``iboc_core``, which are 1.28%
and 0.32% at the sign-off's 1.0 times power.

7.5 Fill
--------

``iboc_core`` carries its own fill, because the chip adds none inside the
block and the block's sign-off runs the kit's density rules.
``flow/scripts/core_fill.py`` reads the flow's merged GDS and writes
``6_final_fill.gds``, which sign-off, the views and the chip read. Every
new fill shape is a rectangle on the kit's filler datatype 22 in the top
cell. The shapes are laid in tiles, with a grid of their own in each free
polygon, in two passes, the second filling what the first left.

Metal fill keeps 0.6 um from every other shape of its layer (the rule is
0.42 um; 0.45 um on Metal2) and 1.0 um from the block's edge, and stays off
the SRAMs on Metal1 to Metal4, which their obstructions cover. Metal2 is
packed tighter than the other layers because the chip's global Metal2
minimum (M2.j, 35%) rests mostly on the block: run 21's chip read 31.3%
with the block at 36.6%. The flow's own fill of
every layer is kept, because sign-off compares the GDS with the database,
and the new fill is laid in the gaps it leaves. Neighbouring free polygons
have grids of their own, so one box of every pair that comes closer than
the pass's spacing is dropped. The script then checks each metal's whole
filler layer, the flow's fill included, for the kit's 0.42 um filler space
(M1Fil.b to M5Fil.b) and fails on any error. Activ fill lies only where no
cell or SRAM stands, 1.1 um or more from their outlines, so it fills the
halos and the core's margin. GatPoly is at 25% without fill and gets
none, so that the free area goes to Activ. The tiles of each layer are these.

=============== ============================================ ==========================
Layer           First pass                                   Second pass
=============== ============================================ ==========================
Metal1          3.0 x 2.0 um, 0.8 um apart, between the      1.2 x 1.2 um, 0.6 um apart
                rails of the rows' fill cells
Metal2          4.5 x 5.0 um, 0.45 um apart                  2.0 x 4.0 um, then 1.0 x 2.0
                                                             um, then 1.0 um squares, all
                                                             0.45 um apart
Metal4          2.0 x 5.0 um (along the tracks), 1.2 um      1.0 x 2.0 um, 0.6 um apart
                apart
Metal3, Metal5  5.0 x 2.0 um (along the tracks), 1.2 um      2.0 x 1.0 um, 0.6 um apart
                apart
Activ           5.0 um squares, 1.2 um apart                 2.0 um squares, 0.6 um
                                                             apart
TopMetal2       10 um squares, 3 um apart, outside the       5 um squares, 3 um apart
                chip's strap lanes
=============== ============================================ ==========================

TopMetal2 belongs to the chip, whose supply straps cross the block on it:
10 um wide, one every 50 um, VDD and VSS in turn. The kit asks for 3 um
between TopMetal2 fill and TopMetal2 (TM2Fil.c), so the block's fill leaves
a lane free for each strap. ``flow/straps.mk`` sets the strap width, their
pitch and the centre of the lowest lane above the block's lower edge
(25 um), and both the block's fill and the chip's grid read it. The flow
fills no TopMetal2 (its fill rules are copied at run time without that
layer); ``core_fill.py`` fills the gaps between the lanes, 3.5 um from each
strap's edge, stops if any TopMetal2 of its input lies within 3 um of a
lane, and checks its own fill against the lanes. The chip's grid sets its
strap offset from the block's placement so that the straps fall in the
lanes, and stops unless every lane holds one strap and no strap lies
outside them.
The densities of run 15 follow, before the fill (with the flow's fill) and
after it, with the flow's fill kept. The script measures 800 um windows on
a 2 um raster with the SRAMs' own layers spread evenly over their outlines,
so its window figures are estimates. The last column is the kit's density deck (run alone and
within sign-off's drc) on the earlier output of run 15, which replaced the
flow's Metal1 to Metal5 fill. It reported no window under or over its
limits, and the deck has not been run on the current output.

=========== ============= =============== =============== ==============
Layer       Limits,       Before: global, After: global,  After, kit's
            global and    worst window    worst window    deck, global
            window
=========== ============= =============== =============== ==============
Activ       35-55%,       31.3%, 29.3%    33.3%, 31.2%    33.28%
            25-65%
GatPoly     15% or more   25.3%           25.3%           25.26%
Metal1      35-60%,       26.6%, 16.3%    40.0%, 31.9%    38.35%
            25-75%
Metal2      35-60%,       30.0%, 18.1%    37.0%, 29.2%    36.36%
            25-75%
Metal3      35-60%,       32.8%, 21.5%    38.3%, 31.0%    37.74%
            25-75%
Metal4      35-60%,       36.0%, 20.9%    43.2%, 33.3%    42.29%
            25-75%
Metal5      35-60%,       37.7%, 29.3%    45.5%, 37.9%    44.96%
            25-75%
TopMetal1   25-70%        33.6%           33.6%           33.58%
TopMetal2   25-70%        47.3%           47.3%           47.30%
=========== ============= =============== =============== ==============

With fill cells alone Activ stays under its global minimum (AFil.g),
because cells and SRAMs cover all but 0.33 mm2 (4.5%) of the block. The
rows therefore hold decap cells in place of fill: the ECO's last round
swaps each ``sg13g2_fill_4`` for ``sg13g2_decap_4`` and each
``sg13g2_fill_8`` for ``sg13g2_decap_8`` and ``sg13g2_fill_1``, runs the
router's checker over the block, and returns every decap cell near a marker
to its fill, because a decap's Metal1 put in after routing can come too
close to a wire. The core's fill follows and keeps its spacing to them. In
run 21 all 214,128 swaps stood, and the script reads Activ at 35.4% before
the core's fill and 37.3% after it.
The database keeps the flow's fill, so the extraction that timing reads
does not see this fill. Up to run 21 the flow's TopMetal2 fill lay under
and beside the chip's TopMetal2 straps, and the chip's DRC stand-in counted
6,020 TM2Fil.c markers on run 21's chip. With the strap lanes it counts
none on run 22's chip. The kit's density deck reads the block of run 22
at 40.97% Metal2 and 30.81% TopMetal2, and the chip at 36.63% Metal2
(31.32% in run 21).

7.6 Antenna protection
----------------------

The antenna rule counts a driver's drain or a diode only through the metal
that joins it to the gate: on each layer, a gate's ratio sums the metal of
that layer and those below it, unless a diffusion of over 0.16 um2 joins the
gate through them. Each SRAM's own wire from a pin to its gates takes up to
about two fifths of the technology LEF's limit of 200, and an SRAM's output
driver reaches its pin through the SRAM's own metal. A net into or out of
an SRAM can therefore break the rule where ``check_antennas``, which sees
the SRAM only through its LEF, and the kit's antenna deck, which counts a
diode that any metal joins, both pass it.

So every SRAM input gets an ``sg13g2_antennanp`` beside it, and so does
every gate that an SRAM drives, unless a diode or a driving cell of the net
stands within 50 um already; a tie cell beside a tied pin counts, since its
drain is such a diffusion. ``flow/scripts/macro_diodes.tcl`` adds the
missing diodes before global routing, in up to three rounds with a
legalization after each, and again in each ECO round after its repair,
which moves loads to new nets. The chip does the same for the core block's
inputs and the gates that the block drives (``flow/iboc_chip/antenna.tcl``).
A diode and its wire add to a net, and some SRAM outputs drive a flop up to
200 um away, so the ECO also puts a buffer beside each SRAM output whose
capacitance, with the flow's margin of 20%, is over the pin's limit of
64 fF at the slow corner (10 outputs in run 31).

``make check-antenna-strict`` runs a copy of the kit's antenna deck, written
at run time, that counts a diffusion only through the metal that joins it
and holds every gate to the ratio without a diode, on the core's and the
chip's GDS, SRAM and pad contents included. A cumulative metal ratio above
200 and up to 220 may stand and is listed; a higher one, or an item of any
other antenna rule, fails the check.

8 Measured results by mode and corner
=====================================

The design counts as done only when the functional and test modes meet
their targets at both corners. The table gives the figures of the head's
layout (run 31: release 1.2's RTL with the diodes and buffers of section
7.6) at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, with 5%
OCV on extracted parasitics: the core's whole run with ``--release`` (run
31) and the chip's (run 32), which times the core by its Liberty views.
Both runs gave SIGNOFF PASS. Slew and capacitance are within their Liberty
and SDC limits everywhere. The static drop is measured at the typical
corner at 1.0 times each mode's power, against the core's share of 0.32%
and the chip's 1.28%. Release 1.2's own figures, on its own layout, are in
run 30's record.

======== ======== ========== ========== ========== ==========
Mode     Corner   Core setup Core hold  Chip setup Chip hold
======== ======== ========== ========== ========== ==========
func     slow     +0.074 ns  +0.157 ns  +2.838 ns  +1.909 ns
func     fast     +5.558 ns  +0.055 ns  +6.884 ns  +0.717 ns
shift    slow     +1.525 ns  +0.284 ns  +3.258 ns  +2.064 ns
shift    fast     +2.269 ns  +0.055 ns  +3.476 ns  +0.777 ns
capture  slow     +1.525 ns  +0.284 ns  +4.692 ns  +2.064 ns
capture  fast     +5.678 ns  +0.055 ns  +7.775 ns  +0.777 ns
======== ======== ========== ========== ========== ==========

Setup and hold are the worst over registers and output ports, from the
timing items of each run. The chip's flat timing of both netlists
(``check-flat-timing``, run 32) gives +0.074 ns setup and +0.055 ns hold,
the core's own worst paths.

======== ============ ================================ ================================
Mode     Power        Static drop, core (VDD)          Static drop, chip (VDD)
======== ============ ================================ ================================
func     core 45.22   0.113% (1.35 mV)                 0.073% (0.881 mV)
         mW, chip
         55.34 mW
shift    core 25.06   0.040% (0.477 mV)                0.041% (0.488 mV)
         mW, chip
         26.65 mW
======== ============ ================================ ================================

The shift figures are the whole runs of the shift variants (run 32), the
chip's counting the block at the core's shift power.

9 Port budgets of iboc_core
===========================

The core's budgets are the chip's less the pad cells, from the IO Liberty at
the slow and fast corners. A pad adds 0.753 ns (slow) or 0.045 ns (fast) on
an input, 3.439 ns or 1.127 ns on a 16 mA output at 5 pF, and 4.115 ns or
1.447 ns on a 30 mA output at 10 pF. A late pad counts 1.05 times and an
early one 0.95 times, and 0.038 ns more covers the clock pad's own OCV. The
soft-bit outputs and ``sb_clk`` pass through identical pads, so only their
difference counts. In SPI mode 0 the host changes ``spi_csn`` and ``spi_mosi``
on the falling edge of ``spi_sck``, so their input budgets count from that
edge, and the core samples them on the following rising edge.

=========================== ======== ============== ==============
Ports                       Clock    Input (ns)     Output (ns)
=========================== ======== ============== ==============
``fe_data``, ``fe_valid``,  fe_clk   2.0 to 26.83   (none)
``fe_sob``
``ofs_*``                   fe_clk   (none)         1.03 to 29.65
``sb_data``, ``sb_valid``,  sb_clk   (none)         -0.61 to 10.42
``sb_last``
``spi_*``                   spi_sck  0.0 to 40.83   1.03 to 43.65
all, shift and capture      test     0 to 26.6%     8.3 to 49.2%
``sb_*``, shift and capture test     (none)         10.7 to 54.9%
=========================== ======== ============== ==============
