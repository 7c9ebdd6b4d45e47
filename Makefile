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

# design description; the ECO revision's lies in the build folder
DESIGN_JSON ?= design.json
design_field = $(shell jq -r '.$(1) // empty | if type == "array" then .[] elif type == "object" then to_entries[] | "\(.key)=\(.value)" else . end' $(DESIGN_JSON))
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
# the channel's own constraints shape no step of the block
CHANNEL_SDC := constraints/channel.sdc
SDC_SOURCES = $(filter-out $(CHANNEL_SDC),$(wildcard constraints/*.sdc))

# parameters of the top module, which the block leaves at their defaults
RTL_PARAMETERS :=

export DESIGN_NAME := $(DESIGN)
export THREADS PLATFORM_DIR LIB_FILES MACRO_LIB_FILES LEF_FILES DONT_USE_CELLS SDC_FILE SDC_SHIFT_FILE SDC_DIR RTL_PARAMETERS

# build folders, one set for each check-queue depth other than the RTL's own
variant := $(if $(CHECK_QUEUE_DEPTH),/depth$(CHECK_QUEUE_DEPTH))
SYNTH_DIR := $(BUILD)/synth$(variant)
FLOW_DIR := $(BUILD)/flow$(variant)
EQUIVALENCE_DIR := $(BUILD)/equivalence$(variant)
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

include tools/flow.mk

.PHONY: all synth trial floorplan place equivalence equivalence-synth model bench bench-depths picture \
  cts route final gds eco-source eco-bench handoff signoff floorplan-final clean no-stages FORCE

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
	$(call write_signature,$@,$(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))) tools/synth.tcl tools/synthesis.mk $(SDC_SOURCES),\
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

# the channel alone, at the RTL's default depth unless CHANNEL_DEPTH is given
CHANNEL := iecc_channel
CHANNEL_DEPTH ?= $(shell sed -n -E 's/^[[:space:]]*parameter int CHECK_QUEUE_DEPTH[[:space:]]*=[[:space:]]*([0-9]+).*/\1/p' rtl/$(CHANNEL).sv)
CHANNEL_DIR := $(BUILD)/channel/depth_$(CHANNEL_DEPTH)
CHANNEL_NETLIST := $(CHANNEL_DIR)/$(CHANNEL).v
CHANNEL_REPORTS := summary.txt figures.txt area.txt cell_usage.txt estimate.txt paths.txt endpoints.txt

.PHONY: channel-synth channel-flops

channel-synth: $(CHANNEL_NETLIST)

$(CHANNEL_DIR)/inputs.sig: FORCE
	@test -n "$(CHANNEL_DEPTH)" || { echo "no default of CHECK_QUEUE_DEPTH found in rtl/$(CHANNEL).sv"; exit 1; }
	$(call write_signature,$@,$(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))) tools/synth.tcl tools/synthesis.mk $(CHANNEL_SDC),\
	  "depth $(CHANNEL_DEPTH)" "defines $(RTL_DEFINES)" "thresholds $(THRESHOLDS)" "dont_use $(DONT_USE_CELLS)" "$(SYNTHESIS_VERSION)")

$(CHANNEL_NETLIST): DESIGN_NAME = $(CHANNEL)
$(CHANNEL_NETLIST): SDC_FILE = $(CHANNEL_SDC)
$(CHANNEL_NETLIST): RTL_PARAMETERS = CHECK_QUEUE_DEPTH=$(CHANNEL_DEPTH)
$(CHANNEL_NETLIST): $(CHANNEL_DIR)/inputs.sig
	@echo "== synthesis of $(CHANNEL) alone at check-queue depth $(CHANNEL_DEPTH)"
	rm -rf $(CHANNEL_DIR)/stages
	$(call synthesize,$(CHANNEL_DIR),$(RTL_FILES),$(RTL_INCLUDES),$(CHANNEL_DEPTH))
	@for file in $(@F) $(CHANNEL_REPORTS); do \
	  test -s $(@D)/$$file || { echo "synthesis left no $(@D)/$$file"; exit 1; }; done
	@cat $(CHANNEL_DIR)/summary.txt

