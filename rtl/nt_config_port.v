// ------------------------------------------------------------------
// nt_config_port.v  Core side of the configuration handshake
// ------------------------------------------------------------------

module nt_config_port (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        req,
  input  wire        command_write,
  input  wire [3:0]  command_target,
  input  wire [8:0]  command_addr,
  input  wire        command_range,
  input  wire [31:0] command_wdata,
  output reg         ack,
  output reg  [1:0]  response_status,
  output reg  [31:0] response_rdata,
  output reg         core_alive,

  input  wire        run,
  input  wire        idle,

  output reg         cfg_valid,
  output reg         cfg_write,
  output reg  [3:0]  cfg_target,
  output reg  [8:0]  cfg_addr,
  output reg  [31:0] cfg_wdata,
  input  wire [31:0] cfg_rdata_integrate,
  input  wire [31:0] cfg_rdata_sweep
);

  // ----------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------

  // The core answers only OK, BUSY and BAD_ADDRESS, which fit two bits.
  localparam [1:0] STATUS_OK             = 2'd0;
  localparam [1:0] STATUS_BUSY           = 2'd1;
  localparam [1:0] STATUS_BAD_ADDRESS    = 2'd3;

  localparam [3:0] TARGET_AXON_MAP       = 4'd0;
  localparam [3:0] TARGET_SYNAPSE0       = 4'd1;
  localparam [3:0] TARGET_SYNAPSE1       = 4'd2;
  localparam [3:0] TARGET_ACCUM0         = 4'd3;
  localparam [3:0] TARGET_ACCUM1         = 4'd4;
  localparam [3:0] TARGET_ACCUM2         = 4'd5;
  localparam [3:0] TARGET_ACCUM3         = 4'd6;
  localparam [3:0] TARGET_STATE0         = 4'd7;
  localparam [3:0] TARGET_STATE1         = 4'd8;
  localparam [3:0] TARGET_PROFILE        = 4'd9;
  localparam [3:0] TARGET_CONTROL        = 4'd10;
  localparam [8:0] ADDRESS_TIME_STEP     = 9'd2;
  localparam [8:0] ADDRESS_LAST_REGISTER = 9'd4;

  // Owners present read data at most 3 edges after the edge that sees
  // cfg_valid, and the response takes it on the 4th.
  localparam [2:0] ACCESS_EDGES          = 3'd4;

  localparam [1:0] STATE_IDLE            = 2'd0;
  localparam [1:0] STATE_CHECK           = 2'd1;
  localparam [1:0] STATE_ACCESS          = 2'd2;
  localparam [1:0] STATE_RELEASE         = 2'd3;

  // ----------------------------------------------------------------
  // Request synchronizer
  // ----------------------------------------------------------------

  wire req_synced;

  nt_sync2 u_req_sync (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_synced)
  );

  // core_alive rises only once the request has been seen low after reset.
  // A request raised before the reset is thus never executed, and the ring
  // withdraws it when it sees core_alive low.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else if (!req_synced) begin
      core_alive <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Access rules
  // ----------------------------------------------------------------

  reg [1:0] state;
  reg [2:0] access_count;
  reg       request_dropped;
  reg       command_out_of_range;
  reg       address_valid;

  always @(*) begin
    case (cfg_target)
      TARGET_SYNAPSE0,
      TARGET_SYNAPSE1,
      TARGET_ACCUM0,
      TARGET_ACCUM1,
      TARGET_ACCUM2,
      TARGET_ACCUM3:  address_valid = 1'b1;
      TARGET_AXON_MAP,
      TARGET_STATE0,
      TARGET_STATE1:  address_valid = !cfg_addr[8];
      TARGET_PROFILE: address_valid = cfg_addr[8:5] == 4'd0;
      TARGET_CONTROL: address_valid = cfg_addr <= ADDRESS_LAST_REGISTER;
      default:        address_valid = 1'b0;
    endcase
  end

  wire bad_address = command_out_of_range || !address_valid;
  wire step_locked = cfg_write && cfg_addr == ADDRESS_TIME_STEP && run;
  wire memory_busy = run || !idle;
  wire busy        = (cfg_target == TARGET_CONTROL) ? step_locked : memory_busy;
  wire refused     = bad_address || busy;

  // ----------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------

  wire take     = state == STATE_IDLE && core_alive && req_synced;
  wire respond  = (state == STATE_CHECK && refused) || (state == STATE_ACCESS && access_count == 3'd0);
  wire released = request_dropped || !req_synced;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      access_count    <= 3'd0;
      request_dropped <= 1'b0;
      cfg_valid       <= 1'b0;
      ack             <= 1'b0;
    end else begin
      cfg_valid <= state == STATE_CHECK && !refused;

      if (take) begin
        request_dropped <= 1'b0;
      end else if (!req_synced) begin
        request_dropped <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          access_count <= ACCESS_EDGES;
          if (!refused) begin
            state <= STATE_ACCESS;
          end
        end

        STATE_ACCESS: begin
          if (access_count != 3'd0) begin
            access_count <= access_count - 3'd1;
          end
        end

        default: begin
          if (!req_synced) begin
            ack   <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase

      // A request withdrawn by a ring reset still completes here, but its
      // acknowledge is left out so that a later request is not answered
      // with this response.
      if (respond) begin
        if (released) begin
          state <= STATE_IDLE;
        end else begin
          ack   <= 1'b1;
          state <= STATE_RELEASE;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Command copy and response word
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (take) begin
      cfg_write            <= command_write;
      cfg_target           <= command_target;
      cfg_addr             <= command_addr;
      cfg_wdata            <= command_wdata;
      command_out_of_range <= command_range;
    end
  end

  wire [1:0]  status_refused = bad_address ? STATUS_BAD_ADDRESS : STATUS_BUSY;
  wire [1:0]  status_next    = (state == STATE_CHECK) ? status_refused : STATUS_OK;
  wire        read_done      = state == STATE_ACCESS && !cfg_write;
  wire [31:0] rdata_owner    = (cfg_target < TARGET_STATE0) ? cfg_rdata_integrate : cfg_rdata_sweep;

  always @(posedge clk) begin
    if (respond && !released) begin
      response_status <= status_next;
      response_rdata  <= read_done ? rdata_owner : 32'd0;
    end
  end

endmodule
