# The spare-cell check (release 2.1) on a stage's database, its broken input, and the hand-off's spare-cell map.
SPARE_STAGE ?= fill
SPARE_MAP ?= $(BUILD)/views/ofe_top_spares.csv
# a change's mapping (eco2/mapping.txt), whose joined spares are then the only ones in use; empty for none
SPARE_MAPPING ?=
SPARE_SCRIPTS := scripts/spare_check.tcl flow/spare_settings.tcl flow/spare_procs.tcl flow/scan_procs.tcl

.PHONY: spare-check spare-check-bad spare-map

spare-check:
	@$(OWN_CHECK) spare_check_$(SPARE_STAGE) $(BUILD)/logs/checks/spare_check_$(SPARE_STAGE).log \
	  env STAGE=$(SPARE_STAGE) SPARE_MAPPING=$(SPARE_MAPPING) $(LAYOUT) scripts/spare_check.tcl

# Each case breaks a copy of the layout in the check's own session; the check has to fail, and say why. A
# case with a mapping.txt runs with that mapping, and the others with none.
spare-check-bad:
	@mkdir -p $(BUILD)/logs/checks_bad
	@for case in tests/cases/spare_check_bad/*/; do \
	  name=$$(basename $$case); log=$(BUILD)/logs/checks_bad/spare_$$name.log; \
	  mapping=$$(if [ -f $${case}mapping.txt ]; then echo $${case}mapping.txt; fi); \
	  $(EXPECT_FAILURE) $$log $$case/expected \
	    env STAGE=$(SPARE_STAGE) CHECK_CASE=$$case SPARE_MAPPING=$$mapping $(LAYOUT) scripts/spare_check.tcl || exit 1; \
	done

# instance, cell type, location, region, clock and chain of every spare, and with a mapping its use, written by
# the check's script
spare-map:
	@mkdir -p $(dir $(SPARE_MAP))
	$(call run_logged,spare_map,env STAGE=fill SPARE_MAP=$(SPARE_MAP) SPARE_MAPPING=$(SPARE_MAPPING) $(LAYOUT) scripts/spare_check.tcl)
