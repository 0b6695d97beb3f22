// Active seed map and lookups

module clu_seed_map #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic [96*5-1:0]       next_map,
  input  logic [15:0]           next_seed_valid,
  input  logic                  map_load,
  input  logic [7*3*LANES-1:0]  lookup_bin,
  output logic [5*3*LANES-1:0]  lookup_entry,
  output logic [15:0]           seed_valid
);

  localparam int LOOKUPS = 3 * LANES;

  logic       map_clk;
  logic [4:0] active [96];

  // hand over the map
  clu_clock_gate map_gate (
    .clk         (clk),
    .enable      (map_load | rst),
    .test_enable (test_mode),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int bin = 0; bin < 96; bin++) begin
      active[bin] <= next_map[5*bin +: 5];
    end
  end

  always_ff @(posedge map_clk) begin
    if (rst)
      seed_valid <= '0;
    else
      seed_valid <= next_seed_valid;
  end

  // Select within each group of 8 entries first, then across the 12 groups.
  // Group codes 12 to 15 select nothing, so bins 96 to 127 read as 0.
  for (genvar lookup = 0; lookup < LOOKUPS; lookup++) begin : g_lookup
    logic [6:0]  bin;
    logic [11:0] group_select;
    logic [7:0]  local_select;
    logic [4:0]  group_entry [12];
    logic [4:0]  entry;

    assign bin = lookup_bin[7*lookup +: 7];

    // decode the bin
    always_comb begin
      for (int group = 0; group < 12; group++) begin
        group_select[group] = bin[6:3] == 4'(group);
      end
      for (int index = 0; index < 8; index++) begin
        local_select[index] = bin[2:0] == 3'(index);
      end
    end

    // pick within each group
    always_comb begin
      for (int group = 0; group < 12; group++) begin
        group_entry[group] = '0;
        for (int index = 0; index < 8; index++) begin
          group_entry[group] = group_entry[group] | (active[8*group + index] & {5{local_select[index]}});
        end
      end
    end

    // pick the group
    always_comb begin
      entry = '0;
      for (int group = 0; group < 12; group++) begin
        entry = entry | (group_entry[group] & {5{group_select[group]}});
      end
    end

    assign lookup_entry[5*lookup +: 5] = entry;
  end

endmodule
