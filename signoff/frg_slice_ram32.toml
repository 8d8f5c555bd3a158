# ----------------------------------------------------------------------------
# frg_slice_ram32.toml
# Sign-off configuration of the slice's ram32 build
# ----------------------------------------------------------------------------

include = ["signoff/frg_slice_ram32.limits.toml", "signoff/bumps.toml"]
design  = "design_ram32.json"

# The power workload: every facet enabled, or facets 4 to 7 disabled
# (-D workload=workload_half)
[vars]
workload = "workload"

[files]
synth = "build/ram32/synth/frg_slice.v"
def   = "build/ram32/flow/eco/frg_slice.def"
gds   = "build/ram32/flow/eco/frg_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports the function leaves unread
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and at most 24 bits wide, so these bits are ignored by the specification"

# ----------------------------------------------------------------------------
# Rate of the two-lane grade
# ----------------------------------------------------------------------------
# One visibility every 4 cycles on the workload run, beside the limits'
# product of cycles and lanes
[[goal]]
figure = "bench_cycles_per_visibility"
max    = 4.0

# ----------------------------------------------------------------------------
# Power of the logic
# ----------------------------------------------------------------------------
# The slice's power less the SRAMs' own and their 2.5 mW allowance each, at
# most 19.0 mW on the workload, as in the ram64 build, with the whole power
# recorded beside it
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 19.0

[[goal]]
figure = "power_mw"

[[goal]]
figure = "macro_power_mw"

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------
[power]
workload = "test=$workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan ports in function
# ----------------------------------------------------------------------------
# The chains hang off the port registers' scan inputs, so the scan ports keep
# the shift mode's share of the period in function too. Chain 15 is on pclk.
[[timing.port]]
name      = "scan_*[15]"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset ports, each synchronized in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req_q*", "u_facet_table.ack_q*"]
reason = "four-phase request and acknowledge of the register crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.addr_q*", "u_apb.wdata_q*", "u_apb.write_q*", "u_facet_table.rdata_q*", "u_facet_table.error_q*"]
reason = "held while the request or acknowledge is up, sampled only after its synchronizer shows it"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after placement"
