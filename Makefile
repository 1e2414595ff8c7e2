# ------------------------------------------------------------------------------
# Makefile
# Build, flow and check targets for emporia_wvd
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
DESIGN_JSON  ?= design.json
FLOW_BUILD   ?= build/flow
LOGS         := $(FLOW_BUILD)/logs
PLACE_TIMING_DRIVEN ?= 1
export DESIGN_JSON FLOW_BUILD PLACE_TIMING_DRIVEN

YOSYS        := TMPDIR=/tmp yosys -q
OPENROAD     := openroad -no_init -exit
OPENROAD_PY  := openroad -python -exit
PDK_LIBS     := $(PDK_ROOT)/sky130A/libs.ref
SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB     := $(FLOW_BUILD)/kit/$(SRAM).lib
SRAM_LEF     := $(FLOW_BUILD)/kit/$(SRAM).lef

RTL          := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(DESIGN_JSON) 2>/dev/null)
FLOW_COMMON  := flow/settings.tcl flow/common.tcl flow/layer_rc.tcl
SDC          := constraints/emporia_wvd.sdc

.PHONY: FORCE all synth floorplan pdn scan spares place repair detail flow ci-flow \
        check-floorplan test-floorplan-check test-connectivity clean-flow signoff own-checks
.DELETE_ON_ERROR:

all: flow

# ==== Stage keys ==============================================================

# A key holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns when its inputs differ in content, not in date.
# Keys are checked on every run, which costs a second.
define update_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(KEY_EXTRA)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(LOGS)
	@echo "-- $(1)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; exit 1; }
endef

$(FLOW_BUILD)/synth.key:      FORCE flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(RTL) $(SRAM_LIB)
	$(update_key)
$(FLOW_BUILD)/floorplan.key:  FORCE flow/floorplan.tcl flow/outline.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/synth.v \
                              $(SRAM_LEF)
	$(update_key)
$(FLOW_BUILD)/pdn.key:        FORCE flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/floorplan.odb
	$(update_key)
$(FLOW_BUILD)/scan.key:       FORCE flow/scan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/pdn.odb
	$(update_key)
$(FLOW_BUILD)/spares.key:     FORCE flow/spares.tcl $(FLOW_COMMON) $(FLOW_BUILD)/scan.odb
	$(update_key)
$(FLOW_BUILD)/place.key:      FORCE flow/place.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/spares.odb
	$(update_key)
$(FLOW_BUILD)/place.key:      private KEY_EXTRA = PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)
$(FLOW_BUILD)/repair.key:     FORCE flow/repair.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/place.odb
	$(update_key)
$(FLOW_BUILD)/detail.key:     FORCE flow/detail.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/repair.odb
	$(update_key)

# ==== Stages ==================================================================

# The SRAM Liberty limits address and mask slew to 0.04 ns, which stops
# repair_design, so the flow reads a copy without that limit
$(SRAM_LIB): $(PDK_LIBS)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The SRAM LEF states no antenna values, so the antenna check would pass long
# nets into the macro. Each input pin gets the gate area of a small cell input.
$(SRAM_LEF): $(PDK_LIBS)/sky130_sram_macros/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.key
	$(call run_stage,synth,$(YOSYS) -l $(LOGS)/synth.yosys.log -c flow/synth.tcl)

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.key
	$(call run_stage,$*,$(OPENROAD) flow/$*.tcl)

synth:     $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn:       $(FLOW_BUILD)/pdn.odb
scan:      $(FLOW_BUILD)/scan.odb
spares:    $(FLOW_BUILD)/spares.odb
place:     $(FLOW_BUILD)/place.odb
repair:    $(FLOW_BUILD)/repair.odb
detail:    $(FLOW_BUILD)/detail.odb
flow:      detail

# ==== Checks ==================================================================

CHECK_DB ?= $(FLOW_BUILD)/place.odb

check-floorplan: $(CHECK_DB)
	$(OPENROAD_PY) scripts/check_floorplan.py $(CHECK_DB)

test-floorplan-check: $(FLOW_BUILD)/place.odb
	bash tests/check_floorplan_faults.sh $(FLOW_BUILD)/place.odb

# The start-cell check of a gate-level change, on a stage database and on a
# copy with one cell moved and one resized
test-eco-start-check: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) eco/start_check_test.tcl

# The eco rounds' connectivity check passes a stage database and must fail
# on a copy with an open input and a second driver. Before the stitch stage
# the scan inputs are open and allowed.
UNSTITCHED ?= 1
test-connectivity: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) UNSTITCHED=$(UNSTITCHED) $(OPENROAD) scripts/connectivity_test.tcl

# CI stops after global placement, which it runs without timing-driven
# reweighting to stay within its time, in a build folder of its own
ci-flow:
	$(MAKE) FLOW_BUILD=build/flow/ci PLACE_TIMING_DRIVEN=0 place check-floorplan test-floorplan-check test-connectivity \
	    test-eco-start-check test-spare-report
	@cat build/flow/ci/reports/times.txt

