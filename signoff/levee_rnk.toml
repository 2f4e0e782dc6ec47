include = "signoff/levee_rnk.limits.toml"
design = "design.json"

[files]
synth = "build/levee_rnk/synth.v"
def = "build/levee_rnk/final.def"
gds = "build/levee_rnk/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "rr_rst_n", "u_rst_core.rst_q2", "u_rst_ring.rst_q2"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in each domain that it reaches"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_rst_tap_core.*"]
modes = ["func", "mbist"]
reason = "the TAP reset reaches the core only through its own reset synchronizer, which aborts a running memory test"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
modes = ["func", "mbist"]
reason = "IEEE 1149.1 needs the TAP cleared with tck stopped, and trst_n is released with tms high, where the next state of each TAP flop equals its reset value"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_regs.ack_q"]
reason = "ring request and acknowledge toggles each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start", "u_mbist.ack_q"]
reason = "memory-test start and acknowledge toggles each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.running", "u_mbist.done_q", "u_core.u_fs_e0.fail_q", "u_core.u_fs_e1.fail_q", "u_core.u_fs_o0.fail_q", "u_core.u_fs_o1.fail_q", "u_core.u_lv_e0.fail_q", "u_core.u_lv_e1.fail_q", "u_core.u_lv_o0.fail_q", "u_core.u_lv_o1.fail_q", "u_core.g_bank_e[*].u_bank.fail_q", "u_core.g_bank_o[*].u_bank.fail_q"]
reason = "memory-test status bits into bit-wise synchronizers in the test port, read only once done is set, which rises after the last fail update"

[[crossing]]
scheme = "qualified"
from = ["u_ring.address", "u_ring.write", "u_ring.wdata"]
reason = "request fields held by the ring stop from the request toggle until the acknowledge returns, and used by the core after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_rdata", "u_regs.ring_error"]
reason = "reply loaded with the acknowledge toggle and held until the next access, and taken by the ring stop after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_tap.start_select"]
reason = "macro select loaded before the start toggle and held until the next start, and read by the memory test after the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["rst_n", "rr_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "in test mode every reset follows its pin, so the tester drives the resets as static inputs with tck stopped"

# POWER
# Bumps sit on a 50 um grid from (25, 25), VDD and VSS alternating. Each bump feeds the M9 strap of its
# net that runs under its 16 um pad, at points 2 um apart along the strap. The coordinates follow the
# mesh that flow/pdn.tcl draws for the current outline and must be redrawn if the outline changes.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 22.6, 23.0], ["M9", 22.6, 25.0], ["M9", 22.6, 27.0], ["M9", 22.6, 29.0], ["M9", 22.6, 31.0],   # bump (25, 25)
  ["M9", 122.6, 23.0], ["M9", 122.6, 25.0], ["M9", 122.6, 27.0], ["M9", 122.6, 29.0], ["M9", 122.6, 31.0],   # bump (125, 25)
  ["M9", 72.6, 69.0], ["M9", 72.6, 71.0], ["M9", 72.6, 73.0], ["M9", 72.6, 75.0], ["M9", 72.6, 77.0], ["M9", 72.6, 79.0], ["M9", 72.6, 81.0],   # bump (75, 75)
  ["M9", 172.6, 69.0], ["M9", 172.6, 71.0], ["M9", 172.6, 73.0], ["M9", 172.6, 75.0], ["M9", 172.6, 77.0], ["M9", 172.6, 79.0], ["M9", 172.6, 81.0],   # bump (175, 75)
  ["M9", 22.6, 119.0], ["M9", 22.6, 121.0], ["M9", 22.6, 123.0], ["M9", 22.6, 125.0], ["M9", 22.6, 127.0], ["M9", 22.6, 129.0], ["M9", 22.6, 131.0],   # bump (25, 125)
  ["M9", 122.6, 119.0], ["M9", 122.6, 121.0], ["M9", 122.6, 123.0], ["M9", 122.6, 125.0], ["M9", 122.6, 127.0], ["M9", 122.6, 129.0], ["M9", 122.6, 131.0],   # bump (125, 125)
]
sources.VSS = [
  ["M9", 77.4, 27.0], ["M9", 77.4, 29.0], ["M9", 77.4, 31.0],   # bump (75, 25)
  ["M9", 177.4, 27.0], ["M9", 177.4, 29.0], ["M9", 177.4, 31.0],   # bump (175, 25)
  ["M9", 27.4, 69.0], ["M9", 27.4, 71.0], ["M9", 27.4, 73.0], ["M9", 27.4, 75.0], ["M9", 27.4, 77.0], ["M9", 27.4, 79.0], ["M9", 27.4, 81.0],   # bump (25, 75)
  ["M9", 127.4, 69.0], ["M9", 127.4, 71.0], ["M9", 127.4, 73.0], ["M9", 127.4, 75.0], ["M9", 127.4, 77.0], ["M9", 127.4, 79.0], ["M9", 127.4, 81.0],   # bump (125, 75)
  ["M9", 77.4, 119.0], ["M9", 77.4, 121.0], ["M9", 77.4, 123.0], ["M9", 77.4, 125.0], ["M9", 77.4, 127.0],   # bump (75, 125)
  ["M9", 177.4, 119.0], ["M9", 177.4, 121.0], ["M9", 177.4, 123.0], ["M9", 177.4, 125.0], ["M9", 177.4, 127.0],   # bump (175, 125)
]

# FAULTS
# Each patch plants a fault in the project's bank model, which the memory test run of the bench must catch.
[[fault]]
patch = "tests/faults/regfile_stuck_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/regfile_write_mask.patch"
fails = "bench"
