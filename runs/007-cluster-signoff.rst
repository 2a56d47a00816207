First sign-off run of the cluster
=================================

The routed database of run 006 (``6_final.odb``, ``6_final.gds``) was
given to the whole sign-off run on 6 threads. It took 24 minutes and ended::

    SIGNOFF FAIL dfa_cluster (not signed off): 19 passed; failed: mutants, gatesim, equiv, rtl,
    structure, crossings, clocks, electrical, record

Layout and timing
-----------------

Placement, grid, macros, routing, LVS, DRC, power, IR drop, corners,
parasitics, slack, SDC, constraints and exceptions passed. Setup and hold are
met in both modes at SS, TT and FF with extracted parasitics.

=================================  ==================  =============
figure                             result              limit
=================================  ==================  =============
setup slack, func, SS              +30.7 ps            0
hold slack, func, FF               +2.2 ps             0
port registers from mean arrival   29.8 ps             50 ps
clock skew (all ``clk`` sinks)     114.5 ps            none
clock pin slew, TT                 111.9 ps, 1 pin     60 ps
data slew, SS                      348.6 ps, 68 pins   320 ps
static IR drop                     0.57%               1.0%
power (SRAMs 61.9 mW)              68.0 mW             none
DRC markers outside stock rules    0                   0
router violations                  0                   0
utilization                        60.1%               none
=================================  ==================  =============

Two items failed in the layout's own reach. The single clock pin over the
slew limit is the ungated ``g_lane[1].u_lane.step_valid_q``, which the tree
builder put on a leaf in the gap of lane 0, 75 um away::

    fail slew/func/TT: 111.87 ps (at most 60), g_lane[1].u_lane.step_valid_q$_SDFF_PN0_/CLK; 1 of 5212 pins over

The builder had chosen clusters of up to 50 um, so the next run holds them
to 30 um. The data slews are the log write nets of run 006, now given a 20%
slew margin in repair.

Function and configuration
--------------------------

These failures lie outside the layout flow:

* ``equiv`` and ``rtl``: the scan flops and chains added after synthesis are
  not declared, so every register differs while ``scan_en`` is free. The
  configuration needs an ``[[inserted]]`` entry holding ``scan_en`` at 0 with
  the ``scan_in*`` and ``scan_out*`` ports.
* ``structure``: ``test_mode`` is an input that the cluster never reads.
* ``crossings``: 76 crossings from the ring node's row registers to the
  table writer have no ``[[crossing]]`` entry.
* ``gatesim``: all 22 runs fail from a random start and from all ones on the
  synthesized and the final netlist, on the assertion
  ``dfa_sequencer.sv:361 report_only_when_ordered``.
* ``mutants``: 23 of 30 caught (76.7%, at least 85%), control 80%.
* ``record``: ``runs/signoff.csv`` has no row for ``dfa_cluster``.
