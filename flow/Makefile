# Layout flow of the slice and the top

ROOT    := $(abspath ..)
THREADS ?= 8

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include $(ROOT)/tools/tools.mk

# Process kit
PLATFORM    ?= $(FLOW_HOME)/platforms/asap7
FLAVOURS    := R L SL
TECH_LEF    := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS   := $(foreach v,$(FLAVOURS),$(PLATFORM)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
cell_libs    = $(foreach v,$(FLAVOURS),$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
                 AO_$(v)VT_$(1)_nldm_211120.lib.gz INVBUF_$(v)VT_$(1)_nldm_220122.lib.gz \
                 OA_$(v)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(v)VT_$(1)_nldm_211120.lib.gz \
                 SEQ_$(v)VT_$(1)_nldm_220123.lib))
MEMORIES    := fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64
MEMORY_LEFS := $(foreach m,$(MEMORIES),$(PLATFORM)/lef/$(m).lef)
MEMORY_LIBS := $(foreach m,$(MEMORIES),$(PLATFORM)/lib/NLDM/$(m).lib)

# Cells kept out of synthesis: the kit's congestion list, scan and gate cells, and flops without a scan twin
# (the reset synchronizers keep their asynchronous flops, which stay out of the chains)
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Cells kept out of repairs in layout, which may resize scan flops and gates
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*

# Levels, with their RTL taken from the design files unless given on the command line
rtl_of = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/$(1) 2>/dev/null)

slice_TOP        := arborg_slice
slice_DESIGN     := designs/slice.json
slice_RTL        ?= $(call rtl_of,$(slice_DESIGN))
slice_BLACKBOXES :=
slice_BLOCK_LEFS :=
slice_BLOCK_LIBS :=
slice_PICTURE_RESOLUTION := 0.25
slice_PICTURE_SCALE := 100%

top_TOP          := arborg_top
top_DESIGN       := design.json
top_RTL          ?= $(call rtl_of,$(top_DESIGN))
top_BLACKBOXES   := arborg_slice
top_BLOCK_LEFS   := build/flow/slice/arborg_slice.lef
top_BLOCK_LIBS   := build/flow/slice/arborg_slice_SS.lib
top_BLOCK_GDS    := build/flow/slice/final.gds
top_ROUTED_BLOCK_LEF := build/flow/slice/handoff/arborg_slice.lef
top_ROUTED_BLOCK_LIBS := build/flow/slice/handoff/arborg_slice_SS.lib
top_ROUTED_BLOCK_LIBS_FAST := build/flow/slice/handoff/arborg_slice_FF.lib
top_PICTURE_RESOLUTION := 0.25
top_PICTURE_SCALE := 50%

LEVELS := slice top
STAGES := floorplan pdn scan place cts route final

# Stream-out of the routed levels, with the kit's cell layouts; the memories have none
STREAM_TECH := $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS    := $(foreach v,$(FLAVOURS),$(PLATFORM)/gds/asap7sc7p5t_28_$(v)_220121a.gds)

export PLATFORM TECH_LEF CELL_LEFS THREADS HOOKS LAYOUT_DONT_USE

.PHONY: all early clean FORCE slice-abstract slice-handoff top-handoff $(foreach l,$(LEVELS),$(l)-synth $(addprefix $(l)-,$(STAGES)) $(l)-picture $(l)-route-picture)
all: slice-place top-place

# Placed databases of both levels, as DEF for the early sign-off run
early: slice-place top-place
	@echo "early: build/flow/slice/place.def and build/flow/top/place.def are ready"

# Rules of one level
define level_rules
$(1)_DIR := build/flow/$(1)
$(1)_OUT := $(ROOT)/build/flow/$(1)
$(1)_RUN := cd $(ROOT) && LEVEL=$(1) RESULTS=build/flow/$(1) DESIGN_TOP=$($(1)_TOP) SDC_FLOW=constraints/$(1)_func.sdc \
            MACRO_LEFS="$(MEMORY_LEFS) $($(1)_BLOCK_LEFS)" LIBS="$(call cell_libs,SS) $(MEMORY_LIBS) $($(1)_BLOCK_LIBS)"
$(1)_SHARED := $(ROOT)/flow/Makefile $(ROOT)/flow/common.tcl $(ROOT)/flow/$(1).tcl $(ROOT)/constraints/$(1)_func.sdc $(ROOT)/tools/tools.mk \
            $(addprefix $(ROOT)/,$($(1)_BLOCK_LEFS) $($(1)_BLOCK_LIBS))

