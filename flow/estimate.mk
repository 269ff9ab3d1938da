# ==============================================================================
# estimate.mk
# Drop estimate of the derivative with a local mesh
# ==============================================================================

.PHONY: estimate-local estimate-local-place

ifneq ($(filter estimate-local%,$(MAKECMDGOALS)),)
ifneq ($(REVISION),compact)
$(error estimate-local and estimate-local-place need REVISION=compact)
endif
endif

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The base's M8 and M9 mesh, with the derivative's dense straps over the slot
# 1 banks by the east edge (x 221.5 to 277.6 um, y 90.7 to 133.0 um) and a few
# microns around them
# The speed grade sets LOCAL_MESH and LOCAL_MESH_AREA for its own grid, so
# these are the derivative's alone
ifeq ($(REVISION),compact)
LOCAL_BUILD      := build/$(TOP)_compact_local
LOCAL_OUTER_MESH := 1.6 3.8 10.8
LOCAL_MESH       := 2.0 1.0 6.0
LOCAL_MESH_AREA  := 215.0 88.0 279.8 136.0
endif

# ------------------------------------------------------------------------------
# Power grid and drop estimate
# ------------------------------------------------------------------------------

# The stages read the derivative's floorplan and write their logs and reports
# into their own folder only
estimate-local: private LOGS    := $(LOCAL_BUILD)/logs
estimate-local: private REPORTS := $(LOCAL_BUILD)/reports

estimate-local: $(BUILD)/2_floorplan.odb
	$(call run,3_pdn_local,LIBERTY="$(TYPICAL_LIBS) $(MACRO_LIBS)" FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb \
	    SUPPLY_MESH="$(LOCAL_OUTER_MESH)" LOCAL_MESH="$(LOCAL_MESH)" LOCAL_MESH_AREA="$(LOCAL_MESH_AREA)" \
	    STAGE_ODB=$(LOCAL_BUILD)/3_pdn.odb STAGE_DEF=$(LOCAL_BUILD)/3_pdn.def REPORTS=$(REPORTS) \
	    POWER_SOURCES=$(LOCAL_BUILD)/3_pdn.sources.toml \
	    $(call pnr_command,flow/pdn_local.tcl))
	@cat $(REPORTS)/3_pdn_ir.txt

# ------------------------------------------------------------------------------
# Scan swap and placement
# ------------------------------------------------------------------------------

# The placement stage ends with a global route and its congestion report
estimate-local-place: private LOGS    := $(LOCAL_BUILD)/logs
estimate-local-place: private REPORTS := $(LOCAL_BUILD)/reports

estimate-local-place: estimate-local
	$(call run,4_scan_local,PDN_ODB=$(LOCAL_BUILD)/3_pdn.odb \
	    STAGE_ODB=$(LOCAL_BUILD)/4_scan.odb STAGE_DEF=$(LOCAL_BUILD)/4_scan.def \
	    $(call pnr_command,flow/scan_swap.tcl))
	$(call run,5_place_local,SCAN_ODB=$(LOCAL_BUILD)/4_scan.odb REPORTS=$(REPORTS) \
	    STAGE_ODB=$(LOCAL_BUILD)/5_place.odb STAGE_DEF=$(LOCAL_BUILD)/5_place.def \
	    STAGE_NETLIST=$(LOCAL_BUILD)/5_place.v \
	    $(call pnr_command,flow/place.tcl))
