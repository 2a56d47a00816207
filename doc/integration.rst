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
                                                               inputs of cluster 3 over the vertical
                                                               channel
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

===================================  =====  =================  =============  ===============  ===============
ports                                dir    inside             outside (max)  setup slack, SS  hold slack, FF
===================================  =====  =================  =============  ===============  ===============
``in_valid``, ``in_first``,          in     pin register       0.45 ns        +135.9 ps        +4.7 ps
``in_data``
``in_ready``                         out    register           0.45 ns        +344.7 ps        +65.4 ps
``out_ready``                        in     logic into the     0.5 ns         -0.3 ps          +14.8 ps
                                            output register
``out_valid``, ``out_data``          out    register           0.5 ns         +259.7 ps        +53.5 ps
===================================  =====  =================  =============  ===============  ===============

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

These are the means over all registers of each clock, which the sign-off
of run 015 takes as the port budgets' reference point. At SS the ``clk``
registers lie between 597.1 and 762.7 ps, and one port register stands
53.8 ps from the mean.

Clock arrival at each interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay and skew at the port registers of each interface, for
each corner, are measured on the routed databases of both levels by
``make port-clocks``. Its tables go in this section.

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

=======================================  ============  ===============  ===============
ports                                    clock         function (max)   shift (max)
=======================================  ============  ===============  ===============
``in_valid``, ``in_first``, ``in_data``  ``clk``       0.45 ns          4.0 ns
``in_ready``                             ``clk``       0.45 ns          4.0 ns
``out_ready``                            ``clk``       0.5 ns           4.0 ns
``out_valid``, ``out_data``              ``clk``       0.5 ns           4.0 ns
``ring_in_*``, ``ring_out_*``            ``ring_clk``  2.0 ns           4.0 ns
``scan_in``, ``scan_out``, ``clk``       ``clk``       0.4 ns           4.0 ns
chains
``scan_in``, ``scan_out``, ``ring_clk``  ``ring_clk``  2.0 ns           4.0 ns
chains
``rst_n``, ``ring_rst_n``                own clock     1.0 ns bound     4.0 ns
``scan_en``, ``test_mode``               static        held at 0        held at 1
=======================================  ============  ===============  ===============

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
outside the cluster, counted from the mean arrival at the cluster's port
registers, with a minimum of 0:

=====================================================  ============  ===============
ports                                                  clock         function (max)
=====================================================  ============  ===============
``feed_*``, ``order_*``, ``report_*``, ``rst_n``       ``clk``       0.6 ns
``ring_in_*``, ``ring_out_*``, ``ring_rst_n``          ``ring_clk``  3.0 ns
``scan_in``, ``scan_out``                              own chain     40% of the period
=====================================================  ============  ===============

Cluster budgets in the four contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrival and required times at each cluster interface, in each of the
four placed instances and against these budgets, are measured on both
levels' routed netlists by ``make flat-timing``. Its tables go in this
section.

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

``make handoff`` builds the views of both levels in ``build/handoff``. The
list of views, with the corner and mode of each and the target that builds
it, goes in this section.

Open at hand-off
----------------

The misses of run 015 and run 011 that a chip integrator sees at the
engine's boundary:

=====================================  ====================================================================
item                                   miss
=====================================  ====================================================================
``out_ready`` budget                   -0.3 ps of setup slack at SS into the egress stage
port register skew                     one port register 53.8 ps from the mean arrival at SS
scan ports                             hold -23.5 ps at SS from ``scan_in`` ports (3 endpoints), and output
                                       setup -1.6 ps into ``scan_out[71]``
reset in shift                         removal -7.5 ps at FF at the core reset synchronizer
IR drop                                top 4.9% (VDD) and 4.3% (VSS) at the record memory against 2.0%,
                                       3.0% at the southern clusters
flat timing                            hold -102.2 ps at SS from the ``scan_in`` ports, -41.3 ps at FF on
                                       paths out of the clusters
=====================================  ====================================================================

Each is listed among the sign-off's open items with its run record.
