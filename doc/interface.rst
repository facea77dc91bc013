=====================================
Bellows-IBOC interface description
=====================================

1 Ports
=======

The ports below are those of ``iboc_chip`` and of ``iboc_core`` alike. At
``iboc_chip`` each is a pad. Formats are given in the specification, sections
2 and 3.

============== ===== ===== ============ ================================================
Port           Dir   Width Clock        Function
============== ===== ===== ============ ================================================
``clk_core``   in    1     (clock)      engine clock, 90 MHz
``fe_clk``     in    1     (clock)      front-end clock, 25 MHz, asynchronous
``fe_data``    in    16    ``fe_clk``   header and sample words; ``scan_in[7:0]`` in test
``fe_valid``   in    1     ``fe_clk``   word qualifier
``fe_sob``     in    1     ``fe_clk``   header marker
``ofs_data``   out   4     ``fe_clk``   offset report nibbles
``ofs_valid``  out   1     ``fe_clk``   nibble qualifier
``sb_clk``     out   1     (clock)      forwarded soft-bit clock, ``clk_core`` / 2
``sb_data``    out   8     ``sb_clk``   job bytes; ``scan_out[7:0]`` in test
``sb_valid``   out   1     ``sb_clk``   byte qualifier
``sb_last``    out   1     ``sb_clk``   last byte of a job
``spi_sck``    in    1     (clock)      SPI clock, 10 MHz, only inside a frame
``spi_csn``    in    1     ``spi_sck``  SPI frame select, active low
``spi_mosi``   in    1     ``spi_sck``  SPI data in
``spi_miso``   out   1     ``spi_sck``  SPI data out
``spi_irq``    out   1     (none)       interrupt, active high, level
``rst_n``      in    1     (none)       chip reset, active low, asynchronous assertion
``test_mode``  in    1     (none)       scan mode select, static in each mode
``scan_en``    in    1     ``test_clk`` scan shift enable
``test_clk``   in    1     (clock)      scan clock, 80 MHz, four 20 MHz groups
============== ===== ===== ============ ================================================

1.1 Timing at the pins
----------------------

The budgets below are the specification's, at the slow corner (1.08 V,
125 C) with 5% OCV.

================================ ================= ========== ========== ========
Ports                            Clock             Input      Output     Load
================================ ================= ========== ========== ========
``fe_data``, ``fe_valid``,       ``fe_clk``        2.0 to     (none)     (none)
``fe_sob``                                         26.0 ns
``ofs_data``, ``ofs_valid``      ``fe_clk``        (none)     26.0 ns    5 pF
``sb_data``, ``sb_valid``,       ``sb_clk`` at     (none)     10.0 ns    10 pF
``sb_last``                      the pin
``spi_csn``, ``spi_mosi``        ``spi_sck`` fall  40.0 ns    (none)     (none)
``spi_miso``                     ``spi_sck``       (none)     40.0 ns    5 pF
all, shift and capture           ``test_clk``      20%        20%        5 pF, ``sb_*`` 10 pF
================================ ================= ========== ========== ========

The ``fe_clk`` insertion delay from the pad to the capture registers is at
most 3.5 ns.

2 SPI
=====

The SPI slave works in mode 0 (data sampled on the rising edge of
``spi_sck``, changed on the falling edge), most significant bit first. A frame
is 32 bits while ``spi_csn`` is low.

===== =========== ===============================================
Bits  Field       Meaning
===== =========== ===============================================
31    read        1 for a read, 0 for a write
30:24 address     register address
23:16 turnaround  ignored on ``spi_mosi``, 0 on ``spi_miso``
15:0  data        write data on ``spi_mosi``, read data on ``spi_miso``
===== =========== ===============================================

