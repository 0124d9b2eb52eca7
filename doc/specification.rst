.. ===========================================================================
.. specification.rst : match engine datasheet and design plan
.. ===========================================================================

=====================================
Match engine specification
=====================================

1. Design
=========

The match engine is the global-matching stage of an optical-flow accelerator.
For every query position of frame one it takes a softmax over the similarity
of that query to every key position of frame two, and returns the expected
displacement of the query as a flow vector. Features are 32-channel INT8
vectors. Both frames have the same size, at most 16,384 positions, with x and
y below 256.

The engine contains eight identical matching tiles (``match_tile``) under one
top level (``match_engine``). The top holds the stream and register
interfaces, the key and state buffers, the broadcast feeders, the sequencer
and the finisher. Each tile holds ``LANES`` query lanes. Every cycle, the top
broadcasts one key with its coordinates to all lanes, and every lane
accumulates one query-key pair. The compute clock ``clk`` runs at 900 MHz
(1.111 ns) at the SS corner of ASAP7 (0.63 V, 100 C). Registers sit on APB
with its own clock ``pclk`` at 200 MHz.

The following table gives the fixed sizes.

=============================  ==========  =================================
Parameter                      Value       Meaning
=============================  ==========  =================================
``TILES``                      8           matching tiles
``LANES``                      1           query lanes per tile (1 or 2)
G = ``TILES`` x ``LANES``      8           queries of one group
``KEY_TILE``                   512         keys of one key tile (one bank)
``QUERY_BLOCK``                512         queries of one block (state buffer)
``MAX_POSITIONS``              16,384      positions of one frame
=============================  ==========  =================================

``LANES`` is a constant of the package ``match_pkg``, and the tile is
instantiated without a parameter override. Section 13 derives its value.

2. Processing order
===================

2.1 Passes and groups
---------------------

A frame of N = W x H positions is cut into T = ceil(N / 512) query blocks and
T key tiles. Block b holds queries 512b to min(512b + 512, N) - 1, and key
tile t holds keys 512t to min(512t + 512, N) - 1, so block b holds
Q(b) = min(512, N - 512b) queries and tile t holds K(t) = min(512, N - 512t)
keys. A pass pairs one block with one key tile. The passes are taken with the
block as the outer loop, p = b x T + t, so there are P = T x T passes.

A pass is split into NG(b) = ceil(Q(b) / G) groups. Group g of block b holds
queries 512b + G x g + l for lanes l = 0 to n(b, g) - 1, where
n(b, g) = min(G, Q(b) - G x g). Lane l is lane (l mod ``LANES``) of tile
(l div ``LANES``). A lane beyond n(b, g) computes on stale data and its
result is never used.

During a group, the sequencer issues the K(t) keys of the current tile, one a
cycle, to every lane. A group therefore lasts K(t) cycles when nothing waits.
The following table gives the loop nest for the largest field of the
requirements (14,080 positions, ``LANES`` = 1).

===============  =====================  ==========================
Loop             Count                  Held in
===============  =====================  ==========================
Query block      28 (27 of 512, 256)    state buffer
Key tile         28 (27 of 512, 256)    key bank, ping-pong
Group            64 per full block      lane shadow registers
Key              512 per full tile      broadcast bus
===============  =====================  ==========================

2.2 State of a query
--------------------

The state of a query is its running maximum M and the three sums S, Sx and Sy
(section 4). A group starts with one of three state commands, carried with its
first key:

========  ======  ===========================================================
Command   Code    Used for
========  ======  ===========================================================
SHADOW    0       t > 0 and NG(b) > 1: the state saved by the previous pass
EMPTY     1       t = 0: the empty state
KEEP      2       t > 0 and NG(b) = 1: the lane keeps its own state
========  ======  ===========================================================

KEEP exists because in a block of one group the state of a query would have
to be read back from the state buffer before it has been written. The lane
keeps it across the pass instead.

When the state leaves a lane (at the start of the next group, unless that
group has command KEEP), it is written to the state buffer at address
G x g + l if t < T - 1, and goes to the finisher if t = T - 1. After the last
group of the frame the sequencer issues a flush marker (a group marker
without a key, command EMPTY) that pushes the last states out.

2.3 Group boundary
------------------

A group marker travels down the pipeline with the first key of each group.
The query registers of a lane take the next query at stage 5, when the marker
reaches the multipliers, and the state registers take the next state at
stages 11 (maximum) and 14 (sums), so no pair of one query is counted in the
state of another. Behind each lane's working registers stand shadow
registers: a query shadow, a state-in shadow and a state-out shadow.

The sequencer takes the boundary into the next group X only when its
registered readiness flag is set. The flag requires all of the following:

#. the query shadows of the lanes 0 to n(X) - 1 hold the queries of X;
#. the state-out shadows have been emptied of every state that must be kept,
   and, for command SHADOW, the state-in shadows of lanes 0 to n(X) - 1 hold
   the saved states of X;
#. if X starts a new pass, every key of its key tile has been written to its
   bank.

The query loader starts to load X once the marker of the current group has
passed stage 5. The state loader starts once that marker has passed stage 14.
It first empties the state-out shadows (the states of the previous group) and
then fills the state-in shadows for X, lane by lane, so that in a block of two
groups a state is written to the buffer before it is read again.

2.4 Stall
---------

