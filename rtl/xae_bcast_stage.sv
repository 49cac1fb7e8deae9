// ----------------------------------------------------------------------------
// xae_bcast_stage.sv  East-edge register of the broadcast chain
// ----------------------------------------------------------------------------

module xae_bcast_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [8:0]   in_index,
  input  logic         in_last,
  input  logic [255:0] in_data,

  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [8:0]   out_index,
  output logic         out_last,
  output logic [255:0] out_data
);

  logic beat_clk;

  // Valid
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Beat fields, loaded with a valid beat
  xae_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_kind  <= in_kind;
    out_index <= in_index;
    out_last  <= in_last;
    out_data  <= in_data;
  end

endmodule
