FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow/main
FLOW_THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys

include flow/lmq/config.mk
export FLOW_HOME
export LMQ_LIBERTY := $(abspath build/flow/liberty)

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# FLOW_RTL_COMMIT=REV takes the RTL files as committed at REV instead of the working tree's.
ifneq ($(FLOW_RTL_COMMIT),)
FLOW_RTL := $(addprefix $(FLOW_DIR)/rtl/,$(FLOW_RTL))
$(FLOW_DIR)/rtl/%: flow-force
	@mkdir -p $(dir $@)
	@git show $(FLOW_RTL_COMMIT):$* > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
endif
FLOW_RTL_REVISION = $(if $(FLOW_RTL_COMMIT),$(shell git rev-parse --short $(FLOW_RTL_COMMIT)),$(shell git log -1 --format=%h)$(if $(shell git status --porcelain -- rtl),-modified))

FLOW_SYNTH_NETLIST := $(FLOW_DIR)/1_synth/synth.v
FLOW_FLOORPLAN_ODB := $(FLOW_DIR)/2_1_floorplan.odb
FLOW_PDN_ODB := $(FLOW_DIR)/2_2_pdn.odb
FLOW_SCAN_ODB := $(FLOW_DIR)/2_3_scan.odb
FLOW_GLOBAL_ODB := $(FLOW_DIR)/3_1_global.odb
FLOW_STITCHED_ODB := $(FLOW_DIR)/3_2_stitched.odb
FLOW_REPAIRED_ODB := $(FLOW_DIR)/3_3_repaired.odb
FLOW_PLACED_ODB := $(FLOW_DIR)/3_4_placed.odb
FLOW_CI_DIR := build/flow/ci
FLOW_CI_ODB := $(FLOW_CI_DIR)/3_2_legalized.odb
FLOW_LEGALIZED_ODB := $(FLOW_DIR)/3_2_legalized.odb

