include = "signoff/fpc_slice.limits.toml"
design = "designs/fpc_slice.json"

# the build folder, which a trial layout can replace with -D layout=FOLDER
[vars]
layout = "build/fpc_slice"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/eco/final.odb"
gds = "$layout/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpc_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fpc_slice.capture.sdc"]

# Port budgets of the slice. Every slice port is registered inside the slice
# and at its column hub under 100 um away; the hub's launch, the wire and the
# top's skew take 60% of the period, so the slice has 40%.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

# slice_id is tied at the top beside the slice's pins and never switches
[[timing.port]]
name = "slice_id*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; test_mode selects the memories' test registers"

# Power is read over the mixed load of the workload run, 6,000 requests
# accepted one a cycle with three in ten misses and the flash bus toggling,
# which is clk cycles 7,925 to 13,924. The start-up and the drain before and
# after it would lower the average.
[power]
workload = "test=workload"
from_ns = 8805
to_ns = 15471

# clock domain crossings of the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.xing_req_reg", "u_ring_target.xing_ack_reg"]
reason = "four-phase request and acknowledge between ring_clk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_out_write_reg", "u_ring_node.ring_out_data[*]_reg", "u_ring_node.ring_out_addr[*]_reg"]
to = ["u_ring_target.acc_write_reg", "u_ring_target.acc_wdata[*]_reg", "u_ring_target.acc_addr[*]_reg"]
reason = "held stable while the request is high and taken in the core domain after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_target.xing_error_reg", "u_ring_target.xing_rdata[*]_reg"]
to = ["u_ring_node.ring_out_error_reg", "u_ring_node.ring_out_data[*]_reg"]
reason = "never reset, and loaded only where the core performs the access or answers an aborted request, neither of which happens while the ring domain can see the acknowledge, given the 40 ns minimum core reset; taken in the ring domain after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in the test modes the raw resets drive the reset nets directly, and the tester holds them inactive"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset asserts asynchronously and releases through its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2_n_reg"]
reason = "the core reset sets the ring domain's sticky core-reset bit through a synchronizer of its own"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top beside the slice's pins"

# The scan stitch chooses each chain's last flop by place, and the chain
# that holds the ring node may end on any of its flops.
[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the end of a scan chain, which carries no data while scan_en is low"

# outputs that the format of a transfer fixes
[[allow]]
what = "constant_output"
names = ["ar_addr[0]", "ar_addr[1]", "ar_addr[2]", "ar_addr[3]", "ar_addr[4]", "ar_addr[5]", "wb_addr[0]", "wb_addr[1]", "wb_addr[2]", "wb_addr[3]"]
reason = "a bucket read is 64-byte aligned and a write-back is one 16-byte entry"

[[allow]]
what = "constant_output"
names = ["ar_id[4]", "wb_id[4]"]
reason = "the ID's entry-number field has five bits, and twelve miss-status entries leave its top bit at 0"

[[allow]]
what = "constant_output"
names = ["wb_entry[126]", "wb_entry[127]"]
reason = "a written-back entry is valid and has its dirty bit cleared"

[[allow]]
what = "unread_input"
names = ["r_resp[0]", "b_resp[0]"]
reason = "any AXI4 response with the high bit set is an error, and OKAY and EXOKAY are alike to a master that issues no exclusive access"
