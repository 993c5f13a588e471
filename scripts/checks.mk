.PHONY: own-checks own-checks-fail own-lanes own-clocks own-cells own-reset-x own-reset-x-rtl own-scan-shift \
	own-lanes-fail own-clocks-fail own-cells-fail own-reset-x-fail own-scan-shift-fail \
	own-case-moved-flop own-case-moved-macro own-case-slvt-cells own-case-unknown-valid own-case-cut-scan

OWN_DIR := $(BUILD)/own-checks
OWN_DB ?= $(BUILD)/final/$(TOP).odb
OWN_NETLIST ?= $(BUILD)/final/$(TOP).v
OWN_STITCH_LOG ?= $(BUILD)/place/place.log
OWN_UNROUTED_DEF ?= $(BUILD)/cts/$(TOP).def
OWN_THREADS ?= 2
OWN_CHECKS := own-lanes own-clocks own-cells own-reset-x own-scan-shift
OWN_FAILS := $(addsuffix -fail,$(OWN_CHECKS))
OWN_CASE_TARGETS := own-case-moved-flop own-case-moved-macro own-case-slvt-cells own-case-unknown-valid own-case-cut-scan
OWN_CASES := $(OWN_DIR)/cases

CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MACRO_MODELS := sim/$(BUFFER_MACRO).v sim/fakeram_256x64.v

$(OWN_CHECKS) $(OWN_FAILS) $(OWN_CASE_TARGETS) own-reset-x-rtl: LAYOUT_THREADS = $(OWN_THREADS)

# Every check runs even where an earlier one fails, and the target fails if any did. The sub-make
# reads the makefile that includes this one, so it knows these targets.
own-checks:
	rm -f $(OWN_DIR)/lanes_*.log $(OWN_DIR)/clocks_*.log $(OWN_DIR)/cells.log $(OWN_DIR)/reset_x.log $(OWN_DIR)/scan_shift.log
	status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(OWN_CHECKS) || status=$$?; \
		echo "own checks:"; grep -h '^\(PASS\|FAIL\) \(lane report\|clocks\|cells\|reset\|scan shift\)' \
		$(OWN_DIR)/lanes_*.log $(OWN_DIR)/clocks_*.log $(OWN_DIR)/cells.log $(OWN_DIR)/reset_x.log \
		$(OWN_DIR)/scan_shift.log 2>/dev/null || true; exit $$status

# lane capture, one session for each corner
# The report for the top level is the log from its first line of its own, in LOG_STEM_CORNER.txt.
# $(call own_lane_report,DATABASE,LOG_STEM)
own_lane_report = (status=0; for corner in slow fast; do \
	LANE_CORNER=$$corner LANE_DB=$1 $(call try_layout,scripts/lane_report.tcl,$2_$$corner.log) || status=1; \
	grep -q '^\(PASS\|FAIL\) lane report' $2_$$corner.log || { tail -20 $2_$$corner.log; status=1; }; \
	sed -n '/^lane report at/,$$p' $2_$$corner.log > $2_$$corner.txt; \
	done; exit $$status)
own-lanes:
	mkdir -p $(OWN_DIR)
	$(call own_lane_report,$(OWN_DB),$(OWN_DIR)/lanes) || { grep -h '^\(lane [0-3] \(SS\|FF\) \|PASS\|FAIL\)' \
		$(OWN_DIR)/lanes_slow.log $(OWN_DIR)/lanes_fast.log; exit 1; }
	grep -h '^\(lane [0-3] \(SS\|FF\) \|PASS\|FAIL\)' $(OWN_DIR)/lanes_slow.log $(OWN_DIR)/lanes_fast.log

# core clock and clock-path slew, one session for each corner and mode
# $(call own_clock_check,DATABASE,LOG_STEM,EXTRA_SDC)
own_clock_check = (status=0; for corner in slow fast; do for mode in func scan; do \
	CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_DB=$1 CLOCK_EXTRA_SDC=$3 \
		$(call try_layout,scripts/check_clocks.tcl,$2_$${corner}_$$mode.log) || status=1; \
	grep -q '^\(PASS\|FAIL\) clocks' $2_$${corner}_$$mode.log || { tail -20 $2_$${corner}_$$mode.log; status=1; }; \
	done; done; exit $$status)
