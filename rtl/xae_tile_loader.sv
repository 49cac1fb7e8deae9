// ----------------------------------------------------------------------------
// xae_tile_loader.sv  Tile buffer writes, query writes and tile credit
// ----------------------------------------------------------------------------

module xae_tile_loader (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [2:0]   slice_id,

  // Broadcast register
  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic [8:0]   beat_index,
  input  logic         beat_last,
  input  logic [255:0] beat_data,

  // Tile credit
  input  logic         credit_in,
  output logic         credit_out,
  input  logic         rows_done,

  // Tile buffers
  output logic [1:0]   buffer_full,
  output logic [1:0]   buffer_last,
  input  logic         tile_start,
  input  logic         start_buffer,
  input  logic         tile_free,
  input  logic         free_buffer,

  // Reads by scoring
  input  logic         query_read,
  input  logic [5:0]   query_read_address,
  input  logic         key_read,
  input  logic [5:0]   key_read_address,
  input  logic         value_read,
  input  logic [5:0]   value_read_address,

  // Memory ports
  output logic         query_ce,
  output logic         query_we,
  output logic [5:0]   query_addr,
  output logic         key_ce,
  output logic         key_we,
  output logic [5:0]   key_addr,
  output logic         value_ce,
  output logic         value_we,
  output logic [5:0]   value_addr,
  output logic [255:0] write_data
);

  localparam logic [1:0] KIND_QUERY = 2'd0;
  localparam logic [1:0] KIND_KEY   = 2'd1;
  localparam logic [1:0] KIND_VALUE = 2'd2;

  logic         loading;
  logic         load_buffer;
  logic         frame_closing;
  logic [1:0]   buffer_busy;
  logic         pending;
  logic         waited;
  logic         hold_clk;
  logic [1:0]   hold_kind;
  logic [5:0]   hold_index;

  logic         beat_query;
  logic         beat_key;
  logic         beat_value;
  logic         claim;
  logic         accept;
  logic         port_busy;
  logic         write;
  logic         query_write;
  logic         key_write;
  logic         value_write;
  logic         tile_end;
  logic         tile_complete;
  logic [1:0]   busy_next;
  logic [1:0]   full_next;
  logic         closing_next;

  // Beat decode
  assign beat_query = beat_valid & (beat_kind == KIND_QUERY) & (beat_index[8:6] == slice_id);
  assign beat_key   = beat_valid & (beat_kind == KIND_KEY);
  assign beat_value = beat_valid & (beat_kind == KIND_VALUE);

  // A tile claims its buffer with its first key beat. No buffer is claimed
  // after a frame's last tile until its rows have left.
  assign claim    = beat_key & ~loading & ~frame_closing;
  assign accept   = beat_query | ((beat_key | beat_value) & (loading | claim));
  assign tile_end = beat_value & loading & (beat_index[4:0] == 5'd31);

  // Held beat
  // The beat is copied next to the memories, so that the east-edge register
  // drives only its output pins.
  xae_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (accept),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  // Keys and values take their buffer address here, as the next tile may
  // claim the other buffer before the last value is written
  always_ff @(posedge hold_clk) begin
    hold_kind  <= beat_kind;
    write_data <= beat_data;
    if (beat_kind == KIND_QUERY) begin
      hold_index <= beat_index[5:0];
    end else begin
      hold_index <= {load_buffer, beat_index[4:0]};
    end
  end

  // Write slot
  // Scoring reads each memory at most every fourth cycle and beats arrive
  // at least two cycles apart, so a held beat that meets a read is written
  // in the next cycle, before the next beat replaces it.
  always_comb begin
    case (hold_kind)
      KIND_QUERY: port_busy = query_read;
      KIND_KEY:   port_busy = key_read;
      KIND_VALUE: port_busy = value_read;
      default:    port_busy = 1'b0;
    endcase
  end

  assign write         = pending & ~port_busy;
  assign query_write   = write & (hold_kind == KIND_QUERY);
  assign key_write     = write & (hold_kind == KIND_KEY);
  assign value_write   = write & (hold_kind == KIND_VALUE);
  assign tile_complete = value_write & (hold_index[4:0] == 5'd31);

  // Memory ports
  assign query_ce   = query_read | query_write;
  assign query_we   = query_write;
  assign query_addr = query_write ? hold_index : query_read_address;
  assign key_ce     = key_read | key_write;
  assign key_we     = key_write;
  assign key_addr   = key_write ? hold_index : key_read_address;
  assign value_ce   = value_read | value_write;
  assign value_we   = value_write;
  assign value_addr = value_write ? hold_index : value_read_address;

  // Buffer state
  always_comb begin
    busy_next = buffer_busy;
    full_next = buffer_full;
    if (claim) begin
      busy_next[load_buffer] = 1'b1;
    end
    if (tile_free) begin
      busy_next[free_buffer] = 1'b0;
    end
    if (tile_complete) begin
      full_next[hold_index[5]] = 1'b1;
    end
    if (tile_start) begin
      full_next[start_buffer] = 1'b0;
    end
  end

  assign closing_next = (claim & beat_last) | (frame_closing & ~rows_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      loading       <= 1'b0;
      load_buffer   <= 1'b0;
      frame_closing <= 1'b0;
      buffer_busy   <= 2'b00;
      buffer_full   <= 2'b00;
      pending       <= 1'b0;
      waited        <= 1'b0;
      credit_out    <= 1'b0;
    end else begin
      loading       <= claim | (loading & ~tile_end);
      load_buffer   <= load_buffer ^ tile_end;
      frame_closing <= closing_next;
      buffer_busy   <= busy_next;
      buffer_full   <= full_next;
      pending       <= accept | (pending & ~write);
      waited        <= pending & ~write;
      credit_out    <= credit_in & ~closing_next & ~(busy_next[0] & busy_next[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      buffer_last[load_buffer] <= beat_last;
    end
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

  write_slot : assert property (@(posedge clk) disable iff (reset || !checks_on)
    !(waited && port_busy));
  beat_kept : assert property (@(posedge clk) disable iff (reset || !checks_on)
    !(accept && pending && !write));
  claim_free : assert property (@(posedge clk) disable iff (reset || !checks_on)
    !(claim && buffer_busy[load_buffer]));

endmodule
