# ============================================================================
# Makefile : build, test and release targets
# ============================================================================
# The test command of the README is `make ci`. Every stage that builds a
# design result keeps its own content stamp under build/, so a result is
# rebuilt when the content of its inputs changes.

PYTHON  := python3
VARIANT ?= x
JOBS    ?= 4
TB_JOBS ?= $(shell nproc 2>/dev/null || echo 4)

# Case runs start warm: the SRAM model holds a cleared lock table and the
# client skips its 1.75 ms clear after the power-up reset (tb/README.rst).
# A list line with +cold_start runs that case from the power-up state.
CASE_START ?= +warm_start

include flow/flow.mk
include tb/tb.mk
include tests/unit/unit.mk
include tests/release.mk
include tests/formal/formal.mk
include tests/unit/cipher_gcm_smoke/smoke.mk

.PHONY: ci lint docs-check refmodel-test pins test-flow tb-ci tb-ci-g tb-fault-cases synth pack faults model ooc \
        gcm-maps release release-flow release-checks four-state rates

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
	tests/flow/io_budget.sh

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
LINT_SHELL := $(sort $(wildcard rtl/common/*.v rtl/link/*.v rtl/staging/*.v rtl/keystore/*.v \
                                rtl/mgmt/*.v rtl/sched/*.v rtl/sweep/*.v rtl/top/*.v))
LINT_FLAGS := --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module khardung_top flow/lint.vlt

lint:
	verilator $(LINT_FLAGS) -DVARIANT_X tb/primitives/*.v $(LINT_SHELL) $(sort $(wildcard rtl/cipher_xts/*.v))
	verilator $(LINT_FLAGS) -DVARIANT_G tb/primitives/*.v $(LINT_SHELL) $(sort $(wildcard rtl/cipher_gcm/*.v))
	@echo "lint: clean in both variants"

# ----------------------------------------------------------------------------
# Top-level testbench cases
# ----------------------------------------------------------------------------
tb-ci: $(TB_OUT)/verilator_$(VARIANT)/tb_top
	$(PYTHON) scripts/run_cases.py --binary $< --variant $(VARIANT) --jobs $(TB_JOBS) --timeout 1200 \
	    --cases tests/ci_cases.txt --misses tests/known_misses.txt --out $(TB_OUT)/ci_$(VARIANT) \
	    +timeout_ns=9000000 $(CASE_START)

# Variant G has its own testbench build, made by a second make run. One
# target makes it before every target that shares it, because two sub-makes
# building one folder at once corrupt each other's objects.
.PHONY: tb-build-x tb-build-g

tb-build-x tb-build-g:
	$(MAKE) VARIANT=$(subst tb-build-,,$@) tb-verilator

tb-ci-g: tb-build-g
	$(PYTHON) scripts/run_cases.py --binary $(TB_OUT)/verilator_g/tb_top --variant g --jobs $(TB_JOBS) --timeout 1200 \
	    --cases tests/ci_cases_g.txt --misses tests/known_misses_g.txt --out $(TB_OUT)/ci_g \
	    +timeout_ns=9000000 $(CASE_START)

# Two-context cases
.PHONY: tb-ctx2 tb-ctx2-g

tb-ctx2: $(TB_OUT)/verilator_x/tb_top
	$(PYTHON) scripts/run_cases.py --binary $< --variant x --jobs $(TB_JOBS) --timeout 1200 \
	    --cases tests/ctx2_cases.txt --misses tests/known_misses_ctx2.txt --out $(TB_OUT)/ctx2_x \
	    +timeout_ns=9000000 $(CASE_START)

tb-ctx2-g: tb-build-g
	$(PYTHON) scripts/run_cases.py --binary $(TB_OUT)/verilator_g/tb_top --variant g --jobs $(TB_JOBS) --timeout 1200 \
	    --cases tests/ctx2_cases_g.txt --misses tests/known_misses_ctx2_g.txt --out $(TB_OUT)/ctx2_g \
	    +timeout_ns=9000000 $(CASE_START)

# Whole-volume sweep and rate cases of two contexts, about 35 ms of simulated
# time for the sweep, so outside CI
CTX2_RELEASE_LIST  = tests/ctx2_release_cases$(if $(filter g,$(VARIANT)),_g).txt
CTX2_RELEASE_CASES = $(shell sed -e 's/\#.*//' $(CTX2_RELEASE_LIST) | awk 'NF { print $$1 }')
CTX2_RATE_CASES    = $(filter %rate_mixed %rate_mixed_limits %rate_aimed,$(CTX2_RELEASE_CASES))

.PHONY: tb-ctx2-release

tb-ctx2-release: $(TB_OUT)/verilator_$(VARIANT)/tb_top
	$(PYTHON) scripts/run_cases.py --binary $< --variant $(VARIANT) --jobs $(TB_JOBS) --timeout 7200 \
	    --cases $(CTX2_RELEASE_LIST) --misses tests/known_misses_ctx2$(if $(filter g,$(VARIANT)),_g).txt \
	    --out $(TB_OUT)/ctx2_release_$(VARIANT) +timeout_ns=60000000 $(CASE_START)
	status=0; for case in $(CTX2_RATE_CASES); do \
	    $(PYTHON) scripts/rate_check.py $$case $(TB_OUT)/ctx2_release_$(VARIANT)/$$case.log || status=1; \
	done; exit $$status

# Short set for the planted faults of the shell's control units. The run
# ends at its first failing case. make faults names the cases that caught a
# row before in FAULT_FIRST, and they run alone ahead of the rest. A case
# gets the wall-clock limit of tb-ci, because the rows run beside tb-ci and
# tb-ci-g on a machine with about 2.5 processes to a core, and a time-out
# would count as a catch.
FAULT_FIRST     ?=
FAULT_CASE_JOBS ?= 4

tb-fault-cases: $(TB_OUT)/verilator_$(VARIANT)/tb_top
	$(PYTHON) scripts/run_cases.py --binary $< --variant $(VARIANT) --jobs $(FAULT_CASE_JOBS) --timeout 1200 \
	    --stop-at-failure --first "$(FAULT_FIRST)" \
	    --cases tests/fault_cases.txt --misses tests/known_misses.txt --out $(TB_OUT)/faults_$(VARIANT) \
	    +timeout_ns=9000000 $(CASE_START)

# ----------------------------------------------------------------------------
# Synthesis and packing of the full design
# ----------------------------------------------------------------------------
synth:
	$(MAKE) VARIANT=$(VARIANT) flow-stitch

pack:
	$(MAKE) -j$(JOBS) VARIANT=$(VARIANT) flow-boundaries flow-pack-only

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Every row is checked at once unless FAULT_JOBS is set. The rows that build
# the top-level testbench start first, and each stops at its first failing
# case.
FAULT_JOBS ?= 0

faults:
	$(PYTHON) scripts/planted_faults.py run --jobs $(FAULT_JOBS) --timeout 2400

# ----------------------------------------------------------------------------
# G cipher tables
# ----------------------------------------------------------------------------
gcm-maps:
	$(PYTHON) rtl/cipher_gcm/gcm_aes_maps.py --check
	@echo "gcm-maps: the G cipher's basis maps match their generator"

# ----------------------------------------------------------------------------
# Everything CI runs
# ----------------------------------------------------------------------------
# The longest targets come first, so that make -j4 starts them at once.
ci: tb-ci faults tb-ci-g tb-ctx2 tb-ctx2-g pack unit link-unit test-flow lint refmodel-test pins docs-check gcm-maps
	@echo "ci: all checks passed"

# ----------------------------------------------------------------------------
# Outside CI
# ----------------------------------------------------------------------------
model:
	bash models/murphi/run.sh

ooc:
	$(MAKE) -j$(JOBS) VARIANT=$(VARIANT) flow-ooc

# Icarus run of one case with every control output checked for X after reset
FOUR_STATE_CASE ?= $(if $(filter g,$(VARIANT)),g_host_rw_sizes,host_rw_sizes)
FOUR_STATE_NS   ?= 60000

$(TB_OUT)/four_state_$(VARIANT)/tb_top.vvp: $(TB_PRIMITIVES) $(TB_MODELS) tb/tb_top.v $(TB_RTL) \
        tests/four_state/four_state_monitor.v
	mkdir -p $(dir $@)
	$(TB_ICARUS) $(TB_DEFINES) -s tb_top -s four_state_monitor -o $@ $^

four-state: $(TB_OUT)/four_state_$(VARIANT)/tb_top.vvp
	vvp -n $< +scenario=tests/cases/$(FOUR_STATE_CASE).scn +log=$(<D)/$(FOUR_STATE_CASE).log \
	    $(if $(wildcard tests/cases/$(FOUR_STATE_CASE).media),+media=tests/cases/$(FOUR_STATE_CASE).media) \
	    +four_state_end_ns=$(FOUR_STATE_NS) > $(<D)/run.log 2>&1 || true
	@tail -n 3 $(<D)/run.log
	@grep -q "four-state: PASS" $(<D)/run.log

# Full-length rate cases, checked by the model and then for their rates. The
# binary carries the rate probe, whose summary rate_check.py prints. An
# 8-sector case took 61 min of wall time on a loaded machine, hence the
# time-out of two hours.
RATE_JOBS   ?= 2
RATE_BINARY := $(TB_OUT)/rates_probe_$(VARIANT)/tb_top
RATE_LIST   := tests/rate_cases$(if $(filter g,$(VARIANT)),_g).txt
RATE_CASES  := $(shell sed -e 's/\#.*//' $(RATE_LIST) | awk 'NF { print $$1 }')

$(RATE_BINARY): $(TB_PRIMITIVES) $(TB_MODELS) tb/tb_top.v tb/rate_probe.v $(TB_RTL)
	mkdir -p $(@D)
	$(TB_VERILATOR) $(TB_DEFINES) +define+RATE_PROBE --top-module tb_top --Mdir $(@D) -o tb_top $(filter-out tb/rate_probe.v,$^)

rates: $(RATE_BINARY)
	$(PYTHON) scripts/run_cases.py --binary $< --variant $(VARIANT) --jobs $(RATE_JOBS) --timeout 7200 \
	    --cases $(RATE_LIST) --misses /dev/null --out $(TB_OUT)/rates_$(VARIANT) +timeout_ns=50000000 $(CASE_START)
	status=0; for case in $(RATE_CASES); do \
	    $(PYTHON) scripts/rate_check.py $$case $(TB_OUT)/rates_$(VARIANT)/$$case.log || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------
# Both variants are placed on every release seed with each shell cell on its
# committed site, one nextpnr job per seed, so `make -j8 release` runs all
# eight side by side. A seed that does not finish leaves no bitstream, and
# the seed report then fails the variant unless the committed seed and at
# least one other seed meet every clock, setup and hold.
RELEASE_SEED  ?= 1
RELEASE_SEEDS ?= 1 2 3 4

# Every shell and glue cell keeps its committed site on every release seed.
# RELEASE_REPLACE names shell units to place again inside their regions
# instead (flow-replaced), for a unit whose netlist changed alone.
RELEASE_REPLACE ?=
RELEASE_TARGET   = $(if $(RELEASE_REPLACE),flow-replaced,flow-locked)
RELEASE_FOLDER   = build/flow/$*-$(if $(RELEASE_REPLACE),replaced,locked)
RELEASE_SETTINGS = $(if $(RELEASE_REPLACE),REGIONS=flow/regions.tbl REPLACE="$(RELEASE_REPLACE)",REGIONS=)

release-flow-%:
	mkdir -p $(RELEASE_FOLDER)
	-+$(MAKE) -k VARIANT=$* SEEDS="$(RELEASE_SEEDS)" REPLACE="$(RELEASE_REPLACE)" $(RELEASE_TARGET)
	$(PYTHON) flow/seed_report.py $(RELEASE_FOLDER) $(RELEASE_SEEDS) --variant $* --committed $(RELEASE_SEED) \
	    $(if $(RELEASE_REPLACE),--replaced $(RELEASE_REPLACE)) > $(RELEASE_FOLDER)/seeds.txt; \
	    status=$$?; cat $(RELEASE_FOLDER)/seeds.txt; exit $$status
	+$(MAKE) VARIANT=$* FLOW_DIR=$(RELEASE_FOLDER) SEED=$(RELEASE_SEED) $(RELEASE_SETTINGS) LOCK=$(PLACEMENT) flow-io-budget

release-flow: release-flow-x release-flow-g flow-regions

# Each check runs once per variant, in a make of that variant.
RELEASE_CHECKS := rates sweep-full coverage netlist-smoke four-state tb-ctx2-release

$(foreach check,$(RELEASE_CHECKS),$(check)-x): tb-build-x
$(foreach check,$(RELEASE_CHECKS),$(check)-g): tb-build-g

$(foreach check,$(RELEASE_CHECKS),$(check)-x $(check)-g):
	+$(MAKE) VARIANT=$(lastword $(subst -, ,$@)) $(patsubst %-$(lastword $(subst -, ,$@)),%,$@)

# Only variant X has cases taken out of CI.
tb-release-x: tb-build-x
	+$(MAKE) VARIANT=x tb-release

release-checks: $(foreach check,$(RELEASE_CHECKS),$(check)-x $(check)-g) tb-release-x

release: release-flow release-checks
