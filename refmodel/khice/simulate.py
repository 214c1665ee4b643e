# ============================================================================
# simulate.py : log that a correct engine would write
# ============================================================================
import argparse
import os
import sys

from . import crypto
from . import formats
from . import logfile
from .check import load, load_sram
from .engine import INJECT_DOUBLE, Engine, Image, Observation, Observer
from .formats import OK, INVALID
from .scenario import ScenarioError


def canonical_read(options):
    good = sorted(plain for status, plain in options if status == OK)
    if good:
        return OK, good[0]
    return min(status for status, _ in options), None


def canonical_observation(prediction):
    command = prediction.command
    if prediction.invalid:
        return Observation(True, INVALID, 0)
    if command.write:
        statuses = [OK if OK in options else min(options) for options in prediction.options]
        data = {}
    else:
        chosen = [canonical_read(options) for options in prediction.options]
        statuses = [status for status, _ in chosen]
        data = {index: plain for index, (status, plain) in enumerate(chosen)}
    for index, status in enumerate(statuses):
        if status != OK:
            return Observation(True, status, index, {}, command.write)
    return Observation(True, OK, 0, data, command.write)


class IdealLog(Observer):
    """Writes, in one legal order, the log that the model accepts."""

    def __init__(self):
        self.writer = logfile.LogWriter()
        self.writer.session(0, 1)
        self.time = 0
        self.stored = {}
        self.counters = {}
        self.sealed = {}
        self.grant_number = 0
        self.grant_resets = 0
        self.swept = 0

    def tick(self, engine):
        self.time = max(self.time + 10, engine.time_floor)
        return self.time

    def command(self, engine, command, prediction):
        observation = canonical_observation(prediction)
        if observation.grant:
            # Grant numbers start at 1 after each core reset.
            if engine.core_resets != self.grant_resets:
                self.grant_resets = engine.core_resets
                self.grant_number = 0
            self.grant_number = (self.grant_number + 1) % 0x10000
            self.writer.grant(self.tick(engine), command.tag, self.grant_number)
            if prediction.window is not None:
                self.time += prediction.window[0]
        for index, plain in sorted(observation.data.items()):
            self.writer.read_data(self.tick(engine), command.tag, index, plain)
        self.writer.completion(self.tick(engine), command.tag, observation.status, observation.failed_index)
        return observation

    def register(self, engine, event, value, known):
        data = (event.expect & event.mask) | (value & ~event.mask & 0xFFFFFFFF)
        self.writer.register(self.tick(engine), event.address, data)

    def seal(self, engine, content, volume, lba, earlier=False):
        # Each load of the slot's counter gives values from its start up to the
        # count of writes made under it. The latest load with a value left is
        # used, because a load after a core reset comes before the next D.
        refs = [content.key]
        if earlier and engine.sweep_history:
            # An overwritten write may have been a sweep write under the new
            # key, which is tried first so that the last writes keep their values.
            swept = [sweep for sweep in engine.sweep_history if sweep.volume == volume]
            sweep = (swept or engine.sweep_history)[-1]
            refs = [sweep.new] + [ref for ref in (content.key, sweep.old) if ref.slot != sweep.new.slot]
        for ref in refs:
            for number, epoch in reversed(list(enumerate(engine.epochs.get(ref.slot, [])))):
                used = self.counters.get((ref.slot, number), 0)
                if epoch.start + used < epoch.bounds()[1]:
                    self.counters[(ref.slot, number)] = used + 1
                    return crypto.g_sector(ref.key, ref.slot, ref.generation, volume, lba, epoch.start + used,
                                           content.plain)
        ref = content.key
        return crypto.g_sector(ref.key, ref.slot, ref.generation, volume, lba, 0, content.plain)

    def drain(self, engine):
        for sweep in engine.sweep_history[self.swept:]:
            if sweep.inject & INJECT_DOUBLE and sweep.inject_target is not None and not set(sweep.events) - {"host"}:
                meta = bytes(formats.META_BYTES) if engine.variant == "g" else None
                self.writer.media_write(self.tick(engine), sweep.volume, sweep.inject_target, 2, meta)
        self.swept = len(engine.sweep_history)
        for (volume, lba), track in sorted(engine.tracks.items()):
            (branch,) = track.base
            writes = branch.stored - self.stored.get((volume, lba), 0)
            for number in range(writes):
                content = branch.content
                if isinstance(content, Image):
                    self.writer.media_write(self.tick(engine), volume, lba, 0)
                    continue

                # Earlier writes of the sector are sealed like the last, each with its own nonce.
                meta, data = self.seal(engine, content, volume, lba, number < writes - 1)
                self.sealed[(volume, lba)] = (content, meta, data)
                self.writer.media_write(self.tick(engine), volume, lba, 0, meta)
            self.stored[(volume, lba)] = branch.stored

    def finish(self, engine):
        for restart in range(engine.restart_bounds[0]):
            self.writer.session(self.tick(engine), 2 + restart)
        self.writer.end(self.tick(engine))
        for (volume, lba), track in sorted(engine.tracks.items()):
            (branch,) = track.base
            content = branch.content
            if isinstance(content, Image):
                if content.written:
                    self.writer.media(volume, lba, content.meta, content.data)
                continue
            last = self.sealed.get((volume, lba))
            if last is not None and last[0] == content:
                meta, data = last[1:]
            else:
                meta, data = self.seal(engine, content, volume, lba)
            self.writer.media(volume, lba, meta, data)


def simulate(scenario_path, variant, media_path=None):
    events, media = load(scenario_path, media_path)
    ideal = IdealLog()
    Engine(variant, events, media, collapse=True, sram=load_sram(scenario_path)).run(ideal)
    return ideal.writer.text()


def main(argv=None):
    parser = argparse.ArgumentParser(prog="khice.simulate", description="write the log of a correct engine")
    parser.add_argument("--scenario", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--variant", required=True, choices=("x", "g"))
    parser.add_argument("--media")
    arguments = parser.parse_args(argv)
    try:
        text = simulate(arguments.scenario, arguments.variant, arguments.media)
    except (ScenarioError, OSError) as error:
        print("ERROR %s: %s" % (arguments.scenario, error))
        return 2
    directory = os.path.dirname(arguments.log)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(arguments.log, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
