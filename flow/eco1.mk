# ECO 1: NOT EXISTS ANTI-JOIN
# The frozen RTL, bench and model stay as release 1.2 has them. The ECO's changes are patches that are applied to a
# copy under build/eco1/src, and the copy's design file names the copy's files.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_CONFIG := signoff/mandola_eco1.toml

.PHONY: eco1-sources eco1-ci-signoff

eco1-sources: $(ECO1)/design.json

$(ECO1)/design.json: $(ECO1_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/cases/*) flow/eco/sources.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	$(PYTHON) flow/eco/sources.py $(ECO1_SRC) > $@.new
	mv $@.new $@

eco1-ci-signoff: $(ECO1)/design.json
	signoff run $(ECO1_CONFIG) --only design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci_eco1
