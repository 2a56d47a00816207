Top routed to GDS, and its first sign-off run
=============================================

This run took ``dfa_engine`` from placement to GDS on eight threads (commit
ccb0ac7 holds the flow as it ran), on the cluster views of run 006. It
answers the causes found in run 013, and a variant and an ECO on its way
were tried and not adopted. Figures in ps unless named; "placement
parasitics" marks the flow's estimates before routing.

Changes and what they did
-------------------------

=================================================  ==========================================================
change                                             effect, measured
=================================================  ==========================================================
``scan_en`` gets a root buffer with its case       3,757 pins on one unbuffered net in run 013 (DRT-0120);
analysis lifted at placement, so that              now a tree. Detailed routing no longer stayed 50
repair builds a tree (``resize.tcl``)              minutes in one tile: 10,414 violations after the first
                                                   pass, 0 after 45 minutes on 8 threads
scan inputs of ``u_cluster3`` over the vertical    ``scan_in`` into ``u_cluster3`` was -53.6 at global
channel (``pins.tcl``)                             route in run 013; after this run's global route the
                                                   worst setup endpoint anywhere is +2.5
a buffer chain, every 60 um along the channels,    on run 013's tree the clusters' clock pins went from
to each cluster clock pin                          237 to 446 ps of slew at SS to 11 to 34 ps
                                                   (placement parasitics)
as many delay buffers out of the register trunk    the chains clock the clusters 35.3 ps earlier at SS;
as the clusters moved                              2 of 12 delay buffers of 20.3 ps were taken out
hold repair after setup repair, with a 30 ps       see below: no measurable gain in the clock-tree step
setup allowance, then setup again
repair's legalization reach of 3,000 sites         a long-wire buffer placed on ``u_cluster1`` could not be
(``DETAIL_PLACEMENT_ARGS``)                        legalized within 100 rows (DPL-0036); it moved 84.9 um
=================================================  ==========================================================

Clock tree: in the clock-tree step's own session, after the chains, the hold
repair stopped at -81.9 (TNS -10.8 ns) before the trunk change, at -61.8
after it, and at -58.2 with the split repair; the table's buffer count fell
back to a handful at every pass. The same repair run on the written
database in a session of its own reached -29.5 (TNS from -6,634 to -284) in
two passes. Why the in-session repair undoes its passes was not found; the
repair at global route opens the database afresh and finished the work.

Global route: 0 overflow in the first round, setup +2.5 (SS), hold -37.3
(FF) on 59 endpoints, all ``out_ready`` into the egress registers. Those
registers were clocked 24 ps after the registers' mean arrival at SS and
178 ps after it at FF (the clock's last 170 um, through two long-wire
buffers and bare wire along the channel, took 227 ps at SS and 220 at FF),
which left 9 ps between setup and hold on ``out_data[30]``.

Tried and not adopted
---------------------

* Chains to every clock load more than 70 um from its driver (33 chains,
  66 buffers): the egress registers' hold fell to -71.8, since the chains
  passed through the long-wire buffers. Removed.
* The egress leaf buffers fed through chains from the tree buffer above the
  long-wire buffers, in the clock-tree step (variant, commit 0bb0776): with
  placement parasitics, chains every 45, 70 and 100 um gave hold -18.4,
  +5.6, +11.9 and setup +74.3, +33.7, +20.9 on ``out_data[30]``; with 70 um
  the global route had 0 overflow, setup +0.02 and hold -1.6. Its detailed
  route stayed at 16 violations for nine passes, all beside the record
  memory's write-data pins (M4 to M6 against the supply straps), and was
  stopped.
* A timing ECO on this run's routed database (``make eco-top``) with
  ``test_mode`` buffered, five delay buffers on the ring reset
  synchronizer and the same egress chains: the chains' new nets had no
  extracted parasitics in that session, so setup read -729 before repair,
  the repair resized 220 cells and added 383, and the route kept 3,352
  violations; after extraction setup was -296.4. Not adopted; the changes
  went into the flow for the next run instead.

Sign-off run (trial without ``--record``, then recorded)
--------------------------------------------------------