When the keys of the current group have all been issued and the readiness
flag is low, the sequencer waits. While the marker of the current group has
not yet passed stage 14, it issues empty slots (``key_valid`` low) and the
pipeline keeps moving, because the flag can only rise after that marker has
reached the softmax loop. Once the marker has passed, the sequencer raises the
stall. The stall decision is registered in the top, with one copy for the
top's broadcast pipeline and one at each group mouth, and in the following
cycle it freezes every pipeline flop of the top's broadcast pipeline and of
every tile (stages 0 to 14 of section 5). The loading paths (shadow registers,
load strobes, serial buses, key-bank writes and the stream input) are never
frozen, so a late record always lands.

The stall therefore rises only at a group boundary, and only after the
sequencer has stopped issuing. Every term that can hold a boundary (input
stream empty when a record is due, output stream not ready with the result
queue full, state buffer busy) reaches the sequencer through the readiness
flag. A group that is shorter than the pipeline (a last key tile of fewer than
15 keys) never raises the stall while its marker is in flight, so the stall
cannot freeze the marker that would end it.

The state loader keeps the finisher's input order. It waits for the finisher
to take each finished state, so back-pressure on the output stream holds the
next boundary and never overwrites a state.

2.5 Key banks
-------------

The key buffer holds two banks of 512 keys. Pass p reads bank p mod 2, and
the key tile of pass p + 1 is written into bank (p + 1) mod 2 while pass p
runs. The stream input writes a key record of pass p + 1 only after the
sequencer has taken the first boundary of pass p, so the bank being written is
never the one being read.

2.6 Flush and abort
-------------------

A ``s_axis_tlast`` that does not match the sequence of section 3, or an ABORT
written to the control register while the engine is busy, ends the frame and
puts the engine in the flush state. In the flush state the sequencer issues
nothing and the pipeline drains. An output beat that is already offered stays
offered until it is accepted, and no further beat is offered. The input stream
is kept ready, and every beat is accepted and discarded. The engine leaves the
flush state for idle once three conditions hold: software has written
FLUSH_DONE (meaning that the input DMA has stopped), at least 16 cycles have
passed in the flush state, and no output beat is offered. An output beat of
the ended frame is therefore accepted and discarded before the engine goes
idle, and the next frame carries only its own beats. START is refused until
then.

3. Input stream
===============

3.1 Records
-----------

The input stream carries records of two kinds, query records and key records,
with no header, because the sequence follows from the frame size. A record is
one 256-bit feature vector in two 128-bit beats. The first beat carries bits
127 to 0 and the second bits 255 to 128. Channel c of the vector is the signed
byte in bits 8c + 7 to 8c.

3.2 Sequence
------------

Number the groups of the frame in processing order. The records that arrive
while group (p, g) runs form its chunk:

#. the query records of the group that follows (p, g) in processing order,
   n records in lane order, and none after the last group of the frame;
#. the key records of the tile of pass p + 1, keys G x g to
   min(G x (g + 1), K) - 1, where K is the size of that tile, and for the last
   group of the pass (g = NG(b) - 1) all remaining keys, from G x g to K - 1.
   The last pass has no key records.

Before the first group, the stream carries the preamble: every key of tile 0,
then the query records of group (0, 0). The preamble belongs to pass 0.

Keys are sent in ascending order and queries in lane order. The stream input
writes the records of chunk (p, g) only after the sequencer has taken the
boundary into (p, g), and the preamble from START. Its input queue of four
beats may take the first beats of a chunk earlier, and holds them.

3.3 Last beat
-------------

``s_axis_tlast`` is high on the last beat of every pass that carries at least
one beat, and low on every other beat. A pass p < P - 1 always ends with the
last beat of its chunk NG(b) - 1. The last pass carries only query records, so
its last beat is the last beat of its chunk NG(b) - 2. When T > 1, a last
pass of one group carries no beat. When T = 1 the only pass also carries the
preamble, so its last beat is the last beat of the stream. The last beat of the frame therefore always has
``s_axis_tlast`` high.

A beat whose ``s_axis_tlast`` differs from this rule sets STATUS.ERROR and
ends the frame (section 2.6). It is found when the beat leaves the input
queue, up to one group after it was taken, and beats taken meanwhile are
handled as usual. A repeated beat or a lost beat is found at the next end of
a pass. A lost last beat of the frame is not found, and the frame waits for it
until ABORT.

3.4 Counts
----------

A full group of a full block carries G query records and G key records, which
is 4G beats in K(t) cycles. For a 512-key tile this is 32 beats in 512
cycles at ``LANES`` = 1. The whole stream of a frame holds 4 x T x N beats,
since every query is sent once for every key tile and every key tile once for
every block.

The following table gives the sequence of a frame of 4 x 3 positions
(N = 12, T = 1, ``LANES`` = 1, two groups of 8 and 4 queries).

=====  =====================================  ==========================
Beats  Records                                ``s_axis_tlast``
=====  =====================================  ==========================
0-23   keys 0 to 11 of tile 0 (preamble)      low
24-39  queries 0 to 7 (preamble)              low
40-47  queries 8 to 11 (chunk of group 0)     high on beat 47
=====  =====================================  ==========================

4. Formats and arithmetic
=========================

The model in ``model/match_model.py`` implements this section exactly. The
following table gives the formats.

======================  =============  ======================================
Quantity                Format         Notes
======================  =============  ======================================
feature channel         INT8           signed, 32 channels
key and query x, y      UINT8          x = index mod W, y = index div W
dot product D           INT32          sum of 32 products
logit scale             UINT16         register SCALE
logit L                 INT16, Q8.8    scaled and rounded half to even
maximum M               INT8           whole log2 units, empty -128
weight w                UINT16, Q1.15  interpolated table, 32768 to 65535
truncated weight u      UINT16         u = w >> (M - k)
weight sum S            UINT32         empty 0
coordinate sums Sx, Sy  UINT40         empty 0
flow x, y               INT13, Q9.4    rounded to nearest, ties up
======================  =============  ======================================

