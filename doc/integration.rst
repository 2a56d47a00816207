Integration notes
=================

``dfa_engine`` is a hard macro of 437.08 x 218.62 um, placed four times on
the chip between the flow classifier and the policy engine. It contains four
placed instances of ``dfa_cluster``. Its signals are routed on M2 to M7, and
its supply mesh on M8 and M9, whose M9 straps are the supply pins. The
ports, fields and protocols are given in the Interface chapter. The figures
below are those of the top's run 015 and the cluster's run 011, with
extracted parasitics. Neither level is signed off yet, and the misses that
touch the boundary are listed at the end.

Pins
----

=========  ===========================================  =====  =========================================
edge       ports                                        layer  place
=========  ===========================================  =====  =========================================
west       ``in_*``, ``clk``, ``rst_n``                 M4     ingress in one group
east       ``out_*``                                    M4     egress in one group
south      ``ring_*``, ``ring_clk``, ``ring_rst_n``     M5     below the west column (x under 85.5 um)
north      ``scan_*``, ``test_mode``                    M5     over the west column, and the scan
                                                               pins of clusters 2 and 3
                                                               (``scan_in[79:48]``,
                                                               ``scan_out[79:48]``) over the
                                                               vertical channel
=========  ===========================================  =====  =========================================

The ingress and egress pins are published to the flow classifier and policy
engine teams in a fixed order, which the floorplan script sets and does not
leave to the pin placer. Both groups stand on M4 at a pitch of 0.096 um, each
bus in index order from south to north with its handshake pins between the
two halves:

========  ====================================================================
group     order from south to north
========  ====================================================================
ingress   ``in_data[0]`` to ``in_data[63]``, ``in_valid``, ``in_first``,
          ``in_ready``, ``in_data[64]`` to ``in_data[127]``
egress    ``out_data[0]`` to ``out_data[31]``, ``out_valid``, ``out_ready``,
          ``out_data[32]`` to ``out_data[63]``
========  ====================================================================

The position of every pin is listed in the pin order section below, which
``make pin-order`` generates from the top's database. Use the positions of
that list, and regenerate it after each new routed top.

Ready and valid at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer happens on a rising ``clk`` edge with valid and ready both high.
Every ingress input is registered at the pin, and ``in_ready`` comes from a
register, so the ingress handshake has no path through the engine in one
cycle. ``out_valid`` and ``out_data`` come from the egress output register.
``out_ready`` is the one input that is not registered at its pin. It selects
the next value of the egress output register in the same cycle, because a
registered copy would let one result be taken twice. ``out_ready`` should
therefore come straight from a register in the policy engine.

=======================================  =====  =================  =============  ===============  ===============
ports                                    dir    inside             outside (max)  setup slack, SS  hold slack, FF
=======================================  =====  =================  =============  ===============  ===============
``in_valid``, ``in_first``, ``in_data``  in     pin register       0.45 ns        +135.9 ps        +4.7 ps
``in_ready``                             out    register           0.45 ns        +344.7 ps        +65.4 ps
``out_ready``                            in     logic into the     0.5 ns         -0.3 ps          +14.8 ps
                                                output register
``out_valid``, ``out_data``              out    register           0.5 ns         +259.7 ps        +53.5 ps
=======================================  =====  =================  =============  ===============  ===============

The budget is the delay outside the engine, counted from the mean clock
arrival at the engine's port registers. The minimum delay outside is 0 for
every port. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs
with a 4 fF load. The slacks are those of the sign-off of run 015.

.. include:: pin_order.rst

Clocks
------

==============  ==============  ===============  ==========================================
port            function        shift            notes
==============  ==============  ===============  ==========================================
``clk``         1.0 GHz         100 MHz          core clock
``ring_clk``    200 MHz         100 MHz          control ring, asynchronous to ``clk``
==============  ==============  ===============  ==========================================

In scan shift the tester drives the same 100 MHz clock into both ports. In
function mode the two clocks are asynchronous, and every crossing between
them is inside the engine.

Every port budget counts from the mean clock arrival at the engine's port
registers. The chip's clock tree must therefore clock the neighbouring
blocks' registers at that arrival, which comes after the clock pin by:

==============  ====================  ====================  ====================
clock           SS                    TT                    FF
==============  ====================  ====================  ====================
``clk``         646.5 ps              506.9 ps              430.2 ps
``ring_clk``    317.1 ps              236.0 ps              190.4 ps
==============  ====================  ====================  ====================

