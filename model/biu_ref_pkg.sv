// Nederland-BIU reference model

package biu_ref_pkg;

  // register offsets
  localparam bit [11:0] REG_CTRL           = 12'h000;
  localparam bit [11:0] REG_TIMEOUT        = 12'h004;
  localparam bit [11:0] REG_STATUS         = 12'h008;
  localparam bit [11:0] REG_LINES          = 12'h010;
  localparam bit [11:0] REG_PARTIAL        = 12'h014;
  localparam bit [11:0] REG_CLOSE_TIMEOUT  = 12'h018;
  localparam bit [11:0] REG_CLOSE_BARRIER  = 12'h01C;
  localparam bit [11:0] REG_CLOSE_CONFLICT = 12'h020;
  localparam bit [11:0] REG_CLOSE_DISABLE  = 12'h024;
  localparam bit [11:0] REG_CLOSE_PRESSURE = 12'h028;
  localparam bit [11:0] REG_CLOSE_SINGLE   = 12'h02C;
  localparam bit [11:0] REG_EVENT_MASK     = 12'h030;
  localparam bit [11:0] REG_EVENT_MATCH    = 12'h034;
  localparam bit [11:0] REG_EVENT_COUNT    = 12'h038;

  // close causes
  localparam int CAUSE_TIMEOUT  = 0;
  localparam int CAUSE_BARRIER  = 1;
  localparam int CAUSE_CONFLICT = 2;
  localparam int CAUSE_DISABLE  = 3;
  localparam int CAUSE_PRESSURE = 4;
  localparam int CAUSE_SINGLE   = 5;

  // memory types
  localparam bit [2:0] ATTR_NORMAL  = 3'd0;
  localparam bit [2:0] ATTR_GRE     = 3'd1;
  localparam bit [2:0] ATTR_NGRE    = 3'd2;
  localparam bit [2:0] ATTR_NGNRE   = 3'd3;
  localparam bit [2:0] ATTR_NGNRNE  = 3'd4;

  // barrier kinds
  localparam bit [1:0] BAR_DMB    = 2'd0;
  localparam bit [1:0] BAR_DMB_LD = 2'd1;
  localparam bit [1:0] BAR_DSB    = 2'd2;
  localparam bit [1:0] BAR_DSB_ALT = 2'd3;

  // revisions
  localparam int REVISION_A0 = 0;
  localparam int REVISION_A1 = 1;

  function automatic bit merging_type(bit [2:0] attr);
    return attr <= ATTR_GRE;
  endfunction

  function automatic bit device_type(bit [2:0] attr);
    return attr != ATTR_NORMAL;
  endfunction

  // nGnRnE, nGnRE and the reserved codes
  function automatic bit strongly_ordered(bit [2:0] attr);
    return attr >= ATTR_NGNRE;
  endfunction

  function automatic bit [3:0] cache_of(bit [2:0] attr);
    case (attr)
      ATTR_NORMAL: return 4'b0011;
      ATTR_GRE, ATTR_NGRE, ATTR_NGNRE: return 4'b0001;
      default: return 4'b0000;
    endcase
  endfunction

  function automatic bit is_dsb(bit [1:0] kind);
    return kind[1];
  endfunction

  function automatic bit orders_stores(bit [1:0] kind);
    return kind != BAR_DMB_LD;
  endfunction

  // From A1 on, a DMB LD leaves open entries open.
  function automatic bit closes_entries(bit [1:0] kind, int revision);
    return revision == REVISION_A0 || kind != BAR_DMB_LD;
  endfunction

  // Smallest naturally aligned block inside the chunk that holds every strobe.
  // A store without strobes gives one byte at the chunk base.
  function automatic void single_form(input bit [15:0] strb, output bit [3:0] offset, output bit [2:0] size);
    int low;
    int high;
    offset = 0;
    size = 0;
    if (strb == 0)
      return;
    low = -1;
    high = 0;
    for (int i = 0; i < 16; i++) begin
      if (strb[i]) begin
        if (low < 0)
          low = i;
        high = i;
      end
    end
    for (int s = 0; s <= 4; s++) begin
      if ((low >> s) == (high >> s)) begin
        offset = 4'((low >> s) << s);
        size = 3'(s);
        return;
      end
    end
  endfunction

  function automatic string attr_name(bit [2:0] attr);
    case (attr)
      ATTR_NORMAL: return "Normal";
      ATTR_GRE:    return "GRE";
      ATTR_NGRE:   return "nGRE";
      ATTR_NGNRE:  return "nGnRE";
      default:     return "nGnRnE";
    endcase
  endfunction

  class biu_store;
    int seq;
    longint accept_edge;
    bit [43:0] base;
    bit [127:0] data;
    bit [15:0] strb;
    bit [2:0] attr;
    bit [3:0] sid;
    int barriers_before;
    int fence;
    int strong_before[16];
    int device_before;
    int device_rank;
    bit alone;
    bit parity_bad;
    int burst = -1;
    longint aw_edge = -1;
    longint b_edge = -1;
    bit b_err;

    function bit [37:0] line();
      return base[43:6];
    endfunction

    function bit [7:0] byte_at(int i);
      return data[8*i +: 8];
    endfunction

    function string describe();
      return $sformatf("store #%0d (%s id %0d addr %h strb %h, accepted at edge %0d)",
                       seq, attr_name(attr), sid, base, strb, accept_edge);
    endfunction
  endclass

  class biu_barrier;
    bit [1:0] kind;
    longint accept_edge;
    int stores_before;
    int epoch_start;
  endclass

  class biu_burst;
    int index;
    bit [3:0] id;
    bit [43:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    bit [3:0] cache;
    longint valid_edge;
    longint handshake_edge;
    longint last_edge;
    bit [255:0] data[$];
    bit [31:0] strb[$];
    biu_store stores[$];
    int lines;
    bit partial;
    bit [2:0] attr;
    longint b_edge = -1;
    bit [1:0] resp;

    function string describe();
      return $sformatf("burst #%0d (id %0d addr %h len %0d size %0d cache %b, AW valid at edge %0d)",
                       index, id, addr, len, size, cache, valid_edge);
    endfunction
  endclass

  // Stores, barriers, bursts and completions in program order
  class biu_ref_model;
    int revision;
    int errors;
    int error_limit = 30;
    bit [7:0] image[bit [43:0]];

    biu_store stores[$];
    biu_barrier barriers[$];
    biu_barrier dsb_pending[$];
    biu_store line_pending[bit [37:0]][$];
    biu_burst line_last[bit [37:0]];
    biu_burst outstanding[16][$];
    biu_burst bursts[$];
    longint prefix_max_b[$];
    int first_open;
    int fence;
    int epoch_start;
    int strong_last[16];
    int device_last[16];
    int device_count[16];
    int burst_count;
    int dsb_count;
    int closing_barriers;
    int gre_partial_lines;

    bit pair_enabled = 1;
    longint pair_change_edge;
    longint last_completion_latency;

    function new(int revision = REVISION_A0);
      this.revision = revision;
      reset_state();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR [model] %s", message);
    endfunction

    // drop everything in flight; memory keeps what reached it
    function void reset_state();
      stores.delete();
      barriers.delete();
      dsb_pending.delete();
      line_pending.delete();
      line_last.delete();
      for (int i = 0; i < 16; i++) begin
        outstanding[i].delete();
        strong_last[i] = -1;
        device_last[i] = -1;
        device_count[i] = 0;
      end
      bursts.delete();
      prefix_max_b.delete();
      first_open = 0;
      fence = 0;
      epoch_start = 0;
      burst_count = 0;
      dsb_count = 0;
      closing_barriers = 0;
      gre_partial_lines = 0;
      pair_enabled = 1;
      pair_change_edge = 0;
    endfunction

    function void reset(bit [7:0] memory[bit [43:0]]);
      reset_state();
      image = memory;
    endfunction

    function int add_store(longint when, bit [43:0] addr, bit [127:0] data, bit [15:0] strb,
                           bit [2:0] attr, bit [3:0] sid, bit alone, bit parity_bad);
      biu_store s = new();
      s.seq = stores.size();
      s.accept_edge = when;
      s.base = {addr[43:4], 4'b0};
      s.data = data;
      s.strb = strb;
      s.attr = attr;
      s.sid = sid;
      s.barriers_before = closing_barriers;
      s.fence = fence;
      s.alone = alone || !merging_type(attr);
      s.parity_bad = parity_bad;
      s.device_before = device_type(attr) ? device_last[sid] : -1;
      s.device_rank = device_count[sid];
      for (int i = 0; i < 16; i++)
        s.strong_before[i] = strongly_ordered(attr) ? strong_last[i] : -1;

      // update memory image
      for (int i = 0; i < 16; i++)
        if (strb[i])
          image[s.base + 44'(i)] = s.byte_at(i);

      stores.push_back(s);
      line_pending[s.line()].push_back(s);
      if (device_type(attr)) begin
        device_last[sid] = s.seq;
        device_count[sid]++;
      end
      if (strongly_ordered(attr))
        strong_last[sid] = s.seq;
      return s.seq;
    endfunction

    function void add_barrier(longint when, bit [1:0] kind);
      biu_barrier b = new();
      b.kind = kind;
      b.accept_edge = when;
      b.stores_before = stores.size();
      b.epoch_start = epoch_start;
      barriers.push_back(b);
      if (closes_entries(kind, revision))
        closing_barriers++;
      if (orders_stores(kind))
        fence = stores.size();
      if (is_dsb(kind)) begin
        dsb_pending.push_back(b);
        epoch_start = stores.size();
      end
    endfunction

    function void set_pairing(bit enabled, longint when);
      pair_enabled = enabled;
      pair_change_edge = when;
    endfunction

    // Find how many of the line's oldest pending stores make up this line's mask and data.
    function int match_line(biu_burst b, int line_index, bit [63:0] mask, bit [511:0] bytes);
      bit [37:0] line = b.addr[43:6] + 38'(line_index);
      biu_store run[$];
      bit [63:0] union_mask;
      bit [511:0] merged;
      int found;

      if (!line_pending.exists(line) || line_pending[line].size() == 0) begin
        fail($sformatf("%s writes line %h, which has no pending store", b.describe(), {line, 6'b0}));
        return 0;
      end
      run.push_back(line_pending[line][0]);
      for (int i = 1; i < line_pending[line].size(); i++) begin
        biu_store s = line_pending[line][i];
        if (s.sid != run[0].sid || s.attr != run[0].attr)
          break;
        run.push_back(s);
      end

      if (run[0].sid != b.id) begin
        fail($sformatf("%s: the oldest pending store of line %h is %s, of another ID (ordering rule 1)",
                       b.describe(), {line, 6'b0}, run[0].describe()));
        return 0;
      end
      if (!merging_type(run[0].attr)) begin
        fail($sformatf("%s: a full-line burst carries %s, a non-merging store", b.describe(), run[0].describe()));
        return 0;
      end
      if (cache_of(run[0].attr) != b.cache) begin
        fail($sformatf("%s: awcache %b does not fit %s", b.describe(), b.cache, run[0].describe()));
        return 0;
      end

      union_mask = 0;
      merged = 0;
      found = 0;
      for (int k = 0; k < run.size() && found == 0; k++) begin
        biu_store s = run[k];
        int offset = int'(s.base[5:0]);
        bit good;
        for (int i = 0; i < 16; i++) begin
          if (s.strb[i]) begin
            union_mask[offset + i] = 1'b1;
            merged[8*(offset + i) +: 8] = s.byte_at(i);
          end
        end
        good = (union_mask == mask);
        for (int i = 0; i < 64 && good; i++)
          if (mask[i] && merged[8*i +: 8] != bytes[8*i +: 8])
            good = 0;
        if (good)
          found = k + 1;
      end

      if (found == 0) begin
        bit [63:0] first_mask = 0;
        for (int i = 0; i < 16; i++)
          if (run[0].strb[i])
            first_mask[int'(run[0].base[5:0]) + i] = 1'b1;
        fail($sformatf("%s: line %h mask %h and data match no run of its pending stores (oldest %s, mask %h, %0d in its run)",
                       b.describe(), {line, 6'b0}, mask, run[0].describe(), first_mask, run.size()));
        return 0;
      end

      // merge limits
      for (int k = 1; k < found; k++) begin
        if (run[k].barriers_before != run[0].barriers_before)
          fail($sformatf("%s merges %s with %s across a barrier", b.describe(), run[k].describe(), run[0].describe()));
        if (run[k].alone || run[0].alone)
          fail($sformatf("%s merges %s with %s although combining was off for it", b.describe(), run[k].describe(), run[0].describe()));
        if (device_type(run[0].attr) && run[k].device_rank - run[0].device_rank != k)
          fail($sformatf("%s merges %s with %s past a Device store of their ID to another line, which closes the entry",
                         b.describe(), run[k].describe(), run[0].describe()));
      end

      for (int k = 0; k < found; k++) begin
        b.stores.push_back(run[k]);
        void'(line_pending[line].pop_front());
      end
      b.attr = run[0].attr;
      return found;
    endfunction

    function bit match_single(biu_burst b);
      bit [37:0] line = b.addr[43:6];
      biu_store s;
      bit [3:0] offset;
      bit [2:0] size;
      bit [31:0] lanes;
      int lane_base;

      if (!line_pending.exists(line) || line_pending[line].size() == 0) begin
        fail($sformatf("%s writes line %h, which has no pending store", b.describe(), {line, 6'b0}));
        return 0;
      end
      s = line_pending[line][0];
      if (s.sid != b.id) begin
        fail($sformatf("%s: the oldest pending store of its line is %s, of another ID (ordering rule 1)", b.describe(), s.describe()));
        return 0;
      end
      if (merging_type(s.attr)) begin
        fail($sformatf("%s: single-beat burst for %s, which must go as a line", b.describe(), s.describe()));
        return 0;
      end
      if (cache_of(s.attr) != b.cache)
        fail($sformatf("%s: awcache %b does not fit %s", b.describe(), b.cache, s.describe()));
      single_form(s.strb, offset, size);
      if (b.addr != s.base + 44'(offset) || b.size != size)
        fail($sformatf("%s: expected address %h size %0d for %s", b.describe(), s.base + 44'(offset), size, s.describe()));
      lane_base = int'(s.base[4:0]);
      lanes = 32'(s.strb) << lane_base;
      if (b.strb[0] != lanes)
        fail($sformatf("%s: wstrb %h, expected %h for %s", b.describe(), b.strb[0], lanes, s.describe()));
      for (int i = 0; i < 16; i++)
        if (s.strb[i] && b.data[0][8*(lane_base + i) +: 8] != s.byte_at(i))
          fail($sformatf("%s: byte %0d is %h, expected %h for %s", b.describe(), i,
                         b.data[0][8*(lane_base + i) +: 8], s.byte_at(i), s.describe()));
      b.stores.push_back(s);
      void'(line_pending[line].pop_front());
      b.attr = s.attr;
      return 1;
    endfunction

    // AW with all its W beats, in AW order
    function void complete_burst(biu_burst b);
      b.index = burst_count++;
      bursts.push_back(b);

      if (b.len == 0) begin
        void'(match_single(b));
        b.lines = 1;
        b.partial = 1;
      end
      else begin
        b.lines = (b.len == 3) ? 2 : 1;
        b.partial = 0;
        for (int j = 0; j < b.lines; j++) begin
          bit [63:0] mask = {b.strb[2*j + 1], b.strb[2*j]};
          bit [511:0] bytes = {b.data[2*j + 1], b.data[2*j]};
          int count_before = b.stores.size();
          bit [2:0] lower_attr = b.attr;
          if (mask != '1)
            b.partial = 1;
          if (match_line(b, j, mask, bytes) == 0)
            continue;
          if (mask != '1 && b.attr == ATTR_GRE)
            gre_partial_lines++;
          if (j == 1 && count_before > 0 && b.attr != lower_attr)
            fail($sformatf("%s pairs lines of two memory types (ordering rule 5)", b.describe()));
        end
        if (b.len == 3) begin
          if (b.addr[11:6] == 6'h3F)
            fail($sformatf("%s pairs across a 4 KB boundary", b.describe()));
          if (!pair_enabled && b.valid_edge > pair_change_edge)
            fail($sformatf("%s is a pair burst while pair_en is low", b.describe()));
        end
      end

      check_order(b);

      foreach (b.stores[k]) begin
        b.stores[k].burst = b.index;
        b.stores[k].aw_edge = b.valid_edge;
      end
      for (int j = 0; j < b.lines; j++)
        line_last[b.addr[43:6] + 38'(j)] = b;
      outstanding[b.id].push_back(b);
    endfunction

    function bit retired_before(int seq, longint when);
      return seq >= 0 && stores[seq].b_edge >= 0 && stores[seq].b_edge < when;
    endfunction

    // Order on AXI, rules 1 to 4 (rule 5 is held by the matching)
    function void check_order(biu_burst b);
      longint when = b.valid_edge;

      for (int j = 0; j < b.lines; j++) begin
        bit [37:0] line = b.addr[43:6] + 38'(j);
        if (line_last.exists(line)) begin
          biu_burst older = line_last[line];
          if (older.b_edge < 0 || older.b_edge >= when)
            fail($sformatf("%s issued before the B response of %s on the same line (ordering rule 1)",
                           b.describe(), older.describe()));
        end
      end

      foreach (b.stores[k]) begin
        biu_store s = b.stores[k];
        if (s.fence > 0) begin
          if (first_open < s.fence)
            fail($sformatf("%s issued for %s while %s before its barrier has no B response (ordering rule 2)",
                           b.describe(), s.describe(), stores[first_open].describe()));
          else if (prefix_max_b[s.fence - 1] >= when)
            fail($sformatf("%s issued for %s before the last B response before its barrier, at edge %0d (ordering rule 2)",
                           b.describe(), s.describe(), prefix_max_b[s.fence - 1]));
        end
        if (strongly_ordered(s.attr)) begin
          for (int id = 0; id < 16; id++) begin
            if (id == int'(s.sid) || s.strong_before[id] < 0)
              continue;
            if (!retired_before(s.strong_before[id], when))
              fail($sformatf("%s issued for %s before the B response of %s (ordering rule 3)",
                             b.describe(), s.describe(), stores[s.strong_before[id]].describe()));
          end
        end
        if (device_type(s.attr) && s.device_before >= 0) begin
          biu_store older = stores[s.device_before];
          if (older.burst < 0 && !in_burst(b, older))
            fail($sformatf("%s issued for %s before the AW of %s (ordering rule 4)%s",
                           b.describe(), s.describe(), older.describe(),
                           (b.stores[0].seq < older.seq) ?
                             $sformatf(". It merged into the entry of store #%0d, which is older than that store", b.stores[0].seq) : ""));
        end
      end
    endfunction

    function bit in_burst(biu_burst b, biu_store s);
      foreach (b.stores[k])
        if (b.stores[k] == s)
          return 1;
      return 0;
    endfunction

    function bit b_response(longint when, bit [3:0] id, bit [1:0] resp);
      biu_burst b;
      if (outstanding[id].size() == 0) begin
        fail($sformatf("B response with ID %0d at edge %0d, which has no outstanding burst", id, when));
        return 0;
      end
      b = outstanding[id].pop_front();
      b.b_edge = when;
      b.resp = resp;
      foreach (b.stores[k]) begin
        b.stores[k].b_edge = when;
        b.stores[k].b_err = resp != 2'b00;
      end
      while (first_open < stores.size() && stores[first_open].b_edge >= 0) begin
        longint previous = (first_open == 0) ? -1 : prefix_max_b[first_open - 1];
        prefix_max_b.push_back(stores[first_open].b_edge > previous ? stores[first_open].b_edge : previous);
        first_open++;
      end
      return 1;
    endfunction

    // lsu_cpl_valid seen at this edge
    function void completion(longint when, bit err);
      biu_barrier d;
      bit expected = 0;
      longint last_b = -1;
      if (dsb_pending.size() == 0) begin
        fail($sformatf("lsu_cpl_valid at edge %0d with no pending DSB", when));
        return;
      end
      d = dsb_pending.pop_front();
      dsb_count++;
      if (first_open < d.stores_before) begin
        fail($sformatf("DSB accepted at edge %0d completed at edge %0d before %s had its B response",
                       d.accept_edge, when, stores[first_open].describe()));
        return;
      end
      if (d.stores_before > 0)
        last_b = prefix_max_b[d.stores_before - 1];
      if (last_b >= when)
        fail($sformatf("DSB accepted at edge %0d completed at edge %0d, not after the last older B response at edge %0d",
                       d.accept_edge, when, last_b));
      for (int i = d.epoch_start; i < d.stores_before; i++)
        if (stores[i].b_err || stores[i].parity_bad)
          expected = 1;
      if (err != expected)
        fail($sformatf("DSB accepted at edge %0d completed at edge %0d with lsu_cpl_err %0d, expected %0d",
                       d.accept_edge, when, err, expected));
      last_completion_latency = (last_b < 0) ? -1 : when - last_b;
    endfunction

    function int pending_stores();
      return stores.size() - first_open;
    endfunction

    // Device-GRE stores accepted but not yet seen on AW
    function int gre_waiting();
      int count = 0;
      for (int i = first_open; i < stores.size(); i++)
        if (stores[i].attr == ATTR_GRE && stores[i].burst < 0)
          count++;
      return count;
    endfunction

    function int pending_dsbs();
      return dsb_pending.size();
    endfunction

    function bit quiet();
      return pending_stores() == 0 && pending_dsbs() == 0;
    endfunction

    function bit same_burst(int first, int second);
      return stores[first].burst >= 0 && stores[first].burst == stores[second].burst;
    endfunction

    function void final_check(bit [7:0] memory[bit [43:0]]);
      int mismatches = 0;
      if (pending_stores() != 0)
        fail($sformatf("%0d stores never received a B response, oldest %s", pending_stores(), stores[first_open].describe()));
      if (pending_dsbs() != 0)
        fail($sformatf("%0d DSBs never completed", pending_dsbs()));
      foreach (image[address]) begin
        if (!memory.exists(address) || memory[address] != image[address]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("memory at %h is %s, expected %h", address,
                           memory.exists(address) ? $sformatf("%h", memory[address]) : "unwritten", image[address]));
        end
      end
      foreach (memory[address]) begin
        if (!image.exists(address)) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("memory at %h was written (%h) but no store wrote it", address, memory[address]));
        end
      end
      if (mismatches > 8)
        fail($sformatf("%0d memory bytes differ in all", mismatches));
    endfunction
  endclass

  // Register file as software sees it
  class biu_reg_model;
    int revision;
    bit [31:0] value[bit [11:0]];
    int gre_partial_counted;

    function new(int revision = REVISION_A0);
      this.revision = revision;
      reset();
    endfunction

    function void reset();
      gre_partial_counted = 0;
      value.delete();
      value[REG_CTRL] = 32'h7;
      value[REG_TIMEOUT] = 32'd64;
      value[REG_STATUS] = 0;
      value[REG_LINES] = 0;
      value[REG_PARTIAL] = 0;
      value[REG_CLOSE_TIMEOUT] = 0;
      value[REG_CLOSE_BARRIER] = 0;
      value[REG_CLOSE_CONFLICT] = 0;
      value[REG_CLOSE_DISABLE] = 0;
      value[REG_CLOSE_PRESSURE] = 0;
      value[REG_CLOSE_SINGLE] = 0;
      value[REG_EVENT_MASK] = 0;
      value[REG_EVENT_MATCH] = 0;
      value[REG_EVENT_COUNT] = 0;
    endfunction

    function bit mapped(bit [11:0] addr);
      return value.exists(addr);
    endfunction

    function bit [31:0] reset_value(bit [11:0] addr);
      case (addr)
        REG_CTRL: return 32'h7;
        REG_TIMEOUT: return 32'd64;
        default: return 0;
      endcase
    endfunction

    function bit [31:0] writable(bit [11:0] addr);
      case (addr)
        REG_CTRL: return 32'hF;
        REG_TIMEOUT: return 32'h3FF;
        REG_STATUS: return (revision == REVISION_A0) ? 32'hB : 32'hF;
        REG_EVENT_MASK, REG_EVENT_MATCH: return 32'h7F;
        default: return 0;
      endcase
    endfunction

    function bit counter(bit [11:0] addr);
      return addr >= REG_LINES && addr <= REG_CLOSE_SINGLE || addr == REG_EVENT_COUNT;
    endfunction

    function string name(bit [11:0] addr);
      case (addr)
        REG_CTRL: return "CTRL";
        REG_TIMEOUT: return "TIMEOUT";
        REG_STATUS: return "STATUS";
        REG_LINES: return "LINES";
        REG_PARTIAL: return "PARTIAL";
        REG_CLOSE_TIMEOUT: return "CLOSE_TIMEOUT";
        REG_CLOSE_BARRIER: return "CLOSE_BARRIER";
        REG_CLOSE_CONFLICT: return "CLOSE_CONFLICT";
        REG_CLOSE_DISABLE: return "CLOSE_DISABLE";
        REG_CLOSE_PRESSURE: return "CLOSE_PRESSURE";
        REG_CLOSE_SINGLE: return "CLOSE_SINGLE";
        REG_EVENT_MASK: return "EVENT_MASK";
        REG_EVENT_MATCH: return "EVENT_MATCH";
        REG_EVENT_COUNT: return "EVENT_COUNT";
        default: return $sformatf("unmapped %h", addr);
      endcase
    endfunction

    function void write(bit [11:0] addr, bit [31:0] data);
      if (!mapped(addr))
        return;
      if (addr == REG_STATUS)
        value[addr] &= ~(data & writable(addr));
      else if (counter(addr))
        value[addr] = 0;
      else
        value[addr] = data & writable(addr);
    endfunction

    function bit [31:0] read(bit [11:0] addr);
      return mapped(addr) ? value[addr] : 0;
    endfunction

    function void set(bit [11:0] addr, bit [31:0] data);
      value[addr] = data;
    endfunction

    // drained line as the counters see it
    function void count_line(bit [2:0] attr, int cause, bit partial);
      bit [6:0] fields = {partial, 3'(cause), attr};
      value[REG_LINES]++;
      if (partial)
        value[REG_PARTIAL]++;
      case (cause)
        CAUSE_TIMEOUT: value[REG_CLOSE_TIMEOUT]++;
        CAUSE_BARRIER: value[REG_CLOSE_BARRIER]++;
        CAUSE_CONFLICT: value[REG_CLOSE_CONFLICT]++;
        CAUSE_DISABLE: value[REG_CLOSE_DISABLE]++;
        CAUSE_PRESSURE: value[REG_CLOSE_PRESSURE]++;
        default: value[REG_CLOSE_SINGLE]++;
      endcase
      if ((fields & value[REG_EVENT_MASK][6:0]) == (value[REG_EVENT_MATCH][6:0] & value[REG_EVENT_MASK][6:0]))
        value[REG_EVENT_COUNT]++;
      if (attr == ATTR_GRE && partial)
        gre_partial_counted++;
      if (revision != REVISION_A0 && attr == ATTR_GRE && cause == CAUSE_TIMEOUT && partial)
        value[REG_STATUS][2] = 1'b1;
    endfunction

    // STATUS.gre_partial follows close causes that only count_line gives.
    // While partial Device-GRE lines have left, or may still leave, without
    // a cause from the case, a read decides the bit and the model takes it.
    function bit [31:0] unsure_bits(bit [11:0] addr, int gre_partial_lines, int gre_waiting);
      if (revision == REVISION_A0 || addr != REG_STATUS || value[REG_STATUS][2])
        return 0;
      return (gre_partial_lines > gre_partial_counted || gre_waiting > 0) ? 32'h4 : 0;
    endfunction

    function void take_read(bit [11:0] addr, bit [31:0] data, bit [31:0] unsure, int gre_partial_lines);
      if (unsure == 0)
        return;
      value[addr] = (value[addr] & ~unsure) | (data & unsure);
      gre_partial_counted = gre_partial_lines;
    endfunction
  endclass

endpackage
