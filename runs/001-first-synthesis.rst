First synthesis at full size
============================

Both levels were synthesized from the first full RTL (commit d0b6fce) with
the clock at 1000 ps, at the slow corner, with LVT, RVT and SLVT cells and
the scan flop swap. The top takes the cluster as a macro.

===========  ===========  =========  ======  ====  ====
level        cells        planned    flops   ICGs  SRAMs
===========  ===========  =========  ======  ====  ====
dfa_cluster  19,757       22,000     5,212   272   12
dfa_engine   17,614 own   14,000     3,756   0     5
engine       96,642       102,000                  53
===========  ===========  =========  ======  ====  ====

The engine total counts four clusters and the top's own cells. The yosys
report of the cluster (``synth_stat.txt``) gives::

    19775 8.65E+03 cells
    Chip area for module '\dfa_cluster': 8653.921280

Choice of LANES
---------------

``LANES`` may be 3 to 6. Generic cell counts of the cluster from yosys were
16,056 at 3 lanes, 16,775 at 4 and 20,518 at 6, so 5 lanes would map to about
22,000 cells and 3 lanes to about 18,900. The SRAM count, however, is
exactly 53 only at 4 lanes (12 per cluster plus 5 at the top), against 65 at
5 lanes and 41 at 3. ``LANES`` stays at 4: the SRAM count is met exactly,
the engine's cells are 5% under the planned 102,000, and the cluster
floorplan is drawn for two rows of two lane tiles.

The cluster is 10% under its planned cells and the top 26% over. The top
holds more flops than planned (3,756): the packet contexts, the per-lane
boundary state of the sequencer and the ingress and egress queues. Both are
within the sign-off's size bar (1.5 times the specification's cells).

Not checked here: timing, which the placement run judges.
