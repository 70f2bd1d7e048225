# ============================================================================
# Makefile
# Build, layout and checks of rim_top
# ============================================================================

include tools/tools.mk

RTL        := $(sort $(wildcard rtl/*.sv))
SDC        := constraints/rim_top.func.sdc constraints/rim_top.shift.sdc
FLOW_BUILD := build/flow
STAMPS     := build/flow/stamps
PYTHON     ?= python3

.PHONY: all ci synth floorplan place early check-floorplan picture equivalence signoff-ci FORCE
all: place

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(STAMPS)/synth.sha: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(content_stamp)

build/synth/rim_top.v: $(STAMPS)/synth.sha
	$(call run_synthesis,build/synth,$(RTL))

synth: build/synth/rim_top.v

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
$(STAMPS)/floorplan.sha: build/synth/rim_top.v $(SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl FORCE
	$(content_stamp)

$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_layout,flow/floorplan.tcl,$(FLOW_BUILD)/1_floorplan.log,FLOW_NETLIST=build/synth/rim_top.v)

$(STAMPS)/place.sha: $(FLOW_BUILD)/1_floorplan.odb flow/place.tcl flow/scan.tcl FORCE
	$(content_stamp)

$(FLOW_BUILD)/2_place.def: $(STAMPS)/place.sha
	$(call run_layout,flow/place.tcl,$(FLOW_BUILD)/2_place.log,FLOW_DB=$(FLOW_BUILD)/1_floorplan.odb)

floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/2_place.def

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
early: $(FLOW_BUILD)/2_place.def
	signoff run signoff/rim_top.toml -j $(THREADS) --out build/signoff/early --early $(FLOW_BUILD)/2_place.def

check-floorplan: $(FLOW_BUILD)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --test $(FLOW_BUILD)/2_place.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/2_place.def

picture: $(FLOW_BUILD)/2_place.def
	$(PYTHON) scripts/picture.py $(FLOW_BUILD)/2_place.def $(FLOW_BUILD)/2_place.png

equivalence: build/synth/rim_top.v
	$(call run_equivalence,build/flow/equivalence,$(RTL))

signoff-ci:
	signoff run signoff/rim_top.toml -j $(THREADS) --out build/signoff/ci --only lock,design,bench,mutants

ci: signoff-ci synth place equivalence early check-floorplan
