The top of the mended RTL in six ECO rounds, and both levels signed off
=======================================================================

Run 035 finishes run 034's build. Its cluster and the top's routed and
filled base are run 034's. The top's four ECO rounds ran again from that
base, and two rounds were added. Both levels then signed off, the
project's own checks all passed, and ``make publish`` wrote the
integration notes' tables from the result.

Course of the run
-----------------

Run 034's build was kept under ``/var/cache``. Its clone, at c4507d7 with
2156313's change to the top's ECO script already in place, was reset to
5797c99. Among the layout's inputs, that script was the only file that
changed, and its content stayed the same. ``make final-top NUM_CORES=12``
started at 03:15 UTC and found everything up to the top's base up to date.
It ran the four ECO rounds, which ended at 04:38:

=====  =====  =======  =======  ====  =====  ==============  =============
round  added  resized  removed  nets  route  setup WNS, SS   hold WNS, FF
=====  =====  =======  =======  ====  =====  ==============  =============
1      261    25       0        506   clean  -76.8 ps        -3.8 ps
2      5      53       0        101   clean  -17.3 ps        +4.3 ps
3      14     3        0        33    clean  -18.0 ps        +2.5 ps
4      212    4        0        430   clean  -18.0 ps        +5.1 ps
5      2      16       3        36    clean  +25.8 ps        -2.2 ps
6      1      0        0        2     clean  +25.8 ps        +5.1 ps
=====  =====  =======  =======  ====  =====  ==============  =============

Each round's WNS figures come from its own extraction after its route. The
first round put a chain of 10 BUFx2 in front of each reset synchronizer
for removal at FF in scan shift (``removal_count``, with the limit of 12
from 2156313). Its count read -2.7 ps before the ninth buffer and +8.0 ps
before the tenth, against its 10 ps margin.

The cluster's sign-off ran again from the main checkout at 5797c99, at
``-j 3`` beside the ECO rounds, and passed with its record compared:

::

  SIGNOFF PASS dfa_cluster: 30 passed; not applicable: antenna, rebuilt, levels, faults

035a: the fourth round
~~~~~~~~~~~~~~~~~~~~~~

The top's first sign-off failed on two items:

::

  FAIL  electrical   fail slew/func/SS: 1 pins over; worst u_cluster2/scan_en 0.3273 ns (at most 0.288)
  FAIL  slack        fail recovery/func/SS: -0.01898 ns (at least 0), rst_n to u_core_reset_sync.meta_n$_DFF_PN0_/RESETN; 2 of 4 endpoints miss

* **Recovery.** The setup steps of rounds 2 to 4 had raised the core
  reset's ten removal buffers to BUFx16f, at about 16.8 ps each at SS.
  Under the 1 ns ``set_max_delay`` from ``rst_n``, recovery at SS in the
  function mode then missed by 19.0 ps. Removal at FF in scan shift held
  +62.8 ps, because the count had been made in a session where the new
  buffers were not yet legally placed: there, the first buffer alone took
  40 ps off the slack.
* **Slew.** ``u_cluster2/scan_en`` read 327 ps at SS against the cluster
  view's 288 ps, at the end of a BUFx16f's wire of about 280 um. The third
  round's repeaters on long nets treat only nets into core cells.

035b: the fifth round, first form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth round (6ae34e5) ran on the fourth's database. It was run by its
own recipe (``make eco-top ECO_VARIANT=eco5 ...``), because the edited ECO
scripts were newer than the earlier rounds' databases. Their edits sit
behind switches that are off in rounds 1 to 4, and the rounds repeat
exactly at 12 threads, so those rounds would give the same databases. That
was not checked by running them again.

* ``trim_reset_removal`` reads recovery at SS in both modes and removal at
  FF in scan shift, each in a session of its own
  (``flow/lib/reset_window.tcl``). It then takes out the buffers nearest
  the pins, as many as give the largest smaller slack::

    [INFO FLW-0148] 3 of 10 buffers taken out in front of u_core_reset_sync.sync_n$_DFF_PN0_/RESETN, u_core_reset_sync.meta_n$_DFF_PN0_/RESETN: recovery -19.0 to 28.2 ps at SS, removal 62.8 to 31.8 ps at FF

* ``repeat_cluster_pin_nets`` runs alone::

    [INFO FLW-0105] u_cluster2/scan_en: 327 ps, 2 repeaters on a path over rows of 398 um

Its sign-off passed (``SIGNOFF PASS dfa_engine: 29 passed``, setup
+18.0 ps at SS, hold +5.14 ps at FF, recovery from ``rst_n`` +31.8 ps).
Flat timing, the routed figures, scan shift of the top and the layout
targets passed on it. ``make handoff-check`` failed in two rows at both
corners:

* **Ingress output hold.** The views gave 362.0 ps against the sign-off's
  158.3 ps at SS, and 217.9 against 80.6 ps at FF, which is optimistic.
  ``in_ready`` is now the ready register ANDed with the core reset
  synchronizer's output. The sign-off's hold path starts at the ready
  register, and its setup path at the synchronizer. A copy of the views
  session at SS printed the arrivals at every output on the early delays,
  with the derates unset. Only three outputs had a gap between their
  latest and earliest arrival: ``in_ready`` (205.6 ps rising, 190.5 ps
  falling), ``out_valid`` (153.3, 143.5) and ``ring_out_valid`` (92.1,
  90.8), the three ports that the RTL mend gates with the reset. The early
  view's arc for ``in_ready``, 959.3 ps at 1.44 fF, stood near the latest
  arrival (973.0 ps), just as the arc of ``out_data[40]`` (715.0 ps) stood
  near its single arrival (721.2 ps). The model writer takes the early arc
  along the latest path. The views session now writes each output's gap,
  and ``flow/lib/early_arcs.py`` moves that output's early ``cell_rise``
  and ``cell_fall`` tables down by it (30f88d7). No cluster output has a
  gap. The row then read 160.4 against 158.3 ps at SS.
