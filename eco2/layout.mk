# Release 2.2 (ECO 2) may change only M1 to M7 and V1 to V6 of release 2.1's released layout, whose record is
# taken once from a build of the release commit.
RELEASE21_COMMIT := 42edf48
ECO2_SUMS ?= eco2/release21_layout.sums
ECO2_START_BUILD ?= build/ofe_top_r21
ECO2_START_DEF ?= $(ECO2_START_BUILD)/final.def
ECO2_START_GDS ?= $(ECO2_START_BUILD)/final.gds
ECO2_R22_BUILD ?= build/ofe_top_r22
ECO2_R22_GDS ?= $(ECO2_R22_BUILD)/final.gds
ECO2_MASK_LIST ?= $(ECO2_R22_BUILD)/views/ofe_top_masks.csv
ECO2_LAYOUT_LOGS ?= $(ECO2_R22_BUILD)/logs
ECO2_MASK_CASES := tests/cases/eco2_masks_bad
LAYOUT_SUMS = $(PYTHON_EXE) scripts/layout_sums.py

.PHONY: eco2-sums r22-start-check r22-start-check-bad r22-masks r22-masks-bad

# A new record only: RELEASE21_BUILD names the build folder of a clean checkout of the release commit.
eco2-sums:
	@test -n "$(RELEASE21_BUILD)" || { echo "eco2-sums: name the release build, RELEASE21_BUILD=folder"; exit 1; }
	$(LAYOUT_SUMS) record --def $(RELEASE21_BUILD)/final.def --gds $(RELEASE21_BUILD)/final.gds \
	  --source "final.def and final.gds of release 2.1, built from a clean checkout of commit $(RELEASE21_COMMIT)" \
	  --out $(ECO2_SUMS)

# the start of the ECO against the record
r22-start-check:
	@mkdir -p $(ECO2_LAYOUT_LOGS)
	@$(LAYOUT_SUMS) check --record $(ECO2_SUMS) --def $(ECO2_START_DEF) --gds $(ECO2_START_GDS) \
	  > $(ECO2_LAYOUT_LOGS)/r22_start_check.log 2>&1; \
	  status=$$?; cat $(ECO2_LAYOUT_LOGS)/r22_start_check.log; exit $$status

# The same start against a copy of the record with the DEF's and V0's digests changed.
r22-start-check-bad:
	@$(EXPECT_FAILURE) $(ECO2_LAYOUT_LOGS)/r22_start_check_bad.log tests/cases/eco2_start_bad/expected \
	  $(LAYOUT_SUMS) check --record tests/cases/eco2_start_bad/release21_layout.sums \
	  --def $(ECO2_START_DEF) --gds $(ECO2_START_GDS)

# layer by layer against the record, written even when a layer outside M1 to M7 and V1 to V6 differs
r22-masks:
	@mkdir -p $(ECO2_LAYOUT_LOGS)
	@$(LAYOUT_SUMS) masks --record $(ECO2_SUMS) --gds $(ECO2_R22_GDS) --out $(ECO2_MASK_LIST) \
	  > $(ECO2_LAYOUT_LOGS)/r22_masks.log 2>&1; \
	  status=$$?; cat $(ECO2_LAYOUT_LOGS)/r22_masks.log; exit $$status

# A small layout, written by the case's script, is recorded and then compared with copies of itself: one that
# differs only in the order of cells and shapes and in a cell's name must show no change, one changed on M3
# and V2 must pass and show both, and one changed on M8 and V7 and one with a moved cell must fail.
ECO2_MASK_DIR = $(ECO2_LAYOUT_LOGS)/masks_bad
r22-masks-bad:
	@rm -rf $(ECO2_MASK_DIR) && mkdir -p $(ECO2_MASK_DIR)
	@$(CHECK_PYTHON) $(ECO2_MASK_CASES)/layouts.py $(ECO2_MASK_DIR)
	@$(LAYOUT_SUMS) record --gds $(ECO2_MASK_DIR)/base.txt --source "$(ECO2_MASK_CASES)/layouts.py, base.txt" \
	  --out $(ECO2_MASK_DIR)/base.sums > $(ECO2_MASK_DIR)/record.log 2>&1 || { cat $(ECO2_MASK_DIR)/record.log; exit 1; }
	@for name in reordered metal; do \
	  $(LAYOUT_SUMS) masks --record $(ECO2_MASK_DIR)/base.sums --gds $(ECO2_MASK_DIR)/$$name.txt \
	    --out $(ECO2_MASK_DIR)/$$name.csv > $(ECO2_MASK_DIR)/$$name.log 2>&1 || \
	    { echo "r22-masks-bad: the mask list refused $$name.txt"; cat $(ECO2_MASK_DIR)/$$name.log; exit 1; }; \
	done
	@test -s $(ECO2_MASK_DIR)/reordered.csv && ! grep -q ',yes,[a-z]*$$' $(ECO2_MASK_DIR)/reordered.csv || \
	  { echo "r22-masks-bad: a change in order alone shows as changed in $(ECO2_MASK_DIR)/reordered.csv"; exit 1; }
	@for layer in M3,30/0 V2,25/0; do \
	  grep -q "^$$layer,.*,yes,yes$$" $(ECO2_MASK_DIR)/metal.csv || \
	    { echo "r22-masks-bad: $$layer is not listed as changed in $(ECO2_MASK_DIR)/metal.csv"; exit 1; }; \
	done
	@echo "passes as expected: the reordered copy with no change, and the change on M3 and V2"
	@for name in top_metal moved_cell; do \
	  $(EXPECT_FAILURE) $(ECO2_MASK_DIR)/$$name.log $(ECO2_MASK_CASES)/$$name.expected \
	    $(LAYOUT_SUMS) masks --record $(ECO2_MASK_DIR)/base.sums --gds $(ECO2_MASK_DIR)/$$name.txt \
	    --out $(ECO2_MASK_DIR)/$$name.csv || exit 1; \
	done
