BACKEND_COMMON := flow/backend_settings.tcl flow/corners.tcl
CORNERS := slow fast
MODES := func shift
OWN_CHECK := scripts/own_check.sh
EXPECT_FAILURE := scripts/expect_failure.sh
CHECK_PYTHON ?= python3

.PHONY: cts repair route eco fill final gds views checks checks-bad signoff routed-reports

# stages after placement, each a database of its own
BACKEND_STAGES := cts repair route eco fill
cts_INPUTS := $(BUILD)/place_detail.odb flow/cts.tcl flow/clock_procs.tcl signoff/skew_schedule.tcl $(BACKEND_COMMON)
repair_INPUTS := $(BUILD)/cts.odb flow/repair.tcl $(BACKEND_COMMON)
route_INPUTS := $(BUILD)/repair.odb flow/route.tcl $(BACKEND_COMMON)
eco_INPUTS := $(BUILD)/route.odb flow/eco.tcl flow/eco_procs.tcl $(BACKEND_COMMON)
fill_INPUTS := $(BUILD)/eco.odb flow/fill.tcl $(BACKEND_COMMON)
$(foreach stage,$(BACKEND_STAGES),$(eval $(call layout_stage,$(stage))))

cts: $(BUILD)/cts.odb
repair: $(BUILD)/repair.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
fill: $(BUILD)/fill.odb

# hand-off: DEF, netlist, abstract and parasitics, then the GDS
FINAL_FILES := $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/ofe_top.lef $(BUILD)/ofe_top.spef

$(BUILD)/final.def: $(BUILD)/fill.odb flow/final.tcl flow/eco_procs.tcl $(FLOW_COMMON)
	$(call run_logged,final,$(LAYOUT) flow/final.tcl)

$(filter-out $(BUILD)/final.def,$(FINAL_FILES)): $(BUILD)/final.def

final: $(FINAL_FILES)

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(call run_logged,gds,$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@)

gds: $(BUILD)/final.gds

# timing views one corner a session, and both modes' constraints as resolved on the tree
VIEWS := $(foreach corner,$(CORNERS),$(BUILD)/views/ofe_top_$(corner).lib) \
  $(foreach mode,$(MODES),$(BUILD)/views/ofe_top_$(mode).sdc)

$(BUILD)/views/ofe_top_%.lib: $(BUILD)/ofe_top.spef flow/views.tcl $(CONSTRAINTS)
	$(call run_logged,views_$*,CORNER=$* $(LAYOUT) flow/views.tcl)

$(BUILD)/views/ofe_top_%.sdc: $(BUILD)/ofe_top.spef flow/handoff_sdc.tcl $(CONSTRAINTS)
	$(call run_logged,handoff_sdc_$*,MODE=$* $(LAYOUT) flow/handoff_sdc.tcl)

views: $(VIEWS)

# worst endpoints of each clock on the routed layout's extraction, for the run records
routed-reports: $(BUILD)/eco.odb
	$(call run_logged,report_routed,$(LAYOUT) flow/report_routed.tcl)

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

# Every stage from the RTL to the GDS, then sign-off and the own checks. Sign-off's open items and the own
# checks' rows in signoff/pending do not fail it, anything else does.
signoff: $(BUILD)/final.gds $(VIEWS)
	@status=0; \
	signoff run signoff/$(TOP).toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-bad || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	$(MAKE) --no-print-directory fifo-test || status=1; \
	exit $$status
