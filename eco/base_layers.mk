# ------------------------------------------------------------------
# base_layers.mk
# ECO GDS against the base GDS below metal 1
# ------------------------------------------------------------------

.PHONY: base-layers base-layers-selftest

PYTHON             ?= python3
BASE_LAYERS_BASE   ?= $(TOP_RESULTS)/6_final.gds
BASE_LAYERS_ECO    ?= $(ECO_RESULTS)/6_final.gds
BASE_LAYERS_REPORT ?= build/eco/base_layers.txt

# The ECO's GDS against the base release's, by default the top's
base-layers:
	@test -n "$(BASE_LAYERS_BASE)" -a -n "$(BASE_LAYERS_ECO)" || { echo "base-layers: set BASE_LAYERS_BASE and BASE_LAYERS_ECO"; exit 2; }
	mkdir -p $(dir $(BASE_LAYERS_REPORT))
	$(PYTHON) -B eco/base_layers.py $(BASE_LAYERS_BASE) $(BASE_LAYERS_ECO) --threads 4 --report $(BASE_LAYERS_REPORT)

# Small built layouts: a moved cell, a swapped VT, an unknown layer must fail
base-layers-selftest:
	$(PYTHON) -B eco/test_base_layers.py
