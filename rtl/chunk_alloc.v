// Chunk allocator of the payload buffer, 256 chunks of four lines.
// A PDU reserves all its chunks when its first line reaches the head of its
// write FIFO, from a quota of 38 chunks per carrier and a shared pool of 104,
// and the oldest waiting reservation gets shared chunks first. Chunks are then
// popped one per cycle into each source's open and next slots and chained per
// PDU in the link table. Freeing a PDU splices its chain onto the tail of the
// free list with one link write.
module chunk_alloc (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // Reservations
  input  wire [3:0]  resv_valid,
  input  wire [55:0] resv_length,
  output wire [3:0]  resv_grant,
  output wire [3:0]  resv_drop,

  // Open chunk per source
  output wire [3:0]  open_valid,
  output wire [31:0] open_chunk,
  input  wire [3:0]  chunk_done,

  // Link read for egress
  input  wire        link_read_valid,
  input  wire [7:0]  link_read_chunk,
  output wire [7:0]  link_read_next,

  // Free after egress, never refused
  input  wire        egress_free_valid,
  input  wire [1:0]  egress_free_carrier,
  input  wire [7:0]  egress_free_first_chunk,
  input  wire [7:0]  egress_free_last_chunk,
  input  wire [13:0] egress_free_length,

  // Free after a discard
  input  wire        free_valid,
  output wire        free_ready,
  input  wire [1:0]  free_carrier,
  input  wire [7:0]  free_first_chunk,
  input  wire [7:0]  free_last_chunk,
  input  wire [13:0] free_length,

  // Status
  output reg  [8:0]  free_chunks,
  output reg         oversize_pulse
);

  localparam QUOTA  = 38;
  localparam SHARED = 104;
  localparam LIMIT  = QUOTA + SHARED;

  // Link table
  // One write port: a chain write only goes in a cycle without a free, and
  // the free list's tail is never a chunk that a PDU holds. Every entry has
  // its own clock gate, which is smaller than a hold mux on each of its bits.
  wire [7:0] link [0:255];

  // Free list
  // After reset the chunks are handed out from a counter, so the link table
  // needs no reset. Freed chunks go on a list threaded through the table.
  reg [8:0] fresh;
  reg [7:0] head;
  reg [7:0] tail;
  reg [8:0] list_count;

  // Chunks coming back
  assign free_ready = !egress_free_valid && !reset;

  wire        returning      = egress_free_valid || (free_valid && free_ready);
  wire [1:0]  return_carrier = egress_free_valid ? egress_free_carrier : free_carrier;
  wire [7:0]  return_first   = egress_free_valid ? egress_free_first_chunk : free_first_chunk;
  wire [7:0]  return_last    = egress_free_valid ? egress_free_last_chunk : free_last_chunk;
  wire [13:0] return_length  = egress_free_valid ? egress_free_length : free_length;
  wire [8:0]  return_chunks  = {1'b0, return_length[13:6]} + {8'd0, return_length[5:0] != 6'd0};

  // Pop source
  // A pop from the list reads link[head], so it waits while egress uses the
  // link read port.
  wire from_fresh = !fresh[8];
  wire from_list  = fresh[8] && list_count != 9'd0 && !link_read_valid;
  wire can_pop    = from_fresh || from_list;

  wire [7:0] link_address = link_read_valid ? link_read_chunk : head;
  wire [7:0] link_data    = link[link_address];

  assign link_read_next = link_data;

  wire [7:0] popped = from_fresh ? fresh[7:0] : head;

  // Pending reservations
  reg  [3:0]  pending;
  reg  [3:0]  oversize;
  reg  [31:0] need;
  reg  [5:0]  earlier;
  wire [15:0] older_than;
  wire [3:0]  capture = resv_valid & ~pending;

  // Quota state
  reg  [23:0] own;
  reg  [27:0] shared_held;
  reg  [6:0]  shared_total;
  wire [6:0]  shared_room = SHARED - shared_total;

  // Pop arbitration
  reg  [1:0]  pop_pointer;
  reg  [3:0]  next_valid;
  reg  [31:0] next_chunk;
  reg  [3:0]  open_valid_q;
  reg  [31:0] open_chunk_q;
  reg  [31:0] left;
  reg  [31:0] chain_last;

  wire [3:0]  grantable;
  wire [3:0]  chain_request;
  wire [3:0]  waiting_shared;
  wire [3:0]  needs_shared;
  wire [31:0] shared_take;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_request
      wire [7:0] request_need = need[8*k+7:8*k];
      wire [5:0] own_room     = QUOTA - own[6*k+5:6*k];
      wire       freed_now    = returning && return_carrier == k;
      wire       oldest;

      assign needs_shared[k]          = request_need > {2'd0, own_room};
      assign shared_take[8*k+7:8*k]   = needs_shared[k] ? request_need - {2'd0, own_room} : 8'd0;
      assign waiting_shared[k]        = pending[k] && !oversize[k] && needs_shared[k];

      // Oldest of the reservations that need shared chunks
      assign oldest = (waiting_shared & older_than[4*k+3:4*k]) == 4'd0;

      // A grant never meets a free of the same carrier, so the two quota
      // updates stay independent.
      assign grantable[k] = pending[k] && !oversize[k] && !freed_now &&
                            (!needs_shared[k] || (oldest && shared_take[8*k+7:8*k] <= {1'b0, shared_room}));

      assign chain_request[k] = left[8*k+7:8*k] != 8'd0 && !next_valid[k] && !returning;
    end
  endgenerate

  // First requester at or after the round-robin pointer
  function [1:0] first_from;
    input [3:0] request;
    input [1:0] pointer;
    reg   [2:0] rotated;
    begin
      case (pointer)
        2'd0:    rotated = request[2:0];
        2'd1:    rotated = request[3:1];
        2'd2:    rotated = {request[0], request[3:2]};
        default: rotated = {request[1:0], request[3]};
      endcase
      if (rotated[0])
        first_from = pointer;
      else if (rotated[1])
        first_from = pointer + 2'd1;
      else if (rotated[2])
        first_from = pointer + 2'd2;
      else
        first_from = pointer + 2'd3;
    end
  endfunction

  // Pop arbitration
  // Chain pops go first, so the link write never waits on the reservation
  // arithmetic. A source asks for a chain pop at most once per four lines, so
  // grants still get at least one cycle in four.
  wire [3:0] chain_ready  = chain_request & {4{can_pop}};
  wire [3:0] grant_ready  = grantable & {4{can_pop}};
  wire       chain_fire   = chain_ready != 4'd0;
  wire [1:0] chain_winner = first_from(chain_ready, pop_pointer);
  wire [1:0] grant_winner = first_from(grant_ready, pop_pointer);
  wire [1:0] winner       = chain_fire ? chain_winner : grant_winner;
  wire       pop_fire     = chain_fire || grant_ready != 4'd0;
  wire [3:0] pop_to       = pop_fire ? (4'd1 << winner) : 4'd0;
  wire       list_pop     = pop_fire && !from_fresh;

  assign resv_grant = chain_fire ? 4'd0 : pop_to;

  // Oversize drop, one per cycle so that every drop is counted
  wire [3:0] drop_candidate = pending & oversize;
  assign resv_drop = drop_candidate & ~(drop_candidate - 4'd1);

  always @(posedge clk) begin
    if (reset)
      pop_pointer <= 2'd0;
    else if (pop_fire)
      pop_pointer <= winner + 2'd1;
  end

  // Link writes
  wire [8:0] count_after_pop = list_count - {8'd0, list_pop};
  wire       splice          = returning && count_after_pop != 9'd0;
  wire       link_write      = splice || chain_fire;
  wire [7:0] link_write_address = splice ? tail : chain_last[8*chain_winner +: 8];
  wire [7:0] link_write_data    = splice ? return_first : popped;

  genvar entry;
  generate
    for (entry = 0; entry < 256; entry = entry + 1) begin : g_link
      localparam [7:0] CHUNK = entry;
      wire      entry_clock;
      reg [7:0] next;

      clock_gate u_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (link_write && link_write_address == CHUNK),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always @(posedge entry_clock)
        next <= link_write_data;

      assign link[entry] = next;
    end
  endgenerate

  // Free list pointers
  always @(posedge clk) begin
    if (reset) begin
      fresh      <= 9'd0;
      list_count <= 9'd0;
    end else begin
      if (pop_fire && from_fresh)
        fresh <= fresh + 9'd1;
      list_count <= count_after_pop + (returning ? return_chunks : 9'd0);
    end
  end

  always @(posedge clk) begin
    if (returning && count_after_pop == 9'd0)
      head <= return_first;
    else if (list_pop)
      head <= link_data;
    if (returning)
      tail <= return_last;
  end

  // Per-source chunk slots and reservations
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_source
      wire [6:0] take_shared  = shared_take[8*k+6:8*k];
      wire [7:0] request_need = need[8*k+7:8*k];
      wire [6:0] held         = shared_held[7*k+6:7*k];
      wire       freed_now    = returning && return_carrier == k;
      wire [6:0] give_shared  = return_chunks > {2'd0, held} ? held : return_chunks[6:0];
      wire [5:0] give_own     = return_chunks[5:0] - give_shared[5:0];
      wire [8:0] length_chunks = {1'b0, resv_length[14*k+13:14*k+6]} + {8'd0, resv_length[14*k+5:14*k] != 6'd0};

      // Slots after this cycle's hand-over to the crossbar
      wire       kept_valid = chunk_done[k] ? next_valid[k] : open_valid_q[k];
      wire [7:0] kept_chunk = chunk_done[k] ? next_chunk[8*k+7:8*k] : open_chunk_q[8*k+7:8*k];

      always @(posedge clk) begin
        if (reset) begin
          open_valid_q[k] <= 1'b0;
          next_valid[k]   <= 1'b0;
          left[8*k+7:8*k] <= 8'd0;
        end else begin
          open_valid_q[k] <= kept_valid || pop_to[k];
          next_valid[k]   <= (kept_valid && pop_to[k]) || (!chunk_done[k] && next_valid[k]);
          if (resv_grant[k])
            left[8*k+7:8*k] <= request_need - 8'd1;
          else if (pop_to[k])
            left[8*k+7:8*k] <= left[8*k+7:8*k] - 8'd1;
        end
      end

      always @(posedge clk) begin
        if (pop_to[k] && !kept_valid)
          open_chunk_q[8*k+7:8*k] <= popped;
        else
          open_chunk_q[8*k+7:8*k] <= kept_chunk;
        if (pop_to[k] && kept_valid)
          next_chunk[8*k+7:8*k] <= popped;
        if (pop_to[k])
          chain_last[8*k+7:8*k] <= popped;
      end

      // Capture of a new reservation
      always @(posedge clk) begin
        if (reset) begin
          pending[k]  <= 1'b0;
          oversize[k] <= 1'b0;
        end else if (capture[k]) begin
          pending[k]  <= 1'b1;
          oversize[k] <= length_chunks > LIMIT;
        end else if (resv_grant[k] || resv_drop[k]) begin
          pending[k]  <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (capture[k])
          need[8*k+7:8*k] <= length_chunks[7:0];
      end

      // Quota, own chunks first on a grant and shared chunks first on a free
      always @(posedge clk) begin
        if (reset) begin
          own[6*k+5:6*k]         <= 6'd0;
          shared_held[7*k+6:7*k] <= 7'd0;
        end else if (resv_grant[k]) begin
          own[6*k+5:6*k]         <= own[6*k+5:6*k] + request_need[5:0] - take_shared[5:0];
          shared_held[7*k+6:7*k] <= held + take_shared;
        end else if (freed_now) begin
          own[6*k+5:6*k]         <= own[6*k+5:6*k] - give_own;
          shared_held[7*k+6:7*k] <= held - give_shared;
        end
      end
    end
  endgenerate

  // Shared pool total
  wire [6:0] granted_shared = shared_take[8*grant_winner +: 7] & {7{resv_grant != 4'd0}};
  wire [6:0] return_held    = shared_held[7*return_carrier +: 7];
  wire [6:0] returned_shared = !returning ? 7'd0 :
                               return_chunks > {2'd0, return_held} ? return_held : return_chunks[6:0];

  always @(posedge clk) begin
    if (reset)
      shared_total <= 7'd0;
    else
      shared_total <= shared_total + granted_shared - returned_shared;
  end

  // Age order of reservations
  // One flop per pair of sources (j, k) with j < k, set while j's pending
  // reservation was captured first. Two captures in one cycle go by number.
  genvar j;
  generate
    for (j = 0; j < 3; j = j + 1) begin : g_age_row
      for (k = j + 1; k < 4; k = k + 1) begin : g_age_column
        localparam PAIR = (j == 0) ? k - 1 : (j == 1) ? k + 1 : 5;

        always @(posedge clk) begin
          if (reset)
            earlier[PAIR] <= 1'b0;
          else if (capture[k])
            earlier[PAIR] <= 1'b1;
          else if (capture[j])
            earlier[PAIR] <= 1'b0;
        end

        assign older_than[4*j+k] = !earlier[PAIR];
        assign older_than[4*k+j] = earlier[PAIR];
      end
    end
  endgenerate

  assign older_than[0]  = 1'b0;
  assign older_than[5]  = 1'b0;
  assign older_than[10] = 1'b0;
  assign older_than[15] = 1'b0;

  // Status
  wire [8:0] reserved = {3'd0, own[5:0]} + {3'd0, own[11:6]} + {3'd0, own[17:12]} + {3'd0, own[23:18]} + {2'd0, shared_total};

  always @(posedge clk) begin
    if (reset) begin
      free_chunks    <= 9'd256;
      oversize_pulse <= 1'b0;
    end else begin
      free_chunks    <= 9'd256 - reserved;
      oversize_pulse <= resv_drop != 4'd0;
    end
  end

  assign open_valid = open_valid_q;
  assign open_chunk = open_chunk_q;

endmodule
