# Flow settings of bts, by stage

DESIGN := bts
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Every step runs on a fixed thread count, so that a rerun repeats.
THREADS := 6

# kit views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_RC := $(PLATFORM_DIR)/setRC.tcl
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Liberty by corner
# RVT comes first because the first file sets the units (ps, fF). The SRAMs
# have a typical view only, which every corner reads last.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
lib_files = $(foreach vt,RVT LVT SLVT,$(foreach group,$(CELL_GROUPS), \
              $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[0-2]*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
LIBS_SS := $(call lib_files,SS) $(MACRO_LIBS)
LIBS_TT := $(call lib_files,TT) $(MACRO_LIBS)
LIBS_FF := $(call lib_files,FF) $(MACRO_LIBS)

# synthesis
# The platform bars the smallest sizes to ease congestion. Scan flops come from
# the swap after the floorplan. DFFHQx4, DFFLQx4 and the falling-edge flops have
# no rising-edge scan twin. Clock gates come from the RTL and, for registers
# that share an enable, from synthesis, always as the smallest gate, which the
# clock tree then drives.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQx4* DFFLQN*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
# A gate costs about as much clock power as two flops, so only groups of eight
# bits or more get one.
CLOCK_GATE_MIN_BITS := 8
# Layout may resize scan flops and clock gates, but keeps the other bars.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN*
SYNTH_EFFORT := medium
# Extra price of the leakiest threshold twin, so that SLVT only goes where
# timing needs it (at most 25% of cells, which scripts/check_slvt.py holds).
SYNTH_LEAK_PRICE := 0.04

# floorplan
CORE_UTILIZATION := 62
# Placement repair, port buffers and the hold repair add 11 to 13% to the
# synthesized cell area, so the outline is sized for the cells that the routed
# layout will hold. 9% keeps the routed utilization under 64% and the die
# under its 35,500 um2.
REPAIR_GROWTH := 9
# die width over die height
DIE_ASPECT := 1.6
# die edge to core, a multiple of both the row (0.27) and the M4 pitch (0.048)
CORE_MARGIN := 2.16
SITE := asap7sc7p5t
# Each pair of banks faces across a channel whose rows must be at least 14 um
# long, or they get no taps. With the 0.54 um row halo on both sides and rows
# cut on the 0.054 um site, a 15.12 um channel keeps rows of 14.04 um.
MIN_ROW_WIDTH := 14
CHANNEL := 15.12
ROW_HALO_X := 0.54
ROW_HALO_Y := 0.54
# hierarchical names of the SRAMs: lane index, Jacobian bank, elimination bank
LANE_PATTERN := lane[^0-9/]*([0-9]+)
JACOBIAN_PATTERN := (?:^|[^a-z0-9])j(?:ac|acobian)?_?(?:bank)?_?\[?([0-3])(?:[^0-9]|$$)
ELIMINATION_PATTERN := (?:^|[^a-z0-9])e(?:lim|limination)?_?(?:bank)?_?\[?([01])(?:[^0-9]|$$)
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
# pins
NORTH_PINS := core_clk fab_clk core_rst_n fab_rst_n cmd_* sts_* scan_* test_mode
SOUTH_PINS := asm_*
PIN_LAYERS_H := M4 M6
PIN_LAYERS_V := M5 M7
# routing layers: M8 and M9 belong to the chip
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7

# power grid
# M1 and M2 follow the rails, M5 and M6 carry the straps, and the supply pins
# are the M7 straps, where the chip's M8 straps land.
RAIL_WIDTH := 0.018
M5_STRAP := 0.12 0.072 5.4 1.08
M6_STRAP := 0.288 0.096 10.8 2.16
M7_STRAP := 0.544 0.128 10.8 4.32
MACRO_M5_STRAP := 0.12 0.072 4.32 1.08
# V6 cuts at the pdngen default pitch break the kit's via spacing.
M6_M7_CUT_PITCH := 0.078

# scan
# Chains hold at most 1,200 flops, core and fabric flops apart: 19 chains of
# core flops and one of fabric flops, as the constraints name them.
SCAN := 1
SCAN_MAX_CHAIN := 1200
SCAN_CORE_CHAINS := 19
SCAN_FAB_CHAINS := 1
SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_R

# placement
PLACE_DENSITY := 0.70
PLACE_PAD := 1

# spare cells for metal-only changes (floorplan chapter of doc/plan.rst)
# Groups of one mix stand where the registers are, the last SPARE_FAR_GROUPS
# of them where the others leave registers farthest away. Each group ties its
# inputs to its own tie cells, at most SPARE_TIE_FANOUT inputs each. The
# outline counts the spares' area with the synthesized cells.
SPARE_PREFIX := spare_
SPARE_GROUPS := 90
SPARE_FAR_GROUPS := 10
SPARE_MIX := INVx2_ASAP7_75t_R:4 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:1 \
    OAI21x1_ASAP7_75t_R:1 AOI22x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1
SPARE_TIE_LOW := TIELOx1_ASAP7_75t_R
SPARE_TIE_FANOUT := 15
SPARE_BIN := 5
SPARE_MAX_DISTANCE := 22

# clock tree, in ps
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_R
CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
# Registers on port paths must stand within 30 ps of the mean arrival.
CTS_MAX_SKEW := 30
# Leaves filled up to the fan-out limit (24) made the tree two levels deeper
# and 70 ps later, which left the link's port registers, on a short branch
# of the root, 80 ps before the mean arrival at SS.
CTS_CLUSTER_SIZE := 16

# fill, in every threshold flavour so that each implant gap closes
FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# electrical repair: loads a net may drive
MAX_FANOUT := 24

# timing repair, in ps
# Repair after the tree aims at the ECO's margin too: routing took up to 5 ps
# from an FMA trailing-zero chain that the ECO round could no longer recover.
SETUP_MARGIN := 10
HOLD_MARGIN := 5
# The ECO round on the routed database aims higher: the whole sign-off run of
# commit 577a72b read the link's input paths up to 4 ps worse than the flow.
ECO_SETUP_MARGIN := 10
