# ------------------------------------------------------------------------------
# spares.mk
# Spare cell report, picture, fault test and query
# ------------------------------------------------------------------------------

.PHONY: spare-report spare-picture test-spare-report spare-query

# ==== Report and picture ======================================================

# The report goes to spare_report_STAGE.txt in the reports folder beside the
# database, and the groups are checked against the spares stage's list there
spare-report: $(CHECK_DB)
	SPARE_DB=$(CHECK_DB) $(OPENROAD) scripts/spare_report.tcl

spare-picture: $(CHECK_DB)
	@mkdir -p $(FLOW_BUILD)/reports
	$(OPENROAD_PY) scripts/layout_picture.py $(CHECK_DB) $(FLOW_BUILD)/reports/spare_cells.png 1200 spares

# ==== Fault test ==============================================================

# The report passes a stage database and must fail a copy with one spare
# input open and a copy with one spare output on a loaded net
test-spare-report: $(CHECK_DB)
	bash tests/spare_report_faults.sh $(CHECK_DB)

# ==== Query ===================================================================

# Nearest free spares of each kind, for example
#   make spare-query CHECK_DB=build/flow/final.odb NEAR='u_register_file.*' WANT='and2b 9 mux2 8'
LIMIT ?= 200

spare-query: $(CHECK_DB)
	@test -n "$(NEAR)" -a -n "$(WANT)" || { echo "spare-query needs NEAR='patterns' and WANT='kind count ...'"; exit 1; }
	SPARE_DB=$(CHECK_DB) SPARE_NEAR='$(NEAR)' SPARE_WANT='$(WANT)' SPARE_LIMIT=$(LIMIT) $(OPENROAD) scripts/spare_query.tcl
