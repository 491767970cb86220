Overview
========

The sender is one LFE5U-85F-8BG554 image. It takes read commands on eight
gigabit Ethernet ports, fetches the data from the shelf controller over the
16-lane LVDS host link, puts the completions back in order, applies the
protection-information operation that each command asks for, and returns the
data in block-transport frames followed by a status frame. The external
formats and registers are given in the interface chapter.

Data path
---------

A command frame passes the port's RGMII MAC and its receive frame FIFO into
the core clock, where the port's command parser checks it and enters it in
the port's command table. The request engine splits each command's host
stream into chunks of at most 320 bytes and issues one host read per chunk.
Chunk n of a port uses slot n mod 64 of the port's reorder slice, so a port
keeps up to 64 reads open, twice the 32-read window within which the shelf
controller may shuffle completions.

The link receiver checks each completion piece, writes its payload with ECC
into the slot, and posts a piece event once the last word is in the RAM. The
request engine marks the piece's words in the slot's word bitmap and reports
the chunk complete when every word is marked. Each of the two
protection-information engines serves four ports chunk by chunk. It reads
complete chunks in order, runs the guard CRC and the tag checks, and inserts,
strips or passes the PI field. The packetizer behind each engine cuts the
output stream into frame payloads of P bytes, and the port's response framer
writes the frames into the port's TX frame buffer. A frame is committed to
the MAC only when every block that it touches has passed.

Units and resources
-------------------

.. list-table:: Units with the specification's estimates
   :header-rows: 1

   * - Unit
     - Count
     - Clocks
     - LUTs each
     - EBRs each (specification)
     - EBRs each (plan)
   * - RGMII MAC with FIFOs and counters
     - 8
     - rx_clk[n], tx_clk, core_clk
     - 2,000
     - 3
     - 5
   * - Command parser and response framer
     - 8
     - core_clk
     - 1,200
     - 1
     - 1
   * - Request engine and tag allocator
     - 1
     - core_clk
     - 2,500
     - 4
     - 4
   * - LVDS host link
     - 1
     - link_rx_clk, link_tx_clk, core_clk
     - 4,000
     - 4
     - 4
   * - Reorder buffer slice
     - 8
     - link_rx_clk, core_clk
     - 1,200
     - 10
     - 10
   * - Protection-information engine
     - 2
     - core_clk
     - 4,000
     - 2
     - 2
   * - In-order packetizer
     - 2
     - core_clk
     - 1,500
     - 2
     - 2
   * - Register bus, statistics, error log
     - 1
     - core_clk
     - 2,500
     - 4
     - 4

The LUT estimates add up to 55,200, 66% of the device's 83,640. The
specification's EBR estimates add up to 132 of 208. The plan needs 148
because each MAC's TX frame buffer takes four EBRs: it must hold the frame
on the wire (1,538 bytes), the frames that wait for the PI field at the end
of a 4,104-byte protected block (4,104 bytes of payload and their headers),
and the frame being written (1,514 bytes), which is more than 4 KB and so
8 KB with a 64-bit write port (1,024 words of 64 bits in four 1,024 x 18
EBRs). Both figures are estimates, and the measured counts are reported with
each place-and-route run.

Rates
-----

.. list-table:: Main rates
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Figure
   * - data returned by eight ports
     - 8 x 125 MB/s x 1,482 / 1,538
     - 964 MB/s
   * - host stream in verify modes
     - 964 MB/s x 520 / 512
     - 979 MB/s (7.83 Gb/s)
   * - raw link rate
     - 16 lanes x 600 Mb/s
     - 9.6 Gb/s
   * - engine capacity
     - 2 x 64 bits x 87.5 MHz
     - 11.2 Gb/s

The link load with piece overhead and the engine load are derived in the
host-link and engine chapters.

Link-loss bound
---------------

When link_rx_clk stops or framing is lost, every open command must end with
an error status on its port within 50 us. The core-clock monitor declares the
link lost within 2 us. Every frame that has not started on the wire is then
dropped, committed or not, so each port has at most the frame in progress to
finish before the status frames. The MAC drops the committed frames record by
record after the frame in progress, at 40 ns a record (RGMII MAC, Flush), and
acknowledges the flush about 0.3 us after the frame in progress ends. The
worst case is a ring full of the smallest records (204 records of 5 words).

After the flush the framer writes a PATH_DOWN status for every open command
and sends no data frame of an open command, including commands whose data had
already passed the engine. It takes no rejection from the loss until the link
is up again, so no rejection status is sent ahead of the last PATH_DOWN
status. Rejection statuses that were in the ring at the loss are dropped with
the other frames, which costs only their drop time (the drop row covers it),
and are written again after the hold.

.. list-table:: Worst case per port
   :header-rows: 1

   * - Step
     - Worst case
   * - detection
     - 2 us
   * - frame already on the wire, 1,538 bytes at 8 ns
     - 12.3 us
   * - flush acknowledgement after the frame in progress
     - 0.3 us
   * - dropping the committed frames, 204 records at 40 ns
     - 8.2 us
   * - PATH_DOWN status frames for 32 open commands, 84 bytes each
     - 21.5 us
   * - rejections ahead of the last PATH_DOWN status
     - 0 us
   * - total
     - 44.3 us

The bound holds with a margin of 5.7 us. The rejection row is zero only while
``link_up`` stays low until the last PATH_DOWN status is written, which is
about 21 us after the loss, against at least one 43 us training pass before
``link_up`` can rise again. If the link came back sooner, up to eight queued
rejections (5.4 us) could come first, and the total would be 49.7 us. The
engine unit testbench checks the order and measures the time from the loss to
the last PATH_DOWN status with an immediate flush acknowledgement. The
link-loss tests measure the bound on the pins.

Clock nets
----------

Fourteen nets use the device's 16 primary clocks: osc_clk, tx_clk,
tx_clk_shift, the eight rx_clk[n], core_clk, link_rx_clk and link_tx_clk.
The two 300 MHz clocks run on edge clocks. The clock and reset chapter gives
the sources and the PLL settings.
