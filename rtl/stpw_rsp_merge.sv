// Response merge

module stpw_rsp_merge
  import stpw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Store-data read port and its readers
  input  logic                  load_read_request,
  input  logic [SB_INDEX_W-1:0] load_read_index,
  input  logic                  load_read_first,
  output logic                  load_read_grant,
  input  logic                  put_request,
  input  logic [SB_INDEX_W-1:0] put_index,
  output logic                  put_grant,
  input  logic                  s1_write_valid,
  input  logic [LINE_W-1:0]     s1_write_line,
  input  logic                  load_read_blocked,
  output logic                  read_enable,
  output logic [SB_INDEX_W-1:0] read_index,
  input  logic [511:0]          read_data,
  input  logic [63:0]           read_be,

  // Conveyor from S4
  input  logic                  s4_cpl,
  input  logic [7:0]            s4_tag,
  input  logic [1:0]            s4_status,
  input  logic [BANK_W-1:0]     s4_bank,
  input  logic                  s4_overlay,
  input  logic [BANKS-1:0][511:0] bank_lines,
  input  logic                  write_line_fill,

  // Completion queue
  output logic                  cpl_push,
  output logic                  cpl_push_unreserved,
  output logic [7:0]            cpl_push_tag,
  output logic [1:0]            cpl_push_status,
  output logic [511:0]          cpl_push_data,
  input  logic                  cpl_fill_ok,
  output logic                  fill_starved,

  // Put slots
  input  logic [15:0]           put_node,
  input  logic [REMOTE_W-1:0]   put_remote,
  input  logic                  put_known,
  input  logic                  put_full,
  input  logic [1:0]            put_way,
  input  logic [LINE_W-1:0]     put_line,
  output logic                  put_valid,
  output logic [SB_INDEX_W-1:0] put_entry,
  output logic [15:0]           put_out_node,
  output logic [REMOTE_W-1:0]   put_out_remote,
  output logic [63:0]           put_be,
  output logic [511:0]          put_data,
  input  logic                  put_taken,

  // Updates of a known way, written from the put slots
  input  logic [BANKS-1:0]      bank_read_free,
  output logic [BANKS-1:0]      side_wanted,
  output logic                  side_read,
  output logic [6:0]            side_place,
  output logic [1:0]            side_way,
  output logic                  merge_request,
  output logic [6:0]            merge_place,
  output logic [1:0]            merge_way,
  output logic [SB_INDEX_W-1:0] merge_entry,
  input  logic                  merge_go,

  // Ways that a slot or the merged line will write, which no fill may take
  output logic [4:0]            guard_valid,
  output logic [4:0][6:0]       guard_place,
  output logic [4:0][1:0]       guard_way,

  // Responses
  input  logic                  drain_active,
  input  logic                  decode_valid,
  input  logic [7:0]            decode_tag,
  input  logic                  decode_err,
  output logic                  decode_take,
  output logic                  serve_retire,
  input  logic [511:0]          serve_data,

  // Put acknowledgments
  output logic [SB_INDEX_W-1:0] ack_index,
  input  logic                  ack_expected,
  output logic                  ack,

  // Get entries
  output logic [GT_INDEX_W-1:0] decode_index,
  input  logic                  decode_issued,
  input  logic [LINE_W-1:0]     decode_line,
  input  logic [1:0]            decode_way,
  input  logic                  decode_merge_stores,
  output logic                  merge,
  output logic [GT_INDEX_W-1:0] serve_index,
  input  logic                  serve_install_off,
  input  logic                  serve_waiter_valid,
  input  logic [7:0]            serve_waiter_tag,
  input  logic                  serve_waiter_last,
  output logic                  serve_waiter_pop,
  output logic                  serve_free,

  // Pending store entries of a fill's line
  output logic [LINE_W-1:0]     fill_line,
  input  logic [SB_ENTRIES-1:0] fill_match_open,
  input  logic [SB_ENTRIES-1:0] fill_match_held,

  // Fill install
  output logic                  fill_request,
  output logic [BANK_W-1:0]     fill_bank,
  output logic [BANK_SET_W-1:0] fill_set,
  output logic [1:0]            fill_way,
  output logic [TAG_W-1:0]      fill_tag,
  input  logic                  fill_go,
  input  logic [1:0]            install_way,
  output logic [511:0]          write_line,

  // Counted events
  output logic                  rsp_dropped,
  output logic                  protocol_err,
  output logic                  put_err
);

  localparam int PUT_SLOTS = 4;
  localparam int FILL_PATIENCE = 4;

  // Arbiter
  logic [1:0] turn_q;
  logic       load_ok;
  logic       fill_ok;
  logic       put_ok;
  logic       fill_grant;
  logic       load_read_q;
  logic       load_first_q;
  logic       fill_read_q;
  logic       fill_first_q;
  logic       put_read_q;
  logic       fill_wants_q;
  logic       put_wants_q;

  // Load overlay
  logic         load_overlay_clk;
  logic [63:0]  load_be_q;
  logic [511:0] load_data_q;

  // S5
  logic         s5_clk;
  logic         s5_cpl_q;
  logic [7:0]   s5_tag_q;
  logic [1:0]   s5_status_q;
  logic [511:0] s5_data_q;
  logic [511:0] s4_line;
  logic [63:0]  s4_over_be;
  logic [511:0] s4_merged;

  // Put slots
  logic [PUT_SLOTS-1:0]                 slot_valid_q;
  logic [PUT_SLOTS-1:0][SB_INDEX_W-1:0] slot_entry;
  logic [PUT_SLOTS-1:0][15:0]           slot_node;
  logic [PUT_SLOTS-1:0][REMOTE_W-1:0]   slot_remote;
  logic [PUT_SLOTS-1:0][LINE_W-1:0]     slot_line;
  logic [PUT_SLOTS-1:0][1:0]            slot_way;
  logic [PUT_SLOTS-1:0][63:0]           slot_be;
  logic [PUT_SLOTS-1:0][511:0]          slot_data;
  logic [PUT_SLOTS-1:0]                 owed_q;
  logic [PUT_SLOTS-1:0]                 reading_q;
  logic [PUT_SLOTS-1:0]                 slot_full;
  logic [PUT_SLOTS-1:0]                 side_ready;
  logic [PUT_SLOTS-1:0]                 slot_busy;
  logic [1:0]   side_slot;
  logic         side_go;
  logic         m5_capture;
  logic         m5_clk;
  logic         m5_valid_q;
  logic [6:0]   m5_place_q;
  logic [1:0]   m5_way_q;
  logic [SB_INDEX_W-1:0] m5_entry_q;
  logic [511:0] m5_line_q;
  logic         put_evicted;
  logic         m3_valid_q;
  logic [1:0]   m3_slot_q;
  logic         m4_valid_q;
  logic [1:0]   m4_slot_q;
  logic [BANK_W-1:0] m4_bank;
  logic [511:0] merged_line;
  logic [1:0]   grant_slot_q;
  logic [1:0]   head_slot_q;
  logic [1:0]   read_slot_q;
  logic         put_room;

  // Loads waiting on a fill that the conveyor keeps out of the completion queue
  logic         fill_blocked;
  logic [1:0]   fill_wait_q;
  logic         fill_starved_q;

  // Response decode (FA)
  logic         decode_put;
  logic         decode_get;
  logic         decode_fill;

  // Fill service (FC)
  logic         serving_q;
  logic         serve_fill_q;
  logic         serve_err_q;
  logic [GT_INDEX_W-1:0] serve_index_q;
  logic [LINE_W-1:0] serve_line_q;
  logic [1:0]   serve_way_q;
  logic         serve_lookup_q;
  logic         older_valid_q;
  logic [SB_INDEX_W-1:0] older_index_q;
  logic         newer_valid_q;
  logic [SB_INDEX_W-1:0] newer_index_q;
  logic         serve_read_any_q;
  logic         installed_q;
  logic         fill_overlay_clk;
  logic [63:0]  fill_be_q;
  logic [511:0] fill_data_q;
  logic         fill_need_older;
  logic         fill_need_newer;
  logic         fill_read_request;
  logic [SB_INDEX_W-1:0] fill_read_index;
  logic         fill_ready;
  logic         install_needed;
  logic         install_settled;
  logic         fill_push;
  logic         serve_done;
  logic [511:0] fill_merged;

  // Grant the read port in turn; no read meets the write of the store leaving S1. A put needs a
  // slot, which the put leaving at this edge frees.
  assign load_ok = load_read_request && !load_read_blocked;
  assign fill_ok = fill_read_request && !(s1_write_valid && s1_write_line == serve_line_q);
  assign put_room = !slot_busy[grant_slot_q]
                 || put_taken && head_slot_q == grant_slot_q && !owed_q[grant_slot_q];
  assign put_ok = put_request && put_room;

  // A load yields to the others by their registered requests, which keeps the grant that S2 waits
  // for shallow; a put or fill that is not ready in its turn leaves the cycle unused.
  always_comb begin
    load_read_grant = load_ok && (turn_q == 2'd0 || !fill_wants_q && !put_wants_q);
    fill_grant = 1'b0;
    put_grant = 1'b0;
    case (turn_q)
      2'd0: begin
        fill_grant = fill_ok && !load_read_grant;
        put_grant = put_ok && !load_read_grant && !fill_ok;
      end
      2'd1: begin
        fill_grant = fill_ok && !load_read_grant;
        put_grant = put_ok && !load_read_grant && !fill_ok;
      end
      default: begin
        put_grant = put_ok && !load_read_grant;
        fill_grant = fill_ok && !load_read_grant && !put_ok;
      end
    endcase
  end

  assign read_enable = load_read_grant || fill_grant || put_grant;
  assign read_index = load_read_grant ? load_read_index : fill_grant ? fill_read_index : put_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= '0;
      load_read_q <= 1'b0;
      fill_read_q <= 1'b0;
      put_read_q <= 1'b0;
      fill_wants_q <= 1'b0;
      put_wants_q <= 1'b0;
    end
    else begin
      fill_wants_q <= fill_ok && !fill_grant;
      put_wants_q <= put_ok && !put_grant;
      if (load_read_grant) begin
        turn_q <= 2'd1;
      end
      else if (fill_grant) begin
        turn_q <= 2'd2;
      end
      else if (put_grant) begin
        turn_q <= 2'd0;
      end
      load_read_q <= load_read_grant;
      fill_read_q <= fill_grant;
      put_read_q <= put_grant;
    end
  end

  always_ff @(posedge clk) begin
    load_first_q <= load_read_first;
    fill_first_q <= !serve_read_any_q;
  end

  // Lay a later entry's bytes over an earlier one's
  stpw_clock_gate u_load_overlay_gate (
    .clk         (clk),
    .enable      (load_read_q),
    .test_enable (scan_en),
    .gated_clk   (load_overlay_clk)
  );

  always_ff @(posedge load_overlay_clk) begin
    load_be_q <= (load_first_q ? '0 : load_be_q) | read_be;
    for (int b = 0; b < 64; b++) begin
      load_data_q[8*b +: 8] <= read_be[b] ? read_data[8*b +: 8] : load_data_q[8*b +: 8];
    end
  end

  // Merge pending-store bytes over the bank's line (S5)
  assign s4_line = bank_lines[s4_bank];
  assign s4_over_be = s4_overlay ? load_be_q : '0;

  for (genvar b = 0; b < 64; b++) begin : gen_s4_merge
    assign s4_merged[8*b +: 8] = s4_over_be[b] ? load_data_q[8*b +: 8] : s4_line[8*b +: 8];
  end

  stpw_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_cpl),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_tag_q <= s4_tag;
    s5_status_q <= s4_status;
    s5_data_q <= (s4_status == 2'd0) ? s4_merged : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_cpl_q <= 1'b0;
    end
    else begin
      s5_cpl_q <= s4_cpl;
    end
  end

  // Completions: the conveyor first, then the loads waiting on a fill. A waiting load that has been
  // kept out for FILL_PATIENCE cycles stops S2 from starting completions until it is pushed.
  assign cpl_push = s5_cpl_q || fill_push;
  assign cpl_push_unreserved = fill_push;
  assign cpl_push_tag = s5_cpl_q ? s5_tag_q : serve_waiter_tag;
  assign cpl_push_status = s5_cpl_q ? s5_status_q : serve_err_q ? 2'd2 : 2'd0;
  assign cpl_push_data = s5_cpl_q ? s5_data_q : serve_err_q ? '0 : fill_merged;

  // Put slots: fields at the grant, data one cycle later, shown to the command arbiter in grant
  // order. The slots are filled and emptied in turn. A slot whose put updates a cached line of known
  // way stays in use until its merged line is in the merged-line register, and four slots keep a put
  // leaving every cycle with such updates.
  for (genvar k = 0; k < PUT_SLOTS; k++) begin : gen_slot
    logic                  data_clk;
    logic [SB_INDEX_W-1:0] entry_q;
    logic [15:0]           node_q;
    logic [REMOTE_W-1:0]   remote_q;
    logic [LINE_W-1:0]     line_q;
    logic                  full_q;
    logic [1:0]            way_q;
    logic [63:0]           be_q;
    logic [511:0]          data_q;
    logic                  bank_free;

    // The grant takes the command arbiter's take of this cycle, which crosses the die, so it steers
    // the fields' data inputs and no clock gate enable
    always_ff @(posedge clk) begin
      if (put_grant && grant_slot_q == 2'(k)) begin
        entry_q <= put_index;
        node_q <= put_node;
        remote_q <= put_remote;
        line_q <= put_line;
        full_q <= put_full;
        way_q <= put_way;
      end
    end

    stpw_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (put_read_q && read_slot_q == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      be_q <= read_be;
      data_q <= read_data;
    end

    assign slot_entry[k] = entry_q;
    assign slot_node[k] = node_q;
    assign slot_remote[k] = remote_q;
    assign slot_line[k] = line_q;
    assign slot_way[k] = way_q;
    assign slot_be[k] = be_q;
    assign slot_data[k] = data_q;
    assign slot_busy[k] = slot_valid_q[k] || owed_q[k] || put_read_q && read_slot_q == 2'(k);
    assign bank_free = bank_read_free[line_q[BANK_W-1:0]];
    assign slot_full[k] = full_q;
    assign side_ready[k] = owed_q[k] && !reading_q[k] && (full_q || bank_free);
    assign guard_valid[k] = owed_q[k];
    assign guard_place[k] = line_q[6:0];
    assign guard_way[k] = way_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      owed_q <= '0;
      reading_q <= '0;
      grant_slot_q <= '0;
      head_slot_q <= '0;
      read_slot_q <= '0;
      m3_valid_q <= 1'b0;
      m4_valid_q <= 1'b0;
      m5_valid_q <= 1'b0;
    end
    else begin
      for (int k = 0; k < PUT_SLOTS; k++) begin
        if (put_read_q && read_slot_q == 2'(k)) begin
          slot_valid_q[k] <= 1'b1;
        end
        else if (put_taken && head_slot_q == 2'(k)) begin
          slot_valid_q[k] <= 1'b0;
        end
        if (put_grant && grant_slot_q == 2'(k)) begin
          owed_q[k] <= put_known && !put_evicted;
        end
        else if (m5_capture && m4_slot_q == 2'(k)) begin
          owed_q[k] <= 1'b0;
        end
        if (side_go && side_slot == 2'(k)) begin
          reading_q[k] <= 1'b1;
        end
        else if (m4_valid_q && m4_slot_q == 2'(k)) begin
          reading_q[k] <= 1'b0;
        end
      end
      if (put_grant) begin
        read_slot_q <= grant_slot_q;
        grant_slot_q <= grant_slot_q + 2'd1;
      end
      if (put_taken) begin
        head_slot_q <= head_slot_q + 2'd1;
      end
      m3_valid_q <= side_go;
      m4_valid_q <= m3_valid_q;
      m5_valid_q <= m5_capture || m5_valid_q && !merge_go;
    end
  end

  always_ff @(posedge clk) begin
    m3_slot_q <= side_slot;
    m4_slot_q <= m3_slot_q;
  end

  // A fill that takes the granted put's way at this edge evicts its line
  assign put_evicted = fill_go && put_line[6:0] == {fill_set, fill_bank} && put_way == install_way;

  assign put_valid = slot_valid_q[head_slot_q];
  assign put_entry = slot_entry[head_slot_q];
  assign put_out_node = slot_node[head_slot_q];
  assign put_out_remote = slot_remote[head_slot_q];
  assign put_be = slot_be[head_slot_q];
  assign put_data = slot_data[head_slot_q];

  // Update from a slot: read the way of a part line in a cycle in which S2 leaves its bank free,
  // and two cycles later lay the put's bytes over the line read. A whole line goes the same way
  // without the read. The merged line waits in a register of its own for the write line, so the
  // slot is free at once. When that register stays full, the slot reads its line again.

  // Banks that a part line waits to read, from registers alone, since a write register that such a
  // read may keep back takes no new line
  always_comb begin
    side_wanted = '0;
    for (int k = 0; k < PUT_SLOTS; k++) begin
      if (owed_q[k] && !reading_q[k] && !slot_full[k]) begin
        side_wanted[slot_line[k][BANK_W-1:0]] = 1'b1;
      end
    end
  end

  assign side_slot = side_ready[0] ? 2'd0 : side_ready[1] ? 2'd1 : side_ready[2] ? 2'd2 : 2'd3;
  assign side_go = |side_ready;
  assign side_read = side_go && !slot_full[side_slot];
  assign side_place = slot_line[side_slot][6:0];
  assign side_way = slot_way[side_slot];
  assign m4_bank = slot_line[m4_slot_q][BANK_W-1:0];

  for (genvar b = 0; b < 64; b++) begin : gen_update_merge
    assign merged_line[8*b +: 8] = slot_be[m4_slot_q][b] ? slot_data[m4_slot_q][8*b +: 8] : bank_lines[m4_bank][8*b +: 8];
  end

  assign m5_capture = m4_valid_q && (!m5_valid_q || merge_go);

  stpw_clock_gate u_m5_gate (
    .clk         (clk),
    .enable      (m5_capture),
    .test_enable (scan_en),
    .gated_clk   (m5_clk)
  );

  always_ff @(posedge m5_clk) begin
    m5_line_q <= merged_line;
    m5_place_q <= slot_line[m4_slot_q][6:0];
    m5_way_q <= slot_way[m4_slot_q];
    m5_entry_q <= slot_entry[m4_slot_q];
  end

  assign merge_request = m5_valid_q;
  assign merge_place = m5_place_q;
  assign merge_way = m5_way_q;
  assign merge_entry = m5_entry_q;
  assign guard_valid[PUT_SLOTS] = m5_valid_q;
  assign guard_place[PUT_SLOTS] = m5_place_q;
  assign guard_way[PUT_SLOTS] = m5_way_q;

  // Decode the next response (FA)
  assign decode_put = decode_tag[7:6] == 2'b10;
  assign decode_get = decode_tag[7:5] == 3'b000;
  assign decode_index = decode_tag[GT_INDEX_W-1:0];
  assign ack_index = decode_tag[SB_INDEX_W-1:0];
  assign decode_fill = !drain_active && decode_get && decode_issued;
  assign decode_take = decode_valid && (!serving_q || serve_done);
  assign merge = decode_take && decode_fill;
  assign ack = decode_take && !drain_active && decode_put && ack_expected;
  assign rsp_dropped = decode_take && (drain_active || !(decode_put || decode_fill));
  assign protocol_err = decode_take && !drain_active && decode_put && !ack_expected;
  assign put_err = ack && decode_err;

  // Serve the response (FC)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving_q <= 1'b0;
      serve_fill_q <= 1'b0;
    end
    else begin
      if (decode_take) begin
        serving_q <= 1'b1;
        serve_fill_q <= decode_fill;
      end
      else if (serve_done) begin
        serving_q <= 1'b0;
        serve_fill_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decode_take) begin
      serve_err_q <= decode_err;
      serve_index_q <= decode_index;
      serve_line_q <= decode_line;
      serve_way_q <= decode_way;
      serve_lookup_q <= decode_merge_stores;
      older_valid_q <= 1'b0;
      newer_valid_q <= 1'b0;
      serve_read_any_q <= 1'b0;
      installed_q <= 1'b0;
    end
    else begin
      // Find the pending store entries of the line once
      if (serve_lookup_q) begin
        serve_lookup_q <= 1'b0;
        older_valid_q <= |fill_match_held;
        older_index_q <= index_of_64(fill_match_held);
        newer_valid_q <= |fill_match_open;
        newer_index_q <= index_of_64(fill_match_open);
      end
      else if (fill_grant) begin
        serve_read_any_q <= 1'b1;
        if (fill_need_older) begin
          older_valid_q <= 1'b0;
        end
        else begin
          newer_valid_q <= 1'b0;
        end
      end
      if (fill_go) begin
        installed_q <= 1'b1;
      end
    end
  end

  assign fill_line = serve_line_q;
  assign fill_need_older = older_valid_q;
  assign fill_need_newer = newer_valid_q;
  assign fill_read_request = serve_fill_q && !serve_lookup_q && (fill_need_older || fill_need_newer);
  assign fill_read_index = fill_need_older ? older_index_q : newer_index_q;

  stpw_clock_gate u_fill_overlay_gate (
    .clk         (clk),
    .enable      (fill_read_q),
    .test_enable (scan_en),
    .gated_clk   (fill_overlay_clk)
  );

  always_ff @(posedge fill_overlay_clk) begin
    fill_be_q <= (fill_first_q ? '0 : fill_be_q) | read_be;
    for (int b = 0; b < 64; b++) begin
      fill_data_q[8*b +: 8] <= read_be[b] ? read_data[8*b +: 8] : fill_data_q[8*b +: 8];
    end
  end

  for (genvar b = 0; b < 64; b++) begin : gen_fill_merge
    assign fill_merged[8*b +: 8] = (serve_read_any_q && fill_be_q[b]) ? fill_data_q[8*b +: 8] : serve_data[8*b +: 8];
  end

  // Install and answer once every pending entry is laid over the line
  assign fill_ready = serve_fill_q && !serve_lookup_q && !fill_need_older && !fill_need_newer && !fill_read_q;
  assign install_needed = !serve_err_q && !serve_install_off && !installed_q;
  assign fill_request = fill_ready && install_needed;
  assign fill_bank = serve_line_q[BANK_W-1:0];
  assign fill_set = serve_line_q[6:BANK_W];
  assign fill_way = serve_way_q;
  assign fill_tag = serve_line_q[LINE_W-1:7];
  assign install_settled = !install_needed || fill_go;
  assign fill_push = fill_ready && serve_waiter_valid && cpl_fill_ok && !s5_cpl_q;
  assign serve_waiter_pop = fill_push;
  assign fill_blocked = fill_ready && serve_waiter_valid && !fill_push;

  always_ff @(posedge clk) begin
    if (!rst_n || !fill_blocked) begin
      fill_wait_q <= '0;
      fill_starved_q <= 1'b0;
    end
    else begin
      if (!fill_starved_q) begin
        fill_wait_q <= fill_wait_q + 2'd1;
      end
      fill_starved_q <= fill_starved_q || fill_wait_q == 2'(FILL_PATIENCE - 1);
    end
  end

  assign fill_starved = fill_starved_q;
  assign serve_done = serving_q && (!serve_fill_q || (fill_ready && install_settled
                                                      && (!serve_waiter_valid || (fill_push && serve_waiter_last))));
  assign serve_free = serve_done && serve_fill_q;
  assign serve_retire = serve_done;
  assign serve_index = serve_index_q;

  // One write bus for all banks
  assign write_line = write_line_fill ? fill_merged : m5_line_q;

  // Merge checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones({load_read_grant, fill_grant, put_grant}) <= 1)
        else $error("store-data read port granted twice");
      assert (!(put_grant && !put_room))
        else $error("put read with no slot free");
      assert (!(put_grant && slot_busy[grant_slot_q] && !(put_taken && head_slot_q == grant_slot_q)))
        else $error("put granted into a slot in use");
      assert (!(merge_go && !m5_valid_q))
        else $error("slot update written without its line");
      assert (!(m4_valid_q && (!owed_q[m4_slot_q] || m4_slot_q == read_slot_q && put_read_q)))
        else $error("slot update laid over a slot without its bytes");
    end
  end

  // Once S2 has stopped for a starved load, the completions started before it have left S5
  assert property (@(posedge clk) disable iff (!rst_n)
    fill_starved_q && $past(fill_starved_q) && $past(fill_starved_q, 2) && $past(fill_starved_q, 3) |-> !s5_cpl_q)
    else $error("conveyor pushed ahead of a starved waiting load");

endmodule