$(1)-synth: $$($(1)_OUT)/synth.v
$(1)-floorplan: $$($(1)_OUT)/floorplan.odb
$(1)-pdn: $$($(1)_OUT)/pdn.odb
$(1)-scan: $$($(1)_OUT)/scan.odb
$(1)-place: $$($(1)_OUT)/place.def
$(1)-picture: $$($(1)_OUT)/place.png

$$($(1)_OUT)/synth.inputs: FORCE
	@STAMP_SETTINGS="$($(1)_TOP) $($(1)_BLACKBOXES) $(DONT_USE) $(SYNTH_EFFORT)" ./stamp.sh $$@ \
	    $(addprefix $(ROOT)/,$($(1)_RTL)) $(ROOT)/constraints/$(1)_func.sdc $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk
$$($(1)_OUT)/synth.v: $$($(1)_OUT)/synth.inputs
	@echo "$(1): synthesis"
	@cd $(ROOT) && SYNTH_OUT=$$($(1)_DIR) SYNTH_TOP=$($(1)_TOP) SYNTH_FILES="$($(1)_RTL)" \
	    SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_SDC=constraints/$(1)_func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" SYNTH_LIBS="$(call cell_libs,SS) $(MEMORY_LIBS)" \
	    SYNTH_DONT_USE="$(DONT_USE)" $(SYNTHESIZE) 2>&1 | tee $$($(1)_DIR)/synth.log

$$($(1)_OUT)/floorplan.inputs: $$($(1)_OUT)/synth.v $(addprefix $(ROOT)/,$($(1)_BLOCK_LEFS) $($(1)_BLOCK_LIBS)) FORCE
	@STAMP_SETTINGS=floorplan ./stamp.sh $$@ $$< $(ROOT)/flow/floorplan_$(1).tcl $$($(1)_SHARED)
$$($(1)_OUT)/floorplan.odb: $$($(1)_OUT)/floorplan.inputs
	@echo "$(1): floorplan"
	@$$($(1)_RUN) $(LAYOUT) flow/floorplan_$(1).tcl 2>&1 | tee $$($(1)_DIR)/floorplan.log

$$($(1)_OUT)/pdn.inputs: $$($(1)_OUT)/floorplan.odb FORCE
	@STAMP_SETTINGS=pdn ./stamp.sh $$@ $$< $(ROOT)/flow/pdn_$(1).tcl $$($(1)_SHARED)
$$($(1)_OUT)/pdn.odb: $$($(1)_OUT)/pdn.inputs
	@echo "$(1): pdn"
	@$$($(1)_RUN) $(LAYOUT) flow/pdn_$(1).tcl 2>&1 | tee $$($(1)_DIR)/pdn.log

$$($(1)_OUT)/scan.inputs: $$($(1)_OUT)/pdn.odb FORCE
	@STAMP_SETTINGS=scan ./stamp.sh $$@ $$< $(ROOT)/flow/scan.tcl $$($(1)_SHARED)
$$($(1)_OUT)/scan.odb: $$($(1)_OUT)/scan.inputs
	@echo "$(1): scan"
	@$$($(1)_RUN) $(LAYOUT) flow/scan.tcl 2>&1 | tee $$($(1)_DIR)/scan.log

$$($(1)_OUT)/place.inputs: $$($(1)_OUT)/scan.odb FORCE
	@STAMP_SETTINGS=place ./stamp.sh $$@ $$< $(ROOT)/flow/place.tcl $(ROOT)/flow/stitch.tcl $$($(1)_SHARED) \
	    $(wildcard $(ROOT)/$(HOOKS)/place*.tcl)
$$($(1)_OUT)/place.def: $$($(1)_OUT)/place.inputs
	@echo "$(1): place"
	@$$($(1)_RUN) $(LAYOUT) flow/place.tcl 2>&1 | tee $$($(1)_DIR)/place.log

# Stages after placement, timed at the slow and the fast corner, the top on the routed slice's views
$(1)_LATE_RUN := cd $(ROOT) && LEVEL=$(1) RESULTS=build/flow/$(1) DESIGN_TOP=$($(1)_TOP) SDC_FLOW=constraints/$(1)_func.sdc \
            MACRO_LEFS="$(MEMORY_LEFS) $($(1)_BLOCK_LEFS)" \
            LIBS="$(call cell_libs,SS) $(MEMORY_LIBS) $($(1)_ROUTED_BLOCK_LIBS)" \
            LIBS_FAST="$(call cell_libs,FF) $(MEMORY_LIBS) $($(1)_ROUTED_BLOCK_LIBS_FAST)"
$(1)_LATE_SHARED := $$($(1)_SHARED) $(ROOT)/flow/clock.tcl \
            $(addprefix $(ROOT)/,$($(1)_ROUTED_BLOCK_LEF) $($(1)_ROUTED_BLOCK_LIBS) $($(1)_ROUTED_BLOCK_LIBS_FAST))

