TOP := ofe_top
BUILD := build/$(TOP)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
export FLOW_HOME

include tools/tools.mk

RTL_FILES := rtl/ofe_pkg.sv $(filter-out rtl/ofe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/common.tcl
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

.DEFAULT_GOAL := help
.PHONY: help synth spares synth-constraints synth-constraints-bad floorplan place ci function-checks picture ci-flow equivalence early floorplan-check floorplan-check-bad flow-check-bad \
  image reports depth-counts validate validate-all FORCE
.DELETE_ON_ERROR:

help:
	@echo "Targets:"
	@echo "  synth                synthesis of $(TOP) into $(BUILD)/synth.v"
	@echo "  synth-constraints    the synthesis log holds no constraint line that synthesis could not apply"
	@echo "  synth-constraints-bad  the same on a constraint that names nothing, which must fail"
	@echo "  floorplan            outline, macros, pins, guides and power grid ($(BUILD)/pdn.odb)"
	@echo "  place                scan, global placement, chains and detailed placement ($(BUILD)/placed.def)"
	@echo "  ci-flow              synthesis through global placement and stitching, with the flow's checks"
	@echo "  equivalence          the CI flow's last netlist against the RTL, scan enable held low"
	@echo "  early                sign-off's early checks on the placed DEF"
	@echo "  floorplan-check      the placed design against the floorplan and scan targets"
	@echo "  floorplan-check-bad  the same check on a broken layout, which must fail"
	@echo "  flow-check-bad       the flow's check on broken constraints and layout, which must fail"
	@echo "  image                pictures of the placed design ($(BUILD)/placed.png, placed_units.png)"
	@echo "  reports              worst paths by clock and where each unit landed ($(BUILD)/reports)"
	@echo "  depth-counts         cell counts at each egress FIFO depth from 4 to 8"
	@echo "  validate             sign-off's reading of $(SIGNOFF_CONFIG)"
	@echo "  cts .. fill, final, gds  the stages after placement (mk/backend.mk); release 2.4 adds hold and schedule"
	@echo "  verdict-window       hold buffers on vd_* paths near the worst vd_* setup slack, for the run records"
	@echo "  views-r10            release 1.0's hand-off views in $(BUILD)/views; views-read reads each once, views-read-bad must fail"
	@echo "  checks, checks-bad   the own checks on the routed layout, and on their broken inputs"
	@echo "  skew-table RUN=name  the measured skew schedule in doc/skew_schedule.rst, from make checks"
	@echo "  formal, formal-bad   the SBY proofs and covers, and the proofs on broken copies, which must fail"
	@echo "  views-compare        the timing models against flat timing; views-compare-bad must fail"
	@echo "  eco-src              ECO 1: the patched copy of the sources (mk/eco.mk); its layout on release 1.0's"
	@echo "                       routed database is no longer built (eco/release11.mk, at commit 13ce53f)"
	@echo "  eco-function-checks  sign-off's function checks on the patched copy"
	@echo "  signoff-r10          every stage to the GDS and views, then sign-off and every own check, for release 1.0"
	@echo "  r2-TARGET            any target above on the release 2.0 build, $(R2_BUILD) (mk/release2.mk)"
	@echo "  release2, views-r20  release 2.0 to the GDS, and its hand-off views for both grades"
	@echo "  r2-own-checks        every own check on the release 2.0 database"
	@echo "  signoff-r20          release 2.0 from the RTL, sign-off of both grades and every own check"
	@echo "  r21-TARGET           any target above on the release 2.1 build, $(R21_BUILD) (mk/release21.mk)"
	@echo "  spares, spare-check  the spare-cell fabric before global placement, and its check (mk/spares.mk)"
	@echo "  release21, views-r21 release 2.1 to the GDS, and its hand-off views and spare-cell map for both grades"
	@echo "  r21-function-checks  sign-off's function checks on release 2.1's sources at the fast grade"
	@echo "  r21-own-checks       every own check on the release 2.1 database"
	@echo "  signoff-r21          release 2.1 from the RTL, sign-off of both grades and every own check"
	@echo "  eco2-src             ECO 2: the patched copy of the sources (mk/eco2.mk); its metal-only layout is"
	@echo "                       no longer built (eco2/release22.mk, at commit 13ce53f)"
	@echo "  eco3-src             release 2.3: the patched copy of the sources (mk/release23.mk); its layout and"
	@echo "                       sign-off are no longer built (eco3/release23.mk, at commit 536fe7e)"
	@echo "  eco3-bench-r22       release 2.3's bench on release 2.2's RTL, where its template access checks must fail"
	@echo "  eco3-fifo-reset-r22  the FIFO reset case with a late pointer register on release 2.2's FIFO, which must fail"
	@echo "  eco4-src             release 2.4: the patched copy of the sources (mk/release24.mk)"
	@echo "  r24-TARGET           any target above on the release 2.4 build, $(R24_BUILD)"
	@echo "  release24, views     release 2.4 to the GDS, and its views and spare-cell map for both grades"
	@echo "  eco4-bench           release 2.4's bench runs; eco4-bench-depth at FIFO depths 7 and 8"
	@echo "  eco4-bench-r23       the runs new in release 2.4 on release 2.3's RTL, where they must fail (-depth: at 8)"
	@echo "  r24-fifo-reset       the FIFO reset case with a late pointer register, at every depth and both clocks"
	@echo "  r24-own-checks       every own check on the release 2.4 database and sources"
	@echo "  signoff              release 2.4 from the RTL, sign-off of both grades and every own check"
	@echo "  ci                   the README's test command: the steps that CI runs"
	@echo "Variables: THREADS=$(THREADS) (threads of each tool run)"

# A stage is redone when the content of its inputs changes: each stamp holds their checksums and the command,
# and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_logged
	@mkdir -p $(BUILD)/logs
	@echo "$(1)"
	@$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; rm -f $@; exit 1; }
