Interface
=========

The sender answers read commands from initiators on eight gigabit Ethernet
ports, fetches the data over the host link and returns it in data frames
followed by one status frame per command. The management processor reaches
the registers through the SPI port. This manual gives everything that can be
seen at those ports and registers.

Block-transport frames
----------------------

Every frame is an Ethernet II frame with EtherType 0x88B5. Multi-byte fields
are sent most significant byte first. The 14-byte Ethernet header is followed
by an 18-byte transport header, so every frame has a 32-byte header. The
first transport byte holds the version (bits 7 to 4, value 1) and the frame
type (bits 3 to 0).

.. list-table:: Frame types
   :header-rows: 1

   * - Type
     - Name
     - Direction
   * - 1
     - read command
     - initiator to sender
   * - 2
     - data
     - sender to initiator
   * - 3
     - status
     - sender to initiator

Read command
~~~~~~~~~~~~

A read command is normally a minimum-size frame (64 bytes with FCS). Bytes
after the transport header are padding and are ignored, so a longer command
frame is accepted too. The destination address must be
the port's own MAC address. The source address becomes the destination of
every reply. Every reply carries the port's MAC address (MAC_LOW, MAC_HIGH)
as its source address.

.. list-table:: Read command transport header
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
     - Meaning
   * - 0
     - 1
     - version, type
     - 0x11
   * - 1
     - 1
     - flags
     - bits 1 to 0 PI mode, bit 2 block size (0 for 512, 1 for 4,096),
       bits 7 to 3 volume number (0 to 31)
   * - 2
     - 2
     - command id
     - chosen by the initiator, echoed in every reply
   * - 4
     - 8
     - LBA
     - first logical block, bits 63 to 48 zero
   * - 12
     - 2
     - block count
     - 1 to 65,535
   * - 14
     - 2
     - application tag
     - inserted, or compared under the mask
   * - 16
     - 2
     - application tag mask
     - a set bit takes part in the comparison

.. list-table:: PI modes
   :header-rows: 1

   * - Value
     - Mode
     - Host stream per block
     - Frame payload per block
   * - 0
     - insert
     - data
     - data and PI
   * - 1
     - verify and strip
     - data and PI
     - data
   * - 2
     - verify and pass
     - data and PI
     - data and PI

The volume number selects the reference-tag offset that the command uses
(Protection information) and is passed to the shelf controller in every read
request of the command. Every volume number is accepted, and a flags byte of
0x09, for example, is a verify-and-strip command of 512-byte blocks on volume
1.

A frame whose first transport byte is not 0x11 gets no reply and is counted
in RX_DROPPED, as are frames of another EtherType or another destination
address. A read command is checked in this order, and the first rule it
breaks gives its rejection:

1. A command that breaks a format rule of this section gets MALFORMED.
2. While the host link is down, or while CONTROL bit 0 or the port's
   PORT_CONTROL bit 0 is clear, a command gets PATH_DOWN.
3. A command that finds 32 commands open on its port gets TABLE_FULL.

An accepted command counts as open until the last byte of its status frame
has left the port, and it stops counting no later than 0.3 us after that byte.
A new command is checked against the table when the last byte of its own
frame has arrived. For a command that arrives within those 0.3 us either
answer can come, because the receive and transmit sides run on separate
clocks. An initiator that starts a command only after it has received a status
frame will find that status frame's entry free, because a command frame
lasts 0.58 us on the wire with its preamble.

A port reaches line rate only while its initiator keeps commands of the port
open, 32 of them with single-block commands, and hands the next command to its
PHY within 0.5 us of the end of the status frame that closes one. This reply
time is one of the delays that the host-latency allowance is derived from
(Command parser and request engine, Host-latency allowance). With longer
commands a port reaches line rate while at least 100 chunks (Read request) of
its open commands have not reached the initiator, which keeps the 64 chunks
after the sender's current one open, as the allowance assumes. Four open
commands of 52 chunks (32 blocks of 512 bytes or four of 4,096), each replaced
within 0.5 us of its status frame, keep at least 155. Line rate is counted
over the port's frames that start after the shelf controller has answered its
first 64 reads.

