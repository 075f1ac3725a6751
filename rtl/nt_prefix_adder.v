// ------------------------------------------------------------------
// nt_prefix_adder.v  Sklansky prefix adder with kept nodes
// ------------------------------------------------------------------

module nt_prefix_adder #(
  parameter WIDTH = 16,
  parameter LOW   = 0
) (
  input  wire [WIDTH-1:0]   augend,
  input  wire [WIDTH-1:0]   addend,
  output wire [WIDTH-1:LOW] sum
);

  function integer level_count;
    input integer width;
    integer span;
    begin
      level_count = 0;
      for (span = 1; span < width; span = span * 2) begin
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(WIDTH);

  // ----------------------------------------------------------------
  // Needed prefix nodes
  // ----------------------------------------------------------------

  // At each level, a position in the upper half of a block twice the
  // span joins the top position of the lower half, whose group reaches
  // the start of the block.
  function joins;
    input integer level;
    input integer position;
    begin
      joins = ((position >> level) % 2) == 1;
    end
  endfunction

  function integer partner;
    input integer level;
    input integer position;
    begin
      partner = ((position >> level) << level) - 1;
    end
  endfunction

  // Group generates at a level that reach a carry into a sum bit at or
  // above LOW
  function [WIDTH-1:0] generate_needed;
    input integer level;
    integer step;
    integer position;
    reg [WIDTH-1:0] upper;
    begin
      generate_needed = {WIDTH{1'b0}};
      for (position = 0; position < WIDTH - 1; position = position + 1) begin
        if (position + 1 >= LOW) begin
          generate_needed[position] = 1'b1;
        end
      end

      for (step = LEVELS - 1; step >= level; step = step - 1) begin
        upper = generate_needed;
        for (position = 0; position < WIDTH; position = position + 1) begin
          if (upper[position] && joins(step, position)) begin
            generate_needed[partner(step, position)] = 1'b1;
          end
        end
      end
    end
  endfunction

  // Group propagates at a level that a needed node reads. A group that
  // starts at bit 0 never needs one.
  function [WIDTH-1:0] propagate_needed;
    input integer level;
    integer step;
    integer position;
    reg [WIDTH-1:0] upper;
    reg [WIDTH-1:0] upper_generate;
    begin
      propagate_needed = {WIDTH{1'b0}};
      for (step = LEVELS - 1; step >= level; step = step - 1) begin
        upper            = propagate_needed;
        upper_generate   = generate_needed(step + 1);
        propagate_needed = {WIDTH{1'b0}};
        for (position = 0; position < WIDTH; position = position + 1) begin
          if (upper[position]) begin
            propagate_needed[position] = 1'b1;
          end
          if (joins(step, position) && upper_generate[position]) begin
            propagate_needed[position] = 1'b1;
          end
          if (joins(step, position) && upper[position]) begin
            propagate_needed[partner(step, position)] = 1'b1;
          end
        end
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Prefix network
  // ----------------------------------------------------------------

  // Each node is kept. Without that, synthesis folds the network back
  // into a ripple chain wherever its own estimate shows time to spare,
  // which leaves the stage no margin after layout.
  //
  // A position that joins nothing at a level, or whose node no needed
  // carry reads, passes the lower level on. The carry out of the top bit
  // and the sums below LOW are never read.
  // verilator lint_off UNUSEDSIGNAL
  wire [WIDTH-1:0] half_sum = augend ^ addend;
  wire [WIDTH-1:0] group_generate  [0:LEVELS];
  wire [WIDTH-1:0] group_propagate [0:LEVELS];
  // verilator lint_on UNUSEDSIGNAL

  genvar level;
  genvar position;

  assign group_generate[0]  = augend & addend;
  assign group_propagate[0] = half_sum;

  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam [WIDTH-1:0] GENERATE_NODES  = generate_needed(level + 1);
      localparam [WIDTH-1:0] PROPAGATE_NODES = propagate_needed(level + 1);

      for (position = 0; position < WIDTH; position = position + 1) begin : g_position
        localparam LOWER = partner(level, position);

        if (joins(level, position) && GENERATE_NODES[position]) begin : g_generate
          (* keep *) wire node = group_generate[level][position]
                               | (group_propagate[level][position] & group_generate[level][LOWER]);

          assign group_generate[level + 1][position] = node;
        end else begin : g_generate_pass
          assign group_generate[level + 1][position] = group_generate[level][position];
        end

        if (joins(level, position) && PROPAGATE_NODES[position]) begin : g_propagate
          (* keep *) wire node = group_propagate[level][position] & group_propagate[level][LOWER];

          assign group_propagate[level + 1][position] = node;
        end else begin : g_propagate_pass
          assign group_propagate[level + 1][position] = group_propagate[level][position];
        end
      end
    end
  endgenerate

  // ----------------------------------------------------------------
  // Sum bits
  // ----------------------------------------------------------------

  // carry into bit i from the group [i-1:0]
  generate
    if (LOW == 0) begin : g_from_zero
      assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};
    end else begin : g_from_low
      assign sum = half_sum[WIDTH-1:LOW] ^ group_generate[LEVELS][WIDTH-2:LOW-1];
    end
  endgenerate

endmodule
