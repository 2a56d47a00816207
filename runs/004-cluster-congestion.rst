Cluster global route stopped on congestion
==========================================

A copy of the cluster's database after its clock tree (run 003) was routed
globally at 8 threads. The router did not converge: it ran its 30 extra
iterations five times, each time after taking the non-default rule off one
clock net::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_lane\[1\].u_lane.u_log.g_entry\[24\].entry_clk

The run was stopped after about 20 minutes with about 4,100 overflowing
gcells and a total overflow of about 39,700.

The congestion report of iteration 25 was summed by cause. Of the overflow,
26,950 is horizontal in gcells with no horizontal capacity at all, that is,
over a macro: only M5 crosses a bank, and M5 is vertical in ASAP7, so no
east-west wire may pass over one. Almost all of it comes from two gated log
clock nets of lane 3, each with a usage of 200 in single gcells over the banks
of the north-east tile::

    srcs: net:clknet_0_g_lane\[3\].u_lane.u_log.g_entry\[17\].entry_clk
    comment: capacity:0 usage:200 overflow:200

The rest is small and spread: about 1,100 near the bank pins in the tile gaps
and at the boundary between the west strip and the first tile column.

Each lane gates its 64 log entries one by one, so the cluster has 272 clock
gates. The log's gates and flops of a lane are pulled apart by the placer
between the west strip and the lane's tile, and their gated clock nets carry
the tree's non-default rule across the macros.

Fixes for the next run: no non-default rule on the gated leaf nets, each
lane's log, gates and step logic kept in its own tile gap and the channel,
and the channel between the tile rows kept for routing. Detailed routing was
not started.

.. image:: dfa_cluster-cts.png
