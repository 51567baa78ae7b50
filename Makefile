# Sulmona-PFC build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8

.DELETE_ON_ERROR:
.PHONY: all tech content-check

all: pfc_port-place

content-check:

# technology set-up
TECH_DIR := build/tech

$(TECH_DIR)/stamp: flow/tech_setup.py content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(TECH_DIR)/pfc_port.tcl $(TECH_DIR)/sulmona_pfc.tcl $(TECH_DIR)/dont_use.txt &: $(TECH_DIR)/stamp
	python3 flow/tech_setup.py --out $(TECH_DIR)

tech: $(TECH_DIR)/pfc_port.tcl

# port partition
PORT := build/pfc_port
PORT_ORFS := $(CURDIR)/$(PORT)/orfs
PORT_RESULTS := $(PORT_ORFS)/results/asap7/pfc_port/base
PORT_VARS := $(PORT_ORFS)/objects/asap7/pfc_port/base/vars.tcl
PORT_SDC ?= constraints/pfc_port.func.sdc
PORT_STAGES := 2_floorplan 3_pdn 4_scan 5_gpl 6_stitch 7_dpl 8_cts 9_grt 9_repair 10_drt 10_vt 10_eco
# The final stage reads 10_drt.odb. PORT_FINAL_FROM = 10_vt adds the Vt
# swaps against the extraction, which crash on a routed database in this
# OpenROAD (signal 11 in the global router's callback on the first swap, run
# pfc_port-28), and 10_eco names the ECO that also buffers and routes again.
PORT_FINAL_FROM ?= 10_drt

ifeq ($(origin PORT_RTL), undefined)
  ifneq ($(wildcard designs/pfc_port.json),)
    PORT_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pfc_port.json'))['files']))")
  endif
endif

.PHONY: pfc_port-synth pfc_port-place pfc_port-ci pfc_port-report pfc_port-clean \
  pfc_port-final pfc_port-gds pfc_port-views pfc_port-congestion pfc_port-picture pfc_port-signoff
pfc_port-synth: $(PORT)/1_synth.odb
pfc_port-place: $(PORT)/7_dpl.odb
pfc_port-report: $(PORT)/reports/place_summary.txt
pfc_port-final: $(PORT)/final.odb $(PORT)/reports/final_slow.txt $(PORT)/reports/final_fast.txt
pfc_port-gds: $(PORT)/final.gds
pfc_port-views: $(PORT)/views/pfc_port.lef $(foreach corner,slow typical fast,$(PORT)/views/pfc_port.$(corner).lib)
pfc_port-congestion: $(PORT)/pfc_port_congestion.png
pfc_port-picture: $(PORT)/pfc_port_routed.png
$(foreach stage,$(PORT_STAGES),$(eval pfc_port-$(stage): $(PORT)/$(stage).odb))

# The sequence that CI runs on every landing
pfc_port-ci: $(PORT)/5_gpl.odb

# synthesis
# DONT_USE_CELLS goes on the command line because the platform sets it after
# the design's configuration is read.
PORT_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pfc_port/config.mk WORK_HOME=$(PORT_ORFS) \
  VERILOG_FILES="$(abspath $(PORT_RTL))" SDC_FILE=$(abspath $(PORT_SDC)) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(TECH_DIR)/dont_use.txt)" NUM_CORES=$(NUM_CORES)

