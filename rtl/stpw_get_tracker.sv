// Get tracker

module stpw_get_tracker
  import stpw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Match of the request line in S1
  input  logic [LINE_W-1:0]     s1_line,
  output logic                  s1_match_valid,
  output logic [GT_INDEX_W-1:0] s1_match_index,
  output logic                  s1_match_joinable,

  // Entry state seen by S2
  output logic [GT_ENTRIES-1:0] entry_live,
  output logic [GT_ENTRIES-1:0] entry_merged,
  output logic [GT_ENTRIES-1:0] entry_responded,
  output logic [GT_ENTRIES-1:0] entry_issued,

  // Allocation from S2
  output logic                  alloc_ready,
  output logic [GT_INDEX_W-1:0] alloc_index,
  output logic                  spare_ready,
  input  logic [5:0]            spare,
  input  logic                  alloc,
  input  logic [LINE_W-1:0]     alloc_line,
  input  logic [1:0]            alloc_way,
  input  logic                  alloc_merge_stores,

  // Get commands, pushed from S3
  output logic                  get_queue_ready,
  input  logic                  get_push,
  input  logic [GT_INDEX_W-1:0] get_push_index,
  input  logic [15:0]           get_push_node,
  input  logic [REMOTE_W-1:0]   get_push_remote,
  output logic                  get_valid,
  output logic [GT_INDEX_W-1:0] get_index,
  output logic [15:0]           get_node,
  output logic [REMOTE_W-1:0]   get_remote,
  input  logic                  get_taken,
  input  logic                  sent,
  input  logic                  sent_put,
  input  logic [GT_INDEX_W-1:0] sent_index,

  // Get response taken at the port
  input  logic                  response_taken,
  input  logic [GT_INDEX_W-1:0] response_index,

  // Loads waiting on entries
  output logic                  waiter_ready,
  input  logic                  waiter_add,
  input  logic [7:0]            waiter_tag,
  input  logic [GT_INDEX_W-1:0] waiter_index,

  // Store of S2 that matches an entry
  input  logic                  link,
  input  logic [GT_INDEX_W-1:0] link_index,

  // Fill decode (FA)
  input  logic [GT_INDEX_W-1:0] decode_index,
  output logic                  decode_issued,
  output logic [LINE_W-1:0]     decode_line,
  output logic [1:0]            decode_way,
  output logic                  decode_merge_stores,
  input  logic                  merge,

  // Fill service (FC)
  input  logic [GT_INDEX_W-1:0] serve_index,
  output logic                  serve_install_off,
  output logic                  serve_waiter_valid,
  output logic [7:0]            serve_waiter_tag,
  output logic                  serve_waiter_last,
  input  logic                  serve_waiter_pop,
  input  logic                  serve_free,

  // Tag sweep starts
  input  logic                  sweep_start,

  // Descriptor fence
  input  logic [WINDOW_W-1:0]   fence_window,
  output logic                  window_live,

  // Store entry free check
  input  logic [LINE_W-1:0]     check_line,
  output logic                  check_live
);

  // Entries
  get_state_t [GT_ENTRIES-1:0]     state_q;
  logic [GT_ENTRIES-1:0][LINE_W-1:0] line_q;
  logic [GT_ENTRIES-1:0][1:0]      way_q;
  logic [GT_ENTRIES-1:0]           merge_stores_q;
  logic [GT_ENTRIES-1:0]           cancel_q;
  logic [GT_ENTRIES-1:0]           no_install_q;
  logic [GT_ENTRIES-1:0]           responded_q;
  logic [GT_ENTRIES-1:0]           responding_now;
  logic [GT_ENTRIES-1:0]           merging_now;
  logic [GT_ENTRIES-1:0]           live;
  logic [GT_ENTRIES-1:0]           s1_hit;
  logic [GT_ENTRIES-1:0]           check_hit;
  logic [GT_ENTRIES-1:0]           in_window;
  logic [GT_ENTRIES-1:0]           candidate_q;
  logic                            candidate_valid_q;
  logic [GT_ENTRIES-1:0]           first_free;
  logic [GT_ENTRIES-1:0]           second_free;
  logic                            spare_q;

  // Waiting loads
  logic [WAITERS-1:0]              waiter_valid_q;
  logic [WAITERS-1:0][7:0]         waiter_tag_q;
  logic [WAITERS-1:0][GT_INDEX_W-1:0] waiter_entry_q;
  logic [WAITERS-1:0]              waiter_candidate_q;
  logic                            waiter_candidate_valid_q;
  logic [WAITERS-1:0]              waiter_first_free;
  logic [WAITERS-1:0]              waiter_second_free;
  logic [WAITERS-1:0]              serve_match;
  logic [WAITERS-1:0]              serve_first;

  // Get queue
  logic [GET_QUEUE_DEPTH-1:0][GT_INDEX_W-1:0] queue_index_q;
  logic [GET_QUEUE_DEPTH-1:0][15:0]           queue_node_q;
  logic [GET_QUEUE_DEPTH-1:0][REMOTE_W-1:0]   queue_remote_q;
  logic [2:0] queue_head_q;
  logic [2:0] queue_tail_q;
  logic [2:0] queue_reserve_q;
  logic [2:0] queue_count;
  logic [2:0] queue_reserved;

  // Classify entries
  for (genvar g = 0; g < GT_ENTRIES; g++) begin : gen_class
    assign live[g] = state_q[g] != GET_FREE;
    assign s1_hit[g] = live[g] && line_q[g] == s1_line;
    assign check_hit[g] = live[g] && line_q[g] == check_line;
    assign in_window[g] = live[g] && line_q[g][LINE_W-1:OFFSET_W] == fence_window;
    assign entry_merged[g] = state_q[g] == GET_MERGED;
    assign responding_now[g] = response_taken && response_index == GT_INDEX_W'(g) && state_q[g] == GET_ISSUED;
    assign entry_issued[g] = state_q[g] == GET_ISSUED;
  end

  assign entry_live = live;
  assign s1_match_valid = |s1_hit;
  assign s1_match_index = index_of_32(s1_hit);

  // The matched entry still takes loads after this edge: its response not taken, and not merged or
  // merging. The pipeline checks a response that the port takes at this edge itself, from a register,
  // to keep the port off this match.
  assign merging_now = merge ? GT_ENTRIES'(1) << decode_index : '0;
  assign s1_match_joinable = |(s1_hit & ~responded_q & ~entry_merged & ~merging_now);
  assign entry_responded = responded_q;
  assign check_live = |check_hit;
  assign window_live = |in_window;

  // Keep a free entry ready, and the one after it
  assign first_free = first_of_32(~live);
  assign second_free = first_of_32(~live & ~candidate_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= '0;
      candidate_valid_q <= 1'b0;
      spare_q <= 1'b0;
    end
    else begin
      if (alloc || !candidate_valid_q) begin
        candidate_q <= alloc ? second_free : first_free;
        candidate_valid_q <= alloc ? |second_free : |first_free;
      end
      spare_q <= 7'(count_of_32(~live)) > 7'(spare) + 7'(alloc);
    end
  end

  assign alloc_ready = candidate_valid_q;
  assign alloc_index = index_of_32(candidate_q);
  assign spare_ready = spare_q;

  // Entry state machine
  for (genvar g = 0; g < GT_ENTRIES; g++) begin : gen_entry
    logic allocated_here;
    logic merged_here;
    logic linked_here;

    assign allocated_here = alloc && candidate_q[g];
    assign merged_here = merge && decode_index == GT_INDEX_W'(g);
    assign linked_here = link && link_index == GT_INDEX_W'(g) && live[g];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[g] <= GET_FREE;
      end
      else if (serve_free && serve_index == GT_INDEX_W'(g)) begin
        state_q[g] <= GET_FREE;
      end
      else if (allocated_here) begin
        state_q[g] <= GET_ALLOCATED;
      end
      else if (merged_here) begin
        state_q[g] <= GET_MERGED;
      end
      else if (sent && !sent_put && sent_index == GT_INDEX_W'(g) && state_q[g] == GET_ALLOCATED) begin
        state_q[g] <= GET_ISSUED;
      end
    end

    // Mark the entry at the edge at which the port takes its get response, not later at its decode
    // or merge. The host sees the get outstanding only until that edge, so a load taken at it or
    // after it has not seen the get and must not join, because the fill lays later stores over it.
    always_ff @(posedge clk) begin
      if (!rst_n || allocated_here) begin
        responded_q[g] <= 1'b0;
      end
      else if (responding_now[g]) begin
        responded_q[g] <= 1'b1;
      end
    end

    // A store after the merge cancels the install; a sweep stops it for every live entry
    always_ff @(posedge clk) begin
      if (allocated_here) begin
        line_q[g] <= alloc_line;
        way_q[g] <= alloc_way;
        merge_stores_q[g] <= alloc_merge_stores;
        cancel_q[g] <= 1'b0;
        no_install_q[g] <= 1'b0;
      end
      else begin
        if (linked_here) begin
          merge_stores_q[g] <= 1'b1;
        end
        if (linked_here && (entry_merged[g] || merged_here)) begin
          cancel_q[g] <= 1'b1;
        end
        if (sweep_start && live[g]) begin
          no_install_q[g] <= 1'b1;
        end
      end
    end
  end

  // Fill decode and service
  assign decode_issued = state_q[decode_index] == GET_ISSUED;
  assign decode_line = line_q[decode_index];
  assign decode_way = way_q[decode_index];
  assign decode_merge_stores = merge_stores_q[decode_index];
  assign serve_install_off = cancel_q[serve_index] || no_install_q[serve_index]
                          || (link && link_index == serve_index);

  // Waiting loads, answered one per cycle
  assign waiter_first_free = first_of_32(~waiter_valid_q);
  assign waiter_second_free = first_of_32(~waiter_valid_q & ~waiter_candidate_q);

  for (genvar w = 0; w < WAITERS; w++) begin : gen_waiter_match
    assign serve_match[w] = waiter_valid_q[w] && waiter_entry_q[w] == serve_index;
  end

  assign serve_first = first_of_32(serve_match);
  assign serve_waiter_valid = |serve_match;
  assign serve_waiter_tag = waiter_tag_q[index_of_32(serve_first)];
  assign serve_waiter_last = (serve_match & ~serve_first) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_candidate_q <= '0;
      waiter_candidate_valid_q <= 1'b0;
    end
    else if (waiter_add || !waiter_candidate_valid_q) begin
      waiter_candidate_q <= waiter_add ? waiter_second_free : waiter_first_free;
      waiter_candidate_valid_q <= waiter_add ? |waiter_second_free : |waiter_first_free;
    end
  end

  assign waiter_ready = waiter_candidate_valid_q;

  for (genvar w = 0; w < WAITERS; w++) begin : gen_waiter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiter_valid_q[w] <= 1'b0;
      end
      else if (waiter_add && waiter_candidate_q[w]) begin
        waiter_valid_q[w] <= 1'b1;
      end
      else if (serve_waiter_pop && serve_first[w]) begin
        waiter_valid_q[w] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (waiter_add && waiter_candidate_q[w]) begin
        waiter_tag_q[w] <= waiter_tag;
        waiter_entry_q[w] <= waiter_index;
      end
    end
  end

  // Get queue; S2 reserves a place when it allocates, S3 fills it, and the command port takes it.
  // Pointers one bit wider than the index tell full from empty, and a take only moves the head.
  always_ff @(posedge clk) begin
    if (get_push) begin
      queue_index_q[queue_tail_q[1:0]] <= get_push_index;
      queue_node_q[queue_tail_q[1:0]] <= get_push_node;
      queue_remote_q[queue_tail_q[1:0]] <= get_push_remote;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_reserve_q <= '0;
    end
    else begin
      if (get_push) begin
        queue_tail_q <= queue_tail_q + 3'd1;
      end
      if (get_taken) begin
        queue_head_q <= queue_head_q + 3'd1;
      end
      if (alloc) begin
        queue_reserve_q <= queue_reserve_q + 3'd1;
      end
    end
  end

  assign queue_count = queue_tail_q - queue_head_q;
  assign queue_reserved = queue_reserve_q - queue_head_q;
  assign get_queue_ready = queue_reserved < 3'(GET_QUEUE_DEPTH);
  assign get_valid = queue_count != '0;
  assign get_index = queue_index_q[queue_head_q[1:0]];
  assign get_node = queue_node_q[queue_head_q[1:0]];
  assign get_remote = queue_remote_q[queue_head_q[1:0]];

  // Entry checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(s1_hit) <= 1)
        else $error("two live get entries hold one line");
      assert (!(alloc && s1_match_valid && s1_line == alloc_line))
        else $error("get entry allocated for a line that already has one");
      assert (!(alloc && !candidate_valid_q))
        else $error("get entry allocated while none is free");
      assert (!(waiter_add && !waiter_candidate_valid_q))
        else $error("waiting load added while the table is full");
      assert (!(waiter_add && !(live[waiter_index] && !responded_q[waiter_index] && !entry_merged[waiter_index])
                && !(alloc && waiter_index == alloc_index)))
        else $error("load joined a get entry after its response was taken");
      assert (!(get_push && queue_count == 3'(GET_QUEUE_DEPTH)))
        else $error("get pushed into a full queue");
      assert (!(merge && !decode_issued))
        else $error("fill merged for an entry with no get outstanding");
    end
  end

  // A stream may allocate only while more entries are free than the reserve
  assert property (@(posedge clk) disable iff (!rst_n)
    spare_q && $stable(spare) |-> count_of_32(~live) > spare)
    else $error("stream allowed to allocate into the demand reserve");

endmodule
