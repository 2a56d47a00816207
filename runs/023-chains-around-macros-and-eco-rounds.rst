Top: clock chains around the macros, the ECO in two rounds, useful skew on the egress arrival registers
=========================================================================================================

Run 023 rebuilds the top from its tree step on run 022's placement (the
synthesized netlist was made again and is identical; the placement
databases were carried over), on twelve threads, with the fixes that the
release run's sign-off misses called for. The cluster is run 021d's, whose
release sign-off (SIGNOFF PASS, 30 checks) matches this build's inputs file
for file, so it was carried over with them.

Causes read on run 022 and the release run
-------------------------------------------

==============================  ===================================================================================
miss (release run, sign-off)    cause read on the routed database
==============================  ===================================================================================
setup -23.1 ps at SS,           ``u_sequencer.result_slot`` to ``u_egress.arrive_data``, 400 um across the die:
3 endpoints                     the arrival registers stand in the egress strip, whose registers are all fed at
                                the register tree's mean, 105 ps before the sequencer's launching registers; the
                                path's repeaters are BUFx3 driving 23 to 32 fF (150 to 212 ps of slew at the next
                                input), while the paths out of the arrival registers keep 608 ps of setup
data slew, 9 pins up to         ``slew_buffer_0`` and ``slew_buffer_1``, the ECO's own slew buffers, placed by their
427.8 ps at SS                  loads, so the long wire stayed on the weak driver (428 and 402 ps); five nets from
                                ``u_cluster3``'s pins to buffers 90 um away in the horizontal channel (up to
                                361 ps), whose driver, a block pin, the ECO's slew step skipped; ``hold11275``, a
                                BUFx2 that the ECO's hold repair placed by the driver, 154 um from its load
                                (365 ps); ``clkbuf_late_clk_1_1``, whose chain took the L over ``u_cluster1``
                                and drove 245 um with no buffer (341 ps)
