// ------------------------------------------------------------------
// nt_read_queue.v  Capture queue for SRAM read data
// ------------------------------------------------------------------

module nt_read_queue #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             rst_n,

  // read launch, data at the next edge
  input  wire             launch,
  output reg              room,
  input  wire [WIDTH-1:0] capture_data,

  // queue head
  output reg              head_valid,
  output wire [WIDTH-1:0] head_data,
  input  wire             take,

  output wire             busy
);

  // A read is launched only when its place is sure to be free, because the
  // macro output is gone after the capture edge. Three places keep one read
  // a cycle going, since a place freed by a take reaches the launch two
  // edges later.

  reg             in_flight;
  reg [1:0]       stored;
  reg [1:0]       promised;
  reg [2:0]       write_place;
  reg [2:0]       read_place;
  reg [WIDTH-1:0] places [0:2];

  // The counts are prepared for both values of remove, which comes late
  // from the consumer.
  wire            remove;
  wire [1:0]      stored_kept;
  wire [1:0]      stored_left;
  wire [1:0]      promised_kept;
  wire [1:0]      promised_left;

  assign remove        = take & head_valid;
  assign stored_kept   = stored + {1'b0, in_flight};
  assign stored_left   = stored_kept - 2'd1;
  assign promised_kept = promised + {1'b0, launch};
  assign promised_left = promised_kept - 2'd1;

  // ---- Counts and pointers ---------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight   <= 1'b0;
      stored      <= 2'd0;
      promised    <= 2'd0;
      room        <= 1'b1;
      head_valid  <= 1'b0;
      write_place <= 3'b001;
      read_place  <= 3'b001;
    end else begin
      in_flight <= launch;
      if (in_flight) begin
        write_place <= {write_place[1:0], write_place[2]};
      end
      if (remove) begin
        stored     <= stored_left;
        promised   <= promised_left;
        room       <= 1'b1;
        head_valid <= (stored_left != 2'd0);
        read_place <= {read_place[1:0], read_place[2]};
      end else begin
        stored     <= stored_kept;
        promised   <= promised_kept;
        room       <= (promised_kept != 2'd3);
        head_valid <= (stored_kept != 2'd0);
      end
    end
  end

  // ---- Storage ----------------------------------------------------------

  integer index;

  always @(posedge clk) begin
    for (index = 0; index < 3; index = index + 1) begin
      if (in_flight && write_place[index]) begin
        places[index] <= capture_data;
      end
    end
  end

  assign head_data = ({WIDTH{read_place[0]}} & places[0])
                   | ({WIDTH{read_place[1]}} & places[1])
                   | ({WIDTH{read_place[2]}} & places[2]);

  assign busy = in_flight | head_valid;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(launch && !room));
    end
  end

endmodule