Protection information
~~~~~~~~~~~~~~~~~~~~~~

Each logical block of 512 or 4,096 data bytes carries an 8-byte PI field
directly after its data.

.. list-table:: PI field
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - guard, CRC-16 over the block's data
   * - 2
     - 2
     - application tag
   * - 4
     - 4
     - reference tag

The guard is CRC-16 with polynomial 0x8BB7, initial value zero, no reflection
and no final inversion, taken over the data bytes in stream order. Its check
value over the ASCII string 123456789 is 0xD0DB. The reference tag follows
Type 1 protection: towards the initiator, block i of a command (counting
from 0) carries the low 32 bits of LBA + i.

The shelf controller stores the blocks of volume v with a reference tag that
is shifted by the volume's offset, REF_OFFSET[v] (Reference-tag offsets).
The sender checks the stored form and hands the initiator the unshifted one.
Every sum is taken modulo 2^32.

.. list-table:: Reference tag per mode, block i of a command of volume v
   :header-rows: 1

   * - Mode
     - Received reference tag checked against
     - Reference tag sent to the initiator
   * - insert
     - not checked (no PI in the host stream)
     - LBA + i
   * - verify and strip
     - LBA + i + REF_OFFSET[v]
     - none (PI dropped)
   * - verify and pass
     - LBA + i + REF_OFFSET[v]
     - LBA + i, in place of the received tag

In insert mode the sender writes the guard it computes, the command's
application tag and the reference tag of the table. In the two verify modes
it checks, for each block in order, the guard, then the application tag
under the mask, then the reference tag, and the first failing check ends the
command with the matching status. In verify-and-pass mode only the reference
tag of a passed block is replaced, and its guard and application tag are sent
as received. The guard covers only the data, so it stays valid.

A block whose received application tag is 0xFFFF is not checked at all, and
in verify-and-pass mode its PI field is sent exactly as received, reference
tag included. The detail of a REF_TAG status is the reference tag as
received, before any offset is taken off.

The offset of a command is fixed for the whole command, as given under
Reference-tag offsets. A command of volume v gives the same frames as the
same command of volume 0 when both offsets are equal. With REF_OFFSET[0] at
zero, a command of volume 0 gives exactly the frames of release 1.0.

Data frame
~~~~~~~~~~

The sender cuts each command's output stream into payloads of P bytes, where
P is one value of PAYLOAD_SIZE that the command uses for all its frames.
After a PAYLOAD_SIZE write, every command that arrives (the last byte of its
frame at the port pins) after the 56th rising SCK edge of the write uses the
new value. A command that arrived earlier and had sent no data frame at that
edge may use either value, and every other command uses the old one. Only
the last payload of a command may be shorter. Payload edges fall at any byte
of a block. The last data frame ends on a block edge because the stream ends
there.

.. list-table:: Data frame transport header
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
     - Meaning
   * - 0
     - 1
     - version, type
     - 0x12
   * - 1
     - 1
     - flags
     - bit 0 set in the last data frame of the command
   * - 2
     - 2
     - command id
     - from the command
   * - 4
     - 4
     - payload offset
     - byte offset of the payload in the output stream
   * - 8
     - 2
     - payload length
     - 1 to 1,482 bytes
   * - 10
     - 2
     - sequence
     - frame number within the command, from 0, modulo 65,536
   * - 12
     - 6
     - reserved
     - zero

A data frame is sent only after every block that it touches has passed its
checks. No frame carrying data of a failed block leaves the port.

Status frame
~~~~~~~~~~~~

Every accepted command ends with exactly one status frame, after its data
frames. A rejected command gets one status frame and no data. A status frame
is a minimum-size frame, except one that a transmit reset cuts on the wire,
which ends early with a bad FCS.

