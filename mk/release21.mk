# Release 2.1: release 2.0's netlist in a new layout that carries a spare-cell fabric, signed off at both
# grades. Its sources are ECO 1's patched copy, as for release 2.0; its stages run on a build folder of their
# own, with the spare-cell stage (SPARES=1) and the layout variant r21.
R21 := ofe_top_r21
R21_BUILD := build/$(R21)
R21_GRADE := g1100
R21_GRADES := g1100 g1062

# the layout of release 2.1, as runs/ names it, for the measured skew schedule of the views
R21_LAYOUT := route-s1

# Layout runs repeat exactly only at one thread count, so release 2.1 is always built with this one.
R21_THREADS := 8

ifeq ($(BUILD),build/$(TOP))

R21_MAKE = $(MAKE) --no-print-directory BUILD=$(R21_BUILD) SPEED_GRADE=$(R21_GRADE) THREADS=$(R21_THREADS) \
  LAYOUT_VARIANT=r21 SPARES=1 RTL_FILES="$(ECO_RTL)" SIGNOFF_CONFIG=signoff/$(R21)_$(R21_GRADE).toml \
  DFT_DIR=$(R21_BUILD)/dft

.PHONY: release21 r21-views r21-views-read r21-views-compare r21-own-checks r21-function-checks r21-fifo-test \
  r21-synth-constraints r21-synth-constraints-bad r21-early r21-early-g1062 r21-spare-check r21-spare-check-final \
  r21-spare-check-bad r21-spare-map

R21_DESIGNS := $(foreach grade,$(R21_GRADES),$(R21_BUILD)/design_$(grade).json)

# Sign-off's early checks on the placed DEF, at the fast grade in CI; the standard grade's are r21-early-g1062.
r21-early: $(R21_DESIGNS) eco-src
	$(R21_MAKE) early

r21-early-g1062: $(R21_DESIGNS) eco-src
	$(R21_MAKE) early SIGNOFF_CONFIG=signoff/$(R21)_g1062.toml

# any target of the release 2.1 build, as r21-TARGET
r21-%: $(ECO_BUILD)/design.json
	$(R21_MAKE) $*

# the design file of each grade, which gives the bench its clk_core period
$(R21_BUILD)/design_%.json: $(ECO_BUILD)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/grade_design.py $< $(period_$*) $@

# Each grade's views and view checks run in a folder of its own, which links the one release 2.1 database.
r21_grade_make = $(MAKE) --no-print-directory BUILD=$(R21_BUILD)/$(1) SPEED_GRADE=$(1) THREADS=$(R21_THREADS) \
  LAYOUT_VARIANT=r21 SPARES=1 LAYOUT_NAME=$(R21_LAYOUT) \
  $(foreach file,$(R2_LINKED),-o $(R21_BUILD)/$(1)/$(file))

r21_grade_folder = mkdir -p $(R21_BUILD)/$(1) && \
  for file in $(R2_LINKED); do ln -sfn ../$$file $(R21_BUILD)/$(1)/$$file; done && \
  if [ -d $(R21_BUILD)/$(1)/views ] && [ $(R21_BUILD)/fill.odb -nt $(R21_BUILD)/$(1)/views ]; then \
    rm -rf $(R21_BUILD)/$(1)/views; fi

# the spare-cell map of the hand-off, in each grade's views
R21_SPARE_MAP = $(R21_BUILD)/$(1)/views/ofe_top_spares.csv
r21-views: r21-gds
	@for grade in $(R21_GRADES); do \
	  $(call r21_grade_folder,$$grade) && $(call r21_grade_make,$$grade) views && touch $(R21_BUILD)/$$grade/views || exit 1; \
	  $(R21_MAKE) spare-map SPARE_MAP=$(call R21_SPARE_MAP,$$grade) || exit 1; \
	done

release21: r21-gds r21-views $(R21_DESIGNS)

views-r21: r21-views

