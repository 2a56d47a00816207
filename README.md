# grapevine-dfa

grapevine-dfa is a speculative parallel DFA scan engine for a network
security processor. It scans packets of up to 4 KB against a 128-state DFA,
one equal chunk per lane on 16 lanes at once, each lane from a guessed start
state, and a convergence sequencer orders short rescans where a guess was
wrong. It is built in ASAP7 at 1.0 GHz as a top level, `dfa_engine`, with
four placed instances of one hardened partition, `dfa_cluster`: about
102,000 cells and 53 SRAMs.

**Status: not signed off.** Neither level has a `signoff run` that ends in
SIGNOFF PASS. The last whole sign-off runs are the cluster's run 019 (27
checks pass; it failed only on two pending slew rows that nothing failed
under any more) and the top's run 015 (23 checks pass, among them DRC, LVS,
equivalence, crossings, the bench on the routed netlist and scan shift; it
fails on setup, hold, removal, one register's port skew, slew, IR drop and
register names). Both builds were lost with the machine that held them, and
run 020, the rebuild from an empty build folder, is described in
`runs/020-clean-rebuild.rst`: the top reached detailed routing on the new flow, with its scan inputs met
at global route (its record path met there in run 018), and stopped at 9 router markers where the
west column meets the channel between the cluster rows; the cluster's
detailed routing stopped in one over-full window at the top of lane 2's
tile (199 markers at best). Neither has a routed database or a sign-off run
of this flow. The open items stand in
`signoff/pending` with their best figures. The RTL is frozen
(`runs/rtl-freeze.rst`).

![dfa_engine routed (run 015): the west column with its four bank macros and the record memory, four cluster instances and the channels between them](runs/dfa_engine-routed.png)

## Targets and results

