// stpw reference model

package stpw_model_pkg;

  typedef logic [511:0] line_t;
  typedef logic [63:0] mask_t;
  typedef bit [63:0] key_t;

  localparam int WINDOWS = 128;
  localparam longint unsigned MAX_LINES = 64'd4194304;

  // Register addresses
  localparam bit [7:0] REG_DESC_BASE = 8'h80;
  localparam bit [7:0] REG_REGION_BASE = 8'h81;
  localparam bit [7:0] REG_STREAM_CTRL = 8'h82;
  localparam bit [7:0] REG_STORE_CTRL = 8'h83;
  localparam bit [7:0] REG_RSP_DROPPED = 8'h90;
  localparam bit [7:0] REG_PROTOCOL_ERR = 8'h91;
  localparam bit [7:0] REG_FAULT_COUNT = 8'h92;
  localparam bit [7:0] REG_PUT_ERR_COUNT = 8'h93;
  localparam bit [7:0] REG_STATUS = 8'h94;

  // Event counters, in register order
  localparam int COUNTERS = 4;
  localparam int COUNT_RSP_DROPPED = 0;
  localparam int COUNT_PROTOCOL_ERR = 1;
  localparam int COUNT_FAULT = 2;
  localparam int COUNT_PUT_ERR = 3;

  // Event totals of the counters when a ring frame is sent
  typedef bit [COUNTERS-1:0][63:0] marks_t;

  localparam bit [63:0] STREAM_CTRL_RESET = 64'h801;
  localparam bit [63:0] STORE_CTRL_RESET = 64'h20_0100;

  // Response kinds
  localparam int RSP_GET = 0;
  localparam int RSP_PUT = 1;
  localparam int RSP_DROP = 2;
  localparam int RSP_PROTOCOL = 3;

  typedef struct packed {
    bit valid;
    bit mode;
    bit [3:0] depth;
    bit [22:0] size;
    bit [15:0] node;
    bit [57:0] base;
  } descriptor_t;

  typedef struct packed {
    bit fault;
    bit [6:0] window;
    bit [21:0] offset;
    bit [15:0] node;
    bit [63:0] address;
  } route_t;

  typedef struct packed {
    key_t key;
    mask_t be;
    line_t data;
    longint seq;
  } store_t;

  // Mix a 64-bit value (splitmix64 finalizer)
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic key_t key_of(bit [15:0] node, bit [63:0] address);
    return {node, address[53:6]};
  endfunction

  function automatic string key_text(key_t key);
    return $sformatf("node %0d line 0x%0h", key[63:48], {key[47:0], 6'b0});
  endfunction

  // Remote contents before any put
  function automatic line_t initial_line(key_t key);
    line_t line;
    for (int i = 0; i < 8; i++)
      line[64*i +: 64] = mix64(key ^ (64'(i) << 56) ^ 64'h5354_5057_0000_0000);
    return line;
  endfunction

  function automatic line_t merge_bytes(line_t base, mask_t be, line_t data);
    line_t result = base;
    for (int i = 0; i < 64; i++)
      if (be[i]) result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  function automatic bit masked_equal(line_t a, line_t b, mask_t be);
    for (int i = 0; i < 64; i++)
      if (be[i] && a[8*i +: 8] !== b[8*i +: 8]) return 0;
    return 1;
  endfunction

  // Counter behind a register address, or -1
  function automatic int counter_of(bit [7:0] address);
    if (address >= REG_RSP_DROPPED && address <= REG_PUT_ERR_COUNT) return int'(address - REG_RSP_DROPPED);
    return -1;
  endfunction

  function automatic bit [63:0] descriptor_word(descriptor_t d);
    bit [63:0] word = '0;
    word[15:0] = d.node;
    word[38:16] = d.size;
    word[43:40] = d.depth;
    word[48] = d.mode;
    word[63] = d.valid;
    return word;
  endfunction

  function automatic longint unsigned window_lines(descriptor_t d);
    return (64'(d.size) > MAX_LINES) ? MAX_LINES : 64'(d.size);
  endfunction

  // Registers that the ring writes
  class stpw_config;
    bit [63:0] region_base;
    bit [63:0] desc_base;
    bit [63:0] stream_ctrl;
    bit [63:0] store_ctrl;
    descriptor_t desc[WINDOWS];
    bit desc_known[WINDOWS];

    function new();
      foreach (desc[w]) begin
        desc[w] = '0;
        desc_known[w] = 0;
      end
      reset();
    endfunction

    // Keep descriptor fields, which the core reset leaves in storage
    function void reset();
      region_base = '0;
      desc_base = '0;
      stream_ctrl = STREAM_CTRL_RESET;
      store_ctrl = STORE_CTRL_RESET;
      foreach (desc[w]) begin
        desc[w].valid = 0;
        desc_known[w] = 0;
      end
    endfunction

    function stpw_config copy();
      stpw_config other = new();
      other.region_base = region_base;
      other.desc_base = desc_base;
      other.stream_ctrl = stream_ctrl;
      other.store_ctrl = store_ctrl;
      other.desc = desc;
      other.desc_known = desc_known;
      return other;
    endfunction

    function void write(bit [7:0] address, bit [63:0] value);
      if (address < 8'h80) begin
        desc[address[6:0]].node = value[15:0];
        desc[address[6:0]].size = value[38:16];
        desc[address[6:0]].depth = value[43:40];
        desc[address[6:0]].mode = value[48];
        desc[address[6:0]].valid = value[63];
        desc[address[6:0]].base = desc_base[63:6];
        desc_known[address[6:0]] = 1;
      end
      else if (address == REG_DESC_BASE) desc_base = {value[63:6], 6'b0};
      else if (address == REG_REGION_BASE) region_base = {value[63:35], 35'b0};
      else if (address == REG_STREAM_CTRL) stream_ctrl = {50'b0, value[13:8], 7'b0, value[0]};
      else if (address == REG_STORE_CTRL) store_ctrl = {41'b0, value[22:0]};
    endfunction

    // Give the expected value and the bits that the bench can predict
    function bit [63:0] read(bit [7:0] address, output bit [63:0] checked);
      checked = '1;
      if (address < 8'h80) begin
        if (!desc_known[address[6:0]]) checked = 64'h8000_0000_0000_0000;
        return descriptor_word(desc[address[6:0]]);
      end
      case (address)
        REG_DESC_BASE: return desc_base;
        REG_REGION_BASE: return region_base;
        REG_STREAM_CTRL: return stream_ctrl;
        REG_STORE_CTRL: return store_ctrl;
        default: return '0;
      endcase
    endfunction

    function int timeout();
      return store_ctrl[15:0] == 0 ? 1 : int'(store_ctrl[15:0]);
    endfunction

    function int threshold();
      return int'(store_ctrl[22:16]);
    endfunction

    function route_t route(bit [63:0] host_address);
      route_t r;
      descriptor_t d;
      r.window = host_address[34:28];
      r.offset = host_address[27:6];
      d = desc[r.window];
      r.node = d.node;
      r.address = {d.base, 6'b0} + {36'b0, r.offset, 6'b0};
      r.fault = host_address[63:35] != region_base[63:35] || !d.valid || 64'(r.offset) >= window_lines(d);
      return r;
    endfunction
  endclass

  // Outstanding load
  class stpw_load;
    longint seq;
    bit [7:0] tag;
    longint accepted;
    int choices;
    bit fault[2];
    key_t key[2];
    line_t snapshot[2];
    store_t later[$];
    bit get_seen;
    bit err_seen;
  endclass

  // Per remote line
  class stpw_line;
    store_t pending[$];
    int heads[$];
    int live_gets;
    int live_puts;
    int gets;
    int puts;
    longint last_put;
    longint last_ack;
    longint last_get_response;
    stpw_load loads[$];

    function new();
      heads.push_back(0);
      last_put = -1;
      last_ack = -1;
      last_get_response = -1;
    endfunction
  endclass

  class stpw_model;
    stpw_config cfg;
    stpw_config next;
    bit write_pending;

    line_t remote[key_t];
    line_t view[key_t];
    bit poisoned[key_t];
    bit loaded[key_t];
    stpw_line lines[key_t];
    stpw_load loads[$];

    bit cmd_live[256];
    bit cmd_put[256];
    key_t cmd_key[256];
    bit draining;

    // Counters as bounds: events_low counts the events that surely happened and events_high those that may have.
    // A counter reads its events since the totals in zero_low and zero_high. A clear acts in the core somewhere
    // between the sending of its frame and the taking of the next frame, so until then an event may fall on
    // either side of it.
    longint events_low[COUNTERS];
    longint events_high[COUNTERS];
    longint zero_low[COUNTERS];
    longint zero_high[COUNTERS];
    bit clear_pending[COUNTERS];

    bit tracing;
    key_t trace_key;

    longint stores;
    longint load_count;
    longint get_count;
    longint prefetch_count;
    longint put_count;
    longint fill_count;

    function void trace(key_t key, longint cycle, string text);
      if (tracing && key == trace_key) $display("[%0d] trace %s: %s", cycle, key_text(key), text);
    endfunction

    function new();
      cfg = new();
      next = cfg.copy();
      write_pending = 0;
      draining = 0;
      foreach (cmd_live[t]) cmd_live[t] = 0;
      foreach (events_low[i]) begin
        events_low[i] = 0;
        events_high[i] = 0;
      end
      clear_counters();
    endfunction

    function void clear_counters();
      foreach (events_low[i]) begin
        zero_low[i] = events_low[i];
        zero_high[i] = events_high[i];
        clear_pending[i] = 0;
      end
    endfunction

    // Count an event that surely happened, or one that may have
    function void count(int index, bit surely, bit maybe);
      if (surely) events_low[index]++;
      if (maybe) events_high[index]++;
      if (surely && clear_pending[index]) zero_low[index]++;
    endfunction

    function marks_t counter_marks();
      marks_t marks;
      foreach (events_high[i]) marks[i] = events_high[i];
      return marks;
    endfunction

    function longint counter_low(int index);
      return events_low[index] - zero_low[index];
    endfunction

    function longint counter_high(int index);
      return events_high[index] - zero_high[index];
    endfunction

    function line_t remote_line(key_t key);
      // Test before reading, because a read of a missing key inserts it
      if (remote.exists(key)) return remote[key];
      return initial_line(key);
    endfunction

    function line_t view_line(key_t key);
      // Test before reading, because a read of a missing key inserts it
      if (view.exists(key)) return view[key];
      return initial_line(key);
    endfunction

    function stpw_line line_of(key_t key);
      if (!lines.exists(key)) lines[key] = new();
      return lines[key];
    endfunction

    function void remote_write(key_t key, mask_t be, line_t data);
      remote[key] = merge_bytes(remote_line(key), be, data);
    endfunction

    // Routes of a host address under the registers in force, and under a write not yet known to be applied
    function int routes(bit [63:0] host_address, output route_t r[2]);
      r[0] = cfg.route(host_address);
      r[1] = r[0];
      if (!write_pending) return 1;
      r[1] = next.route(host_address);
      if (r[1] == r[0]) return 1;
      return 2;
    endfunction

    // Ring frame taken: an earlier write is applied by then. Marks are the totals when the frame was sent.
    // Events seen at the ports before that have reached the counters before the core takes the frame.
    function void ring_taken(bit write, bit [7:0] address, bit [63:0] value, marks_t marks);
      int index = counter_of(address);
      if (write_pending) begin
        cfg = next.copy();
        write_pending = 0;
      end
      foreach (clear_pending[i]) clear_pending[i] = 0;
      if (write) begin
        next = cfg.copy();
        next.write(address, value);
        write_pending = 1;
      end
      // Clear a counter, whatever the data
      if (write && index >= 0) begin
        zero_low[index] = events_low[index];
        if (longint'(marks[index]) > zero_high[index]) zero_high[index] = marks[index];
        clear_pending[index] = 1;
      end
    endfunction

    // Expected register value; a counter gives its lowest value, and its highest in high
    function bit [63:0] expected_read(bit [7:0] address, output bit [63:0] checked, output bit [63:0] high);
      int index = counter_of(address);
      longint low;
      longint most;
      high = '0;
      if (index < 0) return cfg.read(address, checked);
      checked = '1;
      low = counter_low(index);
      most = counter_high(index);
      high = 64'(most[31:0]);
      return 64'(low[31:0]);
    endfunction

    // Host store taken
    function string accept_store(longint seq, longint cycle, bit [63:0] host_address, mask_t be, line_t data);
      route_t r[2];
      int n;
      key_t key;
      stpw_line line;
      store_t s;
      n = routes(host_address, r);
      if (be == 0) return "bench sent a store without byte enables";
      if (n == 2 && (r[0].fault != r[1].fault || (!r[0].fault && key_of(r[0].node, r[0].address) != key_of(r[1].node, r[1].address))))
        return $sformatf("bench sent a store to 0x%0h while a register write that changes its outcome is pending", host_address);
      stores++;
      if (r[0].fault) begin
        count(COUNT_FAULT, 1, 1);
        return "";
      end
      if (r[0].address[63:54] != 0) return "bench mapped a remote address above bit 53";
      key = key_of(r[0].node, r[0].address);
      s.key = key;
      s.be = be;
      s.data = data;
      s.seq = seq;
      view[key] = merge_bytes(view_line(key), be, data);
      line = line_of(key);
      line.pending.push_back(s);
      foreach (line.loads[i]) line.loads[i].later.push_back(s);
      trace(key, cycle, $sformatf("store %0d be 0x%016h, %0d waiting", seq, be, line.pending.size() - line.heads[0]));
      return "";
    endfunction

    // Host load taken
    function stpw_load accept_load(longint seq, longint cycle, bit [63:0] host_address, bit [7:0] tag);
      route_t r[2];
      stpw_load load = new();
      bit any_fault;
      bit all_fault;
      load.seq = seq;
      load.tag = tag;
      load.accepted = cycle;
      load.choices = routes(host_address, r);
      any_fault = 0;
      all_fault = 1;
      for (int c = 0; c < load.choices; c++) begin
        load.fault[c] = r[c].fault;
        any_fault |= r[c].fault;
        all_fault &= r[c].fault;
        if (!r[c].fault) begin
          stpw_line line;
          load.key[c] = key_of(r[c].node, r[c].address);
          load.snapshot[c] = view_line(load.key[c]);
          loaded[load.key[c]] = 1;
          line = line_of(load.key[c]);
          line.loads.push_back(load);
          if (line.live_gets > 0) load.get_seen = 1;
          trace(load.key[c], cycle, $sformatf("load %0d tag 0x%02h", seq, tag));
        end
      end
      count(COUNT_FAULT, all_fault, any_fault);
      loads.push_back(load);
      load_count++;
      return load;
    endfunction

    // Judge one completion against one load; empty when it fits
    function string judge(stpw_load load, bit [1:0] status, line_t data);
      string why = "";
      for (int c = 0; c < load.choices; c++) begin
        if (load.fault[c]) begin
          if (status == 1 && data == '0) return "";
          why = {why, $sformatf(" [expected status 1 with zero data for a window fault, saw status %0d]", status)};
          continue;
        end
        if (status == 2) begin
          if (load.err_seen && data == '0) return "";
          why = {why, load.err_seen ? " [status 2 with nonzero data]" :
                 $sformatf(" [status 2 but no get for %s was answered with err]", key_text(load.key[c]))};
          continue;
        end
        if (status != 0) begin
          why = {why, $sformatf(" [status %0d for %s, which does not fault]", status, key_text(load.key[c]))};
          continue;
        end
        if (poisoned.exists(load.key[c])) return "";
        begin
          int bad = -1;
          for (int b = 0; b < 64 && bad < 0; b++) begin
            bit ok = data[8*b +: 8] === load.snapshot[c][8*b +: 8];
            if (!ok && load.get_seen)
              foreach (load.later[i])
                if (load.later[i].key == load.key[c] && load.later[i].be[b] && load.later[i].data[8*b +: 8] === data[8*b +: 8]) ok = 1;
            if (!ok) bad = b;
          end
          if (bad < 0) return "";
          begin
            line_t expected = load.snapshot[c];
            bit [7:0] seen_byte = data[8*bad +: 8];
            bit [7:0] expected_byte = expected[8*bad +: 8];
            why = {why, $sformatf(" [%s byte %0d is 0x%02h, expected 0x%02h%s; %0d later stores]", key_text(load.key[c]), bad,
                   seen_byte, expected_byte, load.get_seen ? " or a later store's byte" : "", load.later.size())};
          end
        end
      end
      return why;
    endfunction

    function void forget_load(stpw_load load);
      for (int c = 0; c < load.choices; c++)
        if (!load.fault[c] && lines.exists(load.key[c])) begin
          stpw_line line = lines[load.key[c]];
          foreach (line.loads[i])
            if (line.loads[i] == load) begin
              line.loads.delete(i);
              break;
            end
        end
    endfunction

    // Completion taken; gives the matched load's sequence number, or -1 with the reason
    function longint complete(bit [7:0] tag, bit [1:0] status, line_t data, output string why);
      int first = -1;
      string first_why = "";
      foreach (loads[i]) begin
        if (loads[i].tag != tag) continue;
        begin
          string reason = judge(loads[i], status, data);
          if (reason == "") begin
            longint seq = loads[i].seq;
            forget_load(loads[i]);
            loads.delete(i);
            why = "";
            return seq;
          end
          if (first < 0) begin
            first = i;
            first_why = reason;
          end
        end
      end
      if (first < 0) why = $sformatf("completion with tag 0x%02h matches no outstanding load", tag);
      else why = $sformatf("completion with tag 0x%02h status %0d does not fit load %0d taken at cycle %0d:%s",
                           tag, status, loads[first].seq, loads[first].accepted, first_why);
      return -1;
    endfunction

    // Legal descriptor for a get, searched in the registers in force and in a pending write
    function bit get_allowed(bit [15:0] node, bit [63:0] address, key_t key, output string why);
      stpw_config choices[2];
      int count = write_pending ? 2 : 1;
      choices[0] = cfg;
      choices[1] = next;
      why = $sformatf("get for %s lies in no valid window of that node", key_text(key));
      for (int c = 0; c < count; c++)
        for (int w = 0; w < WINDOWS; w++) begin
          descriptor_t d = choices[c].desc[w];
          bit [63:0] base = {d.base, 6'b0};
          longint unsigned depth;
          if (!d.valid || d.node != node) continue;
          if (address < base || address - base >= window_lines(d) * 64) continue;
          depth = choices[c].stream_ctrl[0] ? 64'(d.depth) : 0;
          for (longint unsigned j = 0; j <= depth; j++) begin
            if ((address - base) / 64 < j) break;
            if (loaded.exists(key - key_t'(j))) return 1;
          end
          why = $sformatf("get for %s in window %0d has no load within the prefetch depth %0d before it", key_text(key), w, depth);
        end
      return 0;
    endfunction

    // Put matching: the put must be the overlay of the next stores of its line, in store order
    function string match_put(stpw_line line, key_t key, mask_t be, line_t data);
      int found[$];
      foreach (line.heads[h]) begin
        mask_t union_be = '0;
        line_t overlay = '0;
        for (int k = line.heads[h]; k < line.pending.size(); k++) begin
          overlay = merge_bytes(overlay, line.pending[k].be, line.pending[k].data);
          union_be |= line.pending[k].be;
          if (union_be == be && masked_equal(overlay, data, be)) begin
            bit seen = 0;
            foreach (found[f]) if (found[f] == k + 1) seen = 1;
            if (!seen) found.push_back(k + 1);
          end
        end
      end
      if (found.size() == 0) begin
        mask_t union_be = '0;
        line_t overlay = '0;
        for (int k = line.heads[0]; k < line.pending.size(); k++) begin
          overlay = merge_bytes(overlay, line.pending[k].be, line.pending[k].data);
          union_be |= line.pending[k].be;
        end
        if (line.pending.size() == line.heads[0]) return $sformatf("put for %s carries no store that is waiting for a put", key_text(key));
        if ((be & ~union_be) != 0) return $sformatf("put for %s enables bytes 0x%016h that no waiting store wrote (stores wrote 0x%016h)", key_text(key), be & ~union_be, union_be);
        for (int b = 0; b < 64; b++)
          if (be[b] && overlay[8*b +: 8] !== data[8*b +: 8])
            return $sformatf("put for %s byte %0d is 0x%02h, latest store wrote 0x%02h", key_text(key), b, data[8*b +: 8], overlay[8*b +: 8]);
        return $sformatf("put for %s enables 0x%016h, which is not the bytes of a run of its waiting stores (0x%016h)", key_text(key), be, union_be);
      end
      begin
        int low = found[0];
        foreach (found[f]) if (found[f] < low) low = found[f];
        for (int k = 0; k < low; k++) void'(line.pending.pop_front());
        line.heads.delete();
        foreach (found[f]) line.heads.push_back(found[f] - low);
      end
      return "";
    endfunction

    // Network command taken
    function string command(longint cycle, bit put, bit [15:0] node, bit [63:0] address, mask_t be, line_t data, bit [7:0] tag);
      key_t key;
      stpw_line line;
      string why;
      if (address[5:0] != 0) return $sformatf("command address 0x%0h is not line aligned", address);
      if (address[63:54] != 0) return $sformatf("command address 0x%0h lies above every mapped window", address);
      key = key_of(node, address);
      if (cmd_live[tag]) return $sformatf("command tag 0x%02h is reused while its earlier command is unanswered", tag);
      line = line_of(key);
      trace(key, cycle, $sformatf("%s tag 0x%02h be 0x%016h", put ? "put" : "get", tag, be));
      if (put) begin
        if (tag[7:6] != 2'b10) return $sformatf("put tag 0x%02h is not of the form 10eeeeee", tag);
        if (be == 0) return $sformatf("put for %s enables no byte", key_text(key));
        if (line.live_puts > 0) return $sformatf("second put for %s while one is outstanding", key_text(key));
        why = match_put(line, key, be, data);
        if (why != "") return why;
        line.live_puts++;
        line.puts++;
        line.last_put = cycle;
        put_count++;
      end
      else begin
        if (tag[7:5] != 3'b000) return $sformatf("get tag 0x%02h is not of the form 000ggggg", tag);
        if (be != '1) return $sformatf("get for %s has byte enables 0x%016h", key_text(key), be);
        if (line.live_gets > 0) return $sformatf("second get for %s while one is live", key_text(key));
        if (!get_allowed(node, address, key, why)) return why;
        if (!loaded.exists(key)) prefetch_count++;
        line.live_gets++;
        line.gets++;
        get_count++;
        foreach (line.loads[i]) line.loads[i].get_seen = 1;
      end
      cmd_live[tag] = 1;
      cmd_put[tag] = put;
      cmd_key[tag] = key;
      return "";
    endfunction

    // Network response taken; gives its kind
    function int response(longint cycle, bit [7:0] tag, bit err);
      stpw_line line;
      if (draining) begin
        count(COUNT_RSP_DROPPED, 1, 1);
        return RSP_DROP;
      end
      if (!cmd_live[tag]) begin
        if (tag[7:6] == 2'b10) begin
          count(COUNT_PROTOCOL_ERR, 1, 1);
          return RSP_PROTOCOL;
        end
        count(COUNT_RSP_DROPPED, 1, 1);
        return RSP_DROP;
      end
      cmd_live[tag] = 0;
      line = line_of(cmd_key[tag]);
      trace(cmd_key[tag], cycle, $sformatf("response tag 0x%02h err %0d", tag, err));
      if (cmd_put[tag]) begin
        line.live_puts--;
        line.last_ack = cycle;
        if (err) begin
          count(COUNT_PUT_ERR, 1, 1);
          poisoned[cmd_key[tag]] = 1;
        end
        return RSP_PUT;
      end
      line.live_gets--;
      line.last_get_response = cycle;
      if (err) foreach (line.loads[i]) line.loads[i].err_seen = 1;
      else fill_count++;
      return RSP_GET;
    endfunction

    // Core reset acted: the network has applied every put it took
    function void core_reset();
      loads.delete();
      foreach (lines[key]) begin
        lines[key].pending.delete();
        lines[key].heads.delete();
        lines[key].heads.push_back(0);
        lines[key].live_gets = 0;
        lines[key].live_puts = 0;
        lines[key].loads.delete();
      end
      foreach (cmd_live[t]) cmd_live[t] = 0;
      loaded.delete();
      cfg.reset();
      next = cfg.copy();
      write_pending = 0;
      view = remote;
      clear_counters();
      draining = 1;
    endfunction

    function int outstanding_loads();
      return loads.size();
    endfunction

    function int outstanding_commands();
      int count = 0;
      foreach (cmd_live[t]) count += cmd_live[t];
      return count;
    endfunction

    function int waiting_stores();
      int count = 0;
      foreach (lines[key]) count += lines[key].pending.size() - lines[key].heads[0];
      return count;
    endfunction

    // True when every store is covered by a put, seen from one possible history
    function bit stores_done();
      foreach (lines[key]) begin
        bit done = 0;
        foreach (lines[key].heads[h]) if (lines[key].heads[h] == lines[key].pending.size()) done = 1;
        if (!done) return 0;
      end
      return 1;
    endfunction

    function int gets_of(key_t key);
      if (lines.exists(key)) return lines[key].gets;
      return 0;
    endfunction

    function int puts_of(key_t key);
      if (lines.exists(key)) return lines[key].puts;
      return 0;
    endfunction

    // Final comparison of the remote memory with the host's view
    function int compare_memory(output string first);
      int bad = 0;
      first = "";
      foreach (view[key]) begin
        line_t seen = remote_line(key);
        if (poisoned.exists(key)) continue;
        if (seen !== view[key]) begin
          if (bad == 0) begin
            line_t wrote = view[key];
            for (int b = 0; b < 64; b++) begin
              bit [7:0] seen_byte = seen[8*b +: 8];
              bit [7:0] wrote_byte = wrote[8*b +: 8];
              if (seen_byte !== wrote_byte) begin
                first = $sformatf("%s byte %0d is 0x%02h at the remote, the host wrote 0x%02h", key_text(key), b, seen_byte, wrote_byte);
                break;
              end
            end
          end
          bad++;
        end
      end
      return bad;
    endfunction
  endclass

endpackage
