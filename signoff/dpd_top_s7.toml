include = ["signoff/dpd_top_s7.limits.toml", "signoff/dpd_top_s7.power.toml"]
design = "designs/dpd_top.json"
patience = 3

[files]
synth = "build/dpd_top_s7/synth/dpd_top_s7.v"
def = "build/dpd_top_s7/final/dpd_top_s7.def"
gds = "build/dpd_top_s7/final/dpd_top_s7.gds"

[[macro]]
name = "dpd_tile"
lef = "build/dpd_top_s7/tile/dpd_tile.lef"
gds = "build/dpd_tile_s7/final/dpd_tile.gds"
lib = { slow = "build/dpd_tile_s7/views/dpd_tile_SS.lib", typical = "build/dpd_tile_s7/views/dpd_tile_TT.lib", fast = "build/dpd_tile_s7/views/dpd_tile_FF.lib" }
report = "build/signoff/dpd_tile_s7/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# the base's goal on the base's workload: release 1.2's energy a cycle at the
# 1.2 GHz clock plus 5% (184.71 mW, make signoff run 26, x 1.2 / 1.125 x 1.05)
[[goal]]
figure = "power_mw"
max = 206.9

# memories idle in scan shift and at the first edge of each port's reset
[[extra_bench]]
top = "memory_idle_tb"
files = ["tests/bench/memory_idle_tb.sv"]
plusargs = ["+test=shift", "+test=resets", "+test=read_ports"]

# a load cut by hresetn at a known word, and swaps straight after rst_n
[[extra_bench]]
top = "coefficient_sets_tb"
files = ["tests/bench/coefficient_sets_tb.sv"]
plusargs = ["+test=load_cut", "+test=reset_swap"]

# IRQ_STATUS held, with all ones on the write data, through a read, IDLE, BUSY,
# another slave's and ERROR transfers at its address and bank transfers with its
# address bits 4:2, then cleared bit by bit
[[extra_bench]]
top = "irq_status_tb"
files = ["tests/bench/irq_status_tb.sv"]
plusargs = ["+test=status_hold"]

[[mode]]
name = "func"
sdc = ["constraints/dpd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite slave serves a burst as single transfers and needs neither the burst kind, the protection bits nor the NONSEQ and SEQ distinction"

# crossings between clk and hclk, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_capture_engine.done_toggle", "u_load_lock.request_toggle", "u_loader.done_toggle", "u_read_client.request_toggle", "u_read_server.ack_toggle", "u_reset_hold.tile_reset", "u_slave.capture_toggle"]
reason = "toggles of the command, completion and read handshakes, and the tile reset hold seen from hclk, each into a two-register synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "hresetn"]
reason = "the reset pins, synchronised for assertion and release in their own domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_compute_reset.second_stage", "u_fabric_reset.second_stage"]
reason = "each domain's synchronised reset, synchronised again into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_read_client.address"]
to = ["u_read_server.address"]
reason = "held in hclk from the request toggle until the acknowledge; taken on clk under the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_read_server.read_data"]
to = ["u_read_client.result"]
reason = "held in clk from the acknowledge toggle until the next request; taken on hclk under the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_slave.capture_delay"]
to = ["u_capture_engine.lag"]
reason = "held in hclk from the capture command until its completion, since a write then gets ERROR; taken on clk under the synchronised capture command"

[[crossing]]
scheme = "qualified"
from = ["u_load_lock.bank", "u_load_lock.set"]
to = ["u_loader.read_bank", "u_loader.read_address"]
reason = "held in hclk while the load is locked; taken on clk under the synchronised load request"
