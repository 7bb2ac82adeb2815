Jaufen-IFM interface
====================

This note specifies what is seen at the chip's pins and registers. Together with the datapath
definitions in the plan (section "Datapath"), it is the reference for the testbench and the
model. Cycle numbers count rising edges of ``clk_sample``. Cycle 0 is the first edge at which
the sample datapath is out of reset (see "Resets"), and "during cycle n" means after edge n and
before edge n+1.

Pins
----

All signal pins are 3.3 V pads. Outputs drive 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk_sample``
     - in
     - own
     - 100 MHz sample clock, southwest corner. Scan shift clock (20 MHz) in test mode.
   * - ``adc_data[11:0]``
     - in
     - clk_sample
     - ADC word, two's complement, captured on every rising edge. Bits 0 to 7 are also scan inputs.
   * - ``adc_ovr``
     - in
     - clk_sample
     - ADC over-range flag, captured with the word.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low, asserted asynchronously.
   * - ``test_mode``
     - in
     - static
     - 1 selects scan test: every clock domain runs from ``clk_sample`` and every reset follows ``rst_n``.
   * - ``scan_en``
     - in
     - clk_sample
     - Scan shift enable, used only while ``test_mode`` is 1.
   * - ``mrx_data[11:0]``
     - out
     - mrx_clk
     - Receive samples to the modem, one per edge of ``mrx_clk``.
   * - ``mrx_clk``
     - out
     - forwarded
     - 50 MHz, ``clk_sample`` divided by two.
   * - ``mtx_data[11:0]``
     - in
     - mtx_clk
     - Transmit samples from the modem, one per edge of ``mtx_clk``.
   * - ``mtx_clk``
     - in
     - own
     - 50 MHz from the modem, frequency-locked to ``clk_sample`` at unknown phase.
   * - ``dac_data[11:0]``
     - out
     - dac_clk
     - DAC word, two's complement. Bits 0 to 7 are also scan outputs.
   * - ``dac_clk``
     - out
     - forwarded
     - ``clk_sample`` forwarded, same polarity. The DAC latches on its rising edge.
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - spi_sck
     - Host SPI, mode 0, up to 20 MHz.
   * - ``spi_miso``
     - out
     - spi_sck
     - Host SPI data out, launched on the rising edge of ``spi_sck``.
   * - ``irq``
     - out
     - clk_sample
     - Interrupt, active high: any enabled sticky status bit.
   * - ``alarm_n``
     - out
     - clk_sample
     - Cable loss alarm, active low.
   * - ``uart_rx``
     - in
     - async
     - Outbound telemetry from the indoor controller, 8N1.
   * - ``uart_tx``
     - out
     - clk_sample
     - Inbound telemetry to the indoor controller, 8N1.

Pin timing
~~~~~~~~~~

- ``mrx_data`` changes once per ``clk_sample`` cycle. The modem captures on both edges of
  ``mrx_clk``: the edge of ``mrx_clk`` that leaves with cycle n+1 captures the word that left
  with cycle n. ``mrx_clk`` is 1 during even cycles (from cycle 0), so the rising edge captures
  the word of an odd cycle. Each ``mrx_data`` bit lags ``mrx_clk`` by a designed delay for
  output hold.
- ``dac_data`` carries the DAC word of cycle n (see ``t(n)`` in the plan), captured by the DAC
  on the ``dac_clk`` rising edge of cycle n+1. Each bit lags ``dac_clk`` by a designed delay.
- ``mtx_data`` is captured on both edges of ``mtx_clk``. The word on a rising edge is the earlier
  sample of a pair and the word on the following falling edge the later one.

SPI frame
---------

A frame is 48 bits, most significant bit first, while ``spi_cs_n`` is low. The host changes
``spi_mosi`` after the falling edge of ``spi_sck`` and samples ``spi_miso`` on the rising edge.
Rising edges are numbered from 1 after ``spi_cs_n`` falls.

