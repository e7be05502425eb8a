# ============================================================================
# eco.mk : hold-off revision, patched sources and bench
# ============================================================================

ECO_PATCH    := eco/holdoff.patch
ECO_SRC      ?= $(BUILD)/eco/src
ECO_SIM      ?= $(BUILD)/eco/sim
ECO_RTL       = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH     = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_CELLS     = $(addprefix $(ECO_SRC)/,$(CELL_MODELS))
ECO_INPUTS   := eco/eco.mk $(wildcard design.json rtl/*.sv model/*.sv tb/*.sv tb/*.f tb/cells/*.sv)

.PHONY: eco-src eco-bench eco-bench-base-fails

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# File paths under rtl/, model/ and tb/ point into the copy
define ECO_DESIGN_JSON
import json, os, sys

src = os.path.normpath(sys.argv[1])

def moved(path):
    return os.path.join(src, path) if path.split("/")[0] in ("rtl", "model", "tb") else path

design = json.load(open("design.json"))
for group in (design, design["bench"]):
    for key in ("files", "inc", "data"):
        if key in group:
            group[key] = [moved(path) for path in group[key]]
design["model"] = moved(design["model"])

with open(os.path.join(src, "design.json"), "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export ECO_DESIGN_JSON

# A hunk that needs an offset or fuzz stops the copy. The patch is then
# remade against the committed files.
$(ECO_SRC)/design.json: $(ECO_PATCH) $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch --fuzz=0 -d $(ECO_SRC) -i $(abspath $(ECO_PATCH)) \
	  > $(ECO_SRC)/patch.log || { cat $(ECO_SRC)/patch.log; rm -f $(ECO_SRC)/design.json; exit 1; }
	cat $(ECO_SRC)/patch.log
	! grep -q '^Hunk' $(ECO_SRC)/patch.log || { rm -f $(ECO_SRC)/design.json; exit 1; }
	$(PYTHON) -c "$$ECO_DESIGN_JSON" $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------

$(ECO_SIM)/lanes2/Vaec_tb: $(ECO_SRC)/design.json
	mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) -DAEC_NUM_LANES=2 -Mdir $(@D) \
	  $(SRAM_MODELS) $(ECO_CELLS) $(ECO_RTL) $(ECO_BENCH)

eco-bench: $(ECO_SIM)/lanes2/Vaec_tb
	@fail=0; for run in $(BENCH_RUNS); do \
	  args=$${run//@/ }; \
	  echo "== $$args"; \
	  $< $$args +period_ns=8 +verilator+rand+reset+2 > $(<D)/$${run//[^a-z0-9]/_}.log 2>&1; \
	  grep -v '^- ' $(<D)/$${run//[^a-z0-9]/_}.log | tail -1 | grep -qx 'BENCH PASS' || { echo "   failed"; fail=1; }; \
	done; exit $$fail

# ----------------------------------------------------------------------------
# Patched testbench on the base RTL
# ----------------------------------------------------------------------------

# The base RTL adapts a band in its held-off pass, which the doubletalk run must catch
$(ECO_SIM)/base_rtl/Vaec_tb: $(ECO_SRC)/design.json $(RTL_FILES)
	mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) -DAEC_NUM_LANES=2 -Mdir $(@D) \
	  $(SRAM_MODELS) $(CELL_MODELS) $(RTL_FILES) $(ECO_BENCH)

eco-bench-base-fails: $(ECO_SIM)/base_rtl/Vaec_tb
	$< +test=doubletalk +period_ns=8 +verilator+rand+reset+2 > $(<D)/test_doubletalk.log 2>&1 || true
	if grep -v '^- ' $(<D)/test_doubletalk.log | tail -1 | grep -qx 'BENCH PASS'; then \
	  echo "the doubletalk run passed the base RTL"; exit 1; \
	fi
	grep '^BENCH FAIL doubletalk' $(<D)/test_doubletalk.log
	grep -q 'held-off band [0-7] changed its taps' $(<D)/test_doubletalk.log
