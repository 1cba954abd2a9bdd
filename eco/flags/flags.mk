# Release 1.7, the sticky status flags as a metal-only change on the routed
# release-1.6 layout (IMPL=flags).
ifeq ($(IMPL),flags)

# the released sources with release 1.5's patches and the change's on top, in
# the build folder
FLAGS_PATCHES = eco/minhits/rtl.patch eco/minhits/model.patch eco/minhits/cases.patch eco/minhits/bench.patch \
  eco/flags/rtl.patch eco/flags/model.patch eco/flags/bench.patch
FLAGS_APPLIED = $(FLAGS_SOURCE)/applied
FLAGS_COPIED = rtl tb model tests scripts tools design.json

$(FLAGS_APPLIED): $(FLAGS_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py tests/cases/*)
	rm -rf $(FLAGS_SOURCE) && mkdir -p $(FLAGS_SOURCE)
	cp -r $(FLAGS_COPIED) $(FLAGS_SOURCE)/
	for patch in $(FLAGS_PATCHES); do patch -s -p1 -d $(FLAGS_SOURCE) < $$patch || exit 1; done
	cd $(FLAGS_SOURCE) && python3 tests/gen_cases.py --minhits tests/cases_minhits
	touch $@

.PHONY: flags-sources
flags-sources: $(FLAGS_APPLIED)
$(HASHES)/synth.sha: $(FLAGS_APPLIED)

# The start is release 1.6's layout, its chain report and its list of spare
# groups, which its own make builds or finds up to date.
FLAGS_START = $(SPARE_BUILD)/eco_final
FLAGS_START_CHAINS = $(SPARE_BUILD)/reports/scan_chains.txt
FLAGS_START_GROUPS = $(SPARE_BUILD)/views/redondela_tv_spare_groups.txt
$(FLAGS_START)/final.def $(FLAGS_START)/final.odb $(FLAGS_START_CHAINS) &: FORCE
	$(OWN_VARIABLES_ONLY) env -u VERILOG_FILES $(MAKE) -f Makefile --no-print-directory IMPL=spare GRADE= \
	  BUILD=$(SPARE_BUILD) $(FLAGS_START)/final.def $(FLAGS_START_CHAINS)
$(FLAGS_START_GROUPS): $(FLAGS_START)/final.def
	$(OWN_VARIABLES_ONLY) env -u VERILOG_FILES $(MAKE) -f Makefile --no-print-directory IMPL=spare GRADE= \
	  BUILD=$(SPARE_BUILD) report-spares

# The stage: the mapping onto named spares, the cuts, the scratch session
# that routes the change alone on Metal1 to Metal4, the splice into the
# start's wiring and the layout read back.
FLAGS_ECO = $(BUILD)/eco
FLAGS_LEFS = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)"
$(eval $(call inputs,flags_map,$(COMMON) eco/flags/map.tcl,$(FLAGS_START)/final.odb $(FLAGS_START_CHAINS) $(FLAGS_START_GROUPS)))
FLAGS_REGISTERS = $(FLAGS_ECO)/registers.txt
$(FLAGS_ECO)/10_mapped.def $(FLAGS_ECO)/edits.txt $(FLAGS_ECO)/mapping.txt $(FLAGS_REGISTERS) $(REPORTS_DIR)/scan_chains.txt &: \
  $(HASHES)/flags_map.sha
	@mkdir -p $(FLAGS_ECO) $(REPORTS_DIR) $(LOGS)
	FLAGS_START=$(FLAGS_START) FLAGS_GROUPS=$(FLAGS_START_GROUPS) FLAGS_CHAINS=$(FLAGS_START_CHAINS) \
	  FLAGS_EDITS=$(FLAGS_ECO)/edits.txt FLAGS_CHAINS_OUT=$(REPORTS_DIR)/scan_chains.txt \
	  FLAGS_MAPPING=$(FLAGS_ECO)/mapping.txt FLAGS_REGISTERS=$(FLAGS_REGISTERS) FLAGS_OUT=$(FLAGS_ECO)/10_mapped \
	  $(LAYOUT) eco/flags/map.tcl 2>&1 | tee $(LOGS)/10_mapped.log

$(eval $(call inputs,flags_cut,eco/flags/wiring.py,$(FLAGS_ECO)/10_mapped.def $(FLAGS_ECO)/edits.txt))
$(FLAGS_ECO)/11_cut.def $(FLAGS_ECO)/cut_report.txt &: $(HASHES)/flags_cut.sha
	python3 eco/flags/wiring.py cut $(SC_LEF) $(FLAGS_ECO)/edits.txt $(FLAGS_ECO)/10_mapped.def \
	  $(FLAGS_ECO)/11_cut.def $(FLAGS_ECO)/cut_report.txt 2>&1 | tee $(LOGS)/11_cut.log

$(eval $(call inputs,flags_route,$(COMMON) eco/flags/route.tcl,$(FLAGS_ECO)/11_cut.def $(FLAGS_ECO)/cut_report.txt))
$(FLAGS_ECO)/12_scratch.def: $(HASHES)/flags_route.sha
	$(FLAGS_LEFS) FLAGS_CUT=$(FLAGS_ECO)/11_cut.def FLAGS_EDITS=$(FLAGS_ECO)/edits.txt \
	  FLAGS_CUT_REPORT=$(FLAGS_ECO)/cut_report.txt FLAGS_SCRATCH=$(FLAGS_ECO)/12_scratch \
	  $(LAYOUT) eco/flags/route.tcl 2>&1 | tee $(LOGS)/12_scratch.log

$(eval $(call inputs,flags_splice,eco/flags/wiring.py,$(FLAGS_ECO)/11_cut.def $(FLAGS_ECO)/12_scratch.def))
$(FLAGS_ECO)/20_spliced.def: $(HASHES)/flags_splice.sha
	python3 eco/flags/wiring.py splice $(SC_LEF) $(FLAGS_ECO)/edits.txt $(FLAGS_ECO)/cut_report.txt \
	  $(FLAGS_ECO)/11_cut.def $(FLAGS_ECO)/12_scratch.def $@ $(FLAGS_ECO)/splice_report.txt 2>&1 | tee $(LOGS)/20_splice.log
	cat $(FLAGS_ECO)/splice_report.txt

$(eval $(call inputs,flags_finish,$(COMMON) eco/flags/finish.tcl,$(FLAGS_ECO)/20_spliced.def))
$(FLAGS_ECO)/21_final.def: $(HASHES)/flags_finish.sha
	$(FLAGS_LEFS) FLAGS_SPLICED=$(FLAGS_ECO)/20_spliced.def FLAGS_OUT=$(FLAGS_ECO)/21_final \
	  $(LAYOUT) eco/flags/finish.tcl 2>&1 | tee $(LOGS)/21_final.log

$(RELEASE_FINAL)/final.def: $(FLAGS_ECO)/21_final.def
	@mkdir -p $(@D)
	cp $(FLAGS_ECO)/21_final.odb $(RELEASE_FINAL)/final.odb
	cp $(FLAGS_ECO)/21_final.v $(RELEASE_FINAL)/final.v
	cp $< $@

$(RELEASE_FINAL)/final.gds: $(RELEASE_FINAL)/final.def flow/stream_gds.py
	$(KLAYOUT) -r flow/stream_gds.py -rd def_file=$< -rd gds_file=$@ 2>&1 | tee $(LOGS)/stream.log

# equivalence takes the used spare flip-flops under the names of the RTL
# registers that they become
export EQ_RENAME = $(FLAGS_REGISTERS)
equivalence: $(FLAGS_REGISTERS)

-include eco/flags/checks.mk
-include eco/flags/function.mk

endif