These are the means over all registers of each clock in run 015. The
budgets count from the register nearest that mean, which lies within 0.1 ps
of it at every corner.

Clock arrival at each interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-clocks`` measures the clock arrival at the port registers of
every interface on each level's routed database, with the sign-off
extraction and the functional constraints, one corner a session. The top's
figures are of run 015 and the cluster's of the database of run 006, whose
sign-off run is run 011.

An arrival counts from the clock edge at the port and includes the
``BUFx2_ASAP7_75t_R`` driver that the constraints place on each clock port,
which takes 19.3 to 23.3 ps on ``clk`` and 15.2 to 20.0 ps on ``ring_clk``
at SS. A register's arrival is the midpoint of its early and late arrival.
SRAMs, clusters and clock gates are left out. The port registers of an
interface are found from the fan-out of its input ports and the fan-in of
its output ports. The top's ``scan_in`` bits 16 to 79 end on cluster pins
and are counted in the cluster's table. Skew is the latest arrival less the
earliest among the interface's registers, and offset is the largest distance
of one of them from the mean of all registers of the clock. All times are
in ps.

``dfa_engine``, run 015, with the means of all registers given above:

=========  ============  ======  =========  =====  =====  =====  =====  ======
interface  clock         corner  registers  min    mean   max    skew   offset
=========  ============  ======  =========  =====  =====  =====  =====  ======
ingress    ``clk``       SS      131        607.9  640.1  654.8  47.0   38.6
ingress    ``clk``       TT      131        472.5  501.6  516.1  43.6   34.4
ingress    ``clk``       FF      131        398.0  426.0  440.9  42.9   32.2
egress     ``clk``       SS      71         639.4  641.2  642.5  3.1    7.1
egress     ``clk``       TT      71         494.8  496.8  498.1  3.3    12.1
egress     ``clk``       FF      71         414.2  416.4  417.8  3.6    16.0
ring       ``ring_clk``  SS      36         315.8  317.0  318.3  2.5    1.3
ring       ``ring_clk``  TT      36         234.7  235.9  237.2  2.6    1.3
ring       ``ring_clk``  FF      36         189.0  190.3  191.7  2.7    1.4
scan       ``clk``       SS      30         607.9  640.6  700.3  92.5   53.8
scan       ``clk``       TT      30         472.5  501.6  553.9  81.5   47.0
scan       ``clk``       FF      30         398.0  425.3  473.3  75.3   43.1
scan       ``ring_clk``  SS      2          316.5  316.6  316.7  0.2    0.6
scan       ``ring_clk``  TT      2          235.4  235.6  235.7  0.4    0.6
scan       ``ring_clk``  FF      2          189.7  189.9  190.2  0.4    0.7
=========  ============  ======  =========  =====  =====  =====  =====  ======

``dfa_cluster``, database of run 006, where the rows of all registers give
the mean from which the cluster's budgets count:

=============  ============  ======  =========  =====  =====  =====  =====  ======
interface      clock         corner  registers  min    mean   max    skew   offset
=============  ============  ======  =========  =====  =====  =====  =====  ======
all registers  ``clk``       SS      5124       302.2  352.9  418.1  115.9  65.2
all registers  ``clk``       TT      5124       220.5  259.6  320.6  100.2  61.0
all registers  ``clk``       FF      5124       177.6  210.7  270.0  92.4   59.3
all registers  ``ring_clk``  SS      100        72.1   74.6   77.8   5.6    3.1
all registers  ``ring_clk``  TT      100        52.1   54.7   57.7   5.6    3.0
all registers  ``ring_clk``  FF      100        41.0   43.8   46.8   5.8    3.0
feed           ``clk``       SS      141        336.1  343.3  356.0  19.9   16.8
feed           ``clk``       TT      141        243.0  251.3  262.1  19.1   16.6
feed           ``clk``       FF      141        194.1  203.5  213.4  19.3   16.6
order          ``clk``       SS      72         336.2  343.5  355.8  19.6   16.7
order          ``clk``       TT      72         242.6  251.6  261.9  19.3   17.0
order          ``clk``       FF      72         193.7  203.9  213.2  19.5   17.0
report         ``clk``       SS      81         336.2  345.1  354.4  18.2   16.7
report         ``clk``       TT      81         243.2  252.8  260.9  17.7   16.4
report         ``clk``       FF      81         194.4  205.0  212.6  18.3   16.3
ring           ``ring_clk``  SS      19         72.2   73.8   77.5   5.3    2.9
ring           ``ring_clk``  TT      19         52.5   54.0   57.4   4.9    2.7
ring           ``ring_clk``  FF      19         41.7   43.2   46.5   4.8    2.7
scan           ``clk``       SS      30         323.0  349.1  374.2  51.2   29.9
scan           ``clk``       TT      30         232.0  256.4  277.3  45.3   27.6
scan           ``clk``       FF      30         185.0  207.8  228.2  43.3   25.7
scan           ``ring_clk``  SS      2          74.9   75.6   76.2   1.3    1.6
scan           ``ring_clk``  TT      2          55.0   55.6   56.2   1.2    1.5
scan           ``ring_clk``  FF      2          44.3   44.8   45.4   1.1    1.6
reset          ``clk``       SS      1          340.6  340.6  340.6  0.0    12.3
reset          ``clk``       TT      1          248.4  248.4  248.4  0.0    11.2
reset          ``clk``       FF      1          200.6  200.6  200.6  0.0    10.1
reset          ``ring_clk``  SS      1          75.2   75.2   75.2   0.0    0.6
reset          ``ring_clk``  TT      1          55.3   55.3   55.3   0.0    0.6
reset          ``ring_clk``  FF      1          44.5   44.5   44.5   0.0    0.7
=============  ============  ======  =========  =====  =====  =====  =====  ======

