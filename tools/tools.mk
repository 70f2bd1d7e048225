# =====================================================================
# tools.mk
# Tool command lines for synthesis, layout and equivalence
# =====================================================================

THREADS       ?= 6
THREADS_FLOW  := 8
NUM_ENGINES   ?= 3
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
# Synthesis and layout run at THREADS_FLOW whatever THREADS says, so that
# the side jobs of CI can take fewer threads while the layout keeps its own.
# $(1): output folder, $(2): sources
define run_synthesis
	@mkdir -p $(1)
	$(SYNTHESIS) tools/synth.tcl $(1) $(NUM_ENGINES) $(THREADS_FLOW) $(2) > $(1)/synth.log 2>&1 \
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
	env FLOW_BUILD=$(FLOW_BUILD) $(3) $(LAYOUT) -threads $(THREADS_FLOW) -exit $(1) > $(2) 2>&1 \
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

# ---------------------------------------------------------------------------
# Gate-level simulation
# ---------------------------------------------------------------------------
GATE      := build/gate
GATE_NET  ?= $(FLOW_BUILD)/final.v
GATE_SIM  := $(SIMULATOR) sim --threads 3 --build-threads 3 --seed 1
GATE_PASS := grep -E "^[1-9][0-9]* passed, 0 failed$$"

.PHONY: gate gate-scan gate-reset gate-latency gate-negative
gate: gate-scan gate-reset gate-latency gate-negative

$(GATE)/rtl.f: design.json
	@mkdir -p $(GATE)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $@

gate-scan:
	@mkdir -p $(GATE)/net
	$(PYTHON) scripts/gate_chains.py $(GATE_NET) $(GATE)/net
	$(GATE_SIM) -nospecify -f tb/gate/scan.f +incdir+$(GATE)/net $(GATE_NET) --top gate_scan_tb \
	    +chains=$(GATE)/net/chains.txt > $(GATE)/scan.log 2>&1 || (tail -30 $(GATE)/scan.log; exit 1)
	tail -1 $(GATE)/scan.log | $(GATE_PASS)

gate-reset: $(GATE)/rtl.f
	$(GATE_SIM) -f tb/gate/reset.f -f $(GATE)/rtl.f --top gate_reset_tb \
	    > $(GATE)/reset_rtl.log 2>&1 || (tail -20 $(GATE)/reset_rtl.log; exit 1)
	tail -1 $(GATE)/reset_rtl.log | $(GATE_PASS)
	$(GATE_SIM) -nospecify -f tb/gate/reset.f $(GATE_NET) --top gate_reset_tb \
	    > $(GATE)/reset_net.log 2>&1 || (tail -20 $(GATE)/reset_net.log; exit 1)
	tail -1 $(GATE)/reset_net.log | $(GATE_PASS)

gate-latency: $(GATE)/rtl.f
	$(PYTHON) scripts/gate_hooks.py --rtl $(GATE)/rtl
	$(GATE_SIM) -f tb/gate/latency.f -f $(GATE)/rtl.f +incdir+$(GATE)/rtl --top gate_latency_tb \
	    > $(GATE)/latency_rtl.log 2>&1 || (tail -30 $(GATE)/latency_rtl.log; exit 1)
	tail -1 $(GATE)/latency_rtl.log | $(GATE_PASS)
	$(PYTHON) scripts/gate_hooks.py $(GATE_NET) $(GATE)/net
	$(GATE_SIM) -nospecify -f tb/gate/latency.f +incdir+$(GATE)/net $(GATE_NET) --top gate_latency_tb \
	    > $(GATE)/latency.log 2>&1 || (tail -30 $(GATE)/latency.log; exit 1)
	tail -1 $(GATE)/latency.log | $(GATE_PASS)

