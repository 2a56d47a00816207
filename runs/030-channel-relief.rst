Top: the channel between the cluster rows
=========================================

Run 030 takes up run 029's top, whose first ECO round did not converge in
detailed route, with the same cluster (run 029's, signed off) and all three
trial switches on (``CLUSTER_VIEW_LIMITS=1``, ``CLUSTER_ECO_SCAN_MARGIN=1``,
``CLUSTER_EDGE_KEEPOUT=1``), the top on twelve threads, in a clone of run
029's build folder, at commits 743ced0 and 6db8ac5 (the switch
``TOP_CHANNEL_RELIEF=1`` below). It also signs off the release run's
cluster with the new shift constraints.

The release run's cluster, with the new shift constraints
---------------------------------------------------------

The release run's cluster (run 026's, which ``make`` builds) had not been
signed off with the shift constraints' new minimums (commit a3770bd). At
commit 5d29677, in a clone beside its build folder,
``signoff run signoff/dfa_cluster.toml -j 3`` (run 030r): SIGNOFF PASS, 29
checks (not applicable: lock, in a clone without a locked copy beside it;
antenna, rebuilt, levels, faults). Setup +21.3 ps at SS; hold +0.85 ps at
FF at the output ``report_offset[1]``, in both modes, as the probe of run
029 read (+0.8 ps); 51 minutes.

030p: where the first ECO round's markers stand
-----------------------------------------------

The ECO's detailed route now takes a cap on its passes and a count of its
runs (``ECO_DROUTE_END_ITER``, ``ECO_ROUTE_ATTEMPTS`` in
``scripts/eco.mk``), and keeps each run's marker report
(``6_eco_drc_<run>.rpt``). Run 029's first round, repeated on run 029's
routed base with ``ECO_DROUTE_END_ITER=6 ECO_ROUTE_ATTEMPTS=1`` (the
router stops after its seventh pass, the first on the guides' tiles, which
again ran on one thread for 25 minutes), made the same edits (328 cells
added, 105 resized, 829 nets rerouted), read the same counts (7,465, 1,038,
755, 245, 101, 67, 66) and wrote its 66 markers:

=====================================  =======  ===============================
place (x, y in um)                     markers  layers
=====================================  =======  ===============================
channel between the cluster rows,      63       M4 27, M6 21, M2 8, M3 3, M7 1,
x 100 to 180, y 100 to 120                      V3 1, V6 1 (29 against VDD/VSS)
x 420, east strip                      1        M2
other                                  2
=====================================  =======  ===============================

Its timing in the flow's extraction, with the markers in place: setup
-39.1 ps (TNS -82.2 ps) at SS and hold -6.7 ps at FF, from -52.4 ps and
-31.8 ps before it.

Cause
~~~~~

The channel between ``u_cluster0`` and ``u_cluster1`` (y 104.1 to 114.0 um)
holds the repeaters of the long nets from the west column into the east
clusters (``feed_data``, ``order_length``, ``order_state`` of
``u_cluster2`` and ``u_cluster3``). Counted in the databases
(``openroad``, own probe):

==========================================  ==================  ==================
channel, x 85 to 250 um                     run 026, final      run 029, routed
==========================================  ==================  ==================
cells (``wire*`` repeaters among them)      701 (125)           624 (492)
``wire*`` cells at x 160 to 180 um          not counted         357
==========================================  ==================  ==================

Placement repair puts its buffers on the Steiner trees, which cross the
clusters; in run 029 1,148 cells stood over a macro after it, 333 of them
at x 170 to 180 um over ``u_cluster0`` and ``u_cluster1``. The legaliser
moves each to the nearest free site, and in the channel they stood 51 to
92 to a 5 um bin at x 160 to 185 um, BUFx12f and BUFx16f side by side,
where before legalisation the same bins held 0 to 7 cells. The global router then filled the
channel's horizontal layers (guides over tracks, own count from
``route.guide``):

