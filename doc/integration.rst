Integration notes
=================

``dfa_engine`` is a hard macro of 437.08 x 218.62 um, placed four times on
the chip between the flow classifier and the policy engine. It contains four
placed instances of ``dfa_cluster``. Its signals are routed on M2 to M7, and
its supply mesh on M8 and M9, whose M9 straps are the supply pins. The
ports, fields and protocols are given in the Interface chapter.

Every layout figure in this chapter stands in a table that ``make
publish`` generates from the build (see Published figures), and every
timing figure is read with extracted parasitics. The tables in this
revision were generated from run 035, in which both levels of the current
RTL signed off. The SRAM views are typical only and derated by 10%, so every
timing, power and drop figure is an estimate.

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

The position of every pin is read from the routed top's database and
listed under Pin order below.

Ready and valid at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer happens on a rising ``clk`` edge with valid and ready both high.
Every ingress input is registered at the pin, and ``in_ready`` comes from a
register, so the ingress handshake has no path through the engine in one
cycle. ``out_valid`` and ``out_data`` come from the egress output register.
``in_ready`` and ``out_valid`` are also gated by the engine's synchronized
core reset, so both fall as soon as ``rst_n`` is asserted and no transfer
completes at the first edge of a core reset. The path from ``rst_n`` to
either port is timed within the core period, less the port's output delay.
``out_ready`` is the one input that is not registered at its pin. It selects
the next value of the egress output register in the same cycle, because a
registered copy would let one result be taken twice. ``out_ready`` should
therefore come straight from a register in the policy engine. The budgets of
both interfaces and the slack at them are given under Port budgets.

.. include:: published/pin_order.rst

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

``ring_clk`` runs at 200 MHz. It may stop while no frame is on the ring and
no row is in its handshake. With ``ring_clk`` slower or stopped, ``rst_n``
must be released only after a ``ring_clk`` edge has sampled ``ring_rst_n``
low.

Every port budget counts from the mean clock arrival at the engine's port
registers. The chip's clock tree must therefore clock the neighbouring
blocks' registers at that arrival, which comes after the clock pin by this
many ps:

.. include:: published/clock_means.rst

These are the means over all registers of each clock. The constraints count
the budgets from the register nearest that mean, which is listed as the
reference register below.

Clock arrival at each interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make port-clocks`` measures the clock arrival at the port registers of
every interface on each level's routed database, with the sign-off
extraction and the functional constraints, one corner a session.

An arrival counts from the clock edge at the port and includes the
``BUFx2_ASAP7_75t_R`` driver that the constraints place on each clock port.
A register's arrival is the midpoint of its early and late arrival. SRAMs,
clusters and clock gates are left out. The port registers of an interface
are found from the fan-out of its input ports and the fan-in of its output
ports. The top's scan port paths that end on cluster pins are left to the
cluster's table. Skew is the latest arrival less the earliest among the
interface's registers, and offset is the largest distance of one of them
from the mean of all registers of the clock. The reference register is the
register nearest that mean. All times are in ps.

``dfa_engine``, with the means of all registers given above:

.. include:: published/port_clocks_engine.rst

``dfa_cluster``, where the rows of all registers give the mean from which
the cluster's budgets count:

.. include:: published/port_clocks_cluster.rst

The specification places port registers within 30 ps of the mean arrival,
so an offset over 30 ps in these tables misses it. The sign-off allows
50 ps on ``clk``.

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
1.0 ns to its synchronizer and has no hold check. The release is timed by
the recovery check at the synchronizer, with this slack in ps in the top's
sign-off:

.. include:: published/reset_recovery.rst

In scan shift ``test_mode`` bypasses both synchronizers, so each reset pin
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
minimum of 0. In shift every port has 40% of the 10 ns period. Inputs are
timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load.

The top's sign-off reads this worst slack in ps at the function mode's
budgets, setup at SS and hold at FF. The sign-off keeps the worst path into
each endpoint, and a port's figure is the worst of those that start or end
at the port.

.. include:: published/port_slacks.rst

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

The minimum is the same in both modes, since the engine's registers that
capture these outputs and drive the ring inputs are clocked in shift as in
function. A negative minimum on an output means that the output must not
change until that long after the cluster's mean arrival, because the
sequencer and the bank readers capture on the top's register tree, which is
later than the clusters' registers. On the ring inputs it means that they
may change that long before the mean arrival, because the top's ring entry
register is clocked well ahead of ``u_cluster0``. The three negative
minimums were set from the worst early figure of the four placed
contexts, less 20 ps of margin and rounded down to 5 ps.

