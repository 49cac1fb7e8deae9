// ----------------------------------------------------------------------------
// xae_apb.sv  APB3 slave, pclk registers and core handshake
// ----------------------------------------------------------------------------

module xae_apb (
  input  logic        pclk,
  input  logic        apb_reset,

  // APB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core clock domain
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_reset_core,
  input  logic        core_reset_flag,
  input  logic [1:0]  phase,
  input  logic        param_lock,
  input  logic        tok_framing,
  input  logic        qry_framing,
  input  logic [15:0] frame_count,
  output logic [1:0]  status_clear,
  output logic [3:0]  hidden_shift,
  output logic [3:0]  output_shift,
  output logic        mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5841_4501;

  logic        start;
  logic        started;
  logic        local_access;
  logic        refused;
  logic        core_start;
  logic        core_abort;
  logic        core_done;
  logic        access_end;
  logic        sel_id;
  logic        sel_apb_status;
  logic        sel_core;
  logic        core_reset_seen;
  logic        request;
  logic        pending;
  logic        ack_seen;
  logic [11:2] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  // Address decode
  always_comb begin
    sel_id         = apb_paddr[11:2] == 10'h000;
    sel_apb_status = apb_paddr[11:2] == 10'h001;
    sel_core       = apb_paddr[11]
                   | (apb_paddr[11:2] == 10'h004)
                   | (apb_paddr[11:2] == 10'h005)
                   | (apb_paddr[11:2] == 10'h006);
  end

  // A transfer starts in its setup phase, or in its access phase when the
  // setup phase fell in the last cycles of presetn synchronization.
  assign start      = apb_psel & ~started;
  assign access_end = apb_psel & apb_penable & apb_pready;

  // Core state into pclk
  xae_sync u_sync_core_reset (
    .clk (pclk),
    .d   (core_reset_flag),
    .q   (core_reset_seen)
  );

  xae_sync u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // Response and handshake
  // Every answer is registered at the start or on the acknowledge, so the
  // APB outputs come from flip-flops. A new request waits until the last
  // acknowledge has returned to zero.
  assign local_access = sel_id | sel_apb_status;
  assign refused      = ~sel_core | core_reset_seen;
  assign core_start   = start & ~local_access & ~refused;
  assign core_abort   = pending & core_reset_seen;
  assign core_done    = pending & ~core_reset_seen & request & ack_seen;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      started     <= 1'b0;
      request     <= 1'b0;
      pending     <= 1'b0;
    end else begin
      if (access_end) begin
        apb_pready  <= 1'b0;
        apb_pslverr <= 1'b0;
        started     <= 1'b0;
      end

      if (start) begin
        started <= 1'b1;
      end

      if (start && !core_start) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= ~local_access;
      end else if (core_start) begin
        pending <= 1'b1;
      end

      if (core_abort || core_done) begin
        pending     <= 1'b0;
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= core_abort | ack_error;
      end else if (pending && !request && !ack_seen) begin
        request <= 1'b1;
      end
    end
  end

  // Read data and request fields hold in reset
  always_ff @(posedge pclk) begin
    if (!apb_reset) begin
      if (start && sel_id) begin
        apb_prdata <= ID_VALUE;
      end else if (start && sel_apb_status) begin
        apb_prdata <= {31'd0, core_reset_seen};
      end else if ((start && refused) || core_abort) begin
        apb_prdata <= 32'd0;
      end else if (core_done) begin
        apb_prdata <= ack_rdata;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (core_start && !apb_reset) begin
      request_addr  <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // Core side
  xae_apb_core u_core (
    .clk            (clk),
    .core_reset     (core_reset),
    .apb_reset_core (apb_reset_core),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .phase          (phase),
    .param_lock     (param_lock),
    .tok_framing    (tok_framing),
    .qry_framing    (qry_framing),
    .frame_count    (frame_count),
    .status_clear   (status_clear),
    .hidden_shift   (hidden_shift),
    .output_shift   (output_shift),
    .mem_enable     (mem_enable),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_rdata      (mem_rdata)
  );

  // Request fields change only while no request is open
  always_ff @(posedge pclk) begin
    if (!apb_reset) begin
      assert (!(start && (pending || request)))
        else $error("APB start during an open request");
    end
  end

endmodule
