// Pending-store buffer

module stpw_store_buffer
  import stpw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Settings
  input  logic [15:0]           timeout,
  input  logic [6:0]            threshold,

  // Match of the host request at the ingress head (S0)
  input  logic [LINE_W-1:0]     head_line,
  output logic [SB_ENTRIES-1:0] head_match_open,
  output logic [SB_ENTRIES-1:0] head_match_held,
  output logic                  alloc_ready,
  output logic [SB_INDEX_W-1:0] alloc_index,
  input  logic                  alloc,

  // Entries a store may still coalesce into
  output logic [SB_ENTRIES-1:0] entry_open,

  // Store write from S1
  input  logic                  write,
  input  logic [SB_INDEX_W-1:0] write_index,
  input  logic [SB_ENTRIES-1:0] write_target,
  input  logic                  write_alloc,
  input  logic [63:0]           write_be,
  input  logic [511:0]          write_data,
  input  logic [7:0]            write_chunks,
  input  logic                  write_older_valid,
  input  logic [SB_INDEX_W-1:0] write_older_index,

  // Allocations taken back, from a bounce in S1 and a size fault in S2
  input  logic                  undo_s1,
  input  logic [SB_INDEX_W-1:0] undo_s1_index,
  input  logic                  undo_s2,
  input  logic [SB_INDEX_W-1:0] undo_s2_index,

  // Descriptor fields of a new entry, from S3
  input  logic                  capture,
  input  logic [SB_INDEX_W-1:0] capture_index,
  input  logic [15:0]           capture_node,
  input  logic [REMOTE_W-1:0]   capture_remote,
  input  logic                  capture_update,

  // Cache state that each store found for its line, from S3
  input  logic                  mark,
  input  logic [SB_INDEX_W-1:0] mark_index,
  input  logic                  mark_hit,
  input  logic [1:0]            mark_way,

  // Fill whose tag is written at this edge
  input  logic                  install,
  input  logic [6:0]            install_place,
  input  logic [1:0]            install_way,

  // Entries whose store is still in S1 to S3
  input  logic [SB_ENTRIES-1:0] busy,

  // Put issue
  output logic                  put_request,
  output logic [SB_INDEX_W-1:0] put_index,
  input  logic                  put_grant,
  output logic [15:0]           put_node,
  output logic [REMOTE_W-1:0]   put_remote,
  output logic                  put_known,
  output logic                  put_full,
  output logic [1:0]            put_way,
  output logic [LINE_W-1:0]     put_line,

  // Shared read port
  input  logic                  read_enable,
  input  logic [SB_INDEX_W-1:0] read_index,
  output logic [511:0]          read_data,
  output logic [63:0]           read_be,

  // Network events
  input  logic                  sent,
  input  logic                  sent_put,
  input  logic [SB_INDEX_W-1:0] sent_index,
  input  logic [SB_INDEX_W-1:0] ack_index,
  output logic                  ack_expected,
  input  logic                  ack,
  input  logic [SB_ENTRIES-1:0] update_done,

  // Free check against live gets
  output logic [LINE_W-1:0]     check_line,
  input  logic                  check_get_live,
  output logic                  freed,
  output logic [SB_INDEX_W-1:0] freed_index,

  // Match of a fill's line
  input  logic [LINE_W-1:0]     fill_line,
  output logic [SB_ENTRIES-1:0] fill_match_open,
  output logic [SB_ENTRIES-1:0] fill_match_held,

  // Descriptor fence
  input  logic                  fence_active,
  input  logic [WINDOW_W-1:0]   fence_window,
  output logic                  window_live
);

  // Entry state
  store_state_t [SB_ENTRIES-1:0]              state_q;
  logic [SB_ENTRIES-1:0][LINE_W-1:0]          line_q;
  logic [SB_ENTRIES-1:0][15:0]                node_q;
  logic [SB_ENTRIES-1:0][REMOTE_W-1:0]        remote_q;
  logic [SB_ENTRIES-1:0]                      update_q;
  logic [SB_ENTRIES-1:0]                      update_done_q;
  logic [SB_ENTRIES-1:0]                      way_known_q;
  logic [SB_ENTRIES-1:0][1:0]                 way_q;
  logic [SB_ENTRIES-1:0]                      way_lost;
  logic [SB_ENTRIES-1:0]                      full;
  logic [SB_ENTRIES-1:0]                      written_q;
  logic [SB_ENTRIES-1:0]                      older_valid_q;
  logic [SB_ENTRIES-1:0][SB_INDEX_W-1:0]      older_index_q;
  logic [SB_ENTRIES-1:0][7:0]                 chunks_q;
  logic                                       sent_q;
  logic [SB_INDEX_W-1:0]                      sent_index_q;

  // Entry classes
  logic [SB_ENTRIES-1:0] valid;
  logic [SB_ENTRIES-1:0] open_entry;
  logic [SB_ENTRIES-1:0] marked;
  logic [SB_ENTRIES-1:0] claimed;
  logic [SB_ENTRIES-1:0] held;
  logic [SB_ENTRIES-1:0] in_window;

  // Allocation candidates
  logic [SB_ENTRIES-1:0] free_vector;
  logic [SB_ENTRIES-1:0] candidate_q;
  logic                  candidate_valid_q;
  logic [SB_ENTRIES-1:0] first_free;
  logic [SB_ENTRIES-1:0] second_free;

  // Closing
  localparam int TICKET_W = SB_INDEX_W + 1;

  logic [SB_ENTRIES-1:0] close;
  logic [SB_ENTRIES-1:0][15:0]         deadline_q;
  logic [SB_ENTRIES-1:0]               expired;
  logic [SB_ENTRIES-1:0][TICKET_W-1:0] ticket_q;
  logic [SB_ENTRIES-1:0]               ticket_valid_q;
  logic [SB_ENTRIES-1:0]               head_mine;
  logic                  push_q;
  logic [SB_INDEX_W-1:0] push_index_q;
  logic [TICKET_W-1:0]   ticket_head_q;
  logic [TICKET_W-1:0]   ticket_tail_q;
  logic [TICKET_W:0]     ticket_count_q;
  logic                  ticket_full;
  logic                  head_valid;
  logic                  head_live;
  logic [15:0]           now_q;
  logic [15:0]           alloc_deadline_q;
  logic [SB_INDEX_W:0]   open_count_q;
  logic [SB_INDEX_W:0]   open_count;
  logic [15:0]           timeout_cycles;
  logic                  head_over;
  logic                  head_close_q;
  logic                  ticket_pop;
  logic                  head_close;

  // Put issue
  logic [SB_ENTRIES-1:0] eligible;
  logic [SB_ENTRIES-1:0] pick_q;
  logic                  pick_valid_q;
  logic [SB_INDEX_W-1:0] pick_index;
  logic                  claim_next;
  logic [SB_ENTRIES-1:0] claim_vector;

  // Free check
  logic [SB_ENTRIES-1:0] acked_done;
  logic [SB_ENTRIES-1:0] check_first;
  logic                  check_pick_valid_q;
  logic [SB_INDEX_W-1:0] check_pick_index_q;
  logic                  check_valid_q;
  logic [SB_INDEX_W-1:0] check_index_q;
  logic [LINE_W-1:0]     check_line_q;
  logic                  free_now;
  logic                  result_valid_q;
  logic [SB_INDEX_W-1:0] result_index_q;
  logic                  result_live_q;
  logic [SB_ENTRIES-1:0] in_check;

  // Regfile masks
  logic [511:0] write_mask;
  logic [63:0]  enable_mask;

  // Classify entries
  for (genvar e = 0; e < SB_ENTRIES; e++) begin : gen_class
    assign valid[e] = state_q[e] != STORE_FREE;
    assign open_entry[e] = state_q[e] == STORE_OPEN;
    assign marked[e] = state_q[e] == STORE_MARKED;
    assign claimed[e] = state_q[e] == STORE_CLAIMED;
    assign held[e] = claimed[e] || state_q[e] == STORE_ISSUED || state_q[e] == STORE_SENT || state_q[e] == STORE_ACKED;
    assign in_window[e] = valid[e] && line_q[e][LINE_W-1:OFFSET_W] == fence_window;
    assign head_match_open[e] = (open_entry[e] || marked[e]) && line_q[e] == head_line;
    assign head_match_held[e] = held[e] && line_q[e] == head_line;
    assign fill_match_open[e] = (open_entry[e] || marked[e]) && written_q[e] && line_q[e] == fill_line;
    assign fill_match_held[e] = held[e] && line_q[e] == fill_line;
  end

  assign entry_open = open_entry | marked | claimed;
  assign window_live = |in_window;

  // Keep a free entry ready, and the one after it
  assign free_vector = ~valid;
  assign first_free = first_of_64(free_vector);
  assign second_free = first_of_64(free_vector & ~candidate_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= '0;
      candidate_valid_q <= 1'b0;
    end
    else if (alloc || !candidate_valid_q) begin
      candidate_q <= alloc ? second_free : first_free;
      candidate_valid_q <= alloc ? |second_free : |first_free;
    end
  end

  assign alloc_ready = candidate_valid_q;
  assign alloc_index = index_of_64(candidate_q);

  // Write the line of the free candidate in every cycle, so that a store in the next cycle finds it
  for (genvar e = 0; e < SB_ENTRIES; e++) begin : gen_line
    logic                line_clk;
    logic                capture_clk;
    logic [LINE_W-1:0]   entry_line_q;
    logic [15:0]         entry_node_q;
    logic [REMOTE_W-1:0] entry_remote_q;
    logic                entry_update_q;

    stpw_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (candidate_q[e]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      entry_line_q <= head_line;
    end

    stpw_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture && capture_index == SB_INDEX_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      entry_node_q <= capture_node;
      entry_remote_q <= capture_remote;
      entry_update_q <= capture_update;
    end

    assign line_q[e] = entry_line_q;
    assign node_q[e] = entry_node_q;
    assign remote_q[e] = entry_remote_q;
    assign update_q[e] = entry_update_q;
  end

  // Closing rules: full line, descriptor fence, own deadline, and the oldest ticket past the threshold
  // An entry counts once its first store has written it, so a spare given back in S1 never counts
  assign open_count = count_of_64(open_entry & written_q);
  assign timeout_cycles = (timeout == '0) ? 16'd1 : timeout;

  // Deadline of an entry allocated in this cycle, written into the free candidate in every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
      alloc_deadline_q <= '0;
    end
    else begin
      now_q <= now_q + 16'd1;
      alloc_deadline_q <= now_q + timeout_cycles + 16'd1;
    end
  end

  // Age order: every kept allocation takes the next ticket; the head ticket skips entries no longer open
  for (genvar e = 0; e < SB_ENTRIES; e++) begin : gen_ticket
    assign expired[e] = deadline_q[e] == now_q;
    assign head_mine[e] = ticket_valid_q[e] && ticket_q[e] == ticket_head_q;
  end

  assign ticket_full = ticket_count_q[TICKET_W];
  assign head_valid = ticket_count_q != '0;
  assign head_live = |(head_mine & open_entry);
  assign head_over = open_count_q > (SB_INDEX_W + 1)'(threshold) && !head_close_q;
  assign head_close = head_valid && head_live && head_over;
  assign ticket_pop = head_valid && (!head_live || head_over || (push_q && ticket_full));

  for (genvar e = 0; e < SB_ENTRIES; e++) begin : gen_close
    assign close[e] = open_entry[e] && ((fence_active && in_window[e]) || expired[e] || (head_close && head_mine[e]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
      ticket_head_q <= '0;
      ticket_tail_q <= '0;
      ticket_count_q <= '0;
      open_count_q <= '0;
      head_close_q <= 1'b0;
    end
    else begin
      push_q <= write && write_alloc;
      open_count_q <= open_count;
      head_close_q <= head_close;
      if (ticket_pop) begin
        ticket_head_q <= ticket_head_q + TICKET_W'(1);
      end
      if (push_q) begin
        ticket_tail_q <= ticket_tail_q + TICKET_W'(1);
      end
      ticket_count_q <= ticket_count_q + (TICKET_W + 1)'(push_q) - (TICKET_W + 1)'(ticket_pop);
    end
  end

  always_ff @(posedge clk) begin
    push_index_q <= write_index;
  end

  // Claim one marked entry for put issue; from then on no new store matches it, and a store
  // that matched it earlier still writes before the put reads it, so coalescing wins
  assign eligible = marked & written_q & ~older_valid_q & ~busy;
  assign claim_next = !pick_valid_q || put_grant || !claimed[pick_index];
  assign claim_vector = claim_next ? first_of_64(eligible) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
      pick_valid_q <= 1'b0;
    end
    else if (claim_next) begin
      pick_q <= claim_vector;
      pick_valid_q <= |eligible;
    end
  end

  assign pick_index = index_of_64(pick_q);
  assign put_request = pick_valid_q && claimed[pick_index] && !busy[pick_index];
  assign put_index = pick_index;
  assign put_node = node_q[pick_index];
  assign put_remote = remote_q[pick_index];

  // An update-mode put updates the cache from its put slot, and only where its last store hit. A line
  // that a store found in a live get needs no update, since the entry stays live while the get does
  // and the fill lays the entry's bytes over the line. A fill that takes the known way at the grant
  // has evicted the line.
  assign put_known = update_q[pick_index] && way_known_q[pick_index];
  assign put_full = full[pick_index];
  assign put_way = way_q[pick_index];
  assign put_line = line_q[pick_index];

  // Free check in four steps: pick an acknowledged entry, read its line, look it up, free it
  for (genvar e = 0; e < SB_ENTRIES; e++) begin : gen_freeable
    assign in_check[e] = (check_pick_valid_q && check_pick_index_q == SB_INDEX_W'(e))
                      || (check_valid_q && check_index_q == SB_INDEX_W'(e))
                      || (result_valid_q && result_index_q == SB_INDEX_W'(e));
  end

  for (genvar e = 0; e < SB_ENTRIES; e++) begin : gen_acked
    assign acked_done[e] = state_q[e] == STORE_ACKED && update_done_q[e];
  end

  assign check_first = first_of_64(acked_done & ~in_check);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pick_valid_q <= 1'b0;
      check_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end
    else begin
      check_pick_valid_q <= |check_first;
      check_valid_q <= check_pick_valid_q;
      result_valid_q <= check_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    check_pick_index_q <= index_of_64(check_first);
    check_index_q <= check_pick_index_q;
    check_line_q <= line_q[check_pick_index_q];
    result_index_q <= check_index_q;
    result_live_q <= check_get_live;
  end

  // A get allocated after the lookup was issued after the acknowledgment, so it sees the put
  assign check_line = check_line_q;
  assign free_now = result_valid_q && acked_done[result_index_q] && !result_live_q;
  assign freed = free_now;
  assign freed_index = result_index_q;

  // Register the command port's transfer before the entry states, so that net_cmd_ready reaches a register
  // at the port's side and not 64 state machines across the die. An acknowledgment is decoded no earlier than
  // the cycle after its response is taken, which is a cycle after the transfer at the soonest, so the entry is
  // SENT by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end
    else begin
      sent_q <= sent && sent_put;
    end
  end

  always_ff @(posedge clk) begin
    sent_index_q <= sent_index;
  end

  // Entry state machine
  assign ack_expected = state_q[ack_index] == STORE_SENT;

  for (genvar e = 0; e < SB_ENTRIES; e++) begin : gen_state
    logic allocated_here;
    logic written_here;
    logic undone_here;

    assign allocated_here = alloc && candidate_q[e];
    assign written_here = write && write_target[e];
    assign undone_here = (undo_s1 && undo_s1_index == SB_INDEX_W'(e)) || (undo_s2 && undo_s2_index == SB_INDEX_W'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[e] <= STORE_FREE;
        update_done_q[e] <= 1'b0;
        way_known_q[e] <= 1'b0;
        older_valid_q[e] <= 1'b0;
        chunks_q[e] <= '0;
        written_q[e] <= 1'b0;
        ticket_valid_q[e] <= 1'b0;
      end
      else begin
        if (undone_here || (free_now && result_index_q == SB_INDEX_W'(e))) begin
          state_q[e] <= STORE_FREE;
        end
        else if (allocated_here) begin
          state_q[e] <= STORE_OPEN;
        end
        else if (written_here && open_entry[e] && (&(chunks_q[e] | write_chunks))) begin
          state_q[e] <= STORE_MARKED;
        end
        else if (close[e]) begin
          state_q[e] <= STORE_MARKED;
        end
        else if (claim_vector[e]) begin
          state_q[e] <= STORE_CLAIMED;
        end
        else if (put_grant && pick_q[e]) begin
          state_q[e] <= STORE_ISSUED;
        end
        else if (sent_q && sent_index_q == SB_INDEX_W'(e) && state_q[e] == STORE_ISSUED) begin
          state_q[e] <= STORE_SENT;
        end
        else if (ack && ack_index == SB_INDEX_W'(e)) begin
          state_q[e] <= STORE_ACKED;
        end

        // A fill merges an entry only once its first store has written it
        if (allocated_here) begin
          written_q[e] <= 1'b0;
        end
        else if (written_here) begin
          written_q[e] <= 1'b1;
        end

        // Ticket of the kept allocation, dropped when it leaves the head or the entry is free
        if (state_q[e] == STORE_FREE) begin
          ticket_valid_q[e] <= 1'b0;
        end
        else if (push_q && push_index_q == SB_INDEX_W'(e)) begin
          ticket_valid_q[e] <= 1'b1;
        end
        else if (ticket_pop && head_mine[e]) begin
          ticket_valid_q[e] <= 1'b0;
        end

        // Chunks written whole, for the full-line rule
        if (allocated_here) begin
          chunks_q[e] <= '0;
        end
        else if (written_here) begin
          chunks_q[e] <= chunks_q[e] | write_chunks;
        end

        // Cache update owed by the put
        if (allocated_here) begin
          update_done_q[e] <= 1'b0;
        end
        else if (capture && capture_index == SB_INDEX_W'(e)) begin
          update_done_q[e] <= !capture_update;
        end
        else if (update_done[e] || put_grant && pick_q[e] && (!way_known_q[e] || way_lost[e])) begin
          update_done_q[e] <= 1'b1;
        end

        // Way of the line, if the entry's last store hit
        if (allocated_here) begin
          way_known_q[e] <= 1'b0;
        end
        else if (mark && mark_index == SB_INDEX_W'(e)) begin
          way_known_q[e] <= mark_hit;
        end
        else if (way_lost[e]) begin
          way_known_q[e] <= 1'b0;
        end

        // Older entry of the same line, which must be freed before this one issues
        if (allocated_here) begin
          older_valid_q[e] <= 1'b0;
        end
        else if (written_here && write_alloc) begin
          older_valid_q[e] <= write_older_valid && !(free_now && result_index_q == write_older_index);
        end
        else if (free_now && result_index_q == older_index_q[e]) begin
          older_valid_q[e] <= 1'b0;
        end
      end
    end

    assign way_lost[e] = install && line_q[e][6:0] == install_place && way_q[e] == install_way;
    assign full[e] = &chunks_q[e];

    always_ff @(posedge clk) begin
      if (written_here && write_alloc) begin
        older_index_q[e] <= write_older_index;
      end
      if (mark && mark_index == SB_INDEX_W'(e)) begin
        way_q[e] <= mark_way;
      end
      if (candidate_q[e]) begin
        deadline_q[e] <= alloc_deadline_q;
      end
      if (push_q && push_index_q == SB_INDEX_W'(e)) begin
        ticket_q[e] <= ticket_tail_q;
      end
    end
  end

  // Store data, eight bytes per register file, and the byte enables
  for (genvar b = 0; b < 64; b++) begin : gen_mask
    assign write_mask[8*b +: 8] = {8{write_be[b]}};
  end

  assign enable_mask = write_alloc ? '1 : write_be;

  for (genvar k = 0; k < 8; k++) begin : gen_data
    stpw_regfile_64x64 u_data (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_index),
      .rdata (read_data[64*k +: 64]),
      .wen   (write),
      .waddr (write_index),
      .wdata (write_data[64*k +: 64]),
      .wmask (write_mask[64*k +: 64])
    );
  end

  stpw_regfile_64x64 u_enables (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_index),
    .rdata (read_be),
    .wen   (write),
    .waddr (write_index),
    .wdata (write_be),
    .wmask (enable_mask)
  );

  // Entry checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(head_match_open & written_q) <= 1)
        else $error("line has two open store entries");
      assert ($countones(head_match_held) <= 1)
        else $error("line has two issued store entries");
      assert (!(write && !entry_open[write_index]))
        else $error("store written into an entry that is not open");
      assert (!write || write_target == SB_ENTRIES'(1) << write_index)
        else $error("store target and index disagree");
      assert (!(read_enable && write && read_index == write_index))
        else $error("store-data read and write meet on one entry");
      assert (!(ack && !ack_expected))
        else $error("acknowledgment taken for an entry with no put outstanding");
      assert (!(alloc && !candidate_valid_q))
        else $error("store entry allocated while none is free");
    end
  end

endmodule
