#!/usr/bin/env python3
# ==========================================================================
# bar_changed.py
# One bar of two judge runs, clean and with a fault
# ==========================================================================

import json
import sys


def find(path, name):
    words = name.split()
    mode = words[-1] if words[-1] in ("func", "coresync") else ""
    title = " ".join(words[:-1]) if mode else name
    for item in json.load(open(path))["bars"]:
        if item["flow"] == "planned" and item["bar"] == title and item["mode"] == mode:
            return item
    sys.exit(f"{path}: no bar '{name}' of the planned chip")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: bar_changed.py CLEAN_JSON FAULT_JSON BAR FAULT")
    clean, planted, name, fault = sys.argv[1:]
    before = find(clean, name)
    after = find(planted, name)
    if after["pass"] or after["value"] == before["value"]:
        sys.exit(f"fault {fault}: not caught, {name} {before['value']} before and {after['value']} after")
    print(f"fault {fault}: caught, {name} {before['value']} -> {after['value']} against {after['limit']}")


if __name__ == "__main__":
    main()
