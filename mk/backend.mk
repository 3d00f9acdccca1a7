BACKEND_COMMON := flow/backend_settings.tcl flow/corners.tcl $(wildcard flow/settings_*.tcl)
CORNERS := slow fast
MODES := func shift
OWN_CHECK := scripts/own_check.sh
EXPECT_FAILURE := scripts/expect_failure.sh
CHECK_PYTHON ?= python3

.PHONY: cts repair route eco hold schedule fill final gds views views-r10 views-read views-read-bad skew-table checks checks-bad signoff-r10 routed-reports verdict-window

# stages after placement, each a database of its own; the layout variants named here time hold with the
# fast corner alone after the ECO (flow/hold.tcl), then move the divider gate's clock by a clock ECO
# (flow/schedule.tcl), and their settings fill from that stage
FAST_HOLD_VARIANTS := r24
FILL_FROM := $(if $(filter $(FAST_HOLD_VARIANTS),$(LAYOUT_VARIANT)),schedule,eco)
BACKEND_STAGES := cts repair route eco $(if $(filter schedule,$(FILL_FROM)),hold schedule) fill
cts_INPUTS := $(BUILD)/place_detail.odb flow/cts.tcl flow/clock_procs.tcl signoff/skew_schedule.tcl $(BACKEND_COMMON)
repair_INPUTS := $(BUILD)/cts.odb flow/repair.tcl flow/verdict_procs.tcl $(BACKEND_COMMON)
route_INPUTS := $(BUILD)/repair.odb flow/route.tcl $(BACKEND_COMMON)
eco_INPUTS := $(BUILD)/route.odb flow/eco.tcl flow/eco_procs.tcl flow/verdict_procs.tcl $(BACKEND_COMMON)
hold_INPUTS := $(BUILD)/eco.odb flow/hold.tcl flow/eco_procs.tcl flow/verdict_procs.tcl $(BACKEND_COMMON)
schedule_INPUTS := $(BUILD)/hold.odb flow/schedule.tcl flow/eco_procs.tcl flow/clock_procs.tcl signoff/skew_schedule.tcl $(BACKEND_COMMON)
fill_INPUTS := $(BUILD)/$(FILL_FROM).odb flow/fill.tcl $(BACKEND_COMMON)
$(foreach stage,$(BACKEND_STAGES),$(eval $(call layout_stage,$(stage))))

cts: $(BUILD)/cts.odb
repair: $(BUILD)/repair.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
hold: $(BUILD)/hold.odb
schedule: $(BUILD)/schedule.odb
fill: $(BUILD)/fill.odb

# hand-off: DEF, netlists and parasitics, then the GDS
FINAL_FILES := $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_pg.v $(BUILD)/ofe_top.spef

$(BUILD)/final.def: $(BUILD)/fill.odb flow/final.tcl flow/eco_procs.tcl $(FLOW_COMMON)
	$(call run_logged,final,$(LAYOUT) flow/final.tcl)

$(filter-out $(BUILD)/final.def,$(FINAL_FILES)): $(BUILD)/final.def

final: $(FINAL_FILES)

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(call run_logged,gds,$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@)

gds: $(BUILD)/final.gds

# Hand-off views in one folder. The timing model and the constraints of each mode and corner are written in
# a session of their own, and the rest are links to the final files.
VIEW_DIR := $(BUILD)/views
SCENES := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
LINKED_VIEWS := $(VIEW_DIR)/ofe_top.gds $(VIEW_DIR)/ofe_top.v $(VIEW_DIR)/ofe_top_pg.v $(VIEW_DIR)/ofe_top.spef
VIEWS := $(LINKED_VIEWS) $(VIEW_DIR)/ofe_top.lef \
  $(foreach scene,$(SCENES),$(VIEW_DIR)/ofe_top_$(scene).lib $(VIEW_DIR)/ofe_top_$(scene).sdc)

# The measured skew schedule goes with the views of a layout that runs/ names (LAYOUT_NAME). It comes from the
# clock-tree check of the functional mode at SS and FF, whose pass or fail is the own checks' business.
ifneq ($(LAYOUT_NAME),)
VIEWS += $(VIEW_DIR)/skew_schedule.rst
$(VIEW_DIR)/skew_schedule.rst: $(BUILD)/fill.odb $(BUILD)/ofe_top.spef scripts/clock_tree.tcl scripts/skew_table.py
	@mkdir -p $(@D) $(BUILD)/logs
	@for corner in $(CORNERS); do \
	  rm -f $(BUILD)/reports/clock_tree_func_$$corner.tsv; \
	  env STAGE=fill CORNER=$$corner MODE=func $(LAYOUT) scripts/clock_tree.tcl > $(BUILD)/logs/skew_schedule_$$corner.log 2>&1 \
	    || test -s $(BUILD)/reports/clock_tree_func_$$corner.tsv \
	    || { echo "skew schedule: no clock-tree table at $$corner (see $(BUILD)/logs/skew_schedule_$$corner.log)"; exit 1; }; \
	done
	$(CHECK_PYTHON) scripts/skew_table.py $(LAYOUT_NAME) $(BUILD)/reports/clock_tree_func_slow.tsv \
	  $(BUILD)/reports/clock_tree_func_fast.tsv $@