.. list-table::
   :header-rows: 1

   * - Rising edges
     - MOSI
     - MISO (sampled by the host)
   * - 1 to 8
     - command: 0x02 write, 0x03 read
     - 0
   * - 9 to 24
     - 16-bit word address
     - 0
   * - 25 to 32
     - turnaround, ignored
     - status byte: 0x5A, or 0xDA when bit 7 (busy) is set
   * - 33 to 48
     - write data
     - read data, or 0 for a write or another command

MISO is launched on the rising edge one bit ahead of the edge that samples it, so the status
byte leaves on edges 24 to 31 and the read data on edges 32 to 47. Busy is set when the address
falls in a memory window while the self-test runs. Another command value makes the frame do
nothing. Bits after the 48th are ignored.

A read is requested after edge 24 and its data must be in the held read register before edge
32. A write is requested after edge 48. A frame that ends early (``spi_cs_n`` rising before the
edge that completes its request) has no effect, because a request is sent only from a complete
field. Reads have no side effects. A write takes effect in the register during the cycle that
starts at the second ``clk_sample`` edge after the first ``clk_sample`` edge that follows SPI
edge 48. Minimum ``spi_cs_n`` high time between frames is one ``spi_sck`` period.

Address map
-----------

Addresses are word addresses of 16-bit data. Unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Range
     - Window
     - Layout
   * - 0x0000 to 0x003F
     - registers
     - below
   * - 0x1000 to 0x11FF
     - shadow tilt table
     - word = addr[8:1], half = addr[0] (0 is bits 15:0)
   * - 0x2000 to 0x20FF
     - outbound telemetry buffer (``u_tlm_buf_0``)
     - one byte per word in bits 7:0, bits 15:8 read 0; a 256-byte ring whose pointers return to 0
       with the datapath reset, so byte n stored after it is at word n mod 256
   * - 0x2100 to 0x21FF
     - inbound telemetry buffer (``u_tlm_buf_1``)
     - as above
   * - 0x4000 to 0x7FFF
     - history ring
     - entry = addr[13:4], bank = addr[3:2], quarter = addr[1:0] (0 is bits 15:0 of the bank word)

Registers
~~~~~~~~~

