// Query input and row response at the east edge.
// An accepted query is registered at the edge and sent to the bank of its tier, whose
// merged-row register holds the answer through cycle 6. A delay line carries the bank
// select and tag alongside, and the response registers take the selected bank's row at
// edge 7, so every response leaves exactly 7 cycles after its handshake.
module qb_query_east (
  input  logic              clk,
  input  logic              srst_n,
  input  logic              scan_en,
  input  logic [3:0]        clear_done,
  input  logic [3:0]        urgent,
  input  logic [3:0]        starved,
  input  logic [3:0]        behind,
  input  logic [3:0]        owed_due,

  input  logic              query_valid,
  output logic              query_ready,
  input  logic [15:0]       query_data,

  output logic [3:0]        qry_valid,
  output logic [8:0]        qry_row,
  input  logic [3:0][511:0] bank_row,

  output logic              resp_valid,
  output logic [4:0]        resp_tag,
  output logic [511:0]      resp_row
);

  logic        banks_ready;
  logic        ready;
  logic        east_valid;
  logic [15:0] east_query;
  logic        take;

  logic [3:0] select_delay [2:6];
  logic [4:0] tag_delay    [2:6];

  logic         response_valid;
  logic         response_clock;
  logic [4:0]   response_tag;
  logic [511:0] response_row;
  logic [511:0] selected_row;

  // Handshake
  assign query_ready = ready & srst_n;
  assign take = query_valid & query_ready;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      banks_ready <= 1'b0;
      ready <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      banks_ready <= &clear_done;
      ready <= banks_ready & ~take & ~|urgent & ~|starved & ~|behind & ~|owed_due;
      east_valid <= take;
    end
  end

  // East input register, loaded every cycle
  always_ff @(posedge clk) begin
    east_query <= query_data;
  end

  // To the bank of the tier
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign qry_valid[bank] = east_valid & (east_query[10:9] == 2'(bank));
  end

  assign qry_row = east_query[8:0];

  // Delay line, indexed by the edge that loads each stage
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      for (int stage = 2; stage <= 6; stage++) begin
        select_delay[stage] <= '0;
      end
    end else begin
      select_delay[2] <= qry_valid;
      for (int stage = 3; stage <= 6; stage++) begin
        select_delay[stage] <= select_delay[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_delay[2] <= east_query[15:11];
    for (int stage = 3; stage <= 6; stage++) begin
      tag_delay[stage] <= tag_delay[stage-1];
    end
  end

  // Response registers, loaded at edge 7
  always_comb begin
    selected_row = '0;
    for (int bank = 0; bank < 4; bank++) begin
      selected_row = selected_row | (bank_row[bank] & {512{select_delay[6][bank]}});
    end
  end

  // The gate also opens in reset, through its test enable to keep the enable path short, so
  // the outputs start at 0 and not unknown
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (|select_delay[6]),
    .test_enable (scan_en | ~srst_n),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_tag <= tag_delay[6] & {5{srst_n}};
    response_row <= selected_row;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= |select_delay[6];
    end
  end

  assign resp_valid = response_valid & srst_n;
  assign resp_tag = response_tag;
  assign resp_row = response_row;

endmodule