4.1 Logit
---------

With the query vector q and the key vector k,

  D = sum over c of q(c) x k(c),

  L = sat16(rne(D x SCALE, 16)),

where rne(v, 16) divides v by 2^16 and rounds to the nearest integer with
ties to even, and sat16 limits the result to -32768 to 32767. L is a logit in
log2 units with eight fraction bits. Its integer part is k = L >> 8
(arithmetic shift, so -128 to 127) and its fraction is f = L & 255.

4.2 Weight
----------

The weight of the fraction is 2^(f / 256) in Q1.15, taken from a table of 32
entries E(i) = round(32768 x 2^(i / 32)) and interpolated linearly with the
low three bits of f. With i = f >> 3 and r = f & 7,

  w = E(i) + (((E(i + 1) - E(i)) x r) >> 3),

where E(32) = 65536 stands for the next octave. The following table gives the
entries.

=====  ======  ======  ======  ======  ======  ======  ======  ======
i      0       1       2       3       4       5       6       7
=====  ======  ======  ======  ======  ======  ======  ======  ======
0      32768   33486   34219   34968   35734   36516   37316   38133
8      38968   39821   40693   41584   42495   43425   44376   45348
16     46341   47356   48393   49452   50535   51642   52773   53928
24     55109   56316   57549   58809   60097   61413   62757   64132
=====  ======  ======  ======  ======  ======  ======  ======  ======

The largest weight is 65360, at f = 255.

4.3 One-pass softmax
--------------------

For each valid key, in issue order, with the key's coordinates (x, y) and the
state (M, S, Sx, Sy) before it:

  M' = max(M, k),

  d = M' - M, s = M' - k,

  u = w >> s,

  S' = (S >> d) + u,

  Sx' = (Sx >> d) + u x x,

  Sy' = (Sy >> d) + u x y.

Shifts are logical. A shift by 32 or more clears S, and a shift by 40 or more
clears Sx and Sy. A shift s of 16 or more clears u. The empty state is
M = -128 and S = Sx = Sy = 0, so the first key sets M = k.

The weight is truncated once and the three addends share it, so the sums keep
Sx <= 255 x S + 254 (and likewise Sy) after every key. The key that sets the
maximum adds u >= 32768, so S >= 32768 after the first key. The expected
position Sx / S is therefore below 255.008, and no sum can overflow: S stays
below 16,384 x 65,536 = 2^30 and Sx below 2^38.

4.4 Finisher
------------

After the last key tile, the finisher computes for each query at (xq, yq)

  ex = floor((32 x Sx + S) / (2 x S)),

  ey = floor((32 x Sy + S) / (2 x S)),

  flow x = ex - 16 x xq, flow y = ey - 16 x yq.

ex is 16 x Sx / S rounded to nearest with ties up. By section 4.3 it is at
most 4080, so the quotient has 12 bits and the flow lies in -4080 to 4080,
inside the signed 13-bit range. Each divider is a restoring divider that
produces one quotient bit a cycle.

4.5 Results
-----------

A result is one 32-bit word: flow x sign-extended in bits 15 to 0 and flow y
sign-extended in bits 31 to 16. An output beat carries four results of
consecutive queries in raster order, result j in bits 32j + 31 to 32j. The
last beat of a frame is padded with zero words and has ``m_axis_tlast`` high.
A frame of N positions gives ceil(N / 4) output beats.

4.6 State word
--------------

A state that is saved between passes is one 128-bit word: M in bits 7 to 0,
S in bits 39 to 8, Sx in bits 79 to 40, Sy in bits 119 to 80, and zero in
bits 127 to 120. The same layout is used on the serial state buses.

5. Pipeline and latencies
=========================

5.1 Stages
----------

The following table gives the broadcast and lane pipeline. A stage number is
the number of clock edges after the sequencer's issue register was loaded.

=====  ===============================================  =============
Stage  Register                                         Unit
=====  ===============================================  =============
0      key address, x, y, valid, marker, command        sequencer
1      SRAM output (the read)                           key buffer
2      read register beside the macros                  broadcast
3      feeder register at the group mouth               broadcast
4      tile input register                              tile
5      lane operands; the query swaps                   lane
6      32 products (INT16)                              lane
7      four partial sums of eight products              lane
8      dot product D                                    lane
9      D x SCALE (37 bits)                              lane
10     logit L                                          lane
11     maximum M; d, s, w; the maximum swaps            lane
12     truncated weight u                               lane
13     addends u, u x x, u x y                          lane
14     sums S, Sx, Sy; the sums swap                    lane
=====  ===============================================  =============

A key-buffer read (stage 1) reaches the multiplier operands (stage 5) four
cycles later, inside the plan's budget of five. The coordinates, valid bit,
marker and command pass stage 1 in a register beside the macros.

The running maximum closes as a one-cycle loop at stage 11, one stage ahead of
the sums, so d and s reach the sum loops registered. Each sum loop at stage 14
holds only a 40-bit shifter and a 40-bit adder. Every other path is pipelined.

5.2 Marker timing in the top
----------------------------