own-clocks:
	mkdir -p $(OWN_DIR)
	$(call own_clock_check,$(OWN_DB),$(OWN_DIR)/clocks,) || { grep -h '^\(core_clk\|clock-path\|no clock\|PASS\|FAIL\)' \
		$(OWN_DIR)/clocks_*.log; exit 1; }
	grep -h '^\(core_clk\|clock-path\|no clock\|PASS\|FAIL\)' $(OWN_DIR)/clocks_*.log

# threshold voltage mix, outline, and hold buffers against the bar of the build, if it has one
OWN_HOLD_BUFFER_LIMIT ?=
own-cells:
	mkdir -p $(OWN_DIR)
	CHECK_DB=$(OWN_DB) CHECK_HOLD_BUFFER_LIMIT=$(OWN_HOLD_BUFFER_LIMIT) $(call try_layout,scripts/check_cells.tcl,$(OWN_DIR)/cells.log) \
		|| { grep '^\(PASS\|FAIL\)' $(OWN_DIR)/cells.log || tail -20 $(OWN_DIR)/cells.log; exit 1; }
	grep '^\(PASS\|FAIL\|hold buffers\)' $(OWN_DIR)/cells.log

# The kit's simulation models are RVT only, so each LVT and SLVT cell gets a module that passes
# its pins to the RVT model of the same function.
$(OWN_DIR)/cell_wrappers.v: scripts/cell_wrappers.tcl
	mkdir -p $(@D)
	test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	tclsh scripts/cell_wrappers.tcl $@ $(CELL_MODELS)

# $(call own_simulation,BENCH,SOURCES,OPTIONS,LOG,VERDICT)
# The simulator's own options stand in the simulate function of the tools include.
own_simulation = $(if $(value simulate),{ $(call simulate,$1,scripts/$1.sv $2 $(OWN_DIR)/cell_wrappers.v \
	$(CELL_MODELS) $(MACRO_MODELS) $3,$4) || { grep '^\(FAIL\|ERROR\)' $4 || tail -20 $4; false; }; } \
	&& { grep '^PASS $5' $4 || { tail -20 $4; false; }; },{ echo "the tools include defines no simulate function"; false; })

# control outputs after every reset
own-reset-x: $(OWN_DIR)/cell_wrappers.v
	$(call own_simulation,reset_x_tb,$(OWN_NETLIST),,$(OWN_DIR)/reset_x.log,reset)
own-reset-x-rtl: $(OWN_DIR)/cell_wrappers.v
	$(call own_simulation,reset_x_tb,$(RTL_FILES),,$(OWN_DIR)/reset_x_rtl.log,reset)

# scan shift through every chain, with the chain lengths of the stitch log
$(OWN_DIR)/chain_lengths.txt: $(OWN_STITCH_LOG)
	mkdir -p $(@D)
	sed -nE 's/^chain ([0-9]+): ([0-9]+) flops$$/\1 \2/p' $< | sort -n | awk '{ print $$2 }' > $@
	test -s $@ || { echo "no chain lengths in $<"; exit 1; }
own-scan-shift: $(OWN_DIR)/cell_wrappers.v $(OWN_DIR)/chain_lengths.txt
	$(call own_simulation,scan_shift_tb,$(OWN_NETLIST),+chain_lengths=$(OWN_DIR)/chain_lengths.txt,$(OWN_DIR)/scan_shift.log,scan shift)

# bad inputs of the failure cases
# The fault entries of the sign-off configuration make their bad inputs with these targets too.
own-case-moved-flop:
	mkdir -p $(OWN_CASES)
	CASE_IN=$(OWN_UNROUTED_DEF) CASE_OUT=$(OWN_CASES)/moved_capture_flop.def \
		CASE_INSTANCE='u_lane[2].u_capture.lane_word[30]$$_DFF_P_' \
		$(call lay_out,tests/cases/own_moved_instance.tcl,$(OWN_CASES)/moved_capture_flop.log)

own-case-moved-macro:
	mkdir -p $(OWN_CASES)
	CASE_IN=$(OWN_UNROUTED_DEF) CASE_OUT=$(OWN_CASES)/moved_macro.def CASE_INSTANCE=u_tracker.u_context_low.u_macro \
		$(call lay_out,tests/cases/own_moved_instance.tcl,$(OWN_CASES)/moved_macro.log)

own-case-slvt-cells:
	mkdir -p $(OWN_CASES)
	CASE_IN=$(OWN_DB) CASE_OUT=$(OWN_CASES)/slvt_cells.odb \
		$(call lay_out,tests/cases/own_slvt_cells.tcl,$(OWN_CASES)/slvt_cells.log)

