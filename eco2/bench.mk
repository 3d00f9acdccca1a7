ECO2_BENCH_GRADE := g1100
ECO2_R21 := build/ofe_top_eco2_r21
ECO2_R21_SRC := $(ECO2_R21)/src
ECO2_R21_PATCHES := $(filter-out eco2/rtl.patch,$(sort $(wildcard eco2/*.patch)))

.PHONY: eco2-bench eco2-bench-r21 eco2-bench-run

# release 2.1's sources with ECO 2's bench, from ECO 1's copy and every patch of eco2/ but the RTL's
$(ECO2_R21)/stamps/src: $(ECO2_R21_PATCHES) $(ECO_BUILD)/design.json FORCE
	$(call stamp,$(ECO2_R21_PATCHES) $(ECO_BUILD)/design.json $(shell find $(ECO_SRC) -type f 2>/dev/null | sort),copy and patch)

$(ECO2_R21)/design.json: $(ECO2_R21)/stamps/src scripts/eco_design.py
	@rm -rf $(ECO2_R21_SRC) && mkdir -p $(ECO2_R21_SRC)
	@cp -r $(ECO_SRC)/. $(ECO2_R21_SRC)/
	@for patch in $(ECO2_R21_PATCHES); do \
	  patch --quiet --batch -p1 -d $(ECO2_R21_SRC) < $$patch || { echo "eco2-bench-r21: $$patch does not apply"; exit 1; }; \
	done
	$(CHECK_PYTHON) scripts/eco_design.py $(ECO2_R21_SRC)/design.json $(ECO2_R21_SRC) $@

$(ECO2_R21)/design_%.json: $(ECO2_R21)/design.json scripts/grade_design.py
	$(CHECK_PYTHON) scripts/grade_design.py $< $(period_$*) $@

# Every run of a design file's bench in the simulator, with +period_ns of its first clock last, as sign-off
# runs them. A run passes on a BENCH PASS line without BENCH FAIL, and a design file without runs fails.
ECO2_BENCH_DESIGN ?=
ECO2_BENCH_MODELS ?=
ECO2_BENCH_OUT ?=
eco2-bench-run:
	@test -f "$(ECO2_BENCH_DESIGN)" && test -d "$(ECO2_BENCH_MODELS)" && test -n "$(ECO2_BENCH_OUT)" \
	  || { echo "FAIL: eco2-bench-run needs a design file, a model folder and an output folder"; exit 1; }
	@mkdir -p $(ECO2_BENCH_OUT)
	@$(CHECK_PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(d["files"] + d["bench"]["files"]))' $(ECO2_BENCH_DESIGN) > $(ECO2_BENCH_OUT)/files.f
	@ls $(ECO2_BENCH_MODELS)/*.v >> $(ECO2_BENCH_OUT)/files.f
	@$(CHECK_PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); period = d["clocks"][0]["period_ns"]; \
	  print("\n".join(f"{args} +period_ns={period}" for args in d["bench"]["plusargs"]))' $(ECO2_BENCH_DESIGN) \
	  > $(ECO2_BENCH_OUT)/runs.txt
	@passed=0; failed=0; n=0; \
	while read -r args; do \
	  test -n "$$args" || continue; \
	  n=$$((n + 1)); log=$(ECO2_BENCH_OUT)/run$$n.log; \
	  if $(call SIM_BENCH_RUN,$(ECO2_BENCH_OUT)/files.f,ofe_tb,1) $$args > $$log 2>&1 \
	      && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass: $$args"; \
	  else \
	    failed=$$((failed + 1)); reason=$$(sed -n 's/^BENCH FAIL //p' $$log | head -1); \
	    echo "FAIL: $$args: $${reason:-no verdict} ($$log)"; \
	  fi; \
	done < $(ECO2_BENCH_OUT)/runs.txt; \
	echo "$(ECO2_BENCH_DESIGN): $$passed passed, $$failed failed"; \
	test $$n -gt 0 || { echo "FAIL: $(ECO2_BENCH_DESIGN) lists no bench run"; exit 1; }; \
	test $$failed -eq 0

# every run passes on release 2.2
eco2-bench: $(R22_BUILD)/design_$(ECO2_BENCH_GRADE).json
	@$(MAKE) --no-print-directory eco2-bench-run ECO2_BENCH_DESIGN=$< ECO2_BENCH_MODELS=$(ECO2_SRC)/tb/models \
	  ECO2_BENCH_OUT=$(ECO2_BUILD)/bench

# release 2.1 fails the runs with null writes
eco2-bench-r21: $(ECO2_R21)/design_$(ECO2_BENCH_GRADE).json
	$(EXPECT_FAILURE) $(ECO2_R21)/bench/check.log tests/cases/eco2_bench_r21/expected \
	  $(MAKE) --no-print-directory eco2-bench-run ECO2_BENCH_DESIGN=$< ECO2_BENCH_MODELS=$(ECO2_R21_SRC)/tb/models \
	  ECO2_BENCH_OUT=$(ECO2_R21)/bench
