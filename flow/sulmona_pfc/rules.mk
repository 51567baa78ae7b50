# Top level sulmona_pfc, from synthesis to the routed database and GDS
# Included by the root Makefile, so paths count from the project root.

TOP := build/sulmona_pfc
TOP_ORFS := $(CURDIR)/$(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/sulmona_pfc/base
TOP_VARS := $(TOP_ORFS)/objects/asap7/sulmona_pfc/base/vars.tcl
TOP_TECH := $(or $(TECH_DIR),build/tech)
TOP_SDC ?= constraints/sulmona_pfc.func.sdc
TOP_THREADS ?= 4
TOP_STAGES := 2_floorplan 3_pdn 4_scan 5_gpl 6_stitch 7_dpl 8_cts 9_grt 9_hold_fast 9_hold_slow 10_drt 10_eco_fast \
  10_eco_slow

ifeq ($(origin TOP_RTL), undefined)
  ifneq ($(wildcard designs/sulmona_pfc.json),)
    TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sulmona_pfc.json'))['files']))")
  endif
endif

# Partition views
#   provisional  ports from the partition's RTL, pins from its pin plan
#   floorplan    pins and supply pins from the partition's power-grid database
#   placed       write_abstract_lef and write_timing_model on the placed
#                partition, one corner a session
#   clocked      the same on the partition's clock-tree database, with the
#                clock propagated, so the views carry the tree's insertion
#                delay and the clock pin's real load
#   final        the hand-off views of the routed partition (pfc_port-views)
# The first two carry simple boundary arcs and stand in until the partition
# is placed.
# The hand-off top is built on the final views, so that its tree balances
# against the routed partition's insertion and every stage reads one set of
# views. The clocked views let the top start before the partition is routed
# (TOP_PORT_VIEWS=clocked), but the clocked partition's register mean was
# 253 ps at slow against 341 ps routed (run pfc_port-21).
TOP_PORT_VIEWS ?= final
TOP_PORT_RTL ?= rtl/pfc_port.sv
TOP_PORT_FLOORPLAN ?= build/pfc_port/3_pdn.odb
TOP_PORT_PLACED ?= build/pfc_port/7_dpl.odb
TOP_PORT_CLOCKED ?= build/pfc_port/8_cts.odb
TOP_PORT_SDC ?= constraints/pfc_port.func.sdc
TOP_PORT_LEF := $(TOP)/abstract/pfc_port.lef
TOP_PORT_LIBS := $(TOP)/abstract/pfc_port.slow.lib $(TOP)/abstract/pfc_port.typical.lib $(TOP)/abstract/pfc_port.fast.lib
TOP_PORT_GDS ?= build/pfc_port/final.gds

.PHONY: sulmona_pfc-synth sulmona_pfc-place sulmona_pfc-report sulmona_pfc-clean \
  sulmona_pfc-final sulmona_pfc-gds sulmona_pfc-picture
sulmona_pfc-synth: $(TOP)/1_synth.odb
sulmona_pfc-place: $(TOP)/7_dpl.odb
sulmona_pfc-report: $(TOP)/reports/place_summary.txt
sulmona_pfc-final: $(TOP)/final.odb $(TOP)/reports/final_slow.txt $(TOP)/reports/final_fast.txt
sulmona_pfc-gds: $(TOP)/final.gds
sulmona_pfc-picture: $(TOP)/sulmona_pfc_routed.png
$(foreach stage,$(TOP_STAGES),$(eval sulmona_pfc-$(stage): $(TOP)/$(stage).odb))

# partition views
ifneq ($(filter placed clocked,$(TOP_PORT_VIEWS)),)
TOP_ABSTRACT_SCRIPT := flow/sulmona_pfc/$(if $(filter clocked,$(TOP_PORT_VIEWS)),abstract_clocked,abstract).tcl
TOP_ABSTRACT_DB := $(if $(filter clocked,$(TOP_PORT_VIEWS)),$(TOP_PORT_CLOCKED),$(TOP_PORT_PLACED))
$(TOP)/stamps/abstract: $(TOP_ABSTRACT_SCRIPT) $(TOP_ABSTRACT_DB) $(TOP_PORT_SDC) content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(TOP_PORT_LEF) $(TOP_PORT_LIBS) &: $(TOP)/stamps/abstract
	@mkdir -p $(TOP)/logs $(TOP)/abstract
	for corner in slow typical fast; do \
	  PORT_VARS=$(CURDIR)/build/pfc_port/orfs/objects/asap7/pfc_port/base/vars.tcl \
	  PORT_DB=$(CURDIR)/$(TOP_ABSTRACT_DB) PORT_SDC=$(CURDIR)/$(TOP_PORT_SDC) \
	  TECH_TCL=$(CURDIR)/$(TOP_TECH)/pfc_port.tcl ABSTRACT_DIR=$(CURDIR)/$(TOP)/abstract ABSTRACT_CORNER=$$corner \
	  timeout 1h openroad -threads $(TOP_THREADS) -no_init -no_splash -exit $(TOP_ABSTRACT_SCRIPT) \
	    > $(TOP)/logs/abstract_$$corner.log 2>&1 || { tail -20 $(TOP)/logs/abstract_$$corner.log; exit 1; }; \
	done
else ifeq ($(TOP_PORT_VIEWS),final)
$(TOP)/stamps/abstract: $(PORT)/views/pfc_port.lef $(foreach corner,slow typical fast,$(PORT)/views/pfc_port.$(corner).lib) \
    content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(TOP_PORT_LEF) $(TOP_PORT_LIBS) &: $(TOP)/stamps/abstract
	@mkdir -p $(TOP)/abstract
	cp $(PORT)/views/pfc_port.lef $(PORT)/views/pfc_port.slow.lib $(PORT)/views/pfc_port.typical.lib \
	  $(PORT)/views/pfc_port.fast.lib $(PORT)/views/pfc_port.slow.insertion \
	  $(PORT)/views/pfc_port.typical.insertion $(PORT)/views/pfc_port.fast.insertion $(TOP)/abstract/
else
TOP_PORT_PINS := $(if $(filter floorplan,$(TOP_PORT_VIEWS)),$(TOP_PORT_FLOORPLAN))
$(TOP)/stamps/abstract: flow/sulmona_pfc/provisional_abstract.py $(TOP_PORT_RTL) $(TOP_PORT_PINS) content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(TOP_PORT_LEF) $(TOP_PORT_LIBS) &: $(TOP)/stamps/abstract
	$(if $(TOP_PORT_PINS),timeout 10m openroad -python -exit,python3) flow/sulmona_pfc/provisional_abstract.py \
	  --rtl $(TOP_PORT_RTL) $(if $(TOP_PORT_PINS),--odb $(TOP_PORT_PINS)) --out $(TOP)/abstract
endif

# synthesis
# The partition's module is left out, so that its Liberty view stands for
# it. DONT_USE_CELLS goes on the command line because the platform sets it
# after the design's configuration is read.
TOP_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sulmona_pfc/config.mk WORK_HOME=$(TOP_ORFS) \
  VERILOG_FILES="$(abspath $(filter-out $(TOP_PORT_RTL),$(TOP_RTL)))" SDC_FILE=$(abspath $(TOP_SDC)) \
  PARTITION_LEF=$(abspath $(TOP_PORT_LEF)) PARTITION_LIB=$(abspath $(word 1,$(TOP_PORT_LIBS))) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(TOP_TECH)/dont_use.txt)" NUM_CORES=$(TOP_THREADS)

