// Gearbox from 64-bit ingress beats to one 16-bit word per core cycle.
// A beat is taken from the d4 ingress register in the core cycle that starts
// at a d4 edge, and the taken flag tells the ingress at the next d4 edge. A
// second beat register lets the gearbox catch up after a hold without losing
// a d4 slot. HARQ retransmissions of decoded TBs are dropped here.
module carrier_gearbox (
  input  wire        clk,
  input  wire        reset,
  input  wire        advance,
  input  wire        d4_edge_last,
  input  wire        beat_valid,
  input  wire [89:0] beat,
  output reg         beat_taken,
  output wire        word_valid,
  output wire [15:0] word_data,
  output wire        word_high,
  output wire        word_last,
  output wire [15:0] word_slot,
  output reg         tb_dup
);

  // Beat fields
  wire [63:0] beat_data  = beat[63:0];
  wire        beat_first = beat[64];
  wire        beat_last  = beat[65];
  wire [2:0]  beat_bytes = beat[68:66];
  wire [3:0]  beat_harq  = beat[72:69];
  wire        beat_ndi   = beat[73];
  wire [15:0] beat_slot  = beat[89:74];

  wire [3:0] beat_mask = {beat_bytes >= 3'd6, beat_bytes >= 3'd4, beat_bytes >= 3'd2, 1'b1};
  wire [3:0] beat_high = {beat_bytes == 3'd7, beat_bytes >= 3'd5, beat_bytes >= 3'd3, beat_bytes >= 3'd1};

  // HARQ retransmission filter
  reg [15:0] harq_ndi;
  reg [15:0] harq_delivered;
  reg        dropping;
  reg [15:0] tb_slot;

  wire duplicate = harq_delivered[beat_harq] & (harq_ndi[beat_harq] == beat_ndi);
  wire drop      = beat_first ? duplicate : dropping;

  // Sideband is only valid with the first beat of a TB
  wire [15:0] slot = beat_first ? beat_slot : tb_slot;

  // Beat registers
  reg [63:0] cur_data;
  reg [3:0]  cur_mask;
  reg [3:0]  cur_high;
  reg        cur_last;
  reg [15:0] cur_slot;

  reg        next_valid;
  reg [63:0] next_data;
  reg [3:0]  next_mask;
  reg [3:0]  next_high;
  reg        next_last;
  reg [15:0] next_slot;

  wire cur_step = advance & cur_mask[0];
  wire cur_free = ~cur_mask[0] | (cur_step & ~cur_mask[1]);
  wire take     = d4_edge_last & beat_valid & (~next_valid | cur_free);
  wire keep     = take & ~drop;

  always @(posedge clk) begin
    if (reset) begin
      harq_ndi       <= 16'd0;
      harq_delivered <= 16'd0;
      dropping       <= 1'b0;
    end else if (take) begin
      if (beat_first & ~duplicate) begin
        harq_ndi[beat_harq]       <= beat_ndi;
        harq_delivered[beat_harq] <= 1'b1;
      end
      if (beat_first)
        dropping <= duplicate & ~beat_last;
      else if (beat_last)
        dropping <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take & beat_first)
      tb_slot <= beat_slot;
  end

  // Taken flag, read by the ingress at the next d4 edge
  always @(posedge clk) begin
    if (reset)
      beat_taken <= 1'b0;
    else if (d4_edge_last)
      beat_taken <= take;
  end

  always @(posedge clk) begin
    if (reset)
      tb_dup <= 1'b0;
    else
      tb_dup <= take & beat_first & duplicate;
  end

  // Current beat, shifted one word per step
  always @(posedge clk) begin
    if (reset) begin
      cur_mask <= 4'd0;
    end else if (cur_free) begin
      if (next_valid)
        cur_mask <= next_mask;
      else if (keep)
        cur_mask <= beat_mask;
      else
        cur_mask <= 4'd0;
    end else if (cur_step) begin
      cur_mask <= {1'b0, cur_mask[3:1]};
    end
  end

  always @(posedge clk) begin
    if (cur_free) begin
      if (next_valid) begin
        cur_data  <= next_data;
        cur_high  <= next_high;
        cur_last  <= next_last;
        cur_slot  <= next_slot;
      end else begin
        cur_data  <= beat_data;
        cur_high  <= beat_high;
        cur_last  <= beat_last;
        cur_slot  <= slot;
      end
    end else if (cur_step) begin
      cur_data  <= {16'd0, cur_data[63:16]};
      cur_high  <= {1'b0, cur_high[3:1]};
    end
  end

  // Waiting beat
  always @(posedge clk) begin
    if (reset)
      next_valid <= 1'b0;
    else if (cur_free | ~next_valid)
      next_valid <= keep & (next_valid | ~cur_free);
  end

  always @(posedge clk) begin
    if (keep & (next_valid | ~cur_free)) begin
      next_data  <= beat_data;
      next_mask  <= beat_mask;
      next_high  <= beat_high;
      next_last  <= beat_last;
      next_slot  <= slot;
    end
  end

  // Word to the parser
  assign word_valid = cur_mask[0];
  assign word_data  = cur_data[15:0];
  assign word_high  = cur_high[0];
  assign word_last  = cur_last & ~cur_mask[1];
  assign word_slot  = cur_slot;

endmodule
