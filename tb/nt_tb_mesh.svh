// ------------------------------------------------------------------
// nt_tb_mesh.svh  Core clock, west and east routers, port checks
// ------------------------------------------------------------------

// ------------------------------------------------------------------
// State
// ------------------------------------------------------------------

real         core_period = CORE_PERIOD_NS;
longint      edge_count = 0;
bit          mesh_checks = 0;

// core reset synchronizer, as the ports see it
logic        reset_first_n = 0;
logic        reset_second_n = 0;
int          reset_low_edges = 0;

// west router
logic [31:0] west_queue[$];
bit          west_presented = 0;
int          west_mode = WEST_STEADY;
int          west_rate = 256;
logic        west_ready_early = 0;
logic        west_ready_glitch = 0;
logic        rst_n_early = 0;
longint      west_count = 0;
longint      west_last_edge = 0;

// east router
logic [31:0] east_expected[$];
int          east_mode = EAST_HIGH;
int          east_rate = 256;
bit          east_toggle = 0;
bit          east_hold = 0;
logic [31:0] east_hold_data = 0;
longint      east_count = 0;
longint      east_last_edge = 0;
bit          loopback = 0;
logic [7:0]  loopback_queue[$];

// timed sweep
bit          timed_armed = 0;
bit          timed_active = 0;
longint      timed_barrier_edge = 0;
int          sweep_cycles_max = -1;
int          timed_sweeps = 0;

// update rate
bit          updates_armed = 0;
longint      updates_total = 0;
longint      updates_start = -1;
real         updates_per_cycle = -1.0;

// ------------------------------------------------------------------
// Core clock
// ------------------------------------------------------------------

// Outputs are sampled just before each rising edge and inputs change a
// quarter period after it, so every transfer is decided on settled values.
initial begin : core_clock
  wait (clocks_ready);
  forever begin
    #(core_period / 2.0);
    mesh_sample();
    reset_edge();
    clk = 1'b1;
    edge_count++;
    #(core_period / 4.0);
    mesh_drive_glitch();
    #(core_period / 16.0);
    mesh_drive();
    #(core_period * 3.0 / 16.0);
    clk = 1'b0;
  end
end

// The core enters and leaves reset at the second rising edge after rst_n
// changes, so rst_n is sampled here at each edge as the synchronizer does.
function automatic void reset_edge();
  reset_second_n = reset_first_n;
  reset_first_n = rst_n;
  if (!rst_n)
    reset_low_edges++;
endfunction

initial begin : reset_length
  forever begin
    @(negedge rst_n);
    reset_low_edges = 0;
    @(posedge rst_n);
    if (clocks_ready && reset_low_edges < CORE_RESET_EDGES_MIN)
      fail($sformatf("rst_n low for %0d rising edges of clk, at least %0d needed", reset_low_edges,
                     CORE_RESET_EDGES_MIN));
  end
end

// ------------------------------------------------------------------
// Drive
// ------------------------------------------------------------------

function automatic bit chance(input int rate);
  return int'($urandom_range(255, 0)) < rate;
endfunction

// West inputs first take the opposite valid and random data, so that a
// west_ready that follows them inside the cycle is caught.
function automatic void mesh_drive_glitch();
  west_ready_early = west_ready;
  rst_n_early = rst_n;
  west_valid = ~west_presented;
  west_data = $urandom;
endfunction

function automatic void mesh_drive();
  west_ready_glitch = west_ready;
  if (!west_presented && west_queue.size() > 0) begin
    if (west_mode == WEST_STEADY || chance(west_rate))
      west_presented = 1'b1;
  end
  west_valid = west_presented;
  west_data = west_presented ? west_queue[0] : $urandom;

  case (east_mode)
    EAST_HIGH:   east_ready = 1'b1;
    EAST_LOW:    east_ready = 1'b0;
    EAST_TOGGLE: begin
      east_toggle = ~east_toggle;
      east_ready = east_toggle;
    end
    default:     east_ready = chance(east_rate);
  endcase
endfunction

// ------------------------------------------------------------------
// Sample
// ------------------------------------------------------------------

