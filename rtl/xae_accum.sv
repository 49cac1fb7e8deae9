// ----------------------------------------------------------------------------
// xae_accum.sv  Output accumulators, rescale and accumulate on 8 lanes
// ----------------------------------------------------------------------------

module xae_accum (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // Pair in the softmax stage
  input  logic         score_valid,
  input  logic         score_first,
  input  logic         score_rise,
  input  logic         tile_fresh,

  // Value of the pair
  input  logic [255:0] value_rdata,

  // Weight of the pair
  input  logic         weight_valid,
  input  logic         weight_first,
  input  logic [8:0]   weight,

  // State
  input  logic [767:0] prefetch_output,
  output logic [767:0] output_state,

  // Multipliers lent to the normalizer
  input  logic [7:0]   norm_multiply,
  input  logic [7:0]   norm_multiplier,
  input  logic [127:0] norm_multiplicand,
  output logic [255:0] norm_product
);

  // Lane l rescales element l + 8n in cycle n of a pair. Each element is a
  // loop of two register stages, the multiply and then the add with
  // saturation, and is updated once every four cycles.

  // --------------------------------------------------------------------------
  // Quarter timing
  // --------------------------------------------------------------------------

  // stage_valid[n] is high in the cycle in which quarter n - 1 is written
  // and quarter n, if any, is multiplied
  logic [4:1]   stage_valid;
  logic [3:0]   select_load;
  logic [3:0]   result_clk;
  logic         value_clk;
  logic [255:0] value_vector;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[3:1], weight_valid};
    end
  end

  // Selects are registered in the cycle before their quarter's multiply
  assign select_load = {stage_valid[2:1], weight_valid, score_valid};

  // --------------------------------------------------------------------------
  // Register groups
  // --------------------------------------------------------------------------

  xae_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (score_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (value_clk)
  );

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    xae_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (stage_valid[quarter+1]),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (result_clk[quarter])
    );
  end

  always_ff @(posedge value_clk) begin
    value_vector <= value_rdata;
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

  lend_idle : assert property (@(posedge clk) disable iff (reset || !checks_on)
    !((|norm_multiply) && (weight_valid || (|stage_valid))));

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [3:0][23:0]   result;
    logic signed [23:0] state_operand;
    logic signed [7:0]  value_element;
    logic signed [23:0] pair_operand;
    logic signed [23:0] lend_operand;
    logic signed [23:0] multiplicand;
    logic signed [31:0] product;
    logic signed [23:0] state_addend;
    logic signed [15:0] value_addend;
    logic signed [24:0] total;
    logic signed [23:0] saturated;
    logic         [7:0] lane_weight;
    logic         [3:0] take_running;
    logic         [3:0] take_prefetch;
    logic         [3:0] take_value;
    logic               rise;

    // Operand selects
    // Each lane registers its own selects a cycle ahead. One set of
    // registers for all lanes missed setup by 105 ps at SS in run
    // clean-7951471, and the keep attribute stops synthesis from merging
    // the copies. The first pair of a fresh tile selects no state, which
    // gives the initial state of zero.
    (* keep *) always_ff @(posedge clk) begin
      take_running[0]  <= score_valid & ~score_first;
      take_prefetch[0] <= score_valid & score_first & ~tile_fresh;
      for (int quarter = 1; quarter < 4; quarter++) begin
        take_running[quarter]  <= select_load[quarter] & ~weight_first;
        take_prefetch[quarter] <= select_load[quarter] & weight_first & ~tile_fresh;
      end
      take_value <= select_load;
      if (score_valid) begin
        rise <= score_rise;
      end
    end

    // Operand selection
    always_comb begin
      state_operand = 24'sd0;
      value_element = 8'sd0;
      for (int quarter = 0; quarter < 4; quarter++) begin
        state_operand = state_operand
                      | ({24{take_running[quarter]}} & result[quarter])
                      | ({24{take_prefetch[quarter]}} & prefetch_output[192*quarter+24*lane+23 -: 24]);
        value_element = value_element | ({8{take_value[quarter]}} & value_vector[64*quarter+8*lane+7 -: 8]);
      end
    end

    // The normalizer only runs after the frame's last pair, so it borrows the
    // lane multipliers instead of holding its own. It packs two mantissas
    // 16 bits apart into one multiplicand.
    assign lane_weight = norm_multiply[lane] ? norm_multiplier : weight[7:0];

    // Stage one
    // A rising maximum scales the state by the weight and adds 256 v. A held
    // maximum keeps the state and adds the weight times v, on the same
    // multiplier.
    assign lend_operand = {24{norm_multiply[lane]}} & {norm_multiplicand[16*lane+15 -: 8], 8'd0, norm_multiplicand[16*lane+7 -: 8]};
    assign pair_operand = rise ? state_operand : 24'(value_element);
    assign multiplicand = pair_operand | lend_operand;

    xae_accum_multiply u_multiply (
      .multiplicand (multiplicand),
      .multiplier   (lane_weight),
      .product      (product)
    );

    assign norm_product[32*lane+31 -: 32] = product;

    always_ff @(posedge clk) begin
      state_addend <= rise ? product[31:8] : state_operand;
      if (rise | weight[8]) begin
        value_addend <= {value_element, 8'd0};
      end else begin
        value_addend <= product[15:0];
      end
    end

    // Stage two
    assign total = 25'(state_addend) + 25'(value_addend);

    always_comb begin
      if (total[24] != total[23]) begin
        saturated = total[24] ? 24'sh800000 : 24'sh7fffff;
      end else begin
        saturated = total[23:0];
      end
    end

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_element
      logic [23:0] accumulator;

      always_ff @(posedge result_clk[quarter]) begin
        accumulator <= saturated;
      end

      assign result[quarter]                            = accumulator;
      assign output_state[192*quarter+24*lane+23 -: 24] = accumulator;
    end
  end

endmodule
