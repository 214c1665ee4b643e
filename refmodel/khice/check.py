# ============================================================================
# check.py : compare a testbench log with the reference model
# ============================================================================
import argparse
import collections
import dataclasses
import os
import sys

from . import crypto
from . import formats
from . import logfile
from .engine import (COUNTER_COUNT, INJECT_DOUBLE, REG_COUNTERS, REG_GCM_COUNTER_LOW, Engine, Image, Observation,
                     Observer, disruption_kind, write_fate)
from .formats import OK, LINK_LOST, INVALID, TIMEOUT, status_name
from .scenario import (RegWrite, Reset, ScenarioError, describe, media_path_for, read_media, read_scenario, read_sram,
                       sram_path_for)


class CheckFailure(Exception):
    pass


class Episode:
    def __init__(self):
        self.grants = []
        self.data = {}
        self.completion = None


def group_episodes(log):
    lines = sorted(log.completions + log.read_data + log.grants, key=lambda record: record.line)
    episodes = collections.defaultdict(list)
    open_episodes = {}
    for record in lines:
        episode = open_episodes.setdefault(record.tag, Episode())
        if isinstance(record, logfile.Grant):
            episode.grants.append(record)
        elif isinstance(record, logfile.ReadData):
            if record.index in episode.data:
                raise CheckFailure("log line %d: RDATA tag %x sector %d appears twice before its CPL"
                                   % (record.line, record.tag, record.index))
            episode.data[record.index] = record
        else:
            episode.completion = record
            episodes[record.tag].append(open_episodes.pop(record.tag))
    for tag, episode in open_episodes.items():
        episodes[tag].append(episode)
    return {tag: collections.deque(items) for tag, items in episodes.items()}


def first_difference(got, expected):
    for offset in range(0, len(expected), 4):
        if got[offset:offset + 4] != expected[offset:offset + 4]:
            return offset // 4, got[offset:offset + 4].hex(), expected[offset:offset + 4].hex()
    return None


# ----------------------------------------------------------------------------
# One command against its prediction
# ----------------------------------------------------------------------------
def expected_text(prediction):
    if prediction.invalid:
        return "INVALID"
    for index, options in enumerate(prediction.options):
        statuses = {option[0] for option in options} if not prediction.command.write else set(options)
        if OK not in statuses:
            return "%s at sector %d" % ("/".join(status_name(s) for s in sorted(statuses)), index)
    return "OK"


