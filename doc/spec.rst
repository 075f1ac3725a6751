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
registers.

The compartment model, the synaptic delays, the compressed sparse and dense
synapse lists and the barrier-synchronized time steps follow the approach of
"Loihi: A Neuromorphic Manycore Processor" (presentation, Neuromorphic
Computing Lab, Intel Labs), slide 4 (mesh operation) and slide 5 (core
architecture). On-chip learning and asynchronous logic are left out.

The main figures of the tile are listed below. The ports, packets and
registers are given in the Neurosynaptic Core Tile Interface, and the pins,
supplies, port budgets and hand-off views in the Neurosynaptic Core Tile
Integration Notes.

==============  ============================================================
Item            Value
==============  ============================================================
Compartments    512, in 256 pairs (2k, 2k+1)
Axons           256
Synapse memory  512 words of 64 bits (2,048 sparse or 4,096 dense entries)
Delay slots     8 per compartment, 16-bit saturating sums
Profiles        16
Peak rate       4 synaptic updates per cycle
Sustained rate  At least 2.5 updates per cycle on uniform random fanout
                (3.72 measured at depth 24, Record 4)
Sweep           At most 279 cycles from the barrier's west handshake to its
                east handshake (270 measured, Record 4)
Spike latency   9 edges from accumulator read to ``east_valid``
Core clock      76 MHz base, 79 MHz after ECO, 95 MHz speed grade by ECO,
                at ss, 1.60 V, 100 C
Ring clock      20 MHz, asynchronous to the core clock
Size            23,839 cells after synthesis, 31,274 after placement and
                43,448 routed at depth 24 (Record 8), 9 SRAM macros, core
                2.888 x 2.056 mm (Record 8)
==============  ============================================================

Two revisions and one speed grade are delivered. The 76 MHz revision goes to
the first tapeout. The 79 MHz revision is made from its routed database by a
timing ECO alone (section 12) and goes to the next stepping, once the mesh
router is approved at that rate. The 95 MHz speed grade is made from the same
routed database by the ECO stage alone (section 12.1), for a mesh at that
rate.

Measured figures come from the run records and name the record that measured
them (Record N). The kit gives the SRAM macros a typical timing view only,
and their slow and fast views are estimates derived from the standard cells'
scaling between corners (section 9.4), so the figures that rest on SRAM
timing are estimates and are marked as such.

2. Clocks, resets and modes
===========================

The tile has two clock domains. The core domain runs on ``clk`` and holds
the whole datapath. The ring domain runs on ``ring_clk`` and holds only the
ring stage. The clock periods of each mode are given below.

========  ==========  =================  ================  ================  ===========
Clock     Mode        Base (ns)          ECO (ns)          Grade (ns)        Source
========  ==========  =================  ================  ================  ===========
clk       functional  13.157 (76 MHz)    12.658 (79 MHz)   10.526 (95 MHz)   north pin
ring_clk  functional  50.0 (20 MHz)      50.0              50.0              north pin
both      scan shift  40.0 (25 MHz)      40.0              40.0              north pins
========  ==========  =================  ================  ================  ===========

The setup uncertainty is 0.4 ns and the hold uncertainty 50 ps for both
clocks in both modes. The two clocks are asynchronous. The only signals that
cross between them are the request and acknowledge of the configuration
handshake and the core's ``core_alive`` flag, each through a two-flop
synchronizer, and the command and response words, which are held stable while
they are sampled. The crossing paths are bounded by a maximum delay of
12.658 ns in every configuration. At the grade's 10.526 ns that is more than
one core cycle, and still safe: the core takes a command word only after its
request has passed the two-flop synchronizer, two core cycles (21.05 ns)
after the word is launched.

Each domain has its own reset. ``rst_n`` and ``ring_rst_n`` are active low,
and each passes through a two-flop synchronizer that samples it on rising
edges of the domain's clock in both directions. A domain therefore enters
reset at the second rising edge of its clock after its reset pin falls and
leaves it at the second rising edge after the pin rises, or one edge later
where the pin changes inside the first flop's setup and hold window. Each
reset pin must stay low for at least three rising edges of a running clock.
Call the edge at which the core reset leaves its synchronizer E0. Every SRAM
wrapper ANDs both chip-select enables with the synchronized reset, and the
same reset gates the mesh outputs ``west_ready``, ``east_valid`` and
``east_data``. From E0 the selects rise and the mesh outputs fall along timed
data paths from the synchronizer's second flop, settled before E1. The last
access that any SRAM takes is the one it latches at E0, whose address, data
and enables were launched at the edge before and are whole. At E1 and every
later edge of the reset every select is high and both mesh ports are idle, so
the SRAMs latch nothing and no transfer takes place while the core registers
clear, and the SRAM contents that a core reset keeps are not disturbed. The
core registers clear through their clear and preset pins after E0, at times
that the gates make irrelevant outside the tile. Only their hold past E0 at
the SRAM inputs and the mesh outputs matters, and the project's reset timing
check judges it. At release the selects follow the enables again from the edge
at which the synchronizer rises, and every enable is then low until the core
starts work.

The ring outputs ``ring_out_valid`` and ``ring_out_data`` come straight from
the ring stage's registers, which the synchronized ring reset clears through
their clear pins. That path starts at the rising edge of ``ring_clk`` at
which the ring reset leaves its synchronizer, so the ring outputs change
only just after rising edges of ``ring_clk``, in a ring reset as at any
other time. Sign-off's timing does not follow clear pins to an output, so
the project's reset timing check times this path against the ring ports'
budgets, setup at the slow corner and hold at the fast one.

After power-up the core registers are undefined until the core reset takes
effect, and the SRAMs may be written in that time. Their contents are
undefined after power-up in any case, and the ring master loads them after
the reset. The ring stage's registers are undefined too until the ring
reset takes effect, and among them are the request and the command word to
the core, so a command that no master sent can reach a running core in that
time. At power-up, and after a scan test, the ring reset must therefore
take effect before the core reset is released: ``ring_rst_n`` low for at
least three rising edges of a running ``ring_clk`` before ``rst_n`` rises.
A reset of one domain alone leaves the other running, as the Interface,
section 6 describes.

The tile has two modes. In functional mode ``scan_en`` is low. In scan shift
mode ``scan_en`` is high, both clocks run at 25 MHz, the clock gates are
held open by its test enable and the eight scan chains shift (section 10).

3. Units and pipeline
=====================

3.1 Units
---------

The data flow runs from west to east. The units are listed below in the
order of the flow.

======================  =========================================  ===============
Unit                    Function                                   Memories
======================  =========================================  ===============
Ingress                 Input buffer (2), FIFO (4), packet decode
Axon lookup             List descriptor of each axon spike         axon_map_ram
Synapse fetch           Walks the list, one 64-bit word per cycle  synapse_ram0, 1
Unpack lanes (4)        Decode entries, scale weights, form slot
Scatter                 Bank queues with column crossbars,
                        round-robin grant
