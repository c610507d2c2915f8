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

# sign-off level of the 1.2 GHz speed grade
LEVEL := lytham_tpk_1200
LEVEL_CONFIG := signoff/$(LEVEL).toml

# The abstract that chip integration holds: release 1.1's, which every
# later layout must equal, so that the block stays a drop-in.
INTEGRATION_LEF := $(PROJECT)/views/lytham_tpk.lef

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all tech synth outline floorplan place cts route final views abstract check-floorplan early pictures

all: place

-include $(TECH_DIR)/tech.mk

tech: $(TECH_DIR)/tech.mk

$(TECH_DIR)/tech.mk: $(PROJECT)/scripts/tech_setup.py
	python3 $(PROJECT)/scripts/tech_setup.py --out $(TECH_DIR)
	touch -c $@

include $(PROJECT)/tools/flow.mk

# NEXT_LAYOUT=1, the default from release 2.1, builds the layout first
# tried after release 2.0 (runs/16_next_layout.rst): the platform's hold
# buffers at the tree stage with the port buffers kept from its repair, and
# an ECO stage that sizes port buffers from 85% of the slew limit and
# checks again after routing. NEXT_LAYOUT=0 builds with release 2.0's flow.
# The setting goes to the layout stages in a file that changes only when
# the setting does, so a stage is redone when it changes.
NEXT_LAYOUT ?= 1
LAYOUT_OPTIONS := $(TPK_OUT)/layout_options.tcl
.PHONY: layout-options
layout-options:
	@case "$(NEXT_LAYOUT)" in 0|1) ;; *) echo "NEXT_LAYOUT must be 0 or 1, not $(NEXT_LAYOUT)" >&2; exit 1;; esac
	mkdir -p $(TPK_OUT)
	printf '# written by make from NEXT_LAYOUT\nset ::tpk_next_layout %s\n' $(NEXT_LAYOUT) > $(LAYOUT_OPTIONS).new
	cmp -s $(LAYOUT_OPTIONS).new $(LAYOUT_OPTIONS) && rm -f $(LAYOUT_OPTIONS).new || mv $(LAYOUT_OPTIONS).new $(LAYOUT_OPTIONS)
orfs-inputs: layout-options

synth: tech $(SYNTH_NETLIST)
	cat $(SYNTH_DIR)/lytham_tpk.cells

# The outline was set at the 1.0 RTL freeze from that netlist's routed cell
# area (flow/outline_figures.txt); flow/outline.mk is the committed result,
# and later releases keep it.
outline:
	tclsh $(PROJECT)/flow/outline.tcl $(PROJECT)/flow/outline_figures.txt $(OUTLINE)

floorplan: tech orfs-floorplan

place: tech orfs-place

cts: tech orfs-cts

route: tech orfs-route

final: tech orfs-final

# hand-off views for chip integration, from the final database; the
# abstract must equal the committed one
views: tech orfs-views
	python3 scripts/compare_lef.py $(INTEGRATION_LEF) $(TPK_OUT)/views/lytham_tpk.lef

# the abstract alone, which the sign-off run compares with the committed one
abstract: final orfs-abstract

check-floorplan:
	TPK_DEF=$(PLACED_DEF) TPK_LEFS="$(TECH_LEFS)" TPK_CONFIG=$(PROJECT)/flow/config.mk TPK_OUTLINE=$(OUTLINE) \
	  openroad -no_init -exit $(PROJECT)/scripts/check_floorplan.tcl

# The sign-off command reads the RTL through Yosys, whose clean-up pass
# runs on several threads. One CI rehearsal lost every write port of the
# strip former's two-entry slot array that way, and the mutant check's
# run with no mutant failed. One thread gives the same netlist each time.
SIGNOFF := YOSYS_MAX_THREADS=1 signoff

early:
	$(SIGNOFF) run $(LEVEL_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

pictures:
	mkdir -p $(TPK_OUT)/pictures
	TPK_DEF=$(PLACED_DEF) TPK_LEFS="$(TECH_LEFS)" TPK_PICTURES=$(TPK_OUT)/pictures QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT)/scripts/pictures.tcl
	TPK_DEF=$(FINAL_DEF) TPK_LEFS="$(TECH_LEFS)" TPK_PICTURES=$(TPK_OUT)/pictures TPK_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(PROJECT)/scripts/pictures.tcl

# verification
.PHONY: model cases-check bench ring-reset bench-signoff reset-x coverage scan-shift reset-x-netlist check-route layout-report timing-classes ci test

model:
	python3 -m pytest -q tests/test_model.py

cases-check:
	python3 tests/gen_cases.py --check

# Every run of the testbench: the twelve of design.json, and the four of
# format bit 2 that the sign-off configuration lists as a second bench,
# since the sign-off command's bench check takes twelve runs at most.
EXTRA_RUNS = python3 -c 'import sys, tomllib; \
  print("\0".join(run for bench in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"] for run in bench["plusargs"]), end="")' \
  $(PROJECT)/$(LEVEL_CONFIG)

bench:
	bash scripts/run_bench.sh
	$(EXTRA_RUNS) | BENCH_OUT=$(BUILD)/bench_extra xargs -0 bash scripts/run_bench.sh
	$(MAKE) ring-reset

# the second bench's runs over the own cases (tests/own_cases), alone
OWN_RUNS = $(EXTRA_RUNS) | python3 -c 'import sys; \
  print("\0".join(run for run in sys.stdin.read().split("\0") if "case_dir=tests/own_cases" in run), end="")'

.PHONY: own-cases
own-cases:
	$(OWN_RUNS) | BENCH_OUT=$(BUILD)/bench_own xargs -0 bash scripts/run_bench.sh

