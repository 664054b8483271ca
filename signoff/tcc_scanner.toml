# Resync scanner partition
include = "signoff/tcc_scanner.limits.toml"
design = "designs/tcc_scanner.json"

[files]
synth = "build/tcc_scanner/synth/tcc_scanner.v"
def = "build/tcc_scanner/pnr/final.def"
gds = "build/tcc_scanner/pnr/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tcc_scanner.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_scanner.shift.sdc"]

# port budgets, derived in the constraints document
[[timing.port]]
name = ["pay_*"]
modes = ["func"]
input_ns = [0.0, 0.743]

# The scan ports carry data only in shift mode, so they have no function-mode budget.
[[timing.port]]
name = ["rst_n", "pay_*", "rs_*", "ans_*", "cfm_*", "cfg_*", "ev_*"]
modes = ["func"]
input_ns = [0.0, 0.775]
output_ns = [0.0, 0.775]

# The scan ports carry no data in function mode, and take most of the period there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# flow-state register file, with the project's own model
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# the banks' SRAMs, which the testbench simulates around the scanner
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# ports that the specification leaves unused in the scanner
[[allow]]
what = "unread_input"
names = ["pay_sop", "pay_eop"]
reason = "the scanner places payload bytes by their sequence numbers, so the segment marks are not used"
