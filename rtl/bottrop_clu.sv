// Bottrop-CLU trigger-cell clusterer

module bottrop_clu #(
  parameter int LANES = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      lane_valid,
  input  logic [32*LANES-1:0]   lane_word,
  input  logic                  lane_bx_start,

  output logic                  cluster_valid,
  output logic                  cluster_first,
  output logic [71:0]           cluster_word,

  input  logic                  pclk,
  input  logic                  presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // scan is stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  test_mode,
  output logic [15:0]           scan_out
);

  // E*x and E*y of 25 x LANES cells at full scale, with sign
  localparam int SUM_WIDTH = $clog2(25 * LANES * 4032 * 64) + 1;

  logic                  rst;
  logic                  prst;

  logic [LANES-1:0]      port_valid;
  logic [32*LANES-1:0]   port_word;
  logic                  port_bx_start;

  logic                  synced;
  logic                  slot_real;
  logic                  slot_first;
  logic                  hist_boundary;
  logic                  hist_prev_real;
  logic                  map_load;
  logic                  acc_boundary;
  logic                  acc_prev_real;
  logic                  read_armed;
  logic                  bx_error;

  logic [19:0]           threshold;
  logic [LANES-1:0]      lane_enable;
  logic                  snapshot_clock;
  logic [LANES-1:0]      enable_snapshot;
  logic [19:0]           threshold_next;
  logic [19:0]           threshold_current;
  logic [LANES-1:0]      slot_enable;

  logic [LANES-1:0]      upd_valid;
  logic [7*LANES-1:0]    upd_bin;
  logic [12*LANES-1:0]   upd_energy;
  logic [LANES-1:0]      parity_event;
  logic [LANES-1:0]      masked_event;

  logic [LANES-1:0]      rd_valid;
  logic [12*LANES-1:0]   rd_energy;
  logic [7*LANES-1:0]    rd_x;
  logic [7*LANES-1:0]    rd_y;
  logic [21*LANES-1:0]   rd_bin;
  logic [15*LANES-1:0]   rd_dist;

  logic [95:0]           seed_flags;
  logic                  flags_valid;
  logic [96*5-1:0]       next_map;
  logic [15:0]           next_seed_valid;
  logic                  seed_overflow;
  logic [7*3*LANES-1:0]  lookup_bin;
  logic [5*3*LANES-1:0]  lookup_entry;
  logic [15:0]           seed_valid;

  logic [LANES-1:0]      as_valid;
  logic [4*LANES-1:0]    as_seed;
  logic [12*LANES-1:0]   as_energy;
  logic [19*LANES-1:0]   as_ex;
  logic [19*LANES-1:0]   as_ey;
  logic [LANES-1:0]      unseeded;

  logic [16*20-1:0]      sum_e;
  logic [16*SUM_WIDTH-1:0] sum_ex;
  logic [16*SUM_WIDTH-1:0] sum_ey;
  logic [15:0]           crossing_seed_valid;
  logic [1:0]            saturations;

  logic [2:0]            parity_count;
  logic [2:0]            masked_count;
  logic [2:0]            unseeded_count;
  logic [2:0]            parity_events;
  logic [2:0]            masked_events;
  logic [2:0]            unseeded_events;
  logic                  bx_error_event;
  logic                  overflow_event;
  logic [1:0]            saturation_events;

  logic                  request;
  logic [9:0]            request_address;
  logic                  request_write;
  logic [31:0]           request_data;
  logic                  acknowledge;
  logic                  core_ready;
  logic [31:0]           response_data;
  logic                  response_error;

  logic [LANES-1:0]      geom_request;
  logic                  geom_write;
  logic [7:0]            geom_index;
  logic [63:0]           geom_wdata;
  logic [LANES-1:0]      geom_done;
  logic [64*LANES-1:0]   geom_rdata;

  assign scan_out = '0;

  // synchronise the resets
  clu_reset_sync core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  clu_reset_sync apb_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (prst)
  );

  // register the lane ports
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
      port_bx_start <= 1'b0;
    end
    else begin
      port_valid <= lane_valid;
      port_bx_start <= lane_bx_start;
    end
  end

  always_ff @(posedge clk) begin
    port_word <= lane_word;
  end

  clu_frame_timer frame_timer (
    .clk            (clk),
    .rst            (rst),
    .bx_start       (port_bx_start),
    .synced         (synced),
    .slot_real      (slot_real),
    .slot_first     (slot_first),
    .hist_boundary  (hist_boundary),
    .hist_prev_real (hist_prev_real),
    .map_load       (map_load),
    .acc_boundary   (acc_boundary),
    .acc_prev_real  (acc_prev_real),
    .read_armed     (read_armed),
    .bx_error       (bx_error)
  );

  // Sample the configuration in the first slot of a crossing. The threshold moves to a second
  // register one crossing later, so the compare at cycle 31 still sees this crossing's value.
  clu_clock_gate snapshot_gate (
    .clk         (clk),
    .enable      (slot_first),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    enable_snapshot <= lane_enable;
    threshold_next <= threshold;
    threshold_current <= threshold_next;
  end

  assign slot_enable = slot_first ? lane_enable : enable_snapshot;

  // lane front ends
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clu_lane_front lane_front (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .slot_real    (slot_real),
      .lane_enable  (slot_enable[lane]),
      .word_valid   (port_valid[lane]),
      .word         (port_word[32*lane +: 32]),
      .read_armed   (read_armed),
      .upd_valid    (upd_valid[lane]),
      .upd_bin      (upd_bin[7*lane +: 7]),
      .upd_energy   (upd_energy[12*lane +: 12]),
      .parity_event (parity_event[lane]),
      .masked_event (masked_event[lane]),
      .rd_valid     (rd_valid[lane]),
      .rd_energy    (rd_energy[12*lane +: 12]),
      .rd_x         (rd_x[7*lane +: 7]),
      .rd_y         (rd_y[7*lane +: 7]),
      .rd_bin       (rd_bin[21*lane +: 21]),
      .rd_dist      (rd_dist[15*lane +: 15]),
      .geom_request (geom_request[lane]),
      .geom_write   (geom_write),
      .geom_index   (geom_index),
      .geom_wdata   (geom_wdata),
      .geom_done    (geom_done[lane]),
      .geom_rdata   (geom_rdata[64*lane +: 64])
    );
  end

  // first pass
  clu_histogram #(.LANES(LANES)) histogram (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .upd_valid      (upd_valid),
    .upd_bin        (upd_bin),
    .upd_energy     (upd_energy),
    .hist_boundary  (hist_boundary),
    .hist_prev_real (hist_prev_real),
    .threshold      (threshold_current),
    .seed_flags     (seed_flags),
    .flags_valid    (flags_valid)
  );

  clu_seed_finder seed_finder (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .seed_flags      (seed_flags),
    .flags_valid     (flags_valid),
    .next_map        (next_map),
    .next_seed_valid (next_seed_valid),
    .overflow        (seed_overflow)
  );

  clu_seed_map #(.LANES(LANES)) seed_map (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .next_map        (next_map),
    .next_seed_valid (next_seed_valid),
    .map_load        (map_load),
    .lookup_bin      (lookup_bin),
    .lookup_entry    (lookup_entry),
    .seed_valid      (seed_valid)
  );

  // second pass
  for (genvar lane = 0; lane < LANES; lane++) begin : g_association
    clu_association association (
      .clk          (clk),
      .rst          (rst),
      .rd_valid     (rd_valid[lane]),
      .rd_energy    (rd_energy[12*lane +: 12]),
      .rd_x         (rd_x[7*lane +: 7]),
      .rd_y         (rd_y[7*lane +: 7]),
      .rd_bin       (rd_bin[21*lane +: 21]),
      .rd_dist      (rd_dist[15*lane +: 15]),
      .lookup_bin   (lookup_bin[21*lane +: 21]),
      .lookup_entry (lookup_entry[15*lane +: 15]),
      .as_valid     (as_valid[lane]),
      .as_seed      (as_seed[4*lane +: 4]),
      .as_energy    (as_energy[12*lane +: 12]),
      .as_ex        (as_ex[19*lane +: 19]),
      .as_ey        (as_ey[19*lane +: 19]),
      .unseeded     (unseeded[lane])
    );
  end

  clu_accumulators #(.LANES(LANES)) accumulators (
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .as_valid            (as_valid),
    .as_seed             (as_seed),
    .as_energy           (as_energy),
    .as_ex               (as_ex),
    .as_ey               (as_ey),
    .acc_boundary        (acc_boundary),
    .acc_prev_real       (acc_prev_real),
    .seed_valid          (seed_valid),
    .sum_e               (sum_e),
    .sum_ex              (sum_ex),
    .sum_ey              (sum_ey),
    .crossing_seed_valid (crossing_seed_valid)
  );

  clu_output_bank #(
    .LANES (LANES)
  ) output_bank (
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .copy                (acc_boundary && acc_prev_real),
    .sum_e               (sum_e),
    .sum_ex              (sum_ex),
    .sum_ey              (sum_ey),
    .crossing_seed_valid (crossing_seed_valid),
    .cluster_valid       (cluster_valid),
    .cluster_first       (cluster_first),
    .cluster_word        (cluster_word),
    .saturations         (saturations)
  );

  // sum the events of every lane
  always_comb begin
    parity_count = '0;
    masked_count = '0;
    unseeded_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      parity_count = parity_count + 3'(parity_event[lane]);
      masked_count = masked_count + 3'(masked_event[lane]);
      unseeded_count = unseeded_count + 3'(unseeded[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_events <= '0;
      masked_events <= '0;
      unseeded_events <= '0;
      bx_error_event <= 1'b0;
      overflow_event <= 1'b0;
      saturation_events <= '0;
    end
    else begin
      parity_events <= parity_count;
      masked_events <= masked_count;
      unseeded_events <= unseeded_count;
      bx_error_event <= bx_error;
      overflow_event <= seed_overflow;
      saturation_events <= saturations;
    end
  end

  // configuration and counters
  clu_regbank #(.LANES(LANES)) regbank (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .response_data   (response_data),
    .response_error  (response_error),
    .threshold       (threshold),
    .lane_enable     (lane_enable),
    .synced          (synced),
    .geom_request    (geom_request),
    .geom_write      (geom_write),
    .geom_index      (geom_index),
    .geom_wdata      (geom_wdata),
    .geom_done       (geom_done),
    .geom_rdata      (geom_rdata),
    .parity_events   (parity_events),
    .masked_events   (masked_events),
    .unseeded_events (unseeded_events),
    .bx_error        (bx_error_event),
    .seed_overflow   (overflow_event),
    .saturations     (saturation_events)
  );

  clu_apb_if apb_if (
    .pclk            (pclk),
    .prst            (prst),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_paddr       (apb_paddr),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .response_data   (response_data),
    .response_error  (response_error)
  );

endmodule
