.. ============================================================================
.. interface.rst : behaviour at the engine's ports and registers
.. ============================================================================

=====================================
khardung-ice Volume-Encryption Engine
=====================================

---------
Interface
---------

1 Ports
=======

The engine has one set of top-level ports for both variants. The field
formats, the derivations and the internal rules behind the behaviour below
are in the Specification, and the pin numbers are in the Pinout document. The
ports are listed below. Each link signal is an LVDS pair and only its positive
pin appears in the netlist.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 16 32

   * - Port
     - Dir
     - Width
     - Standard
     - Side
     - Use
   * - clk_osc
     - in
     - 1
     - LVCMOS33
     - top (B3, bank 0)
     - 100 MHz oscillator
   * - rst_n
     - in
     - 1
     - LVCMOS33
     - bottom
     - board reset, active low
   * - host_rx_clk
     - in
     - 1
     - LVDS
     - left
     - forwarded 300 MHz clock from the host
   * - host_rx_data
     - in
     - 8
     - LVDS
     - left
     - lanes from the host
   * - host_tx_clk
     - out
     - 1
     - LVDS
     - left
     - forwarded 300 MHz clock to the host
   * - host_tx_data
     - out
     - 8
     - LVDS
     - left
     - lanes to the host
   * - media_rx_clk
     - in
     - 1
     - LVDS
     - right
     - forwarded clock from the bridge
   * - media_rx_data
     - in
     - 8
     - LVDS
     - right
     - lanes from the bridge
   * - media_tx_clk
     - out
     - 1
     - LVDS
     - right
     - forwarded clock to the bridge
   * - media_tx_data
     - out
     - 8
     - LVDS
     - right
     - lanes to the bridge
   * - sram_clk
     - out
     - 1
     - LVCMOS33
     - top
     - SRAM clock, 150 MHz
   * - sram_addr
     - out
     - 20
     - LVCMOS33
     - top
     - word address
   * - sram_dq
     - inout
     - 36
     - LVCMOS33
     - top
     - data
   * - sram_ce_n
     - out
     - 1
     - LVCMOS33
     - top
     - chip enable, low for an access
   * - sram_we_n
     - out
     - 1
     - LVCMOS33
     - top
     - low for a write
   * - sram_oe_n
     - out
     - 1
     - LVCMOS33
     - top
     - held low
   * - sram_adv_ld
     - out
     - 1
     - LVCMOS33
     - top
     - low for each access (no bursts)
   * - sram_bw_n
     - out
     - 4
     - LVCMOS33
     - top
     - byte writes, all low on a write
   * - qspi_sck
     - in
     - 1
     - LVCMOS33
     - bottom
     - management clock, up to 50 MHz
   * - qspi_cs_n
     - in
     - 1
     - LVCMOS33
     - bottom
     - frame select, active low
   * - qspi_io
     - inout
     - 4
     - LVCMOS33
     - bottom
     - command, address and data
   * - irq_n
     - out
     - 1
     - LVCMOS33
     - bottom
     - low while an enabled STATUS bit is set

The links run at 2.5 V and the SRAM and management port at 3.3 V.

2 Host link
===========

2.1 Physical layer and training
-------------------------------

The host sees eight lanes and a forwarded clock in each direction at
600 Mb/s a lane, with the clock edge aligned to the data. Word bit 4L+3 of a
32-bit word goes first on lane L. Training, the training pattern and the state
machine are those of the Specification, section 2.2. The host must follow the
same state machine. In particular, after the first TP with status C that it
receives from the engine, the host must send at least two more complete TP
sequences with status C before it goes up, and must send only IDLE blocks
after going up until it has received one good block from the engine. The
engine follows the same rule. Training takes about 150 us, most of it in the
engine's DELAYF search.

The engine leaves UP, and starts sending TP with status A, after four
consecutive blocks with a bad sync byte, after 64 core cycles (0.71 us)
without a host clock, and while its core or host RX domain is in reset. While
its host TX domain is in reset, the engine holds the host lanes and forwarded
clock low. The host can therefore detect each engine-side loss at its
receiver.

2.2 Blocks, acknowledgement and credits
---------------------------------------

Blocks, sequence numbers, acknowledgement, nak and replay follow the
Specification, sections 2.3 and 2.4. The engine replays on nak and after
27.3 us without ack progress, and keeps at most 64 blocks unacknowledged. The
host must do the same. The engine's receive capacities are given below. The
engine advertises them from UP on, and the host may send a DATA block of a
class only within its credit.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Class
     - Content
     - Engine capacity
   * - 0
     - control (commands)
     - 16 blocks
   * - 1
     - write data
     - 72 blocks (two sector frames)

