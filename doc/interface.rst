Interfaces
==========

This document fixes what is seen at the board ports, at the boundaries
between the shell and the lanes, on the network and in the register map.
The algorithm and the stored formats are in ``specification.rst``.

Board ports
-----------

Both images have the same 318 ports. ``K`` is the camera (0 to 3) and
``C`` the SDRAM channel (0 to 3) in the port names. Pin numbers and I/O standards come
from the generated constraint file (``constraints/board.lpf``), which
is written by ``scripts/gen_lpf.py`` from the package database and the
bank plan in that script.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Standard
     - Use
   * - ``ref_clk``
     - 1
     - in
     - LVCMOS18
     - 25 MHz board oscillator, PLL reference
   * - ``rst_n``
     - 1
     - in
     - LVCMOS33
     - board reset, active low
   * - ``camK_clk``
     - 4 x 1
     - in
     - LVCMOS18
     - camera k pixel clock, 74.25 MHz, on a PCLK pin
   * - ``camK_data[15:0]``
     - 4 x 16
     - in
     - LVCMOS18
     - BT.1120, Y on bits 15..8, Cb/Cr on bits 7..0
   * - ``sdC_clk``
     - 4 x 1
     - out
     - LVCMOS33
     - forwarded SDRAM clock, through an output DDR cell
   * - ``sdC_cke``, ``sdC_cs_n``, ``sdC_ras_n``, ``sdC_cas_n``, ``sdC_we_n``
     - 4 x 5
     - out
     - LVCMOS33
     - SDRAM command
   * - ``sdC_ba[1:0]``
     - 4 x 2
     - out
     - LVCMOS33
     - bank address
   * - ``sdC_a[12:0]``
     - 4 x 13
     - out
     - LVCMOS33
     - row and column address
   * - ``sdC_dqm[3:0]``
     - 4 x 4
     - out
     - LVCMOS33
     - byte masks
   * - ``sdC_dq[31:0]``
     - 4 x 32
     - inout
     - LVCMOS33
     - data, captured in I/O registers
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - 6
     - out
     - LVCMOS33
     - RGMII transmit, through output DDR cells
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - 6
     - in
     - LVCMOS33
     - RGMII receive, RXC on a PCLK pin
   * - ``mdc``, ``mdio``, ``phy_rst_n``
     - 3
     - out, inout, out
     - LVCMOS33
     - PHY management and reset
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - 3
     - in
     - LVCMOS33
     - host register port
   * - ``spi_miso``, ``spi_irq_n``
     - 2
     - out
     - LVCMOS33
     - read data and interrupt, open drain on ``spi_irq_n``

The count is 1 + 1 + 4 x 17 + 4 x 57 + 15 + 5 = 318.

Shell to lane ports
-------------------

Every port below is in the lane clock domain on the lane side. The
shell is synthesized as its own netlist, so nothing the lanes drive is
folded into it as a constant. The image is told to the shell by the
``split_mode`` input, which the lane region drives.

Pixel stream
~~~~~~~~~~~~

Each receiver has two stream ports, A and B, each a valid and ready
handshake with a 10-bit word. In quad720 port A carries the whole line
and port B is idle. In dual1080 receiver 0 and receiver 2 split their
line FIFO in two. Port A carries columns 0 to 961 to the left lane and
port B carries columns 958 to 1919 to the right lane, so each lane
sees the two input columns beyond the seam that its 3x3 windows need.
Receivers 1 and 3 are idle in dual1080.

.. list-table::
   :header-rows: 1

   * - Word bits 9..8
     - Name
     - Bits 7..0
   * - 0
     - pixel
     - luma
   * - 1
     - frame start
     - 0, sent once before the first pixel of line 0
   * - 2
     - line end
     - bit 0 line valid, bit 1 last line of the frame
   * - 3
     - reserved
     - never sent

A line end follows the last pixel of every line that was passed to the
lane. The receiver cuts each line at the width register. A line end
with bit 0 clear means the line failed validation, and the lane
abandons the frame at that line. After a failed line the receiver sends
nothing until the next frame start.

DMA port
~~~~~~~~

