# Pictures of a routed top for the run records, named by release
# (runs/skarn_mle_1.0_floorplan.png). The viewer writes full colour, so each
# picture is cut to a 64-colour palette to keep it small. The top's build
# reads flow/top.mk and flow/top/, so these targets are kept apart from its
# input hash.
TOP_IMAGE_RELEASE ?= $(HANDOFF_RELEASE)
top_image_work = $(CURDIR)/build/images
top_image_name = $(CURDIR)/runs/skarn_mle_$(TOP_IMAGE_RELEASE)

.PHONY: top-image-floorplan top-image-clocks tile-image

top-image-floorplan:
	test -f $(TOP_FINAL)/6_final.odb
	mkdir -p $(top_image_work)
	rm -f $(top_image_work)/floorplan.png
	ODB=$(TOP_FINAL)/6_final.odb PNG=$(top_image_work)/floorplan.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(CURDIR)/scripts/image_floorplan.tcl
	magick -limit thread 1 $(top_image_work)/floorplan.png -colors 64 PNG8:$(top_image_name)_floorplan.png
	ls -l $(top_image_name)_floorplan.png

# The paths from the clock ports to the tile clock pins. The nets are
# widened to three pixels, and only coloured pixels of the nets' picture are
# kept, which drops the die outline that it also carries.
TOP_IMAGE_ODB ?= $(TOP_FINAL)/6_final.odb
TOP_IMAGE_CLOCKS ?= $(top_image_name)_tile_clocks.png
top-image-clocks:
	mkdir -p $(top_image_work)
	rm -f $(top_image_work)/tile_clocks.png $(top_image_work)/tile_clock_nets.png
	ODB=$(TOP_IMAGE_ODB) TILE_LIB=$(TILE_VIEWS)/skarn_tile_typical.lib \
	PNG=$(top_image_work)/tile_clocks.png NETS_PNG=$(top_image_work)/tile_clock_nets.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(CURDIR)/scripts/image_clocks.tcl
	test -s $(top_image_work)/tile_clocks.png
	test -s $(top_image_work)/tile_clock_nets.png
	magick -limit thread 1 $(top_image_work)/tile_clocks.png \
	  \( $(top_image_work)/tile_clock_nets.png -fx "abs(r-g) + abs(g-b) + abs(b-r) > 0.2 ? u : 0" -level 0%,60% -morphology Dilate Square:1 \) \
	  -compose Lighten -composite -colors 64 PNG8:$(TOP_IMAGE_CLOCKS)
	ls -l $(TOP_IMAGE_CLOCKS)

# The routed tile with its clock nets highlighted
# (runs/skarn_tile_1.2_clock.png).
TILE_IMAGE_RELEASE ?= $(TOP_IMAGE_RELEASE)
tile-image:
	test -f $(TILE_FINAL)/6_final.odb
	mkdir -p $(top_image_work)
	rm -f $(top_image_work)/tile.png
	ODB=$(TILE_FINAL)/6_final.odb PNG=$(top_image_work)/tile.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(CURDIR)/scripts/image_tile.tcl
	test -s $(top_image_work)/tile.png
	magick -limit thread 1 $(top_image_work)/tile.png -colors 16 PNG8:$(CURDIR)/runs/skarn_tile_$(TILE_IMAGE_RELEASE)_clock.png
	ls -l $(CURDIR)/runs/skarn_tile_$(TILE_IMAGE_RELEASE)_clock.png
