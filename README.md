# grapevine-dfa

grapevine-dfa is a speculative parallel DFA scan engine for a network
security processor. It scans packets of up to 4 KB against a 128-state DFA,
one equal chunk per lane on 16 lanes at once, each lane from a guessed start
state, and a convergence sequencer orders short rescans where a guess was
wrong. It is built in ASAP7 at 1.0 GHz as a top level, `dfa_engine`, with
four placed instances of one hardened partition, `dfa_cluster`: about
102,000 cells and 53 SRAMs.

**Status: run 031, `make signoff` on a clean clone of commit cd28e46 with
an empty `build/`, signs off both levels from one build with the four
switches of runs 028 to 030 on by default: SIGNOFF PASS for `dfa_cluster`
(29 checks) and for `dfa_engine` (29 checks; top: setup +27.5 ps at
SS, hold +5.13 ps at FF). Its routed DEFs equal run 029's cluster and run
030b's top byte for byte. Flat timing across both levels meets setup
(+20.6 ps at SS) and hold (+1.2 ps at FF) in both modes, and misses the
320 ps slew limit on 3 pins at SS, each the first pin after a cluster's
`scan_out[10]`; the hand-off check misses scan input setup by 20.4 ps at
SS. Run 032 found the causes of both and, on trial and not yet in the
layout that `make` builds, clears the slew pins and the hand-off check at
SS; at FF the engine's own views stay 13.4 ps apart. The design is not
closed.
Release 1.0 (commit fa779c4) signed off the cluster only.**

Run 031 (`runs/031-clean-checkout-four-switches.rst`) took 257
minutes: 62 for the cluster and 174 for the top, flows and sign-off runs
together, beside other runs. Of its own checks only flat timing and the
hand-off check fail, as on run 030b, and the bench on both levels' routed
netlists gives 10.74 bytes per cycle, step 1.00 and verdict 6.

Run 032 (`runs/032-cluster-port-buffers-and-view-checks.rst`) took up
both misses on run 029's cluster and run 030b's top, behind two switches
that are off by default. Twelve of the cluster's `scan_out` drivers stand
33 to 115 um from their pins, since the chains end where their last
register stands; the BUFx2 on `scan_out[10]` stood 80 um away, and the
engine's own 48 um behind the pin took the slew to 442.3 ps.
`CLUSTER_PORT_BUFFERS=1` puts a BUFx4 at each such pin in the cluster's
ECO; that cluster signs off (SIGNOFF PASS, 29 checks, setup +20.2 ps, hold
+0.97 ps), and flat timing of run 030b's top with it passes in all six
sessions, with no pin over a limit. The hand-off check's miss came from
the cluster views' checks: OpenSTA's model writer leaves every derate out
and writes each check at no input slew, so the top's sign-off read setup
from `scan_in[71]` 51 ps better than flat timing. `CLUSTER_VIEW_CHECKS=1`
measures the checks with the timer, with the cluster's derates, as tables
over the pin's slew, after reproducing the model writer's 960 checks within
0.05 ps without them; the top's sign-off then reads flat timing's figures
within 1 ps on the ports probed, and the hand-off check passes at SS and
misses at FF by 13.4 ps, on the engine's own views. A top rebuilt on both
and a `make signoff` from a clean checkout with them have not been run.

Run 026 (`runs/026-clean-checkout-fourth-round.rst`), at commit e607587
before the four switches, signed off both levels from one build in 315
minutes; flat timing of that layout missed setup by 27.2 ps on one scan
input and the slew limit on 211 pins across the cluster pins (run 027).

Run 028 (`runs/028-cluster-view-limits-rebuild.rst`) tried the fixes that
those misses' causes call for, on both levels. The cluster views that the
top reads got the hand-off views' pin limits, and the cluster's ECO
repaired its scan inputs with 650 ps of input delay, for the engine's wire
to the pin. The cluster signed off (SIGNOFF PASS, 29 checks, setup +20.6
ps, hold +1.01 ps). The top, rebuilt on it from synthesis, buffered the
nets across the cluster pins from placement on (1,275 buffers), and its
global route left 77 nets over the slew bound against 483 in run 026, at
-18.1 ps of setup against -70.2 ps. Its first ECO round stopped on three M3
spacing markers between one of its nets and the edge of `u_cluster1`, so
no sign-off or flat timing was run on it. The router had run the net on the
channel's outermost M2 track, 27 nm from the cluster, whose via pads reach
the cluster's M3 blockage. A trial of the second round on that database
met timing in the flow's extraction (+36.5 ps of setup at SS, +2.4 ps of
hold at FF) and left two markers of the same kind. On that database, a
keep-out of two tracks on M2 and M3 along the clusters' edges routed every
net clean in 18 minutes (trial 028k). Both changes are on trial
behind `CLUSTER_VIEW_LIMITS=1` and `CLUSTER_ECO_SCAN_MARGIN=1`, off by
default, and `make` then still built run 026's layout.

