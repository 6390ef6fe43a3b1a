include = "signoff/nst_top.limits.toml"
design = "designs/nst_top.json"
patience = 2

[files]
synth = "build/nst_top/synth/synth.v"
def = "build/nst_top/final/nst_top.def"
gds = "build/nst_top/final/nst_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/nst_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nst_top_shift.sdc"]

# scan chains in functional mode, whose slice chains run straight from the pins to the slices
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[macro]]
name = "nst_slice"
lef = "build/nst_slice/abstract/nst_slice.lef"
gds = "build/nst_slice/final/nst_slice.gds"
lib = { slow = "build/nst_slice/abstract/nst_slice_SS.lib", typical = "build/nst_slice/abstract/nst_slice_TT.lib", fast = "build/nst_slice/abstract/nst_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains and clock gate test enables are wired after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the resets come straight from the pins, which the tester drives on the shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_station.request*", "u_ring_station.acknowledge_clk*"]
reason = "four-phase request and acknowledge of the ring station"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.access_addr*", "u_ring_station.access_data*", "u_ring_station.access_write*", "u_ring_station.access_result*"]
reason = "register address, data and result are held while the request or acknowledge that qualifies them crosses"

# the chip's M8 straps cross the M7 straps every 20 um, and each crossing feeds the grid
[power]
sources.VDD = [
  ["M7", 8.08, 20.0], ["M7", 8.08, 40.0], ["M7", 8.08, 60.0], ["M7", 8.08, 80.0], ["M7", 8.08, 100.0], ["M7", 8.08, 120.0], ["M7", 8.08, 140.0], ["M7", 8.08, 160.0], ["M7", 8.08, 180.0], ["M7", 8.08, 200.0], ["M7", 8.08, 220.0], ["M7", 8.08, 240.0], ["M7", 8.08, 260.0], ["M7", 8.08, 280.0], ["M7", 8.08, 300.0], ["M7", 8.08, 320.0], ["M7", 8.08, 340.0], ["M7", 8.08, 360.0],
  ["M7", 18.08, 20.0], ["M7", 18.08, 40.0], ["M7", 18.08, 60.0], ["M7", 18.08, 80.0], ["M7", 18.08, 100.0], ["M7", 18.08, 120.0], ["M7", 18.08, 140.0], ["M7", 18.08, 160.0], ["M7", 18.08, 180.0], ["M7", 18.08, 200.0], ["M7", 18.08, 220.0], ["M7", 18.08, 240.0], ["M7", 18.08, 260.0], ["M7", 18.08, 280.0], ["M7", 18.08, 300.0], ["M7", 18.08, 320.0], ["M7", 18.08, 340.0], ["M7", 18.08, 360.0],
  ["M7", 28.08, 20.0], ["M7", 28.08, 40.0], ["M7", 28.08, 60.0], ["M7", 28.08, 80.0], ["M7", 28.08, 100.0], ["M7", 28.08, 120.0], ["M7", 28.08, 140.0], ["M7", 28.08, 160.0], ["M7", 28.08, 180.0], ["M7", 28.08, 200.0], ["M7", 28.08, 220.0], ["M7", 28.08, 240.0], ["M7", 28.08, 260.0], ["M7", 28.08, 280.0], ["M7", 28.08, 300.0], ["M7", 28.08, 320.0], ["M7", 28.08, 340.0], ["M7", 28.08, 360.0],
  ["M7", 38.08, 20.0], ["M7", 38.08, 40.0], ["M7", 38.08, 60.0], ["M7", 38.08, 80.0], ["M7", 38.08, 100.0], ["M7", 38.08, 120.0], ["M7", 38.08, 140.0], ["M7", 38.08, 160.0], ["M7", 38.08, 180.0], ["M7", 38.08, 200.0], ["M7", 38.08, 220.0], ["M7", 38.08, 240.0], ["M7", 38.08, 260.0], ["M7", 38.08, 280.0], ["M7", 38.08, 300.0], ["M7", 38.08, 320.0], ["M7", 38.08, 340.0], ["M7", 38.08, 360.0],
  ["M7", 48.08, 20.0], ["M7", 48.08, 40.0], ["M7", 48.08, 60.0], ["M7", 48.08, 80.0], ["M7", 48.08, 100.0], ["M7", 48.08, 120.0], ["M7", 48.08, 140.0], ["M7", 48.08, 160.0], ["M7", 48.08, 180.0], ["M7", 48.08, 200.0], ["M7", 48.08, 220.0], ["M7", 48.08, 240.0], ["M7", 48.08, 260.0], ["M7", 48.08, 280.0], ["M7", 48.08, 300.0], ["M7", 48.08, 320.0], ["M7", 48.08, 340.0], ["M7", 48.08, 360.0],
  ["M7", 58.08, 20.0], ["M7", 58.08, 40.0], ["M7", 58.08, 60.0], ["M7", 58.08, 80.0], ["M7", 58.08, 100.0], ["M7", 58.08, 120.0], ["M7", 58.08, 140.0], ["M7", 58.08, 160.0], ["M7", 58.08, 180.0], ["M7", 58.08, 200.0], ["M7", 58.08, 220.0], ["M7", 58.08, 240.0], ["M7", 58.08, 260.0], ["M7", 58.08, 280.0], ["M7", 58.08, 300.0], ["M7", 58.08, 320.0], ["M7", 58.08, 340.0], ["M7", 58.08, 360.0],
  ["M7", 68.08, 20.0], ["M7", 68.08, 40.0], ["M7", 68.08, 60.0], ["M7", 68.08, 80.0], ["M7", 68.08, 100.0], ["M7", 68.08, 120.0], ["M7", 68.08, 140.0], ["M7", 68.08, 160.0], ["M7", 68.08, 180.0], ["M7", 68.08, 200.0], ["M7", 68.08, 220.0], ["M7", 68.08, 240.0], ["M7", 68.08, 260.0], ["M7", 68.08, 280.0], ["M7", 68.08, 300.0], ["M7", 68.08, 320.0], ["M7", 68.08, 340.0], ["M7", 68.08, 360.0],
  ["M7", 78.08, 20.0], ["M7", 78.08, 40.0], ["M7", 78.08, 60.0], ["M7", 78.08, 80.0], ["M7", 78.08, 100.0], ["M7", 78.08, 120.0], ["M7", 78.08, 140.0], ["M7", 78.08, 160.0], ["M7", 78.08, 180.0], ["M7", 78.08, 200.0], ["M7", 78.08, 220.0], ["M7", 78.08, 240.0], ["M7", 78.08, 260.0], ["M7", 78.08, 280.0], ["M7", 78.08, 300.0], ["M7", 78.08, 320.0], ["M7", 78.08, 340.0], ["M7", 78.08, 360.0],
  ["M7", 88.08, 20.0], ["M7", 88.08, 40.0], ["M7", 88.08, 60.0], ["M7", 88.08, 80.0], ["M7", 88.08, 100.0], ["M7", 88.08, 120.0], ["M7", 88.08, 140.0], ["M7", 88.08, 160.0], ["M7", 88.08, 180.0], ["M7", 88.08, 200.0], ["M7", 88.08, 220.0], ["M7", 88.08, 240.0], ["M7", 88.08, 260.0], ["M7", 88.08, 280.0], ["M7", 88.08, 300.0], ["M7", 88.08, 320.0], ["M7", 88.08, 340.0], ["M7", 88.08, 360.0],
  ["M7", 98.08, 20.0], ["M7", 98.08, 40.0], ["M7", 98.08, 60.0], ["M7", 98.08, 80.0], ["M7", 98.08, 100.0], ["M7", 98.08, 120.0], ["M7", 98.08, 140.0], ["M7", 98.08, 160.0], ["M7", 98.08, 180.0], ["M7", 98.08, 200.0], ["M7", 98.08, 220.0], ["M7", 98.08, 240.0], ["M7", 98.08, 260.0], ["M7", 98.08, 280.0], ["M7", 98.08, 300.0], ["M7", 98.08, 320.0], ["M7", 98.08, 340.0], ["M7", 98.08, 360.0],
  ["M7", 108.08, 20.0], ["M7", 108.08, 40.0], ["M7", 108.08, 60.0], ["M7", 108.08, 80.0], ["M7", 108.08, 100.0], ["M7", 108.08, 120.0], ["M7", 108.08, 140.0], ["M7", 108.08, 160.0], ["M7", 108.08, 180.0], ["M7", 108.08, 200.0], ["M7", 108.08, 220.0], ["M7", 108.08, 240.0], ["M7", 108.08, 260.0], ["M7", 108.08, 280.0], ["M7", 108.08, 300.0], ["M7", 108.08, 320.0], ["M7", 108.08, 340.0], ["M7", 108.08, 360.0],
  ["M7", 118.08, 20.0], ["M7", 118.08, 40.0], ["M7", 118.08, 60.0], ["M7", 118.08, 80.0], ["M7", 118.08, 100.0], ["M7", 118.08, 120.0], ["M7", 118.08, 140.0], ["M7", 118.08, 160.0], ["M7", 118.08, 180.0], ["M7", 118.08, 200.0], ["M7", 118.08, 220.0], ["M7", 118.08, 240.0], ["M7", 118.08, 260.0], ["M7", 118.08, 280.0], ["M7", 118.08, 300.0], ["M7", 118.08, 320.0], ["M7", 118.08, 340.0], ["M7", 118.08, 360.0],
  ["M7", 128.08, 20.0], ["M7", 128.08, 40.0], ["M7", 128.08, 60.0], ["M7", 128.08, 80.0], ["M7", 128.08, 100.0], ["M7", 128.08, 120.0], ["M7", 128.08, 140.0], ["M7", 128.08, 160.0], ["M7", 128.08, 180.0], ["M7", 128.08, 200.0], ["M7", 128.08, 220.0], ["M7", 128.08, 240.0], ["M7", 128.08, 260.0], ["M7", 128.08, 280.0], ["M7", 128.08, 300.0], ["M7", 128.08, 320.0], ["M7", 128.08, 340.0], ["M7", 128.08, 360.0],
  ["M7", 138.08, 20.0], ["M7", 138.08, 40.0], ["M7", 138.08, 60.0], ["M7", 138.08, 80.0], ["M7", 138.08, 100.0], ["M7", 138.08, 120.0], ["M7", 138.08, 140.0], ["M7", 138.08, 160.0], ["M7", 138.08, 180.0], ["M7", 138.08, 200.0], ["M7", 138.08, 220.0], ["M7", 138.08, 240.0], ["M7", 138.08, 260.0], ["M7", 138.08, 280.0], ["M7", 138.08, 300.0], ["M7", 138.08, 320.0], ["M7", 138.08, 340.0], ["M7", 138.08, 360.0],
  ["M7", 148.08, 20.0], ["M7", 148.08, 40.0], ["M7", 148.08, 60.0], ["M7", 148.08, 80.0], ["M7", 148.08, 100.0], ["M7", 148.08, 120.0], ["M7", 148.08, 140.0], ["M7", 148.08, 160.0], ["M7", 148.08, 180.0], ["M7", 148.08, 200.0], ["M7", 148.08, 220.0], ["M7", 148.08, 240.0], ["M7", 148.08, 260.0], ["M7", 148.08, 280.0], ["M7", 148.08, 300.0], ["M7", 148.08, 320.0], ["M7", 148.08, 340.0], ["M7", 148.08, 360.0],
  ["M7", 158.08, 20.0], ["M7", 158.08, 40.0], ["M7", 158.08, 60.0], ["M7", 158.08, 80.0], ["M7", 158.08, 100.0], ["M7", 158.08, 120.0], ["M7", 158.08, 140.0], ["M7", 158.08, 160.0], ["M7", 158.08, 180.0], ["M7", 158.08, 200.0], ["M7", 158.08, 220.0], ["M7", 158.08, 240.0], ["M7", 158.08, 260.0], ["M7", 158.08, 280.0], ["M7", 158.08, 300.0], ["M7", 158.08, 320.0], ["M7", 158.08, 340.0], ["M7", 158.08, 360.0],
  ["M7", 168.08, 20.0], ["M7", 168.08, 40.0], ["M7", 168.08, 60.0], ["M7", 168.08, 80.0], ["M7", 168.08, 100.0], ["M7", 168.08, 120.0], ["M7", 168.08, 140.0], ["M7", 168.08, 160.0], ["M7", 168.08, 180.0], ["M7", 168.08, 200.0], ["M7", 168.08, 220.0], ["M7", 168.08, 240.0], ["M7", 168.08, 260.0], ["M7", 168.08, 280.0], ["M7", 168.08, 300.0], ["M7", 168.08, 320.0], ["M7", 168.08, 340.0], ["M7", 168.08, 360.0],
  ["M7", 178.08, 20.0], ["M7", 178.08, 40.0], ["M7", 178.08, 60.0], ["M7", 178.08, 80.0], ["M7", 178.08, 100.0], ["M7", 178.08, 120.0], ["M7", 178.08, 140.0], ["M7", 178.08, 160.0], ["M7", 178.08, 180.0], ["M7", 178.08, 200.0], ["M7", 178.08, 220.0], ["M7", 178.08, 240.0], ["M7", 178.08, 260.0], ["M7", 178.08, 280.0], ["M7", 178.08, 300.0], ["M7", 178.08, 320.0], ["M7", 178.08, 340.0], ["M7", 178.08, 360.0],
  ["M7", 188.08, 20.0], ["M7", 188.08, 40.0], ["M7", 188.08, 60.0], ["M7", 188.08, 80.0], ["M7", 188.08, 100.0], ["M7", 188.08, 120.0], ["M7", 188.08, 140.0], ["M7", 188.08, 160.0], ["M7", 188.08, 180.0], ["M7", 188.08, 200.0], ["M7", 188.08, 220.0], ["M7", 188.08, 240.0], ["M7", 188.08, 260.0], ["M7", 188.08, 280.0], ["M7", 188.08, 300.0], ["M7", 188.08, 320.0], ["M7", 188.08, 340.0], ["M7", 188.08, 360.0],
  ["M7", 198.08, 20.0], ["M7", 198.08, 40.0], ["M7", 198.08, 60.0], ["M7", 198.08, 80.0], ["M7", 198.08, 100.0], ["M7", 198.08, 120.0], ["M7", 198.08, 140.0], ["M7", 198.08, 160.0], ["M7", 198.08, 180.0], ["M7", 198.08, 200.0], ["M7", 198.08, 220.0], ["M7", 198.08, 240.0], ["M7", 198.08, 260.0], ["M7", 198.08, 280.0], ["M7", 198.08, 300.0], ["M7", 198.08, 320.0], ["M7", 198.08, 340.0], ["M7", 198.08, 360.0],
  ["M7", 208.08, 20.0], ["M7", 208.08, 40.0], ["M7", 208.08, 60.0], ["M7", 208.08, 80.0], ["M7", 208.08, 100.0], ["M7", 208.08, 120.0], ["M7", 208.08, 140.0], ["M7", 208.08, 160.0], ["M7", 208.08, 180.0], ["M7", 208.08, 200.0], ["M7", 208.08, 220.0], ["M7", 208.08, 240.0], ["M7", 208.08, 260.0], ["M7", 208.08, 280.0], ["M7", 208.08, 300.0], ["M7", 208.08, 320.0], ["M7", 208.08, 340.0], ["M7", 208.08, 360.0],
  ["M7", 218.08, 20.0], ["M7", 218.08, 40.0], ["M7", 218.08, 60.0], ["M7", 218.08, 80.0], ["M7", 218.08, 100.0], ["M7", 218.08, 120.0], ["M7", 218.08, 140.0], ["M7", 218.08, 160.0], ["M7", 218.08, 180.0], ["M7", 218.08, 200.0], ["M7", 218.08, 220.0], ["M7", 218.08, 240.0], ["M7", 218.08, 260.0], ["M7", 218.08, 280.0], ["M7", 218.08, 300.0], ["M7", 218.08, 320.0], ["M7", 218.08, 340.0], ["M7", 218.08, 360.0],
  ["M7", 228.08, 20.0], ["M7", 228.08, 40.0], ["M7", 228.08, 60.0], ["M7", 228.08, 80.0], ["M7", 228.08, 100.0], ["M7", 228.08, 120.0], ["M7", 228.08, 140.0], ["M7", 228.08, 160.0], ["M7", 228.08, 180.0], ["M7", 228.08, 200.0], ["M7", 228.08, 220.0], ["M7", 228.08, 240.0], ["M7", 228.08, 260.0], ["M7", 228.08, 280.0], ["M7", 228.08, 300.0], ["M7", 228.08, 320.0], ["M7", 228.08, 340.0], ["M7", 228.08, 360.0],
  ["M7", 238.08, 20.0], ["M7", 238.08, 40.0], ["M7", 238.08, 60.0], ["M7", 238.08, 80.0], ["M7", 238.08, 100.0], ["M7", 238.08, 120.0], ["M7", 238.08, 140.0], ["M7", 238.08, 160.0], ["M7", 238.08, 180.0], ["M7", 238.08, 200.0], ["M7", 238.08, 220.0], ["M7", 238.08, 240.0], ["M7", 238.08, 260.0], ["M7", 238.08, 280.0], ["M7", 238.08, 300.0], ["M7", 238.08, 320.0], ["M7", 238.08, 340.0], ["M7", 238.08, 360.0],
  ["M7", 248.08, 20.0], ["M7", 248.08, 40.0], ["M7", 248.08, 60.0], ["M7", 248.08, 80.0], ["M7", 248.08, 100.0], ["M7", 248.08, 120.0], ["M7", 248.08, 140.0], ["M7", 248.08, 160.0], ["M7", 248.08, 180.0], ["M7", 248.08, 200.0], ["M7", 248.08, 220.0], ["M7", 248.08, 240.0], ["M7", 248.08, 260.0], ["M7", 248.08, 280.0], ["M7", 248.08, 300.0], ["M7", 248.08, 320.0], ["M7", 248.08, 340.0], ["M7", 248.08, 360.0],
  ["M7", 258.08, 20.0], ["M7", 258.08, 40.0], ["M7", 258.08, 60.0], ["M7", 258.08, 80.0], ["M7", 258.08, 100.0], ["M7", 258.08, 120.0], ["M7", 258.08, 140.0], ["M7", 258.08, 160.0], ["M7", 258.08, 180.0], ["M7", 258.08, 200.0], ["M7", 258.08, 220.0], ["M7", 258.08, 240.0], ["M7", 258.08, 260.0], ["M7", 258.08, 280.0], ["M7", 258.08, 300.0], ["M7", 258.08, 320.0], ["M7", 258.08, 340.0], ["M7", 258.08, 360.0],
  ["M7", 268.08, 20.0], ["M7", 268.08, 40.0], ["M7", 268.08, 60.0], ["M7", 268.08, 80.0], ["M7", 268.08, 100.0], ["M7", 268.08, 120.0], ["M7", 268.08, 140.0], ["M7", 268.08, 160.0], ["M7", 268.08, 180.0], ["M7", 268.08, 200.0], ["M7", 268.08, 220.0], ["M7", 268.08, 240.0], ["M7", 268.08, 260.0], ["M7", 268.08, 280.0], ["M7", 268.08, 300.0], ["M7", 268.08, 320.0], ["M7", 268.08, 340.0], ["M7", 268.08, 360.0],
  ["M7", 278.08, 20.0], ["M7", 278.08, 40.0], ["M7", 278.08, 60.0], ["M7", 278.08, 80.0], ["M7", 278.08, 100.0], ["M7", 278.08, 120.0], ["M7", 278.08, 140.0], ["M7", 278.08, 160.0], ["M7", 278.08, 180.0], ["M7", 278.08, 200.0], ["M7", 278.08, 220.0], ["M7", 278.08, 240.0], ["M7", 278.08, 260.0], ["M7", 278.08, 280.0], ["M7", 278.08, 300.0], ["M7", 278.08, 320.0], ["M7", 278.08, 340.0], ["M7", 278.08, 360.0],
  ["M7", 288.08, 20.0], ["M7", 288.08, 40.0], ["M7", 288.08, 60.0], ["M7", 288.08, 80.0], ["M7", 288.08, 100.0], ["M7", 288.08, 120.0], ["M7", 288.08, 140.0], ["M7", 288.08, 160.0], ["M7", 288.08, 180.0], ["M7", 288.08, 200.0], ["M7", 288.08, 220.0], ["M7", 288.08, 240.0], ["M7", 288.08, 260.0], ["M7", 288.08, 280.0], ["M7", 288.08, 300.0], ["M7", 288.08, 320.0], ["M7", 288.08, 340.0], ["M7", 288.08, 360.0],
]
sources.VSS = [
  ["M7", 3.08, 20.0], ["M7", 3.08, 40.0], ["M7", 3.08, 60.0], ["M7", 3.08, 80.0], ["M7", 3.08, 100.0], ["M7", 3.08, 120.0], ["M7", 3.08, 140.0], ["M7", 3.08, 160.0], ["M7", 3.08, 180.0], ["M7", 3.08, 200.0], ["M7", 3.08, 220.0], ["M7", 3.08, 240.0], ["M7", 3.08, 260.0], ["M7", 3.08, 280.0], ["M7", 3.08, 300.0], ["M7", 3.08, 320.0], ["M7", 3.08, 340.0], ["M7", 3.08, 360.0],
  ["M7", 13.08, 20.0], ["M7", 13.08, 40.0], ["M7", 13.08, 60.0], ["M7", 13.08, 80.0], ["M7", 13.08, 100.0], ["M7", 13.08, 120.0], ["M7", 13.08, 140.0], ["M7", 13.08, 160.0], ["M7", 13.08, 180.0], ["M7", 13.08, 200.0], ["M7", 13.08, 220.0], ["M7", 13.08, 240.0], ["M7", 13.08, 260.0], ["M7", 13.08, 280.0], ["M7", 13.08, 300.0], ["M7", 13.08, 320.0], ["M7", 13.08, 340.0], ["M7", 13.08, 360.0],
  ["M7", 23.08, 20.0], ["M7", 23.08, 40.0], ["M7", 23.08, 60.0], ["M7", 23.08, 80.0], ["M7", 23.08, 100.0], ["M7", 23.08, 120.0], ["M7", 23.08, 140.0], ["M7", 23.08, 160.0], ["M7", 23.08, 180.0], ["M7", 23.08, 200.0], ["M7", 23.08, 220.0], ["M7", 23.08, 240.0], ["M7", 23.08, 260.0], ["M7", 23.08, 280.0], ["M7", 23.08, 300.0], ["M7", 23.08, 320.0], ["M7", 23.08, 340.0], ["M7", 23.08, 360.0],
  ["M7", 33.08, 20.0], ["M7", 33.08, 40.0], ["M7", 33.08, 60.0], ["M7", 33.08, 80.0], ["M7", 33.08, 100.0], ["M7", 33.08, 120.0], ["M7", 33.08, 140.0], ["M7", 33.08, 160.0], ["M7", 33.08, 180.0], ["M7", 33.08, 200.0], ["M7", 33.08, 220.0], ["M7", 33.08, 240.0], ["M7", 33.08, 260.0], ["M7", 33.08, 280.0], ["M7", 33.08, 300.0], ["M7", 33.08, 320.0], ["M7", 33.08, 340.0], ["M7", 33.08, 360.0],
  ["M7", 43.08, 20.0], ["M7", 43.08, 40.0], ["M7", 43.08, 60.0], ["M7", 43.08, 80.0], ["M7", 43.08, 100.0], ["M7", 43.08, 120.0], ["M7", 43.08, 140.0], ["M7", 43.08, 160.0], ["M7", 43.08, 180.0], ["M7", 43.08, 200.0], ["M7", 43.08, 220.0], ["M7", 43.08, 240.0], ["M7", 43.08, 260.0], ["M7", 43.08, 280.0], ["M7", 43.08, 300.0], ["M7", 43.08, 320.0], ["M7", 43.08, 340.0], ["M7", 43.08, 360.0],
  ["M7", 53.08, 20.0], ["M7", 53.08, 40.0], ["M7", 53.08, 60.0], ["M7", 53.08, 80.0], ["M7", 53.08, 100.0], ["M7", 53.08, 120.0], ["M7", 53.08, 140.0], ["M7", 53.08, 160.0], ["M7", 53.08, 180.0], ["M7", 53.08, 200.0], ["M7", 53.08, 220.0], ["M7", 53.08, 240.0], ["M7", 53.08, 260.0], ["M7", 53.08, 280.0], ["M7", 53.08, 300.0], ["M7", 53.08, 320.0], ["M7", 53.08, 340.0], ["M7", 53.08, 360.0],
  ["M7", 63.08, 20.0], ["M7", 63.08, 40.0], ["M7", 63.08, 60.0], ["M7", 63.08, 80.0], ["M7", 63.08, 100.0], ["M7", 63.08, 120.0], ["M7", 63.08, 140.0], ["M7", 63.08, 160.0], ["M7", 63.08, 180.0], ["M7", 63.08, 200.0], ["M7", 63.08, 220.0], ["M7", 63.08, 240.0], ["M7", 63.08, 260.0], ["M7", 63.08, 280.0], ["M7", 63.08, 300.0], ["M7", 63.08, 320.0], ["M7", 63.08, 340.0], ["M7", 63.08, 360.0],
  ["M7", 73.08, 20.0], ["M7", 73.08, 40.0], ["M7", 73.08, 60.0], ["M7", 73.08, 80.0], ["M7", 73.08, 100.0], ["M7", 73.08, 120.0], ["M7", 73.08, 140.0], ["M7", 73.08, 160.0], ["M7", 73.08, 180.0], ["M7", 73.08, 200.0], ["M7", 73.08, 220.0], ["M7", 73.08, 240.0], ["M7", 73.08, 260.0], ["M7", 73.08, 280.0], ["M7", 73.08, 300.0], ["M7", 73.08, 320.0], ["M7", 73.08, 340.0], ["M7", 73.08, 360.0],
  ["M7", 83.08, 20.0], ["M7", 83.08, 40.0], ["M7", 83.08, 60.0], ["M7", 83.08, 80.0], ["M7", 83.08, 100.0], ["M7", 83.08, 120.0], ["M7", 83.08, 140.0], ["M7", 83.08, 160.0], ["M7", 83.08, 180.0], ["M7", 83.08, 200.0], ["M7", 83.08, 220.0], ["M7", 83.08, 240.0], ["M7", 83.08, 260.0], ["M7", 83.08, 280.0], ["M7", 83.08, 300.0], ["M7", 83.08, 320.0], ["M7", 83.08, 340.0], ["M7", 83.08, 360.0],
  ["M7", 93.08, 20.0], ["M7", 93.08, 40.0], ["M7", 93.08, 60.0], ["M7", 93.08, 80.0], ["M7", 93.08, 100.0], ["M7", 93.08, 120.0], ["M7", 93.08, 140.0], ["M7", 93.08, 160.0], ["M7", 93.08, 180.0], ["M7", 93.08, 200.0], ["M7", 93.08, 220.0], ["M7", 93.08, 240.0], ["M7", 93.08, 260.0], ["M7", 93.08, 280.0], ["M7", 93.08, 300.0], ["M7", 93.08, 320.0], ["M7", 93.08, 340.0], ["M7", 93.08, 360.0],
  ["M7", 103.08, 20.0], ["M7", 103.08, 40.0], ["M7", 103.08, 60.0], ["M7", 103.08, 80.0], ["M7", 103.08, 100.0], ["M7", 103.08, 120.0], ["M7", 103.08, 140.0], ["M7", 103.08, 160.0], ["M7", 103.08, 180.0], ["M7", 103.08, 200.0], ["M7", 103.08, 220.0], ["M7", 103.08, 240.0], ["M7", 103.08, 260.0], ["M7", 103.08, 280.0], ["M7", 103.08, 300.0], ["M7", 103.08, 320.0], ["M7", 103.08, 340.0], ["M7", 103.08, 360.0],
  ["M7", 113.08, 20.0], ["M7", 113.08, 40.0], ["M7", 113.08, 60.0], ["M7", 113.08, 80.0], ["M7", 113.08, 100.0], ["M7", 113.08, 120.0], ["M7", 113.08, 140.0], ["M7", 113.08, 160.0], ["M7", 113.08, 180.0], ["M7", 113.08, 200.0], ["M7", 113.08, 220.0], ["M7", 113.08, 240.0], ["M7", 113.08, 260.0], ["M7", 113.08, 280.0], ["M7", 113.08, 300.0], ["M7", 113.08, 320.0], ["M7", 113.08, 340.0], ["M7", 113.08, 360.0],
  ["M7", 123.08, 20.0], ["M7", 123.08, 40.0], ["M7", 123.08, 60.0], ["M7", 123.08, 80.0], ["M7", 123.08, 100.0], ["M7", 123.08, 120.0], ["M7", 123.08, 140.0], ["M7", 123.08, 160.0], ["M7", 123.08, 180.0], ["M7", 123.08, 200.0], ["M7", 123.08, 220.0], ["M7", 123.08, 240.0], ["M7", 123.08, 260.0], ["M7", 123.08, 280.0], ["M7", 123.08, 300.0], ["M7", 123.08, 320.0], ["M7", 123.08, 340.0], ["M7", 123.08, 360.0],
  ["M7", 133.08, 20.0], ["M7", 133.08, 40.0], ["M7", 133.08, 60.0], ["M7", 133.08, 80.0], ["M7", 133.08, 100.0], ["M7", 133.08, 120.0], ["M7", 133.08, 140.0], ["M7", 133.08, 160.0], ["M7", 133.08, 180.0], ["M7", 133.08, 200.0], ["M7", 133.08, 220.0], ["M7", 133.08, 240.0], ["M7", 133.08, 260.0], ["M7", 133.08, 280.0], ["M7", 133.08, 300.0], ["M7", 133.08, 320.0], ["M7", 133.08, 340.0], ["M7", 133.08, 360.0],
  ["M7", 143.08, 20.0], ["M7", 143.08, 40.0], ["M7", 143.08, 60.0], ["M7", 143.08, 80.0], ["M7", 143.08, 100.0], ["M7", 143.08, 120.0], ["M7", 143.08, 140.0], ["M7", 143.08, 160.0], ["M7", 143.08, 180.0], ["M7", 143.08, 200.0], ["M7", 143.08, 220.0], ["M7", 143.08, 240.0], ["M7", 143.08, 260.0], ["M7", 143.08, 280.0], ["M7", 143.08, 300.0], ["M7", 143.08, 320.0], ["M7", 143.08, 340.0], ["M7", 143.08, 360.0],
  ["M7", 153.08, 20.0], ["M7", 153.08, 40.0], ["M7", 153.08, 60.0], ["M7", 153.08, 80.0], ["M7", 153.08, 100.0], ["M7", 153.08, 120.0], ["M7", 153.08, 140.0], ["M7", 153.08, 160.0], ["M7", 153.08, 180.0], ["M7", 153.08, 200.0], ["M7", 153.08, 220.0], ["M7", 153.08, 240.0], ["M7", 153.08, 260.0], ["M7", 153.08, 280.0], ["M7", 153.08, 300.0], ["M7", 153.08, 320.0], ["M7", 153.08, 340.0], ["M7", 153.08, 360.0],
  ["M7", 163.08, 20.0], ["M7", 163.08, 40.0], ["M7", 163.08, 60.0], ["M7", 163.08, 80.0], ["M7", 163.08, 100.0], ["M7", 163.08, 120.0], ["M7", 163.08, 140.0], ["M7", 163.08, 160.0], ["M7", 163.08, 180.0], ["M7", 163.08, 200.0], ["M7", 163.08, 220.0], ["M7", 163.08, 240.0], ["M7", 163.08, 260.0], ["M7", 163.08, 280.0], ["M7", 163.08, 300.0], ["M7", 163.08, 320.0], ["M7", 163.08, 340.0], ["M7", 163.08, 360.0],
  ["M7", 173.08, 20.0], ["M7", 173.08, 40.0], ["M7", 173.08, 60.0], ["M7", 173.08, 80.0], ["M7", 173.08, 100.0], ["M7", 173.08, 120.0], ["M7", 173.08, 140.0], ["M7", 173.08, 160.0], ["M7", 173.08, 180.0], ["M7", 173.08, 200.0], ["M7", 173.08, 220.0], ["M7", 173.08, 240.0], ["M7", 173.08, 260.0], ["M7", 173.08, 280.0], ["M7", 173.08, 300.0], ["M7", 173.08, 320.0], ["M7", 173.08, 340.0], ["M7", 173.08, 360.0],
  ["M7", 183.08, 20.0], ["M7", 183.08, 40.0], ["M7", 183.08, 60.0], ["M7", 183.08, 80.0], ["M7", 183.08, 100.0], ["M7", 183.08, 120.0], ["M7", 183.08, 140.0], ["M7", 183.08, 160.0], ["M7", 183.08, 180.0], ["M7", 183.08, 200.0], ["M7", 183.08, 220.0], ["M7", 183.08, 240.0], ["M7", 183.08, 260.0], ["M7", 183.08, 280.0], ["M7", 183.08, 300.0], ["M7", 183.08, 320.0], ["M7", 183.08, 340.0], ["M7", 183.08, 360.0],
  ["M7", 193.08, 20.0], ["M7", 193.08, 40.0], ["M7", 193.08, 60.0], ["M7", 193.08, 80.0], ["M7", 193.08, 100.0], ["M7", 193.08, 120.0], ["M7", 193.08, 140.0], ["M7", 193.08, 160.0], ["M7", 193.08, 180.0], ["M7", 193.08, 200.0], ["M7", 193.08, 220.0], ["M7", 193.08, 240.0], ["M7", 193.08, 260.0], ["M7", 193.08, 280.0], ["M7", 193.08, 300.0], ["M7", 193.08, 320.0], ["M7", 193.08, 340.0], ["M7", 193.08, 360.0],
  ["M7", 203.08, 20.0], ["M7", 203.08, 40.0], ["M7", 203.08, 60.0], ["M7", 203.08, 80.0], ["M7", 203.08, 100.0], ["M7", 203.08, 120.0], ["M7", 203.08, 140.0], ["M7", 203.08, 160.0], ["M7", 203.08, 180.0], ["M7", 203.08, 200.0], ["M7", 203.08, 220.0], ["M7", 203.08, 240.0], ["M7", 203.08, 260.0], ["M7", 203.08, 280.0], ["M7", 203.08, 300.0], ["M7", 203.08, 320.0], ["M7", 203.08, 340.0], ["M7", 203.08, 360.0],
  ["M7", 213.08, 20.0], ["M7", 213.08, 40.0], ["M7", 213.08, 60.0], ["M7", 213.08, 80.0], ["M7", 213.08, 100.0], ["M7", 213.08, 120.0], ["M7", 213.08, 140.0], ["M7", 213.08, 160.0], ["M7", 213.08, 180.0], ["M7", 213.08, 200.0], ["M7", 213.08, 220.0], ["M7", 213.08, 240.0], ["M7", 213.08, 260.0], ["M7", 213.08, 280.0], ["M7", 213.08, 300.0], ["M7", 213.08, 320.0], ["M7", 213.08, 340.0], ["M7", 213.08, 360.0],
  ["M7", 223.08, 20.0], ["M7", 223.08, 40.0], ["M7", 223.08, 60.0], ["M7", 223.08, 80.0], ["M7", 223.08, 100.0], ["M7", 223.08, 120.0], ["M7", 223.08, 140.0], ["M7", 223.08, 160.0], ["M7", 223.08, 180.0], ["M7", 223.08, 200.0], ["M7", 223.08, 220.0], ["M7", 223.08, 240.0], ["M7", 223.08, 260.0], ["M7", 223.08, 280.0], ["M7", 223.08, 300.0], ["M7", 223.08, 320.0], ["M7", 223.08, 340.0], ["M7", 223.08, 360.0],
  ["M7", 233.08, 20.0], ["M7", 233.08, 40.0], ["M7", 233.08, 60.0], ["M7", 233.08, 80.0], ["M7", 233.08, 100.0], ["M7", 233.08, 120.0], ["M7", 233.08, 140.0], ["M7", 233.08, 160.0], ["M7", 233.08, 180.0], ["M7", 233.08, 200.0], ["M7", 233.08, 220.0], ["M7", 233.08, 240.0], ["M7", 233.08, 260.0], ["M7", 233.08, 280.0], ["M7", 233.08, 300.0], ["M7", 233.08, 320.0], ["M7", 233.08, 340.0], ["M7", 233.08, 360.0],
  ["M7", 243.08, 20.0], ["M7", 243.08, 40.0], ["M7", 243.08, 60.0], ["M7", 243.08, 80.0], ["M7", 243.08, 100.0], ["M7", 243.08, 120.0], ["M7", 243.08, 140.0], ["M7", 243.08, 160.0], ["M7", 243.08, 180.0], ["M7", 243.08, 200.0], ["M7", 243.08, 220.0], ["M7", 243.08, 240.0], ["M7", 243.08, 260.0], ["M7", 243.08, 280.0], ["M7", 243.08, 300.0], ["M7", 243.08, 320.0], ["M7", 243.08, 340.0], ["M7", 243.08, 360.0],
  ["M7", 253.08, 20.0], ["M7", 253.08, 40.0], ["M7", 253.08, 60.0], ["M7", 253.08, 80.0], ["M7", 253.08, 100.0], ["M7", 253.08, 120.0], ["M7", 253.08, 140.0], ["M7", 253.08, 160.0], ["M7", 253.08, 180.0], ["M7", 253.08, 200.0], ["M7", 253.08, 220.0], ["M7", 253.08, 240.0], ["M7", 253.08, 260.0], ["M7", 253.08, 280.0], ["M7", 253.08, 300.0], ["M7", 253.08, 320.0], ["M7", 253.08, 340.0], ["M7", 253.08, 360.0],
  ["M7", 263.08, 20.0], ["M7", 263.08, 40.0], ["M7", 263.08, 60.0], ["M7", 263.08, 80.0], ["M7", 263.08, 100.0], ["M7", 263.08, 120.0], ["M7", 263.08, 140.0], ["M7", 263.08, 160.0], ["M7", 263.08, 180.0], ["M7", 263.08, 200.0], ["M7", 263.08, 220.0], ["M7", 263.08, 240.0], ["M7", 263.08, 260.0], ["M7", 263.08, 280.0], ["M7", 263.08, 300.0], ["M7", 263.08, 320.0], ["M7", 263.08, 340.0], ["M7", 263.08, 360.0],
  ["M7", 273.08, 20.0], ["M7", 273.08, 40.0], ["M7", 273.08, 60.0], ["M7", 273.08, 80.0], ["M7", 273.08, 100.0], ["M7", 273.08, 120.0], ["M7", 273.08, 140.0], ["M7", 273.08, 160.0], ["M7", 273.08, 180.0], ["M7", 273.08, 200.0], ["M7", 273.08, 220.0], ["M7", 273.08, 240.0], ["M7", 273.08, 260.0], ["M7", 273.08, 280.0], ["M7", 273.08, 300.0], ["M7", 273.08, 320.0], ["M7", 273.08, 340.0], ["M7", 273.08, 360.0],
  ["M7", 283.08, 20.0], ["M7", 283.08, 40.0], ["M7", 283.08, 60.0], ["M7", 283.08, 80.0], ["M7", 283.08, 100.0], ["M7", 283.08, 120.0], ["M7", 283.08, 140.0], ["M7", 283.08, 160.0], ["M7", 283.08, 180.0], ["M7", 283.08, 200.0], ["M7", 283.08, 220.0], ["M7", 283.08, 240.0], ["M7", 283.08, 260.0], ["M7", 283.08, 280.0], ["M7", 283.08, 300.0], ["M7", 283.08, 320.0], ["M7", 283.08, 340.0], ["M7", 283.08, 360.0],
]
