# Release 2.3's part of the build: its layout (route-v3), views, sign-off and own checks. Release 2.4 is a new
# layout, so the Makefile no longer includes this file; it runs at commit 536fe7e (make signoff there).

R23 := ofe_top_r23
R23_BUILD := build/$(R23)
R23_GRADE := g1100
R23_GRADES := g1100 g1062
R23_DESIGNS := $(foreach grade,$(R23_GRADES),$(R23_BUILD)/design_$(grade).json)

# the layout of release 2.3, as runs/ names it, for the measured skew schedule of the views
R23_LAYOUT := route-v3

# Layout runs repeat exactly only at one thread count, so release 2.3 is always built with this one.
R23_THREADS := 8

# the design file of each grade, which gives the bench its clk_core period
$(R23_BUILD)/design_%.json: $(ECO3_BUILD)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/grade_design.py $< $(period_$*) $@

ifeq ($(BUILD),build/$(TOP))

R23_MAKE = $(MAKE) --no-print-directory BUILD=$(R23_BUILD) SPEED_GRADE=$(R23_GRADE) THREADS=$(R23_THREADS) \
  LAYOUT_VARIANT=r21 SPARES=1 RTL_FILES="$(ECO3_RTL)" SIGNOFF_CONFIG=signoff/$(R23)_$(R23_GRADE).toml \
  DFT_DIR=$(R23_BUILD)/dft

# any target of the release 2.3 build, as r23-TARGET
r23-%: $(ECO3_BUILD)/design.json
	$(R23_MAKE) $*

.PHONY: release23 r23-views r23-views-read r23-views-compare r23-checks-grades r23-own-checks r23-function-checks \
  r23-fifo-test r23-synth-constraints r23-synth-constraints-bad r23-early r23-early-g1062 r23-spare-check \
  r23-spare-check-final r23-spare-check-bad r23-picture eco3-xcheck eco3-formal eco3-formal-bad views signoff

# Sign-off's early checks on the placed DEF, at the fast grade in CI; the standard grade's are r23-early-g1062.
r23-early: $(R23_DESIGNS) eco3-src
	$(R23_MAKE) early

r23-early-g1062: $(R23_DESIGNS) eco3-src
	$(R23_MAKE) early SIGNOFF_CONFIG=signoff/$(R23)_g1062.toml

# Each grade's views and view checks run in a folder of its own, which links the one release 2.3 database.
r23_grade_make = $(MAKE) --no-print-directory BUILD=$(R23_BUILD)/$(1) SPEED_GRADE=$(1) THREADS=$(R23_THREADS) \
  LAYOUT_VARIANT=r21 SPARES=1 LAYOUT_NAME=$(R23_LAYOUT) \
  $(foreach file,$(R2_LINKED),-o $(R23_BUILD)/$(1)/$(file))

r23_grade_folder = mkdir -p $(R23_BUILD)/$(1) && \
  for file in $(R2_LINKED); do ln -sfn ../$$file $(R23_BUILD)/$(1)/$$file; done && \
  if [ -d $(R23_BUILD)/$(1)/views ] && [ $(R23_BUILD)/fill.odb -nt $(R23_BUILD)/$(1)/views ]; then \
    rm -rf $(R23_BUILD)/$(1)/views; fi

# the spare-cell map of the hand-off, in each grade's views
r23-views: r23-gds
	@for grade in $(R23_GRADES); do \
	  $(call r23_grade_folder,$$grade) && $(call r23_grade_make,$$grade) views && touch $(R23_BUILD)/$$grade/views || exit 1; \
	  $(R23_MAKE) spare-map SPARE_MAP=$(R23_BUILD)/$$grade/views/ofe_top_spares.csv || exit 1; \
	done

release23: r23-gds r23-views $(R23_DESIGNS)

views: r23-views

r23-views-read: r23-views
	@status=0; \
	for grade in $(R23_GRADES); do \
	  $(call r23_grade_make,$$grade) views-read || status=1; \
	  $(call r23_grade_make,$$grade) views-read-bad || status=1; \
	done; exit $$status

# each grade under its own key in signoff/pending
r23-views-compare: r23-views
	@status=0; \
	for grade in $(R23_GRADES); do \
	  $(OWN_CHECK) r23_views_compare_$$grade $(R23_BUILD)/$$grade/logs/views_compare.log \
	    $(call r23_grade_make,$$grade) views-compare || status=1; \
	  $(call r23_grade_make,$$grade) views-compare-bad || status=1; \
	done; exit $$status

