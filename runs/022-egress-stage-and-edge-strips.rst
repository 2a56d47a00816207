Top: egress arrival register, edge strips, late leaves and the ECO as the last stage
====================================================================================

Run 022 rebuilds the top from synthesis on the cluster of run 021d (its ECO
variant's views), on twelve threads, with the fixes that the sign-off run of
run 021c called for. Its paths, slews and clock arrivals were read on run
021c's routed database with the sign-off extraction before any change.

Causes found on run 021c
------------------------

==========================  =======================================================================================
miss (run 021c, sign-off)   cause read on the routed database
==========================  =======================================================================================
setup -158.9 ps at SS,      ``u_result.phase[3]`` (x 112 um, the west column's side of the horizontal channel)
53 endpoints                to ``u_egress.out_data[63]`` in the east strip: the assembler's push crossed 400 um and
                            enabled the 142 egress registers in the same cycle; 1.04 ns of data path, and the
                            egress registers clocked 115 ps before the launching register
data slew, 42 pins up to    wires of 170 um on M2 in the strips between the clusters' north and south edges and the
471 ps at SS                die's edge (0.58 and 1.07 um, no rows, free on the lower layers): the ring's return from
                            ``u_cluster3`` and ``u_cluster2``'s scan chains, 5.4 kOhm each; scan ports of the eastern
                            clusters over the west column, whose port buffers drove 178 um of M6 (387 ps); channel
                            nets of 166 um on M4 behind BUFx3 drivers (388 ps)
port skew 144.7 ps,         ten leaves in the vertical channel beside ``u_cluster3``'s pins (167 sequencer
setup -65.1 ps              registers) clocked at 830 to 842 ps at SS against a mean of 680 ps: the builder's branch
                            point fell on ``u_cluster0``, so its buffer stood in the west column and reached the
                            channel through 170 um with a long-wire buffer on it
removal in scan shift       the flow's shift hold pass reads the shift constraints over the function constraints;
-60.1 ps at SS              OpenSTA cannot take back an exception, so the function mode's false hold paths from the
                            reset pins stayed loaded and the pass never saw the synchronizers' removal checks
                            (-60.1 ps on the ring's, -32.9 ps on the core's, at SS)
hold -42.2 ps at FF         the flow's result before any ECO; the top's ECO was not yet its last stage
==========================  =======================================================================================

Fixes
-----

* RTL: an arrival register at the east edge ahead of the egress stage's two
  entries (``rtl/dfa_egress.sv``, ``runs/rtl-freeze.rst``). The bench reads
  10.74 bytes per cycle, a step of 1 cycle and a verdict of 6 cycles, as
  before.
* Pins: the scan pins of clusters 2 and 3 stand over the vertical channel
  (``flow/dfa_engine/pins.tcl``).
* Floorplan: the edge strips over the clusters are blocked on M1 to M4
  (``flow/dfa_engine/floorplan.tcl``).
* Tree step: leaves more than 40 ps after the registers' mean are fed again
  from the register tree's root, in groups of leaves within 60 um, through a
  chain that starts beside the root's driver and ends at the mean
  (``refeed_late_leaves``, ``flow/lib/macro_clocks.tcl``).
* ECO, now the top's last stage (``make final-top``, ``signoff/dfa_engine.toml``):
  registers over 30 um from their leaf move to the nearest leaf, clk port
  registers more than 30 ps after their mean hang one buffer higher, the
  reset synchronizers' asynchronous pins get the buffers that their removal
  checks need in scan shift at SS and FF (counted in sessions of their own
  with the shift constraints alone, ``flow/lib/removal_count.tcl``), and
  nets over 90% of the slew limit on the extraction get a BUFx16f driver
  (``flow/lib/eco_repairs.tcl``, ``flow/dfa_engine/eco_edits.tcl``).

Three stops on the way
----------------------

* Global placement stopped at iteration 200 with ``GPL-0307`` (divergence):
  the egress strip's fence now holds 213 cells, 72 of them arrival registers
  pulled towards the west column, and its overflow swung between 0.32 and
  0.67 while the rest spread. The same floorplan was placed at step bounds
  of 1.03 and 1.04 side by side on six threads: 1.04 stopped the same way,
  1.03 converged, and twelve threads gave the same figures
  (``MAX_PLACE_STEP_COEF = 1.03``).
* The legalizer after the builder found no row for four of the egress
  leaves and dummy loads (``DPL-0036``): the builder puts a leaf at the
  middle of its sinks, inside the strip, where only the strip's group may
  stand, and the nearest rows outside are 170 um west. Clock cells that the
  builder leaves inside a region now join its group
  (``flow/dfa_engine/sram_clocks.tcl``), and so do the refed chains'
  buffers that stand inside it.
* With the first version of the late-leaf feed, six chains hung on the
  root net, and one whose first buffer stood far from the root took every
  register 39 ps later at SS; a chain for one leaf grew to 12 buffers
  chasing the mean. The chains now start beside the root's driver: the mean
  stayed within 11 ps (793.3 ps before, 782.9 to 784.3 ps after the five
  groups), and the register trunk came 116.7 ps shorter, against 159.6 ps.

Tree step and global route
--------------------------

37 leaves were fed again in five groups (24, 9, 2, 1 and 1 leaves), their
registers at 773.8 to 784.0 ps against the mean at SS (placement
parasitics). Before the trunk was shortened, hold read -114.9 ps out of the
clusters and +118.4 ps into them (run 021c's step: -162.8 and +155.0 ps),
and 5 of 16 delay buffers came out. The tree step's hold repair inserted
1,974 buffers (run 021c: 3,574), and the repair at global route 1,385 more.

Global route: no overflow on any layer (M2 15.5%, M3 19.6%, M6 13.1% of
their resources), 504,373 um of wire. At the end of the repair: setup
-9.03 ps, hold -7.41 ps (global-route parasitics), against -75.3 ps of setup
in run 021c at the same point.

Detailed route, ECO and sign-off
--------------------------------

Detailed routing ended clean (0 violations). The ECO stage, the top's last
(``make eco-top``, own extraction, hold margin 5 ps), moved two registers
to a nearer leaf, hoisted no port register (none stood more than 30 ps after
the mean of 704.2 ps), put 7 buffers in front of the reset synchronizers'
asynchronous pins (the removal count read 5 at SS and 7 at FF), raised 106
slow nets' drivers and added 2 slew buffers, and 121 hold buffers: 248
cells added, 136 resized, routed clean in one run (12 min). Its own
figures: setup -71.0 ps before and -23.1 ps after at SS, hold at FF -29.7 ps
before and +1.8 ps after.

``signoff run signoff/dfa_engine.toml -j 8 --record`` on that database:
SIGNOFF FAIL, 26 checks passed, among them clocks (port skew and clock-pin
slew), rtl, equiv, lvs, drc, ir, bench and gatesim; levels failed only
because that worktree's build held the cluster's run of another build. What
failed:

* setup at SS: -23.1 ps, 3 of 9,227 endpoints, from
  ``u_sequencer.result_slot[0]`` to ``u_egress.arrive_data[43]``: the
  result's tag is chosen by the slot in the sequencer and crosses the die
  behind BUFx3 repeaters (25 to 32 fF each), and the egress registers are
  clocked 100 ps before the sequencer's register.
* data slew: 9 pins at SS up to 427.8 ps, worst the inputs of the two slew
  buffers that the ECO put behind inverters: ``insert_buffer`` placed them
  by their loads, so the long wire stayed on the weak driver. Also
  ``clkbuf_late_clk_1_1/A`` (340.7 ps): the second late-leaf chain ran from
  the root in the horizontal channel to the west column over
  ``u_cluster1``, where no point of the chain found a row, so its first hop
  is 245 um.

Removal in scan shift, hold at every corner, output setup and port skew
now pass. Hold at FF reads +1.8 ps.

Fixes written after this run, not yet run through the flow
----------------------------------------------------------

* Slew buffers stand beside their driver (``-location``).
* After the timing repair, every buffer on a path with less than 10 ps of
  setup slack, clock and hold buffers aside, is raised to BUFx16f of its
  flavour (``strengthen_setup_paths``). On this run's routed database and
  sign-off extraction, in a session of its own, that raised 51 buffers on
  13 path ends and took the worst setup slack from -23.1 to +3.4 ps at SS
  (static timing, the wires unchanged). No ECO has run with it.
* Still open: the late-leaf chain's path should turn along the channels
  (``chain_points`` picks its L by the row at the bend alone).

Release run
-----------

At commit fa779c4, ``make signoff NUM_CORES=8`` on a clean clone with an
empty ``build/`` took 236 minutes (10:09 to 14:05 UTC), beside other runs:

==========================  ===========================================================
step                        result
==========================  ===========================================================
signoff-cluster             SIGNOFF PASS ``dfa_cluster``, 30 checks (74 min); its
                            placement, tree and route reproduce run 021d's databases
                            (the same hashes in the flow's logs)
signoff-top                 SIGNOFF FAIL ``dfa_engine``, 27 passed; slack and electrical
                            as in run 022 above, to the same figures, and record (the
                            run's figures against run 021c's row in runs/signoff.csv)
handoff                     passed
flat-timing                 FAILED: func SS setup -59.4 ps (5 endpoints), func FF and
                            shift FF hold -4.0 ps (12 endpoints)
check-layout-targets        passed
scan-shift-cluster, -top    passed
four-state                  passed
port-clocks                 passed: ingress 661.5, egress 651.0, scan 658.1 ps mean
                            at SS
handoff-check               FAILED (not read further in this session)
==========================  ===========================================================

``signoff run --release`` was not run.
