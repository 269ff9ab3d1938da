# ==============================================================================
# backend.mk
# vse_tile stages from scan stitching to GDS
# ==============================================================================

# Included by the Makefile after the placement stage, whose folders, stamp
# and run functions it uses
-include tools/backend.mk
export CTS_OPTIONS   ?=
export HOLD_OPTIONS  ?=
export ROUTED_REPAIR ?=

.PHONY: spares stitch cts groute route mend balance final gds scan-shift scan-shift-selftest backend

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Spare cells, a set beside each of these units
export SPARE_GROUPS          := u_walker u_result u_ahb

# Scan chains
export SCAN_CHAINS           := 16
export SCAN_OUT_BUFFER       := BUFx4_ASAP7_75t_R
export SCAN_EN_BUFFER        := BUFx4_ASAP7_75t_R
export SCAN_EN_FANOUT        := 24

# Port buffers
export PORT_BUFFER           := BUFx2_ASAP7_75t_R

# Clock trees
export CLOCK_PORTS           := clk hclk
export CLOCK_RC_LAYER        := M5
export CLOCK_LAYERS          := M4-M6
export CTS_ROOT_BUFFER       := BUFx12_ASAP7_75t_L
export CTS_BUFFERS           := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export MACRO_CLOCK_TOLERANCE := 25

# Timing repair, in ps
export SETUP_MARGIN          := 10
export HOLD_MARGIN           := 10
# HB4xp67 is left out, since the router could not reach its A pin without an
# M1 corner spacing marker where neighbours were close (R08)
export HOLD_CELLS            := $(foreach size,1 2 3,HB$(size)xp67_ASAP7_75t_R)

# Routing. Detailed routing starts only within GROUTE_SLACK_LIMIT ps of
# setup and hold on global routes. M1 carries the cells' pins alone: routed
# M1 that met a pin widened it over the cell's V0, which the sign-off deck
# fails (V0.M1.AUX.3 in R07 and R09), and the stock platform routes from M2.
export ROUTE_LAYERS          := M2-M7
export GROUTE_ADJUSTMENTS    := M2 0.2 M3 0.0 M4 0.2 M5 0.0 M6 0.0 M7 0.0
export GROUTE_SLACK_LIMIT    := 20
export ROUTE_MEND_ROUNDS     := 3
export MEND_ROUNDS           := 4
# Clock balance on the routed tree. The target is the skew of Spec 8.9, and
# a leaf group's driver is changed only for a cell that keeps the group inside
# the target less the margin at both corners. Buffers are exchanged for
# weaker buffers or delay cells, clock gates for weaker gates of the same
# width. The slew bound at the slow corner keeps sign-off's typical limit.
# The larger buffers of the second list serve groups of 30 leaves and more,
# such as the AXI port's read data registers, which no cell of the first list
# drives within the slew bound (R38). Where the clock stays over the target
# less the margin, the group with its latest leaf gets a faster buffer from
# the late list.
export CLOCK_SKEW_TARGET     := 30
export CLOCK_SKEW_MARGIN     ?= 3
export CLOCK_SLEW_LIMIT      := 55
export BALANCE_BUFFERS       := $(foreach size,1 2 3,HB$(size)xp67_ASAP7_75t_R) \
                                $(foreach tag,R L,$(foreach size,2 3 4 5 6f,BUFx$(size)_ASAP7_75t_$(tag)))
export BALANCE_SLOW_BUFFERS  := $(foreach tag,R L,$(foreach size,8 10 12,BUFx$(size)_ASAP7_75t_$(tag)))
export BALANCE_LATE_BUFFERS  := $(foreach tag,L SL,$(foreach size,2 3 4 5 6f 8 10 12,BUFx$(size)_ASAP7_75t_$(tag)))
export BALANCE_GATES         := $(foreach tag,$(VT_TAGS),$(foreach size,4DC 5p33DC 6p67DC 8DC,ICGx$(size)_ASAP7_75t_$(tag)))
# Decaps and fillers in every flavor, since a gap takes the implant of its
# neighbours
export DECAP_CELLS           := $(foreach tag,$(VT_TAGS),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(tag)))
export FILL_CELLS            := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# Final netlist and parasitics
export PHYSICAL_CELLS        := $(TAP_CELL) $(DECAP_CELLS) $(FILL_CELLS)
export RCX_RULES             := $(PLATFORM_DIR)/rcx_patterns.rules

# GDS. No macro of the kit has a layout, so each stays an empty cell.
KLAYOUT_TECH                 := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS                     := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
MACRO_GDS                    :=
GDS_ALLOW_EMPTY              := fake.*