Cluster budgets in the four contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` measures these budgets in every session, function
and scan shift at SS, FF and TT, on the sign-off netlists and extractions
of both levels, with one network for every net across a cluster pin
(``scripts/context_budgets.tcl``), and ``scripts/context_budgets_table.py``
joins the sessions into the tables below.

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

The transition tables give the worst transition at the first cells inside
each instance on its input pins, against the cells' limit of 320 ps. The
clock pin tables give the transition at the first cells inside on each
clock pin and the insertion from there to the registers' mean late arrival.

.. include:: published/cluster_budgets.rst

Each cluster scan pin is wired straight to an engine scan port, so the
engine's budget (0.4 ns on ``clk``, 2.0 ns on ``ring_clk``) and the
cluster's stand in series with the top's wire between them, and both cannot
hold. The scan ports' late figures therefore miss in every context, and
flat timing is the check of those paths.

Neither level's sign-off sees a whole net across a cluster pin. The nets
into ``u_cluster2`` and ``u_cluster3`` run through the channel between the
cluster rows and the vertical channel from the west column, and flat timing
checks their transition (see Timing views).

The top drives every cluster clock pin from a ``BUFx16f_ASAP7_75t_L``,
while the cluster's constraints model a ``BUFx2_ASAP7_75t_R``. The clock
pins need no budget of their own, because every port budget counts from the
mean register arrival.

The cluster is built and signed off against the budgets above. Its own
sign-off reads this worst slack in ps at its ports, function mode, setup at
SS and hold at FF:

.. include:: published/cluster_port_slacks.rst

Scan
----

``scan_in[79:0]`` and ``scan_out[79:0]`` carry 80 chains. Bits 0 to 15 are
the top's own chains and bits 16c + 16 to 16c + 31 those of cluster c. In
each group of 16, chains 0 to 14 hold ``clk`` flops and chain 15 holds
``ring_clk`` flops, so bits 15, 31, 47, 63 and 79 are ``ring_clk`` chains.

The chains are stitched in the layout, and their lengths are those that
``make scan-shift-top`` and ``make scan-shift-cluster`` read from the routed
databases:

.. include:: published/scan_chains.rst

Every scan flop has only an inverted output, so every flop inverts, and a
bit leaves a chain with an odd number of flops inverted. The reset
synchronizers are the only flops outside the chains. ``scan_en`` also
drives the test enable of the clusters' clock gates.

To shift, the tester holds ``scan_en``, ``test_mode``, ``rst_n`` and
``ring_rst_n`` high and drives the 100 MHz shift clock into ``clk`` and
``ring_clk``. The same two targets shift every chain of the routed netlists
of both levels in simulation.

Supply
------

The engine has one supply, VDD and VSS. Its pins are the M9 straps of its
mesh, 1.6 um wide, a VDD and a VSS strap 0.4 um apart in every 5.0 um,
across the whole die. The chip's grid must connect to every one. The
mesh layers and the drop inside the engine are given in the specification,
section Supply.

The specification's static IR drop limit of 3% per rail is shared out as
2.0% in the top up to the cluster pins and 1.0% inside a cluster, both with
the supplies ideal at the engine's M9 pins. The engine's own share is
therefore the whole 3%, and no drop is allowed for the chip's grid ahead of
the engine's pins within it. Any drop there must be budgeted at chip level.

Each level's sign-off reads this drop and power on the sustained workload
at TT, with the supplies ideal at that level's own pins. The engine's power
counts each cluster at the power of the cluster's own sign-off.

.. include:: published/supply.rst

The power and the drop rest on the SRAM power that the specification
gives, so they are estimates.

Views
-----

``dfa_engine`` is handed over as a hard macro with its layout, abstract and
timing views, and as a routed netlist with parasitics and constraints for
flat timing. ``dfa_cluster`` is handed over in the same form.
``make handoff`` builds the views of both levels into
``build/handoff/dfa_engine`` and ``build/handoff/dfa_cluster`` from each
level's routed database (``6_final``) and its sign-off run's extraction.
None of them is kept in the repository.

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
layout figures of these notes        ``make publish``                ``doc/published/*.rst``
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
between the late and early clock-to-output arcs.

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
they stay under it. The one
tied output, ``out_data[23]``, has no arc and no limit. A chip that
instantiates the engine therefore checks the slew at the engine's pins and
the load on its outputs.

The cluster views that the top is built and signed off with carry the same
limits (``CLUSTER_VIEW_LIMITS``, on by default), so the top's repair
buffers the nets across the cluster pins and its sign-off checks the slew
at those pins. Neither level's sign-off sees such a net whole, from a
driver inside one level to a load in the other, so ``make flat-timing``
checks every pin's transition and capacitance limit across both levels
(see Flat timing).

The engine's views time the clusters by the cluster views that the top was
built and signed off with, from the cluster's flow results
(``dfa_cluster_CORNER.lib``). The cluster's hand-off pair is written by the
same script as the engine's.

The model writer writes each setup and hold check at no input transition
and leaves every derate out, so views written by it alone would read setup
at the cluster inputs better than flat timing does. The cluster views
therefore take the setup and hold checks of their data inputs from the
timer (``flow/lib/view_checks.tcl``, ``CLUSTER_VIEW_CHECKS``, on by
default). It measures each check with the constraints' derates at input
transitions of 0, 40, 80, 160 and 320 ps and writes it as a table over the
data pin's transition. A last pass without derates must reproduce the model
writer's checks within 0.05 ps.

The top's ECO keeps 5 ps of hold at FF. Its fourth round repairs with two
margins for the views, which it takes back before it writes the database
and its constraints. The ``clk`` scan ports whose paths reach a cluster get
70 ps more input delay, and the registers that capture from a cluster's
outputs get 16 ps of hold uncertainty in place of 8.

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

Slacks are in ps, for the views and the top's sign-off:

.. include:: published/view_agreement.rst

The check reads and times the slow and fast pairs only, and the cluster's
pair is not compared with the cluster's own sign-off.

Every row of run 035 agrees within 3.9 ps. The check found two causes of
disagreement on the way, and both were mended:

* ``in_ready``, ``out_valid`` and ``ring_out_valid`` are each launched by
  two registers, the port's own and the reset synchronizer with which it
  is ANDed. The model writer takes each output's clock-to-output arc along
  its latest path, even when it writes from the early delays, so the early
  views read ``in_ready`` 204 ps late for hold at SS. The early arcs of
  such outputs are now moved down by the gap between the latest and the
  earliest arrival at the port (``flow/lib/early_arcs.py``).
* The model times the wire from an input port to its buffer from an ideal
  source, and gives the chip's driver that wire's capacitance lumped on the
  pin. Scan inputs whose buffers stood over 100 um from their pins read
  setup 18 ps below the sign-off at SS. The top's fifth ECO round now moves
  each input buffer that stands over 30 um from its pin to the pin. Two
  buffers found no free row near their pins and stayed, those of
  ``scan_in[20]`` and ``scan_in[66]``.

Flat timing
-----------

``make flat-timing`` times the engine with its four clusters from the
sign-off netlists of both levels, function and scan shift at SS, FF and TT.
It counts the top's port budgets from the top's own registers, as its
sign-off does, joins both levels' parasitics at the cluster pins, and
checks every pin's transition and capacitance limit. Flat timing is the
final word on every path between the top and a cluster.

.. include:: published/flat_timing.rst

Open at hand-off
----------------

In run 035 neither level's sign-off and none of the project's own checks
misses. The pending list holds one row: one ``make signoff`` from a clean
checkout has not yet passed. One miss follows from the design. The cluster's scan budgets miss late in every
context (see Cluster budgets in the four contexts), because they stand in
series with the engine's own scan budgets.

Published figures
-----------------

``make publish`` writes every generated table of these notes from the
build into ``doc/published``, each file by the script named in its first
line. ``make publish-check`` writes them again into ``build/published`` and
fails with the difference when any file differs from the one in
``doc/published``, or when an input is missing. ``make signoff`` runs it
after the steps whose results it reads, so a new layout fails it until its
figures are published.

===========================  ==========================================================
file                         source
===========================  ==========================================================
``pin_order.rst``            the routed top (``6_final.odb``)
``port_slacks.rst``          the top's sign-off timing, function mode at SS and FF
``reset_recovery.rst``       the top's sign-off timing, function mode at SS and FF
``cluster_port_slacks.rst``  the cluster's sign-off timing, function mode at SS and FF
``clock_means.rst``          ``make port-clocks`` on the top
``port_clocks_engine.rst``   ``make port-clocks`` on the top
``port_clocks_cluster.rst``  ``make port-clocks`` on the cluster
``cluster_budgets.rst``      ``make flat-timing``, the cluster budgets of every session
``flat_timing.rst``          ``make flat-timing``, the summary of every session
``view_agreement.rst``       ``make handoff-check`` at SS and FF
``scan_chains.rst``          ``make scan-shift-top`` and ``make scan-shift-cluster``
``supply.rst``               the IR drop and power checks of both levels' sign-off
===========================  ==========================================================

The inputs are read from ``build``, or from the folders given as
``TOP_RESULTS``, ``TOP_SIGNOFF``, ``CLUSTER_SIGNOFF``, ``CLOCKS``,
``FLAT_RESULTS``, ``VIEW_CHECK`` and ``SCAN_WORK``.
