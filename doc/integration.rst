Jaufen-IFM integration notes
============================

Jaufen-IFM is one flat chip, ``jaufen_ifm``, in IHP SG13G2. It takes the 12-bit ADC stream from
the coax at 100 MS/s, removes our own transmit leakage, equalizes the cable slope and sends the
receive samples to the modem. In the other direction it adds the telemetry carrier to the modem's
transmit samples and drives the DAC. The die is 2,625 um square with 84 pads, and the host
reaches registers, tilt tables, telemetry buffers and the history ring over SPI.

These notes are for the board team and the chip team. Bit-level behaviour at the pins and
registers is specified in the interface note, and the arithmetic, floorplan and budgets in the
plan. Figures of the layout are those of run 012.

Pad ring
--------

Each side holds 21 pad cells in the order of the pin table (``flow/pins.csv``), which the
floorplan script (``flow/floorplan.py``) places evenly along the side. West and east run from south to north, north and
south from west to east, so ``clk_sample`` is the first pad of the west side, beside the
southwest corner. The 84 pads are 64 signal pads, 6 VDD, 6 VSS, 4 IOVDD and 4 IOVSS.

.. list-table::
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - Site
     - West (south to north)
     - North (west to east)
     - East (south to north)
     - South (west to east)
   * - 1
     - ``clk_sample``
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - 2
     - ``VSS``
     - ``mrx_data[0]``
     - ``dac_data[0]``
     - ``mtx_data[0]``
   * - 3
     - ``adc_data[0]``
     - ``mrx_data[1]``
     - ``dac_data[1]``
     - ``mtx_data[1]``
   * - 4
     - ``adc_data[1]``
     - ``mrx_data[2]``
     - ``dac_data[2]``
     - ``mtx_data[2]``
   * - 5
     - ``adc_data[2]``
     - ``mrx_data[3]``
     - ``dac_data[3]``
     - ``mtx_data[3]``
   * - 6
     - ``adc_data[3]``
     - ``mrx_data[4]``
     - ``dac_data[4]``
     - ``mtx_data[4]``
   * - 7
     - ``adc_data[4]``
     - ``mrx_data[5]``
     - ``dac_data[5]``
     - ``mtx_data[5]``
   * - 8
     - ``adc_data[5]``
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 9
     - ``IOVDD``
     - ``mrx_clk``
     - ``dac_clk``
     - ``mtx_clk``
   * - 10
     - ``VDD``
     - ``IOVDD``
     - ``IOVSS``
     - ``IOVDD``
   * - 11
     - ``IOVSS``
     - ``mrx_data[6]``
     - ``dac_data[6]``
     - ``mtx_data[6]``
   * - 12
     - ``adc_data[6]``
     - ``mrx_data[7]``
     - ``dac_data[7]``
     - ``mtx_data[7]``
   * - 13
     - ``adc_data[7]``
     - ``mrx_data[8]``
     - ``dac_data[8]``
     - ``mtx_data[8]``
   * - 14
     - ``adc_data[8]``
     - ``mrx_data[9]``
     - ``dac_data[9]``
     - ``mtx_data[9]``
   * - 15
     - ``adc_data[9]``
     - ``mrx_data[10]``
     - ``dac_data[10]``
     - ``mtx_data[10]``
   * - 16
     - ``adc_data[10]``
     - ``mrx_data[11]``
     - ``dac_data[11]``
     - ``mtx_data[11]``
   * - 17
     - ``adc_data[11]``
     - ``IOVSS``
     - ``IOVDD``
     - ``IOVSS``
   * - 18
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - 19
     - ``adc_ovr``
     - ``spi_sck``
     - ``spi_miso``
     - ``uart_rx``
   * - 20
     - ``rst_n``
     - ``spi_cs_n``
     - ``irq``
     - ``uart_tx``
   * - 21
     - ``test_mode``
     - ``spi_mosi``
     - ``alarm_n``
     - ``scan_en``

.. list-table:: Pad cells
   :header-rows: 1

   * - Pad cell
     - Count
     - Pins
   * - ``sg13g2_IOPadIn``
     - 34
     - every input
   * - ``sg13g2_IOPadOut30mA``
     - 29
     - ``mrx_data``, ``mrx_clk``, ``dac_data``, ``dac_clk``, ``irq``, ``alarm_n``, ``uart_tx``
   * - ``sg13g2_IOPadOut16mA``
     - 1
     - ``spi_miso``
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 6 and 6
     - core supply
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 4 and 4
     - pad ring supply

