// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

`include "scan_shift_width.vh"

  // The pattern is longer than the longest chain, so at its end every flop
  // holds one of its bits. The flops are then compared on 16 cycles, because
  // a swapped pair matches a single comparison one time in four.
  localparam PATTERN = LONGEST + 64;
  localparam SNAPSHOTS = 16;
  localparam CYCLES = PATTERN + LONGEST + SNAPSHOTS;
  localparam NAME_BYTES = 200;

  reg clock;
  reg scan_en;
  reg test_mode;
  reg reset_n;
  reg div_sync;
  reg [WIDTH-1:0] scan_in;
  wire [WIDTH-1:0] scan_out;

  integer length [0:WIDTH-1];
  integer mismatches [0:WIDTH-1];
  integer unknowns [0:WIDTH-1];
  integer first_mismatch [0:WIDTH-1];
  integer flop_errors [0:WIDTH-1];
  integer first_wrong [0:WIDTH-1];
  reg [8*NAME_BYTES-1:0] first_wrong_name [0:WIDTH-1];

  reg [WIDTH-1:0] sent [0:CYCLES];
  reg [WIDTH-1:0] seen [0:CYCLES];
  reg [31:0] random;

  integer cycle;
  integer snapshot;
  integer chain;
  integer chains;
  integer failed;
  integer checked;
  integer probed;

`include "scan_shift_level.vh"

  // Output of one chain after a clock
  task check_output(input integer bit_index, input integer clocks);
    reg expected;
    begin
      if (clocks >= length[bit_index] && clocks < length[bit_index] + PATTERN) begin
        expected = sent[clocks - length[bit_index]][bit_index] ^ (length[bit_index] % 2);
        checked = checked + 1;
        if (scan_out[bit_index] !== expected) begin
          if (mismatches[bit_index] == 0)
            first_mismatch[bit_index] = clocks;
          mismatches[bit_index] = mismatches[bit_index] + 1;
          if (scan_out[bit_index] !== 1'b0 && scan_out[bit_index] !== 1'b1)
            unknowns[bit_index] = unknowns[bit_index] + 1;
        end
      end
    end
  endtask

  // One flop of a chain, index 1 next to scan_in
  task check_flop(input integer bit_index, input integer index, input value, input [8*NAME_BYTES-1:0] name);
    reg expected;
    begin
      expected = sent[snapshot - index][bit_index] ^ (index % 2);
      probed = probed + 1;
      if (value !== expected) begin
        if (flop_errors[bit_index] == 0 || index < first_wrong[bit_index]) begin
          first_wrong[bit_index] = index;
          first_wrong_name[bit_index] = name;
        end
        flop_errors[bit_index] = flop_errors[bit_index] + 1;
      end
    end
  endtask

  // Delay at which a failing output follows some scan_in
  // Most delays fail on their first few bits, so the search is short.
  task find_delay(input integer bit_index);
    integer source;
    integer delay;
    integer polarity;
    integer clocks;
    integer found;
    begin
      found = 0;
      for (source = 0; source < WIDTH; source = source + 1)
        for (delay = 0; delay <= CYCLES - PATTERN; delay = delay + 1)
          for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
            clocks = delay;
            while (clocks < delay + PATTERN && seen[clocks][bit_index] === (sent[clocks - delay][source] ^ polarity))
              clocks = clocks + 1;
            if (clocks == delay + PATTERN && found < 4) begin
              $display("  scan_out[%0d] follows scan_in[%0d] after %0d clocks, %0s", bit_index, source, delay,
                polarity == 1 ? "inverted" : "not inverted");
              found = found + 1;
            end
          end
      if (found == 0)
        $display("  scan_out[%0d] follows no scan_in at any delay of up to %0d clocks", bit_index, CYCLES - PATTERN);
    end
  endtask

  initial begin
    clock = 0;
    scan_en = 1;
    test_mode = 1;
    reset_n = 1;
    div_sync = 0;
    scan_in = 0;
    checked = 0;
    probed = 0;
    for (chain = 0; chain < WIDTH; chain = chain + 1) begin
      length[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      flop_errors[chain] = 0;
    end
    load_chains;
    chains = 0;
    for (chain = 0; chain < WIDTH; chain = chain + 1)
      if (length[chain] > 0)
        chains = chains + 1;

    // Shift at 100 MHz
    // Every clock takes a new random bit into each chain. The outputs are
    // sampled in the middle of the high phase.
    random = 32'h2545f491;
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      random = random ^ (random << 13);
      random = random ^ (random >> 17);
      random = random ^ (random << 5);
      sent[cycle - 1] = random[WIDTH-1:0];
      scan_in = sent[cycle - 1];
      #5 clock = 1;
      #2.5;
      seen[cycle] = scan_out;
      for (chain = 0; chain < WIDTH; chain = chain + 1)
        if (length[chain] > 0)
          check_output(chain, cycle);
      if (cycle >= PATTERN && cycle < PATTERN + SNAPSHOTS) begin
        snapshot = cycle;
        check_flops;
      end
      #2.5 clock = 0;
    end

    // Verdict by chain
    failed = 0;
    for (chain = 0; chain < WIDTH; chain = chain + 1) begin
      if (length[chain] > 0 && (mismatches[chain] > 0 || flop_errors[chain] > 0)) begin
        failed = failed + 1;
        $display("SCAN SHIFT FAIL chain %0d (scan_in[%0d] to scan_out[%0d], %0d flops)", chain, chain, chain, length[chain]);
        if (mismatches[chain] > 0) begin
          $display("  %0d of %0d bits wrong at scan_out[%0d], the first after clock %0d, %0d of them unknown",
            mismatches[chain], PATTERN, chain, first_mismatch[chain], unknowns[chain]);
          find_delay(chain);
        end
        if (flop_errors[chain] > 0)
          $display("  %0d wrong flop values, the first at flop %0d of the chain file, %0s",
            flop_errors[chain], first_wrong[chain], first_wrong_name[chain]);
      end
    end

    if (chains != WIDTH || checked != chains * PATTERN || probed != FLOPS * SNAPSHOTS || FLOPS == 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains defined, %0d of %0d output bits and %0d of %0d flop values compared",
        chains, WIDTH, checked, chains * PATTERN, probed, FLOPS * SNAPSHOTS);
    else if (failed > 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, chains);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, longest chain %0d, %0d clocks, %0d output bits and %0d flop values compared",
        chains, FLOPS, LONGEST, CYCLES, checked, probed);
    $finish;
  end

endmodule
