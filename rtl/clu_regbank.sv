// Core register bank

module clu_regbank #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  request,
  input  logic [9:0]            request_address,
  input  logic                  request_write,
  input  logic [31:0]           request_data,
  output logic                  acknowledge,
  output logic                  core_ready,
  output logic [31:0]           response_data,
  output logic                  response_error,

  output logic [19:0]           threshold,
  output logic [LANES-1:0]      lane_enable,
  input  logic                  synced,

  output logic [LANES-1:0]      geom_request,
  output logic                  geom_write,
  output logic [7:0]            geom_index,
  output logic [63:0]           geom_wdata,
  input  logic [LANES-1:0]      geom_done,
  input  logic [64*LANES-1:0]   geom_rdata,

  input  logic [2:0]            parity_events,
  input  logic [2:0]            masked_events,
  input  logic [2:0]            unseeded_events,
  input  logic                  bx_error,
  input  logic                  seed_overflow,
  input  logic [1:0]            saturations
);

  // word offsets
  localparam logic [9:0] ID_OFFSET = 10'h000;
  localparam logic [9:0] THRESHOLD_OFFSET = 10'h001;
  localparam logic [9:0] LANE_ENABLE_OFFSET = 10'h002;
  localparam logic [9:0] STATUS_OFFSET = 10'h003;
  localparam logic [9:0] GEOM_INDEX_OFFSET = 10'h004;
  localparam logic [9:0] GEOM_LOW_OFFSET = 10'h005;
  localparam logic [9:0] GEOM_HIGH_OFFSET = 10'h006;
  localparam logic [9:0] COUNTER_OFFSET = 10'h008;
  localparam int COUNTERS = 6;

  localparam logic [31:0] ID_VALUE = {16'h434C, 8'h01, 8'(LANES)};
  localparam logic [19:0] THRESHOLD_RESET = 20'hFFFFF;
  localparam logic [4:0] READY_DELAY = 5'd24;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    GEOM_WAIT,
    GEOM_READ,
    ACKED
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request_sync;
  logic        capture;
  logic        withdrawn;
  logic [4:0]  ready_delay;

  logic [9:0]  address;
  logic        write;
  logic [31:0] data;

  logic [2:0]  geom_lane;
  logic [31:0] held_low;
  logic [31:0] held_high;
  logic [7:0]  enable_padded;
  logic        geom_fault;
  logic        geom_selected_done;
  logic [63:0] geom_selected_data;

  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        write_threshold;
  logic        write_lane_enable;
  logic        write_geom_index;
  logic        load_low;
  logic        load_high;
  logic        increment_index;
  logic [COUNTERS-1:0] clear;
  logic [15:0] counts [COUNTERS];
  logic [2:0]  counter_select;
  logic        counter_hit;

  logic        request_clock;
  logic        response_clock;
  logic        config_clock;
  logic        held_clock;

  // synchronise the request
  clu_sync request_synchroniser (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // A request still high when the core leaves reset is stale: the core does not act on it and
  // leaves the held response as it is, and the APB side ends it with an error when its copy of
  // core_ready falls.
  assign capture = (state == IDLE) && request_sync && core_ready;

  clu_clock_gate request_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    address <= request_address;
    write <= request_write;
    data <= request_data;
  end

  // decode the geometry window
  assign enable_padded = 8'(lane_enable);
  assign geom_fault = (geom_lane >= 3'(LANES)) || enable_padded[geom_lane];

  always_comb begin
    geom_selected_done = 1'b0;
    geom_selected_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (geom_lane == 3'(lane)) begin
        geom_selected_done = geom_done[lane];
        geom_selected_data = geom_rdata[64*lane +: 64];
      end
    end
  end

  assign counter_select = 3'(address - COUNTER_OFFSET);
  assign counter_hit = (address >= COUNTER_OFFSET) && (address < COUNTER_OFFSET + 10'(COUNTERS));

  // execute the access
  always_comb begin
    state_next = state;
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    write_threshold = 1'b0;
    write_lane_enable = 1'b0;
    write_geom_index = 1'b0;
    load_low = 1'b0;
    load_high = 1'b0;
    increment_index = 1'b0;
    clear = '0;

    case (state)
      IDLE: begin
        if (capture) begin
          state_next = EXECUTE;
        end
      end

      EXECUTE: begin
        respond = 1'b1;
        if (counter_hit) begin
          if (write)
            clear[counter_select] = 1'b1;
          else
            respond_data = {16'd0, counts[counter_select]};
        end
        else begin
          case (address)
            ID_OFFSET: begin
              respond_data = write ? 32'd0 : ID_VALUE;
            end
            THRESHOLD_OFFSET: begin
              write_threshold = write;
              respond_data = write ? 32'd0 : 32'(threshold);
            end
            LANE_ENABLE_OFFSET: begin
              write_lane_enable = write;
              respond_data = write ? 32'd0 : 32'(lane_enable);
            end
            STATUS_OFFSET: begin
              respond_data = write ? 32'd0 : 32'(synced);
            end
            GEOM_INDEX_OFFSET: begin
              write_geom_index = write;
              respond_data = write ? 32'd0 : {21'd0, geom_lane, geom_index};
            end
            GEOM_LOW_OFFSET: begin
              if (geom_fault) begin
                respond_error = 1'b1;
              end
              else if (write) begin
                load_low = 1'b1;
              end
              else begin
                respond = 1'b0;
                state_next = GEOM_WAIT;
              end
            end
            GEOM_HIGH_OFFSET: begin
              if (geom_fault) begin
                respond_error = 1'b1;
              end
              else if (write) begin
                respond = 1'b0;
                state_next = GEOM_WAIT;
              end
              else begin
                respond_data = held_high;
                increment_index = 1'b1;
              end
            end
            default: begin
              respond_error = 1'b1;
            end
          endcase
        end
      end

      GEOM_WAIT: begin
        if (geom_selected_done) begin
          if (write) begin
            respond = 1'b1;
            increment_index = 1'b1;
          end
          else begin
            state_next = GEOM_READ;
          end
        end
      end

      GEOM_READ: begin
        respond = 1'b1;
        load_high = 1'b1;
        respond_data = geom_selected_data[31:0];
      end

      ACKED: begin
        if (!request_sync)
          state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // An APB reset can withdraw a request while a geometry access waits; finish it without an acknowledge.
    if (respond && state != IDLE && (withdrawn || !request_sync)) begin
      respond = 1'b0;
      state_next = IDLE;
    end

    if (respond)
      state_next = ACKED;
  end

  // note a withdrawn request
  always_ff @(posedge clk) begin
    if (rst || state == IDLE)
      withdrawn <= 1'b0;
    else if (!request_sync)
      withdrawn <= 1'b1;
  end

  // run the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end
    else begin
      state <= state_next;
      if (respond)
        acknowledge <= 1'b1;
      else if (state == ACKED && !request_sync)
        acknowledge <= 1'b0;
    end
  end

  // Keep core_ready low for 24 cycles after a core reset, so that pclk samples even a one-cycle reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_delay <= '0;
      core_ready <= 1'b0;
    end
    else begin
      if (ready_delay != READY_DELAY)
        ready_delay <= ready_delay + 5'd1;
      if (ready_delay == READY_DELAY && !request_sync)
        core_ready <= 1'b1;
    end
  end

  // Hold the response, kept through a core reset. It is loaded only with the answer to a captured
  // request, which needs core_ready, so it stays as acknowledged until the APB side has dropped the
  // request of that access.
  clu_clock_gate response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (test_mode),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= respond_error ? 32'd0 : respond_data;
    response_error <= respond_error;
  end

  // For the assertion alone: high from a load of the held response until the core samples the
  // request low. It has no reset, so that it spans a core reset, and drives no logic.
  logic response_live;

  always_ff @(posedge clk) begin
    if (respond)
      response_live <= 1'b1;
    else if (!request_sync)
      response_live <= 1'b0;
  end

  // The APB side takes the held response while the request of its access is high, so the response
  // must not change at any clk edge that samples both the request and an earlier load. In test mode
  // the clock gates are open and the words follow the clock, so the rule holds in function mode.
  response_held: assert property (
    @(posedge clk) disable iff (test_mode)
      (response_live && request_sync) |=> $stable({response_data, response_error})
  ) else $error("held response changed while the APB side could still take it");

  // configuration
  clu_clock_gate config_gate (
    .clk         (clk),
    .enable      (rst || write_threshold || write_lane_enable),
    .test_enable (test_mode),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (rst) begin
      threshold <= THRESHOLD_RESET;
      lane_enable <= '0;
    end
    else begin
      if (write_threshold)
        threshold <= data[19:0];
      if (write_lane_enable)
        lane_enable <= data[LANES-1:0];
    end
  end

  // geometry window index
  always_ff @(posedge clk) begin
    if (rst) begin
      geom_lane <= '0;
      geom_index <= '0;
    end
    else if (write_geom_index) begin
      geom_lane <= data[10:8];
      geom_index <= data[7:0];
    end
    else if (increment_index) begin
      geom_index <= geom_index + 8'd1;
    end
  end

  // geometry window halves
  clu_clock_gate held_gate (
    .clk         (clk),
    .enable      (rst || load_low || load_high),
    .test_enable (test_mode),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (rst) begin
      held_low <= '0;
      held_high <= '0;
    end
    else begin
      if (load_low)
        held_low <= data;
      if (load_high)
        held_high <= geom_selected_data[63:32];
    end
  end

  // request the lane's RAM
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      geom_request[lane] = (state == GEOM_WAIT) && (geom_lane == 3'(lane));
  end

  assign geom_write = write;
  assign geom_wdata = {data, held_low};

  // event counters
  clu_counter #(.STEP_WIDTH(3)) parity_counter (
    .clk   (clk),
    .rst   (rst),
    .clear (clear[0]),
    .step  (parity_events),
    .count (counts[0])
  );

  clu_counter #(.STEP_WIDTH(3)) masked_counter (
    .clk   (clk),
    .rst   (rst),
    .clear (clear[1]),
    .step  (masked_events),
    .count (counts[1])
  );

  clu_counter #(.STEP_WIDTH(3)) unseeded_counter (
    .clk   (clk),
    .rst   (rst),
    .clear (clear[2]),
    .step  (unseeded_events),
    .count (counts[2])
  );

  clu_counter #(.STEP_WIDTH(1)) bx_error_counter (
    .clk   (clk),
    .rst   (rst),
    .clear (clear[3]),
    .step  (bx_error),
    .count (counts[3])
  );

  clu_counter #(.STEP_WIDTH(1)) overflow_counter (
    .clk   (clk),
    .rst   (rst),
    .clear (clear[4]),
    .step  (seed_overflow),
    .count (counts[4])
  );

  clu_counter #(.STEP_WIDTH(2)) saturation_counter (
    .clk   (clk),
    .rst   (rst),
    .clear (clear[5]),
    .step  (saturations),
    .count (counts[5])
  );

endmodule
