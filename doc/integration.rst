Integration notes
=================

``dfa_engine`` is a hard macro of 437.08 x 218.62 um, placed four times on
the chip between the flow classifier and the policy engine. It contains four
placed instances of ``dfa_cluster``. Its signals are routed on M2 to M7, and
its supply mesh on M8 and M9, whose M9 straps are the supply pins. The
ports, fields and protocols are given in the Interface chapter. The figures
below are those of the release run, a complete ``make signoff`` on a clean
checkout of commit fa779c4 with the top's layout of run 022 and the
cluster's of run 021d, with extracted parasitics, unless another run is
named. In the release run ``dfa_cluster`` signs off (SIGNOFF PASS, 30
checks) and ``dfa_engine`` does not (SIGNOFF FAIL, 27 checks passed). The
misses are listed at the end.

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
``in_valid``, ``in_first``, ``in_data``  in     pin register       0.45 ns        +98.4 ps         +10.2 ps
``in_ready``                             out    register           0.45 ns        +303.8 ps        +87.9 ps
``out_ready``                            in     logic into the     0.5 ns         +8.9 ps          +16.2 ps
                                                output register
``out_valid``, ``out_data``              out    register           0.5 ns         +258.4 ps        +42.0 ps
=======================================  =====  =================  =============  ===============  ===============

The budget is the delay outside the engine, counted from the mean clock
arrival at the engine's port registers. The minimum delay outside is 0 for
every port. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs
with a 4 fF load. The slacks are those of the top's sign-off in the
release run.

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
``clk``         663.5 ps              519.2 ps              438.9 ps
``ring_clk``    322.9 ps              239.9 ps              193.2 ps
==============  ====================  ====================  ====================

These are the means over all registers of each clock in the release run
(``make port-clocks``). The budgets count from the register nearest that
mean, which lies within 0.1 ps of it at every corner.

Clock arrival at each interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-clocks`` measures the clock arrival at the port registers of
every interface on each level's routed database, with the sign-off
extraction and the functional constraints, one corner a session. The
figures below are those of the release run, on the top's database of run
022 and the cluster's of run 021d.

An arrival counts from the clock edge at the port and includes the
``BUFx2_ASAP7_75t_R`` driver that the constraints place on each clock port.
In the worst paths of the release run's sign-off at SS that driver takes
11.1 to 13.3 ps on ``clk`` and 17.9 to 25.0 ps on ``ring_clk``. A
register's arrival is the midpoint of its early and late arrival. SRAMs,
clusters and clock gates are left out. The port registers of an interface
are found from the fan-out of its input ports and the fan-in of its output
ports. The top's scan port paths that end on cluster pins (72 in the release
run) are left to the cluster's table. Skew is the latest arrival less the
earliest among the interface's registers, and offset is the largest distance
of one of them from the mean of all registers of the clock. All times are in
ps.

``dfa_engine``, release run, with the means of all registers given above:

=========  ============  ======  =========  =====  =====  =====  =====  ======
interface  clock         corner  registers  min    mean   max    skew   offset
=========  ============  ======  =========  =====  =====  =====  =====  ======
ingress    ``clk``       SS      131        642.1  661.5  675.6  33.5   21.4
ingress    ``clk``       TT      131        501.5  518.0  529.4  28.0   17.7
ingress    ``clk``       FF      131        422.9  438.4  448.6  25.8   16.0
egress     ``clk``       SS      71         647.9  651.0  652.4  4.5    15.6
egress     ``clk``       TT      71         502.6  505.8  507.1  4.5    16.6
egress     ``clk``       FF      71         420.8  424.2  425.5  4.7    18.1
ring       ``ring_clk``  SS      36         319.8  323.2  324.8  5.0    3.1
ring       ``ring_clk``  TT      36         236.8  240.2  241.9  5.1    3.1
ring       ``ring_clk``  FF      36         189.9  193.4  195.2  5.3    3.3
scan       ``clk``       SS      30         642.6  658.1  674.2  31.6   20.9
scan       ``clk``       TT      30         498.4  514.9  528.8  30.4   20.8
scan       ``clk``       FF      30         418.2  435.3  454.3  36.1   20.7
scan       ``ring_clk``  SS      2          322.0  323.4  324.8  2.8    1.9
scan       ``ring_clk``  TT      2          238.9  240.4  241.9  3.0    2.0
scan       ``ring_clk``  FF      2          191.9  193.6  195.2  3.3    2.0
=========  ============  ======  =========  =====  =====  =====  =====  ======

