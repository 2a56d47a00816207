Cluster: output buffers at the pins, and view checks with the derates and the pin's slew
========================================================================================

Run 032 takes up the two items that run 030b's trial build left open, flat
slew behind the clusters' ``scan_out[10]`` and the hand-off check's scan
input setup, on run 029's cluster and run 030b's top. Both fixes are on
trial behind switches that are off by default (``CLUSTER_PORT_BUFFERS``,
``CLUSTER_VIEW_CHECKS``), on the branch of commit cd28e46 (the four switches
of run 030 on). The cluster ran on six threads, its sign-off on four, in a
clone whose build folder held run 029's base stages: its ECO at commit
55f0dbd, its views and the hand-off check at ada4672.

Output buffers at the pins
--------------------------

Cause
~~~~~

In run 029's routed cluster (own probe of ``eco/6_final.odb``), twelve of
the 124 outputs are driven from more than 30 um away from their pins, all
of them ``scan_out``: the chains are stitched by location and end where
their last register stands, while the ``scan_out`` pins lie together on the
north edge at x 2 to 45 um. Global placement leaves the port buffer
anywhere on the two-pin net between them, here beside the last register:

============  ==================  ===========================
output        driver              distance from the pin (um)
============  ==================  ===========================
scan_out[9]   wire2358, BUFx12f   114.3
scan_out[8]   output379, BUFx2    106.1
scan_out[11]  output367, BUFx2    88.8
scan_out[6]   output377, BUFx2    81.5
scan_out[10]  output366, BUFx2    81.4
scan_out[7]   output378, BUFx2    74.0
scan_out[3]   output374, BUFx2    66.8
scan_out[1]   output372, BUFx2    64.2
scan_out[15]  output371, BUFx2    52.4
scan_out[12]  output368, BUFx2    42.9
scan_out[2]   output373, BUFx2    33.3
scan_out[0]   output365, BUFx2    33.2
============  ==================  ===========================

The other outputs' drivers stand within 28.2 um, and every input's first
cell within 23 um (the clock roots excepted). The cluster's sign-off loads
each output with 4 fF and passes; the engine hangs its own wire behind the
pin, which on ``scan_out[10]`` of ``u_cluster1``, ``u_cluster2`` and
``u_cluster3`` runs 47 to 48 um to the engine's output buffer or first
repeater (``u_cluster0``'s runs 6 um). Behind the BUFx2's 80 um inside, flat
timing of run 030b read 442.3, 405.4 and 371.8 ps at those three cells at
SS, against 320 ps.

032a: the port buffers moved to their pins before placement's repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first trial moved each buffer that alone drives an output next to its
pin in the placement's repair stage (``PRE_RESIZE_TCL``), from run 029's
global placement: 19 buffers moved, the farthest by 115.0 um. The
cluster's global route then stopped on congestion
(``GRT-0116`` in the incremental route after the power recovery): the first
entries of its congestion report name vertical overflows of one track in
lane 2's area, x 64 to 88 um and y 60 to 67 um, where run 029's route had
none. The change was taken out; it moves the whole placement after it.

032: a buffer at each far pin in the cluster's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CLUSTER_PORT_BUFFERS=1`` (``flow/lib/port_buffers.tcl``, called from
``flow/dfa_cluster/eco_repair_edits.tcl``) leaves the routed base as it is.
In the ECO, each output whose driver stands more than 30 um from its pin
gets a new BUFx4 at the pin: the driver keeps its place and drives a new
net to it, and the port's net keeps its name. A first attempt made the edit
ahead of the ECO's slew repair, whose parasitics estimate then stopped on
the new nets (``EST-0005``), as run 022's had; the edit now stands with the
repair edits, after it.

::

  [INFO FLW-0136] buffer_far_outputs: 12 outputs buffered at their pins, the farthest driver 114.3 um away

The ECO added 36 cells (the 12 and 24 of its own repairs), resized 3 and
moved 2, and its detailed route ended with no violation after its first
run. Sign-off of this cluster, ``signoff run signoff/dfa_cluster.toml -j 4``
with the four switches' constraints:

::

  SIGNOFF PASS dfa_cluster: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Setup +20.2 ps at SS, hold +0.97 ps at FF (run 029: +20.6 and +1.01), cell
area 3,748.1 um2 (3,746.9), clock pin slew at most 51.4 ps, port skew 42.5
ps, IR drop 0.57%, no DRC or routing violation. The frozen placement passes
with run 029's two exceptions.