Revision C (releases 2.0 to 2.2) puts the 24 data outputs of ``mrx_data`` and ``dac_data`` and the
forwarded clocks ``mrx_clk`` and ``dac_clk`` on ``sg13g2_IOPadOut16mA`` instead, which cuts the
pads' internal power in the peak window from 37.4 to 11.2 mW (runs 020 and 025). Its pad table is then 3 ``sg13g2_IOPadOut30mA``
(``irq``, ``alarm_n``, ``uart_tx``) and 27 ``sg13g2_IOPadOut16mA``, on the same sites. The board
sees slower edges on those 26 pins. From the kit's Liberty, into 10 pF with a 0.1 ns input slew:

.. list-table:: Output pads of ``mrx_data``, ``dac_data``, ``mrx_clk`` and ``dac_clk``
   :header-rows: 1

   * - Corner
     - Release 1.0 and 1.1, 30 mA: delay / transition, rise and fall
     - Releases 2.0 to 2.2, 16 mA: delay / transition, rise and fall
   * - slow (1.08 V, IOVDD 3.0 V, 125 C)
     - 4.11 and 3.91 ns / 2.44 and 2.54 ns
     - 4.27 and 4.05 ns / 3.75 and 3.55 ns
   * - typical (1.2 V, 3.3 V, 25 C)
     - 2.54 and 2.19 ns / 1.62 and 1.67 ns
     - 2.60 and 2.26 ns / 2.45 and 2.26 ns
   * - fast (1.32 V, 3.6 V, -40 C)
     - 1.83 and 1.46 ns / 1.18 and 1.22 ns
     - 1.84 and 1.50 ns / 1.73 and 1.61 ns

Data and clock of each bus pass alike pads, so the timing at the receiver's pins stays within the
locked budgets. A board whose receivers need sharper edges than 3.8 ns into 10 pF at the slow
corner should keep its trace load lower.

Every pad has a 70 x 70 um bond pad on its outer edge, and the chip's ports are these bond pads
on TopMetal2. Their positions are in the LEF abstract that ``make handoff`` writes,
``build/handoff/jaufen_ifm.lef``, with one pin rectangle for each signal pad and one for each pad
of a supply net. Bonding diagrams should be drawn from that file. Read from the abstract of run
012, the bond pads sit on a 93 um pitch, and their centres lie 105 um in from the die edge.

Supplies
~~~~~~~~

The core runs from VDD at 1.2 V (the sign-off corners are 1.08 V at 125 C, 1.2 V at 25 C and
1.32 V at -40 C), and the signal pads from IOVDD at 3.3 V (3.0 V to 3.6 V at the same corners).
Every side has three core supply pads, two VSS and one VDD on the west and east, two VDD and
one VSS on the north and south. They feed the pad ring's core rails, which are strapped to the
core ring at every pad slot. The IR-drop analysis places its feed points on the straps beside
each of the twelve pads, so its figures hold only with all of them bonded.

Power is counted over the steady-state window of the bench's workload run, 2,637,600 to
2,842,400 ns, which carries the peak traffic. Runs up to 019 counted it over the whole run, which
is mostly table loads over SPI; those figures are given beside the window's.

.. list-table:: Core supply (sign-off ``ir`` and ``power``)
   :header-rows: 1

   * - Figure
     - Limit
     - Releases 1.0 and 1.1, window (run 020)
     - Releases 1.0 and 1.1, whole run (run 012)
     - Release 2.0, window (run 025)
     - Release 2.2, window (run 029)
   * - Power on the peak workload
     - none
     - 163.84 mW, pads 119.82 mW
     - 54.4 mW
     - 133.07 mW, pads 93.69 mW
     - 132.81 mW, pads 93.68 mW
   * - Static drop at the workload's power
     - 1.6% a rail
     - VDD 0.259%, VSS 0.241%
     - VDD 0.194%, VSS 0.175%
     - VDD 0.235%, VSS 0.197%
     - VDD 0.254%, VSS 0.226%
   * - Static drop at 1.25 times that power
     - 2% a rail
     - VDD 0.324%, VSS 0.301%
     - VDD 0.242%, VSS 0.219%
     - VDD 0.294%, VSS 0.246% (``make check-ir``)
     - VDD 0.317%, VSS 0.283% (``make check-ir``)
   * - Worst current against its limit at 1.25 times that power
     - 1
     - 0.539
     - 0.356
     - 0.476 (``make check-current-density``)
     - 0.489 (``make check-current-density``)

