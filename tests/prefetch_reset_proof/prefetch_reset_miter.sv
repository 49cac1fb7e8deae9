// ----------------------------------------------------------------------------
// prefetch_reset_miter.sv  The design's xae_state_io against the mutant that
// sets prefetch_load in reset
// ----------------------------------------------------------------------------

// Both copies take the same inputs. The proof shows that their outputs are
// equal in every cycle from the end of the first reset, under what the
// partition gives this unit:
//
// - The partition starts in reset, and a reset lasts at least two cycles.
//   The partition registers rst_n, which the top holds low for at least 32
//   clk cycles (block specification, section 6.2).
//
// - In a reset cycle after a reset cycle, the unit is asked for no read:
//   prefetch_read and norm_read are 0. Both come from registers that the
//   same reset clears (the score's running flag, the normalizer's draining
//   flag).
//
// - The memories keep their read data until the next read (section 5).
//
// Since every output is equal, the memories see the same accesses, and the
// rest of the partition the same values: the mutant changes nothing at the
// partition's ports under these conditions.

module prefetch_reset_miter (
  input  logic         clk,
  input  logic         reset,
  input  logic         prefetch_read,
  input  logic [5:0]   prefetch_query,
  input  logic         score_valid,
  input  logic         score_last,
  input  logic         score_frame_end,
  input  logic [5:0]   finished_query,
  input  logic [767:0] output_state,
  input  logic [15:0]  sum,
  input  logic [11:0]  max_final,
  input  logic         norm_read,
  input  logic [5:0]   norm_query,
  input  logic [767:0] state_rdata,
  input  logic [27:0]  maxsum_rdata
);

  logic         drain_start   [2];
  logic         state_ce      [2];
  logic         state_we      [2];
  logic [5:0]   state_addr    [2];
  logic [767:0] state_wdata   [2];
  logic [27:0]  maxsum_wdata  [2];
  logic [767:0] prefetch_output [2];
  logic [11:0]  prefetch_max  [2];
  logic [15:0]  prefetch_sum  [2];

  xae_state_io_design u_design (
    .clk (clk), .reset (reset), .test_mode (1'b0),
    .prefetch_read (prefetch_read), .prefetch_query (prefetch_query),
    .score_valid (score_valid), .score_last (score_last), .score_frame_end (score_frame_end),
    .finished_query (finished_query), .output_state (output_state), .sum (sum), .max_final (max_final),
    .drain_start (drain_start[0]), .norm_read (norm_read), .norm_query (norm_query),
    .state_ce (state_ce[0]), .state_we (state_we[0]), .state_addr (state_addr[0]),
    .state_wdata (state_wdata[0]), .maxsum_wdata (maxsum_wdata[0]),
    .state_rdata (state_rdata), .maxsum_rdata (maxsum_rdata),
    .prefetch_output (prefetch_output[0]), .prefetch_max (prefetch_max[0]), .prefetch_sum (prefetch_sum[0])
  );

  xae_state_io_mutant u_mutant (
    .clk (clk), .reset (reset), .test_mode (1'b0),
    .prefetch_read (prefetch_read), .prefetch_query (prefetch_query),
    .score_valid (score_valid), .score_last (score_last), .score_frame_end (score_frame_end),
    .finished_query (finished_query), .output_state (output_state), .sum (sum), .max_final (max_final),
    .drain_start (drain_start[1]), .norm_read (norm_read), .norm_query (norm_query),
    .state_ce (state_ce[1]), .state_we (state_we[1]), .state_addr (state_addr[1]),
    .state_wdata (state_wdata[1]), .maxsum_wdata (maxsum_wdata[1]),
    .state_rdata (state_rdata), .maxsum_rdata (maxsum_rdata),
    .prefetch_output (prefetch_output[1]), .prefetch_max (prefetch_max[1]), .prefetch_sum (prefetch_sum[1])
  );

  // ==========================================================================
  // Conditions
  // ==========================================================================

  logic [1:0]   age        = 2'd0;
  logic         was_reset  = 1'b0;
  logic         was_reset2 = 1'b0;
  logic         was_read   = 1'b0;
  logic [795:0] last_rdata = '0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) age <= age + 2'd1;
    was_reset  <= reset;
    was_reset2 <= was_reset;
    was_read   <= state_ce[0] & ~state_we[0];
    last_rdata <= {maxsum_rdata, state_rdata};
  end

  always_comb begin
    // in reset from the start, for at least two cycles each time
    if (age < 2'd2) assume (reset);
    if (age >= 2'd2 && was_reset && !was_reset2) assume (reset);
    // no read asked in a reset cycle that follows a reset cycle
    if (age >= 2'd1 && reset && was_reset) assume (!prefetch_read && !norm_read);
    // read data held until the next read
    if (age >= 2'd1 && !was_read) assume ({maxsum_rdata, state_rdata} == last_rdata);
  end

  // ==========================================================================
  // Equal outputs from the end of the first reset
  // ==========================================================================

  always_comb begin
    if (age >= 2'd2) begin
      assert (drain_start[0] == drain_start[1]);
      assert (state_ce[0] == state_ce[1]);
      assert (state_we[0] == state_we[1]);
      assert (state_addr[0] == state_addr[1]);
      assert (state_wdata[0] == state_wdata[1]);
      assert (maxsum_wdata[0] == maxsum_wdata[1]);
      assert (prefetch_output[0] == prefetch_output[1]);
      assert (prefetch_max[0] == prefetch_max[1]);
      assert (prefetch_sum[0] == prefetch_sum[1]);
    end
  end

endmodule
