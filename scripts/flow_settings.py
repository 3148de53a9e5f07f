# ----------------------------------------------------------------------------
# flow_settings.py    Flow settings as make resolves them
# ----------------------------------------------------------------------------

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The rule is given before the makefiles are read, but its recipe expands
# after them, so every include, revision switch and override has taken effect
PRINT_RULE = "floorplan-settings: ; @:$(foreach name,$(CHECKED_SETTINGS),$(info $(name)|$(origin $(name))|$($(name))))"


def read(names, overrides=()):
    """Returns the named make variables, or None for one make leaves undefined."""
    command = ["make", "-s", "--no-print-directory", "-C", str(ROOT), "--eval", PRINT_RULE,
               "floorplan-settings", "CHECKED_SETTINGS=" + " ".join(names), *overrides]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit(f"flow settings: make did not run ({error})")
    if result.returncode:
        raise SystemExit(f"flow settings: make failed\n{result.stderr.strip()}")

    values = {}
    for line in result.stdout.splitlines():
        name, origin, value = (line.split("|", 2) + ["", ""])[:3]
        if name in names:
            values[name] = None if origin == "undefined" else value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"flow settings: make printed nothing for {' '.join(missing)}")
    return values
