[tasks]
prove_port1 prove env1
prove_port4 prove env4
cover env1
miter_beat0 prove pair pair1 mutant
miter_halt prove pair pair4 mutant
bad_beat0 bad env1 broken
bad_halt bad env1 broken
bad_miter bad pair pair1 mutant

[options]
prove: mode prove
prove: depth 1
cover: mode cover
cover: depth 24
bad: mode bmc
bad: depth 12

[engines]
~pair: smtbmc yices
pair: smtbmc z3

[script]
# The mutants as sign-off draws them, each a copy of the fire unit with one expression stuck at 1. The
# count of changed lines stops a substitution that no longer matches the RTL from passing unnoticed.
mutant: ! sed 's/^module ofe_fire (/module ofe_fire_mutant (/' ofe_fire.sv > ofe_fire_mutant.sv
miter_beat0: ! sed -i "s/^  assign beat0_valid = wr_en && s2_beat_q == 4'd0;/  assign beat0_valid = wr_en \&\& 1'b1;/" ofe_fire_mutant.sv
miter_halt: ! sed -i "s/^  assign need_head = !halt &&/  assign need_head = 1'b1 \&\&/" ofe_fire_mutant.sv
bad_miter: ! patch -s ofe_fire_mutant.sv beat0_late.patch
mutant: ! test "$(diff ofe_fire.sv ofe_fire_mutant.sv | grep -c '^>')" = 2

# broken copies of the fire unit, on which the properties must fail
bad_beat0: ! patch -s ofe_fire.sv beat0_unreported.patch
bad_halt: ! patch -s ofe_fire.sv ready_while_halted.patch

env1: read_slang -G PORT=1 --top ofe_fire_env ofe_pkg.sv ofe_scoreboard.sv ofe_fire.sv ofe_fire_env.sv ofe_fire_props.sv
env4: read_slang -G PORT=4 --top ofe_fire_env ofe_pkg.sv ofe_scoreboard.sv ofe_fire.sv ofe_fire_env.sv ofe_fire_props.sv
pair1: read_slang -G PORT=1 --top ofe_fire_miter ofe_pkg.sv ofe_scoreboard.sv ofe_fire.sv ofe_fire_mutant.sv ofe_fire_env.sv ofe_fire_props.sv ofe_fire_miter.sv
pair4: read_slang -G PORT=4 --top ofe_fire_miter ofe_pkg.sv ofe_scoreboard.sv ofe_fire.sv ofe_fire_mutant.sv ofe_fire_env.sv ofe_fire_props.sv ofe_fire_miter.sv
prep

# the units' own checks are left to the scoreboard proof and the testbench
chformal -remove */*a_state_legal */*a_release_legal */*idle_trigger_latency */*close_record_free */*release_record_free

# a run from reset needs no induction lemmas, and without them the failure names the main property
broken: chformal -assert -remove */*.u_props.* */*.u_props.a_beat_started %d */*.u_props.a_halt_empty %d

[files]
../rtl/ofe_pkg.sv
../rtl/ofe_scoreboard.sv
../rtl/ofe_fire.sv
ofe_fire_env.sv
ofe_fire_props.sv
ofe_fire_miter.sv
bad_beat0: ../tests/cases/formal_fire_bad/beat0_unreported.patch
bad_halt: ../tests/cases/formal_fire_bad/ready_while_halted.patch
bad_miter: ../tests/cases/formal_fire_bad/beat0_late.patch