$(TOP)/stamps/1_synth: $(TOP_RTL) $(TOP_SDC) $(TOP_PORT_LEF) $(TOP_PORT_LIBS) flow/sulmona_pfc/config.mk \
    $(TOP_TECH)/dont_use.txt content-check
	@test -n "$(TOP_RTL)" || { echo "no RTL for sulmona_pfc: designs/sulmona_pfc.json or TOP_RTL"; exit 1; }
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(TOP)/1_synth.odb: $(TOP)/stamps/1_synth
	@mkdir -p $(TOP)/logs $(TOP)/reports
	rm -rf $(TOP_ORFS)
	/usr/bin/time -f "1_synth %e s" -o $(TOP)/logs/1_synth.time \
	  $(TOP_ORFS_MAKE) synth vars > $(TOP)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }
	cp $(TOP_ORFS)/reports/asap7/sulmona_pfc/base/synth_stat.txt $(TOP)/reports/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP)/1_synth.v
	cp $(TOP_RESULTS)/1_synth.odb $@
	@cat $(TOP)/logs/1_synth.time

# OpenROAD stages
# Each stage reads the previous database and writes its own. It reruns when
# the content of its scripts, constraints, partition views, technology set-up
# or input database changes.
TOP_FLOW_DIR ?= $(CURDIR)/flow
TOP_STAGE_ENV = ORFS_VARS=$(TOP_VARS) NUM_CORES=$(TOP_THREADS) FLOW_DIR=$(TOP_FLOW_DIR) \
  STAGE_SDC=$(abspath $(TOP_SDC)) TECH_TCL=$(CURDIR)/$(TOP_TECH)/sulmona_pfc.tcl \
  STAGE_REPORTS=$(CURDIR)/$(TOP)/reports POWER_SOURCES=$(CURDIR)/$(TOP)/power_sources.toml \
  PORT_VIEWS=$(CURDIR)/$(TOP)/abstract

