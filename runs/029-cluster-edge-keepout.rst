Both levels: a keep-out along the clusters' edges, and the early side of the cluster's shift constraints
========================================================================================================

Run 029 takes up run 028 where its top stopped: the first ECO round's three
M3 spacing markers at ``u_cluster1``'s south edge. It ran in a clone of
run 028's build folder, with ``CLUSTER_VIEW_LIMITS=1`` and
``CLUSTER_ECO_SCAN_MARGIN=1``, ``make final-top`` on the Makefile's thread
counts (six for the cluster, twelve for the top), at commits ec0254d (029a)
and 2137b92 (029). The keep-out ran there unconditionally; it is now behind
``CLUSTER_EDGE_KEEPOUT=1`` (commit 14b3ee4), which gives the same floorplan.

Cluster
-------

The cluster's ECO stage ran again, because a script that it reads
(``flow/dfa_cluster/eco_repair_edits.tcl``) had been edited after run 028
built it, when the margin was put behind its switch. It made the same
database: its DEF is byte for byte run 028's, its netlist differs in no
line but dated ones, and its
report reads the same figures (24 cells added, 3 resized, 59 nets
rerouted, 0 violations, setup +20.6 ps at SS and hold +1.2 ps at FF in its
own extraction). The views were written again, one corner a session, with
the pin limits.

The shift constraints (``constraints/dfa_cluster_shift.sdc``) now carry
the function mode's early side: -25 ps of output minimum on
``feed_req_*``, -40 ps on ``report_*``, and -40 ps of input minimum on
``ring_in_*`` and ``ring_rst_n``. The engine's registers that capture these
outputs and launch the ring inputs are clocked in scan shift as in
function, and flat timing of run 024 read ``report_*`` at -9.5 ps and
``ring_in_*`` at -26.6 ps at FF in shift, against the old minimum of 0.
The outputs are not blocked by the scan enable, and the ring inputs reach
``u_ring.ring_out_data`` in shift as well.

Before the sign-off run, an own probe read the shift mode's hold at FF on
the sign-off extraction of run 028 with the old and the new constraints
(``openroad``, one thread, not a sign-off):

=====================  ============  ============
worst hold at FF       old (min 0)   new
=====================  ============  ============
``feed_req_*``         +37.2 ps      +12.2 ps
``report_*``           +41.0 ps      +1.0 ps
``ring_in_*``          +48.5 ps      +8.6 ps
``ring_rst_n``         +60.8 ps      +20.8 ps
=====================  ============  ============

The same probe on the release run's cluster, which run 026's top uses and
which ``make`` still builds, read +0.8 ps on ``report_*`` with the new
constraints; that cluster was not signed off again.

Sign-off, ``signoff run signoff/dfa_cluster.toml -j 3``, with the new shift
constraints and the two ``frozen.except`` names that run 028 needed:

