Interface
=========

This chapter gives what is seen at the ports and registers of ``dfa_engine``
and ``dfa_cluster``. A testbench can be written from it alone. All sizes are
given for the planned ``LANES`` = 4 unless a formula is shown. Bit 0 is the
least significant bit of every field, and multi-bit fields are unsigned.

Terms
-----

========  ==============================================================
symbol    meaning
========  ==============================================================
``N``     lanes per cluster, the parameter ``LANES`` (3 to 6, planned 4), set only
          through ``CLUSTER_LANES`` in ``dfa_pkg``; ``LANES`` of ``dfa_engine`` or
          ``dfa_cluster`` must not be overridden
``T``     lanes in the engine, 4 x ``N``
``L``     packet length in bytes, 1 to 4096
``C``     chunk length in bytes, 16 x ceil(L / (16 x T))
``Cw``    chunk length in words, C / 16
``n``     lanes that take part in a packet, ceil(L / C)
``g``     global lane index, ``N`` x c + j for lane j of cluster c
========  ==============================================================

Lane g scans bytes g x C up to min((g + 1) x C, L) - 1 of the packet.
Lanes g >= n get no bytes and take no part in the packet.

Ports of dfa_engine
-------------------

Every input is registered at the pin, and every output comes from a
register, except the scan ports, which are stitched after synthesis, and
``out_ready``. ``out_ready`` only selects the next value of the egress output
register, because a registered copy would let one result be taken twice.
``in_ready``, ``out_valid`` and ``ring_out_valid`` leave their register
through an AND with the synchronized reset of their domain. That reset is
asserted asynchronously, so each of them is already low at the first clock
edge at which its reset is low, and no transfer completes at that edge.

=====================  =====  =====  ============  ==========================================
port                   dir    width  clock         function
=====================  =====  =====  ============  ==========================================
``clk``                in     1                    core clock, 1.0 GHz
``rst_n``              in     1      async         core reset, active low
``ring_clk``           in     1                    control ring clock, 200 MHz
``ring_rst_n``         in     1      async         ring reset, active low
``in_valid``           in     1      ``clk``       ingress beat valid
``in_ready``           out    1      ``clk``       ingress beat accepted when both are high
``in_first``           in     1      ``clk``       beat is a descriptor
``in_data``            in     128    ``clk``       descriptor or 16 packet bytes
``out_valid``          out    1      ``clk``       result valid
``out_ready``          in     1      ``clk``       result taken when both are high
``out_data``           out    64     ``clk``       result word
``ring_in_valid``      in     1      ``ring_clk``  ring word valid
``ring_in_start``      in     1      ``ring_clk``  ring word is a frame header
``ring_in_data``       in     16     ``ring_clk``  ring word
``ring_out_valid``     out    1      ``ring_clk``  ring word valid
``ring_out_start``     out    1      ``ring_clk``  ring word is a frame header
``ring_out_data``      out    16     ``ring_clk``  ring word
``scan_in``            in     80     shift         chain inputs: top 0 to 15, cluster c 16c+16 to 16c+31
``scan_out``           out    80     shift         chain outputs, same numbering
``scan_en``            in     1      static        shift enable, 0 in function mode
``test_mode``          in     1      static        reset synchronizer bypass, 0 in function mode
=====================  =====  =====  ============  ==========================================

Ingress
-------

A transfer happens on a rising ``clk`` edge with ``in_valid`` and ``in_ready``
both high. ``in_ready`` comes from a register and does not depend on the
other inputs in the same cycle. A packet is one descriptor beat (``in_first`` = 1)
followed by ceil(L / 16) data beats (``in_first`` = 0). Data beat b carries
packet bytes 16b to 16b + 15, byte 16b + i in ``in_data[8i+7:8i]``. Bytes of
the last beat past L are ignored.

Descriptor beat:

=============  =======  =====================================================
field          bits     meaning
=============  =======  =====================================================
length         12:0     L in bytes
start state    22:16    DFA state before the first byte
tag            63:32    returned unchanged in the result
=============  =======  =====================================================

All other bits are ignored.

Framing rules:

===============================================  ======================================================
case                                             outcome
===============================================  ======================================================
L = 0 or L > 4096                                no scan; the data beats up to the next descriptor are
                                                 discarded without being counted, and are taken only
                                                 while the enable is set; result with status 1
descriptor before ceil(L / 16) data beats        the incomplete packet is not scanned; result with
                                                 status 2; the new descriptor starts the next packet
more data beats than ceil(L / 16)                the extra beats are discarded and counted in ERRORS
data beat while no packet is open                discarded and counted in ERRORS
after a core reset                               every beat is discarded, without counting, until the
                                                 next descriptor
===============================================  ======================================================

``in_ready`` can fall at any beat, inside a packet too, while the buffer,
the packet queue or the bank port is busy. Clearing the enable stops ingress
at a packet boundary. The data beats of a packet whose descriptor was taken
are still taken, and no further descriptor is taken until the enable is set
again. A descriptor that ends a short packet is still taken, and its packet
is scanned. Beats that are discarded are taken like any other. ``in_ready`` is
low from the first edge at which ``rst_n`` is low until the engine has left
reset. With the enable set, ``in_ready`` rises exactly at the 8th rising
``clk`` edge after the first edge that samples ``rst_n`` high, and a beat
with ``in_valid`` high is taken at the next edge. With the enable clear,
``in_ready`` stays low until the enable is set and takes effect.

Egress
------

One result leaves for every descriptor taken, in the order of the
descriptors. ``out_valid`` stays high with ``out_data`` unchanged until the
result is taken.

=====================  =======  ==================================================
field                  bits     meaning
=====================  =======  ==================================================
final state            6:0      DFA state after the last byte
match                  7        an accepting state was entered in the packet
first-match offset     20:8     byte index of the first byte that entered an
                                accepting state; 0 without a match
status                 23:21    0 scanned; 1 illegal length; 2 short packet
sequence               31:24    results since the last core reset, from 0
tag                    63:32    the descriptor's tag
=====================  =======  ==================================================

For status 1 and 2 the final state is the start state, and match and
offset are 0. The sequence number counts every result, and wraps at 256.
It shows that a core reset happened, but not how many packets it lost. The
tag, which the classifier chooses, pairs each result with its packet across
such a reset.

Reference result
----------------

The result of a scanned packet is defined by a sequential scan. Let
``class(b)`` be the low 5 bits of class map entry b, and ``trans(s, k)`` the
8-bit transition entry {accept, next[6:0]} at index 32s + k. From the start
state s_0, s_{i+1} = trans(s_i, class(byte_i)).next for i = 0 to L - 1. The
final state is s_L. The match flag is set if trans(s_i, class(byte_i)).accept
is 1 for some i, and the offset is the smallest such i. The parallel scan
gives exactly this result for every table, guess and packet.

Tables
------

The tables are written over the control ring and are the same in every lane.

=================  ===========  ==========  ===============================================
table              rows         row width   content
=================  ===========  ==========  ===============================================
transitions        512          64 bits     row r = {s[6:0], k[4:3]}; entry e = k[2:0] in
                                            bits 8e+7:8e, {accept, next state[6:0]}
class map          64           28 bits     row r = byte[7:2]; entry byte[1:0] in bits
                                            7e+6:7e; the class is the entry's low 5 bits
=================  ===========  ==========  ===============================================

A class row write uses the low 6 bits of its address. Tables keep their
contents through both resets. Their contents after power-up
are undefined until written.

Control ring
------------

The ring carries 16-bit words with a valid bit and a start bit, one word per
``ring_clk`` cycle. A frame is a header word (start = 1) followed by its data
words (start = 0). Words of a frame may have idle cycles (valid = 0) between
them. Every node passes every word on after one register stage, so a word
leaves on ``ring_out`` 6 ``ring_clk`` cycles after it entered: the entry
stage, four cluster nodes and the register node.

Header word:

==========  =======  ===================================================
field       bits     meaning
==========  =======  ===================================================
op          15:12    1 register write, 2 register read, 3 transition row
                     write, 4 class row write; others are passed on and
                     ignored
refused     11       set by the engine: the frame was refused
dropped     10       set by the engine: a cluster could not take the row
reserved    9        0
address     8:0      register address, or table row
==========  =======  ===================================================

