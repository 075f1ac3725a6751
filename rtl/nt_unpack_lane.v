// ------------------------------------------------------------------
// nt_unpack_lane.v  Synapse entry decode for one lane
// ------------------------------------------------------------------

module nt_unpack_lane #(
  parameter [1:0] LANE = 2'd0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [2:0]  step_low,

  // presented word, this lane's fields
  input  wire        word_valid,
  input  wire [15:0] sparse_entry,
  input  wire [7:0]  dense_low,
  input  wire [7:0]  dense_high,
  input  wire        mask_low,
  input  wire        mask_high,
  input  wire        word_dense,
  input  wire [2:0]  word_exponent,
  input  wire [8:0]  word_base,
  input  wire        word_phase,

  // scatter handshake, one bit per bank queue
  input  wire        advance,
  input  wire [3:0]  grant,
  output wire [3:0]  word_request,
  output reg  [3:0]  request,
  output wire [25:0] entry
);

  // ---- Decode -------------------------------------------------------------

  wire [7:0]  dense_entry;
  wire [8:0]  dense_compartment;
  wire [8:0]  compartment;
  wire [4:0]  weight;
  wire [2:0]  delay;
  wire [2:0]  slot;
  wire        entry_valid;
  wire [15:0] scaled_weight;

  assign dense_entry       = word_phase ? dense_high : dense_low;
  assign dense_compartment = word_base + {6'd0, word_phase, LANE};
  assign compartment       = word_dense ? dense_compartment : sparse_entry[15:7];
  assign weight            = word_dense ? dense_entry[7:3] : {sparse_entry[6], sparse_entry[6:3]};
  assign delay             = word_dense ? dense_entry[2:0] : sparse_entry[2:0];
  assign entry_valid       = word_valid & (word_phase ? mask_high : mask_low);
  assign word_request      = {4{entry_valid}} & (4'b0001 << compartment[1:0]);

  // slot (step + 1 + delay) mod 8
  assign slot = step_low + 3'd1 + delay;

  // weight scaled by the list exponent, always fits in 16 bits
  assign scaled_weight = {{11{weight[4]}}, weight} << word_exponent;

  // ---- Entry register -------------------------------------------------------
  // The request is kept per bank queue, so every queue sees its requests
  // straight from flops. The entry itself is clock gated, which keeps the
  // late advance off a hundred data multiplexers.

  wire        entry_clock;
  reg  [8:0]  address;
  reg         half;
  reg  [15:0] scaled;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 4'b0000;
    end else if (advance) begin
      request <= word_request;
    end else begin
      request <= request & ~grant;
    end
  end

  nt_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always @(posedge entry_clock) begin
    address <= {compartment[8:2], slot[2:1]};
    half    <= slot[0];
    scaled  <= scaled_weight;
  end

  assign entry = {address, half, scaled};

endmodule
