SHELL := bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:

TOP := mataura_fhp
FIFO_DEPTH ?= 12
SCAN_CHAINS ?=
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
export BUILD_DIR := $(BUILD)

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# macro of a reassembly buffer bank: the release's two 256x128 macros a bank, or the derivative's one 256x256
BUFFER_MACRO ?= fakeram_256x128
export BUFFER_MACRO
SLOW_LIBS := $(foreach group,INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
	AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib,\
	$(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
	$(PLATFORM_DIR)/lib/NLDM/$(BUFFER_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include tools/tools.mk
include scripts/checks.mk

# functional constraints: the block's, or those of a grade, which read the block's
FUNC_CONSTRAINTS ?= constraints/func.sdc
export FUNC_CONSTRAINTS
# sign-off level of the layout that the build folder holds
SIGNOFF_LEVEL ?= $(TOP)
FUNC_SDC := $(FUNC_CONSTRAINTS) $(filter-out $(FUNC_CONSTRAINTS),constraints/func.sdc constraints/crossings.sdc)
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(FUNC_SDC)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: all synth floorplan check-bumps place cts-trial equivalence model picture signoff check-floorplan check-floorplan-fails \
	ci-function ci-early clean FORCE
all: place

# content stamps
# A stage's stamp holds the hashes of its inputs and settings and is rewritten only when they
# change, so a stage is redone when its inputs change and not when their dates do.
define stamp
$(BUILD)/$1/inputs.sha: $2 FORCE
	@mkdir -p $$(@D)
	@next=$$@.next$$$$$$$$; { echo '$3'; sha256sum $2; } > $$$$next; \
		if cmp -s $$$$next $$@; then rm $$$$next; else mv $$$$next $$@; fi
endef

# synthesis
# SYNTH_CLOCK_GATE_BITS above 0 puts clock gates on register enables of at least that many bits;
# the release has none but its own.
SYNTH_CLOCK_GATE_BITS ?= 0
$(eval $(call stamp,synth,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC),FIFO_DEPTH=$(FIFO_DEPTH) SCAN_CHAINS=$(SCAN_CHAINS) CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) BUFFER_MACRO=$(BUFFER_MACRO)))
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	SYNTH_TOP=$(TOP) FIFO_DEPTH=$(FIFO_DEPTH) SCAN_CHAINS="$(SCAN_CHAINS)" SYNTH_SDC=$(FUNC_CONSTRAINTS) SYNTH_SOURCES="$(RTL_FILES)" \
		SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) \
		$(call synthesize,$(BUILD)/synth,$(BUILD)/synth/synth.log)
	grep -E 'cells|registers|area|slack|SLVT' $(BUILD)/synth/synth.log | tail -8
synth: $(BUILD)/synth/$(TOP).v

# floorplan, pins, taps, power grid and scan flops
# The sign-off's supply sources are the bumps on this floorplan's M9 straps. The list in the sign-off
# configuration is generated here, and check-bumps fails when the committed copy differs.
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/power_grid.tcl flow/scan_swap.tcl flow/bump_sources.tcl
# BUFFER_PAIRS=1 mirrors the derivative's banks in pairs, a trial floorplan of its run record.
BUFFER_PAIRS ?= 0
export BUFFER_PAIRS
$(eval $(call stamp,floorplan,$(BUILD)/synth/$(TOP).v $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON),BUFFER_MACRO=$(BUFFER_MACRO) BUFFER_PAIRS=$(BUFFER_PAIRS)))
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	$(call lay_out,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)
	grep -E '^(synthesised|die|utilisation|scan flops|[0-9]+ pins)' $(BUILD)/floorplan/floorplan.log
	$(call lay_out,flow/bump_sources.tcl,$(BUILD)/floorplan/bump_sources.log)
	grep -E '^(VDD|VSS): ' $(BUILD)/floorplan/bump_sources.log
