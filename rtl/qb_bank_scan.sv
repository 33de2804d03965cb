// Scan of a 512-row map, lowest row first, one row per frame.
// When its working word is empty, the scan moves the lowest group of 64 rows that has a
// set row out of the map into the working word (the map clears that group). The candidate
// is the lowest row of the working word, and consuming it clears its bit there. Rows set
// in the map meanwhile wait for a later reload, so no row is lost and none is issued twice.
// probe_held tells whether a row already waits in the working word.
module qb_bank_scan (
  input  logic         clk,
  input  logic         srst_n,
  input  logic [511:0] rows,
  input  logic         reload_edge,
  input  logic         advance,
  input  logic         map_set,
  input  logic [8:0]   probe_row,
  output logic         probe_held,
  output logic         map_clock,
  output logic [7:0]   group_clear,
  output logic         candidate_valid,
  output logic [8:0]   candidate_row,
  output logic         any
);

  logic [7:0]  group_found;
  logic        group_any;
  logic [2:0]  group_lowest;
  logic        reload_try;
  logic        reload;
  logic        map_filled;
  logic [63:0] word;
  logic [2:0]  word_group;
  logic [63:0] word_next;
  logic [5:0]  word_lowest;

  function automatic logic [5:0] lowest_index(input logic [63:0] bits);
    logic [63:0]      found;
    logic [63:0][5:0] index;
    logic             low_found;
    logic             high_found;
    logic [5:0]       low_index;
    logic [5:0]       high_index;
    found = bits;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        low_found = found[2 * node];
        high_found = found[2 * node + 1];
        low_index = index[2 * node];
        high_index = index[2 * node + 1] | 6'(1 << level);
        found[node] = low_found | high_found;
        index[node] = low_found ? low_index : high_index;
      end
    end
    return index[0];
  endfunction

  // Lowest group with a set row
  for (genvar group = 0; group < 8; group++) begin : g_group
    assign group_found[group] = |rows[64 * group +: 64];
  end

  always_comb begin
    group_lowest = '0;
    for (int group = 7; group >= 0; group--) begin
      if (group_found[group]) begin
        group_lowest = 3'(group);
      end
    end
  end

  assign group_any = |group_found;
  assign reload_try = reload_edge & ~candidate_valid;
  assign reload = reload_try & group_any;

  // The map clock runs for a reload when the map held a row or was set at the last edge,
  // which covers every reload without waiting for the group search.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      map_filled <= 1'b0;
    end else begin
      map_filled <= group_any | map_set;
    end
  end

  assign map_clock = reload_try & map_filled;
  assign group_clear = reload ? 8'(1 << group_lowest) : '0;

  // Working word
  assign word_lowest = lowest_index(word);

  always_comb begin
    word_next = word;
    if (reload) begin
      word_next = rows[64 * group_lowest +: 64];
    end else if (advance) begin
      word_next[word_lowest] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      word <= '0;
    end else begin
      word <= word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      word_group <= group_lowest;
    end
  end

  assign candidate_valid = |word;
  assign probe_held = (word_group == probe_row[8:6]) & word[probe_row[5:0]];
  assign candidate_row = {word_group, word_lowest};
  assign any = candidate_valid | group_any;

endmodule
