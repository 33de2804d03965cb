// Row merge of one bank in two stages.
// Stage 1 takes the row from the macros, or from the merged-row register when the previous
// operation wrote the same row, and registers each entry with its keep, better-than-quote,
// parity-drop and expiry-drop bits. Stage 2 ranks the kept entries and the quote, shifts
// them into place and loads the merged-row register, which the write-back, the forward,
// the query response and the top-of-book compare all read.
module qb_bank_merge #(
  parameter int ENTRIES = 8
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         slot,
  input  logic         clearing,

  input  logic         s0_valid,
  input  logic         s0_quote,
  input  logic [8:0]   s0_row,
  input  logic [31:0]  s0_price,
  input  logic [15:0]  s0_size,
  input  logic [5:0]   s0_dealer,
  input  logic [7:0]   s0_expiry,
  input  logic         s0_firm,
  input  logic [7:0]   s0_count,

  input  logic         s1_valid,
  input  logic         s1_query,
  input  logic         s1_quote,
  input  logic         s1_insert,
  input  logic         s1_writes,
  input  logic [8:0]   s1_row,

  input  logic [511:0] rdata0,
  input  logic [511:0] rdata1,

  input  logic         inject_arm,
  output logic         inject_done,

  output logic [511:0] merged,
  output logic [3:0]   merged_count,
  output logic         merged_parity,
  output logic         best_changed,
  output logic         query_mark,

  output logic         evt_insert,
  output logic         evt_withdraw,
  output logic         evt_drop_worst,
  output logic [3:0]   evt_evict,
  output logic [3:0]   evt_parity
);

  logic         forward_next;
  logic [3:0]   take_forward;
  logic [3:0]   take_depth0;
  logic [3:0]   take_depth1;
  logic [511:0] row_in;

  logic [7:0]   keep_next;
  logic [7:0]   better_next;
  logic [7:0]   parity_drop_next;
  logic [7:0]   expiry_drop_next;
  logic [63:0]  quote_word_next;

  logic         stage1_clk;
  logic [63:0]  word [8];
  logic [7:0]   keep;
  logic [7:0]   better;
  logic [7:0]   parity_drop;
  logic [7:0]   expiry_drop;
  logic [63:0]  quote_word;

  logic         stage2;
  logic [7:0]   behind;
  logic [7:0][2:0] prefix;
  logic [7:0][3:0] target;
  logic [3:0]   quote_slot;
  logic [3:0]   kept;
  logic [3:0]   total;
  logic         inject_now;
  logic         inject_block;
  logic [7:0][8:0] select;
  logic [511:0] merged_next;
  logic         merged_clk;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int index = 0; index < 8; index++) begin
      sum = sum + 4'(bits[index]);
    end
    return sum;
  endfunction

  // Row source, forward or the macro of the row's depth
  assign forward_next = s0_valid & s1_valid & s1_writes & (s0_row == s1_row);

  // One copy of the selects per slice, since they fan out to the whole row
  for (genvar slice = 0; slice < 4; slice++) begin : g_source
    always_ff @(posedge clk) begin
      take_forward[slice] <= forward_next;
      take_depth0[slice] <= ~forward_next & ~s0_row[8];
      take_depth1[slice] <= ~forward_next & s0_row[8];
    end

    assign row_in[128 * slice +: 128] = ({128{take_forward[slice]}} & merged[128 * slice +: 128])
                                      | ({128{take_depth0[slice]}} & rdata0[128 * slice +: 128])
                                      | ({128{take_depth1[slice]}} & rdata1[128 * slice +: 128]);
  end

  // Stage 1 checks
  for (genvar index = 0; index < 8; index++) begin : g_check
    if (index < ENTRIES) begin : g_used
      logic [63:0] entry;
      logic        parity_fail;
      logic        empty;
      logic [7:0]  age;
      logic        expired;
      logic        same_dealer;

      assign entry = row_in[64 * index +: 64];
      assign parity_fail = ^entry;
      assign empty = entry[31:16] == '0;
      assign age = entry[9:2] - s0_count;
      assign expired = (age == '0) | (age[7:6] != 2'b00);
      assign same_dealer = s0_quote & (entry[15:10] == s0_dealer);

      assign keep_next[index] = ~parity_fail & ~empty & ~expired & ~same_dealer;
      assign parity_drop_next[index] = parity_fail;
      assign expiry_drop_next[index] = ~parity_fail & ~empty & expired;
      assign better_next[index] = s0_row[8] ? (s0_price < entry[63:32]) : (s0_price > entry[63:32]);
    end else begin : g_unused
      assign keep_next[index] = 1'b0;
      assign parity_drop_next[index] = 1'b0;
      assign expiry_drop_next[index] = 1'b0;
      assign better_next[index] = 1'b0;
    end
  end

  assign quote_word_next[63:1] = {s0_price, s0_size, s0_dealer, s0_expiry, s0_firm};
  assign quote_word_next[0] = ^quote_word_next[63:1];

  // Stage 1 register
  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (slot & s0_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  for (genvar index = 0; index < 8; index++) begin : g_stage1
    if (index < ENTRIES) begin : g_used
      always_ff @(posedge stage1_clk) begin
        word[index] <= row_in[64 * index +: 64];
      end
    end else begin : g_unused
      assign word[index] = '0;
    end
  end

  always_ff @(posedge stage1_clk) begin
    keep <= keep_next;
    better <= better_next;
    parity_drop <= parity_drop_next;
    expiry_drop <= expiry_drop_next;
    quote_word <= quote_word_next;
  end

  // Stage 2 rank
  assign stage2 = ~slot & s1_valid;

  always_comb begin
    logic ahead;
    ahead = 1'b0;
    for (int index = 0; index < 8; index++) begin
      ahead = ahead | (keep[index] & better[index]);
      behind[index] = s1_insert & ahead;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_target
    assign prefix[index] = 3'(ones(keep & 8'((1 << index) - 1)));
    assign target[index] = {1'b0, prefix[index]} + 4'(behind[index]);
  end

  assign quote_slot = ones(keep & ~behind);
  assign kept = ones(keep);
  assign total = kept + 4'(s1_insert);

  // Stage 2 shift
  assign inject_now = stage2 & s1_writes & inject_arm & ~inject_block;

  // One select per place and source, entry 0 to 7 and the quote as source 8
  always_comb begin
    select = '0;
    for (int place = 0; place < ENTRIES; place++) begin
      for (int index = (place > 0 ? place - 1 : 0); index < ENTRIES; index++) begin
        select[place][index] = ~clearing & keep[index] & (target[index] == 4'(place));
      end
      select[place][8] = ~clearing & s1_insert & (quote_slot == 4'(place));
    end
  end

  always_comb begin
    merged_next = '0;
    for (int place = 0; place < ENTRIES; place++) begin
      for (int index = 0; index < 8; index++) begin
        merged_next[64 * place +: 64] = merged_next[64 * place +: 64] | ({64{select[place][index]}} & word[index]);
      end
      merged_next[64 * place +: 64] = merged_next[64 * place +: 64] | ({64{select[place][8]}} & quote_word);
    end
    merged_next[0] = merged_next[0] ^ inject_now;
  end

  clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (clearing | stage2),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged <= merged_next;
  end

  always_ff @(posedge clk) begin
    if (stage2) begin
      merged_count <= (total > 4'(ENTRIES)) ? 4'(ENTRIES) : total;
      merged_parity <= |parity_drop;
    end
  end

  assign query_mark = stage2 & s1_query & (|(parity_drop | expiry_drop));
  assign best_changed = merged[63:1] != word[0][63:1];

  // Parity injection, once per arming
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      inject_block <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_block <= inject_arm & (inject_block | inject_now);
      inject_done <= inject_now;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      evt_insert <= 1'b0;
      evt_withdraw <= 1'b0;
      evt_drop_worst <= 1'b0;
      evt_evict <= '0;
      evt_parity <= '0;
    end else begin
      evt_insert <= stage2 & s1_insert;
      evt_withdraw <= stage2 & s1_quote & ~s1_insert;
      evt_drop_worst <= stage2 & (total > 4'(ENTRIES));
      evt_evict <= (stage2 & s1_writes) ? ones(expiry_drop) : '0;
      evt_parity <= (stage2 & s1_writes) ? ones(parity_drop) : '0;
    end
  end

endmodule
