# Germander-PA build

LEVEL ?= pa_slice
THREADS ?= 4
LEVELS := pa_slice pa_reorder germander_pa
PARTITIONS := pa_slice pa_reorder
BUILD := build
STAGE := python3 flow/stage.py run
export THREADS
.DEFAULT_GOAL := handoff

.PHONY: synth floorplan pdn place cts route eco final abstract ci-flow model bench
.PHONY: $(foreach stage,synth floorplan pdn place cts route eco final,$(addprefix $(stage)-,$(LEVELS))) $(addprefix abstract-,$(LEVELS))
.SECONDEXPANSION:

synth: synth-$(LEVEL)
floorplan: floorplan-$(LEVEL)
pdn: pdn-$(LEVEL)
place: place-$(LEVEL)
cts: cts-$(LEVEL)
route: route-$(LEVEL)
eco: eco-$(LEVEL)
final: final-$(LEVEL)
abstract: abstract-$(LEVEL)

# Collect the inputs that every OpenROAD stage of a level reads
flow_inputs = flow/common.tcl constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
stage_env = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS)
openroad_run = openroad -exit -no_init -threads $(THREADS) -log $(BUILD)/$(1)/$(2).log flow/$(3).tcl

# Pick the grid script, one for the partitions and one for the top
pdn_script = $(if $(filter $(1),$(PARTITIONS)),pdn_partition,pdn_top)

# Synthesize
rtl_files = $(shell python3 flow/stage.py rtl $(1))

$(addprefix synth-,$(LEVELS)): synth-%:
	@mkdir -p $(BUILD)/$*
	@$(STAGE) $(BUILD)/$*/synth.stamp \
	  --inputs flow/synth.tcl $(call rtl_files,$*) \
	  --outputs $(BUILD)/$*/synth.v $(BUILD)/$*/synth_stat.txt \
	  --settings LEVEL=$* \
	  -- $(call stage_env,$*) RTL_FILES="$(call rtl_files,$*)" \
	  yosys -q -l $(BUILD)/$*/synth.log -c flow/synth.tcl

# Give the top its partitions' views
# The top is placed, given its clock tree and routed against views written from the routed partitions
# before their repair after routing (route_views), and its repair after routing and everything after
# it read the views of the partitions' final databases (views). The repair after routing adds hold
# cells inside a partition and keeps its pins and its clock tree, so the early views already hold the
# pins, the obstructions and the clock latency that the top is built against, and the top need not
# wait for the partitions' repair, which reroutes the whole partition (two to four hours). Views
# written from the partitions' clock-tree stage differed from the routed ones in their implant-layer
# obstructions, and their clock latency by some tens of picoseconds, so the early views are the routed
# ones.
views = $(if $(filter germander_pa,$(1)),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef $(foreach corner,slow fast,$(BUILD)/$(part)/views/$(part)_$(corner).lib $(BUILD)/$(part)/views/$(part)_latency_$(corner).txt)))
top_needs = $(if $(filter germander_pa,$(1)),$(addprefix abstract-,$(PARTITIONS)))
early_views = $(if $(filter germander_pa,$(1)),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/route_views/$(part).lef $(foreach corner,slow fast,$(BUILD)/$(part)/route_views/$(part)_$(corner).lib $(BUILD)/$(part)/route_views/$(part)_latency_$(corner).txt)))
early_needs = $(if $(filter germander_pa,$(1)),$(addprefix route-abstract-,$(PARTITIONS)))
early_env = $(call stage_env,$(1))$(if $(filter germander_pa,$(1)), VIEWS=route_views)

# Write a partition's early views from its routed database, one corner a session
route_view_runs = $(foreach corner,slow fast,$(call stage_env,$(1)) ABSTRACT_SOURCE=route VIEWS=route_views CORNERS=$(corner) $(call openroad_run,$(1),route_abstract_$(corner),abstract) &&) true
.PHONY: $(addprefix route-abstract-,$(PARTITIONS))
$(addprefix route-abstract-,$(PARTITIONS)): route-abstract-%: route-%
	@$(STAGE) $(BUILD)/$*/route_abstract.stamp \
	  --inputs $(call flow_inputs,$*) flow/abstract.tcl $(BUILD)/$*/5_route.odb \
	  --outputs $(BUILD)/$*/route_views/$*.lef $(foreach corner,slow fast,$(BUILD)/$*/route_views/$*_$(corner).lib $(BUILD)/$*/route_views/$*_latency_$(corner).txt) \
	  --settings LEVEL=$* ABSTRACT_SOURCE=route \
	  -- sh -c '$(call route_view_runs,$*)'

