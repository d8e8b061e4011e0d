# Wadena-BPU revision B sign-off, release 1.3 at 1.175 GHz

# The 1.25 GHz layout, timed at the base clock against the base limits. The faults of the own
# checks and the committed views stand in the 1.25 GHz configuration.

include = "signoff/wadena_bpu_b.limits.toml"
design = "build/grade/src/design_1175.json"

[files]
synth = "build/grade/synth/wadena_bpu.v"
def = "build/grade/b/final.def"
gds = "build/grade/b/final.gds"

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
reason = "command and read data words, loaded only under the handshake and held while the other side samples them"
