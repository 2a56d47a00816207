# grapevine-dfa

grapevine-dfa is a speculative parallel DFA scan engine for a network
security processor. It scans packets of up to 4 KB against a 128-state DFA,
one equal chunk per lane on 16 lanes at once, each lane from a guessed start
state, and a convergence sequencer orders short rescans where a guess was
wrong. It is built in ASAP7 at 1.0 GHz as a top level, `dfa_engine`, with
four placed instances of one hardened partition, `dfa_cluster`: about
102,000 cells and 53 SRAMs.

**Status: not signed off.** The RTL, the testbench and both levels'
syntheses are in. The cluster is routed to GDS and has been through one whole
sign-off run, which failed (run 007); the top stops at placement. See the
table below and `runs/`.

![dfa_engine after global placement: the west column with its four bank macros and the record memory, four cluster instances and the channels between them](runs/dfa_engine-placed.png)

## Targets and results

Each row names the run that gave its figures (see `runs/index.rst` for the
commit). Placement figures use placement parasitics and ideal clocks, and
the top's rest on a cluster abstract from before its clock tree, so both are
estimates. Cluster figures from run 007 are the sign-off command's, with
extracted parasitics, from a run that failed as a whole. The SRAM views are
typical only, derated by 10%. No figure here is signed off.

| target | limit | measured | where |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | cluster routed: +30.7 ps setup (SS), +2.2 ps hold (FF), both modes; top placed: +73.9 ps setup | runs 007, 002 |
| throughput, back-to-back 1,536-byte packets | at least 10 bytes per cycle | 10.74 (RTL) | bench run `workload` |
| lane step | 1 cycle per byte | 1.00 (RTL) | bench run `latency` |
| final state to successor's verdict | at most 7 cycles | 6 (RTL) | bench run `latency` |
| cluster utilization | 56% | 56.0% placed, 60.1% routed (tree, hold and repair buffers) | runs 002, 007 |
| channels between clusters | at most 10 um | 10 um | top floorplan |
| SLVT share | at most 25% per level | cluster 9.8%, top 6.2% (placed) | run 002 |
| routing layers | cluster M1 to M5, top to M7, M8 and M9 supply | cluster routed on M2 to M5, 0 router violations; top not routed | run 007 |
| DRC, LVS | no error beyond a stock block's | cluster: 0 markers, LVS clean; top not run | run 007 |
| scan | 16 chains per level, none over 500 flops | 16 chains per level, stitched after placement | `scripts/check_floorplan.tcl` |
| cells | cluster 22,000, top 14,000 | cluster 19,757, top 17,614 of its own | run 001 |
| SRAMs | 53 | 53 | run 001 |
| static IR drop | 3% per rail (1.0% cluster, 2.0% top) | cluster 0.57%; top not run | run 007 |
| clock pin slew, data slew | 60 ps at TT, Liberty's 320 ps at SS | cluster: 1 clock pin at 111.9 ps, 68 data pins up to 348.6 ps | run 007 |
| timing with extracted parasitics, flat across levels | met | not run | |

### Closed and open

The specification, the RTL of both levels, the reference model and the
testbench are in, and all 11 bench runs pass on the RTL with 90% line and
branch coverage. Both levels are synthesized at full size and placed on
their floorplans with positive slack. The cluster routes cleanly and meets
setup and hold with extracted parasitics. Open: the cluster's clock and data
slews, its gate-level simulation from a random start (the bench's protocol
assertion fires on both netlists), the cluster's mutant bar (listed in
`signoff/pending`), the top's clock tree, routing and sign-off, and flat
timing across both levels.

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

* Mutants that survive the bench, from the CI run at commit f2f21fd (both bars met:
  `dfa_engine` 28 of 30 and 18 of 20, `dfa_cluster` 28 of 30 and 16 of 20):
  the log's reset clear of one entry, whose effect reasoning says no first
  pass lets through to a port; a logged accept position bit of one entry;
  bit 8 of a lane's last-byte index, which is always 0 at 4 lanes; a lane's
  feeding flag that fails to clear, which is cleared anyway when the lane
  finishes; and six in control logic (a report kind constant bit, two
  reset values and three conditions of the ring node, table writer and
  step stage).
* Gate-level simulation of the cluster fails from a random and an all-ones
  start on both netlists, at the sequencer's `report_only_when_ordered`
  assertion (run 007). It is not diagnosed yet.
* The CI run takes about 22 minutes on a clean checkout, against an aim of 20,
  mostly in the two mutant checks.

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
(Yosys with `read_slang`, OpenROAD, KLayout), Verilator, Python 3 and the
`signoff` command, which is the project's sign-off. Only a `signoff run`
that ends in SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench` on both levels, the cluster through global placement with the floorplan check, and `signoff run --early` on both levels |
| `make synth-cluster`, `make synth-top` | synthesis |
| `make place-cluster`, `make place-top` | through global placement |
| `make route-cluster`, `make final-cluster` | the cluster through detailed routing, and to GDS |
| `make signoff-cluster` | the cluster from a clean checkout to GDS, and its whole `signoff run`; the top has no such target yet |

`build/` holds every result. It may be a link to a cache folder.
