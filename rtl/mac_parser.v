// DL-SCH subheader parser, two bytes per core cycle without bubbles.
// The first stage decodes both bytes of a word for every role they could have
// (LCID, L field byte, 16-bit L across or within the word). The second stage
// is the byte-role state machine: it only selects among those decodes, so two
// bytes of any role, including a subheader that starts on byte 1, fit in one
// cycle. The third stage looks up the LCID, keeps the subPDU context and
// splits body bytes into the SDU stream and the CE stream.
// A one-octet eLCID (LCID 34) is decoded as in TS 38.321 Release 16,
// Table 6.2.1-1b: a fixed-size CE is skipped by its size with no L field, a
// variable-size one by its L field, and a reserved code ends the TB like LCIDs
// 35 to 46. A two-octet eLCID (LCID 33) is a logical channel and keeps its L
// field.
module mac_parser #(
  parameter LOGICAL_CHANNELS = 18
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        advance,
  input  wire        word_valid,
  input  wire [15:0] word_data,
  input  wire        word_high,
  input  wire        word_last,
  input  wire [15:0] word_slot,
  output wire [5:0]  lookup_lcid,
  input  wire [8:0]  lookup_cfg,
  output reg  [1:0]  sdu_lanes,
  output reg  [15:0] sdu_data,
  output reg         sdu_sop,
  output reg         sdu_eop,
  output reg         sdu_trunc,
  output reg  [5:0]  sdu_lcid,
  output reg  [15:0] sdu_length,
  output reg  [8:1]  sdu_cfg,
  output reg  [1:0]  ce_byte,
  output reg  [1:0]  ce_start,
  output reg  [1:0]  ce_done,
  output reg         ce_abort,
  output reg  [2:0]  ce_type0,
  output reg  [2:0]  ce_type1,
  output reg  [15:0] ce_data,
  output reg  [15:0] ce_slot,
  output reg         unknown
);

  // LCID classes: 0 L field follows, 1 two eLCID bytes, 2 one eLCID byte,
  // 3 fixed-size CE with payload, 4 zero-size CE, 5 padding, 6 reserved
  localparam [5:0] LAST_LCID = LOGICAL_CHANNELS[5:0];

  localparam VAR  = 0;
  localparam EL2  = 1;
  localparam EL1  = 2;
  localparam FIX  = 3;
  localparam ZERO = 4;
  localparam PAD  = 5;
  localparam RSV  = 6;

  function [9:0] classify;
    input [5:0] lcid;
    reg   [6:0] cls;
    reg   [2:0] size;
    begin
      cls  = 7'd0;
      size = 3'd0;
      if (lcid <= 6'd32)
        cls[VAR] = 1'b1;
      else if (lcid == 6'd33)
        cls[EL2] = 1'b1;
      else if (lcid == 6'd34)
        cls[EL1] = 1'b1;
      else if (lcid <= 6'd46)
        cls[RSV] = 1'b1;
      else if (lcid == 6'd63)
        cls[PAD] = 1'b1;
      else if ((lcid == 6'd59) | (lcid == 6'd60))
        cls[ZERO] = 1'b1;
      else if ((lcid == 6'd50) | ((lcid >= 6'd53) & (lcid <= 6'd55)))
        cls[VAR] = 1'b1;
      else
        cls[FIX] = 1'b1;
      case (lcid)
        6'd47:   size = 3'd2;
        6'd48:   size = 3'd2;
        6'd49:   size = 3'd3;
        6'd51:   size = 3'd2;
        6'd52:   size = 3'd2;
        6'd56:   size = 3'd1;
        6'd57:   size = 3'd4;
        6'd58:   size = 3'd1;
        6'd61:   size = 3'd1;
        6'd62:   size = 3'd6;
        default: size = 3'd0;
      endcase
      classify = {size, cls};
    end
  endfunction

  // One-octet eLCID codes for the DL-SCH (TS 38.321 Release 16, Table
  // 6.2.1-1b): 0 variable size (L field), 1 fixed size, 2 reserved; sizes in
  // bits 5:3
  localparam EVAR = 0;
  localparam EFIX = 1;
  localparam ERSV = 2;

  function [5:0] eclassify;
    input [7:0] code;
    begin
      case (code)
        8'd245, 8'd248, 8'd249, 8'd250, 8'd253:
                 eclassify = {3'd0, 3'b001};
        8'd246:  eclassify = {3'd3, 3'b010};
        8'd247:  eclassify = {3'd3, 3'b010};
        8'd251:  eclassify = {3'd1, 3'b010};
        8'd252:  eclassify = {3'd2, 3'b010};
        8'd254:  eclassify = {3'd4, 3'b010};
        8'd255:  eclassify = {3'd2, 3'b010};
        default: eclassify = {3'd0, 3'b100};
      endcase
    end
  endfunction

  // Stage 1, every possible role of both bytes
  wire [7:0] in_byte0 = word_data[7:0];
  wire [7:0] in_byte1 = word_data[15:8];

  reg [7:0] previous_byte1;

  always @(posedge clk) begin
    if (reset)
      previous_byte1 <= 8'd0;
    else if (advance & word_valid)
      previous_byte1 <= in_byte1;
  end

  wire [15:0] in_pair_a = {previous_byte1, in_byte0};
  wire [15:0] in_pair_b = {in_byte0, in_byte1};

  reg        p1_valid;
  reg        p1_high;
  reg        p1_last;
  reg [15:0] p1_slot;
  reg [7:0]  p1_byte0;
  reg [7:0]  p1_byte1;
  reg [9:0]  p1_class0;
  reg [9:0]  p1_class1;
  reg [5:0]  p1_eclass0;
  reg [5:0]  p1_eclass1;
  reg [3:0]  p1_small0;
  reg [2:0]  p1_small1;
  reg [7:0]  p1_byte0_less;
  reg [15:0] p1_pair_a;
  reg [15:0] p1_pair_a_less;
  reg [3:0]  p1_small_a;
  reg [2:0]  p1_small_b;

  always @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= word_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      p1_high        <= word_high;
      p1_last        <= word_last;
      p1_slot        <= word_slot;
      p1_byte0       <= in_byte0;
      p1_byte1       <= in_byte1;
      p1_class0      <= classify(in_byte0[5:0]);
      p1_class1      <= classify(in_byte1[5:0]);
      p1_eclass0     <= eclassify(in_byte0);
      p1_eclass1     <= eclassify(in_byte1);
      p1_small0      <= {in_byte0 == 8'd3, in_byte0 == 8'd2, in_byte0 == 8'd1, in_byte0 == 8'd0};
      p1_small1      <= {in_byte1 == 8'd2, in_byte1 == 8'd1, in_byte1 == 8'd0};
      p1_byte0_less  <= in_byte0 - 8'd1;
      p1_pair_a      <= in_pair_a;
      p1_pair_a_less <= in_pair_a - 16'd1;
      p1_small_a     <= {in_pair_a == 16'd3, in_pair_a == 16'd2, in_pair_a == 16'd1, in_pair_a == 16'd0};
      p1_small_b     <= {in_pair_b == 16'd2, in_pair_b == 16'd1, in_pair_b == 16'd0};
    end
  end

  // Stage 2, byte roles
  // One-hot role of the next byte: subheader, first or second byte of a
  // two-octet eLCID, one-octet eLCID, first or second L byte, body, padding
  reg        state_h;
  reg        state_e2;
  reg        state_e2l;
  reg        state_e1;
  reg        state_l1;
  reg        state_l2;
  reg        state_b;
  reg        state_p;
  reg        long_l;
  reg        fresh;
  reg [15:0] remain;
  reg        remain_one;
  reg        remain_two;

  wire c0_var  = p1_class0[VAR];
  wire c0_el2  = p1_class0[EL2];
  wire c0_el1  = p1_class0[EL1];
  wire c0_fix  = p1_class0[FIX];
  wire c0_zero = p1_class0[ZERO];
  wire c0_stop = p1_class0[PAD] | p1_class0[RSV];
  wire [2:0] size0 = p1_class0[9:7];
  wire c1_var  = p1_class1[VAR];
  wire c1_el2  = p1_class1[EL2];
  wire c1_el1  = p1_class1[EL1];
  wire c1_fix  = p1_class1[FIX];
  wire c1_zero = p1_class1[ZERO];
  wire c1_stop = p1_class1[PAD] | p1_class1[RSV];
  wire [2:0] size1 = p1_class1[9:7];
  wire e0_var = p1_eclass0[EVAR];
  wire e0_fix = p1_eclass0[EFIX];
  wire e0_rsv = p1_eclass0[ERSV];
  wire [2:0] esize0 = p1_eclass0[5:3];
  wire e1_var = p1_eclass1[EVAR];
  wire e1_fix = p1_eclass1[EFIX];
  wire e1_rsv = p1_eclass1[ERSV];
  wire [2:0] esize1 = p1_eclass1[5:3];
  wire f0 = p1_byte0[6];
  wire f1 = p1_byte1[6];

  // Byte 1 is a one-octet eLCID after a subheader on byte 0
  wire r1_e1 = state_h & c0_el1;

  // Role of byte 1, which is the state after byte 0
  wire r1_h  = (state_b & remain_one) | (state_h & c0_zero) | (state_l1 & ~long_l & p1_small0[0]) | (state_l2 & p1_small_a[0]);
  wire r1_l1 = state_e2l | (state_e1 & e0_var) | (state_h & c0_var);
  wire r1_l2 = state_l1 & long_l;
  wire r1_b  = (state_b & ~remain_one) | (state_h & c0_fix) | (state_e1 & e0_fix) | (state_l1 & ~long_l & ~p1_small0[0]) | (state_l2 & ~p1_small_a[0]);
  wire r1_p  = state_p | (state_h & c0_stop) | (state_e1 & e0_rsv);

  // F bit for an L field that starts on byte 1
  wire long_1 = state_h ? f0 : long_l;

  // Byte 1 is the last byte of a body
  wire end_1 = (state_b & remain_two) |
               (state_h & c0_fix & (size0 == 3'd1)) |
               (state_e1 & e0_fix & (esize0 == 3'd1)) |
               (state_l1 & ~long_l & p1_small0[1]) |
               (state_l2 & p1_small_a[1]);

  // State after byte 1
  wire n_h  = (r1_h & c1_zero) | (r1_l1 & ~long_1 & p1_small1[0]) | (r1_l2 & p1_small_b[0]) | (r1_b & end_1);
  wire n_e2  = r1_h & c1_el2;
  wire n_e2l = state_h & c0_el2;
  wire n_e1  = r1_h & c1_el1;
  wire n_l1  = (r1_h & c1_var) | (r1_e1 & e1_var) | state_e2;
  wire n_l2  = r1_l1 & long_1;
  wire n_p   = (r1_h & c1_stop) | (r1_e1 & e1_rsv) | r1_p;

  // Body length selection, one-hot
  wire load_fix1  = r1_h & c1_fix;
  wire load_efix1 = r1_e1 & e1_fix;
  wire load_l8_1  = r1_l1 & ~long_1 & ~p1_small1[0];
  wire load_l16_b = r1_l2 & ~p1_small_b[0];
  wire cont_b     = r1_b & ~end_1 & state_b;
  wire cont_fix0  = r1_b & ~end_1 & state_h;
  wire cont_efix0 = r1_b & ~end_1 & state_e1;
  wire cont_l8_0  = r1_b & ~end_1 & state_l1;
  wire cont_l16_a = r1_b & ~end_1 & state_l2;
  wire n_b        = load_fix1 | load_efix1 | load_l8_1 | load_l16_b | cont_b | cont_fix0 | cont_efix0 |
                    cont_l8_0 | cont_l16_a;

  wire [15:0] remain_less = remain - 16'd2;

  wire [15:0] remain_next = ({16{load_fix1}}  & {13'd0, size1}) |
                            ({16{load_efix1}} & {13'd0, esize1}) |
                            ({16{load_l8_1}}  & {8'd0, p1_byte1}) |
                            ({16{load_l16_b}} & {p1_byte0, p1_byte1}) |
                            ({16{cont_b}}     & remain_less) |
                            ({16{cont_fix0}}  & {13'd0, size0 - 3'd1}) |
                            ({16{cont_efix0}} & {13'd0, esize0 - 3'd1}) |
                            ({16{cont_l8_0}}  & {8'd0, p1_byte0_less}) |
                            ({16{cont_l16_a}} & p1_pair_a_less);

  wire remain_one_next = (load_fix1 & (size1 == 3'd1)) |
                         (load_efix1 & (esize1 == 3'd1)) |
                         (load_l8_1 & p1_small1[1]) |
                         (load_l16_b & p1_small_b[1]) |
                         (cont_b & (remain == 16'd3)) |
                         (cont_fix0 & (size0 == 3'd2)) |
                         (cont_efix0 & (esize0 == 3'd2)) |
                         (cont_l8_0 & p1_small0[2]) |
                         (cont_l16_a & p1_small_a[2]);

  wire remain_two_next = (load_fix1 & (size1 == 3'd2)) |
                         (load_efix1 & (esize1 == 3'd2)) |
                         (load_l8_1 & p1_small1[2]) |
                         (load_l16_b & p1_small_b[2]) |
                         (cont_b & (remain == 16'd4)) |
                         (cont_fix0 & (size0 == 3'd3)) |
                         (cont_efix0 & (esize0 == 3'd3)) |
                         (cont_l8_0 & p1_small0[3]) |
                         (cont_l16_a & p1_small_a[3]);

  // The state returns to subheader after every TB. Only the last word of a
  // TB may have one byte, so a one-byte word also ends the TB here.
  wire word_end = p1_last | ~p1_high;
  wire step     = advance & p1_valid;

  always @(posedge clk) begin
    if (reset) begin
      state_h   <= 1'b1;
      state_e2  <= 1'b0;
      state_e2l <= 1'b0;
      state_e1  <= 1'b0;
      state_l1  <= 1'b0;
      state_l2  <= 1'b0;
      state_b   <= 1'b0;
      state_p   <= 1'b0;
      fresh     <= 1'b0;
    end else if (step) begin
      state_h   <= word_end | n_h;
      state_e2  <= ~word_end & n_e2;
      state_e2l <= ~word_end & n_e2l;
      state_e1  <= ~word_end & n_e1;
      state_l1  <= ~word_end & n_l1;
      state_l2  <= ~word_end & n_l2;
      state_b   <= ~word_end & n_b;
      state_p   <= ~word_end & n_p;
      fresh     <= ~word_end & n_b & ~r1_b;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      long_l <= 1'b0;
    end else if (step) begin
      if (r1_h & (c1_var | c1_el1 | c1_el2))
        long_l <= f1;
      else if (state_h & (c0_var | c0_el1 | c0_el2))
        long_l <= f0;
    end
  end

  always @(posedge clk) begin
    if (step) begin
      remain     <= remain_next;
      remain_one <= remain_one_next;
      remain_two <= remain_two_next;
    end
  end

  // Byte roles for stage 3
  wire trunc_0 = p1_last & ~p1_high & state_b & ~remain_one;
  wire trunc_1 = p1_last & p1_high & r1_b & ~end_1;

  reg        p2_valid;
  reg        p2_high;
  reg [15:0] p2_slot;
  reg [7:0]  p2_byte0;
  reg [7:0]  p2_byte1;
  reg [1:0]  p2_head;
  reg [1:0]  p2_body;
  reg [1:0]  p2_first;
  reg [1:0]  p2_final;
  reg        p2_trunc;
  reg [15:0] p2_length;
  reg [6:0]  p2_class0;
  reg [6:0]  p2_class1;

  always @(posedge clk) begin
    if (reset)
      p2_valid <= 1'b0;
    else if (advance)
      p2_valid <= p1_valid;
  end

  always @(posedge clk) begin
    if (advance) begin
      p2_high   <= p1_high;
      p2_slot   <= p1_slot;
      p2_byte0  <= p1_byte0;
      p2_byte1  <= p1_byte1;
      p2_head   <= {p1_high & r1_h, state_h};
      p2_body   <= {p1_high & r1_b, state_b};
      p2_first  <= {p1_high & r1_b & ~state_b, state_b & fresh};
      p2_final  <= {p1_high & r1_b & (end_1 | p1_last), state_b & (remain_one | trunc_0)};
      p2_trunc  <= trunc_0 | trunc_1;
      p2_length <= fresh ? remain : (state_l1 ? {8'd0, p1_byte0} : p1_pair_a);
      p2_class0 <= p1_class0[6:0];
      p2_class1 <= p1_class1[6:0];
    end
  end

  // Stage 3, LCID lookup and subPDU context
  wire       valid0 = p2_valid;
  wire       valid1 = p2_valid & p2_high;
  wire       head_any = (valid0 & p2_head[0]) | (valid1 & p2_head[1]);
  wire       head_sel = valid1 & p2_head[1];
  wire [5:0] head_lcid = head_sel ? p2_byte1[5:0] : p2_byte0[5:0];
  wire [6:0] head_class = head_sel ? p2_class1 : p2_class0;

  assign lookup_lcid = head_lcid;

  wire lcid_in_table = (head_lcid != 6'd0) & (head_lcid <= LAST_LCID);
  wire sdu_ok  = head_class[VAR] & lcid_in_table & lookup_cfg[0] & (lookup_cfg[6:5] != 2'd3);
  wire unknown_head = (head_class[VAR] & (head_lcid <= 6'd32) & ~sdu_ok) | head_class[EL1] | head_class[EL2] | head_class[RSV];

  wire ce_lcid0 = (p2_byte0[5:0] >= 6'd57) & (p2_byte0[5:0] <= 6'd61);
  // CE type is 61 - LCID, which is 5 minus the low three bits for 57 to 61
  wire [2:0] type_new0 = 3'd5 - p2_byte0[2:0];
  wire [2:0] type_new1 = 3'd5 - p2_byte1[2:0];
  wire head_ce = (head_lcid >= 6'd57) & (head_lcid <= 6'd61) & head_class[FIX];

  reg       ctx_sdu;
  reg       ctx_ce;
  reg [2:0] ctx_type;
  reg [5:0] ctx_lcid;
  reg [8:1] ctx_cfg;

  always @(posedge clk) begin
    if (reset) begin
      ctx_sdu <= 1'b0;
      ctx_ce  <= 1'b0;
    end else if (advance & head_any) begin
      ctx_sdu <= sdu_ok;
      ctx_ce  <= head_ce;
    end
  end

  always @(posedge clk) begin
    if (advance & head_any) begin
      ctx_type <= 3'd5 - head_lcid[2:0];
      ctx_lcid <= head_lcid;
      ctx_cfg  <= lookup_cfg[8:1];
    end
  end

  // A body on byte 1 right after a subheader on byte 0 can only be a CE
  wire       sdu_body0 = valid0 & p2_body[0] & ctx_sdu;
  wire       sdu_body1 = valid1 & p2_body[1] & ctx_sdu & ~p2_head[0];
  wire       ce_body0  = valid0 & p2_body[0] & ctx_ce;
  wire       ce_body1  = valid1 & p2_body[1] & (p2_head[0] ? (ce_lcid0 & p2_class0[FIX]) : ctx_ce);
  wire       ce_zero0  = valid0 & p2_head[0] & p2_class0[ZERO];
  wire       ce_zero1  = valid1 & p2_head[1] & p2_class1[ZERO];
  wire [2:0] type0     = p2_head[0] ? type_new0 : ctx_type;
  wire [2:0] type1     = p2_head[1] ? type_new1 : (p2_head[0] ? type_new0 : ctx_type);

  wire sdu_final = (sdu_body0 & p2_final[0]) | (sdu_body1 & p2_final[1]);
  wire ce_final  = (ce_body0 & p2_final[0]) | (ce_body1 & p2_final[1]);

  always @(posedge clk) begin
    if (reset) begin
      sdu_lanes <= 2'd0;
      sdu_sop   <= 1'b0;
      sdu_eop   <= 1'b0;
      ce_byte   <= 2'd0;
      ce_start  <= 2'd0;
      ce_done   <= 2'd0;
      ce_abort  <= 1'b0;
      unknown   <= 1'b0;
    end else if (advance) begin
      sdu_lanes <= {sdu_body1, sdu_body0};
      sdu_sop   <= (sdu_body0 & p2_first[0]) | (sdu_body1 & p2_first[1]);
      sdu_eop   <= sdu_final;
      ce_byte   <= {ce_body1, ce_body0};
      ce_start  <= {ce_body1 & p2_first[1], ce_body0 & p2_first[0]};
      ce_done   <= {(ce_body1 & p2_final[1] & ~p2_trunc) | ce_zero1,
                    (ce_body0 & p2_final[0] & ~p2_trunc) | ce_zero0};
      ce_abort  <= ce_final & p2_trunc;
      unknown   <= head_any & unknown_head;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      sdu_data   <= {p2_byte1, p2_byte0};
      sdu_trunc  <= p2_trunc;
      sdu_lcid   <= ctx_lcid;
      sdu_length <= p2_length;
      sdu_cfg    <= ctx_cfg;
      ce_type0   <= type0;
      ce_type1   <= type1;
      ce_data    <= {p2_byte1, p2_byte0};
      ce_slot    <= p2_slot;
    end
  end

endmodule
