# ------------------------------------------------------------------------------
# eco.mk
# ERROR_COUNT clear change, built on release 1.1
# ------------------------------------------------------------------------------

ECO_CHANGE   := error_clear
ECO_DIR      := eco/$(ECO_CHANGE)
ECO_BUILD    := build/$(ECO_CHANGE)
ECO_SOURCE   := $(ECO_BUILD)/source
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_CONFIG   := signoff/$(ECO_CHANGE).toml
ECO_RTL      := $(addprefix $(ECO_SOURCE)/,$(RTL))
BENCH_FILES  := tb/emporia_wvd_tb_pkg.sv tb/emporia_wvd_tb.sv
ECO_OPENROAD := FLOW_BUILD=$(ECO_BUILD) $(OPENROAD)

.PHONY: eco-source eco-synth eco-edit eco-route eco-repair eco-finish eco-gds eco-own-checks \
        eco-views test-eco-start-check signoff-eco signoff-eco-ci

define run_eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "-- $(ECO_CHANGE) $(1)"
	@$(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 40 $(ECO_LOGS)/$(1).log; exit 1; }
endef

# ==== Patched copy ============================================================

# The frozen RTL, bench and design file are copied and patched under the
# build folder, and the copy's design file then names the patched files
ECO_PATCHES  := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch $(ECO_DIR)/design.patch

$(ECO_BUILD)/design.json: $(DESIGN_JSON) $(RTL) $(BENCH_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(DESIGN_JSON) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); \
	    design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	    design["bench"]["files"] = [sys.argv[2] + "/" + name for name in design["bench"]["files"]]; \
	    json.dump(design, sys.stdout, indent=4)' $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $@.new
	mv $@.new $@

$(ECO_RTL): $(ECO_BUILD)/design.json

eco-source: $(ECO_BUILD)/design.json

# ==== Synthesis of the copy ===================================================

$(ECO_BUILD)/kit/%: $(FLOW_BUILD)/kit/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/synth.key: FORCE flow/synth.tcl flow/settings.tcl $(ECO_BUILD)/design.json $(ECO_RTL) \
                        $(ECO_BUILD)/kit/$(SRAM).lib
	$(update_key)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.key
	$(call run_eco_stage,synth,FLOW_BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_BUILD)/design.json \
	    $(YOSYS) -l $(ECO_LOGS)/synth.yosys.log -c flow/synth.tcl)

eco-synth: $(ECO_BUILD)/synth.v

# ==== Edit of release 1.1's database ==========================================

$(ECO_BUILD)/edit.key:   FORCE $(ECO_DIR)/edit.tcl $(ECO_DIR)/common.tcl $(FLOW_COMMON) $(FLOW_BUILD)/final.odb \
                         $(ECO_BUILD)/kit/$(SRAM).lib $(ECO_BUILD)/kit/$(SRAM).lef
	$(update_key)
$(ECO_BUILD)/route.key:  FORCE $(ECO_DIR)/route.tcl $(ECO_DIR)/common.tcl $(FLOW_COMMON) $(FLOW_BUILD)/final.odb $(ECO_BUILD)/edit.odb
	$(update_key)
$(ECO_BUILD)/repair.key: FORCE $(ECO_DIR)/repair.tcl $(ECO_DIR)/common.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC) \
                         $(FLOW_BUILD)/final.odb $(ECO_BUILD)/route.odb
	$(update_key)
$(ECO_BUILD)/final.key:  FORCE $(ECO_DIR)/finish.tcl $(ECO_DIR)/common.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/final.odb \
                         $(ECO_BUILD)/repair.odb
	$(update_key)
$(ECO_BUILD)/gds.key:    FORCE flow/stream_gds.py $(ECO_BUILD)/final.def
	$(update_key)

$(ECO_BUILD)/edit.odb: $(ECO_BUILD)/edit.key
	$(call run_eco_stage,edit,START_DB=$(FLOW_BUILD)/final.odb $(ECO_OPENROAD) $(ECO_DIR)/edit.tcl)

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/route.key
	$(call run_eco_stage,route,START_DB=$(FLOW_BUILD)/final.odb $(ECO_OPENROAD) $(ECO_DIR)/route.tcl)

