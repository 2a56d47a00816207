Integration notes
=================

``dfa_engine`` is a hard macro of 437.08 x 218.62 um, placed four times on
the chip between the flow classifier and the policy engine. It contains four
placed instances of ``dfa_cluster``. Its signals are routed on M2 to M7, and
its supply mesh on M8 and M9, whose M9 straps are the supply pins. The
ports, fields and protocols are given in the Interface chapter.

The figures below are those of run 024, with extracted parasitics, unless
another run is named. Run 024 is the routed top of run 023 with a fourth
ECO round, and it contains the cluster of the release run (a complete
``make signoff`` on a clean checkout of commit fa779c4, with the cluster's
layout of run 021d). The top's figures come from the sign-off run of that
database (run 024a) and from ``make flat-timing``, ``make port-clocks`` and
``make handoff-check`` on it. Run 024 did not build or sign off the cluster
again, so the cluster's own figures are those of the release run.

The release run's cluster signs off (SIGNOFF PASS, 30 checks). Run 024a
ends in SIGNOFF FAIL with 26 checks passed. Its one failed check compares
the routed netlist with the RTL and reported 384 registers as different,
all through two registers that it found without a partner. A rerun of that
check alone on the same database passed. The DRC and mutant checks of run
024a ended in an error of the sign-off command before they finished,
because the run's folder was renamed while they ran, so run 024 has no DRC
or mutant result. The last DRC result is run 023's, which passed on the
third round's database, and the fourth round rerouted 410 of its nets. The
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
that list, and regenerate it after each new routed top. The list was
generated from run 023. The fourth ECO round moved no pin, and every pin of
run 024's database has the same shapes and places as in run 023's.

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
``in_valid``, ``in_first``, ``in_data``  in     pin register       0.45 ns        +96.8 ps         +11.3 ps
``in_ready``                             out    register           0.45 ns        +297.7 ps        +89.6 ps
``out_ready``                            in     logic into the     0.5 ns         +25.7 ps         +17.6 ps
                                                output register
``out_valid``, ``out_data``              out    register           0.5 ns         +258.3 ps        +47.3 ps
=======================================  =====  =================  =============  ===============  ===============

The budget is the delay outside the engine, counted from the mean clock
arrival at the engine's port registers. The minimum delay outside is 0 for
every port. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs
with a 4 fF load. The slacks are those of the top's sign-off in run 024
(run 024a).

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
``clk``         656.9 ps              511.9 ps              431.3 ps
``ring_clk``    323.7 ps              240.5 ps              193.5 ps
==============  ====================  ====================  ====================

These are the means over all registers of each clock in run 024
(``make port-clocks``). The budgets count from the register nearest that
mean, which lies within 0.1 ps of it at every corner.

Clock arrival at each interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-clocks`` measures the clock arrival at the port registers of
every interface on each level's routed database, with the sign-off
extraction and the functional constraints, one corner a session. The
figures below are those of run 024 for the top, on its database and the
extraction of run 024a, and of the release run for the cluster, on the
layout of run 021d and that run's extraction. ``make port-clocks`` in run
024 measured the cluster's table again with the same result.

An arrival counts from the clock edge at the port and includes the
``BUFx2_ASAP7_75t_R`` driver that the constraints place on each clock port.
In the worst paths of run 024a's sign-off at SS that driver takes 11.4 to
13.6 ps on ``clk`` and 18.4 to 25.4 ps on ``ring_clk``. A
register's arrival is the midpoint of its early and late arrival. SRAMs,
clusters and clock gates are left out. The port registers of an interface
are found from the fan-out of its input ports and the fan-in of its output
ports. The top's scan port paths that end on cluster pins (72 in run 024)
are left to the cluster's table. Skew is the latest arrival less the
earliest among the interface's registers, and offset is the largest distance
of one of them from the mean of all registers of the clock. All times are in
ps.

``dfa_engine``, run 024, with the means of all registers given above:

=========  ============  ======  =========  =====  =====  =====  =====  ======
interface  clock         corner  registers  min    mean   max    skew   offset
=========  ============  ======  =========  =====  =====  =====  =====  ======
ingress    ``clk``       SS      131        634.9  653.8  669.9  35.0   22.0
ingress    ``clk``       TT      131        494.4  510.7  523.5  29.0   17.5
ingress    ``clk``       FF      131        416.0  431.3  442.6  26.6   15.3
egress     ``clk``       SS      71         645.1  649.6  651.4  6.4    11.8
egress     ``clk``       TT      71         499.8  504.5  506.3  6.4    12.1
egress     ``clk``       FF      71         418.1  422.9  424.7  6.6    13.2
ring       ``ring_clk``  SS      36         320.6  323.9  325.3  4.7    3.1
ring       ``ring_clk``  TT      36         237.3  240.6  242.1  4.8    3.2
ring       ``ring_clk``  FF      36         190.3  193.7  195.3  5.0    3.2
scan       ``clk``       SS      30         635.0  650.7  668.5  33.4   21.9
scan       ``clk``       TT      30         492.4  506.7  521.9  29.6   19.5
scan       ``clk``       FF      30         412.2  426.6  441.0  28.7   19.1
scan       ``ring_clk``  SS      2          322.7  323.9  325.1  2.4    1.4
scan       ``ring_clk``  TT      2          239.3  240.6  241.9  2.6    1.4
scan       ``ring_clk``  FF      2          192.2  193.6  195.0  2.8    1.5
=========  ============  ======  =========  =====  =====  =====  =====  ======

