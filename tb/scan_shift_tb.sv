// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 64;
  localparam int SHIFTS = 1024;
  localparam real CORE_PERIOD = 5.0;
  localparam real RING_PERIOD = 6.0;
  localparam real RING_OFFSET = 1.3;

  // A delay counts as the chain length only if at least this many shifted bits match behind it.
  localparam int WINDOW = 256;

  logic         core_clk = 0;
  logic         core_rst_n = 1;
  logic         test_mode = 1;
  logic         scan_en = 1;
  logic [63:0]  scan_in = '0;
  wire  [63:0]  scan_out;
  logic         host_req_valid = 0;
  wire          host_req_ready;
  logic         host_req_write = 0;
  logic [63:0]  host_req_addr = '0;
  logic [63:0]  host_req_be = '0;
  logic [511:0] host_req_data = '0;
  logic [7:0]   host_req_tag = '0;
  wire          host_cpl_valid;
  logic         host_cpl_ready = 0;
  wire  [7:0]   host_cpl_tag;
  wire  [511:0] host_cpl_data;
  wire  [1:0]   host_cpl_status;
  wire          net_cmd_valid;
  logic         net_cmd_ready = 0;
  wire          net_cmd_put;
  wire  [15:0]  net_cmd_node;
  wire  [63:0]  net_cmd_addr;
  wire  [63:0]  net_cmd_be;
  wire  [511:0] net_cmd_data;
  wire  [7:0]   net_cmd_tag;
  logic         net_rsp_valid = 0;
  wire          net_rsp_ready;
  logic [7:0]   net_rsp_tag = '0;
  logic [511:0] net_rsp_data = '0;
  logic         net_rsp_err = 0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 1;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_frame = 0;
  wire  [15:0]  ring_out_data;
  wire          ring_out_frame;

  stpw dut (.*);

  // Chain table, one word a chain: bit 16 set for ring_clk, bits [15:0] the flop count
  logic [31:0] chain_table [CHAINS];
  bit   [31:0] generator [CHAINS];
  bit   [SHIFTS-1:0] sent [CHAINS];
  logic [SHIFTS-1:0] seen [CHAINS];
  bit core_done = 0;
  bit ring_done = 0;

  function automatic bit next_bit(int chain);
    bit [31:0] state = generator[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    generator[chain] = state;
    return state[0];
  endfunction

  // Drive the next bit into every chain of one clock
  function automatic void drive(bit ring, int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_table[chain][16] == ring) begin
        sent[chain][shift] = next_bit(chain);
        scan_in[chain] = sent[chain][shift];
      end
    end
  endfunction

  // Record every scan output of one clock
  function automatic void sample(bit ring, int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_table[chain][16] == ring) seen[chain][shift] = scan_out[chain];
    end
  endfunction

  // Find the delay at which the output repeats the input, and judge it against the chain table
  function automatic bit check_chain(int chain);
    int expected = int'(chain_table[chain][15:0]);
    bit expect_inverted = expected[0];
    bit [SHIFTS-1:0] value;
    bit [SHIFTS-1:0] known;
    bit [SHIFTS-1:0] window;
    bit [SHIFTS-1:0] difference;
    int length = 0;
    bit inverted = 0;
    int unknown = 0;
    bit pass;

    for (int shift = 0; shift < SHIFTS; shift++) begin
      known[shift] = !$isunknown(seen[chain][shift]);
      value[shift] = seen[chain][shift] === 1'b1;
      if (shift >= expected - 1 && !known[shift]) unknown++;
    end

    // The bit shifted in at edge k leaves after edge k + length - 1.
    for (int delay = 0; delay <= SHIFTS - WINDOW && length == 0; delay++) begin
      window = {SHIFTS{1'b1}} >> delay;
      if ((~(known >> delay) & window) != 0) continue;
      difference = ((value >> delay) ^ sent[chain]) & window;
      if (difference == 0 || difference == window) begin
        length = delay + 1;
        inverted = difference != 0;
      end
    end

    pass = length == expected && inverted == expect_inverted && unknown == 0;
    $display("chain %0d clock %s length %0s expected %0d polarity %s expected %s unknown %0d %s",
             chain, chain_table[chain][16] ? "ring_clk" : "core_clk",
             length == 0 ? "none" : $sformatf("%0d", length), expected,
             length == 0 ? "none" : inverted ? "inverted" : "direct",
             expect_inverted ? "inverted" : "direct", unknown, pass ? "pass" : "FAIL");
    return pass;
  endfunction

  // Load the chain table
  initial begin
    string table_file;
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "no +chains=FILE");
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) $fatal(1, "chain table %s has no entry for chain %0d", table_file, chain);
      generator[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
    end
    $display("shifting %0d bits into %0d chains", SHIFTS, CHAINS);
  end

  // Shift the core_clk chains
  initial begin
    #(CORE_PERIOD);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      drive(0, shift);
      #(CORE_PERIOD / 2) core_clk = 1;
      #(CORE_PERIOD / 4) sample(0, shift);
      #(CORE_PERIOD / 4) core_clk = 0;
    end
    core_done = 1;
  end

  // Shift the ring_clk chains on their own, slower clock
  initial begin
    #(CORE_PERIOD + RING_OFFSET);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      drive(1, shift);
      #(RING_PERIOD / 2) ring_clk = 1;
      #(RING_PERIOD / 4) sample(1, shift);
      #(RING_PERIOD / 4) ring_clk = 0;
    end
    ring_done = 1;
  end

  // Judge every chain once both clocks are done
  initial begin
    int passed;
    wait (core_done && ring_done);
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) passed += check_chain(chain);
    $display("scan shift: %0d chains, %0d pass, %0d fail", CHAINS, passed, CHAINS - passed);
    if (passed != CHAINS) $error("scan shift failed");
    $finish;
  end

endmodule
