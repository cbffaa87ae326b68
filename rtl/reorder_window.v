// Reorder window of the 16 bearers: valid bitmaps in flops, descriptors in
// four register files. Bit j of a bearer's bitmap stands for COUNT RX_DELIV+j,
// so a release step shifts the bitmap down by one and the head bit is always
// bit 0. The window test, duplicate test and bit set of a descriptor are done
// in one cycle against the bitmap as the same cycle's release step leaves it,
// so two copies of one COUNT can never both be stored.
module reorder_window (
  input  wire         clk,
  input  wire         reset,

  input  wire         cand_valid,
  input  wire [1:0]   cand_carrier,
  input  wire [3:0]   cand_bearer,
  input  wire [15:0]  cand_bearer_select,
  input  wire [31:0]  cand_offset_select,
  input  wire         cand_below,
  input  wire         cand_zero,
  input  wire         cand_far,
  input  wire         cand_stale,
  input  wire [4:0]   cand_index,
  input  wire [18:0]  cand_next_count,
  input  wire         cand_forwarded,
  input  wire [7:0]   cand_first_chunk,
  input  wire [7:0]   cand_last_chunk,
  input  wire [13:0]  cand_length,
  output wire         verdict_discard,
  output wire         verdict_park,
  output wire         step_cancel,

  input  wire [15:0]  bearer_enable,
  input  wire [15:0]  step_select,
  input  wire         read_enable,
  input  wire [3:0]   read_bearer,
  input  wire [4:0]   read_pointer,
  output wire [32:0]  read_descriptor,

  output wire [15:0]  head_bits,
  output wire [15:0]  next_bits,
  output wire [15:0]  busy_bits,
  output wire [15:0]  upper_busy_bits,

  output reg          received_valid,
  output reg  [3:0]   received_bearer,
  output reg  [18:0]  received_next_count,
  output reg          discard_pulse
);

  reg [31:0] bitmap [0:15];

  // Window test
  // A step of this bearer in the same cycle is taken first: the COUNT at
  // RX_DELIV is then below the window, and RX_DELIV+32 stays parked because
  // its register file row is being read by that step.
  reg [31:0] row;

  always @(*) begin : p_row
    integer n;
    row = 32'd0;
    for (n = 0; n < 16; n = n + 1) begin
      if (cand_bearer_select[n])
        row = row | bitmap[n];
    end
  end

  wire enabled   = |(bearer_enable & cand_bearer_select);

  // A step that would skip the COUNT held here is cancelled for this cycle,
  // so the PDU is stored and the next step delivers it.
  wire        step_here  = |(step_select & cand_bearer_select);
  wire        step_holds = |(step_select & head_bits);
  assign      step_cancel = cand_valid & ~cand_stale & enabled & cand_zero & step_here & ~step_holds;
  wire [15:0] step_taken = step_cancel ? 16'd0 : step_select;
  wire        stepping   = step_here & ~step_cancel;

  wire duplicate = |(row & cand_offset_select);
  wire below     = cand_below | (cand_zero & stepping);

  wire verdict_insert = cand_valid & ~cand_stale & enabled & ~below & ~cand_far & ~duplicate;

  assign verdict_park    = cand_valid & (cand_stale | (enabled & ~below & cand_far));
  assign verdict_discard = cand_valid & ~cand_stale & (~enabled | below | (~cand_far & duplicate));

  // Bitmaps
  wire [31:0] set_bits = stepping ? {1'b0, cand_offset_select[31:1]} : cand_offset_select;

  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_bearer
      wire [31:0] shifted = step_taken[b] ? {1'b0, bitmap[b][31:1]} : bitmap[b];
      wire        insert_here = verdict_insert & cand_bearer_select[b];

      always @(posedge clk) begin
        if (reset)
          bitmap[b] <= 32'd0;
        else
          bitmap[b] <= shifted | (insert_here ? set_bits : 32'd0);
      end

      assign head_bits[b]       = bitmap[b][0];
      assign next_bits[b]       = bitmap[b][1];
      assign upper_busy_bits[b] = |bitmap[b][31:1];
      assign busy_bits[b]       = |bitmap[b];
    end
  endgenerate

  // Descriptor store
  wire [63:0] write_data = {31'd0, cand_forwarded, cand_carrier, cand_first_chunk, cand_last_chunk, cand_length};
  wire [6:0]  write_address = {cand_bearer[1:0], cand_index};
  wire [6:0]  read_address  = {read_bearer[1:0], read_pointer};
  wire [63:0] read_data [0:3];
  reg  [1:0]  read_file;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_file
      window_ram u_file (
        .clk           (clk),
        .write_enable  (verdict_insert & (cand_bearer[3:2] == b)),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable & (read_bearer[3:2] == b)),
        .read_address  (read_address),
        .read_data     (read_data[b])
      );
    end
  endgenerate

  always @(posedge clk) begin
    read_file <= read_bearer[3:2];
  end

  assign read_descriptor = read_data[read_file][32:0];

  // Events for RX_NEXT and the counters
  always @(posedge clk) begin
    if (reset) begin
      received_valid <= 1'b0;
      discard_pulse  <= 1'b0;
    end else begin
      received_valid <= verdict_insert | (verdict_park & ~cand_stale);
      discard_pulse  <= verdict_discard & ~cand_forwarded;
    end
  end

  always @(posedge clk) begin
    received_bearer     <= cand_bearer;
    received_next_count <= cand_next_count;
  end

endmodule
