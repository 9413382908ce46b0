# Delgany-NIU build: synthesis, floorplan, placement, clock tree and routing of the partition and the top

include tools/tools.mk

PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
BUILD := build
PICTURE_WIDTH_niu_part := 240
PICTURE_WIDTH_niu := 480
# Cells are drawn only where they span a few pixels, so the top is drawn larger first
RENDER_WIDTH_niu_part := 1200
RENDER_WIDTH_niu := 4800

PART := niu_part
TOP := niu
LEVELS := $(PART) $(TOP)

# Netlists and constraints from synthesis; either can be pointed elsewhere on the command line
$(foreach level,$(LEVELS),$(eval NETLIST_$(level) ?= $(call SYNTH_NETLIST,$(level))))
$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= $(call SYNTH_SDC,$(level),func)))
VIEW_SDC_$(PART) ?= $(call SYNTH_SDC,$(PART),views)
$(foreach level,$(LEVELS),$(eval SHIFT_SDC_$(level) ?= $(call SYNTH_SDC,$(level),shift)))

# The partition's views come from its routed database: one LEF, Liberty by corner
VIEW_CORNERS := ss tt ff
STAGE_CORNERS := ss ff
PART_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(PART)/$(PART)_$(corner).lib)
PART_VIEWS := $(BUILD)/$(PART)/$(PART).lef $(PART_LIBS)
PART_LATENCY := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(PART)/$(PART)_$(corner).latency)
BLOCK_VIEWS_$(PART) :=
BLOCK_VIEWS_$(TOP) := $(abspath $(PART_VIEWS))
PLAN_ARGS_$(TOP) := --partition-lef $(BUILD)/$(PART)/$(PART).lef

COMMON_SCRIPTS := flow/common.tcl flow/platform.tcl flow/timing.tcl $(PNR_HOOK)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/floorplan_procs.tcl flow/taps.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl
PICTURE_SCRIPTS := flow/picture.tcl flow/picture_scale.py

.PHONY: boundary-slack hold-buffers clock-report-selftest floorplan-part floorplan-top place-part place-top abstract-part pictures check-floorplan FORCE
.PHONY: cts-part cts-top groute-part groute-top route-part route-top views-part handoff clock-report
.DELETE_ON_ERROR:

floorplan-part: $(BUILD)/$(PART)/floorplan.done
floorplan-top: $(BUILD)/$(TOP)/floorplan.done
place-part: $(BUILD)/$(PART)/place.done
place-top: $(BUILD)/$(TOP)/place.done
abstract-part: views-part
views-part: $(BUILD)/$(PART)/views.done
cts-part: $(BUILD)/$(PART)/cts.done
cts-top: $(BUILD)/$(TOP)/cts.done
groute-part: $(BUILD)/$(PART)/groute.done
groute-top: $(BUILD)/$(TOP)/groute.done
route-part: $(BUILD)/$(PART)/final.gds runs/$(PART)_routed.png
route-top: $(BUILD)/$(TOP)/final.gds runs/$(TOP)_routed.png
pictures: runs/$(PART)_placed.png runs/$(TOP)_placed.png

# A stage is redone when the hash of its inputs changes: each .inputs file is
# rewritten on every call but touched only when its content differs.
define run_stage
cd $(BUILD)/$(1) && FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) OUT=$(CURDIR)/$(BUILD)/$(1) \
  NETLIST=$(abspath $(NETLIST_$(1))) SDC=$(abspath $(SDC_$(1))) VIEW_SDC=$(abspath $(VIEW_SDC_$(1))) \
  SHIFT_SDC=$(abspath $(SHIFT_SDC_$(1))) PNR_HOOK=$(abspath $(PNR_HOOK)) \
  SETTINGS_TCL=$(CURDIR)/$(BUILD)/$(1)/settings.tcl PLAN_TCL=$(CURDIR)/$(BUILD)/$(1)/plan.tcl \
  BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))" CORNERS="$(3)" \
  CLOCK_SETTINGS_TCL=$(or $(CLOCK_SETTINGS_OVERRIDE),$(CURDIR)/$(BUILD)/$(1)/clock_settings.tcl) \
  STAGE_SETTINGS_TCL=$(CURDIR)/$(BUILD)/$(1)/stage_settings.tcl SPARE_SETTINGS_TCL=$(CURDIR)/$(BUILD)/$(1)/spare_settings.tcl \
  $(PNR) $(CURDIR)/flow/$(2).tcl > $(2)$(4).log 2>&1 || { tail -30 $(2)$(4).log; exit 1; }
endef

define level_rules
$(BUILD)/$(1)/plan.inputs: $(NETLIST_$(1)) $(if $(BLOCK_VIEWS_$(1)),$(BUILD)/$(PART)/views.done) FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) flow/stamp.py $$@ flow/$(1).toml flow/floorplan.py $(NETLIST_$(1)) $(if $(BLOCK_VIEWS_$(1)),$(PART_VIEWS))

$(BUILD)/$(1)/plan.tcl: $(BUILD)/$(1)/plan.inputs
	$(PYTHON) flow/floorplan.py flow/$(1).toml $(NETLIST_$(1)) $$@ $(BUILD)/$(1)/settings.tcl $(PLAN_ARGS_$(1))

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/plan.tcl $(SDC_$(1)) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/plan.tcl $(BUILD)/$(1)/settings.tcl $(NETLIST_$(1)) \
	  $(SDC_$(1)) $(COMMON_SCRIPTS) $(FLOORPLAN_SCRIPTS) flow/pdn_$(1).tcl $(if $(BLOCK_VIEWS_$(1)),$(PART_VIEWS)) \
	  $(wildcard flow/pins/$(1).pins)

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.inputs
	$$(call run_stage,$(1),floorplan)
	cp $$< $$@

$(BUILD)/$(1)/spare_settings.tcl: flow/$(1).toml flow/stage_settings.py
	@mkdir -p $$(@D)
	@$(PYTHON) flow/stage_settings.py flow/$(1).toml $$@ spares

$(BUILD)/$(1)/place.inputs: $(BUILD)/$(1)/floorplan.done $(BUILD)/$(1)/spare_settings.tcl FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/floorplan.done $(BUILD)/$(1)/spare_settings.tcl $(SDC_$(1)) \
	  $(COMMON_SCRIPTS) $(PLACE_SCRIPTS)

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.inputs
	$$(call run_stage,$(1),place)
	cp $$< $$@

$(BUILD)/$(1)/picture.inputs: $(BUILD)/$(1)/place.done FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/place.done $(PICTURE_SCRIPTS) Makefile

runs/$(1)_placed.png: $(BUILD)/$(1)/picture.inputs
	cd $(BUILD)/$(1) && QT_QPA_PLATFORM=offscreen DEF=2_4_place.def PNG=picture_full.png WIDTH=$(RENDER_WIDTH_$(1)) \
	  BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))" $(OPENROAD) -no_init -exit $(CURDIR)/flow/picture.tcl > picture.log 2>&1 \
	  || { tail -20 picture.log; exit 1; }
	$(KLAYOUT) -zz -rd source=$(BUILD)/$(1)/picture_full.png -rd target=$$@ -rd width=$(PICTURE_WIDTH_$(1)) \
	  -r flow/picture_scale.py
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---------------------------------------------------------------------------
# Clock tree, global and detailed routing, the ECO stage with fill and the
# final database; then the GDS, the partition's views, pictures of the routed
# levels and the hand-off. Each stage is stamped by its inputs as above.

CTS_SCRIPTS := flow/cts.tcl flow/clock_procs.tcl flow/stage_report.tcl flow/spare_procs.tcl
GROUTE_SCRIPTS := flow/groute.tcl flow/clock_procs.tcl flow/stage_report.tcl flow/route_procs.tcl flow/spare_procs.tcl
ROUTE_SCRIPTS := flow/route.tcl flow/clock_procs.tcl flow/stage_report.tcl flow/route_procs.tcl flow/spare_procs.tcl
ECO_SCRIPTS := flow/eco.tcl flow/eco_changes.py flow/clock_procs.tcl flow/stage_report.tcl flow/route_procs.tcl \
  flow/spare_procs.tcl
ROUTED_PICTURE_SCRIPTS := flow/picture_routed.tcl flow/picture_mark.py
GDS_ALLOW_EMPTY := fakeregfile_.*
BLOCK_GDS_$(PART) :=
BLOCK_GDS_$(TOP) := $(BUILD)/$(PART)/final.gds

define route_rules
$(BUILD)/$(1)/clock_settings.tcl: flow/$(1).toml flow/stage_settings.py
	@mkdir -p $$(@D)
	@$(PYTHON) flow/stage_settings.py flow/$(1).toml $$@ clock

$(BUILD)/$(1)/stage_settings.tcl: flow/$(1).toml flow/stage_settings.py
	@mkdir -p $$(@D)
	@$(PYTHON) flow/stage_settings.py flow/$(1).toml $$@ clock route

$(BUILD)/$(1)/cts.inputs: $(BUILD)/$(1)/place.done $(BUILD)/$(1)/clock_settings.tcl FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/place.done $(BUILD)/$(1)/clock_settings.tcl $(SDC_$(1)) $(SHIFT_SDC_$(1)) \
	  $(COMMON_SCRIPTS) $(CTS_SCRIPTS) $(if $(BLOCK_VIEWS_$(1)),$(PART_VIEWS) $(PART_LATENCY))

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.inputs
	$$(call run_stage,$(1),cts,$(STAGE_CORNERS))
	cp $$< $$@

$(BUILD)/$(1)/groute.inputs: $(BUILD)/$(1)/cts.done $(BUILD)/$(1)/stage_settings.tcl FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/cts.done $(BUILD)/$(1)/stage_settings.tcl $(COMMON_SCRIPTS) $(GROUTE_SCRIPTS)

$(BUILD)/$(1)/groute.done: $(BUILD)/$(1)/groute.inputs
	$$(call run_stage,$(1),groute,$(STAGE_CORNERS))
	cp $$< $$@

$(BUILD)/$(1)/droute.inputs: $(BUILD)/$(1)/groute.done $(BUILD)/$(1)/stage_settings.tcl FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/groute.done $(BUILD)/$(1)/stage_settings.tcl $(COMMON_SCRIPTS) $(ROUTE_SCRIPTS)

