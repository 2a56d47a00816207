Top: a fourth ECO round with margins for the clusters' views
============================================================

Run 024 adds a fourth ECO round (variant ``eco4``) to run 023's routed
top, on eight threads, for the two misses that flat timing found on run
023 and the top's sign-off did not: setup from ``scan_in[27]`` and
``scan_in[75]`` into the south clusters' scan inputs, and hold out of
``u_cluster1`` at FF. The cluster is the release run's, as in run 023.

Cause
-----

The top times the clusters through their Liberty views, whose checks are
scalars. They are written at no input slew and with the capture clock at
the late derate, so they lose the cluster's internal clock OCV and the
effect of a slow edge at the pin. Flat timing of run 023 read the path from
``scan_in[75]`` 47 ps worse than the top's sign-off, and hold from the
clusters' report outputs into ``u_sequencer.reported_*`` 6.8 ps worse,
where the ECO repairs to 5 ps.

Both scan inputs enter on the north edge and run about 150 um to the pins
of ``u_cluster0`` and ``u_cluster3`` in the channel between the cluster
rows. On run 023, ``scan_in[75]`` drove its input buffer ``input278`` 113
um away through the port's weak driver (85.4 ps at the port, 208 ps of
slew at the buffer), and ``scan_in[27]`` drove ``wire5465`` 59 um away,
whose 100 um wire reached the cluster's pin with 127 ps of slew. Inside the
cluster the same path runs 378 ps from the pin to the SI pin of
``g_lane[3].u_lane.u_log.g_entry[56].state_q[3]``, the first flop of chain
11, through three hold buffers and two BUFx2 that each drive about 21 fF.

Fix
---

The fourth round (``ECO_VIEW_MARGINS=1``, ``add_view_margins`` in
``flow/lib/eco_repairs.tcl``) gives its own repair two margins and takes
them back before it writes the database and its constraints:

* the 60 clk scan ports whose paths reach a cluster get 470 ps of input
  delay in place of 400 (70 ps, the release run's gap of 69 ps on
  ``scan_in[11]`` rounded up), and the buffer that such a port drives
  alone is moved to the port's pin and raised where its setup slack under
  the margin is negative;
* the 939 registers that capture from a cluster's outputs get 16 ps of
  hold uncertainty in place of 8.

::

  [INFO FLW-0101] 60 scan ports into the clusters, input delay 470 ps
  [INFO FLW-0102] 939 registers capture from the clusters, hold uncertainty 16 ps
  [WARNING FLW-0094] wire5465: no free row near the pin scan_in[27]
  [INFO FLW-0093] input278 (-38.6 ps under the margin) moved 113.5 um to the pin scan_in[75], BUFx8_ASAP7_75t_SL
  [INFO RSZ-0051] Resized 4 instances: 3 up, 0 up match, 0 down, 1 VT
  [INFO FLW-0086] 203 hold buffers added, 1 moved to their loads

The round added 203 cells and resized 2, rerouted 410 nets, and its
detailed route ended with no violation after its first run (14 minutes).
No row lies within 20 um of ``scan_in[27]``, which stands 1 um west of
``u_cluster1`` beside the west column's macros, so its buffer stayed where
it was.

A second form (024b) also raised such a buffer to BUFx16f where it stood
and put a repeater beside the cluster's pin. It made ``scan_in[27]`` worse
at the top's sign-off (-7.1 ps at SS): the BUFx16f loaded the port with
13.4 fF (53.2 ps at the port), and the repeater took 58.6 ps with the 100
um wire in front of it. It also read -1.0 ps of hold at FF in scan shift
from ``rst_n`` into ``u_sequencer.order_valid[11]``. It was not adopted,
and the round was run again in its first form, which gave the same
report.

Results
-------

=============================  =============  =============
figure                         run 023        run 024
=============================  =============  =============
sign-off setup at SS           +4.7 ps        +25.7 ps
sign-off hold at FF            +0.36 ps       +0.68 ps
flat setup, func SS            -44.1 ps (2)   -27.2 ps (1)
flat hold, func FF             -1.9 ps (12)   +1.2 ps
flat hold, shift FF            -1.9 ps (12)   +0.7 ps
flat hold out of the clusters  -1.9 ps        +6.5 ps
``scan_in[75]``, flat SS       -42.5 ps       +7.5 ps
=============================  =============  =============

