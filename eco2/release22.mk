# Release 2.2's part of the build: ECO 2 on release 2.1's routed database, its sign-off and own checks. Release
# 2.3 is a new layout, so this file, eco2/layout.mk and eco2/bench.mk are no longer included by the Makefile;
# they run, with the scripts that they name, at commit 13ce53f (make signoff there).

R22 := ofe_top_r22
R22_BUILD := build/$(R22)
R22_GRADES := g1100 g1062
R22_DESIGNS := $(foreach grade,$(R22_GRADES),$(R22_BUILD)/design_$(grade).json)

# the design file of each grade, which gives the bench its clk_core period
$(R22_BUILD)/design_%.json: $(ECO2_BUILD)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/grade_design.py $< $(period_$*) $@

# sign-off's checks of the sources alone, on the fast grade's configuration
r22-function-checks: $(R22_DESIGNS)
	signoff run signoff/$(R22)_g1100.toml --only $(FUNCTION_CHECKS) --out build/signoff-r22-function -j $(THREADS)

# synthesis of the patched copy at the fast grade: the netlist that equivalence compares the layout with
ifeq ($(BUILD),build/$(TOP))
.PHONY: eco2-synth
eco2-synth: $(ECO2_BUILD)/design.json
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) SPEED_GRADE=g1100 THREADS=8 RTL_FILES="$(ECO2_RTL)" synth
endif

ifeq ($(BUILD),build/$(TOP))

# The ECO on release 2.1's routed layout, rebuilt by make and checked against the released one first. The
# mapping is applied to the released DEF; the router connects only the nets that it touched, in a session
# where every other net is held as fixed metal, and the result is spliced into the patched DEF.
R22_START := build/ofe_top_r21
R22_LAYOUT = $(call LAYOUT_IN,$(R22_BUILD))
R22_MAP_INPUTS := $(R22_START)/final.def eco2/mapping.txt scripts/eco2_map.tcl flow/spare_settings.tcl $(FLOW_COMMON)

$(R22_BUILD)/stamps/map: $(R22_MAP_INPUTS) FORCE
	$(call stamp,$(R22_MAP_INPUTS),$(R22_LAYOUT))

$(R22_BUILD)/eco2_mapped.odb: $(R22_BUILD)/stamps/map $(R22_BUILD)/start_check.log
	$(call r22_logged,map,env DB_IN=$(R22_START)/final.def DB_OUT=$@ NETS_OUT=$(R22_BUILD)/eco2_nets.txt \
	  $(R22_LAYOUT) scripts/eco2_map.tcl)
	@grep '^eco2_map:' $(R22_BUILD)/logs/map.log

$(R22_BUILD)/eco2_edit.def: $(R22_BUILD)/eco2_mapped.odb flow/eco2_edit.tcl
	$(call r22_logged,edit,$(R22_LAYOUT) flow/eco2_edit.tcl)

$(R22_BUILD)/eco2_held.def: $(R22_BUILD)/eco2_edit.def scripts/held_wiring.py
	$(CHECK_PYTHON) scripts/held_wiring.py hold $(ECO_TECH_LEF) $< $(R22_BUILD)/eco2_nets.txt - $@.new
	@mv $@.new $@

$(R22_BUILD)/eco2_routed.def: $(R22_BUILD)/eco2_held.def flow/eco2_route.tcl flow/backend_settings.tcl
	@rm -f $(R22_BUILD)/reports/eco2_route_drc.rpt
	$(call r22_logged,route,$(R22_LAYOUT) flow/eco2_route.tcl)
	@test -f $(R22_BUILD)/reports/eco2_route_drc.rpt && test ! -s $(R22_BUILD)/reports/eco2_route_drc.rpt \
	  || { echo "eco2: the route left violations, see $(R22_BUILD)/reports/eco2_route_drc.rpt"; exit 1; }
	$(CHECK_PYTHON) scripts/held_wiring.py splice $(R22_BUILD)/eco2_edit.def $(R22_BUILD)/eco2_routed_scratch.def \
	  $(R22_BUILD)/eco2_nets.txt - $@.new
	@mv $@.new $@

$(R22_BUILD)/fill.odb: $(R22_BUILD)/eco2_routed.def flow/eco2_fill.tcl
	$(call r22_logged,fill,$(R22_LAYOUT) flow/eco2_fill.tcl)

$(R22_BUILD)/final.def: $(R22_BUILD)/fill.odb flow/final.tcl flow/eco_procs.tcl $(FLOW_COMMON)
	$(call r22_logged,final,$(R22_LAYOUT) flow/final.tcl)

$(filter-out %/final.def,$(addprefix $(R22_BUILD)/,$(notdir $(FINAL_FILES)))): $(R22_BUILD)/final.def

