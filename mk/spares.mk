# The spare-cell check (release 2.1) on a stage's database, its broken input, and the hand-off's spare-cell map.
SPARE_STAGE ?= fill
SPARE_MAP ?= $(BUILD)/views/ofe_top_spares.csv
SPARE_SCRIPTS := scripts/spare_check.tcl flow/spare_settings.tcl flow/spare_procs.tcl flow/scan_procs.tcl

.PHONY: spare-check spare-check-bad spare-map

spare-check:
	@$(OWN_CHECK) spare_check_$(SPARE_STAGE) $(BUILD)/logs/checks/spare_check_$(SPARE_STAGE).log \
	  env STAGE=$(SPARE_STAGE) $(LAYOUT) scripts/spare_check.tcl

# Each case breaks a copy of the layout in the check's own session; the check has to fail, and say why.
spare-check-bad:
	@mkdir -p $(BUILD)/logs/checks_bad
	@for case in tests/cases/spare_check_bad/*/; do \
	  name=$$(basename $$case); log=$(BUILD)/logs/checks_bad/spare_$$name.log; \
	  $(EXPECT_FAILURE) $$log $$case/expected \
	    env STAGE=$(SPARE_STAGE) CHECK_CASE=$$case $(LAYOUT) scripts/spare_check.tcl || exit 1; \
	done

# instance, cell type, location, region, clock and chain of every spare, written by the check's script
spare-map:
	@mkdir -p $(dir $(SPARE_MAP))
	$(call run_logged,spare_map,env STAGE=fill SPARE_MAP=$(SPARE_MAP) $(LAYOUT) scripts/spare_check.tcl)
