include = "signoff/pimc.limits.toml"
design = "design.json"

# aclk is clk divided by two outside the block, edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/pimc/synth.v"
odb = "build/pimc/final.odb"
gds = "build/pimc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pimc.sdc"]
vars = { PIMC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pimc.sdc"]
vars = { PIMC_MODE = "shift" }

# memory views without the shipped internal and leakage power (make macro-views)
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/pimc/lib/fakeram7_256x32.lib" }
model = ["tb/pimc_mem_pkg.sv", "tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/pimc/lib/fakeregfile_32x46.lib" }
model = ["tb/pimc_mem_pkg.sv", "tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/pimc/lib/fakeregfile_128x64.lib" }
model = ["tb/pimc_mem_pkg.sv", "tb/models/fakeregfile_128x64.v"]

# resets, timed with the interface that each one qualifies
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = "aresetn"
modes = ["func"]
input_ns = [0.0, 1.035]

# scan ports get 40% of the period of their chain's clock, in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# in shift the other ports keep the delays of their functional budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.376]

# the interface answers every access with OKAY and takes word addresses
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface description states"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, as the interface description states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock gate test enables are inserted after synthesis"

# bump feed points on the M9 straps, written by make power-sources
[power.sources]
VDD = [["M9", 17.790, 18.000], ["M9", 17.790, 20.000], ["M9", 17.790, 22.000], ["M9", 17.790, 24.000], ["M9", 17.790, 26.000], ["M9", 17.790, 28.000], ["M9", 17.790, 30.000], ["M9", 17.790, 32.000], ["M9", 19.370, 18.000], ["M9", 19.370, 20.000], ["M9", 19.370, 22.000], ["M9", 19.370, 24.000], ["M9", 19.370, 26.000], ["M9", 19.370, 28.000], ["M9", 19.370, 30.000], ["M9", 19.370, 32.000], ["M9", 27.160, 18.000], ["M9", 27.160, 20.000], ["M9", 27.160, 22.000], ["M9", 27.160, 24.000], ["M9", 27.160, 26.000], ["M9", 27.160, 28.000], ["M9", 27.160, 30.000], ["M9", 27.160, 32.000], ["M9", 29.160, 18.000], ["M9", 29.160, 20.000], ["M9", 29.160, 22.000], ["M9", 29.160, 24.000], ["M9", 29.160, 26.000], ["M9", 29.160, 28.000], ["M9", 29.160, 30.000], ["M9", 29.160, 32.000], ["M9", 17.790, 118.000], ["M9", 17.790, 120.000], ["M9", 17.790, 122.000], ["M9", 17.790, 124.000], ["M9", 17.790, 126.000], ["M9", 17.790, 128.000], ["M9", 17.790, 130.000], ["M9", 17.790, 132.000], ["M9", 19.370, 118.000], ["M9", 19.370, 120.000], ["M9", 19.370, 122.000], ["M9", 19.370, 124.000], ["M9", 19.370, 126.000], ["M9", 19.370, 128.000], ["M9", 19.370, 130.000], ["M9", 19.370, 132.000], ["M9", 27.160, 118.000], ["M9", 27.160, 120.000], ["M9", 27.160, 122.000], ["M9", 27.160, 124.000], ["M9", 27.160, 126.000], ["M9", 27.160, 128.000], ["M9", 27.160, 130.000], ["M9", 27.160, 132.000], ["M9", 29.160, 118.000], ["M9", 29.160, 120.000], ["M9", 29.160, 122.000], ["M9", 29.160, 124.000], ["M9", 29.160, 126.000], ["M9", 29.160, 128.000], ["M9", 29.160, 130.000], ["M9", 29.160, 132.000], ["M9", 67.790, 68.000], ["M9", 67.790, 70.000], ["M9", 67.790, 72.000], ["M9", 67.790, 74.000], ["M9", 67.790, 76.000], ["M9", 67.790, 78.000], ["M9", 67.790, 80.000], ["M9", 67.790, 82.000], ["M9", 69.370, 68.000], ["M9", 69.370, 70.000], ["M9", 69.370, 72.000], ["M9", 69.370, 74.000], ["M9", 69.370, 76.000], ["M9", 69.370, 78.000], ["M9", 69.370, 80.000], ["M9", 69.370, 82.000], ["M9", 77.160, 68.000], ["M9", 77.160, 70.000], ["M9", 77.160, 72.000], ["M9", 77.160, 74.000], ["M9", 77.160, 76.000], ["M9", 77.160, 78.000], ["M9", 77.160, 80.000], ["M9", 77.160, 82.000], ["M9", 79.160, 68.000], ["M9", 79.160, 70.000], ["M9", 79.160, 72.000], ["M9", 79.160, 74.000], ["M9", 79.160, 76.000], ["M9", 79.160, 78.000], ["M9", 79.160, 80.000], ["M9", 79.160, 82.000], ["M9", 117.790, 18.000], ["M9", 117.790, 20.000], ["M9", 117.790, 22.000], ["M9", 117.790, 24.000], ["M9", 117.790, 26.000], ["M9", 117.790, 28.000], ["M9", 117.790, 30.000], ["M9", 117.790, 32.000], ["M9", 119.370, 18.000], ["M9", 119.370, 20.000], ["M9", 119.370, 22.000], ["M9", 119.370, 24.000], ["M9", 119.370, 26.000], ["M9", 119.370, 28.000], ["M9", 119.370, 30.000], ["M9", 119.370, 32.000], ["M9", 127.160, 18.000], ["M9", 127.160, 20.000], ["M9", 127.160, 22.000], ["M9", 127.160, 24.000], ["M9", 127.160, 26.000], ["M9", 127.160, 28.000], ["M9", 127.160, 30.000], ["M9", 127.160, 32.000], ["M9", 129.160, 18.000], ["M9", 129.160, 20.000], ["M9", 129.160, 22.000], ["M9", 129.160, 24.000], ["M9", 129.160, 26.000], ["M9", 129.160, 28.000], ["M9", 129.160, 30.000], ["M9", 129.160, 32.000], ["M9", 117.790, 118.000], ["M9", 117.790, 120.000], ["M9", 117.790, 122.000], ["M9", 117.790, 124.000], ["M9", 117.790, 126.000], ["M9", 117.790, 128.000], ["M9", 117.790, 130.000], ["M9", 117.790, 132.000], ["M9", 119.370, 118.000], ["M9", 119.370, 120.000], ["M9", 119.370, 122.000], ["M9", 119.370, 124.000], ["M9", 119.370, 126.000], ["M9", 119.370, 128.000], ["M9", 119.370, 130.000], ["M9", 119.370, 132.000], ["M9", 127.160, 118.000], ["M9", 127.160, 120.000], ["M9", 127.160, 122.000], ["M9", 127.160, 124.000], ["M9", 127.160, 126.000], ["M9", 127.160, 128.000], ["M9", 127.160, 130.000], ["M9", 127.160, 132.000], ["M9", 129.160, 118.000], ["M9", 129.160, 120.000], ["M9", 129.160, 122.000], ["M9", 129.160, 124.000], ["M9", 129.160, 126.000], ["M9", 129.160, 128.000], ["M9", 129.160, 130.000], ["M9", 129.160, 132.000], ["M9", 167.790, 68.000], ["M9", 167.790, 70.000], ["M9", 167.790, 72.000], ["M9", 167.790, 74.000], ["M9", 167.790, 76.000], ["M9", 167.790, 78.000], ["M9", 167.790, 80.000], ["M9", 167.790, 82.000], ["M9", 169.370, 68.000], ["M9", 169.370, 70.000], ["M9", 169.370, 72.000], ["M9", 169.370, 74.000], ["M9", 169.370, 76.000], ["M9", 169.370, 78.000], ["M9", 169.370, 80.000], ["M9", 169.370, 82.000], ["M9", 177.160, 68.000], ["M9", 177.160, 70.000], ["M9", 177.160, 72.000], ["M9", 177.160, 74.000], ["M9", 177.160, 76.000], ["M9", 177.160, 78.000], ["M9", 177.160, 80.000], ["M9", 177.160, 82.000], ["M9", 179.160, 68.000], ["M9", 179.160, 70.000], ["M9", 179.160, 72.000], ["M9", 179.160, 74.000], ["M9", 179.160, 76.000], ["M9", 179.160, 78.000], ["M9", 179.160, 80.000], ["M9", 179.160, 82.000]]
VSS = [["M9", 22.160, 68.000], ["M9", 22.160, 70.000], ["M9", 22.160, 72.000], ["M9", 22.160, 74.000], ["M9", 22.160, 76.000], ["M9", 22.160, 78.000], ["M9", 22.160, 80.000], ["M9", 22.160, 82.000], ["M9", 24.160, 68.000], ["M9", 24.160, 70.000], ["M9", 24.160, 72.000], ["M9", 24.160, 74.000], ["M9", 24.160, 76.000], ["M9", 24.160, 78.000], ["M9", 24.160, 80.000], ["M9", 24.160, 82.000], ["M9", 32.080, 68.000], ["M9", 32.080, 70.000], ["M9", 32.080, 72.000], ["M9", 32.080, 74.000], ["M9", 32.080, 76.000], ["M9", 32.080, 78.000], ["M9", 32.080, 80.000], ["M9", 32.080, 82.000], ["M9", 72.160, 18.000], ["M9", 72.160, 20.000], ["M9", 72.160, 22.000], ["M9", 72.160, 24.000], ["M9", 72.160, 26.000], ["M9", 72.160, 28.000], ["M9", 72.160, 30.000], ["M9", 72.160, 32.000], ["M9", 74.160, 18.000], ["M9", 74.160, 20.000], ["M9", 74.160, 22.000], ["M9", 74.160, 24.000], ["M9", 74.160, 26.000], ["M9", 74.160, 28.000], ["M9", 74.160, 30.000], ["M9", 74.160, 32.000], ["M9", 82.080, 18.000], ["M9", 82.080, 20.000], ["M9", 82.080, 22.000], ["M9", 82.080, 24.000], ["M9", 82.080, 26.000], ["M9", 82.080, 28.000], ["M9", 82.080, 30.000], ["M9", 82.080, 32.000], ["M9", 72.160, 118.000], ["M9", 72.160, 120.000], ["M9", 72.160, 122.000], ["M9", 72.160, 124.000], ["M9", 72.160, 126.000], ["M9", 72.160, 128.000], ["M9", 72.160, 130.000], ["M9", 72.160, 132.000], ["M9", 74.160, 118.000], ["M9", 74.160, 120.000], ["M9", 74.160, 122.000], ["M9", 74.160, 124.000], ["M9", 74.160, 126.000], ["M9", 74.160, 128.000], ["M9", 74.160, 130.000], ["M9", 74.160, 132.000], ["M9", 82.080, 118.000], ["M9", 82.080, 120.000], ["M9", 82.080, 122.000], ["M9", 82.080, 124.000], ["M9", 82.080, 126.000], ["M9", 82.080, 128.000], ["M9", 82.080, 130.000], ["M9", 82.080, 132.000], ["M9", 122.160, 68.000], ["M9", 122.160, 70.000], ["M9", 122.160, 72.000], ["M9", 122.160, 74.000], ["M9", 122.160, 76.000], ["M9", 122.160, 78.000], ["M9", 122.160, 80.000], ["M9", 122.160, 82.000], ["M9", 124.160, 68.000], ["M9", 124.160, 70.000], ["M9", 124.160, 72.000], ["M9", 124.160, 74.000], ["M9", 124.160, 76.000], ["M9", 124.160, 78.000], ["M9", 124.160, 80.000], ["M9", 124.160, 82.000], ["M9", 132.080, 68.000], ["M9", 132.080, 70.000], ["M9", 132.080, 72.000], ["M9", 132.080, 74.000], ["M9", 132.080, 76.000], ["M9", 132.080, 78.000], ["M9", 132.080, 80.000], ["M9", 132.080, 82.000], ["M9", 172.160, 18.000], ["M9", 172.160, 20.000], ["M9", 172.160, 22.000], ["M9", 172.160, 24.000], ["M9", 172.160, 26.000], ["M9", 172.160, 28.000], ["M9", 172.160, 30.000], ["M9", 172.160, 32.000], ["M9", 174.160, 18.000], ["M9", 174.160, 20.000], ["M9", 174.160, 22.000], ["M9", 174.160, 24.000], ["M9", 174.160, 26.000], ["M9", 174.160, 28.000], ["M9", 174.160, 30.000], ["M9", 174.160, 32.000], ["M9", 182.080, 18.000], ["M9", 182.080, 20.000], ["M9", 182.080, 22.000], ["M9", 182.080, 24.000], ["M9", 182.080, 26.000], ["M9", 182.080, 28.000], ["M9", 182.080, 30.000], ["M9", 182.080, 32.000], ["M9", 172.160, 118.000], ["M9", 172.160, 120.000], ["M9", 172.160, 122.000], ["M9", 172.160, 124.000], ["M9", 172.160, 126.000], ["M9", 172.160, 128.000], ["M9", 172.160, 130.000], ["M9", 172.160, 132.000], ["M9", 174.160, 118.000], ["M9", 174.160, 120.000], ["M9", 174.160, 122.000], ["M9", 174.160, 124.000], ["M9", 174.160, 126.000], ["M9", 174.160, 128.000], ["M9", 174.160, 130.000], ["M9", 174.160, 132.000], ["M9", 182.080, 118.000], ["M9", 182.080, 120.000], ["M9", 182.080, 122.000], ["M9", 182.080, 124.000], ["M9", 182.080, 126.000], ["M9", 182.080, 128.000], ["M9", 182.080, 130.000], ["M9", 182.080, 132.000]]
