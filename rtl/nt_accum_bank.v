// ------------------------------------------------------------------
// nt_accum_bank.v  Accumulator bank read-modify-write
// ------------------------------------------------------------------

module nt_accum_bank (
  input  wire        clk,
  input  wire        rst_n,

  // queue head
  input  wire        update_valid,
  input  wire [8:0]  update_address,
  input  wire        update_half,
  input  wire [15:0] update_weight,

  // sweep read and clear
  input  wire        sweep_read,
  input  wire [8:0]  sweep_address,
  input  wire        sweep_half,
  output wire [15:0] sweep_sum,

  // hardware clear
  input  wire        clear,
  input  wire [8:0]  clear_address,

  // configuration access
  input  wire        config_select,
  input  wire        config_write,
  input  wire [8:0]  config_address,
  input  wire [31:0] config_data,
  output reg  [31:0] config_word,

  output wire        busy,

  // accumulator memory
  output wire        port0_enable,
  output wire        port0_write,
  output wire [3:0]  port0_mask,
  output wire [8:0]  port0_addr,
  output wire [31:0] port0_wdata,
  input  wire [31:0] port0_rdata,
  output wire        port1_enable,
  output wire [8:0]  port1_addr,
  input  wire [31:0] port1_rdata
);

  // ---- Forwarding compare ---------------------------------------------
  // The whole 32-bit word is read, updated and written back, so an
  // update only has to look for earlier updates of the same word. Any
  // match within three cycles skips the SRAM read: at distance 3 the read
  // would be latched on the same edge as the earlier write.

  reg         issue_valid;
  reg         issue_read;
  reg  [8:0]  issue_address;
  reg         issue_half;
  reg  [15:0] issue_weight;
  reg  [2:0]  issue_forward;

  reg         read_valid;
  reg  [8:0]  read_address;
  reg         read_half;
  reg  [15:0] read_weight;
  reg  [2:0]  read_forward;

  reg         add_valid;
  reg  [8:0]  add_address;
  reg         add_from_memory;
  reg         add_from_sum;
  reg         add_from_delayed1;
  reg         add_from_delayed2;
  reg  [15:0] add_weight_low;
  reg  [15:0] add_weight_high;

  reg  [31:0] memory_word;
  reg         write_valid;
  reg  [8:0]  write_address;
  reg  [31:0] sum;
  reg  [31:0] sum_delayed1;
  reg  [31:0] sum_delayed2;

  wire        match_distance1;
  wire        match_distance2;
  wire        match_distance3;
  wire [2:0]  forward_next;

  assign match_distance1 = issue_valid & (update_address == issue_address);
  assign match_distance2 = read_valid & (update_address == read_address);
  assign match_distance3 = add_valid & (update_address == add_address);

  // youngest match wins
  assign forward_next = match_distance1 ? 3'b001 :
                        match_distance2 ? 3'b010 :
                        match_distance3 ? 3'b100 :
                                          3'b000;

  // ---- Issue stage, drives the read port -------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_read    <= 1'b0;
      issue_forward <= 3'b000;
    end else begin
      issue_valid   <= update_valid;
      issue_read    <= update_valid & ~match_distance1 & ~match_distance2 & ~match_distance3;
      issue_forward <= update_valid ? forward_next : 3'b000;
    end
  end

  always @(posedge clk) begin
    issue_address <= update_address;
    issue_half    <= update_half;
    issue_weight  <= update_weight;
  end

  // ---- Read stage, data captured at the next edge -----------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_forward <= 3'b000;
    end else begin
      read_valid   <= issue_valid;
      read_forward <= issue_forward;
    end
  end

  always @(posedge clk) begin
    read_address <= issue_address;
    read_half    <= issue_half;
    read_weight  <= issue_weight;
    memory_word  <= port1_rdata;
  end

  // ---- Add stage, operand selects ---------------------------------------
  // The weight of the half that is not updated is zero, so both halves run
  // through an adder and no half multiplexer sits in the loop.

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid         <= 1'b0;
      add_from_memory   <= 1'b0;
      add_from_sum      <= 1'b0;
      add_from_delayed1 <= 1'b0;
      add_from_delayed2 <= 1'b0;
      add_weight_low    <= 16'd0;
      add_weight_high   <= 16'd0;
    end else begin
      add_valid         <= read_valid;
      add_from_memory   <= read_valid & (read_forward == 3'b000);
      add_from_sum      <= read_forward[0];
      add_from_delayed1 <= read_forward[1];
      add_from_delayed2 <= read_forward[2];
      add_weight_low    <= (read_valid & ~read_half) ? read_weight : 16'd0;
      add_weight_high   <= (read_valid & read_half) ? read_weight : 16'd0;
    end
  end

  always @(posedge clk) begin
    add_address <= read_address;
  end

  // ---- Accumulate loop ---------------------------------------------------

  wire [31:0] operand;
  wire [15:0] sum_next_low;
  wire [15:0] sum_next_high;

  assign operand = ({32{add_from_memory}} & memory_word)
                 | ({32{add_from_sum}} & sum)
                 | ({32{add_from_delayed1}} & sum_delayed1)
                 | ({32{add_from_delayed2}} & sum_delayed2);

  nt_saturating_adder u_add_low (
    .augend (operand[15:0]),
    .addend (add_weight_low),
    .sum    (sum_next_low)
  );

  nt_saturating_adder u_add_high (
    .augend (operand[31:16]),
    .addend (add_weight_high),
    .sum    (sum_next_high)
  );

  // ---- Write stage and forwarding history -----------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always @(posedge clk) begin
    write_address <= add_address;
    sum           <= {sum_next_high, sum_next_low};
    sum_delayed1  <= sum;
    sum_delayed2  <= sum_delayed1;
  end

  // ---- Sweep read and clear -----------------------------------------------

  reg         sweep_clear;
  reg  [8:0]  sweep_clear_address;
  reg         sweep_clear_half;
  reg         sweep_capture_low;
  reg         sweep_capture_high;
  reg         sweep_output_low;
  reg         sweep_output_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_clear        <= 1'b0;
      sweep_capture_low  <= 1'b0;
      sweep_capture_high <= 1'b0;
      sweep_output_low   <= 1'b0;
      sweep_output_high  <= 1'b0;
    end else begin
      sweep_clear        <= sweep_read;
      sweep_capture_low  <= sweep_read & ~sweep_half;
      sweep_capture_high <= sweep_read & sweep_half;
      sweep_output_low   <= sweep_capture_low;
      sweep_output_high  <= sweep_capture_high;
    end
  end

  always @(posedge clk) begin
    if (sweep_read) begin
      sweep_clear_address <= sweep_address;
      sweep_clear_half    <= sweep_half;
    end
  end

  assign sweep_sum = ({16{sweep_output_low}} & memory_word[15:0])
                   | ({16{sweep_output_high}} & memory_word[31:16]);

  // ---- Read port -----------------------------------------------------------

  assign port1_enable = sweep_read | issue_read;
  assign port1_addr   = sweep_read ? sweep_address : issue_address;

  // ---- Write port, one source per cycle -------------------------------------

  wire use_update;
  wire use_sweep_clear;
  wire use_clear;
  wire use_config;

  assign use_update      = write_valid;
  assign use_sweep_clear = ~write_valid & sweep_clear;
  assign use_clear       = ~write_valid & ~sweep_clear & clear;
  assign use_config      = ~write_valid & ~sweep_clear & ~clear & config_select;

  assign port0_enable = write_valid | sweep_clear | clear | config_select;
  assign port0_write  = use_update | use_sweep_clear | use_clear | (use_config & config_write);
  assign port0_mask   = use_sweep_clear ? (sweep_clear_half ? 4'b1100 : 4'b0011) : 4'b1111;

  assign port0_addr = ({9{use_update}} & write_address)
                    | ({9{use_sweep_clear}} & sweep_clear_address)
                    | ({9{use_clear}} & clear_address)
                    | ({9{use_config}} & config_address);

  assign port0_wdata = ({32{use_update}} & sum)
                     | ({32{use_config}} & config_data);

  // configuration read data
  always @(posedge clk) begin
    config_word <= port0_rdata;
  end

  assign busy = issue_valid | read_valid | add_valid | write_valid;

  // ---- Assertions ------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(write_valid && (sweep_clear || clear || config_select)));
      assert (!(sweep_clear && (clear || config_select)));
      assert (!(clear && config_select));
      assert (!(sweep_read && issue_valid));
    end
  end

endmodule