.. list-table:: Status frame transport header
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
     - Meaning
   * - 0
     - 1
     - version, type
     - 0x13
   * - 1
     - 1
     - flags
     - zero
   * - 2
     - 2
     - command id
     - from the command
   * - 4
     - 1
     - status
     - see below
   * - 5
     - 1
     - reserved
     - zero
   * - 6
     - 4
     - good bytes
     - output bytes before the failing block, or all bytes on success
   * - 10
     - 4
     - detail
     - depends on the status
   * - 14
     - 4
     - reserved
     - zero

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
     - Detail
   * - 0x00
     - GOOD
     - every block delivered
     - zero
   * - 0x01
     - GUARD
     - guard mismatch
     - received guard in bits 31 to 16, computed guard in bits 15 to 0
   * - 0x02
     - REF_TAG
     - reference tag mismatch
     - received reference tag
   * - 0x03
     - APP_TAG
     - application tag mismatch under the mask
     - received tag in bits 31 to 16, zero in bits 15 to 0
   * - 0x04
     - ECC
     - uncorrectable reorder buffer word
     - zero
   * - 0x05
     - RETRIES
     - a host read failed three times
     - zero
   * - 0x06
     - PATH_DOWN
     - host link lost or not up
     - zero
   * - 0x07
     - TABLE_FULL
     - 32 commands already open on the port
     - zero
   * - 0x08
     - MALFORMED
     - command breaks a format rule
     - zero
   * - 0x09
     - ABORTED
     - the port's transmit side was reset
     - zero

For GUARD, REF_TAG, APP_TAG and ECC, good bytes counts the output bytes of
the blocks before the failing one. For RETRIES it counts the output bytes of
the blocks whose host bytes all lie before the chunk whose read failed. For PATH_DOWN, ABORTED and the
two rejections it is zero.

Ordering
~~~~~~~~

A port serves its commands in arrival order. The data frames and status
frame of one command are never interleaved with those of another accepted
command. A status for a rejected command (TABLE_FULL, MALFORMED, or PATH_DOWN
while the link is down) is sent between two accepted commands' replies and
can therefore overtake the replies of earlier accepted commands. A port
keeps up to 24 rejected commands until their status frames have been sent,
and a further rejected command is dropped and counted in RX_DROPPED. When the
host link is lost, every accepted command that has not ended yet ends with
PATH_DOWN and no further data frame, even if its data had already been
checked. Rejections are held from the loss until the link is up again, or for
at most 46.8 us after the flush while it stays down, so their status frames
follow the PATH_DOWN statuses of the commands that were open at the loss.

A transmit reset cuts the frame on the wire and drops every frame that was
waiting. The command whose frames were being written at the reset, and every
command before it whose status frame had not been sent whole, end with
ABORTED and no further data frame. Later commands are served in full. A link
loss or a transmit reset drops every status frame that has not been sent
whole, and such a status is sent again: PATH_DOWN or ABORTED for an accepted
command, and its own status for a rejected command, after the hold when the
link was lost.

Host link
---------

The host link joins the sender to the shelf controller. The receive
direction has 16 data lanes, a frame lane and a forwarded clock, the transmit
direction 4 data lanes, a frame lane and a forwarded clock. Every lane runs
at 600 Mb/s with a 300 MHz DDR clock.

Words and lanes
~~~~~~~~~~~~~~~

The receive direction carries one 64-bit word and one 4-bit frame code in
every 150 MHz word time. Lane i carries word bits 4i+3 to 4i, bit 4i first.
The frame lane carries the frame code, bit 0 first. The transmit direction
carries a 16-bit word and a 4-bit frame code per word time in the same way on
its 4 lanes. In payload words, stream byte k of the word sits in bits 8k+7 to
8k.

.. list-table:: Frame codes
   :header-rows: 1

   * - Code
     - Name
     - Word
   * - 0x0
     - IDLE
     - zero
   * - 0x3
     - HEADER
     - piece header, or first word of a read request
   * - 0x5
     - PAYLOAD
     - piece payload, or middle word of a read request
   * - 0x6
     - TRAILER
     - piece trailer, or last word of a read request
   * - 0x9
     - CONTROL
     - link control