The host advertises the capacities for the classes it receives (control,
read data), and the engine sends within them. The engine sends control blocks
ahead of read data blocks, so a completion is not held up by another
command's data. A completion is never sent ahead of its own command's read
data.

2.3 Commands
------------

Each message takes 4 words in a control block, and the engine packs 1 to 7
per block. The host may do the same. The message fields as the host uses them
are given below. Field w3 is zero in all messages.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 16 16 18

   * - Message
     - w0 [31:24] op, [23:16] id
     - w0 [15:8] a
     - w0 [7:0] b
     - w1
     - w2
   * - CMD_READ
     - 8'h01, tag
     - count-1
     - 0
     - first LBA
     - {volume, 16'h0}
   * - CMD_WRITE
     - 8'h02, tag
     - count-1
     - 0
     - first LBA
     - {volume, 16'h0}
   * - WRITE_GRANT
     - 8'h11, tag
     - count-1
     - 0
     - first LBA
     - {volume, grant number}
   * - COMPLETION
     - 8'h12, tag
     - failing index, 0 on OK
     - status
     - first LBA
     - {volume, 16'h0}
   * - WRITE_DATA header
     - 8'h21, tag
     - sector index
     - 0
     - LBA of the sector
     - {volume, grant number}
   * - READ_DATA header
     - 8'h22, tag
     - sector index
     - 0
     - LBA of the sector
     - {volume, 16'h0}

A read proceeds as follows. The host sends CMD_READ. When the command
succeeds, the engine sends one READ_DATA frame per sector in index order and
then the COMPLETION with status OK. When any sector fails, the engine sends
only the COMPLETION, with the lowest failing index and its status, and no
data.

A write proceeds as follows. The host sends CMD_WRITE and waits for
WRITE_GRANT. It then sends one WRITE_DATA frame per sector, each index once,
in any order. The engine sends the COMPLETION when each sector has been
stored or has failed. A data frame is 4 header words, 1,024 data words and 16
zero words, in 36 blocks with start of frame on the first and end of frame on
the last. Data word i holds sector bytes 4i to 4i+3, byte 4i in bits 31:24.
The engine identifies a WRITE_DATA frame by tag, index and grant number.
Each WRITE_GRANT carries a new grant number in w2[15:0], and every
WRITE_DATA frame of that grant must echo it. The number increments by one,
modulo 65,536, with each WRITE_GRANT, and is 1 for the first grant after a
core reset.

The host must keep tags unique among its commands in flight. Completions of
different commands come in any order. The engine gives a granted write
HOST_WRITE_LIMIT (1 ms by default) from its WRITE_GRANT to the end of its
last WRITE_DATA frame, and a read HOST_READ_LIMIT for its READ_DATA blocks
(section 6.5).
The host may send WRITE_DATA as soon as it has received the WRITE_GRANT, and
may use a tag again as soon as it has received its COMPLETION.
The status codes are those of the Specification, section 3.2.

2.4 Host protocol errors
------------------------

The engine's reaction to each host error is given below. A discarded frame or
message is counted once in counter 10 (host protocol errors), however many of
the errors below it shows, and changes nothing else.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Host error
     - Engine reaction
   * - WRITE_DATA for a tag without an open grant (data before grant)
     - frame discarded and counted
   * - WRITE_DATA whose grant number is not that of its tag's last
       WRITE_GRANT
     - frame discarded at its header and counted
   * - WRITE_DATA for an index already received, or above count-1
     - frame discarded and counted
   * - WRITE_DATA frame not 36 blocks long, or whose words do not fill a
       whole number of 4-word entries
     - frame discarded and counted. The grant stays open, so the host may
       send the frame again.
   * - a message on class 1, or a data frame on class 0
     - discarded and counted
   * - a control frame of more than one block
     - discarded and counted
   * - an unknown opcode in a control block
     - that message discarded and counted, the others of the block taken
   * - tag above 31 or in use, count field above 7, bad volume, range past
       the volume size
     - COMPLETION with INVALID for that tag, nothing else changes
   * - a DATA block beyond the advertised credit
     - the block is dropped at the full FIFO, nak is set, and the host's
       replay sends it again once credit is back

3 Media link
============

3.1 Session
-----------

The media link has the physical layer, training, blocks and credits of the
host link. The classes the bridge receives are control (class 0) and write
data (class 1). The engine's receive capacities are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Class
     - Content
     - Engine capacity
   * - 0
     - control
     - 16 blocks
   * - 1
     - host read data
     - 48 blocks
   * - 2
     - sweep read data
     - 48 blocks

Each time the media link comes up, once the SRAM client is ready and every
host command in flight at the last media link loss has completed, the engine
sends SESSION_OPEN with a new epoch in w2[15:0]. A core reset always takes the
link down, so it is always followed by a new session. The bridge must then
finish or cancel each write it received before, send the WRITE_ACK of each,
drop each read request it received before, and answer SESSION_READY with the
same epoch. A write frame whose epoch is older than the bridge's current
session must be discarded and answered with WRITE_ACK status 2 under its own
epoch, because a class 1 frame can arrive after a SESSION_OPEN on class 0.
The engine sends no other media message until that SESSION_READY.
Each later message and data frame header in both directions carries the
epoch in w2[15:0]. The engine discards, without counting, all messages and
frames from the bridge with another epoch or from before SESSION_READY.

3.2 Reads
---------

The engine sends READ_REQ with the request id, count-1 in a, the class in b
(1 host, 2 sweep), the first LBA in w1 and the volume in w2[31:16]. Request
ids 0 to 31 are host tags and 64 to 67 belong to the sweep. The bridge must
answer READ_READY (id in w0) only when it can stream all sectors of the
request. The engine then sends READ_GRANT with the first sector index in a and
the number of sectors minus one in b. A host read is granted whole, and a
sweep read may be granted in several runs. For each granted sector, in index
order, the bridge sends one MEDIA_READ frame on the class of the request. Its
header is {8'h52, id, index, status} with status 0 (ok) or 1 (media error), w1
holds the sector's LBA and w2 holds {volume, epoch}. The 16 metadata words and
the 1,024 data words follow, 36 blocks without padding. The bridge may
interleave the blocks of a class 1 frame and a class 2 frame, and may answer
READ_READYs in any order. It may send READ_READY, and the frames of a grant,
as soon as it has received the READ_REQ or READ_GRANT, with no turnaround.

A sweep request uses id 64 + 2e + n, where n is the stripe slot and e a bit
that the engine inverts after a read of the slot has timed out. A granted
sweep sector whose frame has not ended SWEEP_READ_LIMIT (500 us by default)
after its READ_GRANT, counting only open-session time, is requested again
under the other id (Specification, section 5.6). A frame for the timed-out
grant that arrives later is discarded and counted in counter 11, and so is a
sweep frame whose LBA or volume is not that of the sector its id and index
name.

3.3 Writes
----------

The engine sends one MEDIA_WRITE frame per sector. Its header is {8'h51, id,
index, class} with class 1 (host) or 2 (sweep), w1 holds the sector's LBA and
w2 holds {volume, epoch}. The 1,024 data words and the 16 metadata words
follow, 36 blocks without padding. The last block has end of frame and either
commit or abort set. The bridge must store the sector only when the last
block carries commit. It must discard a frame
that ends with abort or that is cut by a link loss. It answers one WRITE_ACK
per sector, {8'h43, id, index, status}, with status 0 stored, 1 media error or
2 discarded. WRITE_ACKs may come in any order, and the engine takes each as
the end of that sector's media access.

3.4 Media protocol errors
-------------------------

A message or frame of the current epoch that the engine does not expect is
discarded and counted once in counter 11. This covers a READ_READY or WRITE_ACK for
an id with nothing outstanding, a MEDIA_READ without a grant, on the wrong
class or for an index outside the grant, a sweep MEDIA_READ whose LBA or
volume is not that of the sector its id and index name, a frame not 36
blocks long or whose
words do not fill a whole number of 4-word entries, and an unknown opcode. A MEDIA_READ whose metadata fails its checks is not a protocol
error. It fails the sector with the status of the Specification, section 3.2.

4 SRAM
======

The SRAM pins carry 1M x 36 pipelined no-turnaround accesses at 150 MHz, one
access per cycle at most. The engine only makes single-word accesses, with
``sram_adv_ld`` low. An access is selected with ``sram_ce_n`` low at a rising
edge n of ``sram_clk``, with ``sram_we_n`` low for a write. The SRAM drives
read data after edge n+2, and the engine drives write data for edge n+2. The
engine places at least three deselect cycles between a read and a following
write, and between a write and a following read (the turnaround budget of
Specification, section 9.1). ``sram_oe_n`` is held low. While
the SRAM domain is in reset, ``sram_ce_n`` and ``sram_we_n`` are high and
``sram_dq`` is not driven, except that a write already started is completed
with its data. The word layout is in the Specification, section 5.4, and the
timing budget in section 9.1. The SRAM contents are not reset by the engine,
except for the lock-table clear after a board reset or a stamp wrap.

5 QSPI frame
============

The management port is a QSPI target in SPI mode 0 (SCK low when idle, data
sampled on the rising edge). A frame starts when CS_N falls and ends when it
rises. Each field is sent 4 bits per rising edge on IO0 to IO3, most
significant nibble first, with IO3 carrying the nibble's top bit. The rising
edges of a frame are used as given below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edges
     - Write frame (command 8'h02)
     - Read frame (command 8'h0B)
   * - 1 to 2
     - command byte from the host
     - command byte from the host
   * - 3 to 6
     - 16-bit byte address from the host
     - 16-bit byte address from the host
   * - 7 to 14
     - 32-bit data from the host
     - dummy clocks. The host releases IO0 to IO3.
   * - 15 to 22
     - not used
     - 32-bit data sampled by the host. Nibble k is launched by the engine on
       edge 14+k.

The write is delivered to the register bus after edge 14. The engine drives
IO0 to IO3 from edge 14 of a read frame until CS_N rises. The outcomes of
incomplete or unusual frames are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Frame
     - Outcome
   * - write frame cut by CS_N after the command byte and before edge 14
     - write dropped whole, STATUS[0] set
   * - frame whose request comes before the previous request has been taken
       by the core
     - a read returns 32'hFFFF_FFFF, a write is dropped with STATUS[0] set
   * - write frame delivered while the core is in reset
     - write dropped, STATUS[0] set when the core leaves reset
   * - frame cut during the command byte
     - ignored
   * - read frame cut at any point
     - no effect
   * - read frame while the core is in reset
     - returns 32'hFFFF_FFFF
   * - unknown command byte
     - the frame is ignored until CS_N rises
   * - extra SCK edges after edge 14 (write) or 22 (read)
     - ignored, no second access in one frame
   * - QSPI domain reset during a frame
     - frame lost, no sticky bit

CS_N high resets the frame state. Between frames CS_N must be high for at
least one SCK period. The read timing is budgeted at 50 MHz in the
Specification, section 9.2.

6 Registers
===========

6.1 Access types
----------------

The register map is given in the Specification, section 7, and the G cipher
window in section 4.4. Each access type behaves as follows:

* RO: writes are ignored.
* WO: reads return zero. No key word can be read back by any path.
* RW: reads return the last value written, or the value in use where the
  Specification says a write is ignored.
* RW1C (STATUS): writing 1 clears a bit, writing 0 leaves it. An event in the
  same cycle as the clear leaves the bit set.
* Unmapped addresses read as zero and ignore writes.
* A register read whose target answers more than 8 core cycles after the
  request returns zero. A target that has not answered after 16 cycles is
  given up, and the access ends with zero.

irq_n is low while STATUS AND IRQ_ENABLE is not zero.

The counters are 48 bits wide and count modulo 2^48, which no counter reaches
within a year at full rate on both links (Specification, section 7). A host
reads counter k as COUNTER_LOW[k] (0x300 + 4k) and then COUNTER_HIGH (0x330).
The low-word read copies the counter's bits 47:32 into COUNTER_HIGH in the
same core cycle, so the pair is consistent while the counter runs. The
counters ignore writes and are cleared only by a core, board or power reset.
A host monitoring rates keeps the last pair it read and takes the difference
modulo 2^48.

6.2 Key loading
---------------

A key is loaded into a slot by the sequence below.

1. Write KEY_GENERATION and KEY_WORD[0..7] (G, 256-bit) or KEY_WORD[0..15]
   (X, 512-bit), in any order.
2. Read KEY_MASK. It reads 32'h0001_00FF (256-bit) or 32'h0001_FFFF
   (512-bit) when all words have arrived.
3. Write KEY_COMMAND with op 1, the slot and the length.
4. Read KEY_STATUS until bit 0 is clear. Bit 1 set means the command was
   refused, and STATUS[1] or STATUS[2] gives the reason.
5. Select the slot in KEY_SLOT_INFO and read back its generation and loaded
   flag.

A refused expansion leaves the slot, the key words and the mask as they were.
An accepted expansion copies the key words and clears them and the mask when
it starts, so words written while it is busy belong to the next key.
KEY_COMMAND op 2 clears them without an expansion. A KEY_COMMAND written while
an expansion is busy is ignored, sets KEY_STATUS[1] and sets no STATUS bit.
The command is decided 2 core cycles after its write, so the next register
access already sees its result. An expansion ends at most 180 core cycles
(2.0 us) after the KEY_COMMAND write, for either key length. The slot reads as
not loaded in KEY_SLOT_INFO from the acceptance until its last round key has
been written.

6.3 Sweep control
-----------------

The engine has two sweep contexts, each with its own register set, so that
two volumes can be rotated at once. The set of context c starts at
0x200 + 0x20c, and the registers are given below. In a build with one
context (Specification, section 5.9) the registers of context 1 read zero
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 10 38

   * - Register
     - Context 0
     - Context 1
     - Access
     - Content
   * - SWEEP_VOLUME
     - 0x200
     - 0x220
     - RW
     - [5:0] volume for the next start
   * - SWEEP_END
     - 0x204
     - 0x224
     - RW
     - LBA at which the next start stops (exclusive)
   * - SWEEP_CONTROL
     - 0x208
     - 0x228
     - WO
     - [0] start, [1] halt, [2] resume
   * - SWEEP_STATUS
     - 0x20C
     - 0x22C
     - RO
     - [0] running, [1] halted, [2] done, [3] failed, [4] refused, [5]
       failed by a read time-out
   * - SWEEP_FAILED_LBA
     - 0x210
     - 0x230
     - RO
     - LBA of the failed sector, or the watermark of a refusal

Each context's SWEEP_STATUS moves between the states given below, and the
rules of this section apply to each context alone unless they name the
other.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - State
     - SWEEP_STATUS
     - Left by
   * - idle
     - 6'b000000
     - start
   * - running
     - 6'b000001
     - halt (to halted, once all its locks are released), the end reached (to
       done), a failed sector (to failed)
   * - halted
     - 6'b000010
     - resume (to running), start (to running from the volume's watermark)
   * - done
     - 6'b000100
     - start
   * - failed
     - 6'b001010, 6'b101010 after a read time-out
     - resume or start

Start acts when bit 0 is clear, halt when it is set, and resume when bit 1
is set. A write to SWEEP_CONTROL acts only when exactly one bit is set and
the state allows it, and is ignored otherwise. STATUS[8] is set on each entry
into halted or failed, except a running record restored as halted after a
reset, and on each refusal.

A start or resume that acts can still be refused by the checks of
Specification sections 5.6 and 5.9 (keys of the volume, SWEEP_END or the
context's end above VOLUME_SIZE, the other context not idle on the same
volume). A refusal ORs 6'b011000 into SWEEP_STATUS, sets
SWEEP_FAILED_LBA to the watermark that the start or resume would have used
and changes nothing else. The outcomes are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - State before the refused start
     - SWEEP_STATUS after
     - A resume after the refusal
   * - idle
     - 6'b011000
     - ignored, the context is not halted
   * - done
     - 6'b011100
     - ignored, the context is not halted
   * - halted
     - 6'b011010
     - continues the halted sweep on its own volume and end
   * - failed
     - 6'b011010 or 6'b111010
     - continues the failed sweep on its own volume and end

An accepted start or resume clears bits 5:3. The context's volume, end and
watermark and the sweep record are those of the last accepted start, or of
the record restored after a core reset.

A context is idle while SWEEP_STATUS bits 2:0 are zero. Two contexts never
work on one volume. A start is refused when the other context is not idle
and its volume equals SWEEP_VOLUME, and a resume when the other context is
not idle and its volume equals the context's own. These refusals have the
outcomes of the table above, and the other context does not change. After a
core reset, a valid record of context 1 whose volume is that of context 0,
restored just before it and not idle, enters failed with SWEEP_STATUS
6'b011010 and SWEEP_FAILED_LBA at the record's watermark. Both contexts then
refuse a resume, and the host starts context 1 on another volume before it
resumes context 0. A done context keeps its volume from the other context.

A halt, failure or done of one context leaves the other context running
unchanged. A media link loss stops both, and each goes on from its own
watermark after the next SESSION_READY without host action. After a core
reset each context enters the state that its record gives, a running record
as halted. SWEEP_CONTROL writes are decided one at a time, so of two starts on
one volume, written one after the other to the two contexts, the first is
accepted and the second refused.

The sweep record of context c is kept in the SRAM words 0x40010 + 4c to
0x40013 + 4c, written with its valid mark (word 0) last (Specification,
section 5.5).

6.4 Variant register values
---------------------------

ID reads 32'h4B49_4358 ('KICX') in X and 32'h4B49_4347 ('KICG') in G. The
management port takes the variant letter from a port, so the shell netlist is
the same in both variants. In X the cipher window, 0x800 to 0x8FC, reads zero
and ignores writes. In G the cipher unit answers every window access in time
for the read data of its frame (Specification, section 1.3), and the
registers read as given below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Address
     - Name
     - Read
   * - 0x800
     - GCM_SLOT
     - the selected slot in bits 6:0, 0 after a core reset
   * - 0x804
     - GCM_COUNTER_HIGH
     - bits 63:32 of the selected slot's live counter, zero while the
       counter is not valid
   * - 0x808
     - GCM_COUNTER_LOW
     - bits 31:0 of the live counter, zero while it is not valid
   * - 0x80C
     - GCM_LIMIT_HIGH
     - bits 63:32 of the selected slot's live limit
   * - 0x810
     - GCM_LIMIT_LOW
     - bits 31:0 of the live limit
   * - 0x814
     - GCM_SLOT_STATUS
     - bit 0 set while the counter is valid
   * - 0x818 to 0x8FC
     - unused
     - zero, and writes are ignored

A write of GCM_COUNTER_HIGH or GCM_LIMIT_HIGH fills a holding register, which
no read returns. The write of the matching LOW register
loads {HIGH, LOW} for the selected slot, and a counter load also marks the
counter valid. A core reset makes every counter not valid, every limit zero
and both holding registers zero, so a LOW write with no HIGH write since the
reset loads a value below 2^32. A LOW write leaves the holding register
unchanged, so it serves later LOW writes.

6.5 Wait limits
---------------

Each wait of the engine on a peer has a limit register and a count
(Specification, section 5.10). The scheduler holds those of host commands
and the sweep engine those of sweep requests, in the registers below. A
limit is in microseconds, and zero turns its wait's limit off. A write of
SWEEP_READ_LIMIT or SWEEP_MEDIA_LIMIT applies at once to the sweep waits in
progress. Each count field holds 16 bits, wraps modulo 65,536 and is
cleared by a core, board or power reset.

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 16 36

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x140
     - HOST_WRITE_LIMIT
     - RW
     - 1,000
     - [15:0] WRITE_GRANT to the end of the last WRITE_DATA frame
   * - 0x144
     - HOST_READ_LIMIT
     - RW
     - 1,000
     - [15:0] READ_DATA send to its first block, between its blocks, and
       a read's wait for its send to be taken
   * - 0x148
     - MEDIA_READ_LIMIT
     - RW
     - 10,000
     - [15:0] host READ_REQ to READ_READY
   * - 0x14C
     - MEDIA_WRITE_LIMIT
     - RW
     - 10,000
     - [15:0] end of a host write's latest MEDIA_WRITE frame to its last
       WRITE_ACK
   * - 0x150
     - HOST_TIMEOUTS
     - RO
     - 0
     - [15:0] host writes timed out, [31:16] host reads timed out
   * - 0x154
     - MEDIA_TIMEOUTS
     - RO
     - 0
     - [15:0] host READ_REQs and [31:16] host media writes that restarted
       the session
   * - 0x240
     - SWEEP_READ_LIMIT
     - RW
     - 500
     - [15:0] READ_GRANT to the result of a granted sweep read
   * - 0x244
     - SWEEP_MEDIA_LIMIT
     - RW
     - 10,000
     - [15:0] sweep READ_REQ to READ_READY, and end of a sweep MEDIA_WRITE
       frame to its WRITE_ACK
   * - 0x248
     - SWEEP_TIMEOUTS
     - RO
     - 0
     - [15:0] granted sweep reads timed out, [31:16] sweep requests that
       restarted the session

The outcomes are given below. A media session restart closes the session
while the media link stays up, with the outcomes of a media link loss
(Specification, section 5.8), and opens a new one with the
next epoch. In every case the limit, once past, is counted once.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Wait past its limit
     - Outcome
   * - Granted write, data not all received
     - COMPLETION TIMEOUT with the lowest sector index whose data has not
       been stored, after the WRITE_ACKs of its sectors that had data.
       Sectors without data are never written. A frame being received is
       discarded. Its late frames are dropped by their grant number.
   * - Read before its first READ_DATA block
     - COMPLETION TIMEOUT, field a zero, no data
   * - Read after its first READ_DATA block
     - its frames and then its COMPLETION go when the host gives credit
       again, and it no longer holds the sweep or the media session
   * - Read whose READ_DATA send has not been taken
     - it no longer holds the media session. Its frames and then its
       COMPLETION go once the host transport takes the send.
   * - Host READ_REQ without READ_READY, host media write without WRITE_ACK
     - media session restart. The command completes LINK_LOST.
   * - Sweep READ_REQ without READ_READY, sweep write without WRITE_ACK
     - media session restart. The stripe keeps its lock, and its sectors
       without WRITE_ACK are read and written again after SESSION_READY.
   * - Granted sweep read without its frame
     - read again under the other id, and a second time-out fails the sweep
       (section 3.2)
   * - Any wait of a command that a media link loss or restart has marked
       lost
     - the command completes LINK_LOST, whichever event ends it
   * - A wait that meets a host link loss
     - the command is abandoned without a completion (Specification,
       section 5.8)
   * - A wait that meets a core reset or a reset of the domain of either
       link
     - the core reset clears every wait, and a link domain reset acts as
       that link's loss
   * - Sweep waits of a halted context, or of either context at once
     - each is timed on its own, and one restart serves all waits that are
       past their limit

7 Outcomes where requests meet
==============================

The outcome of each case in which two requests can meet on one address or
resource is given below. Where the order is free, any order may be seen, and
the testbench must accept each.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two host reads of one LBA
     - order free, both return the media data
   * - Two host writes of one LBA
     - in arrival order. The second waits until the first's media access has
       ended, so the media ends with the second's data and the completions
       come in arrival order.
   * - Host read and host write of one LBA
     - in arrival order. A read that arrived first returns the old data, and
       a read that arrived after the write returns the written data when the
       write completed OK.
   * - Host commands with partly overlapping ranges
     - as above, taken per command over its whole range
   * - Host commands that do not overlap
     - order free, including their completions
   * - Two completions
     - order free
   * - Host command that passed the lock check before a sweep insert on its
       stripe
     - the command goes on, and the sweep reads the stripe only after the
       command's media access has ended
   * - Host command that reaches the lock check after a sweep insert on its
       stripe
     - waits for the release. The stripe is then below the watermark, so a
       write takes the new key and a read returns the rewritten data. After a
       halt or a failure the release can come first, and the write then takes
       the key of its side of the watermark.
   * - Host write at or above the watermark, outside a locked stripe
     - encrypted under VOLUME_OLD_KEY, and rewritten by the sweep when it
       reaches the sector
   * - Host write below the watermark
     - encrypted under VOLUME_NEW_KEY
   * - Host read on either side of the watermark
     - decrypted under the key named in the sector's metadata
   * - Key expand into a slot named by a valid volume register, or used by an
       admitted command or a sweep sector
     - refused, STATUS[2] and KEY_STATUS[1] set, the slot unchanged
   * - Key expand with the mask not full
     - refused, STATUS[1] and KEY_STATUS[1] set
   * - Sweep start or resume on a volume whose valid VOLUME_OLD_KEY or
       VOLUME_NEW_KEY names a slot that is not loaded
     - accepted. The sweep fails at the first sector that needs the slot,
       SWEEP_STATUS 6'b001010 and SWEEP_FAILED_LBA at that sector.
       SWEEP_FAILED_LBA is the first failure in time, and the watermark
       stays at the lowest sector not acknowledged.
   * - Write to VOLUME_OLD_KEY, VOLUME_NEW_KEY, VOLUME_SIZE or
       VOLUME_WATERMARK of a volume that a running context sweeps
     - ignored. The register keeps the value in use.
   * - The same writes for another volume, or for the swept volume while it
       is halted
     - take effect for each sector sent to a lane, and each read key check,
       after the write
   * - SWEEP_CONTROL start of a running context, or its SWEEP_VOLUME and
       SWEEP_END written while it runs
     - ignored
   * - SWEEP_CONTROL halt while writes of two stripes are outstanding
     - no further sweep writes. Each stripe's lock is released when each
       write already sent to it is acknowledged, and the state is then
       halted. The watermark does not move from the halt on, even when
       acknowledgements arrive. Resume restarts from the stripe that holds
       the watermark.
   * - Start or resume of a context while the other context is not idle on
       the same volume
     - refused, SWEEP_STATUS of the refused context ORs 6'b011000 and its
       SWEEP_FAILED_LBA takes the watermark it would have used. Nothing else
       of either context changes.
   * - Starts of both contexts on one volume, written one after the other
     - the first is accepted and the second refused
   * - Core reset with both contexts' records valid on one volume and
       context 0's record not idle
     - context 1 enters failed, SWEEP_STATUS 6'b011010, SWEEP_FAILED_LBA at
       its record's watermark. A resume of either context is refused until
       context 1 is started on another volume.
   * - Halt, failure or done of one context while the other runs
     - the other context's sweep, locks and watermark go on unchanged. The
       stripe slots of the stopped context pass to the other as they are
       released.
   * - Both contexts with stripes to sweep
     - each holds one of the two stripe slots from the first release on. A
       freed slot goes to the context that holds fewer, and on a tie to the
       context that did not take the previous slot, context 0 first after a
       core reset.
   * - Start of a context while the other holds both stripe slots
     - SWEEP_STATUS shows running at once. The context's first lock is
       inserted after the other's next release.
   * - Sweep traffic of both contexts (read requests, grants, read frames,
       sweep writes, acknowledgements, lock requests, record writes,
       watermark updates, lane jobs)
     - order between the contexts free. Within a context the order of
       Specification sections 5.5 and 5.6 holds.
   * - Host command on a stripe of either context's volume
     - held only by a lock of its own volume and drained only by such a lock,
       as with one context. Stripes of both volumes may share a lock-table
       bucket without effect.
   * - Media link loss with both contexts running
     - both stop and keep their locks. After the next SESSION_READY each
       reads its in-flight stripes again from its own watermark.
   * - SRAM-domain reset with both contexts holding locks
     - the write-back inserts the held stripes of both before any lookup is
       answered, and each live context then writes its record's watermark
       word, context 0 first
   * - Host commands holding lent sweep slots when a context starts
     - lending shuts, and the context reads its first stripe only when every
       lent slot is back. Lending opens again only when neither context runs.
   * - Counter event in the core cycle of a read of its COUNTER_LOW
     - the read and COUNTER_HIGH give the value before the event, and the
       next read includes it
   * - Read of another COUNTER_LOW between a COUNTER_LOW and COUNTER_HIGH
     - COUNTER_HIGH gives the high bits of the counter read last
   * - G counter or limit load while writes run under the slot
     - applies to each sector sent to the lane after the load. The engine
       does not check that a counter only moves forward.
   * - G counter or limit load in the same core cycle as the acceptance of
       an encrypt job of the slot
     - the job is served first and takes the counter and limit as they were
       before the load, and the load applies from the next job on. A window
       read in that cycle returns the counter as the job left it. The core
       cycle of a register access is not tied to the lanes, so which sector
       of a running write is the first under the loaded value is free.
   * - G write whose slot reaches its limit part-way through the command
     - each sector that takes the counter while it is below the limit is
       encrypted, and each later one is refused (NONCE_EXHAUSTED, STATUS[9]).
       The order of a write's sectors at the lane is free, so which of its
       sectors are refused is free. The completion names the lowest failing
       sector and its status.
   * - DEBUG_INJECT with both staging write ports active
     - applies to the next data word written on either port, which in a
       collision is the winner of the round-robin arbitration. Metadata words
       are never changed.
   * - KEY_COMMAND while an expansion is busy
     - ignored, KEY_STATUS[1] set, no STATUS bit
   * - Host command ordered after an older command that is held by a lock
     - held as well, even when its own lookup passed, and looked up again
       after the older command, in arrival order
   * - Write data before grant
     - protocol error. The frame is discarded and counted in counter 10.
   * - QSPI frame cut by CS_N
     - a write is dropped whole with STATUS[0] set, and a read has no effect
       (section 5)
   * - Core reset with host commands in flight
     - no completion is sent for them. The host link goes down, and the host
       must treat each of them as of unknown outcome.
   * - Host link lost with commands in flight
     - no completion is sent for them. Their media accesses run to the end
       with their data discarded. New commands after the next UP wait until
       then (at most about 144 us with the assumed media latencies).
   * - Media link lost or session restarted with commands in flight
     - each host command in the in-flight table completes LINK_LOST, whether
       or not its media access has started. A granted write completes after
       all its data frames have arrived, and SESSION_OPEN is not sent before
       that. Commands that arrive before the next SESSION_READY wait for it
       and then run normally. The sweep keeps
       its locks and goes on after SESSION_READY.
   * - A write that fails part-way (staging error, key parity, counter)
     - its frame ends with abort, the bridge keeps the old sector, and the
       command completes with the failing sector's status
   * - Reset of a domain during traffic
     - section 8

8 Resets at the ports
=====================

The effect of a reset of one domain, as seen at the ports, is given below. In
each case no port accepts a transfer while the logic behind it is in reset,
and the first access after the reset ends sees the state in the last column.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Domain
     - During the reset
     - First access after it ends
   * - core
     - Both links send TP with status A. No completion is sent for the host
       commands in flight. QSPI writes are dropped and reads return all
       ones. SRAM accesses stop after the client has finished the access in
       progress.
     - Both links train again. Registers, keys and counters hold their reset
       values. In G every write counter is not valid, so a write under a
       reloaded key completes NONCE_EXHAUSTED until its slot's counter is
       loaded. Once LINK_STATE[3] reads 1, the sweep registers of each
       context hold its restored record. A QSPI access is served. Host
       commands that arrive before the media session is open wait for it.
   * - SRAM
     - No SRAM access starts. Host commands wait at the lock check and the
       sweep waits. LINK_STATE[3] reads 0. Both links stay up.
     - The client restarts (new stamp, sweep locks written back) before it
       answers a lookup. Then LINK_STATE[3] reads 1 and STATUS[10] is set.
       The locks held by the sweep keep holding host commands back.
   * - host RX
     - The host link is down and the engine sends TP with status A. The host
       commands in flight are abandoned.
     - The host link trains. Host commands are taken once the abandoned ones
       have ended.
   * - host TX
     - The host lanes and forwarded clock are held low. The host commands in
       flight are abandoned.
     - The engine sends TP with status A and the host link trains.
   * - media RX
     - The media link is down. Host commands complete LINK_LOST. The sweep
       keeps its locks.
     - The media link trains, then the engine sends SESSION_OPEN with a new
       epoch.
   * - media TX
     - The media lanes and forwarded clock are held low. Otherwise as media
       RX.
     - As media RX.
   * - QSPI
     - IO0 to IO3 are released and a frame in progress is lost.
     - A frame that starts in the first SCK cycle is served in full. A write
       cut in that frame is dropped with STATUS[0] set.
   * - board
     - All of the above.
     - As core, and the SRAM client first clears the lock table, which takes
       1.75 ms before LINK_STATE[3] reads 1.
