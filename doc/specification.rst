.. ============================================================================
.. specification.rst : volume-encryption engine specification
.. ============================================================================

=====================================
khardung-ice Volume-Encryption Engine
=====================================

-------------
Specification
-------------

1 Design
========

The engine is an inline volume-encryption engine on an LFE5U-85F-8 in
CABGA756. It sits between the storage port of the DPU (the host link) and the
drive-side bridge (the media link). Sectors are plaintext on the host link and
ciphertext with 64 bytes of metadata on the media link. Each volume has an old
and a new key slot and a watermark. Sectors below the watermark are written
under the new key and sectors at or above it under the old key. A sweep reads
the volume above the watermark, decrypts it under the old key, encrypts it
under the new one and writes it back while host I/O continues. A lock table in
an external SRAM holds back host commands that would meet a stripe that the
sweep is rewriting.

The design is split into a shell and a cipher unit. The shell contains both
link endpoints, sector staging, the command scheduler, the sweep engine with
its SRAM client, the key store and the management port. It is synthesized and
placed once and is the same in both variants. The cipher unit is variant X
(AES-256-XTS, IEEE Std 1619) or variant G (AES-256-GCM, NIST SP 800-38D).
Both cipher units have the port list of section 1.3.

1.1 Units
---------

The units are listed below with the LUT and block RAM estimates of the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 8 8 8

   * - Unit
     - Module
     - Clocks
     - Count
     - LUTs each
     - RAMs each
   * - Link endpoint (geared LVDS, deskew, framing, CRC, replay buffer)
     - ``link_endpoint``
     - link RX, link TX, core
     - 2
     - 3,000
     - 8
   * - Sector staging, 24 sectors with metadata and ECC
     - ``sector_staging``
     - core
     - 1
     - 1,800
     - 50
   * - Command scheduler and collision ordering
     - ``command_scheduler``
     - core
     - 1
     - 2,000
     - 8
   * - Sweep engine, watermarks, SRAM lock-table client
     - ``sweep_engine``
     - core, SRAM
     - 1
     - 2,500
     - 4
   * - Key store, 128 slots of expanded keys with parity
     - ``key_store``
     - core
     - 1
     - 2,500
     - 32
   * - Management port, registers, counters
     - ``management_port``
     - QSPI, core
     - 1
     - 1,200
     - 2
   * - X only: AES-256 forward and inverse lanes, tweak engine
     - ``cipher_xts``
     - core
     - 1
     - 27,500
     - 0
   * - G only: AES-256 counter-mode lane
     - ``cipher_gcm``
     - core
     - 2
     - 12,000
     - 0
   * - G only: GHASH and tag check
     - ``cipher_gcm``
     - core
     - 2
     - 5,000
     - 2

The shell totals 16,000 LUTs and 112 RAMs. Variant X totals 43,500 LUTs and
112 RAMs, and variant G totals 50,000 LUTs and 116 RAMs. No multipliers are
used. The sums and the device fill are checked in section 8.1.

Every output of a core-clock unit comes from a flip-flop or lies at most two
LUT levels behind flip-flops, and no output depends combinationally on an
input of its unit, so no timing path runs through two units. The ready of an
input stream comes from a skid buffer or from state computed one cycle
ahead. The query ports of the scheduler (``wd_query``, ``rs_query`` and
``rq``/``hq``) register the request and the answer, so the answer comes two
cycles after the request, and the transports hold each request for three
cycles and take the answer in the third. The ``sq`` port of the sweep engine,
the ``gq`` port of the key store and the ``bq`` port of the scheduler answer
in the cycle after the request. The staging readies are the only listed
exception, because its read and write ports are arbitrated and each
ready depends on the other port's valid. ``flow/check_boundaries.py`` checks
every unit netlist against these rules (``make flow-boundaries``), and each
unit is timed out of context at 120 MHz in a harness that registers every
port.

The scheduler's ports for key-slot binding and for the sweep contexts are
given below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 20 54

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``bq_slot``
     - 7
     - key store to scheduler
     - slot of the KEY_COMMAND being decided, from the cycle after its write
   * - ``bq_bound``
     - 1
     - scheduler to key store
     - the slot on ``bq_slot`` in the previous cycle was bound (section 5.7)
   * - ``sweep_running``
     - 2
     - sweep engine to scheduler
     - bit c set while sweep context c runs
   * - ``sweep_volume``
     - 12
     - sweep engine to scheduler
     - volume of context 0 in bits 5:0 and of context 1 in bits 11:6

With one context built (section 5.9) the sweep engine drives context 1's bits
to zero. The scheduler refuses writes to the volume registers of the volume of
each running context, and lends the sweep pool only while neither context
runs.

1.2 Sector paths
----------------

A sector passes the engine once in each direction of its path. The four
paths are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Operation
     - Path
   * - Host write
     - Host RX, staging (plaintext), encrypt lane, media TX. The staging slots
       are reserved before the write grant and each is freed when its media
       frame has been passed to the link.
   * - Host read
     - Media RX, decrypt lane, staging (plaintext), host TX. Read data is sent
       by the bridge only against a grant, and to the host only when all
       sectors of the command have passed their checks.
   * - Sweep
     - Media RX, decrypt lane (old slot), staging, encrypt lane (new slot),
       media TX. The watermark advances on the media acknowledgement.
   * - Management
     - QSPI, register bus in the core clock. Key words reach only the key
       store.

1.3 Cipher unit ports
---------------------

The cipher unit (``cipher_xts`` or ``cipher_gcm``) runs entirely on clk_core
and has an active-low synchronous ``rst_n``. While ``rst_n`` is asserted all
valid and ready outputs are low. The unit has an encrypt lane (staging to media
TX framer), a decrypt lane (media RX to staging), one round-key read port and
a register window. The encrypt lane ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``enc_job_valid`` / ``enc_job_ready``
     - in / out
     - 1
     - one job is one sector
   * - ``enc_job_slot``
     - in
     - 7
     - key slot
   * - ``enc_job_generation``
     - in
     - 16
     - install generation of the slot
   * - ``enc_job_volume``
     - in
     - 16
     - volume
   * - ``enc_job_lba``
     - in
     - 32
     - volume-relative LBA
   * - ``enc_job_tag``
     - in
     - 8
     - shell job id, returned with the status
   * - ``enc_in_valid`` / ``enc_in_ready``
     - in / out
     - 1
     - plaintext words, 256 per job, in order
   * - ``enc_in_data``
     - in
     - 128
     - plaintext word
   * - ``enc_in_error``
     - in
     - 1
     - staging double-bit error on this word
   * - ``enc_out_valid`` / ``enc_out_ready``
     - out / in
     - 1
     - ciphertext words, 256 per job, in job order
   * - ``enc_out_data``
     - out
     - 128
     - ciphertext word
   * - ``enc_sts_valid`` / ``enc_sts_ready``
     - out / in
     - 1
     - one status per job, after its last output word
   * - ``enc_sts_tag``
     - out
     - 8
     - job id
   * - ``enc_sts_code``
     - out
     - 3
     - status code (table below)
   * - ``enc_sts_nonce``
     - out
     - 96
     - G nonce used, zero in X
   * - ``enc_sts_auth``
     - out
     - 128
     - G tag, zero in X

The decrypt lane has the same ports with the prefix ``dec_``, without
``dec_in_error``, and with two more job inputs, ``dec_job_nonce[95:0]`` and
``dec_job_auth[127:0]``, taken from the sector's metadata and ignored in X.
A 128-bit word j holds sector bytes 16j to 16j+15 with byte 16j in bits
127:120. ``sts_nonce``, ``sts_auth``, ``dec_job_nonce``, ``dec_job_auth`` and
``rk_rsp_data`` hold byte 0 in their top bits, as data words do. The status codes of both lanes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Code
     - Meaning
     - Output words
   * - 0
     - done
     - 256 result words
   * - 1
     - tag failure (decrypt lane only)
     - 256 words, which the shell discards
   * - 2
     - key parity error
     - 256 words, the shell aborts the frame
   * - 3
     - nonce exhausted (encrypt lane, G)
     - 256 zero words, the shell aborts the frame
   * - 4
     - data error (``enc_in_error`` seen)
     - 256 words, the shell aborts the frame

Each job produces 256 output words and one status, so the shell's flow does
not depend on the outcome. The lane may accept the next job and fetch its round
keys while the previous job is running. The round-key read port is listed
below. Both lanes and the X tweak engine use it, and the cipher unit
arbitrates between them.

.. list-table::
   :header-rows: 1
   :widths: 32 10 10 48

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rk_req_valid`` / ``rk_req_ready``
     - out / in
     - 1
     - request handshake
   * - ``rk_req_slot``
     - out
     - 7
     - key slot
   * - ``rk_req_index``
     - out
     - 5
     - X: 0 to 14 round keys of K1, 16 to 30 of K2. G: 0 to 14.
   * - ``rk_rsp_valid``
     - in
     - 1
     - three cycles after the accepted request, in request order
   * - ``rk_rsp_data``
     - in
     - 128
     - round key
   * - ``rk_rsp_parity_error``
     - in
     - 1
     - byte parity of this round key is wrong

The register window covers addresses 0x800 to 0x8FF of the register map. Its
ports are listed below. ``cipher_event[7:0]`` carries one-cycle pulses for the
counters and sticky bits. Bit 0 is nonce exhausted and the other bits are zero
in X.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``creg_valid``
     - in
     - 1
     - one-cycle request
   * - ``creg_write``
     - in
     - 1
     - write when high
   * - ``creg_addr``
     - in
     - 8
     - byte address within the window, word aligned
   * - ``creg_wdata``
     - in
     - 32
     - write data
   * - ``creg_ack``
     - out
     - 1
     - within 6 cycles of ``creg_valid``
   * - ``creg_rdata``
     - out
     - 32
     - read data, valid with ``creg_ack``
   * - ``cipher_event``
     - out
     - 8
     - event pulses

The boundary between the shell and the cipher unit is registered on both
sides, ready included, because the cipher unit is placed again for each
variant and seed while the shell keeps its committed placement. Every signal
that crosses it leaves a flip-flop on the sending side and enters a
flip-flop on the receiving side, at most through the valid and ready logic
of a two-entry skid buffer with registered outputs and a registered ready.
Each skid buffer passes one transfer per cycle, so a stream loses no rate
and gains one cycle of latency on each side. The registers of each port
group are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Ports
     - Shell side
     - Cipher side
   * - ``enc_job``
     - skid buffer in the shell top level, after the scheduler
     - X: skid buffer. G: job register whose ready is set only when the
       lane will take the job in the next cycle
   * - ``enc_in``
     - skid buffer in the shell top level, after the scheduler
     - skid buffer
   * - ``enc_out``
     - skid buffer of the media transport
     - skid buffer
   * - ``enc_sts``
     - status registers of the media transport, ``enc_sts_ready`` a
       flip-flop
     - status register
   * - ``dec_job``, ``dec_in``
     - skid buffers of the media transport
     - skid buffers
   * - ``dec_out``, ``dec_sts``
     - skid buffers of the media transport
     - skid buffer, status register
   * - ``rk_req``, ``rk_rsp``
     - key store: ``rk_req_ready`` is its reset flip-flop, the request enters
       the block RAM address and enable, the response leaves registers
     - skid buffer on the request, response registers
   * - ``creg``, ``cipher_event``
     - registers in the shell top level, both ways
     - X: ``creg_ack`` register. G: request, answer and event registers

The status register holds a lane's status until the job's last output word
has been accepted at the port, and loads it in that cycle when the status is
already there, so a status is valid in the cycle after its last word was
accepted, or later when the lane's status comes later. In G the encrypt job
register is loaded only when the lane will accept the job in the next cycle,
and the window registers delay each access by one cycle as well, so jobs and
window accesses reach the write counters in their order at the port. The
points of sections 1.4 and 1.5 describe the lanes behind these registers.
An X window access is acknowledged one cycle after ``creg_valid``, and a G
access as section 1.5 gives, within the 6 cycles above. The shell registers
add one cycle each way, so every answer reaches the management port within
8 cycles of its request, the bound of the QSPI read (section 8.10).

``flow/check_boundaries.py`` holds the facing ports of both cipher units,
of the media transport and of the key store to these rules
(``--facing`` in ``flow/units.mk``). It fails a facing output that is not
driven straight by a flip-flop or block RAM, a facing input that passes more
than three LUT levels before a register, and a facing input that reaches an
output. Three levels are the valid and ready logic of the skid buffer after
synthesis. The output and status readies of both cipher units are listed
exceptions (``--deep``) of up to five levels, because they also count the
job's words into the status register.

1.4 Variant X cipher unit
-------------------------

``cipher_xts`` has an encrypt lane and a decrypt lane of five round units
each and one tweak engine shared by both. The AES state inside a round unit is
held in a tower basis, GF((2^4)^2), so one loop stage holds only the byte
inversion and the other every linear step. Round keys are mapped into that
basis when they are loaded. The points that the port list leaves open are
fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Behaviour
   * - Job acceptance
     - ``job_ready`` is high when the next of the lane's two sector contexts
       is free and no other job of the lane is being prepared. A context is
       freed when its last block enters the output FIFO.
   * - Input words
     - may arrive before their job is accepted. ``in_ready`` depends only on
       the input FIFO (16 words encrypt, 32 words decrypt).
   * - Round-key fetch
     - K2 first (indices 16 to 30), then K1 (0 to 14). The arbiter alternates
       between the lanes when both request, and each response is taken
       exactly three cycles after its request was accepted.
   * - Keys before data
     - a job's blocks enter the round units only after all 30 of its round
       keys have arrived and been checked, so a parity error cannot arrive
       after its data has started.
   * - Missing response
     - ``rk_rsp_valid`` low in the cycle a response is due gives status 2.
   * - Status precedence
     - code 2 wins over code 4. The 256 output words are produced in every
       case.
   * - Status timing
     - the status is valid in the cycle after the job's last output word was
       accepted. The last word of the next job is held until that status has
       been accepted.
   * - Round-key word
     - byte 0 of the round key in bits 127:120, as in the data words.
   * - Unused inputs
     - the job generation and volume of both lanes, ``dec_job_nonce``,
       ``dec_job_auth``, ``creg_write``, ``creg_addr`` and ``creg_wdata`` are
       ignored and may be X.
   * - Register window
     - every access is acknowledged one cycle after ``creg_valid`` with read
       data 0, and ``cipher_event`` is 0.

A lane accepts 10 blocks in every 28 cycles, and sector boundaries cost no
cycles. With back-to-back jobs on both lanes the unit testbench measured a
mean of 716.8 cycles per sector per lane (716 to 718), as recorded in the
unit's description (cipher_xts, section 3). An
isolated sector takes 836 cycles (encrypt) or 837 cycles (decrypt) from its
first input word to its last output word.

1.5 Variant G cipher unit
-------------------------

``cipher_gcm`` has two AES-256 counter-mode lanes (``gcm_lane``), each with a
GHASH unit of its own (``gcm_ghash``), the write counters and limits of the
128 key slots with the register window (``gcm_nonce``), and the arbiter of the
round-key port. Both lanes run AES forward. The encrypt lane takes plaintext
from staging and returns ciphertext, and the decrypt lane takes ciphertext
from the media link and returns plaintext. A lane has five round units of the
variant X design, each iterating the 14 rounds over two interleaved blocks in
the tower basis, so a block pair takes 28 cycles.