def observe(prediction, episode):
    command = prediction.command
    where = describe(command)
    exposed = prediction.may_lose_link or prediction.may_vanish
    completion = episode.completion if episode else None
    data = {index: record.data for index, record in (episode.data.items() if episode else [])}
    grants = len(episode.grants) if episode else 0

    # completion present
    if completion is None:
        if not prediction.may_vanish:
            raise CheckFailure("%s: no completion in the log, model expects %s" % (where, expected_text(prediction)))
        observation = Observation(False, data=data, grant=grants > 0)
    else:
        observation = Observation(True, completion.status, completion.failed_index, data, grants > 0)

    # grants
    if command.write:
        if prediction.invalid and grants:
            raise CheckFailure("%s: GRANT sent for an INVALID write" % where)
        if not prediction.invalid and grants > 1:
            raise CheckFailure("%s: %d GRANTs before its completion" % (where, grants))
        if not prediction.invalid and not exposed and grants == 0:
            raise CheckFailure("%s: completed without a GRANT" % where)
        if data:
            raise CheckFailure("%s: RDATA sent for a write" % where)
    elif grants:
        raise CheckFailure("%s: GRANT sent for a read" % where)
    for index in data:
        if index >= command.count:
            raise CheckFailure("%s: RDATA for sector %d of a %d-sector read" % (where, index, command.count))

    # status
    if observation.present:
        status, failed = observation.status, observation.failed_index
        if prediction.invalid:
            if status != INVALID or failed != 0:
                raise CheckFailure("%s: completion %s at sector %d, model expects INVALID"
                                   % (where, status_name(status), failed))
            if data:
                raise CheckFailure("%s: RDATA sent for an INVALID read" % where)
            return observation
        if status == INVALID or status > TIMEOUT:
            raise CheckFailure("%s: completion %s, model expects %s" % (where, status_name(status), expected_text(prediction)))
        if status == LINK_LOST:
            if not prediction.may_lose_link:
                raise CheckFailure("%s: completion LINK_LOST, but no link loss or reset can reach it" % where)
            if failed >= command.count:
                raise CheckFailure("%s: LINK_LOST at sector %d of %d" % (where, failed, command.count))
        elif status == OK:
            if failed != 0:
                raise CheckFailure("%s: OK completion names failing sector %d" % (where, failed))
            check_sectors_ok(prediction, range(command.count), where)
        else:
            if failed >= command.count:
                raise CheckFailure("%s: completion names sector %d of %d" % (where, failed, command.count))
            check_sectors_ok(prediction, range(failed), where, status, failed)
            if not sector_allows(prediction, failed, status):
                raise CheckFailure("%s: completion %s at sector %d, model expects %s"
                                   % (where, status_name(status), failed, expected_text(prediction)))
            if data and not exposed:
                raise CheckFailure("%s: RDATA sent for a read that failed with %s" % (where, status_name(status)))

    # time from the GRANT to the COMPLETION of a write whose data the host holds or stops
    if prediction.window is not None and observation.present and episode.grants:
        span = completion.time - episode.grants[0].time
        low, high = prediction.window
        if not low <= span <= high:
            raise CheckFailure("%s: COMPLETION (log line %d) %d ns after its GRANT, model expects %d to %d ns"
                               % (where, completion.line, span, low, high))

    # read data
    if not command.write:
        if observation.present and observation.status == OK:
            missing = [index for index in range(command.count) if index not in data]
            if missing:
                raise CheckFailure("%s: OK completion without RDATA of sector %s before it"
                                   % (where, ",".join(str(index) for index in missing)))
        for index, plain in sorted(data.items()):
            check_read_data(prediction, index, plain, episode.data[index].line, where)
    return observation


def sector_allows(prediction, index, status):
    options = prediction.options[index]
    if prediction.command.write:
        return status in options
    return status in {option[0] for option in options}


def check_sectors_ok(prediction, indices, where, status=OK, failed=None):
    for index in indices:
        if not sector_allows(prediction, index, OK):
            got = "OK" if failed is None else "%s at sector %d" % (status_name(status), failed)
            raise CheckFailure("%s: completion %s, model expects %s" % (where, got, expected_text(prediction)))


def check_read_data(prediction, index, plain, line, where):
    candidates = sorted(option[1] for option in prediction.options[index] if option[0] == OK)
    if plain in candidates:
        return
    if not candidates:
        raise CheckFailure("%s: RDATA of sector %d (log line %d), model expects no data (%s)"
                           % (where, index, line, expected_text(prediction)))
    word, got, expected = first_difference(plain, candidates[0])
    raise CheckFailure("%s: RDATA of sector %d (log line %d) differs from the model at word %d: got %s, expected %s"
                       % (where, index, line, word, got, expected))


