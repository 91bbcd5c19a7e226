# Kurnool-TGL sign-off

include = "signoff/tgl.limits.toml"
design = "design.json"
patience = 3.0

[files]
synth = "build/tgl/synth.v"
odb = "build/tgl/final.odb"
gds = "build/tgl/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Port budgets of our own
# The memory test results are read at the shift rate in every mode, so they keep half the shift period outside shift too.
[[timing.port]]
name = ["bist_done", "bist_fail*"]
modes = ["func", "capture"]
output_ns = [0.0, 5.0]

# The tester drives and samples the functional pins at half its period while it shifts.
[[timing.port]]
name = ["enq_*", "stat_*", "credit_*", "comp_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["enq_*", "stat_*", "launch_*", "comp_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Every port is driven and loaded by the repeater at the block edge.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flops and stitched by location on the placed database, and scan_out is tied low in the RTL"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "capture", "bist"]
reason = "rst_n is asynchronous at the pin and reaches only the first stage of its two-stage synchronizer"

# Power
# The GPU feeds the block from a 50 um bump array in a checkerboard. For a die of W x H um, bump (i, j) stands at
# x = 25 + 50 i below W and y = 28 + 50 j below H, and carries VDD where i + j is even and VSS where it is odd. Each bump
# feeds the nearest M9 strap of its net, whose centre replaces x. At 280 x 175 um this gives six columns and three
# rows, and the floorplan step prints the same points as its "bump" lines.
[power]
workload = "+test=workload"
sources.VDD = [
  ["M9", 30.96, 28], ["M9", 117.36, 28], ["M9", 225.36, 28],
  ["M9", 74.16, 78], ["M9", 182.16, 78], ["M9", 268.56, 78],
  ["M9", 30.96, 128], ["M9", 117.36, 128], ["M9", 225.36, 128],
]
sources.VSS = [
  ["M9", 70.96, 28], ["M9", 178.96, 28], ["M9", 265.36, 28],
  ["M9", 27.76, 78], ["M9", 135.76, 78], ["M9", 222.16, 78],
  ["M9", 70.96, 128], ["M9", 178.96, 128], ["M9", 265.36, 128],
]

# Coverage
[[coverage.exclude]]
module = "tgl_task_table"
text = ["write_pointer <= (write_pointer == LAST_ENTRY)", "read_pointer <= (read_pointer == LAST_ENTRY)"]
reason = "WRITE_BUFFER_DEPTH is 1, so each write-buffer pointer is a single bit that always equals LAST_ENTRY and the increment arm is switched off by the parameter"

[[coverage.exclude]]
module = "tgl_completion"
text = ["(popped == 2'd2) ? queue_second"]
reason = "two queued completions never meet two idle lanes, because a lane turns idle only on its free grant, one lane a cycle, and an idle lane takes the queue head in that same cycle, so popped is 0 or 1"

[[coverage.exclude]]
module = "tgl_launch_queue"
text = ["assign hold0 = head0_valid ? head0 : (read_pending ? read_entry : first_entry)", "assign hold0_waited = head0_valid ? head0_waited"]
reason = "while the macro holds entries, the two heads and a pending read always number two, so a read starts only on a pop that moves head 1 into head 0 and read_pending is never high with head0_valid low"

# Structure
[[allow]]
what = "unread_input"
names = ["enq_data[244]", "enq_data[245]", "enq_data[246]", "enq_data[247]", "enq_data[248]", "enq_data[249]",
         "enq_data[250]", "enq_data[251]", "enq_data[252]", "enq_data[253]", "enq_data[254]", "enq_data[255]"]
reason = "bits 255:244 of an enqueue beat are reserved in the packet format, and the block ignores them"

[[allow]]
what = "constant_output"
names = ["stat_data[23]"]
reason = "the top bit of the 4-bit reply status, whose codes all lie below 8, so it is always 0"
