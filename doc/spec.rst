=====================================
Neurosynaptic Core Tile Specification
=====================================

1. The tile on the mesh
=======================

The neurosynaptic core tile (``neuro_tile``) is one of the eight tiles of a
neuromorphic research chip in the SkyWater 130 nm process, built with the
sky130hd cells and nine SRAM macros. It holds 512 current-based leaky
integrate-and-fire compartments. Axon spikes from the chip's spike mesh enter
on the west port, are looked up in a synapse map and add weighted currents
into per-compartment accumulators. A barrier packet ends each time step, after
which the tile updates all compartments and sends the spikes of the step on
the east port, followed by a barrier. A daisy-chained 8-bit
configuration ring on a separate clock loads and reads back all memories and
register.

The compartment model, the synaptic delays, the compressed sparse and dense
synapse lists and the barrier-synchronized time steps follow the approach of
"Loihi: A Neuromorphic Manycore Processor" (presentation, Neuromorphic
Computing Lab, Intel Labs), slide 4 (mesh operation) and slide 5 (core
architecture). On-chip learning and asynchronous logic are left out.

The main figures of the tile are listed below. The ports, packets and
registers are given in the Neurosynaptic Core Tile Interface.

==============  ========================================================
Item            Value
==============  ========================================================
Compartments    512, in 256 pairs (2k, 2k+1)
Axons           256
Synapse memory  512 words of 64 bits (2,048 sparse or 4,096 dense entries)
Delay slots     8 per compartment, 16-bit saturating sums
Profiles        16
Peak rate       4 synaptic updates per cycle
Sustained rate  at least 2.5 updates per cycle on uniform random fanout
Sweep           269 cycles to the barrier on the east port (limit 279)
Spike latency   9 edges from accumulator read to ``east_valid``
Core clock      76 MHz base, 79 MHz after ECO, at ss, 1.60 V, 100 C
Ring clock      20 MHz, asynchronous to the core clock
Size            about 35,000 cells and 9 SRAM macros, core 2.92 x 2.09 mm
==============  ========================================================

Two revisions are delivered. The 76 MHz revision goes to the first tapeout.
The 79 MHz revision is made from its routed database by a timing ECO alone
(section 12) and goes to the next stepping, once the mesh router is approved
at that rate.

The specification precedes the RTL, so no figure here has been measured.
Cell counts, path delays and SRAM timing are estimates until the first
synthesis and layout, and the run records replace them as they come.

2. Clocks, resets and modes
===========================

The tile has two clock domains. The core domain runs on ``clk`` and holds
the whole datapath. The ring domain runs on ``ring_clk`` and holds only the
ring stage. The clock periods of each mode are given below.

========  ==========  =================  ================  ===========
Clock     Mode        Base (ns)          ECO (ns)          Source
========  ==========  =================  ================  ===========
clk       functional  13.157 (76 MHz)    12.658 (79 MHz)   north pin
ring_clk  functional  50.0 (20 MHz)      50.0              north pin
both      scan shift  40.0 (25 MHz)      40.0              north pins
========  ==========  =================  ================  ===========

The setup uncertainty is 0.4 ns and the hold uncertainty 50 ps for both
clocks in both modes. The two clocks are asynchronous. The only signals that
cross between them are the request and acknowledge of the configuration
handshake and the core's ``core_alive`` flag, each through a two-flop
synchronizer, and the command and response words, which are held stable while
they are sampled. The crossing paths are bounded by a maximum delay of
12.658 ns.

Each domain has its own reset. ``rst_n`` and ``ring_rst_n`` are active low,
assert asynchronously and are released through a two-flop synchronizer on the
domain's clock, so a domain leaves reset at the second rising edge of its
clock after its reset pin rises. A reset of one domain alone leaves the other
running, as the Interface, section 6 describes.

The tile has two modes. In functional mode ``scan_en`` is low. In scan shift
mode ``scan_en`` is high, both clocks run at 25 MHz, the clock gates are
held open by its test enable and the eight scan chains shift (section 10).

3. Units and pipeline
=====================

3.1 Units
---------

The data flow runs from west to east. The units are listed below in the
order of the flow, with the cell counts planned before synthesis.

