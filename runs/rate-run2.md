# Rate runs at the host-latency allowance

The allowance now takes off the link's own wait as well as the request
engine's, from the 83.46 us that single-block strip commands give, and the
interface manual gives the shelf controller 81.5 us. Three edge runs, one per
mode, hold the oldest read of every group of 32 to exactly that window after
the request of the youngest (`rate_single_insert_edge`,
`rate_single_strip_edge`, `rate_single_pass_edge`). They replace the old
strip edge run, which set a host latency of 30 to 32 us and never reached
the allowance on purpose.

`make rate TB_JOBS=3` ran the 17 runs of `tests/cases/rate.txt` on commit
9a34a41, built with Verilator 5.046, each with the seed taken from its name.
The set took 24 min 13 s, each run 142 to 377 s. 14 runs passed and the
three edge runs failed. No RTL was changed. `make sim-short TB_JOBS=3` on the
same build passed 41 of 41, so the shelf model's new hold leaves the short
set as it was.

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

## Edge runs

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

Every mode holds 99% with windows of 78.0 us, 3.5 us short of the allowance.
The same check run with `--window 20.0` failed on every port as it should
(`port 7: window of 32.025 us beyond the 20.000 us allowed, so the run cannot
judge the port`), because the shelf model cannot return a group in 20 us.

## Before and after

| Run | 214c94d (host latency 30 to 32 us) | 9a34a41 (oldest read held to 81.5 us) |
|---|---|---|
| rate_single_strip_edge, slowest port | 98.22% | 98.02% |
| rate_single_strip_edge, longest window | 87.2 us | 81.50 us |
| rate_single_strip_edge, result | fail (window beyond 83.7 us, cannot judge) | fail (below line rate inside the allowance) |
| rate_single_insert_edge | not run | fail, 98.28% |
| rate_single_pass_edge | not run | fail, 98.44% |
| other 14 runs | pass | pass |

The failure is now a finding against the design and not an unjudged run.

## Open and not checked

- The three edge runs fail and stay in the rate set. Single-block commands
  need either an allowance taken from the command table's span (about
  78 us by these runs) or more open commands per port than 32. Neither was
  made, because both change a figure of the interface.
- The check that a port's longest window comes within 0.2 us of the held
  window was not seen to fail.
- The link's part of the allowance (933 ns out, 150 ns back) is counted from
  the RTL's stages and was not measured in simulation.
- Each run used one seed and one piece-size range. The windows between 78.0
  and 79.5 us were searched in strip mode only.
