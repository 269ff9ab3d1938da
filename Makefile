# ==============================================================================
# Makefile
# vse_tile flow from RTL through global placement
# ==============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/settings.mk
include tools/tools.mk
-include tools/sim.mk
-include eco/sources.mk
-include verif/faults/faults.mk

BUILD   := build/$(TOP)$(REVISION_TAG)
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS  := $(BUILD)/stamps
EQUIV   := $(BUILD)/equiv

# The functional SDC, the files beside it that it names and the sign-off
# procedures that it sources. A revision whose constraints are a patched copy
# takes the names from the committed file that the copy was made from.
SDC_ORIGIN ?= $(FUNC_SDC)
SDC_NAMES  := $(shell grep -oh '[A-Za-z0-9_]*\.sdc' $(SDC_ORIGIN) 2>/dev/null)
SDC_FILES  := $(sort $(FUNC_SDC) \
                     $(addprefix $(dir $(FUNC_SDC)),$(notdir $(wildcard $(addprefix $(dir $(SDC_ORIGIN)),$(SDC_NAMES))))) \
                     $(SIGNOFF_SDC_DIR)/sdc.tcl)

.PHONY: synth floorplan pdn scan place equiv image ci-flow FORCE

# ------------------------------------------------------------------------------
# Functions
# ------------------------------------------------------------------------------

# Content stamp of a stage: the hashes of its input files and the text of its
# command and settings. The file is rewritten only when that content changes,
# so a stage runs again on a changed input and never on a new date alone.
# $(1) input files, $(2) command and settings
define stamp
	$(shell mkdir -p $(@D))
	$(file >$@.text,$(2))
	@sha256sum $(1) $@.text > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One stage: the tool's output goes to its log, its run time to the log
# folder, and the end of the log to the terminal if it fails.
# $(1) stage, $(2) command
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@SECONDS=0; \
	if $(2) > $(abspath $(LOGS))/$(1).log 2>&1; then \
	    echo "$$SECONDS" > $(abspath $(LOGS))/$(1).seconds; \
	    echo "$(1): done in $$SECONDS s"; \
	else \
	    tail -n 40 $(LOGS)/$(1).log; \
	    echo "$(1): failed after $$SECONDS s, see $(LOGS)/$(1).log"; \
	    exit 1; \
	fi
endef

settings_of = $(foreach name,$(1),$(name)=$($(name)))

# ------------------------------------------------------------------------------
# 1 Synthesis
# ------------------------------------------------------------------------------

SYNTH_SETTINGS := TOP LANES THREADS SLOW_LIBS MACRO_LIBS DONT_USE FUNC_SDC RTL_FILES

synth: $(BUILD)/1_synth.v

# The reference for equivalence is read from the same RTL in the same step,
# so that the two never come from different edits.
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,\
	    $(call synth_command,N,R,S) $(call reference_command,R,F) $(call settings_of,$(SYNTH_SETTINGS)))

$(BUILD)/1_synth.v $(EQUIV)/in/reference.v &: $(STAMPS)/synth.sha
	@rm -rf $(BUILD)/1_synth.stages
	@mkdir -p $(EQUIV)/in
	$(call run,1_synth,$(call synth_command,$(BUILD)/1_synth.v,$(REPORTS),$(BUILD)/1_synth.stages))
	$(call run,1_reference,$(call reference_command,$(EQUIV)/in/reference.v,$(REPORTS)/1_reference_findings.txt))

# ------------------------------------------------------------------------------
# 2 Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_SETTINGS := TOP SITE TAP_CELL CORE_UTILIZATION CORE_SIZE CORE_ASPECT CORE_MARGIN MACRO_HALO \
                      PIN_EDGE_ROOM FILTER_WIDTH CHANNEL_MIN CHANNEL_MAX TAP_DISTANCE M7_RESERVED \
                      MACRO_PLAN SOUTH_GAP

floorplan: $(BUILD)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl flow/libraries.tcl,\
	    $(call pnr_command,flow/floorplan.tcl) $(call settings_of,$(FLOORPLAN_SETTINGS)))

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(STAMPS)/floorplan.sha
	$(call run,2_floorplan,SYNTH_NETLIST=$(BUILD)/1_synth.v \
	    STAGE_ODB=$(BUILD)/2_floorplan.odb STAGE_DEF=$(BUILD)/2_floorplan.def \
	    $(call pnr_command,flow/floorplan.tcl))

