# DESIGN
export DESIGN_NAME     = marimba_stc
export FUNC_SDC        = constraints/marimba_stc_func.sdc
export SHIFT_SDC       = constraints/marimba_stc_shift.sdc
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The first threshold gives the flops and the clock buffers.
export VT_LIST         = LVT SLVT
VT_TAG_LVT             = L
VT_TAG_RVT             = R
VT_TAG_SLVT            = SL
export MACRO_MASTER    = fakeram7_2048x39
export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS       = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
export MACRO_LEFS      = $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
corner_libs            = $(foreach vt,$(VT_LIST),\
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
# The SRAM has a typical view only, and it is read last so that the cells set the units.
export SLOW_LIB_FILES  = $(strip $(call corner_libs,SS)) $(PLATFORM_DIR)/lib/NLDM/$(MACRO_MASTER).lib
export FAST_LIB_FILES  = $(strip $(call corner_libs,FF)) $(PLATFORM_DIR)/lib/NLDM/$(MACRO_MASTER).lib

# SYNTHESIS
# DFFHQx4 has no scan twin, the weak x1p and xp cells crowd the pins, and the
# flow swaps only rising-edge DFFHQN flops, so every other sequential cell is barred.
export DONT_USE_CELLS  = DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICGx*DC_* \
                         *x1p*_ASAP7* *xp*_ASAP7*
export SYNTH_EFFORT    = medium
export SLVT_MAX_SHARE  = 32
# Register groups that synthesis gates, by name. Empty gates none.
export CLOCK_GATE_GROUPS   =
export CLOCK_GATE_CELL     = ICGx4_ASAP7_75t_L
export CLOCK_GATE_MIN_BITS = 8
export CLOCK_GATE_MAX_BITS = 64

# FLOORPLAN
export CORE_UTILIZATION = 52
export OUTLINE_RATIO   = 12
export CORE_ROWS       = 618
# 2.16 um is a whole number of rows and of M4 pitches, so the rows and the
# SRAM pins both stay on the platform's tracks.
export CORE_MARGIN     = 2.16
export PLACE_SITE      = asap7sc7p5t
# A core width in sites keeps the core of an earlier floorplan. Empty sizes
# the core from the netlist at CORE_UTILIZATION.
export FLOORPLAN_CORE_SITES =

# MACROS
export MACRO_HALO      = 1.08
export HUB_MODULES     = u_ingress u_response u_spill u_errlog
export WEST_MODULES    = u_regs u_core_reset_sync u_reg_reset_sync
export QUEUE_UNITS     = u_queue
export PAIR_RESET      = pair_rst_n
export HUB_RESET       = hub_rst_n
export REGION_MIN_WIDTH = 10.8
# Fixed SRAM positions as bank:x:orientation, x in um from the die origin and
# the orientation as place_macro takes it. Empty places the SRAMs by region area.
export MACRO_PLACEMENT  =

# PINS
export PIN_ORDER_FILE  = flow/pin_order.cfg
export PIN_LAYER_EDGE  = M5
export PIN_LAYER_WEST  = M4

# RESERVED TRACKS
export RESERVED_LAYERS = M6 M7
export RESERVED_EVERY  = 4
export RESERVED_FIRST  = 2

# PADDING
export PADDING_MIN_PINS = 5
export PADDING_SITES   = 1

# TAPS
export TAP_CELL        = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE    = 25
export TAP_LIMIT       = 30

# POWER GRID
# The M9 pitch and first strap are whole multiples of the reserved track pitch
# (0.256 um), which keeps every M9 strap centred between two reserved M7 tracks.
export PDN_M8_WIDTH    = 0.12
export PDN_M8_ROWS     = 40
export PDN_M9_WIDTH    = 1.6
export PDN_M9_PITCH    = 10.24
export PDN_M9_FIRST    = 2.56
export PDN_PIN_LAYER   = M9
# With PDN_VDD_SECOND_STRAPS set, every VDD M9 strap over the core gets a
# second strap beside it, joined at both ends by a bridge and to every VDD M8
# strap that it crosses by a via; PDN_VSS_SECOND_STRAPS does the same for VSS.
# This metal ends short of the die edges, so it is no supply pin.
export PDN_VDD_SECOND_STRAPS = 0
export PDN_VSS_SECOND_STRAPS = 0
export PDN_SECOND_OFFSET     = 2.56
export PDN_SECOND_WIDTH      = 1.44
export PDN_SECOND_END        = 1.6
export PDN_SECOND_BRIDGE     = 1.8
export PDN_SECOND_SPACING    = 1.0

# SCAN
# The first stage of a synchronizer stays plain: a chain must not end on it.
export SCAN_FLOP_FROM  = DFFHQN
export SCAN_FLOP_TO    = SDFH
export SCAN_ENABLE     = scan_en
export SCAN_PLAIN      = u_core_reset_sync.* u_reg_reset_sync.* *.sync_q1*
export SCAN_TIE_CELL   = TIELOx1_ASAP7_75t_L
export SCAN_TIE_PIN    = L
export SCAN_TIE_GROUP  = 32
# Inferred clock gates whose test enable goes to the scan enable. Empty
# leaves every gate as synthesis wired it.
export SCAN_GATE_CELLS =
export SCAN_GATE_TEST_PIN = SE

# PLACEMENT
export SIGNAL_LAYERS   = M2-M7
export CLOCK_LAYERS    = M5-M6
export POWER_LAYERS    = M8 M9
export PLACE_DENSITY   = 0.55
export PLACE_REGION_TYPE = INCLUSIVE
export PLACE_DONT_USE  = SDFH*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
# Clock gates that go to the centre of their flops after global placement.
# Empty moves none.
export PLACE_GATE_CELLS =

# VIEWS
# The abstract closes gaps narrower than twice ABSTRACT_CLOSING (um) in a
# layer's shapes, so the logic area is covered in one piece. The grid layers
# are written shape by shape.
export ABSTRACT_CLOSING      = 5
export ABSTRACT_EXACT_LAYERS = M8 M9
