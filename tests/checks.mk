# The project's own checks beside sign-off
# Included by the root Makefile, so paths count from the project root. Each
# check reads what the flow left in build/ and fails when it is missing.

CHECKS := build/checks
CHECK_MODELS := $(CHECKS)/models
PORT_BUILD := build/pfc_port
TOP_BUILD := build/sulmona_pfc

# The newest scan-stitched database of a level. A stage rerun leaves the
# later ones stale until make reaches them, so we go by time, not by order.
stitched_stages := 6_stitch.odb 7_dpl.odb final.odb
stitched = $(wildcard $(addprefix $(1)/,$(stitched_stages)))
latest_stitched = $(if $(call stitched,$(1)),$(firstword $(shell ls -t $(call stitched,$(1)))),$(1)/final.odb)

CHECK_PORT_DB ?= $(call latest_stitched,$(PORT_BUILD))
CHECK_TOP_DB ?= $(call latest_stitched,$(TOP_BUILD))
CHECK_PORT_START_DB ?= $(PORT_BUILD)/4_scan.odb
CHECK_TOP_START_DB ?= $(TOP_BUILD)/4_scan.odb

.PHONY: checks check-xprop check-xprop-netlist check-scan check-scan-port check-scan-top \
  check-slvt check-util check-cases check-gapless-skew

checks: check-xprop check-xprop-netlist check-scan check-slvt check-util

# simulation models
$(CHECK_MODELS)/asap7_cells.v $(CHECK_MODELS)/fakeram_256x128.v $(CHECK_MODELS)/fakeram7_256x32.v &: tests/sim_models.py
	python3 tests/sim_models.py --out $(CHECK_MODELS)

CHECK_MODEL_FILES := $(CHECK_MODELS)/asap7_cells.v $(CHECK_MODELS)/fakeram_256x128.v $(CHECK_MODELS)/fakeram7_256x32.v

# four-state reset check
check-xprop: $(CHECK_MODEL_FILES)
	timeout 30m python3 tests/xcheck/run_xcheck.py --models $(CHECK_MODELS) --out $(CHECKS)/xcheck/rtl

# The netlists come from the latest stitched databases of both levels.
write_netlist = test -f $(1) || { echo "XCHECK FAIL: $(1) is missing"; exit 1; }; \
  SCAN_DB=$(1) SCAN_NETLIST=$(CURDIR)/$(2) timeout 30m openroad -no_init -no_splash -threads 1 -exit \
  tests/scan/write_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

check-xprop-netlist: $(CHECK_MODEL_FILES)
	@mkdir -p $(CHECKS)/xcheck/netlist
	$(call write_netlist,$(CHECK_TOP_DB),$(CHECKS)/xcheck/netlist/sulmona_pfc.v)
	$(call write_netlist,$(CHECK_PORT_DB),$(CHECKS)/xcheck/netlist/pfc_port.v)
	timeout 60m python3 tests/xcheck/run_xcheck.py --models $(CHECK_MODELS) --out $(CHECKS)/xcheck/netlist \
	  --netlist $(CHECKS)/xcheck/netlist/sulmona_pfc.v $(CHECKS)/xcheck/netlist/pfc_port.v

# scan flush
check-scan: check-scan-port check-scan-top

check-scan-port: $(CHECK_MODEL_FILES)
	timeout 60m python3 tests/scan/scan_flush.py --level pfc_port --db $(CHECK_PORT_DB) \
	  --models $(CHECK_MODELS) --out $(CHECKS)/scan/pfc_port

check-scan-top: $(CHECK_MODEL_FILES)
	timeout 90m python3 tests/scan/scan_flush.py --level sulmona_pfc --db $(CHECK_TOP_DB) \
	  --port-db $(CHECK_PORT_DB) --models $(CHECK_MODELS) --out $(CHECKS)/scan/sulmona_pfc

# SLVT share on the latest placed database, utilization at the start
check-slvt:
	timeout 10m python3 tests/check_cells.py slvt --level pfc_port --db $(CHECK_PORT_DB)
	timeout 10m python3 tests/check_cells.py slvt --level sulmona_pfc --db $(CHECK_TOP_DB)