# the clock-tree, hold-buffer, threshold and utilization checks with each grade's constraints
r23-checks-grades: r23-gds
	@status=0; \
	for grade in $(R23_GRADES); do \
	  $(call r23_grade_folder,$$grade) && $(call r23_grade_make,$$grade) checks || status=1; \
	done; \
	$(call r23_grade_make,g1100) checks-bad || status=1; \
	exit $$status

# the FIFO test at both clocks, on the sources of the release
r23-fifo-test: eco3-src
	@status=0; \
	$(foreach grade,$(R23_GRADES),$(MAKE) --no-print-directory -C $(ECO3_SRC) fifo-test \
	  FIFO_TEST_DIR=$(abspath $(R23_BUILD)/fifo-test-$(grade)) FIFO_CORE_PERIOD=$(period_ps_$(grade)) || status=1;) \
	exit $$status

# the constraints' check at synthesis for both grades
R23_CHECK_SYNTH := $(R23_BUILD)/synth_g1062
r23-synth-constraints: eco3-src
	$(R23_MAKE) synth-constraints
	$(MAKE) --no-print-directory BUILD=$(R23_CHECK_SYNTH) SPEED_GRADE=g1062 THREADS=$(R23_THREADS) \
	  RTL_FILES="$(ECO3_RTL)" synth-constraints

r23-synth-constraints-bad: eco3-src
	$(R23_MAKE) synth-constraints-bad
	$(MAKE) --no-print-directory BUILD=$(R23_CHECK_SYNTH) SPEED_GRADE=g1062 THREADS=$(R23_THREADS) \
	  RTL_FILES="$(ECO3_RTL)" synth-constraints-bad

# sign-off's checks of the sources alone, on the fast grade's configuration
r23-function-checks: $(R23_DESIGNS)
	signoff run signoff/$(R23)_g1100.toml --only $(FUNCTION_CHECKS) --out build/signoff-r23-function -j $(THREADS)

# the spare-cell check on the placed design (CI) and on the routed one (sign-off), and on its broken input
r23-spare-check: eco3-src
	$(R23_MAKE) spare-check SPARE_STAGE=place_detail

r23-spare-check-final: eco3-src
	$(R23_MAKE) spare-check SPARE_STAGE=fill

r23-spare-check-bad: eco3-src
	$(R23_MAKE) spare-check-bad SPARE_STAGE=place_detail

# the patched bench, every run on release 2.3's sources, and on release 2.2's RTL, where the template access
# checks of the axil run must fail
ECO3_BENCH_GRADE := g1100
ECO3_R22 := build/ofe_top_eco3_r22
ECO3_R22_SRC := $(ECO3_R22)/src
ECO3_R22_PATCHES := $(filter-out eco3/rtl.patch eco3/formal.patch,$(ECO3_PATCHES))

$(ECO3_R22)/stamps/src: $(ECO3_R22_PATCHES) $(ECO2_BUILD)/design.json FORCE
	$(call stamp,$(ECO3_R22_PATCHES) $(ECO2_BUILD)/design.json $(shell find $(ECO2_SRC) -type f 2>/dev/null | sort),copy and patch)

$(ECO3_R22)/design.json: $(ECO3_R22)/stamps/src scripts/eco_design.py
	@rm -rf $(ECO3_R22_SRC) && mkdir -p $(ECO3_R22_SRC)
	@cp -r $(ECO2_SRC)/. $(ECO3_R22_SRC)/
	@for patch in $(ECO3_R22_PATCHES); do \
	  patch --quiet --batch -p1 -d $(ECO3_R22_SRC) < $$patch || { echo "eco3-bench-r22: $$patch does not apply"; exit 1; }; \
	done
	$(CHECK_PYTHON) scripts/eco_design.py $(ECO3_R22_SRC)/design.json $(ECO3_R22_SRC) $@

$(ECO3_R22)/design_%.json: $(ECO3_R22)/design.json scripts/grade_design.py
	$(CHECK_PYTHON) scripts/grade_design.py $< $(period_$*) $@

