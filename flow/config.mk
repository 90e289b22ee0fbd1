# Flow settings for hearne_fdb, by stage

# Design and kit
DESIGN ?= hearne_fdb
DESIGN_JSON ?= design.json
CAM_DEPTH ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Every OpenROAD stage but the two detailed routes runs on THREADS threads.
# The stages' results depend on the count, so it is pinned here, and each
# stage's key holds it (see the Makefile).
THREADS = 4

# Views and constraints
SENSOR_LEF ?= views/thermal_monitor.lef
SENSOR_LIB_SLOW ?= views/thermal_monitor_ss.lib
FUNC_SDC ?= constraints/func.sdc
FLOW_SDC ?= constraints/flow.sdc

# Libraries
# The kit ships the cell Liberty zipped; the flow reads run-time copies under build/flow/lib.
LIB_CELL_GROUPS = AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
                  SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123
LIB_MACRO_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                  $(SENSOR_LIB_SLOW)
# The placement and timing stages may size the RTL's clock gates over the L
# flavour's drive strengths, the only clock gates in the Liberty they read.
# Synthesis bars every clock gate, so that the netlist holds only the gates
# that the RTL instantiates.
LIB_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_L
LIB_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LIB_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
LIB_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                 $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                 $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                 $(SENSOR_LEF)

# Synthesis
SYNTH_CLOCK_PERIOD_PS = 840
SYNTH_CARRY_MAP = +/choices/kogge-stone.v
SYNTH_MACROS = fakeram_256x128 fakeregfile_32x46 fakeregfile_128x64 thermal_monitor
SYNTH_DRIVER_CELL = BUFx2_ASAP7_75t_L
SYNTH_LOAD_FF = 3.898
SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_L L
SYNTH_BUFFER = BUFx2_ASAP7_75t_L A Y
SYNTH_CELL_REPORT ?= runs/synth_cells.txt
SYNTH_DONT_USE = $(LIB_DONT_USE) ICG*

# Floorplan
# The outline was fixed at RTL freeze: 8,076.2 um2 of synthesized cells and
# 23,356.9 um2 of macros at 54% give a core of 58,206 um2, which at 1.7:1 is
# 685 rows of 0.27 um and 13,113 sites of 0.024 um.
FLOORPLAN_UTILIZATION = 0.54
FLOORPLAN_ASPECT = 1.7
FLOORPLAN_CORE_WIDTH = 314.712
FLOORPLAN_CORE_HEIGHT = 184.950
FLOORPLAN_DIE_MARGIN = 2.16
FLOORPLAN_SITE = asap7sc7p5t
FLOORPLAN_TAPCELL = TAPCELL_ASAP7_75t_R
FLOORPLAN_TAP_DISTANCE = 25

# Macros
MACRO_WAY_CHANNEL = 10
MACRO_WAY_GAP = 2.12
MACRO_SENSOR_HALO = 4
MACRO_SENSOR_OFFSET = 10
MACRO_CENTER_GAP = 10
MACRO_ROW_HALO = 0.54

# Pins
PIN_HORIZONTAL_LAYER = M6
PIN_VERTICAL_LAYER = M5
PIN_PASSTHROUGH_SPAN = 70
PIN_SOUTH_PITCHES = 4

# Power grid
PDN_RAIL_WIDTH = 0.018
PDN_M5_WIDTH = 0.12
PDN_M5_PITCH = 5.4
PDN_M6_WIDTH = 0.288
PDN_M6_PITCH = 5.4
PDN_M7_WIDTH = 0.544
PDN_M7_PITCH = 10.8
PDN_TOP_WIDTH = 1.6
# Dense upper straps carry the bump current, and the two-port macros, which
# draw as much as a bank from a fifth of its area, get straps of their own.
# With these the IR solver read 1.94% on VDD and 2.72% on VSS on route_03's
# placement and power, against 10.00% and 11.54% with M7 at 21.6 um and M8
# and M9 at 25 um.
PDN_M8_PITCH = 6.4
PDN_M9_PITCH = 14.0
PDN_TWO_PORT_M5_PITCH = 1.08
PDN_TWO_PORT_M6_PITCH = 2.7
PDN_TWO_PORT_M7_PITCH = 2.7
PDN_SENSOR_STRAP_WIDTH = 1.6

