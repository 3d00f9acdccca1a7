BENCH_DIR ?= build/bench
BENCH_PYTHON ?= python3

.PHONY: bench-sim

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