The top keeps two counters for the marker in flight, loaded at the boundary
and counted down on every cycle without a stall. The query loader may drive
its first strobe once the marker has passed stage 5 (five cycles after the
boundary), and the state loader once the marker has passed stage 14 (fourteen
cycles after it).

5.3 Latency
-----------

A full group of 512 keys with nothing waiting lasts 512 cycles, and groups
follow each other without a gap. The preamble of a frame takes
2 x (K(0) + n(0, 0)) beats before the first boundary. After the last key of
the frame, the flush marker passes stage 14 after 15 cycles, and the
finisher then takes about 14 cycles per state.

5.4 SRAM access under the stall
-------------------------------

The platform's SRAM model drives its output unknown after a clock with
``ce_in`` low, and its write ORs into the old word. The SRAM wrappers
therefore keep ``ce_in`` high for the active bank, and during a stall present
again the address of the last read, so the SRAM output is the same word when
the stall ends. The state buffer wrapper does the same. The testbench uses the
project's own SRAM models with plain writes.

6. Units
========

6.1 Top level
-------------

The following table gives the units of ``match_engine``.

====================  ======================================================
Unit                  Function
====================  ======================================================
``apb_registers``     control, status, frame size, logit scale (``pclk``)
``clock_crossing``    reset and command synchronizers, status snapshot
``stream_input``      AXI4-Stream slave, record assembly, sequence check
``key_buffer``        four ``fakeram7_256x256``: two banks of two macros
``broadcast``         read register, feeders, stall copies, mouth drivers
``query_loader``      query records to the lane shadows, serial bus
``state_buffer``      two ``fakeram_256x128``, one state per word
``state_loader``      state-out drain, state-in fill, serial buses
``sequencer``         pass, group and key counters; readiness and stall
``finisher``          two dividers, position subtraction, result packing
``stream_output``     AXI4-Stream master with result queue
====================  ======================================================

In the key buffer, keys 0 to 255 of a bank lie in its first macro and keys
256 to 511 in its second. In the state buffer, the states of queries 0 to 255
of a block lie in the first macro and 256 to 511 in the second.

6.2 Tile
--------

A tile contains the key input register (stage 4), shared by its lanes, and
``LANES`` lanes. A lane contains the query working and shadow registers, the
32-way dot product with its adder tree, the logit scaler, the weight table,
the maximum loop, the three sum loops and the two state shadows.

6.3 Serial buses
----------------

Records and states cross into the tiles on 16-bit serial buses, because every
net into a group passes its 12 um mouth. The query bus and the state-in bus
are shared by all tiles, and each tile has its own strobe. The state-out bus
is one per tile, with its own strobe.

The shadows of a tile's lanes form one shift chain on each bus. Data enters at
the last lane and leaves from lane 0, 16 bits a strobe. Beat j of a record
carries bits 16j + 15 to 16j, so a record loads in 16 beats and a state in 8.
The top sends lane 0's record first. A tile whose lane 0 is used but whose
lane 1 is not (``LANES`` = 2, partial group) gets 16 further beats of zero, so
lane 0's record ends in lane 0. The state-in bus is padded alike with 8 beats
of zero. On the state-out bus, ``state_out_data`` is
bits 15 to 0 of lane 0's state-out shadow, and each strobe shifts the chain by
16 bits, so the first 8 beats give lane 0's state.

The query loader serves the tiles in order 0 to 7, which takes 16 x G cycles
for a full group, 128 at ``LANES`` = 1. The state loader takes about 20
cycles a lane to drain and fill. Both fit in a 512-cycle group.

7. Clocks, resets and modes
===========================

7.1 Clocks and modes
--------------------

The following table gives the clocks in each mode.

========  ======  =============================  ===========================
Clock     Port    ``func``                       ``shift``
========  ======  =============================  ===========================
compute   clk     1.111 ns; 33 ps setup and      10 ns
                  10 ps hold uncertainty
APB       pclk    5 ns, asynchronous to clk;     10 ns
                  150 ps setup and 10 ps hold
========  ======  =============================  ===========================

In ``shift``, ``scan_en`` and ``scan_mode`` are 1, every clock gate is open
through its test enable, and the flops of each clock shift on chains of their
own.

7.2 Resets
----------

``rst_n`` (compute) and ``presetn`` (APB) are asynchronous, active low. Each
is synchronized by two flops in its own domain and then used as a synchronous
reset, since no ASAP7 scan flop has an asynchronous reset. In ``scan_mode``
the synchronizers are bypassed so that a tester controls the reset. A tile
takes a registered synchronous ``rst_n`` from the top, one cycle after the
top's own logic.

Each reset is also synchronized into the other domain and clears that
domain's end of every crossing, so one reset alone never leaves a crossing
half set. The reset clears the control flops (valid bits, markers, counters,
state machines, handshakes). Datapath flops are not reset, since every value
is overwritten before use.

Each reset must be held low for at least 20 ns (four ``pclk`` cycles) with
both clocks running. That covers two synchronizer stages in the slower
domain, the tile's extra stage and the single-cycle clear of every pipeline.
Doc/interface.rst states what each reset alone does at the ports.

7.3 Crossings
-------------

The following table gives every signal that crosses between the clocks.

====================  =========  ============================================
Signal                Direction  Scheme
====================  =========  ============================================
start, abort, flush   pclk->clk  toggle, two-flop synchronizer
frame configuration   pclk->clk  held stable while busy, copied at start
status snapshot       clk->pclk  request toggle and acknowledge, data held
reset of each domain  both       two-flop synchronizer per domain
====================  =========  ============================================

