# eco
# With both corners in one session, the layout tool times a port's hold at FF against the slow corner's
# mean register and its own extraction, and read trig_data[122] 5.5 ps kinder than sign-off (+3.5 against
# -2.0 ps in trial try-g1). The closure ECO therefore repairs hold to 10 ps.
set eco_hold_margin 10.0
