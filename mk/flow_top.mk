# Point TOP_WORK elsewhere to keep a second run of the top beside the main one.
TOP_WORK ?= $(PROJECT_DIR)/build/acc_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/acc_top/base
TOP_FLOW = $(PROJECT_DIR)/flow/acc_top
TOP_RTL = $(addprefix $(PROJECT_DIR)/, \
            $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
              $(PROJECT_DIR)/design.json))
# Point TOP_BANK_DIR elsewhere to run the top on bank views written from an earlier bank stage.
TOP_BANK_DIR ?= $(BANK_ECO_RESULTS)
TOP_BANK_VIEWS = $(addprefix $(TOP_BANK_DIR)/, acc_bank.lef acc_bank_slow.lib acc_bank_fast.lib)

# DFFHQx4 has no scan twin. The platform sets this list, so only the command line can extend it.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_ORFS = cd $(TOP_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=. NUM_CORES=4 \
             DONT_USE_CELLS='$(TOP_DONT_USE)' BANK_VIEWS=$(TOP_BANK_DIR)

# A stage reruns when its inputs change in content: its files, the settings of config.mk up to its own section,
# the cells barred above and the stamp of the stage before it.
# stage name, next section of config.mk, input files, earlier stamp, commands
define top_stage
	@mkdir -p $(TOP_WORK)/stamps
	@hash=$$( { sed '/^# $(2)$$/,$$d' $(TOP_FLOW)/config.mk; cat $(3) $(4); echo '$(TOP_DONT_USE)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(TOP_WORK)/stamps/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "top-$(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_WORK)/stamps/$(1) && \
	  ( $(5) ) && \
	  echo "$$hash" > $(TOP_WORK)/stamps/$(1); \
	fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-vt top-views top-bank-views

# Synthesis takes its clock period from config.mk. The constraints enter the database at the
# start of the floorplan stage, so a change to them reruns that stage and not synthesis.
# The floorplan follows the synthesized netlist, not the RTL, so an RTL change that synthesis drops (a
# simulation-only check) reruns synthesis alone. Source-location attributes are left out of the digest.
top-synth: kit
	$(call top_stage,synth,FLOORPLAN,$(PROJECT_DIR)/design.json $(TOP_RTL) $(TOP_FLOW)/synth_canonicalize.tcl,$(KIT_STAMP),$(TOP_ORFS) do-yosys-canonicalize do-yosys)
	@grep -v '^ *(\*.*\*) *$$' $(TOP_RESULTS)/1_2_yosys.v | sha256sum | cut -c1-64 > $(TOP_WORK)/stamps/synth_netlist

# The banks' abstract and timing views are written by the bank flow. Synthesis needs none of
# them, so the netlist is read into the database at the start of the floorplan stage.
top-bank-views:
	@for view in $(TOP_BANK_VIEWS); do \
	  [ -f $$view ] || { echo "top: bank view $$view is missing"; exit 1; }; \
	done

top-floorplan: top-synth top-bank-views
	$(call top_stage,floorplan,PLACEMENT,$(addprefix $(TOP_FLOW)/,func.sdc post_synth.tcl outline.tcl floorplan.tcl \
	  post_floorplan.tcl pdn.tcl pin_straps.tcl parasitics.tcl) $(PROJECT_DIR)/flow/common/scan_swap.tcl $(TOP_BANK_VIEWS),$(TOP_WORK)/stamps/synth_netlist,cp $(TOP_FLOW)/func.sdc $(TOP_RESULTS)/1_2_yosys.sdc && $(TOP_ORFS) NUM_CORES=8 do-1_synth do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,CLOCK TREE,$(addprefix $(TOP_FLOW)/,post_global_place.tcl pre_detail_place.tcl post_place.tcl channel_clear.tcl flop_drive.tcl) \
	  $(PROJECT_DIR)/flow/common/scan_stitch.tcl $(PROJECT_DIR)/flow/common/scan_order.tcl,$(TOP_WORK)/stamps/floorplan,$(TOP_ORFS) NUM_CORES=8 do-place)

top-cts: top-place
	$(call top_stage,cts,ROUTING,$(addprefix $(TOP_FLOW)/,pre_cts.tcl clock_trunk.tcl clock_leaves.tcl clock_balance.tcl post_cts.tcl) \
	  $(PROJECT_DIR)/scripts/top_clock_report.tcl,$(TOP_WORK)/stamps/place,$(TOP_ORFS) NUM_CORES=8 do-cts)

# The stages from the floorplan on start once the bank is built, so they run on eight threads up to the clock tree
# and on fourteen for routing.
top-route: top-cts
	$(call top_stage,route,FINISHING,$(TOP_FLOW)/pre_global_route.tcl,$(TOP_WORK)/stamps/cts,$(TOP_ORFS) NUM_CORES=14 do-route)

top-final: top-route
	$(call top_stage,final,VIEWS,$(TOP_FLOW)/final_report.tcl $(TOP_BANK_DIR)/6_final.gds,$(TOP_WORK)/stamps/route,$(TOP_ORFS) do-final do-gds)

# The ECO reads the routed database in base/ and writes its own in eco/, which the threshold voltage stage below
# then finishes with the final report and GDS steps of ORFS. It makes one round, because a second round that routes every net again lost
# more on new wires than its repair gained (runs/top_closure.rst). Its detailed routes run on fourteen threads, as
# the route stage does.
TOP_ECO = FLOW_VARIANT=eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/acc_top/eco
TOP_ECO_RUN = $(TOP_ORFS) $(TOP_ECO) NUM_CORES=14 run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl
top-eco: top-final
	$(call top_stage,eco,VIEWS,$(TOP_FLOW)/eco.tcl $(TOP_FLOW)/flop_drive.tcl $(TOP_FLOW)/final_report.tcl $(TOP_FLOW)/parasitics.tcl,$(TOP_WORK)/stamps/final,\
	  $(TOP_ECO_RUN) RUN_LOG_NAME_STEM=6_eco_1 ECO_ROUND=1 \
	    ECO_SOURCE_ODB=$(TOP_RESULTS)/6_final.odb ECO_SOURCE_SPEF=$(TOP_RESULTS)/6_final.spef)

# The last setup and hold misses are mended by threshold voltage swaps on the ECO's routed database, which need no
# new wire. The stage reads the ECO's own database and extraction, and the final report and GDS follow it.
top-vt: top-eco
	$(call top_stage,vt,VIEWS,$(TOP_FLOW)/vt_swap.tcl,$(TOP_WORK)/stamps/eco,\
	  $(TOP_ORFS) $(TOP_ECO) NUM_CORES=4 run RUN_SCRIPT=$(TOP_FLOW)/vt_swap.tcl RUN_LOG_NAME_STEM=6_vt \
	    VT_SOURCE_ODB=$(TOP_ECO_RESULTS)/6_eco_1.odb VT_SOURCE_SPEF=$(TOP_ECO_RESULTS)/6_eco_1.spef \
	  && $(TOP_ORFS) $(TOP_ECO) do-6_report do-gds)

# Each corner's timing view is written in a session of its own.
TOP_VIEWS = $(TOP_ECO) run RUN_SCRIPT=$(TOP_FLOW)/views.tcl \
            TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_BANK_DIR)/acc_bank_typical.lib'
top-views: top-vt
	$(call top_stage,views,,$(TOP_FLOW)/views.tcl,$(TOP_WORK)/stamps/vt,$(TOP_ORFS) $(TOP_VIEWS) \
	  CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow && $(TOP_ORFS) $(TOP_VIEWS) CORNERS=typical RUN_LOG_NAME_STEM=7_views_typical \
	  && $(TOP_ORFS) $(TOP_VIEWS) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast)

# WITHDRAWN SHAPE
WITHDRAWN_CHECKED += $(TOP_RESULTS)/1_2_yosys.v