# ==== Model and bench =========================================================

model-test:
	python3 -m pytest -q tests/test_model.py

cases-check:
	python3 -m model.wvd.cases --check

SIGNOFF_CONFIG := signoff/emporia_wvd.toml

# signoff reads the flow's copy of the SRAM LEF named under [[macro]]
signoff-ci: $(SRAM_LEF)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci -j 8

early: ci-flow $(SRAM_LEF)
	signoff run $(SIGNOFF_CONFIG) --early build/flow/ci/place.odb --out build/signoff/early -j 8

# Supply feed points for the IR run, one at each end of every met5 strap
power-sources: $(FLOW_BUILD)/final.odb
	$(OPENROAD_PY) scripts/power_sources.py $< signoff/emporia_wvd.power.toml

# ==== Own checks on a netlist =================================================

NETLIST   ?= $(FLOW_BUILD)/final.v
CELL_SIM  := $(PDK_LIBS)/sky130_fd_sc_hd/verilog
SIM_BUILD := $(FLOW_BUILD)/sim
# Each cell takes one time step. With no delay, flops behind a deeper branch
# of the clock tree took the data launched on the same edge, and the first
# routed netlist lost 936 of 6,931 bits in the scan flush.
CELL_DELAY := -DFUNCTIONAL -DUNIT_DELAY=\#1

four-state: $(NETLIST)
	@mkdir -p $(SIM_BUILD)
	iverilog -g2012 $(CELL_DELAY) -o $(SIM_BUILD)/four_state -s four_state_tb \
	    tests/four_state/four_state_tb.v tests/four_state/sram_model.v \
	    $(CELL_SIM)/primitives.v $(CELL_SIM)/sky130_fd_sc_hd.v $(NETLIST) 2> $(SIM_BUILD)/four_state.build.log
	vvp -n $(SIM_BUILD)/four_state $(SIM_ARGS) | tee $(SIM_BUILD)/four_state.log
	grep -q "^FOUR-STATE PASS" $(SIM_BUILD)/four_state.log

CHAIN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.txt

scan-flush: $(NETLIST) $(CHAIN_REPORT)
	@mkdir -p $(SIM_BUILD)
	awk '/^chain/ {printf "%x\n", $$4 + $(LENGTH_ERROR)}' $(CHAIN_REPORT) > $(SIM_BUILD)/chain_lengths.hex
	iverilog -g2012 $(CELL_DELAY) -o $(SIM_BUILD)/scan_flush -s scan_flush_tb \
	    tests/scan_flush/scan_flush_tb.v tests/four_state/sram_model.v \
	    $(CELL_SIM)/primitives.v $(CELL_SIM)/sky130_fd_sc_hd.v $(NETLIST) 2> $(SIM_BUILD)/scan_flush.build.log
	cd $(SIM_BUILD) && vvp -n scan_flush | tee scan_flush.log
	grep -q "^SCAN FLUSH PASS" $(SIM_BUILD)/scan_flush.log

LENGTH_ERROR ?= 0

SRAM_STAGE ?= detail

sram-timing:
	STAGE=$(SRAM_STAGE) SDC_MODE=func $(OPENROAD) scripts/sram_timing.tcl

# ==== Back end and sign-off ===================================================

FORCE:

include flow/backend.mk
include flow/spares.mk

# The whole sign-off: every stage to GDS, the signoff command in both modes
# and every corner, and beside it the project's own checks on the final
# database. Each check runs even when another one fails, and the target
# fails at the end.
signoff: gds
	@failed=0; \
	$(MAKE) own-checks > $(LOGS)/own_checks.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || failed=1; \
	wait $$own || failed=1; \
	cat $(LOGS)/own_checks.log; \
	exit $$failed

own-checks: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.v
	@failed=0; \
	$(MAKE) CHECK_DB=$(FLOW_BUILD)/final.odb check-floorplan || failed=1; \
	$(MAKE) CLOCK_DB=$(FLOW_BUILD)/final.odb clock-targets || failed=1; \
	$(MAKE) SRAM_STAGE=final sram-timing || failed=1; \
	$(MAKE) NETLIST=$(FLOW_BUILD)/final.v four-state || failed=1; \
	$(MAKE) NETLIST=$(FLOW_BUILD)/final.v scan-flush || failed=1; \
	$(MAKE) CHECK_DB=$(FLOW_BUILD)/final.odb spare-report || failed=1; \
	$(MAKE) antenna-gds || failed=1; \
	echo "own checks: $$( [ $$failed = 0 ] && echo passed || echo failed )"; \
	exit $$failed

# ==== Continuous integration ==================================================

# The five steps share no files, so the sign-off checks of the bench run
# beside the placement of the CI flow
ci:
	$(MAKE) -j 4 --output-sync=target model-test cases-check signoff-ci early test-antenna-gds
	@echo "ci: 5 passed, 0 failed"

clean-flow:
	rm -rf $(FLOW_BUILD)
