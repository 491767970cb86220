`timescale 1ns/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // Outputs start on the third CLKI edge and LOCK follows after LOCK_EDGES input
  // cycles, much sooner than the device. The dynamic phase, standby and trim pins
  // and the ENCLK* pins are not modelled. Every output has a 50% duty cycle.
  localparam int LOCK_EDGES = 16;

  localparam int FB_DIV = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
                          (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                          (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                                                                                  CLKOP_DIV;
  localparam real FB_PHASE = (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0 :
                             (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 :
                             (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 :
                                                                                     CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;

  reg [3:0] out_level = 4'b0000;
  reg       locked = 1'b0;
  reg       running = 1'b0;
  integer   generation = 0;
  integer   edges = 0;
  realtime  last_edge = 0.0;
  realtime  start_time = 0.0;
  real      period_in = 0.0;

  assign CLKOP    = out_level[0];
  assign CLKOS    = out_level[1];
  assign CLKOS2   = out_level[2];
  assign CLKOS3   = out_level[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // parameter checks
  initial begin
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "CLKOS" && FEEDBK_PATH != "CLKOS2" &&
        FEEDBK_PATH != "CLKOS3" && FEEDBK_PATH != "INT_OP" && FEEDBK_PATH != "INT_OS" &&
        FEEDBK_PATH != "INT_OS2" && FEEDBK_PATH != "INT_OS3")
      $fatal(1, "%m: FEEDBK_PATH %0s is not modelled", FEEDBK_PATH);
    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128 ||
        CLKOP_DIV < 1 || CLKOP_DIV > 128 || CLKOS_DIV < 1 || CLKOS_DIV > 128 ||
        CLKOS2_DIV < 1 || CLKOS2_DIV > 128 || CLKOS3_DIV < 1 || CLKOS3_DIV > 128)
      $fatal(1, "%m: divider outside 1..128");
  end

  // input edge tracking
  always @(posedge CLKI or posedge RST) begin
    if (RST === 1'b1) begin
      edges = 0;
      running = 1'b0;
      locked = 1'b0;
      generation = generation + 1;
    end else begin
      if (edges > 0) begin
        if (edges > 2 && ($realtime - last_edge > 1.01 * period_in || $realtime - last_edge < 0.99 * period_in)) begin
          edges = 0;
          running = 1'b0;
          locked = 1'b0;
          generation = generation + 1;
        end
        period_in = $realtime - last_edge;
      end
      last_edge = $realtime;
      edges = edges + 1;
      if (edges == 3) begin
        check_vco();
        start_time = $realtime;
        running = 1'b1;
      end
      if (edges == LOCK_EDGES)
        locked = 1'b1;
    end
  end

  // lock lost when CLKI stops
  initial begin
    forever begin
      #(period_in > 0.0 ? period_in : 10.0);
      if (running && $realtime - last_edge > 2.5 * period_in) begin
        edges = 0;
        running = 1'b0;
        locked = 1'b0;
        generation = generation + 1;
      end
    end
  end

  task automatic check_vco;
    real pfd_mhz, vco_mhz;
    pfd_mhz = 1000.0 / (period_in * CLKI_DIV);
    vco_mhz = pfd_mhz * CLKFB_DIV * FB_DIV;
    if (vco_mhz < 400.0 || vco_mhz > 800.0)
      $fatal(1, "%m: VCO %f MHz outside 400..800 MHz", vco_mhz);
    if (pfd_mhz < 3.125)
      $fatal(1, "%m: PFD %f MHz below 3.125 MHz", pfd_mhz);
  endtask

  function automatic bit enabled(input int index);
    case (index)
      0: enabled = CLKOP_ENABLE == "ENABLED";
      1: enabled = CLKOS_ENABLE == "ENABLED";
      2: enabled = CLKOS2_ENABLE == "ENABLED";
      default: enabled = CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  function automatic int divider(input int index);
    case (index)
      0: divider = CLKOP_DIV;
      1: divider = CLKOS_DIV;
      2: divider = CLKOS2_DIV;
      default: divider = CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase(input int index);
    case (index)
      0: phase = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1: phase = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2: phase = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: phase = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  // Output edges are placed at absolute times from the locking CLKI edge, so
  // rounding to the time precision does not accumulate. The feedback output is
  // aligned to CLKI and every other output sits (CPHASE + FPHASE/8) - (feedback
  // CPHASE + FPHASE/8) VCO periods later.
  initial begin : outputs
    real     vco_period, period, offset, wake;
    real     half [4];
    realtime next_edge [4];
    integer  owner;
    forever begin
      wait (running);
      owner = generation;
      vco_period = period_in * CLKI_DIV / (CLKFB_DIV * FB_DIV);
      for (int i = 0; i < 4; i++) begin
        period = vco_period * divider(i);
        offset = (phase(i) - FB_PHASE) * vco_period;
        while (offset < 0.0) offset = offset + period;
        while (offset >= period) offset = offset - period;
        half[i] = period / 2.0;
        next_edge[i] = start_time + offset;
      end
      while (running && owner == generation) begin
        wake = 1.0e30;
        for (int i = 0; i < 4; i++)
          if (enabled(i) && next_edge[i] < wake) wake = next_edge[i];
        if (wake > 1.0e29)
          wait (!running || owner != generation);
        else if (wake > $realtime)
          #(wake - $realtime);
        if (running && owner == generation)
          for (int i = 0; i < 4; i++)
            if (enabled(i) && next_edge[i] <= $realtime + 0.0005) begin
              out_level[i] = ~out_level[i];
              next_edge[i] = next_edge[i] + half[i];
            end
      end
      out_level = 4'b0000;
    end
  end

endmodule
/* verilator lint_restore */
