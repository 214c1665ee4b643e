# ============================================================================
# release.mk : release cases, coverage, netlist smoke test and full sweep
# ============================================================================

COVERAGE_JOBS  ?= 4
COVERAGE_LIMIT := 90
LIST_SUFFIX     = $(if $(filter g,$(VARIANT)),_g)

.PHONY: tb-release coverage coverage-build netlist-smoke netlist-build netlist-ram-check sweep-full

# ----------------------------------------------------------------------------
# Top-level cases of the release
# ----------------------------------------------------------------------------
# Cases taken out of CI for their length run here, on the CI testbench build
# and with the same checks, so a release runs every top-level case.
RELEASE_CASES := tests/release_cases$(LIST_SUFFIX).txt

tb-release: $(RELEASE_CASES) $(TB_OUT)/verilator_$(VARIANT)/tb_top
	$(PYTHON) scripts/run_cases.py --binary $(TB_OUT)/verilator_$(VARIANT)/tb_top --variant $(VARIANT) \
	    --jobs $(TB_JOBS) --timeout 1200 --cases $(RELEASE_CASES) --misses tests/known_misses$(LIST_SUFFIX).txt \
	    --out $(TB_OUT)/release_$(VARIANT) +timeout_ns=9000000 $(CASE_START)

# ----------------------------------------------------------------------------
# Line coverage of the top-level cases
# ----------------------------------------------------------------------------
# Only the RTL is instrumented. Loops of more than 32 passes stay loops, as
# in the testbench build (tb/tb.mk). coverage_main.cpp writes the coverage of a
# case that ends in $fatal too, so a listed miss still counts. Each variant is
# measured on its whole RTL, the shell and its own cipher, over its CI,
# release and two-context lists. The whole-volume sweeps and the rate cases
# run for tens of milliseconds and are left out, because their traffic is
# that of the shorter cases.
COVERAGE_OUT   := build/coverage/$(VARIANT)
COVERAGE_LISTS := tests/ci_cases$(LIST_SUFFIX).txt $(wildcard $(RELEASE_CASES)) \
                  tests/ctx2_cases$(LIST_SUFFIX).txt tests/ctx2_release_cases$(LIST_SUFFIX).txt
COVERAGE_SKIP  := _sweep_full$$|_rate_
COVERAGE_CASES := $(COVERAGE_OUT)/cases.txt
COVERAGE_MISSES = tests/known_misses$(LIST_SUFFIX).txt tests/known_misses_ctx2$(LIST_SUFFIX).txt
COVERAGE_RTL   := $(TB_RTL)
COVERAGE_VERILATOR := verilator --cc --exe --build -j $(COVERAGE_JOBS) --timing --timescale 1ns/1ps \
                      -Wno-fatal -Wno-ZERODLY -Wno-WIDTH --unroll-count 32 -MAKEFLAGS OPT_FAST=-O2 \
                      --coverage-line $(TB_DEFINES)

$(COVERAGE_OUT)/obj/tb_top: tests/coverage/coverage.vlt tests/coverage/coverage_main.cpp \
        $(TB_PRIMITIVES) $(TB_MODELS) tb/tb_top.v $(TB_RTL)
	mkdir -p $(@D)
	$(COVERAGE_VERILATOR) --top-module tb_top --Mdir $(@D) -o tb_top $(abspath tests/coverage/coverage_main.cpp) \
	    $(filter-out %.cpp,$^)

coverage-build: $(COVERAGE_OUT)/obj/tb_top

# Cases of the CI and release lists together
$(COVERAGE_CASES): $(COVERAGE_LISTS)
	mkdir -p $(@D)
	cat $^ | sed -e 's/#.*//' | awk 'NF && $$1 !~ /$(COVERAGE_SKIP)/' > $@

coverage: $(COVERAGE_OUT)/obj/tb_top $(COVERAGE_CASES)
	$(PYTHON) scripts/line_coverage.py --binary $< --variant $(VARIANT) --jobs $(COVERAGE_JOBS) \
	    --cases $(COVERAGE_CASES) --misses "$(COVERAGE_MISSES)" --out $(COVERAGE_OUT) \
	    --limit $(COVERAGE_LIMIT) --rtl "$(COVERAGE_RTL)" +timeout_ns=9000000 $(CASE_START)

# ----------------------------------------------------------------------------
# Netlist smoke test
# ----------------------------------------------------------------------------
# The stitched netlist of each variant runs in the top-level testbench in
# place of the RTL. The flow is called with a folder of its own, and its
# stamps decide whether top.json is rewritten, so an unchanged netlist is not
# rebuilt.
NETLIST_OUT     := build/netlist/$(VARIANT)
NETLIST_FLOW    := $(NETLIST_OUT)/flow
NETLIST_SIM     := $(NETLIST_OUT)/sim
NETLIST_TIMEOUT := 1800

