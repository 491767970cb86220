module reorder_slice (
  input  logic        clk_link_rx,
  input  logic        we,
  input  logic [11:0] waddr,
  input  logic [71:0] wdata,

  input  logic        clk_core,
  input  logic        rd_en,
  input  logic [11:0] raddr,
  output logic [71:0] rd_data
);

  localparam int PAIRS = 5;

  // own register of the write bus
  // The slices of one half see the same bus, and keep stops Yosys from
  // merging their registers into one that drives the whole half.
  logic        write_enable;
  logic [11:0] write_address;
  logic [71:0] write_data;

  (* keep *)
  always_ff @(posedge clk_link_rx) begin
    write_enable  <= we;
    write_address <= waddr;
    write_data    <= wdata;
  end

  // pair p holds words 512p to 512p+511, so address bits 11..9 pick the pair
  logic [PAIRS-1:0][71:0] pair_data;
  logic [2:0]  read_pair;
  logic        read_valid;

  // The pair is picked after the EBRs, from a registered copy of the address
  // bits. A clear of the pairs that are not addressed would use the EBR's
  // synchronous reset, which nextpnr times against the write clock in this
  // mode, so a core-clock path would be judged as a crossing.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [71:0] ram [512];
    logic        pair_enable;
    logic [8:0]  pair_address;
    logic [71:0] pair_write_data;

    // Each pair has its own enable, address and data register beside its two
    // EBRs, loaded from the slice register. One register for the slice had to
    // reach all ten, 6.41 ns for one data net on seed 3 at af0bf28.
    (* keep *)
    always_ff @(posedge clk_link_rx) begin
      pair_enable     <= write_enable && write_address[11:9] == 3'(p);
      pair_address    <= write_address[8:0];
      pair_write_data <= write_data;
    end

    always_ff @(posedge clk_link_rx)
      if (pair_enable)
        ram[pair_address] <= pair_write_data;

    always_ff @(posedge clk_core)
      if (rd_en)
        pair_data[p] <= ram[raddr[8:0]];
  end

  always_ff @(posedge clk_core) begin
    read_valid <= rd_en;
    if (rd_en)
      read_pair <= raddr[11:9];
    if (read_valid)
      rd_data <= pair_data[read_pair];
  end

endmodule
