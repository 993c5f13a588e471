# 1.2 GHz speed grade
# The grade runs the block's sources with the age prescaler's reset value for its clock and with
# core_clk at 833 ps, every other target of the specification unchanged. Its layout is made by the
# release's make targets and stage scripts, run in a make of their own with the grade's build folder, sources, functional constraints and
# sign-off level. The release's values are the defaults of those variables, so the targets above
# still rebuild the release.
GRADE1200 := $(BUILD)/1200
GRADE1200_PERIOD_NS := 0.833
GRADE1200_SDC := constraints/func_1200.sdc
GRADE1200_SOURCE := $(GRADE1200)/source
GRADE1200_PATCHES := grade1200/grade_rtl.patch grade1200/grade_tests.patch
GRADE1200_RTL := $(patsubst rtl/%,$(GRADE1200_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv)))

# the grade's settings for the release's targets
# Release 2.1 keeps release 2.0's synchronizer pairs side by side, and recovers power and area with
# clock gates that synthesis puts on register enables of 16 bits or more, scan chains in clock leaf
# order, hold margins of 9 ps at every repair and spare cell groups (the specification's section
# Power and area recovery). The own cell check holds its hold buffers to half of release 2.0's 9,486.
GRADE1200_SETTINGS := SYNC_PAIRS_ADJACENT=1 SYNTH_CLOCK_GATE_BITS=16 SCAN_ORDER_BY_LEAF=1 SPARE_CELLS=1 \
	HOLD_MARGIN_CTS=9 HOLD_MARGIN_GROUTE=9 HOLD_MARGIN_ROUTE=9 HOLD_MARGIN_SHIFT=9 OWN_HOLD_BUFFER_LIMIT=4743
GRADE1200_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(GRADE1200) \
	RTL_FILES="$(GRADE1200_RTL)" FUNC_CONSTRAINTS=$(GRADE1200_SDC) SIGNOFF_LEVEL=$(TOP)_1200 \
	LAYOUT_PICTURE=runs/release-4.0-1200.png $(GRADE1200_SETTINGS)

.PHONY: grade1200-source grade1200-synth grade1200-floorplan grade1200-place grade1200-cts grade1200-groute \
	grade1200-route grade1200-final grade1200-views grade1200-equivalence grade1200-check-floorplan \
	grade1200-check-bumps grade1200-early grade1200-route-check grade1200-own-checks grade1200-paths \
	grade1200-picture grade1200-view-read

