// Behavioural model of fakeregfile_64x64

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int DEPTH = 64;

  logic [63:0] mem [DEPTH];

  // Write port
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int i = 0; i < DEPTH; i++) begin
        mem[i] <= 'x;
      end
    end
    else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end
    else if (ren_in && wen_in && raddr_in == waddr_in) begin
      // Same-word read and write gives X, which two-state simulation makes the old word inverted or random bits
      rdata_out <= ~mem[raddr_in] ^ 'x;
    end
    else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
