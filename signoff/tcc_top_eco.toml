# Context cache top, I/O ECO
include = "signoff/tcc_top_eco.limits.toml"
design = "design.json"

[vars]
eco = "build/tcc_top_eco"
func_sdc = "build/tcc_top_eco/constraints/tcc_top.func.sdc"

[files]
synth = "build/tcc_top/synth/tcc_top.v"
def = "$eco/tcc_top/pnr/final.def"
gds = "$eco/tcc_top/pnr/final.gds"

# The ECO starts from the routed base. The link's pins move by design, and timing
# repair may size and buffer data paths, so pins, pin order, placement and the
# netlist are not held.
[frozen]
start = "build/tcc_top/pnr/final.def"
keep = ["ports", "clock_tree", "logic", "outline"]
reason = "the revised chip floorplan moves the context link's pins to the east third of the north edge and tightens the response output delays; the RTL, the clock tree and the outline stay as in the base"

# modes, the function mode with the revised response budget
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcc_top.shift.sdc"]

# share of the top's instances that the ECO may add or move
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_moved) / placed_cells"
max = 12

# hardened partitions, unchanged from the base
[[macro]]
name = "tcc_bank"
lef = "build/tcc_bank/views/tcc_bank.lef"
gds = "build/tcc_bank/pnr/final.gds"
lib = { slow = "build/tcc_bank/views/tcc_bank_slow.lib", fast = "build/tcc_bank/views/tcc_bank_fast.lib", typical = "build/tcc_bank/views/tcc_bank_typical.lib" }

[[macro]]
name = "tcc_scanner"
lef = "build/tcc_scanner/views/tcc_scanner.lef"
gds = "build/tcc_scanner/pnr/final.gds"
lib = { slow = "build/tcc_scanner/views/tcc_scanner_slow.lib", fast = "build/tcc_scanner/views/tcc_scanner_fast.lib", typical = "build/tcc_scanner/views/tcc_scanner_typical.lib" }

# SRAMs inside the partitions, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets in step with the shift clocks"

# register crossing, APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_request*", "u_apb.counter_request*"]
reason = "request toggles of the APB slave, each taken into the core by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_chain*", "u_apb.config_idle*", "u_apb.counter_index*", "u_apb.counter_clear*", "u_apb.counter_pop*", "u_apb.counter_commit*", "u_apb.commit_conn*", "u_apb.commit_record*", "u_apb.commit_position*"]
reason = "held by the APB slave from its request toggle until the acknowledge returns (the commit fields are loaded in the commit write's first cycle, before the toggle, and no access starts before the acknowledge); the core loads them only on a synchronized toggle. An APB reset can clear the toggle and the request fields while the core samples them, for a commit that waits for its bank too; each bit then reads as before or as reset, which gives the request as sent or a request with no clear, pop or commit, and the commit's connection, record and position have no reset"

# register crossing, core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.config_acknowledge*", "u_core_registers.counter_acknowledge*", "core_ready*", "link_up*"]
reason = "acknowledge toggles and status flags of the core, each taken into the APB domain by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.counter_value*", "u_core_registers.counter_valid*"]
reason = "the core writes them only at the edge that toggles the acknowledge (the value and valid flag on a capture, the valid flag low on a request refused in a core reset) and has no reset on them, so they hold from that edge until the next request; the APB slave reads them only after the synchronized acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "tcc_bank/scan_in*" = 0, "tcc_scanner/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched through the partitions after global placement; the partitions' scan inputs, tied low in the RTL and driven by the top's chains in the layout, carry data only in shift mode and are held low in the comparison"

# The scan ports carry no data in function mode, and take most of the period
# there; chain 8 is in the APB domain.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["ctx_in_dir", "ctx_in_conn[2]", "ctx_in_conn[3]", "ctx_in_conn[4]", "ctx_in_conn[5]", "ctx_in_conn[6]", "ctx_in_conn[7]", "ctx_in_conn[8]", "ctx_in_conn[9]", "ctx_in_conn[10]", "ctx_in_conn[11]", "ctx_in_conn[12]", "ctx_in_conn[13]", "ctx_in_conn[14]", "ctx_in_conn[15]", "ctx_in_conn[16]", "ctx_in_conn[17]", "ctx_in_conn[18]", "ctx_in_conn[19]", "ctx_in_conn[20]", "ctx_in_conn[21]", "ctx_in_conn[22]", "ctx_in_conn[23]"]
reason = "a fill finds its line by the returned line number and its bank by conn[1:0], so the rest of the returned context name is not needed"

# The bank's sideband bits 255 to 210 are constant zero, so its timing view
# gives them no clock and they look asynchronous at the top.
[[crossing]]
scheme = "static"
from = ["u_bank*.rsp_side[210]", "u_bank*.rsp_side[211]", "u_bank*.rsp_side[212]", "u_bank*.rsp_side[213]", "u_bank*.rsp_side[214]", "u_bank*.rsp_side[215]", "u_bank*.rsp_side[216]", "u_bank*.rsp_side[217]", "u_bank*.rsp_side[218]", "u_bank*.rsp_side[219]", "u_bank*.rsp_side[220]", "u_bank*.rsp_side[221]", "u_bank*.rsp_side[222]", "u_bank*.rsp_side[223]", "u_bank*.rsp_side[224]", "u_bank*.rsp_side[225]", "u_bank*.rsp_side[226]", "u_bank*.rsp_side[227]", "u_bank*.rsp_side[228]", "u_bank*.rsp_side[229]", "u_bank*.rsp_side[230]", "u_bank*.rsp_side[231]", "u_bank*.rsp_side[232]", "u_bank*.rsp_side[233]", "u_bank*.rsp_side[234]", "u_bank*.rsp_side[235]", "u_bank*.rsp_side[236]", "u_bank*.rsp_side[237]", "u_bank*.rsp_side[238]", "u_bank*.rsp_side[239]", "u_bank*.rsp_side[240]", "u_bank*.rsp_side[241]", "u_bank*.rsp_side[242]", "u_bank*.rsp_side[243]", "u_bank*.rsp_side[244]", "u_bank*.rsp_side[245]", "u_bank*.rsp_side[246]", "u_bank*.rsp_side[247]", "u_bank*.rsp_side[248]", "u_bank*.rsp_side[249]", "u_bank*.rsp_side[250]", "u_bank*.rsp_side[251]", "u_bank*.rsp_side[252]", "u_bank*.rsp_side[253]", "u_bank*.rsp_side[254]", "u_bank*.rsp_side[255]"]
reason = "constant zero outputs of the bank partition"