BACKEND_STAGES := 5_spares 6_stitch 7_cts 8_groute 9_route 9_mend 9_balance final gds

# ------------------------------------------------------------------------------
# 5 Spare cells
# ------------------------------------------------------------------------------

SPARES_SETTINGS := DONT_USE SIGNAL_LAYERS FUNC_SDC SPARE_GROUPS

spares: $(BUILD)/5_spares.odb

$(STAMPS)/spares.sha: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(BUILD)/5_place.odb $(SDC_FILES) flow/spares.tcl flow/libraries.tcl,\
	    $(call pnr_command,flow/spares.tcl) $(call settings_of,$(SPARES_SETTINGS)))

$(BUILD)/5_spares.odb $(BUILD)/5_spares.def &: $(STAMPS)/spares.sha
	$(call run,5_spares,PLACE_ODB=$(BUILD)/5_place.odb \
	    STAGE_ODB=$(BUILD)/5_spares.odb STAGE_DEF=$(BUILD)/5_spares.def \
	    $(call pnr_command,flow/spares.tcl))

# ------------------------------------------------------------------------------
# 6 Scan stitching
# ------------------------------------------------------------------------------

STITCH_SETTINGS := DONT_USE SIGNAL_LAYERS FUNC_SDC TAP_CELL SCAN_CHAINS SCAN_OUT_BUFFER \
                   SCAN_EN_BUFFER SCAN_EN_FANOUT

stitch: $(BUILD)/6_stitch.odb

$(STAMPS)/stitch.sha: $(BUILD)/5_spares.odb FORCE
	$(call stamp,$(BUILD)/5_spares.odb $(SDC_FILES) flow/scan_stitch.tcl flow/libraries.tcl,\
	    $(call pnr_command,flow/scan_stitch.tcl) $(call settings_of,$(STITCH_SETTINGS)))

$(BUILD)/6_stitch.odb $(BUILD)/6_stitch.def $(BUILD)/6_stitch.v $(REPORTS)/6_stitch_chains.txt &: $(STAMPS)/stitch.sha
	$(call run,6_stitch,PLACE_ODB=$(BUILD)/5_spares.odb REPORTS=$(REPORTS) \
	    STAGE_ODB=$(BUILD)/6_stitch.odb STAGE_DEF=$(BUILD)/6_stitch.def \
	    STAGE_NETLIST=$(BUILD)/6_stitch.v \
	    $(call pnr_command,flow/scan_stitch.tcl))

# ------------------------------------------------------------------------------
# 7 Clock trees and repair
# ------------------------------------------------------------------------------

CTS_SETTINGS := SLOW_LIBS FAST_LIBS MACRO_LIBS FUNC_SDC DONT_USE ROUTE_LAYERS TAP_CELL PORT_BUFFER \
                CLOCK_PORTS CLOCK_RC_LAYER CLOCK_LAYERS CTS_ROOT_BUFFER CTS_BUFFERS CTS_OPTIONS \
                MACRO_CLOCK_TOLERANCE SETUP_MARGIN HOLD_MARGIN HOLD_CELLS HOLD_OPTIONS

cts: $(BUILD)/7_cts.odb

# A revision may hold the port nets that placement buffered before the tree
# stage (flow/ports.tcl), or size its macro clock gates (flow/macro_gates.tcl)
CTS_INPUT ?= $(BUILD)/6_stitch.odb

$(STAMPS)/ports.sha: $(BUILD)/6_stitch.odb FORCE
	$(call stamp,$(BUILD)/6_stitch.odb flow/ports.tcl flow/libraries.tcl,\
	    $(call pnr_command,flow/ports.tcl) CLOCK_PORTS=$(CLOCK_PORTS))

$(BUILD)/6_ports.odb $(BUILD)/6_ports.def &: $(STAMPS)/ports.sha
	$(call run,6_ports,STITCH_ODB=$(BUILD)/6_stitch.odb STAGE_ODB=$(BUILD)/6_ports.odb STAGE_DEF=$(BUILD)/6_ports.def \
	    $(call pnr_command,flow/ports.tcl))

# The low-power revision sizes the clock gates of its macro clock pins
# (flow/macro_gates.tcl)
$(STAMPS)/macro_gates.sha: $(BUILD)/6_stitch.odb FORCE
	$(call stamp,$(BUILD)/6_stitch.odb flow/macro_gates.tcl flow/libraries.tcl,\
	    $(call pnr_command,flow/macro_gates.tcl) MACRO_GATE_CELL=$(MACRO_GATE_CELL) MACRO_GATE_COUNT=$(MACRO_GATE_COUNT))

