// Cluster output bank

module clu_output_bank (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             copy,
  input  logic [16*20-1:0] sum_e,
  input  logic [16*27-1:0] sum_ex,
  input  logic [16*27-1:0] sum_ey,
  input  logic [15:0]      crossing_seed_valid,
  output logic             cluster_valid,
  output logic             cluster_first,
  output logic [71:0]      cluster_word,
  output logic [1:0]       saturations
);

  logic              bank_clk;
  logic [15:0][19:0] bank_e;
  logic [15:0][26:0] bank_ex;
  logic [15:0][26:0] bank_ey;
  logic [15:0]       bank_valid;

  logic             sending;
  logic [3:0]       slot;

  logic             slot_valid;
  logic [26:0]      slot_ex;
  logic [26:0]      slot_ey;
  logic             clip_ex;
  logic             clip_ey;
  logic [25:0]      field_ex;
  logic [25:0]      field_ey;

  // Clamp a 27-bit signed sum to 26 bits.
  function automatic logic [25:0] saturate(input logic [26:0] value);
    if (value[26] == value[25]) begin
      return value[25:0];
    end
    if (value[26]) begin
      return 26'h2000000;
    end
    return 26'h1FFFFFF;
  endfunction

  // copy the sums at the boundary
  clu_clock_gate gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_e <= sum_e;
    bank_ex <= sum_ex;
    bank_ey <= sum_ey;
    bank_valid <= crossing_seed_valid;
  end

  // step through the 16 slots after a copy
  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      slot <= '0;
    end else if (copy) begin
      sending <= 1'b1;
      slot <= '0;
    end else if (sending) begin
      sending <= slot != 4'd15;
      slot <= slot + 4'd1;
    end
  end

  // read the slot and saturate
  assign slot_valid = sending && bank_valid[slot];
  assign slot_ex = bank_ex[slot];
  assign slot_ey = bank_ey[slot];
  assign clip_ex = slot_ex[26] != slot_ex[25];
  assign clip_ey = slot_ey[26] != slot_ey[25];
  assign field_ex = saturate(slot_ex);
  assign field_ey = saturate(slot_ey);

  // drive the ports from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      cluster_valid <= 1'b0;
      cluster_first <= 1'b0;
      cluster_word <= '0;
      saturations <= '0;
    end else begin
      cluster_valid <= slot_valid;
      cluster_first <= sending && slot == 4'd0;
      if (slot_valid) begin
        cluster_word <= {field_ey, field_ex, bank_e[slot]};
        saturations <= {1'b0, clip_ex} + {1'b0, clip_ey};
      end else begin
        cluster_word <= '0;
        saturations <= '0;
      end
    end
  end

endmodule
