// ----------------------------------------------------------------------------
// xae_accum_multiply.sv  Booth product of a state and an 8-bit weight
// ----------------------------------------------------------------------------

module xae_accum_multiply (
  input  logic signed [23:0] multiplicand,
  input  logic [7:0]         multiplier,
  output logic signed [31:0] product
);

  // Three to two compression, sum in the low half and carry in the high
  // half. The carry out of the top bit is dropped, as the result wraps.
  function automatic logic [63:0] compress(
    input logic [31:0] first,
    input logic [31:0] second,
    input logic [31:0] third
  );
    logic [31:0] sum;
    logic [30:0] carry;
    sum   = first ^ second ^ third;
    carry = (first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]);
    compress = {carry, 1'b0, sum};
  endfunction

  // Radix-4 Booth digits of the unsigned multiplier. The fifth digit comes
  // from its top bit alone and is never negative. A negative digit inverts
  // its row, and its one rides in the free low bits of the next row, so that
  // the five rows reach a single adder through a carry-save tree.
  logic [8:0]   extended;
  logic [159:0] rows;
  logic [3:0]   ones;
  logic [63:0]  level_one;
  logic [63:0]  level_two;
  logic [63:0]  level_three;

  assign extended = {multiplier, 1'b0};

  for (genvar digit = 0; digit < 5; digit++) begin : g_digit
    logic [2:0]  bits;
    logic        single;
    logic        double;
    logic        negative;
    logic [24:0] selected;
    logic [31:0] row;

    if (digit == 4) begin : g_top
      assign bits = {2'b00, extended[8]};
    end else begin : g_inner
      assign bits = extended[2*digit+2 -: 3];
    end

    assign single   = bits[1] ^ bits[0];
    assign double   = (bits == 3'b011) | (bits == 3'b100);
    assign negative = bits[2] & ~(bits[1] & bits[0]);
    assign selected = ({25{single}} & {multiplicand[23], multiplicand})
                    | ({25{double}} & {multiplicand, 1'b0});
    assign row      = 32'($signed(selected ^ {25{negative}})) << (2 * digit);

    if (digit == 0) begin : g_first
      assign rows[31:0] = row;
    end else begin : g_next
      assign rows[32*digit+31 -: 32] = row | ({31'd0, ones[digit-1]} << (2 * digit - 2));
    end

    if (digit < 4) begin : g_one
      assign ones[digit] = negative;
    end
  end

  // Carry-save tree
  assign level_one   = compress(rows[31:0], rows[63:32], rows[95:64]);
  assign level_two   = compress(level_one[31:0], level_one[63:32], rows[127:96]);
  assign level_three = compress(level_two[31:0], level_two[63:32], rows[159:128]);

  assign product = level_three[31:0] + level_three[63:32];

endmodule
