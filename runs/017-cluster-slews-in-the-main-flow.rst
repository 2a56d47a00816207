Cluster slews in the main flow, stopped
=======================================

This run tried to clear the cluster's two slew items of run 011 in the main
flow rather than by an ECO, from synthesis to detailed routing on six
threads, with the flow of commit 906bc7d (017a) and then with the early
budgets of commit 4bfa70b as well (017b). Neither reached a routed
database, and the cluster's result stays run 006 with the ECO of run 019.

Changes
-------

* A copy of the leaf buffer beside each register more than 40 um from its
  leaf (``clone_leaf_for_far_sinks``). The tree step moved two registers,
  ``g_lane[2].u_lane.segment_end_q`` (63.4 um) and
  ``g_lane[1].u_lane.active_q`` (41.7 um).
* A slew margin of 15% in repair, since routing took the log's write nets
  9% over Liberty's 320 ps in run 006.
* 017b only: early budgets on the cluster's ports (``set_output_delay -min``
  of -25 ps on ``feed_req_*`` and -40 ps on ``report_*``,
  ``set_input_delay -min`` of -40 ps on the ring inputs), from the four
  placed contexts measured flat on run 015.

Results
-------

==========================================  ==============  ==============  ==============
figure                                      run 006         017a            017b
==========================================  ==============  ==============  ==============
slew misses at placement, buffers           n/a             4 nets, 117     4 nets, 117
hold buffers after the tree                 1,829           2,028           2,099
slew misses at global route, buffers        40, 57          42, 67          46, 75
global route after repair                   0 overflow      0 overflow      stopped, GRT-0232
detailed route violations by pass           clean in        14,314, 4,478,  not started
                                            15 minutes      ... 283, 2,257,
                                                            879 (stopped)
==========================================  ==============  ==============  ==============

017a's detailed route came down to 283 violations in 17 passes and then
rose to 2,257 as the router widened its search. 017b's global route
overflowed one gcell after the repair's hold and slew buffers, as in run
009. Run 009 saw the same pattern with a 20% margin: the extra buffers
stand in the lane fences beside the log's write nets, where pin access is
already the limit.

Decision
--------

The slews go to the ECO stage, whose GDS is now complete (run 016): the
routed database of run 006 keeps its placement, and the ECO repairs slews
and hold and moves the far register to a nearer leaf (run 019). The
budgets of 017b stay in the constraints and are met by that ECO.
