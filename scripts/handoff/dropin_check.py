"""The drop-in check: boundary timing on one hand-off view against the flat routed top.

Usage: python3 dropin_check.py VIEW OUT_DIR CORNER FLAT.tsv VIEWS.tsv [CORNER FLAT.tsv VIEWS.tsv ...]

VIEW is liberty, for a chip-level run on the hand-off LEF, Liberty and SDC,
or netlist, for one on the netlists and SPEF of both levels with the SDC.
Each pair of figure files comes from one corner: FLAT from the flat routed top
under the project's constraints, VIEWS from the chip-level run on that view.
Writes every figure with its difference to OUT_DIR/dropin_VIEW.tsv and a
table by interface to OUT_DIR/dropin_VIEW.rst, and exits 1 where a difference
is over 2 ps or 1% of the flat figure, whichever is larger, or where a
compared figure is missing.
"""
import csv
import re
import sys

ALLOWED_PS = 2.0
ALLOWED_SHARE = 0.01

VIEW_NAMES = {"liberty": "Liberty view", "netlist": "netlist and SPEF view"}

# figures that a timing view cannot carry, with the reason; the netlist and
# SPEF view carries them all
NOT_CARRIED = [
    (r"lane_\d+", "rx_spread",
     "a view gives each bit's setup and hold against rx_fclk, not the data delay to its register"),
    (r"(core_clk|pclk)", r"insertion_\w+",
     "a view counts the clock insertion into its arcs; the flat report gives it"),
    (r"(core_rst_n|presetn|rx_rst_n_\d+|tx_rst_n_\d+)", "setup",
     "the reset's bound ignores the clock latency, which a view's arc from the clock pin includes"),
    (r"tx_fclk_\d+", r"setup|hold",
     "the forwarded clock's zero output delay only marks its port as constrained; the Tx window rows time it"),
]

GROUPS = [
    (r"rx_data_(\d+)\[\d+\]", r"setup|hold", "Rx window, lane {0}"),
    (r"tx_data_(\d+)\[\d+\]", r"tx_latest|tx_earliest", "Tx window, lane {0}"),
    (r"tx_data_(\d+)\[\d+\]", r"setup|hold", "Tx slack, lane {0}"),
    (r"axis_(tvalid|tdata\[\d+\]|tuser\[\d+\])", r"setup|hold", "AXI4-Stream input, 400 ps"),
    (r"axis_tready", r"setup|hold", "axis_tready, 400 ps"),
    (r"evt_strobe\[\d+\]", r"setup|hold", "event strobes, 330 ps"),
    (r"apb_\w+(\[\d+\])?", r"setup|hold", "APB, 5 ns"),
    (r"scan_(en|in\[\d+\]|out\[\d+\])", r"setup|hold", "scan ports"),
    (r"(core_rst_n|presetn|rx_rst_n_\d+|tx_rst_n_\d+)", "hold", "resets, hold"),
    (r"(core_rst_n|presetn|rx_rst_n_\d+|tx_rst_n_\d+)", "setup", "resets, setup"),
    (r"tx_fclk_\d+", r"setup|hold", "tx_fclk ports"),
    (r"lane_\d+", "rx_spread", "Rx bit spread, 8 lanes"),
    (r"(core_clk|pclk)", r"insertion_\w+", "{0} insertion"),
]


