# SOURCE OF RELEASE 1.1
# Release 1.1 is the frozen RTL, bench and model with the patches of eco/ applied to a copy.
ECO_SOURCE = build/eco/src
ECO_FROZEN := $(shell find rtl tb model -type f ! -name '*.pyc' | LC_ALL=C sort)
ECO_PATCHES = $(foreach part,rtl model tb,$(wildcard eco/$(part).patch))
INPUTS_eco_source = $(ECO_FROZEN) $(ECO_PATCHES) mk/eco_source.mk

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/patches

# The copy is patched in a folder of its own and renamed into place only once every patch has
# applied, so that no half-patched copy stands at the path that the release 1.1 design reads. A
# patch that fails also removes the previous copy, which no longer matches the patches.
$(ECO_SOURCE)/patches: $(STAMPS)/afu_eco_source.sum
	@test -n "$(ECO_FROZEN)" || { echo "eco-source: no frozen sources"; exit 1; }
	mkdir -p $(dir $(ECO_SOURCE))
	@staging=$$(mktemp -d $(ECO_SOURCE).new.XXXXXX) || exit 1; \
	trap 'rm -rf "$$staging" $(ECO_SOURCE).old' EXIT; \
	cp --parents $(ECO_FROZEN) "$$staging" || exit 1; \
	: > "$$staging/patches"; \
	for patch in $(ECO_PATCHES); do \
	  echo "eco-source: patch -p1 < $$patch"; \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	         -d "$$staging" -i $(CURDIR)/$$patch; then \
	    echo "eco-source: $$patch does not apply"; rm -rf $(ECO_SOURCE); exit 1; \
	  fi; \
	  echo "$$patch" >> "$$staging/patches"; \
	done; \
	chmod 755 "$$staging"; \
	rm -rf $(ECO_SOURCE).old; \
	if [ -d $(ECO_SOURCE) ]; then mv $(ECO_SOURCE) $(ECO_SOURCE).old || exit 1; fi; \
	mv "$$staging" $(ECO_SOURCE)