Frames:

======================  ===========  ===============================================
frame                   data words   data
======================  ===========  ===============================================
register write          1            the new value
register read           1            any value; replaced by the register's value
transition row write    4            row bits 15:0, 31:16, 47:32, 63:48 in order
class row write         2            row bits 15:0, then bits 27:16 in bits 11:0
======================  ===========  ===============================================

Rules for every node:

* A word with start = 0 that is not expected by an open frame is passed on
  and otherwise ignored.
* A header always ends an unfinished frame, which then has no effect.
* After a ring reset a node ignores words until the next header. A core
  reset does not affect the ring nodes.
* A valid word that arrives while ``ring_rst_n`` is low is lost, and
  ``ring_out_valid`` is 0 during the reset. The reset reaches the last
  cluster three ``ring_clk`` edges after the entry stage, so a word is taken
  everywhere only from the fourth ``ring_clk`` edge after ``ring_rst_n``
  rises, counting the first edge that samples it high. Earlier words may be
  lost in some nodes and passed on by others.
* A ring reset while a table row frame is on the ring can leave the row
  written in some clusters and not in others. The host reloads the tables
  after a ring reset that met a table load.

**Refusal.** Table rows and the GUESS register can change only while the
engine is stopped. The decision is taken once for each frame, where it enters
the engine, before cluster 0. A transition row, class row or GUESS write is
refused there, and its refused bit set, unless the STATUS stopped bit (as
seen in ``ring_clk``) is 1, the last CTRL write that passed the entry wrote 0
to the enable bit, and the frame's header enters the entry stage at least 17
``ring_clk`` cycles after that write's data word did. A ring reset counts as
such a write, at the first ``ring_clk`` edge that samples ``ring_rst_n``
high. The refusal is decided at the header, so a refused frame that the next
header ends early still sets STATUS.refused. A refused frame changes nothing
in any node, and sets STATUS.refused. A write frame that arrives with its refused
bit already set is treated as refused. Read frames are never refused, and
leave with their header unchanged.

**Row spacing.** A cluster holds a table row in ``ring_clk`` registers until
the ``clk`` side has written it to every lane, through a request and
acknowledge handshake with two-flop synchronizers on both sides. The header
of a table row frame must follow the last data word of the previous table
row frame by at least 10 ``ring_clk`` cycles. A cluster that receives a
table row header while its previous row is still in its handshake sets the
frame's dropped bit as it passes and ignores the frame. A later cluster that
is free still takes the row. Any frame with the dropped bit set that reaches
the register node sets STATUS.overrun, and the host must then reload the
tables.

Registers
---------

The register node is last on the ring, so that it acts on a frame only after
every cluster has seen it.

=======  ==========  ======  ========================================================
addr     name        access  fields
=======  ==========  ======  ========================================================
0x00     ID          RO      15:8 0xDF; 7:4 version 1; 3:0 ``LANES``
0x01     CTRL        RW      0 enable; 1 clear errors (write 1, reads 0)
0x02     STATUS      RO      0 stopped; 1 overrun; 2 refused
0x03     GUESS       RW      6:0 guess state G
0x04     PACKETS     RO      packets judged since the last core reset, status 1 and 2
                             included, low 16 bits
0x05     ERRORS      RO      results with status 1 or 2, and beats discarded outside a
                             packet (extra beats, beats with no packet open), since
                             the last core reset, low 16 bits
=======  ==========  ======  ========================================================

Other addresses read 0, and writes to them or to RO registers do nothing.
Bits outside the fields read 0, and writes to them are ignored.
A register read frame leaves the engine with its data word replaced by the
register's value. PACKETS and ERRORS count in ``clk``, and the ring reads
them only while STATUS.stopped is 1; otherwise they read 0.

A CTRL write that sets the enable while STATUS.overrun is 1 leaves the
enable clear, also when the same write clears the errors. Writing 1 to CTRL bit 1 clears STATUS.overrun and
STATUS.refused. The ring reset clears CTRL, GUESS, overrun and refused.

