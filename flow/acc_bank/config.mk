export DESIGN_NAME = acc_bank
export PLATFORM = asap7

BANK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BANK_DIR)/../..)

# The kit copy lacks the withdrawn SRAM shape, so nothing can pick it up.
export PLATFORM_DIR = $(PROJECT_DIR)/build/kit/asap7
export NUM_CORES = 8

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
                         acc_pkg.sv \
                         acc_clock_gate.sv \
                         acc_res_sram.sv \
                         acc_hdr_sram.sv \
                         acc_stage.sv \
                         acc_classify.sv \
                         acc_pack.sv \
                         acc_write.sv \
                         acc_read.sv \
                         acc_decode.sv \
                         acc_bank.sv)
export SYNTH_CANONICALIZE_TCL = $(BANK_DIR)/canonicalize.tcl
export SDC_FILE = $(BANK_DIR)/func.sdc
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# The slot buffers are flip-flops by design.
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# The outline frozen with the RTL: 19,010 um2 of core holds the routed cells and macros at 52%. The core is 136.08 um
# high, the plan's bank height, so that the row of eight banks keeps its 5.5:1 outline with strips tall enough for the
# top's buses. The margin holds the pins clear of the M6 straps.
export DIE_AREA = 0 0 140.778 137.16
export CORE_AREA = 0.54 0.54 140.238 136.62
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = $(BANK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BANK_DIR)/pdn.tcl

# SCAN
# Flops become scan flops after the floorplan and are stitched by location once globally placed.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS_CORE = 4
export SCAN_FIRST_BIT_CORE = 0

# PLACEMENT
export PLACE_DENSITY = 0.62

# CLOCK TREE
export PRE_CTS_TCL = $(BANK_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(BANK_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC_FILE = $(BANK_DIR)/flow.sdc
export BANK_CLOCK_REPORT = $(PROJECT_DIR)/scripts/clock_report.tcl
export SETUP_SLACK_MARGIN = 0
# Flat timing at the top reads hold inside a bank 4 to 6 ps worse than the bank alone.
export HOLD_SLACK_MARGIN = 6

# ROUTING
# The ASAP7 technology LEF has no antenna rules, so antenna repair has nothing to act on.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL = $(BANK_DIR)/pre_detail_route.tcl

# FINISHING
export POST_FINAL_REPORT_TCL = $(BANK_DIR)/final.tcl

# VIEWS
export BANK_VIEWS_SDC = $(BANK_DIR)/views.sdc
