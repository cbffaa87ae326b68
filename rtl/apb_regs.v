// APB slave and register file of the top.
// A transfer is passed to the core domain by a four-phase handshake on one
// request and one acknowledge bit; address and data stay still while the
// request is high, so they cross without synchronizers. The core side serves
// the top's registers itself and the partitions' registers over their
// configuration ports, one request at a time.
module apb_regs (
  input  wire         pclk,
  input  wire         presetn,
  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output reg  [31:0]  apb_prdata,
  output wire         apb_pready,
  output reg          apb_pslverr,

  input  wire         clk,
  input  wire         reset,
  input  wire         d2_edge_next,

  input  wire [8:0]   free_chunks,
  input  wire         oversize_pulse,
  input  wire         discard_pulse,
  input  wire         skip_pulse,

  output reg  [15:0]  bearer_enable,
  output reg  [15:0]  t_reordering,
  output reg          rx_write_valid,
  output reg  [3:0]   rx_write_bearer,
  output reg  [31:0]  rx_write_value,
  input  wire         rx_write_done,
  output reg          bearer_change_valid,
  output reg  [3:0]   bearer_change_bearer,
  output wire [3:0]   rx_read_bearer,
  input  wire [31:0]  rx_read_value,

  output reg  [3:0]   cfg_valid,
  output reg          cfg_write,
  output reg  [7:0]   cfg_addr,
  output reg  [31:0]  cfg_wdata,
  input  wire [3:0]   cfg_ack,
  input  wire [127:0] cfg_rdata
);

  localparam [31:0] CHIP_ID = 32'h534E0100;

  // APB side
  wire rst_pclk;
  wire ack_seen;
  wire core_in_reset;
  reg  request;
  reg  pready_q;
  reg  [11:0] request_addr;
  reg  [31:0] request_data;
  reg  request_write;
  reg  [31:0] response_data;
  reg  response_error;
  reg  ack;

  reset_sync u_reset_pclk (
    .clk   (pclk),
    .rst_n (presetn),
    .reset (rst_pclk)
  );

  sync_bit u_sync_ack (
    .clk   (pclk),
    .reset (rst_pclk),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_bit u_sync_core_reset (
    .clk   (pclk),
    .reset (rst_pclk),
    .d     (reset),
    .q     (core_in_reset)
  );

  // The APB side's copy of the core reset is cleared with presetn, so it
  // tells the core's state only once it has sampled the core reset through
  // both of its stages. Until then a transfer waits: it neither starts nor is
  // refused. A transfer just after presetn alone then completes normally,
  // and one while rst_n still holds the core ends with apb_pslverr.
  reg [1:0] core_known_stages;

  always @(posedge pclk) begin
    if (rst_pclk)
      core_known_stages <= 2'b00;
    else
      core_known_stages <= {core_known_stages[0], 1'b1};
  end

  wire core_known = core_known_stages[1];

  // A new request waits until the acknowledge of the previous one has fallen.
  // The acknowledge's copy may be cleared by presetn while the core still
  // holds it only for the time it takes the core to see the request fall,
  // which presetn's minimum length covers.
  wire transfer = apb_psel & ~pready_q & core_known;
  wire start    = transfer & ~request & ~ack_seen & ~core_in_reset;
  wire refuse   = transfer & apb_penable & core_in_reset;
  wire finish   = request & (ack_seen | core_in_reset);

  always @(posedge pclk) begin
    if (rst_pclk) begin
      request  <= 1'b0;
      pready_q <= 1'b0;
    end else begin
      request  <= start | (request & ~finish);
      pready_q <= refuse | finish;
    end
  end

  always @(posedge pclk) begin
    if (start) begin
      request_addr  <= apb_paddr;
      request_data  <= apb_pwdata;
      request_write <= apb_pwrite;
    end
  end

  always @(posedge pclk) begin
    if (rst_pclk) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else if (refuse | finish) begin
      apb_prdata  <= (core_in_reset | response_error | request_write) ? 32'd0 : response_data;
      apb_pslverr <= core_in_reset | response_error;
    end else begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end
  end

  assign apb_pready = pready_q & ~rst_pclk;

  // Core side
  localparam [2:0] CORE_START  = 3'd0;
  localparam [2:0] CORE_IDLE   = 3'd1;
  localparam [2:0] CORE_DECODE = 3'd2;
  localparam [2:0] CORE_CONFIG = 3'd3;
  localparam [2:0] CORE_RX     = 3'd4;
  localparam [2:0] CORE_ACK    = 3'd5;

  wire request_seen;
  reg  [2:0]  core_state;
  reg  [11:0] addr;
  reg  [31:0] wdata;
  reg         write;
  reg  [1:0]  carrier;

  // The request synchronizer is left out of the core reset, so the first
  // cycle after it already shows a request that the reset cut off.
  sync_bit u_sync_request (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  // Address decode
  wire [3:0] bearer      = addr[5:2];
  wire       in_top      = addr[11:8] == 4'h0;
  wire       is_id       = in_top & (addr[7:2] == 6'h00);
  wire       is_timer    = in_top & (addr[7:2] == 6'h01);
  wire       is_status   = in_top & (addr[7:2] == 6'h02);
  wire       is_discard  = in_top & (addr[7:2] == 6'h03);
  wire       is_oversize = in_top & (addr[7:2] == 6'h04);
  wire       is_skip     = in_top & (addr[7:2] == 6'h05);
  wire       is_enable   = in_top & (addr[7:6] == 2'b10);
  wire       is_deliv    = in_top & (addr[7:6] == 2'b11);
  wire       is_channel  = (addr[11:10] == 2'b01) | (addr[11:10] == 2'b10);
  wire       is_carrier  = (addr[11:8] == 4'hC) & (addr[5:2] < 4'd3);
  wire       aligned     = addr[1:0] == 2'd0;
  wire       mapped      = aligned & (is_id | is_timer | is_status | is_discard | is_oversize | is_skip
                         | is_enable | is_deliv | is_channel | is_carrier);
  wire [1:0] channel_carrier = addr[10:9] - 2'd2;

  assign rx_read_bearer = bearer;

  // Only word 0 of an LCH entry is writable, so writes elsewhere in a
  // partition's range are dropped here and never reach its counters.
  wire to_partition = (is_channel & (~write | (addr[3:2] == 2'd0))) | (is_carrier & ~write);

  // Counters
  reg [31:0] discard_count;
  reg [31:0] oversize_count;
  reg [31:0] skip_count;

  always @(posedge clk) begin
    if (reset) begin
      discard_count  <= 32'd0;
      oversize_count <= 32'd0;
      skip_count     <= 32'd0;
    end else begin
      discard_count  <= discard_count + {31'd0, discard_pulse};
      oversize_count <= oversize_count + {31'd0, d2_edge_next & oversize_pulse};
      skip_count     <= skip_count + {31'd0, skip_pulse};
    end
  end

  // Read data of the top's registers
  reg [31:0] top_data;

  always @(*) begin
    top_data = 32'd0;
    if (is_id)
      top_data = CHIP_ID;
    if (is_timer)
      top_data = {16'd0, t_reordering};
    if (is_status)
      top_data = {23'd0, free_chunks};
    if (is_discard)
      top_data = discard_count;
    if (is_oversize)
      top_data = oversize_count;
    if (is_skip)
      top_data = skip_count;
    if (is_enable)
      top_data = {31'd0, bearer_enable[bearer]};
    if (is_deliv)
      top_data = rx_read_value;
  end

  // Core state machine
  // After a core reset a request still high belongs to a transfer that the
  // reset cut off, so it is answered with an error and not carried out.
  always @(posedge clk) begin
    if (reset) begin
      core_state          <= CORE_START;
      ack                 <= 1'b0;
      response_error      <= 1'b0;
      cfg_valid           <= 4'd0;
      rx_write_valid      <= 1'b0;
      bearer_change_valid <= 1'b0;
      bearer_enable       <= 16'd0;
      t_reordering        <= 16'h0040;
    end else begin
      cfg_valid           <= 4'd0;
      bearer_change_valid <= 1'b0;
      case (core_state)
        CORE_START: begin
          if (request_seen) begin
            response_error <= 1'b1;
            ack            <= 1'b1;
            core_state     <= CORE_ACK;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_seen)
            core_state <= CORE_DECODE;
        end
        CORE_DECODE: begin
          response_error <= ~mapped;
          if (mapped & to_partition) begin
            cfg_valid  <= 4'd1 << carrier;
            core_state <= CORE_CONFIG;
          end else if (mapped & is_deliv & write) begin
            rx_write_valid <= 1'b1;
            core_state     <= CORE_RX;
          end else begin
            ack        <= 1'b1;
            core_state <= CORE_ACK;
            if (write & is_timer)
              t_reordering <= wdata[15:0];
            if (write & is_enable) begin
              bearer_enable[bearer] <= wdata[0];
              bearer_change_valid   <= 1'b1;
            end
          end
        end
        CORE_CONFIG: begin
          if (|cfg_ack) begin
            ack        <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_RX: begin
          // A transfer aborted by presetn drops its RX_DELIV write here.
          if (rx_write_done) begin
            rx_write_valid      <= 1'b0;
            bearer_change_valid <= 1'b1;
            ack                 <= 1'b1;
            core_state          <= CORE_ACK;
          end else if (~request_seen) begin
            rx_write_valid <= 1'b0;
            core_state     <= CORE_IDLE;
          end
        end
        default: begin
          if (~request_seen) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields
  always @(posedge clk) begin
    if (core_state == CORE_IDLE) begin
      addr  <= request_addr;
      wdata <= request_data;
      write <= request_write;
    end
  end

  always @(*) begin
    carrier = is_carrier ? addr[7:6] : channel_carrier;
  end

  always @(posedge clk) begin
    if (core_state == CORE_DECODE) begin
      response_data        <= top_data;
      cfg_write            <= write;
      cfg_addr             <= is_carrier ? {6'b100000, addr[3:2]} : {1'b0, addr[8:2]};
      cfg_wdata            <= wdata;
      rx_write_bearer      <= bearer;
      rx_write_value       <= wdata;
      bearer_change_bearer <= bearer;
    end
    if ((core_state == CORE_CONFIG) & (|cfg_ack))
      response_data <= cfg_rdata[32*carrier +: 32];
  end

endmodule
