include = "signoff/crosstrack_top.limits.toml"
design = "designs/crosstrack_top.json"

# the top is read flat with its four partitions, about 110,000 cells
patience = 3

[files]
synth = "build/crosstrack_top/synth.v"
def = "build/crosstrack_top/release_1_8/final.def"
gds = "build/crosstrack_top/release_1_8/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crosstrack_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crosstrack_top_shift.sdc"]

# release 1.8 keeps release 1.3's ports, pins, pin order and outline, as
# release 1.5 did
[frozen]
start = "build/crosstrack_top/release_1_3/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# skew buffers
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["models/fakeram7_256x32.sv"]

# sample buffer inside each partition, with the run-time copy of its LEF
[[macro]]
name = "fakeregfile_128x64"
lef = "build/views/fakeregfile_128x64.lef"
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
lef = "build/crosstrack_reader/release_1_5/crosstrack_reader.lef"
gds = "build/crosstrack_reader/release_1_5/final.gds"
lib = { slow = "build/crosstrack_reader/release_1_5/crosstrack_reader_slow.lib", typical = "build/crosstrack_reader/release_1_5/crosstrack_reader_typical.lib", fast = "build/crosstrack_reader/release_1_5/crosstrack_reader_fast.lib" }

# The SoC feeds the top through bumps, each rail's 50 um apart in three rows
# centred on the die, supply and ground alternating every 25 um along a row
# from at least 17 um inside the die's ends, centred on the die. Each
# bump is a 16 um pad on the M9 straps of its rail, fed at points 2 um apart
# along every strap that crosses the pad (scripts/bump_sources.py on the
# routed DEF writes these lists).
[power]
sources.VDD = [
  ["M9", 31.700, 4.592], ["M9", 31.700, 6.592], ["M9", 31.700, 8.592],
  ["M9", 31.700, 10.592], ["M9", 31.700, 12.592], ["M9", 31.700, 14.592],
  ["M9", 31.700, 16.592], ["M9", 31.700, 18.592], ["M9", 31.700, 20.592],
  ["M9", 26.300, 4.592], ["M9", 26.300, 6.592], ["M9", 26.300, 8.592],
  ["M9", 26.300, 10.592], ["M9", 26.300, 12.592], ["M9", 26.300, 14.592],
  ["M9", 26.300, 16.592], ["M9", 26.300, 18.592], ["M9", 26.300, 20.592],
  ["M9", 20.900, 4.592], ["M9", 20.900, 6.592], ["M9", 20.900, 8.592],
  ["M9", 20.900, 10.592], ["M9", 20.900, 12.592], ["M9", 20.900, 14.592],
  ["M9", 20.900, 16.592], ["M9", 20.900, 18.592], ["M9", 20.900, 20.592],
  ["M9", 80.300, 4.592], ["M9", 80.300, 6.592], ["M9", 80.300, 8.592],
  ["M9", 80.300, 10.592], ["M9", 80.300, 12.592], ["M9", 80.300, 14.592],
  ["M9", 80.300, 16.592], ["M9", 80.300, 18.592], ["M9", 80.300, 20.592],
  ["M9", 74.900, 4.592], ["M9", 74.900, 6.592], ["M9", 74.900, 8.592],
  ["M9", 74.900, 10.592], ["M9", 74.900, 12.592], ["M9", 74.900, 14.592],
  ["M9", 74.900, 16.592], ["M9", 74.900, 18.592], ["M9", 74.900, 20.592],
  ["M9", 69.500, 4.592], ["M9", 69.500, 6.592], ["M9", 69.500, 8.592],
  ["M9", 69.500, 10.592], ["M9", 69.500, 12.592], ["M9", 69.500, 14.592],
  ["M9", 69.500, 16.592], ["M9", 69.500, 18.592], ["M9", 69.500, 20.592],
  ["M9", 128.900, 4.592], ["M9", 128.900, 6.592], ["M9", 128.900, 8.592],
  ["M9", 128.900, 10.592], ["M9", 128.900, 12.592], ["M9", 128.900, 14.592],
  ["M9", 128.900, 16.592], ["M9", 128.900, 18.592], ["M9", 128.900, 20.592],
  ["M9", 123.500, 4.592], ["M9", 123.500, 6.592], ["M9", 123.500, 8.592],
  ["M9", 123.500, 10.592], ["M9", 123.500, 12.592], ["M9", 123.500, 14.592],
  ["M9", 123.500, 16.592], ["M9", 123.500, 18.592], ["M9", 123.500, 20.592],
  ["M9", 118.100, 4.592], ["M9", 118.100, 6.592], ["M9", 118.100, 8.592],
  ["M9", 118.100, 10.592], ["M9", 118.100, 12.592], ["M9", 118.100, 14.592],
  ["M9", 118.100, 16.592], ["M9", 118.100, 18.592], ["M9", 118.100, 20.592],
  ["M9", 182.900, 4.592], ["M9", 182.900, 6.592], ["M9", 182.900, 8.592],
  ["M9", 182.900, 10.592], ["M9", 182.900, 12.592], ["M9", 182.900, 14.592],
  ["M9", 182.900, 16.592], ["M9", 182.900, 18.592], ["M9", 182.900, 20.592],
  ["M9", 177.500, 4.592], ["M9", 177.500, 6.592], ["M9", 177.500, 8.592],
  ["M9", 177.500, 10.592], ["M9", 177.500, 12.592], ["M9", 177.500, 14.592],
  ["M9", 177.500, 16.592], ["M9", 177.500, 18.592], ["M9", 177.500, 20.592],
  ["M9", 172.100, 4.592], ["M9", 172.100, 6.592], ["M9", 172.100, 8.592],
  ["M9", 172.100, 10.592], ["M9", 172.100, 12.592], ["M9", 172.100, 14.592],
  ["M9", 172.100, 16.592], ["M9", 172.100, 18.592], ["M9", 172.100, 20.592],
  ["M9", 231.500, 4.592], ["M9", 231.500, 6.592], ["M9", 231.500, 8.592],
  ["M9", 231.500, 10.592], ["M9", 231.500, 12.592], ["M9", 231.500, 14.592],
  ["M9", 231.500, 16.592], ["M9", 231.500, 18.592], ["M9", 231.500, 20.592],
  ["M9", 226.100, 4.592], ["M9", 226.100, 6.592], ["M9", 226.100, 8.592],
  ["M9", 226.100, 10.592], ["M9", 226.100, 12.592], ["M9", 226.100, 14.592],
  ["M9", 226.100, 16.592], ["M9", 226.100, 18.592], ["M9", 226.100, 20.592],
  ["M9", 220.700, 4.592], ["M9", 220.700, 6.592], ["M9", 220.700, 8.592],
  ["M9", 220.700, 10.592], ["M9", 220.700, 12.592], ["M9", 220.700, 14.592],
  ["M9", 220.700, 16.592], ["M9", 220.700, 18.592], ["M9", 220.700, 20.592],
  ["M9", 280.100, 4.592], ["M9", 280.100, 6.592], ["M9", 280.100, 8.592],
  ["M9", 280.100, 10.592], ["M9", 280.100, 12.592], ["M9", 280.100, 14.592],
  ["M9", 280.100, 16.592], ["M9", 280.100, 18.592], ["M9", 280.100, 20.592],
  ["M9", 274.700, 4.592], ["M9", 274.700, 6.592], ["M9", 274.700, 8.592],
  ["M9", 274.700, 10.592], ["M9", 274.700, 12.592], ["M9", 274.700, 14.592],
  ["M9", 274.700, 16.592], ["M9", 274.700, 18.592], ["M9", 274.700, 20.592],
  ["M9", 269.300, 4.592], ["M9", 269.300, 6.592], ["M9", 269.300, 8.592],
  ["M9", 269.300, 10.592], ["M9", 269.300, 12.592], ["M9", 269.300, 14.592],
  ["M9", 269.300, 16.592], ["M9", 269.300, 18.592], ["M9", 269.300, 20.592],
  ["M9", 328.700, 4.592], ["M9", 328.700, 6.592], ["M9", 328.700, 8.592],
  ["M9", 328.700, 10.592], ["M9", 328.700, 12.592], ["M9", 328.700, 14.592],
  ["M9", 328.700, 16.592], ["M9", 328.700, 18.592], ["M9", 328.700, 20.592],
  ["M9", 323.300, 4.592], ["M9", 323.300, 6.592], ["M9", 323.300, 8.592],
  ["M9", 323.300, 10.592], ["M9", 323.300, 12.592], ["M9", 323.300, 14.592],
  ["M9", 323.300, 16.592], ["M9", 323.300, 18.592], ["M9", 323.300, 20.592],
  ["M9", 317.900, 4.592], ["M9", 317.900, 6.592], ["M9", 317.900, 8.592],
  ["M9", 317.900, 10.592], ["M9", 317.900, 12.592], ["M9", 317.900, 14.592],
  ["M9", 317.900, 16.592], ["M9", 317.900, 18.592], ["M9", 317.900, 20.592],
  ["M9", 31.700, 54.592], ["M9", 31.700, 56.592], ["M9", 31.700, 58.592],
  ["M9", 31.700, 60.592], ["M9", 31.700, 62.592], ["M9", 31.700, 64.592],
  ["M9", 31.700, 66.592], ["M9", 31.700, 68.592], ["M9", 31.700, 70.592],
  ["M9", 26.300, 54.592], ["M9", 26.300, 56.592], ["M9", 26.300, 58.592],
  ["M9", 26.300, 60.592], ["M9", 26.300, 62.592], ["M9", 26.300, 64.592],
  ["M9", 26.300, 66.592], ["M9", 26.300, 68.592], ["M9", 26.300, 70.592],
  ["M9", 20.900, 54.592], ["M9", 20.900, 56.592], ["M9", 20.900, 58.592],
  ["M9", 20.900, 60.592], ["M9", 20.900, 62.592], ["M9", 20.900, 64.592],
  ["M9", 20.900, 66.592], ["M9", 20.900, 68.592], ["M9", 20.900, 70.592],
  ["M9", 80.300, 54.592], ["M9", 80.300, 56.592], ["M9", 80.300, 58.592],
  ["M9", 80.300, 60.592], ["M9", 80.300, 62.592], ["M9", 80.300, 64.592],
  ["M9", 80.300, 66.592], ["M9", 80.300, 68.592], ["M9", 80.300, 70.592],
  ["M9", 74.900, 54.592], ["M9", 74.900, 56.592], ["M9", 74.900, 58.592],
  ["M9", 74.900, 60.592], ["M9", 74.900, 62.592], ["M9", 74.900, 64.592],
  ["M9", 74.900, 66.592], ["M9", 74.900, 68.592], ["M9", 74.900, 70.592],
  ["M9", 69.500, 54.592], ["M9", 69.500, 56.592], ["M9", 69.500, 58.592],
  ["M9", 69.500, 60.592], ["M9", 69.500, 62.592], ["M9", 69.500, 64.592],
  ["M9", 69.500, 66.592], ["M9", 69.500, 68.592], ["M9", 69.500, 70.592],
  ["M9", 128.900, 54.592], ["M9", 128.900, 56.592], ["M9", 128.900, 58.592],
  ["M9", 128.900, 60.592], ["M9", 128.900, 62.592], ["M9", 128.900, 64.592],
  ["M9", 128.900, 66.592], ["M9", 128.900, 68.592], ["M9", 128.900, 70.592],
  ["M9", 123.500, 54.592], ["M9", 123.500, 56.592], ["M9", 123.500, 58.592],
  ["M9", 123.500, 60.592], ["M9", 123.500, 62.592], ["M9", 123.500, 64.592],
  ["M9", 123.500, 66.592], ["M9", 123.500, 68.592], ["M9", 123.500, 70.592],
  ["M9", 118.100, 54.592], ["M9", 118.100, 56.592], ["M9", 118.100, 58.592],
  ["M9", 118.100, 60.592], ["M9", 118.100, 62.592], ["M9", 118.100, 64.592],
  ["M9", 118.100, 66.592], ["M9", 118.100, 68.592], ["M9", 118.100, 70.592],
  ["M9", 182.900, 54.592], ["M9", 182.900, 56.592], ["M9", 182.900, 58.592],
  ["M9", 182.900, 60.592], ["M9", 182.900, 62.592], ["M9", 182.900, 64.592],
  ["M9", 182.900, 66.592], ["M9", 182.900, 68.592], ["M9", 182.900, 70.592],
  ["M9", 177.500, 54.592], ["M9", 177.500, 56.592], ["M9", 177.500, 58.592],
  ["M9", 177.500, 60.592], ["M9", 177.500, 62.592], ["M9", 177.500, 64.592],
  ["M9", 177.500, 66.592], ["M9", 177.500, 68.592], ["M9", 177.500, 70.592],
  ["M9", 172.100, 54.592], ["M9", 172.100, 56.592], ["M9", 172.100, 58.592],
  ["M9", 172.100, 60.592], ["M9", 172.100, 62.592], ["M9", 172.100, 64.592],
  ["M9", 172.100, 66.592], ["M9", 172.100, 68.592], ["M9", 172.100, 70.592],
  ["M9", 231.500, 54.592], ["M9", 231.500, 56.592], ["M9", 231.500, 58.592],
  ["M9", 231.500, 60.592], ["M9", 231.500, 62.592], ["M9", 231.500, 64.592],
  ["M9", 231.500, 66.592], ["M9", 231.500, 68.592], ["M9", 231.500, 70.592],
  ["M9", 226.100, 54.592], ["M9", 226.100, 56.592], ["M9", 226.100, 58.592],
  ["M9", 226.100, 60.592], ["M9", 226.100, 62.592], ["M9", 226.100, 64.592],
  ["M9", 226.100, 66.592], ["M9", 226.100, 68.592], ["M9", 226.100, 70.592],
  ["M9", 220.700, 54.592], ["M9", 220.700, 56.592], ["M9", 220.700, 58.592],
  ["M9", 220.700, 60.592], ["M9", 220.700, 62.592], ["M9", 220.700, 64.592],
  ["M9", 220.700, 66.592], ["M9", 220.700, 68.592], ["M9", 220.700, 70.592],
  ["M9", 280.100, 54.592], ["M9", 280.100, 56.592], ["M9", 280.100, 58.592],
  ["M9", 280.100, 60.592], ["M9", 280.100, 62.592], ["M9", 280.100, 64.592],
  ["M9", 280.100, 66.592], ["M9", 280.100, 68.592], ["M9", 280.100, 70.592],
  ["M9", 274.700, 54.592], ["M9", 274.700, 56.592], ["M9", 274.700, 58.592],
  ["M9", 274.700, 60.592], ["M9", 274.700, 62.592], ["M9", 274.700, 64.592],
  ["M9", 274.700, 66.592], ["M9", 274.700, 68.592], ["M9", 274.700, 70.592],
  ["M9", 269.300, 54.592], ["M9", 269.300, 56.592], ["M9", 269.300, 58.592],
  ["M9", 269.300, 60.592], ["M9", 269.300, 62.592], ["M9", 269.300, 64.592],
  ["M9", 269.300, 66.592], ["M9", 269.300, 68.592], ["M9", 269.300, 70.592],
  ["M9", 328.700, 54.592], ["M9", 328.700, 56.592], ["M9", 328.700, 58.592],
  ["M9", 328.700, 60.592], ["M9", 328.700, 62.592], ["M9", 328.700, 64.592],
  ["M9", 328.700, 66.592], ["M9", 328.700, 68.592], ["M9", 328.700, 70.592],
  ["M9", 323.300, 54.592], ["M9", 323.300, 56.592], ["M9", 323.300, 58.592],
  ["M9", 323.300, 60.592], ["M9", 323.300, 62.592], ["M9", 323.300, 64.592],
  ["M9", 323.300, 66.592], ["M9", 323.300, 68.592], ["M9", 323.300, 70.592],
  ["M9", 317.900, 54.592], ["M9", 317.900, 56.592], ["M9", 317.900, 58.592],
  ["M9", 317.900, 60.592], ["M9", 317.900, 62.592], ["M9", 317.900, 64.592],
  ["M9", 317.900, 66.592], ["M9", 317.900, 68.592], ["M9", 317.900, 70.592],
  ["M9", 31.700, 104.592], ["M9", 31.700, 106.592], ["M9", 31.700, 108.592],
  ["M9", 31.700, 110.592], ["M9", 31.700, 112.592], ["M9", 31.700, 114.592],
  ["M9", 31.700, 116.592], ["M9", 31.700, 118.592], ["M9", 31.700, 120.592],
  ["M9", 26.300, 104.592], ["M9", 26.300, 106.592], ["M9", 26.300, 108.592],
  ["M9", 26.300, 110.592], ["M9", 26.300, 112.592], ["M9", 26.300, 114.592],
  ["M9", 26.300, 116.592], ["M9", 26.300, 118.592], ["M9", 26.300, 120.592],
  ["M9", 20.900, 104.592], ["M9", 20.900, 106.592], ["M9", 20.900, 108.592],
  ["M9", 20.900, 110.592], ["M9", 20.900, 112.592], ["M9", 20.900, 114.592],
  ["M9", 20.900, 116.592], ["M9", 20.900, 118.592], ["M9", 20.900, 120.592],
  ["M9", 80.300, 104.592], ["M9", 80.300, 106.592], ["M9", 80.300, 108.592],
  ["M9", 80.300, 110.592], ["M9", 80.300, 112.592], ["M9", 80.300, 114.592],
  ["M9", 80.300, 116.592], ["M9", 80.300, 118.592], ["M9", 80.300, 120.592],
  ["M9", 74.900, 104.592], ["M9", 74.900, 106.592], ["M9", 74.900, 108.592],
  ["M9", 74.900, 110.592], ["M9", 74.900, 112.592], ["M9", 74.900, 114.592],
  ["M9", 74.900, 116.592], ["M9", 74.900, 118.592], ["M9", 74.900, 120.592],
  ["M9", 69.500, 104.592], ["M9", 69.500, 106.592], ["M9", 69.500, 108.592],
  ["M9", 69.500, 110.592], ["M9", 69.500, 112.592], ["M9", 69.500, 114.592],
  ["M9", 69.500, 116.592], ["M9", 69.500, 118.592], ["M9", 69.500, 120.592],
  ["M9", 128.900, 104.592], ["M9", 128.900, 106.592], ["M9", 128.900, 108.592],
  ["M9", 128.900, 110.592], ["M9", 128.900, 112.592], ["M9", 128.900, 114.592],
  ["M9", 128.900, 116.592], ["M9", 128.900, 118.592], ["M9", 128.900, 120.592],
  ["M9", 123.500, 104.592], ["M9", 123.500, 106.592], ["M9", 123.500, 108.592],
  ["M9", 123.500, 110.592], ["M9", 123.500, 112.592], ["M9", 123.500, 114.592],
  ["M9", 123.500, 116.592], ["M9", 123.500, 118.592], ["M9", 123.500, 120.592],
  ["M9", 118.100, 104.592], ["M9", 118.100, 106.592], ["M9", 118.100, 108.592],
  ["M9", 118.100, 110.592], ["M9", 118.100, 112.592], ["M9", 118.100, 114.592],
  ["M9", 118.100, 116.592], ["M9", 118.100, 118.592], ["M9", 118.100, 120.592],
  ["M9", 182.900, 104.592], ["M9", 182.900, 106.592], ["M9", 182.900, 108.592],
  ["M9", 182.900, 110.592], ["M9", 182.900, 112.592], ["M9", 182.900, 114.592],
  ["M9", 182.900, 116.592], ["M9", 182.900, 118.592], ["M9", 182.900, 120.592],
  ["M9", 177.500, 104.592], ["M9", 177.500, 106.592], ["M9", 177.500, 108.592],
  ["M9", 177.500, 110.592], ["M9", 177.500, 112.592], ["M9", 177.500, 114.592],
  ["M9", 177.500, 116.592], ["M9", 177.500, 118.592], ["M9", 177.500, 120.592],
  ["M9", 172.100, 104.592], ["M9", 172.100, 106.592], ["M9", 172.100, 108.592],
  ["M9", 172.100, 110.592], ["M9", 172.100, 112.592], ["M9", 172.100, 114.592],
  ["M9", 172.100, 116.592], ["M9", 172.100, 118.592], ["M9", 172.100, 120.592],
  ["M9", 231.500, 104.592], ["M9", 231.500, 106.592], ["M9", 231.500, 108.592],
  ["M9", 231.500, 110.592], ["M9", 231.500, 112.592], ["M9", 231.500, 114.592],
  ["M9", 231.500, 116.592], ["M9", 231.500, 118.592], ["M9", 231.500, 120.592],
  ["M9", 226.100, 104.592], ["M9", 226.100, 106.592], ["M9", 226.100, 108.592],
  ["M9", 226.100, 110.592], ["M9", 226.100, 112.592], ["M9", 226.100, 114.592],
  ["M9", 226.100, 116.592], ["M9", 226.100, 118.592], ["M9", 226.100, 120.592],
  ["M9", 220.700, 104.592], ["M9", 220.700, 106.592], ["M9", 220.700, 108.592],
  ["M9", 220.700, 110.592], ["M9", 220.700, 112.592], ["M9", 220.700, 114.592],
  ["M9", 220.700, 116.592], ["M9", 220.700, 118.592], ["M9", 220.700, 120.592],
  ["M9", 280.100, 104.592], ["M9", 280.100, 106.592], ["M9", 280.100, 108.592],
  ["M9", 280.100, 110.592], ["M9", 280.100, 112.592], ["M9", 280.100, 114.592],
  ["M9", 280.100, 116.592], ["M9", 280.100, 118.592], ["M9", 280.100, 120.592],
  ["M9", 274.700, 104.592], ["M9", 274.700, 106.592], ["M9", 274.700, 108.592],
  ["M9", 274.700, 110.592], ["M9", 274.700, 112.592], ["M9", 274.700, 114.592],
  ["M9", 274.700, 116.592], ["M9", 274.700, 118.592], ["M9", 274.700, 120.592],
  ["M9", 269.300, 104.592], ["M9", 269.300, 106.592], ["M9", 269.300, 108.592],
  ["M9", 269.300, 110.592], ["M9", 269.300, 112.592], ["M9", 269.300, 114.592],
  ["M9", 269.300, 116.592], ["M9", 269.300, 118.592], ["M9", 269.300, 120.592],
  ["M9", 328.700, 104.592], ["M9", 328.700, 106.592], ["M9", 328.700, 108.592],
  ["M9", 328.700, 110.592], ["M9", 328.700, 112.592], ["M9", 328.700, 114.592],
  ["M9", 328.700, 116.592], ["M9", 328.700, 118.592], ["M9", 328.700, 120.592],
  ["M9", 323.300, 104.592], ["M9", 323.300, 106.592], ["M9", 323.300, 108.592],
  ["M9", 323.300, 110.592], ["M9", 323.300, 112.592], ["M9", 323.300, 114.592],
  ["M9", 323.300, 116.592], ["M9", 323.300, 118.592], ["M9", 323.300, 120.592],
  ["M9", 317.900, 104.592], ["M9", 317.900, 106.592], ["M9", 317.900, 108.592],
  ["M9", 317.900, 110.592], ["M9", 317.900, 112.592], ["M9", 317.900, 114.592],
  ["M9", 317.900, 116.592], ["M9", 317.900, 118.592], ["M9", 317.900, 120.592],
]
sources.VSS = [
  ["M9", 56.000, 4.592], ["M9", 56.000, 6.592], ["M9", 56.000, 8.592],
  ["M9", 56.000, 10.592], ["M9", 56.000, 12.592], ["M9", 56.000, 14.592],
  ["M9", 56.000, 16.592], ["M9", 56.000, 18.592], ["M9", 56.000, 20.592],
  ["M9", 50.600, 4.592], ["M9", 50.600, 6.592], ["M9", 50.600, 8.592],
  ["M9", 50.600, 10.592], ["M9", 50.600, 12.592], ["M9", 50.600, 14.592],
  ["M9", 50.600, 16.592], ["M9", 50.600, 18.592], ["M9", 50.600, 20.592],
  ["M9", 45.200, 4.592], ["M9", 45.200, 6.592], ["M9", 45.200, 8.592],
  ["M9", 45.200, 10.592], ["M9", 45.200, 12.592], ["M9", 45.200, 14.592],
  ["M9", 45.200, 16.592], ["M9", 45.200, 18.592], ["M9", 45.200, 20.592],
  ["M9", 104.600, 4.592], ["M9", 104.600, 6.592], ["M9", 104.600, 8.592],
  ["M9", 104.600, 10.592], ["M9", 104.600, 12.592], ["M9", 104.600, 14.592],
  ["M9", 104.600, 16.592], ["M9", 104.600, 18.592], ["M9", 104.600, 20.592],
  ["M9", 99.200, 4.592], ["M9", 99.200, 6.592], ["M9", 99.200, 8.592],
  ["M9", 99.200, 10.592], ["M9", 99.200, 12.592], ["M9", 99.200, 14.592],
  ["M9", 99.200, 16.592], ["M9", 99.200, 18.592], ["M9", 99.200, 20.592],
  ["M9", 93.800, 4.592], ["M9", 93.800, 6.592], ["M9", 93.800, 8.592],
  ["M9", 93.800, 10.592], ["M9", 93.800, 12.592], ["M9", 93.800, 14.592],
  ["M9", 93.800, 16.592], ["M9", 93.800, 18.592], ["M9", 93.800, 20.592],
  ["M9", 158.600, 4.592], ["M9", 158.600, 6.592], ["M9", 158.600, 8.592],
  ["M9", 158.600, 10.592], ["M9", 158.600, 12.592], ["M9", 158.600, 14.592],
  ["M9", 158.600, 16.592], ["M9", 158.600, 18.592], ["M9", 158.600, 20.592],
  ["M9", 153.200, 4.592], ["M9", 153.200, 6.592], ["M9", 153.200, 8.592],
  ["M9", 153.200, 10.592], ["M9", 153.200, 12.592], ["M9", 153.200, 14.592],
  ["M9", 153.200, 16.592], ["M9", 153.200, 18.592], ["M9", 153.200, 20.592],
  ["M9", 147.800, 4.592], ["M9", 147.800, 6.592], ["M9", 147.800, 8.592],
  ["M9", 147.800, 10.592], ["M9", 147.800, 12.592], ["M9", 147.800, 14.592],
  ["M9", 147.800, 16.592], ["M9", 147.800, 18.592], ["M9", 147.800, 20.592],
  ["M9", 207.200, 4.592], ["M9", 207.200, 6.592], ["M9", 207.200, 8.592],
  ["M9", 207.200, 10.592], ["M9", 207.200, 12.592], ["M9", 207.200, 14.592],
  ["M9", 207.200, 16.592], ["M9", 207.200, 18.592], ["M9", 207.200, 20.592],
  ["M9", 201.800, 4.592], ["M9", 201.800, 6.592], ["M9", 201.800, 8.592],
  ["M9", 201.800, 10.592], ["M9", 201.800, 12.592], ["M9", 201.800, 14.592],
  ["M9", 201.800, 16.592], ["M9", 201.800, 18.592], ["M9", 201.800, 20.592],
  ["M9", 196.400, 4.592], ["M9", 196.400, 6.592], ["M9", 196.400, 8.592],
  ["M9", 196.400, 10.592], ["M9", 196.400, 12.592], ["M9", 196.400, 14.592],
  ["M9", 196.400, 16.592], ["M9", 196.400, 18.592], ["M9", 196.400, 20.592],
  ["M9", 255.800, 4.592], ["M9", 255.800, 6.592], ["M9", 255.800, 8.592],
  ["M9", 255.800, 10.592], ["M9", 255.800, 12.592], ["M9", 255.800, 14.592],
  ["M9", 255.800, 16.592], ["M9", 255.800, 18.592], ["M9", 255.800, 20.592],
  ["M9", 250.400, 4.592], ["M9", 250.400, 6.592], ["M9", 250.400, 8.592],
  ["M9", 250.400, 10.592], ["M9", 250.400, 12.592], ["M9", 250.400, 14.592],
  ["M9", 250.400, 16.592], ["M9", 250.400, 18.592], ["M9", 250.400, 20.592],
  ["M9", 245.000, 4.592], ["M9", 245.000, 6.592], ["M9", 245.000, 8.592],
  ["M9", 245.000, 10.592], ["M9", 245.000, 12.592], ["M9", 245.000, 14.592],
  ["M9", 245.000, 16.592], ["M9", 245.000, 18.592], ["M9", 245.000, 20.592],
  ["M9", 304.400, 4.592], ["M9", 304.400, 6.592], ["M9", 304.400, 8.592],
  ["M9", 304.400, 10.592], ["M9", 304.400, 12.592], ["M9", 304.400, 14.592],
  ["M9", 304.400, 16.592], ["M9", 304.400, 18.592], ["M9", 304.400, 20.592],
  ["M9", 299.000, 4.592], ["M9", 299.000, 6.592], ["M9", 299.000, 8.592],
  ["M9", 299.000, 10.592], ["M9", 299.000, 12.592], ["M9", 299.000, 14.592],
  ["M9", 299.000, 16.592], ["M9", 299.000, 18.592], ["M9", 299.000, 20.592],
  ["M9", 293.600, 4.592], ["M9", 293.600, 6.592], ["M9", 293.600, 8.592],
  ["M9", 293.600, 10.592], ["M9", 293.600, 12.592], ["M9", 293.600, 14.592],
  ["M9", 293.600, 16.592], ["M9", 293.600, 18.592], ["M9", 293.600, 20.592],
  ["M9", 358.400, 4.592], ["M9", 358.400, 6.592], ["M9", 358.400, 8.592],
  ["M9", 358.400, 10.592], ["M9", 358.400, 12.592], ["M9", 358.400, 14.592],
  ["M9", 358.400, 16.592], ["M9", 358.400, 18.592], ["M9", 358.400, 20.592],
  ["M9", 353.000, 4.592], ["M9", 353.000, 6.592], ["M9", 353.000, 8.592],
  ["M9", 353.000, 10.592], ["M9", 353.000, 12.592], ["M9", 353.000, 14.592],
  ["M9", 353.000, 16.592], ["M9", 353.000, 18.592], ["M9", 353.000, 20.592],
  ["M9", 347.600, 4.592], ["M9", 347.600, 6.592], ["M9", 347.600, 8.592],
  ["M9", 347.600, 10.592], ["M9", 347.600, 12.592], ["M9", 347.600, 14.592],
  ["M9", 347.600, 16.592], ["M9", 347.600, 18.592], ["M9", 347.600, 20.592],
  ["M9", 56.000, 54.592], ["M9", 56.000, 56.592], ["M9", 56.000, 58.592],
  ["M9", 56.000, 60.592], ["M9", 56.000, 62.592], ["M9", 56.000, 64.592],
  ["M9", 56.000, 66.592], ["M9", 56.000, 68.592], ["M9", 56.000, 70.592],
  ["M9", 50.600, 54.592], ["M9", 50.600, 56.592], ["M9", 50.600, 58.592],
  ["M9", 50.600, 60.592], ["M9", 50.600, 62.592], ["M9", 50.600, 64.592],
  ["M9", 50.600, 66.592], ["M9", 50.600, 68.592], ["M9", 50.600, 70.592],
  ["M9", 45.200, 54.592], ["M9", 45.200, 56.592], ["M9", 45.200, 58.592],
  ["M9", 45.200, 60.592], ["M9", 45.200, 62.592], ["M9", 45.200, 64.592],
  ["M9", 45.200, 66.592], ["M9", 45.200, 68.592], ["M9", 45.200, 70.592],
  ["M9", 104.600, 54.592], ["M9", 104.600, 56.592], ["M9", 104.600, 58.592],
  ["M9", 104.600, 60.592], ["M9", 104.600, 62.592], ["M9", 104.600, 64.592],
  ["M9", 104.600, 66.592], ["M9", 104.600, 68.592], ["M9", 104.600, 70.592],
  ["M9", 99.200, 54.592], ["M9", 99.200, 56.592], ["M9", 99.200, 58.592],
  ["M9", 99.200, 60.592], ["M9", 99.200, 62.592], ["M9", 99.200, 64.592],
  ["M9", 99.200, 66.592], ["M9", 99.200, 68.592], ["M9", 99.200, 70.592],
  ["M9", 93.800, 54.592], ["M9", 93.800, 56.592], ["M9", 93.800, 58.592],
  ["M9", 93.800, 60.592], ["M9", 93.800, 62.592], ["M9", 93.800, 64.592],
  ["M9", 93.800, 66.592], ["M9", 93.800, 68.592], ["M9", 93.800, 70.592],
  ["M9", 158.600, 54.592], ["M9", 158.600, 56.592], ["M9", 158.600, 58.592],
  ["M9", 158.600, 60.592], ["M9", 158.600, 62.592], ["M9", 158.600, 64.592],
  ["M9", 158.600, 66.592], ["M9", 158.600, 68.592], ["M9", 158.600, 70.592],
  ["M9", 153.200, 54.592], ["M9", 153.200, 56.592], ["M9", 153.200, 58.592],
  ["M9", 153.200, 60.592], ["M9", 153.200, 62.592], ["M9", 153.200, 64.592],
  ["M9", 153.200, 66.592], ["M9", 153.200, 68.592], ["M9", 153.200, 70.592],
  ["M9", 147.800, 54.592], ["M9", 147.800, 56.592], ["M9", 147.800, 58.592],
  ["M9", 147.800, 60.592], ["M9", 147.800, 62.592], ["M9", 147.800, 64.592],
  ["M9", 147.800, 66.592], ["M9", 147.800, 68.592], ["M9", 147.800, 70.592],
  ["M9", 207.200, 54.592], ["M9", 207.200, 56.592], ["M9", 207.200, 58.592],
  ["M9", 207.200, 60.592], ["M9", 207.200, 62.592], ["M9", 207.200, 64.592],
  ["M9", 207.200, 66.592], ["M9", 207.200, 68.592], ["M9", 207.200, 70.592],
  ["M9", 201.800, 54.592], ["M9", 201.800, 56.592], ["M9", 201.800, 58.592],
  ["M9", 201.800, 60.592], ["M9", 201.800, 62.592], ["M9", 201.800, 64.592],
  ["M9", 201.800, 66.592], ["M9", 201.800, 68.592], ["M9", 201.800, 70.592],
  ["M9", 196.400, 54.592], ["M9", 196.400, 56.592], ["M9", 196.400, 58.592],
  ["M9", 196.400, 60.592], ["M9", 196.400, 62.592], ["M9", 196.400, 64.592],
  ["M9", 196.400, 66.592], ["M9", 196.400, 68.592], ["M9", 196.400, 70.592],
  ["M9", 255.800, 54.592], ["M9", 255.800, 56.592], ["M9", 255.800, 58.592],
  ["M9", 255.800, 60.592], ["M9", 255.800, 62.592], ["M9", 255.800, 64.592],
  ["M9", 255.800, 66.592], ["M9", 255.800, 68.592], ["M9", 255.800, 70.592],
  ["M9", 250.400, 54.592], ["M9", 250.400, 56.592], ["M9", 250.400, 58.592],
  ["M9", 250.400, 60.592], ["M9", 250.400, 62.592], ["M9", 250.400, 64.592],
  ["M9", 250.400, 66.592], ["M9", 250.400, 68.592], ["M9", 250.400, 70.592],
  ["M9", 245.000, 54.592], ["M9", 245.000, 56.592], ["M9", 245.000, 58.592],
  ["M9", 245.000, 60.592], ["M9", 245.000, 62.592], ["M9", 245.000, 64.592],
  ["M9", 245.000, 66.592], ["M9", 245.000, 68.592], ["M9", 245.000, 70.592],
  ["M9", 304.400, 54.592], ["M9", 304.400, 56.592], ["M9", 304.400, 58.592],
  ["M9", 304.400, 60.592], ["M9", 304.400, 62.592], ["M9", 304.400, 64.592],
  ["M9", 304.400, 66.592], ["M9", 304.400, 68.592], ["M9", 304.400, 70.592],
  ["M9", 299.000, 54.592], ["M9", 299.000, 56.592], ["M9", 299.000, 58.592],
  ["M9", 299.000, 60.592], ["M9", 299.000, 62.592], ["M9", 299.000, 64.592],
  ["M9", 299.000, 66.592], ["M9", 299.000, 68.592], ["M9", 299.000, 70.592],
  ["M9", 293.600, 54.592], ["M9", 293.600, 56.592], ["M9", 293.600, 58.592],
  ["M9", 293.600, 60.592], ["M9", 293.600, 62.592], ["M9", 293.600, 64.592],
  ["M9", 293.600, 66.592], ["M9", 293.600, 68.592], ["M9", 293.600, 70.592],
  ["M9", 358.400, 54.592], ["M9", 358.400, 56.592], ["M9", 358.400, 58.592],
  ["M9", 358.400, 60.592], ["M9", 358.400, 62.592], ["M9", 358.400, 64.592],
  ["M9", 358.400, 66.592], ["M9", 358.400, 68.592], ["M9", 358.400, 70.592],
  ["M9", 353.000, 54.592], ["M9", 353.000, 56.592], ["M9", 353.000, 58.592],
  ["M9", 353.000, 60.592], ["M9", 353.000, 62.592], ["M9", 353.000, 64.592],
  ["M9", 353.000, 66.592], ["M9", 353.000, 68.592], ["M9", 353.000, 70.592],
  ["M9", 347.600, 54.592], ["M9", 347.600, 56.592], ["M9", 347.600, 58.592],
  ["M9", 347.600, 60.592], ["M9", 347.600, 62.592], ["M9", 347.600, 64.592],
  ["M9", 347.600, 66.592], ["M9", 347.600, 68.592], ["M9", 347.600, 70.592],
  ["M9", 56.000, 104.592], ["M9", 56.000, 106.592], ["M9", 56.000, 108.592],
  ["M9", 56.000, 110.592], ["M9", 56.000, 112.592], ["M9", 56.000, 114.592],
  ["M9", 56.000, 116.592], ["M9", 56.000, 118.592], ["M9", 56.000, 120.592],
  ["M9", 50.600, 104.592], ["M9", 50.600, 106.592], ["M9", 50.600, 108.592],
  ["M9", 50.600, 110.592], ["M9", 50.600, 112.592], ["M9", 50.600, 114.592],
  ["M9", 50.600, 116.592], ["M9", 50.600, 118.592], ["M9", 50.600, 120.592],
  ["M9", 45.200, 104.592], ["M9", 45.200, 106.592], ["M9", 45.200, 108.592],
  ["M9", 45.200, 110.592], ["M9", 45.200, 112.592], ["M9", 45.200, 114.592],
  ["M9", 45.200, 116.592], ["M9", 45.200, 118.592], ["M9", 45.200, 120.592],
  ["M9", 104.600, 104.592], ["M9", 104.600, 106.592], ["M9", 104.600, 108.592],
  ["M9", 104.600, 110.592], ["M9", 104.600, 112.592], ["M9", 104.600, 114.592],
  ["M9", 104.600, 116.592], ["M9", 104.600, 118.592], ["M9", 104.600, 120.592],
  ["M9", 99.200, 104.592], ["M9", 99.200, 106.592], ["M9", 99.200, 108.592],
  ["M9", 99.200, 110.592], ["M9", 99.200, 112.592], ["M9", 99.200, 114.592],
  ["M9", 99.200, 116.592], ["M9", 99.200, 118.592], ["M9", 99.200, 120.592],
  ["M9", 93.800, 104.592], ["M9", 93.800, 106.592], ["M9", 93.800, 108.592],
  ["M9", 93.800, 110.592], ["M9", 93.800, 112.592], ["M9", 93.800, 114.592],
  ["M9", 93.800, 116.592], ["M9", 93.800, 118.592], ["M9", 93.800, 120.592],
  ["M9", 158.600, 104.592], ["M9", 158.600, 106.592], ["M9", 158.600, 108.592],
  ["M9", 158.600, 110.592], ["M9", 158.600, 112.592], ["M9", 158.600, 114.592],
  ["M9", 158.600, 116.592], ["M9", 158.600, 118.592], ["M9", 158.600, 120.592],
  ["M9", 153.200, 104.592], ["M9", 153.200, 106.592], ["M9", 153.200, 108.592],
  ["M9", 153.200, 110.592], ["M9", 153.200, 112.592], ["M9", 153.200, 114.592],
  ["M9", 153.200, 116.592], ["M9", 153.200, 118.592], ["M9", 153.200, 120.592],
  ["M9", 147.800, 104.592], ["M9", 147.800, 106.592], ["M9", 147.800, 108.592],
  ["M9", 147.800, 110.592], ["M9", 147.800, 112.592], ["M9", 147.800, 114.592],
  ["M9", 147.800, 116.592], ["M9", 147.800, 118.592], ["M9", 147.800, 120.592],
  ["M9", 207.200, 104.592], ["M9", 207.200, 106.592], ["M9", 207.200, 108.592],
  ["M9", 207.200, 110.592], ["M9", 207.200, 112.592], ["M9", 207.200, 114.592],
  ["M9", 207.200, 116.592], ["M9", 207.200, 118.592], ["M9", 207.200, 120.592],
  ["M9", 201.800, 104.592], ["M9", 201.800, 106.592], ["M9", 201.800, 108.592],
  ["M9", 201.800, 110.592], ["M9", 201.800, 112.592], ["M9", 201.800, 114.592],
  ["M9", 201.800, 116.592], ["M9", 201.800, 118.592], ["M9", 201.800, 120.592],
  ["M9", 196.400, 104.592], ["M9", 196.400, 106.592], ["M9", 196.400, 108.592],
  ["M9", 196.400, 110.592], ["M9", 196.400, 112.592], ["M9", 196.400, 114.592],
  ["M9", 196.400, 116.592], ["M9", 196.400, 118.592], ["M9", 196.400, 120.592],
  ["M9", 255.800, 104.592], ["M9", 255.800, 106.592], ["M9", 255.800, 108.592],
  ["M9", 255.800, 110.592], ["M9", 255.800, 112.592], ["M9", 255.800, 114.592],
  ["M9", 255.800, 116.592], ["M9", 255.800, 118.592], ["M9", 255.800, 120.592],
  ["M9", 250.400, 104.592], ["M9", 250.400, 106.592], ["M9", 250.400, 108.592],
  ["M9", 250.400, 110.592], ["M9", 250.400, 112.592], ["M9", 250.400, 114.592],
  ["M9", 250.400, 116.592], ["M9", 250.400, 118.592], ["M9", 250.400, 120.592],
  ["M9", 245.000, 104.592], ["M9", 245.000, 106.592], ["M9", 245.000, 108.592],
  ["M9", 245.000, 110.592], ["M9", 245.000, 112.592], ["M9", 245.000, 114.592],
  ["M9", 245.000, 116.592], ["M9", 245.000, 118.592], ["M9", 245.000, 120.592],
  ["M9", 304.400, 104.592], ["M9", 304.400, 106.592], ["M9", 304.400, 108.592],
  ["M9", 304.400, 110.592], ["M9", 304.400, 112.592], ["M9", 304.400, 114.592],
  ["M9", 304.400, 116.592], ["M9", 304.400, 118.592], ["M9", 304.400, 120.592],
  ["M9", 299.000, 104.592], ["M9", 299.000, 106.592], ["M9", 299.000, 108.592],
  ["M9", 299.000, 110.592], ["M9", 299.000, 112.592], ["M9", 299.000, 114.592],
  ["M9", 299.000, 116.592], ["M9", 299.000, 118.592], ["M9", 299.000, 120.592],
  ["M9", 293.600, 104.592], ["M9", 293.600, 106.592], ["M9", 293.600, 108.592],
  ["M9", 293.600, 110.592], ["M9", 293.600, 112.592], ["M9", 293.600, 114.592],
  ["M9", 293.600, 116.592], ["M9", 293.600, 118.592], ["M9", 293.600, 120.592],
  ["M9", 358.400, 104.592], ["M9", 358.400, 106.592], ["M9", 358.400, 108.592],
  ["M9", 358.400, 110.592], ["M9", 358.400, 112.592], ["M9", 358.400, 114.592],
  ["M9", 358.400, 116.592], ["M9", 358.400, 118.592], ["M9", 358.400, 120.592],
  ["M9", 353.000, 104.592], ["M9", 353.000, 106.592], ["M9", 353.000, 108.592],
  ["M9", 353.000, 110.592], ["M9", 353.000, 112.592], ["M9", 353.000, 114.592],
  ["M9", 353.000, 116.592], ["M9", 353.000, 118.592], ["M9", 353.000, 120.592],
  ["M9", 347.600, 104.592], ["M9", 347.600, 106.592], ["M9", 347.600, 108.592],
  ["M9", 347.600, 110.592], ["M9", 347.600, 112.592], ["M9", 347.600, 114.592],
  ["M9", 347.600, 116.592], ["M9", 347.600, 118.592], ["M9", 347.600, 120.592],
]

# the flag that tells the SoC which core cycle ends on an axi_clk edge
[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan chains carry nothing in func and are only kept timed there, while in
# shift the tester side takes 40% of the period, for scan_en too
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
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
scheme = "synchroniser"
from = ["rst_n", "rst_axi_n"]
modes = ["shift"]
reason = "scan_en is free in the shift mode, so the capture cycle takes both resets through the same two-flop reset_sync as in functional mode"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_reader*.scan_in"]
modes = ["func"]
reason = "scan inputs feed only scan flop SI pins, which scan_en held at 0 closes in functional mode"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses and every access is a whole word, so the byte offset within a word is not read, as the interface's Registers section states"
