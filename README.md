# grapevine-dfa

grapevine-dfa is a speculative parallel DFA scan engine for a network
security processor. It scans packets of up to 4 KB against a 128-state DFA,
one equal chunk per lane on 16 lanes at once, each lane from a guessed start
state, and a convergence sequencer orders short rescans where a guess was
wrong. It is built in ASAP7 at 1.0 GHz as a top level, `dfa_engine`, with
four placed instances of one hardened partition, `dfa_cluster`: about
102,000 cells and 53 SRAMs.

**Status: run 035 signs off both levels of the current RTL. `dfa_cluster`: SIGNOFF PASS, 30 checks, with the record compared, setup +107.0 ps at SS and hold +2.45 ps at FF. `dfa_engine`: SIGNOFF PASS, 30 checks, with the record compared, setup +25.8 ps at SS and hold +5.14 ps at FF. Every one of the project's own checks passes on that build: flat timing across both levels in all six sessions, the throughput in requirement 5's worst case on both levels' routed netlists (10.11 bytes per cycle), scan shift, the layout targets, and the hand-off views' agreement with the sign-off (within 3.9 ps). `make signoff` has not run as one command on this build (see Open).**



![dfa_engine routed, after its sixth ECO round (run 035)](runs/dfa_engine-035-eco6.png)

![dfa_cluster routed, after its ECO (runs 034 and 035)](runs/dfa_cluster-034-eco.png)

## Targets and results

Figures are the sign-off command's, with extracted parasitics, from run
035 (`runs/035-top-of-mended-rtl.rst`), whose cluster is run 034's
(`runs/034-rtl-mends-clean-build.rst`). The SRAM views are typical only,
derated by 10%, so every figure that crosses an SRAM is an estimate. Rows
whose figures come from another run name it, and `runs/index.rst` gives
each run's commit.

