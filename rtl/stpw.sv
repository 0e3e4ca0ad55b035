// Store-to-put window cache

module stpw
  import stpw_pkg::*;
(
  // Clock, reset and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan inputs reach the flops only once the chains are stitched
  input  logic [63:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]  scan_out,

  // Host requests
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic         host_req_write,
  input  logic [63:0]  host_req_addr,
  input  logic [63:0]  host_req_be,
  input  logic [511:0] host_req_data,
  input  logic [7:0]   host_req_tag,

  // Host completions
  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [7:0]   host_cpl_tag,
  output logic [511:0] host_cpl_data,
  output logic [1:0]   host_cpl_status,

  // Network commands
  output logic         net_cmd_valid,
  input  logic         net_cmd_ready,
  output logic         net_cmd_put,
  output logic [15:0]  net_cmd_node,
  output logic [63:0]  net_cmd_addr,
  output logic [63:0]  net_cmd_be,
  output logic [511:0] net_cmd_data,
  output logic [7:0]   net_cmd_tag,

  // Network responses
  input  logic         net_rsp_valid,
  output logic         net_rsp_ready,
  input  logic [7:0]   net_rsp_tag,
  input  logic [511:0] net_rsp_data,
  input  logic         net_rsp_err,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame
);

  // Resets
  logic core_rst_early_n;
  logic core_reset_n;
  /* verilator lint_off UNUSEDSIGNAL */
  // The ring side has no ready output to gate
  logic ring_rst_early_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic ring_reset_n;

  // Register requests
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [63:0] cfg_wdata;
  logic        cfg_done;
  logic [63:0] cfg_rdata;

  // Settings and table
  logic [28:0]         region_base;
  logic [127:0]        window_valid;
  logic                prefetch_enable;
  logic [5:0]          prefetch_spare;
  logic [15:0]         store_timeout;
  logic [6:0]          store_threshold;
  logic                table_read;
  logic [WINDOW_W-1:0] table_window;
  logic                table_busy;
  logic [63:0]         table_lo;
  logic [63:0]         table_hi;
  logic                fence_active;
  logic [WINDOW_W-1:0] fence_window;
  logic                fence_start;
  logic                hold;
  logic                pipe_quiet;
  logic                sweep_active;
  logic                sweep_start;
  logic [4:0]          sweep_index;
  logic                accept_enable;
  logic                drain_active;
  logic                fault_event;
  logic                rsp_dropped;
  logic                protocol_err;
  logic                put_err;

  // Host side
  logic              head_valid;
  logic              head_write;
  logic [LINE_W-1:0] head_line;
  logic [28:0]       head_region;
  logic [7:0]        head_tag;
  logic              head_take;
  logic              s1_retire;
  logic              s1_bounce;
  logic [63:0]       s1_be;
  logic [511:0]      s1_data;
  logic              cpl_push;
  logic              cpl_push_unreserved;
  logic [7:0]        cpl_push_tag;
  logic [1:0]        cpl_push_status;
  logic [511:0]      cpl_push_data;
  logic              cpl_reserve;
  logic              cpl_launch_ok;
  logic              cpl_fill_ok;
  logic              fill_starved;

  // Store buffer
  logic [SB_ENTRIES-1:0] sb_head_match_open;
  logic [SB_ENTRIES-1:0] sb_head_match_held;
  logic                  sb_alloc_ready;
  logic [SB_INDEX_W-1:0] sb_alloc_index;
  logic                  sb_alloc;
  logic [SB_ENTRIES-1:0] sb_entry_open;
  logic                  sb_write;
  logic [SB_INDEX_W-1:0] sb_write_index;
  logic [SB_ENTRIES-1:0] sb_write_target;
  logic                  sb_write_alloc;
  logic [7:0]            sb_write_chunks;
  logic                  sb_write_older_valid;
  logic [SB_INDEX_W-1:0] sb_write_older_index;
  logic                  sb_undo_s1;
  logic [SB_INDEX_W-1:0] sb_undo_s1_index;
  logic                  sb_undo_s2;
  logic [SB_INDEX_W-1:0] sb_undo_s2_index;
  logic                  sb_capture;
  logic [SB_INDEX_W-1:0] sb_capture_index;
  logic [15:0]           sb_capture_node;
  logic [REMOTE_W-1:0]   sb_capture_remote;
  logic                  sb_capture_update;
  logic [SB_ENTRIES-1:0] sb_busy;
  logic                  sb_put_request;
  logic [SB_INDEX_W-1:0] sb_put_index;
  logic                  sb_put_grant;
  logic [15:0]           sb_put_node;
  logic [REMOTE_W-1:0]   sb_put_remote;
  logic [LINE_W-1:0]     sb_put_line;
  logic                  sb_read_enable;
  logic [SB_INDEX_W-1:0] sb_read_index;
  logic [511:0]          sb_read_data;
  logic [63:0]           sb_read_be;
  logic [SB_INDEX_W-1:0] sb_ack_index;
  logic                  sb_ack_expected;
  logic                  sb_ack;
  logic [LINE_W-1:0]     sb_check_line;
  logic                  sb_check_get_live;
  logic                  sb_freed;
  logic [SB_INDEX_W-1:0] sb_freed_index;
  logic [LINE_W-1:0]     sb_fill_line;
  logic [SB_ENTRIES-1:0] sb_fill_match_open;
  logic [SB_ENTRIES-1:0] sb_fill_match_held;
  logic                  sb_window_live;

  // Get tracker
  logic [LINE_W-1:0]     gt_s1_line;
  logic                  gt_s1_match_valid;
  logic [GT_INDEX_W-1:0] gt_s1_match_index;
  logic                  gt_s1_match_joinable;
  logic [GT_ENTRIES-1:0] gt_entry_live;
  logic [GT_ENTRIES-1:0] gt_entry_merged;
  logic [GT_ENTRIES-1:0] gt_entry_responded;
  logic [GT_ENTRIES-1:0] gt_entry_issued;
  logic                  rsp_get_taken;
  logic [GT_INDEX_W-1:0] rsp_get_index;
  logic                  gt_alloc_ready;
  logic [GT_INDEX_W-1:0] gt_alloc_index;
  logic                  gt_spare_ready;
  logic                  gt_alloc;
  logic [LINE_W-1:0]     gt_alloc_line;
  logic [1:0]            gt_alloc_way;
  logic                  gt_alloc_merge_stores;
  logic                  gt_get_queue_ready;
  logic                  gt_get_push;
  logic [GT_INDEX_W-1:0] gt_get_push_index;
  logic [15:0]           gt_get_push_node;
  logic [REMOTE_W-1:0]   gt_get_push_remote;
  logic                  gt_get_valid;
  logic [GT_INDEX_W-1:0] gt_get_index;
  logic [15:0]           gt_get_node;
  logic [REMOTE_W-1:0]   gt_get_remote;
  logic                  gt_get_taken;
  logic                  gt_waiter_ready;
  logic                  gt_waiter_add;
  logic [7:0]            gt_waiter_tag;
  logic [GT_INDEX_W-1:0] gt_waiter_index;
  logic                  gt_link;
  logic [GT_INDEX_W-1:0] gt_link_index;
  logic [GT_INDEX_W-1:0] gt_decode_index;
  logic                  gt_decode_issued;
  logic [LINE_W-1:0]     gt_decode_line;
  logic [1:0]            gt_decode_way;
  logic                  gt_decode_merge_stores;
  logic                  gt_merge;
  logic [GT_INDEX_W-1:0] gt_serve_index;
  logic                  gt_serve_install_off;
  logic                  gt_serve_waiter_valid;
  logic [7:0]            gt_serve_waiter_tag;
  logic                  gt_serve_waiter_last;
  logic                  gt_serve_waiter_pop;
  logic                  gt_serve_free;
  logic                  gt_window_live;

  // Network side
  logic                  put_valid;
  logic [SB_INDEX_W-1:0] put_entry;
  logic [15:0]           put_node;
  logic [REMOTE_W-1:0]   put_remote;
  logic [63:0]           put_be;
  logic [511:0]          put_data;
  logic                  put_taken;
  logic                  sent;
  logic                  sent_put;
  logic [SB_INDEX_W-1:0] sent_index;
  logic                  decode_valid;
  logic [7:0]            decode_tag;
  logic                  decode_err;
  logic                  decode_take;
  logic                  serve_retire;
  logic [511:0]          serve_data;

  // Banks
  logic [BANKS-1:0]      bank_lookup;
  logic [BANK_SET_W-1:0] bank_lookup_set;
  logic [BANKS-1:0]      bank_capture;
  logic [TAG_W-1:0]      bank_s1_tag;
  logic [BANK_SET_W-1:0] bank_s2_set;
  logic [BANKS-1:0][3:0] bank_hit_ways;
  logic [BANKS-1:0][1:0] bank_victim_way;
  logic [BANKS-1:0]      bank_victim_used;
  logic [BANKS-1:0]      bank_read;
  logic [BANKS-1:0]      bank_invalidate;
  logic [BANK_SET_W-1:0] bank_invalidate_set;
  logic [1:0]            bank_invalidate_way;
  logic [BANKS-1:0]      bank_fill;
  logic [BANK_SET_W-1:0] bank_fill_set;
  logic [1:0]            bank_fill_way;
  logic [TAG_W-1:0]      bank_fill_tag;
  logic [BANKS-1:0]      bank_update;
  logic [BANK_SET_W-1:0] bank_update_set;
  logic [1:0]            bank_update_way;
  logic                  bank_sweep;
  logic [4:0]            bank_sweep_index;
  logic [BANKS-1:0][511:0] bank_lines;
  logic [BANKS-1:0]      bank_write_pending;
  logic [BANKS-1:0]      bank_write_fill;
  logic [BANKS-1:0][BANK_SET_W-1:0] bank_write_set;
  logic [BANKS-1:0][1:0] bank_write_way;
  logic [BANKS-1:0]      bank_write_first;
  logic [511:0]          write_line;

  // Pipeline and merge
  logic                  load_read_request;
  logic [SB_INDEX_W-1:0] load_read_index;
  logic                  load_read_first;
  logic                  load_read_grant;
  logic                  s1_write_valid;
  logic [LINE_W-1:0]     s1_write_line;
  logic                  load_read_blocked;
  logic                  s4_cpl;
  logic [7:0]            s4_tag;
  logic [1:0]            s4_status;
  logic [BANK_W-1:0]     s4_bank;
  logic                  s4_overlay;
  logic [SB_ENTRIES-1:0] update_done;
  logic                  sb_mark;
  logic [SB_INDEX_W-1:0] sb_mark_index;
  logic                  sb_mark_hit;
  logic [1:0]            sb_mark_way;
  logic [1:0]            sb_put_way;
  logic                  write_line_fill;
  logic [4:0]            guard_valid;
  logic [4:0][6:0]       guard_place;
  logic [4:0][1:0]       guard_way;
  logic                  sb_put_known;
  logic                  sb_put_full;
  logic [BANKS-1:0]      bank_read_free;
  logic [BANKS-1:0]      side_wanted;
  logic                  side_read;
  logic [6:0]            side_place;
  logic [1:0]            side_way;
  logic                  merge_request;
  logic [6:0]            merge_place;
  logic [1:0]            merge_way;
  logic [SB_INDEX_W-1:0] merge_entry;
  logic                  merge_go;
  logic [BANKS-1:0]      bank_update_read;
  logic [BANK_SET_W-1:0] bank_update_read_set;
  logic [1:0]            bank_update_read_way;
  logic                  fill_request;
  logic [BANK_W-1:0]     fill_bank;
  logic [BANK_SET_W-1:0] fill_set;
  logic [1:0]            fill_way;
  logic [TAG_W-1:0]      fill_tag;
  logic                  fill_go;

  // Prefetch
  logic                  prefetch_valid;
  logic [LINE_W-1:0]     prefetch_line;
  logic                  prefetch_result;
  logic                  prefetch_advance;
  logic                  prefetch_stop;
  logic                  trigger;
  logic [LINE_W-1:0]     trigger_line;
  logic [3:0]            trigger_depth;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Reset synchronizers
  stpw_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_reset_n)
  );

  stpw_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_in    (ring_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (ring_rst_early_n),
    .rst_n       (ring_reset_n)
  );

  // Register ring
  stpw_ring_station u_ring_station (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata)
  );

  // Host interface
  stpw_host_if u_host_if (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .rst_early_n         (core_rst_early_n),
    .scan_en             (scan_en),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (host_req_ready),
    .host_req_write      (host_req_write),
    .host_req_addr       (host_req_addr),
    .host_req_be         (host_req_be),
    .host_req_data       (host_req_data),
    .host_req_tag        (host_req_tag),
    .host_cpl_valid      (host_cpl_valid),
    .host_cpl_ready      (host_cpl_ready),
    .host_cpl_tag        (host_cpl_tag),
    .host_cpl_data       (host_cpl_data),
    .host_cpl_status     (host_cpl_status),
    .accept_enable       (accept_enable),
    .head_valid          (head_valid),
    .head_write          (head_write),
    .head_line           (head_line),
    .head_region         (head_region),
    .head_tag            (head_tag),
    .head_take           (head_take),
    .s1_retire           (s1_retire),
    .s1_bounce           (s1_bounce),
    .s1_be               (s1_be),
    .s1_data             (s1_data),
    .cpl_push            (cpl_push),
    .cpl_push_unreserved (cpl_push_unreserved),
    .cpl_push_tag        (cpl_push_tag),
    .cpl_push_status     (cpl_push_status),
    .cpl_push_data       (cpl_push_data),
    .cpl_reserve         (cpl_reserve),
    .cpl_launch_ok       (cpl_launch_ok),
    .cpl_fill_ok         (cpl_fill_ok),
    .fill_starved        (fill_starved)
  );

  // Network interface
  stpw_net_if u_net_if (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .rst_early_n   (core_rst_early_n),
    .scan_en       (scan_en),
    .net_cmd_valid (net_cmd_valid),
    .net_cmd_ready (net_cmd_ready),
    .net_cmd_put   (net_cmd_put),
    .net_cmd_node  (net_cmd_node),
    .net_cmd_addr  (net_cmd_addr),
    .net_cmd_be    (net_cmd_be),
    .net_cmd_data  (net_cmd_data),
    .net_cmd_tag   (net_cmd_tag),
    .net_rsp_valid (net_rsp_valid),
    .net_rsp_ready (net_rsp_ready),
    .net_rsp_tag   (net_rsp_tag),
    .net_rsp_data  (net_rsp_data),
    .net_rsp_err   (net_rsp_err),
    .drain_active  (drain_active),
    .put_valid     (put_valid),
    .put_index     (put_entry),
    .put_node      (put_node),
    .put_remote    (put_remote),
    .put_be        (put_be),
    .put_data      (put_data),
    .put_taken     (put_taken),
    .get_valid     (gt_get_valid),
    .get_index     (gt_get_index),
    .get_node      (gt_get_node),
    .get_remote    (gt_get_remote),
    .get_taken     (gt_get_taken),
    .sent          (sent),
    .sent_put      (sent_put),
    .sent_index    (sent_index),
    .rsp_get_taken (rsp_get_taken),
    .rsp_get_index (rsp_get_index),
    .decode_valid  (decode_valid),
    .decode_tag    (decode_tag),
    .decode_err    (decode_err),
    .decode_take   (decode_take),
    .serve_retire  (serve_retire),
    .serve_data    (serve_data)
  );

  // Window table and registers
  stpw_window_table u_window_table (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .region_base       (region_base),
    .window_valid      (window_valid),
    .prefetch_enable   (prefetch_enable),
    .prefetch_spare    (prefetch_spare),
    .store_timeout     (store_timeout),
    .store_threshold   (store_threshold),
    .table_read        (table_read),
    .table_window      (table_window),
    .table_busy        (table_busy),
    .table_lo          (table_lo),
    .table_hi          (table_hi),
    .fence_active      (fence_active),
    .fence_window      (fence_window),
    .fence_start       (fence_start),
    .hold              (hold),
    .pipe_quiet        (pipe_quiet),
    .store_window_live (sb_window_live),
    .get_window_live   (gt_window_live),
    .sweep_active      (sweep_active),
    .sweep_start       (sweep_start),
    .sweep_index       (sweep_index),
    .accept_enable     (accept_enable),
    .drain_active      (drain_active),
    .rsp_dropped       (rsp_dropped),
    .protocol_err      (protocol_err),
    .fault             (fault_event),
    .put_err           (put_err)
  );

  // Pending-store buffer
  stpw_store_buffer u_store_buffer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .timeout           (store_timeout),
    .threshold         (store_threshold),
    .head_line         (head_line),
    .head_match_open   (sb_head_match_open),
    .head_match_held   (sb_head_match_held),
    .alloc_ready       (sb_alloc_ready),
    .alloc_index       (sb_alloc_index),
    .alloc             (sb_alloc),
    .entry_open        (sb_entry_open),
    .write             (sb_write),
    .write_index       (sb_write_index),
    .write_target      (sb_write_target),
    .write_alloc       (sb_write_alloc),
    .write_be          (s1_be),
    .write_data        (s1_data),
    .write_chunks      (sb_write_chunks),
    .write_older_valid (sb_write_older_valid),
    .write_older_index (sb_write_older_index),
    .undo_s1           (sb_undo_s1),
    .undo_s1_index     (sb_undo_s1_index),
    .undo_s2           (sb_undo_s2),
    .undo_s2_index     (sb_undo_s2_index),
    .capture           (sb_capture),
    .capture_index     (sb_capture_index),
    .capture_node      (sb_capture_node),
    .capture_remote    (sb_capture_remote),
    .capture_update    (sb_capture_update),
    .mark              (sb_mark),
    .mark_index        (sb_mark_index),
    .mark_hit          (sb_mark_hit),
    .mark_way          (sb_mark_way),
    .install           (fill_go),
    .install_place     ({bank_fill_set, fill_bank}),
    .install_way       (bank_fill_way),
    .busy              (sb_busy),
    .put_request       (sb_put_request),
    .put_index         (sb_put_index),
    .put_grant         (sb_put_grant),
    .put_node          (sb_put_node),
    .put_remote        (sb_put_remote),
    .put_known         (sb_put_known),
    .put_full          (sb_put_full),
    .put_way           (sb_put_way),
    .put_line          (sb_put_line),
    .read_enable       (sb_read_enable),
    .read_index        (sb_read_index),
    .read_data         (sb_read_data),
    .read_be           (sb_read_be),
    .sent              (sent),
    .sent_put          (sent_put),
    .sent_index        (sent_index),
    .ack_index         (sb_ack_index),
    .ack_expected      (sb_ack_expected),
    .ack               (sb_ack),
    .update_done       (update_done),
    .check_line        (sb_check_line),
    .check_get_live    (sb_check_get_live),
    .freed             (sb_freed),
    .freed_index       (sb_freed_index),
    .fill_line         (sb_fill_line),
    .fill_match_open   (sb_fill_match_open),
    .fill_match_held   (sb_fill_match_held),
    .fence_active      (fence_active),
    .fence_window      (fence_window),
    .window_live       (sb_window_live)
  );

  // Get tracker
  stpw_get_tracker u_get_tracker (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .s1_line             (gt_s1_line),
    .s1_match_valid      (gt_s1_match_valid),
    .s1_match_index      (gt_s1_match_index),
    .s1_match_joinable   (gt_s1_match_joinable),
    .entry_live          (gt_entry_live),
    .entry_merged        (gt_entry_merged),
    .entry_responded     (gt_entry_responded),
    .entry_issued        (gt_entry_issued),
    .alloc_ready         (gt_alloc_ready),
    .alloc_index         (gt_alloc_index),
    .spare_ready         (gt_spare_ready),
    .spare               (prefetch_spare),
    .alloc               (gt_alloc),
    .alloc_line          (gt_alloc_line),
    .alloc_way           (gt_alloc_way),
    .alloc_merge_stores  (gt_alloc_merge_stores),
    .get_queue_ready     (gt_get_queue_ready),
    .get_push            (gt_get_push),
    .get_push_index      (gt_get_push_index),
    .get_push_node       (gt_get_push_node),
    .get_push_remote     (gt_get_push_remote),
    .get_valid           (gt_get_valid),
    .get_index           (gt_get_index),
    .get_node            (gt_get_node),
    .get_remote          (gt_get_remote),
    .get_taken           (gt_get_taken),
    .sent                (sent),
    .sent_put            (sent_put),
    .sent_index          (sent_index[GT_INDEX_W-1:0]),
    .response_taken      (rsp_get_taken),
    .response_index      (rsp_get_index),
    .waiter_ready        (gt_waiter_ready),
    .waiter_add          (gt_waiter_add),
    .waiter_tag          (gt_waiter_tag),
    .waiter_index        (gt_waiter_index),
    .link                (gt_link),
    .link_index          (gt_link_index),
    .decode_index        (gt_decode_index),
    .decode_issued       (gt_decode_issued),
    .decode_line         (gt_decode_line),
    .decode_way          (gt_decode_way),
    .decode_merge_stores (gt_decode_merge_stores),
    .merge               (gt_merge),
    .serve_index         (gt_serve_index),
    .serve_install_off   (gt_serve_install_off),
    .serve_waiter_valid  (gt_serve_waiter_valid),
    .serve_waiter_tag    (gt_serve_waiter_tag),
    .serve_waiter_last   (gt_serve_waiter_last),
    .serve_waiter_pop    (gt_serve_waiter_pop),
    .serve_free          (gt_serve_free),
    .sweep_start         (sweep_start),
    .fence_window        (fence_window),
    .window_live         (gt_window_live),
    .check_line          (sb_check_line),
    .check_live          (sb_check_get_live)
  );

  // Prefetch streams
  stpw_prefetch u_prefetch (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .enable         (prefetch_enable),
    .drain_active   (drain_active),
    .fence_start    (fence_start),
    .fence_active   (fence_active),
    .fence_window   (fence_window),
    .trigger        (trigger),
    .trigger_line   (trigger_line),
    .trigger_depth  (trigger_depth),
    .prefetch_valid (prefetch_valid),
    .prefetch_line  (prefetch_line),
    .result         (prefetch_result),
    .result_advance (prefetch_advance),
    .result_stop    (prefetch_stop)
  );

  // Cache banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    stpw_cache_bank u_bank (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .lookup      (bank_lookup[b]),
      .lookup_set  (bank_lookup_set),
      .capture     (bank_capture[b]),
      .s1_tag      (bank_s1_tag),
      .s2_set      (bank_s2_set),
      .hit_ways    (bank_hit_ways[b]),
      .victim_way  (bank_victim_way[b]),
      .victim_used (bank_victim_used[b]),
      .read        (bank_read[b]),
      .update_read (bank_update_read[b]),
      .update_read_set (bank_update_read_set),
      .update_read_way (bank_update_read_way),
      .read_line   (bank_lines[b]),
      .invalidate     (bank_invalidate[b]),
      .invalidate_set (bank_invalidate_set),
      .invalidate_way (bank_invalidate_way),
      .fill        (bank_fill[b]),
      .fill_set    (bank_fill_set),
      .fill_way    (bank_fill_way),
      .fill_tag    (bank_fill_tag),
      .update      (bank_update[b]),
      .update_set  (bank_update_set),
      .update_way  (bank_update_way),
      .write_line  (write_line),
      .write_pending (bank_write_pending[b]),
      .write_fill    (bank_write_fill[b]),
      .write_set     (bank_write_set[b]),
      .write_way     (bank_write_way[b]),
      .write_first   (bank_write_first[b]),
      .sweep       (bank_sweep),
      .sweep_index (bank_sweep_index)
    );
  end

  // Response merge and store-data read port
  stpw_rsp_merge u_rsp_merge (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .load_read_request   (load_read_request),
    .load_read_index     (load_read_index),
    .load_read_first     (load_read_first),
    .load_read_grant     (load_read_grant),
    .put_request         (sb_put_request),
    .put_index           (sb_put_index),
    .put_grant           (sb_put_grant),
    .s1_write_valid      (s1_write_valid),
    .s1_write_line       (s1_write_line),
    .load_read_blocked   (load_read_blocked),
    .read_enable         (sb_read_enable),
    .read_index          (sb_read_index),
    .read_data           (sb_read_data),
    .read_be             (sb_read_be),
    .s4_cpl              (s4_cpl),
    .s4_tag              (s4_tag),
    .s4_status           (s4_status),
    .s4_bank             (s4_bank),
    .s4_overlay          (s4_overlay),
    .bank_lines          (bank_lines),
    .write_line_fill     (write_line_fill),
    .cpl_push            (cpl_push),
    .cpl_push_unreserved (cpl_push_unreserved),
    .cpl_push_tag        (cpl_push_tag),
    .cpl_push_status     (cpl_push_status),
    .cpl_push_data       (cpl_push_data),
    .cpl_fill_ok         (cpl_fill_ok),
    .fill_starved        (fill_starved),
    .put_node            (sb_put_node),
    .put_remote          (sb_put_remote),
    .put_known           (sb_put_known),
    .put_full            (sb_put_full),
    .put_way             (sb_put_way),
    .put_line            (sb_put_line),
    .put_valid           (put_valid),
    .put_entry           (put_entry),
    .put_out_node        (put_node),
    .put_out_remote      (put_remote),
    .put_be              (put_be),
    .put_data            (put_data),
    .put_taken           (put_taken),
    .bank_read_free      (bank_read_free),
    .side_wanted         (side_wanted),
    .side_read           (side_read),
    .side_place          (side_place),
    .side_way            (side_way),
    .merge_request       (merge_request),
    .merge_place         (merge_place),
    .merge_way           (merge_way),
    .merge_entry         (merge_entry),
    .merge_go            (merge_go),
    .guard_valid         (guard_valid),
    .guard_place         (guard_place),
    .guard_way           (guard_way),
    .drain_active        (drain_active),
    .decode_valid        (decode_valid),
    .decode_tag          (decode_tag),
    .decode_err          (decode_err),
    .decode_take         (decode_take),
    .serve_retire        (serve_retire),
    .serve_data          (serve_data),
    .ack_index           (sb_ack_index),
    .ack_expected        (sb_ack_expected),
    .ack                 (sb_ack),
    .decode_index        (gt_decode_index),
    .decode_issued       (gt_decode_issued),
    .decode_line         (gt_decode_line),
    .decode_way          (gt_decode_way),
    .decode_merge_stores (gt_decode_merge_stores),
    .merge               (gt_merge),
    .serve_index         (gt_serve_index),
    .serve_install_off   (gt_serve_install_off),
    .serve_waiter_valid  (gt_serve_waiter_valid),
    .serve_waiter_tag    (gt_serve_waiter_tag),
    .serve_waiter_last   (gt_serve_waiter_last),
    .serve_waiter_pop    (gt_serve_waiter_pop),
    .serve_free          (gt_serve_free),
    .fill_line           (sb_fill_line),
    .fill_match_open     (sb_fill_match_open),
    .fill_match_held     (sb_fill_match_held),
    .fill_request        (fill_request),
    .fill_bank           (fill_bank),
    .fill_set            (fill_set),
    .fill_way            (fill_way),
    .fill_tag            (fill_tag),
    .fill_go             (fill_go),
    .install_way         (bank_fill_way),
    .write_line          (write_line),
    .rsp_dropped         (rsp_dropped),
    .protocol_err        (protocol_err),
    .put_err             (put_err)
  );

  // Request pipeline
  stpw_req_pipe u_req_pipe (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .head_valid            (head_valid),
    .head_write            (head_write),
    .head_line             (head_line),
    .head_region           (head_region),
    .head_tag              (head_tag),
    .head_take             (head_take),
    .s1_retire             (s1_retire),
    .s1_bounce             (s1_bounce),
    .s1_be                 (s1_be),
    .region_base           (region_base),
    .window_valid          (window_valid),
    .fence_active          (fence_active),
    .fence_window          (fence_window),
    .hold                  (hold),
    .sweep_active          (sweep_active),
    .sweep_index           (sweep_index),
    .table_busy            (table_busy),
    .table_read            (table_read),
    .table_window          (table_window),
    .table_lo              (table_lo),
    .table_hi              (table_hi),
    .pipe_quiet            (pipe_quiet),
    .drain_active          (drain_active),
    .fault_event           (fault_event),
    .cpl_launch_ok         (cpl_launch_ok),
    .cpl_reserve           (cpl_reserve),
    .sb_head_match_open    (sb_head_match_open),
    .sb_head_match_held    (sb_head_match_held),
    .sb_alloc_ready        (sb_alloc_ready),
    .sb_alloc_index        (sb_alloc_index),
    .sb_alloc              (sb_alloc),
    .sb_entry_open         (sb_entry_open),
    .sb_write              (sb_write),
    .sb_write_index        (sb_write_index),
    .sb_write_target       (sb_write_target),
    .sb_write_alloc        (sb_write_alloc),
    .sb_write_chunks       (sb_write_chunks),
    .sb_write_older_valid  (sb_write_older_valid),
    .sb_write_older_index  (sb_write_older_index),
    .sb_undo_s1            (sb_undo_s1),
    .sb_undo_s1_index      (sb_undo_s1_index),
    .sb_undo_s2            (sb_undo_s2),
    .sb_undo_s2_index      (sb_undo_s2_index),
    .sb_capture            (sb_capture),
    .sb_capture_index      (sb_capture_index),
    .sb_capture_node       (sb_capture_node),
    .sb_capture_remote     (sb_capture_remote),
    .sb_mark               (sb_mark),
    .sb_mark_index         (sb_mark_index),
    .sb_mark_hit           (sb_mark_hit),
    .sb_mark_way           (sb_mark_way),
    .sb_capture_update     (sb_capture_update),
    .sb_busy               (sb_busy),
    .sb_freed              (sb_freed),
    .sb_freed_index        (sb_freed_index),
    .gt_s1_line            (gt_s1_line),
    .gt_s1_match_valid     (gt_s1_match_valid),
    .gt_s1_match_index     (gt_s1_match_index),
    .gt_s1_match_joinable  (gt_s1_match_joinable),
    .gt_merge              (gt_merge),
    .gt_merge_index        (gt_decode_index),
    .gt_response_taken     (rsp_get_taken),
    .gt_response_index     (rsp_get_index),
    .gt_entry_live         (gt_entry_live),
    .gt_entry_merged       (gt_entry_merged),
    .gt_entry_responded    (gt_entry_responded),
    .gt_entry_issued       (gt_entry_issued),
    .gt_alloc_ready        (gt_alloc_ready),
    .gt_alloc_index        (gt_alloc_index),
    .gt_spare_ready        (gt_spare_ready),
    .gt_get_queue_ready    (gt_get_queue_ready),
    .gt_waiter_ready       (gt_waiter_ready),
    .gt_alloc              (gt_alloc),
    .gt_alloc_line         (gt_alloc_line),
    .gt_alloc_way          (gt_alloc_way),
    .gt_alloc_merge_stores (gt_alloc_merge_stores),
    .gt_get_push           (gt_get_push),
    .gt_get_push_index     (gt_get_push_index),
    .gt_get_push_node      (gt_get_push_node),
    .gt_get_push_remote    (gt_get_push_remote),
    .gt_waiter_add         (gt_waiter_add),
    .gt_waiter_tag         (gt_waiter_tag),
    .gt_waiter_index       (gt_waiter_index),
    .gt_link               (gt_link),
    .gt_link_index         (gt_link_index),
    .bank_lookup           (bank_lookup),
    .bank_lookup_set       (bank_lookup_set),
    .bank_capture          (bank_capture),
    .bank_s1_tag           (bank_s1_tag),
    .bank_s2_set           (bank_s2_set),
    .bank_hit_ways         (bank_hit_ways),
    .bank_victim_way       (bank_victim_way),
    .bank_victim_used      (bank_victim_used),
    .bank_read             (bank_read),
    .bank_update_read      (bank_update_read),
    .bank_update_read_set  (bank_update_read_set),
    .bank_update_read_way  (bank_update_read_way),
    .bank_invalidate       (bank_invalidate),
    .bank_invalidate_set   (bank_invalidate_set),
    .bank_invalidate_way   (bank_invalidate_way),
    .bank_fill             (bank_fill),
    .bank_fill_set         (bank_fill_set),
    .bank_fill_way         (bank_fill_way),
    .bank_fill_tag         (bank_fill_tag),
    .bank_update           (bank_update),
    .bank_update_set       (bank_update_set),
    .bank_update_way       (bank_update_way),
    .bank_sweep            (bank_sweep),
    .bank_sweep_index      (bank_sweep_index),
    .bank_write_pending    (bank_write_pending),
    .bank_write_fill       (bank_write_fill),
    .bank_write_set        (bank_write_set),
    .bank_write_way        (bank_write_way),
    .bank_write_first      (bank_write_first),
    .load_read_request     (load_read_request),
    .load_read_index       (load_read_index),
    .load_read_first       (load_read_first),
    .load_read_grant       (load_read_grant),
    .s1_write_valid        (s1_write_valid),
    .s1_write_line         (s1_write_line),
    .load_read_blocked     (load_read_blocked),
    .s4_cpl                (s4_cpl),
    .s4_tag                (s4_tag),
    .s4_status             (s4_status),
    .s4_bank               (s4_bank),
    .s4_overlay            (s4_overlay),
    .update_done           (update_done),
    .bank_read_free        (bank_read_free),
    .side_wanted           (side_wanted),
    .side_read             (side_read),
    .side_place            (side_place),
    .side_way              (side_way),
    .merge_request         (merge_request),
    .merge_place           (merge_place),
    .merge_way             (merge_way),
    .merge_entry           (merge_entry),
    .merge_go              (merge_go),
    .write_line_fill       (write_line_fill),
    .guard_valid           (guard_valid),
    .guard_place           (guard_place),
    .guard_way             (guard_way),
    .fill_request          (fill_request),
    .fill_bank             (fill_bank),
    .fill_set              (fill_set),
    .fill_way              (fill_way),
    .fill_tag              (fill_tag),
    .fill_go               (fill_go),
    .prefetch_valid        (prefetch_valid),
    .prefetch_line         (prefetch_line),
    .prefetch_result       (prefetch_result),
    .prefetch_advance      (prefetch_advance),
    .prefetch_stop         (prefetch_stop),
    .trigger               (trigger),
    .trigger_line          (trigger_line),
    .trigger_depth         (trigger_depth)
  );

endmodule
