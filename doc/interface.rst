=================================
Neurosynaptic Core Tile Interface
=================================

1. Ports
========

The tile connects to the west and east routers of the spike mesh, to the
configuration ring and to the scan controller through the ports below. All
outputs come from flops, except ``scan_out``, which the chains drive after
stitching and the RTL ties to 0.

==================  ===  =====  ============  ===================================
Port                Dir  Width  Clock         Description
==================  ===  =====  ============  ===================================
``clk``             in   1                    Core clock, 13.157 ns (12.658 ns
                                              in the ECO revision)
``rst_n``           in   1      async         Core reset, active low
``ring_clk``        in   1                    Ring clock, 50 ns, asynchronous
``ring_rst_n``      in   1      async         Ring reset, active low
``west_data``       in   32     ``clk``       Packet from the west router
``west_valid``      in   1      ``clk``       West packet valid
``west_ready``      out  1      ``clk``       Tile can take a west packet
``east_data``       out  32     ``clk``       Packet to the east router
``east_valid``      out  1      ``clk``       East packet valid
``east_ready``      in   1      ``clk``       Router can take an east packet
``ring_in_data``    in   8      ``ring_clk``  Ring byte from the previous stage
``ring_in_valid``   in   1      ``ring_clk``  Ring byte valid
``ring_out_data``   out  8      ``ring_clk``  Ring byte to the next stage
``ring_out_valid``  out  1      ``ring_clk``  Ring byte valid
``scan_en``         in   1                    Shift enable, clock gate test
                                              enable
``scan_in``         in   8      ``clk``,      Chains 0 to 6 on ``clk``,
                                ``ring_clk``  chain 7 on ``ring_clk``
``scan_out``        out  8      ``clk``,      Chain outputs
                                ``ring_clk``
==================  ===  =====  ============  ===================================

The parameter ``SCATTER_QUEUE_DEPTH`` sets the places of each bank queue
(Specification, section 7.2). It changes throughput only, not the behaviour
at the ports.

In this document "edge N" is a rising edge of ``clk``. A transfer on a
valid and ready port happens at an edge where both are high. A flop set at
edge N is visible on its output during the cycle after edge N.

2. Mesh packets
===============

A mesh packet is 32 bits wide and carries its type in bits [31:30]. The
west port accepts the packets below.

=======  ===========  ========================================================
Type     Name         Layout and handling
=======  ===========  ========================================================
2'b00    axon spike   [7:0] axon index, [29:8] ignored
2'b01    barrier      [29:0] ignored, ends the integrate phase of the step
2'b10    illegal      Taken into the input buffer and dropped at its head
                      without entering the FIFO, ERRORS incremented
                      (saturating at 255)
2'b11    illegal      As type 2'b10
=======  ===========  ========================================================

The east port sends the packets below. Each carries the value that TILE_ID
holds at the edge at which the packet is loaded into the east register.

=======  ================  =====================================================
Type     Name              Layout
=======  ================  =====================================================
2'b10    compartment       [29:24] 0, [23:16] tile identifier, [15:8] pair index
         spike             k, [7:2] 0, [1:0] spike mask (bit 0 for compartment
                           2k, bit 1 for 2k+1)
2'b01    barrier           [29:24] 0, [23:16] tile identifier, [15:0] number of
                           the time step that ended, the value of TIME_STEP
                           before the sweep's step advance
=======  ================  =====================================================

3. Flow control and order
=========================

3.1 West port
-------------

``west_ready`` comes from a flop and does not depend on ``west_valid`` or
``west_data`` in the same cycle. It is high when run is set and the two-entry
input buffer will have a free entry in the next cycle, as computed from
registered state. It is low in core reset, while run is clear and while
CONTROL.clear reads 1. A packet is taken at each edge at which
``west_valid`` and ``west_ready`` are both high, and each legal packet taken
is handled. The tile does not require ``west_valid`` to stay high until a
transfer.

Axon spikes and barriers are handled in the order of arrival. Packets that
arrive during a sweep wait in the input buffer and the FIFO until the step
has advanced. Legal packets still in the input buffer or FIFO when run is
cleared stay there until run is set again. An illegal packet is dropped at
the head of the input buffer whether run is set or clear.

3.2 East port
-------------

``east_valid`` and ``east_data`` come from flops. ``east_valid`` does not
wait for ``east_ready``. The east register is loaded whenever it is empty or
its packet is taken. A packet is presented until it is taken, without change,
and ``east_valid`` never falls without a transfer, except at the assertion of
the core reset. ``east_ready`` is used in the cycle of the transfer and is not
registered, so it may change in any cycle. With ``east_ready`` held high the
port sends one packet per cycle, except in a cycle in which the pending
vector's group buffer is loaded while the egress queue is empty
(Specification, section 3.6).

