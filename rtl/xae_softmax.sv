// ----------------------------------------------------------------------------
// xae_softmax.sv  Running maximum, exponent function and running sum
// ----------------------------------------------------------------------------

module xae_softmax (
  input  logic        clk,
  input  logic        reset,

  // Score
  input  logic        score_valid,
  input  logic        score_first,
  input  logic        score_last,
  input  logic [11:0] score,
  input  logic        tile_fresh,
  output logic        score_rise,

  // Prefetched state of the query
  input  logic [11:0] prefetch_max,
  input  logic [15:0] prefetch_sum,

  // Weight of the pair
  output logic        weight_valid,
  output logic        weight_first,
  output logic [8:0]  weight,

  // Finished state
  output logic [15:0] sum,
  output logic [11:0] max_final
);

  // Initial maximum, -2048
  localparam logic [11:0] INITIAL_MAX = 12'h800;

  // --------------------------------------------------------------------------
  // Exponent table
  // --------------------------------------------------------------------------

  function automatic logic [8:0] power_table(input logic [3:0] fraction);
    case (fraction)
      4'd0:    power_table = 9'd256;
      4'd1:    power_table = 9'd245;
      4'd2:    power_table = 9'd235;
      4'd3:    power_table = 9'd225;
      4'd4:    power_table = 9'd215;
      4'd5:    power_table = 9'd206;
      4'd6:    power_table = 9'd197;
      4'd7:    power_table = 9'd189;
      4'd8:    power_table = 9'd181;
      4'd9:    power_table = 9'd173;
      4'd10:   power_table = 9'd166;
      4'd11:   power_table = 9'd159;
      4'd12:   power_table = 9'd152;
      4'd13:   power_table = 9'd146;
      4'd14:   power_table = 9'd140;
      default: power_table = 9'd134;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Maximum and exponent
  // --------------------------------------------------------------------------

  // Either the maximum rises, so alpha = E(m - s) and p = 256, or it holds,
  // so alpha = 256 and p = E(s - m). One exponent serves both cases.
  logic [11:0] running_max;
  logic [11:0] max_operand;
  logic        score_greater;
  logic [11:0] rise;
  logic [11:0] fall;
  logic [11:0] distance;
  logic [8:0]  exponent;
  logic        new_max;
  logic        weight_last;

  always_comb begin
    if (!score_first) begin
      max_operand = running_max;
    end else if (tile_fresh) begin
      max_operand = INITIAL_MAX;
    end else begin
      max_operand = prefetch_max;
    end
  end

  assign score_greater = $signed(score) > $signed(max_operand);
  assign rise          = score - max_operand;
  assign fall          = max_operand - score;
  assign distance      = score_greater ? rise : fall;
  assign score_rise    = score_greater;

  // E is zero from an integer part of 9 on
  always_comb begin
    if (distance[11:4] > 8'd8) begin
      exponent = 9'd0;
    end else begin
      exponent = power_table(distance[3:0]) >> distance[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      running_max  <= score_greater ? score : max_operand;
      new_max      <= score_greater;
      weight       <= exponent;
      weight_first <= score_first;
      weight_last  <= score_last;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_valid & weight_last) begin
      max_final <= running_max;
    end
  end

  // --------------------------------------------------------------------------
  // Sum loop
  // --------------------------------------------------------------------------

  // Two register stages, a multiply and then the add with its clamp. The
  // sum is written in the second cycle of the pair and read again in the
  // first cycle of the next pair.
  logic        sum_valid;
  logic [15:0] sum_operand;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] sum_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] sum_addend;
  logic [8:0]  sum_increment;
  logic [16:0] sum_total;

  always_comb begin
    if (!weight_first) begin
      sum_operand = sum;
    end else if (tile_fresh) begin
      sum_operand = 16'd0;
    end else begin
      sum_operand = prefetch_sum;
    end
  end

  assign sum_product = sum_operand * weight[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_addend    <= new_max ? sum_product[23:8] : sum_operand;
    sum_increment <= new_max ? 9'd256 : weight;
  end

  assign sum_total = {1'b0, sum_addend} + {8'd0, sum_increment};

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      sum <= sum_total[16] ? 16'hffff : sum_total[15:0];
    end
  end

endmodule