======================  =========================================  ===============  ======
Unit                    Function                                   Memories         Cells
======================  =========================================  ===============  ======
Ingress                 Input buffer (2), FIFO (4), packet decode                   1,000
Axon lookup             List descriptor of each axon spike         axon_map_ram     800
Synapse fetch           Walks the list, one 64-bit word per cycle  synapse_ram0, 1  1,200
Unpack lanes (4)        Decode entries, scale weights, form slot                    3,500
Scatter                 4x4 crossbar, bank queues, round-robin                      10,000
Accumulator banks (4)   One read-modify-write per cycle each       accum_ram0 to 3  4,800
Compartment update (2)  Decay, integrate, threshold, state write   state_ram0, 1    7,000
Profile table           16 profiles in flops, two read ports                        3,000
Egress                  Pair packets, queue, pending vector                         2,700
Configuration ring      Ring stage, decode, handshake to the core                   2,000
Control                 Run bit, phases, time steps                                 500
======================  =========================================  ===============  ======

In the RTL, ``nt_integrate`` holds the units from the ingress to the
accumulator banks, ``nt_sweep`` holds the control, the update pipelines, the
profile table and the egress, ``nt_config_port`` holds the core side of the
handshake and ``nt_ring_stage`` the ring domain. SRAMs, clock gates and
synchronizers sit behind the wrappers ``nt_sram_256x32``, ``nt_sram_512x32``,
``nt_clock_gate``, ``nt_sync2`` and ``nt_reset_sync``.

3.2 Ingress, lookup and fetch
-----------------------------

The west port loads a two-entry input buffer, which feeds a four-entry FIFO.
The axon lookup reads the descriptor of the spike at the FIFO head from port 1
of ``axon_map_ram``, and the fetch walks its list, reading both synapse SRAMs
at one address to form a 64-bit word. The lookup of the next spike overlaps
the fetch of the current list, so consecutive lists follow with no idle
cycle. A list of length 0 is consumed with no update.

A sparse word carries four entries, one for each lane. A dense word carries
eight and takes two cycles, lane i taking byte i and then byte i+4. Entries at
an index at or beyond the list length are masked. The fetch reads ahead into a
small word buffer and issues a read only when its capture register is sure to
have room, because the SRAM output is not held after the cycle that follows
the read. No SRAM address depends combinationally on a queue's accept.

3.3 Accumulator read-modify-write
---------------------------------

Each of the four accumulator banks applies one update per cycle with no stall.
An update reads its word on port 1 and writes it back on port 0. The
accumulator word address is {c[8:2], slot[2:1]} and slot[0] selects the 16-bit
half. The steps of one update A are given below, where edge 0 is the edge at
which the SRAM latches A's read address.

========  ==============================================================
Edge      Update A
========  ==============================================================
before 0  Address on the port 1 pins, from the bank's issue register
0         SRAM latches the read address
0 to 1    Array read after the falling edge, ``dout1`` valid
1         Read register captures ``dout1``, one-hot select registered
1 to 2    Select, 16-bit prefix add, saturation
2         Sum register S1 holds A's word
2 to 3    S1 drives the address and the whole word on port 0
3         SRAM latches the write, S1 moves to S2
3 to 4    Array written after the falling edge
4         S2 moves to S3
5         A leaves S3
========  ==============================================================

Because the array is read and written after the falling edge, an update B
that follows A on the same word within three edges would read a stale word.
B therefore takes its operand from the register that holds A's word at B's
add, as given in the next table. The distance is counted in edges between
the two read edges, so bubbles between updates count.

==========  ===========  ==========================  ==================
Distance    B read edge  A at B's add (1 to 2 of B)  B's operand
==========  ===========  ==========================  ==================
1           1            S1, write not yet latched   S1, no read
2           2            S2, write latched at 3      S2, no read
3           3            S3, write latched at 3      S3, no read
4 or more   4 or later   array written               SRAM read data
==========  ===========  ==========================  ==================

When several stages hold the same word, the youngest wins (S1 before S2
before S3). Two rules follow from the table and bind the RTL:

* A bank issues no read for an update whose word matches one of the three
  before it. At distance 3 that read would be latched on the edge that latches
  A's write to the same word, which the macro leaves undefined and the SRAM
  wrapper's assertion rejects.
