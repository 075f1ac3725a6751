// ------------------------------------------------------------------
// nt_profile_table.v  Sixteen compartment profiles with two read ports
// ------------------------------------------------------------------

module nt_profile_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [3:0]  cfg_target,
  input  wire [8:0]  cfg_addr,
  input  wire [27:0] cfg_wdata,
  output wire [31:0] cfg_read_word,

  input  wire        pipe_read,
  input  wire [3:0]  read_index0,
  output wire [11:0] current_decay0,
  output wire [11:0] voltage_decay0,
  output wire [13:0] bias0,
  output wire [13:0] threshold0,

  input  wire [3:0]  read_index1,
  output wire [11:0] current_decay1,
  output wire [11:0] voltage_decay1,
  output wire [13:0] bias1,
  output wire [13:0] threshold1
);

  localparam [3:0] TARGET_PROFILE = 4'd9;

  // ----------------------------------------------------------------
  // Configuration decode
  // ----------------------------------------------------------------

  wire table_write = cfg_valid && cfg_write && cfg_target == TARGET_PROFILE && cfg_addr[8:5] == 4'd0;

  // ----------------------------------------------------------------
  // Profile storage
  // ----------------------------------------------------------------

  // Word 2p holds {du, dv} and word 2p+1 holds {threshold, bias}. Each
  // word has its own clock gate, so the flops need no load enable.
  wire [16*24-1:0] decay_words;
  wire [16*28-1:0] level_words;

  genvar p;

  generate
    for (p = 0; p < 16; p = p + 1) begin : g_profile
      localparam [3:0] INDEX = p;

      wire selected    = table_write && cfg_addr[4:1] == INDEX;
      wire decay_write = selected && !cfg_addr[0];
      wire level_write = selected && cfg_addr[0];
      wire decay_clk;
      wire level_clk;

      reg [23:0] decay;
      reg [27:0] level;

      nt_clock_gate u_decay_gate (
        .clk         (clk),
        .enable      (decay_write),
        .test_enable (scan_en),
        .gated_clk   (decay_clk)
      );

      nt_clock_gate u_level_gate (
        .clk         (clk),
        .enable      (level_write),
        .test_enable (scan_en),
        .gated_clk   (level_clk)
      );

      always @(posedge decay_clk or negedge rst_n) begin
        if (!rst_n) begin
          decay <= 24'd0;
        end else begin
          decay <= cfg_wdata[23:0];
        end
      end

      always @(posedge level_clk or negedge rst_n) begin
        if (!rst_n) begin
          level <= 28'd0;
        end else begin
          level <= cfg_wdata;
        end
      end

      assign decay_words[24*p +: 24] = decay;
      assign level_words[28*p +: 28] = level;
    end
  endgenerate

  // ----------------------------------------------------------------
  // Read ports
  // ----------------------------------------------------------------

  // Port 0 serves pipe 0 in the cycle that the pipe reads its profile
  // and configuration reads at all other times. Configuration reads come
  // only while the sweep is stopped, so they never meet a pipeline read,
  // and the choice needs no decode of the configuration bus.
  wire [3:0] port0_index = pipe_read ? read_index0 : cfg_addr[4:1];

  reg [23:0] decay_read0;
  reg [27:0] level_read0;
  reg [23:0] decay_read1;
  reg [27:0] level_read1;

  integer i;

  always @(*) begin
    decay_read0 = 24'd0;
    level_read0 = 28'd0;
    decay_read1 = 24'd0;
    level_read1 = 28'd0;
    for (i = 0; i < 16; i = i + 1) begin
      decay_read0 = decay_read0 | (decay_words[24*i +: 24] & {24{port0_index == i[3:0]}});
      level_read0 = level_read0 | (level_words[28*i +: 28] & {28{port0_index == i[3:0]}});
      decay_read1 = decay_read1 | (decay_words[24*i +: 24] & {24{read_index1 == i[3:0]}});
      level_read1 = level_read1 | (level_words[28*i +: 28] & {28{read_index1 == i[3:0]}});
    end
  end

  assign current_decay0 = decay_read0[23:12];
  assign voltage_decay0 = decay_read0[11:0];
  assign threshold0     = level_read0[27:14];
  assign bias0          = level_read0[13:0];

  assign current_decay1 = decay_read1[23:12];
  assign voltage_decay1 = decay_read1[11:0];
  assign threshold1     = level_read1[27:14];
  assign bias1          = level_read1[13:0];

  assign cfg_read_word  = cfg_addr[0] ? {4'd0, level_read0} : {8'd0, decay_read0};

endmodule
