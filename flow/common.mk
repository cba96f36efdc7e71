# Content stamps and kit paths

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Write a stamp whose date moves only when the content of its inputs changes.
# $(1) stamp name, $(2) files, $(3) settings text
define content_stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp $(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# SRAM view for power and IR, without the kit's placeholder clock energy
SRAM_POWER_LIB := $(BUILD)/views/fakeregfile_128x64_power.lib

.PHONY: sram-power-view
sram-power-view: $(SRAM_POWER_LIB)

$(SRAM_POWER_LIB): $(SRAM_LIB) scripts/sram_power_view.py
	@mkdir -p $(@D)
	@python3 scripts/sram_power_view.py $(SRAM_LIB) $@ --clock-pins rclk wclk
