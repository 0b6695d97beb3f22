// Nearest-seed association

module clu_association (
  input  logic               clk,
  input  logic               rst,
  input  logic               rd_valid,
  input  logic [11:0]        rd_energy,
  input  logic signed [6:0]  rd_x,
  input  logic signed [6:0]  rd_y,
  input  logic [20:0]        rd_bin,
  input  logic [14:0]        rd_dist,
  output logic [20:0]        lookup_bin,
  input  logic [14:0]        lookup_entry,
  output logic               as_valid,
  output logic [3:0]         as_seed,
  output logic [11:0]        as_energy,
  output logic signed [18:0] as_ex,
  output logic signed [18:0] as_ey,
  output logic               unseeded
);

  logic              lookup_valid_q;
  logic [11:0]       lookup_energy_q;
  logic signed [6:0] lookup_x_q;
  logic signed [6:0] lookup_y_q;
  logic [14:0]       lookup_entry_q;
  logic [14:0]       lookup_dist_q;

  logic [2:0]        usable;
  logic [2:0][4:0]   distance;
  logic [2:0][3:0]   number;
  logic [2:0]        pick;
  logic [3:0]        nearest;

  logic              select_valid_q;
  logic [3:0]        select_seed_q;
  logic [11:0]       select_energy_q;
  logic signed [6:0] select_x_q;
  logic signed [6:0] select_y_q;

  logic signed [18:0] product_x;
  logic signed [18:0] product_y;

  // look up the three candidate bins
  assign lookup_bin = rd_bin;

  // register the lookup with the word
  always_ff @(posedge clk) begin
    lookup_energy_q <= rd_energy;
    lookup_x_q <= rd_x;
    lookup_y_q <= rd_y;
    lookup_entry_q <= lookup_entry;
    lookup_dist_q <= rd_dist;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= rd_valid;
    end
  end

  // split the candidates
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      usable[k] = lookup_entry_q[5*k+4];
      number[k] = lookup_entry_q[5*k +: 4];
      distance[k] = lookup_dist_q[5*k +: 5];
    end
  end

  // pick the nearest usable seed, lowest candidate on a tie
  assign pick[0] = usable[0] && (!usable[1] || distance[0] <= distance[1]) && (!usable[2] || distance[0] <= distance[2]);
  assign pick[1] = usable[1] && !pick[0] && (!usable[2] || distance[1] <= distance[2]);
  assign pick[2] = usable[2] && !pick[0] && !pick[1];

  assign nearest = (number[0] & {4{pick[0]}}) | (number[1] & {4{pick[1]}}) | (number[2] & {4{pick[2]}});

  // register the chosen seed
  always_ff @(posedge clk) begin
    select_seed_q <= nearest;
    select_energy_q <= lookup_energy_q;
    select_x_q <= lookup_x_q;
    select_y_q <= lookup_y_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid_q <= 1'b0;
      unseeded <= 1'b0;
    end else begin
      select_valid_q <= lookup_valid_q && |usable;
      unseeded <= lookup_valid_q && !(|usable);
    end
  end

  // form the energy-weighted coordinates
  // Take the products at 19 bits, which hold 4032 x -64 = -258048.
  assign product_x = 19'($signed({1'b0, select_energy_q}) * select_x_q);
  assign product_y = 19'($signed({1'b0, select_energy_q}) * select_y_q);

  always_ff @(posedge clk) begin
    as_seed <= select_seed_q;
    as_energy <= select_energy_q;
    as_ex <= product_x;
    as_ey <= product_y;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      as_valid <= 1'b0;
    end else begin
      as_valid <= select_valid_q;
    end
  end

endmodule
