Cluster tree with smaller buffers, top trunk balanced on the cluster ports
==========================================================================

Run 021 starts from run 020's databases: the cluster from its placement
(``3_5_place_dp``, the same for all of 020's variants), the top from
synthesis. The cluster ran on six threads and the top on twelve, as the
Makefile pins them.

Cluster: the window at the top of lane 2's tile
-----------------------------------------------

Run 020 stalled in detailed routing with every marker in one window at the
top of lane 2's tile. Its tree step had put 107 BUFx16f there: the builder
picks the root and sink buffers from the buffer list (``CTS-0050``,
``CTS-0051``), and from ``BUFx4`` to ``BUFx16f`` it took ``BUFx16f`` for both.
Every gated clock got a root and two sink buffers, and the log's 256 gated
clocks drive ten flops each, so the cluster held 1,176 ``BUFx16f`` of
1.188 um each, 377 um2 or a tenth of the cells' area.

The tree is now built from ``BUFx4`` and ``BUFx8`` only, with ``BUFx8`` roots
and ``BUFx4`` sink buffers (``flow/dfa_cluster/config.mk``). On the same
placement:

==========================================  ====================  ====================
figure (tree database, ``4_cts``)           run 020               run 021
==========================================  ====================  ====================
``BUFx16f`` (builder's type, ``_L``)        1,176                 0
``BUFx8``, ``BUFx4``                        159, 10               1,241, 218
hold buffers of the tree step               1,781                 1,674
standard-cell area                          3,933.3 um2           3,754.1 um2
cells' fill, x 70 to 81 um, y 89 to 98 um   88.1%                 71.3%
==========================================  ====================  ====================

With run 020e's global-route settings (late budgets only), detailed routing
ended clean after 8 passes in 16.6 minutes (11,382, 2,294, 1,689, 93, 20, 18,
18, 0 violations), against 199 markers after 18 passes in 020e. The finish
report read +3.3 ps of setup at SS, and no total negative slack. The global
route's repair had read -55.0 ps, on one net of 67 pins in the full
window, whose global route detoured.

The smaller buffers made the tree slower. The cluster view's clock pin
reads 278.7 ps of minimum and 438.6 ps of maximum insertion at SS, against
340.5 ps of maximum in run 020's view: the deepest flops, behind the log's
clock gates, arrive 98 ps later, and the port registers sit between.

The ECO on run 021's routed database
------------------------------------

The ECO stage (``flow/lib/eco.tcl``, early budgets, slew margin 20%) added
261 cells: 29 slew buffers, 232 hold buffers, and one far register moved
to a nearer leaf. Its timing met (setup +48.5 ps at SS, hold +8.6 ps at FF
on the ECO's own extraction), but its detailed route stopped on DRT-1231 at
a scan-enable pin in lane 2's log with 818 violations, and the next run,
with the blocking net's wire destroyed, kept those 818 through all its
passes. A second ECO run destroyed every signal wire after the failed run
and routed the whole cluster again from the global route's guides: 11,772
violations in the first pass, then 818 again. The violations (402 shorts,
274 end-of-line keep-outs, M2 to M5) spread over the cluster, and the nets
with most of them are the slew buffers' new nets (``net5335`` to
``net5348``) and the log's compare nets that they split (``net2705``,
``net2709``, ``net2717``) at the top of lane 2's tile. The ECO stage now
routes the whole cluster again after a failed or unclean detailed route
(run 021 showed that this alone does not clear such a case).

Cluster 021d: both budgets and the slew margin in the main flow
---------------------------------------------------------------

Since the ECO's own buffering was what it could not route, the main flow
now does that work before routing: its stages read both sides of the
budgets (``DFA_LATE_BUDGETS_ONLY`` is no longer set in the Makefile), and
repair keeps the same 20% of Liberty's slew limit in hand as the ECO
(``SLEW_MARGIN``). Run 020a had read both sides and stalled in the same
window; the window now has room.

Global route met its repair's timing (+3.3 ps setup at SS, +0.21 ps hold),
with 46 slew violations repaired by 84 buffers. Detailed routing ended
clean after 6 passes in 13 minutes (10,665, 2,138, 1,815, 156, 2, 0). The
routed database, before the ECO, met setup by +22.1 ps at SS and hold by
+19.3 ps at SS and -2.2 ps at FF (2 endpoints), on the flow's extraction.

ECOs on 021d
~~~~~~~~~~~~

==========================  ==========  ==========================================  ==============  ========================
ECO                         cells       what else                                   route           hold at FF after (flow's
                                                                                                    extraction)
==========================  ==========  ==========================================  ==============  ========================
margin 10 ps                131         1 far register moved                        38 violations   +7.7 ps
margin 3 ps (first)         18          1 far register moved                        clean           +5.1 ps
margin 3 ps (second)        38          slew repair on global-route parasitics,     clean           -7.8 ps
                                        2 far registers moved (30 um), 9 late
                                        port registers hoisted
margin 3 ps (third, final)  24          as the second, and timing repaired on the   clean           +1.2 ps
                                        extraction again
==========================  ==========  ==========================================  ==============  ========================

The first clean ECO's sign-off run (``build/signoff/dfa_cluster-first``,
not the final one) passed 27 checks and failed two:

* ``electrical``: 22 pins over Liberty's 320 ps at every corner, worst
  ``_31529_/A1`` at 368.5 ps at SS: the loads of one net in lane 2's log
  (``net2709``, 22 loads, 27 um from its driver). The ECO's slew repair had
  run on wire load models (``EST-0027``: it reads no extracted parasitics)
  and passed it; it now repairs on the global route's parasitics.
* ``clocks``: ``g_lane[2].u_lane.segment_end_q`` at 163.8 ps of clock slew
  at TT (32 um from its leaf, on a net of 18 registers), and three port
  registers up to 58.7 ps after the port registers' mean at SS, against
  50 ps, among them ``g_lane[2].u_lane.u_log.g_entry[50].position_q[0]``,
  the end of scan chain 13, behind a gated clock's two buffer levels. The
  ECO now moves registers over 30 um from their leaf, and hangs port
  registers (those that a data or scan port reaches through logic alone,
  324 of them) that arrive over 30 ps after the mean one buffer higher
  (``hoist_late_port_registers`` in ``flow/lib/clock_sinks.tcl``).

The second ECO repaired hold on the global route's parasitics too and left
-7.8 ps at FF once extracted; the third reads the extraction again for its
timing repair.

Cluster sign-off
~~~~~~~~~~~~~~~~

``signoff run signoff/dfa_cluster.toml -j 6 --record`` on the third ECO's
database: **SIGNOFF PASS dfa_cluster**, 29 checks passed (antenna, rebuilt,
levels, faults and record not applicable), 25.5 minutes. Its figures
(``runs/signoff.csv``):

==========================================  ==============================
figure                                      run 021d
==========================================  ==============================
setup, hold (worst over corners and modes)  +21.3 ps, +0.85 ps
clock-pin slew (TT)                         51.4 ps
data slew (SS)                              284.2 ps
port-register skew                          42.5 ps
clock latency at the port registers (SS)    395.2 ps
static IR drop                              0.57%, 4.0 mV
power (workload activity)                   66.9 mW, 61.9 mW of it the SRAMs
cell area                                   3,746.6 um2
cells, tree buffers, hold buffers           23,854, 1,215, 2,067
utilization, SLVT share (layout targets)    59.0%, 5.8% (1,375 cells)
wire length                                 186,732 um, M2 to M5
throughput, step, verdict (bench)           10.74 bytes a cycle, 1, 6
==========================================  ==============================

Top: run 021, on the views of 021's global-route database
---------------------------------------------------------

The top ran from synthesis on cluster views written from 021's global-route
database (``CLUSTER_VARIANT=grt``), with two changes:

* The levelling buffers of the cluster clock pins stand beside the chain's
  feed, not beside its start: run 020 stacked three ``BUFx16f`` beside
  ``u_cluster0/clk``, at the channel's mouth.
* The global route kept half the M2 to M4 tracks within 12 um of each
  cluster ``clk`` pin free (``set_global_routing_region_adjustment``). On
  top of the layer adjustment of 0 this underflowed the router's
  capacities (``GRT-0113``, derated resources 20 times the original), and
  the route ran into overflow iterations. It was stopped and the region
  adjustment taken out again.