# ----------------------------------------------------------------------------
# Observer fed by the log
# ----------------------------------------------------------------------------
class LogChecker(Observer):
    def __init__(self, log):
        self.log = log
        self.episodes = group_episodes(log)
        self.registers = collections.deque(log.registers)
        self.commands = 0
        self.register_reads = 0
        self.host_writes = collections.defaultdict(list)
        self.counter_reads = {}
        self.window_reads = {}

    def command(self, engine, command, prediction):
        self.commands += 1
        observation = self.match(command, prediction)
        if command.write and not prediction.invalid:
            exposed = prediction.may_lose_link or prediction.may_vanish
            for index in range(command.count):
                lba = command.lba + index
                fate = write_fate(index, prediction.options[index], exposed, observation)
                self.host_writes[(command.volume, lba)].append(HostWrite(
                    engine.index, "stored" if index in prediction.stored_late else fate,
                    engine.write_rule(command.volume, lba)))
        return observation

    def match(self, command, prediction):
        queue = self.episodes.get(command.tag, collections.deque())
        episode = queue[0] if queue else None
        if prediction.may_vanish and episode is not None and episode.completion is not None:
            try:
                observation = observe(prediction, episode)
            except CheckFailure:
                return observe(prediction, None)
            queue.popleft()
            return observation
        if episode is not None:
            queue.popleft()
        return observe(prediction, episode)

    def register(self, engine, event, value, known):
        self.register_reads += 1
        where = describe(event)
        if not self.registers:
            raise CheckFailure("%s: no REG line left in the log" % where)
        record = self.registers.popleft()
        if record.address != event.address:
            raise CheckFailure("%s: log line %d reads register %03x instead"
                               % (where, record.line, record.address))
        if (record.data ^ event.expect) & event.mask:
            raise CheckFailure("%s: log line %d reads %08x, expected %08x under mask %08x"
                               % (where, record.line, record.data, event.expect, event.mask))
        disagree = (value ^ event.expect) & event.mask & known
        if disagree:
            raise ScenarioError("%s: scenario expects %08x but the model gives %08x under mask %08x; "
                                "regenerate the scenario" % (where, event.expect, value, event.mask & known))

        # the model's own prediction, whatever the scenario asks for
        if (record.data ^ value) & known:
            raise CheckFailure("%s: log line %d reads %08x, model predicts %08x under mask %08x"
                               % (where, record.line, record.data, value, known))
        choices = engine.register_choices
        if choices is not None and not choices.allows(record.data):
            raise CheckFailure("%s: log line %d reads %08x, model allows %s"
                               % (where, record.line, record.data, choices))

        # A counter never goes back between core resets, and the high word
        # belongs to the low word read last.
        if REG_COUNTERS <= event.address < REG_COUNTERS + 4 * COUNTER_COUNT:
            epoch = engine.core_resets
            last = self.counter_reads.get(event.address)
            if last is not None and last[0] == epoch and record.data < last[1]:
                raise CheckFailure("%s: log line %d reads %08x, below %08x read before on log line %d"
                                   % (where, record.line, record.data, last[1], last[2]))
            self.counter_reads[event.address] = (epoch, record.data, record.line)

        # A G write counter never goes back under one load of its slot.
        if engine.variant == "g" and event.address == REG_GCM_COUNTER_LOW:
            slot = engine.gcm_slot
            load = (engine.core_resets, len(engine.epochs.get(slot, [])))
            low, high = engine.counter_bounds(slot)
            last = self.window_reads.get(slot)
            if last is not None and last[0] == load and low >> 32 == high >> 32 and record.data < last[1]:
                raise CheckFailure("%s: log line %d reads GCM_COUNTER_LOW %08x of slot %d, below %08x read before "
                                   "on log line %d" % (where, record.line, record.data, slot, last[1], last[2]))
            self.window_reads[slot] = (load, record.data, record.line)

    def finish(self, engine):
        for tag, queue in sorted(self.episodes.items()):
            if queue:
                episode = queue[0]
                line = (episode.completion.line if episode.completion else
                        min(record.line for record in episode.grants + list(episode.data.values())))
                raise CheckFailure("log line %d: completion or data for tag %x that no command explains"
                                   % (line, tag))
        if self.registers:
            raise CheckFailure("log line %d: REG line that no R event explains" % self.registers[0].line)
        check_grant_numbers(engine, self.log)
        check_media(engine, self.log)
        check_sessions(engine, self.log)
        if engine.variant == "g":
            check_nonce_uses(engine, self.log)
        check_sweep(engine, self.log, self.host_writes)
        check_injected_reads(engine, self.log)