Every pair of valid codes differs in at least two bits. Any other code, a
PAYLOAD or TRAILER word outside a piece, a HEADER inside a piece, a piece
whose header passes its check with a word count of zero, or a piece whose
trailer does not follow its last payload word is a framing error, and the
receiver declares framing lost.

Training
~~~~~~~~

While training, every lane of a direction, the frame lane included, repeats
the nibbles 0xF, 0x0, 0x0, 0x0. The sender asks for training by sending the
control word TRAIN_REQ in every word time, and the shelf controller keeps
sending the training pattern until it sees LINK_UP. After training, the
sender sends LINK_UP eight times and then idles. Training centres every lane
in its bit time and aligns whole bits in a 12-bit window, so it removes up to
three bit times of lane-to-lane skew.

.. list-table:: Control words, sender to shelf controller
   :header-rows: 1

   * - Word 0
     - Name
     - Word 1
   * - 0x0001
     - TRAIN_REQ
     - zero
   * - 0x0002
     - LINK_UP
     - epoch in bits 1 to 0

Control words from the shelf controller are ignored.

Read request
~~~~~~~~~~~~

A read request is eight 16-bit words (HEADER, six PAYLOAD, TRAILER). Word k
carries request bits 16k+15 to 16k.

.. list-table:: Read request
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8 to 0
     - tag
     - port in bits 8 to 6, slot in bits 5 to 0
   * - 11 to 9
     - generation
     - one more, modulo 8, than in the previous request for the tag, except
       after a core reset or a link loss, either of which can discard a
       request that has already taken its generation
   * - 13 to 12
     - epoch
     - the sender's link epoch, zero after power-on and one more at every
       fall of the link and at every core reset (once for a core reset,
       which also takes the link down), unchanged by a further loss while
       the link is already down
   * - 14
     - PI present
     - the host stream carries PI (verify modes)
   * - 15
     - block size
     - 0 for 512, 1 for 4,096 data bytes
   * - 21 to 16
     - words
     - chunk length, 1 to 40 words
   * - 26 to 22
     - volume
     - the command's volume number
   * - 31 to 27
     - reserved
     - zero
   * - 79 to 32
     - LBA
     - first block of the command
   * - 111 to 80
     - offset
     - byte offset of the chunk in the command's host stream
   * - 127 to 112
     - check
     - CRC-16/CCITT of bits 111 to 0

The host stream of a command is its blocks in order, each with its PI field
in the verify modes and without it in insert mode. The sender splits it into
chunks of 320 bytes, the last chunk of a command shorter.

Completion pieces
~~~~~~~~~~~~~~~~~

The shelf controller answers each read with one or more pieces. A piece is a
HEADER word, 1 to 40 PAYLOAD words and a TRAILER word.

.. list-table:: Piece header word
   :header-rows: 1

   * - Bits
     - Field
   * - 8 to 0
     - tag
   * - 11 to 9
     - generation, copied from the request
   * - 13 to 12
     - epoch, copied from the request
   * - 19 to 14
     - word offset in the chunk, 0 to 39
   * - 25 to 20
     - word count, 1 to 40
   * - 47 to 26
     - zero
   * - 63 to 48
     - check, CRC-16/CCITT of bits 47 to 0

The trailer word carries in bits 31 to 0 the CRC-32 of IEEE 802.3 over the
payload bytes in stream order (reflected, initial value 0xFFFFFFFF, final
inversion, check value 0xCBF43926), and zero in bits 63 to 32. Both CRC-16/CCITT
checks use polynomial 0x1021 and initial value 0xFFFF, shift the field in
from its highest bit down, and are neither reflected nor inverted.

