# Lodgepole-SA on OpenROAD-flow-scripts, asap7

# Design
export DESIGN_NAME     = lodgepole
export DESIGN_NICKNAME = lodgepole
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
DESIGN_JSON = $(PROJECT_DIR)/design.json
export VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join('$(PROJECT_DIR)/' + f for f in json.load(open('$(DESIGN_JSON)'))['files']))")
export SDC_FILE      ?= $(shell python3 -c "import json; print(' '.join('$(PROJECT_DIR)/' + f for f in json.load(open('$(DESIGN_JSON)'))['flow']['sdc']))")

# Both banks come from the platform's fakeram views. Their Liberty is typical
# only, so the same file serves the slow and the fast corner.
MACRO_NAMES = fakeram_256x64 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# LVT first: flops, clock buffers and tie cells come from the first flavour
export ASAP7_USE_VT = LVT RVT SLVT

# Timing figures come from our own placement check, so ORFS's reports at
# every step are skipped (about half a minute each)
export SKIP_REPORT_METRICS = 1

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = $(shell python3 -c "import json; print(round(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'] * 1000))")

# The stock adder map (FAx1, HAxp5) and the generic ABC pass of synth are
# too slow for 889 ps, so ORFS's own ABC pass maps the arithmetic.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Keep every module, so that registers keep their hierarchical names
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER          = 1

# Floorplan
export CORE_UTILIZATION  = 46
export CORE_ASPECT_RATIO = 1.4
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# ORFS drops SDC_FILE after synthesis; hooks that read the constraints again
# take them from here
export DESIGN_SDC = $(SDC_FILE)

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Cells added by repair and port buffering get their supply pins here
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supply_connect.tcl

export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Timing is repaired in POST_CTS_TCL instead, once the banks hang on the
# tree and the constraints are read again with propagated clocks
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl

# The banks' lead over their launching registers at FF, in ps: the 40 ps
# that their input hold needs, and 10 ps for the routed tree
export BANK_CLOCK_ADVANCE = 50

# Clock wire capacitance after the tree is built, as a share of M5's: what
# the tree's wires extract at (cts_post.tcl)
export CLOCK_WIRE_C_SCALE = 0.6

# Hold is repaired to 10 ps (the SDC's unit) here and at global routing. It
# covers extracted against estimated wires, and the 4 to 6 ps that flat
# timing at the NPU level loses inside a block.
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_pre.tcl

# Input port paths are held to 30 ps of hold after global routing, and
# detailed routing starts only when setup is within 40 ps and hold within
# 5 ps of closure
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_check.tcl
export PORT_HOLD_MARGIN  = 30
export ROUTE_SETUP_LIMIT = 40
export ROUTE_HOLD_LIMIT  = 5

# Finishing
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_check.tcl

# The fakeram views come without layout
export GDS_ALLOW_EMPTY = fakeram.*

# ECO
#
# The routed block is extracted. It is repaired when setup, slew or
# capacitance misses or hold is below 2 ps, which covers the 0.2 ps by which
# this extraction read R04's hold better than sign-off. Endpoints are then
# repaired to 5 ps of hold, and slew and capacitance keep 10% of their
# limits.
export ECO_RESULTS_DIR   = $(WORK_HOME)/results/asap7/lodgepole/eco
export ECO_HOLD_TRIGGER  = 2
export ECO_HOLD_MARGIN   = 5
export ECO_SLEW_MARGIN   = 10