The pads' own current and the IOVDD and IOVSS nets are not part of that analysis. The hand-off's
IR report maps the drop at each cell's supply pin at the workload's power (run 012, over the whole
workload run, VDD first):

.. image:: images/ir_VDD.png

.. image:: images/ir_VSS.png

Clocks and pin timing
---------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Relation
   * - ``clk_sample``
     - input, west site 1
     - 100 MHz (20 MHz in scan shift)
     - the chip's reference
   * - ``mtx_clk``
     - input, south site 9
     - 50 MHz
     - frequency-locked to ``clk_sample`` at unknown phase, absorbed by the transmit FIFO
   * - ``spi_sck``
     - input, north site 19
     - up to 20 MHz, mode 0
     - asynchronous
   * - ``dac_clk``
     - output, east site 9
     - 100 MHz
     - ``clk_sample`` forwarded with its own polarity
   * - ``mrx_clk``
     - output, north site 9
     - 50 MHz
     - ``clk_sample`` divided by two, 1 during even cycles from cycle 0

Both forwarded clocks leave through pads like their data's, 30 mA in releases 1.0 and 1.1 and 16 mA
in releases 2.0 to 2.2. ``dac_clk`` is the sample clock
passed through a mux cell with the clock on its select, so it runs whenever ``clk_sample`` runs,
reset included. ``mrx_clk`` comes from a divide-by-two flop on the
``clk_sample`` leaf that also clocks the ``mrx_data`` flops, and it is held low while the
datapath is in reset. Every ``dac_data`` and ``mrx_data`` bit passes three
``sg13g2_dlygate4sd3_1`` cells after its output flop, so the data at the pin changes after its
clock edge. The plan estimated this lag at about 1.5 to 2 ns at the slow corner. It is what holds
the receivers' hold time, since data and clock leave through like pads.

The DDR and forwarded interfaces work as follows.

- ``mtx_data`` is captured on both edges of ``mtx_clk``. The word on a rising edge is the earlier
  sample of a pair, and the word on the following falling edge is the later one.
- ``mrx_data`` changes once per ``clk_sample`` cycle. The modem captures on both edges of
  ``mrx_clk``, and the edge that leaves with cycle n+1 captures the word that left with cycle n,
  so a rising edge captures the word of an odd cycle.
- ``dac_data`` carries the word of cycle n, and the DAC latches it on the rising ``dac_clk`` edge
  of cycle n+1. This leaves the chip's output path the full period less the DAC's 4.0 ns, data
  lag included.

The budgets below are the locked limits' port budgets, and the constraints set them the same way.
Every delay is referenced to the clock at the chip's pin, the board load is 10 pF and the board
driver is modelled as a ``sg13g2_buf_4``. An input delay is the time after the reference edge
within which the board changes the pin, from 0 ns to the figure given. An output delay is the
setup time that the receiver and the board need before the reference edge, with 0 ns of hold
after it. The slack columns give the worst functional endpoint of each interface in sign-off's
timing tables of run 012, in the ``func`` mode, with the scan data inputs left out (``bist``
gives the same).

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Pins
     - Reference edge
     - Budget
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
   * - ``adc_data``, ``adc_ovr``
     - ``clk_sample`` rising
     - input 4.5 ns
     - +2.201
     - +0.171
   * - ``mtx_data``
     - ``mtx_clk`` rising and falling
     - input 4.5 ns at each edge
     - +1.441
     - +0.436
   * - ``dac_data``
     - ``dac_clk`` rising
     - output 4.0 ns
     - +0.866
     - +0.410
   * - ``mrx_data``
     - ``mrx_clk`` rising and falling
     - output 5.0 ns at each edge
     - +0.773
     - +0.333
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck`` falling
     - input 20 ns
     - +0.550
     - +25.752
   * - ``spi_miso``
     - ``spi_sck`` rising
     - output 20 ns
     - +21.462
     - +2.588
   * - ``irq``, ``alarm_n``, ``uart_tx``
     - none (asynchronous)
     - 5 ns from the launching register to the pin, the board taking 5 ns of a 10 ns bound
     - +0.201
     - not timed
   * - ``rst_n``, ``uart_rx``
     - none (asynchronous)
     - 5 ns from the pin to the first flop, the board taking 5 ns of a 10 ns bound
     - +0.641 (``rst_n`` recovery), +0.351
     - not timed

