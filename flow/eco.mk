# ==============================================================================
# eco.mk
# Late changes on the routed base, a folder each
# ==============================================================================

# Included by the Makefile ahead of the back-end stages, whose final stage
# and scan shift take FINAL_INPUT and CHAIN_REPORT from here

.PHONY: eco eco-equiv eco-route eco-masks

# ------------------------------------------------------------------------------
# Every change
# ------------------------------------------------------------------------------

# eco1 starts from the base's final database, eco2 from eco1's, eco3 from
# eco2's and eco4 from eco3's, each in a make call of its own. The base must
# be built first.
ECO_TARGETS := backend eco-equiv handoff

ifeq ($(REVISION),base)

eco:
	$(MAKE) --no-print-directory REVISION=eco1 $(ECO_TARGETS)
	$(MAKE) --no-print-directory REVISION=eco2 $(ECO_TARGETS)
	$(MAKE) --no-print-directory REVISION=eco3 $(ECO_TARGETS)
	$(MAKE) --no-print-directory REVISION=eco4 $(ECO_TARGETS)

eco-equiv:
	$(MAKE) --no-print-directory REVISION=eco1 eco-equiv
	$(MAKE) --no-print-directory REVISION=eco2 eco-equiv
	$(MAKE) --no-print-directory REVISION=eco3 eco-equiv
	$(MAKE) --no-print-directory REVISION=eco4 eco-equiv

else ifeq ($(REVISION),compact)

# The derivative is no late change: it synthesizes eco3's patched copy of the
# RTL and is built afresh, so only its final netlist's equivalence is here
$(STAMPS)/synth.sha: $(call eco_stamp,eco3)

else ifeq ($(REVISION),fast)

# The speed grade is built afresh from its own patched copy of eco3's RTL
$(STAMPS)/synth.sha: $(call eco_stamp,fast)

# ------------------------------------------------------------------------------
# Equivalence of the speed grade's netlist and eco3's RTL
# ------------------------------------------------------------------------------

# The speed patch only restructures logic, so the speed grade's synthesized
# netlist must equal eco3's RTL as well as its own
ECO3_REFERENCE := build/$(TOP)_eco3/equiv/in/reference.v
RTL_EQUIV      := $(BUILD)/equiv_eco3

.PHONY: rtl-equiv

rtl-equiv: $(RTL_EQUIV)/report.json

$(ECO3_REFERENCE): FORCE
	$(MAKE) --no-print-directory REVISION=eco3 synth

$(STAMPS)/rtl_equiv.sha: $(ECO3_REFERENCE) $(BUILD)/1_synth.v FORCE
	$(call stamp,$(ECO3_REFERENCE) $(ECO3_REFERENCE).boxes $(BUILD)/1_synth.v flow/strip_ports.py,\
	    $(rtl_equiv_job))

$(RTL_EQUIV)/report.json: $(STAMPS)/rtl_equiv.sha
	@rm -rf $(RTL_EQUIV)/in $@
	@mkdir -p $(RTL_EQUIV)/in
	@cp $(ECO3_REFERENCE) $(RTL_EQUIV)/in/eco3.v
	@cp $(ECO3_REFERENCE).boxes $(RTL_EQUIV)/in/eco3.v.boxes
	@cp -r $(BUILD)/1_synth.stages $(RTL_EQUIV)/in/stages
	@python3 flow/strip_ports.py --top $(TOP) --port scan_out $(BUILD)/1_synth.v $(RTL_EQUIV)/in/netlist.v
	$(shell mkdir -p $(RTL_EQUIV))
	$(file >$(RTL_EQUIV)/job.yaml,$(rtl_equiv_job))
	$(call run,rtl_equiv,$(call equiv_command,$(realpath $(RTL_EQUIV))))

else ifeq ($(REVISION),low_power)

# The low-power revision is built afresh from its own patched copy of eco3's
# RTL
$(STAMPS)/synth.sha: $(call eco_stamp,low_power)

# ------------------------------------------------------------------------------
# Equivalence of the low-power RTL and eco3's outside the memory wrappers
# ------------------------------------------------------------------------------