Within one time step the east port sends the compartment spike packets in
ascending pair index, then one barrier. A pair with no spike sends no packet,
and each sweep sends its barrier, even with no spike. No packet of step n+1
comes before the barrier of step n. The edges at which the packets are
presented are given in the Neurosynaptic Core Tile Specification, sections
3.4 and 3.5. The sweep does not wait for ``east_ready``. Spikes that cannot
leave at once wait in the egress queue and the pending vector and leave in
the same order.

4. Configuration ring
=====================

4.1 Framing
-----------

The ring carries bytes on ``ring_clk``. A packet is a run of bytes on
consecutive cycles with ``ring_in_valid`` high, and a cycle with
``ring_in_valid`` low ends it. Byte 0 is the header, with the hop count in
bits [7:4] and the opcode in bits [3:0]. A stage takes a packet, to forward or
to consume it, only if ``ring_in_valid`` was low in the ring cycle before its
first byte. Multi-byte fields are sent most significant byte first. The
packets are given below.

=========  ==========  =====  ===========================================================
Opcode     Name        Bytes  Layout
=========  ==========  =====  ===========================================================
1          WRITE       8      header, target, addr_hi, addr_lo, d[31:24], d[23:16],
                              d[15:8], d[7:0]
2          READ        4      header, target, addr_hi, addr_lo
3          RESPONSE    6      header (0x03), status, d[31:24], d[23:16], d[15:8], d[7:0]
=========  ==========  =====  ===========================================================

4.2 Forwarding and consumption
------------------------------

Each stage handles a packet it takes as follows.

==========================  =====================================================
Packet                      Handling
==========================  =====================================================
RESPONSE, any hop count     Forwarded unchanged
Other, hop count not 0      Forwarded one ring cycle later, with the hop count
                            decreased by 1 and the other bytes unchanged
Other, hop count 0          Consumed, not forwarded
==========================  =====================================================

A consumed WRITE or READ with at least its listed number of bytes becomes one
command to the core, and bytes beyond that number are ignored. A consumed
WRITE or READ that is shorter is discarded with no response. A consumed packet
with an opcode other than 1, 2 or 3 needs only its header, and it gets a
response with status BAD_OPCODE.

4.3 Responses
-------------

Each command gets one RESPONSE, sent on ``ring_out`` after the core has
answered, as six consecutive bytes followed by a cycle with valid low. A READ
returns the word read. A WRITE, and a command with any status other than OK,
returns data 0. The time to the response depends on the phase of the two
clocks. At the clock periods of the Specification, section 2, the next stage
samples the first byte of the response at most 8 rising edges of
``ring_clk`` after the tile sampled the command's last byte, unless the
response waits for a forwarded packet. The statuses are given below.

======  ===========  ==========================================================
Code    Name         Meaning
======  ===========  ==========================================================
0x00    OK           Access done
0x01    BUSY         Access refused by the rules of section 5.3, nothing changed
0x02    RESET        Core domain in reset (section 6.1)
0x03    BAD_ADDRESS  Target above 10, or address beyond the target's words
0x04    BAD_OPCODE   Opcode other than 1, 2 or 3 in a consumed packet
======  ===========  ==========================================================

The ring stage gives BAD_OPCODE whatever the state of the core. For a WRITE
or READ to which more than one status applies, RESET is given first, then
BAD_ADDRESS, then BUSY.

The ring master sends one command at a time on the whole ring. It sends the
next command only after the response to the last one has come round.

5. Registers and memories
=========================

5.1 Targets
-----------

A command addresses a target and a word address, {addr_hi, addr_lo}. The
targets and the layout of their words as seen over the ring are given below.
Unused bits read 0 and are ignored on a write.

======  =================  =====  ====================  ================================
Target  Content            Words  Address               Word
======  =================  =====  ====================  ================================
0       ``axon_map_ram``   256    Axon index            Axon descriptor (Specification,
                                                        section 4.1)
1       ``synapse_ram0``   512    Synapse word          Bits [31:0] of the synapse word
                                                        (Specification, section 4.2)
2       ``synapse_ram1``   512    Synapse word          Bits [63:32] of the synapse word
3 to 6  ``accum_ram0``     512    {c[8:2], slot[2:1]}   [15:0] slot[0] = 0, [31:16]
        to ``accum_ram3``         for bank c[1:0] =     slot[0] = 1, signed sums
                                  target - 3
7       ``state_ram0``     256    c[8:1], even c        [13:0] u, [27:14] v, [31:28]
                                                        profile index