The hold slack on ``dac_data`` and ``mrx_data`` is in effect the data lag at the pins at the fast
corner, with the derates applied and less the 50 ps hold uncertainty. The tight
``spi_mosi`` setup follows from the host driving on the falling edge. The 20 ns input delay leaves
5 ns of a 50 ns period before the capturing rising edge. ``test_mode`` is static and timed in no
mode, and ``scan_en`` is timed only in scan (below).

The sample clock reaches the flops 2.653 to 3.014 ns after its pad, with 0.361 ns of skew over
5,134 sinks (``make check-clock`` on the extracted wires of run 012), against 3.5 ns and 0.6 ns.

Resets
------

The chip has one reset pin and two register resets. The ``clk_sample`` and ``mtx_clk`` logic
releases them through two-flop synchronizers of its own, one for each reset and clock. The SPI
side has none.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Logic
     - Clock
     - Reset
     - Released
   * - register file, host windows, self-test
     - ``clk_sample``
     - ``rst_n``
     - at the second ``clk_sample`` edge after ``rst_n`` rises
   * - sample datapath
     - ``clk_sample``
     - ``rst_n`` or CTRL.DP_RST
     - cycle 0 is the third ``clk_sample`` edge after the edge that clears DP_RST
   * - transmit capture
     - ``mtx_clk``
     - ``rst_n`` or CTRL.MTX_RST
     - through a synchronizer on ``mtx_clk``
   * - transmit FIFO, write side
     - ``mtx_clk``
     - ``rst_n``, DP_RST or MTX_RST
     - at the second ``mtx_clk`` rising edge, first write on the third
   * - transmit FIFO, read side
     - ``clk_sample``
     - ``rst_n``, DP_RST or MTX_RST
     - with the datapath, at cycle 0
   * - SPI side
     - ``spi_sck``
     - ``rst_n`` directly, and the frame logic also while ``spi_cs_n`` is high
     - at once, since ``spi_sck`` is idle while ``rst_n`` is released

The ``mtx_clk`` domain can leave reset only while the modem's clock runs. While ``rst_n`` is low,
every output is low except ``alarm_n`` and ``uart_tx``, which are high, and ``dac_clk`` runs.
While DP_RST is 1, ``mrx_data``, ``mrx_clk`` and ``dac_data`` are 0, and the ADC, modem and UART
inputs are ignored. While MTX_RST is 1 the DAC carries only the telemetry carrier. The interface
note (section "Resets") lists what each reset clears.

A frame is dropped when any of its rising ``spi_sck`` edges comes before the third ``clk_sample``
edge after ``rst_n`` rises, and taken whole otherwise, even if ``spi_cs_n`` fell while ``rst_n``
was low. The register side discards requests until it has seen the SPI side idle after the reset.
At 100 MHz the third edge comes at most 30 ns after ``rst_n`` rises.

Start-up
~~~~~~~~

We bring the chip up in this order, which is also the order the testbench follows.

#. Hold ``test_mode`` and ``scan_en`` low, ``spi_cs_n`` high and ``uart_rx`` high. Start
   ``clk_sample`` and ``mtx_clk``.
#. Pull ``rst_n`` low with ``clk_sample`` running, then release it (the testbench holds it for
   five cycles). CTRL then reads 0x0001, so the datapath stays in reset and the ``mtx_clk``
   domain runs.
#. Run the self-test if it is wanted (below), because it leaves every memory undefined.
#. Load both tilt tables (below).
#. Write the configuration registers (canceller, pilots, loss and AGC, telemetry, LOG_DIV,
   IRQ_ENABLE).
#. Write CTRL with DP_RST at 0 and the wanted enables (ADAPT_EN, LOG_EN, TLM_TX_EN, TLM_RX_EN) in
   one write.

From cycle 0 the transmit FIFO waits for four words and then runs, and both ports carry one
sample per cycle. An ADC word appears on ``mrx_data`` 20 cycles after its capture. To stop the
datapath, the host sets DP_RST again. The configuration registers and the memories keep their
contents.

Programming over SPI
--------------------