| target | limit | measured | where |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps setup uncertainty, both modes | 1.0 GHz | cluster: +107.0 ps setup at SS, +2.45 ps hold at FF; top: +25.8 ps setup at SS, +5.14 ps hold at FF, recovery from `rst_n` +31.9 ps at SS (both signed off) | run 035 |
| throughput, back-to-back 1,536-byte packets, every rescan meeting its log at the end of its fourth segment | at least 10 bytes per cycle | 10.11 (152 cycles a packet) on the RTL and on both levels' routed netlists | run 035 (sign-off bench, `make routed-figures`) |
| lane step | 1 cycle per byte | 1.00 on the RTL and on the routed netlists | run 035 (sign-off bench, `make routed-figures`) |
| final state to successor's verdict | at most 7 cycles | 6 on the RTL and on the routed netlists | run 035 (sign-off bench, `make routed-figures`) |
| throughput at other lane counts | follows the lane count | 8.49, 11.11 and 11.47 bytes per cycle at 3, 5 and 6 lanes, on the RTL | `make bench-lanes` at 0412dc8 |
| cluster utilization | 56% | 59.2% routed (tree, hold and repair buffers) | run 034 |
| routing layers | cluster M1 to M5, top to M7, M8 and M9 supply | cluster routed on M2 to M5, top on M2 to M7, 0 router violations on either | run 035 |
| DRC, LVS | no error beyond a stock block's | both levels clean | run 035 |
| scan | 16 chains per level, none over 500 flops | cluster 16 chains, at most 341 flops; top 80 chains through the clusters, 24,744 flops; every chain shifts on the routed netlists | run 035 (`make scan-shift-cluster`, `make scan-shift-top`) |
| unknown control outputs after reset | none | none from the second edge of either reset | `make four-state` (run 035) |
| cells | cluster 22,000, top 14,000 (estimates; the limits' ceilings are 44,000 and 28,000) | cluster 19,987 synthesized, 24,273 routed; top 17,711 synthesized, 24,121 placed | run 035 |
| die area | cluster 16,871 um2, top 95,555 um2 | cluster 16,870.5 um2, top 95,554.4 um2 | run 035 |
| SRAMs | 53 | 53 | run 001 |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | cluster 0.57%, top 1.62% | run 035 |
| clock pin slew, data slew | 60 ps at TT, Liberty's 320 ps at SS | clock pins at most 44.5 ps (cluster) and 26.3 ps (top), no data pin over its limit on either level or in flat timing | run 035 |
| timing flat across levels, cluster budgets in the placed contexts, channels, SLVT share | met, or the miss listed | flat timing met in both modes at SS, FF and TT (setup +25.8 ps at SS, hold +3.0 ps at FF, no pin over a limit); layout targets met (`make check-layout-targets`); the cluster's scan budgets miss in every context (see Known weaknesses) | run 035 |
| skew at port registers | 50 ps | cluster 38.7 ps, top 39.1 ps (`clk`) and 1.7 ps (`ring_clk`) at SS | run 035 |

### Open

* `make signoff` did not run as one command on run 035's build. Its stages
  came from two sessions: run 034's cluster and top base, and run 035's
  ECO rounds, sign-offs and checks. The steps ran one by one. Round 5 ran
  on the fourth round's database and round 6 on the fifth's. Rounds 1 to 4
  were not run again after the ECO scripts changed, because the scripts'
  new steps are off in those rounds.

## Verification

The testbench (`tb/dfa_engine_tb.sv`) drives the engine's ports only, loads
its tables over the control ring, and checks every result against its own
sequential DFA reference. `signoff` runs it once per entry of
`designs/dfa_engine.json`; the cluster is tested where it stands, in all four
instances. The sign-off bench cannot set parameters, so `make bench-lanes`
runs the lane-dependent runs at 3, 5 and 6 lanes on copies of the RTL whose
package sets that count, and `make lint` elaborates both levels at every
accepted count.

| run | what it covers |
|---|---|
| `workload` | back-to-back 1,536-byte packets in which every rescan meets its log at the end of its fourth segment, the worst case of the throughput goal; cycles a packet and bytes per cycle, held to 10 at 4 lanes, and the activity for power |
| `latency` | the step time, and the verdict path from chains of rescans that do not converge |
| `lengths` | lengths 1, 16, 17, 255, 256, 4,096 and random ones, empty chunks, a match in the last bytes of a chunk, each lane of each cluster as the last taking lane, rescans meeting the log in a last segment of 1 to 4 bytes behind a first-pass accept, with controls |
| `illegal` | lengths 0 and over 4,096, short packets, extra beats, beats with no packet open |
| `rounds` | rescans that do not converge, several rounds on back-to-back packets, packets of up to 4,096 bytes whose rescans meet the log late or never |
| `backpressure` | egress stalls and a full buffer |
| `ring` | the register map, refused table and guess writes, a stop with packets in flight, an enable right after the last row, rows sent too close |
| `core_reset` | core resets in mid-traffic and mid-packet at the minimum length, pairing by tag, the first beat after reset, `in_ready` and `out_valid` low at a reset's first edge with the waiting beat kept |
| `ring_reset` | ring resets alone and with a core reset, the first frame after reset, `ring_out_valid` low at a ring reset's first edge |
| `sweep_ring`, `sweep_core` | a reset in each cycle of a table row's transfer between the clocks |

The reference model (`model/dfa_model.py selftest`) checks the parallel scan
against a sequential one on random tables, guesses and lengths.

### Known weaknesses

* Mutants that survive the bench (`--only design,bench,coverage,mutants` at
  commit 0412dc8: `dfa_engine` 29 of 30 and 18 of 20, `dfa_cluster` 28 of
  30 and 19 of 20). By reading the RTL none of them changes a port: a log
  entry whose accept bit keeps its value over a core reset is rewritten by
  every first pass before a rescan reads it, and the search ignores entries
  past the chunk's last; a converged report given kind 3 hands the
  sequencer the final state that it already holds; the word flush flag is
  set only when an order reaches a lane with reads in flight, which the
  sequencer's order spacing rules out; bit 8 of a lane's last-byte index is
  always 0 at 4 lanes; extra bytes fed after a lane's last byte reach the
  step stage only in its finish cycle; a segment register that loads
  without a step in global lane 0 feeds only the log, which that lane never
  rescans.
* The same stuck step-valid term, applied by hand in a lane that does
  rescan (`u_cluster0.g_lane[1]`), passed `lengths` and `rounds`. By
  reading the RTL, catching it needs a feed stall in the middle of a
  segment right after a step that changes state bit 6. There is no such
  test.
* The log sweep uses position 3 only, so a position bit stuck at 1 is
  caught in one cluster per lane and entry.
* Throughput in requirement 5's worst case is 10.11 bytes per cycle (152
  cycles a packet), 1% over the goal. The specification's count of the
  steps gives 138 cycles, and the 14 cycles between the two have not been
  broken down.
