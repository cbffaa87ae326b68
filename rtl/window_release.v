// In-order release and t-Reordering of the 16 bearers.
// Each core cycle one bearer is granted a step: its window bit at RX_DELIV is
// tested, cleared and RX_DELIV advances. A set bit reads the descriptor, which
// goes to the egress queue unless it is forwarded. While t-Reordering has
// expired the bearer also steps over missing COUNTs up to RX_REORD, and a
// disabled bearer steps until its window is empty, delivering what it holds.
module window_release (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         d2_edge_next,

  input  wire [15:0]  bearer_enable,
  input  wire [15:0]  t_reordering,

  input  wire [15:0]  head_bits,
  input  wire [15:0]  next_bits,
  input  wire [15:0]  busy_bits,
  input  wire [15:0]  upper_busy_bits,
  input  wire         recheck_pending,

  input  wire         received_valid,
  input  wire [3:0]   received_bearer,
  input  wire [18:0]  received_next_count,

  output reg  [3:0]   step_bearer,
  output reg  [15:0]  step_select,
  output wire [4:0]   step_pointer,
  input  wire         step_cancel,
  output wire         step_taken,
  output wire         read_enable,
  input  wire [32:0]  read_descriptor,

  output wire         rel_valid,
  input  wire         rel_ready,
  output wire [3:0]   rel_bearer,
  output wire [31:0]  rel_count,
  output wire [1:0]   rel_carrier,
  output wire [7:0]   rel_first_chunk,
  output wire [7:0]   rel_last_chunk,
  output wire [13:0]  rel_length,

  input  wire [3:0]   deliv_read_bearer,
  output reg  [18:0]  deliv_read_value,
  input  wire [3:0]   apb_read_bearer,
  output reg  [31:0]  apb_read_value,
  output wire         issue_hold,
  input  wire         rx_write_valid,
  input  wire [3:0]   rx_write_bearer,
  input  wire [31:0]  rx_write_value,
  output wire         rx_write_done,
  output wire         skip_pulse
);

  localparam QUEUE_DEPTH = 4;

  reg [31:0] rx_deliv   [0:15];
  reg [18:0] rx_next    [0:15];
  reg [18:0] rx_reord   [0:15];
  reg [15:0] expiry     [0:15];
  reg [15:0] running;
  reg [15:0] skipping;
  reg [15:0] start_pending;

  wire [15:0] at_reord;
  wire [15:0] stopping;
  wire [15:0] expired;

  // Reorder timer base
  reg [7:0]  prescale;
  reg [15:0] now;

  always @(posedge clk) begin
    if (reset) begin
      prescale <= 8'd0;
      now      <= 16'd0;
    end else begin
      prescale <= prescale + 8'd1;
      if (&prescale)
        now <= now + 16'd1;
    end
  end

  wire [15:0] deadline   = now + t_reordering;
  wire        expire_now = t_reordering == 16'd0;

  // Expiry scan
  // The time base moves once in 256 cycles, so one comparator visiting a
  // bearer per cycle sees every deadline 16 times before it can pass.
  wire [3:0]  scan_bearer = prescale[3:0];
  wire [15:0] scan_expiry = expiry[scan_bearer];
  wire        scan_hit    = scan_expiry == now;

  // Egress queue occupancy
  reg  [2:0] queue_count;
  reg        read_valid;
  reg        step_valid;
  reg        update_valid;
  wire       write_ready;

  wire space = ({1'b0, queue_count} + {3'd0, step_valid} + {3'd0, read_valid}) < QUEUE_DEPTH;

  // Step requests
  // A skipping bearer steps at most every other cycle, so at_reord already
  // shows its last step. Skips also pause while any parked descriptor is
  // being rechecked, so the walk never passes a parked COUNT.
  wire [15:0] deliver_request = (step_select & next_bits) | (~step_select & head_bits);
  wire [15:0] flush_request   = ~bearer_enable & ((step_select & upper_busy_bits) | (~step_select & busy_bits));
  wire [15:0] skip_request    = bearer_enable & skipping & ~at_reord & ~step_select & {16{~recheck_pending}};
  wire [15:0] request         = (deliver_request | flush_request | skip_request) & {16{space & ~write_ready}};

  // Round-robin grant
  reg  [14:0] last_grant;
  reg  [15:0] grant;
  reg  [3:0]  grant_bearer;

  always @(*) begin : p_grant
    reg [31:0] doubled;
    reg [31:0] masked;
    reg [15:0] above;
    integer    n;
    above = 16'd0;
    for (n = 1; n < 16; n = n + 1)
      above[n] = above[n-1] | last_grant[n-1];
    doubled = {request, request & above};
    masked  = doubled & ~(doubled - 32'd1);
    grant   = masked[31:16] | masked[15:0];
    grant_bearer = 4'd0;
    for (n = 0; n < 16; n = n + 1) begin
      if (grant[n])
        grant_bearer = grant_bearer | n[3:0];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      last_grant  <= 15'd0;
      step_valid  <= 1'b0;
      step_select <= 16'd0;
    end else begin
      if (|request)
        last_grant <= grant[14:0];
      step_valid  <= |request;
      step_select <= grant;
    end
  end

  always @(posedge clk) begin
    step_bearer <= grant_bearer;
  end

  // Step
  reg [31:0] step_count;

  always @(*) begin : p_step_count
    integer n;
    step_count = 32'd0;
    for (n = 0; n < 16; n = n + 1) begin
      if (step_select[n])
        step_count = step_count | rx_deliv[n];
    end
  end

  wire [31:0] step_after = step_count + 32'd1;
  wire        step_head  = |(head_bits & step_select);
  wire        step_skip  = |(skipping & bearer_enable & step_select);

  assign step_taken   = step_valid & ~step_cancel;
  assign step_pointer = step_count[4:0];
  assign read_enable  = step_valid & step_head;

  // RX_DELIV write from the bus
  // It is taken at once on an enabled bearer and ignored there. On a disabled
  // bearer it waits until the bearer's window has been emptied. The write
  // shares the load buses with the steps and the RX_NEXT updates, so it also
  // holds the step grant and the descriptor issue until neither is in
  // flight, which takes a few cycles.
  wire write_enabled = |(bearer_enable & (16'd1 << rx_write_bearer));
  wire write_idle    = ~|((busy_bits | step_select) & (16'd1 << rx_write_bearer));
  assign write_ready = rx_write_valid & ~write_enabled & write_idle;
  wire write_apply   = write_ready & ~step_valid & ~update_valid;

  assign rx_write_done = rx_write_valid & (write_enabled | write_apply);
  assign issue_hold    = write_ready;

  // RX_NEXT updates
  // The new RX_NEXT is written in the cycle in which the earliest step that
  // can deliver the inserted COUNT is made, so RX_DELIV never passes RX_NEXT.
  reg [3:0]  update_bearer;
  reg [18:0] update_count;
  reg [18:0] update_old;
  reg        written_valid;
  reg [3:0]  written_bearer;
  reg [18:0] written_count;

  always @(posedge clk) begin
    if (reset)
      update_valid <= 1'b0;
    else
      update_valid <= received_valid;
  end

  always @(posedge clk) begin
    update_bearer <= received_bearer;
    update_count  <= received_next_count;
    update_old    <= rx_next[received_bearer];
  end

  wire [18:0] current_next = (written_valid & (written_bearer == update_bearer)) ? written_count : update_old;
  wire [18:0] advance      = update_count - current_next;
  wire        raise        = update_valid & ~advance[18] & (|advance);

  always @(posedge clk) begin
    if (reset)
      written_valid <= 1'b0;
    else
      written_valid <= raise;
  end

  always @(posedge clk) begin
    written_bearer <= update_bearer;
    written_count  <= update_count;
  end

  // Bearer state
  // Each register group has its own clock gate and loads from one shared
  // bus, so its flops need no multiplexer. Reset and the RX_DELIV write
  // drive the buses too, which is why the write waits for a cycle with no
  // step and no RX_NEXT update.
  wire        set_all   = reset | write_apply;
  wire [31:0] set_value = reset ? 32'd0 : rx_write_value;
  wire [31:0] deliv_bus = set_all ? set_value : step_after;
  wire [18:0] next_bus  = set_all ? set_value[18:0] : update_count;

  // Timer start
  // A start is flagged in start_pending at its event, an RX_NEXT raise with
  // the timer stopped or a stop at RX_REORD, and RX_REORD is loaded later by
  // the scan. This is exact only while RX_NEXT stays put, so a raise of a
  // flagged or stopping bearer starts the timer at once from the RX_NEXT
  // before the raise, and the scan waits a round for the bus. A raise by one
  // is left flagged, because the COUNT at the old RX_NEXT has just arrived
  // and the new value gives the same skips. This also covers the step that
  // may deliver that COUNT in the same cycle.
  wire        take_pending = update_valid & |((start_pending | stopping) & (16'd1 << update_bearer));
  wire        take_raise   = raise & (advance != 19'd1);
  wire [18:0] scan_next    = rx_next[scan_bearer];
  wire [18:0] scan_deliv   = rx_deliv[scan_bearer][18:0];
  wire        scan_serve   = ~take_pending & ~write_apply;
  wire        scan_start   = scan_serve & (scan_deliv != scan_next);
  wire [18:0] reord_bus    = set_all ? set_value[18:0] : take_pending ? current_next : scan_next;

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_bearer
      wire write_here = write_apply & (rx_write_bearer == b);
      wire step_here  = step_select[b] & ~step_cancel;
      wire raise_here = raise & (update_bearer == b);
      wire deliv_clock;
      wire next_clock;
      wire reord_clock;
      wire expiry_clock;

      wire scan_here  = scan_bearer == b;
      wire serve_here = scan_serve & scan_here & start_pending[b];
      wire take_here  = take_raise & (update_bearer == b) & (start_pending[b] | stopping[b]);

      assign at_reord[b] = rx_deliv[b][18:0] == rx_reord[b];
      assign stopping[b] = (running[b] | skipping[b]) & at_reord[b];
      assign expired[b]  = scan_hit & scan_here;

      clock_gate u_gate_deliv (
        .clk         (clk),
        .reset       (reset),
        .enable      (write_here | step_here),
        .test_enable (scan_en),
        .gclk        (deliv_clock)
      );

      always @(posedge deliv_clock) begin
        rx_deliv[b] <= deliv_bus;
      end

      clock_gate u_gate_next (
        .clk         (clk),
        .reset       (reset),
        .enable      (write_here | raise_here),
        .test_enable (scan_en),
        .gclk        (next_clock)
      );

      always @(posedge next_clock) begin
        rx_next[b] <= next_bus;
      end

      // t-Reordering
      wire timer_start = bearer_enable[b] & (take_here | (serve_here & scan_start));

      always @(posedge clk) begin
        if (reset | ~bearer_enable[b] | write_here) begin
          running[b]  <= 1'b0;
          skipping[b] <= 1'b0;
        end else if (timer_start) begin
          running[b]  <= ~expire_now;
          skipping[b] <= expire_now;
        end else if (running[b]) begin
          if (at_reord[b]) begin
            running[b] <= 1'b0;
          end else if (expired[b]) begin
            running[b]  <= 1'b0;
            skipping[b] <= 1'b1;
          end
        end else if (skipping[b]) begin
          if (at_reord[b])
            skipping[b] <= 1'b0;
        end
      end

      // A disabled or rewritten bearer is flagged, so the scan restarts its
      // timer on enable if RX_DELIV is still below RX_NEXT.
      always @(posedge clk) begin
        if (reset)
          start_pending[b] <= 1'b0;
        else if (~bearer_enable[b] | write_here)
          start_pending[b] <= 1'b1;
        else if (take_here | serve_here)
          start_pending[b] <= 1'b0;
        else if (stopping[b] | (raise_here & ~running[b] & ~skipping[b]))
          start_pending[b] <= 1'b1;
      end

      clock_gate u_gate_reord (
        .clk         (clk),
        .reset       (reset),
        .enable      (write_here | timer_start),
        .test_enable (scan_en),
        .gclk        (reord_clock)
      );

      always @(posedge reord_clock) begin
        rx_reord[b] <= reord_bus;
      end

      clock_gate u_gate_expiry (
        .clk         (clk),
        .reset       (reset),
        .enable      (timer_start),
        .test_enable (scan_en),
        .gclk        (expiry_clock)
      );

      always @(posedge expiry_clock) begin
        expiry[b] <= deadline;
      end
    end
  endgenerate

  // RX_DELIV read ports
  always @(*) begin : p_read_ports
    integer n;
    deliv_read_value = 19'd0;
    apb_read_value   = 32'd0;
    for (n = 0; n < 16; n = n + 1) begin
      if (deliv_read_bearer == n)
        deliv_read_value = deliv_read_value | rx_deliv[n][18:0];
      if (apb_read_bearer == n)
        apb_read_value = apb_read_value | rx_deliv[n];
    end
  end

  // Register file read
  reg        read_head;
  reg        read_skip;
  reg [3:0]  read_bearer_q;
  reg [31:0] read_count;

  always @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= step_taken;
  end

  always @(posedge clk) begin
    read_head     <= step_head;
    read_skip     <= step_skip;
    read_bearer_q <= step_bearer;
    read_count    <= step_count;
  end

  wire read_forwarded = read_descriptor[32];
  wire push = read_valid & read_head & ~read_forwarded;

  assign skip_pulse = read_valid & ~read_head & read_skip;

  // Egress queue
  reg [67:0] queue [0:QUEUE_DEPTH-1];
  reg [1:0]  queue_read;
  reg [1:0]  queue_write;

  wire pop = d2_edge_next & rel_valid & rel_ready;

  always @(posedge clk) begin
    if (reset) begin
      queue_count <= 3'd0;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
    end else begin
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
      if (push)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
    end
  end

  genvar e;
  generate
    for (e = 0; e < QUEUE_DEPTH; e = e + 1) begin : g_queue
      wire entry_clock;

      clock_gate u_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (push & (queue_write == e)),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always @(posedge entry_clock) begin
        queue[e] <= {read_bearer_q, read_count, read_descriptor[31:0]};
      end
    end
  endgenerate

  wire [67:0] queue_head = queue[queue_read];

  assign rel_valid       = (queue_count != 3'd0) & ~reset;
  assign rel_bearer      = queue_head[67:64];
  assign rel_count       = queue_head[63:32];
  assign rel_carrier     = queue_head[31:30];
  assign rel_first_chunk = queue_head[29:22];
  assign rel_last_chunk  = queue_head[21:14];
  assign rel_length      = queue_head[13:0];

endmodule
