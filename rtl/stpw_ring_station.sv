// Register ring station

module stpw_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [63:0] cfg_rdata
);

  localparam logic [5:0] STATION = 6'd1;
  localparam logic [2:0] LAST_WORD = 3'd5;
  localparam logic [2:0] NO_FRAME = 3'd6;

  // Ring domain state
  logic [2:0]  next_word_q;
  logic        frame_ours_q;
  logic        frame_write_q;
  logic [7:0]  frame_addr_q;
  logic [63:0] frame_data_q;
  logic        frame_answer_q;
  logic        request_q;
  logic        hold_write_q;
  logic [7:0]  hold_addr_q;
  logic [63:0] hold_data_q;
  logic        answer_valid_q;
  logic [3:0][15:0] answer_data_q;
  logic [15:0] ring_out_data_q;
  logic        ring_out_frame_q;
  logic        acknowledge_sync;
  logic        armed_sync;

  // Core domain state
  logic        request_sync;
  logic        armed_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [7:0]  cfg_addr_q;
  logic [63:0] cfg_wdata_q;
  logic        acknowledge_q;
  logic [63:0] read_data_q;

  // Ring decode
  logic [2:0]  word_index;
  logic        header_ours;
  logic        header_answer;
  logic        last_word;
  logic        taken_in;
  logic        request_free;
  logic        take_write;
  logic        take_answer;
  logic        start_read;
  logic        insert_answer;
  logic [1:0]  answer_slot;
  logic        capture;

  // Synchronize the handshake in both directions
  stpw_sync u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_sync)
  );

  stpw_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  stpw_sync u_armed_sync (
    .clk (ring_clk),
    .d   (armed_q),
    .q   (armed_sync)
  );

  // Locate the incoming word within its frame
  assign word_index = ring_in_frame ? 3'd0 : next_word_q;
  assign header_ours = ring_in_data[13:8] == STATION;
  assign last_word = word_index == LAST_WORD && frame_ours_q;
  assign taken_in = ring_in_data[0];

  // Answer a read for the register whose value has crossed
  assign header_answer = header_ours && !ring_in_data[15] && answer_valid_q && ring_in_data[7:0] == hold_addr_q;

  // Decide at the last word whether the frame is taken
  assign request_free = ring_rst_n && armed_sync && !acknowledge_sync && !request_q && !answer_valid_q;
  assign take_write = last_word && frame_write_q && !taken_in && request_free;
  assign start_read = last_word && !frame_write_q && !frame_answer_q && !taken_in && request_free;
  assign take_answer = last_word && !frame_write_q && frame_answer_q && !taken_in && ring_rst_n;

  // Replace words 1 to 4 of an answered read
  // These words leave before the taken flag in word 5 arrives, so a read frame that was already taken
  // still carries the value. Only the flag decides whether the answer is used up.
  assign insert_answer = frame_answer_q && ring_rst_n && word_index != 3'd0 && word_index != LAST_WORD && word_index != NO_FRAME;
  assign answer_slot = word_index[1:0] - 2'd1;

  // Pass words through, with no reset
  always_ff @(posedge ring_clk) begin
    ring_out_frame_q <= ring_in_frame;
    if (insert_answer) begin
      ring_out_data_q <= answer_data_q[answer_slot];
    end
    else begin
      ring_out_data_q <= {ring_in_data[15:1], taken_in || take_write || take_answer};
    end
  end

  assign ring_out_data = ring_out_data_q;
  assign ring_out_frame = ring_out_frame_q;

  // Track frames
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      next_word_q <= NO_FRAME;
      frame_ours_q <= 1'b0;
      frame_answer_q <= 1'b0;
    end
    else begin
      if (word_index != NO_FRAME) begin
        next_word_q <= word_index + 3'd1;
      end
      if (ring_in_frame) begin
        frame_ours_q <= header_ours;
        frame_answer_q <= header_answer;
      end
    end
  end

  // Collect the header and data words
  always_ff @(posedge ring_clk) begin
    if (ring_in_frame) begin
      frame_write_q <= ring_in_data[15];
      frame_addr_q <= ring_in_data[7:0];
    end
    else if (frame_ours_q) begin
      frame_data_q <= {ring_in_data, frame_data_q[63:16]};
    end
  end

  // Raise and drop the request
  // A ring reset can drop a request that the core is still serving. The core then holds armed_q low
  // until it is done, which the ring sees long before the first whole frame after its reset ends.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
      answer_valid_q <= 1'b0;
    end
    else if (request_q && acknowledge_sync) begin
      request_q <= 1'b0;
      answer_valid_q <= !hold_write_q;
    end
    else if (request_q && !armed_sync) begin
      request_q <= 1'b0;
    end
    else if (take_write || start_read) begin
      request_q <= 1'b1;
    end
    else if (take_answer) begin
      answer_valid_q <= 1'b0;
    end
  end

  // Hold the request payload while the request is up
  always_ff @(posedge ring_clk) begin
    if (take_write || start_read) begin
      hold_write_q <= frame_write_q;
      hold_addr_q <= frame_addr_q;
      hold_data_q <= frame_data_q;
    end
  end

  // Capture read data on the acknowledgment
  always_ff @(posedge ring_clk) begin
    if (request_q && acknowledge_sync && !hold_write_q) begin
      answer_data_q <= read_data_q;
    end
  end

  // Arm only after the request has been seen low
  // After a core reset this ignores a request that was already up. It also stays low while a request
  // that the ring withdrew is still being served, to keep the ring from starting another.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed_q <= 1'b0;
    end
    else if (!request_sync) begin
      armed_q <= !cfg_valid_q;
    end
  end

  // Serve the request on the core side
  assign capture = request_sync && armed_q && !cfg_valid_q && !acknowledge_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_valid_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end
    else begin
      if (capture) begin
        cfg_valid_q <= 1'b1;
      end
      else if (cfg_done) begin
        cfg_valid_q <= 1'b0;
      end
      if (cfg_done && cfg_valid_q) begin
        acknowledge_q <= 1'b1;
      end
      else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Copy the held payload into the core domain
  always_ff @(posedge core_clk) begin
    if (capture) begin
      cfg_write_q <= hold_write_q;
      cfg_addr_q <= hold_addr_q;
      cfg_wdata_q <= hold_data_q;
    end
  end

  // Hold read data while the acknowledgment is up
  always_ff @(posedge core_clk) begin
    if (cfg_done && cfg_valid_q && !cfg_write_q) begin
      read_data_q <= cfg_rdata;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

endmodule