* Lane counts other than 4 are checked on the RTL only (`make lint`,
  `make bench-lanes`). The cluster is hardened at the package's count, so
  another count needs both levels laid out again.
* `in_ready`, `out_valid` and `ring_out_valid` are each an AND of their
  register with the synchronized reset, so the reset synchronizer's output
  reaches those ports through logic. The top's sign-off times those paths
  (run 035). The hand-off views' early arcs at those ports are moved to
  the earlier of the two launching registers (`flow/lib/early_arcs.py`),
  since the model writer takes the later one.
* The cluster's hold slack is thin: +2.45 ps at sign-off (run 034), after an
  ECO that repairs hold only below 3 ps, since larger ECOs left routing
  violations (runs 021, 021d).
* The cluster's frozen placement excepts `_19235_`, the one inverter that
  its ECO raises and moves in run 034's layout. A new cluster layout must
  list its own.
* The cluster's tree, built from BUFx4 and BUFx8 (run 021), reaches the
  flops behind the log's clock gates up to 160 ps after its earliest flops;
  the ECO hangs the port registers that stand over 30 ps late one buffer
  higher (3 in run 034).
* The top's detailed route stops after 17 passes with markers left, for the
  ECO's detailed route to clear.
* The first ECO round counts the removal buffers in front of the reset
  synchronizers in a session in which the new buffers are not yet legally
  placed, and later rounds raise them. In run 035 this left ten buffers
  where removal needed fewer, and recovery at SS missed until the fifth
  round took three out. Recovery from `rst_n` is +31.9 ps at SS.
* Two input buffers, those of `scan_in[20]` and `scan_in[66]`, found no
  free row within 20 um of their pins in the fifth ECO round and stayed
  where they were: their pins carried 14.1 and 19.4 fF in the views before
  that round. The hand-off check passes, but for those two ports the views
  time the wire to the buffer differently from the sign-off.
* The top's main flow leaves data pins over 288 ps of slew at SS, most on
  the report nets from the eastern clusters to the sequencer; the ECO's
  rounds repair them.
* The RTL comparison of sign-off run 024a failed on the same database on
  which run 024's passed (two RTL registers that synthesis removes left
  without a partner); `--only rtl` also passed. Its outcome varied between
  runs of one layout, and why was not found.
* The cluster's scan ports carry the specification's 40% budget in
  function mode at both levels, in series, so the cluster's budgets on
  those ports cannot both hold in its placed contexts.
* The CI run (`.ci/run`) took 25.4 minutes on a clean clone of commit
  1b2e33a with an empty HOME, beside a sign-off run of the top, against an
  aim of 20; it took 19.3 minutes at d02cb96 with nothing
  else running, before the lint and the bench at other lane counts were
  added.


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
| `make ci` | the test command: RTL lint at 3 to 6 lanes and its negative test, model self-test, the four-state check and its negative test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the bench at 3, 5 and 6 lanes, the cluster through global placement with the floorplan check, the view-check and publish-check tests, and `signoff run --early` on both levels |
| `make lint` | Verilator lint of both levels at 3, 4, 5 and 6 lanes, stopping on any warning; `lint-negative` shows a top set to 6 lanes over 4-lane clusters stopping on its port widths |
| `make bench-lanes` | the bench's `lengths`, `rounds`, `workload`, `latency` and `core_reset` runs at 3, 5 and 6 lanes, each on a copy of the RTL whose package sets that count, with the throughput at each |
| `make synth-cluster`, `make synth-top` | synthesis |
| `make place-cluster`, `make place-top` | through global placement |
| `make final-cluster`, `make final-top` | to GDS; the cluster's layout ends in its ECO stage, whose database, views and GDS the top and the sign-off run read, and the top's in the sixth of six ECO rounds (flow variant `eco6`) |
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
