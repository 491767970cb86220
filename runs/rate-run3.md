# Rate runs with 32 open 4,096-byte commands and the allowance at its bound

Three things changed since the rate runs at the host-latency allowance. The
4,096-byte single-block runs keep the whole command table open, the framing
part of the allowance is derived as a bound instead of taken from samples,
and the bench follows the parser's answer inside the window after a status
frame. No RTL was changed. Verilator 5.046 built every simulator, and every
run used the seed of its test's name.

## 32 open 4,096-byte commands

The three 4,096-byte single-block runs kept 31 commands open, because with 32
the first rate runs saw TABLE_FULL that the model did not predict. The cause
was a sent position that lagged a long data frame by up to 2 us, which has
since been fixed (the MAC steps `txb_consumed` through a frame while it is
sent). With 32 kept open and the initiator replying within its 0.5 us, a new
command ends at least 0.58 us after the status frame that frees its entry,
outside the 0.3 us window, so the model's answer is the only one allowed.

The runs were made on commit 8d06409 with the change to 32 as its only
difference (`tb/top/run.py` on a build in `build/b`, three jobs), and again on
commit 49ff9d5 with the rest of this work (`build/d`, four jobs). Every port
held line rate and no TABLE_FULL appeared:

```
141.900 us rate run: insert, 4,096-byte blocks, 1-block commands, 32 kept per port, 600 us of commands, host latency 20 to 22 us
1849.105 us port 1: after the first window (333.409 us): 173 frames in 1501.4 us, 99.85% of line rate, payload 117.5 MB/s, longest gap 2.41 us at 338.455 us
1849.105 us slowest port 99.85% of line rate after the first window (pass at 99%), payload at full frames 125 x 1482 / 1538 = 120.4 MB/s
```

## The framing of command k

The allowance took the time from a group's last piece to the data frame of
its oldest command from five groups per port on one seed (2.7 to 5.2 us),
with the rounding to 75.0 us as its only margin. Probes on the piece events,
`head_valid`, the slice read enables, `head_pop` and `txb_commit` now split
that time in the edge runs. The three edge runs were traced with
`build/tb/sim/Vtb_top --test NAME --window 81.5` on the tree of commit
49ff9d5, so that ports fell behind and were idle before some frames. From the
log of rate_single_strip_edge:

```
911.610 us port 0: longest way to the data frame: event 0.027, head 0.194, engine wait 0.846, chunk 0 0.560, wait 1.383, chunk 1 0.400, commit 0.766, to the wire 0.853, in all 5.029 us
911.610 us port 7: longest of each part: event 0.152, head 0.149, engine wait 1.109, chunk 0 0.560, wait 1.200, chunk 1 0.400, commit 0.491, to the wire 0.853, in all 4.827 us
```

The spread between ports comes from the PI engine's round robin. A port
whose head becomes valid waits for up to three chunks of the other ports of
its engine before each of its two chunks (up to 129 of the 131 cycles that
the design allows were seen), and the packetizer can be behind the engine
(up to 0.80 us seen). The commit shadow's walk over the 69- or 70-word record
costs 0.85 to 0.87 us in every group.

The engine's waits and chunks have stage counts, and with no backlog in the
output FIFO the way is bounded by 5.27 us. The backlog is the larger term.
The engine starts a chunk while 128 of the FIFO's 512 entries are free, and
with single-block commands the packetizer needs 1.2 cycles per entry, more
than the engine. With the FIFO at its limit 772 entries can precede the last
entry of the command, so the derived worst case is 11.90 us in strip mode
and the allowance 68.37 us, given as 68.0 us in the interface manual. The
link receive latency is carried as its own term (0.155 us). Three more
link_rx_clk cycles leave 68.35 us.

## Edge runs at 68.0 us

The edge runs now hold every group's oldest read to 68.0 us. They ran on
commit 49ff9d5 with the three 4,096-byte runs (`build/d`, four jobs) and took
87 to 122 s each. Every port stayed at line rate with the longest idle gap
0.10 us, the 12 bytes after a frame.

| Run | Slowest port | Windows (us) | Result |
|---|---|---|---|
| rate_single_insert_edge | 100.00% | 67.99 to 68.00 | pass |
| rate_single_strip_edge | 100.00% | 67.99 to 68.00 | pass |
| rate_single_pass_edge | 100.00% | 67.99 to 68.00 | pass |

No port was idle before a data frame at 68.0 us, so the framing part is
traced only in the runs at 81.5 us.

## The window after a status frame

The new top-level test `table_window` aims commands from 40 ns before to
340 ns after the status frames of full tables on every port. On commit
2f5e6cb with its default seed it put 97 commands inside the window, and the
parser answered TABLE_FULL to those that ended 7.3 to 94.8 ns after the
status frame and accepted those from 100.3 ns on. Both answers were followed
to the end of the run.

The bench was shown to fail on a wrong answer outside the window with two
copies of the tree of commit f80e434 whose parser delays its closes by 2 or
48 cycles instead of 16 (`CLOSE_DELAY` in `cmd_parser.sv`, not committed),
each running `table_window`.
With 2 cycles the parser accepted commands that ended before the status
frame:

```
215.850 us ERROR shelf: unexpected read request tag 2.12 gen 2 epoch 0 pi 1 4k 0 words 40 lba 0x7ffffff00928 offset 0
225.465 us ERROR port 6 unexpected frame: 02:ab:00:00:16:28 > 02:00:00:00:01:06 status cid 0x0627 TABLE_FULL good 0 detail 0x00000000
```

With 48 cycles it answered TABLE_FULL after the window:

```
200.448 us ERROR port 1 unexpected frame: 02:ab:00:00:11:95 > 02:00:00:00:01:01 status cid 0x012a TABLE_FULL good 0 detail 0x00000000
200.448 us ERROR port 1 expected data frame: 02:ab:00:00:11:95 > 02:00:00:00:01:01 data cid 0x0107 seq 0 offset 0 length 512 last
```

`make sim-short BUILD=build/d TB_JOBS=4` on the tree of 49ff9d5 passed 45 of
45 (44 tests and the self-test), table_window among them in 109 s with the
same answers as above.

## Before and after

| Figure | Before (rate runs at the allowance) | After |
|---|---|---|
| 4,096-byte single-block runs, commands kept open | 31 | 32 |
| rate_single_insert_4k, slowest port | 99.91% | 99.85% |
| rate_single_strip_4k, slowest port | 99.97% | 99.95% |
| rate_single_pass_4k, slowest port | 99.68% | 100.00% |
| last piece to data frame | 4.91 to 5.21 us, longest seen | 11.90 us derived, 5.03 us traced |
| allowance in the interface | 75.0 us | 68.0 us |
| edge runs, held window | 75.0 us, pass | 68.0 us, pass |

The 4,096-byte runs gave the same figures on 8d06409 with the change and on
49ff9d5.

## Not run or not checked

- The eleven other rate runs were not repeated on the final commit. A run of
  the set on the same tree with the allowance still at 75.0 us was stopped
  after rate_single_block had passed (100.00%), because the machine was
  loaded.
- The way to the engine's intake is still a sample from commit 77a3b34.
- The worst case of the output FIFO was not produced in simulation. It needs
  the groups of all four ports of an engine to complete together after those
  ports ran dry.
- The traced runs cover three to five idle groups per port on one seed.
- The edge runs at 68.0 us were not run with a window beyond the allowance to
  see the check fail again. It was seen to fail at 76.0 us against 75.0 us.
- The netlist build ties the verdict probe low, and `make netlist-smoke` was
  not run.
