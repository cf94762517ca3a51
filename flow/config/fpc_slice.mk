# synthesis
SYNTH_FILES = $(wildcard rtl/common/*.sv rtl/slice/*.sv)
SYNTH_BLACKBOXES =
SYNTH_BLOCK_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x128.lib fakeregfile_64x64.lib fakeregfile_32x46.lib)
SYNTH_VT = LVT RVT SLVT
SYNTH_SLVT_MAX_PCT = 32
SYNTH_CLOCK_GATE_MIN_FLOPS = 8
SYNTH_PERIOD_PS = 1111

# floorplan
FLOORPLAN_BLOCK_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeregfile_64x64.lef fakeregfile_32x46.lef)
FLOORPLAN_UTILIZATION_PCT = 54
FLOORPLAN_ASPECT = 1.6
# the outline that 54% gave at the RTL freeze, kept since
FLOORPLAN_CORE_UM = 178.848 111.780
FLOORPLAN_CORE_MARGIN_UM = 1.08
FLOORPLAN_WAY_CHANNEL_UM = 20
FLOORPLAN_SCAN_ENABLE_NET = scan_en
FLOORPLAN_MACRO_HALO_UM = 2.16
FLOORPLAN_ROW_MIN_UM = 14
FLOORPLAN_TAP_DISTANCE_UM = 25
FLOORPLAN_PIN_LAYERS = M5 M3
FLOORPLAN_PIN_DEPTH_UM = 0.3
FLOORPLAN_PIN_EDGE_MARGIN_UM = 4
FLOORPLAN_PINS_SOUTH = ring_in_* ring_out_* req_* rsp_* clk ring_clk rst_n ring_rst_n test_mode scan_en slice_id \
  scan_in scan_out ar_* wb_* b_* r_*

# power grid
PDN_PIN_LAYER = M6
PDN_STRAPS = M5 0.12 0.072 5.4 0.3 M6 0.288 0.096 5.4 0.513
PDN_CONNECT = M2 M5 - M5 M6 -
PDN_MACRO_CONNECT = M4 M5 - M5 M6 -
PDN_MACRO_STRAPS = M5 0.12 0.072 1.08 0.3
PDN_MACROS = fakeram_256x128
PDN_NARROW_MACROS = fakeregfile_64x64 fakeregfile_32x46
PDN_NARROW_MACRO_STRAPS = M5 0.12 0.072 0.54 0.3
PDN_NARROW_MACRO_HALO_UM = 0
PDN_MACRO_HALO_UM = 2.16

# placement
PLACE_BLOCK_LIBS = $(SYNTH_BLOCK_LIBS)
PLACE_TEST_PORTS = test_mode scan_en
PLACE_STOPPED_INSTANCES =
PLACE_CONSTANT_BLOCK_PINS =
PLACE_DENSITY = 0.62
PLACE_MIN_LAYER = M2
PLACE_MAX_LAYER = M6
PLACE_CLOCK_MIN_LAYER = M4
PLACE_PORT_BUFFER = BUFx2_ASAP7_75t_R
PLACE_SDC = constraints/fpc_slice.func.sdc

# abstract
ABSTRACT_SDC = constraints/fpc_slice.func.sdc

# clock tree
CTS_MACROS = $(PDN_MACROS) $(PDN_NARROW_MACROS)
CTS_MACRO_CLOCK_NET = clk
CTS_MACRO_LEAD_PS = 45
CTS_MACRO_LEAD_MIN_PS = 40
CTS_MACRO_LEAD_MAX_PS = 50
CTS_MACRO_PS_PER_UM = 0.4
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# a clock gate's flops lie scattered among other entries' flops, so the
# clusters are small (40 um clusters gave up to 253 ps of slew at the flops
# against the specification's 60 ps, R08)
CTS_CLUSTER_SIZE = 16
CTS_CLUSTER_DIAMETER_UM = 20
CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_L
# a clock gate left more than this ahead of the mean flop gets delay buffers
CTS_GATE_TRIM_PS = 8
CTS_GATE_TRIM_BUFFER = BUFx2_ASAP7_75t_L
# Stitched by place alone, the chains gave 3,181 scan hops that needed hold
# delay in the functional mode (4,124 buffers) once the tree was built, so
# they are stitched again by leaf net, within windows along each run.
CTS_SCAN_ORDER = flow/scan_order.py
CTS_SCAN_WINDOW_UM = 40

# repair after the tree and after global routing
REPAIR_SETUP_MARGIN_PS = 5
# global routes read about 44 ps better than the extracted layout (R06)
REPAIR_GRT_SETUP_MARGIN_PS = 45
REPAIR_SHIFT_ENABLE_PORT = scan_en
REPAIR_HOLD_MARGIN_PS = 10
REPAIR_HOLD_BUFFER_PCT = 20

# routing; at 0.25 the frozen outline left eight gcells beside a way
# SRAM's pin edge one track over (GRT-0116)
ROUTE_LAYER_ADJUSTMENT = 0.20
ROUTE_THREADS = 4

# ECO on the routed layout
ECO_SCRIPT = flow/eco.tcl
ECO_FILES = flow/spef_merge.py
# functional repair on the extracted layout, hold in each test mode, global
# and then detailed routing of what they touched, one more repair on the
# routed layout's extraction, and the way leads set again on the last one
ECO_MODES = extract repair hold_shift hold_capture reroute_repair reroute_repair reroute route extract_routed routed_repair \
  extract_routed leads
ECO_THREADS = 4
ECO_FREE_TEST_PORTS = test_mode scan_en
# every net on a scan-enable pin routed again from the start (DRT-1231)
ECO_REROUTE_SCAN_ENABLE = 1
# a route that ends with violations is run again with the nets named in them cleared
ECO_ROUTE_MENDS = 2
# a port that meets logic after the repairs gets a buffer of the placement's size
ECO_PORT_BUFFER = BUFx2_ASAP7_75t_R
ECO_SETUP_MARGIN_PS = 15
ECO_SLEW_MARGIN_PCT = 10
# the setup margin of the repair on the touched nets' global routes, which
# come within 4 ps of sign-off's extraction (R15a)
ECO_ROUTE_SETUP_MARGIN_PS = 10
# the buffer that takes the farther loads of a net over its slew limit on its route
ECO_SPLIT_BUFFER = BUFx8_ASAP7_75t_R
ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# way SRAM clock lead, set again on the extracted clock nets
ECO_LEAD_MACRO = fakeram_256x128
ECO_LEAD_MIN_PS = 40
ECO_LEAD_MAX_PS = 50
ECO_LEAD_BUFFERS = BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# GDS
GDS_BLOCK_LEFS = $(FLOORPLAN_BLOCK_LEFS)
GDS_BLOCK_GDS =
