# grapevine-dfa

grapevine-dfa is a speculative parallel DFA scan engine for a network
security processor. It scans packets of up to 4 KB against a 128-state DFA,
one equal chunk per lane on 16 lanes at once, each lane from a guessed start
state, and a convergence sequencer orders short rescans where a guess was
wrong. It is built in ASAP7 at 1.0 GHz as a top level, `dfa_engine`, with
four placed instances of one hardened partition, `dfa_cluster`: about
102,000 cells and 53 SRAMs.

**Status: not signed off.** Both levels are routed to GDS and have been
through a whole `signoff run` in both modes. The cluster (run 011): 25 checks
pass, its clock-pin and data slews stay open in `signoff/pending`. The top
(run 015, cluster GDS merged, router clean): 23 checks pass, among them DRC,
LVS, equivalence, crossings, the bench on the routed netlist and scan
shift; it fails on setup, hold and removal, port skew on one register, slew,
IR drop and the register names of its synthesized netlist, each listed in
`signoff/pending`. The RTL is frozen
(`runs/rtl-freeze.rst`).

![dfa_engine routed (run 015): the west column with its four bank macros and the record memory, four cluster instances and the channels between them](runs/dfa_engine-routed.png)

## Targets and results

Each row names the run that gave its figures (`runs/index.rst` gives the
commit). Cluster figures are the sign-off command's, with extracted
parasitics (run 011). Top figures rest on the cluster's Liberty views, and
flat timing on both levels' extracted netlists. The SRAM views are typical
only, derated by 10%, so every figure that crosses an SRAM is an estimate.
No figure here is signed off.

| target | limit | measured | where |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps setup uncertainty, both modes | 1.0 GHz | cluster routed: +30.7 ps setup (SS), +2.2 ps hold (FF); top routed: -61.7 ps setup (SS), -33.0 ps hold (FF), -7.5 ps removal in scan shift | runs 011, 015 |
| throughput, back-to-back 1,536-byte packets | at least 10 bytes per cycle | 10.74, on the RTL and on the cluster's routed netlist | run 011 (bench, gatesim) |
| lane step | 1 cycle per byte | 1.00, RTL and routed cluster netlist | run 011 |
| final state to successor's verdict | at most 7 cycles | 6, RTL and routed cluster netlist | run 011 |
| cluster utilization | 56% | 56.0% placed, 60.1% routed (tree, hold and repair buffers) | runs 002, 011 |
| channels between clusters | at most 10 um | 9.97 to 9.99 um | `scripts/layout_targets.tcl` |
| SLVT share | at most 25% per level | cluster 7.5% routed, top 6.2% placed | `scripts/layout_targets.tcl` |
| routing layers | cluster M1 to M5, top to M7, M8 and M9 supply | cluster routed on M2 to M5, top on M2 to M7, 0 router violations at both | runs 011, 015 |
| DRC, LVS | no error beyond a stock block's | cluster: clean; top: clean | runs 011, 015 |
| scan | 16 chains per level, none over 500 flops | cluster 16 chains, at most 341 flops, every chain shifts; top 16 chains of its own, at most 246 flops; all 80 chains shift on the routed netlists | `scripts/scan_shift.py`, run 015 |
| unknown control outputs after reset | none | none from the second edge of either reset | `scripts/four_state.sh` |
| cells | cluster 22,000, top 14,000 | cluster 19,830 synthesized (23,716 placed), top 17,614 of its own synthesized (25,027 placed) | runs 001, 011, 013 |
| SRAMs | 53 | 53 | run 001 |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | cluster 0.57%; top 4.9% at the record memory, 3.0% at the clusters | runs 011, 015 |
| clock pin slew, data slew | 60 ps at TT, Liberty's 320 ps at SS | cluster: 1 clock pin at 111.9 ps, 68 data pins up to 348.6 ps; top: 1 clock pin at 84.3 ps, 12 data pins up to 0.55 ns | runs 011, 015 |
| timing with extracted parasitics, flat across levels | met | -61.7 ps setup (SS), -102.2 ps hold (SS, `scan_in` ports), hold inside the clusters -8.1 ps | run 015 (`make flat-timing`) |
| skew at port registers | 50 ps | top: one register at 53.8 ps | run 015 |

### Closed and open

Closed: the specification, both levels' RTL (frozen), the reference model,
the testbench with all 11 runs passing on the RTL and on both netlists of the
cluster from random and all-ones starts, 100% line and branch coverage of the
cluster, scan inserted and shifted through every chain at both levels (the top on
its placed netlist), the cluster routed clean with DRC and LVS passing, the
top's clock tree with hold met and its global route without overflow, the
pin order published in the integration notes, and the project's own target
checks.

Open: the cluster's clock-pin and data slews (an ECO cleared the data slews
in run 012, and its database passes LVS, routing and DRC since run 016, but
it has had no whole sign-off run and is not yet the cluster's result); the top's misses of run 015 in
`signoff/pending` (setup into the record memory, hold into the clusters'
ring inputs and from the scan ports, one port register's skew, one clock
pin's slew, data slews, IR drop, register names) and the flat-timing misses.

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
* The top's synthesized netlist gives 62 registers generated names, so the
  sign-off's `rtl` check cannot pair them with the RTL and reads 25 others
  as different; the gate simulation of the same netlist passes every run
  (runs 014, 015). Synthesis has to keep those names.
* Flat timing shows hold misses on paths out of the clusters (-63.5 ps at
  FF) that the top's own run, which times the clusters by their views, does
  not show (runs 014, 015); the worst flat hold, from the `scan_in` ports (-102.2 ps at SS), reads -23.5 ps in the top's own run, and the difference was not examined (run 015).
* The top's timing ECO (`make eco-top`) did not converge: chains added in
  the ECO had no parasitics in its session, and the route kept 3,352
  violations (run 014); the fixes went into the flow instead.
* The timing ECO (`make eco-cluster`) clears the cluster's data slews (run
  012). Its first database was written after extraction, which drops the
  router's patches, and failed LVS, routing and DRC; written before
  extraction, it passes all three (run 016). The rest of its sign-off run
  has not been run, and it is not part of the cluster's flow yet.
* The top's repair at global route read the cluster's views of the ECO
  database (run 012), which stood in place of those of run 006 for half an
  hour; their dates were set back so that the flow would not restart the
  top. The views of run 006 are in place again.
* The CI run took 25.5 minutes on a clean checkout at commit ad954e1, with
  other runs sharing the machine (22 minutes alone at f2f21fd), against an
  aim of 20, mostly in the two mutant checks.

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
| `make final-cluster`, `make final-top` | to GDS |
| `make signoff-cluster`, `make signoff-top` | a level to GDS and its whole `signoff run` |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs, the hand-off views, flat timing and the project's own checks |
| `make handoff` | the top's GDS, netlist, parasitics and constraints, and the cluster's abstract, Liberty views and GDS, in `build/handoff` |
| `make flat-timing` | flat timing across both levels, per corner and mode, from the sign-off runs' netlists and parasitics |
| `make check-layout-targets` | cluster utilization, channels, SLVT share, outline, mesh and clock gates |
| `make scan-shift-cluster`, `make scan-shift-top`, `make four-state` | scan shift through every chain, and the four-state run from an unknown start; each has a `-negative` target |
| `make eco-cluster`, `make eco-top` | the timing ECO on a level's routed database, as a flow variant |
| `make pin-order` | the published pin order, from the placed top |

`build/` holds every result. It may be a link to a cache folder.
