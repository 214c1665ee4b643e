# ============================================================================
# scenario.py : scenario and media image files
# ============================================================================
import dataclasses
import os

from . import formats

DOMAINS = ("core", "sram", "host_rx", "host_tx", "media_rx", "media_tx", "qspi", "board", "power")
LINKS = ("host", "media")
ENGINE_EVENTS = ("record", "grant", "send", "lookup", "request", "encrypt", "insert", "begun")
WINDOW_EVENTS = ("grant", "send", "lookup", "encrypt", "begun")
BRIDGE_HOLDS = ("ready", "ack", "sweep_ready", "sweep_ack", "sweep_frame", "sweep_stale", "abort_ok")


class ScenarioError(Exception):
    pass


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Wait:
    time: int


@dataclasses.dataclass
class RegWrite:
    address: int
    data: int


@dataclasses.dataclass
class RegRead:
    address: int
    expect: int
    mask: int


@dataclasses.dataclass
class RegCut:
    address: int
    data: int
    nibbles: int


@dataclasses.dataclass
class Command:
    tag: int
    write: bool
    volume: int
    lba: int
    count: int
    seed: int

    def plain(self, index):
        return formats.pattern((self.seed + index) & formats.MASK32)


@dataclasses.dataclass
class BlockError:
    link: str
    mode: str
    count: int


@dataclasses.dataclass
class Reset:
    domain: str
    duration: int


@dataclasses.dataclass
class LinkLoss:
    link: str
    duration: int


@dataclasses.dataclass
class Drift:
    link: str
    ppm: int


@dataclasses.dataclass
class Latency:
    lba: int
    delay: int


@dataclasses.dataclass
class FrameDrop:
    lba: int


@dataclasses.dataclass
class DataHold:
    tag: int
    delay: int


@dataclasses.dataclass
class WriteStall:
    """The next grant of the tag gets sectors whole frames and words words of the next one, and the
    rest resume ns later (never when zero)."""
    tag: int
    sectors: int
    words: int
    resume: int


@dataclasses.dataclass
class StaleResend:
    tag: int


@dataclasses.dataclass
class CreditHold:
    duration: int


@dataclasses.dataclass
class CreditStall:
    tag: int
    blocks: int
    duration: int


@dataclasses.dataclass
class FrameAgain:
    """Frame index of the tag's next grant is sent again, complemented, ns after the first."""
    tag: int
    index: int
    delay: int


@dataclasses.dataclass
class LongFrame:
    """Frame index of the tag's next grant is sent first as a complemented frame of that many blocks."""
    tag: int
    index: int
    blocks: int


@dataclasses.dataclass
class ClassMessage:
    tag: int


@dataclasses.dataclass
class StrayFrame:
    request: int
    blocks: int


@dataclasses.dataclass
class Deadline:
    duration: int


@dataclasses.dataclass
class Await:
    event: str
    count: int
    delay: int


@dataclasses.dataclass
class BridgeHold:
    answer: str
    lba: int
    delay: int


@dataclasses.dataclass
class ContextWait:
    context: int


@dataclasses.dataclass
class InsertOrder:
    context: int


@dataclasses.dataclass
class InsertReturn:
    context: int
    releases: int


@dataclasses.dataclass
class WindowCount:
    event: str
    minimum: int


@dataclasses.dataclass
class RestartCount:
    restarts: int


@dataclasses.dataclass
class Drain:
    pass


# ----------------------------------------------------------------------------
# Text form
# ----------------------------------------------------------------------------
def describe(event):
    where = "line %d" % event.line if hasattr(event, "line") else "event"
    return "%s (%s)" % (format_event(event), where)