``dfa_cluster``, release run (the cluster of run 024), where the rows of
all registers give the mean from which the cluster's budgets count:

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
within 22.0 ps at every corner (run 024). In the cluster the feed, order,
report, ring and reset registers are within 25.2 ps. The cluster's scan
registers stand up to 42.7 ps from the mean at SS, 37.4 ps at TT and 38.2
ps at FF, which is over the specification's 30 ps and within the sign-off's
50 ps. The cluster's sign-off in the release run reads its worst port
register at SS 42.5 ps from the mean
(``g_lane[1].u_lane.u_words.g_slot[0].word_q[66]`` at 352.7 ps).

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
recovery with 88.4 ps (``rst_n``) and 460.7 ps (``ring_rst_n``) at SS in
run 024a. In scan shift ``test_mode`` bypasses both synchronizers, so each
reset pin drives its flops as a plain input on the shift clock, and the
tester holds both pins high while it shifts.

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
ports meet their budgets with 2,743 ps of setup slack or more at SS and
14.4 ps of hold slack at FF (run 024a).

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
``make flat-timing`` on run 015. The flat timing of run 024 shows the same
order with a smaller offset on ``clk``. At FF the top's port registers that
face the clusters are clocked at 435.8 ps on average, 16.7 to 39.9 ps after
those of the four clusters (395.9 to 419.2 ps), and ``u_cluster0``'s ring
port registers at 343.1 ps against 193.5 ps for the top's ring registers.
The early budgets also hold if a later top brings its port registers to the
clusters' arrival, as the specification intends, because they only ask
more of the cluster.

The cluster of the release run, which run 024 contains, is built and signed
off against these minimums. Its own sign-off in the release run reads this
hold slack on the ports that have a negative minimum:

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
(run 015 and run 011). In run 024's flat timing the hold inside each
cluster is +1.2 ps at FF, as in the cluster's own sign-off.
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

The chains hold 24,648 flops in all (release run). The ECO rounds of runs
023 and 024 add no flops, and run 024's top holds the same 3,804 registers
as the release run's. Every scan flop has only an inverted output, so every
flop inverts, and a bit leaves a chain with an odd number of flops
inverted. The reset synchronizers are the only flops
outside the chains. ``scan_en`` also drives the test enable of the clusters'
clock gates.

To shift, the tester holds ``scan_en``, ``test_mode``, ``rst_n`` and
``ring_rst_n`` high and drives the 100 MHz shift clock into ``clk`` and
``ring_clk``. The scan shift simulation of the release run shifts every
chain of the routed netlists of both levels without a mismatch. It was not
run on run 024's netlist, in which the fourth ECO round added 203 hold
buffers and moved the input buffer of ``scan_in[75]`` to its pin.

Supply
------

The engine has one supply, VDD and VSS. Its pins are the M9 straps of its
mesh, 1.6 um wide, a VDD and a VSS strap 0.4 um apart in every 5.0 um,
across the whole die (87 VDD and 87 VSS shapes in run 024's database, as
its sign-off reads them). The chip's grid must connect to every one. The
mesh layers and the drop inside the engine are given in the specification,
section Supply.

The specification's static IR drop limit of 3% per rail is shared out as
2.0% in the top up to the cluster pins and 1.0% inside a cluster, both with
the supplies ideal at the engine's M9 pins. The engine's own share is
therefore the whole 3%, and no drop is allowed for the chip's grid ahead of
the engine's pins within it. Any drop there must be budgeted at chip level.
Run 024a reads 1.58% (VDD) and 1.62% (VSS) in the top, and the release
run's cluster sign-off 0.54% and 0.57% in the cluster.

