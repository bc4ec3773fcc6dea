# Dendera-TAP sign-off configuration
include = "signoff/dendera_tap.limits.toml"
design = "design.json"
patience = 4

# Flow results (another work folder is named with -D results=PATH)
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

# Registers are whole words
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port ignores address bits 1:0, since every register is a 32-bit word"

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; functional mode holds scan_en and test_mode low"

# Static drop feed points
# The chip's M8 straps cross the block every 21.6 um, VDD and VSS alternating 10.8 um apart, and land by vias on
# each of the block's fourteen M7 straps of their net, so each rail is fed at its 140 crossings.
[power]
sources.VDD = [
    ["M7", 5.948, 10.8], ["M7", 16.748, 10.8], ["M7", 27.548, 10.8], ["M7", 38.348, 10.8], ["M7", 49.148, 10.8], ["M7", 59.948, 10.8], ["M7", 70.748, 10.8], ["M7", 81.548, 10.8], ["M7", 92.348, 10.8], ["M7", 103.148, 10.8], ["M7", 113.948, 10.8], ["M7", 124.748, 10.8], ["M7", 135.548, 10.8], ["M7", 146.348, 10.8],
    ["M7", 5.948, 32.4], ["M7", 16.748, 32.4], ["M7", 27.548, 32.4], ["M7", 38.348, 32.4], ["M7", 49.148, 32.4], ["M7", 59.948, 32.4], ["M7", 70.748, 32.4], ["M7", 81.548, 32.4], ["M7", 92.348, 32.4], ["M7", 103.148, 32.4], ["M7", 113.948, 32.4], ["M7", 124.748, 32.4], ["M7", 135.548, 32.4], ["M7", 146.348, 32.4],
    ["M7", 5.948, 54.0], ["M7", 16.748, 54.0], ["M7", 27.548, 54.0], ["M7", 38.348, 54.0], ["M7", 49.148, 54.0], ["M7", 59.948, 54.0], ["M7", 70.748, 54.0], ["M7", 81.548, 54.0], ["M7", 92.348, 54.0], ["M7", 103.148, 54.0], ["M7", 113.948, 54.0], ["M7", 124.748, 54.0], ["M7", 135.548, 54.0], ["M7", 146.348, 54.0],
    ["M7", 5.948, 75.6], ["M7", 16.748, 75.6], ["M7", 27.548, 75.6], ["M7", 38.348, 75.6], ["M7", 49.148, 75.6], ["M7", 59.948, 75.6], ["M7", 70.748, 75.6], ["M7", 81.548, 75.6], ["M7", 92.348, 75.6], ["M7", 103.148, 75.6], ["M7", 113.948, 75.6], ["M7", 124.748, 75.6], ["M7", 135.548, 75.6], ["M7", 146.348, 75.6],
    ["M7", 5.948, 97.2], ["M7", 16.748, 97.2], ["M7", 27.548, 97.2], ["M7", 38.348, 97.2], ["M7", 49.148, 97.2], ["M7", 59.948, 97.2], ["M7", 70.748, 97.2], ["M7", 81.548, 97.2], ["M7", 92.348, 97.2], ["M7", 103.148, 97.2], ["M7", 113.948, 97.2], ["M7", 124.748, 97.2], ["M7", 135.548, 97.2], ["M7", 146.348, 97.2],
    ["M7", 5.948, 118.8], ["M7", 16.748, 118.8], ["M7", 27.548, 118.8], ["M7", 38.348, 118.8], ["M7", 49.148, 118.8], ["M7", 59.948, 118.8], ["M7", 70.748, 118.8], ["M7", 81.548, 118.8], ["M7", 92.348, 118.8], ["M7", 103.148, 118.8], ["M7", 113.948, 118.8], ["M7", 124.748, 118.8], ["M7", 135.548, 118.8], ["M7", 146.348, 118.8],
    ["M7", 5.948, 140.4], ["M7", 16.748, 140.4], ["M7", 27.548, 140.4], ["M7", 38.348, 140.4], ["M7", 49.148, 140.4], ["M7", 59.948, 140.4], ["M7", 70.748, 140.4], ["M7", 81.548, 140.4], ["M7", 92.348, 140.4], ["M7", 103.148, 140.4], ["M7", 113.948, 140.4], ["M7", 124.748, 140.4], ["M7", 135.548, 140.4], ["M7", 146.348, 140.4],
    ["M7", 5.948, 162.0], ["M7", 16.748, 162.0], ["M7", 27.548, 162.0], ["M7", 38.348, 162.0], ["M7", 49.148, 162.0], ["M7", 59.948, 162.0], ["M7", 70.748, 162.0], ["M7", 81.548, 162.0], ["M7", 92.348, 162.0], ["M7", 103.148, 162.0], ["M7", 113.948, 162.0], ["M7", 124.748, 162.0], ["M7", 135.548, 162.0], ["M7", 146.348, 162.0],
    ["M7", 5.948, 183.6], ["M7", 16.748, 183.6], ["M7", 27.548, 183.6], ["M7", 38.348, 183.6], ["M7", 49.148, 183.6], ["M7", 59.948, 183.6], ["M7", 70.748, 183.6], ["M7", 81.548, 183.6], ["M7", 92.348, 183.6], ["M7", 103.148, 183.6], ["M7", 113.948, 183.6], ["M7", 124.748, 183.6], ["M7", 135.548, 183.6], ["M7", 146.348, 183.6],
    ["M7", 5.948, 205.2], ["M7", 16.748, 205.2], ["M7", 27.548, 205.2], ["M7", 38.348, 205.2], ["M7", 49.148, 205.2], ["M7", 59.948, 205.2], ["M7", 70.748, 205.2], ["M7", 81.548, 205.2], ["M7", 92.348, 205.2], ["M7", 103.148, 205.2], ["M7", 113.948, 205.2], ["M7", 124.748, 205.2], ["M7", 135.548, 205.2], ["M7", 146.348, 205.2],
]
sources.VSS = [
    ["M7", 4.860, 21.6], ["M7", 15.660, 21.6], ["M7", 26.460, 21.6], ["M7", 37.260, 21.6], ["M7", 48.060, 21.6], ["M7", 58.860, 21.6], ["M7", 69.660, 21.6], ["M7", 80.460, 21.6], ["M7", 91.260, 21.6], ["M7", 102.060, 21.6], ["M7", 112.860, 21.6], ["M7", 123.660, 21.6], ["M7", 134.460, 21.6], ["M7", 145.260, 21.6],
    ["M7", 4.860, 43.2], ["M7", 15.660, 43.2], ["M7", 26.460, 43.2], ["M7", 37.260, 43.2], ["M7", 48.060, 43.2], ["M7", 58.860, 43.2], ["M7", 69.660, 43.2], ["M7", 80.460, 43.2], ["M7", 91.260, 43.2], ["M7", 102.060, 43.2], ["M7", 112.860, 43.2], ["M7", 123.660, 43.2], ["M7", 134.460, 43.2], ["M7", 145.260, 43.2],
    ["M7", 4.860, 64.8], ["M7", 15.660, 64.8], ["M7", 26.460, 64.8], ["M7", 37.260, 64.8], ["M7", 48.060, 64.8], ["M7", 58.860, 64.8], ["M7", 69.660, 64.8], ["M7", 80.460, 64.8], ["M7", 91.260, 64.8], ["M7", 102.060, 64.8], ["M7", 112.860, 64.8], ["M7", 123.660, 64.8], ["M7", 134.460, 64.8], ["M7", 145.260, 64.8],
    ["M7", 4.860, 86.4], ["M7", 15.660, 86.4], ["M7", 26.460, 86.4], ["M7", 37.260, 86.4], ["M7", 48.060, 86.4], ["M7", 58.860, 86.4], ["M7", 69.660, 86.4], ["M7", 80.460, 86.4], ["M7", 91.260, 86.4], ["M7", 102.060, 86.4], ["M7", 112.860, 86.4], ["M7", 123.660, 86.4], ["M7", 134.460, 86.4], ["M7", 145.260, 86.4],
    ["M7", 4.860, 108.0], ["M7", 15.660, 108.0], ["M7", 26.460, 108.0], ["M7", 37.260, 108.0], ["M7", 48.060, 108.0], ["M7", 58.860, 108.0], ["M7", 69.660, 108.0], ["M7", 80.460, 108.0], ["M7", 91.260, 108.0], ["M7", 102.060, 108.0], ["M7", 112.860, 108.0], ["M7", 123.660, 108.0], ["M7", 134.460, 108.0], ["M7", 145.260, 108.0],
    ["M7", 4.860, 129.6], ["M7", 15.660, 129.6], ["M7", 26.460, 129.6], ["M7", 37.260, 129.6], ["M7", 48.060, 129.6], ["M7", 58.860, 129.6], ["M7", 69.660, 129.6], ["M7", 80.460, 129.6], ["M7", 91.260, 129.6], ["M7", 102.060, 129.6], ["M7", 112.860, 129.6], ["M7", 123.660, 129.6], ["M7", 134.460, 129.6], ["M7", 145.260, 129.6],
    ["M7", 4.860, 151.2], ["M7", 15.660, 151.2], ["M7", 26.460, 151.2], ["M7", 37.260, 151.2], ["M7", 48.060, 151.2], ["M7", 58.860, 151.2], ["M7", 69.660, 151.2], ["M7", 80.460, 151.2], ["M7", 91.260, 151.2], ["M7", 102.060, 151.2], ["M7", 112.860, 151.2], ["M7", 123.660, 151.2], ["M7", 134.460, 151.2], ["M7", 145.260, 151.2],
    ["M7", 4.860, 172.8], ["M7", 15.660, 172.8], ["M7", 26.460, 172.8], ["M7", 37.260, 172.8], ["M7", 48.060, 172.8], ["M7", 58.860, 172.8], ["M7", 69.660, 172.8], ["M7", 80.460, 172.8], ["M7", 91.260, 172.8], ["M7", 102.060, 172.8], ["M7", 112.860, 172.8], ["M7", 123.660, 172.8], ["M7", 134.460, 172.8], ["M7", 145.260, 172.8],
    ["M7", 4.860, 194.4], ["M7", 15.660, 194.4], ["M7", 26.460, 194.4], ["M7", 37.260, 194.4], ["M7", 48.060, 194.4], ["M7", 58.860, 194.4], ["M7", 69.660, 194.4], ["M7", 80.460, 194.4], ["M7", 91.260, 194.4], ["M7", 102.060, 194.4], ["M7", 112.860, 194.4], ["M7", 123.660, 194.4], ["M7", 134.460, 194.4], ["M7", 145.260, 194.4],
    ["M7", 4.860, 216.0], ["M7", 15.660, 216.0], ["M7", 26.460, 216.0], ["M7", 37.260, 216.0], ["M7", 48.060, 216.0], ["M7", 58.860, 216.0], ["M7", 69.660, 216.0], ["M7", 80.460, 216.0], ["M7", 91.260, 216.0], ["M7", 102.060, 216.0], ["M7", 112.860, 216.0], ["M7", 123.660, 216.0], ["M7", 134.460, 216.0], ["M7", 145.260, 216.0],
]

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
        "u_fwd0_eb.read_gray", "u_fwd1_eb.read_gray", "u_rev_eb.read_gray",
        "u_*_eb.write_*[3]", "u_*_eb.read_*[3]"]
reason = "Gray-coded elastic buffer pointers, one bit changes at a time. Synthesis merges a Gray top bit with the binary pointer's and keeps either name."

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
from = ["u_regs.*.request_data", "u_regs.u_snapshot.src_response"]
reason = "held data captured when the synchronized toggle changes"

# Status bits read by the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_fwd0_rx.locked", "u_fwd1_rx.locked", "u_rev_rx.locked", "u_deskew.dk_aligned", "u_tracker.rp_set"]
reason = "status levels read by software"
