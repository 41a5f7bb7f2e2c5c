include = "signoff/crosstrack_reader.limits.toml"
design = "designs/crosstrack_reader.json"

[files]
synth = "build/crosstrack_reader/synth.v"
def = "build/crosstrack_reader/release_1_5/final.def"
gds = "build/crosstrack_reader/release_1_5/final.gds"

# Release 1.5 lays the partition out again for less power, as a drop-in
# replacement of release 1.3's: the same ports, pins, pin order and outline
[frozen]
start = "build/crosstrack_reader/release_1_2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/crosstrack_reader_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crosstrack_reader_shift.sdc"]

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

# budgets by edge from flat timing, as in the SDC
[[timing.port]]
name = "west_*"
input_pct = [0, 58]
output_pct = [0, 62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "east_*"
input_pct = [0, 52]
output_pct = [0, 62]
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
