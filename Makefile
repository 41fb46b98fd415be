# Antbird-LMQ: RTL, testbench, protocol models and the flow of the lmq block.

SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/lmq.toml
SIGNOFF_CORES ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: all views test early ci signoff tools

# Every result that the committed files define: the routed block and its hand-off views
all: flow-final views-database

# Hand-off views of the routed block in build/views: GDS, DEF, abstract LEF, netlists, SPEF and SDC, timing models
# at SS and FF checked against the block, and the rule-check results of sign-off. Those results come after all, so
# make signoff gathers them last.
views: views-database views-reports

# Packages that the protocol models need, from Debian
tools:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model: tools

# The test command of the README and CI
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/test

early: $(FLOW_CI_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_CI_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

# CI runs the source checks, the jitter runs and the flow through global placement side by side, each on its share of
# the cores, and then the early sign-off run and the gates of the placed database side by side.
CI_SIGNOFF_CORES ?= 6
CI_FLOW_THREADS ?= 8
ci:
	$(MAKE) -j 3 --output-sync=target test sim-jitter ci-flow-build \
		SIGNOFF_CORES=$(CI_SIGNOFF_CORES) FLOW_THREADS=$(CI_FLOW_THREADS)
	$(MAKE) -j 5 --output-sync=target early ci-flow-checks SIGNOFF_CORES=$(CI_SIGNOFF_CORES) FLOW_THREADS=2

# The whole sign-off: the views, the command, then the project's own scripts. The command and the scripts both run
# even when the first fails. The views' timer sessions, some 5 minutes each, run four at a time.
signoff: flow-final
	$(MAKE) -j 4 views-database
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/lmq || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) views-reports || status=1; \
	exit $$status
