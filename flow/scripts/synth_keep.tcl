# UNITS AND SYNCHRONIZERS KEPT
# The front end names every module after its instance (rfs_sync$rfs.u_reset_sync.u_sync), so
# modules are kept by pattern. Synchronizers stay modules so that scan insertion can find them.
foreach module $::env(SYNTH_KEEP_PATTERNS) {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}
