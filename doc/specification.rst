grapevine-dfa specification
===========================

grapevine-dfa is one DFA scan engine of a network security processor. It
takes packets of up to 4 KB from the flow classifier, scans each against a
128-state DFA, and returns one 64-bit result per packet to the policy
engine. A packet is cut into one equal chunk per lane, and the 16 lanes scan
their chunks at once, each from a guessed start state. A convergence
sequencer then judges every chunk boundary and has a lane rescan from the
corrected state until the rescan meets the lane's earlier path. The chip
carries four such engines.

The engine is built in ASAP7 at 1.0 GHz as a top level, ``dfa_engine``, with
four placed instances of one hardened partition, ``dfa_cluster``. The ports,
registers, frame formats and results are given in the interface chapter.

Names
-----

==================  ==================================================================
item                name
==================  ==================================================================
top level           ``dfa_engine``
partition           ``dfa_cluster``, instances ``u_cluster0`` to ``u_cluster3``
lane                ``dfa_lane``, ``LANES`` instances per cluster
sizing parameter    ``LANES``, lanes per cluster: 4, accepted 3 to 6
clocks              ``clk`` (core, 1.0 GHz), ``ring_clk`` (control ring, 200 MHz, asynchronous)
resets              ``rst_n`` (core), ``ring_rst_n`` (ring), both active low
modes               ``func``, and ``shift`` with both clock ports at the 100 MHz shift clock
==================  ==================================================================

Data flow
---------

**Ingress.** A packet is a descriptor beat followed by ceil(L/16) data beats
on the 128-bit ingress stream. The packet writer checks the framing, takes a
region of the buffer and writes the packet into it.

**Chunks.** With T = 4 x ``LANES`` lanes, every chunk is
C = 16 x ceil(L / 16T) bytes, a whole number of 16-byte words, so that every
chunk starts on a word boundary. Global lane g = ``LANES`` x c + j (cluster
c, lane j) scans bytes g x C up to min((g + 1) x C, L). Only the
n = ceil(L / C) lanes with bytes take part in a packet. At 4 lanes and
L = 1,536, C is 96 bytes and all 16 lanes take part.

**Buffer.** The top holds four 256 x 128 banks, one per cluster. Cluster c's
part of a packet (``LANES`` x C bytes) goes into bank c. The four banks are
managed as one ring of 256 word addresses, with the same region in each bank,
so one pointer pair serves all four. A packet of 4,096 bytes takes 64 words
of each bank, so the buffer always holds at least four such packets. A region
is freed only when the packet's result has been taken at egress, because a
rescan reads its words again.

**Feed.** One bank reader per bank serves the lanes of its cluster. A lane
asks for each word of its chunk by index, with up to three requests
outstanding, and the reader returns one word per cycle. A lane's word buffer
has two entries for streaming and a third that keeps the chunk's first word,
so a rescan that converges within 16 bytes needs no refetch. The word buffers
sit at the cluster's pin side, and only bytes travel on to the lane tiles.

**Scan.** One packet is scanned at a time. The sequencer sends start orders to
all taking lanes together, judges the boundaries as the lanes report, orders
rescans, and releases every lane of the packet together, with the next
packet's start orders, once the packet's last boundary is final. Releasing
the lanes together keeps a lane from starting the next packet while a rescan
of the current packet can still reach it.

**Egress.** The result assembler reads the packet's boundary records and
sends one result per packet, in packet order.

Lane
----

Tables
~~~~~~

The transition for state s and class k sits at index 32s + k. Row
{s[6:0], k[4:3]} is split so that s[6] selects one of the lane's two
256 x 64 banks and {s[5:0], k[4:3]} is the bank address. Within the 64-bit
row, k[2:0] selects one of eight 8-bit entries {accept, next state[6:0]}.
The class map (64 x 28) holds four 7-bit entries per row, addressed by
byte[7:2] and selected by byte[1:0]. The class is the low 5 bits of an entry.

Step loop
~~~~~~~~~

