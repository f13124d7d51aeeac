"""Readers common to the flow scripts"""

import json
import re


def read_settings(path):
    """Return the `set name value` lines of a Tcl settings file as a dict."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = [convert(word) for word in value[1:-1].split()]
        elif "$" in value:
            continue
        else:
            settings[name] = convert(value)
    return settings


def convert(word):
    for kind in (int, float):
        try:
            return kind(word)
        except ValueError:
            pass
    return word


def read_json(path):
    with open(path) as handle:
        return json.load(handle)


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, indent=1, sort_keys=True)
        handle.write("\n")


def snap(value, step):
    """Round to the nearest multiple of step, in nanometres to avoid float residue."""
    steps = round(round(value * 1000) / round(step * 1000))
    return steps * round(step * 1000) / 1000
