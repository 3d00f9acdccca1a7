BENCH_DIR ?= build/bench
BENCH_PYTHON ?= python3

.PHONY: bench-sim bench-run

# every run of the design file's bench in the simulator, with the macro and clock-cell models added
bench-sim:
	@mkdir -p $(BENCH_DIR)
	@$(BENCH_PYTHON) -c 'import json; d = json.load(open("design.json")); \
	  print("\n".join(d["files"] + d["bench"]["files"]))' > $(BENCH_DIR)/files.f
	@ls tb/models/*.v >> $(BENCH_DIR)/files.f
	@$(BENCH_PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	@passed=0; failed=0; n=0; \
	while read -r args; do \
	  n=$$((n + 1)); \
	  if $(call SIM_RTL_RUN,$(BENCH_DIR)/files.f,ofe_tb,1) --timescale 1ns/1ps $$args +period_ns=0.941176 \
	      > $(BENCH_DIR)/run$$n.log 2>&1 && grep -qx 'BENCH PASS' $(BENCH_DIR)/run$$n.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/run$$n.log; then \
	    passed=$$((passed + 1)); echo "pass: $$args"; \
	  else failed=$$((failed + 1)); echo "FAIL: $$args ($(BENCH_DIR)/run$$n.log)"; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench-sim: $$passed passed, $$failed failed"; test $$failed -eq 0

# Every run of a design file's bench in the simulator, with +period_ns of its first clock last, as sign-off
# runs them. A run passes on a BENCH PASS line without BENCH FAIL, and a design file without runs fails.
# BENCH_ONLY keeps the runs whose arguments match it (grep -E), and BENCH_SIM_OPTIONS adds simulator options.
BENCH_DESIGN ?=
BENCH_MODELS ?=
BENCH_OUT ?=
BENCH_ONLY ?= .
BENCH_SIM_OPTIONS ?=
bench-run:
	@test -f "$(BENCH_DESIGN)" && test -d "$(BENCH_MODELS)" && test -n "$(BENCH_OUT)" \
	  || { echo "FAIL: bench-run needs a design file, a model folder and an output folder"; exit 1; }
	@mkdir -p $(BENCH_OUT)
	@$(CHECK_PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(d["files"] + d["bench"]["files"]))' $(BENCH_DESIGN) > $(BENCH_OUT)/files.f
	@ls $(BENCH_MODELS)/*.v >> $(BENCH_OUT)/files.f
	@$(CHECK_PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); period = d["clocks"][0]["period_ns"]; \
	  print("\n".join(f"{args} +period_ns={period}" for args in d["bench"]["plusargs"]))' $(BENCH_DESIGN) \
	  | { grep -E -- '$(BENCH_ONLY)' || true; } > $(BENCH_OUT)/runs.txt
	@passed=0; failed=0; n=0; \
	while read -r args; do \
	  test -n "$$args" || continue; \
	  n=$$((n + 1)); log=$(BENCH_OUT)/run$$n.log; \
	  if $(call SIM_BENCH_RUN,$(BENCH_OUT)/files.f,ofe_tb,1) $(BENCH_SIM_OPTIONS) $$args > $$log 2>&1 \
	      && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass: $$args"; \
	  else \
	    failed=$$((failed + 1)); reason=$$(sed -n 's/^BENCH FAIL //p' $$log | head -1); \
	    echo "FAIL: $$args: $${reason:-no verdict} ($$log)"; \
	  fi; \
	done < $(BENCH_OUT)/runs.txt; \
	echo "$(BENCH_DESIGN): $$passed passed, $$failed failed"; \
	test $$n -gt 0 || { echo "FAIL: $(BENCH_DESIGN) lists no bench run"; exit 1; }; \
	test $$failed -eq 0
