# Arborg-PCL

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
LEVELS      := slice top
OUT         := build/ci

include tools/equiv.mk
include scripts/checks.mk
include scripts/signoff_checks.mk

.PHONY: test model cases bench mutants flow routed routed-faults views-faults size layout equiv early floorplan scan reset-sim timing signoff clean

# Continuous integration: everything below, in order
test: model cases bench mutants flow routed size layout equiv early floorplan scan reset-sim timing

# Reference model and its cases
model:
	@echo "test: reference model"
	$(PYTHON) -m pytest -q model

cases:
	@echo "test: committed cases match the generator"
	$(PYTHON) model/gen_cases.py --check

# Lock, design description, testbench and coverage at each level
bench:
	@for level in $(LEVELS); do \
	    echo "test: sign-off lock, design, bench and coverage of $$level"; \
	    signoff run signoff/$$level.toml --only lock,design,bench,coverage --out $(OUT)/$$level-function; \
	done

mutants:
	@for level in $(LEVELS); do \
	    echo "test: sign-off mutants of $$level"; \
	    signoff run signoff/$$level.toml --only mutants -j 8 --out $(OUT)/$$level-mutants; \
	done

# Layout of both levels through routing and the GDS
flow:
	@echo "test: layout flow of both levels"
	$(MAKE) -C flow slice-final top-final

# Router markers and slack of each routed level, against the open items
routed: flow
	@echo "test: router markers and slack of the routed levels"
	$(PYTHON) scripts/check_routed.py --pending signoff/pending slice=build/flow/slice top=build/flow/top

# The same gate on a copy of the routed top with a hold miss, a marker and neither item open
routed-faults: flow
	@rm -rf build/faults/routed && mkdir -p build/faults/routed
	@sed 's/^final: fast hold  WNS .*/final: fast hold  WNS    -3.10 ps/' build/flow/top/final.log > build/faults/routed/final.log
	@printf 'violation type: Short\n\tbbox = ( 10.0, 20.0 ) - ( 10.1, 20.1 ) on Layer M3\n' > build/faults/routed/route_drc_final.rpt
	@grep -v '^top-final:slack\|^top-final:routing' signoff/pending > build/faults/routed/pending || true
	@status=0; $(PYTHON) scripts/check_routed.py --pending build/faults/routed/pending top=build/faults/routed || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "routed-faults: FAIL, hold miss and marker not caught"; exit 1; fi; \
	    echo "routed-faults: hold miss and marker caught"

# The hand-off view check on a copy of the top's views, once without the fast Liberty and once with a port cut from it
VIEWS := build/flow/top/handoff
views-faults: flow
	@rm -rf build/faults/views && mkdir -p build/faults/views/missing build/faults/views/port
	@cp $(VIEWS)/arborg_top.lef $(VIEWS)/arborg_top_SS.lib $(VIEWS)/arborg_top_TT.lib build/faults/views/missing
	@cp $(VIEWS)/arborg_top.lef $(VIEWS)/arborg_top_SS.lib $(VIEWS)/arborg_top_TT.lib build/faults/views/port
	@sed '/pin *( *"\?res0_valid"\? *)/d' $(VIEWS)/arborg_top_FF.lib > build/faults/views/port/arborg_top_FF.lib
	@for fault in missing port; do \
	    status=0; $(PYTHON) scripts/check_views.py --top arborg_top --corners "SS TT FF" build/faults/views/$$fault || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "views-faults: FAIL, $$fault view not caught"; exit 1; fi; \
	    echo "views-faults: $$fault view caught"; \
	done

# Last netlist of each level against the RTL
equiv: flow
	@echo "test: equivalence of the routed netlists"
	$(MAKE) equiv-slice NETLIST=build/flow/slice/final.def
	$(MAKE) equiv-top NETLIST=build/flow/top/final.def

# Cell count of each level's synthesized netlist
size: flow
	@for level in $(LEVELS); do \
	    echo "test: sign-off size of $$level"; \
	    signoff run signoff/$$level.toml --only size --out $(OUT)/$$level-size; \
	done

# Macros and supply grid of each placed level
layout: flow
	@for level in $(LEVELS); do \
	    echo "test: sign-off macros and grid of the placed $$level"; \
	    signoff run signoff/$$level.toml --only macros,grid -D stage=place --out $(OUT)/$$level-layout; \
	done

# Constraints and taps of each placed level
early: flow
	@for level in $(LEVELS); do \
	    echo "test: early sign-off of $$level"; \
	    signoff run signoff/$$level.toml --early build/flow/$$level/place.def --out $(OUT)/$$level-early; \
	done

# Floorplan and scan targets of each placed level
floorplan: flow
	@for level in $(LEVELS); do \
	    echo "test: floorplan targets of $$level"; \
	    openroad -python -no_splash -exit scripts/check_floorplan.py $$level \
	        build/flow/$$level/place.def build/flow/$$level/floorplan.def; \
	done

# Shift through every scan chain, and four-state reset of each placed level
scan: flow
	@echo "test: scan shift of both levels"
	$(MAKE) scan-shift

reset-sim: flow
	@echo "test: four-state reset of both levels"
	$(MAKE) four-state

# Routed slack: the slice's own, then both levels flat, and the clock measurements
timing: flow
	@echo "test: sign-off slack and electrical checks of the routed slice"
	signoff run signoff/slice.toml --only slack,electrical --out $(OUT)/slice-timing
	@echo "test: flat timing of both levels"
	$(MAKE) flat-timing
	@echo "test: clock, threshold, utilization and channel measurements"
	$(MAKE) measure

# Whole sign-off of every level, the slice first, then the project's own checks of the routed levels
# (give SIGNOFF_ARGS=--record to renew runs/signoff.csv)
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) -C flow slice-final top-final
	$(PYTHON) scripts/power_sources.py build/flow/top/final.def build/power/top_sources.toml
	@cmp -s build/power/top_sources.toml signoff/top_sources.toml || \
	    { echo "signoff: the routed top's feed points differ from signoff/top_sources.toml; write them there"; exit 1; }
	signoff run signoff/slice.toml -j 8 $(SIGNOFF_ARGS)
	signoff run signoff/top.toml -j 8 $(SIGNOFF_ARGS)
	$(MAKE) floorplan scan reset-sim flat-timing measure flat-ir

clean:
	rm -rf build/ci build/flow build/equiv