The host uses SPI mode 0 at up to 20 MHz. A frame is 48 bits while ``spi_cs_n`` is low: an 8-bit
command (0x02 write, 0x03 read), a 16-bit word address, eight turnaround bits during which MISO
returns the status byte, and 16 data bits. The status byte is 0x5A, or 0xDA while a memory window
is busy with the self-test. Between frames ``spi_cs_n`` must stay high for at least one
``spi_sck`` period, so a frame takes about 2.45 us at 20 MHz. A write takes effect at the second
``clk_sample`` edge after the first one that follows the 48th rising ``spi_sck`` edge. Reads have
no side effects, and unmapped addresses read 0. The interface note gives the frame bit by bit and
the whole register map.

.. list-table:: Registers used in these notes
   :header-rows: 1
   :widths: 10 16 12 62

   * - Addr
     - Name
     - Bits
     - Use
   * - 0x01
     - CTRL
     - 0
     - DP_RST, holds the sample datapath in reset (1 after ``rst_n``)
   * -
     -
     - 1
     - MTX_RST, holds the ``mtx_clk`` domain and the FIFO in reset
   * -
     -
     - 3
     - LOG_EN, history logging
   * -
     -
     - 7
     - LOG_FREEZE, logging stops on the loss alarm (revision B, reads 0 in release 1.0)
   * -
     -
     - 8
     - TABLE_SWAP, write 1 to swap the tilt tables, reads 1 while pending
   * -
     -
     - 9
     - BIST_START, write 1 to start the self-test
   * - 0x02
     - STATUS
     - 0 to 3
     - BIST_DONE, BIST_FAIL, BIST_REFUSED (sticky), BIST_BUSY (live)
   * -
     -
     - 9
     - LOSS_ALARM, the loss alarm was raised (sticky)
   * -
     -
     - 10
     - RST_REFUSED, a write that cleared DP_RST during the self-test (sticky)
   * -
     -
     - 11
     - TABLE_ACTIVE, the table that feeds the equalizer (live)
   * - 0x03
     - IRQ_ENABLE
     - 13:0
     - ``irq`` is the OR of the enabled sticky STATUS bits
   * - 0x04
     - BIST_RESULT
     - 7:0
     - one fail flag per memory (below)
   * - 0x18
     - LOG_DIV
     - 15:0
     - cycles between snapshots, at least 16
   * - 0x20
     - LOG_PTR
     - 9:0
     - the next history entry to be written

Every write to CTRL writes all of its bits, so the host keeps a copy and changes only the bits it
means to. Sticky STATUS bits are cleared by writing 1 to them.

Tilt tables
~~~~~~~~~~~

The equalizer has 15 symmetric taps set by eight coefficients, ``h0`` to ``h7`` with ``h7`` in
the centre, signed 16-bit with 1.0 = 16384. Each of the 64 tilt indices owns eight coefficients,
and coefficient ``hj`` of index i is at address 0x1000 + 8i + j. A table is therefore 512 writes,
about 1.3 ms at 20 MHz. The host window always reaches the shadow table, and the equalizer always
reads the active one.

To load both tables while DP_RST is 1:

#. Write the first set to 0x1000 to 0x11FF.
#. Write CTRL with TABLE_SWAP set. With the datapath in reset the swap takes effect at once.
   Read CTRL until TABLE_SWAP reads 0.
#. Write the second set to 0x1000 to 0x11FF. It is now the shadow set.

In operation, the host loads the shadow table, sets TABLE_SWAP and waits for it to read 0. The
swap waits for any coefficient fetch in progress, flips the tables at the end of that cycle and
starts a fetch of the current index from the new table. The old active table then becomes the
shadow. The host must not write the shadow table while TABLE_SWAP reads 1, because such a write
can land in the table that is about to become active. STATUS.TABLE_ACTIVE tells which macro
feeds the equalizer.

History ring
~~~~~~~~~~~~

The ring holds 1024 entries of 256 bits across the four history banks. The host sets LOG_DIV and
then LOG_EN, and the logger writes a snapshot every LOG_DIV cycles at LOG_PTR, which then
advances modulo 1024. The 16-bit word q (bits 16q+15 to 16q) of bank b in entry e is at address
0x4000 + 16e + 4b + q, so an entry is 16 reads from 0x4000 + 16e. The newest entry is
LOG_PTR - 1 (modulo 1024). Field positions in an entry are in the interface note (section
"History entry").

A host access that meets a logger write on the same bank waits one cycle. Snapshots are at least
16 cycles apart, so the host never waits longer and sees no difference. LOG_PTR returns to 0 with
DP_RST, while the entries stay. The host can write the ring as well, for example to clear it.

