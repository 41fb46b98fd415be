CHECK_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_ODB ?= build/flow/main/6_final.odb
CHECK_NETLIST ?= build/flow/main/6_final.v
CHECK_SPEF ?= build/flow/main/6_final.spef
CHECK_SYNTH ?= build/flow/main/1_synth/synth.v
CHECK_PLACED_ODB ?= build/flow/main/3_4_placed.odb
CHECK_CHAINS ?= build/flow/main/reports/scan_chains.txt
# CHECK_PARASITICS=placement lets check-clock estimate the wires where the database has no SPEF yet.
CHECK_PARASITICS ?=
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit
export CHECK_THREADS

# A check passes only when it exits 0 and its log ends in its PASS line. A script that stops on an error of its
# tool gets a FAIL line. $(1) is the check's name and $(2) its command.
define check_run
@mkdir -p $(CHECK_DIR)
@set -o pipefail; $(2) 2>&1 | tee $(CHECK_DIR)/$(1).log || { tail -n 1 $(CHECK_DIR)/$(1).log | grep -q "^FAIL $(1): " \
	|| echo "FAIL $(1): stopped, see the lines above" | tee -a $(CHECK_DIR)/$(1).log; exit 1; }
@tail -n 1 $(CHECK_DIR)/$(1).log | grep -qx "PASS $(1)"
endef

# A bad input must fail with each expected reason. $(1) is the check's name, $(2) its command on the bad input,
# $(3) the log and $(4) the patterns that its FAIL line must hold.
define check_fails
@mkdir -p $(dir $(3))
! $(2) > $(3) 2>&1
@tail -n 1 $(3) | grep -q "^FAIL $(1): " || { tail -n 5 $(3); exit 1; }
@for pattern in $(4); do tail -n 1 $(3) | grep -q "$$pattern" || { echo "$(3) lacks '$$pattern'"; exit 1; }; done
@echo "$(1) failed on the bad input as it should: $$(tail -n 1 $(3))"
endef

.PHONY: checks checks-test check-scan check-scan-test check-reset-x check-reset-x-test check-rules check-rules-test \
	check-clock check-clock-test check-cells check-cells-test check-spacing check-spacing-test electrical-test

# Every check runs, whatever an earlier one found.
checks:
	@$(MAKE) --no-print-directory -k check-scan check-reset-x check-rules check-clock check-cells check-spacing check-views

checks-test:
	@$(MAKE) --no-print-directory -k check-scan-test check-reset-x-test check-rules-test check-clock-test check-cells-test \
		check-spacing-test check-views-test model-check-test electrical-test

# SCAN SHIFT
check-scan:
	$(call check_run,check_scan,scripts/check_scan.sh $(CHECK_NETLIST) $(CHECK_DIR)/scan)

# Chain 3 is cut in the netlist and chain 9 has one scan enable tied low.
CHECK_SCAN_TEST = scripts/check_scan.sh $(CHECK_DIR)/scan_test/damaged.v $(CHECK_DIR)/scan_test
check-scan-test:
	@mkdir -p $(CHECK_DIR)/scan_test
	tests/cases/scan_damage.sh $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_DIR)/scan_test/damaged.v
	$(call check_fails,check_scan,$(CHECK_SCAN_TEST),$(CHECK_DIR)/scan_test.log,'chain 3 cut' 'chain 9 [0-9]* bits wrong')

# RESET WITH UNKNOWN STATE
check-reset-x:
	$(call check_run,check_reset_x,scripts/check_reset_x.sh $(CHECK_DIR)/reset_x $(CHECK_SYNTH) $(CHECK_RTL))

# The fill unit loses its core reset in a copy of the RTL. Icarus refuses the RTL, so the copy goes through the
# flow's own synthesis script, which takes about seven minutes.
CHECK_RESET_TEST := $(CHECK_DIR)/reset_x_test
$(CHECK_RESET_TEST)/1_synth/synth.v: $(CHECK_RTL) flow/synth.tcl flow/kit.tcl
	rm -rf $(CHECK_RESET_TEST)/rtl
	mkdir -p $(CHECK_RESET_TEST)/rtl $(dir $@)
	cp $(CHECK_RTL) $(CHECK_RESET_TEST)/rtl/
	sed -i "/lmq_fill u_fill/,/);/ s/(core_reset)/(1'b0)/" $(CHECK_RESET_TEST)/rtl/lmq.sv
	! cmp -s rtl/lmq.sv $(CHECK_RESET_TEST)/rtl/lmq.sv
	LMQ_SYNTH_DIR=$(dir $@) LMQ_RTL='$(addprefix $(CHECK_RESET_TEST)/,$(CHECK_RTL))' LMQ_RTL_REVISION=fill-reset-removed \
		$(YOSYS) -c flow/synth.tcl > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }

CHECK_RESET_X_TEST = scripts/check_reset_x.sh $(CHECK_RESET_TEST) $< $(addprefix $(CHECK_RESET_TEST)/,$(CHECK_RTL))
check-reset-x-test: $(CHECK_RESET_TEST)/1_synth/synth.v
	$(call check_fails,check_reset_x,$(CHECK_RESET_X_TEST),$(CHECK_RESET_TEST).log,'wb_valid')

# MANUFACTURABILITY RULES
check-rules:
	$(call check_run,check_rules,LMQ_IN=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_rules.tcl)

