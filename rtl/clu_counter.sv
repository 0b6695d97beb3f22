// Saturating event counter

module clu_counter #(
  parameter int STEP_WIDTH = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(step);

  // clear wins over a same-cycle increment
  always_ff @(posedge clk) begin
    if (rst || clear)
      count <= '0;
    else if (sum[16])
      count <= 16'hFFFF;
    else
      count <= sum[15:0];
  end

endmodule
