Top: slew across the cluster pins, and a fifth ECO round
========================================================

Flat timing of run 024 gained a check of every pin's transition and
capacitance limit. It found 211 pins over the cell library's 320 ps at SS,
all on nets that cross a cluster pin, which neither level's sign-off sees.
Run 027 adds a fifth ECO round (variant ``eco5``) to run 024's routed top
for them. The cluster is the release run's, as in runs 023 and 024.

Finding
-------

``make flat-timing`` now runs ``report_check_types -max_slew
-max_capacitance -violators`` in each session and fails on any pin over its
limit (``scripts/flat_timing.tcl``). On run 024's sign-off netlist and
extraction it reads:

======  ======  ==============  ==========================================
corner  pins    worst           pin
======  ======  ==============  ==========================================
SS      211     1112.1 ps       ``u_cluster3/hold5208/A`` (``feed_data[25]``)
TT      151     1059.1 ps       the same
FF      130     1030.7 ps       the same
======  ======  ==============  ==========================================

Every one of them lies on a net that crosses a cluster pin; no capacitance
limit is broken. At SS, 198 are the first cells inside a cluster on its
input nets: 133 on ``feed_*`` and 44 on ``order_*`` of ``u_cluster2`` and
``u_cluster3``, 14 on ``ring_in_*`` of ``u_cluster2``, 4 on ``ring_rst_n``,
2 on ``rst_n`` and 1 on ``scan_en``. Another 5 are ``u_cluster1``'s ring
output buffers, which drive 177 um to ``u_cluster2``, and 8 are the top's
buffers behind the clusters' ``scan_out`` pins.

::

  Fanout    Cap   Slew  Delay   Time   Description
                 28.3    0.0  788.0 ^ place6754/A (BUFx3_ASAP7_75t_L)
       1   68.7  246.7   44.7  832.7 ^ place6754/Y (BUFx3_ASAP7_75t_L)
               1112.1  372.3 1205.0 ^ u_cluster3/hold5208/A (BUFx2_ASAP7_75t_R)

The worst is the bank reader's word bit 25 for ``u_cluster3``: a BUFx3 in
the west column drives 346 um of wire, mostly on M2 and M3, of 67 fF and
about 10.8 kohm, to the cluster's pin in the vertical channel. The top's own
extraction of the net holds the same wire, and its sign-off times the net's
delay through the cluster's view, but the view's pins carry no
``max_transition`` (``write_timing_model`` writes none), so the top checks
no limit there. The cluster's own sign-off drives the pin from a BUFx2 at
no input slew. Both sign-offs pass: the top's worst data slew is 304.4 ps,
on a register of its own.

Inputs reach their first cell within about 1 um of the pin, so the top's
slew at the pin stands for the slew inside. For outputs it does not: the
views' output transition tables read the clusters' ``scan_out`` nets under
288 ps in the top, where flat timing reads up to 437 ps at the top's
buffer behind ``u_cluster2/scan_out[10]``, whose cluster-side driver is the
last flop of chain 10.

The new checks were seen to fail on bad inputs: ``make
flat-timing-slew-negative``, with the top's wires at twenty times their
resistance, read 16,183 pins over the limit and failed as it must;
``make flat-timing-negative``, with one cluster's extraction missing,
stopped the session and the budget table (``func.SS.budgets is missing``);
and ``flow/lib/view_limits.py`` refused a view that already had limits.

Fix
---

The cause lies in the hand-off between the levels: the clusters' views say
nothing of the slew their pins can take or the load their outputs can
drive. Two changes follow from it.

* The hand-off views now carry pin limits (``flow/lib/view_limits.py``,
  called by ``flow/lib/views.tcl``): ``max_transition`` of 288 ps on every
  data input, the cell library's 320 ps less 10% for the wire to the first
  cell inside, and on every output ``max_capacitance``, the load at which
  its own transition tables reach 288 ps. A chip that instantiates the
  engine checks its pins with them. The cluster views that the top is built
  and signed off with come from ``flow/dfa_cluster/abstract.tcl`` and carry
  no limits yet: changing them changes every stage of the top, so it waits
  for the next rebuild of the top, where the main flow's repair can then
  buffer these nets from placement on.
