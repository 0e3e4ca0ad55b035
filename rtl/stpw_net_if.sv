// Network interface

module stpw_net_if
  import stpw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_early_n,
  input  logic                  scan_en,

  // Network command port
  output logic                  net_cmd_valid,
  input  logic                  net_cmd_ready,
  output logic                  net_cmd_put,
  output logic [15:0]           net_cmd_node,
  output logic [63:0]           net_cmd_addr,
  output logic [63:0]           net_cmd_be,
  output logic [511:0]          net_cmd_data,
  output logic [7:0]            net_cmd_tag,

  // Network response port
  input  logic                  net_rsp_valid,
  output logic                  net_rsp_ready,
  input  logic [7:0]            net_rsp_tag,
  input  logic [511:0]          net_rsp_data,
  input  logic                  net_rsp_err,

  // Post-reset drain
  output logic                  drain_active,

  // Put from the put register
  input  logic                  put_valid,
  input  logic [SB_INDEX_W-1:0] put_index,
  input  logic [15:0]           put_node,
  input  logic [REMOTE_W-1:0]   put_remote,
  input  logic [63:0]           put_be,
  input  logic [511:0]          put_data,
  output logic                  put_taken,

  // Get from the get queue
  input  logic                  get_valid,
  input  logic [GT_INDEX_W-1:0] get_index,
  input  logic [15:0]           get_node,
  input  logic [REMOTE_W-1:0]   get_remote,
  output logic                  get_taken,

  // Command transferred
  output logic                  sent,
  output logic                  sent_put,
  output logic [SB_INDEX_W-1:0] sent_index,

  // Get response taken at the port
  output logic                  rsp_get_taken,
  output logic [GT_INDEX_W-1:0] rsp_get_index,

  // Response being decoded (FA) and response being served (FC)
  output logic                  decode_valid,
  output logic [7:0]            decode_tag,
  output logic                  decode_err,
  input  logic                  decode_take,
  input  logic                  serve_retire,
  output logic [511:0]          serve_data
);

  // Drain counter
  logic [12:0] drain_count_q;

  // Command egress register
  logic         cmd_valid_q;
  logic         cmd_put_q;
  logic [15:0]  cmd_node_q;
  logic [REMOTE_W-1:0] cmd_remote_q;
  logic [63:0]  cmd_be_q;
  logic [511:0] cmd_data_q;
  logic [7:0]   cmd_tag_q;
  logic         sent_put_q;
  logic [SB_INDEX_W-1:0] sent_index_q;

  // Command waiting behind the egress register
  logic         held_valid_q;
  logic         held_put_q;
  logic [15:0]  held_node_q;
  logic [REMOTE_W-1:0] held_remote_q;
  logic [63:0]  held_be_q;
  logic [511:0] held_data_q;
  logic [7:0]   held_tag_q;
  logic [SB_INDEX_W-1:0] held_index_q;

  // New command from the put register or the get queue
  logic         new_put;
  logic [15:0]  new_node;
  logic [REMOTE_W-1:0] new_remote;
  logic [63:0]  new_be;
  logic [7:0]   new_tag;
  logic [SB_INDEX_W-1:0] new_index;

  logic         prefer_put_q;
  logic         cmd_transfer;
  logic         choose_put;
  logic         accept_ok;
  logic         taken;
  logic         egress_free;
  logic         egress_load;
  logic         held_clk;
  logic         held_data_clk;

  // Response slots
  logic [INGRESS_DEPTH-1:0][7:0]   slot_tag;
  logic [INGRESS_DEPTH-1:0]        slot_err;
  logic [INGRESS_DEPTH-1:0][511:0] slot_data;
  logic       arrived_valid_q;
  logic       arrived_ready_q;
  logic [1:0] last_slot_q;
  logic [1:0] read_slot_q;
  logic [1:0] count_q;
  logic       ready_q;
  logic       serving_q;
  logic       arrived;
  logic [1:0] write_slot;
  logic [2:0] occupancy;
  logic [2:0] room_needed;
  logic [1:0] read_slot_next;
  logic       serving_next;
  logic [1:0] decode_slot_next;
  logic [INGRESS_DEPTH-1:0] decode_select_q;
  logic       ready_out;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(INGRESS_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // Count the drain down from reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count_q <= 13'(DRAIN_CYCLES);
    end
    else if (drain_active) begin
      drain_count_q <= drain_count_q - 13'd1;
    end
  end

  assign drain_active = drain_count_q != '0;

  // Take a command on the registered occupancy alone, so that net_cmd_ready reaches no clock gate enable and
  // no unit's take. The egress register and the held command make room for one more command while the port
  // waits, and a command taken into a free egress register is shown in the next cycle.
  assign accept_ok = !(cmd_valid_q && held_valid_q) && !drain_active;
  assign choose_put = put_valid && (prefer_put_q || !get_valid);
  assign put_taken = accept_ok && choose_put;
  assign get_taken = accept_ok && get_valid && !choose_put;
  assign taken = put_taken || get_taken;

  // Form the new command's fields
  assign new_put = choose_put;
  assign new_node = choose_put ? put_node : get_node;
  assign new_remote = choose_put ? put_remote : get_remote;
  assign new_be = choose_put ? put_be : '1;
  assign new_tag = choose_put ? {2'b10, put_index} : {3'b000, get_index};
  assign new_index = choose_put ? put_index : SB_INDEX_W'(get_index);

  // Hold a command taken while the egress register is occupied. A command taken while the register is also
  // being freed goes straight to the register, and its held copy is never used.
  stpw_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (taken && cmd_valid_q),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  stpw_clock_gate u_held_data_gate (
    .clk         (clk),
    .enable      (put_taken && cmd_valid_q),
    .test_enable (scan_en),
    .gated_clk   (held_data_clk)
  );

  always_ff @(posedge held_clk) begin
    held_put_q <= new_put;
    held_node_q <= new_node;
    held_remote_q <= new_remote;
    held_be_q <= new_be;
    held_tag_q <= new_tag;
    held_index_q <= new_index;
  end

  always_ff @(posedge held_data_clk) begin
    held_data_q <= put_data;
  end

  // Load the egress register when it is free, from the held command first. The port's ready steers only
  // these registers' data inputs, and they have no clock gate.
  assign net_cmd_valid = cmd_valid_q && rst_early_n;
  assign cmd_transfer = net_cmd_valid && net_cmd_ready;
  assign egress_free = !cmd_valid_q || cmd_transfer;
  assign egress_load = egress_free && (held_valid_q || taken);

  always_ff @(posedge clk) begin
    if (egress_load) begin
      cmd_put_q <= held_valid_q ? held_put_q : new_put;
      cmd_node_q <= held_valid_q ? held_node_q : new_node;
      cmd_remote_q <= held_valid_q ? held_remote_q : new_remote;
      cmd_be_q <= held_valid_q ? held_be_q : new_be;
      cmd_tag_q <= held_valid_q ? held_tag_q : new_tag;
      cmd_data_q <= held_valid_q ? held_data_q : put_data;
      sent_put_q <= held_valid_q ? held_put_q : new_put;
      sent_index_q <= held_valid_q ? held_index_q : new_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      held_valid_q <= 1'b0;
      prefer_put_q <= 1'b0;
    end
    else begin
      cmd_valid_q <= egress_load || (cmd_valid_q && !cmd_transfer);
      held_valid_q <= (held_valid_q || taken) && !egress_free;
      if (put_taken) begin
        prefer_put_q <= 1'b0;
      end
      else if (get_taken) begin
        prefer_put_q <= 1'b1;
      end
    end
  end

  assign net_cmd_put = cmd_put_q;
  assign net_cmd_node = cmd_node_q;
  assign net_cmd_addr = {cmd_remote_q, 6'b0};
  assign net_cmd_be = cmd_be_q;
  assign net_cmd_data = cmd_data_q;
  assign net_cmd_tag = cmd_tag_q;

  // Copies of the kind and index for the units, so that the output registers drive only their pins
  assign sent = cmd_transfer;
  assign sent_put = sent_put_q;
  assign sent_index = sent_index_q;

  // Response slots, filled straight from the pins
  assign arrived = arrived_valid_q && arrived_ready_q;
  assign write_slot = arrived ? next_slot(last_slot_q) : last_slot_q;
  assign occupancy = {1'b0, count_q} + {2'b0, arrived};
  assign ready_out = ready_q && rst_early_n;
  assign net_rsp_ready = ready_out;

  for (genvar s = 0; s < INGRESS_DEPTH; s++) begin : gen_slot
    logic         slot_clk;
    logic [7:0]   tag_q;
    logic         err_q;
    logic [511:0] data_q;

    stpw_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (ready_out && write_slot == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag_q <= net_rsp_tag;
      err_q <= net_rsp_err;
      data_q <= net_rsp_data;
    end

    assign slot_tag[s] = tag_q;
    assign slot_err[s] = err_q;
    assign slot_data[s] = data_q;
  end

  assign room_needed = occupancy - {2'b0, serve_retire} + {2'b0, ready_out};

  // Tell the get tracker which entry's response the port takes at this edge
  assign rsp_get_taken = ready_out && net_rsp_valid && net_rsp_tag[7:5] == 3'b000;
  assign rsp_get_index = net_rsp_tag[GT_INDEX_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid_q <= 1'b0;
      arrived_ready_q <= 1'b0;
      last_slot_q <= '0;
      read_slot_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
      serving_q <= 1'b0;
    end
    else begin
      arrived_valid_q <= net_rsp_valid;
      arrived_ready_q <= ready_out;
      last_slot_q <= write_slot;
      count_q <= 2'(occupancy - {2'b0, serve_retire});
      ready_q <= room_needed < 3'(INGRESS_DEPTH);
      read_slot_q <= read_slot_next;
      serving_q <= serving_next;
    end
  end

  assign read_slot_next = serve_retire ? next_slot(read_slot_q) : read_slot_q;
  assign serving_next = decode_take || (serving_q && !serve_retire);
  assign decode_slot_next = serving_next ? next_slot(read_slot_next) : read_slot_next;

  // Keep the decoded slot as a one-hot select, so that the tag leaves one gate after a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_select_q <= INGRESS_DEPTH'(1);
    end
    else begin
      decode_select_q <= INGRESS_DEPTH'(1) << decode_slot_next;
    end
  end

  // Decode the oldest response not yet served
  assign decode_valid = occupancy > {2'b0, serving_q};
  always_comb begin
    decode_tag = '0;
    decode_err = 1'b0;
    for (int s = 0; s < INGRESS_DEPTH; s++) begin
      decode_tag = decode_tag | (decode_select_q[s] ? slot_tag[s] : '0);
      decode_err = decode_err | (decode_select_q[s] && slot_err[s]);
    end
    case (read_slot_q)
      2'd0: serve_data = slot_data[0];
      2'd1: serve_data = slot_data[1];
      default: serve_data = slot_data[2];
    endcase
  end

  // Queue checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (occupancy <= 3'(INGRESS_DEPTH))
        else $error("response queue overflow");
      assert (decode_select_q == INGRESS_DEPTH'(1) << (serving_q ? next_slot(read_slot_q) : read_slot_q))
        else $error("response decode select out of step");
      assert (!(decode_take && !decode_valid))
        else $error("response decoded while none waits");
      assert (!(serve_retire && !serving_q))
        else $error("response retired while none is served");
      assert (!(net_cmd_valid && drain_active))
        else $error("command sent during the post-reset drain");
      assert (!(held_valid_q && !cmd_valid_q))
        else $error("command held behind an empty egress register");
      assert (!(taken && held_valid_q))
        else $error("command taken while one is held");
    end
  end

endmodule