For each job a lane encrypts 258 counter blocks under the slot's key. The
zero block gives the hash key H, J0 (the nonce followed by 32'h0000_0001)
gives E(K, J0), which masks the tag, and the 256 increments of J0 that follow
give the keystream. GHASH runs over the AAD block, the 256 ciphertext words
and the length block (len(A) = 128 and len(C) = 32,768 bits). It takes one
block every three cycles through a 43-bit digit multiplier. Blocks alternate
between two chains that each multiply by H^2, and the length block is
multiplied by H, so the addition of the next block is registered outside the
multiplier loop. Each sector context keeps its own H and H^2, and the next
sector starts in the slot after the current length block.

A keystream block is issued only when its input word is already in the input
FIFO and both the output FIFO and the GHASH FIFO have room for its result, so
the round units never stall. The GHASH FIFO holds 16 blocks, because a
credit freed by GHASH returns as a block at the FIFO head up to 42 cycles
later (section 8.4). The points that the port list leaves open are fixed as
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Behaviour
   * - Job acceptance
     - ``job_ready`` comes from a register and is high when the next of the
       lane's two sector contexts is free and no other job of the lane is
       being prepared. A context is freed when the last output word of its
       job is accepted. The next job is prepared while the previous sector
       runs.
   * - Input words
     - may arrive before their job is accepted. ``in_ready`` depends only on
       the input FIFO, which holds 32 words in each lane.
   * - Round-key fetch
     - indices 0 to 14 in order. rk0 whitens the counter block, rk1 to rk13
       are loaded into the key RAM of every round unit in the tower basis,
       and rk14 is added at the exit of the last round. The arbiter
       alternates between the lanes when both request, and each response is
       taken exactly three cycles after its request was accepted.
   * - Missing response
     - ``rk_rsp_valid`` low in the cycle a response is due gives status 2.
   * - Keys before data
     - a job's counter blocks enter the round units only after all 15 of its
       round keys have arrived and, in the encrypt lane, its write counter
       has been taken.
   * - Write counter
     - an encrypt job requests the slot's counter in the cycle of its
       acceptance. ``gcm_nonce`` serves counter requests and window accesses
       one at a time in arrival order, and a job goes first when both arrive
       in the same cycle, so a window write in that cycle applies after the
       job. The job reads the counter and the limit and, when the counter is
       valid and below the limit, writes back the counter plus one. The
       nonce is that of section 4.3.
   * - Refused job
     - the counter is not valid or not below the limit. The counter is left
       as it was, the job gives 256 zero words and status 3 with zero
       ``sts_nonce`` and ``sts_auth``, and ``cipher_event[0]`` pulses once
       before the job's first output word.
   * - Status precedence
     - encrypt lane: 3, then 2, then 4. Decrypt lane: 2, then 1. The 256
       output words are produced in every case.
   * - Status timing
     - the last output word of a job is held until the job's tag is known,
       and the status is valid in the cycle after that word was accepted.
       The last word of the next job is held until that status has been
       accepted.
   * - Status fields
     - ``sts_nonce`` is the nonce issued (encrypt) or ``dec_job_nonce``
       (decrypt). ``sts_auth`` is the tag that the lane computed, so on a
       tag failure it differs from ``dec_job_auth``.
   * - Register window
     - the registers of section 4.4. Every access is acknowledged at the
       unit's ports 4 cycles after ``creg_valid``, or 5 or 6 cycles when it
       meets an encrypt job's counter request, with read data in the same
       cycle, and the next access must wait for the acknowledgement. An
       access that meets a job is served in the job's last cycle and sees
       its result. GCM_SLOT reads back the selected slot, and the counter
       and limit registers read the live counter and limit of that slot,
       from a copy of its entries that every table write to it updates.
       Window addresses 0x818 to 0x8FC read zero and ignore writes.
   * - Reset
     - while ``rst_n`` is low, every valid and ready output and ``creg_ack``
       are low. The next rising edge clears the control state, the FIFOs,
       the blocks in flight, the two holding registers of the high halves
       and every valid flag of the counter and limit tables. A counter that
       is not valid reads as zero and refuses every job, and a limit that
       has not been written since the reset reads as zero.

The smoke bench of the unit (``make smoke-cipher_gcm``) ran 16 back-to-back
jobs on both lanes at once, without backpressure, on commit 591bb6d, and
every output word, nonce, tag and status matched the AES-GCM of the
reference model. Its figures are given below (run record cipher_gcm
Out-of-Context Runs, section 5).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Steady state, jobs 3 to 15, both lanes
     - 774 cycles (8.60 us) per sector per lane
   * - GHASH bound, 258 x 3
     - 774 cycles
   * - Counter-mode bound, 258 x 28 / 10
     - 722.4 cycles
   * - Isolated sector, first input word to last output word
     - 858 cycles (encrypt), 855 cycles (decrypt)

The unit testbench written from the specification (``make unit-cipher_gcm``)
passed on the same commit and also measured 774.0 cycles per sector. The
write counters are proved by ``make formal-cipher_gcm`` with two slots and
full 64-bit counters, by k-induction at depth 10 on smtbmc with z3. On the
current RTL the proof also bounds every window acknowledgement to 4 cycles
after the access reaches ``gcm_nonce``, which is 6 cycles at the unit's
ports.

The unit of commit 591bb6d synthesizes to 30,338 LUT4, 216 CCU2C, 1,322
DPR16X4, 12,439 flip-flops and 4 DP16KD, 39,164 TRELLIS_COMB when packed.
Placed and routed out of context in the timing harness at 120 MHz, it reached
141.02, 142.98 and 139.74 MHz on seeds 1 to 3 (run 6 of the same record). A
hierarchical synthesis of the same commit splits it as below, against the
estimates of section 1.1. It lacks the optimization across module
boundaries, so its total exceeds that of the flat unit.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Part
     - LUT4
     - DPR16X4
     - FF
     - DP16KD
     - Estimate (LUTs)
   * - Counter-mode path, encrypt lane
     - 9,723
     - 549
     - 4,579
     - 0
     - 12,000
   * - Counter-mode path, decrypt lane
     - 9,771
     - 581
     - 4,815
     - 0
     - 12,000
   * - GHASH and its FIFO, encrypt lane
     - 5,044
     - 96
     - 1,122
     - 0
     - 5,000
   * - GHASH and its FIFO, decrypt lane
     - 5,044
     - 96
     - 1,122
     - 0
     - 5,000
   * - Write counters and window (``gcm_nonce``)
     - 1,175
     - 0
     - 915
     - 4
     -
   * - Round-key arbiter and events
     - 28
     - 0
     - 169
     - 0
     -
   * - Total
     - 30,785
     - 1,322
     - 12,722
     - 4
     - 34,000

Each part is within its LUT estimate except GHASH, which is 1 % over. The
write-counter tables take the 4 block RAMs that the estimate gives to the
GHASH units, and ``gcm_nonce`` has no line of its own in the estimate.
Counted with the LUTs that hold distributed RAM, the unit is 15 % over the
34,000 LUTs of the estimate, mostly for the key RAM of the round units
(640 DPR16X4), as in X.

The round-key RAMs are kept in block RAM from release 1.1 on, 4 PDPW16KD for
each of the ten round units. They are read through a registered address into
a registered key, so the mapping changes no cycle of the unit, and it frees
about 4,000 TRELLIS_COMB positions in the full G design, which at 90 % fill
did not finish routing in about an hour with the shell bound to its committed sites (run 12 of the
variant G record). The unit now takes 31,330 LUT4, 682 DPR16X4 and 44
DP16KD, and G uses 152 of the 208 block RAMs against the 116 of the
estimate.

2 Link protocol
===============

The host link and the media link use the same protocol. Each runs eight LVDS
data lanes and one forwarded clock in each direction at 2.5 V. The host link
uses the left banks and the media link the right banks.

2.1 Lanes and gearing
---------------------

Each lane carries 600 Mb/s, double data rate on a forwarded 300 MHz clock. The
clock is edge aligned, so a rising or falling clock edge coincides with the
start of each bit. With 4:1 gearing a lane delivers 4 bits per 150 MHz cycle
and the link delivers one 32-bit word. Lane L carries word bits 4L+3 to 4L,
with bit 4L+3 first in time and bit 4L last. The rising clock edges are at the
start of bits 4L+3 and 4L+1.

2.2 Training
------------

A side that is not up sends the training pattern (TP), a sequence of 32 words
that repeats. The words of the TP are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Word
     - Value
     - Use
   * - 0 to 27
     - 32'hAAAA_AAAA
     - transitions for delay centring (nibble A on all lanes)
   * - 28
     - status word
     - all nibbles 4'hC when the sender's receiver is aligned, 4'hA when not
   * - 29
     - 32'h0000_0000
     - alignment marker, first half
   * - 30
     - 32'hFFFF_FFFF
     - alignment marker, second half
   * - 31
     - 32'hAAAA_AAAA
     - transitions

The nibble 0 followed by the nibble F in the next word occurs at exactly one
bit alignment of a lane. The receiver uses it for bit alignment per lane and
for cycle alignment across lanes. The receiver aligns in three steps:

1. Each lane's DELAYF is set to the middle of its passing window, found while
   the TP is received. The link RTL documents its search method.
2. Each lane is bit aligned (IDDRX2F ALIGNWD or a fabric shifter) until the
   marker nibbles appear at one position.
3. Each lane is delayed by 0 to 3 word cycles so that all lanes show the
   marker in the same word.

The receiver must tolerate 3.0 ns of lane-to-lane skew (assumed board figure)
and any static phase between clock and data. The receiver is aligned when all
lanes show the marker in the same word of two consecutive TP sequences.

Each side runs the training state machine given below.

.. list-table::
   :header-rows: 1
   :widths: 12 26 46 16

   * - State
     - Sends
     - Leaves when
     - Next
   * - TRAIN
     - TP with status A
     - own receiver aligned
     - READY
   * - READY
     - TP with status C
     - own receiver aligned, a TP with status C received, and then at least
       two complete TP sequences with status C sent
     - UP
   * - UP
     - blocks
     - four consecutive blocks with a bad sync byte, no toggle of the RX
       activity flop for 64 clk_core cycles, or a reset of the RX, TX or core
       domain of this endpoint
     - TRAIN

A side switches from TP to blocks at the end of a TP sequence. A receiver in
UP ignores TP words until the first word whose bits 31:24 are 8'hB5, and
frames blocks from that word on. No TP word has 8'hB5 in its top byte. After
UP a side sends only IDLE blocks until it has received one block with a good
CRC, because the partner may still be in READY and would drop DATA blocks.
At UP all link-layer counters (sequence, acknowledgement, credits) start from
zero. An endpoint empties its RX class FIFOs, its TX queue and its
replay buffer when it leaves UP, so nothing from before a link loss is
delivered or sent after the next UP.

The two sequences are counted from the first status C received, and both
sides follow the rule. Without it a side whose receiver aligns last would see
the partner's status C at once and go up before its own status C had been
sent, and the partner would then wait in READY indefinitely. The endpoint
counts the two sequences at word 28 of its own TP and returns to TRAIN if its
receiver loses alignment meanwhile.

The eye search steps all eight DELAYF together through 128 taps and spends
173 word cycles on each (40 to settle, 128 compared, 5 to evaluate and step),
so centring takes 128 x 173 / 150 MHz = 148 us. Training after a link loss
therefore takes about 150 us, and the testbench scenarios allow 200 us
before they rely on a retrained link.

2.3 Blocks
----------

A block is 32 words (128 bytes), sent word 0 first. The block format is given
below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - sync 8'hB5
   * - 0
     - 23:20
     - block type, 0 IDLE, 1 DATA
   * - 0
     - 19:18
     - class (DATA only, zero in IDLE)
   * - 0
     - 17:16
     - reserved, zero
   * - 0
     - 15:8
     - sequence number. DATA: this block's. IDLE: the next DATA block's, not
       consumed.
   * - 0
     - 7:0
     - frame flags: [0] start of frame, [1] end of frame, [2] commit,
       [3] abort, others zero
   * - 1
     - 31:24
     - ack: sequence number of the last DATA block received in order
   * - 1
     - 23
     - ack valid, zero until the first DATA block has been received after UP
   * - 1
     - 22
     - nak: resend from ack+1
   * - 1
     - 21:20
     - credit class
   * - 1
     - 19:8
     - credit limit of that class, cumulative, mod 4096, in blocks
   * - 1
     - 7:0
     - reserved, zero
   * - 2 to 30
     -
     - 29 payload words (zero in IDLE)
   * - 31
     -
     - CRC-32 (zlib.crc32) over words 0 to 30, each word as 4 bytes
       big-endian, bits 31:24 first

2.4 Acknowledgement and replay
------------------------------

Sequence numbers count DATA blocks mod 256. At most 64 DATA blocks are
unacknowledged, and the replay buffer holds 64 blocks. The receiver follows
these rules:

* A DATA block with a good CRC and the expected sequence number goes to its
  class FIFO, and the expected number is incremented.
* A DATA block with a good CRC and any other sequence number is dropped
  (duplicate or gap). On a gap the receiver sets nak in its outgoing headers
  until the expected block arrives.
* A block with a bad CRC is dropped whole, its header ignored, and nak is set
  in the same way.
* A DATA block that finds its class FIFO full (a credit violation) is dropped
  in the same way, without advancing the expected number.
* The ack, nak and credit fields are taken from each block with a good CRC,
  IDLE or DATA, whatever its sequence number.

The transmitter follows these rules:

* On nak it resends from ack+1. It ignores further naks until the resent block
  ack+1 has been sent, so each nak episode causes one replay.
* When blocks are outstanding and the ack has not moved for 4,096 TX cycles
  (27.3 us), it resends from ack+1.
* It sends IDLE blocks when nothing else is ready, so that acks and credits
  always flow.
* Control blocks (class 0) go ahead of data blocks. Blocks of different
  classes may interleave. Within one class the blocks of a frame are
  consecutive.
* A replayed block carries the current ack and credit fields and keeps its
  sequence number, class, flags and payload.

2.5 Credits and classes
-----------------------

Each receive class c has a FIFO of CAP_c blocks. The receiver advertises
limit_c = (blocks of class c freed + CAP_c) mod 4096, one class per header,
with the class field cycling 0, 1 to NC-1 over the classes that it receives.
The transmitter counts sent_c, the first transmissions of class c. It may send
a new DATA block of class c only when (limit_c - sent_c) mod 4096 is in 1 to
2047. Before the first advertisement the limit is zero. Replays take no
credit. The classes are assigned as below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 24 24

   * - Link
     - Direction
     - Class 0
     - Class 1
     - Class 2
   * - host
     - host to engine
     - control
     - write data
     -
   * - host
     - engine to host
     - control
     - read data
     -
   * - media
     - engine to bridge
     - control
     - write data
     -
   * - media
     - bridge to engine
     - control
     - host read data
     - sweep read data

The engine's RX FIFO capacities are given below. The link RTL may make them
larger, and this table then changes with it. Section 8.7 derives the minimum.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Link
     - NC
     - Class 0
     - Class 1
     - Class 2
   * - host
     - 2
     - 16 blocks
     - 72 blocks
     -
   * - media
     - 3
     - 16 blocks
     - 48 blocks
     - 48 blocks

Host read data and sweep read data have separate classes on the media link,
so a sweep sector never waits behind a host sector for FIFO space, and
neither reaches the decrypt lane without a staging slot. The engine passes
one read frame at a time to the decrypt lane and changes class only between
frames. While both classes have a frame waiting, two host frames
(``HOST_FRAMES``) follow each sweep frame, so the sweep keeps its share of
the lane while host reads continue.

2.6 Frames and messages
-----------------------

A frame is one or more DATA blocks of one class, the first with start of frame
and the last with end of frame. Its payload words are the frame's words in
order, and the last block is padded with zero words. Control frames are single
blocks. Their 29 payload words hold up to 7 messages of 4 words in words 0 to
27, and word 28 is unused. A message with opcode 0 is empty and skipped. A
sender may pack 1 to 7 messages in a block. The engine sends a control block
as soon as it has a message and a class 0 credit. The message words are
given below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Fields
   * - w0
     - opcode [31:24], id [23:16], a [15:8], b [7:0]
   * - w1
     - LBA [31:0], the first LBA of the command or request (zero in session
       messages)
   * - w2
     - volume [31:16], epoch [15:0] (media link, zero on the host link)
   * - w3
     - zero

The messages are listed below. A message from the bridge names its request by
id, and the engine does not use its w1 and w2[31:16].

.. list-table::
   :header-rows: 1
   :widths: 6 16 14 14 16 16 18

   * - Op
     - Name
     - Link, direction
     - id
     - a
     - b
     - Meaning
   * - 01
     - CMD_READ
     - host, to engine
     - tag 0 to 31
     - count-1
     - 0
     - read count sectors
   * - 02
     - CMD_WRITE
     - host, to engine
     - tag
     - count-1
     - 0
     - write, data only after WRITE_GRANT
   * - 11
     - WRITE_GRANT
     - host, to host
     - tag
     - count-1
     - 0
     - the host may send the write's data frames
   * - 12
     - COMPLETION
     - host, to host
     - tag
     - failing sector index
     - status
     - command done (section 3.2)
   * - 31
     - SESSION_OPEN
     - media, to bridge
     - 0
     - 0
     - 0
     - new session, epoch in w2
   * - 32
     - READ_REQ
     - media, to bridge
     - request id
     - count-1
     - class (1 host, 2 sweep)
     - read count sectors
   * - 33
     - READ_GRANT
     - media, to bridge
     - request id
     - first sector
     - number-1
     - send these sectors now
   * - 41
     - SESSION_READY
     - media, to engine
     - 0
     - 0
     - 0
     - epoch echoed in w2
   * - 42
     - READ_READY
     - media, to engine
     - request id
     - 0
     - 0
     - all sectors of the request can be streamed
   * - 43
     - WRITE_ACK
     - media, to engine
     - request id
     - sector index
     - 0 ok, 1 media error, 2 discarded
     - write stored or discarded

Request ids on the media link are the host tag (0 to 31) for host commands and
64+n for the sweep, where n (0 to 3) is the stripe slot of the stripe, the
value also held in its lock entries. A sector index counts from the first LBA
of its request. A sweep write and its WRITE_ACK use the index of the sector in
the stripe's first READ_REQ.

A data frame begins with a 4-word header in the message layout, except that
w1 holds the LBA of the frame's sector. The data frames are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 14 20 12 12 12 24

   * - Op
     - Name
     - Link, class
     - id
     - a
     - b
     - Then
   * - 21
     - WRITE_DATA
     - host to engine, 1
     - tag
     - sector index
     - 0
     - 1,024 data words, 36 blocks with 16 pad words
   * - 22
     - READ_DATA
     - engine to host, 1
     - tag
     - sector index
     - 0
     - 1,024 data words, 36 blocks with 16 pad words
   * - 51
     - MEDIA_WRITE
     - engine to bridge, 1
     - request id
     - sector index
     - class (1 host, 2 sweep)
     - 1,024 data words, then 16 metadata words, 36 blocks without
       padding. The last block has commit or abort set.
   * - 52
     - MEDIA_READ
     - bridge to engine, 1 or 2
     - request id
     - sector index
     - 0 ok, 1 media error
     - 16 metadata words, then 1,024 data words, 36 blocks without padding

Sector data word i holds sector bytes 4i to 4i+3 with byte 4i in bits 31:24.
Metadata word j holds metadata bytes 4j to 4j+3, byte 4j in bits 31:24.

2.7 Media session
-----------------

The engine opens a media session after a core reset (including a board reset)
and after each media link loss, once the link is up, the SRAM client is
ready and no command lost at the loss is left in the table (section 5.8). It
reads the epoch word of the SRAM (section 5.4), increments it mod
65,536, writes it back and sends SESSION_OPEN with that epoch. The bridge must
then finish or cancel all earlier writes, send the WRITE_ACKs of those
writes, drop all earlier read requests, and answer SESSION_READY with the
same epoch.

Each media message and data frame header carries the current epoch in
w2[15:0]. The engine discards all messages and frames from the bridge whose
epoch is not current, and everything that arrives before the SESSION_READY of
the current epoch. No media access is made before that SESSION_READY. A
READ_REQ or media write that waits on the bridge past its limit restarts the
session while the link stays up, with the outcomes of a link loss and a new
epoch (section 5.10). SESSION_READY itself has no limit.

A MEDIA_WRITE on class 1 can reach the bridge after a SESSION_OPEN on class 0.
The bridge must therefore discard any write frame whose epoch is older than
its current session and answer it with WRITE_ACK status 2 under the old
epoch, which the engine drops. A discard of a frame of the current session is
an error and fails the sector (MEDIA_ERROR).

2.8 Media reads and writes
--------------------------

A read goes through the steps below.

1. The engine sends READ_REQ with the request id, count and class.
2. The bridge answers READ_READY when it can stream all sectors of the
   request. READ_READYs may come in any order.
3. The engine reserves staging slots (section 5.1) and sends READ_GRANT for a
   run of sectors. A host read is granted whole. A sweep read may be granted
   in several runs, as sweep slots become free.
4. The bridge sends one MEDIA_READ frame for each granted sector, in index
   order, on the class of the request and against the engine's credits.

A write goes through the steps below.

1. The engine sends one MEDIA_WRITE frame per sector, with commit set in its
   last block when the lane status and all staging words of the sector were
   good, and abort set otherwise.
2. The bridge stores the sector only when the frame ends with commit. A frame
   that ends with abort, or that is cut by a link loss, is discarded.
3. The bridge answers one WRITE_ACK per sector, status 0 when stored, 1 on a
   media error and 2 when discarded. WRITE_ACKs may come in any order.

3 Host commands
===============

3.1 Command flow
----------------

A host command reads or writes 1 to 8 consecutive sectors of one volume,
starting at a volume-relative LBA. Its tag (0 to 31) is unique among the
host's commands in flight. The engine first checks the command. It completes
at once with INVALID, without entering the in-flight table, when the tag is
above 31 or in use, the count field is above 7, the volume is 64 or more, or
LBA + count is above VOLUME_SIZE or past 2^32. A volume whose size has not
been written has size zero, so all commands to it are INVALID. A command
that passes enters the in-flight table and the ordering rules of section
5.2.

A write is granted when it has passed the lock and overlap checks and all its
staging slots are reserved. The engine then sends WRITE_GRANT and the host
sends count WRITE_DATA frames, each sector index once, in any order. When
all sectors have their WRITE_ACKs, the engine sends COMPLETION.

A read is sent to the bridge when it has passed the lock and overlap checks.
When all sectors have arrived and passed their checks, the engine sends the
READ_DATA frames in index order and then the COMPLETION, in a block with a
higher sequence number than the command's last READ_DATA block. When any
sector fails, the engine sends only the COMPLETION.

Completions of different commands come in any order. A command that waits
on the host or the bridge for longer than its limit ends as section 5.10
gives.

3.2 Completion status
---------------------

The status codes in field b of COMPLETION are given below. For a failed
command, field a holds the lowest failing sector index and b the status of
that sector. For OK, a is zero.

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - Code
     - Name
     - When
   * - 0
     - OK
     - all sectors read and checked, or written and stored
   * - 1
     - TAG_FAIL
     - G: a sector's tag failed. No data is sent.
   * - 2
     - KEY_ERROR
     - the metadata names a slot and generation that is neither the volume's
       old nor its new key, the metadata CRC, version, volume or LBA is wrong,
       a round key has a parity error, or the key register that a write needs
       is not valid or names a slot that is not loaded
   * - 3
     - UNWRITTEN
     - a sector's metadata is all zero. No data is sent.
   * - 4
     - LINK_LOST
     - the media link was lost or the session restarted while the command was
       in the in-flight table
   * - 5
     - NONCE_EXHAUSTED
     - G: the write counter of the slot had reached its reservation limit
   * - 6
     - MEDIA_ERROR
     - bridge media error, double-bit staging ECC error, or write discarded
   * - 7
     - INVALID
     - bad volume, range past the volume's size, tag in use, count above 8
   * - 8
     - TIMEOUT
     - a write's data or a read's credit did not come within its limit
       (section 5.10)

A read sector is checked in this order, and the first failing check gives its
status: MEDIA_READ status, all-zero metadata (UNWRITTEN), metadata CRC,
version, volume, LBA and key (KEY_ERROR), round-key parity (KEY_ERROR),
staging ECC (MEDIA_ERROR), tag (TAG_FAIL). A write sector is checked in the
order key register (KEY_ERROR), counter (NONCE_EXHAUSTED), round-key parity
(KEY_ERROR), staging ECC (MEDIA_ERROR), WRITE_ACK status (MEDIA_ERROR).
When a write completes with an error, its other sectors may have been stored.

4 Sector format and cipher modes
================================

4.1 Media sector and metadata
-----------------------------

A media sector is 4,096 bytes of ciphertext and 64 bytes of metadata. The
metadata layout is given below. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bytes
     - Field
   * - 0
     - format version, 8'h01
   * - 1
     - key slot, bits 6:0 (bit 7 zero)
   * - 2 to 3
     - install generation of the slot, host supplied at key load
   * - 4 to 5
     - volume (volumes 0 to 63 are implemented)
   * - 6 to 7
     - reserved, zero
   * - 8 to 11
     - LBA, volume relative
   * - 12 to 15
     - reserved, zero
   * - 16 to 27
     - nonce (G), zero in X
   * - 28 to 43
     - tag (G), zero in X
   * - 44 to 59
     - reserved, zero
   * - 60 to 63
     - CRC-32 (zlib.crc32) of bytes 0 to 59

All 64 bytes zero marks a sector never written through the engine. On a read
the engine checks, in order, the all-zero case, the CRC, the version, that the
volume and LBA match the requested sector, and that the slot and generation
are the volume's old or new key with that slot loaded under that generation.
A failure other than all-zero is a KEY_ERROR.

4.2 Variant X
-------------

Variant X uses AES-256-XTS (IEEE Std 1619) with a 512-bit key, K1 in key words
0 to 7 (data key) and K2 in key words 8 to 15 (tweak key). The data unit is
the 4,096-byte sector, so no ciphertext stealing occurs. The tweak is the
volume-relative LBA as a 128-bit little-endian integer
(``lba.to_bytes(16, 'little')``). A slot expanded from a 256-bit key has no
valid K2 round keys (section 5.7), so an X job on it fails with KEY_ERROR.

4.3 Variant G
-------------

Variant G uses AES-256-GCM with a 256-bit key in key words 0 to 7, a 96-bit
nonce, 16 bytes of AAD, the 4,096-byte sector as plaintext and a 16-byte tag.
The nonce and the AAD are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Field
     - Bytes
     - Content
   * - Nonce
     - 0
     - key slot (bit 7 zero)
   * -
     - 1
     - 8'h00
   * -
     - 2 to 3
     - install generation
   * -
     - 4 to 11
     - write counter of the slot, 64 bits big-endian
   * - AAD
     - 0 to 1
     - volume
   * -
     - 2
     - key slot
   * -
     - 3
     - 8'h00
   * -
     - 4 to 5
     - install generation
   * -
     - 6 to 7
     - 16'h0000
   * -
     - 8 to 11
     - LBA
   * -
     - 12 to 15
     - zero

The nonce goes into metadata bytes 16 to 27 and the tag into bytes 28 to 43.
A read whose tag fails returns TAG_FAIL and none of the command's data.

Key word k (register KEY_WORD[k]) holds key bytes 4k to 4k+3 with byte 4k in
bits 31:24, in both variants.

4.4 G write counters and reservations
-------------------------------------

Each key slot has a 64-bit write counter and a 64-bit reservation limit.
After a core reset all counters are invalid and all limits are zero. The
counter value is taken for a sector when the sector is sent to the encrypt
lane, and the counter is incremented once per encrypted sector,
including sectors whose frame is later aborted. The lane refuses the sector
(status 3, completion NONCE_EXHAUSTED) when the counter is invalid or not
below the limit, and a refused sector takes no value. A load replaces the
counter or the limit at once and applies to the sectors sent to the lane
after it.

The sectors encrypted under a slot between one load of its counter and the
next therefore take the values from the loaded value upward, each once and
with no gap. Which sector takes which value is free among the sectors that
are in flight under the slot at the same time (the sectors of one write,
other writes and sweep sectors). A checker predicts the set of values that
the sectors take and checks that each sector's nonce is one of them and used
once. A write that is the only user of its slot while it runs takes exactly
the next values, one per sector, in a free order. When every such sector certainly reaches the bridge, every value of the
set is seen. A frame whose sector was refused or cut carries an all-zero
nonce and is discarded by the bridge. The engine does not check a load,
so the host must never move a counter back. The window registers are given
below. In X the window is unmapped and reads return zero.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x800
     - GCM_SLOT
     - RW
     - [6:0] slot selected for the registers below
   * - 0x804
     - GCM_COUNTER_HIGH
     - RW
     - write: counter bits 63:32, into a holding register that each
       GCM_COUNTER_LOW write uses. Read: bits 63:32 of the live counter.
   * - 0x808
     - GCM_COUNTER_LOW
     - RW
     - write: loads {HIGH, LOW} into the counter and marks it valid.
       Read: bits 31:0 of the live counter.
   * - 0x80C
     - GCM_LIMIT_HIGH
     - RW
     - write: limit bits 63:32, into a holding register that each
       GCM_LIMIT_LOW write uses. Read: bits 63:32 of the live limit.
   * - 0x810
     - GCM_LIMIT_LOW
     - RW
     - write: loads {HIGH, LOW} into the limit.
       Read: bits 31:0 of the live limit.
   * - 0x814
     - GCM_SLOT_STATUS
     - RO
     - [0] counter valid

A core reset clears the two holding registers of the high halves. A LOW
write leaves the holding register unchanged, so it serves later LOW writes.
GCM_SLOT reads 0 after a core reset. The rest
of the window, 0x818 to 0x8FC, reads zero and ignores writes. The two halves
of a counter read are consistent only while no write runs under the slot. The host keeps, for each slot, a durable checkpoint of the
highest limit it has ever written. Each counter value used is below a limit
that was checkpointed before it was written, so restarting the counter at the
checkpoint never repeats a nonce. The host raises the limit before the
counter reaches it, checkpointing the new limit before writing it.

4.5 Host recovery after a reset or power loss
---------------------------------------------

A core reset or board reset clears all slots, the key staging registers, the
volume registers and the G counters, and a power loss also clears the SRAM.
Before host I/O resumes, the host must do the following:

1. Wait for LINK_STATE[3] (SRAM client ready), then read STATUS and the
   SWEEP_STATUS of each context.
2. Reload each key that a volume uses, with the generation under which it was
   first loaded (KEY_WORD, KEY_GENERATION, KEY_COMMAND), and check KEY_STATUS
   and STATUS. A key that is new to a slot gets a new generation.
3. In G, for each slot that will encrypt, load the counter with the slot's
   checkpointed limit, checkpoint a new limit above it, then write that
   limit.
4. Write VOLUME_OLD_KEY, VOLUME_NEW_KEY, VOLUME_SIZE and VOLUME_WATERMARK of
   each volume in use. After a reset the swept volume's watermark has been
   restored from the sweep record and can be kept. After a power loss the host
   writes its last recorded watermark. Any value at or below the true
   watermark is safe, because the sweep skips sectors already under the new
   key and reads take the key from the metadata.
5. After a reset, write SWEEP_CONTROL resume of each context that is
   halted. After a power loss, write SWEEP_VOLUME and SWEEP_END of each
   context that was sweeping, then start it.

5 Scheduling, locks and sweep
=============================

5.1 Staging slots
-----------------

Staging holds 24 sector slots with metadata. Each 128-bit word is stored with
two SECDED check bytes. A single-bit error is corrected and counted. A
double-bit error fails a host sector (MEDIA_ERROR, write frame aborted) and
makes the sweep read its sector once more. Slots 0 to 17 form the host pool
and slots 18 to 23 the sweep pool. While no sweep context runs, host
commands also reserve from the sweep pool (lending, below). The slot field
is 5 bits wide, and slot numbers 24 to 31 address no storage: a write to them is
dropped and a read returns zero without an error. The slots are reserved and
freed at the points given below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Use
     - Reserved
     - Freed
   * - Host write
     - all count slots at once, before WRITE_GRANT
     - each when its MEDIA_WRITE frame has been passed to the link
   * - Host read
     - all count slots at once, when READ_READY arrives, before READ_GRANT
     - each when its READ_DATA frame has been passed to the link, or all
       when the command fails
   * - Sweep
     - one slot per sector, before the READ_GRANT that covers it
     - when its MEDIA_WRITE frame has been passed to the link, or when the
       sector needs no write

The storage is built as below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Behaviour
   * - Data paths
     - Both data write ports share one write path. The banks of slots 0 to
       11 and those of slots 12 to 31 have a read path each, so the two read
       ports read in the same cycle when they address different halves. Each
       path arbitrates round-robin, and the loser of a collision wins the
       next one, so a port waits at most one cycle per collision.
   * - Read after write
     - a read of the word written in the previous cycle waits one cycle,
       because its RAM write lands at the same edge.
   * - Metadata
     - own write and read ports. The metadata response comes 3 cycles after
       the request with ``mr_rsp_error`` for an uncorrectable word.
   * - ECC decode
     - Hsiao (72,64) on each half word. A syndrome of odd weight is
       corrected, a nonzero syndrome of even weight is uncorrectable. Three
       or more errors in one half can be miscorrected. The two read paths
       and the metadata port can report up to three events in one cycle.
       The event pulses carry them one per cycle, and a backlog beyond three
       events of one kind is not counted.
   * - Error injection
     - DEBUG_INJECT bit 0 flips bit 0, and bit 1 flips bits 0 and 1, of the
       low half of the next data word written on either data port. Metadata
       words are never changed.
   * - RAMs
     - 48 DP16KD for data and 4 for metadata, 52 in all (section 8.1)

A frame that has been passed to the link is held by the replay buffer, so
staging needs no copy of it. Host pool reservations are served in command
arrival order among the commands that are ready to reserve. A write is ready
once it has passed the lock and overlap checks and its own sectors and the
slots held by host writes number at most 11. A read is ready once its
READ_READY has arrived and its own sectors and those of granted host reads
that have not yet left the decrypt lane number at most 10. A command that
cannot get all its slots holds back all younger ones, so a large read is not
starved by smaller writes. No command waits for another command while it holds
slots. A granted write waits only for the host's data, and a granted read only
for the bridge's data. Note that a write whose data the host holds back can
keep later writes from being ready until its data has arrived or its data
limit has passed (section 5.10). The reasons for the limits and the host loads
at which the rate is met are given in section 8.5.

The sweep pool is lent to host commands only while neither sweep context
runs. Lending shuts when either context starts or resumes, and opens again
only when both have stopped. It opens and shuts only between
two reservations, so one reservation sees one pool. The sweep takes
a slot only for a stripe whose drain set is empty (section 5.3, rule 5), and
no drain set is reported empty until lending is shut and no host command
holds a sweep slot. The sweep therefore reads its first stripe with its
whole pool free. A host command that holds a lent slot has been admitted,
so no lock holds it back (section 5.3, rule 3), and it frees the slot
without waiting for the sweep. The first stripe of a start or resume waits
at most for the hold of the host commands that borrowed, one read of 8
sectors or 130 us at the lane and link rates, while the host and media
links are up. SWEEP_STATUS shows the sweep running during that wait.

5.2 In-flight table and ordering
--------------------------------

The scheduler holds up to 32 host commands by tag. A command goes through the
lock check (section 5.3) and then the overlap check. Two commands are ordered
when they are in the same volume, their ranges overlap and at least one of
them is a write. A command waits in the overlap check while an older command
that it is ordered after has not ended its media access (all its WRITE_ACKs
or all its MEDIA_READ frames received). Every older command counts from its
arrival, whether it has passed the lock check or not. Commands that are not
ordered reorder freely. The resulting orders are as follows:

* Two reads of one LBA complete in any order.
* Two writes of one LBA reach the media in arrival order.
* A read and a write of one LBA are served in arrival order, so a read after
  a write returns the written data and a read before it returns the old data.

A read is split into sector operations, each issued when it is clear of older
writes. A write is issued only when all its sectors are clear. It takes its
key for each sector when the sector is sent to the encrypt lane. A sector
below the volume's watermark takes VOLUME_NEW_KEY and a sector at or above it
VOLUME_OLD_KEY. A read takes the key named in each sector's metadata.

5.3 Lock check and drain sets
-----------------------------

All lock-table operations (host lookups, sweep inserts and releases, record
writes) leave the sweep engine through one request port to one client, and
that order defines the drain sets. The rules below were fixed with the
models of section 10.

1. A command is looked up once, at arrival, for all its stripes (one or two),
   and lookups are sent in arrival order. A command that finds a stripe
   locked is held and keeps its place in the in-flight table.
2. A command whose lookup passes is still held, as if locked, while an older
   command that it is ordered after is held by a lock or waits for its lookup
   answer. Held commands look up again in arrival order among the commands
   that are ordered, and only once the core holds none of the stripes that
   held them.
3. A command that has been admitted is never held by a later lock.
4. The drain set of a lock is taken when the insert's answer reaches the
   core. It holds every admitted command that overlaps the stripe and has not
   ended its media access. A member leaves when all its writes are
   acknowledged or all its read data has arrived, or when it fails.
5. The sweep reads the stripe only when its drain set is empty.

Rule 2 was found by the models. Without it a read across two stripes, held
by the first lock, and a later write to the second stripe, admitted before
the second insert, deadlock: the write waits for the read, the second lock
waits for the write, and the read cannot look again while the second stripe
is held.

5.4 Lock table
--------------

The SRAM is a 1M x 36 synchronous pipelined part at 150 MHz (section 9.1).
Its contents are given below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Address
     - Content
   * - 0x00000 to 0x3FFFF
     - lock table, 65,536 buckets of 4 ways
   * - 0x40000
     - current stamp, bits 13:0
   * - 0x40004
     - media session epoch, bits 15:0
   * - 0x40010 to 0x40013
     - sweep record of context 0 (section 5.5)
   * - 0x40014 to 0x40017
     - sweep record of context 1, unused with one context (section 5.9)

Other words are unused. A stripe is 8 sectors, stripe = LBA >> 3. The bucket
of a stripe is stripe[15:0] ^ {volume[5:0], 10'b0}, and way w of a bucket is
at word bucket*4 + w. The entry format is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 35
     - valid
   * - 34:29
     - volume
   * - 28:16
     - stripe[28:16] (stripe[15:0] follows from the bucket and volume)
   * - 15:14
     - sweep stripe slot
   * - 13:0
     - stamp

An entry is live only when it is valid and its stamp equals the current stamp.
A stale entry neither blocks a lookup nor occupies a way, so entries from
before a reset never block or admit an access. An insert takes the lowest way
that is not live. A live entry belongs to a stripe slot, and the two stripe
slots are shared by both sweep contexts (section 5.9), so a bucket holds at
most two live entries and an insert always finds a way. This holds when the
stripes of the two contexts fall into one bucket, because their entries
differ in volume. An insert that finds a live entry of its own stripe is an
error. A release writes the entry
with valid cleared, and a release that finds no live entry writes nothing.

The request id of a host lookup is its command tag. The sweep engine's own
requests use the id as given below, so that the client needs no other field to
address the second sweep context. A lookup and a release find an entry by its
volume and stripe, never by the stripe or the stripe slot alone, so a release
never clears an entry of another volume in the same bucket.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Id bits
   * - INSERT, RELEASE
     - [1:0] sweep stripe slot, written to entry bits 15:14
   * - READ, WRITE of the record
     - [1:0] record word w, [2] sweep context c. The word is at
       0x40010 + 4c + w.

The client serves one request at a time, in request order, and fetches a
request only while fewer than 3 of the 4 entries of the response FIFO are
filled. A lookup reads
the 4 ways of each stripe's bucket. No read is issued until 3 cycles after
the last write, so a read never meets a write of its bucket in the SRAM
pipeline. No bypass is used. The pipeline depths are given below, with the
capture latency of section 9.1.

.. list-table::
   :header-rows: 1
   :widths: 46 12 42

   * - Path
     - Cycles
     - Made of
   * - Address driven to read word at the evaluate stage
     - 6
     - output register, 2 SRAM cycles, input register, word register,
       compare register
   * - Address driven to write data sampled by the SRAM
     - 3
     - output register, write data 2 cycles after the address
   * - Read held back after a write
     - up to 3
     - the write's stay in the write pipe
   * - Bucket read
     - 4
     - one way a cycle, 8 for a command across two stripes

The client restarts after each reset of the SRAM or core domain. It reads the
stamp word and adds one, mod 16,384. After a board reset, and when the new
stamp is zero, it clears the whole table (262,144 writes, 1.75 ms) and writes
the new stamp only after the clear, so a reset that cuts the clear finds the
old stamp and clears again. It serves nothing until the stamp write has
reached the SRAM, and then only the write-back of section 5.6 until that has
ended. Writing the stamp before the clear was found by the models to let a
second reset revive an entry of the old stamp.

5.5 Sweep record
----------------

Each sweep context keeps a sweep record in the SRAM so that the context
survives a core reset. Word w of the record of context c is at
0x40010 + 4c + w. The words are given below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - Word
     - Context 0
     - Context 1
     - Content
   * - 0
     - 0x40010
     - 0x40014
     - [35:28] 8'h5A when the record is valid, [13:8] state (SWEEP_STATUS
       bits 5:0), [5:0] volume
   * - 1
     - 0x40011
     - 0x40015
     - watermark
   * - 2
     - 0x40012
     - 0x40016
     - end (exclusive)
   * - 3
     - 0x40013
     - 0x40017
     - failed LBA (SWEEP_FAILED_LBA, which an accepted start leaves as it
       was)

The words of a start, and word 0 at each change of state, are written through
the client queue, so a core reset right after a start can come before they
land and restore the previous record. The record writes of both contexts share
that queue, and the words of an accepted start or resume are sent before any
word of a later start or resume of either context. The watermark word is
written through the client queue ahead of each release and at the end of each
write-back after an SRAM-domain reset. The record can therefore lag the
acknowledged watermark but never runs ahead of it, and a core reset resumes
from it.

Word 0 holds the valid mark and is written after the other words of a
rewrite. The writes of each rewrite are given below, in order.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Rewrite
     - Words
     - Restored after a core reset before the last write
   * - start
     - 0 (cleared), 1, 2, 3, 0
     - no record, the context is idle
   * - resume
     - 1, 2, 3, 0
     - the halted or failed record, whose words 1 to 3 are unchanged
   * - watermark
     - 1
     - the same record with the older or newer watermark
   * - halt
     - 0
     - running, entered as halted
   * - failure
     - 3, 0
     - running, entered as halted, with the new failed LBA
   * - end of the sweep
     - 1, 0
     - running with the watermark at the end, entered as halted. A resume
       then goes straight to done.

A start clears the valid mark first, because its words 1 to 3 replace those
of the previous record of the same context, which may be valid for another
volume. Without the
clear, a reset after them would restore the previous volume with the new
sweep's watermark. A start cut by a core reset is therefore lost as a whole,
and the host starts it again as after a power loss (section 4.5). A refused
start or resume writes nothing (section 5.6).

A case can list the record words it expects at its end in a record file
(Appendix A.5), and ``sweep_sram_reset`` does so after an SRAM-domain restart
in the middle of its sweep.

5.6 Sweep
---------

Each sweep context rotates one volume over the LBA range from the volume's
watermark to its SWEEP_END. This section gives the steps of one context, and
section 5.9 gives how the two contexts share the engine. SWEEP_CONTROL start
takes SWEEP_VOLUME, SWEEP_END and the volume's VOLUME_WATERMARK into the
context and sets running. A start with
the watermark at or above the end goes straight to done. Resume continues the
context's own volume and end from its watermark.

A start is refused when the volume in SWEEP_VOLUME has no valid old or new key
or when SWEEP_END is above its VOLUME_SIZE. A resume is refused for the same
keys of the context's volume, or when the context's end is above that volume's
VOLUME_SIZE. Both are also refused when the other context is not idle on the
same volume (section 5.9). A refused start or resume sets SWEEP_STATUS bits 3
(failed) and 4 (refused), sets SWEEP_FAILED_LBA to the watermark it would have
started from (the VOLUME_WATERMARK of SWEEP_VOLUME for a start, the context's
watermark for a resume) and sets STATUS[8]. It changes nothing else: the
context's volume, end, watermark, key slot and sweep record, and SWEEP_STATUS
bits 2:0 (running, halted, done) and 5 stay as they were. A resume after a
refused start therefore acts only when the context was halted before the
start, and then continues the earlier sweep on its own volume and end. After a
refused start from idle or done the resume is ignored, because the context is
not halted. SWEEP_VOLUME and SWEEP_END read back the values written, which
after a refusal differ from those of the context.

The key check of a start or resume reads only bit 31 (valid) of
VOLUME_OLD_KEY and VOLUME_NEW_KEY, not whether the slots are loaded. A sweep
on a volume that names a slot which is not loaded is therefore accepted and
fails at the first sector that needs the slot. A sector under the old slot
fails its read key check with KEY_ERROR (section 4.1), and the encrypt issue
refuses a sector for an unloaded new slot. SWEEP_STATUS then reads halted
and failed (0xA), with SWEEP_FAILED_LBA at that sector. Because an expansion
into a slot that any volume names is refused (section 5.7), a volume that
names the slots before their keys are loaded leaves them unloaded, also for
every other volume that names them. The host reads the loaded flag in
KEY_SLOT_INFO before a start.

A context works on aligned stripes of 8 sectors in LBA order, each in one
of the two stripe slots, which both contexts share (section 5.9). At most 2
stripes are therefore in flight in the engine. The first stripe starts at
the watermark, which need not be aligned. Each stripe goes through these steps:

1. Insert a lock for the stripe through the client.
2. Wait until the lock's drain set is empty.
3. Send READ_REQ (id 64 + 2e + n, class 2) for the stripe's sectors from the
   watermark or the stripe start to the stripe end or SWEEP_END. Here n is
   the stripe slot (0 or 1) and e the slot's read epoch bit.
4. After READ_READY, grant runs of sectors as sweep slots become free.
5. For each sector: all-zero metadata is skipped, and metadata naming the new
   key is skipped, both acknowledged without a write. Metadata naming the old
   key is decrypted under the old slot and encrypted under the new one, and
   written with MEDIA_WRITE (class 2). Anything else fails the sector.
6. On WRITE_ACK with status 0 the sector is acknowledged.
7. The watermark advances in LBA order over acknowledged sectors.
8. The lock is released once the watermark has passed the stripe's last
   sector, after the watermark word of the record has been sent to the
   client.

A sector whose staging word has a double-bit error is read again once, with a
new READ_REQ of one sector under the same request id, after the stripe's first
request has delivered all its sectors and the WRITE_ACK of its aborted write
frame has come. A second double-bit error, a tag failure, a key parity error,
a KEY_ERROR in the metadata, a media error, a committed write answered as
discarded, an exhausted counter or a second read time-out fails the sweep. The
other sectors of the context's in-flight stripes are finished and
acknowledged, all its locks are released, its SWEEP_FAILED_LBA is set and
its state becomes halted and failed. SWEEP_FAILED_LBA is the first failure in
time, and the watermark stays at the lowest sector not acknowledged.

A sweep write frame that ends with abort is answered by the bridge with a
WRITE_ACK of status 2 (section 2.8), and the sweep engine expects it. The
sector waits for that WRITE_ACK as for the acknowledgement of a stored write.
That WRITE_ACK returns the sector to the wanted state. It is not a protocol
error, and it fails the sweep only when the cause of the abort does. The
sector is read and written again only after that WRITE_ACK, and its stripe
slot is released only after it, so the WRITE_ACK of an aborted frame is never
taken for a later write of the same sector or stripe slot. A WRITE_ACK of
another status for an aborted frame is counted as a media protocol error
(counter 11). After a media link loss the sector no longer waits, because the
WRITE_ACKs of the old session are dropped by their epoch, and the recovery
below reads it again.

Each granted sweep read has a time limit, SWEEP_READ_LIMIT, of 500 us by
default (section 5.10). Its timer starts at the
READ_GRANT that grants the sector and counts only while the media session is
open, in whole microseconds of the core clock. It stops when the media
transport reports the read's result, which follows the end of the sector's
MEDIA_READ frame. A read whose result has not come when the timer has
counted 500 us is timed out, between 500 and 502 us of open session after
its grant at the default. A timed-out read is handled as follows.

1. The sector returns to the wanted state and its stripe slot's read epoch
   bit e is inverted for the slot's next READ_REQ.
2. The sector is read again with a new READ_REQ of its run of wanted sectors
   under the new id, once the stripe's open request has delivered or timed
   out all its other sectors, as for a double-bit error.
3. A second time-out of the same sector, while its stripe stays locked,
   fails the sweep as above. SWEEP_FAILED_LBA is the sector's LBA, and
   SWEEP_STATUS reads 6'b101010 (bit 5, read time-out, with halted and
   failed).
