include = "signoff/hagetmau_ecu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "build/flow/lib/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/flow/lib/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/flow/lib/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

[power]
workload = "test=sustained"
# bump feed points on the M9 straps under each 16 um pad, as written by
# flow/pdn.tcl to reports/power_sources.txt; make checks that the two agree
sources.VDD = [["M9", 81.380, 26.500], ["M9", 81.380, 30.500], ["M9", 81.380, 34.500], ["M9", 81.380, 38.500], ["M9", 75.980, 26.500], ["M9", 75.980, 30.500], ["M9", 75.980, 34.500], ["M9", 75.980, 38.500], ["M9", 70.580, 26.500], ["M9", 70.580, 30.500], ["M9", 70.580, 34.500], ["M9", 70.580, 38.500], ["M9", 183.980, 26.500], ["M9", 183.980, 30.500], ["M9", 183.980, 34.500], ["M9", 183.980, 38.500], ["M9", 178.580, 26.500], ["M9", 178.580, 30.500], ["M9", 178.580, 34.500], ["M9", 178.580, 38.500], ["M9", 173.180, 26.500], ["M9", 173.180, 30.500], ["M9", 173.180, 34.500], ["M9", 173.180, 38.500], ["M9", 32.780, 76.500], ["M9", 32.780, 80.500], ["M9", 32.780, 84.500], ["M9", 32.780, 88.500], ["M9", 27.380, 76.500], ["M9", 27.380, 80.500], ["M9", 27.380, 84.500], ["M9", 27.380, 88.500], ["M9", 21.980, 76.500], ["M9", 21.980, 80.500], ["M9", 21.980, 84.500], ["M9", 21.980, 88.500], ["M9", 129.980, 76.500], ["M9", 129.980, 80.500], ["M9", 129.980, 84.500], ["M9", 129.980, 88.500], ["M9", 124.580, 76.500], ["M9", 124.580, 80.500], ["M9", 124.580, 84.500], ["M9", 124.580, 88.500], ["M9", 81.380, 126.500], ["M9", 81.380, 130.500], ["M9", 81.380, 134.500], ["M9", 81.380, 138.500], ["M9", 75.980, 126.500], ["M9", 75.980, 130.500], ["M9", 75.980, 134.500], ["M9", 75.980, 138.500], ["M9", 70.580, 126.500], ["M9", 70.580, 130.500], ["M9", 70.580, 134.500], ["M9", 70.580, 138.500], ["M9", 183.980, 126.500], ["M9", 183.980, 130.500], ["M9", 183.980, 134.500], ["M9", 183.980, 138.500], ["M9", 178.580, 126.500], ["M9", 178.580, 130.500], ["M9", 178.580, 134.500], ["M9", 178.580, 138.500], ["M9", 173.180, 126.500], ["M9", 173.180, 130.500], ["M9", 173.180, 134.500], ["M9", 173.180, 138.500]]
sources.VSS = [["M9", 30.080, 26.500], ["M9", 30.080, 30.500], ["M9", 30.080, 34.500], ["M9", 30.080, 38.500], ["M9", 24.680, 26.500], ["M9", 24.680, 30.500], ["M9", 24.680, 34.500], ["M9", 24.680, 38.500], ["M9", 84.080, 76.500], ["M9", 84.080, 80.500], ["M9", 84.080, 84.500], ["M9", 84.080, 88.500], ["M9", 78.680, 76.500], ["M9", 78.680, 80.500], ["M9", 78.680, 84.500], ["M9", 78.680, 88.500], ["M9", 73.280, 76.500], ["M9", 73.280, 80.500], ["M9", 73.280, 84.500], ["M9", 73.280, 88.500], ["M9", 181.280, 76.500], ["M9", 181.280, 80.500], ["M9", 181.280, 84.500], ["M9", 181.280, 88.500], ["M9", 175.880, 76.500], ["M9", 175.880, 80.500], ["M9", 175.880, 84.500], ["M9", 175.880, 88.500], ["M9", 170.480, 76.500], ["M9", 170.480, 80.500], ["M9", 170.480, 84.500], ["M9", 170.480, 88.500], ["M9", 30.080, 126.500], ["M9", 30.080, 130.500], ["M9", 30.080, 134.500], ["M9", 30.080, 138.500], ["M9", 24.680, 126.500], ["M9", 24.680, 130.500], ["M9", 24.680, 134.500], ["M9", 24.680, 138.500], ["M9", 132.680, 126.500], ["M9", 132.680, 130.500], ["M9", 132.680, 134.500], ["M9", 132.680, 138.500], ["M9", 127.280, 126.500], ["M9", 127.280, 130.500], ["M9", 127.280, 134.500], ["M9", 127.280, 138.500], ["M9", 121.880, 126.500], ["M9", 121.880, 130.500], ["M9", 121.880, 134.500], ["M9", 121.880, 138.500]]

# clock-domain crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge"]
reason = "the ring access handshake is four-phase, and each level enters the other domain through an ecu_sync pair"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_ring_sync.stage1"]
reason = "the core reset is asynchronous and is released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_core_sync.stage1"]
reason = "the ring reset is asynchronous and is released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_address", "u_ring.request_write", "u_ring.request_start"]
reason = "the ring half holds its request registers while request is high, and the core half takes them only while the synchronized request_core is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.answer_value", "u_ring.answer_error"]
reason = "the core half holds its answer registers while acknowledge is high, and the ring half takes them on answer_taken, which follows from the synchronized acknowledge_ring"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the scan enable and test mode low"
