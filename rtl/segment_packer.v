// Packs segment-bound RLC PDUs into 32-bit beats for the d2 segment port.
// An SDU's first bytes arrive before pdcp_sn knows its route, so they are
// collected here and dropped if the SDU turns out to go to the line port.
module segment_packer (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        clk_d2,
  input  wire        reset_d2,
  input  wire        advance,
  input  wire [1:0]  seg_lanes,
  input  wire [15:0] seg_bytes_in,
  input  wire        seg_sop,
  input  wire        seg_eop,
  input  wire        seg_drop,
  input  wire [5:0]  seg_lcid_in,
  output wire        hold,
  output wire        seg_valid,
  output reg         seg_first,
  output reg         seg_last,
  output reg  [31:0] seg_data,
  output reg  [1:0]  seg_bytes,
  output reg  [5:0]  seg_lcid
);

  localparam WIDTH = 42;

  reg [31:0] partial;
  reg [1:0]  fill;
  reg        first_pending;
  reg [5:0]  lcid_held;
  reg        close_pending;

  wire [1:0] lanes     = seg_drop ? 2'd0 : seg_lanes;
  wire       has_bytes = lanes != 2'd0;
  wire       finish    = has_bytes & seg_eop;
  wire [1:0] fill_base = seg_sop ? 2'd0 : fill;
  wire       first_now = seg_sop | first_pending;
  wire [5:0] lcid_now  = seg_sop ? seg_lcid_in : lcid_held;
  wire [2:0] fill_sum  = {1'b0, fill_base} + {2'd0, lanes[0]} + {2'd0, lanes[1]};
  wire [1:0] position1 = fill_base + {1'b0, lanes[0]};
  wire       full      = fill_sum[2];
  wire       overflow  = full & (fill_sum[1:0] != 2'd0);

  reg [31:0] placed;
  integer i;

  always @(*) begin
    placed = seg_sop ? 32'd0 : partial;
    for (i = 0; i < 4; i = i + 1) begin
      if (lanes[0] & (fill_base == i[1:0]))
        placed[8*i +: 8] = seg_bytes_in[7:0];
      if (lanes[1] & ~overflow & (position1 == i[1:0]))
        placed[8*i +: 8] = seg_bytes_in[15:8];
    end
  end

  wire       push_tail = close_pending;
  wire       push_beat = ~close_pending & has_bytes & (full | seg_eop);
  wire [1:0] beat_size = (full ? 2'd3 : fill_sum[1:0] - 2'd1);

  // Output register
  reg             out_valid;
  reg [WIDTH-1:0] out_entry;

  always @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= push_tail | push_beat;
  end

  always @(posedge clk) begin
    if (advance) begin
      if (push_tail)
        out_entry <= {lcid_held, 2'd0, 1'b1, 1'b0, partial};
      else
        out_entry <= {lcid_now, beat_size, finish & ~overflow, first_now, placed};
    end
  end

  // Packer state
  always @(posedge clk) begin
    if (reset) begin
      partial       <= 32'd0;
      fill          <= 2'd0;
      first_pending <= 1'b0;
      close_pending <= 1'b0;
    end else if (advance) begin
      if (push_tail) begin
        partial       <= 32'd0;
        fill          <= 2'd0;
        close_pending <= 1'b0;
      end else if (seg_drop) begin
        partial       <= 32'd0;
        fill          <= 2'd0;
        first_pending <= 1'b0;
      end else if (push_beat) begin
        partial       <= overflow ? {24'd0, seg_bytes_in[15:8]} : 32'd0;
        fill          <= (seg_eop & ~overflow) ? 2'd0 : fill_sum[1:0];
        first_pending <= 1'b0;
        close_pending <= overflow & seg_eop;
      end else if (has_bytes) begin
        partial       <= placed;
        fill          <= fill_sum[1:0];
        first_pending <= first_now;
      end
    end
  end

  always @(posedge clk) begin
    if (advance & seg_sop)
      lcid_held <= seg_lcid_in;
  end

  // FIFO to d2
  wire             pop;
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
    .write        (advance & out_valid),
    .write_data   (out_entry),
    .staged       (out_valid),
    .hold_next    (),
    .hold         (hold),
    .read_enable  (1'b1),
    .pop          (pop),
    .head         (head),
    .popped       (popped)
  );

  // Segment port
  always @(posedge clk_d2) begin
    if (pop) begin
      seg_data  <= head[31:0];
      seg_bytes <= head[35:34];
      seg_lcid  <= head[41:36];
    end
  end

  // Framing flags are control outputs, so they are known from reset on
  always @(posedge clk_d2) begin
    if (reset_d2) begin
      seg_first <= 1'b0;
      seg_last  <= 1'b0;
    end else if (pop) begin
      seg_first <= head[32];
      seg_last  <= head[33];
    end
  end

  assign seg_valid = popped & ~reset_d2;

endmodule
