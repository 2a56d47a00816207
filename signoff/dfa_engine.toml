include = "signoff/dfa_engine.limits.toml"
design = "designs/dfa_engine.json"
patience = 4

[files]
synth = "build/dfa_engine/results/asap7/dfa_engine/base/1_2_yosys.v"
odb = "build/dfa_engine/results/asap7/dfa_engine/base/6_final.odb"
gds = "build/dfa_engine/results/asap7/dfa_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfa_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfa_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "dfa_cluster"
lef = "build/dfa_cluster/results/asap7/dfa_cluster/base/dfa_cluster.lef"
gds = "build/dfa_cluster/results/asap7/dfa_cluster/base/6_final.gds"
lib = { slow = "build/dfa_cluster/results/asap7/dfa_cluster/base/dfa_cluster_slow.lib", fast = "build/dfa_cluster/results/asap7/dfa_cluster/base/dfa_cluster_fast.lib", typical = "build/dfa_cluster/results/asap7/dfa_cluster/base/dfa_cluster_typ.lib" }

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