=======================  ===========  ===========  ===========
channel x 105 to 248 um  run 026      run 030a     run 030
=======================  ===========  ===========  ===========
M2                       59%          83%          48%
M4                       64%          91%          54%
M6                       49%          88%          49%
M6 over ``u_cluster0``   14%          9%           19%
=======================  ===========  ===========  ===========

The global router counts every track in the channel (the layers are not
derated, ``flow/dfa_engine/global_route.tcl``), but the channel's supply
grid stands a via stack from the M2 rails to the M5 straps at every rail
on each strap and one from M5 to M8 at every M8 strap, 2.7 um apart, and
every repeater's pins climb from M1. Run 029's base markers and 29 of the
probe's lie against those stacks.

Fixes, behind ``TOP_CHANNEL_RELIEF=1``
--------------------------------------

* ``flow/dfa_engine/spread.tcl``, before the detailed placement: each cell
  off the rows (1,751 in this placement, the 1,148 over a macro among them)
  goes to the nearest 5 um bin of rows that stays below half full with the
  cells already on the rows counted, fenced regions excluded, and the
  legaliser moves it only within that bin. Mean move 31.3 um. The
  channel's peak fell from 92 to 68 cells to a 5 um bin, and the
  legalised placement's HPWL rose from 395.1 to 409.8 mm.
* ``flow/dfa_engine/global_route.tcl``: the channel's M2, M4 and M6 count
  40% fewer tracks in global routing (``set_global_routing_region_adjustment``
  0.4 over the box from ``u_cluster0``'s north-west corner to
  ``u_cluster3``'s west edge and ``u_cluster1``'s south edge), so that the
  long runs go over the clusters on M6. The ECO sources the same script.
  The global router's congestion table then reads a bogus M2 resource
  (19.5 million against 0.83 million), a reporting fault of the region
  adjustment; the guides read as in the table above.

030a, the spread alone
~~~~~~~~~~~~~~~~~~~~~~

From run 029's placement repair. Global route: no overflow, setup +4.8 ps
at SS, hold 0.0 ps at FF after repair (flow). The detailed route read
13,603, 3,960, 3,381, 902, 542 and 460 violations in its first six passes
(run 029: 13,235 to 113), 74 of them at the east strip and the rest along
the whole channel, and was stopped in its seventh. Spreading the cells
along the channel spread the congestion, because the router still ran the
nets along it.

030, the spread and the derated channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the same placement repair, with both fixes.

===========================================  ===========  ===========
stage, figure                                run 029      run 030
===========================================  ===========  ===========
global route: overflow                       0            0
global route: slew violations, buffers       117, 146     153, 199
global route: hold buffers                   538          513
global route: setup at SS (flow)             +12.1 ps     +1.9 ps
global route: hold at FF (flow)              -3.9 ps      -22.4 ps
routed: passes, violations left              17, 3        15, 0
routed: setup at SS (flow)                   -52.4 ps     -50.0 ps
routed: TNS at SS (flow)                     -487.8 ps    -319.8 ps
routed: hold at FF (flow)                    n/a          -12.4 ps
===========================================  ===========  ===========

The routed base has no marker. The global route's hold figure is read
after its repair's legalisation, which moved a hold buffer up to 55.7 um
(the spread runs only before the first legalisation).

.. image:: dfa_engine-030-base.png
   :alt: dfa_engine, run 030's routed base: more M6 over u_cluster0 and u_cluster1, and a lighter channel between them

ECO rounds
~~~~~~~~~~

The rounds ran as ``make`` runs them (``scripts/eco.mk``), with
``ECO_DROUTE_END_ITER=24 ECO_ROUTE_ATTEMPTS=1`` as a bound on the time, which
changes nothing for a round whose route ends clean before its 24th pass.

=====  ======================  ================  ================  ================
round  cells added, resized;   passes, markers   setup at SS       hold at FF
       nets rerouted           left              (ps)              (ps)
