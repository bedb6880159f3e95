module descriptor_ram (
  input  logic        clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_enable),
    .rclk(clock),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .wen_in(write_enable),
    .wclk(clock)
  );

endmodule
