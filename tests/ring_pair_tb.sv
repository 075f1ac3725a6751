// ------------------------------------------------------------------
// ring_pair_tb.sv  Tiles in series on the configuration ring
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module ring_pair_tb #(
  parameter int TILES = 2
);

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------

  // The core clock is high for 6.578 ns and low for 6.579 ns, so that
  // its period is exactly 13.157 ns at a 1 ps resolution.
  localparam real CORE_HIGH     = 6.578;
  localparam real CORE_LOW      = 6.579;
  localparam real RING_PERIOD   = 50.0;
  localparam real RING_OFFSET   = 3.3;
  localparam int  CORE_RESET    = 8;
  localparam int  RING_RESET    = 4;
  localparam int  SETTLE        = 10;
  localparam int  RESPONSE_WAIT = 200;
  localparam int  QUIET         = 40;
  localparam real TIME_LIMIT    = 2.0e6;
  localparam int  NAME_WIDTH    = 32;

  // Opcodes and statuses
  localparam logic [3:0] WRITE      = 4'd1;
  localparam logic [3:0] READ       = 4'd2;
  localparam logic [3:0] RESPONSE   = 4'd3;
  localparam logic [7:0] OK         = 8'h00;
  localparam logic [7:0] BAD_OPCODE = 8'h04;

  // Words written and read back
  localparam logic [7:0]  CONTROL_TARGET = 8'd10;
  localparam logic [8:0]  TILE_ID_ADDR   = 9'd1;
  localparam logic [7:0]  SYNAPSE_TARGET = 8'd1;
  localparam logic [8:0]  SYNAPSE_ADDR   = 9'h1a5;
  localparam logic [31:0] PASSING_DATA   = 32'h0000_00ee;
  localparam logic [31:0] CUT_DATA       = 32'h0000_00ab;

  typedef logic [7:0] packet_t [$];

  function automatic logic [7:0] tile_id(int tile);
    return 8'h5a ^ (8'h33 * tile[7:0]);
  endfunction

  function automatic logic [31:0] synapse_word(int tile);
    return 32'h8bad_f00d ^ (32'h1111_1111 * tile);
  endfunction

  // ------------------------------------------------------------------
  // Tiles in series
  // ------------------------------------------------------------------

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // A tile's ring reset is the common one, or its own bit held low alone
  logic [TILES-1:0] own_ring_rst_n;

  // Link n enters tile n, and link TILES returns to the master
  logic [7:0]            master_data;
  logic                  master_valid;
  wire  [TILES:0] [7:0]  link_data;
  wire  [TILES:0]        link_valid;

  assign link_data[0]  = master_data;
  assign link_valid[0] = master_valid;

  for (genvar tile = 0; tile < TILES; tile++) begin : chain
    wire        west_ready;
    wire [31:0] east_data;
    wire        east_valid;
    wire [7:0]  scan_out;

    neuro_tile dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n & own_ring_rst_n[tile]),
      .west_data      (32'd0),
      .west_valid     (1'b0),
      .west_ready     (west_ready),
      .east_data      (east_data),
      .east_valid     (east_valid),
      .east_ready     (1'b1),
      .ring_in_data   (link_data[tile]),
      .ring_in_valid  (link_valid[tile]),
      .ring_out_data  (link_data[tile + 1]),
      .ring_out_valid (link_valid[tile + 1]),
      .scan_en        (1'b0),
      .scan_in        (8'd0),
      .scan_out       (scan_out)
    );
  end

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_LOW) clk = 1'b1;
      #(CORE_HIGH) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Both resets are asserted at time 0 with the clocks running
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  initial begin
    master_data    = 8'd0;
    master_valid   = 1'b0;
    own_ring_rst_n = '1;
  end

  // Rising edges of ring_clk, counted, and the time of the last one
  longint ring_edges     = 0;
  real    ring_edge_time = 0.0;

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_edge_time = $realtime;
  end

  // ------------------------------------------------------------------
  // Link monitors
  // ------------------------------------------------------------------

  // Each packet is kept as its bytes in hexadecimal
  string seen [1:TILES][$];
  bit    monitor_on      = 1'b0;
  int    unknown_samples = 0;
  int    mesh_samples    = 0;

  for (genvar link = 1; link <= TILES; link++) begin : monitor
    string bytes = "";

    always @(negedge ring_clk) begin
      if (monitor_on) begin
        if ($isunknown(link_valid[link])) begin
          unknown_samples++;
        end else if (link_valid[link]) begin
          if (bytes.len() != 0)
            bytes = {bytes, " "};
          bytes = {bytes, $sformatf("%02x", link_data[link])};
        end else if (bytes.len() != 0) begin
          seen[link].push_back(bytes);
          bytes = "";
        end
      end
    end
  end

  // Link 1 as tile 1 takes it at each edge, sampled at the falling edge
  // before, and its changes away from a rising edge
  bit         link_watch = 1'b0;
  logic [8:0] link_samples [longint];
  int         link_moves = 0;
  real        link_move_phase = 0.0;

  always @(negedge ring_clk) begin
    if (link_watch)
      link_samples[ring_edges + 1] = {link_valid[1], link_data[1]};
  end

  always @(link_valid[1] or link_data[1]) begin
    if (link_watch && $realtime != ring_edge_time) begin
      if (link_moves == 0)
        link_move_phase = ($realtime - ring_edge_time) / RING_PERIOD;
      link_moves++;
    end
  end

  // The mesh ports stay idle while run is clear
  for (genvar tile = 0; tile < TILES; tile++) begin : mesh
    always @(negedge clk) begin
      if (monitor_on && (chain[tile].east_valid !== 1'b0 || chain[tile].west_ready !== 1'b0))
        mesh_samples++;
    end
  end

  // ------------------------------------------------------------------
  // Packets
  // ------------------------------------------------------------------

  function automatic packet_t write_command(int hop, logic [7:0] target, logic [8:0] address, logic [31:0] data);
    return '{{hop[3:0], WRITE}, target, {7'd0, address[8]}, address[7:0],
             data[31:24], data[23:16], data[15:8], data[7:0]};
  endfunction

  function automatic packet_t read_command(int hop, logic [7:0] target, logic [8:0] address);
    return '{{hop[3:0], READ}, target, {7'd0, address[8]}, address[7:0]};
  endfunction

  function automatic packet_t response(int hop, logic [7:0] status, logic [31:0] data);
    return '{{hop[3:0], RESPONSE}, status, data[31:24], data[23:16], data[15:8], data[7:0]};
  endfunction

  function automatic packet_t with_hop(packet_t packet, int hop);
    packet_t copy = packet;
    copy[0][7:4] = hop[3:0];
    return copy;
  endfunction

  function automatic string text(packet_t packet);
    string result = "";
    foreach (packet[index]) begin
      if (index != 0)
        result = {result, " "};
      result = {result, $sformatf("%02x", packet[index])};
    end
    return result;
  endfunction

  function automatic string join_packets(string packets [$]);
    string result = "";
    if (packets.size() == 0)
      return "nothing";
    foreach (packets[index]) begin
      if (index != 0)
        result = {result, " | "};
      result = {result, packets[index]};
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------

  task automatic send(packet_t packet);
    foreach (packet[index]) begin
      @(negedge ring_clk);
      master_valid = 1'b1;
      master_data  = packet[index];
    end
    @(negedge ring_clk);
    master_valid = 1'b0;
    master_data  = 8'd0;
  endtask

  // One packet on the ring, then a quiet time so that a late or second
  // packet is also seen. Each link must carry exactly the packets that
  // the forwarding rules give: a command with its hop count decreased
  // up to the tile that consumes it, then that tile's response
  // unchanged. A RESPONSE from the master passes every tile unchanged.
  task automatic exchange(input packet_t packet, input packet_t answer, output bit pass, output string detail);
    string expected [1:TILES][$];
    int    hop    = packet[0][7:4];
    int    cycles = 0;

    for (int link = 1; link <= TILES; link++) begin
      seen[link].delete();
      if (packet[0][3:0] == RESPONSE)
        expected[link].push_back(text(packet));
      else if (hop >= link)
        expected[link].push_back(text(with_hop(packet, hop - link)));
      else if (answer.size() != 0)
        expected[link].push_back(text(answer));
    end

    send(packet);
    while (seen[TILES].size() == 0 && cycles < RESPONSE_WAIT) begin
      @(posedge ring_clk);
      cycles++;
    end
    repeat (QUIET) @(posedge ring_clk);

    pass   = 1'b1;
    detail = $sformatf("back after %0d ring cycles", cycles);
    for (int link = 1; link <= TILES && pass; link++) begin
      bit same = seen[link].size() == expected[link].size();
      for (int index = 0; same && index < expected[link].size(); index++)
        same = seen[link][index] == expected[link][index];
      if (!same) begin
        pass   = 1'b0;
        detail = $sformatf("sent %s, tile %0d out: %s, expected %s", text(packet), link - 1,
                           join_packets(seen[link]), join_packets(expected[link]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Ring reset of tile 0 alone
  // ------------------------------------------------------------------

  // The master writes CUT_DATA to TILE_ID of tile 1 through tile 0, and
  // tile 0's own ring reset falls at the given phase of the cycle after it
  // takes byte taken. Tile 0's outputs hold between edges, tile 1 takes
  // them as usual up to the second edge after the fall and as 0 from the
  // third until the second after the rise, and valid low at the third.
  // Tile 1 answers OK and keeps CUT_DATA if all 8 bytes reached it, else it
  // drops the write unanswered. Tile 0 takes a read in the first cycle
  // that it may, with valid low at the second edge after the rise.
  task automatic reset_cut(input int taken, input real phase, output bit pass,
                           output string detail);
    packet_t     packet    = write_command(1, CONTROL_TARGET, TILE_ID_ADDR, CUT_DATA);
    packet_t     forwarded = with_hop(packet, 0);
    longint      header_edge;
    longint      fall_edge;
    longint      rise_edge;
    int          delivered;
    string       answers [$];
    string       expected;
    logic [8:0]  sample;
    logic [31:0] kept_id;
    bit          step_pass [3];
    string       step_detail [3];

    for (int link = 1; link <= TILES; link++)
      seen[link].delete();
    link_samples.delete();
    link_moves = 0;
    link_watch = 1'b1;

    // write, with tile 0's reset falling under it
    fork
      send(packet);
      begin
        @(posedge master_valid);
        @(posedge ring_clk);
        repeat (taken) @(posedge ring_clk);
        #(RING_PERIOD * phase);
        own_ring_rst_n[0] = 1'b0;
        fall_edge = ring_edges;
      end
    join

    // edges are counted away from the rising edge, where the count is settled
    header_edge = fall_edge - taken;
    delivered = 0;
    for (int index = 0; index < forwarded.size(); index++)
      if (header_edge + index + 1 <= fall_edge + 2)
        delivered++;
    kept_id = delivered == forwarded.size() ? CUT_DATA : {24'd0, tile_id(1)};

    // release once tile 1 has answered, then a read at once and through both tiles
    repeat (QUIET) @(posedge ring_clk);
    #(RING_PERIOD * 0.3);
    own_ring_rst_n[0] = 1'b1;
    rise_edge = ring_edges;
    answers = seen[TILES];
    repeat (2) @(posedge ring_clk);
    exchange(read_command(1, CONTROL_TARGET, TILE_ID_ADDR), response(0, OK, kept_id),
             step_pass[0], step_detail[0]);
    link_watch = 1'b0;
    exchange(read_command(0, CONTROL_TARGET, TILE_ID_ADDR), response(0, OK, tile_id(0)),
             step_pass[1], step_detail[1]);
    exchange(write_command(1, CONTROL_TARGET, TILE_ID_ADDR, tile_id(1)), response(0, OK, 0),
             step_pass[2], step_detail[2]);

    // tile 0's outputs
    pass = link_moves == 0;
    detail = $sformatf("tile 0 out changed between edges, first %0.2f cycles after one (%0d changes)",
                       link_move_phase, link_moves);
    for (longint edge_number = header_edge + 1; pass && edge_number <= rise_edge + 3;
         edge_number++) begin
      int index = int'(edge_number - header_edge - 1);
      if (!link_samples.exists(edge_number)) begin
        pass   = 1'b0;
        detail = $sformatf("link 1 not sampled at edge %0d", edge_number);
        break;
      end
      sample = link_samples[edge_number];
      if (edge_number <= fall_edge + 2 && index < forwarded.size())
        pass = sample === {1'b1, forwarded[index]};
      else if (edge_number > fall_edge + 2 && edge_number <= rise_edge + 2)
        pass = sample === 9'h000;
      else
        pass = sample[8] === 1'b0;
      if (!pass)
        detail = $sformatf("tile 0 out at edge %0d after its reset fell: valid %b data %02x",
                           edge_number - fall_edge, sample[8], sample[7:0]);
    end

    // tile 1 answers the whole write alone
    expected = delivered == forwarded.size() ? text(response(0, OK, 0)) : "";
    if (pass && !(answers.size() == 0 && expected == "")
        && !(answers.size() == 1 && answers[0] == expected)) begin
      pass   = 1'b0;
      detail = $sformatf("tile 1 got %0d of %0d bytes and answered %s", delivered,
                         forwarded.size(), join_packets(answers));
    end

    // the ring after the release
    foreach (step_pass[step]) begin
      if (pass && !step_pass[step]) begin
        pass   = 1'b0;
        detail = {"after the release: ", step_detail[step]};
      end
    end
    if (pass)
      detail = $sformatf("tile 1 got %0d of %0d bytes, %s", delivered, forwarded.size(),
                         delivered == forwarded.size() ? "wrote and answered OK" : "no response");
  endtask

  // ------------------------------------------------------------------
  // Check table
  // ------------------------------------------------------------------

  string check_name   [$];
  bit    check_pass   [$];
  string check_detail [$];

  function automatic void record(string name, bit pass, string detail);
    check_name.push_back(name);
    check_pass.push_back(pass);
    check_detail.push_back(detail);
  endfunction

  task automatic check(string name, packet_t packet, packet_t answer);
    bit    pass;
    string detail;
    exchange(packet, answer, pass, detail);
    record(name, pass, detail);
  endtask

  function automatic string pad(string value, int width);
    string result = value;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  initial begin
    packet_t none;
    bit      pass;
    bit      all_pass;
    string   detail;
    string   first_fault;
    int      failures;

    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    repeat (SETTLE) @(posedge ring_clk);
    monitor_on = 1'b1;

    // Write and read back on each tile
    for (int tile = 0; tile < TILES; tile++) begin
      check($sformatf("tile %0d write TILE_ID", tile),
            write_command(tile, CONTROL_TARGET, TILE_ID_ADDR, tile_id(tile)), response(0, OK, 0));
      check($sformatf("tile %0d read TILE_ID", tile),
            read_command(tile, CONTROL_TARGET, TILE_ID_ADDR), response(0, OK, tile_id(tile)));
      check($sformatf("tile %0d write synapse word", tile),
            write_command(tile, SYNAPSE_TARGET, SYNAPSE_ADDR, synapse_word(tile)), response(0, OK, 0));
      check($sformatf("tile %0d read synapse word", tile),
            read_command(tile, SYNAPSE_TARGET, SYNAPSE_ADDR), response(0, OK, synapse_word(tile)));
    end

    // Bad opcodes, a header alone and a header with three more bytes
    for (int tile = 0; tile < TILES; tile++) begin
      packet_t bad;
      if (tile % 2 == 0)
        bad = '{{tile[3:0], 4'h7}};
      else
        bad = '{{tile[3:0], 4'hf}, 8'h0a, 8'h00, 8'h01};
      check($sformatf("tile %0d bad opcode", tile), bad, response(0, BAD_OPCODE, 0));
    end

    // Commands beyond the last tile leave it with the hop count less
    // TILES and get no response
    all_pass    = 1'b1;
    first_fault = "";
    for (int hop = TILES; hop < 16; hop++) begin
      packet_t packet;
      case (hop % 3)
        0:       packet = read_command(hop, CONTROL_TARGET, TILE_ID_ADDR);
        1:       packet = write_command(hop, CONTROL_TARGET, TILE_ID_ADDR, PASSING_DATA);
        default: packet = '{{hop[3:0], 4'h9}, 8'h00};
      endcase
      exchange(packet, none, pass, detail);
      if (!pass && all_pass)
        first_fault = detail;
      all_pass &= pass;
    end
    record($sformatf("hops %0d to 15 pass %0d tiles", TILES, TILES), all_pass,
           all_pass ? $sformatf("hop less %0d, no response", TILES) : first_fault);

    // Responses from the master
    check("response at hop 0 passes", response(0, OK, 32'h1234_5678), none);
    check("response at hop 9 passes", response(9, BAD_OPCODE, 32'h0000_0000), none);

    // Values kept through the other tiles' commands
    for (int tile = 0; tile < TILES; tile++) begin
      bit    id_pass;
      string id_detail;
      exchange(read_command(tile, CONTROL_TARGET, TILE_ID_ADDR), response(0, OK, tile_id(tile)), id_pass, id_detail);
      exchange(read_command(tile, SYNAPSE_TARGET, SYNAPSE_ADDR), response(0, OK, synapse_word(tile)), pass, detail);
      record($sformatf("tile %0d values kept", tile), id_pass && pass, id_pass ? detail : id_detail);
    end

    // Tile 0's ring reset alone, falling a fraction of a cycle after it
    // takes a data byte, or just before tile 1 takes the last one
    for (int taken = 4; taken <= 7; taken++) begin
      real phase = taken == 7 ? 0.95 : 0.3;
      reset_cut(taken, phase, pass, detail);
      record($sformatf("tile 0 reset %0.2f after byte %0d", phase, taken), pass, detail);
    end

    record("ring outputs known", unknown_samples == 0, $sformatf("%0d unknown valid samples", unknown_samples));
    record("mesh ports idle", mesh_samples == 0, $sformatf("%0d samples with east_valid or west_ready not low", mesh_samples));

    // Table and verdict
    failures = 0;
    $display("%s  %s  %s", pad("check", NAME_WIDTH), "result", "detail");
    foreach (check_name[index]) begin
      $display("%s  %s  %s", pad(check_name[index], NAME_WIDTH), check_pass[index] ? "pass  " : "FAIL  ", check_detail[index]);
      if (!check_pass[index])
        failures++;
    end
    if (failures == 0)
      $display("ring pair: all %0d checks passed with %0d tiles", check_name.size(), TILES);
    else
      $error("ring pair: %0d of %0d checks failed with %0d tiles", failures, check_name.size(), TILES);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $error("ring pair: no verdict after %0.0f ns", TIME_LIMIT);
    $finish;
  end

endmodule