Run 029 (`runs/029-cluster-edge-keepout.rst`) put that keep-out into the
top's floorplan, behind `CLUSTER_EDGE_KEEPOUT=1`, off by default, and ran
the top again with all three switches on. With M2 and M3 blocked along
every edge (029a), the routed base kept the same marker, moved to the M3
strip's border: the router keeps a track's wire clear of a blockage on its
own layer, but not a via's pad on the layer across. The keep-out now blocks
only the layer whose tracks run along each edge, M2 on the north and south
edges and M3 on the east and west edges; with it the routed base had no
marker at a cluster's edge, and three against the supply in a channel.
Its first ECO round's detailed route did not converge (27 violations after
100 minutes, stopped), so this top has no final database and no sign-off,
flat timing or hand-off check yet.
The cluster's shift constraints now carry the function mode's negative
minimums on `feed_req_*`, `report_*`, `ring_in_*` and `ring_rst_n`; run
028's cluster signed off with them (run 029, SIGNOFF PASS, 29 checks,
hold +1.01 ps at FF). The release run's cluster, which `make` then built, was
not signed off again with them; an own probe of its shift hold at FF on
its sign-off extraction read +0.8 ps.

Run 030 (`runs/030-channel-relief.rst`) read where that round's markers
stand: 63 of 66 in the channel between the cluster rows. Placement repair
had left 1,148 buffers over the clusters, the legaliser had piled them into
the channel (up to 92 to a 5 um bin), and global routing had filled the
channel's M2, M4 and M6 to 83 to 91% of their tracks, against 49 to 64% in
run 026. Behind a fourth switch, `TOP_CHANNEL_RELIEF=1`, off by default,
cells off the rows are spread over the nearest rows with room before
legalisation, and global routing counts 40% fewer horizontal tracks in the
channel, so that the long runs go over the clusters on M6. With all four
switches the top's routed base and all four ECO rounds routed clean (the
first round in 8 minutes of detailed route), at +33.3 ps of setup and
+5.1 ps of hold in the flow. Its sign-off failed on one register that the
first round had hung one buffer higher, on a net 86 um long (169.2 ps of
clock pin slew at TT against 60 ps), and on the record of run 026's
figures; the ECO now hangs a register higher only within 30 um.
With that, the four rounds ran again and the top signed off on trial (run
030b, SIGNOFF PASS, 28 checks, setup +27.5 ps at SS, hold +5.13 ps at FF,
with run 029's cluster). Its flat timing meets setup and hold in both modes
(+20.6 ps at SS, +1.2 ps at FF) and leaves 3 pins over the slew limit at
SS, against 211 in run 026's layout, each the first pin after a cluster's
`scan_out[10]` (worst 442.3 ps); its hand-off check reads the scan input
setup 20.4 ps below sign-off at SS. The switches stayed off until run 031's
`make signoff` from a clean checkout with them on rebuilt this layout.
The release run's cluster signed off with the new shift constraints (run
030r, SIGNOFF PASS, hold +0.85 ps at FF).

Run 027 (`runs/027-cluster-pin-slew-round.rst`) found the slew misses. The
clusters' views, written by OpenSTA's timing model, carry no transition or
capacitance limits, and the cluster's own sign-off drives its ports from a
BUFx2 at no input slew, so a net that crosses a cluster pin is checked
whole only in flat timing. The worst, `feed_data[25]` of `u_cluster3`,
runs 346 um from a BUFx3 in the west column, mostly on M2 and M3, and
reaches 1112.1 ps at the cluster's first buffer. The hand-off views now
carry pin limits, so that a chip checks the engine's pins. Four trials of
a fifth ECO round with repeaters on these nets did not give a layout to
sign off: on the routed path the repeaters could not stand where the wire
crossed a cluster, and on a path through the channels 300 to 500 of them
left detailed routes that did not converge in the time of the run. The fix
that the cause calls for is the same limits in the cluster views that the
top's flow reads, with the top rebuilt on them. `make flat-timing` also
measures the cluster's budgets in its four placed contexts now, and the
integration notes publish them.

