# ----------------------------------------------------------------------------
# fse_slice_burst.toml  Sign-off configuration of the burst slice
# ----------------------------------------------------------------------------

include  = "signoff/fse_slice_burst.limits.toml"
design   = "$burst_src/designs/fse_slice_burst.json"
patience = 2

# eco/burst/apply.sh makes the patched copy that the design names
[vars]
burst_src = "build/burst/src"

[files]
synth = "build/burst/fse_slice/synth.v"
def   = "build/burst/fse_slice/final.def"
gds   = "build/burst/fse_slice/final.gds"

# The revision keeps the base's outline and every pin, in place and order
[frozen]
start = "build/fse_slice/final.def"
keep  = ["pins", "pin_order", "outline"]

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
# below 2^30 ns, and BURST_GAP_NS as many. The top sends bits 31:30 of a
# ctl_ write as zero.
[[allow]]
what   = "unread_input"
names  = ["ctl_data[30]", "ctl_data[31]"]
reason = "TIMEOUT_NS and BURST_GAP_NS hold 30 bits; the link keeps the 32-bit register width"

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

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The revision's own target: the workload run's rate with bursts enabled.
# Its utilization of the area that the SRAMs leave free is reported, not
# held to a range: the 64% planned for it followed from the base's 59%,
# and the scan chains restitched along the clock tree took their hold
# cells out of both slices, so no cell is added to reach a figure.
[[goal]]
figure = "free_area_utilisation_pct"
value  = "100 * cell_area_um2 / (core_area_um2 - macro_area_um2)"

[[goal]]
figure = "bench_slice_records_per_cycle"
min    = 1.0
