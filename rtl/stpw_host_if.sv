// Host interface

module stpw_host_if
  import stpw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_early_n,
  input  logic              scan_en,

  // Host request port
  input  logic              host_req_valid,
  output logic              host_req_ready,
  input  logic              host_req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits [5:0] of the address are ignored
  input  logic [63:0]       host_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]       host_req_be,
  input  logic [511:0]      host_req_data,
  input  logic [7:0]        host_req_tag,

  // Host completion port
  output logic              host_cpl_valid,
  input  logic              host_cpl_ready,
  output logic [7:0]        host_cpl_tag,
  output logic [511:0]      host_cpl_data,
  output logic [1:0]        host_cpl_status,

  // Requests are taken only after the reset sweep
  input  logic              accept_enable,

  // Request at the head of the ingress queue (S0)
  output logic              head_valid,
  output logic              head_write,
  output logic [LINE_W-1:0] head_line,
  output logic [28:0]       head_region,
  output logic [7:0]        head_tag,
  input  logic              head_take,
  input  logic              s1_retire,
  input  logic              s1_bounce,

  // Store bytes of the host request in S1
  output logic [63:0]       s1_be,
  output logic [511:0]      s1_data,

  // Completion queue
  input  logic              cpl_push,
  input  logic              cpl_push_unreserved,
  input  logic [7:0]        cpl_push_tag,
  input  logic [1:0]        cpl_push_status,
  input  logic [511:0]      cpl_push_data,
  input  logic              cpl_reserve,
  output logic              cpl_launch_ok,
  output logic              cpl_fill_ok,
  input  logic              fill_starved
);

  localparam int CPL_CAPACITY = CPL_DEPTH + 1;
  localparam int CPL_ENTRY_W = 522;
  localparam int CPL_SLICE_W = 29;
  localparam int CPL_SLICES = CPL_ENTRY_W / CPL_SLICE_W;

  // Ingress slots
  logic [INGRESS_DEPTH-1:0]        slot_write;
  logic [INGRESS_DEPTH-1:0][57:0]  slot_addr;
  logic [INGRESS_DEPTH-1:0][63:0]  slot_be;
  logic [INGRESS_DEPTH-1:0][511:0] slot_data;
  logic [INGRESS_DEPTH-1:0][7:0]   slot_tag;

  // Ingress control
  logic       arrived_valid_q;
  logic       arrived_ready_q;
  logic [1:0] last_slot_q;
  logic [1:0] read_slot_q;
  logic [1:0] count_q;
  logic       ready_q;
  logic       s1_host_q;
  logic       arrived;
  logic [1:0] write_slot;
  logic [2:0] occupancy;
  logic [2:0] room_needed;
  logic [1:0] read_slot_next;
  logic       s1_host_next;
  logic [1:0] head_slot_next;
  logic [INGRESS_DEPTH-1:0] head_select_q;
  logic [57:0] head_slot_addr;
  logic       ready_out;

  // Completion queue
  logic [CPL_DEPTH-1:0][7:0]   queue_tag;
  logic [CPL_DEPTH-1:0][1:0]   queue_status;
  logic [CPL_DEPTH-1:0][511:0] queue_data;
  logic [2:0]                  queue_head_q;
  logic [2:0]                  queue_tail_q;
  logic [2:0]                  queue_count;
  logic [2:0]                  taken_count_q;
  logic [2:0]                  returned_count_q;
  logic [2:0]                  used;
  logic                        cpl_valid_q;
  logic [7:0]                  cpl_tag_q;
  logic [1:0]                  cpl_status_q;
  logic [511:0]                cpl_data_q;
  logic                        transfer;
  logic                        egress_free;
  logic                        queue_empty;
  logic                        egress_load;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(INGRESS_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // Find the slot of the next transfer
  assign arrived = arrived_valid_q && arrived_ready_q;
  assign write_slot = arrived ? next_slot(last_slot_q) : last_slot_q;
  assign occupancy = {1'b0, count_q} + {2'b0, arrived};
  assign ready_out = ready_q && rst_early_n;
  assign host_req_ready = ready_out;

  // Capture each transfer straight from the pins
  for (genvar s = 0; s < INGRESS_DEPTH; s++) begin : gen_slot
    logic         slot_clk;
    logic         write_q;
    logic [57:0]  addr_q;
    logic [63:0]  be_q;
    logic [511:0] data_q;
    logic [7:0]   tag_q;

    stpw_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (ready_out && write_slot == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      write_q <= host_req_write;
      addr_q <= host_req_addr[63:6];
      be_q <= host_req_be;
      data_q <= host_req_data;
      tag_q <= host_req_tag;
    end

    assign slot_write[s] = write_q;
    assign slot_addr[s] = addr_q;
    assign slot_be[s] = be_q;
    assign slot_data[s] = data_q;
    assign slot_tag[s] = tag_q;
  end

  // Keep one slot free for a transfer that the registered ready already allows
  assign room_needed = occupancy - {2'b0, s1_retire} + {2'b0, ready_out};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid_q <= 1'b0;
      arrived_ready_q <= 1'b0;
      last_slot_q <= '0;
      read_slot_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
      s1_host_q <= 1'b0;
    end
    else begin
      arrived_valid_q <= host_req_valid;
      arrived_ready_q <= ready_out;
      last_slot_q <= write_slot;
      count_q <= 2'(occupancy - {2'b0, s1_retire});
      ready_q <= accept_enable && room_needed < 3'(INGRESS_DEPTH);
      read_slot_q <= read_slot_next;
      s1_host_q <= s1_host_next;
    end
  end

  assign read_slot_next = s1_retire ? next_slot(read_slot_q) : read_slot_q;
  assign s1_host_next = head_take || (s1_host_q && !s1_retire && !s1_bounce);
  assign head_slot_next = s1_host_next ? next_slot(read_slot_next) : read_slot_next;

  // Keep the head slot as a one-hot select, so that the head line leaves one gate after a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select_q <= INGRESS_DEPTH'(1);
    end
    else begin
      head_select_q <= INGRESS_DEPTH'(1) << head_slot_next;
    end
  end

  // Present the oldest request not yet in S1
  assign head_valid = occupancy > {2'b0, s1_host_q};
  always_comb begin
    head_slot_addr = '0;
    head_write = 1'b0;
    head_tag = '0;
    for (int s = 0; s < INGRESS_DEPTH; s++) begin
      head_slot_addr = head_slot_addr | (head_select_q[s] ? slot_addr[s] : '0);
      head_write = head_write | (head_select_q[s] && slot_write[s]);
      head_tag = head_tag | (head_select_q[s] ? slot_tag[s] : '0);
    end
    case (read_slot_q)
      2'd0: s1_be = slot_be[0];
      2'd1: s1_be = slot_be[1];
      default: s1_be = slot_be[2];
    endcase
    case (read_slot_q)
      2'd0: s1_data = slot_data[0];
      2'd1: s1_data = slot_data[1];
      default: s1_data = slot_data[2];
    endcase
  end

  assign head_line = head_slot_addr[LINE_W-1:0];
  assign head_region = head_slot_addr[57:29];

  // Completion egress. Every push is written into the queue at its tail, so that host_cpl_ready reaches no
  // clock gate enable. A push into an empty queue also goes straight to a free egress register, and the head
  // then moves past its queued copy in the same cycle.
  assign host_cpl_valid = cpl_valid_q && rst_early_n;
  assign transfer = host_cpl_valid && host_cpl_ready;
  assign egress_free = !cpl_valid_q || transfer;
  assign queue_count = queue_tail_q - queue_head_q;
  assign queue_empty = queue_count == '0;
  assign egress_load = egress_free && (!queue_empty || cpl_push);

  // Load the egress register when it is free. The port's ready steers only these registers' data inputs, and
  // they have no clock gate.
  always_ff @(posedge clk) begin
    if (egress_load) begin
      if (!queue_empty) begin
        cpl_tag_q <= queue_tag[queue_head_q[1:0]];
        cpl_status_q <= queue_status[queue_head_q[1:0]];
        cpl_data_q <= queue_data[queue_head_q[1:0]];
      end
      else begin
        cpl_tag_q <= cpl_push_tag;
        cpl_status_q <= cpl_push_status;
        cpl_data_q <= cpl_push_data;
      end
    end
  end

  assign host_cpl_tag = cpl_tag_q;
  assign host_cpl_status = cpl_status_q;
  assign host_cpl_data = cpl_data_q;

  // Queue entries, each clocked in 18 slices of 29 bits. A gate for all 522 bits would stand near the root of
  // the clock tree, where its enable from the fill service, which crosses the die, has too little of the
  // period left. A gate for each slice sits one level above its registers.
  for (genvar e = 0; e < CPL_DEPTH; e++) begin : gen_queue
    logic [CPL_SLICES-1:0] slice_clk;
    logic [CPL_ENTRY_W-1:0] entry_q;
    logic [CPL_ENTRY_W-1:0] entry_next;

    assign entry_next = {cpl_push_status, cpl_push_tag, cpl_push_data};

    for (genvar k = 0; k < CPL_SLICES; k++) begin : gen_slice
      stpw_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (cpl_push && queue_tail_q[1:0] == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (slice_clk[k])
      );

      logic [CPL_SLICE_W-1:0] bits_q;

      always_ff @(posedge slice_clk[k]) begin
        bits_q <= entry_next[k*CPL_SLICE_W +: CPL_SLICE_W];
      end

      assign entry_q[k*CPL_SLICE_W +: CPL_SLICE_W] = bits_q;
    end

    assign queue_data[e] = entry_q[511:0];
    assign queue_tag[e] = entry_q[519:512];
    assign queue_status[e] = entry_q[521:520];
  end

  // Count completions reserved, queued and in the egress register, as taken less returned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_q <= 1'b0;
      queue_head_q <= '0;
      queue_tail_q <= '0;
      taken_count_q <= '0;
      returned_count_q <= '0;
    end
    else begin
      cpl_valid_q <= egress_load || (cpl_valid_q && !transfer);
      if (egress_load) begin
        queue_head_q <= queue_head_q + 3'd1;
      end
      if (cpl_push) begin
        queue_tail_q <= queue_tail_q + 3'd1;
      end
      taken_count_q <= taken_count_q + {2'b0, cpl_reserve} + {2'b0, cpl_push_unreserved};
      if (transfer) begin
        returned_count_q <= returned_count_q + 3'd1;
      end
    end
  end

  // Start no completion in S2 while a load waiting on a fill is starved of the queue
  assign used = taken_count_q - returned_count_q;
  assign cpl_launch_ok = used < 3'(CPL_CAPACITY) && !fill_starved;
  assign cpl_fill_ok = used < 3'(CPL_CAPACITY - 1);

  // Queue and pipeline checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cpl_push && queue_count == 3'(CPL_DEPTH)))
        else $error("completion pushed into a full queue");
      assert (!(head_take && !head_valid))
        else $error("ingress head taken while empty");
      assert (!(head_take && s1_bounce))
        else $error("ingress head taken while S1 bounces");
      assert (!((s1_retire || s1_bounce) && !s1_host_q))
        else $error("S1 host request retired while S1 holds none");
      assert (occupancy <= 3'(INGRESS_DEPTH))
        else $error("ingress queue overflow");
      assert (head_select_q == INGRESS_DEPTH'(1) << (s1_host_q ? next_slot(read_slot_q) : read_slot_q))
        else $error("ingress head select out of step");
    end
  end

endmodule