# Scan
# The sensor divider and the ts_clk registers that drive the sensor's inputs
# cannot shift at the clk rate. A synchronizer's first stage must feed its
# second stage alone, so it is on no chain and needs no scan flop.
SCAN_KEEP_PLAIN = u_sensor_if.divider_q* sensor_trim* sensor_en* \
                  u_rst_sync_*.stage1_q* u_sensor_if.u_alarm_sync.stage1_q*
SCAN_ENABLE_PORT = scan_en

# Placement
PLACE_DENSITY = 0.62
PLACE_SETUP_MARGIN_PS = 10

# Spare cells
# Clusters on a grid over the registers, and two for the worked patch of the
# learn switch (Hearne-FDB specification, Spare cells). The ends are the CTRL register and
# the lookup front's learn flags.
SPARE_KINDS = flow/spares.csv
SPARE_GRID_UM = 60
SPARE_MIN_REGISTERS = 40
SPARE_DENSE_REGISTERS = 600
SPARE_CLUSTER_WIDTH_UM = 6
SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
SPARE_TIE_LOW_PIN = L
SPARE_TIE_LOADS = 32
SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L
SPARE_REGISTER_END = learn_en$$* sweep_en$$*
SPARE_GATE_END = u_lookup_front.in_learn* u_lookup_front.stage_learn*
# The k-th nearest spare of each kind, k being what the worked patch takes,
# must lie within 50 um of 95% of the registers and of the patch's ends, and
# within 100 um of every register (Hearne-FDB specification, Spare cells).
SPARE_REACH_P95_UM = 50
SPARE_REACH_UM = 100

# Routing layers
ROUTE_MIN_LAYER = M2
ROUTE_MAX_LAYER = M7
ROUTE_CLOCK_MIN_LAYER = M4

# Scan chains
STITCH_CHAINS = 16
STITCH_IN_PORT = scan_in
STITCH_OUT_PORT = scan_out
STITCH_CLOCK_PORT = clk
STITCH_OFF_CHAIN =
STITCH_TEST_PORT = test_mode
STITCH_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
STITCH_ENABLE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
STITCH_ENABLE_LEAF_LOADS = 32
STITCH_ENABLE_FANOUT = 4

# Clock tree
# The RAM and register file views are typical only, so they serve the fast corner too.
CTS_FAST_CELL_GROUPS = $(subst _SS_,_FF_,$(LIB_CELL_GROUPS))
CTS_FAST_MACRO_FILES = $(filter-out $(SENSOR_LIB_SLOW),$(LIB_MACRO_FILES)) views/thermal_monitor_ff.lib
CTS_WIRE_LAYER = M5
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_MACRO_BUFFER = BUFx12_ASAP7_75t_L
# A macro clock gate drives the macro's 25 fF clock pin, or two of them. At SS an
# ICGx1 takes 140 ps with 290 ps of slew on one pin, ICGx5 49 ps and ICGx8DC
# 32 ps, against 36 ps for the BUFx12 that stood there before the gates.
CTS_MACRO_GATE = ICGx8DC_ASAP7_75t_L
# Register gate clones, smallest first: each leaf's clone takes the first size
# whose registers arrive within the tolerance of what the leaf buffer gave them.
CTS_GATE_SIZES = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
CTS_GATE_TOLERANCE_PS = 5
CTS_GATE_DIAMETER_UM = 25
CTS_GATE_FEED_TOLERANCE_PS = 8
CTS_GATE_SMALLEST_LOADS = 4
CTS_GATE_FEED_ROUNDS = 3
# A leaf cluster of 30 um left its buffer at one side and the far flops at
# 63.9 ps of clock slew at TT (route_05, limit 60 ps), so clusters span 20 um.
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 20
CTS_SETUP_MARGIN_PS = 5
CTS_HOLD_MARGIN_PS = 10

