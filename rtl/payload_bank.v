// One payload bank: 256 lines of 128 bits in two SRAMs, one access per cycle
module payload_bank (
  input  wire         clk,
  input  wire         reset,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   row,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  // Request register beside the macros
  reg         enable_q;
  reg         write_q;
  reg [7:0]   row_q;
  reg [127:0] data_q;

  always @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q  <= write;
    end
    row_q  <= row;
    data_q <= write_data;
  end

  // Bytes 0 to 7
  payload_ram u_low (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (row_q),
    .write_data (data_q[63:0]),
    .read_data  (read_data[63:0])
  );

  // Bytes 8 to 15
  payload_ram u_high (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (row_q),
    .write_data (data_q[127:64]),
    .read_data  (read_data[127:64])
  );

endmodule
