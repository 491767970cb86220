Pins and banks
==============

The sender uses 153 of the 259 user pins of the LFE5U-85F in the CABGA554
package. Every site, bank and pin function below is taken from the Trellis
database of the device (``iodb.json`` and the PIO tile data), and
``scripts/check_pins.py`` checks the constraint file against that database and
against the port list of ``rtl/top/rrs_top.sv``. The specification gives only
the sides of the PHYs and of the LVDS pairs and the 2.5 V of the PHYs. Every
other board fact in this chapter is assumed: the site of every port (the
RGMII sites and E13 among them), the wiring of ``reload_n`` to PROGRAMN and
the VCCIO of banks 4, 6 and 8.

Banks
-----

The RGMII ports need 96 pins plus MDC, MDIO and the PHY reset, 99 in all.
The top banks 0 and 1 have only 72 pins, so the specification's board
constraint that puts the PHYs on the top side is not met. Two ports are
placed in each of banks 7, 0, 1 and 2, all at 2.5 V. Ports 0 to 3 are on the
left half of the die (bank 7 and bank 0, columns 4 to 65) and ports 4 to 7 on
the right half (bank 1, columns 69 to 121, and bank 2), which matches the
split of the ports between the two protection-information engines.

====  ======  ====  ====  ===============  ==============================================
Bank  Side    Pins  Used  VCCIO            Use
====  ======  ====  ====  ===============  ==============================================
7     left    32    24    2.5 V            RGMII ports 0 and 1
0     top     32    27    2.5 V            RGMII ports 2 and 3, MDC, MDIO, PHY reset
1     top     40    24    2.5 V            RGMII ports 4 and 5
2     right   32    24    2.5 V            RGMII ports 6 and 7
6     left    48    36    2.5 V (assumed)  18 LVDS receive pairs
3     right   48    13    2.5 V            6 LVDS transmit pairs, oscillator
4     bottom  14    5     3.3 V (assumed)  SPI, reload request
8     bottom  13    0     3.3 V (assumed)  configuration flash (sysCONFIG pins)
====  ======  ====  ====  ===============  ==============================================

The used count includes the complement pin of every LVDS pair.

Clock pins
----------

Every RGMII receive clock is placed on a PCLKT pin of its bank, because those
pins reach the primary clock network directly. A GR_PCLK pin reaches it
through fabric routing whose delay depends on placement and cannot be budgeted
against the RGMII window. The database gives these PCLKT pins for the four
RGMII banks:

====  ==================  ==================
Bank  PCLKT pin, site A   PCLKT pin, site C
====  ==================  ==================
7     K4 (PCLKT7_1)       N6 (PCLKT7_0)
0     E11 (PCLKT0_1)      A12 (PCLKT0_0)
1     E13 (PCLKT1_1)      D13 (PCLKT1_0)
2     K23 (PCLKT2_1)      N21 (PCLKT2_0)
====  ==================  ==================

Bank 0 and bank 1 have no C or D sites, so their second PCLKT pin is the A
site of the next pair. The complement pins (PCLKC) are used as ordinary
single-ended pins.

E13 is the exception. The Trellis database has no wire from its pad to its
PCLKT input, so nextpnr-ecp5 reaches a clock buffer from it through general
routing, as from a GR_PCLK pin. Port 4 keeps the pin, on the assumption
that the board wires its RXC there.
Its clock buffer is fixed on TDCC3 by the floorplan, and its data inputs
carry a longer input delay that the routed delay of that path is derived
for (RGMII MAC, Receive routes).

The forwarded link clock ``link_rx_clk`` is placed on H3 (PCLKT6_1), so the
edge clock of bank 6 and the CLKDIVF beside it are reached without fabric
routing. H2 (PCLKT6_0) is left free.

The oscillator ``osc_clk`` is placed on W25, the LRC_GPLL0T_IN pin of bank 3.
It feeds the lower right PLL (PLL C, the link transmit clock) directly and
the other two PLLs over a primary clock net.

LVDS sites
----------

Each LVDS port is a single top-level port, located on the true pin of its
pair with ``IO_TYPE=LVDS``. The complement pin is taken by the pair and must
not be located. The PIO tile data of the device gives the following
capabilities:

==============================  ==============================  ===========================
Tile                            INPUT_LVDS                      OUTPUT_LVDS
==============================  ==============================  ===========================
left and right, site A (A/B)    yes                             yes
left and right, site C (C/D)    yes                             no (only emulated LVDS25E)
top and bottom                  no                              no (top site A: LVDS25E)
==============================  ==============================  ===========================

The IOLOGIC of all four sites (A to D) of the left and right tiles offers the
IDDRX2 and ODDRX2 modes. The 12 A/B and 12 C/D pairs of bank 6 can therefore
all take an LVDS input with IDDRX2F, and the 18 receive pairs fit into bank 6
on one edge clock. The transmit pairs must use A sites of bank 3. The six
pairs are placed at the lower end of bank 3 (rows 77 to 92), next to PLL C.

