// ----------------------------------------------------------------------------
// xae_clock_gate.sv  Clock gate wrapper, open during reset
// ----------------------------------------------------------------------------

module xae_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_mode,
  output logic gated_clk
);

  // Open while the domain's reset is asserted, so gated registers are reset
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