# Floorplan and swap in scan flops
$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-% $$(call early_needs,$$*)
	@$(STAGE) $(BUILD)/$*/floorplan.stamp \
	  --inputs $(call flow_inputs,$*) flow/floorplan_$*.tcl flow/scan_replace.tcl \
	    $(BUILD)/$*/synth.v $(call early_views,$*) \
	  --outputs $(BUILD)/$*/1_floorplan.odb \
	  --settings LEVEL=$* \
	  -- $(call early_env,$*) $(call openroad_run,$*,floorplan,floorplan_$*)

# Build the power grid
$(addprefix pdn-,$(LEVELS)): pdn-%: floorplan-%
	@$(STAGE) $(BUILD)/$*/pdn.stamp \
	  --inputs $(call flow_inputs,$*) flow/$(call pdn_script,$*).tcl $(BUILD)/$*/1_floorplan.odb $(call early_views,$*) \
	  --outputs $(BUILD)/$*/2_pdn.odb \
	  --settings LEVEL=$* \
	  -- $(call early_env,$*) $(call openroad_run,$*,pdn,$(call pdn_script,$*))

# Place globally and stitch the scan chains
$(addprefix place-,$(LEVELS)): place-%: pdn-%
	@$(STAGE) $(BUILD)/$*/place.stamp \
	  --inputs $(call flow_inputs,$*) flow/place.tcl flow/scan_stitch.tcl $(BUILD)/$*/2_pdn.odb $(call early_views,$*) \
	  --outputs $(BUILD)/$*/3_place.odb $(BUILD)/$*/scan_chains.txt \
	  --settings LEVEL=$* \
	  -- $(call early_env,$*) $(call openroad_run,$*,place,place)

# Build the clock tree, then repair timing against it in a session of its own
# The top then edits its leaves and buffers its long wires, repairs setup again with margin for its
# routes, and hold in shift, each in a session of its own: a session reads one mode's constraints,
# and the port budgets' reference register is chosen when they are read, so the repair reads them
# afresh on the finished tree.
top_cts_scripts = $(if $(filter germander_pa,$(1)),flow/cts_partitions.tcl flow/cts_top.tcl flow/cts_top_repair.tcl flow/cts_shift.tcl)
top_cts_runs = $(if $(filter germander_pa,$(1)), && $(call early_env,$(1)) $(call openroad_run,$(1),cts_top,cts_top) && $(call early_env,$(1)) $(call openroad_run,$(1),cts_top_repair,cts_top_repair) && $(call early_env,$(1)) $(call openroad_run,$(1),cts_shift,cts_shift))
$(addprefix cts-,$(LEVELS)): cts-%: place-%
	@$(STAGE) $(BUILD)/$*/cts.stamp \
	  --inputs $(call flow_inputs,$*) flow/cts.tcl flow/cts_repair.tcl $(call top_cts_scripts,$*) $(BUILD)/$*/3_place.odb $(call early_views,$*) \
	  --outputs $(BUILD)/$*/4_cts.odb \
	  --settings LEVEL=$* \
	  -- sh -c '$(call early_env,$*) $(call openroad_run,$*,cts,cts) && $(call early_env,$*) $(call openroad_run,$*,cts_repair,cts_repair)$(call top_cts_runs,$*)'

# Route globally and in detail, then fill the rows
$(addprefix route-,$(LEVELS)): route-%: cts-%
	@$(STAGE) $(BUILD)/$*/route.stamp \
	  --inputs $(call flow_inputs,$*) flow/route.tcl $(BUILD)/$*/4_cts.odb $(call early_views,$*) \
	  --outputs $(BUILD)/$*/5_route.odb \
	  --settings LEVEL=$* \
	  -- $(call early_env,$*) $(call openroad_run,$*,route,route)

