# ECO 2 (null writes ignored), release 2.2: the patches in eco2/, applied to a copy of ECO 1's patched copy.
# The committed sources and ECO 1's patches stay as releases 1.1 to 2.1 have them.
ECO2 := ofe_top_eco2
ECO2_BUILD := build/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-src

$(ECO2_BUILD)/stamps/src: $(ECO2_PATCHES) $(ECO_BUILD)/design.json FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO_BUILD)/design.json $(shell find $(ECO_SRC) -type f 2>/dev/null | sort),copy and patch)

$(ECO2_BUILD)/design.json: $(ECO2_BUILD)/stamps/src scripts/eco_design.py
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r $(ECO_SRC)/. $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch --quiet --batch -p1 -d $(ECO2_SRC) < $$patch || { echo "eco2-src: $$patch does not apply"; exit 1; }; \
	done
	$(CHECK_PYTHON) scripts/eco_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) $@

eco2-src: $(ECO2_BUILD)/design.json
