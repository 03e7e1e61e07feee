# Release 1.2: a metal-only change on the base layers of release 1.1

ECO_BUILD   := build/voqs_top_1_2
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/1_2/*.patch))
ECO_TREES   := rtl tb tests constraints
ECO_FILES   := $(sort $(shell find $(ECO_TREES) -type f))

# Sources of 1.2: copies of the trees with the patches applied
# The release's own files are never edited, so 1.1 still builds from them.
$(ECO_BUILD)/stamps/source.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_FILES) --

$(ECO_SOURCE)/patched: $(ECO_BUILD)/stamps/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_TREES) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/patched

ifeq ($(LEVEL)-$(RELEASE),voqs_top-1.2)
SOURCE_READY := $(ECO_SOURCE)/patched
endif
