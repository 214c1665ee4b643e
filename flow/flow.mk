# ============================================================================
# flow.mk : unit synthesis, stitching, place and route, packing
# ============================================================================

VARIANT    ?= x
SEED       ?= 1
SEEDS      ?= 1 2 3 4
UNITS_FILE ?= flow/units.mk
CLOCKS     ?= flow/clocks.tbl
CLOCK_SITES ?= flow/clock_sites.tbl
REGIONS    ?=
LOCK       ?=
REPLACE    ?=
PLACEMENT  ?= constraints/shell_placement.tbl
LPF        ?= constraints/khardung.lpf
FLOW_DIR   ?= build/flow/$(VARIANT)

include $(UNITS_FILE)

UNITS   := $(SHELL_UNITS) $(CIPHER_UNITS_$(VARIANT))
STAMP   := python3 flow/stamp.py
YOSYS   := yosys
NEXTPNR := nextpnr-ecp5
ECPPACK := ecppack
DEVICE  := --85k --package CABGA756 --speed 8
PLACER  := --placer static
# Router of the full runs; OOC runs keep nextpnr's default.
ROUTER  ?= --router router1

YOSYS_VERSION   := $(shell $(YOSYS) -V 2>&1)
NEXTPNR_VERSION := $(shell $(NEXTPNR) --version 2>&1)
NEXTPNR_RELEASE := $(shell $(NEXTPNR) --version 2>&1 | sed -n 's/.*(Version \(.*\))$$/\1/p')
ECPPACK_VERSION := $(shell $(ECPPACK) --help 2>&1 | head -n 1)
GIT_COMMIT      := $(or $(shell git rev-parse HEAD 2>/dev/null),unknown)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null),-modified)

UNIT_JSONS := $(foreach unit,$(UNITS),$(FLOW_DIR)/units/$(unit).json)
PORT_STUBS := $(foreach unit,$(UNITS),$(FLOW_DIR)/units/$(unit).stub.v)
TOP_JSON   := $(FLOW_DIR)/top.json

UNIT_STAMPS := $(foreach unit,$(UNITS),$(FLOW_DIR)/units/$(unit).inputs \
                 $(FLOW_DIR)/ooc/$(unit).inputs)
SEED_STAMPS := $(foreach seed,$(SEEDS) $(SEED),$(FLOW_DIR)/seed$(seed)/pnr.inputs $(FLOW_DIR)/seed$(seed)/bit.inputs)

.DELETE_ON_ERROR:
.SECONDARY: $(UNIT_STAMPS) $(SEED_STAMPS)
.PHONY: flow-synth flow-boundaries flow-stitch flow-ooc flow-pack-only flow-pnr flow-seeds flow-bit flow-report \
        flow-reference flow-commit-placement flow-floorplan flow-regions flow-locked \
        flow-io-budget flow-io-budget-test FORCE

# ----------------------------------------------------------------------------
# Unit synthesis
# ----------------------------------------------------------------------------
# Every stage depends on a stamp holding the hash of its inputs, and the stamp
# is rewritten only when that hash changes, so dates alone never rerun a stage.
$(FLOW_DIR)/units/%.inputs: FORCE
	@$(STAMP) $@ --text "$(YOSYS_VERSION)" --text "$($*.module) $($*.params)" flow/synth_unit.tcl $($*.sources)

$(FLOW_DIR)/units/%.json $(FLOW_DIR)/units/%.stub.v: $(FLOW_DIR)/units/%.inputs
	UNIT_NAME=$* UNIT_MODULE='$($*.module)' UNIT_PARAMS='$($*.params)' UNIT_SOURCES='$($*.sources)' \
	UNIT_JSON=$(FLOW_DIR)/units/$*.json UNIT_STUB=$(FLOW_DIR)/units/$*.stub.v \
	$(YOSYS) -q -l $(FLOW_DIR)/units/$*.log -c flow/synth_unit.tcl

flow-synth: $(UNIT_JSONS)

# Unit outputs must come from registers, so no path runs through two units.
flow-boundaries: $(UNIT_JSONS)
	@status=0; $(foreach unit,$(UNITS),python3 flow/check_boundaries.py $(FLOW_DIR)/units/$(unit).json $($(unit).boundary) || status=1;) exit $$status

