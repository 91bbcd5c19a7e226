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

# The tester drives and samples the functional pins at half its period while it shifts. It also drives scan_en, which
# the shift mode holds on the scan flip-flops' SE pins and times into the clock gates' test enables.
[[timing.port]]
name = ["enq_*", "stat_*", "credit_*", "comp_*", "scan_en"]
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
# lands on a 16 um square pad, which feeds every M9 strap of its net that lies wholly beneath it, so each such strap is
# a source at four points, 2 and 6 um either side of the bump's y. At 266.4 x 166.5 um this gives five columns and three
# rows (8 VDD and 7 VSS bumps), and the floorplan step prints the same points as its "bump" lines.
[power]
workload = "+test=workload"
# Stop the window before the run's closed-loop phase, which measures the launch rate and is not a power workload
to_ns = "activity_end_ns"
sources.VDD = [
  ["M9", 18.72, 22], ["M9", 18.72, 26], ["M9", 18.72, 30], ["M9", 18.72, 34],
  ["M9", 21.64, 22], ["M9", 21.64, 26], ["M9", 21.64, 30], ["M9", 21.64, 34],
  ["M9", 24.56, 22], ["M9", 24.56, 26], ["M9", 24.56, 30], ["M9", 24.56, 34],
  ["M9", 27.48, 22], ["M9", 27.48, 26], ["M9", 27.48, 30], ["M9", 27.48, 34],
  ["M9", 30.4, 22], ["M9", 30.4, 26], ["M9", 30.4, 30], ["M9", 30.4, 34],
  ["M9", 118, 22], ["M9", 118, 26], ["M9", 118, 30], ["M9", 118, 34],
  ["M9", 120.92, 22], ["M9", 120.92, 26], ["M9", 120.92, 30], ["M9", 120.92, 34],
  ["M9", 123.84, 22], ["M9", 123.84, 26], ["M9", 123.84, 30], ["M9", 123.84, 34],
  ["M9", 126.76, 22], ["M9", 126.76, 26], ["M9", 126.76, 30], ["M9", 126.76, 34],
  ["M9", 129.68, 22], ["M9", 129.68, 26], ["M9", 129.68, 30], ["M9", 129.68, 34],
  ["M9", 220.2, 22], ["M9", 220.2, 26], ["M9", 220.2, 30], ["M9", 220.2, 34],
  ["M9", 223.12, 22], ["M9", 223.12, 26], ["M9", 223.12, 30], ["M9", 223.12, 34],
  ["M9", 226.04, 22], ["M9", 226.04, 26], ["M9", 226.04, 30], ["M9", 226.04, 34],
  ["M9", 228.96, 22], ["M9", 228.96, 26], ["M9", 228.96, 30], ["M9", 228.96, 34],
  ["M9", 231.88, 22], ["M9", 231.88, 26], ["M9", 231.88, 30], ["M9", 231.88, 34],
  ["M9", 68.36, 72], ["M9", 68.36, 76], ["M9", 68.36, 80], ["M9", 68.36, 84],
  ["M9", 71.28, 72], ["M9", 71.28, 76], ["M9", 71.28, 80], ["M9", 71.28, 84],
  ["M9", 74.2, 72], ["M9", 74.2, 76], ["M9", 74.2, 80], ["M9", 74.2, 84],
  ["M9", 77.12, 72], ["M9", 77.12, 76], ["M9", 77.12, 80], ["M9", 77.12, 84],
  ["M9", 80.04, 72], ["M9", 80.04, 76], ["M9", 80.04, 80], ["M9", 80.04, 84],
  ["M9", 167.64, 72], ["M9", 167.64, 76], ["M9", 167.64, 80], ["M9", 167.64, 84],
  ["M9", 170.56, 72], ["M9", 170.56, 76], ["M9", 170.56, 80], ["M9", 170.56, 84],
  ["M9", 173.48, 72], ["M9", 173.48, 76], ["M9", 173.48, 80], ["M9", 173.48, 84],
  ["M9", 176.4, 72], ["M9", 176.4, 76], ["M9", 176.4, 80], ["M9", 176.4, 84],
  ["M9", 179.32, 72], ["M9", 179.32, 76], ["M9", 179.32, 80], ["M9", 179.32, 84],
  ["M9", 182.24, 72], ["M9", 182.24, 76], ["M9", 182.24, 80], ["M9", 182.24, 84],
  ["M9", 18.72, 122], ["M9", 18.72, 126], ["M9", 18.72, 130], ["M9", 18.72, 134],
  ["M9", 21.64, 122], ["M9", 21.64, 126], ["M9", 21.64, 130], ["M9", 21.64, 134],
  ["M9", 24.56, 122], ["M9", 24.56, 126], ["M9", 24.56, 130], ["M9", 24.56, 134],
  ["M9", 27.48, 122], ["M9", 27.48, 126], ["M9", 27.48, 130], ["M9", 27.48, 134],
  ["M9", 30.4, 122], ["M9", 30.4, 126], ["M9", 30.4, 130], ["M9", 30.4, 134],
  ["M9", 118, 122], ["M9", 118, 126], ["M9", 118, 130], ["M9", 118, 134],
  ["M9", 120.92, 122], ["M9", 120.92, 126], ["M9", 120.92, 130], ["M9", 120.92, 134],
  ["M9", 123.84, 122], ["M9", 123.84, 126], ["M9", 123.84, 130], ["M9", 123.84, 134],
  ["M9", 126.76, 122], ["M9", 126.76, 126], ["M9", 126.76, 130], ["M9", 126.76, 134],
  ["M9", 129.68, 122], ["M9", 129.68, 126], ["M9", 129.68, 130], ["M9", 129.68, 134],
  ["M9", 220.2, 122], ["M9", 220.2, 126], ["M9", 220.2, 130], ["M9", 220.2, 134],
  ["M9", 223.12, 122], ["M9", 223.12, 126], ["M9", 223.12, 130], ["M9", 223.12, 134],
  ["M9", 226.04, 122], ["M9", 226.04, 126], ["M9", 226.04, 130], ["M9", 226.04, 134],
  ["M9", 228.96, 122], ["M9", 228.96, 126], ["M9", 228.96, 130], ["M9", 228.96, 134],
  ["M9", 231.88, 122], ["M9", 231.88, 126], ["M9", 231.88, 130], ["M9", 231.88, 134],
]
sources.VSS = [
  ["M9", 69.82, 22], ["M9", 69.82, 26], ["M9", 69.82, 30], ["M9", 69.82, 34],
  ["M9", 72.74, 22], ["M9", 72.74, 26], ["M9", 72.74, 30], ["M9", 72.74, 34],
  ["M9", 75.66, 22], ["M9", 75.66, 26], ["M9", 75.66, 30], ["M9", 75.66, 34],
  ["M9", 78.58, 22], ["M9", 78.58, 26], ["M9", 78.58, 30], ["M9", 78.58, 34],
  ["M9", 81.5, 22], ["M9", 81.5, 26], ["M9", 81.5, 30], ["M9", 81.5, 34],
  ["M9", 169.1, 22], ["M9", 169.1, 26], ["M9", 169.1, 30], ["M9", 169.1, 34],
  ["M9", 172.02, 22], ["M9", 172.02, 26], ["M9", 172.02, 30], ["M9", 172.02, 34],
  ["M9", 174.94, 22], ["M9", 174.94, 26], ["M9", 174.94, 30], ["M9", 174.94, 34],
  ["M9", 177.86, 22], ["M9", 177.86, 26], ["M9", 177.86, 30], ["M9", 177.86, 34],
  ["M9", 180.78, 22], ["M9", 180.78, 26], ["M9", 180.78, 30], ["M9", 180.78, 34],
  ["M9", 20.18, 72], ["M9", 20.18, 76], ["M9", 20.18, 80], ["M9", 20.18, 84],
  ["M9", 23.1, 72], ["M9", 23.1, 76], ["M9", 23.1, 80], ["M9", 23.1, 84],
  ["M9", 26.02, 72], ["M9", 26.02, 76], ["M9", 26.02, 80], ["M9", 26.02, 84],
  ["M9", 28.94, 72], ["M9", 28.94, 76], ["M9", 28.94, 80], ["M9", 28.94, 84],
  ["M9", 31.86, 72], ["M9", 31.86, 76], ["M9", 31.86, 80], ["M9", 31.86, 84],
  ["M9", 119.46, 72], ["M9", 119.46, 76], ["M9", 119.46, 80], ["M9", 119.46, 84],
  ["M9", 122.38, 72], ["M9", 122.38, 76], ["M9", 122.38, 80], ["M9", 122.38, 84],
  ["M9", 125.3, 72], ["M9", 125.3, 76], ["M9", 125.3, 80], ["M9", 125.3, 84],
  ["M9", 128.22, 72], ["M9", 128.22, 76], ["M9", 128.22, 80], ["M9", 128.22, 84],
  ["M9", 131.14, 72], ["M9", 131.14, 76], ["M9", 131.14, 80], ["M9", 131.14, 84],
  ["M9", 218.74, 72], ["M9", 218.74, 76], ["M9", 218.74, 80], ["M9", 218.74, 84],
  ["M9", 221.66, 72], ["M9", 221.66, 76], ["M9", 221.66, 80], ["M9", 221.66, 84],
  ["M9", 224.58, 72], ["M9", 224.58, 76], ["M9", 224.58, 80], ["M9", 224.58, 84],
  ["M9", 227.5, 72], ["M9", 227.5, 76], ["M9", 227.5, 80], ["M9", 227.5, 84],
  ["M9", 230.42, 72], ["M9", 230.42, 76], ["M9", 230.42, 80], ["M9", 230.42, 84],
  ["M9", 69.82, 122], ["M9", 69.82, 126], ["M9", 69.82, 130], ["M9", 69.82, 134],
  ["M9", 72.74, 122], ["M9", 72.74, 126], ["M9", 72.74, 130], ["M9", 72.74, 134],
  ["M9", 75.66, 122], ["M9", 75.66, 126], ["M9", 75.66, 130], ["M9", 75.66, 134],
  ["M9", 78.58, 122], ["M9", 78.58, 126], ["M9", 78.58, 130], ["M9", 78.58, 134],
  ["M9", 81.5, 122], ["M9", 81.5, 126], ["M9", 81.5, 130], ["M9", 81.5, 134],
  ["M9", 169.1, 122], ["M9", 169.1, 126], ["M9", 169.1, 130], ["M9", 169.1, 134],
  ["M9", 172.02, 122], ["M9", 172.02, 126], ["M9", 172.02, 130], ["M9", 172.02, 134],
  ["M9", 174.94, 122], ["M9", 174.94, 126], ["M9", 174.94, 130], ["M9", 174.94, 134],
  ["M9", 177.86, 122], ["M9", 177.86, 126], ["M9", 177.86, 130], ["M9", 177.86, 134],
  ["M9", 180.78, 122], ["M9", 180.78, 126], ["M9", 180.78, 130], ["M9", 180.78, 134],
]

# Coverage
[[coverage.exclude]]
module = "tgl_task_table"
text = ["write_pointer <= (write_pointer == LAST_ENTRY)", "read_pointer <= (read_pointer == LAST_ENTRY)"]
reason = "WRITE_BUFFER_DEPTH is 1, so each write-buffer pointer is a single bit that always equals LAST_ENTRY and the increment arm is switched off by the parameter"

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
