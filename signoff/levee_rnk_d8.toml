include = "signoff/levee_rnk_d8.limits.toml"
design = "d8/design.json"

[files]
synth = "build/d8/front/synth.v"
def = "build/d8/final.def"
gds = "build/d8/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["build/d8/src/tests/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/d8/src/tests/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/d8/src/tests/models/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_d8.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_d8.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture_d8.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist_d8.sdc"]

# EXTRA BENCH RUNS
# The 1.2 memory-test lengths, the stuck write enable of store 3 (a 256x64
# feature store here) and the four batches in flight, as for 1.2. The second
# bench takes the same defines as the design file's.
[[extra_bench]]
top = "levee_rnk_tb"
files = ["build/d8/src/tb/levee_rnk_tb.sv"]
timescale = "1ns/1ps"
defines = { LEVEE_DUT = "levee_rnk_d8", LEVEE_DOCS = "8", LEVEE_ID = "4C52_0308", LEVEE_IDCODE = "34C5_8001", LEVEE_PRESENT = "0F_0FFF", LEVEE_BANK = "11" }
plusargs = ["+test=mbist +mbist_edges +watchdog_us=400", "+test=mbist +store_we_stuck=3", "+test=batches"]

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another; they are transparent while their launching clock is low and hold the scan data for the next tree"

[[allow]]
what = "unread_input"
names = ["mdl_data[39]", "mdl_data[58]", "mdl_data[59]", "mdl_data[60]", "mdl_data[61]", "mdl_data[62]", "mdl_data[103]", "mdl_data[120]", "mdl_data[121]", "mdl_data[122]", "mdl_data[123]", "mdl_data[124]", "mdl_data[125]", "mdl_data[126]"]
reason = "bits of the model beat that the interface leaves unused and requires to be 0"

[[allow]]
what = "unread_input"
names = [
  "feat_data[64]", "feat_data[65]", "feat_data[66]", "feat_data[67]", "feat_data[68]", "feat_data[69]",
  "feat_data[70]", "feat_data[71]", "feat_data[72]", "feat_data[73]", "feat_data[74]", "feat_data[75]",
  "feat_data[76]", "feat_data[77]", "feat_data[78]", "feat_data[79]", "feat_data[80]", "feat_data[81]",
  "feat_data[82]", "feat_data[83]", "feat_data[84]", "feat_data[85]", "feat_data[86]", "feat_data[87]",
  "feat_data[88]", "feat_data[89]", "feat_data[90]", "feat_data[91]", "feat_data[92]", "feat_data[93]",
  "feat_data[94]", "feat_data[95]", "feat_data[96]", "feat_data[97]", "feat_data[98]", "feat_data[99]",
  "feat_data[100]", "feat_data[101]", "feat_data[102]", "feat_data[103]", "feat_data[104]",
  "feat_data[105]", "feat_data[106]", "feat_data[107]", "feat_data[108]", "feat_data[109]",
  "feat_data[110]", "feat_data[111]", "feat_data[112]", "feat_data[113]", "feat_data[114]",
  "feat_data[115]", "feat_data[116]", "feat_data[117]", "feat_data[118]", "feat_data[119]",
  "feat_data[120]", "feat_data[121]", "feat_data[122]", "feat_data[123]", "feat_data[124]",
  "feat_data[125]", "feat_data[126]", "feat_data[127]"
]
reason = "bytes 8 to 15 of a feature beat, the bins of documents 8 to 15, which the interface ignores at eight documents"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "rr_rst_n", "u_rst_ring.rst_q2"]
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
# The supply sources of the [power] table are the feed points of the
# derivative's own grid, and come with its layout.

# FAULTS
# Each patch plants a fault in the project's bank model, which the memory test
# run of the bench must catch. The bench reads the patched copy of the models,
# so the copy is made again after the patch, which moves the lines that the
# 1.2 model patch finds.
[[fault]]
patch = "tests/faults/regfile_stuck_bit.patch"
build = "make d8-src D8_PATCH_FLAGS=--no-backup-if-mismatch"
fails = "bench"

[[fault]]
patch = "tests/faults/regfile_write_mask.patch"
build = "make d8-src D8_PATCH_FLAGS=--no-backup-if-mismatch"
fails = "bench"
