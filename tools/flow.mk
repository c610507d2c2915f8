# Synthesis with gatesyn, and the ORFS stages on laypnr
# Included by the top Makefile, which sets PROJECT, TPK_OUT, TECH_DIR,
# RTL_FILES, SDC and the ORFS result folder RESULTS.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
FLOW_THREADS ?= 8

SYNTH_DIR := $(TPK_OUT)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/lytham_tpk.v
SYNTH_INPUTS := $(RTL_FILES) $(SDC) $(PROJECT)/tools/synth.tcl \
  $(TECH_DIR)/slow.libs $(TECH_DIR)/dont_use.txt

# gatesyn writes the same netlist for the same inputs, so a result is
# copied over only when it differs and later stages see no new date; the
# stamp records the run itself
$(SYNTH_NETLIST) $(SYNTH_DIR)/lytham_tpk.cells: $(SYNTH_DIR)/synth.stamp ;

$(SYNTH_DIR)/synth.stamp: $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	$(GATESYN) $(PROJECT)/tools/synth.tcl $(TECH_DIR) $(SYNTH_DIR)/run $(SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/run/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/run/synth.log; exit 1)
	for file in $(SYNTH_DIR)/run/lytham_tpk.*; do \
	  cmp -s $$file $(SYNTH_DIR)/$$(basename $$file) || cp $$file $(SYNTH_DIR)/; \
	done
	cp $(SYNTH_DIR)/run/synth.log $(SYNTH_DIR)/synth.log
	grep -E 'FLOW-040|FLOW-046' $(SYNTH_DIR)/synth.log || true
	touch $@

