// Cluster accumulator bank

module clu_accumulators #(
  parameter int LANES = 6,
  // E*x and E*y of 25 x LANES cells at full scale, with sign
  parameter int SUM_WIDTH = $clog2(25 * LANES * 4032 * 64) + 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic [LANES-1:0]    as_valid,
  input  logic [4*LANES-1:0]  as_seed,
  input  logic [12*LANES-1:0] as_energy,
  input  logic [19*LANES-1:0] as_ex,
  input  logic [19*LANES-1:0] as_ey,
  input  logic                acc_boundary,
  // The bank loads at every boundary, real crossing or not.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                acc_prev_real,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]         seed_valid,
  output logic [16*20-1:0]    sum_e,
  output logic [16*SUM_WIDTH-1:0] sum_ex,
  output logic [16*SUM_WIDTH-1:0] sum_ey,
  output logic [15:0]         crossing_seed_valid
);

  localparam int ENERGY_WIDTH = 12 + $clog2(LANES);
  localparam int MOMENT_WIDTH = 19 + $clog2(LANES);
  localparam int PACKED_WIDTH = ENERGY_WIDTH + 2 * MOMENT_WIDTH;
  // Seven rows and four 3:2 levels cover up to seven lanes.
  localparam int TREE_LEVELS = 4;
  localparam logic [PACKED_WIDTH-1:0] FIELD_LOW = PACKED_WIDTH'(1) | (PACKED_WIDTH'(1) << ENERGY_WIDTH) | (PACKED_WIDTH'(1) << (ENERGY_WIDTH + MOMENT_WIDTH));
  localparam logic [PACKED_WIDTH-1:0] CARRY_MASK = ~FIELD_LOW;

  // Count the rows left after a number of 3:2 levels.
  function automatic int operand_count(input int count, input int steps);
    int rows;
    rows = count;
    for (int step = 0; step < steps; step++) begin
      if (rows > 2) begin
        rows = 2 * (rows / 3) + rows % 3;
      end
    end
    return rows;
  endfunction

  function automatic logic [PACKED_WIDTH-1:0] majority(input logic [PACKED_WIDTH-1:0] a, input logic [PACKED_WIDTH-1:0] b, input logic [PACKED_WIDTH-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [LANES-1:0][LANES-1:0]        same_seed;
  logic [LANES-1:0]                   keep;
  logic [LANES-1:0][PACKED_WIDTH-1:0] lane_update;
  logic [LANES-1:0][ENERGY_WIDTH-1:0] group_e;
  logic [LANES-1:0][MOMENT_WIDTH-1:0] group_ex;
  logic [LANES-1:0][MOMENT_WIDTH-1:0] group_ey;
  logic [15:0][LANES-1:0]             group_select;

  logic [LANES-1:0][ENERGY_WIDTH-1:0] combine_e_q;
  logic [LANES-1:0][MOMENT_WIDTH-1:0] combine_ex_q;
  logic [LANES-1:0][MOMENT_WIDTH-1:0] combine_ey_q;
  logic [15:0][LANES-1:0]             combine_select_q;

  logic [LANES-1:0][ENERGY_WIDTH-1:0] update_e_q;
  logic [LANES-1:0][MOMENT_WIDTH-1:0] update_ex_q;
  logic [LANES-1:0][MOMENT_WIDTH-1:0] update_ey_q;
  logic [15:0][LANES-1:0]             update_select_q;
  logic [15:0]                        update_hit_q;

  // compare the seed of every lane pair
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_seed[lane][other] = as_valid[other] && as_seed[4*other +: 4] == as_seed[4*lane +: 4];
      end
    end
  end

  // keep the lowest lane of every seed
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      keep[lane] = as_valid[lane];
      for (int other = 0; other < lane; other++) begin
        keep[lane] = keep[lane] && !same_seed[lane][other];
      end
    end
  end

  // widen each lane to the combined fields
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_update[lane][ENERGY_WIDTH-1:0] = ENERGY_WIDTH'(as_energy[12*lane +: 12]);
      lane_update[lane][ENERGY_WIDTH +: MOMENT_WIDTH] = MOMENT_WIDTH'($signed(as_ex[19*lane +: 19]));
      lane_update[lane][ENERGY_WIDTH+MOMENT_WIDTH +: MOMENT_WIDTH] = MOMENT_WIDTH'($signed(as_ey[19*lane +: 19]));
    end
  end

  // Sum the lanes above that share the seed, in carry-save form.
  // A lane only keeps its update when no lower lane shares the seed, so the
  // lanes below never need to be added in. E, E*x and E*y travel as one
  // vector through the 3:2 compressors, and the carry into the lowest bit of
  // each field is cleared, so the fields never mix.
  for (genvar lane = 0; lane < LANES; lane++) begin : combine
    localparam int COUNT = LANES - lane;

    // The rows of all levels share one array, which a cycle-based simulator
    // would otherwise report as a combinational loop.
    /* verilator lint_off UNOPTFLAT */
    wire [PACKED_WIDTH-1:0] level [TREE_LEVELS+1][7];
    /* verilator lint_on UNOPTFLAT */

    for (genvar slot = 0; slot < 7; slot++) begin : operand
      if (slot == 0) begin : own
        assign level[0][slot] = lane_update[lane];
      end else if (slot < COUNT) begin : above
        assign level[0][slot] = lane_update[lane+slot] & {PACKED_WIDTH{same_seed[lane][lane+slot]}};
      end else begin : unused
        assign level[0][slot] = '0;
      end
    end

    for (genvar step = 0; step < TREE_LEVELS; step++) begin : compress
      localparam int ACTIVE = operand_count(COUNT, step);
      localparam int FULL = ACTIVE > 2 ? ACTIVE / 3 : 0;

      for (genvar slot = 0; slot < 7; slot++) begin : output_slot
        if (slot < 2 * FULL && slot % 2 == 0) begin : sum
          assign level[step+1][slot] = level[step][3*(slot/2)] ^ level[step][3*(slot/2)+1] ^ level[step][3*(slot/2)+2];
        end else if (slot < 2 * FULL) begin : carry
          assign level[step+1][slot] = (majority(level[step][3*(slot/2)], level[step][3*(slot/2)+1], level[step][3*(slot/2)+2]) << 1) & CARRY_MASK;
        end else if (slot < ACTIVE - FULL) begin : pass
          assign level[step+1][slot] = level[step][slot+FULL];
        end else begin : unused
          assign level[step+1][slot] = '0;
        end
      end
    end

    // add the two remaining rows per field
    assign group_e[lane] = level[TREE_LEVELS][0][ENERGY_WIDTH-1:0] + level[TREE_LEVELS][1][ENERGY_WIDTH-1:0];
    assign group_ex[lane] = level[TREE_LEVELS][0][ENERGY_WIDTH +: MOMENT_WIDTH] + level[TREE_LEVELS][1][ENERGY_WIDTH +: MOMENT_WIDTH];
    assign group_ey[lane] = level[TREE_LEVELS][0][ENERGY_WIDTH+MOMENT_WIDTH +: MOMENT_WIDTH] + level[TREE_LEVELS][1][ENERGY_WIDTH+MOMENT_WIDTH +: MOMENT_WIDTH];
  end

  // decode the kept seeds
  always_comb begin
    for (int seed = 0; seed < 16; seed++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_select[seed][lane] = keep[lane] && as_seed[4*lane +: 4] == 4'(seed);
      end
    end
  end

  // register the combined updates
  always_ff @(posedge clk) begin
    combine_e_q <= group_e;
    combine_ex_q <= group_ex;
    combine_ey_q <= group_ey;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      combine_select_q <= '0;
    end else begin
      combine_select_q <= group_select;
    end
  end

  // register again beside the accumulators
  always_ff @(posedge clk) begin
    update_e_q <= combine_e_q;
    update_ex_q <= combine_ex_q;
    update_ey_q <= combine_ey_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_select_q <= '0;
      update_hit_q <= '0;
    end else begin
      update_select_q <= combine_select_q;
      for (int seed = 0; seed < 16; seed++) begin
        update_hit_q[seed] <= |combine_select_q[seed];
      end
    end
  end

  // accumulate
  for (genvar seed = 0; seed < 16; seed++) begin : accumulator
    clu_accumulator #(
      .LANES        (LANES),
      .ENERGY_WIDTH (ENERGY_WIDTH),
      .MOMENT_WIDTH (MOMENT_WIDTH),
      .SUM_WIDTH    (SUM_WIDTH)
    ) sum (
      .clk         (clk),
      .test_mode   (test_mode),
      .boundary    (acc_boundary),
      .hit         (update_hit_q[seed]),
      .select      (update_select_q[seed]),
      .lane_energy (update_e_q),
      .lane_ex     (update_ex_q),
      .lane_ey     (update_ey_q),
      .sum_e       (sum_e[20*seed +: 20]),
      .sum_ex      (sum_ex[SUM_WIDTH*seed +: SUM_WIDTH]),
      .sum_ey      (sum_ey[SUM_WIDTH*seed +: SUM_WIDTH])
    );
  end

  // latch the seeds of the crossing that starts accumulating
  always_ff @(posedge clk) begin
    if (rst) begin
      crossing_seed_valid <= '0;
    end else if (acc_boundary) begin
      crossing_seed_valid <= seed_valid;
    end
  end

endmodule
