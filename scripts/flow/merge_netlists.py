#!/usr/bin/env python3
"""Put separately synthesized lane netlists into the top netlist, in place of their black boxes."""
import json
import sys


def is_blackbox(module):
    value = module.get("attributes", {}).get("blackbox", "0")
    return int(value, 2) != 0 if isinstance(value, str) else bool(value)


def port_shape(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def main(arguments):
    if len(arguments) < 3 or len(arguments) % 2 != 0:
        raise SystemExit("usage: merge_netlists.py TOP.json OUT.json [MODULE LANE.json]...")
    with open(arguments[0]) as stream:
        top = json.load(stream)
    modules = top["modules"]
    for name, path in zip(arguments[2::2], arguments[3::2]):
        if name not in modules or not is_blackbox(modules[name]):
            raise SystemExit(f"merge: {name} is not a black box of the top netlist")
        with open(path) as stream:
            part = json.load(stream)["modules"]
        tops = [key for key, module in part.items()
                if not is_blackbox(module) and int(str(module.get("attributes", {}).get("top", "0")), 2)]
        if len(tops) != 1:
            raise SystemExit(f"merge: {path} has no single top module")
        lane = part[tops[0]]
        if port_shape(lane) != port_shape(modules[name]):
            raise SystemExit(f"merge: the ports of {path} differ from those of {name}")
        attributes = dict(lane.get("attributes", {}))
        attributes.pop("top", None)
        lane["attributes"] = attributes
        modules[name] = lane
        for key, module in part.items():
            if is_blackbox(module):
                modules.setdefault(key, module)
            elif key != tops[0]:
                raise SystemExit(f"merge: {path} holds a second module {key}")
    with open(arguments[1], "w") as stream:
        json.dump(top, stream)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
