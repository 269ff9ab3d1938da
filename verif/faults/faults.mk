# ==============================================================================
# faults.mk
# Faulty RTL copies that the top-level checks must catch
# ==============================================================================

FAULT_CASES := $(sort $(wildcard tests/cases/faults/*.patch))
FAULT_NAMES := $(basename $(notdir $(FAULT_CASES)))
FAULT_BUILD := build/faults
FAULT_RUN   := verif/faults/run_fault.sh

fault_revision = $(shell sed -n 's/^Revision: //p;/^diff /q' tests/cases/faults/$(1).patch)

# The revision's design.json and its own bench, which each run must pass
fault_design = $(if $(filter base,$(1)),design.json,build/vse_tile_$(1)/src/design.json)
fault_good   = $(if $(filter base,$(1)),$(TB_BUILD)/verilator/V$(TB_TOP),$(ECO_BENCH_BUILD)/$(1)/obj/V$(TB_TOP))
fault_inputs = $(call fault_good,$(1)) $(if $(filter base,$(1)),$(TB_RTL) $(TB_CASES),$(call eco_stamp,$(1)))

.PHONY: faults faults-list $(addprefix fault-,$(FAULT_NAMES))

# $(1) fault name
define fault_rule
fault-$(1): $(FAULT_CASES_$(1))
	@test -n "$(call fault_revision,$(1))" || { echo "fault $(1): no Revision line"; exit 1; }
	@VERILATOR=$(VERILATOR) TB_THREADS=$(FAULT_THREADS) TB_HCLK_NS=$(TB_HCLK_NS) \
	    $(FAULT_RUN) tests/cases/faults/$(1).patch $(FAULT_BUILD)/$(1) \
	    $(call fault_design,$(call fault_revision,$(1))) $(call fault_good,$(call fault_revision,$(1)))
endef

FAULT_THREADS := 2
$(foreach name,$(FAULT_NAMES),$(eval FAULT_CASES_$(name) := tests/cases/faults/$(name).patch $(FAULT_RUN) \
    $(call fault_inputs,$(call fault_revision,$(name)))))
$(foreach name,$(FAULT_NAMES),$(eval $(call fault_rule,$(name))))

# Every fault, side by side under make -j, then one summary of the first
# failing line of each run
faults: $(addprefix fault-,$(FAULT_NAMES))
	@test -n "$(FAULT_NAMES)" || { echo "faults: no faulty copies in tests/cases/faults"; exit 1; }
	@cat $(addsuffix /result.txt,$(addprefix $(FAULT_BUILD)/,$(FAULT_NAMES))) > $(FAULT_BUILD)/summary.txt
	@cat $(FAULT_BUILD)/summary.txt
	@echo "faults: $(words $(FAULT_NAMES)) faulty copies, each caught first by its own check"

faults-list:
	@$(foreach name,$(FAULT_NAMES),echo "$(name) $(call fault_revision,$(name))";)
