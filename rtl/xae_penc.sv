// ----------------------------------------------------------------------------
// xae_penc.sv  Position encoder for batches of two keys
// ----------------------------------------------------------------------------

module xae_penc (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // Key batch
  input  logic         key_load,
  input  logic         key_pop,
  input  logic [255:0] key_data,
  input  logic [24:0]  key_user,
  output logic [255:0] key_out,

  // Control
  input  logic         start,
  output logic         busy,
  input  logic [3:0]   hidden_shift,
  input  logic [3:0]   output_shift,

  // Parameter memory
  output logic         mem_read,
  output logic [7:0]   mem_addr,
  input  logic [63:0]  mem_rdata
);

  // ==========================================================================
  // Types and functions
  // ==========================================================================

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_PROJECT,
    SEQ_SETTLE_INPUTS,
    SEQ_LAYER1,
    SEQ_SETTLE_HIDDEN,
    SEQ_LAYER2
  } sequence_state_t;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_CAMERA,
    OP_BIAS,
    OP_WEIGHT
  } operation_t;

  typedef struct packed {
    operation_t op;
    logic       layer;
    logic       group_low;
    logic [3:0] word;
    logic       key;
  } tag_t;

  function automatic logic [7:0] saturate8(input logic signed [20:0] value);
    if (value > 21'sd127) begin
      return 8'h7f;
    end else if (value < -21'sd128) begin
      return 8'h80;
    end else begin
      return value[7:0];
    end
  endfunction

  function automatic logic [6:0] clamp_hidden(input logic signed [20:0] value);
    if (value > 21'sd127) begin
      return 7'h7f;
    end else if (value < 21'sd0) begin
      return 7'h00;
    end else begin
      return value[6:0];
    end
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  sequence_state_t    seq_state;
  logic               seq_key;
  logic [1:0]         seq_row;
  logic               seq_wait;
  logic [2:0]         seq_group;
  logic               seq_bias;
  logic [3:0]         seq_word;
  logic               seq_group_end;

  tag_t               issue;
  tag_t               tag1;
  tag_t               tag2;
  tag_t               tag3;
  tag_t               tag4;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t               tag5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               inputs_step;

  logic [511:0]       key_chain;
  logic               chain_enable;
  logic               chain_clk;
  logic [24:0]        slot_user [2];
  logic [2:0]         slot_camera [2];
  logic               user_clk;
  logic [7:0]         updated_byte;
  logic signed [8:0]  updated_sum;
  logic [15:0]        embedding_queue;
  logic [1:0]         embedding_count;
  logic               updating;

  logic [63:0]        weights;
  logic [63:0]        bias_word;

  logic               projection_first;
  logic [10:0]        projection_pixel;
  logic [15:0]        projection_coefficient;
  logic [13:0][28:0]  projection_rows;
  logic [28:0]        projection_sum_next;
  logic [28:0]        projection_carry_next;
  logic [28:0]        product_sum;
  logic [28:0]        product_carry;
  logic signed [28:0] projection_sum;
  logic signed [15:0] projection_offset;
  logic [31:0]        inputs_new;
  logic [31:0]        inputs [6];
  logic               inputs_clk;

  logic               operand_even;
  logic               operand_odd;
  logic               operand_hidden;
  logic [63:0]        operands [2];
  logic [31:0]        digit_one;
  logic [31:0]        digit_two;
  logic [31:0]        digit_negative;
  logic [3:0]         sign_count;
  logic [17:0]        pair_sum_next [2][4];
  logic [17:0]        pair_carry_next [2][4];
  logic [17:0]        pair_sum [2][4];
  logic [17:0]        pair_carry [2][4];

  logic               first3;
  logic [1:0]         unit3;
  logic [3:0]         sign_count3;
  logic [20:0]        offset_row;
  logic [20:0]        bias_row;
  logic [20:0]        accumulator_sum [2];
  logic [20:0]        accumulator_carry [2];
  logic [20:0]        accumulator_sum_next [2];
  logic [20:0]        accumulator_carry_next [2];
  logic signed [20:0] accumulator [2];

  logic               last4;
  logic               last5;
  logic [3:0]         shift5;
  logic [2:0]         lane5;
  logic signed [20:0] shifted [2];
  logic [6:0]         hidden_new [2];
  logic [7:0]         embedding [2];
  logic               hidden_step;
  logic               key_step;
  logic               rotate;
  logic [7:0]         lane_enable;
  logic [7:0]         lane_clk;
  logic [6:0]         lane_head [2][8];

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // Per batch: three camera rows per key on every other cycle, then W1 with
  // B1, then W2 with B2. Each bias word is read ahead of its four units.
  assign seq_group_end = seq_word == ((seq_state == SEQ_LAYER1) ? 4'd7 : 4'd15);

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_state <= SEQ_IDLE;
      seq_key   <= 1'b0;
      seq_row   <= 2'd0;
      seq_wait  <= 1'b0;
      seq_group <= 3'd0;
      seq_bias  <= 1'b1;
      seq_word  <= 4'd0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (start) begin
            seq_state <= SEQ_PROJECT;
          end
        end
        SEQ_PROJECT: begin
          seq_wait <= ~seq_wait;
          if (seq_wait) begin
            seq_row <= (seq_row == 2'd2) ? 2'd0 : seq_row + 2'd1;
            if (seq_row == 2'd2) begin
              seq_key <= ~seq_key;
              if (seq_key) begin
                seq_state <= SEQ_SETTLE_INPUTS;
              end
            end
          end
        end
        SEQ_SETTLE_INPUTS: begin
          seq_state <= SEQ_LAYER1;
        end
        SEQ_SETTLE_HIDDEN: begin
          seq_wait <= ~seq_wait;
          if (seq_wait) begin
            seq_state <= SEQ_LAYER2;
          end
        end
        default: begin
          if (seq_bias) begin
            seq_bias <= 1'b0;
          end else begin
            seq_word <= seq_group_end ? 4'd0 : seq_word + 4'd1;
            if (seq_group_end) begin
              seq_bias  <= 1'b1;
              seq_group <= seq_group + 3'd1;
              if (seq_group == 3'd7 && seq_state == SEQ_LAYER1) begin
                seq_state <= SEQ_SETTLE_HIDDEN;
              end else if (seq_group == 3'd7) begin
                seq_state <= SEQ_IDLE;
              end
            end
          end
        end
      endcase
    end
  end

  // Read address and tag
  // W2 word 64 + 16 * group + word is formed without an adder.
  always_comb begin
    issue.op        = OP_NONE;
    issue.layer     = seq_state == SEQ_LAYER2;
    issue.group_low = seq_group[0];
    issue.word      = seq_word;
    issue.key       = seq_key;
    mem_addr        = {3'b111, slot_camera[seq_key], seq_row};

    case (seq_state)
      SEQ_PROJECT: begin
        if (!seq_wait) begin
          issue.op = OP_CAMERA;
        end
      end
      SEQ_LAYER1: begin
        if (seq_bias) begin
          issue.op = OP_BIAS;
          mem_addr = {5'b11000, seq_group};
        end else begin
          issue.op = OP_WEIGHT;
          mem_addr = {2'b00, seq_group, seq_word[2:0]};
        end
      end
      SEQ_LAYER2: begin
        if (seq_bias) begin
          issue.op = OP_BIAS;
          mem_addr = {5'b11001, seq_group};
        end else begin
          issue.op = OP_WEIGHT;
          mem_addr = {seq_group[2], ~seq_group[2], seq_group[1:0], seq_word};
        end
      end
      default: begin
        issue.op = OP_NONE;
      end
    endcase
  end

  assign mem_read = issue.op != OP_NONE;

  // Tag pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      tag1        <= '0;
      tag2        <= '0;
      tag3        <= '0;
      tag4        <= '0;
      tag5        <= '0;
    end else begin
      tag1        <= issue;
      tag2        <= tag1;
      tag3        <= tag2;
      tag4        <= tag3;
      tag5        <= tag4;
    end
  end

  assign busy = (seq_state != SEQ_IDLE)
              | (tag1.op != OP_NONE)
              | (tag2.op != OP_NONE)
              | (tag3.op != OP_NONE)
              | (tag4.op != OP_NONE)
              | (tag5.op != OP_NONE)
              | updating;

  // ==========================================================================
  // Key batch
  // ==========================================================================

  // Byte j of key b sits at byte 2j + b of the chain, so key 0 is read out
  // without a multiplexer. A load or pop shifts the chain by one byte with
  // the new key entering every other byte. An update rotates the chain by
  // one byte through the adder, twice per output unit.
  assign updating     = embedding_count != 2'd0;
  assign chain_enable = key_load | key_pop | updating;

  xae_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (chain_enable),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (chain_clk)
  );

  assign updated_sum  = 9'($signed(key_chain[7:0])) + 9'($signed(embedding_queue[7:0]));
  assign updated_byte = saturate8(21'(updated_sum));

  always_ff @(posedge chain_clk) begin
    for (int j = 0; j < 32; j++) begin
      key_chain[16 * j +: 8] <= key_chain[16 * j + 8 +: 8];
      if (updating) begin
        key_chain[16 * j + 8 +: 8] <= (j == 31) ? updated_byte : key_chain[16 * j + 16 +: 8];
      end else begin
        key_chain[16 * j + 8 +: 8] <= key_data[8 * j +: 8];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      key_out[8 * j +: 8] = key_chain[16 * j +: 8];
    end
  end

  xae_clock_gate u_user_gate (
    .clk       (clk),
    .enable    (key_load),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (user_clk)
  );

  always_ff @(posedge user_clk) begin
    slot_user[0] <= slot_user[1];
    slot_user[1] <= key_user;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      slot_camera[b] = slot_user[b][24:22];
    end
  end

  // Embedding bytes of the last output unit, key 0 first
  always_ff @(posedge clk) begin
    if (reset) begin
      embedding_count <= 2'd0;
    end else if (key_step) begin
      embedding_count <= 2'd2;
    end else if (updating) begin
      embedding_count <= embedding_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (key_step) begin
      embedding_queue <= {embedding[1], embedding[0]};
    end else if (updating) begin
      embedding_queue <= {8'd0, embedding_queue[15:8]};
    end
  end

  // ==========================================================================
  // Stage 1, read data
  // ==========================================================================

  // The memory holds its read data until the next read, so the camera row
  // stays here for the two cycles of its projection.
  always_ff @(posedge clk) begin
    weights <= mem_rdata;
  end

  // ==========================================================================
  // Projection, stages 2 to 5
  // ==========================================================================

  // One multiplier tree takes a0 * u + a2 * 1024 in stage 2 and adds a1 * v
  // in stage 3, keeping the result in carry-save form. Stage 4 resolves it.
  // Camera reads are two cycles apart, so the stages never meet. Both
  // operands are chosen a cycle ahead.
  always_ff @(posedge clk) begin
    projection_first <= tag1.op == OP_CAMERA;
    if (tag1.op == OP_CAMERA) begin
      projection_coefficient <= mem_rdata[15:0];
      projection_pixel       <= slot_user[tag1.key][10:0];
    end else if (tag2.op == OP_CAMERA) begin
      projection_coefficient <= weights[31:16];
      projection_pixel       <= slot_user[tag2.key][21:11];
    end
  end

  // Rows of coefficient times pixel bit have their sign bit inverted. Row 11
  // holds -2^15 * 2047 modulo 2^29 to make up for the inversion.
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      logic [15:0] term;
      term               = projection_coefficient & {16{projection_pixel[i]}};
      projection_rows[i] = 29'({~term[15], term[14:0]}) << i;
    end
    projection_rows[11] = 29'h1c008000;
    if (projection_first) begin
      projection_rows[12] = 29'($signed(weights[47:32]) * 29'sd1024);
      projection_rows[13] = 29'd0;
    end else begin
      projection_rows[12] = product_sum;
      projection_rows[13] = product_carry;
    end
  end

  xae_penc_tree #(
    .ROWS  (14),
    .WIDTH (29)
  ) u_projection_tree (
    .rows      (projection_rows),
    .sum_row   (projection_sum_next),
    .carry_row (projection_carry_next)
  );

  always_ff @(posedge clk) begin
    if (tag2.op == OP_CAMERA || tag3.op == OP_CAMERA) begin
      product_sum   <= projection_sum_next;
      product_carry <= projection_carry_next;
    end
    if (tag3.op == OP_CAMERA) begin
      projection_offset <= weights[63:48];
    end
    if (tag4.op == OP_CAMERA) begin
      projection_sum <= product_sum + product_carry;
    end
  end

  // Depths 1, 2, 4 and 8
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [32:0] depth_point;
      logic signed [16:0] depth_scaled;
      depth_point  = (33'(projection_sum) <<< k) + (33'(projection_offset) <<< 14);
      depth_scaled = 17'(depth_point >>> 16);
      inputs_new[8 * k +: 8] = saturate8(21'(depth_scaled));
    end
  end

  // Inputs x[3k+i] of key b sit in byte k of entry 3b+i
  assign inputs_step = tag5.op == OP_CAMERA;

  xae_clock_gate u_inputs_gate (
    .clk       (clk),
    .enable    (inputs_step),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (inputs_clk)
  );

  always_ff @(posedge inputs_clk) begin
    for (int s = 0; s < 5; s++) begin
      inputs[s] <= inputs[s + 1];
    end
    inputs[5] <= inputs_new;
  end

  // ==========================================================================
  // MLP stage 2, products
  // ==========================================================================

  // Operands of key b: x[0..7], x[8..11], or the heads of the hidden lanes.
  // The one-hot selects are decoded a cycle ahead, because each drives up to
  // 128 multiplexer inputs.
  always_ff @(posedge clk) begin
    operand_even   <= ~tag1.layer & ~tag1.word[0];
    operand_odd    <= ~tag1.layer & tag1.word[0];
    operand_hidden <= tag1.layer;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < 8; n++) begin
        operands[b][8 * n +: 8] = ({8{operand_even}} & inputs[3 * b + n % 3][8 * (n / 3) +: 8])
                                | ({8{operand_hidden}} & {1'b0, lane_head[b][n]});
        if (n < 4) begin
          operands[b][8 * n +: 8] = operands[b][8 * n +: 8]
                                  | ({8{operand_odd}}
                                     & inputs[3 * b + (n + 8) % 3][8 * ((n + 8) / 3) +: 8]);
        end
      end
    end
  end

  // Radix-4 Booth digits of the weights, shared by both keys
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 4; k++) begin
        logic high;
        logic middle;
        logic low;
        high   = weights[8 * n + 2 * k + 1];
        middle = weights[8 * n + 2 * k];
        low    = (k == 0) ? 1'b0 : weights[8 * n + 2 * k - 1];
        digit_one[4 * n + k]      = middle ^ low;
        digit_two[4 * n + k]      = (high & ~middle & ~low) | (~high & middle & low);
        digit_negative[4 * n + k] = high;
      end
    end
  end

  // Sign bits of the weights, for the offset row in stage 3
  always_comb begin
    sign_count = 4'd0;
    for (int n = 0; n < 8; n++) begin
      sign_count = sign_count + {3'd0, weights[8 * n + 7]};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_key
    for (genvar p = 0; p < 4; p++) begin : g_pair
      xae_penc_pair u_pair (
        .digit_one      (digit_one[8 * p +: 8]),
        .digit_two      (digit_two[8 * p +: 8]),
        .digit_negative (digit_negative[8 * p +: 8]),
        .operands       (operands[b][16 * p +: 16]),
        .sum_row        (pair_sum_next[b][p]),
        .carry_row      (pair_carry_next[b][p])
      );
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 4; p++) begin
        pair_sum[b][p]   <= pair_sum_next[b][p];
        pair_carry[b][p] <= pair_carry_next[b][p];
      end
    end
    sign_count3 <= sign_count;
  end

  always_ff @(posedge clk) begin
    if (tag2.op == OP_BIAS) begin
      bias_word <= weights;
    end
  end

  // ==========================================================================
  // MLP stage 3, accumulation
  // ==========================================================================

  // The offset row holds -8 * 256 * (1 + 4 + 16 + 64) for the inverted sign
  // bits of the Booth rows, modulo 2^21, and the +1 of every negative top
  // digit. The first word of a unit brings in the bias in place of the
  // accumulator. The accumulators stay in carry-save form, so the loop holds
  // no carry chain, and are resolved in stage 4.
  assign first3     = tag3.layer ? (tag3.word[1:0] == 2'd0) : !tag3.word[0];
  assign unit3      = tag3.layer ? tag3.word[3:2] : tag3.word[2:1];
  assign offset_row = 21'h1d5800 | {11'd0, sign_count3, 6'd0};
  assign bias_row   = first3 ? 21'($signed(bias_word[16 * unit3 +: 16])) : 21'd0;

  for (genvar b = 0; b < 2; b++) begin : g_accumulate
    logic [11:0][20:0] rows;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        rows[2 * p]     = {3'd0, pair_sum[b][p]};
        rows[2 * p + 1] = {3'd0, pair_carry[b][p]};
      end
      rows[8]  = offset_row;
      rows[9]  = bias_row;
      rows[10] = first3 ? 21'd0 : accumulator_sum[b];
      rows[11] = first3 ? 21'd0 : accumulator_carry[b];
    end

    xae_penc_tree #(
      .ROWS  (12),
      .WIDTH (21)
    ) u_tree (
      .rows      (rows),
      .sum_row   (accumulator_sum_next[b]),
      .carry_row (accumulator_carry_next[b])
    );
  end

  always_ff @(posedge clk) begin
    if (tag3.op == OP_WEIGHT) begin
      for (int b = 0; b < 2; b++) begin
        accumulator_sum[b]   <= accumulator_sum_next[b];
        accumulator_carry[b] <= accumulator_carry_next[b];
      end
    end
  end

  // ==========================================================================
  // MLP stage 4, accumulator resolution
  // ==========================================================================

  assign last4 = tag4.layer ? (tag4.word[1:0] == 2'd3) : tag4.word[0];

  always_ff @(posedge clk) begin
    if (tag4.op == OP_WEIGHT && last4) begin
      for (int b = 0; b < 2; b++) begin
        accumulator[b] <= accumulator_sum[b] + accumulator_carry[b];
      end
    end
  end

  // ==========================================================================
  // MLP stage 5, hidden units and embeddings
  // ==========================================================================

  assign last5       = tag5.layer ? (tag5.word[1:0] == 2'd3) : tag5.word[0];
  assign shift5      = tag5.layer ? output_shift : hidden_shift;
  assign lane5       = {tag5.group_low, tag5.word[2:1]};
  assign hidden_step = (tag5.op == OP_WEIGHT) & ~tag5.layer & last5;
  assign key_step    = (tag5.op == OP_WEIGHT) & tag5.layer & last5;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      shifted[b]    = accumulator[b] >>> shift5;
      hidden_new[b] = clamp_hidden(shifted[b]);
      embedding[b]  = saturate8(shifted[b]);
    end
  end

  // Hidden unit j enters lane j mod 8, so lane n holds units n, n+8, n+16
  // and n+24 from its head. Each W2 word rotates every lane by one entry, so
  // the heads always hold the eight inputs of the word in stage 2.
  assign rotate = (tag2.op == OP_WEIGHT) & tag2.layer;

  for (genvar n = 0; n < 8; n++) begin : g_lane
    assign lane_enable[n] = rotate | (hidden_step & (lane5 == 3'(n)));

    xae_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_enable[n]),
      .reset     (reset),
      .test_mode (test_mode),
      .gated_clk (lane_clk[n])
    );

    for (genvar b = 0; b < 2; b++) begin : g_key
      logic [6:0] entry [4];

      always_ff @(posedge lane_clk[n]) begin
        entry[0] <= entry[1];
        entry[1] <= entry[2];
        entry[2] <= entry[3];
        entry[3] <= hidden_step ? hidden_new[b] : entry[0];
      end

      assign lane_head[b][n] = entry[0];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(start && busy))
        else $error("encoder started while busy");
      assert (!(busy && (key_load || key_pop)))
        else $error("key batch moved while encoding");
      assert (!(key_step && embedding_count > 2'd1))
        else $error("output units too close");
    end
  end

endmodule
