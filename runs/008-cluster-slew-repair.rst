Cluster clock clusters and slew margin, to global route
=======================================================

This run answers the two layout items that sign-off run 007 failed. It
restarts from the clock tree of run 006 and stops at global route, so its
figures are the flow's with global-route parasitics.

Changes
-------

* The tree builder's register clusters are held to 20 sinks and 30 um
  (``CTS_ARGS``). It had chosen 50 um, and one leaf reached from the gap of
  lane 0 to a flop of lane 1, 75 um away, with 112 ps of clock slew at TT.
* Repair keeps a 20% slew margin (``SLEW_MARGIN``), since routing took the
  log write nets of run 006 up to 9% over Liberty's 320 ps.
* Global routing derates M2 to M5 by 15%. With the slew margin's buffers, the
  20% of run 006 stopped after repair on two gcells one track over, where the
  channel enters the gap of lane 2 beside its class map::

      violation type: Vertical congestion
        comment: capacity:21 usage:22 overflow:1
        bbox = (83.7900, 60.4200) - (84.3600, 60.9900)
      [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 18%

Results
-------

========================================  ==============  ==============
figure                                    run 006         this run
========================================  ==============  ==============
hold buffers after the tree               1,829           1,903
slew misses found at global route         40              64
buffers for them                          57              118
hold buffers added at global route        310             309
setup WNS, hold WNS after global route    +41.9, +5.0 ps  +62.8, +6.1 ps
global route overflow                     0               0
standard-cell area, utilization           3,985 um2,      3,994 um2,
                                          60.1%           60.1%
========================================  ==============  ==============

The flow still counts 36 slew misses after its repair at global route.
Detailed routing was not started, so neither fix has been through sign-off,
and the routed database and the cluster views stay those of run 006.

The gap of each upper tile opens to the channel only between its class map
and a bank, about 7.4 um wide, and every route of that lane to the strip
passes there. Placing the class maps of the upper tiles at the far end of
their gaps would leave the whole gap open to the channel.
