# HAND-OFF VIEWS
# Every view comes from the final database. The kit has one set of extraction rules (rcx_patterns.rules), so the
# slow and the fast SPEF are both the final stage's one extraction, and the corners differ in their cell libraries
# only. The timing models are written per mode with the mode's case analysis held, as sign-off holds it. The final
# stage's models free the scan controls as the flow does, so they merge both modes (at SS, 469 ps of setup on rst_n
# through the scan reset bypass, against -217 ps in func).
VIEWS_DIR ?= build/views
VIEWS_LOG := $(VIEWS_DIR)/logs
VIEWS_MODES := func shift
VIEWS_COPIES := $(addprefix $(VIEWS_DIR)/lmq,.gds .odb .def _SS.spef _FF.spef)
VIEWS_NETLISTS := $(addprefix $(VIEWS_DIR)/lmq,.v _physical.v _pg.v)
VIEWS_LEF := $(VIEWS_DIR)/lmq.lef
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/lmq_$(mode).sdc)
VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/lmq_$(mode)_SS.lib $(VIEWS_DIR)/lmq_$(mode)_FF.lib)
VIEWS_FIGURES := $(VIEWS_DIR)/model_check/SS.tsv $(VIEWS_DIR)/model_check/FF.tsv
VIEWS_TIMER := flow/final_timer.tcl $(FLOW_COMMON)
VIEWS_SPEF := $(FLOW_DIR)/6_final.spef
VIEWS_CORNER = $(if $(filter SS,$(1)),WC,BC)

.PHONY: views-database views-reports model-check model-check-test check-views check-views-test
views-database: $(VIEWS_COPIES) $(VIEWS_NETLISTS) $(VIEWS_LEF) $(VIEWS_SDC) $(VIEWS_LIBS) model-check

# DATABASE, GDS, DEF AND SPEF
$(VIEWS_DIR)/lmq.gds: $(FLOW_FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@.new && mv $@.new $@
$(VIEWS_DIR)/lmq.odb $(VIEWS_DIR)/lmq.def: $(FLOW_FINAL_ODB)
	@mkdir -p $(dir $@)
	cp $(FLOW_DIR)/6_final$(suffix $@) $@.new && mv $@.new $@
$(VIEWS_DIR)/lmq_%.spef: $(FLOW_FINAL_ODB)
	@mkdir -p $(dir $@)
	cp $(VIEWS_SPEF) $@.new && mv $@.new $@

# NETLISTS AND ABSTRACT
$(VIEWS_NETLISTS) $(VIEWS_LEF) &: $(FLOW_FINAL_ODB) flow/views.tcl flow/abstract_lef.tcl scripts/reserved_tracks.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_LOG)
	LMQ_IN=$(FLOW_FINAL_ODB) LMQ_VIEWS=$(VIEWS_DIR) $(FLOW_STAGE) flow/views.tcl > $(VIEWS_LOG)/views.log 2>&1 \
		|| { tail -20 $(VIEWS_LOG)/views.log; exit 1; }

# SDC AND TIMING MODELS
# The SDC keeps the outside drivers, and the models are written without them, so each takes a session of its own.
# write_timing_model leaves out the derates, so the session also times each arc of its model on the block as
# sign-off does, and the hand-off model takes the larger figure of the two (scripts/model_ocv.py). The writer's own
# model and the block's figures stay in model_ocv/.
VIEWS_OCV := $(VIEWS_DIR)/model_ocv
$(VIEWS_DIR)/lmq_%.sdc: $(FLOW_FINAL_ODB) flow/views_timing.tcl $(VIEWS_TIMER)
	@mkdir -p $(VIEWS_LOG)
	LMQ_IN=$< LMQ_SPEF=$(VIEWS_SPEF) LMQ_MODE=$* CORNER=WC LMQ_SDC=$@ $(FLOW_STAGE) flow/views_timing.tcl \
		> $(VIEWS_LOG)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_LOG)/sdc_$*.log; exit 1; }
$(VIEWS_DIR)/lmq_%.lib: $(FLOW_FINAL_ODB) flow/views_timing.tcl scripts/model_ocv.py $(VIEWS_TIMER)
	@mkdir -p $(VIEWS_LOG) $(VIEWS_OCV)
	LMQ_IN=$< LMQ_SPEF=$(VIEWS_SPEF) LMQ_MODE=$(word 1,$(subst _, ,$*)) \
		CORNER=$(call VIEWS_CORNER,$(word 2,$(subst _, ,$*))) LMQ_NO_DRIVERS=1 LMQ_LIB=$(VIEWS_OCV)/lmq_$*_no_ocv.lib \
		LMQ_ARCS=$(VIEWS_OCV)/lmq_$*.tsv $(FLOW_STAGE) flow/views_timing.tcl > $(VIEWS_LOG)/lib_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_LOG)/lib_$*.log; exit 1; }
	python3 scripts/model_ocv.py --model $(VIEWS_OCV)/lmq_$*_no_ocv.lib --figures $(VIEWS_OCV)/lmq_$*.tsv \
		--constraints constraints/environment.tcl --out $@.new > $(VIEWS_LOG)/ocv_$*.log 2>&1 \
		|| { tail -5 $(VIEWS_LOG)/ocv_$*.log; exit 1; }
	mv $@.new $@