$(PORT)/stamps/1_synth: $(PORT_RTL) $(PORT_SDC) flow/pfc_port/config.mk flow/pfc_port/1_synth_report.tcl \
    flow/common/cell_report.tcl $(TECH_DIR)/dont_use.txt content-check
	@test -n "$(PORT_RTL)" || { echo "no RTL for pfc_port: designs/pfc_port.json or PORT_RTL"; exit 1; }
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(PORT)/1_synth.odb: $(PORT)/stamps/1_synth
	@mkdir -p $(PORT)/logs $(PORT)/reports
	rm -rf $(PORT_ORFS)
	/usr/bin/time -f "1_synth %e s" -o $(PORT)/logs/1_synth.time \
	  $(PORT_ORFS_MAKE) synth vars > $(PORT)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(PORT)/logs/1_synth.log; exit 1; }
	cp $(PORT_ORFS)/reports/asap7/pfc_port/base/synth_stat.txt $(PORT)/reports/synth_stat.txt
	cp $(PORT_RESULTS)/1_2_yosys.v $(PORT)/1_synth.v
	cp $(PORT_RESULTS)/1_synth.odb $@
	STAGE_IN=$(CURDIR)/$@ STAGE_REPORTS=$(CURDIR)/$(PORT)/reports FLOW_DIR=$(CURDIR)/flow \
	  openroad -no_init -no_splash -exit flow/pfc_port/1_synth_report.tcl > $(PORT)/logs/1_synth_report.log 2>&1
	@cat $(PORT)/logs/1_synth.time $(PORT)/reports/synth_cells.txt

# OpenROAD stages
# Each stage reads the previous database and writes its own. It reruns when
# the content of its scripts, constraints, technology set-up or input
# database changes.
PORT_STAGE_ENV = ORFS_VARS=$(PORT_VARS) NUM_CORES=$(NUM_CORES) FLOW_DIR=$(CURDIR)/flow \
  STAGE_SDC=$(abspath $(PORT_SDC)) TECH_TCL=$(CURDIR)/$(TECH_DIR)/pfc_port.tcl \
  STAGE_REPORTS=$(CURDIR)/$(PORT)/reports

PORT_COMMON = flow/common/stage.tcl $(PORT_SDC) $(TECH_DIR)/pfc_port.tcl

# The fourth argument adds settings for the stage: stages from the clock
# tree on load the fast corner too, and those after it read the SDC with the
# tree built.
define port_stage
$(PORT)/stamps/$(1): flow/pfc_port/$(1).tcl $(2) $(3) $(PORT_COMMON) content-check
	@flow/common/stamp.sh $$@ $$(filter-out content-check,$$^)

$(PORT)/$(1).odb: $(PORT)/stamps/$(1)
	@mkdir -p $(PORT)/logs $(PORT)/reports
	$(PORT_STAGE_ENV) $(4) STAGE_IN=$(CURDIR)/$(2) STAGE_OUT=$(CURDIR)/$$@ \
	  /usr/bin/time -f "$(1) %e s" -o $(PORT)/logs/$(1).time \
	  timeout 3h openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/pfc_port/$(1).tcl \
	  > $(PORT)/logs/$(1).log 2>&1 || { tail -20 $(PORT)/logs/$(1).log; exit 1; }
	@cat $(PORT)/logs/$(1).time
endef

$(eval $(call port_stage,2_floorplan,$(PORT)/1_synth.odb))
$(eval $(call port_stage,3_pdn,$(PORT)/2_floorplan.odb))
$(eval $(call port_stage,4_scan,$(PORT)/3_pdn.odb,flow/common/scan_swap.tcl))
$(eval $(call port_stage,5_gpl,$(PORT)/4_scan.odb))
$(eval $(call port_stage,6_stitch,$(PORT)/5_gpl.odb,flow/common/scan_stitch.tcl))
$(eval $(call port_stage,7_dpl,$(PORT)/6_stitch.odb,flow/common/scan_enable.tcl))
$(eval $(call port_stage,8_cts,$(PORT)/7_dpl.odb,,STAGE_CORNERS="slow fast"))
$(eval $(call port_stage,9_grt,$(PORT)/8_cts.odb,,STAGE_CORNERS="slow fast" STAGE_CLOCK_TREE=1))
$(eval $(call port_stage,9_repair,$(PORT)/9_grt.odb,,STAGE_CORNERS="slow fast" STAGE_CLOCK_TREE=1))
$(eval $(call port_stage,10_drt,$(PORT)/9_repair.odb,,STAGE_CORNERS="slow fast" STAGE_CLOCK_TREE=1))
# The ECO reads the routed database's extraction, written in a session of
# its own, since the extraction drops the router's patches from the
# database that it runs on (see flow/common/extract.tcl).
$(PORT)/stamps/10_eco_in: flow/common/extract.tcl $(PORT)/10_drt.odb $(PORT_COMMON) content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(PORT)/10_eco_in.spef: $(PORT)/stamps/10_eco_in
	$(PORT_STAGE_ENV) STAGE_IN=$(CURDIR)/$(PORT)/10_drt.odb STAGE_SPEF_OUT=$(CURDIR)/$@ \
	  timeout 1h openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/common/extract.tcl \
	  > $(PORT)/logs/10_eco_in.log 2>&1 || { tail -20 $(PORT)/logs/10_eco_in.log; exit 1; }

