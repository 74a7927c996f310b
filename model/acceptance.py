#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# acceptance.py
# Echo cancellation acceptance over stimulus seeds 1 to 32
# ----------------------------------------------------------------------------

import argparse
import multiprocessing
import statistics
import sys
import time

import shrikebill_model as model_lib

ACTIVE_TAPS = 12
SEEDS       = range(1, 33)

# ----------------------------------------------------------------------------
# Cases and guaranteed figures
# ----------------------------------------------------------------------------

# Guaranteed values, the worst of seeds 1 to 32 at the reset setting
CASES = {
    "lag7": {
        "echoes":      [(7, 0.3)],
        "samples":     80000,
        "window":      20000,
        "acquisition": 16472,
        "depth_db":    10.7,
    },
    "lag511": {
        "echoes":      [(511, 0.3)],
        "samples":     80000,
        "window":      20000,
        "acquisition": 49538,
        "depth_db":    10.5,
    },
    "workload": {
        "echoes":      model_lib.WORKLOAD_ECHOES,
        "samples":     200000,
        "window":      50000,
        "acquisition": 88036,
        "depth_db":    12.8,
    },
}


def run_seed(job):
    """Acquisition sample and depth of one case and seed."""
    name, seed, est = job
    case = CASES[name]
    settings = dict(model_lib.RESET_SETTINGS)
    if est is not None:
        settings["integ_log2"] = est & 0xF
        settings["smooth_shift"] = est >> 4 & 0xF
        settings["hyst_shift"] = est >> 8 & 0xF
    canceller = model_lib.ShrikebillModel(ACTIVE_TAPS, **settings)
    source = model_lib.ofdm_source(case["samples"], seed)

    # Acquisition is the first sample from which every echo lag keeps a tap
    # to the end of the run.
    lags = [lag for lag, _ in case["echoes"]]
    acquisition = 0
    records = []
    for record in model_lib.closed_loop(canceller, source, case["echoes"]):
        records.append(record)
        if not all(lag in canceller.tap_lags for lag in lags):
            acquisition = None
        elif acquisition is None:
            acquisition = len(records) - 1

    last = case["samples"]
    depth = model_lib.echo_reduction_db(records, last - case["window"], last)
    return name, seed, acquisition, depth


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def judge(name, results):
    case = CASES[name]
    misses = 0
    for seed, acquisition, depth in results:
        problems = []
        if acquisition is None:
            problems.append("no tap on every echo lag at the end")
        elif acquisition > case["acquisition"]:
            problems.append("acquisition over %d" % case["acquisition"])
        if depth < case["depth_db"]:
            problems.append("depth under %.1f dB" % case["depth_db"])
        shown = "-" if acquisition is None else "%d" % acquisition
        print("%-9s seed %2d  acquisition %7s  depth %5.2f dB  %s"
              % (name, seed, shown, depth, "; ".join(problems) or "ok"))
        misses += bool(problems)

    acquired = [acquisition for _, acquisition, _ in results if acquisition is not None]
    depths = [depth for _, _, depth in results]
    worst = "-" if len(acquired) < len(results) else "%d" % max(acquired)
    median = "-" if not acquired else "%d" % statistics.median(acquired)
    print("%-9s acquisition worst %s median %s (limit %d), depth worst %.2f median %.2f dB (limit %.1f), %d of %d seeds missed"
          % (name, worst, median, case["acquisition"], min(depths), statistics.median(depths),
             case["depth_db"], misses, len(results)))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="run this case only, may be repeated")
    parser.add_argument("--est", type=lambda text: int(text, 0),
                        help="EST register word instead of its reset value")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    names = args.case or list(CASES)
    jobs = [(name, seed, args.est) for name in names for seed in SEEDS]
    started = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        outcomes = pool.map(run_seed, jobs, chunksize=1)

    misses = 0
    for name in names:
        results = [(seed, acquisition, depth) for case, seed, acquisition, depth in outcomes if case == name]
        misses += judge(name, results)

    print("%d seeds in %.0f s" % (len(jobs), time.time() - started))
    print("ACCEPTANCE %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
