# Content stamps for the inputs of make's rules

# A rule names $(call content,FILES) in place of FILES. The stamp of each
# file holds its MD5 sum and is rewritten only when the sum changes, so its
# date follows the content, and a fresh checkout over a restored build
# folder redoes nothing.
CONTENT_DIR := build/content

content = $(patsubst %,$(CONTENT_DIR)/%.md5,$(1))

.PHONY: content-force

# Keep stamps that make reaches through a pattern rule
.PRECIOUS: $(CONTENT_DIR)/%.md5

# Every file is hashed on every run. The part file is named by the shell's
# process, since two grades can be built side by side.
$(CONTENT_DIR)/%.md5: % content-force
	@mkdir -p $(@D)
	@sum=$$(md5sum $<) || exit 1; sum=$${sum%% *}; \
	  if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then \
	    if [ -e $@ ]; then echo "content: $< changed"; fi; \
	    echo $$sum > $@.$$$$.part && mv -f $@.$$$$.part $@; \
	  fi
