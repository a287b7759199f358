# TESTBENCH

BENCH_DIR := $(BUILD)/bench
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB := tb/acc_tb.sv tb/acc_tb_env.svh
BENCH_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v tb/models/ICGx2_ASAP7_75t_L.v
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD --x-initial unique --x-assign unique -Itb -Irtl -O1 --top-module acc_tb

.PHONY: bench bench-build xcheck

bench-build: $(BENCH_DIR)/obj/Vacc_tb

$(BENCH_DIR)/obj/Vacc_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o Vacc_tb $(BENCH_MODELS) $(BENCH_RTL) tb/acc_tb.sv \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# Runs $(2) on the bench in $(1), one log a run. The recipe fails when any run does not end with BENCH PASS.
define bench_runs
	@status=0; \
	for run in $(2); do \
		args=$$(echo $$run | tr ',' ' '); \
		log=$(1)/run.$$run.log; \
		/usr/bin/time -f "%e s" -o $(1)/time.$$run $(1)/obj/Vacc_tb $$args +period_ns=0.943 > $$log 2>&1; \
		last=$$(grep -v '^FIGURE\|^- ' $$log | grep -v '^$$' | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
		printf "%-28s %s  %s\n" "$$run" "$$verdict" "$$(tail -1 $(1)/time.$$run)"; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	exit $$status
endef

bench: bench-build
	$(call bench_runs,$(BENCH_DIR),$(BENCH_RUNS))

# BATCH 8
# A second bench is built on a copy of the package with BATCH at 8. It takes every run of design.json but encode,
# whose reference cases are written for BATCH 4. The dropped-run test runs on both benches.
BENCH_B8_DIR := $(BUILD)/bench_b8
BENCH_B8_PACKAGE := $(BENCH_B8_DIR)/acc_pkg.sv
BENCH_B8_RTL := $(patsubst rtl/acc_pkg.sv,$(BENCH_B8_PACKAGE),$(BENCH_RTL))
BENCH_B8_RUNS := +test=drops $(filter-out +test=encode,$(BENCH_RUNS))

.PHONY: bench-drops bench-batch8

bench-drops: bench-build
	$(call bench_runs,$(BENCH_DIR),+test=drops)

$(BENCH_B8_PACKAGE): rtl/acc_pkg.sv
	mkdir -p $(BENCH_B8_DIR)
	sed 's/^\(\s*localparam int BATCH = \)4;/\18;/' $< > $@.new
	if cmp -s $< $@.new || ! grep -q '^\s*localparam int BATCH = 8;' $@.new; then \
		echo "$<: no line 'localparam int BATCH = 4;' to set to 8"; rm -f $@.new; exit 1; fi
	mv $@.new $@

$(BENCH_B8_DIR)/obj/Vacc_tb: $(BENCH_B8_PACKAGE) $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_B8_DIR)/obj -o Vacc_tb $(BENCH_MODELS) $(BENCH_B8_RTL) tb/acc_tb.sv \
		> $(BENCH_B8_DIR)/build.log 2>&1 || (tail -30 $(BENCH_B8_DIR)/build.log; exit 1)

bench-batch8: bench-drops $(BENCH_B8_DIR)/obj/Vacc_tb
	$(call bench_runs,$(BENCH_B8_DIR),$(BENCH_B8_RUNS))

xcheck:
	tb/run_xcheck.sh