endif

OPENROAD ?= openroad -no_splash -threads $(THREADS)
STA ?= sta -no_splash -threads $(THREADS)
scene_of = MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1)))

$(VIEW_DIR)/ofe_top_%.lib: $(BUILD)/fill.odb $(BUILD)/ofe_top.spef flow/views.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	$(call run_logged,views_$*,$(call scene_of,$*) $(LAYOUT) flow/views.tcl)

$(VIEW_DIR)/ofe_top_%.sdc: $(BUILD)/fill.odb $(BUILD)/ofe_top.spef flow/handoff_sdc.tcl flow/backend_settings.tcl \
    $(CONSTRAINTS) $(FLOW_COMMON)
	$(call run_logged,handoff_sdc_$*,$(call scene_of,$*) $(LAYOUT) flow/handoff_sdc.tcl)

$(VIEW_DIR)/ofe_top.lef: $(BUILD)/fill.odb flow/abstract.tcl $(FLOW_COMMON)
	$(call run_logged,abstract,$(LAYOUT) flow/abstract.tcl)

$(VIEW_DIR)/ofe_top.gds: $(BUILD)/final.gds
$(VIEW_DIR)/ofe_top.v: $(BUILD)/final.v
$(VIEW_DIR)/ofe_top_pg.v: $(BUILD)/final_pg.v
$(VIEW_DIR)/ofe_top.spef: $(BUILD)/ofe_top.spef
$(LINKED_VIEWS):
	@mkdir -p $(@D)
	@ln -f $< $@ 2>/dev/null || cp $< $@

# At the project's root the views of release 1.0 are views-r10, and views builds release 2.0's (mk/release2.mk).
ifeq ($(BUILD),build/$(TOP))
views-r10: $(VIEWS)
else
views: $(VIEWS)
endif

# Each view read once by the tool that chip integration uses, and a record of the reads. Every read runs even
# after a failure; the record fails on a read that failed, found nothing or warned.
READ_DIR := $(VIEW_DIR)/read
VIEW_READS := abstract gds netlist_pg $(foreach scene,$(SCENES),timing_$(scene) model_$(scene))
views-read: $(VIEWS)
	@rm -rf $(READ_DIR) && mkdir -p $(READ_DIR) $(BUILD)/reports
	-@THREADS=$(THREADS) BUILD_DIR=$(BUILD) $(OPENROAD) -exit flow/read_abstract.tcl > $(READ_DIR)/abstract.log 2>&1
	-@$(PYTHON_EXE) flow/read_gds.py $(VIEW_DIR)/ofe_top.gds $(READ_DIR) > $(READ_DIR)/gds.log 2>&1
	-@THREADS=$(THREADS) BUILD_DIR=$(BUILD) $(OPENROAD) -exit flow/read_netlist_pg.tcl > $(READ_DIR)/netlist_pg.log 2>&1
	-@for scene in $(SCENES); do \
	  mode=$${scene%_*}; corner=$${scene#*_}; \
	  BUILD_DIR=$(BUILD) MODE=$$mode CORNER=$$corner $(STA) -exit flow/read_timing.tcl > $(READ_DIR)/timing_$$scene.log 2>&1; \
	  BUILD_DIR=$(BUILD) MODE=$$mode CORNER=$$corner $(STA) -exit flow/read_model.tcl > $(READ_DIR)/model_$$scene.log 2>&1; \
	done
	$(CHECK_PYTHON) scripts/views_record.py $(VIEW_DIR) $(BUILD)/reports/views_read.rpt $(VIEW_READS)

# The reads on broken views under tests/cases, where each must fail: an abstract cut short, constraints that
# source an installed file, and a record with no read behind it.
views-read-bad: $(VIEW_DIR)/ofe_top.v
	$(EXPECT_FAILURE) $(BAD)/views_truncated_lef.log tests/cases/views_bad/truncated_lef.expected \
	  env THREADS=$(THREADS) BUILD_DIR=$(BUILD) VIEW_LEF=tests/cases/views_bad/truncated.lef RECORD_DIR=$(BAD)/views \
	  $(OPENROAD) -exit flow/read_abstract.tcl
	$(EXPECT_FAILURE) $(BAD)/views_sourcing_sdc.log tests/cases/views_bad/sourcing_sdc.expected \
	  env BUILD_DIR=$(BUILD) MODE=func CORNER=slow VIEW_SDC=tests/cases/views_bad/sourcing.sdc RECORD_DIR=$(BAD)/views \
	  $(STA) -exit flow/read_timing.tcl
	$(EXPECT_FAILURE) $(BAD)/views_no_reads.log tests/cases/views_bad/no_reads.expected \
	  $(CHECK_PYTHON) scripts/views_record.py tests/cases/views_bad $(BAD)/views_read.rpt abstract

# The measured skew schedule in doc/, from the clock-tree check's tables of the functional mode (make checks).
# RUN names the run whose layout and checks they are.
skew-table:
	@test -n "$(RUN)" || { echo "skew-table: name the run, as in RUN=signoff-l6"; exit 1; }
	$(CHECK_PYTHON) scripts/skew_table.py $(RUN) $(BUILD)/reports/clock_tree_func_slow.tsv \
	  $(BUILD)/reports/clock_tree_func_fast.tsv doc/skew_schedule.rst

# worst endpoints of each clock on the routed layout's extraction, for the run records
routed-reports: $(BUILD)/eco.odb
	$(call run_logged,report_routed,$(LAYOUT) flow/report_routed.tcl)

# the verdict window on the final layout, for the run records
verdict-window: $(BUILD)/fill.odb $(BUILD)/ofe_top.spef scripts/verdict_window.tcl
	$(call run_logged,verdict_window,$(LAYOUT) scripts/verdict_window.tcl)

# own checks on the routed layout, one corner a session
CHECK_LOGS := $(BUILD)/logs/checks
CLOCK_CHECKS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),clock_tree_$(mode)_$(corner)))

