// Cluster accumulator

module clu_accumulator #(
  parameter int LANES = 6,
  parameter int ENERGY_WIDTH = 15,
  parameter int MOMENT_WIDTH = 22,
  parameter int SUM_WIDTH = 27
) (
  input  logic                          clk,
  input  logic                          test_mode,
  input  logic                          boundary,
  input  logic                          hit,
  input  logic [LANES-1:0]              select,
  input  logic [LANES*ENERGY_WIDTH-1:0] lane_energy,
  input  logic [LANES*MOMENT_WIDTH-1:0] lane_ex,
  input  logic [LANES*MOMENT_WIDTH-1:0] lane_ey,
  output logic [19:0]                   sum_e,
  output logic [SUM_WIDTH-1:0]          sum_ex,
  output logic [SUM_WIDTH-1:0]          sum_ey
);

  logic                    gated_clk;
  logic [ENERGY_WIDTH-1:0] pick_e;
  logic [MOMENT_WIDTH-1:0] pick_ex;
  logic [MOMENT_WIDTH-1:0] pick_ey;
  logic [19:0]             step_e;
  logic [SUM_WIDTH-1:0]    step_ex;
  logic [SUM_WIDTH-1:0]    step_ey;

  // Run the clock only for an update or a boundary. The enable is the
  // registered hit bit, so the path into the gate is a single OR.
  clu_clock_gate gate (
    .clk         (clk),
    .enable      (hit | boundary),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // select at most one lane
  always_comb begin
    pick_e = '0;
    pick_ex = '0;
    pick_ey = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pick_e = pick_e | (lane_energy[lane*ENERGY_WIDTH +: ENERGY_WIDTH] & {ENERGY_WIDTH{select[lane]}});
      pick_ex = pick_ex | (lane_ex[lane*MOMENT_WIDTH +: MOMENT_WIDTH] & {MOMENT_WIDTH{select[lane]}});
      pick_ey = pick_ey | (lane_ey[lane*MOMENT_WIDTH +: MOMENT_WIDTH] & {MOMENT_WIDTH{select[lane]}});
    end
  end

  // widen to the sum
  assign step_e = {{(20-ENERGY_WIDTH){1'b0}}, pick_e};
  assign step_ex = {{(SUM_WIDTH-MOMENT_WIDTH){pick_ex[MOMENT_WIDTH-1]}}, pick_ex};
  assign step_ey = {{(SUM_WIDTH-MOMENT_WIDTH){pick_ey[MOMENT_WIDTH-1]}}, pick_ey};

  // load at the boundary, add otherwise
  always_ff @(posedge gated_clk) begin
    if (boundary) begin
      sum_e <= step_e;
      sum_ex <= step_ex;
      sum_ey <= step_ey;
    end else begin
      sum_e <= sum_e + step_e;
      sum_ex <= sum_ex + step_ex;
      sum_ey <= sum_ey + step_ey;
    end
  end

endmodule
