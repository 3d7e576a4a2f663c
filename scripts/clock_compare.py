#!/usr/bin/env python3
"""Routed against estimated clock arrival, from two files of
scripts/clock_arrivals.tcl at one corner.

  clock_compare.py ESTIMATE ROUTED

Prints, for each clock and unit (the instance name's first part), the
register count and the mean, least and greatest of routed minus estimated
arrival; then, over the routed layout's negative hold paths between
registers, how much of each path's routed skew (capture minus launch)
the estimate did not see. Fails on a file without arrivals or a routed
hold path whose registers are missing from the estimate."""
import collections
import statistics
import sys


def load(path):
    arrivals, holds = {}, []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == '#':
                continue
            if fields[0] == 'arrival':
                clock, pin, time = fields[1], fields[2], float(fields[3])
                arrivals[pin] = (clock, time)
            elif fields[0] == 'hold':
                holds.append((float(fields[1]), fields[2], fields[3]))
            else:
                sys.exit(f'{path}: unparsed line: {line.strip()}')
    if not arrivals:
        sys.exit(f'{path}: no arrivals')
    return arrivals, holds


def unit(pin):
    name = pin.split('/')[0]
    for prefix in ('u_', 'g_', 'west_'):
        if name.startswith(prefix):
            return name.split('.')[0]
    return 'top registers'


def clock_pin(arrivals, name):
    """The clock pin of the register that a path starts or ends at."""
    if name in arrivals:
        return name
    inst = name.rsplit('/', 1)[0]
    pins = [pin for pin in arrivals if pin.rsplit('/', 1)[0] == inst]
    return pins[0] if len(pins) == 1 else None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, _ = load(sys.argv[1])
    routed, holds = load(sys.argv[2])
    groups = collections.defaultdict(list)
    for pin, (clock, time) in routed.items():
        if pin in estimate:
            groups[(clock, unit(pin))].append(time - estimate[pin][1])
    print(f'{"clock":6} {"unit":28} {"pins":>5} {"mean":>7} {"least":>7} {"most":>7}   routed - estimated, ns')
    for (clock, name), deltas in sorted(groups.items()):
        print(f'{clock:6} {name:28} {len(deltas):5d} {statistics.mean(deltas):7.3f} '
              f'{min(deltas):7.3f} {max(deltas):7.3f}')
    for clock in sorted({clock for clock, _ in routed.values()}):
        times = [time for c, time in routed.values() if c == clock]
        est = [estimate[pin][1] for pin, (c, _) in routed.items() if c == clock and pin in estimate]
        print(f'{clock}: routed mean {statistics.mean(times):.3f} ns, estimated {statistics.mean(est):.3f} ns')
    index = {pin.rsplit('/', 1)[0]: pin for pin in routed}
    misses = [hold for hold in holds if hold[0] < 0]
    unseen = []
    for slack, start, end in misses:
        launch = index.get(start.rsplit('/', 1)[0]) if '/' in start else None
        capture = index.get(end.rsplit('/', 1)[0])
        if launch is None or capture is None:
            continue
        if launch not in estimate or capture not in estimate:
            sys.exit(f'hold path {start} -> {end}: register missing from the estimate')
        routed_skew = routed[capture][1] - routed[launch][1]
        estimated_skew = estimate[capture][1] - estimate[launch][1]
        unseen.append((routed_skew - estimated_skew, slack, unit(capture)))
    print(f'routed hold misses: {len(misses)}, of them between registers: {len(unseen)}')
    if unseen:
        shifts = [u[0] for u in unseen]
        print(f'  skew the estimate did not see: mean {statistics.mean(shifts):.3f}, '
              f'least {min(shifts):.3f}, most {max(shifts):.3f} ns')
        covered = sum(1 for shift, slack, _ in unseen if slack + shift >= 0)
        print(f'  misses that the unseen skew alone explains: {covered} of {len(unseen)}')
        by_unit = collections.Counter(u[2] for u in unseen)
        print('  by capturing unit: ' + ', '.join(f'{k} {v}' for k, v in by_unit.most_common()))


if __name__ == '__main__':
    main()