.PHONY: eco3-bench eco3-bench-r22 eco3-fifo-reset eco3-fifo-reset-r22

eco3-bench: $(R23_BUILD)/design_$(ECO3_BENCH_GRADE).json
	@$(MAKE) --no-print-directory bench-run BENCH_DESIGN=$< BENCH_MODELS=$(ECO3_SRC)/tb/models \
	  BENCH_OUT=$(ECO3_BUILD)/bench

eco3-bench-r22: $(ECO3_R22)/design_$(ECO3_BENCH_GRADE).json
	$(EXPECT_FAILURE) $(ECO3_R22)/bench/check.log tests/cases/eco3_bench_r22/expected \
	  $(MAKE) --no-print-directory bench-run BENCH_DESIGN=$< BENCH_MODELS=$(ECO3_R22_SRC)/tb/models \
	  BENCH_OUT=$(ECO3_R22)/bench

# the FIFO reset case with one pointer register late, at every depth and both clocks, on release 2.3's FIFO,
# and on release 2.2's, where the torn pointer must fail it
eco3-fifo-reset: eco3-src
	$(MAKE) --no-print-directory fifo-reset-test FIFO_RESET_SRC=$(ECO3_SRC) FIFO_RESET_DIR=$(ECO3_BUILD)/fifo-reset

eco3-fifo-reset-r22: eco2-src
	$(EXPECT_FAILURE) $(ECO3_BUILD)/fifo-reset-r22/check.log tests/cases/eco3_fifo_reset_r22/expected \
	  $(MAKE) --no-print-directory fifo-reset-test FIFO_RESET_SRC=$(ECO2_SRC) FIFO_RESET_DIR=$(ECO3_BUILD)/fifo-reset-r22

eco3-xcheck: eco3-src
	$(DFT_PYTHON) scripts/xcheck.py --design $(ECO3_BUILD)/design.json --dir $(R23_BUILD)/dft/xcheck_eco3 \
	  -- $(call SIM_RTL_RUN,$(R23_BUILD)/dft/xcheck_eco3/files.f,xcheck_tb,1)

eco3-formal: eco3-src
	$(MAKE) --no-print-directory -C $(ECO3_SRC) formal FORMAL_OUT=$(abspath $(ECO3_BUILD)/formal)

eco3-formal-bad: eco3-src
	$(MAKE) --no-print-directory -C $(ECO3_SRC) formal-bad FORMAL_OUT=$(abspath $(ECO3_BUILD)/formal)

# the README's picture, drawn from release 2.3's routed DEF
r23-picture: r23-gds
	$(PYTHON_EXE) flow/image.py $(R23_BUILD)/final.def doc/layout.png 760

# Every own check on the release 2.3 database and sources, each run even after a failure.
R23_OWN_CHECKS := r23-checks-grades r23-floorplan-check r23-floorplan-check-bad r23-spare-check-final \
  r23-spare-check-bad r23-scan-sim-final r23-views-read r23-views-compare eco3-bench eco3-bench-r22 \
  eco3-fifo-reset eco3-fifo-reset-r22 eco3-xcheck eco3-formal eco3-formal-bad r23-fifo-test
r23-own-checks:
	@status=0; \
	for step in $(R23_OWN_CHECKS); do \
	  echo "== make $$step"; $(MAKE) --no-print-directory $$step || { echo "FAILED: make $$step"; status=1; }; \
	done; \
	exit $$status

# Release 2.3 from the RTL to the GDS and the views of both grades; then sign-off of both configurations on
# the one build, one after the other, with every own check beside them (they only read the build). Open items
# of sign-off and the own checks' rows in signoff/pending do not fail it, anything else does.
R23_SIGNOFF_ARGS ?=
signoff: release23
	@status=0; mkdir -p $(R23_BUILD)/logs; \
	$(MAKE) --no-print-directory r23-own-checks > $(R23_BUILD)/logs/own_checks.log 2>&1 & checks=$$!; \
	for grade in $(R23_GRADES); do \
	  signoff run signoff/$(R23)_$$grade.toml $(R23_SIGNOFF_ARGS) || status=1; \
	done; \
	wait $$checks || status=1; \
	echo "== every own check ($(R23_BUILD)/logs/own_checks.log)"; cat $(R23_BUILD)/logs/own_checks.log; \
	exit $$status

endif