The receiver drops a piece whose header check fails, whose tag is not open,
whose generation or epoch differs from the open read, or whose word range
leaves the chunk. It writes nothing of such a piece. A piece that passes is
written to the reorder buffer at once and is counted only when its trailer
matches. The first failed trailer of an issue makes the sender issue the tag
again with the next generation. A read that is not complete within
TAG_TIMEOUT microseconds is issued again too. The third failed issue ends the
command with status RETRIES. A piece of the old generation that reaches the receiver
before the reissued read is written and counted (in LINK_CRC_ERRORS when its
trailer is bad), and one that arrives later is dropped as stale. Which of the
two happens depends on timing, so these counters are exact only for pieces
that arrive well before or well after a reissue.

Shelf controller obligations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Obligation
     - Figure
   * - pieces of one read cover its words exactly once
     - required
   * - completions shuffled only within the 32 oldest open reads of a port
     - required
   * - average piece size at full load
     - 16 words or more (assumed)
   * - host latency plus the return time of the window at line rate
     - 68.0 us at most (assumed)
   * - once a request for a tag has been received, no piece of an earlier
       request for that tag is started
     - required
   * - every read received before a retrain is dropped
     - required
   * - training pattern sent from TRAIN_REQ until LINK_UP
     - required
   * - request wait in the sender, link transit both ways and event wait
     - below 2 us in all (assumed)

The window is taken at the shelf controller's pins. It runs from the last
word of the request for the youngest of any 32 consecutive reads of a port to
the last word of the last piece that answers those reads. The 68.0 us figure
is what remains of 16 command times of single-block commands once the
initiator's reply, the command frame and the sender's own delays are taken
off, the last of them at their worst case (Command parser and request engine,
Host-latency allowance).

The generation has 3 bits, so a late piece of an issue eight issues old would
match. The first two obligations and the 2 us figure keep such a piece out,
because TAG_TIMEOUT is at least 2 us and a timeout of N us never expires in
less than N us. The sender's own share of the figure is about 0.85 us, for a
reissue that waits behind twelve requests. The protocol-model chapter gives
the cases that break without them.

SPI port
--------

The SPI port is a mode 0 slave (SCK idles low, data sampled on the rising
edge) for SCK up to 10 MHz. Each transaction holds CS_N low for 56 SCK
cycles and sends the most significant bit first.

.. list-table:: SPI transaction
   :header-rows: 1

   * - Bits
     - MOSI
     - MISO
   * - 55
     - 1 for read, 0 for write
     - zero
   * - 54 to 40
     - word address
     - zero
   * - 39 to 32
     - turnaround, ignored
     - zero
   * - 31 to 0
     - write data
     - read data

MISO moves to its next bit as soon as the sender has detected the rising SCK
edge on which the master sampled the previous bit. The master therefore has
almost a whole SCK period of setup time. SCK must stay high and low for at
least 25 ns each, CS_N must fall at least 15 ns before the first rising SCK
edge and rise at least 15 ns after the last, and CS_N must stay high for at
least 25 ns between transactions. A write takes effect at the 56th
rising edge. A transaction that ends early has no effect.

Registers
---------

