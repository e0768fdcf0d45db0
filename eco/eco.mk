ECO_SRC     := build/eco/src
ECO_DESIGN  := build/eco/design.json
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))

.PHONY: eco-src

# patched copy of the working tree, uncommitted edits included
eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: eco/ holds no patch, so there is no ECO to build"; exit 1; }
	rm -rf $(ECO_SRC) $(ECO_DESIGN)
	mkdir -p $(ECO_SRC)
	set -o pipefail; git ls-files -z -- . ':!:eco' ':!:build' \
		| while IFS= read -r -d '' file; do if [ -e "$$file" ]; then printf '%s\0' "$$file"; fi; done \
		| tar --null -T - -cf - | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
		echo "eco-src: $$patch"; \
		patch --fuzz=0 -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py $(ECO_SRC) > $(ECO_DESIGN).tmp
	mv $(ECO_DESIGN).tmp $(ECO_DESIGN)