FLOW_COMMON := flow/kit.tcl flow/timer.tcl flow/setup.tcl $(wildcard constraints/*.sdc constraints/*.tcl) /opt/signoff/sdc.tcl

# Each stage reruns only when the content of its scripts, its own settings or an earlier stage's key has changed.
FLOW_KEY = scripts/flow_key.sh $@ '$(foreach name,$(1),$(name)=$($(name)))'
FLOW_STAGE = LMQ_REPORTS=$(FLOW_DIR)/reports QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: flow-synth flow-floorplan flow-pdn flow-scan flow-global flow-place flow-force
flow-force:

# SYNTHESIS
$(FLOW_DIR)/keys/synth: $(FLOW_RTL) flow-force
	@$(call FLOW_KEY,DESIGN_NAME CORNER ASAP7_USE_VT ABC_SCRIPT ABC_CLOCK_PERIOD_PS ABC_LOAD_IN_FF DONT_USE_CELLS SYNTH_KEEP_MODULES \
		STORE_ENTRIES) flow/synth.tcl flow/kit.tcl $(FLOW_RTL)
$(FLOW_SYNTH_NETLIST): $(FLOW_DIR)/keys/synth
	@mkdir -p $(dir $@)
	LMQ_SYNTH_DIR=$(dir $@) LMQ_RTL='$(FLOW_RTL)' LMQ_RTL_REVISION=$(FLOW_RTL_REVISION) $(YOSYS) -c flow/synth.tcl > $(dir $@)synth.log 2>&1 \
		|| { tail -20 $(dir $@)synth.log; exit 1; }
	@cat $(dir $@)synth_cells.txt
flow-synth: $(FLOW_SYNTH_NETLIST)

# FLOORPLAN, POWER GRID AND SCAN FLOPS
$(FLOW_DIR)/keys/floorplan: $(FLOW_DIR)/keys/synth flow-force
	@$(call FLOW_KEY,PLACE_SITE CORE_UTILIZATION ASPECT_RATIO OUTLINE_HEIGHT TAP_CELL_NAME) $< $(FLOW_COMMON) \
		flow/floorplan.tcl flow/lmq/floorplan.tcl flow/lmq/pins.tcl
$(FLOW_FLOORPLAN_ODB): $(FLOW_DIR)/keys/floorplan $(FLOW_SYNTH_NETLIST)
	LMQ_NETLIST=$(FLOW_SYNTH_NETLIST) LMQ_OUT=$@ $(FLOW_STAGE) flow/floorplan.tcl > $(FLOW_DIR)/2_1_floorplan.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/2_1_floorplan.log; exit 1; }
flow-floorplan: $(FLOW_FLOORPLAN_ODB)

$(FLOW_DIR)/keys/pdn: $(FLOW_DIR)/keys/floorplan flow-force
	@$(call FLOW_KEY,RESERVED_LAYERS RESERVED_TRACK_PERIOD) $< flow/pdn.tcl flow/lmq/pdn.tcl flow/reserved_tracks.tcl
$(FLOW_PDN_ODB): $(FLOW_DIR)/keys/pdn $(FLOW_FLOORPLAN_ODB)
	LMQ_IN=$(FLOW_FLOORPLAN_ODB) LMQ_OUT=$@ $(FLOW_STAGE) flow/pdn.tcl > $(FLOW_DIR)/2_2_pdn.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/2_2_pdn.log; exit 1; }
flow-pdn: $(FLOW_PDN_ODB)

$(FLOW_DIR)/keys/scan: $(FLOW_DIR)/keys/pdn flow-force
	@$(call FLOW_KEY,SCAN_FLOP) $< flow/scan_swap.tcl
$(FLOW_SCAN_ODB): $(FLOW_DIR)/keys/scan $(FLOW_PDN_ODB)
	LMQ_IN=$(FLOW_PDN_ODB) LMQ_OUT=$@ $(FLOW_STAGE) flow/scan_swap.tcl > $(FLOW_DIR)/2_3_scan.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/2_3_scan.log; exit 1; }
flow-scan: $(FLOW_SCAN_ODB)

# PLACEMENT
$(FLOW_DIR)/keys/global: $(FLOW_DIR)/keys/scan flow-force
	@$(call FLOW_KEY,PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
		MAX_CLK_ROUTING_LAYER) $< flow/global_place.tcl flow/padding.tcl \
		flow/lmq/cam_place.tcl
$(FLOW_GLOBAL_ODB): $(FLOW_DIR)/keys/global $(FLOW_SCAN_ODB)
	LMQ_IN=$(FLOW_SCAN_ODB) LMQ_OUT=$@ $(FLOW_STAGE) flow/global_place.tcl > $(FLOW_DIR)/3_1_global.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/3_1_global.log; exit 1; }

$(FLOW_DIR)/keys/stitch: $(FLOW_DIR)/keys/global flow-force
	@$(call FLOW_KEY,SCAN_CHAINS) $< flow/scan_stitch.tcl
$(FLOW_STITCHED_ODB): $(FLOW_DIR)/keys/stitch $(FLOW_GLOBAL_ODB)
	LMQ_IN=$(FLOW_GLOBAL_ODB) LMQ_OUT=$@ LMQ_SYNCHRONIZERS=$(FLOW_DIR)/1_synth/synchronizers.txt \
		$(FLOW_STAGE) flow/scan_stitch.tcl > $(FLOW_DIR)/3_2_stitched.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/3_2_stitched.log; exit 1; }
flow-global: $(FLOW_STITCHED_ODB)

# CI stops here: the stitched placement legalized without repair, for the gates and signoff --early.
$(FLOW_DIR)/keys/legalize: $(FLOW_DIR)/keys/stitch flow-force
	@$(call FLOW_KEY,) $< flow/legalize.tcl flow/padding.tcl
$(FLOW_LEGALIZED_ODB): $(FLOW_DIR)/keys/legalize $(FLOW_STITCHED_ODB)
	LMQ_IN=$(FLOW_STITCHED_ODB) LMQ_OUT=$@ $(FLOW_STAGE) flow/legalize.tcl > $(FLOW_DIR)/3_2_legalized.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/3_2_legalized.log; exit 1; }

$(FLOW_DIR)/keys/repair: $(FLOW_DIR)/keys/stitch flow-force
	@$(call FLOW_KEY,SETUP_SLACK_MARGIN TNS_END_PERCENT) $< flow/repair.tcl flow/report.tcl flow/padding.tcl
$(FLOW_REPAIRED_ODB): $(FLOW_DIR)/keys/repair $(FLOW_STITCHED_ODB)
	LMQ_IN=$(FLOW_STITCHED_ODB) LMQ_OUT=$@ $(FLOW_STAGE) flow/repair.tcl > $(FLOW_DIR)/3_3_repaired.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/3_3_repaired.log; exit 1; }

$(FLOW_DIR)/keys/detail: $(FLOW_DIR)/keys/repair flow-force
	@$(call FLOW_KEY,) $< flow/detail_place.tcl flow/report.tcl flow/padding.tcl flow/image.tcl
$(FLOW_PLACED_ODB): $(FLOW_DIR)/keys/detail $(FLOW_REPAIRED_ODB)
	LMQ_IN=$(FLOW_REPAIRED_ODB) LMQ_OUT=$@ $(FLOW_STAGE) flow/detail_place.tcl > $(FLOW_DIR)/3_4_placed.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/3_4_placed.log; exit 1; }
flow-place: $(FLOW_PLACED_ODB)

# CLOCK TREE
# Hold is repaired from here on, so these stages load the fast corner beside the slow one.
FLOW_CTS_ODB := $(FLOW_DIR)/4_cts.odb
FLOW_ROUTE_ODB := $(FLOW_DIR)/5_route.odb
FLOW_FINAL_ODB := $(FLOW_DIR)/6_final.odb
FLOW_FINAL_GDS := $(FLOW_DIR)/6_final.gds
FLOW_FINAL_LIBS := $(FLOW_DIR)/6_final_WC.lib $(FLOW_DIR)/6_final_BC.lib
FLOW_REPAIR_STAGE = LMQ_CORNERS="WC BC" $(FLOW_STAGE)

FLOW_TREE_ODB := $(FLOW_DIR)/4_1_tree.odb
$(FLOW_DIR)/keys/tree: $(FLOW_DIR)/keys/detail flow-force
	@$(call FLOW_KEY,CTS_VT CTS_ARGS) $< flow/cts.tcl flow/report.tcl flow/padding.tcl
$(FLOW_TREE_ODB): $(FLOW_DIR)/keys/tree $(FLOW_PLACED_ODB)
	LMQ_IN=$(FLOW_PLACED_ODB) LMQ_OUT=$@ $(FLOW_REPAIR_STAGE) flow/cts.tcl > $(FLOW_DIR)/4_1_tree.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/4_1_tree.log; exit 1; }

$(FLOW_DIR)/keys/cts: $(FLOW_DIR)/keys/tree flow-force
	@$(call FLOW_KEY,HOLD_SLACK_MARGIN) $< flow/cts_repair.tcl flow/report.tcl flow/padding.tcl flow/image.tcl
$(FLOW_CTS_ODB): $(FLOW_DIR)/keys/cts $(FLOW_TREE_ODB)
	LMQ_IN=$(FLOW_TREE_ODB) LMQ_OUT=$@ $(FLOW_REPAIR_STAGE) flow/cts_repair.tcl > $(FLOW_DIR)/4_2_cts.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/4_2_cts.log; exit 1; }
flow-cts: $(FLOW_CTS_ODB)

# ROUTING
# Ideas are judged on the global route. Detailed routing starts only from a global route without overflow.
FLOW_GRT_ODB := $(FLOW_DIR)/5_1_grt.odb
$(FLOW_DIR)/keys/grt: $(FLOW_DIR)/keys/cts flow-force
	@$(call FLOW_KEY,ELECTRICAL_MARGIN) $< flow/global_route.tcl flow/report.tcl flow/padding.tcl
$(FLOW_GRT_ODB): $(FLOW_DIR)/keys/grt $(FLOW_CTS_ODB)
	LMQ_IN=$(FLOW_CTS_ODB) LMQ_OUT=$@ $(FLOW_REPAIR_STAGE) flow/global_route.tcl > $(FLOW_DIR)/5_1_grt.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/5_1_grt.log; exit 1; }
flow-grt: $(FLOW_GRT_ODB)

# CLOCK TRUNKS
# The trunk nets routed alone on M5 to M7 from the global route (record Clock trunks through the detailed route),
# with FIXED wiring, which the detailed route of every other net keeps. Pin access runs in a session of its own,
# because the router reads the trunk script's blockages only when it first loads the block. The second run of the
# trunk script routes again the trunk nets that the first left on M1 to M4 away from their pins or with a real
# violation in its report.
FLOW_TRUNKS_ODB := $(FLOW_DIR)/5_2_trunks.odb
$(FLOW_DIR)/keys/trunks: $(FLOW_DIR)/keys/grt flow-force
	@$(call FLOW_KEY,TRUNK_ROUTE_ITERATIONS) $< flow/trunks.tcl flow/pin_access.tcl
$(FLOW_TRUNKS_ODB): $(FLOW_DIR)/keys/trunks $(FLOW_GRT_ODB)
	LMQ_IN=$(FLOW_GRT_ODB) LMQ_OUT=$(FLOW_DIR)/5_2_access.odb $(FLOW_STAGE) flow/pin_access.tcl \
		> $(FLOW_DIR)/5_2_access.log 2>&1 || { tail -20 $(FLOW_DIR)/5_2_access.log; exit 1; }
	LMQ_IN=$(FLOW_DIR)/5_2_access.odb LMQ_OUT=$(FLOW_DIR)/5_2_trunks_first.odb $(FLOW_STAGE) flow/trunks.tcl \
		> $(FLOW_DIR)/5_2_trunks_first.log 2>&1 || { tail -20 $(FLOW_DIR)/5_2_trunks_first.log; exit 1; }
	LMQ_TRUNK_REPORT=$(FLOW_DIR)/reports/5_2_trunks_first_drc.rpt LMQ_IN=$(FLOW_DIR)/5_2_trunks_first.odb LMQ_OUT=$@ \
		$(FLOW_STAGE) flow/trunks.tcl > $(FLOW_DIR)/5_2_trunks.log 2>&1 || { tail -20 $(FLOW_DIR)/5_2_trunks.log; exit 1; }
	rm $(FLOW_DIR)/5_2_access.odb $(FLOW_DIR)/5_2_trunks_first.odb
flow-trunks: $(FLOW_TRUNKS_ODB)

# DETAILED ROUTE
# From the trunk stage, so that the trunks keep their wires on M5 to M7.
$(FLOW_DIR)/keys/route: $(FLOW_DIR)/keys/trunks flow-force
	@$(call FLOW_KEY,DETAILED_ROUTE_ITERATIONS ROUTE_THREADS) $< flow/route.tcl flow/fill.tcl flow/report.tcl flow/padding.tcl
$(FLOW_ROUTE_ODB): $(FLOW_DIR)/keys/route $(FLOW_TRUNKS_ODB)
	LMQ_IN=$(FLOW_TRUNKS_ODB) LMQ_OUT=$@ $(FLOW_REPAIR_STAGE) flow/route.tcl > $(FLOW_DIR)/5_2_route.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/5_2_route.log; exit 1; }
flow-route: $(FLOW_ROUTE_ODB)

# ECO
# The last setup and hold misses, repaired on the extracted wires of the routed database.
FLOW_ECO_ODB := $(FLOW_DIR)/5_eco.odb
$(FLOW_ROUTE_ODB) $(FLOW_ECO_ODB): private FLOW_THREADS = $(ROUTE_THREADS)
FLOW_ECO_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/wires.tcl flow/extract.tcl flow/fill.tcl flow/report.tcl \
	flow/padding.tcl flow/electrical.tcl flow/final_timer.tcl
$(FLOW_DIR)/keys/eco: $(FLOW_DIR)/keys/route flow-force
	@$(call FLOW_KEY,ROUTE_THREADS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ELECTRICAL_MARGIN) $< $(FLOW_ECO_SCRIPTS)
$(FLOW_ECO_ODB): $(FLOW_DIR)/keys/eco $(FLOW_ROUTE_ODB)
	LMQ_IN=$(FLOW_ROUTE_ODB) LMQ_OUT=$(FLOW_DIR)/5_route.spef $(FLOW_STAGE) flow/extract.tcl \
		> $(FLOW_DIR)/5_route_spef.log 2>&1 || { tail -20 $(FLOW_DIR)/5_route_spef.log; exit 1; }
	LMQ_IN=$(FLOW_ROUTE_ODB) LMQ_SPEF=$(FLOW_DIR)/5_route.spef LMQ_OUT=$(FLOW_DIR)/5_eco_repaired.odb \
		$(FLOW_REPAIR_STAGE) flow/eco.tcl > $(FLOW_DIR)/5_eco.log 2>&1 || { tail -20 $(FLOW_DIR)/5_eco.log; exit 1; }
	$(call flow_eco_route,$(FLOW_DIR)/5_eco_repaired.odb,$@)
	$(call flow_electrical,$@)

# ROUTE OF AN ECO PASS
# The repaired block is routed in a session of its own. A session that the router stops on a pin without an access
# point ends with status 3 and leaves the block as it was before that route to the next one, at most three sessions.
define flow_eco_route
	@input=$(1); \
	rm -f $(basename $(2))_retry_*; \
	for attempt in 1 2 3; do \
		LMQ_IN=$$input LMQ_OUT=$(2) LMQ_RETRY=$(basename $(2))_retry_$$attempt.odb LMQ_ATTEMPT=$$attempt \
			$(FLOW_REPAIR_STAGE) flow/eco_route.tcl > $(basename $(2))_route_$$attempt.log 2>&1; \
		status=$$?; \
		if [ $$status = 0 ]; then rm -f $(basename $(2))_retry_*; exit 0; fi; \
		if [ $$status != 3 ]; then tail -20 $(basename $(2))_route_$$attempt.log; exit 1; fi; \
		grep "^eco: the .* route stopped" $(basename $(2))_route_$$attempt.log; \
		input=$(basename $(2))_retry_$$attempt.odb; \
	done; \
	echo "eco: the route of $(2) stopped on pins without an access point in three sessions"; exit 1
endef

# ELECTRICAL LIMITS AFTER EACH ECO PASS
# Slew, capacitance and fanout on the pass's own route and extraction, at SS, TT and FF in both modes, one timer
# session each. A pin over its limit stops the build, and the pass's database is kept aside under .failed so that
# make does not take it on.
FLOW_ELECTRICAL_CORNERS := WC TC BC
define flow_electrical
	@status=0; \
	for corner in $(FLOW_ELECTRICAL_CORNERS); do for mode in func shift; do \
		LMQ_IN=$(1) LMQ_SPEF=$(basename $(1)).spef CORNER=$$corner LMQ_MODE=$$mode \
			$(OPENROAD) -no_init -no_splash -threads 2 -exit flow/electrical.tcl \
			> $(basename $(1))_electrical_$${corner}_$$mode.log 2>&1 & \
	done; done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for log in $(basename $(1))_electrical_*.log; do \
		grep -h "^electrical \|^Error" $$log || { echo "$$log: no result"; status=1; }; \
	done; \
	if [ $$status != 0 ]; then mv $(1) $(1).failed; exit 1; fi
endef

# The second pass starts from the first pass's database, extracted in a session of its own as the route was.
FLOW_ECO_2_ODB := $(FLOW_DIR)/5_eco_2.odb
$(FLOW_ECO_2_ODB): private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/keys/eco_2: $(FLOW_DIR)/keys/eco flow-force
	@$(call FLOW_KEY,) $<
$(FLOW_ECO_2_ODB): $(FLOW_DIR)/keys/eco_2 $(FLOW_ECO_ODB)
	LMQ_IN=$(FLOW_ECO_ODB) LMQ_OUT=$(FLOW_DIR)/5_eco_extracted.spef $(FLOW_STAGE) flow/extract.tcl \
		> $(FLOW_DIR)/5_eco_spef.log 2>&1 || { tail -20 $(FLOW_DIR)/5_eco_spef.log; exit 1; }
	LMQ_IN=$(FLOW_ECO_ODB) LMQ_SPEF=$(FLOW_DIR)/5_eco_extracted.spef LMQ_OUT=$(FLOW_DIR)/5_eco_2_repaired.odb \
		$(FLOW_REPAIR_STAGE) flow/eco.tcl > $(FLOW_DIR)/5_eco_2.log 2>&1 || { tail -20 $(FLOW_DIR)/5_eco_2.log; exit 1; }
	$(call flow_eco_route,$(FLOW_DIR)/5_eco_2_repaired.odb,$@)
	$(call flow_electrical,$@)
flow-eco: $(FLOW_ECO_2_ODB)

# FINAL DATABASE AND HAND-OFF VIEWS
# 6_final.odb comes with its DEF, netlist, SDC, abstract LEF and SPEF. The Liberty views take one session a corner.
# The final database comes from the timing ECO's second pass. FLOW_FINAL_FROM = route takes the routed database
# as it is, and eco the first pass.
FLOW_FINAL_FROM ?= eco_2
FLOW_FINAL_INPUT = $(if $(filter eco_2,$(FLOW_FINAL_FROM)),$(FLOW_ECO_2_ODB),$(if $(filter eco,$(FLOW_FINAL_FROM)),$(FLOW_ECO_ODB),$(FLOW_ROUTE_ODB)))
$(FLOW_DIR)/keys/final: $(FLOW_DIR)/keys/$(FLOW_FINAL_FROM) flow-force
	@$(call FLOW_KEY,FLOW_FINAL_FROM) $< flow/final.tcl flow/liberty.tcl flow/report.tcl flow/image.tcl flow/padding.tcl
$(FLOW_FINAL_ODB): $(FLOW_DIR)/keys/final $(FLOW_FINAL_INPUT)
	LMQ_IN=$(FLOW_FINAL_INPUT) LMQ_OUT=$@ $(FLOW_STAGE) flow/final.tcl > $(FLOW_DIR)/6_final.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }
$(FLOW_DIR)/6_final_%.lib: $(FLOW_FINAL_ODB)
	CORNER=$* LMQ_IN=$< LMQ_OUT=$@ $(FLOW_STAGE) flow/liberty.tcl > $(FLOW_DIR)/6_final_$*.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/6_final_$*.log; exit 1; }

# The macro has no layout in the kit, so its cell stays empty in the GDS.
FLOW_GDS_FILES = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
$(FLOW_DIR)/klayout.lyt:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $@ --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_DIR)
$(FLOW_FINAL_GDS): $(FLOW_FINAL_ODB) $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_32x46' klayout -zz -rd design_name=lmq -rd in_def=$(FLOW_DIR)/6_final.def \
		-rd in_files="$(FLOW_GDS_FILES)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/6_gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/6_gds.log; exit 1; }

.PHONY: flow-cts flow-grt flow-trunks flow-route flow-eco flow-final
flow-final: $(FLOW_FINAL_ODB) $(FLOW_FINAL_GDS) $(FLOW_FINAL_LIBS)

# CHECKS
# check_flow.tcl gates constraints, macros and supplies, check_floorplan.tcl the floorplan and scan targets.
FLOW_CHECK = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit
.PHONY: flow-check check-floorplan check-floorplan-test ci-flow

flow-check: $(FLOW_PLACED_ODB)
	LMQ_IN=$< LMQ_MODE=func $(FLOW_CHECK) scripts/check_flow.tcl
	LMQ_IN=$< LMQ_MODE=shift $(FLOW_CHECK) scripts/check_flow.tcl
	LMQ_IN=$< $(FLOW_CHECK) scripts/check_floorplan.tcl

check-floorplan: $(FLOW_PLACED_ODB)
	LMQ_IN=$< $(FLOW_CHECK) scripts/check_floorplan.tcl

# A damaged copy of the placed database must fail the floorplan check with each damage named.
# It takes the database as it stands, so that a change of RTL since does not rebuild the flow for it.
check-floorplan-test:
	test -f $(FLOW_LEGALIZED_ODB) || $(MAKE) $(FLOW_LEGALIZED_ODB)
	LMQ_IN=$(FLOW_LEGALIZED_ODB) LMQ_OUT=$(FLOW_DIR)/damaged.odb $(FLOW_CHECK) tests/cases/floorplan_damage.tcl
	! LMQ_IN=$(FLOW_DIR)/damaged.odb $(FLOW_CHECK) scripts/check_floorplan.tcl > $(FLOW_DIR)/damaged.log 2>&1
	grep -q "FAIL .*pins off their edge" $(FLOW_DIR)/damaged.log
	grep -q "FAIL .*u_bank_low.* at R0" $(FLOW_DIR)/damaged.log
	grep -q "FAIL .*reach into the notch" $(FLOW_DIR)/damaged.log
	grep -q "FAIL chain" $(FLOW_DIR)/damaged.log
	grep -q "FAIL M6 routing grid" $(FLOW_DIR)/damaged.log
	@echo "check-floorplan-test: every damage was found"

# CI: the flow through global placement and scan stitching from a clean folder, then the gates, which run side by
# side under make -j. The top level runs signoff --early on FLOW_CI_ODB.
.PHONY: ci-flow ci-flow-build ci-flow-checks ci-check-func ci-check-shift ci-check-floorplan ci-check-damage
ci-flow: ci-flow-build
	$(MAKE) ci-flow-checks

ci-flow-build:
	rm -rf $(FLOW_CI_DIR)
	$(MAKE) FLOW_DIR=$(FLOW_CI_DIR) $(FLOW_CI_ODB)

ci-flow-checks: ci-check-func ci-check-shift ci-check-floorplan ci-check-damage

ci-check-func ci-check-shift:
	LMQ_IN=$(FLOW_CI_ODB) LMQ_MODE=$(subst ci-check-,,$@) $(FLOW_CHECK) scripts/check_flow.tcl

ci-check-floorplan:
	LMQ_IN=$(FLOW_CI_ODB) $(FLOW_CHECK) scripts/check_floorplan.tcl

ci-check-damage:
	$(MAKE) FLOW_DIR=$(FLOW_CI_DIR) check-floorplan-test

ifneq ($(FLOW_DIR),$(FLOW_CI_DIR))
$(FLOW_CI_ODB):
	$(MAKE) FLOW_DIR=$(FLOW_CI_DIR) $@
endif
