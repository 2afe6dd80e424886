# Patched copy of the RTL and the bench for a functional ECO. The patches in
# eco/NAME/ apply to copies of rtl/ and tb/ in build/NAME, which the grades'
# design descriptions name. Two grades built side by side take turns on the
# copy.

ECO_SOURCE_NAME  := parity_ways
ECO_SOURCE_DIR   := build/$(ECO_SOURCE_NAME)
ECO_SOURCE_STAMP := $(ECO_SOURCE_DIR)/source.stamp
ECO_SOURCE_PATCHES := $(wildcard eco/$(ECO_SOURCE_NAME)/rtl.patch eco/$(ECO_SOURCE_NAME)/tb.patch)
ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.py tb/sram/*)) $(ECO_SOURCE_PATCHES)

.PHONY: eco-source

eco-source: $(ECO_SOURCE_STAMP)

$(ECO_SOURCE_STAMP): $(call content,$(ECO_SOURCE_INPUTS))
	@mkdir -p build
	flock build/.$(ECO_SOURCE_NAME).lock bash -c 'set -e; \
	  rm -rf $(ECO_SOURCE_DIR).part; mkdir -p $(ECO_SOURCE_DIR).part; \
	  cp -r rtl tb $(ECO_SOURCE_DIR).part/; \
	  for patch in $(ECO_SOURCE_PATCHES); do \
	    patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SOURCE_DIR).part < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	  done; \
	  rm -rf $(ECO_SOURCE_DIR); mv $(ECO_SOURCE_DIR).part $(ECO_SOURCE_DIR); \
	  md5sum $(ECO_SOURCE_INPUTS) > $@'

# Files of the copy come with its stamp
$(ECO_SOURCE_DIR)/%: $(ECO_SOURCE_STAMP)
	@test -e $@
