# Build folder, and checksum stamps of the sources.
BUILD ?= build

# SOURCE STAMPS
# Rules take a checksum of each source as a prerequisite, never the source itself, so
# a checkout that only moves dates redoes nothing. Built files depend on each other directly.
STAMP_DIR = $(BUILD)/stamps
stamps = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

# $(call refresh,COMMAND,FILE) writes the output of COMMAND to FILE only where it differs.
# It runs while make expands a recipe line marked +, so make -n and make -q also bring
# the file up to date, print nothing for it and then answer for the real build.
refresh = $(if $(shell mkdir -p $(dir $(2)) && new=$$($(1)) && { echo "$$new" | cmp -s - $(2) || echo "$$new" > $(2); } \
  && echo done),,$(error $(2) could not be brought up to date))

$(STAMP_DIR)/%.md5: FORCE
	+$(call refresh,md5sum < $*,$@)

FORCE:

.PHONY: FORCE
