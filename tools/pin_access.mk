include flow/pin_access.mk

PIN_ACCESS_TIMEOUT ?= 2400

.PHONY: pin-access pin-access-turned pin-access-placed

# Neither run rebuilds its input. The turned one reads the synthesized
# netlist and the placed one the placed database, as they stand.
pin_access_input_turned = $(NETLIST)
pin_access_input_placed = $(BUILD_DIR)/5_place.odb

pin-access: pin-access-turned pin-access-placed

pin-access-turned pin-access-placed: pin-access-%:
	@test -f $(pin_access_input_$*) || { echo "$(pin_access_input_$*) is missing"; exit 1; }
	@mkdir -p $(PIN_ACCESS_DIR)
	@echo "[pin access] $*"
	@PIN_ACCESS_LAYOUT=$* timeout $(PIN_ACCESS_TIMEOUT) $(LAYPNR) -exit -no_splash -no_init -threads $(THREADS) \
	  -log $(PIN_ACCESS_DIR)/$*.log flow/pin_access.tcl > $(PIN_ACCESS_DIR)/$*.out 2>&1 \
	  || { tail -40 $(PIN_ACCESS_DIR)/$*.out; exit 1; }
	@cat $(PIN_ACCESS_DIR)/$*.pin_access.rpt