* On the routed top, a fifth ECO round (``ECO_CLUSTER_PIN_SLEW=1``,
  ``repeat_cluster_pin_nets`` and ``buffer_cluster_output_pins`` in
  ``flow/lib/eco_repairs.tcl``) puts repeaters on the nets into every
  cluster input pin whose slew in the top is over 288 ps (258 pins in run
  024's top) and a strong buffer beside each cluster ``scan_out`` pin whose
  wire is long. ``make`` keeps the layout at the fourth round: the round is
  on trial.

Trials of the fifth round
-------------------------

Each trial ran on run 024's fourth round (``eco4``), on five threads,
beside run 026, with the flow's own extraction before and after.

=====  ==========================================  ======  =====================================================
trial  repeaters                                   cells   result
=====  ==========================================  ======  =====================================================
027a   at equal fractions of the routed path       n/a     stopped while placing, after 128 of the 258 pins:
                                                           138 points lay over a cluster, with no row within
                                                           20 um
027b   on the routed path, each moved back toward  368     routed clean in one detailed route run (41 minutes);
       the driver to the nearest row; scan_out             flat timing: 111 pins over the slew limit at SS
       buffers beyond 50 um                                (was 211), worst 725.5 ps, and setup -34.8 ps on
                                                           ``scan_in[27]`` (was -27.2 ps)
027c   on the shortest path over rows, segments    508     detailed route: 12,859, 702, 508, 177 and 81
       of at most 120 um; scan_out buffers beyond          violations after its first five passes, then the
       40 um                                               sixth ran over 40 minutes on one thread without
                                                           reporting progress; stopped
027d   the same, segments of at most 170 um        308     first detailed route: 11,630 and 579 violations,
                                                           then DRT-1231 (no access point on
                                                           ``u_sequencer.record_offset[2][1]``'s SI pin); the
                                                           ECO destroyed every signal wire and routed again on
                                                           the guides: 16,397 to 641 violations after eleven
                                                           passes; stopped
=====  ==========================================  ======  =====================================================

::

  [INFO FLW-0106] 258 cluster input pins over 288 ps of slew, 345 repeaters      (027b)
  [INFO FLW-0106] 258 cluster input pins over 288 ps of slew, 481 repeaters      (027c)
  [INFO FLW-0113] 19 cluster output pins matching scan_out* over 40 um: buffers beside them
  [INFO FLW-0106] 258 cluster input pins over 288 ps of slew, 281 repeaters      (027d)

Trial 027b showed why repeaters on the routed path are not enough. Where the
router had taken a net over a cluster, on the layers above the cluster's,
no row lies under the path, and the repeater went back to the last row,
near the driver. ``u_cluster2/feed_data[33]`` (327 ps before the round)
got its one repeater 55 um from its driver, and the rerouted rest, about
210 um from a BUFx8, read 725.5 ps at the cluster's first buffer. Trials 027c
and 027d therefore place the repeaters on the shortest path over rows, found
on a 2 um grid (``channel_path``), so that they stand in the channels
between the clusters.

Trials 027c and 027d repair only what the top sees, and neither routed
clean in the time of this run: both put 300 to 500 cells into the
channels between the clusters and the west column, where the third and
fourth rounds had already added buffers. 027c's detailed route stalled in
its sixth pass; 027d's first detailed route stopped on a pin that its new
cells had left without an access point, and its second, over every net,
converged slowly. No trial reached a sign-off run, and ``make`` keeps the
layout at the fourth round.

Still open
----------

* The 211 pins over the slew limit in flat timing, at the cluster pins of
  run 024. The fix that the cause calls for is in the top's main flow: the
  cluster views that it reads get the same pin limits as the hand-off
  views, so that its repair buffers these nets from placement on, in the
  channels before the tree and the hold buffers fill them. That rebuilds
  the top from synthesis. An ECO of 300 repeaters or more on the routed
  top did not route clean in trials 027c and 027d.
* ``scan_in[27]``: -27.2 ps at SS in flat timing (run 024).
* The cluster's scan budgets stand in series with the engine's (the late
  misses in the tables of ``doc/integration.rst``), and its shift
  constraints lack the function mode's negative minimums (two early misses
  at FF in scan shift).
