Both levels rebuilt from an empty build folder
==============================================

The build folder was lost with run 018 and run 019 (a machine restart), so
both levels were built again from synthesis, the cluster on six threads and
the top on twelve.

Cluster: 020a and 020b, stopped in detailed routing
---------------------------------------------------

020a ran the flow of commit f3f473a, whose stages read the cluster's
constraints with their early side (the minimums of run 017b) from the tree
step on. 020b (commit 10a03c3) read the late side alone up to routing, as
run 006 was built, and leaves the early side to the ECO stage, which met it
on run 006's database with 385 cells (run 019).

==========================================  ====================  ====================
figure                                      020a (both sides)     020b (late side)
==========================================  ====================  ====================
placement database (``3_5_place_dp``)       03f1240a              03f1240a, the same
hold buffers of the tree step               1,878                 1,781
setup at global route (SS)                  -14.9 ps              +44.5 ps
detailed route violations by pass           13,351, 4,334,        13,368, 4,053,
                                            3,831, 1,889, ...,    3,767, 1,659, ...,
                                            317, 217, 204, 214,   673, 631, 485, 481,
                                            214, 179, 155, 149,   380, 376, 1,591
                                            147, 130, 130, 130    (stopped)
                                            (stopped)
==========================================  ====================  ====================

Of 020a's 1,447 markers after its sixth pass (the router's report of that
pass), 1,390 lie in one 20 x 10 um window, x 70 to 90 um and y 90 to 100 um: the top of lane 2's tile, between
its low bank's pins (x 64.3 um) and its high bank's (x 88.3 um). The window's
rows there are full (picture below, from the global-route database): 304
scan flops, 30 of the log's clock gates and 107 BUFx16f, which are the
gated log clocks' three-buffer trees (``clkbuf_N_..._entry_clk``,
``..._0__f_...``, ``..._1__f_...``) and leaves of the register tree. The
lower half of the same gap is sparse. The markers are spacing, end-of-line
and short errors on M2 to M4, the pattern of pins that the router cannot
reach in a full row.

.. image:: dfa_cluster-020a-lane2-gap.png
   :alt: lane 2's tile between its two banks, x 55 to 100 um and y 70 to 103.5 um, global-route database of 020a:
         full rows in the top half, sparse rows below

As in runs 009 and 017, every buffer that the flow adds there costs pin
access.

020b fared no better in detailed routing. Its router reports after the
6th, 11th and 16th passes put 1,127 of 1,298, 752 of 782 and 377 of 380
markers in the same 10 x 10 um window (x 70 to 80 um, y 90 to 100 um); after
the 16th pass every marker lay within x 70.4 to 81.4 um and y 89.1 to
98.0 um. Then the router widened its search, as in run 017a, and the count
rose to 1,591, and the run was stopped. Run 006, from the same floorplan
and flow settings, routed clean in 15 minutes; its database is lost, so its
window's fill could not be compared.

Over the whole cluster, the 10 x 10 um windows filled over 88% after the
tree step are five: the top of lane 2's tile (93.0% and 91.8%) and the
bottom of lane 0's (94.3%, 91.9%, 90.3%).

Cluster 020c
------------

