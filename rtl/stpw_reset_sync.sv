// Reset synchronizer

module stpw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic async_stage1_q;
  logic async_stage2_q;
  logic sync_rst_n;
  logic rst_early_q;
  logic rst_q;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage1_q <= 1'b0;
      async_stage2_q <= 1'b0;
    end
    else begin
      async_stage1_q <= 1'b1;
      async_stage2_q <= async_stage1_q;
    end
  end

  // Bypass in test mode so that the tester controls reset
  assign sync_rst_n = test_mode ? rst_n_in : async_stage2_q;

  // Register the result twice
  always_ff @(posedge clk) begin
    rst_early_q <= sync_rst_n;
    rst_q <= rst_early_q;
  end

  assign rst_early_n = rst_early_q;
  assign rst_n = rst_q;

endmodule
