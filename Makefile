SHELL := /bin/bash
.DEFAULT_GOAL := all
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

ROOT := $(CURDIR)
BUILD := $(ROOT)/build

include $(sort $(wildcard mk/*.mk))

# TOP-LEVEL TARGETS

.PHONY: all handoff signoff signoff-bank signoff-top

all: handoff

handoff: bank-views top-views

signoff: signoff-bank signoff-top own-checks

signoff-bank: bank-views
	signoff run signoff/acc_bank.toml -j 8 --out build/signoff/acc_bank

# The top's levels check needs the bank's own run, and the top's power counts each bank copy with that run's
# figure, so the bank is judged first.
signoff-top: top-views signoff-bank
	signoff run signoff/acc_top.toml -j 8 --out build/signoff/acc_top