The configuration (width, position count and scale) cannot change from the
START write until BUSY falls, because the pclk side refuses such writes, and
the compute domain copies it when it sees the start toggle. The status
snapshot (start echo, busy, flushing, done, error, aborted) is held in the
compute domain while a transfer is in flight, so the pclk side always reads a
consistent set, and BUSY cannot read low between START and the end of the
frame.

8. Scan and clock gating
========================

Full scan is used at both levels with the ASAP7 scan flop ``SDFHx*``, which
has only an inverted output, so the chains invert. Every flop except the
synchronizer first stages is on a chain, and no chain mixes clocks. The
following table gives the chains.

====================  ======  =====================================
Chains                Count   Ports
====================  ======  =====================================
each tile             4       tile ``scan_in[3:0]``, ``scan_out[3:0]``
top, compute clock    4       top ``scan_in[35:32]``
top, APB clock        1       top ``scan_in[36]``
====================  ======  =====================================

Tile i's chains are joined to top ports ``scan_in[4i + 3:4i]`` and
``scan_out[4i + 3:4i]``, 37 chains in all. The chains are stitched by
placement after global placement. At ``LANES`` = 1 a tile's chains hold 592
or 593 flops (run P09), the top's compute chains 1,092 or 1,093 and the APB
chain 83 (run P14, with the stream slice), so the longest shift takes 1,093
cycles of 10 ns.

The clock gates are ASAP7 ``ICGx*`` cells behind the wrapper ``clock_gate``,
with the test enable tied to ``scan_en``. The stall gates the clock of every
pipeline stage, and each shadow register has the gate of its load strobe.

9. Floorplan
============

9.1 Tile
--------

The tile is a 1:2 rectangle whose core is sized from the cell area after
scan mapping, with room for taps, the clock tree and hold buffers, so that the
placed utilization lands at 58%. At ``LANES`` = 1 the scan-mapped cells take
about 3,040 um2, so the core is about 5,260 um2 and the die 53.4 x 104.8 um (run P09). Its signal pins lie on the south edge, on
M5 and M3, because that edge faces the group's channel in the R0 copies; the
MX copies face north. It routes on M1 to M6, and its supply pins are M6
straps.

9.2 Top
-------

The top is a 2:1 rectangle whose width follows from the two tile groups and
the center column, 453.6 x 226.8 um with the tile above (run P10). The tiles form a west
group and an east group of two by two, with the north row R0 and the south row MX, so every tile's pins
face its group's horizontal channel. Channels are at most 12 um wide and hold
no cells but repeaters.

The center column holds the four key macros in two stacks of two, facing each
other across the key-read channel, with the read registers between them. The
two state macros stand east of the key stacks. The south band holds the stream
input, the APB registers, the finisher and the stream output, next to the
south pins. The keep-out for the process and thermal monitor is 30 x 30 um,
centered at one third of the width from the west edge and at half the
height. It has a placement blockage and routing blockages on M1 to M5,
including the power grid. At this die it lies 14.5 um east of the west group,
in front of the west group's mouth, so the west mouth's nets pass it on M6
and M7 or around its north and south sides.

The top's ports lie on the south edge between the two groups, because the
south-row tiles close M1 to M6 elsewhere on that edge. The clock port is at
the middle. West of it come the resets, ``pclk``, the APB ports and the scan
ports of the top's chains and of the west tiles; east of it the two streams
and the scan ports of the east tiles, so that each tile's chain leaves near
its group.

The top routes on M1 to M7. M8 and M9 carry power only. Vertical M7 straps
over each tile join the tile's M6 supply pins to the M8 and M9 straps. Each
SRAM gets M5 straps over its M4 supply pins. The core's M5 straps stop
0.3 um from an SRAM's edge, less than the 0.54 um between two rails of one
supply, so that the rail next to the macro keeps its via stacks.

10. Clock structure
===================

10.1 Trees
----------

The compute clock enters on the south edge and drives one root buffer beside
the port, which feeds two trees. The register tree is built by the tree
builder over the top's registers and its four clock gates. The tile trunk is
one buffer at the port, repeaters, and a buffer at each group mouth that
drives the four ``clk`` pins of its group. Each tile has its own tree inside.
Each SRAM clock pin has a buffer of its own on the free-running part of the
register tree (section 10.5). The APB clock has a tree of its own.

Long clock wires get repeaters every 60 um. A leaf whose registers lie far
from its branch, such as the feeders and strobes in a mouth channel beside
the tiles' clock pins, is then fed through repeaters, which put its sinks
60 to 90 ps after the others (733 ps against a bulk of 633 to 711 ps in run
R02). After the repeaters go in, each such chain is moved one or two levels
up the tree to the net that brings the latest of its leaves nearest to the
mean of the top's registers, so the leaf stays in the channel and the long
wire replaces levels of the tree instead of adding to them. The chain's
earlier leaves can then come before the bulk, and the balance on the routed
top delays them (section 10.3).

The chains are moved before the SRAM buffers load the tree, so once the
SRAM feeds stand (section 10.5) each chain's feeds are tried again. The
chain keeps the feed that no other betters over all the top's registers at
SS in the latest register, the earliest register and the late spread, by
more than 0.05 ps. A feed whose driver stands more than 60 um from the
chain's head is passed over, because the tree's repair is not run again.
A chain that moves changes the load on the SRAM buffers' feeds, so the SRAM
feeds are then chosen again, for two rounds at most (design review K29).

10.2 Matching the tiles
-----------------------