r21-views-read: r21-views
	@status=0; \
	for grade in $(R21_GRADES); do \
	  $(call r21_grade_make,$$grade) views-read || status=1; \
	  $(call r21_grade_make,$$grade) views-read-bad || status=1; \
	done; exit $$status

# each grade under its own key in signoff/pending
r21-views-compare: r21-views
	@status=0; \
	for grade in $(R21_GRADES); do \
	  $(OWN_CHECK) r21_views_compare_$$grade $(R21_BUILD)/$$grade/logs/views_compare.log \
	    $(call r21_grade_make,$$grade) views-compare || status=1; \
	  $(call r21_grade_make,$$grade) views-compare-bad || status=1; \
	done; exit $$status

# the FIFO test at both clocks, on the sources of the release
r21-fifo-test: eco-src
	@status=0; \
	$(foreach grade,$(R21_GRADES),$(MAKE) --no-print-directory -C $(ECO_SRC) fifo-test \
	  FIFO_TEST_DIR=$(abspath $(R21_BUILD)/fifo-test-$(grade)) FIFO_CORE_PERIOD=$(period_ps_$(grade)) || status=1;) \
	exit $$status

# the constraints' check at synthesis for both grades, as for release 2.0
R21_CHECK_SYNTH := $(R21_BUILD)/synth_g1062
r21-synth-constraints: eco-src
	$(R21_MAKE) synth-constraints
	$(MAKE) --no-print-directory BUILD=$(R21_CHECK_SYNTH) SPEED_GRADE=g1062 THREADS=$(R21_THREADS) \
	  RTL_FILES="$(ECO_RTL)" synth-constraints

r21-synth-constraints-bad: eco-src
	$(R21_MAKE) synth-constraints-bad
	$(MAKE) --no-print-directory BUILD=$(R21_CHECK_SYNTH) SPEED_GRADE=g1062 THREADS=$(R21_THREADS) \
	  RTL_FILES="$(ECO_RTL)" synth-constraints-bad

# sign-off's checks of the sources alone, on the fast grade's configuration
r21-function-checks: $(R21_DESIGNS)
	signoff run signoff/$(R21)_g1100.toml --only $(FUNCTION_CHECKS) --out build/signoff-r21-function -j $(THREADS)

# the spare-cell check on the placed design (CI) and on the routed one (sign-off), and on its broken input
r21-spare-check: $(ECO_BUILD)/design.json
	$(R21_MAKE) spare-check SPARE_STAGE=place_detail

r21-spare-check-final: $(ECO_BUILD)/design.json
	$(R21_MAKE) spare-check SPARE_STAGE=fill

r21-spare-check-bad: $(ECO_BUILD)/design.json
	$(R21_MAKE) spare-check-bad SPARE_STAGE=place_detail

# Every own check on the release 2.1 database, each run even after a failure. The proofs, the four-state
# simulation and the sources are ECO 1's, which release 2.1 builds unchanged.
R21_OWN_CHECKS := r21-checks r21-checks-bad r21-floorplan-check r21-floorplan-check-bad r21-spare-check-final \
  r21-spare-check-bad r21-scan-sim-final r21-views-read r21-views-compare eco-xcheck eco-formal eco-formal-bad \
  r21-fifo-test
r21-own-checks:
	@status=0; \
	for step in $(R21_OWN_CHECKS); do \
	  echo "== make $$step"; $(MAKE) --no-print-directory $$step || { echo "FAILED: make $$step"; status=1; }; \
	done; \
	exit $$status

# Release 2.1 from the RTL to the GDS and the views of both grades, then sign-off of both configurations on
# the one build and every own check. Open items of sign-off and the own checks' rows in signoff/pending do
# not fail it, anything else does.
R21_SIGNOFF_ARGS ?=
signoff-r21: release21
	@status=0; \
	for grade in $(R21_GRADES); do \
	  signoff run signoff/$(R21)_$$grade.toml $(R21_SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory r21-own-checks || status=1; \
	exit $$status

endif
