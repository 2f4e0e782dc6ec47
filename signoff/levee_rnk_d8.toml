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
plusargs = ["+test=mbist +mbist_edges +watchdog_us=400", "+test=mbist +store_we_stuck=3", "+test=batches",
  "+test=ring_reset_idle +period_ns=10.0",
  "+test=ring_reset_idle +period_ns=6.0",
  "+test=ring_reset_cut +period_ns=1.2 +trials=200",
  "+test=ring_reset_cut +period_ns=2.5",
  "+test=ring_reset_cut +period_ns=6.0",
  "+test=ring_reset_cut +period_ns=10.0",
  "+test=lost_start_edge +period_ns=0.7092"]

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
from = ["u_regs.ring_seen"]
reason = "the core's record of a ring reset into a two-flop synchronizer in the ring stop, set while the stop is in reset"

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

# The grid as built on the placed trial, written by make d8-bump-sources.
[power]
sources.VDD = [
  ["M9", 19.460, 30.240], ["M9", 19.460, 34.240], ["M9", 19.460, 38.240], ["M9", 19.460, 42.240],   # bump (26.17, 36.24)
  ["M9", 20.580, 30.240], ["M9", 20.580, 34.240], ["M9", 20.580, 38.240], ["M9", 20.580, 42.240],
  ["M9", 21.700, 30.240], ["M9", 21.700, 34.240], ["M9", 21.700, 38.240], ["M9", 21.700, 42.240],
  ["M9", 22.820, 30.240], ["M9", 22.820, 34.240], ["M9", 22.820, 38.240], ["M9", 22.820, 42.240],
  ["M9", 23.940, 30.240], ["M9", 23.940, 34.240], ["M9", 23.940, 38.240], ["M9", 23.940, 42.240],
  ["M9", 25.060, 30.240], ["M9", 25.060, 34.240], ["M9", 25.060, 38.240], ["M9", 25.060, 42.240],
  ["M9", 26.180, 30.240], ["M9", 26.180, 34.240], ["M9", 26.180, 38.240], ["M9", 26.180, 42.240],
  ["M9", 27.300, 30.240], ["M9", 27.300, 34.240], ["M9", 27.300, 38.240], ["M9", 27.300, 42.240],
  ["M9", 28.420, 30.240], ["M9", 28.420, 34.240], ["M9", 28.420, 38.240], ["M9", 28.420, 42.240],
  ["M9", 29.540, 30.240], ["M9", 29.540, 34.240], ["M9", 29.540, 38.240], ["M9", 29.540, 42.240],
  ["M9", 30.660, 30.240], ["M9", 30.660, 34.240], ["M9", 30.660, 38.240], ["M9", 30.660, 42.240],
  ["M9", 31.780, 30.240], ["M9", 31.780, 34.240], ["M9", 31.780, 38.240], ["M9", 31.780, 42.240],
  ["M9", 32.900, 30.240], ["M9", 32.900, 34.240], ["M9", 32.900, 38.240], ["M9", 32.900, 42.240],
  ["M9", 19.460, 130.240], ["M9", 19.460, 134.240], ["M9", 19.460, 138.240], ["M9", 19.460, 142.240],   # bump (26.17, 136.24)
  ["M9", 20.580, 130.240], ["M9", 20.580, 134.240], ["M9", 20.580, 138.240], ["M9", 20.580, 142.240],
  ["M9", 21.700, 130.240], ["M9", 21.700, 134.240], ["M9", 21.700, 138.240], ["M9", 21.700, 142.240],
  ["M9", 22.820, 130.240], ["M9", 22.820, 134.240], ["M9", 22.820, 138.240], ["M9", 22.820, 142.240],
  ["M9", 23.940, 130.240], ["M9", 23.940, 134.240], ["M9", 23.940, 138.240], ["M9", 23.940, 142.240],
  ["M9", 25.060, 130.240], ["M9", 25.060, 134.240], ["M9", 25.060, 138.240], ["M9", 25.060, 142.240],
  ["M9", 26.180, 130.240], ["M9", 26.180, 134.240], ["M9", 26.180, 138.240], ["M9", 26.180, 142.240],
  ["M9", 27.300, 130.240], ["M9", 27.300, 134.240], ["M9", 27.300, 138.240], ["M9", 27.300, 142.240],
  ["M9", 28.420, 130.240], ["M9", 28.420, 134.240], ["M9", 28.420, 138.240], ["M9", 28.420, 142.240],
  ["M9", 29.540, 130.240], ["M9", 29.540, 134.240], ["M9", 29.540, 138.240], ["M9", 29.540, 142.240],
  ["M9", 30.660, 130.240], ["M9", 30.660, 134.240], ["M9", 30.660, 138.240], ["M9", 30.660, 142.240],
  ["M9", 31.780, 130.240], ["M9", 31.780, 134.240], ["M9", 31.780, 138.240], ["M9", 31.780, 142.240],
  ["M9", 32.900, 130.240], ["M9", 32.900, 134.240], ["M9", 32.900, 138.240], ["M9", 32.900, 142.240],
  ["M9", 69.860, 80.240], ["M9", 69.860, 84.240], ["M9", 69.860, 88.240], ["M9", 69.860, 92.240],   # bump (76.17, 86.24)
  ["M9", 70.980, 80.240], ["M9", 70.980, 84.240], ["M9", 70.980, 88.240], ["M9", 70.980, 92.240],
  ["M9", 72.100, 80.240], ["M9", 72.100, 84.240], ["M9", 72.100, 88.240], ["M9", 72.100, 92.240],
  ["M9", 73.220, 80.240], ["M9", 73.220, 84.240], ["M9", 73.220, 88.240], ["M9", 73.220, 92.240],
  ["M9", 74.340, 80.240], ["M9", 74.340, 84.240], ["M9", 74.340, 88.240], ["M9", 74.340, 92.240],
  ["M9", 75.460, 80.240], ["M9", 75.460, 84.240], ["M9", 75.460, 88.240], ["M9", 75.460, 92.240],
  ["M9", 76.580, 80.240], ["M9", 76.580, 84.240], ["M9", 76.580, 88.240], ["M9", 76.580, 92.240],
  ["M9", 77.700, 80.240], ["M9", 77.700, 84.240], ["M9", 77.700, 88.240], ["M9", 77.700, 92.240],
  ["M9", 78.820, 80.240], ["M9", 78.820, 84.240], ["M9", 78.820, 88.240], ["M9", 78.820, 92.240],
  ["M9", 79.940, 80.240], ["M9", 79.940, 84.240], ["M9", 79.940, 88.240], ["M9", 79.940, 92.240],
  ["M9", 81.060, 80.240], ["M9", 81.060, 84.240], ["M9", 81.060, 88.240], ["M9", 81.060, 92.240],
  ["M9", 82.180, 80.240], ["M9", 82.180, 84.240], ["M9", 82.180, 88.240], ["M9", 82.180, 92.240],
  ["M9", 83.300, 80.240], ["M9", 83.300, 84.240], ["M9", 83.300, 88.240], ["M9", 83.300, 92.240],
  ["M9", 119.140, 30.240], ["M9", 119.140, 34.240], ["M9", 119.140, 38.240], ["M9", 119.140, 42.240],   # bump (126.17, 36.24)
  ["M9", 120.260, 30.240], ["M9", 120.260, 34.240], ["M9", 120.260, 38.240], ["M9", 120.260, 42.240],
  ["M9", 121.380, 30.240], ["M9", 121.380, 34.240], ["M9", 121.380, 38.240], ["M9", 121.380, 42.240],
  ["M9", 122.500, 30.240], ["M9", 122.500, 34.240], ["M9", 122.500, 38.240], ["M9", 122.500, 42.240],
  ["M9", 123.620, 30.240], ["M9", 123.620, 34.240], ["M9", 123.620, 38.240], ["M9", 123.620, 42.240],
  ["M9", 124.740, 30.240], ["M9", 124.740, 34.240], ["M9", 124.740, 38.240], ["M9", 124.740, 42.240],
  ["M9", 125.860, 30.240], ["M9", 125.860, 34.240], ["M9", 125.860, 38.240], ["M9", 125.860, 42.240],
  ["M9", 126.980, 30.240], ["M9", 126.980, 34.240], ["M9", 126.980, 38.240], ["M9", 126.980, 42.240],
  ["M9", 128.100, 30.240], ["M9", 128.100, 34.240], ["M9", 128.100, 38.240], ["M9", 128.100, 42.240],
  ["M9", 129.220, 30.240], ["M9", 129.220, 34.240], ["M9", 129.220, 38.240], ["M9", 129.220, 42.240],
  ["M9", 130.340, 30.240], ["M9", 130.340, 34.240], ["M9", 130.340, 38.240], ["M9", 130.340, 42.240],
  ["M9", 131.460, 30.240], ["M9", 131.460, 34.240], ["M9", 131.460, 38.240], ["M9", 131.460, 42.240],
  ["M9", 132.580, 30.240], ["M9", 132.580, 34.240], ["M9", 132.580, 38.240], ["M9", 132.580, 42.240],
  ["M9", 119.140, 130.240], ["M9", 119.140, 134.240], ["M9", 119.140, 138.240], ["M9", 119.140, 142.240],   # bump (126.17, 136.24)
  ["M9", 120.260, 130.240], ["M9", 120.260, 134.240], ["M9", 120.260, 138.240], ["M9", 120.260, 142.240],
  ["M9", 121.380, 130.240], ["M9", 121.380, 134.240], ["M9", 121.380, 138.240], ["M9", 121.380, 142.240],
  ["M9", 122.500, 130.240], ["M9", 122.500, 134.240], ["M9", 122.500, 138.240], ["M9", 122.500, 142.240],
  ["M9", 123.620, 130.240], ["M9", 123.620, 134.240], ["M9", 123.620, 138.240], ["M9", 123.620, 142.240],
  ["M9", 124.740, 130.240], ["M9", 124.740, 134.240], ["M9", 124.740, 138.240], ["M9", 124.740, 142.240],
  ["M9", 125.860, 130.240], ["M9", 125.860, 134.240], ["M9", 125.860, 138.240], ["M9", 125.860, 142.240],
  ["M9", 126.980, 130.240], ["M9", 126.980, 134.240], ["M9", 126.980, 138.240], ["M9", 126.980, 142.240],
  ["M9", 128.100, 130.240], ["M9", 128.100, 134.240], ["M9", 128.100, 138.240], ["M9", 128.100, 142.240],
  ["M9", 129.220, 130.240], ["M9", 129.220, 134.240], ["M9", 129.220, 138.240], ["M9", 129.220, 142.240],
  ["M9", 130.340, 130.240], ["M9", 130.340, 134.240], ["M9", 130.340, 138.240], ["M9", 130.340, 142.240],
  ["M9", 131.460, 130.240], ["M9", 131.460, 134.240], ["M9", 131.460, 138.240], ["M9", 131.460, 142.240],
  ["M9", 132.580, 130.240], ["M9", 132.580, 134.240], ["M9", 132.580, 138.240], ["M9", 132.580, 142.240],
]
sources.VSS = [
  ["M9", 20.020, 80.240], ["M9", 20.020, 84.240], ["M9", 20.020, 88.240], ["M9", 20.020, 92.240],   # bump (26.17, 86.24)
  ["M9", 21.140, 80.240], ["M9", 21.140, 84.240], ["M9", 21.140, 88.240], ["M9", 21.140, 92.240],
  ["M9", 22.260, 80.240], ["M9", 22.260, 84.240], ["M9", 22.260, 88.240], ["M9", 22.260, 92.240],
  ["M9", 23.380, 80.240], ["M9", 23.380, 84.240], ["M9", 23.380, 88.240], ["M9", 23.380, 92.240],
  ["M9", 24.500, 80.240], ["M9", 24.500, 84.240], ["M9", 24.500, 88.240], ["M9", 24.500, 92.240],
  ["M9", 25.620, 80.240], ["M9", 25.620, 84.240], ["M9", 25.620, 88.240], ["M9", 25.620, 92.240],
  ["M9", 26.740, 80.240], ["M9", 26.740, 84.240], ["M9", 26.740, 88.240], ["M9", 26.740, 92.240],
  ["M9", 27.860, 80.240], ["M9", 27.860, 84.240], ["M9", 27.860, 88.240], ["M9", 27.860, 92.240],
  ["M9", 28.980, 80.240], ["M9", 28.980, 84.240], ["M9", 28.980, 88.240], ["M9", 28.980, 92.240],
  ["M9", 30.100, 80.240], ["M9", 30.100, 84.240], ["M9", 30.100, 88.240], ["M9", 30.100, 92.240],
  ["M9", 31.220, 80.240], ["M9", 31.220, 84.240], ["M9", 31.220, 88.240], ["M9", 31.220, 92.240],
  ["M9", 32.340, 80.240], ["M9", 32.340, 84.240], ["M9", 32.340, 88.240], ["M9", 32.340, 92.240],
  ["M9", 69.300, 30.240], ["M9", 69.300, 34.240], ["M9", 69.300, 38.240], ["M9", 69.300, 42.240],   # bump (76.17, 36.24)
  ["M9", 70.420, 30.240], ["M9", 70.420, 34.240], ["M9", 70.420, 38.240], ["M9", 70.420, 42.240],
  ["M9", 71.540, 30.240], ["M9", 71.540, 34.240], ["M9", 71.540, 38.240], ["M9", 71.540, 42.240],
  ["M9", 72.660, 30.240], ["M9", 72.660, 34.240], ["M9", 72.660, 38.240], ["M9", 72.660, 42.240],
  ["M9", 73.780, 30.240], ["M9", 73.780, 34.240], ["M9", 73.780, 38.240], ["M9", 73.780, 42.240],
  ["M9", 74.900, 30.240], ["M9", 74.900, 34.240], ["M9", 74.900, 38.240], ["M9", 74.900, 42.240],
  ["M9", 76.020, 30.240], ["M9", 76.020, 34.240], ["M9", 76.020, 38.240], ["M9", 76.020, 42.240],
  ["M9", 77.140, 30.240], ["M9", 77.140, 34.240], ["M9", 77.140, 38.240], ["M9", 77.140, 42.240],
  ["M9", 78.260, 30.240], ["M9", 78.260, 34.240], ["M9", 78.260, 38.240], ["M9", 78.260, 42.240],
  ["M9", 79.380, 30.240], ["M9", 79.380, 34.240], ["M9", 79.380, 38.240], ["M9", 79.380, 42.240],
  ["M9", 80.500, 30.240], ["M9", 80.500, 34.240], ["M9", 80.500, 38.240], ["M9", 80.500, 42.240],
  ["M9", 81.620, 30.240], ["M9", 81.620, 34.240], ["M9", 81.620, 38.240], ["M9", 81.620, 42.240],
  ["M9", 82.740, 30.240], ["M9", 82.740, 34.240], ["M9", 82.740, 38.240], ["M9", 82.740, 42.240],
  ["M9", 69.300, 130.240], ["M9", 69.300, 134.240], ["M9", 69.300, 138.240], ["M9", 69.300, 142.240],   # bump (76.17, 136.24)
  ["M9", 70.420, 130.240], ["M9", 70.420, 134.240], ["M9", 70.420, 138.240], ["M9", 70.420, 142.240],
  ["M9", 71.540, 130.240], ["M9", 71.540, 134.240], ["M9", 71.540, 138.240], ["M9", 71.540, 142.240],
  ["M9", 72.660, 130.240], ["M9", 72.660, 134.240], ["M9", 72.660, 138.240], ["M9", 72.660, 142.240],
  ["M9", 73.780, 130.240], ["M9", 73.780, 134.240], ["M9", 73.780, 138.240], ["M9", 73.780, 142.240],
  ["M9", 74.900, 130.240], ["M9", 74.900, 134.240], ["M9", 74.900, 138.240], ["M9", 74.900, 142.240],
  ["M9", 76.020, 130.240], ["M9", 76.020, 134.240], ["M9", 76.020, 138.240], ["M9", 76.020, 142.240],
  ["M9", 77.140, 130.240], ["M9", 77.140, 134.240], ["M9", 77.140, 138.240], ["M9", 77.140, 142.240],
  ["M9", 78.260, 130.240], ["M9", 78.260, 134.240], ["M9", 78.260, 138.240], ["M9", 78.260, 142.240],
  ["M9", 79.380, 130.240], ["M9", 79.380, 134.240], ["M9", 79.380, 138.240], ["M9", 79.380, 142.240],
  ["M9", 80.500, 130.240], ["M9", 80.500, 134.240], ["M9", 80.500, 138.240], ["M9", 80.500, 142.240],
  ["M9", 81.620, 130.240], ["M9", 81.620, 134.240], ["M9", 81.620, 138.240], ["M9", 81.620, 142.240],
  ["M9", 82.740, 130.240], ["M9", 82.740, 134.240], ["M9", 82.740, 138.240], ["M9", 82.740, 142.240],
  ["M9", 119.700, 80.240], ["M9", 119.700, 84.240], ["M9", 119.700, 88.240], ["M9", 119.700, 92.240],   # bump (126.17, 86.24)
  ["M9", 120.820, 80.240], ["M9", 120.820, 84.240], ["M9", 120.820, 88.240], ["M9", 120.820, 92.240],
  ["M9", 121.940, 80.240], ["M9", 121.940, 84.240], ["M9", 121.940, 88.240], ["M9", 121.940, 92.240],
  ["M9", 123.060, 80.240], ["M9", 123.060, 84.240], ["M9", 123.060, 88.240], ["M9", 123.060, 92.240],
  ["M9", 124.180, 80.240], ["M9", 124.180, 84.240], ["M9", 124.180, 88.240], ["M9", 124.180, 92.240],
  ["M9", 125.300, 80.240], ["M9", 125.300, 84.240], ["M9", 125.300, 88.240], ["M9", 125.300, 92.240],
  ["M9", 126.420, 80.240], ["M9", 126.420, 84.240], ["M9", 126.420, 88.240], ["M9", 126.420, 92.240],
  ["M9", 127.540, 80.240], ["M9", 127.540, 84.240], ["M9", 127.540, 88.240], ["M9", 127.540, 92.240],
  ["M9", 128.660, 80.240], ["M9", 128.660, 84.240], ["M9", 128.660, 88.240], ["M9", 128.660, 92.240],
  ["M9", 129.780, 80.240], ["M9", 129.780, 84.240], ["M9", 129.780, 88.240], ["M9", 129.780, 92.240],
  ["M9", 130.900, 80.240], ["M9", 130.900, 84.240], ["M9", 130.900, 88.240], ["M9", 130.900, 92.240],
  ["M9", 132.020, 80.240], ["M9", 132.020, 84.240], ["M9", 132.020, 88.240], ["M9", 132.020, 92.240],
  ["M9", 133.140, 80.240], ["M9", 133.140, 84.240], ["M9", 133.140, 88.240], ["M9", 133.140, 92.240],
]
