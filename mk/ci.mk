# CONTINUOUS INTEGRATION

# A step starts as soon as the steps named after its colon have passed, beside any other step that is ready.
# The early bank check and the floorplan check both rerun the bank's stage digests, which rewrite the synthesis
# stamp, so the floorplan check waits for the early check instead of reading a half-written stamp.
CI_STEPS := ci-bench ci-model ci-bank-place ci-top-synth \
            ci-early-bank:ci-bank-place ci-early-top:ci-top-synth ci-floorplan:ci-early-bank \
            ci-withdrawn:ci-bank-place,ci-top-synth ci-sdc-batch ci-sdc-uncertainty ci-bench-batch8
BANK_PLACED := build/acc_bank/results/asap7/acc_bank/base/3_place.odb
TOP_SYNTH := build/acc_top/results/asap7/acc_top/base/1_2_yosys.v

.PHONY: ci $(foreach spec,$(CI_STEPS),$(firstword $(subst :, ,$(spec))))

# The kit is written before the steps start, because the bank and top flows would otherwise both write it at once.
ci: kit
	@scripts/run_steps.sh $(CI_STEPS)

# The goals wait for the whole runs: the specification's die-area goal needs a placed top, which CI does not build,
# and the goals check fails on a figure that its run has not measured.
ci-bench:
	signoff run signoff/acc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_bench

ci-model: model-test

ci-bank-place: bank-place

ci-early-bank: bank-place
	signoff run signoff/acc_bank.toml --early $(BANK_PLACED) --out build/ci/signoff_bank_early

ci-top-synth: top-synth

ci-early-top: top-synth
	signoff run signoff/acc_top.toml --early $(TOP_SYNTH) --out build/ci/signoff_top_early

FLOORPLAN_CHECK = BANK_CONFIG=flow/acc_bank/config.mk TOP_CONFIG=flow/acc_top/config.mk \
                  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

ci-floorplan: bank-place
	BANK_ODB=$(BANK_PLACED) $(FLOORPLAN_CHECK)
	BANK_ODB=$(BANK_PLACED) BAD_ODB=build/ci/bad_floorplan.odb openroad -exit -no_init -no_splash scripts/make_bad_floorplan.tcl
	! BANK_ODB=build/ci/bad_floorplan.odb $(FLOORPLAN_CHECK)

ci-withdrawn: check-withdrawn check-withdrawn-fails

ci-sdc-batch: check-sdc-batch check-sdc-batch-fails

ci-sdc-uncertainty: check-sdc-uncertainty check-sdc-uncertainty-fails

ci-bench-batch8: bench-batch8
