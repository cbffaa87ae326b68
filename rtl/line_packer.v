// Packs line-bound PDCP PDUs into 128-bit lines and sends them on the d2 line
// port against credits. Every PDU starts on a line boundary and every line
// carries the PDU's descriptor. A TB that ends inside a PDU leaves it short of
// its L field, so the packer completes it with zero lines while it holds the
// pipeline, and the top still gets the number of lines that the length gives.
module line_packer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         clk_d2,
  input  wire         reset_d2,
  input  wire         advance,
  input  wire [1:0]   line_lanes,
  input  wire [15:0]  line_bytes_in,
  input  wire         line_start,
  input  wire         line_end,
  input  wire         line_trunc,
  input  wire [15:0]  line_length_in,
  input  wire [3:0]   line_bearer_in,
  input  wire         line_sn18_in,
  input  wire [17:0]  line_sn_in,
  input  wire         forward_valid,
  output reg          hold,
  output wire         line_valid,
  output reg          line_first,
  output reg          line_last,
  output reg  [127:0] line_data,
  output reg  [3:0]   line_bytes,
  output reg  [13:0]  line_length,
  output reg  [3:0]   line_bearer,
  output reg  [17:0]  line_sn,
  output reg          line_sn18,
  output reg          line_forwarded,
  input  wire         line_credit
);

  localparam WIDTH = 172;

  // PDU descriptor
  reg        first_pending;
  reg [11:0] lines_left;
  reg [3:0]  last_bytes;
  reg [13:0] length_held;
  reg [3:0]  bearer_held;
  reg        sn18_held;
  reg [17:0] sn_held;

  // The input word is frozen while the packer drains, so only use it on advance
  wire [1:0]  lanes      = advance ? line_lanes : 2'd0;
  wire        has_bytes  = lanes != 2'd0;
  wire        start      = advance & line_start;
  wire        finish     = has_bytes & line_end;

  wire [11:0] lines_new  = line_length_in[15:4] + {11'd0, line_length_in[3:0] != 4'd0};
  wire [3:0]  bytes_new  = line_length_in[3:0] - 4'd1;
  wire [13:0] length_new = (line_length_in[15:14] != 2'd0) ? 14'h3fff : line_length_in[13:0];

  wire        first_now  = start | first_pending;
  wire [11:0] lines_now  = start ? lines_new : lines_left;
  wire [3:0]  bytes_now  = start ? bytes_new : last_bytes;
  wire [13:0] length_now = start ? length_new : length_held;
  wire [3:0]  bearer_now = has_bytes ? line_bearer_in : bearer_held;
  wire        sn18_now   = has_bytes ? line_sn18_in : sn18_held;
  wire [17:0] sn_now     = has_bytes ? line_sn_in : sn_held;

  // Byte placement
  reg  [127:0] partial;
  reg  [3:0]   fill;
  reg          close_pending;
  reg          drain;
  wire         fifo_hold;

  wire [3:0] fill_base = start ? 4'd0 : fill;
  wire [4:0] fill_sum  = {1'b0, fill_base} + {4'd0, lanes[0]} + {4'd0, lanes[1]};
  wire [3:0] position1 = fill_base + {3'd0, lanes[0]};
  wire       full      = fill_sum[4];
  wire       overflow  = full & (fill_sum[3:0] != 4'd0);

  reg [127:0] placed;
  integer i;

  always @(*) begin
    placed = partial;
    for (i = 0; i < 16; i = i + 1) begin
      if (lanes[0] & (fill_base == i[3:0]))
        placed[8*i +: 8] = line_bytes_in[7:0];
      if (lanes[1] & ~overflow & (position1 == i[3:0]))
        placed[8*i +: 8] = line_bytes_in[15:8];
    end
  end

  // Push selection
  wire pad_step   = drain & ~fifo_hold;
  wire go         = advance | pad_step;
  wire push_tail  = go & close_pending;
  wire push_zero  = pad_step & ~close_pending;
  wire push_fwd   = advance & ~close_pending & forward_valid;
  wire push_line  = ~close_pending & ~forward_valid & has_bytes & (full | line_end);
  wire push_pdu   = push_tail | push_zero | push_line;
  wire final_line = lines_now == 12'd1;
  wire [11:0] lines_after = lines_now - {11'd0, push_pdu};

  // Zero lines follow a PDU cut short by the end of its TB
  wire drain_next = ((finish & line_trunc) | (drain & push_pdu)) ? (lines_after != 12'd0) : drain;

  // Output register and FIFO write
  reg             out_valid;
  reg [WIDTH-1:0] out_entry;

  always @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else if (go)
      out_valid <= push_pdu | push_fwd;
  end

  always @(posedge clk) begin
    if (go) begin
      if (push_fwd)
        out_entry <= {1'b1, line_sn18_in, line_sn_in, line_bearer_in, 14'd0, 4'd0, 1'b1, 1'b1, 128'd0};
      else
        out_entry <= {1'b0, sn18_now, sn_now, bearer_now, length_now,
                      final_line ? bytes_now : 4'd15, final_line, first_now,
                      push_zero ? 128'd0 : (push_tail ? partial : placed)};
    end
  end

  // Packer state
  always @(posedge clk) begin
    if (reset) begin
      partial       <= 128'd0;
      fill          <= 4'd0;
      close_pending <= 1'b0;
      drain         <= 1'b0;
      first_pending <= 1'b0;
      lines_left    <= 12'd0;
    end else if (go) begin
      if (push_tail) begin
        partial       <= 128'd0;
        fill          <= 4'd0;
        close_pending <= 1'b0;
      end else if (push_line) begin
        partial       <= overflow ? {120'd0, line_bytes_in[15:8]} : 128'd0;
        fill          <= (line_end & ~overflow) ? 4'd0 : fill_sum[3:0];
        close_pending <= overflow & line_end;
      end else if (has_bytes) begin
        partial <= placed;
        fill    <= fill_sum[3:0];
      end

      if (start | push_pdu) begin
        first_pending <= start & ~push_pdu;
        lines_left    <= lines_after;
      end

      drain <= drain_next;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      last_bytes  <= bytes_new;
      length_held <= length_new;
    end
    if (has_bytes) begin
      bearer_held <= line_bearer_in;
      sn18_held   <= line_sn18_in;
      sn_held     <= line_sn_in;
    end
  end

  // Line credits
  reg       credit_q;
  reg [4:0] credits;
  wire      pop;

  always @(posedge clk_d2) begin
    if (reset_d2) begin
      credit_q <= 1'b0;
      credits  <= 5'd0;
    end else begin
      credit_q <= line_credit;
      credits  <= credits + {4'd0, credit_q} - {4'd0, pop};
    end
  end

  // FIFO to d2
  wire             fifo_hold_next;
  wire             popped;
  wire [WIDTH-1:0] head;

  core_to_d2_fifo #(
    .WIDTH (WIDTH)
  ) u_fifo (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .clk_d2       (clk_d2),
    .reset_d2     (reset_d2),
    .write        (go & out_valid),
    .write_data   (out_entry),
    .staged       (out_valid),
    .hold_next    (fifo_hold_next),
    .hold         (fifo_hold),
    .read_enable  (credits != 5'd0),
    .pop          (pop),
    .head         (head),
    .popped       (popped)
  );

  always @(posedge clk) begin
    if (reset)
      hold <= 1'b0;
    else
      hold <= fifo_hold_next | (go ? drain_next : drain);
  end

  // Line port
  always @(posedge clk_d2) begin
    if (pop) begin
      line_data      <= head[127:0];
      line_first     <= head[128];
      line_last      <= head[129];
      line_bytes     <= head[133:130];
      line_length    <= head[147:134];
      line_bearer    <= head[151:148];
      line_sn        <= head[169:152];
      line_sn18      <= head[170];
      line_forwarded <= head[171];
    end
  end

  assign line_valid = popped & ~reset_d2;

endmodule
