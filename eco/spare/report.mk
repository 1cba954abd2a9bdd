# The spare pool of release 1.6: the groups list that a metal-only change
# reads, the pool's report, its picture and the endpoints near their limit.
# Like the checks, they read the layout as it stands and never remake it.
.PHONY: report-spares report-spares-fails picture-spares report-spare-endpoints

SPARE_REPORT_DEF ?= $(RELEASE_FINAL)/final.def
SPARE_GROUPS = $(VIEWS)/$(IMPL_NAME)_groups.txt
SPARE_REPORT = $(REPORTS_DIR)/spares.txt
SPARE_FAULTS = $(REPORTS_DIR)/spare_faults

report-spares:
	@mkdir -p $(VIEWS) $(REPORTS_DIR)
	python3 eco/spare/spare_report.py $(SPARE_REPORT_DEF) $(SPARE_GROUPS) $(SPARE_REPORT)

# The report must fail on reach once a critical group is taken out of the
# layout's components, with more cells out of reach than the whole layout
# has, and end with status 2 on a layout that is not there.
# The group taken out is the one that the plan chose first, for the most
# critical cells.
SPARE_FAULT_GROUP ?= spare_critical01
report-spares-fails:
	@test -s "$(SPARE_REPORT_DEF)" || { echo "ERROR no layout at '$(SPARE_REPORT_DEF)'"; exit 2; }
	rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)
	removed=$$(awk '/^COMPONENTS / { cells = 1 } /^END COMPONENTS/ { cells = 0 } \
	  cells && $$1 == "-" && index($$2, "$(SPARE_FAULT_GROUP)_") == 1 { count++ } END { print count + 0 }' $(SPARE_REPORT_DEF)); \
	test $$removed -gt 0 || { echo "ERROR $(SPARE_FAULT_GROUP) has no cell in $(SPARE_REPORT_DEF)"; exit 2; }; \
	awk -v removed=$$removed '/^COMPONENTS / { $$2 = $$2 - removed; cells = 1 } /^END COMPONENTS/ { cells = 0 } \
	  cells && $$1 == "-" && index($$2, "$(SPARE_FAULT_GROUP)_") == 1 { next } { print }' \
	  $(SPARE_REPORT_DEF) > $(SPARE_FAULTS)/group_removed.def
	status=0; python3 eco/spare/spare_report.py $(SPARE_FAULTS)/group_removed.def $(SPARE_FAULTS)/groups.txt \
	  $(SPARE_FAULTS)/group_removed.txt > $(SPARE_FAULTS)/group_removed.log 2>&1 || status=$$?; \
	test $$status = 1 || { echo "FAIL the report without $(SPARE_FAULT_GROUP) ended with status $$status, not 1"; exit 1; }
	grep '^FAIL reach critical: ' $(SPARE_FAULTS)/group_removed.txt
	python3 eco/spare/spare_report.py $(SPARE_REPORT_DEF) $(SPARE_FAULTS)/groups.txt $(SPARE_FAULTS)/whole.txt \
	  > $(SPARE_FAULTS)/whole.log 2>&1 || test $$? = 1
	whole=$$(sed -n 's/^[A-Z]* reach critical: \([0-9]*\) of .*/\1/p' $(SPARE_FAULTS)/whole.txt); \
	removed=$$(sed -n 's/^FAIL reach critical: \([0-9]*\) of .*/\1/p' $(SPARE_FAULTS)/group_removed.txt); \
	test -n "$$whole" && test "$$removed" -gt "$$whole" || \
	  { echo "FAIL $(SPARE_FAULT_GROUP) taken out leaves $$removed critical cells out of reach, the layout $$whole"; exit 1; }; \
	echo "$(SPARE_FAULT_GROUP) taken out: $$removed critical cells out of reach, $$whole in the whole layout"
	status=0; python3 eco/spare/spare_report.py $(SPARE_FAULTS)/missing.def $(SPARE_FAULTS)/groups.txt \
	  $(SPARE_FAULTS)/missing.txt > $(SPARE_FAULTS)/missing.log 2>&1 || status=$$?; \
	test $$status = 2 || { echo "FAIL the report on a missing layout ended with status $$status, not 2"; exit 1; }
	grep '^ERROR spare report: no DEF ' $(SPARE_FAULTS)/missing.log

picture-spares: doc/spares.png
doc/spares.png: $(RELEASE_FINAL)/final.def eco/spare/spare_picture.py eco/spare/spare_report.py eco/spare/layout_units.py
	@mkdir -p $(LOGS)
	$(KLAYOUT) -r eco/spare/spare_picture.py -rd def_file=$< -rd out_file=$@ 2>&1 | tee $(LOGS)/picture_spares.log

# Endpoints under 1.0 ns of setup slack at the slow corner in both modes,
# against the groups list. The layout copy and its parasitics have their rules
# in scripts/reports.mk, which is read after this file, so a sub-make brings
# them up to date.
SPARE_ENDPOINTS = $(TIMING_DIR)/spare_endpoints
report-spare-endpoints: $(MEMORY_LIBS)
	$(MAKE) -f Makefile --no-print-directory $(REPORT_LAYOUT) $(REPORT_SPEF_SLOW)
	@test $(SPARE_GROUPS) -nt $(SPARE_REPORT_DEF) || \
	  { echo "ERROR $(SPARE_GROUPS) is missing or older than the layout; make report-spares writes it"; exit 2; }
	rm -rf $(SPARE_ENDPOINTS) && mkdir -p $(SPARE_ENDPOINTS)
	REPORT_MODE=func REPORT_SDC=$(SDC_FILE) CHECK_CORNER=slow REPORT_SPEF=$(REPORT_SPEF_SLOW) CHECK_DEF=$(REPORT_LAYOUT) \
	  ENDPOINTS_OUT=$(SPARE_ENDPOINTS)/func.txt $(REPORT_OPENROAD) eco/spare/endpoints.tcl 2>&1 \
	  | tee $(SPARE_ENDPOINTS)/func.log | grep -v '^\['
	REPORT_MODE=shift REPORT_SDC=$(SHIFT_SDC_FILE) CHECK_CORNER=slow REPORT_SPEF=$(REPORT_SPEF_SLOW) CHECK_DEF=$(REPORT_LAYOUT) \
	  ENDPOINTS_OUT=$(SPARE_ENDPOINTS)/shift.txt $(REPORT_OPENROAD) eco/spare/endpoints.tcl 2>&1 \
	  | tee $(SPARE_ENDPOINTS)/shift.log | grep -v '^\['
	python3 eco/spare/endpoints.py $(SPARE_GROUPS) $(REPORT_LAYOUT) $(SPARE_ENDPOINTS).txt $(SPARE_ENDPOINTS).rst \
	  $(SPARE_ENDPOINTS)/func.txt $(SPARE_ENDPOINTS)/shift.txt
	cat $(SPARE_ENDPOINTS).rst