Logging stop on the loss alarm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B can keep the ring as it stood when the loss alarm was raised, whatever the host's
latency. CTRL bit 7, LOG_FREEZE, is live in revision B, where release 1.0 read it as 0. While
LOG_FREEZE is 1 and STATUS bit 9 (LOSS_ALARM) is 1, the logger stops and CTRL bit 3 (LOG_EN)
reads 0. The interface note (section "Logging stop on the loss alarm") gives the exact cycles.

Every CTRL write writes bit 7 as well, so drivers must keep LOG_FREEZE in their copy of CTRL and
write it as 1 in every CTRL write while the freeze is wanted, the writes that set DP_RST,
TABLE_SWAP or BIST_START included. A driver that writes fixed CTRL values clears the bit. Only
``rst_n`` resets it, and the datapath reset and the self-test leave it as it is.

LOG_EN must also come from the copy. During the freeze CTRL bit 3 reads 0 while the stored bit
stays 1, so a read-modify-write of CTRL stores LOG_EN = 0, and logging then stays off after the
ring is re-armed. A CTRL write that sets LOG_EN during the freeze stores it but does not restart
the logger.

We arm the freeze as follows.

#. Write CTRL with LOG_FREEZE set and the other bits from the copy, LOG_EN set if logging should
   run.
#. Clear STATUS bit 9 by writing 0x0200 to STATUS (0x02). The live alarm sets the bit again in
   every cycle in which it is present (``alarm_n`` low), so read STATUS back and repeat the clear
   once the alarm has gone.
#. Set IRQ_ENABLE bit 9 if ``irq`` should signal the alarm.

While STATUS bit 9 is 1 and LOG_FREEZE is 1, the logger stays stopped, so it does not start
until the clear of the second step has held. The ring has frozen when STATUS bit 9 reads 1, CTRL
bit 3 reads 0 although the copy has LOG_EN set, and LOG_PTR stands still over more than one
snapshot interval.

To read a frozen ring, the host reads LOG_PTR and walks back from entry LOG_PTR - 1 (modulo 1024).
The timestamp of entry e is the word at 0x4000 + 16e (bits 15:0) with the word at 0x4000 + 16e + 1
(bits 31:16). An entry is valid while its timestamp equals the newer entry's timestamp minus the
snapshot interval (LOG_DIV, or 16 where LOG_DIV is below 16), modulo 2^32. The walk stops at the
first entry that breaks this step, or after 1,024 entries. The step is needed because the ring
may not have wrapped since power-up, the last datapath reset or a self-test, and the entries
beyond the valid ones are then stale. A pause of logging breaks the step too, so the walk ends at
the pause. The newest entry is the snapshot of the alarm's own cycle or of the last sampling cycle before it.
The ring must be read before DP_RST or a self-test, because LOG_PTR returns to 0 with DP_RST and
the self-test leaves the ring undefined.

To re-arm after the read-out, the host clears STATUS bit 9 again by writing 0x0200 to STATUS.
Logging resumes at once at entry LOG_PTR if the stored LOG_EN is 1, and the new entries overwrite
the ring from there on. A host that wants the ring kept writes CTRL with LOG_EN at 0 before the
clear.

Memory self-test
----------------

The self-test runs March C- over all eight SRAMs at once through their BIST ports, one operation
per cycle at 100 MHz, first with the all-zero background and then with 0x5555 repeated. It is
started over SPI only while the datapath is in reset.

#. Make sure CTRL.DP_RST is 1. Clear STATUS by writing 0xFFFF, and set IRQ_ENABLE bit 0 if
   ``irq`` should signal the end.
#. Write CTRL with BIST_START and DP_RST set.
#. Poll STATUS until BIST_DONE is 1, or wait for ``irq``. The test takes 20,480 operation
   cycles, about 205 us.
#. Read BIST_FAIL in STATUS and the per-memory flags in BIST_RESULT. Clear the sticky bits.
#. Reload both tilt tables before releasing DP_RST. The history ring and the telemetry buffers
   are left undefined as well.

.. list-table:: BIST_RESULT (0x04), 1 for a failing memory
   :header-rows: 1

   * - Bit
     - Memory
   * - 0 to 3
     - history banks 0 to 3 (1024x64)
   * - 4, 5
     - tilt tables 0 and 1 (256x32)
   * - 6, 7
     - telemetry buffers 0 and 1 (256x16)

