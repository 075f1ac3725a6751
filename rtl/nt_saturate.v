// ------------------------------------------------------------------
// nt_saturate.v  Clamp a signed value to 14 bits
// ------------------------------------------------------------------

module nt_saturate #(
  parameter WIDTH = 18
) (
  input  wire [WIDTH-1:0] value,
  output wire [13:0]      result
);

  wire [WIDTH-14:0] upper     = value[WIDTH-1:13];
  wire              negative  = value[WIDTH-1];
  wire              in_range  = (upper == {(WIDTH-13){1'b0}}) || (upper == {(WIDTH-13){1'b1}});

  assign result = in_range ? value[13:0] : {negative, {13{!negative}}};

endmodule
