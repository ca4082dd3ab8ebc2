#!/usr/bin/env python3
"""Copy a placed nextpnr design (--write) and set router options in its settings."""
import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: route_settings.py placed.json out.json name=value...")
    design = json.load(open(sys.argv[1]))
    top = next((m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None or "settings" not in top:
        sys.exit(f"route_settings: no top module with settings in {sys.argv[1]}")
    for item in sys.argv[3:]:
        name, _, value = item.partition("=")
        if not value:
            sys.exit(f"route_settings: {item!r} is not name=value")
        top["settings"][name] = value
    with open(sys.argv[2], "w") as stream:
        json.dump(design, stream)


if __name__ == "__main__":
    main()