Flat timing of run 030b's top with this cluster's netlist and extraction
(``scripts/flat_timing.sh`` with ``FLAT_CLUSTER_NETLIST``,
``FLAT_CLUSTER_SPEF`` and ``FLAT_CLUSTER_REPORT`` set to its sign-off
folder, three threads), a combination that no ``make`` builds, since the
top was built on run 029's cluster views:

::

  mode   corner    setup        tns      n     hold      n  in setup   in hold out setup  out hold    skew  cl hold     slew     n      cap     n   sec result
  func   SS       20.2        0.0      0     18.2      0     186.4     117.9     356.2      53.2    35.2     22.1        -     0        -     0    74 PASS
  func   FF      208.1        0.0      0      1.0      0     479.3      50.1     602.6       6.2    36.8      1.0        -     0        -     0    76 PASS
  func   TT      145.7        0.0      0     11.0      0     371.1      74.6     514.9      24.9    35.5     11.0        -     0        -     0    76 PASS
  shift  SS     5178.2        0.0      0     18.2      0    9186.4     117.9    9356.2      53.2    35.2     22.1        -     0        -     0    72 PASS
  shift  FF     5461.1        0.0      0      1.0      0    9479.3      50.1    9602.6       6.2    36.8      1.0        -     0        -     0    72 PASS
  shift  TT     5356.8        0.0      0     11.0      0    9371.1      74.6    9514.9      24.9    35.5     11.0        -     0        -     0    70 PASS

No pin is over its transition or capacitance limit at any corner; run
030b's three pins were over 320 ps at SS.

Checks of the cluster views
---------------------------

Cause
~~~~~

Run 030b's hand-off check read the engine's scan input setup 20.4 ps
better in its sign-off (155.1 ps, ``scan_in[71]`` into ``u_cluster3``'s
``scan_in[7]``) than in its views (134.7 ps) at SS. Flat timing of the same
layout (own probe, ``report_checks`` from the port in the flat session)
reads that path at 103.9 ps and ``scan_in[30]`` at 83.5 ps. The top's
sign-off times the path through the cluster view's setup check at the
cluster pin, and that check loses two things:

* The model writer writes each check at the transition that the session
  sets on the input, and the cluster views set none: the check is written
  at 0 ps, while the engine delivers 99.8 ps at ``u_cluster3/scan_in[7]``
  and 188.9 ps at ``u_cluster0/scan_in[14]`` at SS, and the slow edge
  slows the first cell inside (64.5 ps for a BUFx2 that takes 25 ps
  after it).
* The model writer leaves every derate out. Written once with the
  cluster's constraints (5% early and late on cells and nets, 10% on the
  SRAMs) and once with every derate at 1.0, the two views of run 029's
  cluster were the same file, while the timer read 21.6 ps less setup
  slack on the worst path from ``scan_in[7]`` with a rising edge with the
  derates (own probe). The engine derates the
  view's arcs as its own cells, but not its checks, so the cluster's
  variation inside a check is lost: about 31 ps on ``scan_in[30]``, 5% of
  its 278 ps inside the cluster and of the 341 ps of the cluster's clock
  tree to the capturing register.

Fix
~~~

``CLUSTER_VIEW_CHECKS=1`` (``flow/lib/view_checks.tcl``,
``flow/lib/view_checks.py``, called from ``flow/dfa_cluster/abstract.tcl``)
measures each data input's setup and hold checks with the timer, as the
model writer does, from the worst slack of the paths that start at the
input with no input delay against each clock, with the constraints'
derates in force, at transitions of 0, 40, 80, 160 and 320 ps, and writes
each check as a table over the data pin's transition. The session reads
the cluster's constraints without their port budgets
(``DFA_VIEW_CHECKS``), since an input delay with a reference pin can't be
replaced. A last pass without derates and at no transition must give the
model writer's own 960 checks back within 0.05 ps, after the clocks'
uncertainty (30 ps setup, 8 ps hold), or the view is not written; it did
at all three corners. Every other line of the view stays the model
writer's: written without the port budgets, the view of run 029's cluster
was the same as before outside its checks.

A first form (tables over the transition without the derates) brought the
sign-off from 155.1 to 126.0 ps on ``scan_in[71]`` at SS and was replaced.

::

  view_checks: .../dfa_cluster_slow.lib: 960 checks over 5 transitions with the derates; clk hold uncertainty 8.0 ps,
    clk setup uncertainty 30.0 ps, ring_clk hold uncertainty 8.0 ps, ring_clk setup uncertainty 30.0 ps; the derates
    move the checks at no transition by up to +29.9 ps (scan_in[14] hold fall)

