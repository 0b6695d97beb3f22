// Lane front end

module clu_lane_front (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  input  logic              slot_real,
  input  logic              lane_enable,
  input  logic              word_valid,
  input  logic [31:0]       word,
  input  logic              read_armed,

  output logic              upd_valid,
  output logic [6:0]        upd_bin,
  output logic [11:0]       upd_energy,
  output logic              parity_event,
  output logic              masked_event,

  output logic              rd_valid,
  output logic [11:0]       rd_energy,
  output logic signed [6:0] rd_x,
  output logic signed [6:0] rd_y,
  output logic [20:0]       rd_bin,
  output logic [14:0]       rd_dist,

  input  logic              geom_request,
  input  logic              geom_write,
  input  logic [7:0]        geom_index,
  input  logic [63:0]       geom_wdata,
  output logic              geom_done,
  output logic [63:0]       geom_rdata
);

  // Reads trail writes by 38 slots, so the read pointer starts 26 (-38 modulo 64) ahead.
  localparam logic [5:0] READ_OFFSET = 6'd26;

  logic        accepted;
  logic        parity_good;
  logic        geom_grant;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_data;

  logic        p2_real;
  logic        p2_accepted;
  logic        p2_good;
  logic [5:0]  p2_mantissa;
  logic [1:0]  p2_multiplier;

  logic        p3_real;
  logic        p3_accepted;
  logic        p3_good;
  logic [5:0]  p3_mantissa;
  logic [1:0]  p3_multiplier;
  logic [63:0] geometry;

  logic        mask;
  logic        keep_energy;
  logic [11:0] energy;
  logic [6:0]  bin0;
  logic [49:0] placement;
  logic [63:0] buffer_word;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic        read_qualified;
  // bit 63 of the buffer word is always 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] buffer_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // P1: accept, check parity, look up the geometry
  assign accepted = slot_real && word_valid && lane_enable;
  assign parity_good = ^word;

  // Lookups have priority, so a window access takes the RAM only in a slot without a word.
  assign geom_grant = geom_request && !accepted && !geom_done;
  assign ram_enable = accepted || geom_grant;
  assign ram_write = geom_grant && geom_write;
  assign ram_address = accepted ? word[7:0] : geom_index;

  clu_geometry_ram geometry_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (geom_wdata),
    .read_data  (ram_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_real <= 1'b0;
      p2_accepted <= 1'b0;
      geom_done <= 1'b0;
    end
    else begin
      p2_real <= slot_real;
      p2_accepted <= accepted;
      geom_done <= geom_grant;
    end
  end

  always_ff @(posedge clk) begin
    p2_good <= parity_good;
    p2_mantissa <= word[13:8];
    p2_multiplier <= word[15:14];
  end

  // P2: register the RAM output as it is
  always_ff @(posedge clk) begin
    if (rst) begin
      p3_real <= 1'b0;
      p3_accepted <= 1'b0;
    end
    else begin
      p3_real <= p2_real;
      p3_accepted <= p2_accepted;
    end
  end

  always_ff @(posedge clk) begin
    p3_good <= p2_good;
    p3_mantissa <= p2_mantissa;
    p3_multiplier <= p2_multiplier;
    geometry <= ram_data;
  end

  assign geom_rdata = geometry;

  // P3: expand the energy, zero it for parity errors and masked cells
  assign mask = geometry[14];
  assign keep_energy = p3_accepted && p3_good && !mask;
  assign energy = keep_energy ? (12'(p3_mantissa) << {p3_multiplier, 1'b0}) : 12'd0;
  assign bin0 = geometry[21:15];

  // Clear the geometry of empty slots so that unread RAM data never reaches the buffer.
  assign placement = p3_accepted ? {geometry[50:15], geometry[13:0]} : 50'd0;
  assign buffer_word = {1'b0, p3_accepted, placement, energy};

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
      parity_event <= 1'b0;
      masked_event <= 1'b0;
    end
    else begin
      upd_valid <= p3_accepted && !(bin0[6] && bin0[5]);
      parity_event <= p3_accepted && !p3_good;
      masked_event <= p3_accepted && p3_good && mask;
    end
  end

  always_ff @(posedge clk) begin
    upd_bin <= bin0;
    upd_energy <= energy;
  end

  // advance both pointers every slot once synchronised
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= READ_OFFSET;
    end
    else if (p3_real) begin
      write_pointer <= write_pointer + 6'd1;
      read_pointer <= read_pointer + 6'd1;
    end
  end

  clu_buffer_ram buffer_ram (
    .clk           (clk),
    .test_mode     (test_mode),
    .write         (p3_real),
    .write_address (write_pointer),
    .write_data    (buffer_word),
    .read          (read_armed),
    .read_address  (read_pointer),
    .read_data     (buffer_data)
  );

  // register the buffer output for the association
  always_ff @(posedge clk) begin
    if (rst) begin
      read_qualified <= 1'b0;
      rd_valid <= 1'b0;
    end
    else begin
      read_qualified <= read_armed;
      rd_valid <= buffer_data[62] && read_qualified;
    end
  end

  always_ff @(posedge clk) begin
    rd_energy <= buffer_data[11:0];
    rd_x <= buffer_data[18:12];
    rd_y <= buffer_data[25:19];
    rd_bin <= {buffer_data[56:50], buffer_data[44:38], buffer_data[32:26]};
    rd_dist <= {buffer_data[61:57], buffer_data[49:45], buffer_data[37:33]};
  end

endmodule
