# ECO 2 on release 2.1: AGE_PRESCALE resets to 1,200 on the 1.2 GHz grade, made in metal only
# The grade's RTL is release 1.1's patched copy, so ECO 2's copy takes ECO 1's patches and then its
# own. Its layout is a scripted stage on release 2.1's final database: spare cells take the new
# function, only the changed nets are routed again, and every other wire, via and cell stays. The
# grade's targets and stage scripts are unchanged, so they still rebuild release 2.1.
ECO2 := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2)/source
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_tests.patch
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO2_SOURCE_INPUTS := $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard models/*) design.json $(ECO2_PATCHES) eco/eco2.mk

.PHONY: eco2-source eco2-synth eco2-base eco2 eco2-equivalence eco2-own-checks eco2-views eco2-view-read eco2-slack eco2-check-fails \
	eco2-picture eco2-model

# patched sources and the design description of the grade's copy
# The copy's description names the copy's files, by the path from the project's root, and carries
# the grade's core clock period and functional constraints.
$(eval $(call stamp,eco2/patched,$(ECO2_SOURCE_INPUTS),PERIOD=$(GRADE1200_PERIOD_NS) SDC=$(GRADE1200_SDC)))
$(ECO2_SOURCE)/design.json: $(ECO2)/patched/inputs.sha
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb models design.json $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(ECO2_SOURCE)/rtl/|g' -e 's|"tb/|"$(ECO2_SOURCE)/tb/|g' -e 's|"tb"|"$(ECO2_SOURCE)/tb"|g' \
		$(ECO2_SOURCE)/design.json
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]; \
		assert len(core) == 1; \
		core[0].update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])); \
		design["flow"]["sdc"] = [sys.argv[3]]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' \
		$@ $(GRADE1200_PERIOD_NS) $(GRADE1200_SDC)
	grep -A2 '"core_clk"' $@
$(ECO2_RTL): $(ECO2_SOURCE)/design.json ;
eco2-source: $(ECO2_SOURCE)/design.json

# synthesis of the patched RTL with the grade's settings, which sign-off's equivalence compares the
# changed layout with; it is the grade's synthesis target, run on the ECO's copy
eco2-synth: $(ECO2_SOURCE)/design.json
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(ECO2) RTL_FILES="$(ECO2_RTL)" \
		FUNC_CONSTRAINTS=$(GRADE1200_SDC) $(GRADE1200_SETTINGS) synth

# release 2.1's final database, made by the grade's targets
eco2-base: $(GRADE1200)/design.json
	$(GRADE1200_MAKE) final
$(GRADE1200)/final/$(TOP).def $(GRADE1200)/final/$(TOP).odb: | eco2-base ;

# the change on release 2.1's final database
# The edit session reconnects the spares and writes the patched layout with the changed nets unrouted,
# a session on a copy routes them, and their wires are spliced into the patched layout, which is then
# the ECO's final DEF. The folder is laid out as a build folder, so that the release's scripts for
# clock reports, views and own checks read it with the build folder set to it.
ECO2_SCRIPTS := flow/eco2.tcl flow/eco2_route.tcl flow/eco2_splice.py flow/eco2_final.tcl
# The change reads reset copies whose wires lie on M1 to M3 only and routes on M2 and M3 from the pins
# on M1, so that M4 and every layer above it stay as they are.
ECO2_LAYERS := M1,M2,M3,V1,V2
ECO2_RUN = BUILD_DIR=$(ECO2) ECO2_BASE=$(GRADE1200)/final ECO2_DIR=$(ECO2)/final FUNC_CONSTRAINTS=$(GRADE1200_SDC) \
	ECO2_LAYERS=$(ECO2_LAYERS)
ECO2_CLOCK_REPORT = $(ECO2_RUN) REPORT_STAGE=final REPORT_CORNER=$1 $(call lay_out,flow/clock_report.tcl,$(ECO2)/final/clocks_$1.log)
$(eval $(call stamp,eco2/final,$(GRADE1200)/final/$(TOP).def $(ECO2_SCRIPTS) flow/gds.py flow/clock_report.tcl $(GRADE1200_SDC) $(FLOW_COMMON),LAYERS=$(ECO2_LAYERS)))
# release 2.1's final DEF, as its release run made it; the change is made on that layout or not at all
RELEASE21_FINAL_DEF_SHA256 := 9f2a0b06ffba3ad2861833810457b9e96290eabe6b6464977980310a8a6a4262
$(ECO2)/final/$(TOP).gds: $(ECO2)/final/inputs.sha
	echo "$(RELEASE21_FINAL_DEF_SHA256)  $(GRADE1200)/final/$(TOP).def" | sha256sum --check --quiet \
		|| { echo "$(GRADE1200)/final/$(TOP).def is not release 2.1's final DEF"; exit 1; }
	rm -f $(ECO2)/final/$(TOP).def $(ECO2)/final/patched.def $(ECO2)/final/routed_nets.def
	$(ECO2_RUN) $(call lay_out,flow/eco2.tcl,$(ECO2)/final/eco2.log)
	$(ECO2_RUN) $(call lay_out,flow/eco2_route.tcl,$(ECO2)/final/eco2_route.log)
	python3 flow/eco2_splice.py $(ECO2)/final/patched.def $(ECO2)/final/routed_nets.def $(ECO2)/final/changed_nets.txt \
		$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ECO2)/final/$(TOP).def
	$(ECO2_RUN) $(call lay_out,flow/eco2_final.tcl,$(ECO2)/final/eco2_final.log)
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO2)/final/$(TOP).def $@ $(ECO2)/final/$(TOP).png > $(ECO2)/final/gds.log 2>&1 \
		|| { tail -20 $(ECO2)/final/gds.log; exit 1; }
	$(call ECO2_CLOCK_REPORT,slow)
	$(call ECO2_CLOCK_REPORT,fast)
	grep -E '^(core reset|bits changed|bit |  spare|  reset copy|with the reset|nets to route)' $(ECO2)/final/eco2.log
	grep -E '^held nets|DRT-9951|Completing 100%' $(ECO2)/final/eco2_route.log | tail -3
	grep -E '^(slack |cells )' $(ECO2)/final/eco2_final.log
	grep -hE '^(insertion|lane )' $(ECO2)/final/clocks_slow.log $(ECO2)/final/clocks_fast.log
$(ECO2)/final/$(TOP).v $(ECO2)/final/$(TOP).odb $(ECO2)/final/$(TOP).def: $(ECO2)/final/$(TOP).gds ;
eco2: $(ECO2)/final/$(TOP).gds

# slack of the changed paths before and after the change, each corner in a session of its own
ECO2_BITS := 3,4,6,8,9,10
eco2-slack: $(ECO2)/final/$(TOP).gds
	nets=$$(grep -oE 'reset copy \S+' $(ECO2)/final/eco2.log | awk '{print $$3}' | sort -u | paste -sd,); \
	for layout in before:$(GRADE1200)/final after:$(ECO2)/final; do for corner in slow fast; do \
		$(ECO2_RUN) SLACK_DB=$${layout#*:}/$(TOP).odb SLACK_CORNER=$$corner SLACK_BITS=$(ECO2_BITS) SLACK_NETS=$$nets \
			$(call lay_out,flow/eco2_slack.tcl,$(ECO2)/final/slack_$${layout%%:*}_$$corner.log); \
	done; done
	python3 eco/eco2_slack_table.py $(ECO2)/final | tee $(ECO2)/final/slack.txt

# equivalence of the changed layout's netlist with the patched RTL and its synthesis
$(ECO2)/synth/$(TOP).v: eco2-synth ;
$(eval $(call stamp,eco2/equivalence,$(ECO2)/synth/$(TOP).v $(ECO2)/final/$(TOP).v $(ECO2_RTL) $(EQUIVALENCE_FILES)))
$(ECO2)/equivalence/passed: $(ECO2)/equivalence/inputs.sha
	$(call check_equivalence_of,$(realpath $(ECO2))/equivalence/run,$(ECO2)/synth,$(ECO2)/final/$(TOP).odb,$(ECO2_RTL),tools/eqcheck_layout.job)
	touch $@
eco2-equivalence: $(ECO2)/equivalence/passed

# the project's own checks on the changed layout, with the grade's settings; the scan chains are
# release 2.1's, whose stitch log gives their lengths
eco2-own-checks: $(ECO2)/final/$(TOP).gds
	$(GRADE1200_MAKE) own-checks OWN_DB=$(abspath $(ECO2))/final/$(TOP).odb OWN_NETLIST=$(abspath $(ECO2))/final/$(TOP).v \
		OWN_DIR=$(abspath $(ECO2))/own-checks OWN_STITCH_LOG=$(GRADE1200)/place/place.log

# hand-off views of the changed layout, each timing model in a session of its own
ECO2_VIEWS := $(ECO2)/views
$(eval $(call stamp,eco2/views,$(ECO2)/final/$(TOP).gds flow/views.tcl constraints/scan.sdc $(GRADE1200_SDC) $(FLOW_COMMON)))
$(ECO2_VIEWS)/$(TOP)_func_slow.lib: $(ECO2)/views/inputs.sha
	$(call view_constraints,$(GRADE1200_SDC),$(ECO2_VIEWS)/func.sdc)
	$(call view_constraints,constraints/scan.sdc,$(ECO2_VIEWS)/scan.sdc)
	for view in func:slow func:fast scan:slow scan:fast; do \
		$(ECO2_RUN) VIEW_MODE=$${view%:*} VIEW_CORNER=$${view#*:} \
			$(call lay_out,flow/views.tcl,$(ECO2_VIEWS)/views_$${view%:*}_$${view#*:}.log); \
	done
	cp $(ECO2)/final/$(TOP).gds $(ECO2)/final/$(TOP).v $(ECO2_VIEWS)/
	rm -f $(ECO2)/own-checks/lanes_slow.txt $(ECO2)/own-checks/lanes_fast.txt
	$(GRADE1200_MAKE) own-lanes OWN_DB=$(abspath $(ECO2))/final/$(TOP).odb OWN_DIR=$(abspath $(ECO2))/own-checks \
		|| echo "the lane report shows a miss"
	cp $(ECO2)/own-checks/lanes_slow.txt $(ECO2)/own-checks/lanes_fast.txt $(ECO2_VIEWS)/
	ls $(ECO2_VIEWS)
eco2-views: $(ECO2_VIEWS)/$(TOP)_func_slow.lib

# The abstract must keep release 1.0's pins, shape for shape, and every timing table that moved by
# more than 1 ps against release 2.1's views is listed.
eco2-view-read: $(ECO2_VIEWS)/$(TOP)_func_slow.lib $(VIEWS)/$(TOP)_func_slow.lib $(GRADE1200)/design.json
	$(GRADE1200_MAKE) views
	python3 scripts/compare_views.py $(VIEWS) $(ECO2_VIEWS) $(TOP) | grep -E '^(PASS|FAIL) abstract' | tee $(ECO2)/view-read.txt
	python3 scripts/compare_views.py $(GRADE1200)/views $(ECO2_VIEWS) $(TOP) --list-above 1 | grep -v abstract \
		| tee -a $(ECO2)/view-read.txt
	! grep -q '^FAIL' $(ECO2)/view-read.txt

# picture of the changed registers and the spares that now drive them, among the register file's cells
runs/eco2.png: $(ECO2)/final/$(TOP).def flow/eco2_picture.tcl
	rm -f $(ECO2)/final/eco2_window.png
	PICTURE_DEF=$< PICTURE_DIR=$(ECO2)/final PICTURE_CHANGED_LOG=$(ECO2)/final/eco2.log QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/eco2_picture.tcl > $(ECO2)/final/picture.log 2>&1 || { tail -20 $(ECO2)/final/picture.log; exit 1; }
	convert $(ECO2)/final/eco2_window.png -resize 640x -level 0%,55% +repage -colors 64 PNG8:$@
eco2-picture: runs/eco2.png

# The stage's function check must fail on a spare input planted on the high tie.
eco2-check-fails: $(GRADE1200)/final/$(TOP).def
	mkdir -p $(ECO2)/check-case
	if $(ECO2_RUN) ECO2_DIR=$(ECO2)/check-case ECO2_FAULT=tie $(call try_layout,flow/eco2.tcl,$(ECO2)/check-case/eco2.log); then \
		echo "the function check passed a planted fault"; exit 1; fi
	grep -E '^planted fault|reads' $(ECO2)/check-case/eco2.log
