// ------------------------------------------------------------------
// nt_update_pipe.v  Compartment update pipeline, decay to threshold
// ------------------------------------------------------------------

module nt_update_pipe (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        active,

  input  wire [31:0] state_word,
  input  wire [15:0] input_sum,

  output wire [3:0]  profile_index,
  input  wire [11:0] current_decay,
  input  wire [11:0] voltage_decay,
  input  wire [13:0] bias,
  input  wire [13:0] threshold,

  output reg  [31:0] write_data,
  output reg         spike
);

  wire pipe_clk;

  nt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // ----------------------------------------------------------------
  // Edge 1: state capture
  // ----------------------------------------------------------------

  // The macro output is valid only until the next rising edge.
  reg [31:0] state_capture;

  always @(posedge pipe_clk) begin
    state_capture <= state_word;
  end

  assign profile_index = state_capture[31:28];

  // ----------------------------------------------------------------
  // Edge 2: profile and input
  // ----------------------------------------------------------------

  reg [13:0] current_s2;
  reg [13:0] voltage_s2;
  reg [3:0]  index_s2;
  reg [15:0] input_s2;
  reg [11:0] current_decay_s2;
  reg [11:0] voltage_decay_s2;
  reg [13:0] bias_s2;
  reg [13:0] threshold_s2;

  always @(posedge pipe_clk) begin
    current_s2       <= state_capture[13:0];
    voltage_s2       <= state_capture[27:14];
    index_s2         <= state_capture[31:28];
    input_s2         <= input_sum;
    current_decay_s2 <= current_decay;
    voltage_decay_s2 <= voltage_decay;
    bias_s2          <= bias;
    threshold_s2     <= threshold;
  end

  // ----------------------------------------------------------------
  // Edge 3: decay products in carry-save form
  // ----------------------------------------------------------------

  // The u' sum needs 17 bits and the v' sum 16 before saturation.
  wire [16:0] current_loss_sum;
  wire [16:0] current_loss_carry;
  wire        current_loss_low;
  wire [15:0] voltage_loss_sum;
  wire [15:0] voltage_loss_carry;
  wire        voltage_loss_low;

  nt_decay_multiplier #(
    .WIDTH (17)
  ) u_current_multiplier (
    .clk           (pipe_clk),
    .value         (current_s2),
    .decay         (current_decay_s2),
    .product_sum   (current_loss_sum),
    .product_carry (current_loss_carry),
    .low_carry     (current_loss_low)
  );

  nt_decay_multiplier #(
    .WIDTH (16)
  ) u_voltage_multiplier (
    .clk           (pipe_clk),
    .value         (voltage_s2),
    .decay         (voltage_decay_s2),
    .product_sum   (voltage_loss_sum),
    .product_carry (voltage_loss_carry),
    .low_carry     (voltage_loss_low)
  );

  // Rounding of a positive value
  // The loss of a positive value rounds up, so it needs one more unit
  // whenever the 12 bits shifted away are not all 0. Those bits are 0
  // exactly when the trailing zeros of value and decay add up to 12 or
  // more, which is found from the operands without waiting for the
  // product.
  function round_up;
    input [13:0] value;
    input [11:0] decay;
    integer      position;
    begin
      round_up = 1'b0;
      for (position = 0; position < 12; position = position + 1) begin
        round_up = round_up | ((|(value[11:0] << (11 - position))) & (|(decay << position)));
      end
      round_up = round_up & !value[13];
    end
  endfunction

  reg [13:0] current_s3;
  reg [15:0] input_s3;
  reg [13:0] voltage_s3;
  reg [13:0] bias_s3;
  reg [3:0]  index_s3;
  reg [13:0] threshold_s3;
  reg        current_round_s3;
  reg        voltage_round_s3;

  always @(posedge pipe_clk) begin
    current_s3       <= current_s2;
    input_s3         <= input_s2;
    voltage_s3       <= voltage_s2;
    bias_s3          <= bias_s2;
    index_s3         <= index_s2;
    threshold_s3     <= threshold_s2;
    current_round_s3 <= round_up(current_s2, current_decay_s2);
    voltage_round_s3 <= round_up(voltage_s2, voltage_decay_s2);
  end

  // ----------------------------------------------------------------
  // Edge 4: four rows compressed to two
  // ----------------------------------------------------------------

  // A loss of sum + carry + low + round is subtracted as
  // ~sum + ~carry + 2 - low - round. The free bit 0 of the first carry
  // row takes !round, and that of the second takes !low.
  wire [16:0] current_row0 = {{3{current_s3[13]}}, current_s3};
  wire [16:0] current_row1 = {input_s3[15], input_s3};
  wire [16:0] current_row2 = ~current_loss_sum;
  wire [16:0] current_row3 = ~current_loss_carry;

  wire [16:0] current_first_sum    = current_row0 ^ current_row1 ^ current_row2;
  wire [15:0] current_first_carry  = (current_row0[15:0] & current_row1[15:0])
                                   | (current_row0[15:0] & current_row2[15:0])
                                   | (current_row1[15:0] & current_row2[15:0]);
  wire [16:0] current_first_shift  = {current_first_carry, !current_round_s3};
  wire [16:0] current_second_sum   = current_first_sum ^ current_first_shift ^ current_row3;
  wire [15:0] current_second_carry = (current_first_sum[15:0]   & current_first_shift[15:0])
                                   | (current_first_sum[15:0]   & current_row3[15:0])
                                   | (current_first_shift[15:0] & current_row3[15:0]);

  wire [15:0] voltage_row0 = {{2{voltage_s3[13]}}, voltage_s3};
  wire [15:0] voltage_row1 = {{2{bias_s3[13]}}, bias_s3};
  wire [15:0] voltage_row2 = ~voltage_loss_sum;
  wire [15:0] voltage_row3 = ~voltage_loss_carry;

  wire [15:0] voltage_first_sum    = voltage_row0 ^ voltage_row1 ^ voltage_row2;
  wire [14:0] voltage_first_carry  = (voltage_row0[14:0] & voltage_row1[14:0])
                                   | (voltage_row0[14:0] & voltage_row2[14:0])
                                   | (voltage_row1[14:0] & voltage_row2[14:0]);
  wire [15:0] voltage_first_shift  = {voltage_first_carry, !voltage_round_s3};
  wire [15:0] voltage_second_sum   = voltage_first_sum ^ voltage_first_shift ^ voltage_row3;
  wire [14:0] voltage_second_carry = (voltage_first_sum[14:0]   & voltage_first_shift[14:0])
                                   | (voltage_first_sum[14:0]   & voltage_row3[14:0])
                                   | (voltage_first_shift[14:0] & voltage_row3[14:0]);

  reg [16:0] current_sum_row_s4;
  reg [16:0] current_carry_row_s4;
  reg [15:0] voltage_sum_row_s4;
  reg [15:0] voltage_carry_row_s4;
  reg [3:0]  index_s4;
  reg [13:0] threshold_s4;

  always @(posedge pipe_clk) begin
    current_sum_row_s4   <= current_second_sum;
    current_carry_row_s4 <= {current_second_carry, !current_loss_low};
    voltage_sum_row_s4   <= voltage_second_sum;
    voltage_carry_row_s4 <= {voltage_second_carry, !voltage_loss_low};
    index_s4             <= index_s3;
    threshold_s4         <= threshold_s3;
  end

  // ----------------------------------------------------------------
  // Edge 5: new current and voltage partial sum
  // ----------------------------------------------------------------

  wire [16:0] current_sum;
  wire [13:0] current_next;
  wire [15:0] voltage_partial;

  nt_prefix_adder #(
    .WIDTH (17)
  ) u_current_adder (
    .augend (current_sum_row_s4),
    .addend (current_carry_row_s4),
    .sum    (current_sum)
  );

  nt_saturate #(
    .WIDTH (17)
  ) u_current_saturate (
    .value  (current_sum),
    .result (current_next)
  );

  nt_prefix_adder #(
    .WIDTH (16)
  ) u_voltage_partial_adder (
    .augend (voltage_sum_row_s4),
    .addend (voltage_carry_row_s4),
    .sum    (voltage_partial)
  );

  reg [13:0] current_s5;
  reg [15:0] voltage_partial_s5;
  reg [3:0]  index_s5;
  reg [13:0] threshold_s5;

  always @(posedge pipe_clk) begin
    current_s5         <= current_next;
    voltage_partial_s5 <= voltage_partial;
    index_s5           <= index_s4;
    threshold_s5       <= threshold_s4;
  end

  // ----------------------------------------------------------------
  // Edge 6: voltage sum and threshold compare
  // ----------------------------------------------------------------

  wire [15:0] current_wide = {{2{current_s5[13]}}, current_s5};
  wire [15:0] voltage_sum;

  nt_prefix_adder #(
    .WIDTH (16)
  ) u_voltage_adder (
    .augend (voltage_partial_s5),
    .addend (current_wide),
    .sum    (voltage_sum)
  );

  // The unclamped sum is compared, which gives the clamped result for any
  // threshold up to 8191. A threshold above 8191 never fires. The
  // difference sum - threshold fits in 16 bits, and only its sign bit is
  // built.
  wire [15:0] threshold_row = ~{3'b000, threshold_s5[12:0]};
  wire [15:0] margin_sum    = voltage_partial_s5 ^ current_wide ^ threshold_row;
  wire [14:0] margin_carry  = (voltage_partial_s5[14:0] & current_wide[14:0])
                            | (voltage_partial_s5[14:0] & threshold_row[14:0])
                            | (current_wide[14:0]       & threshold_row[14:0]);
  wire        margin_negative;

  nt_prefix_adder #(
    .WIDTH (16),
    .LOW   (15)
  ) u_margin_adder (
    .augend (margin_sum),
    .addend ({margin_carry, 1'b1}),
    .sum    (margin_negative)
  );

  reg [15:0] voltage_sum_s6;
  reg        fires_s6;
  reg [13:0] current_s6;
  reg [3:0]  index_s6;

  always @(posedge pipe_clk) begin
    voltage_sum_s6 <= voltage_sum;
    fires_s6       <= !threshold_s5[13] && !margin_negative;
    current_s6     <= current_s5;
    index_s6       <= index_s5;
  end

  // ----------------------------------------------------------------
  // Edge 7: saturation and write-back word
  // ----------------------------------------------------------------

  wire [13:0] voltage_next;

  nt_saturate #(
    .WIDTH (16)
  ) u_voltage_saturate (
    .value  (voltage_sum_s6),
    .result (voltage_next)
  );

  always @(posedge pipe_clk) begin
    spike      <= fires_s6;
    write_data <= {index_s6, fires_s6 ? 14'd0 : voltage_next, current_s6};
  end

endmodule
