Pipirima-HFD interface
======================

The chip has 32 signal pads. Samples arrive on the west side and soft decisions leave on the east side, both on ``clk_link``. The host reads and writes registers over SPI on the north side, where the BIST and test controls also sit. The core clock and the reset enter on the south side.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 115 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``clk_link``
     - in
     -
     - link clock, 50 MHz, or slower down to 12.5 MHz, system-synchronous. A slower clock makes the readout wait for room in the transmit FIFO
   * - ``smp_data[7:0]``
     - in
     - ``clk_link``
     - sample bytes; scan inputs in ``test_mode``
   * - ``smp_valid``
     - in
     - ``clk_link``
     - qualifies every byte
   * - ``smp_frame``
     - in
     - ``clk_link``
     - marks the header byte of a sample packet
   * - ``sd_data[7:0]``
     - out
     - ``clk_link``
     - soft-decision bytes; scan outputs in ``test_mode``
   * - ``sd_valid``
     - out
     - ``clk_link``
     - high for the whole of an output packet
   * - ``spi_sck``
     - in
     -
     - SPI clock, up to 10 MHz, idles low
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI select, active low; high clears the SPI slave
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out, launched on the falling edge
   * - ``irq``
     - out
     - async
     - high while ``CONTROL.IRQ_ENABLE`` is set and any ``STATUS`` bit is set
   * - ``bist_start``
     - in
     - async
     - a rising edge starts a memory BIST pass
   * - ``bist_done``
     - out
     - async
     - high from the end of a pass until the next pass starts
   * - ``bist_fail``
     - out
     - async
     - OR of the nine sticky fail bits of the last pass
   * - ``test_mode``
     - in
     - static
     - scan test; low in functional operation and BIST
   * - ``scan_en``
     - in
     - static
     - scan shift enable; low in functional operation and BIST

Link timing
-----------

The link is system-synchronous and counts from the ``clk_link`` pin. Inputs are valid from 10 ns to 22 ns after a rising edge, so the chip samples them with an input delay of 2 ns minimum and 10 ns maximum. Outputs change at most 12 ns after the rising edge at the pin into a 10 pF load, which leaves the board 8 ns. This holds also when a datapath reset, a link reset or a BIST pass cuts an output packet. Only ``rst_n`` clears ``sd_valid`` and ``sd_data`` at once.

Sample packets
~~~~~~~~~~~~~~

A sample packet is five bytes with ``smp_valid`` high on each: a header, then I and Q of one sample, most significant byte first. ``smp_frame`` is high on the header and low on the other four. Bytes with ``smp_valid`` low are ignored, and gaps may appear anywhere in a packet.

.. list-table::
   :header-rows: 1

   * - header bits
     - meaning
   * - 3:0
     - channel (0 to 11; 12 to 15 are dropped, as are 6 to 11 when the chip has six channels)
   * - 4
     - frame start: this sample is phase 0 of data symbol 0 of a frame
   * - 5
     - block start: this frame is the first of an interleaver block (valid together with bit 4, ignored without it)
   * - 7:6
     - zero

A byte with ``smp_frame`` high always starts a new packet. Data bytes after the fourth and before the next header are ignored. A packet cut short by a header is dropped, and so is a packet whose header has bits 7 to 6 set. The receive FIFO holds 9 samples, 8 in its store and one in its output register. The output register loads only while ``clk_core`` runs. A complete packet that finds it full is dropped and sets ``STATUS.RX_OVERFLOW``. A packet dropped for any other reason does not set it. The sustained rate at full load is 460,800 samples/s, 4.6% of the link.

Output packets
~~~~~~~~~~~~~~

An output packet is nine bytes: a header and 16 soft values, two to a byte. ``sd_valid`` is high for all nine bytes and low for at least one cycle between packets. ``sd_data`` is 0 while ``sd_valid`` is low.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - meaning
   * - 0
     - 3:0
     - channel
   * - 0
     - 6:4
     - modulation code of the block
   * - 0
     - 7
     - first packet of a block
   * - 1 to 8
     - 3:0
     - soft value 2(i-1), signed, positive for a 0 bit
   * - 1 to 8
     - 7:4
     - soft value 2(i-1)+1

