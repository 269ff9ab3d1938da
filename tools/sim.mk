# ==============================================================================
# sim.mk
# Testbench builds and runs in Verilator and Poppy
# ==============================================================================

TB_TOP     := vse_tile_tb
TB_BUILD   := build/tb
TB_THREADS := 4
TB_RUNS    := workload walk_entry walk_expand queue_full brute link \
              core_reset fabric_reset por registers races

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
	sed -i "/query_ready <= 1'b0;/d" $(XCHECK_BUILD)/bad/rtl/vse_intake.sv
	! grep -q "query_ready <= 1'b0;" $(XCHECK_BUILD)/bad/rtl/vse_intake.sv
	! ( $(call xcheck_command,$(XCHECK_BUILD)/bad,$(addprefix $(XCHECK_BUILD)/bad/rtl/,$(notdir $(TB_RTL)))) )
	grep -q 'BENCH FAIL' $(XCHECK_BUILD)/bad/run.log
	@echo "xcheck-selftest: the check fails on RTL without the query_ready reset"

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
