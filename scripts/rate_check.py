#!/usr/bin/env python3
# ============================================================================
# rate_check.py : sector rates of the release rate cases
# ============================================================================
"""Measure the sector payload rates in the log of a rate case and fail when
one is below the requirement. A rate is taken over the events of one stream
inside one phase, as (events - 1) x 32,768 bits over the time from the first
to the last event, so the fill and drain of the phase do not count. When the
run was made with the rate probe, the probe file beside the log is summed
over the same phases, to show what limits each rate."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SECTOR_BITS = 4096 * 8
CORE_MHZ = 90.0

DEPTH_WARM_UP_NS = 200000
DEPTH_WINDOW_NS  = 350000
DEPTH_COMMANDS   = 16

SHARE_PERIOD_NS  = 131000
SHARE_PERIODS    = 5
SHARE_OFFER_NS   = 600000
SHARE_WINDOW_NS  = 400000
SHARE_SWEEP_BASE = 0x800


class RateError(Exception):
    pass


def read_log(path):
    events = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise RateError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "MEDIA":
            continue
        if kind not in ("CPL", "RDATA", "GRANT", "REG", "MWRITE", "END", "SESSION", "START"):
            raise RateError(f"{path}:{number}: unknown line '{line[:60]}'")
        try:
            time = int(fields[1])
        except (IndexError, ValueError):
            raise RateError(f"{path}:{number}: no time in '{line[:60]}'")
        events.append((kind, time, fields[2:]))
    if not any(kind == "END" for kind, _, _ in events):
        raise RateError(f"{path}: no END line, the scenario did not finish")
    return events


def rate(times, name):
    if len(times) < 8:
        raise RateError(f"{name}: only {len(times)} events")
    span = max(times) - min(times)
    return (len(times) - 1) * SECTOR_BITS / span, len(times), min(times), max(times)


def phase_bounds(events, sizes):
    """Times that end each phase, after the given numbers of completions."""
    completions = [time for kind, time, _ in events if kind == "CPL"]
    bounds = []
    total = 0
    for size in sizes:
        total += size
        if len(completions) < total:
            raise RateError(f"{len(completions)} completions, {total} expected")
        bounds.append(completions[total - 1])
    return bounds


def host_3g6(events, sizes):
    first, second, _ = phase_bounds(events, sizes)
    writes = [time for kind, time, fields in events if kind == "MWRITE" and fields[0] == "0"]
    reads = [time for kind, time, _ in events if kind == "RDATA"]
    alone_writes = rate([t for t in writes if t <= first], "writes alone")
    alone_reads = rate([t for t in reads if first < t <= second], "reads alone")
    both_writes = rate([t for t in writes if t > second], "writes beside reads")
    both_reads = rate([t for t in reads if t > second], "reads beside writes")
    results = [
        ("host writes alone", alone_writes, 3.6),
        ("host reads alone", alone_reads, 3.6),
        ("host writes beside reads", both_writes, 3.6),
        ("host reads beside writes", both_reads, 3.6),
    ]
    # spans of the probe summary, each with its commands in arrival order
    spans = [
        ("writes alone", alone_writes[2], alone_writes[3], 0, sizes[0]),
        ("reads alone", alone_reads[2], alone_reads[3], sizes[0], sizes[0] + sizes[1]),
        ("both ways", min(both_writes[2], both_reads[2]), max(both_writes[3], both_reads[3]),
         sizes[0] + sizes[1], sum(sizes)),
    ]
    return results, spans


def check_host_3g6(events, phases=None):
    return host_3g6(events, phases or (128, 128, 128)), []


def check_host_3g6_1s(events, phases=None):
    return host_3g6(events, phases or (512, 512, 512)), []


def check_host_3g6_1s_short(events, phases=None):
    return host_3g6(events, phases or (96, 96, 192)), []


def check_mixed(events, phases=None):
    """The host traffic is offered at 2.0 Gb/s each way, so its rates are taken
    over the whole host phase, and the sweep must run inside that phase."""
    setup, host = phases or (64, 128)
    setup_end = phase_bounds(events, (setup,))[0]
    sweep = [time for kind, time, fields in events
             if kind == "MWRITE" and fields[0] == "0" and time > setup_end]
    host_writes = [time for kind, time, fields in events
                   if kind == "MWRITE" and fields[0] == "1" and time > setup_end]
    host_reads = [time for kind, time, _ in events if kind == "RDATA" and time > setup_end]
    if not sweep or not host_writes:
        raise RateError("no sweep or host write after the set-up")
    sweep_rate = rate(sweep, "sweep")
    results = [
        ("sweep", sweep_rate, 1.2),
        ("host writes beside the sweep", rate(host_writes, "host writes"), 2.0),
        ("host reads beside the sweep", rate(host_reads, "host reads"), 2.0),
    ]
    # A sweep that outlasts the host traffic has no measured rate beside it.
    problems = []
    host_start = max(min(host_writes), min(host_reads))
    host_end = min(max(host_writes), max(host_reads))
    if min(sweep) < host_start or max(sweep) > host_end:
        problems.append("the sweep ran from %.1f to %.1f us, outside the host traffic of both ways "
                        "from %.1f to %.1f us" % (min(sweep) / 1000, max(sweep) / 1000,
                                                 host_start / 1000, host_end / 1000))
    return (results, [("sweep", sweep_rate[2], sweep_rate[3], setup, setup + host)]), problems


def inside(stream, host, name):
    if min(stream) < min(host) or max(stream) > max(host):
        raise RateError("%s ran outside the host traffic, from %.1f to %.1f us"
                        % (name, min(stream) / 1000, max(stream) / 1000))


def check_dual_mixed(events, phases=None):
    """Both contexts sweep beside host traffic on a third volume, so every media write of volumes 0
    and 1 after the set-up is a sweep write."""
    setup_end = phase_bounds(events, (96,))[0]
    writes = [(time, fields[0]) for kind, time, fields in events if kind == "MWRITE" and time > setup_end]
    contexts = [[time for time, volume in writes if volume == str(context)] for context in range(2)]
    host_writes = [time for time, volume in writes if volume == "2"]
    host_reads = [time for kind, time, _ in events if kind == "RDATA" and time > setup_end]
    if not all(contexts) or not host_writes:
        raise RateError("no sweep write of a context or no host write after the set-up")
    for context, times in enumerate(contexts):
        inside(times, host_writes, "context %d" % context)
    together = rate(contexts[0] + contexts[1], "both contexts")
    results = [
        ("context 0 sweep", rate(contexts[0], "context 0"), 0.5),
        ("context 1 sweep", rate(contexts[1], "context 1"), 0.5),
        ("both contexts", together, 1.2),
        ("host writes beside them", rate(host_writes, "host writes"), 2.0),
        ("host reads beside them", rate(host_reads, "host reads"), 2.0),
    ]
    return (results, [("both contexts", together[2], together[3], 96, 224)]), []


def check_dual_aimed(events, phases=None):
    """Host writes aimed at context 0's stripes, so only context 1's media writes are sweep writes
    alone. The host write rate is taken from the grants of its 8-sector writes."""
    setup_end = phase_bounds(events, (96,))[0]
    context1 = [time for kind, time, fields in events if kind == "MWRITE" and fields[0] == "1" and time > setup_end]
    grants = [time for kind, time, _ in events if kind == "GRANT" and time > setup_end]
    host_reads = [time for kind, time, _ in events if kind == "RDATA" and time > setup_end]
    if not context1 or len(grants) < 2:
        raise RateError("no sweep write of context 1 or too few host writes after the set-up")
    inside(context1, grants, "context 1")
    span = max(grants) - min(grants)
    host_writes = ((len(grants) - 1) * 8 * SECTOR_BITS / span, 8 * len(grants), min(grants), max(grants))
    share = rate(context1, "context 1")
    results = [
        ("context 1 sweep", share, 0.5),
        ("host writes on context 0", host_writes, 2.0),
        ("host reads beside them", rate(host_reads, "host reads"), 2.0),
    ]
    return (results, [("context 1", share[2], share[3], 96, 224)]), []


def check_depth(depth, events, phases=None):
    """The read range is written by depth commands first. From the end of that
    set-up, 200 us of warm-up pass and the rates are taken over the next 350 us,
    over which both streams must still be running."""
    setup = phases[0] if phases else depth
    start = phase_bounds(events, (setup,))[0] + DEPTH_WARM_UP_NS
    end = start + DEPTH_WINDOW_NS
    writes = [time for kind, time, fields in events if kind == "MWRITE" and fields[2] == "0"]
    reads = [time for kind, time, _ in events if kind == "RDATA"]
    problems = []
    for name, stream in (("host writes", writes), ("host reads", reads)):
        if not stream or max(stream) < end:
            problems.append("the %s ended before the end of the window at %.1f us" % (name, end / 1000))
    window_writes = rate([t for t in writes if start <= t <= end], "writes in the window")
    window_reads = rate([t for t in reads if start <= t <= end], "reads in the window")
    results = [
        ("host writes at depth %d" % depth, window_writes, 3.6),
        ("host reads at depth %d" % depth, window_reads, 3.6),
    ]
    return (results, [("window", start, end, setup, setup + 2 * DEPTH_COMMANDS)]), problems


def offer_times(scenario):
    """The T line ahead of each C line of a scenario, in ns from the start of
    the scenario."""
    times = []
    clock = None
    try:
        lines = open(scenario).read().splitlines()
    except OSError as error:
        raise RateError(f"cannot read {scenario}: {error}")
    for line in lines:
        fields = line.split("#", 1)[0].split()
        if fields and fields[0] == "T":
            clock = int(fields[1])
        elif fields and fields[0] == "C" and clock is not None:
            times.append(clock)
            clock = None
    return times


def check_sweep_share(events, phases=None, scenario=None):
    """Host traffic offered at 2.0 Gb/s each way in five periods of 131 us,
    from the T lines of the scenario, beside a sweep of LBAs 0x800 up. A host
    stream is taken over the three whole periods that end at its last sector,
    which hold the 24 sectors of the last three commands when it keeps pace.
    That sector must come within two periods of the last command, or the
    stream has fallen behind and fails. The sweep is taken over the last
    400 us of the offer."""
    offers = offer_times(scenario)
    if len(offers) != SHARE_PERIODS:
        raise RateError("%d timed commands in %s, %d expected" % (len(offers), scenario, SHARE_PERIODS))

    # T lines count from the START line, which a warm start places about
    # 156 us after time 0 and a cold start about 1.75 ms after it.
    starts = [time for kind, time, _ in events if kind == "START"]
    if len(starts) != 1:
        raise RateError("%d START lines in the log, 1 expected" % len(starts))
    offers = [starts[0] + offer for offer in offers]
    start = offers[0]
    last_command = offers[-1]
    offer_end = start + SHARE_OFFER_NS
    grants = [time for kind, time, _ in events if kind == "GRANT"]
    if not grants or min(grants) < start:
        raise RateError("a host write was granted before the first T line of the offer")
    stored = [(time, int(fields[1], 16)) for kind, time, fields in events if kind == "MWRITE" and fields[2] == "0"]
    streams = (
        ("host writes beside the sweep", [time for time, lba in stored if lba < SHARE_SWEEP_BASE]),
        ("host reads beside the sweep", [time for kind, time, _ in events if kind == "RDATA"]),
    )
    results = []
    problems = []
    span = 3 * SHARE_PERIOD_NS
    for name, stream in streams:
        if not stream:
            raise RateError("no %s" % name)
        end = max(stream)
        first = end - span
        if end > last_command + 2 * SHARE_PERIOD_NS:
            # A stream that fell behind is given its plain rate over the
            # last 400 us of the offer
            problems.append("the last of the %s came at %.1f us, %.1f us after the last command"
                            % (name, end / 1000, (end - last_command) / 1000))
            first, end = offer_end - SHARE_WINDOW_NS, offer_end
        served = [time for time in stream if first < time <= end]
        results.append((name, (len(served) * SECTOR_BITS / (end - first), len(served), first, end), 2.0))
    sweep = [time for time, lba in stored if lba >= SHARE_SWEEP_BASE]
    window = [time for time in sweep if offer_end - SHARE_WINDOW_NS <= time <= offer_end]
    if not sweep or max(sweep) < offer_end:
        problems.append("the sweep ended before the host traffic")
    results.insert(0, ("sweep", rate(window, "sweep in the last 400 us"), 1.2))
    return (results, [("last 400 us", offer_end - SHARE_WINDOW_NS, offer_end, 0, 2 * SHARE_PERIODS)]), problems


# A case at the latency limits is checked as its base case.
CASES = {
    "rate_host_3g6": check_host_3g6,
    "rate_host_3g6_limits": check_host_3g6,
    "rate_host_3g6_1s": check_host_3g6_1s,
    "rate_host_3g6_1s_limits": check_host_3g6_1s,
    "rate_mixed": check_mixed,
    "rate_mixed_limits": check_mixed,
    "g_rate_host_3g6": check_host_3g6,
    "g_rate_mixed": check_mixed,
    "g_rate_host_3g6_limits": check_host_3g6,
    "g_rate_host_3g6_1s": check_host_3g6_1s,
    "g_rate_host_3g6_1s_limits": check_host_3g6_1s,
    "g_rate_host_3g6_1s_short": check_host_3g6_1s_short,
    "g_rate_mixed_limits": check_mixed,
    "dual_rate_mixed": check_dual_mixed,
    "dual_rate_mixed_limits": check_dual_mixed,
    "dual_rate_aimed": check_dual_aimed,
    "g_dual_rate_mixed": check_dual_mixed,
    "g_dual_rate_mixed_limits": check_dual_mixed,
    "g_dual_rate_aimed": check_dual_aimed,
}
CASES["rate_sweep_share"] = check_sweep_share
CASES["g_rate_sweep_share"] = check_sweep_share
TIMED_CHECKS = (check_sweep_share,)
for depth in range(3, 9):
    for prefix in ("", "g_"):
        for suffix in ("", "_limits"):
            CASES["%srate_depth_%d%s" % (prefix, depth, suffix)] = \
                lambda events, phases=None, depth=depth: check_depth(depth, events, phases)


# ----------------------------------------------------------------------------
# Probe file
# ----------------------------------------------------------------------------
PHASES = ["free", "looking", "locked", "overlap", "request", "ready", "reserve", "grant", "active",
          "send", "sending", "complete"]

# Phases summed into one timeline column, in command order
TIMELINE = [
    ("lock check", ("looking", "locked", "overlap")),
    ("READ_REQ to READY", ("request", "ready")),
    ("slot wait", ("reserve",)),
    ("grant", ("grant",)),
    ("active", ("active",)),
    ("to host", ("send", "sending")),
    ("completion", ("complete",)),
]


def read_probe(path):
    fields = None
    windows = []
    changes = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise RateError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        parts = line.split()
        if not parts:
            continue
        try:
            if parts[0] == "F":
                fields = parts[1:]
            elif parts[0] == "W":
                if fields is None or len(parts) != len(fields) + 2:
                    raise ValueError("window line does not match the field line")
                windows.append((int(parts[1]), dict(zip(fields, map(int, parts[2:])))))
            elif parts[0] == "P":
                time, tag, old, new, write, count = map(int, parts[1:])
                if old >= len(PHASES) or new >= len(PHASES):
                    raise ValueError("unknown phase")
                changes.append((time, tag, PHASES[old], PHASES[new], write, count))
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise RateError(f"{path}:{number}: {error}: '{line[:60]}'")
    if not windows:
        raise RateError(f"{path}: no window lines")
    return windows, changes


def command_timelines(changes):
    """One record per command in arrival order: entry time, write, count and
    time per phase."""
    open_commands = {}
    entered = []
    for time, tag, old, new, write, count in changes:
        if old == "free":
            open_commands[tag] = {"enter": time, "write": write, "count": count, "at": time, "phase": new,
                                  "spent": {}}
            entered.append(open_commands[tag])
            continue
        command = open_commands.get(tag)
        if command is None:
            continue
        command["spent"][old] = command["spent"].get(old, 0) + time - command["at"]
        command["at"] = time
        command["phase"] = new
        if new == "free":
            open_commands.pop(tag)
    return entered


def window_sums(windows, start, end):
    sums = {}
    for time, values in windows:
        if start < time <= end:
            for name, value in values.items():
                if name.endswith("_max"):
                    sums[name] = max(sums.get(name, 0), value)
                else:
                    sums[name] = sums.get(name, 0) + value
    return sums


def probe_rows(sums):
    cycles = sums.get("cycles", 0)
    if cycles == 0:
        return None
    microseconds = cycles / CORE_MHZ
    per_cycle = lambda name: sums[name] / cycles
    share = lambda name, of: 100.0 * sums[name] / max(1, sums[of])
    rows = [
        ("host slots held, mean", f"{per_cycle('host_slots'):.1f}"),
        ("host slots held, max", f"{sums['host_slots_max']}"),
        ("sweep slots held, mean", f"{per_cycle('sweep_slots'):.1f}"),
        ("sweep slots lent to the host, mean", f"{per_cycle('lent_slots'):.1f}" if "lent_slots" in sums else "-"),
        ("commands waiting for slots, mean", f"{per_cycle('reserving'):.2f}"),
        ("commands in the table, mean", f"{per_cycle('live'):.1f}"),
        ("read port a, encrypt feed (%)", f"{100 * per_cycle('ra_take'):.1f}"),
        ("read port b, host send (%)", f"{100 * per_cycle('rb_tx'):.1f}"),
        ("read port b, check (%)", f"{100 * per_cycle('rb_check'):.1f}"),
        ("staging reads per cycle (%)", f"{100 * (sums['ra_take'] + sums['rb_tx'] + sums['rb_check']) / cycles:.1f}"),
        ("read port a waiting (%)", f"{100 * per_cycle('ra_stall'):.1f}"),
        ("read port b waiting (%)", f"{100 * per_cycle('rb_stall'):.1f}"),
        ("staging writes per cycle (%)", f"{100 * (sums['wa_take'] + sums['wb_take']) / cycles:.1f}"),
        ("actions per us", f"{sums['actions'] / microseconds:.2f}"),
        ("action pipe busy (%)", f"{100 * 6 * sums['actions'] / cycles:.1f}"),
        ("selects with a request (%)", f"{100 * sums['action_demand'] / max(1, sums['actions'] + sums['settles']):.1f}"),
        ("write issue pending (%)", f"{100 * per_cycle('issue_ready'):.1f}"),
    ]
    for lane in ("enc", "dec"):
        slots = f"{lane}_slots"
        rows += [
            (f"{lane} lane slots used (%)", f"{share(lane + '_pop', slots):.1f}"),
            (f"{lane} idle, no job (%)", f"{share(lane + '_no_job', slots):.1f}"),
            (f"{lane} idle, key fetch (%)", f"{share(lane + '_key', slots):.1f}"),
            (f"{lane} idle, no input word (%)", f"{share(lane + '_no_input', slots):.1f}"),
            (f"{lane} idle, output backpressure (%)", f"{share(lane + '_backpressure', slots):.1f}"),
        ]
    rows += [
        ("host data beats (Gb/s)", f"{64 * sums['host_data_beats'] / microseconds / 1000:.2f}"),
        ("media data beats (Gb/s)", f"{64 * sums['media_data_beats'] / microseconds / 1000:.2f}"),
    ]
    return rows


def print_probe(path, spans):
    windows, changes = read_probe(path)
    columns = []
    for label, start, end, _, _ in spans:
        rows = probe_rows(window_sums(windows, start, end))
        if rows is None:
            raise RateError(f"{path}: no probe window inside {label}")
        columns.append(rows)
    print()
    print(f"Probe summary of {path}")
    print(f"{'Figure':<38}" + "".join(f"  {span[0]:>14}" for span in spans))
    for index, (name, _) in enumerate(columns[0]):
        print(f"{name:<38}" + "".join(f"  {column[index][1]:>14}" for column in columns))

    commands = command_timelines(changes)
    print()
    print("Mean time per command phase (us)")
    print(f"{'Span':<14} {'Kind':<6} {'Cmds':>5}" + "".join(f"  {name:>17}" for name, _ in TIMELINE)
          + f"  {'total':>8}")
    for label, _, _, first, last in spans:
        for write, kind in ((1, "write"), (0, "read")):
            chosen = [c for c in commands[first:last] if c["write"] == write]
            if not chosen:
                continue
            cells = []
            for _, phases in TIMELINE:
                spent = sum(sum(c["spent"].get(p, 0) for p in phases) for c in chosen) / len(chosen)
                cells.append(f"{spent / 1000:>17.1f}")
            total = sum(sum(c["spent"].values()) for c in chosen) / len(chosen)
            print(f"{label:<14} {kind:<6} {len(chosen):>5}" + "".join(f"  {cell}" for cell in cells)
                  + f"  {total / 1000:>8.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("log")
    parser.add_argument("--probe", help="probe file, by default the log's name with .probe added if it exists")
    parser.add_argument("--phases", help="commands in each phase, comma-separated, for a shortened copy of the case")
    parser.add_argument("--scenario", help="scenario of a case timed by its T lines, by default tests/cases/<case>.scn")
    args = parser.parse_args()
    try:
        phases = tuple(int(size) for size in args.phases.split(",")) if args.phases else None
    except ValueError:
        print(f"rate_check: {args.case}: FAIL, bad --phases '{args.phases}'", file=sys.stderr)
        return 1
    try:
        check = CASES[args.case]
        if check in TIMED_CHECKS:
            scenario = args.scenario or os.path.join(ROOT, "tests", "cases", args.case + ".scn")
            (results, spans), problems = check(read_log(args.log), phases, scenario)
        else:
            (results, spans), problems = check(read_log(args.log), phases)
    except (RateError, ValueError) as error:
        print(f"rate_check: {args.case}: FAIL, {error}", file=sys.stderr)
        return 1

    failed = 0
    print(f"{'Stream':<28}  {'Sectors':>7}  {'From (us)':>10}  {'To (us)':>10}  {'Gb/s':>6}  {'Needed':>6}  Result")
    for name, (bits_per_ns, count, first, last), needed in results:
        ok = bits_per_ns >= needed
        failed += not ok
        print(f"{name:<28}  {count:>7}  {first / 1000:>10.1f}  {last / 1000:>10.1f}  {bits_per_ns:>6.2f}  "
              f"{needed:>6.1f}  {'pass' if ok else 'FAIL'}")
    probe = args.probe or (args.log + ".probe" if os.path.exists(args.log + ".probe") else None)
    if probe:
        try:
            print_probe(probe, spans)
        except RateError as error:
            print(f"rate_check: {args.case}: FAIL, {error}", file=sys.stderr)
            return 1
    for problem in problems:
        print(f"rate_check: {args.case}: FAIL, {problem}", file=sys.stderr)
    if failed:
        print(f"rate_check: {args.case}: FAIL, {failed} rates below the requirement", file=sys.stderr)
    if failed or problems:
        return 1
    print(f"rate_check: {args.case}: every rate met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
