Cluster ECO with the router's patches kept
==========================================

Run 012's ECO database streamed to a GDS that lacked three pieces of M2, so
its LVS failed. This run found the cause in the ECO stage itself, changed
the stage, and ran ``make eco-cluster`` again on the routed database of run
006 with the settings of run 012 (hold margin 10 ps, slew margin 20%, the
sign-off extraction of run 011 as the parasitics before repair), on two
threads in place of four.

Cause
-----

The ECO stage wrote its database after ``extract_parasitics``, which it ran
for the timing figures after repair. The extractor rewrites every wire of the
database that it runs on. It drops the router's rectangle patches, joins the
router's two-point segments into long runs, and leaves zero-length segments.
On run 006's database alone, extraction took the DEF's ``RECT`` patches from
40,547 to 373 and its path segments from 580,483 to 90,328. A comparison of
the two DEFs in KLayout found 27,025 pieces of metal gone, none added:

=======  ======  ===========
layer    pieces  area (um2)
=======  ======  ===========
M2       19,912  3.225
M3        4,692  0.639
M4        2,413  1.527
M5            8  0.003
=======  ======  ===========

Because the database had lost them as well, LVS did not see these patches.
The router's checker does, on run 012's database::

    FAIL  routing      5 of 16 items passed
            fail rules/Min_Area/M2: 7943 in .../routing/violations.txt: _00001_ at 74.493 33.795 um, ...
            fail rules/Corner_Spacing/M3: 2241 in .../routing/violations.txt: ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The three pieces that LVS did see come from the same rewrite. The router
had written each patch as a segment of its own, for example on ``_02728_``::

    NEW M2 ( 9117 38763 0 ) ( 9120 * )
    NEW M2 ( 9120 38763 ) ( 9405 * )

After extraction, the patch ends a collinear run, and only its last point
carries the zero extension::

    VIA23 ( 9120 * ) ( 9117 * 0 )

OpenDB draws every segment with its own extensions. The segment to x = 9.120
keeps half the wire width (9 nm) past that point, so M2 reaches x = 9.111.
KLayout's DEF reader takes a run's extensions from its first and last points
only. An end segment shorter than half the width is not split off but joined
to the run ("Joining path ... short-edged", four times in the merge log). The
joined run then ends at x = 9.117 with no extension, and 6 nm of M2 is lost,
centred at x = 9.114, where LVS reported it. ``_02720_`` and ``_00173_`` are
the same case. The fourth joined run starts with a zero-length segment and
loses nothing. KLayout's ``joined_paths`` reader option leaves the loss as it
is, either way. On run 012's DEF, all three places lacked M2 with it off (the
platform's setting) and with it on.

Fix
---

The ECO stage now writes ``6_1_fill.odb`` before it extracts for the after
figures. Where no fresh sign-off extraction exists, the source database is
extracted in an OpenROAD session of its own (``flow/lib/extract.tcl``),
because the ECO's session would otherwise route on rewritten wires. An
earlier ECO attempt in that mode stopped in detailed routing with 199
``Error2: bp.y() >= ep.y()`` lines on zero-length segments and
``checkConnectivity break``. The SPEF of the separate session equals the
one extracted inside the ECO, apart from its header. The ECO was also run in
that mode, with no sign-off extraction given (``ECO_SPEF_DIR=none``). It
routed with 0 violations and no ``Error2`` line, and gave the same cells,
nets and timing figures as the main run. Its DEF kept 40,696 patches, and
sign-off ``lvs`` passed 7 of 7.

``make final-cluster``, ``make final-top`` and the ECO stage now refuse a GDS
whose merge log reports a joined path. The check failed on run 012's merge
log, naming its four lines, and on a missing log. It passed on the logs of
run 006, run 015 and this run.

Results
-------

=====================================  =====================  =====================
figure                                 run 012                this run
=====================================  =====================  =====================
cells added                            236                    236
nets routed again                      463                    463
router violations after the ECO        0                      0
setup WNS, SS (flow's extraction)      +70.4 ps               +70.8 ps
hold WNS, FF (flow's extraction)       +4.5 ps                +5.3 ps
``RECT`` patches in the DEF            373                    40,696
joined paths in the merge log          4                      0
sign-off ``lvs``                       FAIL, 6 of 7           PASS, 7 of 7
sign-off ``routing``                   FAIL, 5 of 16,         PASS, 0 violations
                                       12,411 markers
sign-off ``drc``                       FAIL, 2 of 8,          PASS, 3 of 3
                                       11,219 markers         (20,734 stock markers)
=====================================  =====================  =====================

Run 012's report gave +3.6 ps of hold at FF, and its own ``6_eco.rpt`` gives
+4.5 ps. The second figure is the one in the table. The routed result
differs slightly from run 012's because detailed routing ran on two threads.

On run 012's GDS the deck's markers (38 of the die's 187 windows) were
mostly ``V1.M2.EN.2``, 9,869 places where M2 no longer enclosed a V1 by 5 nm,
and ``M3.S.6``, 1,122 corners closer than 20 nm.

The sign-off items ran with ``--only`` on copies of the configuration that
name the ECO's database and GDS (``gds/wires`` of ``lvs`` on run 012's GDS
read ``3 wires, vias or pins of the database are missing from the GDS: on M2
at 9.114 37.143 um, on M2 at 9.114 38.763 um, on M2 at 128.814 45.243 um``).
The base flow is unchanged. Streamed again from run 006's DEF, its GDS
matched the one on record shape for shape (``strmcmp``, no difference), and
its merge log has no joined path.

Not run
-------

The rest of the sign-off run on this database was not run: electrical,
clocks, slack, equivalence, the bench and gate simulation among them. Run
012's electrical pass and clock slew miss are therefore not confirmed on
this database. The ECO is not yet part of ``make final-cluster``, and
``make eco-top`` was not run. The top's own GDS (run 015) has no joined
path in its merge log, and its ``lvs`` passed with ``gds/wires`` clean,
because the top's flow writes its DEF before it extracts.
