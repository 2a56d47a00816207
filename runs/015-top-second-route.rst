Top routed again with the first sign-off run's fixes
=====================================================

This run took ``dfa_engine`` from the floorplan to GDS on eight threads with
the flow of commit c4e86f9, on the cluster views of run 006, and ran the
whole ``signoff run`` on it (recorded, 12 cores, 20 minutes). It is the
top's result now; run 014 stays in the record.

Changes against run 014 and what they did
-----------------------------------------

==============================================  ============================================================
change                                          run 014, then run 015 (sign-off figures)
==============================================  ============================================================
``test_mode`` tree at placement                 0.80 ns of slew on its loads; now off the slew list
egress registers clocked from the register      port skew 124 ps after the mean at SS, 77 registers over;
tree's root at the mean arrival                 now one register over, at 53.8 ps (limit 50); the tree
                                                step placed them at 671.8 ps against 673.5 ps
                                                (placement parasitics); hold on ``out_ready`` paths met
five delay buffers on the ring reset            removal -55.1 ps (SS) at the ring synchronizer; now met
synchronizer's reset pins
mesh every 10 um, M8 straps of 0.6 um           IR 6.9% to 4.9% on VDD at the record memory, 4.0% to 3.0%
                                                at the clusters (limit 2%); M6.W.2 from 469 markers to
                                                none, DRC passes
==============================================  ============================================================

Flow figures: the tree step's hold repair met hold, +8.0 ps with 3,391
buffers, and setup +0.37 ps; global route 0 overflow, setup -1.86 ps, hold
+7.7 ps; detailed route 0 violations; 23,354 placed cells, 3,188 um2 of
standard cells outside the clusters, utilization 81.0%.

Sign-off run
------------

SIGNOFF FAIL, 23 checks pass (DRC and LVS among them, the bench's 22 runs
on the routed netlist, crossings, equivalence, mutants). Misses, each a
pending row:

=================  =====================================================================================
check              miss
=================  =====================================================================================
slack              setup -61.7 ps (SS), ``u_sequencer.record_pending[14]`` into the record memory's
                   write data, 34 endpoints; output setup -1.6 ps into ``scan_out[71]``; hold -33.0 ps
                   (FF) from ``u_ring_entry`` into ``u_cluster0``'s ring inputs, 70 endpoints, and
                   -23.5 ps (SS) from ``scan_in`` ports; removal -7.5 ps (FF) at the core reset
                   synchronizer in scan shift
clocks             port skew 53.8 ps on one register; one clock pin at 84.3 ps at TT (limit 60)
electrical         12 pins over 320 ps at SS, worst a long-wire buffer at 0.55 ns
ir                 4.9% VDD, 4.3% VSS at the record memory; 3.0% at the clusters
rtl                unchanged from run 014: register names of the synthesized top
levels             the cluster's run is OPEN
=================  =====================================================================================

Flat timing and scan shift
--------------------------

``make flat-timing`` (1.15% of loaded nets without parasitics): FAIL::

    mode   corner    setup        tns      n     hold      n  in setup   in hold out setup  out hold    skew  cl hold
    func   SS      -61.7     -776.5     34   -102.2     60     203.0     169.5     500.1     -23.3   130.4     23.9
    func   FF      192.8        0.0      0    -87.8    549     539.4      68.7     673.4     -41.3    91.1     -8.1
    shift  SS     5196.5        0.0      0   -102.2     62    9203.0     169.5    9500.1     -23.3   130.4     23.9
    shift  FF     5522.4        0.0      0    -87.8    551    9539.4      68.7    9673.4     -41.3    91.1     -8.1

The worst hold paths flat are the ``scan_in`` ports into the top's scan
inputs (-102.2 ps at SS), which the top's own run reads at -23.5 ps; why the
two differ was not examined. Hold out of the clusters is -41.3 ps at FF,
inside them -8.1 ps.

``make scan-shift-top`` on the routed netlists: PASS, 80 chains, 24,600
flops.

Next
----

A timing ECO on this database for setup into the record memory, hold into
the clusters' ring inputs and from the scan ports, and the last slews; the
mesh over the record memory (M5 straps there, or an M6/M7 layer) for IR;
register names kept in synthesis for the ``rtl`` check.