$(BUILD)/$(1)/droute.done: $(BUILD)/$(1)/droute.inputs
	$$(call run_stage,$(1),route,$(STAGE_CORNERS))
	cp $$< $$@

$(BUILD)/$(1)/eco_changes.tcl: flow/eco/$(1).toml flow/eco_changes.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/eco_changes.py flow/eco/$(1).toml $$@

$(BUILD)/$(1)/eco.inputs: $(BUILD)/$(1)/droute.done $(BUILD)/$(1)/eco_changes.tcl $(BUILD)/$(1)/stage_settings.tcl FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/droute.done flow/eco/$(1).toml $(BUILD)/$(1)/eco_changes.tcl \
	  $(BUILD)/$(1)/stage_settings.tcl $(COMMON_SCRIPTS) $(ECO_SCRIPTS)

$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/eco.inputs
	$$(call run_stage,$(1),eco,$(STAGE_CORNERS))
	cp $$< $$@

# The final database is the ECO stage's, so what reads final.* waits for it.
# In a patched copy (ECO_BASE set) it is the functional ECO's instead.
$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/$(if $(ECO_BASE),eco_apply,eco).done
	cp $$< $$@

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/route.done

$(BUILD)/$(1)/gds.inputs: $(BUILD)/$(1)/route.done $(BLOCK_GDS_$(1)) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/route.done flow/stream_gds.py $(BLOCK_GDS_$(1))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.inputs
	$(KLAYOUT) -zz -rd source_def=$(BUILD)/$(1)/final.def -rd output=$$@ -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd blocks="$(if $(BLOCK_VIEWS_$(1)),$(abspath $(BUILD)/$(PART)/$(PART).lef))" -rd block_gds="$(abspath $(BLOCK_GDS_$(1)))" \
	  -r flow/stream_gds.py > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }

$(BUILD)/$(1)/routed_picture.inputs: $(BUILD)/$(1)/route.done FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/route.done $(ROUTED_PICTURE_SCRIPTS) Makefile

runs/$(1)_routed.png: $(BUILD)/$(1)/routed_picture.inputs
	cd $(BUILD)/$(1) && QT_QPA_PLATFORM=offscreen DEF=final.def PNG=routed_full.png MARKS=spare_marks.txt \
	  WIDTH=$(RENDER_WIDTH_$(1)) BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))" $(OPENROAD) -no_init -exit \
	  $(CURDIR)/flow/picture_routed.tcl > routed_picture.log 2>&1 || { tail -20 routed_picture.log; exit 1; }
	$(KLAYOUT) -zz -rd source=$(BUILD)/$(1)/routed_full.png -rd marks=$(BUILD)/$(1)/spare_marks.txt -rd target=$$@ \
	  -rd width=$(PICTURE_WIDTH_$(1)) -r flow/picture_mark.py
endef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# ---------------------------------------------------------------------------
# Functional ECO of release 1.2 on release 1.1's routed databases. The RTL and
# test patches in eco/ are applied to a copy of the repository in
# build/eco/tree, whose own make (with ECO_BASE naming this build folder)
# synthesizes the patched RTL with the same script, compares the netlists
# (flow/eco_diff.py), and runs flow/eco_apply.tcl on each level's released
# final database. Everything after the final database (GDS, views, hand-off,
# the project's checks) then runs in the copy as for the base.

ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(wildcard eco/rtl.patch eco/test.patch)
ECO_MAKE = $(MAKE) -C $(ECO_TREE) ECO_BASE=$(abspath $(BUILD))
ECO_APPLY_SCRIPTS := flow/eco_apply.tcl flow/eco_procs.tcl flow/eco_changes.py flow/eco_keep_out.py flow/clock_procs.tcl \
  flow/stage_report.tcl flow/route_procs.tcl
repository_files = git ls-files --cached --others --exclude-standard

.PHONY: eco-tree eco-route eco-handoff eco-design

$(ECO_DIR)/tree.inputs: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) flow/stamp.py $@ $$($(repository_files))

# Unchanged files keep their dates in the copy, so its make redoes only what
# a changed file feeds.
$(ECO_DIR)/tree.done: $(ECO_DIR)/tree.inputs
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco: eco/ holds no patch, so there is no change to build"; exit 1; }
	rm -rf $(ECO_DIR)/copy && mkdir -p $(ECO_DIR)/copy $(ECO_TREE)/build
	$(repository_files) | rsync -a --files-from=- . $(ECO_DIR)/copy/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR)/copy < $$patch || exit 1; done
	{ git rev-parse --short HEAD; git diff --quiet HEAD -- . ':!runs' || echo "with uncommitted changes"; \
	  echo "and the patches of eco/"; } | tr '\n' ' ' > $(ECO_DIR)/copy/eco_source.txt
	rsync -rlp --checksum --delete --exclude=/build/ $(ECO_DIR)/copy/ $(ECO_TREE)/
	cp $< $@

eco-tree: $(ECO_DIR)/tree.done

eco-route: route-part route-top eco-tree
	$(ECO_MAKE) route-part route-top $(foreach level,$(LEVELS),build/$(level)/eco_layout.txt)

eco-handoff: eco-route
	$(ECO_MAKE) handoff

# Sign-off's design files of the patched copy, with paths from this folder
eco-design: eco-tree
	$(PYTHON) flow/eco_design.py $(ECO_TREE) $(ECO_DIR)/design

ifdef ECO_BASE
$(foreach level,$(LEVELS),$(eval NETLIST_BASE_$(level) := $(ECO_BASE)/synth/$(level)/netlist.v))

# The partition's new wires stay clear of the top's M6 wires over its copies
ECO_KEEP_OUT_$(PART) := $(BUILD)/$(PART)/eco_keep_out.tcl
$(ECO_KEEP_OUT_$(PART)): $(ECO_BASE)/$(TOP)/final.def flow/eco_keep_out.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_keep_out.py $< $(PART) M6 0 $@

define eco_apply_rules
$(BUILD)/$(1)/settings.tcl: $(ECO_BASE)/$(1)/settings.tcl
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/eco_list.inputs: $(NETLIST_$(1)) $(if $(BLOCK_VIEWS_$(1)),$(BUILD)/$(PART)/views.done) FORCE
	@mkdir -p $$(@D)
	@$(PYTHON) flow/stamp.py $$@ $(NETLIST_BASE_$(1)) $(NETLIST_$(1)) $(ECO_BASE)/$(1)/final.v flow/eco_diff.py \
	  $(if $(BLOCK_VIEWS_$(1)),$(BUILD)/$(PART)/$(PART).lef)

$(BUILD)/$(1)/eco_list.toml: $(BUILD)/$(1)/eco_list.inputs
	$(PYTHON) flow/eco_diff.py --base $(NETLIST_BASE_$(1)) --patched $(NETLIST_$(1)) --routed $(ECO_BASE)/$(1)/final.v \
	  --platform $(FLOW_HOME)/platforms/asap7 $(if $(BLOCK_VIEWS_$(1)),--block-lef $(BUILD)/$(PART)/$(PART).lef) \
	  --changes $$@ --summary $(BUILD)/$(1)/eco_list.txt

$(BUILD)/$(1)/eco_apply_changes.tcl: $(BUILD)/$(1)/eco_list.toml flow/eco_changes.py
	$(PYTHON) flow/eco_changes.py $$< $$@

$(BUILD)/$(1)/eco_apply.inputs: $(BUILD)/$(1)/eco_apply_changes.tcl $(BUILD)/$(1)/settings.tcl \
    $(BUILD)/$(1)/stage_settings.tcl $(ECO_KEEP_OUT_$(1)) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(ECO_BASE)/$(1)/final.odb $(BUILD)/$(1)/eco_apply_changes.tcl $(BUILD)/$(1)/settings.tcl \
	  $(BUILD)/$(1)/stage_settings.tcl $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(COMMON_SCRIPTS) $(ECO_APPLY_SCRIPTS) \
	  $(if $(BLOCK_VIEWS_$(1)),$(PART_VIEWS)) $(ECO_KEEP_OUT_$(1))

$(BUILD)/$(1)/eco_layout.txt: $(BUILD)/$(1)/route.done flow/eco_layout.py
	$(PYTHON) flow/eco_layout.py $(ECO_BASE)/$(1)/final.def $(BUILD)/$(1)/final.def $$@

$(BUILD)/$(1)/eco_apply.done: $(BUILD)/$(1)/eco_apply.inputs
	export ECO_START=$(ECO_BASE)/$(1)/final.odb ECO_CHANGES_TCL=$(CURDIR)/$(BUILD)/$(1)/eco_apply_changes.tcl \
	  $(if $(ECO_KEEP_OUT_$(1)),ECO_KEEP_OUT=$(CURDIR)/$(ECO_KEEP_OUT_$(1))); \
	  $$(call run_stage,$(1),eco_apply,$(STAGE_CORNERS))
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call eco_apply_rules,$(level))))

# The clock report reads each level's clock settings, which the ECO's copy
# makes only for it
clock-report: $(BUILD)/$(PART)/clock_settings.tcl $(BUILD)/$(TOP)/clock_settings.tcl

# The routed partition with the ECO's cells marked
runs/$(PART)_eco.png: $(BUILD)/$(PART)/route.done flow/picture_eco.tcl flow/picture_mark.py
	cd $(BUILD)/$(PART) && QT_QPA_PLATFORM=offscreen DEF=final.def MARKS=eco_marks.txt PNG=eco_full.png \
	  WIDTH=$(RENDER_WIDTH_$(PART)) $(OPENROAD) -no_init -exit $(CURDIR)/flow/picture_eco.tcl > eco_picture.log 2>&1 \
	  || { tail -20 eco_picture.log; exit 1; }
	$(KLAYOUT) -zz -rd source=$(BUILD)/$(PART)/eco_full.png -rd marks=$(BUILD)/$(PART)/eco_marks.txt -rd target=$@ \
	  -rd width=$(PICTURE_WIDTH_$(PART)) -r flow/picture_mark.py
endif

.PHONY: eco-picture

eco-picture: eco-route
	$(ECO_MAKE) runs/$(PART)_eco.png
	cp $(ECO_TREE)/runs/$(PART)_eco.png runs/$(PART)_eco.png

.PHONY: droute-part droute-top eco-part eco-top eco-selftest

droute-part: $(BUILD)/$(PART)/droute.done
droute-top: $(BUILD)/$(TOP)/droute.done
eco-part: $(BUILD)/$(PART)/route.done
eco-top: $(BUILD)/$(TOP)/route.done

