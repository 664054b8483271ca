# Cache bank partition
include = "signoff/tcc_bank.limits.toml"
design = "designs/tcc_bank.json"

[files]
synth = "build/tcc_bank/synth/tcc_bank.v"
def = "build/tcc_bank/pnr/final.def"
gds = "build/tcc_bank/pnr/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tcc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_bank.shift.sdc"]

# port budgets, derived in the constraints document
# The scan ports carry data only in shift mode, so they have no function-mode budget.
[[timing.port]]
name = ["rst_n", "req_replay*", "stop", "fill_*", "rsp_*", "upd_ready", "wbq_*", "rs_*", "ans_*", "ev_*"]
modes = ["func"]
input_ns = [0.0, 0.775]
output_ns = [0.0, 0.775]

# The issue and update inputs carry a minimum delay from the top's side, for
# the tag SRAMs' hold.
[[timing.port]]
name = ["iss_*", "upd_valid", "upd_dir", "upd_confirm", "upd_conn", "upd_rec_seq", "upd_next_hdr", "upd_offset", "upd_ghash", "upd_flags"]
modes = ["func"]
input_ns = [0.05, 0.775]

# The scan ports carry no data in function mode, and take most of the period there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*", "req_replay*", "stop", "fill_*", "rsp_*", "upd_ready", "wbq_*", "rs_*", "ans_*", "ev_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["iss_*", "upd_valid", "upd_dir", "upd_confirm", "upd_conn", "upd_rec_seq", "upd_next_hdr", "upd_offset", "upd_ghash", "upd_flags"]
modes = ["shift"]
input_ns = [0.05, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# the scanner's register file, which the testbench simulates around the bank
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# ports that the specification leaves unused in the bank
[[allow]]
what = "unread_input"
names = ["ans_conn", "upd_conn[0]", "upd_conn[1]", "upd_flags[3]"]
reason = "a bank keeps one resync start outstanding and knows its line, so the answer's connection ID is not needed; upd_conn[1:0] is the bank's own number; update flag bit 3 is reserved"

[[allow]]
what = "constant_output"
names = ["rsp_side[210]", "rsp_side[211]", "rsp_side[212]", "rsp_side[213]", "rsp_side[214]", "rsp_side[215]", "rsp_side[216]", "rsp_side[217]", "rsp_side[218]", "rsp_side[219]", "rsp_side[220]", "rsp_side[221]", "rsp_side[222]", "rsp_side[223]", "rsp_side[224]", "rsp_side[225]", "rsp_side[226]", "rsp_side[227]", "rsp_side[228]", "rsp_side[229]", "rsp_side[230]", "rsp_side[231]", "rsp_side[232]", "rsp_side[233]", "rsp_side[234]", "rsp_side[235]", "rsp_side[236]", "rsp_side[237]", "rsp_side[238]", "rsp_side[239]", "rsp_side[240]", "rsp_side[241]", "rsp_side[242]", "rsp_side[243]", "rsp_side[244]", "rsp_side[245]", "rsp_side[246]", "rsp_side[247]", "rsp_side[248]", "rsp_side[249]", "rsp_side[250]", "rsp_side[251]", "rsp_side[252]", "rsp_side[253]", "rsp_side[254]", "rsp_side[255]"]
reason = "sideband bits 255 to 210 are zero by the specification"
