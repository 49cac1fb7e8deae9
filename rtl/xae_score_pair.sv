// ----------------------------------------------------------------------------
// xae_score_pair.sv  Booth sum of two INT8 products
// ----------------------------------------------------------------------------

module xae_score_pair (
  input  logic [7:0]  query_even,
  input  logic [7:0]  key_even,
  input  logic [7:0]  query_odd,
  input  logic [7:0]  key_odd,
  output logic [16:0] pair_sum
);

  // Three to two compression, sum in the low half and carry in the high
  // half. The carry out of the top bit is dropped, as the result wraps.
  function automatic logic [33:0] compress(
    input logic [16:0] first,
    input logic [16:0] second,
    input logic [16:0] third
  );
    logic [16:0] sum;
    logic [15:0] carry;
    sum   = first ^ second ^ third;
    carry = (first[15:0] & second[15:0]) | (first[15:0] & third[15:0]) | (second[15:0] & third[15:0]);
    compress = {carry, 1'b0, sum};
  endfunction

  // Radix-4 Booth digits of both keys. A negative digit inverts its row, and
  // its one rides in the free low bits of the next row of the same product.
  // The ones of the two last rows are added as one small row, so that the
  // nine rows reach a single adder through a carry-save tree.
  logic [8:0]   extended [2];
  logic [7:0]   query [2];
  logic [135:0] rows;
  logic [1:0]   last_ones;
  logic [16:0]  last_row;
  logic [33:0]  level_one_a;
  logic [33:0]  level_one_b;
  logic [33:0]  level_one_c;
  logic [33:0]  level_two_a;
  logic [33:0]  level_two_b;
  logic [33:0]  level_three;
  logic [33:0]  level_four;

  assign extended[0] = {key_even, 1'b0};
  assign extended[1] = {key_odd, 1'b0};
  assign query[0]    = query_even;
  assign query[1]    = query_odd;

  for (genvar term = 0; term < 2; term++) begin : g_term
    logic [2:0] ones;

    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
      logic [2:0]  bits;
      logic        single;
      logic        double;
      logic        negative;
      logic [8:0]  selected;
      logic [16:0] row;

      assign bits     = extended[term][2*digit+2 -: 3];
      assign single   = bits[1] ^ bits[0];
      assign double   = (bits == 3'b011) | (bits == 3'b100);
      assign negative = bits[2] & ~(bits[1] & bits[0]);
      assign selected = ({9{single}} & {query[term][7], query[term]})
                      | ({9{double}} & {query[term], 1'b0});
      assign row      = 17'($signed(selected ^ {9{negative}})) << (2 * digit);

      if (digit == 0) begin : g_first
        assign rows[68*term+16 -: 17] = row;
      end else begin : g_next
        assign rows[68*term+17*digit+16 -: 17] = row | ({16'd0, ones[digit-1]} << (2 * digit - 2));
      end

      if (digit < 3) begin : g_one
        assign ones[digit] = negative;
      end else begin : g_last
        assign last_ones[term] = negative;
      end
    end
  end

  assign last_row = {9'd0, last_ones[0] & last_ones[1], last_ones[0] ^ last_ones[1], 6'd0};

  // Carry-save tree
  assign level_one_a = compress(rows[16:0], rows[33:17], rows[50:34]);
  assign level_one_b = compress(rows[67:51], rows[84:68], rows[101:85]);
  assign level_one_c = compress(rows[118:102], rows[135:119], last_row);
  assign level_two_a = compress(level_one_a[16:0], level_one_a[33:17], level_one_b[16:0]);
  assign level_two_b = compress(level_one_b[33:17], level_one_c[16:0], level_one_c[33:17]);
  assign level_three = compress(level_two_a[16:0], level_two_a[33:17], level_two_b[16:0]);
  assign level_four  = compress(level_three[16:0], level_three[33:17], level_two_b[33:17]);

  assign pair_sum = level_four[16:0] + level_four[33:17];

endmodule