$(1)-cts: $$($(1)_OUT)/cts.odb
$(1)-route: $$($(1)_OUT)/route.odb
$(1)-final: $$($(1)_OUT)/final.gds
$(1)-route-picture: $$($(1)_OUT)/final.png

$$($(1)_OUT)/cts.inputs: $$($(1)_OUT)/place.def $(addprefix $(ROOT)/,$($(1)_ROUTED_BLOCK_LEF) $($(1)_ROUTED_BLOCK_LIBS) $($(1)_ROUTED_BLOCK_LIBS_FAST)) FORCE
	@STAMP_SETTINGS=cts ./stamp.sh $$@ $$($(1)_OUT)/place.odb $(ROOT)/flow/cts.tcl $$($(1)_LATE_SHARED)
$$($(1)_OUT)/cts.odb: $$($(1)_OUT)/cts.inputs
	@echo "$(1): clock tree"
	@$$($(1)_LATE_RUN) $(LAYOUT) flow/cts.tcl 2>&1 | tee $$($(1)_DIR)/cts.log

$$($(1)_OUT)/route.inputs: $$($(1)_OUT)/cts.odb FORCE
	@STAMP_SETTINGS=route ./stamp.sh $$@ $$< $(ROOT)/flow/route.tcl $$($(1)_LATE_SHARED)
$$($(1)_OUT)/route.odb: $$($(1)_OUT)/route.inputs
	@echo "$(1): route"
	@$$($(1)_LATE_RUN) $(LAYOUT) flow/route.tcl 2>&1 | tee $$($(1)_DIR)/route.log

$$($(1)_OUT)/final.inputs: $$($(1)_OUT)/route.odb FORCE
	@STAMP_SETTINGS=final ./stamp.sh $$@ $$< $(ROOT)/flow/final.tcl $$($(1)_LATE_SHARED)
$$($(1)_OUT)/final.def: $$($(1)_OUT)/final.inputs
	@echo "$(1): final"
	@$$($(1)_LATE_RUN) $(LAYOUT) flow/final.tcl 2>&1 | tee $$($(1)_DIR)/final.log

$$($(1)_OUT)/final.gds: $$($(1)_OUT)/final.def $(ROOT)/flow/stream.py $(addprefix $(ROOT)/,$($(1)_BLOCK_GDS))
	@echo "$(1): stream"
	@cd $(ROOT) && STREAM_TOP=$($(1)_TOP) STREAM_TECH=$(STREAM_TECH) STREAM_DEF=$$($(1)_DIR)/final.def STREAM_GDS=$$($(1)_DIR)/final.gds \
	    STREAM_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $($(1)_BLOCK_LEFS)" STREAM_CELL_GDS="$(CELL_GDS)" STREAM_BLOCK_GDS="$($(1)_BLOCK_GDS)" \
	    STREAM_ALLOW_EMPTY='fake.*' python3 flow/stream.py 2>&1 | tee $$($(1)_DIR)/stream.log

$$($(1)_OUT)/final.png: $$($(1)_OUT)/final.def $(ROOT)/flow/picture.tcl
	@echo "$(1): routed picture"
	@cd $(ROOT) && PICTURE_DEF=$$($(1)_DIR)/final.def PICTURE=$$($(1)_DIR)/final.png PICTURE_RESOLUTION=$($(1)_PICTURE_RESOLUTION) \
	    MACRO_LEFS="$(MEMORY_LEFS) $($(1)_BLOCK_LEFS)" $(VIEW) flow/picture.tcl 2>&1 | tee $$($(1)_DIR)/final_picture.log
	@convert $$@ -resize $($(1)_PICTURE_SCALE) -colors 32 PNG8:$$($(1)_OUT)/final_small.png
	@echo "$(1): small picture in $$($(1)_DIR)/final_small.png"

$$($(1)_OUT)/place.png: $$($(1)_OUT)/place.def $(ROOT)/flow/picture.tcl
	@echo "$(1): picture"
	@cd $(ROOT) && PICTURE_DEF=$$($(1)_DIR)/place.def PICTURE=$$($(1)_DIR)/place.png PICTURE_RESOLUTION=$($(1)_PICTURE_RESOLUTION) \
	    MACRO_LEFS="$(MEMORY_LEFS) $($(1)_BLOCK_LEFS)" $(VIEW) flow/picture.tcl 2>&1 | tee $$($(1)_DIR)/picture.log
	@convert $$@ -resize $($(1)_PICTURE_SCALE) -colors 32 PNG8:$$($(1)_OUT)/place_small.png
	@echo "$(1): small picture in $$($(1)_DIR)/place_small.png"
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# Abstract of the slice: LEF, and Liberty written in one session for each corner, since a session with
# several corners gives every view the slow corner's clock-to-output
CORNERS := SS TT FF
slice-abstract: $(ROOT)/build/flow/slice/arborg_slice_SS.lib

