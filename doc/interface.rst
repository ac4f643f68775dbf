Horsefly-RX interface
=====================

This document specifies what is seen at the pins and in the registers of
horsefly_rx, fully enough to verify the chip from them.
Processing and timing inside the chip are in ``specification.rst``.

Pad ring
--------

The ring has 64 pads.
North and south pads are listed from west to east, east and west pads from
south to north.
Outputs use 16 mA pads (sg13g2_IOPadOut16mA), inputs sg13g2_IOPadIn.

.. list-table::
   :header-rows: 1

   * - side
     - pads in order
   * - south (22)
     - iovdd_s0, iovss_s0, rx_data[0] to rx_data[7], rx_valid, rx_frame,
       port_clk, sb_ready, sb_valid, sb_slot, sb_data[0] to sb_data[3],
       iovdd_s1, iovss_s1
   * - north (14)
     - vdd_n0, vss_n0, spi_sck, spi_csn, spi_mosi, spi_miso, iovdd_n,
       iovss_n, core_clk, rst_n, slot_sync, irq, vdd_n1, vss_n1
   * - east (15)
     - vdd_e0, vss_e0, scan_in[0] to scan_in[3], iovdd_e, iovss_e, scan_en,
       scan_out[0] to scan_out[3], vdd_e1, vss_e1
   * - west (13)
     - vdd_w0, vss_w0, scan_in[4] to scan_in[7], test_mode, scan_out[4] to
       scan_out[7], vdd_w1, vss_w1

Core supply (VDD, VSS) enters only through the six vdd and six vss pads.

Signal pins
-----------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - core_clk
     - in
     -
     - 115.2 MHz processing clock
   * - port_clk
     - in
     -
     - 28.8 MHz board-port clock
   * - rst_n
     - in
     - async
     - chip reset, active low
   * - slot_sync
     - in
     - async
     - a rising edge marks the next instant as the first of a slot
   * - rx_data[7:0]
     - in
     - port_clk
     - record bytes
   * - rx_valid
     - in
     - port_clk
     - rx_data holds a byte
   * - rx_frame
     - in
     - port_clk
     - with the first byte of channel 0 of every instant
   * - sb_data[3:0]
     - out
     - port_clk
     - one soft bit
   * - sb_valid
     - out
     - port_clk
     - sb_data and sb_slot hold a soft bit
   * - sb_slot
     - out
     - port_clk
     - first soft bit of the round that carries symbol 0 of a slot
   * - sb_ready
     - in
     - port_clk
     - the board takes the soft bit
   * - spi_sck, spi_csn, spi_mosi
     - in
     - spi_sck
     - SPI target, mode 0
   * - spi_miso
     - out
     - spi_sck
     - SPI read data
   * - irq
     - out
     - core_clk
     - level interrupt, asynchronous to the host
   * - scan_in[7:0], scan_out[7:0], scan_en, test_mode
     - in, out
     -
     - scan chains 0 to 7, shift enable and test mode

In the functional mode test_mode and scan_en are held at 0.

Board port input
----------------

Bytes are taken on rising port_clk edges where rx_valid is high; gaps with
rx_valid low may fall anywhere.
One record per channel and instant has six bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - I_A[11:4]
   * - 1
     - I_A[3:0], Q_A[11:8]
   * - 2
     - Q_A[7:0]
   * - 3
     - I_B[11:4]
   * - 4
     - I_B[3:0], Q_B[11:8]
   * - 5
     - Q_B[7:0]

Components are 12-bit two's complement, antenna A first.
An instant is 96 records (576 bytes) in channel order, and rx_frame is high
with its first byte and with no other byte.

Instants come at 24 ksps, one frame byte per 1,200 port_clk cycles on
average.
A frame byte may come early or late, but no n x 1,200 consecutive port_clk
cycles (n = 1, 2, ...) may hold more than n + 1 frame bytes.
This holds whenever each instant's frame byte falls inside its own window
of 1,200 cycles, the windows following each other, wherever in its window
the frame byte falls and however many bytes follow it.
Under this rule no record is lost at the ingress FIFO.
Denser frame bytes can fill it, and a record that finds it full is dropped
with the rest of its instant and counted in RX_DROPPED.
That instant is then completed with zero records, so no later record is
taken as another channel's.

Framing errors are counted in FRAME_ERRORS, one for each cut instant, one
for each run of bytes dropped after the 576th, and one for each ignored
tag:

* rx_frame on any byte other than the first of an instant: the partial
  record is dropped, the byte starts a new instant, and the channels that
  the cut instant lacks are completed with zero records;
* a byte after the 576th without rx_frame: bytes are dropped until the next
  rx_frame;
* a slot tag on an instant that is not a multiple of four instants after
  the last accepted tag: the tag is ignored.

slot_sync is synchronized into port_clk.
Its rising edge tags the first instant whose rx_frame byte comes at least
four port_clk cycles later; it must not rise within the four cycles before
a frame byte.
A high time of three port_clk cycles or more is required.
A rise while rst_n or CTRL[1] holds the port in reset is ignored, even when
slot_sync is still high at the release.
A rise whose frame byte comes after rst_n or CTRL[1] has reset the port tags
nothing.
The port leaves reset three port_clk edges after rst_n rises or CTRL[1] is
cleared, and a rise counts only once slot_sync has been sampled low after
that.
Slots must be a multiple of four instants long, and at least 20 symbols long
for the tail of every burst to leave with its own slot's end states.

Soft-bit output
---------------

A soft bit moves on a rising port_clk edge where sb_valid and sb_ready are
both high.
sb_valid, sb_data and sb_slot hold until then, and sb_valid never waits for
sb_ready.
The stream is positional: every round carries 192 soft bits, two per
channel in channel order, and the first of each channel's pair is its first
bit.
sb_slot is high with the first soft bit (channel 0) of the round whose
symbols are the first of a slot.
Round t carries each channel's symbol t - 19.

.. list-table::
   :header-rows: 1

   * - nibble
     - meaning
   * - bit 3
     - hard decision
   * - bits 2:0
     - confidence, 0 (none) to 7
   * - 0
     - erasure, sent for the first 19 rounds after a restart

A soft bit of the first bit b1 and of the second bit b0 maps the symbol as
follows (H-CPM levels and H-DQPSK phase steps): 01 is +3 (+135 degrees),
00 is +1 (+45), 10 is -1 (-45) and 11 is -3 (-135).

Only whole rounds leave the chip.
When the soft-bit FIFO (42 rounds, 7.0 ms) has no room at the start of a
round, the round is dropped whole and OVERFLOW_ROUNDS counts it, so the
stream stays aligned.
After any reset the first soft bit is channel 0 of a round.

SPI target
----------

SPI mode 0: spi_mosi is sampled on rising spi_sck edges, most significant
bit first, with spi_csn low for the frame.
spi_miso changes just after the rising edge that takes the previous bit, so
it is stable at the host's next rising edge.
The frame starts with a command byte ``{rw, addr[6:0]}`` (rw = 1 for a read).

* Write: two data bytes follow. The register is written once the sixteenth
  data bit has been taken. Later bits are ignored.
* Read: one dummy byte follows, then the register's 16 bits leave on
  spi_miso. The value is sampled in core_clk shortly after the command byte.

spi_miso is 0 outside the read data.
Raising spi_csn early abandons the frame and never repeats or cancels a
request that has been issued.
A frame under way when rst_n falls is ignored until spi_csn rises.
Once spi_sck has risen in a frame, the bits that follow a low rst_n issue no
request and leave spi_miso at 0.
A frame whose first rising edge comes after rst_n has risen is taken whole.
After power-up spi_csn must have been high before the first frame, since
only spi_csn high clears the flag that holds a cut frame.
Frames must be at least 300 ns apart, so that the request of one has been
taken before the next.

Registers
---------

