module reset_ctrl (
  input  logic       clk_osc,
  input  logic [2:0] pll_locked,
  input  logic [7:0] clk_rx,
  input  logic       clk_tx,
  input  logic       clk_core,
  input  logic       clk_link_rx,
  input  logic       clk_link_tx,

  input  logic [7:0] soft_reset_rx,
  input  logic       soft_reset_tx,
  input  logic       soft_reset_core,
  input  logic       soft_reset_link_rx,
  input  logic       soft_reset_link_tx,
  input  logic       link_rx_reset_req,

  output logic [7:0] rst_rx,
  output logic       rst_tx,
  output logic       rst_core,
  output logic       rst_core_por,
  output logic       rst_link_rx,
  output logic       rst_link_tx,

  output logic [7:0] rx_clock_running,
  output logic       link_rx_clock_running
);

  localparam int MONITORED = 9;    // rx 0..7, link rx
  localparam int POR_CYCLES = 64;  // osc cycles after lock, 2.56 us
  localparam int SILENT_LIMIT = 15;
  localparam int RESTART_CYCLES = 31;
  localparam int SOFT_CYCLES = 15; // core cycles a soft request is held
  localparam int DOMAINS = 13;     // rx 0..7, tx, core, core por, link rx, link tx

  // power-on reset, osc domain
  logic                          unlocked;
  logic [$clog2(POR_CYCLES)-1:0] por_count;

  // starts set, so no reset is released before the first lock is seen
  /* verilator lint_off PROCASSINIT */
  logic por = 1'b1;
  /* verilator lint_on PROCASSINIT */

  assign unlocked = !(&pll_locked);

  always_ff @(posedge clk_osc or posedge unlocked)
    if (unlocked) begin
      por_count <= '0;
      por <= 1'b1;
    end else if (por) begin
      por_count <= por_count + 1'b1;
      if (&por_count)
        por <= 1'b0;
    end

  // one replica of por for each domain request
  // The replicas let every request start at flip-flops of its own, which the
  // placer keeps next to that domain's release stages wherever they go.
  logic [DOMAINS-1:0] por_request;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_por
    /* verilator lint_off PROCASSINIT */
    logic replica = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(posedge clk_osc or posedge unlocked)
      if (unlocked)
        replica <= 1'b1;
      else if (por && &por_count)
        replica <= 1'b0;

    assign por_request[d] = replica;
  end

  // own copy of rst_core_por, released in the same cycle as the other units' copies
  logic core_por_local;

  reset_copy u_core_por_copy (.clk(clk_core), .domain_reset(rst_core_por), .rst(core_por_local));

  // clock monitors
  // Each monitored clock runs a free counter without reset, because the
  // monitor must see the clock while its domain is held in reset. The top
  // bit changes every 8 cycles, slow enough for clk_osc to sample.
  logic [MONITORED-1:0] monitored_clock;
  logic [MONITORED-1:0] beat;
  logic [MONITORED-1:0] beat_seen;
  logic [MONITORED-1:0] beat_last;
  logic [MONITORED-1:0] stopped;
  logic [MONITORED-1:0] hold;

  assign monitored_clock = {clk_link_rx, clk_rx};

  for (genvar m = 0; m < MONITORED; m++) begin : g_monitor
    /* verilator lint_off PROCASSINIT */
    logic [3:0] divider = '0;
    /* verilator lint_on PROCASSINIT */
    logic [$clog2(SILENT_LIMIT+1)-1:0]   silent;
    logic [$clog2(RESTART_CYCLES+1)-1:0] restart;

    always_ff @(posedge monitored_clock[m])
      divider <= divider + 1'b1;

    assign beat[m] = divider[3];

    // A clock counts as stopped after SILENT_LIMIT osc cycles (600 ns)
    // without a beat edge. Its domain stays in reset for RESTART_CYCLES osc
    // cycles (1.24 us) after the clock comes back.
    always_ff @(posedge clk_osc or posedge unlocked)
      if (unlocked) begin
        beat_last[m] <= 1'b0;
        silent <= '0;
        stopped[m] <= 1'b0;
        restart <= '0;
        hold[m] <= 1'b0;
      end else begin
        beat_last[m] <= beat_seen[m];
        if (beat_seen[m] != beat_last[m])
          silent <= '0;
        else if (silent != SILENT_LIMIT[$bits(silent)-1:0])
          silent <= silent + 1'b1;

        stopped[m] <= (silent == SILENT_LIMIT[$bits(silent)-1:0]);

        if (stopped[m])
          restart <= '0;
        else if (restart != RESTART_CYCLES[$bits(restart)-1:0])
          restart <= restart + 1'b1;

        hold[m] <= stopped[m] || (restart != RESTART_CYCLES[$bits(restart)-1:0]);
      end
  end

  cdc_sync #(.WIDTH(MONITORED)) sync_beat (
    .clk(clk_osc), .rst(unlocked), .d(beat), .q(beat_seen)
  );

  cdc_sync #(.WIDTH(MONITORED)) sync_running (
    .clk(clk_core), .rst(core_por_local), .d(~stopped),
    .q({link_rx_clock_running, rx_clock_running})
  );

  // soft requests, core domain
  // Each request is held for SOFT_CYCLES core cycles, so that it reaches the
  // target domain's reset however the clocks are phased. The link request is
  // a level and is held for as long as it is high.
  localparam int SOFT = 12;        // rx 0..7, tx, core, link rx, link tx

  logic [SOFT-1:0] soft_pulse;
  logic [SOFT-1:0] soft_hold;

  assign soft_pulse = {soft_reset_link_tx, soft_reset_link_rx | link_rx_reset_req,
                       soft_reset_core, soft_reset_tx, soft_reset_rx};

  for (genvar s = 0; s < SOFT; s++) begin : g_soft
    logic [$clog2(SOFT_CYCLES+1)-1:0] remaining;

    always_ff @(posedge clk_core or posedge core_por_local)
      if (core_por_local) begin
        remaining <= '0;
        soft_hold[s] <= 1'b0;
      end else begin
        if (soft_pulse[s])
          remaining <= SOFT_CYCLES[$bits(remaining)-1:0];
        else if (remaining != '0)
          remaining <= remaining - 1'b1;
        soft_hold[s] <= soft_pulse[s] || (remaining != '0);
      end
  end

  // domain resets
  // Every request below is a flip-flop output or an OR of them, so it can
  // set a reset synchronizer asynchronously without glitches of its own.
  // Release is synchronous, three cycles of the domain clock after the last
  // request falls. The stages start set, so a domain whose clock never runs
  // comes up in reset.
  logic [DOMAINS-1:0] domain_clock;
  logic [DOMAINS-1:0] request;
  logic [DOMAINS-1:0] domain_reset;

  assign domain_clock = {clk_link_tx, clk_link_rx, clk_core, clk_core, clk_tx, clk_rx};

  assign request = {por_request[12] | soft_hold[11],
                    por_request[11] | hold[8] | soft_hold[10],
                    por_request[10],
                    por_request[9] | soft_hold[9],
                    por_request[8] | soft_hold[8],
                    por_request[7:0] | hold[7:0] | soft_hold[7:0]};

  for (genvar d = 0; d < DOMAINS; d++) begin : g_release
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) logic [2:0] stages = '1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge domain_clock[d] or posedge request[d])
      if (request[d]) stages <= '1;
      else            stages <= {stages[1:0], 1'b0};

    assign domain_reset[d] = stages[2];
  end

  assign {rst_link_tx, rst_link_rx, rst_core_por, rst_core, rst_tx, rst_rx} = domain_reset;

endmodule
