// Histogram bin group

module clu_bin_group #(
  parameter int LANES = 6,
  parameter int BINS = 16
) (
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic [LANES-1:0]      lane_hit,
  input  logic [BINS*LANES-1:0] lane_local,
  input  logic [15*LANES-1:0]   lane_energy,
  input  logic                  boundary,
  input  logic [19:0]           threshold,
  output logic [BINS-1:0]       above
);

  logic            busy;
  logic            busy_next;
  logic            stage_clk;
  logic            bins_clk;
  logic [BINS-1:0] select [LANES];
  logic [14:0]     energy [LANES];
  logic [14:0]     increment [BINS];
  logic [19:0]     sum [BINS];

  // register the updates beside the bins
  assign busy_next = |lane_hit;

  clu_clock_gate stage_gate (
    .clk         (clk),
    .enable      (busy_next),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    busy <= busy_next;
    for (int lane = 0; lane < LANES; lane++) begin
      select[lane] <= lane_local[BINS*lane +: BINS] & {BINS{lane_hit[lane]}};
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      energy[lane] <= lane_energy[15*lane +: 15];
    end
  end

  // pick at most one lane per bin
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      increment[bin] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        increment[bin] = increment[bin] | (energy[lane] & {15{select[lane][bin]}});
      end
    end
  end

  // Open the gate in every boundary cycle, because each bin must load
  // its first update or zero there even when no lane hits the group.
  clu_clock_gate bins_gate (
    .clk         (clk),
    .enable      (busy | boundary),
    .test_enable (test_mode),
    .gated_clk   (bins_clk)
  );

  // load at the boundary, add otherwise
  always_ff @(posedge bins_clk) begin
    for (int bin = 0; bin < BINS; bin++) begin
      if (boundary)
        sum[bin] <= 20'(increment[bin]);
      else
        sum[bin] <= sum[bin] + 20'(increment[bin]);
    end
  end

  // compare the old sums
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      above[bin] = sum[bin] > threshold;
    end
  end

endmodule
