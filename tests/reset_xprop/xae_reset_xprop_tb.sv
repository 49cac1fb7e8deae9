// ----------------------------------------------------------------------------
// xae_reset_xprop_tb.sv  Four-state check of the state after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xae_reset_xprop_tb;

  localparam real ClkPeriod   = 1.25;
  localparam real PclkPeriod  = 10.0;
  localparam int  ResetCycles = 32;
  localparam real ResetTime   = 40.0;
  localparam int  PresetEdges = 4;
  localparam int  CheckCycles = 400;
  localparam int  ShownErrors = 25;

  // ==========================================================================
  // Clocks, resets and device under test
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(ClkPeriod / 2.0) clk = ~clk;
  always #(PclkPeriod / 2.0) pclk = ~pclk;

  logic [11:0]  apb_paddr         = '0;
  logic         apb_psel          = 1'b0;
  logic         apb_penable       = 1'b0;
  logic         apb_pwrite        = 1'b0;
  logic [31:0]  apb_pwdata        = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode         = 1'b0;
  logic         scan_en           = 1'b0;
  logic [20:0]  scan_in           = '0;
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
  logic         m_axis_out_tready = 1'b1;

  xae_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .s_axis_tok_tdata  (s_axis_tok_tdata),
    .s_axis_tok_tuser  (s_axis_tok_tuser),
    .s_axis_tok_tlast  (s_axis_tok_tlast),
    .s_axis_tok_tvalid (s_axis_tok_tvalid),
    .s_axis_tok_tready (s_axis_tok_tready),
    .s_axis_qry_tdata  (s_axis_qry_tdata),
    .s_axis_qry_tlast  (s_axis_qry_tlast),
    .s_axis_qry_tvalid (s_axis_qry_tvalid),
    .s_axis_qry_tready (s_axis_qry_tready),
    .m_axis_out_tdata  (m_axis_out_tdata),
    .m_axis_out_tuser  (m_axis_out_tuser),
    .m_axis_out_tlast  (m_axis_out_tlast),
    .m_axis_out_tvalid (m_axis_out_tvalid),
    .m_axis_out_tready (m_axis_out_tready)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  localparam int CheckReset     = 0;
  localparam int CheckPort      = 1;
  localparam int CheckBoundary  = 2;
  localparam int CheckGateOpen  = 3;
  localparam int CheckGateKnown = 4;
  localparam int CheckGated     = 5;
  localparam int CheckControl   = 6;
  localparam int CheckKinds     = 7;

  string check_name [CheckKinds] = '{
    "reset length",
    "control output",
    "partition boundary",
    "gate open in reset",
    "gate enable known",
    "gated register",
    "group control"
  };

  int    checks   [CheckKinds];
  int    failures [CheckKinds];
  string first_failed [CheckKinds];
  int    errors       = 0;
  bit    in_reset     = 1'b1;
  bit    final_pass   = 1'b0;
  bit    list_data    = 1'b0;
  int    data_entries = 0;
  int    data_unknown = 0;
  string failed_names [$];

  // Each failing signal is shown once, at its first failure
  function automatic void record(int kind, string name, bit failed, string what);
    checks[kind]++;
    if (failed) begin
      failures[kind]++;
      errors++;
      if (failures[kind] == 1) begin
        first_failed[kind] = name;
      end
      foreach (failed_names[index]) begin
        if (failed_names[index] == name) begin
          return;
        end
      end
      failed_names.push_back(name);
      if (failed_names.size() <= ShownErrors) begin
        $display("ERROR %8.3f ns  %-18s  %s %s", $realtime, check_name[kind], name, what);
      end
    end
  endfunction

  function automatic void check_known(int kind, string name, bit unknown);
    record(kind, name, unknown, "is unknown");
  endfunction

  // The gate must be open in reset and hold a known enable afterwards
  function automatic void check_gate(string name, logic enable_latch);
    if (in_reset) begin
      record(CheckGateOpen, name, enable_latch !== 1'b1, $sformatf("latch is %b", enable_latch));
    end else begin
      record(CheckGateKnown, name, $isunknown(enable_latch), "latch is unknown");
    end
  endfunction

  function automatic void note_data(string name, bit unknown);
    if (final_pass) begin
      data_entries++;
      if (unknown) begin
        data_unknown++;
      end
      if (list_data) begin
        $display("data  %-48s  %s", name, unknown ? "unknown" : "known");
      end
    end
  endfunction

  // ==========================================================================
  // Gated groups
  // ==========================================================================

  // Every xae_clock_gate instance is listed with the registers on its
  // gated_clk. GATED registers must be known after reset. GATED_DATA ones
  // may stay unknown, as they are read only under a valid bit, and they are
  // counted at the end. CONTROL registers run on clk and decide when the
  // group loads or holds valid contents. Arrays and lanes are represented
  // by their first and last entries or by lane 0.

  `define GATE(path)       check_gate(`"path`", dut.path.u_icg.int_fwire_IQ);
  `define GATED(path)      if (!in_reset) check_known(CheckGated, `"path`", $isunknown(dut.path));
  `define GATED_DATA(path) if (!in_reset) note_data(`"path`", $isunknown(dut.path));
  `define CONTROL(path)    if (!in_reset) check_known(CheckControl, `"path`", $isunknown(dut.path));

  // Broadcast stage
  `define SLICE_BROADCAST(slice) \
    `GATE       (slice.u_bcast_stage.u_beat_gate) \
    `GATED      (slice.u_bcast_stage.out_kind) \
    `GATED      (slice.u_bcast_stage.out_index) \
    `GATED      (slice.u_bcast_stage.out_last) \
    `GATED_DATA (slice.u_bcast_stage.out_data) \
    `CONTROL    (slice.u_bcast_stage.out_valid) \
    `CONTROL    (slice.reset_n_q)

  // Tile loader held beat
  `define SLICE_LOADER(slice) \
    `GATE       (slice.u_tile_loader.u_hold_gate) \
    `GATED      (slice.u_tile_loader.hold_kind) \
    `GATED      (slice.u_tile_loader.hold_index) \
    `GATED_DATA (slice.u_tile_loader.write_data) \
    `CONTROL    (slice.u_tile_loader.loading) \
    `CONTROL    (slice.u_tile_loader.load_buffer) \
    `CONTROL    (slice.u_tile_loader.frame_closing) \
    `CONTROL    (slice.u_tile_loader.buffer_busy) \
    `CONTROL    (slice.u_tile_loader.buffer_full) \
    `CONTROL    (slice.u_tile_loader.pending) \
    `CONTROL    (slice.u_tile_loader.waited) \
    `CONTROL    (slice.u_tile_loader.credit_out)

  // Score query and key vectors
  `define SLICE_SCORE(slice) \
    `GATE       (slice.u_score.u_query_gate) \
    `GATE       (slice.u_score.u_key_gate) \
    `GATED_DATA (slice.u_score.query_vector) \
    `GATED_DATA (slice.u_score.key_vector) \
    `CONTROL    (slice.u_score.running) \
    `CONTROL    (slice.u_score.step) \
    `CONTROL    (slice.u_score.next_buffer) \
    `CONTROL    (slice.u_score.current_buffer) \
    `CONTROL    (slice.u_score.fresh_pending) \
    `CONTROL    (slice.u_score.tile_fresh) \
    `CONTROL    (slice.u_score.tile_last) \
    `CONTROL    (slice.u_score.stage_valid)

  // Accumulator value vector and the four elements of lane 0, for all eight
  `define SLICE_ACCUM(slice) \
    `GATE       (slice.u_accum.u_value_gate) \
    `GATE       (slice.u_accum.g_quarter[0].u_result_gate) \
    `GATE       (slice.u_accum.g_quarter[1].u_result_gate) \
    `GATE       (slice.u_accum.g_quarter[2].u_result_gate) \
    `GATE       (slice.u_accum.g_quarter[3].u_result_gate) \
    `GATED_DATA (slice.u_accum.value_vector) \
    `GATED_DATA (slice.u_accum.g_lane[0].g_element[0].accumulator) \
    `GATED_DATA (slice.u_accum.g_lane[0].g_element[1].accumulator) \
    `GATED_DATA (slice.u_accum.g_lane[0].g_element[2].accumulator) \
    `GATED_DATA (slice.u_accum.g_lane[0].g_element[3].accumulator) \
    `CONTROL    (slice.u_accum.stage_valid) \
    `CONTROL    (slice.u_softmax.weight_valid) \
    `CONTROL    (slice.u_softmax.sum_valid)

  // State prefetch register
  `define SLICE_PREFETCH(slice) \
    `GATE       (slice.u_state_io.u_prefetch_gate) \
    `GATED_DATA (slice.u_state_io.prefetch_output) \
    `GATED_DATA (slice.u_state_io.prefetch_sum) \
    `GATED_DATA (slice.u_state_io.prefetch_max) \
    `CONTROL    (slice.u_state_io.prefetch_load) \
    `CONTROL    (slice.u_state_io.store_stage)

  // Normalizer stages, element lane 0 for all 16
  `define SLICE_NORM(slice) \
    `GATE       (slice.u_norm.u_first_gate) \
    `GATE       (slice.u_norm.u_second_gate) \
    `GATE       (slice.u_norm.u_third_gate) \
    `GATED      (slice.u_norm.first_half) \
    `GATED      (slice.u_norm.second_half) \
    `GATED      (slice.u_norm.own_half) \
    `GATED_DATA (slice.u_norm.first_query) \
    `GATED_DATA (slice.u_norm.first_shift) \
    `GATED_DATA (slice.u_norm.first_reciprocal) \
    `GATED_DATA (slice.u_norm.g_lane[0].first_mantissa) \
    `GATED_DATA (slice.u_norm.g_lane[0].first_lead) \
    `GATED_DATA (slice.u_norm.g_lane[0].first_negative) \
    `GATED_DATA (slice.u_norm.second_query) \
    `GATED_DATA (slice.u_norm.second_shift) \
    `GATED_DATA (slice.u_norm.second_reciprocal) \
    `GATED_DATA (slice.u_norm.g_lane[0].second_product) \
    `GATED_DATA (slice.u_norm.g_lane[0].second_lead) \
    `GATED_DATA (slice.u_norm.g_lane[0].second_negative) \
    `GATED_DATA (slice.u_norm.own_query) \
    `GATED_DATA (slice.u_norm.own_data) \
    `CONTROL    (slice.u_norm.draining) \
    `CONTROL    (slice.u_norm.next_query) \
    `CONTROL    (slice.u_norm.read_valid) \
    `CONTROL    (slice.u_norm.read_half) \
    `CONTROL    (slice.u_norm.first_valid) \
    `CONTROL    (slice.u_norm.second_valid) \
    `CONTROL    (slice.u_norm.own_valid)

  // Row stage output and skid registers
  `define SLICE_ROW(slice) \
    `GATE       (slice.u_row_stage.u_out_gate) \
    `GATE       (slice.u_row_stage.u_skid_gate) \
    `GATED      (slice.u_row_stage.out_own) \
    `GATED      (slice.u_row_stage.row_out_half) \
    `GATED      (slice.u_row_stage.skid_half) \
    `GATED_DATA (slice.u_row_stage.row_out_index) \
    `GATED_DATA (slice.u_row_stage.row_out_data) \
    `GATED_DATA (slice.u_row_stage.skid_index) \
    `GATED_DATA (slice.u_row_stage.skid_data) \
    `CONTROL    (slice.u_row_stage.row_out_valid) \
    `CONTROL    (slice.u_row_stage.skid_valid) \
    `CONTROL    (slice.u_row_stage.row_in_ready) \
    `CONTROL    (slice.u_row_stage.in_row) \
    `CONTROL    (slice.u_row_stage.row_from_west) \
    `CONTROL    (slice.u_row_stage.last_from_west) \
    `CONTROL    (slice.u_row_stage.own_rows)

  `define SLICE_GROUPS(slice) \
    `SLICE_BROADCAST(slice) \
    `SLICE_LOADER(slice) \
    `SLICE_SCORE(slice) \
    `SLICE_ACCUM(slice) \
    `SLICE_PREFETCH(slice) \
    `SLICE_NORM(slice) \
    `SLICE_ROW(slice)

  task automatic scan_groups();

    // Resets
    `CONTROL    (u_reset_ctrl.reset_pipe)
    `CONTROL    (u_reset_ctrl.core_reset_flag)

    // Encoder key chain
    `GATE       (u_penc.u_chain_gate)
    `GATED_DATA (u_penc.key_chain)
    `CONTROL    (u_penc.embedding_count)
    `CONTROL    (u_ingress.phase)
    `CONTROL    (u_ingress.tile_state)
    `CONTROL    (u_ingress.tile_beat)
    `CONTROL    (u_ingress.key_index)
    `CONTROL    (u_ingress.query_count)
    `CONTROL    (u_ingress.tile_last)

    // Encoder key user fields
    `GATE       (u_penc.u_user_gate)
    `GATED_DATA (u_penc.slot_user[0])
    `GATED_DATA (u_penc.slot_user[1])

    // Encoder MLP inputs
    `GATE       (u_penc.u_inputs_gate)
    `GATED_DATA (u_penc.inputs[0])
    `GATED_DATA (u_penc.inputs[11])
    `CONTROL    (u_penc.inputs_step)

    // Encoder hidden lanes, key 0 entry 0 for all
    `GATE       (u_penc.g_lane[0].u_lane_gate)
    `GATE       (u_penc.g_lane[1].u_lane_gate)
    `GATE       (u_penc.g_lane[2].u_lane_gate)
    `GATE       (u_penc.g_lane[3].u_lane_gate)
    `GATE       (u_penc.g_lane[4].u_lane_gate)
    `GATE       (u_penc.g_lane[5].u_lane_gate)
    `GATE       (u_penc.g_lane[6].u_lane_gate)
    `GATE       (u_penc.g_lane[7].u_lane_gate)
    `GATED_DATA (u_penc.g_lane[0].g_key[0].entry[0])
    `GATED_DATA (u_penc.g_lane[7].g_key[1].entry[3])
    `CONTROL    (u_penc.seq_state)
    `CONTROL    (u_penc.seq_key)
    `CONTROL    (u_penc.seq_row)
    `CONTROL    (u_penc.seq_wait)
    `CONTROL    (u_penc.seq_group)
    `CONTROL    (u_penc.seq_bias)
    `CONTROL    (u_penc.seq_word)
    `CONTROL    (u_penc.tag1)
    `CONTROL    (u_penc.tag2)
    `CONTROL    (u_penc.tag3)
    `CONTROL    (u_penc.tag4)
    `CONTROL    (u_penc.tag5)

    // Broadcast heads
    `GATE       (u_bcast_north.u_beat_gate)
    `GATED      (u_bcast_north.bcast_kind)
    `GATED      (u_bcast_north.bcast_index)
    `GATED      (u_bcast_north.bcast_last)
    `GATED_DATA (u_bcast_north.bcast_data)
    `CONTROL    (u_bcast_north.bcast_valid)
    `CONTROL    (u_bcast_north.credit)
    `GATE       (u_bcast_south.u_beat_gate)
    `GATED      (u_bcast_south.bcast_kind)
    `GATED      (u_bcast_south.bcast_index)
    `GATED      (u_bcast_south.bcast_last)
    `GATED_DATA (u_bcast_south.bcast_data)
    `CONTROL    (u_bcast_south.bcast_valid)
    `CONTROL    (u_bcast_south.credit)

    // Row merge input buffers
    `GATE       (u_row_merge.u_north.u_head_gate)
    `GATE       (u_row_merge.u_north.u_tail_gate)
    `GATED      (u_row_merge.u_north.head_half)
    `GATED      (u_row_merge.u_north.tail_half)
    `GATED_DATA (u_row_merge.u_north.head_index)
    `GATED_DATA (u_row_merge.u_north.head_data)
    `GATED_DATA (u_row_merge.u_north.tail_index)
    `GATED_DATA (u_row_merge.u_north.tail_data)
    `CONTROL    (u_row_merge.u_north.count)
    `CONTROL    (u_row_merge.u_north.in_ready)
    `GATE       (u_row_merge.u_south.u_head_gate)
    `GATE       (u_row_merge.u_south.u_tail_gate)
    `GATED      (u_row_merge.u_south.head_half)
    `GATED      (u_row_merge.u_south.tail_half)
    `GATED_DATA (u_row_merge.u_south.head_index)
    `GATED_DATA (u_row_merge.u_south.head_data)
    `GATED_DATA (u_row_merge.u_south.tail_index)
    `GATED_DATA (u_row_merge.u_south.tail_data)
    `CONTROL    (u_row_merge.u_south.count)
    `CONTROL    (u_row_merge.u_south.in_ready)

    // Row merge holding register
    `GATE       (u_row_merge.u_hold_gate)
    `GATED_DATA (u_row_merge.hold_index)
    `GATED_DATA (u_row_merge.hold_data)
    `CONTROL    (u_row_merge.hold_valid)
    `CONTROL    (u_row_merge.hold_chain)
    `CONTROL    (u_row_merge.last_chain)

    // Output stream register
    `GATE       (u_row_merge.u_out_gate)
    `GATED      (u_row_merge.m_axis_out_tlast)
    `GATED_DATA (u_row_merge.m_axis_out_tdata)
    `GATED_DATA (u_row_merge.m_axis_out_tuser)
    `CONTROL    (u_row_merge.m_axis_out_tvalid)
    `CONTROL    (u_row_merge.row_count)
    `CONTROL    (u_row_merge.frame_done)

    // Partitions
    `SLICE_GROUPS(u_slice0)
    `SLICE_GROUPS(u_slice1)
    `SLICE_GROUPS(u_slice2)
    `SLICE_GROUPS(u_slice3)
    `SLICE_GROUPS(u_slice4)
    `SLICE_GROUPS(u_slice5)
    `SLICE_GROUPS(u_slice6)
    `SLICE_GROUPS(u_slice7)

  endtask

  // ==========================================================================
  // Ports and partition boundaries
  // ==========================================================================

  `define BOUNDARY(slice) \
    check_known(CheckBoundary, `"slice.row_out_valid`", $isunknown(dut.slice.row_out_valid)); \
    check_known(CheckBoundary, `"slice.row_in_ready`", $isunknown(dut.slice.row_in_ready)); \
    check_known(CheckBoundary, `"slice.credit_out`", $isunknown(dut.slice.credit_out)); \
    check_known(CheckBoundary, `"slice.bcast_out_valid`", $isunknown(dut.slice.bcast_out_valid));

  // scan_out is not checked, because the RTL ties it off until the flow
  // stitches the chains
  task automatic check_ports();
    check_known(CheckPort, "s_axis_tok_tready", $isunknown(s_axis_tok_tready));
    check_known(CheckPort, "s_axis_qry_tready", $isunknown(s_axis_qry_tready));
    check_known(CheckPort, "m_axis_out_tvalid", $isunknown(m_axis_out_tvalid));
    check_known(CheckPort, "m_axis_out_tlast", $isunknown(m_axis_out_tlast));
    check_known(CheckPort, "apb_pready", $isunknown(apb_pready));
    check_known(CheckPort, "apb_pslverr", $isunknown(apb_pslverr));

    `BOUNDARY(u_slice0)
    `BOUNDARY(u_slice1)
    `BOUNDARY(u_slice2)
    `BOUNDARY(u_slice3)
    `BOUNDARY(u_slice4)
    `BOUNDARY(u_slice5)
    `BOUNDARY(u_slice6)
    `BOUNDARY(u_slice7)
  endtask

  // ==========================================================================
  // Reset lengths
  // ==========================================================================

  int      reset_edges  = 0;
  int      preset_edges = 0;
  realtime reset_low    = 0.0;
  realtime preset_low   = 0.0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges++;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      preset_edges++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    list_data = $test$plusargs("list_data");

    // Gates in the last cycle of reset
    repeat (ResetCycles - 1) @(posedge clk);
    @(negedge clk);
    #(ClkPeriod / 4.0);
    scan_groups();

    // Release both resets together
    @(negedge clk);
    rst_n      = 1'b1;
    presetn    = 1'b1;
    in_reset   = 1'b0;
    reset_low  = $realtime;
    preset_low = $realtime;

    record(CheckReset, "rst_n clk edges", reset_edges != ResetCycles,
           $sformatf("low for %0d edges", reset_edges));
    record(CheckReset, "rst_n low time", reset_low < ResetTime,
           $sformatf("low for %0.3f ns", reset_low));
    record(CheckReset, "presetn pclk edges", preset_edges != PresetEdges,
           $sformatf("low for %0d edges", preset_edges));
    $display("rst_n low for %0d clk edges, %0.3f ns; presetn low for %0d pclk edges, %0.3f ns",
             reset_edges, reset_low, preset_edges, preset_low);

    // Every cycle after release, sampled in the low phase of clk
    for (int cycle = 0; cycle < CheckCycles; cycle++) begin
      #(ClkPeriod / 4.0);
      final_pass = cycle == CheckCycles - 1;
      check_ports();
      scan_groups();
      @(negedge clk);
    end

    // Summary
    for (int kind = 0; kind < CheckKinds; kind++) begin
      if (failures[kind] == 0) begin
        $display("%-20s %8d checks %6d failed", check_name[kind], checks[kind], failures[kind]);
      end else begin
        $display("%-20s %8d checks %6d failed, first %s", check_name[kind], checks[kind],
                 failures[kind], first_failed[kind]);
      end
    end
    $display("gated data registers  %0d listed, %0d unknown at the end (allowed)", data_entries, data_unknown);

    for (int kind = 0; kind < CheckKinds; kind++) begin
      if (checks[kind] == 0) begin
        $display("ERROR no %s check ran", check_name[kind]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("RESET XPROP PASS");
    end else begin
      $display("%0d signals unknown or closed, %0d failed checks", failed_names.size(), errors);
      $display("RESET XPROP FAIL");
    end
    $finish;
  end

endmodule

`undef GATE
`undef GATED
`undef GATED_DATA
`undef CONTROL
`undef SLICE_BROADCAST
`undef SLICE_LOADER
`undef SLICE_SCORE
`undef SLICE_ACCUM
`undef SLICE_PREFETCH
`undef SLICE_NORM
`undef SLICE_ROW
`undef SLICE_GROUPS
`undef BOUNDARY
