Both levels from a clean checkout, with the top's ECO in four rounds
===================================================================

Run 026 is ``make signoff NUM_CORES=10`` on a clean clone of commit
e607587, the first commit whose top ends in the fourth ECO round, with an
empty ``build/``. It started at 09:03 UTC, beside the trials of run 027 on
five threads and, from 12:52, the CI run of that work.

Cluster
-------

``signoff-cluster`` took 66 minutes, flow and sign-off run together:
SIGNOFF PASS ``dfa_cluster``, 29 checks, with setup +21.3 ps at SS and hold
+0.85 ps at FF, as in the release run. Its routed DEFs, before and after
its ECO stage, equal run 025's byte for byte, and so the release run's.

::

  SIGNOFF PASS dfa_cluster: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Top
---

The top's flow, its four ECO rounds included, ended at 13:30 UTC. Its
routed DEFs of the base layout and of the first three ECO rounds equal run
023's byte for byte, as in run 025, and the fourth round's DEF and netlist
equal run 024's. Every round's detailed route ended with no violation after
its first run:

::

  [INFO FLW-0063] cells added 304, resized 227, moved 0, removed 0; 951 nets to route     (round 1)
  [INFO FLW-0063] cells added 82, resized 137, moved 0, removed 0; 368 nets to route      (round 2)
  [INFO FLW-0063] cells added 25, resized 0, moved 0, removed 0; 50 nets to route         (round 3)
  [INFO FLW-0063] cells added 203, resized 2, moved 0, removed 0; 410 nets to route       (round 4)

A clean checkout of e607587 therefore reaches run 024's signed-off
database.

Sign-off and own checks
-----------------------

``signoff-top`` ended at 13:58 UTC, 229 minutes after it started, flow and
sign-off run together:

::

  SIGNOFF PASS dfa_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +25.7 ps at SS and hold +0.68 ps at FF, as in run 024. The RTL
comparison passed at the first attempt.

==========================  ===========================================================
step                        result
==========================  ===========================================================
signoff-cluster             SIGNOFF PASS ``dfa_cluster``, 29 checks (66 min)
signoff-top                 SIGNOFF PASS ``dfa_engine``, 29 checks (229 min)
handoff                     passed, every view of both levels (before the views carried
                            pin limits, which came after e607587)
flat-timing                 FAILED, as in run 024: func SS setup -27.2 ps on
                            ``scan_in[27]``; hold met in both modes
check-layout-targets        passed
scan-shift-cluster, -top    passed
four-state                  passed
port-clocks                 passed
handoff-check               FAILED, as in run 024: the clusters' scan input setup 6.8 ps
                            below the sign-off at FF (213.8 against 220.6 ps)
routed-figures              passed: 10.74 bytes per cycle, step 1.00, verdict 6, as on run
                            024's netlists
==========================  ===========================================================

The run ended at 14:18 UTC, 315 minutes after it started, with
``signoff: failed steps: flat-timing handoff-check``.

``lock`` was not applicable in the clean clone, which has no locked copy
beside it.

The flat timing of e607587 has no check of pin limits. Run on run 026's
sign-off netlists and extractions with this commit's ``make flat-timing``
(``scripts/flat_timing.sh`` with the netlists and extractions named), it
reads what it reads on run 024: 211 pins over 320 ps of slew at SS, 151 at
TT and 130 at FF, and the same budget tables, line for line
(``runs/027-cluster-pin-slew-round.rst``).