The whole run took 54 minutes on four cores; DRC ran on 194 of the die's 968
windows. Passed: lock, placement, size, grid, design, equivalence, LVS,
parasitics, corners, crossings (the top's [[crossing]] entries hold),
routing, macros, constrained, exceptions, SDC, coverage, bench, power,
gate simulation (all 22 runs on the routed netlist), mutants, goals.
Misses, each a pending row:

=================  =====================================================================================
check              miss
=================  =====================================================================================
structure          ``out_data[23]`` constant: the status field never reaches 4. Listed under [[allow]]
                   with that reason after the trial
slack              setup -64.6 SS (``u_sequencer.lane_busy[9]`` to ``u_core_control.packets[5]``, a flop
                   output at 250 ps of slew into 19 fF), 48 endpoints; output setup -5.7 into
                   ``scan_out[14]``; hold -28.5 FF on 126 endpoints, ``out_ready`` into the egress
                   registers; removal in scan shift -55.1 SS, -38.5 FF at the ring reset
                   synchronizer's first two stages
clocks             port skew: egress registers 124 ps after the mean at SS, 105 at FF (limit 50)
electrical         slew: ``test_mode`` unbuffered, 0.80 ns at SS on its loads; long-wire buffers' inputs
                   up to 0.47 ns; 38 pins over 320 ps at SS
ir                 6.9% on VDD, 5.7% on VSS at the record memory, 4.0% at the clusters (limit 2%); one M8
                   strap crosses the record memory
drc                M6.W.2, 469 markers in the sampled windows: the M5-to-M8 via stacks leave M6 pads
                   1.6 um tall under the 1.6 um M8 straps, and the deck allows 0.64
rtl                the synthesized top netlist gives 62 registers generated names (``_30186_`` and on,
                   among them ``u_sequencer.reported_offset[8]``), so 39 registers of the RTL have no
                   partner and 25 of ``u_sequencer``'s registers of index 1 read as different; gate
                   simulation of the same netlist passes every run
levels             the cluster's own run is OPEN (run 011)
=================  =====================================================================================

Figures of the trial: 17,610 synthesized cells, die 95,554 um2, standard
cell area 3,230 um2 outside the clusters, wire 358,540 um, power 323 mW
(clusters at their own run's power), throughput 10.74 bytes a cycle, step 1
cycle, verdict 6 cycles.

Flat timing and scan shift
--------------------------

``make flat-timing`` on the recorded sign-off run's netlists and parasitics
(the cluster's from run 011, read for each of the four instances; 1.14% of
loaded nets without parasitics, under the script's 2% bar): FAIL, in ps::

    mode   corner    setup        tns      n     hold      n  in setup   in hold out setup  out hold    skew  cl hold
    func   SS      -90.5     -982.9     45    -60.2     38     170.7     121.4     500.0     -38.0   104.3     23.9
    func   FF       71.3        0.0      0    -88.9    624     507.2      27.6     674.7     -63.5    75.3     -8.1
    shift  SS     5018.7        0.0      0    -60.2     42    9170.7     121.4    9500.0     -38.0   104.3     23.9
    shift  FF     5471.3        0.0      0    -88.9    638    9507.2      27.6    9674.7     -63.5    75.3     -8.1

The worst hold is again ``out_ready`` into the egress registers. Paths out
of the clusters miss hold by up to 63.5 ps at FF (``u_cluster3`` busy status
into ``u_core_control``), which the top's own run, timing the clusters by
their views, does not show; hold inside each cluster is -8.1 ps flat against
+2.2 ps in the cluster's own run.

``make scan-shift-top`` on the routed netlist, with the cluster's routed
netlist in each instance: PASS, 80 chains, 24,600 flops, 405 shift cycles.

Next
----

The flow at commit 7eb8f71 and after answers the layout misses in a new
run: ``test_mode`` buffered at placement, the egress registers clocked from
the register tree's root at the mean arrival (on this run's tree, 667 ps
against a mean of 672 ps at SS, placement parasitics), five delay buffers
on the ring reset synchronizer, and the mesh every 10 um with M8 straps of
0.6 um. The ``rtl`` miss needs synthesis to keep register names.
