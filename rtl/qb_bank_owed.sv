// Owed map: rows whose update found the update queue full, read lowest row first
module qb_bank_owed (
  input  logic       clk,
  input  logic       srst_n,
  input  logic       scan_en,
  input  logic       slot,
  input  logic       stall,
  input  logic [8:0] stall_row,
  input  logic       owed_issue,
  output logic       owed_valid,
  output logic [8:0] owed_row,
  output logic       any
);

  logic [511:0] owed;
  logic [511:0] owed_next;
  logic [7:0]   group_clear;
  logic         map_clock;
  logic         owed_clk;
  logic         owed_held;
  logic         owe;

  // A row still waiting in the scan's working word will be read later anyway. An owed read
  // that stalls again sets its row anew.
  assign owe = stall & ~owed_held;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      owed_next[64 * group +: 64] = owed[64 * group +: 64] & ~{64{group_clear[group]}};
    end
    if (owe) begin
      owed_next[stall_row] = 1'b1;
    end
  end

  clock_gate u_owed_gate (
    .clk         (clk),
    .enable      (~srst_n | owe | map_clock),
    .test_enable (scan_en),
    .gated_clk   (owed_clk)
  );

  always_ff @(posedge owed_clk) begin
    if (!srst_n) begin
      owed <= '0;
    end else begin
      owed <= owed_next;
    end
  end

  qb_bank_scan u_scan (
    .clk             (clk),
    .srst_n          (srst_n),
    .rows            (owed),
    .reload_edge     (~slot),
    .advance         (owed_issue),
    .map_set         (owe),
    .probe_row       (stall_row),
    .probe_held      (owed_held),
    .map_clock       (map_clock),
    .group_clear     (group_clear),
    .candidate_valid (owed_valid),
    .candidate_row   (owed_row),
    .any             (any)
  );

endmodule