4. The time-outs of a stripe are forgotten when its lock is released, so a
   sector locked again after a halt and resume has its one re-read again.

A frame that arrives after its read timed out is never taken as the data of
a later read. Its header is refused (sq_ok 0), because its sector is no
longer granted or its id carries the old epoch bit, and the media transport
drops it as a media protocol error (counter 11). A frame whose header was
taken just before the time-out is still written to its staging slot, so the
slot stays with the sweep, unused, until that frame's result comes or until
the media transport reports itself idle at least 8 core cycles after the
time-out. The result of such a frame is discarded. The epoch bit is kept per stripe slot rather than
per request, so only a frame delayed past a second time-out in the same
stripe slot could match a current id. The metadata's LBA check (section 4.1)
then fails it with KEY_ERROR unless it is a frame of the same sector.

The time limit also applies while a halt or failure waits for the sweep's
reads, so such a wait ends even when a frame never comes. A time-out during
that wait returns the sector to the wanted state without a new read, and a
second time-out of the sector fails the sweep. A READ_REQ that gets no
READ_READY, and a sweep write without WRITE_ACK, restart the media session at
SWEEP_MEDIA_LIMIT (section 5.10).

SWEEP_CONTROL halt stops the sending of the context's sweep writes. Its sweep
reads already requested are granted and their data is discarded, so the bridge
holds no request of the halted sweep. Each stripe's lock is released only
after all writes already sent to that stripe have their WRITE_ACKs. From the
halt on the watermark no longer moves, because a stripe released during the
halt may already hold host writes under the old key. The state becomes halted
when all its locks are released. Resume is accepted only then, and locks again
from the stripe that holds the watermark. Sectors already written under the
new key are skipped, so no sector is encrypted twice. A halt after a failed
sweep sector leaves the watermark at or below the failed LBA, and
SWEEP_FAILED_LBA names the sector. A failure that is being finished when the
halt lands ends in halted and failed, and a halt after the sweep has finished
or failed is ignored. After a halt SWEEP_STATUS therefore reads halted (0x2)
or done (0x4), and halted and failed (0xA) only when a sector of the range can
fail. The models found that a watermark still advancing after the halt could
pass a host write of the old key.

On a media link loss every context keeps its locks, stops, and waits for the
next SESSION_READY. Each then processes its in-flight stripes again from its
own watermark without host action. A core reset clears both sweep contexts.
When the SRAM client is ready, the sweep engine reads the record of context
0 and then that of context 1, and enters each as follows, unless section 5.9
refuses it. If the record is
valid, SWEEP_VOLUME, SWEEP_END, SWEEP_FAILED_LBA and the volume's watermark
are restored from it, and a record that shows running is entered as halted.
A record that shows halted, done or halted and failed is entered in that
state, and without a valid record the state stays idle. After a core reset in
the middle of a sweep, SWEEP_STATUS therefore reads halted (0x2) once the
record has been read, or done (0x4) when the sweep finished before the reset,
or 0xA when it had failed. A resume starts from the sweep's own watermark,
where the halt or failure left it or where the record put it, and not from a
value that the host writes to VOLUME_WATERMARK in between. After a core reset
the host therefore reads VOLUME_WATERMARK of the swept volume and does not
lower it, because host writes between the two values would be taken under
the old key behind the resumed sweep.
The host then reloads the keys and volume registers and resumes.

A reset of the SRAM domain alone flushes both crossing FIFOs of the client.
The core side keeps every request until its answer has arrived and sends
nothing until the SRAM side reports its restart (section 5.4). It then runs
the steps below.

1. The write-back sends one insert under the new stamp for each stripe slot
   whose insert answer the sweep holds, with the volume of the context that
   holds the slot, in stripe-slot order, and ends when all of them have
   been answered.
2. LINK_STATE[3] and STATUS[10] are set, and every LOOKUP and INSERT without
   an answer is sent again in its first order, ahead of any new request.
3. The sweep engine writes the watermark word of each live context's
   record (not idle, or a valid record was restored) as its first own
   requests, context 0 first, when no core-reset restore is running.

RELEASE has no answer. A release lost in the flush leaves only a stale entry,
which the new stamp makes harmless. Until step 3 the record keeps its last
written watermark, which is behind the true watermark and therefore safe,
and the record never runs ahead of the acknowledged watermark.

5.7 Key store
-------------

The key store holds 128 slots. Each slot holds 32 round keys of 128 bits with
odd parity per byte (K1 round keys at index 0 to 14, K2 round keys at 16 to
30, the others unused), 4,096 x 144 bits in 32 RAMs, with the slot's
generation and a loaded flag. A key is written into write-only staging
registers (KEY_WORD and KEY_GENERATION) and expanded into a slot by
KEY_COMMAND. KEY_MASK records the words written since the last clear. No read
path from the key RAMs, the staging registers or the expansion engine reaches
the register bus. The key store behaves as below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Behaviour
   * - Command decision
     - KEY_COMMAND is decided 2 cycles after its write and acknowledged in
       the cycle after that.
   * - Refusal
     - an expand is refused with STATUS[1] unless the mask holds the
       generation and key words 0 to 7 (256-bit) or 0 to 15 (512-bit), and
       with STATUS[2] when the slot is bound (below). KEY_STATUS[1] is set
       in both cases. A refused expansion leaves the
       slot, the staging registers and the mask as they were.
   * - Command while busy
     - ignored. KEY_STATUS[1] is set and no STATUS bit.
   * - Start of expansion
     - the key and generation are copied at the start, and the staging
       registers and mask are cleared in the same cycle. Words written while
       the expansion runs belong to the next key.
   * - Expansion time
     - at most 180 cycles (2.0 us) from the KEY_COMMAND write to the loaded
       flag. As built, 152 cycles (1.69 us) for a 512-bit key and 93 cycles
       for a 256-bit key (derivation below).
   * - Loaded flag
     - cleared when an expansion is accepted and set after its last round
       key has been written. A core reset unloads every slot and clears the
       staging registers and mask. The generation reads 0 for a slot that
       is not loaded.
   * - 256-bit key
     - indices 16 to 30 are written with zero data and zero parity, so a
       read of them reports a parity error
   * - Register reads
     - KEY_COMMAND, KEY_GENERATION, KEY_WORD and unmapped key-store
       addresses read 0
   * - Parity error
     - fails the sector and sets STATUS[5]. DEBUG_INJECT bit 2 flips the
       parity bit of byte 0 of the next round key read.

The expansion engine makes one key word per cycle, except that SubWord
takes its two S-boxes twice, so each of the 13 words with SubWord in a
256-bit half takes 2 cycles. A half of 60 words therefore takes 73 cycles.
A 512-bit key expands its two halves one after the other (146 cycles), and
the decision 2 cycles after the write, the start, the hand-over between
the halves and the loaded flag add 6 cycles, 152 in all. A 256-bit key takes
one half, 15 cycles to write the unused rows and the same overhead less the
hand-over, 93 cycles. The ``key_store`` unit testbench measures every
expansion against the 180-cycle limit.

A slot is bound while a volume register names it or a sector uses it. The
key store holds the slot of a KEY_COMMAND on ``bq_slot`` from the cycle
after the write, and the scheduler answers on ``bq_bound`` in the next
cycle, in time for the decision. The binding starts and ends at the events
below, and no other event releases a slot.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Binding
     - Starts
     - Ends
   * - Name
     - a VOLUME_OLD_KEY or VOLUME_NEW_KEY write with bit 31 set and the
       slot in bits 6:0
     - the write that replaces the slot's last name, or a core reset
   * - Write sector, host or sweep
     - the key lookup of the encrypt issue, after the volume register read
       that chose the key
     - the scheduler takes the sector's frame outcome from the media
       transport
   * - Read sector, host or sweep
     - the key check of its read frame
     - the scheduler takes the sector's read result from the decrypt lane

The scheduler counts the names of each slot and keeps the key of each
staging slot in a lane. The cycle in which a KEY_COMMAND must be written to
see a change is given below, counted from the cycle of the register write
or event at the scheduler.

.. list-table::
   :header-rows: 1
   :widths: 52 22 26

   * - Change in cycle 0
     - KEY_COMMAND written in cycle
     - Expansion
   * - name added by a register write
     - 1 or later
     - refused
   * - last name removed by a register write
     - 2 or later
     - accepted unless a sector uses the slot
   * - use started by a key lookup or key check
     - 0 or later
     - refused
   * - last use ended by a frame outcome or read result
     - 0 or later
     - accepted unless a volume names the slot

The management port starts a register access at least two cycles after the
acknowledge of the previous one, so a KEY_COMMAND comes three or more
cycles after a volume register write and sees the binding that the write
leaves. A register write that renames a key field adds the new name in the
cycle after it and removes the old one a cycle later, which relies on that
spacing. A host command completes only after the outcomes or results of all
its sectors. A KEY_COMMAND written after the host has received the
completion of the last command that used a slot, and after the register
write that removed the slot's last name, is therefore accepted. The
exception is a LINK_LOST completion at a media link loss, which can come
before the lane returns the outcome of a sector that it has taken, and the
slot stays bound until that outcome. After a core reset the name counts are
cleared with the volume registers, one volume and one pair of counts a cycle.
A volume or pair not yet cleared reads as zero and is written whole by its
first write, so register accesses during the clear are served.

5.8 Link loss
-------------

When the host link goes down, all host commands in the in-flight table are
abandoned and no completion is sent for them. Their media accesses run to the
end with their data discarded, and each command leaves the table as given
below. The scheduler takes no new command from the host until all abandoned
commands have left the table, so a request id is not in use twice at the
bridge. New host commands wait in the host class 0 FIFO meanwhile, for at
most about 144 us with the assumed media latencies (an 8-sector read).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - State at the host link loss
     - Abandoned command
   * - Waiting for its lock-table lookup answer
     - leaves when the answer arrives
   * - Held by a lock or an overlap, or a write waiting for slots
     - leaves at once
   * - Read whose READ_REQ has not been built
     - leaves at once
   * - Read whose READ_REQ is being built, or that waits at the bridge
     - is granted when READ_READY comes, and leaves when all its frames have
       arrived. Its data is dropped.
   * - Read whose READ_DATA send the host transport has taken
     - leaves when the transport reports the send ended or dropped
   * - Write granted, no sector issued
     - leaves at once, with its slots freed
   * - Write with sectors issued
     - starts no further sector. A sector that the issue sequence already
       holds is still passed to the lane. A frame that has not ended by the
       loss ends with abort, and the command leaves once each issued sector
       has its WRITE_ACK.

A slot of an abandoned command is freed only by the step that ends its use,
so no slot is freed twice or taken from a new owner.

A core reset clears the in-flight table, and nothing is completed for the
commands that were in it. The core reset also takes both links down, so the
host sees a host link loss and must treat every command in flight before it
as of unknown outcome, as for a host link loss. The testbench host gives such
commands up once the host link has been quiet for a set time
(``+drain_quiet_ns``, 100 us by default).

When the media link goes down or the session restarts, every host command
in the in-flight table completes LINK_LOST, whether or not its media access
has started. A command still waiting for its lock-table lookup answer
completes when that answer arrives, because the lookup cannot be recalled
from the SRAM client. The host cannot tell which of its commands had reached the
bridge, so it must retry every command that was in flight at the loss, and
one rule for all of them keeps that simple. A command whose media access had
not started holds no write that can land and no read data, so completing it
only removes it from the drain sets and the overlap check. A write that
completes LINK_LOST may have had some of its sectors stored. A granted write
completes only after all its WRITE_DATA frames have arrived, and they are
discarded, so a late frame cannot be taken for a new command with the same
tag. A write counts as granted once its WRITE_GRANT is being built. A
READ_READY or WRITE_ACK that reaches the table after its command was lost was
taken before the loss, so it is dropped without being counted as a protocol
error. Stripes in flight keep their locks and return to draining, and their
sectors without an acknowledgement are read again after SESSION_READY.

The media session does not reopen while any command lost at the link loss is
still in the table. The scheduler leaves its closed session state, and so
reads the epoch word and sends SESSION_OPEN, only once no entry marked lost
is live and no entering command is being marked. A granted write whose
WRITE_DATA frames arrive late therefore completes LINK_LOST after its last
frame, and the session opens after that. The rule also keeps the old epoch
on a write sector that the issue sequence holds across the loss, so its
frame is cut before it reaches the bridge. How long the session stays closed
is set by the lost commands, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Lost command
     - Leaves the table
   * - Held, requesting, waiting at the bridge, reserving or granted read
     - at its next settle action, with its completion
   * - Waiting for its lock-table lookup answer
     - when the answer arrives
   * - Read with frames arriving
     - once the media transport has been idle after the loss
   * - Write with sectors issued
     - once each issued sector's frame has ended or been cut at the lane
   * - Granted write waiting for WRITE_DATA
     - after its last WRITE_DATA frame, at HOST_WRITE_LIMIT, or at once when
       the host link drops
   * - Read whose READ_DATA waits or is being sent
     - when the host transport reports the send ended or dropped

The last two wait on the host, and their limits bound them (section 5.10).
A granted write whose data does not come completes at HOST_WRITE_LIMIT, and
a read whose credit does not come completes at HOST_READ_LIMIT or, once its
first block has gone, stops holding the session closed at that limit. A read
whose send waits behind another one stops holding it at the same limit.

A command that arrives while no session is open, after a link loss or a core
reset, passes its validity checks and then waits, ahead of every later
command, until the next SESSION_READY. It then runs normally, because the
media link is usually only retraining. The bridge settles all earlier writes
before SESSION_READY, so no write from before the loss can land after the
sweep has passed its sector.

5.9 Sweep contexts
------------------

The sweep engine holds two sweep contexts, 0 and 1, so that two volumes can
be rotated at once. Parameter ``CONTEXTS`` of ``sweep_engine`` (1 or 2,
default 2) sets how many are built. Each context has its own register set
(section 7), its own sweep record (section 5.5), and its own volume, end,
watermark, failed LBA, key slots and state, and it runs the steps of section
5.6 by itself. With ``CONTEXTS`` = 1 the engine is the single-context engine
of sections 5.1 to 5.8. Context 1's registers then read zero and ignore
writes, its record is neither read nor written, and ``sweep_running[1]`` and
``sweep_volume[11:6]`` are driven to zero. The sizes of the unit with one
and with two contexts (section 8.12) are therefore taken from one commit and
one flow. The growth may be at most a tenth of the sweep engine and lock
client with one context, with no added block RAM.

Both contexts share one stripe pipeline. The two stripe slots of section 5.6
are shared, and each carries the tag of the context that took it. The tag
selects the context's volume, watermark, key slots and record wherever a
stripe slot acts, so the shell sees the volume of the slot's context on
``held_volume``, ``se_volume`` and the sweep READ_GRANT. The lock-entry
format, the sweep read ids (64 + 2e + n), the drain interfaces, the sweep
staging pool, the read credit class and the sweep's share of the lanes are
those of one context and are shared.

A context is idle while its SWEEP_STATUS bits 2:0 are zero. A refused start
from idle leaves it idle. A done context is not idle.

5.9.1 Stripe-slot hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stripe slot is free from the release of its lock until its next insert. A
context wants a slot while it runs, is neither halting nor failing, and its
next stripe starts below its end. A free slot is handed out as follows.

1. When one context wants a slot, it takes it, so a context that runs alone
   can hold both slots.
2. When both contexts want a slot, the free slot goes to the context that
   holds fewer slots.
3. When both hold equally many, it goes to the context that did not take
   the previous slot. The first such tie after a core reset goes to context
   0.

The context takes the lower free slot. The slot's ``held_valid`` bit is low
for at least one cycle between a release and the next insert, so the scheduler
drops the old drain set before it takes the new one, also when the slot passes
to a context of another volume. When both contexts have work, each therefore
holds one slot from the first release on, and neither waits behind two stripes
of the other. A context that starts while the other holds both slots shows
running at once and takes its first slot at the other's next release, at most
one stripe time (section 8.11) later while no host command overlaps that
stripe. The release of a slot reaches the client ahead of the other context's
insert into it, because both go through the one request port in order.

5.9.2 Two contexts on one volume
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two contexts never work on one volume. The lock table finds an entry by its
volume and stripe, so a second context's insert of a stripe would take the
first context's way, the first context's release would clear it, and a host
write could pass before the second context's sweep write of the same
sector. The engine therefore refuses the following:

* a start, when the other context is not idle and its volume equals
  SWEEP_VOLUME,
* a resume, when the other context is not idle and its volume equals the
  context's own,
* a valid record of context 1 restored after a core reset, when context 0,
  as restored just before it, is not idle and has the same volume.

A refused start or resume has the effect of every refusal of section 5.6.
SWEEP_STATUS ORs 6'b011000, SWEEP_FAILED_LBA is set to the watermark that the
start or resume would have used, STATUS[8] is set, and nothing else of
either context changes. A refused record enters failed. Context 1 takes the
record's volume, end and watermark, SWEEP_STATUS reads 6'b011010,
SWEEP_FAILED_LBA reads the record's watermark and STATUS[8] is set. Its
record is not rewritten, and the volume's VOLUME_WATERMARK is left to
context 0. Both contexts are then not idle on one volume, so a resume of
either is refused. The host recovers by starting context 1 on another
volume with valid keys (a start with SWEEP_END at or below its watermark
goes straight to done) and then resuming context 0.

SWEEP_CONTROL writes reach the engine one at a time on the register bus.
A start or resume is decided before the next SWEEP_CONTROL write of either
context is acted on, so the check of the second sees the first context
running. The words of a start are sent before those of any later start
(section 5.5), so a restored record names the volume of the other context
only when record words were lost or the SRAM holds words that the engine
did not write in that order, such as its contents after a power loss. A
done context keeps its volume from the other context until it is started on
another volume.

5.9.3 Halt, failure, done and link loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A halt, failure or done of one context never stops, stalls or reorders the
other. The halted or failing context stops only its own sweep writes,
discards only its own read data, releases only its own locks and frees its
stripe slots to the other context as each release is sent. The other
context's locks, messages and watermark go on as before, and nothing of it
waits for the halted one beyond the shared resources listed below. The
watermark hold of a halt applies only to the halted context's volume.

A media link loss stops both contexts. Each keeps its locks and its stripe
slots, and at the next SESSION_READY each reads its own in-flight stripes
again from its own watermark. A halt or failure in progress at the loss
goes on as section 5.6 states. The SRAM-domain
write-back inserts the held stripes of both contexts (section 5.6), and a
core reset restores both records, each entering as halted when it shows
running.

5.9.4 Where the contexts meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome wherever the two contexts meet on one resource is given below.
Where the order is free, either order may be seen.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Resource
     - Outcome
   * - Stripe slot
     - handed out as above. A slot belongs to one context from its insert
       to its release.
   * - Staging sweep pool (slots 18 to 23)
     - one pool for both. A free pool slot goes to a wanted sector of either
       stripe slot, and the order between the stripe slots is free. Each
       pool slot is freed as in section 5.1, so a halted context's slots
       come back as its discarded frames end.
   * - Read credit class 2 and READ_REQ ids
     - one class for both. The ids differ by stripe slot, READ_READYs come in
       any order, and the order of the two contexts' frames at the bridge is
       free.
   * - Lock-table client queue
     - one request port for host lookups and both contexts' inserts,
       releases and record writes. The order between the contexts is free,
       and that one order defines every drain set (section 5.3). Within a
       context the order of sections 5.5 and 5.6 holds.
   * - Bucket
     - the stripes of the two volumes can share a bucket. Each takes its
       own way, at most two sweep entries are live in one bucket, and a
       lookup or a release matches only the entry of its own volume.
   * - Host command
     - held only by a lock of its own volume, and in the drain set only of
       such a lock
   * - Volume table
     - a start or resume reads the volume registers through one port, in
       the order in which starts and resumes are decided. Writes to the
       volume registers of each running context's volume are refused.
   * - Watermark update port
     - one port for both. The updates of one context keep their order, and
       the order between contexts is free. They never write one volume.
   * - Encrypt and decrypt lanes
     - the sweep's share of the two lanes serves sectors of both contexts,
       each with its own context's volume and key slots, in a free order
   * - Media writes and WRITE_ACKs
     - class 2 for both, identified by stripe slot, in any order
   * - Counters and STATUS[8]
     - counter 2 counts the sectors of both contexts, and STATUS[8] is set
       by either context
   * - Slot lending
     - the sweep pool is lent only while neither context runs. It shuts
       when either starts and opens when both have stopped.

5.10 Waits on peers
-------------------

Every wait of the engine on the host or the bridge has a time limit, so a
peer that keeps its link up but stops cannot stall the other link or the
sweep for longer than that limit and one session restart. Each limit is
held in a register of the unit that owns the wait, in whole microseconds of
the core clock (90 cycles). A wait is timed out between its limit and 4 us
after it, and a limit of zero turns its wait's limit off. Waits on the bridge
count only while the media session is open, as the granted sweep read does
(section 5.6), and waits on the host count at all times. The waits are given
below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 20 28

   * - Wait
     - Timed from and to
     - Limit register, default
     - At the limit
   * - Host write data
     - WRITE_GRANT being built, to the end of the command's last WRITE_DATA
       frame
     - HOST_WRITE_LIMIT, 1,000 us
     - the write completes TIMEOUT
   * - Host read credit, before the first block
     - READ_DATA send taken by the host transport, to its first block
       passed to the link
     - HOST_READ_LIMIT, 1,000 us
     - the send is dropped and the read completes TIMEOUT
   * - Host read credit, after the first block
     - each block passed to the link, to the next block of the same read
     - HOST_READ_LIMIT
     - the read leaves the drain sets and the session gate
   * - Host read send
     - read ready to be sent, to its READ_DATA send taken by the host
       transport
     - HOST_READ_LIMIT
     - the read leaves the session gate
   * - Host READ_REQ
     - READ_REQ built, to its READ_READY
     - MEDIA_READ_LIMIT, 10,000 us
     - media session restart
   * - Host media write
     - end of the command's latest MEDIA_WRITE frame, to its last WRITE_ACK
     - MEDIA_WRITE_LIMIT, 10,000 us
     - media session restart
   * - Sweep READ_REQ
     - READ_REQ built, to its READ_READY
     - SWEEP_MEDIA_LIMIT, 10,000 us
     - media session restart
   * - Sweep media write
     - end of the sector's MEDIA_WRITE frame, to its WRITE_ACK
     - SWEEP_MEDIA_LIMIT
     - media session restart
   * - Granted sweep read
     - READ_GRANT, to the read's result
     - SWEEP_READ_LIMIT, 500 us
     - read again, then the sweep fails (section 5.6)

The defaults lie well above the longest wait that the assumed latencies
allow. A granted write's data needs at most 18 sector frames of the host
link ahead of it, one per host slot, which take 18 x 7.7 = 139 us at
4.27 Gb/s, and a read's frames wait behind the same number, so both host
limits are about seven times that wait. The bridge answers a READ_REQ within
80 us and a WRITE_ACK within 50 us of the frame (section 8.6), and may hold
up to 36 requests, 32 host commands and 4 sweep reads. Served one at a time
they need 36 x 80 = 2.9 ms, a third of the media limits.

A host write that times out completes with status TIMEOUT and, as field a,
its lowest sector index whose data has not been stored, unless a lower index
failed for another reason. Sectors whose WRITE_DATA frames had arrived are
written as usual, and the COMPLETION waits for their WRITE_ACKs. Sectors
without data are never written to the media. Their slots are freed at the
limit, and the command leaves the drain sets and the overlap order once the
sectors that had data have their WRITE_ACKs, at once when none had. A
WRITE_DATA frame that is being received at the limit is discarded. The
scheduler does not see which header the host transport has taken, so the
slot of every sector that a WRITE_DATA header has looked up since the last
stored frame stays reserved until the next frame is stored or the host link
drops, because the words of the frame being received still reach the slot.
The grant number
in WRITE_GRANT word 2, which every WRITE_DATA header echoes, makes a late
frame of the timed-out grant harmless after the host has used the tag
again. A frame whose number is not that of its tag's last WRITE_GRANT is
dropped at its header and counted as a host protocol error (counter 10).
A frame whose tag gets a new WRITE_GRANT while the frame arrives still
reaches its slot, but its end is not reported to the scheduler and it is not
counted.
The number increments by one, modulo 65,536, with each WRITE_GRANT sent, and
is 1 for the first grant after a core reset.

A read whose READ_DATA send has passed no block to the link when
HOST_READ_LIMIT runs out is dropped by the host transport. Its slots are freed
and it completes TIMEOUT with field a zero, without data. Once the first
block has gone, the read's slots are kept until all its frames have passed to
the link, so no other sector's data can enter a frame that the host has
started to receive. The link endpoint has no way to take its link down, so a
read whose credit stops after its first block is not cut. At the limit it
leaves the sweep's drain sets and no longer holds the media session closed,
because all its media accesses have ended. Its frames and then its
COMPLETION go out when the host gives credit again, or the host link loss
rules end it. A completion is never sent ahead of its read's data.

The host transport sends one read at a time and times it with one timer. It
takes the next send only when the send before has passed its last block to
the link or has passed its limit, and the first frame of a send enters the
transmit queue only after the last block of the send before has gone, so a
dropped send leaves nothing in the queue. The limit is loaded at the take
and at each block, and a send taken while the limit is zero is not timed at
all.

A read that waits for its send to be taken is timed by the scheduler, from
the action that finds all its sectors checked. It waits there while the
transport sends another read, for example one whose credit stopped after its
first block. Past HOST_READ_LIMIT it no longer holds the media session
closed, as a read past the limit after its first block does. It keeps its
slots, and its frames and then its COMPLETION go once the transport takes
its send. Its media accesses have ended, so it is already out of the drain
sets. A read is counted once in HOST_TIMEOUTS, at the first of its limits
that it passes.

