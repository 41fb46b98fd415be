# Antbird-LMQ: RTL, testbench, protocol models and the flow of the lmq block.

SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/lmq.toml
SIGNOFF_CORES ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: all test early ci signoff tools

# Every result that the committed files define
all: flow-place

# Packages that the protocol models need, from Debian
tools:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model: tools

# The test command of the README and CI
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/test

early: $(FLOW_CI_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_CI_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

ci: test ci-flow early

signoff: all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/lmq