# ------------------------------------------------------------------------------
# 3 Power grid
# ------------------------------------------------------------------------------

PDN_SETTINGS := TYPICAL_LIBS MACRO_LIBS MACRO_HALO SUPPLY_MESH BUMP_PITCH BUMP_PAD SUPPLY_VOLTAGE \
                IR_LIMIT_PCT MACRO_POWER_MW MACRO_VIEW_POWER_MW PLACE_DENSITY FUNC_SDC

pdn: $(BUILD)/3_pdn.odb

# A revision that keeps another's pins takes them from that floorplan's DEF
# (flow/pins.tcl) before its power grid
PDN_INPUT ?= $(BUILD)/2_floorplan.odb

$(STAMPS)/pins.sha: $(BUILD)/2_floorplan.odb $(PIN_REFERENCE) FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(PIN_REFERENCE) flow/pins.tcl flow/libraries.tcl,\
	    $(call pnr_command,flow/pins.tcl) PIN_REFERENCE=$(PIN_REFERENCE))

$(BUILD)/2_pins.odb $(BUILD)/2_pins.def &: $(STAMPS)/pins.sha
	$(call run,2_pins,FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb PIN_REFERENCE=$(PIN_REFERENCE) \
	    STAGE_ODB=$(BUILD)/2_pins.odb STAGE_DEF=$(BUILD)/2_pins.def \
	    $(call pnr_command,flow/pins.tcl))

# A revision may build its grid with another script that sources
# flow/pdn.tcl, with settings of its own
PDN_SCRIPT         ?= flow/pdn.tcl
PDN_EXTRA_SETTINGS ?=

$(STAMPS)/pdn.sha: $(PDN_INPUT) FORCE
	$(call stamp,$(PDN_INPUT) $(SDC_FILES) $(sort $(PDN_SCRIPT) flow/pdn.tcl) flow/libraries.tcl,\
	    $(call pnr_command,$(PDN_SCRIPT)) $(call settings_of,$(PDN_SETTINGS) $(PDN_EXTRA_SETTINGS)))

$(BUILD)/3_pdn.odb $(BUILD)/3_pdn.def &: $(STAMPS)/pdn.sha
	$(call run,3_pdn,LIBERTY="$(TYPICAL_LIBS) $(MACRO_LIBS)" FLOORPLAN_ODB=$(PDN_INPUT) \
	    STAGE_ODB=$(BUILD)/3_pdn.odb STAGE_DEF=$(BUILD)/3_pdn.def REPORTS=$(REPORTS) \
	    POWER_SOURCES=$(BUILD)/3_pdn.sources.toml \
	    $(call pnr_command,$(PDN_SCRIPT)))

# The sign-off configuration includes a committed copy of the feed points,
# which CI holds equal to the power grid stage's
# The late changes and the speed grade keep the base's outline, and the
# derivative has its own. The derivative and the speed grade have meshes of
# their own, and so their own feed points.
OUTLINE_BUILD := build/$(TOP)$(filter _compact,$(REVISION_TAG))
SOURCES_TOML  := signoff/$(TOP)$(filter _compact _fast,$(REVISION_TAG)).sources.toml

.PHONY: sources sources-check

SOURCES_RULE := \# ==============================================================================

sources: $(BUILD)/3_pdn.odb
	{ echo '$(SOURCES_RULE)'; echo '# $(notdir $(SOURCES_TOML))'; \
	  echo '# Supply feed points under the bump pads, generated'; \
	  echo '$(SOURCES_RULE)'; echo; cat $(BUILD)/3_pdn.sources.toml; } > $(SOURCES_TOML)

sources-check: $(BUILD)/3_pdn.odb
	diff <(tail -n +6 $(SOURCES_TOML)) $(BUILD)/3_pdn.sources.toml

# ------------------------------------------------------------------------------
# 4 Scan flop swap
# ------------------------------------------------------------------------------

scan: $(BUILD)/4_scan.odb

$(STAMPS)/scan.sha: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.odb flow/scan_swap.tcl flow/libraries.tcl,\
	    $(call pnr_command,flow/scan_swap.tcl))

$(BUILD)/4_scan.odb $(BUILD)/4_scan.def &: $(STAMPS)/scan.sha
	$(call run,4_scan,PDN_ODB=$(BUILD)/3_pdn.odb \
	    STAGE_ODB=$(BUILD)/4_scan.odb STAGE_DEF=$(BUILD)/4_scan.def \
	    $(call pnr_command,flow/scan_swap.tcl))

