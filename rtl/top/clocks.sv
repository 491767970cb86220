module clocks (
  input  logic       osc_clk,
  output logic       clk_osc,
  output logic       clk_tx,
  output logic       clk_tx_shift,
  output logic       clk_core,
  output logic       eclk_link_tx,
  output logic [2:0] pll_locked
);

  assign clk_osc = osc_clk;

  // unused PLL outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // pll a, 125 MHz and 125 MHz at +90 degrees, vco 500 MHz
  // CLKOS is one VCO period (2 ns) behind CLKOP
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(4),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(4),
    .CLKOS_CPHASE(3),
    .CLKOS_FPHASE(0)
  ) pll_a (
    .CLKI(osc_clk), .CLKFB(clk_tx), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_tx), .CLKOS(clk_tx_shift), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_locked[0]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // pll b, 87.5 MHz, vco 700 MHz
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "87.5" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(2),
    .CLKFB_DIV(7),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0)
  ) pll_b (
    .CLKI(osc_clk), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_locked[1]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // pll c, 300 MHz edge clock for the link transmitter, vco 600 MHz
  // Placed at the lower right PLL, which the oscillator pin reaches directly.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "300" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  (* LOC = "EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(12),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0)
  ) pll_c (
    .CLKI(osc_clk), .CLKFB(eclk_link_tx), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_link_tx), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_locked[2]), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
