FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_ROOT := $(abspath $(FLOW_DIR)/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = rfs
export DESIGN_NICKNAME = rfs
export VERILOG_FILES = $(addprefix $(DESIGN_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_ROOT)/design.json))
export SDC_FILE = $(FLOW_DIR)/rfs_func.sdc
export WORK_HOME ?= $(DESIGN_ROOT)/build/rfs

# SRAM VIEWS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES
# LVT comes first, so flops, clock gates and clock buffers are LVT; SLVT is left to repair.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1250

# At this size the stock adder map (FAx1, HAxp5) leaves carry chains too slow for 1250 ps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Units stay as modules, for the cell count of each and for unit names in timing reports.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_KEEP_PATTERNS = rfs_footprint rfs_splitter rfs_tag_store rfs_window rfs_progress \
                             rfs_miss_engine rfs_data_store rfs_aligner rfs_csr rfs_apb_bridge \
                             rfs_sync
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_keep.tcl

export SKIP_REPORT_METRICS = 1