``spi_miso`` is 0 outside the data field. A read returns the register's value
taken within 8 ``clk_core`` cycles after the 8th rising edge of ``spi_sck``. A
write takes effect within 8 ``clk_core`` cycles after the 32nd rising edge.
A frame that ends before its 32nd rising edge writes nothing, and bits after
the 32nd are ignored. ``spi_csn`` must be high for at least 200 ns between
frames.

A frame that starts before the port is ready after ``rst_n`` is refused. A
refused write changes no register, and a refused read returns 0 in all 32
bits, so ``ID`` reads 0 in a refused frame and 0x1B0C in a served one. The
register file leaves reset at the 2nd rising ``clk_core`` edge after
``rst_n`` rises, and the port becomes ready 2 ``clk_core`` cycles (22.2 ns
at 90 MHz) after the first rising edge after that at which ``spi_csn`` is
high. With ``spi_csn`` high from the release of ``rst_n``, readiness comes
at the 5th rising edge. A frame is served if its first rising ``spi_sck``
edge comes after readiness and its ``spi_csn`` fell after the 3rd rising
edge. The host need not hold ``spi_csn`` high while ``rst_n`` is low,
because the rest of a frame cut by ``rst_n`` is refused whole. The bound at
the pins is given in the specification, section 6.2. After readiness
``clk_core`` must run while frames are sent, and the soft resets do not
stop the port.

3 Registers
===========

Registers are 16 bits. Unlisted addresses read 0 and ignore writes. Reset
values apply after ``rst_n``. The soft resets do not change the registers.

========= ================ ======= ========== ==========================================
Address   Name             Access  Reset      Function
========= ================ ======= ========== ==========================================
0x00      ``ID``           R       0x1B0C     device identifier
0x01      ``CONTROL``      RW      0x0001     bit 0 ``REPORT_EN``, bit 8 ``CORE_RESET``,
                                              bit 9 ``FE_RESET``
0x02      ``STATUS``       R/W1C   0x0000     event flags, table below
0x03      ``IRQ_MASK``     RW      0x0000     ``spi_irq`` is high while a ``STATUS`` bit and its mask bit are 1
0x04      ``JOB_COUNT``    R       0x0000     jobs whose ``sb_last`` has been launched, modulo 2^16
0x10-0x17 ``SLOT_EN0..7``  RW      0x0000     bit b of ``SLOT_ENn`` enables slot 16 n + b
========= ================ ======= ========== ==========================================

Bits 8 to 15 of ``SLOT_EN7`` (slots 120 to 127) read 0 and ignore writes.
Bits 7 to 15 of ``STATUS`` and ``IRQ_MASK`` read 0.
Bits 1 to 7 and 10 to 15 of ``CONTROL`` read 0 and ignore writes.
Writing 1 to ``CORE_RESET`` or ``FE_RESET`` starts that soft reset, and the bit
reads 1 while its pulse lasts. Writing 1 again during the pulse restarts it,
and writing 0 has no effect.

``STATUS`` bits are set by the events below and cleared by writing 1.

=== ======================= ==============================================================
Bit Name                    Set when
=== ======================= ==============================================================
0   ``SLOT_RANGE``          a header names slot 120 to 127
1   ``SLOT_DISABLED``       a header names a disabled slot
2   ``SHORT_BLOCK``         a header ends an accepted block before its 540th sample word
3   ``LONG_BLOCK``          a sample word follows the 540th of a block before the next header
4   ``FIFO_OVERRUN``        a word finds the sample FIFO full
5   ``RETUNE_UNEXPECTED``   a header of an enabled slot has the retune flag while the slot has
                            no outstanding report
6   ``BUSY_DROP``           a header finds both FFT input buffers occupied
=== ======================= ==============================================================

3.1 Event timing
----------------

The table gives the latest point at which each event is visible. The bounds
hold with ``clk_core`` at 90 MHz and ``fe_clk`` at 25 MHz while at least one
sample word follows every accepted header. Each bound allows one extra cycle
of the receiving clock at every synchronizer on the path, for a first stage
that misses an edge.