A block of 224 symbols gives 14 packets for each bit of its modulation. Soft values are in deinterleaved order (by columns, see the specification, Deinterleaver).

SPI
---

The slave uses mode 0, most significant bit first. ``spi_cs_n`` frames each transfer, and rising ``spi_cs_n`` clears the slave at once. The first byte is ``{read, address[6:0]}``.

- A write is three bytes: command with bit 7 low, then data bits 15 to 8 and 7 to 0. The register is written within five ``clk_core`` cycles after the 24th rising edge of ``spi_sck``. A transfer with fewer bits writes nothing.
- A read is four bytes: command with bit 7 high, a turnaround byte, then the data, bits 15 to 8 and 7 to 0, on ``spi_miso``. ``spi_miso`` is 0 during the command and the turnaround byte. The core samples the register within five ``clk_core`` cycles after the eighth rising edge, so the data of a read is the value at that time.
- An address that the map leaves out reads 0 and ignores writes.
- Bits after the 24th of a write and after the 32nd of a read are ignored. ``spi_miso`` is 0 throughout a write and after the data of a read.
- The slave loads the read data at the 16th rising edge if the core's answer to this read has crossed back by then, and otherwise the read returns 0. This never happens while five ``clk_core`` cycles last less than six ``spi_sck`` periods (43 ns at 115 MHz), because the core answers within five cycles.
- When ``clk_core`` stops, every later read returns 0. This holds also for a read that starts within a few core cycles of the previous read's end, when the core's answer to that read is still standing, because the slave ignores an answer that it already sees at the eighth rising edge.

The host keeps ``spi_cs_n`` high for at least 200 ns between transfers and after ``rst_n`` rises, and low for at least 100 ns after the last rising edge of ``spi_sck``. The first transfer after ``rst_n`` rises may start as soon as these 200 ns have passed. Input and output delays are 40 ns against ``spi_sck``.

Registers
---------

Registers are 16 bits wide. ``rst_n`` resets them. ``DOPPLER_INDEX``, ``DOPPLER_AVG`` and ``NOISE_VAR`` show datapath state and read 0 after a datapath reset or a BIST pass. No other reset changes a register. W1C bits are cleared by writing 1. Bits that a register does not name read 0 and ignore writes. With one solver lane the registers of channels 6 to 11 behave in the same way, and so do bits 11 to 6 of ``RING_OVF`` and ``FRAME_SLIP``. ``irq`` comes from a flop and follows ``CONTROL.IRQ_ENABLE`` and ``STATUS`` one core cycle later.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - R
     - 0x5048
     - constant
   * - 0x01
     - ``CAPABILITY``
     - R
     - see text
     - bits 3:0 channel count (12, or 6 with one lane), bits 5:4 solver lanes
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x0000
     - bit 0 ``DP_RESET``, bit 1 ``LINK_RESET``, bit 2 ``IRQ_ENABLE``
   * - 0x03
     - ``STATUS``
     - W1C
     - 0x0000
     - bit 0 ``RING_OVERFLOW``, 1 ``RX_OVERFLOW``, 2 ``PIVOT_CLAMP``, 3 ``DESIGN_FAIL``, 4 ``FRAME_SLIP``, 5 ``BIST_DONE``
   * - 0x04
     - ``RING_OVF``
     - W1C
     - 0x0000
     - bits 11:0, one a channel
   * - 0x05
     - ``FRAME_SLIP``
     - W1C
     - 0x0000
     - bits 11:0, one a channel
   * - 0x06
     - ``MAX_UPDATE_CYCLES``
     - R, write clears
     - 0x0000
     - longest update since the last clear, in core cycles (saturates at 0xFFFF)
   * - 0x07
     - ``LAST_UPDATE_CYCLES``
     - R
     - 0x0000
     - cycles of the latest update
   * - 0x08
     - ``BIST_RESULT``
     - R
     - 0x0000
     - bits 8:0 fail bits of ``u_ring0..2``, ``u_corr0..1``, ``u_coef0..1``, ``u_dint0..1`` in that order, bit 14 pass running, bit 15 done
   * - 0x09
     - ``BIST_CYCLES``
     - R
     - 0x0000
     - length of the last pass in core cycles
   * - 0x10 to 0x1B
     - ``MOD[ch]``
     - RW
     - 0x0001
     - bits 2:0 modulation code, taken at the next block start of the channel
   * - 0x20 to 0x2F
     - ``FF_TABLE[k]``
     - RW
     - see text
     - forgetting factor for Doppler index k, U0.16
   * - 0x30 to 0x3B
     - ``DOPPLER_INDEX[ch]``
     - R
     - 0x0000
     - bits 3:0 the index used by the latest update
   * - 0x40 to 0x4B
     - ``DOPPLER_AVG[ch]``
     - R
     - 0x0000
     - bits 31 to 16 of the averaged Doppler measure (U0.32)
   * - 0x50 to 0x5B
     - ``NOISE_VAR[ch]``
     - R
     - 0x0000
     - noise variance of the latest update, U2.14

