Cluster routed without overflow
===============================

This run took the cluster from synthesis to a detailed route with no
violations. It keeps the lane fences of run 005 and changes three things that
run 005 showed.

Changes
-------

* The scan chains finish one fence before they enter the next. Flops are
  grouped by clock net and by fence, and the groups run strip, lane 0, lane 1,
  lane 3, lane 2 (``flow/lib/scan.tcl``). Before, the 584 flops of the
  ungated tree formed one group ordered in bands across the whole die, and
  chains crossed the banks between the strip and the tiles.
* The clock tree may use BUFx4 to BUFx16f. Each of the 272 gated nets had
  its own BUFx24 (0.44 um2), which crowded the tile gaps.
* Global routing derates M2 to M5 by 20% in place of the stock 25%. At 25%
  the route ended with two gcells one track over, at the pins of the class
  map of lane 2, and stopped::

      violation type: Vertical congestion
        srcs: net:g_lane\[2\].u_lane.class_map_entries\[10\]
        comment: capacity:0 usage:1 overflow:1
      [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
      [ERROR GRT-0232] Routing congestion too high.

Results
-------

The figures are the flow's, with placement or global-route parasitics. Slack
after the tree was measured in a separate session from the database of that
stage, at SS (setup) and FF (hold).

==========================================  ================  =================
figure                                      run 005           this run
==========================================  ================  =================
setup WNS after tree and repair, SS         +34.7 ps          +81.4 ps
hold after tree and repair, FF              +1.7 ps           +7.8 ps
hold buffers after the tree                 1,963             1,829
global route overflow                       1,197, stopped    0
setup WNS, hold WNS after global route      n/a               +41.9, +5.0 ps
hold buffers added at global route          n/a               310
detailed route violations                   n/a               0
cells, standard-cell area                   n/a               25,860, 3,985 um2
utilization (cells and macros over core)    n/a               60.1%
==========================================  ================  =================

The global route used 27% of the derated resources (M2 34%, M3 32%, M4 30%,
M5 9%). Detailed routing took 15 minutes on 6 threads and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 192038 um.
    Total number of vias = 280800.

After extraction (SS), the mean arrival over all ``clk`` sinks is 379 ps.
The port registers of ``clk`` lie within 27 ps of it, and the SRAMs between
2 and 72 ps after it. The flow's final report gives +30.7 ps of setup slack
and +1.8 ps of hold slack, with 68 pins over Liberty's 320 ps slew limit at
SS, up to 349 ps, mostly on the write-position nets of the log of lane 2::

    _25022_/A2                                                 320.000  348.593  -28.593 (VIOLATED)
    g_lane[2].u_lane.u_log.g_entry[43].position_q[1]$_DFF_P_/D  320.000  337.022  -17.022 (VIOLATED)

The slew misses were repaired with global-route parasitics, which routing
then exceeded. The fix is a slew margin in repair (``SLEW_MARGIN``), set after
this run.

.. image:: dfa_cluster-routed.png
