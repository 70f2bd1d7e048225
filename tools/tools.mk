# ============================================================================
# tools.mk
# Tool command lines for synthesis, layout and equivalence
# ============================================================================

THREADS       ?= 6
NUM_ENGINES   ?= 1
SYNTHESIS     := gatesyn
LAYOUT        := laypnr
EQUIVALENCE   := eqcheck
SIMULATOR     := poppy

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp holds the checksums of its inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new file date.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "NUM_ENGINES=$(NUM_ENGINES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# $(1): output folder, $(2): sources
define run_synthesis
	@mkdir -p $(1)
	$(SYNTHESIS) tools/synth.tcl $(1) $(NUM_ENGINES) $(THREADS) $(2) > $(1)/synth.log 2>&1 \
	    || (tail -20 $(1)/synth.log; exit 1)
	$(SYNTHESIS) counts --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --top rim_top -o $(1)/cell_counts.txt $(1)/rim_top.v
	@grep -E "FLOW-040" $(1)/synth.log
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# $(1): stage script, $(2): log, then FLOW_* variables for the stage
define run_layout
	@mkdir -p $(FLOW_BUILD)
	env FLOW_BUILD=$(FLOW_BUILD) $(3) $(LAYOUT) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	    || (grep -E "ERROR|Error" $(2) | tail -5; exit 1)
endef

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# $(1): folder, $(2): sources, $(3): netlist. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level below. Scan is held off, and the scan
# outputs, which only the stitched netlist drives, are left out of both.
define run_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	$(PYTHON) scripts/drop_port.py $(3) $(1)/in/net.v scan_out
	cp -r build/synth/stages $(1)/in/stages
	$(SYNTHESIS) ref --top rim_top -G NUM_ENGINES=$(NUM_ENGINES) \
	    --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(2)
	sed -e 's|@LIB@|$(FLOW_HOME)/platforms/ihp-sg13g2/lib|g' tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 \
	    || (tail -20 eqcheck.log; exit 1)
	@grep -E "Verdict" $(1)/eqcheck.log
endef