The tree step of run 021 put 5,881 hold buffers in (4,407 in run 020). The
cluster view now reads 98 ps more insertion to its deepest flops, and the
builder levelled the top's registers with those, at 791.4 ps at SS (703.3
ps in run 020), while the top talks only to the clusters' port registers.
By endpoint (``scripts/hold_groups.tcl``):

==========================================  ==========  ==========
endpoints                                   run 021     run 021b
==========================================  ==========  ==========
``u_sequencer`` data inputs                 2,952       987
unnamed logic                               640         578
input buffers of ports                      594         537
``g_bank`` scan inputs                      332         331
``g_bank`` data inputs                      331         195
``u_ingress`` data inputs                   325         266
``u_sequencer`` scan inputs                 258         257
repair buffers                              199         183
``u_ingress`` scan inputs                   133         133
others (``u_packet_writer`` scan, ring)     117         107
all                                         5,881       3,574
==========================================  ==========  ==========

Top 021b: the register trunk balanced on the cluster ports
----------------------------------------------------------

The tree step now shortens the register trunk until the worst hold slack
out of the clusters (``feed_req_*``, ``report_*``) equals that into them
(``feed_*``, ``order_*``), keeping 50 ps of setup on the paths out of them
(``balance_trunk_on_cluster_ports``). On 021's placement: hold -188.2 ps out
of the clusters and +101.2 ps into them before repair, 7 of 16 delay buffers
(144.7 ps) taken out, 3,574 hold buffers. Global route: 0 overflow, setup
-14.6 ps and hold +7.9 ps at the end of the repair, 6.5 minutes.

Detailed routing went 10,823, 2,045, 1,709, 254, 133, 73, 70, 70: passes 6
and 7 took 20 minutes each on one worker, with all 70 markers in x 91.9 to
93.3 um, y 107.2 to 110 um, in the channel between the cluster rows 6 um
east of the west column: 129 small cells of the sequencer and the repair
in 30 um2 there, and every wire from the column into the channel turning
around them. The route was run again stopped after its sixth pass, finished,
and its sign-off run stopped once run 021c had routed clean; its partial
results (clocks, rtl and routing failing) are not used.

Top 021c: the channel's mouth free of cells
-------------------------------------------

The top's floorplan now cuts the rows in the first 20 um of the channel
east of the west column (x 85.58 to 105.58 um, y 104.08 to 114.05 um), so
no cell stands where the column's wires turn into the channel. Run 021c is
021b's flow with that, from macro placement on twelve threads:

==========================================  ==================  ==================
figure                                      run 021b            run 021c
==========================================  ==================  ==================
register trunk shortened                    144.7 ps, 7 bufs    149.6 ps, 7 bufs
hold buffers of the tree step               3,574               3,690
global route overflow                       0                   0
setup, hold at the end of the repair        -14.6 ps, +7.9 ps   -75.3 ps, +5.6 ps
detailed route violations by pass           10,823, 2,045,      10,653, 1,970,
                                            1,709, 254, 133,    1,696, 250, 112,
                                            73, 70, 70 (20 min  45, 43, 43, 0
                                            a pass, stopped)    (25.5 min)
==========================================  ==================  ==================

.. image:: dfa_engine-021c-routed.png
   :alt: dfa_engine routed in run 021c: the west column with the four bank memories and the record memory, the four clusters and the channels

Run 021c's routed database was finished on the cluster's final views and
GDS (021d's third ECO), and signed off with ``signoff run
signoff/dfa_engine.toml -j 12 --record`` (25 minutes, beside the CI run):
**SIGNOFF FAIL dfa_engine**, 23 checks passed, among them LVS, DRC,
equivalence, routing, the bench and gate simulation on the routed netlist,
power and mutants.

* ``rtl``, ``ir`` and ``clocks`` fail only on pending rows that nothing
  fails under any more: the register names (``rtl`` proves every register
  and macro input of the routed netlist, 1 of 13,003 compare points on
  random cycles), the static IR drop (0.89%, 6.2 mV, against 2%) and the
  clock-pin slew. Those rows are removed.
* ``levels`` fails in the run itself, because no cluster sign-off run sat in
  that build folder; with 021d's passing run copied beside it (the same
  GDS), ``signoff run --only levels`` passed the cluster item and failed
  only on the pending row, which is removed.
