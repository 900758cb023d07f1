"""Before-and-after table of two sign-off runs of one level, as reStructuredText.

usage: compare.py BEFORE/report.json AFTER/report.json [TITLE]
"""

import json
import sys

ROWS = [
    ("setup slack, func, SS (ps)", "slack", "setup_slack_func_SS_ns", 1000.0, "{:+.1f}"),
    ("setup slack, shift, SS (ps)", "slack", "setup_slack_shift_SS_ns", 1000.0, "{:+,.1f}"),
    ("setup slack, bist, SS (ps)", "slack", "setup_slack_bist_SS_ns", 1000.0, "{:+.1f}"),
    ("hold slack, func, FF (ps)", "slack", "hold_slack_func_FF_ns", 1000.0, "{:+.1f}"),
    ("hold slack, shift, FF (ps)", "slack", "hold_slack_shift_FF_ns", 1000.0, "{:+.1f}"),
    ("hold slack, bist, FF (ps)", "slack", "hold_slack_bist_FF_ns", 1000.0, "{:+.1f}"),
    ("clock skew (ps)", "clocks", "clock_skew_ns", 1000.0, "{:.1f}"),
    ("power (mW)", "power", "power_mw", 1.0, "{:.2f}"),
    ("static drop (% of supply)", "ir", "ir_drop_pct", 1.0, "{:.3f}"),
    ("wire length (um)", "routing", "wire_length_um", 1.0, "{:,.0f}"),
    ("vias", "routing", "vias", 1.0, "{:,.0f}"),
    ("placed cells", "placement", "placed_cells", 1.0, "{:,.0f}"),
    ("DRC violations", "drc", "drc_violations", 1.0, "{:.0f}"),
]


def figure(report, check, name, scale, form):
    value = report["checks"].get(check, {}).get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        return "not run"
    return form.format(value * scale)


def main(before_path, after_path, title):
    before = json.load(open(before_path))
    after = json.load(open(after_path))
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - figure", "     - revision A",
             "     - revision B"]
    for label, check, name, scale, form in ROWS:
        lines += [f"   * - {label}", f"     - {figure(before, check, name, scale, form)}",
                  f"     - {figure(after, check, name, scale, form)}"]
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else "Before and after")
