// Frame timer

module clu_frame_timer (
  input  logic clk,
  input  logic rst,
  input  logic bx_start,
  output logic synced,
  output logic slot_real,
  output logic slot_first,
  output logic hist_boundary,
  output logic hist_prev_real,
  output logic map_load,
  output logic acc_boundary,
  output logic acc_prev_real,
  output logic read_armed,
  output logic bx_error
);

  // Port-stage positions of the strobes (cycle X of a crossing is at position (X - 1) mod 25).
  localparam logic [4:0] LAST_POS = 5'd24;
  localparam logic [4:0] HIST_POS = 5'd5;
  localparam logic [4:0] ARM_POS = 5'd15;
  localparam logic [4:0] MAP_POS = 5'd16;
  localparam logic [4:0] ACC_POS = 5'd22;

  logic [4:0] pos_count;
  logic [4:0] pos;
  logic [1:0] started;

  // place the port-stage slot in the frame
  assign slot_real = synced || bx_start;
  assign pos = synced ? pos_count : 5'd0;
  assign slot_first = slot_real && (pos == 5'd0);

  // count positions once the first pulse has set the phase
  always_ff @(posedge clk) begin
    if (rst) begin
      synced <= 1'b0;
      pos_count <= '0;
      started <= '0;
    end
    else if (slot_real) begin
      synced <= 1'b1;
      pos_count <= (pos == LAST_POS) ? 5'd0 : pos + 5'd1;
      if (slot_first && started != 2'd3)
        started <= started + 2'd1;
    end
  end

  // register the strobes one position ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_boundary <= 1'b0;
      hist_prev_real <= 1'b0;
      map_load <= 1'b0;
      acc_boundary <= 1'b0;
      acc_prev_real <= 1'b0;
      read_armed <= 1'b0;
      bx_error <= 1'b0;
    end
    else begin
      hist_boundary <= slot_real && (pos == HIST_POS - 5'd1);
      hist_prev_real <= started >= 2'd2;
      map_load <= slot_real && (pos == MAP_POS - 5'd1);
      acc_boundary <= slot_real && (pos == ACC_POS - 5'd1);
      acc_prev_real <= started == 2'd3;
      if (slot_real && (pos == ARM_POS - 5'd1) && started >= 2'd2)
        read_armed <= 1'b1;
      bx_error <= synced && bx_start && (pos_count != 5'd0);
    end
  end

endmodule