Each row names the run that gave its figures (`runs/index.rst` gives the
commit). Cluster figures are the sign-off command's, with extracted
parasitics (run 019, the ECO on run 006's routed database). Top figures rest
on the cluster's Liberty views, and flat timing on both levels' extracted
netlists. The SRAM views are typical only, derated by 10%, so every figure
that crosses an SRAM is an estimate. No figure here is signed off.

| target | limit | measured | where |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps setup uncertainty, both modes | 1.0 GHz | cluster routed: +75.2 ps setup (SS), +5.4 ps hold (FF); top routed: -61.7 ps setup (SS), -33.0 ps hold (FF), -7.5 ps removal in scan shift | runs 019, 015 |
| throughput, back-to-back 1,536-byte packets | at least 10 bytes per cycle | 10.74 on the RTL; the same bench runs pass on the routed netlists of both levels (gate simulation), where the figure itself is not recorded | runs 019, 015 (bench, gatesim) |
| lane step | 1 cycle per byte | 1.00 on the RTL; the bench passes on the routed netlists | runs 019, 015 |
| final state to successor's verdict | at most 7 cycles | 6 on the RTL; the bench passes on the routed netlists | runs 019, 015 |
| cluster utilization | 56% | 56.0% placed, 60.1% routed (tree, hold and repair buffers) | runs 002, 019 |
| channels between clusters | at most 10 um | 9.97 to 9.99 um | `scripts/layout_targets.tcl` |
| SLVT share | at most 25% per level | cluster 7.5% routed, top 6.2% placed | `scripts/layout_targets.tcl`, runs 011, 015 |
| routing layers | cluster M1 to M5, top to M7, M8 and M9 supply | cluster routed on M2 to M5, top on M2 to M7, 0 router violations at both | runs 019, 015 |
| DRC, LVS | no error beyond a stock block's | cluster: clean; top: clean | runs 019, 015 |
| scan | 16 chains per level, none over 500 flops | cluster 16 chains, at most 341 flops, every chain shifts; top 16 chains of its own, at most 246 flops; all 80 chains shift on the routed netlists | `scripts/scan_shift.py`, run 015 |
| unknown control outputs after reset | none | none from the second edge of either reset | `scripts/four_state.sh` |
| cells | cluster 22,000, top 14,000 (estimates; the limits' ceilings are 44,000 and 28,000) | cluster 19,830 synthesized, top 17,610 of its own synthesized | runs 019, 015 |
| die area | cluster 16,871 um2, top 95,555 um2 | 16,870.5 and 95,554.4 um2 | runs 019, 015 |
| SRAMs | 53 | 53 | run 001 |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | cluster 0.57%; top 4.9% at the record memory, 3.0% at the clusters | runs 011, 015 |
| clock pin slew, data slew | 60 ps at TT, Liberty's 320 ps at SS | cluster: clock pins at most 42.5 ps, data pins at most 282.9 ps; top: 1 clock pin at 84.3 ps, 12 data pins up to 0.55 ns | runs 019, 015 |
| timing with extracted parasitics, flat across levels | met | -61.7 ps setup (SS); hold -23.5 ps (SS) and -24.9 ps (TT) from `scan_in`, -40.5 ps (FF) on the ring into `u_cluster0`; removal -7.5 ps (FF) in shift | run 015 (`make flat-timing`) |
| skew at port registers | 50 ps | cluster 29.7 ps; top: one register at 53.8 ps | runs 019, 015 |

### Closed and open

Closed: the specification, both levels' RTL (frozen), the reference model,
the testbench with all runs passing on the RTL and on the routed netlists,
100% line and branch coverage of the cluster, scan inserted and shifted
through every chain at both levels, the cluster's ECO as its layout's last
step with DRC, LVS and every sign-off check passing except the two stale
slew rows (run 019), register names kept in the top's synthesis
(`runs/synth-register-names.rst`), the record write mux's region that met
the top's worst setup path at global route (run 018), the hand-off views and
their check against sign-off, the pin order, and the project's own target
checks.

Open: everything in `signoff/pending`, and the rebuild of run 020 (see the
status above). The top's misses of run 015 were each attacked in runs 018
and 020 (the record path, the shift-mode hold pass, the cluster clock pins
levelled, far sinks moved, a denser supply grid), but no routed top of the
new flow has had a sign-off run yet.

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

* Mutants that survive the bench, from a run of the CI's checks at the RTL
  freeze (both bars met: `dfa_engine` 28 of 30 and 18 of 20, `dfa_cluster`
  28 of 30 and 16 of 20 in run 011): among them the log's reset clear of one
  entry, a logged accept position bit of one entry, and bit 8 of a lane's
  last-byte index, which is always 0 at 4 lanes. The lists are in each run's
  `mutants/mutants.csv`.
* The top's synthesis now keeps every register's RTL name, and `rtl`
  proved 3,774 of 3,775 registers on the new synthesized netlist, one of
  them on random runs only (`runs/synth-register-names.rst`); no routed
  netlist of these settings has had a sign-off run.
* Flat timing, with both levels' parasitics on every loaded net (run 015):
  hold -23.5 ps at SS and -24.9 ps at TT from `scan_in`, -40.5 ps at FF on
  the ring into `u_cluster0`. The -102.2 ps read earlier came from a
  reference register inside a cluster and missing parasitics, and is
  withdrawn (`doc/integration.rst`).
* The top's timing ECO (`make eco-top`) did not converge: chains added in
  the ECO had no parasitics in its session, and the route kept 3,352
  violations (run 014); the fixes went into the flow instead.
* The cluster's detailed routing stalls in one window at the top of lane 2's
  tile, whose rows the tree step fills to 93% (run 020); run 006 routed the
  same floorplan clean, so the margin there is thin. The late-budget split
  (the ECO repairs the early side) and padding of full windows were tried in
  run 020 without a clean route yet.
* The top's detailed routing in run 020 slowed to half an hour a pass at 71
  violations, where the west column meets the channel between the cluster
  rows.
* The cluster's scan ports carry the specification's 40% budget in
  function mode at both levels, in series; in run 020 the engine's scan
  inputs into the clusters met setup at global route, and one of them read
  -7.9 ps of hold in the stage's report, so the two budgets leave little
  room (`doc/integration.rst`).
* The CI run took 23.1 minutes on a clean clone at commit 69fa3a7, with
  three layout runs sharing the machine (27.9 minutes at 8c9c529, 25.5 at
  ad954e1), against an aim of 20, mostly in the two mutant checks.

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
| `make final-cluster`, `make final-top` | to GDS; the cluster's layout ends in its ECO stage, whose database, views and GDS the top and the sign-off run read |
| `make signoff-cluster`, `make signoff-top` | a level to GDS and its whole `signoff run` |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs, the hand-off views, flat timing and the project's own checks |
| `make handoff` | for each level: GDS, LEF abstract, routed netlist, parasitics per corner, constraints per mode, and a late and early Liberty pair per corner, in `build/handoff` |
| `make flat-timing` | flat timing across both levels, per corner and mode, from the sign-off runs' netlists and parasitics |
| `make check-layout-targets` | cluster utilization, channels, SLVT share, outline, mesh and clock gates |
| `make scan-shift-cluster`, `make scan-shift-top`, `make four-state` | scan shift through every chain, and the four-state run from an unknown start; each has a `-negative` target |
| `make eco-cluster`, `make eco-top` | the timing ECO on a level's routed database, as a flow variant |
| `make pin-order PIN_ORDER_RUN=NNN` | the published pin order, from the routed top of the named run |
| `make port-clocks` | clock arrival and skew at the port registers of every interface of both levels, per corner |
| `make handoff-check` | the engine's hand-off views read into OpenSTA and OpenROAD, and one instance timed by them against the sign-off figures at the ports; `-negative` shows it failing on the wrong corner |

`build/` holds every result. It may be a link to a cache folder. The cluster's flow runs on six threads and the top's on twelve (`CLUSTER_NUM_CORES`, `TOP_NUM_CORES`), since a run repeats exactly only at the same count.