A media session restart closes the session as a media link loss does while
the link stays up. Every host command in the in-flight table completes
LINK_LOST as in section 5.8, the sweep contexts stop with their locks, and
the scheduler opens the next session with a new epoch once the lost commands
have left the table. The request that timed out, and every other request
that the bridge may still hold, keeps its lock and its sweep place until
SESSION_READY, which the bridge sends only after it has finished or cancelled
every earlier write and dropped every earlier read (section 2.7). A late
store therefore lands before any later host write of its sector is sent, and
a late READ_READY or frame of the old epoch is dropped. Frames that the
engine is sending at the restart run to their end with the old epoch, and
the bridge discards them. Their ends are reported to the scheduler and the
sweep as those of sent frames, and a write whose frame has not begun is
reported discarded. A MEDIA_READ frame whose header was taken before the
restart is received to its end, because the link keeps its blocks, and its
sector is reported failed with MEDIA_ERROR, as for a frame cut by a link
loss. The media transport reports itself idle only once every such frame
has ended, and the next session opens only after that, because the bridge
can still be sending frames of the old session. Only one restart runs at a
time, and it is counted once, in the field of the wait that was found past
its limit. The count is taken where the scheduler starts the restart. A host
wait that passes its limit in the cycle in which a sweep request arrives
takes the restart, and a sweep request that arrives after the session has
closed starts none, so neither is counted in SWEEP_TIMEOUTS. The media
waits do not count while the session is closed, so a restart does not time
out the requests of the restart before it.

A late sweep MEDIA_READ frame is taken only when its header's LBA and volume
are those of the sector that its id and index name, so it can never fill a
slot of another stripe. Another frame is dropped at its header and counted
in counter 11, as a frame for an ungranted sector is.

In variant G a write that times out or is aborted never makes a counter
value usable twice. A sector takes its counter value when the lane encrypts
it, and a sector without data never reaches the lane, so it takes none. A
sector that was encrypted and then aborted, or whose frame was cut, has used
its value, and the next write of the slot takes the next one.

The units exchange two internal messages on their existing ports, which
never reach a link. The sweep engine asks for a session restart with a
message of opcode 8'h7F on its message port, w2[15:0] holding the epoch,
and sends at most one such message in a session. That port ends in the media
transport, which passes a request of the open session to the scheduler as a
control event with id 8'h7F on the port that carries the scheduler's
READ_READY and WRITE_ACK messages (``hc_valid``). No bridge message can
carry that id there. The scheduler acts on it only while the session is
open, and it marks a restart that such a request starts with a one-cycle
pulse to the sweep engine (``sweep_restarted``), which counts the restart on
that pulse. The scheduler gives the host
transport the read limit with a host message of opcode 8'h7E, w1 holding the
limit, after every core reset and every write of HOST_READ_LIMIT. The host
transport reports a send dropped at its limit as a sent event with index 1,
and a read that passed its limit after its first block with index 2, each
with both the last and dropped flags set. The index 2 event comes before the
sent event of the read's last frame, and the frames that end later have their
sent events as usual. A send cut by a host link loss is reported with index
0, as before.

The counts of the waits are 16-bit fields of registers in the same windows,
cleared by a core reset and wrapping modulo 65,536 (interface, section 6.5).

6 Clocks and resets
===================

6.1 Clocks
----------

The clocks are given below. The 100 MHz oscillator enters on pin B3
(ULC_GPLL1T_IN, bank 0) and reaches the other PLLs through a primary clock.
90 MHz and 300 MHz share no VCO between 400 and 800 MHz, so the core clock
has a PLL of its own (100 MHz / 10 x 9 = 90 MHz, VCO 630 MHz). No PLL is
reset by rst_n, and each domain's reset request is held until every PLL has
locked, so all clocks run through a board reset.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Clock
     - Frequency
     - Period
     - Source
   * - clk_core
     - 90 MHz
     - 11.11 ns
     - lower-left PLL CLKOP, VCO 630 MHz
   * - clk_sram
     - 150 MHz
     - 6.67 ns
     - upper-left PLL CLKOS, VCO 600 MHz
   * - clk_sram_forward
     - 150 MHz
     - 6.67 ns
     - upper-left PLL CLKOS3, 0.208 ns ahead of clk_sram, drives only the
       ``sram_clk`` output register
   * - host_tx_eclk
     - 300 MHz
     - 3.33 ns
     - upper-left PLL CLKOP, ECLKSYNCB in the endpoint
   * - host_tx_sclk
     - 150 MHz
     - 6.67 ns
     - upper-left PLL CLKOP, a second ECLKSYNCB, CLKDIVF /2
   * - media_tx_eclk
     - 300 MHz
     - 3.33 ns
     - upper-right PLL CLKOP, ECLKSYNCB in the endpoint
   * - media_tx_sclk
     - 150 MHz
     - 6.67 ns
     - upper-right PLL CLKOP, a second ECLKSYNCB, CLKDIVF /2
   * - host_rx_sclk
     - 150 MHz
     - 6.67 ns
     - forwarded 300 MHz clock on a PCLK pin, ECLKSYNCB, CLKDIVF /2
   * - media_rx_sclk
     - 150 MHz
     - 6.67 ns
     - the same on the media side
   * - qspi_sck
     - up to 50 MHz
     - 20.0 ns
     - pin through fabric to a primary clock

Every word clock is divided from its edge clock by a CLKDIVF. Each chip side
has two dividers, CLKDIV0 fed by ECLK0 and CLKDIV1 fed by ECLK1 of either bank
of the side. nextpnr-ecp5 0.11 gives the first edge clock of every bank ECLK0
and binds every CLKDIVF behind a bank edge clock to CLKDIV0, ignoring a BEL
attribute or LOCATE preference, so the RX and TX dividers of one side would
both need CLKDIV0 (``failed to route bank 3 ECLK0 to X126/Y46/CLKDIV0.CLKI``).
The TX divider therefore takes its input from a second ECLKSYNCB on the same
PLL output, which drives no gearing primitive and is not promoted, and the
pre-pack script binds that ECLKSYNCB and the divider to ECLKSYNC1 and CLKDIV1
of the side (``flow/clock_sites.tbl``). The table below gives the sites
that nextpnr assigns when it packs the full design of commit 1fa1437.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Link direction
     - Gearing edge clock
     - Divider ECLKSYNCB
     - CLKDIVF
   * - Host RX (bank 6)
     - ECLKSYNC0_BK6, ECLK0
     - the same
     - X0/Y46/CLKDIV0
   * - Host TX (bank 7)
     - ECLKSYNC0_BK7, ECLK0
     - X0/Y46/ECLKSYNC1_BK7
     - X0/Y46/CLKDIV1
   * - Media RX (bank 3)
     - ECLKSYNC0_BK3, ECLK0
     - the same
     - X126/Y46/CLKDIV0
   * - Media TX (bank 2)
     - ECLKSYNC0_BK2, ECLK0
     - X126/Y46/ECLKSYNC1_BK2
     - X126/Y46/CLKDIV1

clk_sram_forward has the divider of clk_sram (4) and a phase setting one
fine step earlier (CLKOS3_CPHASE 0 and CLKOS3_FPHASE 7 against CLKOS_CPHASE 1
and CLKOS_FPHASE 0). A fine step is an eighth of the VCO period, 0.208 ns at
600 MHz (ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, section on
the PLL's static phase adjustment). Its only load is the ODDRX1F of
``sram_clk``, whose inputs are constants, so no data passes between it and
clk_sram and it is checked "none" in the clock table. Section 9.1 gives the
reason for the lead.

The PLL outputs that fed the TX word clocks before (upper-left CLKOS2,
upper-right CLKOS) stay configured for the ``TX_SCLK_PLL`` setting of the
endpoint and drive nothing in this build. The PLLs share one input and are
bound to their sites by BEL attribute (X1/Y4/EHXPLL_UL, X125/Y4/EHXPLL_UR and
X2/Y94/EHXPLL_LL), because nextpnr otherwise assigns them in netlist order.

Note that on the TX side the gearing primitives and the divider see the same
PLL output through two edge-clock buffers of one bank. No tool checks the
skew between the two at the ODDRX2F, and the gearing with this clocking has
not been checked on hardware.

The edge clock and word clock of one link direction are related through
CLKDIVF and are handled by the gearing primitives, so they are not
crossings. nextpnr checks hold within each clock, with the routed clock
delay to every register, and between clocks that it finds related. It
relates no two clocks of this design, so it checks no crossing for hold,
which none of the synchronizers of section 6.2 needs. Clocks from different
PLLs and the forwarded clocks are treated as unrelated. clk_sram and the host
TX clocks come from one PLL, but no signal passes between them.

nextpnr-ecp5 0.11 prints hold slack only for a violation. The flow computes
the worst hold slack of every clock from the SDF that nextpnr writes after
routing, with the rules of nextpnr's own analyser (``flow/hold_slack.py``),
compares every arrival time with the analyser's detailed report, and fails
the run on a slack of zero or less or on any difference.

6.2 Clock crossings
-------------------

Each clock crossing is one of four kinds. A Gray-pointer FIFO (``async_fifo``)
needs the skew between its pointer bits to stay below the shorter of its two
clock periods, because the pointer can move on successive source cycles and a
later bit must not be sampled with an earlier one.
A 2-flop level synchronizer (``sync_bit``, and ``pulse_sync`` built on it)
needs the path into its first flop to stay below one destination period. A
handshake (``bus_handshake``) needs its data bus to settle before the
synchronized request, so the bus delay must stay below two destination
periods, and each toggle path below one destination period. A reset
synchronizer (``reset_sync``) asserts asynchronously, and its released output
must reach all flops of its domain within one period of that clock. The
management port also uses held registers, which the destination samples only
while a synchronized toggle shows them stable, or, for the read answer, at a
launch edge that the timing of section 8.10 places after they have settled.
The crossings are listed below. Each routed delay is read from the release
place-and-route runs and checked against its bound. In run 3 of the
place-and-route record (commit 997eab2, seeds 1 to 4) the longest routed
path between two clocks was 4.16 ns (qspi_sck to clk_core, seed 1), and every
other was at most 1.69 ns. The smallest bound of the table is 6.00 ns, so
every crossing is within its bound in that run. ``flow/io_budget.py`` fails
a table row whose bound is looser than its kind allows. The flow reports the
longest path of each pair of clocks, not of each crossing.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 34

   * - Crossing
     - From, to
     - Kind
     - Bound on routed delay
   * - Host RX class FIFOs (0, 1)
     - host_rx_sclk, clk_core
     - async_fifo
     - pointer skews below 6.67 ns
   * - Media RX class FIFOs (0, 1, 2)
     - media_rx_sclk, clk_core
     - async_fifo
     - the same
   * - Host TX FIFO
     - clk_core, host_tx_sclk
     - async_fifo
     - pointer skews below 6.67 ns
   * - Media TX FIFO
     - clk_core, media_tx_sclk
     - async_fifo
     - the same
   * - Host RX to TX: ack, ack valid, nak, partner credit limits
     - host_rx_sclk, host_tx_sclk
     - bus_handshake
     - bus below 13.33 ns, toggles below 6.67 ns
   * - Media RX to TX: the same
     - media_rx_sclk, media_tx_sclk
     - bus_handshake
     - the same
   * - Host RX to core: partner credit limits
     - host_rx_sclk, clk_core
     - bus_handshake
     - toggle below 11.11 ns, acknowledge below 6.67 ns, bus below 22.22 ns
   * - Media RX to core: the same
     - media_rx_sclk, clk_core
     - bus_handshake
     - the same
   * - Link state levels (RX aligned, status C seen, up) between RX, TX and
       core, both links
     - each pair
     - sync_bit
     - below one destination period
   * - Link events (CRC error, replay, sync loss, nak, link lost), both links
     - link RX or TX, clk_core
     - pulse_sync
     - below 11.11 ns
   * - Clock-activity monitor, both links
     - RX toggle flop, clk_core
     - sync_bit
     - below 11.11 ns
   * - SRAM client request FIFO
     - clk_core, clk_sram
     - async_fifo
     - pointer skews below 6.67 ns
   * - SRAM client response FIFO
     - clk_sram, clk_core
     - async_fifo
     - pointer skews below 6.67 ns
   * - SRAM client status (ready, restarted)
     - clk_sram, clk_core
     - sync_bit, pulse_sync
     - below 11.11 ns
   * - QSPI request toggle
     - qspi_sck, clk_core
     - sync_bit
     - below 6.00 ns (section 8.10)
   * - QSPI request registers (address, data, write)
     - qspi_sck, clk_core
     - held register, sampled after the synchronized toggle
     - below 22.2 ns
   * - QSPI taken toggle
     - clk_core, qspi_sck
     - sync_bit
     - below 20.0 ns
   * - QSPI read answer register
     - clk_core, qspi_sck
     - held register, no synchronizer
     - below 20.00 ns (section 8.10)
   * - QSPI frame toggle and frame kind
     - qspi_sck, clk_core
     - sync_bit, kind held from the toggle
     - toggle below 11.11 ns, kind below 22.2 ns
   * - qspi_cs_n to the dropped-write tracker
     - pin, clk_core
     - sync_bit, reset value 1
     - below 11.11 ns
   * - Reset synchronizers, each domain of each unit
     - raw request, each clock
     - reset_sync
     - raw request not timed, released reset below one period of its clock
   * - QSPI reset of the frame toggle and frame kind
     - raw request, qspi_sck
     - none, released while SCK is idle (section 6.3)
     - not timed

Where a FIFO keeps its storage in fabric (flops or LUT RAM) read by the
destination clock, the path from the storage to the first destination
register must also stay below two destination periods. Storage in a DP16KD
is clocked by each side's clock at its port and adds no crossing. The RX
activity flop toggles at most once in 4 RX cycles (a square wave of 18.75 MHz
at most), below half the core clock, so it cannot alias to a steady level in
the core.

The management port uses a toggle handshake of its own. The SCK side flips
the request toggle with the request registers at edge 6 (read) or edge 14
(write) and holds the registers until the taken toggle comes back. The core
samples the registers directly once the synchronized toggle differs from the
last one taken. A new request is sent only when the previous one has been
taken.

The read answer crosses without a synchronizer. The core clears the answer
register when a request arrives and loads it only with an answer that comes
within 9 cycles of the arrival, and the SCK side loads its output shifter
from it on the launch edge of the first data nibble. Section 8.10 shows that
the register has settled by then. The answer register resets to all ones, and
a read that could not be sent returns all ones as well, so the host reads
32'hFFFF_FFFF while the core is in reset. A read that overlaps the start of a
core reset can return any value. The out-of-context runs of the management
port routed at most 4.09 ns from qspi_sck to clk_core and 2.28 ns from
clk_core to qspi_sck over four seeds (run record Shell Units, section 3).

6.3 Resets
----------

The board reset pin (``rst_n``, active low) and the testbench hook of each
domain form one raw reset request per domain in ``clock_reset``. Each unit
synchronizes the request of each clock it uses with ``reset_sync``. A domain
in reset drops all ready and valid signals that it drives. ``async_fifo``,
``bus_handshake`` and the request handshake of the management port reset
both of their sides on a reset of either side and release both only when
both have left reset, so no port accepts a transfer while the logic behind it
is in reset. The effect of a reset of one domain alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Domain
     - Inside the domain
     - Neighbours
     - First cycle after the reset ends
   * - core
     - In-flight table, staging contents, key slots, key staging registers
       and mask, volume registers, G counters, registers, counters and both
       sweep contexts are cleared.
     - Both links are held in TRAIN, so the host and the bridge see a link
       loss. All core FIFOs of the endpoints and the SRAM client are emptied
       on both sides. The SRAM client restarts with a new stamp. The QSPI
       target drops writes (STATUS[0] is set once the core is back) and reads
       return all ones.
     - The core starts from reset values. The links train again. When the
       SRAM client is ready both sweep records are read back and a media
       session is opened. A host command that arrives before SESSION_READY
       waits for it (section 5.8). A QSPI access whose delivery edge comes
       after the handshake has left reset is served.
   * - SRAM
     - The client pipeline and pin stage are reset. No new SRAM access
       starts, and a write already started completes with its data, so no
       word is written with undriven data.
     - The core half of the client keeps the requests not yet answered.
       LINK_STATE[3] is low. No command passes the lock check and the sweep
       waits.
     - The client takes a new stamp (clearing the table when it becomes
       zero), writes back the sweep's held locks, then sets LINK_STATE[3] and
       STATUS[10] and sends the unanswered requests again in their first
       order (section 5.6). A lookup in the first cycle waits until then.
   * - host RX
     - Alignment, block receiver and sequence state are reset.
     - The host link goes down and the host TX sends TP with status A. The
       host RX FIFOs are emptied. The host commands in flight are abandoned
       (section 5.8). STATUS[6] and counter 8 count the loss.
     - The receiver starts training. Blocks before UP are ignored.
   * - host TX
     - Framer, replay buffer and sequence state are reset. The data lanes
       and the forwarded clock are held low.
     - The host link goes down and the host sees its RX clock stop. The host
       TX FIFO is emptied. Host commands are abandoned as above.
     - The transmitter sends TP with status A and the link trains again.
   * - media RX
     - As host RX, for the media link.
     - The media link goes down. Host commands complete LINK_LOST
       (section 5.8) and the sweep keeps its locks and stops. STATUS[7] and
       counter 9 count the loss.
     - The receiver starts training. After UP a new session is opened.
   * - media TX
     - As host TX, for the media link.
     - As media RX.
     - As media RX.
   * - QSPI
     - Frame state and the SCK side of the register handshake are reset.
       IO0 to IO3 are released. A frame in progress is lost and no sticky bit
       is set.
     - The core half of the handshake and the dropped-write tracker are
       reset with it. Nothing else changes.
     - The frame logic is held in reset by CS_N high and leaves it when CS_N
       falls, so a frame that starts in the first cycle is served in full.
       A write cut in that frame sets STATUS[0], as in any other frame.
   * - board
     - All domains are reset together.
     - Not applicable.
     - As a core reset, and the SRAM client clears the whole table before it
       is ready (1.75 ms).

The QSPI frame logic leaves reset at the falling edge of CS_N without a
synchronizer. This is safe because SCK is low in mode 0 from the CS_N fall to
the first rising edge. The SCK side of the handshake needs three SCK edges to
leave reset, and the first request of a frame comes at the sixth edge. The
frame toggle moves at the second edge, so it is reset directly by the QSPI
domain reset and leaves it without a synchronizer. SCK does not run between
frames, and the toggle changes only at edge 2, so the release can meet its
active edge only in a frame that began during the reset. The toggle and
``frame_is_write`` then settle to either value within the SCK period, before
the core's two-stage synchronizer uses them, and that frame is reported as
cut or not.

7 Register map
==============

The register bus runs on clk_core. The management port sends a one-cycle
``reg_valid`` with ``reg_write``, ``reg_addr[15:0]`` (byte address) and
``reg_wdata[31:0]``, and each target answers ``reg_ack`` with ``reg_rdata``
within 8 cycles. An answer that comes later is not returned, and the read
gives zero. A target that has not answered after 16 cycles is given up, and
the port ends the access with zero. An unmapped address is answered with zero
by the management port. The low two address bits are ignored. The map is
given below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000
     - ID
     - RO
     - 32'h4B49_4358 ('KICX') in X, 32'h4B49_4347 ('KICG') in G
   * - 0x004
     - STATUS
     - RW1C
     - sticky event bits (table below)
   * - 0x008
     - LINK_STATE
     - RO
     - [0] host up, [1] media up, [2] media session open, [3] SRAM client
       ready
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - STATUS bits that drive irq_n low
   * - 0x010
     - KEY_COMMAND
     - WO
     - [31:28] op (1 expand, 2 clear staging), [8] length (0 256-bit,
       1 512-bit), [6:0] slot
   * - 0x014
     - KEY_GENERATION
     - WO
     - [15:0] generation of the key being loaded
   * - 0x018
     - KEY_MASK
     - RO
     - [15:0] key words written since the last clear, [16] generation
       written
   * - 0x01C
     - KEY_STATUS
     - RO
     - [0] expansion busy, [1] last command refused
   * - 0x020
     - DEBUG_INJECT
     - WO
     - [0] flip one bit of the next staging data word written, [1] flip two
       bits, [2] corrupt the parity of the next round key read (sections 5.1
       and 5.7). Each request is held until used, and reads return zero.
   * - 0x030
     - KEY_SLOT_INFO
     - RW
     - write [6:0] selects a slot. Read [15:0] generation, [16] loaded.
   * - 0x040 to 0x07C
     - KEY_WORD[0..15]
     - WO
     - key words, reads return zero
   * - 0x100
     - VOLUME_SELECT
     - RW
     - [5:0] volume for the registers below
   * - 0x104
     - VOLUME_OLD_KEY
     - RW
     - [31] valid, [6:0] slot
   * - 0x108
     - VOLUME_NEW_KEY
     - RW
     - [31] valid, [6:0] slot
   * - 0x10C
     - VOLUME_SIZE
     - RW
     - size in sectors
   * - 0x110
     - VOLUME_WATERMARK
     - RW
     - LBA below which the new key applies
   * - 0x140 to 0x154
     - host wait limits and counts
     - RW, RO
     - HOST_WRITE_LIMIT to MEDIA_TIMEOUTS (section 5.10 and interface,
       section 6.5)
   * - 0x200
     - SWEEP_VOLUME
     - RW
     - [5:0] volume for the next start
   * - 0x204
     - SWEEP_END
     - RW
     - LBA at which the next start stops (exclusive)
   * - 0x208
     - SWEEP_CONTROL
     - WO
     - [0] start, [1] halt, [2] resume
   * - 0x20C
     - SWEEP_STATUS
     - RO
     - [0] running, [1] halted, [2] done, [3] failed, [4] start or resume
       refused, [5] failed by a read time-out
   * - 0x210
     - SWEEP_FAILED_LBA
     - RO
     - LBA of the failed sector, or the watermark of a refused start or
       resume
   * - 0x220 to 0x230
     - SWEEP_VOLUME to SWEEP_FAILED_LBA of context 1
     - as above
     - the registers of context 1, each 0x20 above that of context 0. With
       one context they read zero and ignore writes.
   * - 0x240 to 0x248
     - sweep wait limits and counts
     - RW, RO
     - SWEEP_READ_LIMIT, SWEEP_MEDIA_LIMIT and SWEEP_TIMEOUTS, shared by both
       contexts
   * - 0x300 to 0x32C
     - COUNTER_LOW[0..11]
     - RO
     - bits 31:0 of counter k at 0x300 + 4k (table below)
   * - 0x330
     - COUNTER_HIGH
     - RO
     - [15:0] bits 47:32 of the counter whose low word was read last
   * - 0x800 to 0x8FF
     - cipher window
     - cipher
     - G write counters and limits (section 4.4)

The generation of a volume's key is that of the slot, held by the key store.
The registers 0x200 to 0x210 are those of sweep context 0, and the sweep
engine decodes its window from ``ctl_addr[7:0]``. The other addresses of
that window read zero and ignore writes. The VOLUME registers of a
running context's volume, and that context's SWEEP_VOLUME and SWEEP_END,
ignore writes while it runs. SWEEP_CONTROL acts only when one bit is set.
Start acts when its context is not running, halt when it is running and
resume when it is halted. The STATUS bits are given below. An event in the
same cycle as a write that clears its bit leaves the bit set.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Bit
     - Set when
   * - 0
     - a QSPI write was dropped (core in reset, CS_N cut, or the previous
       request not yet taken)
   * - 1
     - an expansion was refused because the mask was not full
   * - 2
     - an expansion was refused because the slot was bound
   * - 3
     - a staging ECC error was corrected
   * - 4
     - a staging ECC error could not be corrected
   * - 5
     - a round key had a parity error
   * - 6
     - the host link was lost
   * - 7
     - the media link was lost
   * - 8
     - a sweep context entered halted or failed, or refused a start, a
       resume or a restored record. A running record restored as halted
       after a reset does not set it.
   * - 9
     - a G write counter was exhausted
   * - 10
     - the SRAM client restarted

A write frame is counted as dropped when it has passed edge 2 and its request
has not been taken by the core when the next frame starts or when CS_N has
been seen high for four core cycles. The tracker resets with the QSPI domain
alone, so a write lost to a core reset is reported once the core is back.

The twelve counters are listed below. Each is 48 bits wide and counts modulo
2^48. A read of COUNTER_LOW[k] returns bits 31:0 and, in the same core cycle,
copies bits 47:32 of the same counter into COUNTER_HIGH. A read of
COUNTER_LOW[k] followed by a read of COUNTER_HIGH therefore gives one
consistent value while the counter runs, and other reads between the two do
not change COUNTER_HIGH. An event in the cycle of the low-word read is
counted after it, so it appears in the next read. The counters ignore writes
and are cleared only by a core, board or power reset (section 6.3). COUNTER_HIGH is cleared
with them. A reset of any other domain and a link loss leave them counting. The link
drop that a core reset causes happens while the counters are held in reset,
and each link's loss counter can show at most one count of it.

The width is set by the fastest counter at full rate. A sector counter
counts at most 3.6 Gb/s / 32,768 bits = 109,863 sectors per second, or
3.46 x 10^12 in 365 days, which needs 42 bits. The bad-CRC counters can count
every block that their link receives, 4.8 Gb/s / 1,024 bits = 4,687,500 blocks
per second, or 1.48 x 10^14 in 365 days, against 2^48 = 2.81 x 10^14. With 48
bits a sector counter wraps after 81 years and a bad-CRC counter after 1.9
years, so the host takes differences of successive reads modulo 2^48.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - k
     - Counts
   * - 0
     - host read sectors sent (READ_DATA frames)
   * - 1
     - host write sectors stored (WRITE_ACK status 0)
   * - 2
     - sweep sectors of both contexts acknowledged, written or skipped
       (section 5.6). Each acknowledgement counts, so a sector read again
       after a halt and resume counts again.
   * - 3
     - staging ECC errors corrected
   * - 4
     - host link blocks received with a bad CRC
   * - 5
     - host link replays started
   * - 6
     - media link blocks received with a bad CRC
   * - 7
     - media link replays started
   * - 8
     - host link losses
   * - 9
     - media link losses
   * - 10
     - host protocol errors (frames or messages discarded, a WRITE_DATA
       frame cut by a host link loss counted)
   * - 11
     - media protocol errors (frames or messages discarded)

8 Sizes and margins
===================

This section derives the main sizes and margins. Figures marked assumed are
external and are not guaranteed by the engine. The common time units are a
block on a link, 32 cycles at 150 MHz or 0.213 us, and a sector frame, 36
blocks or 7.68 us.

8.1 Device and unit totals
--------------------------

nextpnr-ecp5 reports 83,640 LUT4s (TRELLIS_COMB) and 208 DP16KD for the
LFE5U-85F in CABGA756, the same as the Trellis database (10,455 PLC2 tiles of
8 LUT4s). The unit table adds up. The shell is 2 x 3,000 + 1,800 + 2,000 +
2,500 + 2,500 + 1,200 = 16,000 LUTs and 2 x 8 + 50 + 8 + 4 + 32 + 2 = 112
RAMs. X adds 27,500 LUTs for 43,500. G adds 2 x 12,000 + 2 x 5,000 = 34,000
LUTs and 4 RAMs for 50,000 LUTs and 116 RAMs. The device fill is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Variant
     - LUT fill
     - RAM fill
     - Stated in the requirements
   * - X
     - 43,500 / 83,640 = 52.0 %
     - 112 / 208 = 53.8 %
     - 54 %
   * - G
     - 50,000 / 83,640 = 59.8 %
     - 116 / 208 = 55.8 %
     - 56 %

The stated percentages match the RAM fill and not the LUT fill. The LUT and
RAM totals of the requirements are kept, and the LUT fill used for the
floorplan is the figure computed here from the device size.

Staging data is 24 x 256 words of 144 bits, 884,736 bits, which is 48 RAMs
of 512 x 36. The metadata is 24 x 512 bits and would fit in 2 RAMs, but a
72-bit read would deliver the second half of a 144-bit word one cycle before
the 3-cycle response with a SECDED decode still to go. The metadata RAM is
therefore as wide as a bank, and staging takes 52 RAMs. The key store is
4,096 x 144 bits in 32 RAMs. A link endpoint stores a block as 16 entries of
72 bits. The replay buffer of 64 blocks is 4 RAMs, the host RX FIFOs
(88 blocks, 1,408 entries) round up to 1,536 entries in 6 RAMs and the media
RX FIFOs (112 blocks, 1,792 entries) to 2,048 entries in 8 RAMs, so the
endpoints take 10 and 12 RAMs against the estimate of 8. The management
port keeps its counters in registers and needs no RAM.

The unit figures as built are given below beside the estimates of the
requirements. Each comes from the synthesis of the unit's own netlist (Yosys
0.69, ``synth_ecp5 -nowidelut``, ``flow/synth_unit.tcl``) in the flow of
commit cf86489, the G reference run of the committed placement and the X
netlist packed beside it. A CCU2C occupies two LUT positions and a DPR16X4
six. The transports are counted against the scheduler's estimate and the
lock client against the sweep engine's.