# Repair the last timing misses on the extracted routed database
# A partition's repair routes the whole partition afresh (ECO_ROUTE=whole): the router's first three
# passes visit every window however few nets changed, so rerouting only the changed nets saved no
# time, and it stopped on pins without access point (DRT-1231) on both partitions. The top routes
# its changed nets first, and the whole top only where that fails.
eco_route = $(if $(filter germander_pa,$(1)),changed,whole)
# The base reorder is repaired against its revision's descriptor budget (flow/eco.tcl).
eco_sdc = $(if $(filter pa_reorder,$(1)),constraints/$(1)_eco_func.sdc)
# The top's ECO reads the routed partitions' views, in place of the clock-tree-stage views that it
# was routed against. After its repair the top sizes the drivers whose routes take a load pin over
# the slew limit and repairs hold on the paths that the partitions launch (flow/eco_slew.tcl): the repair's database is kept as 6_eco_repair.odb, and the
# slew step writes 6_eco.odb from it and routes the nets of the cells that it added or resized.
eco_slew_script = $(if $(filter germander_pa,$(1)),flow/eco_slew.tcl)
eco_slew_run = $(if $(filter germander_pa,$(1)),&& mv $(3)/6_eco.odb $(3)/6_eco_repair.odb && $(2) SLEW_INPUT=$(3)/6_eco_repair.odb SLEW_OUTPUT=$(3)/6_eco.odb openroad -exit -no_init -threads $(THREADS) -log $(3)/eco_slew.log flow/eco_slew.tcl)
$(addprefix eco-,$(LEVELS)): eco-%: route-% $$(call top_needs,$$*)
	@$(STAGE) $(BUILD)/$*/eco.stamp \
	  --inputs $(call flow_inputs,$*) $(call eco_sdc,$*) flow/eco.tcl $(call eco_slew_script,$*) $(BUILD)/$*/5_route.odb $(call views,$*) \
	  --outputs $(BUILD)/$*/6_eco.odb \
	  --settings LEVEL=$* ECO_ROUTE=$(call eco_route,$*) \
	  -- sh -c '$(call stage_env,$*) ECO_ROUTE=$(call eco_route,$*) $(call openroad_run,$*,eco,eco) $(call eco_slew_run,$*,$(call stage_env,$*),$(BUILD)/$*)'

# Write the final database, netlist, parasitics and GDS
final_outputs = $(addprefix $(BUILD)/$(1)/final.,odb def v spef gds)
partition_gds = $(if $(filter germander_pa,$(1)),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.gds))

# The last setup misses that the repair's reroute leaves are recovered first by threshold swaps alone
# (flow/eco_trim.tcl), which route nothing again. The slice then takes the delay cells on its return
# and reset inputs to SLVT where its hold allows (flow/eco_input_cells.tcl), for the setup that those
# inputs lose behind the top's port buffers and wires, which the slice alone does not see.
input_cells_script = $(if $(filter pa_slice,$(1)),flow/eco_input_cells.tcl)
input_cells_run = $(if $(filter pa_slice,$(1)),$(2) openroad -exit -no_init -threads $(THREADS) -log $(3)/eco_input_cells.log flow/eco_input_cells.tcl &&)
$(addprefix final-,$(LEVELS)): final-%: eco-%
	@$(STAGE) $(BUILD)/$*/final.stamp \
	  --inputs $(call flow_inputs,$*) $(call eco_sdc,$*) flow/eco_trim.tcl $(call input_cells_script,$*) flow/final.tcl flow/stream.sh $(BUILD)/$*/6_eco.odb $(call views,$*) $(call partition_gds,$*) \
	  --outputs $(BUILD)/$*/6_1_trim.odb $(call final_outputs,$*) \
	  --settings LEVEL=$* \
	  -- sh -c '$(call stage_env,$*) $(call openroad_run,$*,eco_trim,eco_trim) && $(call input_cells_run,$*,$(call stage_env,$*),$(BUILD)/$*) $(call stage_env,$*) $(call openroad_run,$*,final,final) && $(call stage_env,$*) flow/stream.sh'

# Write each level's views from its routed database, one corner a session
# The top reads the partitions' views; the top's own views are for chip integration.
view_corners := slow typical fast
view_runs = $(foreach corner,$(view_corners),$(call stage_env,$(1)) CORNERS=$(corner) $(call openroad_run,$(1),abstract_$(corner),abstract) &&) true

$(addprefix abstract-,$(LEVELS)): abstract-%: final-%
	@$(STAGE) $(BUILD)/$*/abstract.stamp \
	  --inputs $(call flow_inputs,$*) flow/abstract.tcl $(BUILD)/$*/final.odb $(BUILD)/$*/final.spef \
	  --outputs $(BUILD)/$*/views/$*.lef $(foreach corner,$(view_corners),$(BUILD)/$*/views/$*_$(corner).lib $(BUILD)/$*/views/$*_latency_$(corner).txt) \
	  --settings LEVEL=$* \
	  -- sh -c '$(call view_runs,$*)'

