DFT_DIR ?= build/dft
DFT_PYTHON ?= python3
SCAN_CHAINS := $(BUILD)/reports/scan_chains.rpt
KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
EXPECT_FAILURE := scripts/expect_failure.sh

.PHONY: scan-sim scan-sim-final scan-sim-bad xcheck xcheck-bad

# scan_sim NAME NETLIST
scan_sim = $(DFT_PYTHON) scripts/scan_sim.py --netlist $(2) --chains $(SCAN_CHAINS) --kit-models $(KIT_MODELS) \
  --dir $(DFT_DIR)/scan_$(1) -- $(call SIM_GATE_RUN,$(DFT_DIR)/scan_$(1)/files.f,scan_tb,1)

# shift through the stitched netlist, and through the placed one when it was made from the same chains
scan-sim: $(BUILD)/scan_stitch.odb
	$(call scan_sim,stitched,$(BUILD)/stitched.v)
	@if [ $(BUILD)/placed.v -nt $(SCAN_CHAINS) ]; then \
	  $(call scan_sim,placed,$(BUILD)/placed.v); \
	else echo "scan-sim: the placed netlist is missing or older than the chain report, so only the stitched one ran"; fi

# shift through the routed netlist of the hand-off
scan-sim-final: $(BUILD)/final.def
	$(call scan_sim,final,$(BUILD)/final.v)

# two chains broken in a copy of the stitched netlist: one cut at its first flop, one a flop short
scan-sim-bad: $(BUILD)/scan_stitch.odb
	@mkdir -p $(DFT_DIR)/scan_broken
	$(DFT_PYTHON) tests/cases/scan_broken/break_chains.py $(BUILD)/stitched.v $(SCAN_CHAINS) \
	  $(DFT_DIR)/scan_broken/broken.v
	$(EXPECT_FAILURE) $(DFT_DIR)/scan_broken/check.log tests/cases/scan_broken/expected \
	  $(call scan_sim,broken,$(DFT_DIR)/scan_broken/broken.v)
	@test "$$(grep -c ' fail$$' $(DFT_DIR)/scan_broken/check.log)" = 2 \
	  || { echo "scan-sim-bad: other chains than the two broken ones failed or went unreported"; exit 1; }

xcheck_run = $(DFT_PYTHON) scripts/xcheck.py --design design.json --dir $(DFT_DIR)/$(1) $(2) \
  -- $(call SIM_RTL_RUN,$(DFT_DIR)/$(1)/files.f,xcheck_tb,1)

xcheck:
	$(call xcheck_run,xcheck)

# a copy of the egress output stage whose eg_tlast register lost its reset
xcheck-bad:
	$(EXPECT_FAILURE) $(DFT_DIR)/xcheck_bad/check.log tests/cases/xcheck_bad/expected \
	  $(call xcheck_run,xcheck_bad,--patch tests/cases/xcheck_bad/tx_last_no_reset.patch)