# flip-flops of the channel per structure, checked against the total of synthesis
channel-flops: $(CHANNEL_NETLIST) scripts/channel_flops
	scripts/channel_flops $(CHANNEL_NETLIST) --total $$(awk '$$1 == "flops" {print $$2}' $(CHANNEL_DIR)/summary.txt) \
	  > $(CHANNEL_DIR)/flops.txt || { cat $(CHANNEL_DIR)/flops.txt; exit 1; }
	@cat $(CHANNEL_DIR)/flops.txt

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
# scripts that every stage sources; the picture and hand-off scripts only read results,
# and the ECO scripts serve the ECO steps alone
FLOW_READERS := flow/picture.tcl flow/handoff.tcl flow/timing_model.tcl
FLOW_ECO = $(wildcard flow/eco_*.tcl)
FLOW_SHARED = $(filter-out $(foreach stage,$(STAGES),$(call stage_script,$(stage))) $(FLOW_READERS) $(FLOW_ECO),$(wildcard flow/*.tcl))

# the first stage reads the netlist, every later one the database before it
define stage_rules
$(FLOW_DIR)/$(1).sig: FORCE $(if $(2),$(FLOW_DIR)/$(2).odb,$(NETLIST))
	$$(call write_signature,$$@,$(if $(2),$(FLOW_DIR)/$(2).odb,$(NETLIST)) $(call stage_script,$(1)) $$(FLOW_SHARED) $$(SDC_SOURCES) tools/layout.mk \
	  $$(BASE_ROUTE_HOOKS),\
	  "threads $$(THREADS)" "sdc $$(SDC_FILE)" "$$(LAYOUT_VERSION)")

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sig
	@echo "== layout stage $(1)"
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports/$(1)
	NETLIST=$(NETLIST) INPUT_DB=$(if $(2),$(FLOW_DIR)/$(2).odb) OUTPUT_DB=$$@ OUTPUT_DEF=$(FLOW_DIR)/$(1).def \
	  ROUTE_HOOKS=$$(BASE_ROUTE_HOOKS) REPORT_DIR=$(FLOW_DIR)/reports/$(1) \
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
	$(call write_signature,$@,$(FLOW_DIR)/$(EXPORT_STAGE).odb tools/export.tcl tools/layout.mk,"$(LAYOUT_VERSION)")

$(EXPORT).v $(EXPORT)_without_scan.v &: $(EXPORT).sig
	@echo "== netlist of $(EXPORT_STAGE)"
	$(call export_layout,$(FLOW_DIR)/$(EXPORT_STAGE).odb,$(EXPORT).v,$(EXPORT)_without_scan.v)

# equivalence of the last layout netlist, with the scan outputs taken off both sides
equivalence: $(EQUIVALENCE_DIR)/flow/verdict.txt

$(EQUIVALENCE_DIR)/flow/inputs.sig: FORCE $(EXPORT)_without_scan.v $(NETLIST)
	$(call write_signature,$@,$(EXPORT)_without_scan.v $(synth_rtl) $(SYNTH_DIR)/stages/hints.lec tools/synthesis.mk tools/equivalence.mk,\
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
	$(call write_signature,$@,$(NETLIST) $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/stages/hints.lec tools/equivalence.mk,\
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

# the README's picture: the final stage of the base drawn 640 pixels wide and
# reduced to 256 colours by ImageMagick's convert (Debian package imagemagick)
README_PICTURE := runs/link_rate.png
.PHONY: readme-picture
readme-picture: $(if $(FINISH_STAGE),$(FLOW_DIR)/$(FINISH_STAGE).odb,no-stages) flow/picture.tcl | $(BUILD)/picture
	@echo "== README picture of $(FINISH_STAGE)"
	DEF_FILE=$(FLOW_DIR)/$(FINISH_STAGE).def IMAGE_FILE=$(BUILD)/picture/readme.png IMAGE_WIDTH=640 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture/readme.log 2>&1 \
	  || { tail -20 $(BUILD)/picture/readme.log; exit 1; }
	convert $(BUILD)/picture/readme.png -colors 256 PNG8:$(README_PICTURE)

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

# one run: file list, plusargs, log; the simulator may print a summary of its
# warnings after the bench's verdict
define bench_run
$(call simulate,$(1),$(CELL_MODELS),$(2),$(3)); status=$$?; \
  if [ $$status -eq 0 ] && grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(3); then \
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
	@jq -r '.bench.plusargs[]' $(DESIGN_JSON) > $(BENCH_DIR)/runs.txt
	@failed=0; number=0; while read -r plusargs; do number=$$((number + 1)); \
	  ( $(call bench_run,$(BENCH_DIR)/files.f,$$plusargs,$(BENCH_DIR)/run$$number.log) ) || failed=1; \
	done < $(BENCH_DIR)/runs.txt; exit $$failed

# every bench run again from random register contents, one run a seed; the bench
# drives reset first, so a register read before its reset or first write shows
RANDOM_SEEDS ?= 1 2 3
RANDOM_DIR := $(BENCH_DIR)/random

bench-random: $(CELL_MODELS)
	@test -n "$(BENCH_TOP)" || { echo "design.json names no bench"; exit 1; }
	@echo "== bench $(BENCH_TOP) from random register contents, seeds $(RANDOM_SEEDS)"
	@rm -rf $(RANDOM_DIR) && mkdir -p $(RANDOM_DIR)
	$(call bench_list,$(RTL_INCLUDES),$(RTL_FILES),$(RANDOM_DIR)/files.f)
	@$(call build_random_bench,$(abspath $(RANDOM_DIR)/files.f),$(abspath $(RANDOM_DIR)/obj),$(RANDOM_DIR)/build.log) \
	  || { tail -20 $(RANDOM_DIR)/build.log; echo "FAIL  bench build, $(RANDOM_DIR)/build.log"; exit 1; }
	@jq -r '.bench.plusargs[]' $(DESIGN_JSON) > $(RANDOM_DIR)/runs.txt
	@test -s $(RANDOM_DIR)/runs.txt || { echo "design.json lists no bench runs"; exit 1; }
	@failed=0; runs=0; number=0; while read -r plusargs; do number=$$((number + 1)); \
	  for seed in $(RANDOM_SEEDS); do runs=$$((runs + 1)); log=$(RANDOM_DIR)/run$$number.seed$$seed.log; \
	    $(call run_random_bench,$(RANDOM_DIR)/obj/bench,$$plusargs,$$seed,$$log); status=$$?; \
	    if [ $$status -eq 0 ] && grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "pass  $$plusargs seed $$seed"; else echo "FAIL  $$plusargs seed $$seed (exit $$status, $$log)"; tail -5 $$log; failed=$$((failed + 1)); fi; \
	  done; \
	done < $(RANDOM_DIR)/runs.txt; \
	echo "$$((runs - failed)) of $$runs runs from random register contents pass"; test $$failed -eq 0

# the stream run at every accepted depth, each on its own copy of the RTL
BENCH_STREAM ?= stream

bench-depths: $(CELL_MODELS)
	@test -n "$(BENCH_TOP)" || { echo "design.json names no bench"; exit 1; }
	@jq -r '.bench.plusargs[]' $(DESIGN_JSON) | grep -m1 -- '$(BENCH_STREAM)' > $(BENCH_DIR)/stream.txt \
	  || { echo "no bench run matches $(BENCH_STREAM)"; exit 1; }
	@failed=0; for depth in $(TRIAL_DEPTHS); do \
	  echo "== bench stream run at check-queue depth $$depth"; \
	  ( $(call copy_rtl,$$depth,$(BENCH_DIR)/depth$$depth/rtl) ) || exit 1; \
	  $(call bench_list,$(RTL_INCLUDES),$(addprefix $(BENCH_DIR)/depth$$depth/rtl/,$(notdir $(RTL_FILES))),$(BENCH_DIR)/depth$$depth/files.f); \
	  ( $(call bench_run,$(BENCH_DIR)/depth$$depth/files.f,$$(cat $(BENCH_DIR)/stream.txt),$(BENCH_DIR)/depth$$depth/stream.log) ) || failed=1; \
	done; exit $$failed

# scan shift and reset checks
.PHONY: bench-random scan-shift scan-shift-planted xcheck xcheck-planted xcheck-netlist

SCAN_DIR := $(BUILD)/scan
XCHECK_DIR := $(BUILD)/xcheck
SCAN_NETLIST ?= $(FLOW_DIR)/export/$(FINISH_STAGE).v
SCAN_REPORT ?= $(FLOW_DIR)/reports/$(call stage_named,scan_stitch)/scan_chains.txt
XCHECK_PLUSARGS ?=
CELL_FLAVOURS := L SL R
KIT_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
FLAVOUR_MODELS := $(CELL_FLAVOURS:%=$(SCAN_DIR)/cells_%.v)
NETLIST_MODELS := $(FLAVOUR_MODELS) $(SIM_MODELS)
RTL_MODELS := $(SCAN_DIR)/cells_L.v $(SIM_MODELS)

# the kit models the R cells only, and the three renamed copies can be read
# together because the kit guards its primitives with defines
$(SCAN_DIR)/cells_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_MODELS) > $@

# file list: include folders, then sources
define check_list
mkdir -p $(dir $(3)) && printf '%s\n' $(addprefix +incdir+,$(1)) $(2) > $(3)
endef

# one run: file list, models, top, plusargs, log and the word of its last line
# A run passes when the simulator exits 0 and the log ends in that word and PASS.
define check_run
start=$$(date +%s); $(call simulate_check,$(1),$(2),$(3),$(4),$(5)); status=$$?; \
  seconds=$$(( $$(date +%s) - start )); tail -25 $(5); \
  if [ $$status -eq 0 ] && tail -1 $(5) | grep -q '^$(6) PASS'; then echo "pass  $(3) in $$seconds s, $(5)"; \
  else echo "FAIL  $(3) (exit $$status, $$seconds s, $(5))"; exit 1; fi
endef

# a run on planted faults passes when the simulator exits nonzero and the log,
# reduced by the command $(7), gives the verdicts in $(6)
define planted_run
$(call simulate_check,$(1),$(2),$(3),$(4),$(5)); status=$$?; \
  { $(7); } < $(5) > $(5:.log=.verdicts); \
  if [ $$status -ne 0 ] && diff -u $(6) $(5:.log=.verdicts); then \
    cat $(5:.log=.verdicts); echo "pass  $(3) fails as expected, $(5)"; \
  else echo "FAIL  $(3) on planted faults (exit $$status, $(5))"; exit 1; fi
endef

# a bad case of a script passes when the script exits nonzero with the expected output
define script_case
$(1) > $(2) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && diff -u $(3) $(2); then echo "pass  $(firstword $(1)) fails as expected"; \
  else echo "FAIL  $(firstword $(1)) on $(3) (exit $$status)"; exit 1; fi
endef

scan_inputs = @test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }; \
  test -f $(SCAN_REPORT) || { echo "no stitch report $(SCAN_REPORT)"; exit 1; }

scan-shift: $(FLAVOUR_MODELS)
	@echo "== scan shift on $(SCAN_NETLIST)"
	$(scan_inputs)
	scripts/scan_chain_lengths $(SCAN_REPORT) $(SCAN_DIR)/scan_chains.svh
	scripts/check_cell_models $(SCAN_NETLIST) $(NETLIST_MODELS)
	@$(call check_list,$(SCAN_DIR) tb,$(SCAN_NETLIST) tb/scan_shift_tb.sv,$(SCAN_DIR)/shift.f)
	@$(call check_run,$(SCAN_DIR)/shift.f,$(NETLIST_MODELS),scan_shift_tb,,$(SCAN_DIR)/shift.log,SCAN)

# faults: the loads of scan_in[3] and scan_in[4] swapped, the scan input of the
# last flip-flop of chain 9 tied low, and chain 0 one shorter in the report
SCAN_PLANTED_DIR := $(SCAN_DIR)/planted
scan_verdicts = sed -n -E -e 's/^chain +([0-9]+) .* pass$$/chain \1 pass/p' \
  -e 's/^chain +([0-9]+) .* FAIL, (scan_out\[[0-9]+\] repeats (no scan input|scan_in\[[0-9]+\])).*/chain \1 FAIL, \2/p' -e '/^SCAN /p'

scan-shift-planted: $(FLAVOUR_MODELS)
	@echo "== scan checks on bad inputs"
	$(scan_inputs)
	@mkdir -p $(SCAN_PLANTED_DIR)
	@$(call script_case,scripts/scan_chain_lengths tests/cases/scan_chain_lengths/scan_chains.txt $(SCAN_PLANTED_DIR)/unused.svh,\
	  $(SCAN_PLANTED_DIR)/scan_chain_lengths.txt,tests/cases/scan_chain_lengths/expected.txt)
	@$(call script_case,scripts/check_cell_models tests/cases/check_cell_models/netlist.v $(NETLIST_MODELS),\
	  $(SCAN_PLANTED_DIR)/check_cell_models.txt,tests/cases/check_cell_models/expected.txt)
	scripts/plant_scan_faults $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_PLANTED_DIR)/netlist.v
	awk '$$1 == "0" { $$2 -= 1 } { print }' $(SCAN_REPORT) > $(SCAN_PLANTED_DIR)/scan_chains.txt
	scripts/scan_chain_lengths $(SCAN_PLANTED_DIR)/scan_chains.txt $(SCAN_PLANTED_DIR)/scan_chains.svh
	@$(call check_list,$(SCAN_PLANTED_DIR) tb,$(SCAN_PLANTED_DIR)/netlist.v tb/scan_shift_tb.sv,$(SCAN_PLANTED_DIR)/shift.f)
	@$(call planted_run,$(SCAN_PLANTED_DIR)/shift.f,$(NETLIST_MODELS),scan_shift_tb,,$(SCAN_PLANTED_DIR)/shift.log,\
	  tests/cases/scan_shift_planted/expected.txt,$(scan_verdicts))

xcheck_files = $(RTL_DEFINES:%=+define+%) $(1) tb/reset_x_tb.sv

xcheck: $(SCAN_DIR)/cells_L.v
	@echo "== reset from X on the RTL"
	@$(call check_list,$(RTL_INCLUDES) tb,$(call xcheck_files,$(RTL_FILES)),$(XCHECK_DIR)/rtl.f)
	@$(call check_run,$(XCHECK_DIR)/rtl.f,$(RTL_MODELS),reset_x_tb,+period_ns=$(PERIOD_NS) +scan_tied $(XCHECK_PLUSARGS),$(XCHECK_DIR)/rtl.log,XCHECK)

# the same bench on a layout netlist with the kit's cell models
xcheck-netlist: $(FLAVOUR_MODELS)
	@echo "== reset from X on $(SCAN_NETLIST)"
	$(scan_inputs)
	scripts/check_cell_models $(SCAN_NETLIST) $(NETLIST_MODELS)
	@$(call check_list,tb,$(SCAN_NETLIST) tb/reset_x_tb.sv,$(XCHECK_DIR)/netlist.f)
	@$(call check_run,$(XCHECK_DIR)/netlist.f,$(NETLIST_MODELS),reset_x_tb,+period_ns=$(PERIOD_NS) $(XCHECK_PLUSARGS),$(XCHECK_DIR)/netlist.log,XCHECK)

# faults: the request credits that a host port owes after reset left without a reset
# value, and scan_out tied to 1 in place of 0
XCHECK_PLANTED_DIR := $(XCHECK_DIR)/planted
xcheck_verdicts = sed -n -E -e 's/^FAIL  edge [0-9]+: (.*)$$/\1/p' -e 's/^(XCHECK FAIL).*/\1/p' | LC_ALL=C sort -u

xcheck-planted: $(SCAN_DIR)/cells_L.v
	@echo "== reset from X on the RTL with a register left without reset and scan_out tied high"
	rm -rf $(XCHECK_PLANTED_DIR)/rtl && mkdir -p $(XCHECK_PLANTED_DIR)/rtl && cp $(RTL_FILES) $(XCHECK_PLANTED_DIR)/rtl/
	sed -i "s/credits_owed <= 3'(CREDITS);/credits_owed <= credits_owed;/" $(XCHECK_PLANTED_DIR)/rtl/iecc_host_port.sv
	@grep -q "credits_owed <= credits_owed;" $(XCHECK_PLANTED_DIR)/rtl/iecc_host_port.sv || { echo "fault not planted"; exit 1; }
	sed -i "s/assign scan_out = 16'd0;/assign scan_out = 16'd1;/" $(XCHECK_PLANTED_DIR)/rtl/hekate_iecc.sv
	@grep -q "assign scan_out = 16'd1;" $(XCHECK_PLANTED_DIR)/rtl/hekate_iecc.sv || { echo "fault not planted"; exit 1; }
	@$(call check_list,$(RTL_INCLUDES) tb,$(call xcheck_files,$(addprefix $(XCHECK_PLANTED_DIR)/rtl/,$(notdir $(RTL_FILES)))),\
	  $(XCHECK_PLANTED_DIR)/rtl.f)
	@$(call planted_run,$(XCHECK_PLANTED_DIR)/rtl.f,$(RTL_MODELS),reset_x_tb,+period_ns=$(PERIOD_NS) +scan_tied,$(XCHECK_PLANTED_DIR)/rtl.log,\
	  tests/cases/xcheck_planted/expected.txt,$(xcheck_verdicts))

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

# redone when the content of the final database or of the merge script changes
$(FLOW_DIR)/gds.sig: FORCE $(if $(FINISH_STAGE),$(FLOW_DIR)/$(FINISH_STAGE).odb,no-stages)
	$(call write_signature,$@,$(FLOW_DIR)/$(FINISH_STAGE).odb flow/gds.py,"stage $(FINISH_STAGE)" "flavours $(LAYOUT_FLAVOURS)" "macros $(MACROS)")

$(GDS_FILE): $(FLOW_DIR)/gds.sig
	@echo "== GDS of $(FINISH_STAGE)"
	DEF_FILE=$(FLOW_DIR)/$(FINISH_STAGE).def GDS_FILE=$@ LEF_FILES="$(GDS_LEF_FILES)" CELL_GDS_FILES="$(CELL_GDS_FILES)" \
	  LAYER_TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt BLACK_BOXES="$(MACROS)" \
	  $(PYTHON_EXE) flow/gds.py > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/gds.log

# ECO revision: a copy of the frozen RTL and bench with the patches in eco/ applied,
# and a design description that lists the copy
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_JSON := $(ECO_DIR)/design.json

$(ECO_DIR)/source.sig: FORCE
	$(call write_signature,$@,$(ECO_PATCHES) design.json $(RTL_FILES) $(BENCH_FILES),"patches $(ECO_PATCHES)")

$(ECO_JSON): $(ECO_DIR)/source.sig
	@echo "== ECO sources with $(ECO_PATCHES)"
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp --parents design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	jq --arg root $(ECO_SOURCE)/ '.files |= map($$root + .) | .bench.files |= map($$root + .) | .model = $$root + .model' \
	  $(ECO_SOURCE)/design.json > $@

eco-source: $(ECO_JSON)

eco-bench: $(ECO_JSON)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_JSON) BENCH_DIR=$(ECO_DIR)/bench

