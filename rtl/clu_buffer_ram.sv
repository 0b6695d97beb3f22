// Lane buffer RAM

module clu_buffer_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_enable;
  logic read_enable;

  // keep the macro idle in test mode
  assign write_enable = write && !test_mode;
  assign read_enable = read && !test_mode;

  fakeregfile_64x64 ram (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