checks: $(BUILD)/final.def $(BUILD)/floorplan.odb
	@status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  $(OWN_CHECK) clock_tree_$${mode}_$$corner $(CHECK_LOGS)/clock_tree_$${mode}_$$corner.log \
	    env STAGE=fill CORNER=$$corner MODE=$$mode $(LAYOUT) scripts/clock_tree.tcl || status=1; \
	done; done; \
	$(OWN_CHECK) hold_buffers $(CHECK_LOGS)/hold_buffers.log $(CHECK_PYTHON) scripts/hold_buffers.py $(BUILD)/final.def || status=1; \
	$(OWN_CHECK) slvt_share $(CHECK_LOGS)/slvt_share.log $(CHECK_PYTHON) scripts/slvt_share.py $(BUILD)/final.def || status=1; \
	$(OWN_CHECK) utilization $(CHECK_LOGS)/utilization.log env STAGE=floorplan $(LAYOUT) scripts/utilization.tcl || status=1; \
	exit $$status

# each own check on its broken input under tests/cases, where it must fail
BAD := $(BUILD)/logs/checks_bad
checks-bad: $(BUILD)/final.def $(BUILD)/floorplan.odb
	$(EXPECT_FAILURE) $(BAD)/clock_tree.log tests/cases/clock_tree_bad/expected \
	  env STAGE=fill CORNER=slow MODE=func CHECK_CASE=tests/cases/clock_tree_bad $(LAYOUT) scripts/clock_tree.tcl
	@for case in tests/cases/hold_buffers_bad/*.def; do \
	  $(EXPECT_FAILURE) $(BAD)/hold_buffers_$$(basename $$case .def).log $${case%.def}.expected \
	    $(CHECK_PYTHON) scripts/hold_buffers.py $$case || exit 1; done
	@for case in tests/cases/slvt_share_bad/*.def; do \
	  $(EXPECT_FAILURE) $(BAD)/slvt_share_$$(basename $$case .def).log $${case%.def}.expected \
	    $(CHECK_PYTHON) scripts/slvt_share.py $$case || exit 1; done
	$(EXPECT_FAILURE) $(BAD)/utilization.log tests/cases/utilization_bad/expected \
	  env STAGE=floorplan CHECK_CASE=tests/cases/utilization_bad $(LAYOUT) scripts/utilization.tcl

# Release 1.0: every stage from the RTL to the GDS, then sign-off and the own checks. Sign-off's open items
# and the own checks' rows in signoff/pending do not fail it, anything else does.
signoff-r10: $(BUILD)/final.gds $(VIEWS)
	@status=0; \
	signoff run signoff/$(TOP).toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-bad || status=1; \
	$(MAKE) --no-print-directory views-read || status=1; \
	$(MAKE) --no-print-directory views-read-bad || status=1; \
	$(OWN_CHECK) views_compare $(BUILD)/logs/views_compare.log $(MAKE) --no-print-directory views-compare || status=1; \
	$(MAKE) --no-print-directory views-compare-bad || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	$(MAKE) --no-print-directory formal-bad || status=1; \
	$(MAKE) --no-print-directory fifo-test || status=1; \
	exit $$status