$(R22_BUILD)/final.gds: $(R22_BUILD)/final.def flow/gds.py
	$(call r22_logged,gds,$(PYTHON_EXE) flow/gds.py $(R22_BUILD)/final.def $@)

# the floorplan is release 2.1's, which the ECO keeps
$(R22_BUILD)/floorplan.odb: $(R22_START)/floorplan.odb
	@mkdir -p $(@D)
	@ln -f $< $@ 2>/dev/null || cp $< $@

# release 2.1's layout first, by its own make, then the ECO on it
.PHONY: r22-eco r22-eco-files
r22-eco: eco2-src
	$(MAKE) --no-print-directory r21-gds
	$(MAKE) --no-print-directory r22-eco-files

r22-eco-files: $(R22_BUILD)/final.gds $(R22_BUILD)/floorplan.odb

# the rebuilt start against the record of the released layout, redone when either changes
$(R22_BUILD)/stamps/start: FORCE
	$(call stamp,$(R22_START)/final.def $(R22_START)/final.gds $(ECO2_SUMS) scripts/layout_sums.py,start check)

$(R22_BUILD)/start_check.log: $(R22_BUILD)/stamps/start
	@$(MAKE) --no-print-directory r22-start-check > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -1 $@

endif

define r22_logged
	@mkdir -p $(R22_BUILD)/logs
	@echo "r22 $(1)"
	@$(2) > $(R22_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(R22_BUILD)/logs/$(1).log; rm -f $@; exit 1; }
endef

ifeq ($(BUILD),build/$(TOP))

# The release's scripts on the ECO's database, by make on its build folder. Its database, floorplan and
# hand-off files are made above, so the sub-make takes them as they are.
R22_FILES := fill.odb floorplan.odb final.def final.v final_pg.v ofe_top.spef final.gds
R22_MAKE = $(MAKE) --no-print-directory BUILD=$(R22_BUILD) SPEED_GRADE=g1100 THREADS=$(R21_THREADS) \
  LAYOUT_VARIANT=r21 SPARES=1 RTL_FILES="$(ECO2_RTL)" SIGNOFF_CONFIG=signoff/$(R22)_g1100.toml \
  DFT_DIR=$(R22_BUILD)/dft SPARE_MAPPING=eco2/mapping.txt $(foreach file,$(R22_FILES),-o $(R22_BUILD)/$(file))

# Each grade's views and timing checks run in a folder of its own, which links the one release 2.2 database.
r22_grade_make = $(MAKE) --no-print-directory BUILD=$(R22_BUILD)/$(1) SPEED_GRADE=$(1) THREADS=$(R21_THREADS) \
  LAYOUT_VARIANT=r21 SPARES=1 LAYOUT_NAME=$(R22_LAYOUT_NAME) SPARE_MAPPING=eco2/mapping.txt \
  $(foreach file,$(R22_FILES),-o $(R22_BUILD)/$(1)/$(file))

r22_grade_folder = mkdir -p $(R22_BUILD)/$(1) && \
  for file in $(R22_FILES); do ln -sfn ../$$file $(R22_BUILD)/$(1)/$$file; done && \
  if [ -d $(R22_BUILD)/$(1)/views ] && [ $(R22_BUILD)/fill.odb -nt $(R22_BUILD)/$(1)/views ]; then \
    rm -rf $(R22_BUILD)/$(1)/views; fi

# the layout of release 2.2, as runs/ names it
R22_LAYOUT_NAME := eco2-r1

.PHONY: release22 r22-views r22-views-read r22-views-compare r22-checks-grades r22-own-checks r22-spare-check-final \
  r22-spare-check-bad r22-scan-sim-final r22-floorplan-check eco2-xcheck eco2-formal eco2-formal-bad eco2-fifo-test

r22-views: r22-eco
	@for grade in $(R22_GRADES); do \
	  $(call r22_grade_folder,$$grade) && $(call r22_grade_make,$$grade) views && touch $(R22_BUILD)/$$grade/views || exit 1; \
	  $(R22_MAKE) spare-map SPARE_MAP=$(R22_BUILD)/$$grade/views/ofe_top_spares.csv || exit 1; \
	done

release22: r22-eco r22-views $(R22_DESIGNS) eco2-synth

r22-views-read: r22-views
	@status=0; \
	for grade in $(R22_GRADES); do \
	  $(call r22_grade_make,$$grade) views-read || status=1; \
	  $(call r22_grade_make,$$grade) views-read-bad || status=1; \
	done; exit $$status

r22-views-compare: r22-views
	@status=0; \
	for grade in $(R22_GRADES); do \
	  $(OWN_CHECK) r22_views_compare_$$grade $(R22_BUILD)/$$grade/logs/views_compare.log \
	    $(call r22_grade_make,$$grade) views-compare || status=1; \
	  $(call r22_grade_make,$$grade) views-compare-bad || status=1; \
	done; exit $$status

