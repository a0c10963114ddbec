# ECO 1: SATURATING ABS
# Release 1.0's sources stay as they are. The patches in eco/eco1/ are applied
# in order to a copy of them, and the ECO's design files read that copy.
ECO1 := $(BUILD)/eco1
eco1_patches := $(sort $(wildcard eco/eco1/*.patch))
eco1_sources := $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/*))

# $(1) is the copy's folder and $(2) the patches for it.
define eco1_copy
@rm -rf $(1)
@mkdir -p $(1)/tests
@cp -r rtl tb model $(1)/
@cp -r tests/cases $(1)/tests/
@for patch in $(2); do \
	patch --quiet --no-backup-if-mismatch -d $(1) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
done
endef

$(ECO1)/src.stamp: FORCE
	$(call write_stamp,eco1 sources,$(eco1_sources) $(eco1_patches) eco/eco1.mk)

$(ECO1)/src.done: $(ECO1)/src.stamp
	$(call eco1_copy,$(ECO1)/src,$(eco1_patches))
	@touch $@

# Release 1.0's RTL with the ECO's model, bench and cases, on which the new
# tests must fail.
$(ECO1)/release_rtl.done: $(ECO1)/src.stamp
	$(call eco1_copy,$(ECO1)/release_rtl,$(filter-out %_rtl.patch,$(eco1_patches)))
	@touch $@

eco1-sources: $(ECO1)/src.done $(ECO1)/release_rtl.done

.PHONY: eco1-sources
