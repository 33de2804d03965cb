// Top-of-book update queue of one bank, four updates in a ring.
// Every row operation writes its update at the tail in its enqueue cycle, and the tail only
// moves on when the best entry changed (or for an owed read), so the late compare does not
// gate the entry writes. When the queue is full the request becomes a stall and the row goes
// to the owed map instead. Sequence numbers are given in queue order as updates leave, which
// numbers them exactly as they were queued without storing the number in every entry.
module qb_bank_update_queue #(
  parameter int TIER = 0
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic         request,
  input  logic [8:0]   request_row,
  input  logic [62:0]  request_best,
  input  logic [3:0]   request_count,
  input  logic [1:0]   request_cause,
  input  logic [23:0]  request_origin,
  output logic         stall,
  output logic         evt_stall,
  input  logic         pop,
  output logic         valid,
  output logic [127:0] data,
  output logic [2:0]   count
);

  localparam int DEPTH = 4;

  logic         full;
  logic         push;
  logic         take;
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [23:0]  sequence_number;
  logic [23:0]  sequence_step;
  logic [101:0] write_entry;
  logic [101:0] entry [DEPTH];

  assign full = count == 3'(DEPTH);
  assign push = request & ~full;
  assign stall = request & full;
  assign take = pop & valid;

  // Entry is the update without its tier and sequence number
  assign write_entry = {request_row[7:0], request_row[8], request_best, request_count, request_cause, request_origin};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [101:0] held;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write & ~full & (tail == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= write_entry;
    end

    assign entry[index] = held;
  end

  // The next number is kept ready, so a late pop only selects it
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      evt_stall <= 1'b0;
    end else begin
      head <= head + 2'(take);
      tail <= tail + 2'(push);
      count <= count + 3'(push) - 3'(take);
      evt_stall <= stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      sequence_number <= '0;
      sequence_step <= 24'd1;
    end else if (take) begin
      sequence_number <= sequence_step;
      sequence_step <= sequence_step + 24'd1;
    end
  end

  assign valid = count != '0;
  assign data = {entry[head][101:93], 2'(TIER), entry[head][92:0], sequence_number};

endmodule
