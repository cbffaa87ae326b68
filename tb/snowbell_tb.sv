// Top-level self-checking bench of snowbell
//
// The bench plays the decoder (ingress on its own d4), the cipher engine
// (egress with credits on its own d2), the L2 processor (CE and segment ports)
// and the APB master. Both divided clocks are made from clk_core and div_sync,
// as the neighbours make theirs. Outputs are sampled on the falling edge of the
// clock before the edge that uses them, and inputs change a quarter period
// after the edge, so no result depends on delta-cycle order.
`timescale 1ns / 1fs

module snowbell_tb;

  import snowbell_reference_pkg::*;
  import snowbell_stimulus_pkg::*;

  // Run options
  string test_name;
  int seed;
  real period_ns;
  real watchdog_us;

  // Clocks and resets
  logic clk_core;
  logic pclk;
  logic div_sync;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  // Ingress
  logic [63:0] in_data [0:3];
  logic in_valid [0:3];
  logic in_first [0:3];
  logic in_last [0:3];
  logic [2:0] in_bytes [0:3];
  logic [3:0] in_harq [0:3];
  logic in_ndi [0:3];
  logic [15:0] in_slot [0:3];
  wire in_ready [0:3];

  // CE and segment ports
  wire ce_valid [0:3];
  wire [2:0] ce_type [0:3];
  wire [31:0] ce_data [0:3];
  wire [15:0] ce_slot [0:3];
  wire seg_valid [0:3];
  wire seg_first [0:3];
  wire seg_last [0:3];
  wire [31:0] seg_data [0:3];
  wire [1:0] seg_bytes [0:3];
  wire [5:0] seg_lcid [0:3];

  // Egress
  wire eg_valid;
  wire eg_first;
  wire eg_last;
  wire [127:0] eg_data;
  wire [3:0] eg_bytes;
  wire [3:0] eg_bearer;
  wire [31:0] eg_count;
  wire [13:0] eg_length;
  logic eg_credit;

  // APB
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  snowbell dut (
    .clk_core    (clk_core),
    .div_sync    (div_sync),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in0_data    (in_data[0]),
    .in0_valid   (in_valid[0]),
    .in0_first   (in_first[0]),
    .in0_last    (in_last[0]),
    .in0_bytes   (in_bytes[0]),
    .in0_harq    (in_harq[0]),
    .in0_ndi     (in_ndi[0]),
    .in0_slot    (in_slot[0]),
    .in0_ready   (in_ready[0]),
    .in1_data    (in_data[1]),
    .in1_valid   (in_valid[1]),
    .in1_first   (in_first[1]),
    .in1_last    (in_last[1]),
    .in1_bytes   (in_bytes[1]),
    .in1_harq    (in_harq[1]),
    .in1_ndi     (in_ndi[1]),
    .in1_slot    (in_slot[1]),
    .in1_ready   (in_ready[1]),
    .in2_data    (in_data[2]),
    .in2_valid   (in_valid[2]),
    .in2_first   (in_first[2]),
    .in2_last    (in_last[2]),
    .in2_bytes   (in_bytes[2]),
    .in2_harq    (in_harq[2]),
    .in2_ndi     (in_ndi[2]),
    .in2_slot    (in_slot[2]),
    .in2_ready   (in_ready[2]),
    .in3_data    (in_data[3]),
    .in3_valid   (in_valid[3]),
    .in3_first   (in_first[3]),
    .in3_last    (in_last[3]),
    .in3_bytes   (in_bytes[3]),
    .in3_harq    (in_harq[3]),
    .in3_ndi     (in_ndi[3]),
    .in3_slot    (in_slot[3]),
    .in3_ready   (in_ready[3]),
    .ce0_valid   (ce_valid[0]),
    .ce0_type    (ce_type[0]),
    .ce0_data    (ce_data[0]),
    .ce0_slot    (ce_slot[0]),
    .ce1_valid   (ce_valid[1]),
    .ce1_type    (ce_type[1]),
    .ce1_data    (ce_data[1]),
    .ce1_slot    (ce_slot[1]),
    .ce2_valid   (ce_valid[2]),
    .ce2_type    (ce_type[2]),
    .ce2_data    (ce_data[2]),
    .ce2_slot    (ce_slot[2]),
    .ce3_valid   (ce_valid[3]),
    .ce3_type    (ce_type[3]),
    .ce3_data    (ce_data[3]),
    .ce3_slot    (ce_slot[3]),
    .seg0_valid  (seg_valid[0]),
    .seg0_first  (seg_first[0]),
    .seg0_last   (seg_last[0]),
    .seg0_data   (seg_data[0]),
    .seg0_bytes  (seg_bytes[0]),
    .seg0_lcid   (seg_lcid[0]),
    .seg1_valid  (seg_valid[1]),
    .seg1_first  (seg_first[1]),
    .seg1_last   (seg_last[1]),
    .seg1_data   (seg_data[1]),
    .seg1_bytes  (seg_bytes[1]),
    .seg1_lcid   (seg_lcid[1]),
    .seg2_valid  (seg_valid[2]),
    .seg2_first  (seg_first[2]),
    .seg2_last   (seg_last[2]),
    .seg2_data   (seg_data[2]),
    .seg2_bytes  (seg_bytes[2]),
    .seg2_lcid   (seg_lcid[2]),
    .seg3_valid  (seg_valid[3]),
    .seg3_first  (seg_first[3]),
    .seg3_last   (seg_last[3]),
    .seg3_data   (seg_data[3]),
    .seg3_bytes  (seg_bytes[3]),
    .seg3_lcid   (seg_lcid[3]),
    .eg_valid    (eg_valid),
    .eg_first    (eg_first),
    .eg_last     (eg_last),
    .eg_data     (eg_data),
    .eg_bytes    (eg_bytes),
    .eg_bearer   (eg_bearer),
    .eg_count    (eg_count),
    .eg_length   (eg_length),
    .eg_credit   (eg_credit),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ---------------------------------------------------------------------
  // Shared state

  snowbell_reference model;
  random_source rng;
  carrier_source source [0:3];
  bearer_source bearer_source_of [0:15];

  int errors = 0;
  longint edge_number = 0;
  real drive_skew;

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = 1.01725;
    watchdog_us = 150.0;
    read_run_options();
    start_core_clock();
  end

  // pclk is asynchronous to core
  initial begin
    pclk = 0;
    #3.1;
    forever #5.0 pclk = ~pclk;
  end

  // ---------------------------------------------------------------------
  // The neighbours' divider: div_sync and the bench's own d2 and d4
  //
  // bench_phase is the phase before an edge; d4 rises on an edge with phase 0
  // and d2 on edges with phase 0 or 2. div_sync is driven high in the cycle
  // that ends on a d4 edge.

  logic [1:0] bench_phase;
  bit sync_enable = 0;
  int sync_interval;
  int sync_countdown = 0;
  bit d4_edge_now = 0;
  bit d2_edge_now = 0;
  longint d2_edge_before = 0;
  longint last_d2_edge = 0;
  bit next_div_sync = 0;

  // ---------------------------------------------------------------------
  // Sampling, one half period before each core edge

  bit s_in_ready [0:3];
  bit s_ce_valid [0:3];
  bit [2:0] s_ce_type [0:3];
  bit [31:0] s_ce_data [0:3];
  bit [15:0] s_ce_slot [0:3];
  bit s_seg_valid [0:3];
  bit s_seg_first [0:3];
  bit s_seg_last [0:3];
  bit [31:0] s_seg_data [0:3];
  bit [1:0] s_seg_bytes [0:3];
  bit [5:0] s_seg_lcid [0:3];
  bit s_eg_valid;
  bit s_eg_first;
  bit s_eg_last;
  bit [127:0] s_eg_data;
  bit [3:0] s_eg_bytes;
  bit [3:0] s_eg_bearer;
  bit [31:0] s_eg_count;
  bit [13:0] s_eg_length;

  logic [3:0] ready_signature;
  logic [3:0] previous_ready;
  logic [564:0] output_signature;
  logic [564:0] previous_outputs;
  int rst_high_cycles = 0;
  bit rst_fell = 0;
  bit last_edge_d2 = 0;
  bit last_edge_d4 = 0;
  int phase_errors = 0;

  bit rst_n_seen = 0;

  always @(negedge rst_n) begin
    rst_fell = 1;
    rst_n_seen = 1;
  end

  always @(negedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      s_in_ready[k] = in_ready[k];
      s_ce_valid[k] = ce_valid[k];
      s_ce_type[k] = ce_type[k];
      s_ce_data[k] = ce_data[k];
      s_ce_slot[k] = ce_slot[k];
      s_seg_valid[k] = seg_valid[k];
      s_seg_first[k] = seg_first[k];
      s_seg_last[k] = seg_last[k];
      s_seg_data[k] = seg_data[k];
      s_seg_bytes[k] = seg_bytes[k];
      s_seg_lcid[k] = seg_lcid[k];
    end
    s_eg_valid = eg_valid;
    s_eg_first = eg_first;
    s_eg_last = eg_last;
    s_eg_data = eg_data;
    s_eg_bytes = eg_bytes;
    s_eg_bearer = eg_bearer;
    s_eg_count = eg_count;
    s_eg_length = eg_length;

    ready_signature = {in_ready[3], in_ready[2], in_ready[1], in_ready[0]};
    output_signature = {ce_valid[0], ce_type[0], ce_data[0], ce_slot[0],
                        ce_valid[1], ce_type[1], ce_data[1], ce_slot[1],
                        ce_valid[2], ce_type[2], ce_data[2], ce_slot[2],
                        ce_valid[3], ce_type[3], ce_data[3], ce_slot[3],
                        seg_valid[0], seg_first[0], seg_last[0], seg_data[0], seg_bytes[0], seg_lcid[0],
                        seg_valid[1], seg_first[1], seg_last[1], seg_data[1], seg_bytes[1], seg_lcid[1],
                        seg_valid[2], seg_first[2], seg_last[2], seg_data[2], seg_bytes[2], seg_lcid[2],
                        seg_valid[3], seg_first[3], seg_last[3], seg_data[3], seg_bytes[3], seg_lcid[3],
                        eg_valid, eg_first, eg_last, eg_data, eg_bytes, eg_bearer, eg_count, eg_length};

    // No port presents or accepts a transfer in reset, once a falling edge
    // of rst_n has reached the synchronizers
    if (rst_n_seen && (!rst_n || rst_fell)) begin
      for (int k = 0; k < 4; k++) begin
        if (in_ready[k] !== 1'b0)
          fail($sformatf("in%0d_ready is %b during rst_n", k, in_ready[k]));
        if (ce_valid[k] !== 1'b0)
          fail($sformatf("ce%0d_valid is %b during rst_n", k, ce_valid[k]));
        if (seg_valid[k] !== 1'b0)
          fail($sformatf("seg%0d_valid is %b during rst_n", k, seg_valid[k]));
      end
      if (eg_valid !== 1'b0)
        fail($sformatf("eg_valid is %b during rst_n", eg_valid));
    end

    // Once out of reset, nothing is unknown and every output moves only
    // on the edges of its own clock as the neighbours see it
    if (rst_n && !rst_fell && rst_high_cycles >= 16) begin
      if ($isunknown(output_signature) || $isunknown(ready_signature))
        fail("ce, seg, eg or in_ready output unknown after reset");
      if (output_signature !== previous_outputs && !last_edge_d2 && phase_errors < 5) begin
        phase_errors++;
        fail("ce, seg or eg output changed on a core edge that is not a d2 edge");
      end
      if (ready_signature !== previous_ready && !last_edge_d4 && phase_errors < 5) begin
        phase_errors++;
        fail("in_ready changed on a core edge that is not a d4 edge");
      end
      if (!eg_valid && (eg_first || eg_last) && phase_errors < 5) begin
        phase_errors++;
        fail($sformatf("eg_first %b and eg_last %b while eg_valid is low", eg_first, eg_last));
      end
    end
    previous_outputs = output_signature;
    previous_ready = ready_signature;
    if (rst_n && !rst_fell)
      rst_high_cycles++;
    else
      rst_high_cycles = 0;
    rst_fell = 0;
  end

  // ---------------------------------------------------------------------
  // Decoder side: one beat per d4 edge when ready

  transport_block pending_tb [0:3][$];
  transport_block current_tb [0:3];
  int current_beat [0:3];
  int beats_in_tb [0:3];
  int hold_cycles [0:3];
  bit drive_valid [0:3];
  bit [63:0] drive_data [0:3];
  bit drive_first [0:3];
  bit drive_last [0:3];
  bit [2:0] drive_bytes [0:3];
  bit [3:0] drive_harq [0:3];
  bit drive_ndi [0:3];
  bit [15:0] drive_slot [0:3];
  longint accepted_beats [0:3];
  longint enqueued_beats [0:3];
  longint accept_edge [0:3][longint];
  bit record_accept_edges = 0;

  // throughput
  bit count_stalls = 0;
  longint stall_beats = 0;
  longint stall_beats_of [0:3];
  int stall_run_of [0:3];
  int longest_stall_of [0:3];
  real first_accept_ns [0:3];
  real last_accept_ns [0:3];
  longint accepted_bits [0:3];
  bit rate_started [0:3];

  task automatic ingress_edge();
    for (int k = 0; k < 4; k++) begin
      bit taken;
      taken = drive_valid[k] && s_in_ready[k];
      if (taken) begin
        if (record_accept_edges)
          accept_edge[k][accepted_beats[k]] = edge_number;
        accepted_beats[k]++;
        if (!rate_started[k]) begin
          rate_started[k] = 1;
          first_accept_ns[k] = $realtime;
        end
        last_accept_ns[k] = $realtime;
        accepted_bits[k] += 8 * (drive_bytes[k] + 1);
        current_beat[k]++;
        if (current_beat[k] == beats_in_tb[k])
          current_tb[k] = null;
        stall_run_of[k] = 0;
      end else if (drive_valid[k] && count_stalls) begin
        stall_beats++;
        stall_beats_of[k]++;
        stall_run_of[k]++;
        if (stall_run_of[k] > longest_stall_of[k])
          longest_stall_of[k] = stall_run_of[k];
      end

      // hold the beat until it is taken
      if (drive_valid[k] && !taken)
        continue;

      drive_valid[k] = 0;
      drive_data[k] = {rng.next(), rng.next()};
      drive_first[k] = rng.next() & 1;
      drive_last[k] = rng.next() & 1;
      drive_bytes[k] = 3'(rng.next());
      drive_harq[k] = 4'(rng.next());
      drive_ndi[k] = rng.next() & 1;
      drive_slot[k] = 16'(rng.next());
      if (hold_cycles[k] > 0) begin
        hold_cycles[k]--;
        continue;
      end
      if (current_tb[k] == null && pending_tb[k].size() != 0) begin
        current_tb[k] = pending_tb[k].pop_front();
        current_beat[k] = 0;
        beats_in_tb[k] = (current_tb[k].bytes.size() + 7) / 8;
      end
      if (current_tb[k] == null)
        continue;
      if (current_tb[k].gap_percent != 0 && rng.chance(current_tb[k].gap_percent))
        continue;
      begin
        transport_block block = current_tb[k];
        int base = 8 * current_beat[k];
        int size = block.bytes.size();
        drive_valid[k] = 1;
        for (int i = 0; i < 8; i++)
          if (base + i < size)
            drive_data[k][8 * i +: 8] = block.bytes[base + i];
        drive_first[k] = current_beat[k] == 0;
        drive_last[k] = current_beat[k] == beats_in_tb[k] - 1;
        drive_bytes[k] = drive_last[k] ? 3'((size - 1) % 8) : 3'd7;
        if (drive_first[k]) begin
          drive_harq[k] = 4'(block.harq);
          drive_ndi[k] = block.ndi;
          drive_slot[k] = block.slot;
        end
      end
    end
  endtask

  function automatic bit ingress_idle();
    for (int k = 0; k < 4; k++)
      if (pending_tb[k].size() != 0 || current_tb[k] != null || drive_valid[k])
        return 0;
    return 1;
  endfunction

  function automatic bit carrier_idle(int k);
    return pending_tb[k].size() == 0 && current_tb[k] == null && !drive_valid[k];
  endfunction

  // The model reads each TB when it is queued; the beat numbers let CE
  // latency find the edge that delivered a CE's last byte.
  task automatic send_tb(int k, transport_block block);
    model.accept_tb(k, block.bytes, block.harq, block.ndi, block.slot, enqueued_beats[k]);
    enqueued_beats[k] += (block.bytes.size() + 7) / 8;
    pending_tb[k].push_back(block);
  endtask

  // The decoder gives up what it had queued, as at a reset of both sides
  task automatic abandon_ingress();
    for (int k = 0; k < 4; k++) begin
      pending_tb[k].delete();
      current_tb[k] = null;
      drive_valid[k] = 0;
      accepted_beats[k] = 0;
      enqueued_beats[k] = 0;
      accept_edge[k].delete();
    end
  endtask

  // ---------------------------------------------------------------------
  // Cipher engine: takes a line per d2 edge, returns credits

  localparam int ENGINE_DEPTH = 16;
  int credit_wait;
  bit credit_hold = 0;
  bit hold_returns = 0;
  bit drive_credit = 0;
  int credit_wait_count = 0;
  bit credits_started = 0;
  int initial_credits = 0;
  int credits_to_return = 0;
  int dut_credits = 0;
  longint lines_taken = 0;
  longint lines_since_reset = 0;

  task automatic engine_edge();
    if (!rst_n) begin
      lines_since_reset = 0;
    end else if (s_eg_valid) begin
      lines_taken++;
      lines_since_reset++;
    end
    credit_return_edge(s_eg_valid, "eg_valid", ENGINE_DEPTH, credit_wait, hold_returns ? 0 : 100);
  endtask

  // ---------------------------------------------------------------------
  // Egress, CE and segment monitors

  bit eg_open = 0;
  octets_t eg_bytes_seen;
  bit [3:0] eg_bearer_open;
  bit [31:0] eg_count_open;
  bit [13:0] eg_length_open;
  int eg_lines_open = 0;
  longint pdus_out = 0;
  // core edge of a bearer's first egress line since the test cleared it
  longint first_line_edge [16];

  task automatic egress_edge();
    string problem;
    if (!rst_n) begin
      eg_open = 0;
      return;
    end
    if (!s_eg_valid)
      return;
    if (s_eg_first && first_line_edge[s_eg_bearer] < 0)
      first_line_edge[s_eg_bearer] = edge_number;
    if (s_eg_first) begin
      if (eg_open)
        fail($sformatf("eg_first inside PDU bearer %0d COUNT %0d", eg_bearer_open, eg_count_open));
      eg_open = 1;
      eg_bytes_seen.delete();
      eg_bearer_open = s_eg_bearer;
      eg_count_open = s_eg_count;
      eg_length_open = s_eg_length;
      eg_lines_open = 0;
    end else if (!eg_open) begin
      fail("egress line without eg_first");
      return;
    end
    if (s_eg_bearer != eg_bearer_open || s_eg_count != eg_count_open || s_eg_length != eg_length_open)
      fail($sformatf("egress descriptor changed inside a PDU: bearer %0d COUNT %0d length %0d, first line %0d %0d %0d",
                     s_eg_bearer, s_eg_count, s_eg_length, eg_bearer_open, eg_count_open, eg_length_open));
    if (!s_eg_last && s_eg_bytes != 4'd15)
      fail($sformatf("egress line %0d of bearer %0d COUNT %0d is short (eg_bytes %0d) but not last",
                     eg_lines_open, eg_bearer_open, eg_count_open, s_eg_bytes));
    for (int i = 0; i <= s_eg_bytes; i++)
      eg_bytes_seen.push_back(s_eg_data[8 * i +: 8]);
    for (int i = s_eg_bytes + 1; i < 16; i++)
      if (s_eg_data[8 * i +: 8] != 0) begin
        fail($sformatf("egress bearer %0d COUNT %0d: unused byte %0d of a line is %02x", eg_bearer_open, eg_count_open,
                       i, s_eg_data[8 * i +: 8]));
        break;
      end
    eg_lines_open++;
    if (!s_eg_last)
      return;

    eg_open = 0;
    if (eg_length_open != eg_bytes_seen.size())
      fail($sformatf("egress bearer %0d COUNT %0d: eg_length %0d but %0d bytes in %0d lines",
                     eg_bearer_open, eg_count_open, eg_length_open, eg_bytes_seen.size(), eg_lines_open));
    problem = model.check_egress(eg_bearer_open, eg_count_open, eg_bytes_seen);
    if (problem != "")
      fail(problem);
    pdus_out++;
  endtask

  longint ce_latency_worst = 0;
  bit measure_ce_latency = 0;
  longint ces_out = 0;

  task automatic ce_edge();
    if (!rst_n)
      return;
    for (int k = 0; k < 4; k++) begin
      control_element ce;
      string problem;
      if (!s_ce_valid[k])
        continue;
      ces_out++;
      problem = model.check_ce(k, s_ce_type[k], s_ce_data[k], s_ce_slot[k], ce);
      if (problem != "") begin
        fail(problem);
        continue;
      end
      // the CE appeared on the d2 edge before the one that takes it
      if (measure_ce_latency && accept_edge[k].exists(ce.beat)) begin
        longint latency = d2_edge_before - accept_edge[k][ce.beat];
        if (latency > ce_latency_worst)
          ce_latency_worst = latency;
      end
    end
  endtask

  bit seg_open [0:3];
  octets_t seg_bytes_seen [0:3];
  bit [5:0] seg_lcid_open [0:3];
  longint segments_out = 0;

  task automatic segment_edge();
    for (int k = 0; k < 4; k++) begin
      string problem;
      if (!rst_n) begin
        seg_open[k] = 0;
        continue;
      end
      if (!s_seg_valid[k])
        continue;
      if (s_seg_first[k]) begin
        if (seg_open[k])
          fail($sformatf("seg%0d_first inside a segment PDU", k));
        seg_open[k] = 1;
        seg_bytes_seen[k].delete();
        seg_lcid_open[k] = s_seg_lcid[k];
      end else if (!seg_open[k]) begin
        fail($sformatf("seg%0d beat without seg%0d_first", k, k));
        continue;
      end
      if (s_seg_lcid[k] != seg_lcid_open[k])
        fail($sformatf("seg%0d_lcid changed inside a PDU", k));
      if (!s_seg_last[k] && s_seg_bytes[k] != 2'd3)
        fail($sformatf("seg%0d beat of %0d bytes is not the last of its PDU", k, s_seg_bytes[k] + 1));
      for (int i = 0; i <= s_seg_bytes[k]; i++)
        seg_bytes_seen[k].push_back(s_seg_data[k][8 * i +: 8]);
      for (int i = s_seg_bytes[k] + 1; i < 4; i++)
        if (s_seg_data[k][8 * i +: 8] != 0)
          fail($sformatf("seg%0d: unused byte %0d of a beat is %02x", k, i, s_seg_data[k][8 * i +: 8]));
      if (s_seg_last[k]) begin
        seg_open[k] = 0;
        segments_out++;
        problem = model.check_segment(k, seg_lcid_open[k], seg_bytes_seen[k]);
        if (problem != "")
          fail(problem);
      end
    end
  endtask

  // Gate-level runs start the bench's own variables at random values too
  initial begin
    for (int k = 0; k < 4; k++) begin
      hold_cycles[k] = 0;
      drive_valid[k] = 0;
      current_beat[k] = 0;
      beats_in_tb[k] = 0;
      accepted_beats[k] = 0;
      enqueued_beats[k] = 0;
      stall_beats_of[k] = 0;
      stall_run_of[k] = 0;
      longest_stall_of[k] = 0;
      accepted_bits[k] = 0;
      rate_started[k] = 0;
      seg_open[k] = 0;
    end
    foreach (channel_used[k, n]) begin
      channel_used[k][n] = 0;
      channel_written[k][n] = 0;
    end
    foreach (first_line_edge[b])
      first_line_edge[b] = 0;
  end

  // ---------------------------------------------------------------------
  // Core edge: clocks of the neighbours, monitors, drivers

  int quiet_cycles = 0;

  always @(posedge clk_core) begin
    edge_number++;
    d4_edge_now = bench_phase == 2'd0;
    d2_edge_now = !bench_phase[0];
    bench_phase = bench_phase + 2'd1;
    last_edge_d2 = d2_edge_now;
    last_edge_d4 = d4_edge_now;

    if (d2_edge_now) begin
      d2_edge_before = last_d2_edge;
      last_d2_edge = edge_number;
      egress_edge();
      ce_edge();
      segment_edge();
      engine_edge();
    end
    if (d4_edge_now)
      ingress_edge();

    // quiet ports, for the drain checks
    if (s_eg_valid || s_ce_valid[0] || s_ce_valid[1] || s_ce_valid[2] || s_ce_valid[3] ||
        s_seg_valid[0] || s_seg_valid[1] || s_seg_valid[2] || s_seg_valid[3])
      quiet_cycles = 0;
    else
      quiet_cycles++;

    div_sync_edge();

    #(drive_skew);
    div_sync = next_div_sync;
    eg_credit = drive_credit;
    for (int k = 0; k < 4; k++) begin
      in_valid[k] = drive_valid[k];
      in_data[k] = drive_data[k];
      in_first[k] = drive_first[k];
      in_last[k] = drive_last[k];
      in_bytes[k] = drive_bytes[k];
      in_harq[k] = drive_harq[k];
      in_ndi[k] = drive_ndi[k];
      in_slot[k] = drive_slot[k];
    end
  end

`include "bench_common.svh"

  // ---------------------------------------------------------------------
  // APB master

  bit apb_aborted = 0;
  int apb_cycle = 0;
  event apb_setup;
  bit apb_last_slverr;
  int apb_wait_limit;

  always @(negedge presetn) begin
    apb_psel = 0;
    apb_penable = 0;
    apb_aborted = 1;
  end

  // pready is a ready output, so it must be low while presetn is
  bit presetn_seen = 0;

  always @(negedge presetn)
    presetn_seen = 1;

  always @(negedge pclk) begin
    if (presetn_seen && !presetn && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b during presetn", apb_pready));
    if (presetn && ($isunknown(apb_pready) || (apb_pready && $isunknown(apb_pslverr))))
      fail("apb_pready or apb_pslverr unknown");
  end

  // The master runs as one process that serves requests, because Verilator
  // copies a task into every caller and the register checks call it
  // hundreds of times.
  bit apb_busy = 0;
  int apb_requests = 0;
  int apb_served = 0;
  bit request_write;
  bit [11:0] request_address;
  bit [31:0] request_wdata;
  bit [31:0] answer_rdata;
  bit answer_slverr;
  bit answer_completed;

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output bit completed);
    wait (!apb_busy);
    apb_busy = 1;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    apb_requests++;
    wait (apb_served == apb_requests);
    rdata = answer_rdata;
    slverr = answer_slverr;
    completed = answer_completed;
    apb_busy = 0;
  endtask

  initial begin
    forever begin
      wait (apb_served != apb_requests);
      apb_serve(request_write, request_address, request_wdata, answer_rdata, answer_slverr, answer_completed);
      apb_served = apb_requests;
    end
  end

  task automatic apb_serve(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                           output bit [31:0] rdata, output bit slverr, output bit completed);
    bit ready;
    completed = 0;
    slverr = 0;
    rdata = 0;
    @(posedge pclk);
    #2.0;
    apb_aborted = 0;
    if (!presetn)
      return;
    apb_psel = 1;
    apb_penable = 0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : rng.next();
    apb_cycle = 0;
    ->apb_setup;
    @(posedge pclk);
    apb_cycle = 1;
    #2.0;
    if (apb_aborted)
      return;
    apb_penable = 1;
    for (int waits = 0; waits < apb_wait_limit; waits++) begin
      @(negedge pclk);
      ready = apb_pready === 1'b1;
      rdata = apb_prdata;
      slverr = apb_pslverr === 1'b1;
      @(posedge pclk);
      apb_cycle++;
      if (apb_aborted)
        return;
      if (ready) begin
        completed = 1;
        if ((write || slverr) && rdata != 0)
          fail($sformatf("apb_prdata is %08x at the end of a %s", rdata, slverr ? "failed access" : "write"));
        #2.0;
        apb_psel = 0;
        apb_penable = 0;
        apb_paddr = 12'(rng.next());
        apb_pwdata = rng.next();
        return;
      end
    end
    fail($sformatf("APB %s of %03x did not complete in %0d cycles", write ? "write" : "read", address, apb_wait_limit));
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // A read whose setup phase is at the next pclk edge, for accesses in the
  // first cycle after a reset
  task automatic apb_read_now(bit [11:0] address, output bit [31:0] rdata, output bit slverr, output bit completed);
    int waited = 0;
    wait (!apb_busy);
    apb_busy = 1;
    completed = 0;
    apb_paddr = address;
    apb_pwrite = 0;
    apb_psel = 1;
    apb_penable = 0;
    @(posedge pclk);
    #2.0;
    apb_penable = 1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        completed = 1;
        break;
      end
      waited++;
      if (waited > apb_wait_limit) begin
        fail($sformatf("APB read of %03x in the first cycle after a reset never completed", address));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr === 1'b1;
    @(posedge pclk);
    #2.0;
    apb_psel = 0;
    apb_penable = 0;
    apb_busy = 0;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(1, address, value, rdata, slverr, completed);
    if (!completed)
      fail($sformatf("APB write of %03x aborted", address));
    else if (slverr)
      fail($sformatf("APB write of %03x got pslverr", address));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    bit slverr;
    bit completed;
    apb_transfer(0, address, 0, value, slverr, completed);
    if (!completed)
      fail($sformatf("APB read of %03x aborted", address));
    else if (slverr)
      fail($sformatf("APB read of %03x got pslverr", address));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (%03x) reads %08x, expected %08x", name, address, value, expected));
  endtask

  // ---------------------------------------------------------------------
  // Configuration, written to the design and the model alike

  bit [31:0] channel_written [0:3][1:32];
  bit channel_used [0:3][1:32];

  task automatic set_channel(int k, int lcid, int b, int mode, bit long_sn, bit sn18);
    bit [31:0] word;
    word = channel_word(1, b, mode, long_sn, sn18);
    reg_write(channel_address(k, lcid, 0), word);
    model.write_channel(k, lcid, word);
    channel_written[k][lcid] = word;
    channel_used[k][lcid] = 1;
    source[k].set_channel(lcid, b, mode, long_sn, sn18);
  endtask

  // An LCID left disabled still has its counters read at the end
  task automatic watch_channel(int k, int lcid);
    channel_used[k][lcid] = 1;
  endtask

  task automatic set_bearer(int b, bit [31:0] first_count, bit sn18);
    reg_write(rx_deliv_address(b), first_count);
    model.write_rx_deliv(b, first_count);
    reg_write(bearer_cfg_address(b), 1);
    model.write_bearer_enable(b, 1);
    bearer_source_of[b] = new(b, sn18, first_count, rng);
  endtask

  task automatic set_t_reordering(int value);
    reg_write(ADDR_T_REORDERING, value);
    model.t_reordering = 16'(value);
  endtask

  // Forget the configuration on the bench side after rst_n
  task automatic forget_configuration();
    foreach (channel_written[k, n]) begin
      channel_written[k][n] = 0;
      channel_used[k][n] = 0;
    end
    for (int k = 0; k < 4; k++)
      source[k] = new(k, rng);
    model.reset();
  endtask

  // ---------------------------------------------------------------------
  // Resets

  int reset_core_cycles;
  int reset_pclk_cycles;

  // rst_n low for `cycles` core cycles, with div_sync pulsing, released
  // between edges
  // div_sync is forced at once, so a pulse comes well before the release.
  task automatic pulse_rst_n(int cycles);
    @(posedge clk_core);
    #(period_ns * 0.4);
    rst_n = 0;
    sync_countdown = 0;
    core_cycles(cycles);
    #(period_ns * 0.6);
    rst_n = 1;
  endtask

  task automatic pulse_presetn(int cycles);
    @(posedge pclk);
    #3.0;
    presetn = 0;
    repeat (cycles) @(posedge pclk);
    #3.0;
    presetn = 1;
  endtask

  // Wait for every ingress port to come out of reset
  task automatic wait_ready();
    int waited = 0;
    while (!(s_in_ready[0] && s_in_ready[1] && s_in_ready[2] && s_in_ready[3])) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        fail("in_ready stays low after reset");
        return;
      end
    end
  endtask

  // Both resets fall just after time 0, so that even a random start sees
  // an edge
  task automatic power_on(int start_phase, int first_sync_delay);
    rst_n = 1;
    presetn = 1;
    #0.001;
    rst_n = 0;
    presetn = 0;
    div_sync = 0;
    eg_credit = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    for (int k = 0; k < 4; k++) begin
      in_valid[k] = 0;
      in_data[k] = 0;
      in_first[k] = 0;
      in_last[k] = 0;
      in_bytes[k] = 0;
      in_harq[k] = 0;
      in_ndi[k] = 0;
      in_slot[k] = 0;
    end
    bench_phase = 2'(start_phase);
    sync_enable = 0;
    sync_countdown = 0;
    core_cycles(first_sync_delay);
    sync_enable = 1;
    @(posedge div_sync);
    fork
      core_cycles(reset_core_cycles);
      repeat (reset_pclk_cycles) @(posedge pclk);
    join
    #(period_ns * 0.3);
    rst_n = 1;
    @(posedge pclk);
    #3.0;
    presetn = 1;
    wait_ready();
  endtask

  // ---------------------------------------------------------------------
  // Checks at the end of a phase

  // Every register against the model, served by one process for the same
  // reason as the APB master
  int checks_requested = 0;
  int checks_done = 0;

  task automatic check_registers();
    checks_requested++;
    wait (checks_done == checks_requested);
  endtask

  initial begin
    forever begin
      wait (checks_done != checks_requested);
      check_registers_now();
      checks_done = checks_requested;
    end
  end

  task automatic check_registers_now();
    bit [31:0] value;
    bit [31:0] final_rx_deliv [BEARERS];
    model.settle();
    for (int i = 0; i < model.problems.size(); i++)
      fail(model.problems[i]);
    model.problems.delete();

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_T_REORDERING, 32'(model.t_reordering), "T_REORDERING");
    reg_read(ADDR_STATUS, value);
    if (value[8:0] != CHUNKS)
      fail($sformatf("STATUS shows %0d free chunks with nothing in flight, expected %0d", value[8:0], CHUNKS));
    for (int b = 0; b < BEARERS; b++) begin
      final_rx_deliv[b] = model.bearer[b].start;
      if (!model.bearer_enable[b])
        continue;
      reg_expect(bearer_cfg_address(b), 32'(model.bearer_enable[b]), $sformatf("BEARER_CFG[%0d]", b));
      reg_read(rx_deliv_address(b), final_rx_deliv[b]);
      if (final_rx_deliv[b] != model.expected_rx_deliv(b))
        fail($sformatf("RX_DELIV[%0d] reads %0d, expected %0d", b, final_rx_deliv[b], model.expected_rx_deliv(b)));
    end
    reg_expect(ADDR_DISCARD, model.expected_discards(), "DISCARD_COUNT");
    reg_expect(ADDR_OVERSIZE, model.oversize_count, "OVERSIZE_COUNT");
    reg_expect(ADDR_SKIP, model.expected_skips(final_rx_deliv), "SKIP_COUNT");
    for (int k = 0; k < 4; k++) begin
      reg_expect(carrier_address(k, 0), model.tb_duplicates[k], $sformatf("TB_DUP_COUNT[%0d]", k));
      reg_expect(carrier_address(k, 1), model.unknown_count[k], $sformatf("UNKNOWN_COUNT[%0d]", k));
      reg_expect(carrier_address(k, 2), model.ce_count[k], $sformatf("CE_COUNT[%0d]", k));
      for (int n = 1; n <= CHANNELS; n++) begin
        if (!channel_used[k][n])
          continue;
        reg_expect(channel_address(k, n, 0), model.channel_cfg[k][n - 1], $sformatf("LCH_CFG[%0d][%0d]", k, n - 1));
        reg_expect(channel_address(k, n, 1), model.channel_sdus[k][n - 1], $sformatf("LCH_SDUS[%0d][%0d]", k, n - 1));
        reg_expect(channel_address(k, n, 2), model.channel_bytes[k][n - 1], $sformatf("LCH_BYTES[%0d][%0d]", k, n - 1));
        reg_expect(channel_address(k, n, 3), model.channel_segments[k][n - 1], $sformatf("LCH_SEGS[%0d][%0d]", k, n - 1));
      end
    end
  endtask

  task automatic check_free_chunks(string when);
    bit [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[8:0] != CHUNKS)
      fail($sformatf("%s: STATUS shows %0d free chunks with nothing in flight, expected %0d", when, value[8:0], CHUNKS));
  endtask

  // ---------------------------------------------------------------------
  // Traffic tasks

  // Queue `count` PDUs of a bearer on its legs, in turns of `burst` COUNTs
  task automatic queue_bearer(int b, int legs[$], int lcid_of_leg[$], int count, int length_low, int length_high,
                              int burst);
    int leg = 0;
    int in_turn = 0;
    for (int i = 0; i < count; i++) begin
      bit [31:0] number;
      octets_t pdu;
      pdu = bearer_source_of[b].take(rng.range(length_low, length_high), number);
      source[legs[leg]].queue_pdu(lcid_of_leg[leg], pdu, number);
      in_turn++;
      if (in_turn == burst) begin
        in_turn = 0;
        leg = (leg + 1) % legs.size();
      end
    end
  endtask

  // Build every queued SDU into TBs of `low` to `high` bytes
  task automatic build_carrier(int k, int low, int high, bit split, int gap_percent, bit whole_beats, int ce_percent);
    while (source[k].pending() != 0) begin
      transport_block block;
      int size = rng.range(low, high);
      if (whole_beats)
        size = (size + 7) / 8 * 8;
      if (rng.chance(ce_percent))
        source[k].queue_random_ce(rng.range(57, 62));
      block = source[k].build(size, split);
      if (whole_beats && block.bytes.size() % 8 != 0)
        fail("bench: a TB of whole beats came out short");
      block.gap_percent = gap_percent;
      send_tb(k, block);
    end
  endtask

  function automatic octets_t random_octets(int count);
    octets_t data;
    rng.append(data, count);
    return data;
  endfunction

  // ---------------------------------------------------------------------
  // Tests

  `include "snowbell_tests.svh"

  // Each test is its own process, so that Verilator compiles it as its own
  // function
  bit started = 0;
  bit finished = 0;

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ce_latency") begin
      test_ce_latency();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "duplicates") begin
      test_duplicates();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "large") begin
      test_large();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "skew") begin
      test_skew();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "mixed") begin
      test_mixed();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_traffic") begin
      test_reset_traffic();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_min") begin
      test_reset_min();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "divider") begin
      test_divider();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "review") begin
      test_review();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "murphi") begin
      test_murphi();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "small_behind_busy") begin
      test_small_behind_busy();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset_order") begin
      test_apb_reset_order();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    #1;
    if (!finished && !(test_name inside {"workload", "ce_latency", "duplicates", "large", "skew", "mixed", "reset_traffic", "reset_min", "apb_reset", "divider", "review", "murphi", "small_behind_busy", "apb_reset_order"}))
      begin
        fail($sformatf("unknown test %s", test_name));
        finished = 1;
      end
  end

  initial begin
    model = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    for (int k = 0; k < 4; k++)
      source[k] = new(k, rng);
    credit_wait = 16;
    credit_hold = 0;
    hold_returns = 0;
    sync_interval = 48;
    reset_core_cycles = 64;
    reset_pclk_cycles = 4;
    apb_wait_limit = 400;
    record_accept_edges = 0;
    measure_ce_latency = 0;
    ce_latency_worst = 0;
    count_stalls = 0;
    #(0.01);

    started = 1;
    wait (finished);
    end_run($sformatf("%0d PDUs, %0d CEs, %0d segment PDUs out, ", pdus_out, ces_out, segments_out));
  end

endmodule
