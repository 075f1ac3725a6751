// ------------------------------------------------------------------
// nt_tb_ring.svh  Ring clock, ring master and packet collector
// ------------------------------------------------------------------

// ------------------------------------------------------------------
// State
// ------------------------------------------------------------------

real         ring_period = RING_LOAD_PERIOD_NS;
longint      ring_edge_count = 0;
bit          ring_checks = 0;

// transmit: {valid, byte} per ring cycle
logic [8:0]  ring_tx[$];
bit          ring_driven_valid = 0;
longint      ring_tx_starts[$];

// receive
logic [7:0]  ring_rx_partial[$];
longint      ring_rx_partial_edge = 0;
logic [7:0]  ring_rx_bytes[$];
int          ring_rx_lengths[$];
longint      ring_rx_edges[$];

// Takes a response as soon as its last byte arrives, so that the next
// command follows as closely as the one-command rule allows.
bit          ring_eager = 0;
bit          ring_rx_closed = 0;

// last packet taken from the receive queue
logic [7:0]  ring_packet[$];
longint      ring_packet_edge = 0;

longint      ring_commands = 0;

// ring reset: ring_clk edges counted when ring_rst_n last fell and rose
longint      ring_reset_fall_edge = 0;
longint      ring_reset_rise_edge = 0;
real         ring_edge_time = 0.0;
real         ring_reset_move_time = -1.0;

// bytes of the packet that the last ring reset cut on ring_out
logic [7:0]  ring_rx_cut[$];

// ------------------------------------------------------------------
// Ring clock
// ------------------------------------------------------------------

initial begin : ring_clock
  wait (clocks_ready);
  #(RING_PHASE_NS);
  forever begin
    #(ring_period / 2.0);
    ring_sample();
    ring_edge_time = $realtime;
    ring_clk = 1'b1;
    ring_edge_count++;
    #(ring_period / 4.0);
    ring_drive();
    #(ring_period / 4.0);
    ring_clk = 1'b0;
  end
end

function automatic void ring_drive();
  logic [8:0] entry;
  entry = 9'h000;
  if (ring_tx.size() > 0)
    entry = ring_tx.pop_front();
  ring_in_valid = entry[8];
  ring_in_data = entry[8] ? entry[7:0] : 8'($urandom);
  if (entry[8] && !ring_driven_valid)
    ring_tx_starts.push_back(ring_edge_count + 1);
  ring_driven_valid = entry[8];
endfunction

