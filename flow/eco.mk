# ==============================================================================
# eco.mk
# Late changes and revisions from patched RTL, a folder each
# ==============================================================================

# Included by the Makefile ahead of the back-end stages

.PHONY: eco eco-equiv

# ------------------------------------------------------------------------------
# Every change
# ------------------------------------------------------------------------------

# Eco3 and eco4 are built afresh from their patched RTL, each in a make call
# of its own, once the base's floorplan has given them its pins
ECO_TARGETS := backend eco-equiv handoff

ifeq ($(REVISION),base)

eco:
	$(MAKE) --no-print-directory REVISION=eco3 $(ECO_TARGETS)
	$(MAKE) --no-print-directory REVISION=eco4 $(ECO_TARGETS)

eco-equiv:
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

else ifneq ($(filter eco3 eco4,$(REVISION)),)

# Synthesis reads the patched copy of the RTL
$(STAMPS)/synth.sha: $(call eco_stamp,$(REVISION))

else

$(error REVISION is base, eco3, eco4, compact, fast or low_power, not $(REVISION))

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
