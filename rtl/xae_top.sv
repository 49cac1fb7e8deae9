// ----------------------------------------------------------------------------
// xae_top.sv  Arnprior-XAE top level
// ----------------------------------------------------------------------------

module xae_top (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan, the top's own chains are stitched by the flow
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out,

  // Tokens
  input  logic [255:0] s_axis_tok_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  s_axis_tok_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axis_tok_tlast,
  input  logic         s_axis_tok_tvalid,
  output logic         s_axis_tok_tready,

  // Queries
  input  logic [255:0] s_axis_qry_tdata,
  input  logic         s_axis_qry_tlast,
  input  logic         s_axis_qry_tvalid,
  output logic         s_axis_qry_tready,

  // Output rows
  output logic [511:0] m_axis_out_tdata,
  output logic [8:0]   m_axis_out_tuser,
  output logic         m_axis_out_tlast,
  output logic         m_axis_out_tvalid,
  input  logic         m_axis_out_tready
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic         port_hold;
  logic         core_reset;
  logic         slice_rst_n;
  logic         core_reset_flag;
  logic         apb_reset_core;
  logic         apb_reset;

  logic [1:0]   phase;
  logic         param_lock;
  logic         tok_framing;
  logic         qry_framing;
  logic [15:0]  frame_count;
  logic [1:0]   status_clear;
  logic [3:0]   hidden_shift;
  logic [3:0]   output_shift;

  logic         apb_mem_enable;
  logic         apb_mem_write;
  logic [7:0]   apb_mem_addr;
  logic [63:0]  apb_mem_wdata;
  logic         encoder_mem_read;
  logic [7:0]   encoder_mem_addr;
  logic [63:0]  mem_rdata;

  logic         key_load;
  logic         key_pop;
  logic         encoder_start;
  logic         encoder_busy;
  logic [255:0] encoded_key;

  logic         beat_load;
  logic [1:0]   beat_kind;
  logic [8:0]   beat_index;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         credit_north;
  logic         credit_south;
  logic         frame_done;

  // Links along each partition row, positions 0-4 north and 5-9 south, with
  // the head at 0 and 5 and the merge at 4 and 9
  logic         bcast_valid [10];
  logic [1:0]   bcast_kind [10];
  logic [8:0]   bcast_index [10];
  logic         bcast_last [10];
  logic [255:0] bcast_data [10];
  logic         credit [10];
  logic         row_valid [10];
  logic         row_ready [10];
  logic         row_half [10];
  logic [8:0]   row_index [10];
  logic [255:0] row_data [10];
  logic [7:0]   scan_link [10];

  // ==========================================================================
  // Resets
  // ==========================================================================

  xae_reset_ctrl u_reset_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .port_hold       (port_hold),
    .core_reset      (core_reset),
    .slice_rst_n     (slice_rst_n),
    .core_reset_flag (core_reset_flag),
    .apb_reset_core  (apb_reset_core),
    .apb_reset       (apb_reset)
  );

  // ==========================================================================
  // Registers and parameter memory
  // ==========================================================================

  xae_apb u_apb (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .core_reset      (core_reset),
    .apb_reset_core  (apb_reset_core),
    .core_reset_flag (core_reset_flag),
    .phase           (phase),
    .param_lock      (param_lock),
    .tok_framing     (tok_framing),
    .qry_framing     (qry_framing),
    .frame_count     (frame_count),
    .status_clear    (status_clear),
    .hidden_shift    (hidden_shift),
    .output_shift    (output_shift),
    .mem_enable      (apb_mem_enable),
    .mem_write       (apb_mem_write),
    .mem_addr        (apb_mem_addr),
    .mem_wdata       (apb_mem_wdata),
    .mem_rdata       (mem_rdata)
  );

  xae_param_mem u_param_mem (
    .clk          (clk),
    .encoder_read (encoder_mem_read),
    .encoder_addr (encoder_mem_addr),
    .apb_enable   (apb_mem_enable),
    .apb_write    (apb_mem_write),
    .apb_addr     (apb_mem_addr),
    .apb_wdata    (apb_mem_wdata),
    .rdata        (mem_rdata)
  );

  // ==========================================================================
  // Ingress and position encoder
  // ==========================================================================

  xae_ingress u_ingress (
    .clk                  (clk),
    .reset                (core_reset),
    .port_hold            (port_hold),
    .s_axis_qry_tdata     (s_axis_qry_tdata),
    .s_axis_qry_tlast     (s_axis_qry_tlast),
    .s_axis_qry_tvalid    (s_axis_qry_tvalid),
    .s_axis_qry_tready    (s_axis_qry_tready),
    .s_axis_tok_tdata     (s_axis_tok_tdata),
    .s_axis_tok_last_tile (s_axis_tok_tuser[25]),
    .s_axis_tok_tlast     (s_axis_tok_tlast),
    .s_axis_tok_tvalid    (s_axis_tok_tvalid),
    .s_axis_tok_tready    (s_axis_tok_tready),
    .credit_north         (credit_north),
    .credit_south         (credit_south),
    .key_load             (key_load),
    .key_pop              (key_pop),
    .encoder_start        (encoder_start),
    .encoder_busy         (encoder_busy),
    .encoded_key          (encoded_key),
    .beat_busy            (bcast_valid[0]),
    .beat_load            (beat_load),
    .beat_kind            (beat_kind),
    .beat_index           (beat_index),
    .beat_last            (beat_last),
    .beat_data            (beat_data),
    .frame_done           (frame_done),
    .status_clear         (status_clear),
    .phase                (phase),
    .param_lock           (param_lock),
    .tok_framing          (tok_framing),
    .qry_framing          (qry_framing),
    .frame_count          (frame_count)
  );

  xae_penc u_penc (
    .clk          (clk),
    .reset        (core_reset),
    .test_mode    (test_mode),
    .key_load     (key_load),
    .key_pop      (key_pop),
    .key_data     (s_axis_tok_tdata),
    .key_user     (s_axis_tok_tuser[24:0]),
    .key_out      (encoded_key),
    .start        (encoder_start),
    .busy         (encoder_busy),
    .hidden_shift (hidden_shift),
    .output_shift (output_shift),
    .mem_read     (encoder_mem_read),
    .mem_addr     (encoder_mem_addr),
    .mem_rdata    (mem_rdata)
  );

  // ==========================================================================
  // Broadcast heads
  // ==========================================================================

  xae_bcast_head u_bcast_north (
    .clk         (clk),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .load        (beat_load),
    .kind        (beat_kind),
    .index       (beat_index),
    .last        (beat_last),
    .data        (beat_data),
    .bcast_valid (bcast_valid[0]),
    .bcast_kind  (bcast_kind[0]),
    .bcast_index (bcast_index[0]),
    .bcast_last  (bcast_last[0]),
    .bcast_data  (bcast_data[0]),
    .credit_in   (credit[0]),
    .credit      (credit_north)
  );

  xae_bcast_head u_bcast_south (
    .clk         (clk),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .load        (beat_load),
    .kind        (beat_kind),
    .index       (beat_index),
    .last        (beat_last),
    .data        (beat_data),
    .bcast_valid (bcast_valid[5]),
    .bcast_kind  (bcast_kind[5]),
    .bcast_index (bcast_index[5]),
    .bcast_last  (bcast_last[5]),
    .bcast_data  (bcast_data[5]),
    .credit_in   (credit[5]),
    .credit      (credit_south)
  );

  // ==========================================================================
  // Row ends
  // ==========================================================================

  assign credit[4]    = 1'b1;
  assign credit[9]    = 1'b1;
  assign row_valid[0] = 1'b0;
  assign row_half[0]  = 1'b0;
  assign row_index[0] = 9'd0;
  assign row_data[0]  = 256'd0;
  assign row_valid[5] = 1'b0;
  assign row_half[5]  = 1'b0;
  assign row_index[5] = 9'd0;
  assign row_data[5]  = 256'd0;

  // Scan chains through each row, west to east
  assign scan_link[0]    = scan_in[7:0];
  assign scan_link[5]    = scan_in[15:8];
  assign scan_out[7:0]   = scan_link[4];
  assign scan_out[15:8]  = scan_link[9];
  assign scan_out[20:16] = 5'd0;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  xae_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .slice_id        (3'd0),
    .bcast_in_valid  (bcast_valid[0]),
    .bcast_in_kind   (bcast_kind[0]),
    .bcast_in_index  (bcast_index[0]),
    .bcast_in_last   (bcast_last[0]),
    .bcast_in_data   (bcast_data[0]),
    .bcast_out_valid (bcast_valid[1]),
    .bcast_out_kind  (bcast_kind[1]),
    .bcast_out_index (bcast_index[1]),
    .bcast_out_last  (bcast_last[1]),
    .bcast_out_data  (bcast_data[1]),
    .credit_in       (credit[1]),
    .credit_out      (credit[0]),
    .row_in_valid    (row_valid[0]),
    .row_in_ready    (row_ready[0]),
    .row_in_half     (row_half[0]),
    .row_in_index    (row_index[0]),
    .row_in_data     (row_data[0]),
    .row_out_valid   (row_valid[1]),
    .row_out_ready   (row_ready[1]),
    .row_out_half    (row_half[1]),
    .row_out_index   (row_index[1]),
    .row_out_data    (row_data[1]),
    .scan_in         (scan_link[0]),
    .scan_out        (scan_link[1])
  );

  xae_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .slice_id        (3'd1),
    .bcast_in_valid  (bcast_valid[1]),
    .bcast_in_kind   (bcast_kind[1]),
    .bcast_in_index  (bcast_index[1]),
    .bcast_in_last   (bcast_last[1]),
    .bcast_in_data   (bcast_data[1]),
    .bcast_out_valid (bcast_valid[2]),
    .bcast_out_kind  (bcast_kind[2]),
    .bcast_out_index (bcast_index[2]),
    .bcast_out_last  (bcast_last[2]),
    .bcast_out_data  (bcast_data[2]),
    .credit_in       (credit[2]),
    .credit_out      (credit[1]),
    .row_in_valid    (row_valid[1]),
    .row_in_ready    (row_ready[1]),
    .row_in_half     (row_half[1]),
    .row_in_index    (row_index[1]),
    .row_in_data     (row_data[1]),
    .row_out_valid   (row_valid[2]),
    .row_out_ready   (row_ready[2]),
    .row_out_half    (row_half[2]),
    .row_out_index   (row_index[2]),
    .row_out_data    (row_data[2]),
    .scan_in         (scan_link[1]),
    .scan_out        (scan_link[2])
  );

  xae_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .slice_id        (3'd2),
    .bcast_in_valid  (bcast_valid[2]),
    .bcast_in_kind   (bcast_kind[2]),
    .bcast_in_index  (bcast_index[2]),
    .bcast_in_last   (bcast_last[2]),
    .bcast_in_data   (bcast_data[2]),
    .bcast_out_valid (bcast_valid[3]),
    .bcast_out_kind  (bcast_kind[3]),
    .bcast_out_index (bcast_index[3]),
    .bcast_out_last  (bcast_last[3]),
    .bcast_out_data  (bcast_data[3]),
    .credit_in       (credit[3]),
    .credit_out      (credit[2]),
    .row_in_valid    (row_valid[2]),
    .row_in_ready    (row_ready[2]),
    .row_in_half     (row_half[2]),
    .row_in_index    (row_index[2]),
    .row_in_data     (row_data[2]),
    .row_out_valid   (row_valid[3]),
    .row_out_ready   (row_ready[3]),
    .row_out_half    (row_half[3]),
    .row_out_index   (row_index[3]),
    .row_out_data    (row_data[3]),
    .scan_in         (scan_link[2]),
    .scan_out        (scan_link[3])
  );

  xae_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .slice_id        (3'd3),
    .bcast_in_valid  (bcast_valid[3]),
    .bcast_in_kind   (bcast_kind[3]),
    .bcast_in_index  (bcast_index[3]),
    .bcast_in_last   (bcast_last[3]),
    .bcast_in_data   (bcast_data[3]),
    .bcast_out_valid (bcast_valid[4]),
    .bcast_out_kind  (bcast_kind[4]),
    .bcast_out_index (bcast_index[4]),
    .bcast_out_last  (bcast_last[4]),
    .bcast_out_data  (bcast_data[4]),
    .credit_in       (credit[4]),
    .credit_out      (credit[3]),
    .row_in_valid    (row_valid[3]),
    .row_in_ready    (row_ready[3]),
    .row_in_half     (row_half[3]),
    .row_in_index    (row_index[3]),
    .row_in_data     (row_data[3]),
    .row_out_valid   (row_valid[4]),
    .row_out_ready   (row_ready[4]),
    .row_out_half    (row_half[4]),
    .row_out_index   (row_index[4]),
    .row_out_data    (row_data[4]),
    .scan_in         (scan_link[3]),
    .scan_out        (scan_link[4])
  );

  xae_slice u_slice4 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .slice_id        (3'd4),
    .bcast_in_valid  (bcast_valid[5]),
    .bcast_in_kind   (bcast_kind[5]),
    .bcast_in_index  (bcast_index[5]),
    .bcast_in_last   (bcast_last[5]),
    .bcast_in_data   (bcast_data[5]),
    .bcast_out_valid (bcast_valid[6]),
    .bcast_out_kind  (bcast_kind[6]),
    .bcast_out_index (bcast_index[6]),
    .bcast_out_last  (bcast_last[6]),
    .bcast_out_data  (bcast_data[6]),
    .credit_in       (credit[6]),
    .credit_out      (credit[5]),
    .row_in_valid    (row_valid[5]),
    .row_in_ready    (row_ready[5]),
    .row_in_half     (row_half[5]),
    .row_in_index    (row_index[5]),
    .row_in_data     (row_data[5]),
    .row_out_valid   (row_valid[6]),
    .row_out_ready   (row_ready[6]),
    .row_out_half    (row_half[6]),
    .row_out_index   (row_index[6]),
    .row_out_data    (row_data[6]),
    .scan_in         (scan_link[5]),
    .scan_out        (scan_link[6])
  );

  xae_slice u_slice5 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .slice_id        (3'd5),
    .bcast_in_valid  (bcast_valid[6]),
    .bcast_in_kind   (bcast_kind[6]),
    .bcast_in_index  (bcast_index[6]),
    .bcast_in_last   (bcast_last[6]),
    .bcast_in_data   (bcast_data[6]),
    .bcast_out_valid (bcast_valid[7]),
    .bcast_out_kind  (bcast_kind[7]),
    .bcast_out_index (bcast_index[7]),
    .bcast_out_last  (bcast_last[7]),
    .bcast_out_data  (bcast_data[7]),
    .credit_in       (credit[7]),
    .credit_out      (credit[6]),
    .row_in_valid    (row_valid[6]),
    .row_in_ready    (row_ready[6]),
    .row_in_half     (row_half[6]),
    .row_in_index    (row_index[6]),
    .row_in_data     (row_data[6]),
    .row_out_valid   (row_valid[7]),
    .row_out_ready   (row_ready[7]),
    .row_out_half    (row_half[7]),
    .row_out_index   (row_index[7]),
    .row_out_data    (row_data[7]),
    .scan_in         (scan_link[6]),
    .scan_out        (scan_link[7])
  );

  xae_slice u_slice6 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .slice_id        (3'd6),
    .bcast_in_valid  (bcast_valid[7]),
    .bcast_in_kind   (bcast_kind[7]),
    .bcast_in_index  (bcast_index[7]),
    .bcast_in_last   (bcast_last[7]),
    .bcast_in_data   (bcast_data[7]),
    .bcast_out_valid (bcast_valid[8]),
    .bcast_out_kind  (bcast_kind[8]),
    .bcast_out_index (bcast_index[8]),
    .bcast_out_last  (bcast_last[8]),
    .bcast_out_data  (bcast_data[8]),
    .credit_in       (credit[8]),
    .credit_out      (credit[7]),
    .row_in_valid    (row_valid[7]),
    .row_in_ready    (row_ready[7]),
    .row_in_half     (row_half[7]),
    .row_in_index    (row_index[7]),
    .row_in_data     (row_data[7]),
    .row_out_valid   (row_valid[8]),
    .row_out_ready   (row_ready[8]),
    .row_out_half    (row_half[8]),
    .row_out_index   (row_index[8]),
    .row_out_data    (row_data[8]),
    .scan_in         (scan_link[7]),
    .scan_out        (scan_link[8])
  );

  xae_slice u_slice7 (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .slice_id        (3'd7),
    .bcast_in_valid  (bcast_valid[8]),
    .bcast_in_kind   (bcast_kind[8]),
    .bcast_in_index  (bcast_index[8]),
    .bcast_in_last   (bcast_last[8]),
    .bcast_in_data   (bcast_data[8]),
    .bcast_out_valid (bcast_valid[9]),
    .bcast_out_kind  (bcast_kind[9]),
    .bcast_out_index (bcast_index[9]),
    .bcast_out_last  (bcast_last[9]),
    .bcast_out_data  (bcast_data[9]),
    .credit_in       (credit[9]),
    .credit_out      (credit[8]),
    .row_in_valid    (row_valid[8]),
    .row_in_ready    (row_ready[8]),
    .row_in_half     (row_half[8]),
    .row_in_index    (row_index[8]),
    .row_in_data     (row_data[8]),
    .row_out_valid   (row_valid[9]),
    .row_out_ready   (row_ready[9]),
    .row_out_half    (row_half[9]),
    .row_out_index   (row_index[9]),
    .row_out_data    (row_data[9]),
    .scan_in         (scan_link[8]),
    .scan_out        (scan_link[9])
  );

  // ==========================================================================
  // Row merge
  // ==========================================================================

  xae_row_merge u_row_merge (
    .clk               (clk),
    .reset             (core_reset),
    .test_mode         (test_mode),
    .north_valid       (row_valid[4]),
    .north_ready       (row_ready[4]),
    .north_half        (row_half[4]),
    .north_index       (row_index[4]),
    .north_data        (row_data[4]),
    .south_valid       (row_valid[9]),
    .south_ready       (row_ready[9]),
    .south_half        (row_half[9]),
    .south_index       (row_index[9]),
    .south_data        (row_data[9]),
    .m_axis_out_tdata  (m_axis_out_tdata),
    .m_axis_out_tuser  (m_axis_out_tuser),
    .m_axis_out_tlast  (m_axis_out_tlast),
    .m_axis_out_tvalid (m_axis_out_tvalid),
    .m_axis_out_tready (m_axis_out_tready),
    .frame_done        (frame_done)
  );

endmodule