# ----------------------------------------------------------------------------
# Glue and stitching
# ----------------------------------------------------------------------------
GLUE_STUBS   := $(sort $(foreach unit,$(UNITS),$($(unit).stub)))
GLUE_BINDING := $(foreach unit,$(UNITS),--unit $(unit) $($(unit).module) '$($(unit).instance)' '$($(unit).params)')
GLUE_DEFINES := $(GLUE_DEFINES_$(VARIANT))

$(FLOW_DIR)/glue.inputs: FORCE
	@$(STAMP) $@ --text "$(YOSYS_VERSION)" --text "$(TOP_MODULE) $(GLUE_BINDING) $(GLUE_DEFINES)" \
	    flow/elaborate_glue.tcl flow/bind_units.py $(GLUE_SOURCES) $(GLUE_STUBS)

$(FLOW_DIR)/glue.bound.json: $(FLOW_DIR)/glue.inputs
	TOP_MODULE=$(TOP_MODULE) GLUE_SOURCES='$(GLUE_SOURCES)' UNIT_STUBS='$(GLUE_STUBS)' \
	GLUE_DEFINES='$(GLUE_DEFINES)' ELAB_JSON=$(FLOW_DIR)/glue.elab.json \
	$(YOSYS) -q -l $(FLOW_DIR)/glue.elab.log -c flow/elaborate_glue.tcl
	python3 flow/bind_units.py --top $(TOP_MODULE) $(GLUE_BINDING) $(FLOW_DIR)/glue.elab.json $@

$(FLOW_DIR)/glue.synth.inputs: $(FLOW_DIR)/glue.bound.json $(PORT_STUBS) FORCE
	@$(STAMP) $@ --text "$(YOSYS_VERSION)" flow/synth_glue.tcl $(FLOW_DIR)/glue.bound.json $(PORT_STUBS)

$(FLOW_DIR)/glue.json: $(FLOW_DIR)/glue.synth.inputs
	TOP_MODULE=$(TOP_MODULE) BOUND_JSON=$(FLOW_DIR)/glue.bound.json PORT_STUBS='$(PORT_STUBS)' GLUE_JSON=$@ \
	$(YOSYS) -q -l $(@:.json=.log) -c flow/synth_glue.tcl

$(FLOW_DIR)/top.inputs: $(UNIT_JSONS) $(FLOW_DIR)/glue.json FORCE
	@$(STAMP) $@ --text "$(YOSYS_VERSION)" flow/stitch.tcl $(FLOW_DIR)/glue.json $(UNIT_JSONS)

$(TOP_JSON): $(FLOW_DIR)/top.inputs
	TOP_MODULE=$(TOP_MODULE) UNIT_JSONS='$(UNIT_JSONS)' GLUE_JSON=$(FLOW_DIR)/glue.json TOP_JSON=$@ \
	$(YOSYS) -q -l $(@:.json=.log) -c flow/stitch.tcl
	python3 scripts/check_pins.py $(LPF) --netlist $@

flow-stitch: $(TOP_JSON)

# ----------------------------------------------------------------------------
# Out-of-context place and route per unit
# ----------------------------------------------------------------------------
$(FLOW_DIR)/ooc/%.inputs: $(FLOW_DIR)/units/%.json $(FLOW_DIR)/units/%.stub.v FORCE
	@$(STAMP) $@ --text "$(YOSYS_VERSION) $(NEXTPNR_VERSION)" --text "$(DEVICE) $(or $($*.placer),$(PLACER)) $(SEED) $($*.ooc)" \
	    flow/ooc_harness.py flow/ooc_harness.tcl flow/ooc_fold.v flow/clocks.py flow/report.py \
	    $(FLOW_DIR)/units/$*.json $(FLOW_DIR)/units/$*.stub.v

