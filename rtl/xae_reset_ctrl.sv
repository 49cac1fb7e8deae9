// ----------------------------------------------------------------------------
// xae_reset_ctrl.sv  Reset synchronizers and core reset pipeline
// ----------------------------------------------------------------------------

module xae_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // Core clock domain
  output logic port_hold,
  output logic core_reset,
  output logic slice_rst_n,
  output logic core_reset_flag,
  output logic apb_reset_core,

  // APB clock domain
  output logic apb_reset
);

  logic       rst_n_sync;
  logic       reset_request;
  logic [3:0] reset_pipe;
  logic       presetn_core_sync;
  logic       presetn_sync;

  // Core reset
  xae_sync u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign reset_request = ~rst_n_sync;

  // Stage 0 resets the top's own logic and stage 3 drives the partitions,
  // which register it once more before use.
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[2:0], reset_request};
  end

  assign core_reset  = reset_pipe[0];
  assign slice_rst_n = ~reset_pipe[3];

  // Ready outputs stay low from the synchronized reset until the partitions'
  // own reset register has released, one cycle after stage 3.
  assign port_hold = reset_request | (|reset_pipe);

  always_ff @(posedge clk) begin
    core_reset_flag <= port_hold;
  end

  // APB reset in both domains
  xae_sync u_sync_apb_core (
    .clk (clk),
    .d   (presetn),
    .q   (presetn_core_sync)
  );

  xae_sync u_sync_apb (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  assign apb_reset_core = ~presetn_core_sync;
  assign apb_reset      = ~presetn_sync;

endmodule
