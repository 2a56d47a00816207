Both levels from a clean checkout, with the four switches on
============================================================

Run 031 is ``make signoff NUM_CORES=10`` on a clean clone of commit
cd28e46, with an empty ``build/``. That commit turns on by default the four
switches that runs 028 to 030 tried (``CLUSTER_VIEW_LIMITS``,
``CLUSTER_ECO_SCAN_MARGIN``, ``CLUSTER_EDGE_KEEPOUT``,
``TOP_CHANNEL_RELIEF``), lists the two buffers that the cluster's ECO
raises under the cluster's frozen placement, and holds run 030b's top
figures in the record. It started at 07:32 UTC, beside the trials of run
032 on two to six threads and, from 08:57 to 09:25, a CI run.

Cluster
-------

``signoff-cluster`` took 62 minutes, flow and sign-off run together:

::

  SIGNOFF PASS dfa_cluster: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its routed DEFs, before and after the ECO stage, equal run 029's byte for
byte (the cluster that run 030b signed off with), and its synthesized
netlist equals run 029's.

Top
---

The top's routed base and the DEFs of its four ECO rounds equal run 030's
base and run 030b's rounds byte for byte:

::

  [INFO FLW-0063] cells added 156, resized 58, moved 0, removed 0; 397 nets to route     (round 1)
  [INFO FLW-0063] cells added 28, resized 47, moved 0, removed 0; 124 nets to route      (round 2)
  [INFO FLW-0063] cells added 12, resized 0, moved 0, removed 0; 24 nets to route        (round 3)
  [INFO FLW-0063] cells added 112, resized 0, moved 0, removed 0; 223 nets to route      (round 4)

A clean checkout of cd28e46 therefore reaches run 030b's database.

Sign-off and own checks
-----------------------

``signoff-top`` ended at 11:29 UTC, 174 minutes after it started, flow and
sign-off run together:

::

  SIGNOFF PASS dfa_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +27.5 ps at SS and hold +5.13 ps at FF, the record's figures (run
030b's) to the digit; data slew at most 281.5 ps at SS, at
``u_cluster0/scan_in[0]`` against the cluster views' 288 ps; clock pin
slew at most 26.7 ps at TT; port skew 28.4 ps at SS in function mode; IR
drop 1.62%.

==========================  ===========================================================
step                        result
==========================  ===========================================================
signoff-cluster             SIGNOFF PASS ``dfa_cluster``, 29 checks (62 min): setup +20.6
                            ps at SS, hold +1.01 ps at FF
signoff-top                 SIGNOFF PASS ``dfa_engine``, 29 checks (174 min)
handoff                     passed, every view of both levels
flat-timing                 FAILED, as in run 030b: setup +20.6 ps at SS and hold +1.2 ps
                            at FF met in both modes; 3 pins over 320 ps of slew at SS (2
                            at FF), worst ``output405/A`` at 442.3 ps
check-layout-targets        passed, both levels
scan-shift-cluster, -top    passed
four-state                  passed
port-clocks                 passed
handoff-check               FAILED, as in run 030b: scan input setup 20.4 ps below the
                            sign-off at SS (134.7 against 155.1 ps, ``scan_in[71]``) and
                            12.7 ps at FF; the other 15 figures at each corner within 3.6 ps
routed-figures              passed: 10.74 bytes per cycle, step 1.00, verdict 6 on both
                            levels' routed netlists
==========================  ===========================================================

The run ended at 11:49 UTC, 257 minutes after it started, with
``signoff: failed steps: flat-timing handoff-check``.

``lock`` was not applicable in the clean clone, which has no locked copy
beside it; in the project's own checkout ``signoff run --only lock`` passes
at both levels. Both remaining misses stand in ``signoff/pending``, and run
032 finds their causes and fixes them on trial.

The layout picture is run 030b's, ``runs/dfa_engine-030-eco4.png``, since
the databases are the same.
