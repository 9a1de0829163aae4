include = ["signoff/chapala_mdp.limits.toml", "flow/bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/chapala_mdp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/chapala_mdp/base/6_final.odb"
gds = "build/flow/results/asap7/chapala_mdp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
# Power groups removed by scripts/macro_power_views.py, so that the macro counts the specification's figure alone
lib = "build/macro_views/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
# Power groups removed by scripts/macro_power_views.py, so that the macro counts the specification's figure alone
lib = "build/macro_views/fakeram7_256x32.lib"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
# Power groups removed by scripts/macro_power_views.py, so that the macro counts the specification's figure alone
lib = "build/macro_views/fakeram7_128x64.lib"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
# Power groups removed by scripts/macro_power_views.py, so that the macro counts the specification's figure alone
lib = "build/macro_views/fakeram_256x128.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
# Power groups removed by scripts/macro_power_views.py, so that the macro counts the specification's figure alone
lib = "build/macro_views/fakeregfile_64x64.lib"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE; the host port treats each pair alike and starts a transfer on ahb_htrans[1] (Chapala-MDP interface guide, AHB-Lite slave)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_mac_n", "rst_fab_n"]
modes = ["func"]
reason = "each domain's reset pin is asynchronous and enters through its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are stitched after global placement"

# Hand-off views: make handoff builds them from the final database, make handoff-views-commit copies them
[[rebuilt]]
committed = "views/chapala_mdp.lef"
built = "build/handoff/chapala_mdp.lef"

[[rebuilt]]
committed = "views/chapala_mdp_func_SS.lib"
built = "build/handoff/chapala_mdp_func_SS.lib"

[[rebuilt]]
committed = "views/chapala_mdp_func_FF.lib"
built = "build/handoff/chapala_mdp_func_FF.lib"

[[rebuilt]]
committed = "views/chapala_mdp_pins.txt"
built = "build/handoff/chapala_mdp_pins.txt"

[[rebuilt]]
committed = "views/chapala_mdp_scan.txt"
built = "build/handoff/chapala_mdp_scan.txt"