// The ring stage takes ring_rst_n through two flops on ring_clk. The next
// stage samples ring_out as usual up to the second edge after the fall,
// both outputs at 0 from the third edge until the second after the rise,
// and ring_out_valid low at the third after the rise as well.
function automatic void ring_sample();
  longint edge_number;
  bit     in_reset;
  bit     stage_reset;
  bit     held_low;
  string  edge_name;
  if ($realtime == ring_reset_move_time)
    fail("ring_rst_n moved on a ring_clk edge");
  if (!ring_checks)
    return;

  // ring reset in force at this edge
  edge_number = ring_edge_count + 1;
  in_reset = !ring_rst_n && edge_number >= ring_reset_fall_edge + 3;
  stage_reset = in_reset || edge_number <= ring_reset_rise_edge + 2;
  held_low = stage_reset || edge_number <= ring_reset_rise_edge + 3;
  if (held_low) begin
    edge_name = in_reset
        ? $sformatf("edge %0d after ring_rst_n fell", edge_number - ring_reset_fall_edge)
        : $sformatf("edge %0d after ring_rst_n rose", edge_number - ring_reset_rise_edge);
    if (ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid %b at ring_clk %s", ring_out_valid, edge_name));
    else if (stage_reset && ring_out_data !== 8'h00)
      fail($sformatf("ring_out_data %h at ring_clk %s", ring_out_data, edge_name));
    if (ring_rx_partial.size() > 0) begin
      ring_rx_cut = ring_rx_partial;
      ring_rx_partial.delete();
    end
    return;
  end
  if (ring_rx_closed && ring_out_valid)
    fail("ring response longer than its 6 bytes");
  ring_rx_closed = 1'b0;
  if (ring_out_valid) begin
    if (ring_rx_partial.size() == 0)
      ring_rx_partial_edge = ring_edge_count + 1;
    ring_rx_partial.push_back(ring_out_data);
    if (ring_rx_partial.size() > 64)
      fail("ring packet longer than 64 bytes");
    if (ring_eager && ring_rx_partial.size() == RESPONSE_BYTES
        && ring_rx_partial[0] == {4'h0, RING_RESPONSE}) begin
      ring_rx_close();
      ring_rx_closed = 1'b1;
    end
  end else if (ring_rx_partial.size() > 0) begin
    ring_rx_close();
  end
endfunction

// Edges are counted when ring_rst_n moves, which the bench does only away
// from ring_clk edges, where the count is unambiguous.
always @(ring_rst_n) begin
  ring_reset_move_time = $realtime;
  if (ring_edge_count > 0 && $realtime == ring_edge_time)
    fail("ring_rst_n moved on a ring_clk edge");
  if (!ring_rst_n) begin
    ring_reset_fall_edge = ring_edge_count;
    ring_rx_cut.delete();
  end else if (ring_edge_count > 0) begin
    if (ring_edge_count - ring_reset_fall_edge < 3)
      fail($sformatf("ring_rst_n low for %0d ring_clk edges, fewer than 3",
                     ring_edge_count - ring_reset_fall_edge));
    ring_reset_rise_edge = ring_edge_count;
  end
end

// ring_out holds between ring_clk edges from the fall of ring_rst_n until the
// third edge after its rise
always @(ring_out_valid or ring_out_data) begin
  if (ring_checks && $realtime != ring_edge_time
      && (!ring_rst_n || ring_edge_count < ring_reset_rise_edge + 3))
    fail($sformatf("ring_out changed between ring_clk edges in a ring reset: valid %b data %h",
                   ring_out_valid, ring_out_data));
end

function automatic void ring_rx_close();
  foreach (ring_rx_partial[i])
    ring_rx_bytes.push_back(ring_rx_partial[i]);
  ring_rx_lengths.push_back(ring_rx_partial.size());
  ring_rx_edges.push_back(ring_rx_partial_edge);
  ring_rx_partial.delete();
endfunction

// ------------------------------------------------------------------
// Transmit
// ------------------------------------------------------------------

function automatic void ring_put(input logic [7:0] value);
  ring_tx.push_back({1'b1, value});
endfunction

function automatic void ring_gap();
  ring_tx.push_back(9'h000);
endfunction

function automatic void ring_put_command(input bit write, input logic [3:0] hop,
                                         input logic [7:0] target, input logic [15:0] address,
                                         input logic [31:0] data);
  ring_put({hop, write ? RING_WRITE : RING_READ});
  ring_put(target);
  ring_put(address[15:8]);
  ring_put(address[7:0]);
  if (write) begin
    ring_put(data[31:24]);
    ring_put(data[23:16]);
    ring_put(data[15:8]);
    ring_put(data[7:0]);
  end
endfunction

task automatic ring_wait_sent();
  while (ring_tx.size() > 0)
    @(posedge ring_clk);
endtask

task automatic ring_wait_edges(input int edges);
  repeat (edges) @(posedge ring_clk);
endtask

// ------------------------------------------------------------------
// Receive
// ------------------------------------------------------------------

task automatic ring_receive(input int timeout, output bit received);
  int waited;
  waited = 0;
  while (ring_rx_lengths.size() == 0 && waited < timeout) begin
    @(posedge ring_clk);
    waited++;
  end
  received = ring_rx_lengths.size() > 0;
  ring_packet.delete();
  if (received) begin
    repeat (ring_rx_lengths.pop_front())
      ring_packet.push_back(ring_rx_bytes.pop_front());
    ring_packet_edge = ring_rx_edges.pop_front();
  end
endtask

function automatic void ring_rx_flush();
  ring_rx_partial.delete();
  ring_rx_bytes.delete();
  ring_rx_lengths.delete();
  ring_rx_edges.delete();
endfunction

function automatic void ring_expect_quiet(input string where);
  if (ring_rx_lengths.size() > 0 || ring_rx_partial.size() > 0)
    fail($sformatf("unexpected ring packet %s", where));
endfunction

task automatic ring_expect_silence(input int cycles, input string where);
  bit received;
  ring_receive(cycles, received);
  if (received)
    fail($sformatf("ring packet of %0d bytes after %s", ring_packet.size(), where));
endtask

// ------------------------------------------------------------------
// Commands
// ------------------------------------------------------------------

function automatic string command_name(input bit write);
  if (write)
    return "write";
  return "read";
endfunction

task automatic ring_take_response(input string what, output logic [7:0] status,
                                  output logic [31:0] data);
  bit received;
  ring_receive(RESPONSE_RING_CYCLES, received);
  status = 8'hFF;
  data = 32'h0;
  if (!received) begin
    fail($sformatf("no ring response to %s", what));
    return;
  end
  if (ring_packet.size() != RESPONSE_BYTES || ring_packet[0] != {4'h0, RING_RESPONSE}) begin
    fail($sformatf("malformed ring response to %s: %0d bytes, header %h", what,
                   ring_packet.size(), ring_packet[0]));
    return;
  end
  status = ring_packet[1];
  data = {ring_packet[2], ring_packet[3], ring_packet[4], ring_packet[5]};
endtask

// Commands are served by one process so that the command sequence is
// compiled once rather than at every call.
bit          ring_request = 0;
bit          ring_request_write = 0;
logic [7:0]  ring_request_target = 0;
logic [15:0] ring_request_address = 0;
logic [31:0] ring_request_data = 0;
logic [7:0]  ring_reply_status = 0;
logic [31:0] ring_reply_data = 0;

initial begin : ring_server
  string what;
  forever begin
    wait (ring_request);
    what = $sformatf("%s %0d:%0h", command_name(ring_request_write), ring_request_target,
                     ring_request_address);
    ring_expect_quiet("before a command");
    ring_put_command(ring_request_write, 4'h0, ring_request_target, ring_request_address,
                     ring_request_data);
    ring_gap();
    ring_commands++;
    ring_take_response(what, ring_reply_status, ring_reply_data);
    if (ring_request_write && ring_reply_status == STATUS_OK && ring_reply_data != 32'h0)
      fail($sformatf("%s returned data %h", what, ring_reply_data));
    ring_request = 1'b0;
  end
end

task automatic ring_command(input bit write, input logic [7:0] target, input logic [15:0] address,
                            input logic [31:0] wdata, output logic [7:0] status,
                            output logic [31:0] rdata);
  ring_request_write = write;
  ring_request_target = target;
  ring_request_address = address;
  ring_request_data = wdata;
  ring_request = 1'b1;
  wait (!ring_request);
  status = ring_reply_status;
  rdata = ring_reply_data;
endtask

task automatic ring_check(input bit write, input logic [7:0] target, input logic [15:0] address,
                          input logic [31:0] data, input logic [7:0] expected_status);
  logic [7:0]  status;
  logic [31:0] rdata;
  ring_command(write, target, address, data, status, rdata);
  if (status != expected_status)
    fail($sformatf("%s %0d:%0h status %0d, expected %0d", command_name(write), target,
                   address, status, expected_status));
  else if (!write && status == STATUS_OK && rdata !== data)
    fail($sformatf("read %0d:%0h gave %h, expected %h", target, address, rdata, data));
endtask

task automatic ring_read_value(input logic [7:0] target, input logic [15:0] address,
                               output logic [31:0] value);
  logic [7:0] status;
  ring_command(1'b0, target, address, 32'h0, status, value);
  if (status != STATUS_OK)
    fail($sformatf("read %0d:%0h status %0d", target, address, status));
endtask

task automatic ring_poll(input logic [7:0] target, input logic [15:0] address,
                         input logic [15:0] mask, input logic [15:0] value);
  logic [31:0] data;
  int attempts;
  attempts = 0;
  forever begin
    ring_read_value(target, address, data);
    if ((data[15:0] & mask) == value)
      return;
    attempts++;
    if (attempts >= POLL_LIMIT) begin
      fail($sformatf("%0d:%0h stayed %h, waited for %h under mask %h", target, address, data,
                     value, mask));
      return;
    end
  end
endtask
