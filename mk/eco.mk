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

# the patched copy's RTL, which releases 2.0 and 2.1 lay out
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

ifeq ($(BUILD),build/$(TOP))

.PHONY: eco-xcheck eco-formal eco-formal-bad eco-fifo-test eco-model

# source checks of ECO 1's patched copy, which releases 2.0 and 2.1 build
eco-xcheck: eco-src
	$(DFT_PYTHON) scripts/xcheck.py --design $(ECO_BUILD)/design.json --dir $(DFT_DIR)/xcheck_eco1 \
	  -- $(call SIM_RTL_RUN,$(DFT_DIR)/xcheck_eco1/files.f,xcheck_tb,1)

eco-formal: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) formal FORMAL_OUT=$(abspath $(ECO_BUILD)/formal)

eco-formal-bad: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) formal-bad FORMAL_OUT=$(abspath $(ECO_BUILD)/formal)

eco-fifo-test: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) fifo-test FIFO_TEST_DIR=$(abspath $(ECO_BUILD)/fifo-test)

eco-model: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) model MODEL_DIR=$(abspath $(ECO_BUILD)/murphi)

endif