# the clock-tree, hold-buffer, threshold and utilization checks with each grade's constraints
r22-checks-grades: r22-eco
	@status=0; \
	for grade in $(R22_GRADES); do \
	  $(call r22_grade_folder,$$grade) && $(call r22_grade_make,$$grade) checks || status=1; \
	done; \
	$(call r22_grade_make,g1100) checks-bad || status=1; \
	exit $$status

# The floorplan and scan check reads a placed database: release 2.2's netlist in its placement, which is
# release 2.1's (the frozen check), is the mapping applied to release 2.1's placed database.
r22-floorplan-check: r22-map-placed
	$(MAKE) --no-print-directory BUILD=$(R22_PLACED) THREADS=$(R21_THREADS) -o $(R22_PLACED)/place_detail.odb \
	  floorplan-check floorplan-check-bad

r22-spare-check-final: r22-eco
	$(R22_MAKE) spare-check SPARE_STAGE=fill

r22-spare-check-bad: r22-eco
	$(R22_MAKE) spare-check-bad SPARE_STAGE=fill

# the chains are release 2.1's, which the ECO keeps
r22-scan-sim-final: r22-eco
	@mkdir -p $(R22_BUILD)/reports
	@cp $(R21_BUILD)/reports/scan_chains.rpt $(R22_BUILD)/reports/scan_chains.rpt
	$(R22_MAKE) scan-sim-final

eco2-xcheck: eco2-src
	$(DFT_PYTHON) scripts/xcheck.py --design $(ECO2_BUILD)/design.json --dir $(R22_BUILD)/dft/xcheck_eco2 \
	  -- $(call SIM_RTL_RUN,$(R22_BUILD)/dft/xcheck_eco2/files.f,xcheck_tb,1)

eco2-formal: eco2-src
	$(MAKE) --no-print-directory -C $(ECO2_SRC) formal FORMAL_OUT=$(abspath $(ECO2_BUILD)/formal)

eco2-formal-bad: eco2-src
	$(MAKE) --no-print-directory -C $(ECO2_SRC) formal-bad FORMAL_OUT=$(abspath $(ECO2_BUILD)/formal)

# the FIFO test at both clocks, on the sources of the release
eco2-fifo-test: eco2-src
	@status=0; \
	$(foreach grade,$(R22_GRADES),$(MAKE) --no-print-directory -C $(ECO2_SRC) fifo-test \
	  FIFO_TEST_DIR=$(abspath $(R22_BUILD)/fifo-test-$(grade)) FIFO_CORE_PERIOD=$(period_ps_$(grade)) || status=1;) \
	exit $$status

endif

ifeq ($(BUILD),build/$(TOP))

# CI: the mapping applied to release 2.1's placed database, then equivalence of that netlist with the patched
# copy's synthesis; and a broken mapping (a gate's output joined to a driven net), which the script must refuse.
R22_PLACED := $(R22_BUILD)/placed
R22_MAPPED = env DB_IN=$(R21_BUILD)/place_detail.odb MAPPING=$(2) NETLIST_OUT=$(1)/mapped.v \
  DEF_OUT=$(1)/placed.def DB_OUT=$(1)/place_detail.odb NETS_OUT=$(1)/nets.txt $(call LAYOUT_IN,$(1)) scripts/eco2_map.tcl

.PHONY: r22-map-placed r22-equivalence r22-map-bad
r22-map-placed: eco2-src
	$(MAKE) --no-print-directory r21-place
	@mkdir -p $(R22_PLACED)
	@$(call R22_MAPPED,$(R22_PLACED),eco2/mapping.txt) > $(R22_PLACED)/map.log 2>&1 \
	  || { tail -20 $(R22_PLACED)/map.log; exit 1; }
	@grep '^eco2_map:' $(R22_PLACED)/map.log

r22-equivalence: r22-map-placed eco2-synth
	@env THREADS=$(THREADS) NETLIST=$(R22_PLACED)/mapped.v REFERENCE=$(ECO2_BUILD)/synth.v HINTS=$(ECO2_BUILD)/stages \
	  tools/equivalence.sh $(R22_PLACED) $(TOP) > $(R22_PLACED)/equivalence.log 2>&1 \
	  || { tail -20 $(R22_PLACED)/equivalence.log; exit 1; }
	@tail -1 $(R22_PLACED)/equivalence.log

r22-map-bad: eco2-src
	$(MAKE) --no-print-directory r21-place
	$(EXPECT_FAILURE) $(R22_BUILD)/placed_bad/check.log tests/cases/eco2_mapping_bad/expected \
	  $(call R22_MAPPED,$(R22_BUILD)/placed_bad,tests/cases/eco2_mapping_bad/mapping.txt)

