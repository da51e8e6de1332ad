# PICTURES
# Each level drawn from its final DEF for the documents: SRAMs, bank
# channels, signal pins and the cells' density, and at the top each
# partition's own layout in its placed outline. LAYOUTS can name another
# build, which is then only read.
LAYOUTS ?= $(BUILD)
PICTURES_DIR ?= $(BUILD)/pictures
PICTURE_LEFS = $(SC_LEF) $(MACRO_LEFS)
PICTURES := $(PICTURES_DIR)/tiu_lane_pair_final.png $(PICTURES_DIR)/atacamite_tiu_final.png
GRADE_PICTURES := $(PICTURES_DIR)/tiu_lane_pair_1g2_final.png $(PICTURES_DIR)/atacamite_tiu_1g2_final.png

.PHONY: pictures pictures-doc pictures-grade
pictures: $(PICTURES) $(GRADE_PICTURES)
pictures-grade: $(GRADE_PICTURES)

$(PICTURES_DIR)/tiu_lane_pair_final.png: $(LAYOUTS)/tiu_lane_pair/final.def flow/scripts/picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/scripts/picture.py --def $< --lef $(PICTURE_LEFS) --bar 20 --out $@

$(PICTURES_DIR)/atacamite_tiu_final.png: $(LAYOUTS)/atacamite_tiu/final.def $(LAYOUTS)/tiu_lane_pair/final.def \
    flow/scripts/picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/scripts/picture.py --def $< --block tiu_lane_pair $(LAYOUTS)/tiu_lane_pair/final.def \
	  --lef $(PICTURE_LEFS) --bar 50 --out $@

# SPEED GRADE
$(PICTURES_DIR)/tiu_lane_pair_1g2_final.png: $(LAYOUTS)/tiu_lane_pair_1g2/final.def flow/scripts/picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/scripts/picture.py --def $< --lef $(PICTURE_LEFS) --bar 20 --out $@

$(PICTURES_DIR)/atacamite_tiu_1g2_final.png: $(LAYOUTS)/atacamite_tiu_1g2/final.def $(LAYOUTS)/tiu_lane_pair_1g2/final.def \
    flow/scripts/picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/scripts/picture.py --def $< --block tiu_lane_pair $(LAYOUTS)/tiu_lane_pair_1g2/final.def \
	  --lef $(PICTURE_LEFS) --bar 50 --out $@

# The pictures in doc/images are committed with this script as their source.
pictures-doc: pictures
	cp $(PICTURES) $(GRADE_PICTURES) doc/images/
