Register names in the top's synthesis
=====================================

The ``rtl`` check of runs 014 and 015 could not pair 62 registers of the
top's netlist with the RTL. This run found the Yosys passes that renamed them,
changed the top's synthesis (commit f05b814), and ran ``rtl`` on the new
synthesized netlist. The cluster views were those of run 015, and the cluster
was not rebuilt.

Cause
-----

Two passes of ``synth -run :fine`` treat the top's unpacked arrays as
memories, and ``memory_map`` then builds flops whose names no longer follow
the RTL.

``memory_share`` merges the sixteen single-entry write ports of
``reported_kind``, ``reported_state``, ``reported_offset`` and
``start_state`` in ``u_sequencer`` into wide ports, and ``opt_mem_widen``
turns each array into two words of eight entries. The 400 flops of these
arrays were named after the wide words (``u_sequencer.reported_offset[1][0]``
is entry 8, bit 0), so the check paired them with the wrong RTL bits. The
coarse netlist shows it::

    parameter \MEMID "\\u_sequencer.reported_offset"
    parameter \WIDTH 72
    parameter \SIZE 2

``memory_dff`` folds the registered read addresses into the arrays' read
ports. ``memory_map`` rebuilds them as 22 unnamed copies (``_30186_`` to
``_30207_``) beside the named registers, which stay for their other loads.
These copies are of the read pointers of the ingress FIFO and of the four bank
readers, and of ``result_slot`` and ``scan_pointer`` in ``u_sequencer``.

``opt_merge`` also merged ``cluster_rst_n`` into ``u_core_control.settle[0]``,
since both register the core reset.

Fix
---

``flow/dfa_engine/canonicalize.tcl`` (``SYNTH_CANONICALIZE_TCL``) runs
``memory -nordff -nowiden`` on the elaborated design. Every array becomes
flops named after its entries before synthesis runs. It also sets ``keep`` on
``cluster_rst_n`` and ``settle``, so that ``opt_merge`` leaves both. The RTL
is unchanged. The cluster needs no change because its coarse netlist has no
memories left, its synthesized netlist has no generated flop names, and its
``rtl`` check passed in run 011.

Results
-------

Synthesis ran on two threads in ``build/dfa_engine``. The netlist of the old
settings is the same file as run 015's. The checks ran with a copy of
``signoff/dfa_engine.toml`` whose ``odb`` is the synthesis database
``1_synth.odb``, because an early run does not take ``rtl``.

=================================  ==============================  ==============================
figure                             before (run 015)                after
=================================  ==============================  ==============================
flops with generated names         22 (62 unpaired after layout)   0
flops named after wide words       400                             0
registers                          3,756                           3,735
cells                              17,610                          17,671
logic cells (buffers, ties aside)  16,426                          16,431
area with macros (um2)             46,966.9                        46,966.1
``rtl`` registers                  1,342 of 3,743 differ           3,774 of 3,775 proved
``rtl`` macro inputs               51 of 1,684 differ              1,684 of 1,684 proved
``rtl`` run time                   1,016 s                         82 s
=================================  ==============================  ==============================

The before column of ``rtl`` is run 015's, on the routed netlist. The after
column is on the synthesized netlist::

    registers pass 3774 of 3775 registers' next states proved equal to the RTL
    macros pass 1684 of 1684 macro inputs proved equal to the RTL
    random pass 0 differences from the RTL in 64 random runs of 20000 cycles
    note not a full proof: 1 of 13003 compare points rest on 20000 random cycles (u_packet_writer.lane[2])

The check still reported FAIL, because the two pending rows for ``rtl`` had
nothing under them. They stay until a routed netlist from these settings
passes. The early run on the new netlist passed ``sdc``, ``constrained`` and
``exceptions``. ``size`` and ``crossings`` passed on both netlists. The 22
read-pointer copies no longer appear among the ``rst_n`` crossings in scan
shift, and ``cluster_rst_n`` now does. ``structure`` failed on both netlists
with the same findings (unstitched scan ports and the clusters' supply pins),
which are expected before layout.

Not checked
-----------

``equiv`` between the old and the new synthesized netlists fails, with 690
registers differing. It pairs registers by name, and the old names of the
four wide arrays point at other entries. The proof of function is the ``rtl``
check above. ``gatesim`` was not run on the new netlist, and neither were
placement and routing.