# ECO layout: the ECO netlist, synthesized by the rule above in the ECO build folder,
# applied to the routed base database step by step, each step with its own signature
# and its files or database in build/eco/flow; the checks fail the build
ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_JSON) BUILD=$(ECO_DIR)
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_BASE_DB := $(FLOW_DIR)/$(FINISH_STAGE).odb
ECO_FINISH_STAGE := 8_finish
ECO_FINAL_DB := $(ECO_FLOW_DIR)/$(ECO_FINISH_STAGE).odb
ECO_GDS := $(ECO_FLOW_DIR)/$(DESIGN).gds
ECO_SHARED = $(FLOW_SHARED) flow/eco_scan.tcl $(SDC_SOURCES) tools/eco.mk
ECO_CHECKS := changes scan timing routing

.PHONY: eco eco-equivalence eco-frozen

eco: $(ECO_CHECKS:%=$(ECO_FLOW_DIR)/%.verdict) $(ECO_GDS)
	@cat $(ECO_CHECKS:%=$(ECO_FLOW_DIR)/%.verdict)

$(ECO_NETLIST): $(ECO_JSON) FORCE
	@$(ECO_MAKE) synth

# step: name, script, files read, files written, environment
define eco_step
$(ECO_FLOW_DIR)/$(1).sig: FORCE $(3)
	$$(call write_signature,$$@,$(3) $(2) $$(ECO_SHARED),"threads $$(THREADS)" "sdc $$(SDC_FILE)" "$$(LAYOUT_VERSION)")

