Both levels placed
==================

The cluster was placed on its designed floorplan (commit 560f020): a west
strip of 47 um for the pin registers, word buffers and ring node, and four
lane tiles two by two, each with its banks facing each other 24 um apart and
the class map in the gap at the channel edge. The outline was sized from the
synthesized area to 163 x 103.5 um (core 161.9 x 102.3 um) so that cells,
taps and macros fill 56.0% of the core. The top was placed at
437.08 x 218.62 um with the four clusters, the two bank columns and the
record memory as planned.

Timing at SS after global placement, ideal clocks, OCV and uncertainty in:

===========  ========  =====  ========  ===========
level        WNS (ps)  TNS    hold      SLVT share
===========  ========  =====  ========  ===========
dfa_cluster  +102.8    0      n/a       9.8%
dfa_engine   +73.9     0      -8.2      6.2%
===========  ========  =====  ========  ===========

The first top run missed by 37 ps (TNS -692 ps, 53 endpoints). Every failing
path ran from ``out_ready`` to the egress output registers, which the placer
had put in the west column about 370 um from the ``out_*`` pins. The egress
stage was then given a region in the east strip, as the floorplan plans, and
the top met timing with +73.9 ps. ``out_ready`` is the one input that is not
registered at the pin, because a registered copy would let one result be
taken twice.

The cluster was also taken through its clock tree and post-tree repair:
setup +46.2 ps and hold +5.4 ps at the corners, 23,425 cells and 60.5%
utilization. The worst setup paths are input ports (``order_valid[1]`` to
its pin register, +46 ps), then ``feed_lane_q`` and the word buffer inputs.
The lane loop through a bank has +223 ps.

Open after this run:

* Clock skew in the cluster is 263 ps: the tree builder puts the SRAM clock
  pins and the clock gates on a separate tree that arrives 457 ps after the
  root, against 193 ps for the earliest flops. The port registers arrive
  62 ps before their mean, against the sign-off's 30 ps.
* Scan hold: 1,994 hold buffers, and ``scan_en`` is one net of 5,485 pins.
* The top's figures rest on a cluster abstract from detailed placement, before
  its clock tree, so they are estimates.

.. image:: dfa_engine-placed.png
