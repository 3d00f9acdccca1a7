# Release 2.0: one layout of release 1.1's function, built for the fast grade and signed off at both grades.
# Its sources are ECO 1's patched copy, and its stages are the release's, run by make on a build folder of
# their own with the grade's constraints.
R2 := ofe_top_r2
R2_BUILD := build/$(R2)
R2_GRADE := g1100
R2_GRADES := g1100 g1062
period_g1100 := 0.909091
period_g1062 := 0.941176
period_ps_g1100 := 909.091
period_ps_g1062 := 941.176

# the layout of release 2.0, as runs/ names it, for the measured skew schedule of the views
R2_LAYOUT := route-g3

# Layout runs repeat exactly only at one thread count, so release 2.0 is always built with this one.
R2_THREADS := 8

ifeq ($(BUILD),build/$(TOP))

R2_MAKE = $(MAKE) --no-print-directory BUILD=$(R2_BUILD) SPEED_GRADE=$(R2_GRADE) THREADS=$(R2_THREADS) LAYOUT_VARIANT=r2 \
  RTL_FILES="$(ECO_RTL)" SIGNOFF_CONFIG=signoff/ofe_top_$(R2_GRADE).toml DFT_DIR=$(R2_BUILD)/dft

.PHONY: release2 r2-views r2-views-read r2-views-compare r2-own-checks r2-function-checks r2-fifo-test \
  r2-synth-constraints r2-synth-constraints-bad r2-early r2-early-g1062

R2_DESIGNS := $(foreach grade,$(R2_GRADES),$(R2_BUILD)/design_$(grade).json)

# Sign-off's early checks on the placed DEF, at the fast grade in CI. The standard grade's are r2-early-g1062:
# its constraints differ only in the period and the uncertainties, which synthesis checks at both grades.
r2-early: $(R2_DESIGNS) eco-src
	$(R2_MAKE) early

r2-early-g1062: $(R2_DESIGNS) eco-src
	$(R2_MAKE) early SIGNOFF_CONFIG=signoff/ofe_top_g1062.toml

# any target of the release 2.0 build, as r2-TARGET
r2-%: $(ECO_BUILD)/design.json
	$(R2_MAKE) $*

# the design file of each grade, which gives the bench its clk_core period
$(R2_BUILD)/design_%.json: $(ECO_BUILD)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/grade_design.py $< $(period_$*) $@


# Each grade's views and view checks run in a folder of its own, which links the one release 2.0 database.
# A grade's views are written again whenever that database is newer than they are.
R2_LINKED := fill.odb floorplan.odb final.def final.v final_pg.v ofe_top.spef final.gds
grade_make = $(MAKE) --no-print-directory BUILD=$(R2_BUILD)/$(1) SPEED_GRADE=$(1) THREADS=$(R2_THREADS) LAYOUT_VARIANT=r2 \
  LAYOUT_NAME=$(R2_LAYOUT) \
  $(foreach file,$(R2_LINKED),-o $(R2_BUILD)/$(1)/$(file))

grade_folder = mkdir -p $(R2_BUILD)/$(1) && \
  for file in $(R2_LINKED); do ln -sfn ../$$file $(R2_BUILD)/$(1)/$$file; done && \
  if [ -d $(R2_BUILD)/$(1)/views ] && [ $(R2_BUILD)/fill.odb -nt $(R2_BUILD)/$(1)/views ]; then \
    rm -rf $(R2_BUILD)/$(1)/views; fi

r2-views: r2-gds
	@for grade in $(R2_GRADES); do \
	  $(call grade_folder,$$grade) && $(call grade_make,$$grade) views && touch $(R2_BUILD)/$$grade/views || exit 1; \
	done

release2: r2-gds r2-views $(R2_DESIGNS)

views-r20: r2-views

r2-views-read: r2-views
	@status=0; \
	for grade in $(R2_GRADES); do \
	  $(call grade_make,$$grade) views-read || status=1; \
	  $(call grade_make,$$grade) views-read-bad || status=1; \
	done; exit $$status

# each grade under its own key in signoff/pending
r2-views-compare: r2-views
	@status=0; \
	for grade in $(R2_GRADES); do \
	  $(OWN_CHECK) r2_views_compare_$$grade $(R2_BUILD)/$$grade/logs/views_compare.log \
	    $(call grade_make,$$grade) views-compare || status=1; \
	  $(call grade_make,$$grade) views-compare-bad || status=1; \
	done; exit $$status

# the FIFO test at both clocks, on the sources of the release
r2-fifo-test: eco-src
	@status=0; \
	$(foreach grade,$(R2_GRADES),$(MAKE) --no-print-directory -C $(ECO_SRC) fifo-test \
	  FIFO_TEST_DIR=$(abspath $(R2_BUILD)/fifo-test-$(grade)) FIFO_CORE_PERIOD=$(period_ps_$(grade)) || status=1;) \
	exit $$status

# The constraints' check at synthesis for both grades: the layout's synthesis, and one of the same sources
# against the other grade in a folder of its own.
R2_CHECK_SYNTH := $(R2_BUILD)/synth_g1062
r2-synth-constraints: eco-src
	$(R2_MAKE) synth-constraints
	$(MAKE) --no-print-directory BUILD=$(R2_CHECK_SYNTH) SPEED_GRADE=g1062 THREADS=$(R2_THREADS) \
	  RTL_FILES="$(ECO_RTL)" synth-constraints

r2-synth-constraints-bad: eco-src
	$(R2_MAKE) synth-constraints-bad
	$(MAKE) --no-print-directory BUILD=$(R2_CHECK_SYNTH) SPEED_GRADE=g1062 THREADS=$(R2_THREADS) \
	  RTL_FILES="$(ECO_RTL)" synth-constraints-bad

# sign-off's checks of the sources alone, on the fast grade's configuration
r2-function-checks: $(R2_DESIGNS)
	signoff run signoff/ofe_top_g1100.toml --only $(FUNCTION_CHECKS) --out build/signoff-r2-function -j $(THREADS)

# Every own check on the release 2.0 database, each run even after a failure. The proofs, the four-state
# simulation and the sources are ECO 1's, which release 2.0 builds unchanged.
R2_OWN_CHECKS := r2-checks r2-checks-bad r2-floorplan-check r2-floorplan-check-bad r2-scan-sim-final r2-views-read \
  r2-views-compare eco-xcheck eco-formal eco-formal-bad r2-fifo-test
r2-own-checks:
	@status=0; \
	for step in $(R2_OWN_CHECKS); do \
	  echo "== make $$step"; $(MAKE) --no-print-directory $$step || { echo "FAILED: make $$step"; status=1; }; \
	done; \
	exit $$status

# Release 2.0 from the RTL to the GDS and the views of both grades, then sign-off of both configurations on
# the one build and every own check (release 2.1's layout, mk/release21.mk, is the product's). Open items of sign-off and the own checks' rows in signoff/pending do
# not fail it, anything else does.
R2_SIGNOFF_ARGS ?=
signoff-r20: release2
	@status=0; \
	for grade in $(R2_GRADES); do \
	  signoff run signoff/ofe_top_$$grade.toml $(R2_SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory r2-own-checks || status=1; \
	exit $$status

endif
