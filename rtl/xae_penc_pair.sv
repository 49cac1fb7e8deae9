// ----------------------------------------------------------------------------
// xae_penc_pair.sv  Two INT8 products in carry-save form
// ----------------------------------------------------------------------------

module xae_penc_pair (
  input  logic [7:0]  digit_one,
  input  logic [7:0]  digit_two,
  input  logic [7:0]  digit_negative,
  input  logic [15:0] operands,
  output logic [17:0] sum_row,
  output logic [17:0] carry_row
);

  logic [7:0][17:0] rows;

  // Booth rows
  // Digit k of weight n selects 0, A or 2A of operand n and inverts it when
  // negative. Each row's sign bit is inverted, so no row needs sign extension
  // and the rows sum below 2^18. The matching constant, and the +1 of each
  // inverted top digit, come in later with the offset row. The +1 of the
  // other digits rides in the two free low bits of the next row.
  for (genvar n = 0; n < 2; n++) begin : g_term
    logic [9:0] operand_extended;

    assign operand_extended = {operands[8 * n + 7], operands[8 * n +: 8], 1'b0};

    for (genvar k = 0; k < 4; k++) begin : g_digit
      localparam int D = 4 * n + k;

      logic [8:0] selected;
      logic [8:0] inverted;

      assign selected = ({9{digit_one[D]}} & operand_extended[9:1])
                      | ({9{digit_two[D]}} & operand_extended[8:0]);
      assign inverted = selected ^ {9{digit_negative[D]}};

      if (k == 0) begin : g_place_first
        assign rows[D] = {9'd0, ~inverted[8], inverted[7:0]};
      end else begin : g_place_next
        assign rows[D] = 18'({~inverted[8], inverted[7:0], 1'b0, digit_negative[D - 1]}
                             << (2 * k - 2));
      end
    end
  end

  xae_penc_tree #(
    .ROWS  (8),
    .WIDTH (18)
  ) u_tree (
    .rows      (rows),
    .sum_row   (sum_row),
    .carry_row (carry_row)
  );

endmodule