``dfa_cluster``, release run, where the rows of all registers give the mean
from which the cluster's budgets count:

=============  ============  ======  =========  =====  =====  =====  =====  ======
interface      clock         corner  registers  min    mean   max    skew   offset
=============  ============  ======  =========  =====  =====  =====  =====  ======
all registers  ``clk``       SS      5124       349.2  395.4  515.0  165.8  119.7
all registers  ``clk``       TT      5124       246.0  284.0  380.8  134.9  96.8
all registers  ``clk``       FF      5124       189.7  222.8  306.2  116.5  83.4
all registers  ``ring_clk``  SS      100        77.9   80.6   82.7   4.8    2.7
all registers  ``ring_clk``  TT      100        56.1   58.5   60.2   4.1    2.4
all registers  ``ring_clk``  FF      100        43.6   45.8   47.3   3.8    2.3
feed           ``clk``       SS      141        371.1  383.9  400.9  29.8   24.3
feed           ``clk``       TT      141        262.0  272.6  281.3  19.3   22.0
feed           ``clk``       FF      141        202.2  211.8  216.2  14.0   20.6
order          ``clk``       SS      72         370.2  384.5  402.1  32.0   25.2
order          ``clk``       TT      72         261.0  272.1  282.6  21.6   23.0
order          ``clk``       FF      72         201.3  210.7  217.6  16.3   21.5
report         ``clk``       SS      81         370.4  382.2  406.9  36.5   25.0
report         ``clk``       TT      81         261.3  271.0  285.5  24.3   22.7
report         ``clk``       FF      81         201.5  210.4  219.5  17.9   21.3
ring           ``ring_clk``  SS      19         78.0   79.6   81.1   3.1    2.6
ring           ``ring_clk``  TT      19         56.2   57.7   58.8   2.6    2.3
ring           ``ring_clk``  FF      19         43.6   45.2   46.2   2.6    2.2
scan           ``clk``       SS      30         352.7  389.7  430.0  77.3   42.7
scan           ``clk``       TT      30         252.9  280.4  321.4  68.6   37.4
scan           ``clk``       FF      30         197.9  220.3  261.0  63.2   38.2
scan           ``ring_clk``  SS      2          80.9   81.3   81.6   0.8    1.0
scan           ``ring_clk``  TT      2          58.8   58.9   59.1   0.3    0.6
scan           ``ring_clk``  FF      2          46.1   46.1   46.1   0.0    0.3
reset          ``clk``       SS      1          376.0  376.0  376.0  0.0    19.4
reset          ``clk``       TT      1          265.5  265.5  265.5  0.0    18.5
reset          ``clk``       FF      1          205.1  205.1  205.1  0.0    17.7
reset          ``ring_clk``  SS      1          80.5   80.5   80.5   0.0    0.1
reset          ``ring_clk``  TT      1          58.6   58.6   58.6   0.0    0.1
reset          ``ring_clk``  FF      1          46.1   46.1   46.1   0.0    0.3
=============  ============  ======  =========  =====  =====  =====  =====  ======

The specification places port registers within 30 ps of the mean arrival,
and the sign-off checks 50 ps on ``clk``. At the top every interface is
within 21.4 ps at every corner. In the cluster the feed, order, report, ring
and reset registers are within 25.2 ps. The cluster's scan registers stand
up to 42.7 ps from the mean at SS, 37.4 ps at TT and 38.2 ps at FF, which is
over the specification's 30 ps and within the sign-off's 50 ps. The
cluster's sign-off reads its worst port register at SS 42.5 ps from the
mean (``g_lane[1].u_lane.u_words.g_slot[0].word_q[66]`` at 352.7 ps).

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
recovery with 79.3 ps (``rst_n``) and 454.6 ps (``ring_rst_n``) at SS in
the release run. In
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
ports meet their budgets with 2,747 ps of setup slack or more at SS and
14.0 ps of hold slack at FF (release run).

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
``make flat-timing`` on run 015. The flat timing of the release run shows
the same order with a smaller offset on ``clk``. At FF the top's port
registers that face the clusters are clocked at 443.7 ps on average, 21.9 to
43.1 ps after those of the four clusters (400.6 to 421.8 ps), and
``u_cluster0``'s ring port registers at 310.5 ps against 193.2 ps for the
top's ring registers. The early budgets also hold if a later top brings its
port registers to the clusters' arrival, as the specification intends,
because they only ask more of the cluster.

