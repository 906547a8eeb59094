# release 1.2: the patches in eco/ applied to copies of release 1.1's sources under build/eco/src
ECO_BUILD = build/eco
ES = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

$(ES)/sources.hash: FORCE
	@mkdir -p $(ES)
	@$(STAMP) $@ $(ECO_PATCHES) rtl tb model tests/cases

$(ES)/applied: $(ES)/sources.hash
	rm -rf $(ES)/rtl $(ES)/tb $(ES)/model $(ES)/tests
	mkdir -p $(ES)/tests
	cp -r rtl tb model $(ES)/
	cp -r tests/cases $(ES)/tests/
	for patch in $(ECO_PATCHES); do patch -s -d $(ES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ES)/applied

.PHONY: eco-sources
