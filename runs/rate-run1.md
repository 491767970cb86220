# Full-length rate runs

These are the first full-length rate runs. `make rate BUILD=build/tb2 TB_JOBS=8`
ran the 15 runs of `tests/cases/rate.txt` on commit 286834a with the
testbench of the same change as this record on top. The runs were made in a
clean export of the commit, because RTL in the working tree was being edited
at the time. Commit 286834a has the same RTL, testbench and model as 20fb613,
on which the earlier runs below were made. Verilator 5.046 built the
simulator. Every run had a time-out of one hour and took 65 to 184 s.

The figure per port is the share of time that its wire was busy (preamble,
frame and 12 bytes of gap, 8 ns a byte), from the first frame that starts
after the shelf controller has sent the port's first 64 reads to the end of
the last frame. 100% is line rate and the pass mark is 99%. Figures a little
above 100% come from the gap counted after the last frame. At line rate a
port carries 120.4 MB/s of payload with 1,482-byte payloads, 98.2 MB/s with
single 512-byte blocks (512 bytes per 652 on the wire) and 117.7 MB/s with
single 4,096-byte blocks. The window is the time from the request of a
group's youngest read to the last piece of the group, which is the host
latency plus the return time of the window that the shelf controller
obligations bound at 83.7 us. Every run used P = 1,482, pieces of 16 to 40
words, every group of 32 reads held until its youngest read was ready and
then answered youngest first, and a host latency of 20 to 22 us (30 to 32 us
in the edge run). On every port of every run a read was overtaken by 31
younger reads.

| Run | Mode | Blocks | Port 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | Payload, slowest (MB/s) | Whole run, slowest | Window (us) | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| rate_blocks | in turn | 32 x 512 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 99.90 | 92.6 to 110.7 | pass |
| rate_insert | insert | 32 x 512 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 100.00 | 90.5 to 105.7 | pass |
| rate_strip | strip | 32 x 512 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.4 | 99.72 | 95.2 to 107.5 | pass |
| rate_pass | pass | 32 x 512 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 99.97 | 92.8 to 107.0 | pass |
| rate_insert_4k | insert | 4 x 4,096 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 99.40 | 87.6 to 100.2 | pass |
| rate_strip_4k | strip | 4 x 4,096 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 99.54 | 87.2 to 96.9 | pass |
| rate_pass_4k | pass | 4 x 4,096 | 100.00 | 100.00 | 100.00 | 100.00 | 99.92 | 99.92 | 100.00 | 100.00 | 119.4 | 99.41 | 86.0 to 97.5 | pass |
| rate_single_block | in turn | 1 x 512 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.3 | 100.01 | 62.0 to 74.2 | pass |
| rate_single_insert | insert | 1 x 512 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.4 | 100.01 | 58.8 to 74.3 | pass |
| rate_single_strip | strip | 1 x 512 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.1 | 100.01 | 59.2 to 74.5 | pass |
| rate_single_pass | pass | 1 x 512 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.4 | 100.01 | 56.4 to 75.6 | pass |
| rate_single_insert_4k | insert | 1 x 4,096 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 117.7 | 100.00 | 86.6 to 94.8 | pass |
| rate_single_strip_4k | strip | 1 x 4,096 | 100.00 | 99.56 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 117.2 | 99.58 | 87.4 to 100.0 | pass |
| rate_single_pass_4k | pass | 1 x 4,096 | 100.00 | 99.87 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 117.6 | 99.87 | 88.4 to 103.2 | pass |
| rate_single_strip_edge | strip | 1 x 512 | 99.65 | 100.01 | 100.01 | 99.87 | 99.30 | 100.01 | 99.63 | 99.42 | 97.4 | 99.36 | 47.7 to 81.2 | pass |

From the log of rate_strip:

```
141.900 us rate run: verify and strip, 512-byte blocks, 32-block commands, 4 kept per port, 1200 us of commands, host latency 20 to 22 us
1788.168 us port 2: after the first window (323.252 us): 137 frames in 1434.4 us, 100.00% of line rate, payload 119.4 MB/s, longest gap 0.10 us at 340.384 us
1788.168 us port 2: longest window 107.5 us (host latency and return of 32 reads), a read overtaken by up to 31
```

Every port holds line rate in every mode, with both block sizes and with
single-block commands. Commands of several blocks hold it even with windows
of up to 110.7 us, 27 us beyond the obligation. A slot is freed when the
engine has read its chunk, and the engine runs ahead of the wire until the TX
frame buffer is full, so these commands have more look-ahead than the 32
chunk times that the specification counts. The runs do not show how much
more.

Single-block commands have no such reserve. The edge run keeps every window
at or below 81.2 us and passes, with port 4 lowest at 99.30% (window 80.0 us). A
separate run of rate_single_strip_edge with 32 to 34 us of host latency kept
every port with a window up to 82.8 us at 99.18% or more, and put port 6 at
98.71% with a window of 83.4 us. That is 0.3 us inside the obligation, but
the shelf controller measures the window up to 0.5 us short of what the
sender sees:

```
141.900 us rate run: verify and strip, 512-byte blocks, 1-block commands, 32 kept per port, 600 us of commands, host latency 32 to 34 us
907.122 us port 6: after the first window (320.217 us): 221 frames in 581.9 us, 98.71% of line rate, payload 96.8 MB/s, longest gap 3.53 us at 512.916 us
907.122 us port 6: longest window 83.4 us (host latency and return of 32 reads), a read overtaken by up to 31
```

The single-block margin is therefore nil at the 83.7 us of the obligation.
It ends close to the 82.7 us that the specification derives (16 command
times, 83.5 us, less the engine's own 0.8 us).

The same 15 runs were repeated on commit 2bae1a9, which adds a pipeline
stage to the reorder write bus. Every run passed again, no port figure moved
by more than 0.24 points from the table above, and the edge run's slowest
ports were at 99.20% with windows of up to 81.8 us.

## Changes from the earlier runs

| Run | First, whole run | First, after the first window | Second | This run | Window, first (us) | Window, this run (us) |
|---|---|---|---|---|---|---|
| rate_strip | 99.78 | 100.00 | 100.00 | 100.00 | 93.9 to 99.5 | 95.2 to 107.5 |
| rate_single_strip | 92.28 | 100.01 | 99.16 | 100.01 | 24.1 to 35.1 | 59.2 to 74.5 |
| rate_single_block | 92.02 | 100.01 | 99.13 | 100.01 | not taken | 62.0 to 74.2 |
| rate_single_strip_edge | not run | not run | 97.18 | 99.30 | not run | 47.7 to 81.2 |

The figures are the slowest port. The first run judged each port from its
first frame, let the shelf controller answer the youngest ready read of the
oldest group without holding the group, and kept 30 single-block commands
open with a top-up every 5 us. The whole-run figure failed every
single-block run, because the sender issues its first 64 reads at once and
a port that got its first command early then waited up to 56 us for the next
(port 1 of rate_single_strip, longest gap 56.07 us at 172.691 us). That
start says nothing about sustained rate, so it is now reported and not
judged. Without the hold, the oldest read of a single-block group came back
24 to 35 us after the youngest was requested, far from the obligation. These
window figures come from a separate run of rate_strip and rate_single_strip
with the final testbench and the first shuffle.

The second run held the groups and kept 31 single-block commands open with
an immediate top-up. Its edge run, at 35 to 37 us of host latency, put four
ports at 97.2 to 97.7% with windows of 81.3 to 82.8 us. The cause was the
testbench: with 31 commands open, command k+15, whose second chunk comes
just before the first chunk of command k, is sent 15 command times (78.2 us)
before command k is needed, one command time less than the 16 that the
specification counts. The initiator now keeps 32 open with 512-byte blocks.
With 4,096-byte blocks it keeps 31, because 32 gave TABLE_FULL statuses that
the reference model does not predict:

```
141.900 us rate run: verify and strip, 4,096-byte blocks, 1-block commands, 32 kept per port, 600 us of commands, host latency 20 to 22 us
377.428 us ERROR port 1 unexpected frame: 02:ab:00:00:11:1e > 02:00:00:00:01:01 status cid 0x0121 TABLE_FULL good 0 detail 0x00000000
```

The sender frees a command's table entry only when `txb_consumed` has passed
its status frame, up to about 2 us after the frame has left the wire when it
follows a 1,132-byte data frame, while the testbench tells the reference
model that the command has closed as soon as its status frame has arrived.
The interface manual does not say when a command stops counting as open, so
neither side is shown wrong, and 31 commands still cover more than 1 ms of
wire time.

## Not run or not checked

- The RTL that was in the working tree and not yet committed at the time was
  not run.
- Each run used one seed, P = 1,482 only, and one host latency with 2 us of
  jitter.
- The start of each run, up to the shelf controller sending the first 64
  reads of a port, is reported but not judged.
- The look-ahead of multi-block commands was not searched for its limit, so
  their margin beyond the 83.7 us window is unknown.
- Idle words between pieces and pieces below 16 words were not used.
- The single-block margin was measured in strip mode only.

## Rerun at 214c94d

`make rate TB_JOBS=6` on a clean checkout of commit 214c94d, after the
engine, packetizer, request engine and host link were pipelined deeper and
the framer gained its rejection table. 14 of 15 runs passed, each slowest
port between 99.39% (rate_strip_4k) and 100.00%. rate_single_strip_edge
failed:

```
port 0: after the first window (318.030 us): 221 frames in 584.9 us, 98.22% of line rate, payload 96.3 MB/s, longest gap 5.46 us at 519.004 us
port 0: longest window 87.2 us (host latency and return of 32 reads), a read overtaken by up to 31
ERROR port 0 below line rate: 98.22% busy after the first window, with the shelf beyond its 83.7 us obligation, so the run cannot judge the port
```

Port 5 failed the same way (98.70%, window 85.7 us). With the same host
latency of 30 to 32 us the windows are now longer, because the added
pipeline stages lengthen the sender's own part of each window, so the run no
longer stays inside the obligation that it is meant to test against. The
host latency of the edge run has to be derived again from the allowance once
the link's own delay is counted in it (review row 19). The run stays in as a
failing run.