# ------------------------------------------------------------------------------
# 5 Global placement
# ------------------------------------------------------------------------------

PLACE_SETTINGS := DONT_USE SIGNAL_LAYERS PLACE_DENSITY PLACE_SEED FUNC_SDC TAP_CELL

place: $(BUILD)/5_place.odb

# A revision may place from a copy of the scan database with partial
# placement blockages (flow/blockages.tcl)
PLACE_INPUT ?= $(BUILD)/4_scan.odb

$(STAMPS)/blockages.sha: $(BUILD)/4_scan.odb FORCE
	$(call stamp,$(BUILD)/4_scan.odb flow/blockages.tcl flow/libraries.tcl,\
	    $(call pnr_command,flow/blockages.tcl) PLACE_BLOCKAGES=$(PLACE_BLOCKAGES))

$(BUILD)/4_blockages.odb: $(STAMPS)/blockages.sha
	$(call run,4_blockages,SCAN_ODB=$(BUILD)/4_scan.odb STAGE_ODB=$@ PLACE_BLOCKAGES="$(PLACE_BLOCKAGES)" \
	    $(call pnr_command,flow/blockages.tcl))

$(STAMPS)/place.sha: $(PLACE_INPUT) FORCE
	$(call stamp,$(PLACE_INPUT) $(SDC_FILES) flow/place.tcl flow/libraries.tcl,\
	    $(call pnr_command,flow/place.tcl) $(call settings_of,$(PLACE_SETTINGS)))

$(BUILD)/5_place.odb $(BUILD)/5_place.def $(BUILD)/5_place.v &: $(STAMPS)/place.sha
	$(call run,5_place,SCAN_ODB=$(PLACE_INPUT) REPORTS=$(REPORTS) \
	    STAGE_ODB=$(BUILD)/5_place.odb STAGE_DEF=$(BUILD)/5_place.def \
	    STAGE_NETLIST=$(BUILD)/5_place.v \
	    $(call pnr_command,flow/place.tcl))

# Setup endpoints of the placed database within a slack limit, by unit and
# path kind, with ideal clocks and wires estimated from the placement
PATHS_SLACK_LIMIT := 42

.PHONY: paths

paths: $(REPORTS)/5_place_groups.txt

$(REPORTS)/5_place_paths.txt: $(BUILD)/5_place.odb flow/paths.tcl $(SDC_FILES)
	$(call run,5_paths,PATHS_ODB=$(BUILD)/5_place.odb PATHS_OUT=$@ PATHS_SLACK_LIMIT=$(PATHS_SLACK_LIMIT) \
	    $(call pnr_command,flow/paths.tcl))

$(REPORTS)/5_place_groups.txt: $(REPORTS)/5_place_paths.txt scripts/path_groups.py
	{ python3 scripts/path_groups.py $< --limit 0; echo; \
	  python3 scripts/path_groups.py $< --limit $(PATHS_SLACK_LIMIT); } > $@
	cat $@

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ------------------------------------------------------------------------------

equiv: $(EQUIV)/report.json

$(STAMPS)/equiv.sha: $(BUILD)/5_place.v $(BUILD)/1_synth.v $(EQUIV)/in/reference.v FORCE
	$(call stamp,$(BUILD)/5_place.v $(BUILD)/1_synth.v $(EQUIV)/in/reference.v flow/strip_ports.py,\
	    $(equiv_job))

# The scan outputs are tied low in the RTL and leave the reference, so they
# leave a copy of the netlist too.
$(EQUIV)/report.json: $(STAMPS)/equiv.sha
	@rm -rf $@ $(EQUIV)/in/stages $(EQUIV)/in/netlist.v
	@cp -r $(BUILD)/1_synth.stages $(EQUIV)/in/stages
	@python3 flow/strip_ports.py --top $(TOP) --port scan_out $(BUILD)/5_place.v $(EQUIV)/in/netlist.v
	$(shell mkdir -p $(EQUIV))
	$(file >$(EQUIV)/job.yaml,$(equiv_job))
	$(call run,6_equiv,$(call equiv_command,$(realpath $(EQUIV))))

-include flow/eco.mk
-include flow/backend.mk
-include flow/estimate.mk

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

