// ----------------------------------------------------------------------------
// xae_tb.sv  Self-checking testbench of xae_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xae_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int Queries        = 512;
  localparam int TileBeats      = 64;
  localparam int TileKeys       = 32;
  localparam int ParamWords     = 256;
  localparam int MaxFrames      = 4;
  localparam int MaxTiles       = 32;
  localparam int Lanes          = 8;
  localparam int TileCycles     = 8192;
  localparam int ApbTimeout     = 200;
  localparam int StallLimit     = 30000;
  localparam int PhaseSettle    = 32;
  localparam int ErrorsShown    = 20;
  localparam int LastResetFall  = 40;

  // Sequences drive the ports this long after a clock edge. Verilator lets
  // the design see a nonblocking assignment made by a process resumed at
  // the same edge, so they never assign at the edge itself.
  localparam real DriveSkew     = 0.05;

  localparam logic [11:0] AddrId         = 12'h000;
  localparam logic [11:0] AddrApbStatus  = 12'h004;
  localparam logic [11:0] AddrCtrl       = 12'h010;
  localparam logic [11:0] AddrStatus     = 12'h014;
  localparam logic [11:0] AddrFrameCount = 12'h018;
  localparam logic [11:0] AddrParam      = 12'h800;

  localparam logic [31:0] IdValue        = 32'h5841_4501;
  localparam logic [31:0] CtrlReset      = 32'h0000_0707;
  localparam logic [31:0] CtrlBits       = 32'h0000_0F0F;
  localparam logic [31:0] TokFraming     = 32'h0000_0100;
  localparam logic [31:0] QryFraming     = 32'h0000_0200;
  localparam logic [31:0] ParamLock      = 32'h0000_0010;
  localparam logic [31:0] StatusBits     = 32'h0000_0313;

  // read across rst_n, so neither 0 nor the CTRL reset value
  localparam int          ProbeWord      = 6;
  localparam logic [63:0] ProbeParam     = 64'h9A1C_0B53_6E75_F62D;
  localparam logic [31:0] ProbeCtrl      = 32'h0000_0905;

  // sentinels mark entries that no vector file filled
  localparam logic [287:0] TokenEmpty    = '1;
  localparam logic [511:0] RowEmpty      = '1;
  localparam logic [255:0] QueryEmpty    = {8{32'hA5C3_5A3C}};
  localparam logic [31:0]  WordEmpty     = '1;

  typedef enum int {PhaseReset, PhaseQuery, PhaseTile, PhaseDrain} phase_t;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string        test_name = "basic";
  string        case_name = "basic";
  int unsigned  seed      = 1;
  int unsigned  random_state;
  longint       cycle_limit = 400000;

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
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  real  clk_period  = 1.25;
  // pclk runs 0.1% slow so that its edges slide across the clk cycle
  real  pclk_period = 10.01;
  int   core_reset_cycles;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    core_reset_cycles = 32;
    while (core_reset_cycles * clk_period < 40.0) begin
      core_reset_cycles++;
    end
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_period * 0.37);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [20:0]  scan_out;

  logic [255:0] s_axis_tok_tdata  = '0;
  logic [31:0]  s_axis_tok_tuser  = '0;
  logic         s_axis_tok_tlast  = 1'b0;
  logic         s_axis_tok_tvalid = 1'b0;
  logic         s_axis_tok_tready;

  logic [255:0] s_axis_qry_tdata  = '0;
  logic         s_axis_qry_tlast  = 1'b0;
  logic         s_axis_qry_tvalid = 1'b0;
  logic         s_axis_qry_tready;

  logic [511:0] m_axis_out_tdata;
  logic [8:0]   m_axis_out_tuser;
  logic         m_axis_out_tlast;
  logic         m_axis_out_tvalid;
  logic         m_axis_out_tready = 1'b0;

  xae_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (21'd0),
    .scan_out           (scan_out),
    .s_axis_tok_tdata   (s_axis_tok_tdata),
    .s_axis_tok_tuser   (s_axis_tok_tuser),
    .s_axis_tok_tlast   (s_axis_tok_tlast),
    .s_axis_tok_tvalid  (s_axis_tok_tvalid),
    .s_axis_tok_tready  (s_axis_tok_tready),
    .s_axis_qry_tdata   (s_axis_qry_tdata),
    .s_axis_qry_tlast   (s_axis_qry_tlast),
    .s_axis_qry_tvalid  (s_axis_qry_tvalid),
    .s_axis_qry_tready  (s_axis_qry_tready),
    .m_axis_out_tdata   (m_axis_out_tdata),
    .m_axis_out_tuser   (m_axis_out_tuser),
    .m_axis_out_tlast   (m_axis_out_tlast),
    .m_axis_out_tvalid  (m_axis_out_tvalid),
    .m_axis_out_tready  (m_axis_out_tready)
  );

  int stream_errors;

  xae_tb_stream_check u_stream_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .qry_tready (s_axis_qry_tready),
    .tok_tready (s_axis_tok_tready),
    .out_tvalid (m_axis_out_tvalid),
    .out_tready (m_axis_out_tready),
    .out_tdata  (m_axis_out_tdata),
    .out_tuser  (m_axis_out_tuser),
    .out_tlast  (m_axis_out_tlast),
    .errors     (stream_errors)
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

  // pslverr only ends a refused access
  always @(posedge pclk) begin
    if (presetn && apb_pslverr === 1'b1 && apb_pready !== 1'b1) begin
      fail("apb_pslverr high while apb_pready is low");
    end
  end

  task automatic finish_run();
    int total;
    total = errors + stream_errors;
    $display("queries offered in tiles %0d and drain %0d cycles, tokens in query load %0d and drain %0d cycles",
             queries_held[PhaseTile], queries_held[PhaseDrain], tokens_held[PhaseQuery], tokens_held[PhaseDrain]);
    $display("rows waiting on tready: %0d cycles", rows_held);
    $display("run %s on case %s: %0d clk cycles, %0d errors", test_name, case_name, cycle, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
    // $finish takes effect at the end of the time step, so wait here
    forever #1000.0;
  endtask

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  logic [31:0]  case_ctrl    [0:0];
  logic [63:0]  case_params  [0:ParamWords-1];
  logic [31:0]  case_frames  [0:MaxFrames];
  logic [255:0] case_queries [0:MaxFrames*Queries-1];
  logic [287:0] case_tokens  [0:MaxTiles*TileBeats-1];
  logic [511:0] case_rows    [0:MaxFrames*Queries-1];

  int frame_count;
  int tile_count;
  int frame_tiles      [MaxFrames];
  int frame_first_tile [MaxFrames];

  task automatic load_case();
    string path;
    bit    last_flag;
    path = {"tests/cases/", case_name, "/"};

    case_ctrl[0] = WordEmpty;
    foreach (case_frames[i])  case_frames[i]  = WordEmpty;
    foreach (case_params[i])  case_params[i]  = {WordEmpty, WordEmpty};
    foreach (case_queries[i]) case_queries[i] = QueryEmpty;
    foreach (case_tokens[i])  case_tokens[i]  = TokenEmpty;
    foreach (case_rows[i])    case_rows[i]    = RowEmpty;

    $readmemh({path, "ctrl.hex"},    case_ctrl);
    $readmemh({path, "params.hex"},  case_params);
    $readmemh({path, "frames.hex"},  case_frames);
    $readmemh({path, "queries.hex"}, case_queries);
    $readmemh({path, "tokens.hex"},  case_tokens);
    $readmemh({path, "rows.hex"},    case_rows);

    // frame layout
    frame_count = int'(case_frames[0]);
    if (case_ctrl[0] == WordEmpty || case_params[ParamWords-1] == {WordEmpty, WordEmpty}) begin
      fail({"vectors: ctrl.hex or params.hex missing or short in ", path});
      finish_run();
    end
    if (frame_count < 1 || frame_count > MaxFrames) begin
      fail($sformatf("vectors: %0d frames in %sframes.hex", frame_count, path));
      finish_run();
    end
    tile_count = 0;
    for (int f = 0; f < frame_count; f++) begin
      frame_tiles[f]      = int'(case_frames[f + 1]);
      frame_first_tile[f] = tile_count;
      if (frame_tiles[f] < 1 || tile_count + frame_tiles[f] > MaxTiles) begin
        fail($sformatf("vectors: frame %0d has %0d tiles", f, frame_tiles[f]));
        finish_run();
      end
      tile_count += frame_tiles[f];
    end

    // file lengths
    if (case_queries[frame_count*Queries-1] == QueryEmpty) begin
      fail("vectors: queries.hex short");
    end
    if (case_tokens[tile_count*TileBeats-1] == TokenEmpty) begin
      fail("vectors: tokens.hex short");
    end
    if (case_rows[frame_count*Queries-1] == RowEmpty) begin
      fail("vectors: rows.hex short");
    end

    // last-tile flags and reserved TUSER bits
    for (int f = 0; f < frame_count; f++) begin
      for (int t = 0; t < frame_tiles[f]; t++) begin
        last_flag = case_tokens[(frame_first_tile[f] + t) * TileBeats][256 + 25];
        if (last_flag != (t == frame_tiles[f] - 1)) begin
          fail($sformatf("vectors: frame %0d tile %0d has last_tile %0d", f, t, last_flag));
        end
      end
    end
    for (int i = 0; i < tile_count * TileBeats; i++) begin
      if (case_tokens[i][287:282] != 6'd0) begin
        fail($sformatf("vectors: token beat %0d sets reserved TUSER bits", i));
        break;
      end
    end
    if (errors != 0) begin
      finish_run();
    end
    $display("case %s: %0d frames, %0d tiles, CTRL %h", case_name, frame_count, tile_count, case_ctrl[0]);
  endtask

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  localparam int PowerTable [16] = '{256, 245, 235, 225, 215, 206, 197, 189,
                                     181, 173, 166, 159, 152, 146, 140, 134};

  localparam longint AccumulatorMax = 64'sd8388607;
  localparam longint AccumulatorMin = -64'sd8388608;

  // E(x) for a score difference x <= 0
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

  // Final row of one query over the keys of the given tiles, with keys
  // taken as encoded
  function automatic logic [511:0] reference_row(logic [255:0] query, int first_tile, int tiles);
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
    for (int beat = first_tile * TileBeats; beat < (first_tile + tiles) * TileBeats; beat++) begin
      if (beat % TileBeats >= TileKeys) continue;
      key   = case_tokens[beat][255:0];
      value = case_tokens[beat + TileKeys][255:0];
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

    for (int j = 0; j < 32; j++) begin
      row[16*j +: 16] = bf16_quotient(accumulator[j], sum);
    end
    return row;
  endfunction

  // ==========================================================================
  // Generated frame of small accumulators
  // ==========================================================================

  // Clearing W1, B1 and B2 makes the embedding zero, so the keys arrive as
  // sent and the bench computes the rows itself. Each query sees a ramp of
  // scores, and a value column is either zero or holds one unit value that
  // the later keys scale down to a few units.

  // Zero and nonzero columns in every lane, whether a lane holds every
  // eighth element or four neighbouring ones
  function automatic bit zero_column(int column);
    return (column % Lanes) % 2 == (column / Lanes) % 2;
  endfunction

  task automatic add_generated_frame();
    int           frame;
    int           tile;
    int           slope;
    logic [31:0]  tuser;
    logic [255:0] key;
    logic [255:0] value;
    logic [255:0] query;

    frame = frame_count;
    tile  = tile_count;
    if (frame >= MaxFrames || tile >= MaxTiles) begin
      fail("bench: no room for the generated frame");
      finish_run();
    end

    // keys ramp by 8 per token in elements 0 and 1
    for (int t = 0; t < TileKeys; t++) begin
      key         = random_word();
      key[7:0]    = 8'(-128 + 8 * t);
      key[15:8]   = 8'(-128 + 8 * t);
      tuser       = random_next() & 32'h01FF_FFFF;
      tuser[25]   = t == 0;
      value       = '0;
      for (int j = 0; j < 32; j++) begin
        if (!zero_column(j) && t == (5 * j + 3) % TileKeys) begin
          value[8*j +: 8] = (j % 3 == 0) ? 8'h01 : 8'hFF;
        end
      end
      case_tokens[tile * TileBeats + t]            = {tuser, key};
      case_tokens[tile * TileBeats + TileKeys + t] = {32'd0, value};
    end

    // slopes from -128 to 127, offset by partition
    for (int r = 0; r < Queries; r++) begin
      slope       = -128 + 4 * (r % 64) + (r / 64) % 4;
      query       = '0;
      query[7:0]  = 8'(slope);
      query[15:8] = 8'(slope);
      case_queries[frame * Queries + r] = query;
      case_rows[frame * Queries + r]    = reference_row(query, tile, 1);
    end

    frame_tiles[frame]      = 1;
    frame_first_tile[frame] = tile;
    frame_count++;
    tile_count++;
  endtask

  // Encoder words that zero the embedding, written outside the tile phase
  task automatic zero_embedding();
    for (int w = 0; w < 64; w++) begin
      apb_write(AddrParam + 12'(8 * w), 32'd0);
      apb_write(AddrParam + 12'(8 * w + 4), 32'd0);
    end
    for (int w = 192; w < 208; w++) begin
      apb_write(AddrParam + 12'(8 * w), 32'd0);
      apb_write(AddrParam + 12'(8 * w + 4), 32'd0);
    end
  endtask

  // ==========================================================================
  // Stream state
  // ==========================================================================

  // drivers, set by the test sequences at the falling clk edge
  bit     query_enable           = 1'b0;
  int     query_next             = 0;
  int     query_stop             = 0;
  int     query_gap_percent      = 0;
  int     query_withdraw_percent = 0;
  int     query_misplaced_last   = -1;
  bit     query_drop_last        = 1'b0;

  bit     token_enable           = 1'b0;
  int     token_next             = 0;
  int     token_stop             = 0;
  int     token_gap_percent      = 0;
  int     token_withdraw_percent = 0;
  bit     token_lead_phases      = 1'b0;
  int     token_lead_withheld    = 0;
  int     token_misplaced_tile   = -1;
  int     token_misplaced_beat   = -1;
  int     token_drop_last_tile   = -1;
  bit     token_noise            = 1'b0;

  bit     ready_enable           = 1'b0;
  int     ready_percent          = 100;
  int     stall_at_rows          = -1;
  int     stall_length           = 0;
  int     stall_left             = 0;

  // frame model, updated from the transfers seen at the ports
  phase_t phase                  = PhaseReset;
  int     reset_age              = 0;
  int     restart_frame          = 0;
  int     frame_index            = 0;
  int     frames_done            = 0;
  int     queries_taken          = 0;
  int     tiles_taken            = 0;
  int     beats_taken            = 0;
  int     rows_out               = 0;
  bit     tile_lock              = 1'b0;
  bit     row_seen [Queries];
  int     partition_rows [8];
  int     phase_changes          = 0;
  longint phase_change_cycle     = 0;
  longint last_progress_cycle    = 0;
  longint last_query_cycle       = -10;
  longint last_value_cycle       = -10;

  // traffic seen, for the end-of-run summary
  longint queries_held [4]       = '{default: 0};
  longint tokens_held [4]        = '{default: 0};
  longint rows_held              = 0;

  // tile rate
  longint tile_start [MaxTiles];
  longint interval_sum           = 0;
  longint interval_count         = 0;
  longint interval_min           = 0;
  longint interval_max           = 0;
  int     load_phases [4]        = '{default: 0};

  function automatic void set_phase(phase_t next);
    phase              = next;
    phase_changes++;
    phase_change_cycle = cycle;
  endfunction

  function automatic void clear_frame();
    queries_taken = 0;
    tiles_taken   = 0;
    beats_taken   = 0;
    rows_out      = 0;
    tile_lock     = 1'b0;
    foreach (row_seen[i])       row_seen[i] = 1'b0;
    foreach (partition_rows[i]) partition_rows[i] = 0;
  endfunction

  // ==========================================================================
  // Row order
  // ==========================================================================

  // Each partition's east-edge stage alternates between its own rows and
  // those from the west while both wait. The bench assumes no placement of
  // the partitions, so a frame passes when some split into two rows of four,
  // each in some west-to-east order, gives the order of its rows. Once a row
  // of each side has passed a stage, both are taken to keep a row waiting
  // there until one side runs out.

  int row_partition [Queries];

  function automatic bit stage_alternates(logic [7:0] west, int own);
    int own_left;
    int west_left;
    bit own_seen;
    bit west_seen;
    bit last_own;
    bit is_own;

    own_left  = 64;
    west_left = 64 * $countones(west);
    own_seen  = 1'b0;
    west_seen = 1'b0;
    last_own  = 1'b0;
    for (int i = 0; i < Queries; i++) begin
      is_own = row_partition[i] == own;
      if (!is_own && !west[row_partition[i]]) continue;
      if (own_seen && west_seen && own_left > 0 && west_left > 0 && is_own == last_own) begin
        return 1'b0;
      end
      if (is_own) begin
        own_seen = 1'b1;
        own_left--;
      end else begin
        west_seen = 1'b1;
        west_left--;
      end
      last_own = is_own;
    end
    return 1'b1;
  endfunction

  function automatic void check_row_order();
    bit          alternates [256][8];
    bit          row_fits [256];
    logic [7:0]  west;
    logic [7:0]  chain;
    bit          explained;
    string       order;

    // stages by west set
    for (int mask = 0; mask < 256; mask++) begin
      row_fits[mask] = 1'b0;
      for (int own = 0; own < 8; own++) begin
        alternates[mask][own] = 1'b0;
        if (mask != 0 && $countones(8'(mask)) <= 3 && !mask[own]) begin
          alternates[mask][own] = stage_alternates(8'(mask), own);
        end
      end
    end

    // rows of four
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        for (int c = 0; c < 8; c++) begin
          for (int d = 0; d < 8; d++) begin
            west  = 8'(1 << a);
            chain = west | 8'(1 << b) | 8'(1 << c) | 8'(1 << d);
            if ($countones(chain) == 4 && alternates[west][b] && alternates[west | 8'(1 << b)][c]
                && alternates[chain & ~8'(1 << d)][d]) begin
              row_fits[chain] = 1'b1;
            end
          end
        end
      end
    end

    // two rows holding all eight
    explained = 1'b0;
    for (int mask = 0; mask < 256; mask++) begin
      if (row_fits[mask] && row_fits[mask ^ 255]) explained = 1'b1;
    end
    if (!explained) begin
      order = "";
      for (int i = 0; i < 48; i++) order = {order, $sformatf("%0d", row_partition[i])};
      fail($sformatf("frame %0d: no two rows of four alternating stages give its row order, partitions %s...",
                     frame_index, order));
    end
  endfunction

  // ==========================================================================
  // Stream monitors
  // ==========================================================================

  function automatic void query_taken();
    int expected;
    last_progress_cycle = cycle;
    if (phase != PhaseQuery) begin
      fail($sformatf("query beat accepted in %s", phase.name()));
      return;
    end
    if (cycle - last_query_cycle < 2) begin
      fail("query beats accepted in consecutive cycles");
    end
    last_query_cycle = cycle;
    expected = frame_index * Queries + queries_taken;
    if (query_next != expected) begin
      fail($sformatf("bench: query %0d offered, %0d expected", query_next, expected));
    end
    queries_taken++;
    if (queries_taken == Queries) begin
      set_phase(PhaseTile);
    end
  endfunction

  function automatic void token_taken();
    int     expected;
    longint interval;
    last_progress_cycle = cycle;
    if (phase != PhaseTile) begin
      fail($sformatf("token beat accepted in %s", phase.name()));
      return;
    end
    expected = (frame_first_tile[frame_index] + tiles_taken) * TileBeats + beats_taken;
    if (token_next != expected) begin
      fail($sformatf("bench: token beat %0d offered, %0d expected", token_next, expected));
    end

    // tile starts, steady state from the interval between tiles 2 and 3
    if (beats_taken == 0) begin
      if (tiles_taken == 0) begin
        tile_lock = 1'b1;
        set_phase(PhaseTile);
      end
      tile_start[tiles_taken] = cycle;
      if (tiles_taken >= 1) load_phases[cycle % 4]++;
      if (tiles_taken >= 3) begin
        interval = cycle - tile_start[tiles_taken - 1];
        if (interval_count == 0 || interval < interval_min) interval_min = interval;
        if (interval_count == 0 || interval > interval_max) interval_max = interval;
        interval_sum += interval;
        interval_count++;
      end
    end

    // value pacing
    if (beats_taken >= TileKeys) begin
      if (cycle - last_value_cycle < 2) begin
        fail("value beats accepted in consecutive cycles");
      end
      last_value_cycle = cycle;
    end

    beats_taken++;
    if (beats_taken == TileBeats) begin
      beats_taken = 0;
      tiles_taken++;
      if (tiles_taken == frame_tiles[frame_index]) begin
        tile_lock = 1'b0;
        rows_out  = 0;
        set_phase(PhaseDrain);
      end
    end
  endfunction

  function automatic void row_taken();
    int           index;
    int           partition;
    logic [511:0] expected;
    last_progress_cycle = cycle;
    if (phase != PhaseDrain) begin
      fail($sformatf("row %0d transferred in %s", m_axis_out_tuser, phase.name()));
      return;
    end
    index     = int'(m_axis_out_tuser);
    partition = index / 64;
    expected  = case_rows[frame_index * Queries + index];

    if (row_seen[index]) begin
      fail($sformatf("frame %0d row %0d sent twice", frame_index, index));
    end else if (index % 64 != partition_rows[partition]) begin
      fail($sformatf("frame %0d row %0d out of order, row %0d of partition %0d expected",
                     frame_index, index, partition * 64 + partition_rows[partition], partition));
    end
    if (m_axis_out_tdata != expected) begin
      for (int j = 0; j < 32; j++) begin
        if (m_axis_out_tdata[16*j +: 16] != expected[16*j +: 16]) begin
          fail($sformatf("frame %0d row %0d element %0d is %h, %h expected",
                         frame_index, index, j, m_axis_out_tdata[16*j +: 16], expected[16*j +: 16]));
          break;
        end
      end
    end
    row_seen[index] = 1'b1;
    partition_rows[partition] = index % 64 + 1;
    row_partition[rows_out] = partition;
    rows_out++;
    if (m_axis_out_tlast != (rows_out == Queries)) begin
      fail($sformatf("m_axis_out_tlast %0d on row %0d of frame %0d", m_axis_out_tlast, rows_out, frame_index));
    end
    if (rows_out == Queries) begin
      check_row_order();
      frames_done++;
      frame_index++;
      clear_frame();
      set_phase(PhaseQuery);
    end
  endfunction

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  function automatic bit query_last_flag(int index);
    int beat;
    bit flag;
    beat = index % Queries;
    flag = (beat == Queries - 1);
    if (beat == query_misplaced_last) flag = 1'b1;
    if (beat == Queries - 1 && query_drop_last) flag = 1'b0;
    return flag;
  endfunction

  function automatic bit token_last_flag(int index);
    int tile;
    int beat;
    bit flag;
    tile = index / TileBeats;
    beat = index % TileBeats;
    flag = (beat == TileBeats - 1);
    if (tile == token_misplaced_tile && beat == token_misplaced_beat) flag = 1'b1;
    if (tile == token_drop_last_tile && beat == TileBeats - 1) flag = 1'b0;
    return flag;
  endfunction

  function automatic void drive_queries(bit taken);
    bit offer;
    offer = 1'b0;
    if (taken) query_next++;
    if (query_enable && query_next < query_stop) begin
      if (s_axis_qry_tvalid && !taken) begin
        offer = random_below(100) >= query_withdraw_percent;
      end else begin
        offer = random_below(100) >= query_gap_percent;
      end
    end
    s_axis_qry_tvalid <= offer;
    if (offer) begin
      s_axis_qry_tdata <= case_queries[query_next];
      s_axis_qry_tlast <= query_last_flag(query_next);
    end else begin
      s_axis_qry_tdata <= random_word();
      s_axis_qry_tlast <= random_next() % 2 == 1;
    end
  endfunction

  // With lead phases on, tile n's first beat is offered only where its
  // transfer falls on a cycle equal to n modulo 4. Every later beat of the
  // load then moves with it against the partitions' four-cycle schedule of
  // memory reads. A beat that tready waits for too long is offered anyway.
  function automatic void drive_tokens(bit taken, bit ready);
    bit           offer;
    logic [31:0]  tuser;
    logic [255:0] tdata;
    offer = 1'b0;
    if (taken) token_next++;
    if (token_enable && token_next < token_stop) begin
      if (s_axis_tok_tvalid && !taken) begin
        offer = random_below(100) >= token_withdraw_percent;
      end else begin
        offer = random_below(100) >= token_gap_percent;
      end
    end
    if (token_lead_phases && token_next % TileBeats == 0) begin
      if (ready && !s_axis_tok_tvalid) token_lead_withheld++;
      if ((cycle + 1) % 4 != (token_next / TileBeats) % 4 && token_lead_withheld < 16) offer = 1'b0;
    end else begin
      token_lead_withheld = 0;
    end
    s_axis_tok_tvalid <= offer;
    if (offer) begin
      {tuser, tdata} = case_tokens[token_next];
      s_axis_tok_tdata <= tdata;
      s_axis_tok_tlast <= token_last_flag(token_next);

      // TUSER of values, and last_tile past a tile's first beat, is ignored
      if (token_noise && token_next % TileBeats >= TileKeys) begin
        tuser = random_next();
      end else if (token_noise && token_next % TileBeats != 0) begin
        tuser[25] = random_next() % 2 == 1;
      end
      s_axis_tok_tuser <= tuser;
    end else begin
      s_axis_tok_tdata <= random_word();
      s_axis_tok_tuser <= random_next();
      s_axis_tok_tlast <= random_next() % 2 == 1;
    end
  endfunction

  function automatic void drive_ready();
    bit ready;
    if (phase == PhaseDrain && rows_out == stall_at_rows) begin
      stall_left    = stall_length;
      stall_at_rows = -1;
    end
    if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else if (!ready_enable) begin
      ready = 1'b0;
    end else begin
      ready = random_below(100) < ready_percent;
    end
    m_axis_out_tready <= ready;
  endfunction

  // ==========================================================================
  // Stream process
  // ==========================================================================

  // Monitors run first on the values of the cycle that ended, then the
  // drivers choose the next cycle's beats.
  always @(posedge clk) begin
    bit query_handshake;
    bit token_handshake;
    bit row_handshake;
    int age;

    cycle++;
    query_handshake = s_axis_qry_tvalid && s_axis_qry_tready;
    token_handshake = s_axis_tok_tvalid && s_axis_tok_tready;
    row_handshake   = m_axis_out_tvalid && m_axis_out_tready;

    // ready and valid outputs only in their own phase
    if (phase != PhaseReset) begin
      if (s_axis_qry_tready && phase != PhaseQuery) begin
        fail($sformatf("s_axis_qry_tready high in %s", phase.name()));
      end
      if (s_axis_tok_tready && phase != PhaseTile) begin
        fail($sformatf("s_axis_tok_tready high in %s", phase.name()));
      end
      if (m_axis_out_tvalid && phase != PhaseDrain) begin
        fail($sformatf("m_axis_out_tvalid high in %s", phase.name()));
      end
    end
    if (s_axis_qry_tvalid) queries_held[phase]++;
    if (s_axis_tok_tvalid) tokens_held[phase]++;
    if (m_axis_out_tvalid && !m_axis_out_tready)  rows_held++;

    if (query_handshake) query_taken();
    if (token_handshake) token_taken();
    if (row_handshake)   row_taken();

    // core reset, after the edges at which transfers may still complete
    age = reset_age;
    if (!rst_n) begin
      reset_age++;
      if (age >= 4 && phase != PhaseReset) begin
        clear_frame();
        frames_done = 0;
        set_phase(PhaseReset);
      end
    end else begin
      reset_age = 0;
      if (phase == PhaseReset) begin
        clear_frame();
        frame_index = restart_frame;
        set_phase(PhaseQuery);
      end
    end

    drive_queries(query_handshake);
    drive_tokens(token_handshake, s_axis_tok_tready);
    drive_ready();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (cycle - last_progress_cycle > longint'(StallLimit)) begin
      fail($sformatf("watchdog: no transfer for %0d clk cycles in %s", StallLimit, phase.name()));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d clk cycles", cycle_limit));
      finish_run();
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit apb_busy = 1'b0;

  task automatic pclk_cycles(int count);
    if (count > 0) begin
      repeat (count) @(posedge pclk);
      #(DriveSkew);
    end
  endtask

  task automatic apb_acquire();
    pclk_cycles(1);
    while (apb_busy) pclk_cycles(1);
    apb_busy = 1'b1;
  endtask

  // One transfer, starting just after a pclk edge. It is abandoned when
  // presetn is seen low.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int waits,
                              output bit abandoned);
    read_data = '0;
    error     = 1'b0;
    waits     = 0;
    abandoned = 1'b0;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write_data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    if (!presetn) begin
      abandoned = 1'b1;
    end else begin
      #(DriveSkew);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready) begin
          read_data = apb_prdata;
          error     = apb_pslverr;
          break;
        end
        waits++;
        if (waits == ApbTimeout) begin
          fail($sformatf("APB %s of %h gets no pready in %0d pclk cycles",
                         write ? "write" : "read", address, ApbTimeout));
          abandoned = 1'b1;
          break;
        end
      end
    end
    #(DriveSkew);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    last_progress_cycle = cycle;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output int waits);
    bit abandoned;
    apb_acquire();
    apb_transfer(write, address, write_data, read_data, error, waits, abandoned);
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    int          waits;
    apb_access(1'b1, address, data, unused, error, waits);
    if (error) begin
      fail($sformatf("APB write of %h to %h refused", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(1'b0, address, '0, data, error, waits);
    if (error) begin
      fail($sformatf("APB read of %h refused", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: %h reads %h, %h expected", label, address, data, expected));
    end
  endtask

  // Refused access. A refusal in reset or of an unmapped address comes
  // without wait states, one through the clk handshake may wait.
  task automatic apb_expect_refusal(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input bit at_once, input string label);
    logic [31:0] read_data;
    bit          error;
    int          waits;
    apb_access(write, address, data, read_data, error, waits);
    if (!error) begin
      fail($sformatf("%s: APB %s of %h not refused", label, write ? "write" : "read", address));
    end
    if (at_once && waits != 0) begin
      fail($sformatf("%s: APB refusal of %h after %0d wait states", label, address, waits));
    end
  endtask

  // Length of an undisturbed transfer to a clk register, in pclk cycles
  task automatic measure_access(output int length);
    logic [31:0] data;
    bit          error;
    int          waits;
    apb_access(1'b0, AddrCtrl, '0, data, error, waits);
    length = waits + 2;
    $display("APB transfer to a clk register takes %0d pclk cycles", length);
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic wait_core_ready();
    logic [31:0] data;
    for (int i = 0; i < 50; i++) begin
      apb_read(AddrApbStatus, data);
      if (data == 32'd0) return;
    end
    fail("APB_STATUS.CORE_RESET stays 1 after rst_n release");
  endtask

  task automatic write_params();
    logic [31:0] unused;
    bit          error;
    int          waits;
    bit          abandoned;
    apb_acquire();
    for (int w = 0; w < ParamWords; w++) begin
      apb_transfer(1'b1, AddrParam + 12'(8 * w), case_params[w][31:0], unused, error, waits, abandoned);
      if (error) fail($sformatf("parameter word %0d low half refused", w));
      apb_transfer(1'b1, AddrParam + 12'(8 * w + 4), case_params[w][63:32], unused, error, waits, abandoned);
      if (error) fail($sformatf("parameter word %0d high half refused", w));
    end
    apb_busy = 1'b0;
  endtask

  task automatic check_params();
    logic [31:0] low;
    logic [31:0] high;
    bit          error;
    int          waits;
    bit          abandoned;
    apb_acquire();
    for (int w = 0; w < ParamWords; w++) begin
      apb_transfer(1'b0, AddrParam + 12'(8 * w), '0, low, error, waits, abandoned);
      if (error) fail($sformatf("parameter word %0d low half read refused", w));
      apb_transfer(1'b0, AddrParam + 12'(8 * w + 4), '0, high, error, waits, abandoned);
      if (error) fail($sformatf("parameter word %0d high half read refused", w));
      if ({high, low} != case_params[w]) begin
        fail($sformatf("parameter word %0d reads %h, %h expected", w, {high, low}, case_params[w]));
      end
    end
    apb_busy = 1'b0;
  endtask

  // STATUS against the frame model, where the phase has held for a while
  task automatic check_status();
    logic [31:0] data;
    logic [31:0] expected;
    bit          error;
    int          waits;
    int          changes;
    longint      start;
    phase_t      seen;
    changes = phase_changes;
    start   = cycle;
    seen    = phase;
    apb_access(1'b0, AddrStatus, '0, data, error, waits);
    if (seen == PhaseReset || phase == PhaseReset || reset_age > 0) return;
    if (error) begin
      fail("STATUS read refused outside core reset");
      return;
    end
    if (phase_changes != changes || start - phase_change_cycle < longint'(PhaseSettle)) return;
    case (phase)
      PhaseQuery: expected = 32'd0;
      PhaseTile:  expected = tile_lock ? 32'd1 | ParamLock : 32'd1;
      default:    expected = 32'd2;
    endcase
    if ((data & (ParamLock | 32'h3)) != expected) begin
      fail($sformatf("STATUS %h in %s, PHASE and PARAM_LOCK %h expected", data, phase.name(), expected));
    end
  endtask

  bit poll_status   = 1'b0;
  bit poll_running  = 1'b0;
  int status_checks = 0;

  task automatic status_poller();
    poll_running = 1'b1;
    while (poll_status) begin
      repeat (8 + random_below(40)) @(posedge pclk);
      if (poll_status) begin
        check_status();
        status_checks++;
      end
    end
    poll_running = 1'b0;
  endtask

  task automatic start_poller();
    poll_status = 1'b1;
    fork
      status_poller();
    join_none
  endtask

  task automatic stop_poller();
    poll_status = 1'b0;
    wait (!poll_running);
    $display("%0d STATUS reads checked against the frame model", status_checks);
  endtask

  // Registers once the block is idle in query load
  task automatic check_idle(input logic [31:0] ctrl, input string label);
    apb_expect(AddrStatus, 32'd0, {label, " STATUS"});
    apb_expect(AddrFrameCount, 32'(frames_done), {label, " FRAME_COUNT"});
    apb_expect(AddrCtrl, ctrl, {label, " CTRL"});
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic set_traffic(int query_gap, int token_gap, int withdraw, int ready);
    @(negedge clk);
    query_gap_percent      = query_gap;
    token_gap_percent      = token_gap;
    query_withdraw_percent = withdraw;
    token_withdraw_percent = withdraw;
    ready_percent          = ready;
    token_noise            = query_gap + token_gap + withdraw != 0;
  endtask

  // Offer frames first to last on both input streams. Tokens are offered
  // from the start, and wait for the tile phase.
  task automatic offer_frames(int first, int last);
    @(negedge clk);
    if (phase != PhaseQuery || queries_taken != 0) begin
      fail("bench: frames offered outside query load");
    end
    frame_index  = first;
    query_next   = first * Queries;
    query_stop   = (last + 1) * Queries;
    token_next   = frame_first_tile[first] * TileBeats;
    token_stop   = (frame_first_tile[last] + frame_tiles[last]) * TileBeats;
    query_enable = 1'b1;
    token_enable = 1'b1;
  endtask

  task automatic wait_frames(int count);
    wait (frames_done >= count);
  endtask

  task automatic stall_rows(int at_rows, int length);
    @(negedge clk);
    stall_at_rows = at_rows;
    stall_length  = length;
  endtask

  // The output ready stays low until the power-on reset has ended, so
  // that no row is taken from a design that starts in a random state.
  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (core_reset_cycles + 8) @(posedge clk);
    pclk_cycles(1);
    presetn = 1'b1;
    @(posedge clk);
    #(DriveSkew);
    rst_n = 1'b1;
    @(negedge clk);
    ready_enable = 1'b1;
    wait_core_ready();
  endtask

  task automatic bring_up();
    power_on();
    write_params();
    apb_write(AddrCtrl, case_ctrl[0]);
    apb_expect(AddrCtrl, case_ctrl[0] & CtrlBits, "CTRL after write");
  endtask

  // rst_n low for its minimum length from the next clk edge. The drivers
  // restart the given frame, offering it through the reset or only from
  // the first cycle after it. Tokens are held after the release until
  // CTRL has been written again, because the reset clears it.
  task automatic core_reset(int restart, bit offer_in_reset, bit at_once = 1'b0);
    if (!at_once) begin
      @(posedge clk);
      #(DriveSkew);
    end
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    restart_frame = restart;
    query_next    = restart * Queries;
    query_stop    = (restart + 1) * Queries;
    token_next    = frame_first_tile[restart] * TileBeats;
    token_stop    = (frame_first_tile[restart] + frame_tiles[restart]) * TileBeats;
    query_enable  = offer_in_reset;
    token_enable  = offer_in_reset;
    repeat (core_reset_cycles - 7) @(posedge clk);
    @(negedge clk);
    query_enable  = 1'b1;
    token_enable  = 1'b0;
    @(posedge clk);
    #(DriveSkew);
    rst_n = 1'b1;
  endtask

  // APB_STATUS read back to back until a reset of minimum length has been
  // seen in pclk and has ended there
  task automatic watch_core_reset();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          abandoned;
    bit          seen;
    seen = 1'b0;
    apb_acquire();
    for (int i = 0; i < 60; i++) begin
      apb_transfer(1'b0, AddrApbStatus, '0, data, error, waits, abandoned);
      if (error || waits != 0) begin
        fail($sformatf("APB_STATUS around a core reset: pslverr %0d, %0d wait states", error, waits));
      end
      if (data[0]) seen = 1'b1;
      if (seen && !data[0]) break;
    end
    apb_busy = 1'b0;
    if (!seen || data[0]) begin
      fail($sformatf("APB_STATUS.CORE_RESET seen %0d, last %0d, around a core reset", seen, data[0]));
    end
  endtask

  // CTRL restored after a core reset, then tokens released
  task automatic restore_ctrl();
    wait_core_ready();
    apb_write(AddrCtrl, case_ctrl[0]);
    @(negedge clk);
    if (tile_lock || phase != PhaseQuery && phase != PhaseTile) begin
      fail("bench: CTRL restored after the tile phase began");
    end
    token_enable = 1'b1;
  endtask

  // presetn low for its minimum length, from just after a pclk edge
  task automatic apb_reset();
    presetn = 1'b0;
    pclk_cycles(4);
    presetn = 1'b1;
  endtask

  // Access at the edge that ends presetn, checked against CTRL
  task automatic first_access_after_apb_reset(input logic [31:0] ctrl, input bit core_may_reset);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          abandoned;
    apb_transfer(1'b0, AddrCtrl, '0, data, error, waits, abandoned);
    if (abandoned) begin
      fail("APB read of CTRL in the first cycle after presetn abandoned");
    end else if (error && !core_may_reset) begin
      fail("APB read of CTRL in the first cycle after presetn refused");
    end else if (!error && data != ctrl) begin
      fail($sformatf("APB read of CTRL in the first cycle after presetn gives %h, %h expected", data, ctrl));
    end
    apb_transfer(1'b0, AddrId, '0, data, error, waits, abandoned);
    if (error || data != IdValue || waits != 0) begin
      fail($sformatf("ID after presetn reads %h, error %0d, %0d wait states", data, error, waits));
    end
  endtask

  // Read after presetn, its setup phase sampled at the pclk edge given,
  // counted from the first edge with presetn high (0). The two-stage
  // synchronizer holds the pclk logic in reset through edges 0 and 1, so
  // the access starts at edge 2 at the earliest.
  task automatic read_after_apb_reset(input int late, input logic [11:0] address, output logic [31:0] data,
                                      output bit error, output int waits);
    bit abandoned;
    apb_acquire();
    apb_reset();
    pclk_cycles(late);
    apb_transfer(1'b0, address, '0, data, error, waits, abandoned);
    apb_busy = 1'b0;
    if (abandoned) begin
      fail($sformatf("read of %h at edge %0d after presetn abandoned", address, late));
    end
  endtask

  // Wait states of the first access after presetn, by the edge of its setup
  // phase: ID, APB_STATUS and refusals end after 2, 1 and 0 wait states, and
  // a clk register takes 2, 1 and 0 more than an undisturbed access.
  task automatic check_first_access_waits();
    logic [31:0] data;
    bit          error;
    int          waits;
    int          length;
    for (int late = 0; late < 3; late++) begin
      read_after_apb_reset(late, AddrId, data, error, waits);
      $display("ID read at edge %0d after presetn: %0d wait states", late, waits);
      if (data != IdValue || error || waits != 2 - late) begin
        fail($sformatf("ID read at edge %0d after presetn: %h, pslverr %0d, %0d wait states, %0d expected", late,
                       data, error, waits, 2 - late));
      end
      read_after_apb_reset(late, AddrApbStatus, data, error, waits);
      if (data != 32'd0 || error || waits != 2 - late) begin
        fail($sformatf("APB_STATUS read at edge %0d after presetn: %h, pslverr %0d, %0d wait states, %0d expected",
                       late, data, error, waits, 2 - late));
      end
      read_after_apb_reset(late, 12'h008, data, error, waits);
      if (data != 32'd0 || !error || waits != 2 - late) begin
        fail($sformatf("unmapped read at edge %0d after presetn: %h, pslverr %0d, %0d wait states, %0d expected",
                       late, data, error, waits, 2 - late));
      end
      measure_access(length);
      read_after_apb_reset(late, AddrCtrl, data, error, waits);
      $display("CTRL read at edge %0d after presetn: %0d wait states, %0d undisturbed", late, waits, length - 2);
      if (data != CtrlReset || error || waits != length - 2 + 2 - late) begin
        fail($sformatf("CTRL read at edge %0d after presetn: %h, pslverr %0d, %0d wait states, %0d expected", late,
                       data, error, waits, length - late));
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Intervals from tile k to k+1, k >= 2, within each frame. With tokens
  // waiting, the next tile starts as soon as the last pair of the current
  // one has freed its buffer, so every interval is one tile's scoring.
  function automatic longint check_tile_rate(string label);
    longint mean;
    if (interval_count == 0) begin
      fail({label, ": no steady-state tile interval measured"});
      return 0;
    end
    mean = (interval_sum + interval_count / 2) / interval_count;
    $display("tile intervals: %0d measured, %0d to %0d clk cycles, mean %0d", interval_count, interval_min,
             interval_max, mean);
    if (interval_min != TileCycles || interval_max != TileCycles) begin
      fail($sformatf("%s: tile intervals %0d to %0d clk cycles, exactly %0d expected", label, interval_min,
                     interval_max, TileCycles));
    end
    return mean;
  endfunction

  // Sustained workload, both inputs always valid and the output always ready
  task automatic test_workload();
    longint mean;
    bring_up();
    set_traffic(0, 0, 0, 100);
    offer_frames(0, frame_count - 1);
    wait_frames(frame_count);
    mean = check_tile_rate("workload");
    if (interval_count != 0) begin
      $display("FIGURE tile_cycles %0d", mean);
    end
    check_idle(case_ctrl[0], "after workload");
  endtask

  // Random gaps and withdrawals on the inputs, random ready on the output
  task automatic test_random(int gap, int withdraw, int ready);
    bring_up();
    set_traffic(gap, gap, withdraw, ready);
    start_poller();
    offer_frames(0, frame_count - 1);
    wait_frames(frame_count);
    stop_poller();
    check_idle(case_ctrl[0], "after frames");
  endtask

  // The case with random traffic, then the generated frame
  task automatic test_extremes();
    int generated;
    generated = frame_count;
    add_generated_frame();
    bring_up();
    set_traffic(25, 25, 25, 30);
    start_poller();
    offer_frames(0, generated - 1);
    wait_frames(generated);
    zero_embedding();
    offer_frames(generated, generated);
    wait_frames(generated + 1);
    stop_poller();
    check_idle(case_ctrl[0], "after the generated frame");
  endtask

  // Long output stalls across the frame boundary. The next frame's queries
  // and tokens are offered throughout and must wait for their phase.
  task automatic test_stalls();
    bring_up();
    set_traffic(0, 0, 0, 100);
    offer_frames(0, frame_count - 1);

    // First frame: at the drain start, mid-drain and before the last row.
    // The first stall outlasts a query load and a whole tile, so a next
    // frame started early would overwrite the state of waiting rows.
    wait (phase == PhaseTile && frame_index == 0 && tiles_taken == frame_tiles[0] - 1);
    stall_rows(0, 2 * TileCycles);
    wait (phase == PhaseDrain && frame_index == 0);
    repeat (40) @(posedge clk);
    check_status();
    repeat (TileCycles + 1500) @(posedge clk);
    check_status();
    wait (rows_out >= 1 || frame_index != 0);
    stall_rows(200, 250);
    wait (rows_out >= 200 || frame_index != 0);
    stall_rows(Queries - 1, TileCycles);
    wait (rows_out >= Queries - 1 || frame_index != 0);
    repeat (40) @(posedge clk);
    check_status();
    repeat (TileCycles / 2) @(posedge clk);
    check_status();

    // second frame: random stalls of hundreds of cycles
    wait (phase == PhaseDrain && frame_index == 1);
    for (int i = 0; i < 4; i++) begin
      stall_rows(40 + 120 * i + random_below(60), 100 + random_below(300));
      wait (stall_left > 0 || frames_done >= 2);
      wait (stall_left == 0);
    end
    wait_frames(frame_count);
    check_idle(case_ctrl[0], "after stalls");
    if (queries_held[PhaseTile] == 0 || queries_held[PhaseDrain] == 0 || tokens_held[PhaseDrain] == 0) begin
      fail("bench: queries not offered in both tiles and drain, or tokens not in the drain");
    end
  endtask

  // Tokens offered in every cycle while the partitions score
  task automatic test_tokrate();
    bring_up();
    set_traffic(0, 0, 0, 80);
    offer_frames(0, frame_count - 1);
    wait_frames(frame_count);
    void'(check_tile_rate("tokrate"));
    check_idle(case_ctrl[0], "after tokrate");
  endtask

  // Tokens offered in every cycle, with the loads of successive tiles
  // starting in each of the four cycles of the partitions' read schedule
  task automatic test_tokphase();
    int phases;
    bring_up();
    set_traffic(0, 0, 0, 100);
    @(negedge clk);
    token_lead_phases = 1'b1;
    offer_frames(0, frame_count - 1);
    wait_frames(frame_count);
    phases = 0;
    foreach (load_phases[i]) if (load_phases[i] != 0) phases++;
    $display("tiles loaded during scoring, by start cycle modulo 4: %0d %0d %0d %0d",
             load_phases[0], load_phases[1], load_phases[2], load_phases[3]);
    if (phases != 4) begin
      fail($sformatf("bench: tile loads started in %0d of the four phases", phases));
    end
    check_idle(case_ctrl[0], "after tokphase");
  endtask

  // Every port used from the first cycle after the power-on resets. Queries
  // and tokens are offered once reset has acted, and held valid through
  // its release. Tokens are held back from the end of query load until the
  // parameters are written, then both frames run with random traffic.
  task automatic test_poweron();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          abandoned;

    // offers from the eighth edge of reset
    repeat (8) @(posedge clk);
    @(negedge clk);
    frame_index  = 0;
    query_next   = 0;
    query_stop   = frame_count * Queries;
    token_next   = 0;
    token_stop   = tile_count * TileBeats;
    query_enable = 1'b1;
    token_enable = 1'b1;
    repeat (core_reset_cycles) @(posedge clk);

    // APB from the first pclk edge after presetn, the core still in reset.
    // The release passes the two-stage synchronizer, so this first access
    // waits two cycles.
    pclk_cycles(1);
    apb_busy = 1'b1;
    presetn  = 1'b1;
    apb_transfer(1'b0, AddrId, '0, data, error, waits, abandoned);
    $display("ID read in the first pclk cycle after presetn: %0d wait states", waits);
    if (data != IdValue || error || waits != 2 || abandoned) begin
      fail($sformatf("ID in the first cycle after presetn reads %h, pslverr %0d, %0d wait states", data, error,
                     waits));
    end
    apb_transfer(1'b0, AddrCtrl, '0, data, error, waits, abandoned);
    if (!error || waits != 0) begin
      fail($sformatf("CTRL read in core reset: pslverr %0d after %0d wait states", error, waits));
    end

    // CTRL read from the first pclk edge after rst_n
    @(posedge clk);
    #(DriveSkew);
    rst_n        = 1'b1;
    ready_enable = 1'b1;
    apb_transfer(1'b0, AddrCtrl, '0, data, error, waits, abandoned);
    $display("CTRL read in the first pclk cycle after rst_n: pslverr %0d, %0d wait states", error, waits);
    if (error ? waits != 0 : data != CtrlReset) begin
      fail($sformatf("CTRL read in the first pclk cycle after rst_n: %h, pslverr %0d, %0d wait states", data,
                     error, waits));
    end
    apb_busy = 1'b0;

    // parameters, with tokens held
    wait (queries_taken >= Queries - 16);
    @(negedge clk);
    token_enable = 1'b0;
    if (queries_taken >= Queries) begin
      fail("bench: query load ended before tokens were held");
    end
    wait_core_ready();
    write_params();
    apb_write(AddrCtrl, case_ctrl[0]);
    apb_expect(AddrCtrl, case_ctrl[0] & CtrlBits, "CTRL after write");
    set_traffic(30, 20, 20, 50);
    @(negedge clk);
    token_enable = 1'b1;
    wait_frames(frame_count);
    check_idle(case_ctrl[0], "after power-on");
  endtask

  // rst_n alone in query load, tiles, the drain and register reads
  task automatic test_core_reset();
    logic [31:0] data;
    bit          error;
    int          waits;
    int          target;

    bring_up();
    set_traffic(0, 0, 0, 100);
    offer_frames(0, 0);

    // during query load, once at each level of the toggling query ready,
    // so that a ready still high after the third edge cannot hide
    for (int level = 0; level < 2; level++) begin
      target = 20 + random_below(200);
      wait (queries_taken >= target);
      do begin
        @(posedge clk);
        #(DriveSkew);
      end while (s_axis_qry_tready != 1'(level));
      fork
        core_reset(0, 1'b1, 1'b1);
        watch_core_reset();
      join
      restore_ctrl();
    end

    // during tiles, with a register read in the clk handshake
    target = 4 + random_below(40);
    wait (phase == PhaseTile && tiles_taken == frame_tiles[0] - 1);
    wait (beats_taken >= target || phase != PhaseTile);
    fork
      begin
        apb_access(1'b0, AddrFrameCount, '0, data, error, waits);
        $display("read pending at rst_n ends after %0d wait states, pslverr %0d", waits, error);
      end
      begin
        repeat (3) @(posedge pclk);
        core_reset(0, 1'b1);
      end
    join
    restore_ctrl();
    wait_frames(1);
    check_idle(case_ctrl[0], "after reset in tiles");

    // during the drain, offering only from the first cycle after reset
    set_traffic(0, 0, 0, 60);
    offer_frames(0, 0);
    target = 150 + random_below(150);
    wait (phase == PhaseDrain && rows_out >= target);
    core_reset(0, 1'b0);
    apb_access(1'b1, AddrCtrl, case_ctrl[0], data, error, waits);
    $display("CTRL write in the first pclk cycle after rst_n: pslverr %0d", error);
    wait_core_ready();
    apb_expect(AddrCtrl, error ? CtrlReset : case_ctrl[0] & CtrlBits, "CTRL after reset in drain");
    restore_ctrl();
    wait_frames(1);
    check_idle(case_ctrl[0], "after reset in drain");

    // register reads in the clk handshake
    sweep_core_reset_reads();
  endtask

  // presetn alone in each pclk cycle of a transfer to a clk register
  task automatic test_apb_reset();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          abandoned;
    int          length;
    logic [31:0] ctrl;

    ctrl = case_ctrl[0] & CtrlBits;
    bring_up();
    set_traffic(20, 20, 10, 70);
    offer_frames(0, 0);
    measure_access(length);

    for (int k = 0; k <= length + 1; k++) begin
      apb_acquire();
      fork
        begin
          case (k % 3)
            0: apb_transfer(1'b0, AddrCtrl, '0, data, error, waits, abandoned);
            1: apb_transfer(1'b1, AddrCtrl, case_ctrl[0], data, error, waits, abandoned);
            default: apb_transfer(1'b0, AddrStatus, '0, data, error, waits, abandoned);
          endcase
        end
        begin
          pclk_cycles(k);
          apb_reset();
          first_access_after_apb_reset(ctrl, 1'b0);
        end
      join
      apb_busy = 1'b0;
      apb_expect(AddrApbStatus, 32'd0, "APB_STATUS after presetn");
      repeat (random_below(30)) @(posedge pclk);
    end

    // presetn with the bus idle, during each phase of the frame
    while (frames_done < 1) begin
      apb_acquire();
      apb_reset();
      first_access_after_apb_reset(ctrl, 1'b0);
      apb_busy = 1'b0;
      repeat (50 + random_below(200)) @(posedge pclk);
    end
    wait_frames(1);
    check_idle(ctrl, "after presetn");
  endtask

  // Both resets together and staggered, from random traffic, swept over
  // each pclk cycle of a transfer to a clk register
  task automatic test_both_resets();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          abandoned;
    int          length;
    int          offset;

    bring_up();
    measure_access(length);
    set_traffic(0, 30, 10, 70);
    offer_frames(0, 0);

    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int k = 0; k <= length + 1; k++) begin
        @(negedge clk);
        token_enable = 1'b1;
        repeat (random_below(2500)) @(posedge clk);
        offset = 1 + random_below(3);
        apb_acquire();
        fork
          begin
            case (k % 3)
              0: apb_transfer(1'b0, AddrCtrl, '0, data, error, waits, abandoned);
              1: apb_transfer(1'b1, AddrCtrl, CtrlReset, data, error, waits, abandoned);
              default: apb_transfer(1'b0, AddrStatus, '0, data, error, waits, abandoned);
            endcase
          end
          begin
            pclk_cycles(k);
            fork
              begin
                if (pattern == 2) pclk_cycles(offset);
                core_reset(0, 1'b0);
              end
              begin
                if (pattern == 1) pclk_cycles(offset);
                apb_reset();
                first_access_after_apb_reset(CtrlReset, 1'b1);
              end
            join
          end
        join
        apb_busy = 1'b0;
        wait_core_ready();
        apb_expect(AddrCtrl, CtrlReset, "CTRL after both resets");
        apb_expect(AddrStatus, 32'd0, "STATUS after both resets");
        if (k == 0) begin
          apb_expect(AddrFrameCount, 32'd0, "FRAME_COUNT after both resets");
        end
      end
    end

    // a whole frame afterwards
    set_traffic(10, 10, 5, 80);
    restore_ctrl();
    wait_frames(1);
    check_idle(case_ctrl[0], "after both resets");
  endtask

  // rst_n at each clk cycle of a read of PARAM and of CTRL, from the edge
  // that samples its setup phase. The read ends refused or with the word
  // held before the reset, and the next read of the register must be right.
  // Called with the block idle outside the tile phase, so that PARAM can
  // be written.
  task automatic sweep_core_reset_reads();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          abandoned;
    logic [11:0] address;
    logic [31:0] held;
    logic [31:0] after;
    string       name;
    string       wrong;
    int          refusals;
    int          answers;

    apb_write(AddrParam + 12'(8 * ProbeWord), ProbeParam[31:0]);
    apb_write(AddrParam + 12'(8 * ProbeWord + 4), ProbeParam[63:32]);

    for (int target = 0; target < 2; target++) begin
      if (target == 0) begin
        name    = "PARAM";
        address = AddrParam + 12'(8 * ProbeWord);
        held    = ProbeParam[31:0];
        after   = ProbeParam[31:0];
      end else begin
        name    = "CTRL";
        address = AddrCtrl;
        held    = ProbeCtrl;
        after   = CtrlReset;
      end
      wrong    = "";
      refusals = 0;
      answers  = 0;

      for (int fall = 0; fall <= LastResetFall; fall++) begin
        if (target == 1) begin
          apb_write(AddrCtrl, ProbeCtrl);
        end
        apb_expect(address, held, {name, " before rst_n"});

        // read, rst_n in clk cycle fall after its setup phase
        apb_acquire();
        fork
          apb_transfer(1'b0, address, '0, data, error, waits, abandoned);
          begin
            @(posedge pclk);
            repeat (fall + 1) @(posedge clk);
            #(DriveSkew);
            rst_n = 1'b0;
            repeat (core_reset_cycles) @(posedge clk);
            #(DriveSkew);
            rst_n = 1'b1;
          end
        join
        apb_busy = 1'b0;

        if (abandoned) begin
          fail($sformatf("%s read with rst_n at clk cycle %0d abandoned", name, fall));
        end else if (error) begin
          refusals++;
        end else begin
          answers++;
          if (data !== held) begin
            wrong = $sformatf("%s %0d", wrong, fall);
            fail($sformatf("%s read with rst_n at clk cycle %0d: %h after %0d wait states without pslverr, %h held",
                           name, fall, data, waits, held));
          end
        end

        wait_core_ready();
        apb_expect(address, after, {name, " after rst_n"});
      end

      $display("%s read with rst_n at clk cycles 0 to %0d: %0d refused, %0d answered, wrong at cycles%s", name,
               LastResetFall, refusals, answers, wrong == "" ? " none" : wrong);
      if (refusals == 0) begin
        fail({"bench: no ", name, " read was pending at rst_n"});
      end
    end
  endtask

  task automatic test_apb_core_reset();
    power_on();
    sweep_core_reset_reads();
  endtask

  // Register map, parameter memory, lock, framing flags and access in reset
  task automatic test_apb();
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] other;
    bit          error;
    int          waits;
    logic [11:0] unmapped [6];

    unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h020, 12'h400, 12'h7FC};
    power_on();

    // reset values, pclk registers without wait states
    apb_access(1'b0, AddrId, '0, data, error, waits);
    if (data != IdValue || error || waits != 0) begin
      fail($sformatf("ID reads %h, pslverr %0d, %0d wait states", data, error, waits));
    end
    apb_access(1'b0, AddrApbStatus, '0, data, error, waits);
    if (data != 32'd0 || error || waits != 0) begin
      fail($sformatf("APB_STATUS reads %h, pslverr %0d, %0d wait states", data, error, waits));
    end
    apb_expect(AddrCtrl, CtrlReset, "CTRL reset value");
    apb_expect(AddrStatus, 32'd0, "STATUS reset value");
    apb_expect(AddrFrameCount, 32'd0, "FRAME_COUNT reset value");

    // read and write, unlisted bits
    apb_write(AddrCtrl, 32'hFFFF_FFFF);
    apb_expect(AddrCtrl, CtrlBits, "CTRL all ones");
    apb_write(AddrCtrl, 32'h0000_0A05);
    apb_expect(AddrCtrl, 32'h0000_0A05, "CTRL");
    apb_write(AddrCtrl, 32'd0);
    apb_expect(AddrCtrl, 32'd0, "CTRL zero");

    // read-only registers ignore writes without error
    apb_write(AddrId, 32'h0);
    apb_expect(AddrId, IdValue, "ID after write");
    apb_write(AddrApbStatus, 32'hFFFF_FFFF);
    apb_expect(AddrApbStatus, 32'd0, "APB_STATUS after write");
    apb_write(AddrFrameCount, 32'hFFFF_FFFF);
    apb_expect(AddrFrameCount, 32'd0, "FRAME_COUNT after write");
    apb_write(AddrStatus, 32'hFFFF_FCFF);
    apb_expect(AddrStatus, 32'd0, "STATUS after write of read-only bits");

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, data, error, waits);
      if (!error || data != 32'd0) begin
        fail($sformatf("unmapped read of %h: pslverr %0d, data %h", unmapped[i], error, data));
      end
      apb_expect_refusal(1'b1, unmapped[i], 32'h1234_5678, 1'b0, "unmapped write");
    end
    apb_expect(AddrCtrl, 32'd0, "CTRL after unmapped writes");

    // parameter memory, written and read back whole
    write_params();
    check_params();

    // low half staged until a high half is written, to any word
    word  = case_params[5];
    other = case_params[9];
    apb_write(AddrParam + 12'(8 * 5), ~word[31:0]);
    apb_expect(AddrParam + 12'(8 * 5), word[31:0], "word 5 low half after staging");
    apb_expect(AddrParam + 12'(8 * 5 + 4), word[63:32], "word 5 high half after staging");
    apb_write(AddrParam + 12'(8 * 5 + 4), ~word[63:32]);
    apb_expect(AddrParam + 12'(8 * 5), ~word[31:0], "word 5 low half after full write");
    apb_expect(AddrParam + 12'(8 * 5 + 4), ~word[63:32], "word 5 high half after full write");
    apb_write(AddrParam + 12'(8 * 7), 32'h0BAD_CAFE);
    apb_write(AddrParam + 12'(8 * 9 + 4), other[63:32]);
    apb_expect(AddrParam + 12'(8 * 9), 32'h0BAD_CAFE, "word 9 low half from the staged word 7 write");
    apb_expect(AddrParam + 12'(8 * 7), case_params[7][31:0], "word 7 untouched by its low half");
    apb_write(AddrParam + 12'(8 * 5), word[31:0]);
    apb_write(AddrParam + 12'(8 * 5 + 4), word[63:32]);
    apb_write(AddrParam + 12'(8 * 9), other[31:0]);
    apb_write(AddrParam + 12'(8 * 9 + 4), other[63:32]);
    apb_expect(AddrParam + 12'(8 * 9), other[31:0], "word 9 restored");

    // a frame with misplaced TLAST on both streams, tokens held back
    apb_write(AddrCtrl, case_ctrl[0]);
    set_traffic(10, 10, 0, 90);
    @(negedge clk);
    query_misplaced_last = 100;
    query_drop_last      = 1'b1;
    token_misplaced_tile = frame_first_tile[0];
    token_misplaced_beat = 10;
    token_drop_last_tile = frame_first_tile[0] + frame_tiles[0] - 1;
    offer_frames(0, 0);
    @(negedge clk);
    token_stop = token_next;

    // tile phase before the first token: parameters still open
    wait (phase == PhaseTile);
    repeat (PhaseSettle) @(posedge clk);
    apb_expect(AddrStatus, QryFraming | 32'd1, "STATUS before the first token");
    apb_write(AddrParam + 12'(8 * 3), case_params[3][31:0]);
    apb_write(AddrParam + 12'(8 * 3 + 4), case_params[3][63:32]);

    // locked once a token is taken
    @(negedge clk);
    token_stop = token_next + 40;
    wait (beats_taken >= 40);
    repeat (PhaseSettle) @(posedge clk);
    apb_expect(AddrStatus, QryFraming | TokFraming | ParamLock | 32'd1, "STATUS in the tile phase");
    apb_expect_refusal(1'b1, AddrParam + 12'(8 * 3), ~case_params[3][31:0], 1'b0, "locked PARAM");
    apb_expect_refusal(1'b1, AddrParam + 12'(8 * 3 + 4), ~case_params[3][63:32], 1'b0, "locked PARAM");
    apb_expect_refusal(1'b0, AddrParam + 12'(8 * 3), '0, 1'b0, "locked PARAM");
    apb_expect_refusal(1'b1, AddrCtrl, 32'h0000_0000, 1'b0, "locked CTRL");
    apb_expect(AddrCtrl, case_ctrl[0] & CtrlBits, "CTRL read in the tile phase");
    if (phase != PhaseTile) begin
      fail("bench: lock checks ran outside the tile phase");
    end
    @(negedge clk);
    token_stop = (frame_first_tile[0] + frame_tiles[0]) * TileBeats;
    wait_frames(1);

    // flags after the frame, cleared by writing 1
    apb_expect(AddrParam + 12'(8 * 3), case_params[3][31:0], "word 3 after locked writes");
    apb_expect(AddrParam + 12'(8 * 3 + 4), case_params[3][63:32], "word 3 after locked writes");
    apb_expect(AddrStatus, QryFraming | TokFraming, "STATUS after the frame");
    apb_write(AddrStatus, 32'd0);
    apb_expect(AddrStatus, QryFraming | TokFraming, "STATUS after writing 0");
    apb_write(AddrStatus, TokFraming);
    apb_expect(AddrStatus, QryFraming, "STATUS after clearing TOK_FRAMING");
    apb_write(AddrStatus, QryFraming);
    apb_expect(AddrStatus, 32'd0, "STATUS after clearing QRY_FRAMING");
    apb_expect(AddrFrameCount, 32'd1, "FRAME_COUNT after the frame");

    // access to clk resources while rst_n is held
    @(posedge clk);
    #(DriveSkew);
    rst_n = 1'b0;
    repeat (core_reset_cycles + 8) @(posedge clk);
    apb_access(1'b0, AddrApbStatus, '0, data, error, waits);
    if (data != 32'd1 || error || waits != 0) begin
      fail($sformatf("APB_STATUS in core reset reads %h, pslverr %0d, %0d wait states", data, error, waits));
    end
    apb_access(1'b0, AddrId, '0, data, error, waits);
    if (data != IdValue || error || waits != 0) begin
      fail($sformatf("ID in core reset reads %h, pslverr %0d, %0d wait states", data, error, waits));
    end
    apb_expect_refusal(1'b0, AddrCtrl, '0, 1'b1, "CTRL in core reset");
    apb_expect_refusal(1'b1, AddrCtrl, 32'h0000_0305, 1'b1, "CTRL in core reset");
    apb_expect_refusal(1'b0, AddrStatus, '0, 1'b1, "STATUS in core reset");
    apb_expect_refusal(1'b1, AddrStatus, StatusBits, 1'b1, "STATUS in core reset");
    apb_expect_refusal(1'b0, AddrFrameCount, '0, 1'b1, "FRAME_COUNT in core reset");
    apb_expect_refusal(1'b1, AddrParam + 12'(8 * 10), ~case_params[10][31:0], 1'b1, "PARAM in core reset");
    apb_expect_refusal(1'b1, AddrParam + 12'(8 * 10 + 4), ~case_params[10][63:32], 1'b1, "PARAM in core reset");
    apb_expect_refusal(1'b0, AddrParam + 12'(8 * 10), '0, 1'b1, "PARAM in core reset");
    apb_expect_refusal(1'b0, 12'hFFC, '0, 1'b1, "PARAM in core reset");
    @(posedge clk);
    #(DriveSkew);
    rst_n = 1'b1;
    wait_core_ready();
    apb_expect(AddrParam + 12'(8 * 10), case_params[10][31:0], "word 10 after writes in reset");
    apb_expect(AddrParam + 12'(8 * 10 + 4), case_params[10][63:32], "word 10 after writes in reset");
    apb_expect(AddrCtrl, CtrlReset, "CTRL after core reset");
    apb_expect(AddrStatus, 32'd0, "STATUS after core reset");
    apb_expect(AddrFrameCount, 32'd0, "FRAME_COUNT after core reset");

    // wait states of the first access after presetn
    check_first_access_waits();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0) random_state = 1;
    foreach (tile_start[i]) tile_start[i] = 0;
    clear_frame();
    load_case();

    case (test_name)
      "workload":       test_workload();
      "basic":          test_random(30, 20, 50);
      "stalls":         test_stalls();
      "tokrate":        test_tokrate();
      "core_reset":     test_core_reset();
      "apb_reset":      test_apb_reset();
      "both_resets":    test_both_resets();
      "apb_core_reset": test_apb_core_reset();
      "apb":            test_apb();
      "onetile":        test_random(40, 10, 40);
      "longest":        test_random(5, 0, 95);
      "tokphase":       test_tokphase();
      "poweron":        test_poweron();
      "extremes":       test_extremes();
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    finish_run();
  end

endmodule
