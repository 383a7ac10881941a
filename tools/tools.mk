# Tool command lines

THREADS := 8

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# Synthesis
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Layout stages, one script a session
# The layout scripts call the router's own steps through the procs of hooks.tcl.
LAYOUT = $(LAYPNR) -exit -no_splash -threads $(THREADS)
export FLOW_HOOKS := tools/hooks.tcl

# Simulation of the testbench, four-state
SIMULATE = $(POPPY) sim --top $(BENCH_TOP) --seed $(SEED) -nospecify -v $(CELL_MODELS) \
	$(BENCH_FILES) $(MACRO_MODELS) $(RTL_FILES) $(PLUSARGS)

# Equivalence reference and proof
# Scan is held off and the scan outputs are left out of both sides.
REFERENCE = $(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	$(addprefix --remove-port ,$(SCAN_OUTPUTS)) --threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
PROVE = cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LAYOUT_LIBS),'$(abspath $(lib))')))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: 1800
report_json: report.json
endef
export EQUIV_JOB

# Equivalence of two gate netlists, golden first, in the folder given
PROVE_IN = cd $(1) && $(EQCHECK) --config job.yaml
define EQUIV_NETLISTS_JOB
input_paths:
  - ['in/golden.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(LAYOUT_LIBS),'$(abspath $(lib))')))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: 1800
report_json: report.json
endef
export EQUIV_NETLISTS_JOB
empty :=
space := $(empty) $(empty)
comma := ,

# Versions
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version

# Verification simulations, four-state
# The scan check runs the final netlist in shift mode, the X check the RTL from an unknown start.
SIMULATE_NETLIST = $(POPPY) sim --top $(SCAN_TOP) --seed $(SEED) -nospecify --threads $(THREADS) $(SCAN_DEFINES) \
	--timescale 1ns/1ps +incdir+$(SCAN_BUILD) -f $(SCAN_BUILD)/cells.f $(MACRO_MODELS) $(SCAN_NETLIST) $(SCAN_BENCH)
SIMULATE_XCHECK = $(POPPY) sim --top $(XCHECK_TOP) --seed $(SEED) -nospecify --threads $(THREADS) $(XCHECK_DEFINES) \
	--timescale 1ns/1ps -v $(CELL_MODELS) $(XCHECK_BENCH) $(MACRO_MODELS) $(RTL_FILES)

# Synthesis of a metal-only delta, from the spare types alone
SYNTHESIZE_DELTA = $(GATESYN) tools/delta_synth.tcl