The engine draws 319.0 mW at TT on the sustained workload (run 024a), with
each cluster counted at the 66.89 mW of its own sign-off in the release
run. This figure and the drop rest on the SRAM power that the specification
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
from the slow and fast views of run 024, built from its routed top and the
extraction of run 024a, with the release run's cluster views in all four
instances. For run 024 only those two pairs were built, with their
parasitics and functional constraints. The abstract that
``make handoff-check`` read was built from run 023's database, whose pins
run 024 keeps unchanged.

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
76 ps at FF (``in_ready``, run 024).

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
In the release run the difference on the scan inputs was about 68 ps at SS.
About 33 ps of it is the on-chip variation of the cluster's clock tree that
the views leave out, and about 35 ps comes from the 136 ps slew at the
top's pin into the cluster's first buffer. Hold out of the clusters read
about 6.8 ps better in the views than in flat timing.

The top's ECO keeps 5 ps of hold at FF. Its fourth round, in run 024,
repairs with two margins for the views, which it takes back before it
writes the database and its constraints. The 60 ``clk`` scan ports whose
paths reach a cluster get 70 ps more input delay, and the 939 registers
that capture from a cluster's outputs get 16 ps of hold uncertainty in
place of 8. In run 024 the top's sign-off reads +34.9 ps of setup from
``scan_in[27]`` into ``u_cluster0`` at SS, where flat timing reads -27.2 ps,
and flat timing reads +6.5 ps of hold out of the clusters at FF.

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
ingress    input setup    97.7        96.8        302.4       302.7
ingress    input hold     76.4        76.4        10.7        11.3
ingress    output setup   298.6       297.7       406.4       404.8
ingress    output hold    176.4       175.7       90.4        89.6
egress     input setup    26.2        25.7        210.6       211.3
egress     input hold     67.8        67.4        17.1        17.6
egress     output setup   259.6       258.3       376.7       375.0
egress     output hold    102.6       101.5       48.2        47.3
ring       input setup    2746.3      2743.0      2858.7      2856.8
ring       input hold     56.0        56.4        13.5        14.4
ring       output setup   2772.3      2772.2      2881.2      2881.6
ring       output hold    96.1        92.5        46.2        44.3
scan       input setup    30.4        34.9        213.8       220.6
scan       input hold     13.9        13.2        2.8         3.1
scan       output setup   41.5        41.3        179.8       178.7
scan       output hold    80.0        80.0        33.4        32.2
=========  =============  ==========  ==========  ==========  ==========

Slacks are in ps, for the views and the top's sign-off of run 024 (run
024a), and 31 of the 32 figures agree within 5 ps. The one miss is the
setup of the clusters' scan inputs at FF, where the view reads 213.8 ps on
``scan_in[27]`` against 220.6 ps in the sign-off, 6.8 ps more pessimistic.
At SS the same check reads 30.4 ps against 34.9 ps, within the tolerance.
In the release run the views read this check 11.3 ps below the sign-off at
SS and 8.0 ps below it at FF. The cause of this difference was not traced.
Both view figures are optimistic against flat timing, which reads -27.2 ps
at SS and 180.4 ps at FF on ``scan_in[27]`` in run 024, for the reason
given under Timing views. The check reads and times the slow and fast
pairs only, and the cluster's pair was not compared with the cluster's own
sign-off.

Open at hand-off
----------------

These items are open at hand-off, all from run 024 unless another run is
named:

=====================================  ====================================================================
item                                   state
=====================================  ====================================================================
top sign-off                           SIGNOFF FAIL in run 024a on the comparison of the routed netlist
                                       with the RTL, which passed when run again alone. DRC and mutants
                                       have no result for run 024, since both ended in an error of the
                                       sign-off command.
flat timing                            setup -27.2 ps at SS in function mode on one endpoint, from
                                       ``scan_in[27]`` to the SI pin of
                                       ``g_lane[3].u_lane.u_log.g_entry[56].state_q[3]`` in
                                       ``u_cluster0``
hand-off views                         the fast views read the clusters' scan input setup 6.8 ps below
                                       the sign-off at FF (213.8 against 220.6 ps on ``scan_in[27]``),
                                       over the 5 ps tolerance
cluster scan port registers            up to 42.7 ps from the mean arrival at SS, against the
                                       specification's 30 ps (release run)
cluster scan budgets                   missed late in every context, up to 724.1 ps against 0.4 ns
                                       (``scan_out[14:0]`` of ``u_cluster3``, SS, run 015), because they
                                       stand in series with the engine's own scan budgets
=====================================  ====================================================================

The release run's misses in the top's setup and data slew are closed. Run
024a reads +25.7 ps of setup at SS and a worst data slew of 304.4 ps at SS
against the 320 ps limit. Flat timing of run 024 meets hold at every corner
in both modes (+1.2 ps at FF in function mode and +0.7 ps in shift), where
the release run missed it by 4.0 ps out of the clusters.

Flat timing counts the top's port budgets from the top's own registers, as
its sign-off does, and joins both levels' parasitics at the cluster pins.
The sign-off misses among these items are listed in the sign-off's pending
list with their run records.
