# synthesis
SYNTH_FILES = $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)
SYNTH_BLACKBOXES = fpc_slice
SYNTH_BLOCK_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x128.lib fakeregfile_64x64.lib fakeregfile_32x46.lib)
SYNTH_VT = LVT RVT SLVT
SYNTH_SLVT_MAX_PCT = 32
SYNTH_CLOCK_GATE_MIN_FLOPS = 8
SYNTH_PERIOD_PS = 1111

# floorplan
FLOORPLAN_BLOCK_LEFS = views/fpc_slice.lef
FLOORPLAN_SLICE_CHANNEL_UM = 4.32
FLOORPLAN_SPINE_UM = 70
FLOORPLAN_CORE_MARGIN_UM = 1.08
FLOORPLAN_SCAN_ENABLE_NET = scan_enable
# four rows (1.08 um) of keep-out beside the slices, so that every row lies
# where the core straps reach. with one row, the rows next to the slices lie
# under straps cut back by the grid's 1 um halo, and their rails run 370 to
# 553 um between vias (R18).
FLOORPLAN_MACRO_HALO_UM = 1.08
FLOORPLAN_ROW_MIN_UM = 14
FLOORPLAN_TAP_DISTANCE_UM = 25
FLOORPLAN_PIN_LAYERS = M4 M6
FLOORPLAN_PIN_DEPTH_UM = 0.3
FLOORPLAN_PIN_EDGE_MARGIN_UM = 2
FLOORPLAN_PINS_WEST = ring_in_* ring_out_* dp_req_* dp_rsp_* clk rst_n ring_clk ring_rst_n test_clk test_mode scan_en \
  scan_in fw_in
# the column clock muxes and phase selects go under their columns' clock
# pins, the test clock controller beside test_clk, and the flash bus's
# registers beside their ports
FLOORPLAN_SCRIPTS = flow/clock_muxes.py flow/test_clock.py flow/flash_bus.py
FLOORPLAN_TEST_CLOCK_MARGIN_UM = 2
FLOORPLAN_FLASH_BUS_MARGIN_UM = 2
FLOORPLAN_PINS_EAST = fw_out m_axi_ar* m_axi_r* m_axi_aw* m_axi_w* m_axi_b* scan_out

# power grid
PDN_PIN_LAYER = M9
# M8 and M9 at 12.5 um, so that a 20 um bump always covers two straps of
# each rail (2.23% drop at 25 um against the top's 1.8% share, R11)
PDN_STRAPS = M5 0.12 0.072 5.4 0.3 M6 0.288 0.096 5.4 0.513 M7 0.544 0.128 10.8 2.0 M8 1.6 0.32 12.5 5 M9 1.6 0.32 12.5 5
PDN_CONNECT = M2 M5 - M5 M6 - M6 M7 0.078 M7 M8 - M8 M9 0.114
PDN_MACRO_CONNECT = M6 M7 0.078
PDN_MACROS = fpc_slice
# core straps stop 1 um short of the slices, because M5 straps that end at
# the slice edge sit beside the slices' M5 pins and leave spacing
# violations there (118, R16)
PDN_MACRO_HALO_UM = 1.0

# placement
PLACE_BLOCK_LIBS = views/fpc_slice_slow.lib views/fpc_slice_fast.lib
PLACE_TEST_PORTS = test_mode scan_en
PLACE_STOPPED_INSTANCES = u_test_clock.* g_lockup*
PLACE_CONSTANT_BLOCK_PINS = u_slice_?/ar_id?4? u_slice_?/wb_id?4? u_slice_?/wb_entry?126? u_slice_?/wb_entry?127?
PLACE_DENSITY = 0.55
PLACE_MIN_LAYER = M2
PLACE_MAX_LAYER = M7
# clock nets route on M5 to M7, so that every horizontal clock wire lies on
# M6. given M4 as well, the router puts equal trunks on M4 and on M6, and
# their delays to the same mux differ by up to 50 ps.
PLACE_CLOCK_MIN_LAYER = M5
PLACE_SDC = constraints/fpc_top.func.sdc

