# Sources for the reset X-check's failing case, relative to the repository.
rtl/rfs_sync.sv
rtl/rfs_reset_sync.sv
tests/cases/reset_xcheck_unreset.sv
