# =============================================================================
# doc.mk : small layout pictures for the documents
# =============================================================================

# The pictures in doc/img are generated from each level's layout picture
.PHONY: doc-pictures
doc-pictures: doc/img/nmc_bank.png doc/img/nmc_top.png

doc/img/nmc_bank.png: $(BUILD)/nmc_bank/place.png
	convert $< -resize 260x $@

doc/img/nmc_top.png: $(BUILD)/nmc_top/final.png
	convert $< -resize 520x $@