floorplan: $(BUILD)/floorplan/$(TOP).odb
check-bumps: $(BUILD)/floorplan/$(TOP).odb
	awk '/^sources\.VDD/ {found = 1} found' signoff/$(SIGNOFF_LEVEL).toml | diff -q - $(BUILD)/floorplan/bump_sources.toml > /dev/null \
		|| { echo "the bump sources in signoff/$(SIGNOFF_LEVEL).toml differ from $(BUILD)/floorplan/bump_sources.toml"; exit 1; }
	echo "the bump sources in signoff/$(SIGNOFF_LEVEL).toml match the floorplan"

# port registers, global placement, scan chains and repair
# SYNC_PAIRS_ADJACENT=1 puts each synchronizer's two stages side by side; the release leaves it at 0.
SYNC_PAIRS_ADJACENT ?= 0
export SYNC_PAIRS_ADJACENT
# SPARE_CELLS=1 adds spare cell groups after global placement; the release has none.
SPARE_CELLS ?= 0
export SPARE_CELLS
$(eval $(call stamp,place,$(BUILD)/floorplan/$(TOP).def flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON),SYNC_PAIRS_ADJACENT=$(SYNC_PAIRS_ADJACENT) SPARE_CELLS=$(SPARE_CELLS)))
$(BUILD)/floorplan/$(TOP).def: $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(call lay_out,flow/place.tcl,$(BUILD)/place/place.log)
	grep -E '^(clock |group |SLVT|scan chains|chain |[0-9]+ port registers|synchronizer pairs|spare groups)' $(BUILD)/place/place.log
place: $(BUILD)/place/$(TOP).odb

# clock tree trial on the placed design
$(eval $(call stamp,cts_trial,$(BUILD)/place/$(TOP).def flow/cts_trial.tcl $(FLOW_COMMON)))
$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb
$(BUILD)/cts_trial/$(TOP).odb: $(BUILD)/cts_trial/inputs.sha
	$(call lay_out,flow/cts_trial.tcl,$(BUILD)/cts_trial/cts_trial.log)
	grep -E '^(clock |insertion|skew)' $(BUILD)/cts_trial/cts_trial.log
cts-trial: $(BUILD)/cts_trial/$(TOP).odb

# clock trees, then repair at both corners
# The hold margins of each repair default to the release's 15 ps (5 ps in shift); see flow/settings.tcl.
HOLD_MARGIN_CTS ?= 15
HOLD_MARGIN_GROUTE ?= 15
HOLD_MARGIN_ROUTE ?= 15
HOLD_MARGIN_SHIFT ?= 5
export HOLD_MARGIN_CTS HOLD_MARGIN_GROUTE HOLD_MARGIN_ROUTE HOLD_MARGIN_SHIFT
.PHONY: cts groute route final views view-read signoff-route clean-layout
CLOCK_REPORT = REPORT_STAGE=$1 REPORT_CORNER=$2 $(call lay_out,flow/clock_report.tcl,$(BUILD)/$1/clocks_$2.log)
# SCAN_ORDER_BY_LEAF=1 orders the scan chains by clock leaf after the trees; the release keeps them.
SCAN_ORDER_BY_LEAF ?= 0
export SCAN_ORDER_BY_LEAF
# PORT_REPEATERS_HELD=1 holds a repair buffer that stands at a port in place of the port buffer.
PORT_REPEATERS_HELD ?= 0
export PORT_REPEATERS_HELD
$(eval $(call stamp,cts,$(BUILD)/place/$(TOP).def flow/cts.tcl flow/scan_order.tcl flow/clock_report.tcl $(FLOW_COMMON),HOLD_MARGIN_CTS=$(HOLD_MARGIN_CTS) SCAN_ORDER_BY_LEAF=$(SCAN_ORDER_BY_LEAF) PORT_REPEATERS_HELD=$(PORT_REPEATERS_HELD)))
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(call lay_out,flow/cts.tcl,$(BUILD)/cts/cts.log)
	$(call CLOCK_REPORT,cts,slow)
	$(call CLOCK_REPORT,cts,fast)
	grep -E '^(lane [0-9] tree|synchronizer second|scan chains in|slack |cells )' $(BUILD)/cts/cts.log | tail -19
	grep -hE '^(insertion|lane )' $(BUILD)/cts/clocks_slow.log $(BUILD)/cts/clocks_fast.log
cts: $(BUILD)/cts/$(TOP).odb

