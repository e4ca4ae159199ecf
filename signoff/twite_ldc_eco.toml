include = "signoff/twite_ldc.limits.toml"
# The RTL ECO on the signed-off database (eco/eco.mk): the patched RTL and bench in build/eco/src,
# their synthesis, and the ECO's final database.
design = "$src/design.json"
patience = 3

# A trial build in another folder is judged with -D flow=FOLDER and its start database with
# -D start=FILE, and another patched copy of the sources with -D src=FOLDER.
[vars]
flow = "build/eco/flow"
src = "build/eco/src"
start = "build/flow/6_final.odb"

[files]
synth = "build/eco/synth/results/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# FROZEN
# The ECO adds and removes logic cells only, so the ports, their pins and order, the outline and
# the clock tree must be those of the signed-off database.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# ECO TARGETS
# The mends touch the packer's frame tracking and the window base alone, so the ECO must stay
# local: the nets that the router draws again are the new cells' and the removed cones' (2,019 in
# the trial on the hold ECO's database).
[[goal]]
figure = "nets_rerouted"
max = 3000

# MODES
[[mode]]
name = "func"
sdc = ["constraints/twite_ldc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twite_ldc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["status[6]", "status[7]"]
reason = "status bits 7:6 are specified as 0"

[[allow]]
what = "unread_input"
names = ["mesh_in_tlast"]
reason = "the mesh loader counts beats from the header, so tlast is carried through the FIFO but never read, and synthesis removes it"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["noc_rst_n"]
to = ["u_reset_ctrl.u_noc_rst_sync.meta"]
modes = ["func"]
reason = "the NoC reset reaches the core through its own two-flop synchronizer, and shift holds it inactive"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*.g_ptr_sync*.meta", "*_alive_sync.meta"]
reason = "FIFO Gray pointers and out-of-reset flags, one ldc_sync for each bit; synthesis merges equal registers (a pointer's top bit with its binary count, the flags of FIFO sides on one clock and reset), so the synchronizer names each crossing"

[[crossing]]
scheme = "qualified"
from = ["*.g_entry*.entry"]
reason = "FIFO entries, read through the mux only after the synchronized write pointer has passed them"

[power]
workload = "test=workload"
