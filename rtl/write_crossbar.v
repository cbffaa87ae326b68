// Line ports of the four carriers into the four payload banks.
// Each port is registered at the edge and queued in its own write FIFO, whose
// freed entries go back to the partition as credits. A PDU's first line at the
// FIFO head reserves its chunks, then every line goes to bank (chunk + line)
// mod 4, row chunk, and the egress read wins every bank conflict.
// The descriptor is handed on only once the last line is in its bank, so no
// read can overtake a pending write.
module write_crossbar (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // Line ports, carrier k at slice k
  input  wire [3:0]   line_valid,
  input  wire [3:0]   line_last,
  input  wire [511:0] line_data,
  input  wire [55:0]  line_length,
  input  wire [15:0]  line_bearer,
  input  wire [71:0]  line_sn,
  input  wire [3:0]   line_sn18,
  input  wire [3:0]   line_forwarded,
  output wire [3:0]   line_credit,

  // Reservations and open chunks
  output wire [3:0]   resv_valid,
  output wire [55:0]  resv_length,
  input  wire [3:0]   resv_grant,
  input  wire [3:0]   resv_drop,
  input  wire [3:0]   open_valid,
  input  wire [31:0]  open_chunk,
  output wire [3:0]   chunk_done,

  // Egress read
  input  wire         read_valid,
  input  wire [1:0]   read_bank,
  input  wire [7:0]   read_row,

  // Bank requests
  output wire [3:0]   bank_enable,
  output wire [3:0]   bank_write,
  output wire [31:0]  bank_row,
  output wire [511:0] bank_data,

  // Descriptors
  output wire [3:0]   desc_valid,
  input  wire [3:0]   desc_ready,
  output wire [15:0]  desc_bearer,
  output wire [71:0]  desc_sn,
  output wire [3:0]   desc_sn18,
  output wire [3:0]   desc_forwarded,
  output wire [31:0]  desc_first_chunk,
  output wire [31:0]  desc_last_chunk,
  output wire [55:0]  desc_length
);

  localparam LINE_FIFO_DEPTH = 8;
  localparam ENTRY_WIDTH = 167;

  // Initial credits
  // The partition's credit counter starts at 0, so 16 cycles after reset we
  // send the FIFO depth as one pulse per cycle (counter values 16 to 19).
  reg [4:0] startup_count;

  always @(posedge clk) begin
    if (reset)
      startup_count <= 5'd0;
    else if (startup_count != 5'd16 + LINE_FIFO_DEPTH)
      startup_count <= startup_count + 5'd1;
  end

  wire startup_credit = startup_count[4] && startup_count[3] == 1'b0;

  // Per source
  wire [3:0]   write_request;
  wire [7:0]   write_bank;
  wire [31:0]  write_row;
  wire [511:0] write_data;
  wire [3:0]   write_grant;

  genvar k;
  genvar e;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_source

      // Edge register
      reg                   in_valid;
      reg [ENTRY_WIDTH-1:0] in_word;

      always @(posedge clk) begin
        if (reset)
          in_valid <= 1'b0;
        else
          in_valid <= line_valid[k];
        in_word <= {line_forwarded[k], line_sn18[k], line_sn[18*k+17:18*k], line_bearer[4*k+3:4*k], line_length[14*k+13:14*k], line_last[k], line_data[128*k+127:128*k]};
      end

      // Write FIFO
      // Each entry has its own clock gate, which saves a hold mux on every
      // stored bit. Credits keep the FIFO from overflowing.
      reg  [2:0]             write_pointer;
      reg  [2:0]             read_pointer;
      reg  [3:0]             fill;
      wire [LINE_FIFO_DEPTH-1:0] entry_clock;
      wire [ENTRY_WIDTH-1:0] entry_word [0:LINE_FIFO_DEPTH-1];

      for (e = 0; e < LINE_FIFO_DEPTH; e = e + 1) begin : g_entry
        localparam [2:0] SLOT = e;
        reg [ENTRY_WIDTH-1:0] word;

        clock_gate u_gate (
          .clk         (clk),
          .reset       (reset),
          .enable      (in_valid && write_pointer == SLOT),
          .test_enable (scan_en),
          .gclk        (entry_clock[e])
        );

        always @(posedge entry_clock[e])
          word <= in_word;

        assign entry_word[e] = word;
      end

      wire [ENTRY_WIDTH-1:0] head = entry_word[read_pointer];
      wire         head_valid     = fill != 4'd0;
      wire [127:0] head_data      = head[127:0];
      wire         head_last      = head[128];
      wire [13:0]  head_length    = head[142:129];
      wire [3:0]   head_bearer    = head[146:143];
      wire [17:0]  head_sn        = head[164:147];
      wire         head_sn18      = head[165];
      wire         head_forwarded = head[166];

      // PDU state at the head
      reg       writing;
      reg       dropping;
      reg       at_first;
      reg [1:0] line_slot;
      reg [7:0] first_chunk;

      // Descriptor register
      reg        out_valid;
      reg [3:0]  out_bearer;
      reg [17:0] out_sn;
      reg        out_sn18;
      reg        out_forwarded;
      reg [7:0]  out_first_chunk;
      reg [7:0]  out_last_chunk;
      reg [13:0] out_length;

      wire [7:0] chunk = open_chunk[8*k+7:8*k];

      assign resv_valid[k]              = head_valid && !writing && !dropping && !head_forwarded;
      assign resv_length[14*k+13:14*k]  = head_length;

      // A last line waits for a free descriptor register.
      assign write_request[k]           = head_valid && writing && open_valid[k] && !(head_last && out_valid);
      assign write_bank[2*k+1:2*k]      = chunk[1:0] + line_slot;
      assign write_row[8*k+7:8*k]       = chunk;
      assign write_data[128*k+127:128*k] = head_data;

      wire forward_take = head_valid && !writing && !dropping && head_forwarded && !out_valid;
      wire drop_take    = head_valid && dropping;
      wire line_done    = write_grant[k] && head_last;
      wire pop          = write_grant[k] || forward_take || drop_take;

      assign chunk_done[k] = write_grant[k] && (head_last || line_slot == 2'd3);

      always @(posedge clk) begin
        if (reset) begin
          write_pointer <= 3'd0;
          read_pointer  <= 3'd0;
          fill          <= 4'd0;
        end else begin
          if (in_valid)
            write_pointer <= write_pointer + 3'd1;
          if (pop)
            read_pointer <= read_pointer + 3'd1;
          fill <= fill + {3'd0, in_valid} - {3'd0, pop};
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          writing   <= 1'b0;
          dropping  <= 1'b0;
          at_first  <= 1'b0;
          line_slot <= 2'd0;
        end else begin
          if (resv_grant[k]) begin
            writing  <= 1'b1;
            at_first <= 1'b1;
          end
          if (resv_drop[k])
            dropping <= 1'b1;
          if (drop_take && head_last)
            dropping <= 1'b0;
          if (write_grant[k]) begin
            at_first  <= 1'b0;
            line_slot <= head_last ? 2'd0 : line_slot + 2'd1;
          end
          if (line_done)
            writing <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (write_grant[k] && at_first)
          first_chunk <= chunk;
      end

      // Descriptor hand-off
      always @(posedge clk) begin
        if (reset)
          out_valid <= 1'b0;
        else if (line_done || forward_take)
          out_valid <= 1'b1;
        else if (desc_ready[k])
          out_valid <= 1'b0;
      end

      always @(posedge clk) begin
        if (line_done || forward_take) begin
          out_bearer      <= head_bearer;
          out_sn          <= head_sn;
          out_sn18        <= head_sn18;
          out_forwarded   <= head_forwarded;
          out_first_chunk <= at_first ? chunk : first_chunk;
          out_last_chunk  <= chunk;
          out_length      <= head_length;
        end
      end

      assign desc_valid[k]                  = out_valid && !reset;
      assign desc_bearer[4*k+3:4*k]         = out_bearer;
      assign desc_sn[18*k+17:18*k]          = out_sn;
      assign desc_sn18[k]                   = out_sn18;
      assign desc_forwarded[k]              = out_forwarded;
      assign desc_first_chunk[8*k+7:8*k]    = out_first_chunk;
      assign desc_last_chunk[8*k+7:8*k]     = out_last_chunk;
      assign desc_length[14*k+13:14*k]      = out_length;

      // Credit return
      // Startup credits and freed entries can meet in one cycle, so credits
      // owed are counted and sent one per cycle.
      reg [3:0] owed;
      wire      send = owed != 4'd0;

      always @(posedge clk) begin
        if (reset)
          owed <= 4'd0;
        else
          owed <= owed + {3'd0, pop} + {3'd0, startup_credit} - {3'd0, send};
      end

      assign line_credit[k] = send && !reset;

    end
  endgenerate

  // Bank arbitration
  // The egress read always wins. Writers to one bank take turns from a
  // round-robin pointer, so a source waits at most three writes.
  wire [15:0] bank_grant;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      reg  [1:0] pointer;
      localparam [1:0] BANK = b;
      wire       read_here = read_valid && read_bank == BANK;
      wire [3:0] request;
      reg  [2:0] rotated;
      wire [1:0] offset;
      wire [1:0] winner;
      wire       any_request = request != 4'd0;
      wire       granted     = any_request && !read_here;

      assign request[0] = write_request[0] && write_bank[1:0] == BANK;
      assign request[1] = write_request[1] && write_bank[3:2] == BANK;
      assign request[2] = write_request[2] && write_bank[5:4] == BANK;
      assign request[3] = write_request[3] && write_bank[7:6] == BANK;

      // Rotated request, then the first one set
      always @* begin
        case (pointer)
          2'd0:    rotated = request[2:0];
          2'd1:    rotated = request[3:1];
          2'd2:    rotated = {request[0], request[3:2]};
          default: rotated = {request[1:0], request[3]};
        endcase
      end

      assign offset  = rotated[0] ? 2'd0 :
                       rotated[1] ? 2'd1 :
                       rotated[2] ? 2'd2 : 2'd3;
      assign winner  = pointer + offset;

      always @(posedge clk) begin
        if (reset)
          pointer <= 2'd0;
        else if (granted)
          pointer <= winner + 2'd1;
      end

      assign bank_grant[4*b+0] = granted && winner == 2'd0;
      assign bank_grant[4*b+1] = granted && winner == 2'd1;
      assign bank_grant[4*b+2] = granted && winner == 2'd2;
      assign bank_grant[4*b+3] = granted && winner == 2'd3;

      assign bank_enable[b]            = read_here || any_request;
      assign bank_write[b]             = granted;
      assign bank_row[8*b+7:8*b]       = read_here ? read_row : write_row[8*winner +: 8];
      assign bank_data[128*b+127:128*b] = write_data[128*winner +: 128];
    end
  endgenerate

  assign write_grant[0] = bank_grant[0] || bank_grant[4] || bank_grant[8]  || bank_grant[12];
  assign write_grant[1] = bank_grant[1] || bank_grant[5] || bank_grant[9]  || bank_grant[13];
  assign write_grant[2] = bank_grant[2] || bank_grant[6] || bank_grant[10] || bank_grant[14];
  assign write_grant[3] = bank_grant[3] || bank_grant[7] || bank_grant[11] || bank_grant[15];

endmodule
