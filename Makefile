# ============================================================================
# Makefile : build, test and release targets
# ============================================================================
# The test command of the README is `make ci`. Every stage that builds a
# design result keeps its own content stamp under build/, so a result is
# rebuilt when the content of its inputs changes.

PYTHON  := python3
VARIANT ?= x
JOBS    ?= 4
TB_JOBS ?= 12

include flow/flow.mk
include tb/tb.mk
include tests/unit/unit.mk

.PHONY: ci lint docs-check refmodel-test pins test-flow tb-ci synth pack faults model ooc \
        release release-x

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------
DOCS := doc/specification.rst doc/interface.rst doc/design_review.rst doc/pinout.rst

docs-check:
	@for document in $(DOCS); do \
	    $(PYTHON) -c "import docutils.core, sys; docutils.core.publish_doctree(open(sys.argv[1]).read(), settings_overrides={'halt_level': 2, 'report_level': 2})" $$document \
	    || { echo "docs-check: $$document does not parse" >&2; exit 1; }; \
	done
	@echo "docs-check: $(words $(DOCS)) documents parse"

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
refmodel-test:
	$(PYTHON) -m unittest discover -s refmodel/tests -t refmodel
	PYTHONPATH=refmodel $(PYTHON) -m khice.scenarios --check

# ----------------------------------------------------------------------------
# Pins and flow self-test
# ----------------------------------------------------------------------------
pins:
	tests/pins/run.sh

test-flow:
	tests/flow/run.sh

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
LINT_RTL := $(sort $(wildcard rtl/common/*.v rtl/link/*.v rtl/staging/*.v rtl/keystore/*.v \
                              rtl/mgmt/*.v rtl/sched/*.v rtl/sweep/*.v rtl/top/*.v rtl/cipher_xts/*.v))

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -DVARIANT_X --top-module khardung_top flow/lint.vlt \
	    tb/primitives/*.v $(LINT_RTL)
	@echo "lint: clean"

# ----------------------------------------------------------------------------
# Top-level testbench cases
# ----------------------------------------------------------------------------
tb-ci: $(TB_OUT)/verilator_$(VARIANT)/tb_top
	$(PYTHON) scripts/run_cases.py --binary $< --variant $(VARIANT) --jobs $(TB_JOBS) --timeout 600 \
	    --cases tests/ci_cases.txt --misses tests/known_misses.txt --out $(TB_OUT)/ci_$(VARIANT) \
	    +timeout_ns=5000000

# ----------------------------------------------------------------------------
# Synthesis and packing of the full design
# ----------------------------------------------------------------------------
synth:
	$(MAKE) VARIANT=$(VARIANT) flow-stitch

pack:
	$(MAKE) -j$(JOBS) VARIANT=$(VARIANT) flow-pack-only

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
faults:
	$(PYTHON) scripts/planted_faults.py run

# ----------------------------------------------------------------------------
# Everything CI runs
# ----------------------------------------------------------------------------
ci: docs-check refmodel-test pins test-flow lint unit link-unit tb-ci pack faults
	@echo "ci: all checks passed"

# ----------------------------------------------------------------------------
# Outside CI
# ----------------------------------------------------------------------------
model:
	bash models/murphi/run.sh

ooc:
	$(MAKE) -j$(JOBS) VARIANT=$(VARIANT) flow-ooc

release-x:
	$(MAKE) -j$(JOBS) VARIANT=x SEEDS="1 2 3 4" flow-seeds flow-bit

release: release-x
