// ----------------------------------------------------------------------------
// xae_tb_stream_check.sv  Stream handshake and core reset rules
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xae_tb_stream_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         qry_tready,
  input  logic         tok_tready,
  input  logic         out_tvalid,
  input  logic         out_tready,
  input  logic [511:0] out_tdata,
  input  logic [8:0]   out_tuser,
  input  logic         out_tlast,
  output int           errors
);

  // Ready outputs fall from the third edge after rst_n falls, the row valid
  // from the fourth. After release they stay low through the synchronizer,
  // the four-stage reset pipeline and the partition register.
  localparam int ReadyLowEdge   = 3;
  localparam int ValidLowEdge   = 4;
  localparam int ReleaseEdges   = 7;

  int           reset_age    = 0;
  int           release_age  = ReleaseEdges;
  int           release_seen = 0;
  int           release_note = -1;
  bit           reset_done   = 1'b0;
  logic         row_pending  = 1'b0;
  logic [521:0] row_held     = '0;

  initial errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endfunction

  // ==========================================================================
  // Checks at each clk edge
  // ==========================================================================

  // Values sampled at an edge are those set by the edge before, so the rule
  // for the value after edge N is checked when reset_age reaches N.
  always @(posedge clk) begin

    // row held until its transfer, once reset has acted
    if (reset_done && row_pending && !(!rst_n && reset_age >= ValidLowEdge)) begin
      if (!out_tvalid) begin
        report("m_axis_out_tvalid withdrawn before its transfer");
      end else if ({out_tlast, out_tuser, out_tdata} != row_held) begin
        report($sformatf("row %0d changed before its transfer", row_held[520:512]));
      end
    end
    row_pending = out_tvalid && !out_tready;
    row_held    = {out_tlast, out_tuser, out_tdata};

    // outputs in core reset
    if (!rst_n) begin
      if (reset_age >= ReadyLowEdge && qry_tready) begin
        report($sformatf("s_axis_qry_tready high %0d edges into core reset", reset_age));
      end
      if (reset_age >= ReadyLowEdge && tok_tready) begin
        report($sformatf("s_axis_tok_tready high %0d edges into core reset", reset_age));
      end
      if (reset_age >= ValidLowEdge && out_tvalid) begin
        report($sformatf("m_axis_out_tvalid high %0d edges into core reset", reset_age));
      end
      reset_age++;
      release_age = 0;
      if (reset_age > ValidLowEdge) begin
        reset_done = 1'b1;
      end
    end else begin

      // outputs while the core leaves reset
      if (release_age < ReleaseEdges && (qry_tready || tok_tready || out_tvalid)) begin
        report($sformatf("stream handshake output high %0d edges after rst_n release", release_age));
      end
      if (reset_age > 0) begin
        release_seen = -1;
      end
      if (release_seen < 0 && (qry_tready || tok_tready)) begin
        release_seen = release_age;
        if (release_seen != release_note) begin
          $display("note: stream ready rose %0d clk edges after rst_n release", release_age);
          release_note = release_seen;
        end
      end
      reset_age = 0;
      if (release_age < 1000000) begin
        release_age++;
      end
    end
  end

endmodule
