# SPARE PICTURES
# One picture a level of where its spare cells sit, drawn from the final DEF
# and the spare stage's list. Spares that a metal-only change used are green.

spare_picture_dir_zfp_lane_eco   = $(ECO_DIR)
spare_picture_dir_zfp_coord_eco  = $(COORD_ECO_DIR)
spare_picture_dir_zfp_top_eco    = $(ECO_TOP_DIR)
spare_picture_dir_zfp_coord_meco = $(BUILD)/zfp_coord_meco
spare_picture_width_zfp_top_eco  = 1000

.PHONY: spare-pictures

spare-pictures: $(foreach level,$(SPARE_LEVELS) zfp_coord_meco,$(BUILD)/spares/$(level).png)

# The pictures hash the level's files rather than depend on them. A plain
# dependency would let a picture start the layout stages behind the DEF.
define spare_picture_rule
$(BUILD)/spares/$(1).png.sha: FORCE
	$$(call content_stamp,$(2)/final.def $(2)/reports/spares.txt scripts/spare_picture.py scripts/spare_report.py,$(3))

$(BUILD)/spares/$(1).png: $(BUILD)/spares/$(1).png.sha
	python3 scripts/spare_picture.py --dir $(2) -o $$@ $(if $(3),--width $(3))
endef

$(foreach level,$(SPARE_LEVELS) zfp_coord_meco,$(eval $(call spare_picture_rule,$(level),$(spare_picture_dir_$(level)),$(spare_picture_width_$(level)))))