# The netlist's evaluation code is compiled with -O1 and its start-up code
# with -O0: at Verilator's -Os three of the four fast-path files of X were
# still compiling after 70 minutes, and at -O1 the G build took 11 minutes.
NETLIST_VERILATOR := verilator --binary -j 4 --timing --timescale 1ns/1ps \
                     -Wno-fatal -Wno-ZERODLY -Wno-WIDTH -Wno-PINMISSING --unroll-count 32 \
                     -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -DNETLIST_SIM

# Inside that call flow.mk owns the rule for top.json.
ifneq ($(FLOW_DIR),$(NETLIST_FLOW))
$(NETLIST_FLOW)/top.json: FORCE
	$(MAKE) VARIANT=$(VARIANT) FLOW_DIR=$(NETLIST_FLOW) flow-stitch
endif

$(NETLIST_SIM)/netlist.v: $(NETLIST_FLOW)/top.json tests/netlist/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_JSON=$< NETLIST_VERILOG=$@ $(YOSYS) -q -l $(@D)/write_netlist.log -c tests/netlist/write_netlist.tcl

$(NETLIST_SIM)/ecp5_cells.v: tests/netlist/extract_cells.py
	mkdir -p $(@D)
	$(PYTHON) tests/netlist/extract_cells.py $@

$(NETLIST_SIM)/obj/tb_top: $(NETLIST_SIM)/ecp5_cells.v tests/netlist/trellis_io.v tests/netlist/dp16kd.v \
        $(TB_PRIMITIVES) $(TB_MODELS) tb/tb_top.v tests/netlist/netlist_top.v $(NETLIST_SIM)/netlist.v
	mkdir -p $(@D)
	$(NETLIST_VERILATOR) --top-module tb_top --Mdir $(@D) -o tb_top $^

netlist-build: $(NETLIST_SIM)/obj/tb_top

# The DP16KD model is first compared with inferred memories in every mode
# that the netlist uses, because the Yosys library has no model of its own.
$(NETLIST_SIM)/ram/ram_netlist.v: tests/netlist/ram_modes.v tests/netlist/ram_check.tcl
	mkdir -p $(@D)
	RAM_NETLIST=$@ $(YOSYS) -q -l $(@D)/yosys.log -c tests/netlist/ram_check.tcl

$(NETLIST_SIM)/ram/obj/ram_check: $(NETLIST_SIM)/ecp5_cells.v tests/netlist/dp16kd.v tests/netlist/ram_modes.v \
        $(NETLIST_SIM)/ram/ram_netlist.v tests/netlist/ram_check_tb.v
	mkdir -p $(@D)
	$(NETLIST_VERILATOR) --top-module ram_check_tb --Mdir $(@D) -o ram_check $^

netlist-ram-check: $(NETLIST_SIM)/ram/obj/ram_check
	$<

netlist-smoke: netlist-ram-check $(NETLIST_SIM)/obj/tb_top
	$(PYTHON) scripts/run_cases.py --binary $(NETLIST_SIM)/obj/tb_top --variant $(VARIANT) --jobs 1 \
	    --timeout $(NETLIST_TIMEOUT) --cases tests/netlist/smoke_cases$(LIST_SUFFIX).txt --misses /dev/null \
	    --out $(NETLIST_SIM)/run \
	    +timeout_ns=9000000 +cold_start

# ----------------------------------------------------------------------------
# Full sweep with collisions, link drops and resets
# ----------------------------------------------------------------------------
# About 25 ms of simulated time, so it runs alone and outside CI. The
# scenario is a prerequisite, so a variant without one fails here.
SWEEP_FULL_OUT     := $(TB_OUT)/sweep_full_$(VARIANT)
SWEEP_FULL_CASE    := $(if $(filter g,$(VARIANT)),g_sweep_full,sweep_full)
SWEEP_FULL_TIMEOUT := 5400

sweep-full: tests/cases/$(SWEEP_FULL_CASE).scn $(TB_OUT)/verilator_$(VARIANT)/tb_top
	mkdir -p $(SWEEP_FULL_OUT)
	echo $(SWEEP_FULL_CASE) > $(SWEEP_FULL_OUT)/cases.txt
	$(PYTHON) scripts/run_cases.py --binary $(TB_OUT)/verilator_$(VARIANT)/tb_top --variant $(VARIANT) --jobs 1 --timeout $(SWEEP_FULL_TIMEOUT) \
	    --cases $(SWEEP_FULL_OUT)/cases.txt --misses tests/known_misses$(LIST_SUFFIX).txt --out $(SWEEP_FULL_OUT) \
	    +timeout_ns=60000000 $(CASE_START)
