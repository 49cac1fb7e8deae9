// ----------------------------------------------------------------------------
// xae_accum.sv  Output accumulators, rescale and accumulate on 16 lanes
// ----------------------------------------------------------------------------

module xae_accum (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // Value of the pair
  input  logic         value_load,
  input  logic [255:0] value_rdata,

  // Weight of the pair
  input  logic         weight_valid,
  input  logic         weight_first,
  input  logic         new_max,
  input  logic [8:0]   weight,
  input  logic         tile_fresh,

  // State
  input  logic [767:0] prefetch_output,
  output logic [767:0] output_state,

  // Multipliers lent to the normalizer
  input  logic         norm_multiply,
  input  logic [7:0]   norm_multiplier,
  input  logic [127:0] norm_multiplicand,
  output logic [255:0] norm_product
);

  // Element j is rescaled in the first cycle of a pair and element j+16 in
  // the second. Each element is a loop of two register stages, the multiply
  // and then the add with saturation.

  logic         lower_write;
  logic [7:0]   lane_weight;
  logic         upper_valid;
  logic         upper_first;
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

  always_ff @(posedge clk) begin
    upper_first <= weight_first;
  end

  assign lower_write = upper_valid;

  // Operand source. A fresh tile's first pair selects none of them, which
  // gives the initial state of zero.
  logic select_lower_running;
  logic select_lower_prefetch;
  logic select_upper_running;
  logic select_upper_prefetch;

  assign select_lower_running  = ~upper_valid & ~weight_first;
  assign select_lower_prefetch = ~upper_valid & weight_first & ~tile_fresh;
  assign select_upper_running  = upper_valid & ~upper_first;
  assign select_upper_prefetch = upper_valid & upper_first & ~tile_fresh;

  // The normalizer only runs after the frame's last pair, so it borrows the
  // lane multipliers instead of holding sixteen of its own
  assign lane_weight = norm_multiply ? norm_multiplier : weight[7:0];

  // --------------------------------------------------------------------------
  // Register groups
  // --------------------------------------------------------------------------

  xae_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (value_load),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (value_clk)
  );

  xae_clock_gate u_lower_gate (
    .clk       (clk),
    .enable    (lower_write),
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

  // Checks
  lend_idle : assert property (@(posedge clk) disable iff (reset)
    !(norm_multiply && (weight_valid || upper_valid)));

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic signed [23:0] state_operand;
    logic signed [7:0]  value_element;
    logic signed [23:0] multiplicand;
    logic signed [31:0] product;
    logic signed [23:0] state_addend;
    logic signed [15:0] value_addend;
    logic signed [24:0] total;
    logic signed [23:0] saturated;
    logic signed [23:0] lower_result;
    logic signed [23:0] upper_result;

    // Operand selection
    assign state_operand = ({24{select_lower_running}} & lower_result)
                         | ({24{select_lower_prefetch}} & prefetch_output[24*lane+23 -: 24])
                         | ({24{select_upper_running}} & upper_result)
                         | ({24{select_upper_prefetch}} & prefetch_output[24*lane+407 -: 24]);
    assign value_element = upper_valid ? value_vector[8*lane+135 -: 8] : value_vector[8*lane+7 -: 8];

    // Stage one
    // A rising maximum scales the state by the weight and adds 256 v. A held
    // maximum keeps the state and adds the weight times v, on the same
    // multiplier.
    always_comb begin
      if (norm_multiply) begin
        multiplicand = {16'd0, norm_multiplicand[8*lane+7 -: 8]};
      end else if (new_max) begin
        multiplicand = state_operand;
      end else begin
        multiplicand = 24'(value_element);
      end
    end

    assign product = multiplicand * $signed({1'b0, lane_weight});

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