# The ECO stage must stop on a change list that names an instance or a net
# that the routed partition lacks, and name it. Each case runs in a folder of
# its own on the partition's routed database, so the level's files stay.
ECO_SELFTEST := $(BUILD)/eco_selftest
ECO_BAD_instance := eco: change 1 (resize): no instance u_absent.eco_probe
ECO_BAD_net := eco: change 1 (buffer): no net eco_absent_net

define eco_selftest_case
mkdir -p $(ECO_SELFTEST)/$(1); \
ln -sfn $(CURDIR)/$(BUILD)/$(PART)/5_route.odb $(ECO_SELFTEST)/$(1)/5_route.odb; \
$(PYTHON) flow/eco_changes.py flow/eco/bad_$(1).toml $(ECO_SELFTEST)/$(1)/eco_changes.tcl || exit 1; \
if (cd $(ECO_SELFTEST)/$(1) && FLOW_DIR=$(CURDIR)/flow LEVEL=$(PART) OUT=$(CURDIR)/$(ECO_SELFTEST)/$(1) \
    SDC=$(abspath $(SDC_$(PART))) SHIFT_SDC=$(abspath $(SHIFT_SDC_$(PART))) SETTINGS_TCL=$(CURDIR)/$(BUILD)/$(PART)/settings.tcl \
    STAGE_SETTINGS_TCL=$(CURDIR)/$(BUILD)/$(PART)/stage_settings.tcl BLOCK_VIEWS="" CORNERS="$(STAGE_CORNERS)" \
    $(PNR) $(CURDIR)/flow/eco.tcl > eco.log 2>&1); then \
  echo "eco stage passed a change list with a missing $(1)"; exit 1; \
fi; \
grep -m1 -F '$(ECO_BAD_$(1))' $(ECO_SELFTEST)/$(1)/eco.log \
  || { echo "eco stage stopped on a missing $(1) for another reason:"; tail -5 $(ECO_SELFTEST)/$(1)/eco.log; exit 1; }; \
if ls $(ECO_SELFTEST)/$(1)/final.* > /dev/null 2>&1; then echo "eco stage wrote final files on a bad change list"; exit 1; fi; \
echo "eco stage rejects a change list with a missing $(1) as it must"
endef

eco-selftest: $(BUILD)/$(PART)/droute.done $(BUILD)/$(PART)/stage_settings.tcl
	@rm -rf $(ECO_SELFTEST)
	@$(call eco_selftest_case,instance)
	@$(call eco_selftest_case,net)

# Views of both levels from their routed databases, one session a corner, so
# that no corner's view takes another's clock-to-output. The LEF comes with
# the slow corner's session. The top's timing model holds the partitions as
# their views of the same corner.
VIEW_SDC_$(TOP) ?= $(call SYNTH_SDC,$(TOP),views)
TOP_LIBS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(TOP)/$(TOP)_$(corner).lib)

.PHONY: views-top liberty-check liberty-check-selftest

views-top: $(BUILD)/$(TOP)/views.done

define views_rules
$(BUILD)/$(1)/views.inputs: $(BUILD)/$(1)/route.done $(BUILD)/$(1)/final.gds $(VIEW_SDC_$(1)) \
    $(if $(BLOCK_VIEWS_$(1)),$(BUILD)/$(PART)/views.done) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(BUILD)/$(1)/route.done $(BUILD)/$(1)/final.gds $(VIEW_SDC_$(1)) $(COMMON_SCRIPTS) \
	  flow/views.tcl flow/abstract_pins.py $(if $(BLOCK_VIEWS_$(1)),$(PART_VIEWS))

$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/views.inputs
	$$(foreach corner,$$(VIEW_CORNERS),($$(call run_stage,$(1),views,$$(corner),_$$(corner))) && ) true
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call views_rules,$(level))))

$(PART_VIEWS) $(PART_LATENCY): $(BUILD)/$(PART)/views.done
$(BUILD)/$(TOP)/$(TOP).lef $(TOP_LIBS): $(BUILD)/$(TOP)/views.done

# Hand-off views of both levels. The top's netlist holds the partition's
# module ahead of its own. The constraints come one file a mode and corner at
# both levels, the view constraints that the models were written from among
# them, each plain SDC with its reference registers resolved on the routed
# database (flow/handoff_sdc.tcl). The modes are resolved in OpenROAD on the
# parasitics that sign-off extracts (flow/handoff_rc.tcl), because both the
# router's extraction and the sign-off helper's variant for the router pick
# other reference registers than sign-off does. The views are resolved in the
# router on the flow's SPEF, as flow/views.tcl wrote the models.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift mbist views
HANDOFF_CORNERS := ss tt ff
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))
HANDOFF_FILES_$(PART) := $(PART).gds $(PART).lef $(foreach corner,$(VIEW_CORNERS),$(PART)_$(corner).lib) \
  $(foreach corner,$(VIEW_CORNERS),$(PART)_$(corner).latency) $(PART).v $(PART).spef $(call HANDOFF_SDC_FILES,$(PART))
HANDOFF_FILES_$(TOP) := $(TOP).gds $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
  $(TOP).v $(TOP).spef $(call HANDOFF_SDC_FILES,$(TOP))
HANDOFF_OPENROAD := $(OPENROAD) -no_init -no_splash -exit
HANDOFF_PNR = $(subst -threads $(PNR_THREADS),-threads 1,$(PNR))
HANDOFF_SDC_SCRIPTS := flow/handoff_sdc.tcl flow/common.tcl flow/platform.tcl

# Its many single-thread sessions run four at a time, also under a serial make signoff.
HANDOFF_JOBS := 4

.PHONY: handoff-files

handoff:
	$(MAKE) -j$(HANDOFF_JOBS) handoff-files

handoff-files: $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(HANDOFF_FILES_$(level))))

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/%.lef: $(BUILD)/$(1)/%.lef
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/%.lib: $(BUILD)/$(1)/%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/%.latency: $(BUILD)/$(1)/%.latency
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

$(HANDOFF)/$(PART)/$(PART).v: $(BUILD)/$(PART)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP)/$(TOP).v: $(BUILD)/$(PART)/final.v $(BUILD)/$(TOP)/final.v
	@mkdir -p $(@D)
	cat $^ > $@

# Session of script $(2) at level $(1) and corner $(3) in tool $(4), logged to
# $(5) in the level's folder, with the variables $(6)
define handoff_session
cd $(BUILD)/$(1) && FLOW_DIR=$(CURDIR)/flow LEVEL=$(1) OUT=$(CURDIR)/$(BUILD)/$(1) CORNERS=$(3) \
  BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))" $(6) $(4) $(CURDIR)/$(2) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# Constraints of mode $(2) at corner $(3) of level $(1)
define handoff_mode_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/handoff_rc.spef $(call SYNTH_SDC,$(1),$(2)) $(HANDOFF_SDC_SCRIPTS)
	@mkdir -p $$(@D) $(BUILD)/$(1)/handoff_sdc
	$$(call handoff_session,$(1),flow/handoff_sdc.tcl,$(3),$(HANDOFF_OPENROAD) -threads 1,handoff_sdc/$(2)_$(3).log,\
	  MODE=$(2) MODE_SDC=$(abspath $(call SYNTH_SDC,$(1),$(2))) HANDOFF_SDC=$$(abspath $$@) \
	  DEF=$(abspath $(BUILD)/$(1)/final.def) SPEF=$(abspath $(BUILD)/$(1)/handoff_rc.spef))
endef

# The view constraints of a level come in one recipe, one router session at a time.
define handoff_sdc_rules
$(BUILD)/$(1)/handoff_rc.spef: $(BUILD)/$(1)/route.done flow/handoff_rc.tcl flow/common.tcl flow/platform.tcl \
    $(if $(BLOCK_VIEWS_$(1)),$(PART_VIEWS))
	$$(call handoff_session,$(1),flow/handoff_rc.tcl,ss,$(HANDOFF_OPENROAD) -threads 1,handoff_rc.log,\
	  SPEF=$$(abspath $$@))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_views_$(corner).sdc) &: $(BUILD)/$(1)/views.done \
    $(VIEW_SDC_$(1)) $(HANDOFF_SDC_SCRIPTS)
	@mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/handoff_sdc
	$$(foreach corner,$(HANDOFF_CORNERS),($$(call handoff_session,$(1),flow/handoff_sdc.tcl,$$(corner),$$(HANDOFF_PNR),\
	  handoff_sdc/views_$$(corner).log,MODE=views MODE_SDC=$(abspath $(VIEW_SDC_$(1))) \
	  HANDOFF_SDC=$(abspath $(HANDOFF))/$(1)/$(1)_views_$$(corner).sdc ODB=$(abspath $(BUILD)/$(1)/final.odb) \
	  SPEF=$(abspath $(BUILD)/$(1)/final.spef))) && ) true
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(filter-out views,$(HANDOFF_MODES)),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_mode_sdc,$(level),$(mode),$(corner))))))

# The top's view constraints wait for the partition's, so that the router runs once at a time
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)/$(TOP)_views_$(corner).sdc): | \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(PART)/$(PART)_views_$(corner).sdc)

# Each hand-off SDC read back alone against the flow's own constraints on the
# same database (tests/handoff/): the modes in sta without the helper against
# OpenROAD on the sign-off parasitics, the views in the router on both sides,
# and then alone in sta. sta and the router's hand-off side run in a mount
# namespace where the helper's folder is empty. The self-test must see that
# reading fail on the flow's own file, which sources the helper, and the
# comparison reject the slow corner's figures from the fast corner's file.
.PHONY: handoff-sdc-check handoff-sdc-check-selftest
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_HELPER_DIR := /opt/signoff
HANDOFF_NO_HELPER := $(HANDOFF_CHECK)/no_helper
CHECK_SDC_PY := $(PYTHON) tests/handoff/check_sdc.py
HANDOFF_TIMING := tests/handoff/sdc_timing.tcl

# Command $(1) with the helper's folder empty
without_helper = unshare -m sh -c 'mount --bind $(abspath $(HANDOFF_NO_HELPER)) \
  $(HANDOFF_HELPER_DIR) && exec "$$0" "$$@"' $(1)

