# ============================================================================
# Makefile
# Build, layout and checks of rim_top
# ============================================================================

include tools/tools.mk

RTL        := $(sort $(wildcard rtl/*.sv))
SDC        := constraints/rim_top.func.sdc constraints/rim_top.shift.sdc
FLOW_BUILD := build/flow
STAMPS     := $(FLOW_BUILD)/stamps
PYTHON     ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: netlist-def all ci unit synth floorplan place early check-floorplan check-slack picture equivalence signoff-ci measure maps power-sources signoff FORCE
all: place

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
build/synth/stamps/synth.sha: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(content_stamp)

build/synth/rim_top.v: build/synth/stamps/synth.sha
	$(call run_synthesis,build/synth,$(RTL))

synth: build/synth/rim_top.v

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# Placement regions of the engines and the profile output. The frozen
# two-engine layout of runs R16 and R18 was placed without them, and with
# them its placed slack fell from +0.368 to -0.861 ns (runs R27), so they
# start at three engines. ENGINE_REGIONS=0 or 1 overrides that.
ENGINE_REGIONS ?= $(if $(filter 1 2,$(NUM_ENGINES)),0,1)

$(STAMPS)/regions.setting: FORCE
	@mkdir -p $(dir $@)
	@echo "ENGINE_REGIONS=$(ENGINE_REGIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sha: build/synth/rim_top.v $(SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl \
                         flow/regions.tcl $(STAMPS)/regions.setting FORCE
	$(content_stamp)

$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_layout,flow/floorplan.tcl,$(FLOW_BUILD)/1_floorplan.log,FLOW_NETLIST=build/synth/rim_top.v FLOW_REGIONS=$(ENGINE_REGIONS))

$(STAMPS)/place.sha: $(FLOW_BUILD)/1_floorplan.odb flow/place.tcl flow/scan.tcl FORCE
	$(content_stamp)

$(FLOW_BUILD)/2_place.def: $(STAMPS)/place.sha
	$(call run_layout,flow/place.tcl,$(FLOW_BUILD)/2_place.log,FLOW_DB=$(FLOW_BUILD)/1_floorplan.odb)

$(STAMPS)/cts.sha: $(FLOW_BUILD)/2_place.def flow/setup.tcl flow/cts.tcl $(SDC) FORCE
	$(content_stamp)

$(FLOW_BUILD)/3_cts.def: $(STAMPS)/cts.sha
	$(call run_layout,flow/cts.tcl,$(FLOW_BUILD)/3_cts.log,FLOW_DB=$(FLOW_BUILD)/2_place.odb)

$(STAMPS)/route.sha: $(FLOW_BUILD)/3_cts.def flow/route.tcl FORCE
	$(content_stamp)

$(FLOW_BUILD)/4_route.def: $(STAMPS)/route.sha
	$(call run_layout,flow/route.tcl,$(FLOW_BUILD)/4_route.log,FLOW_DB=$(FLOW_BUILD)/3_cts.odb)

$(STAMPS)/eco.sha: $(FLOW_BUILD)/4_route.def flow/setup.tcl flow/eco.tcl tools/eco_settings.tcl FORCE
	$(content_stamp)

$(FLOW_BUILD)/4_eco.def: $(STAMPS)/eco.sha
	$(call run_layout,flow/eco.tcl,$(FLOW_BUILD)/4_eco.log,FLOW_DB=$(FLOW_BUILD)/4_route.odb FLOW_ECO_SETTINGS=tools/eco_settings.tcl)

$(STAMPS)/finish.sha: $(FLOW_BUILD)/4_eco.def flow/finish.tcl FORCE
	$(content_stamp)

$(FLOW_BUILD)/final.def: $(STAMPS)/finish.sha
	$(call run_layout,flow/finish.tcl,$(FLOW_BUILD)/5_finish.log,FLOW_DB=$(FLOW_BUILD)/4_eco.odb)

# GDS merged from the final DEF and the kit's cell layouts
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(FLOW_BUILD)/final.def $@

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Everything is written from the final routed database. Each timing model
# is written in a session with its corner alone, from the functional
# constraints without their driving cells.
VIEWS      := $(FLOW_BUILD)/views
VIEW_INPUT := FLOW_DB=$(FLOW_BUILD)/final.odb VIEWS_DIR=$(VIEWS)
VIEW_FILES := rim_top.lef rim_top_slow_1p08V_125C.lib rim_top_fast_1p32V_m40C.lib rim_top.v \
              rim_top.func.sdc rim_top.shift.sdc

$(VIEWS)/manifest.txt: $(FLOW_BUILD)/final.def $(SDC) flow/views.tcl flow/views_timing.tcl \
                       scripts/merge_gds.py scripts/view_header.py scripts/gate_chains.py
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/model $(VIEWS)/check $(VIEWS)/scan
	$(call run_layout,flow/views.tcl,$(VIEWS)/views.log,$(VIEW_INPUT))
	grep -v set_driving_cell constraints/rim_top.func.sdc > $(VIEWS)/model/rim_top.func.sdc
	grep set_driving_cell constraints/rim_top.func.sdc > $(VIEWS)/model/drive.sdc
	$(call run_layout,flow/views_timing.tcl,$(VIEWS)/timing_slow.log,$(VIEW_INPUT) VIEWS_CORNER=slow)
	$(call run_layout,flow/views_timing.tcl,$(VIEWS)/timing_fast.log,$(VIEW_INPUT) VIEWS_CORNER=fast)
	for view in rim_top.lef rim_top.v rim_top.func.sdc rim_top.shift.sdc; do \
	    $(PYTHON) scripts/view_header.py $(VIEWS)/$$view "make views (flow/views.tcl)" || exit 1; \
	done
	for view in rim_top_slow_1p08V_125C.lib rim_top_fast_1p32V_m40C.lib; do \
	    $(PYTHON) scripts/view_header.py $(VIEWS)/$$view "make views (flow/views_timing.tcl)" || exit 1; \
	done
	$(KLAYOUT_PYTHON) scripts/merge_gds.py $(FLOW_BUILD)/final.def $(VIEWS)/rim_top.gds
	$(PYTHON) scripts/gate_chains.py $(VIEWS)/rim_top.v $(VIEWS)/scan > $(VIEWS)/scan/trace.txt
	cd $(VIEWS) && sha256sum rim_top.gds rim_top.slow.spef rim_top.fast.spef $(VIEW_FILES) scan/chain_order.txt > manifest.new
	cd $(VIEWS) && ls -l rim_top.gds rim_top.v | awk '{print "bytes", $$5, $$9}' >> manifest.new && mv manifest.new manifest.txt

views: $(VIEWS)/manifest.txt

# Each hand-off SDC read alone at each corner, and the block as its
# abstract and timing model in a wrapper, timed at each corner and compared
# with the block's own port slack. Damaged copies of the views must fail,
# and so must the wrapper with the slow model at the fast corner.
check-views: $(VIEWS)/manifest.txt
	$(call run_layout,flow/views_sdc.tcl,$(VIEWS)/check/sdc_func_slow.log,$(VIEW_INPUT) VIEWS_CORNER=slow VIEWS_MODE=func)
	$(call run_layout,flow/views_sdc.tcl,$(VIEWS)/check/sdc_func_fast.log,$(VIEW_INPUT) VIEWS_CORNER=fast VIEWS_MODE=func)
	$(call run_layout,flow/views_sdc.tcl,$(VIEWS)/check/sdc_shift_slow.log,$(VIEW_INPUT) VIEWS_CORNER=slow VIEWS_MODE=shift)
	$(call run_layout,flow/views_sdc.tcl,$(VIEWS)/check/sdc_shift_fast.log,$(VIEW_INPUT) VIEWS_CORNER=fast VIEWS_MODE=shift)
	$(KLAYOUT_PYTHON) scripts/check_views.py wrapper $(VIEWS)
	$(call run_layout,flow/views_wrapper.tcl,$(VIEWS)/check/wrapper_slow.log,VIEWS_DIR=$(VIEWS) VIEWS_CORNER=slow)
	$(call run_layout,flow/views_wrapper.tcl,$(VIEWS)/check/wrapper_fast.log,VIEWS_DIR=$(VIEWS) VIEWS_CORNER=fast)
	$(KLAYOUT_PYTHON) scripts/check_views.py check --test $(VIEWS) $(FLOW_BUILD)/final.def $(VIEWS)/rim_top.gds
	$(KLAYOUT_PYTHON) scripts/check_views.py bad-model $(VIEWS) $(VIEWS)/bad
	$(call run_layout,flow/views_wrapper.tcl,$(VIEWS)/bad/check/wrapper_fast.log,VIEWS_DIR=$(VIEWS)/bad VIEWS_CORNER=fast)
	$(KLAYOUT_PYTHON) scripts/check_views.py check --expect "slack fast:" $(VIEWS)/bad $(FLOW_BUILD)/final.def $(VIEWS)/rim_top.gds
	$(KLAYOUT_PYTHON) scripts/check_views.py check $(VIEWS) $(FLOW_BUILD)/final.def $(VIEWS)/rim_top.gds

# Committed copies of the views, which sign-off compares with a rebuild
views-commit: $(VIEWS)/manifest.txt
	@mkdir -p views
	cd $(VIEWS) && cp rim_top.lef rim_top_slow_1p08V_125C.lib rim_top_fast_1p32V_m40C.lib \
	    rim_top.func.sdc rim_top.shift.sdc $(CURDIR)/views/

# Generated tables of the integration notes and the memory plan, after the
# sign-off runs of both power windows. RUN names the run that made the
# layout, such as RUN=R18. The clock tables read the layout's measurement,
# which is taken again here, so that they never come from an earlier layout.
hand-off-tables: check-views measure
	@test -n "$(RUN)" || (echo "hand-off-tables: give the run, such as RUN=R18"; exit 1)
	$(PYTHON) scripts/hand_off_tables.py --run $(RUN) --signoff build/signoff $(VIEWS) $(FLOW_BUILD) doc/generated

.PHONY: cts route eco finish gds views check-views views-commit hand-off-tables global-route
floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/2_place.def
cts: $(FLOW_BUILD)/3_cts.def
route: $(FLOW_BUILD)/4_route.def
eco: $(FLOW_BUILD)/4_eco.def
finish: $(FLOW_BUILD)/final.def
gds: $(FLOW_BUILD)/final.gds

# ---------------------------------------------------------------------------
# Top bench runs beyond sign-off's
# ---------------------------------------------------------------------------
# Sign-off takes at most twelve runs of the top bench, which design.json
# lists. The runs below, separated by commas, go to the four-state bench
# alone: scan_fraction reaches the scan interpolation on a second case.
BENCH_MORE_RUNS := +test=stalls +seed=13 +case=scan_fraction

# ---------------------------------------------------------------------------
# Unit testbenches
# ---------------------------------------------------------------------------
UNIT     := build/unit
KIT_CELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_SIM := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps

ENGINE_SEEDS := 1 2 3 4 5 6 7 8 9 10

unit:
	@mkdir -p $(UNIT)/engine $(UNIT)/cov $(UNIT)/ring $(UNIT)/scan
	$(UNIT_SIM) --top-module tb_rim_engine -f tb/unit/engine/files.f $(KIT_CELL)/sg13g2_udp.v $(KIT_CELL)/sg13g2_stdcell.v \
	    --Mdir $(UNIT)/engine/obj -o tb > $(UNIT)/engine/build.log
	for seed in $(ENGINE_SEEDS); do \
	    $(PYTHON) tb/unit/engine/engine_vectors.py $(UNIT)/engine/vectors_$$seed $$seed || exit 1; \
	    $(UNIT)/engine/obj/tb +vectors=$(UNIT)/engine/vectors_$$seed > $(UNIT)/engine/run_$$seed.log; \
	    printf "seed %s: " $$seed; grep -E "^[1-9][0-9]* passed, 0 failed$$" $(UNIT)/engine/run_$$seed.log || exit 1; \
	done
	$(UNIT_SIM) --top-module tb_rim_recip -f tb/unit/engine/recip_files.f --Mdir $(UNIT)/engine/recip -o tb > $(UNIT)/engine/recip.log
	$(UNIT)/engine/recip/tb +vectors=$(UNIT)/engine/vectors_1 | grep -E "^[1-9][0-9]* passed, 0 failed$$"
	$(PYTHON) tb/unit/scan/scan_vectors.py $(UNIT)/scan/vectors 1
	$(UNIT_SIM) --assert --top-module tb_rim_scan -f tb/unit/scan/files.f $(KIT_CELL)/sg13g2_udp.v $(KIT_CELL)/sg13g2_stdcell.v \
	    --Mdir $(UNIT)/scan/obj -o tb > $(UNIT)/scan/build.log
	$(UNIT)/scan/obj/tb +vectors=$(UNIT)/scan/vectors | grep -E "^[1-9][0-9]* passed, 0 failed$$"
	DEMOD_BUILD=$(CURDIR)/$(UNIT)/demod bash tb/unit/demod/run.sh 1 | tail -1 | grep -E "^[1-9][0-9]* passed, 0 failed$$"
	$(UNIT_SIM) --assert --top-module tb -f tb/unit/cov/cov.f --Mdir $(UNIT)/cov/obj -o tb > $(UNIT)/cov/build.log
	$(UNIT)/cov/obj/tb +verilator+seed+3 +verilator+quiet | grep -E "^[1-9][0-9]* passed, 0 failed$$"
	$(UNIT_SIM) --top-module ring_tb -f tb/unit/ring/ring_tb.f $(KIT_CELL)/sg13g2_udp.v $(KIT_CELL)/sg13g2_stdcell.v --Mdir $(UNIT)/ring/obj -o tb > $(UNIT)/ring/build.log
	$(UNIT)/ring/obj/tb +seed=1 | grep -E "^[1-9][0-9]* passed, 0 failed$$"

# The scan side bench on a copy of the shared phase unit whose interpolation
# adds s*step to the cosine instead of subtracting it must fail.
SCAN_BAD := $(UNIT)/scan/bad

.PHONY: unit-scan-negative

unit-scan-negative:
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	sed -e "s/- 28'(sine_step\[multiple\])/+ 28'(sine_step[multiple])/" rtl/rim_scan_phase.sv > $(SCAN_BAD)/rim_scan_phase.sv
	! cmp -s rtl/rim_scan_phase.sv $(SCAN_BAD)/rim_scan_phase.sv
	sed -e 's|^rtl/rim_scan_phase.sv$$|$(SCAN_BAD)/rim_scan_phase.sv|' tb/unit/scan/files.f > $(SCAN_BAD)/files.f
	$(PYTHON) tb/unit/scan/scan_vectors.py $(SCAN_BAD)/vectors 1
	$(UNIT_SIM) --assert --top-module tb_rim_scan -f $(SCAN_BAD)/files.f $(KIT_CELL)/sg13g2_udp.v $(KIT_CELL)/sg13g2_stdcell.v \
	    --Mdir $(SCAN_BAD)/obj -o tb > $(SCAN_BAD)/build.log
	@status=0; $(SCAN_BAD)/obj/tb +vectors=$(SCAN_BAD)/vectors > $(SCAN_BAD)/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$$" $(SCAN_BAD)/run.log; then \
	    echo "PASS damaged interpolation: $$(grep -E '^[0-9]+ passed' $(SCAN_BAD)/run.log)"; \
	else \
	    echo "FAIL damaged interpolation: exit $$status, no failed scan"; exit 1; \
	fi

# The demodulator bench on copies with a clock gate enable forced open or
# one cycle off, and with the store's data pins no longer held, must fail
# the check of that gate or of the pins. A copy whose live rows survive an
# accepted dwell_start, or only the row of a sample in that cycle, must fail a
# z, and one that starts every sum afresh must fail the count of clamped sums.
.PHONY: unit-demod-negative

unit-demod-negative:
	DEMOD_NEGATIVE=$(CURDIR)/$(UNIT)/demod_negative bash tb/unit/demod/negative.sh

# The scan side bench on copies of the shared phase unit with a wrong
# pipeline clock enable must fail. An enable held high or taken a cycle early
# clocks the pipeline where no engine runs. An enable taken a cycle late or
# without the busy engines hands an engine phases that are not the
# free-running ones, and the late one hands it a valid phase of the
# configuration before a commit. Valid flags on the gated clock miss a commit
# that lands while the gate is closed. The covariance bench fails on copies
# of the drain whose drain_active rises one cycle before a wake, or whose
# wake assertion asks for more lead than the drain gives. The ring bench
# fails alike on copies of the profile output whose slice clock enable is
# held high or misses prof_tvalid.
GATE_BAD    := $(UNIT)/gate_bad
PHASE_HELD  := phase pipeline clocked at
PHASE_LATE  := phase outputs differ from the free-running copy
PHASE_STALE := valid phases that are not the configuration's
PHASE_FLAGS := phase valid flags differ from the free-running copy
DRAIN_WAKE  := u_drain.wake_after_window
PROF_HELD   := profile slice clocked at
PROF_LATE   := profile output differs from the free-running copy

PHASE_EDIT_forced := s/(pipe_enable)/(1'b1)/
PHASE_EDIT_early  := s/(pipe_enable)/(scan_window || engine_busy)/
PHASE_EDIT_late   := s/^      pipe_enable <= scan_window || engine_busy;/      pipe_early  <= scan_window || engine_busy;\n      pipe_enable <= pipe_early;/;s/^  logic pipe_enable;/&\n  logic pipe_early;/
PHASE_EDIT_nobusy := s/pipe_enable <= scan_window || engine_busy;/pipe_enable <= scan_window;/
PHASE_EDIT_flags  := /^  always_ff @(posedge clk or negedge rst_n) begin$$/{N;N;/valid_table <= 1'b0;/s/posedge clk/posedge pipe_clk/}
DRAIN_EDIT_window := s/(state == FLUSH) | (state == DRAIN) | (state == OUTPUT);/step_pass[1] | armed | row1_beat | (state == OUTPUT);/
DRAIN_EDIT_lead   := s/\$$past(drain_active, 3)/\$$past(drain_active, 8)/
PROF_EDIT_forced  := s/(skid_valid || grant != '0 || prof_tvalid)/(1'b1)/
PROF_EDIT_novalid := s/(skid_valid || grant != '0 || prof_tvalid)/(skid_valid || grant != '0)/

# $(1): copy, $(2): source, $(3): edit, $(4): file list, $(5): build
# options, $(6): bench arguments, $(7): expected message
define gate_bad
	@rm -rf $(GATE_BAD)/$(1) && mkdir -p $(GATE_BAD)/$(1)
	sed -e "$(3)" $(2) > $(GATE_BAD)/$(1)/$(notdir $(2))
	@if cmp -s $(2) $(GATE_BAD)/$(1)/$(notdir $(2)); then echo "FAIL $(1): $(2) unchanged"; exit 1; fi
	sed -e 's|^$(2)$$|$(GATE_BAD)/$(1)/$(notdir $(2))|' $(4) > $(GATE_BAD)/$(1)/files.f
	$(UNIT_SIM) $(5) -f $(GATE_BAD)/$(1)/files.f $(KIT_CELL)/sg13g2_udp.v $(KIT_CELL)/sg13g2_stdcell.v \
	    --Mdir $(GATE_BAD)/$(1)/obj -o tb > $(GATE_BAD)/$(1)/build.log
	@status=0; $(GATE_BAD)/$(1)/obj/tb $(6) > $(GATE_BAD)/$(1)/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(7)" $(GATE_BAD)/$(1)/run.log; then \
	    echo "PASS $(1): exit $$status, $$(grep -m1 -o "$(7).*" $(GATE_BAD)/$(1)/run.log)"; \
	else \
	    echo "FAIL $(1): exit $$status, no '$(7)'"; exit 1; \
	fi
endef

.PHONY: unit-phase-negative unit-prof-negative

unit-phase-negative:
	@mkdir -p $(GATE_BAD)
	$(PYTHON) tb/unit/scan/scan_vectors.py $(GATE_BAD)/vectors 1
	$(call gate_bad,phase_forced,rtl/rim_scan_phase.sv,$(PHASE_EDIT_forced),tb/unit/scan/files.f,--assert --top-module tb_rim_scan,+vectors=$(GATE_BAD)/vectors,$(PHASE_HELD))
	$(call gate_bad,phase_early,rtl/rim_scan_phase.sv,$(PHASE_EDIT_early),tb/unit/scan/files.f,--assert --top-module tb_rim_scan,+vectors=$(GATE_BAD)/vectors,$(PHASE_HELD))
	$(call gate_bad,phase_late,rtl/rim_scan_phase.sv,$(PHASE_EDIT_late),tb/unit/scan/files.f,--assert --top-module tb_rim_scan,+vectors=$(GATE_BAD)/vectors,$(PHASE_LATE))
	$(call gate_bad,phase_nobusy,rtl/rim_scan_phase.sv,$(PHASE_EDIT_nobusy),tb/unit/scan/files.f,--assert --top-module tb_rim_scan,+vectors=$(GATE_BAD)/vectors,$(PHASE_LATE))
	$(call gate_bad,phase_stale,rtl/rim_scan_phase.sv,$(PHASE_EDIT_late),tb/unit/scan/files.f,--assert --top-module tb_rim_scan,+vectors=$(GATE_BAD)/vectors,$(PHASE_STALE))
	$(call gate_bad,phase_flags,rtl/rim_scan_phase.sv,$(PHASE_EDIT_flags),tb/unit/scan/files.f,--assert --top-module tb_rim_scan,+vectors=$(GATE_BAD)/vectors,$(PHASE_FLAGS))
	$(call gate_bad,drain_window,rtl/rim_drain.sv,$(DRAIN_EDIT_window),tb/unit/cov/cov.f,--assert --top-module tb,+verilator+seed+3 +verilator+quiet,$(DRAIN_WAKE))
	$(call gate_bad,drain_lead,rtl/rim_drain.sv,$(DRAIN_EDIT_lead),tb/unit/cov/cov.f,--assert --top-module tb,+verilator+seed+3 +verilator+quiet,$(DRAIN_WAKE))

unit-prof-negative:
	$(call gate_bad,prof_forced,rtl/rim_prof_out.sv,$(PROF_EDIT_forced),tb/unit/ring/ring_tb.f,--top-module ring_tb,+seed=1,$(PROF_HELD))
	$(call gate_bad,prof_novalid,rtl/rim_prof_out.sv,$(PROF_EDIT_novalid),tb/unit/ring/ring_tb.f,--top-module ring_tb,+seed=1,$(PROF_LATE))

# The ring bench must also fail on copies of the crossing whose core reset
# clears cfg_loading as well as the scan shadows, clears the scan shadows to
# 1, or leaves STATUS showing the last snapshot.
CROSS_RESET  := core configuration changed in a core reset
CROSS_STATUS := STATUS bits 1 to 6 read

CROSS_EDIT_loading := s/      cfg_loading <= commit_copy\[15:0\];//;s/{cfg_scan_start, cfg_scan_step} <= commit_copy\[47:16\];/{cfg_scan_start, cfg_scan_step, cfg_loading} <= commit_copy[47:0];/;s/      cfg_scan_step  <= 16'd0;/&\n      cfg_loading    <= 16'd0;/
CROSS_EDIT_nonzero := s/<= 16'd0;/<= 16'd1;/
CROSS_EDIT_frozen  := s/end else if (!core_running_ring) begin/end else if (1'b0) begin/

.PHONY: unit-cross-negative

unit-cross-negative:
	$(call gate_bad,cross_loading,rtl/rim_cfg_cross.sv,$(CROSS_EDIT_loading),tb/unit/ring/ring_tb.f,--top-module ring_tb,+seed=1,$(CROSS_RESET))
	$(call gate_bad,cross_nonzero,rtl/rim_cfg_cross.sv,$(CROSS_EDIT_nonzero),tb/unit/ring/ring_tb.f,--top-module ring_tb,+seed=1,$(CROSS_RESET))
	$(call gate_bad,cross_frozen,rtl/rim_cfg_cross.sv,$(CROSS_EDIT_frozen),tb/unit/ring/ring_tb.f,--top-module ring_tb,+seed=1,$(CROSS_STATUS))

# ---------------------------------------------------------------------------
# Covariance clock gates on broken copies
# ---------------------------------------------------------------------------
# Each copy opens one clock gate of the accumulator or the store in every
# cycle, or moves its window by one edge, and the covariance bench built on
# it must stop on that gate's window check. The read gate opened one edge
# early may stop on the read register's shadow first, and a read register
# that misses the select change of drain_view must stop on the shadow. The
# copies are compiled without optimisation, which nearly halves their build
# time.
COV_BAD   := $(UNIT)/cov_negative
COV_BUILD := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(1): copy, $(2): RTL file, $(3): pattern of the line as it reads,
# $(4): its broken text, $(5): the check that must fail first
define cov_gate_bad
	@rm -rf $(COV_BAD)/$(1) && mkdir -p $(COV_BAD)/$(1)
	sed -e "s/$(3)/$(4)/" $(2) > $(COV_BAD)/$(1)/$(notdir $(2))
	@if cmp -s $(2) $(COV_BAD)/$(1)/$(notdir $(2)); then echo "FAIL $(1): $(2) unchanged"; exit 1; fi
	sed -e 's|^$(2)$$|$(COV_BAD)/$(1)/$(notdir $(2))|' tb/unit/cov/cov.f > $(COV_BAD)/$(1)/cov.f
	$(UNIT_SIM) --assert --top-module tb -f $(COV_BAD)/$(1)/cov.f $(COV_BUILD) --Mdir $(COV_BAD)/$(1)/obj -o tb \
	    > $(COV_BAD)/$(1)/build.log
	@status=0; $(COV_BAD)/$(1)/obj/tb +verilator+seed+3 +verilator+quiet > $(COV_BAD)/$(1)/run.log 2>&1 || status=$$?; \
	first=$$(grep -m1 -o "Assertion failed in [^:]*" $(COV_BAD)/$(1)/run.log); \
	if [ $$status -ne 0 ] && echo "$$first" | grep -qE "\.($(5))$$"; then \
	    echo "PASS $(1): exit $$status, $$first"; \
	else \
	    echo "FAIL $(1): exit $$status, $${first:-no assertion failed}"; exit 1; \
	fi
endef

COV_ACC := rtl/rim_cov_acc.sv
COV_MEM := rtl/rim_cov_mem.sv
ENABLE  := \.enable      

.PHONY: unit-cov-negative unit-cov-negative-acc unit-cov-negative-store

unit-cov-negative: unit-cov-negative-acc unit-cov-negative-store

unit-cov-negative-acc:
	$(call cov_gate_bad,input_open,$(COV_ACC),$(ENABLE)(z_valid),$(ENABLE)(1'b1),u_input_window\.gate_closed)
	$(call cov_gate_bad,input_late,$(COV_ACC),$(ENABLE)(z_valid),$(ENABLE)(z_valid | phase[0]),u_input_window\.gate_closed)
	$(call cov_gate_bad,square_open,$(COV_ACC),$(ENABLE)(|phase\[8:0\]),$(ENABLE)(1'b1),u_square_window\.gate_closed)
	$(call cov_gate_bad,square_late,$(COV_ACC),$(ENABLE)(|phase\[8:0\]),$(ENABLE)(|phase[9:0]),u_square_window\.gate_closed)
	$(call cov_gate_bad,lane_open,$(COV_ACC),$(ENABLE)(|phase\[9:3\]),$(ENABLE)(1'b1),u_lane_window\.gate_closed)
	$(call cov_gate_bad,lane_late,$(COV_ACC),$(ENABLE)(|phase\[9:3\]),$(ENABLE)(|phase[10:3]),u_lane_window\.gate_closed)
	$(call cov_gate_bad,diagonal_open,$(COV_ACC),$(ENABLE)(phase\[2\] | phase\[3\]),$(ENABLE)(1'b1),u_diagonal_window\.gate_closed)
	$(call cov_gate_bad,diagonal_late,$(COV_ACC),$(ENABLE)(phase\[2\] | phase\[3\]),$(ENABLE)(|phase[4:2]),u_diagonal_window\.gate_closed)
	$(call cov_gate_bad,wdata_open,$(COV_ACC),$(ENABLE)(phase\[9\] | phase\[10\]),$(ENABLE)(1'b1),u_wdata_window\.gate_closed)
	$(call cov_gate_bad,wdata_late,$(COV_ACC),$(ENABLE)(phase\[9\] | phase\[10\]),$(ENABLE)(|phase[11:9]),u_wdata_window\.gate_closed)

unit-cov-negative-store:
	$(call cov_gate_bad,access_open,$(COV_MEM),$(ENABLE)(|request_bank),$(ENABLE)(1'b1),u_access_window\.gate_closed)
	$(call cov_gate_bad,access_late,$(COV_MEM),$(ENABLE)(|request_bank),$(ENABLE)((|request_bank) | (|enable_q)),u_access_window\.gate_closed)
	$(call cov_gate_bad,read_open,$(COV_MEM),$(ENABLE)(read_pending),$(ENABLE)(1'b1),u_read_window\.gate_closed)
	$(call cov_gate_bad,read_early,$(COV_MEM),$(ENABLE)(read_pending),$(ENABLE)(read_edge),u_read_window\.gate_closed|read_register_shadow)
	$(call cov_gate_bad,read_unheld,$(COV_MEM),if (!drain_hold) begin,if (1'b1) begin,read_register_shadow|hold_keeps_row)
	$(call cov_gate_bad,read_view,$(COV_MEM), | (|drain_view);,;,read_register_shadow)
	$(call cov_gate_bad,read_noreset,$(COV_MEM),read_pending <= 1'b1;,read_pending <= 1'b0;,read_register_shadow)

# ---------------------------------------------------------------------------
# Mutants killed by the unit benches
# ---------------------------------------------------------------------------
# Each entry MUTANT:BENCH writes a row of tests/mutants/edits.tsv into a copy
# of the RTL and runs the engine bench (seed 1), the scan side bench or the
# covariance bench on it, built and run as make unit does. A kill is a failed
# case or a failed assertion of the design, never a build error. The none
# rows change nothing, so their benches must pass.
UNIT_KILL  := build/unit_kills
UNIT_KILLS ?= 3:cov 13:engine 25:engine 90:scan nonecov:cov noneengine:engine nonescan:scan

KILL_BUILD_engine := --top-module tb_rim_engine $(KIT_CELL)/sg13g2_udp.v $(KIT_CELL)/sg13g2_stdcell.v
KILL_BUILD_scan   := --assert --top-module tb_rim_scan $(KIT_CELL)/sg13g2_udp.v $(KIT_CELL)/sg13g2_stdcell.v
KILL_BUILD_cov    := --assert --top-module tb
KILL_RUN_engine   := +vectors=$(UNIT_KILL)/vectors_engine
KILL_RUN_scan     := +vectors=$(UNIT_KILL)/vectors_scan
KILL_RUN_cov      := +verilator+seed+3 +verilator+quiet
KILL_LIST_engine  := tb/unit/engine/files.f
KILL_LIST_scan    := tb/unit/scan/files.f
KILL_LIST_cov     := tb/unit/cov/cov.f

.PHONY: unit-kills

unit-kills:
	@rm -rf $(UNIT_KILL) && mkdir -p $(UNIT_KILL)
	$(PYTHON) tb/unit/engine/engine_vectors.py $(UNIT_KILL)/vectors_engine 1
	$(PYTHON) tb/unit/scan/scan_vectors.py $(UNIT_KILL)/vectors_scan 1 > /dev/null
	@failed=0; \
	for entry in $(UNIT_KILLS); do \
	    mutant=$${entry%%:*}; bench=$${entry#*:}; folder=$(UNIT_KILL)/$$mutant; status=0; \
	    case $$bench in \
	        engine) list=$(KILL_LIST_engine); build="$(KILL_BUILD_engine)"; run="$(KILL_RUN_engine)" ;; \
	        scan) list=$(KILL_LIST_scan); build="$(KILL_BUILD_scan)"; run="$(KILL_RUN_scan)" ;; \
	        cov) list=$(KILL_LIST_cov); build="$(KILL_BUILD_cov)"; run="$(KILL_RUN_cov)" ;; \
	        *) echo "unit-kills: no bench $$bench"; exit 1 ;; \
	    esac; \
	    $(PYTHON) scripts/mutant_copy.py tests/mutants/edits.tsv $$mutant $$folder --list $$list || exit 1; \
	    $(UNIT_SIM) -f $$folder/$$(basename $$list) $$build --Mdir $$folder/obj -o tb > $$folder/build.log 2>&1 \
	        || { tail -20 $$folder/build.log; exit 1; }; \
	    $$folder/obj/tb $$run > $$folder/run.log 2>&1 || status=$$?; \
	    result=$$(grep -E "^([A-Za-z]+: )?[0-9]+ passed, [0-9]+ failed$$" $$folder/run.log | tail -1); \
	    assertion=$$(grep -o "Assertion failed in [^:]*" $$folder/run.log | grep -v -m1 "in tb[_a-z]*\.unnamed\|in tb$$"); \
	    case $$mutant in \
	        none*) \
	            if [ $$status -eq 0 ] && echo "$$result" | grep -qE " 0 failed$$"; then \
	                echo "PASS $$mutant $$bench: $$result"; \
	            else \
	                echo "FAIL $$mutant $$bench: exit $$status, $${result:-no result}"; failed=$$((failed + 1)); \
	            fi ;; \
	        *) \
	            if [ $$status -ne 0 ] && [ -n "$$assertion" ]; then \
	                echo "KILLED $$mutant $$bench: $$assertion"; \
	            elif [ $$status -ne 0 ] && echo "$$result" | grep -qE " [1-9][0-9]* failed$$"; then \
	                echo "KILLED $$mutant $$bench: $$result, first $$(grep -m1 -E 'got|mismatch|FAIL' $$folder/run.log)"; \
	            else \
	                echo "SURVIVED $$mutant $$bench: exit $$status, $${result:-no result}"; failed=$$((failed + 1)); \
	            fi ;; \
	    esac; \
	done; \
	echo "$$(( $(words $(UNIT_KILLS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Power word accuracy
# ---------------------------------------------------------------------------
# The model against double-precision Capon, 0.1 dB at every height. Run R28
# used 8,000 records a loading; CI draws fewer.
ACCURACY_RECORDS ?= 2000

.PHONY: accuracy

accuracy:
	$(PYTHON) model/accuracy.py --jobs 4 --records $(ACCURACY_RECORDS)

# ---------------------------------------------------------------------------
# Profile gap rule
# ---------------------------------------------------------------------------
# The output merge on its own, with every input free, must keep the two idle
# cycles of the interface rule, and the copy gap of tests/mutants/edits.tsv
# must break it.
GAP := build/prof_gap

.PHONY: prof-gap

prof-gap:
	@rm -rf $(GAP) && mkdir -p $(GAP)
	$(PYTHON) scripts/mutant_copy.py tests/mutants/edits.tsv gap $(GAP)/gap
	TMPDIR=/tmp sby -f -d $(GAP)/rtl tests/formal/prof_gap.sby rtl > $(GAP)/rtl.log 2>&1 \
	    || (tail -5 $(GAP)/rtl.log; exit 1)
	grep "DONE (PASS" $(GAP)/rtl.log
	@status=0; TMPDIR=/tmp sby -f -d $(GAP)/mutant tests/formal/prof_gap.sby mutant > $(GAP)/mutant.log 2>&1 || status=$$?; \
	if [ $$status -eq 2 ] && grep -q "DONE (FAIL" $(GAP)/mutant.log; then \
	    echo "PASS gap: $$(grep -m1 -o 'failed assertion.*' $(GAP)/mutant.log)"; \
	else \
	    echo "FAIL gap: exit $$status, no counterexample"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Property checks of mutant survivors
# ---------------------------------------------------------------------------
# The equivalence jobs gave no answer on the survivors of release 1.0 (runs
# R21 and R23), so a property check on a miter stands in for them. A run is
# SCRIPT:SBY:SOURCE:BAD, or SCRIPT:SBY:SOURCE:BAD:edits. scripts/SCRIPT.py
# writes the miter from SOURCE for task mutant and from the broken copy BAD
# for task bad. BAD is a row of tests/mutants/unit_edits.tsv, or of
# tests/mutants/edits.tsv where the run ends in edits. A copy that leaves
# SOURCE as it is breaks another file of the sby job. A mutant task passes on
# sby's PASS alone, and so does a task cover where the job has one. A bad
# task must fail in its engine, which counts even where sby ends in ERROR
# afterwards.
UNIT_FORMAL_SBY := timeout 1800 sby -f -j 1
UNIT_MITERS     ?= status_miter:cfg_cross_status:rtl/rim_cfg_cross.sv:bad110:edits \
                   engine_miter:engine_reset:tests/mutants/engine_reset_proof.sv:bad15gate \
                   sweep_miter:sweep_pivot:rtl/rim_sweep.sv:bad107 \
                   cov_acc_miter:cov_acc_clamp:rtl/rim_cov_acc.sv:bad3:edits \
                   cov_acc_outputs_miter:cov_acc_outputs:rtl/rim_cov_acc.sv:bad3sticky:edits \
                   buffer_miter:buffer_gate:rtl/rim_packet_buffer.sv:bad100:edits

# The lane sum ranges that cov_acc_clamp assumes take about 20 minutes to
# prove, so that run has a target of its own outside ci. It writes into the
# folder of cov_acc_clamp, so where both are asked for it waits for
# unit-proofs-formal.
UNIT_RANGE := cov_acc_miter:cov_acc_range:rtl/rim_cov_acc.sv:bad3held:edits

.PHONY: unit-proofs-formal unit-proofs-range

unit-proofs-range: | $(if $(filter ci ci-rtl ci-proofs signoff unit-proofs-formal,$(MAKECMDGOALS)),unit-proofs-formal)
	@$(MAKE) --no-print-directory unit-proofs-formal UNIT_MITERS=$(UNIT_RANGE)

# Each miter is a target of its own, so that make -j proves them side by side.
UNIT_MITER_NAMES := $(foreach run,$(UNIT_MITERS),$(firstword $(subst :, ,$(run))))

unit-proofs-formal: $(addprefix unit-proof-,$(UNIT_MITER_NAMES))
	@echo "$(words $(UNIT_MITER_NAMES)) miters passed"

unit-proof-%:
	@failed=0; total=0; \
	for run in $(filter $*:%,$(UNIT_MITERS)); do \
	    set -- $$(echo $$run | tr ':' ' '); \
	    folder=build/$$1; file=tests/mutants/$$2.sby; source=$$3; name=$$(basename $$3); \
	    table="--design $(UNIT_DESIGN) tests/mutants/unit_edits.tsv"; \
	    [ "$$5" = edits ] && table=tests/mutants/edits.tsv; \
	    rm -rf $$folder && mkdir -p $$folder/mutant $$folder/bad || exit 1; \
	    $(PYTHON) scripts/$$1.py $$source $$folder/mutant/$$name || exit 1; \
	    $(PYTHON) scripts/mutant_copy.py $$table $$4 $$folder/copy || exit 1; \
	    bad_source=$$folder/copy/rtl/$$name; [ -f $$bad_source ] || bad_source=$$source; \
	    $(PYTHON) scripts/$$1.py $$bad_source $$folder/bad/$$name || exit 1; \
	    tasks="mutant bad"; sed -n '/^\[tasks\]/,/^\[options\]/p' $$file | grep -q "^cover" && tasks="$$tasks cover"; \
	    for task in $$tasks; do \
	        start=$$(date +%s); total=$$((total + 1)); \
	        $(UNIT_FORMAL_SBY) -d $$folder/run_$$task $$file $$task > $$folder/$$task.log 2>&1; \
	        result=$$(grep -o "DONE ([A-Z]*" $$folder/$$task.log | tail -1 | cut -d'(' -f2); \
	        engine=$$(grep -o "summary: engine_0 .* returned [A-Za-z]*" $$folder/$$task.log | grep -o "[A-Za-z]*$$" | paste -sd ' '); \
	        echo "$$file $$task: $${result:-no result} (engine $${engine:-no status}), $$(( $$(date +%s) - start )) s"; \
	        case $$task in \
	            bad) echo "$$engine" | grep -q "FAIL" || failed=$$((failed + 1)) ;; \
	            *) [ "$$result" = "PASS" ] || failed=$$((failed + 1)) ;; \
	        esac; \
	    done; \
	done; \
	echo "$$((total - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Reset release of mutant 15
# ---------------------------------------------------------------------------
# Each broken copy of the engine_reset checks runs as task broken and must
# fail on the assertion named after it. reset_structure.py must pass on the
# RTL and fail on each of its broken copies with the text named after it
# (a + stands for a space). A copy that edits the synchronizer is written by
# engine_miter.py from the table itself.
RESET15_BROKEN    := bad15drain:no_early_edge bad15never:release_order \
                     bad15raw:release_window bad15shift:shift_raw_pin
RESET15_STRUCTURE := bad15busy:asynchronous+clear bad15latch:not+a+flip-flop \
                     bad15edge:rising+edge bad15wordedge:rising+edge bad15wake:enable+of \
                     bad15gate:enable+of bad15fanout:feeds bad15source:does+not+pass+core_rst_n \
                     bad15drainreset:expected+reset bad15drain:expected+reset \
                     bad15loadreset:cleared+to+0 bad15loadsel:load+enable+is+formed+from \
                     bad15loadform:load+enable+differs bad15swap:pins+of
RESET15_SBY       := timeout 600 sby -f -j 1

.PHONY: unit-proofs-15

unit-proofs-15:
	@failed=0; total=0; rm -rf build/reset15 && mkdir -p build/reset15/broken || exit 1; \
	for entry in $(RESET15_BROKEN); do \
	    copy=$${entry%%:*}; check=$${entry##*:}; folder=build/reset15/$$copy; \
	    $(PYTHON) scripts/mutant_copy.py --design $(UNIT_DESIGN) tests/mutants/unit_edits.tsv $$copy $$folder || exit 1; \
	    source=tests/mutants/engine_reset_proof.sv; rows=15; \
	    [ -f $$folder/rtl/engine_reset_proof.sv ] && source=$$folder/rtl/engine_reset_proof.sv; \
	    [ -f $$folder/rtl/rim_reset_sync.sv ] && rows=$$copy; \
	    $(PYTHON) scripts/engine_miter.py $$source build/reset15/broken/engine_reset_proof.sv --mutant $$rows || exit 1; \
	    start=$$(date +%s); total=$$((total + 1)); \
	    $(RESET15_SBY) -d $$folder/run tests/mutants/engine_reset.sby broken > $$folder/broken.log 2>&1; \
	    failures=$$(grep -o "failed assertion engine_reset_proof\.[a-z_]*" $$folder/broken.log | sed 's/.*\.//' | sort -u | paste -sd ' '); \
	    echo "engine_reset $$copy: $$(grep -o 'DONE ([A-Z]*' $$folder/broken.log | cut -d'(' -f2) on $${failures:-nothing}, $$(( $$(date +%s) - start )) s"; \
	    grep -q "DONE (FAIL" $$folder/broken.log && echo " $$failures " | grep -q " $$check " || failed=$$((failed + 1)); \
	done; \
	start=$$(date +%s); total=$$((total + 1)); \
	if $(PYTHON) scripts/reset_structure.py build/reset15/structure > build/reset15/structure.log 2>&1; then \
	    echo "reset_structure RTL: $$(tail -1 build/reset15/structure.log | cut -d' ' -f2-), $$(( $$(date +%s) - start )) s"; \
	else \
	    cat build/reset15/structure.log; failed=$$((failed + 1)); \
	fi; \
	for entry in $(RESET15_STRUCTURE); do \
	    copy=$${entry%%:*}; text=$$(echo $${entry#*:} | tr '+' ' '); folder=build/reset15/structure_$$copy; \
	    $(PYTHON) scripts/mutant_copy.py --design tests/mutants/reset_structure.json tests/mutants/unit_edits.tsv $$copy $$folder || exit 1; \
	    start=$$(date +%s); total=$$((total + 1)); status=0; \
	    $(PYTHON) scripts/reset_structure.py $$folder/structure --files $$folder/files.txt > $$folder/structure.log 2>&1 || status=$$?; \
	    echo "reset_structure $$copy: exit $$status, $$(tail -1 $$folder/structure.log | cut -d' ' -f2-), $$(( $$(date +%s) - start )) s"; \
	    [ $$status -eq 1 ] && grep -q -- "$$text" $$folder/structure.log || failed=$$((failed + 1)); \
	done; \
	echo "$$((total - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Mutant 107 in the block
# ---------------------------------------------------------------------------
# The sweep copy of mutant 107 runs in engine 1 of rim_top with the drain and
# the engine clock gate in place. Tasks rule, mutant and cover must pass, and
# bad and badslot (copy bad107) and baddrain (copy bad107drain) must fail in
# their engine. The tasks run side by side, three at a time.
SWEEP_TOP       := build/sweep_top
SWEEP_TOP_TASKS := rule mutant cover bad badslot baddrain
SWEEP_TOP_JOBS  := 3
SWEEP_TOP_SBY   := timeout 900 sby -f -j 1

.PHONY: unit-proofs-107

unit-proofs-107:
	@rm -rf $(SWEEP_TOP) && mkdir -p $(SWEEP_TOP)/mutant $(SWEEP_TOP)/bad $(SWEEP_TOP)/baddrain
	@$(PYTHON) scripts/sweep_miter.py --top rtl/rim_sweep.sv $(SWEEP_TOP)/mutant/rim_sweep.sv
	@$(PYTHON) scripts/top_cut.py rtl/rim_drain.sv $(SWEEP_TOP)/mutant
	@$(PYTHON) scripts/mutant_copy.py --design $(UNIT_DESIGN) tests/mutants/unit_edits.tsv bad107 $(SWEEP_TOP)/copy107
	@$(PYTHON) scripts/sweep_miter.py --top $(SWEEP_TOP)/copy107/rtl/rim_sweep.sv $(SWEEP_TOP)/bad/rim_sweep.sv
	@$(PYTHON) scripts/mutant_copy.py --design $(UNIT_DESIGN) tests/mutants/unit_edits.tsv bad107drain $(SWEEP_TOP)/copydrain
	@$(PYTHON) scripts/top_cut.py $(SWEEP_TOP)/copydrain/rtl/rim_drain.sv $(SWEEP_TOP)/baddrain
	@echo $(SWEEP_TOP_TASKS) | tr ' ' '\n' | xargs -P $(SWEEP_TOP_JOBS) -I TASK \
	    sh -c '$(SWEEP_TOP_SBY) -d $(SWEEP_TOP)/run_TASK tests/mutants/sweep_top.sby TASK > $(SWEEP_TOP)/TASK.log 2>&1' || true
	@failed=0; \
	for task in $(SWEEP_TOP_TASKS); do \
	    log=$(SWEEP_TOP)/$$task.log; \
	    result=$$(grep -o "DONE ([A-Z]*" $$log | tail -1 | cut -d'(' -f2); \
	    engine=$$(grep -o "summary: engine_0 .* returned [A-Za-z]*" $$log | grep -o "[A-Za-z]*$$" | paste -sd ' '); \
	    seconds=$$(grep -o "Elapsed clock time .*" $$log | grep -o "([0-9]*)" | tr -d '()'); \
	    where=$$(grep -o "failed assertion .* step [0-9]*" $$log | sed 's/.*\.\([a-z_]*\) at .* step \([0-9]*\)/\1 (step \2)/' | paste -sd ' '); \
	    echo "sweep_top $$task: $${result:-no result} (engine $${engine:-no status})$${where:+ on $$where}, $${seconds:-?} s"; \
	    case $$task in \
	        bad*) echo "$$engine" | grep -q "FAIL" || failed=$$((failed + 1)) ;; \
	        *) [ "$$result" = "PASS" ] || failed=$$((failed + 1)) ;; \
	    esac; \
	done; \
	echo "$$(( $(words $(SWEEP_TOP_TASKS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
early: $(FLOW_BUILD)/2_place.def
	signoff run signoff/rim_top.toml -j $(THREADS) --out build/signoff/early --early $(FLOW_BUILD)/2_place.def

REGION_TABLE := $(if $(filter 1,$(ENGINE_REGIONS)),--regions $(FLOW_BUILD)/regions.txt)

check-floorplan: $(FLOW_BUILD)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --test $(FLOW_BUILD)/2_place.def $(REGION_TABLE)
	$(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/2_place.def $(REGION_TABLE)

check-slack: $(FLOW_BUILD)/final.def
	$(PYTHON) scripts/check_slack.py --test
	$(PYTHON) scripts/check_slack.py $(FLOW_BUILD)/reports --stage place
	$(PYTHON) scripts/check_slack.py $(FLOW_BUILD)/reports --stage finish

picture: $(FLOW_BUILD)/2_place.def
	$(PYTHON) scripts/picture.py $(FLOW_BUILD)/2_place.def $(FLOW_BUILD)/2_place.png $(REGION_TABLE)

# Global route of the placed design, before the tree and without repair,
# with its overflow by placement region
global-route: $(FLOW_BUILD)/2_place.def
	$(call run_layout,flow/global_route.tcl,$(FLOW_BUILD)/2_global_route.log,FLOW_DB=$(FLOW_BUILD)/2_place.odb)
	@mkdir -p $(FLOW_BUILD)/maps
	$(PYTHON) scripts/region_congestion.py $(FLOW_BUILD)/2_place.def $(FLOW_BUILD)/reports/place_congestion.rpt \
	    $(FLOW_BUILD)/maps/place_congestion.png $(REGION_TABLE) > $(FLOW_BUILD)/reports/place_congestion_regions.txt
	cat $(FLOW_BUILD)/reports/place_congestion_regions.txt

equivalence: $(FLOW_BUILD)/final.def
	$(call run_equivalence,build/flow/equivalence,$(RTL),$(FLOW_BUILD)/final.v)

THREADS_SIGNOFF ?= $(THREADS)

signoff-ci:
	signoff run signoff/rim_top.toml -j $(THREADS_SIGNOFF) --out build/signoff/ci --only lock,design,bench,mutants,coverage

# Utilization, clock latency, port skew and straps of the routed layout
measure: $(FLOW_BUILD)/final.def
	$(call run_layout,flow/measure.tcl,$(FLOW_BUILD)/measure.log,FLOW_DB=$(FLOW_BUILD)/final.odb)
	$(PYTHON) scripts/check_layout.py --test
	$(PYTHON) scripts/check_layout.py $(FLOW_BUILD)

# The synthesized netlist as an unplaced final DEF, for the crossing fault,
# which sign-off plants without a layout
netlist-def: build/synth/rim_top.v
	$(call run_layout,flow/netlist_def.tcl,$(FLOW_BUILD)/netlist_def.log,FLOW_NETLIST=build/synth/rim_top.v)

# Density and congestion maps
maps: $(FLOW_BUILD)/final.def
	$(PYTHON) scripts/layout_maps.py $(FLOW_BUILD) $(FLOW_BUILD)/maps

# IR-drop feed points, which must match the committed list
power-sources: $(FLOW_BUILD)/final.def
	$(PYTHON) scripts/power_sources.py --test
	$(PYTHON) scripts/power_sources.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/rim_top.sources.toml \
	    --check signoff/rim_top.sources.toml

# The gate-level benches run on the routed netlist
gate-scan gate-reset gate-latency: $(FLOW_BUILD)/final.def

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# With make -j the layout and four lanes of RTL checks run side by side.
# The layout stages hold the critical path, so their group comes first, and
# its longest checks lead. Each lane runs its checks one after another
# (.WAIT), so the lanes take about eight threads beside the layout's eight,
# and under make -j 8 a job slot is always free for the next layout stage.
# The fourth lane holds the clock gate checks on broken copies.
# No target of one group writes where a target of the other reads.
CI_LAYOUT := synth place finish check-views gate equivalence measure gds check-slack maps power-sources \
             early check-floorplan

.PHONY: ci-layout ci-rtl ci-signoff ci-proofs ci-benches ci-negatives

ci: ci-layout ci-rtl
ci-layout: $(CI_LAYOUT)
ci-rtl: ci-signoff ci-proofs ci-benches ci-negatives

ci-signoff: signoff-ci .WAIT bench-four-state .WAIT bench-four-state-negative .WAIT bench-dwell \
            .WAIT bench-dwell-negative .WAIT bench-kills .WAIT bench-kills-negative .WAIT bench-beats \
            .WAIT unit-prof-negative .WAIT unit-cross-negative .WAIT unit-cov-negative-store
ci-proofs: unit-proofs-formal .WAIT unit-proofs-15 .WAIT prof-gap .WAIT cov-mult-range .WAIT gate-cell-compare
ci-benches: unit .WAIT unit-kills .WAIT accuracy .WAIT unit-proofs-107 .WAIT unit-scan-negative .WAIT unit-phase-negative
ci-negatives: unit-cov-negative-acc .WAIT unit-demod-negative

# ---------------------------------------------------------------------------
# Power by unit
# ---------------------------------------------------------------------------
# Sign-off's power check in both windows, side by side, and its instances and
# activity grouped by unit and clock branch.
POWER_RUNS := build/signoff/power
.PHONY: power-breakdown
power-breakdown: $(FLOW_BUILD)/final.def
	@rm -rf $(POWER_RUNS) && mkdir -p $(POWER_RUNS)
	signoff run signoff/rim_top.toml -j 4 --out $(POWER_RUNS)/accumulation --only power > $(POWER_RUNS)/accumulation.log 2>&1 & \
	signoff run signoff/rim_top.drain.toml -j 4 --out $(POWER_RUNS)/drain --only power > $(POWER_RUNS)/drain.log 2>&1; \
	drain=$$?; wait $$!; accumulation=$$?; tail -1 $(POWER_RUNS)/accumulation.log $(POWER_RUNS)/drain.log; \
	test $$accumulation -eq 0 && test $$drain -eq 0
	$(PYTHON) scripts/power_breakdown.py $(FLOW_BUILD)/final.def \
	    accumulation=$(POWER_RUNS)/accumulation/power/instances.tsv drain=$(POWER_RUNS)/drain/power/instances.tsv \
	    --activity accumulation=$(POWER_RUNS)/accumulation/activity/activity.tcl drain=$(POWER_RUNS)/drain/activity/activity.tcl \
	    --branches $(POWER_RUNS)/clock_branches.tsv > $(POWER_RUNS)/breakdown.tsv

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Everything from a clean checkout, then the whole sign-off run in the
# accumulation window and the power and IR checks in the drain window.
signoff: ci
	signoff run signoff/rim_top.toml -j $(THREADS) --out build/signoff/full
	signoff run signoff/rim_top.drain.toml -j $(THREADS) --out build/signoff/drain --only power,ir
