export DESIGN_NAME = demod
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# threads and reports
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

# sources, from the design description
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
DESIGN_JSON_DIR := $(abspath $(dir $(DESIGN_JSON)))
export VERILOG_FILES := $(addprefix $(DESIGN_JSON_DIR)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_DIR)/constraints/demod_func.sdc
# The flow unsets SDC_FILE before the clock tree, where the constraints are read again.
export DEMOD_SDC_FILE = $(SDC_FILE)

# libraries and macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# The NCO's sine and cosine tables are 512 by 11 bit ROMs, which synthesis maps to logic.
export SYNTH_MEMORY_MAX_BITS = 6144

# The RTL instantiates sg13g2_slgcp_1 as its tap clock gate, which the platform bars.
# The platform appends to this list after it is read, so the list is set with override.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# floorplan
export DIE_HEIGHT ?= 1300
export CORE_MARGIN_X = 7.68
export CORE_MARGIN_Y = 7.56
# The reduced outline takes a strip of DIE_STRIP um off the east edge and keeps the notch at x = H.
export DIE_STRIP ?= 0
OUTLINE = $(PYTHON_EXE) -c 'import sys; h, s = float(sys.argv[1]), float(sys.argv[2]); w = 2 * h - s; x, y = float(sys.argv[3]), float(sys.argv[4]); \
  print(" ".join(f"{v:g}" for v in (h + x, y, w - x, y, w - x, h - y, x, h - y, x, h / 2 + y, h + x, h / 2 + y)))'
export DIE_AREA := $(shell $(OUTLINE) $(DIE_HEIGHT) $(DIE_STRIP) 0 0)
export CORE_AREA := $(shell $(OUTLINE) $(DIE_HEIGHT) $(DIE_STRIP) $(CORE_MARGIN_X) $(CORE_MARGIN_Y))
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/io.tcl

export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl
export MAX_ROUTING_LAYER = Metal5
# The flops at the SRAM pins are left to the placer (flow/held_cells.tcl is not run). Held in front of their pins
# through global placement in eco-4, they moved each macro's detour from the SRAM side to the logic side of their
# nets, which the placement estimates do not see (setup -1.648 ns at sign-off, against -0.026 ns unheld in eco-3),
# and in reduced-3 they crowded the channels beside the south stack until global routing overflowed.
export DEMOD_HOLD_SRAM_FLOPS = 0

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_grid.tcl

# clock tree
# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold 8 sinks at most.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_DIR)/cts_sram.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup read +0.008 ns after the tree and -0.605 ns once routed and extracted in route-5, part of it on SRAM nets
# that ran round their macros. The tree stage therefore repairs setup to 0.3 ns on placement estimates.
export SETUP_SLACK_MARGIN = 0.3

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl
# Timing repair at global route is left out. Its estimate reads setup about 0.6 ns worse than after the clock tree
# or after extraction, so it would chase paths that extraction passes, and it is slow at this size.
export SKIP_INCREMENTAL_REPAIR = 1
# The stock repair at global route runs without a ratio margin, so flow/antenna.tcl replaces it.
export SKIP_ANTENNA_REPAIR = 1
# Detailed routing brings the violations to about ten within five iterations. The later iterations took up to
# 11 minutes each in route-3, and route-4 reached none in its eighth, so routing stops after ten.
export DETAILED_ROUTE_END_ITERATION = 10
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