own-case-unknown-valid:
	mkdir -p $(OWN_CASES)
	sed -f tests/cases/own_unknown_valid.sed $(OWN_NETLIST) > $(OWN_CASES)/unknown_valid.v

own-case-cut-scan:
	mkdir -p $(OWN_CASES)
	sed -f tests/cases/own_cut_scan.sed $(OWN_NETLIST) > $(OWN_CASES)/cut_scan.v
	! cmp -s $(OWN_NETLIST) $(OWN_CASES)/cut_scan.v

# Each check must fail on its bad input, with the fault that the input holds.
own-checks-fail: $(OWN_FAILS)
	@echo "PASS every own check fails on its bad input"

# a capture flop of lane 2 moved to the far corner
own-lanes-fail: own-case-moved-flop
	if $(call own_lane_report,$(OWN_CASES)/moved_capture_flop.def,$(OWN_CASES)/lanes); then \
		echo "the lane report passed a moved capture flop"; exit 1; fi
	grep '^FAIL lane 2 SS: data minus clock spreads' $(OWN_CASES)/lanes_slow.log

# a context macro moved to the far corner, and a clock-path slew limit of 20 ps
own-clocks-fail: own-case-moved-macro
	if $(call own_clock_check,$(OWN_CASES)/moved_macro.def,$(OWN_CASES)/clocks_macro,); then \
		echo "the clock check passed a moved macro"; exit 1; fi
	grep '^FAIL clocks SS func: .*core_clk skew' $(OWN_CASES)/clocks_macro_slow_func.log
	if $(call own_clock_check,$(OWN_DB),$(OWN_CASES)/clocks_slew,tests/cases/own_clock_slew.sdc); then \
		echo "the clock check passed a slew limit of 20 ps"; exit 1; fi
	grep -h '^FAIL clocks .*over the 20 ps slew limit' $(OWN_CASES)/clocks_slew_slow_func.log \
		$(OWN_CASES)/clocks_slew_fast_scan.log

# three in ten LVT cells made SLVT
# The check must fail on too many SLVT cells, and on one hold buffer more than its bar.
own-cells-fail: own-case-slvt-cells
	if CHECK_DB=$(OWN_CASES)/slvt_cells.odb $(call try_layout,scripts/check_cells.tcl,$(OWN_CASES)/cells.log); then \
		echo "the cell check passed an SLVT share over the bar"; exit 1; fi
	grep '^FAIL SLVT share' $(OWN_CASES)/cells.log
	CHECK_DB=$(OWN_DB) $(call lay_out,scripts/check_cells.tcl,$(OWN_CASES)/hold_count.log)
	count=$$(sed -nE 's/^hold buffers: ([0-9]+) hold buffers.*/\1/p' $(OWN_CASES)/hold_count.log); \
		test -n "$$count" -a "$$count" -gt 0 || { echo "no hold buffers counted"; exit 1; }; \
		if CHECK_DB=$(OWN_DB) CHECK_HOLD_BUFFER_LIMIT=$$((count - 1)) $(call try_layout,scripts/check_cells.tcl,$(OWN_CASES)/hold_bar.log); then \
			echo "the cell check passed $$count hold buffers against a bar of $$((count - 1))"; exit 1; fi
	grep '^FAIL hold buffers' $(OWN_CASES)/hold_bar.log

# eg_valid driven unknown
own-reset-x-fail: $(OWN_DIR)/cell_wrappers.v own-case-unknown-valid
	if $(call own_simulation,reset_x_tb,$(OWN_CASES)/unknown_valid.v,,$(OWN_CASES)/reset_x.log,reset); then \
		echo "the reset check passed an unknown eg_valid"; exit 1; fi
	grep '^FAIL eg_valid unknown' $(OWN_CASES)/reset_x.log

# the first scan input of the netlist tied low
own-scan-shift-fail: $(OWN_DIR)/cell_wrappers.v $(OWN_DIR)/chain_lengths.txt own-case-cut-scan
	if $(call own_simulation,scan_shift_tb,$(OWN_CASES)/cut_scan.v,+chain_lengths=$(OWN_DIR)/chain_lengths.txt,$(OWN_CASES)/scan_shift.log,scan shift); then \
		echo "the scan shift passed a cut chain"; exit 1; fi
	grep '^FAIL chain' $(OWN_CASES)/scan_shift.log