endef

# synthesis
SYNTH_INPUTS := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/settings.tcl

$(BUILD)/stamps/synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTHESIZE))

$(BUILD)/synth.v: $(BUILD)/stamps/synth
	$(call run_logged,synth,$(SYNTHESIZE) $(BUILD) constraints/func.sdc $(RTL_FILES))
	@grep -E 'FLOW-040' $(BUILD)/logs/synth.log || true

synth: $(BUILD)/synth.v

# Synthesis only warns about a constraint line that it cannot apply, so its log is read for them.
synth-constraints: $(BUILD)/synth.v
	$(SYNTH_LOG_CHECK) $(BUILD)/logs/synth.log

# a copy of the constraints with one line that names nothing in the synthesized netlist
SYNTH_BAD := $(BUILD)/synth_bad
synth-constraints-bad: $(SYNTH_INPUTS)
	@rm -rf $(SYNTH_BAD) && mkdir -p $(SYNTH_BAD)/constraints
	@cp $(CONSTRAINTS) $(SYNTH_BAD)/constraints/
	@cat tests/cases/synth_constraints_bad/extra.sdc >> $(SYNTH_BAD)/constraints/crossings.sdc
	-@$(SYNTHESIZE) $(SYNTH_BAD) $(SYNTH_BAD)/constraints/func.sdc $(RTL_FILES) > $(SYNTH_BAD)/synth.log 2>&1
	$(EXPECT_FAILURE) $(SYNTH_BAD)/check.log tests/cases/synth_constraints_bad/expected \
	  $(SYNTH_LOG_CHECK) $(SYNTH_BAD)/synth.log

# layout stages, each a script of its own that saves a database
# Release 2.1 (SPARES=1) lays out its spare-cell fabric between scan insertion and global placement.
STAGES := floorplan pdn scan_insert $(if $(filter 1,$(SPARES)),spares) place_global scan_stitch place_detail
floorplan_INPUTS := $(BUILD)/synth.v flow/floorplan.tcl flow/geometry.tcl flow/regions.tcl flow/pins.tcl
pdn_INPUTS := $(BUILD)/floorplan.odb flow/pdn.tcl flow/geometry.tcl
scan_insert_INPUTS := $(BUILD)/pdn.odb flow/scan_insert.tcl flow/scan_procs.tcl
spares_INPUTS := $(BUILD)/scan_insert.odb flow/spares.tcl flow/spare_settings.tcl flow/spare_procs.tcl flow/scan_procs.tcl \
  flow/geometry.tcl
place_global_INPUTS := $(BUILD)/$(if $(filter 1,$(SPARES)),spares,scan_insert).odb flow/place_global.tcl
scan_stitch_INPUTS := $(BUILD)/place_global.odb flow/scan_stitch.tcl flow/scan_procs.tcl
place_detail_INPUTS := $(BUILD)/scan_stitch.odb flow/place_detail.tcl

define layout_stage
$(BUILD)/stamps/$(1): $$($(1)_INPUTS) $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	$$(call stamp,$$($(1)_INPUTS) $(FLOW_COMMON) $(CONSTRAINTS),$$(LAYOUT))

$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1)
	$$(call run_logged,$(1),$$(LAYOUT) flow/$(1).tcl)
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

floorplan: $(BUILD)/pdn.odb

place: $(BUILD)/place_detail.odb

# release 2.1's spare-cell fabric, before global placement
spares: $(BUILD)/spares.odb

# checks of the flow: constraints that match nothing, unconstrained endpoints, macros and supplies
$(BUILD)/checks/flow_%: $(BUILD)/%.odb flow/check_flow.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	$(call run_logged,check_flow_$*_func,STAGE=$* MODE=func $(LAYOUT) flow/check_flow.tcl)
	$(call run_logged,check_flow_$*_shift,STAGE=$* MODE=shift $(LAYOUT) flow/check_flow.tcl)
	@touch $@

ci-flow: $(BUILD)/checks/flow_scan_stitch
	@echo "ci-flow: synthesis through stitched global placement passes its checks"

# the stage that the floorplan check reads; a metal-only ECO has no placement of its own, so it names fill
FLOORPLAN_STAGE ?= place_detail