# The harness registers every port of the unit, so its port paths are timed
# against registered neighbours at the unit's out-of-context frequencies.
$(FLOW_DIR)/ooc/%.routed.json: $(FLOW_DIR)/ooc/%.inputs
	python3 flow/ooc_harness.py --stub $(FLOW_DIR)/units/$*.stub.v --module unit_$* \
	    --harness $(@D)/$*.harness.v --clocks $(@D)/$*.clocks $($*.ooc)
	UNIT_JSON=$(FLOW_DIR)/units/$*.json UNIT_STUB=$(FLOW_DIR)/units/$*.stub.v \
	HARNESS=$(@D)/$*.harness.v HARNESS_JSON=$(@D)/$*.harnessed.json \
	$(YOSYS) -q -l $(@D)/$*.yosys.log -c flow/ooc_harness.tcl
	KHICE_CLOCKS=$(@D)/$*.clocks $(NEXTPNR) $(DEVICE) --out-of-context $(or $($*.placer),$(PLACER)) --seed $(SEED) \
	    --pre-pack flow/clocks.py --json $(@D)/$*.harnessed.json --report $(@D)/$*.report.json \
	    --write $@ -l $(@D)/$*.log -q \
	    || { python3 flow/report.py --harness --clocks $(@D)/$*.clocks $(@D)/$*.log $(@D)/$*.report.json | tee $(@D)/$*.txt; exit 1; }
	python3 flow/report.py --harness --clocks $(@D)/$*.clocks $(@D)/$*.log $(@D)/$*.report.json > $(@D)/$*.txt

# Link endpoints hold I/O primitives, which nextpnr places only against
# top-level pins, so only the units of OOC_UNITS have an out-of-context run.
flow-ooc: $(foreach unit,$(filter $(OOC_UNITS),$(UNITS)),$(FLOW_DIR)/ooc/$(unit).routed.json)

# ----------------------------------------------------------------------------
# Pack only, for CI
# ----------------------------------------------------------------------------
$(FLOW_DIR)/pack.inputs: $(TOP_JSON) FORCE
	@$(STAMP) $@ --text "$(NEXTPNR_VERSION)" --text "$(DEVICE)" $(TOP_JSON) $(LPF) $(CLOCKS) $(CLOCK_SITES) flow/clocks.py

# The packed netlist names the shell cells of a variant for the committed
# placement (flow/shell_placement.py).
$(FLOW_DIR)/pack.log $(FLOW_DIR)/packed.json &: $(FLOW_DIR)/pack.inputs
	KHICE_CLOCKS=$(CLOCKS) KHICE_CLOCK_SITES=$(CLOCK_SITES) $(NEXTPNR) $(DEVICE) --json $(TOP_JSON) --lpf $(LPF) \
	    --pre-pack flow/clocks.py --pack-only --write $(FLOW_DIR)/packed.json -l $(FLOW_DIR)/pack.log.tmp -q
	mv $(FLOW_DIR)/pack.log.tmp $(FLOW_DIR)/pack.log

flow-pack-only: $(FLOW_DIR)/pack.log

# ----------------------------------------------------------------------------
# Full place and route
# ----------------------------------------------------------------------------
$(FLOW_DIR)/seed%/pnr.inputs: $(TOP_JSON) FORCE
	@$(STAMP) $@ --text "$(NEXTPNR_VERSION)" --text "$(DEVICE) $(PLACER) $(ROUTER) seed $* variant $(VARIANT) lock $(LOCK)$(if $(REPLACE), replace $(REPLACE))" \
	    $(TOP_JSON) $(LPF) $(CLOCKS) $(CLOCK_SITES) $(REGIONS) $(LOCK) \
	    flow/clocks.py flow/floorplan.py flow/shell_placement.py flow/placement_maps.py flow/report.py flow/hold_slack.py

# Every run writes the cell-to-site map of each unit with its hash, so an
# unchanged shell placement can be shown by comparing hashes.
MAP_UNITS := $(foreach unit,$(UNITS),--unit $(unit) $($(unit).instance))

# REGIONS names a region table whose regions constrain every unit, which the
# static placer legalises only slowly above about 80 % fill (runs 4 and 8 of
# runs/pnr-x.md), so the default placement is free. LOCK names a committed
# shell placement, whose sites every shell and glue cell then keeps
# (flow/floorplan.py).
FLOORPLAN := KHICE_REGIONS=$(REGIONS) KHICE_UNITS='$(foreach unit,$(UNITS),$(unit)=$($(unit).instance))' \
             $(if $(LOCK),KHICE_LOCK=$(LOCK) KHICE_VARIANT=$(VARIANT)) $(if $(REPLACE),KHICE_REPLACE='$(REPLACE)')
