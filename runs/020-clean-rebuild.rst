Both levels rebuilt from an empty build folder
==============================================

The build folder was lost with run 018 and run 019 (a machine restart), so
both levels were built again from synthesis, the cluster on six threads and
the top on twelve.

Cluster: both budget sides in the main flow (020a), stopped
-----------------------------------------------------------

With the flow of commit f3f473a, the cluster's stages read the constraints
with their early side (the minimums of run 017b) from the tree step on:

==========================================  ==================  ==================
figure                                      020a (both sides)   020b (late side)
==========================================  ==================  ==================
placement database (``3_5_place_dp``)       03f1240a            03f1240a, the same
hold buffers of the tree step               1,878               1,781
setup at global route (SS)                  -14.9 ps            +44.5 ps
detailed route violations by pass           13,351, 4,334,      DRT_B
                                            3,831, 1,889, ...,
                                            317, 217, 204, 214,
                                            214, 179, 155, 149,
                                            147, 130, 130, 130
                                            (stopped)
==========================================  ==================  ==================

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
access. 020b therefore builds the stages up to routing against the late
budgets alone (``DFA_LATE_BUDGETS_ONLY``), as run 006 was built, and leaves
the early side to the ECO stage, which met it on run 006's database with
385 cells (run 019).

Cluster 020b
------------

CLUSTER_B

Top
---

TOP
