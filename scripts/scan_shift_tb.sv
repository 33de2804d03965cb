// Scan shift of the stitched netlist: drives the pattern into scan_in, records scan_out
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 4.0;
  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [0:MAX_CYCLES];
  string             pattern_file;
  string             dump_file;
  int                cycles;
  int                dump;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Functional inputs held at 0, reset released, scan_en at 1 throughout
  constance_qb dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .quote0_valid (1'b0),
    .quote0_ready (),
    .quote0_data  (96'd0),
    .quote1_valid (1'b0),
    .quote1_ready (),
    .quote1_data  (96'd0),
    .quote2_valid (1'b0),
    .quote2_ready (),
    .quote2_data  (96'd0),
    .quote3_valid (1'b0),
    .quote3_ready (),
    .quote3_data  (96'd0),
    .query_valid  (1'b0),
    .query_ready  (),
    .query_data   (16'd0),
    .resp_valid   (),
    .resp_tag     (),
    .resp_row     (),
    .tob_valid    (),
    .tob_ready    (1'b0),
    .tob_data     (),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .tick         (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("dump=%s", dump_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +pattern=FILE +dump=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles is out of range", cycles);
    end
    $readmemb(pattern_file, pattern, 0, cycles);
    dump = $fopen(dump_file, "w");
    if (dump == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", dump_file);
    end

    // Edge k+1 shifts pattern[k] in; scan_out is recorded mid-cycle after it.
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      $fdisplay(dump, "%b", scan_out);
      scan_in = pattern[cycle + 1];
    end
    $fclose(dump);
    $finish;
  end

endmodule
