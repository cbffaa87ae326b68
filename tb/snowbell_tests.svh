// Tests of the snowbell bench, included inside the bench module

  // Four split bearers, each carrier carrying a leg of two of them
  task automatic split_bearers(int mode, bit long_sn);
    set_channel(0, 1, 0, mode, long_sn, 0);
    set_channel(2, 1, 0, mode, long_sn, 0);
    set_channel(1, 1, 1, mode, long_sn, 0);
    set_channel(3, 1, 1, mode, long_sn, 0);
    set_channel(0, 2, 2, mode, long_sn, 0);
    set_channel(3, 2, 2, mode, long_sn, 0);
    set_channel(1, 2, 3, mode, long_sn, 0);
    set_channel(2, 2, 3, mode, long_sn, 0);
    set_bearer(0, 0, 0);
    set_bearer(1, 32'd4090, 0);
    set_bearer(2, rng.next() & 32'h7FFF_F000, 0);
    set_bearer(3, 32'h0012_3FF0, 0);
  endtask

  // Alternate COUNTs between the two legs of each split bearer, so every
  // carrier moves its bearers at the same pace
  task automatic queue_split_rounds(int rounds, int length_low, int length_high);
    int leg_a [4] = '{0, 1, 0, 1};
    int leg_b [4] = '{2, 3, 3, 2};
    int lcid [4] = '{1, 1, 2, 2};
    for (int r = 0; r < rounds; r++) begin
      for (int b = 0; b < 4; b++) begin
        bit [31:0] number;
        octets_t pdu;
        pdu = bearer_source_of[b].take(rng.range(length_low, length_high), number);
        source[leg_a[b]].queue_pdu(lcid[b], pdu, number);
        pdu = bearer_source_of[b].take(rng.range(length_low, length_high), number);
        source[leg_b[b]].queue_pdu(lcid[b], pdu, number);
      end
    end
  endtask

  task automatic wait_ingress_idle(int limit);
    int waited = 0;
    while (!ingress_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ingress still busy after %0d core cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_carriers_idle(int carriers[$]);
    int waited = 0;
    forever begin
      bit idle = 1;
      foreach (carriers[i])
        if (!carrier_idle(carriers[i]))
          idle = 0;
      if (idle)
        return;
      @(posedge clk_core);
      waited++;
      if (waited > 200000) begin
        fail("carriers never went idle");
        return;
      end
    end
  endtask

  function automatic real rate_gbps(int k);
    real span;
    if (!rate_started[k])
      return 0.0;
    span = last_accept_ns[k] - first_accept_ns[k] + 4.0 * period_ns;
    return accepted_bits[k] / span;
  endfunction

  function automatic int microseconds_in_cycles(real microseconds);
    return int'(microseconds * 1000.0 / period_ns);
  endfunction

  // ---------------------------------------------------------------------
  // Sustained workload: 1,500-byte PDUs in RLC UM on four carriers at full
  // rate, TBs ending in segments, the secondary cell group a PDU behind

  task automatic test_workload();
    real lowest;
    power_on(rng.range(0, 3), rng.range(0, 12));
    split_bearers(MODE_UM, 1);

    queue_split_rounds(12, 1500, 1500);
    for (int k = 0; k < 4; k++) begin
      source[k].long_length_percent = 0;
      rate_started[k] = 0;
      accepted_bits[k] = 0;
      stall_beats_of[k] = 0;
    end
    hold_cycles[2] = 200;
    hold_cycles[3] = 200;
    stall_beats = 0;
    count_stalls = 1;
    for (int k = 0; k < 4; k++)
      build_carrier(k, 5000, 8000, 1, 0, 1, 30);

    wait_ingress_idle(400000);
    count_stalls = 0;
    wait_drained(100000);
    check_registers();

    lowest = rate_gbps(0);
    for (int k = 0; k < 4; k++) begin
      $display("carrier %0d: %0d bits accepted, %.3f Gb/s, %0d stall beats", k, accepted_bits[k], rate_gbps(k),
               stall_beats_of[k]);
      if (rate_gbps(k) < lowest)
        lowest = rate_gbps(k);
    end
    $display("egress lines %0d", lines_taken);
    $display("FIGURE ingress_stall_beats %0d", stall_beats);
    $display("FIGURE ingress_gbps %.3f", lowest);
  endtask

  // ---------------------------------------------------------------------
  // CE latency without contention: every CE type with its last byte in
  // each of the eight lanes of a beat, one TB at a time per carrier. Then
  // TBs packed with CEs, which fill the CE FIFO and take CE_COUNT past 4,096.

  // Fixed-size CEs back to back, mostly one-byte DRX and long DRX commands,
  // so two CEs end in most core cycles
  task automatic queue_packed_ces(int k, int count);
    repeat (count) begin
      int pick = rng.range(0, 9);
      case (pick)
        0, 1, 2, 3: source[k].queue_random_ce(60);
        4, 5, 6: source[k].queue_random_ce(59);
        7: source[k].queue_random_ce(61);
        8: source[k].queue_random_ce(58);
        default: source[k].queue_random_ce(57);
      endcase
    end
  endtask

  task automatic queue_data_pdus(int k, int count);
    repeat (count) begin
      bit [31:0] number;
      octets_t pdu = bearer_source_of[k].take(rng.range(8, 300), number);
      source[k].queue_pdu(1, pdu, number);
    end
  endtask

  task automatic test_ce_latency();
    int kinds [5] = '{61, 60, 59, 58, 57};
    int all_carriers [$] = '{0, 1, 2, 3};
    power_on(rng.range(0, 3), rng.range(0, 12));
    for (int k = 0; k < 4; k++) begin
      set_channel(k, 1, k, MODE_UM, 1, 0);
      set_bearer(k, rng.next() & 32'h00FF_FFFF, 0);
    end
    record_accept_edges = 1;
    measure_ce_latency = 1;

    for (int lane = 0; lane < 8; lane++) begin
      foreach (kinds[i]) begin
        wait_carriers_idle(all_carriers);
        wait_drained(5000);
        for (int k = 0; k < 4; k++) begin
          int size;
          int skips;
          octets_t nothing;
          transport_block block;
          case (kinds[i])
            57: size = 5;
            58: size = 2;
            61: size = 2;
            default: size = 1;
          endcase
          // contention resolution CEs (7 bytes, skipped) move the CE's
          // last byte to the lane wanted
          skips = ((size - 1 - lane) % 8 + 8) % 8;
          repeat (skips)
            source[k].queue_random_ce(62);
          source[k].queue_random_ce(kinds[i]);
          if (rng.chance(50)) begin
            bit [31:0] number;
            octets_t pdu = bearer_source_of[k].take(rng.range(8, 100), number);
            source[k].queue_pdu(1, pdu, number);
          end
          block = source[k].build_all(rng.range(48, 160));
          hold_cycles[k] = rng.range(0, 3);
          send_tb(k, block);
        end
      end
    end
    wait_drained(5000);
    check_registers();
    $display("FIGURE ce_latency_cycles %0d", ce_latency_worst);

    // CE FIFO full, on every carrier at once
    // Two CEs can end in one core cycle and the port takes one per d2 cycle,
    // so only the FIFO's hold keeps these CEs. They queue behind each other,
    // which the latency bound leaves out, so their latency is not measured.
    measure_ce_latency = 0;
    wait_carriers_idle(all_carriers);
    for (int k = 0; k < 4; k++) begin
      stall_beats_of[k] = 0;
      hold_cycles[k] = 0;
    end
    stall_beats = 0;
    count_stalls = 1;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++) begin
        queue_packed_ces(k, rng.range(100, 140));
        queue_data_pdus(k, rng.range(1, 3));
        send_tb(k, source[k].build_all());
      end
    end

    // ingress after the stall
    for (int k = 0; k < 4; k++) begin
      queue_data_pdus(k, rng.range(4, 8));
      source[k].queue_random_ce(kinds[rng.range(0, 4)]);
      send_tb(k, source[k].build_all());
    end
    wait_ingress_idle(20000);
    count_stalls = 0;
    wait_drained(20000);
    for (int k = 0; k < 4; k++)
      if (stall_beats_of[k] == 0)
        fail($sformatf("packed CEs on carrier %0d never stalled ingress, so its CE FIFO never filled", k));
    $display("packed CEs: %0d ingress stall beats", stall_beats);
    check_registers();

    // CE_COUNT of every carrier past 4,096, so that its bit 12 is read as 1
    for (int k = 0; k < 4; k++) begin
      int target = 4096 + rng.range(0, 400);
      while (model.ce_count[k] < target) begin
        queue_packed_ces(k, 400);
        send_tb(k, source[k].build_all());
      end
    end
    wait_ingress_idle(40000);
    wait_drained(20000);
    check_registers();
  endtask

  // ---------------------------------------------------------------------
  // Copies of one COUNT in the same and adjacent cycles, HARQ
  // retransmissions, and PDUs below RX_DELIV or already stored

  task automatic send_copies(int carriers[$], int b, int lcid, int pdu_count, int length_low, int length_high);
    octets_t pdus [$];
    bit [31:0] numbers [$];
    for (int i = 0; i < pdu_count; i++) begin
      bit [31:0] number;
      pdus.push_back(bearer_source_of[b].take(rng.range(length_low, length_high), number));
      numbers.push_back(number);
    end
    wait_carriers_idle(carriers);
    foreach (carriers[c]) begin
      int k = carriers[c];
      transport_block block;
      // a timing advance CE (two bytes) moves the copy by one core cycle
      repeat (rng.range(0, 3))
        source[k].queue_random_ce(61);
      foreach (pdus[i])
        source[k].queue_pdu(lcid, pdus[i], numbers[i]);
      block = source[k].build_all();
      send_tb(k, block);
    end
  endtask

  task automatic test_duplicates();
    int patterns [8][$] = '{'{1, 2}, '{0, 3}, '{0, 1}, '{2, 3}, '{0, 2}, '{1, 3}, '{0, 1, 2, 3}, '{1, 2, 3}};
    octets_t old_pdus [$];
    bit [31:0] old_numbers [$];
    power_on(rng.range(0, 3), rng.range(0, 12));
    for (int k = 0; k < 4; k++)
      set_channel(k, 1, 0, MODE_UM, 1, 0);
    set_channel(1, 2, 1, MODE_AM, 0, 1);
    set_channel(2, 2, 1, MODE_AM, 1, 1);
    set_channel(3, 3, 2, MODE_UM, 1, 0);
    set_bearer(0, rng.next() & 32'h0FFF_FFFF, 0);
    set_bearer(1, rng.next() & 32'h0FFF_FFFF, 1);
    set_bearer(2, rng.next() & 32'h0FFF_FFFF, 0);

    // copies on two, three and four carriers
    for (int round = 0; round < 32; round++) begin
      send_copies(patterns[round % 8], 0, 1, rng.range(1, 3), 20, 400);
      if (round % 8 == 7) begin
        wait_drained(20000);
        check_free_chunks($sformatf("after copy round %0d", round));
      end
    end
    for (int round = 0; round < 8; round++)
      send_copies('{1, 2}, 1, 2, rng.range(1, 4), 30, 700);
    wait_drained(20000);
    check_free_chunks("after AM copies");

    // HARQ retransmissions of decoded TBs are dropped; a new NDI is not
    for (int round = 0; round < 8; round++) begin
      int k = rng.range(0, 3);
      transport_block block;
      bit [31:0] number;
      octets_t pdu;
      source[k].queue_random_ce(58);
      pdu = bearer_source_of[0].take(rng.range(20, 300), number);
      source[k].queue_pdu(1, pdu, number);
      block = source[k].build_all(rng.range(40, 400));
      send_tb(k, block);
      repeat (rng.range(1, 2))
        send_tb(k, carrier_source::repeat_of(block));
      repeat (15) begin
        source[k].queue_random_ce(61);
        send_tb(k, source[k].build_all());
      end
      pdu = bearer_source_of[0].take(rng.range(20, 300), number);
      source[k].queue_pdu(1, pdu, number);
      send_tb(k, source[k].build_all(rng.range(40, 400)));
    end
    wait_drained(20000);

    // below RX_DELIV: send delivered PDUs again
    for (int i = 0; i < 4; i++) begin
      bit [31:0] number;
      old_pdus.push_back(bearer_source_of[0].take(rng.range(20, 200), number));
      old_numbers.push_back(number);
      source[0].queue_pdu(1, old_pdus[i], number);
    end
    send_tb(0, source[0].build_all());
    wait_drained(20000);
    for (int i = 0; i < 4; i++)
      source[2].queue_pdu(1, old_pdus[i], old_numbers[i]);
    send_tb(2, source[2].build_all());
    wait_drained(20000);

    // already stored: n and n+2, n+2 again, then n+1, all on one carrier
    for (int round = 0; round < 4; round++) begin
      bit [31:0] numbers [3];
      octets_t pdus [3];
      for (int i = 0; i < 3; i++)
        pdus[i] = bearer_source_of[2].take(rng.range(20, 300), numbers[i]);
      source[3].queue_pdu(3, pdus[0], numbers[0]);
      source[3].queue_pdu(3, pdus[2], numbers[2]);
      send_tb(3, source[3].build_all());
      source[3].queue_pdu(3, pdus[2], numbers[2]);
      send_tb(3, source[3].build_all());
      source[3].queue_pdu(3, pdus[1], numbers[1]);
      send_tb(3, source[3].build_all());
    end
    wait_drained(20000);

    // n+3 and n+1 on two carriers at once, above the holes n and n+2. When
    // n+1 reaches the window in the cycle after n+3, RX_NEXT must stay at
    // n+4, and t-Reordering then steps RX_DELIV to n+4. Each order of the
    // two carriers is tried with every lead of zero to three timing advance
    // CEs on either side, which is what makes the two inserts adjacent.
    begin
      int pairs [3][2];
      int sent [2];
      pairs = '{'{1, 2}, '{2, 1}, '{0, 3}};
      sent = '{3, 1};
      set_t_reordering(2);
      for (int round = 0; round < 48; round++) begin
        int pair [$];
        int ces [2];
        int length;
        bit [31:0] numbers [4];
        octets_t pdus [4];
        pair = '{pairs[round / 16][0], pairs[round / 16][1]};
        ces[0] = round % 4;
        ces[1] = (round / 4) % 4;
        length = rng.range(20, 80);
        for (int i = 0; i < 4; i++)
          pdus[i] = bearer_source_of[0].take(length, numbers[i]);
        model.declare_lost(0, numbers[0]);
        model.declare_lost(0, numbers[2]);

        wait_carriers_idle(pair);
        foreach (pair[c]) begin
          repeat (ces[c])
            source[pair[c]].queue_random_ce(61);
          source[pair[c]].queue_pdu(1, pdus[sent[c]], numbers[sent[c]]);
          send_tb(pair[c], source[pair[c]].build_all());
        end

        wait_drained(4000);
        reg_expect(rx_deliv_address(0), numbers[3] + 1,
                   $sformatf("RX_DELIV[0] after skipping %0d and %0d", numbers[0], numbers[2]));
      end
    end
    check_registers();
  endtask

  // ---------------------------------------------------------------------
  // 9,000-byte PDUs on two carriers at once, credits withheld for 2 us,
  // oversize PDUs

  task automatic test_large();
    bit [31:0] number;
    octets_t pdu;
    int pair [$] = '{0, 3};
    power_on(rng.range(0, 3), rng.range(0, 12));
    set_channel(0, 1, 0, MODE_UM, 1, 0);
    set_channel(3, 1, 1, MODE_UM, 1, 0);
    set_channel(1, 1, 2, MODE_UM, 1, 0);
    set_channel(2, 1, 2, MODE_UM, 1, 0);
    set_channel(2, 2, 3, MODE_AM, 1, 0);
    set_channel(1, 3, 4, MODE_UM, 1, 0);
    set_channel(2, 3, 4, MODE_UM, 1, 0);
    for (int b = 0; b < 5; b++)
      set_bearer(b, rng.next() & 32'h0FFF_FFFF, 0);
    model.set_loose(4);

    // two bearers' 9,000-byte PDUs open at once, with traffic beside them;
    // the second is the largest that fits (142 chunks)
    begin
      wait_carriers_idle(pair);
      pdu = bearer_source_of[0].take(9000, number);
      source[0].queue_pdu(1, pdu, number);
      pdu = bearer_source_of[1].take(9088, number);
      source[3].queue_pdu(1, pdu, number);
      for (int i = 0; i < 2; i++) begin
        pdu = bearer_source_of[0].take(1500, number);
        source[0].queue_pdu(1, pdu, number);
        pdu = bearer_source_of[1].take(1500, number);
        source[3].queue_pdu(1, pdu, number);
      end
      queue_bearer(2, '{1, 2}, '{1, 1}, 10, 1000, 1500, 1);
      queue_bearer(3, '{2}, '{2}, 4, 200, 3000, 1);
      build_carrier(0, 9100, 9200, 0, 0, 1, 0);
      build_carrier(3, 9100, 9200, 0, 0, 1, 0);
      build_carrier(1, 3000, 6000, 1, 0, 1, 10);
      build_carrier(2, 3000, 6000, 1, 0, 1, 10);
    end
    wait_drained(100000);
    check_free_chunks("after the 9,000-byte PDUs");

    // credits withheld for 2 us in the middle of full traffic
    queue_bearer(0, '{0}, '{1}, 7, 1500, 1500, 1);
    queue_bearer(1, '{3}, '{1}, 7, 1500, 1500, 1);
    queue_bearer(2, '{1, 2}, '{1, 1}, 12, 1500, 1500, 2);
    queue_bearer(3, '{2}, '{2}, 2, 1500, 1500, 1);
    for (int k = 0; k < 4; k++)
      build_carrier(k, 4000, 8000, 1, 0, 1, 0);
    core_cycles(2000);
    credit_hold = 1;
    core_cycles(microseconds_in_cycles(2.0));
    credit_hold = 0;
    wait_drained(100000);
    check_free_chunks("after the credit stall");

    // carrier 0 holds every shared chunk while credits are withheld, so a
    // 45-chunk PDU on carrier 2 must wait beyond its quota of 38
    begin
      bit [31:0] status;
      int waiting [$];
      waiting = '{0, 2};
      wait_carriers_idle(waiting);
      credit_hold = 1;
      pdu = bearer_source_of[0].take(9088, number);
      source[0].queue_pdu(1, pdu, number);
      build_carrier(0, 9100, 9100, 0, 0, 1, 0);
      wait_ingress_idle(40000);
      core_cycles(200);
      pdu = bearer_source_of[2].take(45 * 64 - 20, number);
      source[2].queue_pdu(1, pdu, number);
      build_carrier(2, 2900, 2900, 0, 0, 1, 0);
      core_cycles(3000);
      // up to 16 lines (4 chunks) of carrier 0's PDU may have left on the
      // credits held before the stall, which is short of the 7 shared
      // chunks carrier 2 needs
      reg_read(ADDR_STATUS, status);
      if (status[8:0] < CHUNKS - 142 || status[8:0] > CHUNKS - 142 + 4)
        fail($sformatf("STATUS shows %0d free chunks while carrier 2 waits for shared chunks, expected %0d to %0d",
                       status[8:0], CHUNKS - 142, CHUNKS - 142 + 4));
      credit_hold = 0;
      wait_drained(100000);
      check_free_chunks("after the quota wait");
    end

    // one bearer's 9,000-byte PDUs on both legs at once; which waits for
    // which is left to the design, so t-Reordering may skip one
    set_t_reordering(8);
    for (int round = 0; round < 1; round++) begin
      int legs [$] = '{1, 2};
      wait_carriers_idle(legs);
      queue_bearer(4, '{1, 2}, '{3, 3}, 2, 9000, 9000, 1);
      queue_bearer(4, '{1, 2}, '{3, 3}, 6, 100, 1500, 1);
      build_carrier(1, 9100, 9200, 0, 0, 1, 0);
      build_carrier(2, 9100, 9200, 0, 0, 1, 0);
    end
    wait_drained(100000);

    // oversize PDUs are dropped and counted, and t-Reordering steps over them
    pdu = bearer_source_of[0].take(9089, number);
    source[0].queue_pdu(1, pdu, number);
    queue_bearer(0, '{0}, '{1}, 3, 100, 600, 1);
    pdu = bearer_source_of[1].take(9600, number);
    source[3].queue_pdu(1, pdu, number);
    queue_bearer(1, '{3}, '{1}, 3, 100, 600, 1);
    build_carrier(0, 9200, 9300, 0, 0, 1, 0);
    build_carrier(3, 9700, 9800, 0, 0, 1, 0);
    wait_drained(100000);
    core_cycles(8 * 256);
    wait_drained(100000);
    check_registers();
  endtask

  // ---------------------------------------------------------------------
  // Leg skew beyond the merge reach: t-Reordering skips, late PDUs are
  // discarded, and bearers on the other carriers are untouched

  task automatic test_skew();
    int t_value = 6;
    power_on(rng.range(0, 3), rng.range(0, 12));
    set_channel(0, 1, 0, MODE_UM, 1, 0);
    set_channel(2, 1, 0, MODE_UM, 1, 0);
    set_channel(0, 2, 3, MODE_UM, 1, 0);
    set_channel(1, 1, 1, MODE_AM, 0, 0);
    set_channel(3, 1, 2, MODE_UM, 1, 1);
    set_bearer(0, rng.next() & 32'h0FFF_FFFF, 0);
    set_bearer(1, rng.next() & 32'h0FFF_FFFF, 0);
    set_bearer(2, rng.next() & 32'h0FFF_FFFF, 1);
    set_bearer(3, rng.next() & 32'h0FFF_FFFF, 0);
    model.set_loose(0);
    set_t_reordering(t_value);

    // bearer 0 in turns of four COUNTs, bearer 3 beside it on carrier 0
    for (int round = 0; round < 16; round++) begin
      queue_bearer(0, '{0, 2}, '{1, 1}, 8, 200, 1200, 4);
      queue_bearer(3, '{0}, '{2}, 1, 100, 800, 1);
    end
    queue_bearer(1, '{1}, '{1}, 40, 100, 1500, 1);
    queue_bearer(2, '{3}, '{1}, 40, 100, 1500, 1);
    hold_cycles[2] = 1250;
    for (int k = 0; k < 4; k++)
      build_carrier(k, 2000, 5000, k != 0 && k != 2, 0, 1, 10);

    wait_ingress_idle(400000);
    wait_drained(100000);
    core_cycles(2 * t_value * 256);
    wait_drained(100000);
    check_registers();
    if (model.loose_late(0) == 0)
      fail("no PDU of the late leg was discarded, so t-Reordering never stepped over its COUNTs");
    $display("bearer 0: %0d PDUs delivered, %0d discarded as late", model.bearer[0].delivered, model.loose_late(0));
  endtask

  // ---------------------------------------------------------------------
  // Every header form: RLC TM, UM with 6- and 12-bit SN, AM with 12- and
  // 18-bit SN and STATUS PDUs, segments, PDCP control PDUs, 18-bit PDCP SN,
  // every CE, eLCIDs, skipped and reserved LCIDs, unknown LCIDs, short beats
  // and gaps. Then TBs cut short, forwarded copies, a bearer disabled while
  // it holds PDUs, SN wraps, an LCH_CFG write under traffic, register
  // writes that change nothing, 16-byte PDUs, one-byte SDUs back to back,
  // every skipped code on both bytes of a word, PDUs no longer than their
  // PDCP header, cut-off PDUs whose L field is past the largest line_length,
  // and traffic on every entry of every carrier's table.

  task automatic queue_mixed(int b, int k, int lcid, int count, bit am);
    for (int i = 0; i < count; i++) begin
      int choice = rng.range(0, 99);
      if (choice < 10) begin
        octets_t control = bearer_source_of[b].control_pdu(rng.range(2, 60));
        source[k].queue_pdu(lcid, control, 0);
      end else if (choice < 15 && am) begin
        source[k].queue_status(lcid, rng.range(3, 20));
      end else if (choice < 20) begin
        int unknown = rng.chance(50) ? rng.range(LOGICAL_CHANNELS + 1, CHANNELS) : (k == 0 ? 3 : 0);
        source[k].queue_raw(unknown, random_octets(rng.range(1, 80)));
      end else if (choice < 25 && source[k].channel[lcid].mode != MODE_TM) begin
        // middle or last segment of an SDU the bench never completes
        rlc_channel c = source[k].channel[lcid];
        int top = c.mode == MODE_UM ? (c.long_sn ? 4095 : 63) : (c.long_sn ? 262143 : 4095);
        octets_t rlc = source[k].segment_header(lcid, rng.range(2, 3), rng.range(0, top), rng.range(1, 9000));
        rng.append(rlc, rng.range(1, 300));
        source[k].queue_raw(lcid, rlc);
      end else begin
        bit [31:0] number;
        octets_t pdu = bearer_source_of[b].take(rng.range(5, 1800), number);
        source[k].queue_pdu(lcid, pdu, number);
      end
    end
  endtask

  // A TB whose bytes the test writes itself, on the carrier's HARQ turn
  task automatic send_bytes(int k, octets_t bytes);
    transport_block block = source[k].build_all();
    foreach (bytes[i])
      block.bytes.push_back(bytes[i]);
    send_tb(k, block);
  endtask

  // RLC AM data header of a complete SDU with a 12-bit SN
  function automatic octets_t am_header(int sn);
    octets_t header;
    header.push_back({2'b10, 2'b00, 4'(sn >> 8)});
    header.push_back(8'(sn));
    return header;
  endfunction

  // TBs cut off inside their last subPDU: a PDU for the line port, a
  // complete SDU cut after its RLC header, segments, CEs and subheaders
  task automatic send_cut(int k, int lcid, int b, int kind);
    octets_t tail;
    octets_t rlc;
    int keep;
    bit [31:0] number;
    if (rng.chance(50)) begin
      octets_t pdu = bearer_source_of[b].take(rng.range(5, 200), number);
      source[k].queue_pdu(lcid, pdu, number);
    end
    source[k].queue_random_ce(61);
    case (kind)
      // line port: at least the PDCP header and one byte arrive
      0: begin
        octets_t pdu = bearer_source_of[b].take(rng.range(40, 700), number);
        rlc = {source[k].complete_header(lcid), pdu};
        keep = rlc.size() - pdu.size() + (bearer_source_of[b].sn18 ? 3 : 2) + 1;
        keep = rng.range(keep, rlc.size() - 1);
      end
      // complete SDU, nothing after its RLC header
      1: begin
        rlc = source[k].complete_header(lcid);
        keep = rlc.size();
        rlc = {rlc, bearer_source_of[b].data_pdu(0, rng.range(10, 300))};
      end
      // last or middle segment
      2: begin
        int si = rng.range(2, 3);
        int top = source[k].channel[lcid].mode == MODE_UM ? (source[k].channel[lcid].long_sn ? 4095 : 63)
                                                          : (source[k].channel[lcid].long_sn ? 262143 : 4095);
        rlc = source[k].segment_header(lcid, si, rng.range(0, top), rng.range(1, 9000));
        rng.append(rlc, rng.range(10, 300));
        keep = rng.range(rlc.size() - 8, rlc.size() - 1);
      end
      // CE without all its bytes
      3: begin
        int kinds [3] = '{57, 58, 61};
        int ce = kinds[rng.range(0, 2)];
        tail.push_back(8'(ce));
        rng.append(tail, ce == 57 ? rng.range(0, 3) : 0);
      end
      // subheader without all its bytes
      default: begin
        int form = rng.range(0, 3);
        if (form == 0)
          tail.push_back(8'(lcid));
        else if (form == 1)
          tail = '{{2'b01, 6'(lcid)}, 8'(rng.range(1, 3))};
        else if (form == 2)
          tail = '{{2'b01, 6'd33}, 8'(rng.next()), 8'(rng.next()), 8'd1};
        else
          tail.push_back({1'b0, rng.next() & 1'b1, 6'(rng.chance(50) ? 0 : rng.range(LOGICAL_CHANNELS + 1, 34))});
      end
    endcase
    if (kind <= 2) begin
      carrier_source::mac_subheader(tail, lcid, rlc.size(), rng.chance(50));
      for (int i = 0; i < keep; i++)
        tail.push_back(rlc[i]);
    end
    send_bytes(k, tail);
  endtask

  // One- and two-byte SDUs on a TM channel, each subPDU three or four bytes,
  // so two decisions of one LCID often fall in adjacent core cycles
  task automatic send_tiny_segments(int k, int lcid, int count);
    int carrier [$] = '{k};
    wait_carriers_idle(carrier);
    repeat (count) begin
      octets_t body = random_octets(rng.range(1, 2));
      // a PDCP control PDU, so a two-byte SDU also leaves on the segment port
      if (body.size() == 2)
        body[0] = body[0] & 8'h7F;
      source[k].queue_raw(lcid, body);
    end
    send_tb(k, source[k].build_all());
  endtask

  // A TB that ends inside a complete SDU whose L field gives `length` bytes
  task automatic send_cut_long(int k, int lcid, int b, int length);
    octets_t tail;
    octets_t rlc;
    bit [31:0] number;
    octets_t pdu = bearer_source_of[b].take(rng.range(40, 200), number);
    rlc = {source[k].complete_header(lcid), pdu};
    carrier_source::mac_subheader(tail, lcid, length, 1);
    foreach (rlc[i])
      tail.push_back(rlc[i]);
    send_bytes(k, tail);
  endtask

  // Every code that is skipped (eLCID 33 and 34, LCID 47 to 56) and a
  // one-byte SDU, each starting on either byte of a word. Variable codes get
  // L from 0 to 3 in 8- and 16-bit L fields. A CE and a PDU follow, so a
  // body skipped by the wrong length loses them.
  task automatic send_skipped_forms(int k, int lcid, int b);
    int codes [$] = '{lcid, 33, 34, 47, 48, 49, 50, 51, 52, 53, 54, 55, 56};
    int carrier [$] = '{k};
    wait_carriers_idle(carrier);
    foreach (codes[i])
      for (int form = 0; form < 8; form++)
        for (int shift = 0; shift < 2; shift++) begin
          int code = codes[i];
          int length = form % 4;
          bit long_length = form >= 4;
          bit [31:0] number;
          if (code >= 47 && snowbell_reference::fixed_size(code) >= 0 && form != 0)
            continue;
          if (code == lcid && length != 1)
            continue;
          // a DRX command is one byte, so it moves the code to byte 1
          if (shift == 1)
            source[k].queue_random_ce(60);
          if (code == lcid)
            source[k].queue_raw(lcid, random_octets(1), long_length);
          else if (code <= 34)
            source[k].queue_extended(code, length, long_length);
          else
            source[k].queue_skipped(code, length, long_length);
          source[k].queue_random_ce(58);
          source[k].queue_pdu(lcid, bearer_source_of[b].take(rng.range(5, 40), number), number);
          send_tb(k, source[k].build_all());
        end
  endtask

  // LCID 34 with one-octet eLCIDs on every carrier, each starting on either
  // byte of a word: codes 245 to 255 with a CE and a PDU behind them,
  // reserved codes, which end their TB, and fixed-size CEs cut off by the end
  // of their TB. The carriers run together, and the counters are read while
  // nothing is in flight.
  task automatic send_elcid_forms(int lcid, int bearers [4]);
    bit [7:0] reserved [3] = '{8'd0, 8'd244, 8'(rng.range(1, 243))};
    bit [31:0] unknown_expected [4];
    bit [31:0] ces_expected [4];
    longint ces_out_before;
    longint pdus_out_before;
    longint segments_out_before;
    int sent;
    int ces_sent;

    wait_drained(50000);
    for (int k = 0; k < 4; k++) begin
      reg_read(carrier_address(k, 1), unknown_expected[k]);
      reg_read(carrier_address(k, 2), ces_expected[k]);
    end

    // Fixed sizes have no L field. LCID 34 in send_skipped_forms already
    // takes every L form with a random variable code, so here each variable
    // code takes one L value, in both L field sizes.
    pdus_out_before = pdus_out;
    sent = 0;
    for (int k = 0; k < 4; k++)
      for (int code = 245; code <= 255; code++)
        for (int form = 0; form < 2; form++)
          for (int shift = 0; shift < 2; shift++) begin
            bit [31:0] number;
            if (snowbell_reference::elcid_size(8'(code)) >= 0 && form != 0)
              continue;
            if (shift == 1)
              source[k].queue_random_ce(60);
            source[k].queue_elcid(8'(code), code % 4, form);
            source[k].queue_random_ce(58);
            source[k].queue_pdu(lcid, bearer_source_of[bearers[k]].take(rng.range(5, 40), number), number);
            send_tb(k, source[k].build_all());
            sent++;
            unknown_expected[k]++;
            ces_expected[k] += 1 + shift;
          end
    expect_parser_counts(unknown_expected, ces_expected, "one-octet eLCIDs");
    if (pdus_out != pdus_out_before + sent)
      fail($sformatf("%0d PDUs left behind %0d one-octet eLCIDs", pdus_out - pdus_out_before, sent));

    // A reserved eLCID ends its TB. The DRX command ahead of it comes out,
    // and nothing behind it. A parser that reads an L field of 0 there, or
    // skips one to five bytes, lands on a DRX command of the trap. The PDU
    // takes no COUNT, so one that is delivered was never sent.
    ces_out_before = ces_out;
    pdus_out_before = pdus_out;
    segments_out_before = segments_out;
    ces_sent = 0;
    for (int k = 0; k < 4; k++)
      foreach (reserved[i])
        for (int shift = 0; shift < 2; shift++) begin
          octets_t trap = '{8'h00, 8'h3C, 8'h3C, 8'h3C, 8'h3C, 8'h3C};
          octets_t pdu;
          pdu = bearer_source_of[bearers[k]].data_pdu(bearer_source_of[bearers[k]].next_count, rng.range(5, 40));
          if (shift == 1)
            source[k].queue_random_ce(60);
          source[k].queue_elcid(reserved[i], 0, 0);
          source[k].queue_bytes(trap);
          source[k].queue_random_ce(58);
          source[k].queue_pdu(lcid, pdu, 0);
          send_tb(k, source[k].build_all());
          unknown_expected[k]++;
          ces_expected[k] += shift;
          ces_sent += shift;
        end
    expect_parser_counts(unknown_expected, ces_expected,
                         $sformatf("reserved eLCIDs %0d, %0d and %0d", reserved[0], reserved[1], reserved[2]));
    if (ces_out != ces_out_before + ces_sent || pdus_out != pdus_out_before || segments_out != segments_out_before)
      fail($sformatf("reserved eLCIDs let %0d CEs, %0d PDUs and %0d segment PDUs out, expected %0d CEs",
                     ces_out - ces_out_before, pdus_out - pdus_out_before, segments_out - segments_out_before,
                     ces_sent));

    // A fixed-size CE cut off after `keep` of its bytes, with the TB ending
    // on either byte of a word, and once right after its LCID byte (keep -1)
    pdus_out_before = pdus_out;
    sent = 0;
    for (int k = 0; k < 4; k++)
      for (int code = 246; code <= 255; code++) begin
        int size = snowbell_reference::elcid_size(8'(code));
        if (size < 0)
          continue;
        for (int keep = code == 246 ? -1 : 0; keep < size; keep++)
          for (int ending = 0; ending < 2; ending++) begin
            transport_block block;
            bit [31:0] number;
            source[k].queue_random_ce(58);
            source[k].queue_pdu(lcid, bearer_source_of[bearers[k]].take(rng.range(5, 40), number), number);
            ces_expected[k]++;
            block = source[k].build_all();
            block.bytes.push_back(8'd34);
            if (keep >= 0)
              block.bytes.push_back(8'(code));
            for (int i = 0; i < keep; i++)
              block.bytes.push_back(8'(rng.next()));
            // a one-byte DRX command in front sets the parity of the end
            if (block.bytes.size() % 2 != ending) begin
              block.bytes.push_front(8'd60);
              ces_expected[k]++;
            end
            send_tb(k, block);
            sent++;
            unknown_expected[k]++;
          end
      end
    expect_parser_counts(unknown_expected, ces_expected, "cut-off eLCID CEs");
    if (pdus_out != pdus_out_before + sent)
      fail($sformatf("%0d PDUs left ahead of %0d cut-off eLCID CEs", pdus_out - pdus_out_before, sent));
  endtask

  task automatic expect_parser_counts(bit [31:0] unknown [4], bit [31:0] ces [4], string what);
    wait_drained(50000);
    for (int k = 0; k < 4; k++) begin
      reg_expect(carrier_address(k, 1), unknown[k], $sformatf("UNKNOWN_COUNT[%0d] after %s", k, what));
      reg_expect(carrier_address(k, 2), ces[k], $sformatf("CE_COUNT[%0d] after %s", k, what));
    end
  endtask

  // PDCP data PDUs no longer than their header, and one byte shorter: two
  // bytes are a whole header with a 12-bit SN but too short for an 18-bit
  // SN, so they leave on the line port or the segment port by the SN length
  task automatic send_short_pdus(int k, int lcid, int b);
    int carrier [$] = '{k};
    int header = bearer_source_of[b].sn18 ? 3 : 2;
    wait_carriers_idle(carrier);
    for (int i = 0; i < 12; i++) begin
      bit [31:0] number = 0;
      octets_t pdu;
      case (i % 3)
        0: pdu = bearer_source_of[b].take(header, number);
        1: begin
          pdu = bearer_source_of[b].data_pdu(bearer_source_of[b].next_count, header);
          void'(pdu.pop_back());
        end
        default: pdu = bearer_source_of[b].take(rng.range(header + 1, 40), number);
      endcase
      source[k].queue_pdu(lcid, pdu, number);
    end
    send_tb(k, source[k].build_all());
  endtask

  // Each unused entry of the table gets a channel with its own number of
  // PDUs and segments, so a counter that takes another entry's update shows.
  // A counter bit that reads inverted shows only after an even number of
  // updates, and entries get both odd and even numbers here.
  task automatic fill_every_entry(int k, int b);
    int carrier [$] = '{k};
    wait_carriers_idle(carrier);
    wait_drained(20000);
    for (int n = 1; n <= LOGICAL_CHANNELS; n++) begin
      if (channel_used[k][n])
        continue;
      set_channel(k, n, b, MODE_UM, 1, 0);
      repeat (1 + (n + k) % 3) begin
        bit [31:0] number;
        source[k].queue_pdu(n, bearer_source_of[b].take(rng.range(5, 60), number), number);
      end
      // last segment of an SDU the bench never completes
      if ((n + k) % 2 == 1) begin
        octets_t rlc = source[k].segment_header(n, 2, rng.range(0, 4095), rng.range(1, 9000));
        rng.append(rlc, rng.range(1, 30));
        source[k].queue_raw(n, rlc);
      end
    end
    send_tb(k, source[k].build_all());
    wait_drained(20000);
  endtask

  // A first segment (SI = 01) holding the PDCP header of a data PDU
  function automatic octets_t first_segment(int k, int lcid, const ref octets_t pdu);
    octets_t rlc;
    rlc_channel c = source[k].channel[lcid];
    int part = rng.range(4, pdu.size() - 1);
    rlc = source[k].segment_header(lcid, 1, c.um_sn, 0);
    c.um_sn = (c.um_sn + 1) % (c.long_sn ? 4096 : 64);
    for (int i = 0; i < part; i++)
      rlc.push_back(pdu[i]);
    return rlc;
  endfunction

  // A forwarded copy and a complete copy of one COUNT above a hole: the
  // forwarded one first, the complete one first, or both at once
  task automatic send_forwarded_race(int b, int lcid, int order);
    int pair [$];
    bit [31:0] hole;
    bit [31:0] number;
    octets_t hole_pdu;
    octets_t pdu;
    octets_t segment;
    pair = rng.chance(50) ? '{1, 2} : '{2, 1};
    hole_pdu = bearer_source_of[b].take(rng.range(8, 60), hole);
    pdu = bearer_source_of[b].take(rng.range(8, 16), number);
    segment = first_segment(pair[0], lcid, pdu);
    wait_carriers_idle(pair);
    if (order == 2) begin
      model.declare_race(b, number);
      repeat (rng.range(0, 3))
        source[pair[0]].queue_random_ce(61);
      repeat (rng.range(0, 3))
        source[pair[1]].queue_random_ce(61);
      source[pair[0]].queue_raw(lcid, segment);
      send_tb(pair[0], source[pair[0]].build_all());
      source[pair[1]].queue_pdu(lcid, pdu, number);
      send_tb(pair[1], source[pair[1]].build_all());
    end else begin
      if (order == 0)
        source[pair[0]].queue_raw(lcid, segment);
      else
        source[pair[0]].queue_pdu(lcid, pdu, number);
      send_tb(pair[0], source[pair[0]].build_all());
      wait_carriers_idle(pair);
      wait_drained(20000);
      core_cycles(200);
      if (order == 0)
        source[pair[1]].queue_pdu(lcid, pdu, number);
      else
        source[pair[1]].queue_raw(lcid, segment);
      send_tb(pair[1], source[pair[1]].build_all());
    end
    wait_carriers_idle(pair);
    wait_drained(20000);
    core_cycles(200);
    source[pair[1]].queue_pdu(lcid, hole_pdu, hole);
    send_tb(pair[1], source[pair[1]].build_all());
    wait_drained(20000);
  endtask

  // Eight COUNTs across an SN wrap, those after the wrap first, then a copy
  // of one from before the wrap, which is now below RX_DELIV
  task automatic send_across_wrap(int k, int lcid, int b);
    int order [8] = '{6, 5, 7, 1, 3, 2, 0, 4};
    octets_t pdus [8];
    bit [31:0] numbers [8];
    int carrier [$] = '{k};
    for (int i = 0; i < 8; i++)
      pdus[i] = bearer_source_of[b].take(rng.range(20, 400), numbers[i]);
    wait_carriers_idle(carrier);
    foreach (order[i])
      source[k].queue_pdu(lcid, pdus[order[i]], numbers[order[i]]);
    send_tb(k, source[k].build_all());
    wait_drained(20000);
    source[k].queue_pdu(lcid, pdus[2], numbers[2]);
    send_tb(k, source[k].build_all());
    wait_drained(20000);
  endtask

  // Bearer b holds PDUs above a hole when it is disabled: they leave in
  // COUNT order, and PDUs that come while it is disabled are discarded
  task automatic disable_holding(int k, int lcid, int b, bit [31:0] restart);
    bit [31:0] hole;
    bit [31:0] number;
    octets_t hole_pdu;
    int carrier [$] = '{k};
    wait_carriers_idle(carrier);
    wait_drained(20000);
    hole_pdu = bearer_source_of[b].take(rng.range(20, 200), hole);
    queue_bearer(b, '{k}, '{lcid}, 5, 20, 600, 1);
    send_tb(k, source[k].build_all());
    wait_carriers_idle(carrier);
    wait_drained(20000);
    core_cycles(300);

    // the RX_DELIV write waits until the window is empty
    model.write_bearer_enable(b, 0);
    reg_write(bearer_cfg_address(b), 0);
    model.write_rx_deliv(b, restart);
    reg_write(rx_deliv_address(b), restart);
    wait_drained(20000);

    // late PDUs, the hole and a forwarded copy, all while disabled
    queue_bearer(b, '{k}, '{lcid}, 2, 20, 300, 1);
    source[k].queue_pdu(lcid, hole_pdu, hole);
    begin
      octets_t pdu = bearer_source_of[b].take(rng.range(20, 100), number);
      source[k].queue_raw(lcid, first_segment(k, lcid, pdu));
    end
    send_tb(k, source[k].build_all());
    wait_carriers_idle(carrier);
    wait_drained(20000);
    core_cycles(200);

    reg_write(bearer_cfg_address(b), 1);
    model.write_bearer_enable(b, 1);
    bearer_source_of[b].next_count = restart;
  endtask

  // An LCH_CFG write lands while its LCID's long PDU is being parsed: the
  // next subheader of the LCID uses the new entry
  task automatic change_during_traffic(int k, int lcid, int old_bearer, int new_bearer);
    octets_t tb;
    octets_t rlc;
    bit [31:0] number;
    bit [31:0] new_word;
    int positions [4];
    longint first_beat;
    int carrier [$] = '{k};
    int am_sn = rng.range(0, 4095);
    new_word = channel_word(1, new_bearer, MODE_AM, 0, 0);
    wait_carriers_idle(carrier);
    wait_drained(20000);
    if (source[k].pending() != 0 || source[k].ce_bytes.size() != 0)
      fail("bench: carrier source not empty before the LCH_CFG change");

    // A on the old entry, B and C on the new one, D once it is disabled
    positions[0] = 0;
    rlc = {source[k].complete_header(lcid), bearer_source_of[old_bearer].take(3000, number)};
    carrier_source::mac_subheader(tb, lcid, rlc.size(), 1);
    tb = {tb, rlc};
    positions[1] = tb.size();
    rlc = {am_header(am_sn), bearer_source_of[new_bearer].take(rng.range(20, 200), number)};
    carrier_source::mac_subheader(tb, lcid, rlc.size(), 1);
    tb = {tb, rlc};
    positions[2] = tb.size();
    rlc = {am_header(am_sn + 1), bearer_source_of[new_bearer].take(3000, number)};
    carrier_source::mac_subheader(tb, lcid, rlc.size(), 1);
    tb = {tb, rlc};
    positions[3] = tb.size();
    rlc = random_octets(rng.range(10, 60));
    carrier_source::mac_subheader(tb, lcid, rlc.size(), 0);
    tb = {tb, rlc};

    model.schedule_channel(k, lcid, new_word, positions[1]);
    model.schedule_channel(k, lcid, 0, positions[3]);
    first_beat = enqueued_beats[k];
    send_bytes(k, tb);
    for (int step = 0; step < 2; step++) begin
      while (accepted_beats[k] < first_beat + positions[2 * step] / 8 + 8)
        @(posedge clk_core);
      reg_write(channel_address(k, lcid, 0), step == 0 ? new_word : 0);
      if (accepted_beats[k] > first_beat + positions[2 * step + 1] / 8)
        fail($sformatf("LCH_CFG write %0d ended after the next subheader had arrived, so it tests nothing", step));
    end
    source[k].channel[lcid].enable = 0;
    wait_drained(20000);
  endtask

  // Writes that must change nothing, and bits that read 0
  task automatic write_read_only();
    bit [31:0] value;
    bit slverr;
    bit completed;
    bit [11:0] read_only [$] = '{ADDR_ID, ADDR_STATUS, ADDR_DISCARD, ADDR_OVERSIZE, ADDR_SKIP};
    bit [11:0] unaligned [4] = '{12'h001, 12'h086, 12'h40B, 12'hC03};
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 3; r++)
        read_only.push_back(carrier_address(k, r));
      for (int r = 1; r < 4; r++)
        read_only.push_back(channel_address(k, 1, r));
    end
    foreach (read_only[i])
      reg_write(read_only[i], rng.next() | 32'h1);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");

    // entries at or above LOGICAL_CHANNELS
    for (int n = LOGICAL_CHANNELS + 1; n <= CHANNELS; n += rng.range(1, 5)) begin
      int k = rng.range(0, 3);
      reg_write(channel_address(k, n, 0), channel_word(1, rng.range(0, 15), rng.range(0, 2), 1, 0));
      reg_expect(channel_address(k, n, 0), 0, $sformatf("LCH_CFG[%0d][%0d] above the table", k, n - 1));
      watch_channel(k, n);
    end

    // every word of entries above the table, on every carrier
    for (int k = 0; k < 4; k++) begin
      int above [2];
      above[0] = LOGICAL_CHANNELS + 1;
      above[1] = rng.range(LOGICAL_CHANNELS + 2, CHANNELS);
      foreach (above[i])
        for (int r = 0; r < 4; r++)
          reg_expect(channel_address(k, above[i], r), 0,
                     $sformatf("word %0d of LCH entry %0d on carrier %0d, above the table", r, above[i] - 1, k));
    end

    // bits not listed
    reg_write(ADDR_T_REORDERING, 32'hFFFF_0000 | 32'(model.t_reordering));
    reg_write(bearer_cfg_address(15), 32'hFFFF_FFFF);
    reg_write(channel_address(0, 6, 0), 32'hFFFF_FE00 | model.channel_cfg[0][5]);
    value = rng.next();
    model.write_rx_deliv(15, value);
    reg_write(rx_deliv_address(15), value);

    foreach (unaligned[i]) begin
      apb_transfer(i % 2, unaligned[i], 32'hFFFF_FFFF, value, slverr, completed);
      if (!completed || !slverr)
        fail($sformatf("access to unaligned address %03x completed %0d without pslverr", unaligned[i], completed));
    end
  endtask

  task automatic test_mixed();
    bit [31:0] value;
    bit slverr;
    bit completed;
    bit [11:0] unmapped [7] = '{12'h018, 12'h07C, 12'h100, 12'h3FC, 12'hC0C, 12'hD00, 12'hFFC};
    int cut_carrier [$] = '{0, 0, 1, 1, 2, 2, 3, 3};
    int cut_lcid [$] = '{1, 2, 1, 2, 1, 17, 1, 16};
    int cut_bearer [$] = '{0, 1, 1, 2, 3, 6, 4, 15};
    power_on(rng.range(0, 3), rng.range(0, 12));
    set_channel(0, 1, 0, MODE_UM, 0, 0);
    set_channel(0, 2, 1, MODE_AM, 0, 1);
    watch_channel(0, 3);
    set_channel(0, 6, 0, 3, 0, 0);
    set_channel(1, 1, 1, MODE_AM, 1, 1);
    set_channel(1, 2, 2, MODE_TM, 0, 0);
    set_channel(1, 5, 0, MODE_UM, 1, 0);
    set_channel(1, 9, 14, MODE_UM, 1, 0);
    set_channel(1, LOGICAL_CHANNELS + 1, 1, MODE_UM, 1, 0);
    set_channel(2, 1, 3, MODE_UM, 1, 1);
    set_channel(2, 7, 5, MODE_AM, 0, 0);
    set_channel(2, 9, 14, MODE_UM, 1, 0);
    set_channel(2, 17, 6, MODE_AM, 1, 0);
    set_channel(2, CHANNELS, 3, MODE_UM, 1, 1);
    set_channel(3, 1, 4, MODE_UM, 1, 0);
    set_channel(3, 16, 15, MODE_UM, 0, 0);
    set_channel(3, 18, 7, MODE_UM, 1, 1);
    set_bearer(0, rng.next() & 32'h0FFF_FFFF, 0);
    set_bearer(1, 32'h0ABF_FFF0, 1);
    set_bearer(2, rng.next() & 32'h0FFF_FFFF, 0);
    set_bearer(3, 32'h0003_FFF8, 1);
    set_bearer(4, 32'h0000_0FF8, 0);
    set_bearer(5, rng.next() & 32'h0FFF_FFFF, 0);
    set_bearer(6, rng.next() & 32'h0FFF_FFFF, 0);
    set_bearer(7, 32'h0123_FFFB, 1);
    set_bearer(12, rng.next() & 32'h0FFF_FFFF, 0);
    set_bearer(14, rng.next() & 32'h0FFF_FFFF, 0);
    set_bearer(15, rng.next() & 32'h0FFF_FFFF, 0);

    for (int i = 0; i < 7; i++) begin
      apb_transfer(0, unmapped[i], 0, value, slverr, completed);
      if (!completed || !slverr)
        fail($sformatf("read of unmapped address %03x completed %0d without pslverr", unmapped[i], completed));
    end

    for (int round = 0; round < 4; round++) begin
      queue_mixed(0, 0, 1, 5, 0);
      queue_mixed(1, 0, 2, 5, 1);
      queue_mixed(1, 1, 1, 5, 1);
      queue_mixed(0, 1, 5, 4, 0);
      queue_mixed(3, 2, 1, 5, 0);
      queue_mixed(5, 2, 7, 4, 1);
      queue_mixed(6, 2, 17, 2, 1);
      queue_mixed(4, 3, 1, 6, 0);
      queue_mixed(15, 3, 16, 4, 0);
      source[0].queue_raw(6, random_octets(rng.range(1, 40)));
      // TM carries no header, so it never splits
      for (int i = 0; i < 3; i++) begin
        bit [31:0] number;
        octets_t pdu = bearer_source_of[2].take(rng.range(5, 600), number);
        source[1].queue_pdu(2, pdu, number);
      end
    end
    for (int k = 0; k < 4; k++) begin
      source[k].long_length_percent = 30;
      while (source[k].pending() != 0) begin
        transport_block block;
        repeat (rng.range(0, 2))
          source[k].queue_random_ce(rng.range(57, 62));
        if (rng.chance(20))
          source[k].queue_random_skipped();
        if (rng.chance(15))
          source[k].queue_random_extended();
        // an enabled LCID with L = 0
        if (rng.chance(10)) begin
          octets_t empty = '{8'd1, 8'd0};
          source[k].queue_bytes(empty);
        end
        if (k == 1 && source[k].items.size() != 0 && source[k].items[0].lcid == 2)
          block = source[k].build(rng.range(20, 3000), 0);
        else
          block = source[k].build(rng.range(20, 3000), 1);
        // a reserved LCID where the padding was: the rest is ignored
        if (block.padding_start >= 0 && rng.chance(20))
          block.bytes[block.padding_start] = 8'(rng.range(35, 46));
        block.gap_percent = 20;
        send_tb(k, block);
      end
    end
    wait_drained(200000);
    check_free_chunks("after mixed traffic");

    // TBs cut off inside their last subPDU
    for (int kind = 0; kind < 5; kind++)
      foreach (cut_carrier[i]) begin
        int k = cut_carrier[i];
        if ((kind == 1 || kind == 2) && source[k].channel[cut_lcid[i]].mode == MODE_TM)
          continue;
        send_cut(k, cut_lcid[i], cut_bearer[i], kind);
      end
    wait_drained(50000);

    // a forwarded and a complete copy of one COUNT, in each order and at once
    for (int round = 0; round < 6; round++)
      send_forwarded_race(14, 9, round % 3);

    // bearer 6 disabled while it holds PDUs, then COUNTs across a 12-bit
    // SN wrap; then an 18-bit wrap on bearer 7
    disable_holding(2, 17, 6, 32'h0000_0FFB);
    send_across_wrap(2, 17, 6);
    send_across_wrap(3, 18, 7);

    // a hole on bearers 6 and 7 that only t-Reordering can step over
    begin
      int saved_timer;
      int carrier_of [2];
      saved_timer = model.t_reordering;
      carrier_of = '{2, 3};
      set_t_reordering(2);
      for (int b = 6; b < 8; b++) begin
        bit [31:0] number;
        octets_t pdu;
        model.declare_lost(b, bearer_source_of[b].next_count);
        void'(bearer_source_of[b].take(40, number));
        pdu = bearer_source_of[b].take(rng.range(20, 200), number);
        source[carrier_of[b - 6]].queue_pdu(b + 11, pdu, number);
        send_tb(carrier_of[b - 6], source[carrier_of[b - 6]].build_all());
        wait_drained(4000);
        reg_expect(rx_deliv_address(b), number + 1, $sformatf("RX_DELIV[%0d] after the hole at %0d", b, number - 1));
      end
      set_t_reordering(saved_timer);
    end

    change_during_traffic(3, 18, 7, 12);
    write_read_only();

    // 16-byte PDUs on four carriers at full rate
    for (int k = 0; k < 4; k++) begin
      set_channel(k, 4, 8 + k, MODE_UM, 1, 0);
      set_bearer(8 + k, rng.next() & 32'h0FFF_FFFF, 0);
      source[k].long_length_percent = 0;
      queue_bearer(8 + k, '{k}, '{4}, 160, 16, 16, 1);
    end
    stall_beats = 0;
    count_stalls = 1;
    for (int k = 0; k < 4; k++)
      build_carrier(k, 1000, 2000, 1, 0, 1, 0);
    wait_ingress_idle(200000);
    count_stalls = 0;
    $display("16-byte PDUs: %0d ingress stall beats", stall_beats);
    wait_drained(50000);

    // counters of one LCID updated in adjacent cycles
    for (int round = 0; round < 4; round++)
      send_tiny_segments(1, 2, 40);

    // skipped codes, one-octet eLCIDs and one-byte bodies on both bytes of a
    // word, and PDUs no longer than their PDCP header, on the LCID 1 channel
    // of each carrier
    begin
      int first_bearer [4] = '{0, 1, 3, 4};
      for (int k = 0; k < 4; k++)
        send_skipped_forms(k, 1, first_bearer[k]);
      send_elcid_forms(1, first_bearer);
      for (int k = 0; k < 4; k++)
        send_short_pdus(k, 1, first_bearer[k]);
      send_short_pdus(0, 2, 1);
      wait_drained(50000);
    end

    // cut-off PDUs past the saturated line_length, one of them 4,096 lines;
    // the top counts both as oversize and t-Reordering steps over them
    begin
      int saved_timer = model.t_reordering;
      set_t_reordering(2);
      send_cut_long(0, 1, 0, rng.range(16386, 20000));
      queue_bearer(0, '{0}, '{1}, 2, 20, 300, 1);
      send_tb(0, source[0].build_all());
      send_cut_long(0, 1, 0, rng.range(65522, 65535));
      queue_bearer(0, '{0}, '{1}, 2, 20, 300, 1);
      send_tb(0, source[0].build_all());
      wait_drained(50000);
      core_cycles(3 * 256);
      wait_drained(20000);
      set_t_reordering(saved_timer);
    end
    check_free_chunks("after the long cut-off PDUs");

    // every entry of the table on every carrier, read back below
    set_bearer(13, rng.next() & 32'h0FFF_FFFF, 0);
    for (int k = 0; k < 4; k++)
      fill_every_entry(k, 13);
    check_registers();
  endtask

  // ---------------------------------------------------------------------
  // Each reset alone in mid-traffic, and an access in the first cycle
  // after each

  task automatic queue_reset_traffic(int rounds);
    queue_split_rounds(rounds, 60, 1500);
    for (int k = 0; k < 4; k++)
      build_carrier(k, 1500, 4000, 1, 0, 1, 20);
  endtask

  // A TB that needs no configuration: CEs and an LCID no one enabled
  task automatic queue_unconfigured_tb(int k);
    transport_block block;
    source[k].queue_random_ce(61);
    source[k].queue_random_ce(57);
    source[k].queue_raw(2, random_octets(rng.range(1, 40)));
    block = source[k].build_all(rng.range(50, 90));
    send_tb(k, block);
  endtask

  // After rst_n the engine returns exactly its depth, and the design must
  // be able to use every one of those credits
  task automatic check_initial_credits();
    hold_returns = 1;
    queue_split_rounds(2, 400, 1500);
    for (int k = 0; k < 4; k++)
      build_carrier(k, 3000, 4000, 0, 0, 1, 0);
    core_cycles(1500);
    if (lines_since_reset != ENGINE_DEPTH)
      fail($sformatf("%0d egress lines sent on the %0d credits returned after reset", lines_since_reset, ENGINE_DEPTH));
    hold_returns = 0;
  endtask

  task automatic check_reset_values();
    reg_expect(ADDR_T_REORDERING, 32'(T_REORDERING_RESET), "T_REORDERING after rst_n");
    reg_expect(ADDR_DISCARD, 0, "DISCARD_COUNT after rst_n");
    reg_expect(ADDR_OVERSIZE, 0, "OVERSIZE_COUNT after rst_n");
    reg_expect(ADDR_SKIP, 0, "SKIP_COUNT after rst_n");
    check_free_chunks("after rst_n");
    for (int b = 0; b < 4; b++) begin
      reg_expect(bearer_cfg_address(b), 0, $sformatf("BEARER_CFG[%0d] after rst_n", b));
      reg_expect(rx_deliv_address(b), 0, $sformatf("RX_DELIV[%0d] after rst_n", b));
    end
    for (int k = 0; k < 4; k++)
      for (int n = 1; n <= 2; n++)
        reg_expect(channel_address(k, n, 0), 0, $sformatf("LCH_CFG[%0d][%0d] after rst_n", k, n - 1));
  endtask

  task automatic test_reset_traffic();
    bit [31:0] value;
    bit slverr;
    bit completed;
    power_on(rng.range(0, 3), rng.range(0, 12));
    split_bearers(MODE_UM, 1);
    queue_reset_traffic(10);

    // rst_n alone, once egress is busy
    while (lines_taken < 200)
      @(posedge clk_core);
    fork
      pulse_rst_n(100);
    join_none
    wait (rst_n == 0);
    abandon_ingress();
    forget_configuration();
    for (int k = 0; k < 4; k++)
      queue_unconfigured_tb(k);

    // an APB access during rst_n completes with pslverr
    apb_transfer(0, ADDR_ID, 0, value, slverr, completed);
    if (rst_n == 0 && (!completed || !slverr))
      fail($sformatf("APB read during rst_n: completed %0d pslverr %0d", completed, slverr));

    // an APB access whose setup is at the first pclk edge after rst_n
    // rises still sees the reset; one a cycle later may or may not
    wait (rst_n == 1);
    apb_read_now(ADDR_ID, value, slverr, completed);
    if (completed && !slverr)
      fail($sformatf("APB read set up at the first pclk edge after rst_n ended without pslverr (%08x)", value));
    apb_read_now(ADDR_ID, value, slverr, completed);
    if (completed && !slverr && value != ID_VALUE)
      fail($sformatf("ID read just after rst_n gave %08x without pslverr", value));
    repeat (4) @(posedge pclk);
    reg_expect(ADDR_ID, ID_VALUE, "ID four pclk cycles after rst_n");
    wait_drained(20000);
    check_reset_values();

    split_bearers(MODE_UM, 1);
    check_initial_credits();
    queue_reset_traffic(6);
    wait_drained(100000);
    check_registers();

    // presetn alone, in the middle of traffic and of APB reads
    queue_reset_traffic(10);
    fork
      begin
        repeat (20) begin
          apb_transfer(0, ADDR_STATUS, 0, value, slverr, completed);
          if (completed && slverr)
            fail("STATUS read got pslverr");
        end
      end
      begin
        longint start = lines_taken;
        while (lines_taken < start + 200)
          @(posedge clk_core);
        repeat (rng.range(3, 30)) @(posedge pclk);
        pulse_presetn(rng.range(4, 8));
      end
    join

    // an access in the first pclk cycle after presetn rises is held, then
    // completes normally
    presetn = 0;
    repeat (4) @(posedge pclk);
    #3.0;
    presetn = 1;
    apb_read_now(ADDR_ID, value, slverr, completed);
    if (!completed || slverr || value != ID_VALUE)
      fail($sformatf("ID read in the first cycle after presetn: %08x pslverr %0d completed %0d", value, slverr, completed));
    set_t_reordering(rng.range(32, 200));
    wait_drained(100000);
    check_registers();
  endtask

  // ---------------------------------------------------------------------
  // Resets at their minimum lengths, alone and together, from whatever
  // state random traffic left

  task automatic test_reset_min();
    power_on(rng.range(0, 3), 0);
    for (int round = 0; round < 3; round++) begin
      int which = round;
      bit [31:0] value;
      split_bearers(MODE_UM, 1);
      set_t_reordering(rng.range(16, 200));
      queue_reset_traffic(4);
      credit_hold = rng.chance(30);
      core_cycles(rng.range(500, 4000));
      credit_hold = 0;

      if (which == 1) begin
        // presetn alone: traffic goes on, configuration stays
        fork
          begin
            bit [31:0] ignored;
            bit slverr;
            bit completed;
            apb_transfer(0, ADDR_STATUS, 0, ignored, slverr, completed);
          end
          pulse_presetn(4);
        join
        wait_drained(100000);
        check_registers();
        continue;
      end

      sync_countdown = 0;
      fork
        pulse_rst_n(64);
        if (which == 2) begin
          #(rng.range(0, 40));
          pulse_presetn(4);
        end
      join_none
      wait (rst_n == 0);
      abandon_ingress();
      forget_configuration();
      wait (rst_n == 1);
      wait (presetn == 1);
      wait_ready();
      check_reset_values();
      split_bearers(MODE_UM, 1);
      queue_reset_traffic(3);
      wait_drained(100000);
      check_registers();
    end
  endtask

  // ---------------------------------------------------------------------
  // presetn, and rst_n, in each cycle of an APB write, and an RX_DELIV
  // write that waits for its window

  // Bearer b is disabled while its PDUs wait behind withheld credits, and
  // RX_DELIV is written. Egress sends at most 16 lines on the credits it has,
  // and the queue in front of it holds four descriptors, so ten PDUs of 25
  // lines or more keep the window busy and the write must wait.
  task automatic write_rx_deliv_stalled(int k, int lcid, int b, bit cut);
    int carrier [$] = '{k};
    bit [31:0] restart;
    bit [31:0] rdata;
    bit slverr;
    bit completed;
    bit done;
    restart = rng.next() & 32'h0FFF_FFFF;
    wait_carriers_idle(carrier);
    wait_drained(20000);
    credit_hold = 1;
    queue_bearer(b, '{k}, '{lcid}, 10, 400, 600, 1);
    send_tb(k, source[k].build_all());
    wait_carriers_idle(carrier);
    core_cycles(500);
    model.write_bearer_enable(b, 0);
    reg_write(bearer_cfg_address(b), 0);

    done = 0;
    fork
      begin
        apb_transfer(1, rx_deliv_address(b), restart, rdata, slverr, completed);
        done = 1;
      end
      begin
        repeat (100) @(posedge pclk);
        if (done)
          fail($sformatf("RX_DELIV[%0d] write completed while its window held PDUs behind withheld credits", b));
        if (cut)
          pulse_presetn(4);
        credit_hold = 0;
      end
    join

    if (cut) begin
      if (completed)
        fail($sformatf("RX_DELIV[%0d] write completed although presetn cut it off", b));
      wait_drained(20000);
      reg_expect(rx_deliv_address(b), model.expected_rx_deliv(b),
                 $sformatf("RX_DELIV[%0d] after presetn cut off a waiting write", b));
    end else begin
      if (!completed || slverr)
        fail($sformatf("RX_DELIV[%0d] write behind a stalled window: completed %0d pslverr %0d", b, completed, slverr));
      model.write_rx_deliv(b, restart);
      bearer_source_of[b].next_count = restart;
      wait_drained(20000);
      reg_expect(rx_deliv_address(b), restart, $sformatf("RX_DELIV[%0d] after a write that waited", b));
    end

    reg_write(bearer_cfg_address(b), 1);
    model.write_bearer_enable(b, 1);
    queue_bearer(b, '{k}, '{lcid}, 3, 20, 300, 1);
    send_tb(k, source[k].build_all());
    wait_drained(20000);
  endtask

  task automatic test_apb_reset();
    bit [31:0] value;
    bit slverr;
    bit completed;
    int length;
    bit [11:0] targets [3];
    bit [31:0] known [3];
    bit [31:0] masks [3] = '{32'h0000_FFFF, 32'h0000_01FF, 32'h0000_0001};
    power_on(rng.range(0, 3), rng.range(0, 12));
    targets[0] = ADDR_T_REORDERING;
    targets[1] = channel_address(2, 3, 0);
    targets[2] = bearer_cfg_address(6);
    known[0] = T_REORDERING_RESET;
    known[1] = 0;
    known[2] = 0;

    // an undisturbed write sets the number of cycles to cover
    apb_transfer(1, targets[0], 32'h55, value, slverr, completed);
    length = apb_cycle;
    known[0] = 32'h55;
    $display("APB write takes %0d pclk cycles", length);

    for (int cut = 0; cut <= length + 1; cut++) begin
      for (int t = 0; t < 3; t++) begin
        bit [31:0] written;
        bit [31:0] first_read;
        written = (known[t] ^ rng.next()) & masks[t];
        if (written == known[t])
          written = known[t] ^ 1;
        if (t == 0 && written == 0)
          written = 1;
        fork
          apb_transfer(1, targets[t], written, value, slverr, completed);
          begin
            @(apb_setup);
            repeat (cut) @(posedge pclk);
            #(rng.range(1, 8) + 0.5);
            presetn = 0;
            repeat (4) @(posedge pclk);
            #3.0;
            presetn = 1;
          end
        join
        if (completed && !slverr)
          known[t] = written;
        reg_read(targets[t], first_read);
        if (first_read != known[t] && first_read != written)
          fail($sformatf("presetn in cycle %0d of a write to %03x: reads %08x, neither %08x nor %08x",
                         cut, targets[t], first_read, known[t], written));
        repeat (12) @(posedge pclk);
        reg_expect(targets[t], first_read, "register a cut-off write left");
        if (completed && !slverr && first_read != written)
          fail($sformatf("write to %03x completed before presetn but did not take effect", targets[t]));
        known[t] = first_read;
        for (int other = 0; other < 3; other++)
          if (other != t)
            reg_expect(targets[other], known[other], "register beside a cut-off write");
      end
    end

    // rst_n in each cycle of a write: the transfer completes, with pslverr
    // or not, and the register then holds its reset value
    for (int cut = 0; cut <= length + 1; cut++) begin
      bit [31:0] written;
      bit [31:0] first_read;
      written = 32'(rng.range(1, 65535));
      if (written == T_REORDERING_RESET)
        written = written + 1;
      fork
        apb_transfer(1, targets[0], written, value, slverr, completed);
        begin
          @(apb_setup);
          repeat (cut) @(posedge pclk);
          #(rng.range(1, 8) + 0.5);
          sync_countdown = 0;
          pulse_rst_n(64);
        end
      join
      if (!completed)
        fail($sformatf("write with rst_n in its cycle %0d did not complete", cut));
      wait (rst_n == 1);
      repeat (20) @(posedge pclk);
      reg_read(targets[0], first_read);
      if (first_read != T_REORDERING_RESET)
        fail($sformatf("rst_n in cycle %0d of a write of %08x: T_REORDERING reads %08x, not its reset value",
                       cut, written, first_read));
      repeat (12) @(posedge pclk);
      reg_expect(targets[0], first_read, "T_REORDERING after a write cut by rst_n");
      reg_expect(targets[1], 0, "LCH_CFG after rst_n");
      reg_expect(targets[2], 0, "BEARER_CFG after rst_n");
      known[0] = first_read;
      known[1] = 0;
      known[2] = 0;
    end

    // then the block still works
    forget_configuration();
    model.t_reordering = 16'(known[0]);
    set_t_reordering(64);
    split_bearers(MODE_UM, 1);
    queue_reset_traffic(3);
    wait_drained(100000);

    // an RX_DELIV write that waits for its window, then one cut off there
    write_rx_deliv_stalled(0, 1, 0, 0);
    write_rx_deliv_stalled(0, 1, 0, 1);
    check_free_chunks("after the stalled RX_DELIV writes");
    check_registers();

    // a write just after presetn, with rst_n released around it
    reset_order_sweep();
  endtask

  // ---------------------------------------------------------------------
  // div_sync arriving at each of the four phases of the design's dividers,
  // the first pulse late

  task automatic test_divider();
    power_on(rng.range(0, 3), rng.range(0, 40));
    for (int shift = 0; shift < 5; shift++) begin
      int delay = shift == 4 ? 300 : rng.range(5, 40);
      @(posedge clk_core);
      #(period_ns * 0.4);
      rst_n = 0;
      abandon_ingress();
      forget_configuration();
      sync_enable = 0;
      @(posedge clk_core);
      #(period_ns * 0.3);
      bench_phase = bench_phase + 2'(shift % 4);
      core_cycles(delay);
      sync_enable = 1;
      sync_countdown = 0;
      @(posedge div_sync);
      core_cycles(64);
      #(period_ns * 0.3);
      rst_n = 1;
      wait_ready();
      split_bearers(MODE_UM, 1);
      queue_reset_traffic(2);
      wait_drained(100000);
      check_free_chunks($sformatf("after start %0d", shift));
    end
    check_registers();
  endtask

  // ---------------------------------------------------------------------
  // Write FIFO against egress read, reordering on one carrier, COUNTs lost
  // for good, the credit start after reset, and small PDUs behind a busy
  // egress

  // A bearer's COUNTs from c+32 up in one TB, then c to c+31 in the TB that
  // had failed to decode before it, with the NDI it had then
  task automatic send_reordered(int k, int b, int lcid, int parked);
    octets_t early [$];
    bit [31:0] early_numbers [$];
    octets_t late [$];
    bit [31:0] late_numbers [$];
    transport_block first_block;
    transport_block second_block;
    bit [31:0] number;
    for (int i = 0; i < 32; i++) begin
      late.push_back(bearer_source_of[b].take(rng.range(20, 60), number));
      late_numbers.push_back(number);
    end
    for (int i = 0; i < parked; i++) begin
      early.push_back(bearer_source_of[b].take(rng.range(20, 60), number));
      early_numbers.push_back(number);
    end
    foreach (late[i])
      source[k].queue_pdu(lcid, late[i], late_numbers[i]);
    first_block = source[k].build_all();
    foreach (early[i])
      source[k].queue_pdu(lcid, early[i], early_numbers[i]);
    second_block = source[k].build_all();
    send_tb(k, second_block);
    if (k == 0) begin
      queue_bearer(4, '{0}, '{2}, 4, 50, 400, 1);
      send_tb(0, source[0].build_all());
    end
    send_tb(k, first_block);
  endtask

  task automatic test_review();
    int gaps [3] = '{31, 32, 40};
    bit [31:0] number;
    octets_t pdu;
    power_on(rng.range(0, 3), rng.range(0, 12));
    set_channel(0, 1, 0, MODE_UM, 1, 0);
    set_channel(1, 1, 1, MODE_UM, 1, 0);
    set_channel(2, 1, 2, MODE_UM, 1, 0);
    set_channel(3, 1, 3, MODE_UM, 1, 0);
    set_channel(0, 2, 4, MODE_UM, 1, 0);
    set_channel(1, 2, 5, MODE_UM, 1, 0);
    for (int b = 0; b < 6; b++)
      set_bearer(b, rng.next() & 32'h0FFF_FFFF, 0);
    model.set_loose(5);

    // A line read before its write: three carriers write long PDUs while
    // carrier 3 sends a one-line PDU that is next in its bearer
    for (int round = 0; round < 12; round++) begin
      int all_carriers [$] = '{0, 1, 2, 3};
      wait_carriers_idle(all_carriers);
      for (int k = 0; k < 3; k++) begin
        queue_bearer(k, '{k}, '{1}, 2, 16 * rng.range(1, 12), 16 * rng.range(1, 12) + 15, 1);
        send_tb(k, source[k].build_all());
      end
      repeat (rng.range(0, 6))
        source[3].queue_random_ce(62);
      queue_bearer(3, '{3}, '{1}, 1, rng.range(4, 16), 16, 1);
      send_tb(3, source[3].build_all());
    end
    wait_drained(50000);
    check_free_chunks("after one-line PDUs");

    // A PDU 32 past RX_DELIV arrives first on a carrier, then the 32 below
    // it on the same carrier (a HARQ retransmission); nothing is lost and
    // carrier 0's other bearer is not held up. Three parked PDUs still leave
    // the carrier one of its four descriptor slots.
    for (int round = 0; round < 2; round++)
      send_reordered(0, 0, 1, 1 + 2 * round);
    wait_drained(50000);

    // COUNTs lost for good: gaps of 31, 32 and 40 below a PDU, stepped over
    // by t-Reordering without discarding the PDU that waited
    // The skip must come between (T - 1) x 256 cycles after the first beat
    // and T x 256 after the last, plus the timer's polling and pipeline
    set_t_reordering(4);
    foreach (gaps[i]) begin
      longint first_beat;
      longint first_edge;
      longint last_edge;
      for (int j = 0; j < gaps[i]; j++) begin
        model.declare_lost(1, bearer_source_of[1].next_count);
        bearer_source_of[1].next_count++;
      end
      queue_bearer(1, '{1}, '{1}, 5, 30, 300, 1);
      first_beat = enqueued_beats[1];
      send_tb(1, source[1].build_all());
      first_line_edge[1] = -1;
      while (accepted_beats[1] <= first_beat)
        @(posedge clk_core);
      first_edge = edge_number;
      while (accepted_beats[1] < enqueued_beats[1])
        @(posedge clk_core);
      last_edge = edge_number;
      wait_drained(50000);
      if (first_line_edge[1] < first_edge + 3 * 256 || first_line_edge[1] > last_edge + 4 * 256 + 250)
        fail($sformatf("gap of %0d: t-Reordering of 4 released the PDUs %0d cycles after their first beat and %0d after the last",
                       gaps[i], first_line_edge[1] - first_edge, first_line_edge[1] - last_edge));
    end

    // Four parked PDUs take every slot, which is past the merge reach:
    // t-Reordering then skips the 32 below them, or not, but nothing else
    // may go wrong
    send_reordered(1, 5, 2, 4);
    core_cycles(2 * 4 * 256);
    wait_drained(50000);
    check_registers();

    // The engine leaves reset first and returns its depth at the earliest
    // cycle it may; then once more with a later start
    for (int round = 0; round < 2; round++) begin
      credit_wait = round == 0 ? 16 : 19;
      fork
        pulse_rst_n(64);
      join_none
      wait (rst_n == 0);
      abandon_ingress();
      forget_configuration();
      wait (rst_n == 1);
      wait_ready();
      split_bearers(MODE_UM, 1);
      check_initial_credits();
      wait_drained(50000);
    end
    check_registers();

    // Small PDUs behind a busy egress, on LCID 3 and bearers 8 to 11
    small_behind_busy(3, 8);
    check_registers();
  endtask

  // ---------------------------------------------------------------------
  // Traces found by model checking the reorder window

  // One PDU in a TB of its own, delayed by `shift` core cycles (timing
  // advance CEs, two bytes each)
  task automatic send_pdu(int k, int lcid, octets_t pdu, bit [31:0] count, int shift);
    repeat (shift)
      source[k].queue_random_ce(61);
    source[k].queue_pdu(lcid, pdu, count);
    send_tb(k, source[k].build_all());
  endtask

  task automatic skip_lost(int b, int count);
    repeat (count) begin
      model.declare_lost(b, bearer_source_of[b].next_count);
      bearer_source_of[b].next_count++;
    end
  endtask

  // COUNT c + 31 reaches the window first on one carrier, and with a timer
  // that expires at once the bearer walks from c towards it. The other
  // carrier meanwhile sends c + 1, c + 3 and so on in one TB, and the walk
  // overtakes them, so now and then a PDU reaches the window stage in the
  // cycle in which the walk steps at its COUNT. PDUs behind the walk are
  // discarded and the rest delivered, each once and in order.
  task automatic race_walk(int b, int lcid, int leading, int trailing);
    int pair [$];
    bit [31:0] c;
    pair = '{leading, trailing};
    wait_carriers_idle(pair);
    wait_drained(50000);
    c = bearer_source_of[b].next_count;
    bearer_source_of[b].next_count = c + 32;
    send_pdu(leading, lcid, bearer_source_of[b].data_pdu(c + 31, 8), c + 31, 0);
    repeat (rng.range(0, 3))
      source[trailing].queue_random_ce(61);
    for (int i = 1; i < 31; i += 2)
      source[trailing].queue_pdu(lcid, bearer_source_of[b].data_pdu(c + i, 8), c + i);
    hold_cycles[trailing] = rng.range(0, 6);
    send_tb(trailing, source[trailing].build_all());
    wait_drained(50000);
    core_cycles(300);
  endtask

  task automatic test_murphi();
    int both [$] = '{0, 1};
    power_on(rng.range(0, 3), rng.range(0, 12));
    set_channel(0, 1, 0, MODE_UM, 1, 0);
    set_channel(1, 1, 0, MODE_UM, 1, 0);
    set_channel(0, 2, 1, MODE_UM, 1, 0);
    set_channel(1, 2, 1, MODE_UM, 1, 0);
    set_channel(0, 3, 2, MODE_UM, 1, 0);
    set_channel(1, 3, 2, MODE_UM, 1, 0);
    set_channel(0, 4, 3, MODE_UM, 1, 0);
    set_channel(1, 4, 3, MODE_UM, 1, 0);
    for (int b = 0; b < 4; b++)
      set_bearer(b, rng.next() & 32'h0FFF_FFFF, 0);
    model.set_loose(1);

    // A copy of COUNT c reaches the insert stage in the cycle that
    // releases c; then c+1 to c+33, so a copy written into the row of c+32
    // would show
    for (int shift = 0; shift < 8; shift++) begin
      bit [31:0] c;
      octets_t pdu = bearer_source_of[0].take(rng.range(8, 16), c);
      wait_carriers_idle(both);
      send_pdu(1, 1, pdu, c, shift % 4);
      send_pdu(0, 1, pdu, c, shift / 4 + (shift % 2));
      queue_bearer(0, '{1}, '{1}, 33, 8, 40, 1);
      send_tb(1, source[1].build_all());
      wait_drained(50000);
    end
    check_free_chunks("after copies at the release");

    // With t-Reordering expiring at once, a skip step meets the insert
    // of the COUNT it is at; c and c+2 are lost, c+1 has two lines and c+3
    // one. Whether c+1 is skipped is free, but no COUNT may be corrupted.
    set_t_reordering(0);
    for (int shift = 0; shift < 8; shift++) begin
      bit [31:0] c = bearer_source_of[1].next_count;
      bearer_source_of[1].next_count += 4;
      wait_carriers_idle(both);
      send_pdu(0, 2, bearer_source_of[1].data_pdu(c + 1, rng.range(17, 32)), c + 1, shift);
      send_pdu(1, 2, bearer_source_of[1].data_pdu(c + 3, rng.range(8, 16)), c + 3, 0);
      queue_bearer(1, '{1}, '{2}, 36, 8, 40, 1);
      send_tb(1, source[1].build_all());
      wait_drained(50000);
    end

    // COUNTs c to c+31 are lost, c+33 parks and its timer expires at
    // once; c+32 arrives during the walk and parks too. The walk must stop
    // at c+32.
    for (int delay = 0; delay < 9; delay++) begin
      bit [31:0] c;
      wait_carriers_idle(both);
      skip_lost(2, 32);
      c = bearer_source_of[2].next_count;
      bearer_source_of[2].next_count += 2;
      send_pdu(0, 3, bearer_source_of[2].data_pdu(c + 1, rng.range(8, 16)), c + 1, 0);
      hold_cycles[1] = delay;
      send_pdu(1, 3, bearer_source_of[2].data_pdu(c, rng.range(8, 16)), c, rng.range(0, 3));
      wait_drained(50000);
      queue_bearer(2, '{0}, '{3}, 3, 8, 40, 1);
      send_tb(0, source[0].build_all());
      wait_drained(50000);
    end
    check_free_chunks("after the walk over a parked COUNT");

    // c to c+31 lost; both carriers fill their four slots with parked
    // COUNTs and have one more waiting. Nothing may deadlock, and every
    // COUNT that was sent leaves except the second copies.
    set_t_reordering(2);
    for (int round = 0; round < 2; round++) begin
      bit [31:0] c = bearer_source_of[3].next_count;
      int first_leg [5] = '{32, 36, 37, 38, 39};
      int second_leg [5] = '{33, 37, 39, 41, 42};
      octets_t pdus [int];
      wait_carriers_idle(both);
      for (int i = 0; i < 43; i++)
        if (!(i inside {32, 33, 36, 37, 38, 39, 41, 42}))
          model.declare_lost(3, c + i);
      bearer_source_of[3].next_count = c + 43;
      foreach (first_leg[i])
        pdus[first_leg[i]] = bearer_source_of[3].data_pdu(c + first_leg[i], rng.range(8, 60));
      foreach (second_leg[i])
        if (!pdus.exists(second_leg[i]))
          pdus[second_leg[i]] = bearer_source_of[3].data_pdu(c + second_leg[i], rng.range(8, 60));
      foreach (first_leg[i])
        source[0].queue_pdu(4, pdus[first_leg[i]], c + first_leg[i]);
      foreach (second_leg[i])
        source[1].queue_pdu(4, pdus[second_leg[i]], c + second_leg[i]);
      send_tb(0, source[0].build_all());
      send_tb(1, source[1].build_all());
      wait_drained(50000);
      core_cycles(4 * 2 * 256);
      wait_drained(50000);
    end

    // Walks that overtake a stream of PDUs, so that skip steps meet the
    // insert of their COUNT, on an even and an odd bearer
    set_channel(2, 1, 4, MODE_UM, 1, 0);
    set_channel(3, 1, 4, MODE_UM, 1, 0);
    set_channel(2, 2, 5, MODE_UM, 1, 0);
    set_channel(3, 2, 5, MODE_UM, 1, 0);
    set_bearer(4, rng.next() & 32'h0FFF_FFFF, 0);
    set_bearer(5, rng.next() & 32'h0FFF_FFFF, 0);
    model.set_loose(4);
    model.set_loose(5);
    set_t_reordering(0);
    for (int round = 0; round < 16; round++)
      race_walk(4 + round % 2, 1 + round % 2, 2 + (round / 2) % 2, 3 - (round / 2) % 2);

    set_t_reordering(64);
    wait_drained(50000);
    check_registers();
  endtask

  // ---------------------------------------------------------------------
  // Small PDUs behind a busy egress: carrier 0 sends 16-byte PDUs of its own
  // bearer at full rate and carriers 1 to 3 send 1,500-byte PDUs of theirs,
  // about 96% of egress. No bearer is split, yet while egress reads three
  // long PDUs carrier 0's bearer runs 32 COUNTs ahead, parks and stops its
  // line port. Every PDU must leave once and in order, the long carriers must
  // not stall, and carrier 0 may stall for at most 35% of the beats it takes
  // and 48 d4 cycles in a row. The long PDUs start together in the first
  // round, which is the worst case, and up to a PDU apart in the second.

  localparam int SMALL_STALL_PERCENT = 35;
  localparam int SMALL_STALL_LONGEST = 48;

  task automatic small_behind_busy(int lcid, int first_bearer);
    int all_carriers [$] = '{0, 1, 2, 3};
    for (int k = 0; k < 4; k++) begin
      set_channel(k, lcid, first_bearer + k, MODE_UM, 1, 0);
      set_bearer(first_bearer + k, rng.next() & 32'h0FFF_FFFF, 0);
      source[k].long_length_percent = 0;
    end

    for (int round = 0; round < 2; round++) begin
      longint beats_before [0:3];
      longint beats;
      longint pdus_before;
      int sent = 960 + 3 * 12;
      real stall_percent;
      wait_carriers_idle(all_carriers);
      wait_drained(50000);

      queue_bearer(first_bearer, '{0}, '{lcid}, 960, 16, 16, 1);
      for (int k = 1; k < 4; k++)
        queue_bearer(first_bearer + k, '{k}, '{lcid}, 12, 1500, 1500, 1);
      for (int k = 0; k < 4; k++) begin
        rate_started[k] = 0;
        accepted_bits[k] = 0;
        stall_beats_of[k] = 0;
        stall_run_of[k] = 0;
        longest_stall_of[k] = 0;
        hold_cycles[k] = k == 0 || round == 0 ? 0 : rng.range(0, 188);
        beats_before[k] = accepted_beats[k];
      end
      pdus_before = pdus_out;
      count_stalls = 1;

      // A subPDU is 19 bytes on carrier 0 and 1,504 on the others, so the
      // long PDUs fill their TBs and keep their carriers at full rate
      build_carrier(0, 1000, 2000, 0, 0, 1, 0);
      for (int k = 1; k < 4; k++)
        while (source[k].pending() != 0) begin
          int pdus = rng.range(1, 4);
          if (pdus > source[k].pending())
            pdus = source[k].pending();
          send_tb(k, source[k].build(1504 * pdus, 0));
        end
      wait_ingress_idle(100000);
      count_stalls = 0;
      wait_drained(50000);

      // figures and limits
      for (int k = 0; k < 4; k++)
        $display("small behind busy, round %0d, carrier %0d: %0d beats, %.3f Gb/s, %0d stall beats, longest %0d",
                 round, k, accepted_beats[k] - beats_before[k], rate_gbps(k), stall_beats_of[k], longest_stall_of[k]);
      if (pdus_out - pdus_before != sent)
        fail($sformatf("small behind busy: %0d PDUs left egress, %0d were sent", pdus_out - pdus_before, sent));
      for (int k = 1; k < 4; k++)
        if (stall_beats_of[k] != 0)
          fail($sformatf("small behind busy: carrier %0d with 1,500-byte PDUs stalled %0d beats", k, stall_beats_of[k]));
      if (round == 0 && stall_beats_of[0] == 0)
        fail("small behind busy: carrier 0 never stalled, so its bearer never ran 32 COUNTs ahead");
      beats = accepted_beats[0] - beats_before[0];
      stall_percent = 100.0 * stall_beats_of[0] / beats;
      if (stall_percent > SMALL_STALL_PERCENT)
        fail($sformatf("small behind busy: carrier 0 stalled %0d beats, %.1f%% of the %0d it took, limit %0d%%",
                       stall_beats_of[0], stall_percent, beats, SMALL_STALL_PERCENT));
      if (longest_stall_of[0] > SMALL_STALL_LONGEST)
        fail($sformatf("small behind busy: carrier 0 stalled %0d d4 cycles in a row, limit %0d", longest_stall_of[0],
                       SMALL_STALL_LONGEST));
    end
  endtask

  task automatic test_small_behind_busy();
    power_on(rng.range(0, 3), rng.range(0, 12));
    small_behind_busy(1, 0);
    check_registers();
  endtask

  // ---------------------------------------------------------------------
  // presetn released before rst_n, both at their minimum lengths, and a
  // write set up in the first pclk cycle after presetn

  localparam int ORDER_FIRST_CYCLES = 64;
  localparam int ORDER_LAST_CYCLES = 140;
  localparam int ORDER_PHASES = 4;

  task automatic pick_order_target(int index, output bit [11:0] address, output bit [31:0] value,
                                   output bit [31:0] reset_value, output string name);
    int k = rng.range(0, 3);
    int lcid = rng.range(1, LOGICAL_CHANNELS);
    int b = rng.range(0, BEARERS - 1);
    reset_value = 0;
    case (index % 4)
      0: begin
        address = ADDR_T_REORDERING;
        value = 32'h1234;
        reset_value = 32'(T_REORDERING_RESET);
        name = "T_REORDERING";
      end
      1: begin
        address = channel_address(k, lcid, 0);
        value = channel_word(1, rng.range(0, BEARERS - 1), rng.range(MODE_TM, MODE_AM), rng.next() & 1, rng.next() & 1);
        name = $sformatf("LCH_CFG[%0d][%0d]", k, lcid - 1);
      end
      2: begin
        address = bearer_cfg_address(b);
        value = 1;
        name = $sformatf("BEARER_CFG[%0d]", b);
      end
      default: begin
        address = rx_deliv_address(b);
        value = (rng.next() & 32'h0FFF_FFFF) | 32'd1;
        name = $sformatf("RX_DELIV[%0d]", b);
      end
    endcase
  endtask

  // Each phase starts the resets at a core edge that falls in its own
  // quarter of a core period after a pclk edge, so the one-cycle steps of
  // rst_n meet pclk at four times the resolution. The sweep alone runs for
  // about 110 us, so it extends the watchdog by 120 us.
  task automatic reset_order_sweep();
    int normal_ends = 0;
    int refusals = 0;
    int index = 0;
    watchdog_us = watchdog_us + 120.0;
    forget_configuration();

    for (int phase = 0; phase < ORDER_PHASES; phase++) begin
      int last_normal = 0;
      int first_refusal = 0;
      real normal_lead = 0.0;
      real normal_end = 0.0;
      real refusal_lead = 0.0;

      for (int cycles = ORDER_FIRST_CYCLES; cycles <= ORDER_LAST_CYCLES; cycles++) begin
        bit [11:0] address;
        bit [31:0] value;
        bit [31:0] reset_value;
        bit [31:0] expected;
        bit [31:0] rdata;
        bit [31:0] first_read;
        bit slverr;
        bit completed;
        string name;
        real gap;
        real presetn_rise;
        real rst_n_rise;
        real write_end;
        pick_order_target(index, address, value, reset_value, name);
        index++;

        // core edge in this phase
        do begin
          @(posedge pclk);
          gap = $realtime;
          @(posedge clk_core);
          gap = $realtime - gap;
        end while (gap < phase * period_ns / ORDER_PHASES || gap >= (phase + 1) * period_ns / ORDER_PHASES);

        // both resets fall together
        #(period_ns * 0.4);
        rst_n = 0;
        presetn = 0;
        sync_countdown = 0;

        fork
          begin
            repeat (4) @(posedge pclk);
            #3.0;
            presetn = 1;
            presetn_rise = $realtime;
            apb_transfer(1, address, value, rdata, slverr, completed);
            write_end = $realtime;
          end
          begin
            core_cycles(cycles);
            #(period_ns * 0.6);
            rst_n = 1;
            rst_n_rise = $realtime;
          end
        join

        if (!completed) begin
          fail($sformatf("write of %s set up just after presetn, rst_n after %0d core cycles: never completed", name, cycles));
          continue;
        end
        if (slverr) begin
          refusals++;
          expected = reset_value;
          if (first_refusal == 0) begin
            first_refusal = cycles;
            refusal_lead = rst_n_rise - presetn_rise;
          end
        end else begin
          normal_ends++;
          expected = value;
          last_normal = cycles;
          normal_lead = rst_n_rise - presetn_rise;
          normal_end = write_end - presetn_rise;
        end

        // outcome, then no late effect
        repeat (4) @(posedge pclk);
        reg_read(address, first_read);
        if (first_read != expected)
          fail($sformatf("rst_n %0.2f ns after presetn (%0d core cycles, phase %0d): write of %08x to %s ended %s, then reads %08x",
                         rst_n_rise - presetn_rise, cycles, phase, value, name, slverr ? "with pslverr" : "normally", first_read));
        repeat (4) @(posedge pclk);
        reg_expect(address, first_read, $sformatf("%s a little after a write at reset release", name));
      end

      $display("phase %0d: normal end up to rst_n at %0d core cycles (%0.2f ns after presetn, write done at %0.1f ns), pslverr from %0d (%0.2f ns)",
               phase, last_normal, normal_lead, normal_end, first_refusal, refusal_lead);
    end

    $display("reset order sweep: %0d writes ended normally, %0d with pslverr", normal_ends, refusals);
    if (normal_ends == 0 || refusals == 0)
      fail("the rst_n sweep never crossed from a normal end to pslverr");
  endtask

  task automatic test_apb_reset_order();
    power_on(rng.range(0, 3), rng.range(0, 12));
    reset_order_sweep();
  endtask
