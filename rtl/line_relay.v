// One register stage each way for the farther carrier's line and
// configuration buses
module line_relay (
  input  wire         clk,
  input  wire         reset,
  input  wire         clk_d2,
  input  wire         reset_d2,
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
  output reg          relay_in_cfg_write,
  output reg  [7:0]   relay_in_cfg_addr,
  output reg  [31:0]  relay_in_cfg_wdata,
  input  wire         relay_in_cfg_ack,
  input  wire [31:0]  relay_in_cfg_rdata,
  output wire         relay_out_line_valid,
  output reg          relay_out_line_first,
  output reg          relay_out_line_last,
  output reg  [127:0] relay_out_line_data,
  output reg  [3:0]   relay_out_line_bytes,
  output reg  [13:0]  relay_out_line_length,
  output reg  [3:0]   relay_out_line_bearer,
  output reg  [17:0]  relay_out_line_sn,
  output reg          relay_out_line_sn18,
  output reg          relay_out_line_forwarded,
  input  wire         relay_out_line_credit,
  input  wire         relay_out_cfg_valid,
  input  wire         relay_out_cfg_write,
  input  wire [7:0]   relay_out_cfg_addr,
  input  wire [31:0]  relay_out_cfg_wdata,
  output wire         relay_out_cfg_ack,
  output reg  [31:0]  relay_out_cfg_rdata
);

  // Line bus and credit, d2
  reg line_valid_q;
  reg credit_q;

  always @(posedge clk_d2) begin
    if (reset_d2) begin
      line_valid_q <= 1'b0;
      credit_q     <= 1'b0;
    end else begin
      line_valid_q <= relay_in_line_valid;
      credit_q     <= relay_out_line_credit;
    end
  end

  always @(posedge clk_d2) begin
    relay_out_line_first     <= relay_in_line_first;
    relay_out_line_last      <= relay_in_line_last;
    relay_out_line_data      <= relay_in_line_data;
    relay_out_line_bytes     <= relay_in_line_bytes;
    relay_out_line_length    <= relay_in_line_length;
    relay_out_line_bearer    <= relay_in_line_bearer;
    relay_out_line_sn        <= relay_in_line_sn;
    relay_out_line_sn18      <= relay_in_line_sn18;
    relay_out_line_forwarded <= relay_in_line_forwarded;
  end

  assign relay_out_line_valid = line_valid_q & ~reset_d2;
  assign relay_in_line_credit = credit_q & ~reset_d2;

  // Configuration request and answer, core
  reg cfg_valid_q;
  reg cfg_ack_q;

  always @(posedge clk) begin
    if (reset) begin
      cfg_valid_q <= 1'b0;
      cfg_ack_q   <= 1'b0;
    end else begin
      cfg_valid_q <= relay_out_cfg_valid;
      cfg_ack_q   <= relay_in_cfg_ack;
    end
  end

  always @(posedge clk) begin
    relay_in_cfg_write  <= relay_out_cfg_write;
    relay_in_cfg_addr   <= relay_out_cfg_addr;
    relay_in_cfg_wdata  <= relay_out_cfg_wdata;
    relay_out_cfg_rdata <= relay_in_cfg_rdata;
  end

  assign relay_in_cfg_valid = cfg_valid_q & ~reset;
  assign relay_out_cfg_ack  = cfg_ack_q & ~reset;

endmodule