Run 024 (`runs/024-view-margins-round.rst`) adds a fourth ECO round to run
023's routed top (`runs/023-chains-around-macros-and-eco-rounds.rst`). Run
023 rebuilt the top from its tree step with clock chains around the macros
and ended its layout in three ECO rounds: the first at a 5 ps hold margin
with slow drivers raised to BUFx8, the second raising setup paths' buffers
to BUFx16f and moving far input buffers to their ports, the third putting
repeaters on long slow nets. Its sign-off run gave SIGNOFF PASS (setup +4.7
ps, hold +0.36 ps), but flat timing missed setup by 44.1 ps on two scan
inputs into the south clusters and hold by 1.9 ps out of `u_cluster1`. The
cluster views' scalar checks hide both, since they are written at no input
slew and with the capture clock at the late derate. The fourth round gives
its repair margins for them: the clk scan ports that reach a cluster get 70
ps more input delay, and the 939 registers that capture from a cluster 8 ps
more hold uncertainty. It added 203 cells and routed clean. Flat hold is now
met in both modes (+1.2 ps at FF, inside the clusters), `scan_in[75]` passes
(+7.5 ps), and `scan_in[27]` is left at -27.2 ps: no row stands near its
port, and the cluster's own path from the pin to its first scan flop takes
323 ps after its first buffer. The hand-off check reads that input's setup
6.8 ps off at FF. The RTL changed once after its freeze, in egress
(`runs/rtl-freeze.rst`).

![dfa_engine routed, after its fourth ECO round (run 024): the west column with its four bank macros and the record memory, four cluster instances and the channels between them](runs/dfa_engine-024-eco4.png)

## Targets and results

Each row names the run that gave its figures (`runs/index.rst` gives the
commit). Cluster and top figures are the sign-off command's, with
extracted parasitics, from run 031 (`make signoff` from a clean checkout,
both signed off; its cluster is run 029's and its top run 030b's, byte for
byte); the top's rest on the cluster's Liberty views. Flat timing is run
031's. Rows whose figures come from earlier runs name those runs. The SRAM views
are typical only, derated by 10%, so every figure that crosses an SRAM is an
estimate.