# Figures of level $(1), mode $(2), corner $(3), side $(4) from constraints $(5)
# into $(6), read by tool $(7) with the variables $(8)
define sdc_timing
SIDE=$(4) LEVEL=$(1) MODE=$(2) CORNER=$(3) CHECK_SDC=$(abspath $(5)) FIGURES=$(abspath $(6)) \
  FLOW_DIR=$(CURDIR)/flow OUT=$(CURDIR)/$(BUILD)/$(1) BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))" $(8) \
  $(7) $(HANDOFF_TIMING) > $(6:.txt=.log) 2>&1
endef
HANDOFF_STA = $(STA) -no_init -no_splash -exit -threads 1

define handoff_check_mode
$(HANDOFF_CHECK)/$(1)/flow_$(2)_$(3).txt: $(BUILD)/$(1)/handoff_rc.spef $(call SYNTH_SDC,$(1),$(2)) $(HANDOFF_TIMING)
	@mkdir -p $$(@D)
	@$$(call sdc_timing,$(1),$(2),$(3),flow,$(call SYNTH_SDC,$(1),$(2)),$$@,$(HANDOFF_OPENROAD) -threads 1,\
	  DEF=$(abspath $(BUILD)/$(1)/final.def) SPEF=$(abspath $(BUILD)/$(1)/handoff_rc.spef)) || { tail -5 $$(@:.txt=.log); exit 1; }

$(HANDOFF_CHECK)/$(1)/handoff_$(2)_$(3).txt: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(BUILD)/$(1)/handoff_rc.spef $(HANDOFF_TIMING)
	@mkdir -p $$(@D) $(HANDOFF_NO_HELPER)
	@$$(call sdc_timing,$(1),$(2),$(3),handoff,$$<,$$@,$$(call without_helper,$$(HANDOFF_STA)),\
	  NETLIST=$(abspath $(BUILD)/$(1)/final.v) SPEF=$(abspath $(BUILD)/$(1)/handoff_rc.spef)) || { tail -5 $$(@:.txt=.log); exit 1; }
endef