The receive pairs use the on-die 100 ohm differential termination
(``DIFFRESISTOR=100``). This assumes that the board has no termination of its
own at the receiver, which is an assumed board fact.

Pin list
--------

================  ====  ====  ===  ========  =============  =============================
Port              Site  Bank  PIO  Standard  Pin function   Use
================  ====  ====  ===  ========  =============  =============================
osc_clk           W25   3     C    LVCMOS25  LRC_GPLL0T_IN  25 MHz oscillator
rgmii_rxc[0]      K4    7     A    LVCMOS25  PCLKT7_1       port 0 receive clock
rgmii_rx_ctl[0]   L4    7     B    LVCMOS25  PCLKC7_1       port 0 receive control
rgmii_rxd[0]      K5    7     A    LVCMOS25  GR_PCLK7_1     port 0 receive data
rgmii_rxd[1]      J4    7     B    LVCMOS25  -              port 0 receive data
rgmii_rxd[2]      J6    7     A    LVCMOS25  -              port 0 receive data
rgmii_rxd[3]      K6    7     B    LVCMOS25  -              port 0 receive data
rgmii_txc[0]      C2    7     A    LVCMOS25  ULC_GPLL0T_IN  port 0 transmit clock
rgmii_tx_ctl[0]   C1    7     B    LVCMOS25  ULC_GPLL0C_IN  port 0 transmit control
rgmii_txd[0]      D4    7     A    LVCMOS25  -              port 0 transmit data
rgmii_txd[1]      D3    7     B    LVCMOS25  -              port 0 transmit data
rgmii_txd[2]      D2    7     A    LVCMOS25  -              port 0 transmit data
rgmii_txd[3]      E1    7     B    LVCMOS25  -              port 0 transmit data
rgmii_rxc[1]      N6    7     C    LVCMOS25  PCLKT7_0       port 1 receive clock
rgmii_rx_ctl[1]   N5    7     D    LVCMOS25  PCLKC7_0       port 1 receive control
rgmii_rxd[4]      M6    7     C    LVCMOS25  GR_PCLK7_0     port 1 receive data
rgmii_rxd[5]      M4    7     D    LVCMOS25  -              port 1 receive data
rgmii_rxd[6]      H4    7     C    LVCMOS25  -              port 1 receive data
rgmii_rxd[7]      L5    7     D    LVCMOS25  -              port 1 receive data
rgmii_txc[1]      C4    7     C    LVCMOS25  -              port 1 transmit clock
rgmii_tx_ctl[1]   C3    7     D    LVCMOS25  -              port 1 transmit control
rgmii_txd[4]      B1    7     C    LVCMOS25  -              port 1 transmit data
rgmii_txd[5]      B3    7     D    LVCMOS25  -              port 1 transmit data
rgmii_txd[6]      E3    7     C    LVCMOS25  -              port 1 transmit data
rgmii_txd[7]      D1    7     D    LVCMOS25  -              port 1 transmit data
rgmii_rxc[2]      E11   0     A    LVCMOS25  PCLKT0_1       port 2 receive clock
rgmii_rx_ctl[2]   D11   0     B    LVCMOS25  PCLKC0_1       port 2 receive control
rgmii_rxd[8]      C11   0     A    LVCMOS25  GR_PCLK0_1     port 2 receive data
rgmii_rxd[9]      B11   0     B    LVCMOS25  GR_PCLK0_0     port 2 receive data
rgmii_rxd[10]     A10   0     A    LVCMOS25  -              port 2 receive data
rgmii_rxd[11]     A11   0     B    LVCMOS25  -              port 2 receive data
rgmii_txc[2]      E8    0     A    LVCMOS25  -              port 2 transmit clock
rgmii_tx_ctl[2]   D8    0     B    LVCMOS25  -              port 2 transmit control
rgmii_txd[8]      D9    0     A    LVCMOS25  -              port 2 transmit data
rgmii_txd[9]      C9    0     B    LVCMOS25  -              port 2 transmit data
rgmii_txd[10]     B8    0     A    LVCMOS25  -              port 2 transmit data
rgmii_txd[11]     C8    0     B    LVCMOS25  -              port 2 transmit data
rgmii_rxc[3]      A12   0     A    LVCMOS25  PCLKT0_0       port 3 receive clock
rgmii_rx_ctl[3]   A13   0     B    LVCMOS25  PCLKC0_0       port 3 receive control
rgmii_rxd[12]     C10   0     A    LVCMOS25  -              port 3 receive data
rgmii_rxd[13]     B10   0     B    LVCMOS25  -              port 3 receive data
rgmii_rxd[14]     E10   0     A    LVCMOS25  -              port 3 receive data
rgmii_rxd[15]     D10   0     B    LVCMOS25  -              port 3 receive data
rgmii_txc[3]      A8    0     A    LVCMOS25  -              port 3 transmit clock
rgmii_tx_ctl[3]   A9    0     B    LVCMOS25  -              port 3 transmit control
rgmii_txd[12]     A5    0     A    LVCMOS25  -              port 3 transmit data
rgmii_txd[13]     A6    0     B    LVCMOS25  -              port 3 transmit data
rgmii_txd[14]     C6    0     A    LVCMOS25  -              port 3 transmit data
rgmii_txd[15]     B6    0     B    LVCMOS25  -              port 3 transmit data
rgmii_rxc[4]      E13   1     A    LVCMOS25  PCLKT1_1       port 4 receive clock
rgmii_rx_ctl[4]   E14   1     B    LVCMOS25  PCLKC1_1       port 4 receive control
rgmii_rxd[16]     C13   1     A    LVCMOS25  GR_PCLK1_0     port 4 receive data
rgmii_rxd[17]     C14   1     B    LVCMOS25  GR_PCLK1_1     port 4 receive data
rgmii_rxd[18]     B13   1     A    LVCMOS25  -              port 4 receive data
rgmii_rxd[19]     B14   1     B    LVCMOS25  -              port 4 receive data
rgmii_txc[4]      B16   1     A    LVCMOS25  -              port 4 transmit clock
rgmii_tx_ctl[4]   C16   1     B    LVCMOS25  -              port 4 transmit control
rgmii_txd[16]     A16   1     A    LVCMOS25  -              port 4 transmit data
rgmii_txd[17]     A17   1     B    LVCMOS25  -              port 4 transmit data
rgmii_txd[18]     B17   1     A    LVCMOS25  -              port 4 transmit data
rgmii_txd[19]     C17   1     B    LVCMOS25  -              port 4 transmit data
rgmii_rxc[5]      D13   1     A    LVCMOS25  PCLKT1_0       port 5 receive clock
rgmii_rx_ctl[5]   D14   1     B    LVCMOS25  PCLKC1_0       port 5 receive control
rgmii_rxd[20]     A14   1     A    LVCMOS25  -              port 5 receive data
rgmii_rxd[21]     A15   1     B    LVCMOS25  -              port 5 receive data
rgmii_rxd[22]     D16   1     A    LVCMOS25  -              port 5 receive data
rgmii_rxd[23]     E16   1     B    LVCMOS25  -              port 5 receive data
rgmii_txc[5]      D17   1     A    LVCMOS25  -              port 5 transmit clock
rgmii_tx_ctl[5]   E17   1     B    LVCMOS25  -              port 5 transmit control
rgmii_txd[20]     C18   1     A    LVCMOS25  -              port 5 transmit data
rgmii_txd[21]     D18   1     B    LVCMOS25  -              port 5 transmit data
rgmii_txd[22]     E19   1     A    LVCMOS25  -              port 5 transmit data
rgmii_txd[23]     D19   1     B    LVCMOS25  -              port 5 transmit data
rgmii_rxc[6]      K23   2     A    LVCMOS25  PCLKT2_1       port 6 receive clock
rgmii_rx_ctl[6]   L23   2     B    LVCMOS25  PCLKC2_1       port 6 receive control
rgmii_rxd[24]     K22   2     A    LVCMOS25  GR_PCLK2_1     port 6 receive data
rgmii_rxd[25]     J23   2     B    LVCMOS25  -              port 6 receive data
rgmii_rxd[26]     J21   2     A    LVCMOS25  -              port 6 receive data
rgmii_rxd[27]     K21   2     B    LVCMOS25  -              port 6 receive data
rgmii_txc[6]      C25   2     A    LVCMOS25  URC_GPLL0T_IN  port 6 transmit clock
rgmii_tx_ctl[6]   C26   2     B    LVCMOS25  URC_GPLL0C_IN  port 6 transmit control
rgmii_txd[24]     D23   2     A    LVCMOS25  -              port 6 transmit data
rgmii_txd[25]     D24   2     B    LVCMOS25  -              port 6 transmit data
rgmii_txd[26]     D25   2     A    LVCMOS25  -              port 6 transmit data
rgmii_txd[27]     E26   2     B    LVCMOS25  -              port 6 transmit data
rgmii_rxc[7]      N21   2     C    LVCMOS25  PCLKT2_0       port 7 receive clock
rgmii_rx_ctl[7]   N22   2     D    LVCMOS25  PCLKC2_0       port 7 receive control
rgmii_rxd[28]     M21   2     C    LVCMOS25  GR_PCLK2_0     port 7 receive data
rgmii_rxd[29]     M23   2     D    LVCMOS25  -              port 7 receive data
rgmii_rxd[30]     H23   2     C    LVCMOS25  -              port 7 receive data
rgmii_rxd[31]     L22   2     D    LVCMOS25  -              port 7 receive data
rgmii_txc[7]      C23   2     C    LVCMOS25  -              port 7 transmit clock
rgmii_tx_ctl[7]   C24   2     D    LVCMOS25  -              port 7 transmit control
rgmii_txd[28]     B26   2     C    LVCMOS25  -              port 7 transmit data
rgmii_txd[29]     B24   2     D    LVCMOS25  -              port 7 transmit data
rgmii_txd[30]     E24   2     C    LVCMOS25  -              port 7 transmit data
rgmii_txd[31]     D26   2     D    LVCMOS25  -              port 7 transmit data
mdc               E6    0     A    LVCMOS25  -              MDIO clock
mdio              D6    0     B    LVCMOS25  -              MDIO data
phy_reset_n       D5    0     A    LVCMOS25  -              PHY reset
link_rx_clk       H3    6     A    LVDS      PCLKT6_1       forwarded clock, pair H3/J3
link_rx_frame     K2    6     A    LVDS      GR_PCLK6_0     frame lane, pair K2/J1
link_rx_data[0]   K3    6     C    LVDS      GR_PCLK6_1     data lane, pair K3/L3
link_rx_data[1]   L2    6     A    LVDS      -              data lane, pair L2/M1
link_rx_data[2]   K1    6     C    LVDS      -              data lane, pair K1/L1
link_rx_data[3]   N1    6     A    LVDS      -              data lane, pair N1/N2
link_rx_data[4]   N3    6     C    LVDS      -              data lane, pair N3/M3
link_rx_data[5]   P4    6     A    LVDS      -              data lane, pair P4/P5
link_rx_data[6]   P6    6     C    LVDS      -              data lane, pair P6/N4
link_rx_data[7]   R4    6     A    LVDS      -              data lane, pair R4/T5
link_rx_data[8]   R6    6     C    LVDS      -              data lane, pair R6/T4
link_rx_data[9]   V4    6     A    LVDS      -              data lane, pair V4/U5
link_rx_data[10]  U6    6     C    LVDS      -              data lane, pair U6/U4
link_rx_data[11]  W4    6     A    LVDS      -              data lane, pair W4/V6
link_rx_data[12]  W5    6     C    LVDS      -              data lane, pair W5/W6
link_rx_data[13]  T3    6     A    LVDS      -              data lane, pair T3/U3
link_rx_data[14]  R3    6     C    LVDS      -              data lane, pair R3/P3
link_rx_data[15]  P2    6     A    LVDS      -              data lane, pair P2/P1
link_tx_clk       V24   3     A    LVDS      -              forwarded clock, pair V24/W26
link_tx_frame     V26   3     A    LVDS      -              frame lane, pair V26/U25
link_tx_data[0]   P25   3     A    LVDS      -              data lane, pair P25/P26
link_tx_data[1]   T24   3     A    LVDS      -              data lane, pair T24/U24
link_tx_data[2]   W23   3     A    LVDS      -              data lane, pair W23/V21
link_tx_data[3]   V23   3     A    LVDS      -              data lane, pair V23/U22
spi_sck           AA22  4     A    LVCMOS33  -              SPI clock
spi_cs_n          AA23  4     B    LVCMOS33  -              SPI select
spi_mosi          AB24  4     A    LVCMOS33  -              SPI data in
spi_miso          AA24  4     B    LVCMOS33  -              SPI data out
reload_n          AB25  4     A    LVCMOS33  -              reload request, to PROGRAMN (assumed)
================  ====  ====  ===  ========  =============  =============================

Constraint file
---------------

``constraints/rrs.lpf`` is written by ``scripts/pinplan.py`` from the table in
that script and must not be edited by hand. It holds the site and I/O standard
of every port and the frequency of every clock. The RGMII outputs use
``SLEWRATE=FAST``. The drive strength is left at its default on the 2.5 V
pins, because nextpnr-ecp5 only sets DRIVE on 3.3 V pins.

``scripts/check_pins.py`` fails with a message for each of these faults:

* a port of ``rrs_top`` without a site or without an I/O standard, or a
  constraint on a name that is not a port,
* a site that does not exist in CABGA554, a site used twice, or the
  complement pin of an LVDS pair used by another port,
* an LVDS input or output on a site whose tile does not offer it,
* two I/O standards in one bank that need different VCCIO, or a standard
  that does not match the bank voltages of the table above,
* an RGMII receive clock or ``link_rx_clk`` off a PCLKT pin, or the
  oscillator off the LRC_GPLL0T_IN pin,
* a missing or wrong FREQUENCY constraint on a clock port,
* a line of the constraint file that it does not understand.
