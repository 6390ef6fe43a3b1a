include = "signoff/nst_slice.limits.toml"
design = "designs/nst_slice.json"
patience = 6

[files]
synth = "build/nst_slice/synth/synth.v"
def = "build/nst_slice/final/nst_slice.def"
gds = "build/nst_slice/final/nst_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/nst_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nst_slice_shift.sdc"]

# the top registers the stall beside the slice pins
[[timing.port]]
name = ["req_stall"]
modes = ["func"]
output_ns = [0.0, 0.190]

# drain records reach the top's port choice without another register
[[timing.port]]
name = ["drain_*"]
modes = ["func"]
output_ns = [0.0, 0.571]

# ring hops between stations
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan chains keep the shift split
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# top registers at every other port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.381]
output_ns = [0.0, 0.381]

# scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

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
scheme = "synchroniser"
from = ["u_station.request*", "u_station.acknowledge_clk*"]
reason = "four-phase request and acknowledge of the ring station"

[[crossing]]
scheme = "qualified"
from = ["u_station.access_addr*", "u_station.access_data*", "u_station.access_write*", "u_station.access_result*"]
reason = "register address, data and result are held while the request or acknowledge that qualifies them crosses"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "the slice index is tied at the top and only names the ring station"
