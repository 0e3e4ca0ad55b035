// Request pipeline

module stpw_req_pipe
  import stpw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Ingress head (S0) and the host request in S1
  input  logic                  head_valid,
  input  logic                  head_write,
  input  logic [LINE_W-1:0]     head_line,
  input  logic [28:0]           head_region,
  input  logic [7:0]            head_tag,
  output logic                  head_take,
  output logic                  s1_retire,
  output logic                  s1_bounce,
  input  logic [63:0]           s1_be,

  // Window table and settings
  input  logic [28:0]           region_base,
  input  logic [127:0]          window_valid,
  input  logic                  fence_active,
  input  logic [WINDOW_W-1:0]   fence_window,
  input  logic                  hold,
  input  logic                  sweep_active,
  input  logic [4:0]            sweep_index,
  input  logic                  table_busy,
  output logic                  table_read,
  output logic [WINDOW_W-1:0]   table_window,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the descriptor fields are used
  input  logic [63:0]           table_lo,
  input  logic [63:0]           table_hi,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  pipe_quiet,
  input  logic                  drain_active,
  output logic                  fault_event,

  // Completion credits
  input  logic                  cpl_launch_ok,
  output logic                  cpl_reserve,

  // Store buffer
  input  logic [SB_ENTRIES-1:0] sb_head_match_open,
  input  logic [SB_ENTRIES-1:0] sb_head_match_held,
  input  logic                  sb_alloc_ready,
  input  logic [SB_INDEX_W-1:0] sb_alloc_index,
  output logic                  sb_alloc,
  input  logic [SB_ENTRIES-1:0] sb_entry_open,
  output logic                  sb_write,
  output logic [SB_INDEX_W-1:0] sb_write_index,
  output logic [SB_ENTRIES-1:0] sb_write_target,
  output logic                  sb_write_alloc,
  output logic [7:0]            sb_write_chunks,
  output logic                  sb_write_older_valid,
  output logic [SB_INDEX_W-1:0] sb_write_older_index,
  output logic                  sb_undo_s1,
  output logic [SB_INDEX_W-1:0] sb_undo_s1_index,
  output logic                  sb_undo_s2,
  output logic [SB_INDEX_W-1:0] sb_undo_s2_index,
  output logic                  sb_capture,
  output logic [SB_INDEX_W-1:0] sb_capture_index,
  output logic [15:0]           sb_capture_node,
  output logic [REMOTE_W-1:0]   sb_capture_remote,
  output logic                  sb_capture_update,
  output logic                  sb_mark,
  output logic [SB_INDEX_W-1:0] sb_mark_index,
  output logic                  sb_mark_hit,
  output logic [1:0]            sb_mark_way,
  output logic [SB_ENTRIES-1:0] sb_busy,
  input  logic                  sb_freed,
  input  logic [SB_INDEX_W-1:0] sb_freed_index,

  // Get tracker
  output logic [LINE_W-1:0]     gt_s1_line,
  input  logic                  gt_s1_match_valid,
  input  logic [GT_INDEX_W-1:0] gt_s1_match_index,
  input  logic                  gt_s1_match_joinable,
  input  logic                  gt_merge,
  input  logic [GT_INDEX_W-1:0] gt_merge_index,
  input  logic                  gt_response_taken,
  input  logic [GT_INDEX_W-1:0] gt_response_index,
  input  logic [GT_ENTRIES-1:0] gt_entry_live,
  input  logic [GT_ENTRIES-1:0] gt_entry_merged,
  input  logic [GT_ENTRIES-1:0] gt_entry_responded,
  input  logic [GT_ENTRIES-1:0] gt_entry_issued,
  input  logic                  gt_alloc_ready,
  input  logic [GT_INDEX_W-1:0] gt_alloc_index,
  input  logic                  gt_spare_ready,
  input  logic                  gt_get_queue_ready,
  input  logic                  gt_waiter_ready,
  output logic                  gt_alloc,
  output logic [LINE_W-1:0]     gt_alloc_line,
  output logic [1:0]            gt_alloc_way,
  output logic                  gt_alloc_merge_stores,
  output logic                  gt_get_push,
  output logic [GT_INDEX_W-1:0] gt_get_push_index,
  output logic [15:0]           gt_get_push_node,
  output logic [REMOTE_W-1:0]   gt_get_push_remote,
  output logic                  gt_waiter_add,
  output logic [7:0]            gt_waiter_tag,
  output logic [GT_INDEX_W-1:0] gt_waiter_index,
  output logic                  gt_link,
  output logic [GT_INDEX_W-1:0] gt_link_index,

  // Cache banks
  output logic [BANKS-1:0]      bank_lookup,
  output logic [BANK_SET_W-1:0] bank_lookup_set,
  output logic [BANKS-1:0]      bank_capture,
  output logic [TAG_W-1:0]      bank_s1_tag,
  output logic [BANK_SET_W-1:0] bank_s2_set,
  input  logic [BANKS-1:0][3:0] bank_hit_ways,
  input  logic [BANKS-1:0][1:0] bank_victim_way,
  output logic [BANKS-1:0]      bank_victim_used,
  output logic [BANKS-1:0]      bank_read,
  output logic [BANKS-1:0]      bank_update_read,
  output logic [BANK_SET_W-1:0] bank_update_read_set,
  output logic [1:0]            bank_update_read_way,
  output logic [BANKS-1:0]      bank_invalidate,
  output logic [BANK_SET_W-1:0] bank_invalidate_set,
  output logic [1:0]            bank_invalidate_way,
  output logic [BANKS-1:0]      bank_fill,
  output logic [BANK_SET_W-1:0] bank_fill_set,
  output logic [1:0]            bank_fill_way,
  output logic [TAG_W-1:0]      bank_fill_tag,
  output logic [BANKS-1:0]      bank_update,
  output logic [BANK_SET_W-1:0] bank_update_set,
  output logic [1:0]            bank_update_way,
  output logic                  bank_sweep,
  output logic [4:0]            bank_sweep_index,
  input  logic [BANKS-1:0]      bank_write_pending,
  input  logic [BANKS-1:0]      bank_write_fill,
  input  logic [BANKS-1:0][BANK_SET_W-1:0] bank_write_set,
  input  logic [BANKS-1:0][1:0] bank_write_way,
  input  logic [BANKS-1:0]      bank_write_first,

  // Store-data read port
  output logic                  load_read_request,
  output logic [SB_INDEX_W-1:0] load_read_index,
  output logic                  load_read_first,
  input  logic                  load_read_grant,
  output logic                  s1_write_valid,
  output logic [LINE_W-1:0]     s1_write_line,
  output logic                  load_read_blocked,

  // Conveyor to the merge (S4)
  output logic                  s4_cpl,
  output logic [7:0]            s4_tag,
  output logic [1:0]            s4_status,
  output logic [BANK_W-1:0]     s4_bank,
  output logic                  s4_overlay,

  // Updates of a known way from the put slots
  output logic [SB_ENTRIES-1:0] update_done,
  output logic [BANKS-1:0]      bank_read_free,
  input  logic [BANKS-1:0]      side_wanted,
  input  logic                  side_read,
  input  logic [6:0]            side_place,
  input  logic [1:0]            side_way,
  input  logic                  merge_request,
  input  logic [6:0]            merge_place,
  input  logic [1:0]            merge_way,
  input  logic [SB_INDEX_W-1:0] merge_entry,
  output logic                  merge_go,
  input  logic [4:0]            guard_valid,
  input  logic [4:0][6:0]       guard_place,
  input  logic [4:0][1:0]       guard_way,
  output logic                  write_line_fill,

  // Fill install
  input  logic                  fill_request,
  input  logic [BANK_W-1:0]     fill_bank,
  input  logic [BANK_SET_W-1:0] fill_set,
  input  logic [1:0]            fill_way,
  input  logic [TAG_W-1:0]      fill_tag,
  output logic                  fill_go,

  // Prefetch
  input  logic                  prefetch_valid,
  input  logic [LINE_W-1:0]     prefetch_line,
  output logic                  prefetch_result,
  output logic                  prefetch_advance,
  output logic                  prefetch_stop,
  output logic                  trigger,
  output logic [LINE_W-1:0]     trigger_line,
  output logic [3:0]            trigger_depth
);

  // S0 selection
  logic                  s0_valid;
  source_t               s0_source;
  logic [LINE_W-1:0]     s0_line;
  logic [7:0]            s0_tag;
  logic                  s0_write;
  logic [BANK_W-1:0]     s0_bank;
  logic [BANK_SET_W-1:0] s0_set;
  logic                  s0_store;
  logic                  s0_region_fault;
  logic                  s0_invalid;
  logic                  s0_fenced;
  logic                  s0_advance;
  logic [SB_ENTRIES-1:0] s0_match_open;
  logic [SB_ENTRIES-1:0] s1_spare_entry;
  logic                  s0_collided;
  logic                  s0_fill_held;

  // S1
  logic                  s1_valid_q;
  source_t               s1_source_q;
  logic [LINE_W-1:0]     s1_line_q;
  logic [7:0]            s1_tag_q;
  logic                  s1_write_q;
  logic                  s1_region_fault_q;
  logic                  s1_invalid_q;
  logic                  s1_size_fault;
  logic                  s1_fault;
  logic                  s1_collided_q;
  logic [SB_ENTRIES-1:0] s1_match_open_q;
  logic [SB_ENTRIES-1:0] s1_match_held_q;
  logic                  s1_coalesce;
  logic [SB_INDEX_W-1:0] s1_alloc_index_q;
  logic [BANK_W-1:0]     s1_bank;
  logic [BANK_SET_W-1:0] s1_set;
  logic                  s1_store;
  logic [SB_ENTRIES-1:0] s1_target_onehot;
  logic [SB_INDEX_W-1:0] s1_target_index;
  logic                  s1_target_valid;
  logic                  s1_target_closed;
  logic                  s1_gt_valid;
  logic                  s1_gt_joinable;
  logic [GT_INDEX_W-1:0] s1_gt_index;
  logic [SB_ENTRIES-1:0] s1_held_live;
  logic [SB_ENTRIES-1:0] freed_onehot;
  logic                  s1_invalidated;
  logic                  s1_bounce_any;
  logic                  s1_advance;

  // S2
  logic                  s2_valid_q;
  source_t               s2_source_q;
  logic [LINE_W-1:0]     s2_line_q;
  logic [7:0]            s2_tag_q;
  logic                  s2_write_q;
  logic                  s2_region_fault_q;
  logic                  s2_invalid_q;
  logic [15:0]           s2_node_q;
  logic                  s2_size_fault_q;
  logic [3:0]            s2_depth_q;
  logic                  s2_update_mode_q;
  logic [REMOTE_W-1:0]   s2_base_q;
  logic                  s2_gt_valid_q;
  logic                  s2_joinable_q;
  logic                  s2_responded_q;
  logic                  s1_gt_responding;
  logic                  s2_gt_responding;
  logic [GT_INDEX_W-1:0] s2_gt_index_q;
  logic                  s2_older_valid_q;
  logic [SB_INDEX_W-1:0] s2_older_index_q;
  logic                  s2_newer_valid_q;
  logic [SB_INDEX_W-1:0] s2_newer_index_q;
  logic                  s2_older_done_q;
  logic                  s2_newer_done_q;
  logic                  s2_read_any_q;
  logic                  s2_alloc_q;
  logic [SB_INDEX_W-1:0] s2_target_index_q;
  logic                  s2_target_valid_q;
  logic                  replay_pending_q;
  logic [BANK_W-1:0]     s2_bank;
  logic [BANK_SET_W-1:0] s2_set;
  logic [3:0]            s2_hit_ways;
  logic                  s2_hit;
  logic [1:0]            s2_hit_way;
  logic                  s2_load;
  logic                  s2_early_fault;
  logic                  s2_size_fault;
  logic                  s2_fault;
  logic                  s2_update_mode;
  logic                  s2_joinable;
  logic                  s2_stale_gt;
  logic                  s2_need_older;
  logic                  s2_need_newer;
  logic                  s2_reads_complete;
  logic                  s2_load_ok;
  logic                  s2_advance;
  logic                  s2_replay;
  logic                  s2_leave;
  logic                  s2_read_now;
  logic                  s2_read_ready;
  logic                  s2_invalidating;
  logic                  s2_invalidate_now;
  logic                  s2_load_alloc;
  logic                  s2_prefetch_alloc;
  logic [REMOTE_W-1:0]   s2_remote;
  logic                  same_line_q;
  logic                  s0_same_s1;
  logic                  s0_same_s2;

  // S3 to S5
  logic                  s3_cpl_q;
  logic [7:0]            s3_tag_q;
  logic [1:0]            s3_status_q;
  logic [BANK_W-1:0]     s3_bank_q;
  logic                  s3_overlay_q;
  logic                  s3_invalidate_q;
  logic [BANK_SET_W-1:0] s3_set_q;
  logic [1:0]            s3_way_q;
  logic                  s3_capture_q;
  logic [SB_INDEX_W-1:0] s3_sb_index_q;
  logic                  s3_get_q;
  logic [GT_INDEX_W-1:0] s3_gt_index_q;
  logic [15:0]           s3_node_q;
  logic [REMOTE_W-1:0]   s3_remote_q;
  logic                  s3_update_mode_q;
  logic                  s3_mark_q;
  logic                  s3_hit_q;
  logic                  s4_cpl_q;
  logic [7:0]            s4_tag_q;
  logic [1:0]            s4_status_q;
  logic [BANK_W-1:0]     s4_bank_q;
  logic                  s4_overlay_q;
  logic [BANK_W-1:0]     side_bank;
  logic [BANK_W-1:0]     merge_bank;
  logic [BANKS-1:0]      s2_may_read;
  logic [BANKS-1:0]      bank_write_ready;
  logic [BANKS-1:0]      update_written;
  logic                  s1_reads_bank;
  logic                  s2_reads_bank;
  logic [BANKS-1:0]      write_first_next;
  logic [BANKS-1:0]      side_first_q;
  logic [BANKS-1:0]      side_first_next;
  logic [BANKS-1:0]      bank_first_next;
  logic                  s2_bank_wait_q;
  logic                  fill_wants;
  logic [3:0]            fill_kept;
  logic [BANKS-1:0][SB_INDEX_W-1:0] write_entry_q;

  // Fill install
  logic [3:0]            fill_protected;
  logic [1:0]            fill_way_final;

  // Choose the request for S0: a replay, then the host, then a prefetch
  always_comb begin
    s0_valid = 1'b0;
    s0_source = SOURCE_HOST;
    s0_line = head_line;
    s0_tag = head_tag;
    s0_write = head_write;
    if (replay_pending_q && !(s1_valid_q && s1_source_q == SOURCE_REPLAY)) begin
      s0_valid = 1'b1;
      s0_source = SOURCE_REPLAY;
      s0_line = s2_line_q;
      s0_tag = s2_tag_q;
      s0_write = 1'b0;
    end
    else if (head_valid) begin
      s0_valid = 1'b1;
    end
    else if (prefetch_valid && !(s1_valid_q && s1_source_q == SOURCE_PREFETCH)
             && !(s2_valid_q && s2_source_q == SOURCE_PREFETCH)) begin
      s0_valid = 1'b1;
      s0_source = SOURCE_PREFETCH;
      s0_line = prefetch_line;
      s0_write = 1'b0;
    end
  end

  // Check the request in S0
  assign s0_bank = s0_line[BANK_W-1:0];
  assign s0_set = s0_line[6:BANK_W];
  assign s0_store = s0_source == SOURCE_HOST && s0_write;
  assign s0_region_fault = s0_source == SOURCE_HOST && head_region != region_base;
  assign s0_invalid = !window_valid[s0_line[LINE_W-1:OFFSET_W]];
  // A replay was taken before the fence, so it passes. A host request outside the region is in no
  // window and only faults.
  assign s0_fenced = fence_active && s0_line[LINE_W-1:OFFSET_W] == fence_window && !s0_region_fault
                  && (s0_source == SOURCE_HOST || s0_source == SOURCE_PREFETCH);

  // Every host store takes the free candidate as it leaves S0, so that the match stays off the
  // allocation path; S1 gives the entry back if the store coalesces or faults. Leave that entry
  // out of the match of the request behind it.
  assign s1_spare_entry = s1_valid_q && s1_write_q && (s1_coalesce || s1_region_fault_q || s1_invalid_q)
                        ? SB_ENTRIES'(1) << s1_alloc_index_q : '0;
  assign s0_match_open = sb_head_match_open & ~s1_spare_entry;

  // A store waits while no entry is free, whether or not it would coalesce; nothing overtakes a replay
  assign s0_advance = s0_valid && (!s1_valid_q || s1_advance) && !s2_replay && !hold && !sweep_active && !table_busy && !s0_fenced
                   && !(s0_store && !sb_alloc_ready);

  assign head_take = s0_advance && s0_source == SOURCE_HOST;
  assign sb_alloc = s0_advance && s0_store;

  // Tag and descriptor reads of the request leaving S0
  for (genvar b = 0; b < BANKS; b++) begin : gen_lookup
    assign bank_lookup[b] = s0_valid && s0_bank == BANK_W'(b);
    assign bank_capture[b] = s1_advance && s1_bank == BANK_W'(b);
  end

  assign bank_lookup_set = s0_set;
  assign table_read = s0_valid && !table_busy;
  assign table_window = s0_line[LINE_W-1:OFFSET_W];

  // A tag write at the edge of the tag read makes the lookup unusable
  assign s0_collided = (s3_invalidate_q && s3_bank_q == s0_bank && s3_set_q == s0_set)
                    || (fill_request && fill_bank == s0_bank && fill_set == s0_set);

  // A fill writes its tag one or more cycles before its data leaves the bank's write register.
  // Send a lookup of that set back from S1, so that no hit reads the macros before the data is in.
  assign s0_fill_held = bank_write_fill[s0_bank] && bank_write_set[s0_bank] == s0_set;

  // An entry freed at this edge leaves every match taken before it
  assign freed_onehot = sb_freed ? (SB_ENTRIES'(1) << sb_freed_index) : '0;

  // S1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end
    else begin
      s1_valid_q <= s0_advance;
    end
  end

  // S1 never holds, so its fields load in every cycle and count only while s1_valid_q is set.
  // This keeps the S0 decision off the data inputs of the S1 fields.
  always_ff @(posedge clk) begin
    s1_source_q <= s0_source;
    s1_line_q <= s0_line;
    s1_tag_q <= s0_tag;
    s1_write_q <= s0_store;
    s1_region_fault_q <= s0_region_fault;
    s1_invalid_q <= s0_invalid;
    s1_collided_q <= s0_collided || s0_fill_held;
    s1_alloc_index_q <= sb_alloc_index;
    if (s0_source == SOURCE_HOST) begin
      s1_match_open_q <= s0_match_open;
      s1_match_held_q <= sb_head_match_held & ~freed_onehot;
    end
    else begin
      s1_match_open_q <= '0;
      s1_match_held_q <= '0;
    end
  end

  // Store target and get match of S1
  assign s1_bank = s1_line_q[BANK_W-1:0];
  assign s1_set = s1_line_q[6:BANK_W];
  assign s1_size_fault = {1'b0, s1_line_q[OFFSET_W-1:0]} >= table_lo[38:16];
  assign s1_fault = s1_region_fault_q || s1_invalid_q || s1_size_fault;
  assign s1_store = s1_valid_q && s1_write_q && !s1_region_fault_q && !s1_invalid_q;
  assign s1_coalesce = |s1_match_open_q;
  assign s1_target_index = s1_coalesce ? index_of_64(s1_match_open_q) : s1_alloc_index_q;
  assign s1_target_valid = s1_store;
  assign s1_target_onehot = s1_store ? (s1_coalesce ? s1_match_open_q : (SB_ENTRIES'(1) << s1_alloc_index_q)) : '0;
  assign s1_write_valid = s1_target_valid;

  // A store whose entry closed meanwhile tries again; the one-hot form keeps the index off the path
  assign s1_target_closed = s1_store && (|(s1_match_open_q & ~sb_entry_open)
                                         || !s1_coalesce && !sb_entry_open[s1_alloc_index_q]);
  assign s1_write_line = s1_line_q;
  assign gt_s1_line = s1_line_q;
  assign bank_s1_tag = s1_line_q[LINE_W-1:7];

  // Forward the allocation that S2 makes at this edge
  assign s1_gt_valid = gt_s1_match_valid || (s2_load_alloc || s2_prefetch_alloc) && s2_line_q == s1_line_q;
  assign s1_gt_index = ((s2_load_alloc || s2_prefetch_alloc) && s2_line_q == s1_line_q) ? gt_alloc_index : gt_s1_match_index;
  assign s1_gt_joinable = gt_s1_match_joinable || (s2_load_alloc || s2_prefetch_alloc) && s2_line_q == s1_line_q;

  // An invalidation of the set written at this edge, from S3, or at the next, by the store in S2,
  // leaves the way compare of S1 stale, so the lookup reads the tags again
  assign s1_invalidated = (s3_invalidate_q && s3_bank_q == s1_bank && s3_set_q == s1_set)
                       || (s2_invalidating && s2_bank == s1_bank && s2_set == s1_set);

  // S1 never holds: it moves on or returns to S0
  assign s1_bounce_any = (s2_valid_q && !s2_leave) || s2_replay || s1_collided_q
                      || (fill_request && fill_bank == s1_bank && fill_set == s1_set)
                      || s1_invalidated || s1_target_closed;
  assign s1_advance = s1_valid_q && !s1_bounce_any;
  assign s1_retire = s1_advance && s1_source_q == SOURCE_HOST;
  assign s1_bounce = s1_valid_q && !s1_advance && s1_source_q == SOURCE_HOST;

  // Write the store's bytes as it leaves S1; a bounced store gives back its new entry
  assign s1_held_live = s1_match_held_q & ~freed_onehot;
  assign sb_write = s1_advance && s1_target_valid;
  assign sb_write_index = s1_target_index;
  assign sb_write_target = s1_target_onehot;
  assign sb_write_alloc = !s1_coalesce;
  assign sb_write_older_valid = |s1_held_live;
  assign sb_write_older_index = index_of_64(s1_held_live);
  assign sb_undo_s1 = s1_valid_q && s1_write_q && (!s1_advance || !s1_store || s1_coalesce);
  assign sb_undo_s1_index = s1_alloc_index_q;

  for (genvar c = 0; c < 8; c++) begin : gen_chunk
    assign sb_write_chunks[c] = &s1_be[8*c +: 8];
  end

  // S2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      replay_pending_q <= 1'b0;
    end
    else begin
      s2_valid_q <= s1_advance || (s2_valid_q && !s2_leave);
      if (s2_replay) begin
        replay_pending_q <= 1'b1;
      end
      else if (s1_advance && s1_source_q == SOURCE_REPLAY) begin
        replay_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_source_q <= s1_source_q;
      s2_line_q <= s1_line_q;
      s2_tag_q <= s1_tag_q;
      s2_write_q <= s1_write_q;
      s2_region_fault_q <= s1_region_fault_q;
      s2_invalid_q <= s1_invalid_q;
      s2_node_q <= table_lo[15:0];
      s2_size_fault_q <= s1_size_fault;
      s2_depth_q <= table_lo[43:40];
      s2_update_mode_q <= table_lo[48];
      s2_base_q <= table_hi[63:6];
      s2_gt_valid_q <= s1_gt_valid && !s1_fault;
      s2_gt_index_q <= s1_gt_index;
      s2_alloc_q <= s1_store && !s1_coalesce;
      s2_target_valid_q <= s1_target_valid;
      s2_target_index_q <= s1_target_index;
    end
  end

  // Keep whether the matched get entry still takes loads. It stops when the port takes its
  // response or at its merge, because an entry is freed only after it has merged, and a load whose
  // entry stopped leaves S2 at once. A load that joins at the edge of the response was taken from
  // the host at least three edges before, so the get was outstanding while it waited.
  // The response that the port takes at an edge is kept apart in s2_responded_q for one cycle, so
  // that the port's tag reaches a register through a compare alone, and s2_joinable_q drops it
  // at the next edge.
  assign s1_gt_responding = gt_response_taken && gt_response_index == s1_gt_index && gt_entry_issued[s1_gt_index];
  assign s2_gt_responding = gt_response_taken && gt_response_index == s2_gt_index_q && gt_entry_issued[s2_gt_index_q];

  always_ff @(posedge clk) begin
    s2_responded_q <= s1_advance ? s1_gt_responding : s2_gt_responding;
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_joinable_q <= s1_gt_joinable;
    end
    else if (s2_responded_q || gt_merge && gt_merge_index == s2_gt_index_q) begin
      s2_joinable_q <= 1'b0;
    end
  end

  // Pending store entries a load lays over its line; a replay keeps its own. A request that
  // faults takes no store or get match into S2, so it neither waits for a store-data read nor
  // joins or replays on a get of a line that shares its window and offset.
  always_ff @(posedge clk) begin
    if (s1_advance && s1_source_q != SOURCE_REPLAY) begin
      s2_older_valid_q <= |s1_held_live && !s1_write_q && !s1_fault;
      s2_older_index_q <= index_of_64(s1_held_live);
      s2_newer_valid_q <= |s1_match_open_q && !s1_write_q && !s1_fault;
      s2_newer_index_q <= index_of_64(s1_match_open_q);
    end
    else if (sb_freed) begin
      if (sb_freed_index == s2_older_index_q) begin
        s2_older_valid_q <= 1'b0;
      end
      if (sb_freed_index == s2_newer_index_q) begin
        s2_newer_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_older_done_q <= 1'b0;
      s2_newer_done_q <= 1'b0;
      s2_read_any_q <= 1'b0;
    end
    else if (load_read_grant) begin
      s2_read_any_q <= 1'b1;
      if (s2_need_older) begin
        s2_older_done_q <= 1'b1;
      end
      else begin
        s2_newer_done_q <= 1'b1;
      end
    end
  end

  // Compare, check and decide in S2
  assign s2_bank = s2_line_q[BANK_W-1:0];
  assign s2_set = s2_line_q[6:BANK_W];
  assign bank_s2_set = s2_set;
  assign s2_hit_ways = bank_hit_ways[s2_bank];
  assign s2_hit = |s2_hit_ways;
  assign s2_hit_way = {s2_hit_ways[3] || s2_hit_ways[2], s2_hit_ways[3] || s2_hit_ways[1]};
  assign s2_load = s2_source_q == SOURCE_HOST && !s2_write_q || s2_source_q == SOURCE_REPLAY;
  assign s2_early_fault = s2_region_fault_q || s2_invalid_q;
  assign s2_size_fault = s2_size_fault_q;
  assign s2_fault = s2_early_fault || s2_size_fault;
  assign s2_update_mode = s2_update_mode_q;
  assign s2_joinable = s2_gt_valid_q && s2_joinable_q && !s2_responded_q;
  assign s2_stale_gt = s2_gt_valid_q && !s2_joinable;
  assign s2_remote = s2_base_q + REMOTE_W'(s2_line_q[OFFSET_W-1:0]);

  // A load in S2 and a store in S1 for one line: the load waits for the store's write, which
  // the read port must not meet. The compare is registered to keep it off the S2 decision, and
  // both candidates are compared beside the S1 decision, which only picks one.
  assign s0_same_s1 = s0_line == s1_line_q;
  assign s0_same_s2 = s0_line == s2_line_q;

  always_ff @(posedge clk) begin
    same_line_q <= s1_advance ? s0_same_s1 : s0_same_s2;
  end

  assign load_read_blocked = s1_store && same_line_q;

  // Store-data reads of a load, the older entry first
  assign s2_need_older = s2_older_valid_q && !s2_older_done_q;
  assign s2_need_newer = s2_newer_valid_q && !s2_newer_done_q;
  assign load_read_request = s2_valid_q && s2_load && (s2_need_older || s2_need_newer);
  assign load_read_index = s2_need_older ? s2_older_index_q : s2_newer_index_q;
  assign load_read_first = !s2_read_any_q;
  assign s2_reads_complete = !(s2_need_older || s2_need_newer) || (load_read_grant && !(s2_need_older && s2_need_newer));

  // A load leaves only when it has what any outcome could need, so that its hit does not steer the stall
  assign s2_load_ok = cpl_launch_ok && s2_reads_complete && gt_waiter_ready
                   && (s2_gt_valid_q || (gt_alloc_ready && gt_get_queue_ready));
  assign s2_replay = s2_valid_q && s2_load && s2_stale_gt;
  assign s2_advance = s2_valid_q && !s2_bank_wait_q && (!s2_load || s2_load_ok && !s2_stale_gt);
  assign s2_leave = s2_advance || s2_replay;

  // Outcomes
  assign s2_read_now = s2_advance && s2_hit && s2_load && !s2_fault;

  // Read the hit line before S2 knows whether it leaves: the macros see only the checks that a
  // fill could wait on, not the completion credit or the store-data grant. A read that S2 then
  // repeats only costs the write register a cycle, and nothing the load waits for needs that write.
  assign s2_read_ready = s2_load && !s2_fault && !s2_stale_gt && gt_waiter_ready
                      && (s2_gt_valid_q || (gt_alloc_ready && gt_get_queue_ready));
  assign s2_invalidating = s2_valid_q && s2_source_q == SOURCE_HOST && s2_write_q && !s2_fault && s2_hit && !s2_update_mode;
  assign s2_invalidate_now = s2_advance && s2_invalidating;
  assign s2_load_alloc = s2_advance && s2_load && !s2_fault && !s2_hit && !s2_gt_valid_q;
  assign s2_prefetch_alloc = s2_advance && s2_source_q == SOURCE_PREFETCH && !s2_fault && !s2_hit && !s2_gt_valid_q
                          && gt_alloc_ready && gt_get_queue_ready && gt_spare_ready && !drain_active;

  assign cpl_reserve = s2_advance && s2_load && (s2_fault || s2_hit);
  assign fault_event = s2_advance && (s2_load || s2_source_q == SOURCE_HOST) && s2_fault;

  for (genvar b = 0; b < BANKS; b++) begin : gen_s2_bank
    assign bank_read[b] = s2_valid_q && s2_bank == BANK_W'(b) && |bank_hit_ways[b] && s2_read_ready
                       && !bank_write_first[b] && !side_first_q[b];
    assign bank_invalidate[b] = s3_invalidate_q && s3_bank_q == BANK_W'(b);
    assign bank_victim_used[b] = (s2_load_alloc || s2_prefetch_alloc) && s2_bank == BANK_W'(b);
  end

  assign gt_alloc = s2_load_alloc || s2_prefetch_alloc;
  assign gt_alloc_line = s2_line_q;
  assign gt_alloc_way = bank_victim_way[s2_bank];
  assign gt_alloc_merge_stores = s2_older_valid_q || s2_newer_valid_q || s2_source_q == SOURCE_PREFETCH;
  assign gt_waiter_add = s2_advance && s2_load && !s2_fault && !s2_hit;
  assign gt_waiter_tag = s2_tag_q;
  assign gt_waiter_index = s2_gt_valid_q ? s2_gt_index_q : gt_alloc_index;
  assign gt_link = s2_valid_q && s2_source_q == SOURCE_HOST && s2_write_q && !s2_fault && s2_gt_valid_q;
  assign gt_link_index = s2_gt_index_q;

  assign sb_undo_s2 = s2_advance && s2_alloc_q && s2_fault;
  assign sb_undo_s2_index = s2_target_index_q;

  assign prefetch_result = s2_advance && s2_source_q == SOURCE_PREFETCH;
  assign prefetch_stop = s2_fault;
  assign prefetch_advance = !s2_fault && (s2_hit || s2_gt_valid_q || s2_prefetch_alloc);
  assign trigger = s2_load_alloc && s2_depth_q != '0;
  assign trigger_line = s2_line_q;
  assign trigger_depth = s2_depth_q;

  // S3 to S5 conveyor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_cpl_q <= 1'b0;
      s3_invalidate_q <= 1'b0;
      s3_capture_q <= 1'b0;
      s3_mark_q <= 1'b0;
      s3_get_q <= 1'b0;
      s4_cpl_q <= 1'b0;
    end
    else begin
      s3_cpl_q <= cpl_reserve;
      s3_invalidate_q <= s2_invalidate_now;
      s3_capture_q <= s2_advance && s2_alloc_q && !s2_fault;
      s3_mark_q <= s2_advance && s2_source_q == SOURCE_HOST && s2_write_q && !s2_fault;
      s3_get_q <= gt_alloc;
      s4_cpl_q <= s3_cpl_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_tag_q <= s2_tag_q;
    s3_status_q <= s2_fault ? 2'd1 : 2'd0;
    s3_bank_q <= s2_bank;
    s3_overlay_q <= s2_read_any_q || load_read_grant;
    s3_set_q <= s2_set;
    s3_way_q <= s2_hit_way;
    s3_sb_index_q <= s2_target_index_q;
    s3_gt_index_q <= gt_alloc_index;
    s3_node_q <= s2_node_q;
    s3_remote_q <= s2_remote;
    s3_update_mode_q <= s2_update_mode;
    s3_hit_q <= s2_hit;
    s4_tag_q <= s3_tag_q;
    s4_status_q <= s3_status_q;
    s4_bank_q <= s3_bank_q;
    s4_overlay_q <= s3_overlay_q;
  end

  assign s4_cpl = s4_cpl_q;
  assign s4_tag = s4_tag_q;
  assign s4_status = s4_status_q;
  assign s4_bank = s4_bank_q;
  assign s4_overlay = s4_overlay_q;

  // New store entries and gets take the descriptor's node and remote line address
  assign sb_capture = s3_capture_q;
  assign sb_capture_index = s3_sb_index_q;
  assign sb_capture_node = s3_node_q;
  assign sb_capture_remote = s3_remote_q;
  assign sb_capture_update = s3_update_mode_q;

  // Tell the store's entry in which way it hit. A fill that takes that way at this edge leaves the
  // way unknown.
  assign sb_mark = s3_mark_q;
  assign sb_mark_index = s3_sb_index_q;
  assign sb_mark_hit = s3_hit_q && !(fill_go && fill_bank == s3_bank_q && fill_set == s3_set_q && fill_way_final == s3_way_q);
  assign sb_mark_way = s3_way_q;
  assign gt_get_push = s3_get_q;
  assign gt_get_push_index = s3_gt_index_q;
  assign gt_get_push_node = s3_node_q;
  assign gt_get_push_remote = s3_remote_q;

  // A bank's write register takes a line when it is empty or surely empties at this edge, which it
  // does unless S2 holds a hit that may read the bank and the held write has not yet waited for one.
  // The decision uses no part of the S2 outcome.
  for (genvar b = 0; b < BANKS; b++) begin : gen_write_ready
    assign s2_may_read[b] = s2_valid_q && s2_bank == BANK_W'(b) && s2_hit && s2_load && !s2_fault;
    assign bank_write_ready[b] = !bank_write_pending[b] || !s2_may_read[b] && !side_wanted[b] || bank_write_first[b];
    assign update_written[b] = bank_write_pending[b] && !bank_write_fill[b] && !bank_read[b] && !bank_update_read[b];
  end

  // Hold a request that may read a bank whose held write or waiting slot read goes first in this cycle. A
  // bank's write-first flag is set at the edge after a read kept the write back, and its side-first flag at
  // the edge after a hit in S2 kept a put slot's read of the bank back, and it stays set until a slot reads.
  // S2's copy of them is registered beside the S1 decision, which only picks the request that S2 holds next,
  // to keep it off the S2 decision.
  assign s1_reads_bank = s1_source_q == SOURCE_HOST && !s1_write_q || s1_source_q == SOURCE_REPLAY;
  assign s2_reads_bank = s2_load;
  assign write_first_next = bank_write_pending & (bank_read | bank_update_read);
  assign side_first_next = side_wanted & (side_first_q & ~bank_update_read | ~side_first_q & s2_may_read);
  assign bank_first_next = write_first_next | side_first_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_first_q <= '0;
    end
    else begin
      side_first_q <= side_first_next;
    end
  end

  always_ff @(posedge clk) begin
    s2_bank_wait_q <= s1_advance ? s1_reads_bank && bank_first_next[s1_bank]
                                 : s2_reads_bank && bank_first_next[s2_bank];
  end

  // The write line goes to a fill first, then to the merged line of a put slot. The choice waits on
  // no bank's readiness, which only decides whether the chosen line loads.
  assign merge_bank = merge_place[BANK_W-1:0];
  assign merge_go = merge_request && !fill_wants && bank_write_ready[merge_bank];
  assign write_line_fill = fill_wants;

  for (genvar b = 0; b < BANKS; b++) begin : gen_update
    assign bank_update[b] = merge_go && merge_bank == BANK_W'(b);
  end

  assign bank_update_set = merge_place[6:BANK_W];
  assign bank_update_way = merge_way;

  // Entry of the update in each write register. An update is done when the macros take it. The
  // entry stays live until then, so a load before the write lays the put's bytes over the old line.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_update[b]) begin
        write_entry_q[b] <= merge_entry;
      end
    end
  end

  always_comb begin
    update_done = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (update_written[b]) begin
        update_done[write_entry_q[b]] = 1'b1;
      end
    end
  end

  // A put slot reads the line of a part-line update in a bank that S2 may not read in this cycle, or whose
  // slot read goes first, and whose held write does not go first
  assign bank_read_free = (~s2_may_read | side_first_q) & ~bank_write_first;
  assign side_bank = side_place[BANK_W-1:0];

  for (genvar b = 0; b < BANKS; b++) begin : gen_side
    assign bank_update_read[b] = side_read && side_bank == BANK_W'(b);
  end

  assign bank_update_read_set = side_place[6:BANK_W];
  assign bank_update_read_way = side_way;

  // Entries whose store has yet to write its bytes or descriptor
  assign sb_busy = s1_target_onehot
                | (s2_valid_q && s2_target_valid_q ? (SB_ENTRIES'(1) << s2_target_index_q) : '0)
                | (s3_mark_q ? (SB_ENTRIES'(1) << s3_sb_index_q) : '0);

  // Fill install: wait for the data port, and never take a way that a lookup or update still uses
  always_comb begin
    fill_kept = '0;
    if (bank_write_pending[fill_bank] && !bank_write_fill[fill_bank] && bank_write_set[fill_bank] == fill_set) begin
      fill_kept[bank_write_way[fill_bank]] = 1'b1;
    end
    for (int k = 0; k < 5; k++) begin
      if (guard_valid[k] && guard_place[k] == {fill_set, fill_bank}) begin
        fill_kept[guard_way[k]] = 1'b1;
      end
    end
    fill_protected = fill_kept;
    if (s2_valid_q && s2_bank == fill_bank && s2_set == fill_set && s2_hit && !s2_fault) begin
      fill_protected[s2_hit_way] = 1'b1;
    end
    fill_way_final = fill_way;
    if (fill_protected[fill_way]) begin
      for (int w = 3; w >= 0; w--) begin
        if (!fill_protected[w]) begin
          fill_way_final = 2'(w);
        end
      end
    end
  end

  // A fill waits while every way of its set is kept for a lookup or an update. It wants the write
  // line unless updates keep every way, since a lookup in S2 moves on by itself.
  assign fill_wants = fill_request && !sweep_active && !(&fill_kept) && !(s3_invalidate_q && s3_bank_q == fill_bank);
  assign fill_go = fill_wants && bank_write_ready[fill_bank] && !(&fill_protected);

  for (genvar b = 0; b < BANKS; b++) begin : gen_fill
    assign bank_fill[b] = fill_go && fill_bank == BANK_W'(b);
  end

  assign bank_fill_set = fill_set;
  assign bank_fill_way = fill_way_final;
  assign bank_fill_tag = fill_tag;
  assign bank_invalidate_set = s3_set_q;
  assign bank_invalidate_way = s3_way_q;
  assign bank_sweep = sweep_active;
  assign bank_sweep_index = sweep_index;

  // A write register is closed to a new line for one cycle at most
  for (genvar b = 0; b < BANKS; b++) begin : gen_write_bound
    assert property (@(posedge clk) disable iff (!rst_n) !bank_write_ready[b] |=> bank_write_ready[b])
      else $error("write register closed to new lines for two cycles");
    assert property (@(posedge clk) disable iff (!rst_n)
      side_first_q[b] && $past(side_first_q[b]) && $past(side_first_q[b], 2) && $past(side_first_q[b], 3)
      && $past(side_first_q[b], 4) && $past(side_first_q[b], 5) && $past(side_first_q[b], 6)
      |-> !$past(side_first_q[b], 7))
      else $error("bank held for slot reads for eight cycles");
  end

  // The sweep starts only with S1 and S2 empty and no invalidation left to write
  assign pipe_quiet = !s1_valid_q && !s2_valid_q && !s3_invalidate_q;

  // Pipeline checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s0_valid && s0_source == SOURCE_HOST && $countones(s0_match_open) > 1))
        else $error("request matches two open store entries");
      assert (!(fill_go && bank_write_pending[fill_bank] && bank_read[fill_bank]))
        else $error("fill loaded into a write register that cannot empty");
      assert (!(s2_read_now && !bank_read[s2_bank]))
        else $error("hit leaves S2 without its data read");
      assert (!(s2_valid_q && s2_gt_valid_q
                && s2_joinable != (gt_entry_live[s2_gt_index_q] && !gt_entry_merged[s2_gt_index_q]
                                     && !gt_entry_responded[s2_gt_index_q])))
        else $error("S2 get entry state out of step");
      assert (!(|(bank_read & bank_update_read)))
        else $error("update read and hit read in one bank at one edge");
      assert (!(fill_go && fill_protected[fill_way_final]))
        else $error("fill took a way kept for a lookup or an update");
      assert (!(merge_go && fill_go))
        else $error("slot update meets another write on the write line");
      assert (!(|(bank_update_read & ~side_wanted)))
        else $error("update read in a bank that no slot asked for");
      assert (!(s2_valid_q && s2_reads_bank && s2_bank_wait_q != (bank_write_first[s2_bank] || side_first_q[s2_bank])))
        else $error("S2 copy of the bank's first flags out of step");
      assert (!(|(bank_read & side_first_q)))
        else $error("hit read in a bank whose slot read goes first");
      assert (!(sb_write && !sb_entry_open[sb_write_index]))
        else $error("store written into a closed entry");
      assert (!(gt_waiter_add && !gt_waiter_ready))
        else $error("waiting load added with no free slot");
      assert (!(s2_load_alloc && !(gt_alloc_ready && gt_get_queue_ready)))
        else $error("get entry allocated with no room");
      assert (!(cpl_reserve && !cpl_launch_ok))
        else $error("completion launched with no room in the completion queue");
      assert (!(sweep_active && (s1_valid_q || s2_valid_q)))
        else $error("tag sweep with a lookup in flight");
      assert (!(s2_valid_q && s2_fault && (s2_gt_valid_q || s2_older_valid_q || s2_newer_valid_q)))
        else $error("faulting request holds a store or get match in S2");
      assert (!(s2_valid_q && s2_hit && s3_invalidate_q && s3_bank_q == s2_bank && s3_set_q == s2_set && s3_way_q == s2_hit_way))
        else $error("hit in S2 on a way that is being invalidated");
    end
  end

endmodule