Fields not listed read 0. Reset values apply after ``rst_n``; the datapath reset does not change
registers.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 10 54

   * - Addr
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ID
     - 15:0
     - 0x4946
     - read only
   * - 0x01
     - CTRL
     - 0
     - 1
     - DP_RST: holds the sample datapath in reset
   * -
     -
     - 1
     - 0
     - MTX_RST: holds the ``mtx_clk`` domain and the FIFO in reset
   * -
     -
     - 2
     - 0
     - ADAPT_EN: canceller coefficients adapt
   * -
     -
     - 3
     - 0
     - LOG_EN: history logging
   * -
     -
     - 4
     - 0
     - AGC_MANUAL: gain from AGC_GAIN instead of the loss
   * -
     -
     - 5
     - 0
     - TLM_TX_EN: framer sends frames
   * -
     -
     - 6
     - 0
     - TLM_RX_EN: inbound demodulator runs
   * -
     -
     - 7
     - 0
     - LOG_FREEZE: logging stops on the sticky loss alarm (revision B, reads 0 in release 1.0)
   * -
     -
     - 8
     - 0
     - TABLE_SWAP: write 1 to request a swap, reads 1 while pending
   * -
     -
     - 9
     - 0
     - BIST_START: write 1 to start the self-test, reads 0
   * - 0x02
     - STATUS
     - 0
     - 0
     - BIST_DONE (sticky)
   * -
     -
     - 1
     - 0
     - BIST_FAIL, any macro failed (sticky)
   * -
     -
     - 2
     - 0
     - BIST_REFUSED, start refused (sticky)
   * -
     -
     - 3
     - 0
     - BIST_BUSY (live)
   * -
     -
     - 4
     - 0
     - FIFO_UNDERFLOW (sticky)
   * -
     -
     - 5
     - 0
     - FIFO_OVERFLOW (sticky)
   * -
     -
     - 6
     - 0
     - ADC_OVERRANGE (sticky)
   * -
     -
     - 7
     - 0
     - UART_FRAMING, outbound UART stop bit was 0 (sticky)
   * -
     -
     - 8
     - 0
     - TLM_RX_FRAME, an inbound frame was received (sticky)
   * -
     -
     - 9
     - 0
     - LOSS_ALARM (sticky)
   * -
     -
     - 10
     - 0
     - RST_REFUSED, a write that cleared DP_RST during the self-test was refused (sticky)
   * -
     -
     - 11
     - 0
     - TABLE_ACTIVE, the macro that feeds the equalizer (live)
   * -
     -
     - 12
     - 0
     - TLM_TX_OVERFLOW, a UART byte met a full buffer (sticky)
   * -
     -
     - 13
     - 0
     - TLM_RX_OVERFLOW, an inbound byte met a full buffer (sticky)
   * - 0x03
     - IRQ_ENABLE
     - 13:0
     - 0
     - ``irq`` is the OR of the sticky STATUS bits that are enabled here
   * - 0x04
     - BIST_RESULT
     - 7:0
     - 0
     - fail flag per macro: hist_bank 0 to 3, tilt_table 0 and 1, tlm_buf 0 and 1 (read only)
   * - 0x05
     - CANCEL_CFG
     - 4:0
     - 0
     - BULK_DELAY, reference delay D in samples
   * -
     -
     - 11:8
     - 8
     - MU_SHIFT, adaptation step is the reference shifted right by this
   * - 0x06, 0x07
     - PILOT_LO_FREQ
     - 23:0
     - 0x4CCCCD
     - NCO increment of the low pilot (30 MHz); 0x06 holds bits 15:0, 0x07 bits 23:16
   * - 0x08, 0x09
     - PILOT_HI_FREQ
     - 23:0
     - 0x733333
     - NCO increment of the high pilot (45 MHz)
   * - 0x0A
     - PILOT_DUMP
     - 3:0
     - 12
     - log2 of the integration window; values below 4 act as 4, above 14 as 14
   * - 0x0B
     - TILT_BASE
     - 8:0
     - 0
     - signed offset subtracted from the tilt before indexing
   * - 0x0C
     - LOSS_REF
     - 7:0
     - 160
     - high pilot level at zero cable loss
   * - 0x0D
     - LOSS_ALARM
     - 7:0
     - 96
     - alarm when the loss exceeds this
   * - 0x0E
     - AGC_BASE
     - 11:0
     - 256
     - gain at zero loss (256 is unity)
   * - 0x0F
     - AGC_SLOPE
     - 7:0
     - 16
     - gain added per loss step, in sixteenths
   * - 0x10
     - AGC_GAIN
     - 11:0
     - 256
     - manual gain
   * - 0x11, 0x12
     - TLM_TX_FREQ
     - 23:0
     - 0x0A3D71
     - outbound carrier NCO increment (4.0 MHz)
   * - 0x13
     - TLM_TX_AMP
     - 7:0
     - 128
     - outbound carrier amplitude
   * - 0x14
     - TLM_BIT_DIV
     - 15:0
     - 1000
     - telemetry line bit period in cycles, both directions; values below 16 act as 16
   * - 0x15
     - UART_DIV
     - 15:0
     - 868
     - UART bit period in cycles; values below 8 act as 8. The transmitter reads it at the start
       of each bit and the receiver at each bit's sampling point, so a change applies from the next
       bit of a character under way
   * - 0x16
     - TLM_FRAME_LEN
     - 5:0
     - 8
     - payload bytes per frame; 0 acts as 1, values above 32 as 32
   * - 0x17
     - TLM_RX_THRESH
     - 15:0
     - 4096
     - envelope threshold of the inbound demodulator
   * - 0x18
     - LOG_DIV
     - 15:0
     - 10000
     - cycles between snapshots; values below 16 act as 16
   * - 0x20
     - LOG_PTR
     - 9:0
     - 0
     - next history entry (read only)
   * - 0x21
     - PILOT_LO_LEVEL
     - 7:0
     - 0
     - read only
   * - 0x22
     - PILOT_HI_LEVEL
     - 7:0
     - 0
     - read only
   * - 0x23
     - LOSS
     - 7:0
     - 0
     - read only
   * - 0x24
     - TILT
     - 15:0
     - 0
     - read only, 9-bit signed value sign-extended
   * - 0x25
     - TILT_INDEX
     - 5:0
     - 0
     - read only
   * - 0x26
     - AGC_GAIN_NOW
     - 11:0
     - 0
     - gain in use (read only)
   * - 0x27
     - LEAK_POWER
     - 15:0
     - 0
     - residual leakage power (read only)
   * - 0x28
     - ADC_OVR_COUNT
     - 15:0
     - 0
     - cycles with ``adc_ovr`` high, saturating; cleared by the datapath reset (read only)
   * - 0x29
     - TLM_TX_LEVEL
     - 8:0
     - 0
     - bytes waiting in the outbound buffer (read only)
   * - 0x2A
     - TLM_RX_LEVEL
     - 8:0
     - 0
     - bytes waiting in the inbound buffer (read only); a byte leaves the count when the UART
       transmitter fetches it, two to five cycles before its start bit
   * - 0x30 to 0x39
     - CANCEL_COEF
     - 15:0
     - 0
     - canceller coefficient k at 0x30 + k; taps beyond CANCEL_TAPS read 0 (read only)
   * - 0x3F
     - CANCEL_TAPS
     - 3:0
     -
     - the number of canceller taps built (read only)