def format_event(event):
    if isinstance(event, Wait):
        return "T %d" % event.time
    if isinstance(event, RegWrite):
        return "W %03x %08x" % (event.address, event.data)
    if isinstance(event, RegRead):
        return "R %03x %08x %08x" % (event.address, event.expect, event.mask)
    if isinstance(event, RegCut):
        return "K %03x %08x %d" % (event.address, event.data, event.nibbles)
    if isinstance(event, Command):
        return "C %x %s %x %x %d %x" % (event.tag, "W" if event.write else "R", event.volume,
                                        event.lba, event.count, event.seed)
    if isinstance(event, BlockError):
        return "E %s %s %d" % (event.link, event.mode, event.count)
    if isinstance(event, Reset):
        return "X %s %d" % (event.domain, event.duration)
    if isinstance(event, LinkLoss):
        return "L %s %d" % (event.link, event.duration)
    if isinstance(event, Drift):
        return "P %s %d" % (event.link, event.ppm)
    if isinstance(event, Latency):
        return "G %x %d" % (event.lba, event.delay)
    if isinstance(event, FrameDrop):
        return "F %x" % event.lba
    if isinstance(event, DataHold):
        return "H %x %d" % (event.tag, event.delay)
    if isinstance(event, Await):
        return "A %s %d %d" % (event.event, event.count, event.delay)
    if isinstance(event, BridgeHold):
        return "B %s %x %d" % (event.answer, event.lba, event.delay)
    if isinstance(event, WriteStall):
        return "HW %x %d %d %d" % (event.tag, event.sectors, event.words, event.resume)
    if isinstance(event, StaleResend):
        return "HS %x" % event.tag
    if isinstance(event, CreditHold):
        return "HC %d" % event.duration
    if isinstance(event, CreditStall):
        return "HR %x %d %d" % (event.tag, event.blocks, event.duration)
    if isinstance(event, Deadline):
        return "HD %d" % event.duration
    if isinstance(event, FrameAgain):
        return "HA %x %d %d" % (event.tag, event.index, event.delay)
    if isinstance(event, LongFrame):
        return "HL %x %d %d" % (event.tag, event.index, event.blocks)
    if isinstance(event, ClassMessage):
        return "HM %x" % event.tag
    if isinstance(event, StrayFrame):
        return "BS %x %d" % (event.request, event.blocks)
    if isinstance(event, ContextWait):
        return "S %d" % event.context
    if isinstance(event, InsertOrder):
        return "I %d" % event.context
    if isinstance(event, InsertReturn):
        return "IR %d %d" % (event.context, event.releases)
    if isinstance(event, WindowCount):
        return "M %s %d" % (event.event, event.minimum)
    if isinstance(event, RestartCount):
        return "RC %d" % event.restarts
    if isinstance(event, Drain):
        return "D"
    raise TypeError("not a scenario event: %r" % (event,))


def _hex(text, where, bits=32):
    try:
        value = int(text, 16)
    except ValueError:
        raise ScenarioError("%s: %r is not a hex number" % (where, text))
    if not 0 <= value < (1 << bits):
        raise ScenarioError("%s: %r is out of range" % (where, text))
    return value


def _decimal(text, where, signed=False):
    try:
        value = int(text, 10)
    except ValueError:
        raise ScenarioError("%s: %r is not a decimal number" % (where, text))
    if value < 0 and not signed:
        raise ScenarioError("%s: %r must not be negative" % (where, text))
    return value


def _choice(text, choices, where):
    if text not in choices:
        raise ScenarioError("%s: %r is not one of %s" % (where, text, ", ".join(choices)))
    return text


FIELD_COUNTS = {"T": 1, "W": 2, "R": 3, "K": 3, "C": 6, "E": 3, "X": 2, "L": 2, "P": 2, "G": 2, "D": 0,
                "F": 1, "H": 2, "A": 3, "B": 3, "HW": 4, "HS": 1, "HC": 1, "HR": 3, "HD": 1, "S": 1, "I": 1, "M": 2,
                "HA": 3, "HL": 3, "HM": 1, "BS": 2, "IR": 2, "RC": 1}


