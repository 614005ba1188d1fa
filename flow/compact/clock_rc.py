"""Compare register clock arrivals on placement estimates with those on the
extracted parasitics of the same routed layout (flow/compact/clock_rc.tcl
writes both): the calibration of release 2.0's clock wire estimate.

usage: clock_rc.py EXTRACTED ESTIMATE [ESTIMATE ...]
"""
import statistics
import sys


def arrivals(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: not 'pin arrival': {line.rstrip()}")
            table[fields[0]] = float(fields[1])
    if not table:
        sys.exit(f"{path}: no arrivals")
    return table


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    extracted = arrivals(sys.argv[1])
    times = list(extracted.values())
    print(f"{'extracted':<28} {min(times):6.3f} {max(times):6.3f} {max(times) - min(times):6.3f}")
    print(f"{'estimate':<28} {'min':>6} {'max':>6} {'spread':>6} {'error mean':>10} {'sd':>6} {'low':>7} {'high':>7}")
    for path in sys.argv[2:]:
        estimate = arrivals(path)
        missing = set(extracted) ^ set(estimate)
        if missing:
            sys.exit(f"{path}: {len(missing)} pins not in both files, such as {sorted(missing)[0]}")
        errors = [estimate[pin] - extracted[pin] for pin in extracted]
        values = list(estimate.values())
        print(f"{path:<28} {min(values):6.3f} {max(values):6.3f} {max(values) - min(values):6.3f} "
              f"{statistics.mean(errors):+10.3f} {statistics.pstdev(errors):6.3f} {min(errors):+7.3f} {max(errors):+7.3f}")


if __name__ == "__main__":
    main()