``make flat-timing`` on the round's database and the extraction of sign-off
run 024a, the first below (the same layout as run 024):

::

  mode   corner    setup        tns      n     hold      n  in setup   in hold out setup  out hold    skew  cl hold   sec result
  func   SS      -27.2      -27.2      1     13.2      0      41.8     120.3     411.6      64.8    39.8     22.3    82 FAIL
  func   FF      178.7        0.0      0      1.2      0     305.9      59.3     614.4       6.5    39.9      1.2    75 PASS
  func   TT      108.5        0.0      0      5.1      0     207.8      87.4     539.1      32.3    39.6     10.9    85 PASS
  shift  SS     5164.9        0.0      0     13.2      0    9041.8     120.3    9411.6      64.8    39.8     22.3    87 PASS
  shift  FF     5498.6        0.0      0      0.7      0    9305.9      59.3    9614.4       6.5    39.9      1.2    82 PASS
  shift  TT     5382.9        0.0      0      5.1      0    9207.8      87.4    9539.1      32.3    39.6     10.9    81 PASS

The worst hold at FF, +1.2 ps, lies inside the clusters and equals the
cluster's own sign-off figure. The one miss left is ``scan_in[27]``:

::

               400.0 1101.0 ^ input external delay
  10.8   92.0   46.4 1147.4 ^ scan_in[27] (in)
  26.2   30.6   27.0 1174.4 ^ wire5465/Y (BUFx12f_ASAP7_75t_SL)
   0.5   14.0   78.4 1252.8 ^ u_cluster0/hold5056/Y (BUFx2_ASAP7_75t_R)
   0.6   10.8   25.8 1278.7 ^ u_cluster0/hold3684/Y (BUFx2_ASAP7_75t_R)
   0.7   11.2   24.9 1303.6 ^ u_cluster0/hold5057/Y (BUFx2_ASAP7_75t_R)
  23.2  157.4   51.2 1354.8 ^ u_cluster0/input243/Y (BUFx2_ASAP7_75t_L)
  20.6  172.8  185.2 1540.0 ^ u_cluster0/hold3685/Y (BUFx2_ASAP7_75t_R)
        198.1   36.2 1576.2 ^ u_cluster0/g_lane[3].u_lane.u_log.g_entry[56].state_q[3]$_DFF_P_/SI
                      -27.2   slack (VIOLATED)

After the port's 400 ps of budget, the port and the top's buffer take 73
ps, the 100 um wire with the cluster's first buffer 78 ps, and the cluster
323 ps after that buffer. The top has no row left for a buffer by that
port. What is left to try lies outside the ECO. The
cluster's scan input budget (400 ps, the same as the top's port) could
carry the top's wire to the south clusters, so that the cluster's repair
speeds up its own part. Or the chains could start at the flop nearest
their pin (``chain_order`` in ``flow/lib/scan.tcl`` now orders by fence and
place only). Or the south clusters' scan ports could move to an edge with
free rows beside it. Each of these means rebuilding the cluster or the
top's floorplan.

Sign-off runs
-------------

``signoff run signoff/dfa_engine.toml -j 3 --record`` on the fourth
round's database (commit b1913d5, the round run on eight threads):

=====  ==========================================================================
run    verdict and what failed
=====  ==========================================================================
024a   The RTL comparison failed, 384 registers' next states traced to two RTL
       registers without a partner (``g_bank[0].u_reader.lane_base[17]`` and
       ``[8]``, which synthesis removes), where run 023's run on the same RTL
       and synthesized netlist proved 3,846 of 3,847. ``signoff run --only rtl``
       on the same database then passed (7 of 7 items, 3,846 of 3,847
       registers proved). The run's folder was renamed while its DRC and
       mutant checks still ran, so both ended in errors, and their tracebacks
       and this run's first report were left in the next run's folder
       (``drc.traceback``, ``mutants.traceback``). 024a is no sign-off.