def parse_event(line, where):
    fields = line.split()
    kind = fields[0]
    if kind not in FIELD_COUNTS:
        raise ScenarioError("%s: unknown event %r" % (where, kind))
    if len(fields) - 1 != FIELD_COUNTS[kind]:
        raise ScenarioError("%s: %s takes %d fields" % (where, kind, FIELD_COUNTS[kind]))
    args = fields[1:]
    if kind == "T":
        return Wait(_decimal(args[0], where))
    if kind == "W":
        return RegWrite(_hex(args[0], where, 16), _hex(args[1], where))
    if kind == "R":
        return RegRead(_hex(args[0], where, 16), _hex(args[1], where), _hex(args[2], where))
    if kind == "K":
        return RegCut(_hex(args[0], where, 16), _hex(args[1], where), _decimal(args[2], where))
    if kind == "C":
        command = Command(_hex(args[0], where, 8), _choice(args[1], ("R", "W"), where) == "W",
                          _hex(args[2], where, 16), _hex(args[3], where), _decimal(args[4], where),
                          _hex(args[5], where))
        if command.count < 1:
            raise ScenarioError("%s: a command has at least one sector" % where)
        for index in range(command.count if command.write else 0):
            if (command.seed + index) & formats.MASK32 == 0:
                raise ScenarioError("%s: pattern seed %x + %d is zero" % (where, command.seed, index))
        return command
    if kind == "E":
        return BlockError(_choice(args[0], LINKS, where), _choice(args[1], ("crc", "drop"), where),
                          _decimal(args[2], where))
    if kind == "X":
        return Reset(_choice(args[0], DOMAINS, where), _decimal(args[1], where))
    if kind == "L":
        return LinkLoss(_choice(args[0], LINKS, where), _decimal(args[1], where))
    if kind == "P":
        return Drift(_choice(args[0], LINKS, where), _decimal(args[1], where, signed=True))
    if kind == "G":
        return Latency(_hex(args[0], where), _decimal(args[1], where))
    if kind == "F":
        return FrameDrop(_hex(args[0], where))
    if kind == "H":
        return DataHold(_hex(args[0], where, 8), _decimal(args[1], where))
    if kind == "A":
        event = Await(_choice(args[0], ENGINE_EVENTS, where), _decimal(args[1], where), _decimal(args[2], where))
        if event.count < 1:
            raise ScenarioError("%s: A waits for at least one event" % where)
        return event
    if kind == "B":
        return BridgeHold(_choice(args[0], BRIDGE_HOLDS, where), _hex(args[1], where), _decimal(args[2], where))
    if kind == "HW":
        event = WriteStall(_hex(args[0], where, 8), _decimal(args[1], where), _decimal(args[2], where),
                           _decimal(args[3], where))
        if event.sectors > formats.MAX_COUNT or event.words >= formats.HOST_FRAME_WORDS:
            raise ScenarioError("%s: HW stops inside a write of at most %d frames of %d words"
                                % (where, formats.MAX_COUNT, formats.HOST_FRAME_WORDS))
        return event
    if kind == "HS":
        return StaleResend(_hex(args[0], where, 8))
    if kind == "HC":
        return CreditHold(_decimal(args[0], where))
    if kind == "HR":
        event = CreditStall(_hex(args[0], where, 8), _decimal(args[1], where), _decimal(args[2], where))
        if not 0 < event.blocks < formats.FRAME_BLOCKS:
            raise ScenarioError("%s: HR stops inside the first frame, after 1 to %d blocks"
                                % (where, formats.FRAME_BLOCKS - 1))
        return event
    if kind == "HD":
        return Deadline(_decimal(args[0], where))
    if kind in ("HA", "HL"):
        tag, index, value = _hex(args[0], where, 8), _decimal(args[1], where), _decimal(args[2], where)
        if index >= formats.MAX_COUNT:
            raise ScenarioError("%s: %s names a frame outside a write of at most %d frames"
                                % (where, kind, formats.MAX_COUNT))
        if kind == "HA":
            return FrameAgain(tag, index, value)
        if not formats.FRAME_BLOCKS < value <= 64:
            raise ScenarioError("%s: HL sends %d to 64 blocks" % (where, formats.FRAME_BLOCKS + 1))
        return LongFrame(tag, index, value)
    if kind == "HM":
        return ClassMessage(_hex(args[0], where, 8))
    if kind == "BS":
        event = StrayFrame(_hex(args[0], where, 8), _decimal(args[1], where))
        if not 1 <= event.blocks <= 64:
            raise ScenarioError("%s: BS sends 1 to 64 blocks" % where)
        return event
    if kind in ("S", "I"):
        context = _decimal(args[0], where)
        if context > 1:
            raise ScenarioError("%s: %s names sweep context 0 or 1" % (where, kind))
        return ContextWait(context) if kind == "S" else InsertOrder(context)
    if kind == "IR":
        event = InsertReturn(_decimal(args[0], where), _decimal(args[1], where))
        if event.context > 1 or event.releases < 1:
            raise ScenarioError("%s: IR names sweep context 0 or 1 and at least one release" % where)
        return event
    if kind == "M":
        event = WindowCount(_choice(args[0], WINDOW_EVENTS, where), _decimal(args[1], where))
        if event.minimum < 1:
            raise ScenarioError("%s: M asks for at least one link loss in the window" % where)
        return event
    if kind == "RC":
        event = RestartCount(_decimal(args[0], where))
        if event.restarts < 1:
            raise ScenarioError("%s: RC checks at least one restart" % where)
        return event
    return Drain()