Sticky STATUS bits are cleared by writing 1 to them. Live bits and the result registers read
0 while their unit is in reset, except BIST_BUSY and TABLE_ACTIVE, which belong to the
register side.

History entry
~~~~~~~~~~~~~

An entry is 256 bits, bank b holding bits 64b+63 to 64b. Fields are the register values during
the sampling cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - timestamp, the sampling cycle number (modulo 2^32)
   * - 39:32
     - PILOT_LO_LEVEL
   * - 47:40
     - PILOT_HI_LEVEL
   * - 55:48
     - LOSS
   * - 63:56
     - TILT, limited to -128 to 127
   * - 75:64
     - AGC_GAIN_NOW
   * - 95:80
     - LEAK_POWER
   * - 101:96
     - TILT_INDEX
   * - 102
     - live alarm
   * - 103
     - TABLE_ACTIVE
   * - 104
     - ADAPT_EN
   * - 128+12k+11 to 128+12k
     - coefficient k arithmetically shifted right by 4, for k below CANCEL_TAPS
   * - others
     - 0

While LOG_EN is 1, the snapshot is sampled during cycles n = (j+1) * LOG_DIV - 1 for j = 0, 1,
2 and so on (the counter runs from cycle 0 whether or not logging is on) and written to entry
LOG_PTR, which then advances modulo 1024. LOG_PTR returns to 0 with the datapath reset. After a
LOG_DIV write, the next sampling cycle is the first cycle at least the new LOG_DIV after the
previous one. The snapshot of sampling cycle n is written at the end of cycle n+1, and a reset
that starts before then drops it.

Logging stop on the loss alarm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B adds LOG_FREEZE (CTRL bit 7), which stops the logger on the loss alarm so that the ring
keeps the snapshots up to the alarm. Release 1.0 has no such bit and reads it as 0. With
LOG_FREEZE at 0, revision B behaves exactly as release 1.0. LOG_FREEZE is reset to 0 by ``rst_n``
only, and the datapath reset, MTX_RST and the self-test leave it unchanged. Like every CTRL bit it
is written by every CTRL write, so it stays 1 only while each CTRL write carries bit 7 as 1 (the
writes that set DP_RST and BIST_START included).

During cycle c the hold is 1 when LOG_FREEZE's next state is 1, STATUS bit 9 (the sticky
LOSS_ALARM) is 1 during cycle c and ``test_mode`` is 0. LOG_FREEZE's next state in cycle c is the
value LOG_FREEZE holds during cycle c+1, which is the written bit 7 when a CTRL write takes effect
in cycle c+1. While the hold is 1, LOG_EN is 0 as the logger sees it and as CTRL bit 3 reads::

    hold(c)   = LOG_FREEZE_next(c) and STATUS9(c) and not test_mode
    LOG_EN(c) = stored LOG_EN(c) and not hold(c)

