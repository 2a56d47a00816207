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
sizing parameter    ``LANES``, lanes per cluster: 4, accepted 3 to 6, set only through ``CLUSTER_LANES`` in ``dfa_pkg``;
                    ``LANES`` of ``dfa_engine`` or ``dfa_cluster`` must not be overridden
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
sends one result per packet, in packet order. The assembler stands in the
west column and the egress stage at the east edge, so a result crosses the
die into an arrival register of the egress stage before it enters the
stage's two entries (the output register and a spare). The assembler may
push only while the arrival register and the spare entry are both empty, so
the result in the arrival register always finds an entry free. The
assembler pushes at most every second cycle, so this costs no throughput;
a result reaches ``out_valid`` one cycle later than without the arrival
register. In run 021c the result's single-cycle crossing with the egress
registers' enables behind it missed setup by 158.9 ps at SS.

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
while a cluster still holds the previous one is dropped and flagged.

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

Clock trees
~~~~~~~~~~~

Both levels build their trees with sink clustering, clock-net repair and no
non-default rule. The top's builder takes its buffers from BUFx4 to
BUFx16f. The cluster's tree has BUFx8 roots and BUFx4 sink buffers, from
BUFx4 and BUFx8 alone: from the wider list the builder gave each of the
log's 256 gated clocks, which drive ten flops each, a BUFx16f root and two
BUFx16f sink buffers, 1,176 in all and a tenth of the cells' area, and they
filled the top of lane 2's tile, where detailed routing stalled (run 020);
with the smaller buffers the same placement routed clean (run 021). The
smaller buffers are slower: the cluster view's clock pin reads 278.7 ps of
minimum and 438.6 ps of maximum insertion at SS (global-route parasitics,
run 021), the maximum 98 ps over run 020's. The builder puts macros and clock gates on a tree of their own,
which clocked the SRAMs about 260 ps after the flops (run 002). The SRAM
clock pins are therefore taken off before the tree is built, and each SRAM
clock pin is then driven by a copy of the nearest leaf buffer of the
register tree, fed from the same net, so that it is clocked with the flops.

In the cluster, ``clk`` drives 272 clock gates (68 a lane) and the ungated
registers. The routed cluster (run 021d) has 1,215 tree buffers, 27 of them
delay buffers, and 12 SRAM clock buffers. ``ring_clk`` drives the ring node
alone.

At the top, the builder makes one tree for the four cluster clock pins and
one for the registers, and balances the register tree against the cluster
pins by their views' insertion delay with delay buffers in its trunk. The
clock step (``flow/dfa_engine/clock.tcl``) then changes six things:

* Each cluster clock pin (``clk`` and ``ring_clk``) gets its own chain of
  BUFx16f buffers, one every 60 um along the channels and the last beside
  the pin, because no buffer can stand on a cluster. The leaves of the
  builder's macro tree reached the pins through up to 105 um of bare wire,
  and on run 013's tree the pins saw 237 to 446 ps of slew at SS.
* The four ``clk`` pins are then levelled to the latest of them with delay
  buffers, and the four ``ring_clk`` pins likewise, so that one cluster
  view's budgets hold in all four places. In run 020 the ``clk`` pins stood
  at 279.8 to 346.4 ps at SS before and at 346.4 ps after, and the
  ``ring_clk`` pins at 402.1 ps (placement parasitics).
* The chains clock the clusters earlier, so as many delay buffers come out
  of the register trunk as that shift spans: in run 020, 28.3 ps at SS and
  1 of 12 delay buffers of 20.5 ps.
* The builder levels the registers with the clusters' deepest flops, which
  the view's insertion delay gives, while the top's registers talk only to
  the clusters' port registers, which stand earlier in the cluster's tree.
  More delay buffers then come out of the register trunk, until the worst
  hold slack out of the clusters (``feed_req_*``, ``report_*``) equals that
  into them (``feed_*``, ``order_*``), as long as 50 ps of setup stays on
  the paths out of them. In run 021b hold read -188.2 ps out of the
  clusters and +101.2 ps into them before repair; 7 of 16 delay buffers
  came out (144.7 ps), and the tree step's hold buffers fell from 5,881 to
  3,574.
* The egress registers are port registers at the far end of the die. Their
  seven leaf buffers are fed from the register tree's root through a chain
  of buffers, ending at the mean arrival of all registers (712.4 ps against
  703.3 ps at SS, placement parasitics, run 020).