Registers are 32 bits wide and word addressed. Unused bits read as zero.
Counters count up, wrap at 2^32 and clear only at power-on. A counter read
returns every event up to the eighth core cycle after the last address bit,
so an event that meets a read is counted in that read or in the next one.
The ERRLOG_ENTRY registers read zero while the log is empty. Every status other
than GOOD, rejections included, adds an entry to the error log.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x52525331
     - device identifier
   * - 0x001
     - VERSION
     - RO
     - build
     - bits 31 to 16 release (0x0001 for 1.0, 0x0002 for 1.1), bit 0 set
       in the update image
   * - 0x002
     - CONTROL
     - RW
     - 0x3
     - bit 0 accept commands, bit 1 run the host link. While bit 1 is
       clear the link receiver is held in reset. A link that is up then goes
       down as at a loss, so every open command ends PATH_DOWN, LINK_LOSSES
       and LINK_RETRAINS count one each, and TRAIN_REQ is sent. The link
       trains again once the bit is set.
   * - 0x003
     - STATUS
     - RO
     -
     - bit 0 link PLL lock, bit 1 core PLL lock, bit 2 tx PLL lock, bit 3
       link up, bits 5 to 4 the epoch that read requests carry now (LINK_UP
       carries the epoch at training, and a core reset changes it without a
       new LINK_UP), bits 15 to 8 receive clock running per port, bit 16 link clock
       running
   * - 0x004
     - PAYLOAD_SIZE
     - RW
     - 1482
     - P in bytes, 256 to 1,482, other values ignored
   * - 0x005
     - TAG_TIMEOUT
     - RW
     - 500
     - microseconds, 2 to 65,535, writes of 0, 1 and above 65,535 are
       ignored. Below about 155 a read can time out at full load while the
       shelf controller is still answering it, because the 512 chunks that
       can be open take 143 to 154 us of link time
   * - 0x006
     - SOFT_RESET
     - WO
     -
     - write 1 to reset a domain alone: bits 7 to 0 rx_clk[n], bit 8
       tx_clk, bit 9 core_clk, bit 10 link_rx_clk, bit 11 link_tx_clk
   * - 0x007
     - RELOAD
     - WO
     -
     - writing 0x5AFEB007 reloads the configuration
   * - 0x008
     - LINK_CONTROL
     - WO
     -
     - bit 0 retrains the link
   * - 0x009
     - MDIO_COMMAND
     - RW
     - 0
     - bit 31 start (reads as busy), bit 30 read, bits 25 to 21 PHY, bits
       20 to 16 register, bits 15 to 0 write data, a write while busy is
       ignored
   * - 0x00A
     - MDIO_STATUS
     - RO
     -
     - bit 31 busy, bits 15 to 0 read data
   * - 0x00B
     - PHY_RESET
     - RW
     - 1
     - bit 0 drives the PHY reset (1 holds the PHYs in reset)
   * - 0x010
     - LINK_RETRAINS
     - RO
     - 0
     - counter, one at every fall of the link whatever its causes, and one
       for each stop of the link clock, framing loss or LINK_CONTROL retrain
       while the link trains (not while the link receiver is held in
       reset). A core reset is not counted.
   * - 0x011
     - FRAMING_ERRORS
     - RO
     - 0
     - counter
   * - 0x012
     - HEADER_ERRORS
     - RO
     - 0
     - counter
   * - 0x013
     - LINK_LOSSES
     - RO
     - 0
     - counter, one at every fall of the link other than by LINK_CONTROL
       bit 0, whatever its causes, among them a stop of the link clock, a
       framing loss, SOFT_RESET bit 10 and a cleared CONTROL bit 1. A core
       reset is not counted.
   * - 0x020
     - ERRLOG_COUNT
     - RO
     - 0
     - entries waiting, 0 to 64
   * - 0x021
     - ERRLOG_ENTRY0
     - RO
     -
     - oldest entry: bits 26 to 24 port, bits 23 to 16 status, bits 15 to 0
       command id
   * - 0x022
     - ERRLOG_ENTRY1
     - RO
     -
     - oldest entry: good bytes
   * - 0x023
     - ERRLOG_ENTRY2
     - RO
     -
     - oldest entry: detail
   * - 0x024
     - ERRLOG_POP
     - WO
     -
     - any write removes the oldest entry
   * - 0x025
     - ERRLOG_OVERFLOWS
     - RO
     - 0
     - entries lost to a full log
   * - 0x040 + v
     - REF_OFFSET[v]
     - RW
     - 0
     - reference-tag offset of volume v, v = 0 to 31

Port n has a block of registers at 0x100 + 0x20 n.

