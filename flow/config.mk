PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM                = asap7
export DESIGN_NAME             = rukbat_nr

# SOURCES
export VERILOG_FILES           ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE                = $(PROJECT_DIR)/constraints/func.sdc
export RUKBAT_SDC              = $(SDC_FILE)
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES
# The first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R

# FLOORPLAN
# The generator sizes the die from the synthesized netlist and writes these three files.
export FLOORPLAN_DIR           = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL           = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL     = $(FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL      = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X       = 1
export MACRO_ROWS_HALO_Y       = 1
export PDN_TCL                 = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL            = $(PROJECT_DIR)/flow/pdn_check.tcl

# PLACEMENT
export PLACE_DENSITY           = 0.60
# Repairs aim 20% inside Liberty's slew and load limits. Run 06b repaired to the limits on
# estimated parasitics and routed 44 pins up to 50 ps over the 320 ps slew limit at SS.
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20
export POST_GLOBAL_PLACE_TCL   = $(PROJECT_DIR)/flow/post_global_place.tcl
export POST_RESIZE_TCL         = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL   = $(PROJECT_DIR)/flow/detail_place_check.tcl
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# CLOCK TREE
# flow/clock_tree.tcl builds the core clock tree before the tree builder runs, which then builds
# the fabric clock alone. The cell lists pair a load limit in fF with the cell that takes it,
# and the levels pair a fanout with a span in um.
export PRE_CTS_TCL             = $(PROJECT_DIR)/flow/clock_tree.tcl
export CTS_ARGS                = -sink_clustering_enable -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export CTS_PIN_BUFFER          = BUFx24_ASAP7_75t_SL
export CTS_TRUNK_SPAN          = 40
export CTS_ROOT_GATE_CELL      = ICGx4_ASAP7_75t_SL
export CTS_BRANCH_LEVELS       = 8 30 8 80 6 200
export CTS_BUFFER_CELLS        = 25 BUFx12f_ASAP7_75t_SL 40 BUFx16f_ASAP7_75t_SL 1000 BUFx24_ASAP7_75t_SL
export CTS_LEAF_SINKS          = 24
export CTS_LEAF_SPAN           = 40
export CTS_LEAF_GATE_CELLS     = 6 ICGx2_ASAP7_75t_SL 12 ICGx4_ASAP7_75t_SL 1000 ICGx5_ASAP7_75t_SL
export CTS_ENABLE_SINKS        = 8
export CTS_ENABLE_SPAN         = 80
export CTS_ENABLE_BUFFER_CELLS = 12 BUFx2_ASAP7_75t_SL 25 BUFx4f_ASAP7_75t_SL 1000 BUFx6f_ASAP7_75t_SL

# Balance and SRAM clock pins, in the hook after the tree. A delay buffer adds at most
# CTS_DELAY_STEP ps and CTS_DELAY_PER_LOAD ps for each further register that it drives, and
# drives registers within a square of CTS_DELAY_SPAN um.
export CTS_DELAY_BUFFER        = BUFx4f_ASAP7_75t_SL
export CTS_DELAY_STEP          = 20
export CTS_DELAY_PER_LOAD      = 1.0
export CTS_DELAY_SPAN          = 40
export CTS_BALANCE_PASSES      = 3
export CTS_SRAM_BUFFER         = BUFx12f_ASAP7_75t_SL
export CTS_SRAM_BUFFER_DELAY   = 55
export CTS_SRAM_LEAD           = 30

export HOLD_SLACK_MARGIN       = 15
export CTS_SETUP_SLACK_MARGIN  = 10
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(PROJECT_DIR)/flow/cts_repair.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL    = $(PROJECT_DIR)/flow/upper_layer_rc.tcl
