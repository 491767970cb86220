# Rate runs at the host-latency allowance

Three edge runs, one per mode, hold the oldest read of every group of 32 to
exactly the allowance after the request of the youngest
(`rate_single_insert_edge`, `rate_single_strip_edge`,
`rate_single_pass_edge`). They replace the old strip edge run, which set a
host latency of 30 to 32 us and never reached the allowance on purpose. The
first set below ran them at 81.5 us, the allowance then given to the shelf
controller, and all three failed. That run found the cause, the command
turnaround of single-block commands. The edge runs now time that loop, the
allowance is derived from it as 75.0 us, and the second set ran at that
figure. No RTL was changed.

## First set, 81.5 us

`make rate TB_JOBS=3` ran the 17 runs of `tests/cases/rate.txt` on commit
9a34a41, built with Verilator 5.046, each with the seed taken from its name.
The set took 24 min 13 s, each run 142 to 377 s. 14 runs passed and the
three edge runs failed. `make sim-short TB_JOBS=3` on the same build passed
41 of 41, so the shelf model's new hold leaves the short set as it was.

The figure per port is the share of time that its wire was busy after the
shelf controller has sent the port's first 64 reads, as in the first rate
record. The pass mark is 99%. The window is taken at the shelf controller's
pins from the end of the request of a group's youngest read to the end of
the group's last piece. Every run used P = 1,482, pieces of 16 to 40 words
and a host latency of 20 to 22 us for the reads that are not held, and on
every port of every run a read was overtaken by 31 younger reads.

| Run | Port 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | Payload, slowest (MB/s) | Window (us) | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| rate_blocks | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 29.3 to 107.0 | pass |
| rate_single_block | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.3 | 60.1 to 78.7 | pass |
| rate_insert | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 29.6 to 108.4 | pass |
| rate_strip | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.4 | 34.8 to 111.0 | pass |
| rate_pass | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 29.9 to 108.8 | pass |
| rate_insert_4k | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 29.2 to 95.6 | pass |
| rate_strip_4k | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 99.89 | 119.3 | 29.3 to 91.8 | pass |
| rate_pass_4k | 100.00 | 100.00 | 100.00 | 100.00 | 99.99 | 99.99 | 100.00 | 100.00 | 119.5 | 29.2 to 91.6 | pass |
| rate_single_insert | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.4 | 33.0 to 75.3 | pass |
| rate_single_strip | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.1 | 56.5 to 75.3 | pass |
| rate_single_pass | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.4 | 56.4 to 74.9 | pass |
| rate_single_insert_4k | 100.00 | 99.91 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 117.6 | 29.6 to 88.2 | pass |
| rate_single_strip_4k | 100.00 | 100.00 | 100.00 | 100.00 | 99.97 | 100.00 | 100.00 | 100.00 | 117.7 | 29.4 to 99.6 | pass |
| rate_single_pass_4k | 100.00 | 99.68 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 117.3 | 33.5 to 105.8 | pass |
| rate_single_insert_edge | 98.58 | 98.28 | 99.32 | 99.31 | 98.86 | 98.84 | 98.83 | 98.82 | 96.7 | 81.30 to 81.50 | fail |
| rate_single_strip_edge | 98.02 | 98.58 | 98.92 | 98.54 | 98.27 | 98.79 | 98.17 | 98.15 | 96.2 | 81.25 to 81.50 | fail |
| rate_single_pass_edge | 98.44 | 99.11 | 99.11 | 99.10 | 98.82 | 98.81 | 98.79 | 98.78 | 96.8 | 81.26 to 81.50 | fail |

Commands of 32 blocks hold line rate with windows of up to 107.0 to
111.0 us, commands of four 4,096-byte blocks with up to 91.6 to 95.6 us and
single 4,096-byte blocks with up to 88.2 to 105.8 us, all beyond the
allowance, because a slot is freed when its chunk is read and the engine
runs ahead of the wire.

### Edge runs at 81.5 us

From the log of rate_single_strip_edge:

```
141.900 us the oldest read of every group ends 81.500 us after the request of the youngest
911.418 us port 0: after the first window (312.383 us): 224 frames in 596.0 us, 98.02% of line rate, payload 96.2 MB/s, longest gap 3.89 us at 422.314 us
911.418 us port 0: windows 81.494 to 81.497 us over 5 groups (host latency and return of 32 reads), a read overtaken by up to 31
911.418 us ERROR port 0 below line rate: 98.02% busy after the first window
```

The longest idle gap of a port is 2.9 to 4.3 us. The cause is
the command table, not the slots. An initiator keeps at most 32 commands of
a port open, so command k+15, whose second chunk is the youngest read of the
group that ends with command k, is sent only when the status frame of
command k-17 has arrived. From that moment to the start of command k on the
wire there are exactly 16 command times (83.46 us). The allowance takes the
window and the sender's 1.94 us of request and event delays from them, but
not the initiator's reply, the command frame's 0.58 us on the wire, its
intake through the receive FIFO and the parser, or the reading and framing
of command k after its last piece arrives. The testbench initiator also
tops up its commands every 500 ns, so up to 0.5 us of the reply is its own.

