FIFO_TEST_DIR ?= build/fifo-test
# clk_core period in ps, of the speed grade under test
FIFO_CORE_PERIOD ?= 941.176

fifo_test_sources := \
  rtl/ofe_pkg.sv \
  rtl/ofe_bit_sync.sv \
  rtl/ofe_reset_sync.sv \
  rtl/ofe_egress_fifo.sv \
  rtl/ofe_tx.sv \
  tests/fifo/fifo_port.sv \
  tests/fifo/fifo_tb.sv

# every depth from 4 to 8 runs in the one bench, each at 16 clk_tx phases
.PHONY: fifo-test
fifo-test: $(fifo_test_sources)
	@test -n '$(call SIM_RUN,x,y,1)' || { echo 'fifo-test: no simulator command (SIM_RUN) is defined' >&2; exit 1; }
	mkdir -p $(FIFO_TEST_DIR)
	printf '%s\n' $(fifo_test_sources) > $(FIFO_TEST_DIR)/files.f
	$(call SIM_RUN,$(FIFO_TEST_DIR)/files.f,fifo_tb,1) $(call SIM_PARAMETER,CORE_PERIOD,$(FIFO_CORE_PERIOD)) \
	  > $(FIFO_TEST_DIR)/fifo.log 2>&1 \
	  || { tail -n 20 $(FIFO_TEST_DIR)/fifo.log; exit 1; }
	@grep -qx 'FIFO TEST PASS' $(FIFO_TEST_DIR)/fifo.log && ! grep -q 'FIFO TEST FAIL' $(FIFO_TEST_DIR)/fifo.log \
	  || { tail -n 20 $(FIFO_TEST_DIR)/fifo.log; echo 'fifo-test: failed' >&2; exit 1; }
	@grep -E '^(clk_core period|depth|reset sweep)' $(FIFO_TEST_DIR)/fifo.log
	@echo 'fifo-test: passed'

FIFO_RESET_DIR ?= build/fifo-reset-test
# the source copy whose FIFO and output stage are tested, and the bench
FIFO_RESET_SRC ?= .
FIFO_RESET_BENCH ?= tests/fifo/fifo_reset_tb.sv
# clk_core periods in ps, of both speed grades
FIFO_RESET_PERIODS ?= 941.176 909.091

fifo_reset_sources := \
  $(FIFO_RESET_SRC)/rtl/ofe_pkg.sv \
  $(FIFO_RESET_SRC)/rtl/ofe_bit_sync.sv \
  $(FIFO_RESET_SRC)/rtl/ofe_reset_sync.sv \
  $(FIFO_RESET_SRC)/rtl/ofe_egress_fifo.sv \
  $(FIFO_RESET_SRC)/rtl/ofe_tx.sv \
  $(FIFO_RESET_BENCH)

# depths 4 to 8 in one run for each clk_core period
.PHONY: fifo-reset-test
fifo-reset-test: $(fifo_reset_sources)
	@test -n '$(call SIM_RTL_RUN,x,y,1)' || { echo 'fifo-reset-test: no simulator command (SIM_RTL_RUN) is defined' >&2; exit 1; }
	@mkdir -p $(FIFO_RESET_DIR)
	@printf '%s\n' $(abspath $(fifo_reset_sources)) > $(FIFO_RESET_DIR)/files.f
	@status=0; \
	for period in $(FIFO_RESET_PERIODS); do \
	  log=$(FIFO_RESET_DIR)/fifo_reset_$$period.log; \
	  if $(call SIM_RTL_RUN,$(FIFO_RESET_DIR)/files.f,fifo_reset_tb,1) $(call SIM_PARAMETER,CORE_PERIOD,$$period) \
	      > $$log 2>&1 && grep -qx 'FIFO RESET TEST PASS' $$log && ! grep -q 'FIFO RESET TEST FAIL' $$log; then \
	    grep -E '^depth' $$log; echo "fifo-reset-test: clk_core $$period ps passed"; \
	  else \
	    tail -n 20 $$log; echo "fifo-reset-test: clk_core $$period ps failed ($$log)" >&2; status=1; \
	  fi; \
	done; \
	exit $$status
