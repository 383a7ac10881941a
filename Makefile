# Canopy-TSE build

include tools/tools.mk

DESIGN_TOP := canopy_tse
DESIGN_JSON := design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
BENCH_TOP ?= $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
SEED ?= 1
PLUSARGS ?= +test=apb
MACRO_MODELS := $(wildcard tb/macros/*.v)
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIGNOFF_CONFIG := signoff/canopy_tse.toml

BUILD ?= build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FUNC_SDC := constraints/func.sdc
SCAN_OUTPUTS := scan_out

# Synthesis libraries, slow corner, LVT and RVT, macros last
SYNTH_LIBS := $(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
	$(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x64.lib

# Libraries of the layout netlist: the clock tree adds SLVT cells
LAYOUT_LIBS := $(SYNTH_LIBS) $(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*))))

export THREADS DESIGN_TOP PLATFORM_DIR BUILD
export SYNTH_LIBS RTL_FILES
export SYNTH_SDC := $(FUNC_SDC)
export FLOW_SDC := $(FUNC_SDC)

# Stage runner
# A stage runs again only when the digest of its inputs' contents and its command line changes.
# $(call stage,NAME,INPUT FILES,OUTPUT FILES,COMMAND)
define stage
	@mkdir -p $(BUILD)
	@digest=$$( { sha256sum $(2); echo '$(4)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(BUILD)/$(1).digest 2>/dev/null)" = "$$digest" ] && ls $(3) >/dev/null 2>&1; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): running, log in $(BUILD)/$(1).log"; \
	  rm -f $(BUILD)/$(1).digest; \
	  $(4) > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; echo "$(1): failed"; exit 1; }; \
	  echo $$digest > $(BUILD)/$(1).digest; \
	  grep -h '^$(1):\|^scan \|^placed ' $(BUILD)/$(1).log || true; \
	fi
endef

.PHONY: synth floorplan place cts route final clock_check check early lock model route_check equiv sim ci signoff versions \
	scan_check xcheck floorplan_picture eco_signoff level_signoff zone_paths

SYNTH_INPUTS = tools/synth.tcl $(FUNC_SDC) $(RTL_FILES)
SYNTH_COMMAND = SYNTH_NETLIST=$(BUILD)/synth/$(DESIGN_TOP).v SYNTH_STAGES=$(BUILD)/synth/stages $(SYNTHESIZE)
synth:
	@mkdir -p $(BUILD)/synth
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	$(call stage,synth,$(SYNTH_INPUTS),$(BUILD)/synth/$(DESIGN_TOP).v,$(SYNTH_COMMAND))

FLOORPLAN_INPUTS = flow/setup.tcl $(FLOW_HOOKS) flow/floorplan.tcl $(FUNC_SDC) $(BUILD)/synth/$(DESIGN_TOP).v
# CORE_ROWS holds the outline fixed at RTL freeze (510 rows of the three-lane block, 589 of the derivative).
CORE_ROWS ?= 510
FLOORPLAN_COMMAND = CORE_ROWS=$(CORE_ROWS) FLOW_INPUT=$(BUILD)/synth/$(DESIGN_TOP).v $(LAYOUT) flow/floorplan.tcl
POWER_INPUTS = flow/setup.tcl $(FLOW_HOOKS) flow/power.tcl $(FUNC_SDC) $(BUILD)/floorplan.odb
POWER_COMMAND = FLOW_INPUT=$(BUILD)/floorplan.odb $(LAYOUT) flow/power.tcl
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(BUILD)/floorplan.odb $(BUILD)/floorplan.def,$(FLOORPLAN_COMMAND))
	$(call stage,power,$(POWER_INPUTS),$(BUILD)/power.odb $(BUILD)/power.def,$(POWER_COMMAND))

# SPARE_GRID (columns x rows, for example 8x8) adds groups of spare cells after global placement.
SPARE_GRID ?=
PLACE_INPUTS = flow/setup.tcl $(FLOW_HOOKS) flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/spares.tcl $(FUNC_SDC) \
	$(BUILD)/power.odb
PLACE_COMMAND = $(if $(SPARE_GRID),SPARE_GRID=$(SPARE_GRID) )FLOW_INPUT=$(BUILD)/power.odb $(LAYOUT) flow/place.tcl
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(BUILD)/place.odb $(BUILD)/place.def,$(PLACE_COMMAND))

CTS_INPUTS = flow/setup.tcl $(FLOW_HOOKS) flow/cts.tcl $(FUNC_SDC) $(BUILD)/place.odb
CTS_COMMAND = FLOW_INPUT=$(BUILD)/place.odb $(LAYOUT) flow/cts.tcl
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(BUILD)/cts.odb $(BUILD)/cts.def,$(CTS_COMMAND))

ROUTE_INPUTS = flow/setup.tcl $(FLOW_HOOKS) flow/route.tcl $(FUNC_SDC) $(BUILD)/cts.odb
ROUTE_COMMAND = FLOW_INPUT=$(BUILD)/cts.odb $(LAYOUT) flow/route.tcl
route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(BUILD)/route.odb $(BUILD)/route.def,$(ROUTE_COMMAND))

# Final DEF, netlist and GDS
# The register files and rings have no layout and stay black boxes in the GDS.
PYTHON_EXE ?= python3
FINAL_DIR = $(BUILD)/final
FINAL_INPUTS = flow/setup.tcl $(FLOW_HOOKS) flow/final.tcl $(FUNC_SDC) $(BUILD)/route.odb
FINAL_COMMAND = FLOW_INPUT=$(BUILD)/route.odb $(LAYOUT) flow/final.tcl
GDS_INPUTS = scripts/write_gds.py $(FINAL_DIR)/$(DESIGN_TOP).def
GDS_COMMAND = $(PYTHON_EXE) scripts/write_gds.py --def $(FINAL_DIR)/$(DESIGN_TOP).def --top $(DESIGN_TOP) \
	--out $(FINAL_DIR)/$(DESIGN_TOP).gds
final: route
	$(call stage,final,$(FINAL_INPUTS),$(FINAL_DIR)/$(DESIGN_TOP).def $(FINAL_DIR)/$(DESIGN_TOP).v,$(FINAL_COMMAND))
	$(call stage,gds,$(GDS_INPUTS),$(FINAL_DIR)/$(DESIGN_TOP).gds,$(GDS_COMMAND))

# Clock insertion, skew and port spread on a layout with its tree
# CLOCK_LIMITS tightens or eases the limits, for example CLOCK_LIMITS="skew=40".
CLOCK_DB ?= $(BUILD)/cts.odb
CLOCK_LIMITS ?=
clock_check: cts
	@FLOW_INPUT=$(CLOCK_DB) CLOCK_LIMITS="$(CLOCK_LIMITS)" $(LAYOUT) scripts/clock_check.tcl > $(BUILD)/clock_check.log 2>&1; \
	status=$$?; grep '^clock check' $(BUILD)/clock_check.log; exit $$status

# Cross-zone paths at placement and after routing
zone_paths: route
	@for stage in place route; do \
	  STAGE=$$stage FLOW_INPUT=$(BUILD)/$$stage.odb $(LAYOUT) scripts/zone_paths.tcl > $(BUILD)/zone_paths_$$stage.log 2>&1 || \
	    { tail -5 $(BUILD)/zone_paths_$$stage.log; echo "zone paths: failed"; exit 1; }; \
	  grep '^zone paths' $(BUILD)/zone_paths_$$stage.log; \
	done

# Floorplan and scan targets on the placed design
# A layout with spares has them counted, clocked, chained and within reach of every row.
SPARE_CHECK = $(if $(SPARE_GRID),--spares flow/spares.tcl --spare-grid $(SPARE_GRID))
check: place
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --floorplan-def $(BUILD)/floorplan.def \
	  --settings flow/floorplan.tcl flow/place.tcl --lef $(PLATFORM_DIR)/lef $(SPARE_CHECK)
	python3 scripts/check_slack.py --log $(BUILD)/place.log --key place_wns

# Constraints and taps before routing
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def

# Sign-off groups that need only the sources
SIGNOFF_GROUPS ?= lock,design,bench,coverage,mutants
SIGNOFF_GROUPS_OUT ?= build/signoff/groups
lock:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_GROUPS) -j 4 --out $(SIGNOFF_GROUPS_OUT)

# Reference model and its cases
model:
	python3 -m pytest -q model
	python3 model/make_cases.py --replay

# Last layout netlist against the RTL
LAST_DB := $(BUILD)/route.odb
EQUIV_DIR = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equiv
equiv: route
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	FLOW_INPUT=$(LAST_DB) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(LAYOUT) flow/equiv_netlist.tcl > $(BUILD)/equiv_netlist.log 2>&1
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	$(REFERENCE) > $(BUILD)/equiv_reference.log 2>&1
	@echo "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	$(PROVE) > $(abspath $(BUILD))/equiv.log 2>&1 || { tail -20 $(abspath $(BUILD))/equiv.log; exit 1; }
	@tail -3 $(BUILD)/equiv.log

sim:
	$(SIMULATE)

# Router markers, routed setup at SS and hold at FF, against the open items
route_check: route
	@test ! -s $(BUILD)/reports/route_drc.rpt || grep -qx 'route_drc .*' signoff/pending 2>/dev/null || \
	  { echo "route: router DRC markers in $(BUILD)/reports/route_drc.rpt"; exit 1; }
	python3 scripts/check_slack.py --log $(BUILD)/route.log --key route_setup_wns \
	  --pattern 'route: extracted, setup at ss wns (-?[0-9.]+) ps tns (-?[0-9.]+) ps'
	python3 scripts/check_slack.py --log $(BUILD)/route.log --key route_hold_wns \
	  --pattern 'hold at ff wns (-?[0-9.]+) ps tns (-?[0-9.]+) ps'

# Continuous integration
# Five sequences run side by side, each with its own log lines and exit status: the base's source groups, the
# base's flow with the stall revision's ECO, the same two for the derivative, whose flow ends with the metal
# revision's ECO and its proof (the patched RTL against its synthesis, then that against the routed netlist), and
# the metal revision's source groups. The mutants of the derivative and of the metal revision are left to the whole
# sign-off, because their RTL is the base's frozen RTL at four lanes, whose mutants run here, and a small patch of
# it.
CI_X4_GROUPS := lock,design,bench,coverage
CI_SEQUENCES := base_groups base_flow x4_groups x4_flow metal_groups
.PHONY: $(addprefix ci_,$(CI_SEQUENCES))
ci_base_groups: model lock
ci_base_flow: place check early route_check equiv eco_route_check eco_equiv
ci_x4_groups:
	@$(MAKE) --no-print-directory x4_lock SIGNOFF_GROUPS=$(CI_X4_GROUPS)
ci_x4_flow:
	@$(MAKE) --no-print-directory -j1 x4_place x4_check x4_early x4_route_check x4_equiv x4_metal_route_check x4_metal_equiv
ci_metal_groups: x4_metal_src
	signoff run signoff/canopy_tse_x4_metal.toml --only $(CI_X4_GROUPS) -j 4 --out build/signoff/groups_metal

ci:
	@mkdir -p build/ci
	@echo "ci: $(CI_SEQUENCES) side by side"
	@for sequence in $(CI_SEQUENCES); do \
	  rm -f build/ci/$$sequence.status; \
	  { $(MAKE) --no-print-directory -j1 ci_$$sequence 2>&1; echo $$? > build/ci/$$sequence.status; } | \
	    sed -u "s/^/$$sequence: /" & \
	done; \
	wait; \
	status=0; \
	for sequence in $(CI_SEQUENCES); do \
	  code=$$(cat build/ci/$$sequence.status 2>/dev/null || echo missing); \
	  echo "ci: $$sequence exit $$code"; \
	  test "$$code" = 0 || status=1; \
	done; \
	exit $$status

versions:
	@$(TOOL_VERSIONS)

# Whole sign-off
# Rebuilds every stage whose inputs changed, runs the sign-off command whole, then the project's own checks of
# what it does not measure. Every step runs, and the target fails at the end if any of them failed.
# A plain run compares its main figures with runs/signoff.csv. RECORD=1 renews that file instead, on purpose,
# and the renewed file is committed with the record of its run. RELEASE=1 runs each configuration with the
# release bars as well: every check of a plain run, the record compared, and nothing may be open.
FINAL_DEF = $(BUILD)/final/$(DESIGN_TOP).def
SIGNOFF_JOBS ?= 4
RECORD ?=
SIGNOFF_RECORD = $(if $(filter 1,$(RECORD)),--record)
RELEASE ?=
SIGNOFF_RELEASE = $(if $(filter 1,$(RELEASE)),--release)
signoff:
	@status=0; \
	$(MAKE) --no-print-directory level_signoff || status=1; \
	$(MAKE) --no-print-directory eco_signoff || status=1; \
	$(MAKE) --no-print-directory x4_signoff || status=1; \
	$(MAKE) --no-print-directory x4_metal_signoff || status=1; \
	test $$status -eq 0 && echo "signoff: every configuration and own check passed" || echo "signoff: FAIL"; \
	exit $$status

# Sign-off of one configuration
level_signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || status=1; \
	FLOW_INPUT=$(BUILD)/route.odb CLOCK_LIMITS= $(LAYOUT) scripts/clock_check.tcl > $(BUILD)/clock_check.log 2>&1 || status=1; \
	grep '^clock check' $(BUILD)/clock_check.log; \
	python3 scripts/check_slvt.py --def $(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory scan_check || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --floorplan-def $(BUILD)/floorplan.def \
	  --settings flow/floorplan.tcl flow/place.tcl --lef $(PLATFORM_DIR)/lef $(SPARE_CHECK) || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# Sign-off of the stall revision
# The ECO runs on the base's routed database, then the sign-off command, the proof and the own checks judge it.
ECO_SIGNOFF_CONFIG := signoff/canopy_tse_eco.toml
eco_signoff: eco
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) || status=1; \
	$(MAKE) --no-print-directory eco_equiv || status=1; \
	$(MAKE) --no-print-directory eco_check || status=1; \
	$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) || status=1; \
	exit $$status

# Scan shift through every chain of the final netlist
# The LVT and SLVT cell models are renamed copies of the RVT ones, made outside the repository.
SCAN_NETLIST ?= $(FINAL_DIR)/$(DESIGN_TOP).v
SCAN_BUILD ?= build/scan
SCAN_CELLS ?= $(or $(TMPDIR),/tmp)/$(DESIGN_TOP)_cell_models
SCAN_TOP := scan_shift_tb
SCAN_BENCH := tests/scan/scan_shift_tb.sv
scan_check:
	@test -f $(SCAN_NETLIST) || { echo "scan shift: no netlist $(SCAN_NETLIST), run make final"; echo "scan shift: FAIL"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(SCAN_CELLS) --list $(SCAN_BUILD)/cells.f
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --top $(DESIGN_TOP) --header $(SCAN_BUILD)/scan_chains.svh
	@echo "scan shift: simulating $(SCAN_NETLIST), log in $(SCAN_BUILD)/scan_shift.log"
	@$(SIMULATE_NETLIST) > $(SCAN_BUILD)/scan_shift.log 2>&1; status=$$?; grep '^scan shift' $(SCAN_BUILD)/scan_shift.log; \
	grep -q '^scan shift: PASS' $(SCAN_BUILD)/scan_shift.log && test $$status -eq 0 || \
	  { tail -20 $(SCAN_BUILD)/scan_shift.log | grep -v '^scan shift'; echo "scan shift: FAIL, log in $(SCAN_BUILD)/scan_shift.log"; exit 1; }

# Known outputs after the minimum resets, from an unknown start
XCHECK_BUILD ?= build/xcheck
XCHECK_TOP := xcheck_tb
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@echo "xcheck: simulating the RTL, log in $(XCHECK_BUILD)/xcheck.log"
	@$(SIMULATE_XCHECK) > $(XCHECK_BUILD)/xcheck.log 2>&1; status=$$?; grep '^xcheck' $(XCHECK_BUILD)/xcheck.log; \
	grep -q '^xcheck: PASS' $(XCHECK_BUILD)/xcheck.log && test $$status -eq 0 || \
	  { tail -20 $(XCHECK_BUILD)/xcheck.log | grep -v '^xcheck'; echo "xcheck: FAIL, log in $(XCHECK_BUILD)/xcheck.log"; exit 1; }

# Layout picture of the final floorplan
floorplan_picture:
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(FINAL_DEF) --lef-dir $(PLATFORM_DIR)/lef --out $(BUILD)/floorplan.png \
	  $(if $(SPARE_GRID),--mark-spares)

# Stall revision ECO
include mk/eco.mk

# Hand-off views
include mk/views.mk

# Four-lane derivative
include mk/x4.mk

# Metal revision of the derivative
include mk/metal.mk
