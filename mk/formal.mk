FORMAL_OUT ?= build/formal
FORMAL_BAD := tests/cases/formal_fire_bad
EXPECT_FAILURE := scripts/expect_failure.sh

.PHONY: formal formal-prove formal-cover formal-full formal-bad

formal: formal-prove formal-cover

# sby exits non-zero on a failed, unknown or unreached result
formal-prove:
	mkdir -p $(FORMAL_OUT)
	cd formal && sby -f ofe_scoreboard.sby -d $(abspath $(FORMAL_OUT))/prove prove
	cd formal && sby -f ofe_fire.sby -d $(abspath $(FORMAL_OUT))/fire_prove_port1 prove_port1
	cd formal && sby -f ofe_fire.sby -d $(abspath $(FORMAL_OUT))/fire_prove_port4 prove_port4
	cd formal && sby -f ofe_fire.sby -d $(abspath $(FORMAL_OUT))/fire_miter_beat0 miter_beat0
	cd formal && sby -f ofe_fire.sby -d $(abspath $(FORMAL_OUT))/fire_miter_halt miter_halt

formal-cover:
	mkdir -p $(FORMAL_OUT)
	cd formal && sby -f ofe_scoreboard.sby -d $(abspath $(FORMAL_OUT))/cover cover
	cd formal && sby -f ofe_fire.sby -d $(abspath $(FORMAL_OUT))/fire_cover cover

# the full 16-bit timer, a much longer run
formal-full:
	mkdir -p $(FORMAL_OUT)
	cd formal && sby -f ofe_scoreboard.sby -d $(abspath $(FORMAL_OUT))/prove_full prove_full

# A fire unit job on a bad input, which prints each failed assertion as FAIL: NAME for the check below.
fire_bad = sh -c 'cd formal && sby -f ofe_fire.sby -d $(abspath $(FORMAL_OUT))/fire_$(1) $(1); status=$$?; \
  sed -n "s/.*failed assertion .*\.\([a-z_]*\) at .*/FAIL: \1/p" $(abspath $(FORMAL_OUT))/fire_$(1)/logfile.txt; \
  exit $$status'

# two broken copies of the fire unit, and a mutant that is not equivalent
formal-bad:
	mkdir -p $(FORMAL_OUT)
	$(EXPECT_FAILURE) $(FORMAL_OUT)/fire_bad_beat0.log $(FORMAL_BAD)/beat0_unreported.expected \
	  $(call fire_bad,bad_beat0)
	$(EXPECT_FAILURE) $(FORMAL_OUT)/fire_bad_halt.log $(FORMAL_BAD)/ready_while_halted.expected \
	  $(call fire_bad,bad_halt)
	$(EXPECT_FAILURE) $(FORMAL_OUT)/fire_bad_miter.log $(FORMAL_BAD)/beat0_late.expected \
	  $(call fire_bad,bad_miter)
