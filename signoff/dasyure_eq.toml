include = "signoff/dasyure_eq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dasyure_eq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dasyure_eq/base/6_final.odb"
gds = "build/flow/results/asap7/dasyure_eq/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dasyure_eq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dasyure_eq.sdc"]

# SCAN PORT BUDGETS
# The tester drives scan_in and samples scan_out at 30% of the shift period
# each way, which leaves the chain ends 7 ns for their buffers and wires.
[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 3.0]

# In functional mode the chain ports carry no data, but the chains still join
# them to registers. They keep the same 30% of their clock's period.
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_pct = [0, 30]

# FUNCTIONAL PORTS IN SHIFT MODE
# While shifting, the functional ports keep their functional budgets.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the flops after floorplan and are stitched into 12 chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_11"]
reason = "lockup latch on clk ahead of the clk_reg flops at the end of chain 11"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous assertion at the pins, released through two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "the resets stay free while shifting and reach only their synchronizers, which are not scanned"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.ack_level", "u_rst_register.rst"]
reason = "register handshake levels in each direction, and the register reset brought onto clk for the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write", "u_reg_port.addr", "u_reg_port.wdata", "u_reg_port.read_hold"]
reason = "command fields and read data stay still while the synchronized request or acknowledge level is high"

# POWER
[power]
mode = "func"
