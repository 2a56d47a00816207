Cluster lanes fenced into their tiles
=====================================

Run 004 showed where the congestion came from. After global placement the
logs of lanes 1 and 3 stood in the gaps of the west tiles, the logs of lanes 0
and 2 in the west strip, and the gaps of the east tiles were nearly empty
(about 130 um2 of cells each, against 480 um2 in the west gaps and 2,740 um2
in the strip). A log gate of lane 3 in its own gap drove flops 45 um away in
the gap of lane 2, across two banks::

    g_lane\[3\].u_lane.u_log.g_entry\[29\].u_gate.u_icg   gate 123.82 89.10   sinks 10   centroid 92.71 89.26

Nothing tied a lane's registers to its banks except the step loop, so the
placer pulled the logs towards the strip, where the word buffers and ports
are.

Changes
-------

* Each lane's cells are fenced into its tile gap and the channel in front of
  it for global placement (``flow/dfa_cluster/fences.tcl``). A cell joins a
  lane when every register, macro pin or port in its fan-out cone belongs to
  that lane's tile, so the unnamed gates of the step loop and the log read
  follow their registers. This gave each fence about 495 um2 of cells. The
  fences are removed after global placement, so that tree, repair and hold
  buffers can be legalized freely.
* The soft blockage over the channel was removed. The placer counted every
  soft blockage of the die as fixed area inside each fence (1,248 um2 in a
  fence of 1,020 um2) and diverged::

      [INFO GPL-0017] Fixed instances area:         1248.471 um^2
      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

* The clock tree is built with ``-apply_ndr none``.
* The SRAM clock pins are taken off before the tree is built and each SRAM
  gets a copy of its nearest register-tree leaf buffer afterwards.
* ``scan_en`` gets a port buffer and a buffer tree in the resize stage,
  where its case analysis is lifted (93 buffers, largest fan-out under 100).

Results
-------

=========================================  ===============  ===============
figure                                     run 003/004      this run
=========================================  ===============  ===============
cells in the east tile gaps (um2)          130, 140         445, 439
setup WNS after tree and repair, SS        +46.2 ps         +34.7 ps
hold after repair (SS / FF)                +5.4 ps          +6.5 / +1.7 ps
hold buffers                               1,994            1,963
SRAM clock arrival against the mean, SS    +264 ps          +5 to +87 ps
global route overflow, iteration 15        about 39,700     1,197
=========================================  ===============  ===============

The global route was stopped at iteration 15 of its first 30, no longer
converging. Of its overflow, 677 was still horizontal over banks. Two causes
were found. The legalizer moved cells next to the bank pins out of full gaps
and across a bank into the strip (``_21660_`` from x = 66.7 to 45.2 um, with
its input on a bank output pin at x = 64.3 um). The scan chains, ordered in
bands across the whole die, crossed banks between a lane and the strip::

    srcs: net:g_lane\[0\].u_lane.bank_read_lo\[11\]     (35 gcells over the bank)
    net:scan_out[9]  88 gcells,  net:scan_out[14]  88 gcells   (iteration 5)

A fence over the whole tile, banks included, was tried next and stopped: the
placer took the banks inside a fence for free room (fixed area 0,
utilization 18%). Detailed routing was not started.