* Registers more than 40 um from their leaf buffer move to the nearest leaf
  of the register tree (three in run 020, from 41.7 to 44.2 um to 17.6 to
  25.0 um), since one such register read 84.3 ps of clock slew at TT in run
  015.
* The builder's branch points fall on the clusters, so its buffers stand in
  the west column and the channels, and a branch can reach its leaves over a
  long wire. In run 021c ten leaves in the vertical channel beside
  ``u_cluster3``'s pins (167 sequencer registers) were clocked at 830 to
  842 ps at SS against a mean of 680 ps, through a 170 um branch from the
  west column with a long-wire buffer on it. Leaves whose flops arrive more
  than 40 ps after the mean are taken in groups of leaves within 60 um of
  each other, and each group is fed from the register tree's root through a
  chain of its own that ends at the mean, as the egress leaves are.

A chain runs along an L whose bend stands on a free row. Where a sample of
the L finds no free row within 5 um, the other L is taken, and where that
misses too, the shortest path around the macros on a 2 um grid. In run 022
both bends of one late-leaf chain fell on the record memory and the west
column's banks, the chain took the L over ``u_cluster1`` with no buffer
on it, and its first buffer drove 245 um (341 ps of slew at SS). In run 023
that chain has a buffer every 60 um around the record memory.

``ring_clk`` at the top drives 70 registers and the cluster pins through
their chains. The flow's hold repair runs a second pass under the shift
constraints, and takes its own buffers out again where they cost
function-mode setup (run 018). That pass reads the shift constraints over
the function constraints, and OpenSTA cannot take back an exception, so
the function mode's false hold paths from the reset pins stay loaded and
the pass never sees the reset synchronizers' removal checks in scan shift:
run 021c missed them by 60.1 ps on the ring reset synchronizer and by
32.9 ps on the core's at SS. The top's ECO counts the buffers that these
checks need in a session of its own for each corner, with the shift
constraints alone, and puts them in front of the synchronizers' reset pins
(``flow/lib/eco_repairs.tcl``); on run 021c's database that count was four
at SS and five at FF.

The top's ECO also clocks the 69 egress arrival registers through one BUFx4
more than the strip's other registers. Their inputs come from the
sequencer's result slots across the die, launched about 105 ps after the
strip's registers are clocked, while their outputs go on to the egress
output registers beside them with over 600 ps of setup to spare (run 022).
The ECO runs in six rounds, each on the routed result of the one before.
The first repairs on the extraction of the routed database, on which the
nets that it adds have no parasitics, and raises slow drivers to BUFx8. The
second and third repair again without the clock edits and the slew repair
on global routes. They raise the setup paths' buffers to BUFx16f, move far
input buffers to their ports, and put repeaters on long slow nets. Every
round keeps 5 ps of hold at FF. The fourth round adds margins for the
cluster views, whose scalar checks read the scan inputs' setup up to 69 ps
and the hold out of the clusters 6.8 ps better than flat timing. The clk
scan ports that reach a cluster get 70 ps more input delay and the 939
registers that capture from a cluster 8 ps more hold uncertainty, for its
repair alone (runs 023 and 024). The fifth round shortens each reset
synchronizer's chain of removal buffers where recovery at SS is short,
taking out the buffers nearest the pins, as many as give the largest
smaller one of recovery at SS and removal at FF in scan shift. It puts
repeaters on the nets into cluster pins whose slew is over the views'
bound, and moves each input buffer that stands over 30 um from its port to
the pin, so that the hand-off views and the sign-off time the long wire
from the same driver. The sixth round repairs again on the fifth's
extraction (run 035).

Insertion delay is the arrival at the register clock pins after the clock
port, with extracted parasitics, as ``make port-clocks`` measures it in the
release run (the top's layout of run 022, the cluster's of run 021d):

===================================  =======  ======================  ======================  ======================
registers                            run      SS min, mean, max (ps)  TT min, mean, max (ps)  FF min, mean, max (ps)
===================================  =======  ======================  ======================  ======================
``dfa_engine``, ``clk``              release  634.4, 663.5, 728.4     487.3, 519.2, 579.8     405.3, 438.9, 498.4
``dfa_engine``, ``ring_clk``         release  319.6, 322.9, 324.8     236.6, 239.9, 241.9     189.7, 193.2, 195.2
``dfa_cluster``, ``clk``, from the   release  349.2, 395.4, 515.0     246.0, 284.0, 380.8     189.7, 222.8, 306.2
cluster's pin
``dfa_cluster``, ``ring_clk``        release  77.9, 80.6, 82.7        56.1, 58.5, 60.2        43.6, 45.8, 47.3
===================================  =======  ======================  ======================  ======================