# Build the late change's revision of every level on its base's final database
# The revision has port budgets of its own (constraints/<level>_eco_<mode>.sdc) and is built in
# $(REVISION_BUILD)/<level>, so that the top finds its partitions' revision views beside it. The
# top first moves the cluster 3 return link to the east edge. The clock tree, the partition pins and
# the memories keep their places, and the base's own results are read, never written.
REVISION_BUILD := $(BUILD)/revision
revision_inputs = flow/common.tcl constraints/$(1)_eco_func.sdc constraints/$(1)_eco_shift.sdc
revision_env = env LEVEL=$(1) BUILD_DIR=$(REVISION_BUILD)/$(1) THREADS=$(THREADS) REVISION=eco
revision_views = $(if $(filter germander_pa,$(1)),$(foreach part,$(PARTITIONS),$(REVISION_BUILD)/$(part)/views/$(part).lef $(foreach corner,slow fast,$(REVISION_BUILD)/$(part)/views/$(part)_$(corner).lib $(REVISION_BUILD)/$(part)/views/$(part)_latency_$(corner).txt)))
revision_needs = $(if $(filter germander_pa,$(1)),$(addprefix revision-abstract-,$(PARTITIONS)))
# The slice first moves the base's hold buffer off the beat gate's enable (flow/eco_gate_enable.tcl),
# and the top sizes the drivers over the slew limit after its repair, as its base does.
revision_pins = $(if $(filter germander_pa,$(1)),flow/eco_return_pins.tcl flow/eco_slew.tcl)$(if $(filter pa_slice,$(1)),flow/eco_gate_enable.tcl)
revision_input = $(if $(filter germander_pa,$(1)),$(REVISION_BUILD)/$(1)/5_route.odb,$(if $(filter pa_slice,$(1)),$(REVISION_BUILD)/$(1)/5_3_gate.odb,$(BUILD)/$(1)/final.odb))
revision_pin_run = $(if $(filter germander_pa,$(1)),$(call revision_env,$(1)) ECO_BASE=$(BUILD)/$(1)/final.odb openroad -exit -no_init -threads $(THREADS) -log $(REVISION_BUILD)/$(1)/eco_return_pins.log flow/eco_return_pins.tcl &&)$(if $(filter pa_slice,$(1)),$(call revision_env,$(1)) ECO_BASE=$(BUILD)/$(1)/final.odb GATE_SPEF=$(BUILD)/$(1)/final.spef openroad -exit -no_init -threads $(THREADS) -log $(REVISION_BUILD)/$(1)/eco_gate_enable.log flow/eco_gate_enable.tcl &&)
revision_gds = $(if $(filter germander_pa,$(1)),$(foreach part,$(PARTITIONS),$(REVISION_BUILD)/$(part)/final.gds))

.PHONY: revision $(addprefix revision-,$(LEVELS)) $(addprefix revision-final-,$(LEVELS)) $(addprefix revision-abstract-,$(LEVELS))

revision: revision-final-germander_pa

$(addprefix revision-,$(LEVELS)): revision-%: final-% $$(call revision_needs,$$*)
	@mkdir -p $(REVISION_BUILD)/$*
	@$(STAGE) $(REVISION_BUILD)/$*/eco.stamp \
	  --inputs $(call revision_inputs,$*) flow/eco.tcl $(call revision_pins,$*) $(BUILD)/$*/final.odb $(if $(filter pa_slice,$*),$(BUILD)/$*/final.spef) $(call revision_views,$*) \
	  --outputs $(REVISION_BUILD)/$*/6_eco.odb \
	  --settings LEVEL=$* REVISION=eco ECO_ROUTE=$(call eco_route,$*) \
	  -- sh -c '$(call revision_pin_run,$*) $(call revision_env,$*) ECO_ROUTE=$(call eco_route,$*) ECO_INPUT=$(call revision_input,$*) openroad -exit -no_init -threads $(THREADS) -log $(REVISION_BUILD)/$*/eco.log flow/eco.tcl $(call eco_slew_run,$*,$(call revision_env,$*),$(REVISION_BUILD)/$*)'