image: $(BUILD)/5_place.png

IMAGE_COMMAND := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/image.tcl

$(STAMPS)/image.sha: $(BUILD)/5_place.def FORCE
	$(call stamp,$(BUILD)/5_place.def flow/image.tcl,$(IMAGE_COMMAND))

$(BUILD)/5_place.png: $(STAMPS)/image.sha
	$(call run,5_image,IMAGE_DEF=$(BUILD)/5_place.def IMAGE_PNG=$@ IMAGE_WIDTH=1600 $(IMAGE_COMMAND))

# The README's pictures of the base, the derivative, the speed grade and the
# low-power revision,
# drawn from the routed layout and committed
.PHONY: layout-image
layout-image: $(BUILD)/final.def
	$(call run,final_image,IMAGE_DEF=$(BUILD)/final.def IMAGE_PNG=doc/$(TOP)$(filter _compact _fast _low_power,$(REVISION_TAG)).png \
	    IMAGE_WIDTH=800 $(IMAGE_COMMAND))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_STAGES := 1_synth 1_reference 2_floorplan 3_pdn 4_scan 5_place 6_equiv

ci-flow: place equiv
	@total=0; for stage in $(CI_STAGES); do \
	    if [ -f $(LOGS)/$$stage.seconds ]; then \
	        seconds=$$(cat $(LOGS)/$$stage.seconds); total=$$((total + seconds)); \
	        printf "%-12s %5d s\n" $$stage $$seconds; \
	    fi; \
	done; printf "%-12s %5d s\n" total $$total

# The cases are regenerated into a scratch folder and must equal the committed
# ones, so that the model, the cases and the testbench never disagree.
SIGNOFF_CONFIG := signoff/$(TOP)$(REVISION_TAG).toml
CI_BUILD       := build/ci
CI_SIGNOFF     := lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-floorplan ci-early ci-signoff ci-derived

ci-model:
	python3 model/test_vse_model.py
	@rm -rf $(CI_BUILD)/cases
	python3 model/make_cases.py --out $(CI_BUILD)/cases > /dev/null
	diff -r -x README.rst -x floorplan -x check_final -x check_handoff -x ports -x power_breakdown -x faults $(CI_BUILD)/cases tests/cases

ci-floorplan: ci-flow
	python3 scripts/check_floorplan.py --selftest
	python3 scripts/check_floorplan.py
	python3 scripts/check_size.py
	$(MAKE) --no-print-directory sources-check

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.def --out $(CI_BUILD)/signoff_early

ci-signoff:
	$(CI_NICE) signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF) --out $(CI_BUILD)/signoff_bench

# Eco3 and eco4 through global placement, with the equivalence of their
# placed netlists to their RTL, their pins against the base's power grid
# stage, their early sign-off checks and their floorplan and size targets
.PHONY: ci-eco3-layout ci-eco4-layout

ci-eco3-layout ci-eco4-layout: ci-eco%-layout:
	$(MAKE) --no-print-directory REVISION=eco$* ci-flow sources-check
	python3 scripts/check_ports.py --reference-def build/$(TOP)/3_pdn.def --def build/$(TOP)_eco$*/5_place.def
	signoff run signoff/$(TOP)_eco$*.toml --early build/$(TOP)_eco$*/5_place.def --out $(CI_BUILD)/signoff_early_eco$*
	python3 scripts/check_floorplan.py --targets eco$*
	python3 scripts/check_size.py --results build/$(TOP)_eco$*/reports/1_synth_results.txt

# The derivative through global placement, with its equivalence, its early
# sign-off checks and its floorplan at its own targets
ci-compact:
	$(MAKE) --no-print-directory REVISION=compact ci-flow sources-check bump-sweep-selftest
	signoff run signoff/$(TOP)_compact.toml --early build/$(TOP)_compact/5_place.def \
	    --out $(CI_BUILD)/signoff_early_compact
	python3 scripts/check_floorplan.py --targets compact
	python3 scripts/check_size.py --results build/$(TOP)_compact/reports/1_synth_results.txt

