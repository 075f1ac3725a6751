// ------------------------------------------------------------------
// nt_synapse_fetch.v  Synapse list walk and word buffer
// ------------------------------------------------------------------

module nt_synapse_fetch (
  input  wire        clk,
  input  wire        rst_n,

  // descriptor from the lookup
  input  wire        descriptor_valid,
  input  wire [31:0] descriptor,
  output wire        descriptor_take,

  // synapse read port, both SRAMs at one address
  output wire        read_enable,
  output wire [8:0]  read_address,
  input  wire [63:0] read_word,

  // word to the lanes
  output wire        word_valid,
  output wire [63:0] word,
  output wire        word_dense,
  output wire [2:0]  word_exponent,
  output wire [7:0]  word_mask,
  output wire [8:0]  word_base,
  output reg         word_phase,
  input  wire        word_advance,

  output wire        busy
);

  // ---- Descriptor fields -----------------------------------------------

  wire [8:0]  descriptor_base;
  wire [9:0]  descriptor_length;
  wire        descriptor_dense;
  wire [2:0]  descriptor_exponent;
  wire [8:0]  descriptor_first;

  assign descriptor_base     = descriptor[8:0];
  assign descriptor_length   = descriptor[18:9];
  assign descriptor_dense    = descriptor[19];
  assign descriptor_exponent = descriptor[22:20];
  assign descriptor_first    = descriptor[31:23];

  // ---- List walk ----------------------------------------------------------

  reg         list_active;
  reg  [8:0]  list_address;
  reg  [9:0]  list_remaining;
  reg         list_dense;
  reg  [2:0]  list_exponent;
  reg  [8:0]  list_compartment;

  wire        room;
  wire        launch;
  wire        last_word;
  wire [7:0]  launch_mask;

  assign launch          = list_active & room;
  assign last_word       = list_dense ? (list_remaining <= 10'd8) : (list_remaining <= 10'd4);
  assign descriptor_take = descriptor_valid & (~list_active | (launch & last_word));

  // The next list is loaded in the cycle that reads the last word of the
  // current one, so consecutive lists follow without an idle cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_active <= 1'b0;
    end else if (descriptor_take) begin
      list_active <= (descriptor_length != 10'd0);
    end else if (launch && last_word) begin
      list_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (descriptor_take) begin
      list_address     <= descriptor_base;
      list_remaining   <= descriptor_length;
      list_dense       <= descriptor_dense;
      list_exponent    <= descriptor_exponent;
      list_compartment <= descriptor_first;
    end else if (launch) begin
      list_address     <= list_address + 9'd1;
      list_remaining   <= list_remaining - (list_dense ? 10'd8 : 10'd4);
      list_compartment <= list_compartment + 9'd8;
    end
  end

  assign read_enable  = launch;
  assign read_address = list_address;

  // entries of this word inside the list
  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_mask
      if (entry < 4) begin : g_any
        assign launch_mask[entry] = (list_remaining > entry);
      end else begin : g_dense
        assign launch_mask[entry] = list_dense & (list_remaining > entry);
      end
    end
  endgenerate

  // ---- Word buffer ------------------------------------------------------------

  reg         flight_dense;
  reg  [2:0]  flight_exponent;
  reg  [7:0]  flight_mask;
  reg  [8:0]  flight_base;
  wire [84:0] head_data;
  wire        word_take;
  wire        presented_last;
  wire        busy_words;

  always @(posedge clk) begin
    if (launch) begin
      flight_dense    <= list_dense;
      flight_exponent <= list_exponent;
      flight_mask     <= launch_mask;
      flight_base     <= list_compartment;
    end
  end

  nt_read_queue #(
    .WIDTH (85)
  ) u_words (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch       (launch),
    .room         (room),
    .capture_data ({read_word, flight_dense, flight_exponent, flight_mask, flight_base}),
    .head_valid   (word_valid),
    .head_data    (head_data),
    .take         (word_take),
    .busy         (busy_words)
  );

  assign word          = head_data[84:21];
  assign word_dense    = head_data[20];
  assign word_exponent = head_data[19:17];
  assign word_mask     = head_data[16:9];
  assign word_base     = head_data[8:0];

  // ---- Dense half sequencing ------------------------------------------------
  // A dense word is presented twice, bytes 0 to 3 and then 4 to 7; the second
  // pass is skipped when the list ends in the first half.

  assign presented_last = ~word_dense | word_phase | ~word_mask[4];
  assign word_take      = word_advance & word_valid & presented_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_phase <= 1'b0;
    end else if (word_advance && word_valid) begin
      word_phase <= ~presented_last;
    end
  end

  assign busy = list_active | busy_words;

endmodule
