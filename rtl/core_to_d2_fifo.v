// Four-entry FIFO written on the core clock and read on d2. Each entry has
// its own clock gate instead of an enable mux per bit. hold asks the writer
// to stop once the entries in use and the writer's staged entry fill the
// FIFO, so a cleared hold leaves room for one more write. hold_next is the
// same flag a cycle early, for a writer that registers it with its own terms.
module core_to_d2_fifo #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,
  input  wire             clk_d2,
  input  wire             reset_d2,
  input  wire             write,
  input  wire [WIDTH-1:0] write_data,
  input  wire             staged,
  output wire             hold_next,
  output reg              hold,
  input  wire             read_enable,
  output wire             pop,
  output wire [WIDTH-1:0] head,
  output reg              popped
);

  reg [2:0] write_pointer;
  reg [2:0] read_pointer;

  // Entries
  wire [WIDTH*4-1:0] entries;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : entry
      localparam [1:0] INDEX = e;

      wire            entry_clk;
      reg [WIDTH-1:0] stored;

      clock_gate u_gate (
        .clk         (clk),
        .reset       (reset),
        .enable      (write & (write_pointer[1:0] == INDEX)),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        stored <= write_data;
      end

      assign entries[WIDTH*e +: WIDTH] = stored;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      write_pointer <= 3'd0;
    else if (write)
      write_pointer <= write_pointer + 3'd1;
  end

  // Back-pressure
  wire [2:0] used = write_pointer - read_pointer;

  assign hold_next = ({1'b0, used} + {3'd0, staged}) >= 4'd4;

  always @(posedge clk) begin
    if (reset)
      hold <= 1'b0;
    else
      hold <= hold_next;
  end

  // d2 read side
  assign pop = (write_pointer != read_pointer) & read_enable & ~reset_d2;

  always @(posedge clk_d2) begin
    if (reset_d2) begin
      read_pointer <= 3'd0;
      popped       <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {2'd0, pop};
      popped       <= pop;
    end
  end

  assign head = read_pointer[1] ? (read_pointer[0] ? entries[WIDTH*3 +: WIDTH] : entries[WIDTH*2 +: WIDTH])
                                : (read_pointer[0] ? entries[WIDTH*1 +: WIDTH] : entries[0 +: WIDTH]);

endmodule