Both banks capture {next state[5:0], class[4:3]} at a clock edge, and the
state register captures the same next state. In the following cycle the bank
chosen by the registered state[6] and the entry chosen by the registered
class[2:0] give the next state. The loop is the SRAM's clock to output, a
2:1 and an 8:1 select, a 2:1 select against a precomputed address (stall,
start and rescan state, table row), and the SRAM's address setup. The class
of the following byte comes from a pipeline ahead of the loop (byte register,
class map read, entry select), so no class logic sits in the loop.

Log and rescan
~~~~~~~~~~~~~~

After every 4-byte segment, and after the last bytes of a chunk that ends
inside a segment, the lane logs in flops the state reached and the first
accept in the segment. At 4 lanes a chunk is at most 256 bytes, so the log
has 64 entries of 10 bits.

A rescan steps the chunk again from the ordered state and compares its state
with the log at the end of each segment. At the first equal entry k it stops,
because from there on the logged path is the true one. It rewrites entries 0
to k with its own states and accepts, so the log always holds one continuous
DFA path, and reports convergence with the first accept of the rescan in
segments 0 to k, or else the first logged accept from k + 1 on. A rescan that
reaches the end of the chunk without meeting the log reports a new final
state.

Clock gates
~~~~~~~~~~~

Each lane gates the clocks of its log, its word buffer and its step pipeline
with an ICG cell behind a wrapper, whose test enable is ``scan_en``.

Convergence sequencer
---------------------

Lane 0 of a packet starts from the descriptor's start state, and every other
taking lane from the guess G. The sequencer keeps for every lane the state it
started from, its latest final state and whether it is busy. A converged
rescan leaves a lane's final state unchanged, so the sequencer judges all
boundaries in parallel. Where lane g-1's final state differs from the state
that lane g started from, and lane g is idle, lane g is ordered to rescan
from lane g-1's final state. A rescan that reports a new final state has its
successor judged again in a further round. The packet is final when every
taking lane is idle and every boundary agrees.

The sequencer writes one 32-bit boundary record per lane report into the
64 x 64 two-port memory, two records per row. A packet slot holds up to 32
records, so the memory holds 4 packet slots for up to 8 lanes per cluster.
The result is the final state of the last taking lane, the match flag if any
lane reports an accept, and the offset g x C plus the position of the lowest
such lane.

Verdict path
~~~~~~~~~~~~

=====  ==========================================================
cycle  register
=====  ==========================================================
0      lane's final state, in its lane tile
1      ``report_*`` output register at the cluster's west edge
2      report input register of the top, in the west column
3      verdict register
4      ``order_*`` output register
5      ``order_*`` input register at the successor's cluster
6      successor lane takes the order
=====  ==========================================================

No register stage sits on the long wires to clusters 2 and 3. About 300 um
of M6 with a repeater in the channel takes about 150 ps, and a stage there
would be needed in both directions, which would give 8 cycles against the
limit of 7.

Control ring
------------

The ring carries 16 data bits, a valid bit and a start bit, with one register
stage per node, on ``ring_clk``. It enters at ``ring_in*``, passes the entry
stage, clusters 0 to 3 and the register node, and leaves at ``ring_out*``.
The entry stage decides once per frame whether a table or guess write is
refused, so every cluster takes the same decision. The register node is last,
so that a frame which follows table rows reaches it only after every cluster
has them. Table writes are broadcast to every lane of every cluster.

A cluster's node assembles a table row in ``ring_clk`` registers and hands it
to ``clk`` with a four-phase request and acknowledge through two-flop
synchronizers. Its clock side writes the row to every lane and then
acknowledges. The row registers have no reset, so a ring reset cannot change
a row while ``clk`` writes it, and a core reset at most makes the clock side
write the same row a second time.

