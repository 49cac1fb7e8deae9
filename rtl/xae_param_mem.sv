// ----------------------------------------------------------------------------
// xae_param_mem.sv  Parameter memory shared by APB and encoder
// ----------------------------------------------------------------------------

module xae_param_mem (
  input  logic        clk,

  // Encoder, tile phase only
  input  logic        encoder_read,
  input  logic [7:0]  encoder_addr,

  // APB, outside the tile phase only
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [7:0]  apb_addr,
  input  logic [63:0] apb_wdata,

  output logic [63:0] rdata
);

  logic       sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;

  // Port select
  assign sram_ce   = encoder_read | apb_enable;
  assign sram_we   = apb_write & ~encoder_read;
  assign sram_addr = encoder_read ? encoder_addr : apb_addr;

  xae_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (apb_wdata),
    .rdata (rdata)
  );

  // The lock keeps the two users apart
  always_ff @(posedge clk) begin
    assert (!(encoder_read && apb_enable))
      else $error("parameter memory claimed twice");
  end

endmodule