$(ECO_BUILD)/repair.odb: $(ECO_BUILD)/repair.key
	$(call run_eco_stage,extract_route,STAGE=route $(ECO_OPENROAD) flow/extract.tcl)
	$(call run_eco_stage,repair,START_DB=$(FLOW_BUILD)/final.odb $(ECO_OPENROAD) $(ECO_DIR)/repair.tcl)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.key
	$(call run_eco_stage,finish,START_DB=$(FLOW_BUILD)/final.odb $(ECO_OPENROAD) $(ECO_DIR)/finish.tcl)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.key
	$(call run_eco_stage,gds,$(KLAYOUT) -r flow/stream_gds.py -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@)

eco-edit:   $(ECO_BUILD)/edit.odb
eco-route:  $(ECO_BUILD)/route.odb
eco-repair: $(ECO_BUILD)/repair.odb
eco-finish: $(ECO_BUILD)/final.odb
eco-gds:    $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v

# ==== Own checks on the change ================================================

# The scan chains are frozen, so the flush takes the release's chain report
eco-own-checks: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v
	@failed=0; \
	$(OPENROAD_PY) scripts/check_floorplan.py $(ECO_BUILD)/final.odb || failed=1; \
	for corner in ss tt ff; do \
	    FLOW_BUILD=$(ECO_BUILD) CLOCK_DB=$(ECO_BUILD)/final.odb CORNER=$$corner \
	        $(OPENROAD) scripts/clock_targets.tcl || failed=1; \
	done; \
	FLOW_BUILD=$(ECO_BUILD) STAGE=final SDC_MODE=func $(OPENROAD) scripts/sram_timing.tcl || failed=1; \
	$(MAKE) NETLIST=$(ECO_BUILD)/final.v SIM_BUILD=$(ECO_BUILD)/sim four-state || failed=1; \
	$(MAKE) NETLIST=$(ECO_BUILD)/final.v SIM_BUILD=$(ECO_BUILD)/sim scan-flush || failed=1; \
	echo "own checks of $(ECO_CHANGE): $$( [ $$failed = 0 ] && echo passed || echo failed )"; \
	exit $$failed

# The start-cell check of the edit, on a stage database and on a copy with
# one cell moved and one resized
test-eco-start-check: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) $(ECO_DIR)/start_check_test.tcl

# ==== Sign-off of the change ==================================================

signoff-eco: eco-gds
	@failed=0; \
	$(MAKE) eco-own-checks > $(ECO_LOGS)/own_checks.log 2>&1 & own=$$!; \
	signoff run $(ECO_CONFIG) -j 8 || failed=1; \
	wait $$own || failed=1; \
	cat $(ECO_LOGS)/own_checks.log; \
	exit $$failed

signoff-eco-ci: $(ECO_BUILD)/design.json $(SRAM_LEF)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci_$(ECO_CHANGE) -j 8

# ==== Views of the change =====================================================

# The abstract of the change must equal release 1.1's, pins and outline
# among them, so the release's views are built first
eco-views: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds
	@rm -rf $(ECO_BUILD)/views
	@mkdir -p $(ECO_BUILD)/views
	$(call run_eco_stage,views_ss,VIEW=ss $(ECO_OPENROAD) flow/views.tcl)
	$(call run_eco_stage,views_ff,VIEW=ff $(ECO_OPENROAD) flow/views.tcl)
	$(call run_eco_stage,views_func_sdc,VIEW=sdc SDC_MODE=func $(ECO_OPENROAD) flow/views.tcl)
	$(call run_eco_stage,views_shift_sdc,VIEW=sdc SDC_MODE=shift $(ECO_OPENROAD) flow/views.tcl)
	cp $(ECO_BUILD)/final.gds $(ECO_BUILD)/views/emporia_wvd.gds
	cp $(ECO_BUILD)/final_ss.spef $(ECO_BUILD)/views/emporia_wvd_ss.spef
	cp $(ECO_BUILD)/final_ff.spef $(ECO_BUILD)/views/emporia_wvd_ff.spef
	$(call run_eco_stage,port_timing_ss,CORNER=ss $(ECO_OPENROAD) scripts/port_timing.tcl)
	$(call run_eco_stage,port_timing_ff,CORNER=ff $(ECO_OPENROAD) scripts/port_timing.tcl)
	python3 scripts/check_views.py --build $(ECO_BUILD)
	@test -f $(VIEWS)/emporia_wvd.lef || { echo "release 1.1's views are missing: make views first"; exit 1; }
	cmp $(ECO_BUILD)/views/emporia_wvd.lef $(VIEWS)/emporia_wvd.lef
	@echo "eco-views: the change's LEF equals release 1.1's"
