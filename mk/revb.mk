# revision B of the slice: the frozen RTL with the patches of eco/
REVB_DIR := build/revb

# a patch goes to the copy of the one folder that all its targets lie in (patch -p1 names)
eco_patches = $(foreach patch,$(sort $(wildcard eco/*.patch)),$(if $(call patch_folders,$(patch)),$(if $(filter-out $(1),$(call patch_folders,$(patch))),,$(patch))))
patch_folders = $(sort $(shell sed -n 's|^+++ [^/]*/\([^/]*\)/.*|\1|p' $(1)))
REVB_RTL_PATCHES := $(call eco_patches,rtl)
REVB_TB_PATCHES := $(call eco_patches,tb)

.PHONY: revb-rtl revb-tb clean-revb

revb-rtl: $(REVB_DIR)/rtl.done
revb-tb: $(REVB_DIR)/tb.done

# copies of rtl/ and tb/, made again when a source or a patch changes in content
define revb_copy
$(REVB_DIR)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(sort $$(shell find $(1) -type f)) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(REVB_DIR)/$(1).done: $(REVB_DIR)/$(1).sha256
	rm -rf $(REVB_DIR)/$(1) $$@
	cp -r $(1) $(REVB_DIR)/$(1)
	for patch in $(2); do \
	  patch -d $(REVB_DIR) -p1 --batch --forward --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	touch $$@
endef
$(eval $(call revb_copy,rtl,$(REVB_RTL_PATCHES)))
$(eval $(call revb_copy,tb,$(REVB_TB_PATCHES)))

clean-revb:
	rm -rf $(REVB_DIR)

include tools/revb.mk
