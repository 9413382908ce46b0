# Tool command lines and the synthesis rules, included by the top Makefile

TOOL_THREADS := 4

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DIR := build/synth
SYNTH_LEVELS := niu_part niu
SYNTH_VT := RVT LVT SLVT
SYNTH_PARAMETERS ?=
SYNTH_RTL := rtl/niu_pkg.sv $(filter-out rtl/niu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_CONSTRAINTS := $(wildcard constraints/*.sdc)
SYNTH_BLACKBOXES_niu_part :=
SYNTH_BLACKBOXES_niu := niu_part

# what synthesis leaves for the physical flow, by level and mode
SYNTH_NETLIST = $(SYNTH_DIR)/$(1)/netlist.v
SYNTH_SDC = $(SYNTH_DIR)/$(1)/$(1)_$(2).sdc
SYNTH_SDC_MODES_niu_part := func shift mbist views
SYNTH_SDC_MODES_niu := func shift mbist views

# place and route (OpenROAD's command line and Tcl), pinned to eight threads
PNR_THREADS := 8
PNR := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
# settings that the flow asks of the router by name, in its own commands
PNR_HOOK := tools/pnr_hook.tcl

# simulation, four-state, and its Verilator front end
SIM := poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)
SIM_VERILATE := poppy verilate --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

# equivalence; a job file sets 'threads: $(TOOL_THREADS)'
EQCHECK := eqcheck
EQCHECK_REFERENCE := $(SYNTH) ref

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))

synth: $(addprefix synth-,$(SYNTH_LEVELS))

$(foreach level,$(SYNTH_LEVELS),$(eval synth-$(level): $(call SYNTH_NETLIST,$(level))))

$(foreach level,$(SYNTH_LEVELS),$(foreach mode,$(SYNTH_SDC_MODES_$(level)),\
    $(eval $(call SYNTH_SDC,$(level),$(mode)): $(call SYNTH_NETLIST,$(level)) ;)))

$(SYNTH_DIR)/%/netlist.v: $(SYNTH_RTL) $(SYNTH_CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) $* $(@D) -threads $(TOOL_THREADS) -vt "$(SYNTH_VT)" \
	    -sources "$(SYNTH_RTL)" -parameters "$(SYNTH_PARAMETERS)" \
	    -blackboxes "$(SYNTH_BLACKBOXES_$*)" > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# Cells and flops by RTL unit, from a run that keeps the hierarchy; UNITS_BEFORE
# names the same report of an earlier design for a before and after table
UNITS_DIR := $(SYNTH_DIR)/units
UNITS_BEFORE ?=

.PHONY: unit-counts

unit-counts: $(UNITS_DIR)/niu_part/cell_usage.txt
	$(PYTHON) tools/unit_counts.py $< --top niu_part $(if $(UNITS_BEFORE),--before $(UNITS_BEFORE))

$(UNITS_DIR)/%/cell_usage.txt: $(SYNTH_RTL) $(SYNTH_CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(@D)
	$(SYNTH) $(SYNTH_SCRIPT) $* $(@D) -threads $(TOOL_THREADS) -vt "$(SYNTH_VT)" -units 1 \
	    -sources "$(SYNTH_RTL)" -parameters "$(SYNTH_PARAMETERS)" \
	    -blackboxes "$(SYNTH_BLACKBOXES_$*)" > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