Result on run 030b's top
~~~~~~~~~~~~~~~~~~~~~~~~

With run 029's cluster views rewritten so, the engine's sign-off timing
(``signoff run --only timing``) still passes: setup +27.5 ps at SS and hold
+5.13 ps at FF, the same worst paths as before, which lie elsewhere. The
engine's views written again on them, the hand-off check
(``scripts/view_check.tcl``, tolerance 5 ps) reads:

=========================  ======  ===================  ===================  ===========  ===================
check                      corner  engine's views       sign-off             difference   flat timing
=========================  ======  ===================  ===================  ===========  ===================
scan input setup, before   SS      134.7 (scan_in[71])  155.1 (scan_in[71])  -20.4 FAIL   103.9 (scan_in[71])
scan input setup, after    SS      82.4 (scan_in[71])   82.7 (scan_in[30])   -0.3         83.5 (scan_in[30])
scan input setup, before   FF      299.4 (scan_in[71])  312.1 (scan_in[73])  -12.7 FAIL
scan input setup, after    FF      272.0 (scan_in[71])  286.1 (scan_in[73])  -14.1 FAIL   286.8 (scan_in[71])
=========================  ======  ===================  ===================  ===========  ===================

Each side's figure is its worst port, as the check compares them; flat
timing was read on the ports named (own probe, ``report_checks`` in the
flat session). Port by port (own probe of the views and the sign-off's
slack table):

===========  ======  ==============  ========  ===========
port         corner  engine's views  sign-off  flat timing
===========  ======  ==============  ========  ===========
scan_in[30]  SS      83.7            82.7      83.5
scan_in[71]  SS      82.4            103.0     103.9
scan_in[73]  SS      126.1           136.1
scan_in[30]  FF      295.6           295.8
scan_in[71]  FF      272.0           287.2     286.8
scan_in[73]  FF      277.6           286.1
===========  ======  ==============  ========  ===========

The sign-off now reads what flat timing reads within 1 ps on every port
probed, and the other 15 figures of the check stay within 3.6 ps at each
corner. The check passes at SS only because its two worst ports differ:
the engine's views read ``scan_in[71]`` 20.6 ps below the sign-off at SS
and 15.2 ps at FF, and ``scan_in[73]`` 10.0 and 8.5 ps below, while
``scan_in[30]`` agrees within 1 ps. That miss lies in the engine's views,
not in the cluster views. The two ports that differ drive long wires with
no buffer at the port (23.2 and 14.8 fF at the port, against 2.5 fF on
``scan_in[30]``), and the first guess was that the view's lumped pin
capacitance slows the chip's driver more than the distributed wire does in
the sign-off. A probe of the check's own session refutes it: at FF the
chip's BUFx2 takes 30.3 ps into the view's lumped 23.2 fF on
``scan_in[71]``, against 51.2 ps into the wire in the sign-off. The
difference therefore lies in the view's own setup check at that port
(196.0 ps at FF, against the engine's ``clk`` pin), and its cause is not
found.

Both on run 030b's top
----------------------

In a clone holding run 032's cluster (its routed database, GDS and views
written with both switches) beside run 030b's top (``eco4``), the whole
sign-off run of the top, ``signoff run signoff/dfa_engine.toml -j 4``:

::

  SIGNOFF FAIL dfa_engine (not signed off): 27 passed; failed: drc, lvs; not applicable: lock, frozen, antenna, rebuilt, faults

Both failures are the combination's, not the design's: the top's GDS was
streamed with run 029's cluster inside it, and ``drc`` and ``lvs`` each
stop on ``dfa_cluster is not drawn as in its library`` (the 12 new
buffers). Every timing, electrical, clock, power and IR check passes, with
setup +27.5 ps at SS and hold +5.13 ps at FF, and the record's figures are
run 030b's. The hand-off check, with the engine's views written again on
this cluster's views and the sign-off's extraction, reads 0 figures
outside 5 ps at SS (scan input setup 82.4 against 84.7 ps) and 1 at FF
(272.5 against 285.9 ps, the engine's views on ``scan_in[71]`` as above).
Scan output setup at SS is now 95.8 ps (``scan_out[24]``), against 112.7
ps with run 029's cluster, from the new buffer on the way out.

A layout needs the top rebuilt on these views, since its repair read the
old checks, and a ``make signoff`` from a clean checkout with both
switches; neither has been run. Both switches stay off by default.

The layout picture of run 032's cluster after its ECO is
``runs/dfa_cluster-032-eco.png``.
