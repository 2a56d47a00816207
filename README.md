# grapevine-dfa

grapevine-dfa is a speculative parallel DFA scan engine for a network
security processor. It scans packets of up to 4 KB against a 128-state DFA,
one equal chunk per lane on 16 lanes at once, each lane from a guessed start
state, and a convergence sequencer orders short rescans where a guess was
wrong. It is built in ASAP7 at 1.0 GHz as a top level, `dfa_engine`, with
four placed instances of one hardened partition, `dfa_cluster`: about
102,000 cells and 53 SRAMs.

**Status: the cluster is signed off; the top is not.** `dfa_cluster`
has a `signoff run` that ends in SIGNOFF PASS (run 021d, 29 checks, on its
ECO's database; `runs/021-smaller-cluster-clock-buffers.rst`). `dfa_engine`
was routed clean on that cluster (run 021c) and its sign-off run ends in
SIGNOFF FAIL with 23 checks passing, among them DRC, LVS, equivalence, the
register names, static IR drop, the bench and gate simulation on the routed
netlist; it misses setup (-158.9 ps at SS), hold (-42.2 ps at FF), removal in
scan shift (-60.1 ps), output setup (-18.3 ps), port skew (144.7 ps) and
data slew (42 pins). Those items stand in `signoff/pending` with their best
figures, and the top's sign-off run is not yet from a clean checkout. The
RTL is frozen (`runs/rtl-freeze.rst`).

![dfa_engine routed (run 021c): the west column with its four bank macros and the record memory, four cluster instances and the channels between them](runs/dfa_engine-021c-routed.png)

## Targets and results

Each row names the run that gave its figures (`runs/index.rst` gives the
commit). Cluster figures are the sign-off command's, with extracted
parasitics (run 021d, signed off). Top figures are from run 021c's sign-off
run, which rests on the cluster's Liberty views, and flat timing from run
015 (`make flat-timing` was not run on runs 021c and 021d). The SRAM views
are typical only, derated by 10%, so every figure that crosses an SRAM is an
estimate. Only the cluster's figures are signed off.

| target | limit | measured | where |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps setup uncertainty, both modes | 1.0 GHz | cluster: +21.3 ps setup, +0.85 ps hold (signed off); top: -158.9 ps setup (SS), -42.2 ps hold (FF), -60.1 ps removal in scan shift (SS) | runs 021d, 021c |
| throughput, back-to-back 1,536-byte packets | at least 10 bytes per cycle | 10.74 on the RTL; the same bench runs pass on the routed netlists of both levels (gate simulation), where the figure itself is not recorded | runs 021d, 021c (bench, gatesim) |
| lane step | 1 cycle per byte | 1.00 on the RTL; the bench passes on the routed netlists | runs 021d, 021c |
| final state to successor's verdict | at most 7 cycles | 6 on the RTL; the bench passes on the routed netlists | runs 021d, 021c |
| cluster utilization | 56% | 56.0% placed, 59.0% routed (tree, hold and repair buffers) | runs 002, 021d |
| channels between clusters | at most 10 um | 9.97 to 9.99 um | run 021c (`scripts/layout_targets.tcl`) |
| SLVT share | at most 25% per level | cluster 5.8%, top 5.9%, both routed | runs 021d, 021c (`scripts/layout_targets.tcl`) |
| routing layers | cluster M1 to M5, top to M7, M8 and M9 supply | cluster routed on M2 to M5, top on M2 to M7, 0 router violations at both | runs 021d, 021c |
| DRC, LVS | no error beyond a stock block's | cluster: clean; top: clean | runs 021d, 021c |
| scan | 16 chains per level, none over 500 flops | cluster 16 chains, at most 341 flops, every chain shifts; top 16 chains of its own, at most 246 flops; all 80 chains shift on the routed netlists | `scripts/scan_shift.py`, run 015 |
| unknown control outputs after reset | none | none from the second edge of either reset | `scripts/four_state.sh` |
| cells | cluster 22,000, top 14,000 (estimates; the limits' ceilings are 44,000 and 28,000) | cluster 19,830 synthesized, 23,854 routed; top 17,671 of its own synthesized, 25,294 routed | runs 021d, 021c |
| die area | cluster 16,871 um2, top 95,555 um2 | 16,870.5 and 95,554.4 um2 | runs 021d, 021c |
| SRAMs | 53 | 53 | run 001 |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | cluster 0.57%; top 0.89% | runs 021d, 021c |
| clock pin slew, data slew | 60 ps at TT, Liberty's 320 ps at SS | cluster: clock pins at most 51.4 ps, data pins at most 284.2 ps; top: clock pins pass, 42 data pins up to 471.1 ps | runs 021d, 021c |
| timing with extracted parasitics, flat across levels | met | not run on runs 021c and 021d; run 015: -61.7 ps setup (SS), hold -23.5 ps (SS) from `scan_in`, -40.5 ps (FF) on the ring into `u_cluster0` | run 015 (`make flat-timing`) |
| skew at port registers | 50 ps | cluster 42.5 ps; top 144.7 ps, 5 of 230 registers over | runs 021d, 021c |

### Closed and open

Closed: the specification, both levels' RTL (frozen), the reference model,
the testbench with all runs passing on the RTL and on the routed netlists,
100% line and branch coverage of the cluster, scan inserted and shifted
through every chain at both levels, the cluster signed off from its flow
with the ECO as its layout's last step (run 021d), register names kept in
the top's synthesis and proved on its routed netlist, the top's static IR
drop (0.89%), its clock-pin slews, and its detailed routing, now clean with
the channel's mouth free of cells (run 021c).

Open: everything in `signoff/pending` (the top's setup, hold, removal,
output setup, port skew and data slew, and the hand-off check's scan input
figure); a `make signoff` from a clean checkout, which has not been run
(the top's layout of run 021c was built on cluster views of an earlier
stage of the same cluster flow, and finished on its final views); the
hand-off views, flat timing, port clocks, pin order and scan shift on the
databases of runs 021c and 021d (they were last built on run 015's); the
release.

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
* Surviving mutants of run 021d's sign-off run (both bars met) include a
  lane's last-byte index bit 8, which is always 0 at 4 lanes, the ring's
  output start flag and a lane's report kind bit; the lists are in each
  run's `mutants/mutants.csv`.
* Flat timing, with both levels' parasitics on every loaded net, was last
  run on run 015: hold -23.5 ps at SS and -24.9 ps at TT from `scan_in`,
  -40.5 ps at FF on the ring into `u_cluster0`. It has not been run on runs
  021c and 021d.
* The cluster's hold slack is thin: +0.85 ps at sign-off (run 021d), after
  an ECO that repairs hold only below 3 ps, since larger ECOs left routing
  violations (runs 021, 021d).
* The cluster's tree, built from BUFx4 and BUFx8 (run 021), reaches the
  flops behind the log's clock gates up to 160 ps after its earliest flops
  (278.7 to 438.6 ps at SS in its view); the ECO hangs the port registers
  that stand over 30 ps late one buffer higher (9 in run 021d).
* The top's flow does not end in its timing ECO yet, as the cluster's does.
  On run 021c's database `make eco-top` crashed in its setup repair (signal
  11 in the global router while a buffer was removed); keeping its buffers,
  it routed clean and took hold at FF from -42.2 to -8.6 ps, with setup at
  -168.6 ps on 23 endpoints (from -158.9 ps on 53), at sign-off on a copy
  of the configuration pointed at the ECO variant (run 021c).
* The top's setup miss into `u_egress.out_data` (-158.9 ps, run 021c) came
  with the channel's mouth cut free of rows; its paths were not read.
* The top's port skew rose to 144.7 ps (run 021c) once its register trunk
  was shortened by 150 ps to even hold on the cluster ports.
* The cluster's scan ports carry the specification's 40% budget in
  function mode at both levels, in series; run 021c misses output setup by
  18.3 ps from `u_cluster3/scan_out[13]` (`doc/integration.rst`).
* The CI run took 23.6 minutes on a clean clone at commit 007311b, beside a
  sign-off run of the top for its first ten minutes (24.4 minutes at
  079f6cd, 23.1 at 69fa3a7, 25.5 at ad954e1), against an aim of 20, mostly
  in the two mutant checks.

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