| target | limit | measured | where |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps setup uncertainty, both modes | 1.0 GHz | cluster: +20.6 ps setup at SS, +1.01 ps hold at FF (signed off); top: +27.5 ps setup at SS, +5.13 ps hold at FF, removal in scan shift met (signed off) | run 031 |
| throughput, back-to-back 1,536-byte packets | at least 10 bytes per cycle | 10.74 on the RTL; 10.74 on the routed netlists of both levels together | run 021d; run 031 (`make routed-figures`) |
| lane step | 1 cycle per byte | 1.00 on the RTL; 1.00 on the routed netlists of both levels together | run 021d; run 031 (`make routed-figures`) |
| final state to successor's verdict | at most 7 cycles | 6 on the RTL; 6 on the routed netlists of both levels together | run 021d; run 031 (`make routed-figures`) |
| cluster utilization | 56% | 56.0% placed, 59.0% routed (tree, hold and repair buffers) | runs 002, 021d |
| channels between clusters | at most 10 um | 9.97 to 9.99 um | run 021c (`scripts/layout_targets.tcl`) |
| SLVT share | at most 25% per level | cluster 5.8%, top 5.9% (1,328 of 22,628 cells), both routed; the check passes on run 031's layout | runs 021d, 023; run 031 (`scripts/layout_targets.tcl`) |
| routing layers | cluster M1 to M5, top to M7, M8 and M9 supply | cluster routed on M2 to M5, top on M2 to M7, 0 router violations at both | runs 021d, 021c |
| DRC, LVS | no error beyond a stock block's | cluster: clean; top: clean | run 031 |
| scan | 16 chains per level, none over 500 flops | cluster 16 chains, at most 341 flops, every chain shifts; top 16 chains of its own, at most 246 flops; all 80 chains shift on the routed netlists | `scripts/scan_shift.py`, run 015 |
| unknown control outputs after reset | none | none from the second edge of either reset | `scripts/four_state.sh` |
| cells | cluster 22,000, top 14,000 (estimates; the limits' ceilings are 44,000 and 28,000) | cluster 19,830 synthesized, 23,854 routed; top 17,861 synthesized (its own cells), 24,791 routed | run 031 |
| die area | cluster 16,871 um2, top 95,555 um2 | 16,870.5 and 95,554.4 um2 | runs 021d, 021c |
| SRAMs | 53 | 53 | run 001 |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | cluster 0.57%; top 1.62% | run 031 |
| clock pin slew, data slew | 60 ps at TT, Liberty's 320 ps at SS | cluster: clock pins at most 51.4 ps, data pins at most 284.4 ps; top: clock pins at most 26.7 ps, data pins at most 281.5 ps against the cluster views' 288 ps, both signed off; flat across both levels: 3 data pins over 320 ps at SS, each the first after a cluster's `scan_out[10]`, worst 442.3 ps; not met (run 024's layout: 211 pins). With run 032's cluster on trial: none | run 031 (`make flat-timing`); run 032, on trial |
| timing with extracted parasitics, flat across levels | met | setup +20.6 ps at SS, hold +1.2 ps at FF, both modes; met | run 031 (`make flat-timing`) |
| cluster budgets in the four placed contexts | met, or the miss listed | every figure meets its budget but the scan ports' late figures (up to 589.6 ps against 0.4 ns at SS), which stand in series with the engine's scan budgets, and two early figures in scan shift at FF (`report_*` -9.5 ps, `ring_in_*` -26.6 ps against 0) | run 027 (`make flat-timing` on run 024, `doc/integration.rst`) |
| skew at port registers | 50 ps | cluster 42.5 ps; top 28.4 ps at SS in function mode, at sign-off | run 031 |

### Closed and open

Closed: the specification, both levels' RTL (frozen, with one recorded
change in egress), the reference model, the testbench with all runs
passing on the RTL and on the routed netlists, 100% line and branch
coverage of the cluster, scan inserted and shifted through every chain at
both levels, the top signed off (run 031, its ECO in four rounds; runs 024
and 023 before), flat setup and hold across both levels in both modes (run
031), the cluster signed off from its flow with the ECO as its
layout's last step (run 021d, again in the release run), register names
kept in the top's synthesis and proved on its routed netlist, the
throughput and both fixed latencies measured by the bench on the routed
netlists of both levels together (run 031), and a
`make signoff` from a clean checkout (the release run).
Both levels signed off from one clean build (run 031, at commit cd28e46,
with the four switches on, flat setup and hold met; run 026 at e607587
and run 025 at 42f0417 before them).

Open: everything in `signoff/pending`, on the layout that `make` builds
(run 031): flat timing, which meets setup and hold and misses the slew
limit on 3 pins behind the clusters' `scan_out[10]`, and the hand-off
check, which reads scan input setup 20.4 ps apart at SS and 12.7 ps at FF.
Run 032's two trial switches fix the first and the SS part of the second
on run 030b's top with a new cluster; the top has to be rebuilt on that
cluster and run from a clean checkout before they become the default.
The engine's own views then still read two scan inputs 13 to 21 ps below
its sign-off, in their own setup check at those ports; the cause is not
found.

## Verification

The testbench (`tb/dfa_engine_tb.sv`) drives the engine's ports only, loads
its tables over the control ring, and checks every result against its own
sequential DFA reference. `signoff` runs it once per entry of
`designs/dfa_engine.json`; the cluster is tested where it stands, in all four
instances.