A start while DP_RST is 0 or while a test runs is refused and sets BIST_REFUSED. While the test
runs, register accesses work as usual. Window reads return 0 with the status byte 0xDA, and
window writes are dropped. A write that would clear DP_RST leaves it at 1 and sets RST_REFUSED
until ``A_BIST_EN`` has been low for a cycle, while the other bits of that write take effect.

The testbench's run ``bist`` goes through this sequence, including a refused start and a refused
release. In run 012 sign-off's ``bench`` check ran it on the RTL, and its ``gatesim`` check on
the synthesized and final netlists (kit cell and SRAM models, no timing) from four start states
each.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - RTL
     - ``BENCH PASS``, ``irq`` 20,489 cycles after the start took effect
   * - synthesized netlist
     - ``BENCH PASS`` from every start state, ``irq`` 20,489 cycles after the start took effect
   * - final netlist
     - ``BENCH PASS`` from every start state, ``irq`` 20,489 cycles after the start took effect

The run ``bist_faults`` plants stuck read-data bits and address lines in every memory (the plan,
"Self-test with planted faults"). It passed in the same checks of run 012 on all three designs,
with BIST_RESULT 0x53 after the first pass and 0xAC after the second, so the self-test's fail
path has been seen in simulation. Coupling, transition and write-side faults are not planted.

Scan test
---------

Every flop outside the spare clusters is a scan flop (``sg13g2_sdfrbpq``), stitched by location
into eight chains. Chain k enters on ``adc_data[k]`` and leaves on ``dac_data[k]``, for k = 0 to 7.

- ``test_mode`` = 1 selects scan test. The ``mtx_clk`` and ``spi_sck`` trees then take
  ``clk_sample`` through a mux cell at their roots, so every flop is clocked from the
  ``clk_sample`` pad. Every reset pin follows ``rst_n`` alone, the synchronizers are bypassed,
  and the DP_RST, MTX_RST and chip-select resets are inactive. The SRAMs' ``A_MEN``,
  ``A_BIST_MEN`` and ``A_BIST_EN`` are forced low.
- ``scan_en`` = 1 shifts and 0 captures. Clock gates take ``scan_en`` as their test enable.
- Shift runs at 20 MHz on the ``clk_sample`` pad. ``rst_n`` must be high while shifting, because
  a low ``rst_n`` clears every flop.
- In the ``shift`` constraints every input has 10 ns of input delay and every output 10 ns of
  output delay against the ``clk_sample`` pad, at a 50 ns period. The shift simulation applies
  scan-in 5 ns after the rising edge and samples scan-out 5 ns before the next.

Chain lengths come from ``python3 scripts/scan_chains.py build/flow/final/6_final.v --include
build/hr_work/scan_chains.svh --list build/hr_work/chains.txt`` on the final netlist of run 012.
The script needs ``--include``, where it writes the shift testbench's parameters.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Lockup latches
     - Falling-edge flops
     - Shifts
   * - 0
     - ``adc_data[0]``
     - ``dac_data[0]``
     - 648
     - 1
     - 12
     - 647
   * - 1
     - ``adc_data[1]``
     - ``dac_data[1]``
     - 661
     - 1
     - 0
     - 661
   * - 2
     - ``adc_data[2]``
     - ``dac_data[2]``
     - 649
     - 0
     - 0
     - 649
   * - 3
     - ``adc_data[3]``
     - ``dac_data[3]``
     - 648
     - 0
     - 0
     - 648
   * - 4
     - ``adc_data[4]``
     - ``dac_data[4]``
     - 649
     - 2
     - 0
     - 649
   * - 5
     - ``adc_data[5]``
     - ``dac_data[5]``
     - 654
     - 2
     - 0
     - 654
   * - 6
     - ``adc_data[6]``
     - ``dac_data[6]``
     - 648
     - 0
     - 0
     - 648
   * - 7
     - ``adc_data[7]``
     - ``dac_data[7]``
     - 649
     - 0
     - 0
     - 649

The chains hold all 5,206 scan flops and six lockup latches, and no chain is inverted. Chain 0
starts with the twelve falling-edge flops of the ``mtx_data`` capture. The first of them takes
its bit in the same cycle as it is applied, so chain 0 needs one shift less than it has flops. A
tester must shift each chain by the number in the last column before its first bit reaches the
scan-out pin.

``make check-scan``, run by ``make signoff`` on the final netlist of run 012, traced the same
chains and shifted a 70-bit pattern through all eight in 1,400 cycles (``PASS scan-shift``),
with the SRAM enables low throughout. Sign-off timed the ``shift`` mode in run 012 with
+10.588 ns of setup at the slow corner and +0.093 ns of hold at the fast corner. No test
patterns have been generated, so capture and fault coverage are unmeasured.

