#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path


class ConfigError(Exception):
    pass


def load(path):
    if not path.is_file():
        raise ConfigError(f"{path}: no such configuration")
    try:
        with path.open("rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise ConfigError(f"{path}: {error}") from error


def included(config, root, seen):
    names = config.get("include", [])
    if isinstance(names, str):
        names = [names]
    for name in names:
        path = root / name
        if path in seen:
            continue
        seen.add(path)
        data = load(path)
        yield name, data
        yield from included(data, root, seen)


def window_value(text, option):
    try:
        value = float(text)
    except ValueError:
        raise ConfigError(f"{option} {text!r} is not a number of nanoseconds") from None
    if not math.isfinite(value) or value < 0.0:
        raise ConfigError(f"{option} {text!r} is not a time of the run")
    return value


def key_text(key):
    if re.fullmatch(r"[A-Za-z0-9_-]+", key):
        return key
    return json.dumps(key)


def value_text(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value, ensure_ascii=False)
    if isinstance(value, list):
        return "[" + ", ".join(value_text(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{" + ", ".join(f"{key_text(key)} = {value_text(item)}" for key, item in value.items()) + "}"
    raise ConfigError(f"value {value!r} of type {type(value).__name__} has no TOML form here")


def is_table_array(value):
    return isinstance(value, list) and value and all(isinstance(item, dict) for item in value)


# top-level tables and arrays of tables keep their headers, and anything
# deeper is written inline, which TOML reads as the same data
def toml_text(config):
    lines = []
    for key, value in config.items():
        if not isinstance(value, dict) and not is_table_array(value):
            lines.append(f"{key_text(key)} = {value_text(value)}")
    for key, value in config.items():
        if isinstance(value, dict):
            lines += ["", f"[{key_text(key)}]"]
            lines += [f"{key_text(name)} = {value_text(item)}" for name, item in value.items()]
        elif is_table_array(value):
            for entry in value:
                lines += ["", f"[[{key_text(key)}]]"]
                lines += [f"{key_text(name)} = {value_text(item)}" for name, item in entry.items()]
    return "\n".join(lines) + "\n"


def set_report(config, block, report, root):
    if not (root / report).is_file():
        raise ConfigError(f"{report}: no report of {block}'s run")
    macros = [entry for entry in config.get("macro", []) if entry.get("name") == block]
    if len(macros) != 1:
        raise ConfigError(f"{len(macros)} [[macro]] entries are named {block}, not one")
    macros[0]["report"] = report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=Path)
    parser.add_argument("--from-ns")
    parser.add_argument("--to-ns")
    parser.add_argument("--whole", action="store_true", help="drop the window, for the power of the whole run")
    parser.add_argument("--report", action="append", default=[], metavar="BLOCK=PATH")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--root", type=Path, default=Path("."))
    arguments = parser.parse_args()

    config = load(arguments.config)
    if arguments.whole == (arguments.from_ns is not None or arguments.to_ns is not None):
        raise ConfigError("give either --whole or both --from-ns and --to-ns")
    if not arguments.whole:
        if arguments.from_ns is None or arguments.to_ns is None:
            raise ConfigError("give both --from-ns and --to-ns")
        from_ns = window_value(arguments.from_ns, "--from-ns")
        to_ns = window_value(arguments.to_ns, "--to-ns")
        if to_ns <= from_ns:
            raise ConfigError(f"the window ends at {to_ns} ns, not after its start at {from_ns} ns")

    # signoff lets no file override an included one
    for name, data in included(config, arguments.root, set()):
        for key in ("from_ns", "to_ns"):
            if key in data.get("power", {}):
                raise ConfigError(f"{name} already sets power.{key}, which a copy can't override")

    power = config.setdefault("power", {})
    if not isinstance(power, dict):
        raise ConfigError(f"{arguments.config}: power is not a table")
    if arguments.whole:
        power.pop("from_ns", None)
        power.pop("to_ns", None)
    else:
        power["from_ns"] = from_ns
        power["to_ns"] = to_ns

    for pair in arguments.report:
        block, separator, report = pair.partition("=")
        if not separator or not block or not report:
            raise ConfigError(f"--report {pair!r} is not BLOCK=PATH")
        set_report(config, block, report, arguments.root)

    text = toml_text(config)
    if tomllib.loads(text) != config:
        raise ConfigError(f"the copy of {arguments.config} does not read back as the configuration")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    if arguments.whole:
        print(f"{arguments.out}: power over the whole run")
    else:
        print(f"{arguments.out}: power from {from_ns} ns to {to_ns} ns")


if __name__ == "__main__":
    try:
        main()
    except ConfigError as error:
        print(f"window_config: {error}", file=sys.stderr)
        sys.exit(1)
