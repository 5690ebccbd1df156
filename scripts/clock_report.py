#!/usr/bin/env python3
"""Clock tree figures from the clock reports of the timing views"""
import argparse
import os
import statistics
import sys

# Skew at the registers of one clock is held to a tenth of its period, the tree's share of the cycle
MAX_SKEW_SHARE = 0.10
# The clk tree's spread at the registers, by corner: the targets of release 1.1 (specification, section
# Release 1.1 targets), which leave the chip top hold margin
MAX_SPREAD_PS = {("clk", "SS"): 60.0, ("clk", "FF"): 35.0}
# The SRAMs hold their inputs for 50 ps, so their clock leads the driving registers by about that much
MIN_SRAM_LEAD_PS = 20.0
# A longer lead takes more than the read path's slack can give
MAX_SRAM_LEAD_PS = 100.0


class ReportError(Exception):
    pass


def read_report(path):
    """Clocks, sinks and SRAM drivers of one clock report"""
    report = {"corner": None, "clocks": {}, "sinks": {}, "drivers": {}, "ended": False}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            try:
                if report["ended"]:
                    raise ValueError("text after the end line")
                if words[0] == "clock_report" and words[1] == "corner":
                    report["corner"] = words[2]
                elif words[0] == "clock" and len(words) == 6 and words[2] == "period" and words[4] == "propagated":
                    report["clocks"][words[1]] = {"period": float(words[3]), "propagated": words[5] == "1"}
                elif words[0] == "sink" and len(words) == 7 and words[2] in ("register", "sram"):
                    late = None if words[4] == "none" else float(words[4])
                    early = None if words[5] == "none" else float(words[5])
                    report["sinks"][words[3]] = {"clock": words[1], "kind": words[2], "late": late,
                                                 "early": early, "depth": int(words[6])}
                elif words[0] == "drivers" and len(words) == 3 + int(words[2]):
                    report["drivers"][words[1]] = words[3:]
                elif words == ["end"]:
                    report["ended"] = True
                else:
                    raise ValueError("unknown line")
            except (ValueError, IndexError) as error:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()[:80]}' ({error})")
    if report["corner"] is None or not report["ended"] or not report["clocks"]:
        raise ReportError(f"{path}: no header, no clock or no end line; the report is cut short")
    return report


class Verdict:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def judge_clocks(report, verdict):
    corner = report["corner"]
    for clock, properties in sorted(report["clocks"].items()):
        sinks = [sink for sink in report["sinks"].values() if sink["clock"] == clock and sink["kind"] == "register"]
        label = f"{corner} {clock}"
        if not sinks:
            verdict.check(f"{label} tree", False, "no register clock pins in the report")
            continue
        arrivals = [sink["late"] for sink in sinks if sink["late"] is not None]
        unclocked = len(sinks) - len(arrivals)
        raw = sum(1 for sink in sinks if sink["depth"] == 0)
        unknown = sum(1 for sink in sinks if sink["depth"] < 0)
        ideal = not properties["propagated"] or not arrivals or max(arrivals) <= 0.0
        verdict.check(f"{label} tree", not ideal and raw == 0 and unknown == 0 and unclocked == 0,
                      f"propagated {properties['propagated']}, {len(sinks)} registers, {raw} on the clock port "
                      f"itself, {unknown} behind cells other than buffers and clock gates, {unclocked} without arrival")
        if not arrivals:
            continue

        skew = max(arrivals) - min(arrivals)
        limit = MAX_SKEW_SHARE * properties["period"]
        print(f"{label}: insertion delay min {min(arrivals):.1f} mean {statistics.fmean(arrivals):.1f} "
              f"max {max(arrivals):.1f} ps, tree depth {min(s['depth'] for s in sinks)} to "
              f"{max(s['depth'] for s in sinks)}")
        verdict.check(f"{label} skew", skew <= limit,
                      f"{skew:.1f} ps between the registers (limit {limit:.1f} ps, "
                      f"{100 * MAX_SKEW_SHARE:.0f}% of {properties['period']:.1f} ps)")
        target = MAX_SPREAD_PS.get((clock, corner))
        if target is not None:
            verdict.check(f"{label} spread", skew <= target,
                          f"{skew:.1f} ps between the registers (target {target:.1f} ps)")


def judge_srams(report, verdict):
    corner = report["corner"]
    srams = {name.rsplit("/", 1)[0]: sink for name, sink in report["sinks"].items() if sink["kind"] == "sram"}
    verdict.check(f"{corner} SRAMs", len(srams) > 0 and set(srams) == set(report["drivers"]),
                  f"{len(srams)} SRAM clock pins, driving registers listed for {len(report['drivers'])}")
    for macro, sink in sorted(srams.items()):
        drivers = report["drivers"].get(macro, [])
        arrivals = [report["sinks"][pin]["late"] for pin in drivers
                    if pin in report["sinks"] and report["sinks"][pin]["late"] is not None]
        if not drivers or len(arrivals) != len(drivers) or sink["late"] is None:
            verdict.check(f"{corner} {macro} lead", False,
                          f"{len(drivers)} driving registers, {len(arrivals)} with an arrival in the report")
            continue
        lead = statistics.fmean(arrivals) - sink["late"]
        verdict.check(f"{corner} {macro} lead", MIN_SRAM_LEAD_PS <= lead <= MAX_SRAM_LEAD_PS,
                      f"clock at {sink['late']:.1f} ps, leads the mean arrival at its {len(drivers)} "
                      f"driving registers by {lead:.1f} ps (limits {MIN_SRAM_LEAD_PS:.0f} to {MAX_SRAM_LEAD_PS:.0f} ps)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="clock reports, one for each corner")
    arguments = parser.parse_args()

    verdict = Verdict()
    for path in arguments.reports:
        print(f"clock_report: reading {path}")
        if not os.path.isfile(path):
            verdict.check(path, False, "the report is missing")
            continue
        try:
            report = read_report(path)
        except ReportError as error:
            verdict.check(path, False, str(error))
            continue
        judge_clocks(report, verdict)
        judge_srams(report, verdict)

    print(f"clock_report: {verdict.failures} failed")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