define handoff_check_rules
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(1)/flow_views_$(corner).txt \
    $(HANDOFF_CHECK)/$(1)/handoff_views_$(corner).txt) &: $(VIEW_SDC_$(1)) $(HANDOFF_TIMING) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_views_$(corner).sdc)
	@mkdir -p $(HANDOFF_CHECK)/$(1) $(HANDOFF_NO_HELPER)
	@$$(foreach corner,$(HANDOFF_CORNERS),\
	  ($$(call sdc_timing,$(1),views,$$(corner),flow,$(VIEW_SDC_$(1)),$(HANDOFF_CHECK)/$(1)/flow_views_$$(corner).txt,\
	    $$(HANDOFF_PNR),ODB=$(abspath $(BUILD)/$(1)/final.odb) SPEF=$(abspath $(BUILD)/$(1)/final.spef)) \
	  && $$(call sdc_timing,$(1),views,$$(corner),handoff,$(HANDOFF)/$(1)/$(1)_views_$$(corner).sdc,\
	    $(HANDOFF_CHECK)/$(1)/handoff_views_$$(corner).txt,$$(call without_helper,$$(HANDOFF_PNR)),\
	    ODB=$(abspath $(BUILD)/$(1)/final.odb) SPEF=$(abspath $(BUILD)/$(1)/final.spef)) \
	  || { tail -5 $(HANDOFF_CHECK)/$(1)/*views_$$(corner).log; exit 1; }) && ) true

$(HANDOFF_CHECK)/$(1)/sta_views_%.txt: $(HANDOFF)/$(1)/$(1)_views_%.sdc $(HANDOFF_TIMING)
	@mkdir -p $$(@D) $(HANDOFF_NO_HELPER)
	@$$(call sdc_timing,$(1),views,$$*,handoff,$$<,$$@,$$(call without_helper,$$(HANDOFF_STA)),\
	  NETLIST=$(abspath $(BUILD)/$(1)/final.v) SPEF=$(abspath $(BUILD)/$(1)/final.spef)) || { tail -5 $$(@:.txt=.log); exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_check_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach mode,$(filter-out views,$(HANDOFF_MODES)),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_mode,$(level),$(mode),$(corner))))))

# The top's router sessions wait for the partition's
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(TOP)/flow_views_$(corner).txt): | \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(PART)/flow_views_$(corner).txt)

HANDOFF_FIGURES := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CHECK)/$(level)/flow_$(mode)_$(corner).txt $(HANDOFF_CHECK)/$(level)/handoff_$(mode)_$(corner).txt))) \
  $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(level)/sta_views_$(corner).txt))

handoff-sdc-check:
	$(MAKE) -j$(HANDOFF_JOBS) handoff-sdc-table

.PHONY: handoff-sdc-table

handoff-sdc-table: $(HANDOFF_FIGURES)
	@$(CHECK_SDC_PY) table --check-dir $(HANDOFF_CHECK) --levels "$(LEVELS)" --modes "$(HANDOFF_MODES)" \
	  --corners "$(HANDOFF_CORNERS)" > $(HANDOFF_CHECK)/table.txt; status=$$?; cat $(HANDOFF_CHECK)/table.txt; exit $$status

HANDOFF_BAD := $(HANDOFF_CHECK)/selftest
handoff-sdc-check-selftest: $(HANDOFF_CHECK)/$(PART)/flow_func_ss.txt $(HANDOFF)/$(PART)/$(PART)_func_ff.sdc
	@mkdir -p $(HANDOFF_BAD) $(HANDOFF_NO_HELPER)
	@rm -f $(HANDOFF_BAD)/*
	@if $(call sdc_timing,$(PART),func,ss,handoff,$(SDC_$(PART)),$(HANDOFF_BAD)/helper.txt,\
	  $(call without_helper,$(HANDOFF_STA)),NETLIST=$(abspath $(BUILD)/$(PART)/final.v) \
	  SPEF=$(abspath $(BUILD)/$(PART)/handoff_rc.spef)); then echo "sta read a file that needs the helper"; exit 1; fi
	@grep -m1 -F '$(HANDOFF_HELPER_DIR)/sdc.tcl' $(HANDOFF_BAD)/helper.log \
	  || { echo "the file that needs the helper failed for another reason:"; tail -5 $(HANDOFF_BAD)/helper.log; exit 1; }
	@echo "sta without the helper rejects $(notdir $(SDC_$(PART))) as it must"
	@$(call sdc_timing,$(PART),func,ss,handoff,$(HANDOFF)/$(PART)/$(PART)_func_ff.sdc,$(HANDOFF_BAD)/corner.txt,\
	  $(call without_helper,$(HANDOFF_STA)),NETLIST=$(abspath $(BUILD)/$(PART)/final.v) \
	  SPEF=$(abspath $(BUILD)/$(PART)/handoff_rc.spef)) || { tail -5 $(HANDOFF_BAD)/corner.log; exit 1; }
	@if $(CHECK_SDC_PY) compare --flow $(HANDOFF_CHECK)/$(PART)/flow_func_ss.txt --handoff $(HANDOFF_BAD)/corner.txt \
	  > $(HANDOFF_BAD)/corner.report 2>&1; then echo "the check passed the fast corner's file at SS"; exit 1; fi
	@grep -m1 '^MISS' $(HANDOFF_BAD)/corner.report \
	  || { echo "the fast corner's file was rejected for another reason:"; tail -5 $(HANDOFF_BAD)/corner.report; exit 1; }
	@echo "the check rejects the fast corner's file at SS as it must"

# The top's Liberty views against the routed block's own timing (tests/views/):
# the block with the partitions' views in the router, the view alone in sta,
# one session a corner on each side. Each port is timed against its own clock
# and the other clocks, with the combinational arcs and each clock's latency.
# The selftest must see the check fail on a view with one arc scaled by 5%,
# on a view with a broken line, on tables without the acknowledgment group, on
# a missing table, and on views with one arc against another clock, one
# combinational arc or one clock's latency scaled by 5%.
STA ?= sta
LIBERTY_CHECK := $(BUILD)/liberty_check
LIBERTY_CORNERS := ss ff
LIBERTY_BAD := $(LIBERTY_CHECK)/selftest
VIEW_CHECK_PNR = $(subst -threads $(PNR_THREADS),-threads $(TOOL_THREADS),$(PNR))
CHECK_LIBERTY := $(PYTHON) tests/views/check_liberty.py

# Port table of the routed block at corner $(1) into $(2).txt
define block_timing
SIDE=block CORNER=$(1) CORNERS=$(1) FLOW_DIR=$(CURDIR)/flow LEVEL=$(TOP) OUT=$(CURDIR)/$(BUILD)/$(TOP) \
  BLOCK_VIEWS="$(BLOCK_VIEWS_$(TOP))" PORT_TIMING=$(2).txt $(VIEW_CHECK_PNR) tests/views/port_timing.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Port table of view $(2) at corner $(1) into $(3).txt
define model_timing
SIDE=model CORNER=$(1) VIEW=$(2) PORT_TIMING=$(3).txt $(STA) -no_init -no_splash -exit -threads $(TOOL_THREADS) \
  tests/views/port_timing.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# Check command of view $(2) at corner $(1) on the port tables $(3) (block) and $(4) (view)
liberty_compare = $(CHECK_LIBERTY) check --corner $(1) --view $(2) --block $(3) --model $(4)

# Runs a check that must fail, and fail for the reason given
define expect_liberty_fail
if $(2) > $(3) 2>&1; then echo "liberty check passed $(1)"; exit 1; fi; \
grep -m1 -F '$(4)' $(3) || { echo "liberty check rejected $(1) for another reason:"; tail -5 $(3); exit 1; }; \
echo "liberty check rejects $(1) as it must"
endef

liberty-check: $(BUILD)/$(TOP)/views.done
	@mkdir -p $(LIBERTY_CHECK)
	@rm -f $(LIBERTY_CHECK)/*.txt
	@for corner in $(LIBERTY_CORNERS); do \
	  $(call block_timing,$$corner,$(LIBERTY_CHECK)/block_$$corner); \
	  $(call model_timing,$$corner,$(BUILD)/$(TOP)/$(TOP)_$$corner.lib,$(LIBERTY_CHECK)/model_$$corner); \
	done
	@status=0; for corner in $(LIBERTY_CORNERS); do \
	  $(call liberty_compare,$$corner,$(BUILD)/$(TOP)/$(TOP)_$$corner.lib,$(LIBERTY_CHECK)/block_$$corner.txt,\
	    $(LIBERTY_CHECK)/model_$$corner.txt) > $(LIBERTY_CHECK)/check_$$corner.txt || status=1; \
	  cat $(LIBERTY_CHECK)/check_$$corner.txt; echo; \
	done; exit $$status

# Bad inputs for the selftest, from the slow corner's view and tables
LIBERTY_SS_VIEW := $(BUILD)/$(TOP)/$(TOP)_ss.lib
LIBERTY_SCALED_CHECK = $(call liberty_compare,ss,$(LIBERTY_BAD)/scaled.lib,$(LIBERTY_BAD)/block_ss.txt,$(LIBERTY_BAD)/model_scaled.txt)
LIBERTY_BROKEN_CHECK = $(call liberty_compare,ss,$(LIBERTY_BAD)/broken.lib,$(LIBERTY_BAD)/block_ss.txt,$(LIBERTY_BAD)/model_ss.txt)
LIBERTY_NO_GROUP_CHECK = $(call liberty_compare,ss,$(LIBERTY_SS_VIEW),$(LIBERTY_BAD)/block_no_ack.txt,$(LIBERTY_BAD)/model_no_ack.txt)
LIBERTY_MISSING_CHECK = $(call liberty_compare,ss,$(LIBERTY_SS_VIEW),$(LIBERTY_BAD)/block_ss.txt,$(LIBERTY_BAD)/absent.txt)
LIBERTY_SCALED_MISS := MISS rt0_flit_valid: max_arrival
LIBERTY_NO_GROUP_MISS := group ack events: no setup figure
LIBERTY_CROSS_CHECK = $(call liberty_compare,ss,$(LIBERTY_BAD)/cross.lib,$(LIBERTY_BAD)/block_ss.txt,$(LIBERTY_BAD)/model_cross.txt)
LIBERTY_COMB_CHECK = $(call liberty_compare,ss,$(LIBERTY_BAD)/comb.lib,$(LIBERTY_BAD)/block_ss.txt,$(LIBERTY_BAD)/model_comb.txt)
LIBERTY_LATENCY_CHECK = $(call liberty_compare,ss,$(LIBERTY_BAD)/latency.lib,$(LIBERTY_BAD)/block_ss.txt,\
  $(LIBERTY_BAD)/model_latency.txt)
LIBERTY_CROSS_MISS := MISS scan_en: setup against pclk differs
LIBERTY_COMB_MISS := MISS test_mode>tdo: max_delay differs
LIBERTY_LATENCY_MISS := MISS pclk: rise_rise max clock latency differs

liberty-check-selftest: $(BUILD)/$(TOP)/views.done
	@mkdir -p $(LIBERTY_BAD)
	@rm -f $(LIBERTY_BAD)/*
	@$(call block_timing,ss,$(LIBERTY_BAD)/block_ss)
	@$(call model_timing,ss,$(LIBERTY_SS_VIEW),$(LIBERTY_BAD)/model_ss)
	@$(CHECK_LIBERTY) scale-arc $(LIBERTY_SS_VIEW) $(LIBERTY_BAD)/scaled.lib --pin rt0_flit_valid \
	  --timing-type rising_edge --factor 1.05
	@$(call model_timing,ss,$(LIBERTY_BAD)/scaled.lib,$(LIBERTY_BAD)/model_scaled)
	@$(call expect_liberty_fail,a view with one arc scaled,$(LIBERTY_SCALED_CHECK),$(LIBERTY_BAD)/scaled.report,$(LIBERTY_SCALED_MISS))
	@sed '/^  cell ("$(TOP)") {/a\    area 1.0 ;' $(LIBERTY_SS_VIEW) > $(LIBERTY_BAD)/broken.lib
	@$(call expect_liberty_fail,a view with a broken line,$(LIBERTY_BROKEN_CHECK),$(LIBERTY_BAD)/broken.report,unparsed line)
	@$(CHECK_LIBERTY) drop-ports $(LIBERTY_BAD)/block_ss.txt $(LIBERTY_BAD)/block_no_ack.txt --prefix ack_
	@$(CHECK_LIBERTY) drop-ports $(LIBERTY_BAD)/model_ss.txt $(LIBERTY_BAD)/model_no_ack.txt --prefix ack_
	@$(call expect_liberty_fail,tables without a group,$(LIBERTY_NO_GROUP_CHECK),$(LIBERTY_BAD)/no_group.report,$(LIBERTY_NO_GROUP_MISS))
	@$(call expect_liberty_fail,a missing table,$(LIBERTY_MISSING_CHECK),$(LIBERTY_BAD)/missing.report,cannot read)
	@$(CHECK_LIBERTY) scale-arc $(LIBERTY_SS_VIEW) $(LIBERTY_BAD)/cross.lib --pin scan_en \
	  --timing-type setup_rising --related-pin pclk --factor 1.05
	@$(call model_timing,ss,$(LIBERTY_BAD)/cross.lib,$(LIBERTY_BAD)/model_cross)
	@$(call expect_liberty_fail,a view with one arc against another clock scaled,$(LIBERTY_CROSS_CHECK),\
	  $(LIBERTY_BAD)/cross.report,$(LIBERTY_CROSS_MISS))
	@$(CHECK_LIBERTY) scale-arc $(LIBERTY_SS_VIEW) $(LIBERTY_BAD)/comb.lib --pin tdo \
	  --timing-type combinational --related-pin test_mode --every --factor 1.05
	@$(call model_timing,ss,$(LIBERTY_BAD)/comb.lib,$(LIBERTY_BAD)/model_comb)
	@$(call expect_liberty_fail,a view with one combinational arc scaled,$(LIBERTY_COMB_CHECK),\
	  $(LIBERTY_BAD)/comb.report,$(LIBERTY_COMB_MISS))
	@$(CHECK_LIBERTY) scale-arc $(LIBERTY_SS_VIEW) $(LIBERTY_BAD)/latency.lib --pin pclk \
	  --timing-type max_clock_tree_path --factor 1.05
	@$(call model_timing,ss,$(LIBERTY_BAD)/latency.lib,$(LIBERTY_BAD)/model_latency)
	@$(call expect_liberty_fail,a view with one clock latency scaled,$(LIBERTY_LATENCY_CHECK),\
	  $(LIBERTY_BAD)/latency.report,$(LIBERTY_LATENCY_MISS))

# Clock skew and insertion delay of both levels, on the routed databases
clock-report: $(BUILD)/$(PART)/route.done $(BUILD)/$(TOP)/route.done $(BUILD)/$(PART)/views.done
	($(call run_stage,$(PART),clock_report,$(STAGE_CORNERS)))
	@sed -n '/^clock report/,$$p' $(BUILD)/$(PART)/clock_report.log
	($(call run_stage,$(TOP),clock_report,$(STAGE_CORNERS)))
	@sed -n '/^clock report/,$$p' $(BUILD)/$(TOP)/clock_report.log

# The balance check must reject the routed top against settings that place
# the partitions 10 ps off the point it was built to
CLOCK_BAD := $(BUILD)/checks/clock_balance
clock-report-selftest: CLOCK_SETTINGS_OVERRIDE := $(CURDIR)/$(CLOCK_BAD)/clock_settings.tcl
clock-report-selftest: $(BUILD)/$(PART)/route.done $(BUILD)/$(TOP)/route.done $(BUILD)/$(PART)/views.done
	@mkdir -p $(CLOCK_BAD)
	@sed -e 's/^set clock_balance_offset_ss_ps .*/set clock_balance_offset_ss_ps -20/' \
	  -e 's/^set clock_balance_offset_ff_ps .*/set clock_balance_offset_ff_ps -6/' \
	  $(BUILD)/$(TOP)/clock_settings.tcl > $(CLOCK_BAD)/clock_settings.tcl
	@if ($(call run_stage,$(TOP),clock_report,$(STAGE_CORNERS),_selftest)) > /dev/null 2>&1; then \
	  echo "clock report passed settings 10 ps off the balance point"; exit 1; fi
	@grep -m1 "partition figures outside" $(BUILD)/$(TOP)/clock_report_selftest.log \
	  && echo "clock report rejects settings 10 ps off the balance point as it must"

# Worst setup (SS) and hold (FF) of the paths across the partition boundary
# at the top, by group, on the stage that STAGE names (the tree's by default)
boundary-slack: $(BUILD)/$(TOP)/cts.done
	($(call run_stage,$(TOP),boundary_slack,$(STAGE_CORNERS)))
	@grep '^boundary' $(BUILD)/$(TOP)/boundary_slack.log

# Hold buffers of each routed level, by the kind of path that they pad
hold-buffers: $(BUILD)/$(PART)/route.done $(BUILD)/$(TOP)/route.done
	$(foreach level,$(LEVELS),($(call run_stage,$(level),hold_buffers,$(STAGE_CORNERS))) && \
	  grep '^hold buffers' $(BUILD)/$(level)/hold_buffers.log && ) true

# The check holds each placed level to the floorplan and scan targets, and
# must also reject the stored bad case and a copy of the placed partition
# with one SRAM turned by 90 degrees.
define expect_reject
if $(PYTHON) flow/check_floorplan.py $(1) $(2) > $(3) 2>&1; then \
  echo "check_floorplan passed the bad input $(2)"; exit 1; \
fi; \
grep '^MISS' $(3) | head -3; echo "check_floorplan rejects $(2) as it must"
endef

check-floorplan: $(BUILD)/$(PART)/place.done $(BUILD)/$(TOP)/place.done
	$(PYTHON) flow/check_floorplan.py $(PART) $(BUILD)/$(PART)/2_4_place.def
	$(PYTHON) flow/check_floorplan.py $(TOP) $(BUILD)/$(TOP)/2_4_place.def --lef $(BUILD)/$(PART)/$(PART).lef
	@$(call expect_reject,$(PART),tests/cases/floorplan_bad_part.def,$(BUILD)/check_bad_case.log)
	@sed '0,/fakeregfile.* FN ;/s/\(fakeregfile.*\) FN ;/\1 W ;/' $(BUILD)/$(PART)/2_4_place.def > $(BUILD)/check_turned.def
	@$(call expect_reject,$(PART),$(BUILD)/check_turned.def,$(BUILD)/check_turned.log)

# Spare cells in each level's final database against the list that the
# placement stage wrote (flow/spare_check.py). The check must reject a copy
# of the partition with one spare input left floating, a copy with one group
# removed, and a DEF cut short.
.PHONY: spare-check spare-check-selftest spare-notes
SPARE_BAD := $(BUILD)/spare_selftest
SPARE_CHECK_ARGS_$(TOP) := --lef $(BUILD)/$(PART)/$(PART).lef

spare-check: $(BUILD)/$(PART)/route.done $(BUILD)/$(TOP)/route.done
	$(PYTHON) flow/spare_check.py $(PART) $(BUILD)/$(PART)/final.def $(BUILD)/$(PART)/spares.txt
	$(PYTHON) flow/spare_check.py $(TOP) $(BUILD)/$(TOP)/final.def $(BUILD)/$(TOP)/spares.txt $(SPARE_CHECK_ARGS_$(TOP))

define expect_spare_miss
if $(PYTHON) flow/spare_check.py $(PART) $(SPARE_BAD)/$(1).def $(BUILD)/$(PART)/spares.txt > $(SPARE_BAD)/$(1).log 2>&1; then \
  echo "spare_check passed $(2)"; exit 1; \
fi; \
grep -m1 '$(3)' $(SPARE_BAD)/$(1).log || { echo "spare_check rejected $(2) for another reason:"; tail -5 $(SPARE_BAD)/$(1).log; exit 1; }; \
echo "spare_check rejects $(2) as it must"
endef

spare-check-selftest: $(BUILD)/$(PART)/route.done
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@sed '0,/ ( spare_1_nand2_0 A )/s///' $(BUILD)/$(PART)/final.def > $(SPARE_BAD)/floating.def
	@! cmp -s $(BUILD)/$(PART)/final.def $(SPARE_BAD)/floating.def
	@$(call expect_spare_miss,floating,a spare input left floating,^MISS inputs tied)
	@sed -e '/^ *- spare_2_[a-z0-9_]* /d' -e 's/ ( spare_2_[a-z0-9_]* [A-Z0-9]* )//g' $(BUILD)/$(PART)/final.def \
	  > $(SPARE_BAD)/group.def
	@$(call expect_spare_miss,group,a group removed,^MISS spares present)
	@head -c 20000 $(BUILD)/$(PART)/final.def > $(SPARE_BAD)/cut.def
	@$(call expect_spare_miss,cut,a DEF cut short,^FAIL cannot read)

# Integration notes of the spare groups, from the final databases
spare-notes: $(BUILD)/$(PART)/route.done $(BUILD)/$(TOP)/route.done
	$(PYTHON) flow/spare_notes.py $(PART) $(BUILD)/$(PART)/final.def $(BUILD)/$(PART)/spares.txt doc/spares_$(PART).rst \
	  --source "the final database of $(PART) built at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow \
	  || echo ' with uncommitted flow changes')"
	$(PYTHON) flow/spare_notes.py $(TOP) $(BUILD)/$(TOP)/final.def $(BUILD)/$(TOP)/spares.txt doc/spares_$(TOP).rst \
	  $(SPARE_CHECK_ARGS_$(TOP)) --source "the final database of $(TOP) built at $$(git rev-parse --short HEAD)$$(git diff \
	  --quiet HEAD -- flow || echo ' with uncommitted flow changes')"

# ---------------------------------------------------------------------------
# Final netlist of each level, for the gate-level checks and the equivalence
# check (tools/equiv.mk): the routed netlist, written with the final database.

$(foreach level,$(LEVELS),$(eval FINAL_NETLIST_$(level) := $(BUILD)/$(level)/final.v))

include tools/equiv.mk

# ---------------------------------------------------------------------------
# Power of the three workloads, static IR drop at full load and 1.25 times
# full load, and the SLVT share (tests/power/). POWER_STAGE names the layout
# stage whose netlist and database are read; the activity comes from a
# gate-level run of the testbench on both levels' netlists. These targets
# read what the flow has built and never rebuild it: a missing input stops
# them. `make power ir slvt` writes the maps runs/ir_<level>_<net>_full.png
# (full load) and runs/ir_<level>_<net>.png (1.25 times) and the table
# runs/power_table.rst.

POWER_STAGE ?= final
POWER_DIR := $(BUILD)/power/$(POWER_STAGE)
# The router's sessions here are short, so they keep to the tools' thread count
POWER_ARGS = --stage $(POWER_STAGE) --threads $(TOOL_THREADS) \
  --pnr "$(subst -threads $(PNR_THREADS),-threads $(TOOL_THREADS),$(PNR))"
POWER_SUPPLY := 0.70

.PHONY: power ir slvt

power:
	$(PYTHON) tests/power/run_power.py $(POWER_ARGS) --steps build,simulate,power,check-power

# The IR run reads the power run's figures, so under -j it waits for a power run in the same call
ir: $(if $(filter power own-checks signoff,$(MAKECMDGOALS)),power)
	$(PYTHON) tests/power/run_power.py $(POWER_ARGS) --supply $(POWER_SUPPLY) \
	  --steps ir,table,self-test,check-ir

# The check must also reject a netlist with three of five cells in SLVT
slvt:
	$(PYTHON) tests/power/slvt_share.py $(foreach level,$(LEVELS),$(call SYNTH_NETLIST,$(level)) \
	  $(BUILD)/$(level)/$(POWER_STAGE).v)
	@if $(PYTHON) tests/power/slvt_share.py tests/cases/slvt_over.v > $(BUILD)/slvt_bad_case.log 2>&1; then \
	  echo "slvt_share passed the bad input tests/cases/slvt_over.v"; exit 1; fi
	@echo "slvt_share rejects tests/cases/slvt_over.v as it must"

# ---------------------------------------------------------------------------
# Gate-level simulation of each level's final netlist (FINAL_NETLIST_<level>):
# scan shift through every chain, and each reset from unknown state. Reports
# and logs land in build/sim/.

SIM_DIR := $(BUILD)/sim
GATE_THREADS := 3
GATE_SIM := $(PYTHON) tools/gate_sim.py --threads $(GATE_THREADS)

.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest reset-sim-random reset-sim-random-selftest

# Runs a check with its report kept beside the logs
define gate_check
mkdir -p $(dir $(2)); $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status
endef

# The top is simulated with the partition's netlist in each of its four places.
scan-sim: $(FINAL_NETLIST_$(PART)) $(FINAL_NETLIST_$(TOP))
	@$(call gate_check,$(PYTHON) tests/scan/run_scan.py --level $(PART) --netlist $(FINAL_NETLIST_$(PART)) \
	  --work $(SIM_DIR)/$(PART)/scan --simulator "$(GATE_SIM)",$(SIM_DIR)/$(PART)/scan.txt)
	@$(call gate_check,$(PYTHON) tests/scan/run_scan.py --level $(TOP) --netlist $(FINAL_NETLIST_$(TOP)) \
	  --block $(PART)=$(FINAL_NETLIST_$(PART)) --work $(SIM_DIR)/$(TOP)/scan --simulator "$(GATE_SIM)",$(SIM_DIR)/$(TOP)/scan.txt)

# A copy of the partition with one scan input rewired must fail the trace and the shift
scan-sim-selftest: $(FINAL_NETLIST_$(PART))
	@$(call gate_check,$(PYTHON) tests/scan/run_scan.py --level $(PART) --netlist $(FINAL_NETLIST_$(PART)) \
	  --work $(SIM_DIR)/$(PART)/scan --simulator "$(GATE_SIM)" --self-test,$(SIM_DIR)/$(PART)/scan_selftest.txt)

# Each reset alone from unknown state, and from a running state that follows a
# power-up with every reset together
reset-sim: $(FINAL_NETLIST_$(PART)) $(FINAL_NETLIST_$(TOP))
	@$(call gate_check,$(PYTHON) tests/reset/run_reset.py --level $(PART) --netlist $(FINAL_NETLIST_$(PART)) \
	  --work $(SIM_DIR)/$(PART)/reset --simulator "$(GATE_SIM)",$(SIM_DIR)/$(PART)/reset.txt)
	@$(call gate_check,$(PYTHON) tests/reset/run_reset.py --level $(TOP) --netlist $(FINAL_NETLIST_$(TOP)) \
	  --block $(FINAL_NETLIST_$(PART)) --work $(SIM_DIR)/$(TOP)/reset --simulator "$(GATE_SIM)",$(SIM_DIR)/$(TOP)/reset.txt)

# Both levels with no reset applied, and from running without the power-up,
# must fail
reset-sim-selftest: $(FINAL_NETLIST_$(PART)) $(FINAL_NETLIST_$(TOP))
	@$(call gate_check,$(PYTHON) tests/reset/run_reset.py --level $(PART) --netlist $(FINAL_NETLIST_$(PART)) \
	  --work $(SIM_DIR)/$(PART)/reset --simulator "$(GATE_SIM)" --self-test,$(SIM_DIR)/$(PART)/reset_selftest.txt)
	@$(call gate_check,$(PYTHON) tests/reset/run_reset.py --level $(TOP) --netlist $(FINAL_NETLIST_$(TOP)) \
	  --block $(FINAL_NETLIST_$(PART)) --work $(SIM_DIR)/$(TOP)/reset --simulator "$(GATE_SIM)" --self-test,$(SIM_DIR)/$(TOP)/reset_selftest.txt)

# Each reset order at the top from random two-state starts, as silicon would
# start: both power-up orders (rst_n and presetn released together, and
# presetn 1 us later) must end as a power-up from every start, and the others
# are reported. Start n is the same state in every order.
RANDOM_STARTS := 8

reset-sim-random: $(FINAL_NETLIST_$(PART)) $(FINAL_NETLIST_$(TOP))
	@$(call gate_check,$(PYTHON) tests/reset/run_reset.py --level $(TOP) --netlist $(FINAL_NETLIST_$(TOP)) \
	  --block $(FINAL_NETLIST_$(PART)) --work $(SIM_DIR)/$(TOP)/reset --simulator "$(GATE_SIM)" \
	  --random-starts $(RANDOM_STARTS),$(SIM_DIR)/$(TOP)/reset_random.txt)

# The same starts with no reset at all must not all read as a power-up
reset-sim-random-selftest: $(FINAL_NETLIST_$(PART)) $(FINAL_NETLIST_$(TOP))
	@$(call gate_check,$(PYTHON) tests/reset/run_reset.py --level $(TOP) --netlist $(FINAL_NETLIST_$(TOP)) \
	  --block $(FINAL_NETLIST_$(PART)) --work $(SIM_DIR)/$(TOP)/reset --simulator "$(GATE_SIM)" \
	  --random-starts $(RANDOM_STARTS) --self-test,$(SIM_DIR)/$(TOP)/reset_random_selftest.txt)

# ---------------------------------------------------------------------------
# Continuous integration and the whole sign-off. CI runs the testbench and
# mutants at both levels, the flow at full size through detailed routing with
# its gate, equivalence, the floorplan check and the early constraint runs.

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# --record, --release or a --seed, for a run of the whole sign-off
SIGNOFF_FLAGS ?=
CHECKS := $(BUILD)/checks

.PHONY: ci ci-function ci-flow-stream ci-flow ci-early ci-early-part ci-early-top flow-gate flow-gate-selftest signoff signoff-part signoff-top own-checks model

define gate_rules
$(BUILD)/$(1)/gate.metrics: $(BUILD)/$(1)/route.done flow/gate.tcl flow/common.tcl
	$$(call run_stage,$(1),gate)
endef

$(foreach level,$(LEVELS),$(eval $(call gate_rules,$(level))))

flow-gate: $(foreach level,$(LEVELS),$(BUILD)/$(level)/gate.metrics)
	$(PYTHON) flow/flow_gate.py $(PART)
	$(PYTHON) flow/flow_gate.py $(TOP)

# The gate must reject a copy of the partition's figures with router markers
# and an unrouted net.
flow-gate-selftest: $(BUILD)/$(PART)/gate.metrics
	@mkdir -p $(CHECKS)/gate_bad
	@sed 's/^router_drc .*/router_drc 3/' $(BUILD)/$(PART)/final.metrics > $(CHECKS)/gate_bad/final.metrics
	@sed -e "s/^unrouted_nets .*/unrouted_nets 2/" -e "s/^port_faults .*/port_faults 1/" $(BUILD)/$(PART)/gate.metrics > $(CHECKS)/gate_bad/gate.metrics
	@if $(PYTHON) flow/flow_gate.py $(PART) --folder $(CHECKS)/gate_bad; then \
	  echo "flow gate passed a bad input"; exit 1; fi
	@echo "flow gate rejects the bad input as it must"

# CI runs two streams side by side on 15 cores. The function checks, which
# need only the RTL, take seven: the top's mutants first, as the longest
# step. The flow takes eight, and the two early runs share them once both
# levels are placed and routed.
CI_FUNCTION_CORES := 7
CI_EARLY_CORES := 4
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci:
	$(MAKE) -j2 ci-function ci-flow-stream

ci-function:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(CI_FUNCTION_CORES) --only $(FUNCTION_CHECKS) --out $(CHECKS)/$(TOP)_function
	$(SIGNOFF) run signoff/$(PART).toml -j $(CI_FUNCTION_CORES) --only $(FUNCTION_CHECKS) --out $(CHECKS)/$(PART)_function

ci-flow-stream:
	$(MAKE) -j1 ci-flow
	$(MAKE) -j2 ci-early-part ci-early-top

ci-flow: route-part route-top flow-gate flow-gate-selftest check-floorplan spare-check spare-check-selftest equiv \
  equiv-selftest eco-selftest eco-selftests

ci-early: ci-early-part ci-early-top

ci-early-part: $(BUILD)/$(PART)/place.done
	$(SIGNOFF) run signoff/$(PART).toml -j $(CI_EARLY_CORES) --early $(BUILD)/$(PART)/2_4_place.def --out $(CHECKS)/$(PART)_early

ci-early-top: $(BUILD)/$(TOP)/place.done
	$(SIGNOFF) run signoff/$(TOP).toml -j $(CI_EARLY_CORES) --early $(BUILD)/$(TOP)/2_4_place.def --out $(CHECKS)/$(TOP)_early

# The whole sign-off, one level at a time, then the project's own scripts
signoff: signoff-part signoff-top own-checks hold-buffers lef-compare

signoff-part: route-part handoff
	$(SIGNOFF) run signoff/$(PART).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: route-top handoff
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

own-checks: flow-gate flow-gate-selftest eco-selftest check-floorplan spare-check spare-check-selftest equiv equiv-selftest \
  scan-sim scan-sim-selftest \
  reset-sim reset-sim-selftest clock-report clock-report-selftest power ir slvt flat-timing flat-timing-selftest \
  liberty-check liberty-check-selftest handoff-sdc-check handoff-sdc-check-selftest bench-misses-selftest \
  clock-gate-count clock-gate-count-selftest escape-edge-selftest

# Both levels' abstracts against release 1.2's, which are built from its own
# commit (the ECO of release 1.1's layout): size and pins must agree, and the
# obstructions are reported by layer. The comparison must also reject an
# abstract with one pin shape moved. The floorplans place the pins from lists
# that flow/pin_list.py writes from the same abstracts (make pin-lists).
RELEASE_1_2 := 5c8e5dc
RELEASE_1_2_DIR := $(BUILD)/release_1_2
RELEASE_1_2_HANDOFF := $(RELEASE_1_2_DIR)/tree/build/eco/tree/build/handoff
RELEASE_1_2_LEFS := $(foreach level,$(LEVELS),$(RELEASE_1_2_HANDOFF)/$(level)/$(level).lef)
LEF_BAD := $(CHECKS)/lef_compare

.PHONY: lef-compare pin-lists
$(RELEASE_1_2_LEFS) &:
	rm -rf $(RELEASE_1_2_DIR) && mkdir -p $(RELEASE_1_2_DIR)
	git clone -q --no-checkout . $(RELEASE_1_2_DIR)/tree && git -C $(RELEASE_1_2_DIR)/tree checkout -q $(RELEASE_1_2)
	$(MAKE) -C $(RELEASE_1_2_DIR)/tree eco-handoff > $(RELEASE_1_2_DIR)/make.log 2>&1 \
	  || { tail -20 $(RELEASE_1_2_DIR)/make.log; exit 1; }

pin-lists: $(RELEASE_1_2_LEFS)
	$(foreach level,$(LEVELS),$(PYTHON) flow/pin_list.py $(RELEASE_1_2_HANDOFF)/$(level)/$(level).lef \
	  flow/pins/$(level).pins --release 1.2 && ) true

lef-compare: handoff $(RELEASE_1_2_LEFS)
	$(foreach level,$(LEVELS),$(PYTHON) flow/lef_compare.py $(RELEASE_1_2_HANDOFF)/$(level)/$(level).lef \
	  $(HANDOFF)/$(level)/$(level).lef && ) true
	@mkdir -p $(LEF_BAD) && sed '0,/^    PORT$$/{/^    PORT$$/{n;n;s/RECT  *\([0-9.]*\) /RECT 0.001 /}}' \
	  $(HANDOFF)/$(PART)/$(PART).lef > $(LEF_BAD)/pin.lef
	@if $(PYTHON) flow/lef_compare.py $(HANDOFF)/$(PART)/$(PART).lef $(LEF_BAD)/pin.lef > $(LEF_BAD)/pin.txt; then \
	  echo "lef_compare passed an abstract with one pin shape moved"; exit 1; fi
	@grep -m1 "DIFFERS pins" $(LEF_BAD)/pin.txt && echo "lef_compare rejects an abstract with one pin shape moved as it must"

# The netlist comparison must find the register behind a mutated gate and
# stop when the SMT solver is missing.
ECO_BAD := $(ECO_DIR)/selftest
ECO_DIFF_ARGS = --base $(call SYNTH_NETLIST,$(PART)) --routed $(BUILD)/$(PART)/final.v \
  --platform $(FLOW_HOME)/platforms/asap7 --changes $(ECO_BAD)/changes.toml --summary $(ECO_BAD)/summary.txt

.PHONY: eco-selftests
eco-selftests: route-part
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@sed '0,/ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /' $(call SYNTH_NETLIST,$(PART)) > $(ECO_BAD)/mutant.v
	@$(PYTHON) flow/eco_diff.py $(ECO_DIFF_ARGS) --patched $(ECO_BAD)/mutant.v > $(ECO_BAD)/mutant.log 2>&1 \
	  || { echo "eco_diff failed on the mutant:"; tail -3 $(ECO_BAD)/mutant.log; exit 1; }
	@grep -q "with a new next-state cone [1-9]" $(ECO_BAD)/summary.txt \
	  || { echo "eco_diff found no changed register behind the mutated gate"; head -2 $(ECO_BAD)/summary.txt; exit 1; }
	@echo "eco_diff finds the register behind a mutated gate: $$(head -1 $(ECO_BAD)/summary.txt)"
	@if ECO_SOLVER=$(abspath $(ECO_BAD))/absent/z3 $(PYTHON) flow/eco_diff.py $(ECO_DIFF_ARGS) \
	  --patched $(call SYNTH_NETLIST,$(PART)) > $(ECO_BAD)/no_solver.log 2>&1; then \
	  echo "eco_diff passed without its solver"; exit 1; fi
	@grep -m1 "cannot run" $(ECO_BAD)/no_solver.log || { echo "eco_diff failed for another reason:"; \
	  tail -3 $(ECO_BAD)/no_solver.log; exit 1; }
	@echo "eco_diff stops without its solver as it must"

# A run of the held bench that fails only on a listed miss is told apart from
# one with an unlisted failure. The reader is tried on a case list and pending
# rows of its own under tests/cases/: it must read the first case log as
# listed, reject the second, and reject a list naming no pending row. With
# the project's own list the first log is an unlisted failure.
BENCH_CASES := --misses tests/cases/bench_misses.txt --pending tests/cases/bench_pending

.PHONY: bench-misses-selftest
bench-misses-selftest:
	$(PYTHON) tools/run_bench.py --classify tests/cases/bench_listed.log $(BENCH_CASES); \
	  [ $$? -eq 2 ] || { echo "bench-misses-selftest: the listed case was not read as listed"; exit 1; }
	$(PYTHON) tools/run_bench.py --classify tests/cases/bench_unlisted.log $(BENCH_CASES); \
	  [ $$? -eq 1 ] || { echo "bench-misses-selftest: an unlisted failure was not rejected"; exit 1; }
	mkdir -p $(BUILD)/bench && sed 's/\tcase_clock_gate_count$$/\tno_such_row/' tests/cases/bench_misses.txt > $(BUILD)/bench/misses_bad.txt
	! cmp -s tests/cases/bench_misses.txt $(BUILD)/bench/misses_bad.txt
	! $(PYTHON) tools/run_bench.py --classify tests/cases/bench_listed.log --misses $(BUILD)/bench/misses_bad.txt \
	  --pending tests/cases/bench_pending
	$(PYTHON) tools/run_bench.py --classify tests/cases/bench_listed.log; \
	  [ $$? -eq 1 ] || { echo "bench-misses-selftest: the project's own list did not reject the case log"; exit 1; }
	@echo "bench-misses-selftest: the reader rejects an unlisted failure and an unknown row as it must"

# The promotion run's escape request check must fail when every edge it
# wants is one later, on a quick build of the bench.
EDGE_DIR := $(BUILD)/escape_edge

.PHONY: escape-edge-selftest
escape-edge-selftest:
	$(PYTHON) tools/run_bench.py --build $(EDGE_DIR) --only promotion --quick-build
	$(EDGE_DIR)/verilator/sim +test=promotion +escape_edge_offset=1 > $(EDGE_DIR)/offset.log 2>&1 || true
	! grep -q "^BENCH PASS" $(EDGE_DIR)/offset.log
	grep "^BENCH FAIL @[0-9]* core 0 class 0 spacing -1 packet 0: escape request at d+1, wanted d+2 " $(EDGE_DIR)/offset.log || \
	  { echo "escape-edge-selftest: no escape request failure with the edges one later, see $(EDGE_DIR)/offset.log"; exit 1; }
	@echo "escape-edge-selftest: the check fails with the edges one later and passes with its own"

# The bench's expected clock-gate count is generated from the table in the
# specification (section Clock gating); the committed include must agree
# with a fresh one.
GATES_DIR := $(BUILD)/clock_gates
GATES_INCLUDE := tb/clock_gates.svh
GATES_EXPECTED = $(shell sed -n 's/^localparam int CLOCK_GATES = \([0-9]*\);$$/\1/p' $(GATES_INCLUDE))

.PHONY: clock-gate-count clock-gate-count-selftest

clock-gate-count:
	$(PYTHON) tests/bench/clock_gate_count.py --out $(GATES_DIR)/clock_gates.svh
	@diff $(GATES_INCLUDE) $(GATES_DIR)/clock_gates.svh || \
	  { echo "clock-gate-count: $(GATES_INCLUDE) differs from the specification's table"; exit 1; }
	@echo "clock-gate-count: $(GATES_INCLUDE) agrees with the specification's table"

# The idle run must fail on the count on a copy of the RTL with a spare gate
# in the APB block, and on one whose configuration copy lost its gate. Both
# are quick builds. The generator must reject a table whose unit total does
# not add up.
define gates_variant
rm -rf $(GATES_DIR)/$(1) && mkdir -p $(GATES_DIR)/$(1) && cp -r rtl $(GATES_DIR)/$(1)/rtl
endef

define gates_expect_fail
$(PYTHON) tools/run_bench.py --rtl $(GATES_DIR)/$(1)/rtl --build $(GATES_DIR)/$(1) --only idle --quick-build \
  > $(GATES_DIR)/$(1)/run.txt 2>&1 && { echo "clock-gate-count-selftest: the idle run passed with $(2) gates"; exit 1; }; \
grep "^BENCH FAIL @[0-9]* $(2) clock gates carry the probe, expected $(GATES_EXPECTED)$$" $(GATES_DIR)/$(1)/verilator_test_idle.log || \
  { echo "clock-gate-count-selftest: no count failure with $(2) gates, see $(GATES_DIR)/$(1)"; exit 1; }
endef

clock-gate-count-selftest: clock-gate-count
	@test -n "$(GATES_EXPECTED)" || { echo "clock-gate-count-selftest: no count in $(GATES_INCLUDE)"; exit 1; }
	$(call gates_variant,more)
	sed -i '/^endmodule/i\  clock_gate u_spare_gate (.clk(pclk), .enable(test_enable), .test_enable(test_enable), .gated_clk());' \
	  $(GATES_DIR)/more/rtl/apb_regs.sv
	! cmp -s rtl/apb_regs.sv $(GATES_DIR)/more/rtl/apb_regs.sv
	$(call gates_expect_fail,more,$(shell echo $$(($(GATES_EXPECTED) + 1))))
	$(call gates_variant,fewer)
	sed -i '/clock_gate u_copy_gate (/,/);/c\  assign copy_clk = pclk;' $(GATES_DIR)/fewer/rtl/apb_regs.sv
	! cmp -s rtl/apb_regs.sv $(GATES_DIR)/fewer/rtl/apb_regs.sv
	$(call gates_expect_fail,fewer,$(shell echo $$(($(GATES_EXPECTED) - 1))))
	sed '/^   \* - unit total$$/,+2s/- $(GATES_EXPECTED)$$/- $(shell echo $$(($(GATES_EXPECTED) + 1)))/' doc/specification.rst \
	  > $(GATES_DIR)/bad_table.rst
	! cmp -s doc/specification.rst $(GATES_DIR)/bad_table.rst
	! $(PYTHON) tests/bench/clock_gate_count.py --spec $(GATES_DIR)/bad_table.rst --out $(GATES_DIR)/bad_table.svh
	@echo "clock-gate-count-selftest: the bench rejects one gate more and one fewer, the generator a wrong total, as they must"

# Partition port signatures over the bench runs, of this RTL against release
# 1.2's (the RTL of its commit with the ECO's patch applied), which must agree
# in every cycle. PORTS_BEFORE names another commit to compare with,
# PORTS_BEFORE_PATCH a patch of that commit applied on it or none, and PORTS_BEFORE_GATES
# its own count of clock gates where that differs from the specification's
# table (release 1.0 has 147), which the bench's probe must find there.
PORTS_DIR := $(BUILD)/ports
PORTS_BEFORE ?= 5c8e5dc
PORTS_BEFORE_PATCH ?= eco/rtl.patch
PORTS_BEFORE_GATES ?=

.PHONY: port-signature

port-signature:
	rm -rf $(PORTS_DIR)/before_tree && mkdir -p $(PORTS_DIR)/before_tree
	git archive $(PORTS_BEFORE) rtl designs $(PORTS_BEFORE_PATCH) | tar -x -C $(PORTS_DIR)/before_tree
	$(if $(PORTS_BEFORE_PATCH),patch -s -p1 -d $(PORTS_DIR)/before_tree < $(PORTS_DIR)/before_tree/$(PORTS_BEFORE_PATCH))
	$(PYTHON) tests/ports/run_signature.py --tree $(PORTS_DIR)/before_tree --out $(PORTS_DIR)/before \
	  $(if $(PORTS_BEFORE_GATES),--clock-gates $(PORTS_BEFORE_GATES)) > $(PORTS_DIR)/before.log 2>&1 & \
	  $(PYTHON) tests/ports/run_signature.py --tree . --out $(PORTS_DIR)/after > $(PORTS_DIR)/after.log 2>&1; after=$$?; \
	  wait $$!; before=$$?; tail -n 3 $(PORTS_DIR)/before.log $(PORTS_DIR)/after.log; \
	  [ $$before -eq 0 ] && [ $$after -eq 0 ] || { echo "port-signature: a run did not finish"; exit 1; }
	$(PYTHON) tests/ports/run_signature.py --compare $(PORTS_DIR)/before/signatures.json $(PORTS_DIR)/after/signatures.json \
	  > $(PORTS_DIR)/compare.txt; status=$$?; tail -1 $(PORTS_DIR)/compare.txt; exit $$status

model:
	$(MAKE) -C model

# ---------------------------------------------------------------------------
# Flat timing: the routed top with the routed partition's netlist and SPEF in
# each of its four places, one session per mode and corner. It reads the
# layout files as they stand and never rebuilds them. Negative slack is
# reported, not judged; a missing file or report section stops it.

FLAT_DIR := $(BUILD)/flat
FLAT_MODES := func shift mbist
FLAT_CORNERS := ss ff
FLAT_PNR = $(subst -threads $(PNR_THREADS),-threads $(TOOL_THREADS),$(PNR))
FLAT_COLUMNS := mode corner setup_wns setup_tns hold_wns hold_tns loop_setup loop_hold select_setup \
  select_hold part_hold_flat part_hold_alone

define flat_session
MODE=$(1) CORNER=$(2) FLAT_OUT=$(3) TOP_DIR=$(4) PART_DIR=$(5) $(FLAT_PNR) flow/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1
endef

.PHONY: flat-timing flat-timing-selftest

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt $(FLAT_DIR)/*.summary $(FLAT_DIR)/*.paths $(FLAT_DIR)/*.rpt
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  echo "flat timing: $$mode $$corner"; \
	  $(call flat_session,$${mode},$${corner},$(FLAT_DIR),$(BUILD)/$(TOP),$(BUILD)/$(PART)) \
	    || { tail -20 $(FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	@{ echo "flat timing of $(TOP) with $(PART), slack in ps"; echo; echo "$(FLAT_COLUMNS)"; \
	  for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    cat $(FLAT_DIR)/$${mode}_$$corner.summary || exit 1; done; done; \
	  echo; echo "worst paths: mode corner check slack start -> end"; \
	  for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    cat $(FLAT_DIR)/$${mode}_$$corner.paths || exit 1; done; done; } > $(FLAT_DIR)/summary.txt
	@cat $(FLAT_DIR)/summary.txt

# Must stop on a partition SPEF cut short after 2,000 nets
FLAT_BAD := $(FLAT_DIR)/bad_part
flat-timing-selftest:
	@mkdir -p $(FLAT_BAD)
	@cp $(BUILD)/$(PART)/final.v $(BUILD)/$(PART)/final.metrics $(FLAT_BAD)/
	@awk '/^\*D_NET/ { nets++ } nets > 2000 { exit } { print }' $(BUILD)/$(PART)/final.spef > $(FLAT_BAD)/final.spef
	@if $(call flat_session,func,ss,$(FLAT_BAD),$(BUILD)/$(TOP),$(FLAT_BAD)); then \
	  echo "flat timing passed a partition SPEF cut short"; exit 1; fi
	@grep 'flat_timing:' $(FLAT_BAD)/func_ss.log
	@echo "flat timing rejects a partition SPEF cut short as it must"