020c starts from 020b's tree database, with one change before global
routing (``pad_full_windows`` in the cluster's global-route script): cells in
a 10 x 10 um window filled over 88% get a site of padding on either side,
and detailed placement spreads them. On the tree database that padded 1,855
cells in the five windows, with an average move of 0.2 um and the largest
21.2 um.

020c's global route met its repair's timing, but the last incremental route
of the stock repair stopped with two gcells over (GRT-0232) at x 60 to 80 um,
y 90 to 100 um: the padded cells had moved into the rows around the window,
and the top edge lets them go only one way. Two variants followed, side by
side on six threads each:

* 020d: 020b's global route, with detailed routing stopped after 17 passes,
  before the pass at which the router widened its search.
* 020e: 020c's padding with the top's global-route repair
  (``flow/lib/global_route_repair.tcl``, ``SKIP_INCREMENTAL_REPAIR``), whose
  incremental routes accept a few gcells over for detailed routing to clear.
  Its global route met the repair's timing (+0.85 ps setup, +4.94 ps hold).

Both stopped after 18 passes (``DETAILED_ROUTE_END_ITERATION=17``):

==========================================  ====================  ====================
figure                                      020d                  020e
==========================================  ====================  ====================
setup, hold at global route (repair)        +44.5 ps (report)     +0.85 ps, +4.94 ps
detailed route violations by pass           as 020b, then 1,591   15,449, 5,990, 5,575,
                                            in the 18th pass      2,835, 2,366, 1,754,
                                                                  1,576, 1,484, 1,311,
                                                                  934, 649, 501, 346,
                                                                  296, 258, 239, 199,
                                                                  199
markers left, and where                     1,591, in x 67.5 to   199, of which 198 in
                                            81.4 um, y 90.0 to    x 70.4 to 85.6 um,
                                            100.2 um              y 80 to 99.1 um
==========================================  ====================  ====================

020d's final report gave -9.8 ps of setup at SS before the ECO. Its ECO
stage (on the database with the router's 1,591 markers) moved two far
registers to nearer leaves (``use_loop_q`` 41.3 to 1.2 um,
``segment_end_q`` 63.9 to 15.4 um), added 559 cells for the early budgets
and slews, and was still rerouting 3,665 nets when the runs were stopped, so its result is not known.

The padding took 020e from 376 to 199 markers at the same pass and kept the
router from widening its search, but the window is not cleared: neither
variant is a routable cluster, and the cluster's routed result remains run
019's (lost with its build folder). What would clear the window is room in
lane 2's tile: fewer or smaller cells there (the log's gated clocks use
three BUFx16f each), or a tile whose top rows are not walled in by the die
edge and both banks' pins. Not tried in this run.

Top
---

The top ran the flow of commit 10a03c3 on twelve threads. To start an hour
before the cluster was routed, its stages read the cluster views written
from 020b's global-route database (placement parasitics, one corner a
session) in a flow variant of their own (``CLUSTER_VARIANT=grt``); a
``make`` from a clean checkout reads the final views throughout, so its
result can differ from this one.

==========================================  ==================  ==================
figure                                      run 018             run 020
==========================================  ==================  ==================
cluster ``clk`` pins after the tree         337 to 345 ps       346.4 ps, levelled
                                                                (279.8 to 346.4
                                                                before)
cluster ``ring_clk`` pins                   402.7 ps            402.1 ps
mean arrival of all registers (SS)          n/a                 703.3 ps
hold buffers of the tree step               4,163               4,407
cells added by the shift-mode hold pass     n/a                 0 (no miss left)
hold buffers added at global route          n/a                 776
global route overflow                       0                   0
setup, hold at the end of the repair        n/a                 -11.6 ps, +6.6 ps
setup in the stage's report                 -97.2 ps            -73.9 ps, TNS
                                                                -1,061.7 ps
hold in the stage's report (FF)             -3.0 ps             -29.2 ps
detailed route violations by pass           10,777, 2,235,      11,795, 2,374,
                                            1,664, 302, 184,    1,983, 418, 193,
                                            124, 94, 94, 18,    116, 79, 71, 71,
                                            18 (stopped)        32, 32, 22, 22, 19,
                                                                19, 19, 17, 17, 17,
                                                                18, 16, 11 (six
                                                                times), 10, 10,
                                                                9, 9, 9 (stopped)
==========================================  ==================  ==================

The scan inputs into ``u_cluster2`` no longer miss setup: the shift-mode
pass added nothing, since the function-mode hold pass had met shift hold as
well. The stage's report and the repair's own last figures differ on the
same database, by 62 ps in setup and 36 ps in hold (the report's worst hold
path is ``u_ingress.pin_data[97]`` to ``u_ingress.fifo_data[1][97]``, and
``scan_in[63]`` into ``u_cluster2`` reads -7.9 ps there); the report's worst path runs from
``u_sequencer.scan_pointer[0]`` through two BUFx3 of fanout 40 and 38 to
``u_sequencer.lane_busy[14]``, 1,000 ps of data path. Which of the two
figures the extracted routing bears out was not seen.

Detailed routing's markers after its sixth pass (116) lie mostly (106) in a
20 x 20 um window at x 80 to 100 um and y 100 to 120 um, where the west
column meets the horizontal channel between the cluster rows: every wire
from the west column into that channel crosses there.

After 32 passes (2 h 20 min on twelve threads, the last ones up to half an
hour each) 9 markers were left, all in the same window (x 80 to 100 um, y 100
to 110 um), shorts and spacing on M2 to M4 and M6; the run was stopped there
when the runs were stopped. The top has no routed database of this flow, no
final report and no sign-off run, so none of run 015's pending rows could be
retired or confirmed. What the window needs is fewer wires through the
channel's mouth: the hold buffers there (91 BUFx2 in the window at global
route) and the cluster clock chains that run along the channel.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 69fa3a7, with an empty ``HOME`` and
the layout runs above sharing the machine: PASS in 23.1 minutes.
