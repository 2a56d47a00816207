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
005    dfa_cluster  uncommitted   global route        +34.7    0        +1.7    1,197     n/a    n/a    n/a     n/a
006    dfa_cluster  1749f91       final, GDS          +30.7    0        +1.8    0         0      25860  3985    60.1%
007    dfa_cluster  1749f91       sign-off, FAIL      +30.7    0        +2.2    0         0      25860  3922    60.1%
008    dfa_cluster  7e922b5       global route        +62.8    0        +6.1    0         n/a    25963  3994    60.1%
009    dfa_cluster  939525f       detail route, stop  +12.2    0        -7.7    0         2,059  n/a    n/a     n/a
010    dfa_engine   8606ad6       clock tree          -96.9    n/a      -51.3   8         n/a    n/a    n/a     n/a
011    dfa_cluster  0ab8276       sign-off, FAIL      +30.7    0        +2.2    0         0      23716  3922    60.1%
012    dfa_cluster  0ab8276       ECO, sign-off part  +70.4    0        +3.6    0         0      23952  n/a     n/a
013    dfa_engine   2cf8776       detail route, stop  -53.6    n/a      -12.7   0         88     25027  n/a     81%
014    dfa_engine   ccb0ac7       sign-off, FAIL      -64.6    -2021    -28.5   0         0      24030  3230    81.0%
014b   dfa_engine   0bb0776       detail route, stop  +0.02    0        -1.6    0         16     n/a    n/a     n/a
014c   dfa_engine   uncommitted   ECO, not adopted    -296.4   -56031   -18.8   n/a       3,352  n/a    n/a     n/a
015    dfa_engine   c4e86f9       sign-off, FAIL      -61.7    -770     -33.0   0         0      23354  3188    81.0%
016    dfa_cluster  d493e60       ECO, sign-off part  +70.8    0        +5.3    0         0      23952  n/a     n/a
017a   dfa_cluster  906bc7d       detail route, stop  n/a      n/a      n/a     0         879    n/a    n/a     n/a
017b   dfa_cluster  4bfa70b       global route, stop  n/a      n/a      n/a     GRT-0232  n/a    n/a    n/a     n/a
018    dfa_engine   2148c3b       detail route, stop  -97.2    n/a      -3.0    0         18     n/a    n/a     n/a
019    dfa_cluster  8c9c529       ECO, sign-off FAIL  +75.2    0        +5.4    0         0      n/a    3955    60.1%
020a   dfa_cluster  f3f473a       detail route, stop  -14.9    n/a      n/a     0         130    n/a    n/a     n/a
020b   dfa_cluster  10a03c3       detail route, stop  +44.5    0        n/a     0         1,591  n/a    n/a     n/a
020c   dfa_cluster  69fa3a7       global route, stop  n/a      n/a      n/a     GRT-0232  n/a    n/a    n/a     n/a
020d   dfa_cluster  69fa3a7       ECO, cut off        -9.8     n/a      n/a     0         1,591  n/a    n/a     n/a
020e   dfa_cluster  69fa3a7       detail route, stop  +0.85    0        +4.9    0         199    n/a    n/a     n/a
020    dfa_engine   10a03c3       detail route, stop  -73.9    -1062    -29.2   0         9      24930  n/a     81%
021    dfa_cluster  6a6a2ca       ECO, route stopped  +3.3     0        n/a     0         818    n/a    3754    n/a
021d   dfa_cluster  929cad2       sign-off, PASS      +21.3    0        +0.8    0         0      23854  3747    59.0%
021    dfa_engine   6a6a2ca       global route, stop  n/a      n/a      n/a     GRT-0113  n/a    n/a    n/a     n/a
021b   dfa_engine   38cca1a       detail route, stop  -14.6    n/a      +7.9    0         70     n/a    n/a     n/a
021c   dfa_engine   079f6cd       sign-off, FAIL      -158.9   -1410    -42.2   0         0      25294  3507    81.3%
022    dfa_engine   fa779c4       sign-off, FAIL      -23.1    -46.9    +1.8    0         0      n/a    3289    n/a
rel    both         fa779c4       release run         -23.1    -46.9    +1.8    0         0      n/a    n/a     n/a
023    dfa_engine   d80e81c       global route        -4.5     n/a      -17.7   0         n/a    n/a    n/a     n/a
023    dfa_engine   d80e81c       detailed route      n/a      n/a      n/a     0         2      n/a    n/a     n/a
023    dfa_engine   2e481cc       ECO, first round    -65.9    -264.6   -3.5    n/a       0      n/a    n/a     n/a
023a   dfa_engine   7315d98       sign-off, FAIL      +3.4     0        +0.4    0         0      n/a    3226    n/a
023b   dfa_engine   42d9c0a       sign-off, OPEN      +4.6     0        +1.8    0         0      n/a    3228    n/a
023    dfa_engine   30858b0       sign-off, PASS      +4.7     0        +0.36   0         0      n/a    3231    81.0%
024a   dfa_engine   b1913d5       sign-off, FAIL      +25.7    0        +0.68   0         n/a    n/a    3246    81.1%
024b   dfa_engine   uncommitted   ECO, not adopted    -7.1     -7.1     -1.0    0         0      n/a    n/a     n/a
024    dfa_engine   b1913d5       sign-off, PASS      +25.7    0        +0.68   0         0      22831  3246    81.1%
025    both         42f0417       sign-off, PASS      +4.7     0        +0.36   0         0      n/a    3231    81.0%
026    both         e607587       sign-off, PASS      +25.7    0        +0.68   0         0      22831  3246    81.1%
027b   dfa_engine   uncommitted   ECO, not adopted    +19.5    0        +4.0    n/a       0      n/a    n/a     n/a
027c   dfa_engine   uncommitted   ECO, stopped        n/a      n/a      n/a     n/a       81     n/a    n/a     n/a
027d   dfa_engine   7814019       ECO, stopped        n/a      n/a      n/a     n/a       641    n/a    n/a     n/a
028a   dfa_cluster  bb34bbd       sign-off, FAIL      +20.6    0        +1.0    0         0      23854  3747    59.0%
028    dfa_cluster  bb34bbd       sign-off, PASS      +20.6    0        +1.0    0         0      23854  3747    59.0%
028    dfa_engine   bb34bbd       global route        -18.1    -326.1   +6.1    0         n/a    n/a    n/a     n/a
028    dfa_engine   bb34bbd       detailed route      -56.9    -553.8   -35.3   0         1      n/a    n/a     n/a
028    dfa_engine   bb34bbd       ECO, first, stop    -87.7    -149.3   -12.2   n/a       3      n/a    n/a     n/a
028x   dfa_engine   acbe9a5       ECO, second, stop   +36.5    0        +2.4    n/a       2      n/a    n/a     n/a
028k   dfa_engine   uncommitted   keep-out, routed    n/a      n/a      n/a     n/a       0      n/a    n/a     n/a
029    dfa_cluster  a3770bd       sign-off, PASS      +20.6    0        +1.0    0         0      23854  3747    59.0%
029a   dfa_engine   ec0254d       detail route, stop  n/a      n/a      n/a     0         2      n/a    n/a     n/a
029    dfa_engine   2137b92       global route        +12.1    n/a      -3.9    0         n/a    n/a    n/a     n/a
029    dfa_engine   2137b92       detailed route      -52.4    -487.8   n/a     0         3      n/a    n/a     n/a
029    dfa_engine   2137b92       ECO, first, stop    n/a      n/a      n/a     n/a       27     n/a    n/a     n/a
030p   dfa_engine   743ced0       ECO, first, probe   -39.1    -82.2    -6.7    n/a       66     n/a    n/a     n/a
030r   dfa_cluster  5d29677       sign-off, PASS      +21.3    0        +0.85   0         0      n/a    3747    n/a
030a   dfa_engine   uncommitted   detail route, stop  +4.8     n/a      0.0     0         460    n/a    n/a     n/a
030    dfa_engine   6db8ac5       global route        +1.9     n/a      -22.4   0         n/a    n/a    n/a     n/a
030    dfa_engine   6db8ac5       detailed route      -50.0    -319.8   -12.4   0         0      n/a    n/a     n/a
030    dfa_engine   6db8ac5       ECO, fourth round   +33.3    0        +5.1    n/a       0      n/a    n/a     n/a
030    dfa_engine   6db8ac5       sign-off, FAIL      +32.5    0        +5.1    0         0      n/a    3608    n/a
030b   dfa_engine   eac6ae9       ECO, fourth round   +28.2    0        +5.1    n/a       0      n/a    n/a     n/a
030b   dfa_engine   eac6ae9       sign-off, PASS      +27.5    0        +5.13   0         0      n/a    3607    n/a
031    dfa_cluster  cd28e46       sign-off, PASS      +20.6    0        +1.01   0         0      23854  3747    59.0%
031    dfa_engine   cd28e46       sign-off, PASS      +27.5    0        +5.13   0         0      24791  3607    81.4%
032a   dfa_cluster  uncommitted   global route, stop  n/a      n/a      n/a     n/a       n/a    n/a    n/a     n/a
032    dfa_cluster  55f0dbd       sign-off, PASS      +20.2    0        +0.97   0         0      n/a    3748    n/a
033    dfa_cluster  0fc14dc       ECO, stopped        n/a      n/a      n/a     n/a       n/a    n/a    n/a     n/a
034a   dfa_cluster  dab3aef       sign-off, FAIL      +107.0   0        +2.09   0         0      n/a    3773    59.2%
034    dfa_cluster  c4507d7       sign-off, PASS      +107.0   0        +2.45   0         0      24273  3774    59.2%
034    dfa_engine   2156313       ECO round 1, stop   n/a      n/a      n/a     0         5      n/a    n/a     n/a
035    dfa_cluster  5797c99       sign-off, PASS      +107.0   0        +2.45   0         0      24273  3774    59.2%
035a   dfa_engine   5797c99       sign-off, FAIL      -19.0    -37.3    +5.14   0         0      n/a    n/a     n/a
035b   dfa_engine   6ae34e5       sign-off, PASS      +18.0    0        +5.14   0         0      24120  3376    81.2%
035    dfa_engine   4852fba       sign-off, PASS      +25.8    0        +5.14   0         0      24121  3378    81.2%
=====  ===========  ============  ==================  =======  =======  ======  ========  =====  =====  ======  =====