$(addprefix revision-final-,$(LEVELS)): revision-final-%: revision-%
	@$(STAGE) $(REVISION_BUILD)/$*/final.stamp \
	  --inputs $(call revision_inputs,$*) flow/eco_trim.tcl $(call input_cells_script,$*) flow/final.tcl flow/stream.sh $(REVISION_BUILD)/$*/6_eco.odb $(call revision_views,$*) $(call revision_gds,$*) \
	  --outputs $(REVISION_BUILD)/$*/6_1_trim.odb $(addprefix $(REVISION_BUILD)/$*/final.,odb def v spef gds) \
	  --settings LEVEL=$* REVISION=eco \
	  -- sh -c '$(call revision_env,$*) openroad -exit -no_init -threads $(THREADS) -log $(REVISION_BUILD)/$*/eco_trim.log flow/eco_trim.tcl && $(call input_cells_run,$*,$(call revision_env,$*),$(REVISION_BUILD)/$*) $(call revision_env,$*) openroad -exit -no_init -threads $(THREADS) -log $(REVISION_BUILD)/$*/final.log flow/final.tcl && $(call revision_env,$*) flow/stream.sh'

revision_view_runs = $(foreach corner,$(view_corners),$(call revision_env,$(1)) CORNERS=$(corner) openroad -exit -no_init -threads $(THREADS) -log $(REVISION_BUILD)/$(1)/abstract_$(corner).log flow/abstract.tcl &&) true

$(addprefix revision-abstract-,$(LEVELS)): revision-abstract-%: revision-final-%
	@$(STAGE) $(REVISION_BUILD)/$*/abstract.stamp \
	  --inputs $(call revision_inputs,$*) flow/abstract.tcl $(REVISION_BUILD)/$*/final.odb $(REVISION_BUILD)/$*/final.spef \
	  --outputs $(REVISION_BUILD)/$*/views/$*.lef $(foreach corner,$(view_corners),$(REVISION_BUILD)/$*/views/$*_$(corner).lib $(REVISION_BUILD)/$*/views/$*_latency_$(corner).txt) \
	  --settings LEVEL=$* REVISION=eco \
	  -- sh -c '$(call revision_view_runs,$*)'

# Build both revisions' hand-off views of every level
# GDS, netlist and SPEF come from the final stage, LEF and Liberty for each corner from the abstract
# stage, and the pin order from flow/pin_order.tcl. The SDC of each mode stands in constraints/, and
# the partition budgets in the constraints document.
.PHONY: handoff $(addprefix pins-,$(LEVELS)) $(addprefix revision-pins-,$(LEVELS))

handoff: $(addprefix pins-,$(LEVELS)) $(addprefix revision-pins-,$(LEVELS))

$(addprefix pins-,$(LEVELS)): pins-%: abstract-%
	@$(STAGE) $(BUILD)/$*/pins.stamp \
	  --inputs flow/pin_order.tcl $(BUILD)/$*/final.odb \
	  --outputs $(BUILD)/$*/pins.csv \
	  --settings LEVEL=$* \
	  -- env LEVEL=$* BUILD_DIR=$(BUILD)/$* PIN_ORDER=$(BUILD)/$*/pins.csv openroad -exit -no_init flow/pin_order.tcl

$(addprefix revision-pins-,$(LEVELS)): revision-pins-%: revision-abstract-%
	@$(STAGE) $(REVISION_BUILD)/$*/pins.stamp \
	  --inputs flow/pin_order.tcl $(REVISION_BUILD)/$*/final.odb \
	  --outputs $(REVISION_BUILD)/$*/pins.csv \
	  --settings LEVEL=$* REVISION=eco \
	  -- env LEVEL=$* BUILD_DIR=$(REVISION_BUILD)/$* REVISION=eco PIN_ORDER=$(REVISION_BUILD)/$*/pins.csv openroad -exit -no_init flow/pin_order.tcl

# Run the slice through global placement, then its floorplan checks
check_floorplan := $(firstword $(wildcard flow/check_floorplan.*))
check_command = $(if $(filter %.py,$(1)),python3 $(1),$(if $(filter %.tcl,$(1)),openroad -exit -no_init -threads $(THREADS) $(1),sh $(1)))

ci-flow: place-pa_slice
	@test -n "$(check_floorplan)" || { echo "ci-flow: flow/check_floorplan.* is missing"; exit 1; }
	$(call stage_env,pa_slice) $(call check_command,$(check_floorplan))
	$(call stage_env,pa_slice) CHECK_FAULTS=1 $(call check_command,$(check_floorplan))

# Check the protocol models
-include model/model.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model: model/model.mk is missing"
	@exit 1
endif

