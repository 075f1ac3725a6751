// ------------------------------------------------------------------
// nt_tb_runs.svh  Run sequences beyond the generated scripts
// ------------------------------------------------------------------

// ------------------------------------------------------------------
// Ring helpers
// ------------------------------------------------------------------

// Sends one packet with the given header and filler bytes, and checks that
// it leaves ring_out one ring cycle later with the hop count decreased, or
// unchanged for a response.
task automatic ring_forward(input logic [7:0] header, input int length);
  logic [7:0] sent[$];
  logic [7:0] expected;
  bit received;
  ring_expect_quiet("before a forwarded packet");
  ring_tx_starts.delete();
  sent.push_back(header);
  for (int i = 1; i < length; i++)
    sent.push_back(8'($urandom));
  foreach (sent[i])
    ring_put(sent[i]);
  ring_gap();

  ring_receive(RESPONSE_RING_CYCLES, received);
  if (!received) begin
    fail($sformatf("packet with header %h was not forwarded", header));
    return;
  end
  if (ring_packet.size() != sent.size())
    fail($sformatf("forwarded packet with header %h has %0d bytes, sent %0d", header,
                   ring_packet.size(), sent.size()));
  if (ring_packet_edge != ring_tx_starts[0] + 1)
    fail($sformatf("packet with header %h forwarded after %0d ring cycles", header,
                   ring_packet_edge - ring_tx_starts[0]));
  foreach (sent[i]) begin
    expected = sent[i];
    if (i == 0 && header[3:0] != RING_RESPONSE)
      expected = {header[7:4] - 4'h1, header[3:0]};
    if (i < ring_packet.size() && ring_packet[i] !== expected)
      fail($sformatf("forwarded byte %0d is %h, expected %h", i, ring_packet[i], expected));
  end
endtask

// Drops ring_rst_n in mid-cycle. ring_out carries on up to the second
// edge after it, and the ring monitor checks it from then on.
task automatic ring_reset_enter();
  ring_rst_n = 1'b0;
endtask

// Releases the ring reset in mid-cycle and returns at the given edge after
// it. At edge RING_RELEASE_EDGES the ring stage leaves reset, so bytes
// queued then arrive in the first cycle after the reset ends.
task automatic ring_reset_release(input int edges = RING_RELEASE_EDGES);
  @(posedge ring_clk);
  #(ring_period * 0.6);
  ring_rst_n = 1'b1;
  ring_wait_edges(edges);
endtask

// Takes what arrived around a ring reset of a tile that was answering a
// command: whole responses only, and the packet that the reset cut, if any,
// begins as a response.
function automatic void ring_reset_take_responses(input string where);
  int length;
  while (ring_rx_lengths.size() > 0) begin
    length = ring_rx_lengths.pop_front();
    if (length != RESPONSE_BYTES || ring_rx_bytes[0] != {4'h0, RING_RESPONSE})
      fail($sformatf("ring packet of %0d bytes with header %h %s", length, ring_rx_bytes[0],
                     where));
    repeat (length)
      void'(ring_rx_bytes.pop_front());
    void'(ring_rx_edges.pop_front());
  end
  if (ring_rx_cut.size() > 0 && ring_rx_cut[0] != {4'h0, RING_RESPONSE})
    fail($sformatf("ring packet cut with header %h %s", ring_rx_cut[0], where));
  ring_rx_flush();
endfunction

task automatic ring_expect_tile_id(input logic [7:0] tile_id, input string where);
  logic [7:0]  status;
  logic [31:0] data;
  ring_command(1'b0, TARGET_CONTROL, REG_TILE_ID, 32'h0, status, data);
  if (status != STATUS_OK || data !== {24'h0, tile_id})
    fail($sformatf("TILE_ID read %s: status %0d data %h, expected %h", where, status, data,
                   tile_id));
endtask

// ------------------------------------------------------------------
// ring: forwarding and back-to-back packets
// ------------------------------------------------------------------

task automatic run_ring();
  bit          received;
  logic [31:0] tile_id;
  logic [7:0]  status;
  logic [31:0] data;

  ring_eager = 1'b1;
  play();

  // hop counts and lengths
  for (int hop = 1; hop < 16; hop++) begin
    ring_forward({4'(hop), RING_WRITE}, 8);
    ring_forward({4'(hop), RING_READ}, 4);
    ring_forward({4'(hop), 4'(hop % 3 == 0 ? 4'h0 : 4'hB)}, 1 + (hop * 5) % 13);
  end
  ring_forward({4'h0, RING_RESPONSE}, RESPONSE_BYTES);
  ring_forward({4'h9, RING_RESPONSE}, RESPONSE_BYTES);
  ring_forward({4'hF, RING_RESPONSE}, 2);

  // forwarded packet, one idle cycle, then a command for this tile
  ring_read_value(TARGET_CONTROL, REG_TILE_ID, tile_id);
  ring_tx_starts.delete();
  ring_put_command(1'b1, 4'h2, 8'h00, 16'h0010, 32'hCAFE0001);
  ring_gap();
  ring_put_command(1'b0, 4'h0, TARGET_CONTROL, REG_TILE_ID, 32'h0);
  ring_gap();
  ring_receive(RESPONSE_RING_CYCLES, received);
  if (!received || ring_packet.size() != 8 || ring_packet[0] != {4'h1, RING_WRITE})
    fail("forwarded write before a command was not passed on");
  else if (ring_packet_edge != ring_tx_starts[0] + 1)
    fail("forwarded write before a command was late");
  ring_take_response("read after a forwarded packet", status, data);
  if (status != STATUS_OK || data !== tile_id)
    fail("read right after a forwarded packet failed");

  // two forwarded packets one idle cycle apart
  ring_tx_starts.delete();
  ring_put_command(1'b0, 4'h5, 8'h01, 16'h0002, 32'h0);
  ring_gap();
  ring_put_command(1'b0, 4'h6, 8'h02, 16'h0003, 32'h0);
  ring_gap();
  for (int packet = 0; packet < 2; packet++) begin
    ring_receive(RESPONSE_RING_CYCLES, received);
    if (!received || ring_packet.size() != 4 || ring_packet[0] != {4'(4 + packet), RING_READ})
      fail($sformatf("back-to-back forwarded packet %0d lost or merged", packet));
    else if (ring_packet_edge != ring_tx_starts[packet] + 1)
      fail($sformatf("back-to-back forwarded packet %0d late", packet));
  end

  play();
endtask

// ------------------------------------------------------------------
// ring_reset: ring reset alone while the core runs
// ------------------------------------------------------------------

task automatic run_ring_reset();
  logic [31:0] tile_id;
  logic [31:0] old_word;
  logic [31:0] new_word;
  logic [31:0] data;
  logic [7:0]  status;
  logic [7:0]  sent[$];
  logic [7:0]  expected;
  int          cut_length;
  int          kept;
  int          written;

  play();
  ring_read_value(TARGET_CONTROL, REG_TILE_ID, tile_id);

  // reset in mid-packet: the cut write must not land
  ring_put_command(1'b1, 4'h0, TARGET_CONTROL, REG_TILE_ID, ~tile_id);
  ring_gap();
  while (ring_tx.size() > 5)
    @(posedge ring_clk);
  #(ring_period * 0.6);
  ring_reset_enter();
  ring_wait_edges(RING_RESET_CYCLES + 4);
  ring_reset_release();
  ring_reset_take_responses("after a reset in mid-packet");
  ring_expect_tile_id(tile_id[7:0], "after a reset in mid-packet");

  // reset in mid-handshake, then a command in the first cycle after it
  for (int delay = 1; delay <= 13; delay += 3) begin
    ring_put_command(1'b0, 4'h0, TARGET_CONTROL, REG_STATUS, 32'h0);
    ring_gap();
    ring_wait_sent();
    ring_wait_edges(delay);
    #(ring_period * 0.6);
    ring_reset_enter();
    if (delay <= 2)
      ring_expect_quiet("before the reset that cut the handshake");
    ring_wait_edges(RING_RESET_CYCLES);
    ring_reset_release();
    ring_reset_take_responses($sformatf("after a reset %0d cycles into a handshake", delay));
    ring_expect_tile_id(tile_id[7:0], $sformatf("after a reset %0d cycles into a handshake",
                                                delay));
  end

  // a forwarded packet goes on up to the second edge after the fall and is cut there
  for (int lead = 0; lead <= 6; lead += 3) begin
    sent.delete();
    sent.push_back({4'h2, 4'hB});
    for (int i = 1; i < 12; i++)
      sent.push_back(8'($urandom));
    ring_tx_starts.delete();
    @(posedge ring_clk);
    foreach (sent[i])
      ring_put(sent[i]);
    ring_gap();
    ring_wait_edges(lead);
    #(ring_period * 0.6);
    ring_reset_enter();
    ring_wait_edges(RING_RESET_CYCLES);
    ring_reset_release();
    ring_wait_sent();
    ring_wait_edges(2);

    // The stage takes byte i at edge ring_tx_starts[0] + i and the monitor
    // sees it one edge later, up to the second edge after the fall.
    ring_expect_quiet($sformatf("after a reset %0d cycles into a forwarded packet", lead));
    cut_length = int'(ring_reset_fall_edge + 2 - ring_tx_starts[0]);
    if (ring_rx_cut.size() != cut_length)
      fail($sformatf("forwarded packet cut after %0d bytes, expected %0d, reset %0d cycles in",
                     ring_rx_cut.size(), cut_length, lead));
    foreach (ring_rx_cut[i]) begin
      expected = i == 0 ? {sent[0][7:4] - 4'h1, sent[0][3:0]} : sent[i];
      if (ring_rx_cut[i] !== expected)
        fail($sformatf("byte %0d of a forwarded packet cut by a ring reset is %h, expected %h",
                       i, ring_rx_cut[i], expected));
    end
    ring_rx_flush();
    ring_expect_tile_id(tile_id[7:0],
                        $sformatf("after a reset %0d cycles into a forwarded packet", lead));
  end

  // a packet to forward whose header arrives on the edge that ends the reset
  // is ignored whole, so ring_out_valid stays low at the third edge after the rise
  @(posedge ring_clk);
  #(ring_period * 0.6);
  ring_reset_enter();
  ring_wait_edges(RING_RESET_CYCLES);
  ring_reset_release(RING_RELEASE_EDGES - 1);
  ring_put_command(1'b1, 4'h3, TARGET_CONTROL, REG_TILE_ID, 32'h0);
  ring_gap();
  ring_wait_sent();
  ring_expect_silence(SILENCE_RING_CYCLES, "a packet to forward that began on the release edge");

  // a packet whose header arrives on the edge that ends the reset is ignored whole
  @(posedge ring_clk);
  #(ring_period * 0.6);
  ring_reset_enter();
  ring_wait_edges(RING_RESET_CYCLES);
  ring_reset_release(RING_RELEASE_EDGES - 1);
  ring_put_command(1'b0, 4'h0, TARGET_CONTROL, REG_TILE_ID, 32'h0);
  ring_gap();
  ring_wait_sent();
  ring_expect_silence(SILENCE_RING_CYCLES, "a packet that began on the release edge");
  ring_expect_tile_id(tile_id[7:0], "after a packet on the release edge");

  // a packet that runs across the release is ignored whole
  @(posedge ring_clk);
  #(ring_period * 0.6);
  ring_reset_enter();

  // queued so that the first byte arrives at the third edge, with the stage in reset
  ring_wait_edges(2);
  for (int i = 0; i < 4; i++)
    ring_put_command(1'b0, 4'h0, TARGET_CONTROL, REG_TILE_ID, 32'h0);
  ring_gap();
  ring_wait_edges(1);
  ring_reset_release();
  ring_wait_sent();
  ring_expect_silence(SILENCE_RING_CYCLES, "a packet that started in ring reset");
  ring_expect_tile_id(tile_id[7:0], "after a packet across the release");

  // writes cut by a ring reset with run clear: old or new word, never a mix
  play();
  kept = 0;
  written = 0;
  for (int delay = 0; delay < 10; delay++) begin
    old_word = 32'h5A5A5A5A ^ (32'h01010101 * delay);
    new_word = ~old_word;
    ring_check(1'b1, 8'd0, 16'(240 + delay), old_word, STATUS_OK);
    ring_put_command(1'b1, 4'h0, 8'd0, 16'(240 + delay), new_word);
    ring_gap();

    // The stage takes the reset at the second edge after the fall, so the
    // fall comes two bytes before the end of the write.
    while (ring_tx.size() > 3)
      @(posedge ring_clk);
    ring_wait_edges(delay);
    #(ring_period * 0.6);
    ring_reset_enter();
    ring_wait_edges(RING_RESET_CYCLES);
    ring_reset_release();
    ring_reset_take_responses($sformatf("after the reset that cut write %0d", delay));
    ring_command(1'b0, 8'd0, 16'(240 + delay), 32'h0, status, data);
    if (status != STATUS_OK)
      fail($sformatf("read in the first cycle after a ring reset: status %0d", status));
    else if (data === old_word)
      kept++;
    else if (data === new_word)
      written++;
    else
      fail($sformatf("ring reset left a partial write %h (old %h, new %h)", data, old_word,
                     new_word));
  end
  $display("writes cut by ring reset: %0d kept the old word, %0d wrote the new one", kept,
           written);

  play();
endtask

// ------------------------------------------------------------------
// core_reset: core reset alone in mid-traffic
// ------------------------------------------------------------------

task automatic run_core_reset();
  logic [7:0]  status;
  logic [7:0]  first_status;
  logic [31:0] data;
  longint      target_count;
  longint      accepted;
  longint      start;
  int          attempts;
  string       statuses;

  play();
  target_count = east_count + 40;
  start = edge_count;
  while (east_count < target_count) begin
    @(posedge clk);
    if (edge_count - max_edge(start, max_edge(east_last_edge, west_last_edge)) > PROGRESS_CYCLES)
      fail("traffic stalled before the core reset");
  end

  // assert in mid-cycle with packets in flight
  if (west_queue.size() == 0)
    fail("core reset came after the traffic ended");
  #(core_period * 0.37);
  core_reset_enter();
  mesh_flush();
  west_queue.push_back(32'h0000_0003);
  accepted = west_count;

  // ring forwards and answers RESET
  ring_wait_edges(4);
  ring_forward({4'h3, RING_WRITE}, 8);
  ring_forward({4'h1, RING_READ}, 4);
  ring_check(1'b0, TARGET_CONTROL, REG_TILE_ID, 32'h0, STATUS_RESET);
  ring_check(1'b1, TARGET_CONTROL, REG_CONTROL, 32'h1, STATUS_RESET);
  ring_check(1'b1, 8'd0, 16'd0, 32'h0, STATUS_RESET);
  wait_core_cycles(10);

  // release, with a ring command in the first cycle after it
  @(posedge ring_clk);
  #(ring_period * 0.3);
  rst_n = 1'b1;
  ring_command(1'b1, TARGET_CONTROL, REG_TILE_ID, 32'h0000005A, first_status, data);
  if (first_status != STATUS_OK && first_status != STATUS_RESET)
    fail($sformatf("first command after core reset: status %0d", first_status));
  attempts = 0;
  do begin
    ring_command(1'b0, TARGET_CONTROL, REG_TILE_ID, 32'h0, status, data);
    attempts++;
  end while (status == STATUS_RESET && attempts < 8);
  if (status != STATUS_OK)
    fail($sformatf("core still answers status %0d after its reset", status));
  else if (data !== (first_status == STATUS_OK ? 32'h5A : 32'h0))
    fail($sformatf("TILE_ID %h after the first write gave status %0d", data, first_status));
  $display("first command after core reset: status %0d", first_status);

  // registers reset, run clear
  ring_check(1'b0, TARGET_CONTROL, REG_CONTROL, 32'h0, STATUS_OK);
  ring_check(1'b0, TARGET_CONTROL, REG_TIME_STEP, 32'h0, STATUS_OK);
  ring_check(1'b0, TARGET_CONTROL, REG_ERRORS, 32'h0, STATUS_OK);
  ring_check(1'b0, TARGET_CONTROL, REG_STATUS, 32'h1, STATUS_OK);
  for (int address = 0; address < 32; address++)
    ring_check(1'b0, 8'd9, 16'(address), 32'h0, STATUS_OK);
  if (west_count != accepted)
    fail("west packet taken while run was clear after core reset");
  mesh_flush();

  // a write arriving across the release: RESET before it, served well after it
  statuses = "";
  for (int offset = -3; offset <= 6; offset++) begin
    core_reset_pulse_start(offset % 2 == 0 ? 0.37 : 0.999);
    @(posedge ring_clk);
    fork
      ring_command(1'b1, TARGET_CONTROL, REG_TILE_ID, 32'(8'h60 + offset), status, data);
      begin
        ring_wait_edges(8 - offset);
        #(ring_period * 0.3);
        rst_n = 1'b1;
      end
    join
    if (offset <= 0 && status != STATUS_RESET)
      fail($sformatf("write consumed %0d ring cycles before the core reset ended: status %0d",
                     -offset, status));
    if (offset >= 5 && status != STATUS_OK)
      fail($sformatf("write consumed %0d ring cycles after the core reset ended: status %0d",
                     offset, status));
    core_expect_tile_id(status == STATUS_OK ? 8'h60 + 8'(offset) : 8'h00, offset);
    statuses = {statuses, $sformatf(" %0d", status)};
  end
  $display("statuses of writes 3 cycles before to 6 after the release:%s", statuses);

  // a command in flight when the core reset comes is answered and never runs late
  for (int delay = 0; delay < 7; delay++) begin
    @(posedge ring_clk);
    fork
      ring_command(1'b1, TARGET_CONTROL, REG_TILE_ID, 32'h77, status, data);
      begin
        ring_wait_edges(8 + delay);
        #(ring_period * 0.5);
        core_reset_enter();
      end
    join
    if (status != STATUS_OK && status != STATUS_RESET)
      fail($sformatf("command cut by core reset: status %0d", status));
    $display("command cut by a core reset %0d cycles after its last byte: status %0d", delay,
             status);
    ring_wait_edges(6);
    #(ring_period * 0.3);
    rst_n = 1'b1;
    core_expect_tile_id(8'h00, 100 + delay);
  end

  play();
endtask

// Asserts rst_n and checks the ports right after the second rising edge,
// where the core takes the reset. Nothing is checked before that edge.
task automatic core_reset_enter();
  rst_n = 1'b0;
  repeat (2) @(posedge clk);
  #0.01;
  if (east_valid || east_data !== 32'h0 || west_ready)
    fail("east_valid, east_data or west_ready not cleared at the second edge of the core reset");
endtask

// A phase near 1 drops rst_n just before an edge, which is then the first.
task automatic core_reset_pulse_start(input real phase);
  @(posedge clk);
  #(core_period * phase);
  core_reset_enter();
  ring_wait_edges(6);
endtask

// Reads TILE_ID once the ring sees the core out of reset.
task automatic core_expect_tile_id(input logic [7:0] tile_id, input int label);
  logic [7:0]  status;
  logic [31:0] data;
  int          attempts;
  attempts = 0;
  do begin
    ring_command(1'b0, TARGET_CONTROL, REG_TILE_ID, 32'h0, status, data);
    attempts++;
  end while (status == STATUS_RESET && attempts < 8);
  if (status != STATUS_OK || data !== {24'h0, tile_id})
    fail($sformatf("TILE_ID after core reset case %0d: status %0d data %h, expected %h", label,
                   status, data, tile_id));
endtask

// ------------------------------------------------------------------
// errors: malformed ring packets
// ------------------------------------------------------------------

task automatic run_errors();
  logic [31:0] tile_id;
  logic [7:0]  status;
  logic [31:0] data;
  logic [7:0]  opcodes[4] = '{8'h00, 8'h04, 8'h07, 8'h0F};

  play();
  ring_read_value(TARGET_CONTROL, REG_TILE_ID, tile_id);

  // unknown opcodes
  foreach (opcodes[i]) begin
    ring_expect_quiet("before a bad opcode");
    ring_put(opcodes[i]);
    for (int j = 0; j < 7; j++)
      ring_put(j == 0 ? TARGET_CONTROL : 8'h00);
    ring_gap();
    ring_take_response($sformatf("opcode %0d", opcodes[i]), status, data);
    if (status != STATUS_BAD_OPCODE)
      fail($sformatf("opcode %0d answered status %0d", opcodes[i], status));
  end

  // short packets are dropped
  for (int length = 1; length < 4; length++) begin
    for (int i = 0; i < length; i++)
      ring_put(i == 0 ? {4'h0, RING_READ} : (i == 1 ? TARGET_CONTROL : 8'h00));
    ring_gap();
    ring_wait_sent();
    ring_expect_silence(SILENCE_RING_CYCLES, $sformatf("a read of %0d bytes", length));
  end
  for (int length = 1; length < 8; length++) begin
    ring_put({4'h0, RING_WRITE});
    for (int i = 1; i < length; i++)
      ring_put(i == 1 ? TARGET_CONTROL : (i == 3 ? 8'h01 : (i == 7 ? ~tile_id[7:0] : 8'h00)));
    ring_gap();
    ring_wait_sent();
    ring_expect_silence(SILENCE_RING_CYCLES, $sformatf("a write of %0d bytes", length));
  end
  ring_expect_tile_id(tile_id[7:0], "after short writes");

  // bytes past the needed length are ignored
  ring_put_command(1'b0, 4'h0, TARGET_CONTROL, REG_TILE_ID, 32'h0);
  ring_put(8'h01);
  ring_put(8'h0A);
  ring_put(8'hFF);
  ring_gap();
  ring_take_response("a long read", status, data);
  if (status != STATUS_OK || data !== tile_id)
    fail("read with extra bytes failed");
  ring_put_command(1'b1, 4'h0, TARGET_CONTROL, REG_TILE_ID, tile_id);
  for (int i = 0; i < 4; i++)
    ring_put(8'(8'h11 * i));
  ring_gap();
  ring_take_response("a long write", status, data);
  if (status != STATUS_OK || data !== 32'h0)
    fail("write with extra bytes failed");
  ring_expect_tile_id(tile_id[7:0], "after a long write");

  play();
endtask

// ------------------------------------------------------------------
// east_stall: a sweep against a stopped east port
// ------------------------------------------------------------------

task automatic run_east_stall();
  longint barrier_edge;
  longint taken;
  int     returned;

  play();
  play();
  wait_west_empty();
  barrier_edge = west_last_edge;

  // the router returns the first step's spikes and a barrier
  returned = loopback_queue.size();
  if (returned <= INGRESS_PLACES)
    fail($sformatf("only %0d loopback spikes", returned));
  taken = west_count;
  while (loopback_queue.size() > 0)
    west_queue.push_back({24'h0, loopback_queue.pop_front()});
  west_queue.push_back(32'h4000_0000);

  // ingress holds at most its places until the sweep ends
  while (edge_count < barrier_edge + BARRIER_TO_READ + LAST_PAIR)
    @(posedge clk);
  if (west_count - taken > INGRESS_PLACES)
    fail($sformatf("%0d packets taken during the sweep", west_count - taken));

  // integration resumes with east_ready still low
  wait_west_empty();
  if (east_mode != EAST_LOW || east_last_edge > barrier_edge)
    fail("east port moved during the stall");
  $display("%0d loopback spikes taken by edge B+%0d with east_ready low", returned,
           west_last_edge - barrier_edge);

  play();
endtask
