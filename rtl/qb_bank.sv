// Bank engine of one tier. It keeps 512 rows of ENTRIES quotes in eight row macros and a
// timing wheel in two wheel macros, merges quotes, evictions and owed reads into the rows
// and answers queries. A row operation reads in a read slot, merges in the next two cycles
// and writes back in the write slot of the next frame, while the next operation reads and
// takes the merged row when it hits the same row.
module qb_bank #(
  parameter int TIER = 0,
  parameter int ENTRIES = 8
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [95:0]  in_quote,
  output logic         in_pop,

  input  logic         qry_valid,
  input  logic [8:0]   qry_row,
  output logic [511:0] resp_row,

  input  logic         tick_in,

  output logic         upd_valid,
  output logic [127:0] upd_data,
  input  logic         upd_pop,

  output logic         urgent,
  output logic         starved,
  output logic         behind,
  output logic         owed_due,
  output logic         clear_done,

  input  logic         inject_arm,
  output logic         inject_done,

  output logic         evt_insert,
  output logic         evt_withdraw,
  output logic         evt_drop_worst,
  output logic [3:0]   evt_evict,
  output logic [3:0]   evt_parity,
  output logic         evt_late,
  output logic         evt_stall
);

  // Quote without its tier
  logic [93:0]  in_quote_kept;
  logic         queue_push;
  logic         queue_pop;
  logic         head_valid;
  logic [93:0]  head_quote;

  logic         slot;
  logic         clearing;
  logic [7:0]   clear_index;

  logic         evict_valid;
  logic [8:0]   evict_row;
  logic         due_any;
  logic [3:0]   due_groups;
  logic         evict_issue;
  logic         owed_valid;
  logic [8:0]   owed_row;
  logic         owed_any;
  logic         owed_issue;
  logic [2:0]   update_count;

  logic         s0_valid;
  logic         s0_quote;
  logic [8:0]   s0_row;
  logic [31:0]  s0_price;
  logic [15:0]  s0_size;
  logic [5:0]   s0_dealer;
  logic [7:0]   s0_expiry;
  logic         s0_firm;
  logic [7:0]   s0_count;
  logic         s1_valid;
  logic         s1_query;
  logic         s1_quote;
  logic         s1_insert;
  logic         s1_owed;
  logic         s1_writes;
  logic [8:0]   s1_row;
  logic [23:0]  s1_origin;

  logic         wheel_issue_insert;
  logic         wheel_issue_bucket;
  logic         wheel_issue_half;
  logic [5:0]   wheel_issue_address;
  logic         s0_wheel_insert;
  logic         s0_wheel_bucket;
  logic [5:0]   s0_wheel_address;

  logic [3:0][7:0] row_address;
  logic [3:0][1:0] row_ce;
  logic [3:0]   row_we;
  logic [511:0] row_rdata0;
  logic [511:0] row_rdata1;

  logic [5:0]   wheel_address;
  logic [1:0]   wheel_ce;
  logic         wheel_we;
  logic [255:0] wheel_wdata;
  logic [255:0] wheel_rdata0;
  logic [255:0] wheel_rdata1;
  logic [511:0] bucket_rows;

  logic [511:0] merged;
  logic [3:0]   merged_count;
  logic         merged_parity;
  logic         best_changed;
  logic         query_mark;

  logic         update_write;
  logic         update_request;
  logic [1:0]   update_cause;
  logic         stall;

  assign in_quote_kept = {in_quote[95:39], in_quote[36:0]};

  qb_bank_input_queue u_input_queue (
    .clk         (clk),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .write       (in_valid),
    .write_quote (in_quote_kept),
    .push        (queue_push),
    .pop         (queue_pop),
    .head_valid  (head_valid),
    .head_quote  (head_quote)
  );

  qb_bank_scheduler u_scheduler (
    .clk                 (clk),
    .srst_n              (srst_n),
    .qry_valid           (qry_valid),
    .qry_row             (qry_row),
    .in_valid            (in_valid),
    .in_quote            (in_quote_kept),
    .head_valid          (head_valid),
    .head_quote          (head_quote),
    .queue_push          (queue_push),
    .queue_pop           (queue_pop),
    .in_pop              (in_pop),
    .tick_in             (tick_in),
    .evict_valid         (evict_valid),
    .evict_row           (evict_row),
    .due_any             (due_any),
    .due_groups          (due_groups),
    .evict_issue         (evict_issue),
    .owed_valid          (owed_valid),
    .owed_row            (owed_row),
    .owed_any            (owed_any),
    .owed_issue          (owed_issue),
    .update_count        (update_count),
    .slot                (slot),
    .clearing            (clearing),
    .clear_index         (clear_index),
    .clear_done          (clear_done),
    .urgent              (urgent),
    .starved             (starved),
    .behind              (behind),
    .owed_due            (owed_due),
    .evt_late            (evt_late),
    .s0_valid            (s0_valid),
    .s0_quote            (s0_quote),
    .s0_row              (s0_row),
    .s0_price            (s0_price),
    .s0_size             (s0_size),
    .s0_dealer           (s0_dealer),
    .s0_expiry           (s0_expiry),
    .s0_firm             (s0_firm),
    .s0_count            (s0_count),
    .s1_valid            (s1_valid),
    .s1_query            (s1_query),
    .s1_quote            (s1_quote),
    .s1_insert           (s1_insert),
    .s1_owed             (s1_owed),
    .s1_writes           (s1_writes),
    .s1_row              (s1_row),
    .s1_origin           (s1_origin),
    .wheel_issue_insert  (wheel_issue_insert),
    .wheel_issue_bucket  (wheel_issue_bucket),
    .wheel_issue_half    (wheel_issue_half),
    .wheel_issue_address (wheel_issue_address),
    .s0_wheel_insert     (s0_wheel_insert),
    .s0_wheel_bucket     (s0_wheel_bucket),
    .s0_wheel_address    (s0_wheel_address),
    .row_address         (row_address),
    .row_ce              (row_ce),
    .row_we              (row_we)
  );

  // Row macros, slice c holds entries 2c and 2c+1, depth d holds the rows of side d
  row_ram u_row_s0_d0 (.clk(clk), .ce(row_ce[0][0]), .we(row_we[0]), .addr(row_address[0]), .wdata(merged[127:0]),   .rdata(row_rdata0[127:0]));
  row_ram u_row_s0_d1 (.clk(clk), .ce(row_ce[0][1]), .we(row_we[0]), .addr(row_address[0]), .wdata(merged[127:0]),   .rdata(row_rdata1[127:0]));
  row_ram u_row_s1_d0 (.clk(clk), .ce(row_ce[1][0]), .we(row_we[1]), .addr(row_address[1]), .wdata(merged[255:128]), .rdata(row_rdata0[255:128]));
  row_ram u_row_s1_d1 (.clk(clk), .ce(row_ce[1][1]), .we(row_we[1]), .addr(row_address[1]), .wdata(merged[255:128]), .rdata(row_rdata1[255:128]));
  row_ram u_row_s2_d0 (.clk(clk), .ce(row_ce[2][0]), .we(row_we[2]), .addr(row_address[2]), .wdata(merged[383:256]), .rdata(row_rdata0[383:256]));
  row_ram u_row_s2_d1 (.clk(clk), .ce(row_ce[2][1]), .we(row_we[2]), .addr(row_address[2]), .wdata(merged[383:256]), .rdata(row_rdata1[383:256]));
  row_ram u_row_s3_d0 (.clk(clk), .ce(row_ce[3][0]), .we(row_we[3]), .addr(row_address[3]), .wdata(merged[511:384]), .rdata(row_rdata0[511:384]));
  row_ram u_row_s3_d1 (.clk(clk), .ce(row_ce[3][1]), .we(row_we[3]), .addr(row_address[3]), .wdata(merged[511:384]), .rdata(row_rdata1[511:384]));

  qb_bank_merge #(
    .ENTRIES (ENTRIES)
  ) u_merge (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .clearing       (clearing),
    .s0_valid       (s0_valid),
    .s0_quote       (s0_quote),
    .s0_row         (s0_row),
    .s0_price       (s0_price),
    .s0_size        (s0_size),
    .s0_dealer      (s0_dealer),
    .s0_expiry      (s0_expiry),
    .s0_firm        (s0_firm),
    .s0_count       (s0_count),
    .s1_valid       (s1_valid),
    .s1_query       (s1_query),
    .s1_quote       (s1_quote),
    .s1_insert      (s1_insert),
    .s1_writes      (s1_writes),
    .s1_row         (s1_row),
    .rdata0         (row_rdata0),
    .rdata1         (row_rdata1),
    .inject_arm     (inject_arm),
    .inject_done    (inject_done),
    .merged         (merged),
    .merged_count   (merged_count),
    .merged_parity  (merged_parity),
    .best_changed   (best_changed),
    .query_mark     (query_mark),
    .evt_insert     (evt_insert),
    .evt_withdraw   (evt_withdraw),
    .evt_drop_worst (evt_drop_worst),
    .evt_evict      (evt_evict),
    .evt_parity     (evt_parity)
  );

  assign resp_row = merged;

  // Timing wheel, macro h holds the rows of side h
  wheel_ram u_wheel_h0 (.clk(clk), .ce(wheel_ce[0]), .we(wheel_we), .addr(wheel_address), .wdata(wheel_wdata), .rdata(wheel_rdata0));
  wheel_ram u_wheel_h1 (.clk(clk), .ce(wheel_ce[1]), .we(wheel_we), .addr(wheel_address), .wdata(wheel_wdata), .rdata(wheel_rdata1));

  qb_bank_wheel u_wheel (
    .clk           (clk),
    .srst_n        (srst_n),
    .scan_en       (scan_en),
    .slot          (slot),
    .clearing      (clearing),
    .clear_index   (clear_index),
    .issue_insert  (wheel_issue_insert),
    .issue_bucket  (wheel_issue_bucket),
    .issue_half    (wheel_issue_half),
    .issue_address (wheel_issue_address),
    .read_insert   (s0_wheel_insert),
    .read_bucket   (s0_wheel_bucket),
    .read_half     (s0_row[8]),
    .read_address  (s0_wheel_address),
    .read_bit      (s0_row[7:0]),
    .rdata0        (wheel_rdata0),
    .rdata1        (wheel_rdata1),
    .address       (wheel_address),
    .ce            (wheel_ce),
    .we            (wheel_we),
    .wdata         (wheel_wdata),
    .bucket_rows   (bucket_rows)
  );

  qb_bank_due u_due (
    .clk          (clk),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .slot         (slot),
    .bucket_merge (slot & s0_wheel_bucket),
    .bucket_rows  (bucket_rows),
    .query_mark   (query_mark),
    .query_row    (s1_row),
    .evict_issue  (evict_issue),
    .evict_valid  (evict_valid),
    .evict_row    (evict_row),
    .any          (due_any),
    .groups       (due_groups)
  );

  // Top-of-book update at the write-back edge
  assign update_write = slot & s1_valid & s1_writes;
  assign update_request = update_write & (s1_owed | best_changed);

  always_comb begin
    if (s1_owed) begin
      update_cause = 2'd3;
    end else if (s1_quote) begin
      update_cause = 2'd0;
    end else if (merged_parity) begin
      update_cause = 2'd2;
    end else begin
      update_cause = 2'd1;
    end
  end

  qb_bank_update_queue #(
    .TIER (TIER)
  ) u_update_queue (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .write          (update_write),
    .request        (update_request),
    .request_row    (s1_row),
    .request_best   (merged[63:1]),
    .request_count  (merged_count),
    .request_cause  (update_cause),
    .request_origin (s1_origin),
    .stall          (stall),
    .evt_stall      (evt_stall),
    .pop            (upd_pop),
    .valid          (upd_valid),
    .data           (upd_data),
    .count          (update_count)
  );

  qb_bank_owed u_owed (
    .clk        (clk),
    .srst_n     (srst_n),
    .scan_en    (scan_en),
    .slot       (slot),
    .stall      (stall),
    .stall_row  (s1_row),
    .owed_issue (owed_issue),
    .owed_valid (owed_valid),
    .owed_row   (owed_row),
    .any        (owed_any)
  );

endmodule
