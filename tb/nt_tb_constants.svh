// ------------------------------------------------------------------
// nt_tb_constants.svh  Testbench timing rules, limits and codes
// ------------------------------------------------------------------

// ------------------------------------------------------------------
// Clocks and resets
// ------------------------------------------------------------------

localparam real CORE_PERIOD_NS        = 13.157;
localparam real RING_PERIOD_NS        = 50.0;
// Runs that load many words run the ring faster, which the asynchronous
// crossing allows.
localparam real RING_LOAD_PERIOD_NS   = 10.3;
localparam real RING_PHASE_NS         = 3.1;

localparam int  CORE_RESET_CYCLES     = 12;
localparam int  CORE_RESET_EDGES_MIN  = 3;
localparam int  RING_RESET_CYCLES     = 4;
localparam int  RESET_SETTLE_CYCLES   = 8;
localparam int  RING_RELEASE_EDGES    = 2;

// ------------------------------------------------------------------
// Sweep timing of an idle tile with east_ready high
// ------------------------------------------------------------------

// Edges counted from the barrier's west handshake (edge B).
localparam int  BARRIER_TO_READ       = 4;
localparam int  READ_TO_EAST          = 9;
localparam int  BARRIER_PRESENT_MAX   = 269;
localparam int  SWEEP_CYCLES_MAX      = 279;
localparam int  LAST_PAIR             = 255;

localparam real UPDATES_PER_CYCLE_MIN = 2.5;
localparam int  INGRESS_PLACES        = 6;

// ------------------------------------------------------------------
// Time-outs
// ------------------------------------------------------------------

localparam real WATCHDOG_NS           = 3.0e6;
localparam int  PROGRESS_CYCLES       = 6000;
localparam int  RESPONSE_RING_CYCLES  = 400;
localparam int  SILENCE_RING_CYCLES   = 100;
localparam int  POLL_LIMIT            = 400;

// ------------------------------------------------------------------
// Ring packets
// ------------------------------------------------------------------

localparam logic [3:0] RING_WRITE     = 4'h1;
localparam logic [3:0] RING_READ      = 4'h2;
localparam logic [3:0] RING_RESPONSE  = 4'h3;
localparam int  RESPONSE_BYTES        = 6;

localparam logic [7:0] STATUS_OK          = 8'h00;
localparam logic [7:0] STATUS_BUSY        = 8'h01;
localparam logic [7:0] STATUS_RESET       = 8'h02;
localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h03;
localparam logic [7:0] STATUS_BAD_OPCODE  = 8'h04;

localparam logic [7:0]  TARGET_CONTROL    = 8'd10;
localparam logic [15:0] REG_CONTROL       = 16'd0;
localparam logic [15:0] REG_TILE_ID       = 16'd1;
localparam logic [15:0] REG_TIME_STEP     = 16'd2;
localparam logic [15:0] REG_ERRORS        = 16'd3;
localparam logic [15:0] REG_STATUS        = 16'd4;

// ------------------------------------------------------------------
// Script codes, as in tests/gen_cases.py
// ------------------------------------------------------------------

localparam int  SCRIPT_WORDS          = 16384;

localparam logic [7:0] OP_END         = 8'h00;
localparam logic [7:0] OP_POLL        = 8'h03;
localparam logic [7:0] OP_WEST        = 8'h04;
localparam logic [7:0] OP_EAST        = 8'h05;
localparam logic [7:0] OP_SYNC        = 8'h06;
localparam logic [7:0] OP_TIMED       = 8'h07;
localparam logic [7:0] OP_EAST_MODE   = 8'h08;
localparam logic [7:0] OP_WEST_MODE   = 8'h09;
localparam logic [7:0] OP_WAIT        = 8'h0A;
localparam logic [7:0] OP_PAUSE       = 8'h0B;
localparam logic [7:0] OP_UPDATES     = 8'h0C;
localparam logic [7:0] OP_LOOPBACK    = 8'h0D;
localparam logic [7:0] OP_WEST_SYNC   = 8'h0E;
localparam logic [7:0] OP_WRITE       = 8'h10;
localparam logic [7:0] OP_READ        = 8'h20;
localparam logic [7:0] OP_UNLOADED    = 8'hFF;

localparam int  EAST_HIGH             = 0;
localparam int  EAST_LOW              = 1;
localparam int  EAST_TOGGLE           = 2;
localparam int  EAST_RANDOM           = 3;

localparam int  WEST_STEADY           = 0;
localparam int  WEST_RANDOM           = 1;