* ``clocks``: port skew 144.7 ps at SS, ``u_sequencer.reported_offset[12][3]``
  at 786.0 ps against a mean of 641.3 ps, 5 of 230 port registers over 50 ps.
* ``slack``: setup -158.9 ps at SS, ``u_result.phase[3]`` to
  ``u_egress.out_data[63]``, 53 of 9,089 endpoints, -1,410 ps in all (+17.3 ps
  at TT); output setup -18.3 ps, ``u_cluster3/scan_out[13]`` to
  ``scan_out[77]``; hold -42.2 ps at FF, ``u_sequencer.reported_now[15]`` to
  ``u_sequencer.final_state[15][0]``, 115 endpoints, and -10.4 ps at SS from
  ``scan_in[6]``; removal in scan shift -60.1 ps at SS on the ring reset
  synchronizer (4 endpoints).
* ``electrical``: 42 pins over 320 ps at SS, worst the long-wire buffer
  ``wire7510`` at 471.1 ps.

Layout targets (``scripts/layout_targets.tcl`` on the routed top): PASS,
utilization 81.3%, SLVT share 5.9% (1,494 of 25,294 cells), channels 9.97
to 9.99 um, outline 1.999, supply straps on M8 and M9.

The timing ECO on 021c's routed database (``make eco-top``, hold margin
5 ps, on the sign-off extraction) repaired 179 slew violations with 25
buffers and 177 hold endpoints with 28 buffers, and then crashed in setup
repair (signal 11 in the global router's ``removeNet``, called from
``UnbufferMove``), 30 moves in. Run again with the setup repair keeping its
buffers (``-skip_buffer_removal``, now the top's setting in
``scripts/eco.mk``), it added 283 cells and resized 123, and routed clean
in 11 minutes. Its database was signed off with the configuration's files
pointed at the ECO variant (a copy of ``signoff/dfa_engine.toml``, not
committed, since the top's flow does not end in its ECO yet):

==========================================  ====================  ====================
figure (sign-off)                           021c                  021c with its ECO
==========================================  ====================  ====================
setup at SS                                 -158.9 ps, 53         -168.6 ps, 23
                                            endpoints, -1,410 ps  endpoints, -796 ps
hold at FF (function mode)                  -42.2 ps, 115         -8.6 ps, 3 endpoints
                                            endpoints             (from ``scan_in[6]``)
removal in scan shift (SS)                  -60.1 ps              -60.1 ps
output setup                                -18.3 ps              -19.5 ps
data slew over 320 ps at SS                 42 pins, 471.1 ps     40 pins, 470.6 ps
port skew (SS)                              144.7 ps              145.1 ps
==========================================  ====================  ====================

That sign-off run (29 minutes) ended in SIGNOFF FAIL with 26 checks passed,
among them DRC, LVS, rtl (7 of 7), ir, levels and mutants; it failed on
slack, clocks and electrical as in the table, and on ``record``, which
found no row for the copy's own name in ``runs/signoff.csv`` (the copy was
run without ``--record``).



What this run leaves open at the top, and the causes seen
---------------------------------------------------------

* The setup miss into ``u_egress.out_data`` is new: run 021b read -14.6 ps
  at global route and 021c -75.3 ps, after the channel's mouth lost its
  rows and the sequencer's logic moved; its paths were not read in this
  run.
* Port skew: the register trunk now stands 150 ps earlier, and the
  registers that the register tree reaches late keep their place; the
  check's worst register stands 145 ps after the mean.
* Hold at FF on the sequencer's own paths, and the ring reset
  synchronizer's removal in scan shift, are left after the flow's two hold
  passes.
* The top's flow does not end in its ECO yet, as the cluster's does; the
  ECO took hold at FF from -42.2 to -8.6 ps on this database.

CI: ``.ci/run`` on a clean clone of commit 079f6cd with an empty
``HOME``, beside the top's sign-off run: PASS in 24.4 minutes; on a clean
clone of commit 007311b: PASS in 23.6 minutes.
