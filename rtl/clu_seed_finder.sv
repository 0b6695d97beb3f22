// Seed numbering

module clu_seed_finder (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_mode,
  input  logic [95:0]     seed_flags,
  input  logic            flags_valid,
  output logic [96*5-1:0] next_map,
  output logic [15:0]     next_seed_valid,
  output logic            overflow
);

  localparam int GROUPS = 12;

  logic       count_valid;
  logic       base_valid;
  logic [3:0] flag_count [GROUPS];
  logic [3:0] group_count [GROUPS];
  logic [4:0] group_base [GROUPS];
  logic [6:0] flag_total;
  logic [6:0] prefix [5][GROUPS];
  logic [6:0] below [GROUPS+1];
  logic [4:0] number [96];
  logic [4:0] entry [96];
  logic       map_clk;

  // count the flags of each group of 8 bins
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      flag_count[group] = '0;
      for (int bin = 8*group; bin < 8*group + 8; bin++) begin
        flag_count[group] = flag_count[group] + 4'(seed_flags[bin]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] <= flag_count[group];
    end
  end

  // Build the running sum over the groups as a four-level prefix tree.
  // A plain chain of eleven adders does not fit in one cycle.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      prefix[0][group] = 7'(group_count[group]);
    end
    for (int level = 0; level < 4; level++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (group >= (1 << level))
          prefix[level+1][group] = prefix[level][group] + prefix[level][group - (1 << level)];
        else
          prefix[level+1][group] = prefix[level][group];
      end
    end
    below[0] = '0;
    for (int group = 1; group <= GROUPS; group++) begin
      below[group] = prefix[4][group-1];
    end
  end

  // clip the bases at 16
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_base[group] <= below[group] > 7'd16 ? 5'd16 : below[group][4:0];
    end
    flag_total <= below[GROUPS];
  end

  // Number each flagged bin, keeping the first 16. The flags are read
  // again in the third cycle without a copy, because the histogram loads
  // seed_flags only at a boundary, 25 cycles apart.
  always_comb begin
    for (int bin = 0; bin < 96; bin++) begin
      number[bin] = group_base[bin/8];
      for (int lower = 8*(bin/8); lower < bin; lower++) begin
        number[bin] = number[bin] + 5'(seed_flags[lower]);
      end
      if (seed_flags[bin] && !number[bin][4])
        entry[bin] = {1'b1, number[bin][3:0]};
      else
        entry[bin] = '0;
    end
  end

  // track the three stages
  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
      base_valid <= 1'b0;
    end else begin
      count_valid <= flags_valid;
      base_valid <= count_valid;
    end
  end

  // load the map once per crossing
  clu_clock_gate map_gate (
    .clk         (clk),
    .enable      (base_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int bin = 0; bin < 96; bin++) begin
      next_map[5*bin +: 5] <= entry[bin];
    end
  end

  always_ff @(posedge map_clk) begin
    if (rst) begin
      next_seed_valid <= '0;
    end else begin
      for (int seed = 0; seed < 16; seed++) begin
        next_seed_valid[seed] <= flag_total > 7'(seed);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      overflow <= 1'b0;
    else
      overflow <= base_valid && flag_total > 7'd16;
  end

endmodule
