# register arrays
# The arrays are mapped to flops here, before synthesis merges their ports. Otherwise memory_share widens a
# sixteen-entry array into two wide words and memory_dff folds registers that read an array into it, and the
# flops that come back from memory_map lose their RTL names.
memory -nordff -nowiden

# duplicate reset registers
# cluster_rst_n and bit 0 of the core control's settle counter both register the core reset. opt_merge would keep
# one of them, so both are marked to keep, and each register keeps its RTL name.
setattr -set keep 1 dfa_engine/w:cluster_rst_n %ci1 dfa_engine/c:* %i
setattr -set keep 1 dfa_core_control*/w:settle %ci1 dfa_core_control*/c:* %i
