// ----------------------------------------------------------------------------
// xae_row_merge_skid.sv  Two-entry row half buffer, registered ready
// ----------------------------------------------------------------------------

module xae_row_merge_skid (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // Chain
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_half,
  input  logic [8:0]   in_index,
  input  logic [255:0] in_data,

  // Head entry
  output logic         head_valid,
  output logic         head_half,
  output logic [8:0]   head_index,
  output logic [255:0] head_data,
  input  logic         pop,
  input  logic         pop_early
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;
  logic         load_head;
  logic         load_tail;
  logic         head_enable;
  logic         tail_enable;
  logic         head_clk;
  logic         tail_clk;
  logic         tail_half;
  logic [8:0]   tail_index;
  logic [255:0] tail_data;

  assign push       = in_valid & in_ready;
  assign head_valid = count != 2'd0;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // Entry loads
  assign load_head = pop ? (count == 2'd2) | push : push & (count == 2'd0);
  assign load_tail = push & (count_next == 2'd2);

  // Gate enables
  // pop_early covers pop without the output ready, so the gates open on
  // terms that settle early and the entries load on the exact ones or in
  // reset, as before
  assign head_enable = pop_early ? (count == 2'd2) | push : push & (count == 2'd0);
  assign tail_enable = push & (count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      count    <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  // Head entry
  xae_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (load_head | reset) begin
      if (count == 2'd2) begin
        head_half  <= tail_half;
        head_index <= tail_index;
        head_data  <= tail_data;
      end else begin
        head_half  <= in_half;
        head_index <= in_index;
        head_data  <= in_data;
      end
    end
  end

  // Tail entry
  xae_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_enable),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (load_tail | reset) begin
      tail_half  <= in_half;
      tail_index <= in_index;
      tail_data  <= in_data;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!pop || head_valid)
        else $error("pop from an empty buffer");
      assert (!push || count != 2'd2 || pop)
        else $error("push into a full buffer");
    end
  end

endmodule
