# Release 2.3's sources: the template bank and reset mends of eco3/, applied to a copy of ECO 2's patched copy,
# which release 2.4 patches in turn (mk/release24.mk). Release 2.3's own layout and sign-off rules are in
# eco3/release23.mk, which runs at commit 536fe7e. The committed sources and the patches of ECO 1 and ECO 2 stay
# as releases 1.1 to 2.2 have them.
ECO3 := ofe_top_eco3
ECO3_BUILD := build/$(ECO3)
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := $(sort $(wildcard eco3/*.patch))
ECO3_RTL := $(addprefix $(ECO3_SRC)/,$(RTL_FILES))

.PHONY: eco3-src

$(ECO3_BUILD)/stamps/src: $(ECO3_PATCHES) $(ECO2_BUILD)/design.json FORCE
	$(call stamp,$(ECO3_PATCHES) $(ECO2_BUILD)/design.json $(shell find $(ECO2_SRC) -type f 2>/dev/null | sort),copy and patch)

$(ECO3_BUILD)/design.json: $(ECO3_BUILD)/stamps/src scripts/eco_design.py
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	@cp -r $(ECO2_SRC)/. $(ECO3_SRC)/
	@for patch in $(ECO3_PATCHES); do \
	  patch --quiet --batch -p1 -d $(ECO3_SRC) < $$patch || { echo "eco3-src: $$patch does not apply"; exit 1; }; \
	done
	$(CHECK_PYTHON) scripts/eco_design.py $(ECO3_SRC)/design.json $(ECO3_SRC) $@

eco3-src: $(ECO3_BUILD)/design.json

ifeq ($(BUILD),build/$(TOP))

# release 2.3's bench on release 2.2's RTL, where the template access checks of the axil run must fail
ECO3_BENCH_GRADE := g1100
ECO3_R22 := build/ofe_top_eco3_r22
ECO3_R22_SRC := $(ECO3_R22)/src
ECO3_R22_PATCHES := $(filter-out eco3/rtl.patch eco3/formal.patch,$(ECO3_PATCHES))

$(ECO3_R22)/stamps/src: $(ECO3_R22_PATCHES) $(ECO2_BUILD)/design.json FORCE
	$(call stamp,$(ECO3_R22_PATCHES) $(ECO2_BUILD)/design.json $(shell find $(ECO2_SRC) -type f 2>/dev/null | sort),copy and patch)

$(ECO3_R22)/design.json: $(ECO3_R22)/stamps/src scripts/eco_design.py
	@rm -rf $(ECO3_R22_SRC) && mkdir -p $(ECO3_R22_SRC)
	@cp -r $(ECO2_SRC)/. $(ECO3_R22_SRC)/
	@for patch in $(ECO3_R22_PATCHES); do \
	  patch --quiet --batch -p1 -d $(ECO3_R22_SRC) < $$patch || { echo "eco3-bench-r22: $$patch does not apply"; exit 1; }; \
	done
	$(CHECK_PYTHON) scripts/eco_design.py $(ECO3_R22_SRC)/design.json $(ECO3_R22_SRC) $@

$(ECO3_R22)/design_%.json: $(ECO3_R22)/design.json scripts/grade_design.py
	$(CHECK_PYTHON) scripts/grade_design.py $< $(period_$*) $@

.PHONY: eco3-bench-r22 eco3-fifo-reset-r22

eco3-bench-r22: $(ECO3_R22)/design_$(ECO3_BENCH_GRADE).json
	$(EXPECT_FAILURE) $(ECO3_R22)/bench/check.log tests/cases/eco3_bench_r22/expected \
	  $(MAKE) --no-print-directory bench-run BENCH_DESIGN=$< BENCH_MODELS=$(ECO3_R22_SRC)/tb/models \
	  BENCH_OUT=$(ECO3_R22)/bench

# the FIFO reset case with one pointer register late on release 2.2's FIFO, where the torn pointer must fail it
eco3-fifo-reset-r22: eco2-src
	$(EXPECT_FAILURE) $(ECO3_BUILD)/fifo-reset-r22/check.log tests/cases/eco3_fifo_reset_r22/expected \
	  $(MAKE) --no-print-directory fifo-reset-test FIFO_RESET_SRC=$(ECO2_SRC) FIFO_RESET_DIR=$(ECO3_BUILD)/fifo-reset-r22

endif
