// Bank input queue, four quotes in a ring. Every quote from the crossbar is written at the
// tail, and the tail only moves on when the quote was not taken straight to the scheduler,
// so the entry writes do not wait for the scheduler's decision.
module qb_bank_input_queue (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [93:0] write_quote,
  input  logic        push,
  input  logic        pop,
  output logic        head_valid,
  output logic [93:0] head_quote
);

  localparam int DEPTH = 4;

  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [93:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [93:0] held;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write & (tail == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= write_quote;
    end

    assign entry[index] = held;
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + 2'(pop);
      tail <= tail + 2'(push);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_quote = entry[head];

endmodule
