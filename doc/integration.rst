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
ports                                                 clock         function (max)  minimum         shift (max)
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

The minimum is the same in both modes; until run 029 it was 0 for every
port in shift, and the shift constraints now carry the function mode's
three negative minimums too, since the engine's registers that capture
these outputs and drive the ring inputs are clocked in shift as in
function. A negative minimum on an output
means that the output must not change until that long after the cluster's
mean arrival, because the sequencer and the bank readers capture on the
top's register tree, which is later than the clusters' registers. On the
ring inputs it means that they may change that long before the mean
arrival, because the top's ring entry register is clocked well ahead of
``u_cluster0``. The three negative minimums were set from the worst early
figure of the four placed contexts of run 015, less 20 ps of margin and
rounded down to 5 ps. In run 024's contexts below the worst early figures
are +16.8 ps on ``feed_req_*``, -9.5 ps on ``report_*`` and -26.6 ps on
``ring_in_*``, all at FF and all above their minimums.

Cluster budgets in the four contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` measures these budgets in every session, function
and scan shift at SS, FF and TT, on the sign-off netlists and extractions
of both levels, with one network for every net across a cluster pin
(``scripts/context_budgets.tcl``), and joins them into
``build/flat_timing/budgets.rst`` (``scripts/context_budgets_table.py``).
The tables below are that file's for run 024's databases, the top's fourth
ECO round with the release run's cluster in all four instances
(``runs/027-cluster-pin-slew-round.rst``). The SRAM views are typical only
and derated by 10%, so every figure is an estimate.

Each figure is the delay that the cluster's constraints would have to state
for that context, counted as they count it: from the clock arrival at the
instance's own registers (SRAMs and clock gates left out). A budget with a
reference pin takes that pin's late arrival where the data is late and its
early arrival where the capture is early, so each figure counts from the
mean of the same side over the instance's registers. For an input the
figures are the latest and earliest data arrival at the first cells inside
the instance on the pin's net. For an output they follow from the setup
required time at the cluster's driver of the pin, with the period and 30 ps
of uncertainty, and from the hold required time with 8 ps. A late figure
meets its budget when it is at most the maximum, and an early figure when
it is at least the minimum.

Function mode, late / early figure of the worst port of each interface in
each instance, in ps, against the cluster's budget (max / min):

==================  ======  ==============  ==============  ==============  ==============  ==========  ===========
interface           corner  ``u_cluster0``  ``u_cluster1``  ``u_cluster2``  ``u_cluster3``  budget      result
==================  ======  ==============  ==============  ==============  ==============  ==========  ===========
``feed_*``          SS      211.6 / 97.1    176.8 / 74.8    487.4 / 147.3   513.2 / 143.1   600 / 0     meets
``feed_*``          FF      128.6 / 65.3    110.1 / 36.8    344.9 / 98.6    425.9 / 97.4    600 / 0     meets
``feed_*``          TT      152.9 / 76.2    132.6 / 50.0    397.8 / 116.2   456.1 / 113.5   600 / 0     meets
``order_*``         SS      325.2 / 69.8    320.2 / 87.2    519.4 / 209.9   448.6 / 142.9   600 / 0     meets
``order_*``         FF      196.0 / 52.2    186.8 / 50.1    394.3 / 145.7   342.6 / 93.7    600 / 0     meets
``order_*``         TT      241.5 / 58.2    233.6 / 62.7    431.3 / 171.9   380.7 / 111.1   600 / 0     meets
``rst_n``           SS      261.4 / 206.4   116.7 / 85.5    338.4 / 270.8   330.7 / 263.0   600 / 0     meets
``rst_n``           FF      156.1 / 133.0   58.4 / 45.1     205.7 / 176.9   206.3 / 176.5   600 / 0     meets
``rst_n``           TT      190.6 / 158.9   77.2 / 58.1     248.6 / 211.5   246.3 / 208.4   600 / 0     meets
``feed_req_*``      SS      126.1 / 47.5    106.2 / 51.3    355.3 / 100.8   296.7 / 75.9    600 / -25   meets
``feed_req_*``      FF      47.3 / 16.8     50.1 / 28.6     255.7 / 32.0    202.1 / 30.9    600 / -25   meets
``feed_req_*``      TT      69.2 / 30.4     70.5 / 38.5     298.4 / 58.1    231.7 / 50.4    600 / -25   meets
``report_*``        SS      118.7 / 23.0    204.2 / 26.4    292.2 / 60.6    349.2 / 62.6    600 / -40   meets
``report_*``        FF      38.4 / -9.5     69.6 / -5.9     195.0 / 12.3    245.6 / 28.0    600 / -40   meets
``report_*``        TT      67.6 / 6.2      111.4 / 7.9     228.7 / 39.5    285.5 / 43.1    600 / -40   meets
``scan_in[14:0]``   SS      568.3 / 60.1    444.5 / 15.5    475.7 / 41.9    580.7 / 61.6    400 / 0     late misses
``scan_in[14:0]``   FF      519.4 / 53.5    432.6 / 12.3    457.4 / 33.4    534.9 / 61.5    400 / 0     late misses
``scan_in[14:0]``   TT      531.6 / 54.0    436.1 / 11.2    463.8 / 34.8    547.3 / 59.9    400 / 0     late misses
``scan_out[14:0]``  SS      589.6 / 179.7   506.7 / 135.1   509.5 / 103.4   571.8 / 151.1   400 / 0     late misses
``scan_out[14:0]``  FF      539.4 / 96.7    489.0 / 76.4    494.0 / 51.9    539.7 / 81.1    400 / 0     late misses
``scan_out[14:0]``  TT      563.1 / 129.6   498.8 / 100.2   502.7 / 72.5    554.0 / 108.2   400 / 0     late misses
``ring_in_*``       SS      413.2 / 74.9    315.5 / 200.7   400.4 / 210.9   237.0 / 150.2   3000 / -40  meets
``ring_in_*``       FF      130.1 / -26.6   193.1 / 126.3   294.7 / 137.5   130.5 / 84.2    3000 / -40  meets
``ring_in_*``       TT      231.7 / 11.2    234.6 / 154.8   331.9 / 164.3   167.7 / 109.0   3000 / -40  meets
``ring_rst_n``      SS      71.7 / 49.2     134.2 / 104.2   255.4 / 210.5   255.2 / 210.1   3000 / -40  meets
``ring_rst_n``      FF      14.5 / 9.4      75.4 / 63.2     192.4 / 167.5   191.9 / 167.1   3000 / -40  meets
``ring_rst_n``      TT      34.5 / 23.6     97.4 / 79.0     215.5 / 183.8   215.1 / 183.3   3000 / -40  meets
``ring_out_*``      SS      513.2 / 261.4   573.6 / 282.8   438.4 / 205.9   635.4 / 262.2   3000 / 0    meets
``ring_out_*``      FF      288.8 / 160.1   356.8 / 177.9   219.1 / 106.1   384.1 / 181.9   3000 / 0    meets
``ring_out_*``      TT      372.4 / 198.7   424.2 / 218.2   297.5 / 142.0   474.8 / 213.1   3000 / 0    meets
``scan_in[15]``     SS      2253.8 / 210.7  2235.5 / 173.9  2248.8 / 186.0  2223.1 / 195.8  2000 / 0    late misses
``scan_in[15]``     FF      2053.4 / 44.6   2056.0 / 44.1   2072.8 / 59.2   2068.0 / 58.9   2000 / 0    late misses
``scan_in[15]``     TT      2123.0 / 103.1  2119.7 / 92.7   2135.1 / 106.5  2123.4 / 109.6  2000 / 0    late misses
``scan_out[15]``    SS      2319.2 / 407.5  2155.7 / 250.7  2149.1 / 241.0  2194.3 / 285.5  2000 / 0    late misses
``scan_out[15]``    FF      2276.6 / 319.2  2136.4 / 190.4  2126.7 / 177.4  2160.6 / 207.5  2000 / 0    late misses
``scan_out[15]``    TT      2297.1 / 355.0  2143.8 / 211.6  2135.6 / 200.3  2173.6 / 235.6  2000 / 0    late misses
==================  ======  ==============  ==============  ==============  ==============  ==========  ===========

Every figure meets its budget except the scan ports' late figures, in every
context and at every corner: each cluster scan pin is wired straight to an
engine scan port, and the engine's budget (0.4 ns on ``clk``, 2.0 ns on
``ring_clk``) and the cluster's stand in series with the top's wire between
them, so both cannot hold. Flat timing meets setup on all of them but one,
``scan_in[27]`` into ``u_cluster0`` (-27.2 ps at SS), whose cluster-side
path to its chain head takes 323 ps after its first buffer. In scan shift
the same scan figures miss the 4.0 ns budgets by up to 319 ps, and the
early figures of ``report_*`` (-9.5 ps) and ``ring_in_*`` (-26.6 ps) at FF
missed the shift constraints' minimum of 0, which lacked the function
mode's negative minimums; flat hold in shift is met (+0.7 ps at FF). The
shift constraints now carry those minimums (run 029), which both figures
are above; flat timing has not been run again since.

The transition at the first cells inside each instance on its input pins,
worst of each interface, in ps, function mode:

=================  ======  ==============  ==============  ==============  ==============
interface          corner  ``u_cluster0``  ``u_cluster1``  ``u_cluster2``  ``u_cluster3``
=================  ======  ==============  ==============  ==============  ==============
``feed_*``         SS      253.1           237.9           855.9           1112.1
``feed_*``         FF      113.4           106.7           778.6           1030.7
``feed_*``         TT      161.4           151.7           805.7           1059.1
``order_*``        SS      283.0           297.0           717.5           724.1
``order_*``        FF      175.9           196.5           643.7           658.2
``order_*``        TT      210.4           228.2           664.9           680.9
``rst_n``          SS      235.5           130.8           325.5           328.4
``rst_n``          FF      169.0           68.6            226.6           230.5
``rst_n``          TT      189.9           88.9            257.4           260.9
``scan_in[14:0]``  SS      210.3           74.4            76.8            106.8
``scan_in[14:0]``  FF      193.3           41.4            43.3            102.2
``scan_in[14:0]``  TT      199.0           52.4            54.5            103.4
``ring_in_*``      SS      123.7           316.8           682.0           214.7
``ring_in_*``      FF      62.1            228.3           597.1           148.6
``ring_in_*``      TT      82.6            256.0           627.1           169.5
``ring_rst_n``     SS      441.1           483.7           746.5           742.7
``ring_rst_n``     FF      364.4           409.6           684.5           680.5
``ring_rst_n``     TT      389.9           434.4           705.1           701.3
``scan_in[15]``    SS      201.7           80.8            86.5            30.5
``scan_in[15]``    FF      122.7           39.2            40.7            14.3
``scan_in[15]``    TT      147.5           53.1            56.1            19.7
=================  ======  ==============  ==============  ==============  ==============

The cells' limit is 320 ps. The nets into ``u_cluster2`` and ``u_cluster3``,
which run through the channel between the cluster rows and the vertical
channel from the west column, exceed it on ``feed_*``, ``order_*``, the
resets and ``ring_in_*``; neither level's sign-off sees them (see Timing
views and Open at hand-off).

The clock pins, transition at their first cells inside / insertion from
there to the mean register arrival (late), in ps, function mode:

============  ======  ==============  ==============  ==============  ==============
clock pin     corner  ``u_cluster0``  ``u_cluster1``  ``u_cluster2``  ``u_cluster3``
============  ======  ==============  ==============  ==============  ==============
``clk``       SS      87.6 / 333.5    87.5 / 333.4    86.8 / 333.3    87.6 / 333.4
``clk``       FF      84.3 / 191.9    84.5 / 191.9    83.8 / 191.8    84.4 / 191.9
``clk``       TT      85.1 / 244.1    85.1 / 244.0    84.5 / 244.0    85.1 / 244.1
``ring_clk``  SS      36.4 / 80.2     11.0 / 72.2     10.3 / 72.0     23.4 / 76.2
``ring_clk``  FF      32.0 / 48.3     7.1 / 42.8      6.5 / 42.7      19.5 / 45.9
``ring_clk``  TT      33.2 / 60.3     8.1 / 53.5      7.6 / 53.4      20.6 / 57.2
============  ======  ==============  ==============  ==============  ==============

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

The top drives every cluster clock pin from a ``BUFx16f_ASAP7_75t_L``,
while the cluster's constraints model a ``BUFx2_ASAP7_75t_R``. In the four
placed contexts the ``clk`` pins see 86.8 to 87.6 ps of transition at SS at
their first cells, within 1 ps of each other, and 333 ps of insertion from
there to the registers' mean late arrival; the ``ring_clk`` pins see 10.3 to
36.4 ps, the most at ``u_cluster0``, the ring's first cluster. The hold
inside each cluster is +1.2 ps at FF in flat timing of run 024, as in the
cluster's own sign-off, and +22.3 ps at SS. The clock pins need no budget of
their own, because every port budget counts from the mean register arrival.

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
instances. Run 026's ``make signoff`` built every view of both levels from
a clean checkout on the same database, before the views carried pin
limits; the engine's three pairs with pin limits were built on run 024's
database for run 027, and read and time as the pairs without them.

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
cluster budgets in context           ``make flat-timing``            ``build/flat_timing/budgets.rst``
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

Each view gives its pins the limits that the model writer leaves out
(``flow/lib/view_limits.py``). Every data input carries ``max_transition``
of 288 ps, the cell library's 320 ps less 10% for the wire from the pin to
the first cell inside; clock inputs carry none, since the clock tree's own
checks stand there. Every output that has an arc carries
``max_capacitance``, the load at which the worst of its own rise and fall
transition tables reaches 288 ps, or the end of the tables' range where
they stay under it (about 49 fF at SS on the engine's outputs). The one
tied output, ``out_data[23]``, has no arc and no limit. A chip that
instantiates the engine therefore checks the slew at the engine's pins and
the load on its outputs.

The cluster views that the top is built and signed off with carry the same
limits (``CLUSTER_VIEW_LIMITS``, on by default since run 031), so the top's
repair buffers the nets across the cluster pins and its sign-off checks the
slew at those pins. Neither level's sign-off sees such a net whole, from a
driver inside one level to a load in the other, so ``make flat-timing``
checks every pin's transition and capacitance limit across both levels
(see Open at hand-off). Run 026's layout, built on views without the
limits, had 211 pins over the limit there.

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

Run 032 measured both effects and fixes them on trial
(``CLUSTER_VIEW_CHECKS=1``, off by default). OpenSTA's model writer leaves
every derate out: the cluster's views written with and without its 5% of
on-chip variation were the same file. ``flow/lib/view_checks.tcl`` measures
each data input's setup and hold checks with the timer, with the
constraints' derates, at input transitions of 0, 40, 80, 160 and 320 ps, and
writes them as tables over the data pin's transition; a last pass without
derates must reproduce the model writer's 960 checks within 0.05 ps. With
such views of run 029's cluster, the engine's sign-off reads the scan input
setup that flat timing reads within 1 ps on the ports probed (82.7 against
83.5 ps on ``scan_in[30]`` at SS, 287.2 against 286.8 ps on ``scan_in[71]``
at FF), where it read 51 ps better before. The top is not yet built on
them.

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

These items are open at hand-off, all from run 031's databases (the layout
that ``make`` builds, equal to run 030b's) unless another run is named:

=====================================  ====================================================================
item                                   state
=====================================  ====================================================================
slew across the cluster pins           flat timing reads 3 pins over the cell library's 320 ps at SS (2 at
                                       FF), each the first pin after a cluster's ``scan_out[10]``, worst
                                       442.3 ps at ``output405/A``: that output's BUFx2 stands 80 um from
                                       its pin inside the cluster. Run 024's layout had 211 such pins. A
                                       BUFx4 at each far output pin in the cluster's ECO (run 032, on
                                       trial) leaves none in flat timing of run 030b's top
hand-off views                         the slow views read the clusters' scan input setup 20.4 ps below
                                       the sign-off at SS (134.7 against 155.1 ps on ``scan_in[71]``) and
                                       the fast views 12.7 ps at FF, over the 5 ps tolerance; with the
                                       cluster views' checks of run 032 (on trial) the sign-off reads flat
                                       timing's figures and the engine's fast views stay 13.4 ps below
top sign-off                           signed off (run 031); the RTL comparison failed once on run 024's
                                       layout (run 024a) and passed when run again, cause not found
cluster scan port registers            up to 42.7 ps from the mean arrival at SS, against the
                                       specification's 30 ps (release run)
cluster scan budgets                   missed late in every context, up to 589.6 ps against 0.4 ns
                                       (``scan_out[14:0]`` of ``u_cluster0``, SS, run 024), because they
                                       stand in series with the engine's own scan budgets
=====================================  ====================================================================

Flat timing of run 031 meets setup (+20.6 ps at SS) and hold (+1.2 ps at
FF) in both modes. The cluster's shift constraints carry the function
mode's -40 ps minimums (run 029), met flat on run 030b's layout
(``report_*`` -7.6 ps, ``ring_in_*`` -24.4 ps).

The release run's misses in the top's setup and data slew are closed. Run
031 reads +27.5 ps of setup at SS and a worst data slew of 281.5 ps at SS
against the views' 288 ps at ``u_cluster0/scan_in[0]``, on the pins that
the top's sign-off checks.

Flat timing counts the top's port budgets from the top's own registers, as
its sign-off does, joins both levels' parasitics at the cluster pins, and
checks every pin's transition and capacitance limit.
The sign-off misses among these items are listed in the sign-off's pending
list with their run records.