* The address compare is on the word, not the half, and S1 to S3 hold the
  whole 32-bit word as it stands after their update, which is written back
  with all four bytes enabled. An update without a read then still finds the
  other half of its word.

The compares use registered addresses and give registered one-hot selects.
The loop from S1 through the four-input select, the 16-bit prefix adder and the
saturation back to S1 is one full cycle, and it is one of the two paths that
set the clock (section 9).

3.4 Sweep
---------

A barrier at the FIFO head starts the update phase once run is set, the
integrate pipeline is idle and the barrier of the previous sweep has left the
east port. The sweep then takes one pair k = 0 to 255 per cycle and never
stalls. For a tile that is idle when the barrier arrives, the edges are as
follows, where B is the edge of the barrier's handshake on the west port.

==============  ===========================================================
Edge            Event
==============  ===========================================================
B               Barrier taken into the input buffer
B+1             Barrier at the FIFO head (``barrier_pending``)
B+2             Sweep starts, ``barrier_take`` pops the barrier
B+3             ``sweep_read`` high, pair 0 on the accumulator pins
B+4+k           Edge 0 of pair k, read address latched
B+5+k           Half of pair k cleared in its two banks
B+12+k          State of pair k written
B+13+k          Packet of pair k presented on east, if it spiked
B+260           Last clear (pair 255)
B+267           Last state write (pair 255)
B+268           Step becomes s+1, the FIFO resumes
B+269           Barrier presented on east (``east_valid`` set)
B+270           Barrier handshake on east, with ``east_ready`` high
==============  ===========================================================

Edges B+4+k, B+13+k and B+269 bind the RTL. The split from B to B+3 is the
planned one. The sweep length is 269 cycles from the west handshake to the
barrier on the east port, against the specification's limit of 279. The
testbench's figure ``sweep_cycles`` counts from handshake to handshake and
therefore reads 270 for this timing. The sweep does not depend on the number
of spikes, because a pair packet carries both compartments and spikes that
meet a full egress queue wait in the pending vector.

3.5 Spike latency
-----------------

Pipeline 0 updates compartment 2k and pipeline 1 compartment 2k+1, in step.
The stages of pair k are listed below from its edge 0. The budget is 9 edges
from edge 0 to ``east_valid`` while ``east_ready`` is high, for any spike.

=====  ================================================================
Edge   Stage
=====  ================================================================
0      Accumulator read latched (banks 2k[0] and 2k[0]+1), state read
       latched (word k of ``state_ram0`` and ``state_ram1``)
1      Sums and state words captured (``sweep_sum0``, ``sweep_sum1``),
       clear of the read halves latched
2      Profile of each compartment read from the table and registered
3      Decay multiplies, first stage
4      Decay products complete, input and bias added beside them
5      u' registered
6      v' sum registered
7      Threshold compare, v' reset on a spike, state word formed
8      State write latched, pair packet enters the egress
9      Packet loaded into the east register, ``east_valid`` set
=====  ================================================================

Consecutive spiking pairs give packets on consecutive cycles. A state write
(edge 8 of pair k) and a state read (edge 0 of pair k+8) are always on
different words.

3.6 Egress and the pending vector
---------------------------------

A pair that spikes sends one packet with its pair index and a two-bit mask.
A pair with no spike sends nothing. The east register is loaded from the
egress queue or, when the queue is empty, straight from the pipeline.
``east_ready`` drives the register's load enable and the queue's pop
directly, so no packet is lost or repeated when the router drops ready
in the cycle of a presentation.

A pair that meets a full egress queue sets its two bits in a 512-bit pending
vector. From then on in that sweep all later spiking pairs also go to the
vector, which keeps the ascending order. Once the queue has drained, the
pending pairs are sent in ascending pair order, and the barrier follows the
last of them. The sweep and the step advance do not wait for any of this.

4. Memories and word layouts
============================

The nine SRAMs are sky130 OpenRAM macros with one read-write port (port 0) and
one read port (port 1), each behind a wrapper. Their use is given below.

