BUILD ?= ../build/models
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
RUMURFLAGS = --threads $(THREADS) --deadlock-detection off --pack-state off --quiet

MODELS = messages tracker_pipeline lane_pairing

# each variant clears one constant of its model and must fail with its own message
RACES = scrubber_compare scrubber_skips_open further_page_reserve long_frame_pairing
scrubber_compare_model = tracker_pipeline
scrubber_compare_error = lookup hit a freed context
scrubber_skips_open_model = tracker_pipeline
scrubber_skips_open_error = scrubber timed out on stale context data
further_page_reserve_model = messages
further_page_reserve_error = reserve-limited fragment keeps the reserve
long_frame_pairing_model = lane_pairing
long_frame_pairing_error = mixed-frame word delivered

.PHONY: all check races clean $(MODELS) $(RACES)

all: check races

check: $(MODELS)

$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@( time -p $(BUILD)/$@ ) > $(BUILD)/$@.log 2>&1 || { tail -n 40 $(BUILD)/$@.log; exit 1; }
	@grep -q 'No error found' $(BUILD)/$@.log || { tail -n 40 $(BUILD)/$@.log; exit 1; }
	@grep -E 'states, .* rules fired|^real' $(BUILD)/$@.log

$(BUILD)/%: %.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $@ $(BUILD)/$*.c -lpthread

races: $(RACES)

$(RACES): $(MODELS:=.m) | $(BUILD)
	@echo "model without $@"
	@sed 's/^  $@: true;/  $@: false;/' $($@_model).m > $(BUILD)/race_$@.m
	@$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/race_$@.c $(BUILD)/race_$@.m
	@$(CC) $(CFLAGS) -o $(BUILD)/race_$@ $(BUILD)/race_$@.c -lpthread
	@if $(BUILD)/race_$@ > $(BUILD)/race_$@.log 2>&1; then \
	  echo "model without $@ found no error"; exit 1; fi
	@grep -q '$($@_error)' $(BUILD)/race_$@.log || { tail -n 40 $(BUILD)/race_$@.log; exit 1; }
	@echo "found: $($@_error)"

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
