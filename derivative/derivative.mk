# derivative with one 256x256 macro in each bank of the reassembly buffer
# The derivative has the block's function, so its copy takes the buffer patch alone, which puts one
# fakeram7_256x256 in each bank in place of two fakeram_256x128. Its layout is made by the release's make targets and stage scripts, run in a make of their own with the
# derivative's build folder, sources, buffer macro and sign-off level. The release's values are the
# defaults of those variables, so the targets above still rebuild the releases.
DERIVATIVE := $(BUILD)/256x256
DERIVATIVE_SOURCE := $(DERIVATIVE)/source
DERIVATIVE_PATCHES := derivative/buffer_rtl.patch
DERIVATIVE_RTL := $(patsubst rtl/%,$(DERIVATIVE_SOURCE)/rtl/%,\
	$(sort $(filter-out rtl/sram_256x128.sv,$(wildcard rtl/*.sv)) rtl/sram_256x256.sv))
DERIVATIVE_SOURCE_INPUTS := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard models/*) design.json $(DERIVATIVE_PATCHES) \
	derivative/derivative.mk

# the derivative's settings for the release's targets
# The derivative takes release 2.1's synthesis clock gates, scan chains in clock leaf order and spare
# cells. Its hold margins come from its own layout's gap to sign-off (run record Derivative with
# 256x256 buffer macros): 5.3 ps at the worst endpoint after routing with 15 ps margins, and 1.8 ps
# more where the grade's margins went from 15 to 7 ps, so 8 ps at every stage.
DERIVATIVE_SETTINGS := BUFFER_MACRO=fakeram7_256x256 SYNC_PAIRS_ADJACENT=1 SYNTH_CLOCK_GATE_BITS=16 \
	SCAN_ORDER_BY_LEAF=1 SPARE_CELLS=1 PORT_REPEATERS_HELD=1 \
	HOLD_MARGIN_CTS=8 HOLD_MARGIN_GROUTE=8 HOLD_MARGIN_ROUTE=8 HOLD_MARGIN_SHIFT=8
DERIVATIVE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(DERIVATIVE) \
	RTL_FILES="$(DERIVATIVE_RTL)" SIGNOFF_LEVEL=$(TOP)_256x256 LAYOUT_PICTURE=runs/release-4.0-256x256.png \
	$(DERIVATIVE_SETTINGS)

.PHONY: derivative-source derivative-synth derivative-floorplan derivative-place derivative-cts derivative-groute \
	derivative-route derivative-final derivative-views derivative-equivalence derivative-check-floorplan \
	derivative-check-bumps derivative-early derivative-own-checks derivative-picture derivative-view-read

# patched sources and the design description of the copy
# The copy's description names the copy's files, by the path from the project's root, and lists the
# derivative's macros with the simulation model of the 256x256 macro.
$(eval $(call stamp,256x256/patched,$(DERIVATIVE_SOURCE_INPUTS)))
$(DERIVATIVE_SOURCE)/design.json: $(DERIVATIVE)/patched/inputs.sha
	rm -rf $(DERIVATIVE_SOURCE)
	mkdir -p $(DERIVATIVE_SOURCE)
	cp -r rtl tb models design.json $(DERIVATIVE_SOURCE)/
	for patch in $(DERIVATIVE_PATCHES); do patch -d $(DERIVATIVE_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's|"rtl/|"$(DERIVATIVE_SOURCE)/rtl/|g' -e 's|"tb/|"$(DERIVATIVE_SOURCE)/tb/|g' \
		-e 's|"tb"|"$(DERIVATIVE_SOURCE)/tb"|g' $(DERIVATIVE_SOURCE)/design.json
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		bench = design["bench"]["files"]; \
		assert bench.count("sim/fakeram_256x128.v") == 1; \
		bench[bench.index("sim/fakeram_256x128.v")] = "sim/fakeram7_256x256.v"; \
		design["macros"] = ["fakeram7_256x256", "fakeram_256x64"]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' \
		$@
	grep -A3 '"macros"' $@
$(DERIVATIVE_RTL): $(DERIVATIVE_SOURCE)/design.json ;
derivative-source: $(DERIVATIVE_SOURCE)/design.json

# stages, checks and views of the derivative, each the release's target of the same name
derivative-synth derivative-floorplan derivative-place derivative-cts derivative-groute derivative-route \
derivative-final derivative-views derivative-equivalence derivative-check-floorplan derivative-check-bumps \
derivative-own-checks derivative-picture derivative-congestion-picture: $(DERIVATIVE_SOURCE)/design.json
	$(DERIVATIVE_MAKE) $(patsubst derivative-%,%,$@)

# release 1.0's pins and outline, which the derivative keeps, as sign-off's frozen start
DERIVATIVE_FROZEN_START := $(DERIVATIVE)/frozen/start.def
$(DERIVATIVE_FROZEN_START): $(BUILD)/route/$(TOP).def derivative/frozen_start.py
	mkdir -p $(@D)
	python3 derivative/frozen_start.py $< $@ fakeram_256x128
derivative-frozen-start: $(DERIVATIVE_FROZEN_START)

# early sign-off on the placed layout
derivative-early: $(DERIVATIVE_SOURCE)/design.json
	$(DERIVATIVE_MAKE) ci-early

# The derivative's views read as the top level reads them. The abstract must keep the block's pins,
# shape for shape, and every timing table that moved by more than 10 ps against the block's views is
# listed.
derivative-view-read: $(DERIVATIVE_SOURCE)/design.json $(VIEWS)/$(TOP)_func_slow.lib
	$(DERIVATIVE_MAKE) view-read
	python3 scripts/compare_views.py $(VIEWS) $(DERIVATIVE)/views $(TOP) --list-above 10 | tee $(DERIVATIVE)/view-read.txt
	! grep -q '^FAIL' $(DERIVATIVE)/view-read.txt

# FF hold slack of every functional endpoint under 60 ps by the clock tree stage's estimate, the
# routed repair's extraction and a sign-off run's parasitics (DERIVATIVE_SIGNOFF_RUN), each in a
# session of its own, for the gap between each stage's timer and sign-off that sets the hold margins
DERIVATIVE_SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)_256x256
.PHONY: derivative-hold-gap derivative-frozen-start derivative-congestion-picture
derivative-hold-gap:
	mkdir -p $(DERIVATIVE)/hold-gap
	for stage in cts:placement route:extraction final:$(DERIVATIVE_SIGNOFF_RUN)/parasitics/FF.spef; do \
		name=$${stage%%:*}; \
		BUILD_DIR=$(DERIVATIVE) BUFFER_MACRO=fakeram7_256x256 HOLD_DB=$(DERIVATIVE)/$$name/$(TOP).odb \
			HOLD_PARASITICS=$${stage#*:} HOLD_MODE=func HOLD_OUT=$(DERIVATIVE)/hold-gap/$$name.tsv \
			$(call lay_out,grade1200/hold_slack.tcl,$(DERIVATIVE)/hold-gap/$$name.log); \
		tail -1 $(DERIVATIVE)/hold-gap/$$name.log; \
	done
	python3 grade1200/hold_gap.py $(DERIVATIVE)/hold-gap/final.tsv cts=$(DERIVATIVE)/hold-gap/cts.tsv \
		route=$(DERIVATIVE)/hold-gap/route.tsv | tee $(DERIVATIVE)/hold-gap/gap.txt