A tile's flops lie a whole tile tree behind its ``clk`` pin, which the
timer of the top takes from the view's arcs and does not add to the pin's
arrival. The tile's clock table gives that delay: the mean arrival of its
2,369 flops behind the pin, from the routed tile's netlist and parasitics,
for slews at the pin from 0 to 160 ps, at SS and FF
(``flow/tile_clock_table.tcl``). A tile's flops are then taken as the pin's
arrival plus the table at the pin's slew. On the routed top of R02 this
estimate came within 1.1 ps of flat timing for every tile, late and early.
The following table gives a few rows.

==============  ================  ================  ================
Slew at pin     SS late           SS early          FF late
==============  ================  ================  ================
0 ps            281.1 ps          239.9 ps          154.1 ps
40 ps           296.7 ps          254.0 ps          164.5 ps
80 ps           309.8 ps          266.0 ps          171.2 ps
120 ps          319.9 ps          275.1 ps          176.1 ps
==============  ================  ================  ================

The two trees are matched at the SS corner after the tree is built.
Buffers are added ahead of whichever tree is earlier, each of the size that
brings the means of the top's registers and the tiles' flops closest, until
they are within 5 ps or no size brings them closer.

The tree builder can also balance the tiles itself from the insertion delay
that their views carry. That is not used, because with the tiles' pins on
the tree it left two tile pins above 200 ps of slew and the registers spread
wider than the whole skew target (trial T04, runs/p14_closure.rst).

10.3 Balance on the routed top
------------------------------

The routed top goes through a clock balance in its ECO stage
(``flow/eco_clock.tcl``, stage ``5_3_eco``), measured with the router's
extraction and, for the nets it changes, an estimate that takes clock
wires as routed on M5:

#. a leaf group whose mean late arrival lies more than 15 ps ahead of the
   top's register mean gets delay buffers ahead of its leaf buffer, so that
   the gate above it stays where it is;
#. the SRAM clock pins get the step of section 10.5;
#. the west mouth gets delay at its input until the west tiles' flops are
   within 4 ps of the east tiles' or no buffer size brings them closer;
#. the register tree's root gets delay behind the trunk's last delay buffer
   until the top's register mean is within 4 ps of the tiles' flops.

The tiles' flops are taken from the clock table, as above. Leaves behind
the others are left as they are on the routed top, because a change there
alters nets shared with other leaves, whose extraction then gives way to an
estimate.

10.4 Skew and insertion delay
-----------------------------

The skew target is 100 ps across all tiles and the top, measured flat on
the registers' clock pins at SS, early and late. The design aims at 85 ps,
so that the repair passes after the balance, which move clock wires beside
the nets they reroute, keep 15 ps of margin. The own check counts the SRAM
clock pins with the registers.

The following table gives the late insertion delay of each part on run
R10, the run of release 1.1, flat with each tile read as its netlist and
SPEF (own check ``check-clock-skew``). The top's row counts the SRAM clock
pins, and the tile clock inputs are the loads of each tile's ``clk`` net.

====================  ==================  ==================
Part                  SS, ps              FF, ps
====================  ==================  ==================
top registers, SRAMs  675.4 to 740.6      357.3 to 411.3
SRAM clock pins       675.4 to 705.4      369.5 to 388.0
tile clock inputs     411.0 to 428.9      235.0 to 246.5
tile flops            700.4 to 761.8      390.0 to 430.6
====================  ==================  ==================

The skew over registers and SRAM pins at SS is 70.8 ps early and 86.3 ps
late (63.1 and 73.2 ps at FF), a margin of 13.7 ps to the 100 ps target
and 1.3 ps over the aim. The latest sink is a register of ``g_tile[1]``
at 761.8 ps and the earliest a key macro's clock pin at 675.4 ps. Without
the SRAM pins the skew at SS is 70.8 ps early and 85.3 ps late.

10.5 SRAM clock feeds
---------------------

Each SRAM clock pin has a buffer of its own (``clkbuf_sram_0`` to
``clkbuf_sram_5``), fed from a net of the free-running part of the register
tree, so that no SRAM is clocked through a gate. The tree builder never
sees the SRAM pins: they are taken off before the tree is built and hung on
it afterwards, because the builder would put them on a macro tree balanced
only by the SRAMs' insertion delay.

After the tree is built and its repeater chains are moved (section 10.1),
each SRAM buffer is moved to the net, among those with a pin within 120 um
of the SRAM's clock pin, that brings the SRAM's clock pin nearest to its
aim, 10 ps before the mean late arrival of the top's registers at SS. The
buffer stands beside that net's nearest pin and drives the wire to the
SRAM. The SRAM inputs carry the top's tightest hold margins, and their
read paths have over 300 ps to spare, so the aim lies a little early. The
nets are ranked by an estimate of the three nets that a move changes, and
the best five and the first feed are judged again with the whole
estimate, with the wire repeated as below, each with the SRAM buffer at
three sizes (``BUFx12_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``, which has
half the input capacitance and comes later, and ``BUFx16f_ASAP7_75t_L``,
which comes earlier). The buffers are first all
taken off the tree and put back one at a time, and a feed that, with the
feeds chosen before it, moves any register's late arrival by more than
8 ps from its arrival with no SRAM buffer on the tree is taken only if no
finalist stays within that bound, because the design review bounds the
move of all six together at 10 ps (review K28).

