// ----------------------------------------------------------------------------
// xae_slice_tb.sv  Self-checking testbench of one xae_slice at its own ports
// ----------------------------------------------------------------------------

// The bench plays the top's broadcast head on the west, the west neighbour
// on the row input and the east neighbour on the row output and credit.
// With +stalls=1 the drain-order comparison is skipped, because random
// ready and west gaps change the timing that it compares.

`timescale 1ns/1ps

module xae_slice_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [2:0] SliceId     = 3'd5;
  localparam int         Queries     = 64;
  localparam int         TileKeys    = 32;
  localparam int         FrameTiles  = 3;
  localparam int         Frames      = 2;
  localparam int         WestRows    = 256;
  localparam int         IdleRows    = 12;
  localparam longint     CycleLimit  = 200000;
  localparam int         CreditWait  = 20000;
  localparam int         BothBusy    = 2000;
  localparam int         ErrorsShown = 20;

  localparam logic [1:0] KindQuery   = 2'd0;
  localparam logic [1:0] KindKey     = 2'd1;
  localparam logic [1:0] KindValue   = 2'd2;

  // Inputs change this long after a clock edge, never at the edge itself
  localparam real DriveSkew = 0.05;

  // ==========================================================================
  // Run options and random numbers
  // ==========================================================================

  int unsigned seed         = 1;
  int unsigned random_state = 1;
  bit          stalls       = 1'b0;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = random_next();
    end
    return word;
  endfunction

  // ==========================================================================
  // Clock and device under test
  // ==========================================================================

  logic clk        = 1'b0;
  real  clk_period = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  logic         rst_n           = 1'b0;
  logic         bcast_in_valid  = 1'b0;
  logic [1:0]   bcast_in_kind   = '0;
  logic [8:0]   bcast_in_index  = '0;
  logic         bcast_in_last   = 1'b0;
  logic [255:0] bcast_in_data   = '0;
  logic         bcast_out_valid;
  logic [1:0]   bcast_out_kind;
  logic [8:0]   bcast_out_index;
  logic         bcast_out_last;
  logic [255:0] bcast_out_data;
  logic         credit_in       = 1'b1;
  logic         credit_out;
  logic         row_in_valid    = 1'b0;
  logic         row_in_ready;
  logic         row_in_half     = 1'b0;
  logic [8:0]   row_in_index    = '0;
  logic [255:0] row_in_data     = '0;
  logic         row_out_valid;
  logic         row_out_ready   = 1'b1;
  logic         row_out_half;
  logic [8:0]   row_out_index;
  logic [255:0] row_out_data;
  logic [7:0]   scan_out;

  xae_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .slice_id        (SliceId),
    .bcast_in_valid  (bcast_in_valid),
    .bcast_in_kind   (bcast_in_kind),
    .bcast_in_index  (bcast_in_index),
    .bcast_in_last   (bcast_in_last),
    .bcast_in_data   (bcast_in_data),
    .bcast_out_valid (bcast_out_valid),
    .bcast_out_kind  (bcast_out_kind),
    .bcast_out_index (bcast_out_index),
    .bcast_out_last  (bcast_out_last),
    .bcast_out_data  (bcast_out_data),
    .credit_in       (credit_in),
    .credit_out      (credit_out),
    .row_in_valid    (row_in_valid),
    .row_in_ready    (row_in_ready),
    .row_in_half     (row_in_half),
    .row_in_index    (row_in_index),
    .row_in_data     (row_in_data),
    .row_out_valid   (row_out_valid),
    .row_out_ready   (row_out_ready),
    .row_out_half    (row_out_half),
    .row_out_index   (row_out_index),
    .row_out_data    (row_out_data),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================

  int     errors = 0;
  longint cycle  = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ErrorsShown) begin
      $display("ERROR clk %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    $display("run seed %0d stalls %0d: %0d clk cycles, %0d errors", seed, stalls, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
    forever #1000.0;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle > CycleLimit) begin
      fail($sformatf("watchdog: no end after %0d cycles", CycleLimit));
      finish_run();
    end
  end

  // ==========================================================================
  // Reference arithmetic (block specification, section 3)
  // ==========================================================================

  localparam int PowerTable [16] = '{256, 245, 235, 225, 215, 206, 197, 189,
                                     181, 173, 166, 159, 152, 146, 140, 134};

  localparam longint AccumulatorMax = 64'sd8388607;
  localparam longint AccumulatorMin = -64'sd8388608;

  function automatic int power(int difference);
    int integer_part;
    integer_part = (-difference) >> 4;
    if (integer_part >= 9) return 0;
    return PowerTable[(-difference) & 15] >> integer_part;
  endfunction

  function automatic int leading_one(longint value);
    int position;
    position = -1;
    for (int i = 0; i < 48; i++) begin
      if (value[i]) position = i;
    end
    return position;
  endfunction

  function automatic logic [15:0] bf16_quotient(longint accumulator, int sum);
    int          sum_lead;
    int          reciprocal;
    longint      magnitude;
    int          lead;
    longint      mantissa;
    logic [15:0] product;
    logic [7:0]  kept;
    bit          round_bit;
    bit          sticky;
    int          exponent;
    int          fraction;

    if (accumulator == 0) return 16'h0000;
    sum_lead   = leading_one(longint'(sum));
    reciprocal = 32768 / (sum >> (sum_lead - 7));
    magnitude  = accumulator < 0 ? -accumulator : accumulator;
    lead       = leading_one(magnitude);
    mantissa   = lead < 7 ? magnitude << (7 - lead) : magnitude >> (lead - 7);
    product    = 16'(mantissa * reciprocal);

    if (product[15]) begin
      kept      = product[15:8];
      round_bit = product[7];
      sticky    = product[6:0] != 7'd0;
      exponent  = lead - sum_lead;
    end else begin
      kept      = product[14:7];
      round_bit = product[6];
      sticky    = product[5:0] != 6'd0;
      exponent  = lead - sum_lead - 1;
    end

    fraction = int'(kept[6:0]) + int'(round_bit && (sticky || kept[0]));
    if (fraction == 128) begin
      fraction = 0;
      exponent++;
    end
    return {accumulator < 0, 8'(exponent + 127), 7'(fraction)};
  endfunction

  // Frame contents, as the broadcast carries them
  logic [255:0] frame_query [Queries];
  logic [255:0] frame_key   [FrameTiles][TileKeys];
  logic [255:0] frame_value [FrameTiles][TileKeys];
  logic [511:0] frame_row   [Queries];

  function automatic logic [511:0] reference_row(logic [255:0] query);
    longint       accumulator [32];
    int           maximum;
    int           sum;
    int           dot;
    int           score;
    int           next_max;
    int           alpha;
    int           weight;
    logic [255:0] key;
    logic [255:0] value;
    logic [511:0] row;

    maximum = -2048;
    sum     = 0;
    foreach (accumulator[j]) accumulator[j] = 0;
    for (int tile = 0; tile < FrameTiles; tile++) begin
      for (int t = 0; t < TileKeys; t++) begin
        key   = frame_key[tile][t];
        value = frame_value[tile][t];
        dot   = 0;
        for (int i = 0; i < 32; i++) begin
          dot += int'($signed(query[8*i +: 8])) * int'($signed(key[8*i +: 8]));
        end
        score    = dot >>> 8;
        score    = score > 2047 ? 2047 : score;
        next_max = score > maximum ? score : maximum;
        alpha    = power(maximum - next_max);
        weight   = power(score - next_max);
        maximum  = next_max;
        sum      = ((sum * alpha) >> 8) + weight;
        sum      = sum > 65535 ? 65535 : sum;
        for (int j = 0; j < 32; j++) begin
          accumulator[j] = ((accumulator[j] * alpha) >>> 8) + weight * longint'($signed(value[8*j +: 8]));
          if (accumulator[j] > AccumulatorMax) accumulator[j] = AccumulatorMax;
          if (accumulator[j] < AccumulatorMin) accumulator[j] = AccumulatorMin;
        end
      end
    end
    for (int j = 0; j < 32; j++) begin
      row[16*j +: 16] = bf16_quotient(accumulator[j], sum);
    end
    return row;
  endfunction

  // Random queries, keys and values
  task automatic make_frame();
    for (int q = 0; q < Queries; q++) begin
      frame_query[q] = random_word();
    end
    for (int tile = 0; tile < FrameTiles; tile++) begin
      for (int t = 0; t < TileKeys; t++) begin
        frame_key[tile][t]   = random_word();
        frame_value[tile][t] = random_word();
      end
    end
    for (int q = 0; q < Queries; q++) begin
      frame_row[q] = reference_row(frame_query[q]);
    end
  endtask

  // ==========================================================================
  // Sampled at each edge
  // ==========================================================================

  // Checks start once reset has acted: values before it are arbitrary.
  bit           checks_on       = 1'b0;
  bit           credit_exact    = 1'b0;
  bit           credit_low      = 1'b0;
  int           credit_low_left = 0;
  bit           credit_rise_due = 1'b0;
  bit           pass_at_once    = 1'b0;

  logic         last_bcast_valid = 1'b0;
  logic [267:0] last_bcast       = '0;
  logic         last_credit_in   = 1'b1;
  logic         row_out_held     = 1'b0;
  logic [265:0] row_out_seen     = '0;
  bit           west_took        = 1'b0;
  longint       beats_forwarded  = 0;

  // West halves taken, in order
  logic [265:0] west_queue [$];
  int           west_left        = 0;
  int           west_idle_passed = 0;

  // Row in progress at the output: 0 none, 1 own, 2 west
  int           out_source       = 0;
  int           own_expected     = 0;
  longint       own_first_cycle  = -1;
  longint       own_last_cycle   = -1;

  always @(posedge clk) begin
    west_took = row_in_valid === 1'b1 && row_in_ready === 1'b1;
    if (checks_on) begin

      // Broadcast: each beat leaves east in the next cycle, and only then
      if (bcast_out_valid !== last_bcast_valid) begin
        fail($sformatf("bcast_out_valid %b, the beat before %b", bcast_out_valid, last_bcast_valid));
      end else if (bcast_out_valid && {bcast_out_kind, bcast_out_index, bcast_out_last, bcast_out_data} !== last_bcast) begin
        fail("broadcast beat changed on its way east");
      end
      if (bcast_out_valid === 1'b1) beats_forwarded++;

      // Credit: registered, low after credit_in is low
      if (credit_out !== 1'b0 && credit_out !== 1'b1) begin
        fail("credit_out unknown");
      end else if (!last_credit_in && credit_out) begin
        fail("credit_out high after credit_in was low");
      end else if (credit_exact && credit_out != last_credit_in) begin
        fail($sformatf("idle partition: credit_out %b after credit_in %b", credit_out, last_credit_in));
      end
      if (credit_low && credit_out) begin
        fail("credit_out high while both buffers are claimed or the frame is closing");
      end
      if (credit_rise_due && !credit_out) begin
        fail("credit_out low in the cycle after the frame's last own row left");
      end
      credit_rise_due = 1'b0;
      if (credit_low_left > 0) begin
        credit_low_left--;
        credit_low = credit_low_left > 0;
      end

      // Row output held without ready
      if (row_out_held) begin
        if (row_out_valid !== 1'b1) begin
          fail("row_out_valid withdrawn before its transfer");
        end else if ({row_out_half, row_out_index, row_out_data} !== row_out_seen) begin
          fail("row half changed before its transfer");
        end
      end
      row_out_held = row_out_valid === 1'b1 && row_out_ready === 1'b0;
      row_out_seen = {row_out_half, row_out_index, row_out_data};

      // West halves taken
      if (west_took) begin
        west_queue.push_back({row_in_half, row_in_index, row_in_data});
      end

      // Row output transfers
      if (row_out_valid === 1'b1 && row_out_ready === 1'b1) begin
        check_row_out();
      end else if (row_out_valid !== 1'b0 && row_out_valid !== 1'b1) begin
        fail("row_out_valid unknown");
      end
      if (pass_at_once && west_queue.size() > 1) begin
        fail("idle partition: a west half did not leave in the cycle after it was taken");
      end
    end
    last_bcast_valid = bcast_in_valid;
    last_bcast       = {bcast_in_kind, bcast_in_index, bcast_in_last, bcast_in_data};
    last_credit_in   = credit_in;
  end

  function automatic void check_row_out();
    logic [265:0] west;
    int           query;
    bit           own;
    own = row_out_index[8:6] == SliceId;
    if (out_source != 0 && own != (out_source == 1)) begin
      fail($sformatf("row half %0d of index %0d between the halves of a row from the other source", row_out_half,
                     row_out_index));
    end
    if (own) begin
      query = own_expected / 2;
      if (own_expected >= 2 * Queries) begin
        fail($sformatf("own row %0d beyond the frame's 64", row_out_index));
      end else if (row_out_index[5:0] != query || row_out_half != own_expected[0]) begin
        fail($sformatf("own half %0d of row %0d, half %0d of row %0d expected", row_out_half, row_out_index[5:0],
                       own_expected % 2, query));
      end else if (row_out_data !== frame_row[query][256*own_expected[0] +: 256]) begin
        fail($sformatf("own row %0d half %0d: %h, %h expected", query, own_expected % 2, row_out_data,
                       frame_row[query][256*own_expected[0] +: 256]));
      end
      if (own_expected == 0) own_first_cycle = cycle;
      own_expected++;
      if (own_expected == 2 * Queries) begin
        own_last_cycle  = cycle;
        credit_low      = 1'b0;
        credit_rise_due = credit_in;
      end
      out_source = row_out_half ? 0 : 1;
    end else begin
      if (west_queue.size() == 0) begin
        fail($sformatf("west half %0d of index %0d that was never taken", row_out_half, row_out_index));
      end else begin
        west = west_queue.pop_front();
        if ({row_out_half, row_out_index, row_out_data} !== west) begin
          fail($sformatf("west half %0d of index %0d out of order or changed", row_out_half, row_out_index));
        end
      end
      out_source = row_out_half ? 0 : 2;
    end
  endfunction

  // ==========================================================================
  // Drivers, just after each edge
  // ==========================================================================

  // West halves are offered while west_on is set, and an offer is held
  // until it is taken. Rows come from the partitions west of this one.
  bit     west_on     = 1'b0;
  bit     west_gaps   = 1'b0;
  int     west_next   = 0;
  longint west_offer  = -1;
  int     west_slow   = 0;

  task automatic step();
    @(posedge clk);
    #(DriveSkew);
    if (west_took) begin
      west_next++;
      west_left--;
      row_in_valid = 1'b0;
      if (west_offer >= 0 && cycle - west_offer - 1 > longint'(west_slow)) begin
        west_slow = int'(cycle - west_offer - 1);
      end
      west_offer = -1;
    end
    if (!row_in_valid && (west_on || west_next % 2 == 1) && !(west_gaps && random_below(4) == 0)) begin
      row_in_valid = 1'b1;
      row_in_half  = west_next[0];
      row_in_index = {3'(west_next / 2 % 5), 6'(west_next / 2 / 5)};
      row_in_data  = random_word();
      west_offer   = cycle;
      west_left++;
    end
    if (stalls) begin
      row_out_ready = random_below(10) < 7;
    end
    if (!bcast_in_valid) begin
      bcast_in_kind  = 2'(random_next());
      bcast_in_index = 9'(random_next());
      bcast_in_last  = 1'(random_next());
      bcast_in_data  = random_word();
    end
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // One broadcast beat, then the idle cycles that section 2 requires
  task automatic send_beat(logic [1:0] kind, logic [8:0] index, logic last, logic [255:0] data, int gap = 1);
    bcast_in_valid = 1'b1;
    bcast_in_kind  = kind;
    bcast_in_index = index;
    bcast_in_last  = last;
    bcast_in_data  = data;
    step();
    bcast_in_valid = 1'b0;
    steps(gap);
  endtask

  task automatic wait_credit(string label);
    int waited;
    waited = 0;
    while (credit_out !== 1'b1) begin
      step();
      waited++;
      if (waited == CreditWait) begin
        fail($sformatf("%s: no credit after %0d cycles", label, CreditWait));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic reset_partition();
    rst_n = 1'b0;
    steps(10);
    rst_n = 1'b1;
    step();
    checks_on = 1'b1;
  endtask

  // An idle partition passes west halves through: each is taken in the
  // cycle it is offered and leaves in the next. credit_out follows
  // credit_in.
  task automatic idle_checks();
    steps(4);
    credit_exact = 1'b1;
    for (int i = 0; i < 16; i++) begin
      credit_in = random_below(2) == 1;
      step();
    end
    credit_in = 1'b1;
    steps(2);
    credit_exact = 1'b0;
    if (credit_out !== 1'b1) begin
      fail("idle partition gives no credit");
    end

    west_slow    = 0;
    west_on      = 1'b1;
    pass_at_once = !stalls;
    for (int i = 0; i < 200 && west_next < 2 * IdleRows; i++) step();
    west_on = 1'b0;
    if (west_next < 2 * IdleRows) begin
      fail($sformatf("idle partition: %0d of %0d west halves taken in 200 cycles", west_next, 2 * IdleRows));
      finish_run();
    end
    for (int i = 0; i < 100 && west_left > 0; i++) step();
    if (west_left > 0 || row_in_valid) begin
      fail($sformatf("idle partition: %0d west halves not taken in 100 cycles", west_left));
    end
    steps(4);
    pass_at_once = 1'b0;
    if (!stalls && west_slow > 0) begin
      fail($sformatf("idle partition: a west half waited %0d cycles to be taken", west_slow));
    end
    if (west_queue.size() != 0) begin
      fail($sformatf("idle partition: %0d west halves taken but not passed on", west_queue.size()));
    end
    west_idle_passed = west_next;
  endtask

  // A frame: the partition's 64 queries, with queries of other partitions
  // that it must ignore, then three tiles, the last marked last. With west
  // set, west rows are offered without a gap from shortly before the drain
  // until the partition's rows have left.
  longint first_row_after [Frames];

  task automatic run_frame(int frame, bit west, longint drain_after);
    longint last_value_cycle;
    int     beats_before;

    make_frame();
    own_expected = 0;
    for (int q = 0; q < Queries; q++) begin
      send_beat(KindQuery, {SliceId, 6'(q)}, 1'b0, frame_query[q]);
      if (q % 8 == 7) begin
        send_beat(KindQuery, {SliceId + 3'd1 + 3'(q % 7), 6'(q)}, 1'b0, random_word());
      end
    end

    for (int tile = 0; tile < FrameTiles; tile++) begin
      wait_credit($sformatf("frame %0d tile %0d", frame, tile));
      for (int t = 0; t < TileKeys; t++) begin
        send_beat(KindKey, 9'(t), tile == FrameTiles - 1, frame_key[tile][t]);
        if (t == 0 && tile > 0) begin
          // The claim is registered twice, at the east-edge register and
          // in credit_out. Both buffers are now claimed, or the frame is
          // closing.
          credit_low      = 1'b1;
          credit_low_left = tile == FrameTiles - 1 ? 0 : BothBusy;
        end
      end
      for (int t = 0; t < TileKeys; t++) begin
        send_beat(KindValue, 9'(t), tile == FrameTiles - 1, frame_value[tile][t]);
      end
    end
    last_value_cycle = cycle;

    if (west) begin
      while (cycle < last_value_cycle + drain_after) step();
      west_on = 1'b1;
    end
    while (own_expected < 2 * Queries) begin
      step();
      if (cycle > last_value_cycle + 3 * 8192 + 2000) begin
        fail($sformatf("frame %0d: %0d own halves of 128 left", frame, own_expected));
        finish_run();
      end
    end
    west_on = 1'b0;
    steps(4);
    first_row_after[frame] = own_first_cycle - last_value_cycle;
    $display("frame %0d: first own row %0d cycles after the last value beat, last %0d, %0d west halves",
             frame, first_row_after[frame], own_last_cycle - last_value_cycle, west_next - west_idle_passed);
    for (int i = 0; i < 100 && (west_left > 0 || west_queue.size() > 0); i++) step();
    if (west_left > 0 || west_queue.size() > 0) begin
      fail($sformatf("frame %0d: west halves left behind", frame));
    end
    west_idle_passed = west_next;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stalls=%d", stalls));
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0) random_state = 1;
    west_gaps = stalls;

    reset_partition();
    idle_checks();
    run_frame(0, 1'b0, 0);
    // west rows from 40 cycles before the first frame's drain
    run_frame(1, 1'b1, first_row_after[0] - 40);
    if (west_next - 2 * IdleRows < 20) begin
      fail("bench: too few west rows around the drain");
    end
    if (!stalls && first_row_after[1] != first_row_after[0]) begin
      fail($sformatf("first own row of the drain %0d cycles late behind west rows",
                     first_row_after[1] - first_row_after[0]));
    end
    $display("broadcast beats forwarded: %0d", beats_forwarded);
    finish_run();
  end

endmodule
