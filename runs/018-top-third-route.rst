Top routed a third time, stopped in detailed routing
====================================================

This run took ``dfa_engine`` from synthesis to detailed routing on eight
threads with the flow of commit 2148c3b, on the cluster views of run 006.
The machine was restarted during detailed routing, and its build folder was
lost with it, so the run has no routed database and no sign-off run. Its
figures below are those that the flow's logs gave while it ran; the logs
themselves are gone. Run 020 repeats it with the fix that it called for.

Changes against run 015
-----------------------

* The record memory's write multiplexer gets a region beside the memory
  (``write_cone`` in the floorplan script), lifted after global placement
  (``flow/dfa_engine/global_place.tcl``). In run 015 the worst setup path
  (-61.7 ps) ran from ``u_sequencer.record_pending[14]`` across the die,
  from x = 105 um to 251 um and back to 83 um, into the memory's write data.
* Supply grid: M8 and M9 straps at a 5.0 um pitch, and M5 straps over the
  memories (0.12 um wide, 1.08 um pitch) joined up to M8, since the record
  memory was fed by three via stacks in run 015 (34 mV).
* A second hold pass under the shift constraints (``repair_shift_hold``),
  in place of the five hand-placed buffers on the ring reset.
* The clusters' ``clk`` pins levelled to the latest of the four, and their
  ``ring_clk`` pins likewise; registers more than 40 um from their leaf move
  to the nearest leaf of the register tree.

Figures
-------

==========================================  ==================  ==================
figure                                      run 015             run 018
==========================================  ==================  ==================
cluster ``clk`` pins after the tree         285 to 352 ps       337 to 345 ps
cluster ``ring_clk`` pins                   n/a                 402.7 ps, levelled
hold buffers of the tree step               3,391               4,163
global route overflow                       0                   0
setup at global route                       -1.86 ps            -97.2 ps, 4
                                                                endpoints
hold at global route                        +7.7 ps             -3.0 ps
detailed route violations by pass           0 at the end        10,777, 2,235,
                                                                1,664, 302, 184,
                                                                124, 94, 94, 18,
                                                                18 (stopped)
==========================================  ==================  ==================

The hold buffers of the tree step by endpoint group: 1,391 on the
sequencer's data inputs, 1,237 in other logic, 972 on scan inputs, 186 on
the bank memories' inputs, 180 on ingress, 133 on the banks' registers and
36 on the clusters' ring inputs.

The record path of run 015 met at global route; the write multiplexer's
region did what it was for. Every setup miss left was on the four scan
inputs into ``u_cluster2`` (``scan_in[12]`` of the cluster, -97.2 ps; +27 ps
in run 015). They carry the 40% budget of the specification in function
mode as in shift, and the shift-mode hold pass had buffered them without
seeing function-mode setup, since setup in shift has a 10 ns period.

Fix for the next run
--------------------

``repair_shift_hold`` (``flow/lib/repair.tcl``) now notes the cells that its
pass adds, reads the function constraints again, and takes out those that
stand on function-mode paths with less than the allowed setup slack
(-30 ps). A shift hold miss that this leaves on those paths then shows at
sign-off, where it stays a miss.
