# ============================================================================
# engine.py : engine behaviour at its host, media and register ports
# ============================================================================
import dataclasses

from . import crypto
from . import formats
from .formats import OK, TAG_FAIL, KEY_ERROR, UNWRITTEN, LINK_LOST, NONCE_EXHAUSTED, MEDIA_ERROR, TIMEOUT
from .scenario import (Wait, RegWrite, RegRead, RegCut, Command, BlockError, Reset, LinkLoss, Drift,
                       Latency, Drain, ScenarioError, FrameDrop, DataHold, Await, BridgeHold, describe,
                       WriteStall, StaleResend, CreditHold, CreditStall, Deadline,
                       ContextWait, InsertOrder,
                       WindowCount, FrameAgain, LongFrame, ClassMessage, StrayFrame, InsertReturn,
                       RestartCount)

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
REG_ID               = 0x000
REG_STATUS           = 0x004
REG_LINK_STATE       = 0x008
REG_IRQ_ENABLE       = 0x00C
REG_KEY_COMMAND      = 0x010
REG_KEY_GENERATION   = 0x014
REG_KEY_MASK         = 0x018
REG_KEY_STATUS       = 0x01C
REG_DEBUG_INJECT     = 0x020
REG_KEY_SLOT_INFO    = 0x030
REG_KEY_WORD         = 0x040
REG_VOLUME_SELECT    = 0x100
REG_VOLUME_OLD_KEY   = 0x104
REG_VOLUME_NEW_KEY   = 0x108
REG_VOLUME_SIZE      = 0x10C
REG_VOLUME_WATERMARK = 0x110
REG_HOST_WRITE_LIMIT = 0x140
REG_HOST_READ_LIMIT  = 0x144
REG_HOST_TIMEOUTS    = 0x150
REG_SWEEP_VOLUME     = 0x200
REG_SWEEP_END        = 0x204
REG_SWEEP_CONTROL    = 0x208
REG_SWEEP_STATUS     = 0x20C
REG_SWEEP_FAILED_LBA = 0x210
SWEEP_CONTEXTS       = 2
SWEEP_STRIDE         = 0x20
REG_COUNTERS         = 0x300
COUNTER_COUNT        = 12
COUNTER_PROTOCOL     = (10, 11)
REG_COUNTER_HIGH     = 0x330
COUNTER_WIDTH        = 48
REG_CIPHER_WINDOW    = 0x800

# G write-counter window, offsets inside the cipher window
REG_GCM_SLOT         = 0x800
REG_GCM_COUNTER_HIGH = 0x804
REG_GCM_COUNTER_LOW  = 0x808
REG_GCM_LIMIT_HIGH   = 0x80C
REG_GCM_LIMIT_LOW    = 0x810
REG_GCM_SLOT_STATUS  = 0x814

ID_X = 0x4B494358
ID_G = 0x4B494347

# STATUS bits
ST_WRITE_DROPPED     = 1 << 0
ST_REFUSED_MASK      = 1 << 1
ST_REFUSED_BOUND     = 1 << 2
ST_ECC_CORRECTED     = 1 << 3
ST_ECC_UNCORRECTABLE = 1 << 4
ST_KEY_PARITY        = 1 << 5
ST_HOST_LINK_LOST    = 1 << 6
ST_MEDIA_LINK_LOST   = 1 << 7
ST_SWEEP_HALTED      = 1 << 8
ST_NONCE_EXHAUSTED   = 1 << 9
ST_SRAM_RESTARTED    = 1 << 10
STATUS_BITS          = 0x7FF

# DEBUG_INJECT bits
INJECT_SINGLE = 1 << 0
INJECT_DOUBLE = 1 << 1
INJECT_PARITY = 1 << 2

# SWEEP_CONTROL and SWEEP_STATUS bits
SWEEP_START  = 1 << 0
SWEEP_HALT   = 1 << 1
SWEEP_RESUME = 1 << 2
SWEEP_RUNNING = 1 << 0
SWEEP_HALTED  = 1 << 1
SWEEP_DONE    = 1 << 2
SWEEP_FAILED  = 1 << 3
SWEEP_REFUSED = 1 << 4
SWEEP_TIMEOUT = 1 << 5

SWEEP_REGISTERS = (REG_SWEEP_VOLUME, REG_SWEEP_END, REG_SWEEP_CONTROL, REG_SWEEP_STATUS, REG_SWEEP_FAILED_LBA)


def sweep_address(base, context):
    return base + SWEEP_STRIDE * context


def sweep_register(address):
    """(context, context-0 address) of a sweep register, or None."""
    context, offset = divmod(address - REG_SWEEP_VOLUME, SWEEP_STRIDE)
    if 0 <= context < SWEEP_CONTEXTS and REG_SWEEP_VOLUME + offset in SWEEP_REGISTERS:
        return context, REG_SWEEP_VOLUME + offset
    return None


# Sweep records in the SRAM, one per context
RECORD_BASE   = 0x40010
RECORD_STRIDE = 4
RECORD_VALID  = 0x5A
RECORD_STATES = (SWEEP_RUNNING, SWEEP_HALTED, SWEEP_DONE, SWEEP_HALTED | SWEEP_FAILED,
                 SWEEP_HALTED | SWEEP_FAILED | SWEEP_TIMEOUT)

# Sweep record writes of a start (word 0 cleared, 1, 2, 3, 0) and of a resume (1, 2, 3, 0)
START_RECORD_WRITES  = 5
RESUME_RECORD_WRITES = 4

# Model timing floors. Every QSPI access takes at least its SCK cycles at 50 MHz, and the key
# store must finish an expansion within EXPAND_NS. Only these floors count towards the wait after
# an expansion, because a T line may already have passed when a slow QSPI master reaches it.
QSPI_WRITE_NS = 280
QSPI_READ_NS = 440
EXPAND_NS = 2000

# Every command in the in-flight table at a media link loss completes LINK_LOST. The model holds a
# command to that only where the scenario fixes the timing: the command reaches the table within
# ARRIVAL_NS of its C line while the links are up and its tag is free, and the engine sees the loss
# within DETECT_NS of the line that causes it.
ARRIVAL_NS = 20000
DETECT_NS = 1000

FULL = 0xFFFFFFFF

# Stands for every value in a set of possible SWEEP_FAILED_LBA values.
ANY_LBA = -1

# Management counters
COUNT_READ_SENT      = 0
COUNT_WRITE_STORED   = 1
COUNT_SWEEP_ACKED    = 2
COUNT_ECC_CORRECTED  = 3
COUNT_HOST_CRC       = 4
COUNT_HOST_REPLAY    = 5
COUNT_MEDIA_CRC      = 6
COUNT_MEDIA_REPLAY   = 7
COUNT_HOST_LOSS      = 8
COUNT_MEDIA_LOSS     = 9
COUNT_HOST_PROTOCOL  = 10
COUNT_MEDIA_PROTOCOL = 11
UNBOUNDED            = 1 << COUNTER_WIDTH

# A sweep redoes at most its two in-flight stripes after a media link loss.
REDONE_PER_LOSS = 16

# Media wait limits in us and their counts (Specification, section 5.10)
REG_MEDIA_READ_LIMIT  = 0x148
REG_MEDIA_WRITE_LIMIT = 0x14C
REG_MEDIA_TIMEOUTS    = 0x154
REG_SWEEP_READ_LIMIT  = 0x240
REG_SWEEP_MEDIA_LIMIT = 0x244
REG_SWEEP_TIMEOUTS    = 0x248
MEDIA_LIMITS = {REG_MEDIA_READ_LIMIT: 10000, REG_MEDIA_WRITE_LIMIT: 10000, REG_SWEEP_READ_LIMIT: 500,
                REG_SWEEP_MEDIA_LIMIT: 10000}

# The limit that each held bridge answer (B line) meets
HOLD_LIMITS = {"ready": REG_MEDIA_READ_LIMIT, "ack": REG_MEDIA_WRITE_LIMIT, "sweep_ready": REG_SWEEP_MEDIA_LIMIT,
               "sweep_ack": REG_SWEEP_MEDIA_LIMIT, "sweep_frame": REG_SWEEP_READ_LIMIT,
               "sweep_stale": REG_SWEEP_READ_LIMIT, "abort_ok": REG_SWEEP_MEDIA_LIMIT}

# A wait times out between its limit and LIMIT_SLACK_NS after it. The engine's wait is longer than the
# bridge's hold by the link transit of the request and the answer, at most MESSAGE_TRANSIT_NS for a
# message and FRAME_TRANSIT_NS for a read frame, which may follow one other frame.
LIMIT_SLACK_NS     = 4000
MESSAGE_TRANSIT_NS = 5000
FRAME_TRANSIT_NS   = 20000

# Holds on the READ_REQs of the first two stripes of a pass meet one restart from this limit up.
SHARED_RESTART_NS  = 20000

# A host read placed by an A line after a pass's first lock insert sends its READ_REQ within
# HOST_REQUEST_NS of that line's end. Its held READ_READY meets the restart of the pass's held
# READ_READYs when both limits are SHARED_LIMIT_NS or more and the host READ_REQ goes out before the
# sweep's limit passes.
HOST_REQUEST_NS    = 5000
SHARED_LIMIT_NS    = 10000

# A held write has all its frames sent within this time of its C line, so each of its sectors is
# stored, on time or at the next SESSION_OPEN.
WRITE_FRAMES_NS = 100000

# Host waits (Specification, section 5.10). A wait times out between its limit and LIMIT_SLACK_NS
# after it. The host sends a sector frame in FRAME_NS at the link rate, and its last frame ends at
# the engine within ANSWER_MARGIN_NS of the host's own timing. A read's send is taken within
# SEND_LEAD_NS of the credit hold that it meets. A timed-out write's COMPLETION reaches the host
# from GRANT_LEAD_NS before its limit, counted from the host's GRANT, to CPL_SLACK_NS after the
# limit's slack.
LIMIT_DEFAULT_US = 1000
FRAME_NS         = 7680
ANSWER_MARGIN_NS = 8000
SEND_LEAD_NS     = 100000
GRANT_LEAD_NS    = 3000
CPL_SLACK_NS     = 30000
CREDIT_BLOCKS    = 72


@dataclasses.dataclass(frozen=True)
class CountRange:
    """A counter read must lie in low..high; high is UNBOUNDED where the model sets no limit."""
    low: int
    high: int

    def allows(self, value):
        return self.low <= value <= self.high

    def __str__(self):
        return "%d..%s" % (self.low, "any" if self.high >= UNBOUNDED else "%d" % self.high)


@dataclasses.dataclass(frozen=True)
class Choices:
    """A register read must equal one of the values under the mask."""
    values: frozenset
    mask: int

    def allows(self, value):
        return any(not ((value ^ option) & self.mask) for option in self.values)

    def __str__(self):
        return " or ".join("%x" % option for option in sorted(self.values))


def choose(values, mask):
    """Register value, mask of the bits that every choice shares, and the choices."""
    values = frozenset(values)
    value = min(values)
    known = FULL
    for option in values:
        known &= ~(option ^ value)
    return value, known, Choices(values, mask)


class Unpredictable(ScenarioError):
    """The scenario needs an outcome that the ordering rules leave open."""


# ----------------------------------------------------------------------------
# Sector contents
# ----------------------------------------------------------------------------
@dataclasses.dataclass(frozen=True)
class KeyRef:
    slot: int
    generation: int
    key: bytes


@dataclasses.dataclass(frozen=True)
class Image:
    meta: bytes
    data: bytes

    @property
    def written(self):
        return not formats.is_unwritten(self.meta)


NEVER_WRITTEN = Image(bytes(formats.META_BYTES), bytes(formats.SECTOR_BYTES))


@dataclasses.dataclass(frozen=True)
class Sealed:
    """A G sector whose nonce depends on the order of encryption."""
    plain: bytes
    key: KeyRef
    volume: int
    lba: int
    written = True


@dataclasses.dataclass(frozen=True)
class Branch:
    content: object
    stored: int


def open_sector(variant, content, old, new, volume, lba):
    """Return (status, plaintext, 'old'|'new'|None) for a host read or a sweep read."""
    if isinstance(content, Sealed):
        for which, ref in (("old", old), ("new", new)):
            if ref is not None and (content.key.slot, content.key.generation) == (ref.slot, ref.generation):
                if content.key.key == ref.key and (content.volume, content.lba) == (volume, lba):
                    return OK, content.plain, which
                return TAG_FAIL, None, which
        return KEY_ERROR, None, None

    if not content.written:
        return UNWRITTEN, None, None
    meta = formats.decode_metadata(content.meta)
    if not meta.valid or (meta.volume, meta.lba) != (volume, lba):
        return KEY_ERROR, None, None
    for which, ref in (("old", old), ("new", new)):
        if ref is None or (meta.slot, meta.generation) != (ref.slot, ref.generation):
            continue
        if variant == "x":
            return OK, crypto.xts_decrypt(ref.key, lba, content.data), which
        aad = crypto.gcm_aad(volume, meta.slot, meta.generation, lba)
        plain = crypto.gcm_decrypt(ref.key, meta.nonce, aad, content.data, meta.tag)
        if plain is None:
            return TAG_FAIL, None, which
        return OK, plain, which
    return KEY_ERROR, None, None