8       ``state_ram1``     256    c[8:1], odd c         As target 7
9       Profile table      32     2p and 2p+1 for       2p: [11:0] dv, [23:12] du.
                                  profile p             2p+1: [13:0] bias, [27:14]
                                                        threshold
10      Control registers  5      Section 5.2           Section 5.2
======  =================  =====  ====================  ================================

5.2 Control registers
---------------------

The control registers of target 10 are given below. CONTROL, TILE_ID,
TIME_STEP and ERRORS reset to 0, and STATUS reads 1.

=======  ============  ======  ====================================================
Address  Name          Access  Bits
=======  ============  ======  ====================================================
0        CONTROL       R/W     [0] run, [1] clear
1        TILE_ID       R/W     [7:0] tile identifier
2        TIME_STEP     R/W     [15:0] current time step
3        ERRORS        R/W     [7:0] illegal west packets, saturating at 255
4        STATUS        R       [0] idle, [1] sweep active, [2] clear active
=======  ============  ======  ====================================================

Run allows the west port to take packets and a barrier to be consumed.
Writing clear as 1 with run as 0 requests a clear of all accumulator and
state words to 0. The clear starts once no sweep is active and the integrate
pipeline is empty, and takes 512 cycles. CONTROL.clear and STATUS[2] read 1
from the write until the clear is done. A clear also sets the profile index of
all compartments to 0.

STATUS.idle is 1 when the input buffer, the FIFO and all pipelines are empty
and no sweep or clear is active. The egress queue and the pending vector do
not count, so spike packets and the barrier of the last sweep can still wait
on the east port while STATUS.idle reads 1. Any write to ERRORS clears it,
whatever the data. A write to STATUS is ignored and gets status OK.

5.3 Access rules
----------------

The core serves or refuses a command by the rules below.

=================================================  ============================
Command                                            Outcome
=================================================  ============================
Targets 0 to 9, run clear and STATUS.idle 1        Served
Targets 0 to 9, otherwise                          BUSY
Target 10, except the cases below                  Served
TIME_STEP write while run is set and no clear is   BUSY
pending or running
TIME_STEP write while run is set and a clear is    Served
pending or running
TIME_STEP write during a sweep, with run clear or  Served, and the sweep's end
a clear pending                                    adds 1 to the written value
                                                   unless the write falls on
                                                   that edge
CONTROL write with run and clear both 1            Run set, clear ignored, OK
CONTROL write of clear while a clear is pending    No second clear, run takes
or running                                         the written value, OK
CONTROL write setting run while a clear is         Run set, the datapath stays
pending or running                                 stopped until the clear is
                                                   done, OK
=================================================  ============================

6. Resets
=========

Each domain can be reset alone. No port takes a transfer while the logic
behind it is in reset. At power-up the ring reset must take effect before
the core reset is released (Integration Notes, section 5). The ports during
each reset are given below.

====================  ===============================  ===============================
Port                  Core reset alone                 Ring reset alone
====================  ===============================  ===============================
``west_ready``        Low from the second rising       Unchanged
                      edge of ``clk`` after ``rst_n``
                      falls, and until run is set
                      again
``east_valid``,       Cleared to 0 from that edge, a   Unchanged
``east_data``         packet being presented is lost
``ring_out_valid``,   Forwarding and responses go on   0 from the second rising edge
``ring_out_data``                                      of ``ring_clk`` after
                                                       ``ring_rst_n`` falls, a packet
                                                       being sent ends early
``ring_in_*``         Taken as usual                   Dropped from that edge
====================  ===============================  ===============================

6.1 Core reset alone
--------------------

The core domain enters reset at the second rising edge of ``clk`` after
``rst_n`` falls and leaves it at the second rising edge after ``rst_n``
rises (one edge later where ``rst_n`` changes inside the synchronizer's
setup and hold window), so ``rst_n`` must be low for at least three rising edges of a running
``clk``. An SRAM access latched at or before the edge at which the reset
takes effect completes, and none is latched after it. The reset clears CONTROL, TILE_ID, TIME_STEP, ERRORS and the
profile table, and empties the input buffer, the FIFO, the pipelines, the
egress queue and the pending vector. The contents of the nine SRAMs and the
state of the ring stage survive.

While the core is in reset the ring keeps forwarding, and a command consumed
in that time gets status RESET. A command that is under way when the reset is
asserted also gets RESET, unless the core had already answered it. Its access
has then either been done completely or not at all, so a master that needs to
know reads the word back.

