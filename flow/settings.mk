# ==============================================================================
# settings.mk
# Design and stage settings of the vse_tile flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export TOP              := vse_tile
export LANES            := 32
export THREADS          := 8

# The base, a late change (eco3, eco4), the compact derivative (compact),
# the speed grade (fast) or the low-power revision (low_power), each built
# in a folder of its own. A late change reads the patched copy of the
# sources, the derivative that of eco3, and the speed grade and the
# low-power revision each their own patched copy of eco3's. Eco1 and eco2
# are steps of eco3's RTL and have no layout of their own.
REVISION                ?= base
REVISION_TAG            := $(if $(filter-out base,$(REVISION)),_$(REVISION))

# Set here, not taken from the environment, since a make call of one
# revision passes its own to the make calls of the others
export RTL_DIR          := $(if $(REVISION_TAG),build/$(TOP)$(REVISION_TAG)/src/rtl,rtl)
export RTL_FILES         = $(sort $(wildcard $(RTL_DIR)/*.sv))

# A metal-only change makes the mend stage refuse any change of a cell or
# of the fill. No configuration built here is one.
export METAL_ONLY       := 0

export FUNC_SDC         ?= constraints/func.sdc
export SIGNOFF_SDC_DIR  := /opt/signoff

# ------------------------------------------------------------------------------
# Platform
# ------------------------------------------------------------------------------

FLOW_HOME               ?= /opt/orfs/flow
export PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7
LIB_DIR                 := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR                 := $(PLATFORM_DIR)/lef

# Threshold flavors in order of preference. The first library read sets the
# units, so the macros come last.
VT_FLAVORS              := RVT LVT SLVT
VT_TAGS                 := R L SL
MACROS                  := fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64

lib_files = $(foreach vt,$(VT_FLAVORS), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export SLOW_LIBS        := $(call lib_files,SS)
export TYPICAL_LIBS     := $(call lib_files,TT)
export FAST_LIBS        := $(call lib_files,FF)
export MACRO_LIBS       := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export TECH_LEF         := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS        := $(foreach t,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(t)_1x_220121a.lef)
export MACRO_LEFS       := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
export RC_SCRIPT        := $(PLATFORM_DIR)/setRC.tcl

export SITE             := asap7sc7p5t
export TAP_CELL         := TAPCELL_ASAP7_75t_R

# Rising-edge DFFHQN flops only, since each has an SDFH twin for the scan
# swap. Latches and scan flops are not for synthesis. The router left an M1
# corner spacing marker on the B2 pin of AOI221x1 in every detailed route
# (R07, R08), so that cell is barred too.
export DONT_USE         := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* \
                           AOI221x1_ASAP7*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION := 0.46
# Core outline in um, fixed at RTL freeze from the frozen netlist at 46%
export CORE_SIZE        := 295.218 184.680
export CORE_ASPECT      := 1.6
export CORE_MARGIN      := 2.16
export MACRO_HALO       := 1.08
export PIN_EDGE_ROOM    := 5.4
export FILTER_WIDTH     := 20
export CHANNEL_MIN      := 15.0
export CHANNEL_MAX      := 20.0
export TAP_DISTANCE     := 25
export M7_RESERVED      := 0.3333
export SIGNAL_LAYERS    := M1-M7
# Macro arrangement of flow/floorplan.tcl: tile (Spec 7.1) or compact (10.3)
export MACRO_PLAN       := tile

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Width, spacing and pitch of the M8 and M9 straps of each rail, in um
export SUPPLY_MESH      := 1.6 3.8 10.8
export BUMP_PITCH       := 50
export BUMP_PAD         := 20
export IR_LIMIT_PCT     := 3
export SUPPLY_VOLTAGE   := 0.70
export MACRO_POWER_MW   := fakeram_256x128 3.0 fakeram7_64x256 2.0 fakeram_256x64 2.0 fakeregfile_128x64 2.0
# Sign-off adds the SRAM views' own power at the workload to the power above
# (R12, R19: 5.5 mW for each visited bank), so the drop estimate adds it too
export MACRO_VIEW_POWER_MW := fakeram_256x128 2.9 fakeram7_64x256 2.7 fakeram_256x64 2.8 fakeregfile_128x64 5.5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY    := 0.62
export PLACE_SEED       := 1

# The scan unit's logic packs the band between the bitmaps' tops and the
# banks above them, at the north mouths of the bitmap channels, where the
# global routes of the speed grade (R25), eco3 and the derivative (R36)
# overflowed by one to three tracks. Global placement keeps the band under
# the banks free.
PLACE_INPUT             = $(BUILD)/4_blockages.odb
export PLACE_BLOCKAGES  := 77.0 88.32 222.5 96.12

# ------------------------------------------------------------------------------
# Late changes
# ------------------------------------------------------------------------------

# Eco3 and eco4 are laid out afresh from their patched RTL on the base's
# outline. The west-edge pins are placed by their connections, so every pin
# is copied from the base's floorplan.
ifneq ($(filter eco3 eco4,$(REVISION)),)
PDN_INPUT               = $(BUILD)/2_pins.odb
export PIN_REFERENCE    := build/$(TOP)/2_floorplan.def
endif

# ------------------------------------------------------------------------------
# Compact derivative
# ------------------------------------------------------------------------------

# Its settings replace those above, and only for REVISION=compact
ifeq ($(REVISION),compact)
include flow/compact.mk
endif

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# Its settings replace those above, and only for REVISION=fast
ifeq ($(REVISION),fast)
include flow/fast.mk
endif

# ------------------------------------------------------------------------------
# Low-power revision
# ------------------------------------------------------------------------------

# Its settings replace those above, and only for REVISION=low_power
ifeq ($(REVISION),low_power)
include flow/low_power.mk
endif
