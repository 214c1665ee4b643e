# ============================================================================
# tb.mk : top-level testbench and link unit test builds
# ============================================================================
# Included by the top Makefile and run from the repository root.

TB_OUT     ?= build/tb
VARIANT    ?= x
CASE       ?= host_rw_sizes
TB_PLUSARGS ?=
TB_BUILD_JOBS ?= 8

TB_PRIMITIVES := $(wildcard tb/primitives/*.v)
TB_PARTNER    := tb/link_phy_partner.v tb/link_partner.v
TB_MODELS     := $(TB_PARTNER) tb/host_model.v tb/bridge_model.v tb/sram_model.v tb/qspi_master.v \
                 tb/slot_owner_check.v tb/progress_check.v
TB_RTL        ?= $(filter-out rtl/cipher_%,$(wildcard rtl/*/*.v)) $(wildcard rtl/cipher_$(VARIANT)*/*.v)
LINK_RTL      := $(wildcard rtl/common/*.v) $(wildcard rtl/link/*.v)
LINK_TESTS    := tests/unit/link/frame_source.v tests/unit/link/frame_sink.v \
                 tests/unit/link/core_source.v tests/unit/link/core_sink.v

# Testbench code mixes integer and vector widths freely, and RTL lint has a
# target of its own, so width warnings are off and no warning stops a build.
# Loops of more than 32 passes are kept as loops. At the default of 64 the
# bridge model's 64 write slots unroll into one 50 MB function, whose compile
# alone took about 7 minutes and set the length of every testbench build.
# The model is compiled with -O2 in place of Verilator's -Os: sweep_basic ran
# in 160 s of CPU against 200 s, with the same log, and the build took as
# long.
TB_VERILATOR := verilator --binary -j $(TB_BUILD_JOBS) --timing --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY -Wno-WIDTH \
                --unroll-count 32 -MAKEFLAGS OPT_FAST=-O2
TB_ICARUS    := iverilog -g2012
TB_DEFINES   := $(if $(filter g,$(VARIANT)),-DVARIANT_G,-DVARIANT_X)

CASE_MEDIA = $(if $(wildcard tests/cases/$(CASE).media),+media=tests/cases/$(CASE).media)

.PHONY: tb-verilator tb-icarus tb-run tb-run-icarus tb-check link-unit link-unit-icarus partner-loop

# ----------------------------------------------------------------------------
# Top-level testbench
# ----------------------------------------------------------------------------
tb-verilator: $(TB_OUT)/verilator_$(VARIANT)/tb_top

$(TB_OUT)/verilator_$(VARIANT)/tb_top: $(TB_PRIMITIVES) $(TB_MODELS) tb/tb_top.v $(TB_RTL)
	mkdir -p $(TB_OUT)/verilator_$(VARIANT)
	$(TB_VERILATOR) $(TB_DEFINES) --top-module tb_top --Mdir $(TB_OUT)/verilator_$(VARIANT) -o tb_top $^

tb-icarus: $(TB_OUT)/icarus_$(VARIANT)/tb_top.vvp

$(TB_OUT)/icarus_$(VARIANT)/tb_top.vvp: $(TB_PRIMITIVES) $(TB_MODELS) tb/tb_top.v $(TB_RTL)
	mkdir -p $(dir $@)
	$(TB_ICARUS) $(TB_DEFINES) -s tb_top -o $@ $^

tb-run: $(TB_OUT)/verilator_$(VARIANT)/tb_top
	mkdir -p $(TB_OUT)/logs_$(VARIANT)
	$< +scenario=tests/cases/$(CASE).scn +log=$(TB_OUT)/logs_$(VARIANT)/$(CASE).log $(CASE_MEDIA) $(CASE_START) $(TB_PLUSARGS)

tb-run-icarus: $(TB_OUT)/icarus_$(VARIANT)/tb_top.vvp
	mkdir -p $(TB_OUT)/logs_$(VARIANT)
	vvp -n $< +scenario=tests/cases/$(CASE).scn +log=$(TB_OUT)/logs_$(VARIANT)/$(CASE)_icarus.log $(CASE_MEDIA) $(TB_PLUSARGS)

tb-check: tb-run
	PYTHONPATH=refmodel python3 -m khice.check --variant $(VARIANT) \
	    --scenario tests/cases/$(CASE).scn --log $(TB_OUT)/logs_$(VARIANT)/$(CASE).log

# ----------------------------------------------------------------------------
# Link endpoint against the partner model
# ----------------------------------------------------------------------------
link-unit: $(TB_OUT)/link_unit/link_endpoint_tb
	$<

$(TB_OUT)/link_unit/link_endpoint_tb: $(LINK_RTL) $(TB_PRIMITIVES) $(TB_PARTNER) $(LINK_TESTS) tests/unit/link/link_endpoint_tb.v
	mkdir -p $(TB_OUT)/link_unit
	$(TB_VERILATOR) -Itests/unit/link --top-module link_endpoint_tb --Mdir $(TB_OUT)/link_unit -o link_endpoint_tb $^

link-unit-icarus: $(LINK_RTL) $(TB_PRIMITIVES) $(TB_PARTNER) $(LINK_TESTS) tests/unit/link/link_endpoint_tb.v
	mkdir -p $(TB_OUT)/link_unit
	$(TB_ICARUS) -Itests/unit/link -s link_endpoint_tb -o $(TB_OUT)/link_unit/link_endpoint_tb.vvp $^
	vvp -n $(TB_OUT)/link_unit/link_endpoint_tb.vvp

# The partner model against itself, so that its own faults are found apart
# from those of the endpoint
partner-loop: $(TB_PARTNER) $(LINK_TESTS) tests/unit/link/partner_loop_tb.v
	mkdir -p $(TB_OUT)/partner_loop
	$(TB_VERILATOR) -Itests/unit/link --top-module partner_loop_tb --Mdir $(TB_OUT)/partner_loop -o partner_loop_tb \
	    $(TB_PARTNER) tests/unit/link/frame_source.v tests/unit/link/frame_sink.v tests/unit/link/partner_loop_tb.v
	$(TB_OUT)/partner_loop/partner_loop_tb