# ----------------------------------------------------------------------------
# Grant numbers
# ----------------------------------------------------------------------------
def check_grant_numbers(engine, log):
    """WRITE_GRANTs in the order of the link carry 1 after each core reset, then one more each. A
    grant lost with the host link leaves a gap."""
    # Only cases that set a wait limit are held to the numbers for now, because the engine
    # before the wait limits sends zero.
    if not any(isinstance(event, RegWrite) and (0x140 <= event.address <= 0x154 or 0x240 <= event.address <= 0x248)
               for event in engine.events):
        return
    restarts = any(disruption_kind(event) == "core" for event in engine.events)
    gaps = restarts or any(disruption_kind(event) == "host" for event in engine.events)
    previous = None
    for record in log.grants:
        if record.number is None:
            raise CheckFailure("log line %d: GRANT without its grant number" % record.line)
        if previous is None and record.number != 1:
            raise CheckFailure("log line %d: first GRANT carries grant number %x, not 1" % (record.line, record.number))
        if previous is not None and record.number != (previous + 1) % 0x10000:
            if not (record.number == 1 and restarts) and not (gaps and record.number > previous):
                raise CheckFailure("log line %d: GRANT carries grant number %x after %x"
                                   % (record.line, record.number, previous))
        previous = record.number


# ----------------------------------------------------------------------------
# Sweep coverage at the end of the run
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class HostWrite:
    index: int
    fate: str
    rule: str


def check_sweep(engine, log, host_writes):
    """Every sector of each context's finished sweep is under the new key, swept once or superseded."""
    stored = collections.Counter((record.volume, record.lba) for record in log.media_writes if record.status == 0)
    for context in engine.contexts:
        passes = [sweep for sweep in engine.sweep_history if sweep.context == context.number]
        if passes:
            check_sweep_pass(engine, log, host_writes, stored, passes[-1])


def check_sweep_pass(engine, log, host_writes, stored, last):
    if "core" in last.events or "halt" in last.events or last.failed is not None:
        return
    passes = [sweep for sweep in engine.sweep_history
              if (sweep.volume, sweep.old, sweep.new) == (last.volume, last.old, last.new)]
    first = passes[0]
    volume = last.volume
    new_key = (last.new.slot, last.new.generation)

    for lba in range(min(sweep.low for sweep in passes), max(sweep.high for sweep in passes)):
        name = "sweep of volume %x, LBA %x" % (volume, lba)
        writes = host_writes.get((volume, lba), [])
        later = [write for write in writes if write.index > first.start and write.fate != "lost"]
        definite = sum(1 for write in writes if write.fate == "stored")
        possible = sum(1 for write in writes if write.fate == "maybe")
        swept_most = stored[(volume, lba)] - definite
        swept_least = swept_most - possible
        if swept_most < 0:
            raise CheckFailure("%s: %d media writes stored, fewer than the %d host writes that completed OK"
                               % (name, stored[(volume, lba)], definite))

        # final metadata
        logged = log.media.get((volume, lba))
        if logged is None or formats.is_unwritten(logged.meta):
            if lba in first.old_sectors:
                raise CheckFailure("%s: skipped, the sector is missing from the final media image" % name)
            continue
        meta = formats.decode_metadata(logged.meta)
        if not meta.valid or (meta.slot, meta.generation) != new_key:
            raise CheckFailure("log line %d: %s: skipped, final metadata names slot %d generation %x, "
                               "not the new key (slot %d generation %x)"
                               % (logged.line, name, meta.slot, meta.generation, new_key[0], new_key[1]))

        # sweep writes against host writes
        old_key_writes = sum(1 for write in later if write.rule != "new")
        if swept_least > 1 + old_key_writes:
            raise CheckFailure("%s: encrypted at least %d times by the sweep, but only %d host writes "
                               "under the old key came after its start" % (name, swept_least, old_key_writes))
        superseded = any(write.rule != "old" for write in later)
        if swept_most == 0 and lba in first.old_sectors and not superseded:
            raise CheckFailure("%s: under the new key, but no sweep write is logged and no host write "
                               "under the new key can have replaced it" % name)


