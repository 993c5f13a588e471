# 1.2 GHz speed grade of release 1.1
# The grade runs release 1.1's patched sources with core_clk at 833 ps and every other target of
# the specification unchanged. Its design description and functional constraints are made here from
# release 1.1's, so that neither is kept as a copy.
GRADE1200 := $(BUILD)/1200
GRADE1200_PERIOD_NS := 0.833
GRADE1200_PERIOD_PS := 833

.PHONY: grade1200-source grade1200-trial grade1200-trial-paths grade1200-check-bumps

# design description and constraints
# Only the core clock's period and target change, and the functional constraints name the new period.
$(eval $(call stamp,1200/source,$(ECO1_SOURCE)/design.json constraints/func.sdc grade1200/grade1200.mk,PERIOD=$(GRADE1200_PERIOD_NS)))
$(GRADE1200)/design.json: $(GRADE1200)/source/inputs.sha $(ECO1_SOURCE)/design.json
	mkdir -p $(GRADE1200)/constraints
	sed -e 's/^create_clock -name core_clk -period 1000 /create_clock -name core_clk -period $(GRADE1200_PERIOD_PS) /' \
		constraints/func.sdc > $(GRADE1200)/constraints/func.sdc
	grep -q '^create_clock -name core_clk -period $(GRADE1200_PERIOD_PS) ' $(GRADE1200)/constraints/func.sdc
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]; \
		assert len(core) == 1; \
		core[0].update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])); \
		design["flow"]["sdc"] = [sys.argv[3]]; \
		json.dump(design, open(sys.argv[4], "w"), indent=2)' \
		$(ECO1_SOURCE)/design.json $(GRADE1200_PERIOD_NS) $(GRADE1200)/constraints/func.sdc $@
	grep -A2 '"core_clk"' $@
grade1200-source: $(GRADE1200)/design.json

# trial synthesis, placement and clock tree with repair of the grade, with the release's scripts
# The trial folder links the project's scripts and the patched RTL, and holds the grade's functional
# constraints under the name that the scripts read, so that the release's flow runs unchanged at 833 ps.
# The constraints are copies, not links, because synthesis reads no SDC from outside its folder.
GRADE1200_TRIAL := $(GRADE1200)/trial
GRADE1200_LINKS := Makefile tools flow scripts eco grade1200 sim tests signoff models design.json
grade1200-trial: $(GRADE1200)/design.json
	mkdir -p $(GRADE1200_TRIAL)/constraints
	for entry in $(GRADE1200_LINKS); do ln -sfn $(CURDIR)/$$entry $(GRADE1200_TRIAL)/$$entry; done
	ln -sfn $(abspath $(ECO1_SOURCE))/rtl $(GRADE1200_TRIAL)/rtl
	cp constraints/crossings.sdc constraints/scan.sdc $(GRADE1200)/constraints/func.sdc $(GRADE1200_TRIAL)/constraints/
	$(MAKE) -C $(GRADE1200_TRIAL) --no-print-directory BUILD=build cts grade1200-trial-paths

# worst paths of the trial by budget group, setup at the slow corner and hold at the fast one, each
# corner in a session of its own; run inside the trial folder
grade1200-trial-paths: $(BUILD)/cts/$(TOP).odb
	for corner in slow fast; do \
		TRIAL_CORNER=$$corner $(call lay_out,grade1200/trial_paths.tcl,$(BUILD)/cts/paths_$$corner.log); \
		grep -E '^(worst|core_clk)' $(BUILD)/cts/paths_$$corner.log; \
	done

# The grade keeps the release's floorplan, so its sign-off supply sources are the release's bumps.
grade1200-check-bumps: $(BUILD)/floorplan/$(TOP).odb
	awk '/^sources\.VDD/ {found = 1} found' signoff/$(TOP)_1200.toml | diff -q - $(BUILD)/floorplan/bump_sources.toml > /dev/null \
		|| { echo "the bump sources in signoff/$(TOP)_1200.toml differ from $(BUILD)/floorplan/bump_sources.toml"; exit 1; }
	echo "the bump sources in signoff/$(TOP)_1200.toml match the floorplan"