# Run the top-level bench through the sign-off tool
bench:
	signoff run signoff/germander_pa.toml --only bench

# Continuous integration: function checks, the slice through placement, early constraint checks
CI_OUT := $(BUILD)/ci
function_checks := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))

ci:
	$(MAKE) -j 6 THREADS=4 ci-function-pa_slice ci-function-pa_reorder ci-function-germander_pa ci-flow synth-pa_reorder synth-germander_pa
	$(MAKE) THREADS=4 ci-early

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --only $(function_checks) -j 3 --out $(CI_OUT)/$*_function

early_input = $(if $(filter pa_slice,$(1)),$(BUILD)/$(1)/3_place.odb,$(BUILD)/$(1)/synth.v)

ci-early: $(addprefix ci-early-,$(LEVELS))

$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --early $(call early_input,$*) -j $(THREADS) --out $(CI_OUT)/$*_early

# Sign off every level from a clean checkout, then run the project's own checks
# A level that misses still lets the others and the checks run; the target fails at the end.
SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: signoff $(addprefix signoff-,$(LEVELS)) checks checks-revision checks-faults

signoff:
	@status=0; \
	for target in signoff-pa_slice signoff-pa_reorder signoff-germander_pa checks \
	    signoff-revision-pa_slice signoff-revision-pa_reorder signoff-revision-germander_pa \
	    checks-revision; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

$(addprefix signoff-,$(PARTITIONS)): signoff-%: abstract-%
	signoff run signoff/$*.toml -j $(THREADS)

signoff-germander_pa: final-germander_pa
	signoff run signoff/germander_pa.toml -j $(THREADS)

# Sign off the late change's revision, whose top reads its partitions' revision reports
.PHONY: $(addprefix signoff-revision-,$(LEVELS))
$(addprefix signoff-revision-,$(PARTITIONS)): signoff-revision-%: revision-abstract-%
	signoff run signoff/$*_eco.toml -j $(THREADS)

signoff-revision-germander_pa: revision-final-germander_pa
	signoff run signoff/germander_pa_eco.toml -j $(THREADS)

# Run the project's own checks on every level's final netlist, parasitics and database
flat_checks := flat_timing clock_skew
layout_checks := slvt_share utilization channels port_buffers
simulation_checks := scan_shift four_state
check_corners := slow fast

checks:
	@status=0; \
	for corner in $(check_corners); do \
	  for check in $(flat_checks); do \
	    CORNER=$$corner sta -threads $(THREADS) -no_init -exit checks/$$check.tcl || status=1; \
	  done; \
	done; \
	for check in $(layout_checks); do \
	  openroad -threads $(THREADS) -no_init -exit checks/$$check.tcl || status=1; \
	done; \
	for check in $(simulation_checks); do \
	  checks/$$check.sh || status=1; \
	done; \
	exit $$status

# Time the late change's revision across its hierarchy, and check that it keeps its base's macros
revision_checks := frozen_macros
revision_check_env = BUILD=$(REVISION_BUILD) CHECKS_OUT=$(BUILD)/checks/revision GERMANDER_PA_SDC=constraints/germander_pa_eco_func.sdc

checks-revision:
	@status=0; \
	for corner in $(check_corners); do \
	  for check in $(flat_checks); do \
	    $(revision_check_env) CORNER=$$corner sta -threads $(THREADS) -no_init -exit checks/$$check.tcl || status=1; \
	  done; \
	done; \
	for check in $(revision_checks); do \
	  openroad -threads $(THREADS) -no_init -exit checks/$$check.tcl || status=1; \
	done; \
	exit $$status

# Show that every own check fails on a spoiled input
checks-faults:
	@status=0; \
	for check in $(flat_checks); do \
	  FAULT=1 CORNER=slow sta -threads $(THREADS) -no_init -exit checks/$$check.tcl; \
	  test $$? -eq 1 || { echo "checks-faults: $$check passed a spoiled input"; status=1; }; \
	done; \
	for check in $(layout_checks) $(revision_checks); do \
	  FAULT=1 openroad -threads $(THREADS) -no_init -exit checks/$$check.tcl; \
	  test $$? -eq 1 || { echo "checks-faults: $$check passed a spoiled input"; status=1; }; \
	done; \
	for check in $(simulation_checks); do \
	  FAULT=1 checks/$$check.sh; \
	  test $$? -eq 1 || { echo "checks-faults: $$check passed a spoiled input"; status=1; }; \
	done; \
	exit $$status