def check_injected_reads(engine, log):
    """A double-bit error injected into a sweep lands on the sector that the model names, whose
    write frame ends with abort and which is then read and stored again. The injection names no
    sector, so this shows where a case aimed it by timing."""
    for sweep in engine.sweep_history:
        if not sweep.inject & INJECT_DOUBLE or sweep.inject_target is None or set(sweep.events) - {"host"}:
            continue
        sector = (sweep.volume, sweep.inject_target)
        writes = [record for record in log.media_writes if (record.volume, record.lba) == sector]
        aborted = [record for record in writes if record.status == 2]
        if not aborted:
            others = ["%x:%x" % (record.volume, record.lba) for record in log.media_writes if record.status == 2]
            raise CheckFailure("the double-bit error injected into the sweep of volume %x left no aborted "
                               "MWRITE of sector %x:%x (aborted: %s)"
                               % (sweep.volume, sector[0], sector[1], ", ".join(others) or "none"))
        if not any(record.status == 0 and record.line > aborted[0].line for record in writes):
            raise CheckFailure("log line %d: sector %x:%x took the injected double-bit error, but no "
                               "later MWRITE stores it" % (aborted[0].line, sector[0], sector[1]))


# ----------------------------------------------------------------------------
# Media sessions
# ----------------------------------------------------------------------------
def check_sessions(engine, log):
    """Each SESSION_OPEN takes the next epoch, unless a power reset refilled the SRAM. Without a
    reset or link loss in the scenario, the sessions are the first one and one per restart."""
    if not log.sessions:
        raise CheckFailure("no SESSION line in the log, so no media session was opened")
    if not any(isinstance(event, Reset) and event.domain == "power" for event in engine.events):
        for before, after in zip(log.sessions, log.sessions[1:]):
            if after.epoch != (before.epoch + 1) & 0xFFFF:
                raise CheckFailure("log line %d: SESSION_OPEN with epoch %x after epoch %x, not the next"
                                   % (after.line, after.epoch, before.epoch))
    if not any(disruption_kind(event) for event in engine.events):
        low, high = engine.restart_bounds
        restarts = len(log.sessions) - 1
        if not low <= restarts <= high:
            raise CheckFailure("log line %d: %d media session restarts, model expects %s"
                               % (log.sessions[-1].line, restarts,
                                  "%d" % low if low == high else "%d to %d" % (low, high)))


# ----------------------------------------------------------------------------
# Final media image
# ----------------------------------------------------------------------------
def check_media(engine, log):
    stored = collections.Counter()
    for record in log.media_writes:
        if record.status not in (0, 2):
            raise CheckFailure("log line %d: MWRITE status %x is neither 0 nor 2" % (record.line, record.status))
        if record.status == 0:
            stored[(record.volume, record.lba)] += 1
    nonces = {}
    for key in sorted(set(log.media) | set(stored)):
        if key not in engine.tracks:
            line = log.media[key].line if key in log.media else "?"
            raise CheckFailure("log line %s: sector %x:%x was written, but no command or sweep writes it"
                               % (line, key[0], key[1]))
    for key, track in sorted(engine.tracks.items()):
        logged = log.media.get(key)
        count = stored.get(key, 0)
        matched = [branch for branch in track.base if content_matches(engine, branch.content, logged)]
        if not matched:
            raise CheckFailure(media_mismatch(engine, key, track, logged))
        if not any(branch.stored == count for branch in matched):
            raise CheckFailure("sector %x:%x was stored %d times (MWRITE status 0), model expects %s"
                               % (key[0], key[1], count,
                                  " or ".join(str(n) for n in sorted({b.stored for b in matched}))))
        if engine.variant == "g" and logged is not None:
            check_nonce(engine, key, logged, nonces)


