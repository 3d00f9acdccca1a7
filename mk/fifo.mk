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
