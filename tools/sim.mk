# ==============================================================================
# sim.mk
# Testbench builds and runs in Verilator and Poppy
# ==============================================================================

TB_TOP     := vse_tile_tb
TB_BUILD   := build/tb
TB_THREADS := 4
TB_RUNS    := workload walk_entry walk_expand queue_full brute link \
              intake core_reset fabric_reset por registers races

# The package comes first, the rest in any order
TB_FILES   := tb/vse_tb_pkg.sv tb/vse_tb_axi_memory.sv tb/vse_tb_axi_checker.sv \
              tb/vse_tb_ahb_master.sv tb/vse_tb_query_driver.sv \
              tb/vse_tb_result_monitor.sv tb/vse_tile_tb.sv
TB_MODELS  := $(sort $(wildcard tb/models/*.sv))
TB_RTL     ?= $(sort $(wildcard rtl/*.sv))
TB_CASES   := $(wildcard tests/cases/*.hex)

VERILATOR       := verilator
VERILATOR_FLAGS := --binary --timing -j $(TB_THREADS) -Wno-fatal --top-module $(TB_TOP)
POPPY           := poppy
POPPY_FLAGS     := --threads $(TB_THREADS) --top $(TB_TOP)

# hclk keeps its own period whatever the core period of a speed grade
TB_HCLK_NS := 2.5
TB_FAST_NS := 0.833

.PHONY: tb tb-lanes16 tb-poppy tb-model tb-cases tb-speed tb-speed-fast tb-id-selftest

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Runs every entry of TB_RUNS from the project root, as sign-off does, and
# fails unless each log ends in BENCH PASS with no failure before it. The
# simulator's own closing lines start with '- ' and are skipped.
# $(1) command without plusargs, $(2) log folder, $(3) more plusargs,
# $(4) core period in ns, 1 when empty
define tb_run_all
	@mkdir -p $(2)
	@failed=0; \
	for run in $(TB_RUNS); do \
	    start=$$(date +%s%N); \
	    $(1) +test=$$run $(3) +period_ns=$(or $(4),1) > $(2)/$$run.log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- ' $(2)/$$run.log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(2)/$$run.log; then \
	        result=pass; \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-14s %-4s %6d ms\n' $$run $$result $$milliseconds; \
	    grep '^FIGURE' $(2)/$$run.log | sed 's/^/    /'; \
	done; \
	echo "$$failed failed, logs in $(2)"; \
	test $$failed -eq 0
endef

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------

$(TB_BUILD)/verilator/V$(TB_TOP): $(TB_FILES) $(TB_MODELS) $(TB_RTL)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) $^ > $(TB_BUILD)/verilator.log 2>&1

tb: $(TB_BUILD)/verilator/V$(TB_TOP) $(TB_CASES)
	$(call tb_run_all,$<,$(TB_BUILD)/logs)

# The top's LANES default is changed in a copy of the RTL, because the
# testbench never overrides the parameter.
$(TB_BUILD)/lanes16/rtl/.copied: $(TB_RTL)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(TB_RTL) $(@D)/
	sed -i 's/^\(\s*parameter\s\+int\s\+LANES\s*=\s*\)32\b/\116/' $(@D)/vse_tile.sv
	grep -q 'parameter\s\+int\s\+LANES\s*=\s*16\b' $(@D)/vse_tile.sv
	@touch $@

$(TB_BUILD)/lanes16/verilator/V$(TB_TOP): $(TB_BUILD)/lanes16/rtl/.copied $(TB_FILES) $(TB_MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) $(TB_FILES) $(TB_MODELS) \
	    $(addprefix $(TB_BUILD)/lanes16/rtl/,$(notdir $(TB_RTL))) > $(TB_BUILD)/lanes16/verilator.log 2>&1

tb-lanes16: $(TB_BUILD)/lanes16/verilator/V$(TB_TOP) $(TB_CASES)
	$(call tb_run_all,$<,$(TB_BUILD)/lanes16/logs,+lanes=16)

# ------------------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------------------

tb-speed-fast: $(TB_BUILD)/verilator/V$(TB_TOP) $(TB_CASES)
	$(call tb_run_all,$<,$(TB_BUILD)/speed/$(TB_FAST_NS),+hclk_period_ns=$(TB_HCLK_NS),$(TB_FAST_NS))

tb-speed: tb-speed-fast
	$(call tb_run_all,$(TB_BUILD)/verilator/V$(TB_TOP),$(TB_BUILD)/speed/1,+hclk_period_ns=$(TB_HCLK_NS),1)

# ------------------------------------------------------------------------------
# ID check self-test
# ------------------------------------------------------------------------------

# The 32-lane build runs with the 16-lane expectation, and the target passes
# only when the run ends in BENCH FAIL on the lanes field of ID.
TB_ID_SELFTEST := $(TB_BUILD)/id_selftest

tb-id-selftest: $(TB_BUILD)/verilator/V$(TB_TOP) $(TB_CASES)
	@mkdir -p $(TB_ID_SELFTEST)
	-$< +test=registers +lanes=16 +period_ns=1 > $(TB_ID_SELFTEST)/run.log 2>&1
	grep -v '^- ' $(TB_ID_SELFTEST)/run.log | tail -n 1 | grep -q '^BENCH FAIL'
	grep -q 'ERROR: ID reads 0565..0. .*, lanes 32 where 16 are expected' $(TB_ID_SELFTEST)/run.log
	@grep -m 1 'ERROR: ID reads' $(TB_ID_SELFTEST)/run.log
	@echo "tb-id-selftest: the ID check fails on the 32-lane build expecting 16 lanes"

# ------------------------------------------------------------------------------
# Poppy, four-state
# ------------------------------------------------------------------------------

$(TB_BUILD)/poppy/files.f: $(TB_FILES) $(TB_MODELS) $(TB_RTL)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

tb-poppy: $(TB_BUILD)/poppy/files.f $(TB_CASES)
	$(call tb_run_all,$(POPPY) sim $(POPPY_FLAGS) --cache $(TB_BUILD)/poppy/cache -f $<,$(TB_BUILD)/poppy/logs)

# ------------------------------------------------------------------------------
# Revisions, 16 lanes and four-state
# ------------------------------------------------------------------------------

# Each revision runs its own bench on its own list, the plusargs of its
# design.json, at its own core period with hclk at 2.5 ns. The file lists
# come from the same design.json through design_list of eco/sources.mk,
# which recipes may use, since they are expanded after every file is read.
# Each target has its own folder, so that all eight can run under make -j.
TB_REVISION_BUILD   := $(TB_BUILD)/revisions
TB_PERIOD_eco3      := 1
TB_PERIOD_eco4      := 1
TB_PERIOD_fast      := $(TB_FAST_NS)
TB_PERIOD_low_power := 1

.PHONY: tb-lanes16-eco3 tb-lanes16-eco4 tb-lanes16-fast tb-lanes16-low-power tb-lanes16-revisions \
        tb-four-state-eco3 tb-four-state-eco4 tb-four-state-fast tb-four-state-low-power \
        tb-four-state-revisions

# $(1) revision, $(2) Python list of design.json
tb_revision_files = $(call design_list,build/vse_tile_$(1)/src/design.json,$(2))

# Every run of the list, judged as tb_run_all judges it. The simulator reads
# no input, so that it cannot take the list from the loop.
# $(1) command without plusargs, $(2) revision, $(3) log folder, $(4) more
# plusargs
define tb_revision_run_all
	@rm -rf $(3)
	@mkdir -p $(3)
	@failed=0; count=0; SECONDS=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -E 's/ *\+cases=[^ ]*//; s/^\+//; s/ \+/,/g; s/[^A-Za-z0-9_,=.-]/_/g'); \
	    log=$(3)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(1) $$plusargs $(4) +hclk_period_ns=$(TB_HCLK_NS) +period_ns=$(TB_PERIOD_$(2)) < /dev/null > $$log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    count=$$((count + 1)); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	        printf '%-9s %-32s pass %6d ms\n' $(2) $$name $$milliseconds; \
	    else \
	        failed=$$((failed + 1)); \
	        printf '%-9s %-32s FAIL %6d ms\n' $(2) $$name $$milliseconds; \
	        grep -m 1 'ERROR\|BENCH FAIL\|%Error' $$log | sed 's/^/      /'; \
	    fi; \
	done < <($(call tb_revision_files,$(2),d["bench"]["plusargs"])); \
	echo "$@: $$failed of $$count runs failed in $$SECONDS s, logs in $(3)"; \
	test $$count -gt 0 && test $$failed -eq 0
endef

# 16-lane copy of a revision's RTL, made as tb-lanes16 makes the base's. The
# stamp is kept, though only a pattern rule names it.
.PRECIOUS: $(TB_REVISION_BUILD)/%/lanes16/rtl/.copied

$(TB_REVISION_BUILD)/%/lanes16/rtl/.copied: build/vse_tile_%/src/.applied
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp $$($(call tb_revision_files,$*,d["files"])) $(@D)/
	sed -i 's/^\(\s*parameter\s\+int\s\+LANES\s*=\s*\)32\b/\116/' $(@D)/vse_tile.sv
	grep -q 'parameter\s\+int\s\+LANES\s*=\s*16\b' $(@D)/vse_tile.sv
	@touch $@

$(TB_REVISION_BUILD)/%/lanes16/obj/V$(TB_TOP): $(TB_REVISION_BUILD)/%/lanes16/rtl/.copied
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@bench=$$($(call tb_revision_files,$*,d["bench"]["files"])) || exit 1; \
	rtl=$$($(call tb_revision_files,$*,[f.split("/")[-1] for f in d["files"]])) || exit 1; \
	start=$$(date +%s%N); \
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) build/vse_tile_$*/src/tb/models/*.sv $$bench \
	    $$(printf '$(TB_REVISION_BUILD)/$*/lanes16/rtl/%s ' $$rtl) > $(TB_REVISION_BUILD)/$*/lanes16/build.log 2>&1 \
	    || { tail -n 20 $(TB_REVISION_BUILD)/$*/lanes16/build.log; exit 1; }; \
	echo "$*: 16-lane bench built in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"

tb-lanes16-eco3: $(TB_REVISION_BUILD)/eco3/lanes16/obj/V$(TB_TOP)
	$(call tb_revision_run_all,$<,eco3,$(TB_REVISION_BUILD)/eco3/lanes16/logs,+lanes=16)

tb-lanes16-eco4: $(TB_REVISION_BUILD)/eco4/lanes16/obj/V$(TB_TOP)
	$(call tb_revision_run_all,$<,eco4,$(TB_REVISION_BUILD)/eco4/lanes16/logs,+lanes=16)

tb-lanes16-fast: $(TB_REVISION_BUILD)/fast/lanes16/obj/V$(TB_TOP)
	$(call tb_revision_run_all,$<,fast,$(TB_REVISION_BUILD)/fast/lanes16/logs,+lanes=16)

tb-lanes16-low-power: $(TB_REVISION_BUILD)/low_power/lanes16/obj/V$(TB_TOP)
	$(call tb_revision_run_all,$<,low_power,$(TB_REVISION_BUILD)/low_power/lanes16/logs,+lanes=16)

tb-lanes16-revisions: tb-lanes16-eco3 tb-lanes16-eco4 tb-lanes16-fast tb-lanes16-low-power

# The revision's kit models, bench and RTL, in the order of the Verilator build
$(TB_REVISION_BUILD)/%/poppy/files.f: build/vse_tile_%/src/.applied
	@mkdir -p $(@D)
	{ ls build/vse_tile_$*/src/tb/models/*.sv; \
	  $(call tb_revision_files,$*,d["bench"]["files"] + d["files"]); } > $@

# $(1) revision
tb_four_state = $(POPPY) sim $(POPPY_FLAGS) --cache $(TB_REVISION_BUILD)/$(1)/poppy/cache \
                -f $(TB_REVISION_BUILD)/$(1)/poppy/files.f

tb-four-state-eco3: $(TB_REVISION_BUILD)/eco3/poppy/files.f
	$(call tb_revision_run_all,$(call tb_four_state,eco3),eco3,$(TB_REVISION_BUILD)/eco3/poppy/logs)

tb-four-state-eco4: $(TB_REVISION_BUILD)/eco4/poppy/files.f
	$(call tb_revision_run_all,$(call tb_four_state,eco4),eco4,$(TB_REVISION_BUILD)/eco4/poppy/logs)

tb-four-state-fast: $(TB_REVISION_BUILD)/fast/poppy/files.f
	$(call tb_revision_run_all,$(call tb_four_state,fast),fast,$(TB_REVISION_BUILD)/fast/poppy/logs)

tb-four-state-low-power: $(TB_REVISION_BUILD)/low_power/poppy/files.f
	$(call tb_revision_run_all,$(call tb_four_state,low_power),low_power,$(TB_REVISION_BUILD)/low_power/poppy/logs)

tb-four-state-revisions: tb-four-state-eco3 tb-four-state-eco4 tb-four-state-fast tb-four-state-low-power

# ------------------------------------------------------------------------------
# Reference model and cases
# ------------------------------------------------------------------------------

tb-model:
	python3 model/test_vse_model.py

tb-cases:
	python3 model/make_cases.py

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

# No control output may be unknown after a reset has acted. The self-test runs
# the same check on a copy of the RTL in which query_ready has lost its reset,
# and passes only when the check fails there.
XCHECK_TB    := tb/vse_reset_xcheck_tb.sv
XCHECK_BUILD := $(TB_BUILD)/xcheck

.PHONY: xcheck xcheck-selftest

# $(1) folder, $(2) RTL files
xcheck_command = mkdir -p $(1) && printf '%s\n' $(TB_MODELS) $(2) $(XCHECK_TB) > $(1)/files.f && \
                 $(POPPY) sim -f $(1)/files.f --top vse_reset_xcheck_tb --threads $(TB_THREADS) \
                 --cache $(1)/cache > $(1)/run.log 2>&1 && grep -q '^BENCH PASS$$' $(1)/run.log

xcheck: $(TB_MODELS) $(TB_RTL) $(XCHECK_TB)
	$(call xcheck_command,$(XCHECK_BUILD)/good,$(TB_RTL))
	@echo "xcheck: every control output known after each reset"

xcheck-selftest: $(TB_MODELS) $(TB_RTL) $(XCHECK_TB)
	@rm -rf $(XCHECK_BUILD)/bad
	@mkdir -p $(XCHECK_BUILD)/bad/rtl
	cp $(TB_RTL) $(XCHECK_BUILD)/bad/rtl/
	sed -i "/query_ready  <= 1'b0;/d" $(XCHECK_BUILD)/bad/rtl/vse_intake.sv
	test $$(diff $(filter %/vse_intake.sv,$(TB_RTL)) $(XCHECK_BUILD)/bad/rtl/vse_intake.sv | grep -c '^<') -eq 1
	! ( $(call xcheck_command,$(XCHECK_BUILD)/bad,$(addprefix $(XCHECK_BUILD)/bad/rtl/,$(notdir $(TB_RTL)))) )
	grep -q 'BENCH FAIL' $(XCHECK_BUILD)/bad/run.log
	@echo "xcheck-selftest: the check fails on RTL without the query_ready reset"

# ------------------------------------------------------------------------------
# Four-state reset check of the low-power revision
# ------------------------------------------------------------------------------

# The low-power variant holds the enable of every macro clock gate unknown
# until the core reset acts, and also checks each gated macro clock from the
# cycle after. It runs on the revision's copy, with that copy's kit models,
# and lists the RTL in the order of its design.json. The self-test runs two
# faulty copies once the check passes on the revision, and each must fail
# on its own check first. Without the reset of the visited clear state the
# write enables of the eight visited banks stay unknown, which only the gate
# latches show, since the kit models ignore an unknown enable. Without the
# reset of query_ready a control output stays unknown.
XCHECK_LOW_POWER_TB     := tb/vse_reset_xcheck_low_power_tb.sv
XCHECK_LOW_POWER_SRC    := build/vse_tile_low_power/src
XCHECK_LOW_POWER_BUILD  := $(TB_BUILD)/xcheck_low_power
XCHECK_LOW_POWER_FAULTS := clearing query_ready

XCHECK_LOW_POWER_FILE_clearing     := vse_filter.sv
XCHECK_LOW_POWER_EDIT_clearing     := /clearing   <= '0;/d
XCHECK_LOW_POWER_FIRST_clearing    := ERROR: macro clock unknown after the core reset acted
XCHECK_LOW_POWER_FILE_query_ready  := vse_intake.sv
XCHECK_LOW_POWER_EDIT_query_ready  := /query_ready  <= 1'b0;/d
XCHECK_LOW_POWER_FIRST_query_ready := ERROR: core control output unknown

.PHONY: xcheck-low-power xcheck-low-power-selftest

# $(1) folder, $(2) RTL folder
xcheck_low_power_command = mkdir -p $(1) && \
    { ls $(XCHECK_LOW_POWER_SRC)/tb/models/*.sv; \
      for file in $$($(call design_list,$(XCHECK_LOW_POWER_SRC)/design.json,d["files"])); do \
          echo $(2)/$$(basename $$file); done; \
      echo $(XCHECK_LOW_POWER_TB); } > $(1)/files.f && \
    $(POPPY) sim -f $(1)/files.f --top vse_reset_xcheck_low_power_tb --threads $(TB_THREADS) \
    --cache $(1)/cache > $(1)/run.log 2>&1 && grep -q '^BENCH PASS$$' $(1)/run.log

xcheck-low-power: $(XCHECK_LOW_POWER_SRC)/.applied $(XCHECK_LOW_POWER_TB)
	@start=$$(date +%s%N); \
	if $(call xcheck_low_power_command,$(XCHECK_LOW_POWER_BUILD)/good,$(XCHECK_LOW_POWER_SRC)/rtl); then \
	    echo "xcheck-low-power: every control output and macro clock known after each reset," \
	         "$$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	else \
	    grep -m 5 'ERROR\|BENCH FAIL\|error' $(XCHECK_LOW_POWER_BUILD)/good/run.log; \
	    echo "xcheck-low-power: FAIL, log in $(XCHECK_LOW_POWER_BUILD)/good/run.log"; exit 1; \
	fi

# $(1) fault, a subshell that fails unless the check fails on the faulty copy
# and its first failing line is the expected one
xcheck_low_power_fault = ( folder=$(XCHECK_LOW_POWER_BUILD)/$(1); \
    rm -rf $$folder && mkdir -p $$folder/rtl && cp $(XCHECK_LOW_POWER_SRC)/rtl/*.sv $$folder/rtl/ && \
    sed -i "$(XCHECK_LOW_POWER_EDIT_$(1))" $$folder/rtl/$(XCHECK_LOW_POWER_FILE_$(1)) && \
    diff $(XCHECK_LOW_POWER_SRC)/rtl/$(XCHECK_LOW_POWER_FILE_$(1)) $$folder/rtl/$(XCHECK_LOW_POWER_FILE_$(1)) \
        > $$folder/fault.diff; \
    if [ "$$(grep -c '^[<>]' $$folder/fault.diff)" != 1 ]; then \
        echo "$(1): the edit does not change exactly one line"; exit 1; fi; \
    if $(call xcheck_low_power_command,$$folder,$$folder/rtl); then \
        echo "$(1): NOT CAUGHT, log in $$folder/run.log"; exit 1; fi; \
    first=$$(grep -m 1 'ERROR' $$folder/run.log); \
    echo "$(1): $$first"; \
    if ! grep -q 'BENCH FAIL' $$folder/run.log; then \
        echo "$(1): the run ends without BENCH FAIL, log in $$folder/run.log"; exit 1; fi; \
    case "$$first" in *"$(XCHECK_LOW_POWER_FIRST_$(1))"*) ;; \
        *) echo "$(1): the first failing line is not the expected check"; exit 1;; esac )

xcheck-low-power-selftest: xcheck-low-power
	@failed=0; \
	$(foreach fault,$(XCHECK_LOW_POWER_FAULTS),$(call xcheck_low_power_fault,$(fault)) || failed=$$((failed + 1));) \
	echo "xcheck-low-power-selftest: $$failed of $(words $(XCHECK_LOW_POWER_FAULTS)) faulty copies not caught first by their check"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Macro models
# ------------------------------------------------------------------------------

# The self-test builds the same bench on a copy of the 256x128 model that ORs
# each write into the old word, as the kit's own model does, and passes only
# when the bench fails there.
MODELS_TB    := tests/models/macro_models_tb.sv
MODELS_BUILD := $(TB_BUILD)/models

.PHONY: tb-models tb-models-selftest

# $(1) folder, $(2) model files
models_command = mkdir -p $(1) && \
                 $(VERILATOR) --binary --timing -j $(TB_THREADS) -Wno-fatal --top-module macro_models_tb \
                 -Mdir $(1)/obj $(2) $(MODELS_TB) > $(1)/build.log 2>&1 && \
                 $(1)/obj/Vmacro_models_tb > $(1)/run.log 2>&1 && grep -q '^BENCH PASS$$' $(1)/run.log

tb-models: $(TB_MODELS) $(MODELS_TB)
	$(call models_command,$(MODELS_BUILD)/good,$(filter-out %/ICGx1_ASAP7_75t_R.sv,$(TB_MODELS)))
	@echo "tb-models: every macro model overwrites"

tb-models-selftest: $(TB_MODELS) $(MODELS_TB)
	@rm -rf $(MODELS_BUILD)/bad
	@mkdir -p $(MODELS_BUILD)/bad/models
	cp $(filter-out %/ICGx1_ASAP7_75t_R.sv,$(TB_MODELS)) $(MODELS_BUILD)/bad/models/
	sed -i 's/memory\[addr_in\] <= wd_in;/memory[addr_in] <= memory[addr_in] | wd_in;/' $(MODELS_BUILD)/bad/models/fakeram_256x128.sv
	grep -q 'memory\[addr_in\] | wd_in' $(MODELS_BUILD)/bad/models/fakeram_256x128.sv
	! ( $(call models_command,$(MODELS_BUILD)/bad,$(addprefix $(MODELS_BUILD)/bad/models/,$(notdir $(filter-out %/ICGx1_ASAP7_75t_R.sv,$(TB_MODELS))))) )
	grep -q 'overwrite with fewer ones' $(MODELS_BUILD)/bad/run.log
	@echo "tb-models-selftest: the bench fails on a model that ORs writes"

# ------------------------------------------------------------------------------
# Beam unit testbench
# ------------------------------------------------------------------------------

# The bench runs on the speed grade's copy of vse_beam, with the clock gate
# and cell model of the same copy. The bench file comes first, so that its
# timescale covers the others.
BEAM_TB          := verif/beam/vse_beam_tb.sv
BEAM_SRC         := build/vse_tile_fast/src
BEAM_STAMP       := $(BEAM_SRC)/.applied
BEAM_FILES       := $(BEAM_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv $(BEAM_SRC)/rtl/vse_clock_gate.sv
BEAM_BUILD       := build/beam_test
BEAM_PLUSARGS    ?=
BEAM_ERROR_LIMIT := 100

.PHONY: beam-test beam-test-selftest beam-test-four-state

# $(1) folder, $(2) vse_beam source, $(3) more options
beam_build = mkdir -p $(1) && \
             $(VERILATOR) --binary --timing -j $(TB_THREADS) -Wno-fatal --top-module vse_beam_tb $(3) \
             -Mdir $(1)/obj $(BEAM_TB) $(BEAM_FILES) $(2) > $(1)/build.log 2>&1

# The error limit lets the bench report its first mismatches and end in
# BENCH FAIL, where the simulator would stop at the first $error.
# $(1) folder
beam_run = $(1)/obj/Vvse_beam_tb +verilator+error+limit+$(BEAM_ERROR_LIMIT) $(BEAM_PLUSARGS) > $(1)/run.log 2>&1

# $(1) log, true when it ends in BENCH PASS with no failure before it
beam_passed = [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $(1)

beam_milliseconds = $$(( ($$(date +%s%N) - $(1)) / 1000000 ))

# $(1) mutants folder, $(2) mutant, $(3) its subshell: writes the subshell's
# report to NAME.line and 'caught' or 'missed' to NAME.verdict, both removed
# first so that no earlier run's verdict stands
mutant_verdict = mkdir -p $(1) && rm -f $(1)/$(2).line $(1)/$(2).verdict && \
                 if $(3) > $(1)/$(2).line 2>&1; then echo caught; else echo missed; fi > $(1)/$(2).verdict

# $(1) self-test, $(2) mutants folder, $(3) mutants: prints each report line
# and fails unless every verdict reads 'caught'; a missing verdict counts as
# not caught
mutant_summary = failed=0; \
                 for mutant in $(3); do \
                     cat $(2)/$$mutant.line 2>/dev/null || echo "$$mutant: no report"; \
                     [ "$$(cat $(2)/$$mutant.verdict 2>/dev/null)" = caught ] || failed=$$((failed + 1)); \
                 done; \
                 echo "$(1): $$failed of $(words $(3)) mutants not caught, logs in $(2)"; \
                 test $$failed -eq 0

$(BEAM_BUILD)/good/obj/Vvse_beam_tb: $(BEAM_STAMP) $(BEAM_TB)
	@rm -rf $(BEAM_BUILD)/good
	@start=$$(date +%s%N); \
	$(call beam_build,$(BEAM_BUILD)/good,$(BEAM_SRC)/rtl/vse_beam.sv) || { tail -n 20 $(BEAM_BUILD)/good/build.log; exit 1; }; \
	echo "beam-test: built in $(call beam_milliseconds,$$start) ms"

beam-test: $(BEAM_BUILD)/good/obj/Vvse_beam_tb
	@start=$$(date +%s%N); \
	$(call beam_run,$(BEAM_BUILD)/good); \
	status=$$?; \
	milliseconds=$(call beam_milliseconds,$$start); \
	grep -v '^- ' $(BEAM_BUILD)/good/run.log | tail -n 4; \
	if [ $$status -eq 0 ] && $(call beam_passed,$(BEAM_BUILD)/good/run.log); then \
	    echo "beam-test: pass in $$milliseconds ms, log in $(BEAM_BUILD)/good/run.log"; \
	else \
	    echo "beam-test: FAIL in $$milliseconds ms, log in $(BEAM_BUILD)/good/run.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Beam testbench self-test
# ------------------------------------------------------------------------------

# Each mutant is one sed edit of a copy of vse_beam.sv and must change exactly
# one line. The self-test passes when the bench passes on the real copy and
# ends in BENCH FAIL on every mutant. The first two are in the speed grade's
# key compare, and the first of them is the survivor of the sign-off command's
# mutation check. The others change lines of the frozen RTL.
BEAM_MUTANTS := equal_stuck combine_and shift_unmasked shift_lost clear_position \
                count_when_full next_last mark_lost busy_short select_same

BEAM_MUTANT_equal_stuck     := s/equal\[i\] = ~(a\[i\] \^ b\[i\]);/equal[i] = 1'b0;/
BEAM_MUTANT_combine_and     := s/less\[i + span\] | (equal\[i + span\] & less\[i\])/less[i + span] \& (equal[i + span] \& less[i])/
BEAM_MUTANT_shift_unmasked  := s/pending_shift = pending_below & {DEPTH{pending_valid}};/pending_shift = pending_below;/
BEAM_MUTANT_shift_lost      := s/pending_shift = pending_below & {DEPTH{pending_valid}};/pending_shift = '0;/
BEAM_MUTANT_clear_position  := s/clear ? {DEPTH{1'b1}} : insert_position/insert_position/
BEAM_MUTANT_count_when_full := s/pending_below\[DEPTH-1\] & ~entry_valid\[DEPTH-1\]/pending_below[DEPTH-1]/
BEAM_MUTANT_next_last       := s/for (int i = DEPTH - 1; i >= 0; i--)/for (int i = 0; i < DEPTH; i++)/
BEAM_MUTANT_mark_lost       := s/entry_expanded <= entry_expanded | mark_select;/entry_expanded <= entry_expanded;/
BEAM_MUTANT_busy_short      := s/insert_busy = pending_valid | changed;/insert_busy = pending_valid;/
BEAM_MUTANT_select_same     := s/pending_shift\[i-1\] ? insert_below\[i-1\]/pending_shift[i-1] ? insert_below[i]/

# Mutants are compiled without optimization, which nearly halves their build,
# and most of their runs stop at the bench's first mismatches.
BEAM_MUTANT_OPTIONS := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(1) mutant, a subshell that fails unless the mutant builds and the bench
# ends in BENCH FAIL on it
beam_mutant = ( folder=$(BEAM_BUILD)/mutants/$(1); start=$$(date +%s%N); \
                rm -rf $$folder && mkdir -p $$folder && cp $(BEAM_SRC)/rtl/vse_beam.sv $$folder/ && \
                sed -i "$(BEAM_MUTANT_$(1))" $$folder/vse_beam.sv && \
                diff $(BEAM_SRC)/rtl/vse_beam.sv $$folder/vse_beam.sv > $$folder/mutant.diff; \
                if [ "$$(grep -c '^>' $$folder/mutant.diff)" != 1 ]; then \
                    echo "$(1): the edit does not change exactly one line"; exit 1; fi; \
                $(call beam_build,$$folder,$$folder/vse_beam.sv,$(BEAM_MUTANT_OPTIONS)) || { \
                    echo "$(1): build failed, see $$folder/build.log"; exit 1; }; \
                $(call beam_run,$$folder); \
                if $(call beam_passed,$$folder/run.log) || ! grep -q 'BENCH FAIL' $$folder/run.log; then \
                    printf '%-16s line %-4s NOT CAUGHT %6d ms\n' $(1) "$$(head -n 1 $$folder/mutant.diff | cut -dc -f1)" \
                        $(call beam_milliseconds,$$start); exit 1; fi; \
                printf '%-16s line %-4s caught %6d ms  %s\n' $(1) "$$(head -n 1 $$folder/mutant.diff | cut -dc -f1)" \
                    $(call beam_milliseconds,$$start) "$$(grep -m 1 -o 'cycle [0-9]*, .*' $$folder/run.log)" )

# Each mutant is a target of its own, so that make -j builds and runs them
# side by side; the self-test prints their lines in list order.
BEAM_MUTANT_GOALS := $(addprefix beam-mutant-,$(BEAM_MUTANTS))
.PHONY: $(BEAM_MUTANT_GOALS)

$(BEAM_MUTANT_GOALS): beam-mutant-%: beam-test
	@$(call mutant_verdict,$(BEAM_BUILD)/mutants,$*,$(call beam_mutant,$*))

beam-test-selftest: $(BEAM_MUTANT_GOALS)
	@$(call mutant_summary,beam-test-selftest,$(BEAM_BUILD)/mutants,$(BEAM_MUTANTS))

# ------------------------------------------------------------------------------
# Beam testbench in Poppy, four-state
# ------------------------------------------------------------------------------

beam-test-four-state: $(BEAM_STAMP) $(BEAM_TB)
	@mkdir -p $(BEAM_BUILD)/poppy
	@printf '%s\n' $(BEAM_TB) $(BEAM_FILES) $(BEAM_SRC)/rtl/vse_beam.sv > $(BEAM_BUILD)/poppy/files.f
	@start=$$(date +%s%N); \
	$(POPPY) sim -f $(BEAM_BUILD)/poppy/files.f --top vse_beam_tb --threads $(TB_THREADS) \
	    --cache $(BEAM_BUILD)/poppy/cache $(BEAM_PLUSARGS) > $(BEAM_BUILD)/poppy/run.log 2>&1; \
	status=$$?; \
	milliseconds=$(call beam_milliseconds,$$start); \
	tail -n 4 $(BEAM_BUILD)/poppy/run.log; \
	if [ $$status -eq 0 ] && $(call beam_passed,$(BEAM_BUILD)/poppy/run.log); then \
	    echo "beam-test-four-state: pass in $$milliseconds ms, log in $(BEAM_BUILD)/poppy/run.log"; \
	else \
	    echo "beam-test-four-state: FAIL in $$milliseconds ms, log in $(BEAM_BUILD)/poppy/run.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Bridge unit testbench
# ------------------------------------------------------------------------------

# The bridge is the same in every revision, so the bench runs on rtl/. The
# bench file comes first, so that its timescale covers the others. Each run
# is judged by beam_passed.
BRIDGE_TB          := verif/bridge/vse_ahb_bridge_tb.sv
BRIDGE_RTL         := rtl/vse_ahb_bridge.sv
BRIDGE_FILES       := tb/models/ICGx1_ASAP7_75t_R.sv rtl/vse_clock_gate.sv rtl/vse_sync.sv
BRIDGE_BUILD       := build/bridge_test
BRIDGE_PLUSARGS    ?=
BRIDGE_HCLK_PS     := 2500
BRIDGE_PERIODS_PS  := 833 1000

# At 1000 ps a run depends only on whether the phase modulo 500 ps is above
# 250 ps and on which of the two hclk positions comes first, so these four
# phases give the four distinct runs there. At 833 ps every phase occurs.
BRIDGE_PHASES_PS   := 123 371 620 777
BRIDGE_RUNS        := $(foreach period,$(BRIDGE_PERIODS_PS),$(addprefix $(period)_,$(BRIDGE_PHASES_PS)))
BRIDGE_ERROR_LIMIT := 100

.PHONY: bridge-test bridge-test-selftest bridge-test-four-state

# $(1) folder, $(2) vse_ahb_bridge source, $(3) more options
bridge_build = mkdir -p $(1) && \
               $(VERILATOR) --binary --timing -j $(TB_THREADS) -Wno-fatal --top-module vse_ahb_bridge_tb $(3) \
               -Mdir $(1)/obj $(BRIDGE_TB) $(BRIDGE_FILES) $(2) > $(1)/build.log 2>&1

# $(1) folder, $(2) clk period in ps, $(3) phase in ps, $(4) log
bridge_run = $(1)/obj/Vvse_ahb_bridge_tb +verilator+error+limit+$(BRIDGE_ERROR_LIMIT) +clk_period_ps=$(2) \
             +hclk_period_ps=$(BRIDGE_HCLK_PS) +phase_ps=$(3) $(BRIDGE_PLUSARGS) > $(4) 2>&1

$(BRIDGE_BUILD)/good/obj/Vvse_ahb_bridge_tb: $(BRIDGE_TB) $(BRIDGE_FILES) $(BRIDGE_RTL)
	@rm -rf $(BRIDGE_BUILD)/good
	@start=$$(date +%s%N); \
	$(call bridge_build,$(BRIDGE_BUILD)/good,$(BRIDGE_RTL)) || { tail -n 20 $(BRIDGE_BUILD)/good/build.log; exit 1; }; \
	echo "bridge-test: built in $(call beam_milliseconds,$$start) ms"

bridge-test: $(BRIDGE_BUILD)/good/obj/Vvse_ahb_bridge_tb
	@failed=0; \
	for run in $(BRIDGE_RUNS); do \
	    period=$${run%_*}; phase=$${run#*_}; log=$(BRIDGE_BUILD)/good/run_$$run.log; \
	    start=$$(date +%s%N); \
	    $(call bridge_run,$(BRIDGE_BUILD)/good,$$period,$$phase,$$log); \
	    status=$$?; \
	    if [ $$status -eq 0 ] && $(call beam_passed,$$log); then result=pass; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf 'clk %4s ps, hclk %s ps, phase %3s ps  %-4s %5d ms  %s\n' $$period $(BRIDGE_HCLK_PS) $$phase \
	        $$result $(call beam_milliseconds,$$start) "$$(grep -m 1 '^starts in' $$log)"; \
	done; \
	echo "bridge-test: $$failed of $(words $(BRIDGE_RUNS)) runs failed, logs in $(BRIDGE_BUILD)/good"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Bridge testbench self-test
# ------------------------------------------------------------------------------

# Each mutant is one sed edit of a copy of vse_ahb_bridge.sv and must change
# exactly one line. The self-test passes when bridge-test passes and every
# mutant ends in BENCH FAIL at both clk periods, at the default phase. The
# first is the survivor of the speed grade's mutation check.
BRIDGE_MUTANTS := idle_ack_stuck valid_without_ack request_kept ack_kept error_lost hold_gate_stuck \
                  access_repeats access_in_reset idle_without_request

BRIDGE_MUTANT_idle_ack_stuck       := s/assign bridge_idle    = ~request & ~acknowledge_seen;/assign bridge_idle    = ~request \& 1'b1;/
BRIDGE_MUTANT_valid_without_ack    := s/assign response_valid = request & acknowledge_seen;/assign response_valid = request;/
BRIDGE_MUTANT_request_kept         := s/end else if (acknowledge_seen) begin/end else if (1'b0) begin/
BRIDGE_MUTANT_ack_kept             := s/end else if (~request_seen) begin/end else if (1'b0) begin/
BRIDGE_MUTANT_error_lost           := s/acknowledge_error <= core_rst;/acknowledge_error <= 1'b0;/
BRIDGE_MUTANT_hold_gate_stuck      := s/.enable      (request_start | fabric_por),/.enable      (fabric_por),/
BRIDGE_MUTANT_access_repeats       := s/assign access_event = request_seen & ~acknowledge;/assign access_event = request_seen;/
BRIDGE_MUTANT_access_in_reset      := s/assign access       = access_event & ~core_rst;/assign access       = access_event;/
BRIDGE_MUTANT_idle_without_request := s/assign bridge_idle    = ~request & ~acknowledge_seen;/assign bridge_idle    = ~acknowledge_seen;/

BRIDGE_MUTANT_OPTIONS := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
BRIDGE_MUTANT_PHASE   := 371

# $(1) mutant, a subshell that fails unless the mutant builds and the bench
# ends in BENCH FAIL on it at each clk period
bridge_mutant = ( folder=$(BRIDGE_BUILD)/mutants/$(1); start=$$(date +%s%N); \
                  rm -rf $$folder && mkdir -p $$folder && cp $(BRIDGE_RTL) $$folder/ && \
                  sed -i "$(BRIDGE_MUTANT_$(1))" $$folder/vse_ahb_bridge.sv && \
                  diff $(BRIDGE_RTL) $$folder/vse_ahb_bridge.sv > $$folder/mutant.diff; \
                  if [ "$$(grep -c '^>' $$folder/mutant.diff)" != 1 ]; then \
                      echo "$(1): the edit does not change exactly one line"; exit 1; fi; \
                  $(call bridge_build,$$folder,$$folder/vse_ahb_bridge.sv,$(BRIDGE_MUTANT_OPTIONS)) || { \
                      echo "$(1): build failed, see $$folder/build.log"; exit 1; }; \
                  verdict=""; missed=0; \
                  for period in $(BRIDGE_PERIODS_PS); do \
                      log=$$folder/run_$$period.log; \
                      $(call bridge_run,$$folder,$$period,$(BRIDGE_MUTANT_PHASE),$$log); \
                      if $(call beam_passed,$$log) || ! grep -q 'BENCH FAIL' $$log; then \
                          verdict="$$verdict $$period:MISSED"; missed=1; \
                      else verdict="$$verdict $$period:caught"; fi; \
                  done; \
                  printf '%-21s line %-4s%s %6d ms  %s\n' $(1) "$$(head -n 1 $$folder/mutant.diff | cut -dc -f1)" \
                      "$$verdict" $(call beam_milliseconds,$$start) \
                      "$$(grep -m 1 -o 'hclk cycle [0-9]*: .*' $$folder/run_$(firstword $(BRIDGE_PERIODS_PS)).log)"; \
                  test $$missed -eq 0 )

# Each mutant is a target of its own, so that make -j builds and runs them
# side by side; the self-test prints their lines in list order.
BRIDGE_MUTANT_GOALS := $(addprefix bridge-mutant-,$(BRIDGE_MUTANTS))
.PHONY: $(BRIDGE_MUTANT_GOALS)

$(BRIDGE_MUTANT_GOALS): bridge-mutant-%: bridge-test
	@$(call mutant_verdict,$(BRIDGE_BUILD)/mutants,$*,$(call bridge_mutant,$*))

bridge-test-selftest: $(BRIDGE_MUTANT_GOALS)
	@$(call mutant_summary,bridge-test-selftest,$(BRIDGE_BUILD)/mutants,$(BRIDGE_MUTANTS))

# ------------------------------------------------------------------------------
# Bridge testbench in Poppy, four-state
# ------------------------------------------------------------------------------

bridge-test-four-state: $(BRIDGE_TB) $(BRIDGE_FILES) $(BRIDGE_RTL)
	@mkdir -p $(BRIDGE_BUILD)/poppy
	@printf '%s\n' $(BRIDGE_TB) $(BRIDGE_FILES) $(BRIDGE_RTL) > $(BRIDGE_BUILD)/poppy/files.f
	@failed=0; \
	for period in $(BRIDGE_PERIODS_PS); do \
	    log=$(BRIDGE_BUILD)/poppy/run_$$period.log; \
	    start=$$(date +%s%N); \
	    $(POPPY) sim -f $(BRIDGE_BUILD)/poppy/files.f --top vse_ahb_bridge_tb --threads $(TB_THREADS) \
	        --cache $(BRIDGE_BUILD)/poppy/cache +clk_period_ps=$$period +hclk_period_ps=$(BRIDGE_HCLK_PS) \
	        $(BRIDGE_PLUSARGS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && $(call beam_passed,$$log); then result=pass; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf 'clk %4s ps, hclk %s ps  %-4s %5d ms  %s\n' $$period $(BRIDGE_HCLK_PS) $$result \
	        $(call beam_milliseconds,$$start) "$$(grep -m 1 '^starts in' $$log)"; \
	done; \
	echo "bridge-test-four-state: $$failed of $(words $(BRIDGE_PERIODS_PS)) runs failed, logs in $(BRIDGE_BUILD)/poppy"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Memory gate unit testbench
# ------------------------------------------------------------------------------

# The bench runs on the low-power revision's copy of the four memory wrappers,
# with the clock gate and the kit models of the same copy. The stamp is named
# by its path, because eco/sources.mk, which defines eco_stamp, is read after
# this file. The bench file comes first, so that its timescale covers the
# others. Each run is judged by beam_passed.
MEM_GATE_TB          := verif/mem_gate/vse_mem_gate_tb.sv
MEM_GATE_SRC         := build/vse_tile_low_power/src
MEM_GATE_STAMP       := $(MEM_GATE_SRC)/.applied
MEM_GATE_WRAPPERS    := sram_256x128 sram_64x256 sram_256x64 regfile_128x64
MEM_GATE_MODELS      := ICGx1_ASAP7_75t_R fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
MEM_GATE_FILES       := $(foreach model,$(MEM_GATE_MODELS),$(MEM_GATE_SRC)/tb/models/$(model).sv) \
                        $(MEM_GATE_SRC)/rtl/vse_clock_gate.sv
MEM_GATE_RTL         := $(foreach wrapper,$(MEM_GATE_WRAPPERS),$(MEM_GATE_SRC)/rtl/vse_$(wrapper).sv)
MEM_GATE_BUILD       := build/mem_gate_test
MEM_GATE_SEEDS       := 1 2 3
MEM_GATE_RUNS        := $(foreach wrapper,$(MEM_GATE_WRAPPERS),$(addprefix $(wrapper)_,$(MEM_GATE_SEEDS)))
MEM_GATE_PLUSARGS    ?=
MEM_GATE_ERROR_LIMIT := 100

.PHONY: mem-gate-test mem-gate-test-selftest mem-gate-test-four-state

# $(1) folder, $(2) wrapper sources, $(3) more options
mem_gate_build = mkdir -p $(1) && \
                 $(VERILATOR) --binary --timing -j $(TB_THREADS) -Wno-fatal --top-module vse_mem_gate_tb $(3) \
                 -Mdir $(1)/obj $(MEM_GATE_TB) $(MEM_GATE_FILES) $(2) > $(1)/build.log 2>&1

# $(1) folder, $(2) wrapper, $(3) seed, $(4) log, $(5) more plusargs
mem_gate_run = $(1)/obj/Vvse_mem_gate_tb +verilator+error+limit+$(MEM_GATE_ERROR_LIMIT) +wrapper=$(2) \
               +seed=$(3) $(MEM_GATE_PLUSARGS) $(5) > $(4) 2>&1

$(MEM_GATE_BUILD)/good/obj/Vvse_mem_gate_tb: $(MEM_GATE_STAMP) $(MEM_GATE_TB)
	@rm -rf $(MEM_GATE_BUILD)/good
	@start=$$(date +%s%N); \
	$(call mem_gate_build,$(MEM_GATE_BUILD)/good,$(MEM_GATE_RTL)) || { tail -n 20 $(MEM_GATE_BUILD)/good/build.log; exit 1; }; \
	echo "mem-gate-test: built in $(call beam_milliseconds,$$start) ms"

mem-gate-test: $(MEM_GATE_BUILD)/good/obj/Vvse_mem_gate_tb
	@failed=0; \
	for run in $(MEM_GATE_RUNS); do \
	    wrapper=$${run%_*}; seed=$${run##*_}; log=$(MEM_GATE_BUILD)/good/run_$$run.log; \
	    start=$$(date +%s%N); \
	    $(call mem_gate_run,$(MEM_GATE_BUILD)/good,$$wrapper,$$seed,$$log); \
	    status=$$?; \
	    if [ $$status -eq 0 ] && $(call beam_passed,$$log); then result=pass; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-14s seed %s  %-4s %5d ms %s\n' $$wrapper $$seed $$result \
	        $(call beam_milliseconds,$$start) "$$(grep -m 1 '^checked' $$log | cut -d: -f2-)"; \
	done; \
	echo "mem-gate-test: $$failed of $(words $(MEM_GATE_RUNS)) runs failed, logs in $(MEM_GATE_BUILD)/good"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Memory gate testbench self-test
# ------------------------------------------------------------------------------

# Each mutant is one sed edit of a copy of one wrapper and must change exactly
# one line. The self-test passes when mem-gate-test passes and the bench ends
# in BENCH FAIL on every mutant, run on the mutated wrapper at seed 1. The
# register file has two gates with the same test enable line, so its mutants
# of that line are bounded to one gate's instance. The last two wire a test
# enable to a mode of the bench by hierarchical name, as the unit gates of
# the tile take test_mode. Only the shift phase can catch them, so each must
# also pass with the shift phase left out.
MEM_GATE_MUTANTS := gate_on_write gate_clock_inverted gate_open test_enable_high clock_ungated \
                    read_gate_on_write write_gate_open read_test_enable_high read_clock_from_write \
                    write_gate_on_read test_enable_on_test_mode write_test_enable_on_scan_en
MEM_GATE_SHIFT_ONLY := test_enable_on_test_mode write_test_enable_on_scan_en

MEM_GATE_MUTANT_gate_on_write         := s/\.enable      (ce),/.enable      (we),/
MEM_GATE_MUTANT_gate_clock_inverted   := s/\.clk         (clk),/.clk         (~clk),/
MEM_GATE_MUTANT_gate_open             := s/\.enable      (ce),/.enable      (1'b1),/
MEM_GATE_MUTANT_test_enable_high      := s/\.test_enable (1'b0),/.test_enable (1'b1),/
MEM_GATE_MUTANT_clock_ungated         := s/\.clk     (mem_clk),/.clk     (clk),/
MEM_GATE_MUTANT_read_gate_on_write    := s/\.enable      (read_en),/.enable      (write_en),/
MEM_GATE_MUTANT_write_gate_open       := s/\.enable      (write_en),/.enable      (1'b1),/
MEM_GATE_MUTANT_read_test_enable_high := /u_gate_read/,/);/s/\.test_enable (1'b0),/.test_enable (1'b1),/
MEM_GATE_MUTANT_read_clock_from_write := s/\.rclk      (read_clk),/.rclk      (write_clk),/
MEM_GATE_MUTANT_write_gate_on_read    := s/\.enable      (write_en),/.enable      (read_en),/
MEM_GATE_MUTANT_test_enable_on_test_mode     := s/\.test_enable (1'b0),/.test_enable (vse_mem_gate_tb.test_mode),/
MEM_GATE_MUTANT_write_test_enable_on_scan_en := /u_gate_write/,/);/s/\.test_enable (1'b0),/.test_enable (vse_mem_gate_tb.scan_en),/

MEM_GATE_WRAPPER_gate_on_write         := sram_256x128
MEM_GATE_WRAPPER_gate_clock_inverted   := sram_256x128
MEM_GATE_WRAPPER_gate_open             := sram_64x256
MEM_GATE_WRAPPER_test_enable_high      := sram_256x64
MEM_GATE_WRAPPER_clock_ungated         := sram_256x64
MEM_GATE_WRAPPER_read_gate_on_write    := regfile_128x64
MEM_GATE_WRAPPER_write_gate_open       := regfile_128x64
MEM_GATE_WRAPPER_read_test_enable_high := regfile_128x64
MEM_GATE_WRAPPER_read_clock_from_write := regfile_128x64
MEM_GATE_WRAPPER_write_gate_on_read    := regfile_128x64
MEM_GATE_WRAPPER_test_enable_on_test_mode     := sram_64x256
MEM_GATE_WRAPPER_write_test_enable_on_scan_en := regfile_128x64

MEM_GATE_MUTANT_OPTIONS := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(1) mutant, a subshell that fails unless the mutant builds and the bench
# ends in BENCH FAIL on it, and in BENCH PASS without the shift phase if only
# that phase can catch it
mem_gate_mutant = ( folder=$(MEM_GATE_BUILD)/mutants/$(1); start=$$(date +%s%N); \
                    original=$(MEM_GATE_SRC)/rtl/vse_$(MEM_GATE_WRAPPER_$(1)).sv; \
                    mutated=$$folder/vse_$(MEM_GATE_WRAPPER_$(1)).sv; \
                    rm -rf $$folder && mkdir -p $$folder && cp $$original $$mutated && \
                    sed -i "$(MEM_GATE_MUTANT_$(1))" $$mutated && \
                    diff $$original $$mutated > $$folder/mutant.diff; \
                    if [ "$$(grep -c '^>' $$folder/mutant.diff)" != 1 ]; then \
                        echo "$(1): the edit does not change exactly one line"; exit 1; fi; \
                    $(call mem_gate_build,$$folder,$(filter-out %/vse_$(MEM_GATE_WRAPPER_$(1)).sv,$(MEM_GATE_RTL)) \
                        $$mutated,$(MEM_GATE_MUTANT_OPTIONS)) || { \
                        echo "$(1): build failed, see $$folder/build.log"; exit 1; }; \
                    $(call mem_gate_run,$$folder,$(MEM_GATE_WRAPPER_$(1)),1,$$folder/run.log); \
                    if $(call beam_passed,$$folder/run.log) || ! grep -q 'BENCH FAIL' $$folder/run.log; then \
                        printf '%-28s %-14s line %-3s NOT CAUGHT %6d ms\n' $(1) $(MEM_GATE_WRAPPER_$(1)) \
                            "$$(head -n 1 $$folder/mutant.diff | cut -dc -f1)" $(call beam_milliseconds,$$start); \
                        exit 1; fi; \
                    printf '%-28s %-14s line %-3s caught %6d ms  %s\n' $(1) $(MEM_GATE_WRAPPER_$(1)) \
                        "$$(head -n 1 $$folder/mutant.diff | cut -dc -f1)" $(call beam_milliseconds,$$start) \
                        "$$(grep -m 1 -o 'cycle [0-9]*, .*' $$folder/run.log)"; \
                    $(if $(filter $(1),$(MEM_GATE_SHIFT_ONLY)), \
                        $(call mem_gate_run,$$folder,$(MEM_GATE_WRAPPER_$(1)),1,$$folder/run_no_shift.log,+shift_cycles=0); \
                        if ! $(call beam_passed,$$folder/run_no_shift.log); then \
                            echo "$(1): fails without the shift phase too (log $$folder/run_no_shift.log)"; exit 1; fi; \
                        echo "$(1): passes without the shift phase";) )

# Each mutant is a target of its own, so that make -j builds and runs them
# side by side; the self-test prints their lines in list order.
MEM_GATE_MUTANT_GOALS := $(addprefix mem-gate-mutant-,$(MEM_GATE_MUTANTS))
.PHONY: $(MEM_GATE_MUTANT_GOALS)

$(MEM_GATE_MUTANT_GOALS): mem-gate-mutant-%: mem-gate-test
	@$(call mutant_verdict,$(MEM_GATE_BUILD)/mutants,$*,$(call mem_gate_mutant,$*))

mem-gate-test-selftest: $(MEM_GATE_MUTANT_GOALS)
	@$(call mutant_summary,mem-gate-test-selftest,$(MEM_GATE_BUILD)/mutants,$(MEM_GATE_MUTANTS))

# ------------------------------------------------------------------------------
# Memory gate testbench in Poppy, four-state
# ------------------------------------------------------------------------------

mem-gate-test-four-state: $(MEM_GATE_STAMP) $(MEM_GATE_TB)
	@mkdir -p $(MEM_GATE_BUILD)/poppy
	@printf '%s\n' $(MEM_GATE_TB) $(MEM_GATE_FILES) $(MEM_GATE_RTL) > $(MEM_GATE_BUILD)/poppy/files.f
	@failed=0; \
	for wrapper in $(MEM_GATE_WRAPPERS); do \
	    log=$(MEM_GATE_BUILD)/poppy/run_$$wrapper.log; \
	    start=$$(date +%s%N); \
	    $(POPPY) sim -f $(MEM_GATE_BUILD)/poppy/files.f --top vse_mem_gate_tb --threads $(TB_THREADS) \
	        --cache $(MEM_GATE_BUILD)/poppy/cache +wrapper=$$wrapper $(MEM_GATE_PLUSARGS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && $(call beam_passed,$$log); then result=pass; \
	    else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-14s  %-4s %5d ms  %s\n' $$wrapper $$result $(call beam_milliseconds,$$start) \
	        "$$(grep -m 1 '^checked' $$log | cut -d: -f2-)"; \
	done; \
	echo "mem-gate-test-four-state: $$failed of $(words $(MEM_GATE_WRAPPERS)) runs failed, logs in $(MEM_GATE_BUILD)/poppy"; \
	test $$failed -eq 0
