# Lytham-TPK physical flow; the tools themselves are named in tools/flow.mk

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(PROJECT)/build
TECH_DIR ?= $(BUILD)/tech
TPK_OUT ?= $(BUILD)/lytham_tpk
OUTLINE ?= $(PROJECT)/flow/outline.mk
SDC ?= $(PROJECT)/constraints/lytham_tpk.sdc
RTL_FILES ?= $(addprefix $(PROJECT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT)/design.json"))["files"]))'))
RESULTS = $(TPK_OUT)/orfs/results/asap7/lytham_tpk/base
PLACED_DEF := $(TPK_OUT)/place/lytham_tpk.def
FINAL_DEF := $(TPK_OUT)/final/lytham_tpk.def

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all tech synth outline floorplan place cts route final views check-floorplan early pictures eco-source eco

all: place

-include $(TECH_DIR)/tech.mk

tech: $(TECH_DIR)/tech.mk

$(TECH_DIR)/tech.mk: $(PROJECT)/scripts/tech_setup.py
	python3 $(PROJECT)/scripts/tech_setup.py --out $(TECH_DIR)
	touch -c $@

# Release 1.1 ECO (format bit 2 turns vertex merging off): a patch to a copy
# of the 1.0 sources, and a script on the routed 1.0 database
ECO_OUT := $(BUILD)/eco1
ECO_PATCH := $(PROJECT)/eco/eco1.patch

include $(PROJECT)/tools/flow.mk

synth: tech $(SYNTH_NETLIST)
	cat $(SYNTH_DIR)/lytham_tpk.cells

# The outline was set at RTL freeze from the frozen netlist's routed cell
# area (flow/outline_figures.txt); flow/outline.mk is the committed result.
outline:
	tclsh $(PROJECT)/flow/outline.tcl $(PROJECT)/flow/outline_figures.txt $(OUTLINE)

floorplan: tech orfs-floorplan

eco-source:
	python3 $(PROJECT)/scripts/eco_source.py --patch $(ECO_PATCH) --out $(ECO_OUT)

eco: eco-layout

place: tech orfs-place

cts: tech orfs-cts

route: tech orfs-route

final: tech orfs-final

# hand-off views for chip integration, from the final databases of 1.0
# and of the release 1.1 ECO
views: tech orfs-views eco-views

check-floorplan:
	TPK_DEF=$(PLACED_DEF) TPK_LEFS="$(TECH_LEFS)" TPK_CONFIG=$(PROJECT)/flow/config.mk TPK_OUTLINE=$(OUTLINE) \
	  openroad -no_init -exit $(PROJECT)/scripts/check_floorplan.tcl

# The sign-off command reads the RTL through Yosys, whose clean-up pass
# runs on several threads. One CI rehearsal lost every write port of the
# strip former's two-entry slot array that way, and the mutant check's
# run with no mutant failed. One thread gives the same netlist each time.
SIGNOFF := YOSYS_MAX_THREADS=1 signoff

early:
	$(SIGNOFF) run signoff/lytham_tpk.toml --early $(PLACED_DEF)

pictures:
	mkdir -p $(TPK_OUT)/pictures
	TPK_DEF=$(PLACED_DEF) TPK_LEFS="$(TECH_LEFS)" TPK_PICTURES=$(TPK_OUT)/pictures QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT)/scripts/pictures.tcl
	TPK_DEF=$(FINAL_DEF) TPK_LEFS="$(TECH_LEFS)" TPK_PICTURES=$(TPK_OUT)/pictures TPK_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT)/scripts/pictures.tcl

# verification
.PHONY: model cases-check bench bench-signoff reset-x coverage scan-shift reset-x-netlist check-route layout-report ci test

model:
	python3 -m pytest -q tests/test_model.py

cases-check:
	python3 tests/gen_cases.py --check

bench:
	bash scripts/run_bench.sh

bench-signoff:
	$(SIGNOFF) run signoff/lytham_tpk.toml --only lock,design,bench,mutants -j 8 --out $(BUILD)/signoff/function

reset-x:
	bash tools/reset_x_check.sh

coverage:
	bash scripts/coverage.sh

# router DRC and the flow's own slack at the end, against signoff/pending
check-route:
	python3 scripts/check_route.py $(TPK_OUT)/orfs/logs/asap7/lytham_tpk/base