.. list-table:: Port registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - MAC_LOW
     - RW
     - 0x0000000n
     - MAC address bytes 2 to 5
   * - 0x01
     - MAC_HIGH
     - RW
     - 0x0200
     - MAC address bytes 0 and 1
   * - 0x02
     - PORT_CONTROL
     - RW
     - 1
     - bit 0 accept commands
   * - 0x03
     - PORT_STATUS
     - RO
     -
     - bits 5 to 0 open commands, bit 8 receive clock running
   * - 0x08
     - RX_FRAMES
     - RO
     - 0
     - good frames delivered to the parser
   * - 0x09
     - RX_FCS_ERRORS
     - RO
     - 0
     - frames with a bad FCS
   * - 0x0A
     - RX_DROPPED
     - RO
     - 0
     - frames filtered out or lost to a full FIFO
   * - 0x0B
     - COMMANDS
     - RO
     - 0
     - commands accepted
   * - 0x0C
     - REJECTS
     - RO
     - 0
     - commands rejected
   * - 0x0D
     - DATA_FRAMES
     - RO
     - 0
     - data frames committed for sending
   * - 0x0E
     - STATUS_FRAMES
     - RO
     - 0
     - status frames committed for sending
   * - 0x0F
     - GUARD_ERRORS
     - RO
     - 0
     - blocks failing the guard check
   * - 0x10
     - REF_TAG_ERRORS
     - RO
     - 0
     - blocks failing the reference tag check
   * - 0x11
     - APP_TAG_ERRORS
     - RO
     - 0
     - blocks failing the application tag check
   * - 0x12
     - ECC_CORRECTED
     - RO
     - 0
     - reorder words corrected
   * - 0x13
     - ECC_UNCORRECTABLE
     - RO
     - 0
     - reorder words not correctable
   * - 0x14
     - RETRIES
     - RO
     - 0
     - host reads issued again
   * - 0x15
     - STALE_PIECES
     - RO
     - 0
     - pieces dropped by the receiver (tag not open, generation, epoch or
       range), and pieces written with a good trailer that belong to another
       epoch or repeat words already received
   * - 0x16
     - LINK_CRC_ERRORS
     - RO
     - 0
     - pieces written with a bad trailer, whatever their generation, epoch
       or slot state
   * - 0x17
     - TAG_TIMEOUTS
     - RO
     - 0
     - host reads that timed out
   * - 0x18
     - TX_FRAMES
     - RO
     - 0
     - frames sent
   * - 0x19
     - TX_DROPPED
     - RO
     - 0
     - frames dropped at a flush

Reference-tag offsets
~~~~~~~~~~~~~~~~~~~~~

REF_OFFSET[v] reads back the value last written. Every power-on reset, the
one that follows a loss of PLL lock included, sets all 32 offsets to zero
before the host link trains, so no command is served with an offset from
before the reset. A core soft reset leaves the offsets as they are.

The engine takes a command's offset once, when it starts serving the
command, and uses that value for every block of it. A write reaches the
engines' tables within 7 core cycles (80 ns) after the 56th rising SCK edge
of its transaction, 5 to the register unit's write bus and 2 more to the
first table read that returns the new value. A command takes its offset at
least 39 core cycles after its arrival is accepted by the parser, so every
command that arrives after that edge takes the new value. The outcome of a write for each command is therefore as
follows, where the command's arrival is the last byte of its frame at the
port pins.

.. list-table:: Offset write and the commands of its volume
   :header-rows: 1

   * - Command
     - Offset used
   * - ended (status frame sent whole) before the 56th rising SCK edge
     - old value
   * - arrived before the 56th rising SCK edge and not ended at it
     - old or new value, the same for every block
   * - arrived after the 56th rising SCK edge
     - new value

Writes to one offset take effect in the order of their transactions. A write
cannot meet the clearing after a power-on reset, because the clearing is over
long before a transaction that starts after the reset can complete. Nor can
it meet a core soft reset, which ends within about 20 core cycles of its
SOFT_RESET write, while the next transaction takes 56 SCK periods.

Tag-error log
~~~~~~~~~~~~~

Port n has a tag-error log at 0x200 + 0x20 n.

.. list-table:: Tag-error log registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - TAG_LOG_COUNT
     - RO
     - 0
     - bits 15 to 0 tag errors since the last clear, saturating at 0xFFFF
   * - 0x01
     - TAG_LOG_CLEAR
     - WO
     -
     - bits 15 to 0 the count last read, which clears the log if it still
       matches
   * - 0x10 + 4 e + w
     - TAG_LOG_ENTRY
     - RO
     - 0
     - word w (0 to 3) of entry e (0 to 3), entry 0 the oldest

