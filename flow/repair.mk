# Reset and crossing repairs on release 1.3's function
#
# make copies ECO 1's patched trees under the build folder and applies the patches of eco/repair.

REPAIR_COPY := $(BUILD)/repair
REPAIR_DIR := eco/repair
REPAIR_RTL := $(addprefix $(REPAIR_COPY)/rtl/,$(notdir $(ENGINE_RTL)))
REPAIR_SOURCES := $(REPAIR_COPY)/sources.done

$(eval $(call content_stamp,repair_sources,$(ECO1_SOURCES) $(ECO1_RTL) $(ECO1_INCLUDES) $(wildcard $(ECO1)/tb/*.sv) $(wildcard $(ECO1)/model/*.sv) $(wildcard $(REPAIR_DIR)/*.patch),))
$(BUILD)/stamps/repair_sources.sha: $(ECO1_SOURCES)

# Copy each of ECO 1's trees and apply its repair patch, if there is one
define repair_patch
	@rm -rf $(REPAIR_COPY)/$(1) && mkdir -p $(REPAIR_COPY)/$(1)
	@cp $(ECO1)/$(1)/* $(REPAIR_COPY)/$(1)/
	@if [ -s $(REPAIR_DIR)/$(1).patch ]; then \
		patch --quiet --no-backup-if-mismatch -p1 -d $(REPAIR_COPY)/$(1) < $(REPAIR_DIR)/$(1).patch \
			|| { echo "repair: $(REPAIR_DIR)/$(1).patch does not apply"; exit 1; }; \
		echo "repair: $(1) patched by $(REPAIR_DIR)/$(1).patch"; \
	fi
endef

$(REPAIR_SOURCES): $(BUILD)/stamps/repair_sources.sha
	$(call repair_patch,rtl)
	$(call repair_patch,tb)
	$(call repair_patch,model)
	@touch $@

$(REPAIR_RTL): $(REPAIR_SOURCES)

.PHONY: repair-sources
repair-sources: $(REPAIR_SOURCES)

# Source list of the four-state check, on the repaired RTL
$(REPAIR_COPY)/xcheck.f: tools/xcheck.f $(REPAIR_SOURCES)
	@{ echo '+define+INA_COUNTER_CLEAR'; sed -e 's#^+incdir+rtl#+incdir+$(REPAIR_COPY)/rtl#' -e 's#^rtl/#$(REPAIR_COPY)/rtl/#' tools/xcheck.f; } > $@
