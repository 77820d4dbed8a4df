# Patched copy of the testbench

# The top-level bench and its cases are kept as issued, and the bench of this release is a patch on them. The patch
# applies to a fresh copy, and the copy's design.json names the copied bench with the RTL of rtl/. The copy is made
# again whenever the patch or a copied file changes.
BENCH_DIR := $(BUILD)/bench
BENCH_SRC := $(BENCH_DIR)/src
BENCH_PATCH := tb/rfc_tb.patch
BENCH_COPIED := design.json $(wildcard tb/*.sv model/*.py tests/*.py tests/cases/*.hex)

.PHONY: bench-sources
bench-sources: $(BENCH_DIR)/sources.done

$(BENCH_DIR)/sources.done: $(call stamped,$(BENCH_PATCH) $(BENCH_COPIED) scripts/bench_design_json.py)
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r --parents $(BENCH_COPIED) $(BENCH_SRC)/
	patch -s -p1 -d $(BENCH_SRC) < $(BENCH_PATCH)
	python3 scripts/bench_design_json.py $(BENCH_SRC)/design.json $(BENCH_SRC) > $(BENCH_DIR)/design.json
	touch $@
