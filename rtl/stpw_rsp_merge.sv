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
  input  logic                  s4_update,
  input  logic [BANKS-1:0][511:0] bank_lines,
  input  logic                  update_write,

  // Completion queue
  output logic                  cpl_push,
  output logic                  cpl_push_unreserved,
  output logic [7:0]            cpl_push_tag,
  output logic [1:0]            cpl_push_status,
  output logic [511:0]          cpl_push_data,
  input  logic                  cpl_fill_ok,
  output logic                  fill_starved,

  // Put register
  input  logic [15:0]           put_node,
  input  logic [REMOTE_W-1:0]   put_remote,
  input  logic                  put_update,
  input  logic [LINE_W-1:0]     put_line,
  output logic                  put_valid,
  output logic [SB_INDEX_W-1:0] put_entry,
  output logic [15:0]           put_out_node,
  output logic [REMOTE_W-1:0]   put_out_remote,
  output logic [63:0]           put_be,
  output logic [511:0]          put_data,
  input  logic                  put_taken,
  output logic                  update_pending,
  output logic [LINE_W-1:0]     update_line,
  output logic [SB_INDEX_W-1:0] update_entry,
  input  logic                  update_injected,
  input  logic                  update_done,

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
  output logic [511:0]          write_line,

  // Counted events
  output logic                  rsp_dropped,
  output logic                  protocol_err,
  output logic                  put_err
);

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
  logic [511:0] s4_over_data;
  logic [511:0] s4_merged;

  // Put register
  logic         put_field_clk;
  logic         put_data_clk;
  logic         put_loading_q;
  logic         put_valid_q;
  logic         put_sent_q;
  logic         put_update_q;
  logic         put_injected_q;
  logic         put_updated_q;
  logic [SB_INDEX_W-1:0] put_entry_q;
  logic [15:0]  put_node_q;
  logic [REMOTE_W-1:0] put_remote_q;
  logic [LINE_W-1:0] put_line_q;
  logic [63:0]  put_be_q;
  logic [511:0] put_data_q;
  logic         put_free;
  logic         put_done;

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

  // Grant the read port in turn; no read meets the write of the store leaving S1
  assign load_ok = load_read_request && !load_read_blocked;
  assign fill_ok = fill_read_request && !(s1_write_valid && s1_write_line == serve_line_q);
  assign put_ok = put_request && put_free;

  // A load yields to the others by their registered requests, which keeps the grant that S2
  // waits for shallow; a put or fill that is not ready in its turn leaves the cycle unused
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

  // Merge pending-store bytes, or an update's bytes, over the bank's line (S5)
  assign s4_line = bank_lines[s4_bank];
  assign s4_over_be = s4_update ? put_be_q : s4_overlay ? load_be_q : '0;
  assign s4_over_data = s4_update ? put_data_q : load_data_q;

  for (genvar b = 0; b < 64; b++) begin : gen_s4_merge
    assign s4_merged[8*b +: 8] = s4_over_be[b] ? s4_over_data[8*b +: 8] : s4_line[8*b +: 8];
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

  // Put register: fields at the grant, data one cycle later; an update merges the cached line into it after the put has left
  assign put_free = !put_loading_q && !put_valid_q;
  assign put_done = put_valid_q && (put_sent_q || put_taken) && (!put_update_q || put_updated_q || update_done);

  stpw_clock_gate u_put_field_gate (
    .clk         (clk),
    .enable      (put_grant),
    .test_enable (scan_en),
    .gated_clk   (put_field_clk)
  );

  always_ff @(posedge put_field_clk) begin
    put_entry_q <= put_index;
    put_node_q <= put_node;
    put_remote_q <= put_remote;
    put_line_q <= put_line;
    put_update_q <= put_update;
  end

  stpw_clock_gate u_put_data_gate (
    .clk         (clk),
    .enable      (put_read_q || s4_update),
    .test_enable (scan_en),
    .gated_clk   (put_data_clk)
  );

  always_ff @(posedge put_data_clk) begin
    if (put_read_q) begin
      put_be_q <= read_be;
      put_data_q <= read_data;
    end
    else begin
      put_data_q <= s4_merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_loading_q <= 1'b0;
      put_valid_q <= 1'b0;
      put_sent_q <= 1'b0;
      put_injected_q <= 1'b0;
      put_updated_q <= 1'b0;
    end
    else begin
      put_loading_q <= put_grant;
      if (put_read_q) begin
        put_valid_q <= 1'b1;
        put_sent_q <= 1'b0;
        put_injected_q <= 1'b0;
        put_updated_q <= 1'b0;
      end
      else if (put_done) begin
        put_valid_q <= 1'b0;
      end
      else begin
        if (put_taken) begin
          put_sent_q <= 1'b1;
        end
        if (update_injected) begin
          put_injected_q <= 1'b1;
        end
        if (update_done) begin
          put_updated_q <= 1'b1;
        end
      end
    end
  end

  assign put_valid = put_valid_q && !put_sent_q;
  assign put_entry = put_entry_q;
  assign put_out_node = put_node_q;
  assign put_out_remote = put_remote_q;
  assign put_be = put_be_q;
  assign put_data = put_data_q;
  assign update_pending = put_valid_q && put_update_q && put_sent_q && !put_injected_q;
  assign update_line = put_line_q;
  assign update_entry = put_entry_q;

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
  assign write_line = update_write ? put_data_q : fill_merged;

  // Merge checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones({load_read_grant, fill_grant, put_grant}) <= 1)
        else $error("store-data read port granted twice");
      assert (!(put_grant && !put_free))
        else $error("put read while the put register is busy");

    end
  end

  // Once S2 has stopped for a starved load, the completions started before it have left S5
  assert property (@(posedge clk) disable iff (!rst_n)
    fill_starved_q && $past(fill_starved_q) && $past(fill_starved_q, 2) && $past(fill_starved_q, 3) |-> !s5_cpl_q)
    else $error("conveyor pushed ahead of a starved waiting load");

endmodule
