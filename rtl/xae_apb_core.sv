// ----------------------------------------------------------------------------
// xae_apb_core.sv  APB requests in the core clock domain
// ----------------------------------------------------------------------------

module xae_apb_core (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_reset_core,

  // Handshake with the pclk side
  input  logic        request,
  input  logic [11:2] request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  // Registers
  input  logic [1:0]  phase,
  input  logic        param_lock,
  input  logic        tok_framing,
  input  logic        qry_framing,
  input  logic [15:0] frame_count,
  output logic [1:0]  status_clear,
  output logic [3:0]  hidden_shift,
  output logic [3:0]  output_shift,

  // Parameter memory
  output logic        mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  logic        receiver_reset;
  logic        request_seen;
  logic        execute;
  logic        read_wait;
  logic        sel_param;
  logic        sel_ctrl;
  logic        sel_status;
  logic        sel_frame_count;
  logic        refused;
  logic [31:0] register_rdata;
  logic [31:0] param_low;

  assign receiver_reset = core_reset | apb_reset_core;

  xae_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Decode, fields held by the pclk side while the request is high.
  // Nothing acts on a request in either reset, because the request can
  // still be seen there after the reset has cleared the acknowledge.
  assign execute         = request_seen & ~ack & ~read_wait & ~receiver_reset;
  assign sel_param       = request_addr[11];
  assign sel_ctrl        = ~request_addr[11] & (request_addr[10:2] == 9'h004);
  assign sel_status      = ~request_addr[11] & (request_addr[10:2] == 9'h005);
  assign sel_frame_count = ~request_addr[11] & (request_addr[10:2] == 9'h006);
  assign refused         = (param_lock & request_write & sel_ctrl)
                         | (param_lock & sel_param);

  always_comb begin
    register_rdata = 32'd0;
    if (sel_ctrl) begin
      register_rdata = {20'd0, output_shift, 4'd0, hidden_shift};
    end else if (sel_status) begin
      register_rdata = {22'd0, qry_framing, tok_framing, 3'd0, param_lock, 2'd0, phase};
    end else if (sel_frame_count) begin
      register_rdata = {16'd0, frame_count};
    end
  end

  // Parameter memory port
  assign mem_enable = execute & sel_param & ~param_lock & (~request_write | request_addr[2]);
  assign mem_write  = request_write;
  assign mem_addr   = request_addr[10:3];
  assign mem_wdata  = {request_wdata, param_low};

  always_ff @(posedge clk) begin
    if (execute && sel_param && !param_lock && request_write && !request_addr[2]) begin
      param_low <= request_wdata;
    end
  end

  // Status flags, write 1 to clear
  assign status_clear = (execute & sel_status & request_write) ? request_wdata[9:8] : 2'd0;

  // Control register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hidden_shift <= 4'd7;
      output_shift <= 4'd7;
    end else if (execute && sel_ctrl && request_write && !param_lock) begin
      hidden_shift <= request_wdata[3:0];
      output_shift <= request_wdata[11:8];
    end
  end

  // Acknowledge
  // A memory read takes one more cycle. The answer is held from the
  // acknowledge until the next request executes, through either reset, since
  // the pclk side can sample it after the reset has cleared the acknowledge.
  always_ff @(posedge clk) begin
    if (receiver_reset) begin
      ack       <= 1'b0;
      read_wait <= 1'b0;
    end else if (read_wait) begin
      read_wait <= 1'b0;
      ack       <= 1'b1;
    end else if (execute && mem_enable && !request_write) begin
      read_wait <= 1'b1;
    end else if (execute) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait && !receiver_reset) begin
      ack_rdata <= request_addr[2] ? mem_rdata[63:32] : mem_rdata[31:0];
      ack_error <= 1'b0;
    end else if (execute) begin
      ack_rdata <= (request_write || refused) ? 32'd0 : register_rdata;
      ack_error <= refused;
    end
  end

endmodule
