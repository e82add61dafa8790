# ----------------------------------------------------------------------------
# fse_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include  = "signoff/fse_top.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/fse_top/synth.v"
def   = "build/fse_top/final.def"
gds   = "build/fse_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fse_top.sdc"]
vars = { SDC_SCAN_EN_FREE = "0", SDC_NO_DRIVERS = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/fse_top.sdc"]
vars = { SDC_SCAN_EN_FREE = "0", SDC_NO_DRIVERS = "0" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Kit SRAM of the vector buffer, 3 at the top and 12 in each slice
[[macro]]
name = "fakeram_256x128"

# Hardened slice partition, u_slice0 to u_slice3, from its own level's build
[[macro]]
name = "fse_slice"
lef  = "build/fse_slice/views/fse_slice.lef"
gds  = "build/fse_slice/final.gds"
lib  = { slow = "build/fse_slice/views/fse_slice_ss.lib", typical = "build/fse_slice/views/fse_slice_tt.lib", fast = "build/fse_slice/views/fse_slice_ff.lib" }

# ----------------------------------------------------------------------------
# Register-port crossing
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_front.request_q"]
reason = "the registered request enters u_cfg_regs.u_request_sync, two stages on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_regs.ack_q"]
reason = "the acknowledge enters u_cfg_front.u_ack_sync, two stages on cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_front.hold_write_q", "u_cfg_front.hold_addr_q", "u_cfg_front.hold_wdata_q"]
reason = "held from the request's rise until the acknowledge; clk copies them only when the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_regs.read_data_q"]
reason = "held while the acknowledge is high; cfg_clk copies it only on the synchronized acknowledge's rise"

# Shift holds rst_n inactive by case analysis, so it makes no crossing there
# and needs no entry of its own.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset asserts asynchronously and reaches only the reset synchronizers on clk and cfg_clk"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into the top's 12 chains after placement; the top's scan_out bits are tied low in the RTL"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump feed points (power.sources) are added here once the top's M8 and M9
# grid exists, from the bump pattern that its script places. Until then the
# drop is taken over the grid's own pins.
[power]
workload = "test=workload"