===============  =================================  =============  ============  =============
Instance         Macro                              Size (um)      Port 1        Port 0
===============  =================================  =============  ============  =============
axon_map_ram     sky130_sram_1kbyte_1rw1r_32x256_8  479.8 x 397.5  Lookup        Configuration
synapse_ram0, 1  sky130_sram_2kbyte_1rw1r_32x512_8  683.1 x 416.5  Fetch         Configuration
accum_ram0 to 3  sky130_sram_2kbyte_1rw1r_32x512_8  683.1 x 416.5  Update read,  Update write,
                                                                   sweep read    sweep clear,
                                                                                 configuration
state_ram0, 1    sky130_sram_1kbyte_1rw1r_32x256_8  479.8 x 397.5  Sweep read    Sweep write,
                                                                                 configuration
===============  =================================  =============  ============  =============

Each port latches its address at a rising edge. The array is read and
written after the following falling edge, and the read data is valid from
then until shortly after the next rising edge, where it must be captured. A
read latched on the edge that latches a write to the same address gives an
undefined result, and the wrappers hold an assertion that fails on it. The
macros' only timing view is typical, so the SRAM figures in this document are
an estimate (section 9).

4.1 Axon descriptor
-------------------

Each word of ``axon_map_ram`` describes the synapse list of one axon, as
follows.

=======  ==============  ==================================================
Bits     Field           Meaning
=======  ==============  ==================================================
[8:0]    base            First synapse word of the list
[18:9]   length          Number of entries, 0 to 1023
[19]     format          0 sparse, 1 dense
[22:20]  exponent        Weight exponent, 0 to 7
[31:23]  first           First compartment of a dense list
=======  ==============  ==================================================

4.2 Synapse words
-----------------

The synapse word W is {``synapse_ram1``, ``synapse_ram0``} at one address, 64
bits. Word addresses wrap modulo 512. The place of entry e of a list (e counts
from 0) is given below.

=======  ===========  ======  ==============================================
Format   Word of e    Lane    Place in the word
=======  ===========  ======  ==============================================
Sparse   base + e/4   e%4     Bits 16*(e%4)+15 to 16*(e%4)
Dense    base + e/8   e%4     Byte e%8, in the first cycle if e%8 < 4
=======  ===========  ======  ==============================================

The fields of each entry are given below.

=======  ======  ==========================================================
Format   Bits    Field
=======  ======  ==========================================================
Sparse   [15:7]  Compartment
Sparse   [6:3]   Weight, 4-bit signed
Sparse   [2:0]   Delay
Dense    [7:3]   Weight, 5-bit signed
Dense    [2:0]   Delay
=======  ======  ==========================================================

The compartment of a dense entry is (first + e) mod 512, so a dense run can
pass compartment 511 and continue at 0. Four consecutive dense entries always
address four different banks.

4.3 Accumulator and state words
-------------------------------

The bank of compartment c is c[1:0]. In ``accum_ram`` c[1:0], the word
{c[8:2], slot[2:1]} holds slot[0] = 0 in bits [15:0] and slot[0] = 1 in bits
[31:16], each a signed 16-bit sum. The state of compartment c is word c[8:1]
of ``state_ram0`` for even c and of ``state_ram1`` for odd c, with u in bits
[13:0], v in bits [27:14] and the profile index in bits [31:28]. The profile
table is held in flops. The bit layouts of the targets as seen over the
ring are given in the Interface, section 5.

5. Time steps and delay slots
=============================

The step counter is 16 bits wide, resets to 0 and wraps from 65535 to 0. A
time step s has an integrate phase and an update phase. In the integrate
phase each axon spike taken from the FIFO is looked up and its list walked,
and each entry (compartment c, weight w, delay d) adds its scaled weight into
accumulator (c, (s + 1 + d) mod 8). A barrier at the FIFO head ends the phase.

The update phase is the sweep of section 3.4. It reads and clears slot
(s + 1) mod 8 of all compartments, so an entry with delay d of a spike taken
in step s is applied in the sweep that ends step s + d. Delay 0 therefore
acts at the end of the current step. Slot s mod 8, which delay 7 uses, was
cleared by the previous sweep.

The FIFO is not read from the barrier until the step has advanced, because
entries taken during the sweep could land in the slot being read. Packets
that arrive meanwhile wait in the FIFO and the input buffer. The barrier sent
east carries the number s of the step that ended. A barrier is consumed only
while run is set.

