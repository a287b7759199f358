CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
CHECKS_KIT ?= $(CHECKS_ROOT)/build/kit/asap7
CHECKS_BANK_RESULTS ?= $(CHECKS_ROOT)/build/acc_bank/results/asap7/acc_bank/eco
CHECKS_TOP_RESULTS ?= $(CHECKS_ROOT)/build/acc_top/results/asap7/acc_top/eco

.PHONY: own-checks scan-sim scan-sim-bank scan-sim-top scan-sim-fails vt-mix vt-mix-fails \
        flat-timing flat-timing-fails check-withdrawn-final bank-utilization pin-straps pin-straps-fails

own-checks: scan-sim vt-mix flat-timing check-withdrawn-final bank-utilization pin-straps

# SCAN SHIFT
SCAN_SIM_BANK_NETLIST ?= $(CHECKS_BANK_RESULTS)/6_final.v
# The ECO adds hold buffers inside the chains but changes no chain's order, so the stitched description stands.
SCAN_SIM_BANK_CHAINS ?= $(CHECKS_ROOT)/build/acc_bank/results/asap7/acc_bank/base/scan_chains.txt
SCAN_SIM_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
SCAN_SIM_TOP_CHAINS ?= $(CHECKS_ROOT)/build/acc_top/results/asap7/acc_top/base/scan_chains.txt
SCAN_SIM = $(CHECKS_ROOT)/scripts/scan_shift_sim.sh -p $(CHECKS_KIT) -h rst_n=1 \
             -m $(CHECKS_ROOT)/tb/models/fakeram_256x64.v -m $(CHECKS_ROOT)/tb/models/fakeram7_256x32.v

scan-sim: scan-sim-bank scan-sim-top

scan-sim-bank:
	$(SCAN_SIM) -o $(CHECKS_WORK)/scan_bank -t acc_bank \
	  -n $(SCAN_SIM_BANK_NETLIST) -c $(SCAN_SIM_BANK_CHAINS)

# Bank b's chain k comes out on scan_out[4b+k] of the top.
scan-sim-top:
	$(SCAN_SIM) -o $(CHECKS_WORK)/scan_top -t acc_top -h presetn=1 \
	  -n $(SCAN_SIM_TOP_NETLIST) -n $(SCAN_SIM_BANK_NETLIST) -c $(SCAN_SIM_TOP_CHAINS) \
	  $(foreach offset,0 4 8 12 16 20 24 28,-c $(SCAN_SIM_BANK_CHAINS)@$(offset))

# The copy has the first SI pin of the netlist open, so one chain must fail.
scan-sim-fails:
	mkdir -p $(CHECKS_WORK)
	sed '0,/\.SI([^)]*)/s//.SI()/' $(SCAN_SIM_BANK_NETLIST) > $(CHECKS_WORK)/scan_open_si.v
	! cmp -s $(SCAN_SIM_BANK_NETLIST) $(CHECKS_WORK)/scan_open_si.v
	! $(SCAN_SIM) -o $(CHECKS_WORK)/scan_open_si -t acc_bank \
	  -n $(CHECKS_WORK)/scan_open_si.v -c $(SCAN_SIM_BANK_CHAINS)
	grep -q "^scan_shift: FAIL, 1 of " $(CHECKS_WORK)/scan_open_si/shift.log

# VT MIX
VT_MIX_BANK_DB ?= $(CHECKS_BANK_RESULTS)/6_final.odb
VT_MIX_TOP_DB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
VT_MIX = openroad -exit -no_init -no_splash $(CHECKS_ROOT)/scripts/check_vt_mix.tcl

vt-mix:
	VT_MIX_DB=$(VT_MIX_BANK_DB) $(VT_MIX)
	VT_MIX_DB=$(VT_MIX_TOP_DB) $(VT_MIX)

# No placed design meets a limit of zero SLVT cells.
vt-mix-fails:
	mkdir -p $(CHECKS_WORK)
	! VT_MIX_DB=$(VT_MIX_BANK_DB) VT_MIX_LIMIT=0 $(VT_MIX) >$(CHECKS_WORK)/vt_mix_fails.log 2>&1
	grep "^vt_mix:" $(CHECKS_WORK)/vt_mix_fails.log
	grep -q "^vt_mix: FAIL, SLVT share" $(CHECKS_WORK)/vt_mix_fails.log

# FLAT TIMING
FLAT_TOP_NETLIST ?= $(CHECKS_TOP_RESULTS)/6_final.v
FLAT_BANK_NETLIST ?= $(CHECKS_BANK_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(CHECKS_TOP_RESULTS)/6_final.spef
FLAT_BANK_SPEF ?= $(CHECKS_BANK_RESULTS)/6_final.spef
FLAT_SDC_DIR ?= $(CHECKS_ROOT)/flow/acc_top
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_TIMING = FLAT_PLATFORM=$(CHECKS_KIT) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
                FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
                sta -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl

# Each mode and corner is a session of its own, and every one runs before the result is given.
flat-timing:
	@mkdir -p $(CHECKS_WORK)/flat
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS_WORK)/flat/$${mode}_$${corner}.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/$$mode.sdc FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	      $(FLAT_TIMING) >$$log 2>&1 || failed=$$((failed + 1)); \
	    grep "^flat_timing:" $$log || tail -n 5 $$log; \
	  done; \
	done; \
	[ $$failed -eq 0 ] || { echo "flat_timing: $$failed sessions failed"; exit 1; }