The specification places port registers within 30 ps of the mean arrival,
and the sign-off checks 50 ps on ``clk``. Every cluster interface is within
30 ps. At the top the ingress registers stand up to 38.6 ps from the mean at
SS and the scan registers up to 53.8 ps, the latter at
``u_sequencer.record_offset[13][3]``, which also exceeds the sign-off's
50 ps.

Resets
------

Both resets are active low. Each is synchronized once, at the top, by a
two-flop synchronizer that asserts asynchronously and releases on the
second rising edge of its clock after the pin rises. The clusters receive
each reset one register stage later, and one more at their own input
register. A reset of one domain alone leaves the handshakes between the
domains idle, and no port accepts a transfer while the logic behind it is in
reset. What each reset clears is given in the Interface chapter, section
Resets.

==============  ============  ======================  ==============================================
port            clock         minimum length          first transfer after the release
==============  ============  ======================  ==============================================
``rst_n``       ``clk``       8 ``clk`` cycles        ``in_ready`` rises at the 8th rising edge
                                                      after the first edge that samples ``rst_n``
                                                      high, with the enable set
``ring_rst_n``  ``ring_clk``  4 ``ring_clk`` cycles   the first frame after the release, since a
                                                      node ignores words until the next header
==============  ============  ======================  ==============================================

The minimum lengths cover the synchronizer, the clusters' reset registers
and the deepest reset pipeline of each domain. A shorter reset is not
allowed. Either reset may be asserted alone, at any time, and the two may
overlap in any order.

In function mode the reset pins have no clock budget. Each is bounded by
1.0 ns to its synchronizer and has no hold check, and the release meets
recovery with 194.6 ps (``rst_n``) and 514.8 ps (``ring_rst_n``) at SS. In
scan shift ``test_mode`` bypasses both synchronizers, so each reset pin
drives its flops as a plain input on the shift clock, and the tester holds
both pins high while it shifts.

Port budgets
------------

==============================================  ============  ===============  ===============
ports                                           clock         function (max)   shift (max)
==============================================  ============  ===============  ===============
``in_valid``, ``in_first``, ``in_data``         ``clk``       0.45 ns          4.0 ns
``in_ready``                                    ``clk``       0.45 ns          4.0 ns
``out_ready``                                   ``clk``       0.5 ns           4.0 ns
``out_valid``, ``out_data``                     ``clk``       0.5 ns           4.0 ns
``ring_in_*``, ``ring_out_*``                   ``ring_clk``  2.0 ns           4.0 ns
``scan_in``, ``scan_out``, ``clk`` chains       ``clk``       0.4 ns           4.0 ns
``scan_in``, ``scan_out``, ``ring_clk`` chains  ``ring_clk``  2.0 ns           4.0 ns
``rst_n``, ``ring_rst_n``                       own clock     1.0 ns bound     4.0 ns
``scan_en``, ``test_mode``                      static        held at 0        held at 1
==============================================  ============  ===============  ===============

Each budget is the delay outside the engine in both directions, counted
from the mean arrival of its clock at the engine's port registers, with a
minimum of 0. In shift every port has 40% of the 10 ns period. The ring
ports meet their budgets with 2,755 ps of setup slack or more at SS and
10.1 ps of hold slack at FF (run 015).

