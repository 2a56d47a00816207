include = "signoff/dfa_cluster.limits.toml"
design = "designs/dfa_cluster.json"
patience = 3

[files]
synth = "build/dfa_cluster/results/asap7/dfa_cluster/base/1_2_yosys.v"
odb = "build/dfa_cluster/results/asap7/dfa_cluster/base/6_final.odb"
gds = "build/dfa_cluster/results/asap7/dfa_cluster/base/6_final.gds"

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
