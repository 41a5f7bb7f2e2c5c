include = "signoff/crosstrack_reader_compact.limits.toml"
design = "designs/crosstrack_reader_compact.json"

[files]
synth = "build/crosstrack_reader/compact/synth.v"
def = "build/crosstrack_reader/compact/final.def"
gds = "build/crosstrack_reader/compact/final.gds"

# the compact derivative keeps release 1.5's ports and the order of its pins
# along each edge, in a smaller outline
[frozen]
start = "build/crosstrack_reader/release_1_5/final.def"
keep = ["ports", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/crosstrack_reader_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crosstrack_reader_compact_shift.sdc"]

# sample buffer; layout reads a run-time copy of its LEF whose supply
# rails end clear of its pins
[[macro]]
name = "fakeregfile_128x64"
lef = "build/views/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.sv"]

# coefficient bank, 256 words of 64 bits
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["models/fakeram_256x64.sv"]

# the top's skew buffers, which the bench around the partition needs
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# release 1.5's bank, whose layout the frozen table's start holds
[[macro]]
name = "fakeram7_64x256"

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