TOP_COMMON = flow/common/stage.tcl $(TOP_SDC) $(TOP_TECH)/sulmona_pfc.tcl $(TOP_PORT_LEF) $(TOP_PORT_LIBS)

# The fourth argument adds settings for the stage and the fifth sets its
# time limit (2h unless given). Stages from the clock tree on load the fast
# corner too, and those after it read the SDC with the tree built. The .time
# file also records the peak memory.
define top_stage
$(TOP)/stamps/$(1): flow/sulmona_pfc/$(1).tcl $(2) $(3) $(TOP_COMMON) content-check
	@flow/common/stamp.sh $$@ $$(filter-out content-check,$$^)

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_STAGE_ENV) $(4) STAGE_IN=$(CURDIR)/$(2) STAGE_OUT=$(CURDIR)/$$@ \
	  /usr/bin/time -f "$(1) %e s, %M kB" -o $(TOP)/logs/$(1).time \
	  timeout $(or $(5),2h) openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/sulmona_pfc/$(1).tcl \
	  > $(TOP)/logs/$(1).log 2>&1 || { tail -20 $(TOP)/logs/$(1).log; exit 1; }
	@cat $(TOP)/logs/$(1).time
endef

$(eval $(call top_stage,2_floorplan,$(TOP)/1_synth.odb,flow/sulmona_pfc/pins.tcl))
$(eval $(call top_stage,3_pdn,$(TOP)/2_floorplan.odb))
$(eval $(call top_stage,4_scan,$(TOP)/3_pdn.odb,flow/common/scan_swap.tcl))
$(eval $(call top_stage,5_gpl,$(TOP)/4_scan.odb))
$(eval $(call top_stage,6_stitch,$(TOP)/5_gpl.odb,flow/common/scan_stitch.tcl))
$(eval $(call top_stage,7_dpl,$(TOP)/6_stitch.odb,flow/common/scan_enable.tcl))
$(eval $(call top_stage,8_cts,$(TOP)/7_dpl.odb,flow/sulmona_pfc/partition_views.tcl,STAGE_CORNERS="slow fast"))
$(eval $(call top_stage,9_grt,$(TOP)/8_cts.odb,flow/sulmona_pfc/partition_views.tcl,\
  STAGE_CORNERS="slow fast" STAGE_CLOCK_TREE=1,4h))