Each lane has one DMA port to its SDRAM channel. The lane side consists
of four dual-clock FIFOs and a status bit.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (lane view)
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[31:0]``
     - out
     - transfer command
   * - ``wr_valid``, ``wr_ready``, ``wr_data[31:0]``, ``wr_abort``
     - out
     - write-back words, and the abort marker when ``wr_abort`` is set
   * - ``rd_valid``, ``rd_ready``, ``rd_data[31:0]``
     - in
     - read-ahead words from the read buffer
   * - ``done_valid``, ``done_code[1:0]``
     - in
     - completions, popped when ``done_valid`` is high
   * - ``dma_up``
     - in
     - the channel is out of reset and the SDRAM is initialized

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
   * - 31..30
     - op: 1 read, 2 write
   * - 29..28
     - bank
   * - 27..15
     - first row of the slot
   * - 14..12
     - zero
   * - 11..0
     - word count, 1 to 4095

A transfer starts at column 0 of its first row and runs through
consecutive columns and rows of the same bank. The DMA moves a read in
row-length bursts into the read buffer, and starts a burst only when
the read buffer has room for all of it. A write takes exactly its word
count of words from the write FIFO, in order. Completion codes are
1 for a read whose last word is in the read buffer, 2 for a write whose
last word has been accepted by the controller, and 3 for a write that
met the abort marker. The lane takes no action on code 1. It counts a
read as done when it has taken the read's last word, so code 1 may arrive
at any time after that word is in the read buffer. On an abort marker the DMA stops the write,
drops the words queued before the marker and reports code 3, and words
already written to the slot stay there. Reads are served before writes
whenever both are pending, and both can be open at once, in different
banks.

While either side of a DMA port is in reset, every ready and valid of
the port is low and ``dma_up`` is low. The reset rules that keep both
sides of the FIFOs in step are in the specification.

Mask and statistics payloads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane sends complete payloads of 32-bit words, ``pay_valid``,
``pay_ready``, ``pay_data[31:0]`` and ``pay_last``, into its own
dual-clock FIFO toward the MAC. The FIFO hands a payload to the MAC only
after its last word has been written. The MAC does not look inside a
payload. It takes the first word as the payload header, uses its length
for the UDP and IP lengths, and adds the Ethernet, IPv4 and UDP headers
and the frame check sequence. A length that is not a multiple of 4, below
4 or above 1472 drops the payload whole and counts it. When ``pay_last``
and the length disagree, the length wins: an early end is padded with
zero words and words past the length are dropped. While transmit is
disabled, payloads are dropped whole and counted. The packet formats are
therefore set by the lanes alone, and a new payload type changes no shell
logic.

The payload FIFO of a lane is reset by a MAC reset and by a reset of that
lane (in dual1080 a reset of either lane of a pair resets both FIFOs).
The lane sees ``pay_fifo_in_reset`` while its FIFO is in reset, and drops
the payload it is writing. After a lane reset the flag stays high for
5 to 7 lane clocks after the lane itself has left reset, and a payload
offered meanwhile waits. A reset of lane ``k`` has the following effect on
the wire:

* A payload that lane ``k`` had not finished writing is never sent, and
  no part of it is joined to another payload.
* Every complete payload of lane ``k`` still waiting in its FIFO is lost.
* A frame of lane ``k`` that is on the wire and still needs payload words
  is cut within about five eth clocks. TX_EN drops, and the PHY sees a
  short frame with a bad FCS. A frame whose payload words have all been
  read (it is in its padding or FCS) finishes normally.
* Frames and queued payloads of the other lanes are not affected.

A cut frame does not count in ETH_TX_FRAMES and does not use up an IP
identification, and a lane reset counts nothing in ETH_TX_DROPPED. The
payload that lane ``k`` was writing when its FIFO went into reset, by a
lane or a MAC reset, counts in bits 15..0 of DROPPED ``k``.

A payload is never lost because its FIFO is full. ``pay_ready`` stays low
until there is room, and the FIFO holds the longest payload the MAC takes
(368 of 512 words). The lane holds its payloads in a FIFO of its own
meanwhile and drops a mask line or statistics payload whole when that FIFO
has no room for it, because detection cannot wait. These drops are counted
in FULL_DROPPED ``k``.

.. list-table:: Payload header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31..24
     - type: 1 mask line, 2 frame statistics
   * - 23..22
     - zero
   * - 21..20
     - lane
   * - 19..16
     - camera
   * - 15..0
     - payload length in bytes, header word included, a multiple of 4

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The register file drives the configuration registers to the lanes and
receivers as quasi-static values. A lane samples them at a frame start.
Status counters are read from the lanes as wires through a
request-and-acknowledge snapshot.