Port registers must lie within 30 ps of their mean arrival, and the
sign-off checks 50 ps. In the release run the top's 231 ``clk`` port
registers are within 21.3 ps of the mean at SS. The cluster's 323 are
within 42.5 ps, and only its scan port registers stand more than 30 ps from
the mean (up to 42.7 ps at SS).

The flat timing of the release run gives the arrival at the clusters' port
registers in place. The plan brings them to the arrival of the top's port
registers. As built, they arrive earlier:

=================  ===================  ===================
port registers     SS, mean (ps)        FF, mean (ps)
=================  ===================  ===================
``u_cluster0``     644.0                406.9
``u_cluster1``     654.7                421.8
``u_cluster2``     626.8                400.6
``u_cluster3``     640.0                405.2
top, facing them   669.1                443.7
=================  ===================  ===================

The top's port registers therefore stand 14.4 to 42.2 ps after the
clusters' at SS and 21.9 to 43.1 ps at FF, with ``u_cluster2`` earliest.
Paths out of the clusters lose the difference in hold, and the flat run
reads +50.5 ps at SS and -4.0 ps at FF on them (release run). Every loaded
net has parasitics in that run. The cause of the difference is open.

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
``test_mode`` at 0, and in ``shift`` at 1. As stitched, a cluster's chains
hold 341 flops at most (100 in its ``ring_clk`` chain) and the top's 249
(68 in its ``ring_clk`` chains), as read from the routed netlists by the scan
shift simulation of the release run.

Floorplan
---------

Die
~~~

The die is 437.08 x 218.62 um (ratio 1.999), long side east-west. Its size
follows from the cluster's outline, W x H = 163.0 x 103.5 um, read from the
cluster abstract, and the fixed widths of the top's floorplan settings:

==================  =======  ==================================================
width               um       use
==================  =======  ==================================================
west column         85       ingress registers, two bank columns, the logic
                             between them, and the routing strip
cluster columns     2W       clusters 0 and 1, then clusters 3 and 2
channel             10       between the cluster columns and the cluster rows
east strip          15       egress stage
core margin         0.54     each side, two rows
==================  =======  ==================================================

The width is 85 + 2W + 10 + 15 + 2 x 0.54 = 437.08 um, and the height is
2H + 10 + 3 x 0.54 = 218.62 um. The height carries one margin more than the
clusters need, because the core rows snap down to whole rows. The die is
2:1 when W = 2H - 43.92 um, so the cluster width is set to 2H - 44 um.

The macros are placed by query, each at a place derived from the core edges
and the cluster size. Positions below are die coordinates of the routed top
(run 015).

=====================  ==================  ==================  ===============================================
region                 x (um)              y (um)              contents
=====================  ==================  ==================  ===============================================
bank column 1          12.54 to 29.26      10.32 to 94.32,     banks 0 and 1, mirrored, pins east
                                           123.79 to 207.79
logic column           29.26 to 56.54                          packet writer, bank readers, sequencer, ring
                                                               entry and register node, reset synchronizers
record memory          38.86 to 47.22      95.23 to 123.23     centred in the logic column
bank column 2          56.54 to 73.26      as column 1         banks 3 and 2, unmirrored, pins west
routing strip          73.26 to 85.58                          no macros, repeaters before the clusters' pins
cluster 0 (SW)         85.58 to 248.58     0.58 to 104.08
cluster 1 (NW)         85.58 to 248.58     114.05 to 217.55
cluster 2 (NE)         258.58 to 421.58    114.05 to 217.55
cluster 3 (SE)         258.58 to 421.58    0.58 to 104.08
vertical channel       248.58 to 258.58                        9.99 um wide
horizontal channel                         104.08 to 114.05    9.97 um wide; no rows in x 85.58 to 105.58
egress strip           422.55 to 436.54                        fenced region of the egress stage
=====================  ==================  ==================  ===============================================

The horizontal channel carries no rows in its first 20 um east of the
logic column, where every wire from the column into the channel turns:
with cells there, detailed routing stalled on that spot (runs 020 and 021b),
and without them it routed clean (run 021c).