Each SRAM clock wire is repeated by the flow itself, not by the tree's
repair, which is not run again after the feeds are chosen. Along an L route
from the buffer to the SRAM pin, each repeater goes to the farthest point
within 45 um of the one before that lies on a placement row. Where no row
lies within 45 um, as across key macro 2 and state macro 0 (54 um without
a row at the height of the key macros), it goes to the first row beyond,
up to 58 um. The 45 um leave 15 um of the trees' 60 um spacing for
legalisation. The key macros' clock pins sit at their far corners, up to
113 um from the nearest tree net that is early enough, which takes two or
three stages more than a register's leaf. The SRAM buffers and repeaters
are therefore LVT (repeaters ``BUFx16f_ASAP7_75t_L``), so that even the
farthest key macro comes within its aim at SS. The LVT stages
track the RVT register tree less well across corners, so at FF the SRAM
clock pins come after the register mean (design review K24).

The tree stage is judged by ``make check-review-sram`` (section 12), which
requires every SRAM clock pin to arrive within 15 ps of its aim and inside
the registers' spread, early and late, and every unrepeated segment to be
within the 60 um spacing.

In the balance on the routed top (section 10.3, step 2), an SRAM clock pin
more than 15 ps ahead of its aim gets delay buffers ahead of its own
buffer, and one more than 50 ps after the register mean is reported. The
pin is found through the repeaters of its wire.

11. Budgets
===========

11.1 Throughput
---------------

The full field of 14,080 positions takes 14,080 x 14,080 / (8 x ``LANES``)
= 24.8 million cycles at ``LANES`` = 1, which is 27.5 ms at 900 MHz. A 33 ms
frame allows 29.7 million cycles, so the sustained rate must stay above 6.68
query-key pairs a cycle (the testbench figure ``pairs_per_cycle``). At
``LANES`` = 1 the peak is 8, so boundaries and loading may cost at most 16%
of the cycles. A full group needs 32 input beats in 512 cycles and the
loaders need under 300 cycles, so a sustained frame loses only its preamble
and drain.

11.2 Tile port budgets
----------------------

The tile's inputs come from the feeder registers at the group mouth, and its
state-out bus goes to the state loader in the center column. The following
table derives the budgets that the tile's own constraints use.

==========================  ========  =====================================
Item                        ps        Basis
==========================  ========  =====================================
feeder clock to output      60        DFF at SS
mouth to far tile pin       200       about 150 um of repeated M4/M6
skew and margin             90        part of the 100 ps skew target
tile input delay            350       sum, of 1,111
state-out output delay      600       300 um to the state loader, setup
==========================  ========  =====================================

11.3 Nets through a group mouth
-------------------------------

Each mouth carries the 272 key bits, ``key_valid``, ``key_first``, two command
bits, the stall, the reset, 16 scale bits, the 16-bit query and state-in
buses with four strobes each, four 16-bit state-out buses with four strobes,
and 32 scan nets: about 450 nets, 60% of the 749 horizontal tracks on M2, M4
and M6 of a 12 um channel.

11.4 Slew and capacitance margins
---------------------------------

The cell libraries limit every pin to a 320 ps transition and each output to
its own capacitance. The repair steps before routing see only the placement
estimate of a net, so they aim below the limits by a margin that covers the
estimate's error. On the routed top of run R02, among the 560 driver pins
whose estimate read over 200 ps, the extracted slew was up to 1.38 times the
estimate (1.32 at the 99th percentile, 1.10 in the median). The latest pins
were the inverters behind the broadcast feeders' scan flops, which drive 4
tiles over the mouth channels. The following table gives the margins of each
step.

=========================  ==============  ==============  =================
Step                       Slew margin     Cap margin      Level
=========================  ==============  ==============  =================
placement                  15%             10%             both
after the clock tree       15%             10%             both
after the clock tree       30%             20%             top, again
global route               15%             10%             both
ECO on the routed top      10%, 10 ps      10%             top
=========================  ==============  ==============  =================

At the top, a net repaired to 30% under the limit (224 ps) extracts at up to
1.38 x 224 = 309 ps, which keeps 11 ps to the limit before the ECO. Pins
estimated below 200 ps reach up to 2.18 times their estimate (design review
K7), but none of them extracted above 293 ps on R02, so the worst pin at
sign-off is reported on each run to show the margin.

The SRAM libraries give a default_max_transition of 227 ps, the end of
their input-transition tables, which the timer holds on the SRAMs' outputs
only. The flow's stages therefore read a copy of each SRAM view made under
``build/sram`` by ``flow/sram_limits.py``, which adds a max_transition of
227 ps to every input pin, so that the timer holds it at every SRAM input
and the repair steps hold it at the SRAM data pins (design review K13).
repair_design leaves clock nets alone, so at the SRAM clock pins the limit
is held by the flow's own repeaters (section 10.5) and judged by
``check-review-sram`` and ``check-flat-slew`` (design review K27). Sign-off and the flat
checks read the views as the kit gives them, and the own check
``check-flat-slew`` judges every SRAM input pin, flat at SS, against the
default_max_transition read from its library.

