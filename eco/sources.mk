# ==============================================================================
# sources.mk
# Patched sources, cases and benches of the late changes
# ==============================================================================

ECO_REVISIONS  := eco1 eco2 eco3 eco4
ECO_AREAS      := rtl model cases bench
ECO_AREAS_eco3 := rtl bench
ECO_AREAS_eco4 := rtl bench
ECO_FROZEN     := $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*')) design.json
ECO_SCRATCH    := build/eco_bench
ECO_CASE_SKIP  := -x README.rst -x floorplan -x check_final -x check_handoff -x ports -x power_breakdown -x faults

eco_src     = build/vse_tile_$(1)/src
eco_stamp   = $(call eco_src,$(1))/.applied
eco_patches = $(foreach area,$(or $(ECO_AREAS_$(1)),$(ECO_AREAS)),eco/$(1)/$(area).patch)

.PHONY: eco-sources eco-cases eco-cases-check eco-bench eco3-speed eco3-speed-fast ci-eco

# ------------------------------------------------------------------------------
# Source copies
# ------------------------------------------------------------------------------

# Every hunk must apply without fuzz. A missing patch stops make before the
# copy is touched, and a rejected hunk fails the recipe.
# $(1) folder, $(2) patches in order
define eco_apply
	@for patch in $(2); do \
	    echo "eco: $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	          --quiet -d $(1) < $$patch || { echo "eco: $$patch does not apply to $(1)"; exit 1; }; \
	done
endef

$(call eco_stamp,eco1): $(ECO_FROZEN) $(call eco_patches,eco1)
	rm -rf $(call eco_src,eco1)
	mkdir -p $(call eco_src,eco1)
	cp -r rtl tb model tests design.json $(call eco_src,eco1)/
	rm -rf $(call eco_src,eco1)/model/__pycache__
	$(call eco_apply,$(call eco_src,eco1),$(call eco_patches,eco1))
	@touch $@

$(call eco_stamp,eco2): $(call eco_stamp,eco1) $(call eco_patches,eco2)
	rm -rf $(call eco_src,eco2)
	mkdir -p $(call eco_src,eco2)
	cp -r $(call eco_src,eco1)/. $(call eco_src,eco2)/
	rm -rf $(call eco_src,eco2)/.applied $(call eco_src,eco2)/model/__pycache__
	$(call eco_apply,$(call eco_src,eco2),$(call eco_patches,eco2))
	@touch $@

$(call eco_stamp,eco3): $(call eco_stamp,eco2) $(call eco_patches,eco3)
	rm -rf $(call eco_src,eco3)
	mkdir -p $(call eco_src,eco3)
	cp -r $(call eco_src,eco2)/. $(call eco_src,eco3)/
	rm -rf $(call eco_src,eco3)/.applied $(call eco_src,eco3)/model/__pycache__
	$(call eco_apply,$(call eco_src,eco3),$(call eco_patches,eco3))
	@touch $@

$(call eco_stamp,eco4): $(call eco_stamp,eco3) $(call eco_patches,eco4)
	rm -rf $(call eco_src,eco4)
	mkdir -p $(call eco_src,eco4)
	cp -r $(call eco_src,eco3)/. $(call eco_src,eco4)/
	rm -rf $(call eco_src,eco4)/.applied $(call eco_src,eco4)/model/__pycache__
	$(call eco_apply,$(call eco_src,eco4),$(call eco_patches,eco4))
	@touch $@

# The speed grade: a copy of eco3's sources and of the constraints, with its
# own patches for the RTL, design.json and the functional constraints
FAST_PATCHES := $(addprefix fast/,$(addsuffix .patch,rtl design constraints))

$(call eco_stamp,fast): $(call eco_stamp,eco3) $(FAST_PATCHES) $(wildcard constraints/*.sdc)
	rm -rf $(call eco_src,fast)
	mkdir -p $(call eco_src,fast)
	cp -r $(call eco_src,eco3)/. $(call eco_src,fast)/
	cp -r constraints $(call eco_src,fast)/
	rm -rf $(call eco_src,fast)/.applied $(call eco_src,fast)/model/__pycache__
	$(call eco_apply,$(call eco_src,fast),$(FAST_PATCHES))
	@touch $@

# The low-power revision: a copy of eco3's sources with its own RTL patch.
# Its design.json is eco3's with the copy's own paths, and the constraints
# are the base's.
LOW_POWER_PATCHES := low_power/rtl.patch

$(call eco_stamp,low_power): $(call eco_stamp,eco3) $(LOW_POWER_PATCHES)
	rm -rf $(call eco_src,low_power)
	mkdir -p $(call eco_src,low_power)
	cp -r $(call eco_src,eco3)/. $(call eco_src,low_power)/
	rm -rf $(call eco_src,low_power)/.applied $(call eco_src,low_power)/model/__pycache__
	sed 's#build/vse_tile_eco3/#build/vse_tile_low_power/#g' $(call eco_src,eco3)/design.json \
	    > $(call eco_src,low_power)/design.json
	! grep -q vse_tile_eco3 $(call eco_src,low_power)/design.json
	$(call eco_apply,$(call eco_src,low_power),$(LOW_POWER_PATCHES))
	@touch $@

eco-sources: $(foreach revision,$(ECO_REVISIONS) fast low_power,$(call eco_stamp,$(revision)))

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# Writes cases.patch of each revision from its model. Each revision's cases
# are diffed against those of the revision below it, eco1 against the frozen
# cases and eco2 against eco1's. Eco3 changes only the ID register and eco4
# the ID and ERROR registers, which the model does not hold, so both take
# eco2's model and cases as they are.
ECO_CASES_WORK := $(ECO_SCRATCH)/cases_patch

# $(1) revision, $(2) patches that give the old tree, $(3) model patch
define eco_cases_patch
	rm -rf $(ECO_CASES_WORK)/$(1)
	mkdir -p $(ECO_CASES_WORK)/$(1)/a
	cp -r model tests $(ECO_CASES_WORK)/$(1)/a/
	$(call eco_apply,$(ECO_CASES_WORK)/$(1)/a,$(2))
	cp -r $(ECO_CASES_WORK)/$(1)/a $(ECO_CASES_WORK)/$(1)/b
	$(call eco_apply,$(ECO_CASES_WORK)/$(1)/b,$(3))
	python3 $(ECO_CASES_WORK)/$(1)/b/model/make_cases.py --out $(ECO_CASES_WORK)/$(1)/b/tests/cases > /dev/null
	{ echo "Cases of revision $(1), generated by 'make eco-cases' (model/make_cases.py of that revision). Do not edit."; \
	  echo; \
	  cd $(ECO_CASES_WORK)/$(1) && diff -ruN $(ECO_CASE_SKIP) a/tests/cases b/tests/cases \
	      | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$$/\1/; s/^diff .* (a\/[^ ]+ b\/[^ ]+)$$/diff -ruN \1/'; \
	  test $${PIPESTATUS[0]} -eq 1; } > $(ECO_CASES_WORK)/$(1)/cases.patch
	cp $(ECO_CASES_WORK)/$(1)/cases.patch eco/$(1)/cases.patch
endef

eco-cases: eco/eco1/model.patch eco/eco2/model.patch
	$(call eco_cases_patch,eco1,,eco/eco1/model.patch)
	$(call eco_cases_patch,eco2,eco/eco1/model.patch eco/eco1/cases.patch,eco/eco2/model.patch)

# The model of each copy writes its cases again, and they must equal the
# copy's own, as ci-model holds the base.
eco-cases-check: eco-sources
	@for revision in $(ECO_REVISIONS); do \
	    rm -rf $(ECO_SCRATCH)/cases/$$revision; \
	    python3 build/vse_tile_$$revision/src/model/make_cases.py \
	        --out $(ECO_SCRATCH)/cases/$$revision > /dev/null || exit 1; \
	    diff -r $(ECO_CASE_SKIP) $(ECO_SCRATCH)/cases/$$revision \
	        build/vse_tile_$$revision/src/tests/cases || exit 1; \
	    echo "eco-cases-check: $$revision cases equal its model's"; \
	done

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# Builds each copy's bench from the file lists of its design.json and runs
# its plusargs from the project root, as the sign-off bench check does.
ECO_BENCH_BUILD := $(ECO_SCRATCH)/verilator

design_list = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join($(2)))' $(1)

$(ECO_BENCH_BUILD)/%/obj/V$(TB_TOP): build/vse_tile_%/src/.applied
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "eco-bench: building $*"
	@src=$(call eco_src,$*); \
	files=$$($(call design_list,$$src/design.json,d["bench"]["files"] + d["files"])) || exit 1; \
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) $$src/tb/models/*.sv $$files \
	    > $(ECO_BENCH_BUILD)/$*/build.log 2>&1 || { tail -n 20 $(ECO_BENCH_BUILD)/$*/build.log; exit 1; }

# $(1) revision, $(2) log folder, $(3) more plusargs, $(4) core period in ns,
# 1 when empty
define eco_bench_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@failed=0; count=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -E 's/ *\+cases=[^ ]*//; s/^\+//; s/ \+/,/g; s/[^A-Za-z0-9_,=.-]/_/g'); \
	    log=$(2)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(ECO_BENCH_BUILD)/$(1)/obj/V$(TB_TOP) $$plusargs $(3) +period_ns=$(or $(4),1) > $$log 2>&1; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	        result=pass; \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    count=$$((count + 1)); \
	    printf '%-5s %-32s %-4s %6d ms\n' $(1) $$name $$result $$milliseconds; \
	    grep '^FIGURE' $$log | sed 's/^/      /'; \
	done < <($(call design_list,$(call eco_src,$(1))/design.json,d["bench"]["plusargs"])); \
	echo "$(1): $$failed of $$count runs failed, logs in $(2)"; \
	test $$count -gt 0 && test $$failed -eq 0
endef

eco-bench: $(foreach revision,$(ECO_REVISIONS),$(ECO_BENCH_BUILD)/$(revision)/obj/V$(TB_TOP))
	$(call eco_bench_run,eco1,$(ECO_BENCH_BUILD)/eco1/logs)
	$(call eco_bench_run,eco2,$(ECO_BENCH_BUILD)/eco2/logs)
	$(call eco_bench_run,eco3,$(ECO_BENCH_BUILD)/eco3/logs)
	$(call eco_bench_run,eco4,$(ECO_BENCH_BUILD)/eco4/logs)

# Eco3, the RTL of the shipped revision and of the derivative, at the core
# period of the faster grade and at 1.0 ns, hclk at its own period
eco3-speed-fast: $(ECO_BENCH_BUILD)/eco3/obj/V$(TB_TOP)
	$(call eco_bench_run,eco3,$(ECO_BENCH_BUILD)/eco3/speed/$(TB_FAST_NS),+hclk_period_ns=$(TB_HCLK_NS),$(TB_FAST_NS))

# The speed grade's own copy, at its own period and at 1.0 ns
.PHONY: fast-bench

fast-bench: $(ECO_BENCH_BUILD)/fast/obj/V$(TB_TOP)
	$(call eco_bench_run,fast,$(ECO_BENCH_BUILD)/fast/speed/$(TB_FAST_NS),+hclk_period_ns=$(TB_HCLK_NS),$(TB_FAST_NS))
	$(call eco_bench_run,fast,$(ECO_BENCH_BUILD)/fast/speed/1,+hclk_period_ns=$(TB_HCLK_NS),1)

# The low-power revision's own copy, at 1.0 ns with hclk at its own period
.PHONY: low-power-bench

low-power-bench: $(ECO_BENCH_BUILD)/low_power/obj/V$(TB_TOP)
	$(call eco_bench_run,low_power,$(ECO_BENCH_BUILD)/low_power/speed/1,+hclk_period_ns=$(TB_HCLK_NS),1)

eco3-speed: eco3-speed-fast
	$(call eco_bench_run,eco3,$(ECO_BENCH_BUILD)/eco3/speed/1,+hclk_period_ns=$(TB_HCLK_NS),1)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ECO_SIGNOFF_DIR := signoff
ECO_CI_OUT      := build/ci

ci-eco: eco-cases-check
	python3 $(call eco_src,eco1)/model/test_vse_model.py
	python3 $(call eco_src,eco2)/model/test_vse_model.py
	python3 $(call eco_src,eco3)/model/test_vse_model.py
	python3 $(call eco_src,eco4)/model/test_vse_model.py
	$(CI_NICE) $(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix ci-eco-bench-,$(ECO_REVISIONS))

# The design and bench checks of each late change, side by side, each in its
# own output folder
ci-eco-bench-%:
	signoff run $(ECO_SIGNOFF_DIR)/vse_tile_$*.toml --only design,bench --out $(ECO_CI_OUT)/signoff_$*