# Vt swaps on the extraction, with every wire kept
$(PORT)/stamps/10_vt: flow/pfc_port/10_vt.tcl $(PORT)/10_drt.odb flow/common/eco.tcl $(PORT)/10_eco_in.spef \
    $(PORT_COMMON) content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(PORT)/10_vt.odb: $(PORT)/stamps/10_vt
	@mkdir -p $(PORT)/logs $(PORT)/reports
	$(PORT_STAGE_ENV) STAGE_CORNERS="slow fast" STAGE_CLOCK_TREE=1 STAGE_SPEF=$(CURDIR)/$(PORT)/10_eco_in.spef \
	  STAGE_IN=$(CURDIR)/$(PORT)/10_drt.odb STAGE_OUT=$(CURDIR)/$@ \
	  /usr/bin/time -f "10_vt %e s" -o $(PORT)/logs/10_vt.time \
	  timeout 1h openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/pfc_port/10_vt.tcl \
	  > $(PORT)/logs/10_vt.log 2>&1 || { tail -20 $(PORT)/logs/10_vt.log; exit 1; }
	@cat $(PORT)/logs/10_vt.time

# The ECO's route can resume in a fresh session (flow/common/eco_stage.sh).
$(PORT)/stamps/10_eco: flow/pfc_port/10_eco.tcl $(PORT)/10_drt.odb flow/common/eco.tcl flow/common/eco_route.tcl \
    flow/common/routed_slew.tcl \
    flow/common/eco_stage.sh $(PORT)/10_eco_in.spef $(PORT_COMMON) content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(PORT)/10_eco.odb: $(PORT)/stamps/10_eco
	@mkdir -p $(PORT)/logs $(PORT)/reports
	$(PORT_STAGE_ENV) STAGE_CORNERS="slow fast" STAGE_CLOCK_TREE=1 STAGE_SPEF=$(CURDIR)/$(PORT)/10_eco_in.spef \
	  STAGE_IN=$(CURDIR)/$(PORT)/10_drt.odb STAGE_OUT=$(CURDIR)/$@ ECO_NAME=eco \
	  /usr/bin/time -f "10_eco %e s" -o $(PORT)/logs/10_eco.time \
	  timeout 3h flow/common/eco_stage.sh flow/pfc_port/10_eco.tcl $(PORT)/logs/10_eco.log \
	  || { tail -20 $(PORT)/logs/10_eco.log; exit 1; }
	@cat $(PORT)/logs/10_eco.time

