Design review
=============

The plan was reviewed twice against the requirements before design work,
by reading and by working concrete cases by hand. No flow was run for either
review. Each finding below gives the failing case, its severity, the fix that
is now in the specification, and the test or run that covers it, with what
that run measured. Where a cover still shows a miss, the miss is named in the
row and listed under the open items of the sign-off.

First review
------------

====  ========  ===============================================  ===============================================  ===============================================
id    severity  failing case                                     fix                                              cover
====  ========  ===============================================  ===============================================  ===============================================
R1    serious   A lane released after its first pass starts the  Every lane of a packet keeps its chunk and log   bench run ``rounds``: rescans that fail to
                next packet and overwrites its log, while a      until the packet's last boundary is final, and   converge over several rounds on back-to-back
                later round of the current packet still orders   all are released together by the next start      packets, checked against the sequential
                it to rescan.                                    orders.                                          reference.
R2    serious   Table rows race packets in flight and the        Tables and G change only while stopped (enable   bench run ``ring``: rows sent right after a
                ring's own delay: a row can reach some clusters  clear and every packet judged); the decision is  stop with packets in flight are refused; an
                before the enable, or an enable can overtake a   taken once per frame at the ring entry; the      enable right after the last row; results are
                row's handshake.                                 register node is last; the enable takes effect   checked against the new table.
                                                                 in ``clk`` only once every row handshake is
                                                                 idle.
R3    serious   A core reset in mid-packet makes the next data   Descriptors are marked by ``in_first``; after a  bench run ``core_reset``: core reset in
                beat parse as a descriptor, and results lose     core reset beats are discarded until the next    mid-packet and mid-traffic, then every later
                their pairing with packets.                      descriptor; results carry a sequence number and  result checked by tag.
                                                                 the descriptor's tag.
R4    serious   A match in the partial last segment of a chunk   The lane also logs after the last bytes of a     bench run ``lengths``: lengths whose last chunk
                is lost when that lane's rescan converges.       chunk that ends inside a segment.                is not a multiple of 4 bytes, a match in the
                                                                                                                  last bytes, and a guess that forces a rescan.
R5    serious   The second bank column blocks 84 um of each      The west column is 85 um with a 12 um            the floorplan check (``check-floorplan``) on
                cluster's 100 um pin edge.                       macro-free strip in front of the cluster pins.   run 015's placed top: keep-outs, pin sides and
                                                                                                                  channels (9.97, 9.99 um) pass, 122 items. The
                                                                                                                  strip as built is 12.3 um. Run 015's global
                                                                                                                  route has no overflow on any layer at 7.95% of
                                                                                                                  the resources, and its detailed route 0
                                                                                                                  violations. CI runs the floorplan check on the
                                                                                                                  cluster only.
R6    minor     Port registers balanced to the clusters carry    Port budgets count from the mean arrival at the  sign-off run 035: the mean arrival at the port
                their insertion delay, which the neighbouring    port registers; the integration notes publish    registers of each interface is published in the
                blocks see.                                      each interface's insertion delay.                integration notes from the build (``make
                                                                                                                  publish``), 675.9 ps at SS for ``clk``. The
                                                                                                                  engine's port registers lie within 39.1 ps of
                                                                                                                  their mean at SS, under 50 ps, and every engine
                                                                                                                  port meets its budget at sign-off. In run 015
                                                                                                                  one port register stood 53.8 ps from the mean
                                                                                                                  and ``out_ready`` missed its budget by 0.3 ps.
R7    minor     A converged rescan reports the stale accept of   The rescan rewrites entries 0 to k and reports   bench run ``lengths``: the "ab" case with a
                the merge segment from the first pass.           its own accept there; logged accepts count only  first pass from a guess over "bxxx".
                                                                 from k + 1.
R8    minor     Empty lanes of short packets are rescanned in    Only the ceil(L/C) lanes with bytes take part.   bench runs ``lengths`` and ``latency``: short
                series.                                                                                           packets, results and latency checked.
R9    minor     G written during traffic splits a packet         G is written only while stopped and copied into  bench run ``ring``: a GUESS write with
                between two guesses.                             each packet's context.                           traffic in flight is refused.
R10   minor     At 5 and 6 lanes the record memory holds fewer   Two 32-bit records per row, 4 slots up to 8      specification (record layout); elaboration at
                than 4 packet slots.                             lanes per cluster.                               3 to 6 lanes.
R11   minor     The lane tile did not fit at a 25 um gap.        The class map sits inside the gap. As built the  cluster floorplan script and its check, and
                                                                 gap is 24.0 um and a tile 57.44 um wide.         the cluster's clean route (run 006).
R12   minor     The spare verdict cycle cannot hold a register   No stage on the long wires; the seventh cycle    ``verdict_cycles`` 6 on the RTL (run 015), on
                stage.                                           is margin.                                       the top's routed netlist with the clusters as
                                                                                                                  RTL (run 015) and on the cluster's routed
                                                                                                                  netlist in all four instances (run 011). Flat
                                                                                                                  timing of run 015: report and order paths meet
                                                                                                                  setup by 203.0 ps or more at SS. Open: hold out
                                                                                                                  of the clusters, -23.3 ps at SS and -41.3 ps at
                                                                                                                  FF.
R13   minor     The throughput count left out the pipeline       A third word-buffer entry keeps the chunk's      bench figure ``bytes_per_cycle``: 10.74 on the
                refill after a refetch.                          first word.                                      RTL and on each level's routed netlist, the
                                                                                                                  other level as RTL (runs 011, 015).
====  ========  ===============================================  ===============================================  ===============================================

Second review
-------------

====  ========  ===============================================  ===============================================  ===============================================
id    severity  failing case                                     fix                                              cover
====  ========  ===============================================  ===============================================  ===============================================
S1    serious   A lane released early runs ahead into the next   One packet is scanned at a time: all lanes are   bench runs ``workload`` and ``rounds``: every
                packet, so a rescan order reaches a lane still   released together, and a lane takes an order     result of back-to-back packets checked.
                in its first pass, which then reports a state    only after its current pass has been reported.
                it never computed.
S2    serious   A sequence number counted from reset cannot      The result returns the 32-bit tag of the         bench run ``core_reset``: results after a reset
                tell which packets a core reset dropped.         descriptor beside the sequence number.           that drops packets are paired by tag.
S3    serious   A ring reset in mid-frame makes data words       A start bit marks each frame's header; after a   bench run ``ring_reset``: ring reset in
                decode as headers, here and in the next device.  reset a node ignores words until the next        mid-frame, frames on ``ring_out`` checked.
                                                                 header; a header ends an unfinished frame.
S4    serious   A broadcast row is accepted by some clusters     The refusal is decided once per frame at the     bench run ``ring``: a row sent while the
                and refused by others while the engine drains.   ring entry and marked in the header, which       engine drains is refused as a whole.
                                                                 every cluster obeys.
S5    serious   Rows sent faster than the row handshake are      A minimum row spacing of 10 ``ring_clk``         bench run ``ring``: rows sent too close set
                lost without notice.                             cycles; a cluster marks a row it cannot take,    STATUS.overrun, and the enable is refused until
                                                                 and STATUS.overrun blocks the enable until       errors are cleared.
                                                                 errors are cleared.
S6    serious   A ring reset alone changes G while ``clk``       ``clk`` copies G when a set enable takes         bench run ``ring_reset``: ring reset alone
                copies it without a synchronizer.                effect, and each packet takes G from that        during traffic, results checked.
                                                                 copy; a ring reset does not change it.
====  ========  ===============================================  ===============================================  ===============================================
