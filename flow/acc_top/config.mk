export DESIGN_NAME = acc_top
export PLATFORM = asap7

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
BANK_VIEWS ?= $(PROJECT_DIR)/build/acc_bank/results/asap7/acc_bank/eco

# The kit copy lacks the withdrawn SRAM shape, so nothing can pick it up.
export PLATFORM_DIR = $(PROJECT_DIR)/build/kit/asap7

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(BANK_VIEWS)/acc_bank.lef
export CORNER = WC
# Signal wires are estimated from the top's own routed lengths by layer.
export LAYER_PARASITICS_FILE = $(TOP_DIR)/parasitics.tcl
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/acc_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/acc_bank_fast.lib

# SYNTHESIS
# The banks are black boxes here, so synthesis needs no bank view and the netlist does not
# change when the bank is rebuilt.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/, \
                         $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
                           $(PROJECT_DIR)/design.json))
export SYNTH_BLACKBOXES = acc_bank
# Slang checks every module it reads, the bank's SRAM wrappers too, so the SRAM cells must be known.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SDC_FILE = $(TOP_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(TOP_DIR)/post_synth.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_DIR)/pdn.tcl
# Fails the floorplan where a bank's edge pin lies under or beside a top M7 strap.
export POST_PDN_TCL = $(TOP_DIR)/pin_straps.tcl

# SCAN
# Flops become scan flops after the floorplan, where the placement regions are also drawn, and
# are stitched by location once globally placed: four core chains and the APB chain.
export POST_FLOORPLAN_TCL = $(TOP_DIR)/post_floorplan.tcl
export SCAN_SWAP_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export SCAN_STITCH_TCL = $(PROJECT_DIR)/flow/common/scan_order.tcl
export SCAN_CHAINS_CORE = 4
export SCAN_FIRST_BIT_CORE = 32
export SCAN_CHAINS_APB = 1
export SCAN_FIRST_BIT_APB = 36

# ROUTING LAYERS
# Banks block M1 to M6, so M7 is the only vertical layer over them.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
# Run top-22's sign-off run found 526 pins over the 0.32 ns slew limit at SS (worst 0.566 ns in u_ingest) and three
# over the capacitance limit, after the flow's repairs had worked to the limits themselves on estimated wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/post_global_place.tcl
export TOP_CHANNEL_CLEAR_TCL = $(TOP_DIR)/channel_clear.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_place.tcl
export TOP_FLOP_DRIVE_TCL = $(TOP_DIR)/flop_drive.tcl

# CLOCK TREE
# An own trunk reaches a tap in each bank's column in both strips; the tree builder works below the
# taps and balances each bank's clock pin against the insertion delay in its view.
export PRE_CTS_TCL = $(TOP_DIR)/pre_cts.tcl
export TOP_CLOCK_TRUNK_TCL = $(TOP_DIR)/clock_trunk.tcl
export TOP_CLOCK_BALANCE_TCL = $(TOP_DIR)/clock_balance.tcl
export TOP_CLOCK_LEAVES_TCL = $(TOP_DIR)/clock_leaves.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(TOP_DIR)/func.sdc
export TOP_CLOCK_REPORT = $(PROJECT_DIR)/scripts/top_clock_report.tcl
export TOP_BANK_LIB_slow = $(BANK_VIEWS)/acc_bank_slow.lib
export TOP_BANK_LIB_fast = $(BANK_VIEWS)/acc_bank_fast.lib
# Hold is first repaired after the tree. The banks' clock pins carry their own allowance (post_cts.tcl), so the
# margin covers the scatter of the top's registers between the estimates and the extraction: of top-25's endpoints
# within 10 ps of its 30 ps margin after global routing, 19 of 3,751 fell below -8 ps by sign-off and none below
# -20 ps. The ECO repairs what is left on the extracted wires.
export HOLD_SLACK_MARGIN = 12

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_global_route.tcl
# The global router's layer assignment favours the lower layers: on top-20's worst setup path the
# long nets lay mostly on M2 and M3 (113 of 153 um of one on M2, 46 ohm/um), against the 24.6 ohm/um
# that placement estimated, and a BUFx3 drove 168 um of M3 to a slew of 0.54 ns at SS. Critical nets
# go to the upper layers, whose resistance is 12 to 20 ohm/um.
export ENABLE_RESISTANCE_AWARE = 1
# The ASAP7 technology LEF has no antenna rules, so antenna repair has nothing to act on.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_REPORT_METRICS = 1

# FINISHING
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(BANK_VIEWS)/6_final.gds