$(4) &: $(ECO_FLOW_DIR)/$(1).sig
	@echo "== ECO step $(1)"
	@rm -f $(4) && mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports/$(1) $(ECO_REPORT_DIR)
	$(5) REPORT_DIR=$(ECO_FLOW_DIR)/reports/$(1) $$(call run_eco_step,$(1),$(2))
endef

# chains, places and clock leaves of the base
ECO_BASE_CHAINS := $(ECO_FLOW_DIR)/base_chains.txt
ECO_BASE_PLACES := $(ECO_FLOW_DIR)/base_places.txt
$(eval $(call eco_step,1_base_scan,flow/eco_chains.tcl,$(ECO_BASE_DB),$(ECO_BASE_CHAINS) $(ECO_BASE_PLACES),\
  INPUT_DB=$(ECO_BASE_DB) CHAIN_FILE=$(ECO_BASE_CHAINS) PLACE_FILE=$(ECO_BASE_PLACES)))

# The ECO netlist in the layout's scan form, first without the new flip-flops,
# whose rough places a netlist update then gives, and again with each of them
# stitched after the nearest register of its module.
ECO_SCAN_INPUTS := $(ECO_NETLIST) $(ECO_BASE_CHAINS) $(ECO_BASE_PLACES)
ECO_PROBE_NETLIST := $(ECO_FLOW_DIR)/2_scan_probe.v
ECO_NEW_PLACES := $(ECO_FLOW_DIR)/new_places.txt
ECO_SCAN_NETLIST := $(ECO_FLOW_DIR)/4_scan_form.v
ECO_ANCHORS := $(ECO_FLOW_DIR)/anchors.txt
ECO_PLAN := $(ECO_FLOW_DIR)/planned_chains.txt
eco_scan_environment = NETLIST=$(ECO_NETLIST) CHAIN_FILE=$(ECO_BASE_CHAINS) PLACE_FILE=$(ECO_BASE_PLACES)
$(eval $(call eco_step,2_scan_probe,flow/eco_scan_form.tcl,$(ECO_SCAN_INPUTS),$(ECO_PROBE_NETLIST),\
  $(eco_scan_environment) PLAN_FILE=$(ECO_FLOW_DIR)/reports/2_scan_probe/chains.txt OUTPUT_NETLIST=$(ECO_PROBE_NETLIST)))
