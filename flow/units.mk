# ============================================================================
# units.mk : synthesis units, their modules and sources
# ============================================================================
# Each unit is synthesized alone to its own netlist. The instance is its
# flattened name in the top level, and params must list exactly the
# parameters that the instance sets, because the glue is checked against them.
# ooc gives the out-of-context clocks, a third faster than mhz, with the
# port patterns of every clock but the one that takes the remaining ports.
# boundary lists the inputs that come straight from a flip-flop in the glue,
# the outputs allowed to be combinational and the ports that face the cipher
# unit (flow/check_boundaries.py).

TOP_MODULE     := khardung_top

# Each unit reads only its own files and the modules that it instantiates,
# because the text of another unit's file shifts the names that Yosys gives
# a netlist's cells, and renamed cells no longer match the committed
# placement. The transports share the frame packers and unpacker.
SCHED_LINK_SOURCES := rtl/sched/control_packer.v rtl/sched/frame_packer.v rtl/sched/frame_unpacker.v \
                      rtl/sched/sched_fifo.v
COMMON_SOURCES := $(sort $(wildcard rtl/common/*.v))
GLUE_SOURCES   := $(sort $(wildcard rtl/top/*.v)) $(COMMON_SOURCES)
GLUE_DEFINES_x := -DVARIANT_X
GLUE_DEFINES_g := -DVARIANT_G

SHELL_UNITS    := link_host link_media staging scheduler host_transport media_transport \
                  sweep lock_client keystore mgmt
CIPHER_UNITS_x := cipher_xts
CIPHER_UNITS_g := cipher_gcm

# Link endpoints hold I/O primitives and are placed only in the full run.
OOC_UNITS      := staging scheduler host_transport media_transport sweep lock_client keystore mgmt \
                  cipher_xts cipher_gcm

# ----------------------------------------------------------------------------
# Link endpoints
# ----------------------------------------------------------------------------
link_host.module    := link_endpoint
link_host.stub      := rtl/link/link_endpoint.v
link_host.instance  := u_shell.u_host_link
link_host.params    := NUM_RX_CLASSES=2 NUM_TX_CLASSES=2 RX_CAP_0=16 RX_CAP_1=72 TX_ECLK_BRIDGE=0 TX_SCLK_PLL=0
link_host.mhz       := 150
link_host.boundary  := --registered "arst_rx_n arst_tx_n arst_core_n"
link_host.sources   := $(sort $(wildcard rtl/link/*.v)) $(COMMON_SOURCES)

link_media.module   := link_endpoint
link_media.stub     := rtl/link/link_endpoint.v
link_media.instance := u_shell.u_media_link
link_media.params   := NUM_RX_CLASSES=3 NUM_TX_CLASSES=2 RX_CAP_0=16 RX_CAP_1=48 RX_CAP_2=48 TX_ECLK_BRIDGE=0 TX_SCLK_PLL=0
link_media.mhz      := 150
link_media.boundary := --registered "arst_rx_n arst_tx_n arst_core_n"
link_media.sources  := $(sort $(wildcard rtl/link/*.v)) $(COMMON_SOURCES)

# ----------------------------------------------------------------------------
# Core-clock shell units
# ----------------------------------------------------------------------------
staging.module      := sector_staging
staging.stub        := rtl/staging/sector_staging.v
staging.instance    := u_shell.u_staging
staging.params      :=
staging.mhz         := 90
# The staging write and read ports are arbitrated, so each ready depends on
# the other port's valid, three to five levels deep.
staging.boundary    := --registered arst_core_n --allow "wa_ready wb_ready ra_req_ready rb_req_ready mr_req_ready"
staging.ooc         := clk_core=120
staging.sources     := $(sort $(wildcard rtl/staging/*.v)) $(COMMON_SOURCES)

scheduler.module    := command_scheduler
scheduler.stub      := rtl/sched/command_scheduler.v
scheduler.instance  := u_shell.u_scheduler
scheduler.params    :=
scheduler.mhz       := 90
scheduler.boundary  := --registered arst_core_n
scheduler.ooc       := clk_core=120
scheduler.sources   := rtl/sched/command_scheduler.v rtl/sched/sched_fifo.v $(COMMON_SOURCES)

host_transport.module   := host_transport
host_transport.stub     := rtl/sched/host_transport.v
host_transport.instance := u_shell.u_host_transport
host_transport.params   :=
host_transport.mhz      := 90
host_transport.boundary := --registered arst_core_n
host_transport.ooc      := clk_core=120
host_transport.sources  := rtl/sched/host_transport.v $(SCHED_LINK_SOURCES) $(COMMON_SOURCES)

media_transport.module   := media_transport
media_transport.stub     := rtl/sched/media_transport.v
media_transport.instance := u_shell.u_media_transport
media_transport.params   :=
media_transport.mhz      := 90
media_transport.boundary := --registered arst_core_n --facing "enc_out_* enc_sts_* dec_*"
media_transport.ooc      := clk_core=120
media_transport.sources  := rtl/sched/media_transport.v $(SCHED_LINK_SOURCES) $(COMMON_SOURCES)

sweep.module        := sweep_engine
sweep.stub          := rtl/sweep/sweep_engine.v
sweep.instance      := u_shell.u_sweep
sweep.params        :=
sweep.mhz           := 90
sweep.boundary      := --registered arst_core_n
sweep.ooc           := clk_core=120
sweep.sources       := rtl/sweep/sweep_engine.v rtl/sched/sched_fifo.v $(COMMON_SOURCES)

lock_client.module   := lock_client
lock_client.stub     := rtl/sweep/lock_client.v
lock_client.instance := u_shell.u_lock_client
lock_client.params   :=
lock_client.mhz      := 150
lock_client.boundary := --registered "arst_core_n arst_sram_n board_rst_n"
lock_client.ooc      := clk_sram=200:sram_*,rst_sram_n,arst_sram_n,board_rst_n clk_core=120
# Only the lock client's own sources are read: Yosys names and maps the cells
# of a unit differently when another module's text in its sources changes.
lock_client.sources  := rtl/sweep/lock_client.v $(COMMON_SOURCES)

keystore.module     := key_store
keystore.stub       := rtl/keystore/key_store.v
keystore.instance   := u_shell.u_key_store
keystore.params     :=
keystore.mhz        := 90
keystore.boundary   := --registered arst_core_n --facing "rk_*"
# The static placer leaves half of the key store's block RAMs overlapping
# after 15,000 iterations out of context, so this run uses the analytic one.
keystore.placer     := --placer heap
keystore.ooc        := clk_core=120
keystore.sources    := $(sort $(wildcard rtl/keystore/*.v)) $(COMMON_SOURCES)

mgmt.module         := management_port
mgmt.stub           := rtl/mgmt/management_port.v
mgmt.instance       := u_shell.u_management
mgmt.params         :=
mgmt.mhz            := 90
mgmt.boundary       := --registered "arst_core_n arst_qspi_n"
mgmt.ooc            := qspi_sck=67:qspi_*,arst_qspi_n clk_core=120
mgmt.sources        := $(sort $(wildcard rtl/mgmt/*.v)) $(COMMON_SOURCES)

# ----------------------------------------------------------------------------
# Cipher units
# ----------------------------------------------------------------------------
cipher_xts.module   := cipher_xts
cipher_xts.stub     := rtl/cipher_xts/cipher_xts.v
cipher_xts.instance := u_cipher
cipher_xts.params   :=
cipher_xts.mhz      := 90
# The output readies also count the job's words into the status register,
# which holds a status until its last word has left, so they pass up to five
# levels.
cipher_xts.boundary := --registered rst_n --facing "enc_* dec_* rk_* creg_* cipher_event" \
                      --deep "enc_out_ready dec_out_ready enc_sts_ready dec_sts_ready"
cipher_xts.ooc      := clk=120
cipher_xts.sources  := $(sort $(wildcard rtl/cipher_xts/*.v)) $(COMMON_SOURCES)

cipher_gcm.module   := cipher_gcm
cipher_gcm.stub     := rtl/cipher_gcm/cipher_gcm.v
cipher_gcm.instance := u_cipher
cipher_gcm.params   :=
cipher_gcm.mhz      := 90
# The output readies also count the job's words into the status register,
# which holds a status until its last word has left, so they pass up to five
# levels.
cipher_gcm.boundary := --registered rst_n --facing "enc_* dec_* rk_* creg_* cipher_event" \
                      --deep "enc_out_ready dec_out_ready enc_sts_ready dec_sts_ready"
cipher_gcm.ooc      := clk=120
cipher_gcm.sources  := $(sort $(wildcard rtl/cipher_gcm/*.v)) $(COMMON_SOURCES)