$(BUILD)/6_gates.odb $(BUILD)/6_gates.def &: $(STAMPS)/macro_gates.sha
	$(call run,6_gates,STITCH_ODB=$(BUILD)/6_stitch.odb STAGE_ODB=$(BUILD)/6_gates.odb STAGE_DEF=$(BUILD)/6_gates.def \
	    $(call pnr_command,flow/macro_gates.tcl))

$(STAMPS)/cts.sha: $(CTS_INPUT) FORCE
	$(call stamp,$(CTS_INPUT) $(SDC_FILES) flow/cts.tcl,\
	    $(call pnr_command,flow/cts.tcl) $(call settings_of,$(CTS_SETTINGS)))

$(BUILD)/7_cts.odb $(BUILD)/7_cts.def $(BUILD)/7_cts.v $(REPORTS)/7_cts_macro_clocks.txt &: $(STAMPS)/cts.sha
	$(call run,7_cts,STITCH_ODB=$(CTS_INPUT) REPORTS=$(REPORTS) \
	    STAGE_ODB=$(BUILD)/7_cts.odb STAGE_DEF=$(BUILD)/7_cts.def \
	    STAGE_NETLIST=$(BUILD)/7_cts.v \
	    $(call pnr_command,flow/cts.tcl))

# ------------------------------------------------------------------------------
# 8 Global route and repair
# ------------------------------------------------------------------------------

GROUTE_SETTINGS := SLOW_LIBS FAST_LIBS MACRO_LIBS FUNC_SDC DONT_USE ROUTE_LAYERS THREADS \
                   CLOCK_RC_LAYER CLOCK_LAYERS GROUTE_ADJUSTMENTS GROUTE_SLACK_LIMIT \
                   SETUP_MARGIN HOLD_MARGIN HOLD_CELLS HOLD_OPTIONS

groute: $(BUILD)/8_groute.odb

$(STAMPS)/groute.sha: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$(BUILD)/7_cts.odb $(SDC_FILES) flow/route.tcl,\
	    $(call pnr_command,flow/route.tcl) $(call settings_of,$(GROUTE_SETTINGS)))

$(BUILD)/8_groute.odb: $(STAMPS)/groute.sha
	$(call run,8_groute,ROUTE_STEP=global ROUTE_INPUT=$(BUILD)/7_cts.odb REPORTS=$(REPORTS) \
	    STAGE_ODB=$(BUILD)/8_groute.odb \
	    $(call pnr_command,flow/route.tcl))

# ------------------------------------------------------------------------------
# 9 Detailed route and fill
# ------------------------------------------------------------------------------

ROUTE_SETTINGS := SLOW_LIBS FAST_LIBS MACRO_LIBS FUNC_SDC DONT_USE ROUTE_LAYERS THREADS \
                  CLOCK_RC_LAYER CLOCK_LAYERS HOLD_CELLS DECAP_CELLS FILL_CELLS ROUTE_MEND_ROUNDS \
                  RCX_RULES ROUTED_REPAIR

route: $(BUILD)/9_route.odb

$(STAMPS)/route.sha: $(BUILD)/8_groute.odb FORCE
	$(call stamp,$(BUILD)/8_groute.odb $(SDC_FILES) flow/route.tcl,\
	    $(call pnr_command,flow/route.tcl) $(call settings_of,$(ROUTE_SETTINGS)))

$(BUILD)/9_route.odb $(BUILD)/9_route.def &: $(STAMPS)/route.sha
	$(call run,9_route,ROUTE_STEP=detailed ROUTE_INPUT=$(BUILD)/8_groute.odb REPORTS=$(REPORTS) \
	    STAGE_ODB=$(BUILD)/9_route.odb STAGE_DEF=$(BUILD)/9_route.def \
	    $(call pnr_command,flow/route.tcl))

# ------------------------------------------------------------------------------
# 9 Mending the last router markers
# ------------------------------------------------------------------------------

MEND_SETTINGS := ROUTE_LAYERS CLOCK_LAYERS THREADS DECAP_CELLS FILL_CELLS TAP_CELL MEND_ROUNDS METAL_ONLY

mend: $(BUILD)/9_mend.odb

$(STAMPS)/mend.sha: $(BUILD)/9_route.odb FORCE
	$(call stamp,$(BUILD)/9_route.odb $(REPORTS)/9_route_drc.rpt flow/drc_mend.tcl,\
	    $(call pnr_command,flow/drc_mend.tcl) $(call settings_of,$(MEND_SETTINGS)))