Accumulator banks (4)   One read-modify-write per cycle each       accum_ram0 to 3
Compartment update (2)  Decay, integrate, threshold, state write   state_ram0, 1
Profile table           16 profiles in flops, two read ports
Egress                  Pair packets, queue, pending vector
Configuration ring      Ring stage, decode, handshake to the core
Control                 Run bit, phases, time steps
======================  =========================================  ===============

In the RTL, ``nt_integrate`` holds the units from the ingress to the
accumulator banks, ``nt_sweep`` holds the control, the update pipelines, the
profile table and the egress, ``nt_config_port`` holds the core side of the
handshake and ``nt_ring_stage`` the ring domain. SRAMs, clock gates and
synchronizers sit behind the wrappers ``nt_sram_256x32``, ``nt_sram_512x32``,
``nt_clock_gate``, ``nt_sync2`` and ``nt_reset_sync``.

The cell counts measured so far are given below. The split between the top
units comes from the first synthesis, before the scatter queues were rebuilt
(Record 3), and a split of the present RTL is not yet recorded.

=========================================  ==========  ========
Figure                                     Cells       Record
=========================================  ==========  ========
Tile after synthesis, depth 24             23,801      Record 4
Tile after placement repair, depth 24      34,828      Record 4
Tile after synthesis, frozen RTL           23,673      Record 7
Tile after placement, flow of Record 7     30,934      Record 7
Tile routed, flow of Record 7              41,574      Record 7
Tile after synthesis, review fixes         23,839      Record 8
Tile after placement, flow of Record 8     31,274      Record 8
Tile routed, flow of Record 8              43,448      Record 8
Tile after synthesis, reset gates          25,610      Record 9
Tile after placement, flow of Record 9     32,867      Record 9
Tile routed, flow of Record 9              42,737      Record 9
``nt_integrate``, first RTL at depth 16    14,538      Record 1
``nt_sweep``, first RTL at depth 16        8,936       Record 1
Ring stage and handshake, first RTL        about 720   Record 1
=========================================  ==========  ========

3.2 Ingress, lookup and fetch
-----------------------------

The west port loads a two-entry input buffer, which feeds a four-entry FIFO.
The axon lookup reads the descriptor of the spike at the FIFO head from port 1
of ``axon_map_ram``, and the fetch walks its list, reading both synapse SRAMs
at one address to form a 64-bit word. The next descriptor is taken in the
cycle that reads the last word of the current list, so consecutive lists
follow with no idle cycle. A list of length 0 is consumed with no update.

A sparse word carries four entries, one for each lane. A dense word carries
eight and takes two cycles, lane i taking byte i and then byte i+4. The
second cycle is skipped when the list ends within the first four bytes.
Entries at an index at or beyond the list length are masked.

The lookup and the fetch each capture their SRAM read data in a three-place
queue. A read is launched only when its place is sure to be free, because the
SRAM output is not held after the cycle that follows the read, and three
places keep one read per cycle going. No SRAM address depends
combinationally on a queue's accept.

3.3 Accumulator read-modify-write
---------------------------------

Each of the four accumulator banks applies one update per cycle with no stall.
An update reads its word on port 1 and writes it back on port 0, unless it
takes its operand from a forwarding register (below). The accumulator word
address is {c[8:2], slot[2:1]} and slot[0] selects the 16-bit half. The steps
of one update A are given below, where edge 0 is the edge at which the SRAM
latches A's read address.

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

* A bank issues no read for an update whose word matches an update issued
  in any of the three cycles before it. At distance 3 that read would be
  latched on the edge that latches A's write to the same word, which the
  macro leaves undefined and the SRAM wrapper's assertion rejects.
* The address compare is on the word, not the half. The add runs on both
  halves, with a weight of 0 on the half that is not updated, and S1 to S3
  hold the whole 32-bit word as it stands after their update, which is
  written back with all four bytes enabled. An update without a read then
  still finds the other half of its word.

The compares are made between the queue's head register and the issue, read
and add stages of the bank, and the one-hot selects they give are
registered. The loop from S1 through the four-input select, the 16-bit prefix
adder and the saturation back to S1 is one full cycle, and it is one of the
paths named in section 9.3.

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
B+2             Sweep starts, ``barrier_take`` set
B+3             Barrier popped, ``sweep_read`` high, pair 0 on the
                accumulator and state pins
B+4+k           Edge 0 of pair k, read address latched
B+5+k           Half of pair k cleared in its two banks
B+12+k          State of pair k written
B+13+k          Packet of pair k presented on east, if it spiked
B+260           Last clear (pair 255)
B+267           Last state write (pair 255), step becomes s+1, the FIFO
                resumes
B+268           Barrier presented on east (``east_valid`` set) when pair
                255 sent no packet
B+269           Barrier presented on east after a packet of pair 255
==============  ===========================================================

The testbench holds the tile to edges B+4+k and B+13+k and to a barrier
presented no later than B+269. Its figure ``sweep_cycles`` counts from the
barrier's west handshake to its east handshake, so it reads 269 or 270 for
this timing. The workload run measured 270 cycles (Records 3 and 4), against
the specification's limit of 279. The sweep does not depend on the number of
spikes, because a pair packet carries both compartments and spikes that meet
a full egress queue wait in the pending vector.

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
       with u, v and the input
3      Decay products u x du and v x dv registered in carry-save form,
       as a sum row and a carry row each
4      Four rows compressed to two for each compartment (u, input and the
       two product rows for u', v, bias and the two product rows for v')
5      u' added and saturated, v partial sum (v - decay product + bias)
       added, both registered
