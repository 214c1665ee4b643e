# ============================================================================
# logfile.py : testbench transaction log reader and writer
# ============================================================================
import dataclasses

from . import formats


class LogError(Exception):
    pass


@dataclasses.dataclass
class Completion:
    line: int
    time: int
    tag: int
    status: int
    failed_index: int


@dataclasses.dataclass
class ReadData:
    line: int
    time: int
    tag: int
    index: int
    data: bytes


@dataclasses.dataclass
class Grant:
    line: int
    time: int
    tag: int
    number: int = None


@dataclasses.dataclass
class RegisterValue:
    line: int
    time: int
    address: int
    data: int


@dataclasses.dataclass
class MediaWrite:
    line: int
    time: int
    volume: int
    lba: int
    status: int
    meta: bytes = None


@dataclasses.dataclass
class MediaSector:
    line: int
    volume: int
    lba: int
    meta: bytes
    data: bytes


@dataclasses.dataclass
class Session:
    line: int
    time: int
    epoch: int


@dataclasses.dataclass
class Log:
    completions: list
    read_data: list
    grants: list
    registers: list
    media_writes: list
    media: dict
    end_time: int
    sessions: list = dataclasses.field(default_factory=list)
    start_time: int = None


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
FIELD_COUNTS = {"CPL": 4, "RDATA": 4, "GRANT": 2, "REG": 3, "MWRITE": 4, "END": 1, "MEDIA": 4, "SESSION": 2,
                "START": 1}


def _number(text, where, base):
    try:
        value = int(text, base)
    except ValueError:
        raise LogError("%s: %r is not a %s number" % (where, text, "decimal" if base == 10 else "hex"))
    if value < 0:
        raise LogError("%s: %r is negative" % (where, text))
    return value


def _blob(text, size, where):
    if len(text) != 2 * size:
        raise LogError("%s: expected %d hex characters, got %d" % (where, 2 * size, len(text)))
    try:
        return bytes.fromhex(text)
    except ValueError:
        raise LogError("%s: bad hex data" % where)


def parse_log(text, name="log"):
    log = Log([], [], [], [], [], {}, None)
    last_time = 0
    lines = text.splitlines()
    if not any(line.strip() for line in lines):
        raise LogError("%s: log is empty" % name)
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = "%s:%d" % (name, number)
        if not line:
            continue
        fields = line.split()
        kind = fields[0]
        if kind not in FIELD_COUNTS:
            raise LogError("%s: cannot parse line %r" % (where, line[:60]))
        expected = FIELD_COUNTS[kind]
        if kind in ("MWRITE", "GRANT") and len(fields) - 1 == expected + 1:
            expected += 1
        if len(fields) - 1 != expected:
            raise LogError("%s: %s takes %d fields, got %d" % (where, kind, FIELD_COUNTS[kind], len(fields) - 1))
        args = fields[1:]
        if kind == "MEDIA":
            if log.end_time is None:
                raise LogError("%s: MEDIA line before END" % where)
            volume = _number(args[0], where, 16)
            lba = _number(args[1], where, 16)
            if (volume, lba) in log.media:
                raise LogError("%s: MEDIA %x:%x listed twice" % (where, volume, lba))
            log.media[(volume, lba)] = MediaSector(number, volume, lba,
                                                   _blob(args[2], formats.META_BYTES, where),
                                                   _blob(args[3], formats.SECTOR_BYTES, where))
            continue
        if log.end_time is not None:
            raise LogError("%s: %s after END" % (where, kind))
        time = _number(args[0], where, 10)
        if time < last_time:
            raise LogError("%s: time %d runs backwards (previous %d)" % (where, time, last_time))
        last_time = time
        if kind == "CPL":
            log.completions.append(Completion(number, time, _number(args[1], where, 16),
                                              _number(args[2], where, 16), _number(args[3], where, 16)))
        elif kind == "RDATA":
            log.read_data.append(ReadData(number, time, _number(args[1], where, 16),
                                          _number(args[2], where, 16),
                                          _blob(args[3], formats.SECTOR_BYTES, where)))
        elif kind == "GRANT":
            log.grants.append(Grant(number, time, _number(args[1], where, 16),
                                    _number(args[2], where, 16) if len(args) > 2 else None))
        elif kind == "REG":
            log.registers.append(RegisterValue(number, time, _number(args[1], where, 16),
                                               _number(args[2], where, 16)))
        elif kind == "MWRITE":
            meta = _blob(args[4], formats.META_BYTES, where) if len(args) > 4 else None
            log.media_writes.append(MediaWrite(number, time, _number(args[1], where, 16),
                                               _number(args[2], where, 16), _number(args[3], where, 16), meta))
        elif kind == "SESSION":
            log.sessions.append(Session(number, time, _number(args[1], where, 16)))
        elif kind == "START":
            if log.start_time is not None:
                raise LogError("%s: START listed twice" % where)
            log.start_time = time
        else:
            log.end_time = time
    if log.end_time is None:
        raise LogError("%s: no END line" % name)
    return log


def read_log(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LogError("cannot read log %s: %s" % (path, error.strerror))
    return parse_log(text, path)


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------
class LogWriter:
    def __init__(self):
        self.lines = []

    def completion(self, time, tag, status, failed_index):
        self.lines.append("CPL %d %x %x %x" % (time, tag, status, failed_index))

    def read_data(self, time, tag, index, data):
        self.lines.append("RDATA %d %x %x %s" % (time, tag, index, data.hex()))

    def grant(self, time, tag, number=None):
        line = "GRANT %d %x" % (time, tag)
        self.lines.append(line if number is None else line + " %x" % number)

    def register(self, time, address, data):
        self.lines.append("REG %d %x %08x" % (time, address, data))

    def media_write(self, time, volume, lba, status, meta=None):
        line = "MWRITE %d %x %x %x" % (time, volume, lba, status)
        self.lines.append(line if meta is None else line + " " + meta.hex())

    def session(self, time, epoch):
        self.lines.append("SESSION %d %x" % (time, epoch))

    def end(self, time):
        self.lines.append("END %d" % time)

    def media(self, volume, lba, meta, data):
        self.lines.append("MEDIA %x %x %s %s" % (volume, lba, meta.hex(), data.hex()))

    def text(self):
        return "\n".join(self.lines) + "\n"