def content_matches(engine, content, logged):
    if isinstance(content, Image):
        if not content.written:
            return logged is None or formats.is_unwritten(logged.meta)
        return logged is not None and (logged.meta, logged.data) == (content.meta, content.data)
    if logged is None:
        return False
    meta = formats.decode_metadata(logged.meta)
    ref = content.key
    if not meta.valid or (meta.slot, meta.generation, meta.volume, meta.lba) != (
            ref.slot, ref.generation, content.volume, content.lba):
        return False
    if meta.nonce[:4] != crypto.gcm_fixed_field(ref.slot, ref.generation):
        return False
    aad = crypto.gcm_aad(content.volume, ref.slot, ref.generation, content.lba)
    return crypto.gcm_decrypt(ref.key, meta.nonce, aad, logged.data, meta.tag) == content.plain


def media_mismatch(engine, key, track, logged):
    written = [branch.content for branch in track.base
               if not (isinstance(branch.content, Image) and not branch.content.written)]
    name = "%x:%x" % key
    if logged is None:
        return "sector %s is missing from the final media image" % name
    if not written:
        return "log line %d: sector %s is in the final media image, model expects it never written" % (logged.line, name)
    content = written[0]
    if isinstance(content, Image):
        if logged.meta != content.meta:
            return ("log line %d: metadata of sector %s differs: got %s, expected %s"
                    % (logged.line, name, logged.meta.hex(), content.meta.hex()))
        word, got, expected = first_difference(logged.data, content.data)
        return ("log line %d: ciphertext of sector %s differs at word %d: got %s, expected %s"
                % (logged.line, name, word, got, expected))
    return ("log line %d: sector %s does not decrypt under slot %d generation %x to the model's data"
            % (logged.line, name, content.key.slot, content.key.generation))


def check_nonce(engine, key, logged, nonces):
    meta = formats.decode_metadata(logged.meta)
    slot_key = (meta.slot, meta.generation)
    identity = (slot_key, meta.nonce)
    if identity in nonces:
        raise CheckFailure("log line %d: sector %x:%x reuses the nonce of sector %x:%x"
                           % (logged.line, key[0], key[1], nonces[identity][0], nonces[identity][1]))
    nonces[identity] = key
    initial = engine.media.get(key)
    if initial is None or initial[0] != logged.meta:
        counter = crypto.gcm_counter(meta.nonce)
        if not epoch_of(engine, meta.slot, counter):
            raise CheckFailure("log line %d: sector %x:%x nonce counter %x is outside the values that "
                               "slot %d's writes took (%s)" % (logged.line, key[0], key[1], counter, meta.slot,
                                                               epoch_text(engine, meta.slot)))


# ----------------------------------------------------------------------------
# G nonces over every media write of the run
# ----------------------------------------------------------------------------
def epoch_of(engine, slot, counter):
    """The load of the slot's counter whose values include this one, or None."""
    for epoch in engine.epochs.get(slot, []):
        _, high = epoch.bounds()
        if epoch.start <= counter < high:
            return epoch
    return None


def epoch_text(engine, slot):
    parts = []
    for epoch in engine.epochs.get(slot, []):
        low, high = epoch.bounds()
        parts.append("%x..%x" % (epoch.start, high - 1) if low == high else
                     "%x..%x to %x" % (epoch.start, low - 1, high - 1))
    return ", ".join(parts) or "no counter loaded"


