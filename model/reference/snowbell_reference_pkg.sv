// Reference model of snowbell: MAC, RLC and PDCP parsing, COUNT order per bearer, counters
//
// The model reads every transport block in the order the decoder hands it
// over and keeps what the ports and registers must show: CEs and segment-port
// PDUs per carrier in order, PDCP PDUs per bearer in COUNT order, and the APB
// counters. Only the order within a bearer is modelled, because the order
// between bearers and the exact cycles depend on arbitration that the ports
// leave free.
`timescale 1ns / 1fs

package snowbell_reference_pkg;

  typedef byte unsigned octets_t[$];

  localparam int CARRIERS = 4;
  localparam int CHANNELS = 32;
  // LCH_CFG entries of the design as built (its LOGICAL_CHANNELS default)
  localparam int LOGICAL_CHANNELS = 18;
  localparam int BEARERS = 16;
  localparam int HARQ_PROCESSES = 16;
  localparam int CHUNKS = 256;
  localparam int CHUNK_LIMIT = 142;
  localparam int WINDOW = 32;
  localparam bit [31:0] ID_VALUE = 32'h534E_0100;
  localparam bit [15:0] T_REORDERING_RESET = 16'h0040;

  // RLC modes in LCH_CFG[6:5]
  localparam int MODE_TM = 0;
  localparam int MODE_UM = 1;
  localparam int MODE_AM = 2;

  // APB addresses
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_T_REORDERING = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_DISCARD = 12'h00C;
  localparam bit [11:0] ADDR_OVERSIZE = 12'h010;
  localparam bit [11:0] ADDR_SKIP = 12'h014;

  function automatic bit [11:0] bearer_cfg_address(int bearer);
    return 12'h080 + 12'(4 * bearer);
  endfunction

  function automatic bit [11:0] rx_deliv_address(int bearer);
    return 12'h0C0 + 12'(4 * bearer);
  endfunction

  // register 0 LCH_CFG, 1 LCH_SDUS, 2 LCH_BYTES, 3 LCH_SEGS; lcid 1..32
  function automatic bit [11:0] channel_address(int carrier, int lcid, int register);
    return 12'h400 + 12'(carrier * 12'h200) + 12'((lcid - 1) * 16) + 12'(register * 4);
  endfunction

  // register 0 TB_DUP_COUNT, 1 UNKNOWN_COUNT, 2 CE_COUNT
  function automatic bit [11:0] carrier_address(int carrier, int register);
    return 12'hC00 + 12'(carrier * 12'h40) + 12'(register * 4);
  endfunction

  function automatic bit [31:0] channel_word(bit enable, int bearer, int mode, bit long_sn, bit sn18);
    return {23'd0, sn18, long_sn, 2'(mode), 4'(bearer), enable};
  endfunction

  // Chunks a PDU of this many bytes reserves
  function automatic int chunks_for(int length);
    return (((length + 15) / 16) + 3) / 4;
  endfunction

  // RCVD_COUNT from RCVD_SN and RX_DELIV, TS 38.323 section 5.2.2.1
  function automatic bit [31:0] derive_count(bit [31:0] rx_deliv, int sn, bit sn18);
    int bits;
    longint window_size;
    longint sn_deliv;
    longint hfn;
    bits = sn18 ? 18 : 12;
    window_size = longint'(1) << (bits - 1);
    sn_deliv = longint'(rx_deliv) & ((longint'(1) << bits) - 1);
    hfn = longint'(rx_deliv) >> bits;
    if (longint'(sn) < sn_deliv - window_size)
      hfn = hfn + 1;
    else if (longint'(sn) >= sn_deliv + window_size)
      hfn = hfn - 1;
    return 32'((hfn << bits) | longint'(sn));
  endfunction

  function automatic bit octets_equal(const ref octets_t a, const ref octets_t b);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  function automatic octets_t octets_slice(const ref octets_t data, input int first, input int count);
    octets_t part;
    for (int i = first; i < first + count && i < data.size(); i++)
      part.push_back(data[i]);
    return part;
  endfunction

  class pdcp_pdu;
    int bearer;
    int carrier;
    int lcid;
    bit [31:0] count;
    octets_t bytes;
    // a data copy that raced a forwarded copy of its COUNT
    bit optional;
  endclass

  class segment_pdu;
    int lcid;
    octets_t bytes;
  endclass

  // A PDU or forwarded descriptor as a partition's line port sends it
  class line_pdu;
    bit forwarded;
    int bearer;
    bit [17:0] sn;
    bit sn18;
    octets_t bytes;
  endclass

  class control_element;
    int kind;
    bit [31:0] data;
    bit [15:0] slot;
    longint beat;
  endclass

  class bearer_state;
    bit [31:0] start;
    bit [31:0] rx_deliv;
    bit [31:0] rx_next;
    bit loose;
    pdcp_pdu stored[bit [31:0]];
    bit forwarded[bit [31:0]];
    bit lost[bit [31:0]];
    bit race[bit [31:0]];
    pdcp_pdu expected[$];
    int discards;
    int race_lost;
    int skips;
    int forwards;

    // Timing-dependent bearers keep every COUNT sent and its copies
    pdcp_pdu sent[bit [31:0]];
    int copies;
    int delivered;
    bit [31:0] last_delivered;

    function new(bit [31:0] value);
      start = value;
      rx_deliv = value;
      rx_next = value;
    endfunction

    // Step RX_DELIV over every COUNT that is stored or forwarded. A COUNT lost
    // at the line port can only be stepped over by t-Reordering, which needs a
    // later COUNT received first.
    function void advance();
      forever begin
        if (stored.exists(rx_deliv)) begin
          if (!loose)
            expected.push_back(stored[rx_deliv]);
          stored.delete(rx_deliv);
        end else if (forwarded.exists(rx_deliv)) begin
          forwarded.delete(rx_deliv);
        end else if (lost.exists(rx_deliv) && rx_next > rx_deliv) begin
          lost.delete(rx_deliv);
          skips++;
        end else begin
          break;
        end
        rx_deliv++;
      end
    endfunction
  endclass

  class snowbell_reference;
    bit [31:0] channel_cfg[CARRIERS][CHANNELS];
    bit bearer_enable[BEARERS];
    bit [31:0] bearer_start[BEARERS];
    bit loose_bearer[BEARERS];
    bit [15:0] t_reordering;
    bearer_state bearer[BEARERS];

    bit harq_ndi[CARRIERS][HARQ_PROCESSES];
    bit harq_delivered[CARRIERS][HARQ_PROCESSES];

    control_element ce_expected[CARRIERS][$];
    segment_pdu segment_expected[CARRIERS][$];

    // The partition bench also follows each line port, in arrival order
    bit track_lines;
    line_pdu line_expected[CARRIERS][$];

    int unsigned tb_duplicates[CARRIERS];
    int unsigned unknown_count[CARRIERS];
    int unsigned ce_count[CARRIERS];
    int unsigned channel_sdus[CARRIERS][CHANNELS];
    int unsigned channel_bytes[CARRIERS][CHANNELS];
    int unsigned channel_segments[CARRIERS][CHANNELS];
    int unsigned oversize_count;
    int unsigned retired_discards;
    int unsigned retired_skips;

    // LCH_CFG writes that land inside a TB, from a byte position on
    int change_carrier[$];
    int change_lcid[$];
    int change_position[$];
    bit [31:0] change_value[$];

    string problems[$];

    function new();
      reset();
    endfunction

    // Everything behind rst_n returns to its reset value
    function void reset();
      foreach (channel_cfg[k, n])
        channel_cfg[k][n] = 0;
      for (int b = 0; b < BEARERS; b++) begin
        bearer_enable[b] = 0;
        bearer_start[b] = 0;
        loose_bearer[b] = 0;
        bearer[b] = new(0);
      end
      t_reordering = T_REORDERING_RESET;
      foreach (harq_ndi[k, h]) begin
        harq_ndi[k][h] = 0;
        harq_delivered[k][h] = 0;
      end
      for (int k = 0; k < CARRIERS; k++) begin
        ce_expected[k].delete();
        segment_expected[k].delete();
        line_expected[k].delete();
        tb_duplicates[k] = 0;
        unknown_count[k] = 0;
        ce_count[k] = 0;
        for (int n = 0; n < CHANNELS; n++) begin
          channel_sdus[k][n] = 0;
          channel_bytes[k][n] = 0;
          channel_segments[k][n] = 0;
        end
      end
      oversize_count = 0;
      retired_discards = 0;
      retired_skips = 0;
      change_carrier.delete();
      change_lcid.delete();
      change_position.delete();
      change_value.delete();
    endfunction

    // Configuration, mirrored from the APB writes

    // Entries at or above LOGICAL_CHANNELS ignore writes
    function void write_channel(int carrier, int lcid, bit [31:0] value);
      if (lcid > LOGICAL_CHANNELS)
        return;
      channel_cfg[carrier][lcid - 1] = value & 32'h1FF;
    endfunction

    // The bench writes the design when the parser is at `position` of the
    // next TB of the carrier, so subheaders from there on see the new value
    function void schedule_channel(int carrier, int lcid, bit [31:0] value, int position);
      change_carrier.push_back(carrier);
      change_lcid.push_back(lcid);
      change_value.push_back(value);
      change_position.push_back(position);
    endfunction

    function void apply_changes(int carrier, int position);
      for (int i = 0; i < change_carrier.size(); i++) begin
        if (change_carrier[i] != carrier || change_position[i] > position)
          continue;
        write_channel(carrier, change_lcid[i], change_value[i]);
        change_carrier.delete(i);
        change_lcid.delete(i);
        change_value.delete(i);
        change_position.delete(i);
        i--;
      end
    endfunction

    // Disabling a bearer releases what its window holds in COUNT order and
    // steps over the holes without counting them
    function void write_bearer_enable(int b, bit enable);
      bearer_state state = bearer[b];
      bearer_enable[b] = enable;
      if (enable)
        return;
      while (state.stored.size() != 0) begin
        bit [31:0] count;
        void'(state.stored.first(count));
        if (!state.loose)
          state.expected.push_back(state.stored[count]);
        state.stored.delete(count);
      end
      state.forwarded.delete();
      state.lost.delete();
    endfunction

    // Only takes effect while the bearer is disabled, as the register does
    function void write_rx_deliv(int b, bit [31:0] value);
      bearer_state old;
      if (bearer_enable[b])
        return;
      old = bearer[b];
      if (old.loose && old.copies != 0)
        problems.push_back($sformatf("model: RX_DELIV of timing-dependent bearer %0d written after traffic", b));
      retired_discards += old.discards + old.race_lost;
      retired_skips += old.skips;
      old.discards = 0;
      old.race_lost = 0;
      old.skips = 0;
      bearer_start[b] = value;
      bearer[b] = new(value);
      bearer[b].loose = loose_bearer[b];
      bearer[b].expected = old.expected;
    endfunction

    // Both copies of this COUNT reach the window close together, so either
    // may be first
    function void declare_race(int b, bit [31:0] count);
      bearer[b].race[count] = 1;
    endfunction

    // The bench marks bearers whose holes are left to t-Reordering on purpose
    function void set_loose(int b);
      loose_bearer[b] = 1;
      bearer[b].loose = 1;
    endfunction

    // A COUNT the bench never sends, so only t-Reordering can step over it
    function void declare_lost(int b, bit [31:0] count);
      bearer[b].lost[count] = 1;
    endfunction

    // Transport blocks

    function void accept_tb(int carrier, const ref octets_t tb, input int harq, input bit ndi,
                            input bit [15:0] slot, input longint first_beat);
      int position;
      if (harq_delivered[carrier][harq] && harq_ndi[carrier][harq] == ndi) begin
        tb_duplicates[carrier]++;
        return;
      end
      harq_delivered[carrier][harq] = 1;
      harq_ndi[carrier][harq] = ndi;

      position = 0;
      while (position < tb.size()) begin
        bit [7:0] header;
        int lcid;
        int size;
        header = tb[position];
        lcid = header[5:0];
        apply_changes(carrier, position);

        // padding to the end
        if (lcid == 63)
          break;

        // a reserved code ends the TB
        if (lcid >= 35 && lcid <= 46) begin
          unknown_count[carrier]++;
          break;
        end

        // a one-octet eLCID: a reserved code ends the TB, a fixed-size CE is
        // skipped by its size, a variable-size one by its L field below
        if (lcid == 34 && position + 1 < tb.size()) begin
          int code_size;
          code_size = elcid_size(tb[position + 1]);
          if (code_size == ELCID_RESERVED) begin
            unknown_count[carrier]++;
            break;
          end
          if (code_size != ELCID_VARIABLE) begin
            unknown_count[carrier]++;
            position += 2 + code_size;
            continue;
          end
        end

        // fixed sizes: CEs, and codes that are skipped
        size = fixed_size(lcid);
        if (size >= 0) begin
          if (position + 1 + size > tb.size())
            break;
          if (lcid >= 57 && lcid <= 61) begin
            control_element ce = new();
            ce.kind = 61 - lcid;
            ce.data = 0;
            for (int i = 0; i < size; i++)
              ce.data[8 * i +: 8] = tb[position + 1 + i];
            ce.slot = slot;
            ce.beat = first_beat + (position + size) / 8;
            ce_expected[carrier].push_back(ce);
            ce_count[carrier]++;
          end
          position += 1 + size;
          continue;
        end

        // an L field, after the eLCID bytes of 33 and 34
        begin
          int extension;
          int header_size;
          int length;
          int available;
          octets_t sdu;
          extension = lcid == 33 ? 2 : (lcid == 34 ? 1 : 0);
          header_size = 1 + extension + (header[6] ? 2 : 1);
          // A cut-off subheader is counted by its LCID byte alone
          if (position + header_size > tb.size()) begin
            if (lcid < 47 && !(lcid >= 1 && lcid <= LOGICAL_CHANNELS && channel_cfg[carrier][lcid - 1][0] &&
                               channel_cfg[carrier][lcid - 1][6:5] != 3))
              unknown_count[carrier]++;
            break;
          end
          length = header[6] ? {tb[position + 1 + extension], tb[position + 2 + extension]}
                             : int'(tb[position + 1 + extension]);
          available = tb.size() - position - header_size;
          if (available > length)
            available = length;
          sdu = octets_slice(tb, position + header_size, available);
          position += header_size + length;
          if (lcid >= 47)
            continue;
          if (lcid >= 1 && lcid <= LOGICAL_CHANNELS && channel_cfg[carrier][lcid - 1][0] &&
              channel_cfg[carrier][lcid - 1][6:5] != 3) begin
            if (length != 0 && available == 0)
              problems.push_back($sformatf("model: carrier %0d SDU cut off right after its subheader", carrier));
            else if (length != 0)
              take_sdu(carrier, lcid, sdu, length);
          end else begin
            unknown_count[carrier]++;
          end
        end
      end
    endfunction

    // One-octet eLCID codes of the DL-SCH, TS 38.321 Release 16, Table
    // 6.2.1-1b: bytes after the eLCID of a fixed-size CE, or one of these
    static const int ELCID_VARIABLE = -1;
    static const int ELCID_RESERVED = -2;

    static function int elcid_size(bit [7:0] code);
      case (code)
        245, 248, 249, 250, 253: return ELCID_VARIABLE;
        246, 247: return 3;
        251: return 1;
        252, 255: return 2;
        254: return 4;
        default: return ELCID_RESERVED;
      endcase
    endfunction

    // Bytes after the subheader of a code without an L field, -1 otherwise
    static function int fixed_size(int lcid);
      case (lcid)
        47, 48, 51, 52: return 2;
        49: return 3;
        56: return 1;
        57: return 4;
        58: return 1;
        59, 60: return 0;
        61: return 1;
        62: return 6;
        default: return -1;
      endcase
    endfunction

    // RLC header by mode
    // A cut-off SDU (fewer bytes than `length`) is handled as far as it goes
    function void take_sdu(int carrier, int lcid, const ref octets_t sdu, input int length);
      bit [31:0] cfg;
      int mode;
      bit long_sn;
      int header_size;
      int si;
      bit cut;
      octets_t pdcp;
      cfg = channel_cfg[carrier][lcid - 1];
      mode = cfg[6:5];
      long_sn = cfg[7];
      cut = sdu.size() < length;

      if (mode == MODE_TM) begin
        take_complete(carrier, lcid, sdu, sdu, length);
        return;
      end

      if (mode == MODE_UM) begin
        si = sdu[0][7:6];
        if (si == 0) begin
          pdcp = octets_slice(sdu, 1, sdu.size() - 1);
          take_complete(carrier, lcid, sdu, pdcp, length - 1);
          return;
        end
        header_size = long_sn ? 2 : 1;
      end else begin
        // AM control PDU
        if (!sdu[0][7]) begin
          take_segment(carrier, lcid, sdu);
          return;
        end
        si = sdu[0][5:4];
        header_size = long_sn ? 3 : 2;
        if (si == 0) begin
          if (sdu.size() < header_size) begin
            take_segment(carrier, lcid, sdu);
            return;
          end
          pdcp = octets_slice(sdu, header_size, sdu.size() - header_size);
          take_complete(carrier, lcid, sdu, pdcp, length - header_size);
          return;
        end
      end

      // Segments go out whole, a first segment also forwards its COUNT
      take_segment(carrier, lcid, sdu);
      if (si == 1) begin
        if (cut)
          problems.push_back($sformatf("model: carrier %0d first segment cut off", carrier));
        pdcp = octets_slice(sdu, header_size, sdu.size() - header_size);
        if (pdcp.size() >= pdcp_header_size(carrier, lcid) && pdcp[0][7])
          take_forwarded(carrier, lcid, pdcp);
      end
    endfunction

    function void take_segment(int carrier, int lcid, const ref octets_t rlc_pdu);
      segment_pdu segment = new();
      segment.lcid = lcid;
      segment.bytes = rlc_pdu;
      segment_expected[carrier].push_back(segment);
      channel_segments[carrier][lcid - 1]++;
    endfunction

    function int pdcp_header_size(int carrier, int lcid);
      return channel_cfg[carrier][lcid - 1][8] ? 3 : 2;
    endfunction

    function int read_sn(int carrier, int lcid, const ref octets_t pdcp);
      if (channel_cfg[carrier][lcid - 1][8])
        return {pdcp[0][1:0], pdcp[1], pdcp[2]};
      return {pdcp[0][3:0], pdcp[1]};
    endfunction

    // `length` is the PDCP length the L field gives; a cut-off PDU on its
    // way to the line port is completed with zeros up to it
    function void take_complete(int carrier, int lcid, const ref octets_t rlc_pdu, input octets_t pdcp,
                                input int length);
      int b;
      bit sn18;
      bit [31:0] count;
      bearer_state state;

      // PDCP control PDUs, and PDUs too short for their PDCP header, leave on
      // the segment port as their RLC PDU
      if (pdcp.size() < length && pdcp.size() != 0 && pdcp.size() < pdcp_header_size(carrier, lcid))
        problems.push_back($sformatf("model: carrier %0d PDU cut off inside its PDCP header", carrier));
      if (pdcp.size() < pdcp_header_size(carrier, lcid) || !pdcp[0][7]) begin
        take_segment(carrier, lcid, rlc_pdu);
        return;
      end
      while (pdcp.size() < length)
        pdcp.push_back(8'h00);
      if (track_lines)
        push_line(carrier, lcid, pdcp, 0);

      channel_sdus[carrier][lcid - 1]++;
      channel_bytes[carrier][lcid - 1] += pdcp.size();
      b = channel_cfg[carrier][lcid - 1][4:1];
      sn18 = channel_cfg[carrier][lcid - 1][8];
      state = bearer[b];
      count = derive_count(state.rx_deliv, read_sn(carrier, lcid, pdcp), sn18);

      if (chunks_for(pdcp.size()) > CHUNK_LIMIT) begin
        oversize_count++;
        if (!state.loose && count >= state.rx_deliv)
          state.lost[count] = 1;
        state.advance();
        return;
      end

      if (state.loose) begin
        pdcp_pdu pdu = new();
        pdu.bearer = b;
        pdu.carrier = carrier;
        pdu.lcid = lcid;
        pdu.count = count;
        pdu.bytes = pdcp;
        state.copies++;
        if (state.sent.exists(count)) begin
          if (!octets_equal(state.sent[count].bytes, pdcp))
            problems.push_back($sformatf("model: bearer %0d COUNT %0d sent twice with different data", b, count));
        end else begin
          state.sent[count] = pdu;
        end
      end

      // a forwarded copy came first, where the race leaves the order free
      if (state.race.exists(count) && state.forwarded.exists(count) && bearer_enable[b]) begin
        pdcp_pdu pdu = new();
        pdu.bearer = b;
        pdu.carrier = carrier;
        pdu.lcid = lcid;
        pdu.count = count;
        pdu.bytes = pdcp;
        pdu.optional = 1;
        state.forwarded.delete(count);
        state.stored[count] = pdu;
        return;
      end

      // below RX_DELIV, already stored or forwarded, or for a disabled bearer
      if (count < state.rx_deliv || state.stored.exists(count) || state.forwarded.exists(count) ||
          !bearer_enable[b]) begin
        if (!state.loose)
          state.discards++;
        return;
      end

      begin
        pdcp_pdu pdu = new();
        pdu.bearer = b;
        pdu.carrier = carrier;
        pdu.lcid = lcid;
        pdu.count = count;
        pdu.bytes = pdcp;
        state.stored[count] = pdu;
      end
      if (count >= state.rx_next)
        state.rx_next = count + 1;
      state.advance();
    endfunction

    function void push_line(int carrier, int lcid, const ref octets_t pdcp, input bit forwarded);
      line_pdu pdu = new();
      pdu.forwarded = forwarded;
      pdu.bearer = channel_cfg[carrier][lcid - 1][4:1];
      pdu.sn18 = channel_cfg[carrier][lcid - 1][8];
      pdu.sn = 18'(read_sn(carrier, lcid, pdcp));
      if (!forwarded)
        pdu.bytes = pdcp;
      line_expected[carrier].push_back(pdu);
    endfunction

    function void take_forwarded(int carrier, int lcid, const ref octets_t pdcp);
      int b;
      bit [31:0] count;
      bearer_state state;
      if (track_lines)
        push_line(carrier, lcid, pdcp, 1);
      b = channel_cfg[carrier][lcid - 1][4:1];
      state = bearer[b];
      count = derive_count(state.rx_deliv, read_sn(carrier, lcid, pdcp), channel_cfg[carrier][lcid - 1][8]);
      if (state.loose)
        problems.push_back($sformatf("model: forwarded COUNT %0d on timing-dependent bearer %0d", count, b));
      if (count < state.rx_deliv || !bearer_enable[b] || state.forwarded.exists(count))
        return;
      // a data copy that came first is kept, and this one is dropped
      if (state.stored.exists(count)) begin
        if (state.race.exists(count))
          state.stored[count].optional = 1;
        return;
      end
      state.forwarded[count] = 1;
      state.forwards++;
      if (count >= state.rx_next)
        state.rx_next = count + 1;
      state.advance();
    endfunction

    // Output checks; each returns an empty string when the beat or PDU is right

    function string check_egress(int b, bit [31:0] count, const ref octets_t data);
      bearer_state state;
      if (b < 0 || b >= BEARERS)
        return $sformatf("egress bearer %0d out of range", b);
      state = bearer[b];
      if (!state.loose) begin
        pdcp_pdu pdu;
        // a raced copy that did not come out lost to its forwarded copy
        while (state.expected.size() != 0 && state.expected[0].optional && state.expected[0].count != count) begin
          void'(state.expected.pop_front());
          state.race_lost++;
        end
        if (state.expected.size() == 0)
          return $sformatf("egress bearer %0d COUNT %0d length %0d not expected (RX_DELIV in model %0d)",
                           b, count, data.size(), state.rx_deliv);
        // out of order: take the PDU it is, so later ones are still checked
        if (state.expected[0].count != count) begin
          int found = -1;
          foreach (state.expected[i])
            if (state.expected[i].count == count && found < 0)
              found = i;
          if (found < 0)
            return $sformatf("egress bearer %0d COUNT %0d not expected, next expected COUNT %0d",
                             b, count, state.expected[0].count);
          state.expected.delete(found);
          return $sformatf("egress bearer %0d COUNT %0d before COUNT %0d", b, count, state.expected[0].count);
        end
        pdu = state.expected.pop_front();
        if (pdu.bytes.size() != data.size())
          return $sformatf("egress bearer %0d COUNT %0d length %0d, expected %0d", b, count, data.size(), pdu.bytes.size());
        for (int i = 0; i < data.size(); i++)
          if (pdu.bytes[i] != data[i])
            return $sformatf("egress bearer %0d COUNT %0d byte %0d is %02x, expected %02x", b, count, i, data[i], pdu.bytes[i]);
        return "";
      end
      if (state.delivered > 0 && count <= state.last_delivered)
        return $sformatf("egress bearer %0d COUNT %0d after COUNT %0d", b, count, state.last_delivered);
      if (!state.sent.exists(count))
        return $sformatf("egress bearer %0d COUNT %0d was never sent", b, count);
      if (!octets_equal(state.sent[count].bytes, data))
        return $sformatf("egress bearer %0d COUNT %0d data differs from the PDU sent", b, count);
      state.delivered++;
      state.last_delivered = count;
      return "";
    endfunction

    function string check_ce(int carrier, int kind, bit [31:0] data, bit [15:0] slot, output control_element ce);
      ce = null;
      if (ce_expected[carrier].size() == 0)
        return $sformatf("CE on carrier %0d type %0d data %08x slot %0d not expected", carrier, kind, data, slot);
      ce = ce_expected[carrier].pop_front();
      if (ce.kind != kind || ce.data != data || ce.slot != slot)
        return $sformatf("CE on carrier %0d type %0d data %08x slot %0d, expected type %0d data %08x slot %0d",
                         carrier, kind, data, slot, ce.kind, ce.data, ce.slot);
      return "";
    endfunction

    function string check_segment(int carrier, int lcid, const ref octets_t data);
      segment_pdu segment;
      if (segment_expected[carrier].size() == 0)
        return $sformatf("segment PDU on carrier %0d LCID %0d length %0d not expected", carrier, lcid, data.size());
      segment = segment_expected[carrier].pop_front();
      if (segment.lcid != lcid)
        return $sformatf("segment PDU on carrier %0d LCID %0d, expected LCID %0d", carrier, lcid, segment.lcid);
      if (segment.bytes.size() != data.size())
        return $sformatf("segment PDU on carrier %0d LCID %0d length %0d, expected %0d",
                         carrier, lcid, data.size(), segment.bytes.size());
      for (int i = 0; i < data.size(); i++)
        if (segment.bytes[i] != data[i])
          return $sformatf("segment PDU on carrier %0d LCID %0d byte %0d is %02x, expected %02x",
                           carrier, lcid, i, data[i], segment.bytes[i]);
      return "";
    endfunction

    // Nothing is left to come out on any port
    function bit drained();
      for (int k = 0; k < CARRIERS; k++)
        if (ce_expected[k].size() != 0 || segment_expected[k].size() != 0 || line_expected[k].size() != 0)
          return 0;
      for (int b = 0; b < BEARERS; b++)
        if (!bearer[b].loose)
          foreach (bearer[b].expected[i])
            if (!bearer[b].expected[i].optional)
              return 0;
      return 1;
    endfunction

    // Once drained, raced copies still owed lost their race
    function void settle();
      for (int b = 0; b < BEARERS; b++)
        while (bearer[b].expected.size() != 0 && bearer[b].expected[0].optional) begin
          void'(bearer[b].expected.pop_front());
          bearer[b].race_lost++;
        end
    endfunction

    // What is still owed at the end of a run
    function void report_leftovers(ref string lines[$]);
      for (int k = 0; k < CARRIERS; k++) begin
        if (ce_expected[k].size() != 0)
          lines.push_back($sformatf("%0d CEs on carrier %0d never came out", ce_expected[k].size(), k));
        if (segment_expected[k].size() != 0)
          lines.push_back($sformatf("%0d segment PDUs on carrier %0d never came out", segment_expected[k].size(), k));
        if (line_expected[k].size() != 0)
          lines.push_back($sformatf("%0d line port PDUs on carrier %0d never came out", line_expected[k].size(), k));
      end
      for (int b = 0; b < BEARERS; b++) begin
        bearer_state state = bearer[b];
        if (state.loose)
          continue;
        if (state.expected.size() != 0)
          lines.push_back($sformatf("bearer %0d: %0d PDUs from COUNT %0d never came out",
                                    b, state.expected.size(), state.expected[0].count));
        if (state.stored.size() != 0)
          lines.push_back($sformatf("bearer %0d: %0d PDUs wait behind a hole at COUNT %0d",
                                    b, state.stored.size(), state.rx_deliv));
      end
    endfunction

    // Expected register values; RX_DELIV of a timing-dependent bearer is what
    // the bench read back, since its skips depend on when the timer ran out.

    function bit [31:0] expected_rx_deliv(int b);
      bearer_state state = bearer[b];
      if (!state.loose)
        return state.rx_deliv;
      if (state.delivered == 0)
        return state.start;
      return state.last_delivered + 1;
    endfunction

    function int unsigned expected_discards();
      int unsigned total = retired_discards;
      for (int b = 0; b < BEARERS; b++) begin
        bearer_state state = bearer[b];
        if (state.loose)
          total += state.copies - state.delivered;
        else
          total += state.discards + state.race_lost;
      end
      return total;
    endfunction

    function int unsigned expected_skips(const ref bit [31:0] final_rx_deliv[BEARERS]);
      int unsigned total = retired_skips;
      for (int b = 0; b < BEARERS; b++) begin
        bearer_state state = bearer[b];
        if (state.loose)
          total += (final_rx_deliv[b] - state.start) - state.delivered;
        else
          total += state.skips;
      end
      return total;
    endfunction

    function int unsigned loose_late(int b);
      return bearer[b].copies - bearer[b].delivered;
    endfunction
  endclass

endpackage
