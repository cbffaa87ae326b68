// PDCP header reader. A complete RLC SDU goes to the line port when its PDCP
// D/C bit says data and it holds at least the PDCP header, otherwise the whole
// RLC PDU goes to the segment port. The segment stream carries every SDU
// until that decision, so the segment packer may have to drop its first bytes.
// A first segment of a PDCP data PDU also makes a forwarded descriptor once
// its SN is complete.
module pdcp_sn (
  input  wire        clk,
  input  wire        reset,
  input  wire        advance,
  input  wire [1:0]  rlc_lanes,
  input  wire [15:0] rlc_data,
  input  wire        rlc_sop,
  input  wire        rlc_eop,
  input  wire        rlc_trunc,
  input  wire [5:0]  rlc_lcid,
  input  wire [3:0]  rlc_bearer,
  input  wire        rlc_pdcp18,
  input  wire        rlc_complete,
  input  wire        rlc_first_segment,
  input  wire [15:0] rlc_pdcp_length,
  input  wire [1:0]  rlc_pdcp,
  input  wire [1:0]  rlc_index0,
  input  wire [1:0]  rlc_index1,
  output reg  [1:0]  line_lanes,
  output reg  [15:0] line_data,
  output reg         line_start,
  output reg         line_end,
  output reg         line_trunc,
  output reg  [15:0] line_length,
  output reg  [3:0]  line_bearer,
  output reg         line_sn18,
  output reg  [17:0] line_sn,
  output reg         forward_valid,
  output reg  [1:0]  seg_lanes,
  output reg         seg_sop,
  output reg         seg_eop,
  output reg         seg_drop,
  output reg  [5:0]  seg_lcid,
  output reg         count_valid,
  output reg         count_line,
  output reg  [5:0]  count_lcid,
  output reg  [15:0] count_bytes
);

  wire [7:0] byte0 = rlc_data[7:0];
  wire [7:0] byte1 = rlc_data[15:8];

  // PDCP bytes 0 to 2 of this word
  wire at0_lane0 = rlc_pdcp[0] & (rlc_index0 == 2'd0);
  wire at1_lane0 = rlc_pdcp[0] & (rlc_index0 == 2'd1);
  wire at2_lane0 = rlc_pdcp[0] & (rlc_index0 == 2'd2);
  wire at0_lane1 = rlc_pdcp[1] & (rlc_index1 == 2'd0);
  wire at1_lane1 = rlc_pdcp[1] & (rlc_index1 == 2'd1);
  wire at2_lane1 = rlc_pdcp[1] & (rlc_index1 == 2'd2);
  wire at0 = at0_lane0 | at0_lane1;

  reg [7:0] held0;
  reg [7:0] held1;
  reg [7:0] held2;

  // Bytes of a PDU cut short by its TB stay 0
  wire [7:0] kept0 = rlc_sop ? 8'd0 : held0;
  wire [7:0] kept1 = rlc_sop ? 8'd0 : held1;
  wire [7:0] kept2 = rlc_sop ? 8'd0 : held2;
  wire [7:0] sn0   = at0_lane0 ? byte0 : (at0_lane1 ? byte1 : kept0);
  wire [7:0] sn1   = at1_lane0 ? byte0 : (at1_lane1 ? byte1 : kept1);
  wire [7:0] sn2   = at2_lane0 ? byte0 : (at2_lane1 ? byte1 : kept2);

  wire [17:0] sn = rlc_pdcp18 ? {sn0[1:0], sn1, sn2} : {6'd0, sn0[3:0], sn1};
  wire        sn_done = rlc_pdcp18 ? (at2_lane0 | at2_lane1) : (at1_lane0 | at1_lane1);

  // Route decision
  reg held_decided;
  reg held_line;
  reg held_data_pdu;
  reg forwarded;

  wire short_pdu  = rlc_pdcp_length < (rlc_pdcp18 ? 16'd3 : 16'd2);
  wire decided    = ~rlc_sop & held_decided;
  wire by_rlc     = rlc_sop & (~rlc_complete | short_pdu);
  wire by_dc      = ~decided & rlc_complete & ~short_pdu & at0;
  wire by_end     = ~decided & rlc_eop & ~by_rlc & ~by_dc;
  wire decide_now = by_rlc | by_dc | by_end;
  wire data_pdu   = at0 ? sn0[7] : (~rlc_sop & held_data_pdu);
  wire to_line    = decided ? held_line : (by_dc & sn0[7]);
  wire active     = rlc_lanes != 2'd0;
  wire forward    = rlc_first_segment & sn_done & data_pdu & ~(~rlc_sop & forwarded);

  always @(posedge clk) begin
    if (reset) begin
      held_decided  <= 1'b0;
      held_line     <= 1'b0;
      held_data_pdu <= 1'b0;
      forwarded     <= 1'b0;
    end else if (advance & active) begin
      held_decided  <= decided | decide_now;
      held_line     <= to_line;
      held_data_pdu <= data_pdu;
      forwarded     <= forward | (~rlc_sop & forwarded);
    end
  end

  always @(posedge clk) begin
    if (advance & active) begin
      held0 <= sn0;
      held1 <= sn1;
      held2 <= sn2;
    end
  end

  // Outputs
  always @(posedge clk) begin
    if (reset) begin
      line_lanes    <= 2'd0;
      line_start    <= 1'b0;
      line_end      <= 1'b0;
      forward_valid <= 1'b0;
      seg_lanes     <= 2'd0;
      seg_sop       <= 1'b0;
      seg_eop       <= 1'b0;
      seg_drop      <= 1'b0;
      count_valid   <= 1'b0;
    end else if (advance) begin
      line_lanes    <= to_line ? rlc_pdcp & rlc_lanes : 2'd0;
      line_start    <= ~decided & to_line;
      line_end      <= to_line & rlc_eop;
      forward_valid <= active & forward;
      seg_lanes     <= to_line ? 2'd0 : rlc_lanes;
      seg_sop       <= rlc_sop;
      seg_eop       <= ~to_line & rlc_eop;
      seg_drop      <= ~decided & to_line;
      count_valid   <= active & decide_now;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      line_data   <= rlc_data;
      line_trunc  <= rlc_trunc;
      line_length <= rlc_pdcp_length;
      line_bearer <= rlc_bearer;
      line_sn18   <= rlc_pdcp18;
      line_sn     <= sn;
      seg_lcid    <= rlc_lcid;
      count_line  <= to_line;
      count_lcid  <= rlc_lcid;
      count_bytes <= rlc_pdcp_length;
    end
  end

endmodule