The handshake takes at most 8 ``ring_clk`` cycles: 1 to raise the request, 3
``clk`` cycles to see it and write, 3 ``ring_clk`` cycles to see the
acknowledge, and the same again for the return to idle, of which the
``clk`` side takes under one ``ring_clk`` cycle. Table row frames are
therefore spaced by at least 10 ``ring_clk`` cycles, and a row that arrives
earlier is dropped and flagged.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` has one tree per level. The top's tree drives the four cluster clock
pins and its own registers, and must bring the clusters' registers and its
own to the same arrival, because every path between the top and a cluster
is a single-cycle path between registers at the pins. ``ring_clk`` has its
own small tree. The two clocks are asynchronous. Every crossing goes through
a two-flop synchronizer, or is data held stable while a synchronized control
signal qualifies it, and is bounded in the constraints by a maximum delay of
one ``clk`` period.

===================================  ============  ==========================================
crossing                             scheme        reason
===================================  ============  ==========================================
CTRL enable, ring to core            synchronizer  level
stopped status, core to ring         synchronizer  level
row request, ring to core            synchronizer  four-phase handshake
row acknowledge, core to ring        synchronizer  four-phase handshake
row data, ring to core               qualified     held until the acknowledge returns
GUESS, ring to core                  qualified     written only while stopped, copied when
                                                   the synchronized enable takes effect
PACKETS and ERRORS, core to ring     qualified     read only while the synchronized stopped
                                                   bit is set, when they do not change
===================================  ============  ==========================================

Resets
~~~~~~

Each reset is synchronized once, at the top, by a two-flop synchronizer that
asserts asynchronously and releases on its clock. The clusters receive both
resets as registered synchronous inputs, so every part of a domain leaves
reset in a known cycle. Every other flop uses a synchronous reset, because
ASAP7 has no scan flop with an asynchronous reset. The minimum lengths (8
``clk`` cycles, 4 ``ring_clk`` cycles) cover the synchronizer, the
cluster's reset register and the deepest reset pipeline of the domain.

Test
~~~~

Scan has 16 chains in each cluster and 16 at the top, none over 500 flops.
``scan_in[79:0]`` and ``scan_out[79:0]`` carry the top's chains as bits 0 to
15 and cluster c's as bits 16c + 16 to 16c + 31. A chain holds flops of one
clock only. ``SDFHx*`` has only a QN output, so chains invert from cell to
cell. The reset synchronizers are bypassed by ``test_mode`` and are the only
flops outside the chains. In ``func`` the constraints hold ``scan_en`` and
``test_mode`` at 0, and in ``shift`` at 1.

Floorplan
---------

Die
~~~

The die is a 2:1 rectangle, long side east-west, first estimated at
430 x 215 um. The west column (85 um) holds the ingress registers, two bank
columns facing the column's logic, and a macro-free routing and repeater
strip of 12 um in front of the clusters' pin edges. A bank obstructs M1 to
M4, so the strip keeps the clusters' M4 pins reachable, and ingress crosses
the first bank column on M5 and M6.

===============  ===========================  ================================================
region           place (um, core lower left)  contents
===============  ===========================  ================================================
west column      x 0 to 85                    ingress registers (x 0 to 12), banks 0 and 1
                                              (x 12 to 29, pins east), logic (x 29 to 56),
                                              banks 3 and 2 (x 56 to 73, pins west), routing
                                              strip (x 73 to 85)
cluster 0 (SW)   x 85 to 245, y 0 to 100
cluster 1 (NW)   x 85 to 245, y 110 to 210
cluster 2 (NE)   x 255 to 415, y 110 to 210
cluster 3 (SE)   x 255 to 415, y 0 to 100
channels         x 245 to 255, y 100 to 110   repeaters and clock buffers of the top
east strip       x 415 to 430                 egress output stage
===============  ===========================  ================================================

All four clusters are placed unmirrored (R0), so one pin assignment serves
all four. Feeds, reports and orders of clusters 2 and 3 cross clusters 0 and 1
on M6 and M7 and reach their pins through the vertical channel.

=========  =====================================  ====================================================
edge       ``dfa_engine``                         ``dfa_cluster``
=========  =====================================  ====================================================
west       ``in_*``, ``clk``, ``rst_n``           ``clk``, ``rst_n``, ``feed_*``, ``order_*``,
                                                  ``report_*`` (M4)
east       ``out_*``                              none
south      ``ring_*``, ``ring_clk``,              ``ring_*``, ``ring_clk``, ``ring_rst_n``
           ``ring_rst_n``
north      ``scan_*``, ``test_mode``              ``scan_*``, ``test_mode``
=========  =====================================  ====================================================

Cluster
~~~~~~~

Inside a cluster the west strip (about 40 um) holds the pin registers, word
buffers, byte feeders and ring node. The four lane tiles stand two by two
east of it. A tile is the lane's two transition banks facing each other, the
left one mirrored, with the step logic between their pin edges and the class
map inside that gap at its west end. The tile width is
2 x 16.72 + 25 = 58.4 um, so two tiles and the strip take 157 um of the
160 um cluster. Two banks of 42 um stand in each 100 um column, which leaves
16 um for the channel between the tile rows. Only M5 crosses a macro, so
east-west signals of the lanes use that channel.

The macros take 8 x 702.2 + 4 x 87.8 = 5,969 um2 of the 16,000 um2 cluster.
At 56% utilization (cells, taps and macros over the core) the cells may take
about 2,990 um2. The cluster outline is fixed at RTL freeze from the
synthesized area, at 56% utilization.

Power
~~~~~

Clusters route and carry supply on M1 to M5, with supply pins on M5 straps
that also cross the SRAMs' M4 supply stripes. The top routes signals on M1
to M7 and carries its mesh on M8 and M9, with vias down to the clusters' M5
straps and its own rows. The static IR drop limit of 3% per rail is split
as 1.0% inside a cluster and 2.0% in the top up to the cluster pins. SRAM
power for the drop analysis is 3 mW per 256 x 64 and 64 x 64 macro, 5 mW per
256 x 128 and 1 mW per 64 x 28.

Budgets
-------

==========================  ======================================================================
item                        budget
==========================  ======================================================================
lane loop at SS             240 ps SRAM with its 10% derate, 120 ps select, 50 ps wire, 55 ps
                            setup, 30 ps uncertainty: about 500 ps of 1,000
cluster inputs              0.6 ns outside the cluster, registered at the pin
cluster outputs             0.6 ns outside the cluster, registered at the pin
top ports                   ingress 0.45 ns, egress 0.5 ns, ring 2.0 ns, each way
port registers              registered at the pin, within 30 ps of their mean clock arrival
IR drop                     1.0% inside a cluster, 2.0% in the top
cells                       cluster 22,000, top 14,000 of its own
SLVT                        at most 25% of the cells at each level
utilization                 cluster 56%, channels at most 10 um
==========================  ======================================================================

Port budgets count from the mean clock arrival at the port registers, as the
sign-off times them. The top's tree brings every register to the clusters'
arrival, so the integration notes publish the insertion delay at each
interface's port registers for the chip's clock tree to balance against.

Throughput
----------

At 4 lanes with back-to-back 1,536-byte packets, ingress takes 97 beats a
packet, which is less than the scan time, so the scan sets the rate. A
packet's scan takes:

==============================================  =======
step                                            cycles
==============================================  =======
start orders to the lanes                       2
first word from the bank                        8
class pipeline fill                             3
chunk of 96 bytes                               96
verdict path                                    6
rescan restart and 16 bytes                     20
report and final verdict                        3
==============================================  =======

That is 138 cycles, or 11.1 bytes per cycle against the goal of 10, a margin
of about 11%. Every packet whose rescans all converge in one round takes this
time. Each further round adds the verdict path, the restart and the rescan's
length. Throughput follows the lane count.

Verification
------------

The reference model (``model/dfa_model.py``) gives the golden result of a
packet by a sequential scan, and the engine's chunks, rounds and results. The
self-checking testbench drives the ports only, checks every result against
a sequential reference, and measures the throughput and both fixed latencies
at the ports. Its runs are listed in the verification chapter of the
README.
