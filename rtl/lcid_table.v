// Per-LCID configuration and receive counters, carrier counters and the
// configuration port. Counter updates are a two-stage read-modify-write with
// the new sums forwarded to a following update of the same LCID. A request
// on the configuration port is acknowledged exactly three cycles later.
module lcid_table #(
  parameter LOGICAL_CHANNELS = 18
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg         cfg_ack,
  output reg  [31:0] cfg_rdata,
  input  wire [5:0]  lookup_lcid,
  output reg  [8:0]  lookup_cfg,
  input  wire        count_valid,
  input  wire [5:0]  count_lcid,
  input  wire        count_line,
  input  wire [15:0] count_bytes,
  input  wire        tb_dup,
  input  wire        unknown,
  input  wire [1:0]  ce_pushed
);

  localparam       N       = LOGICAL_CHANNELS;
  localparam [5:0] ENTRIES = LOGICAL_CHANNELS[5:0];

  // Entry words {config, segments, bytes, SDUs}, padded to 32 entries
  localparam W = 105;

  wire [W*32-1:0] entry_flat;
  wire [9*32-1:0] config_flat;

  integer level;
  integer node;

  reg [31:0] tb_dup_count;
  reg [31:0] unknown_count;
  reg [31:0] ce_count;

  // LCID lookup for the parser
  wire [4:0] lookup_index = lookup_lcid[4:0] - 5'd1;
  wire       lookup_hit   = (lookup_lcid != 6'd0) & (lookup_lcid <= ENTRIES);
  reg [9*32-1:0] lookup_tree;

  // The reads below are written as explicit binary mux trees, one index bit
  // per level, because a variable part-select synthesizes to a shifter.
  always @(*) begin
    lookup_tree = config_flat;
    for (level = 0; level < 5; level = level + 1)
      for (node = 0; node < (16 >> level); node = node + 1)
        lookup_tree[9*node +: 9] = lookup_index[level] ? lookup_tree[9*(2*node+1) +: 9] : lookup_tree[9*(2*node) +: 9];
    lookup_cfg = lookup_hit ? lookup_tree[8:0] : 9'd0;
  end

  // Counter update, read stage
  reg        update_valid;
  reg [5:0]  update_lcid;
  reg        update_line;
  reg [15:0] update_bytes;
  reg [31:0] update_sdus;
  reg [31:0] update_total;
  reg [31:0] update_segs;

  wire [31:0] sum_sdus  = update_sdus + {31'd0, update_line};
  wire [31:0] sum_total = update_total + (update_line ? {16'd0, update_bytes} : 32'd0);
  wire [31:0] sum_segs  = update_segs + {31'd0, ~update_line};

  wire [4:0]     count_index = count_lcid[4:0] - 5'd1;
  reg  [W*32-1:0] count_tree;

  always @(*) begin
    count_tree = entry_flat;
    for (level = 0; level < 5; level = level + 1)
      for (node = 0; node < (16 >> level); node = node + 1)
        count_tree[W*node +: 96] = count_index[level] ? count_tree[W*(2*node+1) +: 96] : count_tree[W*(2*node) +: 96];
  end

  wire [31:0] read_sdus  = count_tree[31:0];
  wire [31:0] read_total = count_tree[63:32];
  wire [31:0] read_segs  = count_tree[95:64];

  wire forward = update_valid & (update_lcid == count_lcid);

  always @(posedge clk) begin
    if (reset)
      update_valid <= 1'b0;
    else
      update_valid <= count_valid;
  end

  always @(posedge clk) begin
    if (count_valid) begin
      update_lcid  <= count_lcid;
      update_line  <= count_line;
      update_bytes <= count_bytes;
      update_sdus  <= forward ? sum_sdus : read_sdus;
      update_total <= forward ? sum_total : read_total;
      update_segs  <= forward ? sum_segs : read_segs;
    end
  end

  // Configuration request pipeline
  reg        request_valid;
  reg        request_write;
  reg [7:0]  request_addr;
  reg [8:0]  request_wdata;

  always @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= cfg_valid;
  end

  always @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata[8:0];
    end
  end

  wire [4:0] request_entry  = request_addr[6:2];
  wire       request_in_lch = ~request_addr[7] & ({1'b0, request_entry} < ENTRIES);
  wire       config_write   = request_valid & request_write & request_in_lch & (request_addr[1:0] == 2'd0);

  // Entries
  // Each entry has its own clock gates, so its registers need neither an
  // enable mux nor a reset gate. The gates run while reset is asserted, and
  // the shared write data is 0 then.
  wire [8:0]  config_data = reset ? 9'd0 : request_wdata;
  wire [31:0] sdus_data   = reset ? 32'd0 : sum_sdus;
  wire [31:0] total_data  = reset ? 32'd0 : sum_total;
  wire [31:0] segs_data   = reset ? 32'd0 : sum_segs;

  genvar e;
  generate
    for (e = 0; e < N; e = e + 1) begin : entry
      localparam [5:0] INDEX = e;

      wire config_clk;
      wire count_clk;
      reg [8:0]  config_q;
      reg [31:0] sdus_q;
      reg [31:0] total_q;
      reg [31:0] segs_q;

      clock_gate u_config_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (config_write & (request_entry == INDEX[4:0])),
        .test_enable (scan_en),
        .gclk        (config_clk)
      );

      clock_gate u_count_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (update_valid & (update_lcid == INDEX + 6'd1)),
        .test_enable (scan_en),
        .gclk        (count_clk)
      );

      always @(posedge config_clk) begin
        config_q <= config_data;
      end

      always @(posedge count_clk) begin
        sdus_q  <= sdus_data;
        total_q <= total_data;
        segs_q  <= segs_data;
      end

      assign config_flat[9*e +: 9] = config_q;
      assign entry_flat[W*e +: W]  = {config_q, segs_q, total_q, sdus_q};
    end

    if (N < 32) begin : padding
      assign config_flat[9*32-1:9*N] = {9*(32-N){1'b0}};
      assign entry_flat[W*32-1:W*N]  = {W*(32-N){1'b0}};
    end
  endgenerate

  // Carrier counters
  always @(posedge clk) begin
    if (reset) begin
      tb_dup_count  <= 32'd0;
      unknown_count <= 32'd0;
      ce_count      <= 32'd0;
    end else begin
      tb_dup_count  <= tb_dup_count + {31'd0, tb_dup};
      unknown_count <= unknown_count + {31'd0, unknown};
      ce_count      <= ce_count + {30'd0, ce_pushed};
    end
  end

  // Read, first stage: the entry and the carrier register
  reg        answer_valid;
  reg        answer_read;
  reg        answer_entry;
  reg [1:0]  answer_word;
  reg [31:0] answer_config;
  reg [31:0] answer_sdus;
  reg [31:0] answer_total;
  reg [31:0] answer_segs;
  reg [31:0] answer_carrier;

  reg [W*32-1:0] pick_tree;

  always @(*) begin
    pick_tree = entry_flat;
    for (level = 0; level < 5; level = level + 1)
      for (node = 0; node < (16 >> level); node = node + 1)
        pick_tree[W*node +: W] = request_entry[level] ? pick_tree[W*(2*node+1) +: W] : pick_tree[W*(2*node) +: W];
  end

  wire [8:0]  pick_config = pick_tree[104:96];
  wire [31:0] pick_sdus   = pick_tree[31:0];
  wire [31:0] pick_total  = pick_tree[63:32];
  wire [31:0] pick_segs   = pick_tree[95:64];

  reg [31:0] pick_carrier;

  always @(*) begin
    case (request_addr)
      8'd128:  pick_carrier = tb_dup_count;
      8'd129:  pick_carrier = unknown_count;
      8'd130:  pick_carrier = ce_count;
      default: pick_carrier = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (reset)
      answer_valid <= 1'b0;
    else
      answer_valid <= request_valid;
  end

  always @(posedge clk) begin
    if (request_valid) begin
      answer_read    <= ~request_write;
      answer_entry   <= request_in_lch;
      answer_word    <= request_addr[1:0];
      answer_config  <= {23'd0, pick_config};
      answer_sdus    <= pick_sdus;
      answer_total   <= pick_total;
      answer_segs    <= pick_segs;
      answer_carrier <= pick_carrier;
    end
  end

  // Read, second stage: the word
  reg [31:0] answer_word_data;

  always @(*) begin
    case (answer_word)
      2'd0:    answer_word_data = answer_config;
      2'd1:    answer_word_data = answer_sdus;
      2'd2:    answer_word_data = answer_total;
      default: answer_word_data = answer_segs;
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= answer_valid;
      if (answer_valid & answer_read)
        cfg_rdata <= answer_entry ? answer_word_data : answer_carrier;
      else
        cfg_rdata <= 32'd0;
    end
  end

endmodule
