# Germander-PA build

LEVEL ?= pa_slice
THREADS ?= 4
LEVELS := pa_slice pa_reorder germander_pa
PARTITIONS := pa_slice pa_reorder
BUILD := build
STAGE := python3 flow/stage.py run
export THREADS

.PHONY: synth floorplan pdn place abstract ci-flow model bench
.PHONY: $(foreach stage,synth floorplan pdn place,$(addprefix $(stage)-,$(LEVELS))) $(addprefix abstract-,$(PARTITIONS))
.SECONDEXPANSION:

synth: synth-$(LEVEL)
floorplan: floorplan-$(LEVEL)
pdn: pdn-$(LEVEL)
place: place-$(LEVEL)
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
views = $(if $(filter germander_pa,$(1)),$(foreach part,$(PARTITIONS),$(wildcard $(BUILD)/$(part)/views/*.lef $(BUILD)/$(part)/views/*.lib)))
top_needs = $(if $(filter germander_pa,$(1)),$(addprefix abstract-,$(PARTITIONS)))

# Floorplan and swap in scan flops
$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-% $$(call top_needs,$$*)
	@$(STAGE) $(BUILD)/$*/floorplan.stamp \
	  --inputs $(call flow_inputs,$*) $(wildcard flow/floorplan_*.tcl) flow/scan_replace.tcl \
	    $(BUILD)/$*/synth.v $(call views,$*) \
	  --outputs $(BUILD)/$*/1_floorplan.odb \
	  --settings LEVEL=$* \
	  -- $(call stage_env,$*) $(call openroad_run,$*,floorplan,floorplan_$*)

# Build the power grid
$(addprefix pdn-,$(LEVELS)): pdn-%: floorplan-%
	@$(STAGE) $(BUILD)/$*/pdn.stamp \
	  --inputs $(call flow_inputs,$*) $(wildcard flow/pdn*.tcl) $(BUILD)/$*/1_floorplan.odb $(call views,$*) \
	  --outputs $(BUILD)/$*/2_pdn.odb \
	  --settings LEVEL=$* \
	  -- $(call stage_env,$*) $(call openroad_run,$*,pdn,$(call pdn_script,$*))

# Place globally and stitch the scan chains
$(addprefix place-,$(LEVELS)): place-%: pdn-%
	@$(STAGE) $(BUILD)/$*/place.stamp \
	  --inputs $(call flow_inputs,$*) flow/place.tcl flow/scan_stitch.tcl $(BUILD)/$*/2_pdn.odb $(call views,$*) \
	  --outputs $(BUILD)/$*/3_place.odb $(BUILD)/$*/scan_chains.txt \
	  --settings LEVEL=$* \
	  -- $(call stage_env,$*) $(call openroad_run,$*,place,place)

# Write the partition views for the top, one corner a session
view_corners := slow fast
view_runs = $(foreach corner,$(view_corners),$(call stage_env,$(1)) CORNERS=$(corner) $(call openroad_run,$(1),abstract_$(corner),abstract) &&) true

$(addprefix abstract-,$(PARTITIONS)): abstract-%: place-%
	@$(STAGE) $(BUILD)/$*/abstract.stamp \
	  --inputs $(call flow_inputs,$*) flow/abstract.tcl $(BUILD)/$*/3_place.odb \
	  --outputs $(BUILD)/$*/views/$*.lef $(foreach corner,$(view_corners),$(BUILD)/$*/views/$*_$(corner).lib) \
	  --settings LEVEL=$* \
	  -- sh -c '$(call view_runs,$*)'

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
