// ----------------------------------------------------------------------------
// xae_slice.sv  Attention partition for 64 queries
// ----------------------------------------------------------------------------

module xae_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   slice_id,

  // Broadcast
  input  logic         bcast_in_valid,
  input  logic [1:0]   bcast_in_kind,
  input  logic [8:0]   bcast_in_index,
  input  logic         bcast_in_last,
  input  logic [255:0] bcast_in_data,
  output logic         bcast_out_valid,
  output logic [1:0]   bcast_out_kind,
  output logic [8:0]   bcast_out_index,
  output logic         bcast_out_last,
  output logic [255:0] bcast_out_data,

  // Tile credit
  input  logic         credit_in,
  output logic         credit_out,

  // Row chain
  input  logic         row_in_valid,
  output logic         row_in_ready,
  input  logic         row_in_half,
  input  logic [8:0]   row_in_index,
  input  logic [255:0] row_in_data,
  output logic         row_out_valid,
  input  logic         row_out_ready,
  output logic         row_out_half,
  output logic [8:0]   row_out_index,
  output logic [255:0] row_out_data,

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Scan chains are stitched in by the flow
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // --------------------------------------------------------------------------
  // Signals between units
  // --------------------------------------------------------------------------

  logic [1:0]   buffer_full;
  logic [1:0]   buffer_last;
  logic         tile_start;
  logic         start_buffer;
  logic         tile_free;
  logic         free_buffer;
  logic         tile_fresh;
  logic         rows_done;

  logic         query_read;
  logic [5:0]   query_read_address;
  logic         key_read;
  logic [5:0]   key_read_address;
  logic         value_read;
  logic [5:0]   value_read_address;

  logic         query_ce;
  logic         query_we;
  logic [5:0]   query_addr;
  logic [255:0] query_rdata;
  logic         key_ce;
  logic         key_we;
  logic [5:0]   key_addr;
  logic [255:0] key_rdata;
  logic [255:0] write_data;
  logic         value_ce;
  logic         value_we;
  logic [5:0]   value_addr;
  logic [255:0] value_rdata;

  logic         prefetch_read;
  logic [5:0]   prefetch_query;
  logic [5:0]   finished_query;
  logic         score_valid;
  logic         score_first;
  logic         score_last;
  logic         score_frame_end;
  logic [11:0]  score;
  logic         score_rise;

  logic         weight_valid;
  logic         weight_first;
  logic [8:0]   weight;
  logic [15:0]  sum;
  logic [11:0]  max_final;
  logic [767:0] output_state;

  logic         state_ce;
  logic         state_we;
  logic [5:0]   state_addr;
  logic [767:0] state_wdata;
  logic [767:0] state_rdata;
  logic [27:0]  maxsum_wdata;
  logic [27:0]  maxsum_rdata;
  logic [767:0] prefetch_output;
  logic [11:0]  prefetch_max;
  logic [15:0]  prefetch_sum;
  logic         drain_start;

  logic         final_read;
  logic [5:0]   final_read_query;
  logic [7:0]   norm_multiply;
  logic [7:0]   norm_multiplier;
  logic [127:0] norm_multiplicand;
  logic [255:0] norm_product;
  logic         own_take;
  logic         own_busy;
  logic         own_valid;
  logic         own_half;
  logic [5:0]   own_query;
  logic [255:0] own_data;

  // --------------------------------------------------------------------------
  // Broadcast and tile loading
  // --------------------------------------------------------------------------

  xae_bcast_stage u_bcast_stage (
    .clk       (clk),
    .reset     (reset),
    .test_mode (test_mode),
    .in_valid  (bcast_in_valid),
    .in_kind   (bcast_in_kind),
    .in_index  (bcast_in_index),
    .in_last   (bcast_in_last),
    .in_data   (bcast_in_data),
    .out_valid (bcast_out_valid),
    .out_kind  (bcast_out_kind),
    .out_index (bcast_out_index),
    .out_last  (bcast_out_last),
    .out_data  (bcast_out_data)
  );

  xae_tile_loader u_tile_loader (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .slice_id           (slice_id),
    .beat_valid         (bcast_out_valid),
    .beat_kind          (bcast_out_kind),
    .beat_index         (bcast_out_index),
    .beat_last          (bcast_out_last),
    .beat_data          (bcast_out_data),
    .credit_in          (credit_in),
    .credit_out         (credit_out),
    .rows_done          (rows_done),
    .buffer_full        (buffer_full),
    .buffer_last        (buffer_last),
    .tile_start         (tile_start),
    .start_buffer       (start_buffer),
    .tile_free          (tile_free),
    .free_buffer        (free_buffer),
    .query_read         (query_read),
    .query_read_address (query_read_address),
    .key_read           (key_read),
    .key_read_address   (key_read_address),
    .value_read         (value_read),
    .value_read_address (value_read_address),
    .query_ce           (query_ce),
    .query_we           (query_we),
    .query_addr         (query_addr),
    .key_ce             (key_ce),
    .key_we             (key_we),
    .key_addr           (key_addr),
    .value_ce           (value_ce),
    .value_we           (value_we),
    .value_addr         (value_addr),
    .write_data         (write_data)
  );

  // --------------------------------------------------------------------------
  // Query, key and value memories
  // --------------------------------------------------------------------------

  xae_sram_64x256 u_query_mem (
    .clk   (clk),
    .ce    (query_ce),
    .we    (query_we),
    .addr  (query_addr),
    .wdata (write_data),
    .rdata (query_rdata)
  );

  xae_sram_64x256 u_key_mem (
    .clk   (clk),
    .ce    (key_ce),
    .we    (key_we),
    .addr  (key_addr),
    .wdata (write_data),
    .rdata (key_rdata)
  );

  xae_sram_64x256 u_value_mem (
    .clk   (clk),
    .ce    (value_ce),
    .we    (value_we),
    .addr  (value_addr),
    .wdata (write_data),
    .rdata (value_rdata)
  );

  // --------------------------------------------------------------------------
  // Scoring, softmax and accumulation
  // --------------------------------------------------------------------------

  xae_score u_score (
    .clk                (clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .buffer_full        (buffer_full),
    .buffer_last        (buffer_last),
    .tile_start         (tile_start),
    .start_buffer       (start_buffer),
    .tile_free          (tile_free),
    .free_buffer        (free_buffer),
    .tile_fresh         (tile_fresh),
    .query_read         (query_read),
    .query_read_address (query_read_address),
    .key_read           (key_read),
    .key_read_address   (key_read_address),
    .value_read         (value_read),
    .value_read_address (value_read_address),
    .query_rdata        (query_rdata),
    .key_rdata          (key_rdata),
    .prefetch_read      (prefetch_read),
    .prefetch_query     (prefetch_query),
    .finished_query     (finished_query),
    .score_valid        (score_valid),
    .score_first        (score_first),
    .score_last         (score_last),
    .score_frame_end    (score_frame_end),
    .score              (score)
  );

  xae_softmax u_softmax (
    .clk          (clk),
    .reset        (reset),
    .score_valid  (score_valid),
    .score_first  (score_first),
    .score_last   (score_last),
    .score        (score),
    .tile_fresh   (tile_fresh),
    .score_rise   (score_rise),
    .prefetch_max (prefetch_max),
    .prefetch_sum (prefetch_sum),
    .weight_valid (weight_valid),
    .weight_first (weight_first),
    .weight       (weight),
    .sum          (sum),
    .max_final    (max_final)
  );

  xae_accum u_accum (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .score_valid       (score_valid),
    .score_first       (score_first),
    .score_rise        (score_rise),
    .tile_fresh        (tile_fresh),
    .value_rdata       (value_rdata),
    .weight_valid      (weight_valid),
    .weight_first      (weight_first),
    .weight            (weight),
    .prefetch_output   (prefetch_output),
    .output_state      (output_state),
    .norm_multiply     (norm_multiply),
    .norm_multiplier   (norm_multiplier),
    .norm_multiplicand (norm_multiplicand),
    .norm_product      (norm_product)
  );

  // --------------------------------------------------------------------------
  // State memories
  // --------------------------------------------------------------------------

  xae_state_io u_state_io (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .prefetch_read   (prefetch_read),
    .prefetch_query  (prefetch_query),
    .score_valid     (score_valid),
    .score_last      (score_last),
    .score_frame_end (score_frame_end),
    .finished_query  (finished_query),
    .output_state    (output_state),
    .sum             (sum),
    .max_final       (max_final),
    .drain_start     (drain_start),
    .norm_read       (final_read),
    .norm_query      (final_read_query),
    .state_ce        (state_ce),
    .state_we        (state_we),
    .state_addr      (state_addr),
    .state_wdata     (state_wdata),
    .maxsum_wdata    (maxsum_wdata),
    .state_rdata     (state_rdata),
    .maxsum_rdata    (maxsum_rdata),
    .prefetch_output (prefetch_output),
    .prefetch_max    (prefetch_max),
    .prefetch_sum    (prefetch_sum)
  );

  xae_sram_64x256 u_state_mem0 (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata[255:0]),
    .rdata (state_rdata[255:0])
  );

  xae_sram_64x256 u_state_mem1 (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata[511:256]),
    .rdata (state_rdata[511:256])
  );

  xae_sram_64x256 u_state_mem2 (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata[767:512]),
    .rdata (state_rdata[767:512])
  );

  xae_sram_64x28 u_maxsum_mem (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (maxsum_wdata),
    .rdata (maxsum_rdata)
  );

  // --------------------------------------------------------------------------
  // Normalization and row chain
  // --------------------------------------------------------------------------

  xae_norm u_norm (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .drain_start       (drain_start),
    .final_read        (final_read),
    .final_read_query  (final_read_query),
    .state_rdata       (state_rdata),
    .sum_rdata         (maxsum_rdata[27:12]),
    .norm_multiply     (norm_multiply),
    .norm_multiplier   (norm_multiplier),
    .norm_multiplicand (norm_multiplicand),
    .norm_product      (norm_product),
    .own_take          (own_take),
    .own_busy          (own_busy),
    .own_valid         (own_valid),
    .own_half          (own_half),
    .own_query         (own_query),
    .own_data          (own_data)
  );

  xae_row_stage u_row_stage (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .slice_id      (slice_id),
    .row_in_valid  (row_in_valid),
    .row_in_ready  (row_in_ready),
    .row_in_half   (row_in_half),
    .row_in_index  (row_in_index),
    .row_in_data   (row_in_data),
    .own_busy      (own_busy),
    .own_valid     (own_valid),
    .own_half      (own_half),
    .own_query     (own_query),
    .own_data      (own_data),
    .own_take      (own_take),
    .row_out_valid (row_out_valid),
    .row_out_ready (row_out_ready),
    .row_out_half  (row_out_half),
    .row_out_index (row_out_index),
    .row_out_data  (row_out_data),
    .rows_done     (rows_done)
  );

endmodule
