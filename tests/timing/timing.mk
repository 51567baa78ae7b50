# Flat timing, clock tree and the two flow results
# Included by the root Makefile, so paths count from the project root.

TIMING := build/timing
TIMING_TECH := $(or $(TECH_DIR),build/tech)
TIMING_JOBS ?= 2
TIMING_THREADS ?= 2

# final views of both levels
TIMING_PORT_NETLIST ?= build/pfc_port/final.v
TIMING_TOP_NETLIST ?= build/sulmona_pfc/final.v
TIMING_PORT_SPEF ?= build/pfc_port/final.spef
TIMING_TOP_SPEF ?= build/sulmona_pfc/final.spef
TIMING_FUNC_SDC ?= constraints/sulmona_pfc.func.sdc
TIMING_SHIFT_SDC ?= constraints/sulmona_pfc.shift.sdc

# routed databases, at global route and final
# The partition's detailed route starts from the repair stage, whose global
# route it follows.
TIMING_PORT_GRT_DB ?= $(or $(wildcard build/pfc_port/9_repair.odb),$(firstword $(wildcard build/pfc_port/*_grt.odb)),build/pfc_port/9_grt.odb)
TIMING_PORT_FINAL_DB ?= build/pfc_port/final.odb
# The top's detailed route starts from the last hold stage, whose global
# route it follows.
TIMING_TOP_GRT_DB ?= $(or $(wildcard build/sulmona_pfc/9_hold_slow.odb),$(firstword $(wildcard build/sulmona_pfc/*_grt.odb)),build/sulmona_pfc/9_grt.odb)
TIMING_TOP_FINAL_DB ?= build/sulmona_pfc/final.odb
TIMING_TOP_PORT_LIB ?= build/sulmona_pfc/abstract/pfc_port.slow.lib
TIMING_MARGINS ?= $(TIMING_TECH)/margins.txt
TIMING_PORT_PLACED_DB ?= build/pfc_port/7_dpl.odb

# the specification's clock limits
CLOCK_INSERTION ?= core_clk=595 ctrl_clk=714
CLOCK_SKEW_PS ?= 100

.PHONY: check-timing check-flat check-clock check-correlation check-margin \
  check-timing-cases check-timing-cases-views check-timing-cases-routed

check-timing: check-flat check-clock check-correlation check-margin

FLAT_VIEWS = --port-netlist $(TIMING_PORT_NETLIST) --top-netlist $(TIMING_TOP_NETLIST) \
  --port-spef $(TIMING_PORT_SPEF) --top-spef $(TIMING_TOP_SPEF) \
  --shift-sdc $(TIMING_SHIFT_SDC) --jobs $(TIMING_JOBS) --threads $(TIMING_THREADS)

check-flat:
	python3 tests/timing/flat.py timing $(FLAT_VIEWS) --func-sdc $(TIMING_FUNC_SDC) --out $(TIMING)/flat

check-clock:
	python3 tests/timing/flat.py clock $(FLAT_VIEWS) --func-sdc $(TIMING_FUNC_SDC) --out $(TIMING)/clock \
	  $(addprefix --insertion ,$(CLOCK_INSERTION)) --skew-ps $(CLOCK_SKEW_PS)

# Both checks share the sessions, which rerun only when an input changes.
ROUTED_LEVELS = \
  --level pfc_port $(TIMING_PORT_GRT_DB) $(TIMING_PORT_FINAL_DB) constraints/pfc_port.func.sdc \
    $(TIMING_TECH)/pfc_port.tcl none \
  --level sulmona_pfc $(TIMING_TOP_GRT_DB) $(TIMING_TOP_FINAL_DB) constraints/sulmona_pfc.func.sdc \
    $(TIMING_TECH)/sulmona_pfc.tcl $(TIMING_TOP_PORT_LIB)

check-correlation:
	python3 tests/timing/routed.py correlation $(ROUTED_LEVELS) --threads $(TIMING_THREADS) --out $(TIMING)/routed

check-margin:
	python3 tests/timing/routed.py margin $(ROUTED_LEVELS) --margins $(TIMING_MARGINS) \
	  --threads $(TIMING_THREADS) --out $(TIMING)/routed

# bad inputs
# Each check must fail once on a case, with the expected message. A failure
# for any other reason fails this target.
TIMING_CASES := $(TIMING)/cases
timing_case = $(2) > $(TIMING_CASES)/$(1).log 2>&1; status=$$?; tail -5 $(TIMING_CASES)/$(1).log; \
  test $$status -ne 0 && grep -q '$(3)' $(TIMING_CASES)/$(1).log \
  || { echo "$(TIMING_CASES)/$(1).log: the check did not fail as expected"; exit 1; }

PORT_ROUTED = --level pfc_port $(TIMING_PORT_GRT_DB) $(TIMING_PORT_FINAL_DB) constraints/pfc_port.func.sdc

check-timing-cases: check-timing-cases-views check-timing-cases-routed
	@echo "check-timing-cases: every timing check failed on its bad input"

check-timing-cases-views:
	@mkdir -p $(TIMING_CASES)
	python3 tests/cases/flat_spef_net_missing.py $(TIMING_PORT_SPEF) $(TIMING_CASES)/net_missing.spef
	@$(call timing_case,flat_spef_net_missing,python3 tests/timing/flat.py timing $(FLAT_VIEWS) \
	  --port-spef $(TIMING_CASES)/net_missing.spef --func-sdc $(TIMING_FUNC_SDC) --sessions func/ss \
	  --out $(TIMING_CASES)/flat,loaded drivers without parasitics)
	@$(call timing_case,clock_skew_tight,python3 tests/timing/flat.py clock $(FLAT_VIEWS) \
	  --func-sdc $(TIMING_FUNC_SDC) --out $(TIMING_CASES)/clock $(addprefix --insertion ,$(CLOCK_INSERTION)) \
	  --skew-ps 5,core_clk skew)
	@$(call timing_case,clock_slew_limit,python3 tests/timing/flat.py clock $(FLAT_VIEWS) \
	  --func-sdc tests/cases/clock_slew_limit.sdc --out $(TIMING_CASES)/slew $(addprefix --insertion ,$(CLOCK_INSERTION)) \
	  --skew-ps $(CLOCK_SKEW_PS),over their slew limit)

check-timing-cases-routed:
	@mkdir -p $(TIMING_CASES)
	@$(call timing_case,routed_wrong_stage,python3 tests/timing/routed.py correlation \
	  --level pfc_port $(TIMING_PORT_PLACED_DB) $(TIMING_PORT_FINAL_DB) constraints/pfc_port.func.sdc \
	  $(TIMING_TECH)/pfc_port.tcl none --threads $(TIMING_THREADS) --out $(TIMING_CASES)/routed_wrong_stage,holds no global route)
	@$(call timing_case,correlation_m3_cap,python3 tests/timing/routed.py correlation $(PORT_ROUTED) \
	  tests/cases/correlation_m3_cap.tcl none --threads $(TIMING_THREADS) --out $(TIMING_CASES)/correlation,M3 capacitance)
	CASE_DB_IN=$(TIMING_PORT_FINAL_DB) CASE_EDIT=tests/cases/margin_weak_buffers.tcl \
	  CASE_DB_OUT=$(TIMING_CASES)/weak_buffers.odb timeout 10m openroad -no_init -no_splash -threads 1 \
	  -exit tests/edit_db.tcl > $(TIMING_CASES)/weak_buffers_edit.log 2>&1
	@$(call timing_case,margin_weak_buffers,python3 tests/timing/routed.py margin \
	  --level pfc_port $(TIMING_PORT_GRT_DB) $(TIMING_CASES)/weak_buffers.odb constraints/pfc_port.func.sdc \
	  $(TIMING_TECH)/pfc_port.tcl none --margins $(TIMING_MARGINS) --threads $(TIMING_THREADS) \
	  --out $(TIMING_CASES)/margin,at global route)