A deeper look-ahead in the engine does not help, because the slots of
command k+15 were those of command k-17 and were freed when that command was
read, before its status frame left. The request engine and its slots were
therefore left unchanged.

To find the limit, the edge runs were repeated by hand on the same build
with `build/tb/sim/Vtb_top --test NAME --window US`:

| Window (us) | Insert, slowest | Strip, slowest | Pass, slowest | Longest gap (us) | Result |
|---|---|---|---|---|---|
| 78.0 | 99.64 (port 7) | 99.22 (port 7) | 99.45 (port 7) | 1.17 to 2.13 | all pass |
| 78.5 | not run | 98.80 (port 7) | not run | 2.91 | strip fails |
| 79.0 | not run | 98.67 (port 7) | not run | 3.37 | strip fails |
| 79.5 | 98.96 (port 7) | 98.26 (port 7) | 98.77 (port 7) | 2.30 to 3.98 | all fail |
| 81.5 (`make rate`) | 98.28 (port 1) | 98.02 (port 0) | 98.44 (port 0) | 2.87 to 4.29 | all fail |

Every mode holds 99% with windows of 78.0 us. The same check run with
`--window 20.0` failed on every port as it should (`port 7: window of
32.025 us beyond the 20.000 us allowed, so the run cannot judge the port`),
because the shelf model cannot return a group in 20 us.

## Command turnaround

An initiator keeps at most 32 commands of a port open, so command y is sent
on the status frame of command y-32, and its second chunk is the youngest
read of the group whose oldest read is the first chunk of command y-15. The
edge runs now take every part of that loop at the pins for each group after
the first window (commit 77a3b34). A testbench probe on the engine's intake
(`cmd_valid` and `cmd_ready`) splits the way from the command frame to the
read request. The time from the group's last piece to the data frame is kept
only where the port was idle before that frame, so it holds no wait for the
wire. The initiator's poll of the rate runs and the reply time that the
interface now asks of an initiator driver are one constant, 500 ns.

The three edge runs were repeated at 77a3b34 with
`build/tb/sim/Vtb_top --test NAME --window 81.5`, with the same figures as
at 9a34a41, and every port fell behind, so each part was seen at its
longest. The longest over the eight ports, in us:

| Part | Insert | Strip | Pass | Source in the derivation |
|---|---|---|---|---|
| end of status frame to start of command frame (reply) | 0.479 | 0.492 | 0.485 | obligation, 0.5 and 8 ns for the PHY |
| command frame | 0.574 | 0.574 | 0.574 | wire time, 0.576 |
| to the engine's intake | 0.548 | 0.418 | 0.419 | measured |
| intake to the request at the shelf | 1.030 | 0.766 | 0.810 | RTL count, 1.733 |
| window | 81.499 | 81.497 | 81.499 | held |
| last piece to data frame, port idle | 5.207 | 4.908 | 5.054 | measured |
| status frame to data frame | 88.802 | 88.226 | 88.554 | against 84.576, 83.552, 84.576 |

The longest of a port from the last piece to its data frame ranged from 2.70
to 5.21 us, and the derivation takes the longest of each mode. In the runs
at 75.0 us below, the way to the engine's intake reached 0.484 us in pass
mode, and that figure is used for pass. Strip mode leaves the least:
83.552 - 0.508 - 0.576 - 0.418 - 1.733 - 4.908 = 75.409 us, against 76.004 us
for insert and 76.221 us for pass. The interface now gives the shelf
controller 75.0 us, and the edge runs hold every window at that figure.

## Second set, 75.0 us

`make rate TB_JOBS=3` ran the 17 runs on commit 53d2b9c with the same
build settings and seeds. The set took 14 min 45 s, each run 84 to 232 s,
and all 17 passed. The 14 runs without a held window gave the same figures
as at 9a34a41.

| Run | Port 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | Payload, slowest (MB/s) | Window (us) | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|
| rate_blocks | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 29.3 to 107.0 | pass |
| rate_single_block | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.3 | 60.1 to 78.7 | pass |
| rate_insert | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 29.6 to 108.4 | pass |
| rate_strip | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.4 | 34.8 to 111.0 | pass |
| rate_pass | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 29.9 to 108.8 | pass |
| rate_insert_4k | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 119.5 | 29.2 to 95.6 | pass |
| rate_strip_4k | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 99.89 | 119.3 | 29.3 to 91.8 | pass |
| rate_pass_4k | 100.00 | 100.00 | 100.00 | 100.00 | 99.99 | 99.99 | 100.00 | 100.00 | 119.5 | 29.2 to 91.6 | pass |
| rate_single_insert | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.4 | 33.0 to 75.3 | pass |
| rate_single_strip | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.1 | 56.5 to 75.3 | pass |
| rate_single_pass | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.4 | 56.4 to 74.9 | pass |
| rate_single_insert_4k | 100.00 | 99.91 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 117.6 | 29.6 to 88.2 | pass |
| rate_single_strip_4k | 100.00 | 100.00 | 100.00 | 100.00 | 99.97 | 100.00 | 100.00 | 100.00 | 117.7 | 29.4 to 99.6 | pass |
| rate_single_pass_4k | 100.00 | 99.68 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 100.00 | 117.3 | 33.5 to 105.8 | pass |
| rate_single_insert_edge | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.5 | 74.99 to 75.00 | pass |
| rate_single_strip_edge | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.1 | 74.99 to 75.00 | pass |
| rate_single_pass_edge | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 100.01 | 98.4 | 74.99 to 75.00 | pass |