flat timing, setup -59.4 ps     ``scan_in[27]`` and ``scan_in[75]`` to the SI pins of log registers deep in
at SS (5 endpoints, 3 of them   ``u_cluster0`` and ``u_cluster3``, in function mode. The top reads +10.9 ps there
the top's own setup misses)     through the cluster's slow view. The view's constraints are scalars: the view of
                                ``scan_in[11]`` gives 32.2 ps of setup, where the cluster's own timing of the same
                                path gives 65.3 ps (pin to SI 342.2 ps, capture clock 316.5 ps at the early
                                derate, setup 39.6 ps); 32.2 ps is what the capture clock at the late derate
                                gives, so the view loses the cluster's internal clock OCV, about 33 ps. The top
                                drives the pin with 136 ps of slew, where the view was written at none: the
                                cluster's first buffer (``hold5056``) then takes 55.7 ps against 20.1 ps. The two
                                add to 69 ps, the gap between flat timing and the top's sign-off on that path
flat timing, hold -4.0 ps at    ``u_cluster2/report_state[25]`` to ``u_sequencer.reported_state[11][4]``, +2.8 ps
FF (12 endpoints)               at the top through the views: the views read hold from the clusters' outputs
                                6.8 ps better than flat timing, and the ECO kept 5 ps
hand-off check, scan input      the engine's hand-off views are built from both levels' netlists and extractions,
setup 11.3 ps below sign-off    so they carry the same gap as flat timing against the top's sign-off through the
                                cluster's views (-0.3 against 10.9 ps at SS, -8.0 ps at FF)
==============================  ===================================================================================

Fixes
-----

* Tree step: a clock chain whose L finds no free row for a sample, on
  either bend, takes the shortest path around the macros on a 2 um grid,
  and its samples take the nearest free row within 12 um
  (``chain_points``, ``flow/lib/macro_clocks.tcl``). On run 022's tree
  database late-leaf chain 1 gets buffers every 60 um around the record
  memory, and chain 0 the buffer that the channel mouth's missing rows had
  dropped; the cluster pins' chains are unchanged.
* ECO, first round (``flow/dfa_engine/eco_edits.tcl``,
  ``flow/dfa_engine/eco_repair_edits.tcl``, ``flow/lib/eco_repairs.tcl``):

  * one BUFx4 on the clock of the 69 egress arrival registers, at their
    centre (``delay_register_clocks``, ``flow/lib/clock_sinks.tcl``);
  * the slew step's buffers stand beside their driver, a block's output pin
    gets a BUFx16f on the free row nearest it, and the nets are read again
    after each pass, up to three, since a raised buffer loads its input net
    more;
  * hold buffers that the ECO adds stand beside their loads when these lie
    over 30 um away;
  * after the timing repair, every buffer on a path with under 40 ps of
    setup at SS becomes a BUFx16f of its flavour, except the clock network
    and buffers that an input port drives;
  * hold margin 10 ps (5 ps before), for the 6.8 ps by which the views read
    the clusters' hold better than flat timing.
* ECO, second round (variant ``eco2``, the top's final database): the same
  repair on the first round's routed result, whose extraction now holds the
  nets that the first round added, without the clock edits and without the
  slew repair on global routes.

Trials on run 022's routed database
-----------------------------------

The ECO's new steps were tried on run 022's routed database, in its own
worktree, on three threads:

==================  ===================================================================================
trial               result
==================  ===================================================================================
first round, with   routed clean; the flow's extraction of the result read -44.4 ps of setup at SS on
slew buffers at     12 endpoints (-23.1 ps before), where the ECO had seen 3 endpoints under 10 ps: its
drivers, setup      new nets have no parasitics until routed. Its setup step raised the four buffers of
strengthening at    the clk trunk, which lie on the input ports' paths through their reference register.
10 ps               Slew at SS: ``hold11291/A`` 355 ps (a moved hold buffer, now at the end of a BUFx3's
                    171 um), ``place7313/A`` 346 ps (a buffer that the step raised, loading its input
                    from ``u_cluster3``), ``clkbuf_late_clk_1_1/A`` 341 ps (run 022's tree)
static, on that     one BUFx4 on the arrival registers' clock: -44.4 to -12.2 ps; then strengthening at
result              40 ps: +5.3 ps (with input-port buffers left out; -0.1 ps with them, since a raised
                    input buffer loads the port's weak driver)
second round on     stopped in the slew repair on global routes (RSZ-0074), whose routes of nets resized
that result         in the first round reach their old pins (EST-0026)
second round        routed clean; 286 cells added (276 hold buffers at the new 10 ps margin), 91
without that        resized. The flow's extraction of the result reads -0.7 ps of setup at SS
repair              (``out_ready`` to ``u_egress.out_data[49]``, behind two hold buffers), hold +9.2 ps
                    at FF, and one slew over the limit, ``clkbuf_late_clk_1_1/A`` at 345 ps, the chain
                    that run 023's tree step now builds around the macros
==================  ===================================================================================

The trials ran with an earlier form of the first round (no clock buffer on
the arrival registers, setup strengthening at 10 ps). The flow's extraction
and the sign-off's agreed within 0.1 ps on every slew read in the first
trial.

Run 023
-------

The tree step built three of the five late-leaf chains around the macros
(``FLW-0080``), and every group of late leaves ends within 10 ps of the
registers' mean at SS (placement parasitics). Global routing ended with no
overflow, at -4.5 ps of setup (``u_cluster3/scan_in[11]``) and -17.7 ps of
hold after legalization (run 022: -9.0 and -7.4 ps), which the ECO repairs.

==================  =================  =================
stage               run 022            run 023
==================  =================  =================
late-leaf chains    5, one over        5, three around
                    ``u_cluster1``     the macros
global route        -9.0 ps setup,     -4.5 ps setup,
(SS, FF)            -7.4 ps hold       -17.7 ps hold
detailed route      0 markers,         2 markers after
                    25 passes          17 passes
==================  =================  =================

.. image:: dfa_engine-023-routed.png

The picture shows run 023's routed database before its ECO
(``make images``' commands on the base variant, ``scripts/png_palette.py``).

Detailed routing was stopped once. Its first try reached 2 markers by its
16th pass and 1 by its 32nd, and then spent over 35 minutes in its 49th
pass without a line of log, so the top now stops after 17 passes
(``DETAILED_ROUTE_END_ITERATION``) and leaves the rest to the ECO's own
detailed route. The second try repeated the first pass for pass and ended
with 2 markers.

The finish step then rebuilt the top from synthesis, because the cluster's
views had been touched to keep the cluster's ECO from running again after
``flow/lib/eco.tcl`` changed (the top's synthesis reads those views). The
rebuilt tree database had the same hash as before (``4_1_cts`` 91db8167),
so it was stopped, the stage files' dates were put back in order and
finish ran on the routed database. The cluster's ECO was not rerun with
the changed ``eco.tcl``. Its code path is unchanged for the cluster (no
second round, no edits after the repair), and a clean ``make`` would run
it again.

The first ECO round stopped twice on its own edits, each fixed in the
flow. The arrival registers' clock buffer joined a held clock net
(ODB-0373), and then, made ahead of the incremental global route, left
new nets without routes (EST-0005), as run 022's cell-adding edits had. It
now runs among the repair edits, in the first round alone.

The third try of the first round was stopped in its detailed route, which
did not converge:

==========================  =====================  =====================
first ECO round             run 022                run 023
==========================  =====================  =====================
hold margin at FF           5 ps                   10 ps
hold before repair (FF)     -20.1 ps               -37.9 ps, 422
                                                   endpoints
cells added, resized        248, 136               618, 198
nets to route               752                    1,541
detailed route              0 markers after one    704 markers from the
                            run                    16th to the 29th pass
==========================  =====================  =====================

The markers' places were not read, since the report is written only when
the route ends. The 704 held still for 14 passes, which points to a fault
of access at some of the new or moved cells rather than to crowding, but
that is not established. Run 023 has no ECO result and no sign-off run.
The next run should read the markers (a route stopped after a few passes
writes them), try the first round at a hold margin of 5 ps with the
arrival registers' clock buffer, and compare.
