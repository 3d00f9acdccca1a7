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

# ECO size, from the trial run eco1-t1 (runs/eco1.rst): per session a kill select, repeaters every 70 um, the
# QUEUED-or-WAITING decode, the kill taken and its complement and one gate for each held input of the
# session's verdict and timer gates; the address decode with its buffers, and the target decode. The nets
# rerouted are the new and changed ones and one held net that the router released beside a new cell.
[[goal]]
figure = "cells_added"
max = 592

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1081
