// ----------------------------------------------------------------------------
// xae_ingress.sv  Stream ports, frame phases and broadcast pacing
// ----------------------------------------------------------------------------

module xae_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_hold,

  // Query stream
  input  logic [255:0] s_axis_qry_tdata,
  input  logic         s_axis_qry_tlast,
  input  logic         s_axis_qry_tvalid,
  output logic         s_axis_qry_tready,

  // Token stream
  input  logic [255:0] s_axis_tok_tdata,
  input  logic         s_axis_tok_last_tile,
  input  logic         s_axis_tok_tlast,
  input  logic         s_axis_tok_tvalid,
  output logic         s_axis_tok_tready,

  // Tile credit of both rows
  input  logic         credit_north,
  input  logic         credit_south,

  // Position encoder
  output logic         key_load,
  output logic         key_pop,
  output logic         encoder_start,
  input  logic         encoder_busy,
  input  logic [255:0] encoded_key,

  // Broadcast heads
  input  logic         beat_busy,
  output logic         beat_load,
  output logic [1:0]   beat_kind,
  output logic [8:0]   beat_index,
  output logic         beat_last,
  output logic [255:0] beat_data,

  // Frame end from the row merge
  input  logic         frame_done,

  // Status
  input  logic [1:0]   status_clear,
  output logic [1:0]   phase,
  output logic         param_lock,
  output logic         tok_framing,
  output logic         qry_framing,
  output logic [15:0]  frame_count
);

  localparam logic [1:0] PHASE_QUERY = 2'd0;
  localparam logic [1:0] PHASE_TILE  = 2'd1;
  localparam logic [1:0] PHASE_DRAIN = 2'd2;

  localparam logic [1:0] BEAT_QUERY = 2'd0;
  localparam logic [1:0] BEAT_KEY   = 2'd1;
  localparam logic [1:0] BEAT_VALUE = 2'd2;

  typedef enum logic [1:0] {
    TILE_KEYS,
    TILE_ENCODE,
    TILE_SEND,
    TILE_VALUES
  } tile_state_t;

  tile_state_t tile_state;
  logic [8:0]  query_count;
  logic [5:0]  tile_beat;
  logic [4:0]  key_index;
  logic        tile_last;
  logic        qry_ready;
  logic        tok_ready;
  logic        qry_ready_next;
  logic        tok_ready_next;
  logic        credit_ok;
  logic        query_accept;
  logic        token_accept;
  logic        key_accept;
  logic        value_accept;
  logic        last_query;
  logic        last_beat;
  logic        frame_end;

  assign s_axis_qry_tready = qry_ready;
  assign s_axis_tok_tready = tok_ready;

  // Transfers
  assign query_accept = s_axis_qry_tvalid & qry_ready;
  assign token_accept = s_axis_tok_tvalid & tok_ready;
  assign key_accept   = token_accept & (tile_state == TILE_KEYS);
  assign value_accept = token_accept & (tile_state == TILE_VALUES);

  assign last_query = query_count == 9'd511;
  assign last_beat  = tile_beat == 6'd63;
  assign frame_end  = value_accept & last_beat & tile_last;
  assign credit_ok  = credit_north & credit_south;

  // Ready outputs
  // Queries and values toggle their ready, so that a beat entering the heads
  // is always followed by an idle cycle. Keys go to the encoder's batch and
  // may arrive on consecutive cycles.
  always_comb begin
    qry_ready_next = (phase == PHASE_QUERY) & ~qry_ready;

    tok_ready_next = 1'b0;
    if (phase == PHASE_TILE) begin
      case (tile_state)
        TILE_KEYS: begin
          if (key_accept) begin
            tok_ready_next = ~tile_beat[0];
          end else begin
            tok_ready_next = (tile_beat != 6'd0) | credit_ok;
          end
        end
        TILE_VALUES: begin
          tok_ready_next = ~tok_ready;
        end
        default: begin
          tok_ready_next = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (port_hold) begin
      qry_ready <= 1'b0;
      tok_ready <= 1'b0;
    end else begin
      qry_ready <= qry_ready_next;
      tok_ready <= tok_ready_next;
    end
  end

  // Frame phase
  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= PHASE_QUERY;
      frame_count <= 16'd0;
    end else begin
      case (phase)
        PHASE_QUERY: begin
          if (query_accept && last_query) begin
            phase <= PHASE_TILE;
          end
        end
        PHASE_TILE: begin
          if (frame_end) begin
            phase <= PHASE_DRAIN;
          end
        end
        default: begin
          if (frame_done) begin
            phase       <= PHASE_QUERY;
            frame_count <= frame_count + 16'd1;
          end
        end
      endcase
    end
  end

  // Beat counters
  always_ff @(posedge clk) begin
    if (reset) begin
      query_count <= 9'd0;
      tile_beat   <= 6'd0;
      key_index   <= 5'd0;
      tile_last   <= 1'b0;
    end else begin
      if (query_accept) begin
        query_count <= query_count + 9'd1;
      end
      if (token_accept) begin
        tile_beat <= tile_beat + 6'd1;
      end
      if (token_accept && tile_beat == 6'd0) begin
        tile_last <= s_axis_tok_last_tile;
      end
      if (key_pop) begin
        key_index <= key_index + 5'd1;
      end
    end
  end

  // Tile sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_state <= TILE_KEYS;
    end else begin
      case (tile_state)
        TILE_KEYS: begin
          if (key_accept && tile_beat[0]) begin
            tile_state <= TILE_ENCODE;
          end
        end
        TILE_ENCODE: begin
          if (!encoder_busy) begin
            tile_state <= TILE_SEND;
          end
        end
        TILE_SEND: begin
          if (key_pop && key_index[0] && tile_beat[5]) begin
            tile_state <= TILE_VALUES;
          end else if (key_pop && key_index[0]) begin
            tile_state <= TILE_KEYS;
          end
        end
        default: begin
          if (value_accept && last_beat) begin
            tile_state <= TILE_KEYS;
          end
        end
      endcase
    end
  end

  // Encoder control
  assign key_load      = key_accept;
  assign encoder_start = key_accept & tile_beat[0];
  assign key_pop       = (tile_state == TILE_SEND) & ~beat_busy;

  // Broadcast beat
  assign beat_load = query_accept | value_accept | key_pop;

  always_comb begin
    if (phase == PHASE_QUERY) begin
      beat_kind  = BEAT_QUERY;
      beat_index = query_count;
      beat_last  = 1'b0;
      beat_data  = s_axis_qry_tdata;
    end else if (tile_state == TILE_VALUES) begin
      beat_kind  = BEAT_VALUE;
      beat_index = {4'd0, tile_beat[4:0]};
      beat_last  = tile_last;
      beat_data  = s_axis_tok_tdata;
    end else begin
      beat_kind  = BEAT_KEY;
      beat_index = {4'd0, key_index};
      beat_last  = tile_last;
      beat_data  = encoded_key;
    end
  end

  // Parameter lock
  always_ff @(posedge clk) begin
    if (reset) begin
      param_lock <= 1'b0;
    end else if (frame_end) begin
      param_lock <= 1'b0;
    end else if (token_accept) begin
      param_lock <= 1'b1;
    end
  end

  // Framing flags, a new event wins over a clear
  always_ff @(posedge clk) begin
    if (reset) begin
      tok_framing <= 1'b0;
      qry_framing <= 1'b0;
    end else begin
      tok_framing <= (tok_framing & ~status_clear[0])
                   | (token_accept & (s_axis_tok_tlast != last_beat));
      qry_framing <= (qry_framing & ~status_clear[1])
                   | (query_accept & (s_axis_qry_tlast != last_query));
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(beat_load && beat_busy))
        else $error("broadcast beats on consecutive cycles");
      assert (!query_accept || phase == PHASE_QUERY)
        else $error("query taken outside query load");
      assert (!token_accept || phase == PHASE_TILE)
        else $error("token taken outside the tile phase");
      assert (!(key_accept && tile_beat == 6'd0) || credit_ok)
        else $error("tile started without credit");
    end
  end

endmodule