``STATUS.RING_OVERFLOW`` and ``STATUS.FRAME_SLIP`` are set whenever a bit of ``RING_OVF`` or ``FRAME_SLIP`` is set, and each is cleared on its own. ``STATUS.PIVOT_CLAMP`` and ``STATUS.DESIGN_FAIL`` are set by any channel's update.

``FF_TABLE[k]`` resets to ``65536 - 2048 * (k + 1)``, from 0.969 at k = 0 to 0.5 at k = 15. With these values a channel that tracks settles near index 5 at 0.5 Hz and near 9 at 5 Hz, and even the longest memory still reads a lost channel as fast fading, so the index can't stick at 0. ``DOPPLER_INDEX`` and ``DOPPLER_AVG`` change when an update's Doppler measure ends, and ``NOISE_VAR`` when its channel solve ends. ``CAPABILITY`` reads 0x002C with two lanes, 0x003C with three and 0x0016 with one.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SPI write to a W1C register in the cycle where the core sets a bit of it
     - the bit is set afterwards (the set wins)
   * - SPI write to ``MAX_UPDATE_CYCLES`` in the cycle where an update ends
     - the register holds the cycles of that update
   * - SPI write to ``FF_TABLE`` or ``MOD`` while a channel uses it
     - the correlation unit reads ``FF_TABLE`` once in each update, when the Doppler measure has given its index, and ``MOD`` is taken at block starts, so every update and block uses one consistent value
   * - ring write and filter or correlation read on one macro in one cycle
     - the read is granted and the write waits one cycle, held in the receive path; no read ever targets the slot being written
   * - solver write-back and filter or correlation read of ``u_coef0``
     - the filter is granted first, then the solver, then the correlation unit. A channel's taps are written only while none of its filter jobs can run, so a filter job sees one complete tap set
   * - ``bist_start`` during traffic
     - the pass starts at once. Samples in flight and unsent soft values are lost, the link stays in reset for the pass, and the datapath restarts from reset. Registers keep their values, except ``DOPPLER_INDEX``, ``DOPPLER_AVG`` and ``NOISE_VAR``, which read 0
   * - ``bist_start`` while a pass runs
     - ignored
   * - receive FIFO full
     - the complete packet is dropped and ``STATUS.RX_OVERFLOW`` is set
   * - ring backlog of a channel at 112 symbols
     - the channel's pending filter jobs are dropped, its samples are ignored until the next frame-start flag, and its ``RING_OVF`` bit is set
   * - transmit FIFO full
     - the deinterleaver waits; nothing is lost
   * - two channels' blocks complete together
     - they are read out one after the other, lower channel first. When a readout ends, the lowest channel with a complete block is read out next
   * - SPI transfer cut short by ``spi_cs_n``
     - nothing is written; a read returns whatever bits were shifted
   * - receive FIFO overflow in the few link cycles before a datapath reset, a link reset or a BIST pass
     - ``STATUS.RX_OVERFLOW`` is set, because only ``rst_n`` clears the overflow request on its way to the core
   * - ``DP_RESET`` or ``LINK_RESET`` set in mid-traffic
     - see the specification, Clocks and resets; packets cut by the reset are lost, and the next packet on each side starts cleanly
