# Release 1.1's part of the build: ECO 1 on release 1.0's routed database, its sign-off and own checks.
# Releases 2.0 to 2.3 are new layouts, so this file is no longer included by the Makefile; it runs, with the
# scripts that it names, at commit 13ce53f (make signoff-r11 there).

ifeq ($(BUILD),build/$(TOP))

define eco_logged
	@mkdir -p $(ECO_BUILD)/logs
	@echo "$(1)"
	@$(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(ECO_BUILD)/logs/$(1).log; rm -f $@; exit 1; }
endef

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/design.json tools/synth.tcl flow/settings.tcl $(CONSTRAINTS)
	$(call eco_logged,synth,$(SYNTHESIZE) $(ECO_BUILD) constraints/func.sdc $(ECO_RTL))
	@sed -n 's/^cells /eco1 synthesis: cells /p' $(ECO_BUILD)/results.rpt

# The ECO on the routed release database: new cells on fill beside their loads, then a route of the
# changed nets alone in a session where every other net is held as fixed metal. The router names a new cell
# whose pins the held wiring shuts in, and that spot is left out in the next round. A violation that the
# router cannot clear beside a held net releases that net, which is routed again with the changed ones.
ECO_LAYOUT = RELEASE_DIR=$(BUILD) $(call LAYOUT_IN,$(ECO_BUILD))
ECO_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_ROUNDS := 6
ECO_ROUTE_INPUTS := $(BUILD)/fill.odb $(ECO_BUILD)/eco1_overrides.txt eco/rtl.patch flow/eco1_edit.tcl flow/eco1_procs.tcl flow/eco1_settings.tcl \
  flow/eco1_route.tcl scripts/held_wiring.py flow/backend_settings.tcl $(FLOW_COMMON)

# the pins of each session's verdict gates that a kill holds, from the release netlist
$(ECO_BUILD)/eco1_overrides.txt: $(BUILD)/final.v scripts/eco1_overrides.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/eco1_overrides.py $(BUILD)/final.v $(FLOW_HOME)/platforms/asap7/lib/NLDM $@.new \
	  > $(ECO_BUILD)/eco1_overrides.log || { tail -5 $(ECO_BUILD)/eco1_overrides.log; exit 1; }
	@mv $@.new $@

$(ECO_BUILD)/stamps/eco1: $(ECO_ROUTE_INPUTS) FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS),$(ECO_LAYOUT))

$(ECO_BUILD)/eco1_routed.def: $(ECO_BUILD)/stamps/eco1
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $(ECO_BUILD)/eco1_avoid.txt && : > $(ECO_BUILD)/eco1_released.txt
	@edit=yes; \
	for round in $$(seq $(ECO_ROUNDS)); do \
	  echo "eco1: round $$round"; \
	  if [ $$edit = yes ]; then \
	    $(ECO_LAYOUT) flow/eco1_edit.tcl > $(ECO_BUILD)/logs/eco1_edit.log 2>&1 \
	      || { tail -20 $(ECO_BUILD)/logs/eco1_edit.log; exit 1; }; \
	    grep '^eco1:' $(ECO_BUILD)/logs/eco1_edit.log; \
	  fi; \
	  $(CHECK_PYTHON) scripts/held_wiring.py hold $(ECO_TECH_LEF) $(ECO_BUILD)/eco1_edit.def \
	    $(ECO_BUILD)/eco1_nets.txt $(ECO_BUILD)/eco1_released.txt $(ECO_BUILD)/eco1_held.def || exit 1; \
	  rm -f $(ECO_BUILD)/reports/eco1_route_drc.rpt; \
	  if $(call LAYOUT_IN,$(ECO_BUILD)) flow/eco1_route.tcl > $(ECO_BUILD)/logs/eco1_route.log 2>&1; then \
	    test -s $(ECO_BUILD)/reports/eco1_route_drc.rpt || break; \
	    nets=$$($(ROUTE_DRC_NETS) $(ECO_BUILD)/reports/eco1_route_drc.rpt | tr ' ' '\n' | sed -n 's/^net://p' \
	      | grep -v '^eco1_net_' | sort -u); \
	    nets=$$(printf '%s\n' $$nets | grep -vxF -f $(ECO_BUILD)/eco1_released.txt); \
	    test -n "$$nets" || { echo "eco1: violations among the new and released nets alone"; exit 1; }; \
	    echo "eco1: violations beside held nets, released: $$nets"; \
	    printf '%s\n' $$nets >> $(ECO_BUILD)/eco1_released.txt; \
	    edit=no; \
	  else \
	    cells=$$($(SHUT_IN_CELLS) $(ECO_BUILD)/logs/eco1_route.log | sort -u); \
	    test -n "$$cells" || { tail -20 $(ECO_BUILD)/logs/eco1_route.log; exit 1; }; \
	    echo "eco1: shut in, placed again: $$cells"; \
	    for cell in $$cells; do grep "^$$cell " $(ECO_BUILD)/eco1_cells.txt >> $(ECO_BUILD)/eco1_avoid.txt; done; \
	    : > $(ECO_BUILD)/eco1_released.txt; \
	    edit=yes; \
	  fi; \
	  test $$round -lt $(ECO_ROUNDS) || { echo "eco1: no clean route after $(ECO_ROUNDS) rounds"; exit 1; }; \
	done
	@test -f $(ECO_BUILD)/reports/eco1_route_drc.rpt && test ! -s $(ECO_BUILD)/reports/eco1_route_drc.rpt \
	  || { echo "eco1: the route left violations, see $(ECO_BUILD)/reports/eco1_route_drc.rpt"; exit 1; }
	$(CHECK_PYTHON) scripts/held_wiring.py splice $(ECO_BUILD)/eco1_edit.def $(ECO_BUILD)/eco1_routed_scratch.def \
	  $(ECO_BUILD)/eco1_nets.txt $(ECO_BUILD)/eco1_released.txt $@.new
	@mv $@.new $@

