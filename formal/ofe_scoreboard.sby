[tasks]
prove
prove_full
cover

[options]
prove: mode prove
prove_full: mode prove
~cover: aigsmt z3
cover: mode cover
cover: depth 24

[engines]
~cover: abc pdr
cover: smtbmc z3

[script]
# The proof narrows the timer to 6 bits, which keeps the real expiry limit and allows guard times up to 63 cycles.
# The cover task also cuts the expiry limit to 6 cycles so that every trace fits in 24 steps.
prove: read_slang -G TIMER_WIDTH=6 --top ofe_scoreboard ofe_pkg.sv ofe_scoreboard.sv ofe_scoreboard_props.sv
prove_full: read_slang --top ofe_scoreboard ofe_pkg.sv ofe_scoreboard.sv ofe_scoreboard_props.sv
cover: read_slang -G TIMER_WIDTH=4 -G EXPIRY_CYCLES=6 --top ofe_scoreboard ofe_pkg.sv ofe_scoreboard.sv ofe_scoreboard_props.sv
prep -top ofe_scoreboard

# outputs that no property reads are cut, so that their logic leaves the model
cover: delete -port ofe_scoreboard/port_seq ofe_scoreboard/port_ipid ofe_scoreboard/cfg_rdata ofe_scoreboard/cfg_ack
cover: opt_clean

[files]
../rtl/ofe_pkg.sv
../rtl/ofe_scoreboard.sv
ofe_scoreboard_props.sv
