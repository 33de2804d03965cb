// Quote crossbar from the port queue heads to the bank input queues.
// Each bank has its own round-robin arbiter. We arbitrate a cycle ahead, on the next
// heads of the port queues, so the grants are registered and a quote leaves for its bank
// straight from the grant and entry flops. A bank starts with one credit per input queue
// entry, spends one per quote sent and gets it back two cycles after in_pop, so a credit
// of 0 can also mean a quote that has just left the queue.
module qb_crossbar (
  input  logic             clk,
  input  logic             srst_n,

  input  logic [3:0][3:0]  next_request,
  input  logic [3:0][95:0] head_quote,
  output logic [3:0]       head_pop,

  output logic [3:0]       in_valid,
  output logic [3:0][95:0] in_quote,
  input  logic [3:0]       in_pop
);

  localparam int CREDITS = 4;

  logic [3:0]      returned;
  logic [3:0][2:0] credit;
  logic [3:0][2:0] credit_next;
  logic [3:0][3:0] request;
  logic [3:0][3:0] grant_next;
  logic [3:0][3:0] grant;

  // Per-bank arbitration for the next cycle
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign credit_next[bank] = credit[bank] - 3'(in_valid[bank]) + 3'(returned[bank]);

    for (genvar port = 0; port < 4; port++) begin : g_port
      assign request[bank][port] = next_request[port][bank] & (credit_next[bank] != '0);
    end

    qb_round_robin u_arbiter (
      .clk     (clk),
      .srst_n  (srst_n),
      .request (request[bank]),
      .grant   (grant_next[bank])
    );

    // Quote to the bank
    assign in_valid[bank] = |grant[bank];

    always_comb begin
      in_quote[bank] = '0;
      for (int port = 0; port < 4; port++) begin
        in_quote[bank] = in_quote[bank] | (head_quote[port] & {96{grant[bank][port]}});
      end
    end
  end

  // Pops back to the port queues
  always_comb begin
    head_pop = '0;
    for (int bank = 0; bank < 4; bank++) begin
      head_pop = head_pop | grant[bank];
    end
  end

  // Grants and credits
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      grant <= '0;
      returned <= '0;
      credit <= {4{3'(CREDITS)}};
    end else begin
      grant <= grant_next;
      returned <= in_pop;
      credit <= credit_next;
    end
  end

endmodule
