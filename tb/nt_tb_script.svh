// ------------------------------------------------------------------
// nt_tb_script.svh  Player of the generated run scripts
// ------------------------------------------------------------------

logic [63:0] script [0:SCRIPT_WORDS-1];
int          script_pc = 0;
bit          script_done = 0;

task automatic script_load(input string path);
  int handle;
  for (int i = 0; i < SCRIPT_WORDS; i++)
    script[i] = {OP_UNLOADED, 56'h0};
  handle = $fopen(path, "r");
  if (handle == 0) begin
    fail($sformatf("cannot open %s", path));
    return;
  end
  $fclose(handle);
  $readmemh(path, script);
  script_pc = 0;
endtask

// The player runs in one process, and play() hands it the script up to the
// next pause or its end.
bit          play_request = 0;

initial begin : script_player
  forever begin
    wait (play_request);
    play_section();
    play_request = 1'b0;
  end
end

task automatic play();
  play_request = 1'b1;
  wait (!play_request);
endtask

task automatic play_section();
  logic [63:0] word;
  logic [7:0]  op;
  logic [7:0]  target;
  logic [15:0] address;
  logic [31:0] data;
  forever begin
    if (script_pc >= SCRIPT_WORDS) begin
      fail("script ran past its memory");
      return;
    end
    word = script[script_pc];
    script_pc++;
    op = word[63:56];
    target = word[55:48];
    address = word[47:32];
    data = word[31:0];

    case (op)
      OP_END: begin
        script_done = 1'b1;
        return;
      end
      OP_PAUSE:
        return;
      OP_POLL:
        ring_poll(target, address, data[31:16], data[15:0]);
      OP_WEST:
        west_queue.push_back(data);
      OP_EAST:
        east_expected.push_back(data);
      OP_SYNC:
        wait_mesh_sync();
      OP_WEST_SYNC:
        wait_west_empty();
      OP_TIMED: begin
        if (east_mode != EAST_HIGH)
          fail("timed sweep without east_ready high");
        timed_armed = 1'b1;
      end
      OP_EAST_MODE: begin
        east_mode = int'(target);
        east_rate = int'(address);
      end
      OP_WEST_MODE: begin
        west_mode = int'(target);
        west_rate = int'(address);
      end
      OP_WAIT:
        wait_core_cycles(longint'(data));
      OP_UPDATES: begin
        updates_armed = 1'b1;
        updates_total = longint'(data);
        updates_start = -1;
      end
      OP_LOOPBACK:
        loopback = target[0];
      default: begin
        if (op[7:4] == OP_WRITE[7:4] || op[7:4] == OP_READ[7:4])
          ring_check(op[7:4] == OP_WRITE[7:4], target, address, data, {4'h0, op[3:0]});
        else begin
          fail($sformatf("bad script word %h at %0d", word, script_pc - 1));
          return;
        end
      end
    endcase
  end
endtask
