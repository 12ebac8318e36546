# Layout pictures of both levels in runs/pictures, for inclusion in the
# Makefile. They are drawn from the databases that are there, which this
# target never builds.

PICTURES_STAGE ?= final
PICTURES_DATA ?= build/pictures
PICTURES_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call picture_data,BLOCK): cells, ports and nets of the block's database
picture_data = test -f build/flow/$(1)/$(PICTURES_STAGE).odb \
	  || { echo "pictures: no build/flow/$(1)/$(PICTURES_STAGE).odb"; exit 1; }; \
	mkdir -p $(PICTURES_DATA) && DB=build/flow/$(1)/$(PICTURES_STAGE).odb OUT=$(PICTURES_DATA)/$(1).tsv \
	  openroad -no_init -no_splash -threads 2 -exit scripts/picture_data.tcl

# $(call picture,KIND,BLOCK,PNG,OPTIONS)
picture = $(PICTURES_PYTHON) scripts/pictures.py $(1) --block $(2) --data $(PICTURES_DATA)/$(2).tsv \
	--database build/flow/$(2)/$(PICTURES_STAGE).odb --png runs/pictures/$(3) $(4)

.PHONY: pictures
pictures:
	$(call picture_data,prach_top)
	$(call picture_data,prach_lane)
	$(call picture,units,prach_top,prach_top_units.png)
	$(call picture,clock,prach_top,prach_top_clock.png)
	$(call picture,units,prach_lane,prach_lane_units.png,--width 800 --legend 0.8)
