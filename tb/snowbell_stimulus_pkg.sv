// Stimulus for the snowbell bench: MAC PDUs with RLC and PDCP headers
`timescale 1ns / 1fs
package snowbell_stimulus_pkg;

  import snowbell_reference_pkg::*;

  // xorshift64*, so a seed gives the same stimulus in every simulator
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function void append(ref octets_t data, input int count);
      for (int i = 0; i < count; i++)
        data.push_back(8'(next()));
    endfunction
  endclass

  class transport_block;
    octets_t bytes;
    int harq;
    bit ndi;
    bit [15:0] slot;
    int gap_percent;
    int padding_start = -1;
    string note;
  endclass

  class sdu_item;
    int lcid;
    octets_t body;
    bit raw;
    bit long_length;
    bit [31:0] count;
  endclass

  class rlc_channel;
    bit enable;
    int bearer;
    int mode;
    bit long_sn;
    bit sn18;
    int um_sn;
    int am_sn;
  endclass

  // PDCP PDUs of one bearer in COUNT order
  class bearer_source;
    int id;
    bit sn18;
    bit [31:0] next_count;
    random_source rng;

    function new(int b, bit long_sn, bit [31:0] first_count, random_source source);
      id = b;
      sn18 = long_sn;
      next_count = first_count;
      rng = source;
    endfunction

    function octets_t data_pdu(bit [31:0] count, int length);
      octets_t pdu;
      if (sn18) begin
        pdu.push_back({6'b100000, count[17:16]});
        pdu.push_back(count[15:8]);
        pdu.push_back(count[7:0]);
      end else begin
        pdu.push_back({4'b1000, count[11:8]});
        pdu.push_back(count[7:0]);
      end
      rng.append(pdu, length - pdu.size());
      return pdu;
    endfunction

    function octets_t take(int length, output bit [31:0] count);
      count = next_count;
      next_count++;
      return data_pdu(count, length);
    endfunction

    // ROHC feedback
    function octets_t control_pdu(int length);
      octets_t pdu;
      pdu.push_back(8'b0001_0000);
      rng.append(pdu, length - 1);
      return pdu;
    endfunction
  endclass

  // One carrier's TBs, built from the SDUs queued for it
  class carrier_source;
    int index;
    random_source rng;
    rlc_channel channel[33];
    sdu_item items[$];
    octets_t ce_bytes;
    int harq_next;
    bit ndi[16];
    bit [15:0] slot;
    int long_length_percent;

    // tail of the SDU split at the end of the last TB
    bit carry_valid;
    int carry_lcid;
    octets_t carry_data;
    int carry_sn;
    int carry_offset;

    function new(int k, random_source source);
      index = k;
      rng = source;
      for (int n = 0; n <= 32; n++)
        channel[n] = new();
      harq_next = 0;
      foreach (ndi[h])
        ndi[h] = 0;
      slot = 16'(source.range(0, 65535));
      long_length_percent = 10;
    endfunction

    function void set_channel(int lcid, int b, int mode, bit long_sn, bit sn18);
      channel[lcid].enable = 1;
      channel[lcid].bearer = b;
      channel[lcid].mode = mode;
      channel[lcid].long_sn = long_sn;
      channel[lcid].sn18 = sn18;
      channel[lcid].um_sn = rng.range(0, long_sn ? 4095 : 63);
      channel[lcid].am_sn = rng.range(0, long_sn ? 262143 : 4095);
    endfunction

    function void queue_pdu(int lcid, octets_t body, bit [31:0] count);
      sdu_item item = new();
      item.lcid = lcid;
      item.body = body;
      item.count = count;
      item.long_length = rng.chance(long_length_percent);
      items.push_back(item);
    endfunction

    // An SDU taken as it stands (unknown LCIDs, RLC control PDUs)
    function void queue_raw(int lcid, octets_t body, bit long_length = 0);
      sdu_item item = new();
      item.lcid = lcid;
      item.body = body;
      item.raw = 1;
      item.long_length = long_length;
      items.push_back(item);
    endfunction

    // lcid 57..62
    function void queue_ce(int lcid, const ref octets_t payload);
      ce_bytes.push_back(8'(lcid));
      foreach (payload[i])
        ce_bytes.push_back(payload[i]);
    endfunction

    // Any subPDU, written out whole, ahead of the SDUs of the next TB
    function void queue_bytes(const ref octets_t bytes);
      foreach (bytes[i])
        ce_bytes.push_back(bytes[i]);
    endfunction

    // A subPDU that is skipped without a count: LCID 47 to 56, by its fixed
    // size or by its L field
    function void queue_skipped(int lcid, int length, bit long_length);
      int size = snowbell_reference::fixed_size(lcid);
      octets_t bytes;
      if (size < 0) begin
        size = length;
        mac_subheader(bytes, lcid, size, long_length);
      end else begin
        bytes.push_back(8'(lcid));
      end
      rng.append(bytes, size);
      queue_bytes(bytes);
    endfunction

    function void queue_random_skipped();
      int lcid = rng.range(47, 56);
      int length = 0;
      bit long_length = 0;
      if (snowbell_reference::fixed_size(lcid) < 0) begin
        length = rng.range(0, 40);
        long_length = rng.chance(30);
      end
      queue_skipped(lcid, length, long_length);
    endfunction

    // eLCID 33 (two eLCID bytes) or 34 (one, a variable-size code of TS
    // 38.321 Table 6.2.1-1b) with an L field, counted as unknown
    function void queue_extended(int lcid, int size, bit long_length);
      octets_t bytes;
      bit [7:0] variable_codes [5] = '{245, 248, 249, 250, 253};
      bytes.push_back({1'b0, long_length, 6'(lcid)});
      if (lcid == 33)
        rng.append(bytes, 2);
      else
        bytes.push_back(variable_codes[rng.range(0, 4)]);
      if (long_length)
        bytes.push_back(8'(size >> 8));
      bytes.push_back(8'(size));
      rng.append(bytes, size);
      queue_bytes(bytes);
    endfunction

    // LCID 34 with the given one-octet eLCID code. A variable-size code gets
    // an L field of `length`, a fixed-size one its size in bytes, and a
    // reserved one nothing, since the parser ignores the rest of the TB.
    function void queue_elcid(bit [7:0] code, int length, bit long_length);
      octets_t bytes;
      int size = snowbell_reference::elcid_size(code);
      if (size == snowbell_reference::ELCID_VARIABLE) begin
        size = length;
        bytes.push_back({1'b0, long_length, 6'd34});
        bytes.push_back(code);
        if (long_length)
          bytes.push_back(8'(size >> 8));
        bytes.push_back(8'(size));
      end else begin
        bytes.push_back(8'd34);
        bytes.push_back(code);
        if (size < 0)
          size = 0;
      end
      rng.append(bytes, size);
      queue_bytes(bytes);
    endfunction

    function void queue_random_extended();
      int lcid = rng.range(33, 34);
      int size = rng.range(0, 40);
      bit long_length = rng.chance(30);
      queue_extended(lcid, size, long_length);
    endfunction

    function void queue_random_ce(int lcid);
      octets_t payload;
      case (lcid)
        57: rng.append(payload, 4);
        58: rng.append(payload, 1);
        61: rng.append(payload, 1);
        62: rng.append(payload, 6);
        default: ;
      endcase
      queue_ce(lcid, payload);
    endfunction

    // RLC AM STATUS PDU, D/C = 0
    function void queue_status(int lcid, int length);
      octets_t body;
      body.push_back(8'(rng.range(0, 15)));
      rng.append(body, length - 1);
      queue_raw(lcid, body);
    endfunction

    function int pending();
      return items.size() + (carry_valid ? 1 : 0);
    endfunction

    static function void mac_subheader(ref octets_t tb, input int lcid, input int length, input bit long_length);
      if (long_length || length > 255) begin
        tb.push_back({2'b01, 6'(lcid)});
        tb.push_back(8'(length >> 8));
        tb.push_back(8'(length));
      end else begin
        tb.push_back({2'b00, 6'(lcid)});
        tb.push_back(8'(length));
      end
    endfunction

    static function int subheader_size(int length, bit long_length);
      return (long_length || length > 255) ? 3 : 2;
    endfunction

    // RLC header of a complete SDU
    function octets_t complete_header(int lcid);
      octets_t header;
      rlc_channel c = channel[lcid];
      case (c.mode)
        MODE_UM: header.push_back(8'h00);
        MODE_AM: begin
          if (c.long_sn) begin
            header.push_back({2'b10, 2'b00, 2'b00, 2'(c.am_sn >> 16)});
            header.push_back(8'(c.am_sn >> 8));
            header.push_back(8'(c.am_sn));
          end else begin
            header.push_back({2'b10, 2'b00, 4'(c.am_sn >> 8)});
            header.push_back(8'(c.am_sn));
          end
          c.am_sn = (c.am_sn + 1) % (c.long_sn ? 262144 : 4096);
        end
        default: ;
      endcase
      return header;
    endfunction

    // RLC header of a segment; si 1 first, 2 last, 3 middle
    function octets_t segment_header(int lcid, int si, int sn, int offset);
      octets_t header;
      rlc_channel c = channel[lcid];
      if (c.mode == MODE_UM) begin
        if (c.long_sn) begin
          header.push_back({2'(si), 2'b00, 4'(sn >> 8)});
          header.push_back(8'(sn));
        end else begin
          header.push_back({2'(si), 6'(sn)});
        end
      end else begin
        if (c.long_sn) begin
          header.push_back({2'b10, 2'(si), 2'b00, 2'(sn >> 16)});
          header.push_back(8'(sn >> 8));
          header.push_back(8'(sn));
        end else begin
          header.push_back({2'b10, 2'(si), 4'(sn >> 8)});
          header.push_back(8'(sn));
        end
      end
      if (si >= 2) begin
        header.push_back(8'(offset >> 8));
        header.push_back(8'(offset));
      end
      return header;
    endfunction

    function int first_header_size(int lcid);
      rlc_channel c = channel[lcid];
      if (c.mode == MODE_UM)
        return c.long_sn ? 2 : 1;
      return c.long_sn ? 3 : 2;
    endfunction

    // Build one TB of at least `size` bytes: CEs, the tail of the split SDU,
    // whole SDUs, then a first segment or padding. With `split` the TB ends in
    // a first segment when the next SDU does not fit.
    function transport_block build(int size, bit split);
      transport_block block = new();
      octets_t tb;
      int room;

      foreach (ce_bytes[i])
        tb.push_back(ce_bytes[i]);
      ce_bytes.delete();

      // tail of the split SDU
      if (carry_valid) begin
        octets_t rlc;
        rlc = segment_header(carry_lcid, 2, carry_sn, carry_offset);
        foreach (carry_data[i])
          rlc.push_back(carry_data[i]);
        mac_subheader(tb, carry_lcid, rlc.size(), 1);
        foreach (rlc[i])
          tb.push_back(rlc[i]);
        carry_valid = 0;
      end
      if (tb.size() > size)
        size = tb.size();

      // whole SDUs
      while (items.size() != 0) begin
        sdu_item item = items[0];
        octets_t rlc;
        int need;
        if (item.raw) begin
          rlc = item.body;
        end else begin
          rlc = {complete_header_preview(item.lcid), item.body};
        end
        need = subheader_size(rlc.size(), item.long_length) + rlc.size();
        room = size - tb.size();
        if (need <= room || tb.size() == 0) begin
          if (!item.raw)
            rlc = {complete_header(item.lcid), item.body};
          mac_subheader(tb, item.lcid, rlc.size(), item.long_length);
          foreach (rlc[i])
            tb.push_back(rlc[i]);
          void'(items.pop_front());
          continue;
        end

        // first segment, at least a PDCP header and a byte on each side
        if (split && !item.raw && channel[item.lcid].mode != MODE_TM) begin
          int header_size;
          int part;
          header_size = first_header_size(item.lcid);
          part = room - 3 - header_size;
          if (part >= 4 && part < item.body.size()) begin
            rlc_channel c = channel[item.lcid];
            int sn;
            if (c.mode == MODE_UM) begin
              sn = c.um_sn;
              c.um_sn = (c.um_sn + 1) % (c.long_sn ? 4096 : 64);
            end else begin
              sn = c.am_sn;
              c.am_sn = (c.am_sn + 1) % (c.long_sn ? 262144 : 4096);
            end
            rlc = segment_header(item.lcid, 1, sn, 0);
            for (int i = 0; i < part; i++)
              rlc.push_back(item.body[i]);
            mac_subheader(tb, item.lcid, rlc.size(), 1);
            foreach (rlc[i])
              tb.push_back(rlc[i]);
            carry_valid = 1;
            carry_lcid = item.lcid;
            carry_sn = sn;
            carry_offset = part;
            carry_data.delete();
            for (int i = part; i < item.body.size(); i++)
              carry_data.push_back(item.body[i]);
            void'(items.pop_front());
          end
        end
        break;
      end

      // padding
      if (tb.size() < size) begin
        block.padding_start = tb.size();
        tb.push_back(8'd63);
        while (tb.size() < size)
          tb.push_back(rng.chance(50) ? 8'd0 : 8'(rng.next()));
      end

      block.bytes = tb;
      block.harq = harq_next;
      ndi[harq_next] = !ndi[harq_next];
      block.ndi = ndi[harq_next];
      block.slot = slot;
      harq_next = (harq_next + 1) % 16;
      slot = slot + 1;
      return block;
    endfunction

    // Header length of a complete SDU without taking an AM SN
    function octets_t complete_header_preview(int lcid);
      octets_t header;
      case (channel[lcid].mode)
        MODE_UM: header.push_back(8'h00);
        MODE_AM: repeat (channel[lcid].long_sn ? 3 : 2) header.push_back(8'h00);
        default: ;
      endcase
      return header;
    endfunction

    // One TB that holds exactly what is queued
    function transport_block build_all(int minimum = 0);
      int size = ce_bytes.size();
      if (carry_valid)
        size += 3 + segment_header(carry_lcid, 2, carry_sn, carry_offset).size() + carry_data.size();
      foreach (items[i]) begin
        int length = items[i].body.size();
        if (!items[i].raw)
          length += complete_header_preview(items[i].lcid).size();
        size += subheader_size(length, items[i].long_length) + length;
      end
      return build(size > minimum ? size : minimum, 0);
    endfunction

    // The same TB again on its HARQ process, as a retransmission
    static function transport_block repeat_of(transport_block block);
      transport_block copy = new();
      copy.bytes = block.bytes;
      copy.harq = block.harq;
      copy.ndi = block.ndi;
      copy.slot = block.slot;
      copy.gap_percent = block.gap_percent;
      copy.note = "retransmission";
      return copy;
    endfunction
  endclass

endpackage
