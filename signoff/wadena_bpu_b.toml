# Wadena-BPU revision B sign-off

include = "signoff/wadena_bpu_b.limits.toml"
design = "design.json"

[files]
synth = "build/synth/wadena_bpu.v"
def = "build/b/final.def"
gds = "build/b/final.gds"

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
build = "python3 tests/cases/damage_def.py build/b/final.def --move-pin upd_valid 96 0"
command = "make -o build/a/final.odb -o build/b/final.odb check-pins"
says = "FAIL kept pins equal"
needs = ["build/a/final.def", "build/b/final.def"]

# floorplan check
[[fault]]
name = "north_pin_in_keepout"
build = "python3 tests/cases/damage_def.py build/b/5_place.def --move-pin req_valid -9984 0"
command = "make -o build/a/5_place.odb -o build/b/5_place.odb check-floorplan"
says = "FAIL revision B north and south keep-out"
needs = ["build/a/5_place.def", "build/b/5_place.def"]

# scan shift
[[fault]]
name = "clock_gate_closed_in_shift"
patch = "tests/cases/faults/clock_gate_test_low.patch"
command = "make -o build/b/final.odb CHECK_STAGE=final CHECK_THREADS=1 scan-shift-b"
says = "SCAN-SHIFT FAIL"
needs = ["build/b/final.odb", "build/checks/cells/asap7_cells.v"]

# four-state check
[[fault]]
name = "reg_ack_unreset"
patch = "tests/cases/faults/reg_ack_unreset.patch"
command = "make -o build/synth/wadena_bpu.v CHECK_THREADS=1 four-state"
says = "reg_ack x"
needs = ["build/synth/wadena_bpu.v", "build/checks/cells/asap7_cells.v"]

# committed hand-off views
[[rebuilt]]
committed = "views/wadena_bpu_b.lef"
built = "build/b/views/wadena_bpu_b.lef"

[[rebuilt]]
committed = "views/wadena_bpu_b_ss.lib"
built = "build/b/views/wadena_bpu_b_ss.lib"

[[rebuilt]]
committed = "views/wadena_bpu_b_tt.lib"
built = "build/b/views/wadena_bpu_b_tt.lib"

[[rebuilt]]
committed = "views/wadena_bpu_b_ff.lib"
built = "build/b/views/wadena_bpu_b_ff.lib"

[[rebuilt]]
committed = "views/wadena_bpu_b_pins.csv"
built = "build/b/views/wadena_bpu_b_pins.csv"

[[rebuilt]]
committed = "views/wadena_bpu_b_scan_chains.txt"
built = "build/b/views/wadena_bpu_b_scan_chains.txt"