# Hold is repaired once more at each corner alone, since the global-route
# stage's repair, with both corners loaded, leaves the core-to-control checks
# out (see hold_corner.tcl).
# A session with one corner reads the partition view that the synthesis
# settings name (the slow one), so each of these stages gets a copy of the
# settings that names its own corner's view.
$(TOP)/vars_%.tcl: $(TOP)/1_synth.odb
	( echo "# Generated by the Makefile from $(TOP_VARS): the partition's $* view"; \
	  cat $(TOP_VARS); echo 'set env(ADDITIONAL_LIBS) "$(CURDIR)/$(TOP)/abstract/pfc_port.$*.lib"' ) > $@
$(eval $(call top_stage,9_hold_fast,$(TOP)/9_grt.odb,flow/sulmona_pfc/hold_corner.tcl flow/sulmona_pfc/partition_views.tcl \
  $(TOP)/vars_fast.tcl,ORFS_VARS=$(CURDIR)/$(TOP)/vars_fast.tcl STAGE_CORNERS="fast" STAGE_CLOCK_TREE=1,1h))
$(eval $(call top_stage,9_hold_slow,$(TOP)/9_hold_fast.odb,flow/sulmona_pfc/hold_corner.tcl flow/sulmona_pfc/partition_views.tcl \
  $(TOP)/vars_slow.tcl,ORFS_VARS=$(CURDIR)/$(TOP)/vars_slow.tcl STAGE_CORNERS="slow" STAGE_CLOCK_TREE=1,1h))
$(eval $(call top_stage,10_drt,$(TOP)/9_hold_slow.odb,flow/sulmona_pfc/partition_views.tcl,\
  STAGE_CORNERS="slow fast" STAGE_CLOCK_TREE=1,4h))
# The post-route ECO, one corner a session like the hold stages: hold at the
# fast corner, then slew, setup and hold at the slow one. Each reads the
# extraction of its input, written in a session of its own, since the
# extraction drops the router's patches from the database that it runs on
# (see flow/common/extract.tcl).
$(TOP)/stamps/10_eco_fast_in: flow/common/extract.tcl $(TOP)/10_drt.odb $(TOP_COMMON) content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)
$(TOP)/stamps/10_eco_slow_in: flow/common/extract.tcl $(TOP)/10_eco_fast.odb $(TOP_COMMON) content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)
$(TOP)/10_eco_fast_in.spef: $(TOP)/stamps/10_eco_fast_in
	$(TOP_STAGE_ENV) STAGE_IN=$(CURDIR)/$(TOP)/10_drt.odb STAGE_SPEF_OUT=$(CURDIR)/$@ \
	  timeout 1h openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/common/extract.tcl \
	  > $(TOP)/logs/10_eco_fast_in.log 2>&1 || { tail -20 $(TOP)/logs/10_eco_fast_in.log; exit 1; }
$(TOP)/10_eco_slow_in.spef: $(TOP)/stamps/10_eco_slow_in
	$(TOP_STAGE_ENV) STAGE_IN=$(CURDIR)/$(TOP)/10_eco_fast.odb STAGE_SPEF_OUT=$(CURDIR)/$@ \
	  timeout 1h openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/common/extract.tcl \
	  > $(TOP)/logs/10_eco_slow_in.log 2>&1 || { tail -20 $(TOP)/logs/10_eco_slow_in.log; exit 1; }
# The ECO's route can resume in a fresh session (flow/common/eco_stage.sh).
define top_eco_stage
$(TOP)/stamps/10_eco_$(1): flow/sulmona_pfc/10_eco_$(1).tcl $(2) flow/sulmona_pfc/eco_corner.tcl \
    flow/sulmona_pfc/partition_views.tcl flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_stage.sh \
    flow/common/routed_slew.tcl \
    $(TOP)/vars_$(1).tcl $(TOP)/10_eco_$(1)_in.spef $(TOP_COMMON) content-check
	@flow/common/stamp.sh $$@ $$(filter-out content-check,$$^)