.. list-table::
   :header-rows: 1
   :widths: 30 12 9 10 10 9 20

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - Estimate (LUTs, RAMs)
   * - ``link_endpoint``, host
     - 2,965
     - 277
     - 54
     - 2,432
     - 10
     - 3,000, 8
   * - ``link_endpoint``, media
     - 3,016
     - 310
     - 73
     - 2,668
     - 12
     - 3,000, 8
   * - ``sector_staging``
     - 2,493
     - 0
     - 0
     - 1,160
     - 52
     - 1,800, 50
   * - ``command_scheduler``
     - 8,496
     - 413
     - 315
     - 4,386
     - 2
     - 2,000, 8
   * - ``host_transport``
     - 1,664
     - 87
     - 70
     - 1,659
     - 0
     - (scheduler)
   * - ``media_transport``
     - 3,766
     - 44
     - 92
     - 3,896
     - 0
     - (scheduler)
   * - ``sweep_engine``
     - 3,984
     - 295
     - 26
     - 1,904
     - 0
     - 2,500, 4
   * - ``lock_client``
     - 661
     - 50
     - 53
     - 616
     - 0
     - (sweep engine)
   * - ``key_store``
     - 2,302
     - 3
     - 64
     - 1,917
     - 32
     - 2,500, 32
   * - ``management_port``
     - 909
     - 303
     - 0
     - 939
     - 0
     - 1,200, 2
   * - ``cipher_xts``
     - 23,346
     - 126
     - 933
     - 12,336
     - 0
     - 27,500, 0
   * - ``cipher_gcm``
     - 31,330
     - 224
     - 682
     - 14,348
     - 44
     - 34,000, 4

The shell units add up to 30,256 LUT4 against the 16,000 of the estimate,
14,256 over. The scheduler with both transports takes 13,926 LUT4 against
2,000, the sweep engine with its lock client 4,645 against 2,500, staging
2,493 against 1,800, and the media endpoint 3,016 against 3,000. The host
endpoint, the key store and the management port are within their lines. The
shell takes 10 + 12 + 52 + 2 + 32 = 108 RAMs against 112. With the shell as
built, X adds up to 53,602 LUT4 and G to 61,586 LUT4, against 43,500 and
50,000. The G cipher's 44 RAMs are the round keys of its ten round units
(40) and its four of the estimate.

The G design of that commit routes in 74,966 TRELLIS_COMB (89.6 %) and 152
DP16KD in its reference run (section 8.12).

8.2 Link payload rate
---------------------

The raw rate of a link direction is 8 x 600 Mb/s = 4.8 Gb/s, or 32 bits per
150 MHz cycle. A block carries 29 payload words in 32, an efficiency of
90.6 %. A media sector frame is 4 header + 1,024 data + 16 metadata = 1,044
words, which is 36 x 29 and fills exactly 36 blocks. A host sector frame is
1,028 words and also takes 36 blocks. The sector payload rate is
4,096 x 8 bits / (36 x 32 cycles at 150 MHz) = 32,768 bits / 7.68 us =
4.27 Gb/s on both links, against 3.6 Gb/s required, a margin of 15.6 %.

The block load of each direction at 3.6 Gb/s with 1-sector commands is given
below, counting one message per control block. A link carries 4.69 M blocks/s,
and 3.6 Gb/s of sectors take 109,863 frames/s or 3.96 M blocks/s.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - Direction
     - Control messages per second
     - Blocks/s
     - Load
   * - host to engine
     - 219,726 commands
     - 4.17 M
     - 89 %
   * - engine to host
     - 219,726 completions + 109,863 grants
     - 4.28 M
     - 91 %
   * - engine to bridge
     - 109,863 READ_REQ + 109,863 READ_GRANT
     - 4.17 M
     - 89 %
   * - bridge to engine
     - 109,863 READ_READY + 109,863 WRITE_ACK
     - 4.17 M
     - 89 %

The rest is left for replays. Packing several messages per block or larger
commands lowers the control load.

8.3 Lane throughput of X
------------------------

The AES-256 round is split into two pipeline stages, SubBytes, then ShiftRows,
MixColumns and AddRoundKey. Each round unit interleaves two independent
blocks, so a block pair takes 14 x 2 = 28 cycles. A lane has 5 round units.
The throughput figures at 90 MHz are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Bits per cycle
     - Rate
   * - Peak, 5 x 2 x 128 / 28
     - 45.7
     - 4.11 Gb/s
   * - Sector of 256 blocks (717 cycles) plus a 28-cycle drain
     - 32,768 / 745 = 44.0
     - 3.96 Gb/s
   * - Required
     - 40.0
     - 3.6 Gb/s

A lane therefore takes at most 745 cycles or 8.28 us per sector, with 10 %
margin. Loading and unloading of the round units must overlap the rounds, and
the key fetch and tweak of the next sector must overlap the current one. The
tweak engine is one forward round unit with K2 and computes one initial tweak
per sector per lane.

The built unit loads each round unit in the cycle in which its previous block
leaves, so no drain is paid at a sector boundary. Its measured rate is 716.8
cycles or 7.96 us per sector per lane (section 1.4), 4.11 Gb/s, a margin of
14 % over 3.6 Gb/s. An isolated sector takes 836 cycles (9.29 us) from its
first word to its last. The budgets below keep t_l = 8.28 us. For an
8-sector command the measured figures give a mean hold within 0.2 us of that
figure, and for a 1-sector command a hold 1.0 us longer, which adds 0.2 of a
slot in section 8.5.

8.4 GHASH throughput of G
-------------------------

GHASH is a digit-serial multiply with a 43-bit digit, so a 128-bit block takes
3 cycles. A sector needs 1 AAD block, 256 data blocks and the length block,
258 x 3 = 774 cycles or 8.60 us. That is 32,768 / 774 = 42.3 bits per cycle,
3.81 Gb/s at 90 MHz, against 3.6 Gb/s, a margin of 5.8 %. The counter-mode
path must deliver 258 blocks in 774 cycles (H and E(K, J0) add 2 blocks to the
256). With 5 round units it takes 258 x 28 / 10 = 722 cycles, so GHASH sets
the pace.

The FIFO ahead of GHASH must cover the loop of its credits. A credit freed by
GHASH returns as a block at the FIFO head at most 42 cycles later: up to 5
cycles to the next issue slot, 35 cycles through the round units and the
registered writes, and 2 cycles to the next GHASH choice. GHASH takes
42 / 3 = 14 blocks in that time, so the FIFO holds 16 blocks, counted from
issue to pop. The plan's estimate of about 8 blocks was too small. A build
copy of the unit with 8 credits (not kept) ran at 1,263 to 1,269 cycles per
sector, which is 32 credit loops of about 39.6 cycles. The built unit with 16
runs at the GHASH bound, 774 cycles per sector per lane with back-to-back
jobs on both lanes (section 1.5).

8.5 Staging slots
-----------------

The slot count follows from Little's law, N = rate x hold time. A rate of
3.6 Gb/s is 109,863 sectors/s, 2.0 Gb/s is 61,035 and 1.2 Gb/s is 36,621. The
hold times are built from the figures below.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Symbol
     - Meaning
     - Value
   * - t_g
     - a grant waits for a block and is sent
     - 0.43 us
   * - t_t
     - partner turnaround, from a received block to the first block it
       causes
     - at most 2.0 us (assumed)
   * - t_f
     - sector frame on a link
     - 7.68 us
   * - t_l
     - sector through a lane
     - 8.28 us (X), 8.60 us (G)
   * - t_b
     - one block
     - 0.21 us

Sector i (0 to n-1) of an n-sector write is held from the grant until its
frame has been passed to the link, t_g + t_t + t_f + (i+1) t_l + t_b, because
the lane is slower than the link. Averaged over the command this is
t_g + t_t + t_f + (n+1)/2 t_l + t_b. A read is held from READ_READY, and its
data goes to the host only when all its sectors have been decrypted. Sector i is
freed at t_g + t_t + t_b + n t_l + (i+1) t_f, which averages
t_g + t_t + t_b + n t_l + (n+1)/2 t_f. The decrypt lane takes words straight
from the media RX FIFO, so a read sector is not stored before decryption. A
sweep sector is held for t_g + t_t + t_b + 2 t_l + t_b = 19.4 us, or 36.0 us
when it waits for a host sector in each lane. The results without queueing
are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Case
     - Write hold
     - Read hold
     - Host slots
     - Sweep slots
     - Pool
   * - 3.6 Gb/s each way, 1-sector, X
     - 18.6 us
     - 18.6 us
     - 4.1
     -
     - 18
   * - 3.6 Gb/s each way, 8-sector, X
     - 47.6 us
     - 103.4 us
     - 16.6
     -
     - 18
   * - 3.6 Gb/s each way, 8-sector, G
     - 49.0 us
     - 106.0 us
     - 17.0
     -
     - 18
   * - 2.0 Gb/s each way, 8-sector, and 1.2 Gb/s sweep, X
     - 47.6 us
     - 103.4 us
     - 9.2
     - 0.7 to 1.3
     - 18 + 6
   * - 2.0 Gb/s each way, 8-sector, and 1.2 Gb/s sweep, G
     - 49.0 us
     - 106.0 us
     - 9.5
     - 0.7 to 1.4
     - 18 + 6

Media latency does not enter the slot budget, because read slots are taken
after READ_READY and write slots are freed when the frame is passed to the
link.

The holds above assume that each sector finds its lane free. A command
granted while its lane still has k sectors of earlier commands of its
direction to pass would wait k t_l longer with all its slots held, and a read
keeps every slot until its last sector has passed the lane. Reservations are
therefore paced by the lanes (section 5.1), so that a command waits for its
lane before it reserves and not after. The limits of 10 read sectors and 11
write sectors are set for 8-sector commands. An 8-sector read is reserved
while at most 2 sectors of host reads have not left the decrypt lane, which
leaves 1 to 2 t_l of work in the lane. Its first word reaches the lane
t_g + t_t + t_b = 2.6 us after its READ_GRANT has been built, and the search,
the allocation and the actions before that take at most 180 core cycles
(2.0 us, section 8.6). An 8-sector write is reserved while host writes hold
at most 3 slots, which leaves 2 to 3 t_l of work, against
t_g + t_t + t_f = 10.1 us to its first whole sector plus the same 2.0 us. The
lanes therefore stay busy. The lead is spent with the slots held, so a mean
hold grows by the work left less the lead, about 1.5 t_l - 3.6 = 8.8 us for a
read and 2.5 t_l - 11.1 = 9.6 us for a write in X (9.3 and 10.4 us in G).
Smaller commands are reserved further ahead, because each sector of wait
costs them fewer slots, while the limits still bound the sectors that wait
in each lane. The time in flight of a 1-sector read, which bounds the read
rate at the latency limits (section 8.6), then does not grow by the lead of
its reservation.

The figures above are means. A command of n sectors reserves its n slots at
once, so the oldest waiting command stands while 1 to n-1 slots are free,
and on average (n-1)/2 slots of the pool are free but unused. A pool must
therefore hold the mean plus 3.5 slots for 8-sector commands. The tightest
case is 3.6 Gb/s of 8-sector commands in both directions at once, which
needs 16.6 + 3.5 = 20.1 slots in X and 17.0 + 3.5 = 20.5 in G, more than
the 18 of the host pool. While the sweep is idle the host also reserves the
6 slots of the sweep pool (section 5.1), 24 in all, which leaves 3.9 slots
(X) and 3.5 slots (G) over the need. The growth of the holds under pacing
takes 8 x (8.8 + 9.6) us x 13,733 commands/s = 2.0 of them in X and 2.2 in
G. Beside a sweep, 2.0 Gb/s of host traffic each way needs 9.2 + 3.5 = 12.7
slots (X) and 13.0 (G) of the 18.
The sweep pool has more than four times what the sweep needs. The release
rate runs use 8-sector commands to measure the tightest case and 1-sector
commands to load the ports below.

Every sector passes the staging ports as given below, in 128-bit words. The
read check reads back each decrypted host sector before any of its command's
data is sent (section 5.1).

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Path
     - Words per sector
     - At 3.6 Gb/s each way
     - Share of cycles
   * - write path, host data and decrypted data
     - 256 per direction
     - 56.3 M/s
     - 62.5 %
   * - read port a, encrypt feed
     - 256
     - 28.1 M/s
     - 31.2 %
   * - read port b, host send and read check
     - 512
     - 56.3 M/s
     - 62.5 %

Both read ports together need 84.4 M words/s, 93.7 % of one read path at
90 MHz, which leaves no room for collisions. Each half of the banks
therefore has a read path of its own (section 5.1), 180 M words/s in all,
and the two ports wait only when they address the same half. Port b alone
needs 62.5 % of its cycles.

The rate runs of the RTL of commit deeea73 gave the figures below for both
directions at once, against 3.07 and 3.56 Gb/s before these two changes
(run record Rate Runs).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Slots held, mean
     - Staging reads per cycle
     - Rate each way
   * - 8-sector, bridge defaults
     - 20.2 of 24
     - 104 %
     - 4.04 Gb/s written, 4.05 read
   * - 1-sector, bridge defaults
     - 22.8 of 24
     - 103 %
     - 4.05 Gb/s written, 3.95 read
   * - 1-sector, latency limits
     - 10.1 of 24
     - 91 %
     - 3.60 Gb/s written, 3.58 read

On the RTL of commit 8c87b13 the last case reached 3.67 Gb/s written and
3.64 read, with the two read paths 93.0 % busy.

The rate also needs enough commands in flight. By Little's law a host needs
rate x time in the table / command size of each kind, with the times of
section 8.6. At 3.6 Gb/s of 8-sector commands these are 2.9 reads
(211.7 us) and 1.8 writes (128.0 us) at the latency limits, and 1.8 reads
(133.7 us) and 1.1 writes (81.0 us) with READ_READY after 2 us and WRITE_ACK
after at most 3 us. A host that issues 8-sector reads and writes in turn,
with N of each in flight, therefore meets the rate from N = 2 with a fast
bridge and from N = 4 at the latency limits. At N = 3 the reads carry at
most 3 x 262,144 bits / 209.3 us = 3.76 Gb/s at the limits in X, which leaves
no margin for the writes that wait behind them in the host's queue. The runs
below gave the rates written / read over 350 us after 200 us of such traffic
(`make rates`, X on commit cd13e8b and G on fc5de8c). G at N = 3 with the
latency limits reads 3.56 Gb/s and misses the rate.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - N
     - X, bridge defaults
     - X, latency limits
     - G, bridge defaults
     - G, latency limits
   * - 3
     - 4.10 / 4.02
     - 3.98 / 3.71
     - 3.76 / 3.75
     - 3.76 / 3.56
   * - 4
     - 4.09 / 4.02
     - 4.05 / 4.06
     - 3.75 / 3.76
     - 3.76 / 3.75
   * - 5
     - 4.09 / 4.03
     - 4.09 / 4.06
     - 3.76 / 3.75
     - 3.76 / 3.76
   * - 6
     - 4.09 / 4.03
     - 4.09 / 4.06
     - 3.77 / 3.75
     - 3.76 / 3.75
   * - 7
     - 4.11 / 4.02
     - 4.09 / 4.06
     - 3.78 / 3.76
     - 3.76 / 3.76
   * - 8
     - 4.10 / 4.02
     - 4.09 / 4.06
     - 3.78 / 3.75
     - 3.76 / 3.75

8.6 In-flight table
-------------------

The in-flight table is sized from the media latencies, which are assumed: a
read takes at most 80 us from READ_REQ to READ_READY, and a write
acknowledgement at most 50 us from the frame's last block to WRITE_ACK. A
command also spends about 1 us in the lock check and 0.43 us sending its
completion. A read of n sectors is in flight for
1 + 80 + t_g + t_t + t_b + n t_l + n t_f + 0.43 us, and a write for
1 + t_g + t_t + t_f + n t_l + t_b + 50 + 0.43 us. The results in X are given
below.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 18 16

   * - Case
     - Read
     - Write
     - Commands
     - Table
   * - 3.6 Gb/s each way, 1-sector
     - 100.0 us
     - 70.0 us
     - 11.0 + 7.7 = 18.7
     - 32
   * - 3.6 Gb/s each way, 8-sector
     - 211.7 us
     - 128.0 us
     - 2.9 + 1.8 = 4.7
     - 32
   * - 2.0 Gb/s each way, 1-sector
     - 100.0 us
     - 70.0 us
     - 10.4
     - 32

The worst case uses 18.7 of 32 entries, a margin of 42 %. Commands that wait
in the overlap check or for a lock also take entries, and the margin covers
them.

The rate run of 1-sector commands at the latency limits measured longer
times, 137 us for a read and 103 us for a write, because the lanes and the
media link run at 85 to 95 % load there and a sector waits behind others.
The host then needs 109,863 x (137 + 103) us = 26.4 commands in flight, and
a host that gives reads only half of its 32 tags can keep at most 16 reads
in flight, 16 x 32,768 bits / 137 us = 3.82 Gb/s. That run, on the RTL of
commit deeea73, reached 3.58 Gb/s read and missed. On the RTL of commit
8c87b13 the same case reached 3.67 Gb/s written and 3.64 read, which meets
3.6 with 1.1 % of margin for reads (run record Rate Runs).

The scheduler changes one entry per action, and an action takes 6 core
cycles (select, read, decode, merge, settle and apply) without overlap, so it
applies 15 million actions per second at 90 MHz. An entry is never read while
a write to it is pending, and every source holds its request until its
action is applied. The full rates of section 8.5 are estimated to need about
2.5 million actions per second. The rate runs measured at most 2.3 million
(1-sector commands in both directions), 16 % of the pipe.

Besides the one-action stall, the pipeline has the stalls and bypasses listed
below, and no others.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stall or bypass
     - Behaviour
   * - Check result wait (``check_stable``)
     - a staging check result competes for an action only after its head has
       been in place for one cycle, because the owner of its slot is looked
       up a cycle ahead
   * - Scanner wait (``scan_idle``)
     - the scanner starts a scan only after the decision of the previous
       scan has been applied
   * - Lookup register wait (``enter_now``, ``relook_blocked``)
     - a new command enters, and a locked command looks up again, only while
       the lookup register is free
   * - Issue sequence (``issue_state_word``)
     - reads the sector bits of its write directly from the table
   * - Message builder (``build_state``)
     - reads the phase, status and command fields directly from the table
   * - Read-data search (``send_hit``)
     - reads the SEND class and the command fields directly from the table
   * - Message hold (``hmsg_held``, ``mmsg_held``)
     - a built message waits for its MESSAGE action to be applied before
       it is handed to its transport
   * - Data query (``wd_closing``)
     - a WRITE_DATA header query also refuses the sector of a data event
       that its DATA action has not yet applied, at the head of the data
       skid or held by the host transport. A data event enters the skid
       only while the skid's head is empty.

An entry that a bypass holds is never freed under it. The settle step keeps
an abandoned read whose READ_REQ is being built, a lost write whose
WRITE_GRANT is being built, an abandoned or lost write whose sector the issue
sequence holds, and an abandoned read whose send the host transport has
taken. The send action changes only a read still in SEND.

A built message is held in the scheduler until its MESSAGE action has been
applied, and only then handed to the host or media transport. The entry is
therefore in the phase that the message leads to before the message leaves,
and a partner may answer as soon as it has received the message. A
WRITE_DATA frame after WRITE_GRANT, a READ_READY after READ_REQ, a MEDIA_READ
frame after READ_GRANT and a new command with the tag of a completion all
find the entry ready for them, with no bound on the partner's turnaround.
The MESSAGE action is eleventh of the thirteen sources, so a message leaves
at most 72 cycles (0.80 us at 90 MHz) after it has been built, when each
source ahead of it asks once, and 7 to 12 cycles while the pipe is otherwise
idle. A read's time in the table grows by the hold of its READ_REQ and
READ_GRANT and a write's by that of its WRITE_GRANT, at most 1.6 us against
the 100 us and 70 us of the table above. A held host message of a command
that the host link loss abandons meanwhile is dropped, and a held media
message keeps the epoch it was built under, so the media transport drops it
once its session has ended.

The pipeline also relies on the timing bound below, which no stall enforces.
The scheduler model (section 10) checks it as an assumption and fails
without it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bound
     - Margin
   * - The first READ_DATA frame of a read leaves only after its send action
       has been applied
     - the send action is twelfth of the thirteen sources and is applied at
       most 77 cycles after the host transport takes the send. The first
       sent event follows the frame's last 64-bit beat (36 blocks of 16
       beats), at least 576 cycles later.

The media session reopens after a link loss only once the lost commands have
left the table (section 5.8), which the session state enforces.

8.7 RX FIFOs and replay buffer
------------------------------

A class streams at the full link rate when its FIFO covers the credit round
trip. A freed block crosses to the TX domain (3 TX cycles, 0.02 us), waits for
the header of its class (NC blocks, 0.43 us on the host link and 0.64 us on
the media link), and is sent (0.21 us). The partner turns the credit into a
block within 2.0 us (assumed, including its wire and PHY delay), which takes
0.21 us to arrive and 0.05 us to cross into the FIFO. The round trip is
2.92 us or 13.7 blocks on the host link, and 3.14 us or 14.7 blocks on the
media link. The capacities of section 2.5 are compared below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - FIFO
     - Needed
     - Capacity
     - Margin
   * - host class 0
     - 14 blocks
     - 16 blocks
     - control only, at most 7 messages a block
   * - host class 1
     - 14 blocks
     - 72 blocks
     - two sector frames
   * - media class 0
     - 15 blocks
     - 16 blocks
     - control only
   * - media class 1
     - 15 blocks
     - 48 blocks
     - 1.3 sector frames
   * - media class 2
     - 15 blocks
     - 48 blocks
     - 1.3 sector frames

A block is acknowledged after it has been sent (0.21 us), the partner has
turned it round (2.0 us, assumed), the partner's next header has come
(0.21 us) and been received (0.21 us plus 0.05 us). This is 2.69 us or 12.6
blocks at the full rate. The replay buffer of 64 blocks covers 13.7 us, five
times the round trip, and 64 is at most half of the 256 sequence numbers, so
old and new blocks cannot be confused.

8.8 SRAM port load
------------------

The SRAM takes one access per 150 MHz cycle, 150 M accesses/s. A host command
of up to 8 sectors covers one or two stripes, and each stripe lookup reads the
4 ways of its bucket, so a command needs at most 8 reads. A stripe of the sweep
needs an insert (4 reads and a write), a release (a write) and up to 8
watermark writes. The loads are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Accesses/s
     - Port load
   * - 3.6 Gb/s each way, 1-sector commands (219,726 lookups of 4 reads)
     - 0.88 M
     - 0.59 %
   * - 2.0 Gb/s each way, 1-sector, and 1.2 Gb/s sweep (4,578 stripes/s)
     - 0.55 M
     - 0.37 %

A full clear is 262,144 writes, 1.75 ms. The port has ample spare capacity,
so the client can stall on a bucket conflict and insert three deselect
cycles between a read and a following write, and between a write and a
following read (section 9.1), without a rate cost.

8.9 Key-store read port
-----------------------

The read port answers one round key per cycle. An X sector needs 15 round keys
of K1 for its lane and 15 of K2 for its tweak, 30 in all. A G sector needs 15.
With both lanes busy, X reads 60 round keys per 745 cycles (8.1 % of the
port) and G reads 30 per 774 cycles (3.9 %). A sector's 15 reads take 15
cycles plus 3 of latency, far less than the 745 cycles of the sector before
it, so the fetch overlaps easily.

8.10 QSPI dummy cycles
----------------------

A read frame has 2 command and 4 address clocks. The SCK domain flips the
request toggle at the sixth rising edge, and the first data nibble is
launched at the fourteenth, 8 clocks or 160 ns later at 50 MHz. The worst
case is given below, with the two crossing paths at their bounds of section
6.2 and core cycles of 11.11 ns.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Time (ns)
     - Total (ns)
   * - Request toggle to the first synchronizer flop (bound)
     - 6.00
     - 6.00
   * - First core edge, second flop, take and bus request (3 cycles)
     - 33.33
     - 39.33
   * - Target answer, at most 8 cycles after the request
     - 88.89
     - 128.22
   * - Answer register loaded at the next edge
     - 11.11
     - 139.33
   * - Answer register to the output shifter (bound)
     - 20.00
     - 159.33

This leaves 0.67 ns before the launch edge at 160 ns. The two bounds share
the 26.67 ns that the 12 core cycles leave of the 8 dummy clocks. With the
routed paths of the out-of-context runs (4.09 ns and 2.28 ns) the answer is
at the shifter 20.3 ns before the launch edge, and seven dummy clocks
(140 ns) would leave 0.3 ns, so 8 is the minimum at 50 MHz. In simulation
without routing delays, 8 dummy clocks passed with targets answering in 8
cycles and failed with 9. The answer register is cleared at the arrival of a
request and loaded only within 9 cycles of it, 12 cycles (133 ns) after the
toggle at the latest, so it never changes near the launch edge. A later
answer reads as zero.

A following frame cannot catch up with a write still in progress. A write is
delivered at the fourteenth edge of its frame, the next read's request comes
at least 6 SCK periods (120 ns) later and is taken 37.4 ns after that, while
the write needs at most 12 core cycles (133 ns). A request that finds the
previous one not yet taken is not sent, so such a read returns all ones and
such a write is dropped with STATUS[0].

8.11 Sweep rate
---------------

If the drain set held all admitted host commands, a full in-flight table of
16 reads and 16 writes of 8 sectors at 2.0 Gb/s each way would be drained
before each lock. Each command moves 262,144 bits in 131 us, so the drain
takes 16 x 131 us = 2.1 ms, and two stripes of 262,144 bits each would pass
per 2.1 ms. That is 0.25 Gb/s against the required 1.2 Gb/s. The drain set
therefore holds only the admitted commands that overlap the locked stripe.

With that rule, and no host command overlapping the stripe, a stripe is held
for the times given below, at the required sweep rate of 1.2 Gb/s and the
assumed media latencies.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Time
   * - Insert through the client
     - about 1 us
   * - Drain
     - 0 us
   * - READ_REQ to READ_READY
     - at most 80 us (assumed)
   * - Grant and turnaround, t_g + t_t
     - 2.4 us
   * - 8 sectors at 1.2 Gb/s, 262,144 bits
     - 218 us
   * - Last WRITE_ACK
     - at most 50 us (assumed)
   * - Watermark write and release
     - about 1 us
   * - Stripe time T
     - 353 us

The insert and release steps include a few core cycles of the engine's own
planning, among them the two cycles in which a context's next stripe is
compared with its sweep end.

At 1.2 Gb/s the sweep needs 1.2 Gb/s x 353 us / 262,144 bits = 1.62 stripes
in flight, and the window allows 2, so two stripes sustain
2 x 262,144 bits / 353 us = 1.49 Gb/s, a margin of 24 %. The lanes have
3.96 - 2.0 = 1.96 Gb/s to spare beside 2.0 Gb/s of host traffic, so they do
not limit the sweep either. A stripe may take up to
2 x 262,144 bits / 1.2 Gb/s = 437 us, which leaves 84 us per stripe for
draining. One overlapping 8-sector read costs up to 80 + 2.6 + 8 x 7.68 =
144 us, and one 8-sector write up to 127 us. The sweep therefore keeps
1.2 Gb/s as long as fewer than about 58 % of the stripes meet an overlapping
host command while locked. Host traffic spread over a volume meets far fewer.

Two contexts share the same two stripe slots, the same pool and the same
lane share, so together they keep the 1.49 Gb/s above. When both have work
each holds one slot (section 5.9), and each then sweeps
262,144 bits / 353 us = 0.74 Gb/s, against the 0.5 Gb/s required of each
context beside 2.0 Gb/s of host traffic. A context whose stripe drains
behind overlapping host writes slows only itself, because the freed slots
of the other context stay with the other context while it holds fewer.

8.12 Floorplan
--------------

The shell is placed once, by a reference run of variant G, and both variants
keep that placement. G is the larger variant: with the shell it takes 74,966
of the 83,640 LUT sites (89.6 %) in its reference run. The
reference run places G without regions, and its unit maps
(``flow/placement_maps.py``) are turned into one committed constraint,
``constraints/shell_placement.tbl``, by ``flow/shell_placement.py``. The file
holds the site of every shell and glue cell and names the run that made it
(variant, seed, commit and nextpnr version). It is the only committed
placement of the project. It holds no net, no cipher cell and no tool
output other than the sites.

The placement is made and committed with two commands on a committed tree,
after which the placement file, ``flow/regions.tbl`` and
``runs/floorplan-regions.png`` are committed together::

   make flow-reference REF_SEED=<seed>
   make flow-commit-placement REF_SEED=<seed>

``flow-reference`` places G on the given seed without regions and records
the run in ``run.txt`` beside its maps. ``flow-commit-placement`` packs the X
netlist, writes the placement file and draws the region table and the
picture from it. The generator refuses a reference run made from a modified
tree and an X shell cell that the reference did not place.

Every locked run (``make flow-locked``, ``make release``) binds each shell
and glue cell to its committed site before placement (``LOCK=<placement>``,
``flow/floorplan.py``), so only the cipher is placed, and it may use every
site that the shell leaves free. No reference run is made in a release. The
X netlist lacks 1,141 shell cells of G (1,000 in the media transport, 135 in
the glue and 6 in the scheduler), the registers and their logic whose only
loads are G cipher inputs (the decrypt tag and nonce and the volume of a
job, now held in the boundary buffers as well), which synthesis removes.
The file marks them as cells of G only, from the packed X netlist, so the
cell set of each variant is checked exactly. Where a LUT feeds two
flip-flops the packer pairs it with one of them, and X and G can choose
differently, so a locked flip-flop whose DI input would come from a
LUT in another slice takes the same net on M instead.

A shell netlist that no longer matches the committed placement stops the run
after packing and before placement. The differences below are listed for
each unit, with their count and the first five cell names, and no cell is
placed freely.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Difference
     - Message
   * - netlist cell without a committed site
     - ``<unit>: <n> cells without a committed site``
   * - committed cell of this variant missing from the netlist
     - ``<unit>: <n> committed cells missing from the netlist``
   * - cell whose type differs from its site's
     - ``<unit>: <n> cells of another type than their site``
   * - committed unit missing from the design
     - ``units of the placement missing from the design``

After routing, the maps check (``placement_maps.py --placement``) fails a
run with a shell or glue cell off its committed site or a committed cell
absent. The shell maps of every locked run therefore carry the hashes that
the placement file gives for each unit.

