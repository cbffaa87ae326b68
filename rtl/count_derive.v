// Descriptor intake, COUNT derivation and out-of-window store of the top.
// Each carrier owns four descriptor slots: a descriptor from the line port
// waits in a slot, is picked a cycle ahead of the grant, goes down a
// four-stage pipeline that finds its offset from RX_DELIV (TS 38.323 section
// 5.2.2.1), and comes back to the slot only if the window parks it (32 or
// more past RX_DELIV) or discards it (its chunks then leave on the free
// port). A parked slot is sent again each time its bearer's release steps
// over its COUNT modulo 32, which is the step that can bring it into the
// window, so later descriptors pass it meanwhile.
module count_derive (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         d2_edge_next,

  input  wire [3:0]   desc_valid,
  output wire [3:0]   desc_ready,
  input  wire [15:0]  desc_bearer,
  input  wire [71:0]  desc_sn,
  input  wire [3:0]   desc_sn18,
  input  wire [3:0]   desc_forwarded,
  input  wire [31:0]  desc_first_chunk,
  input  wire [31:0]  desc_last_chunk,
  input  wire [55:0]  desc_length,

  output wire [3:0]   deliv_read_bearer,
  input  wire [18:0]  deliv_read_value,
  input  wire         issue_hold,
  input  wire         step_valid,
  input  wire [3:0]   step_bearer,
  input  wire [4:0]   step_pointer,
  input  wire         bearer_change_valid,
  input  wire [3:0]   bearer_change_bearer,

  output reg          cand_valid,
  output reg  [1:0]   cand_carrier,
  output reg  [3:0]   cand_bearer,
  output reg  [15:0]  cand_bearer_select,
  output reg  [31:0]  cand_offset_select,
  output reg          cand_below,
  output reg          cand_zero,
  output reg          cand_far,
  output reg          cand_stale,
  output reg  [4:0]   cand_index,
  output reg  [18:0]  cand_next_count,
  output reg          cand_forwarded,
  output reg  [7:0]   cand_first_chunk,
  output reg  [7:0]   cand_last_chunk,
  output reg  [13:0]  cand_length,
  input  wire         verdict_discard,
  input  wire         verdict_park,

  output wire         free_valid,
  input  wire         free_ready,
  output reg  [1:0]   free_carrier,
  output reg  [7:0]   free_first_chunk,
  output reg  [7:0]   free_last_chunk,
  output reg  [13:0]  free_length,

  output wire         recheck_pending
);

  localparam [2:0] SLOT_FREE   = 3'd0;
  localparam [2:0] SLOT_WAIT   = 3'd1;
  localparam [2:0] SLOT_PARKED = 3'd2;
  localparam [2:0] SLOT_FLIGHT = 3'd3;
  localparam [2:0] SLOT_DROP   = 3'd4;

  // Slot storage
  reg [2:0]  slot_state  [0:15];
  reg        slot_trig   [0:15];
  reg        slot_parked [0:15];
  reg [3:0]  slot_bearer [0:15];
  reg [17:0] slot_sn     [0:15];
  reg        slot_sn18   [0:15];
  reg        slot_fwd    [0:15];
  reg [7:0]  slot_first  [0:15];
  reg [7:0]  slot_last   [0:15];
  reg [13:0] slot_length [0:15];

  // Arrival order per carrier
  reg [1:0]  order_slot  [0:15];
  reg [1:0]  order_read  [0:3];
  reg [1:0]  order_write [0:3];
  reg [2:0]  order_count [0:3];

  reg [15:0] cand_slot_select;

  wire [15:0] is_free;
  wire [15:0] is_drop;
  wire [15:0] is_recheck;
  wire [15:0] is_pending;
  wire [15:0] step_hit;
  wire [15:0] touched;
  wire [15:0] arrive;
  wire [15:0] issue;
  wire [15:0] drain;
  wire [15:0] drop_select;
  wire [15:0] candidate;
  wire [3:0]  request;
  wire [3:0]  from_store;
  reg  [3:0]  pick_valid;
  reg  [15:0] pick_slot;
  reg  [3:0]  pick_store;
  reg  [3:0]  grant;
  reg  [2:0]  last_grant;

  genvar i;
  genvar k;

  // Slot flags
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_flags
      assign is_free[i]    = slot_state[i] == SLOT_FREE;
      assign is_drop[i]    = slot_state[i] == SLOT_DROP;
      assign is_recheck[i] = (slot_state[i] == SLOT_PARKED) & slot_trig[i];
      assign is_pending[i] = slot_parked[i] & (slot_trig[i] | (slot_state[i] == SLOT_FLIGHT));
      assign step_hit[i]   = step_valid & (slot_bearer[i] == step_bearer) & (slot_sn[i][4:0] == step_pointer);
      assign touched[i]    = bearer_change_valid & (slot_bearer[i] == bearer_change_bearer);
    end
  endgenerate

  assign recheck_pending = |is_pending;

  // Intake and candidates per carrier
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_carrier
      wire [3:0] free_here    = is_free[4*k+3:4*k];
      wire [3:0] recheck_here = is_recheck[4*k+3:4*k];
      wire [3:0] alloc        = free_here & ~(free_here - 4'd1);
      wire [3:0] recheck_pick = recheck_here & ~(recheck_here - 4'd1);
      wire [1:0] head         = order_slot[4*k + order_read[k]];
      wire       queued       = order_count[k] != 3'd0;
      wire       take;
      wire [1:0] alloc_index;

      assign desc_ready[k] = (|free_here) & ~reset;
      assign take          = d2_edge_next & desc_valid[k] & desc_ready[k];
      assign arrive[4*k+3:4*k] = take ? alloc : 4'd0;
      assign alloc_index   = {alloc[3] | alloc[2], alloc[3] | alloc[1]};

      assign from_store[k] = |recheck_here;
      assign request[k]    = from_store[k] | queued;
      assign candidate[4*k+3:4*k] = from_store[k] ? recheck_pick : (4'd1 << head);

      // Candidate register
      // The pick is made a cycle ahead of the grant, so the arbiter and the
      // field multiplexer no longer follow the slot flags. A granted carrier
      // sits out one cycle, because its next pick is only good once the grant
      // has moved its slot on.
      always @(posedge clk) begin
        if (reset)
          pick_valid[k] <= 1'b0;
        else
          pick_valid[k] <= request[k] & ~grant[k];
      end

      always @(posedge clk) begin
        pick_slot[4*k+3:4*k] <= candidate[4*k+3:4*k];
        pick_store[k]        <= from_store[k];
      end

      assign issue[4*k+3:4*k] = grant[k] ? pick_slot[4*k+3:4*k] : 4'd0;

      // Order queue
      always @(posedge clk) begin
        if (reset) begin
          order_read[k]  <= 2'd0;
          order_write[k] <= 2'd0;
          order_count[k] <= 3'd0;
        end else begin
          if (take)
            order_write[k] <= order_write[k] + 2'd1;
          if (grant[k] & ~pick_store[k])
            order_read[k] <= order_read[k] + 2'd1;
          order_count[k] <= order_count[k] + {2'd0, take} - {2'd0, grant[k] & ~pick_store[k]};
        end
      end

      always @(posedge clk) begin
        if (take)
          order_slot[4*k + order_write[k]] <= alloc_index;
      end

      // Slot writes from the line port
      // A slot's fields only ever load from the line port, so each slot has
      // its own clock gate instead of a hold multiplexer on every bit.
      for (i = 0; i < 4; i = i + 1) begin : g_slot
        wire slot_clock;

        clock_gate u_gate (
          .clk         (clk),
          .reset       (reset),
          .enable      (arrive[4*k+i]),
          .test_enable (scan_en),
          .gclk        (slot_clock)
        );

        always @(posedge slot_clock) begin
          slot_bearer[4*k+i] <= desc_bearer[4*k +: 4];
          slot_sn[4*k+i]     <= desc_sn[18*k +: 18];
          slot_sn18[4*k+i]   <= desc_sn18[k];
          slot_fwd[4*k+i]    <= desc_forwarded[k];
          slot_first[4*k+i]  <= desc_first_chunk[8*k +: 8];
          slot_last[4*k+i]   <= desc_last_chunk[8*k +: 8];
          slot_length[4*k+i] <= desc_length[14*k +: 14];
        end
      end
    end
  endgenerate

  // Round-robin grant over carriers
  // Rechecks go first inside a carrier, so a parked descriptor is back in the
  // window within about 24 cycles of its trigger, well before the release can
  // take the 31 further steps that reach its COUNT.
  always @(*) begin : p_grant
    reg [7:0] doubled;
    reg [7:0] masked;
    reg [3:0] above;
    above   = {last_grant[2:0], 1'b0} | {last_grant[1:0], 2'b0} | {last_grant[0], 3'b0};
    doubled = {pick_valid, pick_valid & above} & {8{~issue_hold}};
    masked  = doubled & ~(doubled - 8'd1);
    grant   = masked[7:4] | masked[3:0];
  end

  always @(posedge clk) begin
    if (reset)
      last_grant <= 3'd0;
    else if (|grant)
      last_grant <= grant[2:0];
  end

  // Drop slots to the free port
  reg        free_busy;
  reg  [2:0] free_turn;
  wire [3:0] drop_carrier;
  wire       free_load = d2_edge_next & (~free_busy | free_ready);

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_drop
      wire [3:0] drop_here = is_drop[4*k+3:4*k];
      assign drop_carrier[k] = |drop_here;
      assign drop_select[4*k+3:4*k] = drop_here & ~(drop_here - 4'd1);
    end
  endgenerate

  reg [3:0]  drain_grant;
  reg [1:0]  free_carrier_next;
  reg [7:0]  free_first_next;
  reg [7:0]  free_last_next;
  reg [13:0] free_length_next;

  always @(*) begin : p_drain
    reg [7:0] doubled;
    reg [7:0] masked;
    reg [3:0] above;
    above = {free_turn[2:0], 1'b0} | {free_turn[1:0], 2'b0} | {free_turn[0], 3'b0};
    doubled = {drop_carrier, drop_carrier & above};
    masked  = doubled & ~(doubled - 8'd1);
    drain_grant = masked[7:4] | masked[3:0];
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_drain
      assign drain[4*k+3:4*k] = (free_load & drain_grant[k]) ? drop_select[4*k+3:4*k] : 4'd0;
    end
  endgenerate

  always @(*) begin : p_free_fields
    integer n;
    free_carrier_next = 2'd0;
    free_first_next   = 8'd0;
    free_last_next    = 8'd0;
    free_length_next  = 14'd0;
    for (n = 0; n < 16; n = n + 1) begin
      if (drain[n]) begin
        free_carrier_next = free_carrier_next | n[3:2];
        free_first_next   = free_first_next | slot_first[n];
        free_last_next    = free_last_next | slot_last[n];
        free_length_next  = free_length_next | slot_length[n];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      free_busy <= 1'b0;
      free_turn <= 3'd0;
    end else if (free_load) begin
      free_busy <= |drain;
      if (|drain_grant)
        free_turn <= drain_grant[2:0];
    end
  end

  always @(posedge clk) begin
    if (free_load & (|drain)) begin
      free_carrier     <= free_carrier_next;
      free_first_chunk <= free_first_next;
      free_last_chunk  <= free_last_next;
      free_length      <= free_length_next;
    end
  end

  assign free_valid = free_busy & ~reset;

  // Slot state
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_state
      wire verdict_here = cand_valid & cand_slot_select[i];

      always @(posedge clk) begin
        if (reset)
          slot_state[i] <= SLOT_FREE;
        else if (arrive[i])
          slot_state[i] <= SLOT_WAIT;
        else if (issue[i])
          slot_state[i] <= SLOT_FLIGHT;
        else if (verdict_here & verdict_park)
          slot_state[i] <= SLOT_PARKED;
        else if (verdict_here & verdict_discard & ~slot_fwd[i])
          slot_state[i] <= SLOT_DROP;
        else if (verdict_here)
          slot_state[i] <= SLOT_FREE;
        else if (drain[i])
          slot_state[i] <= SLOT_FREE;
      end

      // A step or configuration change seen in flight is kept, so a descriptor
      // parked by a stale verdict is sent again at once.
      always @(posedge clk) begin
        if (reset | issue[i])
          slot_trig[i] <= 1'b0;
        else
          slot_trig[i] <= slot_trig[i] | step_hit[i] | touched[i] | (verdict_here & cand_stale);
      end

      always @(posedge clk) begin
        if (reset)
          slot_parked[i] <= 1'b0;
        else if (verdict_here)
          slot_parked[i] <= verdict_park;
      end
    end
  endgenerate

  // Stage A: selected descriptor
  // Chunks, length and the forwarded flag stay in the slot, which holds still
  // until the verdict, and are read there at the window stage.
  reg        a_valid;
  reg [3:0]  a_slot;
  reg [3:0]  a_bearer;
  reg [17:0] a_sn;
  reg        a_sn18;

  reg [3:0]  issue_slot;
  reg [3:0]  issue_bearer;
  reg [17:0] issue_sn;
  reg        issue_sn18;

  always @(*) begin : p_issue_fields
    integer n;
    issue_slot   = 4'd0;
    issue_bearer = 4'd0;
    issue_sn     = 18'd0;
    issue_sn18   = 1'b0;
    for (n = 0; n < 16; n = n + 1) begin
      if (issue[n]) begin
        issue_slot   = issue_slot | n[3:0];
        issue_bearer = issue_bearer | slot_bearer[n];
        issue_sn     = issue_sn | slot_sn[n];
        issue_sn18   = issue_sn18 | slot_sn18[n];
      end
    end
  end

  always @(posedge clk) begin
    if (reset)
      a_valid <= 1'b0;
    else
      a_valid <= |grant;
  end

  always @(posedge clk) begin
    a_slot   <= issue_slot;
    a_bearer <= issue_bearer;
    a_sn     <= issue_sn;
    a_sn18   <= issue_sn18;
  end

  // Stage B: RX_DELIV of the bearer
  // Steps and configuration changes after this read are counted per stage, so
  // the window stage can correct the offset without reading RX_DELIV again.
  reg        b_valid;
  reg [3:0]  b_slot;
  reg [3:0]  b_bearer;
  reg [17:0] b_sn;
  reg        b_sn18;
  reg [18:0] b_deliv;
  reg [1:0]  b_steps;
  reg        b_stale;

  assign deliv_read_bearer = a_bearer;

  wire a_step    = step_valid & (step_bearer == a_bearer);
  wire a_changed = bearer_change_valid & (bearer_change_bearer == a_bearer);

  always @(posedge clk) begin
    if (reset)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always @(posedge clk) begin
    b_slot   <= a_slot;
    b_bearer <= a_bearer;
    b_sn     <= a_sn;
    b_sn18   <= a_sn18;
    b_deliv  <= deliv_read_value;
    b_steps  <= {1'b0, a_step};
    b_stale  <= a_changed;
  end

  // Stage C: SN distance
  reg        c_valid;
  reg [3:0]  c_slot;
  reg [3:0]  c_bearer;
  reg [4:0]  c_index;
  reg [18:0] c_deliv;
  reg [18:0] c_distance;
  reg [1:0]  c_steps;
  reg        c_stale;

  wire [17:0] sn_difference = b_sn - b_deliv[17:0];
  wire [18:0] distance = b_sn18 ? {sn_difference[17], sn_difference}
                                : {{7{sn_difference[11]}}, sn_difference[11:0]};
  wire b_step    = step_valid & (step_bearer == b_bearer);
  wire b_changed = bearer_change_valid & (bearer_change_bearer == b_bearer);

  always @(posedge clk) begin
    if (reset)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;
  end

  always @(posedge clk) begin
    c_slot     <= b_slot;
    c_bearer   <= b_bearer;
    c_index    <= b_sn[4:0];
    c_deliv    <= b_deliv;
    c_distance <= distance;
    c_steps    <= b_steps + {1'b0, b_step};
    c_stale    <= b_stale | b_changed;
  end

  // Stage D: offset from RX_DELIV at the window stage
  wire        c_step    = step_valid & (step_bearer == c_bearer);
  wire        c_changed = bearer_change_valid & (bearer_change_bearer == c_bearer);
  wire [18:0] offset    = c_distance - {17'd0, c_steps} - {18'd0, c_step};
  wire [18:0] next_count = c_deliv + c_distance + 19'd1;

  always @(posedge clk) begin
    if (reset)
      cand_valid <= 1'b0;
    else
      cand_valid <= c_valid;
  end

  always @(posedge clk) begin
    cand_carrier       <= c_slot[3:2];
    cand_slot_select   <= 16'd1 << c_slot;
    cand_bearer        <= c_bearer;
    cand_bearer_select <= 16'd1 << c_bearer;
    cand_offset_select <= 32'd1 << offset[4:0];
    cand_below         <= offset[18];
    cand_zero          <= offset == 19'd0;
    cand_far           <= ~offset[18] & (|offset[17:5]);
    cand_stale         <= c_stale | c_changed;
    cand_index         <= c_index;
    cand_next_count    <= next_count;
  end

  // Payload of the slot at the window stage
  always @(*) begin : p_payload
    integer n;
    cand_forwarded   = 1'b0;
    cand_first_chunk = 8'd0;
    cand_last_chunk  = 8'd0;
    cand_length      = 14'd0;
    for (n = 0; n < 16; n = n + 1) begin
      if (cand_slot_select[n]) begin
        cand_forwarded   = cand_forwarded | slot_fwd[n];
        cand_first_chunk = cand_first_chunk | slot_first[n];
        cand_last_chunk  = cand_last_chunk | slot_last[n];
        cand_length      = cand_length | slot_length[n];
      end
    end
  end

endmodule