# Vt, utilization of the L and the clock tree of the final DEF; with
# LAYOUT_SPEF (a sign-off run's parasitics folder) on extracted wires
LAYOUT_SPEF ?=

# hold cells by class, macro clock lead and setup path classes
closure-report:
	TPK_DEF=$(FINAL_DEF) \
	  TPK_LEFS="$(TECH_LEFS) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	  TPK_SDC=$(SDC) TPK_SLOW_LIBS="$(TECH_SLOW_LIBS)" TPK_FAST_LIBS="$(TECH_FAST_LIBS)" \
	  TPK_SPEF=$(LAYOUT_SPEF) TPK_REPORT=$(TPK_OUT)/final/closure_report.txt \
	  openroad -no_init -exit -threads 1 $(PROJECT)/scripts/closure_report.tcl

layout-report:
	TPK_DEF=$(FINAL_DEF) \
	  TPK_LEFS="$(TECH_LEFS) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	  TPK_OUTLINE=$(OUTLINE) TPK_SDC=$(SDC) \
	  TPK_SLOW_LIBS="$(TECH_SLOW_LIBS)" TPK_FAST_LIBS="$(TECH_FAST_LIBS)" \
	  TPK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl TPK_SPEF=$(LAYOUT_SPEF) \
	  TPK_REPORT=$(TPK_OUT)/final/layout_report.txt \
	  openroad -no_init -exit -threads 1 $(PROJECT)/scripts/layout_report.tcl

# gate-level checks of the final netlist
FINAL_NETLIST := $(RESULTS)/6_final.v
SCAN_CHAINS := $(TPK_OUT)/orfs/reports/asap7/lytham_tpk/base/scan_chains.txt

scan-shift:
	SCAN_SHIFT_OUT=$(BUILD)/scan_shift bash tools/scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAINS)

# both resets from power-up, the core's at its power-up minimum
reset-x-netlist:
	RESET_X_OUT=$(BUILD)/reset_x_netlist bash tools/reset_x_check.sh --netlist $(FINAL_NETLIST)

# The whole sign-off run on a layout rebuilt from the RTL, then the
# project's own checks and figures, for release 1.1's ECO layout first and
# then for 1.0's. Every step runs, and the target fails if any failed.
.PHONY: signoff closure-report layout-report
signoff: final eco
	status=0; \
	$(MAKE) eco-signoff || status=1; \
	$(SIGNOFF) run signoff/lytham_tpk.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/lytham_tpk || status=1; \
	$(MAKE) layout-report LAYOUT_SPEF=$(BUILD)/signoff/lytham_tpk/parasitics || status=1; \
	$(MAKE) closure-report LAYOUT_SPEF=$(BUILD)/signoff/lytham_tpk/parasitics || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) reset-x-netlist || status=1; \
	exit $$status

# release 1.1: the ECO's sign-off configuration and the project's own
# checks on the ECO layout
eco-signoff: eco
	status=0; \
	$(SIGNOFF) run signoff/lytham_tpk_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/lytham_tpk_eco1 || status=1; \
	$(MAKE) layout-report TPK_OUT=$(ECO_OUT) LAYOUT_SPEF=$(BUILD)/signoff/lytham_tpk_eco1/parasitics || status=1; \
	$(MAKE) closure-report TPK_OUT=$(ECO_OUT) LAYOUT_SPEF=$(BUILD)/signoff/lytham_tpk_eco1/parasitics || status=1; \
	$(MAKE) eco-check-route || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) eco-scan-shift || status=1; \
	$(MAKE) eco-reset-x-netlist || status=1; \
	exit $$status

# Hand-off views of the ECO layout, from its own sign-off run's parasitics.
# Its abstract must equal 1.0's, so that chip integration keeps the old one.
ECO_VIEWS_SPEF ?= $(BUILD)/signoff/lytham_tpk_eco1/parasitics
eco-views: tech eco-reference-lef
	$(MAKE) orfs-views TPK_OUT=$(ECO_OUT) VIEWS_SPEF=$(ECO_VIEWS_SPEF)
	python3 scripts/compare_lef.py $(ECO_OUT)/views_reference/lytham_tpk.lef $(ECO_OUT)/views/lytham_tpk.lef

# the cells that the ECO added and their nets, highlighted on its layout
eco-pictures:
	mkdir -p $(ECO_OUT)/pictures
	TPK_DEF=$(ECO_OUT)/final/lytham_tpk.def TPK_LEFS="$(TECH_LEFS)" TPK_PICTURES=$(ECO_OUT)/pictures TPK_ECO='eco1_*' \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(PROJECT)/scripts/pictures.tcl