$(eval $(call eco_step,3_probe,$(ECO_PROBE_SCRIPT),$(ECO_BASE_DB) $(ECO_PROBE_NETLIST),$(ECO_NEW_PLACES),\
  INPUT_DB=$(ECO_BASE_DB) ECO_NETLIST=$(ECO_PROBE_NETLIST) NEW_PLACE_FILE=$(ECO_NEW_PLACES)))
$(eval $(call eco_step,4_scan_form,flow/eco_scan_form.tcl,$(ECO_SCAN_INPUTS) $(ECO_NEW_PLACES),$(ECO_SCAN_NETLIST) $(ECO_ANCHORS) $(ECO_PLAN),\
  $(eco_scan_environment) NEW_PLACE_FILE=$(ECO_NEW_PLACES) ANCHOR_FILE=$(ECO_ANCHORS) PLAN_FILE=$(ECO_PLAN) OUTPUT_NETLIST=$(ECO_SCAN_NETLIST)))

# layout update, clock leaves and port buffers, detailed route with repair, fill
$(eval $(call eco_step,5_update,$(ECO_UPDATE_SCRIPT),$(ECO_BASE_DB) $(ECO_SCAN_NETLIST),$(ECO_FLOW_DIR)/5_update.odb,\
  INPUT_DB=$(ECO_BASE_DB) ECO_NETLIST=$(ECO_SCAN_NETLIST) OUTPUT_DB=$(ECO_FLOW_DIR)/5_update.odb))
$(eval $(call eco_step,6_clock_leaves,flow/eco_clock_leaves.tcl,$(ECO_FLOW_DIR)/5_update.odb $(ECO_ANCHORS),$(ECO_FLOW_DIR)/6_clock_leaves.odb,\
  INPUT_DB=$(ECO_FLOW_DIR)/5_update.odb ANCHOR_FILE=$(ECO_ANCHORS) OUTPUT_DB=$(ECO_FLOW_DIR)/6_clock_leaves.odb))
$(eval $(call eco_step,7_route,flow/eco_route.tcl,$(ECO_FLOW_DIR)/6_clock_leaves.odb $(ECO_ROUTE_HOOKS),$(ECO_FLOW_DIR)/7_route.odb $(ECO_FLOW_DIR)/7_route.def,\
  INPUT_DB=$(ECO_FLOW_DIR)/6_clock_leaves.odb ROUTE_HOOKS=$(ECO_ROUTE_HOOKS) OUTPUT_DB=$(ECO_FLOW_DIR)/7_route.odb OUTPUT_DEF=$(ECO_FLOW_DIR)/7_route.def))
$(eval $(call eco_step,$(ECO_FINISH_STAGE),$(call stage_script,$(FINISH_STAGE)),$(ECO_FLOW_DIR)/7_route.odb,$(ECO_FINAL_DB) $(ECO_FINAL_DB:.odb=.def),\
  INPUT_DB=$(ECO_FLOW_DIR)/7_route.odb OUTPUT_DB=$(ECO_FINAL_DB) OUTPUT_DEF=$(ECO_FINAL_DB:.odb=.def)))

# checks of the final database against the base and the plan
$(eval $(call eco_step,changes,flow/eco_compare.tcl,$(ECO_FINAL_DB) $(ECO_BASE_PLACES),$(ECO_FLOW_DIR)/changes.verdict,\
  INPUT_DB=$(ECO_FINAL_DB) PLACE_FILE=$(ECO_BASE_PLACES) REPORT_FILE=$(ECO_REPORT_DIR)/changes.txt \
  DETAIL_FILE=$(ECO_REPORT_DIR)/changed_cells.txt VERDICT_FILE=$(ECO_FLOW_DIR)/changes.verdict))
