# =============================================================================
# doc.mk : small layout pictures for the documents
# =============================================================================

# The pictures in doc/img are generated from each level's layout picture
DOC_PICTURE_WIDTH := 260

.PHONY: doc-pictures
doc-pictures: doc/img/nmc_bank.png

doc/img/%.png: $(BUILD)/%/place.png
	convert $< -resize $(DOC_PICTURE_WIDTH)x $@