Cluster instances
-----------------

The four instances of ``dfa_cluster`` are all placed unmirrored (R0), so one
pin assignment serves all four contexts. In every instance the feed, order
and report pins face west toward the top's logic column (directly for
clusters 0 and 1, through the vertical channel for clusters 2 and 3), the
ring pins face south and the scan pins north. A mirrored instance would
turn its pin edge away from the logic column and need a second assignment.

The cluster's own constraints give each interface this much of the cycle
outside the cluster, counted from the mean arrival of its clock at the
cluster's registers:

====================================================  ============  ==============  ==============  ==============
ports                                                 clock         function (max)  function (min)  shift (max)
====================================================  ============  ==============  ==============  ==============
``feed_valid``, ``feed_lane``, ``feed_data``          ``clk``       0.6 ns          0               4.0 ns
``order_*``, ``rst_n``                                ``clk``       0.6 ns          0               4.0 ns
``feed_req_*``                                        ``clk``       0.6 ns          -25 ps          4.0 ns
``report_*``                                          ``clk``       0.6 ns          -40 ps          4.0 ns
``scan_in[14:0]``, ``scan_out[14:0]``                 ``clk``       0.4 ns          0               4.0 ns
``ring_in_*``, ``ring_rst_n``                         ``ring_clk``  3.0 ns          -40 ps          4.0 ns
``ring_out_*``                                        ``ring_clk``  3.0 ns          0               4.0 ns
``scan_in[15]``, ``scan_out[15]``                     ``ring_clk``  2.0 ns          0               4.0 ns
====================================================  ============  ==============  ==============  ==============

The minimum is 0 for every port in shift. A negative minimum on an output
means that the output must not change until that long after the cluster's
mean arrival, because the sequencer and the bank readers capture on the
top's register tree, which is later than the clusters' registers. On the
ring inputs it means that they may change that long before the mean
arrival, because the top's ring entry register is clocked well ahead of
``u_cluster0``. The three negative minimums are the worst figure of the
four placed contexts below, less 20 ps of margin and rounded down to 5 ps.

Cluster budgets in the four contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets were measured in flat sessions of the sign-off netlist and
parasitics of top run 015 with the cluster of run 011 in all four
instances, in function mode at SS and FF. Every net across a cluster pin
carries one network that joins both levels' parasitics, as in
``make flat-timing``. No make target rebuilds these tables. The SRAM views
are typical only and derated by 10%, so every figure is an estimate.

Each figure is the delay that the cluster's constraints would have to state
for that context, counted from the mean arrival of the instance's own
registers, early and late taken separately. A late figure meets its budget
when it is at most the maximum, and an early figure when it is at least the
minimum. For an input the figures are the latest and earliest arrival at the
pin. For an output they follow from the setup required time at the pin with
30 ps of uncertainty and the hold required time with 8 ps. Arrivals are read
at the first cell inside the cluster on the pin's net, so about 1 ps of wire
is counted on the top's side.

Each cell gives the late and the early figure in ps, for the worst pin of
the interface in that instance:

===============================  ======  ===============  ===============  ===============  ===============  ===========
interface                        corner  ``u_cluster0``   ``u_cluster1``   ``u_cluster2``   ``u_cluster3``   result
===============================  ======  ===============  ===============  ===============  ===============  ===========
``feed_*`` inputs                SS      271.9 / 153.2    224.3 / 103.0    425.7 / 126.8    401.0 / 195.9    meets
``feed_*`` inputs                FF      154.5 / 86.5     133.0 / 45.4     257.5 / 67.6     248.6 / 107.4    meets
``order_*``                      SS      507.3 / 124.1    455.9 / 102.2    443.8 / 124.1    400.0 / 214.0    meets
``order_*``                      FF      291.9 / 62.1     259.8 / 49.8     275.3 / 72.1     251.4 / 120.4    meets
``rst_n``                        SS      313.7 / 257.4    146.5 / 119.8    327.1 / 260.0    396.3 / 320.7    meets
``rst_n``                        FF      173.3 / 147.9    78.7 / 65.5      182.6 / 157.2    231.2 / 199.8    meets
``feed_req_*``                   SS      59.2 / 31.3      78.3 / 31.8      281.9 / 78.1     214.0 / 120.1    meets
``feed_req_*``                   FF      22.7 / 14.4      36.1 / 23.7      207.4 / 60.6     176.1 / -2.0     meets
``report_*``                     SS      167.2 / 10.0     128.2 / 4.7      177.6 / 10.1     243.9 / 49.8     meets
``report_*``                     FF      46.9 / -0.4      41.9 / 7.5       130.9 / 1.5      78.1 / -20.0     meets
``scan_in[14:0]``                SS      624.5 / 110.0    443.5 / 1.6      568.8 / 39.3     623.0 / 111.6    late misses
``scan_in[14:0]``                FF      545.5 / 88.0     426.4 / 5.1      553.5 / 34.5     535.8 / 91.9     late misses
``scan_out[14:0]``               SS      505.0 / 140.3    464.0 / 155.3    599.3 / 221.4    724.1 / 255.7    late misses
``scan_out[14:0]``               FF      479.8 / 82.1     451.1 / 90.0     554.8 / 144.4    630.2 / 153.8    late misses
``ring_in_*``, ``ring_rst_n``    SS      410.2 / 80.1     346.6 / 140.6    374.9 / 205.6    248.6 / 144.8    meets
``ring_in_*``, ``ring_rst_n``    FF      129.7 / -15.3    210.9 / 58.3     242.7 / 119.0    131.2 / 79.0     meets
``ring_out_*``                   SS      429.5 / 247.8    475.2 / 204.0    331.9 / 111.9    568.6 / 170.3    meets
``ring_out_*``                   FF      245.2 / 161.5    286.7 / 146.7    172.4 / 61.4     371.5 / 125.6    meets
``scan_in[15]``                  SS      2106.6 / 89.7    2115.2 / 98.9    2215.6 / 186.7   2224.6 / 187.0   late misses
``scan_in[15]``                  FF      2017.4 / 15.1    2051.1 / 45.6    2177.9 / 158.4   2135.4 / 115.6   late misses
``scan_out[15]``                 SS      2221.4 / 316.8   2069.2 / 149.9   2313.4 / 363.8   2329.3 / 378.0   late misses
``scan_out[15]``                 FF      2177.9 / 232.6   2063.5 / 110.0   2259.6 / 259.9   2236.5 / 241.7   late misses
===============================  ======  ===============  ===============  ===============  ===============  ===========

The early figures below 0 come from the clock arrival and not from the
paths. At FF the top's port registers that face the clusters are clocked at
439.7 ps on average, 30.7 to 78.5 ps after the port registers of the four
clusters (361.2 to 409.0 ps), so the clusters' outputs must hold longer than
a minimum of 0 allows. ``u_cluster0``'s ring port registers are clocked at
325.4 ps against 190.4 ps for the top's ring registers, so the ring inputs
of the first cluster arrive before its clock. These arrivals are from
``make flat-timing`` on run 015. The early budgets also hold if a later top
brings its port registers to the clusters' arrival, as the specification
intends, because they only ask more of the cluster.

The cluster's routed database of run 006 was built against minimums of 0.
Timed alone against the present budgets, it misses hold on these ports,
which the cluster's ECO stage must repair:

==================  ======================  ======================
ports               FF worst, violating     SS worst, violating
==================  ======================  ======================
``feed_req_*``      +13.6 ps, 0 of 9        +68.8 ps, 0 of 9
``report_*``        -4.4 ps, 28 of 81       +42.1 ps, 0 of 81
``ring_in_*``       -32.4 ps, 19 of 19      -11.1 ps, 12 of 19
``ring_rst_n``      -28.7 ps, 1 of 1        +2.4 ps, 0 of 1
==================  ======================  ======================

The scan ports miss their late budgets in every context, because each
cluster scan pin is wired straight to an engine scan port. The engine's
budget (0.4 ns on ``clk``, 2.0 ns on ``ring_clk``) and the cluster's stand
in series with the top's wire between them, so both cannot hold. The scan
rows were also taken while the flat session counted the top's own port
budgets from a cluster register, about 46 ps earlier at SS than the top's
reference, so they are off by about that much. No scan budget is changed
until they are measured again. Shift mode and the TT corner were not
measured.

The top drives every cluster clock pin from a ``BUFx16f_ASAP7_75t_L``,
while the cluster's constraints model a ``BUFx2_ASAP7_75t_R``. At the
cluster's first clock loads the contexts compare with that model as
follows:

==============  ======  ===================================  ===================================
clock pin       corner  own constraints                      four placed contexts
==============  ======  ===================================  ===================================
``clk``         SS      slew 190.3 ps, insertion 284.0 ps    slew 94.0 to 95.4 ps, insertion
                                                             272.3 ps
