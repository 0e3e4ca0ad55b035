// stpw testbench

`timescale 1ns / 1ps

module stpw_tb;
  import stpw_model_pkg::*;

  localparam int BANKS = stpw_pkg::BANKS;

  // Ports
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [63:0] scan_in = '0;
  wire [63:0] scan_out;

  logic host_req_valid = 0;
  wire host_req_ready;
  logic host_req_write = 0;
  logic [63:0] host_req_addr = '0;
  logic [63:0] host_req_be = '0;
  logic [511:0] host_req_data = '0;
  logic [7:0] host_req_tag = '0;

  wire host_cpl_valid;
  logic host_cpl_ready = 0;
  wire [7:0] host_cpl_tag;
  wire [511:0] host_cpl_data;
  wire [1:0] host_cpl_status;

  wire net_cmd_valid;
  logic net_cmd_ready = 0;
  wire net_cmd_put;
  wire [15:0] net_cmd_node;
  wire [63:0] net_cmd_addr;
  wire [63:0] net_cmd_be;
  wire [511:0] net_cmd_data;
  wire [7:0] net_cmd_tag;

  logic net_rsp_valid = 0;
  wire net_rsp_ready;
  logic [7:0] net_rsp_tag = '0;
  logic [511:0] net_rsp_data = '0;
  logic net_rsp_err = 0;

  logic [15:0] ring_in_data = '0;
  logic ring_in_frame = 0;
  wire [15:0] ring_out_data;
  wire ring_out_frame;

  stpw dut (.*);

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.709;
  longint cycle_limit = 60000;

  // Inputs change this long after the rising edge that samples them
  real drive_ns = 0.177;
  localparam real RING_DRIVE_NS = 1.0;

  // Clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    drive_ns = period_ns / 4.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1;
      #(high_ns) core_clk = 0;
    end
  end

  initial begin
    forever begin
      #2.0 ring_clk = 1;
      #2.0 ring_clk = 0;
    end
  end

  // Random numbers, own generator so that every simulator gives the same run
  class tb_random;
    static bit [63:0] state = 64'h2545_F491_4F6C_DD1D;

    static function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    static function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next64() % 64'(limit));
    endfunction

    static function line_t line();
      line_t value;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = next64();
      return value;
    endfunction

    static function mask_t be();
      mask_t value;
      case (below(6))
        0: value = '1;
        1: value = 64'hFF << (8 * below(8));
        2: value = 64'h1 << below(64);
        3: value = 64'hFFFF_FFFF << (32 * below(2));
        default: value = next64() & next64();
      endcase
      return value == 0 ? 64'h1 : value;
    endfunction
  endclass

  function automatic bit [63:0] random64();
    return tb_random::next64();
  endfunction

  function automatic int random_below(int limit);
    return tb_random::below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + tb_random::below(high - low + 1);
  endfunction

  function automatic line_t random_line();
    return tb_random::line();
  endfunction

  function automatic mask_t random_be();
    return tb_random::be();
  endfunction

  function automatic mask_t chunk(int index);
    return 64'hFF << (8 * (index % 8));
  endfunction

  // Reporting
  stpw_model model = new();
  longint cycle = 0;
  int errors = 0;
  bit finished = 0;

  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("[%0d] %s: error: %s", cycle, test_name, text);
    if (errors >= 20) verdict();
  endfunction

  function automatic void verdict();
    if (finished) return;
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%0d errors", errors);
    end
    $finish;
  endfunction

  // Host requests
  typedef struct {
    bit write;
    bit [63:0] address;
    mask_t be;
    line_t data;
    bit [7:0] tag;
    bit auto_tag;
    longint not_before;
    longint seq;
  } request_t;

  // Byte enables of a stream of stores
  typedef enum int {WHOLE_LINE, OPEN_CHUNK, PART_LINE} enables_t;

  // Request planned for a cycle of a test's schedule
  typedef struct {
    bit write;
    longint offset;
    mask_t be;
  } planned_t;

  request_t host_queue[$];
  request_t host_current;
  bit host_presenting = 0;
  longint next_seq = 0;
  longint accepted_at[longint];
  longint completed_at[longint];
  bit [1:0] completed_status[longint];
  int tag_users[256];
  bit [7:0] next_tag = 0;
  longint requests_taken = 0;
  longint entry_puts[64];
  bit [7:0] put_tags[key_t];
  longint loads_completed = 0;

  int cpl_ready_percent = 100;
  bit cpl_ready_low = 0;
  int cmd_ready_percent = 100;
  bit cmd_ready_low = 0;

  // Ready toggling at every edge; cmd_ready_phase puts net_cmd_ready in antiphase to host_cpl_ready
  bit cpl_ready_toggle = 0;
  bit cmd_ready_toggle = 0;
  bit cmd_ready_phase = 0;

  // Pace checks: hits whose completions are owed, and transfers owed at consecutive ready edges
  longint pace_loads[$];
  longint cpl_pace_edges = 0;
  int cpl_pace_owed = 0;
  bit cpl_pace_started = 0;
  int cmd_pace_owed = 0;
  bit cmd_pace_started = 0;

  // Network responses
  typedef struct {
    bit [7:0] tag;
    longint due;
    longint issued;
    bit err;
    bit put;
    bit held;
    bit stale;
    bit applied;
    bit snapshot;
    bit chained;
    key_t key;
    mask_t be;
    line_t data;
  } response_t;

  response_t responses[$];
  response_t rsp_current;
  bit rsp_presenting = 0;
  int get_delay_min = 6;
  int get_delay_max = 40;
  int put_delay_min = 6;
  int put_delay_max = 40;
  int get_err_percent = 0;
  int put_err_percent = 0;
  bit rsp_in_order = 0;
  bit hold_get[key_t];
  bit hold_put[key_t];
  bit err_get[key_t];
  bit stale_snapshot[key_t];
  longint stale_delivered = 0;

  // Early answers: responses taken at the edge after their transfer, and puts whose line's previous put was answered so
  longint early_responses = 0;
  longint early_put_chains = 0;
  longint ack_to_put_min = -1;
  longint early_ack_at[key_t];

  // Stray answer at whose transfer net_cmd_ready is released, so that a command can transfer at the next edge
  int release_tag = -1;
  longint released_at = -1;
  longint last_response_at = -1;

  // Reset tracking
  int edges_in_reset = 0;
  bit reset_acted = 0;
  longint release_cycle = -100000;
  longint first_ready_cycle = -1;
  longint reset_count = 0;
  longint first_taken_seq = -1;

  // Handshake history for the stability checks
  bit cpl_waiting = 0;
  logic [521:0] cpl_held;
  bit cmd_waiting = 0;
  logic [676:0] cmd_held;

  function automatic key_t host_key(bit [63:0] address);
    route_t r = model.cfg.route(address);
    return key_of(r.node, r.address);
  endfunction

  function automatic bit [63:0] host_address(int window, longint offset);
    return model.cfg.region_base | (64'(window) << 28) | (64'(offset) << 6) | 64'(random_below(64));
  endfunction

  function automatic key_t line_key(int window, longint offset);
    return host_key(host_address(window, offset));
  endfunction

  function automatic longint send(bit write, bit [63:0] address, mask_t be, line_t data, longint not_before = 0, int tag = -1);
    request_t r;
    r.write = write;
    r.address = address;
    r.be = be;
    r.data = data;
    r.auto_tag = !write && tag < 0;
    r.tag = tag < 0 ? 8'(random_below(256)) : 8'(tag);
    r.not_before = not_before;
    r.seq = ++next_seq;
    if (!write && !r.auto_tag) tag_users[r.tag]++;
    host_queue.push_back(r);
    return r.seq;
  endfunction

  function automatic longint load(int window, longint offset, longint not_before = 0, int tag = -1);
    return send(0, host_address(window, offset), random64(), random_line(), not_before, tag);
  endfunction

  function automatic longint store(int window, longint offset, mask_t be, longint not_before = 0);
    return send(1, host_address(window, offset), be, random_line(), not_before);
  endfunction

  function automatic int free_tag();
    for (int i = 0; i < 256; i++) begin
      bit [7:0] t = next_tag + 8'(i);
      if (tag_users[t] == 0) begin
        next_tag = t + 1;
        return t;
      end
    end
    return -1;
  endfunction

  // Network model: take a command and plan its response
  function automatic void network_command();
    response_t r;
    key_t key = key_of(net_cmd_node, net_cmd_addr);
    r.tag = net_cmd_tag;
    r.put = net_cmd_put;
    r.key = key;
    r.issued = cycle;
    r.stale = 0;
    r.held = 0;
    r.applied = 0;
    r.be = net_cmd_be;
    r.data = net_cmd_data;
    r.chained = 0;
    if (net_cmd_put && early_ack_at.exists(key)) begin
      longint gap = cycle - early_ack_at[key];
      if (ack_to_put_min < 0 || gap < ack_to_put_min) ack_to_put_min = gap;
      r.chained = 1;
      early_ack_at.delete(key);
    end
    if (net_cmd_put) begin
      r.due = cycle + random_range(put_delay_min, put_delay_max);
      r.err = random_below(100) < put_err_percent;
      r.held = hold_put.exists(key);
      if (!r.err && random_below(2) == 0) begin
        model.remote_write(key, r.be, r.data);
        r.applied = 1;
      end
    end
    else begin
      r.due = cycle + random_range(get_delay_min, get_delay_max);
      r.err = random_below(100) < get_err_percent;
      if (err_get.exists(key)) begin
        r.err = 1;
        err_get.delete(key);
      end
      r.held = hold_get.exists(key);
      r.snapshot = stale_snapshot.exists(key) || random_below(2) == 0;
      if (r.snapshot) r.data = model.remote_line(key);
    end
    if (r.due > cycle + 4000) r.due = cycle + 4000;
    responses.push_back(r);
  endfunction

  // Network model: pick the next response to present
  function automatic int network_pick();
    int chosen = -1;
    int count = 0;
    foreach (responses[i]) begin
      if (responses[i].held || responses[i].due > cycle + 1) continue;
      if (rsp_in_order) begin
        if (chosen < 0 || responses[i].due < responses[chosen].due) chosen = i;
      end
      else begin
        count++;
        if (random_below(count) == 0) chosen = i;
      end
    end
    return chosen;
  endfunction

  function automatic void release_held(key_t key, bit put, longint due);
    foreach (responses[i])
      if (responses[i].held && responses[i].key == key && responses[i].put == put) begin
        responses[i].held = 0;
        responses[i].due = due;
      end
    if (put) hold_put.delete(key);
    else hold_get.delete(key);
  endfunction

  // Core reset acted: puts that the network took are applied, and their answers are late
  function automatic void core_reset_acted();
    foreach (responses[i]) begin
      if (responses[i].put && !responses[i].err && !responses[i].applied) begin
        model.remote_write(responses[i].key, responses[i].be, responses[i].data);
        responses[i].applied = 1;
      end
      responses[i].stale = 1;
    end
    model.core_reset();
    foreach (tag_users[t]) tag_users[t] = 0;
    foreach (host_queue[i]) if (!host_queue[i].write && !host_queue[i].auto_tag) tag_users[host_queue[i].tag]++;
    if (host_presenting && !host_current.write) tag_users[host_current.tag]++;
    reset_count++;
    reset_acted = 1;
  endfunction

  // Core side: monitor, scoreboard and drivers
  bit next_cpl_ready = 0;
  bit next_cmd_ready = 0;

  // Sample every handshake at the rising edge, before anything changes
  always @(posedge core_clk) monitors.core_edge();

  // Drive the next values a quarter period after the edge. The block captures request and response
  // payloads on gated clocks, so a change in the time step of the edge could be taken at that edge.
  always @(posedge core_clk) begin
    #(drive_ns);
    host_req_valid = host_presenting;
    if (host_presenting) begin
      host_req_write = host_current.write;
      host_req_addr = host_current.address;
      host_req_be = host_current.be;
      host_req_data = host_current.data;
      host_req_tag = host_current.tag;
    end
    host_cpl_ready = next_cpl_ready;
    net_cmd_ready = next_cmd_ready;
    net_rsp_valid = rsp_presenting;
    if (rsp_presenting) begin
      net_rsp_tag = rsp_current.tag;
      net_rsp_data = rsp_current.data;
      net_rsp_err = rsp_current.err;
    end
  end

  // Put a bogus response on the network port
  function automatic void bogus_response(bit [7:0] tag, bit err = 0);
    response_t r;
    r.tag = tag;
    r.due = cycle + 1;
    r.issued = cycle;
    r.err = err;
    r.put = tag[7:6] == 2'b10;
    r.held = 0;
    r.stale = 0;
    r.applied = 1;
    r.snapshot = 1;
    r.chained = 0;
    r.key = '1;
    r.be = '0;
    r.data = random_line();
    responses.push_back(r);
  endfunction

  // Ring master
  typedef struct {
    bit frame;
    bit [15:0] data;
    int id;
    int position;
  } ring_word_t;

  ring_word_t ring_queue[$];
  ring_word_t ring_history[2];
  bit ring_history_valid[2];
  bit ring_reset_history[2];
  longint ring_cycle = 0;
  int ring_next_id = 0;
  bit ring_done[int];
  bit ring_taken[int];
  bit [63:0] ring_value[int];
  marks_t ring_marks[int];
  int ring_collect_id = 0;
  int ring_collect_count = 0;
  bit ring_collect_reset = 0;
  bit [15:0] ring_sent[6];
  bit [15:0] ring_back[6];
  longint ring_not_taken = 0;
  bit ring_trace = 0;
  int ring_reset_edges = 0;

  // Core cycle of the ring edge at which the station took each frame's last word
  longint ring_last_word[int];
  realtime core_edge_at = 0;

  // Cycles at which responses were taken, while logging
  bit logging_responses = 0;
  longint response_log[$];

  function automatic int ring_push(bit [15:0] words[6], int count = 6);
    ring_word_t w;
    ring_next_id++;
    ring_marks[ring_next_id] = model.counter_marks();
    for (int p = 0; p < count; p++) begin
      w.frame = p == 0;
      w.data = words[p];
      w.id = ring_next_id;
      w.position = p;
      ring_queue.push_back(w);
    end
    return ring_next_id;
  endfunction

  function automatic void ring_frame_words(bit write, bit [5:0] station, bit [7:0] address, bit [63:0] value, bit taken, output bit [15:0] words[6]);
    words[0] = {write, 1'b0, station, address};
    words[1] = value[15:0];
    words[2] = value[31:16];
    words[3] = value[47:32];
    words[4] = value[63:48];
    words[5] = {15'b0, taken};
  endfunction

  // Judge a frame that has come back
  function automatic void ring_finish(bit complete);
    bit ours = ring_collect_count == 6 && ring_sent[0][13:8] == 6'd1 && ring_sent[5][0] == 1'b0;
    bit write = ring_sent[0][15];
    bit taken = 0;
    bit [63:0] value = '0;
    if (complete && ring_sent[5][0] && !ring_back[5][0]) fail("ring frame lost its taken flag");
    if (complete && ring_back[5][15:1] != ring_sent[5][15:1]) fail("ring frame's reserved word 5 bits changed");
    if (ring_collect_count > 0 && ring_back[0] != ring_sent[0]) fail("ring frame's first word changed");
    if (ours) begin
      taken = ring_back[5][0];
      if (taken && ring_collect_reset) fail("ring frame taken while a reset was asserted during its reception");
      for (int p = 1; p < 5; p++)
        if ((write || !taken) && ring_back[p] != ring_sent[p]) fail($sformatf("ring frame word %0d changed although the frame is a write or was not taken", p));
      if (taken && !write) value = {ring_back[4], ring_back[3], ring_back[2], ring_back[1]};
      if (taken) model.ring_taken(write, ring_sent[0][7:0], {ring_sent[4], ring_sent[3], ring_sent[2], ring_sent[1]}, ring_marks[ring_collect_id]);
      else ring_not_taken++;
    end
    else
      for (int p = 0; p < ring_collect_count; p++)
        if (ring_back[p] != ring_sent[p]) fail($sformatf("ring word %0d of a frame not for this station changed", p));
    if (ring_trace)
      $display("[%0d] ring frame %0d back: sent %04h %04h %04h %04h %04h %04h, got %04h %04h %04h %04h %04h %04h, %0d words", cycle, ring_collect_id,
               ring_sent[0], ring_sent[1], ring_sent[2], ring_sent[3], ring_sent[4], ring_sent[5],
               ring_back[0], ring_back[1], ring_back[2], ring_back[3], ring_back[4], ring_back[5], ring_collect_count);
    ring_taken[ring_collect_id] = taken;
    ring_value[ring_collect_id] = value;
    ring_done[ring_collect_id] = 1;
    ring_marks.delete(ring_collect_id);
    ring_collect_id = 0;
    ring_collect_count = 0;
  endfunction

  ring_word_t ring_next;

  always @(posedge ring_clk) monitors.ring_edge();

  always @(posedge ring_clk) begin
    #(RING_DRIVE_NS);
    ring_in_frame = ring_next.frame;
    ring_in_data = ring_next.data;
  end

  // Descriptor
  function automatic bit [63:0] descriptor(bit [15:0] node, longint size, int depth, bit update, bit valid = 1);
    return {valid, 14'b0, update, 4'b0, 4'(depth), 1'b0, 23'(size), node};
  endfunction

  function automatic bit host_idle();
    return host_queue.size() == 0 && !host_presenting && model.outstanding_loads() == 0;
  endfunction

  // Reset both domains and wait for the post-reset drain
  localparam bit [63:0] REGION = 64'hA5A5_A5A0_0000_0000;

  // Per-edge monitors, kept in a class so that the simulator does not inline every function into the clock blocks
  class stpw_monitors;
    function void core_edge();
      bit cpl_fire;
      bit cmd_fire;
      bit rsp_fire;
      bit req_fire;
      string why;
      cycle++;
      core_edge_at = $realtime;

      if (!core_rst_n) edges_in_reset++;
      else edges_in_reset = 0;
      if (edges_in_reset == 2) core_reset_acted();

      // Check control outputs for unknowns
      // Judge the power-up reset one edge later, because the reset is low from time zero and
      // its synchronizer falls at the first clock edge instead of asynchronously
      if (reset_acted && (edges_in_reset == 0 || edges_in_reset >= 3 || reset_count > 1) && $isunknown({host_req_ready, host_cpl_valid, net_cmd_valid, net_rsp_ready}))
        fail($sformatf("unknown control output: host_req_ready %b host_cpl_valid %b net_cmd_valid %b net_rsp_ready %b",
                       host_req_ready, host_cpl_valid, net_cmd_valid, net_rsp_ready));

      // Check the ports while the core is in reset
      if ((edges_in_reset >= 3 || (edges_in_reset == 2 && reset_count > 1)) && (host_req_ready !== 1'b0 || net_rsp_ready !== 1'b0 || host_cpl_valid !== 1'b0 || net_cmd_valid !== 1'b0))
        fail($sformatf("port open during core reset: host_req_ready %b net_rsp_ready %b host_cpl_valid %b net_cmd_valid %b",
                       host_req_ready, net_rsp_ready, host_cpl_valid, net_cmd_valid));

      // Check the sweep and the drain after core reset
      if (core_rst_n && reset_acted) begin
        longint since;
        since = cycle - release_cycle;
        if (since < 32 && host_req_ready === 1'b1) fail($sformatf("host_req_ready is 1 %0d cycles after core reset, before the tag sweep ends", since));
        if (host_req_ready === 1'b1 && first_ready_cycle < release_cycle) first_ready_cycle = cycle;
        if (since == 400 && first_ready_cycle < release_cycle) fail("host_req_ready still 0 400 cycles after core reset");
        if (since < 4096 && net_cmd_valid === 1'b1) fail($sformatf("net_cmd_valid is 1 %0d cycles after core reset, inside the drain", since));
        if (since >= 8 && since < 4096 && net_rsp_ready !== 1'b1) fail($sformatf("net_rsp_ready is 0 %0d cycles after core reset, inside the drain", since));
        if (since == 4096 + 16) model.draining = 0;
      end

      // Check that offered completions and commands stay put
      if (cpl_waiting && edges_in_reset == 0 && (host_cpl_valid !== 1'b1 || {host_cpl_tag, host_cpl_status, host_cpl_data} !== cpl_held))
        fail("host_cpl changed or dropped before its transfer");
      if (cmd_waiting && edges_in_reset == 0 && (net_cmd_valid !== 1'b1 || {net_cmd_put, net_cmd_node, net_cmd_addr, net_cmd_be, net_cmd_data, net_cmd_tag} !== cmd_held))
        fail("net_cmd changed or dropped before its transfer");

      // Check that host_req shows the driver's request and nothing after its transfer.
      // A driver that read its state before this monitor had run would offer a taken request again.
      if (host_req_valid !== host_presenting || (host_presenting && {host_req_write, host_req_addr, host_req_be, host_req_data, host_req_tag} !==
                                                   {host_current.write, host_current.address, host_current.be, host_current.data, host_current.tag}))
        fail($sformatf("host_req shows valid %b tag 0x%02h, but the driver offers %s", host_req_valid, host_req_tag,
                       host_presenting ? $sformatf("request %0d with tag 0x%02h", host_current.seq, host_current.tag) : "no request"));

      cpl_fire = host_cpl_valid === 1'b1 && host_cpl_ready === 1'b1;
      cmd_fire = net_cmd_valid === 1'b1 && net_cmd_ready === 1'b1;
      rsp_fire = net_rsp_valid === 1'b1 && net_rsp_ready === 1'b1;
      req_fire = host_req_valid === 1'b1 && host_req_ready === 1'b1;
      cpl_waiting = host_cpl_valid === 1'b1 && !cpl_fire;
      cpl_held = {host_cpl_tag, host_cpl_status, host_cpl_data};
      cmd_waiting = net_cmd_valid === 1'b1 && !cmd_fire;
      cmd_held = {net_cmd_put, net_cmd_node, net_cmd_addr, net_cmd_be, net_cmd_data, net_cmd_tag};

      // Require a transfer at every ready edge at which two paced hits are owed. A hit is owed from the
      // seventh edge after it was taken, and under back-pressure it waits behind a completion already offered.
      if (pace_loads.size() > 0 && core_rst_n && host_cpl_ready === 1'b1) begin
        int owed = 0;
        foreach (pace_loads[i])
          if (accepted_at.exists(pace_loads[i]) && accepted_at[pace_loads[i]] <= cycle - 7 && !completed_at.exists(pace_loads[i])) owed++;
        if (owed >= 2) begin
          cpl_pace_edges++;
          if (!cpl_fire) fail($sformatf("host_cpl_ready is 1 but host_cpl_valid is %b while %0d hit completions are owed", host_cpl_valid, owed));
        end
      end

      // Check that waiting completions and commands leave at every ready edge from the first valid on
      if (cpl_pace_owed > 0 && core_rst_n) begin
        if (host_cpl_valid === 1'b1) cpl_pace_started = 1;
        if (cpl_pace_started && host_cpl_ready === 1'b1) begin
          if (!cpl_fire) fail($sformatf("host_cpl_ready is 1 but host_cpl_valid is %b while %0d waiting completions are owed", host_cpl_valid, cpl_pace_owed));
          cpl_pace_owed--;
        end
      end
      if (cmd_pace_owed > 0 && core_rst_n) begin
        if (net_cmd_valid === 1'b1) cmd_pace_started = 1;
        if (cmd_pace_started && net_cmd_ready === 1'b1) begin
          if (!cmd_fire) fail($sformatf("net_cmd_ready is 1 but net_cmd_valid is %b while %0d waiting commands are owed", net_cmd_valid, cmd_pace_owed));
          cmd_pace_owed--;
        end
      end

      // Completion
      if (cpl_fire) begin
        longint seq;
        seq = model.complete(host_cpl_tag, host_cpl_status, host_cpl_data, why);
        if (seq < 0) fail(why);
        else begin
          completed_at[seq] = cycle;
          completed_status[seq] = host_cpl_status;
          if (tag_users[host_cpl_tag] > 0) tag_users[host_cpl_tag]--;
          loads_completed++;
        end
      end

      // Command
      if (cmd_fire) begin
        if (net_cmd_put && net_cmd_tag[7:6] == 2'b10) entry_puts[net_cmd_tag[5:0]]++;
        if (net_cmd_put) put_tags[key_of(net_cmd_node, net_cmd_addr)] = net_cmd_tag;
        why = model.command(cycle, net_cmd_put, net_cmd_node, net_cmd_addr, net_cmd_be, net_cmd_data, net_cmd_tag);
        if (why != "") fail(why);
        network_command();
        if (model.draining) model.draining = 0;
      end

      // Response
      if (rsp_fire) begin
        int kind;
        kind = model.response(cycle, net_rsp_tag, net_rsp_err);
        if (rsp_current.stale) begin
          stale_delivered++;
          if (core_rst_n && kind != RSP_DROP) fail($sformatf("response tag 0x%02h to a command from before the core reset was not dropped", net_rsp_tag));
        end

        last_response_at = cycle;
        if (logging_responses) response_log.push_back(cycle);
        if (release_tag == int'(net_rsp_tag)) begin
          cmd_ready_low = 0;
          released_at = cycle;
          release_tag = -1;
        end

        // Count early answers
        if ((kind == RSP_PUT || kind == RSP_GET) && cycle == rsp_current.issued + 1) early_responses++;
        if (kind == RSP_PUT) begin
          if (cycle != rsp_current.issued + 1) early_ack_at.delete(rsp_current.key);
          else begin
            if (rsp_current.chained) early_put_chains++;
            early_ack_at[rsp_current.key] = cycle;
          end
        end
        rsp_presenting = 0;
      end

      // Request
      if (req_fire) begin
        if (accepted_at.exists(host_current.seq))
          fail($sformatf("request %0d taken twice, at cycles %0d and %0d", host_current.seq, accepted_at[host_current.seq], cycle));
        accepted_at[host_current.seq] = cycle;
        requests_taken++;
        if (first_taken_seq < 0 && core_rst_n) first_taken_seq = host_current.seq;
        if (host_current.write) begin
          why = model.accept_store(host_current.seq, cycle, host_current.address, host_current.be, host_current.data);
          if (why != "") fail(why);
        end
        else void'(model.accept_load(host_current.seq, cycle, host_current.address, host_current.tag));
        host_presenting = 0;
      end

      // Drive the next request
      if (!host_presenting && host_queue.size() > 0 && host_queue[0].not_before <= cycle + 1) begin
        int tag;
        tag = host_queue[0].auto_tag ? free_tag() : host_queue[0].tag;
        if (tag >= 0) begin
          host_current = host_queue.pop_front();
          if (host_current.auto_tag) begin
            host_current.tag = 8'(tag);
            tag_users[tag]++;
          end
          host_presenting = 1;
        end
      end
      // Choose completion and command readiness
      next_cpl_ready = !cpl_ready_low && (cpl_ready_toggle ? cycle[0] : random_below(100) < cpl_ready_percent);
      next_cmd_ready = !cmd_ready_low && (cmd_ready_toggle ? cycle[0] ^ cmd_ready_phase : random_below(100) < cmd_ready_percent);

      // Drive the next response
      if (!rsp_presenting) begin
        int chosen;
        chosen = network_pick();
        if (chosen >= 0) begin
          rsp_current = responses[chosen];
          responses.delete(chosen);
          if (rsp_current.put && !rsp_current.err && !rsp_current.applied) model.remote_write(rsp_current.key, rsp_current.be, rsp_current.data);
          if (!rsp_current.put && !rsp_current.snapshot) rsp_current.data = model.remote_line(rsp_current.key);
          if (rsp_current.err || rsp_current.put) rsp_current.data = random_line();
          rsp_presenting = 1;
        end
      end
      if (cycle >= cycle_limit && !finished) begin
        fail($sformatf("watchdog: the run did not end within %0d cycles (%0d requests queued, %0d loads, %0d stores without put, %0d commands, %0d responses)",
                       cycle_limit, host_queue.size() + host_presenting, model.outstanding_loads(), model.waiting_stores(), model.outstanding_commands(), responses.size()));
        verdict();
      end
    endfunction

    function void ring_edge();
      ring_word_t twin;
      ring_word_t word;
      ring_cycle++;

      // A core edge at this instant that has not run yet still samples the ring side's old state
      if (ring_history_valid[0] && ring_history[0].id != 0 && ring_history[0].position == 5)
        ring_last_word[ring_history[0].id] = cycle + longint'($realtime - core_edge_at > period_ns - 0.0005);

      // Compare the word leaving with the word that entered one cycle before it
      twin = ring_history[1];
      // Judge the ring words once the power-up ring reset has acted
      if (!ring_rst_n) ring_reset_edges++;
      if (ring_history_valid[1] && ring_reset_edges >= 6) begin
        if ($isunknown(ring_out_frame)) fail("ring_out_frame is unknown");
        else if (ring_out_frame !== twin.frame) fail($sformatf("ring_out_frame %b differs from the frame flag sent %b", ring_out_frame, twin.frame));
        if (twin.id == 0 || twin.position == 0) begin
          if (ring_collect_id != 0) ring_finish(0);
        end
        if (twin.id == 0) begin
          if (ring_out_data !== twin.data) fail($sformatf("ring idle word 0x%04h came out as 0x%04h", twin.data, ring_out_data));
        end
        else begin
          if (twin.position == 0) begin
            ring_collect_id = twin.id;
            ring_collect_count = 0;
            ring_collect_reset = ring_reset_history[0];
          end
          if (ring_collect_id == twin.id) begin
            ring_sent[twin.position] = twin.data;
            ring_back[twin.position] = ring_out_data;
            ring_collect_count = twin.position + 1;
            ring_collect_reset |= ring_reset_history[0];
            if (twin.position == 5) ring_finish(1);
          end
        end
      end

      // Drive the next word
      if (ring_queue.size() > 0) word = ring_queue.pop_front();
      else begin
        word.frame = 0;
        word.data = 16'(random64());
        word.id = 0;
        word.position = 0;
      end
      ring_history[1] = ring_history[0];
      ring_history_valid[1] = ring_history_valid[0];
      ring_history[0] = word;
      ring_history_valid[0] = 1;
      ring_reset_history[1] = ring_reset_history[0];
      ring_reset_history[0] = !core_rst_n || !ring_rst_n;
      ring_next = word;
    endfunction
  endclass

  stpw_monitors monitors = new();

  // Test sequences, kept in a class so that the simulator compiles each task once
  class stpw_scenarios;

    task ring_wait(int id);
      while (!ring_done.exists(id)) @(posedge ring_clk);
    endtask

    // Send one frame and give its taken flag
    task ring_attempt(bit write, bit [7:0] address, bit [63:0] value, output bit taken, output bit [63:0] read_value);
      bit [15:0] words[6];
      int id;
      ring_frame_words(write, 6'd1, address, value, 0, words);
      id = ring_push(words);
      ring_wait(id);
      taken = ring_taken[id];
      read_value = ring_value[id];
    endtask

    task ring_write(bit [7:0] address, bit [63:0] value);
      bit taken;
      bit [63:0] unused;
      for (int attempt = 0; attempt < 3000; attempt++) begin
        ring_attempt(1, address, value, taken, unused);
        if (taken) return;
        repeat (1 + random_below(3)) @(posedge ring_clk);
      end
      fail($sformatf("ring write to 0x%02h never taken", address));
    endtask

    task ring_read(bit [7:0] address, output bit [63:0] value);
      bit taken;
      for (int attempt = 0; attempt < 3000; attempt++) begin
        ring_attempt(0, address, 0, taken, value);
        if (taken) return;
        repeat (1 + random_below(3)) @(posedge ring_clk);
      end
      fail($sformatf("ring read of 0x%02h never taken", address));
    endtask

    // Read a register and compare it with the model; a counter may move while the read crosses
    task ring_check(bit [7:0] address);
      bit [63:0] value;
      ring_check_value(address, value);
    endtask

    task ring_check_value(bit [7:0] address, output bit [63:0] value);
      bit [63:0] expected;
      bit [63:0] latest;
      bit [63:0] checked;
      bit [63:0] high;
      bit [63:0] latest_high;
      bit counter = counter_of(address) >= 0;
      expected = model.expected_read(address, checked, high);
      ring_read(address, value);
      latest = model.expected_read(address, checked, latest_high);
      if (address != REG_FAULT_COUNT) high = latest_high;
      if (counter) begin
        if (value[31:0] < expected[31:0] || value[31:0] > high[31:0] || value[63:32] != 0)
          fail($sformatf("register 0x%02h reads %0d, expected %0d to %0d", address, value, expected, high));
      end
      else if ((value & checked) != (latest & checked))
        fail($sformatf("register 0x%02h reads 0x%016h, expected 0x%016h (mask 0x%016h)", address, value, latest, checked));
    endtask

    // Wait until a register write is applied and its sweep is over
    task ring_sync();
      bit [63:0] status;
      for (int i = 0; i < 400; i++) begin
        ring_read(REG_STATUS, status);
        if (status[0] == 0 && status[2] == 0) return;
        repeat (8) @(posedge ring_clk);
      end
      fail($sformatf("STATUS stays 0x%0h", status));
    endtask

    // Wait until the fence, sweep and drain are over
    task ring_settle();
      bit [63:0] status;
      for (int i = 0; i < 400; i++) begin
        ring_read(REG_STATUS, status);
        if (status[2:0] == 0) return;
        repeat (8) @(posedge ring_clk);
      end
      fail($sformatf("STATUS stays 0x%0h", status));
    endtask

    task map_window(int window, bit [15:0] node, bit [63:0] base, longint size, int depth, bit update);
      ring_write(REG_DESC_BASE, base);
      ring_write(8'(window), descriptor(node, size, depth, update));
    endtask

    // Waits
    task wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task wait_quiet(string what, int limit = 20000);
      longint start = cycle;
      while (!host_idle()) begin
        if (cycle - start > limit) begin
          fail($sformatf("%s: %0d loads and %0d requests still waiting after %0d cycles", what, model.outstanding_loads(), host_queue.size(), limit));
          return;
        end
        @(posedge core_clk);
      end
    endtask

    task wait_drained(string what, int limit = 20000);
      longint start = cycle;
      while (!(host_idle() && model.stores_done() && model.outstanding_commands() == 0 && responses.size() == 0 && !rsp_presenting)) begin
        if (cycle - start > limit) begin
          fail($sformatf("%s: not drained after %0d cycles (%0d loads, %0d stores without put, %0d commands, %0d responses)", what, limit,
                         model.outstanding_loads(), model.waiting_stores(), model.outstanding_commands(), responses.size()));
          return;
        end
        @(posedge core_clk);
      end
    endtask

    task wait_done(longint seqs[$], string what, int limit = 5000);
      longint start = cycle;
      foreach (seqs[i])
        while (!completed_at.exists(seqs[i])) begin
          if (cycle - start > limit) begin
            fail($sformatf("%s: load %0d not complete after %0d cycles", what, seqs[i], limit));
            return;
          end
          @(posedge core_clk);
        end
    endtask

    task wait_gets(key_t key, int count, int limit = 5000);
      longint start = cycle;
      while (model.gets_of(key) < count) begin
        if (cycle - start > limit) begin
          fail($sformatf("no get for %s within %0d cycles", key_text(key), limit));
          return;
        end
        @(posedge core_clk);
      end
    endtask

    task wait_puts(key_t key, int count, int limit = 5000);
      longint start = cycle;
      while (model.puts_of(key) < count) begin
        if (cycle - start > limit) begin
          fail($sformatf("no put for %s within %0d cycles", key_text(key), limit));
          return;
        end
        @(posedge core_clk);
      end
    endtask

    task set_store_ctrl(int timeout, int threshold);
      ring_write(REG_STORE_CTRL, {41'b0, 7'(threshold), 16'(timeout)});
      ring_settle();
    endtask

    task start_up();
      core_rst_n = 0;
      ring_rst_n = 0;
      wait_cycles(60);
      #0.3 ring_rst_n = 1;
      wait_cycles(10);
      #0.2 core_rst_n = 1;
      release_cycle = cycle + 1;
      cpl_ready_percent = 100;
      cmd_ready_percent = 100;
      note("resets released, mapping windows during the drain");
      ring_write(REG_REGION_BASE, REGION);
      map_window(0, 16'd1, 64'h0000_0001_0000_0000, 4194304, 0, 1);
      map_window(1, 16'd2, 64'h0000_0002_0000_0000, 4096, 4, 0);
      map_window(2, 16'd3, 64'h0000_0000_8000_0000, 64, 2, 1);
      map_window(3, 16'd1, 64'h0000_0004_0000_0000, 1024, 0, 0);
      ring_settle();
      note("drain over");
    endtask

    // Compare the counters, drain and compare the remote memory
    task finish_run();
      string first;
      int bad;
      note("final drain");
      cpl_ready_percent = 100;
      cmd_ready_percent = 100;
      cpl_ready_low = 0;
      cmd_ready_low = 0;
      cpl_ready_toggle = 0;
      cmd_ready_toggle = 0;
      pace_loads.delete();
      cpl_pace_owed = 0;
      cmd_pace_owed = 0;
      hold_get.delete();
      hold_put.delete();
      foreach (responses[i]) responses[i].held = 0;
      wait_drained("final drain", 30000);
      ring_settle();
      ring_check(REG_FAULT_COUNT);
      ring_check(REG_RSP_DROPPED);
      ring_check(REG_PROTOCOL_ERR);
      ring_check(REG_PUT_ERR_COUNT);
      bad = model.compare_memory(first);
      if (bad > 0) fail($sformatf("%0d remote lines differ from the host's stores, first: %s", bad, first));
      note($sformatf("%0d requests, %0d loads completed, %0d gets (%0d prefetch), %0d puts, %0d stores, %0d lines compared",
                     requests_taken, loads_completed, model.get_count, model.prefetch_count, model.put_count, model.stores, model.view.size()));
    endtask

    // Load-hit latency
    task test_latency();
      longint seq;
      longint latency;
      longint first = -1;
      note("fill one line in each bank");
      for (int b = 0; b < 4; b++) void'(load(0, 100 + b));
      wait_quiet("fills");
      wait_cycles(20);
      note("hit each line alone");
      for (int b = 0; b < 4; b++) begin
        seq = load(0, 100 + b);
        wait_quiet("hit");
        latency = completed_at[seq] - accepted_at[seq];
        if (first < 0) first = latency;
        note($sformatf("hit in bank %0d completes after %0d cycles", b % BANKS, latency));
        if (latency != 7) fail($sformatf("load hit took %0d cycles, expected 7", latency));
        wait_cycles(12);
      end
      $display("FIGURE load_hit_cycles %0d", first);
      note("two loads with one tag to one line");
      void'(load(0, 100, 0, 8'h33));
      void'(load(0, 100, 0, 8'h33));
      void'(load(0, 140, 0, 8'h34));
      void'(load(0, 140, 0, 8'h34));
      wait_quiet("same tag");

      // Offer bursts of hits, so that valid falls right after each burst's last transfer
      note("bursts of 1 to 4 hits, 0 to 3 cycles apart, each taken once");
      for (int gap = 0; gap <= 3; gap++) begin
        longint taken = requests_taken;
        longint done = loads_completed;
        longint burst[$];
        longint offer_at = cycle + 2;
        for (int length = 1; length <= 4; length++) begin
          for (int i = 0; i < length; i++) burst.push_back(load(0, 100 + i, offer_at));
          offer_at += length + gap;
        end
        wait_quiet("bursts");
        if (requests_taken - taken != burst.size() || loads_completed - done != burst.size())
          fail($sformatf("bursts %0d cycles apart: %0d requests offered, %0d taken and %0d completed", gap, burst.size(), requests_taken - taken, loads_completed - done));
        foreach (burst[i])
          if (completed_at[burst[i]] - accepted_at[burst[i]] != 7)
            fail($sformatf("bursts %0d cycles apart: hit %0d took %0d cycles", gap, i, completed_at[burst[i]] - accepted_at[burst[i]]));
      end
    endtask

    // Sustained streaming misses
    task test_workload();
      longint start;
      longint taken_start;
      longint fills_start;
      real host_rate;
      real fill_rate;
      real store_rate;
      real update_rate;
      int total = 3000;
      int window = 2000;
      note("map four streaming windows without prefetch");
      for (int w = 4; w < 8; w++) map_window(w, 16'(10 + w), 64'h0000_0010_0000_0000 * w, 1 << 20, 0, w[0]);
      ring_write(REG_STREAM_CTRL, 64'h800);
      ring_settle();
      get_delay_min = 14;
      get_delay_max = 20;
      put_delay_min = 14;
      put_delay_max = 20;
      wait_cycles(4);
      for (int i = 0; i < total; i++) void'(load(4 + i / 750, 1000 + i % 750));
      while (requests_taken < 600 && cycle < cycle_limit) @(posedge core_clk);
      start = cycle;
      taken_start = requests_taken;
      fills_start = model.fill_count;
      wait_cycles(window);
      host_rate = real'(requests_taken - taken_start) / real'(window);
      fill_rate = real'(model.fill_count - fills_start) / real'(window);
      note($sformatf("%0d requests and %0d fills in %0d cycles from cycle %0d", requests_taken - taken_start, model.fill_count - fills_start, window, start));
      $display("FIGURE host_req_per_cycle %0.4f", host_rate);
      $display("FIGURE fill_per_cycle %0.4f", fill_rate);
      $display("FIGURE banks %0d", BANKS);
      wait_quiet("stream");

      // Measure whole-line stores to fresh lines of window 4, an invalidate-mode window
      note("whole-line stores to fresh lines one a cycle, STORE_CTRL timeout 200, every command answered after 16 cycles");
      set_store_ctrl(200, 32);
      network_delays(16, 16);
      store_stream(4, 0, store_rate);
      note($sformatf("%0.3f whole-line stores taken per cycle", store_rate));
      $display("FIGURE store_req_per_cycle %0.4f", store_rate);

      // Measure the same stores in window 5, an update-mode window
      note("whole-line stores to fresh lines of an update-mode window, STORE_CTRL threshold 127");
      set_store_ctrl(200, 127);
      store_stream(5, 0, update_rate);
      note($sformatf("%0.3f whole-line stores taken per cycle in update mode%s", update_rate, update_rate < 0.99 ? ", below the goal of 0.99" : ""));
      $display("FIGURE update_store_req_per_cycle %0.4f", update_rate);
      set_store_ctrl(256, 32);
      network_delays(14, 20);

      note("a store phase for activity");
      for (int i = 0; i < 256; i++) void'(store(4 + i % 4, 1000 + i, random_be()));
      wait_quiet("stores");
      ring_write(REG_STREAM_CTRL, STREAM_CTRL_RESET);
      get_delay_min = 6;
      get_delay_max = 40;
    endtask

    // Stores, puts and the two cache modes
    task test_stores();
      key_t key;
      longint seq;
      longint base;
      longint lag;

      note("coalesce eight stores into one put");
      for (int i = 0; i < 8; i++) void'(store(0, 200, chunk(i)));
      for (int i = 0; i < 6; i++) begin
        mask_t be = random_be() & ~64'h1;
        // Keep one byte where the mask held byte 0 alone
        void'(store(0, 201, be == 0 ? 64'h2 : be));
      end
      wait_drained("coalescing");
      for (int o = 200; o <= 201; o++)
        if (model.puts_of(line_key(0, o)) != 1) fail($sformatf("stores to line %0d left as %0d puts, expected one", o, model.puts_of(line_key(0, o))));

      note("close an entry by timeout");
      set_store_ctrl(100, 32);
      seq = store(0, 210, chunk(3));
      wait_drained("timeout");
      lag = model.lines[line_key(0, 210)].last_put - accepted_at[seq];
      note($sformatf("put left %0d cycles after the store with timeout 100", lag));
      if (lag < 100 || lag > 124) fail($sformatf("put left %0d cycles after its store, timeout is 100", lag));
      set_store_ctrl(0, 32);
      seq = store(0, 211, chunk(4));
      wait_drained("timeout 0");
      lag = model.lines[line_key(0, 211)].last_put - accepted_at[seq];
      if (lag < 1 || lag > 25) fail($sformatf("put left %0d cycles after its store, timeout is 0 (1 cycle)", lag));

      note("close the oldest entries past the threshold");
      set_store_ctrl(16'hFFFF, 4);
      base = cycle + 4;
      for (int i = 0; i < 6; i++) void'(store(0, 300 + i, chunk(i), base + 3 * i));
      wait_cycles(200);
      for (int i = 0; i < 6; i++) begin
        int expected = i < 2 ? 1 : 0;
        if (model.puts_of(line_key(0, 300 + i)) != expected)
          fail($sformatf("threshold 4: line %0d has %0d puts, expected %0d", i, model.puts_of(line_key(0, 300 + i)), expected));
      end
      if (model.lines[line_key(0, 300)].last_put > model.lines[line_key(0, 301)].last_put) fail("threshold closed a younger entry first");
      note("close the others by writing whole lines");
      for (int i = 2; i < 6; i++) void'(store(0, 300 + i, '1));
      wait_cycles(80);
      for (int i = 2; i < 6; i++)
        if (model.puts_of(line_key(0, 300 + i)) != 1) fail($sformatf("full line %0d did not close its entry", i));
      wait_drained("threshold");

      note("close by threshold in age order while every entry is taken");
      for (int i = 0; i < 64; i++) hold_put[line_key(3, 600 + i)] = 1;
      base = cycle + 4;
      for (int i = 0; i < 64; i++) void'(store(3, 600 + i, chunk(i), base + 4 * i));
      wait_quiet("threshold stores");
      wait_cycles(200);
      for (int i = 0; i < 64; i++) begin
        int expected = i < 60 ? 1 : 0;
        if (model.puts_of(line_key(3, 600 + i)) != expected)
          fail($sformatf("threshold 4 over 64 stores: store %0d has %0d puts, expected %0d", i, model.puts_of(line_key(3, 600 + i)), expected));
        else if (i > 0 && i < 60 && model.lines[line_key(3, 600 + i)].last_put < model.lines[line_key(3, 599 + i)].last_put)
          fail($sformatf("threshold 4 over 64 stores: store %0d closed before the older store %0d", i, i - 1));
      end
      for (int i = 0; i < 64; i++) release_held(line_key(3, 600 + i), 1, cycle + 2 + i);
      for (int i = 60; i < 64; i++) void'(store(3, 600 + i, '1));
      wait_drained("threshold over every entry");

      note("update mode keeps the line after a store");
      set_store_ctrl(32, 32);
      void'(load(0, 400));
      wait_quiet("update fill");
      void'(store(0, 400, chunk(2)));
      wait_drained("update put");
      wait_cycles(20);
      key = line_key(0, 400);
      begin
        int gets = model.gets_of(key);
        seq = load(0, 400);
        wait_quiet("update hit");
        if (model.gets_of(key) != gets) fail("update mode: the load after a store fetched the line again");
        if (completed_at[seq] - accepted_at[seq] != 7) fail($sformatf("update mode: hit after the put took %0d cycles", completed_at[seq] - accepted_at[seq]));
      end

      note("invalidate mode drops the line on a store");
      void'(load(3, 10));
      wait_quiet("invalidate fill");
      void'(store(3, 10, chunk(5)));
      wait_drained("invalidate put");
      key = line_key(3, 10);
      begin
        int gets = model.gets_of(key);
        void'(load(3, 10));
        wait_quiet("invalidate reload");
        if (model.gets_of(key) != gets + 1) fail("invalidate mode: the load after a store did not fetch the line again");
      end

      note("two stores across a put");
      set_store_ctrl(20, 32);
      key = line_key(0, 420);
      hold_put[key] = 1;
      void'(store(0, 420, 64'h0000_0000_0000_FFFF));
      wait_puts(key, 1);
      void'(store(0, 420, 64'h0000_0000_FFFF_FF00));
      wait_cycles(120);
      if (model.puts_of(key) != 1) fail("second put to a line left before the first was acknowledged");
      release_held(key, 1, cycle + 2);
      wait_drained("across a put");
      if (model.puts_of(key) != 2) fail($sformatf("two stores across a put gave %0d puts", model.puts_of(key)));

      note("second entries behind held puts, in the upper and then the lower half of the buffer");
      set_store_ctrl(8, 32);
      for (int pass = 0; pass < 2; pass++) begin
        longint first = 700 + 40 * pass;
        int lone[2] = '{31, 0};
        // Take the entries that are handed out first with spacer stores, so that this pass's second
        // entries land in the other half of the buffer
        if (pass == 1) begin
          for (int i = 0; i < 32; i++) begin
            hold_put[line_key(3, 800 + i)] = 1;
            void'(store(3, 800 + i, chunk(i)));
          end
          for (int i = 0; i < 32; i++) wait_puts(line_key(3, 800 + i), 1);
        end
        for (int i = 0; i < 32; i++) begin
          hold_put[line_key(3, first + i)] = 1;
          void'(store(3, first + i, chunk(i)));
        end
        for (int i = 0; i < 32; i++) wait_puts(line_key(3, first + i), 1);
        if (pass == 1) begin
          for (int i = 0; i < 32; i++) release_held(line_key(3, 800 + i), 1, cycle + 2 + i);
          for (int i = 0; i < 32; i++) while (model.lines[line_key(3, 800 + i)].live_puts > 0) @(posedge core_clk);
          wait_cycles(30);
        end
        for (int i = 0; i < 32; i++) void'(store(3, first + i, chunk(i + 1)));
        wait_quiet("second entries");
        wait_cycles(80);
        for (int i = 0; i < 32; i++)
          if (model.puts_of(line_key(3, first + i)) != 1) fail($sformatf("pass %0d: line %0d put its second entry while the first put was held", pass, i));
        // Acknowledge the newest line alone, then the oldest, then the rest newest first: each
        // acknowledgment may free only its own line's second entry
        foreach (lone[k]) begin
          release_held(line_key(3, first + lone[k]), 1, cycle + 2);
          wait_cycles(80);
          for (int i = 0; i < 32; i++) begin
            int expected = 1;
            for (int j = 0; j <= k; j++) if (lone[j] == i) expected = 2;
            if (model.puts_of(line_key(3, first + i)) != expected)
              fail($sformatf("pass %0d: line %0d has %0d puts after the acknowledgment of line %0d alone, expected %0d",
                             pass, i, model.puts_of(line_key(3, first + i)), lone[k], expected));
          end
        end
        for (int i = 30; i > 0; i--) release_held(line_key(3, first + i), 1, cycle + 33 - i);
        wait_drained("second entries");
        for (int i = 0; i < 32; i++)
          if (model.puts_of(line_key(3, first + i)) != 2) fail($sformatf("pass %0d: line %0d has %0d puts, expected 2", pass, i, model.puts_of(line_key(3, first + i))));
      end

      note("a store in the cycle its entry is issued (R3)");
      set_store_ctrl(32, 32);
      for (int d = -3; d <= 8; d++) begin
        base = cycle + 4;
        void'(store(0, 500 + d + 3, chunk(d + 3), base));
        void'(store(0, 500 + d + 3, chunk(d + 4) | chunk(d + 3), base + 33 + d));
        void'(load(0, 500 + d + 3, base + 36 + d));
        wait_quiet("R3 timeout");
      end
      for (int d = 0; d <= 8; d++) begin
        base = cycle + 4;
        void'(store(0, 520 + d, '1, base));
        void'(store(0, 520 + d, chunk(d), base + 1 + d));
        void'(load(0, 520 + d, base + 2 + d));
        wait_quiet("R3 full line");
      end
      wait_drained("R3");

      note("rewrite one line while hits keep their latency (R4)");
      for (int i = 0; i < 8; i++) void'(load(0, 600 + i));
      wait_quiet("R4 fills");
      put_delay_min = 150;
      put_delay_max = 250;
      base = cycle + 6;
      begin
        longint hits[$];
        for (int k = 0; k < 100; k++) begin
          void'(store(0, 700, chunk(k), base + 4 * k));
          if (k % 2 == 1) hits.push_back(load(0, 600 + (k / 2) % 8, base + 4 * k + 2));
        end
        wait_quiet("R4");
        foreach (hits[i])
          if (completed_at[hits[i]] - accepted_at[hits[i]] != 7)
            fail($sformatf("R4: hit %0d took %0d cycles while one line was rewritten", i, completed_at[hits[i]] - accepted_at[hits[i]]));
        if (cycle - base > 500) fail($sformatf("R4: 150 requests took %0d cycles", cycle - base));
      end
      put_delay_min = 6;
      put_delay_max = 40;
      wait_drained("R4 puts");

      note("back-to-back update-mode stores to one line (R5)");
      void'(load(0, 800));
      wait_quiet("R5 fill");
      for (int i = 0; i < 8; i++) void'(store(0, 800, chunk(i) | chunk(i + 1)));
      wait_drained("R5 put");
      wait_cycles(10);
      key = line_key(0, 800);
      begin
        int gets = model.gets_of(key);
        void'(load(0, 800));
        wait_quiet("R5 check");
        if (model.gets_of(key) != gets) fail("R5: the update-mode line was fetched again");
      end
      base = cycle + 4;
      void'(store(0, 800, chunk(1), base));
      void'(store(0, 800, chunk(2), base + 1));
      void'(store(0, 800, chunk(2) | chunk(3), base + 60));
      void'(store(0, 800, chunk(1), base + 61));
      wait_drained("R5 two puts");
      void'(load(0, 800));
      wait_quiet("R5 second check");

      note("stores and hits back to back keep their pace while an update-mode put waits");
      for (int i = 0; i < 5; i++) void'(load(0, 16'h900 + i));
      wait_quiet("paced fills");
      for (int trial = 0; trial < 4; trial++) begin
        longint burst[$];
        longint hits[$];
        // The put's cache update lets host requests go first for 15 cycles, and this burst is shorter
        base = cycle + 6;
        burst.push_back(store(0, 16'h900, '1, base));
        for (int k = 0; k < 6; k++) begin
          burst.push_back(store(0, 16'h920 + 8 * trial + k, chunk(k), base + 1 + 2 * k));
          hits.push_back(load(0, 16'h901 + k % 4, base + 2 + 2 * k));
          burst.push_back(hits[k]);
        end
        wait_quiet("paced burst");
        wait_drained("paced burst");
        if (model.puts_of(line_key(0, 16'h900)) != trial + 1) fail($sformatf("paced burst %0d: the whole-line store did not put", trial));
        foreach (burst[i])
          if (i > 0 && accepted_at[burst[i]] != accepted_at[burst[i - 1]] + 1)
            fail($sformatf("paced burst %0d: request %0d taken %0d cycles after the one before", trial, i, accepted_at[burst[i]] - accepted_at[burst[i - 1]]));
        foreach (hits[i])
          if (completed_at[hits[i]] - accepted_at[hits[i]] != 7)
            fail($sformatf("paced burst %0d: hit %0d took %0d cycles", trial, i, completed_at[hits[i]] - accepted_at[hits[i]]));
      end

      note("close all 64 entries by timeout, each holding part of a line");
      set_store_ctrl(400, 100);
      base = cycle + 4;
      begin
        longint stores[$];
        for (int i = 0; i < 64; i++) stores.push_back(store(0, 16'h6000 + 5 * i, chunk(i) | chunk(i + 3), base + 6 * i));
        wait_drained("64 entries");
        for (int i = 0; i < 64; i++) begin
          lag = model.lines[line_key(0, 16'h6000 + 5 * i)].last_put - accepted_at[stores[i]];
          if (lag < 400 || lag > 424) fail($sformatf("entry %0d put %0d cycles after its store, timeout is 400", i, lag));
        end
      end

      note("write 48 open entries in part twice, with stores to the others between, and none may close early");
      base = cycle + 4;
      begin
        longint stores[$];
        for (int i = 0; i < 48; i++) stores.push_back(store(0, 16'h6200 + 3 * i, chunk(i) | chunk(i + 3), base + 6 * i));
        for (int i = 0; i < 48; i++) void'(store(0, 16'h6200 + 3 * i, chunk(i + 1) | chunk(i + 5), base + 300 + 3 * i));
        wait_drained("48 entries written twice");
        for (int i = 0; i < 48; i++) begin
          lag = model.lines[line_key(0, 16'h6200 + 3 * i)].last_put - accepted_at[stores[i]];
          if (lag < 400 || lag > 424) fail($sformatf("entry %0d written twice put %0d cycles after its first store, timeout is 400", i, lag));
        end
      end

      note("rewrite a young entry that is alone, in every record slot");
      set_store_ctrl(60, 32);
      for (int i = 0; i < 80; i++) begin
        base = cycle + 4;
        void'(store(0, 16'h6800 + i, chunk(i), base));
        if (i >= 64) void'(store(0, 16'h6900 + i, '1, base + 1));
        void'(store(0, 16'h6800 + i, chunk(i + 1), base + 20));
        void'(store(0, 16'h6800 + i, 64'h1 << (8 * ((i + 2) % 8)), base + 30));
        wait_cycles(75);
      end
      wait_drained("young entries");
      for (int i = 0; i < 80; i++)
        if (model.puts_of(line_key(0, 16'h6800 + i)) != 1)
          fail($sformatf("three stores within 30 cycles to line %0d left as %0d puts, timeout is 60", i, model.puts_of(line_key(0, 16'h6800 + i))));

      note("fill the store buffer while commands are held back");
      set_store_ctrl(16, 32);
      for (int i = 0; i < 4; i++) void'(load(0, 16'h6400 + i));
      wait_quiet("hits for the full buffer");
      cmd_ready_low = 1;
      for (int i = 0; i < 90; i++) begin
        void'(store(0, 16'h6500 + 3 * i, random_be()));
        if (i % 10 == 0) void'(load(0, 16'h6400 + i % 4));
      end
      wait_cycles(400);
      if (host_queue.size() == 0) fail("90 stores to distinct lines were all taken while no put could leave");
      cmd_ready_low = 0;
      wait_drained("full store buffer");

      note("stores past a window's size take and give back every entry in turn");
      set_store_ctrl(8, 32);
      for (int i = 0; i < 64; i++) begin
        hold_put[line_key(0, 16'h6C00 + i)] = 1;
        void'(store(0, 16'h6C00 + i, chunk(i)));
      end
      for (int i = 0; i < 64; i++) wait_puts(line_key(0, 16'h6C00 + i), 1);
      // With every entry held, the entry that one acknowledgment frees is the only one a store can take
      for (int i = 0; i < 64; i++) begin
        hold_put[line_key(0, 16'h6D00 + i)] = 1;
        release_held(line_key(0, 16'h6C00 + i), 1, cycle + 2);
        void'(store(2, 64 + i, chunk(i)));
        void'(store(0, 16'h6D00 + i, chunk(i)));
        wait_puts(line_key(0, 16'h6D00 + i), 1);
      end
      for (int i = 0; i < 64; i++) release_held(line_key(0, 16'h6D00 + i), 1, cycle + 2 + i);
      wait_drained("size faults at every entry");
      set_store_ctrl(256, 32);
    endtask

    // Misses, fills, prefetch and errors
    task test_misses();
      key_t key;
      longint seq[$];
      int prefetches;

      note("scattered misses");
      get_delay_min = 5;
      get_delay_max = 60;
      for (int i = 0; i < 48; i++) void'(load(i % 3, random_range(2000, 2999)));
      wait_quiet("misses");

      note("two loads to one missing line");
      for (int g = 0; g < 7; g++) begin
        longint base = cycle + 4;
        void'(load(0, 1000 + 10 * g, base, g % 2 == 0 ? 8'h50 : -1));
        void'(load(0, 1000 + 10 * g, base + g, g % 2 == 0 ? 8'h50 : -1));
        wait_quiet("pair");
        if (model.gets_of(line_key(0, 1000 + 10 * g)) != 1)
          fail($sformatf("two loads %0d cycles apart gave %0d gets", g, model.gets_of(line_key(0, 1000 + 10 * g))));
      end

      note("prefetch stream within depth and size");
      prefetches = model.prefetch_count;
      for (int i = 0; i < 16; i++) void'(load(1, 2000 + i, cycle + 10 * i));
      wait_quiet("stream");
      if (model.prefetch_count == prefetches) fail("a stream of 16 loads in a window of depth 4 issued no prefetch");
      note($sformatf("%0d prefetch gets", model.prefetch_count - prefetches));
      for (int i = 58; i < 64; i++) void'(load(2, i, cycle + 12 * (i - 58)));
      void'(load(2, 64));
      wait_quiet("stream end");
      wait_drained("stream");
      ring_write(REG_STREAM_CTRL, 64'h800);
      ring_settle();
      prefetches = model.prefetch_count;
      for (int i = 0; i < 8; i++) void'(load(1, 2100 + i, cycle + 10 * i));
      wait_quiet("prefetch off");
      if (model.prefetch_count != prefetches) fail("prefetch gets with prefetch disabled");
      ring_write(REG_STREAM_CTRL, STREAM_CTRL_RESET);
      ring_settle();

      note("failed get");
      key = line_key(0, 1200);
      err_get[key] = 1;
      seq.delete();
      for (int i = 0; i < 3; i++) seq.push_back(load(0, 1200));
      wait_quiet("get error");
      foreach (seq[i]) if (completed_status[seq[i]] != 2) fail($sformatf("load waiting on a failed get completed with status %0d", completed_status[seq[i]]));
      seq.delete();
      seq.push_back(load(0, 1200));
      wait_quiet("after get error");
      if (model.gets_of(key) != 2) fail("the line of a failed get was not fetched again");
      if (completed_status[seq[0]] != 0) fail("load after a failed get did not return the line");

      note("fills to the set of a hit at each pipeline offset (R2)");
      get_delay_min = 6;
      get_delay_max = 12;
      for (int k = -3; k <= 8; k++)
        for (int i = 0; i < 4; i++) begin
          longint set_base = 16'h1000 + 20 + (k + 3) * 4 + i;
          key_t fill_key = line_key(0, set_base + 128 * 4);
          longint base;
          longint hit;
          for (int j = 0; j < 4; j++) void'(load(0, set_base + 128 * j));
          wait_quiet("R2 set");
          hold_get[fill_key] = 1;
          void'(load(0, set_base + 128 * 4));
          wait_gets(fill_key, 1);
          wait_cycles(4);
          base = cycle + 6;
          hit = load(0, set_base + 128 * i, base);
          void'(load(0, set_base + 128 * 5, base + 1));
          release_held(fill_key, 0, base + k);
          wait_quiet("R2");
          if (accepted_at[hit] != base) note($sformatf("R2 hit taken at %0d instead of %0d", accepted_at[hit], base));
        end
      get_delay_min = 6;
      get_delay_max = 40;

      note("a fill and an update-mode put to one bank while hits read it every cycle");
      for (int b = 0; b < 4; b++) begin
        for (int j = 0; j < 4; j++) void'(load(0, 16'h7000 + 4 * j + b));
        void'(load(0, 16'h7050 + b));
      end
      wait_quiet("bank hits");
      for (int trial = 0; trial < 16; trial++) begin
        int b = trial % 4;
        longint base;
        longint miss = 16'h7100 + 128 * trial + 4 * (8 + trial % 4) + b;
        key = line_key(0, miss);
        hold_get[key] = 1;
        void'(load(0, miss));
        wait_gets(key, 1);
        // Hit the bank in every cycle, so that its write register keeps whichever of the fill and
        // the update comes first until the hits end
        base = cycle + 6;
        for (int k = 0; k < 90; k++)
          if (k == 10) void'(store(0, 16'h7050 + b, '1, base + k));
          else void'(load(0, 16'h7000 + 4 * (k % 4) + b, base + k));
        release_held(key, 0, base + 4 + 6 * (trial / 2));
        wait_quiet("fill and update between hits");
        wait_drained("fill and update between hits");
        void'(load(0, miss));
        void'(load(0, 16'h7050 + b));
        wait_quiet("fill and update read back");
      end

      note("lines that differ from the cached ones in one tag bit must miss");
      for (int m = 1; m < 7; m++) map_window(1 << m, 16'(40 + m), 64'h0000_0100_0000_0000 * m, 4194304, 0, m[0]);
      ring_settle();
      // Load the four lines of a set one at a time, because lines that miss together all choose
      // the same invalid way, and each later fill would replace the one before it
      get_delay_min = 4;
      get_delay_max = 10;
      for (int t = 0; t < 88; t++) begin
        int bit_index = t / 4;
        longint set_index = 16 + t;
        longint step = bit_index < 12 ? 64'd1 << 19 : 64'd1 << 7;
        for (int j = 0; j < 4; j++) begin
          void'(load(0, set_index + j * step));
          wait_quiet("tag set");
          wait_cycles(4);
        end
        for (int j = 0; j < 4; j++) begin
          if (bit_index < 15) void'(load(0, (set_index + j * step) ^ (64'd1 << (7 + bit_index))));
          else void'(load(1 << (bit_index - 15), set_index + j * step));
        end
        wait_quiet("tag aliases");
      end
      get_delay_min = 6;
      get_delay_max = 40;

      note("a stream in each of 32 windows");
      for (int w = 0; w < 32; w++) map_window(32 + w, 16'(100 + w), 64'h0000_0200_0000_0000 + 64'h0000_0001_0000_0000 * w, 4096, 2, w[0]);
      ring_settle();

      note("restart eight streams back to back, in both orders, and each must fetch its depth");
      for (int round = 0; round < 3; round++) begin
        longint first = 1000 + 100 * round;
        for (int i = 0; i < 8; i++) void'(load(round == 1 ? 39 - i : 32 + i, first));
        wait_quiet("restarted streams");
        wait_cycles(200);
        wait_drained("restarted streams");
        for (int w = 32; w < 40; w++)
          for (int j = 1; j <= 2; j++)
            if (model.gets_of(line_key(w, first + j)) == 0)
              fail($sformatf("round %0d: the stream of window %0d fetched no line %0d after its miss", round, w, j));
      end

      prefetches = model.prefetch_count;
      for (int round = 0; round < 3; round++) begin
        for (int w = 0; w < 32; w++) void'(load(32 + w, 100 * round + 7));
        wait_quiet("streams");
      end
      if (model.prefetch_count == prefetches) fail("32 streams issued no prefetch");
      note($sformatf("%0d prefetch gets from 32 streams", model.prefetch_count - prefetches));
    endtask

    // Stores and loads around fills
    task test_merge();
      key_t key;
      longint base;

      note("store and load between a fill's merge and install (R1)");
      get_delay_min = 6;
      get_delay_max = 12;
      for (int g = 0; g <= 10; g++)
        for (int variant = 0; variant < 2; variant++) begin
          longint offset = 16'h2000 + 3 * g + 40 * variant;
          key = line_key(0, offset);
          hold_get[key] = 1;
          void'(load(0, offset));
          wait_gets(key, 1);
          wait_cycles(3);
          base = cycle + 6;
          release_held(key, 0, base);
          if (variant == 0) void'(store(0, offset, chunk(g), base + g));
          void'(load(0, offset, base + g + variant));
          void'(load(0, offset, base + g + 2));
          wait_quiet("R1");
        end
      wait_drained("R1 puts");
      for (int g = 0; g <= 10; g++) begin
        void'(load(0, 16'h2000 + 3 * g));
        void'(load(0, 16'h2000 + 3 * g + 40));
      end
      wait_quiet("R1 reread");

      note("write and reread eight lines (R6)");
      for (int window = 0; window < 4; window += 3) begin
        base = cycle;
        for (int round = 0; round < 12; round++)
          for (int i = 0; i < 8; i++) begin
            void'(store(window, 16'h300 + 5 * i, random_be()));
            void'(load(window, 16'h300 + 5 * i));
          end
        wait_quiet("R6", 6000);
        note($sformatf("192 requests to eight lines done in %0d cycles", cycle - base));
      end
      wait_drained("R6 puts");

      note("two entries of one line with a slow get outstanding");
      set_store_ctrl(8, 32);
      for (int variant = 0; variant < 2; variant++) begin
        int window = variant == 0 ? 0 : 3;
        longint offset = 16'h380 + variant;
        key = line_key(window, offset);
        hold_get[key] = 1;
        stale_snapshot[key] = 1;
        void'(load(window, offset));
        wait_gets(key, 1);
        void'(store(window, offset, 64'h0000_0000_0000_FFFF));
        wait_puts(key, 1);
        while (model.lines[key].live_puts > 0) @(posedge core_clk);
        wait_cycles(10);
        void'(store(window, offset, 64'h0000_0000_00FF_FF00));
        wait_cycles(60);
        if (model.puts_of(key) != 1) fail("the second entry's put left while the first entry waited on a live get");
        void'(load(window, offset));
        release_held(key, 0, cycle + 4);
        stale_snapshot.delete(key);
        wait_quiet("two entries");
        wait_drained("two entries");
        void'(load(window, offset));
        wait_quiet("two entries reread");
      end
      set_store_ctrl(256, 32);

      note("loads over an issued and an open entry of one line, held in S2 by a full completion queue");
      set_store_ctrl(24, 32);
      for (int trial = 0; trial < 2; trial++) begin
        longint offset = 16'h3C0 + trial;
        longint seqs[$];
        key = line_key(0, offset);
        void'(load(0, offset));
        for (int i = 0; i < 8; i++) void'(load(0, 16'h3C8 + i));
        wait_quiet("two entries fills");
        hold_put[key] = 1;
        void'(store(0, offset, chunk(0) | chunk(1)));
        wait_puts(key, 1);
        void'(store(0, offset, chunk(1) | chunk(2)));
        wait_cycles(4);
        // Alternate hits to other lines with loads of the line, starting on either, so that a load
        // of the line is the one that meets the full queue whatever its depth
        cpl_ready_low = 1;
        for (int i = 0; i < 12; i++) seqs.push_back(load(0, (i + trial) % 2 == 0 ? 16'h3C8 + i % 8 : offset));
        wait_cycles(60);
        cpl_ready_low = 0;
        wait_done(seqs, "loads over two entries with the put held", 300);
        if (model.puts_of(key) != 1) fail("the open entry put while the older put was held");
        release_held(key, 1, cycle + 2);
        wait_drained("two entries with a held put");
      end
      set_store_ctrl(256, 32);

      note("loads waiting on a get while completions are held and a store arrives");
      key = line_key(0, 16'h3A0);
      hold_get[key] = 1;
      cpl_ready_low = 1;
      for (int i = 0; i < 4; i++) void'(load(0, 16'h3A0));
      wait_gets(key, 1);
      void'(store(0, 16'h3A0, chunk(6)));
      for (int i = 0; i < 8; i++) void'(load(1, 16'h3B0 + i));
      wait_cycles(10);
      release_held(key, 0, cycle + 2);
      wait_cycles(60);
      cpl_ready_low = 0;
      wait_quiet("held completions");

      note("a load after its line's get response was taken, with the fill queued, must not see a later store");
      begin
        bit [31:0] entries = 0;
        for (int trial = 0; trial < 48 && entries != '1; trial++) begin
          int window = trial % 2 == 0 ? 0 : 3;
          longint held = 16'h200 + 2 * trial;
          longint queued = held + 1;
          key_t queued_key = line_key(window, queued);
          longint seqs[$];
          int fillers = trial % 32;

          // Occupy the lower get entries with held gets, so that the trials place the queued line's
          // get on every entry in turn, until the port has shown every get tag
          for (int i = 0; i < fillers; i++) begin
            hold_get[line_key(0, 16'h4000 + 32 * trial + i)] = 1;
            void'(load(0, 16'h4000 + 32 * trial + i));
          end
          hold_get[queued_key] = 1;
          void'(load(window, queued));
          wait_gets(queued_key, 1);
          foreach (responses[i]) if (responses[i].key == queued_key && !responses[i].put) entries[responses[i].tag[4:0]] = 1;
          for (int i = 0; i < fillers; i++) release_held(line_key(0, 16'h4000 + 32 * trial + i), 0, cycle + 2 + i);
          while (model.outstanding_loads() > 1) @(posedge core_clk);

          // Let another fill's waiting loads fill the completion queue, so that the queued line's
          // response waits in the response queue after the port has taken it
          hold_get[line_key(window, held)] = 1;
          cpl_ready_low = 1;
          for (int i = 0; i < 6; i++) void'(load(window, held));
          wait_gets(line_key(window, held), 1);
          release_held(line_key(window, held), 0, cycle + 2);
          wait_cycles(20);
          base = cycle + 4;
          release_held(queued_key, 0, base);
          seqs.push_back(load(window, queued, base + trial % 4));
          void'(store(window, queued, chunk(trial) | chunk(trial + 3), base + trial % 4 + 1));
          wait_cycles(40);
          if (model.lines[queued_key].live_gets != 0) fail("the queued get response was not taken while the completion queue was full");
          cpl_ready_low = 0;
          wait_done(seqs, "load after a taken response", 2000);
          wait_quiet("load after a taken response");
        end
        if (entries != '1) note($sformatf("queued gets reached only entries 0x%08h", entries));
      end
      get_delay_min = 6;
      get_delay_max = 40;
    endtask

    // Register ring
    task test_ring();
      bit [63:0] saved;
      bit [15:0] words[6];
      int id;
      int windows[] = '{8, 9, 10, 31, 64, 100, 127};
      key_t key;
      longint base;

      note("write and read every register");
      ring_write(REG_DESC_BASE, 64'hFEDC_BA98_7654_3210);
      ring_check(REG_DESC_BASE);
      ring_write(REG_REGION_BASE, '1);
      ring_check(REG_REGION_BASE);
      ring_write(REG_REGION_BASE, REGION);
      ring_check(REG_REGION_BASE);
      ring_write(REG_STREAM_CTRL, '1);
      ring_check(REG_STREAM_CTRL);
      ring_write(REG_STREAM_CTRL, STREAM_CTRL_RESET);
      ring_check(REG_STREAM_CTRL);
      ring_write(REG_STORE_CTRL, '1);
      ring_check(REG_STORE_CTRL);
      ring_write(REG_STORE_CTRL, STORE_CTRL_RESET);
      ring_check(REG_STORE_CTRL);
      foreach (windows[i]) begin
        ring_write(REG_DESC_BASE, random64() & 64'h0000_FFFF_FFFF_FFC0);
        ring_write(8'(windows[i]), random64() & 64'h7FFF_FFFF_FFFF_FFFF);
        ring_check(8'(windows[i]));
      end
      ring_check(8'd0);
      ring_check(8'd3);
      foreach (windows[i]) if (i > 0) begin
        ring_write(8'(windows[i]), descriptor(16'd9, 8, 0, 0, 0));
        ring_check(8'(windows[i]));
      end
      for (int a = 8'h84; a <= 8'hFF; a += 11) begin
        if (a >= 8'h90 && a <= 8'h94) continue;
        ring_write(8'(a), random64());
        ring_check(8'(a));
      end
      ring_check(REG_STATUS);
      ring_check(REG_RSP_DROPPED);
      ring_check(REG_PROTOCOL_ERR);
      ring_check(REG_PUT_ERR_COUNT);

      note("frames back to back, cut short, already taken and for another station");
      begin
        longint refused = ring_not_taken;
        int first;
        ring_frame_words(1, 6'd1, REG_DESC_BASE, 64'h1234_0000_0000_0040, 0, words);
        first = ring_push(words);
        ring_frame_words(1, 6'd1, REG_DESC_BASE, 64'h5678_0000_0000_0080, 0, words);
        id = ring_push(words);
        ring_wait(id);
        if (ring_not_taken == refused) note("both back-to-back frames were taken");
        ring_write(REG_DESC_BASE, 64'h5678_0000_0000_0080);
        ring_check(REG_DESC_BASE);
        ring_frame_words(1, 6'd1, REG_DESC_BASE, 64'h0000_0000_0000_1000, 0, words);
        id = ring_push(words, 3);
        ring_frame_words(1, 6'd1, 8'h84, 64'h55, 0, words);
        first = ring_push(words);
        ring_wait(first);
        if (ring_taken[id]) fail("a frame cut short by a new first word was taken");
        ring_check(REG_DESC_BASE);
        ring_frame_words(1, 6'd1, REG_DESC_BASE, 64'h0000_0000_0000_2000, 1, words);
        id = ring_push(words);
        ring_wait(id);
        ring_frame_words(1, 6'd2, REG_DESC_BASE, 64'h0000_0000_0000_3000, 0, words);
        id = ring_push(words);
        ring_wait(id);
        ring_frame_words(0, 6'd5, REG_STATUS, 64'h0000_0000_0000_3000, 0, words);
        id = ring_push(words);
        ring_wait(id);
        ring_check(REG_DESC_BASE);
      end

      note("region, window and size faults");
      map_window(9, 16'd4, 64'h0000_0009_0000_0000, 0, 0, 0);
      map_window(10, 16'd4, 64'h0000_000A_0000_0000, 23'h7F_FFFF, 0, 1);
      map_window(11, 16'd4, 64'h0000_000B_0000_0000, 5, 0, 1);
      ring_settle();
      void'(send(0, host_address(0, 5) ^ (64'h1 << 35), 0, 0));
      void'(send(1, host_address(0, 5) ^ (64'h1 << 63), '1, random_line()));
      void'(load(12, 0));
      void'(store(12, 1, chunk(1)));
      void'(load(9, 0));
      void'(store(9, 0, chunk(0)));
      void'(load(11, 4));
      void'(load(11, 5));
      void'(store(11, 5, chunk(2)));
      void'(store(11, 4, chunk(2)));
      void'(load(10, 4194303));
      void'(store(10, 4194303, chunk(7)));
      void'(load(2, 64));
      void'(load(2, 63));
      wait_quiet("faults");
      ring_check(REG_FAULT_COUNT);

      note("remap a window with stores and gets in flight (R7)");
      map_window(5, 16'd5, 64'h0000_0050_0000_0000, 4096, 0, 1);
      ring_settle();
      set_store_ctrl(24, 32);
      for (int i = 0; i < 6; i++) begin
        key = line_key(5, 100 + i);
        hold_get[key] = 1;
        void'(load(5, 100 + i));
      end
      for (int i = 0; i < 6; i++) begin
        key = line_key(5, 200 + i);
        hold_put[key] = 1;
        void'(store(5, 200 + i, random_be()));
      end
      for (int i = 0; i < 4; i++) void'(store(5, 300 + i, random_be()));
      wait_puts(line_key(5, 205), 1);
      saved = model.cfg.desc_base;
      ring_write(REG_DESC_BASE, 64'h0000_0060_0000_0000);
      ring_write(8'd5, descriptor(16'd6, 4096, 0, 1));
      note("descriptor write taken; the fence waits for held responses");
      begin
        longint others[$];
        for (int i = 0; i < 4; i++) others.push_back(load(0, 16'h4000 + i));
        wait_done(others, "other window during the fence", 2000);
      end
      begin
        bit taken;
        bit [63:0] unused;
        for (int i = 0; i < 3; i++) begin
          ring_attempt(1, REG_DESC_BASE, 64'h0000_0060_0000_0000, taken, unused);
          if (taken) fail("a ring frame was taken while a descriptor fence waited for its window's entries");
          repeat (4) @(posedge ring_clk);
        end
      end
      for (int i = 0; i < 6; i++) begin
        release_held(line_key(5, 100 + i), 0, cycle + 3 * i + 1);
        release_held(line_key(5, 200 + i), 1, cycle + 3 * i + 2);
      end
      ring_settle();
      if (model.cfg.desc[5].node != 6) fail("the remap did not reach the model");
      note("requests after the fence use the new mapping");
      for (int i = 0; i < 6; i++) void'(load(5, 100 + i));
      for (int i = 0; i < 4; i++) void'(store(5, 300 + i, random_be()));
      wait_quiet("after remap");
      wait_drained("after remap");
      set_store_ctrl(256, 32);

      note("descriptor write while the next request meets an open entry");
      set_store_ctrl(16'hFFFF, 32);
      for (int d = 0; d < 4; d++) begin
        void'(store(0, 16'h4100 + d, chunk(d)));
        void'(load(0, 16'h4100 + d));
        wait_quiet("open entry");
        base = cycle + 20 * d;
        void'(store(0, 16'h4100 + d, chunk(d + 1), base));
        void'(load(0, 16'h4100 + d, base));
        void'(store(0, 16'h4100 + d, chunk(d + 2), base));
        map_window(0, 16'd1, 64'h0000_0001_0000_0000, 4194304, 0, d[0]);
        ring_settle();
        wait_quiet("fence with open entry", 4000);
      end
      map_window(0, 16'd1, 64'h0000_0001_0000_0000, 4194304, 0, 1);
      ring_settle();
      set_store_ctrl(256, 32);
      wait_drained("fences");

      note("remap while a prefetch stream is held back");
      cmd_ready_low = 1;
      for (int i = 0; i < 3; i++) void'(load(1, 3000 + i));
      wait_cycles(30);
      fork
        begin
          ring_write(REG_DESC_BASE, 64'h0000_0070_0000_0000);
          ring_write(8'd1, descriptor(16'd7, 4096, 4, 0));
        end
        begin
          wait_cycles(200);
          cmd_ready_low = 0;
        end
      join
      ring_settle();
      wait_quiet("held stream");
      for (int i = 0; i < 10; i++) void'(load(1, 3000 + i));
      wait_quiet("after stream remap");
      ring_write(REG_DESC_BASE, saved);
    endtask

    // Core reset in mid-traffic
    task reset_core(string what, bit write, output longint seq);
      @(posedge core_clk);
      #(period_ns - 0.2) core_rst_n = 0;
      note($sformatf("core reset asserted (%s)", what));
      host_queue.delete();
      if (write) seq = store(7, 3, chunk(1));
      else seq = load(0, 90);
      if (responses.size() > 0) responses[0].due = cycle;
      else bogus_response(8'h1E);
      wait_cycles(40);
      #0.25 core_rst_n = 1;
      release_cycle = cycle + 1;
      first_ready_cycle = -1;
      first_taken_seq = -1;
    endtask

    task check_first_request();
      wait_cycles(4);
      if (first_taken_seq < 0) fail("no request was taken in the first cycles after the core reset");
      else if (accepted_at[first_taken_seq] != first_ready_cycle) fail("the request held through the core reset was not taken in the first ready cycle");
    endtask

    task wait_ready();
      while (first_ready_cycle <= release_cycle) @(posedge core_clk);
      note($sformatf("host_req_ready rose %0d cycles after release", first_ready_cycle - release_cycle));
    endtask

    task test_core_reset();
      longint seq;
      bit [63:0] status;
      bit ring_done_flag = 0;

      note("traffic with slow responses");
      get_delay_min = 600;
      get_delay_max = 2800;
      put_delay_min = 600;
      put_delay_max = 2800;
      set_store_ctrl(16, 32);
      for (int i = 0; i < 60; i++) begin
        if (random_below(2) == 0) void'(load(random_below(4), random_below(32)));
        else void'(store(random_below(4), random_below(32), random_be()));
      end
      wait_cycles(300);
      for (int i = 0; i < 20; i++) void'(load(0, 40 + i));
      wait_cycles(2);

      note("ring write sent into the core reset (R9), valid held on both inputs (R10)");
      fork
        begin
          ring_write(REG_STREAM_CTRL, 64'h1501);
          ring_done_flag = 1;
        end
      join_none
      reset_core("first", 0, seq);
      wait_ready();
      check_first_request();
      while (!ring_done_flag) @(posedge core_clk);
      ring_check(REG_STREAM_CTRL);
      ring_check(REG_DESC_BASE);
      ring_check(REG_REGION_BASE);
      ring_check(REG_STORE_CTRL);
      ring_check(8'd0);
      ring_check(8'd1);
      ring_read(REG_STATUS, status);
      if (!status[1]) fail("STATUS does not show the drain after core reset");
      ring_check(REG_FAULT_COUNT);

      note("remap and queue traffic inside the drain");
      ring_write(REG_REGION_BASE, REGION);
      map_window(0, 16'd1, 64'h0000_0001_0000_0000, 4194304, 0, 1);
      map_window(3, 16'd1, 64'h0000_0004_0000_0000, 1024, 0, 0);
      ring_sync();
      ring_check(REG_RSP_DROPPED);
      for (int i = 0; i < 10; i++) void'(store(0, 40 + i, random_be()));
      for (int i = 0; i < 10; i++) void'(load(0, 30 + i));
      wait_cycles(400);

      note("second core reset with late responses pending (R8)");
      reset_core("second", 1, seq);
      wait_ready();
      check_first_request();
      get_delay_min = 6;
      get_delay_max = 40;
      put_delay_min = 6;
      put_delay_max = 40;
      ring_check(REG_FAULT_COUNT);
      ring_write(REG_REGION_BASE, REGION);
      map_window(0, 16'd1, 64'h0000_0001_0000_0000, 4194304, 0, 1);
      map_window(1, 16'd2, 64'h0000_0002_0000_0000, 4096, 4, 0);
      map_window(2, 16'd3, 64'h0000_0000_8000_0000, 64, 2, 1);
      map_window(3, 16'd1, 64'h0000_0004_0000_0000, 1024, 0, 0);
      ring_sync();
      for (int i = 0; i < 10; i++) void'(load(0, 30 + i));
      for (int i = 0; i < 10; i++) void'(store(3, i, random_be()));
      while (cycle < release_cycle + 4000) @(posedge core_clk);
      note($sformatf("%0d late responses delivered after the resets", stale_delivered));
      ring_check(REG_RSP_DROPPED);
      ring_settle();

      note("traffic after the drain on the same lines");
      for (int i = 0; i < 40; i++) begin
        if (random_below(2) == 0) void'(load(random_below(4), random_below(32)));
        else void'(store(random_below(4), random_below(32), random_be()));
      end
      wait_quiet("after resets");
    endtask

    // Ring reset in mid-frame
    task test_ring_reset();
      bit [15:0] words[6];
      int id;
      longint completions;

      note("host traffic during the ring resets");
      for (int i = 0; i < 400; i++) begin
        if (random_below(3) == 0) void'(store(random_below(4), random_below(64), random_be(), cycle + 2 * i));
        else void'(load(random_below(4), random_below(64), cycle + 2 * i));
      end
      completions = loads_completed;

      note("ring reset in the middle of a frame");
      ring_frame_words(1, 6'd1, REG_STREAM_CTRL, 64'h0C01, 0, words);
      @(posedge ring_clk);
      id = ring_push(words);
      repeat (3) @(posedge ring_clk);
      #1.3 ring_rst_n = 0;
      ring_wait(id);
      if (ring_taken[id]) fail("a frame cut by a ring reset was taken");
      ring_frame_words(1, 6'd1, REG_STREAM_CTRL, 64'h0D01, 0, words);
      id = ring_push(words);
      ring_wait(id);
      if (ring_taken[id]) fail("a frame was taken during a ring reset");
      repeat (6) @(posedge ring_clk);
      if (loads_completed == completions) fail("no host completion while the ring was in reset");

      note("frame in the first ring cycle after the reset");
      ring_frame_words(1, 6'd1, REG_STREAM_CTRL, 64'h0E01, 0, words);
      @(posedge ring_clk);
      id = ring_push(words);
      #1.0 ring_rst_n = 1;
      ring_wait(id);
      note($sformatf("first frame after the ring reset came back %s", ring_taken[id] ? "taken" : "not taken"));
      ring_write(REG_STREAM_CTRL, 64'h0E01);
      ring_check(REG_STREAM_CTRL);

      note("ring reset just after a write was taken");
      ring_write(REG_STORE_CTRL, 64'h20_0080);
      #0.7 ring_rst_n = 0;
      repeat (5) @(posedge ring_clk);
      #0.9 ring_rst_n = 1;
      ring_write(REG_STORE_CTRL, 64'h20_0080);
      ring_check(REG_STORE_CTRL);
      ring_check(REG_REGION_BASE);
      ring_check(8'd0);
      wait_quiet("traffic");
      ring_write(REG_STREAM_CTRL, STREAM_CTRL_RESET);
      ring_write(REG_STORE_CTRL, STORE_CTRL_RESET);
    endtask

    // Random mixed traffic
    task test_random();
      int requests = 2500;
      note("random traffic");
      map_window(6, 16'd6, 64'h0000_0066_0000_0000, 200, 3, 0);
      map_window(7, 16'd6, 64'h0000_0077_0000_0000, 1 << 16, 1, 1);
      ring_settle();
      set_store_ctrl(random_range(4, 80), random_range(2, 40));
      get_delay_min = 2;
      get_delay_max = 120;
      put_delay_min = 2;
      put_delay_max = 120;
      get_err_percent = 2;
      put_err_percent = 1;
      cpl_ready_percent = 70;
      cmd_ready_percent = 75;
      for (int i = 0; i < requests; i++) begin
        int kind = random_below(100);
        int window;
        longint offset;
        case (random_below(8))
          0, 1, 2: window = 0;
          3: window = 1;
          4: window = 3;
          5: window = 6;
          6: window = 7;
          default: window = 2;
        endcase
        offset = random_below(10) == 0 ? random_range(0, 300) : random_range(0, 40);
        if (random_below(50) == 0) window = 13;
        if (kind < 55) void'(load(window, offset, cycle + i / 2));
        else void'(store(window, offset, random_be(), cycle + i / 2));
        if (i % 500 == 250) begin
          wait_cycles(random_range(50, 400));
          note("mode change with traffic in flight");
          map_window(7, 16'd6, 64'h0000_0077_0000_0000, 1 << 16, 1, random_below(2));
          ring_settle();
        end
      end
      wait_quiet("random", 30000);
      cpl_ready_percent = 100;
      cmd_ready_percent = 100;
      get_err_percent = 0;
      put_err_percent = 0;
    endtask

    // Responses that fit no command, and the protocol model's cases
    task test_protocol();
      key_t key;
      longint base;

      note("responses with tags of no live entry");
      wait_drained("before bogus responses");
      bogus_response(8'h05);
      bogus_response(8'h1F, 1);
      bogus_response(8'h40);
      bogus_response(8'hC3);
      bogus_response(8'h25);
      bogus_response(8'h87);
      bogus_response(8'hBF, 1);
      for (int i = 0; i < 140; i++) begin
        bit [7:0] tag = i < 80 ? {2'b10, 6'(random_below(64))} : 8'(random_below(256));
        bogus_response(tag, random_below(4) == 0);
        if (i % 8 == 7) wait_drained("bogus responses");
      end
      wait_drained("bogus responses");
      ring_check(REG_RSP_DROPPED);
      ring_check(REG_PROTOCOL_ERR);
      ring_check(REG_PUT_ERR_COUNT);
      for (int i = 0; i < 8; i++) void'(load(0, 16'h5000 + i));
      for (int i = 0; i < 8; i++) void'(store(0, 16'h5000 + i, random_be()));
      wait_drained("traffic after bogus responses");

      note("store waiting at a descriptor fence while its line's entry must be issued");
      set_store_ctrl(16'hFFFF, 32);
      for (int trial = 0; trial < 4; trial++) begin
        longint offset = 16'h5100 + 4 * trial;
        void'(store(0, offset, chunk(0)));
        void'(store(0, offset + 1, chunk(0)));
        wait_quiet("open entries");
        base = cycle + 10 + 13 * trial;
        for (int i = 0; i < 40; i++) begin
          void'(store(0, offset + i % 2, chunk(i), base + 4 * i));
          void'(load(0, offset + i % 2, base + 4 * i + 1));
        end
        map_window(0, 16'd1, 64'h0000_0001_0000_0000, 4194304, 0, trial[0]);
        ring_settle();
        wait_quiet("fence with waiting store", 4000);
      end
      // Close entries opened after the last fence with one more fence, because the timeout of an
      // open entry is the one in force when it opened
      map_window(0, 16'd1, 64'h0000_0001_0000_0000, 4194304, 0, 1);
      ring_settle();
      set_store_ctrl(256, 32);
      wait_drained("fence puts");

      note("two entries of one line merged in order around a fill");
      set_store_ctrl(8, 32);
      for (int k = 0; k < 12; k++) begin
        int window = k % 2 == 0 ? 0 : 3;
        longint offset = 16'h200 + k;
        key = line_key(window, offset);
        hold_get[key] = 1;
        stale_snapshot[key] = 1;
        void'(load(window, offset));
        wait_gets(key, 1);
        void'(store(window, offset, 64'h0000_0000_FFFF_FFFF));
        wait_puts(key, 1);
        while (model.lines[key].live_puts > 0) @(posedge core_clk);
        void'(store(window, offset, 64'h0000_FFFF_FFFF_0000));
        wait_cycles(20);
        base = cycle + 6;
        release_held(key, 0, base);
        stale_snapshot.delete(key);
        void'(load(window, offset, base + k / 2 - 3));
        if (k % 4 == 3) void'(store(window, offset, 64'h00FF_FF00_0000_0000, base + k / 2 - 2));
        void'(load(window, offset, base + k / 2));
        wait_quiet("ordered merge");
        wait_drained("ordered merge");
        void'(load(window, offset));
        wait_quiet("ordered merge reread");
      end
      set_store_ctrl(256, 32);

      note("waiting loads while their get entry could be reused");
      for (int round = 0; round < 2; round++) begin
        key = line_key(0, 16'h5300 + round);
        cpl_ready_low = 1;
        for (int i = 0; i < 4; i++) void'(load(0, 16'h5300 + round));
        wait_gets(key, 1);
        for (int i = 0; i < 40; i++) void'(load(round == 0 ? 0 : 1, 16'h5400 + 64 * round + i));
        wait_cycles(150);
        cpl_ready_low = 0;
        wait_quiet("reused entries");
      end
    endtask

    // Back-pressure on the completion and command ports
    longint fresh_miss = 16'h40;
    longint fresh_stream = 16'h100;
    longint fresh_store = 32'h1_0000;

    // Offer mixed traffic, one request a cycle
    task offer_mixed(int count);
      longint base = cycle + 2;
      for (int i = 0; i < count; i++)
        case (random_below(7))
          0, 1: void'(load(0, 16'h7000 + random_below(16), base + i));
          2: begin
            void'(load(1, fresh_stream, base + i));
            fresh_stream += 8;
          end
          3: void'(load(0, 16'h7100 + random_below(64), base + i));
          4: void'(store(0, 16'h7100 + random_below(64), random_be(), base + i));
          5: void'(store(3, 16'h380 + random_below(32), random_be(), base + i));
          default: void'(load(3, 16'h380 + random_below(32), base + i));
        endcase
    endtask

    // Load the paced lines so that the next loads of them hit
    task refill_paced(string what);
      for (int i = 0; i < 16; i++) void'(load(0, 16'h7000 + i));
      wait_quiet({what, " refill"});
      wait_drained({what, " refill"});
      wait_cycles(20);
    endtask

    // Offer hits back to back with whole-line stores between, and hold completions to their pace
    task paced_hits(string what, int count);
      longint base;
      refill_paced(what);
      base = cycle + 4;
      pace_loads.delete();
      cpl_pace_edges = 0;
      for (int i = 0; i < count; i++)
        if (i % 4 == 3) begin
          void'(store(3, fresh_miss, '1, base + i));
          fresh_miss++;
        end
        else pace_loads.push_back(load(0, 16'h7000 + i % 16, base + i));
      wait_quiet(what);

      // Check the hit latency where completions are not held, else the pace
      if (!cpl_ready_toggle) begin
        int late = 0;
        foreach (pace_loads[i]) if (completed_at[pace_loads[i]] - accepted_at[pace_loads[i]] != 7) late++;
        note($sformatf("%s: %0d hits, %0d not completed after 7 cycles", what, pace_loads.size(), late));
        if (late > 0) fail($sformatf("%s: %0d of %0d hits did not complete after 7 cycles", what, late, pace_loads.size()));
      end
      else begin
        note($sformatf("%s: %0d ready edges with two or more hit completions owed, each a transfer", what, cpl_pace_edges));
        if (cpl_pace_edges < count / 4) fail($sformatf("%s: only %0d ready edges found hit completions owed", what, cpl_pace_edges));
      end
      pace_loads.delete();
    endtask

    // Back puts and gets up behind a low net_cmd_ready, then release it steady or toggling
    task command_backlog(string what, bit toggle);
      key_t ordered = line_key(0, fresh_store);
      longint ordered_offset = fresh_store;
      longint taken;
      longint commands;
      int offered = 26;
      fresh_store++;
      cmd_ready_low = 1;
      wait_cycles(2);
      taken = requests_taken;
      commands = model.get_count + model.put_count;

      // Queue the stores first, so that the misses behind them fill the get queue
      for (int i = 0; i < 6; i++) begin
        void'(store(0, fresh_store, '1));
        fresh_store++;
      end
      for (int k = 0; k < 3; k++) void'(store(0, ordered_offset, k == 1 ? chunk(k) | chunk(k + 1) : '1));
      for (int i = 0; i < 16; i++) begin
        void'(load(3, fresh_miss));
        fresh_miss++;
      end
      void'(load(0, 16'h7000));
      wait_cycles(200);

      // Check that the port backs up
      if (model.get_count + model.put_count != commands) fail($sformatf("%s: a command was taken while net_cmd_ready was low", what));
      if (net_cmd_valid !== 1'b1) fail($sformatf("%s: no command offered after 200 cycles with net_cmd_ready low", what));
      if (requests_taken - taken >= offered || host_req_ready !== 1'b0)
        fail($sformatf("%s: %0d of %0d requests taken and host_req_ready %b with the command port held", what, requests_taken - taken, offered, host_req_ready));
      note($sformatf("%s: %0d of %0d requests taken while commands backed up", what, requests_taken - taken, offered));

      // Release, and require the first five ready edges to transfer
      cmd_pace_owed = 5;
      cmd_pace_started = 0;
      cmd_ready_toggle = toggle;
      cmd_ready_low = 0;
      wait_quiet(what);
      wait_drained(what);
      if (cmd_pace_owed != 0) fail($sformatf("%s: %0d owed commands never met a ready edge", what, cmd_pace_owed));
      cmd_pace_owed = 0;
      if (model.puts_of(ordered) < 1 || model.puts_of(ordered) > 3) fail($sformatf("%s: three stores to one line gave %0d puts", what, model.puts_of(ordered)));
    endtask

    // Hold completions until the block stops taking loads, then release them
    task completion_hold(string what, bit mixed);
      longint taken;
      int offered = 40;
      if (!mixed) refill_paced(what);
      cpl_ready_low = 1;
      wait_cycles(2);
      taken = requests_taken;
      if (mixed) offer_mixed(offered);
      else for (int i = 0; i < offered; i++) void'(load(0, 16'h7000 + i % 16));
      wait_cycles(200);

      // Check that loads stop being taken
      if (host_cpl_valid !== 1'b1) fail($sformatf("%s: no completion offered after 200 cycles with host_cpl_ready low", what));
      if (requests_taken - taken >= offered || host_req_ready !== 1'b0)
        fail($sformatf("%s: %0d of %0d requests taken and host_req_ready %b with completions held", what, requests_taken - taken, offered, host_req_ready));
      note($sformatf("%s: %0d of %0d requests taken while completions were held", what, requests_taken - taken, offered));

      // Release with host_cpl_ready steady at 1. At most four of the loads taken are still in S0 to S2,
      // and the rest wait as completions, so that many ready edges in a row must transfer.
      if (!mixed) begin
        cpl_pace_owed = requests_taken - taken - 4;
        cpl_pace_started = 0;
        note($sformatf("%s: the first %0d ready edges after the release must transfer", what, cpl_pace_owed));
      end
      cpl_ready_low = 0;
      wait_quiet(what);
      wait_drained(what);
      if (cpl_pace_owed != 0) fail($sformatf("%s: %0d owed completions never met a ready edge", what, cpl_pace_owed));
      cpl_pace_owed = 0;
    endtask

    // Hold both ports low with completions and commands waiting
    task hold_both(string what);
      cpl_ready_low = 1;
      cmd_ready_low = 1;
      wait_cycles(2);

      // Leave the get queue room, so that the hits behind the misses reach the completion port
      for (int i = 0; i < 6; i++) begin
        void'(store(0, fresh_store, '1));
        fresh_store++;
      end
      for (int i = 0; i < 3; i++) begin
        void'(load(3, fresh_miss));
        fresh_miss++;
      end
      for (int i = 0; i < 12; i++) void'(load(0, 16'h7000 + i));
      wait_cycles(150);
      if (host_cpl_valid !== 1'b1 || net_cmd_valid !== 1'b1)
        fail($sformatf("%s: host_cpl_valid %b and net_cmd_valid %b after 150 cycles with both readys low", what, host_cpl_valid, net_cmd_valid));
    endtask

    // Remap the windows after a core reset, while the drain runs
    task remap_windows();
      ring_write(REG_REGION_BASE, REGION);
      map_window(0, 16'd1, 64'h0000_0001_0000_0000, 4194304, 0, 1);
      map_window(1, 16'd2, 64'h0000_0002_0000_0000, 4096, 4, 0);
      map_window(2, 16'd3, 64'h0000_0000_8000_0000, 64, 2, 1);
      map_window(3, 16'd1, 64'h0000_0004_0000_0000, 1024, 0, 0);
      ring_write(REG_STORE_CTRL, {41'b0, 7'd8, 16'd16});
      ring_sync();
    endtask

    // Fill the command egress inside the drain and check that it leaves at the drain's end
    task drain_end_backlog(string what, bit toggle);
      longint first_valid;
      longint taken;
      int offered = 18;
      taken = requests_taken;
      for (int i = 0; i < 6; i++) begin
        void'(store(0, fresh_store, '1));
        fresh_store++;
      end
      for (int i = 0; i < 12; i++) begin
        void'(load(3, fresh_miss));
        fresh_miss++;
      end
      while (cycle < release_cycle + 4000) @(posedge core_clk);

      // Four gets wait in the get queue, and the next miss holds the pipeline
      if (requests_taken - taken >= offered || host_req_ready !== 1'b0)
        fail($sformatf("%s: %0d of %0d requests taken and host_req_ready %b near the drain's end", what, requests_taken - taken, offered, host_req_ready));
      note($sformatf("%s: %0d of %0d requests taken inside the drain", what, requests_taken - taken, offered));
      cmd_pace_owed = 5;
      cmd_pace_started = 0;
      cpl_ready_toggle = toggle;
      cmd_ready_toggle = toggle;
      cmd_ready_phase = 0;
      while (net_cmd_valid !== 1'b1 && cycle < release_cycle + 4300) @(posedge core_clk);
      first_valid = cycle - release_cycle;
      note($sformatf("%s: net_cmd_valid rose %0d cycles after the core reset", what, first_valid));
      if (first_valid > 4096 + 16) fail($sformatf("%s: commands waiting at the drain's end left only %0d cycles after the core reset", what, first_valid));
      wait_quiet(what);
      wait_drained(what);
      if (cmd_pace_owed != 0) fail($sformatf("%s: %0d owed commands never met a ready edge", what, cmd_pace_owed));
      cmd_pace_owed = 0;
      cpl_ready_toggle = 0;
      cmd_ready_toggle = 0;
    endtask

    // Answer commands as early as the network allows, with both readys random
    longint fresh_early = 32'h2_0000;

    task early_answers(string what, int delay_max, int min_chains);
      longint responses_before;
      longint chains_before;
      longint commands_before;
      longint commands;
      longint base;
      refill_paced(what);
      commands_before = model.get_count + model.put_count;
      responses_before = early_responses;
      chains_before = early_put_chains;
      ack_to_put_min = -1;
      early_ack_at.delete();
      get_delay_min = 0;
      get_delay_max = delay_max;
      put_delay_min = 0;
      put_delay_max = delay_max;
      cpl_ready_percent = 70;
      cmd_ready_percent = 80;

      // Offer hits, misses, loads of four lines in each mode and bursts of stores to one of them
      base = cycle + 2;
      for (int i = 0; i < 600; i++) begin
        int window = random_below(2) == 0 ? 0 : 3;
        longint ordered = window == 0 ? 16'h7200 + random_below(4) : 16'h3A0 + random_below(4);
        case (random_below(8))
          0, 1: void'(load(0, 16'h7000 + random_below(16), base + i));
          2: begin
            void'(load(0, fresh_early, base + i));
            fresh_early++;
          end
          3: void'(load(window, ordered, base + i));
          4, 5: begin
            int burst = random_range(2, 5);
            for (int k = 0; k < burst; k++) void'(store(window, ordered, random_below(3) == 0 ? random_be() : '1, base + i + k));
            i += burst - 1;
          end
          6: void'(store(window, ordered, random_be(), base + i));
          default: void'(store(0, 16'h7000 + random_below(16), random_be(), base + i));
        endcase
      end
      wait_quiet(what);
      wait_drained(what);

      // Check that enough answers came at the edge after their transfer, also for puts of one line in a row.
      // Delays spread evenly over 0 to delay_max make two in delay_max + 1 early, and the bench asks for a quarter of that.
      commands = model.get_count + model.put_count - commands_before;
      note($sformatf("%s: %0d commands, %0d answered at the edge after their transfer, %0d of them puts whose line's put before was also answered so, shortest acknowledgment to next put %0d cycles",
                     what, commands, early_responses - responses_before, early_put_chains - chains_before, ack_to_put_min));
      if ((early_responses - responses_before) * 2 * (delay_max + 1) < commands)
        fail($sformatf("%s: only %0d of %0d commands were answered at the edge after their transfer", what, early_responses - responses_before, commands));
      if (early_put_chains - chains_before < min_chains)
        fail($sformatf("%s: only %0d puts of one line followed one another with early answers", what, early_put_chains - chains_before));
      get_delay_min = 6;
      get_delay_max = 40;
      put_delay_min = 6;
      put_delay_max = 40;
      cpl_ready_percent = 100;
      cmd_ready_percent = 100;
    endtask

    // Answer the tags of a put and a get that wait inside the block, before they transfer. A lag of 0 releases
    // net_cmd_ready at the edge that takes the offered command's stray answer, and below 0 also sends that answer right behind the others.
    task stray_responses(string what, int trial, int lag, bit check_held);
      longint put_offset = fresh_store;
      longint get_offset = 32'h3_0000 + trial;
      key_t put_key = line_key(0, put_offset);
      key_t get_key = line_key(0, get_offset);
      longint loads[$];
      bit [7:0] head;
      bit head_put;
      int put_strays = 0;
      int get_strays = 0;
      longint taken_at;
      fresh_store++;
      wait_drained({what, " start"});
      cmd_ready_low = 1;
      hold_put[put_key] = 1;
      hold_get[get_key] = 1;
      wait_cycles(2);

      // Queue a whole-line store and a miss, each first in turn, and a second store behind the put
      if (trial % 2 == 0) begin
        void'(store(0, put_offset, '1));
        wait_cycles(30);
        loads.push_back(load(0, get_offset));
      end
      else begin
        loads.push_back(load(0, get_offset));
        wait_cycles(30);
        void'(store(0, put_offset, '1));
      end
      void'(store(0, put_offset, chunk(trial), cycle + 8));
      loads.push_back(load(0, get_offset, cycle + 10));
      wait_cycles(60);

      // Check that both commands wait inside the block
      if (net_cmd_valid !== 1'b1) fail($sformatf("%s: no command offered after 90 cycles with net_cmd_ready low", what));
      if (model.puts_of(put_key) != 0 || model.gets_of(get_key) != 0) fail($sformatf("%s: a command was taken while net_cmd_ready was low", what));
      head = net_cmd_tag;
      head_put = net_cmd_put;

      // Answer every tag with no command outstanding, the offered command's tag last
      for (int t = 0; t < 256; t++) begin
        bit [7:0] tag = 8'(t);
        if ((tag[7:6] != 2'b10 && tag[7:5] != 3'b000) || model.cmd_live[tag] || tag == head) continue;
        bogus_response(tag, random_below(4) == 0);
        if (tag[7]) put_strays++;
        else get_strays++;
      end
      if (lag < 0) while (responses.size() > 0) @(posedge core_clk);
      else while (responses.size() > 0 || rsp_presenting) @(posedge core_clk);
      released_at = -1;
      if (lag <= 0 && !check_held) release_tag = head;
      bogus_response(head);
      while (responses.size() > 0 || rsp_presenting) @(posedge core_clk);
      taken_at = last_response_at;
      note($sformatf("%s: %0d put and %0d get tags answered, offered %s tag 0x%02h last", what, put_strays + head_put, get_strays + !head_put,
                     head_put ? "put" : "get", head));

      // Check the counters while the commands still wait
      if (check_held) begin
        ring_check(REG_RSP_DROPPED);
        ring_check(REG_PROTOCOL_ERR);
        if (net_cmd_valid !== 1'b1 || net_cmd_tag !== head) fail($sformatf("%s: the offered command changed while its stray answers were taken", what));
      end
      if (released_at < 0) begin
        if (lag > 0) wait_cycles(lag);
        cmd_ready_low = 0;
        released_at = cycle;
      end

      // Check that both commands transfer and that only the first put of the line leaves
      wait_puts(put_key, 1);
      wait_gets(get_key, 1);
      note($sformatf("%s: stray answer of the offered command taken at cycle %0d, net_cmd_ready released at %0d, put at %0d, both sent by %0d", what, taken_at,
                     released_at, model.lines[put_key].last_put, cycle));
      wait_cycles(40);
      if (model.puts_of(put_key) != 1) fail($sformatf("%s: %0d puts left for the line while its first put was unacknowledged", what, model.puts_of(put_key)));
      ring_check(REG_RSP_DROPPED);
      ring_check(REG_PROTOCOL_ERR);

      // Answer both commands and read both lines again
      release_held(put_key, 1, cycle + 2);
      release_held(get_key, 0, cycle + 2);
      wait_done(loads, what);
      wait_drained(what);
      if (model.puts_of(put_key) != 2 || model.gets_of(get_key) != 1)
        fail($sformatf("%s: %0d puts and %0d gets after the answers, expected 2 and 1", what, model.puts_of(put_key), model.gets_of(get_key)));
      void'(load(0, put_offset));
      void'(load(0, get_offset));
      wait_quiet(what);
      ring_check(REG_RSP_DROPPED);
      ring_check(REG_PROTOCOL_ERR);
    endtask

    task test_backpressure();
      longint seq;
      longint completions;
      longint commands;
      bit [15:0] words[6];
      int id;
      bit both_waiting;
      bit readys_fell;
      string modes[4] = '{"host_cpl_ready toggling", "net_cmd_ready toggling", "both readys toggling in phase", "both readys toggling in antiphase"};

      set_store_ctrl(16, 8);
      refill_paced("first fills");

      // Toggle each ready, then both
      foreach (modes[mode]) begin
        note(modes[mode]);
        cpl_ready_toggle = mode != 1;
        cmd_ready_toggle = mode != 0;
        cmd_ready_phase = mode == 3;
        offer_mixed(400);
        wait_quiet(modes[mode]);
        wait_drained(modes[mode]);
        paced_hits({modes[mode], ", paced hits"}, 96);
        command_backlog({modes[mode], ", command backlog"}, mode != 0);
      end
      cpl_ready_toggle = 0;
      cmd_ready_toggle = 0;
      cmd_ready_phase = 0;

      note("completions held until loads stop being taken");
      completion_hold("held completions, mixed", 1);
      completion_hold("held completions, hits", 0);

      note("core reset while both readys are low and completions and commands wait");
      hold_both("before core reset");
      // Raise both readys inside the reset, so that a valid leaking out would be taken
      fork
        begin
          wait_cycles(20);
          cpl_ready_low = 0;
          cmd_ready_low = 0;
        end
      join_none
      reset_core("both readys low", 0, seq);
      wait_ready();
      check_first_request();
      remap_windows();

      note("command egress full at the drain's end");
      drain_end_backlog("drain end", 0);
      offer_mixed(200);
      wait_quiet("after the core reset");
      wait_drained("after the core reset");

      note("ring reset while both readys are low and completions and commands wait");
      refill_paced("before ring reset");
      hold_both("before ring reset");

      // Send a frame into the ring reset
      @(posedge ring_clk);
      #1.3 ring_rst_n = 0;
      ring_frame_words(1, 6'd1, REG_DESC_BASE, 64'h0000_0000_0BAD_0000, 0, words);
      id = ring_push(words);
      ring_wait(id);
      if (ring_taken[id]) fail("a frame was taken during a ring reset");
      if (host_cpl_valid !== 1'b1 || net_cmd_valid !== 1'b1)
        fail($sformatf("a ring reset dropped a waiting transfer: host_cpl_valid %b net_cmd_valid %b", host_cpl_valid, net_cmd_valid));

      // Release both readys while the ring is still in reset
      completions = loads_completed;
      commands = model.get_count + model.put_count;
      cpl_ready_low = 0;
      cmd_ready_low = 0;
      repeat (6) @(posedge ring_clk);
      if (loads_completed == completions) fail("no completion taken while ring_rst_n was low");
      if (model.get_count + model.put_count == commands) fail("no command taken while ring_rst_n was low");

      // Send a frame and a load in the first cycle after the release
      ring_frame_words(1, 6'd1, REG_DESC_BASE, 64'h0000_0000_0ACE_0000, 0, words);
      @(posedge ring_clk);
      id = ring_push(words);
      #1.0 ring_rst_n = 1;
      void'(load(0, 16'h7000));
      ring_wait(id);
      note($sformatf("frame in the first ring cycle after the ring reset came back %s", ring_taken[id] ? "taken" : "not taken"));
      ring_write(REG_DESC_BASE, 64'h0000_0000_0ACE_0000);
      ring_check(REG_DESC_BASE);
      ring_check(REG_REGION_BASE);
      ring_check(REG_STORE_CTRL);
      ring_check(8'd3);
      wait_quiet("after the ring reset");
      wait_drained("after the ring reset");

      note("ring reset in the cycle that both readys fall");
      refill_paced("before ring reset with readys falling");
      hold_both("before ring reset with readys falling");
      cpl_ready_low = 0;
      cmd_ready_low = 0;
      wait_cycles(2);
      #(drive_ns);
      cpl_ready_low = 1;
      cmd_ready_low = 1;
      // Sample the readys at the edge that opens the reset's cycle, before the drive, and just before the reset
      @(posedge core_clk);
      readys_fell = host_cpl_ready === 1'b1 && net_cmd_ready === 1'b1;
      #(period_ns - 0.2);
      readys_fell &= host_cpl_ready === 1'b0 && net_cmd_ready === 1'b0;
      both_waiting = host_cpl_valid === 1'b1 && net_cmd_valid === 1'b1;
      ring_rst_n = 0;
      if (!readys_fell || !both_waiting)
        fail($sformatf("ring reset with readys falling: readys fell %b, completion and command waiting %b", readys_fell, both_waiting));
      wait_cycles(30);
      if (host_cpl_valid !== 1'b1 || net_cmd_valid !== 1'b1)
        fail($sformatf("a ring reset dropped a waiting transfer: host_cpl_valid %b net_cmd_valid %b", host_cpl_valid, net_cmd_valid));
      #0.3 ring_rst_n = 1;
      cpl_ready_low = 0;
      cmd_ready_low = 0;
      wait_quiet("after the ring reset with readys falling");
      wait_drained("after the ring reset with readys falling");
      ring_check(REG_STORE_CTRL);

      note("core reset in the cycle that both readys fall");
      refill_paced("before core reset with readys falling");
      hold_both("before core reset with readys falling");
      cpl_ready_low = 0;
      cmd_ready_low = 0;
      wait_cycles(2);
      #(drive_ns);
      cpl_ready_low = 1;
      cmd_ready_low = 1;
      // reset_core asserts the reset 0.2 ns before the next edge; sample the ports just before that
      fork
        begin
          @(posedge core_clk);
          readys_fell = host_cpl_ready === 1'b1 && net_cmd_ready === 1'b1;
          #(period_ns - 0.3);
          readys_fell &= host_cpl_ready === 1'b0 && net_cmd_ready === 1'b0;
          both_waiting = host_cpl_valid === 1'b1 && net_cmd_valid === 1'b1;
          wait_cycles(10);
          cpl_ready_low = 0;
          cmd_ready_low = 0;
        end
      join_none
      reset_core("readys falling", 1, seq);
      if (!readys_fell || !both_waiting)
        fail($sformatf("core reset with readys falling: readys fell %b, completion and command waiting %b", readys_fell, both_waiting));
      wait_ready();
      check_first_request();
      remap_windows();

      note("command egress full at the drain's end, both readys toggling");
      drain_end_backlog("drain end toggling", 1);
      offer_mixed(200);
      wait_quiet("after the second core reset");

      note("responses at the edge after each transfer, with both readys random");
      early_answers("early answers", 1, 10);
      early_answers("early answers within 8 cycles", 8, 0);

      note("stray answers to a put and a get that wait behind a low net_cmd_ready");
      begin
        int lags[8] = '{0, 0, -1, 0, 1, 2, -1, 3};
        foreach (lags[trial]) stray_responses($sformatf("stray answers %0d", trial), trial, lags[trial], trial < 2);
      end
    endtask

    // Counter clears (release 1.1)
    string counter_names[COUNTERS] = '{"RSP_DROPPED", "PROTOCOL_ERR", "FAULT_COUNT", "PUT_ERR_COUNT"};
    longint counts[COUNTERS];
    longint error_put_line = 32'h6000;
    key_t error_put_key;
    longint fault_seq = -1;
    longint kept_from[COUNTERS];

    function bit [7:0] counter_address(int index);
      return REG_RSP_DROPPED + 8'(index);
    endfunction

    // A tag of no live command: a put tag is a protocol error, any other is dropped
    function bit [7:0] stray_tag(bit put);
      bit [7:0] tag;
      for (int i = 0; i < 256; i++) begin
        tag = put ? {2'b10, 6'(random_below(64))} : 8'(random_below(256));
        if (tag[7:6] == 2'b10 && !put) continue;
        if (!model.cmd_live[tag]) break;
      end
      return tag;
    endfunction

    function void stray_answer(bit [7:0] tag, longint due);
      bogus_response(tag, random_below(2));
      responses[responses.size() - 1].due = due;
    endfunction

    // Hold a put whose answer will carry net_rsp_err
    task prepare_event(int index);
      if (index != COUNT_PUT_ERR) return;
      error_put_line++;
      error_put_key = line_key(0, error_put_line);
      hold_put[error_put_key] = 1;
      put_err_percent = 100;
      void'(store(0, error_put_line, random_be()));
      wait_puts(error_put_key, 1);
      put_err_percent = 0;
    endtask

    // One event of a counter, taken at the ports at core cycle at
    function void schedule_event(int index, longint at);
      case (index)
        COUNT_RSP_DROPPED: stray_answer(stray_tag(0), at);
        COUNT_PROTOCOL_ERR: stray_answer(stray_tag(1), at);
        COUNT_FAULT: fault_seq = load(12, random_below(64), at);
        default: release_held(error_put_key, 1, at);
      endcase
    endfunction

    function longint event_cycle(int index);
      if (index != COUNT_FAULT) return last_response_at;
      if (!accepted_at.exists(fault_seq)) return -1;
      return accepted_at[fault_seq];
    endfunction

    task raise_counter(int index, int count);
      for (int i = 0; i < count; i++) begin
        prepare_event(index);
        schedule_event(index, cycle + 2 + 3 * i);
      end
      wait_drained($sformatf("%s events", counter_names[index]));
      counts[index] += count;
    endtask

    task raise_counters(int count);
      for (int c = 0; c < COUNTERS; c++) raise_counter(c, count + c);
    endtask

    // Read a counter and compare it with the model and with the count of the case
    task expect_counter(int index);
      bit [63:0] value;
      ring_check_value(counter_address(index), value);
      if (value != 64'(counts[index])) fail($sformatf("%s reads %0d, expected %0d", counter_names[index], value, counts[index]));
    endtask

    task expect_counters();
      for (int c = 0; c < COUNTERS; c++) expect_counter(c);
    endtask

    task clear_counter(int index, bit [63:0] data);
      ring_write(counter_address(index), data);
      counts[index] = 0;
    endtask

    // Send a frame at a ring edge, quiet ring assumed; gives the core cycle at which its last word is due
    task send_aligned(bit write, bit [7:0] address, bit [63:0] value, output int id, output longint last_word);
      bit [15:0] words[6];
      @(posedge ring_clk);
      #0.5;
      // The next ring edge puts out the first word, and the station takes the last one six edges after that
      last_word = cycle + longint'($floor(($realtime + 27.5 - core_edge_at) / period_ns));
      ring_frame_words(write, 6'd1, address, value, 0, words);
      id = ring_push(words);
    endtask

    // One trial of the sweep: a read or a clear of a counter with one event of that counter near the cycle
    // at which the core takes the frame. Gives the event's cycle less that of the frame's last word, and
    // whether the read shows the event or the event survives the clear.
    task sweep_trial(int index, bit clear, int target, output longint offset, output bit counted);
      bit [7:0] address = counter_address(index);
      bit [63:0] value;
      bit [63:0] low;
      bit [63:0] high;
      bit [63:0] checked;
      longint last_word;
      int id;
      if (clear && counts[index] == 0) raise_counter(index, 1);
      prepare_event(index);
      // The model cannot tell on which side of an earlier clear its event fell, the case can
      low = model.expected_read(address, checked, high);
      if (64'(counts[index]) < low || 64'(counts[index]) > high)
        fail($sformatf("%s: the model gives %0d to %0d before the trial, the case %0d", counter_names[index], low, high, counts[index]));
      send_aligned(clear, address, clear ? random64() : '0, id, last_word);
      schedule_event(index, last_word + target);
      ring_wait(id);
      if (ring_taken[id] != clear) fail($sformatf("%s frame of write %0d came back with taken flag %0d", counter_names[index], clear, ring_taken[id]));
      wait_drained("sweep event");
      offset = event_cycle(index) - ring_last_word[id];
      if (clear) begin
        ring_check_value(address, value);
        counted = value == 1;
        if (value > 1) fail($sformatf("%s reads %0d after a clear with one event near it", counter_names[index], value));
        counts[index] = value;
      end
      else begin
        // The answer is the value when the core took the first frame, with or without the event
        ring_read(address, value);
        counted = value == 64'(counts[index] + 1);
        if (value != 64'(counts[index]) && !counted) fail($sformatf("%s reads %0d, expected %0d or %0d", counter_names[index], value, counts[index], counts[index] + 1));
        counts[index]++;
        expect_counter(index);
      end
    endtask

    // Sweep the event over the take, since the bench does not look inside the block. A read taken in a cycle
    // shows the events before it, and a clear taken in that cycle keeps the events after it, so exactly one
    // offset lies in neither.
    task sweep_counter(int index, int first, int last);
      bit read_counted[longint];
      bit clear_kept[longint];
      longint offset;
      bit counted;
      longint read_last = -1000;
      longint kept_first = 1000;
      for (int target = first; target <= last; target++) begin
        sweep_trial(index, 0, target, offset, counted);
        if (read_counted.exists(offset) && read_counted[offset] != counted) fail($sformatf("%s: reads disagree at offset %0d", counter_names[index], offset));
        read_counted[offset] = counted;
        sweep_trial(index, 1, target, offset, counted);
        if (clear_kept.exists(offset) && clear_kept[offset] != counted) fail($sformatf("%s: clears disagree at offset %0d", counter_names[index], offset));
        clear_kept[offset] = counted;
      end
      foreach (read_counted[o]) if (read_counted[o] && o > read_last) read_last = o;
      foreach (clear_kept[o]) if (clear_kept[o] && o < kept_first) kept_first = o;
      begin
        string text = "";
        foreach (read_counted[o]) text = {text, $sformatf(" %0d:%0d", o, read_counted[o])};
        text = {text, " /"};
        foreach (clear_kept[o]) text = {text, $sformatf(" %0d:%0d", o, clear_kept[o])};
        note($sformatf("%s sweep, offset:counted for reads and clears:%s", counter_names[index], text));
      end
      foreach (read_counted[o]) if (!read_counted[o] && o < read_last) fail($sformatf("%s: a read misses the event at offset %0d but shows it at %0d", counter_names[index], o, read_last));
      foreach (clear_kept[o]) if (!clear_kept[o] && o > kept_first) fail($sformatf("%s: a clear drops the event at offset %0d but keeps it at %0d", counter_names[index], o, kept_first));
      if (read_last < -999 || !read_counted.exists(read_last + 1) || kept_first > 999 || !clear_kept.exists(kept_first - 1))
        fail($sformatf("%s: the sweep from %0d to %0d does not bracket the take", counter_names[index], first, last));
      else if (kept_first != read_last + 2)
        fail($sformatf("%s: reads show events up to offset %0d, so a clear must keep those from %0d, but it keeps those from %0d",
                       counter_names[index], read_last, read_last + 2, kept_first));
      kept_from[index] = read_last + 2;
    endtask

    // Core reset released just before the station samples the first word of a frame. The station takes the
    // last word once its copy of the reset has settled, early enough for the core to take the frame inside
    // the 32-cycle tag sweep.
    task reset_into_frame(bit write, bit [7:0] address, bit [63:0] value, output int id);
      bit [15:0] words[6];
      string kind = "read";
      if (write) kind = "write";
      @(posedge core_clk);
      #(period_ns - 0.2) core_rst_n = 0;
      note($sformatf("core reset asserted, to be released just before a %s of 0x%02h", kind, address));
      wait_cycles(20);
      @(posedge ring_clk);
      #0.5;
      ring_frame_words(write, 6'd1, address, value, 0, words);
      id = ring_push(words);
      // The next edge puts out the first word, and the station samples it at the edge after
      @(posedge ring_clk);
      #(4.0 - 0.6) core_rst_n = 1;
      release_cycle = cycle + 1;
      first_ready_cycle = -1;
      first_taken_seq = -1;
    endtask

    // Events taken at the given cycles that a clear keeps, by the sweep's offset from its frame's last word
    function longint kept_events(int index, longint cycles[$], int id);
      longint kept = 0;
      foreach (cycles[i]) if (cycles[i] - ring_last_word[id] >= kept_from[index]) kept++;
      return kept;
    endfunction

    task test_counter_clear();
      bit [15:0] words[6];
      bit [63:0] status;
      bit [63:0] value;
      int id;
      int first;
      longint last_word;
      longint status_lead;
      longint cycles[$];
      longint seqs[$];

      while (model.draining) @(posedge core_clk);
      foreach (counts[c]) counts[c] = model.counter_low(c);
      set_store_ctrl(4, 32);

      note("event in the cycle of the clear, swept over the take");
      sweep_counter(COUNT_RSP_DROPPED, 0, 5);
      sweep_counter(COUNT_PROTOCOL_ERR, 0, 5);
      sweep_counter(COUNT_FAULT, -2, 3);
      sweep_counter(COUNT_PUT_ERR, 0, 5);

      note("each counter cleared alone, the written data ignored and the others kept");
      raise_counters(2);
      expect_counters();
      for (int c = 0; c < COUNTERS; c++) begin
        bit [63:0] data[COUNTERS] = '{'1, '0, random64(), 64'hFFFF_FFFF_0000_0000};
        clear_counter(c, data[c]);
        expect_counters();
        raise_counter(c, 1 + c);
        expect_counter(c);
      end

      note("two clears of one counter back to back");
      raise_counters(1);
      ring_frame_words(1, 6'd1, REG_FAULT_COUNT, '1, 0, words);
      first = ring_push(words);
      ring_frame_words(1, 6'd1, REG_FAULT_COUNT, 64'h1234, 0, words);
      id = ring_push(words);
      ring_wait(id);
      if (!ring_taken[first]) fail("the first of two clears back to back was not taken");
      if (ring_taken[id]) note("the second clear back to back was taken");
      else begin
        note("the second clear back to back came back not taken, and is sent again");
        clear_counter(COUNT_FAULT, '1);
      end
      counts[COUNT_FAULT] = 0;
      expect_counters();
      clear_counter(COUNT_PUT_ERR, '1);
      clear_counter(COUNT_PUT_ERR, '0);
      expect_counter(COUNT_PUT_ERR);
      raise_counter(COUNT_FAULT, 2);
      raise_counter(COUNT_PUT_ERR, 2);
      expect_counters();

      note("clears of the four counters in a row");
      raise_counters(1);
      for (int c = 0; c < COUNTERS; c++) clear_counter(c, random64());
      expect_counters();
      raise_counters(2);
      begin
        int ids[COUNTERS];
        for (int c = COUNTERS - 1; c >= 0; c--) begin
          ring_frame_words(1, 6'd1, counter_address(c), random64(), 0, words);
          ids[c] = ring_push(words);
        end
        foreach (ids[c]) ring_wait(ids[c]);
        foreach (ids[c]) begin
          if (!ring_taken[ids[c]]) clear_counter(c, random64());
          counts[c] = 0;
        end
      end
      expect_counters();
      clear_counter(COUNT_RSP_DROPPED, '1);
      raise_counter(COUNT_RSP_DROPPED, 1);
      clear_counter(COUNT_PROTOCOL_ERR, '1);
      expect_counters();

      note("a clear sent right behind a read is refused until the read is answered");
      raise_counters(2);
      for (int c = 0; c < COUNTERS; c++) begin
        longint held = counts[c];
        ring_frame_words(0, 6'd1, counter_address(c), '0, 0, words);
        first = ring_push(words);
        ring_frame_words(1, 6'd1, counter_address(c), '1, 0, words);
        id = ring_push(words);
        ring_wait(first);
        if (ring_taken[first]) fail("a counter read was answered in its first frame");
        // An event once the core has taken the read, which the answer must not show
        prepare_event(c);
        schedule_event(c, cycle + 12);
        counts[c]++;
        ring_wait(id);
        if (ring_taken[id]) fail($sformatf("a clear of %s was taken while a read of it waited for its answer", counter_names[c]));
        for (int i = 0; i < 2; i++) begin
          bit taken;
          ring_attempt(1, counter_address(c), '1, taken, value);
          if (taken) fail($sformatf("a retried clear of %s was taken while a read of it waited for its answer", counter_names[c]));
        end
        ring_read(counter_address(c), value);
        if (value != 64'(held)) fail($sformatf("%s read before a clear answers %0d, expected %0d", counter_names[c], value, held));
        wait_drained("event after a read");
        expect_counter(c);
        clear_counter(c, '1);
        expect_counter(c);
      end

      note("writes to STATUS and to addresses one bit from a counter change no counter");
      raise_counters(1);
      foreach (counts[c]) if (counts[c] == 0) raise_counter(c, 1);
      for (int a = 8'h94; a <= 8'h9B; a++) ring_write(8'(a), '1);
      expect_counters();
      ring_check(REG_STATUS);
      for (int c = 0; c < COUNTERS; c++) begin
        ring_write(8'h20 | counter_address(c), '1);
        ring_write(8'h40 | counter_address(c), random64());
      end
      expect_counters();
      ring_write(REG_DESC_BASE, model.cfg.desc_base);
      ring_write(REG_REGION_BASE, model.cfg.region_base);
      ring_write(REG_STREAM_CTRL, model.cfg.stream_ctrl);
      ring_write(REG_STORE_CTRL, model.cfg.store_ctrl);
      ring_write(8'h10, descriptor(16'd9, 8, 0, 0, 0));
      ring_write(8'h13, descriptor(16'd9, 8, 0, 0, 0));
      ring_settle();
      expect_counters();
      ring_check(8'h10);
      ring_check(REG_STORE_CTRL);

      note("a read of STATUS and then a clear, each taken in the tag sweep after a core reset");
      raise_counters(1);
      reset_into_frame(0, REG_STATUS, '0, id);
      ring_wait(id);
      if (ring_taken[id]) fail("a STATUS read was answered in its first frame");
      ring_read(REG_STATUS, status);
      status_lead = ring_last_word[id] - release_cycle;
      note($sformatf("STATUS 0x%0h at the take, last word %0d cycles after the release", status, status_lead));
      if (status[1:0] != 2'b11)
        fail($sformatf("STATUS is 0x%0h when the core takes a frame %0d cycles after the release, expected the sweep and the drain", status, status_lead));
      note("dropped answers streaming across a clear in the tag sweep");
      response_log.delete();
      logging_responses = 1;
      reset_into_frame(1, REG_RSP_DROPPED, '1, id);
      foreach (counts[c]) counts[c] = 0;
      for (int i = 0; i < 24; i++) stray_answer(8'(random_below(256)), release_cycle + 8 + 3 * i);
      ring_wait(id);
      if (!ring_taken[id]) fail("the clear sent into the tag sweep was not taken");
      if (ring_last_word[id] - release_cycle > status_lead)
        fail($sformatf("the clear's last word came %0d cycles after the release, later than the STATUS read's", ring_last_word[id] - release_cycle));
      while (responses.size() > 0 || rsp_presenting) @(posedge core_clk);
      logging_responses = 0;
      counts[COUNT_RSP_DROPPED] = kept_events(COUNT_RSP_DROPPED, response_log, id);
      note($sformatf("%0d of %0d dropped answers after the clear, its last word %0d cycles after the release", counts[COUNT_RSP_DROPPED],
                     response_log.size(), ring_last_word[id] - release_cycle));
      expect_counters();
      wait_ready();

      note("faulting loads streaming across a clear in the drain");
      raise_counter(COUNT_FAULT, 2);
      send_aligned(1, REG_FAULT_COUNT, random64(), id, last_word);
      for (int i = 0; i < 16; i++) seqs.push_back(load(12, i, last_word - 20 + 3 * i));
      ring_wait(id);
      if (!ring_taken[id]) fail("the clear of FAULT_COUNT in the drain was not taken");
      wait_quiet("faulting loads");
      foreach (seqs[i]) cycles.push_back(accepted_at[seqs[i]]);
      counts[COUNT_FAULT] = kept_events(COUNT_FAULT, cycles, id);
      expect_counter(COUNT_FAULT);

      note("answers of put and get tags in the drain, all dropped, around a clear");
      clear_counter(COUNT_RSP_DROPPED, '1);
      for (int i = 0; i < 6; i++) stray_answer(stray_tag(i % 2), cycle + 4 + 2 * i);
      while (responses.size() > 0 || rsp_presenting) @(posedge core_clk);
      counts[COUNT_RSP_DROPPED] += 6;
      expect_counters();
      ring_read(REG_STATUS, status);
      if (!status[1]) fail("the drain ended before its counter cases");

      remap_windows();
      ring_settle();
      raise_counters(1);
      expect_counters();
    endtask

    // Map a window of its own for one of the cases below, on a node of its own
    task map_case_window(int window, bit update, int depth = 0, longint size = 4096);
      map_window(window, 16'(200 + window), 64'h0000_0300_0000_0000 + (64'(window) << 32), size, depth, update);
      ring_settle();
    endtask

    task network_delays(int low, int high);
      get_delay_min = low;
      get_delay_max = high;
      put_delay_min = low;
      put_delay_max = high;
    endtask

    // Requests outside the region to the line of an open entry or a live get
    task test_fault_behind_entry();
      int bits[3] = '{35, 48, 63};
      int windows[2] = '{20, 21};
      string modes[2] = '{"invalidate", "update"};
      longint offset = 16;
      longint lag;
      note("an invalidate-mode and an update-mode window, answers after 18 to 22 cycles");
      map_case_window(20, 0);
      map_case_window(21, 1);
      set_store_ctrl(40, 127);
      network_delays(18, 22);
      wait_drained("before the faulting requests");

      note("loads outside the region to the line of a live get");
      foreach (windows[m]) begin
        bit [63:0] address = host_address(windows[m], offset);
        key_t key = host_key(address);
        longint seqs[$];
        hold_get[key] = 1;
        void'(send(0, address, random64(), random_line()));
        wait_gets(key, 1);
        seqs.push_back(send(0, address ^ (64'h1 << 40), random64(), random_line()));
        wait_done(seqs, "faulting load behind a live get", 100);
        if (completed_at.exists(seqs[0]) && completed_at[seqs[0]] - accepted_at[seqs[0]] > 10)
          fail($sformatf("%s mode: a faulting load behind a live get of its line completed %0d cycles after it was taken, limit 10",
                         modes[m], completed_at[seqs[0]] - accepted_at[seqs[0]]));
        release_held(key, 0, cycle + 2);
        wait_quiet("live get");
        offset += 4;
      end

      // A faulting store that coalesced would put bytes that no store in the region wrote
      note("stores outside the region to the line of an open entry, 1 to 4 cycles behind it");
      foreach (windows[m])
        for (int gap = 1; gap <= 4; gap++) begin
          bit [63:0] address = host_address(windows[m], offset);
          longint base = cycle + 4;
          void'(send(1, address, chunk(0), random_line(), base));
          void'(send(1, address ^ (64'h1 << (35 + 7 * gap)), chunk(1) | chunk(2), random_line(), base + gap));
          void'(load(windows[m], offset, base + gap + 2));
          wait_drained("faulting store behind an open entry");
          offset += 4;
        end

      // A fault needs no read, so it completes about as soon as a hit
      note("loads outside the region to the line of an open entry, STORE_CTRL timeout 300 and threshold 127");
      set_store_ctrl(300, 127);
      foreach (windows[m])
        foreach (bits[b]) begin
          string what = $sformatf("%s mode, address bit %0d flipped", modes[m], bits[b]);
          bit [63:0] address = host_address(windows[m], offset);
          key_t key = host_key(address);
          longint base = cycle + 4;
          longint stored;
          longint seqs[$];
          note($sformatf("%s: store, 20 idle cycles, a load outside the region to its line and a load of another line", what));
          stored = send(1, address, 64'hFF, random_line(), base);
          seqs.push_back(send(0, address ^ (64'h1 << bits[b]), random64(), random_line(), base + 21, 2));
          seqs.push_back(load(windows[m], offset + 1, base + 22, 3));
          wait_done(seqs, what, 600);
          if (!completed_at.exists(seqs[0]) || !completed_at.exists(seqs[1])) return;
          lag = completed_at[seqs[0]] - accepted_at[seqs[0]];
          note($sformatf("%s: the faulting load completed %0d cycles after it was taken, the next load %0d cycles after it", what, lag,
                         completed_at[seqs[1]] - accepted_at[seqs[1]]));
          if (lag > 10) fail($sformatf("%s: the faulting load completed %0d cycles after it was taken, limit 10", what, lag));
          if (completed_at[seqs[1]] - accepted_at[seqs[1]] > 100)
            fail($sformatf("%s: the load behind the faulting one completed %0d cycles after it was taken, limit 100", what,
                           completed_at[seqs[1]] - accepted_at[seqs[1]]));

          // The entry keeps its timeout and its bytes, which the put check compares
          wait_puts(key, 1, 600);
          lag = model.lines[key].last_put - accepted_at[stored];
          if (lag < 300 || lag > 324) fail($sformatf("%s: the store's put left %0d cycles after it, timeout is 300", what, lag));
          wait_drained(what);
          offset += 4;
        end
      wait_drained("faulting requests");
      ring_check(REG_FAULT_COUNT);
      set_store_ctrl(256, 32);
      network_delays(6, 40);
    endtask

    // A load outside the region whose window bits name a window that a descriptor write fences. The fence
    // waits for a get answered after 1,500 cycles, and the faulting load must not wait with it.
    task test_fault_fence();
      string modes[2] = '{"invalidate", "update"};
      int bits[2] = '{40, 63};
      note("prefetch off, a miss answered after 1,500 cycles, then a descriptor write of its window");
      ring_write(REG_STREAM_CTRL, 64'h800);
      ring_settle();
      network_delays(16, 16);
      foreach (modes[m]) begin
        string what = $sformatf("%s mode, address bit %0d flipped", modes[m], bits[m]);
        int window = 72 + m;
        bit [63:0] flip = 64'h1 << bits[m];
        bit [63:0] address;
        key_t key;
        longint issued = -1;
        longint base;
        longint control;
        longint fault;
        longint seqs[$];
        map_case_window(window, m);
        wait_drained(what);

        // Miss line 5 with tag 1 and answer its get 1,500 cycles after the transfer
        address = host_address(window, 5);
        key = host_key(address);
        hold_get[key] = 1;
        void'(send(0, address, random64(), random_line(), 0, 1));
        wait_gets(key, 1);
        foreach (responses[i]) if (responses[i].key == key && !responses[i].put) issued = responses[i].issued;
        release_held(key, 0, issued + 1500);

        // Map the window to a new node, which fences it until the get is answered
        ring_write(REG_DESC_BASE, 64'h0000_0380_0000_0000 + (64'(window) << 32));
        ring_write(8'(window), descriptor(16'(300 + window), 4096, 0, m));
        note($sformatf("%s: get sent at %0d, descriptor write taken at %0d", what, issued, cycle));

        // Send a faulting load with other window bits, then tag 2 with the fenced window's bits
        wait_cycles(88);
        base = cycle + 2;
        control = send(0, host_address(window ^ 8, 9) ^ flip, random64(), random_line(), base, 3);
        fault = send(0, host_address(window, 9) ^ flip, random64(), random_line(), base + 10, 2);
        seqs.push_back(control);
        seqs.push_back(fault);
        wait_done(seqs, what, 2000);
        if (!completed_at.exists(control) || !completed_at.exists(fault)) return;
        note($sformatf("%s: the load with other window bits completed %0d cycles after it was offered, tag 2 %0d cycles after it was offered (taken at %0d)",
                       what, completed_at[control] - base, completed_at[fault] - base - 10, accepted_at[fault]));
        if (model.lines[key].live_gets == 0 && model.lines[key].last_get_response <= accepted_at[fault])
          fail($sformatf("%s: the get was answered at %0d, before tag 2 was taken, so the case was not reached", what, model.lines[key].last_get_response));
        if (completed_at[control] - base > 7)
          fail($sformatf("%s: the faulting load with other window bits completed %0d cycles after it was offered, limit 7", what, completed_at[control] - base));
        if (completed_status[fault] != 1) fail($sformatf("%s: tag 2 completed with status %0d", what, completed_status[fault]));
        if (completed_at[fault] - base - 10 > 7)
          fail($sformatf("%s: tag 2, outside the region, completed %0d cycles after it was offered, limit 7", what, completed_at[fault] - base - 10));

        // Wait for the get and the fence
        wait_quiet(what, 3000);
        ring_settle();
        wait_drained(what);
      end
      ring_write(REG_STREAM_CTRL, STREAM_CTRL_RESET);
      ring_settle();
      network_delays(6, 40);
    endtask

    // Judge the latency of every load of a stream against a bound
    function void judge_latency(string what, longint seqs[$], int bound);
      int late = 0;
      longint worst = 0;
      longint worst_seq = -1;
      foreach (seqs[i]) begin
        longint lag = completed_at.exists(seqs[i]) ? completed_at[seqs[i]] - accepted_at[seqs[i]] : cycle - accepted_at[seqs[i]];
        if (lag > bound) late++;
        if (lag > worst) begin
          worst = lag;
          worst_seq = i;
        end
      end
      note($sformatf("%s: %0d loads taken in %0d cycles, the slowest (number %0d) completed after %0d cycles", what, seqs.size(),
                     accepted_at[seqs[seqs.size() - 1]] - accepted_at[seqs[0]] + 1, worst_seq + 1, worst));
      if (late > 0) fail($sformatf("%s: %0d of %0d loads completed more than %0d cycles after they were taken, the slowest after %0d",
                                   what, late, seqs.size(), bound, worst));
    endfunction

    // Misses among loads that hit, one request a cycle. A miss completes about 30 cycles after it is taken
    // with these answers, so 200 cycles is several times the latency without contention.
    task test_misses_among_hits();
      localparam int BOUND = 200;
      longint cached[$];
      longint fresh = 1024;
      note("16 cached lines over the banks, loads of them one a cycle with misses among them, answers after 20 cycles");
      map_case_window(22, 0);
      network_delays(20, 20);
      for (int i = 0; i < 16; i++) void'(load(22, i));
      wait_quiet("16 lines");
      wait_cycles(20);

      // Input A: the hundredth load misses, in each bank in turn
      for (int bank = 0; bank < BANKS; bank++) begin
        string what = $sformatf("a miss in bank %0d among hits to every bank", bank);
        longint seqs[$];
        longint base = cycle + 4;
        longint miss = fresh + 96 + bank;
        for (int k = 0; k < 400; k++) seqs.push_back(load(22, k == 99 ? miss : k % 16, base + k));
        fresh += 128;
        wait_quiet(what, 10000);
        judge_latency(what, seqs, BOUND);
      end

      // Input B: three misses among hits to one bank, two of them in that bank. The misses take sets that no
      // cached line uses, because a fill that waits in its set makes the hits to that set look up again.
      for (int bank = 0; bank < BANKS; bank++) begin
        string what = $sformatf("misses among hits to bank %0d", bank);
        longint seqs[$];
        longint base;
        for (int j = 0; j < 8; j++) cached.push_back(256 + 64 * bank + BANKS * j + bank);
        for (int j = 0; j < 8; j++) void'(load(22, cached[j]));
        wait_quiet("eight lines of one bank");
        wait_cycles(20);
        base = cycle + 4;
        for (int k = 0; k < 400; k++) begin
          longint offset = cached[k % 8];
          if (k == 99) offset = fresh + 96 + bank;
          if (k == 100) offset = fresh + 96 + 2 * BANKS + bank;
          if (k == 101) offset = fresh + 96 + 4 * BANKS + (bank + 1) % BANKS;
          seqs.push_back(load(22, offset, base + k));
        end
        fresh += 128;
        wait_quiet(what, 10000);
        judge_latency(what, seqs, BOUND);
        cached.delete();
      end
      network_delays(6, 40);
    endtask

    // Update-mode puts while hits read the first put's bank every cycle. Each put must leave within the
    // timeout and a margin for the update of the put before it, which waits for the bank between the hits.
    task test_puts_among_hits();
      localparam int TIMEOUT = 30;
      localparam int MARGIN = 64;
      longint fresh = 0;
      note("update-mode window, STORE_CTRL timeout 30, answers after 20 cycles");
      map_case_window(23, 1);
      set_store_ctrl(TIMEOUT, 32);
      network_delays(20, 20);
      for (int bank = 0; bank < BANKS; bank++) begin
        string what = $sformatf("puts among hits to bank %0d", bank);
        longint cached[$];
        longint other = fresh + 96 + (bank + 1) % BANKS;
        longint stores[2];
        key_t keys[2];
        longint base;
        for (int j = 0; j < 8; j++) cached.push_back(fresh + BANKS * j + bank);
        foreach (cached[j]) void'(load(23, cached[j]));
        wait_quiet("eight lines of one bank");
        wait_drained("eight lines of one bank");
        wait_cycles(20);

        // Store to a cached line and to a line of the next bank, then hit the first bank every cycle
        note($sformatf("%s: stores with byte enables 0xFF and 0xFF00, then 400 loads of eight cached lines", what));
        base = cycle + 4;
        stores[0] = store(23, cached[0], 64'hFF, base);
        stores[1] = store(23, other, 64'hFF00, base + 1);
        keys[0] = line_key(23, cached[0]);
        keys[1] = line_key(23, other);
        for (int k = 0; k < 400; k++) void'(load(23, cached[k % 8], base + 2 + k));
        wait_quiet(what, 10000);
        wait_drained(what);
        foreach (stores[i]) begin
          longint lag = model.lines[keys[i]].last_put - accepted_at[stores[i]];
          note($sformatf("%s: put %0d left %0d cycles after its store", what, i + 1, lag));
          if (model.puts_of(keys[i]) != 1) fail($sformatf("%s: store %0d left as %0d puts", what, i + 1, model.puts_of(keys[i])));
          else if (lag > TIMEOUT + MARGIN)
            fail($sformatf("%s: put %0d left %0d cycles after its store, timeout %0d and margin %0d", what, i + 1, lag, TIMEOUT, MARGIN));
        end

        // Read the updated line back; it must hit
        begin
          int gets = model.gets_of(keys[0]);
          longint seq = load(23, cached[0]);
          wait_quiet(what);
          if (model.gets_of(keys[0]) != gets) fail($sformatf("%s: the updated line was fetched again", what));
          else if (completed_at[seq] - accepted_at[seq] != 7)
            fail($sformatf("%s: the updated line's hit took %0d cycles", what, completed_at[seq] - accepted_at[seq]));
        end
        fresh += 128;
      end
      set_store_ctrl(256, 32);
      network_delays(6, 40);
    endtask

    // Whole-line stores to fresh lines offered one a cycle, with a load of one of 16 cached lines between every two
    // stores if mixed. Gives the requests taken per cycle over 800 cycles from the 500th request on, by when the
    // store entries have filled at any put rate of a third or less; the requests not yet offered are then dropped.
    longint fresh_whole = 32'h1_0000;

    task store_stream(int window, bit mixed, output real rate);
      longint base;
      longint taken;
      longint start;
      if (mixed) begin
        for (int i = 0; i < 16; i++) void'(load(window, 16 + i));
        wait_quiet("lines for the hits");
      end
      wait_drained("before the store stream");
      base = cycle + 4;
      taken = requests_taken;
      for (int i = 0; i < 1400; i++)
        if (mixed && i % 2 == 1) void'(load(window, 16 + (i / 2) % 16, base + i));
        else begin
          void'(store(window, fresh_whole, '1, base + i));
          fresh_whole++;
        end
      while (requests_taken - taken < 500 && cycle < cycle_limit) @(posedge core_clk);
      start = requests_taken;
      wait_cycles(800);
      rate = real'(requests_taken - start) / 800.0;
      host_queue.delete();
      wait_quiet("store stream");
      wait_drained("store stream");
    endtask

    // Store throughput: one put for every request, and the network takes one command a cycle
    task test_store_rate();
      real rates[4];
      string names[4] = '{"stores, invalidate mode", "stores and hits, invalidate mode", "stores, update mode", "stores and hits, update mode"};
      note("whole-line stores to fresh lines one a cycle, STORE_CTRL timeout 200, every command answered after 16 cycles");
      map_case_window(24, 0, 0, 1 << 20);
      map_case_window(25, 1, 0, 1 << 20);
      set_store_ctrl(200, 32);
      network_delays(16, 16);
      foreach (rates[i]) begin
        store_stream(i < 2 ? 24 : 25, i % 2, rates[i]);
        note($sformatf("%s: %0.3f requests per cycle", names[i], rates[i]));
      end
      if (rates[0] < 0.99) fail($sformatf("whole-line stores in an invalidate-mode window taken at %0.3f per cycle, below 0.99", rates[0]));
      set_store_ctrl(256, 32);
      network_delays(6, 40);
    endtask

    // Stores offered one a cycle to the given lines in turn, with all byte enables, with chunk 7 never written
    // whole, or with any byte enables short of the whole line. With hit lines given, every second request is a
    // load of one of them instead, and these loads must hit. Gives the requests taken per cycle over 800 cycles
    // from the 300th request on; the requests not yet offered are then dropped.
    task line_stream(int window, longint lines[$], enables_t enables, output real rate, input longint hits[$] = {});
      longint base;
      longint taken;
      longint start;
      longint gets;
      longint stores;
      longint puts;
      int stored = 0;
      wait_drained("before the line stream");
      base = cycle + 4;
      taken = requests_taken;
      gets = model.get_count;
      stores = model.stores;
      puts = model.put_count;
      for (int i = 0; i < 1400; i++) begin
        mask_t be;
        if (hits.size() > 0 && i % 2 == 1) begin
          void'(load(window, hits[(i / 2) % hits.size()], base + i));
          continue;
        end
        case (enables)
          WHOLE_LINE: be = '1;
          OPEN_CHUNK: be = random_be() & ~(64'h1 << 63);
          default: be = part_enables();
        endcase
        void'(store(window, lines[stored % lines.size()], be == 0 ? 64'h1 : be, base + i));
        stored++;
      end
      while (requests_taken - taken < 300 && cycle < cycle_limit) @(posedge core_clk);
      start = requests_taken;
      wait_cycles(800);
      rate = real'(requests_taken - start) / 800.0;
      host_queue.delete();
      wait_quiet("line stream");
      wait_drained("line stream");
      if (hits.size() > 0 && model.get_count != gets) fail($sformatf("line stream: %0d gets, so the loads did not all hit", model.get_count - gets));

      // Each part-line store closes its entry alone on the timeout
      if (enables == PART_LINE && model.put_count - puts != model.stores - stores)
        fail($sformatf("line stream: %0d stores left as %0d puts, so not every store closed an entry of its own", model.stores - stores, model.put_count - puts));
    endtask

    // Load lines back once their puts are answered, so that the model judges the cached data. Lines that
    // should be cached must hit, or the loads would check the remote instead of the cache.
    task read_back(string what, int window, longint lines[$], bit cached);
      longint gets;
      wait_drained(what);
      wait_cycles(64);
      gets = model.get_count;
      foreach (lines[i]) void'(load(window, lines[i]));
      wait_quiet(what);
      note($sformatf("%s: %0d lines loaded back, %0d gets", what, lines.size(), model.get_count - gets));
      if (cached && model.get_count != gets) fail($sformatf("%s: %0d of %0d cached lines were fetched again", what, model.get_count - gets, lines.size()));
    endtask

    // The block takes one request a cycle with four banks; with two banks the rate is only reported
    function void judge_rate(string what, real rate);
      note($sformatf("%s: %0.3f requests per cycle", what, rate));
      if (BANKS == 4 && rate < 0.99) fail($sformatf("%s: %0.3f requests per cycle, below 0.99", what, rate));
    endfunction

    // Whole-line stores to fresh lines with every command answered after 44 cycles. An entry then lives about
    // 58 cycles, so nearly all 64 entries are live at once and each is reused about every 58 cycles. None of the
    // puts owes an update. The entries still suffice at 48 cycles and run out at 50.
    task fresh_stream_long_answers(int window);
      localparam int DELAY = 44;
      localparam int REACH = 56;
      longint start[64];
      int used = 0;
      int highest = -1;
      real rate;
      note($sformatf("update mode: whole-line stores to fresh lines, every command answered after %0d cycles", DELAY));
      network_delays(DELAY, DELAY);
      start = entry_puts;
      store_stream(window, 0, rate);
      foreach (start[e])
        if (entry_puts[e] != start[e]) begin
          used++;
          highest = e;
        end
      note($sformatf("update mode, fresh lines, answers after %0d cycles: %0d store entries carried puts, the highest %0d", DELAY, used, highest));
      if (used < REACH) fail($sformatf("fresh lines, answers after %0d cycles: only %0d store entries carried puts, fewer than %0d", DELAY, used, REACH));
      judge_rate($sformatf("update mode, whole-line stores to fresh lines, answers after %0d cycles", DELAY), rate);
      network_delays(16, 16);
    endtask

    // Give the cycles at which the host's requests were turned away, from the gaps between their transfers
    function void lost_cycles(longint seqs[$], output longint lost[$]);
      lost.delete();
      for (int i = 1; i < seqs.size(); i++)
        for (longint at = accepted_at[seqs[i - 1]] + 1; at < accepted_at[seqs[i]]; at++) lost.push_back(at);
    endfunction

    task wait_taken(longint seq, string what, int limit = 2000);
      longint start = cycle;
      while (!accepted_at.exists(seq)) begin
        if (cycle - start > limit) begin
          fail($sformatf("%s: request %0d not taken after %0d cycles", what, seq, limit));
          return;
        end
        @(posedge core_clk);
      end
    endtask

    // A put whose line its stores found only in a live get owes no cache update, because the get's fill lays the
    // entry's bytes over the line. Such a put takes no request cycle from the host, the fill leaves the stored
    // line in the cache, and the entry is freed for a waiting store once its put is answered and the get is done.
    task test_live_get_puts();
      localparam int WINDOW = 41;
      localparam int STORES = 64;
      localparam int REACH = 32;
      localparam int GET_AT = 6;
      localparam int FREE_BOUND = 20;
      longint line = 8;
      longint fresh = 1024;
      longint stores[$];
      longint lost[$];
      longint miss;
      longint back;
      longint put_at;
      longint last_at;
      longint base;
      longint lag;
      int gets;
      key_t key;
      key_t waiting_key;
      key_t held[$];
      string what;
      map_case_window(WINDOW, 1);
      set_store_ctrl(200, 127);
      network_delays(16, 16);

      // Miss the line and hold its get, whose answer carries the line as it was before the store
      what = "store into a live get";
      note($sformatf("%s: a store to a line whose get is held, then %0d whole-line stores to fresh lines one a cycle", what, STORES - 1));
      key = line_key(WINDOW, line);
      hold_get[key] = 1;
      stale_snapshot[key] = 1;
      miss = load(WINDOW, line);
      wait_gets(key, 1);
      wait_cycles(8);
      base = cycle + 4;
      stores.push_back(store(WINDOW, line, '1, base));
      for (int i = 1; i < STORES; i++) stores.push_back(store(WINDOW, fresh + i, '1, base + i));
      wait_taken(stores[STORES - 1], what);

      // Check that the put left with the get still live and well before the last store, then count the lost cycles.
      // An update through S0 took its cycle 15 to 20 cycles after the put, so the stream runs 32 cycles past it.
      put_at = model.lines[key].last_put;
      last_at = accepted_at[stores[STORES - 1]];
      lost_cycles(stores, lost);
      note($sformatf("%s: the put left at %0d, %0d stores over %0d cycles, %0d request cycles lost", what, put_at, STORES,
                     last_at - accepted_at[stores[0]] + 1, lost.size()));
      if (put_at < 0 || last_at - put_at < REACH || model.lines[key].live_gets == 0)
        fail($sformatf("%s: the put left at %0d, the last store was taken at %0d, so the case was not reached", what, put_at, last_at));
      if (lost.size() > 0)
        fail($sformatf("%s: %0d request cycles lost, the first %0d cycles after the put", what, lost.size(), lost[0] - put_at));

      // Release the get, then load the line back. It must hit, and the model judges the stored bytes.
      release_held(key, 0, cycle + 2);
      wait_done('{miss}, what);
      wait_drained(what);
      stale_snapshot.delete(key);
      gets = model.gets_of(key);
      back = load(WINDOW, line);
      wait_done('{back}, what, 200);
      if (completed_at.exists(back))
        note($sformatf("%s: line loaded back in %0d cycles, %0d gets", what, completed_at[back] - accepted_at[back], model.gets_of(key) - gets));
      if (model.gets_of(key) != gets) fail($sformatf("%s: the line was fetched again, so its fill did not leave the stored line in the cache", what));
      wait_drained(what);

      // Fill the other 63 entries with fresh lines whose puts are held, then store to a line whose get is held,
      // and in the next cycle to one more fresh line, which waits for a free entry. The line's get is answered
      // 6 cycles after its store, once the store has looked it up, and its put at once.
      what = "store behind a live get";
      note($sformatf("%s: 63 entries whose puts are held, a store to a line whose get is held, then a store that waits for an entry", what));
      line += 64;
      fresh += 64;
      key = line_key(WINDOW, line);
      hold_get[key] = 1;
      miss = load(WINDOW, line);
      wait_gets(key, 1);
      for (int i = 0; i < 63; i++) begin
        held.push_back(line_key(WINDOW, fresh + i));
        hold_put[held[i]] = 1;
        void'(store(WINDOW, fresh + i, '1));
      end
      foreach (held[i]) wait_puts(held[i], 1);
      put_delay_min = 1;
      put_delay_max = 1;
      base = cycle + 4;
      void'(store(WINDOW, line, '1, base));
      waiting_key = line_key(WINDOW, fresh + 63);
      void'(store(WINDOW, fresh + 63, '1, base + 1));
      release_held(key, 0, base + GET_AT);
      wait_puts(waiting_key, 1, 200);

      // Check the bound. The RTL gives 16 cycles: the put's answer, the four-step free check and the waiting
      // store's pass to its own put. Four cycles of slack leave room for a small change in the put path.
      if (!put_tags.exists(key) || !put_tags.exists(waiting_key))
        fail($sformatf("%s: %0d puts of the line and %0d of the waiting store", what, model.puts_of(key), model.puts_of(waiting_key)));
      else begin
        lag = model.lines[waiting_key].last_put - model.lines[key].last_put;
        note($sformatf("%s: get answered at %0d, the line's put left at %0d, the waiting store's put %0d cycles later, with tag 0x%02h against 0x%02h",
                       what, model.lines[key].last_get_response, model.lines[key].last_put, lag, put_tags[waiting_key], put_tags[key]));
        if (put_tags[waiting_key] != put_tags[key])
          fail($sformatf("%s: the waiting store took entry 0x%02h, not the line's entry 0x%02h, so the case was not reached", what, put_tags[waiting_key], put_tags[key]));
        else if (lag > FREE_BOUND)
          fail($sformatf("%s: the waiting store's put left %0d cycles after the line's put, more than %0d", what, lag, FREE_BOUND));
      end
      foreach (held[i]) release_held(held[i], 1, cycle + 2 + i);
      wait_done('{miss}, what);
      wait_drained(what);
      set_store_ctrl(256, 32);
      network_delays(6, 40);
    endtask

    // Stores in an update-mode window at one request a cycle: to cached lines, to fresh lines, and to a few
    // lines whose entries close on the timeout. An invalidate-mode window takes the streams to cached lines and
    // the last stream first, for reference.
    task test_update_store_rate();
      string modes[2] = '{"invalidate", "update"};
      longint cached[$];
      longint hits[$];
      longint turns[$];
      real rate;
      note("STORE_CTRL timeout 200 and threshold 127, every command answered after 16 cycles");
      set_store_ctrl(200, 127);
      network_delays(16, 16);
      for (int i = 0; i < 256; i++) cached.push_back(i);
      for (int i = 0; i < 16; i++) hits.push_back(256 + i);
      for (int i = 0; i < 8; i++) turns.push_back(i);
      foreach (modes[m]) begin
        int window = 31 - m;

        // Map the window, whose sweep empties the cache, and cache 256 lines and 16 lines for the hits
        map_case_window(window, m, 0, 1 << 20);
        note($sformatf("%s mode: load 272 lines, then load them again as hits", modes[m]));
        foreach (cached[i]) void'(load(window, cached[i]));
        foreach (hits[i]) void'(load(window, hits[i]));
        wait_quiet("272 lines");
        read_back($sformatf("%s mode, 256 lines", modes[m]), window, cached, 1);
        read_back($sformatf("%s mode, 16 lines for the hits", modes[m]), window, hits, 1);

        // Measure whole-line stores to the 256 cached lines in turn
        line_stream(window, cached, WHOLE_LINE, rate);
        judge_rate($sformatf("%s mode, whole-line stores to 256 cached lines in turn", modes[m]), rate);

        // Measure part-line stores to the cached lines, alone and with a hit between every two. Each entry
        // takes one store and closes on its timeout of 16 cycles, so every store leaves as a put of its own.
        note($sformatf("%s mode: part-line stores to the 256 lines, STORE_CTRL timeout 16 and threshold 127", modes[m]));
        set_store_ctrl(16, 127);
        line_stream(window, cached, PART_LINE, rate);
        judge_rate($sformatf("%s mode, part-line stores to 256 cached lines in turn", modes[m]), rate);
        line_stream(window, cached, PART_LINE, rate, hits);
        judge_rate($sformatf("%s mode, part-line stores to 256 cached lines and hits", modes[m]), rate);
        set_store_ctrl(200, 127);
        if (m == 1) read_back("update mode, 256 stored lines", window, cached, 1);

        // Measure whole-line stores to fresh lines, alone and with a hit between every two
        if (m == 1) begin
          store_stream(window, 0, rate);
          judge_rate("update mode, whole-line stores to fresh lines", rate);
          store_stream(window, 1, rate);
          judge_rate("update mode, whole-line stores to fresh lines and hits", rate);
          fresh_stream_long_answers(window);
        end

        // Measure stores to 8 lines in turn, whose entries close on the timeout
        line_stream(window, turns, OPEN_CHUNK, rate);
        judge_rate($sformatf("%s mode, stores to 8 lines in turn without chunk 7 whole", modes[m]), rate);
        read_back($sformatf("%s mode, 256 lines after the streams", modes[m]), window, cached, m == 1);
      end
      set_store_ctrl(256, 32);
      network_delays(6, 40);
    endtask

    // Lines for the live-get cases, a fresh block of 256 for each case
    longint live_next = 64'h2_0000;

    // Miss the given number of fresh lines and keep their gets live, then offer stores to them one a cycle in
    // rounds, followed by loads that hit the given lines. Gives the requests taken per cycle from the first
    // request taken to the last.
    task live_get_case(string what, int window, int lines, int rounds, mask_t be, int hit_loads, longint hits[$], output real rate);
      longint offsets[$];
      longint seqs[$];
      longint lost[$];
      longint base;
      longint span;
      longint gets;
      longint stores_taken;
      int stores = lines * rounds;
      int among_hits = 0;

      // Miss the lines, whose gets are answered 1500 cycles after they leave
      wait_drained(what);
      for (int i = 0; i < lines; i++) offsets.push_back(live_next + i);
      live_next += 256;
      get_delay_min = 1500;
      get_delay_max = 1500;
      put_delay_min = 16;
      put_delay_max = 16;
      gets = model.get_count;
      foreach (offsets[i]) void'(load(window, offsets[i]));
      foreach (offsets[i]) wait_gets(line_key(window, offsets[i]), 1);
      wait_cycles(8);
      if (model.get_count - gets != lines) fail($sformatf("%s: %0d gets for %0d lines", what, model.get_count - gets, lines));

      // Offer the stores one a cycle, then the hit loads
      gets = model.get_count;
      base = cycle + 4;
      for (int r = 0; r < rounds; r++)
        foreach (offsets[i]) seqs.push_back(store(window, offsets[i], be, base + seqs.size()));
      for (int i = 0; i < hit_loads; i++) seqs.push_back(load(window, hits[i % hits.size()], base + seqs.size()));
      wait_taken(seqs[seqs.size() - 1], what, 3000);

      // Check that every store was taken while its line's get was live, and that the loads hit
      stores_taken = accepted_at[seqs[stores - 1]];
      foreach (offsets[i]) begin
        key_t key = line_key(window, offsets[i]);
        if (model.lines[key].last_get_response >= 0 && model.lines[key].last_get_response <= stores_taken) begin
          fail($sformatf("%s: the get of line 0x%0h was answered at %0d, before the last store was taken at %0d, so the case was not reached",
                         what, offsets[i], model.lines[key].last_get_response, stores_taken));
          break;
        end
      end
      if (model.get_count != gets) fail($sformatf("%s: %0d gets during the stream, so the loads did not all hit", what, model.get_count - gets));

      // Count the cycles lost, and those among the hit loads
      span = accepted_at[seqs[seqs.size() - 1]] - accepted_at[seqs[0]] + 1;
      rate = real'(seqs.size()) / real'(span);
      lost_cycles(seqs, lost);
      foreach (lost[i]) if (lost[i] > stores_taken) among_hits++;
      note($sformatf("%s: %0d requests (%0d stores, %0d hit loads) over %0d cycles, %0d cycles lost (%0d among the hit loads), %0.3f requests per cycle",
                     what, seqs.size(), stores, hit_loads, span, lost.size(), among_hits, rate));

      // Wait for the answers and check the lines' data
      wait_quiet(what, 5000);
      wait_drained(what);
      get_delay_min = 16;
      get_delay_max = 16;
      read_back($sformatf("%s, lines loaded back", what), window, offsets, 1);
    endtask

    // Stores to lines whose gets are still live, in an invalidate-mode and an update-mode window, each taken at
    // one request a cycle with four banks. Every case is run and printed before any is judged.
    task test_live_get_store_rate();
      string modes[2] = '{"invalidate", "update"};
      string cases[5] = '{"whole-line stores, 32 lines x 2 rounds", "whole-line stores, 32 lines x 1",
                          "whole-line stores, 24 lines, then 200 hit loads", "part-line stores, 24 lines, then 400 hit loads",
                          "part-line stores, 24 lines x 2 rounds, then 400 hit loads"};
      int lines[5] = '{32, 32, 24, 24, 24};
      int rounds[5] = '{2, 1, 1, 1, 2};
      int hit_loads[5] = '{0, 0, 200, 400, 400};
      mask_t whole = '1;
      mask_t part = 64'h00ff_ffff_ffff_ffff;
      real rates[2][5];
      longint hits[$];
      string missed = "";
      int misses = 0;
      note("STORE_CTRL timeout 200 and threshold 127, gets answered 1500 cycles after they leave, puts after 16");
      set_store_ctrl(200, 127);
      network_delays(16, 16);
      for (int i = 0; i < 16; i++) hits.push_back(320 + i);
      foreach (modes[m]) begin
        int window = 51 - m;

        // Map the window and cache the lines for the hits
        map_case_window(window, m, 0, 1 << 20);
        note($sformatf("%s mode: load 16 lines for the hits", modes[m]));
        foreach (hits[i]) void'(load(window, hits[i]));
        wait_quiet("16 lines for the hits");

        // Run the cases, the last two with chunk 7 never written
        foreach (cases[c])
          live_get_case($sformatf("%s mode, %s", modes[m], cases[c]), window, lines[c], rounds[c], c < 3 ? whole : part, hit_loads[c], hits, rates[m][c]);
        read_back($sformatf("%s mode, 16 lines for the hits", modes[m]), window, hits, 1);
      end

      // Print both modes side by side, then judge
      foreach (cases[c]) begin
        note($sformatf("%s: %0.3f requests per cycle in invalidate mode, %0.3f in update mode", cases[c], rates[0][c], rates[1][c]));
        foreach (modes[m])
          if (rates[m][c] < 0.99) begin
            missed = {missed, misses > 0 ? "; " : "", $sformatf("%s mode, %s (%0.3f)", modes[m], cases[c], rates[m][c])};
            misses++;
          end
      end
      if (BANKS == 4 && misses > 0) fail($sformatf("%0d of %0d cases below 0.99 requests per cycle: %s", misses, 2 * $size(cases), missed));
      set_store_ctrl(256, 32);
      network_delays(6, 40);
    endtask

    // Lines for the cases of update_read_behind_hits, a fresh block of 512 for each case
    longint update_read_next = 0;

    // Store to the first lines of twelve cached lines of one bank and to four lines of the next bank, then load
    // lines 6 to 11 of the twelve one a cycle, so that every load hits the bank. Each put must leave within the
    // bound after its store. A hit waits one cycle in S2 at most for each read and each write of an update in
    // its bank, and each such wait costs two request cycles, because the request in S1 returns to S0.
    task update_read_case(string what, int window, bit update, int bank, int parts, bit whole, int put_bound);
      localparam int LOADS = 320;
      longint cached[$];
      longint stored[$];
      longint stores[$];
      key_t keys[$];
      longint seqs[$];
      longint gaps[$];
      longint base;
      longint span;
      longint lag;
      longint worst = 0;
      int waits = update ? (whole ? parts : 2 * parts) : 0;
      longint gets;
      int lost;
      int late = 0;
      string lags = "";
      string lost_at = "";
      real rate;

      // Cache the twelve lines, each in a set of its own
      wait_drained(what);
      for (int i = 0; i < 12; i++) cached.push_back(update_read_next + (7 * i + 1) * BANKS + bank);
      foreach (cached[i]) void'(load(window, cached[i]));
      wait_quiet(what);
      wait_cycles(20);

      // Offer the stores one a cycle, then the loads
      gets = model.get_count;
      base = cycle + 4;
      for (int i = 0; i < parts; i++) begin
        stored.push_back(cached[i]);
        stores.push_back(store(window, cached[i], whole ? '1 : chunk(i), base + i));
        keys.push_back(line_key(window, cached[i]));
      end
      for (int j = 0; j < 4; j++) begin
        longint offset = update_read_next + BANKS * (100 + j) + (bank + 1) % BANKS;
        stores.push_back(store(window, offset, chunk(j), base + parts + j));
        keys.push_back(line_key(window, offset));
      end
      for (int t = 0; t < LOADS; t++) seqs.push_back(load(window, cached[6 + t % 6], base + parts + 4 + t));
      update_read_next += 512;
      wait_taken(seqs[LOADS - 1], what, 5000);
      wait_quiet(what);
      wait_drained(what);

      // Measure the loads and the time from each store to its put
      span = accepted_at[seqs[LOADS - 1]] - accepted_at[seqs[0]] + 1;
      lost = int'(span) - LOADS;
      rate = real'(LOADS) / real'(span);
      lost_cycles(seqs, gaps);
      foreach (gaps[i]) lost_at = {lost_at, $sformatf(" %0d", gaps[i] - accepted_at[stores[0]])};
      if (lost > 0) lost_at = {" at", lost_at, " after the first store"};
      foreach (keys[i]) begin
        if (model.puts_of(keys[i]) != 1) begin
          fail($sformatf("%s: store %0d left as %0d puts", what, i + 1, model.puts_of(keys[i])));
          continue;
        end
        lag = model.lines[keys[i]].last_put - accepted_at[stores[i]];
        if (i == parts) lags = {lags, " |"};
        lags = {lags, $sformatf(" %0d", lag)};
        if (lag > worst) worst = lag;
        if (lag > put_bound) late++;
      end
      note($sformatf("%s: puts left%s cycles after their stores (bank %0d | bank %0d), %0d loads over %0d cycles, %0d lost%s, %0.3f loads per cycle",
                     what, lags, bank, (bank + 1) % BANKS, LOADS, span, lost, lost_at, rate));

      // Judge the puts, the loads and the lines
      if (late > 0) fail($sformatf("%s: %0d of %0d puts left more than %0d cycles after their stores, the last after %0d", what, late, keys.size(), put_bound, worst));
      if (lost > 2 * waits)
        fail($sformatf("%s: %0.3f loads per cycle, %0d cycles lost, more than 2 for each of %0d waits behind update reads and writes (%0.3f)",
                       what, rate, lost, waits, real'(LOADS) / real'(LOADS + 2 * waits)));
      if (model.get_count != gets) fail($sformatf("%s: %0d gets during the loads, so they did not all hit", what, model.get_count - gets));
      read_back($sformatf("%s, stored lines", what), window, stored, update);
    endtask

    // Part-line updates of cached lines while loads hit their bank every cycle, for one to four updates, with an
    // invalidate-mode window and whole-line stores as controls. An entry that closes on the timeout of 30 leaves
    // 36 cycles after its store in the invalidate-mode window. In update mode a put may also wait for the four
    // slots ahead of it, each for up to 6 cycles (a read behind one hit, two cycles to the merge and the update
    // line register's wait for the bank), which gives the bound of 36 + 4 x 6 = 60.
    task test_update_read_behind_hits();
      localparam int TIMEOUT = 30;
      localparam int PUT_BOUND = 60;
      note($sformatf("prefetch off, STORE_CTRL timeout %0d and threshold 127, every command answered after 20 cycles", TIMEOUT));
      ring_write(REG_STREAM_CTRL, 64'h800);
      ring_settle();
      map_case_window(80, 1, 0, 1 << 20);
      map_case_window(81, 0, 0, 1 << 20);
      set_store_ctrl(TIMEOUT, 127);
      network_delays(20, 20);
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int parts = 1; parts <= 4; parts++)
          update_read_case($sformatf("bank %0d, %0d part-line stores, update mode", bank, parts), 80, 1, bank, parts, 0, PUT_BOUND);
        update_read_case($sformatf("bank %0d, 4 part-line stores, invalidate mode", bank), 81, 0, bank, 4, 0, PUT_BOUND);
        update_read_case($sformatf("bank %0d, 4 whole-line stores, update mode", bank), 80, 1, bank, 4, 1, PUT_BOUND);
      end
      ring_write(REG_STREAM_CTRL, STREAM_CTRL_RESET);
      ring_settle();
      set_store_ctrl(256, 32);
      network_delays(6, 40);
    endtask

    // Schedule of requests by cycle; a request planned for a taken cycle moves to the next free one
    planned_t plan[longint];

    function void plan_request(longint at, bit write, longint offset, mask_t be = '1);
      planned_t request;
      if (at < 0) at = 0;
      while (plan.exists(at)) at++;
      request.write = write;
      request.offset = offset;
      request.be = be;
      plan[at] = request;
    endfunction

    // Offer the schedule from the given cycle on and wait for the loads
    task run_plan(string what, int window, longint base);
      longint stores = 0;
      longint at;
      if (plan.first(at))
        do begin
          if (plan[at].write) begin
            void'(store(window, plan[at].offset, plan[at].be, base + at));
            stores++;
          end
          else void'(load(window, plan[at].offset, base + at));
        end while (plan.next(at));
      note($sformatf("%s: %0d requests over %0d cycles, %0d of them stores", what, plan.size(), at + 1, stores));
      plan.delete();
      wait_quiet(what, 30000);
    endtask

    // Any byte enables short of the whole line, or a whole line one time in three
    function mask_t part_enables();
      mask_t be = random_be();
      if (be == '1) be[random_below(64)] = 1'b0;
      return be;
    endfunction

    function mask_t mixed_enables();
      return random_below(3) == 0 ? '1 : part_enables();
    endfunction

    // Update-mode stores to cached lines while fills of other lines of their sets take ways. Six sets hold eight
    // lines each, so that fills evict, and loads of two lines kept alone in their sets hit the bank of a set to
    // hold back the reads of part-line updates. The phases alternate: random stores, each behind a load of its
    // line and followed by loads of other lines of its set, and sets whose four ways are stored in turn while
    // the fill of a fifth line arrives. A remap empties the cache before each phase of the second kind, so that
    // four loads one at a time fill the four ways.
    task test_update_evictions();
      localparam int WINDOW = 40;
      localparam int LINES = 8;
      int places[6] = '{4, 8, 5, 9, 6, 7};
      int delays[5][2] = '{'{2, 10}, '{8, 24}, '{16, 16}, '{4, 60}, '{20, 100}};
      int fixed[4] = '{2, 6, 12, 24};
      int timeouts[5] = '{4, 8, 16, 40, 100};
      int thresholds[3] = '{2, 6, 127};
      longint lines[$];
      longint hits[$];
      longint puts = model.put_count;
      longint fills = model.fill_count;
      note("update-mode window, six sets of eight lines, twelve phases");
      map_case_window(WINDOW, 1);
      foreach (places[p]) for (int k = 0; k < LINES; k++) lines.push_back(places[p] + 128 * k);
      for (int i = 12; i < 20; i++) hits.push_back(i);

      for (int phase = 0; phase < 12; phase++) begin
        bit keep = phase % 2 == 1;
        int pick = random_below(5);
        int low = keep ? fixed[pick % 4] : delays[pick][0];
        int high = keep ? low : delays[pick][1];
        int timeout = timeouts[random_below(keep ? 3 : 5)];
        int threshold = keep ? 127 : thresholds[random_below(3)];
        string what = $sformatf("phase %0d, %s", phase, keep ? "four ways of a set stored" : "stores among evictions");

        // Empty the cache for the sets whose ways are stored, set the answer times and store timeout, and load
        // the lines for the hits
        wait_drained(what);
        if (keep) map_case_window(WINDOW, 1);
        set_store_ctrl(timeout, threshold);
        network_delays(low, high);
        note($sformatf("%s: answers after %0d to %0d cycles, STORE_CTRL timeout %0d and threshold %0d", what, low, high, timeout, threshold));
        foreach (hits[i]) void'(load(WINDOW, hits[i]));
        wait_quiet(what);

        // Fill four ways of each set one at a time. Then, three times, store to the lines loaded so far in turn
        // while loads hit the set's bank, load another line of the set, and later load all of them. In each round
        // four of the stored lines are cached, one in each way. Answers take a fixed time in these phases, so that
        // the new line's fill can be aimed at the puts, whose updates wait while the hits last.
        if (keep)
          foreach (places[p]) begin
            int order[LINES];
            longint t = random_below(200);
            foreach (order[i]) order[i] = i;
            for (int i = 0; i < LINES; i++) begin
              int j = i + random_below(LINES - i);
              int swap = order[i];
              order[i] = order[j];
              order[j] = swap;
            end
            for (int i = 0; i < 4; i++) begin
              plan_request(t, 0, places[p] + 128 * order[i]);
              t += high + 16;
            end
            for (int round = 0; round < 3; round++) begin
              int burst = timeout + random_range(8, 40);
              t += random_below(10);
              for (int i = 0; i < 4 + round; i++) plan_request(t + i, 1, places[p] + 128 * order[i], random_below(4) == 0 ? '1 : part_enables());
              for (int i = 0; i < burst; i++) plan_request(t + 4 + round + i, 0, hits[(places[p] % 4) + 4 * (i % 2)]);
              plan_request(t + timeout - high + random_range(-8, burst - timeout), 0, places[p] + 128 * order[4 + round]);
              t += burst + high + 20;

              // Load the round's lines again once the updates and the fill have settled
              for (int i = 0; i <= 4 + round; i++) plan_request(t + i, 0, places[p] + 128 * order[i]);
              t += 25;
            end
          end

        // Random episodes: a load of a line, a store to it while its get is live or once it is cached, loads of
        // other lines of its set, now and then a second store to the line, and bursts of hits to one bank
        else
          for (int e = 0; e < 40; e++) begin
            int p = random_below(6);
            int k = random_below(LINES);
            int count = random_range(1, 3);
            int burst = random_range(4, 24);
            longint t = 15 * e + random_below(15);
            if (random_below(4) == 0) begin
              for (int i = 0; i < burst; i++) plan_request(t + i, 0, hits[(places[p] % 4) + 4 * (i % 2)]);
              continue;
            end
            if (random_below(4) != 0) begin
              plan_request(t, 0, places[p] + 128 * k);
              t += random_below(2) == 0 ? random_below(4) : high + random_below(20);
            end
            plan_request(t, 1, places[p] + 128 * k, mixed_enables());
            t += random_below(timeout + 10);
            for (int i = 0; i < count; i++) begin
              plan_request(t, 0, places[p] + 128 * ((k + 1 + random_below(LINES - 1)) % LINES));
              t += random_below(8);
            end
            if (random_below(3) == 0) plan_request(t + random_below(timeout + 10), 1, places[p] + 128 * k, mixed_enables());
          end
        run_plan(what, WINDOW, cycle + 4);
      end

      // Read every line back, which the model checks
      set_store_ctrl(256, 32);
      network_delays(6, 40);
      read_back("48 lines after the phases", WINDOW, lines, 0);
      note($sformatf("%0d puts and %0d fills in all", model.put_count - puts, model.fill_count - fills));
    endtask

    // Invalidate mode: a load of a line 1 to 3 cycles behind a store that hits it, with loads of another
    // bank's cached lines between them, must fetch the line again
    task test_refetch_after_store();
      longint fresh = 0;
      note("invalidate-mode window, a store that hits and a load of its line 1 to 3 cycles later");
      map_case_window(26, 0);
      set_store_ctrl(16, 32);
      for (int bank = 0; bank < BANKS; bank++)
        for (int distance = 1; distance <= 3; distance++) begin
          string what = $sformatf("bank %0d, load %0d cycles behind the store", bank, distance);
          longint line = fresh + bank;
          longint others[2] = '{fresh + 32 + (bank + 1) % BANKS, fresh + 32 + BANKS + (bank + 1) % BANKS};
          key_t key = line_key(26, line);
          longint stored;
          longint seq;
          longint base;
          int gets;
          void'(load(26, line));
          foreach (others[i]) void'(load(26, others[i]));
          wait_quiet(what);
          wait_drained(what);
          wait_cycles(10);
          gets = model.gets_of(key);
          base = cycle + 4;
          stored = store(26, line, chunk(distance) | chunk(bank), base);
          for (int k = 1; k < distance; k++) void'(load(26, others[k - 1], base + k));
          seq = load(26, line, base + distance);
          wait_quiet(what);
          wait_drained(what);
          if (accepted_at[seq] - accepted_at[stored] != distance)
            fail($sformatf("%s: the load was taken %0d cycles after the store, so the case was not reached", what, accepted_at[seq] - accepted_at[stored]));
          else if (model.gets_of(key) != gets + 1)
            fail($sformatf("%s: %0d gets for the line after the store, expected 1; the load completed %0d cycles after it was taken",
                           what, model.gets_of(key) - gets, completed_at[seq] - accepted_at[seq]));
          fresh += 128;
        end
      set_store_ctrl(256, 32);
    endtask

    // A stream held back by a reserve of 32 or more get entries, the whole of them, must stay held whatever
    // reserve of that size follows. The held stream tries its line again at times that the ports do not show,
    // so the later misses come 1 to 8 cycles apart to meet each of its tries.
    task test_stream_reserve();
      int reserves[4] = '{32, 48, 62, 63};
      longint fresh = 0;
      note("window with prefetch depth 15, STREAM_CTRL reserve 32, a miss, then another reserve and eight more misses");
      map_case_window(27, 0, 15);
      foreach (reserves[i]) begin
        string what = $sformatf("reserve 32 and then %0d", reserves[i]);
        longint prefetches;
        longint base;
        ring_write(REG_STREAM_CTRL, 64'h2001);
        ring_settle();
        wait_drained(what);
        prefetches = model.prefetch_count;
        void'(load(27, fresh));
        wait_quiet(what);
        wait_cycles(50);
        ring_write(REG_STREAM_CTRL, (64'(reserves[i]) << 8) | 64'h1);
        ring_settle();
        base = cycle + 4;
        for (int k = 0; k < 8; k++) void'(load(27, fresh + 100 * (k + 1), base + k * (k + 1) / 2));
        wait_quiet(what);
        wait_cycles(100);
        wait_drained(what);
        note($sformatf("%s: %0d prefetch gets", what, model.prefetch_count - prefetches));
        if (model.prefetch_count != prefetches)
          fail($sformatf("%s: %0d prefetch gets left with no get entry to spare, %0d of them for the line after the held miss", what,
                         model.prefetch_count - prefetches, model.gets_of(line_key(27, fresh + 1))));
        fresh += 1000;
      end
      ring_write(REG_STREAM_CTRL, STREAM_CTRL_RESET);
      ring_settle();
    endtask

    // A load taken at or after the edge at which the port takes its line's get response must not join that
    // get. A fill with many waiting loads keeps the response undecoded while the load and a store behind it
    // pass the pipeline, so a load that joined would return the store's bytes, laid over the fill.
    task test_load_after_response();
      localparam int AHEAD_LOADS = 24;
      bit [31:0] entries = 0;
      longint fresh = 0;
      note("a load 0 to 3 cycles after its line's get response is taken, behind a fill with 24 waiting loads, then a store");
      map_case_window(28, 0);
      map_case_window(29, 1);
      set_store_ctrl(16, 32);
      network_delays(20, 20);
      for (int trial = 0; trial < 48 && entries != '1; trial++) begin
        int window = 28 + trial % 2;
        int lag = trial / 2 % 4;
        int fillers = 31 - trial % 32;
        int entry = 0;
        key_t key = line_key(window, fresh);
        key_t ahead_key = line_key(window, fresh + 1);
        longint ahead[$];
        longint due;
        longint seq;
        longint stored;
        longint last_ahead = 0;
        string what;

        // Hold the gets of 31 down to 0 other lines first, so that the trials place the line's get on every entry
        for (int i = 0; i < fillers; i++) begin
          hold_get[line_key(window, fresh + 2 + i)] = 1;
          void'(load(window, fresh + 2 + i));
        end
        hold_get[key] = 1;
        void'(load(window, fresh));
        wait_gets(key, 1);
        foreach (responses[i]) if (responses[i].key == key && !responses[i].put) entry = responses[i].tag[4:0];
        entries[entry] = 1;
        what = $sformatf("%s-mode window, get entry %0d, load %0d cycles after the response", window == 28 ? "invalidate" : "update", entry, lag);
        for (int i = 0; i < fillers; i++) release_held(line_key(window, fresh + 2 + i), 0, cycle + 2 + i);
        while (model.outstanding_loads() > 1) @(posedge core_clk);

        // Hold the get of the line ahead, with its loads waiting
        hold_get[ahead_key] = 1;
        for (int i = 0; i < AHEAD_LOADS; i++) ahead.push_back(load(window, fresh + 1));
        wait_gets(ahead_key, 1);
        while (!accepted_at.exists(ahead[AHEAD_LOADS - 1])) @(posedge core_clk);
        wait_cycles(10);

        // Answer the line ahead, then the line, with the load and the store timed from that answer
        due = cycle + 8;
        release_held(ahead_key, 0, due - 6);
        release_held(key, 0, due);
        seq = load(window, fresh, due + lag);
        stored = store(window, fresh, chunk(trial) | chunk(trial + 4), due + lag + 1);
        wait_quiet(what);
        wait_drained(what);

        // Check that the case was reached: the answer taken when due, the load at the chosen lag, and the
        // store before the line ahead had answered its loads
        foreach (ahead[i]) if (completed_at[ahead[i]] > last_ahead) last_ahead = completed_at[ahead[i]];
        note($sformatf("%s: response at %0d, load at %0d, store at %0d, loads ahead answered by %0d, load answered at %0d",
                       what, model.lines[key].last_get_response, accepted_at[seq], accepted_at[stored], last_ahead, completed_at[seq]));
        if (accepted_at[seq] - model.lines[key].last_get_response != lag)
          fail($sformatf("%s: the load was taken %0d cycles after the response, so the case was not reached", what,
                         accepted_at[seq] - model.lines[key].last_get_response));
        else if (accepted_at[stored] >= last_ahead)
          fail($sformatf("%s: the store was taken at %0d, after the line ahead had answered its loads, so the case was not reached",
                         what, accepted_at[stored]));
        fresh += 64;
      end
      if (entries != '1) fail($sformatf("the line's get reached only entries 0x%08h", entries));
      set_store_ctrl(256, 32);
      network_delays(6, 40);
    endtask
  endclass

  stpw_scenarios scenarios = new();

  // Cycle limit of each test
  function automatic longint test_cycles(string name);
    case (name)
      "workload": return 20000;
      "stores", "misses", "counter_clear", "live_get_store_rate": return 40000;
      "update_read_behind_hits": return 20000;
      "ring": return 80000;
      "backpressure": return 90000;
      default: return 30000;
    endcase
  endfunction

  // Main sequence
  initial begin
    string tests[$];
    int first = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("trace=%h", model.trace_key)) model.tracing = 1;
    ring_trace = $test$plusargs("ring_trace");
    tb_random::state = mix64(64'(seed) ^ 64'h1234_5678);
    foreach (tag_users[t]) tag_users[t] = 0;

    // Split a list of tests, which run in turn after one start-up
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    cycle_limit = 0;
    foreach (tests[i]) cycle_limit += test_cycles(tests[i]);
    note($sformatf("seed %0d, %0d banks, core clock %0.3f ns", seed, BANKS, period_ns));
    scenarios.start_up();
    foreach (tests[i]) begin
      test_name = tests[i];
      case (test_name)
        "workload": scenarios.test_workload();
        "latency": scenarios.test_latency();
        "stores": scenarios.test_stores();
        "misses": scenarios.test_misses();
        "merge": begin
          scenarios.test_merge();
          scenarios.test_load_after_response();
        end
        "ring": begin
          scenarios.test_ring();
          scenarios.test_counter_clear();
        end
        "core_reset": scenarios.test_core_reset();
        "ring_reset": scenarios.test_ring_reset();
        "random": scenarios.test_random();
        "protocol": scenarios.test_protocol();
        "backpressure": scenarios.test_backpressure();
        "counter_clear": scenarios.test_counter_clear();
        "fault_behind_entry": scenarios.test_fault_behind_entry();
        "fault_fence": scenarios.test_fault_fence();
        "misses_among_hits": scenarios.test_misses_among_hits();
        "puts_among_hits": scenarios.test_puts_among_hits();
        "store_rate": scenarios.test_store_rate();
        "update_store_rate": scenarios.test_update_store_rate();
        "live_get_store_rate": scenarios.test_live_get_store_rate();
        "live_get_puts": scenarios.test_live_get_puts();
        "update_read_behind_hits": scenarios.test_update_read_behind_hits();
        "update_evictions": scenarios.test_update_evictions();
        "refetch_after_store": scenarios.test_refetch_after_store();
        "stream_reserve": scenarios.test_stream_reserve();
        "load_after_response": scenarios.test_load_after_response();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    scenarios.finish_run();
    verdict();
  end

endmodule
