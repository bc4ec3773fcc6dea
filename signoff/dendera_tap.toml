# Dendera-TAP sign-off configuration
include = "signoff/dendera_tap.limits.toml"
design = "design.json"
patience = 4

# The flow's results folder; a run in another work folder passes -D results=...
[vars]
results = "build/flow/results/asap7/dendera_tap/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Every port: the driver and load of the SDC
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports carry nothing in functional mode; 40% of the chain clock's period outside, at least that of cclk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# In shift mode every port is timed on the test clock, 40% of its period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit views, own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en and test_mode low"

# Resets, asserted at once and released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["cclk_rst_n", "fck0_rst_n", "fck1_rst_n", "rck_rst_n", "pclk_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop reset synchronizer, which asserts at once and releases on the clock"

# In shift mode test_mode hands each reset pin straight to its domain, and the tester holds it while shifting
[[crossing]]
scheme = "other"
from = ["cclk_rst_n", "fck0_rst_n", "fck1_rst_n", "rck_rst_n", "pclk_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are bypassed in test mode and every reset pin is timed on test_clk"

# Elastic buffers
[[crossing]]
scheme = "synchroniser"
from = ["u_fwd0_eb.write_gray", "u_fwd1_eb.write_gray", "u_rev_eb.write_gray",
        "u_fwd0_eb.read_gray", "u_fwd1_eb.read_gray", "u_rev_eb.read_gray"]
reason = "Gray-coded elastic buffer pointers, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_fwd0_eb.drop_toggle", "u_fwd0_eb.loss_toggle", "u_fwd1_eb.drop_toggle", "u_fwd1_eb.loss_toggle",
        "u_rev_eb.drop_toggle", "u_rev_eb.loss_toggle"]
reason = "lane event toggles, one change per event"

[[crossing]]
scheme = "qualified"
from = ["u_fwd0_eb.entry*", "u_fwd1_eb.entry*", "u_rev_eb.entry*"]
reason = "FIFO words read under the synchronized write pointer"

# Reset handshakes of the elastic buffers and configuration links
[[crossing]]
scheme = "synchroniser"
from = ["*.u_write_link.request", "*.u_write_link.acknowledge", "*.u_read_link.request", "*.u_read_link.acknowledge",
        "*.u_source_link.request", "*.u_source_link.acknowledge", "*.u_destination_link.request",
        "*.u_destination_link.acknowledge"]
reason = "four-phase reset handshake flags, levels held for several cycles"

# Configuration and counter snapshots
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.*.request_toggle", "u_regs.*.acknowledge_toggle"]
reason = "toggle handshake, one change per transfer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.*.request_data", "u_regs.u_snapshot.response_held"]
reason = "held data captured when the synchronized toggle changes"

# Status bits read by the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_fwd0_rx.locked", "u_fwd1_rx.locked", "u_rev_rx.locked", "u_deskew.dk_aligned", "u_tracker.rp_set"]
reason = "status levels read by software"