$(BUILD)/9_mend.odb $(BUILD)/9_mend.def &: $(STAMPS)/mend.sha
	$(call run,9_mend,ROUTE_ODB=$(BUILD)/9_route.odb ROUTE_DRC=$(REPORTS)/9_route_drc.rpt \
	    REPORTS=$(REPORTS) STAGE_ODB=$(BUILD)/9_mend.odb STAGE_DEF=$(BUILD)/9_mend.def \
	    $(call pnr_command,flow/drc_mend.tcl))

# ------------------------------------------------------------------------------
# 9 Clock balance on the extracted tree
# ------------------------------------------------------------------------------

BALANCE_SETTINGS := SLOW_LIBS FAST_LIBS MACRO_LIBS FUNC_SDC ROUTE_LAYERS CLOCK_LAYERS THREADS RCX_RULES \
                    FILL_CELLS SETUP_MARGIN HOLD_MARGIN CLOCK_SKEW_TARGET CLOCK_SKEW_MARGIN \
                    CLOCK_SLEW_LIMIT BALANCE_BUFFERS BALANCE_SLOW_BUFFERS BALANCE_LATE_BUFFERS \
                    BALANCE_GATES

balance: $(BUILD)/9_balance.odb

$(STAMPS)/balance.sha: $(BUILD)/9_mend.odb FORCE
	$(call stamp,$(BUILD)/9_mend.odb $(SDC_FILES) flow/clock_balance.tcl,\
	    $(call pnr_command,flow/clock_balance.tcl) $(call settings_of,$(BALANCE_SETTINGS)))

$(BUILD)/9_balance.odb $(BUILD)/9_balance.def &: $(STAMPS)/balance.sha
	$(call run,9_balance,MEND_ODB=$(BUILD)/9_mend.odb REPORTS=$(REPORTS) \
	    STAGE_ODB=$(BUILD)/9_balance.odb STAGE_DEF=$(BUILD)/9_balance.def \
	    $(call pnr_command,flow/clock_balance.tcl))

# ------------------------------------------------------------------------------
# Final database, netlist and timing
# ------------------------------------------------------------------------------

FINAL_SETTINGS := SLOW_LIBS FAST_LIBS MACRO_LIBS FUNC_SDC PHYSICAL_CELLS RCX_RULES

FINAL_INPUT := $(BUILD)/9_balance.odb

final: $(BUILD)/final.odb

$(STAMPS)/final.sha: $(FINAL_INPUT) FORCE
	$(call stamp,$(FINAL_INPUT) $(SDC_FILES) flow/final.tcl,\
	    $(call pnr_command,flow/final.tcl) $(call settings_of,$(FINAL_SETTINGS)))

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(STAMPS)/final.sha
	$(call run,final,ROUTE_ODB=$(FINAL_INPUT) REPORTS=$(REPORTS) \
	    FINAL_ODB=$(BUILD)/final.odb FINAL_DEF=$(BUILD)/final.def \
	    FINAL_NETLIST=$(BUILD)/final.v FINAL_SPEF=$(BUILD)/final.spef \
	    $(call pnr_command,flow/final.tcl))

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

GDS_COMMAND = python3 flow/gds.py --def $(BUILD)/final.def --top $(TOP) --tech $(KLAYOUT_TECH) \
              --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
              --allow-empty '$(GDS_ALLOW_EMPTY)' --out $(BUILD)/final.gds

gds: $(BUILD)/final.gds

$(STAMPS)/gds.sha: $(BUILD)/final.def FORCE
	$(call stamp,$(BUILD)/final.def flow/gds.py $(CELL_GDS) $(MACRO_GDS),$(GDS_COMMAND))

$(BUILD)/final.gds: $(STAMPS)/gds.sha
	$(call run,gds,$(GDS_COMMAND))

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

CHAIN_REPORT := $(REPORTS)/6_stitch_chains.txt

SCAN_SHIFT_WORK    = $(BUILD)/scan_shift
SCAN_SHIFT_COMMAND = python3 scripts/scan_shift.py --netlist $(BUILD)/final.v \
                     --chains $(CHAIN_REPORT) --work $(SCAN_SHIFT_WORK) \
                     --simulator '$(call scan_shift_simulator,$(SCAN_SHIFT_WORK))'

scan-shift: $(REPORTS)/scan_shift.txt

