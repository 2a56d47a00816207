Runs
====

Every run that reached a stage worth recording, newest last. Slack is the
worst at the SS corner (setup) and at the FF corner (hold) as the flow
reported it at that stage, in ps. Overflow is the global router's total.
Area is standard-cell area without macros, in um2, and utilization counts
cells, taps and macros over the core.

=====  ===========  ============  ==================  =======  =======  ======  ========  =====  =====  ======  =====
run    level        commit        stage reached       WNS      TNS      hold    overflow  DRC    cells  area    util
=====  ===========  ============  ==================  =======  =======  ======  ========  =====  =====  ======  =====
001    dfa_cluster  d0b6fce       synthesis           n/a      n/a      n/a     n/a       n/a    19757  2849    55.1%
001    dfa_engine   d0b6fce       synthesis           n/a      n/a      n/a     n/a       n/a    17614  n/a     n/a
002    dfa_cluster  560f020       global placement    +102.8   0        n/a     n/a       n/a    19771  n/a     56.0%
002    dfa_engine   560f020       global placement    +73.9    0        -8.2    n/a       n/a    18848  n/a     80.5%
003    dfa_cluster  560f020       clock tree, repair  +46.2    0        +5.4    n/a       n/a    23425  n/a     60.5%
004    dfa_cluster  560f020       global route        stopped  n/a      n/a     ~39,700   n/a    23425  n/a     60.5%
=====  ===========  ============  ==================  =======  =======  ======  ========  =====  =====  ======  =====

Records:

* ``001-first-synthesis.rst``: cell counts at full size and the choice of ``LANES``.
* ``002-placement.rst``: both levels placed on their floorplans.
* ``004-cluster-congestion.rst``: the cluster's first global route, stopped.