# the ECO's router violations and its flow slack, against signoff/pending
eco-check-route:
	python3 scripts/check_route.py $(ECO_LOGS) --eco \
	  --drc-report $(ECO_OUT)/orfs/reports/asap7/lytham_tpk/base/eco1_drc.rpt

# The ECO adds no register, so the chains are the 1.0 layout's.
eco-scan-shift:
	SCAN_SHIFT_OUT=$(ECO_OUT)/scan_shift bash tools/scan_shift.sh $(ECO_RESULTS)/6_final.v $(SCAN_CHAINS)

eco-reset-x-netlist:
	RESET_X_OUT=$(ECO_OUT)/reset_x_netlist bash tools/reset_x_check.sh --netlist $(ECO_RESULTS)/6_final.v

# Every run of the patched testbench: 1.0's twelve, and the four of format
# bit 2 that the ECO's sign-off configuration lists as a second bench,
# since the sign-off command's bench check takes twelve runs at most.
ECO_EXTRA_RUNS = python3 -c 'import sys, tomllib; \
  print("\0".join(run for bench in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"] for run in bench["plusargs"]), end="")' \
  $(PROJECT)/signoff/lytham_tpk_eco1.toml

# the patched model's self-tests, and its cases against their generator
eco-model: eco-source
	cd $(ECO_OUT)/src && python3 -m pytest -q -p no:cacheprovider tests/test_model.py
	cd $(ECO_OUT)/src && python3 tests/gen_cases.py --check

eco-bench: eco-source
	DESIGN_JSON=$(ECO_OUT)/design.json BENCH_OUT=$(ECO_OUT)/bench bash scripts/run_bench.sh
	$(ECO_EXTRA_RUNS) | DESIGN_JSON=$(ECO_OUT)/design.json BENCH_OUT=$(ECO_OUT)/bench_extra xargs -0 bash scripts/run_bench.sh

# the testbench of the patched copy, with the same checks as for 1.0
eco-bench-signoff: eco-source
	$(SIGNOFF) run signoff/lytham_tpk_eco1.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/function_eco1

.PHONY: eco-signoff eco-check-route eco-scan-shift eco-reset-x-netlist eco-bench-signoff eco-bench eco-model eco-views eco-pictures

SIGNOFF_JOBS ?= 6

# the README's test command: what CI runs on every landing
ci: model cases-check bench-signoff reset-x synth place check-floorplan early final check-route equivalence scan-shift reset-x-netlist \
  eco-source eco-model eco-bench eco-bench-signoff eco eco-check-route eco-equivalence

test: ci

# final and synthesized netlists against the RTL
.PHONY: equivalence
equivalence: final
	bash $(PROJECT)/tools/equivalence.sh $(TPK_OUT)/equivalence $(TECH_DIR) $(SYNTH_DIR) $(RESULTS) $(FLOW_THREADS) $(RTL_FILES)

# The ECO's netlists against the RTL. The ECO's own synthesis is proved
# against the patched RTL here, and the ECO layout against that synthesis by
# the sign-off command's equiv check. The ECO layout is proved against the
# 1.0 RTL with merging held on: the equivalence checker holds only ports, and
# format bit 2 is a register, so the netlist's copy has the patch's one input
# (the first repeater of the merge control) tied to 1, which is merging on.
ECO_MERGE_INPUT := eco1_merge_repeater_0/A
.PHONY: eco-equivalence
eco-equivalence: eco-layout eco-synth
	EQUIV_LAYOUT_DB=$(ECO_RESULTS)/6_final.odb EQUIV_CHECKS=synthesized \
	  bash $(PROJECT)/tools/equivalence.sh $(ECO_OUT)/equivalence $(TECH_DIR) $(ECO_SYNTH_DIR) $(ECO_RESULTS) $(FLOW_THREADS) $(ECO_RTL_FILES)
	EQUIV_LAYOUT_DB=$(ECO_RESULTS)/6_final.odb EQUIV_CHECKS=placed EQUIV_TIE=$(ECO_MERGE_INPUT)=1 \
	  bash $(PROJECT)/tools/equivalence.sh $(ECO_OUT)/equivalence_1_0 $(TECH_DIR) $(SYNTH_DIR) $(RESULTS) $(FLOW_THREADS) $(RTL_FILES)