# a commit against a ring reset, on each of the six ring_clk edges after
# the pin falls (tb/ring_reset_tb.sv), beside the locked testbench
ring-reset:
	RING_RESET_OUT=$(BUILD)/ring_reset bash tools/ring_reset_test.sh

# cycles per leaf against the dedup's bank loads (runs/19_throughput_probe.rst)
.PHONY: throughput-probe
throughput-probe:
	THROUGHPUT_OUT=$(BUILD)/throughput bash tools/throughput_probe.sh

bench-signoff:
	$(SIGNOFF) run $(LEVEL_CONFIG) --only lock,design,bench,coverage,mutants,faults -j 8 --out $(BUILD)/signoff/function

reset-x:
	bash tools/reset_x_check.sh

coverage:
	bash scripts/coverage.sh

# router DRC and the flow's own slack at the end, against the pending list
ECO_DRC := $(TPK_OUT)/orfs/reports/asap7/lytham_tpk/base/eco_drc.rpt
check-route:
	python3 scripts/check_route.py $(TPK_OUT)/orfs/logs/asap7/lytham_tpk/base \
	  $$(test -f $(ECO_DRC) && echo --drc-report $(ECO_DRC))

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

# setup slack by path class and unit, of the placed DEF unless TPK_DEF names
# another; TPK_SPEF (a file or a sign-off parasitics folder) and
# TPK_CLOCKS=propagated for a layout with its clock tree
timing-classes: TPK_DEF = $(PLACED_DEF)
timing-classes: TPK_SPEF =
timing-classes: TPK_CLOCKS = ideal
timing-classes: TPK_SLACK_PS = 0
TIMING_CLASSES_REPORT ?= $(TPK_OUT)/place/timing_classes.txt

timing-classes:
	TPK_DEF=$(TPK_DEF) TPK_LEFS="$(TECH_LEFS)" TPK_SDC=$(SDC) TPK_SLOW_LIBS="$(TECH_SLOW_LIBS)" \
	  TPK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl TPK_SPEF=$(TPK_SPEF) TPK_CLOCKS=$(TPK_CLOCKS) \
	  TPK_SLACK_PS=$(TPK_SLACK_PS) TPK_REPORT=$(TIMING_CLASSES_REPORT) \
	  openroad -no_init -exit -threads 4 $(PROJECT)/scripts/timing_classes.tcl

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
# project's own checks and figures. Every step runs, and the target fails
# if any failed.
SIGNOFF_JOBS ?= 6

.PHONY: signoff closure-report layout-report
signoff: final abstract
	status=0; \
	$(SIGNOFF) run $(LEVEL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(LEVEL) || status=1; \
	$(MAKE) layout-report LAYOUT_SPEF=$(BUILD)/signoff/$(LEVEL)/parasitics || status=1; \
	$(MAKE) closure-report LAYOUT_SPEF=$(BUILD)/signoff/$(LEVEL)/parasitics || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-route || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) ring-reset || status=1; \
	$(MAKE) reset-x-netlist || status=1; \
	exit $$status

# the README's test command: what CI runs on every landing
ci: model cases-check bench-signoff reset-x ring-reset synth place check-floorplan early final check-route equivalence \
  scan-shift reset-x-netlist

test: ci

# final and synthesized netlists against the RTL
.PHONY: equivalence
equivalence: final
	bash $(PROJECT)/tools/equivalence.sh $(TPK_OUT)/equivalence $(TECH_DIR) $(SYNTH_DIR) $(RESULTS) $(FLOW_THREADS) $(RTL_FILES)

# Releases. A release is rebuilt from its own commit in a worktree under
# build/, with that commit's Makefile and sign-off configuration. Note that
# the sign-off command's lock check reads the locked files beside the
# project, which hold the newest release's, so a 1.x rebuild reads them as
# they stood at its release only where they are laid out that way.
RELEASE ?= 2.1
RELEASE_COMMIT_1.0 := 050819c
RELEASE_COMMIT_1.1 := a4e2b50
# 2.0's release run was made on c83863e; 8476750 has the same design,
# flow and sign-off files and the figures that run recorded in
# runs/signoff.csv, which the rebuild's record check compares with.
RELEASE_COMMIT_2.0 := 8476750
# 2.1's release run was made on bb8b113.
RELEASE_COMMIT_2.1 := bb8b113
RELEASE_TREE := $(BUILD)/release-$(RELEASE)
RELEASE_TARGET_1.0 := signoff
RELEASE_TARGET_1.1 := signoff
RELEASE_TARGET_2.0 := signoff
RELEASE_TARGET_2.1 := signoff

.PHONY: release integration-abstract
release:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release: no release $(RELEASE) (1.0, 1.1, 2.0 or 2.1)" >&2; exit 1; }
	test -d $(RELEASE_TREE) || git -C $(PROJECT) worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT_$(RELEASE))
	$(MAKE) -C $(RELEASE_TREE) BUILD=$(RELEASE_TREE)/build $(RELEASE_TARGET_$(RELEASE))

# The committed integration abstract, written from release 1.1's routed
# database (the ECO layout of a 1.1 rebuild) by the views' layout step.
RELEASE_1.1_DB := $(BUILD)/release-1.1/build/eco1/orfs/results/asap7/lytham_tpk/base/6_final.odb
integration-abstract:
	@test -f $(RELEASE_1.1_DB) || { echo "integration-abstract: no $(RELEASE_1.1_DB); run make release RELEASE=1.1 first" >&2; exit 1; }
	$(MAKE) orfs-abstract ABSTRACT_DB=$(RELEASE_1.1_DB) ABSTRACT_DIR=$(BUILD)/integration_abstract
	cp $(BUILD)/integration_abstract/lytham_tpk.lef $(INTEGRATION_LEF)