``clk``         FF      slew 120.6 ps, insertion 176.1 ps    slew 92.4 to 95.4 ps, insertion
                                                             172.9 ps
``ring_clk``    SS      slew 35.1 ps                         slew 12.0 to 49.1 ps
``ring_clk``    FF      slew 17.8 ps                         slew 8.9 to 44.0 ps
==============  ======  ===================================  ===================================

The ``clk`` slews are at the far end of the pin's net (``clkbuf_0_clk``),
and insertion is the mean register arrival less the arrival there. Every
context is faster than the model on ``clk``, and the hold inside a cluster
is +3.2 ps at FF in context against +2.2 ps in the cluster's own sign-off.
On ``ring_clk`` the top's wire gives ``u_cluster0`` and ``u_cluster3``
37.5 to 49.1 ps, above the model, and the ring's internal hold in context
is still +10.7 ps at FF. The clock pins need no budget of their own,
because every port budget counts from the mean register arrival.

Scan
----

``scan_in[79:0]`` and ``scan_out[79:0]`` carry 80 chains. Bits 0 to 15 are
the top's own chains and bits 16c + 16 to 16c + 31 those of cluster c. In
each group of 16, chains 0 to 14 hold ``clk`` flops and chain 15 holds
``ring_clk`` flops, so bits 15, 31, 47, 63 and 79 are ``ring_clk`` chains.

============  ============================  ==========================
level         ``clk`` chains (flops)        ``ring_clk`` chain (flops)
============  ============================  ==========================
top           14 of 246, 1 of 240           68
each cluster  14 of 341, 1 of 338           100
============  ============================  ==========================

The chains hold 24,600 flops in all. Every scan flop has only an inverted
output, so every flop inverts, and a bit leaves a chain with an odd number
of flops inverted. The reset synchronizers are the only flops outside the
chains. ``scan_en`` also drives the test enable of the clusters' clock
gates.

To shift, the tester holds ``scan_en``, ``test_mode``, ``rst_n`` and
``ring_rst_n`` high and drives the 100 MHz shift clock into ``clk`` and
``ring_clk``. The scan shift simulation of run 015 shifts every chain of the
routed netlists of both levels.

Supply
------

The engine has one supply, VDD and VSS. Its pins are the M9 straps of its
mesh, 1.6 um wide, a VDD and a VSS strap 0.4 um apart in every 10.0 um,
across the whole die (43 VDD and 44 VSS shapes). The chip's grid must
connect to every one. The mesh layers and the drop inside the engine are
given in the specification, section Supply.

The specification's static IR drop limit of 3% per rail is shared out as
2.0% in the top up to the cluster pins and 1.0% inside a cluster, both with
the supplies ideal at the engine's M9 pins. The engine's own share is
therefore the whole 3%, and no drop is allowed for the chip's grid ahead of
the engine's pins within it. Any drop there must be budgeted at chip level.

The engine draws 323.1 mW at TT on the sustained workload (run 015). This
figure and the drop rest on the SRAM power that the specification gives,
so they are estimates.

Views
-----

``dfa_engine`` is handed over as a hard macro with its layout, abstract and
timing views, and as a routed netlist with parasitics and constraints for
flat timing. ``dfa_cluster`` is handed over in the same form.
``make handoff`` builds the views of both levels into
``build/handoff/dfa_engine`` and ``build/handoff/dfa_cluster`` from each
level's routed database (``6_final``) and its sign-off run's extraction.
None of them is kept in the repository. The figures in this section are
from the views of top run 015 and of the cluster database of run 006, whose
sign-off run is run 011.

====================  ==============================  ======  ======
view                  file                            corner  mode
====================  ==============================  ======  ======
layout                ``LEVEL.gds``                   n/a     n/a
abstract              ``LEVEL.lef``                   n/a     n/a
routed netlist        ``LEVEL.v``                     n/a     n/a
timing, setup         ``LEVEL_CORNER_late.lib``       each    func
timing, hold          ``LEVEL_CORNER_early.lib``      each    func
parasitics            ``LEVEL_CORNER.spef``           each    n/a
constraints           ``LEVEL_MODE_CORNER.sdc``       each    each
====================  ==============================  ======  ======

LEVEL is ``dfa_engine`` or ``dfa_cluster``, MODE is ``func`` or ``shift``,
and CORNER is one of those below. Every file can also be built on its own,
for example ``make build/handoff/dfa_engine/dfa_engine_slow_late.lib``.