024b   the second form of the round above, ``--only parasitics,slack,
       electrical,clocks``: setup -7.1 ps at SS (``scan_in[27]``), hold
       -1.0 ps at FF in scan shift; not adopted
024    SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       faults, record. Setup +25.7 ps at SS (``out_ready`` to
       ``u_egress.out_data[49]``), hold +0.68 ps at FF in scan shift, data
       slew at most 304.4 ps at SS (``u_sequencer.reported_offset[8][3]/D``),
       clock pin slew at most 30.1 ps at TT, port skew 21.9 ps at SS, IR drop
       1.62% (VSS) and 1.58% (VDD), DRC, LVS, the RTL comparison (3,846 of
       3,847 registers proved, one on random cycles as in run 023),
       equivalence, bench, gate simulation and mutants (29 of 30 and 18 of
       20) pass (77 minutes on three threads, beside the clean build below)
=====  ==========================================================================

Own checks on run 024
---------------------

On the fourth round's database, with the release run's cluster and the
extraction of sign-off run 024a (the same layout as 024):

* ``make flat-timing``: FAIL, above.
* ``make handoff-check``: FAIL on one figure. The scan input setup reads
  213.8 ps in the views against 220.6 ps at sign-off at FF (6.8 ps, over
  the 5 ps tolerance) and 30.4 against 34.9 ps at SS (4.4 ps). The other 15
  figures at each corner agree within 3.6 ps. In run 023 the same figure was
  17.2 ps off at SS.
* ``make routed-figures`` on the round's netlist with the cluster's in all
  four instances: PASS, 10.74 bytes per cycle, step 1.00, verdict 6, the
  same as on run 023's netlist.
* The hand-off views were rebuilt at SS and FF only; the typical views,
  the LEF, GDS and netlist in ``build/handoff`` are still run 023's (the
  fourth round moves no pin: its DEF pins equal run 023's).

Clean-checkout run (run 025)
----------------------------

At commit 42f0417, which holds the top's ECO in three rounds and predates
the fourth, ``make signoff NUM_CORES=8`` on a clean clone with an empty
``build/`` took 289 minutes (03:13 to 08:02 UTC), beside run 024's rounds
and sign-off runs:

==========================  ===========================================================
step                        result
==========================  ===========================================================
signoff-cluster             SIGNOFF PASS ``dfa_cluster``, 29 checks (84 min); its routed
                            DEF equals the release run's byte for byte
signoff-top                 SIGNOFF PASS ``dfa_engine``, 29 checks (195 min, flow, ECO
                            rounds and sign-off); setup +4.7 ps at SS, hold +0.36 ps at
                            FF, as in run 023. Its placement and tree databases and the
                            routed DEFs of the base layout and of all three ECO rounds
                            equal run 023's byte for byte
handoff                     passed
flat-timing                 FAILED, as in run 023: func SS setup -44.1 ps (2 endpoints),
                            func and shift FF hold -1.9 ps (12 endpoints)
check-layout-targets        passed
scan-shift-cluster, -top    passed
four-state                  passed
port-clocks                 passed
handoff-check               FAILED, scan input setup outside 5 ps at SS and FF, as in
                            run 023
==========================  ===========================================================

``lock`` was not applicable in the clean clone, which has no locked copy
beside it. ``make routed-figures`` was not yet one of the steps at that
commit.

Still open
----------

* ``scan_in[27]``: flat setup -27.2 ps at SS, and the hand-off check at FF.
  The fix lies in the cluster's scan input budget, its chain heads, or the
  south clusters' scan port sides, and each means a rebuild.
* The fourth round has not run in a clean-checkout ``make signoff``. Run
  on twelve threads, the Makefile's count for the top, on the same third
  round's database (variant ``eco4x``), it gave the same DEF and netlist as
  on eight, byte for byte, and run 025's third round equals run 023's, so a
  clean build at this commit reaches run 024's database.
