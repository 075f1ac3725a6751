// ------------------------------------------------------------------
// top.v  Read-back top that holds one tile
// ------------------------------------------------------------------

module neuro_tile_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,

  input  wire [31:0] west_data,
  input  wire        west_valid,
  output wire        west_ready,

  output wire [31:0] east_data,
  output wire        east_valid,
  input  wire        east_ready,

  input  wire [7:0]  ring_in_data,
  input  wire        ring_in_valid,
  output wire [7:0]  ring_out_data,
  output wire        ring_out_valid,

  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  neuro_tile u_tile (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .west_data      (west_data),
    .west_valid     (west_valid),
    .west_ready     (west_ready),
    .east_data      (east_data),
    .east_valid     (east_valid),
    .east_ready     (east_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