======  ============================  ======================
corner  library corner                sign-off corner
======  ============================  ======================
slow    SS, 0.63 V, 100 C             SS, max RC
fast    FF, 0.77 V, 0 C               FF, min RC
typ     TT, 0.70 V, 25 C              TT, nominal RC
======  ============================  ======================

The other hand-off items are built by their own targets:

===================================  ==============================  ==============================================
item                                 target                          output
===================================  ==============================  ==============================================
pin order                            ``make pin-order``,             ``doc/pin_order.rst``
                                     with ``PIN_ORDER_RUN``
clock arrival at the port registers  ``make port-clocks``            ``build/port_clocks/LEVEL.txt``, and
                                                                     ``LEVEL_CORNER.tsv`` for each corner
flat timing by mode and corner       ``make flat-timing``            ``build/flat_timing/MODE.CORNER.txt``,
                                                                     ``summary.rst``
agreement of views and sign-off      ``make handoff-check``          ``build/view_check/compare.txt``
===================================  ==============================  ==============================================

Layout and abstract
~~~~~~~~~~~~~~~~~~~

``dfa_engine.gds`` is the top's final layout with the cluster's GDS merged
into all four instances. The SRAMs are abstracts without layout, as in the
ASAP7 platform. ``dfa_engine.lef`` obstructs M1 to M9 over the whole
outline, so the chip routes no signal across an engine. ``dfa_cluster.lef``
is the cluster's own abstract, 163 x 103.5 um, with its supply pins on M5.

Timing views
~~~~~~~~~~~~

Each corner has a pair of Liberty views, written in an OpenROAD session of
its own with only that corner's libraries loaded. The late view must be
read for setup analysis and the early view for hold analysis, for example
with ``read_liberty -max dfa_engine_slow_late.lib`` and
``read_liberty -min dfa_engine_slow_early.lib`` in OpenSTA. A tool that
takes one view for each corner must be given the late view. Its hold
figures at the engine's outputs are then optimistic by the difference
between the late and early clock-to-output arcs, about 114 ps at SS and
72 ps at FF (``in_ready``).

The views carry the engine's own on-chip variation, 5% early and late on
cells and nets and 10% on the SRAMs that have only a typical view, as the
sign-off constraints set it. The engine instance must therefore not be
derated again at chip level. The OpenSTA model writer leaves every derate
out, so the routed delays are written as SDF, scaled by the constraints'
derates and read back before each model is written. Setup and hold checks
at the inputs are relative to the engine's ``clk`` and ``ring_clk`` pins
and include the engine's own clock tree. A hold check takes its value from
the early library but needs the late clock arrival, so the early view
carries the hold checks of the late view.

The views have no drivers on their inputs, because the model writer would
count a driver's delay into every arc. Each input has instead the slew that
the constraints' ``BUFx2_ASAP7_75t_R`` driver gives it. An output's
capacitance in the view is the load of the engine's own net behind the pin,
and the delay tables take the total load on that net, the chip's load
included. The views hold the function mode only, and scan shift is timed
flat from the netlist, parasitics and shift constraints.

The engine's views time the clusters by the cluster views that the top was
built and signed off with, from the cluster's flow results
(``dfa_cluster_CORNER.lib``). Those are single nominal views without
derates, of which the top's sign-off derates only the delay arcs. The
cluster's hand-off pair is written by the same script as the engine's.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The parasitics are each level's sign-off extraction, one file for each
corner, copied from ``build/signoff/LEVEL/parasitics`` (or the folders given
as ``TOP_PARASITICS`` and ``CLUSTER_PARASITICS``). The Liberty views are
timed on the same files. ASAP7 has one set of extraction rules, so the three
files hold the same values. ``make handoff`` refuses an extraction older
than the database, and one of another design.

The constraint files are written from the committed constraints of each
mode, in a session of the routed database at one corner. Every port budget
there counts from the register nearest the mean clock arrival, as a
``-reference_pin`` to that register's clock pin. That register differs
between corners, so each corner has its own file. The files read without
any script of the project. The reasons for each exception are given in the
committed constraints only.

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads both pairs of the engine into OpenSTA and into
OpenROAD with the abstract, each in a session of its own, and fails on any
warning or error, on a port that the abstract and the views do not share,
or on a difference between the two views of a pair. It then times one
engine instance by its slow and fast pairs under the engine's functional
constraints, with the chip's registers at the reference register's early
and late arrival from ``make port-clocks``. The worst slack of each
interface must agree with the top's sign-off within 5 ps
(``VIEW_TOLERANCE``). ``make handoff-check-negative`` must see the fast pair
fail against the SS figures.

