name = "ofe_top_eco1"
include = "signoff/ofe_top.limits.toml"
design = "build/ofe_top_eco1/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/ofe_top_eco1/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/ofe_top_eco1/src/tb/models/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wstrb"]
reason = "every register and memory half is a whole 32-bit word, so the byte offset is not decoded, and the interface specification has every write write all 32 bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_fifo.wr_gray_q", "g_port*.u_fifo.rd_gray_q", "g_port*.u_tx.flush_done_q"]
reason = "egress FIFO Gray pointers and the flush report, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_port*.u_fifo.storage_q"]
reason = "egress FIFO words, read in clk_tx only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously, into their reset synchronizers and into bit synchronizers of the other clocks"


[files]
synth = "build/ofe_top_eco1/synth.v"
def = "build/ofe_top_eco1/final.def"
gds = "build/ofe_top_eco1/final.gds"

# The release database is the start. The ECO adds cells on fill and routes only the nets that it changed;
# the frozen check does not count fill cells, so the fill taken and put back is listed in the run record.
[frozen]
start = "build/ofe_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer29732", "rebuffer29735", "rebuffer29742", "rebuffer3553"]
reason = "repeaters of the clk_tx reset tree whose only loads were reset pins that the ECO moves to each session's kill, so nothing reads them and they are taken out"

# ECO size, from the trial run eco1-t1: 32 sessions of kill select, state decode and reset-or-kill gate,
# an inverter each where the reset reaches the session inverted (all 32), 6 cells of address decode for the
# scoreboard and 4 for the target decode; the rerouted nets are the new and changed ones and the 4 removed
[[goal]]
figure = "cells_added"
max = 138

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 310