``make release`` places X and G on seeds 1 to 4 in this way, one nextpnr job
per seed, so ``make -j8 release`` runs the eight side by side, and every
seed that finishes is packed by ``ecppack``. ``flow/seed_report.py`` then
prints each seed's setup slack for every clock, its worst hold slack, its
maps check and its bitstream, and fails the variant unless the committed
seed (1) and at least one other seed meet every clock, setup and hold.

The placement file is text. A header gives the run, the LUT count of each
variant's cipher and the variants, and a ``unit`` line gives each unit's
cell count and the SHA-256 of its reference map. Each cell line gives the
length of the name prefix shared with the line above, the rest of the name,
the site and, for a cell that not every variant holds, those variants. The
shared prefixes keep the 62,160 cells of the present file at 1.8 MB. The
reader checks every line and each unit's cell count.

The present placement is that of seed 1 of the G reference run of commit
cf86489, which met every clock, setup and hold, at 89.6 % of the LUT sites.
Any change to a shell
unit's netlist makes locked runs stop until the placement is made again by
the two commands above.

A shell unit whose netlist changes alone is placed again without a new reference run
(``make VARIANT=g REPLACE=sweep flow-replaced``, into
``build/flow/<variant>-replaced``). Only the committed sites of the named
units are freed, and their cells are constrained to their regions of
``flow/regions.tbl``. Every other shell and glue cell is matched and bound
as in a locked run, so a changed unit that is not named still stops the run,
and the cipher is placed freely. Cells of other units that lie inside a
replaced region keep their sites, so the floorplan report gives the fill of
each replaced region over the LUT, FF and DP16KD sites that no kept cell
holds, and a unit that exceeds them stops the run before placement. A
replaced flip-flop that the packer paired with a kept LUT takes its data on
M and is bound alone to the tile of its region nearest that LUT that no kept
cell uses, because the static placer leaves it unplaced otherwise. A kept
flip-flop paired with a replaced LUT stops the run. After routing the maps
check fails a replaced cell outside its region, and the seed report also
fails when the map hash of a kept unit differs between seeds. The setting is
stamped into the run's inputs and its ``run.txt``.

Release runs bind every shell and glue cell to its committed site
(``RELEASE_REPLACE`` of the Makefile is empty).

The regions below are drawn from the committed placement by
``flow/draw_regions.py``. Each logic tile goes to the unit with the most LUTs
in it and each block RAM site to the unit that uses it, islands of up to 8
tiles join the region around them, and the cipher takes the rest.
``flow/regions.tbl`` holds the rectangles, and ``make flow-regions`` draws
them again from the committed placement and fails when they differ. The
lock, not the region, fixes a shell cell, so a unit can have cells outside
its region. The table gives the LUT sites of each region, the LUTs of its
unit, the fill, and the share of the unit's LUTs that lies inside the
region. A LUT site is one TRELLIS_COMB position. The packer gives the two
LUT positions of a RAMW slice to cells of its own, so a RAMW adds no LUT.

.. list-table::
   :header-rows: 1
   :widths: 24 16 14 14 14

   * - Region
     - LUT sites
     - LUTs
     - Fill
     - Inside
   * - link_host
     - 4,464
     - 4,069
     - 91.2 %
     - 97.4 %
   * - link_media
     - 4,512
     - 4,286
     - 95.0 %
     - 92.5 %
   * - staging
     - 3,072
     - 2,306
     - 75.1 %
     - 81.9 %
   * - scheduler
     - 12,376
     - 11,356
     - 91.8 %
     - 90.0 %
   * - host_transport
     - 3,200
     - 2,327
     - 72.7 %
     - 69.6 %
   * - media_transport
     - 5,992
     - 4,420
     - 73.8 %
     - 78.3 %
   * - sweep
     - 5,120
     - 4,858
     - 94.9 %
     - 89.9 %
   * - lock_client
     - 1,752
     - 1,099
     - 62.7 %
     - 97.1 %
   * - keystore
     - 3,176
     - 2,696
     - 84.9 %
     - 87.9 %
   * - mgmt
     - 2,120
     - 1,587
     - 74.9 %
     - 92.9 %
   * - shell with glue
     - 45,784
     - 39,260
     - 85.8 %
     - -
   * - cipher (G)
     - 37,856
     - 35,706
     - 94.3 %
     - -
   * - cipher (X)
     - 37,856
     - 29,314
     - 77.4 %
     - -

No region keeps room for growth, because the sweep engine's second context
is in the placed netlist. The sweep engine fills 94.9 % of its region, so a
sweep engine that grows by more than about 5 % cannot be placed again in it.

In this placement the sweep engine and the lock client fill the top band
under banks 0 and 1, with the scheduler below them across the right half.
The host link lies along the left edge beside its banks and the media link
along the right edge, with the host transport, staging and the media
transport in the band left of centre. The key store and the management port
lie below centre, right of it, inside the cipher's part of the die, so the
management port does not sit beside its bank, as the architecture places
it.

The architecture asks for the cipher to be sized for G at no more than 75 %
fill, which needs 47,608 LUT sites and leaves 36,032 for the 39,260 LUTs of
the shell and glue, so it cannot be met at the present shell size
(section 8.1).

Regions that constrain every unit (``REGIONS=<table>``) are still applied by
``flow/floorplan.py``, but the static placer handles them only slowly. Run 4
of the place-and-route record stalled in routing, and in run 8 tables drawn
from the X placement at 84 and 86 % shell fill did not leave the strict
legaliser in 40 minutes, while one at 75 % did not get past the fifth
iteration of the annealing refinement.

The picture ``runs/floorplan-regions.png`` colours each tile by the unit
with the most committed cells in it, draws the region borders and names each
unit's colour in its legend (``make flow-floorplan``).

9 External timing budgets
=========================

Each external interface has a budget below, built from three kinds of
figure. Routed figures come from the SDF of a finished place-and-route run.
Device figures are the I/O buffer and I/O register delays of the Trellis
timing database for the LFE5U-85F at speed grade 8, because nextpnr-ecp5
0.11 writes no delay for those cells. Assumed figures come from the part, the
board or a clock network that no tool here models, and are marked assumed.
``make flow-io-budget`` prints the routed and device figures of a run
(``flow/io_budget.py``). The figures below are the worst over seeds 1 to 4 of
run 9 of the place-and-route record (commit 8c87b13, X locked to the G
reference), the placement of release 1.0. The SRAM and link figures are the
same on every seed, and on the seeds of commits 997eab2 and 54fbd0f, because
their registers sit in the I/O cells.

nextpnr gives the primary and edge clock networks zero delay. Where the
insertion delay of a clock cancels out, as between I/O registers on one
primary clock, only the skew of that network remains. An assumed allowance
is used for that skew, and for the insertion delay of SCK, which does not
cancel. The three allowances are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Symbol
     - Meaning
     - Value (assumed)
   * - t_CK
     - skew of the clk_sram primary clock between any two SRAM I/O registers
     - 0.2 ns
   * - t_GN
     - delay of the primary clock network from the SCK buffer to a register
     - 0 to 1.0 ns
   * - t_EK
     - skew of one bank's edge clock between the nine ODDRX2F of a link
     - 0.1 ns

9.1 SRAM
--------

The SRAM is a pipelined no-turnaround (ZBT-style) part. Address and control
are taken at its rising edge n, and the data of the access is on the bus at
edge n+2 in both directions. Read data is driven t_KQ after edge n+1 and
held t_KQX after edge n+2, and write data is taken at edge n+2. Address,
control and write data leave from output registers in the I/O cells on the
rising edge of clk_sram, the write data of an access two cycles after its
address. ``sram_clk`` is forwarded from an ODDRX1F with D0 = 0 and D1 = 1 on
clk_sram_forward, which runs one PLL fine phase step (0.208 ns) ahead of
clk_sram (section 6.1). It is therefore inverted and rises half a period
less 0.208 ns (3.13 ns) after the address changes, through a matching output
path. ``sram_ce_n`` and
``sram_we_n`` are preset high during reset. The write data pipeline has no
reset, so a write whose address has left before a reset of the SRAM domain
still gets its data on the bus, and no word is written with undriven or
stale data.

Read data is captured by input registers in the I/O cells on the rising edge
of clk_sram. ``sram_phy`` sets the capture latency (``CAPTURE_LATENCY`` = 3).
The address leaves its register at edge 1, the SRAM takes it half a period
later, and the word that the SRAM drives after its next edge is captured at
edge 4, three cycles after the address was launched. The testbench SRAM
model uses the same t_KQ and t_KQX and adds one assumed round trip of 5.5 ns
for the FPGA output, the board both ways and the FPGA input. The assumed part,
board and clock figures are listed below with their ranges. A setup margin
takes every figure at the end of its range that makes the data late, and a
hold margin the end that makes it early.

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - Symbol
     - Meaning (assumed)
     - Min
     - Max
   * - t_S
     - SRAM setup of address, control and data, required
     - 1.5 ns
     - 1.5 ns
   * - t_H
     - SRAM hold, required
     - 0.5 ns
     - 0.5 ns
   * - t_KQ
     - SRAM clock to data out
     - 1.5 ns
     - 3.5 ns
   * - t_KQX
     - SRAM data out hold after the next edge
     - 1.5 ns
     - 3.5 ns
   * - t_KQHZ
     - SRAM clock to data high impedance
     - -
     - 3.0 ns
   * - t_BD
     - board trace, each way
     - 0.3 ns
     - 0.8 ns
   * - t_BS
     - board skew between sram_clk and any other SRAM line
     - 0
     - 0.2 ns
   * - t_CK
     - skew of clk_sram between any two SRAM I/O registers
     - 0
     - 0.2 ns
   * - t_PO
     - skew of clk_sram_forward against clk_sram at the I/O registers,
       with the static phase error between the PLL outputs
     - 0
     - 0.1 ns

The FPGA figures are given below. Output times run from the clock edge at
its PLL output to the pad, and include the routed clock that reaches each I/O
register. The ``sram_clk`` times run from the clk_sram_forward edge, which
comes 0.208 ns before the clk_sram edge (phi = -0.208 ns). Every I/O register
was packed into its I/O cell. The LVCMOS33 buffer delays are those of the
database, which has one entry for every drive strength and slew rate. The
figures with the lead were read from the routed I/O test design of the
budget script's self-test, which places the same SRAM I/O cells with the
engine's LPF, and equal those of release 1.0. The budget script gave the
same margins on seed 1 of the X release run (run 11 of the place-and-route
record).

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Path
     - Register
     - Register (device)
     - Buffer (device)
     - Total (routed and device)
   * - sram_clk rising edge (c), half a period after the clk_sram_forward
       edge
     - ODDRX1F
     - 0.739 to 0.743 ns
     - 1.819 to 2.193 ns
     - 2.808 to 3.186 ns
   * - Address, control and write data (a)
     - OREG
     - 1.018 ns
     - 1.819 to 2.193 ns
     - 3.087 to 3.461 ns
   * - Data bus enable (e)
     - TSREG
     - 0.763 ns
     - 2.113 to 2.542 ns
     - 3.076 to 3.505 ns
   * - Read data, pad to input register (d)
     - IREG, setup 0.317 ns, hold 0.258 ns
     - -
     - 0.921 to 0.970 ns
     - 0.971 to 1.020 ns

The budget is given below, with T = 6.67 ns and the read capture clock
arriving 0.150 ns after the clk_sram edge. The skew terms t_BS, t_CK and
t_PO are taken at their maximum, and every other figure at the end of its
range named in the requirement. The margin before the lead is that of the
same figures with sram_clk on clk_sram (phi = 0, no t_PO), as placed for
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - Path
     - Requirement
     - Margin, lead
     - Margin, before
   * - Address, control and write data setup at the SRAM
     - T/2 + phi + c_min - max(a_max, e_max) - t_BS - t_CK - t_PO must
       exceed t_S
     - 0.43 ns
     - 0.74 ns
   * - Address, control and write data hold at the SRAM
     - T/2 + min(a_min, e_min) - phi - c_max - t_BS - t_CK - t_PO must
       exceed t_H
     - 2.43 ns
     - 2.32 ns
   * - Read data setup at the FPGA, edge 4
     - 3T + 0.15 - (T/2 + phi + c_max + 2 t_BD,max + T + t_KQ,max + d_max)
       - t_CK - t_PO must exceed the IREG setup
     - 0.43 ns
     - 0.33 ns
   * - Read data hold at the FPGA, edge 4
     - T/2 + phi + c_min + 2 t_BD,min + 2T + t_KQX,min + d_min - (3T + 0.15)
       - t_CK - t_PO must exceed the IREG hold
     - 1.63 ns
     - 1.94 ns
   * - Read to write bus turnaround
     - The lock client leaves three idle cycles after a read. The SRAM stops
       driving T/2 + c_max + t_BD + 2T + t_KQHZ after the read's address
       edge, and the FPGA drives from 6T + e_min + t_BD
     - 19.63 ns
     - 19.52 ns
   * - Write to read bus turnaround
     - The lock client leaves three idle cycles after a write. The FPGA
       releases the bus by 3T + e_max + t_BD after a write's address edge,
       and a read at n+4 is driven from its edge n+5, 5.5T + c_min + t_BD
       after that edge
     - 14.96 ns
     - 15.27 ns

With every assumed figure at the other end of its range the four margins are
1.74, 3.74, 4.16 and 5.36 ns. A margin below 0.4 ns, the sum of the
maximum t_BS and t_CK, is thin, and ``flow/io_budget.py`` fails the run on
it. Before the lead the read setup margin was 0.33 ns.

The capture latency stays at 3. Edge 4 is the only capture edge with both
margins positive, because edge 3 leaves a setup margin of -6.34 ns and edge 5
a hold margin of -4.73 ns. The capture cannot move on its own, because the
input, output and tristate registers of one ECP5 I/O cell share a single
clock, and nextpnr stops on a data pin whose input register has another clock
than its output register ("IOLOGIC has conflicting clocks"). A delay element
in the input path (DELAYG or DELAYF) delays the data and moves the window the
wrong way. The read setup at the FPGA and the write setup at the SRAM
therefore share the 1.07 ns that both had before, and only the forwarded
clock can divide it. One fine step of 0.208 ns, the smallest the PLL offers
(section 6.1), divides it most evenly. A capture register in the fabric on a
later PLL phase would free the read window, at the cost of routed pad delays
that differ from bit to bit and a second crossing into clk_sram.
``sram_oe_n`` is held low, ``sram_adv_ld`` is low for each access (no bursts),
and ``sram_bw_n`` is all low on writes.

9.2 QSPI read
-------------

SCK reaches the primary clock network through fabric routing, because bank 4
has no clock pin. Read data is therefore launched on the rising SCK edge a
full cycle ahead of the host's sampling edge. The host drives command,
address and write data on the falling SCK edge and the FPGA samples on the
rising edge, in SPI mode 0. The SCK insertion delay and the FPGA's own
figures are given below. The data outputs and the output enable are
launched by fabric registers of the management port, and the enable is
combined with the frame reset in logic behind its register.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term
     - Min
     - Max
   * - SCK input buffer (device)
     - 0.921 ns
     - 0.970 ns
   * - SCK pad through fabric to the primary clock (routed)
     - 1.506 ns
     - 1.615 ns
   * - Primary clock network, t_GN (assumed)
     - 0
     - 1.0 ns
   * - SCK pad to data pad, register, routing and LVCMOS33 buffer
       (routed and device), without t_GN
     - 6.678 ns
     - 8.188 ns
   * - SCK pad to output enable at the pad, without t_GN
     - 7.871 ns
     - 10.018 ns
   * - IO0 to IO3 pad to SCK registers, with the input buffer
     - 2.860 ns
     - 4.953 ns
   * - CS_N pad to the asynchronous clear of the SCK registers
     - 2.865 ns
     - 4.239 ns
   * - Register setup, hold and clear recovery (routed SDF)
     - hold 0.232 ns
     - setup 0, recovery 0.287 ns

The assumed host and board figures and the budget at 50 MHz are given
below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term (assumed)
     - Max
     - Min
   * - Period
     - 20.0 ns
     -
   * - SCK board trace
     - 0.5 ns
     - 0.2 ns
   * - Data board trace
     - 0.5 ns
     - 0.2 ns
   * - Host setup
     - 4.0 ns
     -
   * - Host hold
     -
     - 1.0 ns
   * - Host clock to output
     - 3.0 ns
     - 0
   * - Host CS_N fall to first SCK rise
     -
     - 10.0 ns

Setup at the host holds when the FPGA path stays below
20.0 - 0.5 - 0.5 - 4.0 = 15.0 ns. The data path reaches at most
8.19 + 1.0 = 9.19 ns, a margin of 5.81 ns. The output enable turns on with
the first nibble and reaches at most 10.02 + 1.0 = 11.02 ns, a margin of
3.98 ns. That figure is the longest path from any SCK register to the enable,
so it includes the frame reset, which settles at edge 3, long before the
first nibble. Hold at the host holds when the FPGA path exceeds
1.0 - 0.2 - 0.2 = 0.6 ns, and the shortest data path is 6.68 ns, a margin of
6.08 ns. The design review estimated 7.2 to 9.2 ns for the FPGA path, and
the routed path spreads over 6.7 to 8.2 ns.

At the FPGA inputs, the data path less the SCK path must stay below
10.0 - 3.0 - 0.5 + 0.2 = 6.7 ns less the register setup. It reaches at most
4.95 - 2.43 = 2.52 ns, a margin of 4.18 ns. For hold, the SCK path less the
data path must stay below 10.0 + 0 + 0.2 - 0.5 = 9.7 ns less the register
hold, and it reaches at most 2.59 + 1.0 - 2.86 = 0.73 ns, a margin of
8.74 ns. The frame logic leaves its asynchronous clear when CS_N falls, so
the clear must have reached every SCK register before the first rising SCK
edge. With the board traces that needs 4.24 + 0.29 + 0.5 - 2.43 - 0.2 =
2.40 ns between the CS_N fall and that edge at the host, against the 10.0 ns
assumed, a margin of 7.60 ns.

9.3 Link lanes
--------------

The link receivers have no fixed budget, because each lane's sampling point
is set by DELAYF during training. Every RX lane and the forwarded clock enter
through the LVDS buffer (0.437 ns, device). The data then reaches its IDDRX2F
through the I/O cell's own wiring (0.150 ns routed), and the clock reaches
ECLK through ECLKSYNCB and the bank's edge clock (0.350 ns routed, the edge
clock buffers without delay). The clock therefore arrives 0.200 ns after the
data on every lane of both links. nextpnr models the edge clock tree as ideal,
so the routed figures show no skew between lanes. The spread that the tree
and the package add is removed by training along with the partner's skew.

The partner's lanes are assumed to reach the pins with a static skew of up to
3.0 ns between any two lanes and against the forwarded clock, and with 120 ps
of data edge jitter, the figures that the testbench partners apply. DELAYF
moves each lane in 128 taps of 25 ps (assumed, the step of the vendor
simulation library and of the testbench), a range of 3,200 ps that exceeds
one unit interval (1,667 ps), so the fraction of a unit interval in any
static skew is centred by DELAYF. Whole bits are taken up by bit alignment
and whole words by the 0 to 3 words of deskew. With the routed offset alone
the centre lies 1,034 ps into the DELAYF range (tap 41), and any static skew
of the partner moves it within the range.

The window that remains after training is one unit interval less the
IDDRX2F setup and hold (0.284 and 0.098 ns, device), one DELAYF tap and the
jitter, 1.667 - 0.382 - 0.025 - 0.120 = 1.140 ns, or 0.570 ns on either side
of the sampling point. A run of good taps needs 8 taps (0.200 ns) to be
accepted, well inside that window. The partner's skew must not drift by more
than 0.570 ns after training, or the link must train again.

The transmitters send data and the forwarded clock from ODDRX2F registers in
the I/O cells of one bank. Every one of the nine outputs of a link has the
same path from its edge clock to the pad, 0.973 to 0.977 ns of ODDRX2F and
0.957 to 0.959 ns of LVDS buffer (device) with 0.100 ns routed, so the data
lanes lead or trail the forwarded clock by at most 0.006 ns. With t_EK the
skew at the pins is at most 0.106 ns, against the partner's tolerance,
assumed to be the same 3.0 ns, a margin of 2.89 ns.

10 Model checking
=================

10.1 Models
-----------

The ordering rules of sections 2.7, 5.2 to 5.6 and 5.8 were checked in two
Murphi models before the scheduler and sweep RTL was written. A third model
follows the scheduler RTL as built, cycle by cycle. All three run under
rumur 2025.02.02, with the generated C compiled with ``-O2 -mcx16``, and
``make model`` runs every configuration outside CI. A run that takes more
than 300 s fails. The models are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Contents
   * - ``models/murphi/messages.m``
     - host commands in arrival order, the in-flight table with the overlap
       rule, the lock check, the lock client as one ordered queue with
       in-order answers, one or two sweep contexts sharing two stripe
       slots with the hand-off of section 5.9, lock entries found by volume
       and stripe in shared buckets, each context's watermark and SRAM
       record, a bridge that stores writes in any order, the media session
       with epochs, and five faults (core reset, SRAM-domain reset with the
       write-back, media link loss, halt with resume, and a start on a
       volume that the other context sweeps), with a stale record of that
       volume as an option. A sixth fault is a media wait that reaches its
       limit while the link stays up, with a bridge that can hold reads as
       well as writes and a host that can send one more read under the tag
       of a finished read. Every link is a FIFO of
       messages, and a message that the receiving state does not expect is
       an error.
   * - ``models/murphi/lock_client.m``
     - the lock client in the SRAM clock, one rule per cycle: request FIFO,
       issue stage, 6-stage read pipe, 3-stage write pipe, 4-way buckets,
       stamp word, restart sequence and response FIFO, with an abstract core
       of host commands and a two-stripe sweep
   * - ``models/murphi/scheduler_pipe.m``
     - the command scheduler in the core clock, one rule per cycle: the
       in-flight table, the six-cycle action of section 8.6 with its
       thirteen sources in priority order, the scanner and drain sets, the
       host slot reservation and owners, the encrypt issue sequence, the
       message builder, the read-data search and the registered queries,
       with an untimed host, bridge, lock client and one-lock sweep, and one
       host or media link loss

The model sizes are given below. They are the smallest at which requests
collide.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 26

   * - Model
     - Geometry
     - Commands
     - Command menu
   * - messages, wide
     - 2 stripes of 2 sectors
     - 1 to 3
     - sectors 0, 1, 2, and 1 to 2
   * - messages, narrow
     - 2 stripes of 1 sector
     - 2
     - sectors 0, 1, and 0 to 1
   * - messages, two contexts
     - volume 0 of 2 stripes of 1 sector swept by context 0, volume 1
       swept by context 1 over 1 stripe, stripe 0 of both volumes in one
       bucket of 2 ways
     - 2, tag t on volume t mod 2 (1 for the core reset)
     - sectors 0, 1, and 0 to 1 of volume 0, sector 0 of volume 1
   * - messages, two contexts, wide
     - as above, with volume 1 also of 2 stripes swept by context 1
     - 2 for no fault, 1 with a fault
     - sectors 0, 1, and 0 to 1 of either volume
   * - messages, media wait limits
     - 1 stripe of 1 sector swept by context 0
     - 2 or 3, and one more read under a finished read's tag
     - read or write of sector 0
   * - lock_client
     - 3 stripes in 2 buckets of 4 ways, stripes 0 and 1 swept
     - 2 writes
     - stripe 0, 1 or 2, and 0 to 1
   * - scheduler_pipe
     - 2 one-sector stripes, 2 host slots, 1 sweep slot
     - 2
     - read or write of 1 or 2 sectors, of 1 sector with a sweep or a loss

Both models check that a host write and a sweep write to one sector are
never in the bridge together, that a host access to a locked stripe is in
that lock's drain set, that every drain set member has ended its media access
when the sweep reads the stripe, that every sector below the watermark is
under the new key with no old-key write still able to land, that no sector is
encrypted twice, that client answers come back in request order and that
nothing but the write-back is served after a restart until it ends. The
message model also checks that a host read returns the last write before it
in arrival order and that the SRAM record never runs ahead of the sweep.
With two contexts it checks these per volume and per context, and it also
checks that a sweep response is taken only by the stripe that its slot
holds, that an insert never meets a live entry of its own volume and stripe
or a full bucket, and that a context that wants a slot and holds none never
sees the other take its second slot. With the media wait limit it also
checks that a sweep write never lands over a newer host write, that a host
write never lands over a later host write and that a read frame is taken
only by the request that sent it, not by a later request with its id. The
client model checks that a lookup sees the table as the request order leaves
it. rumur's deadlock check runs on every configuration, and liveness on
messages_liveness, messages_limit, lock_client, sched_pipe and
sched_pipe_media_loss_live only.

The scheduler model checks that a staging slot has at most one owner and a
sector at most one slot, that write data, read sectors, read data and
encrypt jobs use only a slot that their sector owns, and that no slot is
reserved while a transfer still uses it. It checks that no entry is written
between an action's read and its apply, that no action revives a freed
entry, that no media message arrives that its entry does not expect, that
no granted write data or read frame is refused, and that a grant,
completion or read request leaves only after its MESSAGE action has moved
its entry on. It checks the order of section 5.2 where each
media access starts, and the drain sets of section 5.3 against the lock
client's order.

10.2 What the models leave out
------------------------------

With one context the message model leaves out more than one volume, more
than 4 sectors, commands of more than 2 sectors, tag reuse other than one more
read in the limit runs, the host link
(arrival is the host's send, grants are folded into the write issue and the
host link never drops), READ_READY, READ_GRANT and staging slots, per-sector
read frames, class order from the bridge, key slots and generations, GCM
tags, media and ECC errors, never-written sectors and the sweep failure halt.
It never injects two faults in one run outside the limit runs, because such
runs did not finish within the limit. The core reset is therefore checked
with one command in the wide geometry and two in the narrow one.

The media wait limit is one event, enabled while the session is open and a
READ_REQ has no answer or a media write has no WRITE_ACK. The model has no
READ_READY, so a READ_REQ waits for its MEDIA_READ, and no timer, so the
limit can trip at any step of such a wait. The limit runs use the smallest
geometry except messages_limit_narrow, which has the narrow one, and no
two-context run has the limit. A wide run with the limit was stopped at
300 s with 9.7 million states explored and 0.9 million queued, and is not
in the set. The model has no staging slots, so it cannot show why a request must
keep its id and slots until SESSION_READY rather than complete at the
restart, as commands do at a link loss. A copy that completes them at the
restart also passed at the smallest size, because no request can be issued
before SESSION_READY and every older answer is dropped by its epoch.

With two contexts the model keeps everything above and leaves out more. It has
3 or 4 swept sectors, single-sector stripes and at most 2 commands, one on
each volume, so a command meets only its own volume's locks. Context 1 has one
stripe, except in the wide runs, which have two commands only without a fault.
The start of a context is modelled only as a start of context 1 on volume 0
while context 0 sweeps it, and a resume after it. A record that names the
other context's volume is modelled only as a stale valid record of context 1
on volume 0, which a core reset restores. Record words other than the
watermark, the loss of record writes, the order in which SWEEP_CONTROL writes
are decided, and a done context are left out. The staging pool, lending, the
read credit class, the lanes, the volume table and the watermark port are
shared as with one context and are not modelled. A context takes the lowest
free slot. The core reset runs with one command, the link loss and the
SRAM-domain reset run together only with single-sector commands, and the halt
runs alone, because the larger runs did not finish within the limit. Liveness
runs without faults only.

At a media link loss the message model completes every command in the
table with LINK_LOST, as section 5.8 states, and a command still waiting for
its lookup answer completes when the answer arrives, as in the RTL. The
model still looks up a command that arrives while no session is open at
once, where the RTL holds it ahead of its lookup until SESSION_READY, and it
does not check that a lost command's status is LINK_LOST rather than OK.

The client model uses stripe s in bucket s mod 2 in place of the hash, has
no ordering between host commands and no core reset, session, sweep record
or epoch word, makes crossing FIFO entries visible at once, starts from a
cleared table instead of the 262,144-word clear, and allows at most 2 resets
with a 1-bit stamp. It drops a write cut by a reset. The RTL completes such
a write instead (section 9.1), which the model does not check.

The scheduler model has one volume and two commands with tags of their own,
and no command checks, so a command enters in the cycle after it is taken
and no command is INVALID. It leaves out the volume registers, the register
bus, keys, issue and lane failures, staging ECC errors and media errors, so
every status is OK or LINK_LOST. Skid buffers hold one entry (lock answers
two), the transports take a message or read send in the cycle it is offered
and move one frame at a time, and the lane holds one job. The sweep has one
lock and one sweep slot and no watermark, record or halt. SRAM-domain and
core resets are left out, and a run has at most one link loss. Sweep and
link-loss runs use one-sector commands, because with two sectors they did
not finish within the limit. The partners are untimed except for the bound
of section 8.6 on the first READ_DATA frame. The host and the bridge may
answer a message in the step after it leaves, and the media session may
open at any step once the scheduler lets it leave its closed state, so the
model has neither the link round trip nor the retraining time. Each partner
takes the messages in the order they leave.

10.3 Results
------------

