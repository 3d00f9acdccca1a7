# ECO 1 (session kill) on the release database. The committed sources stay as release 1.0 has them; the
# change is the patches in eco/, applied to a copy of the sources.
ECO := ofe_top_eco1
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := Makefile design.json constraints flow formal mk model rtl scripts tb tests tools

.PHONY: eco-src eco-function-checks

# The copy is remade when a patch or a copied source changes. Its design file names the copy's files from
# the project's root, as sign-off reads it.
ECO_SOURCES = $(shell find $(ECO_TREES) -type f 2>/dev/null | sort)

$(ECO_BUILD)/stamps/src: $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES),copy and patch)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/stamps/src scripts/eco_design.py
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet --batch -p1 -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	$(CHECK_PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-src: $(ECO_BUILD)/design.json

# sign-off's checks of the patched sources alone
eco-function-checks: $(ECO_BUILD)/design.json
	signoff run signoff/$(ECO).toml --only $(FUNCTION_CHECKS) --out build/signoff-eco-function -j $(THREADS)

# synthesis of the patched copy, for the cell count and for sign-off's equivalence
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/design.json tools/synth.tcl flow/settings.tcl $(CONSTRAINTS)
	$(call run_logged,eco1_synth,$(SYNTHESIZE) $(ECO_BUILD) constraints/func.sdc $(ECO_RTL))
	@sed -n 's/^cells /eco1 synthesis: cells /p' $(ECO_BUILD)/results.rpt

# The ECO on the routed release database: new cells on fill beside their loads, then a route of the
# changed nets alone in a session where every other net is held as fixed metal. The router names a new cell
# whose pins the held wiring shuts in, and that spot is left out in the next round.
ECO_LAYOUT = RELEASE_DIR=$(BUILD) $(call LAYOUT_IN,$(ECO_BUILD))
ECO_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_ROUNDS := 6
ECO_ROUTE_INPUTS := $(BUILD)/fill.odb eco/rtl.patch flow/eco1_edit.tcl flow/eco1_procs.tcl flow/eco1_settings.tcl \
  flow/eco1_route.tcl scripts/held_wiring.py flow/backend_settings.tcl $(FLOW_COMMON)

$(ECO_BUILD)/stamps/eco1: $(ECO_ROUTE_INPUTS) FORCE
	$(call stamp,$(ECO_ROUTE_INPUTS),$(ECO_LAYOUT))

$(ECO_BUILD)/eco1_routed.def: $(ECO_BUILD)/stamps/eco1
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $(ECO_BUILD)/eco1_avoid.txt $(ECO_BUILD)/reports/eco1_route_drc.rpt
	@for round in $$(seq $(ECO_ROUNDS)); do \
	  echo "eco1: round $$round"; \
	  $(ECO_LAYOUT) flow/eco1_edit.tcl > $(ECO_BUILD)/logs/eco1_edit.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/eco1_edit.log; exit 1; }; \
	  grep '^eco1:' $(ECO_BUILD)/logs/eco1_edit.log; \
	  $(CHECK_PYTHON) scripts/held_wiring.py hold $(ECO_TECH_LEF) $(ECO_BUILD)/eco1_edit.def \
	    $(ECO_BUILD)/eco1_nets.txt $(ECO_BUILD)/eco1_held.def || exit 1; \
	  if $(call LAYOUT_IN,$(ECO_BUILD)) flow/eco1_route.tcl > $(ECO_BUILD)/logs/eco1_route.log 2>&1; then break; fi; \
	  cells=$$($(SHUT_IN_CELLS) $(ECO_BUILD)/logs/eco1_route.log | sort -u); \
	  test -n "$$cells" || { tail -20 $(ECO_BUILD)/logs/eco1_route.log; exit 1; }; \
	  echo "eco1: shut in, placed again: $$cells"; \
	  for cell in $$cells; do grep "^$$cell " $(ECO_BUILD)/eco1_cells.txt >> $(ECO_BUILD)/eco1_avoid.txt; done; \
	  test $$round -lt $(ECO_ROUNDS) || { echo "eco1: pins still shut in after $(ECO_ROUNDS) rounds"; exit 1; }; \
	done
	@test -f $(ECO_BUILD)/reports/eco1_route_drc.rpt && test ! -s $(ECO_BUILD)/reports/eco1_route_drc.rpt \
	  || { echo "eco1: the route left violations, see $(ECO_BUILD)/reports/eco1_route_drc.rpt"; exit 1; }
	$(CHECK_PYTHON) scripts/held_wiring.py splice $(ECO_BUILD)/eco1_edit.def $(ECO_BUILD)/eco1_routed_scratch.def \
	  $(ECO_BUILD)/eco1_nets.txt $@.new
	@mv $@.new $@

# The ECO's database is saved under the fill stage's name, so the release's hand-off and check scripts read it.
$(ECO_BUILD)/fill.odb: $(ECO_BUILD)/eco1_routed.def flow/eco1_fill.tcl
	$(call run_logged,eco1_fill,$(call LAYOUT_IN,$(ECO_BUILD)) flow/eco1_fill.tcl)

$(ECO_BUILD)/final.def: $(ECO_BUILD)/fill.odb flow/final.tcl flow/eco_procs.tcl $(FLOW_COMMON)
	$(call run_logged,eco1_final,$(call LAYOUT_IN,$(ECO_BUILD)) flow/final.tcl)

$(filter-out %/final.def,$(addprefix $(ECO_BUILD)/,$(notdir $(FINAL_FILES)))): $(ECO_BUILD)/final.def

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	$(call run_logged,eco1_gds,$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/final.def $@)

# the floorplan is the release's, which the ECO keeps
$(ECO_BUILD)/floorplan.odb: $(BUILD)/floorplan.odb
	@mkdir -p $(@D)
	@ln -f $< $@ 2>/dev/null || cp $< $@

.PHONY: eco
eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v $(ECO_BUILD)/floorplan.odb