# cell counts by unit, from a run that keeps the units apart
synth-units: $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_KEEP_UNITS=1 $(GATESYN) $(PROJECT)/tools/synth.tcl $(TECH_DIR) $(SYNTH_DIR)/units $(SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/units/synth.log 2>&1
	grep -E '^===|cells$$' $(SYNTH_DIR)/units/lytham_tpk.stat | paste - - | awk '{print $$2, $$4, $$5}'

# ORFS on laypnr, fed with the gatesyn netlist; -o keeps ORFS's own
# synthesis from running
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
  TPK_OUT=$(TPK_OUT) TPK_OUTLINE=$(OUTLINE) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  DONT_USE_CELLS="$(TECH_DONT_USE)" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# A stage whose own inputs changed in content loses its result, and ORFS
# then redoes it and, by date, every stage after it.
define stage_inputs
1_synth.odb: $(SYNTH_NETLIST) $(SDC) $(PROJECT)/flow/config.mk
2_1_floorplan.odb: $(PROJECT)/flow/config.mk $(OUTLINE) $(PROJECT)/flow/floorplan.tcl $(TECH_DIR)/dont_use.txt
2_2_floorplan_macro.odb: $(PROJECT)/flow/macros.tcl
2_4_floorplan_pdn.odb: $(PROJECT)/flow/pdn.tcl $(PROJECT)/flow/scan_swap.tcl
3_1_place_gp_skip_io.odb: $(PROJECT)/flow/scan_stitch.tcl
3_4_place_resized.odb: $(PROJECT)/flow/place_repair.tcl
3_2_place_iop.odb: $(PROJECT)/flow/pins.tcl $(PROJECT)/views/lytham_tpk.lef
4_1_cts.odb: $(PROJECT)/flow/cts_pre.tcl $(PROJECT)/flow/cts_post.tcl $(PROJECT)/flow/macro_clock.tcl $(PROJECT)/flow/scan_stitch.tcl $(PROJECT)/flow/port_buffers.tcl $(TPK_OUT)/layout_options.tcl
5_1_grt.odb: $(PROJECT)/flow/grt_pre.tcl $(PROJECT)/flow/macro_clock.tcl
6_report.log: $(PROJECT)/flow/final_pre.tcl $(PROJECT)/flow/eco.tcl $(PROJECT)/flow/upper_rc.tcl $(PROJECT)/flow/port_buffers.tcl $(TPK_OUT)/layout_options.tcl
endef
export stage_inputs
ORFS_LOGS = $(TPK_OUT)/orfs/logs/asap7/lytham_tpk/base

orfs-inputs: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cmp -s $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v || cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cmp -s $(SDC) $(RESULTS)/1_2_yosys.sdc || cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	echo "$$stage_inputs" | while IFS=: read -r result files; do \
	  [ -n "$$result" ] || continue; \
	  stamp=$(RESULTS)/.inputs.$${result%.*}; \
	  md5sum $$files > $$stamp.new; \
	  if ! cmp -s $$stamp.new $$stamp; then \
	    echo "inputs of $${result%.*} changed"; rm -f $(RESULTS)/$$result $(ORFS_LOGS)/$$result; mv $$stamp.new $$stamp; \
	  else rm -f $$stamp.new; fi; \
	done

orfs-floorplan: orfs-inputs
	$(ORFS_MAKE) floorplan
	$(call write_def,2_floorplan.odb,$(TPK_OUT)/floorplan/lytham_tpk.def)

orfs-place: orfs-floorplan
	$(ORFS_MAKE) place
	$(call write_def,3_place.odb,$(TPK_OUT)/place/lytham_tpk.def)

# laypnr's databases are its own: other tools get a DEF. The DEF joins
# every cell to its supplies, as ORFS's final stage does in the database,
# since cells that the scan stitch adds get their supplies only there.
define write_def
	mkdir -p $(dir $(2))
	if [ ! -f $(2) ] || [ $(RESULTS)/$(1) -nt $(2) ]; then \
	  printf 'read_db %s\nglobal_connect\nwrite_def %s\n' $(RESULTS)/$(1) $(2) > $(dir $(2))/write_def.tcl; \
	  $(LAYPNR) -exit -no_init $(dir $(2))/write_def.tcl > $(dir $(2))/write_def.log 2>&1 \
	    || (cat $(dir $(2))/write_def.log; exit 1); \
	  cp $(RESULTS)/$(1) $(dir $(2))/lytham_tpk.odb; \
	fi
endef

orfs-cts: orfs-place
	$(ORFS_MAKE) cts

orfs-route: orfs-cts
	$(ORFS_MAKE) route

# KLayout's technology file, which the GDS merge reads, names the LEFs by
# paths relative to the result folder. Made in another build folder (a
# copied or moved build), they point nowhere, and the merge then writes
# every standard cell as an empty box with only a warning. Such a file is
# made again, and a merge log that names a missing LEF fails the stage.
ORFS_OBJECTS = $(TPK_OUT)/orfs/objects/asap7/lytham_tpk/base
orfs-final: orfs-route
	@lyt=$(ORFS_OBJECTS)/klayout.lyt; \
	if [ -f $$lyt ]; then \
	  for lef in $$(grep -o '<lef-files>[^<]*' $$lyt | sed 's|<lef-files>||'); do \
	    if [ ! -f $(RESULTS)/$$lef ]; then \
	      echo "final: $$lyt names $$lef, which is not there from $(RESULTS); made again"; \
	      rm -f $$lyt; break; \
	    fi; \
	  done; \
	fi
	$(ORFS_MAKE) finish
	@if grep -q "not found in LEF" $(ORFS_LOGS)/6_1_merge.log; then \
	  grep -m3 "not found in LEF" $(ORFS_LOGS)/6_1_merge.log; \
	  echo "final: the GDS merge missed cells' LEFs (above)" >&2; exit 1; \
	fi
	$(call write_def,6_final.odb,$(TPK_OUT)/final/lytham_tpk.def)
	cp $(RESULTS)/6_final.gds $(TPK_OUT)/final/lytham_tpk.gds

.PHONY: synth-units orfs-inputs orfs-floorplan orfs-place orfs-cts orfs-route orfs-final

# hand-off views from the routed database, which is never rebuilt here
# The parasitics are those of a sign-off run on the same layout (VIEWS_SPEF,
# its parasitics folder). Each corner's constraints and timing model are
# written in sessions of their own, with only that corner's Liberty loaded.
VIEWS_DIR := $(TPK_OUT)/views
VIEWS_SPEF ?= $(BUILD)/signoff/$(LEVEL)/parasitics
VIEW_CORNERS := ss:slow tt:typical ff:fast
VIEW_MODES := func shift
VIEWS_RUN = TPK_VIEWS=$(VIEWS_DIR) TPK_ODB=$(RESULTS)/6_final.odb TPK_SDC=$(SDC) \
  $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT)/scripts/views.tcl
