// Window table and register block

module stpw_window_table
  import stpw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Register requests from the ring station
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [7:0]          cfg_addr,
  input  logic [63:0]         cfg_wdata,
  output logic                cfg_done,
  output logic [63:0]         cfg_rdata,

  // Settings
  output logic [28:0]         region_base,
  output logic [127:0]        window_valid,
  output logic                prefetch_enable,
  output logic [5:0]          prefetch_spare,
  output logic [15:0]         store_timeout,
  output logic [6:0]          store_threshold,

  // Descriptor reads of the pipeline
  input  logic                table_read,
  input  logic [WINDOW_W-1:0] table_window,
  output logic                table_busy,
  output logic [63:0]         table_lo,
  output logic [63:0]         table_hi,

  // Fence and sweep
  output logic                fence_active,
  output logic [WINDOW_W-1:0] fence_window,
  output logic                fence_start,
  output logic                hold,
  input  logic                pipe_quiet,
  input  logic                store_window_live,
  input  logic                get_window_live,
  output logic                sweep_active,
  output logic                sweep_start,
  output logic [4:0]          sweep_index,
  output logic                accept_enable,

  // Counted events
  input  logic                drain_active,
  input  logic                rsp_dropped,
  input  logic                protocol_err,
  input  logic                fault,
  input  logic                put_err
);

  localparam logic [7:0] ADDR_DESC_BASE = 8'h80;
  localparam logic [7:0] ADDR_REGION_BASE = 8'h81;
  localparam logic [7:0] ADDR_STREAM_CTRL = 8'h82;
  localparam logic [7:0] ADDR_STORE_CTRL = 8'h83;
  localparam logic [7:0] ADDR_RSP_DROPPED = 8'h90;
  localparam logic [7:0] ADDR_PROTOCOL_ERR = 8'h91;
  localparam logic [7:0] ADDR_FAULT_COUNT = 8'h92;
  localparam logic [7:0] ADDR_PUT_ERR_COUNT = 8'h93;
  localparam logic [7:0] ADDR_STATUS = 8'h94;

  // Descriptor fields kept in the table
  localparam logic [63:0] DESC_FIELDS = 64'h0001_0F7F_FFFF_FFFF;

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_READ,
    CFG_ANSWER,
    CFG_FENCE,
    CFG_HOLD,
    CFG_DONE
  } cfg_state_t;

  cfg_state_t  cfg_state_q;
  logic        cfg_done_q;
  logic [63:0] cfg_rdata_q;
  logic [57:0] desc_base_q;
  logic [28:0] region_base_q;
  logic        prefetch_enable_q;
  logic [5:0]  prefetch_spare_q;
  logic [15:0] store_timeout_q;
  logic [6:0]  store_threshold_q;
  logic [127:0] window_valid_q;
  logic [31:0] rsp_dropped_q;
  logic [31:0] protocol_err_q;
  logic [31:0] fault_count_q;
  logic [31:0] put_err_q;
  logic        sweep_active_q;
  logic [4:0]  sweep_index_q;
  logic        init_done_q;
  logic        desc_request;
  logic        apply;
  logic        read_cycle;
  logic [WINDOW_W-1:0] cfg_window;
  logic [63:0] register_value;
  logic [63:0] desc_lo_rdata;
  logic [63:0] desc_hi_rdata;
  logic        macro_enable;
  logic [WINDOW_W-1:0] macro_addr;
  logic        counter_write;
  logic [3:0]  counter_clear;

  assign cfg_window = cfg_addr[WINDOW_W-1:0];
  assign desc_request = cfg_valid && !cfg_addr[7];

  // Value of a register other than a descriptor
  always_comb begin
    register_value = '0;
    case (cfg_addr)
      ADDR_DESC_BASE: register_value = {desc_base_q, 6'b0};
      ADDR_REGION_BASE: register_value = {region_base_q, 35'b0};
      ADDR_STREAM_CTRL: register_value = {50'b0, prefetch_spare_q, 7'b0, prefetch_enable_q};
      ADDR_STORE_CTRL: register_value = {41'b0, store_threshold_q, store_timeout_q};
      ADDR_RSP_DROPPED: register_value = {32'b0, rsp_dropped_q};
      ADDR_PROTOCOL_ERR: register_value = {32'b0, protocol_err_q};
      ADDR_FAULT_COUNT: register_value = {32'b0, fault_count_q};
      ADDR_PUT_ERR_COUNT: register_value = {32'b0, put_err_q};
      ADDR_STATUS: register_value = {61'b0, fence_active, drain_active, sweep_active_q};
      default: register_value = '0;
    endcase
  end

  // The descriptor is written once the window has no live entry and no lookup is in flight
  assign apply = cfg_state_q == CFG_HOLD && pipe_quiet && !sweep_active_q && !store_window_live && !get_window_live;
  assign read_cycle = cfg_state_q == CFG_READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state_q <= CFG_IDLE;
      cfg_done_q <= 1'b0;
      desc_base_q <= '0;
      region_base_q <= '0;
      prefetch_enable_q <= 1'b1;
      prefetch_spare_q <= 6'd8;
      store_timeout_q <= 16'h0100;
      store_threshold_q <= 7'h20;
      window_valid_q <= '0;
    end
    else begin
      cfg_done_q <= 1'b0;
      case (cfg_state_q)
        CFG_IDLE: begin
          if (cfg_valid && desc_request && cfg_write) begin
            cfg_state_q <= CFG_FENCE;
          end
          else if (cfg_valid && desc_request) begin
            cfg_state_q <= CFG_READ;
          end
          else if (cfg_valid) begin
            cfg_state_q <= CFG_DONE;
            cfg_done_q <= 1'b1;
            if (cfg_write) begin
              case (cfg_addr)
                ADDR_DESC_BASE: desc_base_q <= cfg_wdata[63:6];
                ADDR_REGION_BASE: region_base_q <= cfg_wdata[63:35];
                ADDR_STREAM_CTRL: begin
                  prefetch_enable_q <= cfg_wdata[0];
                  prefetch_spare_q <= cfg_wdata[13:8];
                end
                ADDR_STORE_CTRL: begin
                  store_timeout_q <= cfg_wdata[15:0];
                  store_threshold_q <= cfg_wdata[22:16];
                end
                default: begin
                end
              endcase
            end
          end
        end
        CFG_READ: begin
          cfg_state_q <= CFG_ANSWER;
        end
        CFG_ANSWER: begin
          cfg_state_q <= CFG_DONE;
          cfg_done_q <= 1'b1;
        end
        CFG_FENCE: begin
          if (!store_window_live && !get_window_live) begin
            cfg_state_q <= CFG_HOLD;
          end
        end
        CFG_HOLD: begin
          // Let the pipeline move again if the window picked up an entry meanwhile
          if (apply) begin
            cfg_state_q <= CFG_DONE;
            cfg_done_q <= 1'b1;
            window_valid_q[cfg_window] <= cfg_wdata[63];
          end
          else if (pipe_quiet && (store_window_live || get_window_live)) begin
            cfg_state_q <= CFG_FENCE;
          end
        end
        default: begin
          if (!cfg_valid) begin
            cfg_state_q <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  // Read data, held while cfg_done is high
  always_ff @(posedge clk) begin
    if (cfg_state_q == CFG_IDLE) begin
      cfg_rdata_q <= register_value;
    end
    else if (cfg_state_q == CFG_ANSWER) begin
      cfg_rdata_q <= {window_valid_q[cfg_window], desc_lo_rdata[62:0] & DESC_FIELDS[62:0]};
    end
  end

  assign cfg_done = cfg_done_q;
  assign cfg_rdata = cfg_rdata_q;

  // Counters. A ring write to a counter clears it in the cycle in which the core takes the write, and an event of
  // that cycle is not counted; the written data is ignored.
  assign counter_write = cfg_state_q == CFG_IDLE && cfg_valid && !desc_request && cfg_write;
  assign counter_clear[0] = counter_write && cfg_addr == ADDR_RSP_DROPPED;
  assign counter_clear[1] = counter_write && cfg_addr == ADDR_PROTOCOL_ERR;
  assign counter_clear[2] = counter_write && cfg_addr == ADDR_FAULT_COUNT;
  assign counter_clear[3] = counter_write && cfg_addr == ADDR_PUT_ERR_COUNT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_dropped_q <= '0;
      protocol_err_q <= '0;
      fault_count_q <= '0;
      put_err_q <= '0;
    end
    else begin
      rsp_dropped_q <= counter_clear[0] ? '0 : rsp_dropped_q + 32'(rsp_dropped);
      protocol_err_q <= counter_clear[1] ? '0 : protocol_err_q + 32'(protocol_err);
      fault_count_q <= counter_clear[2] ? '0 : fault_count_q + 32'(fault);
      put_err_q <= counter_clear[3] ? '0 : put_err_q + 32'(put_err);
    end
  end

  // Tag sweep after reset and after each descriptor write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b1;
      sweep_index_q <= '0;
      init_done_q <= 1'b0;
    end
    else if (apply) begin
      sweep_active_q <= 1'b1;
      sweep_index_q <= '0;
    end
    else if (sweep_active_q) begin
      sweep_index_q <= sweep_index_q + 5'd1;
      if (sweep_index_q == 5'(SWEEP_CYCLES - 1)) begin
        sweep_active_q <= 1'b0;
        init_done_q <= 1'b1;
      end
    end
  end

  assign sweep_active = sweep_active_q;
  assign sweep_index = sweep_index_q;
  assign sweep_start = apply;
  assign accept_enable = init_done_q;
  assign fence_active = cfg_state_q == CFG_FENCE || cfg_state_q == CFG_HOLD;
  assign fence_window = cfg_window;
  assign fence_start = cfg_state_q == CFG_IDLE && cfg_valid && desc_request && cfg_write;
  assign hold = cfg_state_q == CFG_HOLD;

  // Descriptor macros, shared by the pipeline, ring reads and the fence write
  assign table_busy = read_cycle || apply;
  assign macro_enable = table_busy || table_read;
  assign macro_addr = table_busy ? cfg_window : table_window;

  stpw_ram_128x64 u_desc_lo (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (apply),
    .addr  (macro_addr),
    .wdata (cfg_wdata & DESC_FIELDS),
    .rdata (desc_lo_rdata)
  );

  stpw_ram_128x64 u_desc_hi (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (apply),
    .addr  (macro_addr),
    .wdata ({desc_base_q, 6'b0}),
    .rdata (desc_hi_rdata)
  );

  assign table_lo = desc_lo_rdata;
  assign table_hi = desc_hi_rdata;

  assign region_base = region_base_q;
  assign window_valid = window_valid_q;
  assign prefetch_enable = prefetch_enable_q;
  assign prefetch_spare = prefetch_spare_q;
  assign store_timeout = store_timeout_q;
  assign store_threshold = store_threshold_q;

endmodule