# The ECO's database is saved under the fill stage's name, so the release's hand-off and check scripts read it.
$(ECO_BUILD)/fill.odb: $(ECO_BUILD)/eco1_routed.def flow/eco1_fill.tcl
	$(call eco_logged,fill,$(call LAYOUT_IN,$(ECO_BUILD)) flow/eco1_fill.tcl)

$(ECO_BUILD)/final.def: $(ECO_BUILD)/fill.odb flow/final.tcl flow/eco_procs.tcl $(FLOW_COMMON)
	$(call eco_logged,final,$(call LAYOUT_IN,$(ECO_BUILD)) flow/final.tcl)

$(filter-out %/final.def,$(addprefix $(ECO_BUILD)/,$(notdir $(FINAL_FILES)))): $(ECO_BUILD)/final.def

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	$(call eco_logged,gds,$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/final.def $@)

# the floorplan is the release's, which the ECO keeps
$(ECO_BUILD)/floorplan.odb: $(BUILD)/floorplan.odb
	@mkdir -p $(@D)
	@ln -f $< $@ 2>/dev/null || cp $< $@

.PHONY: eco
eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v $(ECO_BUILD)/floorplan.odb

endif

ifeq ($(BUILD),build/$(TOP))
# The release's hand-off and own checks on the ECO database, run by make on the ECO's build folder. Its
# database and floorplan are made above, so the sub-make takes them as they are.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/fill.odb -o $(ECO_BUILD)/floorplan.odb
ECO_OWN_CHECKS := eco-checks eco-views-read eco-views-compare eco-scan-sim eco-xcheck eco-formal eco-formal-bad \
  eco-fifo-test
.PHONY: eco-views eco-checks eco-views-read eco-views-compare eco-scan-sim eco-own-checks eco-verdict eco-signoff

eco-views: eco
	$(ECO_MAKE) views

eco-checks: eco
	$(ECO_MAKE) checks

eco-views-read: eco-views
	$(ECO_MAKE) views-read

# under its own key in signoff/pending, apart from the release's
eco-views-compare: eco-views
	$(OWN_CHECK) eco_views_compare $(ECO_BUILD)/logs/views_compare.log $(ECO_MAKE) views-compare

# The ECO adds no register, so its chains are the release's.
eco-scan-sim: eco
	$(call scan_sim,eco1_final,$(ECO_BUILD)/final.v)

# Every own check on the ECO, each run even after a failure.
eco-own-checks:
	@status=0; \
	for step in $(ECO_OWN_CHECKS); do \
	  echo "== make $$step"; $(MAKE) --no-print-directory $$step || { echo "FAILED: make $$step"; status=1; }; \
	done; \
	exit $$status

# Setup slack at every verdict endpoint, from sign-off's timing tables of the release and the ECO.
eco-verdict:
	$(CHECK_PYTHON) scripts/verdict_slack.py build/signoff/$(TOP)/timing/func/SS/sta.tsv \
	  build/signoff/$(ECO)/timing/func/SS/sta.tsv $(ECO_BUILD)/reports/verdict_slack.rst

ECO_SIGNOFF_ARGS ?=
eco-signoff: eco eco-views
	@status=0; \
	signoff run signoff/$(ECO).toml $(ECO_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-verdict || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

endif