ECO_SCAN_REPORT := $(ECO_FLOW_DIR)/scan_chains.txt
$(eval $(call eco_step,scan,flow/eco_scan_check.tcl,$(ECO_FINAL_DB) $(ECO_BASE_CHAINS) $(ECO_PLAN) $(ECO_ANCHORS),$(ECO_FLOW_DIR)/scan.verdict $(ECO_SCAN_REPORT),\
  INPUT_DB=$(ECO_FINAL_DB) BASE_CHAIN_FILE=$(ECO_BASE_CHAINS) PLAN_FILE=$(ECO_PLAN) ANCHOR_FILE=$(ECO_ANCHORS) \
  REPORT_FILE=$(ECO_REPORT_DIR)/scan_chains.txt CHAIN_REPORT=$(ECO_SCAN_REPORT) VERDICT_FILE=$(ECO_FLOW_DIR)/scan.verdict))
$(eval $(call eco_step,timing,flow/eco_timing.tcl,$(ECO_FINAL_DB) $(ECO_ANCHORS),$(ECO_FLOW_DIR)/timing.verdict,\
  INPUT_DB=$(ECO_FINAL_DB) ANCHOR_FILE=$(ECO_ANCHORS) TIMING_FILE=$(ECO_REPORT_DIR)/timing.txt \
  LEAF_FILE=$(ECO_REPORT_DIR)/clock_leaves.txt VERDICT_FILE=$(ECO_FLOW_DIR)/timing.verdict))
$(eval $(call eco_step,routing,$(ECO_WIRING_SCRIPT),$(ECO_FINAL_DB),$(ECO_FLOW_DIR)/routing.verdict,\
  INPUT_DB=$(ECO_FINAL_DB) REPORT_FILE=$(ECO_REPORT_DIR)/routing.txt VERDICT_FILE=$(ECO_FLOW_DIR)/routing.verdict))

# GDS and equivalence by the rules of the base, run in the ECO build folder
$(ECO_GDS): FORCE $(ECO_FINAL_DB)
	@$(ECO_MAKE) gds FINISH_STAGE=$(ECO_FINISH_STAGE)

eco-equivalence: $(ECO_FINAL_DB) $(ECO_NETLIST)
	@$(ECO_MAKE) equivalence EXPORT_STAGE=$(ECO_FINISH_STAGE)

# hand-off views of the final stage: the GDS, LEF, netlist with scan ports and SPEF,
# a Liberty timing model and SDC for each corner in functional mode, and the SDC
# of shift mode; the base revision's in build/handoff, the ECO revision's in
# build/eco/handoff
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_DB := $(FLOW_DIR)/$(FINISH_STAGE).odb
HANDOFF_VIEWS := $(HANDOFF_CORNERS:%=func_%) shift_ss

.PHONY: handoff-views

handoff: handoff-views $(ECO_GDS)
	@$(ECO_MAKE) FINISH_STAGE=$(ECO_FINISH_STAGE) handoff-views

handoff-views: $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib.gz) $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/$(DESIGN)_%.sdc) \
  $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).gds

.SECONDARY: $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/view_%.sig) $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib)

$(HANDOFF_DIR)/$(DESIGN).gds: $(GDS_FILE)
	cp $< $@

$(HANDOFF_DIR)/views.sig: FORCE $(if $(FINISH_STAGE),$(HANDOFF_DB),no-stages)
	$(call write_signature,$@,$(HANDOFF_DB) flow/handoff.tcl flow/settings.tcl tools/handoff.mk,"threads $(THREADS)" "$(LAYOUT_VERSION)")

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef &: $(HANDOFF_DIR)/views.sig
	@echo "== hand-off LEF, netlist and SPEF of $(FINISH_STAGE)"
	$(call handoff_views,$(HANDOFF_DB),$(HANDOFF_DIR))

$(HANDOFF_DIR)/view_%.sig: FORCE $(HANDOFF_DIR)/$(DESIGN).spef
	$(call write_signature,$@,$(HANDOFF_DB) $(HANDOFF_DIR)/$(DESIGN).spef flow/timing_model.tcl flow/checks.tcl flow/settings.tcl \
	  $(SDC_SOURCES) tools/handoff.mk,"view $*" "threads $(THREADS)" "$(LAYOUT_VERSION)")

# one session a mode and corner; the stem is MODE_CORNER
$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/view_%.sig
	@echo "== hand-off timing model and SDC, $(subst _, at ,$*)"
	$(call handoff_timing,$(HANDOFF_DB),$(HANDOFF_DIR),$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),1)

# the delivered models are compressed without a name or time stamp, so that equal
# models give equal files
$(HANDOFF_DIR)/%.lib.gz: $(HANDOFF_DIR)/%.lib
	gzip -n -9 -c $< > $@

# the LEF and the timing models that the integrator receives, committed in
# handoff/, which the sign-off's check 'rebuilt' compares with each run's views.
# The four models of a revision come to 11 MB compressed, so only the func
# models at SS and FF are committed; the others stay in the build folders.
COMMITTED_VIEWS := func_ss func_ff
.PHONY: views
views: handoff
	@mkdir -p handoff/base handoff/eco
	cp $(HANDOFF_DIR)/$(DESIGN).lef $(COMMITTED_VIEWS:%=$(HANDOFF_DIR)/$(DESIGN)_%.lib.gz) handoff/base/
	cp $(ECO_DIR)/handoff/$(DESIGN).lef $(COMMITTED_VIEWS:%=$(ECO_DIR)/handoff/$(DESIGN)_%.lib.gz) handoff/eco/

# pin table of the committed abstract, for the integration notes
PIN_TABLE_LEF := handoff/base/$(DESIGN).lef
.PHONY: pin-table
pin-table: doc/pins.rst
doc/pins.rst: $(PIN_TABLE_LEF) scripts/pin_table
	scripts/pin_table $(PIN_TABLE_LEF) $@

# model check: the ports of each revision's timing model against its routed netlist
# and SPEF, in the same SDC, at SS and FF in func; the tolerance is in ps
MODEL_CHECK_DIR := $(HANDOFF_DIR)/model_check
MODEL_CHECK_CORNERS := ss ff
MODEL_CHECK_TOLERANCE := 10
MODEL_PLANTED_DIR := $(MODEL_CHECK_DIR)/planted
MODEL_PLANTED_CASES := missing_arc changed_delay

.PHONY: model-check model-check-views model-check-planted

model-check:
	@failed=0; $(MAKE) --no-print-directory model-check-views || failed=1; \
	  $(ECO_MAKE) model-check-views || failed=1; exit $$failed