# A top SPEF cut after its first net leaves the other top drivers unannotated.
flat-timing-fails:
	mkdir -p $(CHECKS_WORK)/flat
	sed '/^\*END/q' $(FLAT_TOP_SPEF) > $(CHECKS_WORK)/flat/first_net.spef
	! FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(FLAT_SDC_DIR)/func.sdc FLAT_TOP_SPEF=$(CHECKS_WORK)/flat/first_net.spef \
	  $(FLAT_TIMING) >$(CHECKS_WORK)/flat/first_net.log 2>&1
	grep "^flat_timing:" $(CHECKS_WORK)/flat/first_net.log
	grep -qE "^flat_timing: mode func corner slow: [0-9]+ banks, ([1-9][0-9]* unannotated|[0-9]+ unannotated and [1-9])" \
	  $(CHECKS_WORK)/flat/first_net.log

# WITHDRAWN SHAPE IN THE FINAL VIEWS
check-withdrawn-final:
	cd $(CHECKS_ROOT) && scripts/check_withdrawn.py $(CHECKS_BANK_RESULTS)/6_final.v $(CHECKS_BANK_RESULTS)/6_final.odb \
	  $(CHECKS_TOP_RESULTS)/6_final.v $(CHECKS_TOP_RESULTS)/6_final.odb

# BANK UTILIZATION
# The eight banks are copies of one hardened bank, so its routed database gives the utilization of each.
bank-utilization:
	cd $(CHECKS_ROOT) && BANK_ODB=$(CHECKS_BANK_RESULTS)/6_final.odb BANK_CONFIG=flow/acc_bank/config.mk \
	  TOP_CONFIG=flow/acc_top/config.mk openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# BANK PINS AGAINST THE TOP'S M7 STRAPS
PIN_STRAPS_DB ?= $(CHECKS_TOP_RESULTS)/6_final.odb
PIN_STRAPS = openroad -exit -no_init -no_splash $(CHECKS_ROOT)/scripts/pin_straps_run.tcl

pin-straps:
	PIN_STRAPS_DB=$(PIN_STRAPS_DB) $(PIN_STRAPS)

# A bank moved by 0.192 um, three M7 tracks, brings some of its pins beside a strap.
pin-straps-fails:
	mkdir -p $(CHECKS_WORK)
	! PIN_STRAPS_DB=$(PIN_STRAPS_DB) PIN_STRAPS_SHIFT=0.192 $(PIN_STRAPS) >$(CHECKS_WORK)/pin_straps_fails.log 2>&1
	grep "^pin_straps:" $(CHECKS_WORK)/pin_straps_fails.log | tail -n 3
	grep -q "bank pins under or beside an M7 strap" $(CHECKS_WORK)/pin_straps_fails.log

# DROPPED-RUN CASE ANALYSIS
# The top's mode constraints derive the constant bits of the banks' dropped-run size from BATCH.
SDC_BATCH_FILES = $(CHECKS_ROOT)/flow/acc_top/func.sdc $(CHECKS_ROOT)/flow/acc_top/shift.sdc

.PHONY: check-sdc-batch check-sdc-batch-fails

check-sdc-batch:
	$(CHECKS_ROOT)/scripts/check_sdc_batch.py $(CHECKS_ROOT)/rtl/acc_pkg.sv $(SDC_BATCH_FILES)

# A copy of the package at BATCH 8 must disagree with both files.
check-sdc-batch-fails:
	mkdir -p $(CHECKS_WORK)
	sed 's/^\(\s*localparam int BATCH = \)4;/\18;/' $(CHECKS_ROOT)/rtl/acc_pkg.sv > $(CHECKS_WORK)/acc_pkg_batch8.sv
	! cmp -s $(CHECKS_ROOT)/rtl/acc_pkg.sv $(CHECKS_WORK)/acc_pkg_batch8.sv
	! $(CHECKS_ROOT)/scripts/check_sdc_batch.py $(CHECKS_WORK)/acc_pkg_batch8.sv $(SDC_BATCH_FILES) \
	  > $(CHECKS_WORK)/sdc_batch_fails.log 2>&1
	cat $(CHECKS_WORK)/sdc_batch_fails.log
	grep -q "^sdc_batch: FAIL, 2 of 2 constraint files" $(CHECKS_WORK)/sdc_batch_fails.log

# CLOCK UNCERTAINTY FOR BOTH CHECKS
# An uncertainty on a pin or clock replaces the clock's for setup and hold alike, so each object given one must be
# given both.
SDC_UNCERTAINTY_FILES = $(addprefix $(CHECKS_ROOT)/flow/, acc_top/func.sdc acc_top/shift.sdc acc_top/post_cts.tcl \
                          acc_bank/flow.sdc acc_bank/func.sdc acc_bank/shift.sdc acc_bank/views.sdc)

.PHONY: check-sdc-uncertainty check-sdc-uncertainty-fails

check-sdc-uncertainty:
	$(CHECKS_ROOT)/scripts/check_sdc_uncertainty.py $(SDC_UNCERTAINTY_FILES)

# A copy of the top's func constraints without the setup uncertainty at the banks' clock pins must fail.
check-sdc-uncertainty-fails:
	mkdir -p $(CHECKS_WORK)
	grep -v '^set_clock_uncertainty -setup .*u_bank' $(CHECKS_ROOT)/flow/acc_top/func.sdc > $(CHECKS_WORK)/func_hold_only.sdc
	! cmp -s $(CHECKS_ROOT)/flow/acc_top/func.sdc $(CHECKS_WORK)/func_hold_only.sdc
	! $(CHECKS_ROOT)/scripts/check_sdc_uncertainty.py $(CHECKS_WORK)/func_hold_only.sdc \
	  > $(CHECKS_WORK)/sdc_uncertainty_fails.log 2>&1
	cat $(CHECKS_WORK)/sdc_uncertainty_fails.log
	grep -q "u_bank\*/clk\] has no setup uncertainty" $(CHECKS_WORK)/sdc_uncertainty_fails.log
