// ----------------------------------------------------------------------------
// xae_bcast_head.sv  Broadcast registers for one partition row
// ----------------------------------------------------------------------------

module xae_bcast_head (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // Beat from the ingress
  input  logic         load,
  input  logic [1:0]   kind,
  input  logic [8:0]   index,
  input  logic         last,
  input  logic [255:0] data,

  // West-most partition
  output logic         bcast_valid,
  output logic [1:0]   bcast_kind,
  output logic [8:0]   bcast_index,
  output logic         bcast_last,
  output logic [255:0] bcast_data,
  input  logic         credit_in,
  output logic         credit
);

  logic beat_clk;

  // Beat valid
  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= load;
    end
  end

  // Beat fields
  xae_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (load),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bcast_kind  <= kind;
    bcast_index <= index;
    bcast_last  <= last;
    bcast_data  <= data;
  end

  // Row credit, registered before the tile-start check
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= credit_in;
    end
  end

endmodule