The cluster of the release run is built and signed off against these
minimums. Its own sign-off reads this hold slack on the ports that have a
negative minimum:

==================  ==============  ==============
ports               FF worst        SS worst
==================  ==============  ==============
``feed_req_*``      +12.1 ps        +64.6 ps
``report_*``        +0.8 ps         +29.9 ps
``ring_in_*``       +8.6 ps         +78.5 ps
``ring_rst_n``      +20.8 ps        +103.7 ps
==================  ==============  ==============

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
cluster's first clock loads the contexts of run 015, with the cluster of
run 011, compare with that model as follows:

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
was +3.2 ps at FF in context against +2.2 ps in the cluster's own sign-off
(run 015 and run 011). In the release run's flat timing the hold inside
each cluster is +1.2 ps at FF, as in the cluster's own sign-off.
On ``ring_clk`` the top's wire gives ``u_cluster0`` and ``u_cluster3`` 37.5
to 49.1 ps, above the model, and the ring's internal hold in context is
still +10.7 ps at FF (run 015). The clock pins need no budget of their own,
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
top           14 of 249, 1 of 246           68
each cluster  14 of 341, 1 of 338           100
============  ============================  ==========================

The chains hold 24,648 flops in all (release run). Every scan flop has only
an inverted output, so every flop inverts, and a bit leaves a chain with an
odd number of flops inverted. The reset synchronizers are the only flops
outside the chains. ``scan_en`` also drives the test enable of the clusters'
clock gates.

To shift, the tester holds ``scan_en``, ``test_mode``, ``rst_n`` and
``ring_rst_n`` high and drives the 100 MHz shift clock into ``clk`` and
``ring_clk``. The scan shift simulation of the release run shifts every
chain of the routed netlists of both levels without a mismatch.

Supply
------

The engine has one supply, VDD and VSS. Its pins are the M9 straps of its
mesh, 1.6 um wide, a VDD and a VSS strap 0.4 um apart in every 5.0 um,
across the whole die (87 VDD and 87 VSS shapes in the release run's
abstract). The chip's grid must connect to every one. The mesh layers and
the drop inside the engine are given in the specification, section Supply.

The specification's static IR drop limit of 3% per rail is shared out as
2.0% in the top up to the cluster pins and 1.0% inside a cluster, both with
the supplies ideal at the engine's M9 pins. The engine's own share is
therefore the whole 3%, and no drop is allowed for the chip's grid ahead of
the engine's pins within it. Any drop there must be budgeted at chip level.
The release run reads 1.58% (VDD) and 1.62% (VSS) in the top and 0.54% and
0.57% in the cluster.

The engine draws 319.1 mW at TT on the sustained workload (release run).
This figure and the drop rest on the SRAM power that the specification
gives, so they are estimates.

Views
-----

``dfa_engine`` is handed over as a hard macro with its layout, abstract and
timing views, and as a routed netlist with parasitics and constraints for
flat timing. ``dfa_cluster`` is handed over in the same form.
``make handoff`` builds the views of both levels into
``build/handoff/dfa_engine`` and ``build/handoff/dfa_cluster`` from each
level's routed database (``6_final``) and its sign-off run's extraction.
None of them is kept in the repository. The figures in this section are
from the views of the release run, built from the top's layout of run 022
and the cluster's of run 021d.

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
between the late and early clock-to-output arcs, about 122 ps at SS and
76 ps at FF (``in_ready``).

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
(``dfa_cluster_CORNER.lib``). The cluster's hand-off pair is written by the
same script as the engine's.