# one revision, from the views in its hand-off folder as they stand
model-check-views:
	@rm -rf $(MODEL_CHECK_DIR) && mkdir -p $(MODEL_CHECK_DIR)
	@failed=0; for corner in $(MODEL_CHECK_CORNERS); do \
	  echo "== model check, func at $$corner, $(HANDOFF_DIR)"; \
	  ( $(call port_times,$(HANDOFF_DIR),$(MODEL_CHECK_DIR),func,$${corner},netlist,) ) \
	  && ( $(call port_times,$(HANDOFF_DIR),$(MODEL_CHECK_DIR),func,$${corner},model,$(HANDOFF_DIR)/$(DESIGN)_func_$${corner}.lib) ) \
	  && scripts/compare_port_times $(MODEL_CHECK_DIR)/func_$${corner}_netlist.tsv $(MODEL_CHECK_DIR)/func_$${corner}_model.tsv \
	    $(MODEL_CHECK_DIR)/func_$${corner}.tsv --tolerance $(MODEL_CHECK_TOLERANCE) --name "func $$corner" \
	  || failed=1; done; exit $$failed

# bad models made from the base's model at SS, one arc removed and one delay
# changed; each must fail with exactly the lines kept beside the script
model-check-planted:
	@echo "== model check on bad models, func at ss, $(HANDOFF_DIR)"
	@rm -rf $(MODEL_PLANTED_DIR) && mkdir -p $(MODEL_PLANTED_DIR)
	@$(call port_times,$(HANDOFF_DIR),$(MODEL_PLANTED_DIR),func,ss,netlist,)
	@failed=0; for case in $(MODEL_PLANTED_CASES); do \
	  tests/cases/model_check/plant_model $$case $(HANDOFF_DIR)/$(DESIGN)_func_ss.lib $(MODEL_PLANTED_DIR)/$$case.lib || exit 1; \
	  ( $(call port_times,$(HANDOFF_DIR),$(MODEL_PLANTED_DIR)/$${case},func,ss,model,$(MODEL_PLANTED_DIR)/$${case}.lib) ) || exit 1; \
	  scripts/compare_port_times $(MODEL_PLANTED_DIR)/func_ss_netlist.tsv $(MODEL_PLANTED_DIR)/$$case/func_ss_model.tsv \
	    $(MODEL_PLANTED_DIR)/$$case/func_ss.tsv --tolerance $(MODEL_CHECK_TOLERANCE) --name $$case > $(MODEL_PLANTED_DIR)/$$case.txt; \
	  status=$$?; grep '^FAIL' $(MODEL_PLANTED_DIR)/$$case.txt > $(MODEL_PLANTED_DIR)/$$case.verdicts; \
	  if [ $$status -ne 0 ] && diff -u tests/cases/model_check/expected_$$case.txt $(MODEL_PLANTED_DIR)/$$case.verdicts; then \
	    cat $(MODEL_PLANTED_DIR)/$$case.verdicts; echo "pass  $$case fails as expected"; \
	  else echo "FAIL  $$case (exit $$status, $(MODEL_PLANTED_DIR)/$$case.txt)"; failed=1; fi; \
	done; exit $$failed

# sign-off: the command on each revision, then the project's own checks on it,
# every check run whatever the others gave.  scripts/run_signoff starts the ECO
# revision's run once the base run has ended the checks of SIGNOFF_GATE_CHECKS and
# SIGNOFF_GATE_MB of memory is free, so that the two runs' memory peaks never meet
# (runs/closure_signoff.rst).  RECORD=1 writes the figures to runs/signoff.csv,
# which the check 'record' compares later runs with, and RELEASE=1 judges the
# release bars.  SIGNOFF_REVISIONS may name one revision alone.
SIGNOFF_CORES ?= 12
SIGNOFF_CORES_ECO ?= 8
SIGNOFF_GATE_CHECKS ?= routing
SIGNOFF_GATE_MB ?= 28000
SIGNOFF_REVISIONS ?= base eco
RECORD ?=
RELEASE ?=
SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)
FINAL_DEF := $(FLOW_DIR)/$(FINISH_STAGE).def
FINAL_NETLIST := $(FLOW_DIR)/export/$(FINISH_STAGE).v
OWN_CHECKS := floorplan-final check-layout check-clocks scan-shift xcheck xcheck-netlist model-check-views one-cycle-slack
OWN_CHECKS_BASE := $(OWN_CHECKS) model-check-planted
OWN_CHECKS_ECO := $(OWN_CHECKS) eco-equivalence
OWN_DIR := $(BUILD)/own
OWN_LOG_DIR ?= $(OWN_DIR)
ECO_OWN_MAKE = $(ECO_MAKE) FINISH_STAGE=$(ECO_FINISH_STAGE) EXPORT_STAGE=$(ECO_FINISH_STAGE) SCAN_REPORT=$(ECO_SCAN_REPORT) \
  CHECK_DEF=$(ECO_FINAL_DB:.odb=.def) CHECK_SPEF_DIR=$(BUILD)/signoff/$(DESIGN)_eco/parasitics \
  ONE_CYCLE_TABLE=$(BUILD)/signoff/$(DESIGN)_eco/timing/func/SS/sta.tsv
own_make_base = $(MAKE) --no-print-directory
own_make_eco = $(ECO_OWN_MAKE)
own_checks_base = $(OWN_CHECKS_BASE)
own_checks_eco = $(OWN_CHECKS_ECO)

.PHONY: own-checks-base own-checks-eco

# one revision's own checks, each with its log, a line each in own.txt
own-checks-base own-checks-eco: own-checks-%:
	@mkdir -p $(OWN_LOG_DIR) && rm -f $(OWN_LOG_DIR)/own.txt
	@failed=0; for check in $(own_checks_$*); do \
	  case $$check in eco-equivalence) runner="$(MAKE) --no-print-directory" ;; *) runner="$(own_make_$*)" ;; esac; \
	  if $$runner $$check > $(OWN_LOG_DIR)/$$check.log 2>&1; then echo "pass  $* $$check" >> $(OWN_LOG_DIR)/own.txt; \
	  else echo "FAIL  $* $$check ($(OWN_LOG_DIR)/$$check.log)" >> $(OWN_LOG_DIR)/own.txt; failed=1; fi; \
	done; cat $(OWN_LOG_DIR)/own.txt; exit $$failed