floorplan-check: $(BUILD)/$(FLOORPLAN_STAGE).odb
	$(call run_logged,check_floorplan,STAGE=$(FLOORPLAN_STAGE) $(LAYOUT) flow/check_floorplan.tcl)
	@tail -1 $(BUILD)/logs/check_floorplan.log

# Each bad case breaks a copy of the layout in the check's own session; the check has to fail, and say why.
FLOORPLAN_BAD_CASES := floorplan_bad_layout floorplan_bad_scan
floorplan-check-bad: $(BUILD)/$(FLOORPLAN_STAGE).odb
	@mkdir -p $(BUILD)/logs
	@for name in $(FLOORPLAN_BAD_CASES); do \
	  log=$(BUILD)/logs/check_$$name.log; \
	  if STAGE=$(FLOORPLAN_STAGE) CHECK_CASE=tests/cases/$$name $(LAYOUT) flow/check_floorplan.tcl > $$log 2>&1; then \
	    echo "floorplan-check-bad: the check passed $$name"; exit 1; fi; \
	  while read -r expected; do \
	    grep -q "FAIL: .*$$expected" $$log || { echo "floorplan-check-bad: $$name has no failure on '$$expected'"; exit 1; }; \
	  done < tests/cases/$$name/expected; \
	  echo "floorplan-check-bad: $$name fails as expected"; \
	done

flow-check-bad: $(BUILD)/scan_stitch.odb
	@mkdir -p $(BUILD)/logs
	@if STAGE=scan_stitch MODE=func CHECK_CASE=tests/cases/floorplan_bad_flow $(LAYOUT) flow/check_flow.tcl \
	    > $(BUILD)/logs/check_flow_bad.log 2>&1; then \
	  echo "flow-check-bad: the check passed broken constraints"; exit 1; fi
	@while read -r expected; do \
	  grep -q "FAIL: .*$$expected" $(BUILD)/logs/check_flow_bad.log || \
	    { echo "flow-check-bad: no failure on '$$expected'"; exit 1; }; done < tests/cases/floorplan_bad_flow/expected
	@echo "flow-check-bad: the broken case fails as expected"

# equivalence of the stitched netlist with the RTL
equivalence: $(BUILD)/checks/flow_scan_stitch
	$(call run_logged,equivalence,tools/equivalence.sh $(BUILD) $(TOP) $(RTL_FILES))
	@tail -3 $(BUILD)/logs/equivalence.log

early: $(BUILD)/place_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

validate:
	signoff validate $(SIGNOFF_CONFIG)

# every sign-off configuration of the project
validate-all:
	@for config in $(filter-out %.limits.toml,$(wildcard signoff/*.toml)); do \
	  echo "$$config"; signoff validate $$config || exit 1; done

image: $(BUILD)/place_detail.odb
	$(PYTHON_EXE) flow/image.py $(BUILD)/placed.def $(BUILD)/placed.png
	$(PYTHON_EXE) flow/image.py $(BUILD)/placed.def $(BUILD)/placed_units.png units

reports: $(BUILD)/place_detail.odb
	$(call run_logged,report_paths,STAGE=place_detail $(LAYOUT) flow/report_paths.tcl)
	$(call run_logged,unit_report,STAGE=place_detail $(LAYOUT) flow/unit_report.tcl)
	@cat $(BUILD)/reports/place_summary.rpt

# cell counts at each FIFO depth, from copies of the RTL
DEPTHS := 4 5 6 7 8
depth-counts: $(foreach depth,$(DEPTHS),$(BUILD)/depth/$(depth)/synth.v)
	@for depth in $(DEPTHS); do printf "depth %s: " $$depth; grep -h '^cells\|^registers\|^area' \
	  $(BUILD)/depth/$$depth/results.rpt | tr '\n' ' '; echo; done

$(BUILD)/depth/%/synth.v: $(SYNTH_INPUTS)
	@mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	sed -i 's/EGRESS_FIFO_DEPTH = [0-9]*/EGRESS_FIFO_DEPTH = $*/' $(@D)/rtl/ofe_pkg.sv
	$(SYNTHESIZE) $(@D) constraints/func.sdc $(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) > $(@D)/synth.log 2>&1

# the function checks of sign-off that need only the sources
function-checks:
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out build/signoff-function -j $(THREADS)

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The README's test command. Every step runs even after a failure, and the closing line counts them.
# Release 2.3's sources are checked on their patched copy and its flow is run through placement; the clock
# tree, routing and sign-off of the layout are left to make signoff.
CI_STEPS := validate-all r24-function-checks eco4-bench-r23 eco4-bench-r23-depth eco4-bench-depth eco3-bench-r22 \
  r24-fifo-reset eco3-fifo-reset-r22 r24-fifo-test r24-synth-constraints r24-synth-constraints-bad r24-ci-flow \
  r24-flow-check-bad r24-place r24-floorplan-check r24-floorplan-check-bad r24-spare-check r24-spare-check-bad r24-early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: make $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:

-include mk/*.mk

# the README's picture, drawn from the routed DEF
picture: $(BUILD)/final.def
	$(PYTHON_EXE) flow/image.py $(BUILD)/final.def doc/layout.png 760
