// ------------------------------------------------------------------
// nt_decay_multiplier.v  Decay product (value x decay) >>> 12 in carry-save form
// ------------------------------------------------------------------

module nt_decay_multiplier #(
  parameter WIDTH = 17
) (
  input  wire             clk,
  input  wire [13:0]      value,
  input  wire [11:0]      decay,
  output wire [WIDTH-1:0] product_sum,
  output wire [WIDTH-1:0] product_carry,
  output wire             low_carry
);

  // The product is carried modulo 2^ROW, so its shifted form is exact
  // modulo 2^WIDTH: product_sum + product_carry + low_carry.
  localparam ROW = WIDTH + 12;

  function [ROW-1:0] carry_save_sum;
    input [ROW-1:0] first;
    input [ROW-1:0] second;
    input [ROW-1:0] third;
    begin
      carry_save_sum = first ^ second ^ third;
    end
  endfunction

  function [ROW-1:0] carry_save_carry;
    input [ROW-1:0] first;
    input [ROW-1:0] second;
    input [ROW-1:0] third;
    begin
      carry_save_carry = ((first & second) | (first & third) | (second & third)) << 1;
    end
  endfunction

  // ----------------------------------------------------------------
  // Partial products reduced to two rows
  // ----------------------------------------------------------------

  // Rows in Baugh-Wooley form: the sign bit of each row is inverted, and
  // the constant row adds 2^13 - 2^25, which restores the sum and also
  // extends its sign up to bit ROW-1.
  localparam [ROW-1:0] CORRECTION = {{(ROW - 25){1'b1}}, 25'h0002000};

  wire [ROW-1:0] row [0:12];

  genvar i;

  generate
    for (i = 0; i < 12; i = i + 1) begin : g_row
      wire [13:0] bits = {!(value[13] && decay[i]), value[12:0] & {13{decay[i]}}};

      assign row[i] = {{(ROW - 14){1'b0}}, bits} << i;
    end
  endgenerate

  assign row[12] = CORRECTION;

  // 13 rows to 9
  wire [ROW-1:0] level1_sum0   = carry_save_sum  (row[0], row[1],  row[2]);
  wire [ROW-1:0] level1_carry0 = carry_save_carry(row[0], row[1],  row[2]);
  wire [ROW-1:0] level1_sum1   = carry_save_sum  (row[3], row[4],  row[5]);
  wire [ROW-1:0] level1_carry1 = carry_save_carry(row[3], row[4],  row[5]);
  wire [ROW-1:0] level1_sum2   = carry_save_sum  (row[6], row[7],  row[8]);
  wire [ROW-1:0] level1_carry2 = carry_save_carry(row[6], row[7],  row[8]);
  wire [ROW-1:0] level1_sum3   = carry_save_sum  (row[9], row[10], row[11]);
  wire [ROW-1:0] level1_carry3 = carry_save_carry(row[9], row[10], row[11]);

  // 9 rows to 6
  wire [ROW-1:0] level2_sum0   = carry_save_sum  (level1_sum0,   level1_carry0, level1_sum1);
  wire [ROW-1:0] level2_carry0 = carry_save_carry(level1_sum0,   level1_carry0, level1_sum1);
  wire [ROW-1:0] level2_sum1   = carry_save_sum  (level1_carry1, level1_sum2,   level1_carry2);
  wire [ROW-1:0] level2_carry1 = carry_save_carry(level1_carry1, level1_sum2,   level1_carry2);
  wire [ROW-1:0] level2_sum2   = carry_save_sum  (level1_sum3,   level1_carry3, row[12]);
  wire [ROW-1:0] level2_carry2 = carry_save_carry(level1_sum3,   level1_carry3, row[12]);

  // 6 rows to 4
  wire [ROW-1:0] level3_sum0   = carry_save_sum  (level2_sum0,   level2_carry0, level2_sum1);
  wire [ROW-1:0] level3_carry0 = carry_save_carry(level2_sum0,   level2_carry0, level2_sum1);
  wire [ROW-1:0] level3_sum1   = carry_save_sum  (level2_carry1, level2_sum2,   level2_carry2);
  wire [ROW-1:0] level3_carry1 = carry_save_carry(level2_carry1, level2_sum2,   level2_carry2);

  // 4 rows to 3, then 2
  wire [ROW-1:0] level4_sum    = carry_save_sum  (level3_sum0,   level3_carry0, level3_sum1);
  wire [ROW-1:0] level4_carry  = carry_save_carry(level3_sum0,   level3_carry0, level3_sum1);

  // The last carry row is kept unshifted, without its constant 0 bit.
  // Bit 0 of the sum row then meets no carry bit and is not needed.
  // verilator lint_off UNUSEDSIGNAL
  wire [ROW-1:0] level5_sum    = carry_save_sum  (level4_sum,    level4_carry,  level3_carry1);
  // verilator lint_on UNUSEDSIGNAL
  wire [ROW-2:0] level5_carry  = (level4_sum[ROW-2:0]   & level4_carry[ROW-2:0])
                               | (level4_sum[ROW-2:0]   & level3_carry1[ROW-2:0])
                               | (level4_carry[ROW-2:0] & level3_carry1[ROW-2:0]);

  reg [ROW-1:1] sum_row;
  reg [ROW-1:1] carry_row;

  always @(posedge clk) begin
    sum_row   <= level5_sum[ROW-1:1];
    carry_row <= level5_carry;
  end

  // ----------------------------------------------------------------
  // Shifted rows and the carry out of the low bits
  // ----------------------------------------------------------------

  assign product_sum   = sum_row[ROW-1:12];
  assign product_carry = carry_row[ROW-1:12];

  // The top bit of this 12-bit sum is the carry out of bits [11:1],
  // which is also the carry out of bits [11:0].
  nt_prefix_adder #(
    .WIDTH (12),
    .LOW   (11)
  ) u_low_adder (
    .augend ({1'b0, sum_row[11:1]}),
    .addend ({1'b0, carry_row[11:1]}),
    .sum    (low_carry)
  );

endmodule