def read(path):
    with open(path, newline="") as handle:
        rows = {(row["item"], row["figure"]): row["value"] for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit(f"{path}: no figures")
    return rows


def classify(view, item, figure):
    for item_pattern, figure_pattern, reason in NOT_CARRIED if view == "liberty" else []:
        if re.fullmatch(item_pattern, item) and re.fullmatch(figure_pattern, figure):
            return None, reason
    for item_pattern, figure_pattern, name in GROUPS:
        match = re.fullmatch(item_pattern, item)
        if match and re.fullmatch(figure_pattern, figure):
            return name.format(*match.groups()), None
    return "other ports", None


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def main(view, out_dir, runs):
    rows = []
    misses = []
    summary = {}
    not_carried = {}
    for corner, flat_path, views_path in runs:
        flat = read(flat_path)
        views = read(views_path)
        for key in sorted(flat):
            item, figure = key
            group, reason = classify(view, item, figure)
            flat_value = flat[key]
            views_value = views.get(key, "")
            if group is None:
                not_carried.setdefault(reason, set()).add(figure)
                rows.append((corner, item, figure, flat_value, views_value, "", "not carried"))
                continue
            first, second = number(flat_value), number(views_value)
            if flat_value == "none" and views_value == "none":
                rows.append((corner, item, figure, flat_value, views_value, "", "unconstrained in both"))
                continue
            if first is None or second is None:
                misses.append(f"missing: {corner} {group} {item} {figure}: flat {flat_value}, views '{views_value}'")
                rows.append((corner, item, figure, flat_value, views_value, "", "missing"))
                continue
            difference = second - first
            allowed = max(ALLOWED_PS, ALLOWED_SHARE * abs(first))
            verdict = "over" if abs(difference) > allowed else "within"
            if verdict == "over":
                misses.append(f"over: {corner} {group} {item} {figure}: flat {first:.2f}, views {second:.2f}, "
                              f"difference {difference:+.2f}, allowed {allowed:.2f}")
            rows.append((corner, item, figure, f"{first:.3f}", f"{second:.3f}", f"{difference:+.3f}", verdict))
            entry = summary.setdefault((corner, group), {"count": 0, "flat": None, "views": None,
                                                         "difference": 0.0, "over": 0})
            entry["count"] += 1
            if figure in ("setup", "hold", "tx_earliest"):
                entry["flat"] = first if entry["flat"] is None else min(entry["flat"], first)
                entry["views"] = second if entry["views"] is None else min(entry["views"], second)
            if abs(difference) > abs(entry["difference"]):
                entry["difference"] = difference
            entry["over"] += verdict == "over"
        for key in views:
            if key not in flat:
                misses.append(f"missing: {corner} {key[0]} {key[1]} has no flat figure")

    with open(f"{out_dir}/dropin_{view}.tsv", "w") as handle:
        handle.write("\t".join(["corner", "item", "figure", "flat", "views", "difference", "verdict"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    lines = [f".. list-table:: Boundary timing on the {VIEW_NAMES[view]} against the flat routed top (ps)",
             "   :header-rows: 1", "",
             "   * - corner", "     - interface", "     - figures", "     - least, flat", "     - least, views",
             "     - largest difference", "     - over"]
    for (corner, group), entry in summary.items():
        flat_text = "" if entry["flat"] is None else f"{entry['flat']:.1f}"
        views_text = "" if entry["views"] is None else f"{entry['views']:.1f}"
        lines += [f"   * - {corner}", f"     - {group}", f"     - {entry['count']}", f"     - {flat_text}",
                  f"     - {views_text}", f"     - {entry['difference']:+.2f}", f"     - {entry['over']}"]
    if not_carried:
        lines += ["", "Not carried by a timing view, and given from the flat report:", ""]
    for reason, figures in not_carried.items():
        lines.append(f"- {', '.join(sorted(figures))}: {reason}")
    with open(f"{out_dir}/dropin_{view}.rst", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for line in misses:
        print(line)
    compared = sum(1 for row in rows if row[6] in ("within", "over"))
    print(f"drop-in check, {VIEW_NAMES[view]}: {compared} figures compared, {len(misses)} over or missing; "
          f"{'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) < 5 or (len(arguments) - 2) % 3 or arguments[0] not in VIEW_NAMES:
        sys.exit(__doc__)
    runs = [tuple(arguments[index:index + 3]) for index in range(2, len(arguments), 3)]
    sys.exit(main(arguments[0], arguments[1], runs))