def content_key(content):
    """(slot, generation) named by a sector's metadata, or None."""
    if isinstance(content, Sealed):
        return content.key.slot, content.key.generation
    if not content.written:
        return None
    meta = formats.decode_metadata(content.meta)
    return (meta.slot, meta.generation) if meta.valid else None


def seal(variant, plain, ref, volume, lba):
    if variant == "x":
        return Image(*crypto.x_sector(ref.key, ref.slot, ref.generation, volume, lba, plain))
    return Sealed(plain, ref, volume, lba)


# ----------------------------------------------------------------------------
# Per-sector history
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class WriteOp:
    plain: bytes
    old: object
    new: object
    rule: str
    fate: str


@dataclasses.dataclass
class ReadOp:
    old: object
    new: object
    expect: object


class Track:
    def __init__(self, content):
        self.base = frozenset([Branch(content, 0)])
        self.current = set(self.base)
        self.ops = []


@dataclasses.dataclass
class Prediction:
    command: Command
    invalid: bool
    options: list
    may_lose_link: bool
    may_vanish: bool
    stored_late: frozenset = frozenset()
    never_issued: bool = False
    window: tuple = None
    no_data: frozenset = frozenset()


@dataclasses.dataclass
class FieldCounts:
    """A register of 16-bit counts: each field must lie in its low..high."""
    ranges: tuple

    def allows(self, value):
        return all(low <= (value >> (16 * field)) & 0xFFFF <= high
                   for field, (low, high) in enumerate(self.ranges))

    def __str__(self):
        return ", ".join("[%d:%d] %d..%d" % (16 * field + 15, 16 * field, low, high)
                         for field, (low, high) in enumerate(self.ranges))


@dataclasses.dataclass
class Observation:
    present: bool
    status: int = OK
    failed_index: int = 0
    data: dict = dataclasses.field(default_factory=dict)
    grant: bool = False


@dataclasses.dataclass
class SweepPass:
    volume: int
    low: int
    high: int
    old: KeyRef
    new: KeyRef
    inject: int
    events: list = dataclasses.field(default_factory=list)
    start: int = 0
    old_sectors: frozenset = frozenset()
    failed: object = None
    resume: bool = False
    record_writes: int = 0
    record_before: frozenset = frozenset()
    failed_before: frozenset = frozenset()
    watermark: tuple = (0, 0)
    counter: object = None
    exhausted: object = None
    context: int = 0
    record_volumes: frozenset = frozenset()
    stopped: bool = False
    inject_target: object = None


class SweepContext:
    """Registers, state and sweep record of one sweep context. volumes holds the volumes that the
    context may work on while it is not idle, record_volumes those that its valid record may name."""

    def __init__(self, number):
        self.number = number
        self.volume = 0
        self.end = 0
        self.volume_known = True
        self.end_known = True
        self.states = {0}
        self.failed_lbas = {0}
        self.record_states = {0}
        self.record_failed = {0}
        self.marks = {}
        self.current = None
        self.record_current = None
        self.volumes = set()
        self.record_volumes = set()


class Slot:
    def __init__(self):
        self.loaded = False
        self.generation = 0
        self.key = b""


class Volume:
    def __init__(self):
        self.old_key = 0
        self.new_key = 0
        self.size = 0
        self.watermark = (0, 0)


@dataclasses.dataclass
class Epoch:
    """Counter values taken under one load of a slot's write counter: start up to the counter's
    final value, which lies between low and high."""
    slot: int
    start: int
    counter: object
    low: int = None
    high: int = None

    def bounds(self):
        if self.low is None:
            return self.counter.low, self.counter.high
        return self.low, self.high


@dataclasses.dataclass
class CommandNonces:
    """Counter values start up to end that one write took, in an order that is free."""
    slot: int
    start: int
    end: int
    command: object


class Counter:
    def __init__(self):
        self.valid = False
        self.low = 0
        self.high = 0
        self.floor = 0
        self.limit = 0
        self.staged_high = 0
        self.staged_limit_high = 0


