#!/usr/bin/env python3
"""Put separately synthesized units (shell, lanes, lane pairs) into the top netlist, in place of their black boxes."""
import json
import sys


def is_blackbox(module):
    value = module.get("attributes", {}).get("blackbox", "0")
    return int(value, 2) != 0 if isinstance(value, str) else bool(value)


def port_shape(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def main(arguments):
    if len(arguments) < 3 or len(arguments) % 2 != 0:
        raise SystemExit("usage: merge_netlists.py TOP.json OUT.json [MODULE UNIT.json]...")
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
        unit = part[tops[0]]
        if port_shape(unit) != port_shape(modules[name]):
            raise SystemExit(f"merge: the ports of {path} differ from those of {name}")
        attributes = dict(unit.get("attributes", {}))
        attributes.pop("top", None)
        unit["attributes"] = attributes
        modules[name] = unit
        # Primitives and the unit's own kept modules come along. A kept module
        # may not clash with one that is already there.
        for key, module in part.items():
            if is_blackbox(module):
                modules.setdefault(key, module)
            elif key != tops[0]:
                if key in modules and modules[key] != module:
                    raise SystemExit(f"merge: {path} holds a module {key} that differs from the one in place")
                modules[key] = module
    with open(arguments[1], "w") as stream:
        json.dump(top, stream)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
