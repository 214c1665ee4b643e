# ============================================================================
# smoke.mk : cipher_gcm smoke bench, results and lane rate
# ============================================================================

PYTHON      ?= python3
SMOKE_GCM   ?= build/gcm_rtl/smoke
SMOKE_SEED  ?= 1
SMOKE_JOBS  ?= 3

.PHONY: smoke-cipher_gcm

smoke-cipher_gcm:
	@test -f rtl/cipher_gcm/cipher_gcm.v || { echo "smoke-cipher_gcm: FAIL: rtl/cipher_gcm/cipher_gcm.v missing"; exit 1; }
	@mkdir -p $(SMOKE_GCM)
	$(PYTHON) tests/unit/cipher_gcm_smoke/gen_cipher_gcm_smoke.py --out $(SMOKE_GCM) --seed $(SMOKE_SEED)
	verilator --binary --timing -O3 -j $(SMOKE_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module cipher_gcm_smoke_tb \
	    -Mdir $(SMOKE_GCM)/obj -o cipher_gcm_smoke_tb tests/unit/cipher_gcm_smoke/cipher_gcm_smoke_tb.v \
	    rtl/cipher_gcm/*.v > $(SMOKE_GCM)/build.log 2>&1 \
	    || { tail -n 30 $(SMOKE_GCM)/build.log; echo "smoke-cipher_gcm: FAIL: build"; exit 1; }
	cd $(SMOKE_GCM) && $(abspath tests/unit/common/run_bench.sh) smoke-cipher_gcm run.log 300 ./obj/cipher_gcm_smoke_tb
