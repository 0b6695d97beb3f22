// Cluster output bank

module clu_output_bank #(
  parameter int LANES = 6,
  parameter int SUM_WIDTH = $clog2(25 * LANES * 4032 * 64) + 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             copy,
  input  logic [16*20-1:0] sum_e,
  input  logic [16*SUM_WIDTH-1:0] sum_ex,
  input  logic [16*SUM_WIDTH-1:0] sum_ey,
  input  logic [15:0]      crossing_seed_valid,
  output logic             cluster_valid,
  output logic             cluster_first,
  output logic [71:0]      cluster_word,
  output logic [1:0]       saturations
);

  logic              bank_clk;
  logic [15:0][19:0] bank_e;
  logic [15:0][SUM_WIDTH-1:0] bank_ex;
  logic [15:0][SUM_WIDTH-1:0] bank_ey;
  logic [15:0]       bank_valid;

  logic             sending;
  logic [3:0]       slot;

  logic             slot_valid;
  logic [SUM_WIDTH-1:0] slot_ex;
  logic [SUM_WIDTH-1:0] slot_ey;
  logic             clip_ex;
  logic             clip_ey;
  logic [25:0]      field_ex;
  logic [25:0]      field_ey;

  // Tell from its top bits whether a signed sum lies outside 26 bits.
  function automatic logic clipped(input logic [SUM_WIDTH-26:0] top);
    return top != {(SUM_WIDTH-25){1'b0}} && top != {(SUM_WIDTH-25){1'b1}};
  endfunction

  // Clamp a signed sum to 26 bits.
  function automatic logic [25:0] saturate(input logic [SUM_WIDTH-1:0] value);
    if (clipped(value[SUM_WIDTH-1:25])) begin
      return value[SUM_WIDTH-1] ? 26'h2000000 : 26'h1FFFFFF;
    end
    return value[25:0];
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

  // Five lanes cannot pass 26 bits, so the clamp exists only for six and seven.
  if (SUM_WIDTH > 26) begin : clamp
    assign clip_ex = clipped(slot_ex[SUM_WIDTH-1:25]);
    assign clip_ey = clipped(slot_ey[SUM_WIDTH-1:25]);
    assign field_ex = saturate(slot_ex);
    assign field_ey = saturate(slot_ey);
  end else begin : fit
    assign clip_ex = 1'b0;
    assign clip_ey = 1'b0;
    assign field_ex = 26'(signed'(slot_ex));
    assign field_ey = 26'(signed'(slot_ey));
  end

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