============================ ================================================== ==========================
Event                        Counted from                                       Bound
============================ ================================================== ==========================
``STATUS`` bit set           the ``fe_clk`` edge that captures the header or    1 ``fe_clk`` and 16
                             sample word that sets it                           ``clk_core`` cycles
First nibble of a report     the ``fe_clk`` edge that captures the block's      7 ``fe_clk`` and 15
                             last sample word, with no report waiting or        ``clk_core`` cycles
                             being sent
``spi_irq`` after a write    the 32nd rising ``spi_sck`` edge of a write to     6 ``clk_core`` cycles
                             ``STATUS`` or ``IRQ_MASK``
``JOB_COUNT`` counts a job   the ``clk_core`` edge that launches the job's      1 ``clk_core`` cycle,
                             ``sb_last``                                        exactly
============================ ================================================== ==========================

The ``STATUS`` bound is reached by ``RETUNE_UNEXPECTED`` or ``BUSY_DROP`` on
a header that directly follows a complete block, because carrier recovery
takes that header only once the block has committed. ``spi_irq`` is a
register that follows ``STATUS`` and ``IRQ_MASK`` one ``clk_core`` cycle
after either changes. A job is counted one ``clk_core`` cycle before the
board samples its ``sb_last``. A read over SPI adds the delay of section 2.

4 Requests that meet
====================

The outcomes below hold wherever two requests reach one address or resource
in the same cycle or in one transfer.

============================================== ==================================================
Case                                           Outcome
============================================== ==================================================
Write 1 to a ``STATUS`` bit in the cycle its   the bit stays 1 (set wins)
event sets it
``SLOT_EN`` write during a block of that slot  takes effect at the slot's next header; the open
                                               block finishes under the old setting
Slot disabled and enabled again while its      the slot is fresh at its next header; the old job
last job is still in the pipeline              finishes and writes its state, which the fresh job
                                               ignores
Two blocks of a fresh slot back to back        the first commits and clears the fresh mark; the
                                               second starts from the first's loop state
Retune flag and a new report of the same slot  the flagged block applies the outstanding report;
                                               a new report may follow at the end of that block
Soft reset during a word in the sample FIFO    the word is lost; the open block is discarded
                                               without any slot-state write
Soft reset during a report on ``ofs_data``     the report is cut off and cancelled.
                                               ``ofs_valid`` and ``ofs_data`` fall at the rising
                                               ``fe_clk`` edge that first samples ``fe_soft_n``
                                               low, the third after the ``clk_core`` edge that
                                               follows the pulse's rise, or the fourth if the
                                               synchronizer resolves late. A report whose sixth
                                               nibble is launched before that edge leaves whole,
                                               but the reset has cleared its mark, so its retune
                                               flag sets ``RETUNE_UNEXPECTED``
Core soft reset during a job on ``sb_data``    the job is cut off. ``sb_valid``, ``sb_last`` and
                                               ``sb_data`` fall at the first rising ``sb_clk``
                                               edge after the ``clk_core`` edge that raises the
                                               pulse, so the byte on the pins keeps its whole
                                               ``sb_clk`` period. A job whose
                                               ``sb_last`` was launched no later than the edge
                                               that raises the pulse leaves whole and is
                                               counted in ``JOB_COUNT``
SPI frame while a ``CORE_RESET`` or            served, because the soft resets do not reset the
``FE_RESET`` pulse runs                        register file; a write lands
SPI frame that starts before the port is ready refused; a write changes nothing and a read
after ``rst_n``                                returns 0 in all 32 bits
SPI frame whose first rising ``spi_sck`` edge  served or refused as a whole
meets the port becoming ready
``rst_n`` during an SPI frame                  the rest of the frame is refused whole, because
                                               readiness waits for ``spi_csn`` high; a write
                                               lands only if its 32nd rising edge came before
                                               ``rst_n`` fell and the register file took it
============================================== ==================================================
