// Carrier partition: ingress, gearbox, MAC parser, CE, segment and line ports
module carrier #(
  parameter LOGICAL_CHANNELS = 18
) (
  input  wire         clk_core,
  input  wire         div_sync,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire [63:0]  in_data,
  input  wire         in_valid,
  input  wire         in_first,
  input  wire         in_last,
  input  wire [2:0]   in_bytes,
  input  wire [3:0]   in_harq,
  input  wire         in_ndi,
  input  wire [15:0]  in_slot,
  output wire         in_ready,

  output wire         ce_valid,
  output wire [2:0]   ce_type,
  output wire [31:0]  ce_data,
  output wire [15:0]  ce_slot,

  output wire         seg_valid,
  output wire [31:0]  seg_data,
  output wire         seg_first,
  output wire         seg_last,
  output wire [1:0]   seg_bytes,
  output wire [5:0]   seg_lcid,

  output wire         line_valid,
  output wire         line_first,
  output wire         line_last,
  output wire [127:0] line_data,
  output wire [3:0]   line_bytes,
  output wire [13:0]  line_length,
  output wire [3:0]   line_bearer,
  output wire [17:0]  line_sn,
  output wire         line_sn18,
  output wire         line_forwarded,
  input  wire         line_credit,

  input  wire         cfg_valid,
  input  wire         cfg_write,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [31:0]  cfg_rdata,

  input  wire         relay_in_line_valid,
  input  wire         relay_in_line_first,
  input  wire         relay_in_line_last,
  input  wire [127:0] relay_in_line_data,
  input  wire [3:0]   relay_in_line_bytes,
  input  wire [13:0]  relay_in_line_length,
  input  wire [3:0]   relay_in_line_bearer,
  input  wire [17:0]  relay_in_line_sn,
  input  wire         relay_in_line_sn18,
  input  wire         relay_in_line_forwarded,
  output wire         relay_in_line_credit,
  output wire         relay_in_cfg_valid,
  output wire         relay_in_cfg_write,
  output wire [7:0]   relay_in_cfg_addr,
  output wire [31:0]  relay_in_cfg_wdata,
  input  wire         relay_in_cfg_ack,
  input  wire [31:0]  relay_in_cfg_rdata,

  output wire         relay_out_line_valid,
  output wire         relay_out_line_first,
  output wire         relay_out_line_last,
  output wire [127:0] relay_out_line_data,
  output wire [3:0]   relay_out_line_bytes,
  output wire [13:0]  relay_out_line_length,
  output wire [3:0]   relay_out_line_bearer,
  output wire [17:0]  relay_out_line_sn,
  output wire         relay_out_line_sn18,
  output wire         relay_out_line_forwarded,
  input  wire         relay_out_line_credit,
  input  wire         relay_out_cfg_valid,
  input  wire         relay_out_cfg_write,
  input  wire [7:0]   relay_out_cfg_addr,
  input  wire [31:0]  relay_out_cfg_wdata,
  output wire         relay_out_cfg_ack,
  output wire [31:0]  relay_out_cfg_rdata
);

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Clocks and resets
  wire clk;
  wire clk_d2;
  wire clk_d4;
  wire rst_core;
  wire rst_d2;
  wire rst_d4;
  wire d4_edge_last;

  carrier_clocks u_clocks (
    .clk_core     (clk_core),
    .div_sync     (div_sync),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clk_root     (clk),
    .clk_d2       (clk_d2),
    .clk_d4       (clk_d4),
    .rst_core     (rst_core),
    .rst_d2       (rst_d2),
    .rst_d4       (rst_d4),
    .d4_edge_last (d4_edge_last)
  );

  // Pipeline hold from the three output FIFOs
  wire ce_hold;
  wire seg_hold;
  wire line_hold;
  wire advance = ~(ce_hold | seg_hold | line_hold);

  // Ingress and gearbox
  wire        beat_valid;
  wire [89:0] beat;
  wire        beat_taken;

  carrier_ingress u_ingress (
    .clk        (clk_d4),
    .reset      (rst_d4),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_harq    (in_harq),
    .in_ndi     (in_ndi),
    .in_slot    (in_slot),
    .in_ready   (in_ready),
    .beat_valid (beat_valid),
    .beat       (beat),
    .beat_taken (beat_taken)
  );

  wire        word_valid;
  wire [15:0] word_data;
  wire        word_high;
  wire        word_last;
  wire [15:0] word_slot;
  wire        tb_dup;

  carrier_gearbox u_gearbox (
    .clk          (clk),
    .reset        (rst_core),
    .advance      (advance),
    .d4_edge_last (d4_edge_last),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .beat_taken   (beat_taken),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_high    (word_high),
    .word_last    (word_last),
    .word_slot    (word_slot),
    .tb_dup       (tb_dup)
  );

  // MAC parser
  wire [5:0]  lookup_lcid;
  wire [8:0]  lookup_cfg;
  wire [1:0]  sdu_lanes;
  wire [15:0] sdu_data;
  wire        sdu_sop;
  wire        sdu_eop;
  wire        sdu_trunc;
  wire [5:0]  sdu_lcid;
  wire [15:0] sdu_length;
  wire [8:1]  sdu_cfg;
  wire [1:0]  ce_byte;
  wire [1:0]  ce_start;
  wire [1:0]  ce_done;
  wire        ce_abort;
  wire [2:0]  ce_type0;
  wire [2:0]  ce_type1;
  wire [15:0] ce_bytes;
  wire [15:0] ce_tb_slot;
  wire        unknown;

  mac_parser #(
    .LOGICAL_CHANNELS (LOGICAL_CHANNELS)
  ) u_parser (
    .clk         (clk),
    .reset       (rst_core),
    .advance     (advance),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_high   (word_high),
    .word_last   (word_last),
    .word_slot   (word_slot),
    .lookup_lcid (lookup_lcid),
    .lookup_cfg  (lookup_cfg),
    .sdu_lanes   (sdu_lanes),
    .sdu_data    (sdu_data),
    .sdu_sop     (sdu_sop),
    .sdu_eop     (sdu_eop),
    .sdu_trunc   (sdu_trunc),
    .sdu_lcid    (sdu_lcid),
    .sdu_length  (sdu_length),
    .sdu_cfg     (sdu_cfg),
    .ce_byte     (ce_byte),
    .ce_start    (ce_start),
    .ce_done     (ce_done),
    .ce_abort    (ce_abort),
    .ce_type0    (ce_type0),
    .ce_type1    (ce_type1),
    .ce_data     (ce_bytes),
    .ce_slot     (ce_tb_slot),
    .unknown     (unknown)
  );

  // CE port
  wire [1:0] ce_pushed;

  ce_extract u_ce (
    .clk        (clk),
    .reset      (rst_core),
    .scan_en    (scan_en),
    .clk_d2     (clk_d2),
    .reset_d2   (rst_d2),
    .advance    (advance),
    .ce_byte    (ce_byte),
    .ce_start   (ce_start),
    .ce_done    (ce_done),
    .ce_abort   (ce_abort),
    .ce_type0   (ce_type0),
    .ce_type1   (ce_type1),
    .ce_bytes   (ce_bytes),
    .ce_tb_slot (ce_tb_slot),
    .hold       (ce_hold),
    .ce_pushed  (ce_pushed),
    .ce_valid   (ce_valid),
    .ce_type    (ce_type),
    .ce_data    (ce_data),
    .ce_slot    (ce_slot)
  );

  // RLC and PDCP headers
  wire [1:0]  rlc_lanes;
  wire [15:0] rlc_data;
  wire        rlc_sop;
  wire        rlc_eop;
  wire        rlc_trunc;
  wire [5:0]  rlc_lcid;
  wire [3:0]  rlc_bearer;
  wire        rlc_pdcp18;
  wire        rlc_complete;
  wire        rlc_first_segment;
  wire [15:0] rlc_pdcp_length;
  wire [1:0]  rlc_pdcp;
  wire [1:0]  rlc_index0;
  wire [1:0]  rlc_index1;

  rlc_strip u_rlc (
    .clk               (clk),
    .reset             (rst_core),
    .advance           (advance),
    .sdu_lanes         (sdu_lanes),
    .sdu_data          (sdu_data),
    .sdu_sop           (sdu_sop),
    .sdu_eop           (sdu_eop),
    .sdu_trunc         (sdu_trunc),
    .sdu_lcid          (sdu_lcid),
    .sdu_length        (sdu_length),
    .sdu_cfg           (sdu_cfg),
    .rlc_lanes         (rlc_lanes),
    .rlc_data          (rlc_data),
    .rlc_sop           (rlc_sop),
    .rlc_eop           (rlc_eop),
    .rlc_trunc         (rlc_trunc),
    .rlc_lcid          (rlc_lcid),
    .rlc_bearer        (rlc_bearer),
    .rlc_pdcp18        (rlc_pdcp18),
    .rlc_complete      (rlc_complete),
    .rlc_first_segment (rlc_first_segment),
    .rlc_pdcp_length   (rlc_pdcp_length),
    .rlc_pdcp          (rlc_pdcp),
    .rlc_index0        (rlc_index0),
    .rlc_index1        (rlc_index1)
  );

  wire [1:0]  pdu_lanes;
  wire [15:0] pdu_data;
  wire        pdu_start;
  wire        pdu_end;
  wire        pdu_trunc;
  wire [15:0] pdu_length;
  wire [3:0]  pdu_bearer;
  wire        pdu_sn18;
  wire [17:0] pdu_sn;
  wire        forward_valid;
  wire [1:0]  seg_lanes;
  wire        seg_sop;
  wire        seg_eop;
  wire        seg_drop;
  wire [5:0]  seg_lcid_in;
  wire        count_valid;
  wire        count_line;
  wire [5:0]  count_lcid;
  wire [15:0] count_bytes;

  pdcp_sn u_pdcp (
    .clk               (clk),
    .reset             (rst_core),
    .advance           (advance),
    .rlc_lanes         (rlc_lanes),
    .rlc_data          (rlc_data),
    .rlc_sop           (rlc_sop),
    .rlc_eop           (rlc_eop),
    .rlc_trunc         (rlc_trunc),
    .rlc_lcid          (rlc_lcid),
    .rlc_bearer        (rlc_bearer),
    .rlc_pdcp18        (rlc_pdcp18),
    .rlc_complete      (rlc_complete),
    .rlc_first_segment (rlc_first_segment),
    .rlc_pdcp_length   (rlc_pdcp_length),
    .rlc_pdcp          (rlc_pdcp),
    .rlc_index0        (rlc_index0),
    .rlc_index1        (rlc_index1),
    .line_lanes        (pdu_lanes),
    .line_data         (pdu_data),
    .line_start        (pdu_start),
    .line_end          (pdu_end),
    .line_trunc        (pdu_trunc),
    .line_length       (pdu_length),
    .line_bearer       (pdu_bearer),
    .line_sn18         (pdu_sn18),
    .line_sn           (pdu_sn),
    .forward_valid     (forward_valid),
    .seg_lanes         (seg_lanes),
    .seg_sop           (seg_sop),
    .seg_eop           (seg_eop),
    .seg_drop          (seg_drop),
    .seg_lcid          (seg_lcid_in),
    .count_valid       (count_valid),
    .count_line        (count_line),
    .count_lcid        (count_lcid),
    .count_bytes       (count_bytes)
  );

  // Segment port
  segment_packer u_segment (
    .clk          (clk),
    .reset        (rst_core),
    .scan_en      (scan_en),
    .clk_d2       (clk_d2),
    .reset_d2     (rst_d2),
    .advance      (advance),
    .seg_lanes    (seg_lanes),
    .seg_bytes_in (pdu_data),
    .seg_sop      (seg_sop),
    .seg_eop      (seg_eop),
    .seg_drop     (seg_drop),
    .seg_lcid_in  (seg_lcid_in),
    .hold         (seg_hold),
    .seg_valid    (seg_valid),
    .seg_first    (seg_first),
    .seg_last     (seg_last),
    .seg_data     (seg_data),
    .seg_bytes    (seg_bytes),
    .seg_lcid     (seg_lcid)
  );

  // Line port
  line_packer u_line (
    .clk            (clk),
    .reset          (rst_core),
    .scan_en        (scan_en),
    .clk_d2         (clk_d2),
    .reset_d2       (rst_d2),
    .advance        (advance),
    .line_lanes     (pdu_lanes),
    .line_bytes_in  (pdu_data),
    .line_start     (pdu_start),
    .line_end       (pdu_end),
    .line_trunc     (pdu_trunc),
    .line_length_in (pdu_length),
    .line_bearer_in (pdu_bearer),
    .line_sn18_in   (pdu_sn18),
    .line_sn_in     (pdu_sn),
    .forward_valid  (forward_valid),
    .hold           (line_hold),
    .line_valid     (line_valid),
    .line_first     (line_first),
    .line_last      (line_last),
    .line_data      (line_data),
    .line_bytes     (line_bytes),
    .line_length    (line_length),
    .line_bearer    (line_bearer),
    .line_sn        (line_sn),
    .line_sn18      (line_sn18),
    .line_forwarded (line_forwarded),
    .line_credit    (line_credit)
  );

  // LCID table and configuration port
  wire cfg_ack_q;

  lcid_table #(
    .LOGICAL_CHANNELS (LOGICAL_CHANNELS)
  ) u_table (
    .clk         (clk),
    .reset       (rst_core),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack_q),
    .cfg_rdata   (cfg_rdata),
    .lookup_lcid (lookup_lcid),
    .lookup_cfg  (lookup_cfg),
    .count_valid (count_valid & advance),
    .count_lcid  (count_lcid),
    .count_line  (count_line),
    .count_bytes (count_bytes),
    .tb_dup      (tb_dup),
    .unknown     (unknown & advance),
    .ce_pushed   (ce_pushed)
  );

  assign cfg_ack = cfg_ack_q & ~rst_core;

  // Relay for the farther carrier
  line_relay u_relay (
    .clk                      (clk),
    .reset                    (rst_core),
    .clk_d2                   (clk_d2),
    .reset_d2                 (rst_d2),
    .relay_in_line_valid      (relay_in_line_valid),
    .relay_in_line_first      (relay_in_line_first),
    .relay_in_line_last       (relay_in_line_last),
    .relay_in_line_data       (relay_in_line_data),
    .relay_in_line_bytes      (relay_in_line_bytes),
    .relay_in_line_length     (relay_in_line_length),
    .relay_in_line_bearer     (relay_in_line_bearer),
    .relay_in_line_sn         (relay_in_line_sn),
    .relay_in_line_sn18       (relay_in_line_sn18),
    .relay_in_line_forwarded  (relay_in_line_forwarded),
    .relay_in_line_credit     (relay_in_line_credit),
    .relay_in_cfg_valid       (relay_in_cfg_valid),
    .relay_in_cfg_write       (relay_in_cfg_write),
    .relay_in_cfg_addr        (relay_in_cfg_addr),
    .relay_in_cfg_wdata       (relay_in_cfg_wdata),
    .relay_in_cfg_ack         (relay_in_cfg_ack),
    .relay_in_cfg_rdata       (relay_in_cfg_rdata),
    .relay_out_line_valid     (relay_out_line_valid),
    .relay_out_line_first     (relay_out_line_first),
    .relay_out_line_last      (relay_out_line_last),
    .relay_out_line_data      (relay_out_line_data),
    .relay_out_line_bytes     (relay_out_line_bytes),
    .relay_out_line_length    (relay_out_line_length),
    .relay_out_line_bearer    (relay_out_line_bearer),
    .relay_out_line_sn        (relay_out_line_sn),
    .relay_out_line_sn18      (relay_out_line_sn18),
    .relay_out_line_forwarded (relay_out_line_forwarded),
    .relay_out_line_credit    (relay_out_line_credit),
    .relay_out_cfg_valid      (relay_out_cfg_valid),
    .relay_out_cfg_write      (relay_out_cfg_write),
    .relay_out_cfg_addr       (relay_out_cfg_addr),
    .relay_out_cfg_wdata      (relay_out_cfg_wdata),
    .relay_out_cfg_ack        (relay_out_cfg_ack),
    .relay_out_cfg_rdata      (relay_out_cfg_rdata)
  );

endmodule
