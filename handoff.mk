# Hand-off views for chip integration

HANDOFF := build/handoff

# partition abstract
HANDOFF_FILES := pfc_port/pfc_port.lef=$(PORT)/views/pfc_port.lef \
  $(foreach corner,slow typical fast,pfc_port/pfc_port.$(corner).lib=$(PORT)/views/pfc_port.$(corner).lib)

# Both levels. The GDS of the top is the one with the partitions merged in.
handoff_level = $(1)/$(1).phys.v=$(2)/final.v $(1)/$(1).def=$(2)/final.def $(1)/$(1).spef=$(2)/final.spef \
  $(1)/$(1).gds=$(2)/final.gds $(1)/$(1).func.sdc=constraints/$(1).func.sdc \
  $(1)/$(1).shift.sdc=constraints/$(1).shift.sdc
HANDOFF_FILES += $(call handoff_level,pfc_port,$(PORT)) $(call handoff_level,sulmona_pfc,$(TOP))
HANDOFF_NETLISTS := pfc_port/pfc_port.v=$(PORT)/final.odb sulmona_pfc/sulmona_pfc.v=$(TOP)/final.odb

# technology set-up
HANDOFF_TECH := pfc_port.tcl sulmona_pfc.tcl dont_use.txt clock_cells.txt hold_cells.txt layer_rc.txt margins.txt
HANDOFF_FILES += $(foreach file,$(HANDOFF_TECH),tech/$(file)=$(TECH_DIR)/$(file))

# The tech set-up's other files have no rule of their own, so they are left
# out of the prerequisites. The script stops before copying anything when any
# input is missing.
HANDOFF_INPUTS := $(filter-out $(addprefix $(TECH_DIR)/,clock_cells.txt hold_cells.txt layer_rc.txt margins.txt), \
  $(foreach pair,$(HANDOFF_FILES) $(HANDOFF_NETLISTS),$(lastword $(subst =, ,$(pair)))))

# HANDOFF_RUN_PORT and HANDOFF_RUN_TOP name the runs that made the final
# databases. The manifest says "unnamed" where they are not given.
.PHONY: handoff
handoff: $(HANDOFF_INPUTS) flow/handoff.py
	timeout 1h python3 flow/handoff.py --out $(HANDOFF) \
	  --run pfc_port="$(HANDOFF_RUN_PORT)" --run sulmona_pfc="$(HANDOFF_RUN_TOP)" \
	  $(addprefix --file ,$(HANDOFF_FILES)) $(addprefix --netlist ,$(HANDOFF_NETLISTS))
