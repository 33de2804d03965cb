// Frame control and scheduler of one bank.
// Frames are two cycles, a read slot and a write slot, starting at reset. In each write
// slot we pick the next row operation (query, urgent eviction, late owed read, insert,
// eviction, owed read) and the wheel access (the insert's bucket, or a pending bucket read
// when no insert runs), and load them into the macro input registers and the read stage at
// the frame boundary. In the read slot the same registers take the write-back of the
// operation of the previous frame. After reset we first write zero to every row and wheel word.
module qb_bank_scheduler (
  input  logic        clk,
  input  logic        srst_n,

  input  logic        qry_valid,
  input  logic [8:0]  qry_row,

  input  logic        in_valid,
  input  logic [93:0] in_quote,
  input  logic        head_valid,
  input  logic [93:0] head_quote,
  output logic        queue_push,
  output logic        queue_pop,
  output logic        in_pop,

  input  logic        tick_in,

  input  logic        evict_valid,
  input  logic [8:0]  evict_row,
  input  logic        due_any,
  input  logic [3:0]  due_groups,
  output logic        evict_issue,

  input  logic        owed_valid,
  input  logic [8:0]  owed_row,
  input  logic        owed_any,
  output logic        owed_issue,

  input  logic [2:0]  update_count,

  output logic        slot,
  output logic        clearing,
  output logic [7:0]  clear_index,
  output logic        clear_done,
  output logic        urgent,
  output logic        starved,
  output logic        behind,
  output logic        owed_due,
  output logic        evt_late,

  output logic        s0_valid,
  output logic        s0_quote,
  output logic [8:0]  s0_row,
  output logic [31:0] s0_price,
  output logic [15:0] s0_size,
  output logic [5:0]  s0_dealer,
  output logic [7:0]  s0_expiry,
  output logic        s0_firm,
  output logic [7:0]  s0_count,

  output logic        s1_valid,
  output logic        s1_query,
  output logic        s1_quote,
  output logic        s1_insert,
  output logic        s1_owed,
  output logic        s1_writes,
  output logic [8:0]  s1_row,
  output logic [23:0] s1_origin,

  output logic        wheel_issue_insert,
  output logic        wheel_issue_bucket,
  output logic        wheel_issue_half,
  output logic [5:0]  wheel_issue_address,
  output logic        s0_wheel_insert,
  output logic        s0_wheel_bucket,
  output logic [5:0]  s0_wheel_address,

  output logic [3:0][7:0] row_address,
  output logic [3:0][1:0] row_ce,
  output logic [3:0]      row_we
);

  // 2048 frames between ticks, less 512 evictions, the bucket read, three queries and margin
  localparam int URGENT_FRAME = 2048 - 512 - 1 - 3 - 4;
  localparam int INSERT_WAIT = 8;
  localparam int OWED_WAIT = 16;

  logic        decide;

  logic [23:0] count;
  logic [23:0] count_step;
  logic [23:0] count_next;
  logic        tick_pending;
  logic        tick_now;
  logic [10:0] frames_since_tick;

  logic [5:0]  bucket_done;
  logic [5:0]  bucket_next;
  logic        bucket_waiting;
  logic        pending_step;
  logic        stale_same;
  logic        stale_step;
  logic        bucket_pending;
  logic        bucket_stale;
  logic        bucket_hazard;
  logic        eviction_work;
  logic        s1_wheel_bucket;

  logic        query_held;
  logic [8:0]  query_held_row;
  logic        query_here;
  logic [8:0]  query_pick_row;

  logic        quote_here;
  logic [93:0] quote_pick;
  logic        quote_inserts;
  logic        insert_blocked;
  logic [3:0]  head_wait;
  logic [4:0]  owed_wait;
  logic        owed_late;
  logic [2:0]  in_flight;
  logic        owed_room;
  logic [1:0]  pass_age;
  logic [11:0] frames_left;
  logic [11:0] share_two;
  logic [11:0] share_three;
  logic [1:0]  urgent_share;
  logic [1:0]  share_turn;

  logic        pick_query;
  logic        pick_quote;
  logic        pick_evict;
  logic        pick_owed;
  logic        issue;
  logic [8:0]  issue_row;
  logic [7:0]  expiry_same;
  logic [7:0]  expiry_step;
  logic [7:0]  issue_expiry;
  logic [23:0] issue_origin;
  logic        s0_query;
  logic        s0_insert;
  logic        s0_owed;
  logic        s0_writes;
  logic [23:0] s0_origin;

  // Frame phase, slot 0 reads and slot 1 writes
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= ~slot;
    end
  end

  assign decide = slot & clear_done;

  // Row and wheel clear
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hff) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // Tick count, which changes at a frame boundary
  assign tick_now = tick_pending | tick_in;
  assign count_step = count + 24'd1;
  assign count_next = tick_now ? count_step : count;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      count <= '0;
    end else if (slot && tick_now) begin
      count <= count_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tick_pending <= 1'b0;
      frames_since_tick <= '0;
    end else if (slot) begin
      tick_pending <= 1'b0;
      if (tick_now) begin
        frames_since_tick <= '0;
      end else if (frames_since_tick != '1) begin
        frames_since_tick <= frames_since_tick + 11'd1;
      end
    end else begin
      tick_pending <= tick_now;
    end
  end

  // Bucket reads follow the count one bucket at a time. A bucket older than the current
  // one must be read before the next insert, because an insert under the new count can
  // set a bit in it.
  assign bucket_next = bucket_done + 6'd1;
  assign bucket_waiting = bucket_done != count[5:0];
  assign pending_step = bucket_done != count_step[5:0];
  assign stale_same = bucket_waiting & (bucket_next != count[5:0]);
  assign stale_step = pending_step & (bucket_next != count_step[5:0]);
  assign bucket_pending = tick_now ? pending_step : bucket_waiting;
  assign bucket_stale = tick_now ? stale_step : stale_same;

  // The bucket read waits a frame when the insert before it still has to write that word
  assign bucket_hazard = s0_wheel_insert & (s0_wheel_address == bucket_next);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bucket_done <= '0;
    end else if (wheel_issue_bucket) begin
      bucket_done <= bucket_next;
    end
  end

  // A bucket read counts as work until its rows show in the due search
  assign eviction_work = due_any | bucket_waiting | s0_wheel_bucket | s1_wheel_bucket;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      urgent <= 1'b0;
      evt_late <= 1'b0;
    end else begin
      urgent <= eviction_work & (frames_since_tick >= 11'(URGENT_FRAME));
      evt_late <= slot & tick_now & eviction_work;
    end
  end

  // An urgent bank shares its frames with the inserts while the rows still due fit into the
  // frames left with a margin: every third frame goes to the evictions first while they fit
  // three times, every other frame while they fit twice. Every due row is in the due register
  // then, and each group of 64 holds at most 64 evictions.
  assign frames_left = 12'd2048 - {1'b0, frames_since_tick};
  assign share_two = {1'b0, due_groups, 7'd0} + 12'd8;
  assign share_three = {1'b0, due_groups, 7'd0} + {2'b00, due_groups, 6'd0} + 12'd8;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      urgent_share <= 2'd0;
    end else if (bucket_waiting || s0_wheel_bucket || s1_wheel_bucket) begin
      urgent_share <= 2'd0;
    end else if (share_three <= frames_left) begin
      urgent_share <= 2'd2;
    end else if (share_two <= frames_left) begin
      urgent_share <= 2'd1;
    end else begin
      urgent_share <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      share_turn <= 2'd0;
    end else if (decide) begin
      share_turn <= (share_turn == urgent_share) ? 2'd0 : share_turn + 2'd1;
    end
  end

  // Query taken now or held one cycle for the next frame
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      query_held <= 1'b0;
    end else if (slot) begin
      query_held <= 1'b0;
    end else begin
      query_held <= qry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot) begin
      query_held_row <= qry_row;
    end
  end

  assign query_here = query_held | qry_valid;
  assign query_pick_row = query_held ? query_held_row : qry_row;

  // Quote from the queue head, or straight from the crossbar when the queue is empty
  assign quote_here = head_valid | in_valid;
  assign quote_pick = head_valid ? head_quote : in_quote;
  assign quote_inserts = quote_pick[61:46] != '0;
  assign insert_blocked = bucket_stale | (urgent & bucket_pending);

  // Owed reads need room for their update behind the operations in flight
  assign in_flight = 3'(s0_valid & s0_writes) + 3'(s1_valid & s1_writes);
  assign owed_room = (update_count + in_flight) <= 3'd3;
  assign owed_late = owed_wait[4];

  // Pick
  always_comb begin
    pick_query = 1'b0;
    pick_quote = 1'b0;
    pick_evict = 1'b0;
    pick_owed = 1'b0;
    if (query_here) begin
      pick_query = 1'b1;
    end else if (urgent && evict_valid && share_turn == 2'd0) begin
      pick_evict = 1'b1;
    end else if (owed_late && owed_valid && owed_room && !evict_valid) begin
      // due evictions first, since they must be done before the next count change
      pick_owed = 1'b1;
    end else if (quote_here && !insert_blocked) begin
      pick_quote = 1'b1;
    end else if (evict_valid) begin
      pick_evict = 1'b1;
    end else if (owed_valid && owed_room) begin
      pick_owed = 1'b1;
    end
  end

  assign issue = decide & (pick_query | pick_quote | pick_evict | pick_owed);
  assign evict_issue = decide & pick_evict;
  assign owed_issue = decide & pick_owed;
  assign queue_pop = decide & pick_quote & head_valid;
  assign queue_push = in_valid & ~(decide & pick_quote & ~head_valid);

  always_comb begin
    issue_row = owed_row;
    if (pick_query) begin
      issue_row = query_pick_row;
    end else if (pick_quote) begin
      issue_row = {quote_pick[37], quote_pick[45:38]};
    end else if (pick_evict) begin
      issue_row = evict_row;
    end
  end

  // Both expiries are formed ahead of the late tick select
  assign expiry_same = count[7:0] + {2'b00, quote_pick[30:25]};
  assign expiry_step = count_step[7:0] + {2'b00, quote_pick[30:25]};
  assign issue_expiry = tick_now ? expiry_step : expiry_same;
  assign issue_origin = pick_quote ? quote_pick[23:0] : count_next;

  assign wheel_issue_insert = decide & pick_quote & quote_inserts;
  assign wheel_issue_bucket = decide & ~wheel_issue_insert & bucket_pending & ~bucket_hazard;
  assign wheel_issue_half = issue_row[8];
  assign wheel_issue_address = wheel_issue_insert ? issue_expiry[5:0] : bucket_next;

  // Head and owed waits
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_wait <= '0;
      owed_wait <= '0;
      in_pop <= 1'b0;
    end else begin
      in_pop <= decide & pick_quote;
      if (decide) begin
        if (!head_valid || queue_pop) begin
          head_wait <= '0;
        end else if (head_wait != 4'(INSERT_WAIT)) begin
          head_wait <= head_wait + 4'd1;
        end
        if (!owed_any || owed_issue) begin
          owed_wait <= '0;
        end else if (owed_room && owed_wait != 5'(OWED_WAIT)) begin
          owed_wait <= owed_wait + 5'd1;
        end
      end
    end
  end

  assign starved = head_wait[3];

  // Frames since the last one that passed over a waiting quote, up to 3
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pass_age <= 2'd3;
    end else if (decide) begin
      if (quote_here && !pick_quote) begin
        pass_age <= 2'd0;
      end else if (pass_age != 2'd3) begin
        pass_age <= pass_age + 2'd1;
      end
    end
  end

  // Queries hold off once two frames within four have gone to other work while a quote
  // waited, until the input queue has drained. Queries spread over the tiers reach a bank
  // at most once in four frames, and the inserts absorb those frames by themselves, while a
  // query burst on this tier passes over the waiting quotes in every frame. A late owed read
  // with room for its update holds queries off too, since it ranks below a query, but not
  // while evictions are due, because it waits for them.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      behind <= 1'b0;
      owed_due <= 1'b0;
    end else begin
      if (decide && quote_here && !pick_quote && pass_age != 2'd3) begin
        behind <= 1'b1;
      end else if (!head_valid) begin
        behind <= 1'b0;
      end
      owed_due <= owed_late & owed_room & ~evict_valid & ~owed_issue;
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s0_valid <= 1'b0;
      s0_query <= 1'b0;
      s0_quote <= 1'b0;
      s0_insert <= 1'b0;
      s0_owed <= 1'b0;
      s0_writes <= 1'b0;
      s0_wheel_insert <= 1'b0;
      s0_wheel_bucket <= 1'b0;
    end else if (slot) begin
      s0_valid <= issue;
      s0_query <= decide & pick_query;
      s0_quote <= decide & pick_quote;
      s0_insert <= wheel_issue_insert;
      s0_owed <= owed_issue;
      s0_writes <= decide & (pick_quote | pick_evict | pick_owed);
      s0_wheel_insert <= wheel_issue_insert;
      s0_wheel_bucket <= wheel_issue_bucket;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      s0_row <= issue_row;
      s0_count <= count_next[7:0];
      s0_origin <= issue_origin;
      s0_wheel_address <= wheel_issue_address;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      s0_price <= quote_pick[93:62];
      s0_size <= quote_pick[61:46];
      s0_dealer <= quote_pick[36:31];
      s0_expiry <= issue_expiry;
      s0_firm <= quote_pick[24];
    end
  end

  // Merge stages
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      s1_valid <= 1'b0;
      s1_query <= 1'b0;
      s1_quote <= 1'b0;
      s1_insert <= 1'b0;
      s1_owed <= 1'b0;
      s1_writes <= 1'b0;
      s1_wheel_bucket <= 1'b0;
    end else if (slot) begin
      s1_wheel_bucket <= s0_wheel_bucket;
      s1_valid <= s0_valid;
      s1_query <= s0_query;
      s1_quote <= s0_quote;
      s1_insert <= s0_insert;
      s1_owed <= s0_owed;
      s1_writes <= s0_writes;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      s1_row <= s0_row;
      s1_origin <= s0_origin;
    end
  end

  // Row macro inputs: the read address at the frame boundary, the write-back in between.
  // Each slice has its own copy, placed by its two macros.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        row_ce[slice] <= '0;
        row_we[slice] <= 1'b0;
      end else if (clearing) begin
        row_ce[slice] <= 2'b11;
        row_we[slice] <= 1'b1;
      end else if (slot) begin
        row_ce[slice] <= {issue & issue_row[8], issue & ~issue_row[8]};
        row_we[slice] <= 1'b0;
      end else begin
        row_ce[slice] <= {s1_valid & s1_writes & s1_row[8], s1_valid & s1_writes & ~s1_row[8]};
        row_we[slice] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (clearing) begin
        row_address[slice] <= clear_index;
      end else if (slot) begin
        row_address[slice] <= issue_row[7:0];
      end else begin
        row_address[slice] <= s1_row[7:0];
      end
    end
  end

endmodule
