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
PDN_MACRO_CONNECT = M4 M5 -
PDN_MACROS = fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46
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
PLACE_SDC = constraints/fpc_slice.func.sdc

# abstract
ABSTRACT_SDC = constraints/fpc_slice.func.sdc
