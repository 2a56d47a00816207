Cluster ECO as the layout's last step
=====================================

This run made the ECO stage the cluster's last layout step and ran it on the
routed database of run 006 (commit 8c9c529, four threads, 25 minutes), with
the early port budgets of run 017b in the constraints, a hold margin of
10 ps, a slew margin of 20%, and the stage's own edits: registers more than
40 um from their clock leaf move to the nearest leaf of the register tree.
The routed database was extracted in a session of its own, and the ECO's
database written before its own extraction (run 016).

The ECO
-------

::

    g_lane[0].u_lane.report_valid  moved from clkbuf_leaf_26_clk_regs (44.6 um) to clkbuf_leaf_27_clk_regs (4.8 um)
    g_lane[0].u_lane.active_q      moved from clkbuf_leaf_26_clk_regs (46.1 um) to clkbuf_leaf_27_clk_regs (6.3 um)
    g_lane[1].u_lane.step_valid_q  moved from clkbuf_leaf_27_clk_regs (77.6 um) to clkbuf_leaf_25_clk_regs (32.2 um)
    cells          added 385, resized 0, moved 0, removed 0
    route          0 violations after 1 detailed route runs
    corner   stage      setup WNS    setup TNS     hold WNS     hold TNS
    slow     before          30.7          0.0        -12.0       -102.7
    slow     after           75.2          0.0         24.8          0.0
    fast     before         223.8          0.0        -33.3       -590.8
    fast     after          223.8          0.0          5.4          0.0

The hold misses before the ECO are those of the new early budgets on the
ring inputs and the report outputs, which the database of run 006 was not
built against. The merge log has no joined path, and the views for the top
(LEF unchanged, Liberty at SS, FF and TT) were written from this database,
one corner a session.

Sign-off run
------------

A whole ``signoff run signoff/dfa_cluster.toml -j 6 --record`` on this
database (27 minutes) passed 27 checks. Its only failures were the two
pending rows for the clock-pin slew and the data-pin slew, which nothing
failed under any more: clock-pin slew 42.5 ps at TT against 60 ps, worst
data-pin slew 282.9 ps at SS against 320 ps, port skew 29.7 ps against
50 ps; ``frozen``, ``lvs``, ``drc``, ``rtl``, ``equiv``, ``gatesim``, ``ir``
and ``mutants`` passed. The rows were removed from ``signoff/pending``, and
``runs/signoff.csv`` holds this run's figures (setup +75.2 ps at SS, hold
+5.4 ps at FF, cell area 3,954.8 um2, power 67.96 mW). The run with the rows
removed was cut off when the machine was restarted, and the build folder was
lost with it; the clean rebuild of run 020 repeats it.