The logger writes the snapshot of a sampling cycle n only when LOG_EN(n) is 1, and a read of CTRL
returns LOG_EN in bit 3. The stored LOG_EN bit is the value last written to CTRL bit 3, and the
hold does not change it. A CTRL write that sets LOG_EN during the hold therefore stores 1, but
logging stays stopped, because the hold wins. A read-modify-write of CTRL during the hold reads
bit 3 as 0 and so stores 0. "Where requests meet" gives the cycles of a CTRL write that meets the
hold.

The live loss alarm (history entry bit 102) sets STATUS bit 9 for the cycle that follows every
cycle in which it is 1, and this wins over a clear that takes effect in the same cycle. Let the
live alarm rise during cycle a, with STATUS bit 9 at 0 during cycle a, LOG_FREEZE at 1 and not
written to 0, and the stored LOG_EN at 1. Then STATUS bit 9 is 1 from cycle a+1 on, and LOG_EN as
the logger sees it and as CTRL bit 3 reads is 0 from cycle a+1 until the hold ends. The last entry
written is the snapshot of the last sampling cycle n <= a, and its bit 102 is 1 exactly when
n = a. No entry is written for a sampling cycle after a while the hold lasts, and LOG_PTR stands
one past that last entry.

The hold ends when STATUS bit 9 is cleared or LOG_FREEZE is written to 0. A write of 1 to STATUS
bit 9 that takes effect in cycle w ends the hold from cycle w, provided the live alarm is 0 during
cycle w-1, since otherwise the bit stays set. A CTRL write that clears LOG_FREEZE and takes effect
in cycle w ends it from cycle w-1. CTRL bit 3 then reads the stored bit again, and if that is 1,
logging resumes at once with the next sampling cycle, written to entry LOG_PTR.

The datapath reset clears the live alarm but not STATUS bit 9, so DP_RST neither stops nor
restarts the logger. After the datapath reset LOG_PTR is 0, and logging runs only if the hold is
0 and the stored LOG_EN is 1. ``rst_n`` clears LOG_FREEZE, LOG_EN and STATUS bit 9.

The valid entries of a frozen ring run back from entry LOG_PTR - 1 (modulo 1024). The ring may not
have wrapped since the last datapath reset, self-test or ``rst_n``, so the host walks back from
LOG_PTR - 1 and stops at the first entry whose timestamp is not the newer entry's timestamp minus
the snapshot interval (LOG_DIV, or 16 where LOG_DIV is below 16), modulo 2^32, or after 1,024
entries. A pause of logging (a hold that ended, or LOG_EN cleared and set again) also breaks the
step, so the walk stops at the pause.

In test mode (``test_mode`` at 1) LOG_FREEZE reads 0 and the hold is 0, so every register and the
logger behave as in release 1.0.

Where requests meet
-------------------

A window write reaches the telemetry buffers in cycle w, and the tilt tables and the history ring
in cycle w+1, where w is the cycle in which a register write would take effect; a window read
likewise, counted from edge 24. An engine access in that cycle goes first, and the host follows a
cycle later.

- History bank, logger against host: the logger writes all four banks in one cycle, so it meets
  a host access to any bank. Snapshots are at least 16 cycles apart, so the host never waits more
  than one cycle.
- Tilt tables: the host window always reaches the shadow table and the coefficient fetch always
  reads the active one, so they never meet on one macro. A swap request waits until no fetch is
  in progress, then flips the active table at the end of that cycle and starts a fetch in the
  next. A host write that reaches the macro before the flip goes to the table that becomes
  active, so the host waits for TABLE_SWAP to read 0 before loading the new shadow table.
- Telemetry buffers: the engines are the UART receiver's write and the framer's read on the
  outbound buffer, and the deframer's write and the UART transmitter's read on the inbound
  buffer.
- Host during the self-test: register accesses work as usual. Window reads return 0 with the
  busy bit, and window writes are dropped.
- Self-test start: judged with the DP_RST bit of the same CTRL write, and accepted only while that
  bit is 1 and the test is not running. Otherwise it is refused, and BIST_REFUSED is set. While
  the test runs and until ``A_BIST_EN`` has been low for one cycle, a write that would clear
  DP_RST leaves it at 1 and sets RST_REFUSED; the other bits of that write take effect.