Each bank stands at the height of its cluster, centred on it, and faces the
logic column. A bank obstructs M1 to M4, so the 12.3 um strip between the
second bank column and the clusters keeps the clusters' M4 pins reachable,
and ingress crosses the first bank column on M5 and M6. The egress stage is
fenced into the east strip beside the ``out_*`` pins, because ``out_ready``
reaches its registers through logic in the same cycle.

All four clusters are placed unmirrored (R0), so one pin assignment serves
all four. Feeds, reports and orders of clusters 2 and 3 cross clusters 0
and 1 on M6 and M7 and reach their pins through the vertical channel.

=========  =====================================  ====================================================
edge       ``dfa_engine``                         ``dfa_cluster``
=========  =====================================  ====================================================
west       ``in_*``, ``clk``, ``rst_n`` (M4)      ``clk``, ``rst_n``, ``feed_*``, ``order_*``,
                                                  ``report_*`` (M4)
east       ``out_*`` (M4)                         none
south      ``ring_*``, ``ring_clk``,              ``ring_*``, ``ring_clk``, ``ring_rst_n`` (M5),
           ``ring_rst_n`` (M5), below the west    over the west strip
           column
north      ``scan_*``, ``test_mode`` (M5), over   ``scan_*``, ``test_mode`` (M5), over the west
           the west column                        strip
=========  =====================================  ====================================================

The scan pins of the eastern clusters 2 and 3 (``scan_in[79:48]`` and
``scan_out[79:48]``) are the one exception. They stand on the north edge
over the vertical channel, because from the west column they would cross a
cluster, where no buffer can stand: in run 021c, with only cluster 3's
inputs there, cluster 2's chains ran 170 um over cluster 1 and cluster 3's
outputs as far, and their port buffers read up to 387 ps of slew at SS.

The strips between the clusters' north and south edges and the die's edge,
0.58 and 1.07 um tall and without rows, are blocked on M1 to M4. The router
had used them for long wires on M2 (run 021c: the ring's return from
cluster 3 and cluster 2's scan chains, 170 um each with 5.4 kOhm of wire
and up to 471 ps of slew on the buffers that they fed). Such wires now
cross the clusters on M6 and M7. M5 stays open there, because the clusters'
ring and scan pins are M5 pins on those edges.

Cluster
~~~~~~~

The outline, 163.0 x 103.5 um with a core of 161.89 x 102.33 um, was fixed
at RTL freeze from the synthesized cluster (19,830 cells: 2,703.3 um2 of
standard cells beside 5,969.0 um2 of macros). H = 103.5 um and
W = 2H - 44 um put the placed cells, taps and macros at 56.0% of the core
(run 002). The macros take 8 x 702.2 + 4 x 87.8 = 5,969.0 um2, which is 36%
of the core.

The west strip (x 0.54 to 47.55) holds the pin registers, word buffers,
byte feeders and ring node. The four lane tiles stand two by two, flush
against the east edge, lanes 0 and 1 in the south row and lanes 2 and 3 in
the north row. A tile is the lane's two transition banks facing each other,
``u_bank_lo`` mirrored on the west and ``u_bank_hi`` unmirrored on the
east, with the step logic in the 24.0 um gap between their pin edges. A tile
is 2 x 16.72 + 24.0 = 57.44 um wide, so the two tile columns take 114.88 um
and leave the strip 47.0 um.

=====================  ==================  ==================
tile                   x (um)              y (um)
=====================  ==================  ==================
lane 0                 47.55 to 104.99     0.58 to 42.58
lane 1                 104.99 to 162.43    0.58 to 42.58
lane 2                 47.55 to 104.99     60.86 to 102.86
lane 3                 104.99 to 162.43    60.86 to 102.86
=====================  ==================  ==================

The class map (14.63 x 6.0 um) stands inside the gap at its channel edge,
2.0 um from ``u_bank_lo``, and the rows across its band are cut, because
its pins need the room and the rows beside it would be too short for taps.
The channel between the tile rows is 18.3 um. Only M5 crosses a macro, so
the lanes' east-west signals use that channel. During global placement each
lane's step logic, log and clock gates are fenced into its gap and the half
of the channel in front of it. Without the fences the placer drew the logs of
the east lanes into the west tiles (run 005).