Every configuration gave its expected result, and the whole set ended with
``murphi: 25 passed, 0 failed`` after 19 min 55 s. The eight lock-client
runs were repeated after the read pipe grew to six stages, again with every
expected result, and the lock_client row below is from that run. The 17
message-model runs were repeated on commit 10475ac with 3 threads, after
the model's link-loss rule was brought to section 5.8, again with every
expected result, and the message rows below are from that run (run record
Murphi Models of the Lock Table, Scheduler and Sweep, section Message model
with the engine's link-loss rule). The fixed models passed as below, and
each variant with one fix removed gave a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 30 40 16 14

   * - Run
     - Configuration
     - States
     - Time (s)
   * - messages_liveness
     - wide, 2 commands, no fault, liveness
     - 515,269
     - 34
   * - messages_three_cmds
     - wide, 3 commands, no fault
     - 13,294,584
     - 256
   * - messages_halt
     - wide, 2 commands, halt and resume
     - 3,364,591
     - 51
   * - messages_sram_reset
     - wide, 2 commands, SRAM-domain reset
     - 2,932,538
     - 50
   * - messages_link_loss
     - wide, 2 commands, media link loss
     - 12,518,204
     - 194
   * - messages_core_reset
     - wide, 1 command, core reset
     - 3,218,605
     - 41
   * - messages_narrow
     - narrow, 2 commands, each of the four faults
     - 4,756,911
     - 55
   * - lock_client
     - up to 2 SRAM-domain resets, either start stamp, liveness
     - 4,187,355
     - 160

The fixes that the variants remove are listed below with the counterexample
each gave. Three of them were found by the models and are marked new, and
their rules are now in section 5.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Fix
     - Rule
     - Counterexample without it
   * - FIX_RELEASE_AFTER_WATERMARK
     - section 5.6, step 8
     - a stripe acknowledged early is released, a host write passes under
       the old key, and the watermark then jumps over it
   * - FIX_DRAIN_IN_CLIENT_ORDER
     - section 5.3, rule 4
     - a lookup answer still crossing at the insert leaves a passed command
       out of the drain set
   * - FIX_LOCK_CHECK_ONCE
     - section 5.3, rule 1
     - a command checked stripe by stripe is half admitted and deadlocks
       with the sweep
   * - FIX_ADMIT_IN_ARRIVAL_ORDER (new)
     - section 5.3, rule 2
     - a write admitted behind a held read deadlocks with the second lock
   * - FIX_SRAM_WRITEBACK
     - section 5.6, SRAM-domain reset
     - after a restart a lookup finds no entry for a locked stripe
   * - FIX_SESSION
     - section 2.7
     - an answer or a write of the old session lands after a core reset or
       a link loss
   * - FIX_HALT_RELEASE_AFTER_ACK
     - section 5.6, halt
     - a halt releases a stripe with sweep writes still in the bridge
   * - FIX_HALT_WATERMARK_HOLD (new)
     - section 5.6, halt
     - the watermark still advances after the halt and passes a host write
       of the old key
   * - FIX_PENDING_STALL
     - section 5.4
     - a lookup reads its bucket before the insert's write has landed
   * - FIX_STAMP
     - section 5.4
     - the write-back finds the stripe's entry of the old stamp live
   * - FIX_STAMP_AFTER_CLEAR (new)
     - section 5.4
     - the stamp written before the clear lets a second reset revive an old
       entry

The message model was then extended to two sweep contexts (commit fd0d7b4).
With one context it gives the state counts of the runs above in every
configuration that finished on 2 threads (``murphi: 15 passed, 0 failed``).
messages_three_cmds and messages_link_loss ran past 300 s on 2 threads at this
load, so they are not shown on this model (run record Murphi Models of the
Lock Table, Scheduler and Sweep, section Message model with two sweep
contexts). The two-context runs below were made on that commit with
``MURPHI_ONLY='^messages2_' MURPHI_MAX_THREADS=2 bash models/murphi/run.sh``
under ``nice -n 10`` on a machine at a load average of 16 to 20 on 15 cores,
and ended with ``murphi: 19 passed, 0 failed``. The times below are from that
run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 16 14

   * - Run
     - Configuration
     - States
     - Time (s)
   * - messages2_liveness
     - two contexts, 2 commands, no fault, liveness
     - 222,309
     - 14
   * - messages2_halt
     - 2 commands, a halt of either context and its resume
     - 2,268,090
     - 59
   * - messages2_sram_reset
     - 2 commands, SRAM-domain reset with the write-back
     - 1,652,524
     - 43
   * - messages2_link_loss
     - 2 commands, media link loss
     - 1,515,648
     - 38
   * - messages2_link_sram
     - 2 single-sector commands, one media link loss and one SRAM-domain
       reset in one run
     - 8,332,626
     - 219
   * - messages2_core_reset
     - 1 command, core reset
     - 857,680
     - 19
   * - messages2_start_same
     - 2 commands on volume 0, a start of context 1 on volume 0 (refused)
     - 224,366
     - 5
   * - messages2_refused_kept
     - as above, with the refused start taking the volume and entering
       failed, so only the resume refusal guards
     - 385,769
     - 10
   * - messages2_stale_record
     - 1 command on volume 0, a stale record of context 1 on volume 0, core
       reset
     - 173,235
     - 4
   * - messages2_wide
     - both volumes of 2 stripes, 2 commands, no fault
     - 2,407,548
     - 67
   * - messages2_wide_halt
     - both volumes of 2 stripes, 1 command, halt and resume
     - 717,516
     - 17
   * - messages2_wide_losses
     - both volumes of 2 stripes, 1 command, one link loss and one
       SRAM-domain reset
     - 4,169,878
     - 98
   * - messages2_wide_core
     - both volumes of 2 stripes, 1 command, core reset
     - 2,453,815
     - 58

Each variant below removes one rule of section 5, the fifth two rules, and
gives its counterexample on one thread. All these rules are new with the
second context.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Fix
     - Rule
     - Counterexample without it
   * - FIX_FEWER_SLOTS
     - section 5.9.1
     - context 1 is halted and resumed while context 0 holds a slot, the
       tie rule alone gives the free slot to context 0, and context 1
       waits with no slot behind two stripes of context 0
   * - FIX_RELEASE_BY_VOLUME
     - section 5.4
     - the release of context 1's stripe clears context 0's entry in the
       same bucket, and a host read passes onto context 0's locked stripe
   * - FIX_WRITEBACK_BOTH
     - section 5.6, SRAM-domain reset
     - the write-back restores only context 0's lock, and a host read
       looked up again passes onto context 1's locked stripe
   * - FIX_VOLUME_REFUSAL
     - section 5.9.2
     - context 1 started on context 0's volume inserts the stripe that
       context 0 holds, over its live entry
   * - FIX_RESUME_REFUSAL and FIX_REFUSAL_KEEPS_STATE
     - section 5.9.2
     - a refused start of context 1 takes context 0's volume and enters
       failed, the resume is accepted, and context 1 inserts over context
       0's live entry
   * - FIX_RESTORE_REFUSAL
     - section 5.9.2
     - a core reset restores a stale record of context 1 on context 0's
       volume as running, and both insert stripe 0

The message model then gained the media wait limit (commit 68547d0). Its
runs below were made with ``MURPHI_ONLY='^messages2?_'
MURPHI_MAX_THREADS=2 bash models/murphi/run.sh`` under ``nice -n 10`` at a
load average of 21 to 28 on 15 cores (run record Murphi Models of the Lock
Table, Scheduler and Sweep, section Message model with the media wait
limits). Each fixed run disables the other faults, and a run with two
events allows two limits or a limit and the fault named.

.. list-table::
   :header-rows: 1
   :widths: 30 40 16 14

   * - Run
     - Configuration
     - States
     - Time (s)
   * - messages_limit
     - 2 commands, one limit, liveness
     - 21,784
     - 1
   * - messages_limit_twice
     - 2 commands, two limits
     - 76,716
     - 1
   * - messages_limit_three
     - 3 commands, one limit
     - 198,121
     - 4
   * - messages_limit_link
     - 2 commands, two events of limit and media link loss
     - 146,759
     - 2
   * - messages_limit_core
     - 2 commands, two events of limit and core reset
     - 270,840
     - 4
   * - messages_limit_sram
     - 2 commands, two events of limit and SRAM-domain reset
     - 129,182
     - 2
   * - messages_limit_halt
     - 2 commands, two events of limit and halt
     - 137,824
     - 2
   * - messages_limit_narrow
     - narrow, 2 commands, one limit
     - 3,713,839
     - 100

With FIX_LIMIT_RESTART off the limit frees the request instead. A host
command completes with an error status and gives up its tag, order and
drain-set places, and a sweep request returns its stripe to draining. Each
variant below lets one kind of wait reach the limit and gives its
counterexample on one thread.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Run
     - Waits
     - Counterexample
   * - messages_limit_free_sweep_write
     - sweep writes
     - sweep write S is freed while the bridge holds it, the stripe is
       rewritten, acknowledged and released, a host write D2 of the sector
       is stored under the new key, and the bridge then stores S over D2
       (6,635 states)
   * - messages_limit_free_host_write
     - host writes
     - the first of two writes of a sector is freed while the bridge holds
       it, the second is stored and completes, and the first lands over it
       (1,880 states)
   * - messages_limit_free_read
     - reads
     - a read is freed while its frame is on the link, the host sends a
       new read under the same tag, and the engine takes the old frame as
       its answer (2,070 states)

In the same invocation the 36 earlier configurations of the message model
ran on the new model, and the 33 that finished gave their earlier state
counts exactly. Three
ran past 300 s on 2 threads at this load (messages_three_cmds,
messages_link_loss and messages2_link_sram), so they are not shown on
this model.

The scheduler model was run on the RTL of commit a561a34, and its results
are those of the same run record, section Scheduler action pipeline model.
The configurations of normal operation, the sweep and a media link loss
with reads only passed as below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 16 14

   * - Run
     - Configuration
     - States
     - Time (s)
   * - sched_pipe
     - reads and writes of 1 or 2 sectors, liveness
     - 2,856,852
     - 246
   * - sched_pipe_sweep
     - one-sector commands, one sweep lock
     - 15,677,267
     - 175
   * - sched_pipe_media_reads
     - one-sector reads, one media link loss
     - 2,716,115
     - 31

The faults below were found in the RTL of commit a561a34, the first while a
trace of the model was read and the others by the model. All of them, and a
sixth that the model then showed (a WRITE_ACK of a lost write counted as a
protocol error), are fixed as section 5.8 states. After the fixes the model
of the fixed RTL passes in every configuration, and every configuration with
a stall removed still gives its counterexample (run record Murphi Models of
the Lock Table, Scheduler and Sweep, section Scheduler model after the
link-loss fixes).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run or case
     - Fault
   * - murphi_sched_abandoned_read
     - a read waiting at the bridge when the host link drops is never
       granted, stays in the table and stops the intake of host commands
       (section 5.8 requires the grant)
   * - sched_pipe_host_loss
     - a read freed by an abandon after its READ_REQ left gets an unexpected
       READ_READY, and the bridge keeps the read
   * - sched_pipe_host_loss_issue
     - an abandoned write freed while its sector waits for the lane is still
       issued, from a slot that no sector owns
   * - sched_pipe_host_loss_send
     - the send action of an abandoned read revives its freed entry, which
       stops the intake of host commands
   * - sched_pipe_media_loss
     - a write whose grant has left completes LINK_LOST before its data
       (section 5.8 requires the data first)

murphi_sched_abandoned_read and murphi_sched_request_in_flight failed on the
RTL of commit a561a34 in the top-level testbench, where no command completed
after the host link loss, and pass on the fixed RTL.
murphi_sched_issue_after_abandon passes without showing whether its trials
reached the window. The faults of
sched_pipe_host_loss_send and sched_pipe_media_loss have windows of a few
cycles and no case.

Each run with one stall or timing bound removed gave a counterexample:
sched_pipe_no_action_stall (an entry read while its write is pending),
sched_pipe_no_check_stable (a check result taken before its owner is
looked up), sched_pipe_no_round_trip (READ_READY before the request is
marked sent) and sched_pipe_no_frame_time (the send action after the last
READ_DATA frame).

The model was then brought to the message hold of section 8.6 and the
session hold of section 5.8 (commit 6ed5951, on the RTL of commit f9ad2e4),
with partners that answer at once and a session that may open as soon as
the scheduler lets it. The runs are those of the run record Murphi Models
of the Lock Table, Scheduler and Sweep, section Scheduler model without the
answer and reopen bounds, made on 2 threads of a machine at a load average
of 21 to 24 on 15 cores. They gave the results below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 16 14

   * - Run
     - Configuration
     - Result
     - Time (s)
   * - sched_pipe
     - reads and writes of 1 or 2 sectors, liveness
     - time-out, liveness undecided
     - 300
   * - sched_pipe_sweep
     - one-sector commands, one sweep lock
     - time-out
     - 301
   * - sched_pipe_media_reads
     - one-sector reads, one media link loss
     - pass, 3,421,746 states
     - 49
   * - sched_pipe_host_loss
     - one-sector commands, one host link loss
     - pass, 3,785,667 states
     - 56
   * - sched_pipe_host_loss_send
     - as above, reads only
     - pass, 1,249,491 states
     - 20
   * - sched_pipe_media_loss
     - one-sector commands, one media link loss
     - pass, 11,012,030 states
     - 163
   * - sched_pipe_media_loss_live
     - as above, liveness
     - time-out, liveness undecided
     - 301
   * - sched_pipe_no_message_order
     - message handed over before its action
     - unexpected media message
     - 1
   * - sched_pipe_no_session_hold
     - session opens with lost commands in the table
     - slot used by a sector that does not own it
     - 119

The three time-outs found no error. sched_pipe and sched_pipe_media_loss_live
had explored every state (2.86 and 11.0 million) and were still proving
liveness, and sched_pipe_sweep had explored 13.8 of its 15.7 million states.
Liveness with the two holds is therefore not shown. Without the session hold
a sector of a lost write reaches the lane in the new session after the
write has completed LINK_LOST and freed its slot. sched_pipe_no_frame_time
still gives its counterexample, so the read-frame bound of section 8.6
remains an assumption of the model.

10.4 Decisions
--------------

The models needed the decisions below, and the fixed models pass with them.
Each is stated in the section given.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Decision
     - Section
   * - Lookup once at arrival for all stripes, lookups in arrival order
     - 5.3, rule 1
   * - Held commands look up again in arrival order, once the stripes that
       held them are released
     - 5.3, rule 2
   * - Overlap counts every older command from its arrival, reads issued per
       sector, a write when all its sectors are clear
     - 5.2
   * - Drain set taken when the insert's answer reaches the core
     - 5.3, rule 4
   * - Watermark word written with each release and after each write-back
     - 5.5
   * - No watermark movement from a halt on, resume from the stripe that
       holds the watermark
     - 5.6
   * - Bridge discards write frames older than its session
     - 2.7
   * - Every command in the table completes LINK_LOST at a media link loss,
       one waiting for its lookup answer when the answer arrives, and
       stripes keep their locks and are read again
     - 5.8
   * - Nothing is completed at a core reset, and the host sees a host link
       loss
     - 5.8
   * - Flush, write-back and resend of unanswered requests in their first
       order after an SRAM-domain reset
     - 5.6
   * - One request at a time in the client, stall and no bypass, answer room
       before fetch
     - 5.4
   * - Insert takes the first way not live, release of no entry writes
       nothing
     - 5.4
   * - Stamp written after the clear on a wrap
     - 5.4
   * - Pipeline depths of the client
     - 5.4
   * - A built message is handed to its transport only after its MESSAGE
       action has been applied, so a partner may answer at once (RTL stall)
     - 8.6
   * - The first READ_DATA frame of a read leaves only after its send
       action has been applied (timing bound)
     - 8.6
   * - The media session stays closed while a lost command is in the table
       (RTL rule)
     - 5.8
   * - A check result competes for an action only after its head has been
       in place for a cycle, so that its owner is looked up (RTL stall)
     - 8.6
   * - The scanner starts a scan only after the last decision is applied,
       and entry and relook wait for the lookup register (RTL stalls)
     - 8.6
   * - The issue sequence, the message builder and the read-data search
       read the table outside the action (RTL bypasses)
     - 8.6
   * - A read is requested whole once no older ordered write is open, which
       is stricter than the per-sector issue of section 5.2 (RTL)
     - 5.2
   * - Two shared stripe slots. A free slot goes to the context that holds
       fewer, a tie to the context that did not take the previous slot,
       context 0 first after a core reset, and a context wants a slot only
       while it runs, is not halting or failing and has a stripe left
     - 5.9.1
   * - A lookup and a release match the volume and the stripe, so two
       volumes can share a bucket
     - 5.4
   * - The write-back inserts the held stripe slots of both contexts, each
       with its context's volume, and then writes the watermark word of
       each live context, context 0 first
     - 5.6
   * - A start, a resume or a restored record is refused while the other
       context is not idle on the same volume, and a done context is not
       idle
     - 5.9.2
   * - A sweep response is identified by its stripe slot, and a slot is
       released only after every write sent for it is acknowledged, so a
       slot's next stripe, of either context, never takes an earlier
       response
     - 5.6, 5.9.1
   * - The halt's release and watermark hold apply to the halted context
       alone
     - 5.9.3

The rows below are the rules of the media wait limit. Sections 2.7 and 5.6
still describe the engine without the limit, so each row names the section
whose rule it changes.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Decision
     - Section
   * - The limit counts only while the session is open. At the limit the
       engine sends SESSION_OPEN with a new epoch and the link stays up, so
       every older message and frame still arrives and is dropped by its
       epoch
     - 2.7
   * - Every command in the table at the restart is marked lost, keeps its
       tag, its order and its drain-set places, and completes LINK_LOST at
       SESSION_READY. A marked command that waits for a lookup answer holds
       no media request and completes when the answer arrives. A command
       that arrives during the restart waits and then runs
     - 5.8
   * - Each stripe in flight keeps its lock and returns to draining at
       SESSION_READY, and its sectors without a WRITE_ACK are read again. A
       sector whose late write was stored while the bridge settled is then
       found under the new key and skipped
     - 5.6, 5.8
   * - The bridge drops its held READ_REQs at SESSION_OPEN and settles every
       earlier write before SESSION_READY
     - 2.7

10.5 Testbench cases
--------------------

Each counterexample became a top-level case in ``tests/cases``, written by
the scenario generator of the reference model. The cases of the message and
client models keep the wide geometry of the message model. Volume 0 holds
LBAs 6 to 9 under the old key, the watermark is 6 and SWEEP_END is 10, so
model sector k is LBA 6 + k and the swept parts of stripes 0 and 1 are LBAs
6 and 7 and LBAs 8 and 9. Bridge latencies fix the order of the
acknowledgements. Where a race window is narrower than the spread of the
link timing, a case runs four to six trials at different offsets, each on a
fresh stripe. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - From
   * - murphi_release_after_watermark
     - messages_no_release_after_wm, lock_client_no_release_after_wm
   * - murphi_drain_crossing
     - messages_no_drain_order, lock_client_no_drain_order
   * - murphi_partial_lock_check
     - messages_no_check_once, lock_client_no_check_once
   * - murphi_admit_behind_waiter
     - messages_no_admit_order, with model stripes 0 and 1 as stripes 8 to
       15 and 16 to 23, because a third stripe is needed to delay the
       second insert
   * - murphi_sram_reset_lookup
     - messages_no_writeback, lock_client_no_writeback
   * - murphi_stale_read_after_core_reset
     - messages_no_session
   * - murphi_write_in_bridge_core_reset
     - messages_no_session_dropping
   * - murphi_write_in_bridge_link_loss
     - messages_no_session_link
   * - murphi_halt_issued_writes
     - messages_no_halt_release_after_ack
   * - murphi_halt_watermark_hold
     - messages_no_halt_wm_hold
   * - murphi_lookup_behind_insert
     - lock_client_no_pending_stall
   * - murphi_sram_reset_stale_entry
     - lock_client_no_stamp
   * - murphi_sram_reset_during_clear
     - lock_client_no_stamp_after_clear. The scenario format cannot preset
       an SRAM word, so the case resets the SRAM domain during the
       board-reset clear instead of presetting a wrapped stamp.
   * - murphi_sched_abandoned_read
     - the abandoned read found in the sched_pipe_host_loss trace. A
       one-sector read waits 40 us for READ_READY, the host link drops 5 us
       after it arrives, and a read sent after the link has trained again
       must complete.
   * - murphi_sched_request_in_flight
     - sched_pipe_host_loss. Four trials drop the host link 0.6 to 1.2 us
       after a one-sector read arrives, to fall between READ_REQ and its
       action, and a 4-sector read follows.
   * - murphi_sched_issue_after_abandon
     - sched_pipe_host_loss_issue. Four trials each send an 8-sector write
       and a one-sector write behind it, and drop the host link 60 to 90 us
       later while the one-sector write waits for the lane.

Every case of the table is in the CI case list and passes the reference
model against its own simulated log. The thirteen cases of the message and
client models passed on the RTL of commit 997eab2 in the last run of all 42
cases of the testbench record, Top-Level Testbench Cases on Variant X.
murphi_sched_abandoned_read and murphi_sched_request_in_flight pass on the
RTL with the link-loss fixes of section 5.8. murphi_sched_issue_after_abandon
passed, and its log does not show whether a trial fell into the window.

The three counterexamples of the media wait limit have no case yet, because
the RTL has no such limit.

The other cases added to the CI list since that run are given below with
the run that each passed in.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Case
     - Content
     - Passed in
   * - reset_qspi_cut
     - a QSPI reset, then a register write cut after 3, 0 and 7 data
       nibbles in the first frame after it. Each cut must set STATUS[0] and
       write nothing (section 6.3).
     - ``make tb-ci``, RTL of commit 8b7f4c7, 44 cases
   * - media_loss_held_commands
     - a write held 300 us at the bridge, with a read, a write and a
       4-sector read waiting behind it and an unrelated write, and then a
       media link loss. The three held commands must complete LINK_LOST, and
       a read sent after the loss waits for the new session and completes
       (section 5.8).
     - the same run
   * - sweep_full_ci
     - the CI version of sweep_full below, 64 sectors from a media image,
       with an SRAM reset, a core reset and a media link drop during the
       sweep
     - ``make tb-ci``, RTL of commit 0962993, 43 cases
   * - sweep_start_lent_slots
     - three 8-sector reads take all 24 slots, and the sweep is started
       10 us later. The sweep must run at once and take its first slot only
       when every lent slot is back (section 5.1).
     - alone, RTL of commit 851a5df (run record Rate Runs)
   * - counter_reads_traffic
     - pairs of COUNTER_LOW and COUNTER_HIGH read while host reads and
       writes run, a second low word read between a low word and its high
       word, and counters read in the first access after a core reset in
       mid-traffic, where they must read zero (section 7)
     - alone, RTL of commit e7e16c1, scenario of commit 069de70

Every case ends by reading each counter's low and high words. The model
bounds each counter by the traffic that the log shows since the last core
reset. The bounds are exact for the read sectors sent, the host write sectors
stored, the sweep sectors acknowledged and the corrected ECC errors while no
link loss or reset can reach them. The bad-CRC counters equal the errors
injected into the partner's DATA blocks, and the replay and protocol-error
counters stay zero, until a loss or reset of that link or a core reset opens
them. A link loss adds one to its loss counter. A counter never reads less
than it read before, unless a core reset came between.

No run of the whole current list of 49 cases is recorded. The testbench
places a staging slot ownership checker in every build. It stops a run when
a slot gains a second owner, a sector owns two slots, a free or an encrypt
job names a slot of another sector, or a reservation finds no free slot. It
stopped none of the 45 cases of the run in the run record Murphi Models of
the Lock Table, Scheduler and Sweep.

The cases below check the time limit of sweep reads, granted write data
held across a media link loss, partner answers at the earliest, the release
of a key slot, the order of the sweep record writes and refused starts, and
reach the scheduler windows that had no case. They use the ``F``, ``H`` and
``A`` lines of appendix A.1. Each was run on the RTL of commit b08458c,
which predates the rules that they check, and the result column gives that
run with the probe lines of the testbench (Top-Level Testbench, section 3)
that show the window.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Case
     - Content
     - Result on b08458c
   * - sweep_read_timeout
     - the frame of one granted sweep read (LBA 5) is never sent. The read
       is repeated 500 us after its grant and the sweep completes, beside
       host traffic on the next stripe.
     - fails as it must: run time-out at 5 ms, the sweep waits for the dropped
       frame (id 40) at the D line
   * - sweep_read_timeout_twice
     - the same frame is dropped again on the second read, so the sweep
       fails at LBA 5 (SWEEP_STATUS read under mask 0xF, so without the
       time-out cause bit) and a resume completes it
     - fails as it must: run time-out at 5 ms, as above
   * - media_loss_held_write_data
     - the host holds a granted 2-sector write's data for 500 us, the media
       link drops 5 us after the grant, and writes and a read of the same
       and other LBAs follow. The session must reopen only after the lost
       write has left the table.
     - fails as it must: the bridge sees SESSION_OPEN 161 us after the loss,
       while the host still holds the data, and the run stops there. The model
       check alone passed the same run.
   * - message_answer_at_once
     - three rounds of eight one-sector reads and eight one-sector writes
       at once, every access answered by the bridge in the cycle of its
       last word
     - passes without reaching the window: no READ_READY reached the scheduler
       before its MESSAGE action. The closest answer came 117 core cycles after
       its READ_REQ and the longest MESSAGE wait was 31 cycles, so the
       partner's round trip keeps the answers out of the window
   * - key_slot_rebind
     - a volume stops naming slot 3 just after its last write completes,
       and volume 0 changes slot 1 for slot 3 just after its last read.
       Each expansion into the freed slot follows 0.3 us after the volume
       write and must be accepted (section 5.7).
     - fails as it must: KEY_STATUS[1] set, the first expansion refused because
       slot 3 is still bound
   * - sweep_start_record_reset
     - a start over a failed sweep record (end 10) to end 20 is cut by a
       core reset at the address cycle of its second record write. The
       reset must leave no valid record (section 5.5), and a new start after
       recovery must cover LBAs 0 to 1F.
     - fails as it must: VOLUME_WATERMARK reads 10, not 20. Word 0 (5A,
       running) lands before the reset and words 2 and 3 never, so the resume
       stops at the old end
   * - sweep_refused_resume
     - a start refused for SWEEP_END above VOLUME_SIZE and one refused for
       an invalid VOLUME_NEW_KEY, each followed by a resume (the second
       after the key is made valid). Neither resume may sweep, and the
       watermark and sectors stay as they were.
     - fails as it must: SWEEP_STATUS reads A after the first refusal (failed
       and halted)
   * - sched_send_host_loss
     - six trials drop the host link (host RX reset) 0 to 130 ns after the
       host transport accepts a read's data send (sched_pipe_host_loss_send)
     - passes, with two trials in the window (link loss 7 and 8 cycles after
       the send was accepted, SEND action not applied)
   * - sched_grant_media_loss
     - six trials drop the media link (media RX reset) 0 to 130 ns after a
       WRITE_GRANT leaves (sched_pipe_media_loss)
     - passes, with the first trial in the window (link loss 7 cycles after the
       grant, its MESSAGE action pending)
   * - media_loss_lookup
     - six trials drop the media link 0 to 250 ns after the lock client
       takes a write's lookup
     - passes, with four trials in the window (link loss 7 to 16 cycles after
       the lookup, its answer still out)

Each of sched_send_host_loss, sched_grant_media_loss and media_loss_lookup
ends with an ``M`` line that asks for as many trials in the window as
reached it when the offsets were set (2, 1 and 4), so a change of the
link-loss path or of the action priorities that moves the window fails the
case. On the RTL of release 1.2 sched_send_host_loss reaches its window in
two trials (7 and 9 cycles after the send was accepted) and
media_loss_lookup in four. sched_grant_media_loss reaches it in none and is
a listed miss. A built WRITE_GRANT is held in the scheduler until its
MESSAGE action is applied (section 8.6) and leaves only then, so a loss timed
from the grant leaving always comes after that action.
The host RX and media RX resets reach the scheduler's link-loss inputs 7
core cycles after they start. Variant G versions of the two sweep read
time-out cases, the refused-start case, the record-write case and the held
write data case are listed with the G cases below. key_slot_rebind loads
512-bit X keys, and the three scheduler window cases and
message_answer_at_once time their windows from X traffic, so they have no G
version.

The case sweep_host_read_turns checks that the sweep keeps its turns on
the media read path while host reads fill the host link (section 2.5).
Volume 7 (size 1,024, watermark 200) holds LBAs 120 to 159 and 200 to 223
under the old key. The host keeps four 4-sector reads of random LBAs in 120
to 159 in flight, 3.8 to 3.9 Gb/s of read data for about 1.6 ms, and
100 us after the first READ_REQ the sweep is started to SWEEP_END 224. The
sweep must stop within 1 ms (an ``HD`` line ahead of an ``S`` line), and
SWEEP_TIMEOUTS[15:0] must then read zero. The bridge answers each READ_REQ
after 2 to 6 us (``+media_read_min_ns`` and ``+media_read_max_ns``), and
the case list names the latency seed. A sweep that kept its turns beside
the same reads stopped about 530 us after its start.
g_sweep_host_read_turns is the same case in variant G.

The release case ``sweep_full`` (``make sweep-full``, part of ``make
release``) writes volume 0 of 1,024 sectors in 8-sector writes and sweeps it
from key slot 1 to slot 2. During the sweep the host reads and writes 1 to 8
sectors, about half of them across a stripe edge, aimed at the stripes at
and just ahead of the watermark that the generator estimates from a sweep
pace of 13 us a sector. Both links are dropped once and every clock domain is
reset once. The host-side losses each sit in a pass that the host ends with
a halt and a resume, and the media-side losses come in the last pass, which
must finish without host action. With the scenario of commit bceabee on the
RTL of commit 0962993 it passed with 397 commands and 1,024 media sectors
in 28.99 ms of simulated time.

The release case ``g_sweep_full`` (``make VARIANT=g sweep-full``) runs the
same traffic in variant G. Each slot is reserved 8,192 counter values, twice
as many as in the other G cases, because the model lets each of the four
halted passes before the core reset rewrite the whole range. After the core
reset the host reloads both keys and restarts each counter at its
checkpointed limit under a new limit 8,192 above it (sections 4.4 and 4.5),
and keeps the restored watermark of the swept volume. With the scenario of
commit 4efa25f on the RTL of commit 6b7a9ec it passed with 397 commands and
1,024 media sectors in 28.58 ms of simulated time, which took 36 min of wall
time on one core.

In every case whose last sweep pass ends without a core reset, halt or
failure, the reference model audits each sector of the sweep against the
media write log. A pass whose only disruptions are link drops or
resets of a link's RX or TX domain is settled at ``D`` like an undisturbed
one, so every sector must have been visited and SWEEP_STATUS must read done.
The sweep writes of a sector are its stored media writes less the host
writes stored there, taken as a range where a host write may or may not have
been stored. The audit fails a sector in the cases below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Fault
     - Rule
   * - skipped
     - its final metadata does not name the new key and generation
   * - encrypted twice
     - its fewest possible sweep writes exceed one plus the host writes
       under the old key made after the sweep started
   * - not written
     - it was under the old key at the start, and it has no sweep write and
       no host write under the new key that can have replaced it

The audit failed each of three edited copies of a passing sweep_full_ci log
(a sweep write removed, a sweep write doubled, and a sweep write removed
with the final image of its sector put back under the old key). The checker
before the audit passed the last of them.

The release rate cases are run by ``make rates`` on a testbench built with
the rate probe, and each log is checked by the reference model and then for
its rates. They are listed below. The ``_limits`` cases hold the bridge at
the media latencies of section 8.6 (80 us to READ_READY, 50 us to
WRITE_ACK). The results of X are given in section 8.5.

The host model holds up to 256 commands waiting for their tags, and in any
other case a command beyond that fails the run. The rate cases run with
``+host_closed_loop``, with which the scenario waits for room instead, so an
engine that falls behind the offered traffic still gives a rate, and the
rate check fails it if that rate is below the requirement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Traffic
   * - rate_host_3g6, rate_host_3g6_limits
     - 1,024 sectors written and read back in 8-sector commands, then 64
       writes and 64 reads at once, 3.6 Gb/s each way
   * - rate_host_3g6_1s, rate_host_3g6_1s_limits
     - 512 sectors written and read back, then 256 written and 256 read at
       once, in 1-sector commands offered one per 7.68 us in each direction
   * - rate_mixed, rate_mixed_limits
     - host reads and writes of volume 1 at 2.0 Gb/s each way for 64 periods
       of 131 us, with a sweep of 256 sectors of volume 0 started in the third
       period, so the host traffic outlasts a sweep at 1.2 Gb/s by about
       0.9 ms and the sweep rate is taken inside it
   * - rate_sweep_share
     - one 8-sector read of LBAs 0 up and one 8-sector write of LBAs 0x400
       up of volume 5 every 131 us for 600 us, 2.0 Gb/s each way, beside a
       sweep of the 200 sectors above the watermark 0x800, with READ_READY
       after 2 to 6 us. A host stream is taken over the three periods
       (393 us) that end at its last sector, which holds the 24 sectors of
       the last three commands when the stream keeps pace. That sector must
       come within two periods of the last command's T line. The sweep is
       taken over the last 400 us of the offer.
   * - rate_depth_3 to rate_depth_8, each with a _limits form
     - N 8-sector reads and N 8-sector writes kept in flight, N = 3 to 8,
       each kind on N tags of its own and on ranges that never overlap,
       after N writes that fill the read range. With ``+host_any_order`` a
       command waiting for its tag does not hold back the other kind. The
       rates are taken over 350 us after 200 us of warm-up. The bridge
       answers a READ_REQ after 2 to 6 us and a write after 1 to 4 us, or at
       the limits as above.
   * - g_rate_host_3g6, g_rate_host_3g6_limits, g_rate_host_3g6_1s,
       g_rate_host_3g6_1s_limits, g_rate_mixed, g_rate_mixed_limits,
       g_rate_sweep_share, g_rate_depth_3 to g_rate_depth_8 and their
       _limits forms
     - the traffic of the X case of the same name in variant G
       (``make VARIANT=g rates``)

Every X rate case from rate_host_3g6 to rate_mixed_limits met its rates on
the RTL of commit 8c87b13 (section 8.6), and g_rate_host_3g6 and g_rate_mixed met theirs on the probe binary of
commit 8b52863 (run record Rate Runs). On the RTL of commit 781142a both
1-sector G cases met theirs with the closed loop, at 3.76 Gb/s written and
3.80 to 3.81 read in every phase, and g_rate_mixed, g_rate_mixed_limits and
rate_mixed_limits met theirs with the traffic above (run record Rate Runs,
section Variant G with 1-sector commands and the mixed window). The runs of
rate_sweep_share, the depth cases and their G forms are given in the run
record Sweep Share Cases.

The variant G cases are listed below with the binary commit of each result
in the testbench record, section Variant G cases, or of the run named in the
row. The first four and the last five are the CI set of ``make tb-ci-g``.
The last five are the G versions of the cases above that check the sweep
read time limit, refused starts, the record writes of a start and held
write data. They ran on the RTL of commit 6b7a9ec, whose sweep and
scheduler predate those rules, each in 2.5 to 5.4 min of wall time on one
core with the CI time-out of 5 ms, and each failed as its X version did on
b08458c.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Case
     - Content
     - Result
   * - g_host_rw_sizes
     - host writes and reads of every size from 1 to 8, unaligned
     - miss at commit 8b9ade0, ID read 'KICX', fixed in commit 5233790
       (Design Review, section 5). No run after the fix is recorded.
   * - g_tag_fail
     - reads that fail their tag beside good traffic
     - pass, 8b9ade0
   * - g_nonce_limit
     - writes refused at the reservation limit, then the limit raised
     - pass, 8b9ade0
   * - g_reset_core
     - a core reset in mid-traffic and the host recovery of section 4.5
     - pass, 8b9ade0
   * - g_nonce_power_loss
     - a power loss with a write in flight, the counter restored from its
       checkpoint
     - pass, 8b9ade0
   * - g_unwritten
     - a sweep and host reads over a partly written volume
     - pass, 8b9ade0
   * - g_read_slot_reservation
     - three 8-sector reads and two overlapping 8-sector writes
     - pass, d4ebcdf
   * - g_sweep_collide
     - sweeps with colliding host writes and reads, among them a read
       partly behind a write when the sweep lock lands
     - pass, d4ebcdf
   * - g_sweep_tag_fail
     - a sweep read that fails its tag halts the sweep at that LBA, and the
       sweep resumes after the host rewrites it
     - pass, d4ebcdf
   * - g_nonce_below_checkpoint
     - g_nonce_power_loss with the counter restored below its checkpoint
     - fails as it must, a nonce of slot 1 used twice
   * - g_sweep_read_timeout
     - sweep_read_timeout in G
     - fails as it must on 6b7a9ec: run time-out at 5 ms, the sweep waits
       for the dropped frame (id 40)
   * - g_sweep_read_timeout_twice
     - sweep_read_timeout_twice in G
     - fails as it must on 6b7a9ec: run time-out at 5 ms, as above
   * - g_sweep_refused_resume
     - sweep_refused_resume in G, with both counters loaded
     - fails as it must on 6b7a9ec: SWEEP_STATUS reads A after the first
       refusal
   * - g_sweep_start_record_reset
     - sweep_start_record_reset in G. After the core reset the host reloads
       both keys and restarts each counter at its checkpointed limit.
     - fails as it must on 6b7a9ec: VOLUME_WATERMARK reads 10, not 20
   * - g_media_loss_held_write_data
     - media_loss_held_write_data in G
     - fails as it must on 6b7a9ec: the bridge sees SESSION_OPEN 156 us
       after the loss, while the host still holds the data

The reference model checks every G nonce over all media writes of a run and
the initial image, not only the final image. A nonce must not repeat under
one slot and generation, and every counter must be one of the values that a
load of the slot's counter handed out (section 4.4), all of them when every
write under that load certainly reached the bridge. An all-zero nonce is
accepted only on a discarded write of a sector that a refused job or a cut
frame can reach. g_nonce_below_checkpoint shows the check at work. The
checker that saw only the final image passed the same log, because every
reused nonce belongs to a sector that was written again.

The counterexamples of the two-context model need the cases below, which are
not yet in ``tests/cases``. Each runs on the two-context engine. Volume 0
and volume 1 hold the swept ranges, and the stripes named share a bucket
where the row says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - From
     - Scenario
   * - messages2_no_fewer_slots
     - context 0 sweeps three or more stripes of volume 0 with late
       acknowledgements, and context 1 is halted and resumed on volume 1
       while context 0 holds one slot. Context 1's next insert must come
       before context 0's next insert, and each context must keep one slot
       from then on.
   * - messages2_no_release_by_volume
     - context 0 sweeps LBAs 0x2000 to 0x2007 of volume 0 and context 1 LBAs
       0 to 7 of volume 1, which share bucket 0x400. Context 0's read of
       LBA 0x2003 is held 200 us at the bridge, so context 1 finishes and
       releases first. A host write to LBA 0x2003 of volume 0 sent after
       that release must wait for context 0's release and end under the new
       key.
   * - messages2_no_writeback_both
     - both contexts hold a lock on a stripe of their own volume, the SRAM
       domain is reset for 2 us, and in the first cycle after the reset a
       host write is sent to each locked stripe. Both writes must wait for
       their context's release.
   * - messages2_no_volume_refusal, messages2_no_resume_refusal
     - context 0 runs on volume 0 and a start of context 1 on volume 0 is
       written. SWEEP_STATUS of context 1 must read 0x18 with
       SWEEP_FAILED_LBA at volume 0's watermark, context 0 must finish its
       sweep with a host write on its locked stripe, and a resume of
       context 1 must be ignored.
   * - messages2_no_restore_refusal
     - a valid record of context 1 that names volume 0 while context 0's
       record names volume 0 as running, and a core reset. Context 1 must
       read 0x1A and context 0 0x2, and a resume of either must be refused
       until context 1 is started on another volume. The scenario format
       cannot preset an SRAM word (Appendix A.1), so this
       case needs such a preset first.

The cases below check what the Interface promises at the ports around a
reset and in the G cipher window, with the result of each on commit c605e4b.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Case
     - Content
     - Result on c605e4b
   * - reset_board
     - a board reset of 2 us with both links up, a read and a write in
       flight, then the host set-up again. From 100 ns into the reset until
       it ends, both forwarded clocks and all lanes must be low (Interface,
       sections 2.1 and 8). The testbench checks the same in every case at
       power-up and at each host TX, media TX, board and power reset, so
       reset_host_tx and reset_media_tx check each TX domain alone.
     - fails as it must: in every case host_tx_clk is 1 at 100 ns, in the
       power-up reset. Without the power-up check, reset_board fails
       100 ns into its board reset, reset_host_tx 100 ns into its host TX
       reset and reset_media_tx 100 ns into its media TX reset, each with
       the forwarded clock at 1 and the lanes low.
   * - reset_first_register_write
     - VOLUME_SIZE of volumes 0 and 0x32 is written, then a QSPI, a core
       and a board reset of 2 us each. The first frame after each reset
       writes VOLUME_SIZE of volume 0, which must read back, while volumes
       0x31, 0x32 and 0x3F read their reset values (the written value
       after the QSPI reset). After a second reset of the same domain the
       first frame selects volume 0x32, and its VOLUME_SIZE read in the
       next frame must give the reset value.
     - fails as it must: after the core reset VOLUME_SIZE reads 0, not
       1234, and STATUS[0] is clear. After the core and the board reset
       the read in the second frame gives ABCD.
   * - g_window_reads_traffic
     - slot 1 is loaded with counter 0410_0000, three 8-sector host writes
       under it are kept in flight, and 2,000 cipher window reads follow
       back to back at 50 MHz, mostly GCM_COUNTER_LOW of slot 1 and every
       eighth read GCM_SLOT_STATUS or GCM_LIMIT_LOW. A counter read must
       lie within the counter's bounds, and never below an earlier read
       (Interface, section 6.4). The case takes about 1 ms of simulated
       time, because a read meets a sector's counter request only about
       once in 400 reads.
     - fails as it must: GCM_COUNTER_LOW reads 0 at 266 us and again at
       1,085 us, 2 of 1,751 counter reads

11 Known limitations
====================

The limitations below are known in the design as built.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Limitation
     - Effect
   * - TX gearing and its word-clock divider fed through two edge-clock
       buffers of one PLL output
     - the skew between the two at the ODDRX2F is not checked by any tool,
       and the gearing with this clocking is not checked on hardware
       (section 6.1)
   * - Scheduler state read and written six cycles apart
     - the scanner, the queries and the message builder see an entry's
       update up to five cycles late. The scheduler model follows this
       pipeline. It covers two commands, no tag reuse, no core or
       SRAM-domain reset and one link loss per run, and its link-loss
       faults are fixed (section 10.3). The first READ_DATA frame of a read
       is assumed to leave after its send action (section 8.6). With the
       message and session holds its liveness runs and its sweep run timed
       out without an error, so liveness with the holds is not shown.
   * - Media session held by lost commands
     - a host that keeps its link up but never sends a granted write's
       data, or withholds read-data credits, keeps the media session closed
       after a media link loss, and with it every later host command and
       the sweep (section 5.8). The engine has no time-out for it.
   * - Key-slot release after a media link loss
     - a LINK_LOST completion can come before the outcome of a sector still
       in a lane, and the slot stays bound until that outcome (section 5.7),
       so a host that loads a key right after such a completion can see the
       expansion refused
   * - Shell size
     - the shell units take 30,256 LUT4 at commit cf86489 against the
       16,000 of the estimate, and G with the shell takes 89.6 % of the
       device's LUT sites (section 8.1)
   * - Floorplan regions
     - placement constrained by the regions of section 8.12 does not
       complete in the static placer, so the regions describe the committed
       placement and the lock fixes every shell cell
   * - Rates
     - rate_host_3g6_1s_limits reads at 3.61 Gb/s and writes at 3.63 Gb/s
       against 3.6 (section 8.6)
   * - SRAM timing
     - the read setup at the FPGA and the write setup at the SRAM keep about
       0.43 ns each at the worst end of the assumed ranges (section 9.1)
   * - G write across its reservation limit
     - a multi-sector write that crosses the limit is not tested, because
       the order of its sectors at the lane is free and the model refuses
       such a scenario
   * - Reference model
     - gives a command that may have been lost the next log episode of its
       tag that fits, so the cases never reuse such a tag, and leaves the
       CRC, replay and protocol-error counters unbounded after a link loss
       or a core reset
   * - Sweep read time limit
     - a READ_REQ that never gets its READ_READY has no time limit, and a
       timed-out staging slot stays unused until its frame ends or the media
       transport reports idle (section 5.6)
   * - Refused record of context 1
     - both contexts then refuse a resume, and the host must start context
       1 on another volume with valid keys before context 0 can resume
       (section 5.9.2)
   * - Done context
     - keeps its volume from the other context until it is started on
       another volume (section 5.9.2)
   * - Late sweep frame across contexts
     - a frame delayed past two read time-outs of one stripe slot can match
       the id of the slot's next stripe, which may belong to the other
       context. Its metadata check then fails that context's sweep with
       KEY_ERROR (section 5.6).
   * - Two-context model
     - covers 3 or 4 swept sectors, 2 commands, one context start on a
       swept volume, a stale record and at most one link loss with one
       SRAM-domain reset, and leaves out lost record writes, a done context
       and the decision order of SWEEP_CONTROL writes (section 10.2)

Appendix A Verification formats
===============================

The testbench and the reference model exchange scenario files, optional media
images and log files. All numbers are hexadecimal unless marked decimal.

A.1 Scenario file
-----------------

A scenario file ``tests/cases/<name>.scn`` is text with one event per line.
A ``#`` starts a comment. The lines are given below.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Line
     - Meaning
   * - ``T <ns decimal>``
     - wait until this time, counted from the ``START`` line of the log
   * - ``W <addr> <data>``
     - QSPI register write
   * - ``R <addr> <expect> <mask>``
     - QSPI register read, logged and checked by the model
   * - ``K <addr> <data> <cut_after_nibbles decimal>``
     - QSPI write cut by CS_N after that many data nibbles
   * - ``C <tag> <R or W> <volume> <lba> <count decimal> <seed>``
     - host command. Write data of sector i is the pattern of seed+i.
   * - ``E <host or media> <crc or drop> <count decimal>``
     - corrupt the CRC of, or drop, the next count DATA blocks sent by the
       partner
   * - ``X <domain> <ns decimal>``
     - hold that domain's reset for ns. Domains are core, sram, host_rx,
       host_tx, media_rx, media_tx, qspi, board and power. A power reset is
       a board reset that also gives the SRAM new random contents, the sweep
       record included.
   * - ``L <host or media> <ns decimal>``
     - stop the partner's forwarded clock for ns (link loss)
   * - ``P <host or media> <ppm decimal>``
     - set the partner's clock offset in ppm (signed)
   * - ``G <lba> <delay_ns decimal>``
     - media bridge latency for the next access of that LBA
   * - ``D``
     - wait until all host commands have completed and each sweep context
       is idle or halted
   * - ``F <lba>``
     - the bridge never sends the frame of the next sweep read (class 2)
       granted for that LBA. The frame counts as sent, so its request id is
       free again.
   * - ``H <tag> <ns decimal>``
     - the host holds the data of the next WRITE_GRANT of that tag for ns
       after the grant arrives
   * - ``B <answer> <lba> <ns decimal>``
     - the bridge holds one answer for ns (below) of the next access of
       that LBA, or sends it at the next SESSION_OPEN if that comes first
   * - ``A <event> <count decimal> <ns decimal>``
     - wait until ns after the count-th engine event of that kind counted
       from the start of the line before it. The events are ``record`` (an
       SRAM write to a sweep record word, counted at its address cycle),
       ``grant`` (WRITE_GRANT leaves the scheduler), ``send`` (the host
       transport accepts a read-data send), ``lookup`` (the lock client takes
       a lookup), ``request`` (READ_REQ leaves the scheduler),
       ``encrypt`` (a sweep encrypt request has waited 32 core cycles
       without the scheduler taking it up, counted once a request) and
       ``insert`` (the sweep engine sends a lock insert) and
       ``begun`` (the media transport has held a beat of a sweep
       MEDIA_READ frame's first block for 32 core cycles while it reads the
       host class, counted once a wait).
   * - ``HW <tag> <frames decimal> <words decimal> <ns decimal>``
     - the host sends that many whole WRITE_DATA frames of the next
       WRITE_GRANT of the tag, then that many words of the next frame, and
       stops. The rest follows ns after the stop, even when the command has
       completed meanwhile, and never when ns is zero.
   * - ``HS <tag>``
     - when the next write of the tag completes TIMEOUT with data unsent,
       the host sends all its frames, with their old grant number, LBAs and
       volume, ahead of the data of the tag's next WRITE_GRANT
   * - ``HC <ns decimal>``
     - the host stops taking read data (class 1) for ns, so its credits stop
       at its 72-block FIFO
   * - ``HR <tag> <blocks decimal> <ns decimal>``
     - the same, once the host has taken that many blocks of the first
       READ_DATA frame of the tag's next read
   * - ``HD <ns decimal>``
     - the next ``D`` or ``S`` line must end within ns of this line, or
       the run fails when that time has passed
   * - ``HA <tag> <index decimal> <ns decimal>``
     - the host sends WRITE_DATA frame index of the next WRITE_GRANT of the
       tag a second time, with the same header and the complement of its
       data, ns after it has passed the first frame's last word to its
       partner, and the next frame after that
   * - ``HL <tag> <index decimal> <blocks decimal>``
     - the host sends WRITE_DATA frame index of the next WRITE_GRANT of the
       tag first as a frame of 37 to 64 blocks, with the complement of its
       data and zero words after it, and then as a whole frame
   * - ``HM <tag>``
     - the host sends a CMD_READ of the tag, for one sector at LBA 0 of
       volume 0, as a one-block frame on class 1
   * - ``BS <id> <blocks decimal>``
     - the bridge sends a MEDIA_READ frame of 1 to 64 blocks on class 2
       for request id, index 0, LBA 0 and volume 0, under the current
       epoch, with zero words after the header

   * - ``S <context decimal>``
     - wait until that sweep context is idle, halted or done, without
       waiting for host commands
   * - ``I <context decimal>``
     - fail the run unless the first sweep lock insert after that context
       next shows running is one of that context. An insert in the cycle in
       which running rises is not checked, and a run that ends with the
       check still armed fails.
   * - ``IR <context decimal> <releases decimal>``
     - fail the run unless, at each of the next that many releases in which
       that context frees its only stripe slot while the other context
       holds the other slot and its next stripe starts below its
       SWEEP_END, the next sweep lock insert is one of that context. A
       release of the other context before that insert voids the release,
       and a run that ends with releases left to check fails.
   * - ``M <event> <count decimal>``
     - fail unless at least count media or host link losses of the run so
       far found the engine inside the window of that event. The windows
       are ``send`` (a host link loss while the host transport has taken a
       read-data send whose SEND action is not yet applied), ``grant`` (a
       media link loss while a built WRITE_GRANT is held for its MESSAGE
       action), ``lookup`` (a media link loss with a lookup unanswered),
       ``encrypt`` (a media link loss while a sweep encrypt request waits)
       and ``begun`` (a media link loss while the wait of a ``begun`` event
       holds).
   * - ``RC <restarts decimal>``
     - fail unless the bridge saw exactly that many media session restarts
       (each a SESSION_OPEN with no new media link-up since the one before)
       since the last ``RC`` line, and MEDIA_TIMEOUTS[15:0] +
       MEDIA_TIMEOUTS[31:16] + SWEEP_TIMEOUTS[31:16] rose by as many. The
       sum is taken from the last ``R`` lines of the two registers, which
       must both come after the last ``RC`` line, and no core or board
       reset may come before the line.

The answers of a ``B`` line are given below. The hold of a message starts
when its request or frame has reached the bridge, and that of a read frame at
its READ_GRANT.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Answer
     - Held
   * - ``ready``, ``sweep_ready``
     - READ_READY of a host or sweep READ_REQ whose range holds the LBA
   * - ``ack``, ``sweep_ack``
     - WRITE_ACK of a host or sweep MEDIA_WRITE of the LBA, and the store
       of a committed frame
   * - ``sweep_frame``
     - MEDIA_READ frame of a granted sweep sector, sent with the header of
       its own grant
   * - ``sweep_stale``
     - as ``sweep_frame``, until the next READ_GRANT of the same request id
       and index, ahead of whose frame it goes (ns is not used)
   * - ``abort_ok``
     - WRITE_ACK of an aborted sweep MEDIA_WRITE, answered with status 0
       instead of 2

A line starts when the line before it has finished. ``X`` and ``L`` lines
block until the reset or the clock stop has ended, so the next line starts in
the first cycle after it. ``W``, ``R`` and ``K`` lines block until their QSPI
frame has ended. ``B``, ``C``, ``E``, ``P``, ``G``, ``F``, ``H``, ``HW``, ``HS``,
``HC``, ``HR``, ``HD``, ``HA``, ``HL``, ``HM``, ``BS``, ``I``, ``IR``, ``M`` and
``RC`` lines do not block, ``D`` blocks until the drain is complete, ``S`` until its
context has stopped, and ``A`` until its event and delay have passed. An
``A`` line therefore places the line after it at a fixed distance from an
engine event. ``A``, ``I``, ``IR`` and ``M`` lines need the RTL, because
they read the engine's signals by hierarchical name, and an ``A`` line waits
until the run time-out if its event never comes.

A bridge latency of zero (``G`` with 0 ns) answers READ_REQ or commits the
write in the bridge cycle in which the last word of the request or frame
arrives.

The pattern of seed s (32 bits, not zero) is x0 = s and
x(n+1) = xorshift32(x(n)), where xorshift32 applies x ^= x << 13, x ^= x >> 17
and x ^= x << 5 mod 2^32. Data word i (0 to 1,023) is x(i+1).

A.2 Media image
---------------

An optional initial media image ``tests/cases/<name>.media`` has one line per
sector, ``S <volume> <lba> <128 hex characters of metadata> <8192 hex
characters of data>``. Sectors not listed are all zero, that is never
written.

A.3 Log file
------------

The testbench writes one line per event. The time t is in ns decimal, and
every other number is hexadecimal, as in the scenario file. The lines are
given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Line
     - Meaning
   * - ``CPL <t> <tag> <status> <failidx>``
     - host completion
   * - ``RDATA <t> <tag> <sector index> <8192 hex>``
     - host read data frame
   * - ``GRANT <t> <tag> <grant number>``
     - write grant received by the host. The checker also reads the line
       without the grant number.
   * - ``REG <t> <addr> <data>``
     - QSPI read result
   * - ``MWRITE <t> <volume> <lba> <status> <128 hex metadata>``
     - the bridge stored (0) or discarded (2) a media write, with the 64
       metadata bytes of its frame. A frame cut before its metadata gives
       all zeros. The checker also reads the line without the metadata
       field.
   * - ``SESSION <t> <epoch>``
     - the bridge received SESSION_OPEN with that epoch
   * - ``START <t>``
     - the engine is ready (both links up, media session open, SRAM client
       ready) and the scenario starts. A warm start reaches it about
       156 us after time 0.
   * - ``END <t>``
     - end of the scenario
   * - ``MEDIA <volume> <lba> <128 hex metadata> <8192 hex data>``
     - final media image, each sector ever written, after END

A.4 Testbench figures
---------------------

The link partners, the SRAM model and the QSPI host of the testbench use the
figures below where the formats leave them open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - DELAYF step
     - 25 ps, 128 taps
   * - Partner lane skew, host
     - 0, 410, 1230, 2900, 760, 1980, 90, 2470 ps (lanes 0 to 7)
   * - Partner lane skew, media
     - 980, 1750, 170, 2210, 640, 0, 2950, 1300 ps
   * - Partner data jitter
     - uniform within 120 ps of the ideal edge
   * - Partner receive FIFOs
     - 16 blocks class 0 and 72 blocks class 1, on both links
   * - Training
     - about 150 us of simulated time after each link loss (section 2.2)
   * - SRAM model timing
     - old word held 1.5 ns (t_KQX) and next word valid 3.5 ns (t_KQ) after
       the SRAM clock, both seen at the FPGA's input registers 5.5 ns later
       (clock output delay, board both ways and input delay, changed by
       ``+sram_round_trip_ps``)
   * - QSPI host
     - SCK period 20 ns, 8 dummy clocks, 22 clocks a read
   * - Host at a core reset or host link loss
     - gives up every command in flight once the host link has been quiet
       for 100 us (section 5.8)
   * - Progress bound
     - 4 ms of simulated time with both links up, changed per case by
       ``+progress_ns=<ns decimal>``

Two checks run in every top-level case beside the model's check of the log.
Each stops the run at the first violation with a ``FAIL`` line that names the
staging slot, the command tag or the stripe.

The progress check times each host command from its start, or from the last
time both links came up if that is later, and fails the case when the
command has not completed within the progress bound while both links stay
up. A command that met a host link disruption may have been abandoned and is
then never answered, so it is timed from the start of the first command
after the disruption until the engine answers a command of the new host
link session, which it does only once every abandoned command has left its
table (section 5.8). A sweep stripe in use must change its phase, lock
request, recovery flag, lock or a sector state, or the watermark of the
context that holds it must move, within the same bound. Links that stay
down for the bound fail the case. A case that needs longer gives the
plusarg on its line of the case list.

The slot ownership check keeps its own owner for each of the 24 staging
slots. A slot is taken by a host reservation or a sweep grant. A host slot
is given up by a free of the scheduler, which is resolved against this
owner. A sweep slot is given up only by the end of its write frame as the
media transport reports it, or when it is granted or reserved again with
nothing owed on it, so no free of the sweep engine is taken. The slot's
data is owed from the first read of a sector at a staging read port until
the read of its word 255, and a loss of the link that would carry it ends
the debt. A sweep encrypt request holds its slot from the request until it
is refused or its job's write frame ends, so a free that the engine makes
under a waiting request is seen when the slot is given out again. Each
staging write of host data belongs to the sector named by the header of its
WRITE_DATA frame, taken as the host transport unpacks the frame. The rules
are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Must find
   * - Reservation or grant
     - the slot without a host owner, without a sweep encrypt hold and with
       its data not owed, and no other slot owned by that host sector or
       owed by that sweep sector
   * - Free
     - the slot owned, by the acting command for a single-slot free and by
       the frame's own sector at the end of a sweep write frame, and its
       data not owed
   * - Staging write of host write data
     - the slot owned by the sector of the WRITE_DATA frame, and its data
       not owed
   * - Staging write of decrypted media read data
     - the slot owned and its data not owed
   * - Media read frame header accepted
     - the slot owned by the frame's tag and index, or by a sector of the
       frame's sweep stripe, its data not owed and no sweep encrypt hold on it
   * - Encrypt job taken
     - the slot owned by the job's sector
   * - Staging read (encrypt lane or host read frame)
     - the slot owned

A.5 Record file
---------------

An optional file ``tests/cases/<name>.record`` lists the sweep record words
that a case expects at its end, one ``<address> <expect> <mask>`` line in hex
per word, for addresses 0x40010 to 0x40017, the records of both contexts
(section 5.5). Lines that start
with ``#`` are comments. The SRAM model compares the listed words after every
write to the record and counts each word that differs under its mask as an
SRAM error, so the words left at the end of the run must match, and a record
that is never written fails against the power-up contents. A run that ends
without a fatal error prints the final words. A line that cannot be read, or
a file that lists no word, is an error. A power reset refills the SRAM and
compares the listed words again, so in a case that loses power the engine
must have written the record again by the end.

A.6 Rate probe output
---------------------

A testbench built with ``RATE_PROBE`` defined (``make rates``) writes
``<log>.probe`` beside the transaction log. The probe reaches into the
scheduler, the staging, the transports and the lanes of ``cipher_xts`` by
hierarchical name, so it builds only for X. It stops the run when a sweep
slot is held by the host and the sweep at once. The lines are given below,
with every number in decimal.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Line
     - Meaning
   * - ``F cycles <field names>``
     - first line, the names of the 34 counts of a ``W`` line in order
   * - ``W <t> <cycles> <34 counts>``
     - one line per window of 900 core cycles, each count summed over the
       window (slots held, port takes and stalls, actions, lane pop slots by
       reason, link beats)
   * - ``P <t> <tag> <old phase> <new phase> <write> <count>``
     - a phase change of an in-flight table entry, with the sector count
       where the action enters a command and 0 otherwise

``scripts/rate_check.py`` reads the probe file beside the log and prints its
summary with the rates.