The edge runs hold every port at 100.01% of line rate with windows of
74.99 to 75.00 us, and the longest idle gap of a port is 0.10 us, the
12 bytes after a frame. From their log lines:

```
907.938 us port 0: turnaround over 5 groups, longest: reply 0.348, command frame 0.574, to the engine 0.413, to the request at the shelf 0.763, window 75.000, status to data frame 83.554 us (16 command times 83.456 us)
907.938 us port 0: last piece to data frame not seen, no group found the port idle
907.938 us slowest port 100.00% of line rate after the first window (pass at 99%), payload at full frames 125 x 1482 / 1538 = 120.4 MB/s
```

The loop from a status frame to the data frame 16 commands later now takes
83.554 us in strip mode and 84.578 us in the others, which is the wire's own
span, so no port waits for a command. The longest reply of the initiator was
0.504 us (insert mode), 4 ns over its poll because the PHY model starts a
frame on its next byte clock, which the derivation's 8 ns covers. The way to
the engine's intake reached 0.484 us and the way on to the request 0.868 us.

The multi-block runs and the single-block runs without a held window keep
their own windows. None of them was held at 81.5 us. Their longest windows
go beyond 75.0 us (75.3 to 111.0 us) while every port stays at line rate,
because the engine runs ahead of the wire, and they are not judged against
the allowance.

To see the check fail, `rate_single_strip_edge` was run once more at 53d2b9c
with `--window 76.0`, 1 us beyond the allowance. It failed on every port:

```
907.146 us ERROR port 1: window of 76.000 us beyond the 75.000 us allowed, so the run cannot judge the port
907.146 us slowest port 99.92% of line rate after the first window (pass at 99%), payload at full frames 125 x 1482 / 1538 = 120.4 MB/s
FAIL rate_single_strip_edge
```

The strip run still reached 99.92% at 76.0 us, so the allowance stands
about 3 us below the 78.0 us at which every mode was last seen to pass.

The check that the frames, the probe and the reads line up with the commands
was seen to fail once on a copy of the bench that drops port 0's probe
(a separate build of 53d2b9c, not committed):

```
907.938 us ERROR port 0: 126 data and 126 status frames and 0 commands taken for 126 sent, so the turnaround cannot be taken
FAIL rate_single_strip_edge
```

`make sim-short TB_JOBS=3` at 8acf097, with the new probe in the testbench,
passed 41 of 41 in 12 min 12 s.

## Before and after

| Run | 9a34a41 (held to 81.5 us) | 53d2b9c (held to 75.0 us) |
|---|---|---|
| rate_single_insert_edge, slowest port | 98.28%, fail | 100.01%, pass |
| rate_single_strip_edge, slowest port | 98.02%, fail | 100.01%, pass |
| rate_single_pass_edge, slowest port | 98.44%, fail | 100.01%, pass |
| edge runs, longest idle gap | 2.87 to 4.29 us | 0.10 us |
| other 14 runs | pass | pass, same figures |
| allowance in the interface | 81.5 us | 75.0 us |

## Open and not checked

- The two measured parts of the derivation, the way to the engine's intake
  and the time from the last piece to the data frame, are samples from five
  groups on each of eight ports per mode and one seed. They are not bounds,
  and the rounding from 75.41 to 75.0 us is their only margin. The time from
  the last piece to the data frame varies from 2.7 to 5.2 us between ports
  and was not traced to its stages.
- The edge runs at 75.0 us never found a port idle, so they do not measure
  the last part themselves. It comes from the runs at 81.5 us.
- The RTL count of the engine and the link out (1.733 us) was not reached in
  simulation (at most 1.030 us was seen) and was not checked by a testbench
  assertion.
- The initiator's reply is not checked against the 0.5 us, because the PHY
  model can start a frame up to one byte clock after the poll.
- The check that a port's longest window comes within 0.2 us of the held
  window was not seen to fail.
- The shelf controller obligations still list 1 us in all for the request
  wait in the sender, the link transit both ways and the event wait, below
  the 1.733 us counted here for the request direction alone (review row 20).
