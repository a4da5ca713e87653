"""The kit's antenna deck, made strict: a driver or diode counts only from the metal that joins it."""
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_drc import markers  # noqa: E402

RULE_DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                          "drc", "rule_decks")

# The kit's deck sets one diode flag for a whole net, from every metal; these edits check each layer's sum
# with the diodes that the metals up to it join. Each must match the deck once, or the deck has changed.
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def strict_deck(out_dir):
    source = os.path.join(RULE_DECKS, "antenna.drc")
    if not os.path.exists(source):
        sys.exit(f"FAIL: no deck {source}")
    text = open(source).read()
    for old, new in EDITS:
        if text.count(old) < 1:
            sys.exit(f"FAIL: the kit's antenna deck has no {old!r}")
        text = text.replace(old, new)
    lines = []
    replaced = 0
    for line in text.splitlines():
        if line.strip().startswith("script_dir = "):
            line = f"  script_dir = '{RULE_DECKS}'"
            replaced += 1
        lines.append(line)
    if replaced != 1:
        sys.exit("FAIL: the kit's antenna deck does not set script_dir once")
    path = os.path.join(out_dir, "antenna_strict.drc")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if not os.path.exists(args.gds):
        sys.exit(f"FAIL: no GDS {args.gds}")
    deck = strict_deck(args.out)
    report = os.path.join(args.out, f"{args.top}.antenna.lyrdb")
    log = os.path.join(args.out, f"{args.top}.antenna.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3 * 3600)
    if result.returncode != 0:
        sys.exit(f"FAIL: the deck stopped with {result.returncode} (log {log})")
    counts, places = markers(report, None, 0.0)
    for rule in sorted(counts):
        x, y = places[rule]
        print(f"FAIL {args.top} {rule}: {counts[rule]} gates, first at ({x:.3f}, {y:.3f}) um")
    if counts:
        print(f"ANTENNA STRICT FAIL: {sum(counts.values())} markers")
        sys.exit(1)
    print(f"ANTENNA STRICT PASS {args.top}")


if __name__ == "__main__":
    main()
