diff --git a/model/stpw_model.sv b/model/stpw_model.sv
index 341f2bb..2378d9d 100644
--- a/model/stpw_model.sv
+++ b/model/stpw_model.sv
@@ -20,6 +20,16 @@ package stpw_model_pkg;
   localparam bit [7:0] REG_PUT_ERR_COUNT = 8'h93;
   localparam bit [7:0] REG_STATUS = 8'h94;
 
+  // Event counters, in register order
+  localparam int COUNTERS = 4;
+  localparam int COUNT_RSP_DROPPED = 0;
+  localparam int COUNT_PROTOCOL_ERR = 1;
+  localparam int COUNT_FAULT = 2;
+  localparam int COUNT_PUT_ERR = 3;
+
+  // Event totals of the counters when a ring frame is sent
+  typedef bit [COUNTERS-1:0][63:0] marks_t;
+
   localparam bit [63:0] STREAM_CTRL_RESET = 64'h801;
   localparam bit [63:0] STORE_CTRL_RESET = 64'h20_0100;
 
@@ -91,6 +101,12 @@ package stpw_model_pkg;
     return 1;
   endfunction
 
+  // Counter behind a register address, or -1
+  function automatic int counter_of(bit [7:0] address);
+    if (address >= REG_RSP_DROPPED && address <= REG_PUT_ERR_COUNT) return int'(address - REG_RSP_DROPPED);
+    return -1;
+  endfunction
+
   function automatic bit [63:0] descriptor_word(descriptor_t d);
     bit [63:0] word = '0;
     word[15:0] = d.node;
@@ -248,11 +264,15 @@ package stpw_model_pkg;
     key_t cmd_key[256];
     bit draining;
 
-    longint fault_low;
-    longint fault_high;
-    longint rsp_dropped;
-    longint protocol_err;
-    longint put_err;
+    // Counters as bounds: events_low counts the events that surely happened and events_high those that may have.
+    // A counter reads its events since the totals in zero_low and zero_high. A clear acts in the core somewhere
+    // between the sending of its frame and the taking of the next frame, so until then an event may fall on
+    // either side of it.
+    longint events_low[COUNTERS];
+    longint events_high[COUNTERS];
+    longint zero_low[COUNTERS];
+    longint zero_high[COUNTERS];
+    bit clear_pending[COUNTERS];
 
     bit tracing;
     key_t trace_key;
@@ -274,15 +294,40 @@ package stpw_model_pkg;
       write_pending = 0;
       draining = 0;
       foreach (cmd_live[t]) cmd_live[t] = 0;
+      foreach (events_low[i]) begin
+        events_low[i] = 0;
+        events_high[i] = 0;
+      end
       clear_counters();
     endfunction
 
     function void clear_counters();
-      fault_low = 0;
-      fault_high = 0;
-      rsp_dropped = 0;
-      protocol_err = 0;
-      put_err = 0;
+      foreach (events_low[i]) begin
+        zero_low[i] = events_low[i];
+        zero_high[i] = events_high[i];
+        clear_pending[i] = 0;
+      end
+    endfunction
+
+    // Count an event that surely happened, or one that may have
+    function void count(int index, bit surely, bit maybe);
+      if (surely) events_low[index]++;
+      if (maybe) events_high[index]++;
+      if (surely && clear_pending[index]) zero_low[index]++;
+    endfunction
+
+    function marks_t counter_marks();
+      marks_t marks;
+      foreach (events_high[i]) marks[i] = events_high[i];
+      return marks;
+    endfunction
+
+    function longint counter_low(int index);
+      return events_low[index] - zero_low[index];
+    endfunction
+
+    function longint counter_high(int index);
+      return events_high[index] - zero_high[index];
     endfunction
 
     function line_t remote_line(key_t key);
@@ -316,36 +361,40 @@ package stpw_model_pkg;
       return 2;
     endfunction
 
-    // Ring frame taken: an earlier write is applied by then
-    function void ring_taken(bit write, bit [7:0] address, bit [63:0] value);
+    // Ring frame taken: an earlier write is applied by then. Marks are the totals when the frame was sent.
+    // Events seen at the ports before that have reached the counters before the core takes the frame.
+    function void ring_taken(bit write, bit [7:0] address, bit [63:0] value, marks_t marks);
+      int index = counter_of(address);
       if (write_pending) begin
         cfg = next.copy();
         write_pending = 0;
       end
