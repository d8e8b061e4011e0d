# Wadena-BPU revision A sign-off, release 1.3 at 1.25 GHz

include = "signoff/wadena_bpu_a_1250.limits.toml"
design = "build/grade/src/design.json"

[files]
synth = "build/grade/synth/wadena_bpu.v"
def = "build/grade/a/final.def"
gds = "build/grade/a/final.gds"

[[mode]]
name = "func"
sdc = ["grade/wadena_bpu_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/wadena_bpu_1250_shift.sdc"]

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
reason = "command and read data words, loaded only under the handshake and held while the other side samples them"

# Faults in the grade's own checks
# Each command names its built inputs with -o, so that make takes them as they stand.

# area budget of the grade's netlist
[[fault]]
name = "netlist_over_area_budget"
build = "sed -i 's/^area_um2 .*/area_um2 15100.0/' build/grade/synth/summary.txt"
command = "make -o build/grade/synth/wadena_bpu.v -o build/synth/wadena_bpu.v grade-area"
says = "FAIL the new netlist is over its area budget"
needs = ["build/grade/synth/summary.txt", "build/synth/summary.txt"]

# grade views against release 1.0's pin list
[[fault]]
name = "grade_pin_moved"
build = "sed -i '3s/,M5,/,M5,1/' build/grade/a/views/wadena_bpu_a_1250_pins.csv"
command = "make -o build/grade/a/final.odb -o build/grade/a/final.def -o build/grade/a/final.spef -o build/grade/a/final.v -o build/grade/a/final.gds GRADE=1250 views-check-grade REVS=a"
says = "FAIL the pin list of revision a differs from release 1.0's"
needs = ["build/grade/a/views", "build/grade/a/final.odb", "build/grade/a/final.def", "build/grade/a/final.spef", "build/grade/a/final.v", "build/grade/a/final.gds"]

# clock tree figures, with the skew and insertion bounds lifted so that the check judges the planted slew
[[fault]]
name = "clock_slew_over_limit"
build = "sed -i 's/^register_clock_slew_max_ps .*/register_clock_slew_max_ps 99.0/' build/grade/a/reports/clock_SS.txt"
command = "python3 scripts/check_clock.py --reports build/grade/a/reports --name wadena_bpu_a_1250 --skew-ps 1000 --insertion-ps SS=1000,TT=1000,FF=1000 --slew-ps 60"
says = "clock slew at SS 99.0 ps is over 60.0 ps"
needs = ["build/grade/a/reports/clock_SS.txt", "build/grade/a/reports/clock_TT.txt", "build/grade/a/reports/clock_FF.txt"]

# clock check as make runs it: a planted insertion over its target must fail
[[fault]]
name = "clock_insertion_over_target"
build = "sed -i 's/^clk_insertion_mean_ps .*/clk_insertion_mean_ps 204.3/' build/grade/a/reports/clock_SS.txt"
command = "make -o build/grade/a/reports/clock_SS.txt -o build/grade/a/reports/clock_TT.txt -o build/grade/a/reports/clock_FF.txt GRADE=1250 check-clock-a"
says = "FAIL wadena_bpu_a_1250 clk mean insertion at SS 204.3 ps is not under 200.0 ps"
needs = ["build/grade/a/reports/clock_SS.txt", "build/grade/a/reports/clock_TT.txt", "build/grade/a/reports/clock_FF.txt"]

# committed hand-off views of the grade
[[rebuilt]]
committed = "views/wadena_bpu_a_1250_ss.lib"
built = "build/grade/a/views/wadena_bpu_a_1250_ss.lib"

[[rebuilt]]
committed = "views/wadena_bpu_a_1250_tt.lib"
built = "build/grade/a/views/wadena_bpu_a_1250_tt.lib"

[[rebuilt]]
committed = "views/wadena_bpu_a_1250_ff.lib"
built = "build/grade/a/views/wadena_bpu_a_1250_ff.lib"

[[rebuilt]]
committed = "views/wadena_bpu_a_1250_scan_chains.txt"
built = "build/grade/a/views/wadena_bpu_a_1250_scan_chains.txt"
