// Four-state check: no control output of snowbell is unknown after reset
`timescale 1ns / 1ps

module snowbell_fourstate;

  reg clk_core;
  reg pclk;
  reg div_sync;
  reg rst_n;
  reg presetn;
  reg [63:0] in_data;
  reg [3:0] in_valid;
  reg in_first;
  reg in_last;
  reg [2:0] in_bytes;
  reg eg_credit;
  reg [11:0] apb_paddr;
  reg apb_psel;
  reg apb_penable;
  reg apb_pwrite;
  reg [31:0] apb_pwdata;

  wire [19:0] scan_out;
  wire [3:0] in_ready;
  wire [3:0] ce_valid;
  wire [3:0] seg_valid;
  wire [3:0] seg_first;
  wire [3:0] seg_last;
  wire eg_valid;
  wire eg_first;
  wire eg_last;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  snowbell dut (
    .clk_core (clk_core), .div_sync (div_sync), .rst_n (rst_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (20'd0), .scan_out (scan_out),
    .in0_data (in_data), .in0_valid (in_valid[0]), .in0_first (in_first), .in0_last (in_last),
    .in0_bytes (in_bytes), .in0_harq (4'd0), .in0_ndi (1'b0), .in0_slot (16'd7), .in0_ready (in_ready[0]),
    .in1_data (in_data), .in1_valid (in_valid[1]), .in1_first (in_first), .in1_last (in_last),
    .in1_bytes (in_bytes), .in1_harq (4'd0), .in1_ndi (1'b0), .in1_slot (16'd7), .in1_ready (in_ready[1]),
    .in2_data (in_data), .in2_valid (in_valid[2]), .in2_first (in_first), .in2_last (in_last),
    .in2_bytes (in_bytes), .in2_harq (4'd0), .in2_ndi (1'b0), .in2_slot (16'd7), .in2_ready (in_ready[2]),
    .in3_data (in_data), .in3_valid (in_valid[3]), .in3_first (in_first), .in3_last (in_last),
    .in3_bytes (in_bytes), .in3_harq (4'd0), .in3_ndi (1'b0), .in3_slot (16'd7), .in3_ready (in_ready[3]),
    .ce0_valid (ce_valid[0]), .ce0_type (), .ce0_data (), .ce0_slot (),
    .ce1_valid (ce_valid[1]), .ce1_type (), .ce1_data (), .ce1_slot (),
    .ce2_valid (ce_valid[2]), .ce2_type (), .ce2_data (), .ce2_slot (),
    .ce3_valid (ce_valid[3]), .ce3_type (), .ce3_data (), .ce3_slot (),
    .seg0_valid (seg_valid[0]), .seg0_first (seg_first[0]), .seg0_last (seg_last[0]),
    .seg0_data (), .seg0_bytes (), .seg0_lcid (),
    .seg1_valid (seg_valid[1]), .seg1_first (seg_first[1]), .seg1_last (seg_last[1]),
    .seg1_data (), .seg1_bytes (), .seg1_lcid (),
    .seg2_valid (seg_valid[2]), .seg2_first (seg_first[2]), .seg2_last (seg_last[2]),
    .seg2_data (), .seg2_bytes (), .seg2_lcid (),
    .seg3_valid (seg_valid[3]), .seg3_first (seg_first[3]), .seg3_last (seg_last[3]),
    .seg3_data (), .seg3_bytes (), .seg3_lcid (),
    .eg_valid (eg_valid), .eg_first (eg_first), .eg_last (eg_last), .eg_data (), .eg_bytes (),
    .eg_bearer (), .eg_count (), .eg_length (), .eg_credit (eg_credit),
    .pclk (pclk), .presetn (presetn), .apb_paddr (apb_paddr), .apb_psel (apb_psel),
    .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr)
  );

  // Clocks
  initial begin
    clk_core = 0;
    forever begin
      #0.509 clk_core = 1;
      #0.508 clk_core = 0;
    end
  end

  initial begin
    pclk = 0;
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  // The neighbours' d4 rises on core edges where edges % 4 == 0, and
  // div_sync marks one of them every 64 cycles once sync_on is set
  integer edges;
  reg sync_on;
  initial edges = 0;
  always @(posedge clk_core) begin
    edges = edges + 1;
    #0.25;
    div_sync = sync_on && (edges % 64 == 63);
  end

  // Checks
  integer unknowns;
  reg checking;
  initial begin
    unknowns = 0;
    checking = 0;
  end

  always @(negedge clk_core) begin
    if (checking) begin
      if (^in_ready === 1'bx || ^ce_valid === 1'bx || ^seg_valid === 1'bx || ^seg_first === 1'bx ||
          ^seg_last === 1'bx || ^{eg_valid, eg_first, eg_last} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("unknown at %0.1f ns: in_ready %b ce_valid %b seg_valid %b seg_first %b seg_last %b eg %b%b%b",
                   $realtime, in_ready, ce_valid, seg_valid, seg_first, seg_last, eg_valid, eg_first, eg_last);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking && ^{apb_pready, apb_pslverr} === 1'bx) begin
      unknowns = unknowns + 1;
      if (unknowns <= 10)
        $display("unknown at %0.1f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end
  end

  // APB
  task apb(input write, input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge pclk);
      #2;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      #2;
      apb_penable = 1;
      waited = 0;
      @(negedge pclk);
      while (apb_pready !== 1'b1 && waited < 100) begin
        @(negedge pclk);
        waited = waited + 1;
      end
      if (apb_pready !== 1'b1) begin
        $display("APB access to %03x never completed", address);
        unknowns = unknowns + 1;
      end
      @(posedge pclk);
      #2;
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  // One beat on every carrier at a d4 edge
  task beat(input [63:0] data, input first, input last, input [2:0] bytes);
    integer waited;
    begin
      in_data = data;
      in_first = first;
      in_last = last;
      in_bytes = bytes;
      in_valid = 4'hF;
      waited = 0;
      @(posedge clk_core);
      while (!(edges % 4 == 0 && in_ready === 4'hF) && waited < 2000) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      if (waited >= 2000) begin
        $display("in_ready %b never high on all carriers", in_ready);
        unknowns = unknowns + 1;
      end
      #0.25;
      in_valid = 4'h0;
    end
  endtask

  integer i;

  initial begin
    #20000;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

  initial begin
    rst_n = 0;
    presetn = 0;
    div_sync = 0;
    sync_on = 0;
    in_data = 0;
    in_valid = 0;
    in_first = 0;
    in_last = 0;
    in_bytes = 0;
    eg_credit = 0;
    apb_paddr = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 0;

    // from an unknown start, the first div_sync a while into reset
    repeat (40) @(posedge clk_core);
    sync_on = 1;
    repeat (100) @(posedge clk_core);
    #0.3;
    rst_n = 1;
    @(posedge pclk);
    #3;
    presetn = 1;
    repeat (40) @(posedge clk_core);
    checking = 1;

    // LCID 1 of each carrier to bearer 0, RLC UM with a 12-bit SN
    apb(1, 12'h080, 32'd1);
    apb(1, 12'h400, 32'h0000_00A1);
    apb(1, 12'h600, 32'h0000_00A1);
    apb(1, 12'h800, 32'h0000_00A1);
    apb(1, 12'hA00, 32'h0000_00A1);

    // the cipher engine's credits
    for (i = 0; i < 16; i = i + 1) begin
      @(posedge clk_core);
      while (edges % 2 != 0)
        @(posedge clk_core);
      #0.25;
      eg_credit = 1;
      @(posedge clk_core);
      @(posedge clk_core);
      #0.25;
      eg_credit = 0;
    end

    // A TB on every carrier: timing advance CE, a UM SDU holding a 12-byte
    // PDCP data PDU, padding. Every carrier sends the same COUNT, so three
    // copies are discarded.
    beat(64'h0000_8000_0D01_2A3D, 1, 0, 3'd7);
    beat(64'h0807_0605_0403_0201, 0, 0, 3'd7);
    beat(64'h0000_0000_0000_3F09, 0, 1, 3'd7);
    repeat (600) @(posedge clk_core);

    apb(0, 12'h000, 0);
    apb(0, 12'h008, 0);
    repeat (100) @(posedge clk_core);

    if (unknowns == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d unknown control outputs or stalled steps", unknowns);
    $finish;
  end

endmodule
