# ------------------------------------------------------------------------------
# backend.mk
# Scan stitching, clock tree, routing and GDS stages
# ------------------------------------------------------------------------------

KLAYOUT      := klayout -zz
CLOCK_DB     ?= $(FLOW_BUILD)/cts_repair.odb

.PHONY: antenna-gds test-antenna-gds stitch cts cts_repair shift_repair groute droute eco_1 eco finish gds clock-targets test-clock-targets clock-sinks

# ==== Stage keys ==============================================================

$(FLOW_BUILD)/stitch.key:     FORCE flow/stitch.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/detail.odb
	$(update_key)
$(FLOW_BUILD)/cts.key:        FORCE flow/cts.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/stitch.odb
	$(update_key)
$(FLOW_BUILD)/cts_repair.key: FORCE flow/cts_repair.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/cts.odb
	$(update_key)
$(FLOW_BUILD)/shift_repair.key: FORCE flow/shift_repair.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/cts_repair.odb
	$(update_key)
$(FLOW_BUILD)/groute.key:     FORCE flow/groute.tcl flow/clock_guides.tcl flow/spare_nets.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/shift_repair.odb
	$(update_key)
$(FLOW_BUILD)/droute.key:     FORCE flow/droute.tcl flow/spare_nets.tcl flow/clock_guides.tcl $(FLOW_COMMON) $(FLOW_BUILD)/groute.odb
	$(update_key)
$(FLOW_BUILD)/eco_1.key:      FORCE flow/extract.tcl flow/eco.tcl flow/clock_guides.tcl flow/guide_room.tcl flow/spare_nets.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/droute.odb
	$(update_key)
$(FLOW_BUILD)/eco.key:        FORCE flow/extract.tcl flow/eco.tcl flow/clock_guides.tcl flow/guide_room.tcl flow/spare_nets.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/eco_1.odb
	$(update_key)
$(FLOW_BUILD)/final.key:      FORCE flow/finish.tcl $(FLOW_COMMON) $(SDC) $(FLOW_BUILD)/eco.odb
	$(update_key)
$(FLOW_BUILD)/gds.key:        FORCE flow/stream_gds.py $(FLOW_BUILD)/final.def
	$(update_key)

# ==== Stages ==================================================================

# The last stage is named for its output rather than its script
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.key
	$(call run_stage,finish,$(OPENROAD) flow/finish.tcl)

# Two repair rounds on extracted wires, each extracted in a session of its
# own. The second judges the cells and wires that the first one made.
$(FLOW_BUILD)/eco_1.odb: $(FLOW_BUILD)/eco_1.key
	$(call run_stage,extract_droute,STAGE=droute $(OPENROAD) flow/extract.tcl)
	$(call run_stage,eco_1,ECO_FROM=droute ECO_TO=eco_1 $(OPENROAD) flow/eco.tcl)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.key
	$(call run_stage,extract_eco_1,STAGE=eco_1 $(OPENROAD) flow/extract.tcl)
	$(call run_stage,eco,ECO_FROM=eco_1 ECO_TO=eco $(OPENROAD) flow/eco.tcl)

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.key
	$(call run_stage,gds,$(KLAYOUT) -r flow/stream_gds.py -rd def_file=$(FLOW_BUILD)/final.def \
	    -rd gds_file=$@)

# ==== Antenna check of the GDS ================================================

# The partial antenna rule on the GDS itself, with the metal, gates and
# diffusion inside the cells and the SRAMs, which check_antennas does not
# see. A GDS and DEF of another stage can be given instead of the final ones.
TECH_LEF    := $(PDK_LIBS)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
ANTENNA_GDS ?= $(FLOW_BUILD)/final.gds
ANTENNA_DEF ?= $(FLOW_BUILD)/final.def
ANTENNA_REPORT ?= $(FLOW_BUILD)/reports/antenna_gds.txt

antenna-gds: $(ANTENNA_GDS)
	@mkdir -p $(dir $(ANTENNA_REPORT))
	$(KLAYOUT) -r scripts/antenna_gds.py -rd gds_file=$(ANTENNA_GDS) -rd def_file=$(ANTENNA_DEF) \
	    -rd tech_lef=$(TECH_LEF) -rd report_file=$(ANTENNA_REPORT) -rd threads=4

# Small drawn cases, each with a known outcome, three of them failing
test-antenna-gds:
	$(KLAYOUT) -r tests/antenna_gds/antenna_gds_test.py -rd out_dir=build/antenna_gds_cases \
	    -rd tech_lef=$(TECH_LEF)

stitch:     $(FLOW_BUILD)/stitch.odb
cts:        $(FLOW_BUILD)/cts.odb
cts_repair: $(FLOW_BUILD)/cts_repair.odb
shift_repair: $(FLOW_BUILD)/shift_repair.odb
groute:     $(FLOW_BUILD)/groute.odb
droute:     $(FLOW_BUILD)/droute.odb
eco:        $(FLOW_BUILD)/eco.odb
eco_1:      $(FLOW_BUILD)/eco_1.odb
finish:     $(FLOW_BUILD)/final.odb
gds:        $(FLOW_BUILD)/final.gds

# ==== Clock targets ===========================================================

# Every corner is measured even when one misses, so that the report of each
# is written: the tt and ff figures of the last build were lost behind its
# miss at ss
clock-targets: $(CLOCK_DB)
	@failed=0; \
	for corner in ss tt ff; do \
	    CLOCK_DB=$(CLOCK_DB) CORNER=$$corner $(OPENROAD) scripts/clock_targets.tcl || failed=1; \
	done; \
	exit $$failed

# A plan of -0.50 ns at ss lies far outside the window, so the script must fail
test-clock-targets: $(CLOCK_DB)
	@if CLOCK_DB=$(CLOCK_DB) CORNER=ss PLAN_OFFSET_SS=-0.50 $(OPENROAD) scripts/clock_targets.tcl; then \
	    echo "clock_targets.tcl passed a wrong plan"; exit 1; \
	else \
	    echo "clock_targets.tcl failed on a wrong plan, as it must"; \
	fi

# Picture of the clk_core clock pins coloured by arrival at ss, on the
# extraction that the clock-target check wrote for the final database
clock-sinks: $(FLOW_BUILD)/final.odb
	@test -f $(FLOW_BUILD)/clock_targets_ss.spef || { echo "run make clock-targets on final.odb first"; exit 1; }
	CLOCK_DB=$(FLOW_BUILD)/final.odb SPEF=$(FLOW_BUILD)/clock_targets_ss.spef SINKS=$(FLOW_BUILD)/reports/clock_sinks_ss.tsv \
	    $(OPENROAD) scripts/clock_sinks.tcl
	python3 scripts/sink_picture.py $(FLOW_BUILD)/reports/clock_sinks_ss.tsv $(FLOW_BUILD)/reports/clock_sinks_ss.png 1000

# ==== Hand-off views ==========================================================

include flow/views.mk