# Each check on a damaged copy of the netlist, with the files of the good one
gate-negative: gate-scan gate-latency
	@mkdir -p $(GATE)/bad
	$(PYTHON) scripts/gate_chains.py --test $(GATE_NET)
	$(PYTHON) scripts/gate_mutate.py $(GATE_NET) $(GATE)/bad/scan.v --order $(GATE)/net/chain_order.txt \
	    swap:2:47% cut:4:66% sce:6:28%
	status=0; $(GATE_SIM) -nospecify -f tb/gate/scan.f +incdir+$(GATE)/net $(GATE)/bad/scan.v --top gate_scan_tb \
	    +chains=$(GATE)/net/chains.txt > $(GATE)/bad/scan.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/gate_expect.py $(GATE)/bad/scan.log --status $$status \
	    --fail "chain 2 flops in traced order" \
	    --fail "chain 4 returns the pattern" --fail "chain 4 length" --fail "chain 4 flops in traced order" \
	    --fail "chain 6 returns the pattern" --fail "chain 6 length" --fail "chain 6 flops in traced order"
	$(PYTHON) scripts/gate_mutate.py $(GATE_NET) $(GATE)/bad/reset.v \
	    x:prof_tvalid x:prof_tlast xlow:ring_out_valid "x:ring_out_data[1]" "x:ring_out_data[3]" \
	    "x:prof_tuser[2]" "x:prof_tdata[5]"
	status=0; $(GATE_SIM) -nospecify -initreg 0 -f tb/gate/reset.f $(GATE)/bad/reset.v --top gate_reset_tb \
	    > $(GATE)/bad/reset.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/gate_expect.py $(GATE)/bad/reset.log --status $$status \
	    --fail "outputs unknown at power-up" --fail "prof_tvalid known" --fail "prof_tlast known" \
	    --fail "ring_out_valid known" --fail "ring_out_data known while valid" \
	    --fail "configuration commits" --fail "profile leaves" --fail "prof_tuser known" \
	    --fail "prof_tdata known while valid" --fail "STATUS known"
	$(PYTHON) scripts/gate_mutate.py $(GATE_NET) $(GATE)/bad/latency.v "delay:u_cov_mem.g_slice[2].read_q[5]"
	status=0; $(GATE_SIM) -nospecify -f tb/gate/latency.f +incdir+$(GATE)/net $(GATE)/bad/latency.v \
	    --top gate_latency_tb > $(GATE)/bad/latency.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/gate_expect.py $(GATE)/bad/latency.log --status $$status \
	    --fail "slice 2 bank 0 read in one cycle" --fail "slice 2 bank 1 read in one cycle" \
	    --may-fail "slice [0-4] bank [01] read in one cycle" --may-fail "profile leaves" \
	    --may-fail "prof_tdata and prof_tuser known while valid"
	$(PYTHON) scripts/gate_mutate.py $(GATE_NET) $(GATE)/bad/data.v "x:prof_tdata[5]"
	status=0; $(GATE_SIM) -nospecify -f tb/gate/latency.f +incdir+$(GATE)/net $(GATE)/bad/data.v \
	    --top gate_latency_tb > $(GATE)/bad/data.log 2>&1 || status=$$?; \
	$(PYTHON) scripts/gate_expect.py $(GATE)/bad/data.log --status $$status \
	    --fail "prof_tdata and prof_tuser known while valid"

# ---------------------------------------------------------------------------
# Top-level bench in four states
# ---------------------------------------------------------------------------
FOUR     := build/four_state
FOUR_SIM := $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) --seed 1 \
            --timescale 1ns/1ps -f tb/gate/kit.f

.PHONY: bench-four-state bench-four-state-negative

$(FOUR)/bench.f: design.json
	@mkdir -p $(FOUR)
	$(PYTHON) -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))" > $@

$(FOUR)/runs.txt: design.json FORCE
	@mkdir -p $(FOUR)
	$(PYTHON) -c "import json; d = json.load(open('design.json')); period = d['clocks'][0]['period_ns']; \
	    print('\n'.join(f'{run} +period_ns={period}' for run in d['bench']['plusargs'] + '$(BENCH_MORE_RUNS)'.split(',') if run))" > $@

# Every run must exit 0 and end in BENCH PASS
bench-four-state: $(FOUR)/bench.f $(FOUR)/runs.txt
	@count=0; failed=0; \
	while read -r run; do \
	    count=$$((count + 1)); status=0; log=$(FOUR)/run_$$count.log; \
	    $(FOUR_SIM) -f $(FOUR)/bench.f --top rim_tb $$run > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run: exit $$status"; grep -E "ERROR|Scope|BENCH FAIL" $$log | head -6; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(FOUR)/runs.txt; \
	echo "$$((count - failed)) passed, $$failed failed"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]

