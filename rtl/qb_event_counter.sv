// Wrapping event counter, clocked only while it counts or resets
module qb_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             scan_en,
  input  logic [3:0]       increment,
  output logic [WIDTH-1:0] value
);

  logic counter_clock;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~srst_n | (increment != '0)),
    .test_enable (scan_en),
    .gated_clk   (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    if (!srst_n) begin
      value <= '0;
    end else begin
      value <= value + WIDTH'(increment);
    end
  end

endmodule