**Enable and stopped.** The enable crosses into ``clk`` through a two-flop
synchronizer. There it takes effect only once no cluster has a table row in
its handshake; from then on descriptors are taken. When the enable is
cleared, the packet in progress at ingress is completed and no further
descriptor is taken. The engine is stopped when the enable is clear in
``clk`` and every accepted packet has been scanned and judged. This state
returns to the ring through a two-flop synchronizer as STATUS.stopped.
Results may still be waiting at egress while stopped.

**Guess.** ``clk`` copies GUESS into its own register in the cycle in which a
set enable takes effect. Every packet takes its guess from that copy when its
descriptor is taken. A ring reset alone does not change the copy.

Resets
------

Both resets are asserted asynchronously and released on their clock, through
a two-flop synchronizer at the top. The clusters receive each reset two
register stages later, through the top's output register and the cluster's
input register.

===============  ==========  ===================================================================
reset            minimum     effect of this reset alone
===============  ==========  ===================================================================
``rst_n``        8 ``clk``   every packet in the engine and every result not yet taken is lost;
                 cycles      the buffer is emptied; the sequence number, PACKETS and ERRORS are
                             cleared; ingress discards beats until the next descriptor;
                             ``in_ready`` and ``out_valid`` are 0 from the first edge of the reset
                             until 8 cycles after its release; the ``clk`` side of each row
                             handshake returns to idle, and a row held by the ring side is then
                             written again, which rewrites the same row; tables, GUESS and CTRL
                             keep their values, and the enable takes effect again as above
``ring_rst_n``   4 ring      every frame on the ring is lost; CTRL (so the enable), GUESS,
                 clock       overrun and refused are cleared; packets in flight finish and their
                 cycles      results leave; no further descriptor is taken; a row whose handshake
                             was started is written, because the row registers are not reset
===============  ==========  ===================================================================

Both resets together give the state after power-up, apart from the tables.
A reset shorter than its minimum is not allowed. The first transfer after a
reset that is accepted is the first beat with ``in_valid`` high after
``in_ready`` rises.

Ports of dfa_cluster
--------------------

The cluster has only registered ports, and is placed four times. Its inputs
come from the top's registers in the previous cycle, and its outputs reach
the top's registers in the next cycle. ``j`` is the lane index 0 to N - 1,
and ``L3`` a 3-bit lane number.

=======================  =====  ======  ====================================================
port                     dir    width   function
=======================  =====  ======  ====================================================
``clk``                  in     1       core clock
``rst_n``                in     1       synchronized core reset, active low
``ring_clk``             in     1       ring clock
``ring_rst_n``           in     1       synchronized ring reset, active low
``feed_req_valid``       out    1       word request
``feed_req_lane``        out    3       lane that asks
``feed_req_word``        out    5       word index in the lane's chunk, 0 to Cw - 1
``feed_valid``           in     1       word returned
``feed_lane``            in     3       lane that asked for it
``feed_data``            in     128     the word, byte i in bits 8i+7:8i
``order_valid``          in     N       order for lane j
``order_rescan``         in     N       0 start a chunk; 1 rescan the chunk
``order_state``          in     7N      start state, bits 7j+6:7j
``order_length``         in     9N      bytes in the chunk, 1 to C (start only), bits 9j+8:9j
``report_valid``         out    N       report from lane j
``report_kind``          out    2N      0 first pass ended; 1 rescan converged; 2 rescan
                                        reached the end with a new final state
``report_state``         out    7N      the lane's final state
``report_match``         out    N       the chunk has an accept on the lane's logged path
``report_offset``        out    9N      byte index in the chunk of the first such accept
``report_busy``          out    1       a table row is in the cluster's handshake (``clk``)
``ring_in_valid``        in     1       ring word from the previous node
``ring_in_start``        in     1
``ring_in_data``         in     16
``ring_out_valid``       out    1       ring word to the next node
``ring_out_start``       out    1
``ring_out_data``        out    16
``scan_in``              in     16      chain inputs
``scan_out``             out    16      chain outputs
``scan_en``              in     1       shift enable, also the clock gates' test enable
``test_mode``            in     1       test mode
=======================  =====  ======  ====================================================