$(ROOT)/build/flow/slice/arborg_slice.lef: $(ROOT)/build/flow/slice/arborg_slice_SS.lib

$(ROOT)/build/flow/slice/abstract.inputs: $(ROOT)/build/flow/slice/place.def FORCE
	@STAMP_SETTINGS=abstract ./stamp.sh $@ $(ROOT)/build/flow/slice/place.odb $(ROOT)/flow/abstract.tcl $(slice_SHARED)
$(ROOT)/build/flow/slice/arborg_slice_SS.lib: $(ROOT)/build/flow/slice/abstract.inputs
	@for corner in $(CORNERS); do \
	    echo "slice: abstract at $$corner"; \
	    cd $(ROOT) && LEVEL=slice RESULTS=build/flow/slice DESIGN_TOP=arborg_slice SDC_FLOW=constraints/slice_func.sdc \
	        MACRO_LEFS="$(MEMORY_LEFS)" LIBS="$$(echo $(call cell_libs,CORNER) | sed "s/CORNER/$$corner/g") $(MEMORY_LIBS)" \
	        CORNER=$$corner $(LAYOUT) flow/abstract.tcl 2>&1 | tee build/flow/slice/abstract_$$corner.log || exit 1; \
	done

# Hand-off views of each routed level, written as the abstract is, from the extracted layout
# (the slice's for the top, the top's for chip integration); the top is timed on the slice's view of each corner
slice_HANDOFF_BLOCK_LIBS :=
top_HANDOFF_BLOCK_LIBS   := build/flow/slice/handoff/arborg_slice_CORNER.lib

define handoff_rules
$(1)_HANDOFF     := $(ROOT)/build/flow/$(1)/handoff
$(1)_VIEW_BLOCKS := $(addprefix $(ROOT)/,$(foreach c,$(CORNERS),$(subst CORNER,$(c),$($(1)_HANDOFF_BLOCK_LIBS))))

$(1)-final: $(1)-handoff
$(1)-handoff: $$($(1)_HANDOFF)/$($(1)_TOP)_SS.lib
	@cd $(ROOT) && python3 scripts/check_views.py --top $($(1)_TOP) --corners "$(CORNERS)" build/flow/$(1)/handoff

$$($(1)_HANDOFF)/$($(1)_TOP).lef $$($(1)_HANDOFF)/$($(1)_TOP)_TT.lib $$($(1)_HANDOFF)/$($(1)_TOP)_FF.lib: \
    $$($(1)_HANDOFF)/$($(1)_TOP)_SS.lib

$(ROOT)/build/flow/$(1)/handoff.inputs: $(ROOT)/build/flow/$(1)/final.def $$($(1)_VIEW_BLOCKS) FORCE
	@STAMP_SETTINGS=handoff ./stamp.sh $$@ $(ROOT)/build/flow/$(1)/final.odb $(ROOT)/build/flow/$(1)/final.spef \
	    $(ROOT)/flow/abstract.tcl $$($(1)_SHARED) $$($(1)_VIEW_BLOCKS)
$$($(1)_HANDOFF)/$($(1)_TOP)_SS.lib: $(ROOT)/build/flow/$(1)/handoff.inputs
	@mkdir -p $$($(1)_HANDOFF)
	@for corner in $(CORNERS); do \
	    echo "$(1): hand-off view at $$$$corner"; \
	    cd $(ROOT) && LEVEL=$(1) RESULTS=build/flow/$(1) DESIGN_TOP=$($(1)_TOP) SDC_FLOW=constraints/$(1)_func.sdc \
	        MACRO_LEFS="$(MEMORY_LEFS) $($(1)_BLOCK_LEFS)" \
	        LIBS="$$$$(echo $(call cell_libs,CORNER) $(MEMORY_LIBS) $($(1)_HANDOFF_BLOCK_LIBS) | sed "s/CORNER/$$$$corner/g")" \
	        ABSTRACT_STAGE=final ABSTRACT_DIR=build/flow/$(1)/handoff \
	        CORNER=$$$$corner $(LAYOUT) flow/abstract.tcl 2>&1 | tee build/flow/$(1)/handoff_$$$$corner.log || exit 1; \
	done
endef
$(foreach l,$(LEVELS),$(eval $(call handoff_rules,$(l))))

clean:
	rm -rf $(ROOT)/build/flow/slice $(ROOT)/build/flow/top