Hand-off views
--------------

``make signoff`` rebuilds revision C's layout up to the final GDS where it is out of date and runs
the sign-off command on it. ``make handoff`` then writes the views of that layout into
``build/handoff_revc/`` without rerunning a stage. It fails if the routed database or the final GDS
is missing, or if the routed database differs from the one beside the GDS, so that it never mixes
two layouts. Release 1.0's views (``build/handoff/``) and revision B's (``build/handoff_revb/``)
come from their own builds, at the commit that the README names.

The timing models and the SPEF describe the chip as the flow's own timing sees it. They read the
platform's standard-cell Liberty, which the ECO, the stage reports and the filled-database timing
also read, and the SPEF leaves out the 64 port nets between the bond pads and the pad cells, so
that those keep their pin loads. The layout tool's extraction puts about 1.5 pF on each pad's
bond-side pin. Sign-off's extraction sees about 0.2 pF on each of these nets, which the views do
not carry; on an output that is 2% of its 10 pF board load. In release 2.2's hand-off (run 029)
each SPEF holds 46,189 nets.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``jaufen_ifm.gds``
     - the final GDS, with pad ring, bond pads, seal ring and fill
   * - ``jaufen_ifm.v``
     - the routed netlist without supply pins, physical-only cells or bond pads
   * - ``jaufen_ifm_pg.v``
     - the routed netlist with supply pins and every cell except the core fill, as LVS sees it
   * - ``jaufen_ifm.lef``
     - the abstract, 2,625 x 2,625 um, with the bond pads as pins on TopMetal2
   * - ``jaufen_ifm_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - timing models of the ``func`` mode with propagated clocks, one for each corner
   * - ``jaufen_ifm_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``, ``_fast_1p32V_m40C.spef``
     - extracted parasitics, one file for each corner name
   * - ``jaufen_ifm_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - the constraints of each mode, flattened

For release 1.0, run 012's ``make handoff`` wrote all 13 views, the GDS at 170 MB and each SPEF at
63 MB, with every net in the SPEF. Note
that the kit has one extraction rule set, so the three SPEF files carry the same extracted values
and differ only in their capacitance unit, 1.12 pF at the slow corner, 1 pF at the typical and
0.88 pF at the fast one, the scale that sign-off's extraction applies. In the files of run 012
each holds 46,980 nets (a count of their ``*D_NET`` records). The timing models are built
without the input driving cell, which would otherwise add its delay to every input arc.

What is not signed off
----------------------

Run 012 ended ``SIGNOFF OPEN`` with 28 checks passed. The open items are listed in the README,
which holds the current state, and those that sign-off reads are in ``signoff/pending``. The ones
that matter for integration are these.

- Sign-off's ``routing`` check counts the bond pads' TopMetal2 ports as signal wiring above
  Metal5. No signal wire lies above Metal5 (``make check-signal-layers``), and the item is listed
  as a fault of the command.
- The layout tool's extraction puts about 1.5 pF on each pad's bond-side pin, which sign-off's
  extraction does not see, so the flow leaves the port nets out of its own timing.
- The fill lives only in the GDS, so sign-off's timing does not include its coupling. The flow's
  own timing of the filled database (``make check-fill-timing``, the router's extraction) gave
  +0.029 ns of setup and +0.071 ns of hold with the fill in run 012.
- The design-rule check of every sign-off run leaves out the kit's extra rules at this size. They
  ran apart on the same layout in run 014b (``make drc-extra``): 863 rules, no marker. No run
  counts the 1,099 markers where the bond pads meet their I/O cells, inside the kit's cells.
- The current density of the power grid is an own check on sign-off's IR currents, not a check
  of the sign-off command. In run 012 the first version of the script failed: it could not place
  12,990 segments of the pad ring and the via stacks. With the script fixed (commit 95f7089) it
  passed on the same run's currents at 1.25 times the workload, at most 0.36 of the technology
  LEF's limit (Metal1 cell pins). Metal that no shape of the layout holds is judged at the
  layer's minimum width.
- The cell count is 39,572 in run 012 against the planned 32,000, with the canceller at six taps.
- The testbench leaves some faults unseen (coupling, transition and write-side memory faults
  among them), and three mutants survive in run 012.
