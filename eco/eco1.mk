# ECO 1 on release 1.0: lanes paired only at frames of two words or more
# The release's RTL, bench and scripts stay as they are, so that the targets above still rebuild it.
# The RTL and test changes are patches that are applied to a copy in the ECO's build folder, and the
# layout change is a script on the release's routed database.
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tests.patch
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv)))
ECO1_SOURCE_INPUTS := $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard models/*) design.json $(ECO1_PATCHES)

.PHONY: eco1-source eco1-synth eco1 eco1-views eco1-own-checks eco1-model eco1-equivalence eco1-picture eco1-view-read eco1-view-read-fails

# patched sources
# The design description of the copy names the copy's files, by the path from the project's root.
$(eval $(call stamp,eco1/patched,$(ECO1_SOURCE_INPUTS)))
$(ECO1_SOURCE)/design.json: $(ECO1)/patched/inputs.sha
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb models design.json $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(ECO1_SOURCE)/rtl/|g' -e 's|"tb/|"$(ECO1_SOURCE)/tb/|g' -e 's|"tb"|"$(ECO1_SOURCE)/tb"|g' \
		$(ECO1_SOURCE)/design.json
$(ECO1_RTL): $(ECO1_SOURCE)/design.json ;
eco1-source: $(ECO1_SOURCE)/design.json

# synthesis of the patched RTL, which the equivalence checks compare the changed layout with
$(eval $(call stamp,eco1/synth,$(ECO1_RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC),FIFO_DEPTH=$(FIFO_DEPTH) SCAN_CHAINS=$(SCAN_CHAINS)))
$(ECO1)/synth/$(TOP).v: $(ECO1)/synth/inputs.sha
	SYNTH_TOP=$(TOP) FIFO_DEPTH=$(FIFO_DEPTH) SCAN_CHAINS="$(SCAN_CHAINS)" SYNTH_SDC=constraints/func.sdc SYNTH_SOURCES="$(ECO1_RTL)" \
		$(call synthesize,$(ECO1)/synth,$(ECO1)/synth/synth.log)
	grep -E 'cells|registers|area|slack|SLVT' $(ECO1)/synth/synth.log | tail -8
eco1-synth: $(ECO1)/synth/$(TOP).v

# the change on the released routed database, with its fill and GDS
# The ECO's folder is laid out as the release's, so that the release's scripts for clock reports,
# views and own checks read it with the build folder set to it.
ECO1_CLOCK_REPORT = BUILD_DIR=$(ECO1) REPORT_STAGE=final REPORT_CORNER=$1 $(call lay_out,flow/clock_report.tcl,$(ECO1)/final/clocks_$1.log)
$(eval $(call stamp,eco1/final,$(BUILD)/route/$(TOP).def flow/eco1.tcl flow/gds.py flow/clock_report.tcl tools/routed_repair.tcl $(FLOW_COMMON)))
$(ECO1)/final/$(TOP).gds: $(ECO1)/final/inputs.sha
	$(call lay_out,flow/eco1.tcl,$(ECO1)/final/eco1.log)
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO1)/final/$(TOP).def $@ $(ECO1)/final/$(TOP).png > $(ECO1)/final/gds.log 2>&1 \
		|| { tail -20 $(ECO1)/final/gds.log; exit 1; }
	$(call ECO1_CLOCK_REPORT,slow)
	$(call ECO1_CLOCK_REPORT,fast)
	grep -E '^(lane [0-3] head bit|tied:|placed|nets rerouted|failing paths|cells )' $(ECO1)/final/eco1.log
	grep -E '^slack ' $(ECO1)/final/eco1.log | tail -12
	grep -hE '^(insertion|lane )' $(ECO1)/final/clocks_slow.log $(ECO1)/final/clocks_fast.log
$(ECO1)/final/$(TOP).v $(ECO1)/final/$(TOP).odb $(ECO1)/final/$(TOP).def: $(ECO1)/final/$(TOP).gds ;
eco1: $(ECO1)/final/$(TOP).gds

# hand-off views of the changed layout, by the release's script, and its abstract and timing models
# read as the top level reads them
ECO1_VIEWS := $(ECO1)/views
$(eval $(call stamp,eco1/views,$(ECO1)/final/$(TOP).gds flow/views.tcl constraints/scan.sdc $(FLOW_COMMON)))
$(ECO1_VIEWS)/$(TOP)_func_slow.lib: $(ECO1)/views/inputs.sha
	for mode in func scan; do grep -v '^set_driving_cell' constraints/$$mode.sdc > $(ECO1_VIEWS)/$$mode.sdc; done
	for view in func:slow func:fast scan:slow scan:fast; do \
		BUILD_DIR=$(ECO1) VIEW_MODE=$${view%:*} VIEW_CORNER=$${view#*:} \
			$(call lay_out,flow/views.tcl,$(ECO1_VIEWS)/views_$${view%:*}_$${view#*:}.log); \
	done
	cp $(ECO1)/final/$(TOP).gds $(ECO1)/final/$(TOP).v $(ECO1_VIEWS)/
	rm -f $(ECO1)/own-checks/lanes_slow.txt $(ECO1)/own-checks/lanes_fast.txt
	$(MAKE) --no-print-directory own-lanes OWN_DB=$(ECO1)/final/$(TOP).odb OWN_DIR=$(ECO1)/own-checks \
		|| echo "the lane report shows a miss"
	cp $(ECO1)/own-checks/lanes_slow.txt $(ECO1)/own-checks/lanes_fast.txt $(ECO1_VIEWS)/
	ls $(ECO1_VIEWS)
eco1-views: $(ECO1_VIEWS)/$(TOP)_func_slow.lib

# The scan chains of the release stand unchanged, so the scan shift check takes their lengths from
# the release's stitch log.
eco1-own-checks: $(ECO1)/final/$(TOP).gds
	$(MAKE) --no-print-directory own-checks OWN_DB=$(ECO1)/final/$(TOP).odb OWN_NETLIST=$(ECO1)/final/$(TOP).v \
		OWN_DIR=$(ECO1)/own-checks OWN_STITCH_LOG=$(BUILD)/place/place.log

# protocol models of the patched copy, outside continuous integration
eco1-model: $(ECO1_SOURCE)/design.json
	$(MAKE) -C $(ECO1_SOURCE)/models BUILD=$(abspath $(ECO1))/models

# equivalence of the changed layout's netlist with the patched RTL
$(eval $(call stamp,eco1/equivalence,$(ECO1)/synth/$(TOP).v $(ECO1)/final/$(TOP).v $(ECO1_RTL) $(EQUIVALENCE_FILES)))
$(ECO1)/equivalence/passed: $(ECO1)/equivalence/inputs.sha
	$(call check_equivalence_of,$(realpath $(ECO1))/equivalence/run,$(ECO1)/synth,$(ECO1)/final/$(TOP).odb,$(ECO1_RTL),tools/eqcheck_eco_layout.job)
	touch $@
eco1-equivalence: $(ECO1)/equivalence/passed

# picture of the changed cells in their routed surroundings, drawn by OpenROAD's viewer
runs/eco1.png: $(ECO1)/final/$(TOP).def flow/eco1_picture.tcl
	rm -f $(ECO1)/final/eco1_window.png
	PICTURE_DEF=$< PICTURE_DIR=$(ECO1)/final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/eco1_picture.tcl \
		> $(ECO1)/final/picture.log 2>&1 || { tail -20 $(ECO1)/final/picture.log; exit 1; }
	convert $(ECO1)/final/eco1_window.png -resize 640x -level 0%,55% +repage -colors 64 PNG8:$@
eco1-picture: runs/eco1.png

# the views of release 1.1 against those of release 1.0: the abstract's pins must be the same, and
# the timing models' differences are listed
eco1-view-read: $(ECO1_VIEWS)/$(TOP)_func_slow.lib $(VIEWS)/$(TOP)_func_slow.lib
	python3 scripts/compare_views.py $(VIEWS) $(ECO1_VIEWS) $(TOP) | tee $(ECO1)/view-read.txt

# The comparison must fail on an abstract with one pin moved.
eco1-view-read-fails: $(ECO1_VIEWS)/$(TOP)_func_slow.lib $(VIEWS)/$(TOP)_func_slow.lib
	rm -rf $(ECO1)/view-case && mkdir -p $(ECO1)/view-case
	cp $(ECO1_VIEWS)/$(TOP)_*.lib $(ECO1)/view-case/
	sed -f tests/cases/views_moved_pin.sed $(ECO1_VIEWS)/$(TOP).lef > $(ECO1)/view-case/$(TOP).lef
	! cmp -s $(ECO1_VIEWS)/$(TOP).lef $(ECO1)/view-case/$(TOP).lef
	if python3 scripts/compare_views.py $(VIEWS) $(ECO1)/view-case $(TOP) > $(ECO1)/view-case/compare.txt; then \
		echo "the comparison passed an abstract with a moved pin"; exit 1; fi
	grep '^FAIL abstract' $(ECO1)/view-case/compare.txt