=========  =============  ==========  ==========  ==========  ==========
interface  check          view, SS    sign-off    view, FF    sign-off
=========  =============  ==========  ==========  ==========  ==========
ingress    input setup    138.4       135.9       329.7       327.5
ingress    input hold     43.4        42.3        4.0         4.7
ingress    output setup   346.0       344.7       435.6       435.5
ingress    output hold    140.1       138.6       65.1        65.4
egress     input setup    0.8         -0.3        196.9       195.8
egress     input hold     45.1        45.0        14.9        14.8
egress     output setup   259.6       259.7       376.2       377.3
egress     output hold    135.1       132.9       54.2        53.5
ring       input setup    2758.3      2755.2      2864.1      2862.7
ring       input hold     43.1        43.1        9.8         10.1
ring       output setup   2839.7      2839.3      2904.4      2904.3
ring       output hold    92.4        88.9        43.6        42.1
scan       input setup    11.5        19.8        218.5       216.7
scan       input hold     -24.3       -23.4       -31.3       -30.5
scan       output setup   -2.1        -1.6        180.4       181.7
scan       output hold    95.6        94.7        38.6        40.0
=========  =============  ==========  ==========  ==========  ==========

Slacks are in ps, for top run 015 and its sign-off run, and 31 of the 32
figures agree within 5 ps. The scan inputs of the clusters miss at SS. The
view is 8.4 ps pessimistic for the interface and 13.9 ps for
``scan_in[27]`` alone (11.5 against 25.4 ps), while the same paths agree
within 2 ps at FF. These ports drive 18.7 fF of wire ahead of their input
buffers, which a Liberty pin can hold only as a capacitance, but the
difference was not traced to its cause. The typical pair was only read, and
the cluster's pair was not compared with the cluster's own sign-off.

Open at hand-off
----------------

These items are open at hand-off, each with the run that shows it:

=====================================  ====================================================================
item                                   state
=====================================  ====================================================================
``out_ready`` budget                   -0.3 ps of setup slack at SS into the egress stage (run 015)
port register offset                   ingress registers up to 38.6 ps and scan registers up to 53.8 ps
                                       from the mean arrival at SS, against the specification's 30 ps, and
                                       the scan figure over the sign-off's 50 ps as well (run 015)
scan ports                             hold -23.5 ps at SS from ``scan_in`` ports (3 endpoints), and output
                                       setup -1.6 ps into ``scan_out[71]`` (run 015)
ring into ``u_cluster0``               hold -33.0 ps at FF from ``u_ring_entry`` into the cluster's ring
                                       inputs, 70 endpoints, in the top's sign-off (run 015)
cluster early budgets                  the cluster's database of run 006 predates them and, timed alone,
                                       misses hold at FF by 32.4 ps on ``ring_in_*``, 28.7 ps on
                                       ``ring_rst_n`` and 4.4 ps on ``report_*``, for its ECO to repair
cluster scan budgets                   missed late in every context, up to 724.1 ps against 0.4 ns
                                       (``scan_out[14:0]`` of ``u_cluster3``, SS), because they stand in
                                       series with the engine's own scan budgets
reset in shift                         removal -7.5 ps at FF at the core reset synchronizer (run 015)
IR drop                                top 4.9% (VDD) and 4.3% (VSS) at the record memory against 2.0%,
                                       3.0% at the southern clusters (run 015)
flat timing                            hold -23.5 ps at SS and -24.9 ps at TT from the ``scan_in`` ports,
                                       -40.5 ps at FF on the ring into ``u_cluster0``, and setup -61.7 ps
                                       at SS into the record memory, as in the top's sign-off
                                       (``make flat-timing`` on the netlists of run 015)
hand-off views                         the slow views read the clusters' scan inputs 8.4 ps below the
                                       sign-off at SS, over the 5 ps tolerance (run 015)
=====================================  ====================================================================

The flat hold of -102.2 ps at SS that the first flat timing of run 015 gave is
withdrawn. That session counted the top's port budgets from a cluster
register and lost the cluster half of the parasitics on the nets across the
cluster pins. Flat timing now counts them from the top's own registers, as
its sign-off does, and joins both levels' parasitics at the cluster pins.
The sign-off misses among these items are listed in the sign-off's pending
list with their run records.
