FORMAL_OUT ?= build/formal

.PHONY: formal formal-prove formal-cover formal-full

formal: formal-prove formal-cover

# sby exits non-zero on a failed, unknown or unreached result
formal-prove:
	mkdir -p $(FORMAL_OUT)
	cd formal && sby -f ofe_scoreboard.sby -d $(abspath $(FORMAL_OUT))/prove prove

formal-cover:
	mkdir -p $(FORMAL_OUT)
	cd formal && sby -f ofe_scoreboard.sby -d $(abspath $(FORMAL_OUT))/cover cover

# the full 16-bit timer, a much longer run
formal-full:
	mkdir -p $(FORMAL_OUT)
	cd formal && sby -f ofe_scoreboard.sby -d $(abspath $(FORMAL_OUT))/prove_full prove_full