Feed protocol. A lane asks for each word of its chunk by index and has at most
three requests outstanding, so the top's request queue of 3N entries never
overflows and the request has no ready signal. The cluster sends at most one
request per cycle, and serves its lanes in turn. The top returns the words of
a cluster in the order of its requests. The word address in the bank is the
packet's region base + j x Cw + word.

Order and report protocol. A lane takes at most one order at a time. The top
sends a start order to every lane g < n, and to no other lane, when a packet
begins. It sends a rescan order to a lane only after that lane has reported
the pass before, and never two orders to one lane without a report between
them. The next start order implies the release of the lane's previous chunk.

Lane behaviour
--------------

On a start order with state X and length m the lane scans its m bytes from
X, one byte per cycle, and logs after each 4-byte segment, and after the
last bytes when m is not a multiple of 4. A log entry holds the state
reached and the first accept in the segment (a valid bit and its 2-bit
position). At the end it reports kind 0, its state, and its first accept.

On a rescan order with state X the lane scans its chunk again from X. At
the end of each segment k it compares its state with log entry k. At the
first equal entry it stops, rewrites entries 0 to k with the rescan's own
states and accepts, and reports kind 1, its unchanged final state, and the
first accept of the rescan in segments 0 to k, or else the first logged
accept in entries k + 1 onwards. If no entry is equal, the log is rewritten
whole and the lane reports kind 2 with its new final state and the first
accept of the rescan.

Timing at the ports
-------------------

==================================================  ==========================
event                                               cycles
==================================================  ==========================
lane step                                           1 per byte
lane's final state register to the successor lane   6 (limit 7), 3 of them in
taking its order                                    the top
rescan overhead R                                   4
start of a packet's orders to first byte stepped    10 typical
==================================================  ==========================

The verdict path counts from the lane's final state register (cycle 0): the
cluster's report register (1), the top's report register (2), the verdict
register (3), the top's order register (4), the cluster's order register (5),
and the lane taking the order (6).

The rescan overhead R is fixed so that the bench can measure the verdict
path at the ports. A rescan order taken in cycle t that converges at the end
of segment k loads the lane's final state register in cycle t + R + 4(k + 1).
A rescan that does not converge is compared at the end of its last segment,
and loads its final state in cycle t + R + m for a chunk of m bytes. Its
report then takes the same path as a first-pass report. So in a packet in
which the rescans of lanes g to g + k - 1 do not converge, the chain adds
exactly 6 + R + C cycles a lane after its first rescan order. That order can
move by up to N - 1 cycles from packet to packet, with the lane that the
cluster's feed served last, because the feed serves its lanes in turn from
the lane after that one, across packets too.

A packet is judged only once every word read for it has returned, which can
delay its result by up to 4 cycles after the last report at N = 3, 8 at
N = 4, 11 at N = 5 and 14 at N = 6. A lane whose rescan converges can leave
up to two word reads in flight, and a cluster's reads wait their turn with
the packet writer at the bank.

Where requests meet
-------------------

===========================================  ==============================================================
resource and requests                        outcome
===========================================  ==============================================================
packet bank port: packet writer and bank     one access per cycle; when both ask, they take turns, and
reader                                       the one served last waits
bank reader: the lanes of one cluster        one request per cycle from the cluster, which serves its
                                             lanes in turn; requests are served in arrival order
rescan reads against first-pass reads of     none can meet: a lane asks for a rescan's words only
the same lane                                after every word of its earlier pass has arrived
table row write against a lane's table       none can meet: rows are written only while the engine is
read                                         stopped, and the enable takes effect only once every row
                                             handshake is idle
table row frame against an earlier row       the later frame is dropped and marked, and STATUS.overrun
still in a cluster's handshake               blocks the enable until errors are cleared
CTRL enable write against a table write      decided once at the ring entry, in ring order; a table or
                                             GUESS frame behind an enable set is refused
result against egress back-pressure          results wait in order; the sequencer starts no packet
                                             without a free record slot, and ingress stops when the
                                             buffer is full
two lanes reporting in the same cycle        every lane has its own report port; the sequencer judges
                                             all boundaries in the same cycle
===========================================  ==============================================================