$(TOP)/10_eco_$(1).odb: $(TOP)/stamps/10_eco_$(1)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_STAGE_ENV) ORFS_VARS=$(CURDIR)/$(TOP)/vars_$(1).tcl STAGE_CORNERS=$(1) STAGE_CLOCK_TREE=1 \
	  STAGE_SPEF=$(CURDIR)/$(TOP)/10_eco_$(1)_in.spef STAGE_IN=$(CURDIR)/$(2) STAGE_OUT=$(CURDIR)/$$@ \
	  ECO_NAME=eco_$(1) ECO_CLOCK_LAYERS=M6-M7 ECO_VIEWS=$(CURDIR)/flow/sulmona_pfc/partition_views.tcl \
	  /usr/bin/time -f "10_eco_$(1) %e s, %M kB" -o $(TOP)/logs/10_eco_$(1).time \
	  timeout 3h flow/common/eco_stage.sh flow/sulmona_pfc/10_eco_$(1).tcl $(TOP)/logs/10_eco_$(1).log \
	  || { tail -20 $(TOP)/logs/10_eco_$(1).log; exit 1; }
	@cat $(TOP)/logs/10_eco_$(1).time
endef
$(eval $(call top_eco_stage,fast,$(TOP)/10_drt.odb))
$(eval $(call top_eco_stage,slow,$(TOP)/10_eco_fast.odb))

# The final stage reads the routed database that TOP_FINAL_FROM names:
# 10_eco_slow after both ECO stages, or 10_drt.
TOP_FINAL_FROM ?= 10_eco_slow

# final database, DEF, netlist and parasitics
$(TOP)/stamps/final: flow/sulmona_pfc/11_final.tcl flow/sulmona_pfc/partition_views.tcl $(TOP)/$(TOP_FINAL_FROM).odb \
    $(TOP_COMMON) content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/stamps/final
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_STAGE_ENV) STAGE_CORNERS="slow fast" STAGE_CLOCK_TREE=1 \
	  STAGE_IN=$(CURDIR)/$(TOP)/$(TOP_FINAL_FROM).odb STAGE_OUT=$(CURDIR)/$(TOP)/final.odb \
	  /usr/bin/time -f "11_final %e s, %M kB" -o $(TOP)/logs/11_final.time \
	  timeout 1h openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/sulmona_pfc/11_final.tcl \
	  > $(TOP)/logs/11_final.log 2>&1 || { tail -20 $(TOP)/logs/11_final.log; exit 1; }
	@cat $(TOP)/logs/11_final.time $(TOP)/reports/final_summary.txt

# final timing figures, one corner a session
$(TOP)/reports/final_%.txt: $(TOP)/final.odb $(TOP)/final.spef flow/common/final_report.tcl flow/common/stage.tcl \
    $(TOP)/vars_%.tcl
	$(TOP_STAGE_ENV) ORFS_VARS=$(CURDIR)/$(TOP)/vars_$*.tcl STAGE_CORNERS=$* STAGE_CLOCK_TREE=1 \
	  STAGE_IN=$(CURDIR)/$(TOP)/final.odb STAGE_SPEF=$(CURDIR)/$(TOP)/final.spef \
	  timeout 1h openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/common/final_report.tcl \
	  > $(TOP)/logs/final_report_$*.log 2>&1 || { tail -20 $(TOP)/logs/final_report_$*.log; exit 1; }
	@cat $@