The core reports its state to the ring through a flag and a two-flop
synchronizer. The core raises the flag at the third rising edge of ``clk``
after ``rst_n`` rises, or later while the ring's request is still high, and
the ring stage sees it two rising edges of ``ring_clk`` later. A command
whose last byte arrives before then gets RESET, and a later one is served.
At the clock periods of the Specification, section 2, a command whose last
byte arrives three ring cycles or more after ``rst_n`` rises is served.
Because the core waits to see the request low before it takes a new one, a
request raised before the reset is not executed late.

The accumulators may hold partial sums of the step that was cut, a clear cut
by the reset leaves them partly cleared, and the first sweep after the reset
reads slot 1 with TIME_STEP at 0. Before run is set again the master writes
CONTROL.clear with run 0 and waits until CONTROL.clear reads 0. It then
writes the state words (whose profile index the clear has set to 0), the
profile table, TILE_ID and TIME_STEP, and sets run.
Where the state must be kept, the master writes the 2,048 accumulator words
to 0 over targets 3 to 6 instead of using clear. The west port takes its
first packet once run is set.

6.2 Ring reset alone
--------------------

The ring stage enters reset at the second rising edge of ``ring_clk`` after
``ring_rst_n`` falls and leaves it at the second rising edge after
``ring_rst_n`` rises (one edge later where ``ring_rst_n`` changes inside the
synchronizer's setup and hold window), so ``ring_rst_n`` must be low for at
least three rising edges of a running ``ring_clk``.

Forwarding and responses go on up to the edge at which the reset takes
effect. From that edge ``ring_out_valid`` and ``ring_out_data`` are 0, and
the next stage samples 0 from the third rising edge after ``ring_rst_n``
falls until the stage sends again after the release. A packet being sent on
``ring_out`` ends early at that edge, and if it is then shorter than its
opcode needs, the stage that consumes it discards it.

The ring stage samples ``ring_in_valid`` during the reset too, and takes a
packet only if valid was low in the cycle before its first byte. The
earliest first byte that it takes after the release is therefore the one
sampled at the third rising edge after ``ring_rst_n`` rises, with valid low
at the second. Bytes sampled in the reset are dropped, and a packet under
way when the reset ends is dropped whole.

The core runs on and its state survives. A command that was crossing to the
core completes there or was never started, and no SRAM word is written in
part. Its response is lost. After the reset the ring stage waits to see the
core's acknowledge low before it raises a new request.

7. Meeting requests
===================

The outcome wherever two requests can meet on one address or resource is
given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two entries of one word on one compartment and slot
     - Order free. The result differs only when a partial sum saturates with
       weights of both signs.
   * - Updates at distances 1 to 3 on one accumulator word
     - Forwarded from the sum register and its two copies, never stalled
       (Specification, section 3.3).
   * - More requests for one bank queue than free places
     - Round-robin grant among the lanes. The others retry in the next cycle,
       and the word advances when all four entries are accepted.
   * - Configuration of a memory against the datapath
     - BUSY unless run is clear and STATUS.idle is 1.
   * - CONTROL write with run and clear together
     - Run set, clear ignored, status OK.
   * - TIME_STEP write with run set
     - BUSY and TIME_STEP unchanged, unless a clear is pending or running.
       The write is then served as with run clear.
   * - TIME_STEP write with run clear while a sweep ends
     - The write is served. The step advance at the end of the sweep adds 1
       to the written value, and a write on the edge of the advance wins.
   * - TIME_STEP write with run clear while a list is still walked
     - Each entry takes its slot from the old or the new value.
   * - Clear requested while a sweep or integration runs
     - The clear starts once the sweep has ended and the integrate pipeline is
       empty.
   * - Sweep read and clear on one bank
     - The clear is latched one edge after the read, and so not on the edge
       of a read of the same word.
   * - Sweep state write and state read
     - Different words (pair k is written at its edge 8, while pair k+8 is
       read).
   * - Egress queue against the pending vector
     - After the first pair goes to the pending vector, all later spiking
       pairs of the sweep follow it. Pending pairs leave in ascending order
       after the queue, and the barrier leaves last.
   * - TILE_ID write while run is set
     - Each packet carries the value at the edge at which it enters the east
       register.
   * - ERRORS write and an illegal packet at one edge
     - The write wins and ERRORS reads 0.
   * - Ring packet arriving while a response is sent
     - Lost, as a protocol violation. The response is sent complete.
   * - Response ready while a packet is forwarded
     - The response waits until the forwarded packet has ended.
   * - Command for the tile while another is outstanding
     - Discarded with no response, as a protocol violation, from the last
       byte of the first command until the last byte of its response has
       been sent. A packet with a bad opcode is discarded in the same way.
       Packets for other stages are forwarded as usual.
