# Command lines of the synthesis, layout, simulation and equivalence tools. The flow's own scripts name none
# of these tools; they are OpenROAD Tcl, which the layout tool runs.
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# synthesis: tools/synth.tcl OUT_DIR SDC RTL_FILES..
SYNTHESIZE = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# a layout step: one Tcl script, run to its end, on the build folder given or on $(BUILD)
LAYOUT_IN = THREADS=$(THREADS) BUILD_DIR=$(1) $(LAYOUT_TOOL) -exit
LAYOUT = $(call LAYOUT_IN,$(BUILD))

# equivalence: the reference from the RTL, the job, then the proof
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(TOP)
EQUIV_RUN = $(EQUIV_TOOL) --config

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version

# a simulation run: file list, top module, seed
SIM_RUN = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# a parameter of the simulated top
SIM_PARAMETER = -G $(1)=$(2)

# simulation on two threads; a gate-level run leaves out the cells' specify blocks and gives the netlist,
# which sets none, a time unit
SIM_THREADS = --threads 2 --build-threads 2
SIM_RTL_RUN = $(call SIM_RUN,$(1),$(2),$(3)) $(SIM_THREADS)
SIM_GATE_RUN = $(call SIM_RUN,$(1),$(2),$(3)) $(SIM_THREADS) -nospecify --timescale 1ns/1ps

# the testbench's own runs, whose sources set no time unit, at the one that sign-off's design file gives
SIM_BENCH_RUN = $(call SIM_RTL_RUN,$(1),$(2),$(3)) --timescale 1ns/1ps

# options of a bench run that simulates the design top in two states, every register starting at zero
SIM_TWO_STATE = --two-state=0 --two-state-module $(TOP)

# every tool that the flow and the checks call, present on this machine
.PHONY: tools-present
tools-present:
	@for command in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) signoff; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; done

# synthesis log: every constraint line applied
SYNTH_LOG_CHECK = tools/synth_log_check.sh

# the new cells of an ECO whose pins the router could not reach, from its log
SHUT_IN_CELLS = sed -n 's/.*No access point for \(eco1_cell_[0-9]*\)\/.*/\1/p'

# the nets that a route's violation report names
ROUTE_DRC_NETS = sed -n 's/^[[:space:]]*srcs: //p'
