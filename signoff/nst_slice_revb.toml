include = "signoff/nst_slice.limits.toml"
design = "designs/nst_slice_revb.json"
patience = 6

[files]
synth = "build/revb/nst_slice/synth/synth.v"
def = "build/revb/nst_slice/final/nst_slice.def"
gds = "build/revb/nst_slice/final/nst_slice.gds"

# revision B is one ECO on revision A's routed slice, read here from its DEF
[frozen]
start = "build/nst_slice/final/nst_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_2", "spare_3", "spare_4", "spare_6", "spare_14", "spare_22", "spare_30"]
reason = "the seven spare cells of revision A that the change wires (spare_6, spare_14, spare_22 and spare_30 as the NOR3s of the bank counts, spare_3 as the AOI22 of both banks, spare_2 as the inverter and spare_4 as the OAI22 that joins stall_next), sized up and moved from the allocator's centre to the stall path, whose slack does not pay for the 150 um of wire to the spares and back"

[[goal]]
figure = "cells_added_and_moved"
value = "cells_added + cells_moved"
max = 300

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