- The datapath reset and the host: the register file and the host windows stay out of the
  datapath reset, so the host loads tables and buffers while DP_RST is 1.
- CTRL write against the hold (revision B): for a CTRL write that takes effect in cycle w, the
  hold of cycle w-1 already uses the written LOG_FREEZE, while LOG_EN is still the old stored
  value. From cycle w on, both are the written values. A write that sets LOG_FREEZE while STATUS
  bit 9 is 1 therefore stops logging from cycle w-1, and a sampling cycle equal to w-1 is not
  written. A write that clears LOG_FREEZE ends the hold from cycle w-1, with the old stored LOG_EN
  during cycle w-1 and the written one from cycle w. A write that sets LOG_EN together with
  LOG_FREEZE while STATUS bit 9 is 1 stores LOG_EN as 1, and logging stays stopped.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Ports while it is asserted
   * - ``rst_n``
     - everything, registers to their reset values
     - all outputs low except ``alarm_n`` and ``uart_tx`` (1); ``dac_clk`` runs with ``clk_sample``
   * - CTRL.DP_RST
     - sample datapath: capture, canceller, diplexer, pilots, cable monitor, fetch engine,
       equalizer, AGC, receive output, DAC path, telemetry, logger, FIFO read side
     - ``mrx_data``, ``mrx_clk`` and ``dac_data`` are 0, ``uart_tx`` is 1, ``alarm_n`` is 1,
       ``adc_data``, ``mtx_data`` and ``uart_rx`` are ignored
   * - CTRL.MTX_RST
     - ``mtx_clk`` domain and the FIFO, both sides
     - ``mtx_data`` is ignored, the DAC carries only the telemetry carrier
   * - ``spi_cs_n`` high
     - SPI bit counter, shift register and frame decode
     - ``spi_miso`` is 0

``rst_n`` asserts asynchronously and is released through a two-flop synchronizer in each clock
domain. DP_RST and MTX_RST are released through their own synchronizers, so the datapath's cycle
0 is the third ``clk_sample`` edge after the edge that clears DP_RST. A write that sets DP_RST
acts at once: it clears the datapath asynchronously in the cycle in which the write takes
effect, and the ports hold the idle levels of the table above from that cycle up to the cycle
before the next cycle 0.

A frame is dropped when any of its rising ``spi_sck`` edges comes before the third ``clk_sample``
edge after ``rst_n`` rises, and taken whole otherwise, even if ``spi_cs_n`` fell while ``rst_n``
was low. The SPI side keeps an idle flag, which is set while ``spi_cs_n`` is high, is cleared by
the first rising ``spi_sck`` edge of a frame and ignores ``rst_n``. ``rst_n`` sets a guard flag
in the register side that only the idle flag, seen through a synchronizer, clears, and requests
are discarded while the guard is set. The register side leaves ``rst_n`` through its
synchronizer at the second ``clk_sample`` edge after ``rst_n`` rises and samples the idle flag
from the third edge on. No port accepts a transfer while the logic behind it is in reset.

In test mode every asynchronous reset pin follows ``rst_n`` alone, the synchronizers are
bypassed, and the resets driven by CTRL bits and by ``spi_cs_n`` are inactive. The macros'
``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` are forced low.

Self-test
---------

The self-test runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0), one
operation per cycle, over addresses 0 to 1023 on all eight macros at once (the 256-word
macros sit out the addresses above 255), first with the all-zero background and then with
0x5555 repeated. ``A_BIST_EN`` rises one cycle before the first access and falls one cycle
after the last, with both enables low in those cycles. BIST_BUSY is 1 from the cycle after the
start until ``A_BIST_EN`` has been low for one cycle, about 20,500 cycles. BIST_DONE, BIST_FAIL
and BIST_RESULT are then set. The test leaves the macros' contents undefined.

A macro's BIST_RESULT bit is 1 when any read of the test returned data that differs from the
expected data in any bit. A read-data pin or an address line stuck at either level sets it.
Each run replaces the whole of BIST_RESULT when it ends, and BIST_FAIL is set when any bit of
the new value is 1.
