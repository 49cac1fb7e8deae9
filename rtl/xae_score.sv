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
  logic [12:0] step;
  logic [5:0]  query;
  logic [4:0]  token;
  logic [1:0]  phase;
  logic        current_buffer;
  logic        next_buffer;
  logic        tile_last;
  logic        fresh_pending;
  logic        issue;
  logic        tile_end;
  logic        pair_first;
  logic        pair_last;
  logic        pair_tile_end;

  assign query = step[12:7];
  assign token = step[6:2];
  assign phase = step[1:0];

  assign issue         = running & (phase == 2'd0);
  assign pair_first    = (token == 5'd0);
  assign pair_last     = (token == 5'd31);
  assign pair_tile_end = pair_last & (query == 6'd63);
  assign tile_end      = running & (phase == 2'd3) & pair_tile_end;

  // A tile starts in the cycle after the last pair of the one before it
  assign tile_start   = buffer_full[next_buffer] & (~running | tile_end);
  assign start_buffer = next_buffer;

  // The step counter wraps to zero at the end of a tile and rests there
  always_ff @(posedge clk) begin
    if (reset) begin
      running        <= 1'b0;
      step           <= 13'd0;
      next_buffer    <= 1'b0;
      current_buffer <= 1'b0;
      fresh_pending  <= 1'b1;
      tile_fresh     <= 1'b0;
      tile_last      <= 1'b0;
    end else begin
      if (running) begin
        step <= step + 13'd1;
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

  logic [7:1] stage_valid;
  logic [7:1] stage_first;
  logic [7:1] stage_last;
  logic [6:1] stage_tile_end;
  logic [7:1] stage_frame_end;
  logic [5:0] issued_address;
  logic [5:0] value_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[6:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_first     <= {stage_first[6:1], pair_first};
    stage_last      <= {stage_last[6:1], pair_last};
    stage_tile_end  <= {stage_tile_end[5:1], pair_tile_end};
    stage_frame_end <= {stage_frame_end[6:1], pair_tile_end & tile_last};
  end

  // The value is read in the third cycle of the pair after its key, when
  // the key address register already holds the next pair's
  always_ff @(posedge clk) begin
    if (issue) begin
      issued_address <= key_read_address;
    end
    if (stage_valid[3]) begin
      value_address <= issued_address;
    end
  end

  assign value_read         = stage_valid[6];
  assign value_read_address = value_address;

  // The buffer is free once its last value has been read
  assign tile_free   = stage_valid[6] & stage_tile_end[6];
  assign free_buffer = value_address[5];

  assign score_valid     = stage_valid[7];
  assign score_first     = stage_first[7];
  assign score_last      = stage_last[7];
  assign score_frame_end = stage_frame_end[7];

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

  // Elements 8n to 8n+7 in cycle n of a pair. The quarter number is
  // registered a cycle ahead, so that the operand multiplexers see a
  // flip-flop on their select.
  logic [1:0]   quarter;
  logic [63:0]  query_quarter;
  logic [63:0]  key_quarter;
  logic [67:0]  pair_sum_next;
  logic [67:0]  pair_sum;

  always_ff @(posedge clk) begin
    quarter <= {stage_valid[3] | stage_valid[4], stage_valid[2] | stage_valid[4]};
  end

  assign query_quarter = query_vector[64*quarter +: 64];
  assign key_quarter   = key_vector[64*quarter +: 64];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    xae_score_pair u_pair (
      .query_even (query_quarter[16*pair+7 -: 8]),
      .key_even   (key_quarter[16*pair+7 -: 8]),
      .query_odd  (query_quarter[16*pair+15 -: 8]),
      .key_odd    (key_quarter[16*pair+15 -: 8]),
      .pair_sum   (pair_sum_next[17*pair+16 -: 17])
    );
  end

  always_ff @(posedge clk) begin
    pair_sum <= pair_sum_next;
  end

  // --------------------------------------------------------------------------
  // Adder tree and score scaling
  // --------------------------------------------------------------------------

  // The first three quarters add up in partial_sum, and the fourth joins
  // them on the way to the score register
  logic signed [18:0] quarter_sum;
  logic signed [19:0] partial_sum;
  logic signed [19:0] partial_operand;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] dot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [12:0] scaled;

  always_comb begin
    quarter_sum = 19'sd0;
    for (int pair = 0; pair < 4; pair++) begin
      quarter_sum = quarter_sum + 19'($signed(pair_sum[17*pair+16 -: 17]));
    end
  end

  assign partial_operand = stage_valid[3] ? 20'sd0 : partial_sum;

  always_ff @(posedge clk) begin
    partial_sum <= partial_operand + 20'(quarter_sum);
  end

  assign dot    = 21'(partial_sum) + 21'(quarter_sum);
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
