include = "signoff/crosstrack_reader_1250.limits.toml"
design = "designs/crosstrack_reader_1250.json"

[files]
synth = "build/crosstrack_reader/synth.v"
def = "build/crosstrack_reader/release_1_7/final.def"
gds = "build/crosstrack_reader/release_1_7/final.gds"

# Release 1.7 lays the grade out again from release 1.5's RTL, as a
# drop-in replacement of release 1.4's partition
[frozen]
start = "build/crosstrack_reader/grade_1250/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/crosstrack_reader_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crosstrack_reader_1250_shift.sdc"]

# sample buffer; layout reads a run-time copy of its LEF whose supply
# rails end clear of its pins
[[macro]]
name = "fakeregfile_128x64"
lef = "build/views/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.sv"]

# coefficient bank
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["models/fakeram7_64x256.sv"]

# the top's skew buffers, which the bench around the partition needs
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# budgets by edge from flat timing at 800 ps, as in the SDC
[[timing.port]]
name = "west_*"
input_pct = [0, 61]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "east_*"
input_pct = [0, 48]
output_pct = [0, 64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# the strap and the scan ports come straight from the top, first cut
[[timing.port]]
name = ["reader_index*", "scan_en", "scan_in*", "scan_out*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement, and the RTL only declares the ports"
