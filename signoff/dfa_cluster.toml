include = "signoff/dfa_cluster.limits.toml"
design = "designs/dfa_cluster.json"
patience = 3

[files]
synth = "build/dfa_cluster/results/asap7/dfa_cluster/base/1_2_yosys.v"
odb = "build/dfa_cluster/results/asap7/dfa_cluster/eco/6_final.odb"
gds = "build/dfa_cluster/results/asap7/dfa_cluster/eco/6_final.gds"

# The ECO stage adds buffers and resizes cells on the routed database, legalizing only those; everything else stays.
[frozen]
start = "build/dfa_cluster/results/asap7/dfa_cluster/base/6_final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
except = ["_19235_"]
reason = "the ECO's setup repair raises this inverter on lane 0's report state from INVx1 to INVx2, and legalizing the larger cell moves it 0.27 um; every other start cell keeps its place"

[[mode]]
name = "func"
sdc = ["constraints/dfa_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfa_cluster_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# port budgets of the partition: 0.6 ns of each clk cycle outside it, 60% of the ring period
[[timing.port]]
name = ["feed_*", "order_*", "report_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# macros of the top, which the cluster's bench simulates around it
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# clock-domain crossings between the ring node and the table writer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.row_request", "u_tables.row_acknowledge"]
reason = "four-phase row handshake between ring_clk and clk, two flops each way"

[[crossing]]
scheme = "qualified"
from = ["u_ring.row_address", "u_ring.row_data", "u_ring.row_class"]
reason = "the row is held in ring_clk registers until the acknowledge returns, and clk reads it only while the synchronized request is high"

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the cluster has no reset synchronizer to bypass; the port keeps the scan interface the same at both levels"
