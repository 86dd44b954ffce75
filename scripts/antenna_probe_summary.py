"""Summary of a stricter antenna probe's report: each flagged gate's worst cumulative ratio."""
import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0


def main():
    if len(sys.argv) != 2:
        print("antenna_probe: usage: antenna_probe_summary.py REPORT.lyrdb")
        return 2
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna_probe: FAIL cannot read {sys.argv[1]}: {error}")
        return 1
    if root.find("categories") is None or root.find("items") is None:
        print(f"antenna_probe: FAIL {sys.argv[1]} has no categories or items")
        return 1

    # Take each gate's worst ratio over the layers that flag it
    gates = {}
    for item in root.find("items"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        sums = {}
        for value in values:
            match = re.match(r"\[#(sum_m1_\w+)\] float: ([-\d.e+]+)$", value)
            if match:
                sums[match.group(1)] = float(match.group(2))
        if polygon is None or not sums:
            print(f"antenna_probe: FAIL an item of {category} has no polygon or ratio")
            return 1
        ratio = max(sums.values())
        if polygon not in gates or gates[polygon][0] < ratio:
            gates[polygon] = (ratio, category)

    # Report
    ranked = sorted(gates.items(), key=lambda entry: -entry[1][0])
    for polygon, (ratio, category) in ranked:
        print(f"antenna_probe: gate {polygon[len('polygon: '):]} ratio {ratio:.1f} ({category})")
    worst = ranked[0][1][0] if ranked else 0.0
    over = sum(1 for _, (ratio, _) in ranked if ratio > LIMIT)
    print(f"antenna_probe: {len(ranked)} gates flagged, {over} over {LIMIT:.0f}, worst ratio {worst:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
