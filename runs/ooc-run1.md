# Units timed alone, out of context

`make ooc` at commit c8376b0 synthesized each core unit alone and placed and
routed it with `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context`, seed 1, against clocks a third faster than the real ones
(core 116.7 MHz, link 200 MHz, RGMII 166.7 MHz). The full device takes that
margin back, so a unit that misses it here will miss its clock in the full
design.

| Unit | Clock | Target (MHz) | Achieved (MHz) | Result | Logic cells | EBR |
|---|---|---|---|---|---|---|
| pi_engine | clk_core | 116.71 | 133.28 | pass | 3,201 | 2 |
| packetizer | clk_core | 116.71 | 133.28 | pass | 2,437 | 0 |
| resp_framer | clk_core | 116.71 | 153.35 | pass | 1,445 | 0 |
| request_engine | clk_core | 116.71 | 89.77 | fail | 6,479 | 7 |
| cmd_parser | clk_core | 116.71 | 148.99 | pass | 296 | 1 |
| reg_unit | clk_core | 116.71 | 163.99 | pass | 2,454 | 4 |
| reorder_slice (read) | clk_core | 116.71 | 156.42 | pass | 156 | 10 |
| mac_port_logic | clk_rx | 166.72 | 216.08 | pass | 1,358 | 5 |
| mac_port_logic | clk_tx | 166.72 | 172.09 | pass | 1,358 | 5 |
| mac_port_logic | clk_core | 116.71 | 166.61 | pass | 1,358 | 5 |
| link_train | clk_link_rx | 200.00 | 227.01 | pass | 2,972 | 0 |
| link_decoder | clk_link_rx | 200.00 | 285.80 | pass | 91 | 0 |
| link_piece | clk_link_rx | 200.00 | 199.08 | fail | 828 | 1 |

The request engine misses by the most. Its worst path starts at the slot
table's block RAM, whose clock-to-output is about 4.1 ns because Yosys does
not use the DP16KD output register, and continues through the stage-2
forwarding mux and the next-state logic. Registering the RAM output needs a
second write-behind stage in the forwarding, which the slot-pipeline Murphi
model covers only for a read latency of one, so the model must be extended
first. link_piece misses by 0.05 ns on a path from the tag table's block RAM
straight into a register, the same clock-to-output limit.