# final database, DEF, netlist, parasitics and abstract
# The abstract gives each M6 supply strap as 5.4 um pieces. The IR analysis
# feeds a block's current at one point of each pin shape, so with whole
# straps each partition's 152 mA entered the top's grid through one column
# of vias on its centre line (2.7% of drop against 0.2% with the pieces, on
# the same grid).
$(PORT)/stamps/final: flow/pfc_port/11_final.tcl flow/pfc_port/supply_pins.py $(PORT)/$(PORT_FINAL_FROM).odb \
    $(PORT_COMMON) content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(PORT)/final.odb $(PORT)/final.def $(PORT)/final.v $(PORT)/final.spef $(PORT)/views/pfc_port.lef &: $(PORT)/stamps/final
	@mkdir -p $(PORT)/logs $(PORT)/reports $(PORT)/views
	$(PORT_STAGE_ENV) STAGE_CORNERS="slow fast" STAGE_CLOCK_TREE=1 \
	  STAGE_IN=$(CURDIR)/$(PORT)/$(PORT_FINAL_FROM).odb STAGE_OUT=$(CURDIR)/$(PORT)/final.odb \
	  /usr/bin/time -f "11_final %e s" -o $(PORT)/logs/11_final.time \
	  timeout 1h openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/pfc_port/11_final.tcl \
	  > $(PORT)/logs/11_final.log 2>&1 || { tail -20 $(PORT)/logs/11_final.log; exit 1; }
	python3 flow/pfc_port/supply_pins.py --lef $(PORT)/views/pfc_port.lef
	@cat $(PORT)/logs/11_final.time

# final timing figures, one corner a session
$(PORT)/reports/final_%.txt: $(PORT)/final.odb $(PORT)/final.spef flow/common/final_report.tcl flow/common/stage.tcl
	$(PORT_STAGE_ENV) STAGE_CORNERS=$* STAGE_CLOCK_TREE=1 \
	  STAGE_IN=$(CURDIR)/$(PORT)/final.odb STAGE_SPEF=$(CURDIR)/$(PORT)/final.spef \
	  timeout 1h openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/common/final_report.tcl \
	  > $(PORT)/logs/final_report_$*.log 2>&1 || { tail -20 $(PORT)/logs/final_report_$*.log; exit 1; }
	@cat $@

# GDS, streamed from the final DEF with the platform's layer map and the
# kit's cell layouts, cells kept as instances
$(PORT)/final.gds: $(PORT)/final.def flow/common/stream_gds.py
	$${PYTHON_EXE:-python3} flow/common/stream_gds.py --vars $(PORT_VARS) --def $(PORT)/final.def \
	  --top pfc_port --out $@ > $(PORT)/logs/gds.log 2>&1 || { tail -20 $(PORT)/logs/gds.log; exit 1; }

# Timing views for the top, one session a corner. write_timing_model would
# count the clock port's driving cell into every arc, so the views read a
# copy of the SDC that drives the other inputs only.
$(PORT)/views/pfc_port.views.sdc: $(PORT_SDC)
	@mkdir -p $(dir $@)
	@grep -q '^set_driving_cell .*\[all_inputs\]' $< || { echo "no set_driving_cell on all inputs in $<"; exit 1; }
	( echo "# Generated by the Makefile from $<: inputs but the clock driven"; \
	  sed 's/^\(set_driving_cell .*\)\[all_inputs\]/\1[all_inputs -no_clocks]/' $< ) > $@

$(PORT)/views/pfc_port.%.lib: $(PORT)/final.odb $(PORT)/final.spef $(PORT)/views/pfc_port.views.sdc \
    flow/pfc_port/views.tcl flow/common/stage.tcl
	$(PORT_STAGE_ENV) STAGE_SDC=$(CURDIR)/$(PORT)/views/pfc_port.views.sdc STAGE_CORNERS=$* STAGE_CLOCK_TREE=1 \
	  STAGE_IN=$(CURDIR)/$(PORT)/final.odb STAGE_SPEF=$(CURDIR)/$(PORT)/final.spef STAGE_OUT=$(CURDIR)/$@ \
	  timeout 1h openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/pfc_port/views.tcl \
	  > $(PORT)/logs/views_$*.log 2>&1 || { tail -20 $(PORT)/logs/views_$*.log; exit 1; }

