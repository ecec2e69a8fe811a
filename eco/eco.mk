# release 1.2, a change of function made on a copy of the frozen sources
ECO_SOURCE := build/eco/src
ECO_PATCH := eco/release_1_2.patch
ECO_CONFIG ?= signoff/$(TOP)_eco.toml
ECO_FUNCTION_OUT ?= build/signoff/$(TOP)_eco_function

.PHONY: eco-source eco-function

# sign-off reads the paths in design.json from the project root, so the copy's design.json names the copy's
# files from there, and every bench run reads the copy's cases
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -R rtl tb model design.json $(ECO_SOURCE)/
	cp -R tests/cases $(ECO_SOURCE)/tests/
	patch -d $(ECO_SOURCE) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$(ECO_PATCH)
	sed -i -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO_SOURCE)/tb/|' -e 's|"model/|"$(ECO_SOURCE)/model/|' \
		-e 's|"tests/cases"|"$(ECO_SOURCE)/tests/cases"|' -e 's|"\(+test=[^"]*\)"|"\1 +cases=$(ECO_SOURCE)/tests/cases"|' \
		$(ECO_SOURCE)/design.json
	cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py >cases.log
	@if diff -rq -x slot_loss tests/cases $(ECO_SOURCE)/tests/cases; then \
		echo "eco-source: the release 1.1 cases are unchanged"; \
	else \
		echo "eco-source: the patched model changed the release 1.1 cases listed above"; \
	fi

eco-function: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO_FUNCTION_OUT)
