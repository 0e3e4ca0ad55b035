// Store-to-put window cache package

package stpw_pkg;

  // Cache banks, 4 or 2
  parameter int BANKS = 4;

  // Address fields of a line in the region
  parameter int LINE_W = 29;
  parameter int WINDOW_W = 7;
  parameter int OFFSET_W = 22;
  parameter int TAG_W = 22;
  parameter int REMOTE_W = 58;
  parameter int BANK_W = (BANKS == 4) ? 2 : 1;
  parameter int BANK_SET_W = 7 - BANK_W;
  parameter int GROUPS = 4 / BANKS;

  // Tables
  parameter int SB_ENTRIES = 64;
  parameter int SB_INDEX_W = 6;
  parameter int GT_ENTRIES = 32;
  parameter int GT_INDEX_W = 5;
  parameter int WAITERS = 32;
  parameter int STREAMS = 32;

  // Queues
  parameter int INGRESS_DEPTH = 3;
  parameter int CPL_DEPTH = 4;
  parameter int GET_QUEUE_DEPTH = 4;

  // Post-reset drain and tag sweep
  parameter int DRAIN_CYCLES = 4096;
  parameter int SWEEP_CYCLES = 32;

  // Request sources of the pipeline
  typedef enum logic [1:0] {
    SOURCE_HOST     = 2'd0,
    SOURCE_REPLAY   = 2'd1,
    SOURCE_PREFETCH = 2'd2
  } source_t;

  // Store entry states
  typedef enum logic [2:0] {
    STORE_FREE    = 3'd0,
    STORE_OPEN    = 3'd1,
    STORE_MARKED  = 3'd2,
    STORE_ISSUED  = 3'd3,
    STORE_SENT    = 3'd4,
    STORE_ACKED  = 3'd5,
    STORE_CLAIMED = 3'd6
  } store_state_t;

  // Get entry states
  typedef enum logic [1:0] {
    GET_FREE      = 2'd0,
    GET_ALLOCATED = 2'd1,
    GET_ISSUED    = 2'd2,
    GET_MERGED    = 2'd3
  } get_state_t;

  // Index of the set bit of a one-hot vector
  function automatic logic [5:0] index_of_64(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] index_of_32(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      if (onehot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  // Lowest set bit of a vector
  function automatic logic [63:0] first_of_64(input logic [63:0] vector);
    return vector & (~vector + 64'd1);
  endfunction

  function automatic logic [31:0] first_of_32(input logic [31:0] vector);
    return vector & (~vector + 32'd1);
  endfunction

  // Number of set bits
  function automatic logic [6:0] count_of_64(input logic [63:0] vector);
    logic [6:0] count;
    count = '0;
    for (int i = 0; i < 64; i++) begin
      count = count + 7'(vector[i]);
    end
    return count;
  endfunction

  function automatic logic [5:0] count_of_32(input logic [31:0] vector);
    logic [5:0] count;
    count = '0;
    for (int i = 0; i < 32; i++) begin
      count = count + 6'(vector[i]);
    end
    return count;
  endfunction

endpackage