Registers are 16 bits wide.
Unlisted addresses read 0 and ignore writes.
Every register is reset by rst_n only.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0x4852
     - identification
   * - 0x01
     - CTRL
     - RW
     - 0
     - [0] datapath soft reset, [1] port soft reset, [2] BIST start (write 1,
       reads 0)
   * - 0x02
     - STATUS
     - RO
     - 0x0003 during reset
     - [0] datapath down, [1] port down (the ingress FIFO is down, in every
       reset and during BIST), [2] restart busy, [3] BIST busy,
       [4] BIST done, [5] BIST fail, [6] BIST refused, [7] synchronized
       (a slot tag has been accepted since the restart)
   * - 0x03
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] framing error, [1] rx bytes dropped, [2] round dropped, [3] BIST
       done
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0
     - same bits; irq is high while any enabled status bit is set
   * - 0x05
     - FRAME_ERRORS
     - RO
     - 0
     - framing errors, saturating. Errors that come in one port_clk cycle
       are counted on consecutive cycles.
   * - 0x06
     - RX_DROPPED
     - RO
     - 0
     - rx bytes that reach the ingress FIFO in no record, saturating.
       These are the bytes refused in a reset, six for each record that
       finds the ingress FIFO full and for each later record of its instant
       (every record when the instant's marker finds it full), the partial
       record of a cut instant, the bytes after the 576th and the bytes
       before the first rx_frame after a reset. Each of them also sets
       IRQ_STATUS[1].
   * - 0x07
     - OVERFLOW_ROUNDS
     - RO
     - 0
     - rounds dropped at the soft-bit FIFO, saturating
   * - 0x08 to 0x0D
     - MODE0 to MODE5
     - RW
     - 0
     - bit b of MODEk sets channel 16k + b to monitor mode (H-DQPSK)
   * - 0x0E
     - BIST_FAIL
     - RO
     - 0
     - one bit per macro: [0..2] window, [3] context, [4..5] survivor,
       [6..7] soft bit
   * - 0x0F
     - ROUND_COUNT
     - RO
     - 0
     - rounds started since the restart, low 16 bits
   * - 0x10
     - SYMBOL_CYCLES
     - RO
     - 0
     - core_clk cycles between the starts of the last two channel-symbols
       that started back to back

A mode change takes effect at the next accepted slot tag, for the symbols
of the new slot.
When a hardware event and a write of 1 to the same IRQ_STATUS bit meet in
one cycle, the event wins and the bit stays set.

BIST start is refused unless CTRL[0] is already set by an earlier write.
BIST refused is then set and nothing else happens.
CTRL = 0x0005 written while CTRL[0] is clear is therefore refused, although
the same write sets CTRL[0] and holds the datapath in reset as usual.
An accepted start clears BIST done, BIST fail, BIST refused and BIST_FAIL,
sets BIST busy, and runs a March C- test on all eight macros at core_clk.
A start while BIST is busy is ignored, whatever CTRL[0] holds.
At the end BIST done is set, BIST_FAIL holds one bit per failing macro, and
IRQ_STATUS[3] is set.
The datapath stays in reset until the test has ended, whatever CTRL[0]
says, and restarts when CTRL[0] is then clear.

Resets
------

No port accepts a transfer while the logic behind it is in reset: rx bytes
are dropped and counted, sb_valid is low, and the SPI shift logic ignores
spi_sck.
Refused rx bytes are not framed.
After every reset that refuses rx bytes, byte assembly restarts at the next
rx_frame, and the bytes before it count in RX_DROPPED only.

.. list-table::
   :header-rows: 1

   * - reset
     - effect alone
   * - rst_n low
     - every flop but the SPI cut-frame flag; registers to their reset
       values; both crossing FIFOs empty; SPI idle. After release the datapath restarts.
   * - datapath soft reset (CTRL[0])
     - core_clk logic except the register file and memory BIST; both
       crossing FIFOs are taken down whole; after release the datapath
       restarts. Output resumes with channel 0 of the first new round.
   * - port soft reset (CTRL[1])
     - port_clk logic except the rx counters; both crossing FIFOs are taken
       down whole; sb_valid is low. After release the datapath restarts.
   * - spi_csn high
     - the SPI shift register and bit counter, and the flag that holds a
       frame cut by rst_n, only
   * - BIST
     - holds the datapath in reset while it runs; restart follows

A crossing FIFO is taken down as a whole: each side takes the other side's
state through its own synchronizer, a side is down while its own reset or
the other side's down state is seen, and neither side leaves reset before
the other has entered it.
A restart is defined in ``specification.rst``: the datapath writes its
initial context, drops records until a record with the slot tag arrives
after that, and sends erasures until each channel has 20 symbols of
survivors.

Order of competing requests
---------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requesters
     - outcome
   * - window macro
     - prefilter, tracker
     - tracker first; they touch different instants, so the order does not
       change any result
   * - u_context
     - tracker, add-compare-select, loop update, margin words, restart
     - fixed cycles of the channel-symbol slot; different channels, order
       free
   * - u_survivor0..1
     - add-compare-select, traceback, margin words, restart
     - fixed cycles of the slot; the entry read (symbol t - 19) is never the
       one written (symbol t)
   * - soft-bit FIFO
     - writer, reader
     - writer first; the reader waits
   * - IRQ_STATUS
     - event, write of 1
     - the event wins
   * - CTRL
     - SPI write, BIST hold
     - the hold keeps the datapath down until BIST has ended