=====  ======================  ================  ================  ================
1      161, 58; 405            7, 0              -50.0 to -26.5    -20.7 to +1.5
2      30, 47; 128             7, 0              -26.5 to +33.3    -13.1 to +4.9
3      12, 0; 24               clean             +33.3             +4.9 to +5.2
4      112, 0; 223             clean             +33.3             +5.2 to +5.1
=====  ======================  ================  ================  ================

Run 029's first round had added 328 cells and resized 105, with 829 nets
to route. This first round's detailed route read 3,352, 128, 75, 18, 15,
15 and 0 violations, 8 minutes in all (run 029's: 7,465 to 27 in 100
minutes, stopped); the second's 1,197 to 0 in seven passes. Each round took
7 to 10 minutes, and 56 minutes with their reports and GDS. Figures are the
flow's extraction before and after each round; the first round hung one
register one buffer higher (``u_sequencer.record_offset[4][5]``, 40.2 ps
after the mean of the port registers at SS).

.. image:: dfa_engine-030-eco4.png
   :alt: dfa_engine, run 030 after its fourth ECO round

Sign-off 030
~~~~~~~~~~~~

``signoff run signoff/dfa_engine.toml -j 12`` on the fourth round: SIGNOFF
FAIL, 27 checks passed; failed ``clocks`` and ``record``; not applicable:
lock (no locked copy beside the clone), frozen, antenna, rebuilt, faults.

* ``slack``: all 45 items pass. Setup +32.5 ps at SS, hold +5.1 ps at FF
  (both modes); shift setup +5.18 ns.
* ``clocks``: one clock pin over 60 ps at TT, in both modes:
  ``u_sequencer.record_offset[4][5]``, 169.2 ps, the register that the
  first round hung on the net of ``clkbuf_4_14__f_clk_regs``. That net runs
  from its buffer at y 113.7 um to eleven leaf buffers at y 188 to 208 um,
  and the register stands 86.2 um from the buffer. Port skew passes.
* ``record``: cell area 3,608 um2 and wire length 466.7 mm against run
  026's recorded 3,245.9 um2 and 438.8 mm: this layout's buffers on the nets
  across the cluster pins, not a fault. ``runs/signoff.csv`` keeps run
  026's figures, which ``make`` builds.
* IR drop 1.62%, power 319.4 mW, die 95,554.4 um2.

The fix is at the cause: ``hoist_late_port_registers``
(``flow/lib/clock_sinks.tcl``) takes a reach, and the top's ECO
(``flow/dfa_engine/eco_edits.tcl``) hangs a register higher only within
30 um of the buffer above its leaf, the routed tree's reach that the same
script holds the leaves to. The cluster's call gives no reach and is
unchanged.

030b: the rounds again, without the far hoist
---------------------------------------------

At commit eac6ae9, in a second clone with copies of run 030's routed base
and of the cluster, ``make`` ran the four rounds again (twelve threads, with
the same bound on the passes). The first round kept
``u_sequencer.record_offset[4][5]`` on its leaf (86.2 um from the buffer
above it) and hung no register.

=====  ======================  ================  ================  ================
round  cells added, resized;   passes, markers   setup at SS       hold at FF
       nets rerouted           left              (ps)              (ps)
=====  ======================  ================  ================  ================
1      156, 58; 397            7, 0              -50.0 to -26.9    -20.7 to +1.5
2      28, 47; 124             7, 0              -26.9 to +28.2    -13.2 to +4.8
3      12, 0; 24               6, 0              +28.2             +4.8 to +4.6
4      112, 0; 223             6, 0              +28.2             +4.6 to +5.1
=====  ======================  ================  ================  ================