Writing TIME_STEP moves the slot that the next sweep reads. Sums already in
the accumulators are then applied at other steps than they were meant for,
unless the new value equals the old one modulo 8 or the accumulators are
cleared.

The tile counts each axon spike that arrives before a barrier as part of the
current step. It sends all the spikes of a sweep ahead of its barrier, and no
spike of the next sweep before it. Merging the barriers of the eight tiles
into the barrier that each tile receives is the mesh's task.

6. Compartment arithmetic
=========================

All values are two's complement. The scaled weight of an entry is its signed
weight shifted left by the list's exponent, a signed 16-bit value that always
fits (from -2048 to 1920 for dense and -1024 to 896 for sparse entries).
Each update saturates its accumulator half as follows::

   sum' = clamp(sum + weight_scaled, -32768, 32767)

In the sweep each compartment is updated as follows, where input is the
accumulator sum of the slot read, ``>>>`` is an arithmetic right shift and
sat14 clamps to [-8192, 8191]::

   u'    = sat14(u - ((u * du) >>> 12) + input)
   v'    = sat14(v - ((v * dv) >>> 12) + u' + bias)
   spike = (v' >= threshold)
   if spike: v' = 0

The arithmetic shift rounds toward minus infinity, so a negative value loses
one more unit than a positive value of the same size. The intermediate sums
are formed in 18 bits, wide enough not to wrap before the saturation.
The compare takes v' as signed and the threshold as unsigned, so a threshold
above 8191 never fires and a threshold of 0 fires whenever v' is not negative.
The new state holds u', v' and the unchanged profile index. The values u and
v are 14-bit signed, input is 16-bit signed, du and dv are 12-bit unsigned (in
units of 1/4096), bias is 14-bit signed and threshold 14-bit unsigned.

The worked cases below fix the rounding and the saturation for the model and
the testbench.

=========================================  ==================================
Case                                       Result
=========================================  ==================================
u = 1000, du = 410, input = 0              u' = 1000 - 100 = 900
u = -1000, du = 410, input = 0             u' = -1000 + 101 = -899
v = 8000, dv = 0, u' = 300, bias = 0,      v' saturates at 8191 and fires,
threshold 8191                             then v' = 0
same with threshold 8192                   v' = 8191, no spike
sum = -32700, weight -16, exponent 7       sum' = -32768
=========================================  ==================================

Two entries that meet on one compartment and slot may be applied in either
order. With weights of one sign the result does not depend on it, and with
mixed signs it differs only when a partial sum saturates.

7. Scatter queues and their depth
=================================

Lane i sends its entry to bank c[1:0] through a 4x4 crossbar. Each bank has
one queue of ``SCATTER_QUEUE_DEPTH`` places, which accepts up to four entries
in a cycle, one from each lane. When a queue has fewer free places than
requests it grants the lanes in round-robin order, and the others retry in the
next cycle. The word in the lanes advances when all four of its entries have
been accepted. The queues sit with the lanes, so the crossbar and the grant
logic are local, and each queue head reaches its bank through one or two
register stages. A bank takes one update per cycle and gives no
backpressure.

The queues are the largest block of flops in the tile, so their depth sets
much of its area. The depth is 16 as planned. After the first synthesis it is
set to a value between the lowest depth at which the workload run measures
2.5 updates per cycle or more and 32. At a depth of 8 the sustained rate is
expected to fall to about 2.2. The figures in the following table come from
the first synthesis and the workload run at each depth.

=======  ==============  ==============  ===================  ===============
Depth    Scatter cells   Tile cells      Updates per cycle    Sweep cycles
=======  ==============  ==============  ===================  ===============
8
12
16
24
32
=======  ==============  ==============  ===================  ===============

The workload run is repeated at the depth chosen and at the next lower one in
the table, and both runs are recorded.

8. Floorplan
============

8.1 Outline and utilization
---------------------------

The outline is a rectangle 1.4 times as wide, west to east, as it is tall.
The starting utilization is 45%, measured as the sign-off check measures it
(standard cells, taps and macros over the core area) on the database after
the scan swap and tap insertion, before placement repair. The core area is
derived as follows.

=========================================  ===========
Item                                       Area (mm2)
=========================================  ===========
Standard cells after the scan swap         0.40
Tap cells                                  0.06
Six 2 kbyte macros (683.1 x 416.5 um)      1.71
Three 1 kbyte macros (479.8 x 397.5 um)    0.57
Total placed area                          2.74
Core area at 45% (2.74 / 0.45)             6.09
=========================================  ===========

With a width of 1.4 times the height, the core is 2.92 mm by 2.09 mm
(6.10 mm2, 44.9% utilization). The die adds a margin of 10.88 um on each side.
The outline is set from the first synthesis and frozen at RTL freeze.

8.2 Macro columns
-----------------

The macros stand in three columns that follow the data flow. All four macro faces
carry pins (port 0 data on the bottom face, port 0 control on the left,
port 1 data on the top and port 1 control on the right, with a few port 1
address pins and the 1 kbyte macro's ``clk0`` on the bottom), so each face,
including those at the column ends, has a placeable channel of at least
60 um, to which the 6 um halo of each macro is added. The placer is kept out
of narrower gaps by blockages. The floorplan takes the pin faces from the
macro LEF, and its script shares the space left over the minimum channels in
fixed proportions, so the figures below move slightly with the core size. The
planned widths from west to east, with the halos, are given below.

=============================  ==========  ===================================
Region                         Width (um)  Contents
=============================  ==========  ===================================
West channel                   201.7       Ingress, west pins at mid-height
West column                    683.1       ``axon_map_ram``, ``synapse_ram0``,
                                           ``synapse_ram1``
Lane channel                   391.2       Fetch word buffer, unpack lanes,
                                           scatter queues
Centre column                  683.1       ``accum_ram0`` to ``accum_ram3``
Update channel                 303.4       Update pipelines, profile table
East column                    479.8       ``state_ram0``, ``state_ram1``
East channel                   177.7       Egress, east pins at mid-height
Total                          2920.0
=============================  ==========  ===================================

The centre column stacks four 416.5 um banks in 2090 um, which leaves
423.8 um for its five horizontal channels. The end channels get the minimum
and the three inner channels share the rest. The banks stand in pairs whose
port 1 faces look at each other, so that the read data of banks 0 and 1 share
one channel and those of banks 2 and 3 another. The planned stack from the
south edge is given below.

=====================================  ===========  =========================
Row                                    Height (um)  Orientation
=====================================  ===========  =========================
End channel (port 0 of bank 3)         69.5
``accum_ram3``                         416.5        R0
Read channel of banks 3 and 2          95.0
``accum_ram2``                         416.5        MX
Write channel of banks 2 and 1         95.0
``accum_ram1``                         416.5        R0
Read channel of banks 1 and 0          95.0
``accum_ram0``                         416.5        MX
End channel (port 0 of bank 0)         69.5
=====================================  ===========  =========================

The lanes and the scatter queues sit at the height of the write channel, in
the middle of the bank column, so the four paths from the queues to the banks
are of similar length. In the west column the two synapse SRAMs face each
other on their port 1 faces at the same height, with ``axon_map_ram`` above
them. The capture flops of the ``dout0`` and ``dout1`` outputs sit within about
100 um of their pins, because the outputs drive at most 27.6 fF.

8.3 Pins and routing layers
---------------------------

The west and east ports sit at the middle of their edges on met3. The clocks,
resets, ring ports and scan ports sit on the north edge on met2 or met4, with
the ring input over the west half and the ring output over the east half.
Signals may use met1 to met5.

9. Clocking and timing budgets
==============================

9.1 Clock trees and gates
-------------------------

``clk`` drives about 4,500 flops and the 18 SRAM clock pins in one tree, with
the SRAM clock pins balanced to the flops. An early SRAM clock would help only
the half-cycle reads, which have slack to spare, and would take time from the
accumulator loop and the other paths into the SRAMs. ``ring_clk`` has a
small tree of its own. Clock gates use the kit's sdlclkp cell behind
``nt_clock_gate``, with the test enable tied to ``scan_en``, on the profile
table, the update pipelines and the scatter queues.

9.2 Budgets
-----------

The RTL is pipelined for the 79 MHz period, so that the base closes with
margin and the ECO needs only sizing and buffering. The half-cycle SRAM read
is budgeted as follows. The access time is the typical view's worst value
(0.529 ns) with a 10% derate, so these figures are estimates.

=============================================  ========  ========
Item (ns)                                      76 MHz    79 MHz
=============================================  ========  ========
Half period, from the falling edge             6.58      6.33
SRAM access time, derated                      0.58      0.58
Setup uncertainty                              0.40      0.40
Capture flop setup, slow corner                0.40      0.40
Left for the ``dout`` wire                     5.20      4.95
=============================================  ========  ========

The mesh ports have 45% of the period outside the tile (5.921 ns at 76 MHz,
5.696 ns at 79 MHz). The paths from the west pins to the input buffer and
from the east and ``west_ready`` flops to their pins therefore have 6.84 ns at
76 MHz and 6.56 ns at 79 MHz, less the delay or setup of the flop. For
``east_ready`` at the base the budget is 13.157 - 5.921 - 0.4 = 6.8 ns, which
covers a buffer tree to the 33 flops of the east register and the pop of the
egress queue (6.56 ns at 79 MHz). Ring ports have 20 ns outside the tile in both modes, which
leaves 29.6 ns of the 50 ns period. In scan shift mode the mesh and scan
ports have 18 ns (45% of 40 ns).

The two paths that set the clock are the accumulator loop of section 3.3 (a
four-input select, a 16-bit prefix adder and the saturation) and the scatter
accept and advance logic (free places, round-robin grant, word advance). Both
are estimated at about 8.5 to 9 ns at the slow corner, against 12.76 ns at
76 MHz and 12.26 ns at 79 MHz after the uncertainty. A ripple adder in the
loop would not close.

10. Scan
========

The flops are swapped for mux-D scan flops after the floorplan and stitched
by location after the first global placement. The chains are given below.

=======  ============  ===================================================
Chain    Clock         Flops
=======  ============  ===================================================
0 to 6   ``clk``       Core domain, balanced, about 640 flops each
7        ``ring_clk``  Ring domain
=======  ============  ===================================================

The flops of both reset synchronizers stay out of the chains, because a
shifted 0 in a synchronizer would reset its domain in mid-shift. No chain
ends on the first stage of a data synchronizer. ``scan_en`` gets a buffer
tree. In the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0. A
scan shift simulation moves a pattern through each chain of the routed
netlist.

11. Power grid and IR drop
==========================

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps.
The met5 straps cross the SRAMs and connect to their met4 rings, and the core
met4 straps stop at the macro halos.

The chip's limit is a static drop of 3% per rail (48 mV at 1.60 V), with
8 mW for each SRAM macro (72 mW for nine). The drops of the chip grid and the
tile grid add, so the limit is shared between them as given below. The split
is the project's assumption until chip integration confirms it. The tile
takes the larger share, because its current runs through met1 rails and the
macro rings, while the chip grid can widen its straps.

==============================================  =========  ===========
Part of the path                                Share      At 1.60 V
==============================================  =========  ===========
Chip grid, to the points where it joins the     1%         16 mV
tile
Tile grid, from those points to every cell and  2%         32 mV
macro pin
Total                                           3%         48 mV
==============================================  =========  ===========

The tile's IR-drop check is fed at the points where the chip grid joins the
tile, which are given in the tile's sign-off configuration, and it holds the
tile to its 2% share.

12. ECO revision
================

The 79 MHz revision is a scripted ECO on the routed database of the 76 MHz
base. The RTL, netlist, floorplan, macro placement and clock tree freeze with
the base, and its scripts stay as they are, so the base can always be
rebuilt. The ECO obeys the following rules.

* It resizes, adds and moves standard cells only.
* It touches at most 4% of the base's instances.
* It adds no flop and changes no clock buffer.
* Its netlist is proved equivalent to the frozen RTL.

Any change to the RTL or the tests that the ECO needs is kept as a patch that
the build applies to a copy. The ECO has a sign-off configuration of its own,
with the same limits, a ``[frozen]`` table and the ECO targets (a period of
12.658 ns, port budgets of 5.696 ns and the 4% bound). Each round records the
instances it touched and its timing figures.
