# BACK END
# $(1) is the stage, $(2) its script, $(3) its time-out in seconds.
define run_backend
	@mkdir -p $(BUILD_DIR)/logs
	@echo "[flow] $(1)"
	@timeout $(3) $(LAYPNR) -exit -no_splash -no_init -threads $(THREADS) \
	  -log $(BUILD_DIR)/logs/$(1).log $(2) > $(BUILD_DIR)/logs/$(1).out 2>&1 \
	  || { tail -40 $(BUILD_DIR)/logs/$(1).out; exit 1; }
endef

# VIEWS
# $(1) is the corner, $(2) its libraries. One session a corner.
define run_view
	@mkdir -p $(BUILD_DIR)/logs $(VIEW_DIR)
	@echo "[flow] views $(1)"
	@VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" timeout $(VIEW_TIMEOUT) $(LAYPNR) -exit -no_splash -no_init \
	  -threads $(THREADS) -log $(BUILD_DIR)/logs/views_$(1).log flow/views.tcl \
	  > $(BUILD_DIR)/logs/views_$(1).out 2>&1 \
	  || { tail -40 $(BUILD_DIR)/logs/views_$(1).out; exit 1; }
endef

# $(1) is the build folder, $(2) the stage, $(3) its script, $(4) its time-out
# in seconds.
define run_backend_in
	@mkdir -p $(1)/logs
	@echo "[flow] $(2) in $(1)"
	@BUILD_DIR=$(1) timeout $(4) $(LAYPNR) -exit -no_splash -no_init -threads $(THREADS) \
	  -log $(1)/logs/$(2).log $(3) > $(1)/logs/$(2).out 2>&1 \
	  || { tail -40 $(1)/logs/$(2).out; exit 1; }
endef