check-util:
	timeout 10m python3 tests/check_cells.py util --level pfc_port --db $(CHECK_PORT_START_DB)
	timeout 10m python3 tests/check_cells.py util --level sulmona_pfc --db $(CHECK_TOP_START_DB)

# gap-free fabric frames with the free cells skewed to one parity
# The bench is built from the design's file lists, as sign-off builds it. The
# run shows a known limitation and fails, so sign-off does not run it.
GAPLESS_SKEW := $(CHECKS)/gapless_skew
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('designs/sulmona_pfc.json')); \
  print(' '.join(d['files'] + d['bench']['files']))")

check-gapless-skew: $(CHECK_MODEL_FILES)
	@mkdir -p $(GAPLESS_SKEW)
	timeout 20m verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module sulmona_pfc_tb \
	  -Itb $(CHECK_MODEL_FILES) $(BENCH_FILES) -Mdir $(GAPLESS_SKEW)/obj > $(GAPLESS_SKEW)/build.log 2>&1 \
	  || { tail -20 $(GAPLESS_SKEW)/build.log; exit 1; }
	timeout 10m $(GAPLESS_SKEW)/obj/Vsulmona_pfc_tb +verilator+seed+1 +test=gapless_skew > $(GAPLESS_SKEW)/run.log 2>&1; \
	  grep -m 3 '^BENCH' $(GAPLESS_SKEW)/run.log; \
	  test "$$(grep -v '^- ' $(GAPLESS_SKEW)/run.log | tail -1)" = "BENCH PASS"

# bad inputs
# Each check runs once on a case from tests/cases and must fail there with
# the expected message. A failure for any other reason fails this target.
expect_failure = $(2) > $(1) 2>&1; status=$$?; cat $(1); \
  test $$status -ne 0 && grep -q '$(3)' $(1) || { echo "$(1): the check did not fail as expected"; exit 1; }

case_db = CASE_DB_IN=$(1) CASE_EDIT=tests/cases/$(2).tcl CASE_DB_OUT=$(CHECKS)/cases/$(2).odb \
  timeout 10m openroad -no_init -no_splash -threads 1 -exit tests/edit_db.tcl > $(CHECKS)/cases/$(2)_edit.log 2>&1

check-cases: $(CHECK_MODEL_FILES)
	@mkdir -p $(CHECKS)/cases
	@$(call expect_failure,$(CHECKS)/cases/xcheck.log,timeout 30m python3 tests/xcheck/run_xcheck.py \
	  --models $(CHECK_MODELS) --out $(CHECKS)/cases/xcheck \
	  --patch tests/cases/xcheck_pause_valid_unreset.patch,XCHECK unknown pause_req_valid)
	@$(call expect_failure,$(CHECKS)/cases/scan_si_moved.log,timeout 60m python3 tests/scan/scan_flush.py \
	  --level pfc_port --db $(CHECK_PORT_DB) --models $(CHECK_MODELS) --out $(CHECKS)/cases/scan_si_moved \
	  --edit tests/cases/scan_si_moved.tcl,SCAN chain 1:)
	@$(call expect_failure,$(CHECKS)/cases/scan_enable_open.log,timeout 60m python3 tests/scan/scan_flush.py \
	  --level pfc_port --db $(CHECK_PORT_DB) --models $(CHECK_MODELS) --out $(CHECKS)/cases/scan_enable_open \
	  --edit tests/cases/scan_enable_open.tcl,SCAN chain 0:)
	$(call case_db,$(CHECK_PORT_DB),slvt_everywhere)
	@$(call expect_failure,$(CHECKS)/cases/slvt_everywhere.log,timeout 10m python3 tests/check_cells.py slvt \
	  --level pfc_port --db $(CHECKS)/cases/slvt_everywhere.odb,pfc_port slvt is outside)
	$(call case_db,$(CHECK_PORT_START_DB),util_grown_netlist)
	@$(call expect_failure,$(CHECKS)/cases/util_grown_netlist.log,timeout 10m python3 tests/check_cells.py util \
	  --level pfc_port --db $(CHECKS)/cases/util_grown_netlist.odb,pfc_port util is outside)
	@echo "check-cases: every check failed on its bad input"