# global routing and repair on its estimates
$(eval $(call stamp,groute,$(BUILD)/cts/$(TOP).def flow/global_route.tcl $(FLOW_COMMON),HOLD_MARGIN_GROUTE=$(HOLD_MARGIN_GROUTE)))
$(BUILD)/cts/$(TOP).def: $(BUILD)/cts/$(TOP).odb
$(BUILD)/groute/$(TOP).odb: $(BUILD)/groute/inputs.sha
	$(call lay_out,flow/global_route.tcl,$(BUILD)/groute/groute.log)
	grep -E '^(\[INFO GRT-0096\]|slack |cells |antenna )' $(BUILD)/groute/groute.log
groute: $(BUILD)/groute/$(TOP).odb

# detailed routing, then hold repair in each mode
$(eval $(call stamp,route,$(BUILD)/groute/$(TOP).def flow/detail_route.tcl flow/scan_repair.tcl tools/routed_repair.tcl constraints/scan.sdc $(FLOW_COMMON),HOLD_MARGIN_ROUTE=$(HOLD_MARGIN_ROUTE) HOLD_MARGIN_SHIFT=$(HOLD_MARGIN_SHIFT)))
$(BUILD)/groute/$(TOP).def: $(BUILD)/groute/$(TOP).odb
$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(call lay_out,flow/detail_route.tcl,$(BUILD)/route/route.log)
	$(call lay_out,flow/scan_repair.tcl,$(BUILD)/route/scan_repair.log)
	grep -E '^(\[INFO DRT-0199\]|slack |cells |antenna )' $(BUILD)/route/route.log | tail -16
	grep -E '^(slack |cells |antenna )' $(BUILD)/route/scan_repair.log | tail -14
route: $(BUILD)/route/$(TOP).odb

# fill, final views, layout and picture
$(eval $(call stamp,final,$(BUILD)/route/$(TOP).def flow/final.tcl flow/gds.py flow/clock_report.tcl $(FLOW_COMMON)))
$(BUILD)/route/$(TOP).def: $(BUILD)/route/$(TOP).odb
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/inputs.sha
	$(call lay_out,flow/final.tcl,$(BUILD)/final/final.log)
	$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/final/$(TOP).def $@ $(BUILD)/final/$(TOP).png > $(BUILD)/final/gds.log 2>&1 \
		|| { tail -20 $(BUILD)/final/gds.log; exit 1; }
	$(call CLOCK_REPORT,final,slow)
	$(call CLOCK_REPORT,final,fast)
	grep -E '^(slack |cells )' $(BUILD)/final/final.log
	grep -hE '^(insertion|lane )' $(BUILD)/final/clocks_slow.log $(BUILD)/final/clocks_fast.log
final: $(BUILD)/final/$(TOP).gds

# hand-off views: LEF, a timing model for each mode and corner, netlist, parasitics, the SDC of both
# modes and the lane report, each timing model in a session of its own
# The views are written from the constraints without their driving cells, which the model would
# otherwise count into every arc.
VIEWS := $(BUILD)/views
# $(call view_constraints,SDC,OUT): a mode's constraints without their driving cells, with the block's
# functional constraints written out where a grade's constraints read them
view_constraints = awk '/^source constraints\/func\.sdc$$/ { while ((getline line < "constraints/func.sdc") > 0) \
	if (line !~ /^set_driving_cell/) print line; next } !/^set_driving_cell/' $1 > $2
$(eval $(call stamp,views,$(BUILD)/final/$(TOP).gds flow/views.tcl constraints/scan.sdc $(FLOW_COMMON)))
$(VIEWS)/$(TOP)_func_slow.lib: $(VIEWS)/inputs.sha
	$(call view_constraints,$(FUNC_CONSTRAINTS),$(VIEWS)/func.sdc)
	$(call view_constraints,constraints/scan.sdc,$(VIEWS)/scan.sdc)
	for view in func:slow func:fast scan:slow scan:fast; do \
		VIEW_MODE=$${view%:*} VIEW_CORNER=$${view#*:} $(call lay_out,flow/views.tcl,$(VIEWS)/views_$${view%:*}_$${view#*:}.log); \
	done
	cp $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).v $(VIEWS)/
	rm -f $(BUILD)/own-checks/lanes_slow.txt $(BUILD)/own-checks/lanes_fast.txt
	$(MAKE) --no-print-directory own-lanes OWN_DB=$(BUILD)/final/$(TOP).odb || echo "the lane report shows a miss"
	cp $(BUILD)/own-checks/lanes_slow.txt $(BUILD)/own-checks/lanes_fast.txt $(VIEWS)/
	ls $(VIEWS)