A tag error is a checked block whose first failing check is the application
tag or the reference tag. It is counted in APP_TAG_ERRORS or REF_TAG_ERRORS
and reported once to the tag-error log of its port. A command ends at its
first failing block, so it has at most one tag error. Guard and ECC failures
and blocks with the 0xFFFF application tag are not logged. A tag error is
logged even when its command later ends PATH_DOWN or ABORTED, and a status
frame that is sent again does not log it again.

TAG_LOG_COUNT counts every tag error of the port since the log was last
cleared, and it stops at 0xFFFF. The log keeps the first four of them as
entries 0 to 3, in the order in which they were found, so min(count, 4)
entries are valid and later errors are only counted. An entry becomes valid
together with the count that includes it, after all four of its words have
been written, and it does not change until the log is cleared. Every word of
an entry that is not valid reads zero. Software that reads the count and
then the first min(count, 4) entries therefore reads whole entries.

.. list-table:: Tag-error log entry
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15 to 0
     - command id
   * - 0
     - 20 to 16
     - volume
   * - 0
     - 25 to 24
     - kind, 1 for the reference tag, 2 for the application tag
   * - 1
     - 15 to 0
     - block index in the command, 0 for the first block
   * - 2
     - 31 to 0
     - expected tag: for the reference tag LBA + i + REF_OFFSET[v] with the
       offset that the command used, for the application tag the command's
       tag in bits 15 to 0 and its mask in bits 31 to 16
   * - 3
     - 31 to 0
     - received tag: the reference tag as received, or the application tag
       in bits 15 to 0

Every other bit of an entry is zero.

A write to TAG_LOG_CLEAR compares its bits 15 to 0 with the count when the
write takes effect. If they are equal, the count and every entry are
cleared, and otherwise the write does nothing. Software clears the log by
writing back the count that it read, so a tag error that arrives between
its read and its clear is never lost. Bits 31 to 16 of the write are
ignored. A saturated count of 0xFFFF does not show errors that came after
it, and a clear with 0xFFFF discards them too, while APP_TAG_ERRORS and
REF_TAG_ERRORS keep the full totals. TAG_LOG_CLEAR reads zero. The count
and the log are cleared only by a matching clear and by a power-on reset,
and a core soft reset leaves them.

Where a tag error meets an access to its port's log, the order is free and
no error is lost:

* A tag error that meets a read of TAG_LOG_COUNT is in that read or in the
  next one.
* A tag error that meets a clear is either counted first, so the clear no
  longer matches and nothing is cleared, or counted after the clear, so it
  is kept in the emptied log (as entry 0 with a count of 1 when it is the
  only one). Until the count saturates, the values carried by the matching
  clears since power-on plus the current count therefore always equal the
  port's tag errors since power-on.
* A tag error whose command's status frame has been sent whole before CS_N
  falls for a read or a clear is counted before that transaction.
* Tag errors of two ports in the same cycle, one from each engine, are both
  logged, and so are tag errors that one engine finds in consecutive cycles.
* A core soft reset that meets a tag error either keeps both its pulse of
  APP_TAG_ERRORS or REF_TAG_ERRORS and its log report, or loses both.

Release 1.0 images
------------------

The golden image in the configuration flash stays the image that was
programmed there, so a release 1.0 image can run after a reload or a power
cycle. A release 1.0 image answers a command with any of flag bits 7 to 3
set with MALFORMED, sends zero in bits 26 to 22 of every read request, and
has neither the offsets nor the tag-error log, so their addresses read zero
and ignore writes. VERSION bits 31 to 16 read 0x0001 in a release 1.0 image
and 0x0002 in a release 1.1 image, and the management processor must read
them before it writes offsets or lets initiators send volume numbers other
than zero. Commands of volume 0 get the same answers from both releases while
REF_OFFSET[0] is zero.
