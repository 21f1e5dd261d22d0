include = "signoff/spm_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/spm_top/synth.v"
def = "build/spm_top/final.def"
gds = "build/spm_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/spm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spm_top.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["ctrl_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# PARTITIONS
[[macro]]
name = "spm_bank"
lef = "build/spm_bank/spm_bank.lef"
gds = "build/spm_bank/final.gds"
lib = { slow = "build/spm_bank/spm_bank_slow.lib", typical = "build/spm_bank/spm_bank_typical.lib", fast = "build/spm_bank/spm_bank_fast.lib" }

[[macro]]
name = "spm_map"
lef = "build/spm_map/spm_map.lef"
gds = "build/spm_map/final.gds"
lib = { slow = "build/spm_map/spm_map_slow.lib", typical = "build/spm_map/spm_map_typical.lib", fast = "build/spm_map/spm_map_fast.lib" }

# MACROS INSIDE THE PARTITIONS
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

# POWER
# Feed points every 50 um on each rail over the first estimate of the die (1,034.64 x 449.82 um).
# They are an estimate until the power grid fixes the M9 strap positions, onto which they then move.
[power]
sources.VDD = [
  ["M9", 25, 25], ["M9", 25, 75], ["M9", 25, 125], ["M9", 25, 175], ["M9", 25, 225], ["M9", 25, 275], ["M9", 25, 325], ["M9", 25, 375], ["M9", 25, 425],
  ["M9", 75, 25], ["M9", 75, 75], ["M9", 75, 125], ["M9", 75, 175], ["M9", 75, 225], ["M9", 75, 275], ["M9", 75, 325], ["M9", 75, 375], ["M9", 75, 425],
  ["M9", 125, 25], ["M9", 125, 75], ["M9", 125, 125], ["M9", 125, 175], ["M9", 125, 225], ["M9", 125, 275], ["M9", 125, 325], ["M9", 125, 375], ["M9", 125, 425],
  ["M9", 175, 25], ["M9", 175, 75], ["M9", 175, 125], ["M9", 175, 175], ["M9", 175, 225], ["M9", 175, 275], ["M9", 175, 325], ["M9", 175, 375], ["M9", 175, 425],
  ["M9", 225, 25], ["M9", 225, 75], ["M9", 225, 125], ["M9", 225, 175], ["M9", 225, 225], ["M9", 225, 275], ["M9", 225, 325], ["M9", 225, 375], ["M9", 225, 425],
  ["M9", 275, 25], ["M9", 275, 75], ["M9", 275, 125], ["M9", 275, 175], ["M9", 275, 225], ["M9", 275, 275], ["M9", 275, 325], ["M9", 275, 375], ["M9", 275, 425],
  ["M9", 325, 25], ["M9", 325, 75], ["M9", 325, 125], ["M9", 325, 175], ["M9", 325, 225], ["M9", 325, 275], ["M9", 325, 325], ["M9", 325, 375], ["M9", 325, 425],
  ["M9", 375, 25], ["M9", 375, 75], ["M9", 375, 125], ["M9", 375, 175], ["M9", 375, 225], ["M9", 375, 275], ["M9", 375, 325], ["M9", 375, 375], ["M9", 375, 425],
  ["M9", 425, 25], ["M9", 425, 75], ["M9", 425, 125], ["M9", 425, 175], ["M9", 425, 225], ["M9", 425, 275], ["M9", 425, 325], ["M9", 425, 375], ["M9", 425, 425],
  ["M9", 475, 25], ["M9", 475, 75], ["M9", 475, 125], ["M9", 475, 175], ["M9", 475, 225], ["M9", 475, 275], ["M9", 475, 325], ["M9", 475, 375], ["M9", 475, 425],
  ["M9", 525, 25], ["M9", 525, 75], ["M9", 525, 125], ["M9", 525, 175], ["M9", 525, 225], ["M9", 525, 275], ["M9", 525, 325], ["M9", 525, 375], ["M9", 525, 425],
  ["M9", 575, 25], ["M9", 575, 75], ["M9", 575, 125], ["M9", 575, 175], ["M9", 575, 225], ["M9", 575, 275], ["M9", 575, 325], ["M9", 575, 375], ["M9", 575, 425],
  ["M9", 625, 25], ["M9", 625, 75], ["M9", 625, 125], ["M9", 625, 175], ["M9", 625, 225], ["M9", 625, 275], ["M9", 625, 325], ["M9", 625, 375], ["M9", 625, 425],
  ["M9", 675, 25], ["M9", 675, 75], ["M9", 675, 125], ["M9", 675, 175], ["M9", 675, 225], ["M9", 675, 275], ["M9", 675, 325], ["M9", 675, 375], ["M9", 675, 425],
  ["M9", 725, 25], ["M9", 725, 75], ["M9", 725, 125], ["M9", 725, 175], ["M9", 725, 225], ["M9", 725, 275], ["M9", 725, 325], ["M9", 725, 375], ["M9", 725, 425],
  ["M9", 775, 25], ["M9", 775, 75], ["M9", 775, 125], ["M9", 775, 175], ["M9", 775, 225], ["M9", 775, 275], ["M9", 775, 325], ["M9", 775, 375], ["M9", 775, 425],
  ["M9", 825, 25], ["M9", 825, 75], ["M9", 825, 125], ["M9", 825, 175], ["M9", 825, 225], ["M9", 825, 275], ["M9", 825, 325], ["M9", 825, 375], ["M9", 825, 425],
  ["M9", 875, 25], ["M9", 875, 75], ["M9", 875, 125], ["M9", 875, 175], ["M9", 875, 225], ["M9", 875, 275], ["M9", 875, 325], ["M9", 875, 375], ["M9", 875, 425],
  ["M9", 925, 25], ["M9", 925, 75], ["M9", 925, 125], ["M9", 925, 175], ["M9", 925, 225], ["M9", 925, 275], ["M9", 925, 325], ["M9", 925, 375], ["M9", 925, 425],
  ["M9", 975, 25], ["M9", 975, 75], ["M9", 975, 125], ["M9", 975, 175], ["M9", 975, 225], ["M9", 975, 275], ["M9", 975, 325], ["M9", 975, 375], ["M9", 975, 425],
  ["M9", 1025, 25], ["M9", 1025, 75], ["M9", 1025, 125], ["M9", 1025, 175], ["M9", 1025, 225], ["M9", 1025, 275], ["M9", 1025, 325], ["M9", 1025, 375], ["M9", 1025, 425],
]
sources.VSS = [
  ["M9", 50, 25], ["M9", 50, 75], ["M9", 50, 125], ["M9", 50, 175], ["M9", 50, 225], ["M9", 50, 275], ["M9", 50, 325], ["M9", 50, 375], ["M9", 50, 425],
  ["M9", 100, 25], ["M9", 100, 75], ["M9", 100, 125], ["M9", 100, 175], ["M9", 100, 225], ["M9", 100, 275], ["M9", 100, 325], ["M9", 100, 375], ["M9", 100, 425],
  ["M9", 150, 25], ["M9", 150, 75], ["M9", 150, 125], ["M9", 150, 175], ["M9", 150, 225], ["M9", 150, 275], ["M9", 150, 325], ["M9", 150, 375], ["M9", 150, 425],
  ["M9", 200, 25], ["M9", 200, 75], ["M9", 200, 125], ["M9", 200, 175], ["M9", 200, 225], ["M9", 200, 275], ["M9", 200, 325], ["M9", 200, 375], ["M9", 200, 425],
  ["M9", 250, 25], ["M9", 250, 75], ["M9", 250, 125], ["M9", 250, 175], ["M9", 250, 225], ["M9", 250, 275], ["M9", 250, 325], ["M9", 250, 375], ["M9", 250, 425],
  ["M9", 300, 25], ["M9", 300, 75], ["M9", 300, 125], ["M9", 300, 175], ["M9", 300, 225], ["M9", 300, 275], ["M9", 300, 325], ["M9", 300, 375], ["M9", 300, 425],
  ["M9", 350, 25], ["M9", 350, 75], ["M9", 350, 125], ["M9", 350, 175], ["M9", 350, 225], ["M9", 350, 275], ["M9", 350, 325], ["M9", 350, 375], ["M9", 350, 425],
  ["M9", 400, 25], ["M9", 400, 75], ["M9", 400, 125], ["M9", 400, 175], ["M9", 400, 225], ["M9", 400, 275], ["M9", 400, 325], ["M9", 400, 375], ["M9", 400, 425],
  ["M9", 450, 25], ["M9", 450, 75], ["M9", 450, 125], ["M9", 450, 175], ["M9", 450, 225], ["M9", 450, 275], ["M9", 450, 325], ["M9", 450, 375], ["M9", 450, 425],
  ["M9", 500, 25], ["M9", 500, 75], ["M9", 500, 125], ["M9", 500, 175], ["M9", 500, 225], ["M9", 500, 275], ["M9", 500, 325], ["M9", 500, 375], ["M9", 500, 425],
  ["M9", 550, 25], ["M9", 550, 75], ["M9", 550, 125], ["M9", 550, 175], ["M9", 550, 225], ["M9", 550, 275], ["M9", 550, 325], ["M9", 550, 375], ["M9", 550, 425],
  ["M9", 600, 25], ["M9", 600, 75], ["M9", 600, 125], ["M9", 600, 175], ["M9", 600, 225], ["M9", 600, 275], ["M9", 600, 325], ["M9", 600, 375], ["M9", 600, 425],
  ["M9", 650, 25], ["M9", 650, 75], ["M9", 650, 125], ["M9", 650, 175], ["M9", 650, 225], ["M9", 650, 275], ["M9", 650, 325], ["M9", 650, 375], ["M9", 650, 425],
  ["M9", 700, 25], ["M9", 700, 75], ["M9", 700, 125], ["M9", 700, 175], ["M9", 700, 225], ["M9", 700, 275], ["M9", 700, 325], ["M9", 700, 375], ["M9", 700, 425],
  ["M9", 750, 25], ["M9", 750, 75], ["M9", 750, 125], ["M9", 750, 175], ["M9", 750, 225], ["M9", 750, 275], ["M9", 750, 325], ["M9", 750, 375], ["M9", 750, 425],
  ["M9", 800, 25], ["M9", 800, 75], ["M9", 800, 125], ["M9", 800, 175], ["M9", 800, 225], ["M9", 800, 275], ["M9", 800, 325], ["M9", 800, 375], ["M9", 800, 425],
  ["M9", 850, 25], ["M9", 850, 75], ["M9", 850, 125], ["M9", 850, 175], ["M9", 850, 225], ["M9", 850, 275], ["M9", 850, 325], ["M9", 850, 375], ["M9", 850, 425],
  ["M9", 900, 25], ["M9", 900, 75], ["M9", 900, 125], ["M9", 900, 175], ["M9", 900, 225], ["M9", 900, 275], ["M9", 900, 325], ["M9", 900, 375], ["M9", 900, 425],
  ["M9", 950, 25], ["M9", 950, 75], ["M9", 950, 125], ["M9", 950, 175], ["M9", 950, 225], ["M9", 950, 275], ["M9", 950, 325], ["M9", 950, 375], ["M9", 950, 425],
  ["M9", 1000, 25], ["M9", 1000, 75], ["M9", 1000, 125], ["M9", 1000, 175], ["M9", 1000, 225], ["M9", 1000, 275], ["M9", 1000, 325], ["M9", 1000, 375], ["M9", 1000, 425],
]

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