PRE_PLACE := $(if $(REGIONS)$(LOCK)$(REPLACE),--pre-place flow/floorplan.py)
MAP_CHECK := $(if $(LOCK),--placement $(LOCK) --variant $(VARIANT)) $(if $(REPLACE),--replaced $(REPLACE) --regions $(REGIONS))

# run.txt names the run for a committed placement drawn from it.
$(FLOW_DIR)/seed%/top.config: $(FLOW_DIR)/seed%/pnr.inputs
	printf '%s\n' "variant $(VARIANT)" "seed $*" "commit $(GIT_COMMIT)" "nextpnr $(NEXTPNR_RELEASE)" \
	    "placer $(PLACER)" "router $(ROUTER)" $(if $(REPLACE),"replace $(REPLACE)") > $(@D)/run.txt
	KHICE_CLOCKS=$(CLOCKS) KHICE_CLOCK_SITES=$(CLOCK_SITES) $(FLOORPLAN) KHICE_FLOORPLAN=$(@D)/floorplan.txt \
	$(NEXTPNR) $(DEVICE) --json $(TOP_JSON) --lpf $(LPF) \
	    --pre-pack flow/clocks.py $(PRE_PLACE) $(PLACER) $(ROUTER) --seed $* \
	    --report $(@D)/report.json --detailed-timing-report --sdf $(@D)/top.sdf \
	    --placed-svg $(@D)/placed.svg --write $(@D)/routed.json --textcfg $@ \
	    -l $(@D)/pnr.log -q \
	    || { python3 flow/report.py --clocks $(CLOCKS) --sdf $(@D)/top.sdf $(@D)/pnr.log $(@D)/report.json \
	             | tee $(@D)/report.txt; \
	         python3 flow/placement_maps.py $(@D)/routed.json $(MAP_UNITS) --out $(@D)/maps $(MAP_CHECK) > $(@D)/maps.txt; exit 1; }
	python3 flow/placement_maps.py $(@D)/routed.json $(MAP_UNITS) --out $(@D)/maps $(MAP_CHECK) > $(@D)/maps.txt
	python3 flow/placement_picture.py $(if $(REGIONS),--regions $(REGIONS)) $(@D)/maps $(@D)/units.png > $(@D)/units.txt
	python3 flow/report.py --clocks $(CLOCKS) --sdf $(@D)/top.sdf --picture $(@D)/placed.svg \
	    $(@D)/pnr.log $(@D)/report.json > $(@D)/report.txt

flow-pnr: $(FLOW_DIR)/seed$(SEED)/top.config

flow-seeds: $(foreach seed,$(SEEDS),$(FLOW_DIR)/seed$(seed)/top.config)

flow-report: $(FLOW_DIR)/seed$(SEED)/top.config
	cat $(FLOW_DIR)/seed$(SEED)/report.txt

# ----------------------------------------------------------------------------
# Shell reference run and locked runs
# ----------------------------------------------------------------------------
# The shell is placed once, by a reference run of variant G, the larger, and
# its sites are committed in constraints/shell_placement.tbl with the run that
# made them. A locked run binds every shell and glue cell to that file, so
# only the cipher is placed again. The other variant's packed netlist marks
# the reference cells that it lacks.
REF_VARIANT  ?= g
REF_SEED     ?= 3
REF_DIR      ?= build/flow/reference
REF_RUN      := $(REF_DIR)/seed$(REF_SEED)
REF_OTHER    := $(filter-out $(REF_VARIANT),x g)
REF_PACK_DIR := build/flow/$(REF_OTHER)-pack
LOCKED_DIR   ?= build/flow/$(VARIANT)-locked
SHELL_NAMES  := $(SHELL_UNITS)
OTHER_UNITS  := $(foreach unit,$(SHELL_UNITS) $(CIPHER_UNITS_$(REF_OTHER)),--unit $(unit) $($(unit).instance))

flow-reference:
	$(MAKE) VARIANT=$(REF_VARIANT) FLOW_DIR=$(REF_DIR) REGIONS= LOCK= SEED=$(REF_SEED) flow-pnr

