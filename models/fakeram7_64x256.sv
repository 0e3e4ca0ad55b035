// Behavioural model of fakeram7_64x256

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam int DEPTH = 64;

  logic [255:0] mem [DEPTH];

  always @(posedge clk) begin
    // Corrupt the array on an unknown enable or address
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int i = 0; i < DEPTH; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end
    else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
