include = "signoff/spm_map.limits.toml"
patience = 3
design = "designs/spm_map.json"

[files]
synth = "build/spm_map/synth.v"
def = "build/spm_map/final.def"
gds = "build/spm_map/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spm_map.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_map.shift.sdc"]

# PORT BUDGETS, VERSION 2
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.020, 0.380]

[[timing.port]]
name = ["b0_*", "b1_*", "b2_*", "b3_*", "bank_*"]
modes = ["func"]
input_ns = [0.020, 0.530]
output_ns = [-0.020, 0.475]

[[timing.port]]
name = ["xb_hold", "xb_drained"]
modes = ["func"]
input_ns = [0.020, 0.470]
output_ns = [-0.020, 0.415]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.020, 0.455]
output_ns = [-0.020, 0.445]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.020, 0.435]
output_ns = [-0.020, 0.365]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_n", "b0_*", "b1_*", "b2_*", "b3_*", "bank_*", "xb_*", "cfg_*", "fab_*"]
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [-0.020, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["macros/models/fakeram7_64x256.sv"]

# The bench runs the whole design, so the banks' macros need their models here too.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["macros/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["macros/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"

# PORTS READ BY NOTHING
[[allow]]
what = "unread_input"
names = ["fab_ack_tid[7]"]
reason = "bit 7 of an L2 tid tells a REGISTER's tid from a READ's or WRITEBACK's; the acknowledgement's kind (fab_ack_kind) already says which, so the map unit matches the low seven bits alone"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a port of the scan interface, held low in functional mode; the map unit has no test-only logic beyond its scan chains, whose clock gates open on scan_en"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "spm_map_commit"
text = ["default: begin"]
reason = "no input leads to one of the unused state codes"

[[coverage.exclude]]
module = "spm_map_phase"
text = ["default: begin"]
reason = "no input leads to one of the unused state codes"

[[coverage.exclude]]
module = "spm_map_install"
text = ["default: begin"]
reason = "the refusal that enters HALT also clears enable at the same edge, so the unit is back in IDLE before this arm runs, and no input leads to the unused state code"
