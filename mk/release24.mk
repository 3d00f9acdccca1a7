# Release 2.4: the commit record and TCP zero-flag mends of eco4/, applied to a copy of release 2.3's patched
# copy, in a new layout with the spare-cell fabric, built for the fast grade and signed off at both grades. The
# sources of releases 1.0 to 2.3 stay as they are.
ECO4 := ofe_top_eco4
ECO4_BUILD := build/$(ECO4)
ECO4_SRC := $(ECO4_BUILD)/src
ECO4_PATCHES := $(sort $(wildcard eco4/*.patch))
ECO4_RTL := $(addprefix $(ECO4_SRC)/,$(RTL_FILES))

.PHONY: eco4-src

# a copy of a patched source tree with more patches applied: target folder, source folder, patches, name
define eco_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(2)/. $(1)/
	@for patch in $(3); do \
	  patch --quiet --batch -p1 -d $(1) < $$patch || { echo "$(4): $$patch does not apply"; exit 1; }; \
	done
endef

$(ECO4_BUILD)/stamps/src: $(ECO4_PATCHES) $(ECO3_BUILD)/design.json FORCE
	$(call stamp,$(ECO4_PATCHES) $(ECO3_BUILD)/design.json $(shell find $(ECO3_SRC) -type f 2>/dev/null | sort),copy and patch)

$(ECO4_BUILD)/design.json: $(ECO4_BUILD)/stamps/src scripts/eco_design.py
	$(call eco_copy,$(ECO4_SRC),$(ECO3_SRC),$(ECO4_PATCHES),eco4-src)
	$(CHECK_PYTHON) scripts/eco_design.py $(ECO4_SRC)/design.json $(ECO4_SRC) $@

eco4-src: $(ECO4_BUILD)/design.json

R24 := ofe_top_r24
R24_BUILD := build/$(R24)
R24_GRADE := g1100
R24_GRADES := g1100 g1062
R24_DESIGNS := $(foreach grade,$(R24_GRADES),$(R24_BUILD)/design_$(grade).json)

# the layout of release 2.4, as runs/ names it, for the measured skew schedule of the views
R24_LAYOUT := route-v9

# Layout runs repeat exactly only at one thread count, so release 2.4 is always built with this one.
R24_THREADS := 8

# the design file of each grade, which gives the bench its clk_core period
$(R24_BUILD)/design_%.json: $(ECO4_BUILD)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) scripts/grade_design.py $< $(period_$*) $@

ifeq ($(BUILD),build/$(TOP))

R24_MAKE = $(MAKE) --no-print-directory BUILD=$(R24_BUILD) SPEED_GRADE=$(R24_GRADE) THREADS=$(R24_THREADS) \
  LAYOUT_VARIANT=r24 SPARES=1 RTL_FILES="$(ECO4_RTL)" SIGNOFF_CONFIG=signoff/$(R24)_$(R24_GRADE).toml \
  DFT_DIR=$(R24_BUILD)/dft

# any target of the release 2.4 build, as r24-TARGET
r24-%: $(ECO4_BUILD)/design.json
	$(R24_MAKE) $*

.PHONY: release24 r24-views r24-views-read r24-views-compare r24-checks-grades r24-own-checks r24-function-checks \
  r24-fifo-test r24-synth-constraints r24-synth-constraints-bad r24-early r24-early-g1062 r24-spare-check \
  r24-spare-check-final r24-spare-check-bad r24-picture eco4-xcheck eco4-formal eco4-formal-bad views signoff

# Sign-off's early checks on the placed DEF, at the fast grade in CI; the standard grade's are r24-early-g1062.
r24-early: $(R24_DESIGNS) eco4-src
	$(R24_MAKE) early

r24-early-g1062: $(R24_DESIGNS) eco4-src
	$(R24_MAKE) early SIGNOFF_CONFIG=signoff/$(R24)_g1062.toml

# Each grade's views and view checks run in a folder of its own, which links the one release 2.4 database.
r24_grade_make = $(MAKE) --no-print-directory BUILD=$(R24_BUILD)/$(1) SPEED_GRADE=$(1) THREADS=$(R24_THREADS) \
  LAYOUT_VARIANT=r24 SPARES=1 LAYOUT_NAME=$(R24_LAYOUT) \
  $(foreach file,$(R2_LINKED),-o $(R24_BUILD)/$(1)/$(file))

r24_grade_folder = mkdir -p $(R24_BUILD)/$(1) && \
  for file in $(R2_LINKED); do ln -sfn ../$$file $(R24_BUILD)/$(1)/$$file; done && \
  if [ -d $(R24_BUILD)/$(1)/views ] && [ $(R24_BUILD)/fill.odb -nt $(R24_BUILD)/$(1)/views ]; then \
    rm -rf $(R24_BUILD)/$(1)/views; fi

# the spare-cell map of the hand-off, in each grade's views
r24-views: r24-gds
	@for grade in $(R24_GRADES); do \
	  $(call r24_grade_folder,$$grade) && $(call r24_grade_make,$$grade) views && touch $(R24_BUILD)/$$grade/views || exit 1; \
	  $(R24_MAKE) spare-map SPARE_MAP=$(R24_BUILD)/$$grade/views/ofe_top_spares.csv || exit 1; \
	done

release24: r24-gds r24-views $(R24_DESIGNS)

views: r24-views

r24-views-read: r24-views
	@status=0; \
	for grade in $(R24_GRADES); do \
	  $(call r24_grade_make,$$grade) views-read || status=1; \
	  $(call r24_grade_make,$$grade) views-read-bad || status=1; \
	done; exit $$status

# each grade under its own key in signoff/pending
r24-views-compare: r24-views
	@status=0; \
	for grade in $(R24_GRADES); do \
	  $(OWN_CHECK) r24_views_compare_$$grade $(R24_BUILD)/$$grade/logs/views_compare.log \
	    $(call r24_grade_make,$$grade) views-compare || status=1; \
	  $(call r24_grade_make,$$grade) views-compare-bad || status=1; \
	done; exit $$status

# the clock-tree, hold-buffer, threshold and utilization checks with each grade's constraints
r24-checks-grades: r24-gds
	@status=0; \
	for grade in $(R24_GRADES); do \
	  $(call r24_grade_folder,$$grade) && $(call r24_grade_make,$$grade) checks || status=1; \
	done; \
	$(call r24_grade_make,g1100) checks-bad || status=1; \
	exit $$status

# the FIFO test at both clocks, on the sources of the release
r24-fifo-test: eco4-src
	@status=0; \
	$(foreach grade,$(R24_GRADES),$(MAKE) --no-print-directory -C $(ECO4_SRC) fifo-test \
	  FIFO_TEST_DIR=$(abspath $(R24_BUILD)/fifo-test-$(grade)) FIFO_CORE_PERIOD=$(period_ps_$(grade)) || status=1;) \
	exit $$status

# the constraints' check at synthesis for both grades
R24_CHECK_SYNTH := $(R24_BUILD)/synth_g1062
r24-synth-constraints: eco4-src
	$(R24_MAKE) synth-constraints
	$(MAKE) --no-print-directory BUILD=$(R24_CHECK_SYNTH) SPEED_GRADE=g1062 THREADS=$(R24_THREADS) \
	  RTL_FILES="$(ECO4_RTL)" synth-constraints

r24-synth-constraints-bad: eco4-src
	$(R24_MAKE) synth-constraints-bad
	$(MAKE) --no-print-directory BUILD=$(R24_CHECK_SYNTH) SPEED_GRADE=g1062 THREADS=$(R24_THREADS) \
	  RTL_FILES="$(ECO4_RTL)" synth-constraints-bad

# sign-off's checks of the sources alone, on the fast grade's configuration
r24-function-checks: $(R24_DESIGNS)
	signoff run signoff/$(R24)_g1100.toml --only $(FUNCTION_CHECKS) --out build/signoff-r24-function -j $(THREADS)

# the spare-cell check on the placed design (CI) and on the routed one (sign-off), and on its broken input
r24-spare-check: eco4-src
	$(R24_MAKE) spare-check SPARE_STAGE=place_detail

r24-spare-check-final: eco4-src
	$(R24_MAKE) spare-check SPARE_STAGE=fill

r24-spare-check-bad: eco4-src
	$(R24_MAKE) spare-check-bad SPARE_STAGE=place_detail

# The patched bench: every run on release 2.4's sources at the built FIFO depth, and in copies at depths 7
# and 8, where a session bank's last port gets its session word latest; the latency run, which ends with the
# TCP zero-sum rounds, at depth 8 in two states as well. The runs that release 2.4 extends go on release 2.3's
# RTL too, where they must fail: core_reset on its commit records, latency at depth 8 in two states.
ECO4_BENCH_GRADE := g1100
ECO4_DEPTHS := 7 8
ECO4_R23 := build/ofe_top_eco4_r23
ECO4_R23_SRC := $(ECO4_R23)/src
ECO4_R23_PATCHES := $(filter-out eco4/rtl.patch eco4/formal.patch,$(ECO4_PATCHES))

$(ECO4_R23)/stamps/src: $(ECO4_R23_PATCHES) $(ECO3_BUILD)/design.json FORCE
	$(call stamp,$(ECO4_R23_PATCHES) $(ECO3_BUILD)/design.json $(shell find $(ECO3_SRC) -type f 2>/dev/null | sort),copy and patch)

$(ECO4_R23)/design.json: $(ECO4_R23)/stamps/src scripts/eco_design.py
	$(call eco_copy,$(ECO4_R23_SRC),$(ECO3_SRC),$(ECO4_R23_PATCHES),eco4-bench-r23)
	$(CHECK_PYTHON) scripts/eco_design.py $(ECO4_R23_SRC)/design.json $(ECO4_R23_SRC) $@

# a copy of a source tree with another EGRESS_FIFO_DEPTH: folder, source folder, depth
define depth_copy
	@rm -rf $(1)/src && mkdir -p $(1)/src && cp -r $(2)/. $(1)/src/
	@sed -i 's/EGRESS_FIFO_DEPTH = [0-9]*;/EGRESS_FIFO_DEPTH = $(3);/' $(1)/src/rtl/ofe_pkg.sv
	@grep -q 'EGRESS_FIFO_DEPTH = $(3);' $(1)/src/rtl/ofe_pkg.sv || { echo "FAIL: no FIFO depth set in $(1)"; exit 1; }
	$(CHECK_PYTHON) scripts/eco_design.py $(1)/src/design.json $(1)/src $(1)/design.json
endef

build/ofe_top_eco4_d%/design.json: $(ECO4_BUILD)/design.json scripts/eco_design.py
	$(call depth_copy,$(@D),$(ECO4_SRC),$*)

build/ofe_top_eco4_r23_d%/design.json: $(ECO4_R23)/design.json scripts/eco_design.py
	$(call depth_copy,$(@D),$(ECO4_R23_SRC),$*)

# the depth copies' design files are kept, so that a second run does not copy the sources again
.PRECIOUS: build/ofe_top_eco4%/design.json

build/ofe_top_eco4%/design_$(ECO4_BENCH_GRADE).json: build/ofe_top_eco4%/design.json scripts/grade_design.py
	$(CHECK_PYTHON) scripts/grade_design.py $< $(period_$(ECO4_BENCH_GRADE)) $@

.PHONY: eco4-bench eco4-bench-depth eco4-bench-r23 eco4-bench-r23-depth r24-fifo-reset

eco4-bench: $(R24_BUILD)/design_$(ECO4_BENCH_GRADE).json
	@$(MAKE) --no-print-directory bench-run BENCH_DESIGN=$< BENCH_MODELS=$(ECO4_SRC)/tb/models \
	  BENCH_OUT=$(ECO4_BUILD)/bench

eco4-bench-depth: $(foreach depth,$(ECO4_DEPTHS),build/ofe_top_eco4_d$(depth)/design_$(ECO4_BENCH_GRADE).json)
	@status=0; \
	for depth in $(ECO4_DEPTHS); do \
	  $(MAKE) --no-print-directory bench-run BENCH_DESIGN=build/ofe_top_eco4_d$$depth/design_$(ECO4_BENCH_GRADE).json \
	    BENCH_MODELS=$(ECO4_SRC)/tb/models BENCH_OUT=build/ofe_top_eco4_d$$depth/bench || status=1; \
	done; \
	$(MAKE) --no-print-directory bench-run BENCH_DESIGN=build/ofe_top_eco4_d8/design_$(ECO4_BENCH_GRADE).json \
	  BENCH_MODELS=$(ECO4_SRC)/tb/models BENCH_OUT=build/ofe_top_eco4_d8/bench_two_state BENCH_ONLY=test=latency \
	  BENCH_SIM_OPTIONS="$(SIM_TWO_STATE)" || status=1; \
	exit $$status

eco4-bench-r23: $(ECO4_R23)/design_$(ECO4_BENCH_GRADE).json
	$(EXPECT_FAILURE) $(ECO4_R23)/bench/check.log tests/cases/eco4_bench_r23/expected \
	  $(MAKE) --no-print-directory bench-run BENCH_DESIGN=$< BENCH_MODELS=$(ECO4_R23_SRC)/tb/models \
	  BENCH_OUT=$(ECO4_R23)/bench BENCH_ONLY=test=core_reset

eco4-bench-r23-depth: build/ofe_top_eco4_r23_d8/design_$(ECO4_BENCH_GRADE).json
	$(EXPECT_FAILURE) build/ofe_top_eco4_r23_d8/bench_two_state/check.log tests/cases/eco4_bench_r23_depth/expected \
	  $(MAKE) --no-print-directory bench-run BENCH_DESIGN=$< BENCH_MODELS=$(ECO4_R23_SRC)/tb/models \
	  BENCH_OUT=build/ofe_top_eco4_r23_d8/bench_two_state BENCH_ONLY=test=latency BENCH_SIM_OPTIONS="$(SIM_TWO_STATE)"

# the FIFO reset case with one pointer register late, at every depth and both clocks, on release 2.4's FIFO
r24-fifo-reset: eco4-src
	$(MAKE) --no-print-directory fifo-reset-test FIFO_RESET_SRC=$(ECO4_SRC) FIFO_RESET_DIR=$(ECO4_BUILD)/fifo-reset

eco4-xcheck: eco4-src
	$(DFT_PYTHON) scripts/xcheck.py --design $(ECO4_BUILD)/design.json --dir $(R24_BUILD)/dft/xcheck_eco4 \
	  -- $(call SIM_RTL_RUN,$(R24_BUILD)/dft/xcheck_eco4/files.f,xcheck_tb,1)

eco4-formal: eco4-src
	$(MAKE) --no-print-directory -C $(ECO4_SRC) formal FORMAL_OUT=$(abspath $(ECO4_BUILD)/formal)

eco4-formal-bad: eco4-src
	$(MAKE) --no-print-directory -C $(ECO4_SRC) formal-bad FORMAL_OUT=$(abspath $(ECO4_BUILD)/formal)

# the README's picture, drawn from release 2.4's routed DEF
r24-picture: r24-gds
	$(PYTHON_EXE) flow/image.py $(R24_BUILD)/final.def doc/layout.png 760

# Every own check on the release 2.4 database and sources, each run even after a failure.
R24_OWN_CHECKS := r24-checks-grades r24-floorplan-check r24-floorplan-check-bad r24-spare-check-final \
  r24-spare-check-bad r24-scan-sim-final r24-views-read r24-views-compare eco4-bench eco4-bench-depth \
  eco4-bench-r23 eco4-bench-r23-depth eco3-bench-r22 r24-fifo-reset eco3-fifo-reset-r22 eco4-xcheck eco4-formal \
  eco4-formal-bad r24-fifo-test
r24-own-checks:
	@status=0; \
	for step in $(R24_OWN_CHECKS); do \
	  echo "== make $$step"; $(MAKE) --no-print-directory $$step || { echo "FAILED: make $$step"; status=1; }; \
	done; \
	exit $$status

# Release 2.4 from the RTL to the GDS and the views of both grades; then sign-off of both configurations on
# the one build, one after the other, with every own check beside them (they only read the build). Open items
# of sign-off and the own checks' rows in signoff/pending do not fail it, anything else does.
R24_SIGNOFF_ARGS ?=
signoff: release24
	@status=0; mkdir -p $(R24_BUILD)/logs; \
	$(MAKE) --no-print-directory r24-own-checks > $(R24_BUILD)/logs/own_checks.log 2>&1 & checks=$$!; \
	for grade in $(R24_GRADES); do \
	  signoff run signoff/$(R24)_$$grade.toml $(R24_SIGNOFF_ARGS) || status=1; \
	done; \
	wait $$checks || status=1; \
	echo "== every own check ($(R24_BUILD)/logs/own_checks.log)"; cat $(R24_BUILD)/logs/own_checks.log; \
	exit $$status

endif