Sign-off 030b, on trial
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dfa_engine.toml -j 12 --record`` on the fourth round,
with run 029's cluster (in the clone; the record was written to the clone's
``runs/signoff.csv`` and not committed, since ``make`` builds run 026's
layout): SIGNOFF PASS ``dfa_engine``, 28 checks passed; not applicable:
lock, frozen, antenna, rebuilt, faults, and record (written, not compared).
Setup +27.5 ps at SS, hold +5.13 ps at FF (both modes), shift setup
+5.18 ns; clock pin slew at most 26.7 ps; IR drop 1.62%; power 319.4 mW;
cell area 3,607.4 um2 (run 026: 3,245.9); wire 466.6 mm (438.8); 23
minutes.

Own checks on 030b
~~~~~~~~~~~~~~~~~~

With run 029's cluster and its sign-off extraction (run 029), in the clone:

* ``make flat-timing``: FAIL on slew only. Setup and hold are met in both
  modes at every corner: +20.6 ps at SS, hold +1.2 ps at FF (run 026's
  layout: -27.2 ps of setup on ``scan_in[27]``). Three pins stand over 320
  ps at SS (two at FF), each the first pin after a cluster's
  ``scan_out[10]``: ``output405/A`` (``u_cluster1``, 442.3 ps),
  ``wire12549/A`` (``u_cluster2``, 405.4 ps) and ``output440/A``
  (``u_cluster3``, 371.8 ps); run 026's layout has 211. No capacitance
  limit is broken. The cluster's early shift budgets, now -40 ps, are met
  in every context (worst ``report_*`` -7.6 ps and ``ring_in_*`` -24.4 ps
  at FF in ``u_cluster0``); the scan budgets are still missed late in
  series with the engine's, as before.
* ``make handoff-check``: FAIL on one figure at each corner, the scan
  input setup: 134.7 ps in the views against 155.1 ps at sign-off at SS
  (``scan_in[71]``, 20.4 ps) and 299.4 against 312.1 ps at FF (12.7 ps);
  the other 15 figures at each corner agree within 3.6 ps. Run 026's
  layout reads 6.8 ps at FF. The engine's views are timed from both
  levels' netlists and extractions, its sign-off through the cluster
  views, as in run 024.
* ``make check-layout-targets``: PASS (the cluster's placement and final
  database, 6 items each; the top's placement, 11 items).
* ``make scan-shift-top``: PASS, 80 chains, 24,648 flops, 405 shift cycles.
* ``make four-state``: PASS.
* ``make routed-figures`` on the fourth round's netlist with the cluster's
  in all four instances: PASS, 10.74 bytes per cycle, step 1.00 and
  verdict 6 cycles.
* The top's port clock table was written (``build/port_clocks``, read by
  the hand-off check); the cluster's views, hand-off views and port clock
  tables were not rebuilt in the clone (the cluster is run 029's).
* Run 030's flat timing (with the hoisted register) read the same setup at
  SS, hold and slew figures.

Still open
----------

* The four switches stay off by default, and ``make`` builds run 026's
  layout, whose flat timing and hand-off check fail as before. The trial
  build (030b) signs off and meets flat setup and hold; turning the
  switches on by default needs the cluster's two ``frozen.except`` names
  (run 029), the new record in ``runs/signoff.csv``, and a ``make
  signoff`` from a clean checkout to show that ``make`` rebuilds it.
* Flat slew: the three nets from the clusters' ``scan_out[10]`` pins to
  the top's output buffer or first repeater. Inside the cluster (run 029's
  database, own probe), the pin's driver is the output buffer
  ``output366``, a BUFx2 at x 124.8 um, 80 um from the pin on the north
  edge at x 44.3 um; the cluster's sign-off loads the pin with 4 fF, and the
  engine adds its own wire behind those 80 um. The fix lies in the cluster
  (its output buffer at the pin, or a stronger one), a cluster rebuild.
* The hand-off check's scan input setup, now 20.4 ps at SS on the trial
  build.
* Global routing's congestion table misreports M2's resource under the
  region adjustment; the guides were counted from ``route.guide`` instead.
* The variance in the sign-off's RTL comparison (024a) is still
  unexplained.
