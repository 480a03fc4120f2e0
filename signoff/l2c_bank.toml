# ------------------------------------------------------------------------------
# l2c_bank.toml  --  Quedgeley-L2C bank sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/l2c_bank.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# In func the scan ports keep the shift budget of their chain's clock, 45% of
# its period: Quedgeley-L2C specification, section Scan and clock gating.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

# No register implements write data above bit 7, and unlisted bits are ignored
# on write: Quedgeley-L2C interface specification, section Registers.
[[allow]]
what   = "unread_input"
names  = ["pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "register bits 31 to 8 are not implemented and are ignored on write"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Four-phase request and acknowledge between the APB interface (pclk) and the
# register block (clk), each through a two-stage synchronizer: the specification,
# section Clocking and the APB crossing.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_if.apb_req", "u_regs.apb_ack"]
reason = "request and acknowledge levels of the APB handshake, two stages each"

# Address, write flag and write data are held in pclk registers from the
# request's launch until the acknowledge returns; the core reads them only
# when its synchronized request rises.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_if.apb_addr", "u_apb_if.apb_wdata", "u_apb_if.apb_write"]
reason = "held by the APB interface while apb_req is high; sampled by the register block on the synchronized request"

# Read data and error are held in clk registers from the request until the
# acknowledge falls; the APB side reads them only when its synchronized
# acknowledge rises.
[[crossing]]
scheme = "qualified"
from   = ["u_regs.apb_rdata", "u_regs.apb_err"]
reason = "held by the register block while apb_ack is high; sampled by the APB interface on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Hit latency: the workload run fails when an isolated read hit is answered
# later than 7 cycles after acceptance
[[fault]]
name  = "hit_register_stage"
patch = "tests/cases/fault_hit_register_stage.patch"
fails = "bench:run/test=workload"

# Hit throughput: the workload run fails when its read hit stream falls below
# 64 bytes per cycle
[[fault]]
name  = "read_every_other_cycle"
patch = "tests/cases/fault_read_every_other_cycle.patch"
fails = "bench:run/test=workload"

# Fill rate: the workload run fails when fills alone are accepted at more
# than two cycles per line
[[fault]]
name  = "fill_every_third_cycle"
patch = "tests/cases/fault_fill_every_third_cycle.patch"
fails = "bench:run/test=workload"

# WRITE rate: the workload run fails when WRITEs alone are accepted at more
# than two cycles per line
[[fault]]
name  = "write_every_third_cycle"
patch = "tests/cases/fault_write_every_third_cycle.patch"
fails = "bench:run/test=workload"

# Fill and WRITE rate: the workload run fails when fills and WRITEs offered
# together are accepted at more than two cycles per line
[[fault]]
name  = "fill_late_after_write"
patch = "tests/cases/fault_fill_late_after_write.patch"
fails = "bench:run/test=workload"
