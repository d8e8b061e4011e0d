# Wadena-BPU revision A sign-off

include = "signoff/wadena_bpu_a.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wadena_bpu.v"
def = "build/a/final.def"
gds = "build/a/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wadena_bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wadena_bpu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# byte offset within a fetch block
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "upd_addr[0]", "upd_addr[1]", "upd_addr[2]", "upd_addr[3]", "upd_addr[4]"]
reason = "a fetch block is 32-byte aligned, so address bits 4 to 0 carry nothing the predictor uses"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside, synchronized to clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register port reset from outside, synchronized to reg_clk"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_flag", "u_regs.ack_flag"]
reason = "request and acknowledge flags of the register port, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_regport.command_write", "u_regport.command_addr", "u_regport.command_wdata", "u_regs.read_data_hold"]
reason = "command and read data words, loaded only under the handshake. In this release a core reset after the core acknowledged a read and before reg_ack lets the core load the read data word again while the port may sample it, which release 1.3 fixes"

# Faults in the own checks
# Each command names its built inputs with -o, so that make takes them as they stand and never
# rebuilds the layout in the copy, which holds only the large files under needs.

# pin comparison
[[fault]]
name = "kept_pin_moved"
build = "python3 tests/cases/damage_def.py build/a/final.def --move-pin rsp_valid 96 0"
command = "make -o build/a/final.odb -o build/b/final.odb check-pins"
says = "FAIL kept pins equal"
needs = ["build/a/final.def", "build/b/final.def"]

# floorplan check
[[fault]]
name = "table_macro_turned"
build = "python3 tests/cases/damage_def.py build/a/5_place.def --turn g_table[0].u_table.u_regfile_high.u_macro W"
command = "make -o build/a/5_place.odb -o build/b/5_place.odb check-floorplan"
says = "FAIL revision A macro orientations"
needs = ["build/a/5_place.def", "build/b/5_place.def"]

# scan shift
[[fault]]
name = "scan_chains_swapped"
patch = "tests/cases/faults/scan_outputs_swapped.patch"
command = "make -o build/a/final.odb CHECK_STAGE=final CHECK_THREADS=1 scan-shift-a"
says = "starts at scan_in[4], not at scan_in[3]"
needs = ["build/a/final.odb", "build/checks/cells/asap7_cells.v"]

# four-state check
[[fault]]
name = "clear_row_unreset"
patch = "tests/cases/faults/clear_row_unreset.patch"
command = "make -o build/synth/wadena_bpu.v CHECK_THREADS=1 four-state"
says = "req_ready x upd_ready x"
needs = ["build/synth/wadena_bpu.v", "build/checks/cells/asap7_cells.v"]

# clock check with the skew row listed: a planted insertion over its target must still fail
[[fault]]
name = "clock_insertion_over_target"
build = "sed -i 's/^clk_insertion_mean_ps .*/clk_insertion_mean_ps 204.3/' build/a/reports/clock_SS.txt"
command = "make -o build/a/reports/clock_SS.txt -o build/a/reports/clock_TT.txt -o build/a/reports/clock_FF.txt check-clock-a"
says = "FAIL wadena_bpu_a clk mean insertion at SS 204.3 ps is not under 200.0 ps"
needs = ["build/a/reports/clock_SS.txt", "build/a/reports/clock_TT.txt", "build/a/reports/clock_FF.txt"]

# committed hand-off views
[[rebuilt]]
committed = "views/wadena_bpu_a.lef"
built = "build/a/views/wadena_bpu_a.lef"

[[rebuilt]]
committed = "views/wadena_bpu_a_ss.lib"
built = "build/a/views/wadena_bpu_a_ss.lib"

[[rebuilt]]
committed = "views/wadena_bpu_a_tt.lib"
built = "build/a/views/wadena_bpu_a_tt.lib"

[[rebuilt]]
committed = "views/wadena_bpu_a_ff.lib"
built = "build/a/views/wadena_bpu_a_ff.lib"

[[rebuilt]]
committed = "views/wadena_bpu_a_pins.csv"
built = "build/a/views/wadena_bpu_a_pins.csv"

[[rebuilt]]
committed = "views/wadena_bpu_a_scan_chains.txt"
built = "build/a/views/wadena_bpu_a_scan_chains.txt"
