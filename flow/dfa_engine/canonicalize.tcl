# register arrays
# The arrays are mapped to flops here, before synthesis merges their ports. Otherwise memory_share widens each
# sixteen-entry array of the sequencer into two wide words, and memory_dff folds the read pointers into the read
# ports, which memory_map rebuilds as unnamed copies. Neither keeps the RTL's register names.
memory -nordff -nowiden

# duplicate reset registers
# cluster_rst_n and bit 0 of the core control's settle counter both register the core reset. Both are kept,
# because opt_merge would leave only one of the two names.
setattr -set keep 1 dfa_engine/w:cluster_rst_n %ci1 dfa_engine/c:* %i
setattr -set keep 1 dfa_core_control*/w:settle %ci1 dfa_core_control*/c:* %i
