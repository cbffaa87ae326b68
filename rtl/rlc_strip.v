// RLC header classification of each MAC SDU from its first byte and the LCID
// configuration. Complete SDUs and first segments get their RLC header bytes
// marked and their PDCP bytes numbered; every other PDU is passed whole.
module rlc_strip (
  input  wire        clk,
  input  wire        reset,
  input  wire        advance,
  input  wire [1:0]  sdu_lanes,
  input  wire [15:0] sdu_data,
  input  wire        sdu_sop,
  input  wire        sdu_eop,
  input  wire        sdu_trunc,
  input  wire [5:0]  sdu_lcid,
  input  wire [15:0] sdu_length,
  input  wire [8:1]  sdu_cfg,
  output reg  [1:0]  rlc_lanes,
  output reg  [15:0] rlc_data,
  output reg         rlc_sop,
  output reg         rlc_eop,
  output reg         rlc_trunc,
  output reg  [5:0]  rlc_lcid,
  output reg  [3:0]  rlc_bearer,
  output reg         rlc_pdcp18,
  output reg         rlc_complete,
  output reg         rlc_first_segment,
  output reg  [15:0] rlc_pdcp_length,
  output reg  [1:0]  rlc_pdcp,
  output reg  [1:0]  rlc_index0,
  output reg  [1:0]  rlc_index1
);

  localparam TM = 2'd0;
  localparam UM = 2'd1;
  localparam AM = 2'd2;

  wire [1:0] mode    = sdu_cfg[6:5];
  wire       long_sn = sdu_cfg[7];

  // RLC header from the first byte
  wire [7:4] first_byte = sdu_lanes[0] ? sdu_data[7:4] : sdu_data[15:12];
  wire [1:0] um_si = first_byte[7:6];
  wire       am_dc = first_byte[7];
  wire [1:0] am_si = first_byte[5:4];

  reg       new_complete;
  reg       new_first;
  reg [1:0] new_header;

  always @(*) begin
    new_complete = 1'b0;
    new_first    = 1'b0;
    new_header   = 2'd0;
    case (mode)
      TM: begin
        new_complete = 1'b1;
      end
      UM: begin
        new_complete = (um_si == 2'b00);
        new_first    = (um_si == 2'b01);
        new_header   = (um_si == 2'b01) & long_sn ? 2'd2 : 2'd1;
      end
      AM: begin
        new_complete = am_dc & (am_si == 2'b00);
        new_first    = am_dc & (am_si == 2'b01);
        new_header   = long_sn ? 2'd3 : 2'd2;
      end
      default: begin
        new_complete = 1'b0;
      end
    endcase
  end

  // Per-SDU state
  reg        held_complete;
  reg        held_first;
  reg [1:0]  held_header;
  reg [2:0]  seen;
  reg [15:0] held_length;

  wire       complete = sdu_sop ? new_complete : held_complete;
  wire       first    = sdu_sop ? new_first : held_first;
  wire [1:0] header   = sdu_sop ? new_header : held_header;
  wire [2:0] base     = sdu_sop ? 3'd0 : seen;
  wire [2:0] index0   = base;
  wire [2:0] index1   = base + {2'd0, sdu_lanes[0]};
  wire [3:0] seen_sum = {1'b0, base} + {3'd0, sdu_lanes[0]} + {3'd0, sdu_lanes[1]};

  // The L field is only valid with the first byte. An SDU shorter than its
  // RLC header has no PDCP bytes.
  wire [15:0] new_length = (sdu_length < {14'd0, new_header}) ? 16'd0 : sdu_length - {14'd0, new_header};
  wire [15:0] length     = sdu_sop ? new_length : held_length;

  always @(posedge clk) begin
    if (reset) begin
      held_complete <= 1'b0;
      held_first    <= 1'b0;
      held_header   <= 2'd0;
      seen          <= 3'd0;
    end else if (advance & (sdu_lanes != 2'd0)) begin
      held_complete <= complete;
      held_first    <= first;
      held_header   <= header;
      seen          <= (seen_sum > 4'd6) ? 3'd6 : seen_sum[2:0];
    end
  end

  always @(posedge clk) begin
    if (advance & sdu_sop)
      held_length <= new_length;
  end

  // PDCP byte numbering
  wire       carries_pdcp = complete | first;
  wire [3:0] offset0 = {1'b0, index0} - {2'd0, header};
  wire [3:0] offset1 = {1'b0, index1} - {2'd0, header};
  wire       pdcp0 = sdu_lanes[0] & carries_pdcp & ~offset0[3];
  wire       pdcp1 = sdu_lanes[1] & carries_pdcp & ~offset1[3];

  always @(posedge clk) begin
    if (reset) begin
      rlc_lanes <= 2'd0;
      rlc_sop   <= 1'b0;
      rlc_eop   <= 1'b0;
    end else if (advance) begin
      rlc_lanes <= sdu_lanes;
      rlc_sop   <= sdu_sop;
      rlc_eop   <= sdu_eop;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      rlc_data          <= sdu_data;
      rlc_trunc         <= sdu_trunc;
      rlc_lcid          <= sdu_lcid;
      rlc_bearer        <= sdu_cfg[4:1];
      rlc_pdcp18        <= sdu_cfg[8];
      rlc_complete      <= complete;
      rlc_first_segment <= first;
      rlc_pdcp_length   <= length;
      rlc_pdcp          <= {pdcp1, pdcp0};
      rlc_index0        <= (offset0[2:0] > 3'd3) ? 2'd3 : offset0[1:0];
      rlc_index1        <= (offset1[2:0] > 3'd3) ? 2'd3 : offset1[1:0];
    end
  end

endmodule
