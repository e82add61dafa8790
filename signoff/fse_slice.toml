# ----------------------------------------------------------------------------
# fse_slice.toml  Sign-off configuration of the slice partition
# ----------------------------------------------------------------------------

include  = "signoff/fse_slice.limits.toml"
design   = "designs/fse_slice.json"
patience = 2

[files]
synth = "build/fse_slice/synth.v"
def   = "build/fse_slice/final.def"
gds   = "build/fse_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fse_slice.sdc"]
vars = { SDC_SCAN_EN_FREE = "0", SDC_NO_DRIVERS = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/fse_slice.sdc"]
vars = { SDC_SCAN_EN_FREE = "0", SDC_NO_DRIVERS = "0" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every slice port is registered on both sides of the top-to-slice link. The
# link's wire and repeaters take at most 60% of the period outside the
# slice, so the slice keeps 40% (296.30 ps at 740.74 ps).
[[timing.port]]
name       = ["*"]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Kit SRAM of the bank words, 12 in the slice
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# TIMEOUT_NS holds 30 bits, since the timeout plus one sweep pass must stay
# below 2^30 ns. The top sends bits 31:30 of a ctl_ write as zero.
[[allow]]
what   = "unread_input"
names  = ["ctl_data[30]", "ctl_data[31]"]
reason = "TIMEOUT_NS holds 30 bits; the link keeps the 32-bit register width for later registers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into 8 chains after placement; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The slice is fed over its M6 supply pins, as the top joins them. Power is
# read over the workload's full-load traffic, which the run marks with two
# figures, so that runs of different length compare.
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
