PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# threshold flavours: the first gives flops, taps and tie cells
VT_LIST ?= LVT RVT SLVT
VT_TAG = $(patsubst %VT,%,$(1))
PRIMARY_VT_TAG = $(call VT_TAG,$(firstword $(VT_LIST)))

# libraries by corner
CELL_GROUPS = AO INVBUF OA SIMPLE SEQ
lib_file = $(lastword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_*.lib*)))
corner_libs = $(foreach vt,$(VT_LIST),$(foreach group,$(CELL_GROUPS),$(call lib_file,$(group),$(vt),$(1))))

MACRO_NAMES = fakeram_256x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)

SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
TYPICAL_LIBS = $(call corner_libs,TT)
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)
RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
TRACKS_SCRIPT = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# cells kept out of synthesis and repair
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*

# delay cells for hold repair alone: the xp pattern above keeps them out of synthesis and the
# other repairs, and in the slice they routed and passed DRC
HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

TAP_CELL = TAPCELL_ASAP7_75t_$(PRIMARY_VT_TAG)
TIE_HIGH = TIEHIx1_ASAP7_75t_$(PRIMARY_VT_TAG) H
TIE_LOW = TIELOx1_ASAP7_75t_$(PRIMARY_VT_TAG) L
SITE = asap7sc7p5t

# routing and the gds
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)
GDS_ALLOW_EMPTY = fakeram
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
FILL_CELLS = $(foreach vt,$(VT_LIST),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(call VT_TAG,$(vt))))
