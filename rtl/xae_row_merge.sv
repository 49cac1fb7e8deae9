// ----------------------------------------------------------------------------
// xae_row_merge.sv  Row chain merge and output stream register
// ----------------------------------------------------------------------------

module xae_row_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // North chain
  input  logic         north_valid,
  output logic         north_ready,
  input  logic         north_half,
  input  logic [8:0]   north_index,
  input  logic [255:0] north_data,

  // South chain
  input  logic         south_valid,
  output logic         south_ready,
  input  logic         south_half,
  input  logic [8:0]   south_index,
  input  logic [255:0] south_data,

  // Output stream
  output logic [511:0] m_axis_out_tdata,
  output logic [8:0]   m_axis_out_tuser,
  output logic         m_axis_out_tlast,
  output logic         m_axis_out_tvalid,
  input  logic         m_axis_out_tready,

  // Frame end
  output logic         frame_done
);

  logic         head_valid [2];
  logic         head_half [2];
  logic [8:0]   head_index [2];
  logic [255:0] head_data [2];
  logic         pop [2];
  logic         candidate [2];

  logic         hold_valid;
  logic         hold_chain;
  logic [8:0]   hold_index;
  logic [255:0] hold_data;
  logic         last_chain;
  logic [8:0]   row_count;

  logic         out_free;
  logic         complete;
  logic         hold_free;
  logic         start;
  logic         pick;
  logic         complete_early;
  logic         start_early;
  logic         pop_early [2];
  logic         hold_clk;
  logic         out_clk;

  // Chain inputs
  xae_row_merge_skid u_north (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .in_valid   (north_valid),
    .in_ready   (north_ready),
    .in_half    (north_half),
    .in_index   (north_index),
    .in_data    (north_data),
    .head_valid (head_valid[0]),
    .head_half  (head_half[0]),
    .head_index (head_index[0]),
    .head_data  (head_data[0]),
    .pop        (pop[0]),
    .pop_early  (pop_early[0])
  );

  xae_row_merge_skid u_south (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .in_valid   (south_valid),
    .in_ready   (south_ready),
    .in_half    (south_half),
    .in_index   (south_index),
    .in_data    (south_data),
    .head_valid (head_valid[1]),
    .head_half  (head_half[1]),
    .head_index (head_index[1]),
    .head_data  (head_data[1]),
    .pop        (pop[1]),
    .pop_early  (pop_early[1])
  );

  // Row assembly
  // Half 0 waits in the holding register for half 1 of the same chain. A new
  // half 0 can enter in the cycle that the held row leaves.
  assign out_free     = ~m_axis_out_tvalid | m_axis_out_tready;
  assign complete     = hold_valid & head_valid[hold_chain] & head_half[hold_chain] & out_free;
  assign hold_free    = ~hold_valid | complete;
  assign candidate[0] = head_valid[0] & ~head_half[0];
  assign candidate[1] = head_valid[1] & ~head_half[1];
  assign start        = hold_free & (candidate[0] | candidate[1]);
  assign pick         = (candidate[0] & candidate[1]) ? ~last_chain : candidate[1];
  assign pop[0]       = (complete & ~hold_chain) | (start & ~pick);
  assign pop[1]       = (complete & hold_chain) | (start & pick);

  // Gate enables
  // The clock gates open on the same terms without the output ready, which
  // arrives late from its port, and the registers behind them load on the
  // exact terms or in reset, as before. A gate's enable must settle ahead of
  // its early clock.
  assign complete_early = hold_valid & head_valid[hold_chain] & head_half[hold_chain];
  assign start_early    = (~hold_valid | complete_early) & (candidate[0] | candidate[1]);
  assign pop_early[0]   = (complete_early & ~hold_chain) | (start_early & ~pick);
  assign pop_early[1]   = (complete_early & hold_chain) | (start_early & pick);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_chain <= 1'b0;
      last_chain <= 1'b1;
    end else if (start) begin
      hold_valid <= 1'b1;
      hold_chain <= pick;
      last_chain <= pick;
    end else if (complete) begin
      hold_valid <= 1'b0;
    end
  end

  xae_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (start_early),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (start | reset) begin
      hold_index <= head_index[pick];
      hold_data  <= head_data[pick];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_out_tvalid <= 1'b0;
      row_count         <= 9'd0;
      frame_done        <= 1'b0;
    end else begin
      if (complete) begin
        m_axis_out_tvalid <= 1'b1;
        row_count         <= row_count + 9'd1;
      end else if (m_axis_out_tready) begin
        m_axis_out_tvalid <= 1'b0;
      end
      frame_done <= m_axis_out_tvalid & m_axis_out_tready & m_axis_out_tlast;
    end
  end

  xae_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (complete_early),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (complete | reset) begin
      m_axis_out_tdata <= {head_data[hold_chain], hold_data};
      m_axis_out_tuser <= hold_index;
      m_axis_out_tlast <= row_count == 9'd511;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!complete || head_index[hold_chain] == hold_index)
        else $error("row halves of different rows");
    end
  end

endmodule
