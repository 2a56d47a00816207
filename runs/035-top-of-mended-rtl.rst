The top of the mended RTL, a fifth ECO round, and both levels signed off
=========================================================================

Run 035 finishes run 034's build. Its cluster and the top's base, routed
and filled, are run 034's. The top's four ECO rounds ran again from that
base, and a fifth round was added. Both levels then signed off, and the
project's own checks and ``make publish`` ran on the result.

Course of the run
-----------------

Run 034's build was kept under ``/var/cache``. Its clone, at c4507d7 with
2156313's change to the top's ECO script already in place, was reset to
5797c99. The only file that this changed among the layout's inputs was that
script, whose content stayed the same. ``make final-top NUM_CORES=12``
started at 03:15 UTC and found everything up to the top's base up to date.
It ran the four ECO rounds, which ended at 04:38:

=====  =====  =======  =======  ====  =====  ==============  =============
round  added  resized  removed  nets  route  setup WNS, SS   hold WNS, FF
=====  =====  =======  =======  ====  =====  ==============  =============
1      261    25       0        506   clean  -76.8 ps        -3.8 ps
2      5      53       0        101   clean  -17.3 ps        +4.3 ps
3      14     3        0        33    clean  -18.0 ps        +2.5 ps
4      212    4        0        430   clean  -18.0 ps        +5.1 ps
=====  =====  =======  =======  ====  =====  ==============  =============

The WNS figures are those of each round's own extraction after its route.
The first round put a chain of 10 BUFx2 in front of each reset
synchronizer, for removal at FF in scan shift (``removal_count``, with the
limit of 12 from 2156313). Its count read -2.7 ps before the ninth buffer
and +8.0 ps before the tenth, against its 10 ps margin.

The cluster's sign-off ran again, from the main checkout at 5797c99 at
``-j 3`` beside the ECO rounds. It passed with the record compared:

::

  SIGNOFF PASS dfa_cluster: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's first sign-off, of the fourth round, failed on two items:

::

  FAIL  electrical   fail slew/func/SS: 1 pins over; worst u_cluster2/scan_en 0.3273 ns (at most 0.288)
  FAIL  slack        fail recovery/func/SS: -0.01898 ns (at least 0), rst_n to u_core_reset_sync.meta_n$_DFF_PN0_/RESETN; 2 of 4 endpoints miss

* **Recovery.** The setup steps of rounds 2 to 4 had raised the core
  reset's ten removal buffers to BUFx16f, at about 16.8 ps each at SS.
  Recovery at SS in the function mode, under the 1 ns ``set_max_delay``
  from ``rst_n``, then missed by 19.0 ps. Removal at FF in scan shift held
  +62.8 ps, because the count had been made in a session where the new
  buffers were not yet legally placed: the first buffer alone took 40 ps
  off the slack there.
* **Slew.** ``u_cluster2/scan_en`` read 327 ps at SS against the cluster
  view's 288 ps. It sits at the end of a BUFx16f's wire, about 280 um long.
  The third round's repeaters on long nets treat nets into core cells only.

A fifth round (6ae34e5) was run on the fourth's database. It ran by the
round's own recipe (``make eco-top ECO_VARIANT=eco5 ...``), because the
edited ECO scripts were newer than the earlier rounds' databases. Their
edits sit behind switches that are off in rounds 1 to 4, and the rounds
repeat exactly at 12 threads, so those rounds would give the same
databases. That claim was not checked by running them again. The round
does two things:

* ``trim_reset_removal`` reads recovery at SS in both modes and removal at
  FF in scan shift, each in a session of its own
  (``flow/lib/reset_window.tcl``). It then takes out the buffers nearest
  the pins, as many as give the largest smaller slack::

    [INFO FLW-0148] 3 of 10 buffers taken out in front of u_core_reset_sync.sync_n$_DFF_PN0_/RESETN, u_core_reset_sync.meta_n$_DFF_PN0_/RESETN: recovery -19.0 to 28.2 ps at SS, removal 62.8 to 31.8 ps at FF

* ``repeat_cluster_pin_nets`` runs alone::

    [INFO FLW-0105] u_cluster2/scan_en: 327 ps, 2 repeaters on a path over rows of 398 um

The round added 2 cells, removed 3 and rerouted 4 nets. Its detailed route
had 60 violations after its first pass and 0 at its end. It ran 11
minutes, and its extraction read setup +18.0 ps at SS.

While the round ran, a ``make -j 2 handoff`` in the clone started the
cluster's ECO and the top's first round again, because ``rsync -a`` from
the main checkout had given the edited scripts newer dates. It was stopped
within a minute, before either wrote a database; the cluster's ECO log of
run 034 was overwritten. The scripts' dates in the clone were set back
before the databases, and the steps that followed were run target by
target. No ``make signoff`` ran in the clone after that.

Top sign-off
------------

The sign-off ran from the main checkout at 6ae34e5 with ``--record``:

::

  SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A second run of the same database into ``build/signoff/dfa_engine.compare``
compares the record (see the closing line of its log in the session).

==========================  ====================  ====================
figure                      run 031               run 035
==========================  ====================  ====================
setup at SS                 +27.5 ps              +18.0 ps
hold at FF                  +5.13 ps              +5.14 ps
recovery at SS (rst_n)      \-                    +31.8 ps
synthesized cells           17,861                17,711
placed cells                \-                    24,120
cell area                   3,607 um2             3,376 um2
wire length                 466,650 um            419,012 um
port skew at SS (clk)       28.4 ps               38.7 ps
clock pin slew at TT        \-                    26.3 ps
IR drop                     \-                    1.62% (VSS)
power (workload)            319.4 mW              318.6 mW
router violations, DRC      0, 0                  0, 0
mutants                     \-                    29/30, 18/20
bench, bytes per cycle      10.74                 10.11
==========================  ====================  ====================

