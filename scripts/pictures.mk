# ROUTED PICTURES
# Both levels drawn from the GDS that their last whole sign-off run read, with
# the partitions' own layout in the top and the black-box macros outlined from
# their LEF. The GDS is not rebuilt here: a GDS that the run did not read fails.
picture_levels := vla_partition vla_top
picture_blocks_vla_top := --block vla_partition

$(foreach level,$(picture_levels),$(BUILD)/pictures/$(level)_routed.png): $(BUILD)/pictures/%_routed.png: \
		scripts/layout_picture.py FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/layout_picture.py --gds $(BUILD)/$*/$*.gds --cell $* \
		--lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --def $(BUILD)/$*/final.def $(picture_blocks_$*) \
		--report $(BUILD)/signoff/$*$(CONFIG)/report.json --out $@

# A palette of 64 colours keeps the committed copies small. The date chunks
# are left out, so an unchanged layout gives an unchanged file.
doc/images/%_routed.png: $(BUILD)/pictures/%_routed.png
	convert $< +dither -colors 64 -define png:exclude-chunks=date,time $@

pictures: $(foreach level,$(picture_levels),doc/images/$(level)_routed.png)

.PHONY: pictures