# clock tree; the slices hang on the column muxes' own nets, behind delay
# buffers and pairs of wire buffers that bring them to the top's flops less
# their own insertion delay at both corners
CTS_SCRIPT = flow/cts_top.tcl
# clock wire resistance (kohm/um) and capacitance (fF/um) of the tree
# stage's estimates, from extracted trunks over 50 um on M5 to M7 (R20)
CTS_CLOCK_WIRE_RES = 1.658e-2
CTS_CLOCK_WIRE_CAP = 1.669e-1
CTS_COLUMN_DELAY_BUFFER = BUFx4_ASAP7_75t_L
CTS_COLUMN_WIRE_BUFFER = BUFx12f_ASAP7_75t_SL
CTS_COLUMN_WIRE_UM = 150
CTS_COLUMN_TOLERANCE_PS = 2
# the last of the delay buffers after the top's ring_clk mux, by size
CTS_RING_TRIM_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The test phases' trunks run one row below clk's, and a mux group whose
# phase 0 arrives early by more than this (both corners added) gets one more
# delay buffer.
CTS_PHASE_ROW_OFFSET_UM = 0.54
CTS_PHASE_TRIM_BUFFER = BUFx2_ASAP7_75t_R
CTS_PHASE_TRIM_STEP_PS = 25
CTS_MACROS =
CTS_MACRO_CLOCK_NET = clk
CTS_MACRO_LEAD_PS = 0
CTS_MACRO_LEAD_MIN_PS = 0
CTS_MACRO_LEAD_MAX_PS = 0
CTS_MACRO_PS_PER_UM = 0.4
CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER_UM = 40
# leaf nets wider than a cluster are split, and each leaf's registers are
# delayed up to the given quantile of the leaf nets' mean arrivals
CTS_LEAF_SPAN_UM = 40
CTS_LEAF_BUFFER = BUFx8_ASAP7_75t_L
CTS_BALANCE_QUANTILE = 0.9
CTS_BALANCE_TOLERANCE_PS = 20
CTS_BALANCE_STEP_PS = 28
# registers behind the data ports are clocked this far ahead of the mean
# flop (inputs) or after it (outputs) at the slow corner. 15 ps put three
# flash-bus registers at the west edge 57.2 ps ahead of the mean, past the
# specification's 55.6 ps (R18).
CTS_PORT_PATTERNS = dp_* m_axi_* fw_*
CTS_PORT_LEAD_PS = 10
# After the tree the chains are stitched again, leaf net by leaf net, and
# within windows of this width along the chain from the latest clock to the
# earliest, so that few scan hops need hold delay.
CTS_SCAN_ORDER = flow/scan_order.py
CTS_SCAN_WINDOW_UM = 40

# repair after the tree and after global routing
REPAIR_SETUP_MARGIN_PS = 5
REPAIR_HOLD_MARGIN_PS = 10
# The slices' insertion delay speeds up more at the fast corner than the
# top's wire-heavy tree, so every slice port needs hold buffers at one corner
# or the other; 20% of the instances was not enough (RSZ-0060).
REPAIR_HOLD_BUFFER_PCT = 40

# routing
ROUTE_LAYER_ADJUSTMENT = 0.25
ROUTE_THREADS = 8

# ECO on the routed top with the slice's script. functional repair with a
# buffer at the ports that meet logic directly, hold in each test mode a
# corner a session, then routing of what they touched. a full route leaves
# nets that no repair touched over the slew limit, so the last route is
# extracted and repaired once more, and the columns are set last.
ECO_SCRIPT = flow/eco.tcl
ECO_FILES = flow/spef_merge.py
ECO_MODES = extract repair hold_shift_slow hold_shift_fast hold_capture_slow hold_capture_fast reroute_repair reroute_repair \
  reroute route extract_routed routed_repair extract_routed columns ring_columns
ECO_THREADS = 8
# every net on a scan-enable pin routed again from the start, as in the slice
ECO_REROUTE_SCAN_ENABLE = 1
# no mends, because clearing only the nets named in the violations leaves
# them in place (187 after two mends, R33). the finish stage routes them
# again with their neighbours.
ECO_ROUTE_MENDS = 0
# every signal net routed again on its guides after the repairs, the clock
# nets' wires kept
ECO_ROUTE_ALL = 1
ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R
ECO_SETUP_MARGIN_PS = 15
ECO_SLEW_MARGIN_PCT = 10
# the setup margin of the repair on the touched nets' global routes, which
# come within 4 ps of sign-off's extraction (R15a)
ECO_ROUTE_SETUP_MARGIN_PS = 10
# the buffer that takes the farther loads of a net over its slew limit on its route
ECO_SPLIT_BUFFER = BUFx8_ASAP7_75t_R
ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# column clocks set on the last route's extraction, slices k and k+4 behind
# column k's mux, as the figures measure them (slow corner, late arrival)
ECO_COLUMNS = 4
# ring_clk is not set against the ring registers. measured this way its
# columns stand 26 to 58 ps after the mean ring register (R20), which the
# figures do not limit.
ECO_COLUMN_PORTS = clk
ECO_COLUMN_SLICE = u_slice_
ECO_COLUMN_MUX = u_test_clock.u_col%c_%p_mux.u_mux
ECO_COLUMN_TOLERANCE_PS = 3
# each ring_clk column brought to 10 ps after its slices' clk pins in the
# shift mode, since the ring node's requests into the core are the paths
# that the columns' derates leave short of hold
ECO_PIN_COLUMN_PORTS = ring_clk clk
ECO_PIN_COLUMN_LAG_PS = 10

# finish on the ECO's layout. the ECO's last routing leaves violations on
# scan-enable nets against the supply rails that its retries do not move
# (187, R33), so they are routed again in a session of their own with their
# neighbours. the port registers' clocks are set first, because ten AXI4
# write-response registers behind one clock gate came 55.9 ps ahead of the
# mean flop against the specification's 55.55 ps (R33).
FINISH_MODES = port_clocks timing_func_slow timing_func_fast timing_shift_slow timing_shift_fast \
  timing_capture_slow timing_capture_fast route
FINISH_PORT_SKEW_PS = 45
FINISH_CLEAR_UM = 0.3 1 3

# GDS
GDS_BLOCK_LEFS = views/fpc_slice.lef
GDS_BLOCK_GDS = build/fpc_slice/eco/final.gds