Network packets
---------------

Every packet is an Ethernet II frame with an IPv4 header (no options,
TTL 64, DF set, identification counting up) and a UDP header with a
zero checksum. Addresses and ports come from the registers. Multi-byte
fields are sent most significant byte first. The UDP payload is the
lane's payload exactly.

Mask line payload (type 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - header, type 1
   * - 1
     - bits 31..16 frame number, bits 15..0 line
   * - 2
     - bits 31..16 first column, bits 15..0 number of mask bits
   * - 3 on
     - mask bits, first column in bit 31 of word 3, zero padded

In quad720 a payload covers a whole line of 1280 bits. In dual1080 each
lane sends the mask of its own half line, with a first column of 0 or
960, so a camera line arrives as two payloads. The frame number counts
the frames the lane has started, modulo 65536.

Statistics payload (type 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One payload per camera per frame, sent by the lane that holds the
frame decisions (lane 0 or 2 in dual1080) after the last line of the
frame, or after the frame was abandoned.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - header, type 2
   * - 1
     - bits 31..16 frame number, bit 15 abandoned, bit 14 sudden
       illumination flag for the next frame, bits 10..0 lines completed
   * - 2
     - bits 31..24 threshold used, 23..16 threshold for the next frame,
       15..8 Tg, 7..0 T1 saturated at 255
   * - 3
     - bits 17..0 noise variance NV (16ths of a grey level squared, at most
       259,683, never saturated), 31..18 zero
   * - 4
     - foreground pixels
   * - 5
     - bits 31..16 lines skipped, 15..0 lines passed over
   * - 6
     - bits 31..16 lines stored raw, 15..0 lines learned from input
   * - 7
     - coded words written
   * - 8
     - bits 31..16 homogeneity cut-off for the next frame, 15..0 blocks
       selected for the noise estimate
   * - 9
     - reference variance ``VR`` for the next frame, in the specification's
       units (625 times the block variance)
   * - 10
     - bits 31..16 first skipped line (0xFFFF when none), 15..0 resume
       line for the next frame

Register port
-------------

SPI mode 0, most significant bit first, chip select low for the whole
transaction. A write is the command byte 0x02, a 16-bit register
address and four data bytes. A read is the command byte 0x0B, the
address, one dummy byte and four data bytes returned on ``spi_miso``.
Any other command byte is ignored until chip select rises. The SCK
limit is the specification's (15 MHz, an assumed host figure).

Registers are 32 bits wide. Unlisted addresses read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x4B424753
     - constant
   * - 0x0001
     - IMAGE
     - RO
     - per image
     - bit 0 set in dual1080, bits 15..8 version
   * - 0x0002
     - SOFT_RESET
     - RW
     - 0
     - bits 3..0 receiver, 7..4 lane, 11..8 SDRAM channel, 12 MAC.
       A written one starts that reset, the bit reads one until the
       reset has finished, and writing zero has no effect. For a lane
       the bit clears when the lane has left reset, a few clocks before
       its DMA port reports ``dma_up``
   * - 0x0003
     - IRQ_STATUS
     - RW1C
     - 0
     - bits 3..0 frame done per lane, 7..4 frame abandoned, 11..8 skip
   * - 0x0004
     - IRQ_ENABLE
     - RW
     - 0
     - same bits, ``spi_irq_n`` is low while any enabled bit is set
   * - 0x0008
     - MAC_DST_HI
     - RW
     - 0x0000FFFF
     - destination MAC bits 47..32
   * - 0x0009
     - MAC_DST_LO
     - RW
     - 0xFFFFFFFF
     - destination MAC bits 31..0
   * - 0x000A
     - MAC_SRC_HI
     - RW
     - 0x00000200
     - source MAC bits 47..32
   * - 0x000B
     - MAC_SRC_LO
     - RW
     - 0x00000001
     - source MAC bits 31..0
   * - 0x000C
     - IP_SRC
     - RW
     - 0xC0A80102
     - source IPv4 address
   * - 0x000D
     - IP_DST
     - RW
     - 0xFFFFFFFF
     - destination IPv4 address
   * - 0x000E
     - UDP_PORTS
     - RW
     - 0x17701770
     - source port 31..16, destination port 15..0 (6000)
   * - 0x000F
     - ETH_CONTROL
     - RW
     - 0
     - bit 0 transmit enable, bit 1 PHY reset (``phy_rst_n`` low while
       set, and while the register file is in reset)
   * - 0x0010
     - MDIO
     - RW
     - 0
     - a write while idle sends 32 preamble bits and then the written
       word as a clause 22 frame (bits 31..30 start, 29..28 op, 1 write
       and 2 read, 27..23 PHY, 22..18 register, 17..16 turnaround,
       15..0 data). Reads give bit 31 busy and bits 15..0 from the last
       read. A write while busy is ignored. MDC is the lane clock
       divided by 40 (2.25 MHz)
   * - 0x0011
     - ETH_TX_FRAMES
     - RO
     - 0
     - frames sent, cleared by a MAC reset
   * - 0x0012
     - ETH_TX_DROPPED
     - RO
     - 0
     - bits 15..0 payloads dropped while transmit is disabled, bits
       31..16 payloads whose length word was illegal (dropped) or
       disagreed with ``pay_last`` (sent padded or cut to the length)
   * - 0x0013
     - ETH_RX_FRAMES
     - RO
     - 0
     - good frames received
   * - 0x0014
     - ETH_RX_ERRORS
     - RO
     - 0
     - bad frames received
   * - 0x0020
     - MATCH
     - RW
     - 0x00001C14
     - bits 7..0 k1 and 15..8 k2, both in eighths
   * - 0x0021
     - MODEL
     - RW
     - 0x00012718
     - bits 5..0 kbf (weight code), 13..8 initial variance code,
       21..16 initial weight code
   * - 0x0022
     - THRESHOLD
     - RW
     - 0x00110C08
     - levels Q0 7..0, Q1 15..8, Q2 23..16
   * - 0x0023
     - ADAPT
     - RW
     - 0x00004D1A
     - bits 7..0 noise gain A (a = A/256), 15..8 sudden-illumination
       fraction F (F/256 of the frame's pixels)
   * - 0x0100 + 0x20 k
     - FRAME_SIZE
     - RW
     - 1280 x 720, or 1920 x 1080 in dual1080
     - camera k: bits 11..0 width, 27..16 height, the whole camera
       line in dual1080. A write clears the line table of lane k (of
       both lanes of a pair). A write outside the specification's range
       (odd width, width outside 16 to 1280 in quad720 or other than
       640, 1280 or 1920 in dual1080, height outside 8 to 1080) is
       ignored and clears nothing
   * - 0x0101 + 0x20 k
     - RX_CONTROL
     - RW
     - 0x0B000001
     - bit 0 enable, bit 1 check line numbers, bits 31..16 camera
       timeout in units of 64 lane clocks (reset value 2.0 ms, longer
       than vertical blanking)
   * - 0x0102 + 0x20 k
     - FRAMES
     - RO
     - 0
     - frames completed by lane k
   * - 0x0103 + 0x20 k
     - ABANDONED
     - RO
     - 0
     - frames abandoned by lane k
   * - 0x0104 + 0x20 k
     - LINES_SKIPPED
     - RO
     - 0
     - total write-backs skipped
   * - 0x0105 + 0x20 k
     - LINES_PASSED
     - RO
     - 0
     - total write-backs passed over by the resume rule
   * - 0x0106 + 0x20 k
     - LINES_RAW
     - RO
     - 0
     - total lines stored raw
   * - 0x0107 + 0x20 k
     - RX_ERRORS
     - RO
     - 0
     - bits 15..0 failed lines, 31..16 camera timeouts. A FRAME_SIZE
       write or an SDRAM channel reset in mid-frame can fail one line
       for want of FIFO room, because the lane takes no input while it
       gives the frame up (``lane.rst``, Abandon). This can happen in
       either image, and in dual1080 at the widest line it does. That
       line counts here, and the receiver then sends nothing until the
       next frame start
   * - 0x0108 + 0x20 k
     - THRESHOLD_NOW
     - RO
     - Q1
     - bits 7..0 threshold of the frame in progress, or between frames
       of the next one
   * - 0x0109 + 0x20 k
     - DMA_WORDS
     - RO
     - 0
     - words moved by SDRAM channel k, both directions
   * - 0x010A + 0x20 k
     - DMA_BUSY
     - RO
     - 0
     - SDRAM clocks in which channel k was not idle
   * - 0x010B + 0x20 k
     - DROPPED
     - RO
     - 0
     - bits 15..0 payloads that lane k had started when its payload FIFO
       went into reset, 31..16 frame starts that lane k took while
       ``dma_up`` was low. Such a frame takes no frame number, sends no
       payload and counts nowhere else. Cleared only by the register file
       reset
   * - 0x010C + 0x20 k
     - FULL_DROPPED
     - RO
     - 0
     - bits 15..0 mask lines and statistics payloads that lane k dropped
       because its own payload FIFO had no room, 31..16 zero. Cleared
       only by the register file reset

Counters wrap. In dual1080, FRAMES, ABANDONED, LINES_SKIPPED,
LINES_PASSED and THRESHOLD_NOW of lanes 1 and 3 mirror lanes 0 and 2.
LINES_RAW counts the lane's own half lines in every lane, RX_ERRORS counts
receiver ``k``, and DMA_WORDS, DMA_BUSY, DROPPED and FULL_DROPPED count at
lane ``k``'s own ports.
FRAME_SIZE of lanes 1 and 3 reads the left lane's value and ignores
writes, and a write to FRAME_SIZE 0 or 2 clears the line tables of both lanes of the pair. Undefined
register bits read as zero and ignore writes. The read snapshot is taken
5 to 7 lane clocks after the last address bit. The host must keep SCK high
and low, CS setup and CS high each at least 22.2 ns, and hold MOSI 25 ns
after the rising SCK edge. After reset the port ignores a transfer until
it has seen chip select high.

DROPPED is counted in the shell on the lane clock, so neither field
crosses a clock domain. A payload counts when at least one of its words
has been accepted, its last word has not, and ``pay_fifo_in_reset`` of
that lane rises. This is the payload that the lane drops and that never
reaches the wire. A frame start counts when the lane accepts the frame
start word on its stream port while its ``dma_up`` is low, which is the
frame the lane takes and drops without any state. A lane reset or a MAC
reset does not clear DROPPED, because those resets are what cut payloads
and hold ``dma_up`` low.

FULL_DROPPED is also counted on the lane clock. Each lane gives a
one-clock pulse on its ``payload_full_drop`` output for every payload it
drops for want of room, and the shell registers the pulses once before the
counter. A mask line is dropped when the lane's FIFO has no room for the
whole line at its first mask bit, and a statistics payload when there is
no room for its 11 words as it is about to be written. The lane keeps 4 of
its 512 words spare for this decision, because the FIFO level is seen a
clock late. In dual1080 each lane of a pair counts its own half lines, and
only the left lane can drop a statistics payload, since the right lane
sends none.

For example, at 1280 pixels a mask line takes 43 words, so the lane's
FIFO holds 11 lines and the FIFO toward the MAC 11 more. A lane therefore
rides out a stall of the MAC of about 22 lines (1 ms at 720p30) before
FULL_DROPPED counts.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI write to a lane parameter during a frame
     - the lane takes the new value at its next frame start
   * - FRAME_SIZE write during a frame
     - the lane abandons the frame, clears its line table and starts
       again at the next frame start
   * - SOFT_RESET bit written while the same reset is running
     - no effect
   * - IRQ_STATUS clear in the same lane clock as a new event on that
       bit
     - the bit stays set
   * - Counter read in the same clock as its increment
     - the snapshot holds either value, and the next read holds the
       increment
   * - Read and write pending at the DMA
     - the read goes first at every burst boundary
   * - Two lanes' payloads ready at the MAC
     - round robin by lane, whole packets
   * - Transmit enable or an address changed while a frame is sent
     - the frame finishes, and the change applies from the next payload
   * - MAC reset while a frame is on the wire
     - the frame is cut short
   * - Reset of lane ``k`` while lane ``k`` writes a payload
     - the payload is dropped and never reaches the wire
   * - Reset of lane ``k`` while a frame of lane ``k`` is on the wire
     - the frame is cut short unless all its payload words have been read
   * - Reset of lane ``k`` while a frame of another lane is on the wire
     - the frame finishes
