# UNITS AND SYNCHRONIZERS KEPT
# The front end names every module after its instance (rfs_sync$rfs.u_reset_sync.u_sync), so
# modules are kept by pattern. Synchronizers stay modules so that scan insertion can find them.
foreach module $::env(SYNTH_KEEP_PATTERNS) {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# REGISTERS NAMED AS IN THE RTL
# The front end reads the window's unpacked arrays (way, needs_fill, requested) as memories.
# They are mapped to a register per entry here, because the memory passes would widen each into
# one word and rename every bit (requested[23][13] as requested[0][100]).
yosys proc
memory_collect
memory_map
opt_clean

# Recoded state machines have no partner in the RTL for the equivalence proof (fetch_turn went
# from five flops to 24 one-hot), so every register keeps its encoding.
setattr -set fsm_encoding {"none"} w:*
