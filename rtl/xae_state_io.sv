// ----------------------------------------------------------------------------
// xae_state_io.sv  Query state prefetch, store and final reads
// ----------------------------------------------------------------------------

module xae_state_io (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // Prefetch of the next query
  input  logic         prefetch_read,
  input  logic [5:0]   prefetch_query,

  // Store of the finished query
  input  logic         score_valid,
  input  logic         score_last,
  input  logic         score_frame_end,
  input  logic [5:0]   finished_query,
  input  logic [767:0] output_state,
  input  logic [15:0]  sum,
  input  logic [11:0]  max_final,
  output logic         drain_start,

  // Final reads
  input  logic         norm_read,
  input  logic [5:0]   norm_query,

  // Memory ports, shared by the three output state memories and the
  // maximum and sum memory
  output logic         state_ce,
  output logic         state_we,
  output logic [5:0]   state_addr,
  output logic [767:0] state_wdata,
  output logic [27:0]  maxsum_wdata,
  input  logic [767:0] state_rdata,
  input  logic [27:0]  maxsum_rdata,

  // Prefetch register
  output logic [767:0] prefetch_output,
  output logic [11:0]  prefetch_max,
  output logic [15:0]  prefetch_sum
);

  // The store takes place in the one cycle in which the accumulators hold
  // every element of the finished query. The last three quarters have had
  // their last update, and the first quarter takes the next query's first
  // update at the end of that cycle, so the accumulators serve as the
  // write-back register.
  logic [6:1] store_stage;
  logic [6:1] frame_end_stage;
  logic       store;
  logic       prefetch_load;
  logic       prefetch_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_stage   <= 6'd0;
      prefetch_load <= 1'b0;
    end else begin
      store_stage   <= {store_stage[5:1], score_valid & score_last};
      prefetch_load <= prefetch_read;
    end
  end

  always_ff @(posedge clk) begin
    frame_end_stage <= {frame_end_stage[5:1], score_frame_end};
  end

  assign store       = store_stage[6];
  assign drain_start = store & frame_end_stage[6];

  // Memory ports
  assign state_ce     = prefetch_read | store | norm_read;
  assign state_we     = store;
  assign state_wdata  = output_state;
  assign maxsum_wdata = {sum, max_final};

  always_comb begin
    if (store) begin
      state_addr = finished_query;
    end else if (norm_read) begin
      state_addr = norm_query;
    end else begin
      state_addr = prefetch_query;
    end
  end

  // Prefetch register
  xae_clock_gate u_prefetch_gate (
    .clk       (clk),
    .enable    (prefetch_load),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_output <= state_rdata;
    prefetch_sum    <= maxsum_rdata[27:12];
    prefetch_max    <= maxsum_rdata[11:0];
  end

  // Checks. They start at the first reset, since until one has acted the
  // registers hold arbitrary values. checks_on drives nothing but the
  // assertions, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  one_access : assert property (@(posedge clk) disable iff (reset || !checks_on)
    !((prefetch_read && store) || (prefetch_read && norm_read) || (store && norm_read)));

endmodule
