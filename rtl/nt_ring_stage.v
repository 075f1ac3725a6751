// ------------------------------------------------------------------
// nt_ring_stage.v  Configuration ring stage and request side
// ------------------------------------------------------------------

module nt_ring_stage (
  input  wire        ring_clk,
  input  wire        ring_rst_n,

  input  wire [7:0]  ring_in_data,
  input  wire        ring_in_valid,
  output reg  [7:0]  ring_out_data,
  output reg         ring_out_valid,

  output reg         req,
  output reg         command_write,
  output reg  [3:0]  command_target,
  output reg  [8:0]  command_addr,
  output reg         command_range,
  output reg  [31:0] command_wdata,
  input  wire        ack,
  input  wire [1:0]  response_status,
  input  wire [31:0] response_rdata,
  input  wire        core_alive
);

  // ----------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------

  localparam [3:0] OPCODE_WRITE      = 4'd1;
  localparam [3:0] OPCODE_READ       = 4'd2;
  localparam [3:0] OPCODE_RESPONSE   = 4'd3;

  localparam [2:0] STATUS_RESET      = 3'd2;
  localparam [2:0] STATUS_BAD_OPCODE = 3'd4;

  localparam [2:0] RESPONSE_BYTES    = 3'd6;

  // ----------------------------------------------------------------
  // Synchronizers from the core
  // ----------------------------------------------------------------

  wire ack_synced;
  wire alive_synced;

  nt_sync2 u_ack_sync (
    .clk      (ring_clk),
    .data_in  (ack),
    .data_out (ack_synced)
  );

  nt_sync2 u_alive_sync (
    .clk      (ring_clk),
    .data_in  (core_alive),
    .data_out (alive_synced)
  );

  // ----------------------------------------------------------------
  // Packet framing
  // ----------------------------------------------------------------

  // Sampled through reset as well, so a packet already under way when the
  // reset ends is never taken from its middle.
  reg valid_previous;

  always @(posedge ring_clk) begin
    valid_previous <= ring_in_valid;
  end

  reg       forwarding;
  reg       consuming;
  reg [2:0] byte_count;
  reg       command_pending;
  reg [2:0] response_left;

  wire [3:0] header_hop    = ring_in_data[7:4];
  wire [3:0] header_opcode = ring_in_data[3:0];
  wire       header_response = header_opcode == OPCODE_RESPONSE;
  wire       header_command  = header_opcode == OPCODE_WRITE || header_opcode == OPCODE_READ;

  // A high ring_out_valid without forwarding is a response on its way out,
  // and a packet that starts under it is lost.
  wire packet_start  = ring_in_valid && !valid_previous && !ring_out_valid;
  wire forward_start = packet_start && (header_response || header_hop != 4'd0);
  wire consume_start = packet_start && !header_response && header_hop == 4'd0;
  wire forward_byte  = ring_in_valid && (forward_start || forwarding);
  wire consume_byte  = ring_in_valid && consuming;

  wire [7:0] forward_data = (forward_start && !header_response) ? {header_hop - 4'd1, header_opcode} : ring_in_data;

  // Commands are taken only with the handshake and the sender free, so the
  // command word never changes under a request.
  wire handshake_free = !command_pending && !req && response_left == 3'd0;
  wire command_start  = consume_start && handshake_free && header_command;
  wire opcode_reject  = consume_start && handshake_free && !header_command;
  wire command_ready  = consume_byte && ((byte_count == 3'd3 && !command_write) || (byte_count == 3'd7 && command_write));

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      forwarding <= 1'b0;
      consuming  <= 1'b0;
      byte_count <= 3'd0;
    end else begin
      forwarding <= forward_byte;
      consuming  <= ring_in_valid && (command_start || consuming) && !command_ready;

      if (command_start) begin
        byte_count <= 3'd1;
      end else if (consume_byte) begin
        byte_count <= byte_count + 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Command word
  // ----------------------------------------------------------------

  // The range bit marks target bits 7:4 or address bits 15:9 set, both of
  // which the core answers with BAD_ADDRESS.
  always @(posedge ring_clk) begin
    if (command_start) begin
      command_write <= header_opcode == OPCODE_WRITE;
    end

    if (consume_byte) begin
      case (byte_count)
        3'd1: begin
          command_target <= ring_in_data[3:0];
          command_range  <= ring_in_data[7:4] != 4'd0;
        end
        3'd2: begin
          command_addr[8] <= ring_in_data[0];
          command_range   <= command_range || ring_in_data[7:1] != 7'd0;
        end
        3'd3: command_addr[7:0]    <= ring_in_data;
        3'd4: command_wdata[31:24] <= ring_in_data;
        3'd5: command_wdata[23:16] <= ring_in_data;
        3'd6: command_wdata[15:8]  <= ring_in_data;
        3'd7: command_wdata[7:0]   <= ring_in_data;
        default: ;
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Request and acknowledge
  // ----------------------------------------------------------------

  // A request waits for the acknowledge of any earlier one to fall. A core
  // that is in reset, or has not yet seen the request low since, answers
  // through core_alive, and the request is then withdrawn with status
  // RESET instead of waiting for an acknowledge that will not come.
  wire response_take  = req && ack_synced;
  wire core_absent    = (command_pending || req) && !alive_synced && !response_take;
  wire response_local = core_absent || opcode_reject;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command_pending <= 1'b0;
      req             <= 1'b0;
    end else begin
      if (command_ready) begin
        command_pending <= 1'b1;
      end else if (command_pending && (core_absent || !ack_synced)) begin
        command_pending <= 1'b0;
      end

      if (command_pending && !core_absent && !ack_synced) begin
        req <= 1'b1;
      end else if (response_take || core_absent) begin
        req <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Response word
  // ----------------------------------------------------------------

  reg        local_answer;
  reg        local_bad_opcode;
  reg [1:0]  taken_status;
  reg [31:0] taken_rdata;

  always @(posedge ring_clk) begin
    if (response_take) begin
      taken_status <= response_status;
      taken_rdata  <= response_rdata;
    end
  end

  wire send_start = response_left == RESPONSE_BYTES && !ring_out_valid && !forward_byte;
  wire send_byte  = send_start || (response_left != 3'd0 && response_left != RESPONSE_BYTES);

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      response_left    <= 3'd0;
      local_answer     <= 1'b0;
      local_bad_opcode <= 1'b0;
    end else begin
      if (response_take || response_local) begin
        response_left <= RESPONSE_BYTES;
      end else if (send_byte) begin
        response_left <= response_left - 3'd1;
      end

      if (response_take) begin
        local_answer <= 1'b0;
      end else if (response_local) begin
        local_answer     <= 1'b1;
        local_bad_opcode <= opcode_reject;
      end
    end
  end

  // Response bytes
  wire [2:0]  local_status = local_bad_opcode ? STATUS_BAD_OPCODE : STATUS_RESET;
  wire [2:0]  send_status  = local_answer ? local_status : {1'b0, taken_status};
  wire [31:0] send_data    = local_answer ? 32'd0 : taken_rdata;
  reg  [7:0]  response_byte;

  always @(*) begin
    case (response_left)
      3'd6:    response_byte = {4'd0, OPCODE_RESPONSE};
      3'd5:    response_byte = {5'd0, send_status};
      3'd4:    response_byte = send_data[31:24];
      3'd3:    response_byte = send_data[23:16];
      3'd2:    response_byte = send_data[15:8];
      default: response_byte = send_data[7:0];
    endcase
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= send_byte || forward_byte;

      if (send_byte) begin
        ring_out_data <= response_byte;
      end else if (forward_byte) begin
        ring_out_data <= forward_data;
      end
    end
  end

endmodule
