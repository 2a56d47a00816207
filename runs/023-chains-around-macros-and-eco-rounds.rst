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

The markers' places were not read then, since the report is written only
when the route ends; the next section reads them.

The first ECO round's markers
-----------------------------

The round was run again to its global route and two passes of detailed
routing, with its database and guides written before the detailed route
(a scratch copy of ``flow/lib/eco.tcl``, 12 threads; the edits and the
repair took under four minutes). It added the same 618 cells and resized
198, the incremental global route warned of congestion (GRT-0115), and the
second pass held 703 markers, as the stopped run had:

=====================================  =======  ===========================================
place                                  markers  cells the round added or resized there
=====================================  =======  ===========================================
strip between the bank SRAMs (x to     about    140 hold buffers, 41 buffers raised to
73.3 um) and the clusters (from        390      BUFx16f, 7 removal delay buffers
85.6 um), x 73 to 86 um
channel between the cluster rows,      about    56 hold buffers, 94 buffers raised to
y 104 to 114 um                        200      BUFx16f, 10 new BUFx16f
east edge, x about 420 um              54       8 clock buffers of the arrival registers
=====================================  =======  ===========================================

Most markers are shorts, end-of-line keep-outs and spacing on M2 to M4
between signal nets, and spacing to the supply's via stacks on M3 where
the router pushed wires against them: crowding, not a fault of access.
Two steps fill those places:

* Slew: the routed top has 101 input pins over the step's bound of 288 ps
  at SS on the flow's extraction, and 25 over the limit of 320 ps, most on
  the report nets from ``u_cluster2`` and ``u_cluster3`` to
  ``u_sequencer.reported_*``, whose repeaters from placement are BUFx3. The
  slow-net step raised 98 of them to BUFx16f, and the setup step 80 more,
  many in the channel. The main flow's buffering of those nets is the
  cause; it was not changed in this run.
* Hold: before repair the worst hold at FF is -36.7 ps, from
  ``u_cluster2/report_state[25]`` to ``u_sequencer.reported_state[11][4]``
  (the cluster's clock pin at 189.9 ps plus 253.4 ps of clock-to-output in
  its view, against a capture clock of 527.5 ps), and -21.1 ps into the
  write data of ``g_bank[2]``'s SRAM. At 10 ps of margin 422 endpoints
  needed buffers, whose loads lie in the strip.

Two trials of the round, each on six threads, to its fourth pass:

=======================  ==========================  ============================
trial                    strong buffer BUFx16f,      strong buffer BUFx8,
                         hold margin 5 ps            hold margin 5 ps
=======================  ==========================  ============================
hold endpoints repaired  159                         159
cells added, resized     316, 198                    304, 227
markers by pass          9,963, 439, then stopped    8,773, 364, 221, 24
                         on a pin without access
                         (DRT-1231)
=======================  ==========================  ============================

The top's ECO now raises drivers to BUFx8 (``ECO_STRONG_BUFFER`` in
``scripts/eco.mk``) and keeps 5 ps of hold. The 6.8 ps by which the views
read the hold out of the clusters better than flat timing is then not
covered, and flat timing may read hold out of the clusters short by up to
about 2 ps.

Run 023's ECO rounds
--------------------

Every round ran from the make targets of the top's ECO on twelve threads,
each from the result before it, and routed clean. Figures are the flow's
extraction of each round's result (its ``6_eco.rpt``), worst slack in ps.
The second round ran twice: its first form (kept as ``eco2a`` in the
build) left two slews at sign-off, and the second form added the port
buffer move and the raise past BUFx8. The third round adds the long-net
repeaters.

==============================  ================  ================  ================  ================
figure                          first round       second, first     second round      third round
                                (eco)             form (eco2a)      (eco2)            (eco3, final)
==============================  ================  ================  ================  ================
slow nets (over 288 ps at SS)   118: 101 raised   28: 9 raised,     28: 21 raised,    8: 8 repeaters
                                to BUFx8, 17      6 buffers         6 buffers, 1
                                buffers                             input buffer
                                                                    moved
hold endpoints repaired (5 ps)  159               72                72                15
setup ends under 40 ps raised   62 (106           55 (110           55 (110           32 (0 buffers)
                                buffers, BUFx8)   buffers,          buffers,
                                                  BUFx16f)          BUFx16f)
