module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] memory [64];

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end
  end

  // read port
  // Both clocks are tied to the core clock, so a write of the word being read
  // is one at the same edge, and the kit's views do not define its result.
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if ($isunknown(raddr_in) || (wen_in !== 1'b0 && (waddr_in === raddr_in || $isunknown(waddr_in)))) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
