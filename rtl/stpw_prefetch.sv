// Prefetch stream trackers

module stpw_prefetch
  import stpw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Settings and state
  input  logic                enable,
  input  logic                drain_active,
  input  logic                fence_start,
  input  logic                fence_active,
  input  logic [WINDOW_W-1:0] fence_window,

  // Demand miss that allocated a get
  input  logic                trigger,
  input  logic [LINE_W-1:0]   trigger_line,
  input  logic [3:0]          trigger_depth,

  // Prefetch request and its outcome in S2
  output logic                prefetch_valid,
  output logic [LINE_W-1:0]   prefetch_line,
  input  logic                result,
  input  logic                result_advance,
  input  logic                result_stop
);

  localparam int STREAM_INDEX_W = 5;

  logic [STREAMS-1:0]               valid_q;
  logic [STREAMS-1:0][WINDOW_W-1:0] window_q;
  logic [STREAMS-1:0][OFFSET_W:0]   next_q;
  logic [STREAMS-1:0][3:0]          remaining_q;
  logic [STREAM_INDEX_W-1:0]        replace_q;
  logic                             present_q;
  logic [STREAM_INDEX_W-1:0]        current_q;
  logic [WINDOW_W-1:0]              request_window_q;
  logic [OFFSET_W:0]                request_next_q;

  logic [STREAMS-1:0]               window_hit;
  logic [STREAMS-1:0]               active;
  logic [STREAMS-1:0]               active_first;
  logic [STREAMS-1:0]               free_first;
  logic                             start;
  logic [STREAM_INDEX_W-1:0]        start_index;
  logic [WINDOW_W-1:0]              trigger_window;
  logic                             current_matches;

  assign trigger_window = trigger_line[LINE_W-1:OFFSET_W];

  for (genvar t = 0; t < STREAMS; t++) begin : gen_class
    assign window_hit[t] = valid_q[t] && window_q[t] == trigger_window;
    assign active[t] = valid_q[t] && remaining_q[t] != '0 && !next_q[t][OFFSET_W];
  end

  // Restart the window's stream at the miss, or take over a tracker
  assign start = trigger && enable && trigger_depth != '0 && !((fence_active || fence_start) && trigger_window == fence_window);
  assign free_first = first_of_32(~valid_q);
  assign start_index = (|window_hit) ? index_of_32(window_hit) : (|free_first) ? index_of_32(free_first) : replace_q;
  assign active_first = first_of_32(active);
  assign current_matches = valid_q[current_q] && window_q[current_q] == request_window_q && next_q[current_q] == request_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      replace_q <= '0;
      present_q <= 1'b0;
    end
    else begin
      // Apply the outcome to the stream that is still where the request left it
      if (result && present_q) begin
        present_q <= 1'b0;
        if (current_matches && result_stop) begin
          remaining_q[current_q] <= '0;
        end
        else if (current_matches && result_advance) begin
          next_q[current_q] <= next_q[current_q] + 23'd1;
          remaining_q[current_q] <= remaining_q[current_q] - 4'd1;
        end
      end
      else if (!present_q && |active) begin
        present_q <= 1'b1;
        current_q <= index_of_32(active_first);
        request_window_q <= window_q[index_of_32(active_first)];
        request_next_q <= next_q[index_of_32(active_first)];
      end

      if (start) begin
        valid_q[start_index] <= 1'b1;
        window_q[start_index] <= trigger_window;
        next_q[start_index] <= {1'b0, trigger_line[OFFSET_W-1:0]} + 23'd1;
        remaining_q[start_index] <= trigger_depth;
        if (!(|window_hit) && !(|free_first)) begin
          replace_q <= replace_q + STREAM_INDEX_W'(1);
        end
      end

      // Stop the streams of a window whose descriptor is being written
      for (int t = 0; t < STREAMS; t++) begin
        if (fence_start && window_q[t] == fence_window) begin
          valid_q[t] <= 1'b0;
        end
      end
    end
  end

  assign prefetch_valid = present_q && enable && !drain_active;
  assign prefetch_line = {request_window_q, request_next_q[OFFSET_W-1:0]};

endmodule
