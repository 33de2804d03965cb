// Tick strobe register at the south edge
module qb_tick (
  input  logic clk,
  input  logic srst_n,
  input  logic tick,
  output logic tick_strobe
);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tick_strobe <= 1'b0;
    end else begin
      tick_strobe <= tick;
    end
  end

endmodule