$(STAMPS)/scan_shift.sha: $(BUILD)/final.v $(CHAIN_REPORT) FORCE
	$(call stamp,$(BUILD)/final.v $(CHAIN_REPORT) scripts/scan_shift.py $(wildcard tb/models/*.sv),\
	    $(SCAN_SHIFT_COMMAND))

$(REPORTS)/scan_shift.txt: $(STAMPS)/scan_shift.sha
	$(call run,scan_shift,$(SCAN_SHIFT_COMMAND))
	@grep '^scan' $(LOGS)/scan_shift.log > $@

# The same run on a copy of the netlist with one chain cut must catch it
scan-shift-selftest: $(BUILD)/final.v $(CHAIN_REPORT)
	$(call run,scan_shift_selftest,$(SCAN_SHIFT_COMMAND) --break-chain 7)

# ------------------------------------------------------------------------------
# Four-state reset check on the final netlist
# ------------------------------------------------------------------------------

# The reset bench of 'make xcheck' on the final netlist, with the kit's cell
# models and no register's start value known
XCHECK_NETLIST_WORK    = $(BUILD)/xcheck_netlist
XCHECK_NETLIST_COMMAND = python3 scripts/xcheck_netlist.py --netlist $(BUILD)/final.v \
                         --work $(1) --simulator '$(call xcheck_netlist_simulator,$(1))'

# The register of query_ready, whose held copy must make the check fail
XCHECK_NETLIST_HELD := \u_intake.query_ready$$_DFF_P_

.PHONY: xcheck-netlist xcheck-netlist-selftest

xcheck-netlist: $(BUILD)/final.v
	$(call run,xcheck_netlist,$(call XCHECK_NETLIST_COMMAND,$(XCHECK_NETLIST_WORK)))

xcheck-netlist-selftest: $(BUILD)/final.v
	$(call run,xcheck_netlist_selftest,$(call XCHECK_NETLIST_COMMAND,$(XCHECK_NETLIST_WORK)_selftest) \
	    --hold-register '$(XCHECK_NETLIST_HELD)')

# ------------------------------------------------------------------------------
# Whole back end
# ------------------------------------------------------------------------------

backend: gds scan-shift
	@total=0; for stage in $(BACKEND_STAGES) scan_shift; do \
	    if [ -f $(LOGS)/$$stage.seconds ]; then \
	        seconds=$$(cat $(LOGS)/$$stage.seconds); total=$$((total + seconds)); \
	        printf "%-12s %5d s\n" $$stage $$seconds; \
	    fi; \
	done; printf "%-12s %5d s\n" total $$total

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, netlist and parasitics are copies of the final stage's. The timing
# models are written one corner to a session, from a copy of the constraints
# without set_driving_cell.
HANDOFF     := $(BUILD)/handoff
VIEW_SDC    := $(HANDOFF)/model_sdc/$(notdir $(FUNC_SDC))
VIEW_LIBS_slow    = $(SLOW_LIBS)
VIEW_LIBS_typical = $(TYPICAL_LIBS)
VIEW_LIBS_fast    = $(FAST_LIBS)
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(TOP),.gds .v .spef .lef .sdc _slow.lib _typical.lib _fast.lib)

.PHONY: handoff handoff-revision

handoff-revision: $(HANDOFF_FILES)

# From the base, the views of the late changes, of the derivative, of the
# speed grade and of the low-power revision, each in its own folder
ifeq ($(REVISION),base)
handoff: handoff-revision
	$(MAKE) --no-print-directory REVISION=eco3 handoff-revision
	$(MAKE) --no-print-directory REVISION=eco4 handoff-revision
	$(MAKE) --no-print-directory REVISION=compact handoff-revision
	$(MAKE) --no-print-directory REVISION=fast handoff-revision
	$(MAKE) --no-print-directory REVISION=low_power handoff-revision
else
handoff: handoff-revision
endif

$(VIEW_SDC): $(SDC_FILES)
	@mkdir -p $(@D)
	for file in $(filter %.sdc,$^); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -q set_driving_cell $(@D)/*.sdc

$(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef &: $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(BUILD)/final.v $(HANDOFF)/$(TOP).v
	cp $(BUILD)/final.spef $(HANDOFF)/$(TOP).spef

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).sdc &: $(BUILD)/final.odb $(SDC_FILES) flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	$(call run,handoff_abstract,VIEW=abstract VIEW_LIBS="$(SLOW_LIBS)" VIEW_SDC=$(FUNC_SDC) \
	    FINAL_ODB=$(BUILD)/final.odb VIEW_LEF=$(HANDOFF)/$(TOP).lef VIEW_OUT_SDC=$(HANDOFF)/$(TOP).sdc \
	    $(call pnr_command,flow/handoff.tcl))

$(HANDOFF)/$(TOP)_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef $(VIEW_SDC) flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	$(call run,handoff_$*,VIEW=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=$(VIEW_SDC) \
	    FINAL_ODB=$(BUILD)/final.odb FINAL_SPEF=$(BUILD)/final.spef VIEW_LIB=$@ \
	    $(call pnr_command,flow/handoff.tcl))
