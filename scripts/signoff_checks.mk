# Flat timing and measurements of the routed levels

SIGNOFF_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON ?= python3

# Timer and kit
SIGNOFF_CHECKS_TIMER ?= $(SIGNOFF_CHECKS_ROOT)/tools/timing/timer.sh
SIGNOFF_CHECKS_KIT   ?= $(FLOW_HOME)/platforms/asap7

# Routed levels under test
FLAT_SLICE      ?= $(SIGNOFF_CHECKS_ROOT)/build/flow/slice
FLAT_TOP        ?= $(SIGNOFF_CHECKS_ROOT)/build/flow/top
FLAT_INSTANCES  := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_OUT        ?= $(SIGNOFF_CHECKS_ROOT)/build/flat_timing
MEASURE_OUT     ?= $(SIGNOFF_CHECKS_ROOT)/build/measure

# Stage stamps that both levels must still match, so that a top routed on an older slice is refused
FLAT_STAMPS     ?= $(FLAT_SLICE)/final.inputs $(FLAT_TOP)/final.inputs

flat_spefs = $(foreach i,$(1),--spef $(i)=$(FLAT_SLICE)/final.spef)
FLAT_DESIGN = --timer $(SIGNOFF_CHECKS_TIMER) --kit $(SIGNOFF_CHECKS_KIT) \
              --top-netlist $(FLAT_TOP)/final.v --top-spef $(FLAT_TOP)/final.spef \
              --block-netlist $(FLAT_SLICE)/final.v $(addprefix --stamp ,$(FLAT_STAMPS))

FLAT_TIMING_ARGS = $(FLAT_DESIGN) $(call flat_spefs,$(FLAT_INSTANCES)) \
                   --constraints $(SIGNOFF_CHECKS_ROOT)/constraints --jobs 4

MEASURE_LEFS = $(SIGNOFF_CHECKS_KIT)/lef/asap7_tech_1x_201209.lef \
               $(foreach v,R L SL,$(SIGNOFF_CHECKS_KIT)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
               $(foreach m,fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64,$(SIGNOFF_CHECKS_KIT)/lef/$(m).lef) \
               $(FLAT_SLICE)/arborg_slice.lef
MEASURE_ARGS = $(FLAT_DESIGN) $(call flat_spefs,$(FLAT_INSTANCES)) \
               --sdc $(SIGNOFF_CHECKS_ROOT)/constraints/top_func.sdc --block-def $(FLAT_SLICE)/final.def \
               $(addprefix --lef ,$(MEASURE_LEFS))

# Flat static drop: both levels' layouts, the top's feed points and each level's whole sign-off run
FLAT_IR_SOLVER  ?= $(SIGNOFF_CHECKS_ROOT)/tools/power/solver.sh
FLAT_IR_OUT     ?= $(SIGNOFF_CHECKS_ROOT)/build/flat_ir
FLAT_IR_RUNS    ?= $(SIGNOFF_CHECKS_ROOT)/build/signoff
FLAT_IR_SOURCES ?= $(SIGNOFF_CHECKS_ROOT)/signoff/top_sources.toml
FLAT_IR_ARGS = --solver $(FLAT_IR_SOLVER) --kit $(SIGNOFF_CHECKS_KIT) \
               --top-def $(FLAT_TOP)/final.def --block-def $(FLAT_SLICE)/final.def --instances $(FLAT_INSTANCES) \
               --sources $(FLAT_IR_SOURCES) \
               --top-power $(FLAT_IR_RUNS)/top-final --block-power $(FLAT_IR_RUNS)/slice-final

# Run a check that must fail with the given status
signoff_checks_expect = status=0; $(1) || status=$$?; \
    if [ $$status -ne $(2) ]; then echo "signoff_checks: FAIL, $(3) not caught (status $$status)"; exit 1; fi; \
    echo "signoff_checks: $(3) caught"

# Keep the including Makefile's default goal
signoff_checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: flat-timing flat-timing-faults measure measure-faults flat-ir flat-ir-faults

# Three modes at SS and FF, four sessions of one thread at a time: 3 min
flat-timing:
	$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/flat_timing/run.py $(FLAT_TIMING_ARGS) --out $(FLAT_OUT)/run

# Leave out u_slice3's parasitics, then ask for 50 ps of slack: 1.8 min
flat-timing-faults:
	@$(call signoff_checks_expect,$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/flat_timing/run.py $(FLAT_DESIGN) \
	    $(call flat_spefs,u_slice0 u_slice1 u_slice2) --constraints $(SIGNOFF_CHECKS_ROOT)/constraints \
	    --modes func --corners SS --out $(FLAT_OUT)/faults/no_spef,2,missing slice parasitics)
	@$(call signoff_checks_expect,$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/flat_timing/run.py $(FLAT_TIMING_ARGS) \
	    --modes func --corners SS --margin 50 --out $(FLAT_OUT)/faults/margin,1,slack under a 50 ps margin)

# Clock at SS, TT and FF, three sessions of one thread, and both layouts: 1.2 min
measure:
	$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/measure/measure.py $(MEASURE_ARGS) --top-def $(FLAT_TOP)/final.def \
	    --out $(MEASURE_OUT)/run

# Ask for 20 ps of skew, then move slice 1 north by 3 um in a copy of the top: 2.9 min
measure-faults:
	@$(call signoff_checks_expect,$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/measure/measure.py $(MEASURE_ARGS) \
	    --top-def $(FLAT_TOP)/final.def --max-skew 20 --out $(MEASURE_OUT)/faults/skew,1,skew over 20 ps)
	@mkdir -p $(MEASURE_OUT)/faults
	$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/measure/move_block.py $(FLAT_TOP)/final.def --instance u_slice1 \
	    --north 3 --out $(MEASURE_OUT)/faults/moved.def
	@$(call signoff_checks_expect,$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/measure/measure.py $(MEASURE_ARGS) \
	    --top-def $(MEASURE_OUT)/faults/moved.def --out $(MEASURE_OUT)/faults/moved,1,slice 1 moved north)

# Both supplies, flat and each slice alone: 1 min
flat-ir:
	$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/flat_ir/run.py $(FLAT_IR_ARGS) --out $(FLAT_IR_OUT)/run

# Ask for a top share of 0.2%, then give the slice's run as the top's: 1 min
flat-ir-faults:
	@$(call signoff_checks_expect,$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/flat_ir/run.py $(FLAT_IR_ARGS) \
	    --top-pct 0.2 --nets VDD --out $(FLAT_IR_OUT)/faults/share,1,top share over 0.2%)
	@$(call signoff_checks_expect,$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/flat_ir/run.py $(FLAT_IR_ARGS) \
	    --top-power $(FLAT_IR_RUNS)/slice-final --nets VDD --out $(FLAT_IR_OUT)/faults/run,2,powers of another layout)

.DEFAULT_GOAL := $(signoff_checks_default_goal)