def parse_scenario(text, name="scenario"):
    events = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if line:
            event = parse_event(line, "%s:%d" % (name, number))
            event.line = number
            events.append(event)
    if not events:
        raise ScenarioError("%s: no events" % name)
    return events


def read_scenario(path):
    with open(path) as handle:
        return parse_scenario(handle.read(), path)


def format_scenario(events, header_lines=()):
    lines = ["# " + line if line else "#" for line in header_lines]
    lines += [format_event(event) for event in events]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Media image
# ----------------------------------------------------------------------------
def parse_media(text, name="media"):
    image = {}
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = "%s:%d" % (name, number)
        fields = line.split()
        if fields[0] != "S" or len(fields) != 5:
            raise ScenarioError("%s: expected 'S <volume> <lba> <metadata> <data>'" % where)
        volume = _hex(fields[1], where, 16)
        lba = _hex(fields[2], where)
        if len(fields[3]) != 2 * formats.META_BYTES or len(fields[4]) != 2 * formats.SECTOR_BYTES:
            raise ScenarioError("%s: metadata is 128 and data 8192 hex characters" % where)
        try:
            meta = bytes.fromhex(fields[3])
            data = bytes.fromhex(fields[4])
        except ValueError:
            raise ScenarioError("%s: bad hex in sector image" % where)
        if (volume, lba) in image:
            raise ScenarioError("%s: sector %x:%x listed twice" % (where, volume, lba))
        image[(volume, lba)] = (meta, data)
    return image


def read_media(path):
    with open(path) as handle:
        return parse_media(handle.read(), path)


def format_media(image, header_lines=()):
    lines = ["# " + line if line else "#" for line in header_lines]
    for (volume, lba) in sorted(image):
        meta, data = image[(volume, lba)]
        lines.append("S %x %x %s %s" % (volume, lba, meta.hex(), data.hex()))
    return "\n".join(lines) + "\n"


def media_path_for(scenario_path):
    base, _ = os.path.splitext(scenario_path)
    return base + ".media"


# ----------------------------------------------------------------------------
# SRAM preset
# ----------------------------------------------------------------------------
SRAM_WORDS = 1 << 20
SRAM_MASK = (1 << 36) - 1


def parse_sram(text, name="sram"):
    words = {}
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = "%s:%d" % (name, number)
        fields = line.split()
        if len(fields) != 2:
            raise ScenarioError("%s: expected '<address> <value>'" % where)
        address = _hex(fields[0], where, 20)
        value = _hex(fields[1], where, 36)
        if address in words:
            raise ScenarioError("%s: SRAM word %x listed twice" % (where, address))
        words[address] = value
    if not words:
        raise ScenarioError("%s: no SRAM word" % name)
    return words


def read_sram(path):
    with open(path) as handle:
        return parse_sram(handle.read(), path)


def format_sram(words, header_lines=()):
    lines = ["# " + line if line else "#" for line in header_lines]
    lines += ["%05x %09x" % (address, words[address]) for address in sorted(words)]
    return "\n".join(lines) + "\n"


def sram_path_for(scenario_path):
    base, _ = os.path.splitext(scenario_path)
    return base + ".sram"
