// Geometry RAM

module clu_geometry_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;
  logic write_enable;

  // keep the macro idle in test mode
  assign chip_enable = enable && !test_mode;
  assign write_enable = write && !test_mode;

  fakeram_256x64 ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
