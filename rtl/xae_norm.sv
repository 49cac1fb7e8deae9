// ----------------------------------------------------------------------------
// xae_norm.sv  Final state normalization to BF16 rows
// ----------------------------------------------------------------------------

module xae_norm (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // Final reads
  input  logic         drain_start,
  output logic         final_read,
  output logic [5:0]   final_read_query,
  input  logic [767:0] state_rdata,
  input  logic [15:0]  sum_rdata,

  // Lane multipliers of the accumulators
  output logic [7:0]   norm_multiply,
  output logic [7:0]   norm_multiplier,
  output logic [127:0] norm_multiplicand,
  input  logic [255:0] norm_product,

  // Row halves to the row stage
  input  logic         own_take,
  output logic         own_busy,
  output logic         own_valid,
  output logic         own_half,
  output logic [5:0]   own_query,
  output logic [255:0] own_data
);

  // --------------------------------------------------------------------------
  // Functions and tables
  // --------------------------------------------------------------------------

  function automatic logic [4:0] leading_zeros(input logic [23:0] value);
    leading_zeros = 5'd24;
    for (int position = 0; position < 24; position++) begin
      if (value[position]) begin
        leading_zeros = 5'(23 - position);
      end
    end
  endfunction

  // Position of the leading one of the sum, less 8
  function automatic logic [2:0] sum_position(input logic [7:0] value);
    sum_position = 3'd0;
    for (int position = 0; position < 8; position++) begin
      if (value[position]) begin
        sum_position = 3'(position);
      end
    end
  endfunction

  function automatic logic [8:0] reciprocal(input int mantissa);
    reciprocal = 9'(32768 / mantissa);
  endfunction

  // floor(32768 / ms) for ms = 128 to 255, indexed by the bits below the
  // leading one
  logic [8:0] reciprocal_table [128];

  for (genvar index = 0; index < 128; index++) begin : g_reciprocal
    assign reciprocal_table[index] = reciprocal(128 + index);
  end

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // The memories keep their read data until the next read, so the two
  // halves of a row are taken from them in turn and the next row is read
  // with the second half.
  logic       draining;
  logic [5:0] next_query;
  logic       read_valid;
  logic       read_half;
  logic [5:0] read_query;
  logic       advance;
  logic       consume;

  assign advance    = ~own_valid | own_take;
  assign consume    = advance & read_valid;
  assign final_read = draining & (~read_valid | (consume & read_half));

  assign final_read_query = next_query;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining   <= 1'b0;
      next_query <= 6'd0;
      read_valid <= 1'b0;
      read_half  <= 1'b0;
    end else begin
      if (drain_start) begin
        draining <= 1'b1;
      end else if (final_read & (next_query == 6'd63)) begin
        draining <= 1'b0;
      end
      if (final_read) begin
        next_query <= next_query + 6'd1;
        read_valid <= 1'b1;
        read_half  <= 1'b0;
      end else if (consume) begin
        read_valid <= ~read_half;
        read_half  <= ~read_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_read) begin
      read_query <= next_query;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  logic first_valid;
  logic second_valid;
  logic first_clk;
  logic second_clk;
  logic third_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      own_valid    <= 1'b0;
    end else if (advance) begin
      first_valid  <= read_valid;
      second_valid <= first_valid;
      own_valid    <= second_valid;
    end
  end

  assign own_busy = draining | read_valid | first_valid | second_valid | own_valid;

  // The lend select has a copy of first_valid for each lane, placed beside
  // its multiplier. One register for all lanes missed setup by 105 ps at SS
  // in run clean-7951471. The keep attribute stops synthesis from merging
  // the copies back into one.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lend
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        norm_multiply[lane] <= 1'b0;
      end else if (advance) begin
        norm_multiply[lane] <= read_valid;
      end
    end
  end

  xae_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (consume),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  xae_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (advance & first_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (second_clk)
  );

  xae_clock_gate u_third_gate (
    .clk       (clk),
    .enable    (advance & second_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (third_clk)
  );

  // --------------------------------------------------------------------------
  // Stage one, mantissas and reciprocal
  // --------------------------------------------------------------------------

  logic        first_half;
  logic [5:0]  first_query;
  logic [2:0]  first_shift;
  logic [8:0]  first_reciprocal;
  logic [2:0]  sum_top;
  logic [6:0]  sum_index;

  assign sum_top   = sum_position(sum_rdata[15:8]);
  assign sum_index = 7'(sum_rdata >> ({1'b0, sum_top} + 4'd1));

  always_ff @(posedge first_clk) begin
    first_half       <= read_half;
    first_query      <= read_query;
    first_shift      <= sum_top;
    first_reciprocal <= reciprocal_table[sum_index];
  end

  // --------------------------------------------------------------------------
  // Stage two, mantissa product
  // --------------------------------------------------------------------------

  logic       second_half;
  logic [5:0] second_query;
  logic [2:0] second_shift;
  logic [7:0] second_reciprocal;

  always_ff @(posedge second_clk) begin
    second_half       <= first_half;
    second_query      <= first_query;
    second_shift      <= first_shift;
    second_reciprocal <= first_reciprocal[7:0];
  end

  // The reciprocal is 256 only for ms = 128, and then the product is a shift
  assign norm_multiplier = first_reciprocal[7:0];

  // --------------------------------------------------------------------------
  // Stage three, rounding and packing
  // --------------------------------------------------------------------------

  always_ff @(posedge third_clk) begin
    own_half  <= second_half;
    own_query <= second_query;
  end

  // --------------------------------------------------------------------------
  // Element lanes
  // --------------------------------------------------------------------------

  // Element lane k of a half row takes the low product of multiplier lane k
  // for k < 8, and the high product of lane k - 8 otherwise
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [23:0] element;
    logic [23:0] magnitude;
    logic [4:0]  lead;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] aligned;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  first_mantissa;
    logic [4:0]  first_lead;
    logic        first_negative;
    logic [15:0] lent_product;
    logic [15:0] product;
    logic [15:6] second_product;
    logic        second_sticky;
    logic [4:0]  second_lead;
    logic        second_negative;
    logic [15:6] full_product;
    logic        top;
    logic [6:0]  fraction;
    logic        round_bit;
    logic        sticky;
    logic [7:0]  rounded;
    logic [7:0]  exponent;

    // Stage one
    assign element   = read_half ? state_rdata[24*lane+407 -: 24] : state_rdata[24*lane+23 -: 24];
    assign magnitude = element[23] ? -element : element;
    assign lead      = leading_zeros(magnitude);
    assign aligned   = magnitude << lead;

    always_ff @(posedge first_clk) begin
      first_mantissa <= aligned[23:16];
      first_lead     <= lead;
      first_negative <= element[23];
    end

    // Stage two
    if (lane < 8) begin : g_low
      assign lent_product = norm_product[32*lane+15 -: 16];
      assign norm_multiplicand[16*lane+7 -: 8] = first_mantissa;
    end else begin : g_high
      assign lent_product = norm_product[32*lane-225 -: 16];
      assign norm_multiplicand[16*lane-113 -: 8] = first_mantissa;
    end

    assign product = first_reciprocal[8] ? {first_mantissa, 8'd0} : lent_product;

    always_ff @(posedge second_clk) begin
      second_product  <= product[15:6];
      second_sticky   <= (product[5:0] != 6'd0);
      second_lead     <= first_lead;
      second_negative <= first_negative;
    end

    // Stage three
    // The high mantissa fills the multiplicand's sign bit, so the lane's
    // signed product lacks r * 2^24 whenever it is nonzero. The high
    // product takes r back in its upper byte here, where the cycle has room
    // for the add. A zero element has lead 24 and needs no correction.
    if (lane < 8) begin : g_exact
      assign full_product = second_product;
    end else begin : g_corrected
      logic [7:0] correction;

      assign correction   = (second_lead == 5'd24) ? 8'd0 : second_reciprocal;
      assign full_product = {second_product[15:8] + correction, second_product[7:6]};
    end

    // A nonzero product is at least 16384, and a zero one comes from o = 0
    assign top       = full_product[15];
    assign fraction  = top ? full_product[14:8] : full_product[13:7];
    assign round_bit = top ? full_product[7] : full_product[6];
    assign sticky    = second_sticky | (top & full_product[6]);
    assign rounded   = {1'b0, fraction} + {7'd0, round_bit & (sticky | fraction[0])};

    // e + 127 = (23 - lead) - (8 + shift) + 127, less one without the top
    // bit, plus the rounding carry
    assign exponent = 8'd142 - {3'd0, second_lead} - {5'd0, second_shift} - {7'd0, ~top} + {7'd0, rounded[7]};

    always_ff @(posedge third_clk) begin
      if (full_product[15:14] != 2'd0) begin
        own_data[16*lane+15 -: 16] <= {second_negative, exponent, rounded[6:0]};
      end else begin
        own_data[16*lane+15 -: 16] <= 16'h0000;
      end
    end
  end

endmodule