endif

ifeq ($(BUILD),build/$(TOP))

views: r22-views
	$(MAKE) --no-print-directory r22-masks

# power and leakage of each grade's sign-off run with and without the spare cells
r22-spare-power:
	@for grade in $(R22_GRADES); do \
	  $(CHECK_PYTHON) scripts/spare_power.py $(R22)_$$grade build/signoff/$(R22)_$$grade eco2/mapping.txt \
	    $(R22_BUILD)/reports/spare_power_$$grade.tsv || exit 1; \
	done

# Every own check on the release 2.2 database and sources, each run even after a failure.
R22_OWN_CHECKS := r22-start-check r22-start-check-bad r22-masks r22-masks-bad r22-map-bad r22-checks-grades \
  r22-floorplan-check r22-spare-check-final r22-spare-check-bad r22-scan-sim-final r22-views-read r22-views-compare \
  eco2-bench eco2-bench-r21 eco2-xcheck eco2-formal eco2-formal-bad eco2-fifo-test
r22-own-checks:
	@status=0; \
	for step in $(R22_OWN_CHECKS); do \
	  echo "== make $$step"; $(MAKE) --no-print-directory $$step || { echo "FAILED: make $$step"; status=1; }; \
	done; \
	exit $$status

# Release 2.2: release 2.1 from the RTL to the GDS, ECO 2 on it, the patched copy's synthesis and the views of
# both grades; then sign-off of both configurations on the one build, one after the other, with every own check
# beside them (they only read the build), and the spares' power. Open items of sign-off and the own checks'
# rows in signoff/pending do not fail it, anything else does.
R22_SIGNOFF_ARGS ?=
signoff: release22
	@status=0; mkdir -p $(R22_BUILD)/logs; \
	$(MAKE) --no-print-directory r22-own-checks > $(R22_BUILD)/logs/own_checks.log 2>&1 & checks=$$!; \
	for grade in $(R22_GRADES); do \
	  signoff run signoff/$(R22)_$$grade.toml $(R22_SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory r22-spare-power || status=1; \
	wait $$checks || status=1; \
	echo "== every own check ($(R22_BUILD)/logs/own_checks.log)"; cat $(R22_BUILD)/logs/own_checks.log; \
	exit $$status

endif

ifeq ($(BUILD),build/$(TOP))

.PHONY: r22-spare-check-placed r22-early

# the spare-cell check, with the mapping, on the mapped placed database
r22-spare-check-placed: r22-map-placed
	$(MAKE) --no-print-directory BUILD=$(R22_PLACED) SPARE_STAGE=place_detail SPARE_MAPPING=eco2/mapping.txt \
	  THREADS=$(THREADS) spare-check

# sign-off's early checks on the mapped placed database, at the fast grade
r22-early: r22-map-placed $(R22_DESIGNS)
	signoff run signoff/$(R22)_g1100.toml --early $(R22_PLACED)/placed.def

endif

# the README's picture, drawn from release 2.2's routed DEF with the spares that ECO 2 uses framed
.PHONY: r22-picture
r22-picture: r22-eco
	$(PYTHON_EXE) flow/image.py $(R22_BUILD)/final.def doc/layout.png 760 used=eco2/mapping.txt

# The run record's tables of ECO 2, release 2.1 before and release 2.2 after: each vd_* endpoint group's
# setup at SS and hold at FF from sign-off's timing tables, and each AXI4-Lite port's from the views' timing
# reads. They need sign-off of both releases (make signoff-r21 and make signoff) and both releases' view reads.
R21_SIGNOFF_DIR ?= build/signoff
R22_SIGNOFF_DIR ?= build/signoff
.PHONY: r22-run-tables
r22-run-tables:
	@for grade in $(R22_GRADES); do \
	  $(CHECK_PYTHON) scripts/verdict_groups.py route-s1 $(R21_SIGNOFF_DIR)/$(R21)_$$grade/timing/func/SS/sta.tsv \
	    $(R21_SIGNOFF_DIR)/$(R21)_$$grade/timing/func/FF/sta.tsv eco2-r1 \
	    $(R22_SIGNOFF_DIR)/$(R22)_$$grade/timing/func/SS/sta.tsv $(R22_SIGNOFF_DIR)/$(R22)_$$grade/timing/func/FF/sta.tsv \
	    runs/verdict_groups_r22_$$grade.rst > /dev/null || exit 1; \
	  $(CHECK_PYTHON) scripts/axil_ports.py "AXI4-Lite ports, $$grade" route-s1 $(R21_BUILD)/$$grade/views/read \
	    eco2-r1 $(R22_BUILD)/$$grade/views/read runs/axil_ports_$$grade.rst || exit 1; \
	done
