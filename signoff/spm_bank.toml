include = "signoff/spm_bank.limits.toml"
patience = 3
design = "designs/spm_bank.json"

[files]
synth = "build/spm_bank/synth.v"
def = "build/spm_bank/final.def"
gds = "build/spm_bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_bank.shift.sdc"]

# PORT BUDGETS, VERSION 2
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.020, 0.400]

[[timing.port]]
name = ["xb_*"]
modes = ["func"]
input_ns = [0.020, 0.440]
output_ns = [-0.020, 0.520]

[[timing.port]]
name = ["mu_*"]
modes = ["func"]
input_ns = [0.020, 0.530]
output_ns = [-0.020, 0.475]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.020, 0.540]
output_ns = [-0.020, 0.500]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_n", "xb_*", "mu_*", "fb_*"]
modes = ["shift"]
input_ns = [0.020, 3.0]
output_ns = [-0.020, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# MACROS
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

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["macros/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "spm_bank_command"
text = ["if (command_grant) begin"]
reason = "during the clearing sweep no lookup, fill, core request or write half can reach the bank, because the top grants the bank no credit before the sweep ends, so the sweep's command always takes the slot"

[[coverage.exclude]]
module = "spm_bank_command"
text = ["default: state <= IDLE;"]
reason = "the map unit sends only the probe, install, retire and phase codes"

[[coverage.exclude]]
module = "spm_bank_command"
text = ["if (!finish)"]
reason = "the map unit installs one page at a time and only after its probe of the same set in this bank found a free way, and nothing else fills a way, so the set is never full here"

# PORTS READ BY NOTHING
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a port of the scan interface, held low in functional mode; the bank has no test-only logic beyond its scan chains, whose clock gates open on scan_en"
