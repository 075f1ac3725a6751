// ------------------------------------------------------------------
// nt_saturating_adder.v  16-bit signed saturating prefix adder
// ------------------------------------------------------------------

module nt_saturating_adder (
  input  wire [15:0] augend,
  input  wire [15:0] addend,
  output wire [15:0] sum
);

  // Kogge-Stone tree over bits 14:0, since the carry out of bit 15 is
  // never used; level 4 holds the carry into each bit above it
  wire [14:0] group_generate  [0:4];
  wire [14:0] group_propagate [0:3];
  wire [15:0] half_sum;
  wire [15:0] raw_sum;
  wire        overflow;

  genvar level;
  genvar position;

  // bit generate and propagate
  assign half_sum           = augend ^ addend;
  assign group_generate[0]  = augend[14:0] & addend[14:0];
  assign group_propagate[0] = half_sum[14:0];

  // prefix levels, spans 1, 2, 4 and 8
  generate
    for (level = 0; level < 4; level = level + 1) begin : g_level
      for (position = 0; position < 15; position = position + 1) begin : g_position
        if (position >= (1 << level)) begin : g_combine
          assign group_generate[level + 1][position] = group_generate[level][position]
                                                     | (group_propagate[level][position]
                                                        & group_generate[level][position - (1 << level)]);
        end else begin : g_pass
          assign group_generate[level + 1][position] = group_generate[level][position];
        end

        if (level < 3 && position >= (1 << level)) begin : g_span
          assign group_propagate[level + 1][position] = group_propagate[level][position]
                                                      & group_propagate[level][position - (1 << level)];
        end else if (level < 3) begin : g_keep
          assign group_propagate[level + 1][position] = group_propagate[level][position];
        end
      end
    end
  endgenerate

  // sum bits
  assign raw_sum = half_sum ^ {group_generate[4], 1'b0};

  // clamp on signed overflow
  assign overflow = (augend[15] == addend[15]) && (raw_sum[15] != augend[15]);
  assign sum      = overflow ? {augend[15], {15{~augend[15]}}} : raw_sum;

endmodule