=====  ======================================================================
run    verdict
=====  ======================================================================
029    SIGNOFF PASS, 29 checks (not applicable: lock, in a clone without a
       locked copy beside it; antenna, rebuilt, levels, faults). Setup
       +20.6 ps at SS, hold +1.01 ps at FF at the output
       ``report_offset[1]``, now in both modes (run 028 read +23.5 ps for
       the shift mode's outputs, at ``scan_out[0]``), and +1.19 ps inside;
       clock pin slew at most 51.4 ps at TT, port skew 42.5 ps at SS, IR
       drop 0.57% (VSS); bench 10.74 bytes per cycle, step 1, verdict 6;
       53 minutes
=====  ======================================================================

Top
---

029a: M2 and M3 along all four edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first form of the keep-out was trial 028k's: obstructions of 0.072 um
(two tracks) on M2 and on M3 along all four edges of each cluster, 32
strips, in ``flow/dfa_engine/floorplan.tcl``. The clusters' signal pins
are all on M4 and M5, and the rows keep a 2 um halo, so it closes no pin
and moves no cell: placement repair read the same 671 slew violations and
1,275 buffers as run 028. Global route had no overflow, 69 slew
violations, and met setup after its repair (+8.5 ps at SS, hold +5.7 ps at
FF, flow). The detailed route ended with two markers after 25 minutes::

  violation type: Metal Spacing
    srcs: obstruction:  obstruction:  net:net5904
    bbox = (134.1720, 104.1480) - (134.1900, 104.1610) on Layer M3
  violation type: Metal Spacing
    srcs: net:_12417_ net:VDD
    bbox = (422.2770, 107.7130) - (422.2800, 107.7470) on Layer M3

The first is run 028's marker, moved up by the strip: ``u_cluster0``'s
north edge is at y 104.076, the M3 strip ends at 104.148, and M2's next
free track lies at 104.184. A VIA23 there has its M3 pad from 104.161, 13
nm from the strip, where M3 needs 18. In run 028 the track at 114.021 lay
27 nm below ``u_cluster1``'s edge at 114.048 with its pad reaching to
114.044. The router keeps a track's wire clear of a blockage on its own
layer, but not the pad on the layer across. The cause is the M3
blockage beside an M2 track, which the strip only moves. The run was
stopped there, before its ECO rounds.

029: M2 along north and south, M3 along east and west
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out now blocks only the layer whose tracks run along each edge:
M2 along the north and south edges and M3 along the east and west edges,
16 strips of 0.072 um, and leaves the layer across open, so that a via's
pad on it stands at least 85 nm from the cluster's blockage. The top was
run again from its floorplan.

=============================================  ====================  ====================
stage, figure                                  run 028               run 029
=============================================  ====================  ====================
placement repair: slew violations, buffers     671, 1,275            671, 1,275
global route: slew violations, buffers         77, 96                117, 146
global route: hold buffers                     368                   538
global route: overflow                         0                     0
global route: setup at SS (flow)               -18.1 ps              +12.1 ps
global route: hold at FF (flow)                +6.1 ps               -3.9 ps
routed: setup at SS (flow)                     -56.9 ps              -52.4 ps
routed: TNS at SS (flow)                       -553.8 ps             -487.8 ps
routed: violations left                        1                     3
=============================================  ====================  ====================

The routed base (25 minutes of detailed route) has no marker at a
cluster's edge. Its three lie together in the horizontal channel between
``u_cluster0`` and ``u_cluster1``, at x 108.8 to 109.1 um, against the
supply: M6 spacing between ``net8660`` and VDD and between ``net8171`` and
VSS, and an M4 short between ``net8413`` and VSS, where the grid's via
stacks from the M2 rails to the M5 straps and from M5 to M8 stand::

  violation type: Metal Spacing
    srcs: net:net8660 net:VDD
    bbox = (109.0050, 108.7040) - (109.0590, 108.7400) on Layer M6
  violation type: Metal Spacing
    srcs: net:VSS net:net8171
    bbox = (108.8130, 107.6800) - (108.8670, 107.7400) on Layer M6
  violation type: Short
    srcs: net:VSS net:net8413
    bbox = (108.7880, 109.6070) - (108.8920, 109.6090) on Layer M4

Run 026's base also ended with two markers, which its first ECO round
cleared. Run 029's first ECO round added 328 cells and resized 105 (run
028: 289 and 87), 267 of them hold buffers, and routed 829 nets. Its
detailed route did not converge: after its passes it read 7,465, 1,038,
755, 245, 101, 67, 66, 66, 27 and 27 violations, and the passes that work
on the guides' tiles ran on one thread for 25 to 29 minutes each (CPU time
equal to elapsed time). Its last count was 4 M4 and 10 M6 spacing
violations and 4 M2, 1 M3 and 8 M4 shorts. It was stopped by hand after
100 minutes of detailed route, inside a pass, so the markers' places were
not written; the round's timing was not read, and no later round, sign-off
run, flat timing or hand-off check was run on this top.

.. image:: dfa_engine-029-base.png
   :alt: dfa_engine, run 029's routed base: the west column, the four clusters and the channels between them


Still open
----------

* The top with the cluster views' pin limits still has no final
  database. The keep-out cleared the markers at the clusters' edges from
  the routed base, but the first ECO round's detailed route does not
  converge in the channels (run 028's took 84 minutes and ended with
  three markers, run 029's was stopped after 100 minutes with 27). The
  next step is to read where its markers stand, which a round stopped
  inside a pass does not write: run the round again with a limit on its
  passes (so that it writes its report), and read the markers against the
  supply's via stacks in the channels and the 1,275 placement buffers on
  the nets into the clusters. All three switches stay off by default, and
  ``make`` builds run 026's layout.
* Flat timing and the hand-off check, as in run 024 and ``signoff/pending``.
* The shift constraints' new minimums were signed off on run 028's cluster
  only; the release run's cluster, which ``make`` builds, read +0.8 ps in
  the probe above and was not signed off again with them.
* The variance in the sign-off's RTL comparison (024a) is still
  unexplained.
