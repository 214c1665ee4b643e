# ============================================================================
# unit.mk : unit testbenches, one target per unit
# ============================================================================

PYTHON       ?= python3
UNIT_BUILD   ?= build/unit
UNIT_SEED    ?= 1
UNIT_TIMEOUT ?= 120
UNIT_JOBS    ?= 4

UNIT_RUN       := tests/unit/common/run_bench.sh
UNIT_COMMON    := $(sort $(wildcard rtl/common/*.v))
UNIT_VERILATOR := verilator --binary --timing -O3 -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                  --x-assign unique --x-initial unique
UNIT_XRANDOM   := +verilator+rand+reset+2 +verilator+seed+$(UNIT_SEED)
UNIT_ICARUS    := iverilog -g2012
UNIT_TARGETS   := unit-cipher_xts unit-cipher_gcm unit-key_store unit-management_port unit-sector_staging unit-common \
                  unit-frame_unpacker unit-host_transport unit-command_scheduler unit-sweep_engine \
                  unit-media_transport

.PHONY: unit $(UNIT_TARGETS) unit-cipher_gcm unit-cipher_gcm-four-state unit-cipher_xts-four-state unit-management_port-saturation

# The units run one after the other, and a failure does not stop the rest.
unit:
	@failed=""; \
	for target in $(UNIT_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: FAIL:$$failed"; exit 1; fi; \
	echo "unit: PASS"

# ----------------------------------------------------------------------------
# cipher_xts
# ----------------------------------------------------------------------------
UNIT_XTS := $(UNIT_BUILD)/cipher_xts

unit-cipher_xts:
	@test -f rtl/cipher_xts/cipher_xts.v || { echo "unit-cipher_xts: FAIL: rtl/cipher_xts/cipher_xts.v missing"; exit 1; }
	@mkdir -p $(UNIT_XTS)
	$(PYTHON) tests/unit/cipher_xts/gen_cipher_xts.py --out $(UNIT_XTS)
	$(UNIT_VERILATOR) --top-module cipher_xts_tb -I$(UNIT_XTS) -Mdir $(UNIT_XTS)/obj -o cipher_xts_tb \
	    tests/unit/cipher_xts/*.v rtl/cipher_xts/*.v > $(UNIT_XTS)/build.log 2>&1 \
	    || { tail -n 30 $(UNIT_XTS)/build.log; echo "unit-cipher_xts: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-cipher_xts $(UNIT_XTS)/run.log $(UNIT_TIMEOUT) $(UNIT_XTS)/obj/cipher_xts_tb $(UNIT_XRANDOM)

# Icarus runs the lane at about 20 cycles a second, so the four-state run
# of the cipher is kept out of the CI set.
unit-cipher_xts-four-state:
	@test -f rtl/cipher_xts/cipher_xts.v || { echo "unit-cipher_xts-four-state: FAIL: rtl/cipher_xts/cipher_xts.v missing"; exit 1; }
	@mkdir -p $(UNIT_XTS)
	$(PYTHON) tests/unit/cipher_xts/gen_cipher_xts.py --out $(UNIT_XTS)
	$(UNIT_ICARUS) -o $(UNIT_XTS)/cipher_xts_tb.vvp -I$(UNIT_XTS) -s cipher_xts_tb \
	    tests/unit/cipher_xts/*.v rtl/cipher_xts/*.v
	$(UNIT_RUN) unit-cipher_xts-four-state $(UNIT_XTS)/four_state.log 900 vvp -n $(UNIT_XTS)/cipher_xts_tb.vvp +smoke

# ----------------------------------------------------------------------------
# cipher_gcm
# ----------------------------------------------------------------------------
UNIT_GCM := $(UNIT_BUILD)/cipher_gcm

unit-cipher_gcm:
	@test -f rtl/cipher_gcm/cipher_gcm.v || { echo "unit-cipher_gcm: FAIL: rtl/cipher_gcm/cipher_gcm.v missing"; exit 1; }
	@mkdir -p $(UNIT_GCM)
	$(PYTHON) tests/unit/cipher_gcm/gen_cipher_gcm.py --out $(UNIT_GCM)
	$(UNIT_VERILATOR) --top-module cipher_gcm_tb -I$(UNIT_GCM) -Mdir $(UNIT_GCM)/obj -o cipher_gcm_tb \
	    tests/unit/cipher_gcm/*.v rtl/cipher_gcm/*.v > $(UNIT_GCM)/build.log 2>&1 \
	    || { tail -n 30 $(UNIT_GCM)/build.log; echo "unit-cipher_gcm: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-cipher_gcm $(UNIT_GCM)/run.log $(UNIT_TIMEOUT) $(UNIT_GCM)/obj/cipher_gcm_tb $(UNIT_XRANDOM)

# The four-state smoke run takes about 6 minutes, so it is kept out of the CI set.
unit-cipher_gcm-four-state:
	@test -f rtl/cipher_gcm/cipher_gcm.v || { echo "unit-cipher_gcm-four-state: FAIL: rtl/cipher_gcm/cipher_gcm.v missing"; exit 1; }
	@mkdir -p $(UNIT_GCM)
	$(PYTHON) tests/unit/cipher_gcm/gen_cipher_gcm.py --out $(UNIT_GCM)
	$(UNIT_ICARUS) -o $(UNIT_GCM)/cipher_gcm_tb.vvp -I$(UNIT_GCM) -s cipher_gcm_tb \
	    tests/unit/cipher_gcm/*.v rtl/cipher_gcm/*.v
	$(UNIT_RUN) unit-cipher_gcm-four-state $(UNIT_GCM)/four_state.log 900 vvp -n $(UNIT_GCM)/cipher_gcm_tb.vvp +smoke

# ----------------------------------------------------------------------------
# key_store
# ----------------------------------------------------------------------------
UNIT_KEYS := $(UNIT_BUILD)/key_store

unit-key_store:
	@test -f rtl/keystore/key_store.v || { echo "unit-key_store: FAIL: rtl/keystore/key_store.v missing"; exit 1; }
	@mkdir -p $(UNIT_KEYS)
	$(PYTHON) tests/unit/key_store/gen_key_store.py --out $(UNIT_KEYS)
	$(UNIT_VERILATOR) --top-module key_store_tb -I$(UNIT_KEYS) -Mdir $(UNIT_KEYS)/obj -o key_store_tb \
	    tests/unit/key_store/key_store_tb.v rtl/keystore/*.v $(UNIT_COMMON) > $(UNIT_KEYS)/build.log 2>&1 \
	    || { tail -n 30 $(UNIT_KEYS)/build.log; echo "unit-key_store: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-key_store $(UNIT_KEYS)/run.log $(UNIT_TIMEOUT) $(UNIT_KEYS)/obj/key_store_tb $(UNIT_XRANDOM)
	$(UNIT_ICARUS) -o $(UNIT_KEYS)/key_store_tb.vvp -I$(UNIT_KEYS) -s key_store_tb \
	    tests/unit/key_store/key_store_tb.v rtl/keystore/*.v $(UNIT_COMMON)
	$(UNIT_RUN) unit-key_store-four-state $(UNIT_KEYS)/four_state.log $(UNIT_TIMEOUT) vvp -n $(UNIT_KEYS)/key_store_tb.vvp

# ----------------------------------------------------------------------------
# management_port
# ----------------------------------------------------------------------------
UNIT_MGMT := $(UNIT_BUILD)/management_port

unit-management_port:
	@test -f rtl/mgmt/management_port.v || { echo "unit-management_port: FAIL: rtl/mgmt/management_port.v missing"; exit 1; }
	@mkdir -p $(UNIT_MGMT)
	$(UNIT_VERILATOR) --top-module management_port_tb -Mdir $(UNIT_MGMT)/obj -o management_port_tb \
	    tests/unit/management_port/*.v rtl/mgmt/*.v $(UNIT_COMMON) > $(UNIT_MGMT)/build.log 2>&1 \
	    || { tail -n 30 $(UNIT_MGMT)/build.log; echo "unit-management_port: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-management_port $(UNIT_MGMT)/run.log $(UNIT_TIMEOUT) $(UNIT_MGMT)/obj/management_port_tb $(UNIT_XRANDOM)
	$(UNIT_ICARUS) -o $(UNIT_MGMT)/management_port_tb.vvp -s management_port_tb \
	    tests/unit/management_port/*.v rtl/mgmt/*.v $(UNIT_COMMON)
	$(UNIT_RUN) unit-management_port-four-state $(UNIT_MGMT)/four_state.log $(UNIT_TIMEOUT) \
	    vvp -n $(UNIT_MGMT)/management_port_tb.vvp

# Every counter held at one increment per cycle for 2^32 + 16 cycles takes
# about an hour, so this run is kept out of the CI set.
unit-management_port-saturation: unit-management_port
	$(UNIT_RUN) unit-management_port-saturation $(UNIT_MGMT)/saturation.log 5400 \
	    $(UNIT_MGMT)/obj/management_port_tb $(UNIT_XRANDOM) +saturate

# ----------------------------------------------------------------------------
# sector_staging
# ----------------------------------------------------------------------------
UNIT_STAGING := $(UNIT_BUILD)/sector_staging

unit-sector_staging:
	@test -f rtl/staging/sector_staging.v || { echo "unit-sector_staging: FAIL: rtl/staging/sector_staging.v missing"; exit 1; }
	@mkdir -p $(UNIT_STAGING)
	$(UNIT_VERILATOR) --top-module sector_staging_tb -Mdir $(UNIT_STAGING)/obj -o sector_staging_tb \
	    tests/unit/sector_staging/sector_staging_tb.v rtl/staging/*.v $(UNIT_COMMON) > $(UNIT_STAGING)/build.log 2>&1 \
	    || { tail -n 30 $(UNIT_STAGING)/build.log; echo "unit-sector_staging: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-sector_staging $(UNIT_STAGING)/run.log $(UNIT_TIMEOUT) $(UNIT_STAGING)/obj/sector_staging_tb $(UNIT_XRANDOM)
	$(UNIT_ICARUS) -o $(UNIT_STAGING)/sector_staging_tb.vvp -s sector_staging_tb \
	    tests/unit/sector_staging/sector_staging_tb.v rtl/staging/*.v $(UNIT_COMMON)
	$(UNIT_RUN) unit-sector_staging-four-state $(UNIT_STAGING)/four_state.log $(UNIT_TIMEOUT) \
	    vvp -n $(UNIT_STAGING)/sector_staging_tb.vvp +smoke
	$(UNIT_ICARUS) -o $(UNIT_STAGING)/slot_range_tb.vvp -s slot_range_tb \
	    tests/unit/sector_staging/slot_range_tb.v rtl/staging/*.v $(UNIT_COMMON)
	$(UNIT_RUN) unit-sector_staging-slot-range $(UNIT_STAGING)/slot_range.log $(UNIT_TIMEOUT) \
	    vvp -n $(UNIT_STAGING)/slot_range_tb.vvp

# ----------------------------------------------------------------------------
# frame_unpacker
# ----------------------------------------------------------------------------
UNIT_UNPACKER     := $(UNIT_BUILD)/frame_unpacker
UNIT_UNPACKER_RTL := rtl/sched/frame_unpacker.v rtl/sched/frame_packer.v

unit-frame_unpacker:
	@for file in $(UNIT_UNPACKER_RTL); do \
	    test -f $$file || { echo "unit-frame_unpacker: FAIL: $$file missing"; exit 1; }; \
	done
	@mkdir -p $(UNIT_UNPACKER)
	$(UNIT_ICARUS) -o $(UNIT_UNPACKER)/frame_unpacker_tb.vvp -s frame_unpacker_tb \
	    tests/unit/frame_unpacker/frame_unpacker_tb.v $(UNIT_UNPACKER_RTL) > $(UNIT_UNPACKER)/build.log 2>&1 \
	    || { cat $(UNIT_UNPACKER)/build.log; echo "unit-frame_unpacker: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-frame_unpacker $(UNIT_UNPACKER)/run.log $(UNIT_TIMEOUT) vvp -n $(UNIT_UNPACKER)/frame_unpacker_tb.vvp

# ----------------------------------------------------------------------------
# host_transport
# ----------------------------------------------------------------------------
# The read limits are set to 4 us by message, except the first case, which
# waits out the reset default of 1 ms.
UNIT_HOST     := $(UNIT_BUILD)/host_transport
UNIT_HOST_RTL := rtl/sched/host_transport.v rtl/sched/frame_unpacker.v rtl/sched/frame_packer.v \
                 rtl/sched/control_packer.v rtl/sched/sched_fifo.v

unit-host_transport:
	@for file in $(UNIT_HOST_RTL); do \
	    test -f $$file || { echo "unit-host_transport: FAIL: $$file missing"; exit 1; }; \
	done
	@mkdir -p $(UNIT_HOST)
	$(UNIT_ICARUS) -o $(UNIT_HOST)/host_transport_tb.vvp -s host_transport_tb \
	    tests/unit/host_transport/host_transport_tb.v $(UNIT_HOST_RTL) $(UNIT_COMMON) > $(UNIT_HOST)/build.log 2>&1 \
	    || { cat $(UNIT_HOST)/build.log; echo "unit-host_transport: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-host_transport $(UNIT_HOST)/run.log $(UNIT_TIMEOUT) vvp -n $(UNIT_HOST)/host_transport_tb.vvp

# ----------------------------------------------------------------------------
# command_scheduler
# ----------------------------------------------------------------------------
UNIT_SCHED     := $(UNIT_BUILD)/command_scheduler
UNIT_SCHED_RTL := rtl/sched/command_scheduler.v rtl/sched/sched_fifo.v

unit-command_scheduler:
	@test -f rtl/sched/command_scheduler.v || { echo "unit-command_scheduler: FAIL: rtl/sched/command_scheduler.v missing"; exit 1; }
	@mkdir -p $(UNIT_SCHED)
	$(UNIT_VERILATOR) --top-module command_scheduler_tb -Mdir $(UNIT_SCHED)/obj -o command_scheduler_tb \
	    tests/unit/command_scheduler/command_scheduler_tb.v $(UNIT_SCHED_RTL) $(UNIT_COMMON) > $(UNIT_SCHED)/build.log 2>&1 \
	    || { tail -n 30 $(UNIT_SCHED)/build.log; echo "unit-command_scheduler: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-command_scheduler $(UNIT_SCHED)/run.log $(UNIT_TIMEOUT) $(UNIT_SCHED)/obj/command_scheduler_tb \
	    $(UNIT_XRANDOM)
	$(UNIT_ICARUS) -o $(UNIT_SCHED)/command_scheduler_tb.vvp -s command_scheduler_tb \
	    tests/unit/command_scheduler/command_scheduler_tb.v $(UNIT_SCHED_RTL) $(UNIT_COMMON)
	$(UNIT_RUN) unit-command_scheduler-four-state $(UNIT_SCHED)/four_state.log $(UNIT_TIMEOUT) \
	    vvp -n $(UNIT_SCHED)/command_scheduler_tb.vvp

# ----------------------------------------------------------------------------
# sweep_engine
# ----------------------------------------------------------------------------
UNIT_SWEEP     := $(UNIT_BUILD)/sweep_engine
UNIT_SWEEP_RTL := rtl/sweep/sweep_engine.v rtl/sched/sched_fifo.v

unit-sweep_engine:
	@test -f rtl/sweep/sweep_engine.v || { echo "unit-sweep_engine: FAIL: rtl/sweep/sweep_engine.v missing"; exit 1; }
	@mkdir -p $(UNIT_SWEEP)
	$(UNIT_VERILATOR) --top-module sweep_engine_tb -Mdir $(UNIT_SWEEP)/obj -o sweep_engine_tb \
	    tests/unit/sweep_engine/sweep_engine_tb.v $(UNIT_SWEEP_RTL) $(UNIT_COMMON) > $(UNIT_SWEEP)/build.log 2>&1 \
	    || { tail -n 30 $(UNIT_SWEEP)/build.log; echo "unit-sweep_engine: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-sweep_engine $(UNIT_SWEEP)/run.log $(UNIT_TIMEOUT) $(UNIT_SWEEP)/obj/sweep_engine_tb $(UNIT_XRANDOM)
	$(UNIT_ICARUS) -o $(UNIT_SWEEP)/sweep_engine_tb.vvp -s sweep_engine_tb \
	    tests/unit/sweep_engine/sweep_engine_tb.v $(UNIT_SWEEP_RTL) $(UNIT_COMMON) > $(UNIT_SWEEP)/icarus.log 2>&1 \
	    || { cat $(UNIT_SWEEP)/icarus.log; echo "unit-sweep_engine-four-state: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-sweep_engine-four-state $(UNIT_SWEEP)/four_state.log $(UNIT_TIMEOUT) \
	    vvp -n $(UNIT_SWEEP)/sweep_engine_tb.vvp

# ----------------------------------------------------------------------------
# media_transport
# ----------------------------------------------------------------------------
UNIT_MEDIA     := $(UNIT_BUILD)/media_transport
UNIT_MEDIA_RTL := rtl/sched/media_transport.v rtl/sched/frame_packer.v rtl/sched/frame_unpacker.v \
                  rtl/sched/control_packer.v rtl/sched/sched_fifo.v

unit-media_transport:
	@test -f rtl/sched/media_transport.v || { echo "unit-media_transport: FAIL: rtl/sched/media_transport.v missing"; exit 1; }
	@mkdir -p $(UNIT_MEDIA)
	$(UNIT_VERILATOR) --top-module media_transport_tb -Mdir $(UNIT_MEDIA)/obj -o media_transport_tb \
	    tests/unit/media_transport/media_transport_tb.v $(UNIT_MEDIA_RTL) $(UNIT_COMMON) > $(UNIT_MEDIA)/build.log 2>&1 \
	    || { tail -n 30 $(UNIT_MEDIA)/build.log; echo "unit-media_transport: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-media_transport $(UNIT_MEDIA)/run.log $(UNIT_TIMEOUT) $(UNIT_MEDIA)/obj/media_transport_tb $(UNIT_XRANDOM)

# ----------------------------------------------------------------------------
# common
# ----------------------------------------------------------------------------
UNIT_CDC     := $(UNIT_BUILD)/common
UNIT_CDC_RTL := rtl/common/async_fifo.v rtl/common/bus_handshake.v rtl/common/reset_sync.v rtl/common/sync_bit.v
UNIT_PROOFS  := prove_depth4 prove_depth8 cover_depth4

unit-common:
	@for file in $(UNIT_CDC_RTL); do \
	    test -f $$file || { echo "unit-common: FAIL: $$file missing"; exit 1; }; \
	done
	@mkdir -p $(UNIT_CDC)
	$(UNIT_VERILATOR) --top-module common_tb -Mdir $(UNIT_CDC)/obj -o common_tb \
	    tests/unit/common/*.v $(UNIT_CDC_RTL) > $(UNIT_CDC)/build.log 2>&1 \
	    || { tail -n 30 $(UNIT_CDC)/build.log; echo "unit-common: FAIL: build"; exit 1; }
	$(UNIT_RUN) unit-common $(UNIT_CDC)/run.log $(UNIT_TIMEOUT) $(UNIT_CDC)/obj/common_tb $(UNIT_XRANDOM)
	@for task in $(UNIT_PROOFS); do \
	    (cd tests/unit/common && timeout 600 sby -f -d $(abspath $(UNIT_CDC))/formal_$$task async_fifo_gray.sby $$task) \
	        > $(UNIT_CDC)/formal_$$task.log 2>&1 \
	        || { grep "summary\|DONE\|ERROR" $(UNIT_CDC)/formal_$$task.log | tail -n 12; \
	             echo "unit-common: FAIL: $$task did not pass"; exit 1; }; \
	    grep -q "DONE (PASS" $(UNIT_CDC)/formal_$$task.log \
	        || { echo "unit-common: FAIL: $$task has no PASS"; exit 1; }; \
	    echo "unit-common: $$task PASS"; \
	done
	$(UNIT_ICARUS) -o $(UNIT_CDC)/common_tb.vvp -s common_tb tests/unit/common/*.v $(UNIT_CDC_RTL) \
	    > $(UNIT_CDC)/four_state_build.log 2>&1 \
	    || { cat $(UNIT_CDC)/four_state_build.log; echo "unit-common: FAIL: four-state build"; exit 1; }
	$(UNIT_RUN) unit-common-four-state $(UNIT_CDC)/four_state.log 300 vvp -n $(UNIT_CDC)/common_tb.vvp
