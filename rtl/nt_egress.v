// ------------------------------------------------------------------
// nt_egress.v  Pair packets, pending vector and east register
// ------------------------------------------------------------------

module nt_egress (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [7:0]  tile_id,
  input  wire [15:0] step,

  input  wire        pair_valid,
  input  wire [7:0]  pair,
  input  wire [1:0]  spike_mask,
  input  wire        sweep_last,
  output wire        barrier_busy,

  output reg  [31:0] east_data,
  output reg         east_valid,
  input  wire        east_ready
);

  localparam [1:0] TYPE_BARRIER = 2'b01;
  localparam [1:0] TYPE_SPIKE   = 2'b10;
  localparam [2:0] QUEUE_DEPTH  = 3'd4;

  function [15:0] lowest_one;
    input [15:0] bits;
    integer position;
    reg below;
    begin
      below = 1'b0;
      for (position = 0; position < 16; position = position + 1) begin
        lowest_one[position] = bits[position] && !below;
        below                = below || bits[position];
      end
    end
  endfunction

  // east_ready goes straight to the load enable and the pops, because the
  // router may drop it in the cycle that a packet is presented.
  wire east_load = !east_valid || east_ready;

  // ----------------------------------------------------------------
  // Pair input
  // ----------------------------------------------------------------

  // Once one pair has met a full queue, every later pair of the sweep
  // goes to the pending vector, which keeps the packets in pair order.
  reg  overflow;
  wire queue_full;
  wire spiking    = pair_valid && spike_mask != 2'b00;
  wire to_queue   = spiking && !overflow && !queue_full;
  wire to_pending = spiking && (overflow || queue_full);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (sweep_last) begin
      overflow <= 1'b0;
    end else if (to_pending) begin
      overflow <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Egress queue
  // ----------------------------------------------------------------

  reg  [9:0] queue_entry [0:3];
  reg  [1:0] queue_write_pointer;
  reg  [1:0] queue_read_pointer;
  reg  [2:0] queue_count;
  wire       queue_ready = queue_count != 3'd0;
  wire [9:0] queue_head  = queue_entry[queue_read_pointer];
  wire       pop_queue   = east_load && queue_ready;

  // Full is taken without this cycle's pop, to keep east_ready out of
  // the pending-vector set logic.
  assign queue_full = queue_count == QUEUE_DEPTH;

  always @(posedge clk) begin
    if (to_queue) begin
      queue_entry[queue_write_pointer] <= {pair, spike_mask};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer  <= 2'd0;
      queue_count         <= 3'd0;
    end else begin
      if (to_queue) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end

      if (pop_queue) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end

      if (to_queue && !pop_queue) begin
        queue_count <= queue_count + 3'd1;
      end else if (!to_queue && pop_queue) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Pending vector
  // ----------------------------------------------------------------

  // The 256 pairs form 16 groups of 16. The lowest occupied group is
  // moved whole into the group buffer, and packets are taken from the
  // buffer, so no search runs over all 512 bits in one cycle.
  reg  [511:0] pending;
  reg  [15:0]  group_occupied;
  reg  [15:0]  load_select;
  reg  [31:0]  buffer;
  reg  [3:0]   buffer_group;
  wire         pending_any  = group_occupied != 16'd0;
  wire         buffer_empty = buffer == 32'd0;
  wire         buffer_load  = buffer_empty && pending_any;
  wire [15:0]  group_clear  = load_select & {16{buffer_load}};
  wire [15:0]  group_set    = {15'd0, to_pending} << pair[7:4];

  // group_occupied holds the OR of each group's bits, and load_select
  // the lowest of them, one-hot. The next load_select is found for both
  // outcomes of this cycle's load from registers alone, and a group set
  // this cycle takes its place if nothing lies below it. buffer_empty and
  // to_pending then only pick the result.
  wire [15:0] group_below      = ~(16'hFFFF << pair[7:4]);
  wire [15:0] group_rest       = group_occupied & ~load_select;
  wire        set_lowest       = to_pending && (group_occupied & group_below) == 16'd0;
  wire        set_lowest_load  = to_pending && (group_rest & group_below) == 16'd0;
  wire [15:0] held_select      = set_lowest ? group_set : load_select;
  wire [15:0] following_select = set_lowest_load ? group_set : lowest_one(group_rest);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_occupied <= 16'd0;
      load_select    <= 16'd0;
    end else begin
      group_occupied <= (group_occupied & ~group_clear) | group_set;
      load_select    <= buffer_load ? following_select : held_select;
    end
  end

  // A pair set on the edge that loads its group stays in the vector and
  // goes with a later load, which is still in order.
  wire [511:0] pending_next;
  reg  [31:0]  load_bits;
  reg  [3:0]   load_group;

  genvar k;

  generate
    for (k = 0; k < 256; k = k + 1) begin : g_pair
      localparam [7:0] PAIR = k;

      wire set = to_pending && pair == PAIR;

      assign pending_next[2*k +: 2] = (pending[2*k +: 2] & {2{!group_clear[k/16]}})
                                    | (spike_mask & {2{set}});
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 512'd0;
    end else begin
      pending <= pending_next;
    end
  end

  always @(*) begin : group_read
    integer group;

    load_bits  = 32'd0;
    load_group = 4'd0;
    for (group = 0; group < 16; group = group + 1) begin
      load_bits  = load_bits | (pending[32*group +: 32] & {32{load_select[group]}});
      load_group = load_group | (group[3:0] & {4{load_select[group]}});
    end
  end

  // First pair in the buffer, by a tree of four levels. Each pass halves
  // the entries: entry n takes the lower of entries 2n and 2n+1 that
  // holds a pair, with its index and mask.
  reg [15:0] pair_found;
  reg [63:0] pair_index;
  reg [31:0] pair_mask;

  always @(*) begin : pair_search
    integer level;
    integer entry;

    for (entry = 0; entry < 16; entry = entry + 1) begin
      pair_found[entry] = buffer[2*entry +: 2] != 2'b00;
    end
    pair_index = 64'd0;
    pair_mask  = buffer;
    for (level = 0; level < 4; level = level + 1) begin
      for (entry = 0; entry < (8 >> level); entry = entry + 1) begin
        if (pair_found[2*entry]) begin
          pair_index[4*entry +: 4] = pair_index[8*entry +: 4];
          pair_mask[2*entry +: 2]  = pair_mask[4*entry +: 2];
        end else begin
          pair_index[4*entry +: 4] = pair_index[8*entry+4 +: 4] | (4'd1 << level);
          pair_mask[2*entry +: 2]  = pair_mask[4*entry+2 +: 2];
        end
        pair_found[entry] = pair_found[2*entry] || pair_found[2*entry+1];
      end
    end
  end

  wire [3:0]  first_index = pair_index[3:0];
  wire [1:0]  first_mask  = pair_mask[1:0];
  wire [31:0] first_bits;

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_first
      localparam [3:0] PLACE = k;

      assign first_bits[2*k +: 2] = {2{first_index == PLACE}};
    end
  endgenerate

  // A pop needs a buffer that holds a pair and a load an empty one, so
  // the two never meet. The pop is tested first because east_ready comes
  // late in the cycle.
  wire pop_buffer = east_load && !queue_ready && !buffer_empty;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer       <= 32'd0;
      buffer_group <= 4'd0;
    end else if (pop_buffer) begin
      buffer       <= buffer & ~first_bits;
    end else if (buffer_load) begin
      buffer       <= load_bits;
      buffer_group <= load_group;
    end
  end

  // ----------------------------------------------------------------
  // Barrier
  // ----------------------------------------------------------------

  reg        barrier_armed;
  reg [15:0] barrier_step;
  wire       barrier_ready = barrier_armed && !queue_ready && buffer_empty && !pending_any;
  wire       send_barrier  = east_load && barrier_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      barrier_armed <= 1'b0;
    end else if (sweep_last) begin
      barrier_armed <= 1'b1;
    end else if (send_barrier) begin
      barrier_armed <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (sweep_last) begin
      barrier_step <= step;
    end
  end

  assign barrier_busy = barrier_armed || (east_valid && east_data[31:30] == TYPE_BARRIER);

  // ----------------------------------------------------------------
  // East register
  // ----------------------------------------------------------------

  wire        spike_ready     = queue_ready || !buffer_empty;
  wire [9:0]  spike_head      = queue_ready ? queue_head : {buffer_group, first_index, first_mask};
  wire        candidate_valid = spike_ready || barrier_ready;
  wire [31:0] spike_packet    = {TYPE_SPIKE, 6'd0, tile_id, spike_head[9:2], 6'd0, spike_head[1:0]};
  wire [31:0] barrier_packet  = {TYPE_BARRIER, 6'd0, tile_id, barrier_step};
  wire [31:0] candidate       = spike_ready ? spike_packet : barrier_packet;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_data  <= 32'd0;
    end else if (east_load) begin
      east_valid <= candidate_valid;
      if (candidate_valid) begin
        east_data <= candidate;
      end
    end
  end

endmodule