# Each store rule broken after reset in a copy of the RTL: a write with every
# read of the demodulator store, and every accumulator request also taken as
# a drain request. The run must exit non-zero on that assertion.
define four_state_bad
	@mkdir -p $(FOUR)/bad
	sed -e 's/^$(3)$$/$(4)/' $(2) > $(FOUR)/bad/$(notdir $(2))
	@if cmp -s $(2) $(FOUR)/bad/$(notdir $(2)); then echo "FAIL $(1): $(2) unchanged"; exit 1; fi
	sed -e 's|^$(2)$$|$(FOUR)/bad/$(notdir $(2))|' $(FOUR)/bench.f > $(FOUR)/bad/$(1).f
	@status=0; log=$(FOUR)/bad/$(1).log; \
	$(FOUR_SIM) -f $(FOUR)/bad/$(1).f --top rim_tb +test=workload +period_ns=8 > $$log 2>&1 || status=$$?; \
	first=$$(grep -m1 -A1 "ERROR" $$log | grep -o "Time: [0-9]*.*"); \
	if [ $$status -ne 0 ] && grep -q "Scope: $(5)$$" $$log; then \
	    echo "PASS $(1): exit $$status, $(5) fails, first at $$first"; \
	else \
	    echo "FAIL $(1): exit $$status, $(5) not reported"; exit 1; \
	fi
endef

bench-four-state-negative: $(FOUR)/bench.f
	$(call four_state_bad,demod,rtl/rim_demod.sv,  assign mem_write = stage_valid\[5\];,  assign mem_write = stage_valid[5] | s_valid;,rim_tb.dut.u_demod_mem.no_read_with_write)
	$(call four_state_bad,cov,rtl/rim_cov_mem.sv,  assign use_drain = |drain_bank;,  assign use_drain = |drain_bank | |acc_bank;,rim_tb.dut.u_cov_mem.ports_exclusive)

# ---------------------------------------------------------------------------
# Dwell bench in four states
# ---------------------------------------------------------------------------
DWELL        := build/dwell
DWELL_TESTS  := carry status_reset
DWELL_PERIOD := +period_ns=8

.PHONY: bench-dwell bench-dwell-negative

$(DWELL)/bench.f: design.json
	@mkdir -p $(DWELL)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['files'] + ['tb/rim_prof_check.sv', 'tb/rim_dwell_tb.sv']))" > $@

