// Egress: released PDUs out to the cipher engine, one line per credit.
// The line reader walks each PDU's chunks through the link table and takes
// the next descriptor in the same cycle as a PDU's last line, so lines leave
// back to back across PDU, chunk and bearer boundaries. Bank data comes back
// three cycles after the read, in step with the line's descriptor fields.
module egress (
  input  wire         clk,
  input  wire         reset,

  // Release queue input
  input  wire         rel_valid,
  output wire         rel_ready,
  input  wire [3:0]   rel_bearer,
  input  wire [31:0]  rel_count,
  input  wire [1:0]   rel_carrier,
  input  wire [7:0]   rel_first_chunk,
  input  wire [7:0]   rel_last_chunk,
  input  wire [13:0]  rel_length,

  // Bank reads
  output wire         read_valid,
  output wire [1:0]   read_bank,
  output wire [7:0]   read_row,
  input  wire [511:0] bank_read_data,

  // Link table
  output wire         link_read_valid,
  output wire [7:0]   link_read_chunk,
  input  wire [7:0]   link_read_next,

  // Chunk free
  output reg          egress_free_valid,
  output reg  [1:0]   egress_free_carrier,
  output reg  [7:0]   egress_free_first_chunk,
  output reg  [7:0]   egress_free_last_chunk,
  output reg  [13:0]  egress_free_length,

  // Egress port
  input  wire         eg_credit,
  output wire         eg_valid,
  output wire         eg_first,
  output wire         eg_last,
  output reg  [127:0] eg_data,
  output reg  [3:0]   eg_bytes,
  output reg  [3:0]   eg_bearer,
  output reg  [31:0]  eg_count,
  output reg  [13:0]  eg_length
);

  localparam QUEUE_DEPTH = 2;
  localparam ENTRY_WIDTH = 68;

  // Release queue
  // Two entries are enough for one descriptor per cycle, because rel_ready
  // depends only on the fill.
  reg  [ENTRY_WIDTH-1:0] queue [0:QUEUE_DEPTH-1];
  reg                    queue_write;
  reg                    queue_read;
  reg  [1:0]             queue_fill;
  wire                   queue_valid = queue_fill != 2'd0;
  wire                   queue_push  = rel_valid && rel_ready;
  wire                   queue_pop;

  assign rel_ready = queue_fill != QUEUE_DEPTH && !reset;

  always @(posedge clk) begin
    if (queue_push)
      queue[queue_write] <= {rel_bearer, rel_count, rel_carrier, rel_first_chunk, rel_last_chunk, rel_length};
  end

  always @(posedge clk) begin
    if (reset) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_fill  <= 2'd0;
    end else begin
      if (queue_push)
        queue_write <= !queue_write;
      if (queue_pop)
        queue_read <= !queue_read;
      queue_fill <= queue_fill + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  wire [ENTRY_WIDTH-1:0] next_pdu = queue[queue_read];

  // Credits
  reg       credit_in;
  reg [7:0] credits;

  // Line reader
  reg        active;
  reg [3:0]  bearer;
  reg [31:0] count;
  reg [1:0]  carrier;
  reg [7:0]  first_chunk;
  reg [7:0]  last_chunk;
  reg [13:0] length;
  reg [7:0]  chunk;
  reg [1:0]  slot;
  reg [9:0]  lines_left;
  reg        at_first;
  reg [7:0]  next_chunk;
  reg        next_known;

  wire issue     = active && credits != 8'd0;
  wire last_line = lines_left == 10'd0;
  wire load      = queue_valid && (!active || (issue && last_line));
  assign queue_pop = load;

  wire [13:0] next_length = next_pdu[13:0];
  wire [3:0]  final_byte  = length[3:0] - 4'd1;

  always @(posedge clk) begin
    if (reset)
      credit_in <= 1'b0;
    else
      credit_in <= eg_credit;
  end

  always @(posedge clk) begin
    if (reset)
      credits <= 8'd0;
    else
      credits <= credits + {7'd0, credit_in} - {7'd0, issue};
  end

  // The next chunk is looked up once per chunk, in the first cycle spent in
  // it, at least three cycles before the reader moves on.
  assign link_read_valid = active && !next_known && chunk != last_chunk;
  assign link_read_chunk = chunk;

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (issue && last_line) begin
      active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      bearer      <= next_pdu[67:64];
      count       <= next_pdu[63:32];
      carrier     <= next_pdu[31:30];
      first_chunk <= next_pdu[29:22];
      last_chunk  <= next_pdu[21:14];
      length      <= next_length;
      chunk       <= next_pdu[29:22];
      slot        <= 2'd0;
      lines_left  <= next_length[13:4] - {9'd0, next_length[3:0] == 4'd0};
      at_first    <= 1'b1;
      next_known  <= 1'b0;
    end else begin
      if (issue) begin
        slot       <= slot + 2'd1;
        lines_left <= lines_left - 10'd1;
        at_first   <= 1'b0;
      end
      if (issue && slot == 2'd3) begin
        chunk      <= next_chunk;
        next_known <= 1'b0;
      end else if (link_read_valid) begin
        next_known <= 1'b1;
      end
    end
    if (link_read_valid)
      next_chunk <= link_read_next;
  end

  assign read_valid = issue;
  assign read_bank  = chunk[1:0] + slot;
  assign read_row   = chunk;

  // Chunk free
  // The free leaves one cycle after the last read, and the chunks cannot be
  // written again before that read has reached its SRAM.
  always @(posedge clk) begin
    if (reset)
      egress_free_valid <= 1'b0;
    else
      egress_free_valid <= issue && last_line;
  end

  always @(posedge clk) begin
    egress_free_carrier     <= carrier;
    egress_free_first_chunk <= first_chunk;
    egress_free_last_chunk  <= last_chunk;
    egress_free_length      <= length;
  end

  // Line fields wait two cycles for the bank data
  reg        lane_valid [0:1];
  reg        lane_first [0:1];
  reg        lane_last [0:1];
  reg [3:0]  lane_bytes [0:1];
  reg [1:0]  lane_bank [0:1];
  reg [3:0]  lane_bearer [0:1];
  reg [31:0] lane_count [0:1];
  reg [13:0] lane_length [0:1];

  always @(posedge clk) begin
    if (reset) begin
      lane_valid[0] <= 1'b0;
      lane_valid[1] <= 1'b0;
    end else begin
      lane_valid[0] <= issue;
      lane_valid[1] <= lane_valid[0];
    end
    lane_first[0]  <= at_first;
    lane_last[0]   <= last_line;
    lane_bytes[0]  <= last_line ? final_byte : 4'hf;
    lane_bank[0]   <= read_bank;
    lane_bearer[0] <= bearer;
    lane_count[0]  <= count;
    lane_length[0] <= length;
    lane_first[1]  <= lane_first[0];
    lane_last[1]   <= lane_last[0];
    lane_bytes[1]  <= lane_bytes[0];
    lane_bank[1]   <= lane_bank[0];
    lane_bearer[1] <= lane_bearer[0];
    lane_count[1]  <= lane_count[0];
    lane_length[1] <= lane_length[0];
  end

  // Output register
  reg eg_valid_q;
  reg eg_first_q;
  reg eg_last_q;

  always @(posedge clk) begin
    if (reset)
      eg_valid_q <= 1'b0;
    else
      eg_valid_q <= lane_valid[1];
    eg_first_q <= lane_first[1];
    eg_last_q  <= lane_last[1];
    eg_data    <= bank_read_data[128*lane_bank[1] +: 128];
    eg_bytes   <= lane_bytes[1];
    eg_bearer  <= lane_bearer[1];
    eg_count   <= lane_count[1];
    eg_length  <= lane_length[1];
  end

  // First and last are qualified by valid, so they are never unknown after
  // reset although the line registers themselves have no reset.
  assign eg_valid = eg_valid_q && !reset;
  assign eg_first = eg_first_q && eg_valid;
  assign eg_last  = eg_last_q && eg_valid;

endmodule