def check_nonce_uses(engine, log):
    used = {}
    for (volume, lba), (meta, _) in sorted(engine.media.items()):
        fields = formats.decode_metadata(meta)
        if fields.valid and fields.nonce != bytes(12):
            used.setdefault((fields.slot, fields.generation, fields.nonce), "initial sector %x:%x" % (volume, lba))
    taken = {}
    sources = {}

    for record in log.media_writes:
        if record.meta is None:
            raise CheckFailure("log line %d: MWRITE carries no metadata, so its nonce cannot be checked"
                               % record.line)

        # Refused jobs carry a zero nonce and cut frames are logged without metadata.
        fields = formats.decode_metadata(record.meta)
        where = "log line %d: MWRITE %x:%x status %x" % (record.line, record.volume, record.lba, record.status)
        if fields.nonce == bytes(12):
            if record.status != 2 or (record.volume, record.lba) not in engine.zero_nonce_sectors:
                raise CheckFailure("%s has an all-zero nonce, but no refused job or cut frame can "
                                   "reach that sector" % where)
            continue
        if not fields.valid:
            raise CheckFailure("%s has a nonce but bad metadata" % where)
        if fields.nonce[:4] != crypto.gcm_fixed_field(fields.slot, fields.generation):
            raise CheckFailure("%s: nonce %s does not start with slot %d generation %x"
                               % (where, fields.nonce.hex(), fields.slot, fields.generation))
        identity = (fields.slot, fields.generation, fields.nonce)
        if identity in used:
            raise CheckFailure("%s reuses nonce %s of slot %d generation %x, first used by %s"
                               % (where, fields.nonce.hex(), fields.slot, fields.generation, used[identity]))
        used[identity] = "log line %d" % record.line

        counter = crypto.gcm_counter(fields.nonce)
        epoch = epoch_of(engine, fields.slot, counter)
        if epoch is None:
            raise CheckFailure("%s: nonce counter %x is outside the values that slot %d's writes took (%s)"
                               % (where, counter, fields.slot, epoch_text(engine, fields.slot)))
        taken.setdefault(id(epoch), (epoch, set()))[1].add(counter)

        sources[(fields.slot, counter)] = record

    # A write that alone used its slot in its segment took exactly its values.
    for taken_by in engine.command_nonces:
        command = taken_by.command
        for counter in range(taken_by.start, taken_by.end):
            record = sources.get((taken_by.slot, counter))
            if record is None:
                raise CheckFailure("%s took slot %d's counter values %x..%x, but no MWRITE carries %x"
                                   % (describe(command), taken_by.slot, taken_by.start, taken_by.end - 1, counter))
            if record.volume != command.volume or not command.lba <= record.lba < command.lba + command.count:
                raise CheckFailure("log line %d: MWRITE %x:%x carries counter %x of slot %d, which only %s "
                                   "can take" % (record.line, record.volume, record.lba, counter, taken_by.slot,
                                                 describe(command)))

    # A load whose writes all certainly reached the bridge used every value.
    for epoch, values in sorted(taken.values(), key=lambda item: (item[0].slot, item[0].start)):
        low, high = epoch.bounds()
        if low == high and len(values) != high - epoch.start:
            missing = sorted(set(range(epoch.start, high)) - values)
            raise CheckFailure("slot %d took counter values %x..%x, but no MWRITE carries %s"
                               % (epoch.slot, epoch.start, high - 1,
                                  ", ".join("%x" % value for value in missing[:4])))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def load(scenario_path, media_path=None):
    events = read_scenario(scenario_path)
    if media_path is None:
        candidate = media_path_for(scenario_path)
        media_path = candidate if os.path.exists(candidate) else None
    media = read_media(media_path) if media_path else {}
    return events, media


def load_sram(scenario_path):
    path = sram_path_for(scenario_path)
    return read_sram(path) if os.path.exists(path) else None


def check(scenario_path, log_path, variant, media_path=None):
    events, media = load(scenario_path, media_path)
    log = logfile.read_log(log_path)
    checker = LogChecker(log)
    Engine(variant, events, media, sram=load_sram(scenario_path)).run(checker)
    return checker


def main(argv=None):
    parser = argparse.ArgumentParser(prog="khice.check", description="check a testbench log against the model")
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--variant", required=True, choices=("x", "g"))
    parser.add_argument("--media", help="initial media image (default: the scenario's .media file if present)")
    arguments = parser.parse_args(argv)
    name = os.path.splitext(os.path.basename(arguments.scenario))[0]
    try:
        checker = check(arguments.scenario, arguments.log, arguments.variant, arguments.media)
    except (CheckFailure, logfile.LogError) as error:
        print("FAIL %s: %s" % (name, error))
        return 1
    except (ScenarioError, OSError) as error:
        print("ERROR %s: %s" % (name, error))
        return 2
    print("PASS %s: %d commands, %d register reads, %d media sectors"
          % (name, checker.commands, checker.register_reads, len(checker.log.media)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
