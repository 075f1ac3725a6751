// ------------------------------------------------------------------
// nt_axon_lookup.v  Axon map read and descriptor queue
// ------------------------------------------------------------------

module nt_axon_lookup (
  input  wire        clk,
  input  wire        rst_n,

  // spike at the FIFO head
  input  wire        spike_valid,
  input  wire [7:0]  spike_axon,
  output wire        spike_take,

  // axon map read port
  output wire        read_enable,
  output wire [7:0]  read_address,
  input  wire [31:0] read_word,

  // descriptors to the fetch
  output wire        descriptor_valid,
  output wire [31:0] descriptor,
  input  wire        descriptor_take,

  output wire        busy
);

  wire room;

  // The axon index comes straight from the FIFO head register.
  assign read_enable  = spike_valid & room;
  assign read_address = spike_axon;
  assign spike_take   = read_enable;

  nt_read_queue #(
    .WIDTH (32)
  ) u_descriptors (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch       (read_enable),
    .room         (room),
    .capture_data (read_word),
    .head_valid   (descriptor_valid),
    .head_data    (descriptor),
    .take         (descriptor_take),
    .busy         (busy)
  );

endmodule
