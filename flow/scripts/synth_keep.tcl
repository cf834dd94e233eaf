# UNITS AND SYNCHRONIZERS KEPT
# The front end names every module after its instance (rfs_sync$rfs.u_reset_sync.u_sync), so
# modules are kept by pattern. Synchronizers stay modules so that scan insertion can find them.
foreach module $::env(SYNTH_KEEP_PATTERNS) {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# REGISTERS KEPT AS WRITTEN
yosys proc

# The front end reads the window's unpacked arrays (way, needs_fill, requested) as memories.
# They are mapped to one register per entry here, because the memory passes later widen each
# into a single 512-bit word and every bit would lose its entry index.
memory_collect
memory_map

# Registers with the same next state (fill_index and fill_write_index) would be merged, and
# counters recoded as one-hot state machines, so registers no longer pair with the RTL's.
opt_clean
setattr -set fsm_encoding {"none"} w:*
setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffsr} {t:$aldff}