+      foreach (clear_pending[i]) clear_pending[i] = 0;
       if (write) begin
         next = cfg.copy();
         next.write(address, value);
         write_pending = 1;
       end
+      // Clear a counter, whatever the data
+      if (write && index >= 0) begin
+        zero_low[index] = events_low[index];
+        if (longint'(marks[index]) > zero_high[index]) zero_high[index] = marks[index];
+        clear_pending[index] = 1;
+      end
     endfunction
 
+    // Expected register value; a counter gives its lowest value, and its highest in high
     function bit [63:0] expected_read(bit [7:0] address, output bit [63:0] checked, output bit [63:0] high);
-      bit [63:0] value;
+      int index = counter_of(address);
+      longint low;
+      longint most;
       high = '0;
-      case (address)
-        REG_RSP_DROPPED: begin checked = '1; return 64'(rsp_dropped[31:0]); end
-        REG_PROTOCOL_ERR: begin checked = '1; return 64'(protocol_err[31:0]); end
-        REG_PUT_ERR_COUNT: begin checked = '1; return 64'(put_err[31:0]); end
-        REG_FAULT_COUNT: begin
-          checked = '1;
-          high = 64'(fault_high[31:0]);
-          return 64'(fault_low[31:0]);
-        end
-        default: begin
-          value = cfg.read(address, checked);
-          return value;
-        end
-      endcase
+      if (index < 0) return cfg.read(address, checked);
+      checked = '1;
+      low = counter_low(index);
+      most = counter_high(index);
+      high = 64'(most[31:0]);
+      return 64'(low[31:0]);
     endfunction
 
     // Host store taken
@@ -361,8 +410,7 @@ package stpw_model_pkg;
         return $sformatf("bench sent a store to 0x%0h while a register write that changes its outcome is pending", host_address);
       stores++;
       if (r[0].fault) begin
-        fault_low++;
-        fault_high++;
+        count(COUNT_FAULT, 1, 1);
         return "";
       end
       if (r[0].address[63:54] != 0) return "bench mapped a remote address above bit 53";
@@ -406,8 +454,7 @@ package stpw_model_pkg;
           trace(load.key[c], cycle, $sformatf("load %0d tag 0x%02h", seq, tag));
         end
       end
-      if (all_fault) fault_low++;
-      if (any_fault) fault_high++;
+      count(COUNT_FAULT, all_fault, any_fault);
       loads.push_back(load);
       load_count++;
       return load;
@@ -601,15 +648,15 @@ package stpw_model_pkg;
     function int response(longint cycle, bit [7:0] tag, bit err);
       stpw_line line;
       if (draining) begin
-        rsp_dropped++;
+        count(COUNT_RSP_DROPPED, 1, 1);
         return RSP_DROP;
       end
       if (!cmd_live[tag]) begin
         if (tag[7:6] == 2'b10) begin
-          protocol_err++;
+          count(COUNT_PROTOCOL_ERR, 1, 1);
           return RSP_PROTOCOL;
         end
-        rsp_dropped++;
+        count(COUNT_RSP_DROPPED, 1, 1);
         return RSP_DROP;
       end
       cmd_live[tag] = 0;
@@ -619,7 +666,7 @@ package stpw_model_pkg;
         line.live_puts--;
         line.last_ack = cycle;
         if (err) begin
-          put_err++;
+          count(COUNT_PUT_ERR, 1, 1);
           poisoned[cmd_key[tag]] = 1;
         end
         return RSP_PUT;
diff --git a/tb/stpw_tb.sv b/tb/stpw_tb.sv
index dbafd6a..1c33713 100644
--- a/tb/stpw_tb.sv
+++ b/tb/stpw_tb.sv
@@ -468,6 +468,7 @@ module stpw_tb;
   bit ring_done[int];
   bit ring_taken[int];
   bit [63:0] ring_value[int];
+  marks_t ring_marks[int];
   int ring_collect_id = 0;
   int ring_collect_count = 0;
   bit ring_collect_reset = 0;
@@ -477,9 +478,18 @@ module stpw_tb;
   bit ring_trace = 0;
   int ring_reset_edges = 0;
 
+  // Core cycle of the ring edge at which the station took each frame's last word
+  longint ring_last_word[int];
+  realtime core_edge_at = 0;
+
+  // Cycles at which responses were taken, while logging
+  bit logging_responses = 0;
+  longint response_log[$];
+
   function automatic int ring_push(bit [15:0] words[6], int count = 6);
     ring_word_t w;
     ring_next_id++;
+    ring_marks[ring_next_id] = model.counter_marks();
     for (int p = 0; p < count; p++) begin
       w.frame = p == 0;
       w.data = words[p];
@@ -514,7 +524,7 @@ module stpw_tb;
       for (int p = 1; p < 5; p++)
         if ((write || !taken) && ring_back[p] != ring_sent[p]) fail($sformatf("ring frame word %0d changed although the frame is a write or was not taken", p));
       if (taken && !write) value = {ring_back[4], ring_back[3], ring_back[2], ring_back[1]};
-      if (taken) model.ring_taken(write, ring_sent[0][7:0], {ring_sent[4], ring_sent[3], ring_sent[2], ring_sent[1]});
+      if (taken) model.ring_taken(write, ring_sent[0][7:0], {ring_sent[4], ring_sent[3], ring_sent[2], ring_sent[1]}, ring_marks[ring_collect_id]);
       else ring_not_taken++;
     end
     else
@@ -527,6 +537,7 @@ module stpw_tb;
     ring_taken[ring_collect_id] = taken;
     ring_value[ring_collect_id] = value;
     ring_done[ring_collect_id] = 1;
+    ring_marks.delete(ring_collect_id);
     ring_collect_id = 0;
     ring_collect_count = 0;
   endfunction
@@ -562,6 +573,7 @@ module stpw_tb;
       bit req_fire;
       string why;
       cycle++;
+      core_edge_at = $realtime;
 
       if (!core_rst_n) edges_in_reset++;
       else edges_in_reset = 0;
@@ -672,6 +684,7 @@ module stpw_tb;
         end
 
         last_response_at = cycle;
+        if (logging_responses) response_log.push_back(cycle);
         if (release_tag == int'(net_rsp_tag)) begin
           cmd_ready_low = 0;
           released_at = cycle;
@@ -747,6 +760,10 @@ module stpw_tb;
       ring_word_t word;
       ring_cycle++;
 
+      // A core edge at this instant that has not run yet still samples the ring side's old state
+      if (ring_history_valid[0] && ring_history[0].id != 0 && ring_history[0].position == 5)
+        ring_last_word[ring_history[0].id] = cycle + longint'($realtime - core_edge_at > period_ns - 0.0005);
+
       // Compare the word leaving with the word that entered one cycle before it
       twin = ring_history[1];
       // Judge the ring words once the power-up ring reset has acted
@@ -838,15 +855,20 @@ module stpw_tb;
     // Read a register and compare it with the model; a counter may move while the read crosses
     task ring_check(bit [7:0] address);
       bit [63:0] value;
+      ring_check_value(address, value);
+    endtask
+
+    task ring_check_value(bit [7:0] address, output bit [63:0] value);
       bit [63:0] expected;
       bit [63:0] latest;
       bit [63:0] checked;
       bit [63:0] high;
-      bit counter = address >= REG_RSP_DROPPED && address <= REG_PUT_ERR_COUNT;
+      bit [63:0] latest_high;
+      bit counter = counter_of(address) >= 0;
       expected = model.expected_read(address, checked, high);
       ring_read(address, value);
-      latest = model.expected_read(address, checked, high);
-      if (address != REG_FAULT_COUNT) high = latest;
+      latest = model.expected_read(address, checked, latest_high);
+      if (address != REG_FAULT_COUNT) high = latest_high;
       if (counter) begin
         if (value[31:0] < expected[31:0] || value[31:0] > high[31:0] || value[63:32] != 0)
           fail($sformatf("register 0x%02h reads %0d, expected %0d to %0d", address, value, expected, high));
@@ -2729,6 +2751,390 @@ module stpw_tb;
         foreach (lags[trial]) stray_responses($sformatf("stray answers %0d", trial), trial, lags[trial], trial < 2);
       end
     endtask
+
+    // Counter clears (release 1.1)
+    string counter_names[COUNTERS] = '{"RSP_DROPPED", "PROTOCOL_ERR", "FAULT_COUNT", "PUT_ERR_COUNT"};
+    longint counts[COUNTERS];
+    longint error_put_line = 32'h6000;
+    key_t error_put_key;
+    longint fault_seq = -1;
+    longint kept_from[COUNTERS];
+
+    function bit [7:0] counter_address(int index);
+      return REG_RSP_DROPPED + 8'(index);
+    endfunction
+
+    // A tag of no live command: a put tag is a protocol error, any other is dropped
+    function bit [7:0] stray_tag(bit put);
+      bit [7:0] tag;
+      for (int i = 0; i < 256; i++) begin
+        tag = put ? {2'b10, 6'(random_below(64))} : 8'(random_below(256));
+        if (tag[7:6] == 2'b10 && !put) continue;
+        if (!model.cmd_live[tag]) break;
+      end
+      return tag;
+    endfunction
+
+    function void stray_answer(bit [7:0] tag, longint due);
+      bogus_response(tag, random_below(2));
+      responses[responses.size() - 1].due = due;
+    endfunction
+
+    // Hold a put whose answer will carry net_rsp_err
+    task prepare_event(int index);
+      if (index != COUNT_PUT_ERR) return;
+      error_put_line++;
+      error_put_key = line_key(0, error_put_line);
+      hold_put[error_put_key] = 1;
+      put_err_percent = 100;
+      void'(store(0, error_put_line, random_be()));
+      wait_puts(error_put_key, 1);
+      put_err_percent = 0;
+    endtask
+
+    // One event of a counter, taken at the ports at core cycle at
+    function void schedule_event(int index, longint at);
+      case (index)
+        COUNT_RSP_DROPPED: stray_answer(stray_tag(0), at);
+        COUNT_PROTOCOL_ERR: stray_answer(stray_tag(1), at);
+        COUNT_FAULT: fault_seq = load(12, random_below(64), at);
+        default: release_held(error_put_key, 1, at);
+      endcase
+    endfunction
+
+    function longint event_cycle(int index);
+      if (index != COUNT_FAULT) return last_response_at;
+      if (!accepted_at.exists(fault_seq)) return -1;
+      return accepted_at[fault_seq];
+    endfunction
+
+    task raise_counter(int index, int count);
+      for (int i = 0; i < count; i++) begin
+        prepare_event(index);
+        schedule_event(index, cycle + 2 + 3 * i);
+      end
+      wait_drained($sformatf("%s events", counter_names[index]));
+      counts[index] += count;
+    endtask
+
+    task raise_counters(int count);
+      for (int c = 0; c < COUNTERS; c++) raise_counter(c, count + c);
+    endtask
+
+    // Read a counter and compare it with the model and with the count of the case
+    task expect_counter(int index);
+      bit [63:0] value;
+      ring_check_value(counter_address(index), value);
+      if (value != 64'(counts[index])) fail($sformatf("%s reads %0d, expected %0d", counter_names[index], value, counts[index]));
+    endtask
+
+    task expect_counters();
+      for (int c = 0; c < COUNTERS; c++) expect_counter(c);
+    endtask
+
+    task clear_counter(int index, bit [63:0] data);
+      ring_write(counter_address(index), data);
+      counts[index] = 0;
+    endtask
+
+    // Send a frame at a ring edge, quiet ring assumed; gives the core cycle at which its last word is due
+    task send_aligned(bit write, bit [7:0] address, bit [63:0] value, output int id, output longint last_word);
+      bit [15:0] words[6];
+      @(posedge ring_clk);
+      #0.5;
+      // The next ring edge puts out the first word, and the station takes the last one six edges after that
+      last_word = cycle + longint'($floor(($realtime + 27.5 - core_edge_at) / period_ns));
+      ring_frame_words(write, 6'd1, address, value, 0, words);
+      id = ring_push(words);
+    endtask
+
+    // One trial of the sweep: a read or a clear of a counter with one event of that counter near the cycle
+    // at which the core takes the frame. Gives the event's cycle less that of the frame's last word, and
+    // whether the read shows the event or the event survives the clear.
+    task sweep_trial(int index, bit clear, int target, output longint offset, output bit counted);
+      bit [7:0] address = counter_address(index);
+      bit [63:0] value;
+      bit [63:0] low;
+      bit [63:0] high;
+      bit [63:0] checked;
+      longint last_word;
+      int id;
+      if (clear && counts[index] == 0) raise_counter(index, 1);
+      prepare_event(index);
+      // The model cannot tell on which side of an earlier clear its event fell, the case can
+      low = model.expected_read(address, checked, high);
+      if (64'(counts[index]) < low || 64'(counts[index]) > high)
+        fail($sformatf("%s: the model gives %0d to %0d before the trial, the case %0d", counter_names[index], low, high, counts[index]));
+      send_aligned(clear, address, clear ? random64() : '0, id, last_word);
+      schedule_event(index, last_word + target);
+      ring_wait(id);
+      if (ring_taken[id] != clear) fail($sformatf("%s frame of write %0d came back with taken flag %0d", counter_names[index], clear, ring_taken[id]));
+      wait_drained("sweep event");
+      offset = event_cycle(index) - ring_last_word[id];
+      if (clear) begin
+        ring_check_value(address, value);
+        counted = value == 1;
+        if (value > 1) fail($sformatf("%s reads %0d after a clear with one event near it", counter_names[index], value));
+        counts[index] = value;
+      end
+      else begin
+        // The answer is the value when the core took the first frame, with or without the event
+        ring_read(address, value);
+        counted = value == 64'(counts[index] + 1);
+        if (value != 64'(counts[index]) && !counted) fail($sformatf("%s reads %0d, expected %0d or %0d", counter_names[index], value, counts[index], counts[index] + 1));
+        counts[index]++;
+        expect_counter(index);
+      end
+    endtask
+
+    // Sweep the event over the take, since the bench does not look inside the block. A read taken in a cycle
+    // shows the events before it, and a clear taken in that cycle keeps the events after it, so exactly one
+    // offset lies in neither.
+    task sweep_counter(int index, int first, int last);
+      bit read_counted[longint];
+      bit clear_kept[longint];
+      longint offset;
+      bit counted;
+      longint read_last = -1000;
+      longint kept_first = 1000;
+      for (int target = first; target <= last; target++) begin
+        sweep_trial(index, 0, target, offset, counted);
+        if (read_counted.exists(offset) && read_counted[offset] != counted) fail($sformatf("%s: reads disagree at offset %0d", counter_names[index], offset));
+        read_counted[offset] = counted;
+        sweep_trial(index, 1, target, offset, counted);
+        if (clear_kept.exists(offset) && clear_kept[offset] != counted) fail($sformatf("%s: clears disagree at offset %0d", counter_names[index], offset));
+        clear_kept[offset] = counted;
+      end
+      foreach (read_counted[o]) if (read_counted[o] && o > read_last) read_last = o;
+      foreach (clear_kept[o]) if (clear_kept[o] && o < kept_first) kept_first = o;
+      begin
+        string text = "";
+        foreach (read_counted[o]) text = {text, $sformatf(" %0d:%0d", o, read_counted[o])};
+        text = {text, " /"};
+        foreach (clear_kept[o]) text = {text, $sformatf(" %0d:%0d", o, clear_kept[o])};
+        note($sformatf("%s sweep, offset:counted for reads and clears:%s", counter_names[index], text));
+      end
+      foreach (read_counted[o]) if (!read_counted[o] && o < read_last) fail($sformatf("%s: a read misses the event at offset %0d but shows it at %0d", counter_names[index], o, read_last));
+      foreach (clear_kept[o]) if (!clear_kept[o] && o > kept_first) fail($sformatf("%s: a clear drops the event at offset %0d but keeps it at %0d", counter_names[index], o, kept_first));
+      if (read_last < -999 || !read_counted.exists(read_last + 1) || kept_first > 999 || !clear_kept.exists(kept_first - 1))
+        fail($sformatf("%s: the sweep from %0d to %0d does not bracket the take", counter_names[index], first, last));
+      else if (kept_first != read_last + 2)
+        fail($sformatf("%s: reads show events up to offset %0d, so a clear must keep those from %0d, but it keeps those from %0d",
+                       counter_names[index], read_last, read_last + 2, kept_first));
+      kept_from[index] = read_last + 2;
+    endtask
+
+    // Core reset released just before the station samples the first word of a frame. The station takes the
+    // last word once its copy of the reset has settled, early enough for the core to take the frame inside
+    // the 32-cycle tag sweep.
+    task reset_into_frame(bit write, bit [7:0] address, bit [63:0] value, output int id);
+      bit [15:0] words[6];
+      string kind = "read";
+      if (write) kind = "write";
+      @(posedge core_clk);
+      #(period_ns - 0.2) core_rst_n = 0;
+      note($sformatf("core reset asserted, to be released just before a %s of 0x%02h", kind, address));
+      wait_cycles(20);
+      @(posedge ring_clk);
+      #0.5;
+      ring_frame_words(write, 6'd1, address, value, 0, words);
+      id = ring_push(words);
+      // The next edge puts out the first word, and the station samples it at the edge after
+      @(posedge ring_clk);
+      #(4.0 - 0.6) core_rst_n = 1;
+      release_cycle = cycle + 1;
+      first_ready_cycle = -1;
+      first_taken_seq = -1;
+    endtask
+
+    // Events taken at the given cycles that a clear keeps, by the sweep's offset from its frame's last word
+    function longint kept_events(int index, longint cycles[$], int id);
+      longint kept = 0;
+      foreach (cycles[i]) if (cycles[i] - ring_last_word[id] >= kept_from[index]) kept++;
+      return kept;
+    endfunction
+
+    task test_counter_clear();
+      bit [15:0] words[6];
+      bit [63:0] status;
+      bit [63:0] value;
+      int id;
+      int first;
+      longint last_word;
+      longint status_lead;
+      longint cycles[$];
+      longint seqs[$];
+
+      while (model.draining) @(posedge core_clk);
+      foreach (counts[c]) counts[c] = model.counter_low(c);
+      set_store_ctrl(4, 32);
+
+      note("event in the cycle of the clear, swept over the take");
+      sweep_counter(COUNT_RSP_DROPPED, 0, 5);
+      sweep_counter(COUNT_PROTOCOL_ERR, 0, 5);
+      sweep_counter(COUNT_FAULT, -2, 3);
+      sweep_counter(COUNT_PUT_ERR, 0, 5);
+
+      note("each counter cleared alone, the written data ignored and the others kept");
+      raise_counters(2);
+      expect_counters();
+      for (int c = 0; c < COUNTERS; c++) begin
+        bit [63:0] data[COUNTERS] = '{'1, '0, random64(), 64'hFFFF_FFFF_0000_0000};
+        clear_counter(c, data[c]);
+        expect_counters();
+        raise_counter(c, 1 + c);
+        expect_counter(c);
+      end
+
+      note("two clears of one counter back to back");
+      raise_counters(1);
+      ring_frame_words(1, 6'd1, REG_FAULT_COUNT, '1, 0, words);
+      first = ring_push(words);
+      ring_frame_words(1, 6'd1, REG_FAULT_COUNT, 64'h1234, 0, words);
+      id = ring_push(words);
+      ring_wait(id);
+      if (!ring_taken[first]) fail("the first of two clears back to back was not taken");
+      if (ring_taken[id]) note("the second clear back to back was taken");
+      else begin
+        note("the second clear back to back came back not taken, and is sent again");
+        clear_counter(COUNT_FAULT, '1);
+      end
+      counts[COUNT_FAULT] = 0;
+      expect_counters();
+      clear_counter(COUNT_PUT_ERR, '1);
+      clear_counter(COUNT_PUT_ERR, '0);
+      expect_counter(COUNT_PUT_ERR);
+      raise_counter(COUNT_FAULT, 2);
+      raise_counter(COUNT_PUT_ERR, 2);
+      expect_counters();
+
+      note("clears of the four counters in a row");
+      raise_counters(1);
+      for (int c = 0; c < COUNTERS; c++) clear_counter(c, random64());
+      expect_counters();
+      raise_counters(2);
+      begin
+        int ids[COUNTERS];
+        for (int c = COUNTERS - 1; c >= 0; c--) begin
+          ring_frame_words(1, 6'd1, counter_address(c), random64(), 0, words);
+          ids[c] = ring_push(words);
+        end
+        foreach (ids[c]) ring_wait(ids[c]);
+        foreach (ids[c]) begin
+          if (!ring_taken[ids[c]]) clear_counter(c, random64());
+          counts[c] = 0;
+        end
+      end
+      expect_counters();
+      clear_counter(COUNT_RSP_DROPPED, '1);
+      raise_counter(COUNT_RSP_DROPPED, 1);
+      clear_counter(COUNT_PROTOCOL_ERR, '1);
+      expect_counters();
+
+      note("a clear sent right behind a read is refused until the read is answered");
+      raise_counters(2);
+      for (int c = 0; c < COUNTERS; c++) begin
+        longint held = counts[c];
+        ring_frame_words(0, 6'd1, counter_address(c), '0, 0, words);
+        first = ring_push(words);
+        ring_frame_words(1, 6'd1, counter_address(c), '1, 0, words);
+        id = ring_push(words);
+        ring_wait(first);
+        if (ring_taken[first]) fail("a counter read was answered in its first frame");
+        // An event once the core has taken the read, which the answer must not show
+        prepare_event(c);
+        schedule_event(c, cycle + 12);
+        counts[c]++;
+        ring_wait(id);
+        if (ring_taken[id]) fail($sformatf("a clear of %s was taken while a read of it waited for its answer", counter_names[c]));
+        for (int i = 0; i < 2; i++) begin
+          bit taken;
+          ring_attempt(1, counter_address(c), '1, taken, value);
+          if (taken) fail($sformatf("a retried clear of %s was taken while a read of it waited for its answer", counter_names[c]));
+        end
+        ring_read(counter_address(c), value);
+        if (value != 64'(held)) fail($sformatf("%s read before a clear answers %0d, expected %0d", counter_names[c], value, held));
+        wait_drained("event after a read");
+        expect_counter(c);
+        clear_counter(c, '1);
+        expect_counter(c);
+      end
+
+      note("writes to STATUS and to addresses one bit from a counter change no counter");
+      raise_counters(1);
+      foreach (counts[c]) if (counts[c] == 0) raise_counter(c, 1);
+      for (int a = 8'h94; a <= 8'h9B; a++) ring_write(8'(a), '1);
+      expect_counters();
+      ring_check(REG_STATUS);
+      for (int c = 0; c < COUNTERS; c++) begin
+        ring_write(8'h20 | counter_address(c), '1);
+        ring_write(8'h40 | counter_address(c), random64());
+      end
+      expect_counters();
+      ring_write(REG_DESC_BASE, model.cfg.desc_base);
+      ring_write(REG_REGION_BASE, model.cfg.region_base);
+      ring_write(REG_STREAM_CTRL, model.cfg.stream_ctrl);
+      ring_write(REG_STORE_CTRL, model.cfg.store_ctrl);
+      ring_write(8'h10, descriptor(16'd9, 8, 0, 0, 0));
+      ring_write(8'h13, descriptor(16'd9, 8, 0, 0, 0));
+      ring_settle();
+      expect_counters();
+      ring_check(8'h10);
+      ring_check(REG_STORE_CTRL);
+
+      note("a read of STATUS and then a clear, each taken in the tag sweep after a core reset");
+      raise_counters(1);
+      reset_into_frame(0, REG_STATUS, '0, id);
+      ring_wait(id);
+      if (ring_taken[id]) fail("a STATUS read was answered in its first frame");
+      ring_read(REG_STATUS, status);
+      status_lead = ring_last_word[id] - release_cycle;
+      note($sformatf("STATUS 0x%0h at the take, last word %0d cycles after the release", status, status_lead));
+      if (status[1:0] != 2'b11)
+        fail($sformatf("STATUS is 0x%0h when the core takes a frame %0d cycles after the release, expected the sweep and the drain", status, status_lead));
+      note("dropped answers streaming across a clear in the tag sweep");
+      response_log.delete();
+      logging_responses = 1;
+      reset_into_frame(1, REG_RSP_DROPPED, '1, id);
+      foreach (counts[c]) counts[c] = 0;
+      for (int i = 0; i < 24; i++) stray_answer(8'(random_below(256)), release_cycle + 8 + 3 * i);
+      ring_wait(id);
+      if (!ring_taken[id]) fail("the clear sent into the tag sweep was not taken");
+      if (ring_last_word[id] - release_cycle > status_lead)
+        fail($sformatf("the clear's last word came %0d cycles after the release, later than the STATUS read's", ring_last_word[id] - release_cycle));
+      while (responses.size() > 0 || rsp_presenting) @(posedge core_clk);
+      logging_responses = 0;
+      counts[COUNT_RSP_DROPPED] = kept_events(COUNT_RSP_DROPPED, response_log, id);
+      note($sformatf("%0d of %0d dropped answers after the clear, its last word %0d cycles after the release", counts[COUNT_RSP_DROPPED],
+                     response_log.size(), ring_last_word[id] - release_cycle));
+      expect_counters();
+      wait_ready();
+
+      note("faulting loads streaming across a clear in the drain");
+      raise_counter(COUNT_FAULT, 2);
+      send_aligned(1, REG_FAULT_COUNT, random64(), id, last_word);
+      for (int i = 0; i < 16; i++) seqs.push_back(load(12, i, last_word - 20 + 3 * i));
+      ring_wait(id);
+      if (!ring_taken[id]) fail("the clear of FAULT_COUNT in the drain was not taken");
+      wait_quiet("faulting loads");
+      foreach (seqs[i]) cycles.push_back(accepted_at[seqs[i]]);
+      counts[COUNT_FAULT] = kept_events(COUNT_FAULT, cycles, id);
+      expect_counter(COUNT_FAULT);
+
+      note("answers of put and get tags in the drain, all dropped, around a clear");
+      clear_counter(COUNT_RSP_DROPPED, '1);
+      for (int i = 0; i < 6; i++) stray_answer(stray_tag(i % 2), cycle + 4 + 2 * i);
+      while (responses.size() > 0 || rsp_presenting) @(posedge core_clk);
+      counts[COUNT_RSP_DROPPED] += 6;
+      expect_counters();
+      ring_read(REG_STATUS, status);
+      if (!status[1]) fail("the drain ended before its counter cases");
+
+      remap_windows();
+      ring_settle();
+      raise_counters(1);
+      expect_counters();
+    endtask
   endclass
 
   stpw_scenarios scenarios = new();
@@ -2745,8 +3151,10 @@ module stpw_tb;
     case (test_name)
       "workload": cycle_limit = 20000;
       "core_reset": cycle_limit = 30000;
-      "ring", "stores", "misses": cycle_limit = 40000;
+      "stores", "misses": cycle_limit = 40000;
+      "ring": cycle_limit = 80000;
       "backpressure": cycle_limit = 90000;
+      "counter_clear": cycle_limit = 40000;
       default: cycle_limit = 30000;
     endcase
     note($sformatf("seed %0d, %0d banks, core clock %0.3f ns", seed, BANKS, period_ns));
@@ -2757,12 +3165,16 @@ module stpw_tb;
       "stores": scenarios.test_stores();
       "misses": scenarios.test_misses();
       "merge": scenarios.test_merge();
-      "ring": scenarios.test_ring();
+      "ring": begin
+        scenarios.test_ring();
+        scenarios.test_counter_clear();
+      end
       "core_reset": scenarios.test_core_reset();
       "ring_reset": scenarios.test_ring_reset();
       "random": scenarios.test_random();
       "protocol": scenarios.test_protocol();
       "backpressure": scenarios.test_backpressure();
+      "counter_clear": scenarios.test_counter_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     scenarios.finish_run();