views: $(VIEWS)/$(TOP)_func_slow.lib

# the views read as the top level reads them: the abstract's pins and supplies, and each timing model
# in a one-instance wrapper against the routed block at the same ports, for the record
VIEW_READ := $(BUILD)/view-read
view-read: LAYOUT_THREADS = 4
view-read: $(VIEWS)/$(TOP)_func_slow.lib
	mkdir -p $(VIEW_READ)
	$(call lay_out,scripts/read_abstract.tcl,$(VIEW_READ)/abstract.log)
	grep -E '^(macro|pins|north|south|supply|blocked) ' $(VIEW_READ)/abstract.log
	for view in func:slow func:fast scan:slow scan:fast; do for side in block model; do \
		log=$(VIEW_READ)/paths_$${view%:*}_$${view#*:}_$$side.log; \
		PATHS_MODE=$${view%:*} PATHS_CORNER=$${view#*:} PATHS_SIDE=$$side PATHS_DIR=$(VIEW_READ) \
			$(call lay_out,scripts/model_paths.tcl,$$log); \
	done; done
	tclsh scripts/model_table.tcl $(VIEW_READ) | tee $(VIEW_READ)/table.txt

# timing, clocks and layout checks of the routed design
signoff-route: $(BUILD)/final/$(TOP).gds
	signoff run signoff/$(SIGNOFF_LEVEL).toml --only slack,electrical,clocks,placement,routing -j 8 --out $(BUILD)/signoff/route-check

# whole sign-off and the project's own checks, from the sources to GDS, of the block, of its 1.2 GHz
# speed grade and of the derivative with 256x256 buffer macros
# Every layout and view is built first. The levels then share nothing and run one after the other, or
# SIGNOFF_PARALLEL at a time with SIGNOFF_THREADS each; a sign-off's figures do not depend on either.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 1
SIGNOFF_THREADS ?= 8
SIGNOFF_LEVELS := signoff-release signoff-grade1200 signoff-derivative
.PHONY: $(SIGNOFF_LEVELS)
signoff: $(BUILD)/final/$(TOP).gds views check-bumps \
	grade1200-views grade1200-check-bumps grade1200-equivalence \
	derivative-views derivative-check-bumps derivative-equivalence derivative-frozen-start
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(SIGNOFF_LEVELS)
signoff-release:
	status=0; signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory own-checks || status=1; exit $$status
signoff-grade1200:
	status=0; signoff run signoff/$(TOP)_1200.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory grade1200-own-checks || status=1; \
		$(MAKE) --no-print-directory grade1200-view-read || status=1; exit $$status
signoff-derivative:
	status=0; signoff run signoff/$(TOP)_256x256.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
		$(MAKE) --no-print-directory derivative-own-checks || status=1; \
		$(MAKE) --no-print-directory derivative-view-read || status=1; exit $$status

# layout picture of the routed design, drawn by OpenROAD's viewer
# The die goes on top and the two south edge windows side by side below it, at 640 pixels and 64
# colours. The level stretch brightens the half-transparent fill of the highlighted cells.
LAYOUT_PICTURE ?= runs/release-4.0.png
PICTURE_PARTS := $(addprefix $(BUILD)/final/picture_,die.png lane_egress.png egress_descriptor.png)
$(LAYOUT_PICTURE): $(BUILD)/final/$(TOP).def flow/picture.tcl
	rm -f $(PICTURE_PARTS)
	PICTURE_DEF=$< PICTURE_DIR=$(BUILD)/final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	convert $(word 1,$(PICTURE_PARTS)) -resize 640x \( $(wordlist 2,3,$(PICTURE_PARTS)) -resize 319x +append \
		-background gray50 -gravity center -splice 2x0 -gravity north -splice 0x3 +gravity \) \
		-append -level 0%,55% +repage -colors 64 PNG8:$@
picture: $(LAYOUT_PICTURE)

# routing congestion of a stage's layout, as the global router sees it, over the die and over the
# macro row with its pin channels (CONGESTION_STAGE: place, cts or groute)
CONGESTION_STAGE ?= groute
.PHONY: congestion-picture
congestion-picture: $(BUILD)/$(CONGESTION_STAGE)/$(TOP).def flow/congestion_picture.tcl
	mkdir -p $(BUILD)/pictures/$(CONGESTION_STAGE)
	CONGESTION_DEF=$< CONGESTION_DIR=$(BUILD)/pictures/$(CONGESTION_STAGE) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(LAYOUT_THREADS) -no_init -exit flow/congestion_picture.tcl \
		> $(BUILD)/pictures/$(CONGESTION_STAGE)/congestion.log 2>&1 || { tail -20 $(BUILD)/pictures/$(CONGESTION_STAGE)/congestion.log; exit 1; }
	convert $(BUILD)/pictures/$(CONGESTION_STAGE)/congestion_row.png -resize 640x -colors 64 \
		PNG8:$(BUILD)/pictures/$(CONGESTION_STAGE)/congestion_row_small.png
	ls $(BUILD)/pictures/$(CONGESTION_STAGE)

clean: clean-layout
clean-layout:
	rm -rf $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/final

# equivalence of the placed netlist with the RTL
$(eval $(call stamp,equivalence,$(BUILD)/synth/$(TOP).v $(BUILD)/place/$(TOP).def $(RTL_FILES) $(EQUIVALENCE_FILES)))
$(BUILD)/equivalence/passed: $(BUILD)/equivalence/inputs.sha
	$(call check_equivalence,$(realpath $(BUILD))/equivalence/run,$(BUILD)/synth/$(TOP).v,$(BUILD)/place/$(TOP).odb)
	touch $@
equivalence: $(BUILD)/equivalence/passed

# floorplan and scan targets of the placed design
CHECK_FLOORPLAN = CHECK_DEF=$1 CHECK_FLOORPLAN_DEF=$(BUILD)/floorplan/$(TOP).def \
	$(call $3,scripts/check_floorplan.tcl,$2)
check-floorplan: $(BUILD)/place/$(TOP).def $(BUILD)/floorplan/$(TOP).def
	$(call CHECK_FLOORPLAN,$(BUILD)/place/$(TOP).def,$(BUILD)/place/check_floorplan.log,lay_out)
	grep -E '^(PASS|FAIL)' $(BUILD)/place/check_floorplan.log

# The check must fail on a placed design with two south pins swapped.
check-floorplan-fails: $(BUILD)/place/$(TOP).def $(BUILD)/floorplan/$(TOP).def
	mkdir -p $(BUILD)/check_floorplan_case
	CASE_IN=$(BUILD)/place/$(TOP).def CASE_OUT=$(BUILD)/check_floorplan_case/swapped_pins.def \
		$(call lay_out,tests/cases/floorplan_swapped_pins.tcl,$(BUILD)/check_floorplan_case/case.log)
	if $(call CHECK_FLOORPLAN,$(BUILD)/check_floorplan_case/swapped_pins.def,$(BUILD)/check_floorplan_case/check.log,try_layout); \
		then echo "the check passed a design with swapped pins"; exit 1; fi
	grep -q '^FAIL pin order' $(BUILD)/check_floorplan_case/check.log
	grep '^FAIL' $(BUILD)/check_floorplan_case/check.log

# protocol models, outside continuous integration
model:
	$(MAKE) -C models BUILD=$(abspath $(BUILD))/models

# sign-off runs for continuous integration
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants
ci-early: $(BUILD)/place/$(TOP).def
	signoff run signoff/$(SIGNOFF_LEVEL).toml --early $(BUILD)/place/$(TOP).def

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts_trial $(BUILD)/equivalence

FORCE:

include grade1200/grade1200.mk
include derivative/derivative.mk
