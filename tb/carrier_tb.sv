// Bench of one carrier partition, for the ports that the top leaves open
//
// The top reads neither line_first nor line_bytes and leaves the relay outputs
// of carriers 0 and 3 open, so the snowbell bench cannot see them. Here the
// bench plays the top on the line and configuration ports and the farther
// partition on the relay, and checks every line against the reference model
// and the line port rules. Outputs are sampled on the falling edge before the
// core edge that uses them, and inputs change a quarter period after it.
`timescale 1ns / 1fs

module carrier_tb;

  import snowbell_reference_pkg::*;
  import snowbell_stimulus_pkg::*;

  string test_name;
  int seed;
  real period_ns;
  real watchdog_us;
  real drive_skew;

  logic clk_core;
  logic div_sync;
  logic rst_n;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  logic [63:0] in_data;
  logic in_valid;
  logic in_first;
  logic in_last;
  logic [2:0] in_bytes;
  logic [3:0] in_harq;
  logic in_ndi;
  logic [15:0] in_slot;
  wire in_ready;

  wire ce_valid;
  wire [2:0] ce_type;
  wire [31:0] ce_data;
  wire [15:0] ce_slot;
  wire seg_valid;
  wire [31:0] seg_data;
  wire seg_first;
  wire seg_last;
  wire [1:0] seg_bytes;
  wire [5:0] seg_lcid;

  wire line_valid;
  wire line_first;
  wire line_last;
  wire [127:0] line_data;
  wire [3:0] line_bytes;
  wire [13:0] line_length;
  wire [3:0] line_bearer;
  wire [17:0] line_sn;
  wire line_sn18;
  wire line_forwarded;
  logic line_credit;

  logic cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  // Relay line fields as one bus: first, last, data, bytes, length, bearer,
  // sn, sn18, forwarded
  logic relay_in_line_valid;
  logic [171:0] relay_in_fields;
  wire relay_in_line_first, relay_in_line_last, relay_in_line_sn18, relay_in_line_forwarded;
  wire [127:0] relay_in_line_data;
  wire [3:0] relay_in_line_bytes, relay_in_line_bearer;
  wire [13:0] relay_in_line_length;
  wire [17:0] relay_in_line_sn;
  wire relay_in_line_credit;
  wire relay_in_cfg_valid;
  wire relay_in_cfg_write;
  wire [7:0] relay_in_cfg_addr;
  wire [31:0] relay_in_cfg_wdata;
  logic relay_in_cfg_ack;
  logic [31:0] relay_in_cfg_rdata;

  wire relay_out_line_valid;
  wire relay_out_line_first, relay_out_line_last, relay_out_line_sn18, relay_out_line_forwarded;
  wire [127:0] relay_out_line_data;
  wire [3:0] relay_out_line_bytes, relay_out_line_bearer;
  wire [13:0] relay_out_line_length;
  wire [17:0] relay_out_line_sn;
  logic relay_out_line_credit;
  logic relay_out_cfg_valid;
  logic relay_out_cfg_write;
  logic [7:0] relay_out_cfg_addr;
  logic [31:0] relay_out_cfg_wdata;
  wire relay_out_cfg_ack;
  wire [31:0] relay_out_cfg_rdata;

  assign {relay_in_line_first, relay_in_line_last, relay_in_line_data, relay_in_line_bytes, relay_in_line_length,
          relay_in_line_bearer, relay_in_line_sn, relay_in_line_sn18, relay_in_line_forwarded} = relay_in_fields;

  wire [171:0] relay_out_fields = {relay_out_line_first, relay_out_line_last, relay_out_line_data,
                                   relay_out_line_bytes, relay_out_line_length, relay_out_line_bearer,
                                   relay_out_line_sn, relay_out_line_sn18, relay_out_line_forwarded};

  // Every other port has a bench signal of its own name
  carrier dut (
    .*,
    .scan_en   (1'b0),
    .test_mode (1'b0)
  );

  // ---------------------------------------------------------------------
  // Shared state

  snowbell_reference model;
  random_source rng;
  carrier_source source;
  bearer_source bearer_source_of [0:15];

  int errors = 0;

  initial begin
    test_name = "lines";
    seed = 1;
    period_ns = 1.01725;
    watchdog_us = 200.0;
    read_run_options();
    model = new();
    model.track_lines = 1;
    rng = new(seed);
    source = new(0, rng);
    start_core_clock();
  end

  // ---------------------------------------------------------------------
  // Sampling, half a period before each core edge

  bit s_in_ready;
  bit s_ce_valid;
  bit [2:0] s_ce_type;
  bit [31:0] s_ce_data;
  bit [15:0] s_ce_slot;
  bit s_seg_valid;
  bit s_seg_first;
  bit s_seg_last;
  bit [31:0] s_seg_data;
  bit [1:0] s_seg_bytes;
  bit [5:0] s_seg_lcid;
  bit s_line_valid;
  bit s_line_first;
  bit s_line_last;
  bit [127:0] s_line_data;
  bit [3:0] s_line_bytes;
  bit [13:0] s_line_length;
  bit [3:0] s_line_bearer;
  bit [17:0] s_line_sn;
  bit s_line_sn18;
  bit s_line_forwarded;
  bit s_cfg_ack;
  bit [31:0] s_cfg_rdata;
  bit s_relay_out_valid;
  bit [171:0] s_relay_out_fields;
  bit s_relay_in_line_credit;
  bit s_relay_in_cfg_valid;
  bit s_relay_in_cfg_write;
  bit [7:0] s_relay_in_cfg_addr;
  bit [31:0] s_relay_in_cfg_wdata;
  bit s_relay_out_cfg_ack;
  bit [31:0] s_relay_out_cfg_rdata;

  logic [442:0] output_signature;
  logic [442:0] previous_outputs;
  int rst_high_cycles = 0;
  bit last_edge_d2 = 0;
  int phase_errors = 0;

  always @(negedge clk_core) begin
    s_in_ready = in_ready;
    s_ce_valid = ce_valid;
    s_ce_type = ce_type;
    s_ce_data = ce_data;
    s_ce_slot = ce_slot;
    s_seg_valid = seg_valid;
    s_seg_first = seg_first;
    s_seg_last = seg_last;
    s_seg_data = seg_data;
    s_seg_bytes = seg_bytes;
    s_seg_lcid = seg_lcid;
    s_line_valid = line_valid;
    s_line_first = line_first;
    s_line_last = line_last;
    s_line_data = line_data;
    s_line_bytes = line_bytes;
    s_line_length = line_length;
    s_line_bearer = line_bearer;
    s_line_sn = line_sn;
    s_line_sn18 = line_sn18;
    s_line_forwarded = line_forwarded;
    s_cfg_ack = cfg_ack;
    s_cfg_rdata = cfg_rdata;
    s_relay_out_valid = relay_out_line_valid;
    s_relay_out_fields = relay_out_fields;
    s_relay_in_line_credit = relay_in_line_credit;
    s_relay_in_cfg_valid = relay_in_cfg_valid;
    s_relay_in_cfg_write = relay_in_cfg_write;
    s_relay_in_cfg_addr = relay_in_cfg_addr;
    s_relay_in_cfg_wdata = relay_in_cfg_wdata;
    s_relay_out_cfg_ack = relay_out_cfg_ack;
    s_relay_out_cfg_rdata = relay_out_cfg_rdata;

    // Once out of reset, nothing is unknown and the d2 ports move only on d2
    // edges, which also shows that div_sync set the partition's phase
    output_signature = {ce_valid, ce_type, ce_data, ce_slot,
                        seg_valid, seg_first, seg_last, seg_data, seg_bytes, seg_lcid,
                        line_valid, line_first, line_last, line_bytes, line_length, line_bearer, line_sn, line_sn18,
                        line_forwarded, line_data, relay_out_line_valid, relay_out_fields,
                        relay_in_line_credit, in_ready};
    if (rst_n && rst_high_cycles >= 16) begin
      if ($isunknown(output_signature) || $isunknown(cfg_ack) || $isunknown(relay_out_cfg_ack) ||
          $isunknown(relay_in_cfg_valid))
        fail("an output of the partition is unknown after reset");
      if (output_signature !== previous_outputs && !last_edge_d2 && phase_errors < 5) begin
        phase_errors++;
        fail("a d2 or d4 output changed on a core edge that is not a d2 edge");
      end
    end
    previous_outputs = output_signature;
    if (rst_n)
      rst_high_cycles++;
    else
      rst_high_cycles = 0;
  end

  // ---------------------------------------------------------------------
  // Decoder side: one beat per d4 edge when ready

  transport_block pending_tb [$];
  transport_block current_tb;
  int current_beat;
  int beats_in_tb;
  bit drive_valid;
  bit [63:0] drive_data;
  bit drive_first;
  bit drive_last;
  bit [2:0] drive_bytes;
  bit [3:0] drive_harq;
  bit drive_ndi;
  bit [15:0] drive_slot;

  task automatic ingress_edge();
    bit taken = drive_valid && s_in_ready;
    if (taken) begin
      current_beat++;
      if (current_beat == beats_in_tb)
        current_tb = null;
    end
    if (drive_valid && !taken)
      return;
    drive_valid = 0;
    drive_data = {rng.next(), rng.next()};
    drive_first = rng.next() & 1;
    drive_last = rng.next() & 1;
    drive_bytes = 3'(rng.next());
    if (current_tb == null && pending_tb.size() != 0) begin
      current_tb = pending_tb.pop_front();
      current_beat = 0;
      beats_in_tb = (current_tb.bytes.size() + 7) / 8;
    end
    if (current_tb == null || rng.chance(current_tb.gap_percent))
      return;
    begin
      int base = 8 * current_beat;
      int size = current_tb.bytes.size();
      drive_valid = 1;
      for (int i = 0; i < 8; i++)
        if (base + i < size)
          drive_data[8 * i +: 8] = current_tb.bytes[base + i];
      drive_first = current_beat == 0;
      drive_last = current_beat == beats_in_tb - 1;
      drive_bytes = drive_last ? 3'((size - 1) % 8) : 3'd7;
      if (drive_first) begin
        drive_harq = 4'(current_tb.harq);
        drive_ndi = current_tb.ndi;
        drive_slot = current_tb.slot;
      end
    end
  endtask

  function automatic bit ingress_idle();
    return pending_tb.size() == 0 && current_tb == null && !drive_valid;
  endfunction

  task automatic send_tb(transport_block block);
    model.accept_tb(0, block.bytes, block.harq, block.ndi, block.slot, 0);
    pending_tb.push_back(block);
  endtask

  // ---------------------------------------------------------------------
  // The top's side of the line port: credits and the line checks
  //
  // Every line but the last of a PDU holds 16 bytes, line_first marks the
  // first and line_last the last of ceil(length / 16) lines, line_length
  // saturates at 16,383, and a forwarded descriptor is one line with both
  // marks, length 0, bytes 0 and data 0.

  localparam int LINE_FIFO_DEPTH = 4;
  bit credit_hold = 0;
  bit drive_credit = 0;
  int credit_wait_count = 0;
  int initial_credits = 0;
  int credits_to_return = 0;
  int dut_credits = 0;
  bit credits_started = 0;

  bit line_open = 0;
  line_pdu line_expected_now;
  int line_index;
  int lines_in_pdu;
  longint lines_seen = 0;
  longint pdus_seen = 0;
  longint forwarded_seen = 0;

  task automatic line_edge();
    int length;
    if (!rst_n) begin
      line_open = 0;
      return;
    end
    if (!s_line_valid)
      return;
    lines_seen++;

    if (s_line_forwarded) begin
      line_pdu expected;
      if (line_open)
        fail($sformatf("forwarded descriptor inside PDU SN %0d at line %0d", line_expected_now.sn, line_index));
      if (!s_line_first || !s_line_last || s_line_length != 0 || s_line_bytes != 0 || s_line_data != 0)
        fail($sformatf("forwarded descriptor with first %b last %b length %0d bytes %0d data %032x",
                       s_line_first, s_line_last, s_line_length, s_line_bytes, s_line_data));
      if (model.line_expected[0].size() == 0) begin
        fail($sformatf("forwarded descriptor SN %0d not expected", s_line_sn));
        return;
      end
      expected = model.line_expected[0].pop_front();
      if (!expected.forwarded || expected.bearer != s_line_bearer || expected.sn != s_line_sn ||
          expected.sn18 != s_line_sn18)
        fail($sformatf("forwarded descriptor bearer %0d SN %0d sn18 %b, expected %s bearer %0d SN %0d sn18 %b",
                       s_line_bearer, s_line_sn, s_line_sn18, expected.forwarded ? "a forwarded" : "a PDU of",
                       expected.bearer, expected.sn, expected.sn18));
      forwarded_seen++;
      return;
    end

    if (!line_open) begin
      if (model.line_expected[0].size() == 0) begin
        fail($sformatf("line of bearer %0d SN %0d length %0d not expected", s_line_bearer, s_line_sn, s_line_length));
        return;
      end
      line_expected_now = model.line_expected[0].pop_front();
      line_open = 1;
      line_index = 0;
      length = line_expected_now.bytes.size();
      lines_in_pdu = (length + 15) / 16;
      if (line_expected_now.forwarded)
        fail($sformatf("PDU line of bearer %0d SN %0d where a forwarded descriptor SN %0d was expected",
                       s_line_bearer, s_line_sn, line_expected_now.sn));
    end
    length = line_expected_now.bytes.size();

    if (s_line_first != (line_index == 0))
      fail($sformatf("line %0d of %0d of SN %0d has line_first %b", line_index, lines_in_pdu, line_expected_now.sn,
                     s_line_first));
    if (s_line_last != (line_index == lines_in_pdu - 1))
      fail($sformatf("line %0d of %0d of SN %0d has line_last %b", line_index, lines_in_pdu, line_expected_now.sn,
                     s_line_last));
    if (s_line_bytes != (line_index == lines_in_pdu - 1 ? 4'((length - 1) % 16) : 4'd15))
      fail($sformatf("line %0d of %0d of SN %0d (length %0d) has line_bytes %0d", line_index, lines_in_pdu,
                     line_expected_now.sn, length, s_line_bytes));
    if (s_line_length != (length > 16383 ? 14'd16383 : 14'(length)) || s_line_bearer != line_expected_now.bearer ||
        s_line_sn != line_expected_now.sn || s_line_sn18 != line_expected_now.sn18)
      fail($sformatf("line %0d descriptor length %0d bearer %0d SN %0d sn18 %b, expected %0d %0d %0d %b", line_index,
                     s_line_length, s_line_bearer, s_line_sn, s_line_sn18, length, line_expected_now.bearer,
                     line_expected_now.sn, line_expected_now.sn18));
    for (int i = 0; i < 16; i++) begin
      int position = 16 * line_index + i;
      if (position < length && s_line_data[8 * i +: 8] != line_expected_now.bytes[position]) begin
        fail($sformatf("SN %0d byte %0d is %02x, expected %02x", line_expected_now.sn, position,
                       s_line_data[8 * i +: 8], line_expected_now.bytes[position]));
        break;
      end
    end

    line_index++;
    if (line_index == lines_in_pdu) begin
      line_open = 0;
      pdus_seen++;
    end
  endtask

  // ---------------------------------------------------------------------
  // CE and segment ports, against the model as in the snowbell bench

  bit seg_open = 0;
  octets_t seg_bytes_seen;
  bit [5:0] seg_lcid_open;

  task automatic ce_segment_edge();
    control_element ce;
    string problem;
    if (!rst_n) begin
      seg_open = 0;
      return;
    end
    if (s_ce_valid) begin
      problem = model.check_ce(0, s_ce_type, s_ce_data, s_ce_slot, ce);
      if (problem != "")
        fail(problem);
    end
    if (!s_seg_valid)
      return;
    if (s_seg_first) begin
      if (seg_open)
        fail("seg_first inside a segment PDU");
      seg_open = 1;
      seg_bytes_seen.delete();
      seg_lcid_open = s_seg_lcid;
    end else if (!seg_open) begin
      fail("segment beat without seg_first");
      return;
    end
    for (int i = 0; i <= s_seg_bytes; i++)
      seg_bytes_seen.push_back(s_seg_data[8 * i +: 8]);
    if (s_seg_last) begin
      seg_open = 0;
      problem = model.check_segment(0, seg_lcid_open, seg_bytes_seen);
      if (problem != "")
        fail(problem);
    end
  endtask

  // ---------------------------------------------------------------------
  // Outputs as they left, for tests that check them by value

  control_element recorded_ces [$];
  line_pdu recorded_lines [$];
  line_pdu line_recording;
  int recorded_segments = 0;

  task automatic record_edge();
    if (!rst_n) begin
      line_recording = null;
      return;
    end
    if (s_ce_valid) begin
      control_element ce = new();
      ce.kind = s_ce_type;
      ce.data = s_ce_data;
      ce.slot = s_ce_slot;
      recorded_ces.push_back(ce);
    end
    if (s_seg_valid && s_seg_last)
      recorded_segments++;
    if (!s_line_valid)
      return;
    if (s_line_first || line_recording == null) begin
      line_recording = new();
      line_recording.forwarded = s_line_forwarded;
      line_recording.bearer = s_line_bearer;
      line_recording.sn = s_line_sn;
      line_recording.sn18 = s_line_sn18;
    end
    if (!s_line_forwarded)
      for (int i = 0; i < (s_line_last ? s_line_bytes + 1 : 16); i++)
        line_recording.bytes.push_back(s_line_data[8 * i +: 8]);
    if (s_line_last) begin
      recorded_lines.push_back(line_recording);
      line_recording = null;
    end
  endtask

  // ---------------------------------------------------------------------
  // Relay: the farther partition's buses, registered once each way
  //
  // The bench drives after an edge and samples before the next, so a value
  // driven at one edge of a clock shows at the relay's output at the second
  // edge after it. Checks start a few edges after rst_n, once the relay's
  // synchronized reset has ended.

  bit relay_valid_driven [2];
  bit [171:0] relay_fields_driven [2];
  bit relay_credit_driven [2];
  bit relay_cfg_valid_driven [2];
  bit [40:0] relay_cfg_request_driven [2];
  bit relay_cfg_ack_driven [2];
  bit [31:0] relay_cfg_rdata_driven [2];
  int relay_edges = 0;
  int relay_cfg_edges = 0;
  longint relay_lines_checked = 0;

  task automatic relay_line_edge();
    if (!rst_n) begin
      relay_edges = 0;
    end else begin
      if (relay_edges >= 8) begin
        if (s_relay_out_valid != relay_valid_driven[0])
          fail($sformatf("relay_out_line_valid %b, relay_in_line_valid was %b", s_relay_out_valid,
                         relay_valid_driven[0]));
        if (relay_valid_driven[0] && s_relay_out_fields != relay_fields_driven[0])
          fail($sformatf("relay_out_line fields %043x, relay_in_line was %043x", s_relay_out_fields,
                         relay_fields_driven[0]));
        if (s_relay_in_line_credit != relay_credit_driven[0])
          fail($sformatf("relay_in_line_credit %b, relay_out_line_credit was %b", s_relay_in_line_credit,
                         relay_credit_driven[0]));
        relay_lines_checked += relay_valid_driven[0];
      end
      relay_edges++;
    end
    relay_valid_driven[0] = relay_valid_driven[1];
    relay_fields_driven[0] = relay_fields_driven[1];
    relay_credit_driven[0] = relay_credit_driven[1];
    relay_valid_driven[1] = rng.chance(60);
    relay_fields_driven[1] = 172'({rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()});
    relay_credit_driven[1] = rng.chance(40);
  endtask

  task automatic relay_cfg_edge();
    if (!rst_n) begin
      relay_cfg_edges = 0;
    end else begin
      if (relay_cfg_edges >= 8) begin
        if (s_relay_in_cfg_valid != relay_cfg_valid_driven[0])
          fail($sformatf("relay_in_cfg_valid %b, relay_out_cfg_valid was %b", s_relay_in_cfg_valid,
                         relay_cfg_valid_driven[0]));
        if (relay_cfg_valid_driven[0] &&
            {s_relay_in_cfg_write, s_relay_in_cfg_addr, s_relay_in_cfg_wdata} != relay_cfg_request_driven[0])
          fail($sformatf("relay_in_cfg request %011x, relay_out_cfg was %011x",
                         {s_relay_in_cfg_write, s_relay_in_cfg_addr, s_relay_in_cfg_wdata}, relay_cfg_request_driven[0]));
        if (s_relay_out_cfg_ack != relay_cfg_ack_driven[0])
          fail($sformatf("relay_out_cfg_ack %b, relay_in_cfg_ack was %b", s_relay_out_cfg_ack, relay_cfg_ack_driven[0]));
        if (relay_cfg_ack_driven[0] && s_relay_out_cfg_rdata != relay_cfg_rdata_driven[0])
          fail($sformatf("relay_out_cfg_rdata %08x, relay_in_cfg_rdata was %08x", s_relay_out_cfg_rdata,
                         relay_cfg_rdata_driven[0]));
      end
      relay_cfg_edges++;
    end
    relay_cfg_valid_driven[0] = relay_cfg_valid_driven[1];
    relay_cfg_request_driven[0] = relay_cfg_request_driven[1];
    relay_cfg_ack_driven[0] = relay_cfg_ack_driven[1];
    relay_cfg_rdata_driven[0] = relay_cfg_rdata_driven[1];
    relay_cfg_valid_driven[1] = rng.chance(30);
    relay_cfg_request_driven[1] = {1'(rng.next()), 8'(rng.next()), rng.next()};
    relay_cfg_ack_driven[1] = rng.chance(30);
    relay_cfg_rdata_driven[1] = rng.next();
  endtask

  // ---------------------------------------------------------------------
  // Core edge: the neighbours' divider, monitors, drivers
  //
  // bench_phase is the phase before an edge, d4 rises on an edge with phase 0
  // and d2 on edges with phase 0 or 2. The neighbours' div_sync is high in
  // the cycle that ends on a d4 edge, and the top registers it twice on its
  // way to the partition, as the bench does here.

  logic [1:0] bench_phase;
  bit sync_enable = 0;
  int sync_interval = 48;
  int sync_countdown = 0;
  bit next_div_sync = 0;
  bit neighbour_sync = 0;
  bit div_sync_first = 0;
  bit div_sync_second = 0;
  int quiet_cycles = 0;

  always @(posedge clk_core) begin
    bit d2_edge_now;
    bit d4_edge_now;
    d4_edge_now = bench_phase == 2'd0;
    d2_edge_now = !bench_phase[0];
    bench_phase = bench_phase + 2'd1;
    last_edge_d2 = d2_edge_now;

    if (d2_edge_now) begin
      credit_return_edge(s_line_valid, "line_valid", LINE_FIFO_DEPTH, 16, 70);
      line_edge();
      ce_segment_edge();
      record_edge();
      relay_line_edge();
    end
    if (d4_edge_now)
      ingress_edge();
    relay_cfg_edge();

    if (s_line_valid || s_ce_valid || s_seg_valid)
      quiet_cycles = 0;
    else
      quiet_cycles++;

    div_sync_edge();
    div_sync_second = div_sync_first;
    div_sync_first = neighbour_sync;

    #(drive_skew);
    neighbour_sync = next_div_sync;
    div_sync = div_sync_second;
    line_credit = drive_credit;
    in_valid = drive_valid;
    in_data = drive_data;
    in_first = drive_first;
    in_last = drive_last;
    in_bytes = drive_bytes;
    in_harq = drive_harq;
    in_ndi = drive_ndi;
    in_slot = drive_slot;
    if (d2_edge_now) begin
      relay_in_line_valid = relay_valid_driven[1];
      relay_in_fields = relay_fields_driven[1];
      relay_out_line_credit = relay_credit_driven[1];
    end
    relay_out_cfg_valid = relay_cfg_valid_driven[1];
    {relay_out_cfg_write, relay_out_cfg_addr, relay_out_cfg_wdata} = relay_cfg_request_driven[1];
    relay_in_cfg_ack = relay_cfg_ack_driven[1];
    relay_in_cfg_rdata = relay_cfg_rdata_driven[1];
  end

`include "bench_common.svh"

  // ---------------------------------------------------------------------
  // Configuration port: one request at a time, acknowledged exactly three
  // cycles after it

  task automatic cfg_access(bit write, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata);
    @(posedge clk_core);
    #(drive_skew + 0.01);
    cfg_valid = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    @(posedge clk_core);
    #(drive_skew + 0.01);
    cfg_valid = 0;
    cfg_write = rng.next() & 1;
    cfg_addr = 8'(rng.next());
    cfg_wdata = rng.next();
    for (int cycle = 2; cycle <= 8; cycle++) begin
      @(posedge clk_core);
      if (s_cfg_ack) begin
        if (cycle != 4)
          fail($sformatf("cfg_ack for address %0d came %0d cycles after the request, not 3", address, cycle - 1));
        rdata = s_cfg_rdata;
        if (write && rdata != 0)
          fail($sformatf("cfg_rdata is %08x with the ack of a write", rdata));
        return;
      end
    end
    fail($sformatf("no cfg_ack for address %0d", address));
  endtask

  task automatic cfg_expect(bit [7:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    cfg_access(0, address, 0, value);
    if (value !== expected)
      fail($sformatf("%s (cfg address %0d) reads %08x, expected %08x", name, address, value, expected));
  endtask

  bit channel_set [1:32];

  task automatic set_channel(int lcid, int b, int mode, bit long_sn, bit sn18);
    bit [31:0] word = channel_word(1, b, mode, long_sn, sn18);
    bit [31:0] ignored;
    cfg_access(1, 8'(4 * (lcid - 1)), word, ignored);
    model.write_channel(0, lcid, word);
    source.set_channel(lcid, b, mode, long_sn, sn18);
    channel_set[lcid] = 1;
    if (bearer_source_of[b] == null)
      bearer_source_of[b] = new(b, sn18, rng.next() & 32'h0FFF_FFFF, rng);
  endtask

  task automatic check_counters();
    cfg_expect(8'd128, model.tb_duplicates[0], "TB_DUP_COUNT");
    cfg_expect(8'd129, model.unknown_count[0], "UNKNOWN_COUNT");
    cfg_expect(8'd130, model.ce_count[0], "CE_COUNT");
    for (int n = 1; n <= LOGICAL_CHANNELS; n++) begin
      if (!channel_set[n])
        continue;
      cfg_expect(8'(4 * (n - 1)), model.channel_cfg[0][n - 1], $sformatf("LCH_CFG[%0d]", n - 1));
      cfg_expect(8'(4 * (n - 1) + 1), model.channel_sdus[0][n - 1], $sformatf("LCH_SDUS[%0d]", n - 1));
      cfg_expect(8'(4 * (n - 1) + 2), model.channel_bytes[0][n - 1], $sformatf("LCH_BYTES[%0d]", n - 1));
      cfg_expect(8'(4 * (n - 1) + 3), model.channel_segments[0][n - 1], $sformatf("LCH_SEGS[%0d]", n - 1));
    end
  endtask

  // ---------------------------------------------------------------------
  // Reset

  task automatic power_on();
    rst_n = 1;
    #0.001;
    rst_n = 0;
    div_sync = 0;
    scan_in = 0;
    line_credit = 0;
    cfg_valid = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    in_valid = 0;
    relay_in_line_valid = 0;
    relay_in_fields = 0;
    relay_out_line_credit = 0;
    relay_out_cfg_valid = 0;
    relay_in_cfg_ack = 0;
    bench_phase = 2'(rng.range(0, 3));
    core_cycles(rng.range(0, 12));
    sync_enable = 1;
    @(posedge div_sync);
    core_cycles(64);
    #(period_ns * 0.3);
    rst_n = 1;
    while (!s_in_ready)
      @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------
  // Traffic

  // A PDU of every length from its PDCP header to 48 bytes, so the last
  // line takes every fill, then longer ones
  task automatic queue_lengths(int lcid, int b);
    int header = bearer_source_of[b].sn18 ? 3 : 2;
    for (int length = header; length <= 48; length++) begin
      bit [31:0] number;
      source.queue_pdu(lcid, bearer_source_of[b].take(length, number), number);
    end
    repeat (12) begin
      bit [31:0] number;
      source.queue_pdu(lcid, bearer_source_of[b].take(rng.range(49, 1800), number), number);
    end
  endtask

  // A TB that ends inside a complete SDU whose L field gives `length` RLC
  // bytes, so the partition fills the rest of its lines with zeros
  task automatic send_cut(int lcid, int b, int length);
    transport_block block;
    octets_t rlc;
    bit [31:0] number;
    rlc = {source.complete_header(lcid), bearer_source_of[b].take(rng.range(8, 60), number)};
    block = source.build_all();
    carrier_source::mac_subheader(block.bytes, lcid, length, 1);
    foreach (rlc[i])
      block.bytes.push_back(rlc[i]);
    send_tb(block);
  endtask

  task automatic test_lines();
    power_on();
    set_channel(1, 0, MODE_UM, 1, 0);
    set_channel(2, 1, MODE_AM, 1, 1);
    set_channel(3, 2, MODE_TM, 0, 0);
    set_channel(4, 3, MODE_UM, 0, 1);
    set_channel(5, 4, MODE_AM, 0, 0);

    // every last-line fill on each channel, whole SDUs and segments
    for (int lcid = 1; lcid <= 5; lcid++) begin
      queue_lengths(lcid, lcid - 1);
      repeat (4) begin
        octets_t control = bearer_source_of[lcid - 1].control_pdu(rng.range(2, 40));
        source.queue_pdu(lcid, control, 0);
      end
    end
    source.long_length_percent = 30;
    while (source.pending() != 0) begin
      transport_block block;
      repeat (rng.range(0, 2))
        source.queue_random_ce(rng.range(57, 62));
      block = source.build(rng.range(40, 2000), 1);
      block.gap_percent = 10;
      send_tb(block);
    end

    // credits withheld for a while in the middle of it
    core_cycles(3000);
    credit_hold = 1;
    core_cycles(800);
    credit_hold = 0;
    wait_drained(100000);

    // PDUs cut off by their TB, one of them past the saturated line_length
    send_cut(1, 0, rng.range(100, 600));
    send_cut(2, 1, rng.range(1000, 3000));
    send_cut(1, 0, rng.range(16390, 17000));
    wait_drained(100000);

    check_counters();
    $display("%0d lines, %0d PDUs, %0d forwarded descriptors, %0d relay lines checked", lines_seen, pdus_seen,
             forwarded_seen, relay_lines_checked);
    if (forwarded_seen == 0)
      fail("no forwarded descriptor came out, so the test of them tests nothing");
  endtask

  // ---------------------------------------------------------------------
  // Fixed-size CEs behind a one-octet eLCID, which have no L field. Each
  // TB holds a timing advance command, LCID 34 with the eLCID and its
  // payload, an SDU of LCID 4 bound for the line port and a DRX command. A
  // wrong size takes the SDU's subheader or L field for CE payload, or CE
  // payload for a subheader, and loses the SDU and the DRX command. The
  // sizes are written here from TS 38.321 Release 16 (Table 6.2.1-1b and
  // the clauses of the CEs), not taken from the reference model.

  int elcid_sdus = 0;
  int elcid_bytes = 0;

  // code: the eLCID; size: its payload bytes; guard_case: the Provided Guard
  // Symbols TB written out byte for byte, with a 29-byte PDCP PDU of SN 5
  task automatic elcid_case(bit [7:0] code, int size, bit guard_case);
    transport_block block;
    octets_t pdcp;
    bit [31:0] number;
    int length;
    int ces_before = recorded_ces.size();
    int lines_before = recorded_lines.size();

    if (guard_case) begin
      pdcp = {8'h80, 8'h05};
      repeat (27)
        pdcp.push_back(8'h3F);
      number = 5;
      block = source.build_all();
      block.bytes = {8'h3D, 8'h17, 8'h22, 8'hFE, 8'h01, 8'h02, 8'h03, 8'h04, 8'h04, 8'h1E, 8'h00, pdcp, 8'h3C};
    end else begin
      // a TB that ends in a short beat
      length = rng.range(20, 60);
      if ((length + 7 + size) % 8 == 0)
        length++;
      pdcp = bearer_source_of[3].take(length - 1, number);
      block = source.build_all();
      block.bytes = {8'h3D, 8'h17, 8'h22, code};
      // payload bytes that would pass for an L field or a subheader
      repeat (size)
        block.bytes.push_back(8'(rng.range(1, 63)));
      carrier_source::mac_subheader(block.bytes, 4, length, 0);
      block.bytes = {block.bytes, source.complete_header(4), pdcp, 8'h3C};
    end
    send_tb(block);
    wait_drained(20000);

    // timing advance, then the DRX command, both with the TB's slot
    if (recorded_ces.size() - ces_before != 2) begin
      fail($sformatf("eLCID %0d: %0d CEs came out, expected the timing advance and the DRX command", code,
                     recorded_ces.size() - ces_before));
    end else begin
      control_element first = recorded_ces[ces_before];
      control_element second = recorded_ces[ces_before + 1];
      if (first.kind != 0 || first.data != 32'h17 || first.slot != block.slot)
        fail($sformatf("eLCID %0d: first CE type %0d data %08x slot %0d, expected type 0 data 00000017 slot %0d",
                       code, first.kind, first.data, first.slot, block.slot));
      if (second.kind != 1 || second.data != 0 || second.slot != block.slot)
        fail($sformatf("eLCID %0d: second CE type %0d data %08x slot %0d, expected type 1 data 00000000 slot %0d",
                       code, second.kind, second.data, second.slot, block.slot));
    end

    // the PDCP PDU on the line port, bearer 3 and its 12-bit SN
    if (recorded_lines.size() - lines_before != 1) begin
      fail($sformatf("eLCID %0d: %0d PDUs came out on the line port, expected 1", code,
                     recorded_lines.size() - lines_before));
    end else begin
      line_pdu line = recorded_lines[lines_before];
      if (line.forwarded || line.bearer != 3 || line.sn != 18'(number[11:0]) || line.sn18)
        fail($sformatf("eLCID %0d: line descriptor forwarded %b bearer %0d SN %0d sn18 %b, expected a PDU of bearer 3 SN %0d",
                       code, line.forwarded, line.bearer, line.sn, line.sn18, number[11:0]));
      if (!octets_equal(line.bytes, pdcp))
        fail($sformatf("eLCID %0d: line port PDU of %0d bytes differs from the %0d-byte PDCP PDU sent", code,
                       line.bytes.size(), pdcp.size()));
    end
    elcid_sdus++;
    elcid_bytes += pdcp.size();
  endtask

  task automatic test_elcid();
    int count;
    power_on();
    set_channel(4, 3, MODE_UM, 0, 0);

    // Absolute Timing Advance Command (two bytes), then the Provided Guard
    // Symbols TB, then every fixed-size code
    elcid_case(8'd252, 2, 0);
    elcid_case(8'd254, 4, 1);
    elcid_case(8'd246, 3, 0);
    elcid_case(8'd247, 3, 0);
    elcid_case(8'd251, 1, 0);
    elcid_case(8'd252, 2, 0);
    elcid_case(8'd254, 4, 0);
    elcid_case(8'd255, 2, 0);
    count = elcid_sdus;
    if (recorded_segments != 0)
      fail($sformatf("%0d segment PDUs came out, expected none", recorded_segments));

    // one unknown subPDU and two CEs a TB, one SDU of LCID 4
    cfg_expect(8'd129, count, "UNKNOWN_COUNT");
    cfg_expect(8'd130, 2 * count, "CE_COUNT");
    cfg_expect(8'(4 * 3 + 1), elcid_sdus, "LCH_SDUS[3]");
    cfg_expect(8'(4 * 3 + 2), elcid_bytes, "LCH_BYTES[3]");
    check_counters();
  endtask

  // ---------------------------------------------------------------------

  initial begin
    #(0.01);
    if (test_name == "lines")
      test_lines();
    else if (test_name == "elcid")
      test_elcid();
    else
      fail($sformatf("unknown test %s", test_name));
    end_run("");
  end

endmodule
