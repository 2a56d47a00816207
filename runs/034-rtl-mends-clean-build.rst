RTL mends, a cluster ECO for slow nets, and both levels built again
===================================================================

Run 034 lays out the RTL with three mends: the clusters take the lane
count of the top, the lane log's accept search no longer lags the compare
index, and ``in_ready``, ``out_valid`` and ``ring_out_valid`` are gated
with their domain's reset. It is also the first layout with the cluster's
port buffers and measured view checks on by default.

Run 033, ``make signoff NUM_CORES=12`` on a clean clone of 0fc14dc (the
earlier RTL with the six switches on), was stopped during the cluster's
ECO once the mends were ready, and recorded nothing.

Course of the run
-----------------

``make signoff NUM_CORES=12`` started at 21:24 UTC on a clean clone of
dab3aef. At 22:39, before the top's synthesis, ``rtl/dfa_pkg.sv``,
``rtl/dfa_engine.sv`` and ``rtl/dfa_cluster.sv`` were replaced by those of
185f89b, which give both levels their lane count from the package instead
of a parameter on the cluster instances, with their dates kept so that the
cluster was not built again. The cluster's synthesis from 185f89b's RTL,
run on its own, gave the same netlist byte for byte (sha1 c32a7425 of
``1_2_yosys.v``).

The cluster's first sign-off failed, on three causes:

* The bench did not build and the design check counted 4 parameter
  overrides, since the sign-off had started on dab3aef's RTL, whose top
  passed ``LANES`` to the clusters (mended by 185f89b).
* 44 pins over the 320 ps slew limit, all on one ``scan_en`` branch in
  lane 2's log: ``wire3351``, a BUFx16f with 45 loads over 28 um, read
  14.4 ps at its output and 546.5 ps at SS at ``load_slew3350/A``. The
  flow's own extraction read the same (547.1 ps); the ECO's slew repair on
  global routes had passed the net.
* The frozen placement's except list still named run 029's buffers.

Setup was +107.0 ps at SS (+20.6 ps in run 031): the accept search now
starts from its own register, which took 64 comparator loads off
``compare_index_q``.

The cluster's ECO now splits the loads of every net over 80% of the limit
on the extraction into groups of at most 16, each behind a BUFx4 at the
group's centre (``split_slow_nets``, c4507d7)::

  [INFO FLW-0141] net3334: 44 loads behind 3 buffers
  [INFO FLW-0141] net2605: 81 loads behind 6 buffers
  [INFO FLW-0141] net3309: 63 loads behind 4 buffers
  [INFO FLW-0142] 7 nets over 256 ps of slew: 5 split

That ECO ran again on run 034's routed base in a copy of the build. The
new cluster's LEF equals the first one's, and its Liberty views differ in
their figures (up to 6 ps), so the top, which had started at 22:44 on the
first views, was stopped at 23:08. The clone was fast-forwarded to
c4507d7, with the five changed files dated back so that the cluster's base
was kept, the new ECO's results were put in the build, and ``make
signoff-top`` started the top from its synthesis.

Cluster sign-off
----------------

The cluster's sign-off ran from the main checkout at 0412dc8, on run 034's
build, so that the lock was compared and the bench was the one that the
repository holds. The first run failed only on the record, whose figures
were run 031's (bench 10.74 bytes per cycle, setup +21.3 ps); the second,
with ``--record``, wrote the new figures into ``runs/signoff.csv`` and
left the record itself uncompared:

::

  SIGNOFF PASS dfa_cluster: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ==================  ==================
figure                      run 031             run 034
==========================  ==================  ==================
setup at SS                 +20.6 ps            +107.0 ps
hold at FF                  +1.01 ps            +2.45 ps
synthesized cells           19,830              19,987
routed cells                23,854              24,273
cell area                   3,747 um2           3,774 um2
wire length                 186,732 um          182,722 um
port skew at SS             42.5 ps             38.7 ps
IR drop                     0.57%               0.57%
power (workload)            66.9 mW             66.7 mW
bench, bytes per cycle      10.74               10.11
==========================  ==================  ==================

The bench's figure fell because its workload now has every rescan meet its
log in the fourth segment, requirement 5's worst case; the RTL's cycles at
4 lanes are those of run 031 on the earlier workload. ``make
scan-shift-cluster`` (16 chains, 5,236 flops, every chain shifts), ``make
four-state`` and the cluster's port clocks passed on this build.

Top
---

The top's first ECO round stopped at 01:40 with ``FLW-0073``: the count of
buffers for removal in scan shift read -2.7 ps at FF after the 8 allowed,
at about 10.6 ps a buffer. The limit is now 12 (2156313), and the rounds
started again at 01:45. Its first round's detailed route still held 5 violations
at 02:24, after 40 minutes, and rounds 2 to 4 and the top's sign-off were
still ahead, so the run was left unfinished at the end of the session: the
top of the mended RTL has no final database and no sign-off.

Not run
-------

On the mended RTL: the top's sign-off, flat timing, the hand-off views
and their check, the top's port clocks and scan shift, the layout targets,
the routed figures (throughput, step and verdict on both levels' routed
netlists) and ``make publish``. ``publish-check`` therefore fails until
they have run, and the integration notes' tables are missing, except run
023's pin order. Both rows of ``signoff/pending`` stay open for that
reason.