# Timing repair from the clock tree on
# Setup repair may swap cells to SLVT (at most a quarter of the cells); the flops,
# the tree and the hold buffers stay LVT.
REPAIR_SLVT_GROUPS = $(subst _LVT_,_SLVT_,$(filter-out SEQ_%,$(LIB_CELL_GROUPS)))
REPAIR_SLVT_CELLS = *_ASAP7_75t_SL
# Hold repair may use the kit's delay cells, which the platform bars with its other
# weak cells (*xp*). One delay cell does the work of several buffers: the first pass
# added 5,561 buffers for hold, most on scan paths from one flop's QN to the next SI.
REPAIR_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# The route stage's last repair keeps margins from the limits, since sign-off's
# extraction reads long nets above the global route's estimate. On route_05 a
# repair to 0 ps and 10% on the estimate gave -19.5 ps of setup at SS and slews
# up to 14% over the limit. It also buffers each scan_in port.
REPAIR_ROUTE_SETUP_MARGIN_PS = 30
REPAIR_SLEW_MARGIN = 20
REPAIR_CAP_MARGIN = 20
REPAIR_HOLD_DELAY_CELL = HB4xp67_ASAP7_75t_L
REPAIR_HOLD_SETUP_GUARD_PS = 150
REPAIR_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Global route
GROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
GROUTE_SETUP_MARGIN_PS = 10
GROUTE_HOLD_MARGIN_PS = 10
GROUTE_REPAIR_ITERATIONS = 3
GROUTE_REPAIR_ROUNDS = 3

# Useful skew at the memories (flow/skew.tcl)
SKEW_MEMORIES = fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46
SKEW_OUT_AIM_PS = 25
SKEW_ADVANCE_MIN_PS = 40
SKEW_LEVELS_MAX = 2

# Detailed route and fill
# Detailed routing takes most of the run and about 32 GB, so it runs alone on more
# threads than the other stages. Pin the count: the router's result depends on it.
DROUTE_THREADS = 12
# The ECO stage repairs on the routed database's extraction, removes every
# signal wire and routes the whole die again from the guides, since a second
# route among the kept wires did not converge (route_06). On route_07 it took
# 3,611 s and at most 37.9 GB on 12 threads, alone on the machine.
DROUTE_ECO_THREADS = 12
ECO_REROUTE = 1
# The ECO stage repairs on the routed database's extraction. Its setup margin
# covers the second route over the whole die, which moves every net: on
# route_07 a repair to +11.9 ps (margin 15 ps) came back from the second route
# at -3.3 ps, 15.2 ps lower on another path. 25 ps keeps the +10 ps aim at SS
# through a shift of that size. The names start with ECO_ so that only the ECO
# stage's key holds them.
ECO_SETUP_MARGIN_PS = 25
ECO_HOLD_MARGIN_PS = 10
# Clock slew at the slow corner on the ECO's extraction above which a register's
# clock driver takes the next size. Sign-off's limit is 60 ps at TT; route_17
# read 60.2 ps there where this extraction read 77.2 ps at SS, so 71 ps here
# stands for about 55 ps at TT.
ECO_CLOCK_SLEW_PS = 71
# Threshold swaps after the second route keep the wires, so they aim at the
# +10 ps margin at SS directly, with 5 ps for the difference between the flow's
# extraction and sign-off's.
SWAP_SETUP_MARGIN_PS = 15
# SLVT cells on hold paths within 15 ps at the fast corner go back to LVT where
# their setup slack is at least 40 ps, since sign-off read one such path 9.7 ps
# below the flow (route_08).
SWAP_HOLD_MARGIN_PS = 15
SWAP_HOLD_SETUP_GUARD_PS = 40
ROUTE_END_ITERATION = 64
ROUTE_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                   DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
FILL_OTHER_VT_CELLS = $(foreach vt,R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                        DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                        DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# Sensor clock hold
# The flow's two-corner sessions read ts_clk hold about 200 ps short, so a
# session of the fast corner alone times it before GDS.
TS_HOLD_MARGIN_PS = 0

# GDS
GDS_CELL_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*|thermal_monitor

# Hand-off views
VIEW_PIN_ORDER = scripts/hearne_fdb.pin_order.csv
VIEW_SPARE_MAP = scripts/hearne_fdb.spares.csv
VIEW_SENSOR_FILES = $(SENSOR_LEF) views/thermal_monitor_ss.lib views/thermal_monitor_tt.lib \
                    views/thermal_monitor_ff.lib rtl/thermal_monitor.v