Records:

* ``001-first-synthesis.rst``: cell counts at full size and the choice of ``LANES``.
* ``002-placement.rst``: both levels placed on their floorplans.
* ``004-cluster-congestion.rst``: the cluster's first global route, stopped.
* ``005-cluster-lane-fences.rst``: lane fences, SRAM clocks and the ``scan_en`` tree; global route stopped.
* ``006-cluster-routed.rst``: the cluster routed without overflow or violations, to GDS.
* ``007-cluster-signoff.rst``: the first whole sign-off run of the routed cluster.
* ``008-cluster-slew-repair.rst``: tighter clock clusters and a slew margin, judged at global route.
* ``009-cluster-tighter-tree-routing.rst``: those settings through detailed routing, stopped; back to run 006.
* ``010-top-clock-tree.rst``: the top's first clock trees, three trees compared, and its global route.
* ``011-cluster-signoff.rst``: the second whole sign-off run of the cluster.
* ``012-cluster-eco.rst``: the timing ECO on the routed cluster, not adopted.
* ``013-top-route.rst``: the top's clock tree and global route; detailed route stalled.
* ``014-top-routed.rst``: the top routed to GDS and its first sign-off run; a variant and an ECO not adopted.
* ``015-top-second-route.rst``: the top routed again with the first sign-off run's fixes; its sign-off run.
* ``016-cluster-eco-stream.rst``: the cluster's ECO again, its database written before extraction; LVS, routing and DRC pass.
* ``017-cluster-slews-in-the-main-flow.rst``: slew repair in the cluster's main flow, stopped twice.
* ``018-top-third-route.rst``: the top with the record mux region, the new grid and the shift hold pass; stopped in detailed routing.
* ``019-cluster-eco-final.rst``: the cluster ECO as the layout's last step and its sign-off run.
* ``020-clean-rebuild.rst``: both levels rebuilt from an empty build folder; the cluster's lane 2 window and the top's channel mouth stop detailed routing.
* ``021-smaller-cluster-clock-buffers.rst``: the cluster's tree from BUFx4 and BUFx8, both budgets in its main flow and a smaller ECO, signed off (021d); the top's trunk balanced on the cluster ports and its channel mouth free of cells, routed clean (021c), and its sign-off run.
* ``022-egress-stage-and-edge-strips.rst``: the egress arrival register, eastern scan pins over the channel, blocked edge strips, refed late leaves and the top's ECO as its last stage; the release run.
* ``023-chains-around-macros-and-eco-rounds.rst``: the causes of the release run's misses, clock chains around the macros, the egress arrival registers' clock buffer and the top's ECO in rounds; trials on run 022's database; run 023 routed, its first ECO round's markers read, the ECO in three rounds, its sign-off runs (023a and 023b on the second round, 023 on the third), and the bench figures on both levels' routed netlists.
* ``rtl-freeze.rst``: the RTL freeze, with the cluster's synthesized area and outline.
* ``024-view-margins-round.rst``: the top's fourth ECO round, with margins for the cluster views; flat hold met, one scan input left; its sign-off runs (024a failed on the RTL comparison, 024 signed off); the clean-checkout ``make signoff`` at 42f0417 (run 025).
* ``026-clean-checkout-fourth-round.rst``: ``make signoff`` on a clean clone of e607587, with the top's ECO in four rounds: both levels signed off from one build, their DEFs equal to the release run's cluster and run 024's top.
* ``027-cluster-pin-slew-round.rst``: flat timing checks every pin's slew and capacitance limit and measures the cluster budgets in the four contexts; 211 pins over 320 ps across the cluster pins in run 024; pin limits in the hand-off views; trials of a fifth ECO round with repeaters on those nets (027a to 027d), not adopted.
* ``028-cluster-view-limits-rebuild.rst``: pin limits in the cluster views that the top reads and a scan input margin in the cluster's ECO; the cluster signed off (028); the top rebuilt on it, stopped in its first ECO round by three M3 spacing markers at a cluster's edge; both changes on trial, off by default.
* ``029-cluster-edge-keepout.rst``: a keep-out along the clusters' edges in the top's floorplan (on trial behind ``CLUSTER_EDGE_KEEPOUT``): on M2 and M3 it moved the marker to its own border (029a), on the layer along each edge only it left the routed base without a marker at a cluster; the first ECO round's detailed route did not converge and was stopped; the cluster's shift constraints get the function mode's negative minimums, and run 028's cluster signs off with them (029).
* ``030-channel-relief.rst``: the first ECO round's markers read (030p): 63 of 66 in the channel between the cluster rows, where the legaliser had piled the repair buffers left over the clusters and global routing filled M2, M4 and M6 to 83 to 91%; the spread of those buffers alone did not route (030a); with the channel derated as well (on trial behind ``TOP_CHANNEL_RELIEF``) the base and all four ECO rounds routed clean, and sign-off failed on one hoisted register's clock pin slew (030); with the hoist held to 30 um the top signs off on trial, and its flat timing meets setup and hold with 3 slew pins left (030b); the release run's cluster signs off with the new shift constraints (030r).
* ``031-clean-checkout-four-switches.rst``: ``make signoff`` on a clean clone of cd28e46, the four switches of runs 028 to 030 on by default: both levels signed off from one build, their DEFs equal to run 029's cluster and run 030b's top; flat timing meets setup and hold and misses the slew limit on 3 pins, and the hand-off check misses scan input setup by 20.4 ps at SS.
* ``032-cluster-port-buffers-and-view-checks.rst``: twelve ``scan_out`` drivers 33 to 115 um from their pins; moving the port buffers before placement's repair overflowed global route (032a); a BUFx4 at each far pin in the cluster's ECO (on trial behind ``CLUSTER_PORT_BUFFERS``): the cluster signs off and flat timing of run 030b's top with it passes (032); the cluster views' checks measured with the derates as tables over the pin's slew (on trial behind ``CLUSTER_VIEW_CHECKS``): the top's sign-off reads flat timing's scan input setup within 1 ps, and the hand-off check passes at SS and misses at FF on the engine's own views.
* ``034-rtl-mends-clean-build.rst``: the RTL mends (lane count from the package, the lane log's look-ahead search, ports gated with their reset) laid out from a clean clone; the cluster's first sign-off failed on one slow ``scan_en`` branch (034a), its ECO now splits the loads of slow nets, and it signs off (034); the top's first ECO round stopped on the scan-shift removal count, and its second start was left unfinished at the end of the session. Run 033, the earlier RTL with the six switches, was stopped.
* ``035-top-of-mended-rtl.rst``: run 034's build finished: the top's four ECO rounds route clean, and its sign-off fails on recovery at SS behind removal buffers that later rounds raised and on one cluster pin's slew (035a); a fifth round takes three removal buffers out and puts two repeaters on ``u_cluster2/scan_en``, and the top signs off, but the hand-off check misses on ``in_ready``'s early arc and on scan input setup (035b); the early arcs of outputs with two launching registers are moved to the earliest path, the fifth round also moves input buffers to their pins, a sixth repairs hold on its extraction, and both levels sign off with every own check passing (035).
* ``synth-register-names.rst``: the top's synthesis keeps every register's RTL name, and ``rtl`` passes on its netlist.