6      v sum (partial sum + u') registered without saturation, threshold
       compare registered
7      v' saturated and set to 0 on a spike, state word and spike
       registered
8      State write latched, pair packet written into the egress queue
9      Packet loaded into the east register, ``east_valid`` set
=====  ================================================================

The decay product is subtracted in carry-save form. Its two rows are shifted
down by 12 bits, and the carry out of the bits shifted away is added as a
bit of its own, so the shifted product is exact. The rounding of a positive
value adds one more bit, set when the low 12 bits of the product are not all
0. It is formed at stage 3 from u or v and the decay alone, since those bits
are 0 exactly when the trailing zeros of the value and of the decay number
12 or more (a value or decay of 0 counts as 12 trailing zeros), and it takes
the free bit 0 of the first carry row at stage 4.
The threshold compare does not wait for the saturation of v'. It takes the sign of the unsaturated v
sum minus the threshold, which gives the result of comparing v', because a
threshold of 8191 or less lies inside the saturation range and a threshold
with bit 13 set never fires. The adders of stages 5 and 6 are prefix adders
whose nodes synthesis keeps (Record 3).

Consecutive spiking pairs give packets on consecutive cycles. A state write
(edge 8 of pair k) and a state read (edge 0 of pair k+8) are always on
different words.

3.6 Egress and the pending vector
---------------------------------

A pair that spikes sends one packet with its pair index and a two-bit mask.
A pair with no spike sends nothing. At its edge 8 the packet enters a
four-entry egress queue, from whose head the east register is loaded
whenever the register is empty or its packet is taken. ``east_valid``
therefore does not wait for ``east_ready``. ``east_ready`` enters that load
enable and the pops directly, unregistered, so that no packet is lost or
repeated when the router drops ready in the cycle of a presentation.

A spiking pair that finds four entries in the queue sets its two bits in a
512-bit pending vector. The queue counts as full before the pop of the same
cycle, which keeps ``east_ready`` out of this decision. From then on in that
sweep all later spiking pairs also go to the vector, which keeps the
ascending order.

The pending vector is searched from registers. Its 256 pairs form 16 groups
of 16, and each group has a registered flag that is set while it holds a
pair. A registered one-hot select marks the lowest such group. When the
32-bit group buffer is empty and the vector holds a pair, the selected group
is moved whole into the buffer and cleared in the vector, and the select for
the next load is prepared from registers in the same cycle. The first pair
in the buffer is found by a tree of four levels. The east register takes
packets from the queue first and then from the buffer, so the pending pairs
leave in ascending pair order after the queue has drained. In the cycle of a
load the east register can take a packet only from the queue. The barrier is
loaded once the queue, the buffer and the vector are all empty. The sweep
and the step advance do not wait for any of this.

4. Memories and word layouts
============================

The nine SRAMs are sky130 OpenRAM macros with one read-write port (port 0) and
one read port (port 1), each behind a wrapper. Their use is given below.

===============  =================================  ==============  ============  =============
Instance         Macro                              Size (um)       Port 1        Port 0
===============  =================================  ==============  ============  =============
axon_map_ram     sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.5  Lookup        Configuration
synapse_ram0, 1  sky130_sram_2kbyte_1rw1r_32x512_8  683.1 x 416.54  Fetch         Configuration
accum_ram0 to 3  sky130_sram_2kbyte_1rw1r_32x512_8  683.1 x 416.54  Update read,  Update write,
                                                                    sweep read    sweep clear,
                                                                                  configuration
state_ram0, 1    sky130_sram_1kbyte_1rw1r_32x256_8  479.78 x 397.5  Sweep read    Sweep write,
                                                                                  configuration
===============  =================================  ==============  ============  =============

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
entries taken during the sweep could land in the slot being read. Packets that
arrive meanwhile wait in the FIFO and the input buffer. The barrier sent east
carries the number s of the step that ended, the value of TIME_STEP before the
sweep's step advance. A barrier is consumed only while run is set.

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

   u'    = sat14(u - loss(u, du) + input)
   v'    = sat14(v - loss(v, dv) + u' + bias)
   spike = (v' >= threshold)
   if spike: v' = 0

   loss(x, d) = (x * d) >>> 12            for x <= 0
   loss(x, d) = (x * d + 4095) >>> 12     for x > 0

The loss is rounded away from zero for both signs, so a compartment with a
decay other than 0 and no input or bias returns to 0. With plain truncation
a small positive current would lose nothing (9 x 410 >>> 12 is 0) and could
drive the voltage to the threshold again and again without input. The loss
never exceeds the magnitude of x, because d is below 4096, and a decay of 0
holds the value. The sum for u' is
formed in 17 bits and the sum for v' in 16 bits, wide enough not to wrap
before the saturation. The compare takes v' as signed and the threshold as
unsigned, so a threshold above 8191 never fires and a threshold of 0 fires
whenever v' is not negative. The new state holds u', v' and the unchanged
profile index. The values u and v are 14-bit signed, input is 16-bit signed,
du and dv are 12-bit unsigned (in units of 1/4096), bias is 14-bit signed and
threshold 14-bit unsigned.

The worked cases below fix the rounding and the saturation for the model and
the testbench.

=========================================  ==================================
Case                                       Result
=========================================  ==================================
u = 1000, du = 410, input = 0              u' = 1000 - 101 = 899
u = -1000, du = 410, input = 0             u' = -1000 + 101 = -899
u = 9, du = 410, input = 0                 u' = 9 - 1 = 8
u = -9, du = 410, input = 0                u' = -9 + 1 = -8
u = 4096, du = 4095, input = 0             u' = 4096 - 4095 = 1
u = 1, du = 4095, input = 0                u' = 0
u = 5, du = 0, input = 0                   u' = 5
u = v = 0, du = 410, dv = 41, bias = 0,    One spike, in sweep 8; u is 0
threshold 500, input 100 in sweep 1 and    from sweep 28 and v from sweep
0 after                                    189 on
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

7.1 Queue structure
-------------------

Each lane decodes one entry of the word and registers it with a one-hot
request for each of the four bank queues (bank c[1:0]), so the queues see
their requests straight from flops. The lane's entry register is clock gated
by the word advance. Each bank has one queue of ``SCATTER_QUEUE_DEPTH``
places, which accepts up to four entries in a cycle, one from each lane.

The places of a queue form four columns, place p standing in column p mod 4
and row p / 4. The entries accepted in one cycle take consecutive places from
the tail, so they land in four different columns and each column needs a
single 4:1 select. The offset of a lane from the tail is the number of
requesting lanes ahead of it in round-robin order. It does not depend on the
free places and is registered with the requests.

When a queue has fewer free places than requests, the lanes with the lowest
offsets are granted. The others keep their requests and retry in the next
cycle, with their offsets reduced by the number accepted, and the first lane
denied leads the round-robin order from then on. The count, the room flags
and the occupied flag of the queue are prepared for each possible number of
accepted entries and selected last. The word in the lanes advances when no
queue denies an entry.

The head of a queue moves into a head register in every cycle the queue
holds an entry, and the head register feeds the bank's issue register
(section 3.3). A bank takes one update per cycle and gives no backpressure,
so the queue counts the head place as free in the cycle it leaves.

7.2 Depth
---------

``SCATTER_QUEUE_DEPTH`` must be a multiple of 4 from 8 to 60, because the
four columns need at least two rows and the queue counts its places in six
bits. The queues are the largest block of flops in the tile, so their depth
sets much of its area. The workload run of the testbench and the cell counts
at each depth (Record 4) are given below.

=====  =================  ==================  =============  ============
Depth  Updates per cycle  Cells, synthesized  Cells, placed  Sweep cycles
=====  =================  ==================  =============  ============
8      3.525              not run             not run        270
12     3.638              not run             not run        270
16     3.687              not run             not run        270
24     3.723              23,801              34,828         270
32     3.749              27,223              34,674         270
=====  =================  ==================  =============  ============

All depths measured meet the rate of 2.5 updates per cycle. Among them the
depth was set to 24, whose placed count came nearest the estimate of
35,000 cells (172 cells away, against 326 at depth 32). At the next lower
depth, 16, the rate is 3.69. The rate stays well above 2.5 even at depth 8,
because each queue takes up to four entries in a cycle and its head leaves
in every cycle, so the queues rarely fill on random traffic. Between
depths 24 and 32 the synthesized tile grows by about 430 cells for each
place added to the four queues.

The requirements give their cell counts as estimates, and the planned size
is the design's own count at depth 24, neither padded nor cut. With the
flow of Record 9 the tile holds 25,610 cells after synthesis, 32,867 after
placement and scan stitching and 42,737 routed, fill, decap and tap cells
and macros left out. The routed cells come from the steps given below
(Record 9).

=============================  ======  ======================================
Origin                         Cells   Serves
=============================  ======  ======================================
Synthesis                      24,119  The logic, 2,142 of them inverters
Timing-driven placement        10,364  Buffers and inverter pairs that the
                                       tree stage's placement adds for slew
                                       and load, about 700 on the
                                       configuration data bus
Placement repair                2,645  Slew and load of the synthesized
                                       netlist after scan stitching
Setup repair                    1,356  Paths before and after the clock tree
Slew repair                     1,319  Limits at the tree stage and on the
                                       sign-off extraction
Clock tree                        856  ``clk``, ``ring_clk`` and the gated
                                       clocks
Antenna cells                     782  Diodes and repeaters
Scan-enable tree                  493  ``scan_en`` to 7,961 pins
Reset trees                       371  Both resets (section 9.2)
Other                             432  Port buffers, tie cells, wire length
                                       and capacitance repair, hold
=============================  ======  ======================================

8. Floorplan
============

8.1 Outline and utilization
---------------------------

The outline is fixed in the flow settings, so that it does not move when a
cell changes. The die is 2910.88 um by 2078.08 um (6.049 mm2), 1.4 times as
wide, west to east, as it is tall. The core is 2888.80 um by 2056.32 um
(6280 sites of 0.46 um by 756 rows of 2.72 um) and runs from (11.04, 10.88)
um to (2899.84, 2067.20) um. The margin of 10.88 um is rounded up to whole
sites on the west and east (11.04 um) and to whole rows on the south and
north (10.88 um). The die area is bounded to 6.0 to 6.1 mm2 at sign-off.

The starting utilization is 45%, within 0.5%, measured as the sign-off check
measures it (standard cells, taps and macros over the core area) on the
database after the scan swap and tap insertion, before placement repair.
The floorplan stage stops where a netlist misses this band on the fixed
core.

The core was sized once for that utilization. The taps stand in a
checkerboard, one tap of 0.46 um for every two tap distances of 14 um along
a row, so they take a share t = 0.46 / 28 = 0.0164 of the row area outside
the macros and their 6 um halos. With C the area of the standard cells after
the scan swap, M the area of the macros and H their area with the halos, the
core area A for 45% is therefore::

   A = (C + M - t H) / (0.45 - t)

The figures of the netlist on which the outline was fixed are given below.
M counts six macros of 683.1 x 416.54 um and three of 479.78 x 397.5 um.

=================================================  ============
Item                                               Value
=================================================  ============
Standard cells after the scan swap (C)             0.3355 mm2
Macros (M)                                         2.2794 mm2
Macros with their halos (H)                        2.3914 mm2
Core area for 45% (A)                              5.9405 mm2
Core area as fixed                                 5.9403 mm2
Taps as placed                                     0.0597 mm2
Cells, taps and macros over the core               45.02%
=================================================  ============

On the fixed core the band of 44.5% to 45.5% leaves the standard cells
about 0.028 mm2 (8% of C) to grow and 0.031 mm2 to shrink.

8.2 Macro columns
-----------------

The macros stand in three columns that follow the data flow. All four macro
faces carry pins (in R0, port 0 data on the bottom face, port 0 control on
the left, port 1 data on the top and port 1 control on the right, with a few
port 1 address pins and the 1 kbyte macro's ``clk0`` on the bottom), so each
face, including those at the column ends, has a placeable channel of at least
60 um, to which the 6 um halo of each macro is added. The placer is kept out
of narrower gaps by blockages. The floorplan takes the pin faces from the
macro LEF.

Each vertical channel gets its minimum (66 um at the core edges and 72 um
between columns, halos included) and a fixed share of the width left over.
On the fixed core that is 2888.80 - 2 x 683.10 - 479.78 - 276 = 766.82 um,
and the column edges are then rounded to whole sites. The regions from west
to east are given below.

==============  ============  =====  ==========  ===================================
Region          Minimum (um)  Share  Width (um)  Contents
==============  ============  =====  ==========  ===================================
West channel    66            17%    196.42      Ingress, lookup, west pins
West column                          683.10      ``axon_map_ram``, ``synapse_ram0``,
                                                 ``synapse_ram1``
Lane channel    72            40%    378.58      Fetch word buffer, unpack lanes,
                                                 scatter queues
Centre column                        683.10      ``accum_ram0`` to ``accum_ram3``
Update channel  72            29%    294.40      Update pipelines, profile table
East column                          479.78      ``state_ram0``, ``state_ram1``
East channel    66            14%    173.42      Egress, east pins
Total                                2888.80
==============  ============  =====  ==========  ===================================

The west column aligns its macros on its east side, the centre column
centres them and the east column aligns them on its west side. Along each
column the macros are placed from north to south. In R0 port 1 (``dout1``)
is on the north face, and MX turns it to the south face, so pairs of macros
face each other across shared read channels. Each horizontal channel gets
its minimum, again 66 um at the column ends and 72 um between macros, and
the height left over is shared by weights of the column. Each top edge is
then moved down onto the SRAM pitch, 0.8 um above a multiple of 6.9 um from
the die origin, where columns of these macros have been seen to route. The
placement that the present settings give on the fixed core is given below.

=================  =============  ===========  ==============
Macro              Column         Orientation  Top edge (um)
=================  =============  ===========  ==============
``axon_map_ram``   West           MX           1994.90
``synapse_ram0``   West           MX           1387.70
``synapse_ram1``   West           R0           759.80
``accum_ram0``     Centre         MX           1994.90
``accum_ram1``     Centre         R0           1498.10
``accum_ram2``     Centre         MX           994.40
``accum_ram3``     Centre         R0           497.60
``state_ram0``     East           MX           1732.70
``state_ram1``     East           R0           732.20
=================  =============  ===========  ==============

In the west column ``axon_map_ram`` stands above the two synapse SRAMs,
which face each other on their port 1 faces across a channel of 211.36 um,
halos included. In the east column the two state SRAMs face each other on
their port 1 faces across a channel of 603.00 um.

The centre column stacks four banks of 416.54 um in the core height. On
the fixed core (2056.32 um) that leaves 390.16 um for its five
channels. Each channel gets its minimum, and the write channel between
``accum_ram1`` and ``accum_ram2``, which holds the write ports of both
banks, takes half of what is left over, the two read channels a quarter
each (Record 6). Moving the top edges onto the SRAM pitch then shifts a few
micrometres between the channels. The stack from north to south is given
below, with the halos counted in the channels.

=====================================  ===========  ===========
Row                                    Height (um)  Orientation
=====================================  ===========  ===========
End channel (port 0 of bank 0)         72.30
``accum_ram0``                         416.54       MX
Read channel of banks 0 and 1          80.26
``accum_ram1``                         416.54       R0
Write channel of banks 1 and 2         87.16
``accum_ram2``                         416.54       MX
Read channel of banks 2 and 3          80.26
``accum_ram3``                         416.54       R0
End channel (port 0 of bank 3)         70.18
Total                                  2056.32
=====================================  ===========  ===========

The lanes and the scatter queues sit at the height of the write channel, in
the middle of the bank column, so the four paths from the queues to the banks
are of similar length. The capture flops of the ``dout0`` and ``dout1``
outputs sit within about 100 um of their pins, because the outputs drive at
most 27.6 fF. The ``dout0`` capture registers of each SRAM are held there by
an exclusive fence five rows deep along the face that carries the pins,
because the placer had put the banks' configuration capture registers west
of the centre column, where their inputs and outputs both crossed the mouth
of the write channel (Record 8). The placer runs at a target density of
0.25, with soft blockages 30 um deep at the mouths of the channels between
stacked macros, which cut the overflow of the global route estimate by about
three quarters (Records 2 and 8).

8.3 Pins and routing layers
---------------------------

The pins and the routing layers are given in the Integration Notes,
sections 1, 2 and 4.

9. Clocking and timing budgets
==============================

9.1 Clock trees and gates
-------------------------

``clk`` drives the core flops (6,607 in the netlist of Record 2) and the 18
SRAM clock pins in one tree, with the SRAM clock pins balanced to the flops.
An early SRAM clock would help only the half-cycle reads, which have slack
to spare, and would take time from the accumulator loop and the other paths
into the SRAMs. ``ring_clk`` has a small tree of its own. The settings of
both trees are given in the Integration Notes, section 4.

Clock gates use the kit's sdlclkp cell behind ``nt_clock_gate``, with the
test enable tied to ``scan_en``. There is one gate for each scatter queue
place (96 at depth 24), each profile table word (32), the entry register of
each unpack lane (4) and each update pipeline (2).

9.2 Reset trees
---------------

Both resets leave their synchronizers on a rising edge of the domain's clock,
in both directions (section 2). The assertion of the core reset reaches the
SRAMs and the mesh ports only through the select gates of the wrappers and the
gates on the mesh outputs, which are timed as data paths from the second flop
of its synchronizer. That of the ring reset reaches the ring outputs through
the clear pins of their registers, on paths from the second flop of its
synchronizer that the project's reset timing check times. The release of
both resets is timed by the recovery and removal checks of the registers'
clear and preset pins.

Both resets are distributed as buffer trees that the flow builds after the
clock trees. Leaf buffers (buf_12) take up to 18 clear or preset pins each
in a cluster found by bisection of their places, and each level above
takes up to four buffers (buf_16), with repeaters where a link would run
long. The trees are kept from every later repair, and the latest arrival
at the slow corner is bounded at 7.5 ns from the synchronizer's clock pin.
The 48 gate inputs that the core reset drives hang on a net of their own,
which repair buffers like any timed path. The trees of Record 9 are given
below, with slacks on the estimates of the clock tree stage at 13.157 ns.

=====  =======  ======  =====  ============  ===========  ===========
Reset  Buffers  Stages  Pins   Latest at ss  Recovery     Removal
                                             ss / ff      ss / ff
=====  =======  ======  =====  ============  ===========  ===========
core   364      19      2,222  6.12 ns       6.88 / 10.4  2.37 / 0.94
ring   5        4       21     2.08 ns       47.9 / 48.9  0.97 / 0.38
=====  =======  ======  =====  ============  ===========  ===========

9.3 Budgets
-----------

The RTL is pipelined for the 79 MHz period, so that the base closes with
margin and the ECO needs only sizing and buffering. The half-cycle SRAM read
is budgeted as follows. The access time is the slow view's worst value
(1.208 ns, section 9.4) with a 10% derate, so these figures are estimates.

=============================================  ========  ========
Item (ns)                                      76 MHz    79 MHz
=============================================  ========  ========
Half period, from the falling edge             6.58      6.33
SRAM access time at ss, derated                1.33      1.33
Setup uncertainty                              0.40      0.40
Capture flop setup, slow corner                0.40      0.40
Left for the ``dout`` wire                     4.45      4.20
=============================================  ========  ========

The port budgets are given in the Integration Notes, section 6.

The paths expected to set the clock were the accumulator loop of section 3.3
(a four-input select, a 16-bit prefix adder and the saturation) and the
scatter accept and advance logic (free places, round-robin grant, word
advance). The setup slack measured on them and on the worst path after the
first placement (Record 2, ideal clocks, before the rebuild of Record 3) is
given below.

==================================================  =============  =============
Path                                                13.157 ns      12.658 ns
==================================================  =============  =============
Worst path, decay multiplier of the update pipes    +1.460         +0.961
Scatter queues                                      +1.809         +1.310
Accumulator loop                                    +2.850         +2.351
==================================================  =============  =============

Record 3 then rebuilt the scatter queues and the adders of the update
pipelines. Its synthesis timing report, which is pessimistic against
placement, gives the worst scatter path +1.76 ns at 12.658 ns and the worst
sweep path 8.81 ns.

9.4 SRAM timing views
---------------------

The kit holds one Liberty view of each SRAM macro, at 1.80 V and 25 C. The
slow (1.60 V, 100 C) and fast (1.95 V, -40 C) views of the tile are derived
from it by scaling, so they are estimates and not characterized data. The
scale factors are measured on the kit's standard cells, as the ratio of a
cell's delay or output transition at the corner to its value at tt.
``dfxtp_1`` (clock to Q), ``buf_4``, ``nand2_1`` and ``inv_2`` are read at
input transitions of 0.01 and 0.04 ns and loads of 1.7, 6.9 and 27.6 fF,
the range of the SRAM's own tables. The slow view takes the largest ratio
and the fast view the smallest, as given below.

======  ==============  ================  ==============  ================
View    Delay factor    Delay spread      Slew factor     Slew spread
======  ==============  ================  ==============  ================
Slow    2.283           1.375 to 2.283    2.376           1.351 to 2.376
Fast    0.558           0.558 to 0.800    0.589           0.589 to 0.920
======  ==============  ================  ==============  ================

Setup checks, minimum pulse widths and minimum periods take the slow delay
factor in the slow view and keep their typical values in the fast view. No
hold check is made smaller than the typical one. The power tables stay at
typical. The macros keep a derate of 10% at every corner, twice that of the
standard cells, as the margin of the estimate, because a memory's sense path
need not scale as logic does.

10. Scan
========

The flops are swapped for mux-D scan flops after the floorplan and stitched
by location after the first global placement. The flops of both reset
synchronizers stay out of the chains, because a shifted 0 in a synchronizer
would reset its domain in mid-shift. The first stage of each data
synchronizer stays out as well, because a scan multiplexer there would put
logic on the crossing. Record 2 kept seven flops plain in this way.

The flops of each clock are cut into slices of equal count from west to
east, which follows the order of the scan pins on the north edge, and each
slice is ordered from its ``scan_in`` pin by taking the nearest flop each
time. ``scan_en`` gets a buffer tree from placement repair. The chains, the
conditions of shift mode and the scan ports of the RTL are given in the
Integration Notes, section 7. A scan shift simulation moves a pattern
through each chain of the netlist.

11. Power grid and IR drop
==========================

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps.
The met5 straps cross the SRAMs and connect to their met4 rings, and the core
met4 straps stop at the macro halos. The strap sizes and the supply pins are
given in the Integration Notes, section 3.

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
tile. They are taken as six points per rail, 500 um apart, where the chip's
vertical straps are expected to cross the tile's north and south edges, on
the met5 straps of ``VPWR`` at y = 2050.88 and 38.08 um and those of
``VGND`` at y = 2037.28 and 24.48 um. The sign-off configuration lists them.
The sign-off check holds the tile to the whole 3%, because a locked limit
cannot be set again, so the run records compare its figure with the tile's
2% share.

12. ECO revision
================

The 79 MHz revision is a scripted ECO on the routed database of the 76 MHz
base. The RTL, netlist, floorplan, macro placement and clock tree freeze with
the base, and its scripts stay as they are, so the base can always be
rebuilt. The ECO obeys the following rules.

* It resizes, adds and moves standard cells only.
* It makes at most 4% of the base's instances in changes, all kinds
  together: the base counts 42,746 instances other than tap, fill and decap
  cells, with the nine macros, in its routed database, so 1,709 changes.
* It adds no flop and changes no clock buffer.
* Its netlist is proved equivalent to the frozen RTL.

Any change to the RTL or the tests that the ECO needs is kept as a patch that
the build applies to a copy. The ECO has a sign-off configuration of its own,
with the same limits, a ``[frozen]`` table and the ECO targets (a period of
12.658 ns, the 79 MHz port budgets of the Integration Notes, section 6, and
the 4% bound). Each round records the instances it touched and its timing
figures.

The ECO stage (``make pnr-eco``) starts from the routed base and times it
at 12.658 ns on the sign-off extraction in both modes. A round repairs
only what fails, by sizing, buffering and moving standard cells with the
flops, macros, pins and clock network kept, and stops when the changes
since the base would pass 1,709, add a flop or touch the clock network.
Setup is repaired to a margin of 0.05 ns on the stage's extraction. On the
frozen base nothing fails at 12.658 ns (setup +1.650 ns at ss, hold
+0.074 ns at ff), so the first round changes nothing (Record 10). The
stage then adds the revision's spare cells (section 14), 671 cells in 61
clusters, which leaves every cell of the base in place (Record 16).

12.1 95 MHz speed grade
-----------------------

The grade is made by the same stage at 10.526 ns (``make pnr-eco95``), with
the same rules, constraints and derates: mesh port budgets at 45% of the
period (4.737 ns), the ring at 50 ns and scan shift at 40 ns. It has a
sign-off configuration of its own with a goal on each kind of change and
on their sum at 1,709, a ``[frozen]`` table against the base's DEF, and
views of its own. Each round's DEF is timed by sign-off before it counts.
After the ECO, the grade's and the base's layouts are routed globally again
with the base's layer adjustments and their gcell edges are compared in the
area below ``synapse_ram1`` and a ring of three gcells around it; an edge
with more overflow than the base's fails. The reset timing check is run on
the grade's database.

On the frozen base at 10.526 ns only the accumulator read-modify-write loop
of the banks fails (sign-off: 7 endpoints of ``u_bank3``, worst -0.129 ns).
One round of 13 resizes and 2 moves meets it (sign-off: setup +0.240 ns,
hold +0.048 ns), and the congestion comparison fails on one edge by one
track (Record 14).

12.2 Ring reset mend
--------------------

The ring reset synchronizer of the RTL samples ``ring_rst_n`` on a
``ring_clk`` edge in both directions (section 2). Every layout is built
from the RTL of release 1.5, in which that synchronizer asserted through
its flops' clear pins, and takes the change in its fix stage as a change of
wiring alone, so that the placement, clock tree, routing and repairs of the
released layouts stay as they were. ``eco/ring_reset.patch`` holds the RTL
change, and ``eco/frozen.mk`` takes it out of a copy of ``rtl/`` under
``build/frozen`` for synthesis of the layouts.

After its repair rounds the fix stage (``flow/ring_reset.tcl``) feeds the
buffered ``ring_rst_n`` to the first flop's data pin and ties both flops'
clear pins to the tie cell's constant one that fed that data pin, then
routes the two nets again among the finished wires. No cell is added,
removed or moved. The routed base differs from release 1.5 in those two
nets alone, on li1, met1 and met2. The revision and the grade are made from
the mended base, the derivative and the compact derivative from their own
mended layouts, and each final netlist is proved equivalent to ``rtl/``.
The same mend on the placed layout (``make pnr-mend``) gives the netlist
that CI proves against ``rtl/`` and times with the reset timing check
(Record 18).

13. Low-power derivative
========================

The derivative ``neuro_tile_lp`` is built from the same RTL with the define
``NT_SRAM_CLOCK_GATING`` for a later stepping. It keeps the base's outline,
pins, pin order, floorplan, macro placement and power grid, and is closed at
12.658 ns (79 MHz), which also covers 76 MHz since every budget scales with
the period. Its ports and their behaviour are the base's.

13.1 SRAM port clocks
---------------------

Each of the 18 SRAM ports takes its clock from its own clock gate
(``nt_clock_gate``, the kit's ``sdlclkp``) in the wrapper. The gate's enable
is the port's select, the term that drives ``csb``: the port enable of the
caller and the synchronized core reset. Its test enable is tied low. A port
clock therefore rises only at edges where the port is selected, and a port
that is not selected keeps its last read data, which no logic reads. In
shift mode the gates follow the selects, as the base's SRAM clocks run in
shift. Each wrapper holds an assertion that fails where a port clock rises
at an edge where the port is not selected. Without the define the wrappers
elaborate as the base's, and the base's netlist does not change.

13.2 Layout
-----------

The derivative has build folders of its own (``make pnr-lp``) and times the
SRAMs on their slow and fast views in every stage. Each gate is placed just
outside the halo of its macro, across from the clock pin that it drives.
The gates leave the clock tree while it is built, so that the tree
builder balances the flops alone. Each gate's clock pin is then joined to
the net of the register tree whose arrival, with the gate's own delay
(about 0.35 ns at the slow corner), comes nearest the flops' mean arrival,
where a tap 100 um away counts as 10 ps off that mean. Only nets that
``clk`` reaches through buffers alone are taps, so no SRAM port is clocked
behind another gate. The tree and routing stages report each SRAM clock
pin's arrival against the flops' mean.

Power is judged over the workload's spike window, from the first spike
packet taken on the west port to the last barrier sent east, because the
load over the ring before it, about 94% of the run, selects hardly any
SRAM port (Record 15).

14. Spare cells and metal-only changes
======================================

The base went to its first tapeout without spare cells, so any fix to it
changes every layer. The 79 MHz revision is the next stepping and carries
spare cells, so that a late change of function can be made in metal alone.
Its ECO stage places them after its timing rounds (``make pnr-eco``). The
base, the 95 MHz grade and the low-power derivative carry none.

14.1 Clusters
-------------

The spares are combinational only, since an ECO may add no flop. Each
cluster holds the eight kinds below, two ``diode_2`` and one ``conb_1``
tie cell, 11 cells in all. The kinds and drives are those that the base's
netlist uses most. The base uses no 2:1 multiplexer, so the smallest of
the kit's is taken. Clusters in the lane channel and in the read channel
between the synapse SRAMs, where the lanes' entry logic is placed, take
the stronger drives.

=========  ==================  ==================
Kind       Cluster             Channel cluster
=========  ==================  ==================
Inverter   ``inv_1``           ``inv_4``
NAND2      ``nand2_1``         ``nand2_2``
NOR2       ``nor2_1``          ``nor2_2``
NAND4      ``nand4_1``         ``nand4_2``
AOI21      ``a21oi_1``         ``a21oi_2``
OAI21      ``o21ai_1``         ``o21ai_2``
MUX2       ``mux2_1``          ``mux2_2``
XOR2       ``xor2_1``          ``xor2_2``
=========  ==================  ==================

Every spare input, the diodes' included, is tied to the ``LO`` output of
its cluster's tie cell, and every spare output is left open. The tie's
``HI`` output is free for a change that needs a constant one. Cells are
named ``spare_cNN_KIND`` (``spare_c07_nand4``, ``spare_c07_diode0``,
``spare_c07_tie``) and the tie net ``spare_cNN_tie_lo``.

14.2 Count and spread
---------------------

``scripts/spare_plan.py`` plans the clusters from the base's routed DEF
and a global route of the whole core with the base's layer adjustments.
A cluster may stand only in the rows outside the macro halos and outside
every gcell that the route fills above 95%, summed over met1 to met5, and
where its gcell and the two beside it have the free sites that it needs.
Distance is the length of the shortest Manhattan path between gcell
centres that crosses no macro. The plan takes the fewest clusters that
bring every logic cell within 300 um of one, and every logic cell of the
lane channel and of the read channel between the synapse SRAMs within
150 um, because that logic is the tile's densest and its paths are the
tightest. The spares, diodes and ties together may take at most 854
cells, 2% of the base's 42,746 instances, which leaves at least 855 of the
1,709 changes allowed to the revision for later rounds and fixes.
``make spare-check`` measures the same distances on the revision's DEF,
and ``make spare-check-fails`` shows the check failing on that DEF with one
cluster taken out.

14.3 Placement and routing
--------------------------

The spare step takes the fill out, creates each cluster at its planned
point and legalizes the spares alone, with every other cell locked, so
that they go into free sites and no cell of the start moves. The tie cell
keeps one free site on each side, the padding that the flow gives
``conb_1`` everywhere. The step's own checks then run again: the change
limit, no new register, no protected cell changed and no clock net joined.
The tie nets are routed by the stage's incremental routing, the fill is
placed again, and the stage times the result on the sign-off extraction.
The step writes the hand-off's spare list (``views/eco79/spare_cells.tsv``)
with each spare's cluster, cell, place and tie.

The stage routes with every track offered, so its congestion figures are
not comparable with the base's. The revision and the base are therefore
routed globally again with the base's adjustments, and their gcell edges
below ``synapse_ram1`` compared as for the grade (``make eco79-congestion``,
with ``make eco79-congestion-fails`` on a table with three more tracks of
demand on every edge). An edge made worse by a tie net would move its
cluster, and any other would be traced and listed.

14.4 A metal-only change
------------------------

A change of function is kept as a patch in ``eco/`` that make applies to a
copy of the RTL under ``build/trial``, with its own design file and
synthesis folder, so that the frozen RTL and the base's netlist are never
touched. The copy is synthesized and proved against its own RTL. The cut
points of the change are found in the revision's netlist by
``scripts/trial_cut_points.py``, which simulates the layout netlist
against the equivalence reference of the frozen RTL with random register
values, finds the nets that carry the terms that the change needs, and
proposes the spare gates and the sink pins that they take over.
``flow/eco_metal.tcl`` then takes, for each gate, the nearest free spare of
its kind, joins it, routes only the changed nets on met1 to met3 and cures
antennas by metal bridges or a spare diode, never by a new cell. It stops
if any cell is added, removed or moved. The routed netlist is proved
against the patched copy, and the layers changed are listed by
``scripts/def_layer_changes.py``. A change so made remakes the li1, mcon,
met1, via, met2, via2 and met3 masks.

15. Compact derivative
======================

The derivative ``neuro_tile_compact`` lays out the base's synthesized
netlist (the frozen RTL without defines) on an outline set for a starting
utilization of 55%, so that each of the chip's eight tiles takes less die.
Its ports, pins' edges, layers and orders, function and power grid layers
are the base's. It is closed at 12.658 ns (79 MHz), the stepping's rate, in
both modes, with the port budgets at 45% of that period (5.696 ns), and
times the SRAMs on their estimated slow and fast views (section 9.4) in
every stage. The base, the 79 MHz revision, the 95 MHz grade and the
low-power derivative are not changed by it.

15.1 Outline and utilization
----------------------------

The formula of section 8.1 with the target of 55% gives, with the base's
netlist figures (the compact lays out the same netlist)::

   A = (C + M - t H) / (0.55 - t)
     = (0.3355 + 2.2794 - 0.0164 x 2.3914) / (0.55 - 0.0164) = 4.8270 mm2

An outline 1.4 times as wide as tall with the base's margins of 24 sites
(11.04 um) and 4 rows (10.88 um) that holds this core is 5,712 sites wide
and 690 rows tall, which is exactly 1.4 to 1.

=================================================  ============
Item                                               Value
=================================================  ============
Die                                                2627.52 x 1876.80 um
Die area                                           4.9313 mm2
Core, from (11.04, 10.88) to (2616.48, 1865.92)    2605.44 x 1855.04 um
Core area as fixed                                 4.8332 mm2
Core area for 55% (A)                              4.8270 mm2
Cells, taps and macros over the core               55.06%
Die area against the base's 6.049 mm2              -18.5%
=================================================  ============

The locked die area goal is 4.88e6 to 4.97e6 um2, and the floorplan stage
and the project's floorplan check hold the starting utilization to 55%
within 0.5%. The starting utilization is measured as for the base, on the
database after the scan swap and tap insertion, before placement repair.

15.2 Settings per configuration
-------------------------------

The die, core, target utilization, macro grid, channel shares, pin file and
placement density of a configuration stand in one settings file,
``flow/layouts/NAME.tcl``, which the flow's settings source last, so that it
may also set any shared setting again. The make variable ``PNR_LAYOUT``
names it (``neuro_tile`` by default, which the base, the revision, the grade
and the low-power derivative share); it joins every stage's stamp, and the
pin file that it names is the floorplan's input and the hand-off's pin view.
The floorplan check takes each configuration's utilization from its own
table (45% for the base, 55% for the compact and its compared
arrangements), not from the flow's settings. The bad-input run of the
utilization check makes the configuration's own core 46 um narrower.

15.3 Macro grid
---------------

The base's bank column needs about 2,010 um of core height, and the compact
core is 1,855 um tall. The macros therefore stand in three columns of
683.10 um and three rows. The west column is the base's (``axon_map_ram``
MX, ``synapse_ram0`` MX, ``synapse_ram1`` R0), with the ingress between it
and the west pins. The four banks form a two-by-two block in the centre and
east columns, each pair facing across one read channel (port 1 of
``accum_ram0`` and ``accum_ram2`` on their south faces, of ``accum_ram1``
and ``accum_ram3`` on their north faces), which runs across both columns.
The state SRAMs form the south row in R0, with port 1 towards the update
channel under the bank block; the write faces of ``accum_ram1`` and
``accum_ram3`` face the same channel, so it gets no write-channel cap. The
1 kbyte state SRAMs stand at the outer edges of their columns, which leaves
203 um beside each of them for the update pipelines. No macro is turned by
a quarter, so the met4 straps meet the macro rings as in the base.

=================  ======  =====================  ============================
Macro              Orient  Lower left (um)        Faces towards
=================  ======  =====================  ============================
``axon_map_ram``   MX      (294.40, 1397.30)      north edge, ingress
``synapse_ram0``   MX      (91.08, 764.16)        synapse read channel (south)
``synapse_ram1``   R0      (91.08, 129.36)        synapse read channel (north)
``accum_ram0``     MX      (958.18, 1323.06)      bank read channel (south)
``accum_ram1``     R0      (958.18, 715.86)       bank read channel (north)
``accum_ram2``     MX      (1839.54, 1323.06)     bank read channel (south)
``accum_ram3``     R0      (1839.54, 715.86)      bank read channel (north)
``state_ram0``     R0      (958.18, 127.70)       update channel (north)
``state_ram1``     R0      (2042.86, 127.70)      update channel (north)
=================  ======  =====================  ============================

Each vertical channel gets its minimum (66 um at the core edges, 72 um
between columns) and a share of the 280.14 um left over; each column's
horizontal channels likewise share its spare height, and each SRAM top edge
sits 0.8 um above a multiple of 6.9 um. Every face with pins keeps at least
60 um of placeable channel besides its 6 um halo; the narrowest is 65.1 um,
north of ``axon_map_ram``.

==================  =====  ==========  ==============================================
Vertical channel    Share  Width (um)  Contents
==================  =====  ==========  ==============================================
West                5%     80.04       Ingress, west pins
Lane                40%    184.00      Fetch word buffer, unpack lanes, scatter queues
Bank block          45%    198.26      Scatter queue heads, accumulate loops, update
East                10%    93.84       Egress, east pins
==================  =====  ==========  ==============================================

=================================  =====  ===========  ==============================
Horizontal channel                 Share  Height (um)  Contents
=================================  =====  ===========  ==============================
North of ``axon_map_ram``          0      71.12        Axon map port 0
Axon map to ``synapse_ram0``       2/5    216.60       Lookup, fetch
Synapse read channel               2/5    218.26       Fetch capture, lane entry
South of ``synapse_ram1``          1/5    118.48       Synapse port 0
North of the bank block            1/6    126.32       Bank port 0 (banks 0, 2), ring
Bank read channel                  2/6    190.66       Accumulate loops
Update channel                     2/6    190.66       Update pipelines, profile table
South of the state SRAMs           1/6    116.82       State port 0
=================================  =====  ===========  ==============================

Where the bank read channel and the update channel cross the channel
between the two bank columns, a density cap of 10% reaches 30 um into the
channels on both sides while cells are placed, so that the mouths where
those channels meet are not filled. The face strips, the write-channel cap
and the mouth blockages of section 8 apply as in the base. The placement
density is 0.30: about a fifth of the compact's row area holds cells,
against a tenth in the base's, and at 0.25 the placer spread the queues so
that the core reset tree missed its bound.

The arrangement was chosen from eight compared at global route
(``flow/layouts/compared``, ``make compare-compact``), among them one with a
wide lane channel of 268 um beside the west column, which left the bank
block's channel at 100 um and overflowed there. Their figures are in
Record 17.

15.4 Pins
---------

The compact has its own pin order file, ``flow/pin_order_compact.txt``,
made by ``scripts/compact_pins.py`` from the base's. Every pin keeps its
edge, layer and order. The west and east groups move 100.64 um (148 met3
tracks) down, so that they stay centred on the compact's edges (mean 938.74
um against the edge's middle at 938.40 um) and each west pin faces its east
pin at the same height; compact tiles and their routers abut without a
jog. Each north group keeps its spacing, and its first pin moves to the
base's position scaled by the ratio of the die widths, on the met2 grid:
the ring input over the west half (748.65 to 778.09 um) and the ring output
over the east half (1852.19 to 1881.63 um). The hand-off's pin view is the
file that the settings name, and ``make check-views-pins`` checks it pin by
pin against the views' abstract LEF; with the base's file the same check
fails (``make check-views-pins-fails``).

15.5 Clock tree, power grid, scan and spares
--------------------------------------------

The compact builds its own trees as the base does (section 8), with the
SRAM clock pins balanced to the flops and the tree builder's skew bound of
0.15 ns; the tree and routing stages report each SRAM clock pin against the
flops' mean and the flops' spread. The power grid keeps the base's layers,
pitches and strap widths (section 11) on the new outline. The chip grid
joins the tile at five points per rail on each of its outermost met5
straps of each net, 500 um apart and centred on the die: VPWR on the straps
at y = 1860.48 and 38.08 um, VGND at 1846.88 and 24.48 um, at x = 313.76,
813.76, 1313.76, 1813.76 and 2313.76 um. Static IR drop is judged from
these points with 8 mW added to each SRAM, within 3% per rail.

Scan is stitched by location after global placement into the base's
chains, seven on ``clk`` and one on ``ring_clk`` (section 10).

The compact is a new die whose later stepping must take a late fix in
metal alone, so it carries spare clusters by the rules of section 14: the
plan script runs on its own routed DEF and core-wide global route, every
logic cell within 300 um of wire of a cluster and within 150 um in the
lane channel and the synapse read channel, combinational cells only, at
most 2% of its own instances other than taps, fill and decap. The ECO
stage places them on the routed database at 12.658 ns; it changes nothing
else where timing is met.
