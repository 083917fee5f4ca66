# Scan shift and four-state reset checks

CHECKS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON        ?= python3
CHECKS_THREADS ?= 4

# Simulator and netlist writer
CHECKS_NETLIST  ?= $(CHECKS_ROOT)/tools/sim/def_netlist.sh
CHECKS_SIMULATE ?= $(CHECKS_ROOT)/tools/sim/simulate.sh --threads $(CHECKS_THREADS)

# Kit views and macro models
CHECKS_KIT        ?= $(FLOW_HOME)/platforms/asap7
CHECKS_CELL_LEFS  := $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef \
                     $(foreach v,R L SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
CHECKS_SLICE_LEFS := $(CHECKS_CELL_LEFS) $(CHECKS_KIT)/lef/fakeram7_64x256.lef $(CHECKS_KIT)/lef/fakeram7_64x28.lef
CHECKS_SLICE_ABSTRACT ?= $(CHECKS_ROOT)/build/flow/slice/arborg_slice.lef
CHECKS_TOP_LEFS   := $(CHECKS_CELL_LEFS) $(CHECKS_KIT)/lef/fakeregfile_128x64.lef $(CHECKS_SLICE_ABSTRACT)
CHECKS_SLICE_MODELS := $(CHECKS_ROOT)/rtl/macro_models/fakeram7_64x256.sv $(CHECKS_ROOT)/rtl/macro_models/fakeram7_64x28.sv
CHECKS_TOP_MODELS   := $(CHECKS_ROOT)/rtl/macro_models/fakeregfile_128x64.sv

# Layouts under test: the routed levels
SCAN_SHIFT_SLICE_DEF ?= $(CHECKS_ROOT)/build/flow/slice/final.def
SCAN_SHIFT_TOP_DEF   ?= $(CHECKS_ROOT)/build/flow/top/final.def
SCAN_SHIFT_OUT       ?= $(CHECKS_ROOT)/build/scan_shift
FOUR_STATE_SLICE     ?= $(CHECKS_ROOT)/build/flow/slice/final.def
FOUR_STATE_TOP       ?= $(CHECKS_ROOT)/build/flow/top/final.def
FOUR_STATE_OUT       ?= $(CHECKS_ROOT)/build/four_state

# Chain order to keep: that of the placed level, which the stitcher wrote
SCAN_SHIFT_SLICE_REFERENCE ?= $(CHECKS_ROOT)/build/flow/slice/place.def
SCAN_SHIFT_TOP_REFERENCE   ?= $(CHECKS_ROOT)/build/flow/top/place.def

# Outputs that must be known in every cycle after reset
FOUR_STATE_SLICE_CONTROL := res_valid res_hit cfg_error
FOUR_STATE_TOP_CONTROL   := $(foreach p,0 1 2 3,res$(p)_valid res$(p)_hit) ahb_hreadyout ahb_hresp

checks_lefs = $(addprefix --lef ,$(1))
checks_models = $(addprefix --model ,$(1))

SCAN_SHIFT_COMMON = --netlist-command "$(CHECKS_NETLIST)" --simulate "$(CHECKS_SIMULATE)"
SCAN_SHIFT_SLICE_ARGS = --level slice $(call checks_lefs,$(CHECKS_SLICE_LEFS)) --clocks clk_core=0-15 \
                        $(call checks_models,$(CHECKS_SLICE_MODELS)) $(SCAN_SHIFT_COMMON)
SCAN_SHIFT_TOP_ARGS   = --level top $(call checks_lefs,$(CHECKS_TOP_LEFS)) --block arborg_slice \
                        --clocks "clk_core=64-78 clk_fab=79" $(call checks_models,$(CHECKS_TOP_MODELS)) \
                        $(SCAN_SHIFT_COMMON)

# The top runs with the slice's own netlist in each of its four places
FOUR_STATE_COMMON = --netlist-command "$(CHECKS_NETLIST)" --simulate "$(CHECKS_SIMULATE)"
FOUR_STATE_SLICE_ARGS = --level slice --top arborg_slice --clock clk_core=0.74 $(call checks_lefs,$(CHECKS_SLICE_LEFS)) \
                        $(call checks_models,$(CHECKS_SLICE_MODELS)) --reset rst_n:clk_core \
                        --control "$(FOUR_STATE_SLICE_CONTROL)" $(FOUR_STATE_COMMON)
FOUR_STATE_TOP_ARGS   = --level top --top arborg_top --clock clk_core=0.74 --clock clk_fab=2.5 \
                        $(call checks_lefs,$(CHECKS_TOP_LEFS)) \
                        --block $(FOUR_STATE_SLICE) $(addprefix --block-lef ,$(CHECKS_SLICE_LEFS)) \
                        $(call checks_models,$(CHECKS_SLICE_MODELS) $(CHECKS_TOP_MODELS)) \
                        --reset rst_core_n:clk_core --reset ahb_hresetn:clk_fab \
                        --high ahb_hready --control "$(FOUR_STATE_TOP_CONTROL)" $(FOUR_STATE_COMMON)

# Run a check that must find the fault it is given
checks_expect_fault = status=0; $(1) || status=$$?; \
    if [ $$status -ne 1 ]; then echo "checks: FAIL, $(2) not caught (status $$status)"; exit 1; fi; \
    echo "checks: $(2) caught"

# Keep the including Makefile's default goal
checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-faults \
        four-state four-state-slice four-state-top four-state-faults

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift/check.py $(SCAN_SHIFT_SLICE_ARGS) --def $(SCAN_SHIFT_SLICE_DEF) \
	    $(if $(SCAN_SHIFT_SLICE_REFERENCE),--reference $(SCAN_SHIFT_SLICE_REFERENCE)) --work $(SCAN_SHIFT_OUT)/slice

scan-shift-top:
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift/check.py $(SCAN_SHIFT_TOP_ARGS) --def $(SCAN_SHIFT_TOP_DEF) \
	    $(if $(SCAN_SHIFT_TOP_REFERENCE),--reference $(SCAN_SHIFT_TOP_REFERENCE)) --work $(SCAN_SHIFT_OUT)/top

# Cut one scan input of the routed slice, and swap two flops against the placed order
scan-shift-faults:
	@mkdir -p $(SCAN_SHIFT_OUT)/faults
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift/trace.py $(SCAN_SHIFT_SLICE_DEF) \
	    $(call checks_lefs,$(CHECKS_SLICE_LEFS)) --out $(SCAN_SHIFT_OUT)/faults/chains.json
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift/bad_def.py $(SCAN_SHIFT_SLICE_DEF) $(SCAN_SHIFT_OUT)/faults/chains.json \
	    --fault cut --chain 5 --out $(SCAN_SHIFT_OUT)/faults/cut.def
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift/bad_def.py $(SCAN_SHIFT_SLICE_DEF) $(SCAN_SHIFT_OUT)/faults/chains.json \
	    --fault reorder --chain 5 --out $(SCAN_SHIFT_OUT)/faults/reorder.def
	@$(call checks_expect_fault,$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift/check.py $(SCAN_SHIFT_SLICE_ARGS) \
	    --def $(SCAN_SHIFT_OUT)/faults/cut.def --reference $(SCAN_SHIFT_SLICE_REFERENCE) \
	    --work $(SCAN_SHIFT_OUT)/faults/cut,cut scan input)
	@$(call checks_expect_fault,$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift/check.py $(SCAN_SHIFT_SLICE_ARGS) \
	    --def $(SCAN_SHIFT_OUT)/faults/reorder.def --reference $(SCAN_SHIFT_SLICE_REFERENCE) \
	    --work $(SCAN_SHIFT_OUT)/faults/reorder,reordered chain)

four-state: four-state-slice four-state-top

four-state-slice:
	$(PYTHON) $(CHECKS_ROOT)/scripts/four_state/check.py $(FOUR_STATE_SLICE_ARGS) --netlist $(FOUR_STATE_SLICE) \
	    --work $(FOUR_STATE_OUT)/slice

four-state-top:
	$(PYTHON) $(CHECKS_ROOT)/scripts/four_state/check.py $(FOUR_STATE_TOP_ARGS) --netlist $(FOUR_STATE_TOP) \
	    --work $(FOUR_STATE_OUT)/top

# Cut the reset of the slice's cfg_error register
four-state-faults:
	@mkdir -p $(FOUR_STATE_OUT)/faults
	$(PYTHON) $(CHECKS_ROOT)/scripts/four_state/cut_reset.py $(FOUR_STATE_SLICE) --flop 'u_loader.cfg_error$$_SDFFE_PP0P_' \
	    --reset rst_n $(call checks_lefs,$(CHECKS_SLICE_LEFS)) --out $(FOUR_STATE_OUT)/faults/cut_reset.def
	@$(call checks_expect_fault,$(PYTHON) $(CHECKS_ROOT)/scripts/four_state/check.py $(FOUR_STATE_SLICE_ARGS) \
	    --netlist $(FOUR_STATE_OUT)/faults/cut_reset.def --work $(FOUR_STATE_OUT)/faults/cut_reset,cut reset)

.DEFAULT_GOAL := $(checks_default_goal)
