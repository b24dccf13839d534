# Targets of the own checks from signoff/targets.toml, and limits from the
# specification's limits file. TARGETS_FILE and LIMITS_FILE name other files.
import os
import tomllib

SIGNOFF = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff")


class TargetError(Exception):
    pass


def number(path, table, key):
    try:
        with open(path, "rb") as handle:
            found = tomllib.load(handle)[table][key]
    except OSError as error:
        raise TargetError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise TargetError(f"{path} does not parse: {error}")
    except (KeyError, TypeError):
        raise TargetError(f"{path} has no {key} under [{table}]")
    if isinstance(found, bool) or not isinstance(found, (int, float)):
        raise TargetError(f"{key} under [{table}] in {path} is not a number")
    return float(found)


def value(table, key):
    return number(os.environ.get("TARGETS_FILE") or os.path.join(SIGNOFF, "targets.toml"), table, key)


def limit(table, key):
    return number(os.environ.get("LIMITS_FILE") or os.path.join(SIGNOFF, "pimc.limits.toml"), table, key)


def ir_drop_limit_pct():
    """Drop limit at the scaled load, since the limits file gives it at the workload's own power."""
    return limit("limits", "ir_drop_pct") * value("ir_drop", "load_scale")