# pictures
$(PORT)/pfc_port_routed.png: $(PORT)/final.gds flow/common/render_layout.py
	$${PYTHON_EXE:-python3} flow/common/render_layout.py --gds $< --out $@

# The map routes the clock-tree database itself, so it can be drawn when the
# global-route stage stops on overflow.
$(PORT)/pfc_port_congestion.png: $(PORT)/8_cts.odb flow/common/congestion_map.tcl flow/common/render_congestion.py \
    $(PORT_COMMON)
	$(PORT_STAGE_ENV) STAGE_CORNERS=slow STAGE_IN=$(CURDIR)/$< STAGE_MAP=$(CURDIR)/$(PORT)/reports/congestion \
	  QT_QPA_PLATFORM=offscreen timeout 1h openroad -gui -no_init -no_splash flow/common/congestion_map.tcl \
	  > $(PORT)/logs/congestion_map.log 2>&1 || { tail -20 $(PORT)/logs/congestion_map.log; exit 1; }
	$${PYTHON_EXE:-python3} flow/common/render_congestion.py --db-map $(PORT)/reports/congestion --out $@

# placed reports and picture
$(PORT)/stamps/report: flow/common/place_report.tcl flow/common/cell_report.tcl \
    flow/common/render_placement.py $(PORT)/7_dpl.odb \
    $(PORT_COMMON) content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(PORT)/reports/place_summary.txt: $(PORT)/stamps/report
	$(PORT_STAGE_ENV) STAGE_IN=$(CURDIR)/$(PORT)/7_dpl.odb STAGE_DEF=$(CURDIR)/$(PORT)/7_dpl.def \
	  timeout 1h openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/common/place_report.tcl \
	  > $(PORT)/logs/place_report.log 2>&1 || { tail -20 $(PORT)/logs/place_report.log; exit 1; }
	$${PYTHON_EXE:-python3} flow/common/render_placement.py --vars $(PORT_VARS) \
	  --def $(PORT)/7_dpl.def --out $(PORT)/pfc_port_placed.png
	@cat $@

pfc_port-signoff: $(PORT)/final.gds pfc_port-views
	signoff run -j $(NUM_CORES) --record signoff/pfc_port.toml

pfc_port-clean:
	rm -rf $(PORT)/orfs $(PORT)/stamps $(PORT)/logs $(PORT)/reports $(PORT)/*.odb $(PORT)/*.def \
	  $(PORT)/1_synth.v $(PORT)/final.* $(PORT)/views $(PORT)/*.png

# top level
-include flow/sulmona_pfc/rules.mk

# own checks
-include tests/checks.mk
-include tests/timing/timing.mk

# Sign-off of both levels, outside CI
# Every level is rebuilt to GDS from what is committed, the partition is
# signed off before the top (whose levels check reads the partition's run),
# and the project's own checks run on the final netlists and databases. Each
# step runs even when an earlier verdict is not PASS, and the target fails
# at the end unless every step passed.
.PHONY: signoff sulmona_pfc-signoff
sulmona_pfc-signoff: $(TOP)/final.gds pfc_port-views
	signoff run -j $(NUM_CORES) --record signoff/sulmona_pfc.toml

SIGNOFF_STEPS := pfc_port-signoff sulmona_pfc-signoff checks check-gapless-skew check-timing check-cases check-timing-cases
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "== make $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: not passed:$$failed"; exit 1; fi; \
	echo "make signoff: every level signed off and every own check passed"

# protocol models, outside CI
MODEL_DIR := build/models
.PHONY: model
model:
	@mkdir -p $(MODEL_DIR)
	set -e; for name in pause_protocol link_manager; do \
	  rumur --threads 4 --output $(MODEL_DIR)/$$name.c models/$$name.m; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread; \
	  timeout 300 $(MODEL_DIR)/$$name | tee $(MODEL_DIR)/$$name.log | tail -4; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log; \
	done

# landing checks
.PHONY: ci
ci:
	tests/ci.sh

include handoff.mk
