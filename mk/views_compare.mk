# Timing models against flat timing of the routed netlist, one mode and corner a session. Another build is
# compared with COMPARE_BUILD, or with the views, netlist, SPEF and report folder named one by one.
COMPARE_BUILD ?= $(BUILD)
COMPARE_VIEWS ?= $(COMPARE_BUILD)/views
COMPARE_NETLIST ?= $(COMPARE_BUILD)/final.v
COMPARE_SPEF ?= $(COMPARE_BUILD)/ofe_top.spef
COMPARE_REPORTS ?= $(COMPARE_BUILD)/reports
COMPARE_LOGS ?= $(COMPARE_BUILD)/logs/views_compare

# the port budgets' load, the model writer's ideal input edges, and the bound that the integration notes derive
# (Timing models against flat timing)
COMPARE_LOAD ?= 10
COMPARE_SLEW ?= 0
COMPARE_BOUND ?= 5

# the asynchronous resets, whose model arcs cannot carry the block's latency-free bound
COMPARE_RESETS ?= core_rst_n cfg_rst_n tx_rst_n

compare_flat = MODE=$(1) CORNER=$(2) NETLIST=$(COMPARE_NETLIST) SPEF=$(COMPARE_SPEF) FLAT=$(3) \
  LOAD=$(COMPARE_LOAD) SLEW=$(COMPARE_SLEW) RESETS="$(COMPARE_RESETS)" $(LAYOUT) flow/compare_views.tcl

.PHONY: views-compare views-compare-bad

# Every mode and corner is compared even after a failure.
views-compare:
	@mkdir -p $(COMPARE_LOGS) $(COMPARE_REPORTS)
	@status=0; \
	for scene in $(SCENES); do \
	  mode=$${scene%_*}; corner=$${scene#*_}; flat=$(COMPARE_LOGS)/flat_$$scene.tsv; \
	  rm -f $$flat; \
	  $(call compare_flat,$$mode,$$corner,$$flat) > $(COMPARE_LOGS)/flat_$$scene.log 2>&1 || \
	    { echo "FAIL: views-compare $$mode $$corner: flat timing stopped (see $(COMPARE_LOGS)/flat_$$scene.log)"; \
	      status=1; continue; }; \
	  $(CHECK_PYTHON) scripts/views_compare.py $(COMPARE_VIEWS)/ofe_top_$$scene.lib $$flat \
	    $(COMPARE_REPORTS)/views_compare_$$scene.rpt $(COMPARE_BOUND) || status=1; \
	done; \
	exit $$status

# Two broken cases, each compared in a folder of its own: the functional model at SS broken by
# tests/cases/views_compare_bad/model.awk, and the flat timing of the same scene broken by
# tests/cases/views_compare_bad_reset/flat.awk, which the reset wire check must fail.
COMPARE_BAD := $(COMPARE_LOGS)/bad
views-compare-bad:
	@mkdir -p $(COMPARE_BAD)
	awk -f tests/cases/views_compare_bad/model.awk $(COMPARE_VIEWS)/ofe_top_func_slow.lib > $(COMPARE_BAD)/ofe_top_func_slow.lib
	@$(call compare_flat,func,slow,$(COMPARE_BAD)/flat_func_slow.tsv) > $(COMPARE_BAD)/flat_func_slow.log 2>&1 || \
	  { tail -5 $(COMPARE_BAD)/flat_func_slow.log; exit 1; }
	$(EXPECT_FAILURE) $(COMPARE_BAD)/compare.log tests/cases/views_compare_bad/expected \
	  $(CHECK_PYTHON) scripts/views_compare.py $(COMPARE_BAD)/ofe_top_func_slow.lib $(COMPARE_BAD)/flat_func_slow.tsv \
	  $(COMPARE_BAD)/views_compare_func_slow.rpt $(COMPARE_BOUND)
	awk -f tests/cases/views_compare_bad_reset/flat.awk $(COMPARE_BAD)/flat_func_slow.tsv > $(COMPARE_BAD)/flat_reset_func_slow.tsv
	$(EXPECT_FAILURE) $(COMPARE_BAD)/compare_reset.log tests/cases/views_compare_bad_reset/expected \
	  $(CHECK_PYTHON) scripts/views_compare.py $(COMPARE_VIEWS)/ofe_top_func_slow.lib $(COMPARE_BAD)/flat_reset_func_slow.tsv \
	  $(COMPARE_BAD)/views_compare_reset_func_slow.rpt $(COMPARE_BOUND)
