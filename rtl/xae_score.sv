// ----------------------------------------------------------------------------
// xae_score.sv  Pair schedule, INT8 dot product lanes and score scaling
// ----------------------------------------------------------------------------

module xae_score (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // Tile buffers
  input  logic [1:0]   buffer_full,
  input  logic [1:0]   buffer_last,
  output logic         tile_start,
  output logic         start_buffer,
  output logic         tile_free,
  output logic         free_buffer,
  output logic         tile_fresh,

  // Memory reads
  output logic         query_read,
  output logic [5:0]   query_read_address,
  output logic         key_read,
  output logic [5:0]   key_read_address,
  output logic         value_read,
  output logic [5:0]   value_read_address,
  input  logic [255:0] query_rdata,
  input  logic [255:0] key_rdata,

  // State prefetch and store
  output logic         prefetch_read,
  output logic [5:0]   prefetch_query,
  output logic [5:0]   finished_query,

  // Score
  output logic         score_valid,
  output logic         score_first,
  output logic         score_last,
  output logic         score_frame_end,
  output logic [11:0]  score
);

  // --------------------------------------------------------------------------
  // Pair schedule
  // --------------------------------------------------------------------------

  logic        running;
  logic [11:0] step;
  logic [5:0]  query;
  logic [4:0]  token;
  logic        phase;
  logic        current_buffer;
  logic        next_buffer;
  logic        tile_last;
  logic        fresh_pending;
  logic        issue;
  logic        tile_end;
  logic        pair_first;
  logic        pair_last;
  logic        pair_tile_end;

  assign query = step[11:6];
  assign token = step[5:1];
  assign phase = step[0];

  assign issue         = running & ~phase;
  assign pair_first    = (token == 5'd0);
  assign pair_last     = (token == 5'd31);
  assign pair_tile_end = pair_last & (query == 6'd63);
  assign tile_end      = running & phase & pair_tile_end;

  // A tile starts in the cycle after the last pair of the one before it
  assign tile_start   = buffer_full[next_buffer] & (~running | tile_end);
  assign start_buffer = next_buffer;

  // The step counter wraps to zero at the end of a tile and rests there
  always_ff @(posedge clk) begin
    if (reset) begin
      running        <= 1'b0;
      step           <= 12'd0;
      next_buffer    <= 1'b0;
      current_buffer <= 1'b0;
      fresh_pending  <= 1'b1;
      tile_fresh     <= 1'b0;
      tile_last      <= 1'b0;
    end else begin
      if (running) begin
        step <= step + 12'd1;
      end
      if (tile_start) begin
        running        <= 1'b1;
        next_buffer    <= ~next_buffer;
        current_buffer <= next_buffer;
        tile_fresh     <= fresh_pending;
        tile_last      <= buffer_last[next_buffer];
        fresh_pending  <= buffer_last[next_buffer];
      end else if (tile_end) begin
        running <= 1'b0;
      end
    end
  end

  // Reads of the pair
  assign key_read           = issue;
  assign key_read_address   = {current_buffer, token};
  assign query_read         = issue & pair_first;
  assign query_read_address = query;

  // State prefetch for the next query, in the middle of the current one.
  // A fresh tile needs no state, and the frame's last tile has no successor.
  assign prefetch_read  = issue & (token == 5'd16) & ((query == 6'd63) ? ~tile_last : ~tile_fresh);
  assign prefetch_query = query + 6'd1;

  always_ff @(posedge clk) begin
    if (issue & pair_last) begin
      finished_query <= query;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  logic [5:1] stage_valid;
  logic [5:1] stage_first;
  logic [5:1] stage_last;
  logic [4:1] stage_tile_end;
  logic [5:1] stage_frame_end;
  logic [5:0] issued_address;
  logic [5:0] value_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_first     <= {stage_first[4:1], pair_first};
    stage_last      <= {stage_last[4:1], pair_last};
    stage_tile_end  <= {stage_tile_end[3:1], pair_tile_end};
    stage_frame_end <= {stage_frame_end[4:1], pair_tile_end & tile_last};
  end

  // Value address, two cycles per register
  always_ff @(posedge clk) begin
    if (issue) begin
      issued_address <= key_read_address;
    end
    if (stage_valid[2]) begin
      value_address <= issued_address;
    end
  end

  assign value_read         = stage_valid[4];
  assign value_read_address = value_address;

  // The buffer is free once its last value has been read
  assign tile_free   = stage_valid[4] & stage_tile_end[4];
  assign free_buffer = value_address[5];

  assign score_valid     = stage_valid[5];
  assign score_first     = stage_first[5];
  assign score_last      = stage_last[5];
  assign score_frame_end = stage_frame_end[5];

  // --------------------------------------------------------------------------
  // Query and key registers
  // --------------------------------------------------------------------------

  logic         query_clk;
  logic         key_clk;
  logic [255:0] query_vector;
  logic [255:0] key_vector;

  xae_clock_gate u_query_gate (
    .clk       (clk),
    .enable    (stage_valid[1] & stage_first[1]),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (query_clk)
  );

  xae_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (key_clk)
  );

  always_ff @(posedge query_clk) begin
    query_vector <= query_rdata;
  end

  always_ff @(posedge key_clk) begin
    key_vector <= key_rdata;
  end

  // --------------------------------------------------------------------------
  // Multiply lanes
  // --------------------------------------------------------------------------

  // Elements 0 to 15 in the first cycle of a pair, 16 to 31 in the second
  logic         upper_half;
  logic [135:0] pair_sum_next;
  logic [135:0] pair_sum;

  assign upper_half = stage_valid[3];

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic [7:0] query_even;
    logic [7:0] query_odd;
    logic [7:0] key_even;
    logic [7:0] key_odd;

    assign query_even = upper_half ? query_vector[16*pair+135 -: 8] : query_vector[16*pair+7 -: 8];
    assign query_odd  = upper_half ? query_vector[16*pair+143 -: 8] : query_vector[16*pair+15 -: 8];
    assign key_even   = upper_half ? key_vector[16*pair+135 -: 8] : key_vector[16*pair+7 -: 8];
    assign key_odd    = upper_half ? key_vector[16*pair+143 -: 8] : key_vector[16*pair+15 -: 8];

    xae_score_pair u_pair (
      .query_even (query_even),
      .key_even   (key_even),
      .query_odd  (query_odd),
      .key_odd    (key_odd),
      .pair_sum   (pair_sum_next[17*pair+16 -: 17])
    );
  end

  always_ff @(posedge clk) begin
    pair_sum <= pair_sum_next;
  end

  // --------------------------------------------------------------------------
  // Adder tree and score scaling
  // --------------------------------------------------------------------------

  logic signed [19:0] half_sum;
  logic signed [19:0] lower_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] dot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [12:0] scaled;

  always_comb begin
    half_sum = 20'sd0;
    for (int pair = 0; pair < 8; pair++) begin
      half_sum = half_sum + 20'($signed(pair_sum[17*pair+16 -: 17]));
    end
  end

  always_ff @(posedge clk) begin
    lower_sum <= half_sum;
  end

  assign dot    = 21'(lower_sum) + 21'(half_sum);
  assign scaled = dot[20:8];

  // Only an all -128 product sum reaches 2048
  always_ff @(posedge clk) begin
    if (~scaled[12] & scaled[11]) begin
      score <= 12'h7ff;
    end else begin
      score <= scaled[11:0];
    end
  end

endmodule
