DESIGN := hekate_iecc
THREADS ?= 4
BUILD := build
CHECK_QUEUE_DEPTH ?=
TRIAL_DEPTHS := 4 8 16
SEED ?= 1
EQUIVALENCE_BUDGET ?= 3600

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SUFFIXES:

empty :=
space := $(empty) $(empty)
comma := ,

# design description
design_field = $(shell jq -r '.$(1) // empty | if type == "array" then .[] elif type == "object" then to_entries[] | "\(.key)=\(.value)" else . end' design.json)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)
PERIOD_NS := $(call design_field,clocks[0].period_ns)
BENCH_TOP := $(call design_field,bench.top)
BENCH_FILES := $(call design_field,bench.files)
BENCH_INCLUDES := $(call design_field,bench.inc)
BENCH_DEFINES := $(call design_field,bench.defines)
BENCH_TIMESCALE := $(call design_field,bench.timescale)
SIM_MODELS := $(wildcard sim/*.sv)

# platform
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS ?= LVT
MACROS := fakeram_256x128 fakeram7_64x28 fakeram7_64x256

corner_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIB_FILES := $(strip $(call corner_libs,SS,$(THRESHOLDS)))

# repair may swap any flavour of the platform into the layout
EQUIVALENCE_LIB_FILES := $(strip $(call corner_libs,SS,LVT SLVT RVT))
MACRO_LIB_FILES := $(MACROS:%=$(LIB_DIR)/%.lib)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
  $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# DFFHQx4 has no scan twin, the negative-edge flops and latches are not wanted,
# and the x1p/xp cells are barred as in the platform to ease congestion
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# constraints
SDC_FILE ?= constraints/func.sdc
SDC_SHIFT_FILE ?= constraints/shift.sdc
SDC_DIR := /opt/signoff
SDC_SOURCES = $(wildcard constraints/*.sdc)

export DESIGN_NAME := $(DESIGN)
export THREADS PLATFORM_DIR LIB_FILES MACRO_LIB_FILES LEF_FILES DONT_USE_CELLS SDC_FILE SDC_SHIFT_FILE SDC_DIR

# build folders, one set for each check-queue depth other than the RTL's own
variant := $(if $(CHECK_QUEUE_DEPTH),/depth$(CHECK_QUEUE_DEPTH))
SYNTH_DIR := $(BUILD)/synth$(variant)
FLOW_DIR := $(BUILD)/flow$(variant)
EQUIVALENCE_DIR := $(BUILD)/equivalence$(variant)
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

include tools/flow.mk

.PHONY: all synth trial floorplan place equivalence equivalence-synth model bench bench-depths picture \
  cts route final gds signoff clean no-stages FORCE

all: place equivalence picture

# content signatures
# a .sig file lists the sha256 sums of a step's inputs and the settings that shape
# its result; it is rewritten only when that text changes, so steps follow content
define write_signature
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && printf '%s\n' $(3); } > $(1).new || { rm -f $(1).new; exit 1; }
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# a copy of the RTL with another default of the check-queue depth, which serves
# the bench too, since the bench may not override parameters
define copy_rtl
rm -rf $(2) && mkdir -p $(2) && cp $(RTL_FILES) $(2)/ && \
  sed -i -E "s/\<(CHECK_QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$(1)/" $(2)/* && \
  { grep -Eq "\<CHECK_QUEUE_DEPTH[[:space:]]*=[[:space:]]*$(1)\>" $(2)/* \
    || { echo "no default of CHECK_QUEUE_DEPTH found in the RTL"; exit 1; }; }
endef

synth_rtl = $(if $(CHECK_QUEUE_DEPTH),$(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES))),$(RTL_FILES))

# synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sig: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call write_signature,$@,$(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))) tools/synth.tcl tools/flow.mk $(SDC_SOURCES),\
	  "depth $(CHECK_QUEUE_DEPTH)" "defines $(RTL_DEFINES)" "thresholds $(THRESHOLDS)" "dont_use $(DONT_USE_CELLS)" "sdc $(SDC_FILE)" "$(SYNTHESIS_VERSION)")

$(NETLIST): $(SYNTH_DIR)/inputs.sig
	@echo "== synthesis$(if $(CHECK_QUEUE_DEPTH), at check-queue depth $(CHECK_QUEUE_DEPTH))"
	$(if $(CHECK_QUEUE_DEPTH),$(call copy_rtl,$(CHECK_QUEUE_DEPTH),$(SYNTH_DIR)/rtl))
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(synth_rtl),$(RTL_INCLUDES),$(or $(CHECK_QUEUE_DEPTH),default))
	@cat $(SYNTH_DIR)/summary.txt

# trial synthesis at every accepted depth
trial:
	@for depth in $(TRIAL_DEPTHS); do $(MAKE) --no-print-directory synth CHECK_QUEUE_DEPTH=$$depth || exit 1; done
	@for depth in $(TRIAL_DEPTHS); do tr '\n' ' ' < $(BUILD)/synth/depth$$depth/summary.txt; echo; done

# layout stages
# the stage list and each stage's script come from flow/settings.tcl
stage_table := $(shell awk '/^set flow_stages \{/ {inside = 1; next} inside && /^\}/ {exit} inside && NF == 2 {print $$1 ":" $$2}' flow/settings.tcl 2>/dev/null)
STAGES := $(foreach entry,$(stage_table),$(firstword $(subst :, ,$(entry))))
stage_script = flow/$(lastword $(subst :, ,$(filter $(1):%,$(stage_table))))
stage_name = $(subst $(space),_,$(wordlist 2,9,$(subst _, ,$(1))))
FLOORPLAN_STAGES := $(foreach stage,$(STAGES),$(if $(filter floorplan macros taps pdn scan_swap,$(call stage_name,$(stage))),$(stage)))
LAST_FLOORPLAN_STAGE := $(lastword $(FLOORPLAN_STAGES))
LAST_STAGE := $(lastword $(STAGES))
stage_named = $(firstword $(foreach stage,$(STAGES),$(if $(filter $(1),$(call stage_name,$(stage))),$(stage))))
PLACE_STAGE := $(call stage_named,place)
CTS_STAGE := $(call stage_named,cts)
ROUTE_STAGE := $(call stage_named,route)
FINISH_STAGE := $(call stage_named,finish)
FLOW_SHARED = $(filter-out $(foreach stage,$(STAGES),$(call stage_script,$(stage))) flow/picture.tcl,$(wildcard flow/*.tcl))

# the first stage reads the netlist, every later one the database before it
define stage_rules
$(FLOW_DIR)/$(1).sig: FORCE $(if $(2),$(FLOW_DIR)/$(2).odb,$(NETLIST))
	$$(call write_signature,$$@,$(if $(2),$(FLOW_DIR)/$(2).odb,$(NETLIST)) $(call stage_script,$(1)) $$(FLOW_SHARED) $$(SDC_SOURCES) tools/flow.mk,\
	  "threads $$(THREADS)" "sdc $$(SDC_FILE)" "$$(LAYOUT_VERSION)")

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sig
	@echo "== layout stage $(1)"
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports/$(1)
	NETLIST=$(NETLIST) INPUT_DB=$(if $(2),$(FLOW_DIR)/$(2).odb) OUTPUT_DB=$$@ OUTPUT_DEF=$(FLOW_DIR)/$(1).def \
	  REPORT_DIR=$(FLOW_DIR)/reports/$(1) \
	  $$(call run_layout_stage,$(1),$(call stage_script,$(1)))
endef
stage_pairs := $(join $(STAGES),$(addprefix :,$(wordlist 1,$(words $(STAGES)),none $(STAGES))))
$(foreach pair,$(stage_pairs),$(eval $(call stage_rules,$(firstword $(subst :, ,$(pair))),$(filter-out none,$(lastword $(subst :, ,$(pair)))))))

# detailed routing may take more threads than the other stages
ROUTE_THREADS ?= $(THREADS)
$(if $(ROUTE_STAGE),$(eval $(FLOW_DIR)/$(ROUTE_STAGE).sig $(FLOW_DIR)/$(ROUTE_STAGE).odb: override private THREADS = $(ROUTE_THREADS)))

floorplan: $(if $(LAST_FLOORPLAN_STAGE),$(FLOW_DIR)/$(LAST_FLOORPLAN_STAGE).odb,no-stages)
place: $(if $(PLACE_STAGE),$(FLOW_DIR)/$(PLACE_STAGE).odb,no-stages)
cts: $(if $(CTS_STAGE),$(FLOW_DIR)/$(CTS_STAGE).odb,no-stages)
route: $(if $(ROUTE_STAGE),$(FLOW_DIR)/$(ROUTE_STAGE).odb,no-stages)
final: $(if $(FINISH_STAGE),$(FLOW_DIR)/$(FINISH_STAGE).odb,no-stages)

no-stages:
	@echo "flow/settings.tcl lists no layout stages"; exit 1

# netlists of the placement stage, or of the stage named by EXPORT_STAGE
EXPORT_STAGE ?= $(PLACE_STAGE)
EXPORT := $(FLOW_DIR)/export/$(EXPORT_STAGE)

$(EXPORT).sig: FORCE $(FLOW_DIR)/$(EXPORT_STAGE).odb
	$(call write_signature,$@,$(FLOW_DIR)/$(EXPORT_STAGE).odb tools/export.tcl tools/flow.mk,"$(LAYOUT_VERSION)")

$(EXPORT).v $(EXPORT)_without_scan.v &: $(EXPORT).sig
	@echo "== netlist of $(EXPORT_STAGE)"
	$(call export_layout,$(FLOW_DIR)/$(EXPORT_STAGE).odb,$(EXPORT).v,$(EXPORT)_without_scan.v)

# equivalence of the last layout netlist, with the scan outputs taken off both sides
equivalence: $(EQUIVALENCE_DIR)/flow/verdict.txt

$(EQUIVALENCE_DIR)/flow/inputs.sig: FORCE $(EXPORT)_without_scan.v $(NETLIST)
	$(call write_signature,$@,$(EXPORT)_without_scan.v $(synth_rtl) $(SYNTH_DIR)/stages/hints.lec tools/flow.mk,\
	  "defines $(RTL_DEFINES)" "budget $(EQUIVALENCE_BUDGET)" "$(SYNTHESIS_VERSION)" "$(EQUIVALENCE_VERSION)")

$(EQUIVALENCE_DIR)/flow/verdict.txt: $(EQUIVALENCE_DIR)/flow/inputs.sig
	@echo "== equivalence of $(EXPORT_STAGE) against the RTL"
	rm -rf $(@D)/in $@ && mkdir -p $(@D)/in
	$(call write_reference_without_scan,$(@D)/in/reference.v,$(synth_rtl),$(RTL_INCLUDES))
	cp $(EXPORT)_without_scan.v $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(call prove_equivalence,$(@D),$@)

# equivalence of the synthesized netlist, before any layout step
equivalence-synth: $(EQUIVALENCE_DIR)/synth/verdict.txt

$(EQUIVALENCE_DIR)/synth/inputs.sig: FORCE $(NETLIST)
	$(call write_signature,$@,$(NETLIST) $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/stages/hints.lec tools/flow.mk,\
	  "budget $(EQUIVALENCE_BUDGET)" "$(EQUIVALENCE_VERSION)")

$(EQUIVALENCE_DIR)/synth/verdict.txt: $(EQUIVALENCE_DIR)/synth/inputs.sig
	@echo "== equivalence of the synthesized netlist against the RTL"
	rm -rf $(@D)/in $@ && mkdir -p $(@D)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(@D)/in/
	cp $(NETLIST) $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(call prove_equivalence,$(@D),$@)

# picture of the placement stage, or of the stage named by PICTURE_STAGE, drawn by flow/picture.tcl from its DEF
PICTURE_STAGE ?= $(PLACE_STAGE)
PICTURE := $(BUILD)/picture/$(PICTURE_STAGE).png

picture: $(PICTURE)

$(PICTURE): $(FLOW_DIR)/$(PICTURE_STAGE).odb flow/picture.tcl | $(BUILD)/picture
	@echo "== picture of $(PICTURE_STAGE)"
	DEF_FILE=$(FLOW_DIR)/$(PICTURE_STAGE).def IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

$(BUILD)/picture:
	mkdir -p $@

# formal models
ifneq ($(wildcard formal/model.mk),)
include formal/model.mk
else
model:
	@echo "formal/model.mk is not in the tree"; exit 1
endif

# testbench
BENCH_DIR := $(BUILD)/bench
CELL_MODELS := $(BENCH_DIR)/cells.v

$(CELL_MODELS): $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@mkdir -p $(@D)
	$(call write_cell_models,$@)

# one run: file list, plusargs, log
define bench_run
$(call simulate,$(1),$(CELL_MODELS),$(2),$(3)); status=$$?; \
  if [ $$status -eq 0 ] && tail -1 $(3) | grep -q 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(3); then \
    echo "pass  $(2)"; else echo "FAIL  $(2) (exit $$status, $(3))"; exit 1; fi
endef

define bench_list
printf '%s\n' $(foreach dir,$(1) $(BENCH_INCLUDES),+incdir+$(dir)) $(foreach define,$(RTL_DEFINES) $(BENCH_DEFINES),+define+$(define)) \
  $(2) $(BENCH_FILES) > $(3)
endef

bench: $(CELL_MODELS)
	@test -n "$(BENCH_TOP)" || { echo "design.json names no bench"; exit 1; }
	@echo "== bench $(BENCH_TOP)"
	$(call bench_list,$(RTL_INCLUDES),$(RTL_FILES),$(BENCH_DIR)/files.f)
	@jq -r '.bench.plusargs[]' design.json > $(BENCH_DIR)/runs.txt
	@failed=0; number=0; while read -r plusargs; do number=$$((number + 1)); \
	  ( $(call bench_run,$(BENCH_DIR)/files.f,$$plusargs,$(BENCH_DIR)/run$$number.log) ) || failed=1; \
	done < $(BENCH_DIR)/runs.txt; exit $$failed

# the stream run at every accepted depth, each on its own copy of the RTL
BENCH_STREAM ?= stream

bench-depths: $(CELL_MODELS)
	@test -n "$(BENCH_TOP)" || { echo "design.json names no bench"; exit 1; }
	@jq -r '.bench.plusargs[]' design.json | grep -m1 -- '$(BENCH_STREAM)' > $(BENCH_DIR)/stream.txt \
	  || { echo "no bench run matches $(BENCH_STREAM)"; exit 1; }
	@failed=0; for depth in $(TRIAL_DEPTHS); do \
	  echo "== bench stream run at check-queue depth $$depth"; \
	  ( $(call copy_rtl,$$depth,$(BENCH_DIR)/depth$$depth/rtl) ) || exit 1; \
	  $(call bench_list,$(RTL_INCLUDES),$(addprefix $(BENCH_DIR)/depth$$depth/rtl/,$(notdir $(RTL_FILES))),$(BENCH_DIR)/depth$$depth/files.f); \
	  ( $(call bench_run,$(BENCH_DIR)/depth$$depth/files.f,$$(cat $(BENCH_DIR)/stream.txt),$(BENCH_DIR)/depth$$depth/stream.log) ) || failed=1; \
	done; exit $$failed

# GDS of the final stage merged with the kit's cell layouts, the SRAMs having
# none and staying black boxes
GDS_FILE := $(FLOW_DIR)/$(DESIGN).gds
LAYOUT_FLAVOURS := L SL R
GDS_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(LAYOUT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
CELL_GDS_FILES := $(foreach vt,$(LAYOUT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

gds: $(GDS_FILE)

$(GDS_FILE): $(if $(FINISH_STAGE),$(FLOW_DIR)/$(FINISH_STAGE).odb,no-stages) flow/gds.py
	@echo "== GDS of $(FINISH_STAGE)"
	DEF_FILE=$(FLOW_DIR)/$(FINISH_STAGE).def GDS_FILE=$@ LEF_FILES="$(GDS_LEF_FILES)" CELL_GDS_FILES="$(CELL_GDS_FILES)" \
	  LAYER_TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt BLACK_BOXES="$(MACROS)" \
	  $(PYTHON_EXE) flow/gds.py > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/gds.log

signoff:
	@echo "$@: not yet built"; exit 1

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/equivalence $(BUILD)/bench $(BUILD)/picture
