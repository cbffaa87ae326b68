// Snowbell-MAC top: four carrier partitions, the shared line buffer, the
// reorder window with its release, and the APB registers.
module snowbell (
  input  wire         clk_core,
  input  wire         div_sync,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out,

  input  wire [63:0]  in0_data,
  input  wire         in0_valid,
  input  wire         in0_first,
  input  wire         in0_last,
  input  wire [2:0]   in0_bytes,
  input  wire [3:0]   in0_harq,
  input  wire         in0_ndi,
  input  wire [15:0]  in0_slot,
  output wire         in0_ready,
  output wire         ce0_valid,
  output wire [2:0]   ce0_type,
  output wire [31:0]  ce0_data,
  output wire [15:0]  ce0_slot,
  output wire         seg0_valid,
  output wire         seg0_first,
  output wire         seg0_last,
  output wire [31:0]  seg0_data,
  output wire [1:0]   seg0_bytes,
  output wire [5:0]   seg0_lcid,

  input  wire [63:0]  in1_data,
  input  wire         in1_valid,
  input  wire         in1_first,
  input  wire         in1_last,
  input  wire [2:0]   in1_bytes,
  input  wire [3:0]   in1_harq,
  input  wire         in1_ndi,
  input  wire [15:0]  in1_slot,
  output wire         in1_ready,
  output wire         ce1_valid,
  output wire [2:0]   ce1_type,
  output wire [31:0]  ce1_data,
  output wire [15:0]  ce1_slot,
  output wire         seg1_valid,
  output wire         seg1_first,
  output wire         seg1_last,
  output wire [31:0]  seg1_data,
  output wire [1:0]   seg1_bytes,
  output wire [5:0]   seg1_lcid,

  input  wire [63:0]  in2_data,
  input  wire         in2_valid,
  input  wire         in2_first,
  input  wire         in2_last,
  input  wire [2:0]   in2_bytes,
  input  wire [3:0]   in2_harq,
  input  wire         in2_ndi,
  input  wire [15:0]  in2_slot,
  output wire         in2_ready,
  output wire         ce2_valid,
  output wire [2:0]   ce2_type,
  output wire [31:0]  ce2_data,
  output wire [15:0]  ce2_slot,
  output wire         seg2_valid,
  output wire         seg2_first,
  output wire         seg2_last,
  output wire [31:0]  seg2_data,
  output wire [1:0]   seg2_bytes,
  output wire [5:0]   seg2_lcid,

  input  wire [63:0]  in3_data,
  input  wire         in3_valid,
  input  wire         in3_first,
  input  wire         in3_last,
  input  wire [2:0]   in3_bytes,
  input  wire [3:0]   in3_harq,
  input  wire         in3_ndi,
  input  wire [15:0]  in3_slot,
  output wire         in3_ready,
  output wire         ce3_valid,
  output wire [2:0]   ce3_type,
  output wire [31:0]  ce3_data,
  output wire [15:0]  ce3_slot,
  output wire         seg3_valid,
  output wire         seg3_first,
  output wire         seg3_last,
  output wire [31:0]  seg3_data,
  output wire [1:0]   seg3_bytes,
  output wire [5:0]   seg3_lcid,

  output wire         eg_valid,
  output wire         eg_first,
  output wire         eg_last,
  output wire [127:0] eg_data,
  output wire [3:0]   eg_bytes,
  output wire [3:0]   eg_bearer,
  output wire [31:0]  eg_count,
  output wire [13:0]  eg_length,
  input  wire         eg_credit,

  input  wire         pclk,
  input  wire         presetn,
  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr
);

  // Clocks and resets
  wire clk_root;
  wire clk_d2;
  wire div_sync_partition;
  wire rst_core;
  wire rst_d2;
  wire d2_edge_next;

  top_clocks u_clocks (
    .clk_core           (clk_core),
    .div_sync           (div_sync),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .clk_root           (clk_root),
    .clk_d2             (clk_d2),
    .div_sync_partition (div_sync_partition),
    .rst_core           (rst_core),
    .rst_d2             (rst_d2),
    .d2_edge_next       (d2_edge_next)
  );

  // Line ports as the top sees them, carrier k at slice k
  wire [3:0]   line_valid;
  wire [3:0]   line_last;
  wire [511:0] line_data;
  wire [55:0]  line_length;
  wire [15:0]  line_bearer;
  wire [71:0]  line_sn;
  wire [3:0]   line_sn18;
  wire [3:0]   line_forwarded;
  wire [3:0]   line_credit;

  // Configuration ports
  wire [3:0]   cfg_valid;
  wire         cfg_write;
  wire [7:0]   cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [3:0]   cfg_ack;
  wire [127:0] cfg_rdata;

  // Relays from carrier 0 into carrier 1 and from carrier 3 into carrier 2
  wire          carrier0_line_valid;
  wire          carrier0_line_first;
  wire          carrier0_line_last;
  wire [127:0]  carrier0_line_data;
  wire [3:0]    carrier0_line_bytes;
  wire [13:0]   carrier0_line_length;
  wire [3:0]    carrier0_line_bearer;
  wire [17:0]   carrier0_line_sn;
  wire          carrier0_line_sn18;
  wire          carrier0_line_forwarded;
  wire          carrier0_line_credit;
  wire          carrier0_cfg_valid;
  wire          carrier0_cfg_write;
  wire [7:0]    carrier0_cfg_addr;
  wire [31:0]   carrier0_cfg_wdata;
  wire          carrier0_cfg_ack;
  wire [31:0]   carrier0_cfg_rdata;

  wire          carrier3_line_valid;
  wire          carrier3_line_first;
  wire          carrier3_line_last;
  wire [127:0]  carrier3_line_data;
  wire [3:0]    carrier3_line_bytes;
  wire [13:0]   carrier3_line_length;
  wire [3:0]    carrier3_line_bearer;
  wire [17:0]   carrier3_line_sn;
  wire          carrier3_line_sn18;
  wire          carrier3_line_forwarded;
  wire          carrier3_line_credit;
  wire          carrier3_cfg_valid;
  wire          carrier3_cfg_write;
  wire [7:0]    carrier3_cfg_addr;
  wire [31:0]   carrier3_cfg_wdata;
  wire          carrier3_cfg_ack;
  wire [31:0]   carrier3_cfg_rdata;

  // Partitions
  // The crossbar needs neither line_first nor line_bytes, so both stay open
  // here, as do the relay ports at the two ends of the row.
  carrier u_carrier0 (
    .clk_core                 (clk_core),
    .div_sync                 (div_sync_partition),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[3:0]),
    .scan_out                 (scan_out[3:0]),
    .in_data                  (in0_data),
    .in_valid                 (in0_valid),
    .in_first                 (in0_first),
    .in_last                  (in0_last),
    .in_bytes                 (in0_bytes),
    .in_harq                  (in0_harq),
    .in_ndi                   (in0_ndi),
    .in_slot                  (in0_slot),
    .in_ready                 (in0_ready),
    .ce_valid                 (ce0_valid),
    .ce_type                  (ce0_type),
    .ce_data                  (ce0_data),
    .ce_slot                  (ce0_slot),
    .seg_valid                (seg0_valid),
    .seg_data                 (seg0_data),
    .seg_first                (seg0_first),
    .seg_last                 (seg0_last),
    .seg_bytes                (seg0_bytes),
    .seg_lcid                 (seg0_lcid),
    .line_valid               (carrier0_line_valid),
    .line_first               (carrier0_line_first),
    .line_last                (carrier0_line_last),
    .line_data                (carrier0_line_data),
    .line_bytes               (carrier0_line_bytes),
    .line_length              (carrier0_line_length),
    .line_bearer              (carrier0_line_bearer),
    .line_sn                  (carrier0_line_sn),
    .line_sn18                (carrier0_line_sn18),
    .line_forwarded           (carrier0_line_forwarded),
    .line_credit              (carrier0_line_credit),
    .cfg_valid                (carrier0_cfg_valid),
    .cfg_write                (carrier0_cfg_write),
    .cfg_addr                 (carrier0_cfg_addr),
    .cfg_wdata                (carrier0_cfg_wdata),
    .cfg_ack                  (carrier0_cfg_ack),
    .cfg_rdata                (carrier0_cfg_rdata),
    .relay_in_line_valid      (1'b0),
    .relay_in_line_first      (1'b0),
    .relay_in_line_last       (1'b0),
    .relay_in_line_data       (128'd0),
    .relay_in_line_bytes      (4'd0),
    .relay_in_line_length     (14'd0),
    .relay_in_line_bearer     (4'd0),
    .relay_in_line_sn         (18'd0),
    .relay_in_line_sn18       (1'b0),
    .relay_in_line_forwarded  (1'b0),
    .relay_in_line_credit     (),
    .relay_in_cfg_valid       (),
    .relay_in_cfg_write       (),
    .relay_in_cfg_addr        (),
    .relay_in_cfg_wdata       (),
    .relay_in_cfg_ack         (1'b0),
    .relay_in_cfg_rdata       (32'd0),
    .relay_out_line_valid     (),
    .relay_out_line_first     (),
    .relay_out_line_last      (),
    .relay_out_line_data      (),
    .relay_out_line_bytes     (),
    .relay_out_line_length    (),
    .relay_out_line_bearer    (),
    .relay_out_line_sn        (),
    .relay_out_line_sn18      (),
    .relay_out_line_forwarded (),
    .relay_out_line_credit    (1'b0),
    .relay_out_cfg_valid      (1'b0),
    .relay_out_cfg_write      (1'b0),
    .relay_out_cfg_addr       (8'd0),
    .relay_out_cfg_wdata      (32'd0),
    .relay_out_cfg_ack        (),
    .relay_out_cfg_rdata      ()
  );

  carrier u_carrier1 (
    .clk_core                 (clk_core),
    .div_sync                 (div_sync_partition),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[7:4]),
    .scan_out                 (scan_out[7:4]),
    .in_data                  (in1_data),
    .in_valid                 (in1_valid),
    .in_first                 (in1_first),
    .in_last                  (in1_last),
    .in_bytes                 (in1_bytes),
    .in_harq                  (in1_harq),
    .in_ndi                   (in1_ndi),
    .in_slot                  (in1_slot),
    .in_ready                 (in1_ready),
    .ce_valid                 (ce1_valid),
    .ce_type                  (ce1_type),
    .ce_data                  (ce1_data),
    .ce_slot                  (ce1_slot),
    .seg_valid                (seg1_valid),
    .seg_data                 (seg1_data),
    .seg_first                (seg1_first),
    .seg_last                 (seg1_last),
    .seg_bytes                (seg1_bytes),
    .seg_lcid                 (seg1_lcid),
    .line_valid               (line_valid[1]),
    .line_first               (),
    .line_last                (line_last[1]),
    .line_data                (line_data[255:128]),
    .line_bytes               (),
    .line_length              (line_length[27:14]),
    .line_bearer              (line_bearer[7:4]),
    .line_sn                  (line_sn[35:18]),
    .line_sn18                (line_sn18[1]),
    .line_forwarded           (line_forwarded[1]),
    .line_credit              (line_credit[1]),
    .cfg_valid                (cfg_valid[1]),
    .cfg_write                (cfg_write),
    .cfg_addr                 (cfg_addr),
    .cfg_wdata                (cfg_wdata),
    .cfg_ack                  (cfg_ack[1]),
    .cfg_rdata                (cfg_rdata[63:32]),
    .relay_in_line_valid      (carrier0_line_valid),
    .relay_in_line_first      (carrier0_line_first),
    .relay_in_line_last       (carrier0_line_last),
    .relay_in_line_data       (carrier0_line_data),
    .relay_in_line_bytes      (carrier0_line_bytes),
    .relay_in_line_length     (carrier0_line_length),
    .relay_in_line_bearer     (carrier0_line_bearer),
    .relay_in_line_sn         (carrier0_line_sn),
    .relay_in_line_sn18       (carrier0_line_sn18),
    .relay_in_line_forwarded  (carrier0_line_forwarded),
    .relay_in_line_credit     (carrier0_line_credit),
    .relay_in_cfg_valid       (carrier0_cfg_valid),
    .relay_in_cfg_write       (carrier0_cfg_write),
    .relay_in_cfg_addr        (carrier0_cfg_addr),
    .relay_in_cfg_wdata       (carrier0_cfg_wdata),
    .relay_in_cfg_ack         (carrier0_cfg_ack),
    .relay_in_cfg_rdata       (carrier0_cfg_rdata),
    .relay_out_line_valid     (line_valid[0]),
    .relay_out_line_first     (),
    .relay_out_line_last      (line_last[0]),
    .relay_out_line_data      (line_data[127:0]),
    .relay_out_line_bytes     (),
    .relay_out_line_length    (line_length[13:0]),
    .relay_out_line_bearer    (line_bearer[3:0]),
    .relay_out_line_sn        (line_sn[17:0]),
    .relay_out_line_sn18      (line_sn18[0]),
    .relay_out_line_forwarded (line_forwarded[0]),
    .relay_out_line_credit    (line_credit[0]),
    .relay_out_cfg_valid      (cfg_valid[0]),
    .relay_out_cfg_write      (cfg_write),
    .relay_out_cfg_addr       (cfg_addr),
    .relay_out_cfg_wdata      (cfg_wdata),
    .relay_out_cfg_ack        (cfg_ack[0]),
    .relay_out_cfg_rdata      (cfg_rdata[31:0])
  );

  carrier u_carrier2 (
    .clk_core                 (clk_core),
    .div_sync                 (div_sync_partition),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[11:8]),
    .scan_out                 (scan_out[11:8]),
    .in_data                  (in2_data),
    .in_valid                 (in2_valid),
    .in_first                 (in2_first),
    .in_last                  (in2_last),
    .in_bytes                 (in2_bytes),
    .in_harq                  (in2_harq),
    .in_ndi                   (in2_ndi),
    .in_slot                  (in2_slot),
    .in_ready                 (in2_ready),
    .ce_valid                 (ce2_valid),
    .ce_type                  (ce2_type),
    .ce_data                  (ce2_data),
    .ce_slot                  (ce2_slot),
    .seg_valid                (seg2_valid),
    .seg_data                 (seg2_data),
    .seg_first                (seg2_first),
    .seg_last                 (seg2_last),
    .seg_bytes                (seg2_bytes),
    .seg_lcid                 (seg2_lcid),
    .line_valid               (line_valid[2]),
    .line_first               (),
    .line_last                (line_last[2]),
    .line_data                (line_data[383:256]),
    .line_bytes               (),
    .line_length              (line_length[41:28]),
    .line_bearer              (line_bearer[11:8]),
    .line_sn                  (line_sn[53:36]),
    .line_sn18                (line_sn18[2]),
    .line_forwarded           (line_forwarded[2]),
    .line_credit              (line_credit[2]),
    .cfg_valid                (cfg_valid[2]),
    .cfg_write                (cfg_write),
    .cfg_addr                 (cfg_addr),
    .cfg_wdata                (cfg_wdata),
    .cfg_ack                  (cfg_ack[2]),
    .cfg_rdata                (cfg_rdata[95:64]),
    .relay_in_line_valid      (carrier3_line_valid),
    .relay_in_line_first      (carrier3_line_first),
    .relay_in_line_last       (carrier3_line_last),
    .relay_in_line_data       (carrier3_line_data),
    .relay_in_line_bytes      (carrier3_line_bytes),
    .relay_in_line_length     (carrier3_line_length),
    .relay_in_line_bearer     (carrier3_line_bearer),
    .relay_in_line_sn         (carrier3_line_sn),
    .relay_in_line_sn18       (carrier3_line_sn18),
    .relay_in_line_forwarded  (carrier3_line_forwarded),
    .relay_in_line_credit     (carrier3_line_credit),
    .relay_in_cfg_valid       (carrier3_cfg_valid),
    .relay_in_cfg_write       (carrier3_cfg_write),
    .relay_in_cfg_addr        (carrier3_cfg_addr),
    .relay_in_cfg_wdata       (carrier3_cfg_wdata),
    .relay_in_cfg_ack         (carrier3_cfg_ack),
    .relay_in_cfg_rdata       (carrier3_cfg_rdata),
    .relay_out_line_valid     (line_valid[3]),
    .relay_out_line_first     (),
    .relay_out_line_last      (line_last[3]),
    .relay_out_line_data      (line_data[511:384]),
    .relay_out_line_bytes     (),
    .relay_out_line_length    (line_length[55:42]),
    .relay_out_line_bearer    (line_bearer[15:12]),
    .relay_out_line_sn        (line_sn[71:54]),
    .relay_out_line_sn18      (line_sn18[3]),
    .relay_out_line_forwarded (line_forwarded[3]),
    .relay_out_line_credit    (line_credit[3]),
    .relay_out_cfg_valid      (cfg_valid[3]),
    .relay_out_cfg_write      (cfg_write),
    .relay_out_cfg_addr       (cfg_addr),
    .relay_out_cfg_wdata      (cfg_wdata),
    .relay_out_cfg_ack        (cfg_ack[3]),
    .relay_out_cfg_rdata      (cfg_rdata[127:96])
  );

  carrier u_carrier3 (
    .clk_core                 (clk_core),
    .div_sync                 (div_sync_partition),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .scan_in                  (scan_in[15:12]),
    .scan_out                 (scan_out[15:12]),
    .in_data                  (in3_data),
    .in_valid                 (in3_valid),
    .in_first                 (in3_first),
    .in_last                  (in3_last),
    .in_bytes                 (in3_bytes),
    .in_harq                  (in3_harq),
    .in_ndi                   (in3_ndi),
    .in_slot                  (in3_slot),
    .in_ready                 (in3_ready),
    .ce_valid                 (ce3_valid),
    .ce_type                  (ce3_type),
    .ce_data                  (ce3_data),
    .ce_slot                  (ce3_slot),
    .seg_valid                (seg3_valid),
    .seg_data                 (seg3_data),
    .seg_first                (seg3_first),
    .seg_last                 (seg3_last),
    .seg_bytes                (seg3_bytes),
    .seg_lcid                 (seg3_lcid),
    .line_valid               (carrier3_line_valid),
    .line_first               (carrier3_line_first),
    .line_last                (carrier3_line_last),
    .line_data                (carrier3_line_data),
    .line_bytes               (carrier3_line_bytes),
    .line_length              (carrier3_line_length),
    .line_bearer              (carrier3_line_bearer),
    .line_sn                  (carrier3_line_sn),
    .line_sn18                (carrier3_line_sn18),
    .line_forwarded           (carrier3_line_forwarded),
    .line_credit              (carrier3_line_credit),
    .cfg_valid                (carrier3_cfg_valid),
    .cfg_write                (carrier3_cfg_write),
    .cfg_addr                 (carrier3_cfg_addr),
    .cfg_wdata                (carrier3_cfg_wdata),
    .cfg_ack                  (carrier3_cfg_ack),
    .cfg_rdata                (carrier3_cfg_rdata),
    .relay_in_line_valid      (1'b0),
    .relay_in_line_first      (1'b0),
    .relay_in_line_last       (1'b0),
    .relay_in_line_data       (128'd0),
    .relay_in_line_bytes      (4'd0),
    .relay_in_line_length     (14'd0),
    .relay_in_line_bearer     (4'd0),
    .relay_in_line_sn         (18'd0),
    .relay_in_line_sn18       (1'b0),
    .relay_in_line_forwarded  (1'b0),
    .relay_in_line_credit     (),
    .relay_in_cfg_valid       (),
    .relay_in_cfg_write       (),
    .relay_in_cfg_addr        (),
    .relay_in_cfg_wdata       (),
    .relay_in_cfg_ack         (1'b0),
    .relay_in_cfg_rdata       (32'd0),
    .relay_out_line_valid     (),
    .relay_out_line_first     (),
    .relay_out_line_last      (),
    .relay_out_line_data      (),
    .relay_out_line_bytes     (),
    .relay_out_line_length    (),
    .relay_out_line_bearer    (),
    .relay_out_line_sn        (),
    .relay_out_line_sn18      (),
    .relay_out_line_forwarded (),
    .relay_out_line_credit    (1'b0),
    .relay_out_cfg_valid      (1'b0),
    .relay_out_cfg_write      (1'b0),
    .relay_out_cfg_addr       (8'd0),
    .relay_out_cfg_wdata      (32'd0),
    .relay_out_cfg_ack        (),
    .relay_out_cfg_rdata      ()
  );

  assign scan_out[19:16] = 4'd0;

  // Line buffer
  wire [3:0]   resv_valid;
  wire [55:0]  resv_length;
  wire [3:0]   resv_grant;
  wire [3:0]   resv_drop;
  wire [3:0]   open_valid;
  wire [31:0]  open_chunk;
  wire [3:0]   chunk_done;
  wire         read_valid;
  wire [1:0]   read_bank;
  wire [7:0]   read_row;
  wire [3:0]   bank_enable;
  wire [3:0]   bank_write;
  wire [31:0]  bank_row;
  wire [511:0] bank_data;
  wire [511:0] bank_read_data;
  wire [3:0]   desc_valid;
  wire [3:0]   desc_ready;
  wire [15:0]  desc_bearer;
  wire [71:0]  desc_sn;
  wire [3:0]   desc_sn18;
  wire [3:0]   desc_forwarded;
  wire [31:0]  desc_first_chunk;
  wire [31:0]  desc_last_chunk;
  wire [55:0]  desc_length;
  wire         link_read_valid;
  wire [7:0]   link_read_chunk;
  wire [7:0]   link_read_next;
  wire         egress_free_valid;
  wire [1:0]   egress_free_carrier;
  wire [7:0]   egress_free_first_chunk;
  wire [7:0]   egress_free_last_chunk;
  wire [13:0]  egress_free_length;
  wire         free_valid;
  wire         free_ready;
  wire [1:0]   free_carrier;
  wire [7:0]   free_first_chunk;
  wire [7:0]   free_last_chunk;
  wire [13:0]  free_length;
  wire [8:0]   free_chunks;
  wire         oversize_pulse;

  write_crossbar u_crossbar (
    .clk              (clk_d2),
    .reset            (rst_d2),
    .scan_en          (scan_en),
    .line_valid       (line_valid),
    .line_last        (line_last),
    .line_data        (line_data),
    .line_length      (line_length),
    .line_bearer      (line_bearer),
    .line_sn          (line_sn),
    .line_sn18        (line_sn18),
    .line_forwarded   (line_forwarded),
    .line_credit      (line_credit),
    .resv_valid       (resv_valid),
    .resv_length      (resv_length),
    .resv_grant       (resv_grant),
    .resv_drop        (resv_drop),
    .open_valid       (open_valid),
    .open_chunk       (open_chunk),
    .chunk_done       (chunk_done),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_row         (bank_row),
    .bank_data        (bank_data),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_bearer      (desc_bearer),
    .desc_sn          (desc_sn),
    .desc_sn18        (desc_sn18),
    .desc_forwarded   (desc_forwarded),
    .desc_first_chunk (desc_first_chunk),
    .desc_last_chunk  (desc_last_chunk),
    .desc_length      (desc_length)
  );

  chunk_alloc u_alloc (
    .clk                     (clk_d2),
    .reset                   (rst_d2),
    .scan_en                 (scan_en),
    .resv_valid              (resv_valid),
    .resv_length             (resv_length),
    .resv_grant              (resv_grant),
    .resv_drop               (resv_drop),
    .open_valid              (open_valid),
    .open_chunk              (open_chunk),
    .chunk_done              (chunk_done),
    .link_read_valid         (link_read_valid),
    .link_read_chunk         (link_read_chunk),
    .link_read_next          (link_read_next),
    .egress_free_valid       (egress_free_valid),
    .egress_free_carrier     (egress_free_carrier),
    .egress_free_first_chunk (egress_free_first_chunk),
    .egress_free_last_chunk  (egress_free_last_chunk),
    .egress_free_length      (egress_free_length),
    .free_valid              (free_valid),
    .free_ready              (free_ready),
    .free_carrier            (free_carrier),
    .free_first_chunk        (free_first_chunk),
    .free_last_chunk         (free_last_chunk),
    .free_length             (free_length),
    .free_chunks             (free_chunks),
    .oversize_pulse          (oversize_pulse)
  );

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      payload_bank u_bank (
        .clk        (clk_d2),
        .reset      (rst_d2),
        .enable     (bank_enable[b]),
        .write      (bank_write[b]),
        .row        (bank_row[8*b +: 8]),
        .write_data (bank_data[128*b +: 128]),
        .read_data  (bank_read_data[128*b +: 128])
      );
    end
  endgenerate

  // Reorder window and release
  wire         rel_valid;
  wire         rel_ready;
  wire [3:0]   rel_bearer;
  wire [31:0]  rel_count;
  wire [1:0]   rel_carrier;
  wire [7:0]   rel_first_chunk;
  wire [7:0]   rel_last_chunk;
  wire [13:0]  rel_length;
  wire [3:0]   deliv_read_bearer;
  wire [18:0]  deliv_read_value;
  wire [3:0]   rx_read_bearer;
  wire [31:0]  rx_read_value;
  wire         issue_hold;
  wire         step_taken;
  wire         step_cancel;
  wire         recheck_pending;
  wire [3:0]   step_bearer;
  wire [15:0]  step_select;
  wire [4:0]   step_pointer;
  wire         read_enable;
  wire [32:0]  read_descriptor;
  wire         cand_valid;
  wire [1:0]   cand_carrier;
  wire [3:0]   cand_bearer;
  wire [15:0]  cand_bearer_select;
  wire [31:0]  cand_offset_select;
  wire         cand_below;
  wire         cand_zero;
  wire         cand_far;
  wire         cand_stale;
  wire [4:0]   cand_index;
  wire [18:0]  cand_next_count;
  wire         cand_forwarded;
  wire [7:0]   cand_first_chunk;
  wire [7:0]   cand_last_chunk;
  wire [13:0]  cand_length;
  wire         verdict_discard;
  wire         verdict_park;
  wire [15:0]  head_bits;
  wire [15:0]  next_bits;
  wire [15:0]  busy_bits;
  wire [15:0]  upper_busy_bits;
  wire         received_valid;
  wire [3:0]   received_bearer;
  wire [18:0]  received_next_count;
  wire         discard_pulse;
  wire         skip_pulse;
  wire [15:0]  bearer_enable;
  wire [15:0]  t_reordering;
  wire         rx_write_valid;
  wire [3:0]   rx_write_bearer;
  wire [31:0]  rx_write_value;
  wire         rx_write_done;
  wire         bearer_change_valid;
  wire [3:0]   bearer_change_bearer;

  count_derive u_count (
    .clk                  (clk_root),
    .reset                (rst_core),
    .scan_en              (scan_en),
    .d2_edge_next         (d2_edge_next),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_bearer          (desc_bearer),
    .desc_sn              (desc_sn),
    .desc_sn18            (desc_sn18),
    .desc_forwarded       (desc_forwarded),
    .desc_first_chunk     (desc_first_chunk),
    .desc_last_chunk      (desc_last_chunk),
    .desc_length          (desc_length),
    .deliv_read_bearer    (deliv_read_bearer),
    .deliv_read_value     (deliv_read_value),
    .issue_hold           (issue_hold),
    .step_valid           (step_taken),
    .step_bearer          (step_bearer),
    .step_pointer         (step_pointer),
    .bearer_change_valid  (bearer_change_valid),
    .bearer_change_bearer (bearer_change_bearer),
    .cand_valid           (cand_valid),
    .cand_carrier         (cand_carrier),
    .cand_bearer          (cand_bearer),
    .cand_bearer_select   (cand_bearer_select),
    .cand_offset_select   (cand_offset_select),
    .cand_below           (cand_below),
    .cand_zero            (cand_zero),
    .cand_far             (cand_far),
    .cand_stale           (cand_stale),
    .cand_index           (cand_index),
    .cand_next_count      (cand_next_count),
    .cand_forwarded       (cand_forwarded),
    .cand_first_chunk     (cand_first_chunk),
    .cand_last_chunk      (cand_last_chunk),
    .cand_length          (cand_length),
    .verdict_discard      (verdict_discard),
    .verdict_park         (verdict_park),
    .free_valid           (free_valid),
    .free_ready           (free_ready),
    .free_carrier         (free_carrier),
    .free_first_chunk     (free_first_chunk),
    .free_last_chunk      (free_last_chunk),
    .free_length          (free_length),
    .recheck_pending      (recheck_pending)
  );

  reorder_window u_window (
    .clk                 (clk_root),
    .reset               (rst_core),
    .cand_valid          (cand_valid),
    .cand_carrier        (cand_carrier),
    .cand_bearer         (cand_bearer),
    .cand_bearer_select  (cand_bearer_select),
    .cand_offset_select  (cand_offset_select),
    .cand_below          (cand_below),
    .cand_zero           (cand_zero),
    .cand_far            (cand_far),
    .cand_stale          (cand_stale),
    .cand_index          (cand_index),
    .cand_next_count     (cand_next_count),
    .cand_forwarded      (cand_forwarded),
    .cand_first_chunk    (cand_first_chunk),
    .cand_last_chunk     (cand_last_chunk),
    .cand_length         (cand_length),
    .verdict_discard     (verdict_discard),
    .verdict_park        (verdict_park),
    .step_cancel         (step_cancel),
    .bearer_enable       (bearer_enable),
    .step_select         (step_select),
    .read_enable         (read_enable),
    .read_bearer         (step_bearer),
    .read_pointer        (step_pointer),
    .read_descriptor     (read_descriptor),
    .head_bits           (head_bits),
    .next_bits           (next_bits),
    .busy_bits           (busy_bits),
    .upper_busy_bits     (upper_busy_bits),
    .received_valid      (received_valid),
    .received_bearer     (received_bearer),
    .received_next_count (received_next_count),
    .discard_pulse       (discard_pulse)
  );

  window_release u_release (
    .clk                 (clk_root),
    .reset               (rst_core),
    .scan_en             (scan_en),
    .d2_edge_next        (d2_edge_next),
    .bearer_enable       (bearer_enable),
    .t_reordering        (t_reordering),
    .head_bits           (head_bits),
    .next_bits           (next_bits),
    .busy_bits           (busy_bits),
    .upper_busy_bits     (upper_busy_bits),
    .received_valid      (received_valid),
    .received_bearer     (received_bearer),
    .received_next_count (received_next_count),
    .recheck_pending     (recheck_pending),
    .step_cancel         (step_cancel),
    .step_taken          (step_taken),
    .step_bearer         (step_bearer),
    .step_select         (step_select),
    .step_pointer        (step_pointer),
    .read_enable         (read_enable),
    .read_descriptor     (read_descriptor),
    .rel_valid           (rel_valid),
    .rel_ready           (rel_ready),
    .rel_bearer          (rel_bearer),
    .rel_count           (rel_count),
    .rel_carrier         (rel_carrier),
    .rel_first_chunk     (rel_first_chunk),
    .rel_last_chunk      (rel_last_chunk),
    .rel_length          (rel_length),
    .deliv_read_bearer   (deliv_read_bearer),
    .deliv_read_value    (deliv_read_value),
    .apb_read_bearer     (rx_read_bearer),
    .apb_read_value      (rx_read_value),
    .issue_hold          (issue_hold),
    .rx_write_valid      (rx_write_valid),
    .rx_write_bearer     (rx_write_bearer),
    .rx_write_value      (rx_write_value),
    .rx_write_done       (rx_write_done),
    .skip_pulse          (skip_pulse)
  );

  // Egress
  egress u_egress (
    .clk                     (clk_d2),
    .reset                   (rst_d2),
    .rel_valid               (rel_valid),
    .rel_ready               (rel_ready),
    .rel_bearer              (rel_bearer),
    .rel_count               (rel_count),
    .rel_carrier             (rel_carrier),
    .rel_first_chunk         (rel_first_chunk),
    .rel_last_chunk          (rel_last_chunk),
    .rel_length              (rel_length),
    .read_valid              (read_valid),
    .read_bank               (read_bank),
    .read_row                (read_row),
    .bank_read_data          (bank_read_data),
    .link_read_valid         (link_read_valid),
    .link_read_chunk         (link_read_chunk),
    .link_read_next          (link_read_next),
    .egress_free_valid       (egress_free_valid),
    .egress_free_carrier     (egress_free_carrier),
    .egress_free_first_chunk (egress_free_first_chunk),
    .egress_free_last_chunk  (egress_free_last_chunk),
    .egress_free_length      (egress_free_length),
    .eg_credit               (eg_credit),
    .eg_valid                (eg_valid),
    .eg_first                (eg_first),
    .eg_last                 (eg_last),
    .eg_data                 (eg_data),
    .eg_bytes                (eg_bytes),
    .eg_bearer               (eg_bearer),
    .eg_count                (eg_count),
    .eg_length               (eg_length)
  );

  // Registers
  apb_regs u_regs (
    .pclk                 (pclk),
    .presetn              (presetn),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk                  (clk_root),
    .reset                (rst_core),
    .d2_edge_next         (d2_edge_next),
    .free_chunks          (free_chunks),
    .oversize_pulse       (oversize_pulse),
    .discard_pulse        (discard_pulse),
    .skip_pulse           (skip_pulse),
    .bearer_enable        (bearer_enable),
    .t_reordering         (t_reordering),
    .rx_write_valid       (rx_write_valid),
    .rx_write_bearer      (rx_write_bearer),
    .rx_write_value       (rx_write_value),
    .rx_write_done        (rx_write_done),
    .bearer_change_valid  (bearer_change_valid),
    .bearer_change_bearer (bearer_change_bearer),
    .rx_read_bearer       (rx_read_bearer),
    .rx_read_value        (rx_read_value),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata)
  );

endmodule
