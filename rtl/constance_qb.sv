// Constance-QB quote book top level
module constance_qb #(
  parameter int ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         quote0_valid,
  output logic         quote0_ready,
  input  logic [95:0]  quote0_data,
  input  logic         quote1_valid,
  output logic         quote1_ready,
  input  logic [95:0]  quote1_data,
  input  logic         quote2_valid,
  output logic         quote2_ready,
  input  logic [95:0]  quote2_data,
  input  logic         quote3_valid,
  output logic         quote3_ready,
  input  logic [95:0]  quote3_data,

  input  logic         query_valid,
  output logic         query_ready,
  input  logic [15:0]  query_data,
  output logic         resp_valid,
  output logic [4:0]   resp_tag,
  output logic [511:0] resp_row,

  output logic         tob_valid,
  input  logic         tob_ready,
  output logic [127:0] tob_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         tick,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic srst_n;
  logic tick_strobe;

  // Port queues to crossbar
  logic [3:0]       quote_valid;
  logic [3:0]       quote_ready;
  logic [3:0][95:0] quote_data;
  logic [3:0][3:0]  next_request;
  logic [3:0][95:0] head_quote;
  logic [3:0]       head_pop;
  logic [3:0]       quote_accepted;
  logic [3:0]       quote_rejected;

  // Bank interfaces
  logic [3:0]        in_valid;
  logic [3:0][95:0]  in_quote;
  logic [3:0]        in_pop;
  logic [3:0]        qry_valid;
  logic [8:0]        qry_row;
  logic [3:0][511:0] bank_row;
  logic [3:0]        upd_valid;
  logic [3:0][127:0] upd_data;
  logic [3:0]        upd_pop;
  logic [3:0]        urgent;
  logic [3:0]        starved;
  logic [3:0]        behind;
  logic [3:0]        owed_due;
  logic [3:0]        clear_done;
  logic [3:0]        inject_arm;
  logic [3:0]        inject_done;
  logic [3:0]        evt_insert;
  logic [3:0]        evt_withdraw;
  logic [3:0]        evt_drop_worst;
  logic [3:0][3:0]   evt_evict;
  logic [3:0][3:0]   evt_parity;
  logic [3:0]        evt_late;
  logic [3:0]        evt_stall;

  assign quote_valid = {quote3_valid, quote2_valid, quote1_valid, quote0_valid};
  assign quote_data = {quote3_data, quote2_data, quote1_data, quote0_data};
  assign quote0_ready = quote_ready[0];
  assign quote1_ready = quote_ready[1];
  assign quote2_ready = quote_ready[2];
  assign quote3_ready = quote_ready[3];

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  reset_sync u_reset_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .srst_n (srst_n)
  );

  qb_tick u_tick (
    .clk         (clk),
    .srst_n      (srst_n),
    .tick        (tick),
    .tick_strobe (tick_strobe)
  );

  // West edge
  qb_port_queue u_port_queue0 (
    .clk          (clk),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .clear_done   (clear_done),
    .quote_valid  (quote_valid[0]),
    .quote_ready  (quote_ready[0]),
    .quote_data   (quote_data[0]),
    .next_request (next_request[0]),
    .head_quote   (head_quote[0]),
    .head_pop     (head_pop[0]),
    .accepted     (quote_accepted[0]),
    .rejected     (quote_rejected[0])
  );

  qb_port_queue u_port_queue1 (
    .clk          (clk),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .clear_done   (clear_done),
    .quote_valid  (quote_valid[1]),
    .quote_ready  (quote_ready[1]),
    .quote_data   (quote_data[1]),
    .next_request (next_request[1]),
    .head_quote   (head_quote[1]),
    .head_pop     (head_pop[1]),
    .accepted     (quote_accepted[1]),
    .rejected     (quote_rejected[1])
  );

  qb_port_queue u_port_queue2 (
    .clk          (clk),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .clear_done   (clear_done),
    .quote_valid  (quote_valid[2]),
    .quote_ready  (quote_ready[2]),
    .quote_data   (quote_data[2]),
    .next_request (next_request[2]),
    .head_quote   (head_quote[2]),
    .head_pop     (head_pop[2]),
    .accepted     (quote_accepted[2]),
    .rejected     (quote_rejected[2])
  );

  qb_port_queue u_port_queue3 (
    .clk          (clk),
    .srst_n       (srst_n),
    .scan_en      (scan_en),
    .clear_done   (clear_done),
    .quote_valid  (quote_valid[3]),
    .quote_ready  (quote_ready[3]),
    .quote_data   (quote_data[3]),
    .next_request (next_request[3]),
    .head_quote   (head_quote[3]),
    .head_pop     (head_pop[3]),
    .accepted     (quote_accepted[3]),
    .rejected     (quote_rejected[3])
  );

  qb_crossbar u_crossbar (
    .clk          (clk),
    .srst_n       (srst_n),
    .next_request (next_request),
    .head_quote   (head_quote),
    .head_pop     (head_pop),
    .in_valid     (in_valid),
    .in_quote     (in_quote),
    .in_pop       (in_pop)
  );

  // Banks, one per tier
  qb_bank #(
    .TIER    (0),
    .ENTRIES (ENTRIES)
  ) u_bank0 (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid[0]),
    .in_quote       (in_quote[0]),
    .in_pop         (in_pop[0]),
    .qry_valid      (qry_valid[0]),
    .qry_row        (qry_row),
    .resp_row       (bank_row[0]),
    .tick_in        (tick_strobe),
    .upd_valid      (upd_valid[0]),
    .upd_data       (upd_data[0]),
    .upd_pop        (upd_pop[0]),
    .urgent         (urgent[0]),
    .starved        (starved[0]),
    .behind         (behind[0]),
    .owed_due       (owed_due[0]),
    .clear_done     (clear_done[0]),
    .inject_arm     (inject_arm[0]),
    .inject_done    (inject_done[0]),
    .evt_insert     (evt_insert[0]),
    .evt_withdraw   (evt_withdraw[0]),
    .evt_drop_worst (evt_drop_worst[0]),
    .evt_evict      (evt_evict[0]),
    .evt_parity     (evt_parity[0]),
    .evt_late       (evt_late[0]),
    .evt_stall      (evt_stall[0])
  );

  qb_bank #(
    .TIER    (1),
    .ENTRIES (ENTRIES)
  ) u_bank1 (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid[1]),
    .in_quote       (in_quote[1]),
    .in_pop         (in_pop[1]),
    .qry_valid      (qry_valid[1]),
    .qry_row        (qry_row),
    .resp_row       (bank_row[1]),
    .tick_in        (tick_strobe),
    .upd_valid      (upd_valid[1]),
    .upd_data       (upd_data[1]),
    .upd_pop        (upd_pop[1]),
    .urgent         (urgent[1]),
    .starved        (starved[1]),
    .behind         (behind[1]),
    .owed_due       (owed_due[1]),
    .clear_done     (clear_done[1]),
    .inject_arm     (inject_arm[1]),
    .inject_done    (inject_done[1]),
    .evt_insert     (evt_insert[1]),
    .evt_withdraw   (evt_withdraw[1]),
    .evt_drop_worst (evt_drop_worst[1]),
    .evt_evict      (evt_evict[1]),
    .evt_parity     (evt_parity[1]),
    .evt_late       (evt_late[1]),
    .evt_stall      (evt_stall[1])
  );

  qb_bank #(
    .TIER    (2),
    .ENTRIES (ENTRIES)
  ) u_bank2 (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid[2]),
    .in_quote       (in_quote[2]),
    .in_pop         (in_pop[2]),
    .qry_valid      (qry_valid[2]),
    .qry_row        (qry_row),
    .resp_row       (bank_row[2]),
    .tick_in        (tick_strobe),
    .upd_valid      (upd_valid[2]),
    .upd_data       (upd_data[2]),
    .upd_pop        (upd_pop[2]),
    .urgent         (urgent[2]),
    .starved        (starved[2]),
    .behind         (behind[2]),
    .owed_due       (owed_due[2]),
    .clear_done     (clear_done[2]),
    .inject_arm     (inject_arm[2]),
    .inject_done    (inject_done[2]),
    .evt_insert     (evt_insert[2]),
    .evt_withdraw   (evt_withdraw[2]),
    .evt_drop_worst (evt_drop_worst[2]),
    .evt_evict      (evt_evict[2]),
    .evt_parity     (evt_parity[2]),
    .evt_late       (evt_late[2]),
    .evt_stall      (evt_stall[2])
  );

  qb_bank #(
    .TIER    (3),
    .ENTRIES (ENTRIES)
  ) u_bank3 (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid[3]),
    .in_quote       (in_quote[3]),
    .in_pop         (in_pop[3]),
    .qry_valid      (qry_valid[3]),
    .qry_row        (qry_row),
    .resp_row       (bank_row[3]),
    .tick_in        (tick_strobe),
    .upd_valid      (upd_valid[3]),
    .upd_data       (upd_data[3]),
    .upd_pop        (upd_pop[3]),
    .urgent         (urgent[3]),
    .starved        (starved[3]),
    .behind         (behind[3]),
    .owed_due       (owed_due[3]),
    .clear_done     (clear_done[3]),
    .inject_arm     (inject_arm[3]),
    .inject_done    (inject_done[3]),
    .evt_insert     (evt_insert[3]),
    .evt_withdraw   (evt_withdraw[3]),
    .evt_drop_worst (evt_drop_worst[3]),
    .evt_evict      (evt_evict[3]),
    .evt_parity     (evt_parity[3]),
    .evt_late       (evt_late[3]),
    .evt_stall      (evt_stall[3])
  );

  // East edge
  qb_query_east u_query_east (
    .clk         (clk),
    .srst_n      (srst_n),
    .scan_en     (scan_en),
    .clear_done  (clear_done),
    .urgent      (urgent),
    .starved     (starved),
    .behind      (behind),
    .owed_due    (owed_due),
    .query_valid (query_valid),
    .query_ready (query_ready),
    .query_data  (query_data),
    .qry_valid   (qry_valid),
    .qry_row     (qry_row),
    .bank_row    (bank_row),
    .resp_valid  (resp_valid),
    .resp_tag    (resp_tag),
    .resp_row    (resp_row)
  );

  qb_tob_east u_tob_east (
    .clk        (clk),
    .srst_n     (srst_n),
    .scan_en    (scan_en),
    .clear_done (clear_done),
    .upd_valid  (upd_valid),
    .upd_data   (upd_data),
    .upd_pop    (upd_pop),
    .tob_valid  (tob_valid),
    .tob_ready  (tob_ready),
    .tob_data   (tob_data)
  );

  // South edge
  qb_regs #(
    .ENTRIES (ENTRIES)
  ) u_regs (
    .clk            (clk),
    .srst_n         (srst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .tick_strobe    (tick_strobe),
    .clear_done     (clear_done),
    .quote_accepted (quote_accepted),
    .quote_rejected (quote_rejected),
    .evt_insert     (evt_insert),
    .evt_withdraw   (evt_withdraw),
    .evt_drop_worst (evt_drop_worst),
    .evt_evict      (evt_evict),
    .evt_parity     (evt_parity),
    .evt_late       (evt_late),
    .evt_stall      (evt_stall),
    .inject_arm     (inject_arm),
    .inject_done    (inject_done)
  );

endmodule