# GDS
# The top is streamed with the partition left as an empty cell, and the
# partition's own GDS then goes into that cell. Until the partition's final
# GDS exists, this rule stops on it.
$(TOP)/gds_vars.tcl: $(TOP)/1_synth.odb
	( echo "# Generated by the Makefile from $(TOP_VARS): the partition may stream empty"; \
	  cat $(TOP_VARS); echo 'set env(GDS_ALLOW_EMPTY) "fakeram.*|pfc_port"' ) > $@

$(TOP)/final.gds: $(TOP)/final.def $(TOP_PORT_GDS) $(TOP)/gds_vars.tcl flow/common/stream_gds.py \
    flow/sulmona_pfc/merge_gds.py
	$${PYTHON_EXE:-python3} flow/common/stream_gds.py --vars $(TOP)/gds_vars.tcl --def $(TOP)/final.def \
	  --top sulmona_pfc --out $(TOP)/final_top.gds > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	$${PYTHON_EXE:-python3} flow/sulmona_pfc/merge_gds.py --top-gds $(TOP)/final_top.gds --block-gds $(TOP_PORT_GDS) \
	  --block pfc_port --out $@ >> $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	@tail -1 $(TOP)/logs/gds.log

$(TOP)/sulmona_pfc_routed.png: $(TOP)/final.gds flow/common/render_layout.py
	$${PYTHON_EXE:-python3} flow/common/render_layout.py --gds $< --out $@

# The feed points come with the grid.
$(TOP)/power_sources.toml: $(TOP)/3_pdn.odb

# placed reports and picture
$(TOP)/stamps/report: flow/common/place_report.tcl flow/sulmona_pfc/report.tcl flow/sulmona_pfc/image.tcl \
    $(TOP)/7_dpl.odb $(TOP_COMMON) content-check
	@flow/common/stamp.sh $@ $(filter-out content-check,$^)

# The shared report gives the figures that every level shows, with a global
# route for congestion. The top's own adds whole-design counts and pin
# alignment.
$(TOP)/reports/place_summary.txt: $(TOP)/stamps/report
	$(TOP_STAGE_ENV) STAGE_IN=$(CURDIR)/$(TOP)/7_dpl.odb STAGE_DEF=$(CURDIR)/$(TOP)/7_dpl.def \
	  timeout 1h openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/common/place_report.tcl \
	  > $(TOP)/logs/place_report.log 2>&1 || { tail -20 $(TOP)/logs/place_report.log; exit 1; }
	$(TOP_STAGE_ENV) STAGE_IN=$(CURDIR)/$(TOP)/7_dpl.odb PORT_PLACED=$(CURDIR)/$(TOP_PORT_PLACED) \
	  timeout 1h openroad -threads $(TOP_THREADS) -no_init -no_splash -exit flow/sulmona_pfc/report.tcl \
	  > $(TOP)/logs/report.log 2>&1 || { tail -20 $(TOP)/logs/report.log; exit 1; }
	$(TOP_STAGE_ENV) STAGE_IN=$(CURDIR)/$(TOP)/7_dpl.odb IMAGE=$(CURDIR)/$(TOP)/sulmona_pfc_placed.png \
	  QT_QPA_PLATFORM=offscreen timeout 10m openroad -no_init -no_splash -exit flow/sulmona_pfc/image.tcl \
	  > $(TOP)/logs/image.log 2>&1 || { tail -20 $(TOP)/logs/image.log; exit 1; }
	@cat $@ $(TOP)/reports/top_summary.txt

sulmona_pfc-clean:
	rm -rf $(TOP)/orfs $(TOP)/stamps $(TOP)/logs $(TOP)/reports $(TOP)/abstract $(TOP)/*.odb \
	  $(TOP)/*.def $(TOP)/1_synth.v $(TOP)/power_sources.toml $(TOP)/sulmona_pfc_placed.png \
	  $(TOP)/final.* $(TOP)/final_top.gds $(TOP)/gds_vars.tcl $(TOP)/vars_*.tcl $(TOP)/klayout.lyt $(TOP)/sulmona_pfc_routed.png