The ECO's slew rounds, after its own repair_design, take every pin within
10 ps of its own limit (320 ps on the cells, 227 ps on the SRAMs' outputs,
290 ps on the tiles' inputs) and make its driver one size stronger or
buffer it. On E05 the flow's extraction and sign-off's read the worst pin
alike (``place5564/Y``, 319.37 and 319.4 ps), so the 10 ps are not for the
flow's own error but for what follows it: a metal ECO, or another
extraction at chip integration.

The tile's timing views carry a transition limit of 290 ps on every input,
so that the top's repair and sign-off judge the slew at a tile pin, which
the end of a long broadcast net sets (design review K1). On the routed
tile, an edge of one transition at every input reaches the first loads at
most 14.3 ps slower at SS and 14.5 ps at FF (the pin's wire inside the
tile), so 290 ps at a pin leaves those loads at 304.5 ps at most, 15.5 ps
inside the cells' 320 ps. The view's writer (flow/views.tcl) shows this in
each corner's session before it writes the limit, and refuses a limit that
fails it: at 310 ps two loads read 324.3 ps (``make
check-view-limit-selftest``). Flat, ``check-flat-slew`` judges every pin of
the top's and the tiles' cells against its own limit.

The views' setup, hold, recovery and removal arcs are tables over the
clock edge and the data edge (flow/view_tables.py), so the top reads each
check at the edges that its pins see. The timing model carries no derate
(its hold arcs are the same with and without the SDC's 5%), so the tile's
own derates on these paths are seen only in flat timing.

On run R10, the run of release 1.1, sign-off reads the top's worst pin at
``g_tile[3].u_tile/key_data[29]``, 259.4 ps against the tiles' input limit
of 290 ps (30.6 ps of margin), and the tile's at
``clone3112/A``, 276.2 ps at SS and 298.2 ps at FF against 320 ps (21.8 ps
of margin at FF). Flat at SS, ``check-flat-slew`` reads no pin over its
limit on R10: the top's worst is 285.4 ps and the tiles' 276.2 ps. The
worst SRAM input is a key macro's ``wd_in[129]`` at 140.6 ps against
227 ps, and the SRAM clock pins read at most 91.5 ps.

The tile's placement margin already left its worst pin at 276 ps (S09, 44
ps of margin), so the tile keeps 15%. The capacitance limits hold by a wide
margin at both levels (worst top output at 11.3 of 23.0 fF in S10).

12. Design review
=================

Doc/design_review.rst lists the faults found in the plan and where each is
covered.

13. Size
========

The first synthesis set ``LANES`` and corrected the planned sizes. The
following table gives the cell counts of the synthesized netlists (flow
stage ``1_synth``, RVT and LVT cells, before scan replacement).

===========================  ============  ============  ==================
Netlist                      Cells         Flops         Planned
===========================  ============  ============  ==================
tile, ``LANES`` = 1          21,851        2,391         27,000
tile, ``LANES`` = 2          43,530        4,498         27,000
top's own logic              24,000        4,439         14,000
===========================  ============  ============  ==================

``LANES`` = 1 comes nearest 27,000 cells a tile, so ``LANES`` is 1 and a
group has 8 queries. The whole engine is then about 8 x 21,900 + 24,000 =
199,000 cells before placement, against the planned 230,000.

The current netlists (commit bd4a0af) keep every register array one flop
per bit under its RTL name and one stall register per mouth. The tile then
has 21,863 cells and 2,369 flops, and the top's own logic 23,529 cells and
4,332 flops.

The top's own logic is 24,000 cells, not the planned 14,000. The plan left
out the storage that the stream and state paths need: the input queue (four
129-bit beats), the query FIFO (two 256-bit records), the record assembly
register, the read register and the two mouth feeders (three copies of the
272-bit key with its side bits), the result queue (four 128-bit beats) and
the two dividers. These hold about 2,900 of the 4,439 flops. The planned size
of the top's own logic is therefore 24,000 cells, within the locked ceiling
of 28,000.

14. RTL freeze
==============

The RTL is frozen at commit bd4a0af, after the first full pass of both
levels through layout and sign-off. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, and the run record that gives it.
The following table lists the changes made since the freeze.

=========  ===================================  ==============================
Commit     Change                               Reason
=========  ===================================  ==============================
ef213d4    register slice at the stream input;  flat timing of run R02: setup
           output data register loads on        -2.0 ps at SS from
           ``output_load`` alone                ``s_axis_tvalid`` through a
                                                35-load buffer to the input
                                                queue's write enables
=========  ===================================  ==============================

The change touches the top only (``stream_input``, ``stream_output``). The
top's own logic then has 23,835 cells and 4,462 flops after synthesis, 130
flops more than before (run P14).

15. Releases
============

A release is named by the commit on main that records it. The following
table gives, for each release, that commit, the commits whose design and
flow it holds, the run that built it and the sign-off runs that judged it.

=======  ========  ============================  =====  ==========================
Release  Commit    Design and flow               Run    Sign-off
=======  ========  ============================  =====  ==========================
1.0      160ca4d   RTL, constraints and flow of  R07    S28 and S29 (``make
                   7190019, with the order of           signoff`` at 131abaf),
                   the sign-off runs in ``make          release bars S26 and S27
                   signoff`` from 131abaf               (``signoff run
                                                        --release``)
1.1      f5f5b7f   RTL of 3c1f6e4, constraints   R10    S36 and S37 (``make
                   and flow of ef869bd,                 signoff`` of ef869bd),
                   testbench of a0fb11e                 release bars S38 and S39
=======  ========  ============================  =====  ==========================

Run R10 gave SIGNOFF PASS at both levels and met the release bars, and
every own check passed (runs/r10_release_run.rst). It rebuilt the top
from its tree stage on R09's tile and placement. Run R09, from an empty
folder at 3c1f6e4, failed two retap cases of ``check-review-sram``, which
ef869bd meets (design review K29). Run R07 gave SIGNOFF PASS at both
levels with every own check passing and the release bars met
(runs/r07_clean_signoff.rst).