cells added, resized            304, 227          79, 124           82, 137           23, 0
nets rerouted                   951               339               368               46
detailed route, markers by      8,773 364 221     3,160 221 147     3,837 221 170     270 14 8 0
pass                            24 13 13 0        52 2 2 0          36 17 15 15 0
ECO step's run time             22 min            11 min            20 min            15 min
setup at SS, before / after     -68.7 / -65.9     -65.9 / +1.6      -65.9 / +1.4      +1.4 / +1.4
hold at FF, before / after      -36.7 / -3.5      -3.5 / +2.9       -3.5 / +1.8       +1.8 / +4.2
==============================  ================  ================  ================  ================

After the first round the worst setup path was still the sequencer's
result slot to ``u_egress.arrive_data[42]`` (-65.9 ps at SS): launch clock
707.8 ps, capture clock 634.2 ps even with the arrival registers' clock
buffer, 183.5 ps in an OA211x2 behind the high-fanout select buffer
``place6849``, and BUFx8 stages of 120 to 175 ps across the die. More
clock delay on the arrival registers was not the cure, since the paths out
of them to ``u_result.sequence_number[0]`` had -0.5 ps. The second round
raises the setup paths' buffers to BUFx16f (``ECO_SETUP_STRONG_BUFFER``),
a few nets in a small round, which routed clean.

The first form of the second round was signed off as run 023a (below):
setup passed, and two data pins were over the slew limit,
``u_sequencer.reported_offset[12][8]/D`` at 328.3 ps behind a driver that
was already BUFx8 and so left alone, and ``input214/A`` at 327.2 ps, the
input buffer of ``scan_in[17]``, 133 um from its pin. The second form
moves such input buffers to their pins (``place_port_buffers``) and raises
a BUFx8 driver once more, to BUFx16f; signed off as run 023b, it left one
pin, ``u_sequencer.reported_kind[14][0]/D`` at 385.2 ps at SS and 367.4
ps at FF. Its net, net7313 from ``place7330`` (BUFx8) in the channel, had
been rerouted at 200 um against 188 um, with 60% more wire resistance
(4.1 to 6.6 kohm summed in the sign-off extraction): a wire that a
stronger driver does not cure. The third round puts a repeater on each
slow net over 100 um long (``repeat_long_nets``), at the midpoint or, where
that lies in a cluster, at a corner of an L between driver and loads, as
for all eight nets here.

.. image:: dfa_engine-023-eco3.png

The picture shows the third round's result (``make images``' commands on
variant ``eco3``).

Sign-off runs
-------------

``signoff run signoff/dfa_engine.toml -j 12 --record`` (``-j 10`` for the
last), each on the database of the round named:

=====  ===============  ==========================================================================
run    database         verdict and what failed
=====  ===============  ==========================================================================
023a   second round,    SIGNOFF FAIL: setup passes (+3.4 ps at SS, hold +0.4 ps at FF), so the
       first form       pending setup row had nothing under it; 2 data pins over the slew limit
                        (328.3 and 327.2 ps at SS). Every other group passes, DRC and LVS among
                        them (36 minutes, beside the third round)
023b   second round     SIGNOFF OPEN: setup +4.6 ps at SS, hold +1.8 ps at FF; one pin over the
                        slew limit at every corner, ``u_sequencer.reported_kind[14][0]/D``, 385.2
                        ps at SS, under the pending slew row
023    third round      SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
                        record. Setup +4.7 ps at SS, hold +0.36 ps at FF, data slew at most 287.4
                        ps (``u_sequencer.reported_state[8][0]/D``), clock pin slew at most 29.6
                        ps at TT, port skew 21.9 ps at SS, IR drop 1.62% (VSS) and 1.58% (VDD),
                        DRC, LVS, equivalence, bench, gate simulation and mutants pass (35
                        minutes on ten threads, flow at commit 30858b0)
=====  ===============  ==========================================================================

A first sign-off run of the third round's database was stopped after its
timing groups (slack passed; every slew passed, so the pending slew row had
nothing under it and was removed), and the run after it stopped at once
with SIGNOFF ERROR, since the stopped run had left its folder marked as in
use: the last run was given a folder of its own (``--out
build/signoff/dfa_engine-023``). The own checks below read the stopped
run's extraction of the same database.

``signoff run signoff/dfa_engine.toml --release -j 12`` on run 023's third
round (commit 624b839, whose flow is that of 30858b0) ended in SIGNOFF
PASS: 30 passed, the recorded figures among them; not applicable: frozen,
antenna, rebuilt, faults.

``signoff run signoff/dfa_cluster.toml --release -j 3`` on the release
run's cluster (its build, commit fa779c4) ended in SIGNOFF PASS: 30
passed; not applicable: antenna, rebuilt, levels, faults (4,003 s).