VIEWS_CHECK_ENV = TPK_VIEWS=$(VIEWS_DIR) TPK_SDC=$(SDC) TPK_TECH_DIR=$(TECH_DIR) TPK_TECH_LEF=$(firstword $(TECH_LEFS)) \
  TPK_RTL_TOP=$(PROJECT)/rtl/lytham_tpk.sv TPK_FINAL_GDS=$(TPK_OUT)/final/lytham_tpk.gds \
  TPK_GDS_LAYERS=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt TPK_SPEF_DIR=$(VIEWS_SPEF) \
  TPK_VIEW_CORNERS="$(VIEW_CORNERS)" TPK_VIEW_MODES="$(VIEW_MODES)" TPK_CHECK_JOBS=$(FLOW_THREADS)

orfs-views:
	@test -f $(RESULTS)/6_final.odb || \
	  { echo "views: no routed database $(RESULTS)/6_final.odb, run make final first" >&2; exit 1; }
	@test -f $(TPK_OUT)/final/lytham_tpk.gds || \
	  { echo "views: no final GDS $(TPK_OUT)/final/lytham_tpk.gds, run make final first" >&2; exit 1; }
	@for pair in $(VIEW_CORNERS); do \
	  spef=$(VIEWS_SPEF)/$$(echo $${pair%%:*} | tr a-z A-Z).spef; \
	  test -f $$spef || { echo "views: no parasitics $$spef; run make signoff, or set VIEWS_SPEF to a sign-off run's parasitics folder" >&2; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)/*
	mkdir -p $(VIEWS_DIR)/work
	date +%s > $(VIEWS_DIR)/work/started
	cp $(TPK_OUT)/final/lytham_tpk.gds $(VIEWS_DIR)/lytham_tpk.gds
	TPK_VIEWS_STEP=layout $(VIEWS_RUN) > $(VIEWS_DIR)/work/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/work/layout.log; exit 1; }
# func writes the constraints that model reads
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; \
	  cp $(VIEWS_SPEF)/$$(echo $$corner | tr a-z A-Z).spef $(VIEWS_DIR)/lytham_tpk_$$corner.spef || exit 1; \
	  for step in $(VIEW_MODES) model; do \
	    TPK_VIEWS_STEP=$$step TPK_VIEWS_CORNER=$$corner TPK_LIB_LIST=$(TECH_DIR)/$${pair##*:}.libs $(VIEWS_RUN) \
	      > $(VIEWS_DIR)/work/$${step}_$$corner.log 2>&1 || { tail -20 $(VIEWS_DIR)/work/$${step}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(VIEWS_CHECK_ENV) openroad -no_init -exit -threads 1 $(PROJECT)/scripts/check_views.tcl \
	  > $(VIEWS_DIR)/work/check.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|note|block|views)' $(VIEWS_DIR)/work/check.log; \
	  grep -qx 'views: all checks passed' $(VIEWS_DIR)/work/check.log && [ $$status -eq 0 ] \
	  || { tail -5 $(VIEWS_DIR)/work/check.log; exit 1; }
	@ls -l $(VIEWS_DIR); echo "views: written and checked in $$(( $$(date +%s) - $$(cat $(VIEWS_DIR)/work/started) )) s"

# a damaged copy of each kind of view, which the check must fail
views-damage: tech
	$(VIEWS_CHECK_ENV) bash $(PROJECT)/scripts/damage_views.sh $(TPK_OUT)/views_damage

.PHONY: orfs-views views-damage

# the abstract alone, by the views' layout step, from a routed database
ABSTRACT_DB ?= $(RESULTS)/6_final.odb
ABSTRACT_DIR ?= $(TPK_OUT)/abstract
orfs-abstract:
	@test -f $(ABSTRACT_DB) || { echo "abstract: no routed database $(ABSTRACT_DB)" >&2; exit 1; }
	rm -rf $(ABSTRACT_DIR)
	mkdir -p $(ABSTRACT_DIR)/work
	TPK_VIEWS_STEP=layout TPK_VIEWS=$(ABSTRACT_DIR) TPK_ODB=$(ABSTRACT_DB) TPK_SDC=$(SDC) \
	  $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) $(PROJECT)/scripts/views.tcl \
	  > $(ABSTRACT_DIR)/work/layout.log 2>&1 || { tail -20 $(ABSTRACT_DIR)/work/layout.log; exit 1; }
	tail -1 $(ABSTRACT_DIR)/work/layout.log

.PHONY: orfs-abstract
