include = "signoff/crosstrack_top_compact.limits.toml"
design = "designs/crosstrack_top_compact.json"

# the top is read flat with its four partitions, about 110,000 cells
patience = 3

[files]
synth = "build/crosstrack_top/synth.v"
def = "build/crosstrack_top/release_1_8_compact/final.def"
gds = "build/crosstrack_top/release_1_8_compact/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crosstrack_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crosstrack_top_shift.sdc"]

# the compact derivative keeps release 1.5's ports and the order of its pins
# along each edge, in a smaller outline
[frozen]
start = "build/crosstrack_top/release_1_5/final.def"
keep = ["ports", "pin_order"]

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

# coefficient bank inside each partition, 256 words of 64 bits
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["models/fakeram_256x64.sv"]

# hardened reader partition, views written by its own layout run
[[macro]]
name = "crosstrack_reader"
lef = "build/crosstrack_reader/compact/crosstrack_reader.lef"
gds = "build/crosstrack_reader/compact/final.gds"
lib = { slow = "build/crosstrack_reader/compact/crosstrack_reader_slow.lib", typical = "build/crosstrack_reader/compact/crosstrack_reader_typical.lib", fast = "build/crosstrack_reader/compact/crosstrack_reader_fast.lib" }

# The SoC feeds the top through bumps, each rail's 50 um apart in three rows
# centred on the die, supply and ground alternating every 25 um along a row
# from at least 17 um inside the die's ends, centred on the die. Each
# bump is a 16 um pad on the M9 straps of its rail, fed at points 2 um apart
# along every strap that crosses the pad (scripts/bump_sources.py on the
# routed DEF writes these lists).
[power]
sources.VDD = [
  ["M9", 20.900, 2.072], ["M9", 20.900, 4.072], ["M9", 20.900, 6.072],
  ["M9", 20.900, 8.072], ["M9", 20.900, 10.072], ["M9", 20.900, 12.072],
  ["M9", 20.900, 14.072], ["M9", 20.900, 16.072], ["M9", 20.900, 18.072],
  ["M9", 15.500, 2.072], ["M9", 15.500, 4.072], ["M9", 15.500, 6.072],
  ["M9", 15.500, 8.072], ["M9", 15.500, 10.072], ["M9", 15.500, 12.072],
  ["M9", 15.500, 14.072], ["M9", 15.500, 16.072], ["M9", 15.500, 18.072],
  ["M9", 10.100, 2.072], ["M9", 10.100, 4.072], ["M9", 10.100, 6.072],
  ["M9", 10.100, 8.072], ["M9", 10.100, 10.072], ["M9", 10.100, 12.072],
  ["M9", 10.100, 14.072], ["M9", 10.100, 16.072], ["M9", 10.100, 18.072],
  ["M9", 74.900, 2.072], ["M9", 74.900, 4.072], ["M9", 74.900, 6.072],
  ["M9", 74.900, 8.072], ["M9", 74.900, 10.072], ["M9", 74.900, 12.072],
  ["M9", 74.900, 14.072], ["M9", 74.900, 16.072], ["M9", 74.900, 18.072],
  ["M9", 69.500, 2.072], ["M9", 69.500, 4.072], ["M9", 69.500, 6.072],
  ["M9", 69.500, 8.072], ["M9", 69.500, 10.072], ["M9", 69.500, 12.072],
  ["M9", 69.500, 14.072], ["M9", 69.500, 16.072], ["M9", 69.500, 18.072],
  ["M9", 64.100, 2.072], ["M9", 64.100, 4.072], ["M9", 64.100, 6.072],
  ["M9", 64.100, 8.072], ["M9", 64.100, 10.072], ["M9", 64.100, 12.072],
  ["M9", 64.100, 14.072], ["M9", 64.100, 16.072], ["M9", 64.100, 18.072],
  ["M9", 123.500, 2.072], ["M9", 123.500, 4.072], ["M9", 123.500, 6.072],
  ["M9", 123.500, 8.072], ["M9", 123.500, 10.072], ["M9", 123.500, 12.072],
  ["M9", 123.500, 14.072], ["M9", 123.500, 16.072], ["M9", 123.500, 18.072],
  ["M9", 118.100, 2.072], ["M9", 118.100, 4.072], ["M9", 118.100, 6.072],
  ["M9", 118.100, 8.072], ["M9", 118.100, 10.072], ["M9", 118.100, 12.072],
  ["M9", 118.100, 14.072], ["M9", 118.100, 16.072], ["M9", 118.100, 18.072],
  ["M9", 112.700, 2.072], ["M9", 112.700, 4.072], ["M9", 112.700, 6.072],
  ["M9", 112.700, 8.072], ["M9", 112.700, 10.072], ["M9", 112.700, 12.072],
  ["M9", 112.700, 14.072], ["M9", 112.700, 16.072], ["M9", 112.700, 18.072],
  ["M9", 172.100, 2.072], ["M9", 172.100, 4.072], ["M9", 172.100, 6.072],
  ["M9", 172.100, 8.072], ["M9", 172.100, 10.072], ["M9", 172.100, 12.072],
  ["M9", 172.100, 14.072], ["M9", 172.100, 16.072], ["M9", 172.100, 18.072],
  ["M9", 166.700, 2.072], ["M9", 166.700, 4.072], ["M9", 166.700, 6.072],
  ["M9", 166.700, 8.072], ["M9", 166.700, 10.072], ["M9", 166.700, 12.072],
  ["M9", 166.700, 14.072], ["M9", 166.700, 16.072], ["M9", 166.700, 18.072],
  ["M9", 161.300, 2.072], ["M9", 161.300, 4.072], ["M9", 161.300, 6.072],
  ["M9", 161.300, 8.072], ["M9", 161.300, 10.072], ["M9", 161.300, 12.072],
  ["M9", 161.300, 14.072], ["M9", 161.300, 16.072], ["M9", 161.300, 18.072],
  ["M9", 220.700, 2.072], ["M9", 220.700, 4.072], ["M9", 220.700, 6.072],
  ["M9", 220.700, 8.072], ["M9", 220.700, 10.072], ["M9", 220.700, 12.072],
  ["M9", 220.700, 14.072], ["M9", 220.700, 16.072], ["M9", 220.700, 18.072],
  ["M9", 215.300, 2.072], ["M9", 215.300, 4.072], ["M9", 215.300, 6.072],
  ["M9", 215.300, 8.072], ["M9", 215.300, 10.072], ["M9", 215.300, 12.072],
  ["M9", 215.300, 14.072], ["M9", 215.300, 16.072], ["M9", 215.300, 18.072],
  ["M9", 274.700, 2.072], ["M9", 274.700, 4.072], ["M9", 274.700, 6.072],
  ["M9", 274.700, 8.072], ["M9", 274.700, 10.072], ["M9", 274.700, 12.072],
  ["M9", 274.700, 14.072], ["M9", 274.700, 16.072], ["M9", 274.700, 18.072],
  ["M9", 269.300, 2.072], ["M9", 269.300, 4.072], ["M9", 269.300, 6.072],
  ["M9", 269.300, 8.072], ["M9", 269.300, 10.072], ["M9", 269.300, 12.072],
  ["M9", 269.300, 14.072], ["M9", 269.300, 16.072], ["M9", 269.300, 18.072],
  ["M9", 263.900, 2.072], ["M9", 263.900, 4.072], ["M9", 263.900, 6.072],
  ["M9", 263.900, 8.072], ["M9", 263.900, 10.072], ["M9", 263.900, 12.072],
  ["M9", 263.900, 14.072], ["M9", 263.900, 16.072], ["M9", 263.900, 18.072],
  ["M9", 323.300, 2.072], ["M9", 323.300, 4.072], ["M9", 323.300, 6.072],
  ["M9", 323.300, 8.072], ["M9", 323.300, 10.072], ["M9", 323.300, 12.072],
  ["M9", 323.300, 14.072], ["M9", 323.300, 16.072], ["M9", 323.300, 18.072],
  ["M9", 317.900, 2.072], ["M9", 317.900, 4.072], ["M9", 317.900, 6.072],
  ["M9", 317.900, 8.072], ["M9", 317.900, 10.072], ["M9", 317.900, 12.072],
  ["M9", 317.900, 14.072], ["M9", 317.900, 16.072], ["M9", 317.900, 18.072],
  ["M9", 312.500, 2.072], ["M9", 312.500, 4.072], ["M9", 312.500, 6.072],
  ["M9", 312.500, 8.072], ["M9", 312.500, 10.072], ["M9", 312.500, 12.072],
  ["M9", 312.500, 14.072], ["M9", 312.500, 16.072], ["M9", 312.500, 18.072],
  ["M9", 20.900, 52.072], ["M9", 20.900, 54.072], ["M9", 20.900, 56.072],
  ["M9", 20.900, 58.072], ["M9", 20.900, 60.072], ["M9", 20.900, 62.072],
  ["M9", 20.900, 64.072], ["M9", 20.900, 66.072], ["M9", 20.900, 68.072],
  ["M9", 15.500, 52.072], ["M9", 15.500, 54.072], ["M9", 15.500, 56.072],
  ["M9", 15.500, 58.072], ["M9", 15.500, 60.072], ["M9", 15.500, 62.072],
  ["M9", 15.500, 64.072], ["M9", 15.500, 66.072], ["M9", 15.500, 68.072],
  ["M9", 10.100, 52.072], ["M9", 10.100, 54.072], ["M9", 10.100, 56.072],
  ["M9", 10.100, 58.072], ["M9", 10.100, 60.072], ["M9", 10.100, 62.072],
  ["M9", 10.100, 64.072], ["M9", 10.100, 66.072], ["M9", 10.100, 68.072],
  ["M9", 74.900, 52.072], ["M9", 74.900, 54.072], ["M9", 74.900, 56.072],
  ["M9", 74.900, 58.072], ["M9", 74.900, 60.072], ["M9", 74.900, 62.072],
  ["M9", 74.900, 64.072], ["M9", 74.900, 66.072], ["M9", 74.900, 68.072],
  ["M9", 69.500, 52.072], ["M9", 69.500, 54.072], ["M9", 69.500, 56.072],
  ["M9", 69.500, 58.072], ["M9", 69.500, 60.072], ["M9", 69.500, 62.072],
  ["M9", 69.500, 64.072], ["M9", 69.500, 66.072], ["M9", 69.500, 68.072],
  ["M9", 64.100, 52.072], ["M9", 64.100, 54.072], ["M9", 64.100, 56.072],
  ["M9", 64.100, 58.072], ["M9", 64.100, 60.072], ["M9", 64.100, 62.072],
  ["M9", 64.100, 64.072], ["M9", 64.100, 66.072], ["M9", 64.100, 68.072],
  ["M9", 123.500, 52.072], ["M9", 123.500, 54.072], ["M9", 123.500, 56.072],
  ["M9", 123.500, 58.072], ["M9", 123.500, 60.072], ["M9", 123.500, 62.072],
  ["M9", 123.500, 64.072], ["M9", 123.500, 66.072], ["M9", 123.500, 68.072],
  ["M9", 118.100, 52.072], ["M9", 118.100, 54.072], ["M9", 118.100, 56.072],
  ["M9", 118.100, 58.072], ["M9", 118.100, 60.072], ["M9", 118.100, 62.072],
  ["M9", 118.100, 64.072], ["M9", 118.100, 66.072], ["M9", 118.100, 68.072],
  ["M9", 112.700, 52.072], ["M9", 112.700, 54.072], ["M9", 112.700, 56.072],
  ["M9", 112.700, 58.072], ["M9", 112.700, 60.072], ["M9", 112.700, 62.072],
  ["M9", 112.700, 64.072], ["M9", 112.700, 66.072], ["M9", 112.700, 68.072],
  ["M9", 172.100, 52.072], ["M9", 172.100, 54.072], ["M9", 172.100, 56.072],
  ["M9", 172.100, 58.072], ["M9", 172.100, 60.072], ["M9", 172.100, 62.072],
  ["M9", 172.100, 64.072], ["M9", 172.100, 66.072], ["M9", 172.100, 68.072],
  ["M9", 166.700, 52.072], ["M9", 166.700, 54.072], ["M9", 166.700, 56.072],
  ["M9", 166.700, 58.072], ["M9", 166.700, 60.072], ["M9", 166.700, 62.072],
  ["M9", 166.700, 64.072], ["M9", 166.700, 66.072], ["M9", 166.700, 68.072],
  ["M9", 161.300, 52.072], ["M9", 161.300, 54.072], ["M9", 161.300, 56.072],
  ["M9", 161.300, 58.072], ["M9", 161.300, 60.072], ["M9", 161.300, 62.072],
  ["M9", 161.300, 64.072], ["M9", 161.300, 66.072], ["M9", 161.300, 68.072],
  ["M9", 220.700, 52.072], ["M9", 220.700, 54.072], ["M9", 220.700, 56.072],
  ["M9", 220.700, 58.072], ["M9", 220.700, 60.072], ["M9", 220.700, 62.072],
  ["M9", 220.700, 64.072], ["M9", 220.700, 66.072], ["M9", 220.700, 68.072],
  ["M9", 215.300, 52.072], ["M9", 215.300, 54.072], ["M9", 215.300, 56.072],
  ["M9", 215.300, 58.072], ["M9", 215.300, 60.072], ["M9", 215.300, 62.072],
  ["M9", 215.300, 64.072], ["M9", 215.300, 66.072], ["M9", 215.300, 68.072],
  ["M9", 274.700, 52.072], ["M9", 274.700, 54.072], ["M9", 274.700, 56.072],
  ["M9", 274.700, 58.072], ["M9", 274.700, 60.072], ["M9", 274.700, 62.072],
  ["M9", 274.700, 64.072], ["M9", 274.700, 66.072], ["M9", 274.700, 68.072],
  ["M9", 269.300, 52.072], ["M9", 269.300, 54.072], ["M9", 269.300, 56.072],
  ["M9", 269.300, 58.072], ["M9", 269.300, 60.072], ["M9", 269.300, 62.072],
  ["M9", 269.300, 64.072], ["M9", 269.300, 66.072], ["M9", 269.300, 68.072],
  ["M9", 263.900, 52.072], ["M9", 263.900, 54.072], ["M9", 263.900, 56.072],
  ["M9", 263.900, 58.072], ["M9", 263.900, 60.072], ["M9", 263.900, 62.072],
  ["M9", 263.900, 64.072], ["M9", 263.900, 66.072], ["M9", 263.900, 68.072],
  ["M9", 323.300, 52.072], ["M9", 323.300, 54.072], ["M9", 323.300, 56.072],
  ["M9", 323.300, 58.072], ["M9", 323.300, 60.072], ["M9", 323.300, 62.072],
  ["M9", 323.300, 64.072], ["M9", 323.300, 66.072], ["M9", 323.300, 68.072],
  ["M9", 317.900, 52.072], ["M9", 317.900, 54.072], ["M9", 317.900, 56.072],
  ["M9", 317.900, 58.072], ["M9", 317.900, 60.072], ["M9", 317.900, 62.072],
  ["M9", 317.900, 64.072], ["M9", 317.900, 66.072], ["M9", 317.900, 68.072],
  ["M9", 312.500, 52.072], ["M9", 312.500, 54.072], ["M9", 312.500, 56.072],
  ["M9", 312.500, 58.072], ["M9", 312.500, 60.072], ["M9", 312.500, 62.072],
  ["M9", 312.500, 64.072], ["M9", 312.500, 66.072], ["M9", 312.500, 68.072],
  ["M9", 20.900, 102.072], ["M9", 20.900, 104.072], ["M9", 20.900, 106.072],
  ["M9", 20.900, 108.072], ["M9", 20.900, 110.072], ["M9", 20.900, 112.072],
  ["M9", 20.900, 114.072], ["M9", 20.900, 116.072], ["M9", 20.900, 118.072],
  ["M9", 15.500, 102.072], ["M9", 15.500, 104.072], ["M9", 15.500, 106.072],
  ["M9", 15.500, 108.072], ["M9", 15.500, 110.072], ["M9", 15.500, 112.072],
  ["M9", 15.500, 114.072], ["M9", 15.500, 116.072], ["M9", 15.500, 118.072],
  ["M9", 10.100, 102.072], ["M9", 10.100, 104.072], ["M9", 10.100, 106.072],
  ["M9", 10.100, 108.072], ["M9", 10.100, 110.072], ["M9", 10.100, 112.072],
  ["M9", 10.100, 114.072], ["M9", 10.100, 116.072], ["M9", 10.100, 118.072],
  ["M9", 74.900, 102.072], ["M9", 74.900, 104.072], ["M9", 74.900, 106.072],
  ["M9", 74.900, 108.072], ["M9", 74.900, 110.072], ["M9", 74.900, 112.072],
  ["M9", 74.900, 114.072], ["M9", 74.900, 116.072], ["M9", 74.900, 118.072],
  ["M9", 69.500, 102.072], ["M9", 69.500, 104.072], ["M9", 69.500, 106.072],
  ["M9", 69.500, 108.072], ["M9", 69.500, 110.072], ["M9", 69.500, 112.072],
  ["M9", 69.500, 114.072], ["M9", 69.500, 116.072], ["M9", 69.500, 118.072],
  ["M9", 64.100, 102.072], ["M9", 64.100, 104.072], ["M9", 64.100, 106.072],
  ["M9", 64.100, 108.072], ["M9", 64.100, 110.072], ["M9", 64.100, 112.072],
  ["M9", 64.100, 114.072], ["M9", 64.100, 116.072], ["M9", 64.100, 118.072],
  ["M9", 123.500, 102.072], ["M9", 123.500, 104.072], ["M9", 123.500, 106.072],
  ["M9", 123.500, 108.072], ["M9", 123.500, 110.072], ["M9", 123.500, 112.072],
  ["M9", 123.500, 114.072], ["M9", 123.500, 116.072], ["M9", 123.500, 118.072],
  ["M9", 118.100, 102.072], ["M9", 118.100, 104.072], ["M9", 118.100, 106.072],
  ["M9", 118.100, 108.072], ["M9", 118.100, 110.072], ["M9", 118.100, 112.072],
  ["M9", 118.100, 114.072], ["M9", 118.100, 116.072], ["M9", 118.100, 118.072],
  ["M9", 112.700, 102.072], ["M9", 112.700, 104.072], ["M9", 112.700, 106.072],
  ["M9", 112.700, 108.072], ["M9", 112.700, 110.072], ["M9", 112.700, 112.072],
  ["M9", 112.700, 114.072], ["M9", 112.700, 116.072], ["M9", 112.700, 118.072],
  ["M9", 172.100, 102.072], ["M9", 172.100, 104.072], ["M9", 172.100, 106.072],
  ["M9", 172.100, 108.072], ["M9", 172.100, 110.072], ["M9", 172.100, 112.072],
  ["M9", 172.100, 114.072], ["M9", 172.100, 116.072], ["M9", 172.100, 118.072],
  ["M9", 166.700, 102.072], ["M9", 166.700, 104.072], ["M9", 166.700, 106.072],
  ["M9", 166.700, 108.072], ["M9", 166.700, 110.072], ["M9", 166.700, 112.072],
  ["M9", 166.700, 114.072], ["M9", 166.700, 116.072], ["M9", 166.700, 118.072],
  ["M9", 161.300, 102.072], ["M9", 161.300, 104.072], ["M9", 161.300, 106.072],
  ["M9", 161.300, 108.072], ["M9", 161.300, 110.072], ["M9", 161.300, 112.072],
  ["M9", 161.300, 114.072], ["M9", 161.300, 116.072], ["M9", 161.300, 118.072],
  ["M9", 220.700, 102.072], ["M9", 220.700, 104.072], ["M9", 220.700, 106.072],
  ["M9", 220.700, 108.072], ["M9", 220.700, 110.072], ["M9", 220.700, 112.072],
  ["M9", 220.700, 114.072], ["M9", 220.700, 116.072], ["M9", 220.700, 118.072],
  ["M9", 215.300, 102.072], ["M9", 215.300, 104.072], ["M9", 215.300, 106.072],
  ["M9", 215.300, 108.072], ["M9", 215.300, 110.072], ["M9", 215.300, 112.072],
  ["M9", 215.300, 114.072], ["M9", 215.300, 116.072], ["M9", 215.300, 118.072],
  ["M9", 274.700, 102.072], ["M9", 274.700, 104.072], ["M9", 274.700, 106.072],
  ["M9", 274.700, 108.072], ["M9", 274.700, 110.072], ["M9", 274.700, 112.072],
  ["M9", 274.700, 114.072], ["M9", 274.700, 116.072], ["M9", 274.700, 118.072],
  ["M9", 269.300, 102.072], ["M9", 269.300, 104.072], ["M9", 269.300, 106.072],
  ["M9", 269.300, 108.072], ["M9", 269.300, 110.072], ["M9", 269.300, 112.072],
  ["M9", 269.300, 114.072], ["M9", 269.300, 116.072], ["M9", 269.300, 118.072],
  ["M9", 263.900, 102.072], ["M9", 263.900, 104.072], ["M9", 263.900, 106.072],
  ["M9", 263.900, 108.072], ["M9", 263.900, 110.072], ["M9", 263.900, 112.072],
  ["M9", 263.900, 114.072], ["M9", 263.900, 116.072], ["M9", 263.900, 118.072],
  ["M9", 323.300, 102.072], ["M9", 323.300, 104.072], ["M9", 323.300, 106.072],
  ["M9", 323.300, 108.072], ["M9", 323.300, 110.072], ["M9", 323.300, 112.072],
  ["M9", 323.300, 114.072], ["M9", 323.300, 116.072], ["M9", 323.300, 118.072],
  ["M9", 317.900, 102.072], ["M9", 317.900, 104.072], ["M9", 317.900, 106.072],
  ["M9", 317.900, 108.072], ["M9", 317.900, 110.072], ["M9", 317.900, 112.072],
  ["M9", 317.900, 114.072], ["M9", 317.900, 116.072], ["M9", 317.900, 118.072],
  ["M9", 312.500, 102.072], ["M9", 312.500, 104.072], ["M9", 312.500, 106.072],
  ["M9", 312.500, 108.072], ["M9", 312.500, 110.072], ["M9", 312.500, 112.072],
  ["M9", 312.500, 114.072], ["M9", 312.500, 116.072], ["M9", 312.500, 118.072],
]
sources.VSS = [
  ["M9", 50.600, 2.072], ["M9", 50.600, 4.072], ["M9", 50.600, 6.072],
  ["M9", 50.600, 8.072], ["M9", 50.600, 10.072], ["M9", 50.600, 12.072],
  ["M9", 50.600, 14.072], ["M9", 50.600, 16.072], ["M9", 50.600, 18.072],
  ["M9", 45.200, 2.072], ["M9", 45.200, 4.072], ["M9", 45.200, 6.072],
  ["M9", 45.200, 8.072], ["M9", 45.200, 10.072], ["M9", 45.200, 12.072],
  ["M9", 45.200, 14.072], ["M9", 45.200, 16.072], ["M9", 45.200, 18.072],
  ["M9", 39.800, 2.072], ["M9", 39.800, 4.072], ["M9", 39.800, 6.072],
  ["M9", 39.800, 8.072], ["M9", 39.800, 10.072], ["M9", 39.800, 12.072],
  ["M9", 39.800, 14.072], ["M9", 39.800, 16.072], ["M9", 39.800, 18.072],
  ["M9", 99.200, 2.072], ["M9", 99.200, 4.072], ["M9", 99.200, 6.072],
  ["M9", 99.200, 8.072], ["M9", 99.200, 10.072], ["M9", 99.200, 12.072],
  ["M9", 99.200, 14.072], ["M9", 99.200, 16.072], ["M9", 99.200, 18.072],
  ["M9", 93.800, 2.072], ["M9", 93.800, 4.072], ["M9", 93.800, 6.072],
  ["M9", 93.800, 8.072], ["M9", 93.800, 10.072], ["M9", 93.800, 12.072],
  ["M9", 93.800, 14.072], ["M9", 93.800, 16.072], ["M9", 93.800, 18.072],
  ["M9", 88.400, 2.072], ["M9", 88.400, 4.072], ["M9", 88.400, 6.072],
  ["M9", 88.400, 8.072], ["M9", 88.400, 10.072], ["M9", 88.400, 12.072],
  ["M9", 88.400, 14.072], ["M9", 88.400, 16.072], ["M9", 88.400, 18.072],
  ["M9", 147.800, 2.072], ["M9", 147.800, 4.072], ["M9", 147.800, 6.072],
  ["M9", 147.800, 8.072], ["M9", 147.800, 10.072], ["M9", 147.800, 12.072],
  ["M9", 147.800, 14.072], ["M9", 147.800, 16.072], ["M9", 147.800, 18.072],
  ["M9", 142.400, 2.072], ["M9", 142.400, 4.072], ["M9", 142.400, 6.072],
  ["M9", 142.400, 8.072], ["M9", 142.400, 10.072], ["M9", 142.400, 12.072],
  ["M9", 142.400, 14.072], ["M9", 142.400, 16.072], ["M9", 142.400, 18.072],
  ["M9", 137.000, 2.072], ["M9", 137.000, 4.072], ["M9", 137.000, 6.072],
  ["M9", 137.000, 8.072], ["M9", 137.000, 10.072], ["M9", 137.000, 12.072],
  ["M9", 137.000, 14.072], ["M9", 137.000, 16.072], ["M9", 137.000, 18.072],
  ["M9", 196.400, 2.072], ["M9", 196.400, 4.072], ["M9", 196.400, 6.072],
  ["M9", 196.400, 8.072], ["M9", 196.400, 10.072], ["M9", 196.400, 12.072],
  ["M9", 196.400, 14.072], ["M9", 196.400, 16.072], ["M9", 196.400, 18.072],
  ["M9", 191.000, 2.072], ["M9", 191.000, 4.072], ["M9", 191.000, 6.072],
  ["M9", 191.000, 8.072], ["M9", 191.000, 10.072], ["M9", 191.000, 12.072],
  ["M9", 191.000, 14.072], ["M9", 191.000, 16.072], ["M9", 191.000, 18.072],
  ["M9", 185.600, 2.072], ["M9", 185.600, 4.072], ["M9", 185.600, 6.072],
  ["M9", 185.600, 8.072], ["M9", 185.600, 10.072], ["M9", 185.600, 12.072],
  ["M9", 185.600, 14.072], ["M9", 185.600, 16.072], ["M9", 185.600, 18.072],
  ["M9", 250.400, 2.072], ["M9", 250.400, 4.072], ["M9", 250.400, 6.072],
  ["M9", 250.400, 8.072], ["M9", 250.400, 10.072], ["M9", 250.400, 12.072],
  ["M9", 250.400, 14.072], ["M9", 250.400, 16.072], ["M9", 250.400, 18.072],
  ["M9", 245.000, 2.072], ["M9", 245.000, 4.072], ["M9", 245.000, 6.072],
  ["M9", 245.000, 8.072], ["M9", 245.000, 10.072], ["M9", 245.000, 12.072],
  ["M9", 245.000, 14.072], ["M9", 245.000, 16.072], ["M9", 245.000, 18.072],
  ["M9", 239.600, 2.072], ["M9", 239.600, 4.072], ["M9", 239.600, 6.072],
  ["M9", 239.600, 8.072], ["M9", 239.600, 10.072], ["M9", 239.600, 12.072],
  ["M9", 239.600, 14.072], ["M9", 239.600, 16.072], ["M9", 239.600, 18.072],
  ["M9", 299.000, 2.072], ["M9", 299.000, 4.072], ["M9", 299.000, 6.072],
  ["M9", 299.000, 8.072], ["M9", 299.000, 10.072], ["M9", 299.000, 12.072],
  ["M9", 299.000, 14.072], ["M9", 299.000, 16.072], ["M9", 299.000, 18.072],
  ["M9", 293.600, 2.072], ["M9", 293.600, 4.072], ["M9", 293.600, 6.072],
  ["M9", 293.600, 8.072], ["M9", 293.600, 10.072], ["M9", 293.600, 12.072],
  ["M9", 293.600, 14.072], ["M9", 293.600, 16.072], ["M9", 293.600, 18.072],
  ["M9", 288.200, 2.072], ["M9", 288.200, 4.072], ["M9", 288.200, 6.072],
  ["M9", 288.200, 8.072], ["M9", 288.200, 10.072], ["M9", 288.200, 12.072],
  ["M9", 288.200, 14.072], ["M9", 288.200, 16.072], ["M9", 288.200, 18.072],
  ["M9", 347.600, 2.072], ["M9", 347.600, 4.072], ["M9", 347.600, 6.072],
  ["M9", 347.600, 8.072], ["M9", 347.600, 10.072], ["M9", 347.600, 12.072],
  ["M9", 347.600, 14.072], ["M9", 347.600, 16.072], ["M9", 347.600, 18.072],
  ["M9", 342.200, 2.072], ["M9", 342.200, 4.072], ["M9", 342.200, 6.072],
  ["M9", 342.200, 8.072], ["M9", 342.200, 10.072], ["M9", 342.200, 12.072],
  ["M9", 342.200, 14.072], ["M9", 342.200, 16.072], ["M9", 342.200, 18.072],
  ["M9", 336.800, 2.072], ["M9", 336.800, 4.072], ["M9", 336.800, 6.072],
  ["M9", 336.800, 8.072], ["M9", 336.800, 10.072], ["M9", 336.800, 12.072],
  ["M9", 336.800, 14.072], ["M9", 336.800, 16.072], ["M9", 336.800, 18.072],
  ["M9", 50.600, 52.072], ["M9", 50.600, 54.072], ["M9", 50.600, 56.072],
  ["M9", 50.600, 58.072], ["M9", 50.600, 60.072], ["M9", 50.600, 62.072],
  ["M9", 50.600, 64.072], ["M9", 50.600, 66.072], ["M9", 50.600, 68.072],
  ["M9", 45.200, 52.072], ["M9", 45.200, 54.072], ["M9", 45.200, 56.072],
  ["M9", 45.200, 58.072], ["M9", 45.200, 60.072], ["M9", 45.200, 62.072],
  ["M9", 45.200, 64.072], ["M9", 45.200, 66.072], ["M9", 45.200, 68.072],
  ["M9", 39.800, 52.072], ["M9", 39.800, 54.072], ["M9", 39.800, 56.072],
  ["M9", 39.800, 58.072], ["M9", 39.800, 60.072], ["M9", 39.800, 62.072],
  ["M9", 39.800, 64.072], ["M9", 39.800, 66.072], ["M9", 39.800, 68.072],
  ["M9", 99.200, 52.072], ["M9", 99.200, 54.072], ["M9", 99.200, 56.072],
  ["M9", 99.200, 58.072], ["M9", 99.200, 60.072], ["M9", 99.200, 62.072],
  ["M9", 99.200, 64.072], ["M9", 99.200, 66.072], ["M9", 99.200, 68.072],
  ["M9", 93.800, 52.072], ["M9", 93.800, 54.072], ["M9", 93.800, 56.072],
  ["M9", 93.800, 58.072], ["M9", 93.800, 60.072], ["M9", 93.800, 62.072],
  ["M9", 93.800, 64.072], ["M9", 93.800, 66.072], ["M9", 93.800, 68.072],
  ["M9", 88.400, 52.072], ["M9", 88.400, 54.072], ["M9", 88.400, 56.072],
  ["M9", 88.400, 58.072], ["M9", 88.400, 60.072], ["M9", 88.400, 62.072],
  ["M9", 88.400, 64.072], ["M9", 88.400, 66.072], ["M9", 88.400, 68.072],
  ["M9", 147.800, 52.072], ["M9", 147.800, 54.072], ["M9", 147.800, 56.072],
  ["M9", 147.800, 58.072], ["M9", 147.800, 60.072], ["M9", 147.800, 62.072],
  ["M9", 147.800, 64.072], ["M9", 147.800, 66.072], ["M9", 147.800, 68.072],
  ["M9", 142.400, 52.072], ["M9", 142.400, 54.072], ["M9", 142.400, 56.072],
  ["M9", 142.400, 58.072], ["M9", 142.400, 60.072], ["M9", 142.400, 62.072],
  ["M9", 142.400, 64.072], ["M9", 142.400, 66.072], ["M9", 142.400, 68.072],
  ["M9", 137.000, 52.072], ["M9", 137.000, 54.072], ["M9", 137.000, 56.072],
  ["M9", 137.000, 58.072], ["M9", 137.000, 60.072], ["M9", 137.000, 62.072],
  ["M9", 137.000, 64.072], ["M9", 137.000, 66.072], ["M9", 137.000, 68.072],
  ["M9", 196.400, 52.072], ["M9", 196.400, 54.072], ["M9", 196.400, 56.072],
  ["M9", 196.400, 58.072], ["M9", 196.400, 60.072], ["M9", 196.400, 62.072],
  ["M9", 196.400, 64.072], ["M9", 196.400, 66.072], ["M9", 196.400, 68.072],
  ["M9", 191.000, 52.072], ["M9", 191.000, 54.072], ["M9", 191.000, 56.072],
  ["M9", 191.000, 58.072], ["M9", 191.000, 60.072], ["M9", 191.000, 62.072],
  ["M9", 191.000, 64.072], ["M9", 191.000, 66.072], ["M9", 191.000, 68.072],
  ["M9", 185.600, 52.072], ["M9", 185.600, 54.072], ["M9", 185.600, 56.072],
  ["M9", 185.600, 58.072], ["M9", 185.600, 60.072], ["M9", 185.600, 62.072],
  ["M9", 185.600, 64.072], ["M9", 185.600, 66.072], ["M9", 185.600, 68.072],
  ["M9", 250.400, 52.072], ["M9", 250.400, 54.072], ["M9", 250.400, 56.072],
  ["M9", 250.400, 58.072], ["M9", 250.400, 60.072], ["M9", 250.400, 62.072],
  ["M9", 250.400, 64.072], ["M9", 250.400, 66.072], ["M9", 250.400, 68.072],
  ["M9", 245.000, 52.072], ["M9", 245.000, 54.072], ["M9", 245.000, 56.072],
  ["M9", 245.000, 58.072], ["M9", 245.000, 60.072], ["M9", 245.000, 62.072],
  ["M9", 245.000, 64.072], ["M9", 245.000, 66.072], ["M9", 245.000, 68.072],
  ["M9", 239.600, 52.072], ["M9", 239.600, 54.072], ["M9", 239.600, 56.072],
  ["M9", 239.600, 58.072], ["M9", 239.600, 60.072], ["M9", 239.600, 62.072],
  ["M9", 239.600, 64.072], ["M9", 239.600, 66.072], ["M9", 239.600, 68.072],
  ["M9", 299.000, 52.072], ["M9", 299.000, 54.072], ["M9", 299.000, 56.072],
  ["M9", 299.000, 58.072], ["M9", 299.000, 60.072], ["M9", 299.000, 62.072],
  ["M9", 299.000, 64.072], ["M9", 299.000, 66.072], ["M9", 299.000, 68.072],
  ["M9", 293.600, 52.072], ["M9", 293.600, 54.072], ["M9", 293.600, 56.072],
  ["M9", 293.600, 58.072], ["M9", 293.600, 60.072], ["M9", 293.600, 62.072],
  ["M9", 293.600, 64.072], ["M9", 293.600, 66.072], ["M9", 293.600, 68.072],
  ["M9", 288.200, 52.072], ["M9", 288.200, 54.072], ["M9", 288.200, 56.072],
  ["M9", 288.200, 58.072], ["M9", 288.200, 60.072], ["M9", 288.200, 62.072],
  ["M9", 288.200, 64.072], ["M9", 288.200, 66.072], ["M9", 288.200, 68.072],
  ["M9", 347.600, 52.072], ["M9", 347.600, 54.072], ["M9", 347.600, 56.072],
  ["M9", 347.600, 58.072], ["M9", 347.600, 60.072], ["M9", 347.600, 62.072],
  ["M9", 347.600, 64.072], ["M9", 347.600, 66.072], ["M9", 347.600, 68.072],
  ["M9", 342.200, 52.072], ["M9", 342.200, 54.072], ["M9", 342.200, 56.072],
  ["M9", 342.200, 58.072], ["M9", 342.200, 60.072], ["M9", 342.200, 62.072],
  ["M9", 342.200, 64.072], ["M9", 342.200, 66.072], ["M9", 342.200, 68.072],
  ["M9", 336.800, 52.072], ["M9", 336.800, 54.072], ["M9", 336.800, 56.072],
  ["M9", 336.800, 58.072], ["M9", 336.800, 60.072], ["M9", 336.800, 62.072],
  ["M9", 336.800, 64.072], ["M9", 336.800, 66.072], ["M9", 336.800, 68.072],
  ["M9", 50.600, 102.072], ["M9", 50.600, 104.072], ["M9", 50.600, 106.072],
  ["M9", 50.600, 108.072], ["M9", 50.600, 110.072], ["M9", 50.600, 112.072],
  ["M9", 50.600, 114.072], ["M9", 50.600, 116.072], ["M9", 50.600, 118.072],
  ["M9", 45.200, 102.072], ["M9", 45.200, 104.072], ["M9", 45.200, 106.072],
  ["M9", 45.200, 108.072], ["M9", 45.200, 110.072], ["M9", 45.200, 112.072],
  ["M9", 45.200, 114.072], ["M9", 45.200, 116.072], ["M9", 45.200, 118.072],
  ["M9", 39.800, 102.072], ["M9", 39.800, 104.072], ["M9", 39.800, 106.072],
  ["M9", 39.800, 108.072], ["M9", 39.800, 110.072], ["M9", 39.800, 112.072],
  ["M9", 39.800, 114.072], ["M9", 39.800, 116.072], ["M9", 39.800, 118.072],
  ["M9", 99.200, 102.072], ["M9", 99.200, 104.072], ["M9", 99.200, 106.072],
  ["M9", 99.200, 108.072], ["M9", 99.200, 110.072], ["M9", 99.200, 112.072],
  ["M9", 99.200, 114.072], ["M9", 99.200, 116.072], ["M9", 99.200, 118.072],
  ["M9", 93.800, 102.072], ["M9", 93.800, 104.072], ["M9", 93.800, 106.072],
  ["M9", 93.800, 108.072], ["M9", 93.800, 110.072], ["M9", 93.800, 112.072],
  ["M9", 93.800, 114.072], ["M9", 93.800, 116.072], ["M9", 93.800, 118.072],
  ["M9", 88.400, 102.072], ["M9", 88.400, 104.072], ["M9", 88.400, 106.072],
  ["M9", 88.400, 108.072], ["M9", 88.400, 110.072], ["M9", 88.400, 112.072],
  ["M9", 88.400, 114.072], ["M9", 88.400, 116.072], ["M9", 88.400, 118.072],
  ["M9", 147.800, 102.072], ["M9", 147.800, 104.072], ["M9", 147.800, 106.072],
  ["M9", 147.800, 108.072], ["M9", 147.800, 110.072], ["M9", 147.800, 112.072],
  ["M9", 147.800, 114.072], ["M9", 147.800, 116.072], ["M9", 147.800, 118.072],
  ["M9", 142.400, 102.072], ["M9", 142.400, 104.072], ["M9", 142.400, 106.072],
  ["M9", 142.400, 108.072], ["M9", 142.400, 110.072], ["M9", 142.400, 112.072],
  ["M9", 142.400, 114.072], ["M9", 142.400, 116.072], ["M9", 142.400, 118.072],
  ["M9", 137.000, 102.072], ["M9", 137.000, 104.072], ["M9", 137.000, 106.072],
  ["M9", 137.000, 108.072], ["M9", 137.000, 110.072], ["M9", 137.000, 112.072],
  ["M9", 137.000, 114.072], ["M9", 137.000, 116.072], ["M9", 137.000, 118.072],
  ["M9", 196.400, 102.072], ["M9", 196.400, 104.072], ["M9", 196.400, 106.072],
  ["M9", 196.400, 108.072], ["M9", 196.400, 110.072], ["M9", 196.400, 112.072],
  ["M9", 196.400, 114.072], ["M9", 196.400, 116.072], ["M9", 196.400, 118.072],
  ["M9", 191.000, 102.072], ["M9", 191.000, 104.072], ["M9", 191.000, 106.072],
  ["M9", 191.000, 108.072], ["M9", 191.000, 110.072], ["M9", 191.000, 112.072],
  ["M9", 191.000, 114.072], ["M9", 191.000, 116.072], ["M9", 191.000, 118.072],
  ["M9", 185.600, 102.072], ["M9", 185.600, 104.072], ["M9", 185.600, 106.072],
  ["M9", 185.600, 108.072], ["M9", 185.600, 110.072], ["M9", 185.600, 112.072],
  ["M9", 185.600, 114.072], ["M9", 185.600, 116.072], ["M9", 185.600, 118.072],
  ["M9", 250.400, 102.072], ["M9", 250.400, 104.072], ["M9", 250.400, 106.072],
  ["M9", 250.400, 108.072], ["M9", 250.400, 110.072], ["M9", 250.400, 112.072],
  ["M9", 250.400, 114.072], ["M9", 250.400, 116.072], ["M9", 250.400, 118.072],
  ["M9", 245.000, 102.072], ["M9", 245.000, 104.072], ["M9", 245.000, 106.072],
  ["M9", 245.000, 108.072], ["M9", 245.000, 110.072], ["M9", 245.000, 112.072],
  ["M9", 245.000, 114.072], ["M9", 245.000, 116.072], ["M9", 245.000, 118.072],
  ["M9", 239.600, 102.072], ["M9", 239.600, 104.072], ["M9", 239.600, 106.072],
  ["M9", 239.600, 108.072], ["M9", 239.600, 110.072], ["M9", 239.600, 112.072],
  ["M9", 239.600, 114.072], ["M9", 239.600, 116.072], ["M9", 239.600, 118.072],
  ["M9", 299.000, 102.072], ["M9", 299.000, 104.072], ["M9", 299.000, 106.072],
  ["M9", 299.000, 108.072], ["M9", 299.000, 110.072], ["M9", 299.000, 112.072],
  ["M9", 299.000, 114.072], ["M9", 299.000, 116.072], ["M9", 299.000, 118.072],
  ["M9", 293.600, 102.072], ["M9", 293.600, 104.072], ["M9", 293.600, 106.072],
  ["M9", 293.600, 108.072], ["M9", 293.600, 110.072], ["M9", 293.600, 112.072],
  ["M9", 293.600, 114.072], ["M9", 293.600, 116.072], ["M9", 293.600, 118.072],
  ["M9", 288.200, 102.072], ["M9", 288.200, 104.072], ["M9", 288.200, 106.072],
  ["M9", 288.200, 108.072], ["M9", 288.200, 110.072], ["M9", 288.200, 112.072],
  ["M9", 288.200, 114.072], ["M9", 288.200, 116.072], ["M9", 288.200, 118.072],
  ["M9", 347.600, 102.072], ["M9", 347.600, 104.072], ["M9", 347.600, 106.072],
  ["M9", 347.600, 108.072], ["M9", 347.600, 110.072], ["M9", 347.600, 112.072],
  ["M9", 347.600, 114.072], ["M9", 347.600, 116.072], ["M9", 347.600, 118.072],
  ["M9", 342.200, 102.072], ["M9", 342.200, 104.072], ["M9", 342.200, 106.072],
  ["M9", 342.200, 108.072], ["M9", 342.200, 110.072], ["M9", 342.200, 112.072],
  ["M9", 342.200, 114.072], ["M9", 342.200, 116.072], ["M9", 342.200, 118.072],
  ["M9", 336.800, 102.072], ["M9", 336.800, 104.072], ["M9", 336.800, 106.072],
  ["M9", 336.800, 108.072], ["M9", 336.800, 110.072], ["M9", 336.800, 112.072],
  ["M9", 336.800, 114.072], ["M9", 336.800, 116.072], ["M9", 336.800, 118.072],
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
