// ------------------------------------------------------------------
// nt_bank_queue.v  Update queue of one accumulator bank
// ------------------------------------------------------------------

module nt_bank_queue #(
  parameter DEPTH = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // lane requests, lane i entry at bits 26i+25 to 26i, and the requests
  // of the word the lanes take next
  input  wire [3:0]   request,
  input  wire [3:0]   word_request,
  input  wire [103:0] entries,
  output wire [3:0]   grant,
  output wire         denied,

  // head register towards the bank
  output reg          head_valid,
  output reg  [25:0]  head_entry,

  output wire         idle
);

  // Places form four columns, and place p sits in column p mod 4 and row
  // p / 4, so DEPTH must be a multiple of 4. The up to four entries of
  // one cycle land in four different columns.
  localparam       ROWS     = DEPTH / 4;
  localparam [5:0] CAPACITY = DEPTH[5:0];

  reg  [5:0]        count;
  reg               occupied;
  reg  [3:1]        room_flags;
  reg  [15:0]       ahead_lanes;   // lane j ahead of lane i at bit 4i+j
  reg  [3:0]        tail_column;
  reg  [DEPTH-1:0]  write_rows;
  reg  [DEPTH-1:0]  head;

  // Copy of occupied for the head side, so the count logic does not
  // carry the load of the head pointer and head register.
  reg               reading;

  // ---- Request counts ----------------------------------------------------
  // room[k] is set when at least k + 1 places are free. The head leaves in
  // every cycle the queue is occupied, so one place is always free.

  wire [3:0] room;
  wire [3:0] requests_over;
  wire [3:0] taken;

  assign room = {room_flags, 1'b1};

  assign requests_over[0] = |request;
  assign requests_over[1] = (request[0] & (request[1] | request[2] | request[3]))
                          | (request[1] & (request[2] | request[3]))
                          | (request[2] & request[3]);
  assign requests_over[2] = (request[0] & request[1] & (request[2] | request[3]))
                          | (request[2] & request[3] & (request[0] | request[1]));
  assign requests_over[3] = &request;

  // more than k entries go in at taken[k]
  wire [4:0] accepted;

  assign taken    = requests_over & room;
  assign denied   = |(requests_over & ~room);
  assign accepted = {taken[3], taken[2:0] & ~taken[3:1], ~taken[0]};

  // ---- Lane offsets -------------------------------------------------------
  // The granted lanes are always the first requesters in round-robin order,
  // so the offset of a lane from the tail is the number of requesters ahead
  // of it and needs no room flag. The offsets are registered with the
  // requests, and after a denial the lanes left move up by the number
  // accepted.

  reg  [15:0] lane_offset;
  reg  [15:0] word_offset;
  reg  [15:0] moved_offset;
  reg  [15:0] ahead_next;

  always @* begin : offsets
    integer lane;
    integer other;
    integer ahead;

    word_offset = 16'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      ahead = 0;
      for (other = 0; other < 4; other = other + 1) begin
        if (word_request[other] && ahead_lanes[4 * lane + other]) begin
          ahead = ahead + 1;
        end
      end
      word_offset[4 * lane + ahead] = 1'b1;
    end
  end

  always @* begin : moves
    integer lane;
    integer offset;
    integer shift;

    moved_offset = 16'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      for (offset = 0; offset < 4; offset = offset + 1) begin
        for (shift = 0; offset + shift < 4; shift = shift + 1) begin
          moved_offset[4 * lane + offset] = moved_offset[4 * lane + offset]
                                          | (accepted[shift] & lane_offset[4 * lane + offset + shift]);
        end
      end
    end
  end

  genvar index;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_grant
      assign grant[index] = request[index] & |(lane_offset[4 * index +: 4] & room);
    end
  endgenerate

  // ---- Column crossbar -----------------------------------------------------
  // Column data needs only the requests, the offsets and the tail. A denied
  // lane still selects its own column, which is not written.

  reg  [15:0]  column_select;
  reg  [3:0]   column_write;
  reg  [103:0] column_data;

  always @* begin : crossbar
    integer column;
    integer shift;
    integer lane;

    column_select = 16'd0;
    column_write  = 4'd0;
    for (column = 0; column < 4; column = column + 1) begin
      for (shift = 0; shift < 4; shift = shift + 1) begin
        column_write[column] = column_write[column] | (tail_column[(column - shift + 4) % 4] & taken[shift]);
        for (lane = 0; lane < 4; lane = lane + 1) begin
          column_select[4 * column + lane] = column_select[4 * column + lane]
                                           | (request[lane] & lane_offset[4 * lane + shift]
                                              & tail_column[(column - shift + 4) % 4]);
        end
      end
    end
  end

  always @* begin : column_mux
    integer column;
    integer lane;

    column_data = 104'd0;
    for (column = 0; column < 4; column = column + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        column_data[26 * column +: 26] = column_data[26 * column +: 26]
                                       | ({26{column_select[4 * column + lane]}} & entries[26 * lane +: 26]);
      end
    end
  end

  // ---- Places ------------------------------------------------------------------

  wire [25:0] contents [0:DEPTH-1];

  genvar place;

  generate
    for (place = 0; place < DEPTH; place = place + 1) begin : g_place
      wire        write;
      wire        place_clock;
      reg  [25:0] stored;

      assign write = column_write[place % 4] & write_rows[ROWS * (place % 4) + place / 4];

      nt_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (place_clock)
      );

      always @(posedge place_clock) begin
        stored <= column_data[26 * (place % 4) +: 26];
      end

      assign contents[place] = stored;
    end
  endgenerate

  // ---- Head read ------------------------------------------------------------

  reg  [25:0] head_data;

  always @* begin : head_mux
    integer position;

    head_data = 26'd0;
    for (position = 0; position < DEPTH; position = position + 1) begin
      head_data = head_data | ({26{head[position]}} & contents[position]);
    end
  end

  // ---- Next state ---------------------------------------------------------------
  // Count, room and occupied are prepared from registered state for every
  // accepted count and both values of occupied, then selected late.

  wire [3:0]       first_denied;
  reg  [5:0]       count_next;
  reg  [3:1]       room_next;
  reg              occupied_next;
  reg  [3:0]       tail_column_next;
  reg  [DEPTH-1:0] write_rows_next;

  // the first denied lane leads next time
  always @* begin : round_robin
    integer first;
    integer lane;
    integer other;

    ahead_next = 16'd0;
    for (first = 0; first < 4; first = first + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        for (other = 0; other < 4; other = other + 1) begin
          if ((other - first + 4) % 4 < (lane - first + 4) % 4) begin
            ahead_next[4 * lane + other] = ahead_next[4 * lane + other] | first_denied[first];
          end
        end
      end
    end
  end

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_first_denied
      assign first_denied[index] = request[index] & |(lane_offset[4 * index + 1 +: 3] & accepted[3:1]);
    end
  endgenerate

  always @* begin : prepared
    integer   shift;
    integer   step;
    reg [5:0] kept;
    reg [5:0] drained;

    count_next       = 6'd0;
    room_next        = 3'd0;
    occupied_next    = 1'b0;
    tail_column_next = 4'd0;
    for (shift = 0; shift < 5; shift = shift + 1) begin
      kept             = count + shift[5:0];
      drained          = count + shift[5:0] - 6'd1;
      count_next       = count_next | ({6{accepted[shift]}} & (occupied ? drained : kept));
      occupied_next    = occupied_next | (accepted[shift] & (occupied ? (drained != 6'd0) : (kept != 6'd0)));
      tail_column_next = tail_column_next | ({4{accepted[shift]}} & ((tail_column << (shift % 4))
                                                                   | (tail_column >> (4 - shift % 4))));
      for (step = 1; step < 4; step = step + 1) begin
        room_next[step] = room_next[step]
                        | (accepted[shift] & (occupied ? ((drained + step[5:0]) <= CAPACITY)
                                                       : ((kept + step[5:0]) <= CAPACITY)));
      end
    end
  end

  always @* begin : rows
    integer column;

    write_rows_next = write_rows;
    for (column = 0; column < 4; column = column + 1) begin
      if (column_write[column]) begin
        write_rows_next[ROWS * column +: ROWS] = {write_rows[ROWS * column +: ROWS - 1],
                                                  write_rows[ROWS * column + ROWS - 1]};
      end
    end
  end

  // ---- Registers ------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 6'd0;
      occupied      <= 1'b0;
      reading       <= 1'b0;
      room_flags    <= 3'b111;
      ahead_lanes   <= 16'h7310;  // lane 0 leads
      lane_offset   <= 16'd0;
      tail_column   <= 4'b0001;
      write_rows    <= {4{{(ROWS - 1){1'b0}}, 1'b1}};
      head          <= {{(DEPTH - 1){1'b0}}, 1'b1};
      head_valid    <= 1'b0;
    end else begin
      count       <= count_next;
      occupied    <= occupied_next;
      reading     <= occupied_next;
      room_flags  <= room_next;

      // The offsets of the next word are loaded whenever nothing is denied
      // here. They go unused if another queue holds the word back, because
      // this queue then has no request.
      lane_offset <= denied ? moved_offset : word_offset;
      tail_column <= tail_column_next;
      write_rows  <= write_rows_next;
      head_valid  <= reading;
      if (reading) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (denied) begin
        ahead_lanes <= ahead_next;
      end
    end
  end

  always @(posedge clk) begin
    if (reading) begin
      head_entry <= head_data;
    end
  end

  assign idle = ~reading & ~head_valid;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (DEPTH % 4 == 0);
      assert (count <= CAPACITY);
      assert ($onehot(tail_column));
    end
  end

endmodule