# patched sources and the design description
# The copy's description names the copy's files, by the path from the project's root. Only the core
# clock's period and target change, and the grade's functional constraints stand in for the block's.
$(eval $(call stamp,1200/patched,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard models/*) design.json $(GRADE1200_PATCHES) grade1200/grade1200.mk,PERIOD=$(GRADE1200_PERIOD_NS) SDC=$(GRADE1200_SDC)))
$(GRADE1200)/design.json: $(GRADE1200)/patched/inputs.sha
	rm -rf $(GRADE1200_SOURCE)
	mkdir -p $(GRADE1200_SOURCE)
	cp -r rtl tb models design.json $(GRADE1200_SOURCE)/
	for patch in $(GRADE1200_PATCHES); do patch -d $(GRADE1200_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(GRADE1200_SOURCE)/rtl/|g' -e 's|"tb/|"$(GRADE1200_SOURCE)/tb/|g' \
		-e 's|"tb"|"$(GRADE1200_SOURCE)/tb"|g' $(GRADE1200_SOURCE)/design.json
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]; \
		assert len(core) == 1; \
		core[0].update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])); \
		design["flow"]["sdc"] = [sys.argv[3]]; \
		json.dump(design, open(sys.argv[4], "w"), indent=2)' \
		$(GRADE1200_SOURCE)/design.json $(GRADE1200_PERIOD_NS) $(GRADE1200_SDC) $@
	grep -A2 '"core_clk"' $@
$(GRADE1200_RTL): $(GRADE1200)/design.json ;
grade1200-source: $(GRADE1200)/design.json

# stages, checks and views of the grade, each the release's target of the same name
grade1200-synth grade1200-floorplan grade1200-place grade1200-cts grade1200-groute grade1200-route \
grade1200-final grade1200-views grade1200-equivalence grade1200-check-floorplan: $(GRADE1200)/design.json
	$(GRADE1200_MAKE) $(patsubst grade1200-%,%,$@)

# the grade's views read as the top level reads them, and compared with release 1.0's: the abstract's
# pins must be the same, shape for shape, and the timing models' differences are listed
grade1200-view-read: $(GRADE1200)/design.json $(VIEWS)/$(TOP)_func_slow.lib
	$(GRADE1200_MAKE) view-read
	python3 scripts/compare_views.py $(VIEWS) $(GRADE1200)/views $(TOP) | tee $(GRADE1200)/view-compare.txt

# layout picture of the grade's routed design
grade1200-picture: $(GRADE1200)/design.json
	$(GRADE1200_MAKE) picture

# The grade keeps the release's floorplan, so its own floorplan must give the release's bumps.
grade1200-check-bumps: $(GRADE1200)/design.json
	$(GRADE1200_MAKE) check-bumps

# early sign-off on the placed layout, and the timing, clock and layout checks of the routed one
grade1200-early: $(GRADE1200)/design.json
	$(GRADE1200_MAKE) ci-early
grade1200-route-check: $(GRADE1200)/design.json
	$(GRADE1200_MAKE) signoff-route

# the project's own checks on the grade's layout; the stitch log is the grade's own
grade1200-own-checks: $(GRADE1200)/design.json
	$(GRADE1200_MAKE) own-checks

# worst paths by budget group of the specification's section on the grade, setup at the slow corner
# and hold at the fast one, each corner in a session of its own: GRADE1200_PATHS_STAGE=cts, groute,
# route or final
GRADE1200_PATHS_STAGE ?= final
grade1200-paths: $(GRADE1200)/design.json
	for corner in slow fast; do \
		BUILD_DIR=$(GRADE1200) FUNC_CONSTRAINTS=$(GRADE1200_SDC) PATHS_STAGE=$(GRADE1200_PATHS_STAGE) PATHS_CORNER=$$corner \
			$(call lay_out,grade1200/paths.tcl,$(GRADE1200)/$(GRADE1200_PATHS_STAGE)/paths_$$corner.log); \
		grep -E '^(worst|core_clk|synchronizer|hold buffers|prb_size|SLVT|lane write)' $(GRADE1200)/$(GRADE1200_PATHS_STAGE)/paths_$$corner.log; \
	done

# hold buffers of the grade's layout by the endpoints that they serve and by the stage that put
# them in, and power by group of cells from a sign-off run's instance power (GRADE1200_SIGNOFF_RUN,
# the run's folder)
GRADE1200_SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)_1200
.PHONY: grade1200-hold-buffers grade1200-power-groups grade1200-hold-gap
grade1200-hold-buffers:
	python3 grade1200/hold_buffers.py $(foreach stage,cts groute route,$(stage)=$(GRADE1200)/$(stage)/$(TOP).def) \
		$(GRADE1200)/final/$(TOP).def | tee $(GRADE1200)/final/hold_buffers.txt
grade1200-power-groups:
	python3 grade1200/power_groups.py $(GRADE1200_SIGNOFF_RUN)/power/instances.tsv $(GRADE1200)/final/$(TOP).def \
		$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*L_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
		$(PLATFORM_DIR)/lef/fakeram_256x64.lef | tee $(GRADE1200)/final/power_groups.txt

# FF hold slack of every endpoint under 60 ps in the functional mode, by the clock tree stage's
# estimate, the routed repair's extraction and sign-off's parasitics (GRADE1200_SIGNOFF_RUN), each in
# a session of its own, for the gap between each stage's timer and sign-off
grade1200-hold-gap:
	mkdir -p $(GRADE1200)/hold-gap
	for stage in cts:placement route:extraction final:$(GRADE1200_SIGNOFF_RUN)/parasitics/FF.spef; do \
		name=$${stage%%:*}; \
		BUILD_DIR=$(GRADE1200) FUNC_CONSTRAINTS=$(GRADE1200_SDC) HOLD_DB=$(GRADE1200)/$$name/$(TOP).odb \
			HOLD_PARASITICS=$${stage#*:} HOLD_MODE=func HOLD_OUT=$(GRADE1200)/hold-gap/$$name.tsv \
			$(call lay_out,grade1200/hold_slack.tcl,$(GRADE1200)/hold-gap/$$name.log); \
		tail -1 $(GRADE1200)/hold-gap/$$name.log; \
	done
	python3 grade1200/hold_gap.py $(GRADE1200)/hold-gap/final.tsv cts=$(GRADE1200)/hold-gap/cts.tsv \
		route=$(GRADE1200)/hold-gap/route.tsv | tee $(GRADE1200)/hold-gap/gap.txt