function automatic void mesh_sample();
  longint next_edge;
  next_edge = edge_count + 1;
  if (!mesh_checks)
    return;

  // ports in core reset
  if (!reset_second_n) begin
    if (west_ready)
      fail("west_ready high in core reset");
    if (east_valid || east_data !== 32'h0)
      fail("east_valid or east_data not clear in core reset");
    east_hold = 1'b0;
    return;
  end

  // Until the reset is taken the ports still move, and what they move is
  // lost with the reset.
  if (!rst_n || !reset_first_n) begin
    if (west_valid && west_ready && west_presented) begin
      void'(west_queue.pop_front());
      west_presented = 1'b0;
    end
    east_hold = 1'b0;
    return;
  end

  // west_ready from a flop
  if (rst_n_early && (west_ready !== west_ready_early || west_ready !== west_ready_glitch))
    fail($sformatf("west_ready changed inside the cycle before edge %0d", next_edge));

  // west transfer
  if (west_valid && west_ready) begin
    if (!west_presented)
      fail("west handshake without a packet");
    west_transfer(west_queue.pop_front(), next_edge);
    west_presented = 1'b0;
  end

  // east presentation and hold
  if (east_hold) begin
    if (!east_valid)
      fail($sformatf("east_valid fell without a transfer before edge %0d", next_edge));
    else if (east_data !== east_hold_data)
      fail($sformatf("east_data changed from %h to %h while held", east_hold_data, east_data));
  end else if (east_valid) begin
    east_present(east_data, edge_count);
  end

  // east transfer
  if (east_valid && east_ready) begin
    east_transfer(east_data, next_edge);
    east_hold = 1'b0;
  end else begin
    east_hold = east_valid;
    east_hold_data = east_data;
  end
endfunction

// ------------------------------------------------------------------
// Transfers
// ------------------------------------------------------------------

function automatic void west_transfer(input logic [31:0] packet, input longint handshake);
  west_count++;
  west_last_edge = handshake;

  if (timed_armed && packet[31:30] == 2'b01) begin
    timed_armed = 1'b0;
    timed_active = 1'b1;
    timed_barrier_edge = handshake;
  end

  if (updates_armed) begin
    if (updates_start < 0)
      updates_start = handshake;
    if (packet[31:30] == 2'b01) begin
      updates_armed = 1'b0;
      updates_per_cycle = real'(updates_total) / real'(handshake - updates_start);
      $display("stream of %0d updates from edge %0d to edge %0d", updates_total, updates_start,
               handshake);
    end
  end
endfunction

// Presentation edge is the edge that set east_valid with this packet.
function automatic void east_present(input logic [31:0] packet, input longint presented);
  longint due;
  int pair;
  if (!timed_active)
    return;
  if (!east_ready)
    fail("east_ready low during a timed sweep");

  if (packet[31:30] == 2'b10) begin
    pair = int'(packet[15:8]);
    due = timed_barrier_edge + BARRIER_TO_READ + pair + READ_TO_EAST;
    if (presented != due)
      fail($sformatf("pair %0d presented at edge B+%0d, expected B+%0d", pair,
                     presented - timed_barrier_edge, due - timed_barrier_edge));
  end else if (packet[31:30] == 2'b01) begin
    if (presented > timed_barrier_edge + BARRIER_PRESENT_MAX)
      fail($sformatf("barrier presented at edge B+%0d, limit B+%0d",
                     presented - timed_barrier_edge, BARRIER_PRESENT_MAX));
  end
endfunction

function automatic void east_transfer(input logic [31:0] packet, input longint handshake);
  logic [31:0] expected;
  int cycles;
  if (east_expected.size() == 0) begin
    fail($sformatf("unexpected east packet %h at edge %0d", packet, handshake));
    return;
  end
  expected = east_expected.pop_front();
  if (packet !== expected)
    fail($sformatf("east packet %h at edge %0d, expected %h", packet, handshake, expected));
  east_count++;
  east_last_edge = handshake;

  // The router turns pair k, mask bit b into axon (2k + b) mod 256.
  if (loopback && packet[31:30] == 2'b10) begin
    if (packet[0])
      loopback_queue.push_back({packet[14:8], 1'b0});
    if (packet[1])
      loopback_queue.push_back({packet[14:8], 1'b1});
  end

  if (timed_active && packet[31:30] == 2'b01) begin
    timed_active = 1'b0;
    cycles = int'(handshake - timed_barrier_edge);
    timed_sweeps++;
    if (cycles > sweep_cycles_max)
      sweep_cycles_max = cycles;
    if (cycles > SWEEP_CYCLES_MAX)
      fail($sformatf("sweep took %0d cycles, limit %0d", cycles, SWEEP_CYCLES_MAX));
  end
endfunction

// ------------------------------------------------------------------
// Waits
// ------------------------------------------------------------------

task automatic wait_core_cycles(input longint cycles);
  repeat (cycles) @(posedge clk);
endtask

task automatic wait_west_empty();
  longint start;
  start = edge_count;
  while (west_queue.size() > 0) begin
    @(posedge clk);
    if (edge_count - max_edge(start, west_last_edge) > PROGRESS_CYCLES)
      fail($sformatf("west port took no packet for %0d cycles", PROGRESS_CYCLES));
  end
endtask

task automatic wait_mesh_sync();
  longint start;
  start = edge_count;
  while (west_queue.size() > 0 || east_expected.size() > 0) begin
    @(posedge clk);
    if (edge_count - max_edge(start, max_edge(west_last_edge, east_last_edge)) > PROGRESS_CYCLES)
      fail($sformatf("no progress for %0d cycles, %0d west packets and %0d east packets left",
                     PROGRESS_CYCLES, west_queue.size(), east_expected.size()));
  end
endtask

function automatic longint max_edge(input longint first, input longint second);
  return first > second ? first : second;
endfunction

function automatic void mesh_flush();
  west_queue.delete();
  west_presented = 1'b0;
  east_expected.delete();
  east_hold = 1'b0;
  timed_armed = 1'b0;
  timed_active = 1'b0;
  updates_armed = 1'b0;
endfunction
