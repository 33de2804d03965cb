// Due register: rows that need an eviction, issued lowest row first
module qb_bank_due (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         slot,
  input  logic         bucket_merge,
  input  logic [511:0] bucket_rows,
  input  logic         query_mark,
  input  logic [8:0]   query_row,
  input  logic         evict_issue,
  output logic         evict_valid,
  output logic [8:0]   evict_row,
  output logic         any,
  output logic [3:0]   groups
);

  logic [511:0] due;
  logic [511:0] due_next;
  logic [7:0]   group_clear;
  logic         map_clock;
  logic         due_clk;
  logic         mark_held;
  logic         mark;

  // A row that already waits in the scan's working word takes no second mark. Otherwise a
  // query to a row whose group has moved to the scan would queue a second eviction, and the
  // urgency rule counts at most one eviction a row.
  assign mark = query_mark & ~mark_held;

  // A query mark wins over the group being moved to the scan at the same edge.
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      due_next[64 * group +: 64] = due[64 * group +: 64] & ~{64{group_clear[group]}};
    end
    if (bucket_merge) begin
      due_next = due_next | bucket_rows;
    end
    if (mark) begin
      due_next[query_row] = 1'b1;
    end
  end

  clock_gate u_due_gate (
    .clk         (clk),
    .enable      (~srst_n | bucket_merge | mark | map_clock),
    .test_enable (scan_en),
    .gated_clk   (due_clk)
  );

  always_ff @(posedge due_clk) begin
    if (!srst_n) begin
      due <= '0;
    end else begin
      due <= due_next;
    end
  end

  qb_bank_scan u_scan (
    .clk             (clk),
    .srst_n          (srst_n),
    .rows            (due),
    .reload_edge     (~slot),
    .advance         (evict_issue),
    .map_set         (bucket_merge | mark),
    .probe_row       (query_row),
    .probe_held      (mark_held),
    .map_clock       (map_clock),
    .group_clear     (group_clear),
    .candidate_valid (evict_valid),
    .candidate_row   (evict_row),
    .any             (any)
  );

  // Groups of 64 rows that still hold a due row, the scan's working word included
  always_comb begin
    groups = 4'(evict_valid);
    for (int group = 0; group < 8; group++) begin
      groups = groups + 4'(|due[64 * group +: 64]);
    end
  end

endmodule
