// ----------------------------------------------------------------------------
// xae_accum.sv  Output accumulators, rescale and accumulate on 16 lanes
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
  input  logic         new_max,
  input  logic [8:0]   weight,

  // State
  input  logic [767:0] prefetch_output,
  output logic [767:0] output_state,

  // Multipliers lent to the normalizer
  input  logic [15:0]  norm_multiply,
  input  logic [7:0]   norm_multiplier,
  input  logic [127:0] norm_multiplicand,
  output logic [255:0] norm_product
);

  // Element j is rescaled in the first cycle of a pair and element j+16 in
  // the second. Each element is a loop of two register stages, the multiply
  // and then the add with saturation.

  logic         upper_valid;
  logic         upper_write;
  logic         value_clk;
  logic         lower_clk;
  logic         upper_clk;
  logic [255:0] value_vector;

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_valid <= 1'b0;
      upper_write <= 1'b0;
    end else begin
      upper_valid <= weight_valid;
      upper_write <= upper_valid;
    end
  end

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

  xae_clock_gate u_lower_gate (
    .clk       (clk),
    .enable    (upper_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (lower_clk)
  );

  xae_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (upper_write),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (upper_clk)
  );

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
    !((|norm_multiply) && (weight_valid || upper_valid)));

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic signed [23:0] lower_result;
    logic signed [23:0] upper_result;
    logic signed [23:0] lower_prefetch;
    logic signed [23:0] upper_prefetch;
    logic signed [7:0]  lower_value;
    logic signed [7:0]  upper_value;
    logic signed [23:0] state_operand;
    logic signed [7:0]  value_element;
    logic signed [23:0] multiplicand;
    logic signed [31:0] product;
    logic signed [23:0] state_addend;
    logic signed [15:0] value_addend;
    logic signed [24:0] total;
    logic signed [23:0] saturated;
    logic         [7:0] lane_weight;
    logic               keep_lower_running;
    logic               keep_lower_prefetch;
    logic               keep_upper_running;
    logic               keep_upper_prefetch;
    logic               scale_lower_running;
    logic               scale_lower_prefetch;
    logic               scale_upper_running;
    logic               scale_upper_prefetch;
    logic               weigh_lower;
    logic               weigh_upper;

    assign lower_prefetch = prefetch_output[24*lane+23 -: 24];
    assign upper_prefetch = prefetch_output[24*lane+407 -: 24];
    assign lower_value    = value_vector[8*lane+7 -: 8];
    assign upper_value    = value_vector[8*lane+135 -: 8];

    // Operand selects
    // Each lane registers its own selects a cycle ahead, from the pair in the
    // softmax stage for the lower elements and from the weighted pair for
    // the upper ones. One set of registers for all sixteen lanes missed
    // setup by 105 ps at SS in run clean-7951471, and the keep attribute
    // stops synthesis from merging the copies. The keep selects give the
    // state that a held maximum adds to, and the scale selects the state
    // that a rising maximum multiplies. A fresh tile's first pair selects no
    // state, which gives the initial state of zero.
    (* keep *) always_ff @(posedge clk) begin
      keep_lower_running   <= score_valid & ~score_first;
      keep_lower_prefetch  <= score_valid & score_first & ~tile_fresh;
      keep_upper_running   <= weight_valid & ~weight_first;
      keep_upper_prefetch  <= weight_valid & weight_first & ~tile_fresh;
      scale_lower_running  <= score_valid & ~score_first & score_rise;
      scale_lower_prefetch <= score_valid & score_first & ~tile_fresh & score_rise;
      scale_upper_running  <= weight_valid & ~weight_first & new_max;
      scale_upper_prefetch <= weight_valid & weight_first & ~tile_fresh & new_max;
      weigh_lower          <= score_valid & ~score_rise;
      weigh_upper          <= weight_valid & ~new_max;
    end

    // The normalizer only runs after the frame's last pair, so it borrows the
    // lane multipliers instead of holding sixteen of its own
    assign lane_weight = norm_multiply[lane] ? norm_multiplier : weight[7:0];

    // Operand selection
    assign state_operand = ({24{keep_lower_running}} & lower_result)
                         | ({24{keep_lower_prefetch}} & lower_prefetch)
                         | ({24{keep_upper_running}} & upper_result)
                         | ({24{keep_upper_prefetch}} & upper_prefetch);

    assign value_element = upper_valid ? upper_value : lower_value;

    // Stage one
    // A rising maximum scales the state by the weight and adds 256 v. A held
    // maximum keeps the state and adds the weight times v, on the same
    // multiplier.
    assign multiplicand = ({24{scale_lower_running}} & lower_result)
                        | ({24{scale_lower_prefetch}} & lower_prefetch)
                        | ({24{scale_upper_running}} & upper_result)
                        | ({24{scale_upper_prefetch}} & upper_prefetch)
                        | ({24{weigh_lower}} & 24'(lower_value))
                        | ({24{weigh_upper}} & 24'(upper_value))
                        | {16'd0, {8{norm_multiply[lane]}} & norm_multiplicand[8*lane+7 -: 8]};

    xae_accum_multiply u_multiply (
      .multiplicand (multiplicand),
      .multiplier   (lane_weight),
      .product      (product)
    );

    assign norm_product[16*lane+15 -: 16] = product[15:0];

    always_ff @(posedge clk) begin
      state_addend <= new_max ? product[31:8] : state_operand;
      if (new_max | weight[8]) begin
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

    always_ff @(posedge lower_clk) begin
      lower_result <= saturated;
    end

    always_ff @(posedge upper_clk) begin
      upper_result <= saturated;
    end

    assign output_state[24*lane+23 -: 24]  = lower_result;
    assign output_state[24*lane+407 -: 24] = upper_result;
  end

endmodule
