SIM_DIR ?= build/tb
SIM_THREADS ?= 4
SIM_PERIOD ?= 1.25
TEST ?= workload
SEED ?=
SIM_ARGS ?=

# SIM_RTL may name another copy of the sources, such as those of a commit extracted under the build folder.
SIM_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS := tb/models/fakeregfile_32x46.v tb/models/asap7_cells.v
# The synchronizer jitter model binds into lmq_sync, which the sign-off bench may not do, so only these builds have it.
SIM_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	tb/lmq_sync_jitter.sv
SIM_CASES := $(wildcard tests/cases/*.svh)
SIM_BIN := $(SIM_DIR)/obj/lmq_tb

# A run passes when its last line before Verilator's own is BENCH PASS and nothing failed on the way.
# $(1) is the log and $(2) the plusargs.
define sim_run
$(SIM_BIN) +verilator+seed+1 $(2) +period_ns=$(SIM_PERIOD) > $(1) 2>&1; \
verdict=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$$' $(1) | tail -n 1); \
seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(1)); \
if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1); \
then echo "PASS $${seconds:-0} s $(2)"; else echo "FAIL $${seconds:-0} s $(2): $$verdict"; false; fi
endef

# The flags follow the sign-off build: two-state values start random, and warnings do not stop the build.
$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_CASES) design.json
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-UNOPTFLAT \
		--top-module lmq_tb -Itests/cases -j $(SIM_THREADS) --Mdir $(SIM_DIR)/obj -o lmq_tb \
		$(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
		|| { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

.PHONY: sim sim-all sim-build sim-jitter

sim-build: $(SIM_BIN)

# One run: make sim TEST=forwarding [SEED=3] [SIM_ARGS=+sync_jitter]
sim: $(SIM_BIN)
	@$(call sim_run,$(SIM_DIR)/run.$(TEST).log,+test=$(TEST) $(if $(SEED),+seed=$(SEED)) $(SIM_ARGS))

# Every run that design.json lists, one after another
sim-all: $(SIM_BIN)
	@python3 -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]' \
		> $(SIM_DIR)/runs.txt
	@rm -f $(SIM_DIR)/results.txt.new; status=0; \
	while read -r args; do \
		name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); \
		result=$$($(call sim_run,$(SIM_DIR)/run.$$name.log,$$args)) || status=1; \
		echo "$$result"; \
		echo "$$result" >> $(SIM_DIR)/results.txt.new; \
	done < $(SIM_DIR)/runs.txt; \
	mv $(SIM_DIR)/results.txt.new $(SIM_DIR)/results.txt; \
	awk '{ seconds += $$2 } END { printf "all runs: %.1f s of CPU\n", seconds }' $(SIM_DIR)/results.txt; \
	exit $$status

# The reset runs with synchronizer jitter, once for each seed
JITTER_SEEDS ?= 3 21 22 23 24 25
sim-jitter: $(SIM_BIN)
	@status=0; \
	for seed in $(JITTER_SEEDS); do \
		$(call sim_run,$(SIM_DIR)/run.review_resets.jitter.$$seed.log,+test=review_resets +seed=$$seed +sync_jitter) \
			|| status=1; \
	done; \
	exit $$status
