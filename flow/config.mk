FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
KIT_DIR := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = toe_slice
export DESIGN_NICKNAME = toe_slice
export PLATFORM = asap7

# sources and constraints
export VERILOG_FILES = $(or $(TOE_RTL_FILES),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
# the clock tree stage sources the constraints again, by then without SDC_FILE
export TOE_SDC_FILE = $(SDC_FILE)

# macros
TOE_MACROS = fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(TOE_MACROS),$(KIT_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(TOE_MACROS),$(KIT_DIR)/lib/NLDM/$(m).lib)
# the register file has no layout, which the GDS merge refuses without this
export GDS_ALLOW_EMPTY = fake.*

# libraries
# the first threshold named gives the flops and the clock tree, and SLVT must
# stay under 32% of the cells
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# repair and reports see both corners, the macros' typical views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform assigns DONT_USE_CELLS outright. DFFHQx4 has no scan twin, and
# scan flops and clock gates come from the flow's own scripts only.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export TOE_CLOCK_GATE = ICGx1_ASAP7_75t_L
export TOE_CLOCK_GATE_MIN_FLOPS = 4

# floorplan
export TOE_UTILIZATION = 52
export TOE_ASPECT = 1.3
export TOE_CORE_MARGIN = 2.16
# Bank rows stand apart by this much. Stacked flush, the lowest M4 pin of a
# bank lies on the top edge of the bank below, and no access to it keeps the
# M4 spacing rule, so the router loops on those pins to its last iteration.
export TOE_BANK_ROW_GAP = 2.16
# core width and height in um, frozen with the RTL
export TOE_CORE_SIZE ?= 181.872 235.440
export TOE_PIN_ORDER = $(FLOW_DIR)/pin_order.txt
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
# over the bank columns M6 is the only horizontal signal layer, and the
# placer's congestion estimate settles near 1.08, so inflation stops at 1.10
# instead of running its full course for little gain
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.10
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/global_connect.tcl
export TOE_SCAN_CHAINS = 16

# clock tree
# the port budgets follow the built tree, so the constraints are read again
# after it and timing is repaired there, not by the stage itself
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
# registers are balanced into a window of this width at the slow corner
# before the timing repair, in rounds of moves each timed anew
export TOE_CLOCK_WINDOW = 30
export TOE_CLOCK_ROUNDS = 6

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_rc.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# A marker the router can't remove costs 2 to 16 minutes an iteration until
# the 64th, so the run ends at the 20th and the sign-off lists what is left.
# The first full route reached its last count at the 6th.
export DETAILED_ROUTE_END_ITERATION = 20

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# reports
export SKIP_REPORT_METRICS = 1
