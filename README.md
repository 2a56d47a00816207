# grapevine-dfa

grapevine-dfa is a speculative parallel DFA scan engine for a network
security processor. It scans packets of up to 4 KB against a 128-state DFA,
one equal chunk per lane on 16 lanes at once, each lane from a guessed start
state, and a convergence sequencer orders short rescans where a guess was
wrong. It is built in ASAP7 at 1.0 GHz as a top level, `dfa_engine`, with
four placed instances of one hardened partition, `dfa_cluster`: about
102,000 cells and 53 SRAMs.

**Status: not signed off.** The design is at its trial netlist. The RTL, the
testbench and both levels' syntheses are in; layout stops at placement. See
the table below and `runs/`.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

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
| `make signoff` | every level from a clean checkout, and the full `signoff run` |

`build/` holds every result. It may be a link to a cache folder.