# Every test must end in BENCH PASS
bench-dwell: $(DWELL)/bench.f
	@failed=0; \
	for test in $(DWELL_TESTS); do \
	    status=0; log=$(DWELL)/$$test.log; \
	    $(FOUR_SIM) -f $(DWELL)/bench.f --top rim_dwell_tb +test=$$test $(DWELL_PERIOD) > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	        echo "PASS $$test: $$(grep -E "^core reset|^dwell .*/d1" $$log | paste -sd ';')"; \
	    else \
	        echo "FAIL $$test: exit $$status"; grep -E "ERROR|BENCH FAIL|beats differ" $$log | head -6; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$(( $(words $(DWELL_TESTS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

# $(1): copy, $(2): source, $(3): edit. Edits of one copy add up, and each
# must change the file.
define dwell_edit
	@mkdir -p $(DWELL)/bad/$(1)
	@[ -f $(DWELL)/bad/$(1)/$(notdir $(2)) ] || cp $(2) $(DWELL)/bad/$(1)/
	sed -e "$(3)" $(DWELL)/bad/$(1)/$(notdir $(2)) > $(DWELL)/bad/$(1)/edit.sv
	@if cmp -s $(DWELL)/bad/$(1)/$(notdir $(2)) $(DWELL)/bad/$(1)/edit.sv; then echo "FAIL $(1): edit changed nothing"; exit 1; fi
	@mv $(DWELL)/bad/$(1)/edit.sv $(DWELL)/bad/$(1)/$(notdir $(2))
endef

# $(1): copy, $(2): source, $(3): test, $(4): text the run must print. The
# exit code of the simulator is not judged, only the last line and the text.
define dwell_bad
	sed -e 's|^$(2)$$|$(DWELL)/bad/$(1)/$(notdir $(2))|' $(DWELL)/bench.f > $(DWELL)/bad/$(1)/bench.f
	@status=0; log=$(DWELL)/bad/$(1)/$(3).log; \
	$(FOUR_SIM) -f $(DWELL)/bad/$(1)/bench.f --top rim_dwell_tb +test=$(3) $(DWELL_PERIOD) > $$log 2>&1 || status=$$?; \
	if tail -1 $$log | grep -q "^BENCH FAIL: " && grep -qF "$(4)" $$log; then \
	    echo "PASS $(1): $$(grep -m1 -F "$(4)" $$log)"; \
	else \
	    echo "FAIL $(1): exit $$status, \"$(4)\" not printed, last line: $$(tail -1 $$log)"; exit 1; \
	fi
endef

# Copies of the RTL that carry a dwell's rows into the next one, and that
# keep the last STATUS capture through a core reset
bench-dwell-negative: $(DWELL)/bench.f
	@rm -rf $(DWELL)/bad
	$(call dwell_edit,carry,rtl/rim_demod.sv,s/new_row = live ? mem_rdata\[239:0\] : 240'd0;/new_row = mem_rdata[239:0];/)
	$(call dwell_edit,carry,rtl/rim_demod.sv,s/first    <= pulse_first | ~live_now;/first    <= pulse_first;/)
	$(call dwell_bad,carry,rtl/rim_demod.sv,carry,start_sample/d1: gate 0 beat 0 is 3bf93bc53b973c0e)
	$(call dwell_edit,status,rtl/rim_cfg_cross.sv,s/end else if (!core_running_ring) begin/end else if (1'b0) begin/)
	$(call dwell_bad,status,rtl/rim_cfg_cross.sv,status_reset,BENCH FAIL: STATUS 0x000b read)

# ---------------------------------------------------------------------------
# Equivalence of mutant survivors
# ---------------------------------------------------------------------------
# Each mutant of tests/mutants/edits.tsv is synthesized from a copy of the
# RTL and proved against the reference of the unmutated RTL in functional
# mode: from any power-up by default, or after a reset of the
# specification's 50 cycles with MUTANT_JOB=tools/eqcheck_mutant.yaml. The
# broken copy named bad must be refused (exit 1). Only exit 0 counts as a
# proof. The list holds the survivors of the 1.1 RTL that no bench kills.
MUTANTS       := build/mutants
MUTANT_PROOFS ?= 15 90 100 107 110
MUTANT_JOB    ?= tools/eqcheck_mutant_replace.yaml
MUTANT_LIB    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: mutant-proofs

mutant-proofs:
	@mkdir -p $(MUTANTS)/ref
	$(SYNTHESIS) ref --top rim_top -G NUM_ENGINES=$(NUM_ENGINES) \
	    --lib $(MUTANT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(MUTANT_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --findings $(MUTANTS)/ref/findings.txt -o $(MUTANTS)/ref/ref.v \
	    $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
	@for mutant in $(MUTANT_PROOFS) bad; do \
	    folder=$(MUTANTS)/$$mutant; \
	    rm -rf $$folder && mkdir -p $$folder/proof/in || exit 1; \
	    $(PYTHON) scripts/mutant_copy.py tests/mutants/edits.tsv $$mutant $$folder || exit 1; \
	    echo "mutant $$mutant: synthesis"; \
	    $(SYNTHESIS) tools/synth.tcl $$folder/proof/in $(NUM_ENGINES) $(THREADS) $$(cat $$folder/files.txt) \
	        > $$folder/synth.log 2>&1 || { tail -20 $$folder/synth.log; exit 1; }; \
	    cp $(MUTANTS)/ref/ref.v $(MUTANTS)/ref/ref.v.boxes $$folder/proof/in/ || exit 1; \
	    sed -e 's|@LIB@|$(MUTANT_LIB)|g' -e 's|@THREADS@|$(THREADS)|' $(MUTANT_JOB) > $$folder/proof/job.yaml; \
	    echo "mutant $$mutant: proof"; \
	    status=0; (cd $$(realpath $$folder/proof) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
	    echo "mutant $$mutant: exit $$status, $$(grep -m1 -o 'Verdict: [A-Z -]*' $$folder/proof/eqcheck.log)" \
	        > $$folder/proof/verdict.txt; \
	    cat $$folder/proof/verdict.txt; \
	done
	@failed=0; \
	for mutant in $(MUTANT_PROOFS); do \
	    grep -q "exit 0, Verdict: EQUIVALENT" $(MUTANTS)/$$mutant/proof/verdict.txt || failed=$$((failed + 1)); \
	done; \
	grep -q "exit 1," $(MUTANTS)/bad/proof/verdict.txt || failed=$$((failed + 1)); \
	echo "$$(( $(words $(MUTANT_PROOFS)) + 1 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Mutants killed by the top-level bench
# ---------------------------------------------------------------------------
# Each listed row of tests/mutants/edits.tsv is written into a copy of the
# RTL and given the bench run that kills it, named as sign-off names its runs.
# A kill is a BENCH FAIL line or a failed assertion, never a build error or a
# crash, and the unmutated RTL must pass the same runs. The row named none
# changes nothing observable, so bench-kills-negative expects it to survive.
KILLS                := build/bench_kills
BENCH_KILLS          ?= drainselect gap
KILL_RUN_drainselect := test=workload
KILL_RUN_gap         := test=small
KILL_RUN_none        := test=small
KILL_PERIOD          := +period_ns=8
KILL_TABLE           := $(foreach mutant,$(BENCH_KILLS),$(mutant):$(KILL_RUN_$(mutant)))

.PHONY: bench-kills bench-kills-negative

bench-kills: $(FOUR)/bench.f
	@rm -rf $(KILLS) && mkdir -p $(KILLS)/rtl
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))" \
	    > $(KILLS)/bench_files.txt
	@failed=0; \
	for run in $(sort $(foreach mutant,$(BENCH_KILLS),$(KILL_RUN_$(mutant)))); do \
	    plusargs="+$$(echo $$run | sed 's/,/ +/g')"; log=$(KILLS)/rtl/$$run.log; status=0; \
	    $(FOUR_SIM) -f $(FOUR)/bench.f --top rim_tb $$plusargs $(KILL_PERIOD) > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	        echo "PASS rtl $$run: BENCH PASS"; \
	    else \
	        echo "FAIL rtl $$run: exit $$status, $$(grep -m1 -E 'BENCH FAIL|ERROR' $$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	for entry in $(KILL_TABLE); do \
	    mutant=$${entry%%:*}; run=$${entry#*:}; folder=$(KILLS)/$$mutant; \
	    plusargs="+$$(echo $$run | sed 's/,/ +/g')"; log=$$folder/$$run.log; status=0; \
	    $(PYTHON) scripts/mutant_copy.py tests/mutants/edits.tsv $$mutant $$folder || exit 1; \
	    cat $$folder/files.txt $(KILLS)/bench_files.txt > $$folder/bench.f; \
	    $(FOUR_SIM) -f $$folder/bench.f --top rim_tb $$plusargs $(KILL_PERIOD) > $$log 2>&1 || status=$$?; \
	    check=$$(grep -m1 "^BENCH FAIL" $$log); \
	    if [ -z "$$check" ] && [ $$status -ne 0 ] && grep -q "ProcAssertFail" $$log; then \
	        check="assertion $$(grep -m1 -A1 ProcAssertFail $$log | grep -o 'Scope: .*' | cut -c8-)"; \
	        check="$$check at $$(grep -m1 -A1 ProcAssertFail $$log | grep -o 'Time: [0-9]*' | cut -c7-) ps"; \
	    fi; \
	    if [ -n "$$check" ]; then \
	        echo "KILLED $$mutant $$run: $$check"; \
	    else \
	        echo "SURVIVED $$mutant $$run: exit $$status, $$(tail -1 $$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$(( $(words $(BENCH_KILLS)) + $(words $(sort $(foreach mutant,$(BENCH_KILLS),$(KILL_RUN_$(mutant))))) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The bench list is written before the inner make starts, which then only
# reads it, so the two never write it at once under make -j.
bench-kills-negative: $(FOUR)/bench.f
	@status=0; $(MAKE) --no-print-directory bench-kills BENCH_KILLS=none KILLS=build/bench_kills_negative \
	    > build/bench_kills_negative.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^SURVIVED none" build/bench_kills_negative.log; then \
	    echo "PASS none: $$(grep -m1 '^SURVIVED none' build/bench_kills_negative.log)"; \
	else \
	    echo "FAIL none: exit $$status, not reported as surviving"; exit 1; \
	fi

# Unit proofs of mutant survivors 2, 15, 107 and 110
# ---------------------------------------------------------------------------
# Each survivor is proved on the unit that holds it, inside a wrapper of
# tests/mutants that drives the unit's resets and loads as rim_top does, with
# the job file tools/eqcheck_TOP.yaml. A job is TOP:MUTANT, with the mutant
# from tests/mutants/unit_edits.tsv. The reference is the unmutated wrapper.
# A mutant passes on exit 0 alone, and each bad row must be refused (exit 1).
# With UNIT_SELF=1 the reference is the mutated wrapper itself, which proves
# each mutant's netlist against its own RTL (UNIT_PROOF_JOBS="TOP:15 ..").
UNIT_PROOFS      := build/unit_proofs$(if $(UNIT_SELF),_self)
UNIT_PROOF_JOBS  ?= cfg_cross_proof:110 cfg_cross_proof:bad110 engine_reset_proof:15 engine_reset_proof:bad15 \
                    sweep_proof:107 sweep_proof:bad107 cov_acc_proof:2 cov_acc_proof:bad2 cov_acc_proof:bad2write
UNIT_BUDGET      ?= 2400
UNIT_DESIGN      := tests/mutants/unit_proofs.json
UNIT_LIBS        := --lib $(MUTANT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    --lib $(MUTANT_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: unit-proofs-reset

unit-proofs-reset:
	@for job in $(UNIT_PROOF_JOBS); do \
	    top=$${job%%:*}; mutant=$${job##*:}; folder=$(UNIT_PROOFS)/$$top/$$mutant; \
	    rm -rf $$folder && mkdir -p $$folder/proof/in || exit 1; \
	    $(PYTHON) scripts/mutant_copy.py --design $(UNIT_DESIGN) tests/mutants/unit_edits.tsv $$mutant $$folder || exit 1; \
	    $(SYNTHESIS) ref --top $$top $(UNIT_LIBS) --findings $$folder/proof/in/findings.txt \
	        -o $$folder/proof/in/ref.v \
	        $(if $(UNIT_SELF),$$(cat $$folder/files.txt),$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(UNIT_DESIGN)'))['files']))")) \
	        > $$folder/ref.log 2>&1 || { tail -20 $$folder/ref.log; exit 1; }; \
	    echo "$$top $$mutant: synthesis"; \
	    $(SYNTHESIS) tools/synth_proof_unit.tcl $$folder/proof/in $$top $(THREADS) $$(cat $$folder/files.txt) \
	        > $$folder/synth.log 2>&1 || { tail -20 $$folder/synth.log; exit 1; }; \
	    sed -e 's|@LIB@|$(MUTANT_LIB)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(UNIT_BUDGET)|' \
	        tools/eqcheck_$$top.yaml > $$folder/proof/job.yaml; \
	    echo "$$top $$mutant: proof"; \
	    start=$$(date +%s); status=0; \
	    (cd $$(realpath $$folder/proof) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
	    echo "$$top $$mutant: exit $$status, $$(grep -m1 -o 'Verdict: [A-Z -]*' $$folder/proof/eqcheck.log)," \
	        "$$(( $$(date +%s) - start )) s" > $$folder/proof/verdict.txt; \
	    cat $$folder/proof/verdict.txt; \
	done
	@failed=0; \
	for job in $(UNIT_PROOF_JOBS); do \
	    top=$${job%%:*}; mutant=$${job##*:}; verdict=$(UNIT_PROOFS)/$$top/$$mutant/proof/verdict.txt; \
	    case $$mutant in \
	        bad*) grep -q "exit 1, Verdict: NOT-EQUIVALENT" $$verdict || failed=$$((failed + 1)) ;; \
	        *) grep -q "exit 0, Verdict: EQUIVALENT" $$verdict || failed=$$((failed + 1)) ;; \
	    esac; \
	done; \
	echo "$$(( $(words $(UNIT_PROOF_JOBS)) - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Gating cell model of the formal runs against the kit's model
# ---------------------------------------------------------------------------
# Every sequence of five steps of clock, enable and test enable runs through
# both models in the simulator, and their traces must match. A copy whose
# latch opens while the clock is high must differ.
GATE_CELL     := build/gate_cell
GATE_CELL_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: gate-cell-compare

gate-cell-compare:
	@rm -rf $(GATE_CELL) && mkdir -p $(GATE_CELL)
	@sed 's/if (!CLK) begin/if (CLK) begin/' tests/mutants/gate_cell_model.sv > $(GATE_CELL)/bad_model.sv
	@cmp -s tests/mutants/gate_cell_model.sv $(GATE_CELL)/bad_model.sv && { echo "gate-cell-compare: bad copy not written"; exit 1; } || true
	@$(SIMULATOR) sim $(GATE_CELL_KIT)/sg13g2_udp.v $(GATE_CELL_KIT)/sg13g2_stdcell.v tests/mutants/gate_cell_compare_tb.sv \
	    --top gate_cell_compare_tb > $(GATE_CELL)/kit.log 2>&1
	@$(SIMULATOR) sim tests/mutants/gate_cell_model.sv tests/mutants/gate_cell_compare_tb.sv \
	    --top gate_cell_compare_tb > $(GATE_CELL)/model.log 2>&1
	@$(SIMULATOR) sim $(GATE_CELL)/bad_model.sv tests/mutants/gate_cell_compare_tb.sv \
	    --top gate_cell_compare_tb > $(GATE_CELL)/bad.log 2>&1
	@for run in kit model bad; do \
	    grep -q "^STEPS 163840$$" $(GATE_CELL)/$$run.log || { echo "gate-cell-compare: $$run did not finish"; exit 1; }; \
	    ! grep -q "UNKNOWN" $(GATE_CELL)/$$run.log || { echo "gate-cell-compare: $$run drives an unknown clock"; exit 1; }; \
	    grep "^TRACE" $(GATE_CELL)/$$run.log > $(GATE_CELL)/$$run.trace; \
	done
	@cmp -s $(GATE_CELL)/kit.trace $(GATE_CELL)/model.trace || { echo "FAIL model differs from the kit's cell"; exit 1; }
	@echo "PASS model equals the kit's cell on $$(wc -l < $(GATE_CELL)/kit.trace) trace words"
	@! cmp -s $(GATE_CELL)/kit.trace $(GATE_CELL)/bad.trace || { echo "FAIL bad copy not told apart"; exit 1; }
	@echo "PASS bad copy differs"

# ---------------------------------------------------------------------------
# Range of the covariance square
# ---------------------------------------------------------------------------
# The accumulator proofs hold each cut square to ranges of its operand that
# this run checks over all 2^25 values of the squarer's operand register.
# The broken copy bad3square of tests/mutants/edits.tsv must fail it.
SQUARE      := build/cov_mult_range
SQUARE_SIM  := $(SIMULATOR) sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps
SQUARE_PASS := 33554432 operands, 5 passed, 0 failed

.PHONY: cov-mult-range

cov-mult-range:
	@rm -rf $(SQUARE) && mkdir -p $(SQUARE)
	$(PYTHON) scripts/mutant_copy.py tests/mutants/edits.tsv bad3square $(SQUARE)/bad
	$(SQUARE_SIM) rtl/rim_cov_mult.sv tests/mutants/cov_mult_range.sv --top cov_mult_range \
	    > $(SQUARE)/rtl.log 2>&1 || { tail -20 $(SQUARE)/rtl.log; exit 1; }
	@grep -qx "$(SQUARE_PASS)" $(SQUARE)/rtl.log || { echo "FAIL rtl:"; cat $(SQUARE)/rtl.log; exit 1; }
	@echo "PASS rtl: $(SQUARE_PASS)"
	$(SQUARE_SIM) $(SQUARE)/bad/rtl/rim_cov_mult.sv tests/mutants/cov_mult_range.sv --top cov_mult_range \
	    > $(SQUARE)/bad.log 2>&1 || { tail -20 $(SQUARE)/bad.log; exit 1; }
	@grep -qE "^33554432 operands, [0-9]+ passed, [1-9][0-9]* failed$$" $(SQUARE)/bad.log \
	    || { echo "FAIL bad3square: not refused"; cat $(SQUARE)/bad.log; exit 1; }
	@echo "PASS bad3square: $$(grep -c '^FAIL' $(SQUARE)/bad.log) ranges fail"

# ---------------------------------------------------------------------------
# Profile beat cycles of mutants
# ---------------------------------------------------------------------------
# The top bench checks what the profile port sends, not in which cycle. Each
# run records every beat handed over with its clk cycle, and every change of
# the engines' packet ready bits with the gates (prof_beats.sv bound into the
# bench), on the RTL and on a copy with each mutant of BEATS_KILLS from
# tests/mutants/edits.tsv. Every run must end in BENCH PASS with at least one
# beat, so a crash or a bench failure never counts here. A mutant is killed
# when either record differs from the RTL's, and the beats are compared
# first. The row none changes nothing, so both its records must equal the
# RTL's.
BEATS       := build/bench_beats
BEATS_KILLS ?= 3
BEATS_RUN   := +test=saturate +period_ns=8

.PHONY: bench-beats

bench-beats: $(FOUR)/bench.f
	@rm -rf $(BEATS) && mkdir -p $(BEATS)/rtl
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))" \
	    > $(BEATS)/bench_files.txt
	@status=0; $(FOUR_SIM) -f $(FOUR)/bench.f tests/mutants/prof_beats.sv --top rim_tb $(BEATS_RUN) \
	    +beats=$(BEATS)/rtl/beats.txt +ready=$(BEATS)/rtl/ready.txt > $(BEATS)/rtl/run.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(BEATS)/rtl/run.log)" = "BENCH PASS" ] && [ -s $(BEATS)/rtl/beats.txt ] \
	    && [ -s $(BEATS)/rtl/ready.txt ]; then \
	    echo "PASS rtl: BENCH PASS, $$(wc -l < $(BEATS)/rtl/beats.txt) beats, $$(wc -l < $(BEATS)/rtl/ready.txt) ready changes"; \
	else \
	    echo "FAIL rtl: exit $$status, $$(tail -1 $(BEATS)/rtl/run.log)"; exit 1; \
	fi
	@failed=0; \
	for mutant in $(BEATS_KILLS) none; do \
	    folder=$(BEATS)/$$mutant; status=0; \
	    $(PYTHON) scripts/mutant_copy.py tests/mutants/edits.tsv $$mutant $$folder || exit 1; \
	    cat $$folder/files.txt $(BEATS)/bench_files.txt > $$folder/bench.f; \
	    $(FOUR_SIM) -f $$folder/bench.f tests/mutants/prof_beats.sv --top rim_tb $(BEATS_RUN) \
	        +beats=$$folder/beats.txt +ready=$$folder/ready.txt > $$folder/run.log 2>&1 || status=$$?; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$folder/run.log)" != "BENCH PASS" ] || [ ! -s $$folder/beats.txt ]; then \
	        echo "FAIL $$mutant: exit $$status, $$(tail -1 $$folder/run.log), the run did not end in BENCH PASS"; \
	        failed=$$((failed + 1)); continue; \
	    fi; \
	    differs=""; \
	    for record in beats ready; do \
	        cmp -s $(BEATS)/rtl/$$record.txt $$folder/$$record.txt && continue; \
	        differs="$$differs, $$record first differ at $$(diff $(BEATS)/rtl/$$record.txt $$folder/$$record.txt | grep -m2 '^[<>]' | paste -sd ' ')"; \
	    done; \
	    if [ -z "$$differs" ]; then \
	        if [ $$mutant = none ]; then echo "PASS none: same beats and ready changes in the same cycles"; \
	        else echo "SURVIVED $$mutant: same beats and ready changes in the same cycles"; failed=$$((failed + 1)); fi; \
	    else \
	        if [ $$mutant = none ]; then echo "FAIL none: BENCH PASS$$differs"; failed=$$((failed + 1)); \
	        else echo "KILLED $$mutant: BENCH PASS$$differs"; fi; \
	    fi; \
	done; \
	echo "$$(( $(words $(BEATS_KILLS)) + 2 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Area by unit
# ---------------------------------------------------------------------------
# Module borders kept and optimised across; the figures of runs R19 and R29.
BREAKDOWN := build/breakdown

.PHONY: breakdown

breakdown:
	@mkdir -p $(BREAKDOWN)
	$(SYNTHESIS) tools/synth_breakdown.tcl $(BREAKDOWN) $(NUM_ENGINES) $(THREADS) $(RTL) > $(BREAKDOWN)/synth.log 2>&1 \
	    || (tail -20 $(BREAKDOWN)/synth.log; exit 1)
	@grep -E "FLOW-040" $(BREAKDOWN)/synth.log
	$(PYTHON) scripts/area_breakdown.py $(BREAKDOWN)/rim_top.v --depth 3 \
	    --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	    | tee $(BREAKDOWN)/breakdown.txt
