#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib

TOTAL_LIMIT_PCT = 3.0


def level_drop(report_path):
    """Static drop of a level from a whole sign-off run, or the reason there is none."""
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
    except FileNotFoundError:
        return None, f"not run, no report {report_path}"
    except json.JSONDecodeError as error:
        return None, f"unreadable report {report_path}: {error}"
    if report.get("early") or "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        return None, f"not run, {report_path} has no static drop analysis"
    drop = report.get("figures", {}).get("ir_drop_pct")
    if drop is None:
        return None, f"no figure ir_drop_pct in {report_path}"
    return float(drop), f"{report_path}, ir check {report['checks']['ir'].get('status', 'unknown')}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "LIMITS"),
                        help="level name, its sign-off report.json and its limits file")
    parser.add_argument("--total", type=float, default=TOTAL_LIMIT_PCT, help="limit of the levels' drops added up, in %%")
    args = parser.parse_args()

    failures = 0
    total = 0.0
    for name, report_path, limits_path in args.level:
        with open(limits_path, "rb") as limits_file:
            share = tomllib.load(limits_file).get("limits", {}).get("ir_drop_pct")
        drop, source = level_drop(report_path)
        if share is None:
            print(f"FAIL ir share {name}: no ir_drop_pct under [limits] in {limits_path}")
            failures += 1
        elif drop is None:
            print(f"FAIL ir share {name}: {source}")
            failures += 1
        else:
            passed = drop <= share
            failures += not passed
            total += drop
            print(f"{'PASS' if passed else 'FAIL'} ir share {name}: {drop:.3f}% of the supply, share {share:.1f}% ({source})")

    if failures:
        print(f"IR SHARE FAIL: {failures} of {len(args.level)} levels; sum not judged")
        return 1
    passed = total <= args.total
    print(f"{'PASS' if passed else 'FAIL'} ir share sum: {total:.3f}% of the supply, limit {args.total:.1f}%")
    print(f"FIGURE ir_drop_sum_pct {total:.3f}")
    print("IR SHARE PASS" if passed else "IR SHARE FAIL: the levels' drops add up over the limit")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