class Observer:
    """Prior observer: no log, every legal outcome stays open."""

    def command(self, engine, command, prediction):
        return None

    def register(self, engine, event, value, known):
        pass

    def drain(self, engine):
        pass

    def finish(self, engine):
        pass


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class Engine:
    def __init__(self, variant, events, media=None, collapse=False, sram=None):
        if variant not in ("x", "g"):
            raise ScenarioError("variant must be x or g")
        self.variant = variant
        self.events = events
        self.collapse = collapse
        self.disturbed = False
        self.media = dict(media or {})

        # key store
        self.slots = [Slot() for _ in range(formats.KEY_SLOTS)]
        self.staging_words = [0] * 16
        self.staging_mask = 0
        self.staging_generation = 0
        self.generation_written = False
        self.last_refused = False
        self.expansions = {}
        self.slot_select = 0

        # volumes and sweep
        self.volumes = [Volume() for _ in range(formats.VOLUMES)]
        self.volume_select = 0
        self.contexts = [SweepContext(number) for number in range(SWEEP_CONTEXTS)]
        self.passes = []
        self.sweep_history = []
        self.restored_marks = {}
        self.frame_drops = {}

        # management registers
        self.status_set = 0
        self.status_maybe = ST_HOST_LINK_LOST | ST_MEDIA_LINK_LOST | ST_SRAM_RESTARTED
        self.status_pending = 0
        self.irq_enable = 0
        self.inject = 0
        self.inject_consumer = None
        self.inject_known = True
        self.inject_aimed = False
        self.link_state_known = False

        # G write counters
        self.counters = [Counter() for _ in range(formats.KEY_SLOTS)]
        self.gcm_slot = 0
        self.counter_floor = {}
        self.limit_ceiling = {}
        self.epochs = {}
        self.zero_nonce_sectors = set()
        self.segment_encryptors = {}
        self.command_nonces = []

        # management counters since the last core reset: settled bounds and
        # the bounds added by the open segment
        self.count_low = [0] * COUNTER_COUNT
        self.count_high = [0] * COUNTER_COUNT
        self.segment_low = [0] * COUNTER_COUNT
        self.segment_high = [0] * COUNTER_COUNT
        self.register_choices = None
        self.core_resets = 0
        self.clear_waits()
        self.restart_bounds = [0, 0]
        self.restart_mark = [0, 0]
        self.host_shared = set()

        # host wait limits and the peer behaviours of the scenario
        self.reset_host_waits()

        # sectors
        self.tracks = {}
        for (volume, lba), (meta, data) in self.media.items():
            self.tracks[(volume, lba)] = Track(Image(meta, data))

        self.time_floor = 0
        self.floors = {}
        self.segment_holds = []
        self.segment_triggers = []
        self.elapsed = 0
        self.index = 0
        self.sent = {}
        self.segment = 0
        self.segment_commands = 0
        self.segment_good_command = False
        self.segment_disrupted = False
        self._prescan()
        self._prescan_holds()
        if sram:
            self.restore_preset(sram)

    # ------------------------------------------------------------------------
    # Scenario look-ahead
    # ------------------------------------------------------------------------
    def _prescan(self):
        if not isinstance(self.events[-1], Drain):
            raise ScenarioError("a scenario must end with D, so every outcome is settled")
        self.segment_of = []
        self.segment_info = []
        info = {"sweeps": set(), "disruptions": [], "tags": []}
        sweep_volumes = [0] * SWEEP_CONTEXTS
        started = [None] * SWEEP_CONTEXTS
        for index, event in enumerate(self.events):
            self.segment_of.append(len(self.segment_info))
            register = sweep_register(event.address) if isinstance(event, RegWrite) else None
            if register and register[1] == REG_SWEEP_VOLUME:
                sweep_volumes[register[0]] = event.data & 0x3F
            if register and register[1] == REG_SWEEP_CONTROL and event.data & (SWEEP_START | SWEEP_RESUME):
                context = register[0]
                info["sweeps"].add(sweep_volumes[context])

                # A resume continues the context's own volume.
                if event.data & SWEEP_START:
                    started[context] = sweep_volumes[context]
                elif started[context] is not None:
                    info["sweeps"].add(started[context])
            kind = disruption_kind(event)
            if kind:
                info["disruptions"].append((index, kind))
            if kind == "core":
                sweep_volumes = [0] * SWEEP_CONTEXTS
            if isinstance(event, Command):
                info["tags"].append(event.tag)
            if isinstance(event, Drain):
                self.segment_info.append(info)
                info = {"sweeps": set(), "disruptions": [], "tags": []}
        for number, info in enumerate(self.segment_info):
            lossy = any(kind in ("core", "host") for _, kind in info["disruptions"])
            if lossy and len(set(info["tags"])) != len(info["tags"]):
                raise Unpredictable("segment %d reuses a tag across a reset or host link loss, "
                                    "so completions cannot be matched to commands" % number)

    def _prescan_holds(self):
        """Outcome of each B line under the limit registers of its time: "restart" (the session
        restarts), "timeout" (a granted sweep read times out) or "none". A host hold names the
        command that meets it, the first of its kind after it in the segment that covers its LBA."""
        self.hold_outcomes = {}
        self.hold_commands = {}
        limits = dict(MEDIA_LIMITS)
        for index, event in enumerate(self.events):
            if isinstance(event, RegWrite) and event.address in MEDIA_LIMITS:
                limits[event.address] = event.data & 0xFFFF
            elif disruption_kind(event) == "core":
                limits = dict(MEDIA_LIMITS)
            if not isinstance(event, BridgeHold):
                continue
            limit = limits[HOLD_LIMITS[event.answer]] * 1000
            transit = FRAME_TRANSIT_NS if event.answer in ("sweep_frame", "sweep_stale") else MESSAGE_TRANSIT_NS
            if event.answer == "abort_ok":
                outcome = "status"
            elif limit == 0:
                outcome = "none"
            elif event.answer == "sweep_stale" or event.delay >= limit + LIMIT_SLACK_NS:
                outcome = "timeout" if event.answer in ("sweep_frame", "sweep_stale") else "restart"
            elif event.delay + transit < limit:
                outcome = "none"
            else:
                raise Unpredictable("%s: the held answer may or may not pass its limit of %d us"
                                    % (describe(event), limit // 1000))
            self.hold_outcomes[index] = (outcome, limit)
            if outcome == "restart" or (outcome == "status" and limit):
                self.segment_info[self.segment_of[index]].setdefault("restarts", []).append(index)
            if event.answer not in ("ready", "ack"):
                continue
            for later in range(index + 1, len(self.events)):
                other = self.events[later]
                if isinstance(other, Drain):
                    raise ScenarioError("%s: no command of its segment meets the held answer" % describe(event))
                if (isinstance(other, Command) and other.write == (event.answer == "ack")
                        and other.lba <= event.lba < other.lba + other.count and later not in self.hold_commands):
                    self.hold_commands[later] = index
                    break

    def _exposure(self):
        info = self.segment_info[self.segment_of[self.index]]
        kinds = {kind for index, kind in info["disruptions"] if index > self.index}
        return kinds

    # ------------------------------------------------------------------------
    # Main loop
    # ------------------------------------------------------------------------
    def run(self, observer):
        self.observer = observer
        for self.index, event in enumerate(self.events):
            self.step(event)
        observer.finish(self)

    def step(self, event):
        self.floors[self.index] = self.time_floor
        if isinstance(event, Wait):
            self.time_floor = max(self.time_floor, event.time)
        elif isinstance(event, RegWrite):
            self.pass_time(QSPI_WRITE_NS)
            self.write_register(event.address, event.data)
        elif isinstance(event, RegCut):
            self.pass_time(QSPI_WRITE_NS)
            if event.nibbles < 8:
                self.status_set |= ST_WRITE_DROPPED
                self.status_maybe &= ~ST_WRITE_DROPPED
            else:
                self.write_register(event.address, event.data)
        elif isinstance(event, RegRead):
            self.pass_time(QSPI_READ_NS)
            value, known = self.read_register(event.address)
            self.observer.register(self, event, value & FULL, known & FULL)
        elif isinstance(event, Command):
            self.command(event)
        elif isinstance(event, Reset):
            self.disturbed = True
            self.pass_time(event.duration)
            self.reset(event.domain)
        elif isinstance(event, LinkLoss):
            self.disturbed = True
            self.pass_time(event.duration)
            self.disrupt("host" if event.link == "host" else "media")
        elif isinstance(event, BlockError):
            self.disturbed = True
            if event.mode == "crc":
                traffic = self.traffic_follows()
                self.count(COUNT_HOST_CRC if event.link == "host" else COUNT_MEDIA_CRC,
                           event.count if traffic else 0, event.count)
        elif isinstance(event, (DataHold, WriteStall, StaleResend, CreditHold, CreditStall, FrameAgain,
                                LongFrame)):
            self.peer_behaviour(event)
        elif isinstance(event, ClassMessage):
            self.count(COUNT_HOST_PROTOCOL, 0 if self._exposure() else 1, 1)
        elif isinstance(event, StrayFrame):
            if self.segment_commands or self.active_passes():
                raise Unpredictable("%s: a command or sweep of the segment may hold the request id"
                                    % describe(event))
            self.count(COUNT_MEDIA_PROTOCOL, 0 if self._exposure() else 1, 1)
        elif isinstance(event, (Drift, Latency, Deadline, WindowCount)):
            pass
        elif isinstance(event, FrameDrop):
            self.frame_drops[event.lba] = self.frame_drops.get(event.lba, 0) + 1
        elif isinstance(event, BridgeHold):
            self.bridge_hold(event)
        elif isinstance(event, Await):
            self.pass_time(event.delay)
            if event.event == "record":
                self.note_record_writes(event.count)
            if self.inject_consumer == "sweep":
                self.inject_aimed = True
        elif isinstance(event, ContextWait):
            # The context has stopped, so a halted pass of it can be resumed in the segment.
            self.pass_time(QSPI_READ_NS)
            for sweep in self.active_passes(self.contexts[event.context]):
                sweep.stopped = True
        elif isinstance(event, (InsertOrder, InsertReturn)):
            pass
        elif isinstance(event, RestartCount):
            self.restart_count(event)
        elif isinstance(event, Drain):
            self.drain()
        else:
            raise ScenarioError("unknown event %r" % (event,))

    def traffic_follows(self):
        """True when a host command follows in the segment with no disruption before it, so the
        partner certainly sends the DATA blocks that an E line corrupts."""
        for event in self.events[self.index + 1:]:
            if isinstance(event, Drain) or disruption_kind(event):
                return False
            if isinstance(event, Command):
                return True
        return False

    # ------------------------------------------------------------------------
    # Host waits
    # ------------------------------------------------------------------------
    def reset_host_waits(self):
        self.write_limit_us = LIMIT_DEFAULT_US
        self.read_limit_us = LIMIT_DEFAULT_US
        self.write_stalls = {}
        self.stale_armed = set()
        self.stale_frames = {}
        self.bad_frames = {}
        self.credit = None
        # [low, high] of the write and read fields of HOST_TIMEOUTS, settled and in the open segment
        self.timeouts = [[0, 0], [0, 0]]
        self.segment_timeouts = [[0, 0], [0, 0]]

    def count_timeout(self, field, low, high=None):
        self.segment_timeouts[field][0] += low
        self.segment_timeouts[field][1] += low if high is None else high

    def settle_timeouts(self):
        for field in range(2):
            for bound in range(2):
                self.timeouts[field][bound] += self.segment_timeouts[field][bound]
        self.segment_timeouts = [[0, 0], [0, 0]]

    def read_timeouts(self):
        ranges = []
        value = known = 0
        for field in range(2):
            low = self.timeouts[field][0]
            high = self.timeouts[field][1] + self.segment_timeouts[field][1]
            ranges.append((low, min(high, 0xFFFF)))
            value |= (low & 0xFFFF) << (16 * field)
            if low == high:
                known |= 0xFFFF << (16 * field)
        self.register_choices = FieldCounts(tuple(ranges))
        return value, known

    def peer_behaviour(self, event):
        if isinstance(event, DataHold):
            self.write_stalls[event.tag] = event
        elif isinstance(event, WriteStall):
            self.write_stalls[event.tag] = event
        elif isinstance(event, StaleResend):
            self.stale_armed.add(event.tag)
        elif isinstance(event, (FrameAgain, LongFrame)):
            self.bad_frames.setdefault(event.tag, []).append(event)
        elif isinstance(event, CreditHold):
            self.start_credit_hold(event, None)
        elif isinstance(event, CreditStall):
            self.start_credit_hold(event, event.tag)

    def start_credit_hold(self, event, tag):
        if self.credit is not None:
            raise Unpredictable("a second class 1 credit hold in one segment")
        self.credit = {"event": event, "tag": tag, "left": CREDIT_BLOCKS if tag is None else None,
                       "last_read": None, "start": self.index}

    def write_answer(self, command, stall):
        """(sectors whose data certainly arrives before the limit, True when the write times out)
        for a write whose data the host holds or stops."""
        limit = 1000 * self.write_limit_us
        where = "write tag %x (line %s)" % (command.tag, getattr(command, "line", "?"))
        if isinstance(stall, DataHold):
            sectors, words, resume = 0, 0, stall.delay
        else:
            sectors, words, resume = stall.sectors, stall.words, stall.resume
        sectors = min(sectors, command.count)
        if sectors == command.count:
            return command.count, False
        if resume == 0:
            if not limit:
                raise Unpredictable("%s: its data never comes and HOST_WRITE_LIMIT is off" % where)
            timed_out = True
        elif sectors * FRAME_NS + resume >= limit + LIMIT_SLACK_NS and limit:
            timed_out = True
        elif not limit or command.count * FRAME_NS + resume + ANSWER_MARGIN_NS <= limit:
            return command.count, False
        else:
            raise Unpredictable("%s: its data may or may not end within HOST_WRITE_LIMIT" % where)
        if sectors and 2 * (sectors + 1) * FRAME_NS + ANSWER_MARGIN_NS > limit:
            raise Unpredictable("%s: its first %d frames may not arrive within HOST_WRITE_LIMIT" % (where, sectors))
        return sectors, timed_out

    def write_window(self, command, stall):
        """Bounds of COMPLETION time less GRANT time of a write whose data the host holds or stops."""
        limit = 1000 * self.write_limit_us
        sectors, timed_out = self.write_answer(command, stall)
        if timed_out:
            return (limit - GRANT_LEAD_NS, limit + LIMIT_SLACK_NS + CPL_SLACK_NS)
        resume = stall.delay if isinstance(stall, DataHold) else stall.resume
        answer = command.count * FRAME_NS + resume
        return (answer - GRANT_LEAD_NS, answer + CPL_SLACK_NS)

    def lost_while_held(self, command):
        """True when the write is certainly granted, and then lost to a media link loss, before its
        limit: an A grant line follows it and the loss follows that within bounded time."""
        granted = None
        for index in range(self.index + 1, len(self.events)):
            event = self.events[index]
            if isinstance(event, Drain) or isinstance(event, Command):
                return False
            if isinstance(event, Await) and event.event == "grant" and granted is None:
                granted = index
                continue
            kind = disruption_kind(event)
            if kind:
                if kind != "media" or granted is None:
                    return False
                _, high = self.gap_to(granted, index, 0)
                delay = self.events[granted].delay
                return high is not None and high + delay + DETECT_NS + LIMIT_SLACK_NS < 1000 * self.write_limit_us
        return False

    def host_write_waits(self, command, prediction):
        """Outcome of a write whose data the host holds, stops or sends late."""
        stall = self.write_stalls.pop(command.tag, None)
        if command.tag in self.stale_frames:
            frames = self.stale_frames.pop(command.tag)
            self.count(COUNT_HOST_PROTOCOL, frames, frames)
        if stall is None:
            return
        if isinstance(stall, DataHold) and not self.write_limit_us:
            return
        sectors, timed_out = self.write_answer(command, stall)
        if timed_out or isinstance(stall, WriteStall):
            prediction.window = self.write_window(command, stall)
        if not timed_out:
            return
        prediction.no_data = frozenset(range(sectors, command.count))
        for index in prediction.no_data:
            prediction.options[index] = {TIMEOUT}
        if self.lost_while_held(command):
            prediction.options = [{LINK_LOST}] * command.count
        self.count_timeout(0, 1)

        # Late frames of the timed-out grant are dropped and counted. A frame being received at the
        # limit is discarded too, and whether that counts is left open.
        if isinstance(stall, WriteStall) and stall.resume:
            late = command.count - sectors - (1 if stall.words else 0)
            self.count(COUNT_HOST_PROTOCOL, late, late + (1 if stall.words else 0))
        elif isinstance(stall, WriteStall) and stall.words:
            self.count(COUNT_HOST_PROTOCOL, 0, 1)
        if command.tag in self.stale_armed:
            self.stale_armed.discard(command.tag)
            self.stale_frames[command.tag] = command.count

    def host_read_waits(self, command, prediction):
        """Outcome of a read that meets a class 1 credit hold."""
        credit = self.credit
        if credit is None or prediction.invalid:
            return
        if credit["tag"] is not None and credit["left"] is None and command.tag != credit["tag"]:
            return
        hold = credit["event"].duration
        limit = 1000 * self.read_limit_us
        where = "read tag %x (line %s)" % (command.tag, getattr(command, "line", "?"))
        certain = all({status for status, _ in options} == {OK} for options in prediction.options)
        blocks = formats.FRAME_BLOCKS * command.count
        if not limit:
            past, under = False, True
        else:
            past = hold >= limit + LIMIT_SLACK_NS + SEND_LEAD_NS
            under = hold + 2 * LIMIT_SLACK_NS <= limit
        if limit and credit["left"] is None:
            # The stalled read waits only once the engine has filled the host's FIFO.
            under = hold - CREDIT_BLOCKS // formats.FRAME_BLOCKS * FRAME_NS + 2 * LIMIT_SLACK_NS <= limit
        elif limit and credit["tag"] is None and credit["last_read"] is not None:
            under = hold - self.send_lead(credit["start"], command) + 2 * LIMIT_SLACK_NS <= limit

        if credit["left"] is None:
            # The stalled read: the engine passes up to the blocks taken and a full FIFO.
            left = credit["event"].blocks + CREDIT_BLOCKS - blocks
            credit["left"] = max(0, left)
            credit["last_read"] = self.index
            if left >= 0:
                return
            if not certain:
                raise Unpredictable("%s: the read stalled in its frame may fail instead" % where)
            if not (past or under):
                raise Unpredictable("%s: the credit stall may or may not pass HOST_READ_LIMIT" % where)
            self.count_timeout(1, int(past))
            return

        # Reads in scenario order share the credit left, each sent once the one before has started
        # to send, which an A send line between them makes sure of.
        if credit["last_read"] is not None and credit["tag"] is not None:
            # Later reads wait behind the stalled one, or have their sends dropped at the limit.
            if certain and not under:
                prediction.options[0] = set(prediction.options[0]) | {(TIMEOUT, None)}
                self.count_timeout(1, 0, 1)
            return
        if credit["last_read"] is not None and not self.send_awaited(credit["last_read"]):
            raise Unpredictable("%s: reads under a credit hold need an A send line between them" % where)
        credit["last_read"] = self.index
        if not certain:
            raise Unpredictable("%s: a read under a credit hold must not fail" % where)
        left = credit["left"]
        credit["left"] = max(0, left - blocks)
        if left >= blocks:
            return
        if not (past or under):
            raise Unpredictable("%s: the credit hold may or may not pass HOST_READ_LIMIT" % where)
        if left == 0 and past:
            prediction.options = [{(TIMEOUT, None)}] * command.count
        self.count_timeout(1, int(past))

    def send_lead(self, start, command):
        """Least time from a credit hold's line to the send of the read: each read's sectors cross
        the media link before its send, and each A send line adds its delay to the send before it."""
        lead = 0
        sectors = 0
        for event in self.events[start + 1:self.index]:
            if isinstance(event, Command) and not event.write:
                sectors = event.count
            elif isinstance(event, Await) and event.event == "send":
                lead += FRAME_NS * sectors + event.delay
                sectors = 0
        return lead + FRAME_NS * command.count

    def send_awaited(self, index):
        return any(isinstance(event, Await) and event.event == "send"
                   for event in self.events[index + 1:self.index])

    def pass_time(self, duration):
        self.time_floor += duration
        self.elapsed += duration

    # ------------------------------------------------------------------------
    # Resets and link loss
    # ------------------------------------------------------------------------
    def reset(self, domain):
        if domain in ("core", "board", "power"):
            hit = self.active_passes()
            self.disrupt("core")
            self.core_reset(hit, domain == "power")
        elif domain in ("host_rx", "host_tx"):
            self.disrupt("host")
        elif domain in ("media_rx", "media_tx"):
            self.disrupt("media")
        elif domain == "sram":
            self.status_pending |= ST_SRAM_RESTARTED
            self.segment_disrupted = True
        elif domain == "qspi":
            pass

    def active_passes(self, context=None):
        return [sweep for sweep in self.passes if "core" not in sweep.events
                and (context is None or sweep.context == context.number)]

    def disrupt(self, kind):
        certain = self.link_state_known and not self.segment_disrupted
        self.segment_disrupted = True
        if kind == "host":
            self.status_pending |= ST_HOST_LINK_LOST
            self.link_lost("host", certain)
        elif kind == "media":
            self.status_pending |= ST_MEDIA_LINK_LOST
            self.link_lost("media", certain)
        for sweep in self.active_passes():
            sweep.events.append(kind)

    def core_reset(self, hit=(), power=False):
        self.core_resets += 1

        # A pass cut by the reset ran under the counters from before it.
        for sweep in hit:
            lbas = sorted(lba for (volume, lba) in self.tracks
                          if volume == sweep.volume and sweep.low <= lba < sweep.high)
            sweep.exhausted = self.sweep_exhaustion(sweep, lbas)
        if self.inject and self.inject_consumer is None:
            raise Unpredictable("core reset with a DEBUG_INJECT still pending")
        self.status_maybe |= self.status_set | self.status_pending | ST_SRAM_RESTARTED
        self.status_set = 0
        self.status_pending = 0
        self.irq_enable = 0
        self.inject = 0
        self.inject_consumer = None
        self.inject_known = True
        self.inject_aimed = False
        self.slots = [Slot() for _ in range(formats.KEY_SLOTS)]
        self.clear_staging()
        self.last_refused = False
        self.expansions = {}
        self.slot_select = 0
        self.volumes = [Volume() for _ in range(formats.VOLUMES)]
        self.volume_select = 0
        for context in self.contexts:
            context.volume = 0
            context.end = 0
            self.restore_record(context, [sweep for sweep in hit if sweep.context == context.number], power)
            context.current = context.record_current
        self.refuse_restored(at_reset=True)

        # A certain record restores its volume's watermark, context 0's first.
        self.restored_marks = {}
        for context in reversed(self.contexts):
            if any(state & SWEEP_REFUSED for state in context.states):
                continue
            for volume in context.volumes:
                certain = 0 not in context.states and context.volumes == {volume} and volume in context.marks
                self.restored_marks[volume] = context.marks[volume] if certain else (0, UNBOUNDED)
        self.counters = [Counter() for _ in range(formats.KEY_SLOTS)]
        self.gcm_slot = 0
        self.clear_counts()
        self.clear_waits()
        self.reset_host_waits()
        self.segment_encryptors = {slot: [(None, False)] for slot in self.segment_encryptors}

        # Commands in flight are gone with the core, so configuration may follow at once.
        self.segment_commands = 0

    def note_record_writes(self, count):
        """An A line right after the SWEEP_CONTROL write of a pass counts that pass's record writes,
        because the writes of a start or resume come first in the client queue."""
        previous = self.events[self.index - 1] if self.index else None
        active = self.active_passes()
        for sweep in active:
            # The writes of another running context's record may be among those counted.
            if sweep.start == self.index - 1 and isinstance(previous, RegWrite) and len(active) == 1:
                sweep.record_writes = max(sweep.record_writes, count)

    def restore_record(self, context, hit, power):
        """SWEEP_STATUS and SWEEP_FAILED_LBA of one context as its sweep record restores them."""
        if hit:
            # The reset may come before the record writes of the start or resume
            # land, or after the pass finished, halted or failed.
            last = hit[-1]
            writes = RESUME_RECORD_WRITES if last.resume else START_RECORD_WRITES
            states = {SWEEP_RUNNING, SWEEP_DONE}
            volumes = {last.volume}
            if last.record_writes < writes:
                states |= set(last.record_before)
                volumes |= set(last.record_volumes)
            if not last.resume and last.record_writes < writes:
                # A start clears the valid mark before its other words.
                states.add(0)
            if not last.resume and 0 < last.record_writes < writes:
                # The clear has landed and the new mark has not.
                states = {0}
            failed = set(last.failed_before) if states != {0} else set()
            if "halt" in last.events and states != {0}:
                states.add(SWEEP_HALTED)
            failures = self.possible_failures(last) if states != {0} else {}
            states |= set(failures.values())
            failed |= set(failures)
            context.record_states = states
            context.record_failed = failed
            context.marks = {last.volume: (last.low, last.high)} if states != {0} else {}
            context.record_volumes = volumes if states != {0} else set()

            # A resume after the reset continues the record's volume and end when the record is certain.
            certain = 0 not in states and volumes == {last.volume}
            context.record_current = (last.volume, last.high) if certain else None
        if power:
            # New random SRAM contents: the record is taken as not valid.
            context.record_states = {0}
            context.record_failed = {0}
            context.marks = {}
            context.record_volumes = set()
            context.record_current = None
        context.states = {SWEEP_HALTED if state == SWEEP_RUNNING else state for state in context.record_states}
        context.failed_lbas = set(context.record_failed) | ({0} if 0 in context.record_states else set())
        context.volumes = set(context.record_volumes)
        # A valid record restores SWEEP_VOLUME and SWEEP_END too.
        context.volume_known = context.end_known = context.record_states == {0}

    def refuse_restored(self, at_reset=False):
        """Two records restored on one volume. The records are restored in context order, so the
        later one is refused and enters failed with the refused bit. After a core reset the restore
        comes once the SRAM client is ready, so a STATUS clear in between may come before it."""
        first, second = self.contexts[0], self.contexts[-1]
        if first is second or not second.volumes & first.volumes:
            return
        if len(first.volumes | second.volumes) > 1 or 0 in first.states | second.states:
            raise Unpredictable("the sweep records restored after a core reset may or may not name one volume")
        volume = next(iter(second.volumes))
        marks = second.marks.get(volume)
        second.states = {SWEEP_HALTED | SWEEP_FAILED | SWEEP_REFUSED}
        second.failed_lbas = {marks[0] if marks and marks[0] == marks[1] else ANY_LBA}
        if at_reset:
            self.status_pending |= ST_SWEEP_HALTED
        else:
            self.status_set |= ST_SWEEP_HALTED
            self.status_maybe &= ~ST_SWEEP_HALTED

    def restore_preset(self, words):
        """Sweep records that the SRAM holds before the first reset ends, read back as after a core
        reset. A record preset must be whole, so its restore is exact."""
        for context in self.contexts:
            base = RECORD_BASE + RECORD_STRIDE * context.number
            record = [words.get(base + word) for word in range(4)]
            if record[0] is None or (record[0] >> 28) & 0xFF != RECORD_VALID:
                continue
            if None in record:
                raise ScenarioError("the preset record of context %d lacks a word" % context.number)
            state = (record[0] >> 8) & 0x3F
            volume = record[0] & 0x3F
            if state not in RECORD_STATES:
                raise ScenarioError("the preset record of context %d shows state %x" % (context.number, state))
            watermark, end, failed = record[1:]
            context.record_states = {state}
            context.record_failed = {failed}
            context.marks = {volume: (watermark, watermark)}
            context.record_volumes = {volume}
            context.states = {SWEEP_HALTED if state == SWEEP_RUNNING else state}
            context.failed_lbas = {failed}
            context.volumes = {volume}
            context.volume, context.end = volume, end
            context.volume_known = context.end_known = True
            context.record_current = (volume, end)
        taken = self.contexts[0].volumes
        for context in self.contexts:
            for volume in context.volumes:
                # A refused record leaves VOLUME_WATERMARK to the context before it.
                if context.number == 0 or volume not in taken:
                    self.volumes[volume].watermark = context.marks[volume]
        self.refuse_restored()

    def possible_failures(self, sweep):
        """LBAs at which a pass can fail, each with the SWEEP_STATUS that the failure leaves."""
        failures = {}
        exhausted = self.variant == "g" and sweep.new is not None and self.counter_exhausted(sweep.new)
        for lba in range(sweep.low, sweep.high):
            if self.frame_drops.get(lba, 0) >= 2:
                failures[lba] = SWEEP_HALTED | SWEEP_FAILED | SWEEP_TIMEOUT
                continue
            track = self.tracks.get((sweep.volume, lba))
            if track is None:
                continue
            kinds = {self.visit_kind(content, sweep, sweep.volume, lba)
                     for content in self.seen_contents(track, sweep.volume, lba)}
            if "fail" in kinds or ("cipher" in kinds and (exhausted or sweep.inject & INJECT_PARITY)):
                failures[lba] = SWEEP_HALTED | SWEEP_FAILED
        return failures

    def counter_exhausted(self, ref):
        counter = self.counters[ref.slot]
        return not counter.valid or counter.low >= counter.limit

    # ------------------------------------------------------------------------
    # Management counters
    # ------------------------------------------------------------------------
    def clear_counts(self):
        self.count_low = [0] * COUNTER_COUNT
        self.count_high = [0] * COUNTER_COUNT
        self.segment_low = [0] * COUNTER_COUNT
        self.segment_high = [0] * COUNTER_COUNT

        # Both links train again after a core reset.
        for index in (COUNT_HOST_CRC, COUNT_HOST_REPLAY, COUNT_MEDIA_CRC, COUNT_MEDIA_REPLAY,
                      COUNT_HOST_PROTOCOL, COUNT_MEDIA_PROTOCOL):
            self.segment_high[index] = UNBOUNDED
        self.segment_high[COUNT_HOST_LOSS] = 1
        self.segment_high[COUNT_MEDIA_LOSS] = 1

    def count(self, index, low, high=None):
        self.segment_low[index] += low
        self.segment_high[index] = min(UNBOUNDED, self.segment_high[index] + (low if high is None else high))

    def link_lost(self, link, certain):
        loss, crc, replay, protocol = ((COUNT_HOST_LOSS, COUNT_HOST_CRC, COUNT_HOST_REPLAY, COUNT_HOST_PROTOCOL)
                                       if link == "host" else
                                       (COUNT_MEDIA_LOSS, COUNT_MEDIA_CRC, COUNT_MEDIA_REPLAY, COUNT_MEDIA_PROTOCOL))
        self.count(loss, 1 if certain else 0, 1)
        for index in (crc, replay, protocol):
            self.segment_high[index] = UNBOUNDED

    def settle_counts(self):
        for index in range(COUNTER_COUNT):
            self.count_low[index] += self.segment_low[index]
            self.count_high[index] = min(UNBOUNDED, self.count_high[index] + self.segment_high[index])
        self.segment_low = [0] * COUNTER_COUNT
        self.segment_high = [0] * COUNTER_COUNT

    def read_count(self, index):
        low = self.count_low[index]
        high = min(UNBOUNDED, self.count_high[index] + self.segment_high[index])
        self.register_choices = CountRange(low, high)
        return low, (FULL if low == high else 0)

    # ------------------------------------------------------------------------
    # Key store
    # ------------------------------------------------------------------------
    def clear_staging(self):
        self.staging_words = [0] * 16
        self.staging_mask = 0
        self.staging_generation = 0
        self.generation_written = False

    def settle(self):
        for slot, start in list(self.expansions.items()):
            if self.elapsed >= start + EXPAND_NS:
                del self.expansions[slot]

    def slot_bound(self, slot):
        for volume in self.volumes:
            for register in (volume.old_key, volume.new_key):
                if register >> 31 and register & 0x7F == slot:
                    return True
        return False

    def key_command(self, data):
        operation = data >> 28
        slot = data & 0x7F
        long_key = (data >> 8) & 1
        if operation == 2:
            self.clear_staging()
            self.last_refused = False
            return
        if operation != 1:
            raise ScenarioError("KEY_COMMAND op %d is not defined" % operation)
        self.config_change("KEY_COMMAND")
        needed = 0xFFFF if long_key else 0x00FF
        if (self.staging_mask & needed) != needed or not self.generation_written:
            self.last_refused = True
            self.status_set |= ST_REFUSED_MASK
            self.status_maybe &= ~ST_REFUSED_MASK
            return
        if self.slot_bound(slot):
            self.last_refused = True
            self.status_set |= ST_REFUSED_BOUND
            self.status_maybe &= ~ST_REFUSED_BOUND
            return
        if self.variant == "x" and not long_key:
            raise ScenarioError("variant X keys are 512-bit (KEY_COMMAND bit 8)")
        if self.variant == "g" and long_key:
            raise ScenarioError("variant G keys are 256-bit (KEY_COMMAND bit 8 clear)")
        words = self.staging_words[:16 if long_key else 8]
        key = formats.words_to_bytes(words)
        if self.variant == "x" and key[:32] == key[32:]:
            raise ScenarioError("XTS key halves K1 and K2 must differ")
        entry = self.slots[slot]
        entry.loaded = True
        entry.generation = self.staging_generation
        entry.key = key
        self.expansions[slot] = self.elapsed
        self.clear_staging()
        self.last_refused = False

    def key_ref(self, register):
        if not register >> 31:
            return None
        slot = register & 0x7F
        self.settle()
        if slot in self.expansions:
            raise Unpredictable("key slot %d is used before its expansion can have finished" % slot)
        entry = self.slots[slot]
        if not entry.loaded:
            return None
        return KeyRef(slot, entry.generation, entry.key)

    def volume_keys(self, volume):
        entry = self.volumes[volume]
        return self.key_ref(entry.old_key), self.key_ref(entry.new_key)

    def config_change(self, name):
        if self.segment_commands:
            raise Unpredictable("%s written while host commands may be in flight; put D before it" % name)

    # ------------------------------------------------------------------------
    # Register writes
    # ------------------------------------------------------------------------
    def write_register(self, address, data):
        register = sweep_register(address)
        if register:
            self.write_sweep_register(self.contexts[register[0]], register[1], data)
        elif address in MEDIA_LIMITS:
            self.wait_limits[address] = data & 0xFFFF
        elif address == REG_STATUS:
            cleared = data & STATUS_BITS
            self.status_set &= ~cleared
            self.status_maybe = (self.status_maybe & ~cleared) | (self.status_pending & cleared)
            self.status_pending &= ~cleared
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & STATUS_BITS
        elif address == REG_HOST_WRITE_LIMIT:
            self.write_limit_us = data & 0xFFFF
        elif address == REG_HOST_READ_LIMIT:
            self.read_limit_us = data & 0xFFFF
        elif address == REG_KEY_COMMAND:
            self.key_command(data)
        elif address == REG_KEY_GENERATION:
            self.staging_generation = data & 0xFFFF
            self.generation_written = True
        elif address == REG_DEBUG_INJECT:
            self.write_inject(data & 7)
        elif address == REG_KEY_SLOT_INFO:
            self.slot_select = data & 0x7F
        elif REG_KEY_WORD <= address < REG_KEY_WORD + 64 and address % 4 == 0:
            word = (address - REG_KEY_WORD) // 4
            self.staging_words[word] = data
            self.staging_mask |= 1 << word
        elif address == REG_VOLUME_SELECT:
            self.volume_select = data & 0x3F
        elif address in (REG_VOLUME_OLD_KEY, REG_VOLUME_NEW_KEY, REG_VOLUME_SIZE):
            self.config_change("volume register %03x" % address)
            volume = self.volumes[self.volume_select]
            if address == REG_VOLUME_OLD_KEY:
                volume.old_key = data & 0x8000007F
            elif address == REG_VOLUME_NEW_KEY:
                volume.new_key = data & 0x8000007F
            else:
                volume.size = data
        elif address == REG_VOLUME_WATERMARK:
            self.config_change("VOLUME_WATERMARK")
            if any(sweep.volume == self.volume_select for sweep in self.active_passes()):
                raise Unpredictable("VOLUME_WATERMARK written while its sweep may be running")
            self.volumes[self.volume_select].watermark = (data, data)
            self.restored_marks.pop(self.volume_select, None)
        elif self.variant == "g" and REG_CIPHER_WINDOW <= address < REG_CIPHER_WINDOW + 0x100:
            self.write_counter_window(address, data)

    def write_sweep_register(self, context, address, data):
        if address == REG_SWEEP_VOLUME:
            context.volume = data & 0x3F
            context.volume_known = True
        elif address == REG_SWEEP_END:
            context.end = data
            context.end_known = True
        elif address == REG_SWEEP_CONTROL:
            self.sweep_control(context, data)

    def write_inject(self, bits):
        if bits and (self.segment_commands or self.active_passes()):
            raise Unpredictable("DEBUG_INJECT armed while other traffic may take the injected error; "
                                "put D before it")
        if self.inject and self.inject_consumer is None and not bits:
            self.inject = 0
            return
        if self.inject and self.inject_consumer is None:
            raise Unpredictable("DEBUG_INJECT armed twice before use")
        self.inject = bits
        self.inject_consumer = None
        self.inject_known = True

    def take_inject(self, consumer):
        if not self.inject:
            return 0
        if self.inject_consumer is not None:
            if consumer == "sweep" and self.inject_aimed:
                # The other context starts after an A line that follows the injected pass's start,
                # and check.py finds the sector that took the error from its aborted write.
                return 0
            raise Unpredictable("a second operation may take the injected error; put D before it")
        self.inject_consumer = consumer
        self.inject_known = False
        return self.inject

    def write_counter_window(self, address, data):
        counter = self.counters[self.gcm_slot]
        if address == REG_GCM_SLOT:
            self.gcm_slot = data & 0x7F
        elif address == REG_GCM_COUNTER_HIGH:
            counter.staged_high = data
        elif address == REG_GCM_COUNTER_LOW:
            self.config_change("GCM_COUNTER_LOW")
            value = (counter.staged_high << 32) | data
            for epoch in self.epochs.get(self.gcm_slot, []):
                if epoch.counter is counter and epoch.low is None:
                    epoch.low, epoch.high = counter.low, counter.high
            counter.valid = True
            counter.low = counter.high = counter.floor = value
            self.epochs.setdefault(self.gcm_slot, []).append(Epoch(self.gcm_slot, value, counter))
            self.counter_floor[self.gcm_slot] = min(self.counter_floor.get(self.gcm_slot, value), value)
        elif address == REG_GCM_LIMIT_HIGH:
            counter.staged_limit_high = data
        elif address == REG_GCM_LIMIT_LOW:
            self.config_change("GCM_LIMIT_LOW")
            counter.limit = (counter.staged_limit_high << 32) | data
            self.limit_ceiling[self.gcm_slot] = max(self.limit_ceiling.get(self.gcm_slot, 0), counter.limit)

    # ------------------------------------------------------------------------
    # Register reads: (value, mask of bits the model can vouch for)
    # ------------------------------------------------------------------------
    def read_register(self, address):
        self.settle()
        self.register_choices = None
        if address == REG_ID:
            return (ID_X if self.variant == "x" else ID_G), FULL
        if address == REG_STATUS:
            unknown = self.status_maybe | self.status_pending
            return self.status_set, FULL & ~unknown
        if address == REG_LINK_STATE:
            return 0xF, (FULL if self.link_state_known else ~0xF)
        if address == REG_IRQ_ENABLE:
            return self.irq_enable, FULL
        if address == REG_HOST_WRITE_LIMIT:
            return self.write_limit_us, FULL
        if address == REG_HOST_READ_LIMIT:
            return self.read_limit_us, FULL
        if address == REG_HOST_TIMEOUTS:
            return self.read_timeouts()
        if address == REG_KEY_MASK:
            return self.staging_mask | (self.generation_written << 16), FULL
        if address == REG_KEY_STATUS:
            busy_known = 0 if self.expansions else 1
            return self.last_refused << 1, FULL & ~(0 if busy_known else 1)
        if address == REG_DEBUG_INJECT:
            # write-only: the pending injection is not visible
            return 0, FULL
        if address == REG_KEY_SLOT_INFO:
            entry = self.slots[self.slot_select]
            if self.slot_select in self.expansions:
                return 0, ~0x1FFFF
            return entry.generation | (entry.loaded << 16), FULL
        if REG_KEY_WORD <= address < REG_KEY_WORD + 64 or address in (REG_KEY_COMMAND, REG_KEY_GENERATION):
            return 0, FULL
        if address == REG_VOLUME_SELECT:
            return self.volume_select, FULL
        volume = self.volumes[self.volume_select]
        if address == REG_VOLUME_OLD_KEY:
            return volume.old_key, FULL
        if address == REG_VOLUME_NEW_KEY:
            return volume.new_key, FULL
        if address == REG_VOLUME_SIZE:
            return volume.size, FULL
        if address == REG_VOLUME_WATERMARK and self.volume_select in self.restored_marks:
            low, high = self.restored_marks[self.volume_select]
            return low, (FULL if low == high else 0)
        if address == REG_VOLUME_WATERMARK:
            low, high = volume.watermark
            if low != high or any(sweep.volume == self.volume_select for sweep in self.active_passes()):
                return low, 0
            return low, FULL
        if address in MEDIA_LIMITS:
            return self.wait_limits[address], FULL
        if address in (REG_MEDIA_TIMEOUTS, REG_SWEEP_TIMEOUTS):
            return self.read_wait_counts(address)
        register = sweep_register(address)
        if register:
            return self.read_sweep_register(self.contexts[register[0]], register[1])
        if REG_COUNTERS <= address < REG_COUNTERS + 4 * COUNTER_COUNT:
            return self.read_count((address - REG_COUNTERS) // 4)
        if address == REG_COUNTER_HIGH:
            # No run reaches 2^32 events.
            return 0, FULL
        if REG_CIPHER_WINDOW <= address < REG_CIPHER_WINDOW + 0x100:
            if self.variant == "x":
                return 0, FULL
            return self.read_counter_window(address)
        return 0, FULL

    def read_sweep_register(self, context, address):
        if address == REG_SWEEP_VOLUME:
            return context.volume, (FULL if context.volume_known else 0)
        if address == REG_SWEEP_END:
            return context.end, (FULL if context.end_known else 0)
        if address == REG_SWEEP_CONTROL:
            return 0, FULL
        if address == REG_SWEEP_STATUS:
            if self.active_passes(context):
                return 0, ~(0xF | SWEEP_TIMEOUT)
            value, known, self.register_choices = choose(context.states, 0x3F)
            return value, known
        if self.active_passes(context) or ANY_LBA in context.failed_lbas:
            return 0, 0
        value, known, self.register_choices = choose(context.failed_lbas, FULL)
        return value, known

    def counter_bounds(self, slot):
        """The live counter of a valid slot lies between the value that it had when the last write
        ended or it was loaded, and the highest value that its writes or its limit allow."""
        counter = self.counters[slot]
        return counter.floor, max(counter.floor, counter.high, self.limit_ceiling.get(slot, 0))

    def read_counter_window(self, address):
        counter = self.counters[self.gcm_slot]
        quiet = not self.segment_commands and not self.active_passes()
        exact = quiet and counter.low == counter.high
        if address == REG_GCM_SLOT:
            return self.gcm_slot, FULL
        if address in (REG_GCM_COUNTER_HIGH, REG_GCM_COUNTER_LOW) and not counter.valid:
            return 0, FULL
        if address in (REG_GCM_COUNTER_HIGH, REG_GCM_COUNTER_LOW) and not exact:
            # Traffic moves the counter, so the read is held to the counter's bounds. A low word
            # is checked only while the bounds share their high word.
            low, high = self.counter_bounds(self.gcm_slot)
            if address == REG_GCM_COUNTER_HIGH:
                self.register_choices = CountRange(low >> 32, high >> 32)
                return counter.low >> 32, 0
            if low >> 32 == high >> 32:
                self.register_choices = CountRange(low & FULL, high & FULL)
            return counter.low & FULL, 0
        if address == REG_GCM_COUNTER_HIGH:
            return counter.low >> 32, FULL
        if address == REG_GCM_COUNTER_LOW:
            return counter.low & FULL, FULL
        if address == REG_GCM_LIMIT_HIGH:
            return counter.limit >> 32, FULL
        if address == REG_GCM_LIMIT_LOW:
            return counter.limit & FULL, FULL
        if address == REG_GCM_SLOT_STATUS:
            return int(counter.valid), FULL
        return 0, FULL

    # ------------------------------------------------------------------------
    # Sweep control
    # ------------------------------------------------------------------------
    def sweep_control(self, context, data):
        if data & (SWEEP_START | SWEEP_RESUME):
            resume = bool(data & SWEEP_RESUME)
            active = self.active_passes(context)
            # A pass halted in this segment and seen stopped by an S line is resumed at once. Had it
            # finished before the halt landed, the resume is ignored and the sectors are the same.
            stopped = resume and active and all("halt" in sweep.events and sweep.stopped for sweep in active)
            if active and not stopped:
                raise Unpredictable("sweep started again before D or S settled the last pass")
            if resume and not stopped and not any(state & SWEEP_HALTED for state in context.states):
                # Resume acts only on a halted context.
                return
            if resume and not stopped and any(not state & (SWEEP_HALTED | SWEEP_DONE) for state in context.states):
                raise Unpredictable("resume over a context that may be idle or halted")
            if resume and not stopped and any(not state & SWEEP_HALTED and state != SWEEP_DONE
                                              for state in context.states):
                # A done context ignores the resume and keeps its refused and failed bits.
                raise Unpredictable("resume over a context that may be halted or done after a refusal")
            volume, end = context.volume, context.end
            if resume and context.current is not None:
                volume, end = context.current
            # Only the valid bits of the key registers are checked. A named slot that is not loaded
            # passes, and each sector that needs it fails at its key check or encrypt issue.
            entry = self.volumes[volume]
            named = entry.old_key >> 31 and entry.new_key >> 31
            taken = self.volume_taken(context, volume)
            if not named or end > entry.size or taken:
                self.refuse_sweep(context, volume, resume, taken)
                return
            old, new = self.volume_keys(volume)
            context.current = (volume, end)
            context.volumes = {volume}
            low = self.volumes[volume].watermark[0]
            inject = self.take_inject("sweep")
            sweep = SweepPass(volume, low, max(low, end), old, new, inject, start=self.index, resume=resume,
                              record_before=frozenset(context.record_states),
                              failed_before=frozenset(context.record_failed),
                              watermark=self.resume_mark(context, volume, resume),
                              counter=self.counters[new.slot] if new else None, context=context.number,
                              record_volumes=frozenset(context.record_volumes))
            sweep.old_sectors = frozenset(lba for lba in range(sweep.low, sweep.high)
                                          if old and self.under_key(volume, lba, old))
            self.passes.append(sweep)
            self.sweep_history.append(sweep)
        elif data & SWEEP_HALT:
            for sweep in self.active_passes(context):
                sweep.events.append("halt")

    def volume_taken(self, context, volume):
        """True when another context is live (not idle) on the volume."""
        for other in self.contexts:
            if other is context:
                continue
            running = self.active_passes(other)
            if running:
                if any(sweep.volume == volume for sweep in running):
                    return True
                continue
            live = [bool(state & (SWEEP_RUNNING | SWEEP_HALTED | SWEEP_DONE)) for state in other.states]
            if not any(live) or volume not in other.volumes:
                continue
            if all(live) and other.volumes == {volume}:
                return True
            raise Unpredictable("context %d may or may not be live on volume %d" % (other.number, volume))
        return False

    def resume_mark(self, context, volume, resume):
        """Bounds of the LBA a pass starts from. A resume starts from the sweep's own watermark,
        where the last pass left it or where the record put it, whatever VOLUME_WATERMARK holds."""
        low, high = self.volumes[volume].watermark
        if resume and volume in context.marks:
            mark_low, mark_high = context.marks[volume]
            return min(low, mark_low), max(high, mark_high)
        return low, high

    def refuse_sweep(self, context, volume, resume, taken=False):
        """A refused start or resume sets the refused and failed bits, SWEEP_FAILED_LBA and STATUS[8].
        The context, the record and SWEEP_STATUS bits 5 and 2:0 stay as they were."""
        low, high = self.resume_mark(context, volume, resume)

        # VOLUME_WATERMARK of a volume that the other context holds is not this context's.
        if resume and taken and volume in context.marks:
            low, high = context.marks[volume]
        mark = low if low == high else ANY_LBA

        # The watermark of a volume that another context sweeps is moving.
        if not resume and any(sweep.volume == volume for sweep in self.active_passes()):
            mark = ANY_LBA

        # A resume over a context that may not be halted is ignored there.
        acting = {state for state in context.states if not resume or state & SWEEP_HALTED}
        ignored = context.states - acting
        context.states = ignored | {state | SWEEP_REFUSED | SWEEP_FAILED for state in acting}
        if ignored:
            context.failed_lbas = set(context.failed_lbas) | {mark}
            self.status_maybe |= ST_SWEEP_HALTED
        else:
            context.failed_lbas = {mark}
            self.status_set |= ST_SWEEP_HALTED
            self.status_maybe &= ~ST_SWEEP_HALTED

    def under_key(self, volume, lba, ref):
        track = self.tracks.get((volume, lba))
        if track is None:
            return False
        return any(content_key(branch.content) == (ref.slot, ref.generation) for branch in track.current)

    # ------------------------------------------------------------------------
    # Host commands
    # ------------------------------------------------------------------------
    def track(self, volume, lba):
        key = (volume, lba)
        if key not in self.tracks:
            self.tracks[key] = Track(NEVER_WRITTEN)
        return self.tracks[key]

    def write_rule(self, volume, lba):
        low, high = self.volumes[volume].watermark
        if lba < low:
            return "new"
        if lba >= high:
            info = self.segment_info[self.segment_of[self.index]]
            return "sweep" if volume in info["sweeps"] else "old"
        return "both"

    def command(self, command):
        self.segment_commands += 1
        exposure = self._exposure()
        prediction = self.predict(command, exposure)
        if not prediction.invalid and not self.inject and self.held_at_media_loss(command):
            lost = {LINK_LOST} if command.write else {(LINK_LOST, None)}
            prediction.options = [lost] * command.count
        if not prediction.invalid:
            self.meet_restart(command, prediction)
        if command.write:
            # Each malformed frame of the grant is discarded and counted, and changes nothing else.
            frames = len(self.bad_frames.pop(command.tag, [])) if not prediction.invalid else 0
            certain = not exposure and not self.restart_exposure()
            self.count(COUNT_HOST_PROTOCOL, frames if certain else 0, frames)
        if not prediction.invalid and command.write:
            self.host_write_waits(command, prediction)
        elif command.write:
            self.write_stalls.pop(command.tag, None)
        else:
            self.host_read_waits(command, prediction)
        self.sent[self.index] = (self.time_floor, prediction)
        observation = self.observer.command(self, command, prediction)
        self.apply(command, prediction, observation)

    def held_at_media_loss(self, command):
        """True when the command is certainly in the table, behind an older command's media access,
        when the media link goes down later in its segment."""
        loss = None
        for index in range(self.index + 1, len(self.events)):
            event = self.events[index]
            if isinstance(event, Drain):
                return False
            if disruption_kind(event):
                loss = index
                break
        if loss is None or disruption_kind(self.events[loss]) != "media":
            return False
        if self.segment_disrupted or not (self.segment == 0 or self.link_state_known):
            return False
        if self.active_passes():
            return False

        first = self.index
        while first > 0 and self.segment_of[first - 1] == self.segment_of[self.index]:
            first -= 1
        tags = [event.tag for event in self.events[first:self.index + 1] if isinstance(event, Command)]
        if len(set(tags)) != len(tags):
            return False

        low, _ = self.gap_to(self.index, loss, self.time_floor)
        if low is None or low < ARRIVAL_NS:
            return False

        # An older command that this one is ordered after, whose bridge latency outlasts the loss
        for index in range(first, self.index):
            event = self.events[index]
            if not isinstance(event, Command) or not self.ordered(event, command):
                continue
            floor, older = self.sent[index]
            if older.invalid or not all(self.sector_ok(event, options) for options in older.options):
                continue
            delay = self.latency_before(first, index)
            _, high = self.gap_to(index, loss, floor)
            if delay is not None and high is not None and high + DETECT_NS < delay:
                return True
        return False

    def gap_to(self, start, loss, floor):
        """Bounds of the time from line start to line loss, or (None, None) when the lines between
        do not fix it. floor is a lower bound of the time of line start."""
        low = high = 0
        for event in self.events[start + 1:loss]:
            if isinstance(event, Reset) and event.domain == "qspi":
                low += event.duration
                high += event.duration
            elif isinstance(event, Wait):
                high = max(high, event.time - floor)
            elif not isinstance(event, (Command, Latency)):
                return None, None
        return low, high

    def latency_before(self, first, index):
        """Bridge latency that the command at index certainly takes on one of its sectors. The
        bridge gives an access the first unused G line of its LBA, so each LBA counts with the
        shortest G line before the command, and only when one of them is certainly unused."""
        older = self.events[index]
        if any(isinstance(event, RegWrite) and (sweep_register(event.address) or (0, 0))[1] == REG_SWEEP_CONTROL
               for event in self.events[first:index]):
            return None
        best = None
        for lba in range(older.lba, older.lba + older.count):
            delays = [event.delay for event in self.events[:index]
                      if isinstance(event, Latency) and event.lba == lba]
            fresh = False
            for position in range(first, index):
                event = self.events[position]
                if isinstance(event, Latency) and event.lba == lba:
                    fresh = True
                elif isinstance(event, Command) and event.lba <= lba < event.lba + event.count:
                    fresh = False
            if fresh:
                best = max(best or 0, min(delays))
        return best

    # ------------------------------------------------------------------------
    # Held bridge answers and session restarts
    # ------------------------------------------------------------------------
    def clear_waits(self):
        self.wait_limits = dict(MEDIA_LIMITS)
        self.wait_counts = {name: [0, 0] for name in ("read", "write", "sweep_read", "sweep_restart")}
        self.wait_pending = {name: [0, 0] for name in self.wait_counts}

    def count_wait(self, name, low, high=None):
        self.wait_pending[name][0] += low
        self.wait_pending[name][1] += low if high is None else high

    def settle_waits(self):
        for name, (low, high) in self.wait_pending.items():
            self.wait_counts[name][0] += low
            self.wait_counts[name][1] += high
            self.wait_pending[name] = [0, 0]

    def read_wait_counts(self, address):
        names = ("read", "write") if address == REG_MEDIA_TIMEOUTS else ("sweep_read", "sweep_restart")
        value = known = 0
        for shift, name in zip((0, 16), names):
            low, high = self.wait_counts[name]
            high += self.wait_pending[name][1]
            value |= (low & 0xFFFF) << shift
            if low == high:
                known |= 0xFFFF << shift
        return value, known

    def bridge_hold(self, event):
        outcome, limit = self.hold_outcomes[self.index]
        self.segment_holds.append((self.index, event, outcome, limit))

    def restart_exposure(self):
        """A session restart reaches every command of its segment as a media link loss would."""
        return {"media"} if self.segment_info[self.segment_of[self.index]].get("restarts") else set()

    def note_restart(self, low, high=None):
        # The link stays up, so whether STATUS[7] and counter 9 take a restart is left open.
        high = low if high is None else high
        self.restart_bounds[0] += low
        self.restart_bounds[1] += high
        self.status_maybe |= ST_MEDIA_LINK_LOST
        self.count(COUNT_MEDIA_LOSS, 0, high)

    def restart_count(self, event):
        """An RC line must name the restarts since the last one, which the model must know exactly."""
        if self.core_resets:
            raise ScenarioError("%s: the counters of an RC line restart at a core reset" % describe(event))
        low = self.restart_bounds[0] - self.restart_mark[0]
        high = self.restart_bounds[1] - self.restart_mark[1]
        if low != event.restarts or high != event.restarts:
            raise ScenarioError("%s: the model expects %s media session restarts since the last RC line"
                                % (describe(event), "%d" % low if low == high else "%d to %d" % (low, high)))
        self.restart_mark = list(self.restart_bounds)

    def host_shares_restart(self, command, limit):
        """Indexes of the held sweep READ_READYs whose restart the held READ_READY of this host read
        shares. The read is the only command of a segment with one pass, and follows the pass's start
        by A lines of lock inserts, B and G lines alone, so both requests wait at once. Which of the two waits is
        found past its limit first is a race of a few cycles, so the restart is counted in either
        field."""
        info = self.segment_info[self.segment]
        if command.write or len(self.passes) != 1 or len(info["tags"]) != 1 or limit < SHARED_LIMIT_NS:
            return set()
        sweep = self.passes[0]
        lead = 0
        for event in self.events[sweep.start + 1:self.index]:
            if isinstance(event, Await) and event.event == "insert":
                lead += event.delay
            elif not isinstance(event, (BridgeHold, Latency)):
                return set()
        if not lead:
            return set()
        first = sweep.low - sweep.low % formats.STRIPE_SECTORS
        shared = set()
        for index, event, outcome, sweep_limit in self.segment_holds:
            stripe = event.lba - event.lba % formats.STRIPE_SECTORS
            if (event.answer == "sweep_ready" and outcome == "restart" and sweep_limit >= SHARED_LIMIT_NS
                    and lead + HOST_REQUEST_NS < sweep_limit and sweep.low <= event.lba < sweep.high
                    and stripe in (first, first + formats.STRIPE_SECTORS)):
                shared.add(index)
        return shared

    def arrives_before(self, line, limit):
        """True when the command of this line reaches the table less than limit ns after line."""
        high = 0
        floor = self.floors[line]
        for event in self.events[line + 1:self.index]:
            if isinstance(event, Wait):
                high = max(high, event.time - floor)
            elif not isinstance(event, (Command, Latency, BridgeHold)):
                return False
        return high + ARRIVAL_NS < limit

    def meet_restart(self, command, prediction):
        """The command that a held READ_READY or WRITE_ACK restarts the session for, and the
        commands certainly held behind it, or behind the stripe of a held sweep write, complete
        LINK_LOST. A held write's sectors are all stored, the held one just before SESSION_READY."""
        lost = {LINK_LOST} if command.write else {(LINK_LOST, None)}
        hold = self.hold_commands.get(self.index)
        if hold is not None and self.hold_outcomes[hold][0] == "restart":
            limit = self.hold_outcomes[hold][1]
            if command.write and limit < WRITE_FRAMES_NS:
                raise Unpredictable("%s: a limit below %d us may restart the session before the write's "
                                    "other frames are sent" % (describe(command), WRITE_FRAMES_NS // 1000))
            prediction.options = [lost] * command.count
            prediction.may_lose_link = True
            if command.write:
                prediction.stored_late = frozenset(range(command.count))
            self.segment_triggers.append((self.index, limit))
            shared = self.host_shares_restart(command, limit)
            if shared:
                self.host_shared |= shared
                self.count_wait("read", 0, 1)
                self.count_wait("sweep_restart", 0, 1)
            else:
                self.count_wait("write" if command.write else "read", 1)
            self.note_restart(1)
            return
        for trigger, limit in self.segment_triggers:
            if self.ordered(self.events[trigger], command) and self.arrives_before(trigger, limit):
                prediction.options = [lost] * command.count
                prediction.never_issued = True
                return
        for line, limit in self.sweep_write_locks(command):
            if self.arrives_before(line, limit):
                prediction.options = [lost] * command.count
                prediction.never_issued = True
                return

    def sweep_write_locks(self, command):
        """(A insert line, limit) for each held sweep write of the segment whose stripe is the first
        of its pass and overlaps the command. The A line counts the pass's first lock insert, that
        of the stripe, and the stripe stays locked until after the restart."""
        found = []
        for _, event, outcome, limit in self.segment_holds:
            if event.answer != "sweep_ack" or outcome != "restart":
                continue
            for sweep in self.active_passes():
                stripe = event.lba - event.lba % formats.STRIPE_SECTORS
                if (sweep.volume != command.volume or not sweep.low <= event.lba < sweep.high
                        or stripe > sweep.low or command.lba >= stripe + formats.STRIPE_SECTORS
                        or command.lba + command.count <= stripe):
                    continue
                for line in range(sweep.start + 1, self.index):
                    other = self.events[line]
                    if isinstance(other, Command):
                        break
                    if isinstance(other, Await) and other.event == "insert":
                        found.append((line, limit))
                        break
        return found

    def shared_restarts(self):
        """Indexes of the held sweep READ_READYs whose restart is that of an earlier hold. A pass that
        starts alone in a segment without host commands sends the READ_REQs of its first two stripes
        within a few microseconds, so with a limit of 20 us or more holds on both meet one restart,
        which is counted once."""
        passes = self.passes
        info = self.segment_info[self.segment]
        if len(passes) != 1 or info["tags"]:
            return set()
        sweep = passes[0]
        first = sweep.low - sweep.low % formats.STRIPE_SECTORS
        stripes = set()
        shared = set()
        for index, event, outcome, limit in self.segment_holds:
            stripe = event.lba - event.lba % formats.STRIPE_SECTORS
            if (event.answer != "sweep_ready" or outcome != "restart" or limit < SHARED_RESTART_NS
                    or not sweep.low <= event.lba < sweep.high
                    or stripe not in (first, first + formats.STRIPE_SECTORS) or stripe in stripes):
                continue
            if stripes:
                shared.add(index)
            stripes.add(stripe)
        return shared

    def settle_holds(self):
        """Held sweep answers act on the one pass of the segment that covers their LBA."""
        shared = self.shared_restarts()
        for index, event, outcome, limit in self.segment_holds:
            if event.answer in ("ready", "ack"):
                # A restart for a host command stops every pass of the segment too.
                if outcome == "restart":
                    for sweep in self.passes:
                        sweep.events.append("media")
                continue
            passes = [sweep for sweep in self.passes if sweep.low <= event.lba < sweep.high]
            if len(passes) != 1:
                raise ScenarioError("%s: no single sweep pass of the segment meets the held answer" % describe(event))
            sweep = passes[0]
            if event.answer in ("sweep_ack", "abort_ok"):
                track = self.tracks.get((sweep.volume, event.lba))
                kinds = {self.visit_kind(content, sweep, sweep.volume, event.lba)
                         for content in self.seen_contents(track, sweep.volume, event.lba)} if track else set()
                if kinds != {"cipher"}:
                    raise ScenarioError("%s: the sweep may not write that sector" % describe(event))
            if outcome == "restart" and index not in shared and index not in self.host_shared:
                sweep.events.append("media")
                self.count_wait("sweep_restart", 1)
                self.note_restart(1)
            elif outcome == "timeout":
                # The frame arrives after its read timed out and is dropped and counted.
                self.frame_drops[event.lba] = self.frame_drops.get(event.lba, 0) + 1
                self.count_wait("sweep_read", 1)
                self.count(COUNT_MEDIA_PROTOCOL, 1)
            elif outcome == "status":
                # A WRITE_ACK of status 0 for an aborted frame is a protocol error. Whether the
                # sector then still waits for its WRITE_ACK, and the session restarts at the limit,
                # is left open.
                self.count(COUNT_MEDIA_PROTOCOL, 1)
                if limit:
                    sweep.events.append("media")
                    self.count_wait("sweep_restart", 0, 1)
                    self.note_restart(0, 1)
        self.segment_holds = []
        self.segment_triggers = []
        self.host_shared = set()
        self.settle_waits()

    @staticmethod
    def sector_ok(command, options):
        if command.write:
            return options == {OK}
        return {status for status, _ in options} == {OK}

    @staticmethod
    def ordered(older, newer):
        return (older.volume == newer.volume and (older.write or newer.write)
                and older.lba < newer.lba + newer.count and newer.lba < older.lba + older.count)

    def predict(self, command, exposure):
        exposure = set(exposure) | self.restart_exposure()
        volume = command.volume
        invalid = (volume >= formats.VOLUMES or command.count > formats.MAX_COUNT
                   or command.tag > formats.MAX_TAG
                   or command.lba + command.count > self.volumes[volume].size)
        may_lose_link = bool(exposure)
        may_vanish = bool(exposure & {"core", "host"})
        if invalid:
            if self.inject and self.inject_consumer is None:
                raise Unpredictable("an INVALID command cannot take the pending DEBUG_INJECT")
            return Prediction(command, True, [], may_lose_link, may_vanish)

        inject = self.take_inject(command)
        old, new = self.volume_keys(volume)
        options = []
        for index in range(command.count):
            lba = command.lba + index
            if command.write:
                choices = self.possible_keys(self.write_rule(volume, lba), old, new)
                if all(ref is None for ref in choices):
                    statuses = {KEY_ERROR}
                elif any(ref is None for ref in choices):
                    raise Unpredictable("write to %x:%x may pick a key slot that is not valid" % (volume, lba))
                else:
                    statuses = {self.nonce_status(ref, command.count) for ref in choices}
                    if len(statuses) > 1:
                        raise Unpredictable("write to %x:%x may or may not exhaust its nonces" % (volume, lba))
                    if statuses == {NONCE_EXHAUSTED}:
                        self.note_exhausted(exposure)
                outcome = statuses
            else:
                track = self.track(volume, lba)
                outcome = {open_sector(self.variant, branch.content, old, new, volume, lba)[:2]
                           for branch in track.current}
            if index == 0 and inject:
                outcome = self.inject_outcome(command, inject, outcome, exposure)
            options.append(outcome)
        return Prediction(command, False, options, may_lose_link, may_vanish)

    def inject_outcome(self, command, inject, outcome, exposure=()):
        if inject & INJECT_SINGLE:
            self.status_pending |= ST_ECC_CORRECTED
            self.count(COUNT_ECC_CORRECTED, 0 if exposure else 1, 1)
        failure = None
        if inject & INJECT_PARITY:
            failure = KEY_ERROR
            self.status_pending |= ST_KEY_PARITY
        if inject & INJECT_DOUBLE:
            failure = failure or MEDIA_ERROR
            self.status_pending |= ST_ECC_UNCORRECTABLE
        if failure is None:
            return outcome
        if command.write:
            if outcome != {OK}:
                raise Unpredictable("the injected error meets a write that fails anyway")
            return {failure}
        if {status for status, _ in outcome} != {OK}:
            raise Unpredictable("the injected error meets a read sector that would not reach staging")
        return {(failure, None)}

    @staticmethod
    def rule_keys(rule, old, new):
        if rule == "new":
            return [new]
        if rule in ("old", "sweep"):
            return [old]
        return [old, new]

    @staticmethod
    def possible_keys(rule, old, new):
        if rule in ("sweep", "both"):
            return [old, new]
        return Engine.rule_keys(rule, old, new)

    def nonce_status(self, ref, count=1):
        if self.variant == "x":
            return OK
        counter = self.counters[ref.slot]
        if not counter.valid or counter.low >= counter.limit:
            return NONCE_EXHAUSTED

        # The sectors of one write reach the lane in the order of their data,
        # so which of them crosses the limit is not fixed.
        if counter.high + count > counter.limit:
            raise Unpredictable("slot %d may reach its nonce reservation" % ref.slot)
        return OK

    def note_exhausted(self, exposure):
        if exposure:
            self.status_maybe |= ST_NONCE_EXHAUSTED
        else:
            self.status_pending |= ST_NONCE_EXHAUSTED

    def apply(self, command, prediction, observation):
        if prediction.invalid:
            return
        volume = command.volume
        old, new = self.volume_keys(volume)
        exposed = prediction.may_lose_link or prediction.may_vanish
        good = True
        # A write that never reaches the lane uses no slot's counter.
        encrypts = command.write and self.variant == "g" and not prediction.never_issued
        if encrypts:
            before = self.note_encryptor(command, old, new)
        if not command.write:
            received = len(observation.data) if observation is not None else 0
            self.count(COUNT_READ_SENT, received, command.count if exposed or observation is None else received)
        for index in range(command.count):
            lba = command.lba + index
            track = self.track(volume, lba)
            options = prediction.options[index]
            if command.write:
                fate = write_fate(index, options, exposed, observation)
                if index in prediction.stored_late:
                    # Its WRITE_ACK comes under the old epoch, so the count may miss it.
                    fate = "stored"
                    self.count(COUNT_WRITE_STORED, 0, 1)
                else:
                    self.count(COUNT_WRITE_STORED, int(fate == "stored"), int(fate != "lost"))
                if index in prediction.no_data:
                    # The sector's data never came, so it never reaches the lane or the bridge.
                    good = False
                    continue
                if exposed or options != {OK}:
                    self.zero_nonce_sectors.add((volume, lba))
                if fate == "lost":
                    # A sector that fails after the lane took it still used a counter value.
                    if not prediction.never_issued and (options - {NONCE_EXHAUSTED, KEY_ERROR}
                                                        or self.inject_consumer is command):
                        self.count_nonce(WriteOp(None, old, new, self.write_rule(volume, lba), "maybe"), "maybe")
                    good = False
                    continue
                if fate == "maybe":
                    good = False
                op = WriteOp(command.plain(index), old, new, self.write_rule(volume, lba), fate)
                self.count_nonce(op, fate)
            else:
                op = ReadOp(old, new, read_expect(index, observation))
            track.ops.append(op)
            track.current = self.apply_op(track.current, op, volume, lba)
            if not track.current:
                raise ScenarioError("model lost every candidate of sector %x:%x" % (volume, lba))
        if observation is not None and (not observation.present or observation.status != OK):
            good = False
        if good and not exposed:
            self.segment_good_command = True
        if encrypts:
            for slot, (low, high) in before.items():
                counter = self.counters[slot]
                self.segment_encryptors[slot][-1] += (low, high, counter.low, counter.high)

    def note_encryptor(self, command, old, new):
        """Records the write as a user of each slot that its sectors may encrypt under, with the
        slot's counter bounds before it."""
        slots = set()
        single = True
        for index in range(command.count):
            refs = {ref.slot for ref in self.possible_keys(self.write_rule(command.volume, command.lba + index),
                                                            old, new) if ref is not None}
            single = single and len(refs) == 1
            slots |= refs
        before = {}
        for slot in slots:
            counter = self.counters[slot]
            before[slot] = (counter.low, counter.high)
            self.segment_encryptors.setdefault(slot, []).append((command, single and len(slots) == 1))
        return before

    def settle_command_nonces(self, sweeps):
        """A write that alone encrypted under its slot in the segment, with the counter exact before
        and after it, took exactly the values between."""
        for sweep in (sweep for sweep in sweeps if sweep.new):
            self.segment_encryptors.setdefault(sweep.new.slot, []).append((None, False))
        for slot, users in self.segment_encryptors.items():
            if len(users) != 1 or len(users[0]) != 6:
                continue
            command, single, low, high, after_low, after_high = users[0]
            if single and low == high and after_low == after_high and after_low > low:
                self.command_nonces.append(CommandNonces(slot, low, after_low, command))
        self.segment_encryptors = {}

    def count_nonce(self, op, fate):
        if self.variant != "g":
            return
        refs = {ref.slot: ref for ref in self.possible_keys(op.rule, op.old, op.new) if ref is not None}
        for slot in refs:
            counter = self.counters[slot]
            if fate == "stored" and len(refs) == 1:
                counter.low += 1
            counter.high += 1

    # ------------------------------------------------------------------------
    # Candidate replay
    # ------------------------------------------------------------------------
    def apply_op(self, branches, op, volume, lba):
        result = set()
        for branch in branches:
            result |= self.apply_op_branch(branch, op, volume, lba, False, "none")
        return result

    def apply_op_branch(self, branch, op, volume, lba, visited, mode):
        if isinstance(op, ReadOp):
            if op.expect is None:
                return {branch}
            status, plain, _ = open_sector(self.variant, branch.content, op.old, op.new, volume, lba)
            kind = op.expect[0]
            if kind == "plain" and (status, plain) == (OK, op.expect[1]):
                return {branch}
            if kind == "ok" and status == OK:
                return {branch}
            if kind == "status" and status == op.expect[1]:
                return {branch}
            return set()
        if op.rule == "sweep" and visited:
            keys = [op.new] if mode == "required" else [op.old, op.new]
        else:
            keys = self.rule_keys(op.rule, op.old, op.new)
        result = {Branch(seal(self.variant, op.plain, ref, volume, lba), branch.stored + 1) for ref in keys}
        if op.fate == "maybe":
            result.add(branch)
        return result

    def visit(self, content, sweep, volume, lba):
        """Sweep action on one sector: (content, rewritten)."""
        status, plain, which = open_sector(self.variant, content, sweep.old, sweep.new, volume, lba)
        if status == UNWRITTEN or (status == OK and which == "new"):
            return content, False
        if status == OK and which == "old" and sweep.new:
            return seal(self.variant, plain, sweep.new, volume, lba), True
        return content, False

    def visit_kind(self, content, sweep, volume, lba):
        status, _, which = open_sector(self.variant, content, sweep.old, sweep.new, volume, lba)
        if status == UNWRITTEN:
            return "skip"
        if status != OK or (which == "old" and not sweep.new):
            return "fail"
        return "cipher" if which == "old" else "skip"

    def replay(self, track, volume, lba, mode, sweep):
        states = {(branch, False) for branch in track.base}

        def visit_all(states):
            extra = set()
            for branch, visited in states:
                if not visited:
                    content, rewritten = self.visit(branch.content, sweep, volume, lba)
                    extra.add((Branch(content, branch.stored + rewritten), True))
            return extra

        visiting = mode in ("required", "optional")
        for op in track.ops:
            if visiting:
                states |= visit_all(states)
            next_states = set()
            for branch, visited in states:
                for result in self.apply_op_branch(branch, op, volume, lba, visited, mode):
                    next_states.add((result, visited))
            states = next_states
        if mode == "required":
            states = {state for state in states if state[1]} | visit_all(states)
        elif mode == "optional":
            states |= visit_all(states)
        branches = {branch for branch, _ in states}
        if not branches:
            raise ScenarioError("model lost every candidate of sector %x:%x" % (volume, lba))
        return branches

    def seen_contents(self, track, volume, lba):
        seen = set()
        states = set(track.base)
        seen |= {branch.content for branch in states}
        for op in track.ops:
            states = self.apply_op(states, op, volume, lba)
            seen |= {branch.content for branch in states}
        return seen

    # ------------------------------------------------------------------------
    # D: settle the segment
    # ------------------------------------------------------------------------
    def drain(self):
        modes = {}
        sweeps = {}
        self.settle_holds()
        self.check_context_passes()
        for context in self.contexts:
            passes = [sweep for sweep in self.passes if sweep.context == context.number]
            if passes:
                sweep, context_modes = self.settle_passes(context, passes)
                sweeps[sweep.volume] = sweep
                modes.update(context_modes)
        for (volume, lba), track in self.tracks.items():
            mode = modes.get((volume, lba), "none")
            if not track.ops and mode == "none":
                continue
            sweep = sweeps.get(volume)
            branches = self.replay(track, volume, lba, mode, sweep)
            if self.collapse:
                branches = {min(branches, key=branch_order)}
            if self.variant == "g" and sweep is not None and sweep.counter and mode != "none":
                self.count_sweep_nonces(track, branches, sweep)
            track.base = frozenset(branches)
            track.current = set(track.base)
            track.ops = []
        if self.variant == "g":
            for sweep in (sweep for sweep in sweeps.values() if sweep.counter):
                # Stripes redone after a media link loss encrypt their sectors again.
                losses = sum(1 for kind in sweep.events if kind == "media")
                sweep.counter.high += REDONE_PER_LOSS * losses

                # The sector that takes a double-bit error was encrypted before its frame was aborted.
                sweep.counter.high += 1 if sweep.inject & INJECT_DOUBLE else 0
            self.settle_command_nonces(list(sweeps.values()))

            # Every write has ended, so the live counter is at least its low bound from here on.
            for counter in self.counters:
                counter.floor = counter.low

        self.settle_counts()
        self.settle_timeouts()
        self.credit = None
        self.status_set |= self.status_pending
        self.status_maybe &= ~self.status_pending
        self.status_pending = 0
        if self.inject_consumer is not None:
            self.inject = 0
            self.inject_consumer = None
            self.inject_known = True
        self.inject_aimed = False
        if self.segment_disrupted:
            self.link_state_known = False
        elif self.segment_good_command:
            self.link_state_known = True

        self.passes = []
        self.segment += 1
        self.segment_commands = 0
        self.segment_good_command = False
        self.segment_disrupted = False
        self.observer.drain(self)

    def count_sweep_nonces(self, track, branches, sweep):
        counter = sweep.counter
        before = min(branch.stored for branch in track.base)
        rewritten = {branch.stored - before for branch in branches}
        counter.high += max(rewritten)

        # An earlier pass may or may not have rewritten the sector already, so
        # the sure rewrites are taken from the most writes it can have had.
        if "core" not in sweep.events:
            least = min(branch.stored for branch in branches) - max(branch.stored for branch in track.base)
            counter.low += max(0, least - sum(1 for op in track.ops if isinstance(op, WriteOp)))

    def check_context_passes(self):
        """The contexts of one segment sweep different volumes, and a dropped frame names an LBA of
        one context only, because the bridge drops frames by LBA."""
        ranges = {}
        for sweep in self.passes:
            ranges.setdefault(sweep.context, []).append(sweep)
        if len(ranges) < 2:
            return
        first, second = ranges.values()
        if {sweep.volume for sweep in first} & {sweep.volume for sweep in second}:
            raise Unpredictable("two sweep contexts on one volume in one segment")
        for lba in self.frame_drops:
            if all(any(sweep.low <= lba < sweep.high for sweep in group) for group in (first, second)):
                raise Unpredictable("the frame drop of LBA %x may hit either context" % lba)

    def settle_passes(self, context, sweeps):
        volumes = {sweep.volume for sweep in sweeps}
        if len(volumes) > 1:
            raise Unpredictable("two volumes swept in one segment")
        last = sweeps[-1]
        for sweep in sweeps[:-1]:
            if (sweep.old, sweep.new) != (last.old, last.new):
                raise Unpredictable("sweep keys changed inside one segment")

        # first failing sector and the sector that takes an injected error
        lbas = sorted(lba for (volume, lba) in self.tracks if volume == last.volume and last.low <= lba < last.high)
        failed = None
        target = None
        exhausted = self.sweep_exhaustion(last, lbas) if last.exhausted is None else last.exhausted
        dropped = {lba for lba, drops in self.frame_drops.items() if drops >= 2 and last.low <= lba < last.high}
        failure_state = {lba: SWEEP_HALTED | SWEEP_FAILED | (SWEEP_TIMEOUT if lba in dropped else 0)
                         for lba in set(lbas) | dropped}
        for lba in sorted(set(lbas) | dropped):
            if self.frame_drops.pop(lba, 0) >= 2:
                # Both reads of the sector timed out.
                kinds = {"fail"}
            else:
                track = self.tracks[(last.volume, lba)]
                kinds = {self.visit_kind(content, last, last.volume, lba)
                         for content in self.seen_contents(track, last.volume, lba)}
            if "fail" in kinds and kinds != {"fail"}:
                raise Unpredictable("sweep may or may not fail at %x" % lba)
            if exhausted and "cipher" in kinds:
                if kinds != {"cipher"}:
                    raise Unpredictable("the sweep sector that meets the exhausted counter (%x) is not fixed" % lba)
                failed = lba
                self.status_pending |= ST_NONCE_EXHAUSTED
                break
            if target is None and "cipher" in kinds:
                if last.inject and kinds != {"cipher"}:
                    raise Unpredictable("the sector that takes the injected error (%x) is not fixed" % lba)
                target = lba
                if last.inject & INJECT_PARITY:
                    failed = lba
                    break
            if kinds == {"fail"}:
                failed = lba
                break
        if last.inject:
            if target is None or (last.inject & INJECT_PARITY and failed != target):
                raise Unpredictable("no sweep sector takes the injected error")
            last.inject_target = target
            if last.inject & INJECT_DOUBLE:
                # The aborted frame of the sector may be cut before its metadata, and in G it may
                # already have taken a counter value of the new slot.
                self.zero_nonce_sectors.add((last.volume, target))
                if last.counter is not None:
                    last.counter.high += 1
            if last.inject & INJECT_SINGLE:
                self.status_pending |= ST_ECC_CORRECTED
                self.count(COUNT_ECC_CORRECTED, 0 if set(last.events) - {"host"} else 1, 1)
            if last.inject & INJECT_DOUBLE:
                self.status_pending |= ST_ECC_UNCORRECTABLE
            if last.inject & INJECT_PARITY:
                self.status_pending |= ST_KEY_PARITY
        if failed is not None and len(sweeps) > 1:
            raise Unpredictable("sweep failure in a segment with more than one pass")

        last.failed = failed
        if failed is not None or set(last.events) - {"host"}:
            self.zero_nonce_sectors.update((last.volume, lba) for lba in range(last.low, last.high))

        # visit modes
        # A link loss only pauses the sweep until the next session, and D waits
        # while it runs, so such a pass has still visited every sector by D.
        settled = not set(last.events) - {"host", "media"}
        modes = {}
        for sweep in sweeps[:-1]:
            for lba in range(sweep.low, sweep.high):
                modes[(sweep.volume, lba)] = "optional"
        stripe_limit = None
        if failed is not None:
            stripe_limit = min(last.high, ((failed // formats.STRIPE_SECTORS) + 2) * formats.STRIPE_SECTORS)
        for lba in range(last.low, last.high):
            if failed is None or lba < failed:
                mode = "required" if settled else "optional"
            elif lba == failed:
                mode = "failed"
            elif lba < stripe_limit:
                mode = "optional"
            else:
                mode = "none"
            previous = modes.get((last.volume, lba), "none")
            modes[(last.volume, lba)] = max(previous, mode, key=MODE_RANK.get)
        for key in list(modes):
            if modes[key] in ("none", "failed"):
                del modes[key]

        # registers after D
        volume = self.volumes[last.volume]
        core_reset = "core" in last.events
        losses = sum(1 for kind in last.events if kind in ("media", "core"))
        redone = REDONE_PER_LOSS * losses
        first = max(last.low, min(last.high, last.watermark[1]))
        if core_reset:
            # The record restore at the core reset set the registers.
            pass
        elif settled and failed is None:
            context.states = {SWEEP_DONE}
            volume.watermark = (last.high, last.high)
            self.count(COUNT_SWEEP_ACKED, last.high - first, last.high - last.low + redone)
        elif settled:
            context.states = {failure_state[failed]}
            context.failed_lbas = {failed}
            volume.watermark = (failed, failed)
            self.status_pending |= ST_SWEEP_HALTED
            self.count(COUNT_SWEEP_ACKED, max(0, failed - first), stripe_limit - last.low - 1 + redone)
        else:
            # A halt may land before or after the end of the pass, and before or
            # after a failure, so halted, done and failed are all possible.
            states = {SWEEP_HALTED, SWEEP_DONE}
            failures = self.possible_failures(last) if failed is None else {failed: failure_state[failed]}
            if failures:
                states |= set(failures.values())
                context.failed_lbas = set(context.failed_lbas) | set(failures)
            context.states = states
            top = last.high if failed is None else failed
            volume.watermark = (min(sweep.low for sweep in sweeps), top)
            self.status_maybe |= ST_SWEEP_HALTED
            self.count(COUNT_SWEEP_ACKED, 0, last.high - last.low + redone)
        for sweep in sweeps[:-1]:
            if "core" not in sweep.events:
                self.count(COUNT_SWEEP_ACKED, 0, sweep.high - sweep.low + REDONE_PER_LOSS * len(sweep.events))
        if not core_reset:
            context.record_states = set(context.states)
            context.record_failed = set(context.failed_lbas)
            context.marks = {last.volume: volume.watermark}
            context.record_volumes = {last.volume}
            context.volumes = {last.volume}
            context.record_current = context.current
        self.restored_marks.pop(last.volume, None)
        return last, modes

    def sweep_exhaustion(self, sweep, lbas):
        """True when the new slot's counter is exhausted before the pass encrypts anything."""
        if self.variant != "g" or sweep.new is None:
            return False
        counter = self.counters[sweep.new.slot]
        if self.counter_exhausted(sweep.new):
            return True
        rewrites = self.sweep_rewrites(sweep, lbas)

        # The other context's rewrites under the same slot take values in an order that is free.
        for other in self.passes:
            if other.context != sweep.context and other.new and other.new.slot == sweep.new.slot:
                rewrites += self.sweep_rewrites(other, sorted(lba for (volume, lba) in self.tracks
                                                              if volume == other.volume
                                                              and other.low <= lba < other.high))
        if counter.high + rewrites > counter.limit:
            raise Unpredictable("the sweep may exhaust slot %d's counter part-way" % sweep.new.slot)
        return False


    def sweep_rewrites(self, sweep, lbas):
        rewrites = 0
        for lba in lbas:
            track = self.tracks[(sweep.volume, lba)]
            kinds = {self.visit_kind(content, sweep, sweep.volume, lba)
                     for content in self.seen_contents(track, sweep.volume, lba)}
            rewrites += "cipher" in kinds
        return rewrites


MODE_RANK = {"none": 0, "failed": 1, "optional": 2, "required": 3}


def branch_order(branch):
    content = branch.content
    if isinstance(content, Image):
        return (-branch.stored, content.meta, content.data)
    return (-branch.stored, content.key.slot, content.plain)


def disruption_kind(event):
    if isinstance(event, Reset):
        if event.domain in ("core", "board", "power"):
            return "core"
        if event.domain in ("host_rx", "host_tx"):
            return "host"
        if event.domain in ("media_rx", "media_tx"):
            return "media"
        return None
    if isinstance(event, LinkLoss):
        return "host" if event.link == "host" else "media"
    return None


def write_fate(index, options, exposed, observation):
    possible = OK in options
    only = options == {OK}

    def prior():
        if not possible:
            return "lost"
        return "stored" if only and not exposed else "maybe"

    if observation is None:
        return prior()
    if not observation.present:
        return "maybe" if possible else "lost"
    if observation.status == OK:
        return "stored"
    if index < observation.failed_index:
        return "stored"
    if observation.status == LINK_LOST:
        return "maybe" if possible else "lost"
    if index == observation.failed_index:
        return "lost"
    return prior()


def read_expect(index, observation):
    if observation is None or observation.status == TIMEOUT:
        return None
    if not observation.present or observation.status == LINK_LOST:
        if index in observation.data:
            return ("plain", observation.data[index])
        return None
    if observation.status == OK:
        return ("plain", observation.data[index])
    if index < observation.failed_index:
        return ("ok",)
    if index == observation.failed_index:
        return ("status", observation.status)
    return None
