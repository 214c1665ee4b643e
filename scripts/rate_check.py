#!/usr/bin/env python3
# ============================================================================
# rate_check.py : sector rates of the release rate cases
# ============================================================================
"""Measure the sector payload rates in the log of a rate case and fail when
one is below the requirement. A rate is taken over the events of one stream
inside one phase, as (events - 1) x 32,768 bits over the time from the first
to the last event, so the fill and drain of the phase do not count."""

import argparse
import sys

SECTOR_BITS = 4096 * 8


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
        if kind not in ("CPL", "RDATA", "GRANT", "REG", "MWRITE", "END"):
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


def check_host_3g6(events):
    first, second, _ = phase_bounds(events, (128, 128, 128))
    writes = [time for kind, time, fields in events if kind == "MWRITE" and fields[0] == "0"]
    reads = [time for kind, time, _ in events if kind == "RDATA"]
    return [
        ("host writes alone", rate([t for t in writes if t <= first], "writes alone"), 3.6),
        ("host reads alone", rate([t for t in reads if first < t <= second], "reads alone"), 3.6),
        ("host writes beside reads", rate([t for t in writes if t > second], "writes beside reads"), 3.6),
        ("host reads beside writes", rate([t for t in reads if t > second], "reads beside writes"), 3.6),
    ]


def check_mixed(events):
    """The host traffic is offered at 2.0 Gb/s each way, so its rates are taken
    over the whole host phase; the sweep must run inside that phase."""
    setup_end = phase_bounds(events, (64,))[0]
    sweep = [time for kind, time, fields in events
             if kind == "MWRITE" and fields[0] == "0" and time > setup_end]
    host_writes = [time for kind, time, fields in events
                   if kind == "MWRITE" and fields[0] == "1" and time > setup_end]
    host_reads = [time for kind, time, _ in events if kind == "RDATA" and time > setup_end]
    if not sweep or not host_writes:
        raise RateError("no sweep or host write after the set-up")
    if min(sweep) < min(host_writes) or max(sweep) > max(host_writes):
        raise RateError("the sweep ran outside the host traffic, from %.1f to %.1f us"
                        % (min(sweep) / 1000, max(sweep) / 1000))
    return [
        ("sweep", rate(sweep, "sweep"), 1.2),
        ("host writes beside the sweep", rate(host_writes, "host writes"), 2.0),
        ("host reads beside the sweep", rate(host_reads, "host reads"), 2.0),
    ]


CASES = {"rate_host_3g6": check_host_3g6, "rate_mixed": check_mixed}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("log")
    args = parser.parse_args()
    try:
        results = CASES[args.case](read_log(args.log))
    except RateError as error:
        print(f"rate_check: {args.case}: FAIL, {error}", file=sys.stderr)
        return 1

    failed = 0
    print(f"{'Stream':<28}  {'Sectors':>7}  {'From (us)':>10}  {'To (us)':>10}  {'Gb/s':>6}  {'Needed':>6}  Result")
    for name, (bits_per_ns, count, first, last), needed in results:
        ok = bits_per_ns >= needed
        failed += not ok
        print(f"{name:<28}  {count:>7}  {first / 1000:>10.1f}  {last / 1000:>10.1f}  {bits_per_ns:>6.2f}  "
              f"{needed:>6.1f}  {'pass' if ok else 'FAIL'}")
    if failed:
        print(f"rate_check: {args.case}: FAIL, {failed} rates below the requirement", file=sys.stderr)
        return 1
    print(f"rate_check: {args.case}: every rate met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