# The power patch gates each macro's clock inside its wrapper, so eco3's RTL
# and the revision's are compared with the four wrappers as black boxes of
# one list of ports: eco3's reference against a synthesis of the revision's
# RTL. The wrappers themselves are held to the ungated macro by the memory
# gate testbench (verif/mem_gate), and the final netlist to the revision's
# whole RTL by the equivalence of each stage and by sign-off.
MEMORY_WRAPPERS := vse_sram_256x128 vse_sram_64x256 vse_sram_256x64 vse_regfile_128x64
ECO3_RTL_FILES   = $(sort $(wildcard build/$(TOP)_eco3/src/rtl/*.sv))
RTL_EQUIV       := $(BUILD)/equiv_eco3
BOX_BUILD       := $(BUILD)/boxes
BOX_NETLIST     := $(BOX_BUILD)/1_synth.v
BOX_STAGES      := $(BOX_BUILD)/1_synth.stages
BOX_FINDINGS    := $(BOX_BUILD)/reports/eco3_findings.txt

.PHONY: rtl-equiv

rtl-equiv: $(RTL_EQUIV)/report.json

$(STAMPS)/rtl_equiv.sha: $(call eco_stamp,eco3) $(call eco_stamp,low_power) FORCE
	$(call stamp,$(ECO3_RTL_FILES) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/strip_ports.py,\
	    $(call box_reference_command,$(MEMORY_WRAPPERS),R,F,E) \
	    $(call box_synth_command,$(MEMORY_WRAPPERS),N,R,S) $(box_equiv_job))

$(RTL_EQUIV)/report.json: $(STAMPS)/rtl_equiv.sha
	@rm -rf $(RTL_EQUIV)/in $@ $(BOX_BUILD)
	@mkdir -p $(RTL_EQUIV)/in $(BOX_BUILD)/reports
	$(call run,rtl_equiv_reference,$(call box_reference_command,$(MEMORY_WRAPPERS),$(RTL_EQUIV)/in/eco3.v,$(BOX_FINDINGS),$(ECO3_RTL_FILES)))
	$(call run,rtl_equiv_synth,$(call box_synth_command,$(MEMORY_WRAPPERS),$(BOX_NETLIST),$(BOX_BUILD)/reports,$(BOX_STAGES)))
	@for module in $(MEMORY_WRAPPERS); do \
	    grep -q "^ *$$module " $(BOX_NETLIST) || { echo "rtl-equiv: no black box $$module"; exit 1; }; \
	done
	@cp -r $(BOX_STAGES) $(RTL_EQUIV)/in/stages
	@python3 flow/strip_ports.py --top $(TOP) --port scan_out $(BOX_NETLIST) $(RTL_EQUIV)/in/netlist.v
	$(shell mkdir -p $(RTL_EQUIV))
	$(file >$(RTL_EQUIV)/job.yaml,$(box_equiv_job))
	$(call run,rtl_equiv,$(call equiv_command,$(realpath $(RTL_EQUIV))))

else

ECO_START_eco1 := build/$(TOP)
ECO_START_eco2 := build/$(TOP)_eco1
ECO_START_eco3 := build/$(TOP)_eco2
ECO_START_eco4 := build/$(TOP)_eco3
ECO_START      := $(ECO_START_$(REVISION))
ifeq ($(ECO_START),)
$(error REVISION is base, eco1, eco2, eco3, eco4, compact, fast or low_power, not $(REVISION))
endif

ECO_EDIT     := eco/$(REVISION)/edit.tcl
FINAL_INPUT  := $(BUILD)/9_eco.odb
CHAIN_REPORT := build/$(TOP)/reports/6_stitch_chains.txt

# Synthesis reads the patched copy of the RTL
$(STAMPS)/synth.sha: $(call eco_stamp,$(REVISION))

# ------------------------------------------------------------------------------
# 9 Change on the routed start
# ------------------------------------------------------------------------------

ECO_SETTINGS := SLOW_LIBS FAST_LIBS MACRO_LIBS FUNC_SDC DONT_USE ROUTE_LAYERS THREADS CLOCK_RC_LAYER \
                CLOCK_LAYERS HOLD_CELLS DECAP_CELLS FILL_CELLS TAP_CELL RCX_RULES ROUTED_REPAIR MEND_ROUNDS \
                SETUP_MARGIN HOLD_MARGIN METAL_ONLY

eco-route: $(BUILD)/9_eco.odb

$(STAMPS)/eco.sha: $(ECO_START)/final.odb $(ECO_START)/final.spef FORCE
	$(call stamp,$(ECO_START)/final.odb $(ECO_START)/final.spef $(SDC_FILES) $(ECO_EDIT) \
	    flow/eco.tcl flow/drc_mend.tcl,\
	    $(call pnr_command,flow/eco.tcl) $(call pnr_command,flow/drc_mend.tcl) \
	    $(call settings_of,$(ECO_SETTINGS)))

# The edit with its incremental route, then the base's mend of the last
# router markers
$(BUILD)/9_eco.odb $(BUILD)/9_eco.def &: $(STAMPS)/eco.sha
	$(call run,9_eco,START_ODB=$(ECO_START)/final.odb START_SPEF=$(ECO_START)/final.spef \
	    EDIT_SCRIPT=$(ECO_EDIT) STAGE=9_eco REPORTS=$(REPORTS) \
	    STAGE_ODB=$(BUILD)/9_eco_route.odb STAGE_DEF=$(BUILD)/9_eco_route.def \
	    $(call pnr_command,flow/eco.tcl))
	$(call run,9_eco_mend,ROUTE_ODB=$(BUILD)/9_eco_route.odb ROUTE_DRC=$(REPORTS)/9_eco_drc.rpt \
	    REPORTS=$(REPORTS) STAGE_ODB=$(BUILD)/9_eco.odb STAGE_DEF=$(BUILD)/9_eco.def \
	    $(call pnr_command,flow/drc_mend.tcl))

endif

ifneq ($(REVISION),base)

# ------------------------------------------------------------------------------
# Equivalence of the final netlist and the patched RTL
# ------------------------------------------------------------------------------

# The base's job, run on the final netlist with the revision's own reference
# and synthesis stages. The scan outputs leave a copy of the netlist.
ECO_EQUIV := $(BUILD)/equiv_final

eco-equiv: $(ECO_EQUIV)/report.json

$(STAMPS)/eco_equiv.sha: $(BUILD)/final.v $(BUILD)/1_synth.v $(EQUIV)/in/reference.v FORCE
	$(call stamp,$(BUILD)/final.v $(BUILD)/1_synth.v $(EQUIV)/in/reference.v flow/strip_ports.py,\
	    $(equiv_job))

$(ECO_EQUIV)/report.json: $(STAMPS)/eco_equiv.sha
	@rm -rf $@ $(ECO_EQUIV)/in
	@mkdir -p $(ECO_EQUIV)/in
	@cp $(EQUIV)/in/reference.v $(EQUIV)/in/reference.v.boxes $(ECO_EQUIV)/in/
	@cp -r $(BUILD)/1_synth.stages $(ECO_EQUIV)/in/stages
	@python3 flow/strip_ports.py --top $(TOP) --port scan_out $(BUILD)/final.v $(ECO_EQUIV)/in/netlist.v
	$(shell mkdir -p $(ECO_EQUIV))
	$(file >$(ECO_EQUIV)/job.yaml,$(equiv_job))
	$(call run,eco_equiv,$(call equiv_command,$(realpath $(ECO_EQUIV))))


endif

ifneq ($(filter eco%,$(REVISION)),)

# ------------------------------------------------------------------------------
# Masks of the change
# ------------------------------------------------------------------------------

# Layers whose shapes differ from the start's GDS, the masks that the change
# costs
KLAYOUT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp
MASKS_COMMAND   = python3 scripts/mask_diff.py --old $(ECO_START)/final.gds --new $(BUILD)/final.gds \
                  --top $(TOP) --layers $(KLAYOUT_LAYERS)

eco-masks: $(REPORTS)/eco_masks.txt

$(STAMPS)/eco_masks.sha: $(BUILD)/final.gds $(ECO_START)/final.gds FORCE
	$(call stamp,$(BUILD)/final.gds $(ECO_START)/final.gds scripts/mask_diff.py,$(MASKS_COMMAND))

$(REPORTS)/eco_masks.txt: $(STAMPS)/eco_masks.sha
	$(MASKS_COMMAND) > $@.new
	mv $@.new $@
	cat $@

endif

ifneq ($(filter eco4,$(REVISION)),)

# ------------------------------------------------------------------------------
# Endpoints of the change
# ------------------------------------------------------------------------------

# Setup and hold at both corners into the registers that eco4 adds or feeds,
# on its own final database, and those that it feeds on eco3's, where the new
# registers are spares on their tie nets. u_filter.any_q[1][4] is eco3's worst
# hold endpoint at the fast corner, which the stage's repair buffers.
ECO_FED_eco4       := u_filter.any_q?1??4?* u_ahb.u_regs.error_axi* u_ahb.u_bridge.acknowledge_rdata?0?* \
                      u_ahb.u_bridge.acknowledge_rdata?1?* u_ahb.u_bridge.acknowledge_rdata?2?* \
                      u_ahb.u_bridge.acknowledge_rdata?3?*
ECO_ENDPOINTS_eco4 := u_axi.axi_error_kind?0?* u_axi.axi_error_kind?1?* u_axi.axi_error_kind?2?* \
                      u_ahb.u_regs.error_kind?0?* u_ahb.u_regs.error_kind?1?* u_ahb.u_regs.error_kind?2?* \
                      $(ECO_FED_eco4)
PATHS_COMMAND = PATHS_REPORT=$(abspath $(2)) FINAL_ODB=$(1)/final.odb FINAL_SPEF=$(1)/final.spef \
                ECO_ENDPOINTS="$(3)" $(call pnr_command,flow/eco_paths.tcl)

.PHONY: eco-paths

eco-paths: $(REPORTS)/eco_paths.txt $(REPORTS)/eco_paths_start.txt
	@cat $^

$(REPORTS)/eco_paths.txt: $(BUILD)/final.odb flow/eco_paths.tcl
	$(call run,eco_paths,$(call PATHS_COMMAND,$(BUILD),$@,$(ECO_ENDPOINTS_eco4)))

$(REPORTS)/eco_paths_start.txt: $(ECO_START)/final.odb flow/eco_paths.tcl
	$(call run,eco_paths_start,$(call PATHS_COMMAND,$(ECO_START),$@,$(ECO_FED_eco4)))

endif