The cluster views hold scalar setup and hold checks, written at the
cluster's own input slew of zero and with the capture clock at the late
derate. They therefore read setup at the cluster inputs better than flat
timing does, and the top's sign-off and the engine's views inherit this.
On the scan inputs the difference is about 68 ps at SS, of which about
33 ps is the on-chip variation of the cluster's clock tree that the views
leave out, and about 35 ps comes from the 136 ps slew at the top's pin into
the cluster's first buffer. In the release run the top's sign-off reads
+10.9 ps of setup from ``scan_in[27]`` into ``u_cluster0`` at SS, where
flat timing reads -59.4 ps. Hold out of the clusters reads about 6.8 ps
better in the views than in flat timing, so the top's ECO keeps 10 ps of
hold at FF.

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
ingress    input setup    99.1        98.4        302.3       301.8
ingress    input hold     71.8        71.7        10.2        10.2
ingress    output setup   304.9       303.8       409.5       409.1
ingress    output hold    174.3       173.7       87.6        87.9
egress     input setup    9.4         8.9         209.0       208.6
egress     input hold     61.3        60.7        16.7        16.2
egress     output setup   259.6       258.4       379.2       378.7
egress     output hold    101.1       100.0       42.0        42.0
ring       input setup    2750.5      2747.1      2860.9      2859.0
ring       input hold     55.9        56.2        13.4        14.0
ring       output setup   2776.3      2776.3      2882.8      2883.1
ring       output hold    94.5        90.9        45.1        43.4
scan       input setup    -0.3        10.9        193.7       201.6
scan       input hold     17.3        17.3        7.2         7.1
scan       output setup   42.3        42.1        200.0       200.0
scan       output hold    82.4        82.6        29.2        28.7
=========  =============  ==========  ==========  ==========  ==========

Slacks are in ps, for the views and the top's sign-off of the release run,
and 30 of the 32 figures agree within 5 ps. The two misses are the setup of
the clusters' scan inputs, where the views are the more pessimistic. At SS
the view reads -0.3 ps on ``scan_in[75]``, which the sign-off reads at
+11.7 ps (its worst is +10.9 ps on ``scan_in[27]``), and at FF the view
reads 193.7 ps against 201.6 ps on ``scan_in[75]``. The cause of this
difference was not traced. Both figures are optimistic against flat timing
for the reason given under Timing views. The check reads and times the slow
and fast pairs only, and the cluster's pair was not compared with the
cluster's own sign-off.

Open at hand-off
----------------

These items are open at hand-off, all from the release run unless another
run is named:

=====================================  ====================================================================
item                                   state
=====================================  ====================================================================
top setup                              -23.1 ps at SS on 3 endpoints, from ``u_sequencer.result_slot[0]``
                                       to ``u_egress.arrive_data[43]`` across the die
top data slew                          9 pins over the 320 ps limit at SS, up to 427.8 ps
flat timing                            setup at SS -59.4 ps from ``scan_in[27]`` and -40.5 ps from
                                       ``scan_in[75]`` into scan flops of ``u_cluster0`` and
                                       ``u_cluster3`` (5 endpoints with the top's three setup misses),
                                       and hold -4.0 ps at FF out of the clusters, worst
                                       ``u_cluster2/report_state[25]`` to
                                       ``u_sequencer.reported_state[11][4]`` (12 endpoints, function
                                       and shift mode)
hand-off views                         the slow views read the clusters' scan inputs 11.3 ps below the
                                       sign-off at SS (-0.3 against +10.9 ps) and 8.0 ps below it at FF,
                                       over the 5 ps tolerance
cluster scan port registers            up to 42.7 ps from the mean arrival at SS, against the
                                       specification's 30 ps
cluster scan budgets                   missed late in every context, up to 724.1 ps against 0.4 ns
                                       (``scan_out[14:0]`` of ``u_cluster3``, SS, run 015), because they
                                       stand in series with the engine's own scan budgets
=====================================  ====================================================================

Flat timing counts the top's port budgets from the top's own registers, as
its sign-off does, and joins both levels' parasitics at the cluster pins.
The sign-off misses among these items are listed in the sign-off's pending
list with their run records.
