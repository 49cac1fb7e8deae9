// ----------------------------------------------------------------------------
// xae_scan_shift_tb.sv  Scan shift through the final netlist chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xae_scan_shift_tb;

  // Chains, LongestChain, chain_length() and chain_inverted()
  `include "scan_shift_chains.svh"

  localparam real ClkPeriod    = 10.0;
  localparam int  ResetCycles  = 8;
  localparam int  PatternExtra = 32;
  localparam int  ShiftCycles  = 4 * LongestChain + PatternExtra;
  localparam int  ShownErrors  = 20;

  // ==========================================================================
  // Clocks, resets and device under test
  // ==========================================================================

  logic clk       = 1'b0;
  logic rst_n     = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en   = 1'b1;

  always #(ClkPeriod / 2.0) clk = ~clk;

  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

`ifdef XAE_TOP
  // Both clocks shift together, each chain stays within one domain
  logic pclk;
  logic presetn;

  assign pclk    = clk;
  assign presetn = rst_n;

  xae_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_paddr         (12'd0),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (),
    .apb_pready        (),
    .apb_pslverr       (),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .s_axis_tok_tdata  (256'd0),
    .s_axis_tok_tuser  (32'd0),
    .s_axis_tok_tlast  (1'b0),
    .s_axis_tok_tvalid (1'b0),
    .s_axis_tok_tready (),
    .s_axis_qry_tdata  (256'd0),
    .s_axis_qry_tlast  (1'b0),
    .s_axis_qry_tvalid (1'b0),
    .s_axis_qry_tready (),
    .m_axis_out_tdata  (),
    .m_axis_out_tuser  (),
    .m_axis_out_tlast  (),
    .m_axis_out_tvalid (),
    .m_axis_out_tready (1'b1)
  );
`else
  xae_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .slice_id        (3'd0),
    .bcast_in_valid  (1'b0),
    .bcast_in_kind   (2'd0),
    .bcast_in_index  (9'd0),
    .bcast_in_last   (1'b0),
    .bcast_in_data   (256'd0),
    .bcast_out_valid (),
    .bcast_out_kind  (),
    .bcast_out_index (),
    .bcast_out_last  (),
    .bcast_out_data  (),
    .credit_in       (1'b0),
    .credit_out      (),
    .row_in_valid    (1'b0),
    .row_in_ready    (),
    .row_in_half     (1'b0),
    .row_in_index    (9'd0),
    .row_in_data     (256'd0),
    .row_out_valid   (),
    .row_out_ready   (1'b1),
    .row_out_half    (),
    .row_out_index   (),
    .row_out_data    (),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Zeros, then ones, then a pseudo-random pattern that runs on to the end.
  // Every chain is fed the same phases, so the flush covers the longest one.
  logic [Chains-1:0] stream [ShiftCycles];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    logic [31:0] state [Chains];
    for (int chain = 0; chain < Chains; chain++) begin
      state[chain] = 32'h5eed_1a2b ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < ShiftCycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle < LongestChain) begin
          stream[cycle][chain] = 1'b0;
        end else if (cycle < 2 * LongestChain) begin
          stream[cycle][chain] = 1'b1;
        end else begin
          state[chain] = lfsr_step(state[chain]);
          stream[cycle][chain] = state[chain][0];
        end
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int compared [Chains];
  int wrong    [Chains];
  int unknown  [Chains];
  int shown = 0;

  function automatic void report_bit(int chain, int cycle, string what);
    if (shown < ShownErrors) begin
      $display("ERROR chain %0d cycle %0d %s", chain, cycle, what);
    end
    shown++;
  endfunction

  // The scan output is sampled on the falling edge, before the next input
  // is applied. A bit applied in cycle n appears there in cycle n + length.
  initial begin
    int errors;
    int length;
    logic expected;

    for (int chain = 0; chain < Chains; chain++) begin
      compared[chain] = 0;
      wrong[chain]    = 0;
      unknown[chain]  = 0;
    end

    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (ResetCycles) @(negedge clk);

    for (int cycle = 0; cycle < ShiftCycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        length = chain_length(chain);
        if (cycle >= length) begin
          compared[chain]++;
          expected = stream[cycle - length][chain] ^ chain_inverted(chain);
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            report_bit(chain, cycle, $sformatf("output %b, expected %b", scan_out[chain], expected));
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            report_bit(chain, cycle, $sformatf("output %b, expected %b", scan_out[chain], expected));
          end
        end
      end
      scan_in = stream[cycle];
    end

    errors = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d length %0d %s compared %0d wrong %0d unknown %0d", chain, chain_length(chain),
               chain_inverted(chain) ? "inverted" : "true", compared[chain], wrong[chain], unknown[chain]);
      errors += wrong[chain] + unknown[chain];
    end
    $display("SCAN SHIFT %s cycles %0d errors %0d", errors == 0 ? "PASS" : "FAIL", ShiftCycles, errors);
    $finish;
  end

endmodule
