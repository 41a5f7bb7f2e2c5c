include = "signoff/crosstrack_top.limits.toml"
design = "designs/crosstrack_top.json"

[files]
synth = "build/crosstrack_top/synth.v"
def = "build/crosstrack_top/final.def"
gds = "build/crosstrack_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crosstrack_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crosstrack_top_shift.sdc"]

# skew buffers
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["models/fakeram7_256x32.sv"]

# sample buffer inside each partition
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.sv"]

# coefficient bank inside each partition
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["models/fakeram7_64x256.sv"]

# hardened reader partition, views written by its own layout run
[[macro]]
name = "crosstrack_reader"
lef = "build/crosstrack_reader/crosstrack_reader.lef"
gds = "build/crosstrack_reader/final.gds"
lib = { slow = "build/crosstrack_reader/crosstrack_reader_slow.lib", typical = "build/crosstrack_reader/crosstrack_reader_typical.lib", fast = "build/crosstrack_reader/crosstrack_reader_fast.lib" }

# the flag that tells the SoC which core cycle ends on an axi_clk edge
[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan chains carry nothing in func and are only kept timed there, while in
# shift the tester side takes 40% of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# functional ports while the chains shift, no looser than the tightest
# functional budget
[[timing.port]]
name = ["smp_*", "dec_*", "coef_*", "servo_*", "axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clock and resets carry no delay, only the common driver
[[timing.port]]
name = ["clk", "rst_n", "rst_axi_n"]
driver = "BUFx4_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement, and the RTL only declares the ports"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "both resets are asynchronous at the ports and pass a two-flop reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axi_n"]
modes = ["shift"]
reason = "resets are held inactive by the tester during shift, so no reset edge meets a shifting chain"
