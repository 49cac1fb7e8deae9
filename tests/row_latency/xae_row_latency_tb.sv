// ----------------------------------------------------------------------------
// xae_row_latency_tb.sv  Row latency from final-state read to east port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xae_row_latency_tb;

  localparam int  Queries     = 512;
  localparam int  TileBeats   = 64;
  localparam int  MaxTiles    = 16;
  localparam int  CycleLimit  = 400000;
  localparam real DriveSkew   = 0.05;

  // ==========================================================================
  // Options
  // ==========================================================================

  string case_name = "onetile";
  int    bound     = 14;
  int    targets [4] = '{0, 3, 4, 7};

  // ==========================================================================
  // Clocks and device under test
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;
  real  clk_period = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #3.7;
        forever #5.0 pclk = ~pclk;
      end
    join_none
  end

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
  logic         m_axis_out_tready = 1'b1;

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

  // ==========================================================================
  // Probes into the partitions
  // ==========================================================================

  logic [7:0] final_read;
  logic [5:0] final_query [8];
  logic [7:0] drain_pulse;

  assign final_read[0] = dut.u_slice0.u_norm.final_read;
  assign final_read[1] = dut.u_slice1.u_norm.final_read;
  assign final_read[2] = dut.u_slice2.u_norm.final_read;
  assign final_read[3] = dut.u_slice3.u_norm.final_read;
  assign final_read[4] = dut.u_slice4.u_norm.final_read;
  assign final_read[5] = dut.u_slice5.u_norm.final_read;
  assign final_read[6] = dut.u_slice6.u_norm.final_read;
  assign final_read[7] = dut.u_slice7.u_norm.final_read;

  assign final_query[0] = dut.u_slice0.u_norm.final_read_query;
  assign final_query[1] = dut.u_slice1.u_norm.final_read_query;
  assign final_query[2] = dut.u_slice2.u_norm.final_read_query;
  assign final_query[3] = dut.u_slice3.u_norm.final_read_query;
  assign final_query[4] = dut.u_slice4.u_norm.final_read_query;
  assign final_query[5] = dut.u_slice5.u_norm.final_read_query;
  assign final_query[6] = dut.u_slice6.u_norm.final_read_query;
  assign final_query[7] = dut.u_slice7.u_norm.final_read_query;

  // the state unit's drain pulse, seen before the forced normalizer input
  assign drain_pulse[0] = dut.u_slice0.u_state_io.store & dut.u_slice0.u_state_io.frame_end_stage[6];
  assign drain_pulse[1] = dut.u_slice1.u_state_io.store & dut.u_slice1.u_state_io.frame_end_stage[6];
  assign drain_pulse[2] = dut.u_slice2.u_state_io.store & dut.u_slice2.u_state_io.frame_end_stage[6];
  assign drain_pulse[3] = dut.u_slice3.u_state_io.store & dut.u_slice3.u_state_io.frame_end_stage[6];
  assign drain_pulse[4] = dut.u_slice4.u_state_io.store & dut.u_slice4.u_state_io.frame_end_stage[6];
  assign drain_pulse[5] = dut.u_slice5.u_state_io.store & dut.u_slice5.u_state_io.frame_end_stage[6];
  assign drain_pulse[6] = dut.u_slice6.u_state_io.store & dut.u_slice6.u_state_io.frame_end_stage[6];
  assign drain_pulse[7] = dut.u_slice7.u_state_io.store & dut.u_slice7.u_state_io.frame_end_stage[6];

  // Each normalizer starts on its drain_start pulse. Holding it low keeps
  // the partition's rows back, and a forced one-cycle pulse lets them go.
  // The force is never released, because Verilator keeps the forced value
  // on release until the driving expression changes, and the real pulse
  // comes only once a frame.
  task automatic drive_drain_start(int slice, logic value);
    case (slice)
      0: force dut.u_slice0.u_norm.drain_start = value;
      1: force dut.u_slice1.u_norm.drain_start = value;
      2: force dut.u_slice2.u_norm.drain_start = value;
      3: force dut.u_slice3.u_norm.drain_start = value;
      4: force dut.u_slice4.u_norm.drain_start = value;
      5: force dut.u_slice5.u_norm.drain_start = value;
      6: force dut.u_slice6.u_norm.drain_start = value;
      default: force dut.u_slice7.u_norm.drain_start = value;
    endcase
  endtask

  task automatic start_drain(int slice);
    @(negedge clk);
    drive_drain_start(slice, 1'b1);
    @(negedge clk);
    drive_drain_start(slice, 1'b0);
  endtask

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  logic [31:0]  case_ctrl    [0:0];
  logic [63:0]  case_params  [0:255];
  logic [31:0]  case_frames  [0:1];
  logic [255:0] case_queries [0:Queries-1];
  logic [287:0] case_tokens  [0:MaxTiles*TileBeats-1];
  logic [511:0] case_rows    [0:Queries-1];
  int           token_beats;

  // ==========================================================================
  // Streams and measurement
  // ==========================================================================

  int     errors      = 0;
  longint cycle       = 0;
  int     query_next  = 0;
  int     token_next  = 0;
  bit     streams_on  = 1'b0;
  int     rows_out    = 0;
  int     slice_rows  [8];
  bit     pulse_seen  [8];
  longint read_cycle  [8][64];
  int     measured    = -1;
  int     latency_min [8];
  int     latency_max [8];
  int     latency_sum [8];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR clk %0d: %s", cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    int slice;
    int query;
    int latency;
    cycle++;

    // final reads and drain pulses
    for (int s = 0; s < 8; s++) begin
      if (final_read[s]) read_cycle[s][final_query[s]] = cycle;
      if (drain_pulse[s]) pulse_seen[s] = 1'b1;
    end

    // rows at the east port
    if (m_axis_out_tvalid && m_axis_out_tready) begin
      slice = int'(m_axis_out_tuser[8:6]);
      query = int'(m_axis_out_tuser[5:0]);
      latency = int'(cycle - read_cycle[slice][query]);
      if (m_axis_out_tdata != case_rows[m_axis_out_tuser]) begin
        fail($sformatf("row %0d differs from rows.hex", m_axis_out_tuser));
      end
      if (slice == measured) begin
        if (slice_rows[slice] == 0 || latency < latency_min[slice]) latency_min[slice] = latency;
        if (slice_rows[slice] == 0 || latency > latency_max[slice]) latency_max[slice] = latency;
        latency_sum[slice] += latency;
      end else if (measured >= 0) begin
        fail($sformatf("row %0d of a held partition left while partition %0d was measured",
                       m_axis_out_tuser, measured));
      end
      slice_rows[slice]++;
      rows_out++;
      if (m_axis_out_tlast != (rows_out == Queries)) begin
        fail($sformatf("m_axis_out_tlast %0d on row %0d", m_axis_out_tlast, rows_out));
      end
    end

    // inputs, always valid
    if (s_axis_qry_tvalid && s_axis_qry_tready) query_next++;
    if (s_axis_tok_tvalid && s_axis_tok_tready) token_next++;
    s_axis_qry_tvalid <= streams_on && query_next < Queries;
    s_axis_qry_tdata  <= case_queries[query_next % Queries];
    s_axis_qry_tlast  <= query_next == Queries - 1;
    s_axis_tok_tvalid <= streams_on && token_next < token_beats;
    {s_axis_tok_tuser, s_axis_tok_tdata} <= case_tokens[token_next % (MaxTiles * TileBeats)];
    s_axis_tok_tlast  <= token_next % TileBeats == TileBeats - 1;

    if (cycle > CycleLimit) begin
      fail("watchdog: the frame did not complete");
      finish_test();
    end
  end

  // ==========================================================================
  // APB writes
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(posedge pclk);
    #(DriveSkew);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(DriveSkew);
    apb_penable = 1'b1;
    for (int waits = 0; waits < 200; waits++) begin
      @(posedge pclk);
      if (apb_pready) break;
    end
    read_data = apb_prdata;
    error     = apb_pslverr | ~apb_pready;
    #(DriveSkew);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("APB write of %h to %h refused", data, address));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic finish_test();
    int worst;
    worst = 0;
    foreach (targets[i]) begin
      if (slice_rows[targets[i]] > 0 && latency_max[targets[i]] > worst) worst = latency_max[targets[i]];
    end
    $display("worst row latency %0d clk cycles, bound %0d", worst, bound);
    if (errors == 0) begin
      $display("ROW LATENCY PASS");
      $finish;
    end else begin
      $display("ROW LATENCY FAIL");
      $fatal(1, "%0d errors", errors);
    end
    // $finish takes effect at the end of the time step, so wait here
    forever #1000.0;
  endtask

  initial begin
    logic [31:0] status;
    bit          error;
    int          tiles;
    string       path;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("bound=%d", bound));

    path = {"tests/cases/", case_name, "/"};
    case_frames[0] = '1;
    case_rows[Queries-1] = '1;
    $readmemh({path, "ctrl.hex"},    case_ctrl);
    $readmemh({path, "params.hex"},  case_params);
    $readmemh({path, "frames.hex"},  case_frames);
    $readmemh({path, "queries.hex"}, case_queries);
    $readmemh({path, "tokens.hex"},  case_tokens);
    $readmemh({path, "rows.hex"},    case_rows);
    tiles = int'(case_frames[1]);
    if (case_frames[0] != 32'd1 || tiles < 1 || tiles > MaxTiles || case_rows[Queries-1] == '1) begin
      fail({"vectors: one frame of at most 16 tiles expected in ", path});
      finish_test();
    end
    token_beats = tiles * TileBeats;

    // every partition held from the start
    for (int s = 0; s < 8; s++) begin
      drive_drain_start(s, 1'b0);
      slice_rows[s] = 0;
      pulse_seen[s] = 1'b0;
      latency_sum[s] = 0;
    end

    // resets, parameters and CTRL
    repeat (40) @(posedge clk);
    @(posedge pclk);
    #(DriveSkew);
    presetn = 1'b1;
    @(posedge clk);
    #(DriveSkew);
    rst_n = 1'b1;
    do begin
      apb_access(1'b0, 12'h004, '0, status, error);
    end while (status[0]);
    for (int w = 0; w < 256; w++) begin
      apb_write(12'h800 + 12'(8 * w), case_params[w][31:0]);
      apb_write(12'h804 + 12'(8 * w), case_params[w][63:32]);
    end
    apb_write(12'h010, case_ctrl[0]);

    // one frame, its rows held in every partition
    @(negedge clk);
    streams_on = 1'b1;

    // each measured partition alone, tready high
    foreach (targets[i]) begin
      wait (pulse_seen[targets[i]]);
      repeat (8) @(posedge clk);
      measured = targets[i];
      start_drain(targets[i]);
      wait (slice_rows[targets[i]] == 64);
      repeat (40) @(posedge clk);
      $display("partition %0d rows: latency %0d to %0d clk cycles, mean %0.2f",
               targets[i], latency_min[targets[i]], latency_max[targets[i]],
               real'(latency_sum[targets[i]]) / 64.0);
      if (latency_max[targets[i]] > bound) begin
        fail($sformatf("partition %0d row latency %0d above %0d", targets[i], latency_max[targets[i]], bound));
      end
    end
    measured = -1;

    // the other partitions afterwards, one cycle apart
    for (int s = 0; s < 8; s++) begin
      if (slice_rows[s] == 0) begin
        wait (pulse_seen[s]);
        start_drain(s);
      end
    end
    wait (rows_out == Queries);
    repeat (40) @(posedge clk);
    if (rows_out != Queries) fail($sformatf("%0d rows after the frame", rows_out));
    finish_test();
  end

endmodule