The clock tree, hold buffers and repair bring the routed cluster to 60.1%
(3,985 um2 of cells and taps beside the macros, run 006 as signed off in
run 011).

Supply
------

Clusters route and carry supply on M1 to M5, and the top routes signals on
M2 to M7 and carries its mesh on M8 and M9. The top's mesh drops onto the
clusters' M5 straps, which are the cluster's supply pins, and onto its own
M5 straps and rows. Every SRAM's M4 supply stripes are connected to the M5
straps that cross it.

=========  =======  ===================  ==========  ========  ==========  ===========
level      layer    shape                width (um)  gap (um)  pitch (um)  offset (um)
=========  =======  ===================  ==========  ========  ==========  ===========
both       M1, M2   rails on the rows    0.018                 0.54        0
cluster    M5       VDD and VSS straps   0.12        0.072     2.976       1.5
top        M5       VDD and VSS straps   0.12        0.072     5.4         0.3
top        M8       VDD and VSS straps   0.6         0.4       5.0         2.5
top        M9       VDD and VSS straps   1.6         0.4       5.0         2.5
=========  =======  ===================  ==========  ========  ==========  ===========

The vias run M1 to M2, M2 to M5, M4 to M5 at the SRAMs, and at the top M5 to
M8 (cut pitch 0.078 um) and M8 to M9 (cut pitch 0.114 um), with explicit cut
pitches because the generator's default arrays break the cut spacing above
M6. The engine's supply pins are its M9 straps (87 VDD and 87 VSS shapes,
release run).
The cluster's are its M5 straps (54 shapes each).

The top's VDD and VSS straps alternate every 5 um on M8 and M9. At twice
that pitch the first routed top read 6.9%
of drop at the record memory, which only one M8 strap crossed (run 014). M8
is 0.6 um wide because an M5-to-M8 via stack under a 1.6 um strap leaves M6
pads 1.6 um tall, over the rule's 0.64 um (M6.W.2, run 014). M9 carries the
current across the die.

The static IR drop limit of 3% per rail is split as 1.0% inside a cluster
and 2.0% in the top up to the cluster pins, since the drops of the two
levels add. The drop is computed at 0.70 V with the supplies ideal at each
level's pins and the power of the sustained workload at TT. The SRAMs
count with the power that the specification gives them (3 mW per 256 x 64
and 64 x 64 macro, 5 mW per 256 x 128 and 1 mW per 64 x 28), so every
figure below is an estimate.

=====================  ======  =======================  =======================  ======  =======================
level                  run     VDD                      VSS                      limit   worst place
=====================  ======  =======================  =======================  ======  =======================
``dfa_cluster``        011     0.54% (3.81 mV)          0.57% (3.97 mV)          1.0%    class map of lane 1
``dfa_engine``         015     4.91% (34.4 mV)          4.33% (30.3 mV)          2.0%    record memory
at clusters 0 and 3    015     3.00%                    2.78%                    2.0%    cluster supply pins
at clusters 1 and 2    015     1.54%                    1.19%                    2.0%    cluster supply pins
=====================  ======  =======================  =======================  ======  =======================

The top misses its share at the record memory and at the southern
clusters, and the sum at a southern cluster's worst point (3.0% and 0.57%)
exceeds the 3% of the specification. This miss is open. The power figure
of the engine is 323.1 mW at TT (run 015), in which each cluster counts with
the 68.0 mW of its own run (run 011).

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

That is 138 cycles of the packet's own steps. The worst packet that the goal
covers has every rescan meet its log at the end of its fourth segment, and
the testbench's workload run measures that case: 152 cycles a packet after
warm-up, or 10.11 bytes per cycle against the goal of 10, a margin of 1%.
The 14 cycles between the count and the measurement have not been broken
down. Each further round adds the verdict path, the restart and the
rescan's length.

Throughput follows the lane count. The same workload gives at each accepted
count:

=====  ===============  ===============
lanes  cycles a packet  bytes per cycle
=====  ===============  ===============
3      181.0            8.49
4      152.0            10.11
5      138.3            11.11
6      133.9            11.47
=====  ===============  ===============

Verification
------------

The reference model (``model/dfa_model.py``) gives the golden result of a
packet by a sequential scan, and the engine's chunks, rounds and results. The
self-checking testbench drives the ports only, checks every result against
a sequential reference, and measures the throughput and both fixed latencies
at the ports. Its runs are listed in the verification chapter of the
README.