signoff: $(GDS_FILE) eco handoff
	$(MAKE) --no-print-directory EXPORT_STAGE=$(FINISH_STAGE) $(FINAL_NETLIST)
	$(ECO_OWN_MAKE) $(ECO_FLOW_DIR)/export/$(ECO_FINISH_STAGE).v
	scripts/run_signoff --out $(OWN_DIR) --revisions "$(SIGNOFF_REVISIONS)" --cores-base $(SIGNOFF_CORES) \
	  --cores-eco $(SIGNOFF_CORES_ECO) --gate-checks "$(SIGNOFF_GATE_CHECKS)" --gate-mb $(SIGNOFF_GATE_MB) \
	  $(if $(RECORD),--record) $(if $(RELEASE),--release)

# the [frozen] exceptions of the ECO revision's sign-off, from its change report
eco-frozen: $(ECO_FLOW_DIR)/changes.verdict
	scripts/eco_frozen_table $(ECO_REPORT_DIR)/changed_cells.txt signoff/$(DESIGN)_eco.frozen.toml

floorplan-final: $(FLOW_DIR)/$(FINISH_STAGE).odb $(NETLIST)
	scripts/check_floorplan $(FINAL_DEF) $(NETLIST)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/equivalence $(BUILD)/bench $(BUILD)/picture $(BUILD)/scan $(BUILD)/xcheck $(BUILD)/own $(BUILD)/signoff $(BUILD)/checks \
	  $(BUILD)/eco $(BUILD)/handoff $(BUILD)/channel

# layout checks on the routed design, and their bad cases
.PHONY: check-layout check-clocks test-checks one-cycle-slack

# worst setup slack at SS of the one-cycle path classes, from the sign-off's timing table
ONE_CYCLE_TABLE ?= $(BUILD)/signoff/$(DESIGN)/timing/func/SS/sta.tsv

one-cycle-slack:
	@scripts/one_cycle_slack $(ONE_CYCLE_TABLE)

CHECKS_DIR := $(BUILD)/checks
CHECK_DEF ?= $(FLOW_DIR)/$(LAST_STAGE).def
CHECK_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN)/parasitics

check-layout:
	@echo "== layout checks on $(CHECK_DEF)"
	@mkdir -p $(CHECKS_DIR)
	@scripts/check_layout $(CHECK_DEF) > $(CHECKS_DIR)/layout.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/layout.txt; exit $$status

check-clocks:
	@echo "== clock skew and insertion delay on $(CHECK_DEF)"
	@mkdir -p $(CHECKS_DIR)/clocks
	@scripts/check_clocks --def $(CHECK_DEF) --spef $(CHECK_SPEF_DIR) --out $(CHECKS_DIR)/clocks > $(CHECKS_DIR)/clocks.txt 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/clocks.txt; exit $$status

# each case must fail with exactly the output kept beside it
CHECK_CASES := floorplan layout layout_syntax clocks clocks_tt clocks_inputs eco_frozen_table model_check_tables pin_table one_cycle_slack one_cycle_slack_negative \
  channel_flops
check_case_floorplan := scripts/check_floorplan tests/cases/check_floorplan/bad_floorplan.def tests/cases/check_floorplan/bad_floorplan.v
check_case_layout := scripts/check_layout tests/cases/check_layout/bad_layout.def
check_case_layout_syntax := scripts/check_layout tests/cases/check_layout/bad_syntax.def
check_case_clocks := scripts/check_clocks --tables tests/cases/check_clocks/SS.tsv tests/cases/check_clocks/FF.tsv
# the SS table given as the TT table
check_case_clocks_tt := scripts/check_clocks --tables tests/cases/check_clocks/SS.tsv tests/cases/check_clocks/FF.tsv \
  tests/cases/check_clocks/SS.tsv
check_case_clocks_inputs := scripts/check_clocks --def tests/cases/check_layout/bad_layout.def --spef tests/cases/check_clocks \
  --out $(CHECKS_DIR)/cases/clocks_inputs
check_case_eco_frozen_table := scripts/eco_frozen_table tests/cases/eco_frozen_table/changed_cells.txt $(CHECKS_DIR)/cases/eco_frozen.toml
check_case_model_check_tables := scripts/compare_port_times tests/cases/model_check/netlist.tsv tests/cases/model_check/bad_model.tsv \
  $(CHECKS_DIR)/cases/model_check.tsv --tolerance $(MODEL_CHECK_TOLERANCE)
check_case_pin_table := scripts/pin_table tests/cases/pin_table/bad_pins.lef $(CHECKS_DIR)/cases/pins.rst
check_case_one_cycle_slack := scripts/one_cycle_slack tests/cases/one_cycle_slack/bad.tsv
check_case_one_cycle_slack_negative := scripts/one_cycle_slack tests/cases/one_cycle_slack/negative.tsv
# a flip-flop of no structure
check_case_channel_flops := scripts/channel_flops tests/cases/channel_flops/bad_netlist.v
check_expected_one_cycle_slack := tests/cases/one_cycle_slack/expected_bad.txt
check_expected_one_cycle_slack_negative := tests/cases/one_cycle_slack/expected_negative.txt
check_expected_floorplan := tests/cases/check_floorplan/expected.txt
check_expected_layout := tests/cases/check_layout/expected.txt
check_expected_layout_syntax := tests/cases/check_layout/expected_syntax.txt
check_expected_clocks := tests/cases/check_clocks/expected.txt
check_expected_clocks_tt := tests/cases/check_clocks/expected_tt.txt
check_expected_clocks_inputs := tests/cases/check_clocks/expected_inputs.txt
check_expected_eco_frozen_table := tests/cases/eco_frozen_table/expected.txt
check_expected_model_check_tables := tests/cases/model_check/expected_tables.txt
check_expected_pin_table := tests/cases/pin_table/expected.txt
check_expected_channel_flops := tests/cases/channel_flops/expected.txt

test-checks:
	@mkdir -p $(CHECKS_DIR)/cases
	@failed=0; $(foreach case,$(CHECK_CASES), \
	  $(check_case_$(case)) > $(CHECKS_DIR)/cases/$(case).txt 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && diff -u $(check_expected_$(case)) $(CHECKS_DIR)/cases/$(case).txt; then echo "pass  $(case) fails as expected"; \
	  else echo "FAIL  $(case) (exit $$status, $(CHECKS_DIR)/cases/$(case).txt)"; failed=1; fi;) \
	exit $$failed