# MODEL AGAINST BLOCK
# The block's figures take a timer session a corner. The comparison runs every time, so that a miss is never
# hidden behind a table written earlier.
$(VIEWS_DIR)/model_check/%.tsv: $(FLOW_FINAL_ODB) scripts/model_check.tcl $(VIEWS_TIMER)
	@mkdir -p $(dir $@)
	LMQ_IN=$< LMQ_SPEF=$(VIEWS_SPEF) LMQ_MODE=func CORNER=$(call VIEWS_CORNER,$*) LMQ_FIGURES=$@.new \
		LMQ_REPORT=$(dir $@)$*.rpt $(FLOW_STAGE) scripts/model_check.tcl > $(dir $@)$*.log 2>&1 \
		|| { tail -20 $(dir $@)$*.log; exit 1; }
	mv $@.new $@
MODEL_CHECK = python3 scripts/model_check.py --figures $(VIEWS_FIGURES) --sdc $(VIEWS_DIR)/lmq_func.sdc
model-check: $(VIEWS_FIGURES) $(VIEWS_DIR)/lmq_func_SS.lib $(VIEWS_DIR)/lmq_func_FF.lib $(VIEWS_DIR)/lmq_func.sdc
	$(MODEL_CHECK) --lib SS=$(VIEWS_DIR)/lmq_func_SS.lib FF=$(VIEWS_DIR)/lmq_func_FF.lib --out $(VIEWS_DIR)/model_check.txt

# In a copy of the slow model, ld_valid's setup is moved 200 ps later and its hold asks 20 ps less.
model-check-test:
	@mkdir -p $(CHECK_DIR)/model_test
	python3 tests/cases/views_damage.py model $(VIEWS_DIR)/lmq_func_SS.lib $(CHECK_DIR)/model_test/lmq_func_SS.lib
	$(call check_fails,model_check,$(MODEL_CHECK) --lib SS=$(CHECK_DIR)/model_test/lmq_func_SS.lib \
		FF=$(VIEWS_DIR)/lmq_func_FF.lib --out $(CHECK_DIR)/model_test/model_check.txt,$(CHECK_DIR)/model_test.log,\
		'SS ld_valid setup pessimistic' 'SS ld_valid hold optimistic')

# RULE-CHECK RESULTS
# Gathered as they stand: the sign-off command's report and rule checks, the router's violations of the block's
# route and of each ECO route that the final database went through, and the own scripts' logs. They exist only
# after make signoff, and a missing one stops the hand-off.
VIEWS_SIGNOFF ?= build/signoff/lmq
VIEWS_SIGNOFF_FILES := report.json drc/violations.txt routing/violations.txt
VIEWS_ROUTE_REPORTS := $(addprefix $(FLOW_DIR)/reports/,5_2_route_drc.rpt $(if $(filter eco eco_2,$(FLOW_FINAL_FROM)),5_eco_drc.rpt) \
	$(if $(filter eco_2,$(FLOW_FINAL_FROM)),5_eco_2_drc.rpt))
VIEWS_CHECK_LOGS := $(addprefix $(CHECK_DIR)/,$(addsuffix .log,check_scan check_reset_x check_rules check_clock check_cells \
	check_spacing check_views))
views-reports:
	@for file in $(addprefix $(VIEWS_SIGNOFF)/,$(VIEWS_SIGNOFF_FILES)) $(VIEWS_ROUTE_REPORTS) \
		$(VIEWS_CHECK_LOGS); do test -f $$file || { echo "views: $$file is missing"; exit 1; }; done
	rm -rf $(VIEWS_DIR)/reports
	mkdir -p $(VIEWS_DIR)/reports/signoff/drc $(VIEWS_DIR)/reports/signoff/routing $(VIEWS_DIR)/reports/checks
	for file in $(VIEWS_SIGNOFF_FILES); do cp $(VIEWS_SIGNOFF)/$$file $(VIEWS_DIR)/reports/signoff/$$file; done
	cp $(VIEWS_ROUTE_REPORTS) $(VIEWS_DIR)/reports/
	cp $(CHECK_DIR)/*.log $(VIEWS_DIR)/reports/checks/

# CHECK OF THE VIEWS
CHECK_VIEWS = python3 scripts/check_views.py
check-views:
	$(call check_run,check_views,$(CHECK_VIEWS) $(VIEWS_DIR))

# A copy of the views loses a pin and fills a reserved slot in its LEF, puts an obstruction in the notch and
# loses a pin of the fast model.
check-views-test:
	python3 tests/cases/views_damage.py views $(VIEWS_DIR) $(CHECK_DIR)/views_test
	$(call check_fails,check_views,$(CHECK_VIEWS) $(CHECK_DIR)/views_test,$(CHECK_DIR)/views_test.log,\
		'LEF lacks ld_valid' 'reserved M6 track at 3.216 um' 'notch' 'lmq_func_FF.lib lacks drain_data\[0\]')