# The speed grade through global placement, with the equivalence of its
# placed netlist to its RTL and of its synthesized netlist to eco3's RTL, its
# pins against the base's power grid stage, its early sign-off checks, its floorplan
# targets and its testbench at its own period
ci-fast:
	$(MAKE) --no-print-directory REVISION=fast ci-flow rtl-equiv sources-check bump-sweep-selftest
	python3 scripts/check_ports.py --reference-def build/$(TOP)/3_pdn.def --def build/$(TOP)_fast/5_place.def \
	    --supply-mesh-differs
	signoff run signoff/$(TOP)_fast.toml --early build/$(TOP)_fast/5_place.def --out $(CI_BUILD)/signoff_early_fast
	python3 scripts/check_floorplan.py --targets fast
	python3 scripts/check_size.py --results build/$(TOP)_fast/reports/1_synth_results.txt
	$(MAKE) --no-print-directory fast-bench

# The low-power revision through global placement, with the equivalence of
# its placed netlist to its RTL and of its RTL to eco3's outside the memory
# wrappers, its pins against the base's power grid stage, its early sign-off
# checks, its floorplan targets and its testbench
ci-low-power:
	$(MAKE) --no-print-directory REVISION=low_power ci-flow rtl-equiv sources-check
	python3 scripts/check_ports.py --reference-def build/$(TOP)/3_pdn.def --def build/$(TOP)_low_power/5_place.def
	signoff run signoff/$(TOP)_low_power.toml --early build/$(TOP)_low_power/5_place.def \
	    --out $(CI_BUILD)/signoff_early_low_power
	python3 scripts/check_floorplan.py --targets low_power
	python3 scripts/check_size.py --results build/$(TOP)_low_power/reports/1_synth_results.txt
	$(MAKE) --no-print-directory low-power-bench

# The derivative, the speed grade, the low-power revision and the bench
# closure side by side, each in its own folder, once the source copies and
# shared benches are made
ci-derived: ci-shared
	$(MAKE) --no-print-directory -j 4 --output-sync=recurse ci-compact ci-fast ci-low-power ci-bench

# The revisions read the source copies and shared benches; the speed grade
# and the low-power revision take their pins from the base's floorplan and
# compare them with the base's power grid stage, so they start once that
# stage is made and need not wait for the rest of the base's flow
ci-compact ci-fast ci-low-power ci-eco3-layout ci-eco4-layout: ci-shared
ci-fast ci-low-power ci-eco3-layout ci-eco4-layout: build/$(TOP)/3_pdn.def

# The faulty copies and the lists of the revisions beyond the base, side by
# side, each build on two threads
.PHONY: ci-bench ci-shared

ci-bench: ci-shared
	$(CI_NICE) $(MAKE) --no-print-directory -j 8 --output-sync=target TB_THREADS=2 FAULT_THREADS=2 \
	    faults tb-lanes16 tb-poppy tb-lanes16-revisions tb-four-state-revisions xcheck-low-power-selftest

# What more than one check of CI reads: the source copies of the revisions
# and the benches that both a list and the faulty copies run. The checks that
# call make again name them as prerequisites, so that they are made once, in
# this make, before any of those checks starts.
CI_SHARED := $(TB_BUILD)/verilator/V$(TB_TOP) \
             $(foreach revision,eco3 eco4 fast,$(ECO_BENCH_BUILD)/$(revision)/obj/V$(TB_TOP))

ci-shared: eco-sources $(CI_SHARED)

# The unit testbenches, with each mutant a target of its own. The beam and
# memory gate benches read the speed grade's and the low-power revision's
# source copies, which this make makes first.
.PHONY: ci-units

ci-units: eco-sources
	$(CI_NICE) $(MAKE) --no-print-directory -j 8 --output-sync=target TB_THREADS=1 \
	    beam-test-selftest beam-test-four-state bridge-test-selftest bridge-test-four-state \
	    mem-gate-test-selftest mem-gate-test-four-state

# The checks off CI's longest chain, which runs through the base's flow to
# its power grid stage and then through the speed grade's and the low-power
# revision's flows and early sign-off, run at a lower priority: the chain
# keeps its cores, and they fill the rest
CI_NICE := nice -n 10

