// ----------------------------------------------------------------------------
// xae_row_stage.sv  East-edge row chain stage with skid buffer
// ----------------------------------------------------------------------------

module xae_row_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [2:0]   slice_id,

  // Rows from the west
  input  logic         row_in_valid,
  output logic         row_in_ready,
  input  logic         row_in_half,
  input  logic [8:0]   row_in_index,
  input  logic [255:0] row_in_data,

  // Own rows
  input  logic         own_busy,
  input  logic         own_valid,
  input  logic         own_half,
  input  logic [5:0]   own_query,
  input  logic [255:0] own_data,
  output logic         own_take,

  // Rows to the east
  output logic         row_out_valid,
  input  logic         row_out_ready,
  output logic         row_out_half,
  output logic [8:0]   row_out_index,
  output logic [255:0] row_out_data,

  // All own rows of the frame have left
  output logic         rows_done
);

  // The output register and the skid register form the two entries. The
  // skid register takes a west half that arrives while the output register
  // is stalled, because the registered ready can only fall a cycle later.

  logic         out_own;
  logic         skid_valid;
  logic         skid_half;
  logic [8:0]   skid_index;
  logic [255:0] skid_data;
  logic         in_row;
  logic         row_from_west;
  logic         last_from_west;
  logic [5:0]   own_rows;

  logic         out_free;
  logic         west_take;
  logic         own_allowed;
  logic         load_out;
  logic         load_skid;
  logic         taken_half;
  logic         out_valid_next;
  logic         skid_valid_next;
  logic         in_row_next;
  logic         from_west_next;
  logic         last_west_next;
  logic         west_waiting;
  logic         own_turn;
  logic         ready_next;
  logic         out_clk;
  logic         skid_clk;

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  assign out_free  = ~row_out_valid | row_out_ready;
  assign west_take = row_in_ready & row_in_valid;

  // A registered ready is a promise, so a west half offered under it always
  // wins the cycle. Own halves use any other free cycle of their turn.
  assign own_allowed = in_row ? ~row_from_west : ~west_take;
  assign own_take    = own_valid & own_allowed & out_free & ~skid_valid;

  assign load_out  = out_free & (skid_valid | west_take | own_take);
  assign load_skid = west_take & ~(out_free & ~skid_valid);

  assign out_valid_next  = load_out | (row_out_valid & ~row_out_ready);
  assign skid_valid_next = load_skid | (skid_valid & ~out_free);

  // --------------------------------------------------------------------------
  // Row source
  // --------------------------------------------------------------------------

  // A row is taken whole from one source. Between rows the sources
  // alternate when both wait.
  assign taken_half = west_take ? row_in_half : own_half;

  always_comb begin
    in_row_next    = in_row;
    from_west_next = row_from_west;
    last_west_next = last_from_west;
    if (west_take | own_take) begin
      in_row_next    = ~taken_half;
      from_west_next = west_take;
      if (taken_half) begin
        last_west_next = west_take;
      end
    end
  end

  assign west_waiting = row_in_valid & ~west_take;
  assign own_turn     = own_busy & (last_west_next | ~west_waiting);

  always_comb begin
    if (skid_valid_next) begin
      ready_next = 1'b0;
    end else if (in_row_next) begin
      ready_next = from_west_next;
    end else begin
      ready_next = ~own_turn;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      row_out_valid  <= 1'b0;
      skid_valid     <= 1'b0;
      row_in_ready   <= 1'b0;
      in_row         <= 1'b0;
      row_from_west  <= 1'b0;
      last_from_west <= 1'b0;
      own_rows       <= 6'd0;
    end else begin
      row_out_valid  <= out_valid_next;
      skid_valid     <= skid_valid_next;
      row_in_ready   <= ready_next;
      in_row         <= in_row_next;
      row_from_west  <= from_west_next;
      last_from_west <= last_west_next;
      if (row_out_valid & row_out_ready & out_own & row_out_half) begin
        own_rows <= own_rows + 6'd1;
      end
    end
  end

  assign rows_done = row_out_valid & row_out_ready & out_own & row_out_half & (own_rows == 6'd63);

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  xae_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  xae_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load_skid),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_own       <= 1'b0;
      row_out_half  <= skid_half;
      row_out_index <= skid_index;
      row_out_data  <= skid_data;
    end else if (west_take) begin
      out_own       <= 1'b0;
      row_out_half  <= row_in_half;
      row_out_index <= row_in_index;
      row_out_data  <= row_in_data;
    end else begin
      out_own       <= 1'b1;
      row_out_half  <= own_half;
      row_out_index <= {slice_id, own_query};
      row_out_data  <= own_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_half  <= row_in_half;
    skid_index <= row_in_index;
    skid_data  <= row_in_data;
  end

  // Checks. They start at the first reset, since until one has acted the
  // registers hold arbitrary values. checks_on drives nothing but the
  // assertions, so synthesis removes it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  skid_overrun : assert property (@(posedge clk) disable iff (reset || !checks_on)
    !(west_take && skid_valid));

endmodule
