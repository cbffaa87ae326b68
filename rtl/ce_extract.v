// Assembles MAC CEs from the parser's CE stream and pushes them to the d2 CE
// port through an eight-entry FIFO. Two CEs can complete in one word (a
// one-byte CE followed by a DRX command), so the FIFO takes two writes per
// core cycle and raises hold while fewer than four entries are sure to be free.
module ce_extract (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        clk_d2,
  input  wire        reset_d2,
  input  wire        advance,
  input  wire [1:0]  ce_byte,
  input  wire [1:0]  ce_start,
  input  wire [1:0]  ce_done,
  input  wire        ce_abort,
  input  wire [2:0]  ce_type0,
  input  wire [2:0]  ce_type1,
  input  wire [15:0] ce_bytes,
  input  wire [15:0] ce_tb_slot,
  output reg         hold,
  output wire [1:0]  ce_pushed,
  output wire        ce_valid,
  output reg  [2:0]  ce_type,
  output reg  [31:0] ce_data,
  output reg  [15:0] ce_slot
);

  localparam WIDTH = 51;

  // Byte assembly
  reg [31:0] partial;
  reg [1:0]  position;

  wire [7:0] byte0 = ce_bytes[7:0];
  wire [7:0] byte1 = ce_bytes[15:8];

  // Byte lanes by case rather than an indexed part-select, whose shifted
  // mask Yosys writes out in a form that simulates wrongly for lane 3.
  function [31:0] place_byte;
    input [31:0] word;
    input [1:0]  lane;
    input [7:0]  value;
    begin
      place_byte = word;
      case (lane)
        2'd0: place_byte[7:0]   = value;
        2'd1: place_byte[15:8]  = value;
        2'd2: place_byte[23:16] = value;
        default: place_byte[31:24] = value;
      endcase
    end
  endfunction

  wire [31:0] base0     = ce_start[0] ? 32'd0 : partial;
  wire [1:0]  position0 = ce_start[0] ? 2'd0 : position;
  wire [31:0] with0     = place_byte(base0, position0, byte0);

  wire [31:0] after0     = ce_done[0] ? 32'd0 : (ce_byte[0] ? with0 : partial);
  wire [1:0]  position_a = ce_done[0] ? 2'd0 : (ce_byte[0] ? position0 + 2'd1 : position);
  wire [31:0] base1      = ce_start[1] ? 32'd0 : after0;
  wire [1:0]  position1  = ce_start[1] ? 2'd0 : position_a;
  wire [31:0] with1      = place_byte(base1, position1, byte1);

  wire [31:0] data0 = ce_byte[0] ? with0 : 32'd0;
  wire [31:0] data1 = ce_byte[1] ? with1 : 32'd0;

  always @(posedge clk) begin
    if (reset | (advance & ce_abort)) begin
      partial  <= 32'd0;
      position <= 2'd0;
    end else if (advance) begin
      if (ce_done[1]) begin
        partial  <= 32'd0;
        position <= 2'd0;
      end else if (ce_byte[1]) begin
        partial  <= with1;
        position <= position1 + 2'd1;
      end else begin
        partial  <= after0;
        position <= position_a;
      end
    end
  end

  // FIFO, written on core and read on d2
  reg [3:0] write_pointer;
  reg [3:0] read_pointer;

  wire             push0 = advance & ce_done[0];
  wire             push1 = advance & ce_done[1];
  wire [WIDTH-1:0] entry0 = {ce_tb_slot, ce_type0, data0};
  wire [WIDTH-1:0] entry1 = {ce_tb_slot, ce_type1, data1};
  wire [2:0]       slot_a = write_pointer[2:0];
  wire [2:0]       slot_b = write_pointer[2:0] + 3'd1;

  wire [2:0]         slot_1 = push0 ? slot_b : slot_a;
  wire [WIDTH*8-1:0] entries;

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : entry
      localparam [2:0] INDEX = e;

      wire            entry_clk;
      wire            take0 = push0 & (slot_a == INDEX);
      wire            take1 = push1 & (slot_1 == INDEX);
      reg [WIDTH-1:0] stored;

      clock_gate u_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (take0 | take1),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        stored <= take1 ? entry1 : entry0;
      end

      assign entries[WIDTH*e +: WIDTH] = stored;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      write_pointer <= 4'd0;
    else
      write_pointer <= write_pointer + {3'd0, push0} + {3'd0, push1};
  end

  assign ce_pushed = {push0 & push1, push0 ^ push1};

  wire [3:0] used = write_pointer - read_pointer;

  always @(posedge clk) begin
    if (reset)
      hold <= 1'b0;
    else
      hold <= used > 4'd4;
  end

  // CE port
  reg  valid_q;
  wire pop = (write_pointer != read_pointer) & ~reset_d2;

  always @(posedge clk_d2) begin
    if (reset_d2) begin
      read_pointer <= 4'd0;
      valid_q      <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {3'd0, pop};
      valid_q      <= pop;
    end
  end

  reg [WIDTH*8-1:0] head_tree;
  integer level;
  integer node;

  always @(*) begin
    head_tree = entries;
    for (level = 0; level < 3; level = level + 1)
      for (node = 0; node < (4 >> level); node = node + 1)
        head_tree[WIDTH*node +: WIDTH] = read_pointer[level] ? head_tree[WIDTH*(2*node+1) +: WIDTH] : head_tree[WIDTH*(2*node) +: WIDTH];
  end

  wire [WIDTH-1:0] head = head_tree[WIDTH-1:0];

  always @(posedge clk_d2) begin
    if (pop) begin
      ce_data <= head[31:0];
      ce_type <= head[34:32];
      ce_slot <= head[50:35];
    end
  end

  assign ce_valid = valid_q & ~reset_d2;

endmodule
