// ------------------------------------------------------------------
// nt_ingress.v  West input buffer, packet FIFO and decode
// ------------------------------------------------------------------

module nt_ingress (
  input  wire       clk,
  input  wire       rst_n,

  // west port, packet type and axon index
  input  wire [1:0] west_type,
  input  wire [7:0] west_axon,
  input  wire       west_valid,
  output reg        west_ready,
  input  wire       run,

  // FIFO head
  output wire       head_valid,
  output wire       head_barrier,
  output wire [7:0] head_axon,
  input  wire       head_take,

  output reg        illegal_packet,
  output wire       empty
);

  // ---- Input buffer -------------------------------------------------------

  reg  [9:0] buffer [0:1];
  reg        buffer_write;
  reg        buffer_read;
  reg  [1:0] buffer_count;
  reg  [3:0] fifo_valid;

  wire       push;
  wire       move;
  wire       buffer_nonempty;
  wire [9:0] buffer_head;
  wire       head_illegal;
  wire [1:0] buffer_count_next;

  assign push              = west_valid & west_ready;
  assign buffer_nonempty   = (buffer_count != 2'd0);
  assign buffer_head       = buffer[buffer_read];
  assign head_illegal      = buffer_head[9];
  assign move              = buffer_nonempty & (head_illegal | ~fifo_valid[3]);
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, move};

  // Ready looks one cycle ahead, so a packet offered while it is high
  // always finds a free place whatever the buffer does in that cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_ready     <= 1'b0;
      buffer_count   <= 2'd0;
      buffer_write   <= 1'b0;
      buffer_read    <= 1'b0;
      illegal_packet <= 1'b0;
    end else begin
      west_ready     <= run & (buffer_count_next != 2'd2);
      buffer_count   <= buffer_count_next;
      buffer_write   <= buffer_write ^ push;
      buffer_read    <= buffer_read ^ move;
      illegal_packet <= move & head_illegal;
    end
  end

  always @(posedge clk) begin
    if (push) begin
      buffer[buffer_write] <= {west_type, west_axon};
    end
  end

  // ---- Packet FIFO ----------------------------------------------------------
  // Types 2 and 3 are dropped here. Place 0 is the head, so the head and
  // barrier_pending come straight from flops.

  // place k holds {barrier, axon} at bits 9k+8 to 9k
  reg  [35:0] fifo_entries;

  wire        pop;
  wire        forward;
  wire [3:0]  shifted_valid;
  wire [35:0] shifted_entries;
  wire [3:0]  load;

  assign pop             = head_take & fifo_valid[0];
  assign forward         = move & ~head_illegal;
  assign shifted_valid   = pop ? {1'b0, fifo_valid[3:1]} : fifo_valid;
  assign shifted_entries = pop ? {9'd0, fifo_entries[35:9]} : fifo_entries;
  assign load            = {4{forward}} & ~shifted_valid & {shifted_valid[2:0], 1'b1};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid <= 4'b0000;
    end else begin
      fifo_valid <= shifted_valid | load;
    end
  end

  integer place;

  always @(posedge clk) begin
    for (place = 0; place < 4; place = place + 1) begin
      fifo_entries[9 * place +: 9] <= load[place] ? buffer_head[8:0] : shifted_entries[9 * place +: 9];
    end
  end

  assign head_valid   = fifo_valid[0];
  assign head_barrier = fifo_entries[8];
  assign head_axon    = fifo_entries[7:0];
  assign empty        = ~buffer_nonempty & ~fifo_valid[0];

endmodule
