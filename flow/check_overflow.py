#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_overflow.py: global route overflow from the congestion reports
# ----------------------------------------------------------------------

"""Fails if the final global route, from which the detailed route
starts, left a gcell edge over its capacity. The first route and the
incremental routes after each repair are listed too.

The router writes a congestion report for each route only where edges
overflow, so a missing report is a clean route. The slack report that
the final route's hook writes must exist, or the final route did not
run.
"""

import pathlib
import sys

ROUTES = {
    "congestion.rpt": "global route",
    "congestion_post_repair_design.rpt": "route after design repair",
    "congestion_post_repair_timing.rpt": "route after timing repair",
    "congestion_post_recover_power.rpt": "route after power recovery",
    "congestion_final.rpt": "final route",
}
FINAL = "congestion_final.rpt"


def main():
    folder = pathlib.Path(sys.argv[1])
    slack_report = pathlib.Path(sys.argv[2])
    if not slack_report.is_file():
        sys.exit(f"check_overflow: {slack_report} is missing, so the final global route did not run")

    final = 0
    for name, route in ROUTES.items():
        report = folder / name
        count = report.read_text().count("violation type:") if report.is_file() else 0
        print(f"{route:28s} {count:5d} overflowing gcell edges")
        if name == FINAL:
            final = count
    if final:
        sys.exit(f"check_overflow: {final} gcell edges overflow in the final route; see {folder / FINAL}")
    print("check_overflow: no overflow in the final route")


if __name__ == "__main__":
    main()