| run | what it covers |
|---|---|
| `workload` | back-to-back 1,536-byte packets whose rescans converge within 16 bytes; the throughput figure and the activity for power |
| `latency` | the step time, and the verdict path from chains of rescans that do not converge |
| `lengths` | lengths 1, 16, 17, 255, 256, 4,096 and random ones, empty chunks, a match in the last bytes of a chunk, the stale-accept case |
| `illegal` | lengths 0 and over 4,096, short packets, extra beats, beats with no packet open |
| `rounds` | rescans that do not converge, several rounds on back-to-back packets |
| `backpressure` | egress stalls and a full buffer |
| `ring` | the register map, refused table and guess writes, a stop with packets in flight, an enable right after the last row, rows sent too close |
| `core_reset` | core resets in mid-traffic and mid-packet at the minimum length, pairing by tag, the first beat after reset |
| `ring_reset` | ring resets alone and with a core reset, the first frame after reset |
| `sweep_ring`, `sweep_core` | a reset in each cycle of a table row's transfer between the clocks |

The reference model (`model/dfa_model.py selftest`) checks the parallel scan
against a sequential one on random tables, guesses and lengths.

### Known weaknesses

* Mutants that survive the bench after its tests of class rows, short row
  frames and the log sweep (`--only bench,mutants` on both levels:
  `dfa_cluster` 28 of 30 and 18 of 20, `dfa_engine` 29 of 30 and 18 of 20).
  By reading the RTL, none of the survivors changes the engine's ports: bit
  8 of a lane's last-byte index is always 0 at 4 lanes; extra bytes fed
  after a lane's last byte are cleared by its finish; a segment position
  written without a step is read only behind an accept bit that a step
  wrote; a report kind bit that toggles after finish is read only with a
  valid report; a log entry's accept left after reset is past the chunk's
  last entry until a first pass rewrites it; a converged lane reported as a
  new final state carries the same state; a word flush flag kept over reset
  falls at the second reset edge. Three of them change the cluster's own
  ports, which only a bench of the cluster alone would see; there is none.
* The log sweep uses position 3 only, so a position bit stuck at 1 is
  caught in one cluster per lane and entry.
* The cluster views that `make` builds are written by OpenSTA's timing
  model, which writes each setup and hold check as one number at the
  cluster's own zero input slew and leaves every derate out. The top's
  sign-off of run 031 therefore reads setup from `scan_in[71]` at 155.1 ps
  where flat timing reads 103.9 ps (both met), and the hand-off check
  fails. `CLUSTER_VIEW_CHECKS=1` (run 032, on trial) measures the checks
  with the derates as tables over the pin's slew; the top has not yet been
  rebuilt on such views.
* The cluster views carry pin limits (`CLUSTER_VIEW_LIMITS`, on by default
  since run 031), but the cluster's own sign-off loads each output with
  4 fF, and twelve `scan_out` drivers stand 33 to 115 um from their pins,
  where the chains end. Flat timing of run 031 reads 3 pins over 320 ps
  behind `scan_out[10]` (run 024's layout, before the limits: 211 pins).
  `CLUSTER_PORT_BUFFERS=1` (run 032, on trial) puts a BUFx4 at each such
  pin; the top has not yet been rebuilt on that cluster.
* The cluster's hold slack is thin: +1.01 ps at sign-off (run 031), after
  an ECO that repairs hold only below 3 ps, since larger ECOs left routing
  violations (runs 021, 021d).
* The cluster's tree, built from BUFx4 and BUFx8 (run 021), reaches the
  flops behind the log's clock gates up to 160 ps after its earliest flops
  (278.7 to 438.6 ps at SS in its view); the ECO hangs the port registers
  that stand over 30 ps late one buffer higher (9 in run 021d).
* The top's detailed route stops after 17 passes with markers left (2 in
  run 023), for the ECO's detailed route to clear, which it did in run
  023's three rounds.
* The top's main flow leaves about 100 data pins over 288 ps of slew at SS
  (25 over 320 ps in run 023), most on the report nets from the eastern
  clusters to the sequencer, whose placement repeaters are BUFx3; the ECO's
  rounds repair them. The main flow's buffering of those nets was not
  changed.
* The top's sign-off hold is +5.13 ps at FF (run 031), with the ECO's hold
  margin at 5 ps; run 024's layout had +0.68 ps.
* The RTL comparison of sign-off run 024a failed on the same database on
  which run 024's passed (two RTL registers that synthesis removes left
  without a partner, 384 registers traced to them); `--only rtl` also
  passed. Its outcome varied between runs of one layout, and why was not
  found.
* The cluster's scan ports carry the specification's 40% budget in
  function mode at both levels, in series; output setup passes at the top
  since the eastern clusters' scan pins stand over the vertical channel
  (run 022).