The bench's figure is lower because the workload is now requirement 5's
worst case, in which every rescan meets its log in its fourth segment. The
run-031 column is taken from ``runs/signoff.csv`` before this run; a dash
marks a figure that it does not hold.

Own checks
----------

All of these ran on run 035's databases from the clone:

=========================  ======  ========================================================================
step                       result  figures
=========================  ======  ========================================================================
``flat-timing``            pass    six sessions; setup +18.0 ps at SS, hold +3.0 ps at FF, no pin over a
                                   slew or capacitance limit
``routed-figures``         pass    both levels' routed netlists: 10.11 bytes per cycle (152 cycles a
                                   packet), step 1.00, verdict 6
``scan-shift-top``         pass    80 chains, 24,744 flops, 407 shift cycles
``scan-shift-cluster``     pass    16 chains
``four-state``             pass    0 unknown samples
``check-layout-targets``   pass    6, 6 and 11 items
``port-clocks``            made    engine: ingress skew 53.0 ps at SS (offset 38.7 ps), cluster: both
``handoff``                made    views, parasitics, constraints and GDS of both levels
``handoff-check``          FAIL    first 2, then 1 of 16 rows outside 5 ps at SS and at FF (below)
``publish``                made    12 files in ``doc/published``
=========================  ======  ========================================================================

``routed-figures`` also ran on the fourth round's netlist, with the same
figures. ``handoff-check`` read both view pairs in OpenROAD and OpenSTA
without a problem. At first two rows missed:

* **Ingress output hold.** The views give 362.0 ps against the sign-off's
  158.3 ps at SS, and 217.9 against 80.6 ps at FF. ``in_ready`` is now the
  ready register ANDed with the core reset synchronizer's output. The
  sign-off's hold path starts at the ready register
  (``u_ingress.ready$_SDFF_PN0_``) and its setup path at the
  synchronizer. The early view's one clock-to-output arc reads about
  960 ps at SS, and output setup agrees with the sign-off (92.1 against
  91.7 ps). The error is optimistic for hold, and its cause was found
  and mended (below).
* **Scan input setup.** The views give 38.1 against 56.2 ps at SS
  (``scan_in[78]``) and 227.6 against 240.2 ps at FF (``scan_in[71]``).
  This is the pessimistic side, as in run 032 at FF, and the cause is not
  found.

The scan input row stays in ``signoff/pending``. Its path was reported
three times at SS: in a copy of the sign-off's timing session, in a copy of
the views session with the late delays, and in a copy of the check's
session:

=================================  ==============  =============  =============
``scan_in[78]`` to ``u_cluster3``  sign-off        views session  check
=================================  ==============  =============  =============
driver delay at the port           86.98 ps        none           73.62 ps
port to ``input281/A``             0.00 ps         31.41 ps       in the model
model's setup constraint           \-              \-             -246.06 ps
slack                              56.21 ps        53.46 ps       38.14 ps
=================================  ==============  =============  =============

The model's constraint agrees with the sign-off's capture clock, cluster
check and buffer delay within about 1 ps, apart from the wire from the port
to ``input281``. The views session times that wire from an ideal source,
31.4 ps falling. The check then adds the chip's driver into the pin's
lumped 21.2 fF, whereas the sign-off times the driver into the wire's
resistance and capacitance. The two differ by 18 ps. The 15 scan inputs of
``u_cluster3`` and four others have 16 to 25 fF on their pins, and no
ingress or egress input has over 4.5 fF. Input buffers at those pins would
shorten the wires, but that changes the layout, and it was not done in
this run.

The in_ready row was checked in a copy of the views session at SS, which
printed the arrivals at every output on the early delays with the derates
unset. Only three outputs have a gap between their latest and earliest
arrival: ``in_ready`` (205.6 ps rising, 190.5 ps falling), ``out_valid``
(153.3, 143.5) and ``ring_out_valid`` (92.1, 90.8), the three ports that
the RTL mend gates with the reset. For every other output the two are
equal. The early view's arc for ``in_ready``, 959.3 ps at 1.44 fF, stands
near the latest arrival (973.0 ps), as the arc of ``out_data[40]``
(715.0 ps) stands near its single arrival (721.2 ps). The views session
now writes each output's gap, and ``flow/lib/early_arcs.py`` moves that
output's early ``cell_rise`` and ``cell_fall`` tables down by it. The
views were made again (no cluster output has a gap) and the check ran
again:

::

  early_arcs: build/handoff/dfa_engine/dfa_engine_slow_early.lib: 3 outputs moved to their earliest path (in_ready 205.6/190.5, out_valid 153.3/143.5, ring_out_valid 92.1/90.8)
  ingress    output hold   SS      160.4   158.3    2.0         pass    in_ready          in_ready
  ingress    output hold   FF      81.6    80.6     1.0         pass    in_ready          in_ready
  view_check: SS: 16 figures, 1 outside 5 ps
  view_check: FF: 16 figures, 1 outside 5 ps

``make publish`` then wrote the view agreement table again, and
``publish-check`` passed.

Layout
------

.. image:: dfa_engine-035-eco5.png

The picture is of the fifth round's database, made by ``make images``.

Not run
-------

``make signoff`` did not run as one command on this build, since the
stages came from two sessions; its steps were run one by one as listed
above, and ``publish-check`` passed after each ``make publish``. The
egress and ring interfaces' worst hold is on other ports, so the check
does not compare ``out_valid``'s and ``ring_out_valid``'s moved arcs with
the sign-off.
