// APB slave interface

module clu_apb_if (
  input  logic        pclk,
  input  logic        prst,
  input  logic        test_mode,

  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic ready_sync;
  logic busy;
  logic start;
  logic request_clock;

  // synchronise the core's handshake
  clu_sync acknowledge_synchroniser (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  clu_sync ready_synchroniser (
    .clk (pclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // Start on psel in setup, or in an access phase whose setup was missed, but never in the completing cycle.
  assign start = apb_psel && !busy && !apb_pready;

  // hold the request
  clu_clock_gate request_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_address <= apb_paddr[11:2];
    request_write <= apb_pwrite;
    request_data <= apb_pwdata;
  end

  // The core takes the held request while its copy of the request is high, which lags the request
  // by at most three clk cycles, less than a pclk period. So the held request must not change at
  // any pclk edge that samples the request high, in function mode (test mode opens the gate).
  request_held: assert property (
    @(posedge pclk) disable iff (test_mode)
      request |=> $stable({request_address, request_write, request_data})
  ) else $error("held request changed while the core could still take it");

  // run the four-phase handshake
  always_ff @(posedge pclk) begin
    if (prst) begin
      busy <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
    else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (start) begin
        if (ready_sync) begin
          busy <= 1'b1;
        end
        else begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end
      else if (busy) begin
        if (!ready_sync) begin
          busy <= 1'b0;
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end
        else if (request && acknowledge_sync) begin
          busy <= 1'b0;
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= response_error ? 32'd0 : response_data;
        end
        else if (!request && !acknowledge_sync) begin
          request <= 1'b1;
        end
      end
    end
  end

endmodule