* The CI run (`.ci/run`) took 19.3 minutes on a clean clone at commit
  d02cb96 with an empty HOME and nothing else running, and 28.0 minutes at
  4cd6c21 with its sign-off runs on three threads beside run 031's top
  flow. It took 16.5 minutes on a clean clone at commit acbe9a5 with an
  empty HOME and nothing else running, with the two function runs on six
  threads each (mutant checks 906 and 991 s), against an aim of 20. At four
  threads each it took 28.4 minutes at commit b1fb230, beside run 026's top
  flow on twelve threads (mutant checks 1,597 and 1,701 s), 23.7 minutes at
  c938965, 31.1 at 624b839 and 33.0 at 30858b0 beside other runs, and 23.1
  to 25.5 minutes before that. Beside a top flow it still runs over the
  aim.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the two macros that the kit ships without one |
| `tb/` | self-checking testbench of `dfa_engine` |
| `model/` | reference model in Python |
| `tests/cases/` | test inputs written by the project |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | Tcl flow on OpenROAD-flow-scripts, per block |
| `scripts/` | the project's own checks |
| `designs/`, `signoff/` | sign-off configurations of both levels |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The build needs the tools of an ASAP7 OpenROAD-flow-scripts installation
(Yosys with `read_slang`, OpenROAD, KLayout), Verilator, Icarus Verilog, Python 3 and the
`signoff` command, which is the project's sign-off. Only a `signoff run`
that ends in SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the four-state check and its negative test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the cluster through global placement with the floorplan check, and `signoff run --early` on both levels |
| `make synth-cluster`, `make synth-top` | synthesis |
| `make place-cluster`, `make place-top` | through global placement |
| `make final-cluster`, `make final-top` | to GDS; the cluster's layout ends in its ECO stage, whose database, views and GDS the top and the sign-off run read, and the top's in the fourth of four ECO rounds (flow variant `eco4`) |
| `make signoff-cluster`, `make signoff-top` | a level to GDS and its whole `signoff run` |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs, the hand-off views, flat timing, the project's own checks and the comparison of the published layout figures with the build |
| `make handoff` | for each level: GDS, LEF abstract, routed netlist, parasitics per corner, constraints per mode, and a late and early Liberty pair per corner with transition limits on the inputs and capacitance limits on the outputs, in `build/handoff` |
| `make flat-timing` | flat timing across both levels, per corner and mode, from the sign-off runs' netlists and parasitics, with every pin's slew and capacitance limit, and the cluster's budgets measured in its four placed contexts (`build/flat_timing/budgets.rst`); `flat-timing-slew-negative` shows it failing on the top's wires at twenty times their resistance |
| `make check-layout-targets` | cluster utilization, channels, SLVT share, outline, mesh and clock gates |
| `make scan-shift-cluster`, `make scan-shift-top`, `make four-state` | scan shift through every chain, and the four-state run from an unknown start; each has a `-negative` target |
| `make eco-cluster`, `make eco-top` | the timing ECO on a level's routed database, as a flow variant |
| `make publish`, `make publish-check` | the layout figures of the integration notes (pin order, port slacks, clock arrivals, cluster budgets, flat timing, view agreement, scan chains, supply) written from the build into `doc/published`, or written into `build/published` and compared with it; `tests/publish_check_test.sh` shows the check failing on one changed figure and on missing inputs |
| `make images` | pictures of both levels' final databases, at most 256 colours, as committed in `runs/` |
| `make port-clocks` | clock arrival and skew at the port registers of every interface of both levels, per corner |
| `make routed-figures` | the bench's `workload` and `latency` runs on the top's routed netlist with the cluster's in all four instances, in Verilator, with the throughput and both fixed latencies held to their targets; `-negative` shows it failing on a copy of the top whose ingress takes a beat every second cycle, and on a missing netlist |
| `make handoff-check` | the engine's hand-off views read into OpenSTA and OpenROAD, and one instance timed by them against the sign-off figures at the ports; `-negative` shows it failing on the wrong corner |

`build/` holds every result. It may be a link to a cache folder. The cluster's flow runs on six threads and the top's on twelve (`CLUSTER_NUM_CORES`, `TOP_NUM_CORES`), since a run repeats exactly only at the same count.
