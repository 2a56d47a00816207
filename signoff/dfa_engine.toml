include = "signoff/dfa_engine.limits.toml"
design = "designs/dfa_engine.json"
patience = 4

[files]
synth = "build/dfa_engine/results/asap7/dfa_engine/base/1_2_yosys.v"
odb = "build/dfa_engine/results/asap7/dfa_engine/eco6/6_final.odb"
gds = "build/dfa_engine/results/asap7/dfa_engine/eco6/6_final.gds"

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
lef = "build/dfa_cluster/results/asap7/dfa_cluster/eco/dfa_cluster.lef"
gds = "build/dfa_cluster/results/asap7/dfa_cluster/eco/6_final.gds"
lib = { slow = "build/dfa_cluster/results/asap7/dfa_cluster/eco/dfa_cluster_slow.lib", fast = "build/dfa_cluster/results/asap7/dfa_cluster/eco/dfa_cluster_fast.lib", typical = "build/dfa_cluster/results/asap7/dfa_cluster/eco/dfa_cluster_typ.lib" }

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings of the control path
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode passes both resets straight from the pins, which the tester holds high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.enable", "u_core_control.stopped"]
reason = "the enable of CTRL into clk and the stopped status into ring_clk, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.guess"]
reason = "GUESS is written only while stopped, and clk copies it when the synchronized enable rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.packets", "u_core_control.errors"]
reason = "the ring reads PACKETS and ERRORS only while the synchronized stopped status is high and the enable clear, when the counters hold still"

[[allow]]
what = "constant_output"
names = ["out_data[23]"]
reason = "the result word's status field, bits 23 to 21, takes only the values 0 to 2 (interface specification, result word), so synthesis ties its top bit low"
