// Energy histogram

module clu_histogram #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic [LANES-1:0]    upd_valid,
  input  logic [7*LANES-1:0]  upd_bin,
  input  logic [12*LANES-1:0] upd_energy,
  input  logic                hist_boundary,
  input  logic                hist_prev_real,
  input  logic [19:0]         threshold,
  output logic [95:0]         seed_flags,
  output logic                flags_valid
);

  localparam int GROUP_BINS = 16;
  localparam int GROUPS = 96 / GROUP_BINS;

  logic [6:0]            lane_bin [LANES];
  logic [11:0]           lane_energy [LANES];
  logic [LANES-1:0]      live;
  logic [LANES-1:0]      same [LANES];
  logic [LANES-1:0]      keep;
  logic [14:0]           merged [LANES];
  logic [GROUPS-1:0]     group_select [LANES];
  logic [GROUP_BINS-1:0] local_select [LANES];

  logic [GROUPS-1:0]     combined_group [LANES];
  logic [GROUP_BINS-1:0] combined_local [LANES];
  logic [14:0]           combined_energy [LANES];

  logic [95:0]           above;
  logic                  flags_clk;

  // unpack lanes, drop bins 96 to 127
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bin[lane] = upd_bin[7*lane +: 7];
      lane_energy[lane] = upd_energy[12*lane +: 12];
      live[lane] = upd_valid[lane] & ~(lane_bin[lane][6] & lane_bin[lane][5]);
    end
  end

  // find lanes sharing a bin
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same[lane][other] = live[other] && lane_bin[other] == lane_bin[lane];
      end
    end
  end

  // keep the lowest lane of each bin, with the energy of the lanes above it
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      keep[lane] = live[lane];
      merged[lane] = 15'(lane_energy[lane]);
      for (int other = 0; other < lane; other++) begin
        keep[lane] = keep[lane] & ~same[lane][other];
      end
      for (int other = lane + 1; other < LANES; other++) begin
        merged[lane] = merged[lane] + (15'(lane_energy[other]) & {15{same[lane][other]}});
      end
    end
  end

  // decode the kept bin into group and local one-hot
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_select[lane][group] = keep[lane] && lane_bin[lane][6:4] == 3'(group);
      end
      for (int index = 0; index < GROUP_BINS; index++) begin
        local_select[lane][index] = lane_bin[lane][3:0] == 4'(index);
      end
    end
  end

  // register the combined updates
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      combined_group[lane] <= group_select[lane];
      combined_local[lane] <= local_select[lane];
      combined_energy[lane] <= merged[lane];
    end
  end

  // bin groups
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [LANES-1:0]            group_hit;
    logic [GROUP_BINS*LANES-1:0] group_local;
    logic [15*LANES-1:0]         group_energy;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign group_hit[lane] = combined_group[lane][group];
      assign group_local[GROUP_BINS*lane +: GROUP_BINS] = combined_local[lane];
      assign group_energy[15*lane +: 15] = combined_energy[lane];
    end

    clu_bin_group #(
      .LANES (LANES),
      .BINS  (GROUP_BINS)
    ) bin_group (
      .clk         (clk),
      .test_mode   (test_mode),
      .lane_hit    (group_hit),
      .lane_local  (group_local),
      .lane_energy (group_energy),
      .boundary    (hist_boundary),
      .threshold   (threshold),
      .above       (above[GROUP_BINS*group +: GROUP_BINS])
    );
  end

  // capture the flags at the boundary
  clu_clock_gate flags_gate (
    .clk         (clk),
    .enable      (hist_boundary),
    .test_enable (test_mode),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    seed_flags <= above;
  end

  always_ff @(posedge clk) begin
    if (rst)
      flags_valid <= 1'b0;
    else
      flags_valid <= hist_boundary & hist_prev_real;
  end

endmodule