# Every check of CI, side by side, each in its own folders: the flows at their
# own thread counts, the bench checks below them in priority, to keep CI
# within 20 minutes on a clean clone
CI_JOBS   := 10
CI_CHECKS := ci-model ci-flow ci-floorplan ci-early ci-signoff xcheck xcheck-selftest tb-models tb-models-selftest \
             ci-units tb-speed-fast eco3-speed-fast tb-id-selftest power-breakdown-selftest \
             check-final-selftest check-handoff-selftest check-ports-selftest bump-sweep-selftest \
             ci-eco ci-eco3-layout ci-eco4-layout ci-compact ci-fast ci-low-power ci-bench

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=recurse TB_THREADS=2 $(CI_CHECKS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off of the routed layout, then the project's own checks of
# what it does not measure. Every check runs, and the target fails if any
# of them fails. --record goes to the command through SIGNOFF_FLAGS.
SIGNOFF_OUT   := build/signoff/$(TOP)$(REVISION_TAG)
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-revision check-final check-final-selftest check-handoff check-handoff-selftest \
        check-ports check-ports-selftest

check-final: $(BUILD)/final.def
	python3 scripts/check_final.py --def $(BUILD)/final.def --leaves $(REPORTS)/final_clock_leaves.txt

check-final-selftest:
	python3 scripts/check_final.py --selftest

check-handoff: handoff-revision
	python3 scripts/check_handoff.py --folder $(HANDOFF) --top $(TOP) --floorplan $(OUTLINE_BUILD)/2_floorplan.def

check-handoff-selftest:
	python3 scripts/check_handoff.py --selftest

# The port lists of eco4, the derivative, the speed grade and the low-power
# revision against eco3's
check-ports: $(BUILD)/final.v
	python3 scripts/check_ports.py --reference build/$(TOP)_eco3/final.v --netlist $(BUILD)/final.v

# The die and pins of the late changes, the speed grade and the low-power
# revision against the base's, the speed grade's denser mesh aside
check-pins: $(BUILD)/final.def
	python3 scripts/check_ports.py --reference-def build/$(TOP)/final.def --def $(BUILD)/final.def \
	    $(if $(filter fast,$(REVISION)),--supply-mesh-differs)

check-ports-selftest:
	python3 scripts/check_ports.py --selftest

# One revision: its build, its whole sign-off and the project's checks of
# its netlist and layout. A late change and the derivative also prove their
# final netlist equal to their patched RTL, and run the four-state reset
# check on that RTL. The drop of every layout is judged at every alignment
# of the bump grid. The late changes' pins must equal the base's, and eco4's
# port list eco3's. The derivative's port list must equal eco3's, and its
# floorplan is held to its own targets. The speed grade's pins must equal the
# base's and its synthesized netlist eco3's RTL. So must the low-power
# revision's pins, and its RTL eco3's outside the memory wrappers.
DERIVATIVE_CHECKS := $(if $(filter base,$(REVISION)),bump-sweep) \
                     $(if $(filter eco3,$(REVISION)),check-pins check-floorplan-eco3 bump-sweep) \
                     $(if $(filter eco4,$(REVISION)),check-ports check-pins check-floorplan-eco4 bump-sweep) \
                     $(if $(filter compact,$(REVISION)),check-ports check-floorplan-compact bump-sweep) \
                     $(if $(filter fast,$(REVISION)),check-ports check-pins check-floorplan-fast rtl-equiv bump-sweep) \
                     $(if $(filter low_power,$(REVISION)),check-ports check-pins check-floorplan-low_power rtl-equiv \
                                                          bump-sweep)

.PHONY: check-floorplan-eco3 check-floorplan-eco4 check-floorplan-compact check-floorplan-fast \
        check-floorplan-low_power check-pins

check-floorplan-eco3:
	python3 scripts/check_floorplan.py --targets eco3

check-floorplan-eco4:
	python3 scripts/check_floorplan.py --targets eco4

check-floorplan-compact:
	python3 scripts/check_floorplan.py --targets compact

check-floorplan-fast:
	python3 scripts/check_floorplan.py --targets fast

check-floorplan-low_power:
	python3 scripts/check_floorplan.py --targets low_power

signoff-revision: backend handoff-revision $(if $(REVISION_TAG),eco-equiv)
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in scan-shift-selftest check-final check-handoff xcheck-netlist $(DERIVATIVE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory xcheck TB_RTL="$(RTL_FILES)" TB_BUILD=$(BUILD)/tb || failed="$$failed xcheck"; \
	if [ -n "$$failed" ]; then echo "signoff: $(REVISION) failed:$$failed"; exit 1; fi; \
	echo "signoff: $(REVISION), the command and every project check passed"

# Every revision, the base first since the late changes, the speed grade
# and the low-power revision take their pins from its floorplan, then the
# self-tests, the faulty copies and the placement checks once
REVISIONS := base eco3 eco4 compact fast low_power

signoff:
	@failed=""; \
	for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory REVISION=$$revision signoff-revision || failed="$$failed $$revision"; \
	done; \
	for check in check-final-selftest check-handoff-selftest check-ports-selftest xcheck-selftest \
	             xcheck-netlist-selftest xcheck-low-power-selftest faults; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	python3 scripts/check_floorplan.py || failed="$$failed check_floorplan"; \
	python3 scripts/check_size.py || failed="$$failed check_size"; \
	python3 scripts/check_size.py --results build/$(TOP)_eco3/reports/1_synth_results.txt \
	    || failed="$$failed check_size_eco3"; \
	python3 scripts/check_size.py --results build/$(TOP)_eco4/reports/1_synth_results.txt \
	    || failed="$$failed check_size_eco4"; \
	python3 scripts/check_size.py --results build/$(TOP)_compact/reports/1_synth_results.txt \
	    || failed="$$failed check_size_compact"; \
	python3 scripts/check_size.py --results build/$(TOP)_fast/reports/1_synth_results.txt \
	    || failed="$$failed check_size_fast"; \
	python3 scripts/check_size.py --results build/$(TOP)_low_power/reports/1_synth_results.txt \
	    || failed="$$failed check_size_low_power"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every revision, the command and every project check passed"

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# The sign-off command's power check on the routed layout, broken down by
# kind, by unit and by macro, with each macro's access duty at the workload
POWER_OUT    := build/signoff_power/$(TOP)$(REVISION_TAG)
LIMITS_TOML  := signoff/$(TOP)$(filter _compact _fast _low_power,$(REVISION_TAG)).limits.toml

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown: $(BUILD)/final.def
	signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_OUT)
	python3 scripts/power_breakdown.py --power $(POWER_OUT) --netlist $(BUILD)/final.v --limits $(LIMITS_TOML) \
	    --out $(POWER_OUT)/breakdown.txt

power-breakdown-selftest:
	python3 scripts/power_breakdown.py --selftest

# ------------------------------------------------------------------------------
# Drop over the bump grid's alignments
# ------------------------------------------------------------------------------

# The chip's bump grid meets each tile of the array at another offset. The
# sign-off command's ir check runs on the routed layout once for each shift
# of the grid over one pitch in x and y, VSS keeping its half-pitch offset,
# with feed points generated by the flow's rule and an output folder each.
SWEEP_OUT  := build/bump_sweep/$(TOP)$(REVISION_TAG)
SWEEP_STEP := 12.5
SWEEP_JOBS := 8

.PHONY: bump-sweep bump-sweep-selftest

# The sweep runs again when the layout, the configuration, the feed points,
# the script or the RTL and testbench that give the activity change
bump-sweep: $(SWEEP_OUT)/table.txt
	cat $<

$(STAMPS)/bump_sweep.sha: $(BUILD)/final.def FORCE
	$(call stamp,$(BUILD)/final.def $(SIGNOFF_CONFIG) $(LIMITS_TOML) $(SOURCES_TOML) scripts/bump_sweep.py \
	    $(RTL_FILES) $(wildcard tb/*.sv),$(SWEEP_STEP))

$(SWEEP_OUT)/table.txt: $(STAMPS)/bump_sweep.sha
	python3 scripts/bump_sweep.py generate --def $(BUILD)/final.def --config $(SIGNOFF_CONFIG) \
	    --sources $(SOURCES_TOML) --out $(SWEEP_OUT) --step $(SWEEP_STEP)
	ls -d $(SWEEP_OUT)/x*_y* | xargs -P $(SWEEP_JOBS) -I {} sh -c \
	    'signoff run {}/config.toml --only ir --out {}/signoff > {}/signoff.log 2>&1; echo "{}: $$(tail -n 1 {}/signoff.log)"'
	python3 scripts/bump_sweep.py collect --out $(SWEEP_OUT) --step $(SWEEP_STEP) --table $@

bump-sweep-selftest: $(BUILD)/3_pdn.odb
	@rm -rf $(BUILD)/bump_sweep_selftest
	python3 scripts/bump_sweep.py selftest --def $(BUILD)/3_pdn.def --sources $(SOURCES_TOML) \
	    --scratch $(BUILD)/bump_sweep_selftest

FORCE:
