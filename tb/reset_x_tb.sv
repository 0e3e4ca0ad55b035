// Reset from unknown state testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.709;
  localparam real RING_PERIOD = 4.0;
  localparam int RESET_RING_CYCLES = 16;
  localparam int RUN_CYCLES = 500;
  localparam int SHOWN = 20;

  // Inputs start unknown, like every register, until the first step below sets them
  logic         core_clk = 0;
  logic         core_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [63:0]  scan_in;
  wire  [63:0]  scan_out;
  logic         host_req_valid;
  wire          host_req_ready;
  logic         host_req_write;
  logic [63:0]  host_req_addr;
  logic [63:0]  host_req_be;
  logic [511:0] host_req_data;
  logic [7:0]   host_req_tag;
  wire          host_cpl_valid;
  logic         host_cpl_ready;
  wire  [7:0]   host_cpl_tag;
  wire  [511:0] host_cpl_data;
  wire  [1:0]   host_cpl_status;
  wire          net_cmd_valid;
  logic         net_cmd_ready;
  wire          net_cmd_put;
  wire  [15:0]  net_cmd_node;
  wire  [63:0]  net_cmd_addr;
  wire  [63:0]  net_cmd_be;
  wire  [511:0] net_cmd_data;
  wire  [7:0]   net_cmd_tag;
  logic         net_rsp_valid;
  wire          net_rsp_ready;
  logic [7:0]   net_rsp_tag;
  logic [511:0] net_rsp_data;
  logic         net_rsp_err;
  logic         ring_clk = 0;
  logic         ring_rst_n;
  logic [15:0]  ring_in_data;
  logic         ring_in_frame;
  wire  [15:0]  ring_out_data;
  wire          ring_out_frame;

  stpw dut (.*);

  typedef enum {POWER_UP, IN_RESET, RELEASED} phase_t;
  phase_t phase = POWER_UP;
  int core_edges = 0;
  int ring_edges = 0;
  int cycles_after = 0;
  int checked_in_reset = 0;
  int checked_after = 0;
  int checked_ring = 0;
  int misses = 0;
  int ready_cycle = -1;
  bit done = 0;

  always begin
    #(CORE_PERIOD / 2) core_clk = 1;
    #(CORE_PERIOD / 2) core_clk = 0;
  end

  always begin
    #(RING_PERIOD / 2) ring_clk = 1;
    #(RING_PERIOD / 2) ring_clk = 0;
  end

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  function automatic void miss(string name, string value, string rule);
    if (misses < SHOWN) begin
      $display("miss at %0.3f ns, core edge %0d: %s is %s, %s", $realtime, core_edges, name, value, rule);
    end
    misses++;
  endfunction

  // Hold a control output at 0 while the core is in reset
  function automatic void expect_low(string name, logic value);
    if (value !== 1'b0) miss(name, $sformatf("%b", value), "must be 0 in reset");
  endfunction

  // Require a control output, and its payload while it is valid, to be 0 or 1
  function automatic void expect_known(string name, logic value, logic [511:0] payload = '0);
    if ($isunknown(value)) miss(name, $sformatf("%b", value), "must be known after reset");
    else if (value === 1'b1 && $isunknown(payload)) miss({name, " payload"}, "partly unknown", "must be known while valid");
  endfunction

  // Check the core outputs between edges, where they have settled
  always @(negedge core_clk) begin
    if (phase == IN_RESET && core_edges >= 3) begin
      expect_low("host_req_ready", host_req_ready);
      expect_low("host_cpl_valid", host_cpl_valid);
      expect_low("net_cmd_valid", net_cmd_valid);
      expect_low("net_rsp_ready", net_rsp_ready);
      checked_in_reset++;
    end
    if (phase == RELEASED) begin
      expect_known("host_req_ready", host_req_ready);
      expect_known("host_cpl_valid", host_cpl_valid, {host_cpl_tag, host_cpl_status, host_cpl_data});
      expect_known("net_cmd_valid", net_cmd_valid,
                   {net_cmd_put, net_cmd_node, net_cmd_addr, net_cmd_be, net_cmd_tag, net_cmd_data});
      expect_known("net_rsp_ready", net_rsp_ready);
      if (ready_cycle < 0 && host_req_ready === 1'b1) ready_cycle = cycles_after;
      checked_after++;
      cycles_after++;
      if (cycles_after == RUN_CYCLES) done = 1;
    end
  end

  // Check the ring outputs from the third edge, as the core outputs. The station's word selection is reset by the
  // synchronized ring reset, which is low only from the second edge, and unknown before that from power-up.
  always @(negedge ring_clk) begin
    if (ring_edges >= 3) begin
      if ($isunknown(ring_out_frame)) begin
        miss("ring_out_frame", $sformatf("%b", ring_out_frame), "must be known from the third ring edge");
      end
      if ($isunknown(ring_out_data)) begin
        miss("ring_out_data", $sformatf("%h", ring_out_data), "must be known from the third ring edge");
      end
      checked_ring++;
    end
  end

  initial begin
    int unknown_scan;

    // Apply both resets and idle inputs
    #0;
    core_rst_n = 0;
    ring_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    host_req_valid = 0;
    host_req_write = 0;
    host_req_addr = '0;
    host_req_be = '0;
    host_req_data = '0;
    host_req_tag = '0;
    host_cpl_ready = 1;
    net_cmd_ready = 1;
    net_rsp_valid = 0;
    net_rsp_tag = '0;
    net_rsp_data = '0;
    net_rsp_err = 0;
    ring_in_data = '0;
    ring_in_frame = 0;
    phase = IN_RESET;
    $display("resets low for %0d ring cycles from an unknown start", RESET_RING_CYCLES);

    // Release both resets between edges
    #(RESET_RING_CYCLES * RING_PERIOD + CORE_PERIOD / 4);
    core_rst_n = 1;
    ring_rst_n = 1;
    phase = RELEASED;
    $display("resets released at %0.3f ns, after %0d core edges and %0d ring edges", $realtime, core_edges, ring_edges);

    wait (done);
    unknown_scan = 0;
    foreach (scan_out[chain]) unknown_scan += $isunknown(scan_out[chain]);
    if (ready_cycle < 0) $display("host_req_ready stayed low for %0d cycles after the release", RUN_CYCLES);
    else $display("host_req_ready rose %0d cycles after the release", ready_cycle);
    $display("scan_out unknown on %0d of 64 outputs (not fixed in functional mode, not checked)", unknown_scan);
    $display("reset x: %0d core cycles in reset, %0d after release, %0d ring cycles checked, %0d misses",
             checked_in_reset, checked_after, checked_ring, misses);
    if (misses != 0) $error("reset x check failed");
    $finish;
  end

endmodule