# A damaged copy of the database, and the placed database, which has no routing yet.
CHECK_RULES_DAMAGED = LMQ_IN=$(CHECK_DIR)/rules_test/damaged.odb $(CHECK_OPENROAD) scripts/check_rules.tcl
CHECK_RULES_UNROUTED = LMQ_IN=$(CHECK_PLACED_ODB) $(CHECK_OPENROAD) scripts/check_rules.tcl
CHECK_RULES_REASONS = 'reserved M6 or M7 tracks' 'left in the routing grid' 'padding violations' 'clock trunk shapes on M1 to M4'
check-rules-test:
	@mkdir -p $(CHECK_DIR)/rules_test
	LMQ_IN=$(CHECK_ODB) LMQ_OUT=$(CHECK_DIR)/rules_test/damaged.odb $(CHECK_OPENROAD) tests/cases/rules_damage.tcl
	$(call check_fails,check_rules,$(CHECK_RULES_DAMAGED),$(CHECK_DIR)/rules_test.log,$(CHECK_RULES_REASONS))
	$(call check_fails,check_rules,$(CHECK_RULES_UNROUTED),$(CHECK_DIR)/rules_unrouted.log,'has no routing')

# CLOCK SKEW AND INSERTION
CHECK_CLOCK = LMQ_SPEF=$(CHECK_SPEF) LMQ_PARASITICS=$(CHECK_PARASITICS) $(CHECK_OPENROAD) scripts/check_clock.tcl
check-clock:
	$(call check_run,check_clock,LMQ_IN=$(CHECK_ODB) $(CHECK_CLOCK))

# The placed database has ideal clocks, and limits of 1 ps show the path of a tree that misses them.
CHECK_CLOCK_TIGHT = LMQ_IN=$(CHECK_ODB) LMQ_INSERTION_LIMIT_PS=1 LMQ_SKEW_LIMIT_PS=1 $(CHECK_CLOCK)
CHECK_CLOCK_REASONS = 'clk insertion' 'clk skew' 'reg_clk insertion' 'reg_clk skew'
check-clock-test:
	$(call check_fails,check_clock,LMQ_IN=$(CHECK_PLACED_ODB) $(CHECK_CLOCK),$(CHECK_DIR)/clock_test_ideal.log,'no clock tree')
	$(call check_fails,check_clock,$(CHECK_CLOCK_TIGHT),$(CHECK_DIR)/clock_test_limits.log,$(CHECK_CLOCK_REASONS))

# CELLS
check-cells:
	$(call check_run,check_cells,LMQ_IN=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_cells.tcl)

# Half the cells of a copy of the database are swapped to SLVT.
CHECK_CELLS_DAMAGED = LMQ_IN=$(CHECK_DIR)/cells_test/damaged.odb $(CHECK_OPENROAD) scripts/check_cells.tcl
check-cells-test:
	@mkdir -p $(CHECK_DIR)/cells_test
	LMQ_IN=$(CHECK_ODB) LMQ_OUT=$(CHECK_DIR)/cells_test/damaged.odb $(CHECK_OPENROAD) tests/cases/cells_damage.tcl
	$(call check_fails,check_cells,$(CHECK_CELLS_DAMAGED),$(CHECK_DIR)/cells_test.log,'SLVT [0-9.]*% of cells')

# SUPPLY SPACING
check-spacing:
	$(call check_run,check_spacing,LMQ_IN=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/check_spacing.tcl)

# A copy of the database gets VSS metal 0.3 um beside a VDD strap on M8, an M2 shape under the minimum width and an
# M8 shape over MAXWIDTH. The grid's own pairs stand 0.32 um apart, so the smallest M8 gap shows the added one.
CHECK_SPACING_DAMAGED = LMQ_IN=$(CHECK_DIR)/spacing_test/damaged.odb $(CHECK_OPENROAD) scripts/check_spacing.tcl
CHECK_SPACING_REASONS = '[1-9][0-9]* pairs under the spacing table' 'M8 [0-9]* down to 0.300 um' \
	'[1-9][0-9]* shapes under minimum width' '[1-9][0-9]* over MAXWIDTH'
check-spacing-test:
	@mkdir -p $(CHECK_DIR)/spacing_test
	LMQ_IN=$(CHECK_ODB) LMQ_OUT=$(CHECK_DIR)/spacing_test/damaged.odb $(CHECK_OPENROAD) tests/cases/spacing_damage.tcl
	$(call check_fails,check_spacing,$(CHECK_SPACING_DAMAGED),$(CHECK_DIR)/spacing_test.log,$(CHECK_SPACING_REASONS))

# ELECTRICAL LIMITS OF THE ECO PASSES
# The ECO's own check, on the final database with a slew limit of 250 ps over the whole design, must stop with the
# pins named.
ELECTRICAL_TEST_LOG := $(CHECK_DIR)/electrical_test.log
electrical-test:
	@mkdir -p $(CHECK_DIR)
	! LMQ_IN=$(CHECK_ODB) LMQ_SPEF=$(CHECK_SPEF) CORNER=WC LMQ_MODE=func LMQ_MAX_SLEW_PS=250 $(CHECK_OPENROAD) \
		flow/electrical.tcl > $(ELECTRICAL_TEST_LOG) 2>&1
	grep -q "electrical SS func: [1-9][0-9]* slew, 0 capacitance and 0 fanout violations, at [^ ]*/" $(ELECTRICAL_TEST_LOG)
	@echo "electrical-test: the ECO's check stopped on the tightened limit: $$(grep -o '[0-9]* slew, .* violations' $(ELECTRICAL_TEST_LOG))"