flow-commit-placement: flow-reference
	$(MAKE) VARIANT=$(REF_OTHER) FLOW_DIR=$(REF_PACK_DIR) flow-pack-only
	python3 flow/shell_placement.py $(REF_RUN)/maps --run $(REF_RUN)/run.txt --shell $(SHELL_NAMES) \
	    --cipher $(CIPHER_UNITS_$(REF_VARIANT)) $(OTHER_UNITS) --netlist $(REF_OTHER)=$(REF_PACK_DIR)/packed.json \
	    --out $(PLACEMENT)
	$(MAKE) flow-floorplan

# ----------------------------------------------------------------------------
# Regions and picture from the committed placement
# ----------------------------------------------------------------------------
# The sweep engine's second context is in the placed netlist, so no region
# keeps room for growth. flow-regions fails when the committed table is not
# the one drawn from the committed placement.
FLOORPLAN_DIR := build/flow/floorplan
REGION_DRAW    = python3 flow/draw_regions.py $(PLACEMENT) --shell $(SHELL_NAMES) --fill 1.0

flow-floorplan:
	$(REGION_DRAW) --out flow/regions.tbl
	python3 flow/placement_picture.py $(PLACEMENT) --regions flow/regions.tbl runs/floorplan-regions.png

flow-regions:
	mkdir -p $(FLOORPLAN_DIR)
	$(REGION_DRAW) --out $(FLOORPLAN_DIR)/regions.tbl
	diff -u flow/regions.tbl $(FLOORPLAN_DIR)/regions.tbl

flow-locked:
	+$(MAKE) VARIANT=$(VARIANT) FLOW_DIR=$(LOCKED_DIR) REGIONS= LOCK=$(PLACEMENT) SEEDS="$(SEEDS)" \
	    flow-seeds $(foreach seed,$(SEEDS),$(LOCKED_DIR)/seed$(seed)/khardung.bit)

# REPLACE names the shell units whose netlist has changed since the committed
# placement. Each is placed again inside its region of flow/regions.tbl, only
# its own committed sites are freed, and every other shell and glue cell keeps
# its committed site (flow/floorplan.py).
.PHONY: flow-replaced
REPLACED_DIR ?= build/flow/$(VARIANT)-replaced

flow-replaced:
	@test -n "$(REPLACE)" || { echo "flow-replaced: REPLACE names no shell unit" >&2; exit 1; }
	+$(MAKE) VARIANT=$(VARIANT) FLOW_DIR=$(REPLACED_DIR) REGIONS=flow/regions.tbl LOCK=$(PLACEMENT) \
	    REPLACE="$(REPLACE)" SEEDS="$(SEEDS)" \
	    flow-seeds $(foreach seed,$(SEEDS),$(REPLACED_DIR)/seed$(seed)/khardung.bit)

# ----------------------------------------------------------------------------
# External timing budgets and clock crossings
# ----------------------------------------------------------------------------
# The script prints the routed figures of the SRAM, QSPI and link pins and
# fails on a crossing above its bound or missing from flow/crossings.tbl.
flow-io-budget: $(FLOW_DIR)/seed$(SEED)/top.config
	python3 flow/io_budget.py --clocks $(CLOCKS) --crossings flow/crossings.tbl $(FLOW_DIR)/seed$(SEED) \
	    > $(FLOW_DIR)/seed$(SEED)/io_budget.txt; status=$$?; cat $(FLOW_DIR)/seed$(SEED)/io_budget.txt; exit $$status

flow-io-budget-test:
	tests/flow/io_budget.sh

# ----------------------------------------------------------------------------
# Bitstream
# ----------------------------------------------------------------------------
$(FLOW_DIR)/seed%/bit.inputs: $(FLOW_DIR)/seed%/top.config FORCE
	@$(STAMP) $@ --text "$(ECPPACK_VERSION) --compress" $<

$(FLOW_DIR)/seed%/khardung.bit: $(FLOW_DIR)/seed%/bit.inputs
	$(ECPPACK) --compress $(@D)/top.config $@

flow-bit: $(FLOW_DIR)/seed$(SEED)/khardung.bit

FORCE:
