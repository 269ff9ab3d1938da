# ==============================================================================
# tools.mk
# Command lines of gatesyn, laypnr and eqcheck
# ==============================================================================

GATESYN := gatesyn
LAYPNR  := laypnr
EQCHECK := eqcheck

comma   := ,
empty   :=
space   := $(empty) $(empty)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(1) netlist, $(2) reports folder, $(3) stages folder for equivalence
synth_command = SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) SYNTH_STAGES=$(3) \
                $(GATESYN) tools/synth.tcl

# Reference of the RTL for equivalence, without the scan outputs that the
# layout ties off. $(1) reference, $(2) findings.
reference_command = $(GATESYN) ref --top $(TOP) -G LANES=$(LANES) --threads $(THREADS) \
                    $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
                    --remove-port scan_out --findings $(2) -o $(1) $(RTL_FILES)

# The same with the modules of $(1) as black boxes, for a proof outside them.
# $(2) reference, $(3) findings, $(4) sources.
box_reference_command = $(GATESYN) ref --top $(TOP) -G LANES=$(LANES) --threads $(THREADS) \
                        $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(1)) \
                        --remove-port scan_out --findings $(3) -o $(2) $(4)

# Synthesis with the modules of $(1) as black boxes. $(2) netlist, $(3)
# reports folder, $(4) stages folder.
box_synth_command = SYNTH_BLACKBOXES="$(1)" $(call synth_command,$(2),$(3),$(4))

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# $(1) stage script
pnr_command = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs in in/. Two clocks need
# control_rule off, and scan_en is held at 0 so that each SDFH acts as the
# DFFHQN it replaced.
define equiv_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 600
report_json: 'report.json'
log_file: 'equiv.log'
endef

# $(1) real folder of the job
equiv_command = (cd $(1) && $(EQCHECK) --config job.yaml)

# The speed grade's synthesized netlist against eco3's RTL, with the base's
# settings. The references of two RTL copies cannot be compared with each
# other, since only the golden may hold word-level cells.
define rtl_equiv_job
input_paths:
  - ['in/eco3.v', 'in/eco3.v.boxes']
  - ['in/netlist.v', 'in/eco3.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 600
report_json: 'report.json'
log_file: 'equiv.log'
endef

# The low-power revision's RTL against eco3's outside the memory wrappers:
# eco3's reference and the revision's synthesized netlist, each with the
# wrappers as black boxes of one list of ports, with the base's settings
define box_equiv_job
input_paths:
  - ['in/eco3.v', 'in/eco3.v.boxes']
  - ['in/netlist.v', 'in/eco3.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 600
report_json: 'report.json'
log_file: 'equiv.log'
endef
