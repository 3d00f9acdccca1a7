include = "signoff/ofe_top.limits.toml"
design = "build/ofe_top_r24/design_g1062.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "g1062" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "g1062" }

[[macro]]
name = "fakeram_256x64"
model = ["build/ofe_top_eco4/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/ofe_top_eco4/src/tb/models/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every register and memory half is a whole 32-bit word, so the byte offset is not decoded"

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
synth = "build/ofe_top_r24/synth.v"
def = "build/ofe_top_r24/final.def"
gds = "build/ofe_top_r24/final.gds"
