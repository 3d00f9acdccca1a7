# The functional flat timing at SS with the reset wire of core_rst_n into clk_tx 1,000 ps long and every
# reset wire of tx_rst_n left out.
BEGIN { FS = OFS = "\t" }
$1 == "reset_wire" && $2 == "tx_rst_n" { next }
$1 == "reset_wire" && $2 == "core_rst_n" && $3 == "clk_tx" && $5 == "rise" { $7 = "1000.000" }
{ print }
