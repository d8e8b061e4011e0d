# Wadena-BPU revision B sign-off, release 1.1 counter freeze

include = "signoff/wadena_bpu_b.limits.toml"
design = "build/freeze/src/design.json"

[files]
synth = "build/freeze/synth/wadena_bpu.v"
def = "build/freeze/b/final.def"
gds = "build/freeze/b/final.gds"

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

# released layout
[frozen]
start = "build/b/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.count_freeze$_SDFF_PP0_"]
reason = "the freeze bit's register is the one new flop, and it joins the control register's gated clock"

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the ECO stitches the freeze bit"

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

# ECO goals
# The patched netlist makes the change with 11 cells: the new register, the logic that it
# reaches and the gate at its input. The ECO may add twice that.
[[goal]]
figure = "cells_added"
max = 22

# Every released cell stays where it is.
[[goal]]
figure = "cells_moved"
max = 0

# The ECO takes out fill alone.
[[goal]]
figure = "cells_removed"
max = 0

# The 33 nets whose pins the ECO changes are routed again, and at most three neighbours that the
# router moves to make room for them (none in revision A, a clock leaf net in revision B).
[[goal]]
figure = "nets_rerouted"
max = 36

# The ECO may cost setup at most 5 ps against release 1.0's sign-off (34.6 ps).
[[goal]]
figure = "setup_slack_ns"
min = 0.029625

# The ECO may cost hold at most 5 ps against release 1.0's sign-off (4.9 ps), and
# never below zero.
[[goal]]
figure = "hold_slack_ns"
min = 0.0

# ECO with one counter's enable gate left out
[[fault]]
patch = "tests/cases/faults/freeze_enable_left_out.patch"
build = "make -o build/b/final.odb -o build/b/final.v -o build/b/final.def -o build/freeze/synth/wadena_bpu.v build/freeze/b/final.def"
fails = "equiv"
needs = ["build/b/final.odb", "build/b/final.v", "build/b/final.def", "build/freeze/synth/wadena_bpu.v"]

# hand-off views of the ECO layout
[[rebuilt]]
committed = "views/wadena_bpu_b_freeze_ss.lib"
built = "build/freeze/b/views/wadena_bpu_b_freeze_ss.lib"

[[rebuilt]]
committed = "views/wadena_bpu_b_freeze_tt.lib"
built = "build/freeze/b/views/wadena_bpu_b_freeze_tt.lib"

[[rebuilt]]
committed = "views/wadena_bpu_b_freeze_ff.lib"
built = "build/freeze/b/views/wadena_bpu_b_freeze_ff.lib"

[[rebuilt]]
committed = "views/wadena_bpu_b_freeze_scan_chains.txt"
built = "build/freeze/b/views/wadena_bpu_b_freeze_scan_chains.txt"