* **Scan input setup.** The views gave 38.1 against 56.2 ps at SS
  (``scan_in[78]``), and 227.6 against 240.2 ps at FF (``scan_in[71]``).
  This is the pessimistic side. The path was reported in copies of the
  sign-off's timing session, of the views session with the late delays,
  and of the check's session:

  =================================  ==============  =============  =============
  ``scan_in[78]`` to ``u_cluster3``  sign-off        views session  check
  =================================  ==============  =============  =============
  driver delay at the port           86.98 ps        none           73.62 ps
  port to ``input281/A``             0.00 ps         31.41 ps       in the model
  model's setup constraint           \-              \-             -246.06 ps
  slack                              56.21 ps        53.46 ps       38.14 ps
  =================================  ==============  =============  =============

  The model's constraint agrees with the sign-off's capture clock, cluster
  check and buffer delay within about 1 ps, except for the wire from the
  port to ``input281``, which stood 112.6 um from the pin. The views
  session times that wire from
  an ideal source, and the check adds the chip's driver into the pin's
  lumped 21.2 fF. The sign-off times the driver into the wire's resistance
  and capacitance. The two differ by 18 ps. The 15 scan inputs of
  ``u_cluster3`` and four others carried 16 to 25 fF on their pins, while
  no ingress or egress input carried over 4.5 fF.

035: the fifth round with input buffers at their pins, and a sixth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth round's results were set aside (flow variant ``eco5_035`` in the
build), and the round ran again with one more step (4852fba),
``place_input_buffers_at_pins 30``. It moves each input port's buffer that
stands over 30 um from its pin to the free row nearest the pin, and raises
it to BUFx8:

::

  [INFO FLW-0093] input281 (far from its pin) moved 112.6 um to the pin scan_in[78], BUFx8_ASAP7_75t_L
  [WARNING FLW-0094] input218: no free row near the pin scan_in[20]
  [WARNING FLW-0094] input268: no free row near the pin scan_in[66]
  [INFO FLW-0149] 16 input buffers moved to their pins

Two buffers found no free row within 20 um of their pins and stayed. The
round's detailed route went from 585 violations after its first pass to 0.
Its hold repair had run on the extraction from before the moves, and after
the route it read -2.2 ps at FF at
``u_sequencer.record_offset[11][6]$_DFFE_PP_/D``. A sixth round repairs
again on the fifth's extraction; it added one hold buffer and routed
clean. ``make final-top`` now ends in the sixth round (flow variant
``eco6``).

Top sign-off
------------

The sign-off of the sixth round ran from the main checkout with
``--record``:

::

  SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A second run on the same database, into ``build/signoff/dfa_engine.compare``,
compared the record and passed:

::

  SIGNOFF PASS dfa_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==========================  ====================  ====================
figure                      run 031               run 035
==========================  ====================  ====================
setup at SS                 +27.5 ps              +25.8 ps
hold at FF                  +5.13 ps              +5.14 ps
recovery at SS (rst_n)      \-                    +31.9 ps
synthesized cells           17,861                17,711
placed cells                \-                    24,121
cell area                   3,607 um2             3,378 um2
wire length                 466,650 um            419,004 um
port skew at SS (clk)       28.4 ps               39.1 ps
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
marks a figure that the file does not hold.

Own checks
----------

All of these ran on the sixth round's database from the clone, after the
sign-off:

=========================  ======  ========================================================================
step                       result  figures
=========================  ======  ========================================================================
``flat-timing``            pass    six sessions; setup +25.8 ps at SS, hold +3.0 ps at FF, no pin over a
                                   slew or capacitance limit
``routed-figures``         pass    both levels' routed netlists: 10.11 bytes per cycle (152 cycles a
                                   packet), step 1.00, verdict 6
``scan-shift-top``         pass    80 chains, 24,744 flops, 407 shift cycles
``scan-shift-cluster``     pass    16 chains (cluster unchanged since run 034)
``four-state``             pass    0 unknown samples (RTL)
``check-layout-targets``   pass    6, 6 and 11 items
``port-clocks``            made    engine ingress skew 53.4 ps at SS (offset 39.1 ps); cluster
``handoff``                made    views, parasitics, constraints and GDS of both levels
``handoff-check``          pass    16 rows at SS and 16 at FF within 5 ps, the widest 3.9 ps
``publish``                made    12 files in ``doc/published``; ``publish-check`` passed
=========================  ======  ========================================================================

With the input buffers at their pins, the sign-off's scan input setup rose
from 56.2 to 95.8 ps at SS, and the views read 98.4 ps.

Layout
------

.. image:: dfa_engine-035-eco6.png

The picture, made by ``make images``, shows the sixth round's database.

Not run
-------

``make signoff`` did not run as one command on this build, since the
stages came from two sessions. Its steps were run one by one, as listed
above. Rounds 1 to 4 were not run again after the ECO scripts changed. The
egress and ring interfaces' worst hold is on other ports, so the hand-off
check does not compare ``out_valid``'s and ``ring_out_valid``'s moved arcs
with the sign-off.

While the first fifth round ran, a ``make -j 2 handoff`` in the clone
started the cluster's ECO and the top's first round again, because
``rsync -a`` from the main checkout had given the edited scripts newer
dates. It was stopped within a minute, before either wrote a database, but
the cluster's ECO log of run 034 was overwritten. In the clone, the
scripts' dates were then set back to before the databases.
