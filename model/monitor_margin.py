#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# monitor_margin.py
# Reset threshold margins of the stability monitor
# ----------------------------------------------------------------------------

import argparse
import multiprocessing
import pathlib
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent / "tests" / "cases"))

import acceptance
import gen_vectors
import shrikebill_model as model_lib

ACTIVE_TAPS = 12

# Full-scale inputs of a clipped runaway, in I and Q
CLIPPED = [(2047, 2047), (-2048, -2048), (2047, -2048), (-2048, 2047)]
CLIPPED_SAMPLES = 20000

# The mute must set within this many clipped samples
MUTE_WITHIN = 11


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def valid_peak(job):
    """Highest P >> 8 of one valid run, with the threshold out of reach."""
    kind, name, seed = job
    if kind == "case":
        case = next(case for case in gen_vectors.CASES if case["name"] == name)
        settings = dict(model_lib.TRACKING_SETTINGS, **case["settings"])
        samples = case["samples"]
        echoes = case["echoes"]
    else:
        case = acceptance.CASES[name]
        settings = dict(model_lib.RESET_SETTINGS)
        samples = case["samples"]
        echoes = case["echoes"]
    settings["mon_threshold"] = 0xFFFF
    canceller = model_lib.ShrikebillModel(ACTIVE_TAPS, **settings)
    peak = (0, 0)
    for sample, _ in enumerate(model_lib.closed_loop(canceller, model_lib.ofdm_source(samples, seed), echoes)):
        level = canceller.power >> 8
        if level > peak[0]:
            peak = (level, sample)
    return kind, name, seed, peak


def clipped_run(value, threshold):
    """P >> 8 of a held full-scale input from the reset settings."""
    settings = dict(model_lib.RESET_SETTINGS, mon_threshold=threshold)
    canceller = model_lib.ShrikebillModel(ACTIVE_TAPS, **settings)
    levels = []
    muted_at = None
    for sample in range(CLIPPED_SAMPLES):
        canceller.step(*value)
        levels.append(canceller.power >> 8)
        if canceller.muted and muted_at is None:
            muted_at = sample
    return levels, muted_at


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threshold", type=lambda text: int(text, 0),
                        default=model_lib.RESET_SETTINGS["mon_threshold"])
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    started = time.time()

    jobs = [("case", case["name"], gen_vectors.SEED) for case in gen_vectors.CASES]
    jobs += [("acceptance", name, seed) for name in acceptance.CASES for seed in acceptance.SEEDS]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(valid_peak, jobs, chunksize=1)

    failed = []
    print("Valid operation, highest P >> 8 (threshold 0x%04X = %d)" % (args.threshold, args.threshold))
    worst = (0, "")
    for kind, name in [("case", case["name"]) for case in gen_vectors.CASES] + \
                      [("acceptance", name) for name in acceptance.CASES]:
        runs = [result for result in results if result[0] == kind and result[1] == name]
        _, _, seed, (level, sample) = max(runs, key=lambda result: result[3][0])
        label = "%s %s" % (kind, name)
        print("  %-22s %5d  seed %2d, sample %6d, over %d run(s)" % (label, level, seed, sample, len(runs)))
        if level > worst[0]:
            worst = (level, "%s seed %d" % (label, seed))
        if level > args.threshold:
            failed.append("%s mutes (P >> 8 reaches %d)" % (label, level))
    print("  highest %d (%s), margin %.2f" % (worst[0], worst[1], args.threshold / max(worst[0], 1)))

    print("Input held at full scale from reset, P >> 8")
    for value in CLIPPED:
        levels, muted_at = clipped_run(value, args.threshold)
        peak = max(levels)
        settled = levels[1000:]
        shown = "never" if muted_at is None else "on sample %d" % (muted_at + 1)
        print("  %-14s peak %4d on sample %3d, %4d to %4d after 1000, mute sets %s"
              % ("(%d, %d)" % value, peak, levels.index(peak) + 1, min(settled), max(settled), shown))
        if muted_at is None or muted_at + 1 > MUTE_WITHIN:
            failed.append("(%d, %d) mutes %s, not within %d samples" % (value + (shown, MUTE_WITHIN)))
    print("  unadapted level %d for +2047 and %d for -2048" % (2 * 2047, 2 * 2048))

    print("%d valid runs in %.0f s" % (len(jobs), time.time() - started))
    for problem in failed:
        print("FAIL  " + problem)
    print("MONITOR MARGIN %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
