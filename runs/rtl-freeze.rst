RTL freeze
==========

The RTL is frozen at commit 8606ad6, whose last change reset
``ring_out_start`` with ``ring_out_valid`` after the four-state run found it
unknown during the ring reset. From here on, an RTL change needs a reason
from a report, a review or a failing test.

At freeze, the bench covers the cluster's RTL fully (lines 301 of 301,
branches 131 of 131, run 011) and the engine's to 99.8% of lines and 99.0% of
branches, against a bar of 90%.
CI runs the coverage check on both levels (``make ci``). Mutants:
``dfa_engine`` 28 of 30 and 18 of 20 in control logic (a run of the CI's checks
at the freeze),
``dfa_cluster`` 28 of 30 and 16 of 20 (run 011).

========================================  ===================================
figure                                    value
========================================  ===================================
cluster synthesized, all cells            19,830 cells, 8,672.3 um2
of which the 12 SRAMs                     5,969.0 um2
standard cells                            2,703.3 um2
outline at 56% utilization                163.0 x 103.5 um (core 161.9 x
                                          102.3 um)
utilization at placement                  56.0% (run 002), cells, taps and
                                          macros over the core
========================================  ===================================

The outline holds the placed cells, taps and macros at 56% of the core and
keeps the engine a 2:1 rectangle. The clock tree, hold buffers and repair
bring the routed cluster to 60.1% (run 011).

Changes after the freeze
------------------------

* Run 022, ``rtl/dfa_egress.sv``: an arrival register ahead of the egress
  stage's two entries. Run 021c's sign-off run missed setup by 158.9 ps at
  SS on 53 endpoints from ``u_result.phase`` to ``u_egress.out_data``: the
  result assembler in the west column pushed into the egress stage at the
  east edge, and its push also enabled the stage's 142 registers, in one
  cycle. A push now needs the arrival register and the spare entry empty,
  and the assembler pushes at most every second cycle, so throughput does
  not change: the bench reads 10.74 bytes per cycle, a step of 1 cycle and a
  verdict of 6 cycles, as before (``signoff run --only design,bench``). A
  result reaches ``out_valid`` one cycle later. The cluster's RTL is
  unchanged.
