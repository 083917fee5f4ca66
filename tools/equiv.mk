# Equivalence checking with eqcheck

EQUIV_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
EQUIV_PROVE   := $(EQUIV_ROOT)/tools/equiv/prove.sh
EQUIV_OUT     ?= $(EQUIV_ROOT)/build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 3600

# Kit views, slow corner
EQUIV_KIT       ?= $(FLOW_HOME)/platforms/asap7
EQUIV_CELL_LIBS := $(foreach v,R L SL,$(addprefix $(EQUIV_KIT)/lib/NLDM/asap7sc7p5t_, \
                     AO_$(v)VT_SS_nldm_211120.lib.gz INVBUF_$(v)VT_SS_nldm_220122.lib.gz \
                     OA_$(v)VT_SS_nldm_211120.lib.gz SIMPLE_$(v)VT_SS_nldm_211120.lib.gz \
                     SEQ_$(v)VT_SS_nldm_220123.lib))
EQUIV_CELL_LEFS := $(EQUIV_KIT)/lef/asap7_tech_1x_201209.lef \
                   $(foreach v,R L SL,$(EQUIV_KIT)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
equiv_macro_libs = $(foreach m,$(1),$(EQUIV_KIT)/lib/NLDM/$(m).lib)
equiv_macro_lefs = $(foreach m,$(1),$(EQUIV_KIT)/lef/$(m).lef)

# Slice, with its memories compared at their pins
EQUIV_SLICE_RTL    ?= $(sort $(wildcard $(EQUIV_ROOT)/rtl/common/*.sv $(EQUIV_ROOT)/rtl/slice/*.sv))
EQUIV_SLICE_MACROS := fakeram7_64x256 fakeram7_64x28
EQUIV_SLICE_ARGS    = --level slice --top arborg_slice --clock clk_core \
                      $(addprefix --macro-lib ,$(call equiv_macro_libs,$(EQUIV_SLICE_MACROS))) \
                      $(addprefix --lef ,$(EQUIV_CELL_LEFS) $(call equiv_macro_lefs,$(EQUIV_SLICE_MACROS)))

# Top, with the slices as boxes since each is proved at its own level
EQUIV_TOP_RTL      ?= $(sort $(wildcard $(EQUIV_ROOT)/rtl/common/*.sv $(EQUIV_ROOT)/rtl/slice/*.sv \
                        $(EQUIV_ROOT)/rtl/top/*.sv))
EQUIV_TOP_MACROS   := fakeregfile_128x64
EQUIV_SLICE_LEF    ?= $(EQUIV_ROOT)/build/flow/slice/arborg_slice.lef
EQUIV_TOP_ARGS      = --level top --top arborg_top --clock clk_core --clock clk_fab --blackbox arborg_slice \
                      $(addprefix --macro-lib ,$(call equiv_macro_libs,$(EQUIV_TOP_MACROS))) \
                      $(addprefix --lef ,$(EQUIV_CELL_LEFS) $(call equiv_macro_lefs,$(EQUIV_TOP_MACROS)) \
                        $(EQUIV_SLICE_LEF))

# Scan held in functional mode, and its outputs left out on both sides
EQUIV_COMMON_ARGS = --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
                    --constant scan_en=0 --constant scan_mode=0 --remove-port scan_out \
                    $(addprefix --lib ,$(EQUIV_CELL_LIBS)) $(if $(EQUIV_STAGES),--stages $(EQUIV_STAGES))

# Gate swapped in the copy for the check that must fail
EQUIV_FAULT ?= XOR2x2 XNOR2x2

# Keep the including Makefile's default goal
equiv_default_goal := $(.DEFAULT_GOAL)

.PHONY: equiv-slice equiv-top equiv-slice-fault equiv-top-fault equiv-netlist-given

equiv-netlist-given:
	@test -n "$(NETLIST)" || { echo "equiv: give NETLIST=file (.v or .def)"; exit 2; }

equiv-slice: equiv-netlist-given
	@$(EQUIV_PROVE) $(EQUIV_SLICE_ARGS) $(EQUIV_COMMON_ARGS) --netlist $(NETLIST) \
	    --work $(EQUIV_OUT)/slice $(EQUIV_SLICE_RTL)

equiv-top: equiv-netlist-given
	@$(EQUIV_PROVE) $(EQUIV_TOP_ARGS) $(EQUIV_COMMON_ARGS) --netlist $(NETLIST) \
	    --work $(EQUIV_OUT)/top $(EQUIV_TOP_RTL)

equiv-slice-fault: equiv-netlist-given
	@$(EQUIV_PROVE) $(EQUIV_SLICE_ARGS) $(EQUIV_COMMON_ARGS) --netlist $(NETLIST) \
	    --work $(EQUIV_OUT)/slice_fault --fault "$(EQUIV_FAULT)" $(EQUIV_SLICE_RTL)

equiv-top-fault: equiv-netlist-given
	@$(EQUIV_PROVE) $(EQUIV_TOP_ARGS) $(EQUIV_COMMON_ARGS) --netlist $(NETLIST) \
	    --work $(EQUIV_OUT)/top_fault --fault "$(EQUIV_FAULT)" $(EQUIV_TOP_RTL)

.DEFAULT_GOAL := $(equiv_default_goal)