Own checks on run 023
---------------------

On the third round's database, with the cluster's results of the release
run (their files are the same, byte for byte, as in run 023's build, whose
copy of the cluster's extraction is dated older than its database, which
the hand-off rule refuses):

* ``make flat-timing``: FAIL. Setup -44.1 ps at SS in function mode from
  ``scan_in[27]`` and ``scan_in[75]`` to SI pins in ``u_cluster0`` and
  ``u_cluster3`` (2 endpoints; -59.4 ps in the release run); hold -1.9 ps
  at FF in both modes out of ``u_cluster1`` into
  ``u_sequencer.reported_kind[7][0]`` and its neighbours (12 endpoints;
  -4.0 ps in the release run), the gap that the ECO's 5 ps of hold does
  not cover. TT passes in both modes, and SS in shift mode.

  ::

    mode   corner    setup        tns      n     hold      n  in setup   in hold out setup  out hold    skew  cl hold   sec result
    func   SS      -44.1      -86.6      2     10.2      0      36.9     118.1     411.6      48.8    39.7     22.3   101 FAIL
    func   FF      168.2        0.0      0     -1.9     12     303.8      59.3     614.3      -1.9    39.8      1.2    96 FAIL
    func   TT       95.3        0.0      0      5.1      0     204.4      86.0     539.8      18.6    39.5     10.9    92 PASS
    shift  SS     5169.4        0.0      0     10.2      0    9036.9     118.1    9411.6      48.8    39.7     22.3   104 PASS
    shift  FF     5501.6        0.0      0     -1.9     12    9303.8      59.3    9614.3      -1.9    39.8      1.2   124 FAIL
    shift  TT     5387.5        0.0      0      5.1      0    9204.4      86.0    9539.8      18.6    39.5     10.9   123 PASS

* ``make handoff``: every view built; the engine's views read cleanly into
  OpenSTA (401 ports) and OpenROAD (399 ports).
* ``make handoff-check``: FAIL on one figure a corner, the scan input setup
  (view -12.5 ps against sign-off +4.7 ps at SS, 187.4 against 197.7 ps at
  FF); the other 15 figures at each corner agree within 3.6 ps.
* ``make port-clocks``: the top's register tree at SS has its mean at
  656.8 ps, spread 96.5 ps over 3,738 registers; ingress 35.0 ps, egress
  6.4 ps, scan 33.4 ps of skew at SS.
* ``make check-layout-targets``: PASS at both levels (top placed: outline
  1.999, channels 9.97 to 9.99 um, SLVT 6.4%). On the routed top, SLVT is
  5.9% (1,328 of 22,628 cells) and utilization 81.0%.

Bench figures on the routed netlists
------------------------------------

The sign-off command's gate simulation of the top keeps the clusters as
RTL. ``make routed-figures`` builds the testbench in Verilator against the
third round's routed netlist of the top (md5
b88c4d0f1f5e5e954004249eb644c1c1) with the release build's routed cluster
netlist (md5 4691211e3d9a62072d4804764d357f76) in all four instances.
The cells are modelled from their Liberty functions, the clock gates and
SRAMs by behavioural models, all without delays, and every flop starts in
a random state. The runs ``workload`` (seed 1) and
``latency`` (seed 2) pass and give the RTL's figures:

===================  =====  ======  ============
figure               RTL    routed  target
===================  =====  ======  ============
``bytes_per_cycle``  10.74  10.74   at least 10
``step_cycles``      1.00   1.00    1
``verdict_cycles``   6      6       6, limit 7
===================  =====  ======  ============

The build took 442 to 525 s on three threads, most of it in the C++
compiler, and each run 3 to 4 s. ``make routed-figures-negative`` fails as
it should. In a copy of the top whose ingress takes a beat only every
second cycle, the bench passes at 7.92 bytes per cycle, which misses the
goal, and a missing netlist fails at once.

With ``FIGURES_ACTIVITY=1`` a traced build (573 to 646 s with its run)
counts the toggles of the workload from its ninth result to its end, over
4,443 cycles. Each cluster's 5,212 registers toggle 0.017 to 0.018 times a
cycle on average, and its 272 clock gates pass the clock in 1.5% to 1.6% of
the cycles. The top's own registers were not counted, because Verilator
5.046 stops with an internal error when the bench's variables are traced,
and with tracing off in the bench's file it leaves the top's nets untraced
as well. The figures are cycle counts from a simulation without delays,
and no other bench run was made on these netlists.
