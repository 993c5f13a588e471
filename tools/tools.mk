SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

SYNTHESIS_THREADS := 8
LAYOUT_THREADS := 8
EQUIVALENCE_THREADS := 8
EQUIVALENCE_WALL_S := 1800
EQUIVALENCE_FILES := tools/eqcheck_rtl.job tools/eqcheck_layout.job tools/eqcheck_eco_layout.job tools/eqcheck_netlist.tcl tools/tools.mk

# synthesis: $(call synthesize,OUT_DIR,LOG)
# gatesyn only warns of an SDC line that it cannot run (SDC-002), which would leave paths unconstrained,
# so such a warning stops the build.
synthesize = SYNTH_OUT=$1 SYNTH_THREADS=$(SYNTHESIS_THREADS) $(SYNTHESIS) tools/synth.tcl > $2 2>&1 \
	|| { tail -30 $2; exit 1; }; \
	if grep 'SDC-002' $2; then exit 1; fi

# layout: $(call lay_out,SCRIPT,LOG), which stops make on a failure, and $(call try_layout,SCRIPT,LOG)
try_layout = $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit $1 > $2 2>&1
lay_out = $(call try_layout,$1,$2) || { grep -v 'has no liberty cell' $2 | tail -30; exit 1; }

# equivalence: $(call check_equivalence,RUN_DIR,SYNTHESIS_NETLIST,LAYOUT_DB)
# The placed netlist is proved in two steps, the synthesised netlist against the RTL with the stages of
# synthesis as hints, then the placed netlist against the synthesised one register by register; the
# direct proof found no relation within its budget. The checker refuses linked paths and inputs in its
# own folder, so it runs in the real build folder with its inputs one level down.
equivalence_job = sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' \
	-e 's|@WALL@|$(EQUIVALENCE_WALL_S)|' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' $1 > $2
netlist_copy = TOP=$(TOP) NETLIST_SOURCE=$1 NETLIST_OUT=$2 $(LAYOUT) -threads $(LAYOUT_THREADS) -no_splash -exit \
	tools/eqcheck_netlist.tcl > $2.log 2>&1 || { tail -30 $2.log; exit 1; }
check_equivalence = $(call check_equivalence_of,$1,$(BUILD)/synth,$3,$(RTL_FILES),tools/eqcheck_layout.job)

# $(call check_equivalence_of,RUN_DIR,SYNTHESIS_DIR,LAYOUT_DB,RTL_FILES,LAYOUT_JOB), for a netlist whose
# synthesis left its netlist and stages in SYNTHESIS_DIR
# The ECO's layout keeps registers that its patched RTL no longer reads, which have no partner in the
# patched synthesis, so its layout job (eqcheck_eco_layout.job) compares in mode replace, with free
# registers: every power-up state of the layout acts as some state of the synthesised netlist.
define check_equivalence_of
rm -rf $1 && mkdir -p $1/inputs
$(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -G FIFO_DEPTH=$(FIFO_DEPTH) \
	$(if $(SCAN_CHAINS),-G SCAN_CHAINS=$(SCAN_CHAINS)) --remove-port scan_out --threads $(EQUIVALENCE_THREADS) \
	-o $1/inputs/reference.v $4 > $1/reference.log 2>&1 || { tail -30 $1/reference.log; exit 1; }
cp -r $2/stages $1/inputs/stages
$(call netlist_copy,$2/$(TOP).v,$1/inputs/synthesis.v)
$(call netlist_copy,$3,$1/inputs/layout.v)
$(call equivalence_job,tools/eqcheck_rtl.job,$1/rtl.yaml)
$(call equivalence_job,$5,$1/layout.yaml)
cd $1 && $(EQUIVALENCE) --config rtl.yaml > rtl.log 2>&1 || { tail -20 rtl.log; exit 1; }
cd $1 && $(EQUIVALENCE) --config layout.yaml > layout.log 2>&1 || { tail -20 layout.log; exit 1; }
grep -h 'Verdict' $1/rtl.log $1/layout.log
endef
space := $(empty) $(empty)
comma := ,

# simulation: $(call simulate,TOP,SOURCES AND OPTIONS,LOG), four-state, cell timing blocks off
SIMULATION_THREADS := 2
simulate = $(SIMULATOR) sim --threads $(SIMULATION_THREADS) -nospecify --top $1 $2 > $3 2>&1
